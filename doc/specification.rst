chervil-ctp specification
=========================

chervil-ctp is the timing processor of one BGO TOF-PET detector module of 16 crystals.
Four front-end links deliver photon hits from the module's 256 SiPM sub-pixels.
The chip puts the hits in time order, gathers the first eight photons of each crystal's pulse in a 5 ns window, classifies the pulse, and sends one 64-bit event per pulse with a walk-, weight- and temperature-corrected time on a 16-bit output link.
The analog team's temperature and process monitor (``tpmon``) sits in the northeast corner of the core and supplies the temperature for the correction.

The chip is built in IHP SG13G2 as one flat level, ``chervil_ctp``, with the pad ring, about 31,000 cells, nine SRAM macros and the monitor as a black box.
A partition would buy nothing in run time at this size and would cost boundary budgets.

Ports, word formats, the SPI frame, the register map, resets and the outcome of conflicting requests are specified in the interface specification.
The findings that shaped this design and the tests that cover them are listed in the design review table.

Design
------

Every link sends one 32-bit word every four link cycles.
A word is either a hit (channel, 18-bit time, time over threshold) or a time marker, which the front end sends when it has no hit.
Each link writes its words into its own asynchronous FIFO.

The merge pops the earliest word of the four links every core cycle, adds the channel's skew to each hit, and passes the hits through a reorder stage that releases them in corrected-time order.
The cluster builder keeps one open window (slot) per crystal and inserts each hit into that crystal's sorted list of the first eight photon times.
Once a window is due it closes, the classifier counts prompt photons and chooses a rise-shape class and an energy bin, and the estimator reads the walk and weight tables at that address and forms the event time in eight lanes.
Events go through a 64-bit asynchronous FIFO to the transmitter, which sends each as four 16-bit words.

SPI loads the tables and registers and reads status, counters and the monitor result.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 52 20

   * - instance (module)
     - clock
     - function
     - memory
   * - ``u_link_rx_a`` .. ``_d`` (``ctp_link_rx``)
     - link
     - capture registers at the pads, word assembly, wrap count and epoch
     -
   * - ``u_fifo_a`` .. ``_d`` (``ctp_link_fifo``)
     - link, core
     - asynchronous FIFO, Gray pointers, first-word fall-through read side
     - 2P 256x32 each
   * - ``u_merge`` (``ctp_merge``)
     - core
     - link heads with wrap counts, selection, skew add, reorder stage
     - 1P 256x16 skew table
   * - ``u_cluster`` (``ctp_cluster``)
     - core
     - ``EVENT_SLOTS`` slots, one insertion per cycle, closes
     - flip-flops
   * - ``u_classify`` (``ctp_classify``)
     - core
     - prompt count, class, energy bin, table address
     -
   * - ``u_estimate`` (``ctp_estimate``)
     - core
     - walk correction and weighting in eight lanes, normalisation, event word
     - 1P 256x32 walk table, 1P 256x64 weight table
   * - ``u_out_fifo`` (``ctp_out_fifo``)
     - core, sys
     - asynchronous event FIFO, free-entry count for the cluster builder
     - two 2P 256x32
   * - ``u_out_tx`` (``ctp_out_tx``)
     - sys
     - four words per event, ``out_frame`` on the first
     -
   * - ``u_spi`` (``ctp_spi``)
     - spi
     - SPI mode 0 slave, request and reply toggles
     -
   * - ``u_regs`` (``ctp_regs``)
     - core
     - registers, counters, ``irq``, table access, temperature term
     -
   * - ``u_monitor_if`` (``ctp_monitor_if``)
     - core
     - start and acknowledge handshake with ``u_tpmon``
     -

Two top-level parameters shape the chip:

- ``EVENT_SLOTS`` sets the number of open windows (legal 4 to 16, planned 8). It sets the size of the cluster builder. The chip is built with 4, the setting nearest the planned 31,000 cells (see Utilization).
- ``REORDER_DEPTH`` sets the entries of the reorder stage (8).

Times are counted in u = 1/64 ns. Link times are 18 bits and wrap at 2^18 u (4.096 us).
The estimator works in f = 1/1024 ns (u/16).

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 18 16 46

   * - clock
     - source
     - frequency
     - drives
   * - ``clk_core``
     - pad, north
     - 137.5 MHz (7.272 ns) or 160 MHz (6.25 ns), by speed grade
     - link FIFO read sides, merge, cluster builder, classifier, estimator, output FIFO write side, registers, monitor interface
   * - ``lnk_a_clk`` .. ``lnk_d_clk``
     - forwarded by each front end
     - 100 MHz ± 100 ppm
     - that link's receiver and FIFO write side
   * - ``clk_sys``
     - pad, north
     - 100 MHz ± 100 ppm
     - output FIFO read side, transmitter
   * - ``out_clk``
     - generated from ``clk_sys``
     - 100 MHz
     - forwarded clock of the output link
   * - ``spi_sclk``
     - pad, north
     - up to 10 MHz
     - SPI slave

One die is sold in two speed grades of ``clk_core``. Both are signed off on the same layout, which is closed at 160 MHz. Each grade has its own sign-off configuration, and its own design description whose ``clk_core`` period the testbench takes. The constraints are one set of mode files that read the grade's three values from its grade file.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - grade
     - ``clk_core`` period
     - ``clk_core`` setup uncertainty
     - crossing bound
     - configuration, grade constraints
   * - 137.5 MHz
     - 7.272 ns
     - 0.218 ns
     - 7.0 ns
     - ``signoff/chervil_ctp.toml``, ``constraints/grade_137.sdc``
   * - 160 MHz
     - 6.25 ns
     - 0.188 ns
     - 6.0 ns
     - ``signoff/chervil_ctp_160.toml``, ``constraints/grade_160.sdc``

The crossing bound caps every ``set_max_delay`` in both modes: the crossings, ``rst_n`` to the registers' clears, ``irq`` and the monitor's pins.
Every other clock, and the shift mode's 40 ns ``clk_core``, is the same in both grades.

All source clocks are asynchronous to each other. The five 100 MHz clocks come from separate oscillators, so their phases slide against each other and against ``clk_core``, and the testbench draws each one's period and phase for every run.
The chip has two modes:

- ``func``: ``scan_mode`` and ``scan_en`` low, every domain on its own clock.
- ``shift``: ``scan_mode`` high, every domain on ``clk_core`` at 25 MHz (40 ns). ``scan_en`` is a tester input like the others and is left free, so shift (``scan_en`` high) and capture (``scan_en`` low) are timed in the same constraint set. Every pin follows the tester timeplate (see Scan timeplate).

Setup uncertainty is 3% of each period (0.218 ns on ``clk_core`` at 137.5 MHz and 0.188 ns at 160 MHz, 0.3 ns on the 100 MHz clocks, 3.0 ns on ``spi_sclk``, 1.2 ns in ``shift``) and hold uncertainty is 50 ps.
Timing is signed at slow (1.08 V, 125 C) with 5% OCV, and hold also at fast.

Clock structure:

- Every domain clock except ``clk_core`` passes a ``ctp_clock_mux`` (instances ``u_clk_mux_lnk_a`` .. ``_d``, ``u_clk_mux_sys``, ``u_clk_mux_spi``) that selects ``clk_core`` when ``scan_mode`` is high.
- The SPI output register ``u_spi.miso_reg`` is a rising-edge flip-flop on ``clk_miso``, the output of ``u_clk_mux_miso``. In ``func`` the mux passes ``spi_sclk`` inverted by ``u_spi_sclk_inv``, so the register launches on the falling SCLK edge as mode 0 requires. In scan mode it passes ``clk_core``, and the register launches on the rising edge like every other flip-flop.
- ``out_clk`` comes from ``u_out_clk_gate``, an ``sg13g2_nor2_1`` of the system tree's clock and ``scan_mode``, and is driven through its own output pad. In ``func`` the gate inverts the system clock, so the receiver samples each word in its middle. In scan mode it holds ``out_clk`` low.
- The capture registers of each link sit next to their pads on a short local branch of that link's tree.
- Every SRAM clock pin is reached ahead of the registers around it. The clock tree script aims at 0.8 ns by design (see SRAM read and hold below); in release 1.3 sign-off measures leads of 0.76 to 2.10 ns at slow, the largest at the output FIFO's write port (``runs/release_1_3.rst``).
- Each SRAM clock pin hangs on its own ``sg13g2_buf_8``, which stands beside the driver of the tree tap that it leaves and drives the long wire to the macro itself. Until release 1.4 the buffer stood beside the macro, so the tap, often a small cell, drove that wire and clocked every register below it up to 0.6 ns late, which set most of ``clk_core``'s skew.
- ``clk_core``'s skew, the spread of its registers' arrivals at slow from ``flow/clock_report.tcl``, must stay at or below 0.443 ns (release 1.2's figure).
- Clock gates are ``ctp_clock_gate`` wrappers around ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. They gate the slot registers, the pipeline stages on their valid bits, the link word assemblers, the FIFO output registers and the register file.

Each domain has a ``ctp_reset_sync`` (asynchronous assertion, two-stage release), and the core resets reach their registers through one register stage per region (see Resets).
The SPI domain has no synchronizer. With ``scan_mode`` high every domain reset comes straight from ``rst_n``, and the soft reset requests are gated off.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 45 55

   * - crossing
     - scheme
   * - FIFO pointers, link to core and core to system
     - Gray code, two-stage synchronizer, one more register before use
   * - FIFO read data
     - macro output registered at the pins, qualified by the synchronized pointer
   * - FIFO out-of-reset flags
     - two-stage synchronizer
   * - dropped-hit count, link to core
     - 4-bit Gray count, two-stage synchronizer
   * - SPI request to core, reply to SPI
     - data held in the sending domain, qualified by a synchronized toggle
   * - ``tpmon`` ready
     - two-stage synchronizer
   * - ``tpmon`` temperature and ring count
     - held data, captured while the synchronized ready is high
   * - ``rst_n`` and soft resets
     - reset synchronizers

Every path between asynchronous clocks is bounded by the grade's crossing bound (7.0 ns at 137.5 MHz, 6.0 ns at 160 MHz), below one core period, so the bits of one pointer arrive within one capture cycle of each other. Hold is not timed on these paths.

Resets
~~~~~~

The core has two reset synchronizers on ``clk_core``:

- ``u_rst_core_regs`` takes ``rst_n`` only. It clears the register file with its SPI crossing, the monitor interface and the soft reset requests.
- ``u_rst_core_pipe`` takes ``rst_n`` and the core soft reset. It clears the data path from the link FIFOs' read sides to the output FIFO's write side.

Below each of them, one ``ctp_reset_stage`` drives each region.
A stage is a flip-flop on ``clk_core`` that the synchronizer's output clears and loads, followed by a scan bypass mux like the synchronizer's.
A reset therefore still asserts asynchronously, and every register of one reset leaves reset on the same edge, one cycle after the synchronizer.
Each stage drives a compact group of registers, so no recovery path has to cross the die from the synchronizer.
Release 1.4 drove 1,035 reset pins from ``u_rst_core_pipe`` through one tree, whose repair buffers in series took 5.9 ns to the estimator's event word and failed recovery at 160 MHz.

.. list-table:: Core reset regions (registers with a reset in the synthesized netlist, ``EVENT_SLOTS`` = 4)
   :header-rows: 1
   :widths: 30 50 20

   * - stage
     - clears
     - registers
   * - ``u_rst_core_regs_regs``
     - ``u_regs``, the soft reset requests
     - 861
   * - ``u_rst_core_regs_monitor``
     - ``u_monitor_if``
     - 70
   * - ``u_rst_core_pipe_fifo_a`` .. ``_d``
     - read side of each link FIFO
     - 73 each
   * - ``u_rst_core_pipe_merge``
     - ``u_merge`` with the reorder stage
     - 304
   * - ``u_rst_core_pipe_cluster``
     - ``u_cluster``, ``u_classify``
     - 288
   * - ``u_rst_core_pipe_estimate``
     - ``u_estimate``
     - 94
   * - ``u_rst_core_pipe_out_fifo``
     - write side of ``u_out_fifo``
     - 57

The classifier has only its two valid bits on a reset and sits between the cluster builder and the estimator, so it shares the cluster builder's stage.
Every stage of one reset has a depth of exactly one register, which the project's reset depth check (``make reset-depth``) confirms on the synthesized netlist.

Each domain's soft reset request is a register of its own in the core domain, clocked by ``clk_core`` and cleared through ``u_rst_core_regs``:

- ``soft_reset_core_reg`` takes ``CTRL.core_reset``.
- ``soft_reset_link_reg[3:0]`` takes each link's ``CTRL.link_reset`` bit or ``CTRL.core_reset``.
- ``soft_reset_sys_reg`` takes ``CTRL.out_reset`` or ``CTRL.core_reset``.

A soft reset request therefore changes one ``clk_core`` cycle after the ``CTRL`` write that changes it.
Each synchronizer's asynchronous input then depends on ``rst_n``, one register and the static ``scan_mode``, so a write that sets one reset bit and clears another cannot glitch it.

Reset release
~~~~~~~~~~~~~

Edge 1 is the first ``clk_core`` edge at which a core synchronizer samples its clear high.

.. list-table:: Core release, in ``clk_core`` edges
   :header-rows: 1
   :widths: 46 27 27

   * - event
     - after ``rst_n`` rises
     - after ``CTRL.core_reset`` clears
   * - ``CTRL`` register written
     -
     - W
   * - ``soft_reset_core_reg`` falls
     -
     - W + 1
   * - synchronizer stages rise
     - 1 and 2
     - W + 2 and W + 3
   * - region stages rise, registers leave reset
     - 3
     - W + 4
   * - first register update, core out-of-reset flags rise
     - 4
     - W + 5

At 137.5 MHz the core flags rise at most 4 x 7.272 = 29.1 ns after ``rst_n``, and at 160 MHz at most 25.0 ns.
The soft reset count is exact, because ``soft_reset_core_reg`` and the synchronizer share ``clk_core`` and the path between them is timed for recovery.
The link and system domains still release on the second edge of their own clock and raise their flags on the third, at most 30 ns after ``rst_n`` or after their request falls.

The two core resets need not leave reset together, and after ``rst_n`` they can leave it a cycle apart, since each synchronizer samples ``rst_n`` for itself.
In the gap each sees only the other's reset values, which are also the values of the first cycles after both have left reset:

- The data path starts with ``CTRL.run`` at 0 and the links enabled. It only leaves idle on a ``CTRL`` write, which comes from an SPI frame at least 2.4 us later, and its link FIFOs stay empty until the link writers have seen the core side's flags.
- Table requests also need an SPI frame, and the register file refuses them while ``CTRL.core_reset`` is 1.
- The register file's counters, sticky flags and ``STATUS.idle`` see no pulse and every unit empty until the data path leaves reset.

The register file and the monitor interface share ``u_rst_core_regs``, so their handshake starts from reset on one edge.

The soft core reset releases the data path alone for the same reasons.

Each FIFO side has an out-of-reset flag (``write_alive_reg`` and ``read_alive_reg`` in a link FIFO, ``wr_alive_reg`` and ``rd_alive_reg`` in the output FIFO), cleared with that side's pointers by the same region stage, so a flag and its pointers drop together.
A flag rises on the first edge after its side leaves reset.
The other side takes it through a two-stage synchronizer and starts writing or reading on the third edge of its own clock after the rise, while its pointers follow one register later.
After ``rst_n`` the slowest handshake is a link writer, or the output FIFO's reader, waiting for the core side's flag. It takes 29.1 ns and then 30 ns, 59.1 ns in all at 137.5 MHz (55.0 ns at 160 MHz).
The core side sees a link or system flag at most 30 ns and three core cycles (21.8 ns) after ``rst_n``, 51.8 ns in all.

Data path
---------

Link receiver and link FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver captures ``lnk_X_data[7:0]`` and ``lnk_X_frame`` on the rising edge of ``lnk_X_clk``.
A captured frame bit starts a word, and the next three bytes complete it, most significant byte first.
A frame bit in the middle of a word drops the partial word and starts a new one.
The complete word is written one link cycle after its last byte is captured, so a link writes at most one word every four link cycles.

The receiver also keeps the link's wrap count (5 bits) and epoch (3 bits), which the merge needs to extend each word's time (Merge, below).
The count steps by one when a word's 18-bit time is smaller than the time of the word before it on the link.
It follows every word that arrives, whether the FIFO writes it, drops it or has its write side in reset, and only ``rst_n`` clears the receiver.
The epoch steps each time the merge reports a long stall.
The receiver writes the epoch and the count into bits 31:24 of every marker, whose channel bits carry nothing else.

The FIFO holds 256 words, which is 10.24 us of a link at full rate.
A word that finds the FIFO full is dropped, and a dropped hit (time over threshold not zero) is counted in ``DROPPED_X``.
After a word that was not written, and after the epoch has moved, the writer puts a marker with the epoch, the count and the hit's time in front of the next hit, and writes the hit one link cycle later.
The pair needs two free entries, so a hit that finds fewer is dropped and counted as well.
Every gap in a link's written words is therefore followed by a marker.
The writer writes, drops and counts nothing until both sides of the FIFO are out of reset.

The read side sees a new write pointer three core cycles after the link domain moves it (two synchronizer stages and a binary register).
It reads ahead into a four-word output queue through a register at the macro pins, so its head is always a register and it sustains one pop per cycle.

Merge
~~~~~

The merge keeps a head and one spare word for each link.
A link is eligible when it is enabled in ``CTRL.link_enable`` and not lost.
While ``CTRL.run`` is low, and for a link that is not eligible, every FIFO word is read and discarded, so the FIFOs start every run empty.

Extended time:

- The merge follows each link's count and epoch on every word that it reads, merged or discarded. A marker sets them, and a hit steps the count as the receiver does.
- The extended time of a word is {wrap, time}, 23 bits, where the merge's wrap count of the link moves by as much as the receiver's count on every word that the merge reads from the link, merged or discarded, enabled or not. It therefore stays right across every gap in the link's written words (a link reset of any length, words dropped at a full FIFO) and across the time that a link spends disabled.
- The first word read into a head in a run is the reference, with wrap count 0. The first word that any other link reads in the run, merged or discarded, takes the wrap count that puts it within 2^17 u (2.05 us) of the reference, or of the last popped time once the merge has popped. After the first pop this alignment waits for a cycle in which the merge keeps up with the links, and the link's words are discarded unaligned until then.
- A link that is enabled while running (a join) waits until the merge keeps up with the links: a cycle in which some eligible link has no head and the merge has popped within the last 64 cycles. Its words are read and discarded meanwhile. Its words keep the extended time that the merge has followed, so they are placed right whatever the front end's backlog.
- Within an epoch, every comparison in the merge is the sign of a 23-bit difference, valid while the compared times lie within 2^22 u (65.5 us). The stages after the merge compare 20-bit differences (Time range, below).
- The front end must keep its backlog (the time of its oldest unsent word behind its newest sent one) below 4 us, and at run start the first word of every link that sends, enabled or not, must lie within 2 us of the others. A front end that starts sending during a run must start within 1.9 us of the words that every other link sends at that time. The chip places its first word within 2^17 u (2.05 us) of the last popped time, which trails those words by the word transfer, the clock crossing and the wait for every link's head; 1.9 us leaves 0.148 us for that trail.

Long stalls:

- When the merge has popped nothing for 4,096 core cycles while running (25.6 us at 160 MHz, 29.8 us at 137.5 MHz), it tells every receiver to step its epoch. Every FIFO of a link with words has then been full for more than 11 us, so every word written afterwards is later than every word written before. A shorter stall leaves at most about 50 us between the words of one epoch.
- Heads compare by epoch first, and a later epoch ranks after an earlier one, for up to three epochs apart.
- Where the popped word lies 2^17 u or more after the last passed time in the same epoch, the merge first passes markers 2^17 u apart, one per cycle, while the word waits. A pass therefore never moves the stream time forward by more than 2^17 u.
- Before the first word of a new epoch passes, the merge passes markers 2^17 u apart for as long as a hit is in flight, held in the reorder stage or open as a window, and then waits until the pipeline is empty, because the time may then jump by any amount.

Time range:

- The reorder stage and the cluster builder compare 20-bit differences, which are valid while the compared times lie within 2^19 u (8.19 us). The merge keeps them there by a range hold.
- Each hit after the pass stage (in the pipeline, in the reorder stage, at the reorder output and at the cluster builder's input) and each open window's opening time is compared with the last passed time by bits 19:15. While any of them lies more than 2^17 u behind it, the merge passes nothing, neither word nor marker. The flag is registered, so at most one more pass follows.
- Every hit and window behind the hold can leave without a new word: such a hit is final (c <= S + ``MIN_SKEW`` for any ``MIN_SKEW`` of -2^15 or more) and such a window is due for any ``HOLDOFF``. A due window that waits for an output FIFO entry is no longer overtaken by hits' own closes, because no new hit arrives.
- With passes of at most 2^17 u, a held time lies less than 5 x 2^15 + 2 x 2^17 u (6.66 us) behind the stream time, and a skew moves a corrected time by at most 2^15 u, so every compared pair stays within 7.17 us. A join may step the stream time back by less than 4 us (the front end's backlog), which leaves every pair within 5.1 us the other way.


Selection:

- The merge pops only when every eligible link has a head, so the merged stream is in raw-time order.
- It pops the head of the earliest epoch with the smallest extended time. Ties go to the lower link (A before B before C before D).
- A link that has had no head for ``LINK_TIMEOUT`` core cycles while running is lost. It leaves the merge and sets ``STATUS.link_lost`` until the next run start (a rise of ``run``, or the end of ``CTRL.core_reset`` with ``run`` at 1). ``LINK_TIMEOUT`` = 0 turns this off.
- The raw stream time S is the extended time of the last popped word, hit or marker. Hits are counted per link at the pop.
- While the stream time stands still, a word at time S on one link waits for as long as a lower link keeps sending words at S, since each of them wins the tie. It is popped once that link's time moves on.

Skew and reorder:

- A popped hit's channel addresses the skew table, and the corrected time is c = raw extended time + skew (sign-extended, 20-bit wrap). Markers get no skew.
- The reorder stage holds up to ``REORDER_DEPTH`` hits sorted by c, stable for equal c. It releases its earliest hit once c <= S + ``MIN_SKEW``, because no later word can then be earlier. One hit enters and one leaves per cycle, and a new hit earlier than a leaving one leaves in its place.
- A hit that arrives when the stage is full forces the earliest entry out at once, due or not, and counts a reorder overflow. This counts also when the new hit is itself the earliest and leaves at once.
- ``MIN_SKEW`` must not exceed the smallest skew in the table. A larger value releases hits early, and they reach the cluster builder out of order. A smaller one delays every release by the difference and changes nothing else.

The cluster time T is the released hit's c in a cycle with a release and S + ``MIN_SKEW`` otherwise, so markers move T forward.
T never decreases except after a reorder overflow.

The cluster builder can hold the merge, and it does so only while the hit at its input needs a slot to close and no output FIFO entry is free.
A hold stops the whole merge pipeline and loses nothing.
The range hold (Time range, above) stops only the pass stage, and the words behind it wait in the link FIFOs.

When ``CTRL.run`` falls the merge stops popping.
The words in flight reach the reorder stage, which then releases everything in corrected-time order regardless of S.
Only then does the merge report drained.
When ``run`` rises the heads, the merge's wrap counts, the lost flags and the reference are cleared. The receivers' counts and epochs are kept.

Cluster builder
~~~~~~~~~~~~~~~

A slot holds:

- the crystal and the opening time o (20-bit extended),
- a list of up to eight photons sorted by time, each with its offset d = c - o (9 bits, 0 to 319) and time over threshold (6 bits),
- the window hit count n_w (0 to 8), the hit count (8 bits, saturating at 255) and the summed time over threshold (14 bits, saturating at 16383),
- its age in core cycles and the cycle in which it became due.

A crystal has at most one open slot.
A released hit of crystal k with corrected time c is applied as follows, with d = c - o as a signed 20-bit difference.

.. list-table:: Hit rules
   :header-rows: 1
   :widths: 34 66

   * - case
     - action
   * - no open slot for k
     - open the lowest free slot with o = c, list {0}, n_w = 1, hits = 1, energy = ToT. If no slot is free, the oldest slot (smallest o, ties to the window that opened first) closes in this cycle (forced, unless it was already due) and the hit opens in the freed slot in the same cycle.
   * - 0 <= d < 320 (inside the 5 ns window)
     - insert into the sorted list, n_w + 1 (saturating at 8), hits + 1, energy + ToT. A hit that is not earlier than the eighth entry of a full list is not listed. Equal offsets keep arrival order.
   * - 320 <= d < 320 + ``HOLDOFF``
     - late hit: hits + 1, energy + ToT
   * - d >= 320 + ``HOLDOFF``
     - the hit lies after the slot's due time. The slot closes now (reason due) and the hit opens a new window in the same slot in the same cycle.
   * - d < 0 (only after a reorder overflow or a wrong ``MIN_SKEW``)
     - late hit, as above

The list compares the new offset with all eight entries and shifts in one cycle, so back-to-back hits of one crystal need no forwarding.

Closes in each cycle, evaluated against T before the cycle's hit is applied:

- Window end: a slot whose window has ended (T - o >= 320) with n_w < ``MIN_PHOTONS`` is freed at once, without an event and without waiting for ``HOLDOFF``. Any number of slots can be freed in one cycle. ``MIN_PHOTONS`` counts only the hits inside the window.
- Due: a slot with T - o >= 320 + ``HOLDOFF`` is due.
- Age: a slot open for more than ``SLOT_AGE_LIMIT`` core cycles closes like a due slot, with reason age. 0 turns this off.
- Run stop: once the merge has drained with ``run`` low, every slot closes with reason run stop. A slot that the drain makes due closes with reason due.

At most one slot closes per cycle.
The hit's own close (a forced close or a hit after the due time) takes the cycle first.
Otherwise the oldest candidate closes (smallest o, ties to the window that opened first), and the slot of the crystal that the cycle's hit belongs to waits for that hit.
Because due is monotonic in o, the oldest open slot is due whenever any slot is due, so a forced close never overtakes a due slot.

Every open window's opening time and the hits at the input are checked against the merge's last passed time (Merge, Time range). While one of them lies more than 2^17 u behind it the merge passes nothing, so T stays within 7.2 us of every open window, and a due window that waits for an output FIFO entry never takes a later hit of its crystal.

A close that gives an event (n_w >= ``MIN_PHOTONS``) needs an output FIFO entry that is free and not claimed by an event in flight.
The cluster builder keeps the count of events in flight between its closes and the FIFO writes and closes with an event only while the FIFO's free count exceeds it.
A close that gives no event needs no entry.

A window closes in the cycle in which it leaves the cluster builder (``close_valid``).
While the output FIFO has room, a slot waits from due to closing at most ``EVENT_SLOTS`` - 1 cycles plus one for each cycle that a hit's own close takes first, and the largest wait is kept in ``LAT_DUE_MAX``.

Classifier
~~~~~~~~~~

For a closed window with n ranks (d_0 = 0 <= d_1 <= ... <= d_(n-1)):

- prompt count = number of ranks k < n with d_k <= ``PROMPT_WINDOW``.
- rise = d[``RISE_TO``] - d[``RISE_FROM``] as a signed number when both ranks are below n, and 511 otherwise. With ``RISE_TO`` below ``RISE_FROM`` the rise is negative, so the class is 0.
- class = (rise > T1) + (rise > T2) + (rise > T3), with the three 9-bit thresholds of ``CLASS_T``.
- energy bin = (energy > ``ENERGY_T1``) + (energy > ``ENERGY_T2``) + (energy > ``ENERGY_T3``), on the summed time over threshold of every hit of the slot.
- table address = {crystal[3:0], class[1:0], energy bin[1:0]}.

The classifier takes two cycles: the compares and the rise in the first, the counts and sums in the second.

Estimator
~~~~~~~~~

The estimator reads a 32-bit walk word and a 64-bit weight word at the table address and forms the event time in eight lanes.
The arithmetic below is exact, and the reference model and the RTL must agree with it bit for bit.

Table words:

- offset O = walk[15:0], signed, in f.
- slope SL = walk[31:16], signed, in f per unit of time over threshold.
- weight w_k = weight[8k+7:8k], unsigned, for rank k.

Lanes (k = 0 to 7, rank k present when k < n):

- walk_k = O + SL x ToT_k (signed, 23 bits)
- corr_k = 16 x d_k - walk_k (signed, 24 bits, in f)
- p_k = corr_k x w_k (signed, 32 bits), 0 for an absent rank
- P = sum of p_k (signed, 35 bits)
- W = sum of w_k over the present ranks (11 bits, at most 2040)

Normalisation:

- W = 0 gives M = 0.
- Otherwise e is the index of W's leading one (0 to 10), m = W << (10 - e) (1024 to 2047) and r = floor(2^22 / m) (2049 to 4096, 13 bits).
- M = (P x r) >>> (12 + e), an arithmetic shift (floor), in f. Because r is about 2^(12+e) / W, M is the weighted mean of the corrected offsets.

Event time:

- t = (o[17:0] + (M >>> 4) - TTERM) mod 2^18, where M >>> 4 is a floor shift from f to u.
- TTERM = (``TEMP_COEF`` x (temp - ``TEMP_REF``)) >>> 8, with ``TEMP_COEF`` signed 16 bits, temp and ``TEMP_REF`` unsigned 12 bits, their difference signed 13 bits, and a floor shift. temp is the last converted temperature, 0 before the first conversion.

The widths are sufficient. SL x ToT_k lies within 2^15 x 63 < 2^21 of zero, 16 x d_k is at most 5104, p_k lies within 2^23 x 255 < 2^31 of zero, and eight lanes add three bits.
The floor of the reciprocal moves M towards zero by at most 1/2049 of its value, 2.4 ps at the 5 ns end of the window.

Since the sum is taken modulo 2^18, the order of the additions does not change t.
The RTL subtracts TTERM from the opening time as the event enters the estimator.
TTERM is held in a register, recomputed by a serial multiply within 16 core cycles of a completed conversion or of a write to ``TEMP_COEF`` or ``TEMP_REF``.
An event uses the term held in the cycle in which it enters the estimator, two cycles after its window closed.

The reciprocal is formed in parallel with the lanes: the leading one and the first quotient bit in the weighting stage, then four stages of three quotient bits each.
The estimator never stalls.

The stages were budgeted at 160 MHz against the 5.34 ns register-to-register budget (see Register paths) before any change to them, on the release's RTL synthesized at 6.25 ns and placed by the flow.
Every stage fits, so the estimator keeps its stages and its 13 cycles from close to write.
The reciprocal had to be judged first, since each stage added to it adds a cycle: splitting each 3-bit quotient stage would give 17 cycles, over the 16 of ``LAT_CLOSE_MAX``, and two quotient bits a stage would give six stages and 15 cycles.
A six-stage variant was built and passed the bench at both grades with 15 cycles, but it is not needed.

.. list-table:: Estimator stages at 6.25 ns, slow corner, after placement (cells on the worst path)
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - cells
     - slack (ns)
   * - fetch
     - 21
     - +0.34
   * - table (macro read, 5.44 ns)
     - 3
     - +0.05
   * - correction
     - 25
     - +0.21
   * - weighting (lane product)
     - 26
     - +0.28
   * - sum 1 (half sums)
     - 22
     - +0.55
   * - sum 2 (P)
     - 22
     - +0.66
   * - divide, four stages
     - 32 to 34
     - +0.13 to +0.46
   * - partial products
     - 25
     - +0.29
   * - product
     - 29
     - +0.47
   * - event word
     - 31
     - +0.28

Output FIFO and transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO is two 2P 256x32 macros (``u_out_fifo_hi`` holds bits 63:32, ``u_out_fifo_lo`` bits 31:0), written together at ``clk_core`` on port A and read together at ``clk_sys`` on port B.
256 events are 10.24 us of the output link.
The write side reports its free entries as ``free`` (0 to 256), which the cluster builder uses as its credit.

The read side reads one event into the register at the macro pins whenever that register is empty and no read is in flight.
The transmitter takes an event while the last word of the previous one is on the link, so queued events follow each other without a gap.
It sends bits 63:48 first with ``out_frame`` high, then three more words, one per ``clk_sys`` cycle.
With no event, ``out_data`` and ``out_frame`` are 0.

Acquisition control
~~~~~~~~~~~~~~~~~~~

``CTRL.run`` starts acquisition.
When it falls:

#. the merge stops popping, its words in flight reach the reorder stage, and the reorder stage drains in corrected-time order,
#. every open slot closes, oldest first, one per cycle,
#. the classifier and estimator drain,
#. ``STATUS.idle`` rises.

The words left in the link FIFOs are discarded.
The tables are reached over SPI only while ``STATUS.idle`` is 1, and an access at any other time is refused and flagged.
When ``run`` rises again every link FIFO and merge head starts empty.

Monitor interface
~~~~~~~~~~~~~~~~~

``tpmon`` has no reset.
After ``start`` it converts, holds ``temp`` and ``ro_count`` stable from 20 ns before ``ready`` rises until it sees ``ack``, and then drops ``ready``.

The interface runs on ``clk_core`` and brings ``ready`` in through a two-stage synchronizer:

- ``ack`` follows the synchronized ``ready`` in every state, so any high ``ready`` is acknowledged, including one left from before a reset or a power-up.
- ``start`` rises only when a conversion is requested and the interface has seen ``ready`` low and ``ack`` low, and not in the first two cycles after reset, while the synchronizer fills.
- ``start`` stays high until ``ready`` is seen high or until ``MON_TIMEOUT`` cycles have passed. A timeout sets ``STATUS.mon_timeout`` and drops ``start``.
- The data is captured on the edge on which ``ack`` rises, when ``start`` is high and the synchronized ``ready`` is high. A ``ready`` with no conversion outstanding is acknowledged and its data discarded.
- Conversions are requested every ``MON_INTERVAL`` cycles (0 turns this off) and by ``CTRL.mon_start``. A request made while a conversion is outstanding is served after it, and several such requests are served once.

The last result is kept for the temperature term and for ``MON_RESULT``.

Pipeline and latency
--------------------

The hit path from a pop to a window leaving the cluster builder, as built:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - stage
     - work in the cycle
   * - 0
     - link heads
     - compare the heads, pop the earliest
   * - 1
     - pop stage
     - skew table read issued at the channel's address
   * - 2
     - read stage
     - skew word on the macro outputs
   * - 3
     - skew stage
     - skew registered at the pins, c = raw + skew and S + ``MIN_SKEW`` formed
   * - 4
     - corrected stage
     - insertion into the reorder stage, S + ``MIN_SKEW`` registered
   * - 5
     - reorder stage
     - release of the earliest hit against the new S + ``MIN_SKEW``
   * - 6
     - reorder output
     - released hit and T, flags of the hit against every slot
   * - 7
     - cluster beat
     - insert, open and close decisions
   * - 8
     - ``close_valid``
     - the window leaves the cluster builder (closing)

A marker moves T in cycle 6 as well. A new hit that is earlier than a hit leaving the reorder stage in cycle 4 leaves in its place, one cycle sooner.

From closing to the output FIFO write:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - stage
     - cycles
     - work
   * - classifier
     - 2
     - compares and rise, counts, class and bin
   * - table read
     - 2
     - address at the macros and TTERM subtracted, table words registered at the pins
   * - correction
     - 1
     - corr_k in each lane, W
   * - weighting
     - 1
     - p_k, leading one of W, m, first quotient bit
   * - lane sum
     - 2
     - two sums of four lanes, then P
   * - wait for r
     - 2
     - P waits while the last two reciprocal stages finish
   * - product
     - 2
     - four partial products of P x r, then their sum
   * - event word
     - 1
     - shift by e, addition to the opening time
   * - total
     - 13
     - the output FIFO is written in the 13th cycle after closing

The requirement is 16 cycles from closing to the FIFO write, so 3 cycles are spare.
The estimator carries a cycle stamp with each event and reports the figure per event, and ``LAT_CLOSE_MAX`` keeps the largest.
The sustained workload reads it.

Throughput
----------

- Links: four links of one word per four 100 MHz cycles deliver 4 x 25 Mwords/s = 100 Mwords/s. The merge pops one word per core cycle, 137.5 Mpops/s at 137.5 MHz and 160 Mpops/s at 160 MHz, so it runs at 73% or 63% load when every word is a hit. A decision loop that took two core cycles would accept only 80 M decisions a second at 160 MHz, and the link FIFOs would then overflow within about 50 us, so every loop of the merge and the cluster builder closes in one cycle.
- Cluster builder: one hit per core cycle, the same 137.5 or 160 Mhits/s.
- Estimator: one event per core cycle.
- Output link: four words per event at 100 MHz give 25 Mevents/s. At 100 Mhits/s the workload must keep its mean hits per event above 100 / 25 = 4, counting every hit of a slot including late hits and hits of windows that close without an event.
- Reorder stage: it holds the hits whose raw time lies within the skew spread (largest minus smallest skew) behind S, so its mean occupancy is the hit rate times the spread. At 100 Mhits/s a 10 ns spread holds one hit on average, against 8 entries.
- Merge hold: while the cluster builder holds the merge, the link FIFOs absorb 10.24 us of input before they drop words.
- Event slots: a window holds its slot for the 5 ns window and ``HOLDOFF`` (305 ns at reset), and the sustained workload opens 5.3 million windows per second, 1.6 slots busy on average. Its pulses follow each other by at least eight photon spacings, which allows at most five windows to overlap. With four slots, 470 of every million pulses meet four busy slots and force a close, so a run of the workload (about 60 us) sees one with a probability of about 12%. Five slots give 0.1 per million and six none in 21 million pulses. The reference model alone measures these rates (``make forced-rate``). Four slots keep every hit and meet the latency bound, and a forced close only splits a pulse, so ``EVENT_SLOTS`` stays at 4, the setting nearest the size estimate, with this bound.

Floorplan
---------

Die and pad ring
~~~~~~~~~~~~~~~~

The die is square, 2,445 um on a side (the outline fixed at RTL freeze), with 22 pads on each edge, four corner cells, bond pads outside the pad cells, a seal ring and fill.
The pads of an edge stand at whole microns, 82 um apart, and I/O fillers close the 2 um gaps between them.
Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power.

.. list-table:: Pad edges
   :header-rows: 1
   :widths: 12 68 20

   * - edge
     - pads
     - count
   * - west
     - link A (clock, 8 data, frame) north of link B, one VDD and VSS pair
     - 20 + 2
   * - south
     - link C west of link D, one VDD and VSS pair
     - 20 + 2
   * - east
     - ``out_clk``, ``out_data[15:0]``, ``out_frame``, two IOVDD and IOVSS pairs among the outputs
     - 18 + 4
   * - north
     - ``clk_core``, ``clk_sys``, SPI (4), ``rst_n``, ``scan_en``, ``scan_mode``, ``irq``, four VDD and VSS pairs, one IOVDD and IOVSS pair, ``AVDD`` and ``AVSS`` at the east end
     - 10 + 12

The pad ring's VDD and VSS rails are continuous, so the core ring is fed from all four edges.
``AVDD`` and ``AVSS`` use ``sg13g2_IOPadAnalog``, whose pad pin reaches the core side, because a supply pad cell would join them to the ring's VDD and VSS.
The pad order is kept in the floorplan's pad list.

Macro placement
~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and have every pin of both ports on one long edge (the south edge as drawn).
Over a macro only Metal5 is free, and it runs east-west.
A signal can therefore cross an upright macro but must go round the end of one that lies flat, and the placement follows from that and from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 32 22 18 28

   * - instance
     - place
     - orientation
     - pins face
   * - ``u_fifo_a/u_ram/u_mem``
     - west edge, north
     - upright (R90)
     - east
   * - ``u_fifo_b/u_ram/u_mem``
     - west edge, south
     - upright (R90)
     - east
   * - ``u_fifo_c/u_ram/u_mem``
     - south edge, west
     - flat (MX)
     - north
   * - ``u_fifo_d/u_ram/u_mem``
     - south edge, east
     - flat (MX)
     - north
   * - ``u_merge/u_skew_table/u_mem``
     - inside the southwest corner
     - flat
     - the merge
   * - ``u_estimate/u_weight_table/u_mem``
     - east of the centre, north of the lanes
     - flat (R0)
     - south, to the lanes
   * - ``u_estimate/u_walk_table/u_mem``
     - east of the centre, south of the lanes
     - flat (MX)
     - north, to the lanes
   * - ``u_out_fifo/u_out_fifo_hi/u_mem``
     - east edge, upper
     - flat (R0)
     - south, to the shared channel
   * - ``u_out_fifo/u_out_fifo_lo/u_mem``
     - east edge, lower
     - flat (MX)
     - north, to the shared channel
   * - ``u_tpmon``
     - northeast core corner
     - R0
     - south

Placement rules:

- The capture registers of links A and B sit in a strip between the core edge and their macro. Only the nine captured bits and the link clock cross the macro on Metal5. Word assembly and the write side sit at the pins.
- The capture registers of links C and D sit below their macros, and the captured bits go round the macro ends.
- The merge, the skew table and the reorder stage sit where the four read ports meet in the southwest corner. Read data is registered at each macro and travels one more registered cycle to the merge.
- The cluster builder fills the centre.
- The classifier and the estimator lie east of the cluster builder between the two tables. The weight table's data bits run in order along its pin edge (bit 0 at the west end), so lane k sits below byte k and the weight word's fan-out stays local.
- The two output FIFOs lie against the east edge with their pins facing a shared channel, and the transmitter sits at the east end of that channel beside the output pads.
- The SPI slave, the register file and the monitor interface sit in the northwest, between the SPI pads and the tables that they load, in a placement region (see below).

We keep 40 um channels at every pin edge and between macros.
The channel around the estimator carries all of its connections to the north strip and to the cluster builder, so it is kept free of other logic.

The register file, the SPI slave and the monitor interface are held by an inclusive placement region.
Their nets to the tables' load ports, the temperature term and the monitor run through the mouth of the estimator channel, so a free placer pulled them into it (29.5% of the channel's cell area on the RTL of release 1.2).
The region is a square centred at x = 880 um, y = 1,440 um, where their registers lay in release 1.1's layout.
It holds their registers and every gate whose fan-out reaches only them, the same attribution as the channel check, and is sized from that area at the placement density of 0.5 (about 454 um a side).
The placer keeps other cells out of a region, so a larger box pushes the rest of the logic into the channels between the SRAMs, and one sized for the registers alone crowds the wires at its edges.
The region binds global placement and legalization only, and is removed before the clock trees are built.

Monitor keep-out
~~~~~~~~~~~~~~~~

A 25 um keep-out around ``u_tpmon`` holds no cells and no VDD or VSS straps.
Its routing below TopMetal1 is limited to the monitor's own 25 signal nets, each running straight south from its pin on the macro's south edge.
The keep-out is built as a Metal1 to Metal5 blockage with one opening per pin.
``AVDD`` and ``AVSS`` run from their pads on TopMetal2 and TopMetal1 to the monitor's TopMetal1 pins and reach nothing else.

Power grid
~~~~~~~~~~

- VDD and VSS use a core ring on TopMetal1 and TopMetal2, Metal1 rails along the rows, and straps on TopMetal1 (vertical) and TopMetal2 (horizontal). The straps end at the monitor keep-out.
- The ring is 6 um wide on each layer. The straps of each net are 3 um wide at a 60 um pitch from a 30 um offset, on both layers (see IR drop for the pitch). On the 2,445 um core the offset keeps every strap clear of the monitor keep-out's west and south edges, so cutting the straps back there leaves no sliver (at 20 um a TopMetal1 strap straddled the west edge, and its 0.8 um remainder broke the minimum width).
- The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes across the pin edge. Over a flat macro they run north-south and Metal5 straps cross them.
- Over an upright macro the stripes run east-west, parallel to Metal5, so TopMetal1 straps with via stacks down to Metal4 cross them, at least two per net over each macro.
- The grid is fed only from the pads. Each core supply pad joins the ring by a stub of three 20 um fingers, 2.5 um apart, on both top layers. The fingers carry the 60 um of metal that a solid stub would, and none is wide enough to need the slits that the kit asks for above 30 um.
- ``AVDD`` and ``AVSS`` have supply ports on their bond pads, as ``VDD`` and ``VSS`` have, so the netlists, the abstract and the layout's labels carry them.

Sizes and margins
-----------------

Pads and die
~~~~~~~~~~~~

The pads alone would set a die of 22 x 80 um + 2 x (180 um corner + 70 um bond pad + 70 um seal-ring offset) = 2,400 um.
The die is larger, 2,445 um, because 53% utilization asks for more core than that (see RTL freeze and die outline).

- Pad row between the corner cells: 2,445 - 2 x (70 + 70 + 180) = 1,805 um.
- The 22 pads take 1,760 um, and the 45 um left over gives 21 gaps of 2 um, 1 um after the corner cell at the start of the row and 2 um before the end (1,760 + 42 + 1 + 2 = 1,805). The pads stand at whole microns, 82 um apart, and I/O fillers close the gaps.
- Core: we leave 30 um inside the pads for the core ring, so the core edges lie 350 um from the die edges. Snapped inwards to whole sites (0.48 um) and rows (3.78 um), the core is 3,634 sites by 461 rows, 1,744.32 x 1,742.58 um at (350.40, 351.54), or 3,039,617 um2.

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 6
     - 702.83 x 136.97
     - 577,600
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.80 x 118.78
     - 28,127
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 49,488
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 93,181
   * - ``tpmon``
     - 1
     - 200 x 160
     - 32,000
   * - total
     -
     -
     - 780,396 (0.78 mm2)

Fit along the tight edges:

- West: two upright FIFOs of 702.83 um and a 40 um channel take 1,446 um. The south row of FIFOs C and D takes 40 um (capture strip) + 137 um + 40 um (pin channel) = 217 um, which leaves 1,483 um above it.
- South: two flat FIFOs and the channel between them take 1,446 um of the 1,700 um, which leaves 254 um at the east end.
- East: the two output FIFOs and their shared 40 um channel take 2 x 137 + 40 = 314 um of height.

Utilization
~~~~~~~~~~~

The plan's estimate:

- Cell area (estimate): 31,000 cells x 20 um2 = 0.62 mm2. 20 um2 is the mean of a netlist in which a fifth of the cells are scan flip-flops (``sg13g2_sdfrbpq_1``, 63.5 um2) and the rest average an ``sg13g2_a21oi_1`` (9.1 um2).
- Macros and cells: 0.78 + 0.62 = 1.40 mm2.
- Core at 53% utilization: 1.40 / 0.53 = 2.64 mm2, a 1,625 um core. The pad ring asks for 1,700 um, so the pads set the die.
- Utilization of the 1,700 um core: 1.40 / 2.89 = 48%.
- Cell density in the core left after macros and the monitor keep-out ring (20,500 um2): 0.62 / 2.09 = 30%.
- The pad ring keeps setting the die until macros and cells reach 53% of 2.89 mm2, which is 0.75 mm2 of cells or about 37,600 cells at 20 um2.

Measured at synthesis (run record on ``EVENT_SLOTS``), the design is larger than planned:

===============  =============  ==========
``EVENT_SLOTS``  logic cells    registers
===============  =============  ==========
4                40,408         7,325
8                45,548         8,283
12               51,784         9,257
16               57,286         10,247
===============  =============  ==========

Each slot adds about 1,400 logic cells to a fixed part of about 34,600, of which the eight estimator lanes take about 11,300. Even at 4 slots the design is 30% over the 31,000-cell estimate, so we build with 4 and keep the function whole.

The outline rests on the placement of the commit at which the RTL was frozen (``EVENT_SLOTS`` = 4, 2,400 um die, ``make place``).
There the cells took 831,765 um2 with scan flip-flops and repair buffers, and the macros and the monitor 780,395 um2, together 1,612,160 um2.
The 56.7% at 2,400 um in the run record on event slots comes from a different placement run, with the cells after later placement repairs, and corresponds to 1,635,180 um2 on that die's 2,883,916 um2 core.
On the snapped core of the 2,445 um die (1,744.32 x 1,742.58 um = 3,039,617 um2), the 1,612,160 um2 of the freeze placement fill 53.04%, which is 53% at the precision the requirement gives.

Measured on the new outline by ``make utilization`` (runs ``closure_first`` and ``signoff_closure``, which give the same layout): cells and macros fill 53.1% of the core at placement (834,339 um2 of cells) and 55.1% after routing (894,557 um2 of cells, with the clock trees, repair buffers and antenna diodes).

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The SRAM Liberty gives a clock-to-output of 5.0 to 5.6 ns at slow and an input hold of 0.85 to 1.0 ns on address and data.

- Read, balanced clocks: 7.272 ns - 0.218 ns uncertainty - 5.6 ns x 1.05 (OCV) = 1.17 ns for the wire and the setup of the capture register at 137.5 MHz, and 6.25 - 0.188 - 5.88 = 0.18 ns at 160 MHz. At 160 MHz every read therefore depends on the lead below.
- Write, balanced clocks: a register launches its data about 0.33 ns after the clock, against a hold of up to 1.0 ns plus 0.05 ns uncertainty, so hold fails by 0.57 to 0.72 ns.
- With every macro clocked 0.8 ns early, input hold has 0.33 + 0.8 - 1.0 - 0.05 = 0.08 ns to 0.23 ns before OCV on the clock branches, and the read path has 1.17 + 0.8 = 1.97 ns to a register placed at the macro's pins.
- Macro inputs pay the lead in setup, which leaves about 6.2 ns from a register to a macro input at 0.8 ns, and about 4.9 ns at the largest lead of release 1.3 (2.1 ns). Their setup requirement is small.
- Read paths at ``clk_sys`` (the output FIFO's port B) have 10 ns - 0.3 ns - 5.88 ns = 3.8 ns even with balanced clocks.

The 0.08 ns worst hold margin is thin, so the clock tree keeps the early branches short, and any remainder is repaired at routing.
These figures rest on the kit's SRAM Liberty and are checked on every macro pin at both corners in the first routed run.

Register paths
~~~~~~~~~~~~~~

A register-to-register path in the core has 7.272 - 0.218 - about 0.45 ns (clock-to-output and setup at slow) = about 6.6 ns at 137.5 MHz.
At 160 MHz it has 6.25 - 0.188 (uncertainty) - 0.343 (scan flop setup at slow) - about 0.38 (clock-to-output) = about 5.34 ns, which is the budget for every stage of the layout closed at that grade.
Long paths are split in the RTL, not left to synthesis, which is why the lane sum, the reciprocal and the product each take several stages.

Link input window
~~~~~~~~~~~~~~~~~

Link data and frame are valid from 2.0 ns before to 1.5 ns after the rising edge of the forwarded clock at the pads, a window of 3.5 ns.

- Input delay against the link clock: max 10.0 - 2.0 = 8.0 ns, min 1.5 ns.
- Setup: 2.0 ns - 0.3 ns uncertainty - t_setup must cover the data path's delay beyond the clock path's (pad to capture register).
- Hold: 1.5 ns - 0.05 ns - t_hold must cover the clock path's delay beyond the data path's.
- The difference between the data and clock insertion delays must therefore lie between -(1.45 ns - t_hold) and 1.7 ns - t_setup, about 3.0 ns wide. The pad delays are common to both paths, so the budget is spent on the clock tree. The capture registers sit next to their pads on a short local branch, because 5% OCV on a long tree would take a noticeable share of it.

Output link
~~~~~~~~~~~

Data is launched on the rising edge of ``clk_sys`` and ``out_clk`` rises half a period (5 ns) later, at the falling edge.
With t_d the delay from the ``clk_sys`` edge to the data pins and t_c the delay to the ``out_clk`` pin:

- Setup at the FPGA: 5 ns + t_c - t_d >= 2.5 ns, so t_d - t_c <= 2.5 ns.
- Hold at the FPGA: the next data change comes at 10 ns + t_d, so 10 + t_d - (5 + t_c) >= 1.5 ns, or t_d - t_c >= -3.5 ns.
- The data may lag ``out_clk`` by 2.5 ns and lead it by 3.5 ns, a 6 ns window (10 - 2.5 - 1.5). After uncertainty (0.3 ns setup, 0.05 ns hold) 2.2 ns and 3.45 ns remain.
- This assumes a 50% duty cycle on ``clk_sys``. Each 1% of duty-cycle error moves 0.1 ns between the setup and the hold side.
- As output delays against ``out_clk`` at its pin: 2.5 ns (max) and -1.5 ns (min).

Every output drives 10 pF.
At that load the output pads lie beyond their Liberty limits for capacitance and transition but inside their tables, so their pad pins are listed as macro pins with that reason, and the pad strength (16 mA or 30 mA) is chosen by the output timing.
Data and ``out_clk`` leave through the same pad type at the same load, so their large pad delays cancel to first order.

Scan timeplate
~~~~~~~~~~~~~~

In ``shift`` the tester drives and strobes every pin, ``rst_n`` and ``scan_en`` included, with one 40 ns timeplate against the rising edge of ``clk_core`` at its pad.

.. list-table:: Tester timeplate
   :header-rows: 1
   :widths: 30 16 54

   * - event
     - time (ns)
     - constraint
   * - ``clk_core`` rises at its pad
     - 0
     - every register samples and launches here
   * - ``clk_core`` falls
     - 20
     - nothing is timed on this edge
   * - inputs forced
     - 20
     - 5 ns of tester and board skew before and 10 ns after, so input delay 15 ns min, 30 ns max
   * - outputs strobed
     - 30
     - output delay 0 ns min, 10 ns max

Recovery and removal of ``rst_n`` are timed in ``shift`` like the setup and hold of any other input.
Nothing samples an input or launches an output on the falling edge in scan mode, because the MISO register runs on ``clk_core`` through ``u_clk_mux_miso`` and ``out_clk`` is held low by ``u_out_clk_gate``.

The margins below take their delays from sign-off's timing of release 1.3 (run ``release_1_3``) at slow, unless a fast figure is named. Earlier versions of this section used the flow's routed figures, which read the bond pads' plates as 1.6 pF of load on every port net and so gave about 2 ns more of clock insertion and pad delay than sign-off.

- t_ins is the clock insertion from the ``clk_core`` pad to a register: 2.78 to 3.55 ns at slow (mean 3.04 ns) and 1.17 to 1.39 ns at fast. In ``shift`` every register is on that clock, the other domains' trees through their muxes.
- t_pad runs from the input delay to the pad's core-side pin. The driving cell of the limits (``sg13g2_buf_4``) into the pad pin and the pad cell take about 0.41 ns for a rising and 1.03 ns for a falling input.
- The scan flip-flop needs about 0.4 ns of setup (t_su) and at most 0.15 ns of hold (t_hold) at slow, and the uncertainty is 1.2 ns for setup and 0.05 ns for hold.

Scan-in, and every other input:

- Setup: the data changes at 30 ns at the latest and is captured at 40 ns + t_ins. The margin is 40 + t_ins - 30 - t_pad - t_su - 1.2 = 40 + 2.78 - 30 - 1.03 - 0.4 - 1.2 = 10.1 ns, less the path from the pad to the register.
- Hold: the data changes at 15 ns at the earliest, after the capture at t_ins. The margin is 15 + t_pad - t_ins - t_hold - 0.05 = 15 + 0.41 - 3.55 - 0.15 - 0.05 = 11.7 ns, plus the path from the pad.
- ``rst_n``: its tree and the reset muxes take up to about 7.9 ns beyond the pad (to ``u_link_rx_d``), so recovery keeps about 40 + 2.8 - 1.2 - 0.3 - (30 + 0.4 + 7.9) = 3.0 ns; sign-off's worst shift setup slack, 2.85 ns, is that path. The same delay widens the removal margin.
- ``scan_en``: its tree to every scan flip-flop is the path after the pad and comes off the 10.1 ns setup margin. It needs no hold padding under this timeplate. The closure run record reports the tree.

Scan-out, and every other output:

- Setup: the output is launched at t_ins and passes the clock-to-output and the wire to the pad (about 0.5 ns) and the 16 mA pad into 10 pF (4.6 to 4.9 ns). It must be stable by the 30 ns strobe, 40 - 10 - 1.2 = 28.8 ns after the edge, so the margin is 28.8 - (3.55 + 0.5 + 4.9) = 19.9 ns.
- Hold: with 0 ns minimum the output may change at the rising edge itself, and it cannot change before t_ins has passed (about 1.2 ns at fast), so hold keeps at least that margin.

In the first pass ``spi_miso`` and ``out_clk`` launched on the falling edge at 20 ns, which left 8.8 ns for about 9.5 ns of tree and pad. ``spi_miso`` now launches on the rising edge like the scan outputs, and ``out_clk`` does not toggle.

Crossings and monitor skew
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Crossing paths are bounded by the grade's crossing bound, 7.0 ns at 137.5 MHz and 6.0 ns at 160 MHz, less than the core period (7.272 or 6.25 ns), so every bit of a Gray pointer or a held word is captured within one cycle of the others.
- Monitor data is stable 20 ns before ``ready`` rises at the macro. With no data bit arriving more than 5 ns after ``ready`` at the capture registers, the data is settled 15 ns before ``ready`` reaches its synchronizer, and the capture comes at least one core period after that.
- The data is captured on the edge that raises ``ack``, and the monitor changes it only after it has seen ``ack``, so the capture has no hold exposure.

IR drop
~~~~~~~

- VDD and VSS: 3% of 1.2 V = 36 mV static drop, fed from the 12 core supply pads only.
- Core current: the power figure of the second whole sign-off is 60 mW, of which about 30 mW is in the pads. We take all 60 mW at 1.2 V, 50 mA, as an upper bound, which allows 36 mV / 50 mA = 0.72 ohm from the pads to the farthest cell.
- Straps: a 60 um pitch from a 30 um offset gives (1,744 - 30 - 3) / 60 = 28.5, so 29 straps of each net in each direction. A TopMetal1 strap across the core is 1,744 / 3 = 581 squares, 12.2 ohm at 0.021 ohm per square. Fed from the ring at both ends and loaded evenly, it drops I x R / 8 at its middle, 50 mA / 29 x 12.2 ohm / 8 = 2.6 mV even with the whole current on one direction. That is 7% of the budget and leaves the rest to the ring, the pad connections, the vias and the Metal1 rails.
- Measured: the second whole sign-off gave a worst static drop of 0.20% (2.40 mV) on VDD with this grid on the 2,400 um die.
- AVDD and AVSS: 2% of 1.2 V = 24 mV, shared between the monitor's own distribution and the chip's route from pad to pin, which gets 12 mV on each rail.
- At 1.5 mA, 12 mV allows 12 mV / 1.5 mA = 8 ohm on each rail. At 0.021 ohm per square on TopMetal1, 8 ohm is 380 squares, 3.8 mm of a 10 um strap, while the route from the pads at the east end of the north edge to the monitor's TopMetal1 pins is a few hundred um.

Reset handshakes
~~~~~~~~~~~~~~~~

The minimum reset lengths in the interface specification follow from these times:

- Assertion is asynchronous in every domain. In the core it passes the synchronizer's clear, one region stage's clear and that region's tree, a few ns in all.
- Release takes two cycles of the domain's own clock in the link and system domains (at most 20 ns) and three in the core (at most 21.8 ns at 137.5 MHz and 18.75 ns at 160 MHz), the third for the region stages.
- A FIFO side sees the other side's out-of-reset flag change through two synchronizer stages, and its pointer one register later, so three cycles of its own clock (at most 30 ns) after the change.
- A domain whose clock is stopped enters reset at once but leaves it only after two edges of its clock (three in the core), and until then the other side of its FIFO stays empty.

The region stages leave both minimum lengths as they were:

- ``rst_n`` clears both sides of every FIFO at once, flag synchronizers included, so no flag has to cross while it is low. A short pulse is stretched in the core, because a cleared synchronizer keeps its region stages low until the third edge after ``rst_n`` rises, so every core register sees at least two ``clk_core`` cycles of reset. The slowest release and flag handshake after ``rst_n`` takes 59.1 ns at 137.5 MHz (see Reset release), against 51.8 ns without the stages. The 200 ns minimum covers the reset tree and more than three such handshakes.
- With ``CTRL.link_reset`` or ``CTRL.out_reset`` the core is the far side of the FIFO and stays out of reset, so it sees the flag drop within three ``clk_core`` cycles (21.8 ns at 137.5 MHz) as before. ``CTRL.core_reset`` resets both sides of all five FIFOs at once, and the data path leaves reset on the third edge after ``soft_reset_core_reg`` falls. The 1 us minimum (100 link cycles) covers both with a wide margin.

RTL freeze and die outline
--------------------------

The RTL is frozen at the commit that adds this section. From here on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, named in its commit.

The die is fixed now from the larger of two figures: the core that 53% utilization of the
measured cell and macro area asks for, and the core that the pad ring gives.

- Measured at the placement of this commit (``make place`` on the 2,400 um die) with
  ``EVENT_SLOTS`` = 4, scan flip-flops and repair buffers: cells 831,765 um2, macros and
  monitor 780,395 um2 (six 2P 256x32 at 96,267 um2, the three 1P tables at 28,127, 49,489
  and 93,181 um2, and the monitor at 32,000 um2), together 1,612,160 um2.
- Core at 53%: 1,612,160 / 0.53 = 3,041,811 um2, a square core of 1,744.1 um.
- Core from the pad ring: 1,699.2 um (22 pads of 80 um per edge, 180 um corners, 70 um bond
  pads and the 70 um seal-ring offset on a 2,400 um die leave 350.4 um on each side).
- The utilization figure is the larger, so the die is the 1,744.1 um core plus 2 x 350.4 um:
  2,444.9 um, rounded up to 2,445 um.

The die outline is 2,445 um x 2,445 um, 5,978,025 um2. Its core is snapped inwards to whole
sites and rows, 1,744.32 x 1,742.58 um (3,039,617 um2), a little less than the 1,744.1 um
square, so the freeze area fills 53.04% of it. That is 53% at the precision the requirement
gives, and the outline stands. The pads stand 82 um apart at whole microns, 2 um further
apart than at 2,400 um, with I/O fillers between them.

The two whole sign-offs so far ran on the 2,400 um die. The closure run is the first on the
fixed outline.

Release 1.2 changes the RTL once after the freeze. With the link clocks on oscillators of their
own, runs of dr01_slots (phase "slots plus two") and of the workload forced a different window
than the reference model where two windows had the same opening time: their slot indices,
which decided the tie, follow the cycles in which due slots close. Ties now go to the window
that opened first (Cluster builder), and the change is made as a functional ECO on release
1.1's routed layout.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop in one of eight chains of about equal length.
The chains enter on ``lnk_X_data[1:0]`` and leave on ``out_data[7:0]`` through the ``u_scan_out_mux_<i>`` multiplexers when ``scan_mode`` is high. The interface specification gives the chain order.
They are stitched by location after the first placement, with a lockup latch only where a chain passes from one clock tree to another.
The clock mux of the MISO register starts a tree of its own.
No chain ends on the first stage of a synchronizer.

In scan mode every flip-flop, the MISO register included, is clocked on the rising edge of ``clk_core``, so no chain passes a falling-edge flip-flop.
Chain 0 passed the MISO register on the falling edge before. The chains stay eight.

With ``scan_mode`` high, every reset comes straight from ``rst_n``, and the soft resets and the ``spi_cs_n`` frame clear are gated off, so shifting through reset synchronizers and control bits never clears a domain.
Hold between domains in scan capture is repaired by the flow.

Verification plan
-----------------

The testbench drives the chip at its pins only. Every event on the output link is compared with the reference model, which runs on the same hit stream, and the registers, counters and ``irq`` are read over SPI at 10 MHz.
Each link clock and ``clk_sys`` comes from its own oscillator (Clocking), and the traffic, the oscillators and the noise follow ``+seed``.
Sign-off runs the twelve runs below at seed 1 on the RTL and on the gate-level netlists, and ``make bench-sweep`` runs them at seeds 1 to 40.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - ``workload``
     - the sustained traffic of all 256 sub-pixels on four links at full rate: hit rate, no dropped hit, forced closes within the bound of Throughput, latency maxima, counters and temperature term
   * - ``dr01_slots``
     - every slot busy, one and two windows more than the slots, the age limit, and the tie of two windows opened at one time
   * - ``dr02_skew``
     - opposite skews in one crystal, a full reorder stage with an early hit, a burst on one link
   * - ``dr03_windows``
     - window membership and wrap, and each class with its rise and energy bins
   * - ``dr05_due``
     - every slot due on one marker
   * - ``dr06_spi``
     - frames after reset, reset values, all ones written to every configuration register, bursts, back-to-back frames, incomplete words, unknown commands and addresses, pulse bits, table access while idle and while running; reset values, all ones and the random bursts are compared as whole words, so an unlisted bit that reads 1 fails
   * - ``dr08_soft_resets``
     - the output link, link and core pipeline soft resets at several offsets, with the words and events after each; eight core pipeline resets while windows close at the links' full word rate (a window closes in about 60 to 70% of core cycles), after each of which no event may leave the chip until new photons arrive; then the phases of ``gap_link_reset``, ``gap_hold_drops``, ``gap_reset_windows`` and ``gap_reset_reorder`` (below)
   * - ``dr09_restart``
     - run, stop and restart with tables reloaded, a disabled link and a lost link, then the phases of ``gap_join`` and ``gap_join_quiet`` (below)
   * - ``dr10_monitor``
     - the monitor handshake in each state, timeouts, late answers, periodic conversions and the temperature term
   * - ``resets``
     - ``rst_n`` from a random start, in traffic and with the soft resets held, and the soft resets together
   * - ``r4_out_full``
     - every slot open with the output FIFO full, the skid register, drops at the link FIFOs, a scan capture, and ``DROPPED_A`` and ``DROPPED_C`` past 65,535 (read in full, cleared and read again)
   * - ``reorder_overflow``
     - reorder overflows, inserts inside a crystal's list, a held merge on a full stage, and ``REORDER_OVERFLOWS`` or ``FORCED_CLOSES`` read at 65,535 and 65,536

Sign-off allows twelve runs, so the gap phases run at the end of two of them, and ``make bench-gaps`` also runs each on its own:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - phase
     - what it checks
   * - ``gap_link_reset``
     - link C in reset for about 7.4 us while running, a hit of link A late in the reset ahead of a later hit of link C after it, and traffic on every link across the reset: events in opening-time order, no dropped hit
   * - ``gap_hold_drops``
     - output link resets of 12.6, 14.0, 16.3, 100 and 19.9 us under single photons at about 97 Mhits/s, with link A's front end 1 us behind: the link FIFOs drop hits, and every event that leaves is a sent hit's and leaves ahead of each window opened after the next hit of its crystal. Photons also arrive across the release of the 100 us reset, whose written words then follow the words held in the link FIFOs by about 90 us. That is more than 2^22 u, so only the epoch keeps them in order. After the 19.9 us reset, which is shorter than a long stall, the merge steps the stream time more than 2^19 u across the gap while due windows wait for the output FIFO.
   * - ``gap_reset_windows``
     - link C in reset for 21 to 23 us while every crystal receives a photon each 1.2 us, with ``HOLDOFF`` at 65535, so a window is open at the gap for almost every crystal. The other FIFOs drop hits. Every event that leaves holds a single photon with its own time over threshold, and only dropped hits may be missing. The close reason is not compared, since the model also merges the hits that the chip drops.
   * - ``gap_reset_reorder``
     - the same reset with ``HOLDOFF`` at 0, sub-pixel 15 of every crystal at a skew of 250 ns, and its photons every 40 ns on links A, B and D while their FIFOs fill, so six or seven hits wait in the reorder stage at the gap: one event for each photon, in each crystal's order
   * - ``gap_join``
     - link D enabled while A to C run, its front end falling 3 us behind after the first pop: its first hit leaves ahead of every window opened after the join, and the stream after it stays in order
   * - ``gap_join_quiet``
     - link D, whose front end runs at detector time and sends also while disabled, joins eight times. About 1.1 us after each join a photon of crystal 3 on link D and one 100 u later on link A must give one event of both (energy 33), and pulses of eight photons on every link must not be split.

In ``r4_out_full`` the links A and C send hits back to back while B and D stay silent, so the merge pops nothing and each of their FIFOs drops one hit per link word.
65,536 drops take at least 2.6 ms of link time, so that phase is about a quarter of the twelve runs' simulated time.
The clocks of the silent links and ``clk_sys`` are stopped low during the flood, which only saves simulation time.

Outside sign-off:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - checks
   * - ``make bench-counters``
     - run ``counters_long`` (19.4 ms simulated): every statistics counter past 65,535 and ``DROPPED_A`` past 262,144, each read, cleared and read again. Aged closes are checked against counts and event reasons, since the model has no slot aging.
   * - ``make bench-bound``
     - the twelve runs with checkers bound into the output FIFO: its data register changes only at a rising ``clk_sys`` edge, and the write side's alive flag stays low through two read clock edges after a read-side reset. Neither shows at a pin in a zero-delay simulation.
   * - ``make bench-sweep``
     - the sign-off runs at seeds 1 to 40
   * - ``make bench-gaps``
     - the gap phases of sign-off, ``gap_long_stalls``, ``gap_out_reset_long`` and ``gap_hold_sweep`` with the chip built at 4 and 16 event slots, each at both grades' core periods
   * - ``make forced-rate``
     - the model alone, forced closes per million pulses against the slot count

``gap_out_reset_long`` holds the output link in reset for 36 to 46 us under single photons that go on for about 20 us after each release, so the epoch steps. The link FIFOs fill with hits only, dense ones first and then sparser ones from a front-end backlog of about 1.3 us, so that they span more than 9 us of stream time. After the release every slot is due while the hits' own closes take each free entry of the output FIFO, and crystals 1, 6 and 11 get no photon for 8.5 us of that stream time. It needs 16 event slots to show a fault. ``gap_hold_sweep`` holds it for eight lengths from 12.0 to 16.9 us and for 19.9 us. Both check as ``gap_hold_drops`` does.

``gap_long_stalls`` is kept out of sign-off because it simulates 1.87 ms. Under single photons at about 97 Mhits/s (73 Mhits/s in the fourth case, whose photons travel on three links, so that each front end keeps its backlog below 4 us) it has four cases, each compared with its own model:

- ``CTRL.out_reset`` held for 1 ms
- link C in reset for 120 us while links A, B and D run
- two output link resets of 80 us with 5.7 us between them, so the link FIFOs can hold words from three epochs
- link D enabled 6 us after an output link reset of 80 us, with its front end 1 us behind, while the merge still works off the backlog

The link FIFOs drop hits in every case. Every event that leaves must be a sent hit's and must leave ahead of each window opened after the next hit of its crystal. After each case, 160 slow photons are sent, and every one of their events must leave.
The link reset lasts 120 us because that leaves the other links' newest words between 2^22 u and 2^23 u before link C's next word, where a 23-bit comparison without the epoch puts them in the wrong order.
With the stall counter made never to fire, the run fails in all four cases.

Every hit of links A to C must be counted in ``HITS_X`` or ``DROPPED_X``. Link D's words are read and discarded until the merge keeps up with the links (Merge, Extended time), which no pin shows. The merge has caught up by the time the output drains after the stall, so the hits that link D sent before then may be missing from both of its counters, and every slow photon of link D after the case must be counted. The order and content checks are the same for all four links. At seeds 1 to 3 all 41 hits that link D sends in the fourth case arrive before the merge has worked off the backlog and are discarded, so its join is exercised by the slow photons.

Four mutants of sign-off's draw are caught by no run of the twelve, each for a reason given in the pending list of sign-off: two that only the bound checkers see, a high counter bit that needs 262,144 drops, and an enable term that no reachable state can tell apart.

Figures and their basis
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - basis
   * - 31,000 cells, 0.62 mm2, 48% utilization
     - plan estimate; measured 40,408 logic cells at 4 slots
   * - 53.04% utilization of the 2,445 um die's core
     - 1,612,160 um2 of cells and macros at the placement of the freeze commit on the 2,400 um die, over the snapped core of 3,039,617 um2. Measured on the new outline: 53.1% at placement and 55.1% after routing (run ``signoff_closure``)
   * - die 2,445 um, core 1,744.32 x 1,742.58 um
     - outline fixed at RTL freeze from 53% utilization, core snapped to sites and rows. The layout is built on it since the closure runs; the first two whole sign-offs ran on the 2,400 um die (core 1,699.2 um)
   * - shift margins: inputs 9.0 ns setup and 11.6 ns hold, outputs 17.9 ns setup
     - tester timeplate with delays from the routed timing of the first full pass, estimate until the closure run
   * - VDD strap drop 2.6 mV at 50 mA, 29 straps per direction
     - arithmetic from the power figure and the TopMetal1 sheet resistance. The second whole sign-off measured 0.20% on the 2,400 um die, and the closing sign-off measures the new core (run ``signoff_closure``)
   * - SRAM read margin 1.97 ns, hold margin 0.08 ns
     - kit SRAM Liberty at slow, checked after routing
   * - 13 cycles from closing to the FIFO write
     - RTL stage count, measured by ``LAT_CLOSE_MAX`` in the sustained workload
   * - 73% merge load, 25 Mevents/s
     - arithmetic from the clock rates
   * - AVDD and AVSS route resistance
     - TopMetal1 sheet resistance from the kit's technology LEF, checked by the project's drop script
   * - register path about 6.6 ns, launch 0.33 ns
     - estimate from typical cell figures, replaced by the routed timing

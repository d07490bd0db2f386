chervil-ctp design review
=========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through it: area and pins against the floorplan, budgets across clocks and corners, the clock and power plans, and the design's own hazards.
Findings DR-01 to DR-15 come from the first plan, and R1 to R6 from the revised plan after those fixes.
R-1 to R-10 come from the review of the first full pass, in the second table, and R-11 to R-14 from the seed sweep of release 1.2's testbench, whose link clocks and ``clk_sys`` each have their own oscillator.
Every fix is part of the specification.

Testbench runs are named by their ``+test=`` value, flow runs by their make target, and sign-off checks by the check.
Rows whose run comes after scan stitching or routing say so.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Eight crystals open slots within 3 ns and a ninth window needs one. The merge was held for a free slot, the stream time stopped, no slot became due, and every link FIFO overflowed after 10.24 us.
     - high
     - The merge is never held for want of a slot. The oldest slot is closed early, flagged in its event and counted in ``FORCED_CLOSES``. One slot per crystal and ``SLOT_AGE_LIMIT`` cover a stream whose time stops.
     - ``dr01_slots`` (``EVENT_SLOTS`` + 1 crystals opening within 5 ns), ``workload`` (forced closes within the bound of the specification's Throughput section)
   * - DR-02
     - Two channels of one crystal with skews of +64 u and -64 u. The photon that is first in corrected time arrived second, so the window opened 0.5 ns late, split in two, or grew to nearly 10 ns.
     - high
     - A reorder stage after the skew add releases hits in corrected-time order once c <= S + ``MIN_SKEW``, so windows open on the true first photon.
     - ``dr02_skew`` (opposite skews in one crystal against the model's first photon, and a run that overflows the reorder stage)
   * - DR-03
     - BGO light keeps arriving after 5 ns, so each gamma opened a tail window of about three hits, which gave a second event or doubled the slot demand.
     - medium
     - One open slot per crystal. Hits after the 5 ns window and before the due time only add to the hit count and energy.
     - ``dr03_windows`` (late hits after the window, one event per pulse), ``workload``
   * - DR-04
     - Photons at 262,100 to 262,180 u, wrapping to 6 to 36 u, gave a weighted mean 2.048 us off for about 0.12% of events.
     - medium
     - Lanes use each rank's time relative to rank 0, which is added back modulo 2^18.
     - ``dr03_windows`` (windows straddling the wrap)
   * - DR-05
     - A pipelined divide added 3 to 9 cycles, and eight slots due on one marker closed over 8 cycles, so the last event took up to 22 cycles. Closing was not visible at the ports.
     - medium
     - The reciprocal runs in parallel with the lanes (13 cycles from closing to the FIFO write). A window closes when it leaves the cluster builder, the due-to-close wait is at most ``EVENT_SLOTS`` - 1 cycles, and both figures are kept in ``LAT_CLOSE_MAX`` and ``LAT_DUE_MAX``.
     - ``workload`` (``LAT_CLOSE_MAX`` at most 16), ``dr05_due`` (every slot due on one marker)
   * - DR-06
     - With ``spi_cs_n`` released through two SCLK stages, the first two bits of each frame were lost, and the request toggle returning to 0 made the core repeat an access with reset values.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register, asynchronously. The toggles and held data are reset by ``rst_n`` alone. Read frames carry eight dummy clocks.
     - ``dr06_spi`` (back-to-back writes and reads at 10 MHz, a frame straight after ``rst_n``, an odd number of requests per frame)
   * - DR-07
     - Every scan flip-flop of the kit has an asynchronous reset, and the reset synchronizers and soft-reset bits sit in the chains, so shifting 0101 cleared whole domains.
     - high
     - With ``scan_mode`` high each domain's reset comes straight from ``rst_n``, and the soft resets and the ``spi_cs_n`` clear are gated off.
     - ``make scan-shift`` (trace and simulation of all eight chains with alternating and random patterns, on the placed netlist in CI and on the routed netlist), and ``make scan-shift-bad``
   * - DR-08
     - An output-link reset with 10 events queued left the core side reading 300 of 256 entries, and 300 stale events were sent.
     - medium
     - Every reset that touches an asynchronous FIFO clears both pointers and holds the writer until both sides are out of reset. The core pipeline reset empties all five FIFOs.
     - ``dr08_soft_resets`` (each soft reset alone in mid-traffic, in each cycle of a four-word event, at the minimum length), ``resets``
   * - DR-09
     - A table load takes 2.9 ms, about 700 wraps, so open slots read as not due on restart and stale FIFO words broke the time order. Closing windows still read the tables that SPI was writing.
     - high
     - When ``CTRL.run`` falls the merge stops, every slot closes, the estimator drains and ``STATUS.idle`` rises. Only then can SPI reach the tables. A run starts with empty FIFOs and heads.
     - ``dr09_restart`` (stop, table reload and restart in mid-traffic)
   * - DR-10
     - ``tpmon`` has no reset and drops ``ready`` only after ``ack``. A reset after ``ready`` rose left it high for ever, and every later conversion timed out.
     - medium
     - The interface acknowledges any high ``ready`` in every state, discards data nobody asked for, and raises ``start`` only after seeing ``ready`` low with ``ack`` low.
     - ``dr10_monitor`` (a reset in each handshake state, ``ready`` high at power-up, a monitor that answers late or never)
   * - DR-11
     - The 16 mA pad allows 2.1 pF and 2.5 ns at slow and slews 3.75 ns into 10 pF. No output cell meets 10 pF within its Liberty limits, although the tables reach 15 pF.
     - high
     - The output pad pins are listed as macro pins with that reason and held to their tables. The pad strength is chosen by the output timing. Two I/O supply pairs sit on the east edge beside the 18 outputs.
     - sign-off electrical and port-budget checks on the output link, and the board timing sheet from the same run. Comes later, after routing.
   * - DR-12
     - Rotated upright, a macro's Metal4 supply stripes run east-west, parallel to Metal5, so four of the six 2P macros were left unpowered.
     - high
     - The macro grid depends on orientation: TopMetal1 straps with via stacks over upright macros, at least two per net over each.
     - ``make check-floorplan``, the unconnected-supply check of ``make place``, sign-off power grid check
   * - DR-13
     - All pins of a flat SRAM are on one edge and Metal5 runs east-west, so receivers between the pads and FIFOs C and D reached the write port only by a 1.2 mm detour. The same held for the transmitter and for a row of flat tables.
     - medium
     - Only capture registers sit at the pads. Captured bits cross upright macros or go round flat ones, and the output FIFOs face a shared channel with the transmitter at its end.
     - ``make check-floorplan`` (pin sides, orientations). The global-route congestion map and layout picture of the first placement come later.
   * - DR-14
     - Address and data hold at slow is 0.85 to 1.0 ns against a 0.33 ns launch, about -0.6 ns of slack on some 460 macro pins.
     - medium
     - Every macro is clocked about 0.8 ns ahead of its registers by the clock tree script, which also widens the read window to about 2.0 ns.
     - hold and setup on every macro pin at both corners in the first routed run. Comes later. ``make early`` gives the placed estimate meanwhile.
   * - DR-15
     - The keep-out banned routing below TopMetal1, yet all 25 monitor signal pins are on its south edge and signals may use only Metal1 to Metal5. The whole 2% AVDD budget went to the chip's route and left none for the monitor.
     - medium
     - The keep-out admits only the monitor's own signal nets, straight south from each pin, as a Metal1 to Metal5 blockage with one opening per pin. The chip's AVDD and AVSS route gets 12 mV of the 24 mV.
     - ``make check-floorplan`` (keep-out), ``make monitor-skew`` (extracted parasitics at slow and fast), ``make analog-supply`` (AVDD and AVSS reach only the monitor and their pads, drop at 1.5 mA)
   * - R1
     - After a burst, one link's words lag the stream by more than half the 18-bit range (2.05 us), so the 18-bit signed compare takes them as later and the merge pops out of order.
     - high
     - Each link keeps a 2-bit wrap count and every comparison uses 20-bit extended times. First words align to the run's reference within 2 us, and the front-end backlog stays below 4 us.
     - ``dr02_skew`` (a burst on one link across the wrap), ``workload`` (backlog measured below 4 us)
   * - R2
     - A slot due but still waiting for its close receives the first photon of the next pulse of its crystal. That photon joined the old event, and the new window opened on the second photon.
     - medium
     - Membership goes by hit time. A hit at or after the slot's due time closes the slot at once and opens a new window with itself in the same cycle.
     - ``dr03_windows`` (second pulse after the due time of the first)
   * - R3
     - A single noise hit opens a slot that stays open for 5 ns plus ``HOLDOFF``. The crystal's real pulse in that time becomes late hits of the noise slot, and its event is lost.
     - medium
     - ``MIN_PHOTONS`` is compared with the window hits only, and a window that ends below it frees its slot at once, without an event.
     - ``dr03_windows`` (noise hit shortly before a pulse)
   * - R4
     - Every slot open and the output FIFO full: a hit that needs a forced close has no entry for its event, which was either lost or stalled the builder with no bound.
     - high
     - The merge is held only while the hit at the cluster input needs a slot and no output entry is free. Nothing is discarded inside, and link FIFO overflow is then counted in ``DROPPED_X``.
     - ``r4_out_full`` (every slot open with the output FIFO full)
   * - R5
     - When ``run`` falls, S stops, and hits waiting in the reorder stage were never released. Slots closed without them, ``STATUS.idle`` rose, and the hits leaked into the next run.
     - medium
     - After a stop the reorder stage drains in corrected-time order before slots close, and idle requires the merge pipeline and reorder stage to be empty.
     - ``dr09_restart`` (stop with hits in the reorder stage)
   * - R6
     - The shift constraints held ``scan_en`` high, so scan capture (``scan_en`` low, every tree on ``clk_core``, none of the functional crossing exceptions) was never timed, and hold between domains would fail on the tester.
     - medium
     - The shift constraints leave ``scan_en`` free, so capture is timed in the shift mode, and hold misses between domains are repaired by the flow.
     - sign-off setup and hold in the ``shift`` mode on the routed chip (the first whole sign-off found hold misses there, which the flow now repairs; see the run records)

Review of the first full pass
-----------------------------

The first full pass was read before closure, as a block owner reads it: the run records, the constraints, the layout pictures and the pending list, and then the changed scan-mode budget and the die outline against the requirements.
Nothing was run for this review.
The status column gives the fix and the run that confirms it. The closing sign-off (run ``signoff_closure``) is one whole run from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R-1
     - The link soft reset was the OR of a link bit and the core bit of ``CTRL``, and the system one the OR of the output bit and the core bit. A ``CTRL`` write that sets one bit and clears the other can glitch the asynchronous clear of a reset synchronizer.
     - medium
     - Each domain's soft reset request is a register of its own in the core domain (``soft_reset_core_reg``, ``soft_reset_link_reg[3:0]``, ``soft_reset_sys_reg``), loaded one ``clk_core`` cycle after the write.
     - the soft reset swap run (a ``CTRL`` write that swaps two reset bits in mid-traffic, in the chip testbench)
     - fixed in RTL, specification and the ``resets`` run, which passes in the closing sign-off
   * - R-2
     - Two mutant groups survive. The low halves of the 32-bit saturating counters are never carried out of, and mid-list insertion in the cluster builder is never reached, because the reference model does not follow the reorder stage's early release.
     - medium
     - A directed run that counts past 65,535, and the early release in the model with a directed run that lands a hit inside a crystal's list.
     - directed runs (a counter past 65,535, an early release into a crystal's list), the mutant draw in CI
     - fixed: the ``reorder_overflow`` run reads the counters at 65,535 and 65,536 and lands early releases inside crystal lists. Survivors fell from 3 of 30 to 1 of 30 and from 5 of 20 to 1 of 20 (the clock mux in scan mode, and the reorder threshold while the merge is held on a full stage). In release 1.1 a scan capture phase in ``r4_out_full`` and a held-merge burst in ``reorder_overflow`` catch those two as well, 30 of 30 and 20 of 20 (run ``release_1_1``)
   * - R-3
     - A link word written before the core side of its FIFO leaves reset is dropped and not counted, and no outcome was specified.
     - low
     - The interface specification states the outcome.
     - the reset tests (no such word leaves, the first word after release is kept)
     - fixed: the interface specification states the outcome, and the ``resets`` run checks it with the clock stopped across the release
   * - R-4
     - A make target and one run record named the tools outside the tools folder.
     - low
     - The target is ``make equivalence`` and the record speaks of the placer.
     - reading only
     - fixed: target renamed, record reworded
   * - R-5
     - The ``scan_en`` and ``scan_mode`` trees were never audited, although ``scan_en`` reaches every scan flip-flop and clock gate, and ``scan_mode`` every clock mux and reset path.
     - low
     - Report their transition and fanout at slow and their timing in the ``shift`` mode.
     - the scan enable and scan mode tree report in the closure run record
     - fixed: ``make scan-trees`` and the first closure record give both trees (fanout up to 8, slew up to 0.80 and 0.39 ns at slow, ``scan_en`` setup +3.63 ns and hold +10.82 ns at slow)
   * - R-6
     - The shift budget held every input to 0 ns minimum. In scan mode the link capture registers are clocked through the ``clk_core`` tree and their link's mux, and the func link window leaves no room to delay their data, so shift hold failed by 3.12 ns on 44 endpoints. No tester changes its inputs at the capture edge.
     - high
     - One tester timeplate for every pin against the rising edge at the pad. Inputs are forced at 20 ns (15 ns min, 30 ns max), and outputs are strobed at 30 ns (0 ns min, 10 ns max). The die is held to the 2,445 um outline fixed at RTL freeze.
     - the timeplate in the shift constraints, and sign-off's port budgets and slack in the ``shift`` mode
     - fixed: no shift-mode miss remains at any corner in the first closure sign-off and the closing one, on the 2,445 um outline
   * - R-7
     - The SPI output register was a falling-edge scan flip-flop clocked about 24.8 ns into the scan cycle at slow. With inputs moving from 15 to 30 ns, a change of ``scan_en`` between shift and capture would race it, at about -6 ns of setup slack. A first timeplate that strobed at 35 ns to pass its output also gave away the two bounds that had failed.
     - high
     - ``u_spi.miso_reg`` is a rising-edge flip-flop on ``clk_miso`` from ``u_clk_mux_miso`` (``spi_sclk`` inverted by ``u_spi_sclk_inv`` in ``func``, ``clk_core`` in scan mode), so nothing samples or launches on the falling edge in scan mode and the strobe stays at 30 ns.
     - setup and hold in the ``shift`` mode, and the scan shift simulation with chain 0 at its new length
     - fixed: shift setup and hold pass at every corner, and the scan shift simulation shifts chain 0 in as many cycles as it has flip-flops
   * - R-8
     - In scan mode ``out_clk`` was the inverted scan clock, launched on the falling edge, and missed its strobe by 0.72 ns.
     - medium
     - ``out_clk`` comes from ``u_out_clk_gate`` (``sg13g2_nor2_1`` of the system tree and ``scan_mode``), which holds it low in scan mode.
     - output timing in the ``shift`` mode, and the func output link timing after the change
     - fixed: shift output timing and func output link timing pass in the closing sign-off
   * - R-9
     - The shift constraints gave ``rst_n`` a zero input delay, a bound and no removal check, and ``scan_en`` the 0 to 10 ns input budget. On the tester both move with the other inputs.
     - medium
     - Both take the timeplate's delays, and recovery and removal of ``rst_n`` are checked at every register.
     - recovery and removal in the ``shift`` mode
     - fixed: recovery and removal of ``rst_n`` are timed in the shift mode and pass
   * - R-10
     - The core is snapped inwards to sites and rows, so at 2,445 um the RTL-freeze area of 1,612,160 um2 fills 53.04% of it. The specification also quoted 56.7% at 2,400 um, an area of 1,635,180 um2 from another placement.
     - low
     - The specification states which placement measured the outline's area and the utilization on the snapped core. 53.04% is 53% at the precision the requirement gives, so the outline stands.
     - ``make utilization`` at placement on the new outline
     - fixed: the specification states both, and ``make utilization`` gives 53.1% at placement and 55.1% after routing on the new outline
   * - R-11
     - Two windows open at the same corrected time, and a later hit forces the older of them out. The tie went to the lower slot index, and the chip's slot for a window depends on the cycles in which due slots close, so with the link clocks on their own oscillators the chip and the reference model forced different windows: ``dr01_slots`` phase "slots plus two" at seeds 26, 28, 56, 59, 85 and 91 and ``workload`` at seed 25 of the sweep (run ``sweep_oscillators``).
     - high
     - Ties go to the window that opened first, which the words alone decide, in the specification (Cluster builder), the RTL (the age flags read ``earlier`` in place of ``no_later``) and the model. Release 1.2 makes the change as a functional ECO on release 1.1's layout.
     - ``dr01_slots`` phase ``tie_order`` (two windows at one time in consecutive cycles, the later one in the lower slot, then a forced close), which fails release 1.1's RTL at every seed (the ``[[fault]]`` of sign-off)
     - fixed in release 1.2 (``runs/release_1_2.rst``)
   * - R-12
     - The age-limit phase of ``dr01_slots`` freezes the stream time where its last photon becomes due. A photon whose raw time equals the frozen time, on a link above one that keeps sending markers at that time, loses every tie and stays unmerged, so its window closed by age one photon short (release 1.1 record, seed 3 with drawn link phases).
     - medium
     - A testbench fault: the specification never promised that pop. It now says so (Merge), and says that ``MIN_SKEW`` may lie below the smallest skew. The run sets ``MIN_SKEW`` one below every skew of its table, so every photon's raw time lies below the frozen time.
     - ``dr01_slots`` at every seed of the sweep
     - fixed in the testbench and the specification
   * - R-13
     - The workload failed on forced closes at about one seed in eight, with the shared link phases of release 1.1 as well. The model alone gives 467 forced closes per million pulses of that traffic at four slots.
     - medium
     - The specification states the bound of four slots (Throughput), ``EVENT_SLOTS`` stays at 4, and the workload allows at most two forced closes in a run, against the 0.15 that the bound gives. The chip's count is compared with the model's in every run.
     - ``workload``, and ``make forced-rate`` for the rate against the slot count
     - fixed in the testbench and the specification
   * - R-14
     - ``dr03_windows`` reached only two classes at about one seed in four, and ``dr08_soft_resets`` missed a word position of its cut at a few seeds, since the core edge that takes the request moves the reset by up to one core period.
     - low
     - ``dr03_windows`` draws each pulse's rise between its class's thresholds and its energy inside its bin. ``dr08_soft_resets`` aims each write from the measured ``clk_sys`` and ``clk_core`` edges, with one output trial in each word.
     - ``dr03_windows`` and ``dr08_soft_resets`` at every seed of the sweep
     - fixed in the testbench

Review of release 1.2
---------------------

Release 1.2 was rebuilt from a clean checkout and read against its records: the whole flow on its RTL, the flow's timing beside sign-off's on the same routed layout, and sign-off's worst paths and power.
U-1, U-2 and S-5 come from that reading, U-5 from sign-off's timing logs, and T-2 from the fill that sign-off's extraction leaves out.
Release 1.3 answers them; the run record of release 1.3 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - test
     - status
   * - U-1
     - The whole flow on release 1.2's RTL stopped at the estimator channel check (run ``newflow_1_2``): with 49 cells fewer, the placer put the register file and the SPI slave between the tables. The floorplan held those units only by the placer's free choice.
     - high
     - An inclusive placement region holds the register file, the SPI slave and the monitor interface, with every gate whose fan-out reaches only them, in a box sized from their area, where release 1.1 placed them (specification, Floorplan). The whole flow on the current RTL is the release flow.
     - the channel check at placement, with the current RTL and with release 1.1's RTL through the ``[[fault]]`` patch
     - fixed in release 1.3: 0.8% and 0.7% other logic in the channel, global route without overflow (``runs/release_1_3_trials.rst``)
   * - U-2
     - After routing the flow reported and repaired timing from an extraction that read 1.6 pF of bond pad plates on every port net, a tenth of the kit's via resistance, and one set of values for both corners, so its clock insertions were 1.6 to 1.8 ns over sign-off's.
     - high
     - The flow uses the kit's via resistances in every stage, and after routing it reads the extraction as sign-off does (port nets emptied, capacitance scaled by 1.12 and 0.88), repairs on those figures and reports from them. It reads the flow platform's cell libraries, as sign-off does.
     - ``make correlation``: the flow against sign-off on the same routed layout, in both modes and at both corners
     - fixed in release 1.3 (``runs/release_1_3.rst``, Correlation)
   * - U-5
     - Sign-off's timer warns that the monitor's output pins, which have no timing arc, are not valid start points for the constraints' bounds (46 warnings a session).
     - low
     - A report shows the paths timed against the 7.0 ns bound all the same. Each form without the warning was tried: ``-through`` and ``-from`` the cell match no path, an input delay on the pins fails sign-off's no-help check, and without the lines the ready synchronizer is timed in no mode. The lines stay, and the constraints give the reason.
     - sign-off's constrained, sdc and slack checks
     - open: the warning stands, with its reason (``runs/release_1_3_trials.rst``, Monitor bounds)
   * - S-5
     - The worst setup path's capture clock passed the ``clk_core`` pad, eight ``sg13g2_buf_16`` repeaters, a chain of small balancing buffers and a clock gate, about 29 levels, and the clock network took 10.9 mW.
     - medium
     - The tree is built with a skew limit of 0.4 ns, under which the builder adds no balancing chains, and 63 clock gates in the RTL stop the clock of 1,383 register bits that hold their value (power baseline of release 1.2).
     - sign-off's power and clocks checks against release 1.2's figures
     - fixed in release 1.3 except the skew target (``runs/release_1_3.rst``)
   * - T-2
     - Sign-off extracts the routed DEF, which has no metal fill; the fill is drawn into the GDS only.
     - medium
     - The fill was read in as grounded metal and timed (``flow/fill_timing.py``), which bounds what it costs. The README says what sign-off's timing includes.
     - ``python3 flow/fill_timing.py`` on a routed build
     - measured on release 1.2 (``runs/fill_timing_1_2.rst``) and on release 1.3's layout (``runs/release_1_3.rst``, Fill): with grounded fill every slack stays positive, func hold at slow +0.036 ns and setup +0.303 ns. Floating fill was not measured.

Review of release 1.3
---------------------

Release 1.3 was read against its records and its bench was timed again on one machine.
U-3 stays from the review of release 1.2, where it was left open. V-1 to V-3 come from reading the release's documents and floorplan script.
Release 1.4 answers them on release 1.3's RTL and layout; the run record of release 1.4 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - test
     - status
   * - U-3
     - The bench's twelve runs took 112 s in release 1.3's closing run, against sign-off's 40 s, and the gate-level and mutants checks repeat them. Six mutants of the draw survived.
     - medium
     - Measured (``runs/bench_time_1_4.rst``): about four fifths of the simulated time is SPI at its 10 MHz maximum, and the cost of a simulated microsecond is set by six free-running clocks, 29% higher with the clock gates. The bench writes only the configuration that changed and ends waits that the lost events of a reset kept at their limit. New phases catch the two counter mutants that a run can reach; the rest are listed with their reasons.
     - sign-off's bench, coverage and mutants checks; ``tb/bench_time.py``; ``make bench-sweep``, ``bench-counters`` and ``bench-bound``
     - open: 106 s in the closing run (``release_1_4``) and 97 s in sign-off's own figure on a quiet machine (release 1.3's bench 112 and 92 s), because the new dropped-hit phase takes 2.75 ms; listed in ``signoff/pending`` (row ``target:bench_time``). Four mutants stay listed there with their reasons
   * - V-1
     - The T-2 row said that the fill timing was not repeated on release 1.3, while the release record has the table measured on release 1.3's layout.
     - low
     - The row names that table and its figures.
     - reading the row against ``runs/release_1_3.rst``, Fill
     - fixed in release 1.4
   * - V-2
     - The floorplan picked the region's cells with an ``lmap`` and ``continue`` idiom that a reader had to decode.
     - low
     - A plain loop with a comment.
     - the floorplan of build ``final15`` takes the same 4,579 cells (99,273 um2), and its floorplan database, placement and routed DEF equal release 1.3's byte for byte
     - fixed in release 1.4
   * - V-3
     - The committed layout pictures were 480 px, too small to read the floorplan.
     - low
     - ``make unit-picture`` draws the placed core at 1,000 px with each cell in its unit's colour and the macros named (``doc/layout_units.png``). The routed picture and the congestion map stay, each with the run that made it.
     - the picture from build ``final15``
     - fixed in release 1.4

Review of the 160 MHz grade's plan
----------------------------------

The plan for a 160 MHz grade of the same die was read against the 160 MHz timing of release 1.4's layout (``runs/grade_160_baseline.rst``) before the release's changes.
G-1 to G-5 come from that reading, V-4 and V-5 from the review of release 1.3's layout, and C-1 and C-2 from release 1.3's correlation table, where they were left unexplained.
Release 1.5 answers them; its trials record and run record give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - test
     - status
   * - G-1
     - A register added to close a path inside a single-cycle loop (the merge's selection and refill, the reorder stage, a cluster slot's match and open, the output FIFO's credit) halves that loop's rate: 80 M decisions a second against 100 M link words, so the link FIFOs overflow within about 50 us. A register on the beat stream into the cluster builder moved every event by a cycle and failed ``dr08_soft_resets`` at 160 MHz.
     - high
     - No loop gets a register. Every failing path was marked as loop or feed-forward first (``runs/grade_160_baseline.rst``). With the clock in synthesis every loop placed at +0.22 ns or better, so none needed precomputation, and no pipeline stage was added anywhere.
     - the locked bench at 6.25 ns: ``workload`` (rate and drops), ``dr01_slots``, ``dr03_windows``, ``dr05_due`` (back-to-back hits of one crystal), ``dr02_skew`` and ``reorder_overflow`` (reorder stage), ``r4_out_full`` (credit)
     - closed: 99.9 Mhits/s, no hit dropped at 160 MHz
   * - G-2
     - Splitting each of the reciprocal's four 3-bit quotient stages in two gives 17 cycles from window close to the FIFO write, over the 16 of ``LAT_CLOSE_MAX``, and each stage added to the reciprocal adds a cycle.
     - medium
     - The estimator was budgeted stage by stage at 6.25 ns before any change. With the clock in synthesis every stage fits the 5.34 ns register-to-register budget, so the reciprocal keeps four stages and the latency stays at 13 cycles, 3 spare.
     - the locked bench's latency figure (``bench_latency_max_cycles``) at both grades
     - closed: 13 cycles at both grades
   * - G-3
     - A layout placed far from its period went on through the trees and routing, which cannot recover it: the first 160 MHz trial placed at -1.815 ns and stopped only at global route, at -1.848 ns.
     - medium
     - ``flow/place.tcl`` stops after writing its database when setup at slow misses by more than 5% of the ``clk_core`` period (0.31 ns at 160 MHz). Detailed routing starts only from a global route at or above +0.13 ns, derived in ``flow/setup.tcl`` from the runs' losses and repairs.
     - the placement of the first trial's floorplan, which the gate stops (``runs/release_1_5_trials.rst``)
     - closed
   * - G-4
     - Two reset synchronizers that each sample ``rst_n`` can release a cycle apart when ``rst_n`` rises inside one's setup window and outside the other's, so a region fed by its own synchronizer could leave reset a cycle before its neighbour.
     - high
     - Each core reset keeps one synchronizer, and its regions hang one stage below it, all at equal depth. The two core resets may leave reset a cycle apart, and the specification (Reset release) shows why that is safe.
     - ``make reset-depth`` on the synthesized netlist, and its failing case with one region cleared from the synchronizer; the bench's ``resets``, ``dr08_soft_resets`` and ``dr09_restart``
     - closed
   * - G-5
     - Sign-off passes the design file's first clock period to every bench run, so a grade that shared release 1.4's design file would run its bench, gate-level, mutant and power runs at 137.5 MHz and sign off nothing at 160 MHz.
     - high
     - The 160 MHz configuration has its own design file, ``design_160.json``, equal to ``design.json`` but for ``clk_core``'s period and target.
     - each bench log of the 160 MHz configuration prints ``core period 6.250 ns``; CI runs that configuration's lock, design and bench checks
     - closed
   * - V-4
     - Below the estimator's clock gates the trees had 8 to 12 levels of small cells, and the worst paths' capture clocks arrived up to 0.44 ns before their launch clocks. ``clk_core``'s skew was 0.753 ns at slow against release 1.2's 0.443 ns.
     - high
     - The main cause was the SRAM clock buffers, which stood beside their macros and left the long wire on a small tap, so every register below that tap was late. They now stand beside their taps. Cloning the gates by place was tried and rejected, since it cost 4.1 mW.
     - ``flow/clock_report.tcl`` on the routed layout with sign-off's parasitics, at both corners
     - fixed in skew and in nominal arrivals (``runs/release_1_5_trials.rst``); the registers stay up to 11 cells below their gates
   * - V-5
     - ``u_rst_core_pipe.stage2_reg`` reached the far registers through a mux and about 32 buffers in series (5.52 ns), and recovery failed at 160 MHz (-0.202 ns at ``u_estimate.event_word_reg[58]``).
     - high
     - One ``ctp_reset_stage`` per region below each core synchronizer (specification, Resets).
     - sign-off's slack check (recovery and removal, every mode and corner) at both grades; ``make reset-depth``
     - fixed
   * - C-1
     - The flow read the link inputs 0.14 to 0.16 ns more optimistic than sign-off.
     - low
     - The correlation script took the first path group's worst (link A's), not the worst over the four link clocks. It now takes the worst of all (``runs/correlation_pairs.rst``).
     - ``make correlation``
     - fixed: the pair agrees within 25 ps
   * - C-2
     - The flow read the output link 76 ps more pessimistic than sign-off.
     - low
     - 58 ps are the clock reconvergence credit, which the two timers give differently on the generated ``out_clk`` (0.114 against 0.172 ns), and 18 ps are extraction. Stated, not changed, since it errs on the safe side.
     - ``make correlation``
     - stated (``runs/correlation_pairs.rst``)

Review of release 1.5
---------------------

Release 1.5 was read against the specification with cases that the chip itself can make: gaps in a link's written words, and the layout's supply shapes against the monitor keep-out.
E-1 to E-4 come from that reading, and D-1 from reading the interface and the specification side by side.
Release 1.6 answers them; its run record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - test
     - status
   * - E-1
     - A link reset of 7.4 us while running: the link's first word after the reset followed its last word before by more than 2^18 u, its wrap count stepped once where two steps were due, and its hits overtook hits of other links up to 4 us older.
     - high
     - The receiver keeps the link's wrap count through a link reset and writes it into every marker. The writer puts a marker in front of the first hit after any gap, and the merge follows the count on every word it reads (specification, Link receiver and link FIFO; Merge, Extended time).
     - ``gap_link_reset`` (at the end of ``dr08_soft_resets``), and a 120 us link reset in ``gap_long_stalls`` (``make bench-gaps``)
     - fixed
   * - E-2
     - A merge hold of 12 to 17 us (output link reset) with the link FIFOs dropping: the gap left by the dropped words exceeded 2^18 u, and a link's later words were merged 4.096 us early. A longer hold leaves a gap of any length, beyond any fixed width of extended time.
     - high
     - The same count across dropped words. The merge steps its passed time in 2^17 u markers across a gap within an epoch, and a stall of 4,096 cycles steps every receiver's epoch, so that words written after the stall rank after every earlier word whatever its length (specification, Merge, Long stalls).
     - ``gap_hold_drops`` (at the end of ``dr08_soft_resets``, holds up to 100 us), and a 1 ms hold and two 80 us holds in ``gap_long_stalls``
     - fixed
   * - E-3
     - A link enabled while running with its front end 3 us behind: its first word was placed within 2^17 u of the last popped time, 1.1 us ahead instead of 3 us behind, and every later word ranked 4.096 us late.
     - high
     - A joining link waits until the merge keeps up with the links, and its first word is then placed in the 2^18 u that end 48 ns after the last popped time. Its words older than that time are merged at once (interface, CTRL).
     - ``gap_join`` (at the end of ``dr09_restart``), and a join 6 us after an 80 us hold in ``gap_long_stalls``
     - fixed, and the placement replaced in release 1.7 (F-5)
   * - E-4
     - The AVDD and AVSS via stacks started 1 um inside the monitor keep-out on Metal3 to Metal5 and their cuts. The floorplan check compared only VDD and VSS with the keep-out.
     - medium
     - The stacks start 0.5 um above the keep-out (``flow/pdn.tcl``). The check tests every supply net's wires and vias below TopMetal1.
     - ``make check-floorplan`` and its failing case with AVDD lowered 1 um (``make check-floorplan-bad``)
     - fixed
   * - D-1
     - Ten statements of the interface and the specification disagreed with the design or the constraints, or were missing: the shift-mode input budget, the grade rows of ``clk_core``, ``rst_n`` and ``irq``, the close tie rule, the due wait bound, the overflow count of a hit that leaves at once, ``spi_miso`` outside read data, the address wrap, the run start that clears ``link_lost``, ``MON_TIMEOUT`` at 0, ``AGED_CLOSES`` without events, and the reason of slots that the run-stop drain makes due.
     - medium
     - Each statement corrected or added where it belongs.
     - reading only
     - fixed

Review of release 1.6
---------------------

Release 1.6 was read against the specification with legal input that moves the stream time far: link resets and output link resets while windows are open or hits are held, and joins of a link without backlog.
F-1 to F-5 come from that reading, and F-6 from timing release 1.6's layout with the metal fill read in as grounded metal.
Release 1.7 answers them; its run record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - case
     - failing case
     - severity
     - fix
     - test
     - status
   * - F-1
     - A link reset of about 22 us while running, with HOLDOFF 65535 and windows open across the gap: the merge's 2^17 u steps, one per cycle, left open windows 2^19 u or more behind the stream time, and a window took later photons of its crystal as late hits.
     - high
     - The merge passes nothing while a hit after its pass stage or an open window lies more than 2^17 u behind the last passed time, and a pass moves the time by at most 2^17 u (specification, Merge, Time range).
     - ``gap_reset_windows`` (at the end of ``dr08_soft_resets``)
     - fixed
   * - F-2
     - The same gap with hits held in the reorder stage: two entries read as later than the threshold and stayed while later hits passed them.
     - high
     - The same range hold, which counts the reorder entries and its output.
     - ``gap_reset_reorder`` (at the end of ``dr08_soft_resets``)
     - fixed
   * - F-3
     - An output link reset of about 41 us with 16 event slots under single photons at about 97 Mhits/s: a due window waited for an output FIFO entry while hits' own closes took every entry, the stream time moved on, and the window took later photons of its crystal.
     - high
     - The same range hold. Once the window lies 2^17 u behind, no new hit arrives and the window takes the next entry.
     - ``gap_out_reset_long`` (``make bench-gaps``, 16 slots)
     - fixed
   * - F-4
     - Output link resets of 12 to 17 us and of 19.9 us (the case of E-2): a due window was left behind by the steps across a link's drop gap and took up to 30 photons.
     - high
     - The same range hold.
     - a 19.9 us hold added to ``gap_hold_drops``, and ``gap_hold_sweep`` (``make bench-gaps``)
     - fixed
   * - F-5
     - A link enabled while running with no backlog: its first word lay up to 79 ns after the last popped time, outside the 48 ns that E-3's placement allowed, and its words ranked 4.096 us early for the rest of the run.
     - high
     - The merge follows every link's wrap count on every word it reads, enabled or not, from the link's first word in the run, so a join needs no placement (specification, Merge, Extended time; interface, CTRL).
     - ``gap_join_quiet`` (at the end of ``dr09_restart``)
     - fixed
   * - F-6
     - With the fill read in as grounded metal, func setup at slow at 160 MHz fell to -0.129 ns on release 1.6's layout.
     - medium
     - The fill bound is timed on the new layout (``flow/fill_timing.py``).
     - ``flow/fill_timing.py --grade 160``
     - see the run record

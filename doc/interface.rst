chervil-ctp interface
=====================

chervil-ctp receives photon hits on four 8-bit front-end links, sends 64-bit events on a 16-bit output link, and is configured and read over SPI.
This document gives what is seen at the pins and in the registers.
The rules of the data path, the estimator's arithmetic and the derivation of the timing budgets are in the specification.

Ports
-----

Every signal port has its own pad.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, whose strength may move to 30 mA by the output timing.
Pad instances are named ``u_pad_<port>``, with bus bits as ``u_pad_out_data_3``.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 20 6 11 9 14 40

   * - port
     - dir
     - pad cell
     - edge
     - clock
     - timing budget (``func``)
   * - ``lnk_a_clk``, ``lnk_b_clk``
     - in
     - IOPadIn
     - west
     - own, 100 MHz ± 100 ppm
     - forwarded clock
   * - ``lnk_c_clk``, ``lnk_d_clk``
     - in
     - IOPadIn
     - south
     - own, 100 MHz ± 100 ppm
     - forwarded clock
   * - ``lnk_X_data[7:0]``, ``lnk_X_frame``
     - in
     - IOPadIn
     - A, B west, C, D south
     - ``lnk_X_clk`` rising
     - valid 2.0 ns before to 1.5 ns after the clock edge at the pads (input delay 8.0 ns max, 1.5 ns min)
   * - ``clk_core``
     - in
     - IOPadIn
     - north
     -
     - 137.5 or 160 MHz by speed grade (25 MHz in ``shift``)
   * - ``clk_sys``
     - in
     - IOPadIn
     - north
     -
     - 100 MHz ± 100 ppm, 50% duty cycle
   * - ``spi_sclk``
     - in
     - IOPadIn
     - north
     -
     - up to 10 MHz, low while idle
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - IOPadIn
     - north
     - ``spi_sclk`` falling
     - input delay 15 ns max, 0 ns min
   * - ``spi_miso``
     - out
     - IOPadOut16mA
     - north
     - ``spi_sclk`` rising
     - output delay 15 ns max, 0 ns min
   * - ``rst_n``
     - in
     - IOPadIn
     - north
     - asynchronous
     - the grade's crossing bound (7.0 ns at 137.5 MHz, 6.0 ns at 160 MHz) from the pad to every first reset stage
   * - ``scan_en``, ``scan_mode``
     - in
     - IOPadIn
     - north
     - static in ``func``
     -
   * - ``irq``
     - out
     - IOPadOut16mA
     - north
     - level
     - the grade's crossing bound (7.0 ns at 137.5 MHz, 6.0 ns at 160 MHz) from the status register through the pad
   * - ``out_clk``
     - out
     - IOPadOut16mA
     - east
     - NOT ``clk_sys``
     - 10 pF
   * - ``out_data[15:0]``, ``out_frame``
     - out
     - IOPadOut16mA
     - east
     - ``out_clk`` rising at the pin
     - output delay 2.5 ns max, -1.5 ns min (FPGA setup 2.5 ns, hold 1.5 ns), 10 pF

Every output drives 10 pF.
In ``shift`` every input has 30 ns (max) and 15 ns (min) and every output 10 ns (max) and 0 ns (min) against ``clk_core`` at 40 ns.
Scan chains 0 to 7 enter on ``lnk_a_data[0]``, ``lnk_a_data[1]``, ``lnk_b_data[0]``, ``lnk_b_data[1]``, ``lnk_c_data[0]``, ``lnk_c_data[1]``, ``lnk_d_data[0]``, ``lnk_d_data[1]`` and leave on ``out_data[0]`` to ``out_data[7]``.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 22 30 48

   * - supply
     - pad cell
     - instances
   * - VDD, VSS (1.2 V)
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - one pair west, one pair south, four pairs north (``u_pad_vdd_west0`` .. ``u_pad_vss_north3``)
   * - IOVDD, IOVSS
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - two pairs east among the outputs, one pair north
   * - AVDD, AVSS (1.2 V)
     - ``sg13g2_IOPadAnalog``
     - ``u_pad_avdd``, ``u_pad_avss`` at the east end of the north edge, reaching only the monitor

Front-end links
---------------

Link word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:28
     - crystal (0 to 15)
   * - 27:24
     - sub-pixel within the crystal (bits 31:24 together are the channel)
   * - 23:6
     - time, 18 bits, in u = 1/64 ns, wrapping at 2^18
   * - 5:0
     - time over threshold (ToT). 0 marks a time marker, not a hit.

The chip ignores bits 31:24 of a marker.

Framing and rules
~~~~~~~~~~~~~~~~~

- A word is sent most significant byte first, one byte per rising edge of ``lnk_X_clk``, with ``lnk_X_frame`` high on the first byte.
- A frame bit before the fourth byte of a word drops the partial word and starts a new one. The dropped part is not counted.
- Each link that sends, sends a word every four link cycles, with markers when it has no hit, whether it is enabled or not. The chip follows each link's time over every word, so a link that stops sending for 4 us or more may be merged off by a multiple of 4.096 us until the next run start.
- Each link's words are in non-decreasing time, modulo 2^18.
- The front end keeps its backlog (the time of its oldest unsent word behind its newest sent one) below 4 us.
- At run start the first word of every link that sends, enabled or not, lies within 2 us of the first words of the other links. A front end that starts sending during a run starts within 1.9 us of the words that every other link sends at that time.

A word that finds its link FIFO full is dropped. After a word that was not written, the chip writes a marker of its own in front of the next hit, so that hit is dropped unless two entries are free. A dropped hit is counted in ``DROPPED_X`` and sets ``STATUS.dropped_hit``, and a dropped marker is not counted.

Output link
-----------

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:60
     - crystal
   * - 59:58
     - class (rise shape, 0 to 3)
   * - 57:56
     - energy bin (0 to 3)
   * - 55:38
     - corrected time, 18 bits, in u
   * - 37:24
     - energy: summed ToT of every hit of the slot, saturating at 16383
   * - 23:16
     - hit count of the slot, saturating at 255
   * - 15:13
     - ranks present minus 1 (n - 1, n = 1 to 8)
   * - 12:9
     - prompt count (0 to 8)
   * - 8:7
     - close reason: 0 due, 1 forced (no free slot), 2 age limit, 3 run stop
   * - 6:0
     - 0

Framing
~~~~~~~

- Each event is sent as four 16-bit words, bits 63:48 first, one word per ``clk_sys`` cycle, launched on the rising edge of ``clk_sys``.
- ``out_frame`` is high with the first word only.
- ``out_clk`` is ``clk_sys`` inverted, so the receiver samples on the rising edge of ``out_clk`` in the middle of each word.
- Queued events follow each other without a gap.
- With no event, ``out_frame`` and ``out_data`` are 0.

SPI
---

Frame
~~~~~

SPI is mode 0: ``spi_sclk`` idles low, the chip samples ``spi_mosi`` on the rising edge and changes ``spi_miso`` on the falling edge, most significant bit first.
A frame begins when ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - SCLK cycles
     - content
   * - 1 to 8
     - command: 0x01 write, 0x02 read. Any other value makes the chip ignore the rest of the frame.
   * - 9 to 24
     - 16-bit word address
   * - write, from 25
     - 32-bit data words. Each complete word is written to the address, which then increments. An incomplete last word is dropped.
   * - read, 25 to 32
     - eight dummy clocks
   * - read, from 33
     - 32-bit data words from the address, which increments after each word

The address wraps from 0xFFFF to 0x0000.

Read details:

- ``spi_miso`` is 0 except while a read frame shifts out data words.
- Bit 31 of the first word is driven after the falling edge that follows the 32nd rising edge, and the master samples it on the 33rd rising edge.
- The chip requests the first word at the end of the address and each following word when the current one starts to shift, so the core has eight SCLK cycles for the first word and 32 for each later one. At 10 MHz that is far more than the core needs. A word whose reply has not arrived in time reads 0, which happens only while ``rst_n`` is low or ``clk_core`` is stopped.
- A read frame requests one word beyond the last one that it shifts out, and that reply is discarded.

Frame spacing:

- ``spi_cs_n`` stays high for at least 100 ns between frames. Back-to-back frames are allowed.
- A frame may stop after any whole word. ``spi_cs_n`` rising clears the frame state, and a write word that was complete before it rose is still performed.
- Requests reach the core in the order of the frames, one at a time.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses and data is 32 bits.
Access is R (read only), RW, W1C (write 1 to clear) or W1P (write 1 for a one-cycle pulse, reads 0).
Unlisted addresses and unlisted bits read 0 and ignore writes.
Registers are reset by ``rst_n`` only, never by the soft resets.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 9 14 45

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 0x43545031
     - "CTP1"
   * - 0x0001
     - ``CTRL``
     - RW, W1P
     - 0x00000F00
     - acquisition, soft resets, link enables, commands
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0x00000801
     - state and sticky flags
   * - 0x0003
     - ``IRQ_MASK``
     - RW
     - 0
     - interrupt enables, bits 10:1 as in ``STATUS``
   * - 0x0004
     - ``HOLDOFF``
     - RW
     - 19200 (300 ns)
     - [15:0] wait after the 5 ns window before a slot is due, in u
   * - 0x0005
     - ``MIN_PHOTONS``
     - RW
     - 3
     - [3:0] window hits needed for an event
   * - 0x0006
     - ``PROMPT_WINDOW``
     - RW
     - 64 (1 ns)
     - [8:0] prompt photon window after the first photon, in u
   * - 0x0007
     - ``LINK_TIMEOUT``
     - RW
     - 0 (off)
     - [15:0] core cycles without a head before a link is lost
   * - 0x0008
     - ``SLOT_AGE_LIMIT``
     - RW
     - 0 (off)
     - [15:0] core cycles a slot may stay open
   * - 0x0009
     - ``MON_INTERVAL``
     - RW
     - 0 (command only)
     - [23:0] core cycles between monitor conversions
   * - 0x000A
     - ``MON_TIMEOUT``
     - RW
     - 0xFFFF
     - [15:0] core cycles a conversion may take. 0 times out every conversion in its first cycle.
   * - 0x000B
     - ``MIN_SKEW``
     - RW
     - 0
     - [15:0] at most the smallest skew in the skew table, signed, in u
   * - 0x000C
     - ``TEMP_COEF``
     - RW
     - 0
     - [15:0] temperature coefficient, signed, in 1/256 u per temperature code
   * - 0x000D
     - ``TEMP_REF``
     - RW
     - 0
     - [11:0] reference temperature code
   * - 0x000E
     - ``CLASS_T``
     - RW
     - 0
     - [8:0] T1, [17:9] T2, [26:18] T3, rise thresholds in u
   * - 0x000F
     - ``RISE_RANKS``
     - RW
     - 0x31
     - [2:0] ``RISE_FROM`` (1), [6:4] ``RISE_TO`` (3)
   * - 0x0010 .. 0x0012
     - ``ENERGY_T1`` .. ``ENERGY_T3``
     - RW
     - 0
     - [13:0] energy thresholds in ToT units
   * - 0x0013
     - ``MON_RESULT``
     - R
     - 0
     - [11:0] temperature code, [25:16] ring-oscillator count, of the last conversion
   * - 0x0014
     - ``LAT_CLOSE_MAX``
     - R
     - 0
     - [7:0] largest core cycles from a window's closing to its event's output FIFO write
   * - 0x0015
     - ``LAT_DUE_MAX``
     - R
     - 0
     - [7:0] largest core cycles from a slot becoming due to its closing, saturating at 255
   * - 0x0018 .. 0x001B
     - ``HITS_A`` .. ``HITS_D``
     - R
     - 0
     - hits popped from each link while running
   * - 0x001C .. 0x001F
     - ``DROPPED_A`` .. ``DROPPED_D``
     - R
     - 0
     - hits dropped at each full link FIFO
   * - 0x0020
     - ``FORCED_CLOSES``
     - R
     - 0
     - slots closed before they were due to free a slot for a new crystal, with or without an event
   * - 0x0021
     - ``AGED_CLOSES``
     - R
     - 0
     - slots closed by ``SLOT_AGE_LIMIT`` before they were due, with or without an event
   * - 0x0022
     - ``REORDER_OVERFLOWS``
     - R
     - 0
     - hits forced out of a full reorder stage
   * - 0x0023
     - ``EVENTS``
     - R
     - 0
     - events handed to the output FIFO
   * - 0x1000 .. 0x10FF
     - skew table
     - RW when idle
     - none
     - [15:0] signed skew in u of channel address[7:0], bits 31:16 read 0
   * - 0x2000 .. 0x20FF
     - walk table
     - RW when idle
     - none
     - [15:0] offset O, [31:16] slope SL, both signed, in f = 1/1024 ns (SL per ToT unit), entry address[7:0]
   * - 0x3000 .. 0x30FF
     - weight table, low
     - RW when idle
     - none
     - weights of ranks 0 to 3, byte k = rank k, unsigned
   * - 0x3100 .. 0x31FF
     - weight table, high
     - RW when idle
     - none
     - weights of ranks 4 to 7, byte k = rank k + 4

Counters are 32 bits and saturate at 2^32 - 1.
``CTRL.clear_stats`` clears the counters and the two latency registers and nothing else.
The tables are SRAM and keep their contents through every reset, so they hold no defined value after power-up until loaded.
A table entry address is {crystal, class, energy bin}.

.. list-table:: CTRL (0x0001)
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - bits
     - field
     - access
     - reset
     - function
   * - 0
     - ``run``
     - RW
     - 0
     - acquisition on. Falling starts the stop sequence.
   * - 4:1
     - ``link_reset`` (a to d)
     - RW
     - 0
     - soft reset of one link's FIFO write side while 1
   * - 5
     - ``out_reset``
     - RW
     - 0
     - soft reset of the output link domain while 1
   * - 6
     - ``core_reset``
     - RW
     - 0
     - soft reset of the core pipeline, every link and the output link while 1
   * - 11:8
     - ``link_enable`` (a to d)
     - RW
     - 0xF
     - link takes part in the merge
   * - 16
     - ``mon_start``
     - W1P
     - 0
     - request a monitor conversion
   * - 17
     - ``clear_stats``
     - W1P
     - 0
     - clear counters and latency registers

A write to ``CTRL`` sets every RW field, so a command is written together with the current ``run``, reset and enable values.
``link_enable`` takes effect at once and is meant to be changed while idle. A link disabled while running leaves the merge and its FIFO is drained. A link enabled while running joins once the merge keeps up with the links, that is in the first cycle in which the merge lacks a head and has popped within the last 64 core cycles; until then its words are read and discarded, and counted neither in ``HITS_X`` nor in ``DROPPED_X``. It then holds the merge until its first word arrives. The chip follows every link's time on every word that it reads, enabled or not, from the link's first word in the run, so the joining link's words keep their own time for any backlog of its front end up to 4 us. The joining link's words that are older than the last popped time are merged at once, ahead of every later word, and the stream time steps back to them.

.. list-table:: STATUS (0x0002)
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``idle``
     - R
     - 1
     - ``run`` low, merge drained, every slot free, classifier and estimator empty
   * - 4:1
     - ``link_lost`` (a to d)
     - R
     - 0
     - link dropped from the merge by ``LINK_TIMEOUT``, held until the next run start (a rise of ``run``, or the end of ``CTRL.core_reset`` with ``run`` at 1)
   * - 5
     - ``table_refused``
     - W1C
     - 0
     - a table access was refused
   * - 6
     - ``mon_timeout``
     - W1C
     - 0
     - a conversion was not answered within ``MON_TIMEOUT``
   * - 7
     - ``mon_valid``
     - R
     - 0
     - a conversion result has been captured since reset
   * - 8
     - ``reorder_overflow``
     - W1C
     - 0
     - a hit was forced out of the reorder stage
   * - 9
     - ``dropped_hit``
     - W1C
     - 0
     - a hit was dropped at a full link FIFO
   * - 10
     - ``forced_close``
     - W1C
     - 0
     - a slot was closed early for a new crystal
   * - 11
     - ``out_fifo_empty``
     - R
     - 1
     - the output FIFO is empty as seen from the core side

``irq`` is high while any bit of ``STATUS[10:1]`` is set with its ``IRQ_MASK`` bit, one core cycle after the status changes.

Configuration rules:

- ``MIN_PHOTONS`` is meant to be 1 to 8. 0 lets every window give an event, and 9 to 15 let none do so.
- ``HOLDOFF`` applies to windows opened after the write. Every other configuration register takes effect within two core cycles.
- A testbench that compares events with the reference model writes the configuration only while ``STATUS.idle`` is 1.
- The temperature term is recomputed within 16 core cycles of a completed conversion or of a write to ``TEMP_COEF`` or ``TEMP_REF``, and each event uses the term held when it enters the estimator.

Monitor pins
------------

``u_tpmon`` is a hard macro inside the chip, and its pins are on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - pin
     - dir
     - function
   * - ``start``
     - in
     - conversion request, held until ``ready`` is seen or the timeout
   * - ``ack``
     - in
     - acknowledge, high while the synchronized ``ready`` is high
   * - ``ready``
     - out
     - result available, dropped after ``ack`` is seen
   * - ``temp[11:0]``
     - out
     - temperature code, stable from 20 ns before ``ready`` rises until ``ack`` is seen
   * - ``ro_count[9:0]``
     - out
     - ring-oscillator count, same timing as ``temp``
   * - ``AVDD``, ``AVSS``
     - supply
     - 1.2 V on TopMetal1, 1.5 mA

The monitor has no reset.
Its data reaches the capture registers no more than 5 ns after ``ready`` does.

Resets
------

``rst_n`` is asynchronous and active low.
Each clock domain has its own reset synchronizer with asynchronous assertion and a two-stage release. In the core a register stage per region follows each synchronizer, so the core leaves reset on the third ``clk_core`` edge.
The soft reset bits in ``CTRL`` reset their domains while they are 1.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - seen at the ports and registers
   * - ``rst_n``
     - every domain, every register (to its reset value), the SPI toggles and held data, the monitor interface. Table contents are kept.
     - no link word is written, SPI frames are ignored, ``spi_miso``, ``irq``, ``out_frame`` and ``out_data`` are 0
   * - ``CTRL.link_reset[X]``
     - link X's FIFO write side. The receiver keeps assembling words and following their time. The read side of FIFO X empties and stays empty until both sides are out of reset.
     - link X's words are not written and not counted. While ``run`` is high and link X is enabled, the merge waits for link X's head, and ``LINK_TIMEOUT`` may mark it lost.
   * - ``CTRL.out_reset``
     - the transmitter and the output FIFO read side. The write side clears its pointer and reports no free entry until both sides are out of reset.
     - ``out_frame`` and ``out_data`` are 0, so an event on the link is cut. Queued events are lost. Events that reach the FIFO meanwhile are discarded but counted in ``EVENTS``. Windows that need an event wait, and the merge may be held.
   * - ``CTRL.core_reset``
     - link FIFO read sides, merge, reorder stage, cluster builder, classifier, estimator, output FIFO write side, and through them every link FIFO's write side and the output link domain. All five FIFOs are emptied. The link receivers keep running.
     - registers, counters, SPI and the monitor interface keep their state. Table accesses are refused. If ``run`` is 1 when the reset ends, a new run starts with empty heads.
   * - ``spi_cs_n`` high
     - the SPI bit counter, shift register, frame phase and ``spi_miso`` register, asynchronously
     - a frame in progress ends. The request and reply toggles and their held data keep their values, and a request already made is served.

With ``scan_mode`` high every domain's reset comes from ``rst_n`` alone, and the soft resets and the ``spi_cs_n`` clear are gated off.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 14 66

   * - reset
     - minimum
     - reason
   * - ``rst_n``
     - 200 ns
     - The assertion is asynchronous, and release plus the far side's detection of a FIFO's out-of-reset flag take at most 59.1 ns at 137.5 MHz (55.0 ns at 160 MHz). 200 ns covers the reset tree and more than three times that handshake. ``rst_n`` may rise only while ``spi_cs_n`` is high, because the SPI domain has no synchronizer.
   * - ``CTRL`` soft reset bits
     - 1 us
     - The far side of each FIFO must see the out-of-reset flag low (three of its cycles, at most 30 ns) before the near side leaves reset. 1 us is 100 link cycles. A bit set in one SPI write frame and cleared in another is held for at least one frame, 5.6 us at 10 MHz.
   * - ``spi_cs_n`` high
     - 100 ns
     - one SCLK period at 10 MHz, far longer than the asynchronous clear needs

After a reset ends, the first access is allowed in the next cycle of that port's clock:

- Link X: a word whose frame byte is captured in the first link cycle after the link domain leaves reset is written.
- SPI: a frame may begin as soon as ``rst_n`` has risen with ``spi_cs_n`` high. Its first request reaches the core at least 24 SCLK cycles later.
- Output link: the first event after the reset starts with ``out_frame``.

A link word is written only when both sides of its FIFO are out of reset.
A word whose last byte is captured before the read side, which belongs to the core pipeline, has left reset is discarded, however long the read side stays in reset after the link domain (for example while ``clk_core`` is stopped).
Such a word is counted neither in ``HITS_X`` nor in ``DROPPED_X`` and never leaves the chip.
Words whose frame byte is captured after both sides have left reset are written, and the hits among them are counted in ``HITS_X`` as usual.
The word in progress when the read side leaves reset may be written or discarded.

No port accepts a transfer while the logic behind it is in reset.

Outcome of meeting requests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - SPI table access while ``STATUS.idle`` is 0 or ``CTRL.core_reset`` is 1
     - refused: a write is dropped, a read returns 0, ``STATUS.table_refused`` is set. The test uses ``STATUS.idle`` as registered when the request is decoded.
   * - read frame ending next to a table while not idle
     - the request for the word after the last one shifted out is refused and sets ``STATUS.table_refused``
   * - several slots due in one cycle
     - one closes per cycle, oldest opening time first, ties to the window that opened first
   * - forced close against a new hit
     - the hit's own close takes the cycle: the oldest slot closes and the hit opens in it in the same cycle. Due slots wait.
   * - hit of a crystal whose slot is past its due time
     - that slot closes now, ahead of every other due slot, and the hit opens a new window in the same slot
   * - equal times
     - the merge pops the lower link first. The reorder stage and the photon list keep arrival order.
   * - link FIFO full
     - the word is dropped, a hit is counted in ``DROPPED_X`` and sets ``STATUS.dropped_hit``
   * - link FIFO empty
     - the merge waits while any eligible link has no head, and ``LINK_TIMEOUT`` bounds the wait
   * - output FIFO without a free, unclaimed entry
     - closes that give an event wait, and closes without an event go on. If the hit at the cluster builder's input needs a close with an event, the merge is held and the link FIFOs fill.
   * - output FIFO empty
     - ``out_frame`` and ``out_data`` are 0
   * - reset of one side of an asynchronous FIFO during a transfer
     - both pointers are cleared, the writer is held until both sides are out of reset, and the FIFO's contents are lost. A partial event on the output link is cut, and the next event starts with ``out_frame``.
   * - SPI write to ``STATUS`` (W1C) and a new sticky event in the same cycle
     - the event wins, and the bit stays 1
   * - ``CTRL.clear_stats`` and a counted event or a new latency maximum in the same cycle
     - the clear wins, and that event is not counted
   * - SPI read of a register updated by hardware in the same cycle
     - the read returns the value before the update. A 32-bit counter is read in one cycle, so its value is never torn.
   * - write to ``TEMP_COEF`` or ``TEMP_REF`` while the term is being computed
     - the computation restarts with the current values, and the last trigger wins
   * - counters at 2^32 - 1
     - they stay there until cleared
   * - monitor answer with no conversion asked
     - acknowledged and discarded. ``MON_RESULT``, ``mon_valid`` and the temperature term are unchanged.
   * - conversion request while one is outstanding
     - served after the current one, and several such requests are served once
   * - SPI command other than 0x01 or 0x02
     - the frame is ignored

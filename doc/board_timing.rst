Board timing
============

This sheet gives the figures that the board around chervil-ctp must meet, all at the chip's
pads. The chip takes four forwarded front-end links, a core clock and a system clock, is
configured over SPI, and sends its events on a forwarded 16-bit output link.

The tables between the ``generated`` comments are written by ``flow/board_timing.py`` from
the whole sign-off of one routed build and from the scan trace of its routed netlist, for
example with

.. code-block:: text

   make board-timing-doc BUILD=build/final RUN_NAME=signoff_closure

Each table names the run and the corner that produced it. The script fails, and leaves this
file as it was, when a figure is missing from the reports. Margins are slacks of the sign-off
timing with extracted parasitics and 5% OCV, so a positive figure means the pads meet the
budget. Everything else on this sheet is taken from the interface specification.

Clocks
------

All clocks are asynchronous to each other. The setup uncertainty is the allowance for
jitter and skew that the constraints hold back, so a clock whose jitter at the pad stays
within it keeps every margin on this sheet. ``out_clk`` is generated inside the chip from
``clk_sys``.

.. generated begin: clocks

.. list-table:: Clocks as constrained, run release_1_7 (build/final19), both grades, both modes
   :header-rows: 1
   :widths: 8 12 7 20 11 10 12 14 14

   * - grade
     - clock
     - mode
     - pad
     - frequency
     - period (ns)
     - duty cycle
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - 137.5 MHz
     - ``clk_core``
     - func
     - ``clk_core``
     - 137.5 MHz
     - 7.272
     - 50%
     - 0.218
     - 0.05
   * - 160 MHz
     - ``clk_core``
     - func
     - ``clk_core``
     - 160 MHz
     - 6.25
     - 50%
     - 0.188
     - 0.05
   * - both
     - ``lnk_a_clk``
     - func
     - ``lnk_a_clk``
     - 100 MHz
     - 10
     - 50%
     - 0.3
     - 0.05
   * - both
     - ``lnk_b_clk``
     - func
     - ``lnk_b_clk``
     - 100 MHz
     - 10
     - 50%
     - 0.3
     - 0.05
   * - both
     - ``lnk_c_clk``
     - func
     - ``lnk_c_clk``
     - 100 MHz
     - 10
     - 50%
     - 0.3
     - 0.05
   * - both
     - ``lnk_d_clk``
     - func
     - ``lnk_d_clk``
     - 100 MHz
     - 10
     - 50%
     - 0.3
     - 0.05
   * - both
     - ``clk_sys``
     - func
     - ``clk_sys``
     - 100 MHz
     - 10
     - 50%
     - 0.3
     - 0.05
   * - both
     - ``spi_sclk``
     - func
     - ``spi_sclk``
     - 10 MHz
     - 100
     - 50%
     - 3
     - 0.05
   * - both
     - ``out_clk``
     - func
     - ``clk_sys`` inverted, out at ``out_clk``
     - 100 MHz
     - 10
     - that of ``clk_sys``
     - 0.3
     - 0.05
   * - both
     - ``clk_core``
     - shift
     - ``clk_core``
     - 25 MHz
     - 40
     - 50%
     - 1.2
     - 0.05

.. generated end: clocks

Link inputs
-----------

Each link's data and frame pads are sampled on the rising edge of its own forwarded clock.
The margins below are the worst of the nine inputs of each link. The needed window is the
part of the budget that the chip uses, so the board may spend the rest on skew between a
link's clock and its data.

.. generated begin: link_inputs

The constraints of this run give every link input a window from 2 ns before to 1.5 ns after the rising edge of its clock at the pads (input delay 8 ns max and 1.5 ns min, period 10 ns).

.. list-table:: Link inputs at the pads, run release_1_7 (build/final19), both grades, func mode
   :header-rows: 1
   :widths: 6 16 11 11 13 13 30

   * - link
     - corner
     - setup margin (ns)
     - hold margin (ns)
     - needed before the edge (ns)
     - needed after the edge (ns)
     - worst ports (setup, hold)
   * - A
     - slow_1p08V_125C
     - 0.93
     - 0.77
     - 1.07
     - 0.73
     - ``lnk_a_frame``, ``lnk_a_data[2]``
   * - A
     - fast_1p32V_m40C
     - 1.37
     - 1.20
     - 0.63
     - 0.30
     - ``lnk_a_frame``, ``lnk_a_data[0]``
   * - B
     - slow_1p08V_125C
     - 1.02
     - 0.78
     - 0.98
     - 0.72
     - ``lnk_b_data[6]``, ``lnk_b_data[7]``
   * - B
     - fast_1p32V_m40C
     - 1.40
     - 1.21
     - 0.60
     - 0.29
     - ``lnk_b_data[6]``, ``lnk_b_data[7]``
   * - C
     - slow_1p08V_125C
     - 0.83
     - 0.66
     - 1.17
     - 0.84
     - ``lnk_c_data[0]``, ``lnk_c_data[2]``
   * - C
     - fast_1p32V_m40C
     - 1.35
     - 1.13
     - 0.65
     - 0.37
     - ``lnk_c_data[6]``, ``lnk_c_data[2]``
   * - D
     - slow_1p08V_125C
     - 0.52
     - 0.69
     - 1.48
     - 0.81
     - ``lnk_d_data[0]``, ``lnk_d_data[6]``
   * - D
     - fast_1p32V_m40C
     - 1.16
     - 1.22
     - 0.84
     - 0.28
     - ``lnk_d_data[0]``, ``lnk_d_data[6]``

.. generated end: link_inputs

Output link
-----------

``out_data[15:0]`` and ``out_frame`` are launched on the rising edge of ``clk_sys``, and
``out_clk`` is ``clk_sys`` inverted, so the FPGA samples in the middle of each word. The
valid window is the time that data is stable around the rising edge of ``out_clk`` at the
pins, before the board adds its own skew between the lines.

.. generated begin: output_link

The FPGA needs 2.5 ns of setup and 1.5 ns of hold against the rising edge of ``out_clk`` at the pins, with 10 pF on every output (output delay 2.5 ns max and -1.5 ns min).

.. list-table:: Output link at the pins, run release_1_7 (build/final19), both grades, func mode
   :header-rows: 1
   :widths: 16 20 20 14 14 14

   * - corner
     - setup margin (ns)
     - hold margin (ns)
     - valid before out_clk (ns)
     - valid after out_clk (ns)
     - valid window (ns)
   * - slow_1p08V_125C
     - 1.38 (``out_data[15]``)
     - 2.21 (``out_data[8]``)
     - 3.88
     - 3.71
     - 7.59
   * - fast_1p32V_m40C
     - 1.87 (``out_data[15]``)
     - 2.73 (``out_data[8]``)
     - 4.37
     - 4.23
     - 8.61

.. generated end: output_link

SPI
---

The host launches on the falling edge of ``spi_sclk`` and samples on the rising edge, and
``spi_sclk`` is low while idle. A read frame carries dummy clocks, as the interface
specification gives. Sign-off times each endpoint by its worst path only, and at the
registers behind ``spi_mosi`` that is a register path, so the hold margin of ``spi_mosi``
is not stated. The host changes it half a period after the edge that samples it.

.. generated begin: spi

SPI is mode 0 up to 10 MHz (period 100 ns). The constraints of this run let the host change ``spi_mosi`` and ``spi_cs_n`` from 0 to 15 ns after the falling edge of ``spi_sclk`` at the pad, and the host samples ``spi_miso`` on the rising edge with 15 ns of setup and 0 ns of hold. Every figure includes the constraints' clock uncertainty (3 ns setup, 0.05 ns hold).

.. list-table:: SPI at the pads, run release_1_7 (build/final19), both grades, func mode
   :header-rows: 1
   :widths: 50 25 25

   * - figure (ns)
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``spi_mosi`` setup margin
     - 28.47
     - 30.62
   * - ``spi_mosi`` latest change after the falling edge
     - 43.47
     - 45.62
   * - ``spi_cs_n`` recovery margin (its fall before the next clock edge)
     - 27.46
     - 30.13
   * - ``spi_cs_n`` removal margin (its fall after the clock edge before it)
     - 2.59
     - 1.02
   * - ``spi_miso`` setup margin at the host
     - 23.15
     - 28.40
   * - ``spi_miso`` valid after the falling edge, at most
     - 8.85
     - 3.60
   * - ``spi_miso`` hold margin at the host
     - 57.27
     - 52.74
   * - ``spi_miso`` held after the falling edge, at least
     - 7.32
     - 2.79

.. generated end: spi

Reset
-----

``rst_n`` is asynchronous and active low. It may be asserted at any time, and it is
released into every clock domain through that domain's own synchronizer, so its release
need not meet any clock edge. These lengths are those of the interface specification.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 16 54

   * - reset
     - minimum
     - condition
   * - ``rst_n`` low
     - 200 ns
     - every clock running. ``rst_n`` may rise only while ``spi_cs_n`` is high.
   * - ``CTRL`` soft reset bits
     - 1 us
     - set and cleared over SPI, so each is held for at least one frame
   * - ``spi_cs_n`` high
     - 100 ns
     - between frames

A domain whose clock is stopped enters reset at once but leaves it only after two edges of
its own clock.

Scan
----

In scan mode every domain runs on ``clk_core`` from its pad, every reset comes straight from
``rst_n``, and the chains shift from the link data pads to the low output data pads.

.. list-table:: Scan control in each phase
   :header-rows: 1
   :widths: 22 14 14 50

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - notes
   * - functional
     - 0
     - 0
     - both held for the whole of operation
   * - shift
     - 1
     - 1
     - ``rst_n`` held high, as many cycles as the longest chain needs
   * - capture
     - 1
     - 0
     - one or more pulses of ``clk_core``

The tester drives every pin on one timeplate against the rising edge of ``clk_core`` at its
pad. The pulse is high for the first half of the cycle, inputs are forced at 20 ns and
outputs are strobed at 30 ns. No register samples an input or launches an output on the
falling edge in scan mode, and ``out_clk`` is held low there. The inputs that scan mode does
not use (the link clocks, ``clk_sys`` and the SPI pins) are driven on the same timeplate.

.. generated begin: scan_timeplate

.. list-table:: Tester timeplate, and the constraints of run release_1_7 (build/final19), both grades, shift mode
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - timeplate
     - constraints of this run
   * - cycle (ns)
     - 40.00
     - 40.00
   * - clock pulse at ``clk_core`` (ns)
     - 0.00 to 20.00
     - 0.00 to 20.00
   * - inputs change (ns after the rising edge)
     - 15.00 to 30.00
     - 15.00 to 30.00
   * - outputs valid from (ns after the rising edge)
     - 30.00
     - 30.00
   * - outputs held until (ns after the next rising edge)
     - 0.00
     - 0.00

.. generated end: scan_timeplate

.. generated begin: scan_chains

.. list-table:: Scan chains, run release_1_7 (build/final19), both grades, routed layout
   :header-rows: 1
   :widths: 10 20 20 16 16 18

   * - chain
     - scan-in
     - scan-out
     - flip-flops
     - shift cycles
     - lockup latches
   * - 0
     - ``lnk_a_data[0]``
     - ``out_data[0]``
     - 969
     - 969
     - 4
   * - 1
     - ``lnk_a_data[1]``
     - ``out_data[1]``
     - 971
     - 971
     - 1
   * - 2
     - ``lnk_b_data[0]``
     - ``out_data[2]``
     - 968
     - 968
     - 1
   * - 3
     - ``lnk_b_data[1]``
     - ``out_data[3]``
     - 971
     - 971
     - 1
   * - 4
     - ``lnk_c_data[0]``
     - ``out_data[4]``
     - 969
     - 969
     - 1
   * - 5
     - ``lnk_c_data[1]``
     - ``out_data[5]``
     - 971
     - 971
     - 1
   * - 6
     - ``lnk_d_data[0]``
     - ``out_data[6]``
     - 968
     - 968
     - 1
   * - 7
     - ``lnk_d_data[1]``
     - ``out_data[7]``
     - 971
     - 971
     - 1

.. generated end: scan_chains

A lockup latch stands where a chain passes from one clock tree to another, and it holds the
bit for half a cycle.

.. generated begin: scan_lockups

.. list-table:: Lockup latches, run release_1_7 (build/final19), both grades, routed layout
   :header-rows: 1
   :widths: 22 8 35 35

   * - latch
     - chain
     - after the flip-flop
     - before the flip-flop
   * - ``scan_lockup_0_0``
     - 0
     - ``u_link_rx_a.last_time_reg[2]$_DFF_PN0_``
     - ``u_spi.miso_reg$_DFF_PN0_``
   * - ``scan_lockup_0_1``
     - 0
     - ``u_spi.miso_reg$_DFF_PN0_``
     - ``u_spi.req_addr[2]$_DFFE_PN0P_``
   * - ``scan_lockup_0_2``
     - 0
     - ``u_spi.shift_reg[22]$_DFF_PN0_``
     - ``u_out_tx.tx_data_reg[0]$_DFF_PN0_``
   * - ``scan_lockup_0_3``
     - 0
     - ``u_out_tx.tx_data_reg[15]$_DFF_PN0_``
     - ``u_fifo_b.fetch_data_reg[3]$_DFF_P_``
   * - ``scan_lockup_1_4``
     - 1
     - ``u_link_rx_a.data_capture_reg[7]$_DFF_PN0_``
     - ``u_merge.u_reorder.entry[1][21]$_DFFE_PP_``
   * - ``scan_lockup_2_5``
     - 2
     - ``u_fifo_b.write_pointer_reg[0]$_DFFE_PN0P_``
     - ``u_cluster.g_slot[1].u_slot.open_time[17]$_DFF_P_``
   * - ``scan_lockup_3_6``
     - 3
     - ``u_link_rx_b.data_capture_reg[7]$_DFF_PN0_``
     - ``u_cluster.g_slot[2].u_slot.same_crystal$_DFFE_PN0P_``
   * - ``scan_lockup_4_7``
     - 4
     - ``u_fifo_c.held_data_reg[2]$_DFF_P_``
     - ``u_cluster.g_slot[0].u_slot.entry_tot[2][3]$_DFFE_PP_``
   * - ``scan_lockup_5_8``
     - 5
     - ``u_rst_rx_c.stage2_reg$_DFF_PN0_``
     - ``u_estimate.product_reg[7]$_DFF_P_``
   * - ``scan_lockup_6_9``
     - 6
     - ``u_link_rx_d.word_reg[21]$_DFF_P_``
     - ``u_estimate.g_divide[0].u_divide.remainder_out[10]$_DFF_P_``
   * - ``scan_lockup_7_10``
     - 7
     - ``u_rst_lnk_d.stage2_reg$_DFF_PN0_``
     - ``u_fifo_a.fetch_data_reg[25]$_DFF_P_``

.. generated end: scan_lockups

.. generated begin: scan_ports

.. list-table:: Scan margins at the pads in ns, worst port in parentheses, run release_1_7 (build/final19), both grades, shift mode
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - setup, slow_1p08V_125C
     - hold, slow_1p08V_125C
     - setup, fast_1p32V_m40C
     - hold, fast_1p32V_m40C
   * - tester inputs, setup and hold
     - 2.81 (``scan_en``)
     - 12.53 (``scan_en``)
     - 6.69 (``scan_en``)
     - 13.90 (``scan_en``)
   * - ``rst_n``, recovery
     - 3.24 (``rst_n``)
     - not a hold check
     - 6.76 (``rst_n``)
     - not a hold check
   * - scan-out, ``out_data[7:0]``
     - 17.61 (``out_data[7]``)
     - 7.96 (``out_data[0]``)
     - 24.25 (``out_data[7]``)
     - 3.14 (``out_data[0]``)
   * - other outputs
     - 19.11 (``spi_miso``)
     - 7.53 (``irq``)
     - 24.82 (``spi_miso``)
     - 2.95 (``irq``)

.. generated end: scan_ports

Supplies
--------

Currents are those of the sustained workload, with all four links at full rate, from the
sign-off power check at the typical corner. The static IR drop is that of the same workload,
with the supplies fed only at their pads.

.. generated begin: supplies

.. list-table:: Supply currents at the sustained workload (test=workload), run release_1_7 (build/final19), 137.5 MHz grade, func mode, typ_1p20V_25C
   :header-rows: 1
   :widths: 18 12 12 12 46

   * - supply
     - voltage (V)
     - power (mW)
     - current (mA)
     - drawn by
   * - ``VDD`` (core)
     - 1.20
     - 20.90
     - 17.42
     - cells and SRAMs
   * - ``IOVDD`` (I/O)
     - 3.30
     - 13.23
     - 4.01
     - 68 signal pads, each output into its load; an upper bound, since part of each pad's internal power is drawn from ``VDD``
   * - ``AVDD`` (monitor)
     - 1.20
     - 1.80
     - 1.50
     - the monitor's Liberty view, an estimate

The power check gives 52.29 mW in all. Of that, 16.33 mW is switching power that it counts on the two analog pads, which carry only the monitor's supply, so it is left out of the table above.

.. list-table:: Supply currents at the sustained workload (test=workload), run release_1_7 (build/final19), 160 MHz grade, func mode, typ_1p20V_25C
   :header-rows: 1
   :widths: 18 12 12 12 46

   * - supply
     - voltage (V)
     - power (mW)
     - current (mA)
     - drawn by
   * - ``VDD`` (core)
     - 1.20
     - 22.40
     - 18.67
     - cells and SRAMs
   * - ``IOVDD`` (I/O)
     - 3.30
     - 13.23
     - 4.01
     - 68 signal pads, each output into its load; an upper bound, since part of each pad's internal power is drawn from ``VDD``
   * - ``AVDD`` (monitor)
     - 1.20
     - 1.80
     - 1.50
     - the monitor's Liberty view, an estimate

The power check gives 53.78 mW in all. Of that, 16.33 mW is switching power that it counts on the two analog pads, which carry only the monitor's supply, so it is left out of the table above.

.. generated end: supplies

.. generated begin: ir_drop

.. list-table:: Static IR drop at the sustained workload, run release_1_7 (build/final19), both grades, typical corner
   :header-rows: 1
   :widths: 8 10 12 12 16 50

   * - grade
     - net
     - drop (mV)
     - drop (%)
     - limit of the check
     - worst point (um)
   * - 137.5 MHz
     - ``VDD``
     - 1.71
     - 0.142
     - 3%
     - ``clkbuf_leaf_11__00611_`` at (550.32, 626.972)
   * - 160 MHz
     - ``VDD``
     - 1.80
     - 0.150
     - 3%
     - ``clkbuf_16_7_0__00562_`` at (540.917, 702.627)
   * - 137.5 MHz
     - ``VSS``
     - 1.45
     - 0.121
     - 3%
     - ``_51249_`` at (633.345, 699.563)
   * - 160 MHz
     - ``VSS``
     - 1.57
     - 0.131
     - 3%
     - ``_51249_`` at (633.345, 699.563)
   * - both
     - ``AVDD``
     - 0.25
     - 0.021
     - 3%
     - ``u_tpmon`` at (2024.72, 2086.62)
   * - both
     - ``AVSS``
     - 0.25
     - 0.021
     - 3%
     - ``u_tpmon`` at (2064.72, 2086.62)

.. generated end: ir_drop

Sources
-------

.. generated begin: sources

The figures above were read from these files:

- ``build/final19/signoff/full/report.json``
- ``build/final19/signoff/full/timing/func/slow_1p08V_125C/effective.sdc``
- ``build/final19/signoff/full/timing/shift/slow_1p08V_125C/effective.sdc``
- ``build/final19/signoff/full/timing/func/slow_1p08V_125C/sta.tsv``
- ``build/final19/signoff/full/timing/func/fast_1p32V_m40C/sta.tsv``
- ``signoff/chervil_ctp.limits.toml``
- ``build/final19/checks/scan_shift/trace.rpt``
- ``build/final19/signoff/full/layout/final.def``
- ``build/final19/signoff/full/timing/shift/slow_1p08V_125C/sta.tsv``
- ``build/final19/signoff/full/timing/shift/fast_1p32V_m40C/sta.tsv``
- ``build/final19/signoff/full/ir/VDD.log``
- ``build/final19/signoff/full/ir/AVDD.log``
- ``build/final19/signoff/full/power/instances.tsv``
- ``build/final19/signoff/full/power/power.tcl``
- ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib``
- ``build/final19/signoff/full_160/report.json``
- ``build/final19/signoff/full_160/timing/func/slow_1p08V_125C/effective.sdc``
- ``build/final19/signoff/full_160/timing/shift/slow_1p08V_125C/effective.sdc``
- ``build/final19/signoff/full_160/timing/func/slow_1p08V_125C/sta.tsv``
- ``build/final19/signoff/full_160/timing/func/fast_1p32V_m40C/sta.tsv``
- ``signoff/chervil_ctp_160.limits.toml``
- ``build/final19/signoff/full_160/timing/shift/slow_1p08V_125C/sta.tsv``
- ``build/final19/signoff/full_160/timing/shift/fast_1p32V_m40C/sta.tsv``
- ``build/final19/signoff/full_160/ir/VDD.log``
- ``build/final19/signoff/full_160/ir/AVDD.log``
- ``build/final19/signoff/full_160/power/instances.tsv``
- ``build/final19/signoff/full_160/power/power.tcl``

.. generated end: sources

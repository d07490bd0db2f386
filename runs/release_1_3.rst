Release 1.3
===========

Release 1.3 is the power release. It is built by the whole flow from the current RTL, which
adds 63 clock gates, on a floorplan that holds the register file by a placement region, with
clock trees built without balancing chains, and with the routed layout timed and repaired on
parasitics read as sign-off reads them. Release 1.2 (``runs/release_1_2.rst``) was release
1.1's layout with a functional ECO.

Runs
----

- Closing run ``release_1_3``: ``make BUILD=build/final14 signoff SIGNOFF_OPTIONS=--record``
  from an empty build folder in a clean clone of commit 6ef3d91.
  SIGNOFF PASS, 30 passed, frozen, rebuilt, levels and record not applicable; the kit's extra DRC rules ran (drc 3 of 3, 6,780 s). The project's own checks and their failing cases then passed (scan trace and shift, four-state, monitor skew 0.616 ns slow, analog supply 1.82 and 1.81 mV, utilization 54.6%). ``--record`` wrote the 17 figures of ``runs/signoff.csv``.
- Hand-off: ``make BUILD=build/final14 handoff handoff-check handoff-check-bad monitor-views
  monitor-views-bad`` on the same build. All pass: ports 0 mismatches, Liberty 96 figures within 0.01 ns of sign-off's, the SDC views timed afresh equal to sign-off's 12 slacks, the monitor's views 0 mismatches; each failing case was rejected.
- Release run: ``signoff run signoff/chervil_ctp.toml -D build=build/final14 --release``.
  SIGNOFF PASS, 31 passed (record 19 of 19), without the extra DRC rules, as the command does above 10,000 cells. ``signoff/pending`` held the seven rows of this release, all with the project's own keys.
- ``make BUILD=build/final14 correlation``, ``python3 flow/power_breakdown.py`` and
  ``python3 flow/fill_timing.py build/final14`` on the same build, for the tables below.
- CI dry run of ``.ci/run`` from a clean clone of 5f5b5ad (build files equal to 6ef3d91's),
  empty ``HOME`` and a plain ``PATH``: EXIT=0 in 1,544 s.

The trials that led to the flow are in ``runs/release_1_3_trials.rst``.

Before and after
----------------

Sign-off's figures of the two closing runs (``release_1_2`` on ``build/final13`` and
``release_1_3`` on ``build/final14``), written by
``python3 flow/compare_releases.py --before .../final13/signoff/full/report.json --after
.../final14/signoff/full/report.json``:

.. code-block:: text

   ==================================  ===========  ===========
   figure                              release 1.2  release 1.3
   ==================================  ===========  ===========
   setup, func, slow (ns)              0.851        0.555
   setup, func, typical (ns)           1.512        1.103
   setup, func, fast (ns)              1.569        1.293
   hold, func, slow (ns)               0.256        0.197
   hold, func, typical (ns)            0.164        0.139
   hold, func, fast (ns)               0.087        0.079
   setup, shift, slow (ns)             4.979        2.846
   setup, shift, typical (ns)          5.929        5.218
   setup, shift, fast (ns)             6.362        6.394
   hold, shift, slow (ns)              0.287        0.197
   hold, shift, typical (ns)           0.164        0.139
   hold, shift, fast (ns)              0.087        0.079
   clock arrival clk_core, slow (ns)   4.584        3.046
   clock arrival clk_core, fast (ns)   1.923        1.277
   clock arrival clk_sys, slow (ns)    2.848        2.543
   clock arrival lnk_a_clk, slow (ns)  2.180        2.106
   clock arrival lnk_b_clk, slow (ns)  2.672        1.657
   clock arrival lnk_c_clk, slow (ns)  2.326        2.130
   clock arrival lnk_d_clk, slow (ns)  2.466        2.067
   clock arrival spi_sclk, slow (ns)   2.903        2.194
   clock skew, worst (ns)              0.847        0.999
   port skew, worst (ns)               0.345        0.512
   power, total (mW)                   61.00        50.20
   power, clock network (mW)           10.88        7.02
   power, registers (mW)               15.43        8.56
   power, combinational (mW)           1.24         1.16
   power, macros (mW)                  3.93         3.93
   power, pads (mW)                    29.52        29.53
   workload energy (nJ)                55,490.1     45,664.2
   IR drop (%)                         0.223        0.152
   IR drop (mV)                        2.68         1.83
   cells at synthesis                  41,676       40,493
   logic cells                         40,229       38,872
   placed cells                        52,504       52,137
   registers                           7,328        7,328
   cell area (um2)                     893,928      880,331
   utilization (%)                     55.1         54.6
   wire length (um)                    2,944,897    3,062,540
   vias                                400,351      399,166
   hit rate (Mhits/s)                  100.02       100.02
   dropped hits                        0            0
   forced closes                       1            1
   latency, closing to write (cycles)  13           13
   lines covered (%)                   99.74        99.75
   branches covered (%)                97.96        98.06
   mutants caught (%)                  100.0        96.7
   control mutants caught (%)          100.0        75.0
   ==================================  ===========  ===========

Setup at slow fell from +0.851 to +0.555 ns, which keeps the release's target of +0.5 ns:
the flow's second repair after routing aims at that margin. Shift setup at slow fell to
+2.846 ns, on the ``rst_n`` recovery path to the link receivers. The mutants draw moved with
the RTL edits; six survive (below).

Power
-----

By sign-off's groups (``flow/power_breakdown.py``, typical corner, locked workload; release
1.2's from ``runs/power_baseline_1_2.rst``):

.. code-block:: text

   ====================  ===========  ===========  ======
   group (mW)            release 1.2  release 1.3  change
   ====================  ===========  ===========  ======
   register flops        15.396       8.529        -45%
   clock buffers         10.682       6.683        -37%
   clock gates           0.166        0.313        +89%
   clock muxes           0.026        0.021
   combinational         1.243        1.161        -7%
   SRAMs and tpmon       3.927        3.929
   pads                  29.520       29.528
   core (less pads)      31.481       20.672       -34.3%
   clock network         10.881       7.024        -35.4%
   total                 61.001       50.199       -17.7%
   ====================  ===========  ===========  ======

By unit, the ten largest of release 1.2 (clock tree, registers, logic and macros together):

.. code-block:: text

   ============  ===========  ===========
   unit (mW)     release 1.2  release 1.3
   ============  ===========  ===========
   u_regs        5.350        1.365
   u_merge       4.863        2.226
   u_cluster     2.858        1.912
   u_fifo_b      2.249        1.875
   u_fifo_a      2.177        1.901
   u_fifo_c      2.164        1.936
   u_fifo_d      2.150        1.929
   u_tpmon       1.800        1.800
   u_out_fifo    1.401        0.831
   u_estimate    1.286        1.106
   ============  ===========  ===========

The ``out_clk`` pad (12.4 mW, the board's 10 pF) and the 16.3 mW that the check counts on the
analog pads' ``padres`` pin are unchanged; neither is part of this work.

Clock trees
-----------

From the pad at slow, timed with sign-off's libraries and parasitics (min, mean, max
register arrival in ns, skew as their spread, repeater levels, tree cells):

.. code-block:: text

   =========  ============================  ============================
   clock      release 1.2                   release 1.3
   =========  ============================  ============================
   clk_core   4.411 4.584 4.854 0.443 28-31 2.818 3.046 3.551 0.733 22-26
              1,887 cells, 258 mm           2,362 cells, 254 mm
   clk_sys    2.737 2.845 3.009 0.272       2.422 2.540 2.675 0.253
   lnk_a_clk  2.054 2.171 2.207 0.153       2.026 2.095 2.160 0.134
   lnk_b_clk  2.524 2.661 2.768 0.244       1.576 1.645 1.787 0.212
   lnk_c_clk  2.188 2.315 2.443 0.255       1.957 2.119 2.246 0.289
   lnk_d_clk  2.384 2.455 2.520 0.136       1.928 2.057 2.101 0.173
   spi_sclk   2.844 2.896 2.976 0.132       2.009 2.185 2.222 0.213
   =========  ============================  ============================

``clk_core`` is 1.54 ns shorter, with six fewer levels, but its spread grew from 0.443 to
0.733 ns. The late end is the estimator's sum and divider registers behind their clock
gates; the attempts to pull it in are in ``runs/release_1_3_trials.rst`` (Clock tree skew),
and the target stays in ``signoff/pending``. The tree stage's estimate of each clock's mean
is within 10% of the routed figure: 3.115 against 3.063 ns for ``clk_core`` (+1.7%), and
-1.6% to +4.2% for the link, system and SPI clocks.

Correlation
-----------

``make BUILD=build/final14 correlation`` times the routed layout in the flow's way (the route
stage's last reports) against sign-off's whole run on the same layout. Figures in ns; a flag
marks a pair more than 5% or 50 ps apart. Func mode, selected rows:

.. code-block:: text

   ======================  ========  ========  ========  =====
   figure (ns)             flow      sign-off  diff      flag
   ======================  ========  ========  ========  =====
   clk_core mean slow         3.063     3.046    +0.017
   clk_core skew slow         0.753     0.733    +0.020
   clk_core mean fast         1.282     1.277    +0.005
   clk_sys mean slow          2.563     2.541    +0.022
   lnk_a_clk mean slow        2.120     2.096    +0.024
   lnk_b_clk mean slow        1.669     1.645    +0.024
   lnk_c_clk mean slow        2.145     2.122    +0.023
   lnk_c_clk skew slow        0.303     0.259    +0.044
   lnk_d_clk mean slow        2.077     2.058    +0.019
   spi_sclk mean slow         2.197     2.190    +0.007
   spi_sclk max slow          2.235     2.678    -0.443  off
   worst setup slow           0.493     0.555    -0.062  off
   worst hold fast            0.078     0.079    -0.001
   worst hold slow            0.188     0.197    -0.009
   link_inputs setup slow     0.954     0.792    +0.162  off
   link_inputs hold fast      1.262     1.121    +0.141  off
   output_link setup slow     1.311     1.387    -0.076  off
   output_link hold fast      2.722     2.739    -0.017
   spi_inputs setup slow     28.316    28.532    -0.216
   spi_output setup slow     22.445    22.414    +0.031
   ======================  ========  ========  ========  =====

Shift mode:

.. code-block:: text

   =======================  ========  ========  ========  =====
   figure (ns)              flow      sign-off  diff      flag
   =======================  ========  ========  ========  =====
   clk_core mean slow          3.055     3.038    +0.017
   clk_core skew slow          0.879     0.772    +0.107  off
   clk_core mean fast          1.279     1.274    +0.005
   worst setup slow            2.771     2.846    -0.075
   worst hold fast             0.078     0.079    -0.001
   scan_inputs setup slow      2.771     3.391    -0.620  off
   scan_inputs hold fast      14.414    13.980    +0.434
   scan_outputs setup slow    16.844    16.880    -0.036
   scan_outputs hold fast      2.949     2.941    +0.008
   =======================  ========  ========  ========  =====

Every clock's mean agrees within 25 ps, against 1.6 to 1.8 ns before (``runs/correlation_1_2.rst``).
The flagged pairs, and what we know of them:

- ``spi_sclk`` max and skew: the SPI receive registers clock on the falling edge, which the
  flow's table takes at the rising source edge and sign-off at the register's own edge. The
  mean is not affected.
- Worst setup at slow, 62 ps pessimistic, and the shift skew: the router's extraction reads
  a few percent more capacitance than sign-off's on the median net
  (``runs/correlation_1_2.rst``). Shift's ``clk_core`` includes the lockup latches' branches,
  which sign-off times at their active edge.
- ``scan_inputs`` setup: the flow's group takes every path from the tester inputs, the
  ``rst_n`` recovery paths included (its worst, 2.771 ns); sign-off's setup list leaves
  recovery apart.
- Link inputs, 141 to 162 ps optimistic, and the output link, 76 ps pessimistic: not
  explained. Both are port paths, on which the flow empties the port nets as sign-off
  does; the difference stays within the ports' margins of 0.79 ns and more.

Fill
----

``python3 flow/fill_timing.py build/final14`` times the layout with the GDS fill read in as
grounded metal, the bound on what the fill costs (method in ``runs/fill_timing_1_2.rst``).
Without fill the sessions give sign-off's slacks to the ps.

.. code-block:: text

   mode   corner           check   sign-off   no fill      fill    change
   func   slow_1p08V_125C  setup     +0.555    +0.555    +0.303    -0.251
   func   slow_1p08V_125C  hold      +0.197    +0.197    +0.036    -0.161
   func   typ_1p20V_25C    setup     +1.103    +1.103    +1.225    +0.122
   func   typ_1p20V_25C    hold      +0.139    +0.140    +0.079    -0.061
   func   fast_1p32V_m40C  setup     +1.293    +1.293    +1.366    +0.073
   func   fast_1p32V_m40C  hold      +0.079    +0.079    +0.071    -0.008
   shift  slow_1p08V_125C  setup     +2.846    +2.846    +2.250    -0.597
   shift  slow_1p08V_125C  hold      +0.197    +0.197    +0.036    -0.161
   shift  typ_1p20V_25C    setup     +5.218    +5.218    +4.887    -0.331
   shift  typ_1p20V_25C    hold      +0.139    +0.139    +0.079    -0.061
   shift  fast_1p32V_m40C  setup     +6.394    +6.394    +6.318    -0.076
   shift  fast_1p32V_m40C  hold      +0.079    +0.079    +0.071    -0.008

Net capacitance grows by 19.6% in total. Every slack stays positive with grounded fill, where
release 1.2's func hold at slow fell to -0.060 ns. Sign-off's timing does not include the
fill, and floating fill, the real case, was not measured.

Clock gates in the RTL
----------------------

The power baseline of release 1.2 (``runs/power_baseline_1_2.rst``, Registers) found 2,255
registers behind no clock gate that hold their value in nearly every cycle, 12.8 mW at their
clock pins. Ten commits (c766aff to f0b8188) put 1,383 of those register bits behind 63 new
clock gates of the house pattern (``ctp_clock_gate``, test enable on ``scan_en``), each named
with its share of the baseline:

==============  ===========================================================  ============
unit            registers behind new gates                                   gates
==============  ===========================================================  ============
u_regs          event counters (each half on its own gate), temperature      29
                term, reply data, latency maxima
u_merge         pipeline fields, table write, base, link heads' time and     13
                idle counters, reorder threshold and hit
u_fifo_a..d     write pointers (link clock) and read pointers (clk_core)     8
u_out_fifo      write and read pointers, data; transmitter shift register    4
u_cluster       skid fields, each slot's age counters                        5
u_monitor_if    interval and timeout counters                                2
==============  ===========================================================  ============

Where the gate's enable is exactly the load condition, the gated block loads on every gated
edge. A first version kept the redundant conditions, which left their hold branches
unreachable (branch coverage 95.07%) and let mutants of them survive. Gates on registers
with a reset also open while the reset is asserted, as ``ctp_regs_field`` does, since the
two-state simulator applies an asynchronous reset that is already low only at a clock edge.
Two groups were taken off their gates again (the register file's address decode and the
output FIFO's Gray write pointer, 18 bits): they were correct only through an invariant.

Left on the free-running clock: the first stage of every held-data crossing (``cmd_*``,
``temp_reg``, ``ro_count_reg``), the synchronizers and the registers after them, the link
receivers, ``tx_data_reg``, which drives the output pads, and registers that load from their
inputs in every cycle.

A register-by-register equivalence check of the gated netlist against release 1.2's, with
the gates read as load enables, scan off and the domain resets released, passed. It was run
in a scratch folder and is not a project target; the project's equivalence check compares
the netlist with the new RTL.

Mutants that survive
--------------------

Sign-off drew 30 mutants over all modules and 20 in control logic from the new RTL, and the
bench caught 29 and 15 (bars 26 and 14). The draw comes from each expression's text, so the
edits moved it, and release 1.2's 30 of 30 and 20 of 20 are not a like-for-like comparison.
The testbench is held fixed in this release, so each survivor is listed in
``signoff/pending`` with the test that would catch it, to be written when the bench is open:

- 25: ``u_out_fifo.u_cg_data``'s clock inverted. The data register then loads on the falling
  edge of ``clk_sys``, which the zero-delay bench cannot tell apart.
- 98: ``!read_alive_sync`` inverted in link FIFO C's write gate enable; it shows only on an
  idle link while the core side is in reset.
- 100, 103, 104: the statistics counters' high halves, which the bench never counts into.
- 105: the first stage of ``u_out_fifo.u_sync_wr_alive`` never reset, in a file that this
  release did not change.

Not done or not checked
-----------------------

- The ``clk_core`` skew target is missed (above).
- The first repair after routing, the place-and-route tool's, still extracts the bond pads'
  plates on the port nets; its ``repair_design`` step is turned off after two internal
  errors (``tools/README.rst``), and the flow's second repair mends slew and load.
- The bench took 112 s for its twelve runs in the closing run, over sign-off's guidance of
  40 s (U-3, open in this release).
- Sign-off's timer still warns on the monitor's output pins (U-5); the paths are timed.
- The link input and output link pairs of the correlation are not explained.

Release 1.4's layout at 160 MHz
===============================

Release 1.4's routed layout (``build/final16``) meets the 137.5 MHz grade. At the 160 MHz grade
(``clk_core`` 6.25 ns, 0.188 ns setup uncertainty) sign-off's slack check of the same layout
fails setup at slow by 0.437 ns at 167 of 15,279 endpoints (-26.5 ns in all) and recovery by
0.202 ns at 5 endpoints. Hold, removal and the other corners pass. This record sorts the 172
failing endpoints by unit, by cause and by their place in the design's single-cycle loops.

A register path at slow has 6.25 - 0.188 - 0.343 (scan flop setup) - 0.38 (clock to output)
= 5.34 ns for its logic and wires with ideal clocks, against about 6.6 ns at 137.5 MHz.

Timing in the flow
------------------

``make correlation`` timed the routed database at the grade in the flow's timer with the
flow's extraction (``GRADE_SDC`` set to the 160 MHz grade file). A second run of the flow's
timer read sign-off's own slow SPEF instead, and it reproduces sign-off's slack on every
failing endpoint within 3 ps. The tables below come from that second run, so that they count
sign-off's endpoints with sign-off's figures.

==============================  ================  ================  ==========
slow corner, func mode          flow, its own     flow, sign-off's  sign-off
                                extraction        SPEF
==============================  ================  ================  ==========
worst setup (ns)                -0.499            -0.438            -0.437
failing setup endpoints         221               168               167
setup TNS (ns)                  -39.6             -26.6             -26.5
worst recovery (ns)             -0.242            -0.205            -0.202
failing recovery endpoints      9                 5                 5
==============================  ================  ================  ==========

The flow's extraction reads 0 to 106 ps more pessimistic on sign-off's failing endpoints
(69 ps median), which is the extraction difference of the correlation record (Correlation of
the link ports, Other rows). Of the 58 endpoints that fail only there, 57 fall in the same units
and one is the output FIFO's credit.

Rules
-----

Each failing endpoint keeps its worst path. A cause is scored by what the path would gain
without it:

- Clock skew is the launch latency minus the capture latency, less the reconvergence credit.
- A long net or weak driver is a stage (a cell and the wire after it) over 0.4 ns or driving
  over 0.1 pF. It costs the stage's delay above 0.2 ns. The startpoint's own stage counts only
  by its load, and above a flop's 0.38 ns clock to output.
- An SRAM costs its clock to output above 0.38 ns, or its input setup above 0.343 ns.
- Logic depth takes the rest of the deficit. It measures the logic against the 5.34 ns budget,
  which holds the scan flop's setup.
- The scan flop's setup costs 0.15 ns (its D setup over the plain flop's, 0.09 to 0.17 ns in
  the slow tables) and is scored only where the path fails by less, so that a plain flop would
  meet it.
- A recovery or removal check is a reset cause first.

The main cause is the largest score and the second the next one of at least 20 ps.

A path is in a loop when its endpoint register decides its own next state within one cycle,
that is, when its output reaches its own data input or the enable of the clock gate that
clocks it through logic alone (for a clock gate, one of the registers behind it). A path leaves
a loop when the startpoint's own loop runs through the path's logic and the endpoint is outside
it. Every other path is feed-forward. No failing path runs back from its endpoint to its
startpoint within a cycle.

Results
-------

Endpoints by unit and main cause (worst slack in ns, sign-off's):

==========  =====  =====  =====  =====  ========  ===  ======
unit        logic  clock  long   scan   reset     all  worst
            depth  skew   net    setup  recovery
==========  =====  =====  =====  =====  ========  ===  ======
u_cluster          16     8                       24   -0.397
u_estimate  20     39     32     17     5         113  -0.437
u_merge     1      24     7      1                33   -0.330
u_regs                           2                2    -0.060
all         21     79     47     20     5         172  -0.437
==========  =====  =====  =====  =====  ========  ===  ======

No failing path starts or ends at an SRAM.

============  =========  ======  ====================================  ==========================
main cause    endpoints  worst   worst endpoint                        second causes
============  =========  ======  ====================================  ==========================
long net      47         -0.437  ``u_estimate.g_lane[5]``              skew 33, scan setup 14
                                 ``.u_lane.product[31]``
clock skew    79         -0.397  ``u_cluster.g_slot[1]``               scan setup 36, logic 14,
                                 ``.u_slot.in_window``                 long net 3, none 26
logic depth   21         -0.345  ``u_estimate.g_lane[4]``              skew 10, none 11
                                 ``.u_lane.corr_reg[22]``
reset         5          -0.202  ``u_estimate.event_word_reg[58]``     skew 5
scan setup    20         -0.131  ``u_estimate.g_lane[7]``              skew 17, logic 3
                                 ``.u_lane.corr_reg[21]``
============  =========  ======  ====================================  ==========================

Loops and feed-forward paths:

==========  ============  ===================================  =========  ======  ==========
unit        part          loop                                 endpoints  worst   from a
                                                                                  setting
==========  ============  ===================================  =========  ======  ==========
u_cluster   in loop       cluster slot match, open and insert  21         -0.397  0
u_cluster   feed-forward                                       3          -0.090  0
u_estimate  feed-forward                                       113        -0.437  0
u_merge     in loop       merge selection and refill           14         -0.258  6
u_merge     leaves loop   merge selection and refill           10         -0.330  0
u_merge     in loop       reorder insertion and release        6          -0.070  0
u_merge     feed-forward                                       3          -0.198  2
u_regs      in loop       temperature term accumulator         2          -0.060  0
==========  ============  ===================================  =========  ======  ==========

Every failing endpoint by register group, bit indices dropped, worst first (the ``u_cg_spare``
row is the clock gate's enable):

==================================================  =====  ======  ==========================================  ============
register group                                      count  worst   main cause                                  loop
==================================================  =====  ======  ==========================================  ============
``u_estimate.g_lane[].u_lane.product[]``            27     -0.437  long net 24, skew 3                         feed-forward
``u_cluster.g_slot[].u_slot.in_window``             4      -0.397  skew                                        in loop
``u_estimate.g_divide[].u_divide.quotient_out[]``   2      -0.375  skew 1, scan setup 1                        feed-forward
``u_estimate.g_divide[].u_divide.remainder_out[]``  27     -0.375  logic 13, skew 10, scan setup 4             feed-forward
``u_cluster.g_slot[].u_slot.due``                   4      -0.365  skew                                        in loop
``u_estimate.g_lane[].u_lane.corr_reg[]``           31     -0.345  skew 11, scan setup 9, logic 7, long net 4  feed-forward
``u_merge.pop_channel[]``                           5      -0.330  long net                                    leaves loop
``u_estimate.partial_ll_reg[]``                     4      -0.323  skew                                        feed-forward
``u_estimate.partial_lh_reg[]``                     5      -0.305  skew                                        feed-forward
``u_merge.pop_hit``                                 1      -0.258  skew                                        in loop
``u_cluster.g_slot[].u_slot.earlier``               4      -0.250  skew                                        in loop
``u_estimate.product_reg[]``                        3      -0.238  skew                                        feed-forward
``u_merge.hit_popped[]``                            1      -0.229  long net                                    leaves loop
``u_estimate.event_word_reg[]``                     5      -0.202  reset                                       feed-forward
``u_merge.g_link[].u_link.head_time[]``             5      -0.200  skew 4, scan setup 1                        in loop
``u_merge.word_threshold[]``                        1      -0.198  logic                                       feed-forward
``u_merge.g_link[].u_link.u_cg_spare.u_cg``         3      -0.174  skew                                        leaves loop
``u_cluster.beat_due_time[]``                       3      -0.132  skew                                        in loop
``u_estimate.remainder_weight_reg[]``               1      -0.130  long net                                    feed-forward
``u_merge.word_corrected[]``                        1      -0.129  long net                                    feed-forward
``u_merge.base_last[]``                             7      -0.111  skew                                        in loop
``u_estimate.half_sum_reg[][]``                     3      -0.107  scan setup                                  feed-forward
``u_cluster.close_tot[]``                           3      -0.090  long net                                    feed-forward
``u_merge.g_link[].u_link.spare_time[]``            1      -0.088  skew                                        feed-forward
``u_merge.g_link[].u_link.wrap[]``                  1      -0.077  skew                                        in loop
``u_merge.u_reorder.entry[][]``                     6      -0.070  skew                                        in loop
``u_estimate.quotient_weight_reg[]``                1      -0.067  long net                                    feed-forward
``u_estimate.weight_sum_reg[]``                     1      -0.065  long net                                    feed-forward
``u_regs.u_temp_term.accumulator_reg[]``            2      -0.060  scan setup                                  in loop
``u_estimate.time_fetch_reg[]``                     1      -0.059  long net                                    feed-forward
``u_estimate.partial_hh_reg[]``                     1      -0.041  skew                                        feed-forward
``u_merge.pop_tot[]``                               1      -0.038  skew                                        leaves loop
``u_estimate.sum_sum2_reg[]``                       1      -0.034  skew                                        feed-forward
``u_cluster.g_slot[].u_slot.energy[]``              5      -0.023  long net                                    in loop
``u_cluster.g_slot[].u_slot.entry_offset[][]``      1      -0.005  skew                                        in loop
==================================================  =====  ======  ==========================================  ============

Where the time goes
-------------------

- Clock skew is the largest cause. 153 of the 172 paths pay more than 0.1 ns of skew after the
  reconvergence credit, and 110 would meet with equal launch and capture latency. 119 of those
  153 run between registers behind two different clock gates, where the capture branch
  arrives 0.29 to 0.60 ns (median 0.42 ns) before the launch branch (the estimator's
  ``g_gate`` groups, the merge's ``u_cg_head`` against ``u_cg_pop``).
- Long nets and weak drivers appear on 59 paths. The worst is ``rebuffer11061``, a
  ``sg13g2_buf_2`` driving 0.166 pF in 0.50 ns on lane 5's product, and the merge's
  ``pop_channel`` paths carry two cells of 0.42 and 0.46 ns.
- Logic alone rarely decides. The failing paths have 14 to 34 logic cells, and logic depth
  is the main cause only on 13 divider remainders, 7 lane corrections and the merge's
  ``word_threshold``.
- The scan flop's setup decides 20 paths that fail by less than 0.15 ns.
- Recovery fails at five bits of ``u_estimate.event_word_reg`` (54, 56 and 58 to 60). The
  reset leaves ``u_rst_core_pipe.stage2_reg`` through its mux and 32 buffers in series
  (5.52 ns), and the capture clock behind ``u_estimate.g_gate[10]`` is 0.26 ns earlier than
  the launch.
- The estimator's 113 endpoints are all feed-forward (lanes, divider, partial products and the
  event word). Of the 21 cluster endpoints in the slot loop, 15 start at the reorder stage's
  ``hit_valid``, 5 at slot 3's ``busy`` and one at ``photons_needed``, and 16 fail on skew.
  The three merge spare gates (``u_cg_spare``) leave the selection loop by the rule, but their
  enable is the pop decision and the refill must follow the pop in the same cycle, so they
  close with the loop.
- The output FIFO's credit meets by 50 ps at ``u_out_fifo.free_reg[6]`` (it fails by 24 ps with
  the flow's extraction).
- Eight merge endpoints start at settings, seven at ``CTRL.link_enable``
  (``u_regs.u_ctrl.value_reg[9]``) and one at ``MIN_SKEW``. The specification does not limit
  when these are written, so they stay single-cycle paths.

Worst paths
-----------

Selected lines of each class's worst path, from the flow's timer with sign-off's SPEF
(fanout, cap in pF, slew, delay and time in ns). Long net or weak driver, with skew second:

.. code-block:: text

     1    0.0042    0.0477    0.1500    2.1723 ^ u_estimate.g_gate[2].u_cg.u_cg/GCLK (sg13g2_slgcp_1)
                    0.0630    0.0023    3.2840 ^ u_estimate.g_lane[5].u_lane.weight_reg[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2    0.1659    0.5321    0.5008    6.4797 ^ rebuffer11061/X (sg13g2_buf_2)
                                        9.2089   data arrival time
     1    0.0046    0.0500    0.1452    7.9561 ^ u_estimate.g_gate[3].u_cg.u_cg/GCLK (sg13g2_slgcp_1)
                    0.0582    0.0010    9.0947 ^ u_estimate.g_lane[5].u_lane.product[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.2066    9.1133   clock reconvergence pessimism
                             -0.3423    8.7709   library setup time
                                       -0.4380   slack (VIOLATED)

Clock skew, in the cluster slot loop:

.. code-block:: text

                    0.0608    0.0017    3.2817 ^ u_merge.u_reorder.hit_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                        8.9936   data arrival time
                    0.0679    0.0011    8.9727 ^ u_cluster.g_slot[1].u_slot.in_window$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                              0.1536    8.9383   clock reconvergence pessimism
                             -0.3414    8.5969   library setup time
                                       -0.3967   slack (VIOLATED)

Logic depth, with 27 logic cells and 4 repeaters after the startpoint, and skew second:

.. code-block:: text

     1    0.0232    0.1587    0.2444    2.3490 ^ u_estimate.g_gate[1].u_cg.u_cg/GCLK (sg13g2_slgcp_1)
     6    0.0429    0.1592    0.4786    3.6962 v u_estimate.tot_table_reg[27]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                                        9.0958   data arrival time
     1    0.0042    0.0477    0.1357    8.1637 ^ u_estimate.g_gate[2].u_cg.u_cg/GCLK (sg13g2_slgcp_1)
                    0.0666    0.0050    9.0848 ^ u_estimate.g_lane[4].u_lane.corr_reg[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.2194    9.1161   clock reconvergence pessimism
                             -0.3659    8.7503   library setup time
                                       -0.3456   slack (VIOLATED)

Reset recovery, through the mux and 32 buffers in all:

.. code-block:: text

                    0.0593    0.0018    3.2442 ^ u_rst_core_pipe.stage2_reg$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     2    0.0196    0.0874    0.2099    3.9581 ^ u_rst_core_pipe.u_mux/X (sg13g2_mux2_2)
                                        9.1433   data arrival time
     1    0.0069    0.0630    0.1541    8.1994 ^ u_estimate.g_gate[10].u_cg.u_cg/GCLK (sg13g2_slgcp_1)
                    0.0633    0.0006    9.2301 ^ u_estimate.event_word_reg[58]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              0.1259    9.1680   clock reconvergence pessimism
                             -0.2294    8.9386   library recovery time
                                       -0.2048   slack (VIOLATED)

Scan flop setup, with skew second:

.. code-block:: text

                    0.0628    0.0045    3.2423 ^ u_estimate.walk_reg[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                        8.9626   data arrival time
                    0.0590    0.0013    9.1433 ^ u_estimate.g_lane[7].u_lane.corr_reg[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.2194    9.1747   clock reconvergence pessimism
                             -0.3439    8.8308   library setup time
                                       -0.1318   slack (VIOLATED)

Commands
--------

The build folder ``build/r14_160`` has ``route`` linked to ``build/final16/route`` and
``signoff/full`` linked to sign-off's slack run at the grade. ``flow/endpoint_causes.tcl``
runs in the place-and-route tool (``$PNR_RUN`` below stands for the make include's
``PNR_RUN``), and reads ``slow.spef`` from ``SPEF_DIR``.

.. code-block:: text

   GRADE_SDC=$PWD/constraints/grade_160.sdc make BUILD=build/r14_160 \
     -o build/r14_160/route/chervil_ctp.def correlation
   ROUTE_DB=build/r14_160/route/chervil_ctp.odb SPEF_DIR=build/r14_160/signoff_spef \
     OUT_DIR=build/r14_160/causes_so GRADE_SDC=$PWD/constraints/grade_160.sdc \
     $PNR_RUN flow/endpoint_causes.tcl
   python3 flow/endpoint_causes.py build/r14_160/causes_so \
     --signoff build/r14_160/signoff/full/timing/func/slow_1p08V_125C/sta.tsv

``build/r14_160/signoff_spef/slow.spef`` is a link to sign-off's slow SPEF. With
``SPEF_DIR=build/r14_160/correlation/func`` the same commands give the first column of the
table above. The Tcl writes ``failing_paths.rpt`` and ``failing_loops.tsv``, and the Python
writes ``causes.tsv`` (one row per endpoint with every score) and prints the three tables.

Not checked
-----------

- The scores are rules of thumb, and a path near a threshold can change class. With the flow's
  own extraction the 172 endpoints split 24, 90, 48, 5 and 5 (logic depth, skew, long net,
  scan setup, reset), against 21, 79, 47, 20 and 5 above, mostly because the flow's deficits
  are larger.
- The loop test follows combinational paths and clock gate enables within one cycle only. A
  loop through a second register, or through an SRAM, is not found.
- Shift mode and the fast corner were not sorted, since sign-off passes them at the grade.
- Each endpoint is judged by its worst path. A second path to the same endpoint with another
  cause is not counted.

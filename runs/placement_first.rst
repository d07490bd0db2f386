First placement
===============

This is the first placement of the complete RTL, with ``EVENT_SLOTS`` = 8. The flow ran
synthesis, floorplan with scan flops and power grid, timing-driven global placement, scan
stitching, repair and detailed placement, all at 4 threads. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV derates and 3% setup uncertainty from ``constraints/func.sdc``,
with ideal clocks and placement parasitics.

Figures
-------

==========================  =====================================================
Die                         2,400 x 2,400 um (22 pads of 80 um per edge)
Core                        1,699.20 x 1,697.22 um at (350.40, 351.54)
Logic cells (synthesis)     45,548 (47,888 cells less 2,330 buffers and 10 ties)
Registers                   8,283, all scan flops in 8 chains of 1,034 to 1,037
Lockup latches              11
Utilization                 60% of the core (placer), 55.6% inside the pads
Setup WNS, TNS (func)       0.000 ns, 0.000 ns (output link apart, see below)
Worst clk_core slack        +0.61 ns
Run time                    synthesis 5 s, floorplan 1 s, placement 12 s,
                            equivalence 7 s, early sign-off 39 s
==========================  =====================================================

Worst paths
-----------

=======================================  ====================================  ========  ================================
Start                                    End                                   Slack     Dominated by
=======================================  ====================================  ========  ================================
``u_merge.u_reorder.hit_valid``          ``u_cluster.g_slot[7].u_slot.           +0.61    logic, 29 levels (release select,
                                         in_window``                                     20-bit difference, window compare)
``u_estimate.g_lane[7].u_lane.           ``u_estimate.half_sum_reg[1][32]``    -0.69     wire (0.14 pF, 1.8 ns slew) then
product[3]``                                                                   before    a 24-level adder; at least +0.9
                                                                               repair    after ``repair_timing``
``lnk_d_data[0]`` (8.0 ns input delay)   ``u_link_rx_d.data_capture_reg[0]``   +0.19     pad (1.0 ns) and the budget
``u_out_tx.tx_data_reg[7]``              ``out_data[7]`` against ``out_clk``   -3.01     ideal clocks, see below
=======================================  ====================================  ========  ================================

The merge-to-cluster path is the longest logic in the design. It holds at placement, but
setup reads about 0.6 ns worse at global route than after the tree on this kit, so it
should be split in the RTL: register the released hit (time, crystal) once before the
slots compare it. The lane sum in the estimator needed ``repair_timing`` to close. Its
depth comes from adding eight 32-bit products in one stage, so a second register level in
the sum would give it margin.

The output link group is reported apart. With ideal clocks, the 4.5 ns of the forwarded
clock's pad is missing from the capture edge while the data path counts its own pad, so
the -3.0 ns says nothing until the clock tree is built. With both pads counted, the
estimate is about +1.4 ns.

Before and after
----------------

=========================================  ==========  ==========
Step                                       WNS (ns)    TNS (ns)
=========================================  ==========  ==========
Chains ordered by tree alone               -3.91       --
Chains starting at their link's flops      -0.12       -0.13
Scan inputs first on their own capture     0.00        0.00
Supply pads moved clear of the keep-out    -0.69       -2.52
``repair_timing`` after ``repair_design``   0.00        0.00
=========================================  ==========  ==========

The first stitch ordered flops only by tree, so each scan input pad drove a first flop
across the die, and that wire loaded the link inputs. Each chain now starts with the
capture flop of its own scan input and with half of its link's flops. The -0.69 ns came
from a placement change when two supply pads moved, which shows how close the lane sum
is.

Size against EVENT_SLOTS
------------------------

===========  ======  ==========  ===========  =============
Slots        Cells   Registers   Buffers,     Logic cells
                                 ties
===========  ======  ==========  ===========  =============
4            41,775  7,325       1,367        40,408
8            47,888  8,283       2,340        45,548
12           54,396  9,257       2,612        51,784
16           60,796  10,247      3,510        57,286
===========  ======  ==========  ===========  =============

Each slot adds about 1,400 logic cells and 245 registers over a fixed part of about
34,600 cells. At 8 slots the design is 47% over the plan's 31,000 cells, and its cell
area is about 0.78 mm2 against 0.62 mm2.

Not checked
-----------

- Hold, the fast corner, clock trees and routing are not yet run.
- The pad ring and the supply stubs between core ring and pads have not been through the
  kit's DRC deck. The pad order was chosen from a DRC run on pad pairs only.
- The early sign-off verdict is PARTIAL, which is the best that an early run gives.

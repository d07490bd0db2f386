Floorplan on the fixed outline
==============================

The die moved from 2,400 um to the 2,445 um outline fixed at RTL freeze. The pads keep
their edges and order, each edge's 22 pads now 82 um apart with I/O fillers between them,
and the core grows from 1,699.2 um to 1,744.32 x 1,742.58 um. The macros keep the data-flow
arrangement. Each change below was judged at global route, from placement of the netlist at
the R-1, R-7 and R-8 RTL (commit 661e6d7), at 4 threads.

The congestion map was read by region with ``flow/congestion_dump.tcl`` (OpenROAD's global
route of the same DEF with the flow's layers and adjustments, dumped as a gcell table) and
``flow/congestion_regions.py``, which leaves out the gcells under macros. The regions are
the three that were hottest on the map and the routed picture of the first full pass: the
weight table's west corner, the channel from the output FIFOs' west end to the walk table,
and the region between the merge (skew table) and the cluster builder. The figure is the
number of gcells at 90% of their adjusted capacity or more, with the region's mean.

Experiments
-----------

=====================  ===========================================  ========  ========  =================  ==============  ==============
Run                    Change against the first pass's floorplan    Overflow  Setup     Weight table       Output FIFOs    Merge to
                                                                    (edges)   (ns)      west corner        to walk table   cluster
=====================  ===========================================  ========  ========  =================  ==============  ==============
outline_base           outline only, macros kept to their edges     0         +0.458    168 of 1,232,      1 of 1,056,     0 of 3,168,
                                                                                        mean 69.7%         mean 54.7%      mean 55.1%
outline_weight_east    weight table 20 um nearer the east edge      0         +0.454    156 of 1,216       2 of 1,056      9 of 3,168
outline_walk_up        walk table 30 um higher                      0         +0.677    152 of 1,232       3 of 1,244      2 of 3,168
outline_density        placement density 0.5 (was 0.6)              0         +0.479    36 of 1,232,       0 of 1,056,     0 of 3,168,
                                                                                        mean 63.6%         mean 54.7%      mean 52.0%
outline_combined       the three together                           0         +0.631    40 of 1,216        0 of 1,244      2 of 3,168
=====================  ===========================================  ========  ========  =================  ==============  ==============

Setup is the worst slack at the slow corner on global routes, in func. Hold stayed above
+0.069 ns at the fast corner in every run.

The target density is the change that spends the larger core where it is needed. At 0.6 the
placer packs the logic to the same density as on the smaller die and leaves the new room
empty along the south and east edges. At 0.5 the dense middle spreads into it, and the
three regions cool together. Cells take about 40% of the room that the macros leave, so 0.5
still lets the placer cluster each unit. Moving the weight table east on its own did little
for its corner, and moving the walk table up widened its channel without changing the
count, which was already low.

Closure layout
--------------

The first full layout on ``outline_combined`` stopped at two faults, which led to three more changes:

- A TopMetal1 VSS strap straddled the west edge of the monitor keep-out. Cutting the straps
  back at the keep-out left a 0.8 um sliver along the whole core (Min Width). The strap
  offset moves from 20 to 30 um, which puts every strap clear of the keep-out's west and
  south edges on this core, and the grid script now stops on any sliver. It was seen to
  stop with the old offset.
- A VDD pad stub stood 1.1 um from a VDD strap of the same net beside it (Metal Spacing on
  TopMetal1). The stubs now keep the layer's spacing from shapes of their own net that they
  do not overlap, as they did from other nets.
- The estimator channel check failed at 8.7% of other logic, most of it the classifier
  (2,432 um2), which the floorplan places between the tables with the estimator. The check
  now counts both units as the channel's own. With the weight table 20 um from the east
  edge, the monitor interface and the register file also spilled into the channel (3.9%),
  and with it 40 um from the edge one gcell edge went over its adjusted capacity at the
  table's west corner. At 30 um from the edge the channel holds 0.8 to 1.0% of other logic
  and no edge overflows.

The rst_n bound of func mode also ended on the scan bypass input of every reset
synchronizer's mux, which case analysis cuts off in func. On the larger die the wire from
the north pad to the system domain's synchronizer missed that bound by 0.54 ns at the bypass
input while the registers' clears met it, so the bound now ends at the registers' clears.

Result
------

The kept floorplan is ``outline_combined`` with the weight table 30 um from the east edge
(``outline_weight_30`` at global route: no overflow, setup +0.711 ns, hold +0.094 ns), the strap offset of
30 um and the stub spacing fix (``make BUILD=build/close route``):

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Global route               0 edges over adjusted capacity
Setup, global route        +0.711 ns (slow)
Hold, global route         +0.094 ns (fast)
Detailed route             0 markers, 0 antenna violations
Setup, extracted           +0.016 ns (slow), output link +2.409 ns
Hold, extracted            +0.082 ns (fast), output link +2.194 ns
Shift, extracted           setup +3.629 ns, hold +0.260 ns (slow), +0.082 ns (fast)
Estimator channel          392 um2 of other logic (0.8%)
=========================  ==========================================

The tightest func setup endpoints after routing are the rst_n bound into the SPI output
register's clear (+0.04 ns) and link A's capture registers (+0.03 ns), both on the flow's
own extraction, which counts the bond pads' load on the input ports.

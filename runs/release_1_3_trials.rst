Release 1.3 trials: north strip region and clock tree settings
==============================================================

These runs took the whole flow on the current RTL (``ECO=``) to placement, the clock trees and
global route, in build folders ``build/n1`` (current RTL) and ``build/n1f`` (release 1.1's
RTL, the ``age_order_tie`` fault patch), at commit 4eed466 with the changes named below. All
but the first placement on the current RTL also had the monitor bounds taken out of the
constraints (05978c2, reverted by f0b2e04). None of them is in the release flow yet.

North strip region
------------------

On the current RTL the placer pulls the register file, the SPI slave and the monitor
interface into the estimator channel (run ``newflow_1_2``: 29.4% other logic, 8,795 um2 of it
``u_regs``). In release 1.1's placement the same units lie west of the weight table, between
x = 667 and 1,147 um and y = 1,172 and 1,746 um (5th to 95th percentile), next to the SPI pads
on the north edge. We held them with an inclusive placement region of two boxes, a block
560 um wide west of the weight table from y = 1,500 um to the core's top, and the strip
above the weight table up to the monitor's keep-out. The change is kept as
``runs/trials/north_strip_region.patch`` against ``flow/floorplan.tcl``.

==================  ===============  ===================  =======================
netlist             channel check    placed setup (slow)  global route overflow
==================  ===============  ===================  =======================
current RTL         0.9% (615 um2)   +0.163 ns            203 markers
release 1.1's RTL   0.9% (650 um2)   +0.221 ns            34 markers
release 1.1, no     0.0%             (release 1.1)        0 markers
region (base)
==================  ===============  ===================  =======================

A second trial on the current RTL started the west block at y = 1,150 um, where release 1.1
put the units' lower edge (build folder ``exp/ebuild``): channel 0.6% (452 um2), global route
setup +0.246 ns, and 132 overflow markers. The hotspot at the west mouth of the output FIFOs'
channel is gone, and what is left lies at that channel's east end by the transmitter
(x = 2,000 to 2,100 um, y = 900 to 1,100 um) and between FIFOs C and D, where no unit of the
region lies.

For comparison, the current RTL without the region, with the channel check set aside in a
scratch copy (build folder ``exp/fbuild``), places 29.5% other logic in the channel and
global-routes with 0 overflow markers. The overflow therefore comes from the region, which
moves other logic into the channels at the output FIFOs and between the link FIFOs.

The region holds the channel with both netlists, but global routing then overflows. With
the current RTL the overflow lies at the west mouth of the output FIFOs' shared channel
(x = 1,300 to 1,500 um, y = 1,100 um), at its east end by the transmitter, and in the 40 um
channel between link FIFOs C and D. With release 1.1's RTL it lies only between FIFOs C and D
and in the southwest corner, with ``u_cluster`` nets. We have not yet found why a region in
the north moves the congestion to the south, so the region is not in the flow.

Clock tree settings
-------------------

On the current RTL's placement (``build/n1/place``) we built the trees four ways. The
figures are the tree stage's own, on the flow's estimated wires, which read the trees later
than sign-off does (see the correlation record of release 1.2), and the clock power is the
timer's estimate at slow with clock activity alone. They rank the settings, and give no
figure for the targets.

==========================  =======  ======  ========  ==============  =====  =======  ========
setting                     buffers  levels  wire mm   clk_core mean   skew   clock    setup
                                                       (slow, ns)      (ns)   mW       (ns)
==========================  =======  ======  ========  ==============  =====  =======  ========
as released (a)             2,106    29      296.2     4.015           0.827  12.7     +0.198
cluster diameter 60 um (b)  3,340    28      300.5     4.222           0.864  11.8     +0.179
buffers 400 um apart (c)    1,837    24      295.4     3.722           0.971  12.0     +0.052
skew limit 0.4 ns (d)       2,188    29      282.9     3.384           0.681  11.1     +0.384
==========================  =======  ======  ========  ==============  =====  =======  ========

The skew limit of 0.15 ns makes the tree builder hold back 400 ps for routing and balance the
gated branches with chains of small buffers. At 0.4 ns the tree is 0.63 ns shorter, its clock
power 13% lower and its skew lower too. A wider buffer spacing takes five levels out of the
trunk. These two are the first settings for the next layout, once the flow's extraction
agrees with sign-off's.

Region sized from its members (release flow)
---------------------------------------------

The north-strip region above held about 0.56 mm2, far more than its units need, and the
congestion map of its global route (build ``exp/ebuild``) showed the reason for the overflow
elsewhere: the region itself was lightly used, while the placer kept every other cell out of
it and packed them tighter around. The region in the flow is therefore one square, centred
at x = 880 um, y = 1,440 um, where the units' registers lay in release 1.1's layout (their
mean), and sized from its members' area at the placement density of 0.5. These runs are at
commit 2cbf1fc's flow with the changes named, in build folders ``t1``, ``t1f``, ``t2`` and
``t2f`` (``f``: release 1.1's RTL through the ``age_order_tie`` fault patch), to global route.

=========================  =========  ============  ===========  =======  ========  =========
region                     netlist    members       box          channel  global    setup at
                                                                 check    route     global
                                                                          overflow  route (ns)
=========================  =========  ============  ===========  =======  ========  =========
registers only (t1)        current    1,052 cells,  364 um       0.6%     10        +0.569
                                      66,255 um2
registers only (t1f)       1.1        1,052 cells   364 um       0.6%     2         --
registers and their        current    5,114 cells,  454 um       0.7%     1         +0.391
logic (t2)                            103,281 um2
registers and their        1.1        5,126 cells   455 um       0.7%     0         +0.597
logic (t2f)
=========================  =========  ============  ===========  =======  ========  =========

With the registers alone the box overflowed at its own west and east edges (x = 698 and
1,062 um), on the counters' nets, whose logic lay outside it. The group now takes every
gate whose fan-out reaches only these units, as the channel check counts a unit's cells.
The one marker left on the current RTL (t2) lies at the southwest corner of the low output
FIFO (x = 1,368 um, y = 986 um), among clock nets. The release netlist, with the clock gates
of the power work, is judged in its own run.

The first whole run of t2f stopped in the repair after detailed routing, with an internal
error of the place-and-route tool while it sited buffers (see ``tools/README.rst``). The
region is now removed after placement, and t2f then routed with 0 markers.

Flow timing against sign-off on the new layout
----------------------------------------------

On t2f's routed layout (release 1.1's netlist, the flow of c153e27) the flow's last report
and sign-off's ``--only timing`` run agree:

================================  ========  =========
figure (func)                     flow      sign-off
================================  ========  =========
worst setup at slow (ns)          +0.534    +0.626
worst hold at fast (ns)           +0.080    +0.079
clk_core mean insertion, slow     2.880     2.868
clk_core skew, slow               0.835     0.818
================================  ========  =========

Before the second repair the flow read +0.300 ns of setup on sign-off's parasitics; the repair
on those figures, with 1,001 buffers and 652 resized cells, brought it to +0.534. The tree
stage's estimate of the clk_core mean was 2.949 ns, 2.4% over the routed figure.

Without the port nets emptied, the route stage's last report kept the first repair's 1.85 pF
on every port net and read ``rst_n``'s bound as missed by 0.304 ns. Emptied, as sign-off does,
the same paths pass.

Clock tree skew
---------------

clk_core's mean insertion is 1.7 ns below release 1.2's, but its skew is 0.82 ns against
0.44 ns. The late registers are behind the estimator's gates and in the merge, the early ones
in link FIFO A and the register file. Three attempts:

- Skew limits on the current RTL's placement (t2). 0.2, 0.3 and 0.4 ns give the same tree:
  3.011/3.147/3.445 ns at the tree stage, skew 0.434 ns. 0.1 and 0.15 ns give a longer tree
  with more skew: 3.921/4.152/4.627 ns, skew 0.706 ns.
- The tree builder's own report (CTS-0912) counts 554 ps of skew and 158 ps more for routing,
  and says that this passes the limit. The limit does not bound the spread that sign-off
  measures.
- The routed tree repair of the place-and-route tool, asked for 0.3 ns, measured 3.1 ns on
  clk_core: it counts the SRAM clock pins, which the flow clocks 0.8 ns early on purpose, and
  the clock gates. It undid its round.
- The tree builder's data-path skew turned off (``-useful_skew 0``, and ``-may_skew 0`` too) on
  the gated RTL's placement (t3): 641.7 ps of skew by its own count, against 575.8 ps with
  the defaults.
- Late branches moved to earlier taps after the tree (a scratch change of the tree stage, not
  in the flow): each clock gate or leaf buffer of clk_core whose latest register lay over
  0.18 ns beyond the registers' mean was hung on an earlier net of the ungated tree, as the
  flow hangs the SRAM clock pins. 314 branches moved, and the spread at the tree stage grew
  from 0.581 to 1.610 ns (2.450/3.008/4.059 ns), with setup falling from +0.286 to +0.133 ns:
  moving one branch changes the load and the arrival of the tap that others were judged
  against, so a single pass does not converge.

Monitor bounds (U-5)
--------------------

Sign-off's timer warns 46 times in each functional session that the monitor's output pins
are not valid start points (STA-1554). A report on release 1.2's routed layout
(``report_checks -to`` the ready synchronizer's first stage) shows that the path is timed all
the same, in the path delay group against the 7.0 ns bound (slack 6.07 ns). Each form without
the warning was tried:

=======================================  ==========================================================
form                                     result
=======================================  ==========================================================
``-through`` the pins                    no warning; no path matches, the first stage is untimed
``-from [get_cells u_tpmon]``            no warning; no path matches
``set_input_delay`` on the pins, on a    no warning and the bound holds; sign-off's sdc check
virtual clock, ``-from`` that clock      fails (no_help: an input delay on an inner pin)
lines taken out (05978c2)                sign-off's constrained check fails
=======================================  ==========================================================

The lines stay, and the constraints say why.

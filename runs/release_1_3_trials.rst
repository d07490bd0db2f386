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

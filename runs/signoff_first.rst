First sign-off
==============

This is the first whole sign-off of the routed chip: ``make BUILD=build/flow3 signoff``, which
runs ``signoff run signoff/chervil_ctp.toml -D build=build/flow3`` on the synthesized netlist,
the routed DEF, a database written from that DEF by OpenROAD, and the filled GDS with its seal
ring. Both modes (func and shift) are timed at the slow, typical and fast corners. The RTL is
that of commit 080e56d, with ``EVENT_SLOTS`` = 4 and a reorder stage of 16 entries (49,771
cells after synthesis).

Supply structures
-----------------

The first routing left 2,852 router markers, all on supply shapes drawn by the power grid
script. ``flow/pdn.tcl`` now draws them as follows:

- The AVDD and AVSS via stacks are single generated vias (Via3, Via4 and TopVia1 arrays) in
  place of rows of single cuts, since the kit wants two cuts or more on metal over 1.4 um wide.
- The TopMetal1 wire of each analog rail turns above the monitor, so that below the macro's
  top edge it is no wider than the monitor's pin and keeps clear of its obstruction.
- The bond pads of the analog pads are joined to AVDD and AVSS. The pad cell's ``pad`` pin
  abuts its bond pad, so a bond pad on no net is a short in the router's check and an open in
  LVS.
- Each VDD and VSS pad stub (60 um) is drawn on both top layers, cut back by the layer's
  spacing from every shape of another net (the other ring, the straps and the grid's own pad
  fingers), and joined by TopVia2 arrays only where both layers of its net meet and no other
  cut is near.

=====================================  ==========  ==========
Router markers                         Before      After
=====================================  ==========  ==========
Minimum cut, AVDD and AVSS stacks      2,710       0
TopVia2 cut spacing, VSS stubs         104         0
Spacing, width, shorts on TopMetal     24          0
AVDD and AVSS to bond pads, monitor    14          0
Total                                  2,852       0
=====================================  ==========  ==========

On the RTL before the reorder change the same route met setup by +0.237 ns and hold by
+0.081 ns on extracted wires, with no overflow and no marker (run ``supply_clean``).

The stub width moves the global route. With 50 um stubs one gcell edge at the weight table's
corner went over its adjusted capacity (with free tracks left, as before), and
``flow/route.tcl`` stops there. With 40 or 60 um stubs it did not. The reorder change brings
the edge back (one edge at first, three after repair, all with free tracks), so the signed-off
database was routed by a copy of the route script that goes on past such edges. The detailed
route then had no marker on any net.

Fill and seal ring
------------------

``flow/gds.py`` streams the routed DEF with the platform's layer map and LEF, and fills the
cells from the kit's GDS (cells, pads, bond pads and memories). The monitor stays an empty
cell, since it is a black box. ``flow/fill.py`` then fills the die in one piece, on grids, and
the kit's ``sealring.py`` adds the seal ring to the design's top cell. Fill keeps 50 um from the
die edge, 5 um from bond pads and passivation, and out of the monitor's keep-out. The device
fill pairs an Activ box with a gate poly box across it (0.2 um past each side), because the
open area outside the cells is too small for the two side by side at 1.1 um.

Each step takes about this long on one thread: stream 10 s, fill 6.5 min (10 min with the
second passes below, most of it in flattening the lower metals), seal ring 5 s, OpenROAD
database 4 s.

Density of the first GDS, by the same windows as the kit's deck (800 um, 400 um steps):

===========  ===========  ==========  ==============  ============
Layer        Without      Filled      Lowest window   Rule
             fill                                     (global)
===========  ===========  ==========  ==============  ============
Activ        32.5%        38.0%       34.7%           35 to 55%
GatPoly      11.3%        15.8%       12.9%           15% or more
Metal1       29.1%        36.9%       32.4%           35 to 60%
Metal2       20.2%        30.3%       20.7%           35 to 60%
Metal3       37.5%        44.4%       17.1%           35 to 60%
Metal4       36.8%        44.9%       18.0%           35 to 60%
Metal5       32.6%        43.8%       17.4%           35 to 60%
TopMetal1    34.3%        44.7%       27.3%           25 to 70%
TopMetal2    28.5%        39.4%       27.4%           25 to 70%
===========  ===========  ==========  ==============  ============

Metal2 misses its global density, and Metal2 to Metal5 miss the 25% that the kit asks of
every window in windows over the southwest and middle of the core, where the first fill could
not reach between the wires. The fill script now fills Metal3 to Metal5 a second time with
1.6 um boxes, and fills what is left of Metal2 whole, cut by slots into pieces of 4 um at most.

Sign-off results
----------------

The run took 28 minutes with ``-j 4`` (``patience`` = 3), the decks about 20 of them. Its
verdict:

.. code-block:: text

   SIGNOFF FAIL chervil_ctp (not signed off): 17 passed; failed: bench, coverage, mutants,
   gatesim, structure, crossings, routing, power, ir, drc, slack, clocks, record

Every layout check that reads the supply passed: grid (15 items, with the pads as sources),
placement, macros, antenna, parasitics, electrical, corners and LVS (22 items). DRC found no
marker but density, and the router's checker none (``router_violations`` = 0). The 1,005
markers where a bond pad meets its I/O cell (Pad.fR) are the kit's and not counted. No supply
pad broke a rule where it abuts another pad, so no I/O filler was needed.

=====================  ==========  ==========  ==========
Func slack (ns)        Slow        Typical     Fast
=====================  ==========  ==========  ==========
Setup                  +0.353      +1.480      +1.544
Hold                   +0.268      +0.158      +0.079
=====================  ==========  ==========  ==========

Failing items and what lies behind them:

- ``routing:top_layer``: 68 signal ports stand on TopMetal2, where the pad placer puts the
  bond pad's pin. The floorplan now moves each signal port onto the bond pad's Metal5, and
  keeps the supply ports on TopMetal2.
- ``drc:rule/M2.j`` (Metal2 at 30.3% globally) and ``drc:rule/M2Fil.h``, ``M3Fil.h``,
  ``M4Fil.h``, ``M5Fil.h`` (5, 7, 6 and 9 windows under 25%): see the density table above.
- ``slack``: shift mode only. Hold misses by 3.337 ns at the slow corner (7,338 of 26,234
  endpoints, from the link data inputs and ``scan_en`` with an input delay of 0), recovery
  from ``rst_n`` by 0.503 ns and ``spi_miso`` setup by 1.538 ns. The flow repairs hold in func
  alone.
- ``clocks:port_skew``: the nine capture registers of links A, C and D lead their port
  registers' mean by 0.60 to 0.94 ns against 0.5 ns. That is the capture branch that the tree
  script builds on purpose.
- ``power`` and ``ir`` could not run. Sign-off's flat bench does not build, because the analog
  pad's Liberty gives its inout ``pad`` the function ``(pad)``, which becomes ``x = x``. The
  same stops ``gatesim:final/build``. The project's ``analog-supply`` check gives 1.14 ohm and
  1.71 mV on each analog rail against 12 mV.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim:synth``: the directed run ``dr02_skew``
  fails on the RTL (opposite skews: 4 expected, 4 captured, 0 missing).
- ``structure:latch``: the 11 scan lockup latches are not listed under ``[[allow]]``.
- ``crossings:unlisted``: 366 crossings in func and 2,774 in shift have no ``[[crossing]]``
  entry.
- ``record``: ``runs/signoff.csv`` had no row yet.

The project's ``analog-supply`` check also counts the analog bond pads on AVDD and AVSS as a
fault. They must be on those nets for the router's check and for LVS.

Second round
------------

The second round is built from commit 9a70eed (``EVENT_SLOTS`` = 4, reorder stage of 8
entries, 41,775 cells after synthesis), with the signal ports on Metal5 and the fuller metal
fill. Its global route again had one edge over its adjusted capacity with free tracks left, and
was routed past it. The detailed route has no marker, and meets setup by +0.005 ns and hold by
+0.085 ns on extracted wires. The whole sign-off runs on it again with ``--record``, which
writes ``runs/signoff.csv``.

Before the fill went in, its second passes were measured on the first round's stream, by the
same windows: Metal2 35.0% globally and 32.5% in its lowest window, Metal3 22.7% and Metal4
25.1% in theirs. Metal4 now gets the whole-area pass as well as Metal2 and Metal3.

Not checked
-----------

- Flat timing across levels does not apply: the design is one flat level, and the monitor is
  a black box timed by its own Liberty views.
- With ``[decks] extra_rules = false`` the kit's extra deck (latch-up and the fill shapes' own
  width and spacing rules) does not run. The notes allow that over 10,000 cells.
- The monitor has no layout. Its pins stand in for it in DRC and LVS.

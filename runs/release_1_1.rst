Release 1.1
===========

Release 1.1 changes the layout and the views only. The fill and the supply pad stubs are
redrawn so that the GDS is clean under the kit's whole DRC deck, extra rules included, and
the whole sign-off now runs that deck. ``AVDD`` and ``AVSS`` have ports, the hand-off SDC
views are checked, the constraints stand alone, and the testbench catches the two mutants
that survived release 1.0. The RTL, the synthesized netlist and the timing intent of the
constraints are those of release 1.0.

The closing run is one ``make BUILD=build/final signoff SIGNOFF_OPTIONS=--record`` from an
empty build folder at commit 9a8e473, which renewed ``runs/signoff.csv``, followed by the
project's own checks, ``make handoff`` with its checks, and the release run
``signoff run signoff/chervil_ctp.toml -D build=build/final --release``. Layout and sign-off
ran at 4 threads.

Verdict
-------

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 1445 s
   PASS  slack        42 of 42 items passed, 1784 s
   PASS  gatesim      24 of 24 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 2071 s
   PASS  drc          3 of 3 items passed, 3002 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS chervil_ctp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 23 checks passed as well, and ``signoff/pending`` is empty. The ``make`` took 71
minutes from the empty folder, the project's checks included, and the drc check, the
longest, 50 minutes. Its drc check ran 863 KLayout rules
(591 in release 1.0, without the extra rules): the extra deck in six parts beside the main
deck and the density deck, each part ending with ``Number of DRC errors for maximum rule
set: 0``. The 1,005 Pad.fR markers where a bond pad meets its I/O cell are inside the kit's
black boxes and not counted, as in release 1.0.

The project's own checks followed in the same ``make signoff``. Scan shift, four-state,
monitor skew and utilization passed, and every failing case failed as it must, but
``analog-supply`` failed: it still required that ``AVDD`` and ``AVSS`` have no port. The
check now requires each rail's own supply port and nothing else (commit 0ee7722). It fails
on release 1.0's layout, which has no such port, and on its AVDD-on-VDD case, and
``make BUILD=build/final checks checks-bad`` on the same build then passed:

.. code-block:: text

   scan_shift: 8 chains, 7331 flops, 11 lockup latches, ..., 14688 bits compared, 0 mismatches, PASS
   four_state: 22 control outputs, 4100 samples ..., 0 outputs ever unknown, PASS
   monitor_skew: worst data after ready, slow 0.694 ns (u_tpmon/temp[5]), fast 0.254 ns, PASS
   analog_supply: AVDD 1.21 ohm 1.82 mV, AVSS 1.20 ohm 1.81 mV, limit 12.0 mV, 0 faults, PASS
   utilization: 55.1% of 3039617 um2 core, 52553 cells, ..., limit 70%, PASS

with every failing case failing as it must.

Then ``make BUILD=build/final handoff handoff-check handoff-check-bad monitor-views
monitor-views-bad`` gave:

.. code-block:: text

   handoff_ports: 88 pads, 68 signal ports ..., 3 timing views and 2 netlists, 0 mismatches, PASS
   handoff_timing: 110 figures at 3 corners, worst difference 0.0093 ns, ..., PASS
   handoff_constraints: 6 sessions of 2 modes at 3 corners, worst difference 0.000000 ns, ..., PASS
   monitor_views: 27 pins against the specification, the DEF and the GDS, ..., PASS

and each failing case was rejected as it must be. The abstract has 74 pins, and the netlist
with supply pins has ``AVDD`` and ``AVSS`` as ports.

The release run on the same build gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1133 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chervil_ctp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its drc ran the 591 rules of the main deck with density, so the extra rules are checked
only by the closing run above.

Fill
----

The free-area pass of the fill script used to fill what the grids left with whole pieces,
cut by slots and opened to the 1.0 um filler width, and then clipped back to the free
area. The clip brought back jogs under 1.0 um, and no space was kept between pieces beyond
the slots. The pass now lays rectangles only, from 4 x 4 um down to 1 x 1 um, largest
first, each wholly inside the free area and at least 0.42 um from every other piece. A box
that lands closer than that to a box of a neighbouring free polygon is dropped. The pass
runs on Metal1 to Metal5 in place of the fine 1.6 um grid, and keeps 1.0 um from TRANS.
Every piece therefore keeps the filler width and space by construction.

On the release 1.0 layout the kit's extra deck, run on the fill layers alone, gives these
counts, the same as the whole deck gave on release 1.0's GDS:

===========  ===================  =====================
Rule         release 1.0 fill     release 1.1 fill
===========  ===================  =====================
M2Fil.a1     1,476                0
M2Fil.b      742                  0
M3Fil.a1     578                  0
M3Fil.b      288                  0
M4Fil.a1     267                  0
M4Fil.b      95                   0
===========  ===================  =====================

The fill takes 7.3 minutes instead of 10.8.

Supply pad stubs
----------------

The twelve VDD and VSS pad stubs were solid, 60 um wide, on TopMetal1 and TopMetal2, and
the kit asks for slits in metal wider than 30 um (Slt.c.TM1, Slt.c.TM2, 9 markers). Each
stub is now three fingers of 20 um, 2.5 um apart, which is the same 60 um of metal. Where a
strap or the ring of the same net reaches into a gap between fingers, the gap is closed
along it (39 places), since the far finger would otherwise stand closer than the spacing
to it. The first routing of the fingers, without that, left three such same-net spacing
markers on TopMetal1. The kit's maximal deck on the top metals of the streamed layout found 9 slit
markers with solid stubs and none with fingers.

The first try drew the fingers in the power grid script at the floorplan
(run ``stubs_floorplan``). Placement and clock trees came out the same as release 1.0, but
the global router's guide did not, and after routing five of the twelve worst slacks
fell:

==============  ==========  ==========  ==========
Setup (ns)      slow        typical     fast
==============  ==========  ==========  ==========
func, 1.0       +0.851      +1.512      +1.569
func, fingers   +0.829      +1.505      +1.577
shift, 1.0      +4.979      +5.929      +6.362
shift, fingers  +4.943      +5.861      +6.320
==============  ==========  ==========  ==========

Hold rose at every corner. The shift paths are the ``scan_en`` tree into the clock gates'
SCE pins, whose wiring moved with the new route. Three runs to global route found the cause:

- ``stubs_no_ports``, fingers without the new ``AVDD`` and ``AVSS`` ports: the same guide as
  with them, so the ports are not the cause;
- ``stubs_blockages``, fingers with routing blockages over the gaps on both top metals: the
  same guide again;
- ``stubs_solid``, solid stubs with the new constraints files: release 1.0's guide, byte for
  byte.

So the router's result follows the special wires on the top metals, although no signal
may use them, and blockages do not stand in for them. The stubs are now drawn solid for
placement and routing, and redrawn as fingers by the routing script once the signals are
routed, before the routed database is written (run ``stubs_routed``). The routed DEF then
has the same components and nets as release 1.0's, and every worst slack below equals
release 1.0's to the sixth decimal that sign-off writes.

Sign-off's supply sources now come one for each landing finger (18 on VDD, 26 on VSS,
where a finger cut by another net's shape gives several), from the routed DEF by
``flow/power_sources.py`` as before.

Whole deck in every sign-off
----------------------------

``extra_rules = false`` is gone from the sign-off configuration, and with it the separate
extra-rules configuration. ``patience`` is 4, since the extra deck runs on one core for
over an hour. A trial of the drc check on the fingered layout with the old fill
(run ``drc_fingers``, 76 minutes) found only the six filler classes of the table above,
4,574 s, and no slit marker. The ``--release`` run leaves the extra rules out at this
size, so the whole run above is the one that checked them.

Hand-off items
--------------

- ``AVDD`` and ``AVSS`` get supply ports on their bond pads at the floorplan, as VDD and VSS
  have, on TopMetal2. LVS compares 74 ports (72 before) and passes. Both hand-off netlists
  and the LEF abstract take them from the database, and the abstract now stops on a bond
  pad whose net has no port. The pin check compares the supply ports of the supply netlist
  with the pad list, and fails on release 1.0's views (``supply ports ['IOVDD', 'IOVSS',
  'VDD', 'VSS'], not the pad list's``).
- ``make handoff-constraints`` times each mode's written SDC with the hand-off netlist and
  SPEF in a fresh timer session for each corner and compares worst setup and hold slack
  with sign-off's within 0.01 ns. On release 1.0's views all twelve figures agree exactly,
  and a func SDC with ``clk_core`` 0.2 ns short fails it (func slow setup 0.651 against
  0.851).
- ``constraints/func.sdc`` and ``constraints/shift.sdc`` no longer source the sign-off
  tool's helper file, whose procedures they never used, and synthesis no longer gets its
  folder. The synthesized netlist is the same file, byte for byte.

Testbench
---------

- The scan input of the system clock mux: ``r4_out_full`` ends with a scan capture phase.
  With ``CTRL.out_reset`` holding the output link, four due events wait; ``scan_mode`` then
  frees the link through the reset bypass, and they leave on ``clk_core``. The phase checks
  that ``out_frame`` and ``out_data[15:8]`` change only at rising ``clk_core`` edges and carry
  the model's four events, and that ``out_clk`` stays low. The inverted mux input moved the
  outputs 17 times off a rising edge.
- The reorder threshold while the merge is held on a full stage: ``reorder_overflow`` ends
  with an 800-hit burst whose skew makes the head of a full stage due by the newest word's
  time but not by the one before, with ``MIN_PHOTONS`` at 1 so that the output FIFO fills
  and holds the merge. The mutant gives 66,031 ``REORDER_OVERFLOWS`` against the model's
  66,482.
- Speed: the four link clocks now share ``clk_sys``'s phase, drawn for each run, and the
  link noise starts at the falling edge. Every distinct edge time costs an evaluation of
  the whole chip. No link domain crosses to another, and each still meets ``clk_core`` at
  every phase. A one-cycle idle on every link halfway through the drops in ``r4_out_full``
  keeps the link FIFO drop-count mutant caught, which the shared phase had let through.
  The twelve runs took 35 s before and 15 s after at a load of 7 on the same machine.

In the closing run the twelve runs took 12.4 s together (37.2 s in release 1.0). Mutants
are 30 of 30 and 20 of 20 (29 and 19 before), and coverage is 99.74% of lines and 97.96% of
branches. The workload's random traffic is drawn differently now: 295 events instead of
309, 99.88 Mhits/s instead of 100.15 (the goal is 99.5), 0 dropped and 13 cycles of
latency as before, on the RTL and on the routed netlist (gatesim).

Before and after
----------------

===============================  =================================  =============================
Item                             release 1.0 (``signoff_closure``)  release 1.1 (``release_1_1``)
===============================  =================================  =============================
Synthesized netlist              41,846 cells                       the same file, byte for byte
Routed DEF, components and nets  52,553 placed cells                identical sections
func setup, slow/typ/fast (ns)   +0.851 / +1.512 / +1.569           +0.851 / +1.512 / +1.569
func hold, slow/typ/fast (ns)    +0.256 / +0.164 / +0.087           +0.256 / +0.164 / +0.087
shift setup, slow/typ/fast (ns)  +4.979 / +5.929 / +6.362           +4.979 / +5.929 / +6.362
shift hold, slow/typ/fast (ns)   +0.287 / +0.164 / +0.087           +0.287 / +0.164 / +0.087
Static IR drop, VDD              0.22% (2.70 mV)                    0.22% (2.69 mV)
Static IR drop, VSS              0.16% (1.93 mV)                    0.16% (1.93 mV)
Supply sources, VDD and VSS      6 and 6 points                     18 and 26 points
Power at the workload            61.3 mW                            61.3 mW
Extra DRC rules                  3,455 markers (own run)            0, in the whole run
Fill runtime                     10.8 min                           7.3 min
===============================  =================================  =============================

Density after fill, from the kit's density deck in the drc check of each whole run:

===========  ===========  ===========  ==============  ==================
Layer        release 1.0  release 1.1  global rule     800 um windows
===========  ===========  ===========  ==============  ==================
Activ        37.02%       37.02%       35 to 55%       25 to 65%
GatPoly      16.29%       16.29%       at least 15%    --
Metal1       35.51%       43.69%       35 to 60%       25 to 75%
Metal2       35.99%       38.32%       35 to 60%       25 to 75%
Metal3       52.31%       55.21%       35 to 60%       25 to 75%
Metal4       54.30%       57.55%       35 to 60%       25 to 75%
Metal5       50.71%       56.74%       35 to 60%       25 to 75%
TopMetal1    44.40%       44.40%       25 to 70%       --
TopMetal2    39.23%       39.23%       25 to 70%       --
===========  ===========  ===========  ==============  ==================

Every layer is now at least 1.29 points inside its global window (GatPoly, whose fill did
not change, is the nearest; Metal2 has 3.3 points and Metal4 2.45 points to the ceiling).
The deck found no window rule broken. In the fill trial on release 1.0's layout, a scratch
script that is not part of the project measured the worst 800 um windows at 34.5 to 48.1%
on Metal1, 31.5 to 45.3% on Metal2 and 40.5 to 64.8% on Metal3 to Metal5.

Open and unchecked
------------------

- The stubs are drawn solid for routing and split afterwards, because the global router's
  result follows top-metal special wires that no signal uses. Routing blockages did not
  stand in for them. A later change of the stubs will move the signal wiring again.
- VSS's worst drop stays at 1.93 mV, but the supply model now has one source for each
  landing finger, where release 1.0 had one for each pad; a like-for-like IR run on release
  1.0's layout with the new sources was not made.
- The workload's figures moved with the new link clock phases. With the old bench, seeds 3
  (``dr01_slots``, a crystal closed by age with 3 hits where the model expects 4) and 4
  (``workload``, one forced close) fail; the reason was not found. The new bench passes
  seeds 2 to 4 on those runs, but the phases look fragile.
- The link clocks share one phase, so the merge no longer sees its links' heads arrive at
  unrelated times. The mutant draw and coverage show no loss; other faults might need the
  variety.
- The link FIFO drop-count mutant is caught only because the drops lie on both sides of
  the one-cycle link gap in ``r4_out_full``.
- Simultaneous output switching and board skew are still not checked.

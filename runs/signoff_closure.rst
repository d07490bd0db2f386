Closing sign-off
================

The closing run is one ``make BUILD=build/final signoff SIGNOFF_OPTIONS=--record`` from an
empty build folder at commit 094c9cc: synthesis, floorplan, placement with scan, clock
trees, routing, fill, seal ring and GDS, then the whole sign-off, which renewed
``runs/signoff.csv``, then the project's own checks and their failing cases on the same
layout. Layout and sign-off ran at 4 threads. The layout is the same as that of the first
closure sign-off (``runs/closure_first.rst``): the flow repeats exactly, and the only
changes between the two were in the sign-off configuration, the testbench and the scan
simulation's cell models.

Verdict
-------

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS chervil_ctp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, equiv, placement, antenna, parasitics,
electrical, corners, routing, constrained, clocks, exceptions, sdc, grid, coverage, power,
rtl, ir, macros) passed as well. ``record`` does not apply to a run that renews the record.
``signoff/pending`` is empty. The sign-off took 28 minutes with ``-j 4`` while the extra DRC
rules ran beside it on one core.

Timing
------

With extracted parasitics and 5% OCV, worst slack per mode and corner (ns):

==============  ==========  ==========  ==========
Check           slow        typical     fast
==============  ==========  ==========  ==========
func setup      +0.851      +1.512      +1.569
func hold       +0.256      +0.164      +0.087
shift setup     +4.979      +5.929      +6.362
shift hold      +0.287      +0.164      +0.087
==============  ==========  ==========  ==========

Shift mode runs on the tester timeplate (inputs 15 to 30 ns, outputs 0 to 10 ns, 40 ns
cycle), with ``rst_n`` recovery and removal timed at every register. No shift-mode item is
pending any more. Clock skew is 0.85 ns over the whole chip, port skew 0.35 ns, and the
worst clock-pin slew 57 ps at typical.

Figures
-------

======================================  =========================================
Item                                    Value
======================================  =========================================
Die, core                               2,445 x 2,445 um (5,978,025 um2);
                                        1,744.32 x 1,742.58 um
Cells                                   41,846 at synthesis (40,249 logic),
                                        7,331 registers, 52,553 placed
Utilization (``make utilization``)      53.1% at placement, 55.1% after routing
Wire length                             2.95 m on Metal2 to Metal5
Power at the sustained workload         61.3 mW, 29.6 mW of it in the pads
Static IR drop, VDD and VSS             0.22% (2.70 mV)
Coverage, lines and branches            99.7% and 97.7%
Mutants caught, all and control         96.7% (29 of 30) and 95% (19 of 20)
Bench on the RTL                        12 runs, 37 s together
======================================  =========================================

The two surviving mutants are the scan input of the system clock mux, which the bench never
drives (it runs in functional mode only), and the reorder stage's threshold update while the
merge is held with a full stage, which no run reaches.

Density after fill
------------------

Whole-chip density from the kit's density deck in sign-off's drc check (the first closure
run's drc, with the same fill, also passed before this run):

===========  =========  ==============
Layer        Density    Rule
===========  =========  ==============
Activ        37.02%     35 to 55%
GatPoly      16.29%     at least 15%
Metal1       35.51%     35 to 60%
Metal2       35.99%     35 to 60%
Metal3       52.31%     35 to 60%
Metal4       54.30%     35 to 60%
Metal5       50.71%     35 to 60%
TopMetal1    44.40%     25 to 70%
TopMetal2    39.23%     25 to 70%
===========  =========  ==============

Metal1 and Metal2 keep only about half a point and one point above their floors on the
sparser core, so a change of fill or of placement density must be checked against them.

Exit criteria
-------------

- Chip-level sign-off with the monitor as a black box: SIGNOFF PASS above. The monitor is
  timed from its own views and compared at its pins in LVS.
- Monitor skew with extracted parasitics (sign-off's SPEF): the latest data bit arrives
  0.694 ns after ``ready`` at slow (``temp[5]``) and 0.254 ns at fast (``temp[2]``),
  against 5 ns.
- ``AVDD`` and ``AVSS``: LVS passes with each joined only to the monitor and its pad. The
  project's drop script gives 1.21 ohm and 1.82 mV on AVDD and 1.20 ohm and 1.81 mV on AVSS
  at 1.5 mA, against the chip's share of 12 mV.
- Sustained workload with four links at full rate: 100.15 Mhits/s, no hit dropped and 13
  cycles of latency, on the RTL (sign-off bench) and on the final netlist (sign-off
  gatesim, the routed netlist from four start states). All 309 expected events were
  captured in every run.

Project checks
--------------

=================  ===========================================================
Check              Result on ``build/final``
=================  ===========================================================
``scan-shift``     8 chains, 7,331 flip-flops, 11 lockup latches, 14,688 bits
                   compared, 0 mismatches; every chain shifts in as many cycles
                   as it has flip-flops
``four-state``     22 control outputs, none ever unknown
``monitor-skew``   0.694 ns at slow, 0.254 ns at fast
``analog-supply``  1.82 mV and 1.81 mV at 1.5 mA, no foreign shape
``utilization``    55.1%, limit 70%
=================  ===========================================================

Each check's failing case failed, as it must.

Scan control trees (R-5)
------------------------

.. code-block:: text

   port         nets buffers    sinks     fanout    slew_ns     corner
   scan_en      1350   1349     7395          8      0.800       slow
   scan_mode      33     32       30          6      0.388       slow

   scan_en setup slow  worst slack 3.629 ns at u_estimate.g_gate[5].u_cg.u_cg/SCE
   scan_en hold  slow  worst slack 10.820 ns at u_estimate.g_lane[5].u_lane.corr_reg[0]$_DFF_P_/SCE
   scan_en hold  fast  worst slack 13.184 ns at u_estimate.g_lane[5].u_lane.corr_reg[0]$_DFF_P_/SCE

Hand-off views
--------------

``make BUILD=build/final handoff`` wrote the views in about a minute, and their checks
passed, each with its failing case rejected:

.. code-block:: text

   handoff_ports: 88 pads, 68 signal ports in the abstract, 3 timing views and 2 netlists, 0 mismatches, PASS
   handoff_timing: 110 figures at 3 corners, worst difference 0.0093 ns, 0 beyond 0.01 ns, parasitics as in sign-off at 3 corners, PASS
   monitor_views: 27 pins against the specification, the DEF and the GDS, 0 arcs in 3 timing views, 0 mismatches, PASS

The pad list and the board timing sheet were generated from this build and run
(``make BUILD=build/final RUN_NAME=signoff_closure docs``).

Extra DRC rules
---------------

The kit's extra rules are off in the sign-off configuration, as the command allows over
10,000 cells. They ran once on the release GDS in a configuration of their own
(``signoff run signoff/chervil_ctp.extra_rules.toml -j 2 -D build=build/final --only drc
--out build/final/extra_rules``, 73 minutes, most of it in the single-threaded extra deck):

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 4364 s
           fail rule/M2Fil.a1: 1476 of 'Min. Metal2:filler width = 1.00'
           fail rule/M2Fil.b: 742 of 'Min. Metal2:filler space = 0.42'
           fail rule/M3Fil.a1: 578 of 'Min. Metal3:filler width = 1.00'
           fail rule/M3Fil.b: 288 of 'Min. Metal3:filler space = 0.42'
           fail rule/M4Fil.a1: 267 of 'Min. Metal4:filler width = 1.00'
           fail rule/M4Fil.b: 95 of 'Min. Metal4:filler space = 0.42'
           fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00'
           fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00'

The markers have two causes, and neither is fixed in release 1.0:

- Fill (3,446 markers). Every fill marker is on Metal2, Metal3 or Metal4, the three layers
  that the fill script's last pass fills over the whole free area, cut by slots into pieces;
  Metal1 and Metal5, which only get the gridded passes, have none. The markers read are
  jogs of 0.82 um where a piece follows a step of the free area's outline, and gaps of 0.15
  to 0.28 um between neighbouring pieces. The pass opens each piece by the 1.0 um minimum
  width but then clips it back to the free area, which brings the jogs back, and it keeps
  no space between its own pieces beyond the slots. The fix is to size the pieces after the
  clip and to keep 0.42 um between them; Metal2 then needs its density checked again, since
  it stands one point above its floor.
- Slits (9 markers). The supply pad stubs are drawn 60 um wide on TopMetal1 (VSS) and
  TopMetal2 (VDD), and the rule asks for a slit in metal wider than 30 um. The markers sit
  on the stubs (for example at 1273.27, 323.77 um and 364.02, 2121.56 um on TopMetal1, and
  443.45, 2134.81 um on TopMetal2); the other stubs are cut below 30 um by other nets'
  shapes. The fix is to draw each stub as two fingers of under 30 um.

The default rules of sign-off's drc check, density included, pass on the same GDS.

Release run
-----------

``signoff run signoff/chervil_ctp.toml -D build=build/final --release --out
build/final/signoff/release`` on the same build: SIGNOFF PASS, 30 passed (``record``
included, against the figures just recorded). It took 23 minutes.

Found on the way
----------------

- A testbench fault: the crystal loader set the model's ``MIN_SKEW`` back to the table's
  default after ``configure`` had written the chip's register, so in ``dr02_skew`` the model
  released hits early. Seed 2 failed (8 ranks in the chip, 7 in the model); seed 1 passed by
  chance with two hits listed out of order in the model. The loader no longer touches it,
  and the run now checks that the model lists no hit ahead of an earlier photon. Seeds 1 to
  8 pass, and that check failed on the faulty loader.
- A build folder reached through a symbolic link from a scratch copy of the checkout was
  emptied during the first attempt at this run, which stopped it at the clock trees. The run
  was started again from an empty folder, and nothing of the lost folder was reused.

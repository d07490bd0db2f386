Release 1.6
===========

Release 1.6 mends the merge's extended time across gaps in a link's written words, moves the
AVDD and AVSS via stacks out of the monitor keep-out, and corrects ten statements of the
interface and the specification (review cases E-1 to E-4 and D-1). The layout is built anew
from the mended RTL and flow and signed off at both grades.

The fault
---------

Release 1.5 stepped a link's 2-bit wrap count only against the link's previous written word
and aligned a link's first word only within 2^17 u of the base. The chip itself leaves longer
gaps in a link's written words: a link reset while running, words dropped at a full link FIFO
during a merge hold, and a link enabled while running with its front end behind. The link was
then merged 4.096 us off for the rest of the run.

The bench's three gap runs, written from the specification (``gap_link_reset``,
``gap_hold_drops``, ``gap_join``), were committed first (ff8cae8) on release 1.5's RTL. ``make
bench-gaps`` there: all 12 runs fail (three runs, 4 and 16 event slots, 137.5 and 160 MHz), for
example at 137.5 MHz and 4 slots:

.. code-block:: text

   gap_link_reset: ERROR reset directed: out of order: event at 208031.2 ns from link A,
     opened at 894400 u (crystal 3 ...) leaves after event at 206381140 ps from link C (crystal 9 ...)
   gap_hold_drops: ERROR hold 14000 ns: out of order: event at 500807.1 ns from link A,
     opened at 2388224 u ... leaves after event at ...
   gap_join: ERROR join: unexpected event at 223681493: crystal 6 ... hits 2 ...

The mend
--------

- Each receiver follows its link's wrap count (5 bits) over every word that arrives, written,
  dropped or during a link reset, and keeps an epoch (3 bits); only ``rst_n`` clears them. Both
  go into bits 31:24 of every marker. The FIFO writer puts a marker in front of the first hit
  after any gap or epoch change, which needs two free entries.
- The merge follows the count on every word it reads, merged or discarded, and its extended
  time is 23 bits within an epoch.
- Across a gap within an epoch the merge passes markers 2^17 u apart; after 4,096 cycles
  without a pop it steps every receiver's epoch, and before the first word of a new epoch it
  passes two such markers and waits for the reorder stage and cluster builder to empty.
- A link enabled while running joins once the merge keeps up with the links (it lacks a head and
  has popped within 64 cycles), placed in the 2^18 u that end 48 ns after the last popped time.

``gap_long_stalls`` (``make bench-gaps``, outside sign-off for its 1.87 ms of simulated time)
covers the lengths that no fixed width of extended time covers: an output link reset of 1 ms, a
link reset of 120 us, two 80 us resets 5.7 us apart, and a join after a hold. It found that the
first join rule (placed against the last popped time at once) failed after a hold, since the
stream trails the front ends while the merge works off the backlog (382 events out of order);
the join now waits until the merge keeps up (f4fced4). With the merge's stall counter made never
to fire, in a copy of the RTL, all four of its cases fail; on the RTL they pass.

Sign-off allows at most twelve bench runs (its design check failed at fifteen), so the three gap
phases run at the end of ``dr08_soft_resets`` and ``dr09_restart``. The longest hold of the
merge-hold phase is 100 us, beyond one epoch's 2^22 u, so that the bench catches a merge whose
stall counter never clocks (mutant 15 of the draw, which survived a 40 us hold).

The keep-out
------------

``flow/pdn.tcl`` began each analog supply stack at the ring top plus 3 um, core top + 24 um,
1 um inside the keep-out (core top + 25 um) on Metal3 to Metal5 and their cuts. The stacks now
begin 0.5 um above the keep-out. The floorplan check tests every special net's wires and vias
(sized from the DEF's via rules) below TopMetal1 against the keep-out. On release 1.5's
placement it reports both stacks (AVDD and AVSS on Metal3, 2118.12 to 2125.29 um against a
keep-out top of 2119.12 um); on the new one it passes, and its failing case (AVDD lowered 1 um)
is rejected.

Trials
------

- ``gap_mend`` (the RTL of 5b9a302, uncommitted at the time, build ``build``): routed at
  +0.439 ns setup (160 MHz, the flow's timer), hold +0.078 ns, no overflow, no router DRC;
  ``clk_core`` skew 0.344 ns slow and 0.139 ns fast. Sign-off ``--only`` runs on it: at
  137.5 MHz timing, power and IR pass (setup +0.796 ns, 52.06 mW of which 29.54 in the pads);
  at 160 MHz the logic, function and timing groups pass but for the design check, which
  allows at most twelve bench runs (fifteen then), and power is 53.47 mW, 23.92 mW in the
  core against the grade's 24.1 mW; the decks group passes with the kit's extra DRC rules
  (863 rules with density) and LVS. Its mutant draw left 15, 27, 98, 104, 105 and 109
  alive (28 of 30 and 16 of 20).
- Synthesis: 43,617 cells, against release 1.5's 41,075 (+2,542: the receivers' counts and
  epochs, the writer's held hit, the merge's wider heads, steps and stall watch).
- The equivalence check proves the synthesized netlist equal to the RTL (eqcheck, exit 0).

Runs
----

- Closing run ``release_1_6``, in a clean clone of commit 6353349 with an empty build folder (a
  link into a cache folder). ``make BUILD=build/final18 signoff SIGNOFF_OPTIONS="--release
  --record"`` built the layout (6 minutes to the routed DEF and about 20 more for the fill and
  GDS) and then stopped at sign-off, which refuses ``--record`` in a release run ("CI and
  releases compare figures with the record; write it in a run of your own"). ``make
  BUILD=build/final18 signoff SIGNOFF_OPTIONS=--record`` then ran both configurations side by
  side on that layout, each with the kit's extra DRC rules, in 111 minutes:

  - 137.5 MHz: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not applicable).
  - 160 MHz: SIGNOFF PASS, 30 passed (the same four not applicable).

  ``--record`` wrote both grades' 17 figures to ``runs/signoff.csv``. The bench's twelve runs
  took 119 s and 126 s in sign-off's figures, beside each other and the decks. The routed DEF
  gives the same figures as the working build of the same RTL (setup +0.360 ns and hold
  +0.080 ns in the flow's timer at 160 MHz, skew 0.404 ns slow and 0.161 ns fast).
- Mutants (both grades draw the same): 29 of 30 and 17 of 20 caught. Survivors 27, 98, 104
  and 109, each with its reason in ``signoff/pending``. Mutant 15 of the trial's draw (the
  stall counter never clocked) is caught by the 100 us hold, and 105 (the epoch wait without
  its corrected-word stage) no longer survives.
- The project's checks after it: scan trace and shift (8 chains, 7,759 flops, 11 lockup
  latches, 0 mismatches), four-state (22 outputs, none unknown), monitor skew 0.468 ns slow
  and 0.167 ns fast (160 MHz constraints), analog supply 2.33 and 2.32 mV at 1.5 mA (1.55 ohm;
  the shorter stacks above the keep-out add about 0.3 ohm), utilization 56.5%,
  ``bench-bound`` 12 of 12 and ``reset-depth``; every failing case was rejected.
- Hand-off: ``make BUILD=build/final18 handoff`` wrote both grades' timing and constraint
  views, the abstract, netlists, SPEF and GDS. ``make -k handoff-check handoff-check-bad
  monitor-views monitor-views-bad``: ports 0 mismatches; timing 78 figures at three corners
  within 9.1 ps at each grade (the ports whose worst paths sign-off's reports list;
  ``out_data[6]``, release 1.5's 10.5 ps miss, is not among them here); constraints within
  0.000001 ns at each grade; monitor views 0 mismatches; every failing case rejected but the
  constraints check's at 137.5 MHz (``clk_core`` cut by 0.2 ns), which passed as in release
  1.5, since the worst func setup path at that grade is not on ``clk_core``.
- ``make BUILD=build/final18 correlation``: ``clk_core`` skew 0.389 ns slow and 0.156 ns fast
  in sign-off's arrivals, 0.404 and 0.161 ns in the flow's timer on the same extraction.
  ``flow/capture_early.py`` on the same layout (run from main's scripts, which the closing
  commit did not yet hold): of the worst 100 ``clk_core`` setup paths none has its capture
  clock more than 0.2 ns early in nominal arrivals (largest 0.179 ns); in derated arrivals
  less the reconvergence credit 52 do (largest 0.329 ns, a CTRL register bit to a merge
  spare entry), against 22 (largest 0.342 ns) in release 1.5.
- Release runs: ``signoff run signoff/NAME.toml -D build=build/final18 --release --out
  build/final18/signoff/release_NAME`` for each configuration, side by side after the closing
  run: SIGNOFF PASS, 31 passed (record 19 of 19), at 137.5 MHz and at 160 MHz, frozen,
  rebuilt and levels not applicable, without the extra DRC rules as the command does at this
  size (591 rules with density). Mutants 29 of 30 and 17 of 20 as in the closing run; the
  bench's runs took 96 s and 124 s.
- CI dry run of ``.ci/run`` from a clean clone of 49b30d4 with an empty ``HOME`` and a plain
  ``PATH``, at low priority beside the closing run: EXIT=0 in 1,774 s.

Release 1.6 against release 1.5
-------------------------------

Sign-off's recorded figures (``runs/signoff.csv``) of the two closing runs:

.. code-block:: text

   ==================================  ===========  ===========  ===========  ===========
   figure                              1.5, 137.5   1.6, 137.5   1.5, 160     1.6, 160
   ==================================  ===========  ===========  ===========  ===========
   setup, worst (ns)                   0.887        0.812        0.483        0.426
   hold, worst (ns)                    0.076        0.081        0.076        0.081
   power, total (mW)                   50.94        51.77        52.40        53.16
   cells at synthesis                  41,075       43,643       41,075       43,643
   cell area (um2)                     880,971      937,012      880,971      937,012
   timed endpoints                     43,195       45,812       43,195       45,812
   excepted endpoints                  1,003        1,043        1,003        1,043
   wire length (um)                    3,030,860    3,179,510    3,030,860    3,179,510
   ==================================  ===========  ===========  ===========  ===========

At 160 MHz the core takes 23.61 mW (the total less 29.55 mW in the pads), against 22.85 mW in
release 1.5 and the grade's target of 24.1 mW; the clock network takes 8.05 mW. Recovery and
removal at slow: +1.476 and +0.620 ns at 160 MHz, +2.468 and +0.620 ns at 137.5 MHz.
Coverage 99.77% of lines and 98.45% of branches. IR drop 0.163% at 160 MHz. Sign-off's own
worst clock skew over every clock pin is 0.800 ns (0.709 ns in release 1.5) and its port skew
0.327 ns.

Fill
----

With the metal fill read in as grounded metal, the bound on what it costs, at 160 MHz
(``python3 flow/fill_timing.py build/final18 --grade 160``):

.. code-block:: text

   mode   corner           check   sign-off   no fill      fill    change
   ----------------------------------------------------------------------
   func   slow_1p08V_125C  setup     +0.426    +0.426    -0.129    -0.556
   func   slow_1p08V_125C  hold      +0.228    +0.228    +0.180    -0.049
   func   typ_1p20V_25C    setup     +1.147    +1.147    +1.240    +0.093
   func   typ_1p20V_25C    hold      +0.146    +0.146    +0.118    -0.028
   func   fast_1p32V_m40C  setup     +1.344    +1.344    +1.393    +0.050
   func   fast_1p32V_m40C  hold      +0.081    +0.081    +0.076    -0.005
   shift  slow_1p08V_125C  setup     +3.541    +3.541    +3.243    -0.297
   shift  slow_1p08V_125C  hold      +0.228    +0.228    +0.180    -0.049

At that bound the func setup at slow goes below zero (-0.129 ns, against +0.138 ns on release
1.5's layout); the largest change at one endpoint is -0.913 ns. The two worst endpoints without
fill, a merge head and spare entry, lose about 0.2 ns, and an estimator lane 0.35 ns. Floating
fill, the real case, couples less and was not measured, so the 160 MHz grade's margin with
fill is not shown. Sign-off times the layout without fill, as it was configured for every
release.

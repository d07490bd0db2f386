Release 1.7
===========

Release 1.7 keeps the times that the reorder stage and the cluster builder compare within
their range, whatever moves the stream time, and places a link that joins while running at
its own time for any backlog. The layout is built anew from the repaired RTL by the whole
flow and signed off at both grades (review cases F-1 to F-6).

The faults
----------

The reorder stage and the cluster builder compare 20-bit differences, valid while the two
times lie within 2^19 u (8.19 us). In release 1.6 nothing kept them there. The merge's steps
across a gap passed one 2^17 u marker per cycle without waiting, while the cluster builder
closes one window per cycle, and only with a free output FIFO entry, and the reorder stage
releases one hit per cycle. While the output FIFO was full, hits' own closes took every entry
that freed and the merge went on popping. In both cases the stream time ran 2^19 u or more past
an open window or a held entry, the difference changed sign, and the window took later
photons of its crystal as late hits (up to 30), or the entry stayed while later hits passed it.
After an output link reset of 36 to 46 us, with every slot due, a starved window could also
stay behind for good: the epoch drain then waited for the cluster builder to empty, and the
chip sent no event after the release.

A link enabled while running was placed in the 2^18 u that end 48 ns after the last popped
time. While the merge keeps up, that time trails a front end without backlog by a word
transfer, the crossing and the wait for every head, and joins lay up to 79 ns ahead. Such a
link ranked 4.096 us early for the rest of the run.

The tests
---------

The bench's new phases, written from the specification's rules and the failing inputs, fail
on release 1.6's RTL (09448e5) with the model of 3ae1336, at seed 1:

.. code-block:: text

   gap_hold_drops, 19.9 us hold:  ERROR hold 19900 ns: unexpected event ...: crystal 0 ... energy 400 hits 23
   gap_reset_windows:             ERROR gap_reset_windows: unexpected event ...: crystal 4 ... energy 110 hits 6
   gap_reset_reorder:             ERROR gap_reset_reorder: unexpected event ...: crystal 7 ... energy 74 hits 6
                                  (and 62 events out of order behind two held entries)
   gap_out_reset_long, 16 slots:  ERROR hold 36000 ns: no event left after the release
   gap_join_quiet:                ERROR joins: unexpected event ...: crystal 3 ... energy 11 hits 1
                                  joins: 0 of 8 joins gave one event of both photons

Every one fails at 4 and 16 event slots and at both grades, but ``gap_out_reset_long``, which
needs 16 slots. ``gap_hold_sweep`` (holds of 12.0 to 16.9 us and 19.9 us) fails only at its
19.9 us hold; the shorter holds pass at seeds 1 to 4 on release 1.6. With the range hold
removed from the repaired RTL, ``gap_out_reset_long`` shows the merged window itself (crystal
1, two photons in one event).

``gap_join`` had link D 3 us behind at run start, which the interface does not allow once a
disabled link's time is followed from its first word; D now falls 3 us behind after the first
pop. ``gap_long_stalls``' join case kept link D silent through the whole enable frame, which
loses a wrap, and sent dense photons on three links above a link's word rate, so that the front
ends' backlog passed 4 us; both inputs are now legal. The old join rule hid both.

The repair
----------

- Range hold (``ctp_range_lag``): every hit after the pass stage (read, skew and corrected
  stages, the reorder entries and its output, the cluster builder's beat and skid) and every
  open window's opening time is compared with the last passed time by bits 19:15. While one
  lies more than 2^17 u behind, the merge passes nothing. The flag is registered.
- A pass moves the stream time by 2^17 u at most: steps across a gap start at 2^17 u instead
  of 2^18 u. A held time then stays within 5 x 2^15 + 2 x 2^17 u (6.66 us) of the stream time,
  every compared pair within 7.2 us.
- Every flagged hit is final and every flagged window due, for any ``MIN_SKEW`` from -2^15 and
  any ``HOLDOFF``, so they leave without a new word, and a due window waiting for an output FIFO
  entry gets the next one.
- The epoch drain passes markers while any hit is in flight, held or open, instead of two,
  so that windows ahead of a join's step back close as well.
- The merge follows every link's wrap count on every word it reads, enabled or not, from the
  link's first word in the run, which it places within 2^17 u of the reference or of the last
  popped time. A join needs no placement.

On the repaired RTL every gap phase passes at seeds 1, 2 and 4 (``make bench-gaps``, 4 and 16
slots, both grades), and sign-off's bench passes at both grades.

Probes of the repair, each in a copy of the RTL:

- ``range_hold`` tied to 0: caught by ``gap_hold_drops``, ``gap_hold_sweep``,
  ``gap_reset_windows``, ``gap_reset_reorder`` and ``gap_out_reset_long`` (16 slots).
- ``seen`` cleared while a link is not eligible (release 1.6's rule): caught only by
  ``gap_join``.
- Steps from 2^18 u instead of 2^17 u: not caught by any phase, at seeds 1 to 7. The bound
  then rises to about 8.7 us, past 2^19 u only when two passes of nearly 2^18 u follow each
  other while a window lies just under the flag's 2^17 u. No phase aims at that; it is a known
  weakness of the bench.

Bench time
----------

``dr08_soft_resets`` simulates 2.39 ms (1.88 ms before) and ``dr09_restart`` 1.29 ms (0.89 ms).
Alone at 137.5 MHz they take 27.1 s and 11.0 s.

Runs
----

- Working build of 5403758 (``build``, the flow at 160 MHz): routed at +0.468 ns setup and
  +0.077 ns hold in the flow's timer, no overflow, no router DRC; 43,834 cells at synthesis.
  Its routed DEF is byte for byte that of the closing run.
- Closing run ``release_1_7``, in a clean clone of b49ec81 with an empty build folder (a link
  into a cache folder): ``make BUILD=build/final19 gds`` (the whole flow, 7 minutes to the
  routed DEF and about 20 more for the fill and GDS), then ``make BUILD=build/final19 signoff
  SIGNOFF_OPTIONS=--record``, both configurations side by side with the kit's extra DRC
  rules, in 130 minutes:

  - 137.5 MHz: SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and record not applicable).
  - 160 MHz: SIGNOFF PASS, 30 passed (the same four not applicable).

  ``--record`` wrote both grades' 17 figures to ``runs/signoff.csv``. The bench's twelve runs
  took 130 s and 150 s in sign-off's figures, beside each other and the decks.
- Mutants (both grades draw the same): 28 of 30 and 17 of 20 caught. Survivors 27 (the range
  flag of reorder entry 2 stuck at 0, redundant beside entry 0's flag, since the stage is
  sorted), 28 (27 before), 98, 104 and 109, each with its reason in ``signoff/pending``.
- The project's checks after it (``make checks checks-bad``): scan trace and shift (8 chains,
  7,758 flops, 11 lockup latches, 0 mismatches), four-state (22 outputs, none unknown),
  monitor skew 0.375 ns slow and 0.139 ns fast, analog supply 2.33 and 2.32 mV at 1.5 mA,
  utilization 56.9%, ``bench-bound`` 12 of 12 and ``reset-depth``; every failing case was
  rejected.
- ``make BUILD=build/final19 correlation``: ``clk_core`` skew 0.464 ns slow and 0.163 ns fast
  in sign-off's arrivals, 0.460 and 0.161 ns in the flow's timer, over the specification's
  0.443 ns (release 1.6: 0.389 ns). Capture clock early: one of the worst 100 paths over
  0.2 ns in nominal arrivals (0.329 ns, an estimator lane's product register to the half
  sum), 24 in derated arrivals less the reconvergence credit (largest 0.481 ns).
- Power (``flow/power_breakdown.py`` on sign-off's power run): 53.78 mW at 160 MHz, 29.56 mW
  in the pads, 24.22 mW in the core against the grade's 24.1 mW (release 1.6: 23.61 mW). The
  clock network takes 8.73 mW (8.05 mW); by unit the clock trees of the register file
  (+0.18 mW), the merge (+0.13 mW) and three link FIFOs (+0.06 mW each) grew, and the merge's
  logic with the range hold changed by +0.05 mW. 52.29 mW at 137.5 MHz.
- CI dry run of ``.ci/run`` from a clean clone of b49ec81 with an empty ``HOME`` and a plain
  ``PATH``, at low priority beside the closing run: EXIT=0 in 2,107 s.

Release 1.7 against release 1.6
-------------------------------

Sign-off's recorded figures (``runs/signoff.csv``) of the two closing runs:

.. code-block:: text

   ==================================  ===========  ===========  ===========  ===========
   figure                              1.6, 137.5   1.7, 137.5   1.6, 160     1.7, 160
   ==================================  ===========  ===========  ===========  ===========
   setup, worst (ns)                   0.812        0.519        0.426        0.515
   hold, worst (ns)                    0.081        0.078        0.081        0.078
   power, total (mW)                   51.77        52.29        53.16        53.78
   cells at synthesis                  43,643       43,804       43,643       43,804
   cell area (um2)                     937,012      949,236      937,012      949,236
   timed endpoints                     45,812       45,805       45,812       45,805
   wire length (um)                    3,179,510    3,252,740    3,179,510    3,252,740
   ==================================  ===========  ===========  ===========  ===========

At 137.5 MHz the worst setup path is now a link input (``lnk_d_data[0]`` to its capture
register, +0.519 ns); the worst ``clk_core`` path has more margin. IR drop 0.150% at 160 MHz.

Fill
----

With the metal fill read in as grounded metal, the bound on what it costs, at 160 MHz
(``python3 flow/fill_timing.py build/final19 --grade 160``):

.. code-block:: text

   mode   corner           check   sign-off   no fill      fill    change
   ----------------------------------------------------------------------
   func   slow_1p08V_125C  setup     +0.515    +0.515    +0.157    -0.358
   func   slow_1p08V_125C  hold      +0.222    +0.222    +0.165    -0.057
   func   typ_1p20V_25C    setup     +0.926    +0.926    +1.132    +0.206
   func   typ_1p20V_25C    hold      +0.139    +0.139    +0.127    -0.012
   func   fast_1p32V_m40C  setup     +1.157    +1.157    +1.273    +0.116
   func   fast_1p32V_m40C  hold      +0.078    +0.078    +0.086    +0.008
   shift  slow_1p08V_125C  setup     +2.808    +2.808    +1.791    -1.017
   shift  slow_1p08V_125C  hold      +0.222    +0.222    +0.157    -0.065

Every slack stays positive at that bound; func setup at slow at 160 MHz keeps +0.157 ns. The
largest change at one endpoint is -0.978 ns. On release 1.6's layout the same bound gave
-0.129 ns. There, the loss came from two long nets on Metal4 and Metal5 driven by small cells
on a CTRL-bit path into the merge's hit counters, and most of it from free fill boxes 0.45 um
beside those wires (fill on Metal5 alone took 0.341 ns of that endpoint's 0.714 ns). Keeping
the free boxes 1 um from the wires on Metal3 to Metal5 raised that layout's bound to
+0.109 ns, with the kit's density deck and fill rules clean, but was not taken: the new layout
meets the bound with the current fill, and a change of the fill needs the whole sign-off's
DRC. Floating fill, the real case, couples less and was not measured.

Hand-off
--------

``make BUILD=build/final19 handoff`` wrote both grades' views. ``make -k handoff-check
handoff-check-bad monitor-views monitor-views-bad``: ports 0 mismatches; constraints within
0.000001 ns at each grade; timing 91 of 92 figures within 10 ps at each grade, and one just
beyond: ``out_clk``'s forwarded maximum from ``clk_sys`` at typical, 5.1378 ns in the views
against sign-off's 5.1278 ns. The constraints check's failing case at 137.5 MHz (``clk_core``
0.2 ns short) passed, as in releases 1.5 and 1.6, since the worst func setup path at that
grade is not on ``clk_core``; every other failing case was rejected. Monitor views: 27 pins, 0
mismatches.

Release runs
------------

``signoff run signoff/NAME.toml -D build=build/final19 --release --out
build/final19/signoff/release_NAME`` for each configuration, after the closing run (the
160 MHz one started beside the end of the closing run's 137.5 MHz half): SIGNOFF PASS,
31 passed (record 19 of 19), at 137.5 MHz and at 160 MHz, frozen, rebuilt and levels not
applicable, without the extra DRC rules as the command does at this size. Mutants 28 of 30
and 17 of 20 as in the closing run; the bench's runs took 122 s and 145 s.

Not done
--------

- The seed sweep (``make bench-sweep``) was not run on this RTL; the gap phases ran at seeds
  1, 2 and 4.
- The clock trees were not tuned for the core power and skew targets, which the new layout
  misses by 0.12 mW and 0.021 ns; that needs another layout.

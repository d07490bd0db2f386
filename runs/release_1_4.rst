Release 1.4
===========

Release 1.4 is test work on release 1.3's RTL and layout. The RTL did not change, and no new
test found a design fault, so no ``[[fault]]`` entry was added. The whole flow rebuilt the
layout from the same RTL, and the bench, its checks outside sign-off and the documents changed.
The bench's time is recorded in ``runs/bench_time_1_4.rst``.

Runs
----

- Closing run ``release_1_4``: ``make BUILD=build/final16 signoff SIGNOFF_OPTIONS=--record``
  from an empty build folder in a clean clone of commit 46380d4.
  SIGNOFF PASS, 30 passed, frozen, rebuilt, levels and record not applicable; the kit's extra
  DRC rules ran (drc 3 of 3, 863 rules, 5,184 s). The bench's runs took 106 s in sign-off's
  figure. ``--record`` wrote ``runs/signoff.csv``. The project's own checks then passed: scan
  trace and shift (7,328 flops, 0 mismatches), four-state, monitor skew 0.616 ns slow, analog
  supply 1.82 and 1.81 mV, utilization 54.6%, and the new ``bench-bound`` (12 of 12 runs).
  Every failing case was rejected but the last: ``bench-bound-bad`` could not make its bad
  inputs, because patch refused to write its output through the build folder's symbolic link
  (``build`` is a link to a cache folder), so ``make signoff`` ended with exit 1 after the
  SIGNOFF PASS. The earlier test of that target had used a build path without a link. The
  recipe now applies each patch from inside the RTL copy (commit bc0ca84), and ``make
  BUILD=build/final16 -k checks checks-bad`` from a clean clone of bc0ca84 on the same build,
  again through a linked build folder, then passed every check and rejected every failing
  case, both ``bench-bound-bad`` mutants included (exit 0 after 24 minutes).
- Hand-off: ``make BUILD=build/final16 handoff handoff-check handoff-check-bad monitor-views
  monitor-views-bad`` on the same build, beside the project's checks. All pass: ports 0
  mismatches, Liberty 96 figures within 0.0092 ns of sign-off's, the SDC views timed afresh
  within 0.000001 ns of sign-off's 12 slacks, the monitor's views 0 mismatches; each failing
  case was rejected.
- Release run: ``signoff run signoff/chervil_ctp.toml -D build=build/final16 --release``.
  SIGNOFF PASS, 31 passed (record 19 of 19), frozen, rebuilt and levels not applicable,
  without the extra DRC rules, as the command does above 10,000 cells. Its bench figure was
  122 s. ``signoff/pending`` held the six rows of this release, all with the project's own
  keys.
- Before the closing run, on the final bench: ``--only coverage`` (99.75% lines, 98.28%
  branches), ``--only gatesim`` on build ``final15`` (24 of 24), ``make bench-sweep
  SWEEP_SEEDS=1:40`` (480 of 480 runs pass), ``make bench-counters`` (``counters_long``
  passes, 19.4 ms simulated, 177 s), ``make bench-bound bench-bound-bad``.
- CI dry run of ``.ci/run`` from a clean clone of 834b0af (build files equal to 46380d4's),
  empty ``HOME`` and a plain ``PATH``, at low priority beside the closing run: EXIT=0 in
  1,521 s. Its mutants check caught 29 of 30 and 17 of 20, with the four survivors below.
  A second dry run from a clean clone of c83651f, after the recipe fix and the documents, on a
  quiet machine: EXIT=0 in 1,495 s.

The layout
----------

The closing build (``build/final16``) equals release 1.3's (``build/final14``) byte for byte
in the netlist, the floorplan database, the placement, the routed DEF and the final database.
The GDS files differ only in their time stamps: a geometry comparison of the two
(``klayout.db.LayoutDiff``) finds them identical, 454 cells each. The floorplan's region
selection, now a plain loop (V-2), took the same 4,579 cells (99,273 um2).

Sign-off's figures of the two closing runs (``release_1_3`` on ``build/final14`` and
``release_1_4`` on ``build/final16``), written by ``python3 flow/compare_releases.py``:

.. code-block:: text

   ==================================  ===========  ===========
   figure                              release 1.3  release 1.4
   ==================================  ===========  ===========
   setup, func, slow (ns)              0.555        0.555
   setup, func, typical (ns)           1.103        1.103
   setup, func, fast (ns)              1.293        1.293
   hold, func, slow (ns)               0.197        0.197
   hold, func, typical (ns)            0.139        0.139
   hold, func, fast (ns)               0.079        0.079
   setup, shift, slow (ns)             2.846        2.846
   setup, shift, typical (ns)          5.218        5.218
   setup, shift, fast (ns)             6.394        6.394
   hold, shift, slow (ns)              0.197        0.197
   hold, shift, typical (ns)           0.139        0.139
   hold, shift, fast (ns)              0.079        0.079
   clock arrival clk_core, slow (ns)   3.046        3.046
   clock arrival clk_core, fast (ns)   1.277        1.277
   clock arrival clk_sys, slow (ns)    2.543        2.543
   clock arrival lnk_a_clk, slow (ns)  2.106        2.106
   clock arrival lnk_b_clk, slow (ns)  1.657        1.657
   clock arrival lnk_c_clk, slow (ns)  2.130        2.130
   clock arrival lnk_d_clk, slow (ns)  2.067        2.067
   clock arrival spi_sclk, slow (ns)   2.194        2.194
   clock skew, worst (ns)              0.999        0.999
   port skew, worst (ns)               0.512        0.512
   power, total (mW)                   50.20        50.24
   power, clock network (mW)           7.02         7.03
   power, registers (mW)               8.56         8.57
   power, combinational (mW)           1.16         1.17
   power, macros (mW)                  3.93         3.93
   power, pads (mW)                    29.53        29.54
   workload energy (nJ)                45,664.2     44,379.2
   IR drop (%)                         0.152        0.152
   IR drop (mV)                        1.83         1.83
   cells at synthesis                  40,493       40,493
   logic cells                         38,872       38,872
   placed cells                        52,137       52,137
   registers                           7,328        7,328
   cell area (um2)                     880,331      880,331
   utilization (%)                     54.6         54.6
   wire length (um)                    3,062,540    3,062,540
   vias                                399,166      399,166
   hit rate (Mhits/s)                  100.02       99.88
   dropped hits                        0            0
   forced closes                       1            0
   latency, closing to write (cycles)  13           13
   lines covered (%)                   99.75        99.75
   branches covered (%)                98.06        98.28
   mutants caught (%)                  96.7         96.7
   control mutants caught (%)          75.0         85.0
   ==================================  ===========  ===========

Every timing, clock, size and wiring figure is the same. Power rose by 0.04 mW and the
workload's energy fell with its shorter run, because the workload run now writes only the
configuration registers that changed, so its traffic starts earlier and the activity that
sign-off's power check reads moved. The hit rate over the workload's rate window is 99.88 Mhits/s (at least 99.5 is
required), and the run forced no close, as the model also counts.

Mutants
-------

Sign-off draws the same 50 mutants from the unchanged RTL. Of release 1.3's six survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - change
     - test
     - failing run
   * - 100
     - counter 6 (``DROPPED_C``): saturation stuck at 1 in the high half's gate enable
     - ``r4_out_full``, phase "dropped carry": links A and C flood past 65,535 drops each, every counter read, cleared and read again
     - ``ERROR dropped carry: counter 0x001e reads 0x00000004, expected 0x00010004``
   * - 104
     - counter 4 (``DROPPED_A``): bit 13 of the high half's increment stuck at 1
     - the same phase
     - ``ERROR dropped carry: counter 0x001c reads 0x20010004, expected 0x00010004``
   * - 103
     - counter 4: ``high_reg[2]`` stuck at 0
     - ``counters_long`` (``make bench-counters``, outside sign-off): ``DROPPED_A`` past 262,144
     - ``ERROR dropped A and C: counter 0x001c reads 0x00000004, expected 0x00040004``
   * - 25
     - the output FIFO data gate's clock inverted: the data register loads the same word at the falling ``clk_sys`` edge
     - ``make bench-bound`` (outside sign-off): the data register changes only at a rising ``clk_sys`` edge
     - ``ERROR output FIFO: data register changed at 264172319, away from a rising rd_clk edge``
   * - 105
     - the output FIFO's alive-flag synchronizer: first stage never reset
     - ``make bench-bound``: the flag stays low through two read clock edges after a read-side reset
     - ``ERROR output FIFO: write side seen alive 1 rd_clk edges after a read-side reset``
   * - 98
     - ``!read_alive_sync`` inverted in link FIFO C's write-pointer gate enable
     - none can catch it (below)
     - a run that held the core side in reset while link C idled and then released it gave the same words and counts with and without the mutant

Each failing run was seen twice. In sign-off's mutant harness (the RTL as a netlist with every
mutant of the draw selectable), rebuilt with the new bench, each of 100, 103 and 104 fails its
run with the line above, and the same runs pass with no mutant. With the mutation applied by
hand to a scratch copy of the RTL, the same runs fail with the same lines. For 25 and 105 the
hand-applied mutations are committed as ``tests/mutants/data_gate_clock.patch`` and
``tests/mutants/alive_sync_reset.patch``, and ``make bench-bound-bad`` applies each and sees
``dr08_soft_resets`` fail; the mutant harness cannot show them, because it simulates a flat
netlist in which the bind has no target.

Why four stay listed in ``signoff/pending``:

- 25 and 105 change nothing at a pin in a zero-delay simulation: the data register holds the
  same word before the transmitter samples it, and everything that the early alive flag gates
  is held clear by the same reset. A checker on the register needs the bench to reach inside
  the design, which sign-off's design check refuses (``bench/inside``), and sign-off's mutants
  run on a flat netlist without the RTL's assertions. The project's ``bench-bound`` check
  catches both on the RTL. On a gate-level netlist ``ctp_out_fifo`` has no instance, so the
  bind adds no checker there.
- 103 needs 262,144 drops on link A, at least 10.5 ms of link time, more than the twelve runs
  together. ``counters_long`` catches it in about 170 s.
- 98 can show in no reachable state. A link FIFO's read side is reset only by ``rst_n`` or the
  core reset, and both reset the link's write side as well (the core reset sets every link's
  soft reset), so while ``read_alive_sync`` is low the write pointers and drop count are
  already zero, and a gate that stays closed holds the same zeros.

Sign-off's mutants check in the closing run: 29 of 30 caught over all modules and 17 of 20 in
control logic (bars 26 and 14), with 25, 98, 103 and 105 surviving; 17 and 28 were set aside
by rule and redrawn, as in release 1.3.

Not done or not checked
-----------------------

- The bench's runs take 106 s in the closing run, against sign-off's 40 s (``runs/bench_time_1_4.rst``).
- The bound checkers and the long counter run are the project's own; sign-off's draw still
  counts their mutants as survivors.
- The ``counters_long`` run checks aged closes against counts and event reasons only, since
  the reference model has no slot aging.
- The dropped-hit phase stops the silent links' clocks and ``clk_sys`` during the flood. The
  chip keeps its counts with those clocks stopped, but a board never stops them.
- The ``clk_core`` skew target, the correlation of the link inputs and the output link, and
  U-5 stay open as release 1.3 left them.

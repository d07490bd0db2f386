Release 1.2
===========

Release 1.2 puts the clock relations of the board back into the testbench and fixes what
they showed. Each link clock and ``clk_sys`` now has an oscillator of its own in every run:
a period drawn within 100 ppm of 10 ns and a phase of its own, so the five 100 MHz clocks
slide against each other and against ``clk_core``. A seed sweep of the new bench found one
design fault, in the tie rule of the cluster builder's age order, which is fixed as a
functional ECO on release 1.1's routed layout, and four testbench faults.

Status: signed off at commit 0c3782f (run ``release_1_2``). The closing
``make BUILD=build/final13 signoff SIGNOFF_OPTIONS=--record`` ran from an empty build folder
in a clean checkout and ends in SIGNOFF PASS, 31 checks passed, the kit's extra DRC rules
included, followed by the project's own checks, all passing. ``make handoff handoff-check``
and the release run on the same build pass too (Closing run, below). An earlier closing run
at commit 520d455 (run ``release_1_2_first``) failed ``gatesim`` on a testbench fault, fixed
in commit 6916682 (Closing run).

Reproduction and sweep
----------------------

``make bench-sweep`` builds the sign-off bench with the simulator and runs every run at each
seed of ``SWEEP_SEEDS`` (1 to 20 by default), outside sign-off. The causes below were traced
in Verilator builds of the bench with the same options as sign-off's, since sign-off runs
the bench in Verilator and its seeds repeat only there.

- The bench of release 1.0 (links on drawn phases of equal periods, commit 6af6b75's parent)
  failed as release 1.1's record says: ``dr01_slots`` at seed 3, a crystal closed by age
  with 3 hits where the model has 4, and ``workload`` at seed 4 on one forced close. Seeds 1
  to 20 of all twelve runs (run ``sweep_release_1_0``) also failed ``workload`` at 4, 10,
  11 and 20, ``dr01_slots`` at 3, 6, 11 and 14, ``dr03_windows`` at 15, 16, 18 and 20, and
  ``dr08_soft_resets`` at 17.
- Release 1.1's bench with its shared link edges, seeds 1 to 40 (run ``sweep_release_1_1``):
  ``workload`` failed at 11, 12, 17 and 18 on forced closes, and ``dr03_windows`` at 10 of 40
  seeds. These failures do not depend on the clocks.
- The new bench with its own oscillators, before any fix (run ``sweep_oscillators``): of
  seeds 1 to 100, ``dr01_slots`` failed 15 times (the age-limit phase 9 times, the phase
  "slots plus two" 6 times) and ``workload`` 16 times, 15 of them on forced closes and seed 25
  on a mismatch of events.

Causes
------

**Age order of equal opening times (design).** In every "slots plus two" failure and in
``workload`` seed 25, two windows opened at the same corrected time and a later hit forced
the older one out. The specification broke the tie by slot index. A new window takes the
lowest free slot, and the chip closes due slots one per cycle, so which slot is free when a
window opens depends on the cycles in which words arrive. Workload seed 25, chip against
model:

.. code-block:: text

   786457000 CHIP HIT x6 t 149579 cand 0011 close 0001 | [0:x4 due][1:x10 due][2:free]  x6 -> slot 2
   786464000 CHIP HIT x3 t 149579 close 0010                                             x3 -> slot 0
   MODEL close slot 0 x4, slot 1 x10 reason 0 before the hits; x6 -> slot 0, x3 -> slot 1
   MODEL close slot 0 x6 o 1198155 reason 1
   786755000 CHIP HIT x5 force, close 0001: slot 0 = x3 (equal o, lower index)

The RTL follows the specification (Cluster builder: "open the lowest free slot", "At most one
slot closes per cycle", "ties to the lower slot index"), and the model cannot know the chip's
slot indices. The fault is in the rule, which lets the clock phases choose the forced window.
Ties now go to the window that opened first, which the words alone decide, in the
specification, the RTL (the age flags of a newly opened slot read ``earlier`` in place of
``no_later``, commit b6fe915) and the model. The new phase ``tie_order`` of ``dr01_slots``
opens two windows at one corrected time in consecutive cycles, with the later one in the
lower slot, and forces a close between them. It fails release 1.1's RTL at each of 40 seeds
and passes the new RTL at each. Sign-off plants release 1.1's rule from
``tests/faults/age_order_tie.patch`` and the bench fails it.

**Age-limit phase (testbench).** The phase freezes the stream time where its last photon
becomes due. At seed 3 of release 1.0's bench, a photon of crystal 3 on link D had a raw time
equal to the frozen time, and links B and C kept sending markers at that time:

.. code-block:: text

   DBG heads at 315us: A 888986/39/40  B 866024/0/3d  C 866024/0/4c  D 866024/11/33

Each marker of B and C won the tie against D's hit, so the hit stayed in D's head and the
window closed by age with 3 photons. The model has no age limit and took all 4 once the
frontier moved. The specification never promised the pop (Merge: "Ties go to the lower
link"), and now states it. The phase sets ``MIN_SKEW`` one below every skew of its table,
so every photon's raw time lies below the frozen time, and the specification allows a
``MIN_SKEW`` below the smallest skew, which only delays each release. Over seeds 1 to 100
the phase no longer fails.

**Forced closes in the workload (slot count).** These failures come with the shared edges
too, and the chip's events and counters equal the model's in each. ``make forced-rate`` runs
the model alone on the workload's traffic for 1 s of stream per seed:

.. code-block:: text

   slots seeds stream ms    pulses  forced per Mpulse P(28 us) P(60 us)
       4     4      4000  21113529    9852      466.6   0.0604   0.1250
       5     4      4000  21113529       2        0.1   0.0000   0.0000
       6     4      4000  21113529       0        0.0   0.0000   0.0000
       8     4      4000  21113529       0        0.0   0.0000   0.0000

A window holds its slot for 305 ns and the workload opens 5.3 million a second, 1.6 slots
busy on average. Its pulses follow each other by at least eight photon spacings, so at most
five windows overlap, and nearly every forced close at four slots comes from three short
pulses and a double pulse within one hold time. Four slots keep every hit and meet the
latency bound, so ``EVENT_SLOTS`` stays at 4, the setting nearest the size estimate, and the
specification states the bound (Throughput). A workload run of about 60 us sees 0.15 forced
closes on average. The run now allows two and compares the count with the model's.

**dr03_windows and dr08_soft_resets (testbench).** ``dr03_windows`` drew pulses whose rise
rarely fell in class 0 or 1, and now draws each pulse's rise between its class's thresholds
and its energy inside its bin. ``dr08_soft_resets`` aimed each ``CTRL`` write from a computed
``clk_sys`` edge, but the write is taken by the next ``clk_core`` edge, which moves the reset
by up to 7.3 ns against 5 ns steps of offset. It now measures both clocks and ends the write
at a core mid-cycle within 2 ns of the offset, with one output trial in each word.

**Seeds in the simulator.** The simulator keeps a random generator for each process, so the
bench's single ``$urandom(seed)`` moved only the core clock's draws there: the first sweep
with it passed all 240 runs at 20 seeds because every seed drew the same traffic. Every
drawing process of the bench now seeds itself from ``+seed``.

**Mutant.** With the new aiming, the mutant that never resets link D's FIFO write-alive flag
survived: the marked photons were read again only at some pointer positions. Before each
link reset, ``dr08_soft_resets`` now sends 300 hits alone on that link, so a read side that
reads on through the reset reads a hit again wherever its pointer stands.

After the fixes, ``make bench-sweep`` passed all 240 runs of seeds 1 to 20
(run ``sweep_final``), and the Verilator build all 480 runs of seeds 1 to 40 (before the
last ``dr08_soft_resets`` change, which passed seeds 1 to 24 of its run).
At commit 0c3782f, the release's bench, ``make bench-sweep SWEEP_SEEDS=1:40`` passed all 480
runs of seeds 1 to 40 (run ``sweep_release_1_2``, 4 jobs beside the release run):

.. code-block:: text

   test=workload                 40/40 pass, mean  7.60 s
   test=dr01_slots               40/40 pass, mean  6.26 s
   test=dr08_soft_resets         40/40 pass, mean  9.63 s
   test=reorder_overflow         40/40 pass, mean 11.94 s
   sweep: 480 of 480 runs pass: PASS

Functional ECO
--------------

``make route`` with ``ECO`` at its default builds the base first: the committed RTL with the
fault patch applied, which is release 1.1's RTL, through the whole flow in ``build/base``.
Its synthesized netlist equals release 1.1's byte for byte, and its routed DEF has the same
components, nets and special nets. ``eco/eco.tcl`` then edits the base's routed database:

- the ten loads of the three ``no_later`` flags move to the ``earlier`` flag of the same
  slot, which is exactly the RTL change, since nothing else reads ``no_later``;
- each flag leaves its scan chain, whose next flop takes the flag's own scan input;
- the flags and the 46 cells that only they read are removed, and 91 filler cells fill the
  gaps;
- the 104 nets whose pins changed are routed again incrementally, against the solid pad
  stubs that the base was routed against, and the stubs then become fingers as in the base.

.. code-block:: text

   eco: 10 loads moved from 3 no_later flags to the earlier flags
   eco: 49 cells removed
   eco: 91 filler cells added
   eco: 104 nets routed again
   route: 0 detailed route violations
   route: 0 antenna violations
   registers: 7328 in the new netlist, 7328 in the ECO layout, 7331 in the base: PASS

The new synthesis reads the ``earlier`` flag where release 1.1's read ``no_later`` and has no
``no_later`` flag, so its changed cone holds no new gate and moving the loads is the whole
change. ``eco/check_registers.py`` matches the layout's registers with the new netlist by
name, and sign-off's ``equiv`` and ``rtl`` prove the layout against the new netlist and RTL.
The ``[frozen]`` table of the sign-off configuration holds the pins, the outline and the
placement of every base cell, with the 49 removed cells listed. The whole ECO stage takes
under a minute.

Closing run
-----------

The first closing run, ``make BUILD=build/final12 signoff SIGNOFF_OPTIONS=--record`` from an
empty build folder at commit 520d455 (run ``release_1_2_first``), failed ``gatesim`` (22 of
24): ``dr01_slots`` failed on the synthesized and on the final netlist, because the new
``tie_order`` phase used crystals whose walk and weight entries the run never loaded, and
gate-level simulation fills the SRAMs at random. The bench now loads them (commit 6916682).
Every other check of that run passed. A ``runs/signoff.csv`` written from that build,
although the run failed, was committed with commit 0c3782f without saying so; the passing
run below wrote the same 17 figures again, value for value, so the file in the repository
is now the passing run's record.

The closing run of release 1.2 (run ``release_1_2``) is
``make BUILD=build/final13 signoff SIGNOFF_OPTIONS=--record`` in a clean checkout of commit
0c3782f, from an empty build folder, on a new machine whose cache held nothing. It built the
base (release 1.1's RTL through the whole flow), the ECO and the GDS, then ran the whole
sign-off at 4 jobs, then the project's own checks. The ``make`` took 130 minutes, the
sign-off about 98 of them. A dry run of the CI command in another clean checkout ran beside
it for its first 20 minutes, up to the first checks of the sign-off.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 289 s
   PASS  bench        21 of 21 items passed, 472 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 870 s
   PASS  lvs          24 of 24 items passed, 2721 s
   PASS  ir           4 of 4 items passed, 4456 s
   PASS  gatesim      24 of 24 items passed, 4562 s
   PASS  drc          3 of 3 items passed, 4809 s
   PASS  mutants      2 of 2 items passed, 5273 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 84 s
   SIGNOFF PASS chervil_ctp: 31 passed; not applicable: rebuilt, levels, record

The other checks passed as well, and ``signoff/pending`` is empty. The drc check ran the
863 rules of the kit's deck, extra rules included, with no marker; the 1,005 Pad.fR markers
where a bond pad meets its I/O cell are inside the kit's black boxes and not counted, as in
release 1.1. ``faults`` planted ``tests/faults/age_order_tie.patch`` and the bench failed
it. ``frozen`` found no change of pins, outline or placement beyond the 49 listed removals.
Mutants are 30 of 30 and 20 of 20, coverage 99.74% of lines and 97.96% of branches.

The project's own checks followed in the same ``make``, each failing case failing as it
must:

.. code-block:: text

   registers: 7328 in the new netlist, 7328 in the ECO layout, 7331 in the base: PASS
   scan_shift: 8 chains, 7328 flops, 11 lockup latches, ..., 14688 bits compared, 0 mismatches, PASS
   four_state: 22 control outputs, 4100 samples from 100 ns to 4200 ns, 0 outputs ever unknown, PASS
   monitor_skew: worst data after ready, slow 0.694 ns (u_tpmon/temp[5]), fast 0.254 ns, PASS
   analog_supply: AVDD 1.21 ohm 1.82 mV, AVSS 1.20 ohm 1.81 mV, limit 12.0 mV, 0 faults, PASS
   utilization: 55.1% of 3039617 um2 core, 52504 cells, 780396 um2 macros, ..., PASS

Then ``make BUILD=build/final13 handoff handoff-check handoff-check-bad monitor-views
monitor-views-bad`` gave:

.. code-block:: text

   handoff_ports: 88 pads, 68 signal ports in the abstract, 3 timing views and 2 netlists, 0 mismatches, PASS
   handoff_timing: 110 figures at 3 corners, worst difference 0.0093 ns, 0 beyond 0.01 ns, ..., PASS
   handoff_constraints: 6 sessions of 2 modes at 3 corners, worst difference 0.000000 ns, ..., PASS
   monitor_views: 27 pins against the specification, the DEF and the GDS, ..., PASS

and each failing case was rejected as it must be. Each Liberty view is written in a timer
session of its own, one corner loaded.

The release run, ``signoff run signoff/chervil_ctp.toml -D build=build/final13 --release``
on the same build after the hand-off checks (run ``release_1_2_release``), gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2354 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2782 s
   PASS  faults       1 of 1 items passed, 85 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chervil_ctp: 32 passed; not applicable: rebuilt, levels

Its record check compared its figures with the ``runs/signoff.csv`` of the closing run and
passed. Its drc ran the main deck with density, so the extra rules are checked only by the
closing run above, as in release 1.1.

Bench time
----------

Sign-off's guidance for the bench is 40 s for the twelve runs together. Release 1.1's bench
took 12.4 s with the link clocks on ``clk_sys``'s edges, and release 1.2's first closing run,
on the machine that built release 1.1, about 34 s with no note. On the machine of the
closing run the same bench took longer, and the time moved with the machine's state:

=============================================  =========  ===================================
Run                                            Sum (s)    Beside it
=============================================  =========  ===================================
``release_1_2`` (bench check)                  52         sign-off's other checks, and a CI
                                                          dry run in another checkout
``release_1_2_release`` (bench check)          70         the release run's other checks
``bench_quiet_1_2`` (``--only bench``, alone)  72         nothing of this project
=============================================  =========  ===================================

Each run is one simulator process and its CPU time equals its wall time, so the spread is
the machine's speed, not waiting. In ``bench_quiet_1_2`` the time went to:

.. code-block:: text

   reorder_overflow 11.4 s   dr08_soft_resets 8.0 s   dr06_spi 7.2 s   dr01_slots 7.0 s
   workload          6.7 s   resets           6.5 s   dr10_monitor 6.0 s   dr09_restart 4.6 s
   dr03_windows      4.2 s   dr02_skew        3.7 s   r4_out_full  3.7 s   dr05_due     2.7 s

The runs simulate 315 us to 1 ms of chip time at 140 to 170 us a second. With its own
oscillators, each of the five 100 MHz clocks has edges of its own, and the simulator
evaluates the chip at every distinct edge time: the 910 us workload has about 1.16 million
clock edges (five clocks of about 91,000 cycles and ``clk_core``'s 125,000), against about
0.43 million when the links shared ``clk_sys``'s edges. That, not the checks, is where the
time went from release 1.1's 12.4 s. Sign-off's 40 s guidance is not met on this machine: shortening the runs would take out phases that catch mutants or
failures of the sweep, and a change of the bench after the closing run would have needed
the whole sign-off again. The checks are kept. In the closing run ``gatesim`` finished at
76 minutes and ``mutants`` at 88, within the sign-off's 98 minutes.

Whole flow on the new RTL
-------------------------

``make BUILD=build/newflow ECO= place check-floorplan`` at commit 0c3782f (run
``newflow_1_2``) ran the whole flow on the new RTL instead of the ECO. Synthesis and the
floorplan passed; the placement stopped at the project's estimator channel check:

.. code-block:: text

   channel: 37357 um2 of estimator cells and 15540 um2 of other logic (29.4%) between the tables
   channel:   u_regs 8795 um2
   channel:   u_spi 3659 um2
   Error: place.tcl, 100 channel: other logic takes over 2.0% of the estimator channel

The base, release 1.1's RTL, passed the same check in the same closing build. With three
flip-flops and 46 cells fewer, the global placer put much of the register file and the SPI
block between the tables; the cause inside the placer was not traced. Following it
would mean re-judging the floorplan and closing timing and routing anew for a change of
a few gates, while the ECO keeps every other cell, wire and slack of the signed-off layout.
The ECO is the release flow, and CI builds the base and the ECO.

Against release 1.1
-------------------

Release 1.1's figures are from its closing run (``release_1_1``, ``runs/release_1_1.rst``),
release 1.2's from ``release_1_2``; both from sign-off's report.

===============================  =================================  =================================
Item                             release 1.1 (``release_1_1``)      release 1.2 (``release_1_2``)
===============================  =================================  =================================
Synthesized netlist              41,846 cells, 7,331 registers      changed: 41,676 cells (170 fewer),
                                                                    7,328 registers; equivalent to
                                                                    the new RTL (equiv, rtl)
Routed layout                    52,553 placed cells                52,504: 49 removed, 0 added,
                                                                    0 moved, 0 resized; 91 fillers
Nets                             --                                 104 routed again by the ECO;
                                                                    151 with changed wiring in
                                                                    sign-off's count
func setup, slow/typ/fast (ns)   +0.851 / +1.512 / +1.569           +0.851 / +1.512 / +1.569
func hold, slow/typ/fast (ns)    +0.256 / +0.164 / +0.087           +0.256 / +0.164 / +0.087
shift setup, slow/typ/fast (ns)  +4.979 / +5.929 / +6.362           +4.979 / +5.929 / +6.362
shift hold, slow/typ/fast (ns)   +0.287 / +0.164 / +0.087           +0.287 / +0.164 / +0.087
Static IR drop, VDD              0.22% (2.69 mV)                    0.22% (2.68 mV)
Static IR drop, VSS              0.16% (1.93 mV)                    0.16% (1.92 mV)
Power at the workload            61.3 mW                            61.0 mW
Workload hit rate                99.88 Mhits/s                      100.02 Mhits/s
Workload events, dropped hits    295, 0                             297, 0
Workload forced closes           0 (any was a failure)              1 (at most 2; the model's too)
Latency, closing to FIFO write   13 cycles                          13 cycles
Bench time, twelve runs          12.4 s                             52 s (52 to 72 s, Bench time)
Mutants, all and control         30 of 30, 20 of 20                 30 of 30, 20 of 20
Coverage, lines and branches     99.74%, 97.96%                     99.74%, 97.96%
DRC with extra rules, LVS        0 markers, 24 of 24                0 markers, 24 of 24
===============================  =================================  =================================

Every worst slack equals release 1.1's within 1 ps (func setup at slow is 0.850767 ns
against 0.850766). Sign-off counts 151 nets whose wiring differs from the base, where the
ECO's log routed 104 again; the difference was not traced net by net. The workload's
traffic is drawn differently in release 1.2's bench (own oscillators, a seed for each
process), so its events, hit rate and power are those of other traffic and are not a
measure of the change. The forced close of the closing run's workload is also the
model's: the run checks ``FORCED_CLOSES`` against the model's count.

Runs
----

- ``release_1_2_first``: the first closing run at 520d455, failed on ``gatesim`` (above).
- ``release_1_2``: the closing run at 0c3782f, SIGNOFF PASS.
- ``release_1_2_release``: the release run on the same build.
- ``bench_quiet_1_2``: ``signoff run --only bench`` on the closing build, alone.
- ``sweep_release_1_2``: ``make bench-sweep`` at seeds 1 to 40 on the release's bench.
- ``newflow_1_2``: the whole flow on the new RTL, stopped at the placement's estimator
  channel check.

Release 1.2
===========

Release 1.2 puts the clock relations of the board back into the testbench and fixes what
they showed. Each link clock and ``clk_sys`` now has an oscillator of its own in every run:
a period drawn within 100 ppm of 10 ns and a phase of its own, so the five 100 MHz clocks
slide against each other and against ``clk_core``. A seed sweep of the new bench found one
design fault, in the tie rule of the cluster builder's age order, which is fixed as a
functional ECO on release 1.1's routed layout, and four testbench faults.

Status: not signed off. The closing ``make BUILD=build/final12 signoff SIGNOFF_OPTIONS=--record``
ran from an empty build folder at commit 520d455. Every check passed except ``gatesim``
(22 of 24): ``dr01_slots`` failed on the synthesized and on the final netlist, because the
new ``tie_order`` phase used crystals whose walk and weight entries the run never loaded,
and gate-level simulation fills the SRAMs at random. The bench now loads them (commit
6916682), and the rebuilt gate-level bench passes ``dr01_slots`` from seeds 1, 2
and 3 and from all ones. The whole run, the hand-off check and the release run were not
repeated after that fix, so release 1.2 is not signed off. ``runs/signoff.csv`` was not
renewed, since the run failed. Among the passed checks of that run: slack 42 of 42, frozen
4 of 4, equiv, rtl, lvs 24 of 24, routing, antenna, bench (under 40 s, no note), mutants,
coverage, faults, ir, power.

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

Against release 1.1
-------------------

- Synthesized netlist: changed, 41,706 cells and 7,328 registers against 41,876 and 7,331.
- Routed layout: 49 cells removed, 91 filler cells added, no cell moved, 104 nets rerouted.
- Worst slacks: the closing run's slack check passed all 42 items; the laypnr report of the
  ECO gives the same worst setup (+0.016 ns) and hold (+0.082 ns) as the base.
- IR drop, power and workload figures: the ir and power checks passed in the closing run;
  the figures were not recorded, since the run failed on gatesim.

Open
----

- The whole sign-off, the hand-off check and the release run after the gate-level fix.
- The pad list, the board timing sheet and the hand-off checks were not regenerated.

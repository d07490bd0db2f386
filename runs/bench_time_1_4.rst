Bench time, release 1.4
=======================

The bench's twelve runs drive the chip at its pins with six free-running clocks: ``clk_core``
at 7.272 ns and five 100 MHz oscillators (four links and ``clk_sys``), each with its own period
and phase. That is about 1,275 clock edges per simulated microsecond, none of them shared, so
the simulator evaluates the design at every one of them whether or not anything moves.
Sign-off asks that the runs together stay under 40 s, because the gate-level and mutants
checks repeat them.

Measurement
-----------

Every figure below is from this machine (AMD EPYC, 15 cores, 47 GB), with the bench built by
sign-off's own command (``signoff run -j 4 signoff/chervil_ctp.toml --only bench``, which
compiles the simulator's C++ at ``-O1``) and then each run started alone by
``python3 tb/bench_time.py --bench <build>/bench/obj/bench --core N``, one run at a time,
pinned to one core, on a quiet machine. The three benches ran side by side on cores 2, 6
and 10.

.. code-block:: text

   run                   release 1.2 (0c3782f)   release 1.3 (b611638)   release 1.4 (46380d4)
                          wall s    sim us        wall s    sim us        wall s    sim us
   workload                 5.78       910          8.59       910          8.50       884
   dr01_slots               4.37       679          6.09       679          6.25       652
   dr02_skew                3.60       539          4.74       539          3.94       420
   dr03_windows             3.28       525          4.76       525          4.59       501
   dr05_due                 2.40       315          3.58       315          3.19       288
   dr06_spi                 4.99       677          6.18       677          6.20       677
   dr08_soft_resets         8.04      1154         10.36      1154          7.19       760
   dr09_restart             4.04       609          5.77       609          5.40       582
   dr10_monitor             3.47       538          4.90       538          4.99       515
   resets                   6.81       815          7.79       815          7.85       734
   r4_out_full              6.29       478          4.47       478         23.89      3202
   reorder_overflow         8.32      1243         11.77      1244         11.31      1216
   all                     61.38      8482         78.99      8483         93.31     10431
   simulated us per s        138                    107                    112

Building the bench took 4.4 s to convert and 43 s to compile at four jobs (release 1.2:
4.9 s and 42 s). Sign-off's own figure, the sum of the runs' wall times while it runs four at
a time, was 92 s for release 1.3 and 97 s for release 1.4 on the same quiet machine.

A profile of the workload run (``perf record``) puts the time in the design's evaluation:

.. code-block:: text

   share of samples                          release 1.3   release 1.2
   active region (logic that feeds clocks)       47.0%        43.8%
   register updates and their logic              17.8%        13.7%
   trigger computation                           14.7%        13.8%
   bench processes and the delay queue           13.5%        18.8%
   bench and model code                           0.3%         0.5%
   other                                          6.5%         9.3%

Release 1.3's 63 clock gates are derived clocks, which the simulator evaluates in its active
region at every edge: its trigger vector grew from 192 to 256 entries. Idle stretches cost as
much as traffic (68 to 87 us per wall second in the runs' idle and busy phases alike), because
the clocks run either way.

Where the simulated time goes, in release 1.3's bench (us, from a scratch build that printed
the time at each phase):

.. code-block:: text

   SPI table loads                 3,005
   SPI register writes             1,632   (707 of them rewrites of all 15 configuration registers)
   SPI reads                       2,279   (about 1,080 of them 21 full counter reads)
   quiet waits for events            561   (435 in dr08's output resets, held to their limit)
   fixed waits                        34
   traffic and directed waits        970   (656 in reorder_overflow's 65,600-hit burst)
   all                             8,481

About four fifths of the simulated time is SPI at the specification's 10 MHz maximum.

The spread
~~~~~~~~~~

Release 1.3's runs took 112 s in its closing run and 53 s in a rebuild of b611638 on another
machine. Here they take 79.0 s one at a time and 92 s in sign-off's own figure. The simulated
time did not change from release 1.2 (8,482 against 8,483 us, the same clock edges), so there
are no more events. What moved the figure:

- The clock gates: release 1.3's bench takes 29% more wall time than release 1.2's for the
  same simulated time (78.99 against 61.38 s).
- Load: sign-off runs four bench runs at a time, and in a whole run beside the coverage,
  mutants and DRC checks. That gave 112 s in the closing run against 92 s alone.
- The machine: the other machine's 53 s is about 1.7 times as fast as this machine's 92 s.
  Its processor was not recorded, so this is not explained further.

Changes and what they saved
---------------------------

Each change keeps every check; the seed sweep, coverage and every mutant that release 1.3's
bench caught were run again on the changed bench.

.. code-block:: text

   change                                                     simulated us   wall s (pinned)
   write_config writes only registers that changed                 -360
   dr08's output-reset trials end their wait after 2 us of
     output silence instead of the 100 us limit                     -390
   dr02 reads REORDER_OVERFLOWS alone around its early hits          -90
   dr08 weight and scan switch placed for coverage                   +11
   together, twelve runs as in release 1.3                          -809        78.99 -> about 73.6
   r4_out_full: DROPPED_A and DROPPED_C past 65,535                +2,724       +19.4
   release 1.4                                                    10,431        93.31

- The configuration registers are reset only by ``rst_n`` (interface specification, Resets)
  and their reset values are checked in ``dr06_spi``, so a rewrite of an unchanged value
  checks nothing.
- An event later than the 2 us of silence lands in the next epoch and fails there as
  unexpected.
- The dropped-hit phase cannot be shorter: a link FIFO drops at most one hit per link word,
  four link clocks, and 65,536 drops plus the 262 words that the FIFO keeps take 2.63 ms even
  with links A and C dropping at once. The silent links' clocks and ``clk_sys`` are stopped
  low during the flood, which takes its cost from about 11 to 7.6 ms of wall time per
  simulated microsecond.

Checks kept, each run on the final bench: coverage 99.75% of lines and 98.28% of branches
(release 1.3: 99.75% and 98.06%), the seed sweep at seeds 1 to 40 (480 of 480 runs pass) and
gate-level simulation (24 of 24, ``--only gatesim`` on the release layout). The 44 mutants of
the draw that release 1.3's bench caught were rerun in the mutant harness on the bench with
the first four changes, before the counter phase, and each still failed its run; the closing
run's mutants check draws all 50 again on the final bench (``runs/release_1_4.rst``).

What is open
------------

The bench misses 40 s: 93.3 s one run at a time and 97 s in sign-off's figure on a quiet
machine. The limits are the SPI time, in which every frame is a check or a table entry that a
check needs, the dropped-hit phase, and the cost of the six clocks. Reaching 40 s would take
out table entries, register checks or the counter phase, so the figure is listed in
``signoff/pending`` (row ``target:bench_time``).

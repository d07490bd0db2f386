Two faults that passed every bench run
======================================

Two one-line faults in the RTL of release 1.7 passed every run of sign-off's bench, and so
every test of CI, at commit d5d03a6. The bench now catches both, and sign-off's ``faults``
check plants each of them at every whole run (``tests/faults/close_valid_reset.patch`` and
``tests/faults/rise_ranks_unlisted.patch``). The RTL and the layout are release 1.7's; only
the bench, the sign-off configuration's fault list and the documents changed.

The faults
----------

``close_valid_reset``: in ``ctp_cluster``, the close register ``close_valid`` loses its reset
(``close_valid <= 1'b0`` in the reset branch becomes an empty statement). When a core reset
asserts in a cycle in which a window closes, ``close_valid`` stays 1 through the reset. The
classifier takes it on the first edge after the release, and the event of that close, whose
photons were merged before the reset, leaves the chip after it. The specification's core
reset loses all in flight (interface, ``CTRL.core_reset``; specification, Resets).

``rise_ranks_unlisted``: in ``ctp_regs``, ``RISE_RANKS`` reads with bit 7 set
(``{25'd1, ...}`` for ``{25'd0, ...}``). The interface says that unlisted bits read 0.

Why they passed
---------------

Both passed all twelve runs at seed 1 (the bench built as for the seed sweep, 137.5 MHz,
each fault in a copy of the RTL). Read from the bench's code:

- ``dr06_spi`` compared every register read under the mask of its listed bits, in the reset
  values, the bursts and the single reads, so no unlisted bit was ever compared.
- The core resets of ``dr08_soft_resets`` compare each reset's events with the reference
  model with loss allowed: an event that left after the reset still matched an event that the
  model expected, so no check asked when an event left. Their photons are sent before the
  write starts (the write waits for a steady output stream and then takes 5.6 us), and the
  writes are aimed at the output link's words, so whether a close was in flight at the reset
  was left to chance; this was not measured.

The tests
---------

- ``dr06_spi`` compares whole words: the reset values of addresses 0x0000 to 0x0015, a
  write of all ones to ``IRQ_MASK`` and to every configuration register from ``HOLDOFF`` to
  ``ENERGY_T3`` (each must read back exactly its listed bits), and the random bursts and
  read bursts that follow. It adds 111 us of simulated time (677 to 788 us).
- ``dr08_soft_resets`` adds eight core resets while windows close, after its eight aimed core
  resets. Each trial sends one photon per link word on all four links, each in a window of its
  own (``MIN_PHOTONS`` 1, ``HOLDOFF`` 64), from 1.5 us before the ``CTRL`` write lands until
  2.5 us after it, so the chip closes a window in about 60 to 70% of its core cycles when the
  reset asserts. The events are compared with the model with loss allowed, and no event may
  leave the chip after the cut window (300 ns after the write) until the next trial's photons;
  the wait after the release is 1 us. The trials add 97 us of simulated time (2.386 to
  2.482 ms).

Runs
----

All on this machine, 2026-12-26, on the RTL of d5d03a6 (unchanged since b49ec81).

Seed sweep build, bench runs ``dr06_spi`` and ``dr08_soft_resets`` at seeds 1 to 4:

=========================  ================  ==================  ===============================
RTL                        grade             ``dr06_spi``        ``dr08_soft_resets``
=========================  ================  ==================  ===============================
release 1.7                137.5 and 160     pass, all seeds     pass, all seeds
``close_valid_reset``      137.5 MHz         --                  fails at every seed; trials
                                                                 caught: 4, 6, 3 and 7 of 8
``close_valid_reset``      160 MHz           --                  fails at every seed; trials
                                                                 caught: 5, 3, 4 and 8 of 8
``rise_ranks_unlisted``    137.5 MHz         fails at seeds 1,   passes (no register check)
                                             2 (first at the
                                             reset values)
=========================  ================  ==================  ===============================

Over the 64 trials a fault-bearing close was in flight at 40 (62%), so eight trials miss it
with a chance of about 0.38^8, 4e-4, at any one seed; the miss is a chance, not a proof.
Before the new checks, both faults passed all twelve runs at seed 1 at 137.5 MHz.

Sign-off (``signoff run signoff/NAME.toml --only ...``, 4 threads):

- ``faults`` at 137.5 MHz: 3 of 3 caught. ``close_valid_reset`` fails ``dr08_soft_resets``
  in 6 of its 8 trials, ``rise_ranks_unlisted`` fails ``dr06_spi`` at the reset values, at the
  all-ones read and in the burst; ``age_order_tie`` fails ``dr01_slots`` as before.
- ``faults`` at 160 MHz: 3 of 3 caught; ``close_valid_reset`` in 7 of 8 trials.
- ``lock``, ``design``, ``coverage``, ``bench`` and ``mutants`` at 137.5 MHz, and ``lock``,
  ``design`` and ``bench`` at 160 MHz (CI's checks): all pass. Coverage 99.77% of lines and
  98.63% of branches (release 1.7: 99.77% and 98.44%); mutants 28 of 30 and 17 of 20, the
  same five survivors as release 1.7 (27, 28, 98, 104, 109).
- ``gatesim`` on a layout built anew by the flow from this commit's RTL (``make
  BUILD=build/r41 gds``, release 1.7's RTL and flow): 24 of 24 items pass at each grade, the
  twelve runs on the synthesized and the final netlist from three random starts and from all
  ones.
- Bench time: the twelve runs took 127 s against 119 s for d5d03a6's bench, the two run side by
  side at 137.5 MHz (``dr06_spi`` 6.8 to 8.4 s, ``dr08_soft_resets`` 28.1 to 30.4 s). Sign-off's
  guidance is 40 s (U-3, open).

CI: ``.ci/run`` from a clean clone of 68a4f4b with an empty ``HOME`` and a plain ``PATH``,
at low priority: exit 0 in 1,346 s; every selected sign-off check and project check passed,
every failing case was rejected.

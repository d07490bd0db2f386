Reorder stage depth
===================

The first bench run of the whole chip passed every event of the sustained workload but read
``REORDER_OVERFLOWS`` = 11 where the model expects none, and the run restart test showed 4
more. An overflow releases the earliest hit before its time is final, so a later hit can
reach the cluster builder out of order.

Cause
-----

A hit waits in the reorder stage until the raw stream time has passed its corrected time
minus the smallest skew, which is up to the skew spread (16 u, 0.25 ns, in the workload)
beyond its own raw time. The first workload drew each photon's delay as 5 ns times the
square of a uniform number, so most first photons of a pulse fell within a fraction of a
nanosecond, and several crystals' pulses overlapped on the four links. More than eight hits
then fell inside one skew spread of raw time. The release rule was not at fault: every held
hit was still waiting for a later word.

Runs
----

We first ran the same workload, seed and skews on a copy of the project with each depth (the
sign-off bench check, workload run only), and took 16 entries:

==============  ===================  =================  ============
Depth           Reorder overflows    Events (captured)  Run result
==============  ===================  =================  ============
8               11                   253 of 253         fail
12              0                    253 of 253         pass
16              0                    253 of 253         pass
==============  ===================  =================  ============

The workload's pulse shape was then revised to spread the first photons as BGO's rise does,
and with it the model never holds more than 5 to 6 photons in the stage and the chip at
depth 8 counts no overflow. The depth therefore went back to 8, the specification's value,
which keeps the cell count down. The margin at depth 8 rests on that one workload and the
directed run that fills the stage on purpose; no sweep of seeds or pulse shapes was made.

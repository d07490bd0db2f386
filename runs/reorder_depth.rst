Reorder stage depth
===================

The first bench run of the whole chip passed every event of the sustained workload but read
``REORDER_OVERFLOWS`` = 11 where the model expects none. The run restart test showed 4 more.
An overflow releases the earliest hit before its time is final, so a later hit can reach the
cluster builder out of order.

Cause
-----

A hit waits in the reorder stage until the raw stream time has passed its corrected time
minus the smallest skew, which is up to the skew spread (16 u, 0.25 ns, in the workload)
beyond its own raw time. The workload's pulses put most of their first photons within a
fraction of a nanosecond, and pulses of several crystals overlap on the four links, so more
than eight hits can fall inside one skew spread of raw time. With eight entries the stage
filled in bursts. Nothing is wrong with the release rule: every held hit was still waiting
for a later word.

Fix
---

``REORDER_DEPTH`` goes from 8 to 16. The same workload, seed and skews were run on a copy of
the project with each depth (sign-off bench check, workload run only):

==============  ===================  =================  ============
Depth           Reorder overflows    Events (captured)  Run result
==============  ===================  =================  ============
8               11                   253 of 253         fail
12              0                    253 of 253         pass
16              0                    253 of 253         pass
==============  ===================  =================  ============

Twelve entries were enough for this seed. We take 16 to leave margin for denser pulses and
wider skew tables, at a cost of about 150 cells an entry. The run with 12 entries is the only
evidence for the margin, and no seed sweep was made.

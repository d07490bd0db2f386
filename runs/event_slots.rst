Event slots and cell count
==========================

The specification plans 31,000 cells with 8 open event slots and accepts 4 to 16. We
synthesized the complete RTL at each setting with the flow's synthesis script at the slow
corner (``EVENT_SLOTS`` given to synthesis as a make variable) and counted logic cells as
sign-off counts them, all cells less buffers and ties.

===============  ======  ==========  =============  =============
``EVENT_SLOTS``  Cells   Registers   Buffers, ties  Logic cells
===============  ======  ==========  =============  =============
4                41,775  7,325       1,367          40,408
8                47,888  8,283       2,340          45,548
12               54,396  9,257       2,612          51,784
16               60,796  10,247      3,510          57,286
===============  ======  ==========  =============  =============

Each slot adds about 1,400 logic cells and 245 registers to a fixed part of about 34,600. The
estimator's eight lanes alone take about 11,300 cells, and the cluster builder at 8 slots
about 11,800, so the plan's 31,000 is out of reach at any legal setting. We set
``EVENT_SLOTS`` = 4, the nearest (30% over), and cut nothing from the function. The
sustained workload ran at 4 slots with no forced close. The chip's ceiling in the locked
limits is 62,000 cells.

The default was changed in the top's parameter list, and synthesis takes it from the RTL.
After the change the flow's synthesis gave 41,775 cells again and placement put cells and
macros at 56.7% of the core with setup +0.209 ns at the slow corner.

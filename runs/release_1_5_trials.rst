Release 1.5 trials: the 160 MHz grade
=====================================

These runs took the whole flow to the 160 MHz grade (``clk_core`` 6.25 ns, 0.188 ns setup
uncertainty, 6.0 ns crossing bound) in build folders of their own. Each names its commit and
the changes it carried. Setup is at slow and hold at fast, in func, with the grade's
uncertainty and 5% OCV. The flow's figures are its own timer's on its routed parasitics, read
as sign-off reads them. Sign-off figures are from ``signoff run ... --only`` runs at the same
build.

First trial: a netlist without its clock
----------------------------------------

The first trial (build ``t160``, commit 2bfad11, release 1.4's RTL) placed at -1.815 ns
(TNS -240.9 ns), left -1.899 ns after the clock trees and stopped at global route with one
overflow marker and -1.848 ns. The worst paths were ripple chains of 3 to 5 ns in the
estimator's lane sum and in the cluster slots' compares.

The cause was synthesis, not the RTL. Synthesis reads a single constraints file and does not
see the Tcl variables that the grade file sets, so every line of ``func.sdc`` that named the
grade's values failed (13 warnings in its log) and the netlist was built with no ``clk_core``
at all, for area. Since commit 5d2150b synthesis reads the grade file and the mode file as one
run-time copy, and the stage stops on any constraint line that it could not apply.

On the same netlist, the placement repair with the option that keeps repairing the reachable
ends (a tool setting, tried in a scratch copy of the placement script) ended at -1.712 ns
against -1.729 ns, so no repair setting could have closed it. That netlist is now the failing
case of the placement gate (G-3): ``flow/place.tcl`` stops it with
``placement: setup -1.815 ns at slow against the gate of -0.312 ns``.

The release flow at 160 MHz
---------------------------

Build ``s160`` (commit 940160d plus the synthesis fix, release 1.4's RTL with the core reset
stages) closed in the flow at the first attempt:

==========================  ==========  ===========  ============
stage                       setup (ns)  hold (ns)    ``clk_core``
                                                     skew, slow
==========================  ==========  ===========  ============
placement                   +0.050      --           --
clock trees                 +0.231      +0.056       0.557 ns
global route                +0.461      +0.081       --
detailed route, repaired    +0.468      +0.077       0.670 ns
==========================  ==========  ===========  ============

No overflow, no router violation. Sign-off's timing on it: setup +0.855 ns at 137.5 MHz and
+0.512 ns at 160 MHz, hold +0.072 ns at both, power 52.29 mW at 160 MHz (22.73 mW without the
pads, against the grade's 24.1 mW).

Clock trees below the gates
---------------------------

The skew of ``s160`` (0.670 ns) missed release 1.2's 0.443 ns. Reading its trees showed two
causes. The tree script hung each SRAM clock pin on a buffer beside the macro, so the tap net,
often driven by a ``sg13g2_buf_1``, carried the long wire to the macro and clocked every
register below that tap up to 0.6 ns late. And the estimator's gates drive 7 to 11 levels of
small cells.

Three trees were built on ``s160``'s placement and routed:

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 16 12

   * - tree
     - flow skew, slow/fast (ns)
     - sign-off setup, 160 MHz (ns)
     - sign-off power (mW)
     - sign-off clock skew (ns) [1]_
     - clock gates
   * - release 1.4's script (``s160``)
     - 0.670/0.213
     - +0.512
     - 52.29
     - 0.854
     - 127
   * - gates cloned by place, repeaters 300 um apart, SRAM buffers at their taps (``gate_clones``)
     - 0.397/0.129
     - +0.550
     - 56.50
     - 0.861
     - 598
   * - SRAM buffers at their taps (``sram_buffers``)
     - 0.406/0.132
     - +0.483
     - 52.41
     - 0.709
     - 127

.. [1] Sign-off's own figure, over every clock pin of ``clk_core`` including the SRAMs, whose
   lead is on purpose. The target is the project's figure over the registers.

Cloning split each gate's registers by place into groups of at most 24 within 200 um, with a
copy of the gate at each group's centre, except where the enable had less than 1 ns of slack.
It brought the registers within two levels of their gate, but its 471 extra gates raised the
clock power from 8.44 to 12.55 mW, and the core to 26.9 mW, over the grade's 24.1 mW and
against the power that release 1.3's gates recovered. On the release 1.4 trial placement it
also raised global route overflow from 1 to 38 markers. It is not taken.

The SRAM buffer change alone is taken (commit fe76fdd). On ``sram_buffers`` with sign-off's parasitics,
``clk_core``'s skew over its registers is 0.391 ns at slow and 0.132 ns at fast. Of the worst
100 ``clk_core`` setup paths, none has its capture clock more than 0.2 ns before its launch
clock in nominal arrivals (largest 0.143 ns). With the timer's 5% derates on both clocks, less
its reconvergence credit, 22 of them exceed 0.2 ns (largest 0.342 ns). The flow chose no
useful skew. Registers still sit 2 to 11 tree cells below their gate (2: 1,051, 4: 1,741,
9: 907, 11: 164), since that depth is what the gates save power with.

Single-cycle loops
------------------

A variant of the merge, reorder stage, cluster slots and output FIFO credit with
precomputed and duplicated compares was built outside the release (commit 2bfad11 plus its RTL
changes). On the netlist without its clock it took every loop from as low as -1.37 ns to
-0.25 ns or better at placement. With the clock in synthesis, release 1.4's RTL already placed
every loop at +0.22 to +0.63 ns, and the variant at +0.48 to +1.63 ns, for 1,639 more cells and
146 more registers. Since the release RTL closes with margin (sign-off +0.483 ns at 160 MHz on
``sram_buffers``), the variant is not taken. Its locked bench runs matched release 1.4's line for line at
both grades.

That work also tried a register on the whole beat stream into the cluster builder. It passed
at 137.5 MHz but failed ``dr08_soft_resets`` at 160 MHz ("output reset: no trial cut a transfer
after word 2"), because it moved every event by a cycle. This is review case G-1.

Core reset stages
-----------------

With one stage per region (commit 940160d) the longest core reset path at the clock tree stage
fell from a mux and 19 buffers (4.905 ns) to a mux and 11 buffers (4.122 ns), and the worst
recovery slack at that stage rose from +0.770 to +1.374 ns. On release 1.4's layout at 160 MHz
sign-off had read -0.202 ns, through a mux and 32 buffers in series (5.52 ns).

Estimator budget
----------------

The estimator was budgeted stage by stage at 6.25 ns (commit 2bfad11's RTL, placed in a build of
its own). On the netlist without its clock every stage missed by 0.5 to 1.8 ns through 39 to 67
cells. With the clock in synthesis every stage fits, with +0.05 ns (the table read, 5.44 ns of
macro access) to +0.66 ns at placement through 3 to 34 cells; the specification's Estimator
section has the table. The estimator therefore keeps its stages and its 13 cycles.

Before the synthesis fault was found, a variant with six reciprocal stages of two quotient bits
(15 cycles, 270 more registers) was built. It passed the locked bench at both grades with 15
cycles, and placed its worst estimator stage at -0.022 ns, but its global route overflowed by 8
markers near the weight table and the output FIFO. It is not taken. Splitting the lanes gained
no slack for 1,024 more flops.

Runs
====

Each row is one run of the flow that decided something. Setup is the worst slack over all
path groups at the slow corner and hold the worst at the fast corner, both in func with 5%
OCV and 3% setup uncertainty. A positive figure means the stage meets. Overflow counts the
gcell edges over the adjusted capacity after global route. DRC counts the router's markers
after detailed route. Area is the cell area from the placer's report, with its share of the
core. All runs are at 4 threads, and up to ``supply_clean`` with ``EVENT_SLOTS`` = 8. From
``outline_base`` on, the die is the 2,445 um outline fixed at RTL freeze.

====================  ==========  ===========  ========  ========  ========  ========  ========  ===========  ======================
Run                   Date        Commit       Stage     Setup     TNS       Hold      Overflow  DRC          Area (um2, core)
                                                         (ns)      (ns)      (ns)
====================  ==========  ===========  ========  ========  ========  ========  ========  ===========  ======================
placement_first       2026-12-22  17e1ece      place     -3.013    -50.9     --        --        --           1,722,628 (60%)
                                                         [1]_
forwarded_clock       2026-12-22  uncommitted  place     +0.190    0.000     -0.270    --        --           1,721,923 (60%)
                                                                             [2]_
clock_trees_first     2026-12-22  uncommitted  cts       +0.172    0.000     +0.048    --        --           1,768,406 (61%)
clock_trees           2026-12-22  uncommitted  cts       +0.611    0.000     +0.035    --        --           1,770,044 (61%)
route_stock_adjust    2026-12-22  uncommitted  groute    +0.204    0.000     +0.045    11        --           --
route_soft_blockage   2026-12-22  uncommitted  groute    +0.184    0.000     +0.072    11        --           --
route_first           2026-12-22  uncommitted  droute    -1.295    -3.075    +0.016    0         2,852 [3]_   1,780,312 (62%)
capture_tap           2026-12-22  uncommitted  groute    +0.540    0.000     +0.067    1         --           --
capture_delay         2026-12-22  uncommitted  groute    +0.684    0.000     +0.070    1         --           --
route_region_adjust   2026-12-22  uncommitted  groute    +0.755    0.000     +0.073    15        --           --
route_second          2026-12-22  uncommitted  droute    -0.289    -5.327    +0.030    0         2,852 [3]_   1,780,811 (62%)
route_repaired        2026-12-22  uncommitted  droute    +0.236    0.000     +0.080    0         2,852 [3]_   1,785,094 (62%)
supply_clean          2026-12-22  uncommitted  droute    +0.237    0.000     +0.081    0         0            1,784,106 (62%)
signoff_first         2026-12-23  uncommitted  droute    0.000     0.000     +0.072    1 [4]_    0            1,818,866 (63%)
signoff_ports         2026-12-23  uncommitted  droute    +0.005    0.000     +0.085    1 [5]_    0            1,691,352 (59%)
signoff_second        2026-12-23  uncommitted  droute    +0.013    0.000     +0.076    0         0            1,669,163 (58%)
outline_base          2026-12-23  661e6d7      groute    +0.458    0.000     +0.069    0         --           --
outline_weight_east   2026-12-23  661e6d7      groute    +0.454    0.000     +0.073    0         --           --
outline_walk_up       2026-12-23  661e6d7      groute    +0.677    0.000     +0.091    0         --           --
outline_density       2026-12-23  661e6d7      groute    +0.479    0.000     +0.084    0         --           --
outline_combined      2026-12-23  661e6d7      groute    +0.631    0.000     +0.073    0         --           --
outline_weight_30     2026-12-23  uncommitted  groute    +0.711    0.000     +0.094    0         --           --
closure_first         2026-12-23  6eb8513      droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
signoff_closure       2026-12-23  094c9cc      droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
stubs_floorplan       2026-12-23  uncommitted  droute    +0.011    0.000     +0.081    0         0            -- [6]_
stubs_no_ports        2026-12-23  uncommitted  groute    +0.717    0.000     +0.089    0         --           --
stubs_blockages       2026-12-23  uncommitted  groute    +0.717    0.000     +0.089    0         --           --
stubs_solid           2026-12-23  uncommitted  groute    +0.711    0.000     +0.094    0         --           --
stubs_routed          2026-12-23  uncommitted  droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
release_1_1           2026-12-23  9a8e473      droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
base_1_2              2026-12-23  520d455      droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
release_1_2_first     2026-12-23  520d455      eco       +0.016    0.000     +0.082    --        0            1,674,324 (55%)
base_1_2_closing      2026-12-24  0c3782f      droute    +0.016    0.000     +0.082    0         0            1,674,953 (55%)
release_1_2           2026-12-24  0c3782f      eco       +0.016    0.000     +0.082    --        0            1,674,324 (55%)
north_strip_1_3 [7]_  2026-12-24  4eed466      groute    +0.533    0.000     +0.088    203       --           --
north_strip_1_1 [7]_  2026-12-24  4eed466      groute    +0.223    0.000     +0.069    34        --           --
region_regs_1_3 [8]_  2026-12-24  uncommitted  groute    +0.569    0.000     +0.084    10        --           --
region_regs_1_1 [8]_  2026-12-24  uncommitted  groute    +0.608    0.000     +0.060    2         --           --
region_1_3 [8]_       2026-12-24  uncommitted  groute    +0.391    0.000     +0.089    1         --           --
region_1_1 [8]_       2026-12-24  uncommitted  groute    +0.597    0.000     +0.085    0         --           --
region_1_1_routed     2026-12-24  c153e27      droute    +0.534    0.000     +0.080    0         0            1,684,887 (55%)
gated_1_3 [9]_        2026-12-24  uncommitted  droute    +0.493    0.000     +0.078    0         0            1,660,726 (55%)
release_1_3           2026-12-24  6ef3d91      droute    +0.493    0.000     +0.078    0         0            1,660,726 (55%)
release_1_4           2026-12-25  46380d4      droute    +0.493    0.000     +0.078    0         0            1,660,726 (55%)
t160 [10]_            2026-12-25  2bfad11      place     -1.815    -240.9    -0.271    --        --           1,629,940 (54%)
t160_groute [10]_     2026-12-25  2bfad11      groute    -1.848    -222.3    +0.042    1         --           --
s160 [10]_            2026-12-25  uncommitted  droute    +0.468    0.000     +0.077    0         0            -- [6]_
gate_clones [10]_     2026-12-25  uncommitted  droute    +0.472    0.000     +0.077    0         0            1,683,947 (55%)
sram_buffers [10]_    2026-12-25  uncommitted  droute    +0.420    0.000     +0.080    0         0            1,661,367 (55%)
release_1_5 [10]_     2026-12-25  bfb8335      droute    +0.420    0.000     +0.080    0         0            1,661,367 (55%)
gap_mend [11]_        2026-12-25  uncommitted  droute    +0.439    0.000     +0.078    0         0            -- [6]_
release_1_6 [11]_     2026-12-25  6353349      droute    +0.360    0.000     +0.080    0         0            1,661,586 (55%)
release_1_7 [12]_     2026-12-26  b49ec81      droute    +0.468    0.000     +0.077    0         0            1,663,561 (55%)
====================  ==========  ===========  ========  ========  ========  ========  ========  ===========  ======================

.. [1] The output link with ideal clocks. The figure without it was 0.000 ns.
.. [2] Only ``clk_sys`` and ``out_clk`` are propagated at placement, so hold elsewhere is
   that of ideal clocks.
.. [3] All on the supply structures of the pad ring and the monitor supply, none on signal
   nets. See the routing record.
.. [4] With free tracks left. The route script stops on it, so this database was routed past
   it. ``EVENT_SLOTS`` = 4 and a reorder stage of 16 entries. See the sign-off record.
.. [5] As [4]_, with a reorder stage of 8 entries and the signal ports on Metal5.
.. [6] Not kept: the build folder was reused for the next run.
.. [7] With the north strip region of ``runs/release_1_3_trials.rst``, on the current RTL
   (``north_strip_1_3``) and on release 1.1's RTL (``north_strip_1_1``). Routing stops at the
   overflow.
.. [8] The register file region sized from its registers alone (``region_regs_*``) and from
   its registers and their logic (``region_*``), on the RTL of release 1.2 (``_1_3``) and on
   release 1.1's RTL through the fault patch (``_1_1``), in ``runs/release_1_3_trials.rst``.
   Routing stops at the overflow.
.. [9] The release flow on a snapshot of the gated RTL, one commit before its last two
   changes, which moved a declaration and rewrote one if chain; ``release_1_3`` gave the
   same figures.
.. [10] At the 160 MHz grade (6.25 ns, 0.188 ns setup uncertainty), in
   ``runs/release_1_5_trials.rst``. ``t160`` is release 1.4's RTL on a netlist that synthesis
   built without its clock. ``s160`` is release 1.4's RTL with the core reset stages, and
   ``gate_clones`` and ``sram_buffers`` are its clock tree trials; ``sram_buffers`` is the
   release flow, and ``release_1_5`` its closing run (``runs/release_1_5.rst``), whose routed
   DEF equals ``sram_buffers``' byte for byte.
.. [11] At the 160 MHz grade, in ``runs/release_1_6.rst``. ``gap_mend`` is the mended merge
   before the join waited for the merge to keep up (the RTL of 5b9a302), and ``release_1_6``
   the closing run of the RTL of f4fced4.
.. [12] At the 160 MHz grade, in ``runs/release_1_7.rst``: the closing run of the RTL of
   5403758 (range hold and followed links). The working build of the same commit gave the same
   routed DEF byte for byte.

The ``outline_*`` rows are the floorplan experiments on the fixed outline, judged by region
of the congestion map in the record of that name (``runs/outline_floorplan.rst``). The
closure rows are in ``runs/closure_first.rst`` and ``runs/signoff_closure.rst``. The
``stubs_*`` rows try the supply pad stubs as fingers, and ``release_1_1`` is the closing run
of release 1.1, both in ``runs/release_1_1.rst``. ``base_1_2`` is release 1.1's layout
rebuilt as the base of release 1.2's functional ECO, and ``release_1_2_first`` that ECO in
the first closing run of release 1.2, which failed on a testbench fault. ``base_1_2_closing``
and ``release_1_2`` are the base and the ECO of release 1.2's closing run, which passed
(``runs/release_1_2.rst``). The ``north_strip_*`` rows are the first trials of release 1.3,
and the ``region_*`` and ``gated_1_3`` rows the trials that led to its flow. ``release_1_3`` is
the closing run of release 1.3 (``runs/release_1_3.rst``), and ``release_1_4`` that of release
1.4, whose layout is release 1.3's byte for byte (``runs/release_1_4.rst``); from ``region_1_1_routed`` on, the
routed figures are the flow's own after its second repair, on parasitics read as sign-off
reads them.
The ECO routes only its changed nets
incrementally, so it has no overflow figure of its own.

The placement and tree stages are timed on placement parasitics, the global-route stage on
global routes, and the routed stages on extracted parasitics. The records behind the rows
are the output link, the clock trees, the first routing and the first and second sign-offs.

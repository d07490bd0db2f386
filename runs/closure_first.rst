First closure sign-off
======================

The first whole sign-off on the 2,445 um outline ran on ``build/close`` (``make
BUILD=build/close signoff``), built from commit 6eb8513 with the RTL of the review fixes
R-1, R-7 and R-8 and the tester timeplate in the shift constraints. The testbench was still
that of the first full pass. It took 27 minutes with ``-j 4``, and the project's own checks
followed on the same layout.

Verdict
-------

.. code-block:: text

   FAIL  crossings    14 of 15 items passed
           fail reset/rst_n: soft_reset_core_reg: matches no crossing that an earlier entry
           has not taken
   FAIL  slack        42 of 46 items passed
           fail pending/hold/shift/slow_1p08V_125C: nothing fails under the pending row ...
           fail pending/output_setup/shift/slow_1p08V_125C: nothing fails under the pending row ...
   FAIL  record       11 of 18 items passed
           fail setup_slack_ns: 0.85077, recorded as -0.72196 (within 0.145)
   SIGNOFF FAIL chervil_ctp (not signed off): 27 passed; failed: crossings, slack, record

Every other check passed: lock, design, size, structure, equivalence, placement, antenna,
parasitics, electrical, corners, routing, bench, rtl, constrained, clocks, sdc, exceptions,
coverage, power, grid, ir, macros, gatesim, drc with density, mutants, lvs and goals.

Diagnosis and fixes
-------------------

- Crossings. The reset crossing entry named all three kinds of soft reset register. The
  core soft reset register feeds ``u_rst_core_pipe``, whose clock is ``clk_core`` like its
  own, so no crossing starts there and the entry's name matched nothing. It was taken out of
  the entry. The link and system soft reset registers stay in it.
- Slack. Nothing failed in the shift mode any more, at any corner. The four pending rows of
  the first full pass (hold on the link inputs, output setup of ``out_clk`` and
  ``spi_miso``) were removed, as was the own row of the die outline, which the three outline
  goals now check.
- Record. The recorded figures are those of the first full pass on the 2,400 um die. The
  closing run renews them with ``--record``.
- The scan shift check could not compile the routed netlist, because the I/O fillers
  between the pads are new on this die and the simulation had no model of them. They got
  empty modules, and the check then passed.

Figures
-------

==============================  ==================  ==================  ==================
Item                            slow                typical             fast
==============================  ==================  ==================  ==================
func setup (ns)                 +0.851              +1.512              +1.569
func hold (ns)                  +0.256              +0.164              +0.087
shift setup (ns)                +4.979              +5.929              +6.362
shift hold (ns)                 +0.287              +0.164              +0.087
==============================  ==================  ==================  ==================

======================================  =========================================
Item                                    Value
======================================  =========================================
Die, core                               2,445 x 2,445 um; 1,744.32 x 1,742.58 um
Utilization at placement                53.1% (834,339 um2 of cells, 780,396 um2
                                        of macros, ``make utilization`` on the
                                        placed DEF)
Utilization after routing               55.1% (894,557 um2 of cells)
Power at the sustained workload         61.3 mW, 29.6 mW of it in the pads
Static IR drop, VDD and VSS             0.22% (2.70 mV)
Clock skew, port skew                   0.85 ns, 0.35 ns
DRC (with density), LVS, antennas       clean
Mutants caught, all and control         90% and 80% (testbench of the first pass)
======================================  =========================================

Project checks on the routed chip: scan shift of 8 chains, 7,331 flip-flops and 11 lockup
latches with 14,688 bits compared and no mismatch; four-state reset with no control output
ever unknown; monitor skew 0.694 ns at slow and 0.254 ns at fast; analog supply 1.82 mV on
AVDD and 1.81 mV on AVSS at 1.5 mA (1.21 and 1.20 ohm); utilization 55.1%. Each check's
failing case failed, as it must.

Scan control trees (R-5)
------------------------

``make scan-trees`` walks the trees of ``scan_en`` and ``scan_mode`` from their pads on the
routed database with extracted wires, and times ``scan_en`` in the shift mode:

.. code-block:: text

   port         nets buffers    sinks     fanout    slew_ns     corner
   scan_en      1350   1349     7395          8      0.800       slow
   scan_mode      33     32       30          6      0.388       slow

   scan_en setup slow  worst slack 3.629 ns at u_estimate.g_gate[5].u_cg.u_cg/SCE
   scan_en hold  slow  worst slack 10.820 ns at u_estimate.g_lane[5].u_lane.corr_reg[0]$_DFF_P_/SCE
   scan_en hold  fast  worst slack 13.184 ns at u_estimate.g_lane[5].u_lane.corr_reg[0]$_DFF_P_/SCE

Every tree net keeps the kit's fanout limit of 8. ``scan_mode`` is held by case analysis in
both modes, so it has no setup or hold of its own; its slews were read with the case
analysis lifted. These figures are the flow's timing on its own extraction. Sign-off's
worst shift setup over all paths was +4.98 ns at slow.

Not checked here
----------------

The kit's extra DRC rules are off in this configuration. Their run on the release GDS is
recorded with the closing sign-off.

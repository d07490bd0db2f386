Correlation of the link ports
=============================

Release 1.3's correlation table (Release 1.3, Correlation) left two pairs unexplained: the
link inputs read 0.14 to 0.16 ns optimistic in the flow against sign-off, and the output link
76 ps pessimistic. We compared the two timers path by path on release 1.4's routed layout
(``build/final16``, the same layout as release 1.3's) against sign-off's slack check of that
layout at both grades. The port paths do not depend on ``clk_core``, so the pairs are the same
at 137.5 and 160 MHz.

The first pair was a fault of the correlation script, which is fixed. The second is a
difference between the two timers in how they credit clock reconvergence on a path captured by
the generated clock ``out_clk``, with the extraction's known surplus on top. Neither is a
difference in the extraction of the port nets or in the pad models. Both sides read the kit's
I/O Liberty, and sign-off leaves the port nets out of its SPEF where the flow empties them.

Link inputs
-----------

``flow/correlation.tcl`` took the first path that the search returned for each port group.
The search returns the worst path of each path group, one group per capture clock, in the
groups' order. The link inputs fall into four groups (``lnk_a_clk`` to ``lnk_d_clk``), so the
table showed link A's worst path, while sign-off's figure is the worst of all four links.

=========================  =======================  ========  ========
Link inputs, flow          worst endpoint           setup     hold
                                                    slow      fast
=========================  =======================  ========  ========
``lnk_a_clk``              ``lnk_a_data[3]``,       0.954     1.262
                           ``lnk_a_data[0]``
``lnk_b_clk``              ``lnk_b_frame``,         0.936     1.196
                           ``lnk_b_data[0]``
``lnk_c_clk``              ``lnk_c_data[1]``,       0.817     1.161
                           ``lnk_c_data[2]``
``lnk_d_clk``              ``lnk_d_data[1]``,       0.948     1.116
                           ``lnk_d_data[6]``
sign-off, worst of all     ``lnk_c_data[1]``,       0.792     1.121
                           ``lnk_d_data[6]``
=========================  =======================  ========  ========

The old table's 0.954 and 1.262 ns are link A's figures. The flow's worst path is the same as
sign-off's at both corners, within 25 ps (setup) and 5 ps (hold). The script now takes the
worst slack over every group that the search returns. The same fault had moved the shift
mode's ``scan_inputs`` hold figure, which the tester inputs split over several clocks.

Output link
-----------

The flow and sign-off time the same path, ``u_out_tx.tx_data_reg[15]`` to ``out_data[15]``
at slow. The flow's timer prints the capture clock as one line and credits less clock
reconvergence pessimism (CRPR). Sign-off's timer expands the generated clock through its
source, the ``clk_sys`` tree, ``u_out_clk_gate`` and the ``out_clk`` pad:

.. code-block:: text

   Flow, correlation extraction:
                    0.0653    0.0010    2.6478 ^ u_out_tx.tx_data_reg[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                        8.6240   data arrival time
                              5.0000    5.0000   clock out_clk (rise edge)
                              7.6211   12.6211   clock network delay (propagated)
                             -0.3000   12.3211   clock uncertainty
                              0.1141   12.4352   clock reconvergence pessimism
                             -2.5000    9.9352   output external delay
                                        1.3112   slack (MET)

   Sign-off (cap in fF):
     2   56.9560    0.0579    0.0728    1.2554 ^ clkbuf_6_0_0__00711_/Y (sg13g2_inv_8)
                    0.0642    0.0011    2.6235 ^ u_out_tx.tx_data_reg[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                        8.5873   data arrival time
                              5.0000    5.0000   clock out_clk (rise edge)
     2   56.3991    0.0497    0.0644    6.6935 v clkbuf_6_0_0__00711_/Y (sg13g2_inv_8)
                    2.8115    0.0000   12.6025 ^ out_clk (out)
                             -0.3000   12.3025   clock uncertainty
                              0.1717   12.4742   clock reconvergence pessimism
                             -2.5000    9.9742   output external delay
                                        1.3870   slack (MET)

The launch and capture clocks share the ``clk_sys`` tree down to ``clkbuf_6_0_0__00711_/Y``.
The launch edge rises there, while ``out_clk`` is the inverted system clock and is captured on
the falling edge. Both timers find the same late and early rising arrivals at that pin (1.2547
and 1.0836 ns in the flow, 1.2554 and 1.0836 ns in sign-off), so the rising-edge pessimism
there is 0.171 ns. Sign-off credits exactly that. The flow's timer credits 0.114 ns, which
matches the pessimism of neither edge at any cell output of the shared tree, so we cannot tell
from its reports where it takes the figure. On an ordinary register path both credit the same
amount (0.2066 ns on the worst setup path at 160 MHz).

Both timers run in the same-pin reconvergence mode. We separated the two effects by timing the
same database in the flow's timer with sign-off's own SPEF, and by switching both timers to the
same-transition mode, which gives no credit where the two edges differ:

=============================================  ============  ============  =======
slack of ``out_data[15]``, setup at slow (ns)  flow's timer  sign-off's    diff
                                                             timer
=============================================  ============  ============  =======
each side's own SPEF, same pin (as run)        1.3112        1.3870        -0.076
sign-off's SPEF on both sides, same pin        1.3317        1.3870        -0.055
each side's own SPEF, same transition          1.1972        1.2152        -0.018
=============================================  ============  ============  =======

With sign-off's SPEF the data arrival (8.5883 ns) and the capture clock (12.6059 ns) agree
with sign-off's within 4 ps, and the CRPR difference of 58 ps remains. With no credit for
mixed edges the two timers differ by 18 ps, which is the extraction. The flow's arrival is
37 ps later and its capture 19 ps later, as the flow's extraction reads a few percent more
capacitance than sign-off's (Flow extraction against sign-off on release 1.2, Causes).

The 76 ps therefore splits into 58 ps from the timer's CRPR on ``out_clk`` captures and 18 ps
from the extraction. Neither can be changed in the correlation script without changing the
timer or the extraction, so the pair stays flagged with this explanation. Every stage of the
flow reports the output link with the same timer, so its figure reads about 60 ps low
throughout. The link has 1.39 ns of setup slack at sign-off.

Other rows
----------

The same run with sign-off's SPEF in the flow's timer also settles the worst setup row, which
is flagged at 62 ps pessimistic. With sign-off's parasitics the flow's timer gives -0.438 ns
at 160 MHz against sign-off's -0.437 ns, and 0.7929 ns on the link inputs against 0.7923 ns,
so the whole of the worst setup difference lies in the extraction.

Correlation after the fix
-------------------------

``make correlation`` on ``build/final16`` with the fixed script, func mode, port rows (ns):

=========================  ========  ========  ========  =====
figure                     flow      sign-off  diff      flag
=========================  ========  ========  ========  =====
link_inputs setup slow        0.817     0.792    +0.025
link_inputs hold fast         1.116     1.121    -0.005
output_link setup slow        1.311     1.387    -0.076  off
output_link hold fast         2.722     2.739    -0.017
=========================  ========  ========  ========  =====

The rows are the same at both grades. In shift mode ``scan_inputs`` hold at fast now reads
13.970 ns against sign-off's 13.980 ns (14.414 ns before).

Commands
--------

The flow's side, for each grade, with a build folder whose ``route`` and ``signoff/full``
are links to the routed layout and to sign-off's slack run of that grade:

.. code-block:: text

   GRADE_SDC=$PWD/constraints/grade_160.sdc make BUILD=build/r14_160b \
     -o build/r14_160b/route/chervil_ctp.def correlation
   GRADE_SDC=$PWD/constraints/grade_137.sdc make BUILD=build/r14_137 \
     -o build/r14_137/route/chervil_ctp.def correlation

The path reports on both sides came from short scratch scripts, run in the place-and-route tool
and in OpenROAD. Each read the routed database, the SPEF of its side, the grade and mode
constraints and propagated clocks as its flow does, and ran ``report_checks -from`` the link
inputs and ``-to`` ``out_data[15]`` with ``-format full_clock_expanded``. The reconvergence
mode was changed through ``sta_crpr_mode``. Sign-off's own report of the output link path is
in its ``setup.rpt`` at slow, and its slacks per endpoint in ``sta.tsv``.

Output link at placement
========================

The output link sends ``out_data[15:0]`` and ``out_frame`` from ``u_out_tx`` on the rising
edge of ``clk_sys`` and forwards ``out_clk``, the inverted system clock, through its own
output pad. The receiver needs 2.5 ns of setup and 1.5 ns of hold at the pins, into 10 pF.

Cause
-----

The first placement timed the link with ideal clocks and reported -3.0 ns. An ideal
``out_clk`` edge leaves out the clock's input pad, the scan clock mux, the inverter
``u_out_clk_inv`` and the ``out_clk`` output pad (about 4.5 ns at 10 pF), while the data path
counts its own output pad. Both pads are of one type and load, so most of their delay cancels
once the clock path is counted.

Fix
---

Placement now builds the ``clk_sys`` tree right after ``repair_design``, with the settings of
clock tree synthesis, and propagates ``clk_sys`` and ``out_clk``. Every other clock stays
ideal until the tree stage, which rebuilds this tree with the rest. The link is therefore
timed through both pads before ``repair_timing`` runs, and the stage's worst slack now
includes the ``out_clk`` group instead of reporting it apart.

.. code-block:: text

   clock clk_sys (rise edge)                                  0.000
   clock network delay (propagated)                           2.498
   u_out_tx.tx_data_reg[7]/Q (sg13g2_sdfrbpq_1)               3.274
   u_scan_out_mux_7/X (sg13g2_mux2_1)                         3.873
   u_pad_out_data_7/pad (sg13g2_IOPadOut16mA)                 8.549
   clock out_clk (rise edge)                                  5.000
   clock network delay (propagated)                          12.030
   output external delay                                     -2.500
   slack (MET)                                                0.899

Pad strength
------------

We timed the same placement with each output pad in turn, swapped in the database, with a
stock ``clk_sys`` tree. The 16 mA and 30 mA cells differ by less than 40 ps, because the clock
and the data see the same pad and load and their delays cancel.

===============================  =========  =========
Slack (ns)                       16 mA      30 mA
===============================  =========  =========
Setup, slow corner               +1.731     +1.748
Hold, slow corner                +1.874     +1.906
Setup, fast corner               +1.977     +1.977
Hold, fast corner                +2.548     +2.520
Pad delay at 10 pF, slow         4.48       4.31
Pad transition at 10 pF, slow    3.75       2.44
===============================  =========  =========

Timing gives no reason for the larger cell, so the outputs stay at 16 mA, which draws less
current from the two I/O supply pairs on the east edge when all 18 outputs switch. The RTL
needs no change. Both cells stay outside their Liberty limits at 10 pF and inside their
tables, as the sign-off configuration lists.

Results
-------

=========================================  ===========  ===========
Figure (func, slow setup, fast hold)       Before       After
=========================================  ===========  ===========
Output link setup                          -3.01        +0.899
Output link hold                           not timed    +2.591
Worst setup slack of the stage             0.000 [1]_   +0.190
``clk_sys`` tree latency                   ideal        1.85
=========================================  ===========  ===========

.. [1] Without the output link, which was reported apart.

The setup margin of 0.9 ns is less than the 2.5 ns that the timing budget leaves, because
the tree that placement builds taps ``u_out_clk_inv`` near its root while the transmitter's
registers sit 1.85 ns down the tree. Clock tree synthesis balances the two, which moves the
margin from hold (2.6 ns) to setup.

Not checked
-----------

- The board's own skew between ``out_clk`` and the data lines.
- Simultaneous switching of the 18 outputs on the east I/O supply pairs.

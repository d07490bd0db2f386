Clock trees
===========

The trees are built from the placed database by ``flow/cts.tcl`` with clusters of at most
8 sinks, repeaters at most 160 um apart (the kit's fanout limit of 8 holds on clocks too)
and a skew bound of 0.15 ns. The root of each domain's tree is the output of its scan clock
mux, or the ``clk_core`` pad. The script then moves four groups of sinks by hand:

- The nine SRAMs are taken off their clock nets before the trees are built. Each clock pin
  then gets a buffer of its own beside the macro, fed from the tap of its own tree that
  clocks it about 0.8 ns ahead of the mean of the registers of that clock (DR-14). A second
  pass measures the lead and moves the buffer to a better tap once.
- The nine capture registers of each link stayed on their domain's balanced tree in the
  second round. They had hung on a delay cell and two buffers straight from the link's
  clock mux, which put them 0.60 to 0.94 ns ahead of the domain's mean, where sign-off
  allows 0.5 ns for registers on port paths. The sign-off record gives the figures.
- The inverter that forwards ``out_clk`` moves to the net that feeds the leaf buffer of
  ``u_out_tx.tx_data_reg[0]``, so that the forwarded clock and the output data leave the
  tree together.
- ``scan_en`` and ``scan_mode`` are buffered at placement like other nets, with
  ``repair_design -case_ports`` so that their case analysis does not exempt them. The
  ``scan_en`` pad drives two buffers. The tree below them is not balanced, and its fanout
  was not audited.

The constraints are read again with ``::clock_tree_built`` set, every clock is propagated,
and setup is repaired. Hold is repaired at both corners in one pass, with 0.1 ns more hold
uncertainty on the SRAM clock pins for that pass only.

Latency and skew
----------------

``flow/clock_report.tcl`` measures the arrival of each clock's rising edge at every register,
midway between early and late, at each corner. The figures below are from the tree stage
(placement parasitics) of the last run.

==========  =========  ========  ========  ========  ========
Clock       Registers  Min (ns)  Mean      Max       Skew
==========  =========  ========  ========  ========  ========
clk_core    7,578      3.766     3.871     4.199     0.433
clk_sys     184        2.845     2.957     3.027     0.182
lnk_a_clk   105        1.662     2.374     2.485     0.823
lnk_b_clk   105        1.762     2.206     2.292     0.529
lnk_c_clk   105        1.501     2.419     2.549     1.047
lnk_d_clk   105        1.432     2.598     2.747     1.314
spi_sclk    112        2.222     2.359     2.499     0.277
==========  =========  ========  ========  ========  ========

All figures are at the slow corner. At the fast corner the ``clk_core`` tree has a mean of
1.690 ns and a skew of 0.171 ns. The spread of the link clocks in this table is that of the
capture branch, which the second round removed.
The ``out_clk`` tap lies 0.176 ns ahead of the mean of ``clk_sys``.

.. note::

   Correction (release 1.3). The latencies in this record are the flow's own, at the tree
   stage, on estimated wires whose vias had a tenth of the kit's resistance. Later routed
   figures of the flow also read each clock port's bond pad plates as 1.6 pF of load, which
   sign-off leaves out. Sign-off's figures for the same trees on release 1.2's layout are in
   ``runs/correlation_1_2.rst`` (``clk_core`` mean 4.584 ns at slow), and those of release
   1.3's trees in ``runs/release_1_3.rst``.

Before and after the SRAM correction
------------------------------------

The first pass guessed the wire from tap to new buffer at 1 ps a micron and used the
register mean taken straight after the tree, which then rose by about 0.4 ns with repair and
legalization. Every macro came out too early. The second pass takes the delay from tap to
pin as measured and aims again.

================================  ==========  ==========
Lead on the register mean (ns)    First pass  Corrected
================================  ==========  ==========
Walk table (``clk_core``)         2.471       1.045
Weight table (``clk_core``)       1.804       0.907
Link FIFO read ports (B)          1.16-1.34   0.80-1.23
Skew table                        1.453       0.984
Output FIFO write ports (A)       0.88-2.03   0.94-1.77
Link FIFO write ports (A)         0.75-0.94   0.79-0.99
Output FIFO read ports (B)        1.27        0.83
``clk_core`` register skew        1.082       0.433
================================  ==========  ==========

The correction moves a tap only when the lead is off by more than 0.15 ns. The walk and
weight tables have no ungated tap near them, so their buffers are fed from up to 1 mm away.
The write port of ``u_out_fifo_lo`` stays 1.77 ns ahead, because no tap nearer the target
can take another load. Its inputs still meet setup, since the read path binds there. The
fall of the register skew comes from the repairs that follow, not from the macros.

Not checked
-----------

- The shift mode at this stage. Its trees pass the scan muxes from ``clk_core``. The route
  script repairs and reports hold between domains in capture, with both modes loaded.
- Clock slew on the ``clk_core`` wires into the muxes' scan inputs, which only shift mode
  uses.

First routing
=============

``flow/route.tcl`` starts from the tree stage's database. It routes globally on Metal2 to
Metal5, repairs setup and hold on the global routes, repairs antennas, and writes
``global_route.odb`` and ``.def``. Detailed routing follows only when no gcell edge overflows
and the worst setup slack is above -0.36 ns. After the detailed route, plain filler cells
are in place, setup and hold are repaired on extracted wires, the router's rule check runs
again, and the final timing is read on extracted parasitics. TopMetal1 and TopMetal2 carry
only the supply grid.

Each stage took under a minute at 4 threads: the tree stage 45 s, global and detailed
routing with all repairs 25 s.

Global route
------------

The notes' adjustments for this kit (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left 11
gcell edges over their adjusted capacity. All lay at macro corners: the gap between FIFO B
and FIFO C, the west ends of the output FIFOs' channel, and the west end of the weight
table, where the estimator's wiring turns north.

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:17 usage:19 congestion:2
     bbox = (554.4000, 518.4000) - (561.6000, 525.6000)

We tried three fixes, each judged at global route:

=====================================================  ===========  ============================
Change                                                 Overflow     Kept
=====================================================  ===========  ============================
Adjustments 0.65, 0.5, 0.15, 0.15 (notes)              11 edges     no
Soft blockages over the gaps beside FIFO C             11 edges     no, the placement did not
                                                                    change, so the demand is
                                                                    wiring, not cells
Adjustments 0.4, 0.3, 0.05, 0.1 on Metal2 to Metal5    0 to 1 edge  yes
Full capacity round the weight table's corner          15 edges     no, it drew more nets into
                                                                    the corner
=====================================================  ===========  ============================

With the kept adjustments a single edge at the weight table's corner comes and goes with
small changes of the placement. The router reports that edge over its adjusted capacity
with free tracks left, so it is no real overflow. The detailed route confirms it with no
marker on a signal net. The congestion map (``doc/congestion_global_route.png``) is drawn by
OpenROAD's own global route of the same DEF with the same adjustments. Its hot areas are
the estimator between the tables, the northwest above FIFO A, and the mouths of the
channels.

Timing by stage
---------------

Setup at the slow corner, hold at the fast corner, func, last run:

=====================  ==========  ==========  ==================  ==================
Stage                  Setup (ns)  Hold (ns)   Link setup (ns)     Link hold (ns)
=====================  ==========  ==========  ==================  ==================
Placement              +0.190      -0.270      +0.899              +2.591
Clock trees            +0.611      +0.035      +1.623              +2.613
Global route           +0.784      +0.071      +1.549              +2.648
Detailed route         +0.236      +0.080      +2.492              +2.174
=====================  ==========  ==========  ==================  ==================

The hold figure at placement is that of ideal clocks. TNS is 0.000 ns at every stage after
placement.

Extraction and the bond pads
----------------------------

The first detailed route missed setup by 1.295 ns, on a scan path from a lockup latch of
``lnk_a_clk`` into ``u_spi.req_wdata[4]/SCD``. The constraints had no bound between these two
clocks, because only the scan chains join them, so the timer took the path as synchronous.
``constraints/func.sdc`` now bounds the two such pairs (``lnk_a_clk`` to ``spi_sclk``,
``spi_sclk`` to ``clk_sys``) like the other crossings.

The same run missed by 0.10 ns at the link C and D capture registers. Extraction gives each
input port net the load of its bond pad (1.86 pF), which the placement estimates leave out,
so the input pad takes 1.8 ns more than estimated. The capture branch now starts with a
delay cell. Hold repair then padded the two scan inputs ``lnk_a_data[1]`` and
``lnk_b_data[1]`` with a 0.7 ns delay cell, and the second route missed by 0.289 ns there.
Repair on the extracted wires closed both.

.. code-block:: text

   lnk_a_data[1] (in)                      1.855 pF   1.818    9.818
   u_pad_lnk_a_data_1/p2c (sg13g2_IOPadIn)            2.281   12.099
   hold14094/X (sg13g2_dlygate4sd3_1)                 0.696   12.795
   clock network delay (propagated)                   3.144   13.144
   slack (VIOLATED)                                           -0.289

==================================  ==========  ==========  ==========
Detailed route                      First       Second      Repaired
==================================  ==========  ==========  ==========
Setup, slow (ns)                    -1.295      -0.289      +0.236
TNS, slow (ns)                      -3.075      -5.327      0.000
Hold, fast (ns)                     +0.016      +0.030      +0.080
Hold buffers added after routing    --          --          606
==================================  ==========  ==========  ==========

Clock latencies on extracted wires
----------------------------------

==========  ==============  ==============  ==========  ==========
Clock       Mean, slow      Skew, slow      Mean, fast  Skew, fast
==========  ==============  ==============  ==========  ==========
clk_core    5.484           0.513           2.302       0.188
clk_sys     4.645           0.275           1.938       0.103
lnk_a_clk   4.057           0.846           1.672       0.375
lnk_b_clk   3.926           0.593           1.604       0.252
lnk_c_clk   4.157           0.989           1.712       0.441
lnk_d_clk   4.359           1.305           1.802       0.569
spi_sclk    4.011           0.281           1.665       0.107
==========  ==============  ==============  ==========  ==========

Every latency grows by about 1.6 ns at the slow corner from the tree stage, because the
clock ports carry their bond pads' load too. The SRAMs lead their registers by 0.76 to
1.21 ns, except the write port of ``u_out_fifo_lo`` at 1.86 ns. The ``out_clk`` tap lies
0.24 ns ahead of the mean of ``clk_sys``.

.. note::

   Correction (release 1.3). The growth of about 1.6 ns came from the flow's extraction, which
   read the bond pads' plates on the clock ports as load; sign-off leaves the port nets to the
   pad cells' Liberty and does not see it. Sign-off's latencies on release 1.2's layout are
   in ``runs/correlation_1_2.rst``, and the flow now reads the parasitics as sign-off does
   (``runs/release_1_3.rst``).

Router markers
--------------

The detailed route leaves 2,852 markers, none on a signal net. They all lie on supply
structures that the floorplan draws:

================================================  ========  =====================
Marker                                            Count     Where
================================================  ========  =====================
Minimum cut, Via3 and Via4, AVDD and AVSS         2,632     via stacks at the
                                                            analog pads
Minimum cut, TopVia1, AVDD and AVSS               78        same
Cut spacing, TopVia2, VSS                         104       pad stubs
Spacing, width and shorts, TopMetal1 and 2        24        ring and pad stubs
Shorts of AVDD and AVSS to the bond pads          12        analog pads
Shorts of AVDD and AVSS to ``u_tpmon``            2         monitor pins
================================================  ========  =====================

The via arrays of the AVDD and AVSS stacks use single cuts where the rules want more than
one on wide metal, and the supply pad stubs need their TopVia2 arrays spread. These are
fixes to the power grid script, not to routing.

Not checked
-----------

- Shift mode, and hold between domains in capture.
- Sign-off's own extraction and timing on the routed DEF, and its electrical checks.
- Metal fill, the seal ring, the GDS and the kit's DRC and LVS decks.
- Equivalence of the routed netlist (the placed one is proven).
- The warning that switching neighbours could flip four nets ahead of reset pins.

Power baseline of release 1.2
=============================

Release 1.2 draws 61.0 mW at the typical corner on the locked workload, as sign-off reports it.
Half of that is in the pads, and more than half of the pad figure is not real. The core draws
31.5 mW, of which the registers take 15.4 mW and the clock trees 10.9 mW, while the logic
itself takes 1.2 mW. We measured where it goes as the baseline for the power-recovery release.

The figures come from the closing build of release 1.2 at commit 0c3782f (run ``release_1_2``,
build folder ``build/final13``). Power per instance is sign-off's own table (typical corner,
typical SPEF, the workload's activity), so every sum below adds up to sign-off's 61.001 mW.
Latencies were timed again from the layout with sign-off's slow and fast libraries and SPEFs and
the functional SDC, and match sign-off's mean clock arrivals (``clk_core`` 4.584 ns slow, 1.923 ns
fast).

To regenerate it on a new build::

   python3 flow/power_breakdown.py --build build/X --signoff build/X/signoff/full --out DIR

The script runs ``flow/power_breakdown.tcl`` in openroad once per corner (about two minutes
each), then writes ``DIR/power_breakdown.rst`` with every table below. ``--tables-only``
rebuilds the tables from the files already in ``DIR``.

Groups
------

Clock cells are those whose output carries a clock (sign-off's rule), registers are the
timer's flops and latches, and every other standard cell is combinational. With that split the
clock, register, combinational, macro and pad sums equal sign-off's ``clock_power_mw``
(10.881), ``sequential_power_mw`` (15.430), ``combinational_power_mw`` (1.243),
``macro_power_mw`` (3.927) and ``pad_power_mw`` (29.520) exactly.

.. code-block:: text

   ==================================== ====== ======== ========= ======= ======
   group                                cells  internal switching leakage total 
   ==================================== ====== ======== ========= ======= ======
   pad analog                           2      0.000    16.335    0.000   16.335
   register flop                        7328   15.053   0.338     0.005   15.396
   pad out_clk                          1      1.480    10.891    0.000   12.370
   clock buffer                         2281   5.697    4.983     0.001   10.682
   tpmon                                1      0.000    0.000     1.800   1.800 
   combinational                        157202 0.428    0.810     0.005   1.243 
   pad other                            173    0.161    0.653     0.000   0.814 
   sram u_fifo_a.u_ram.u_mem            1      0.467    0.002     0.000   0.469 
   sram u_fifo_b.u_ram.u_mem            1      0.467    0.001     0.000   0.468 
   sram u_fifo_d.u_ram.u_mem            1      0.466    0.002     0.000   0.468 
   sram u_fifo_c.u_ram.u_mem            1      0.466    0.001     0.000   0.467 
   clock gate                           64     0.155    0.010     0.000   0.166 
   sram u_merge.u_skew_table.u_mem      1      0.137    0.000     0.000   0.138 
   sram u_estimate.u_weight_table.u_mem 1      0.063    0.000     0.000   0.064 
   sram u_estimate.u_walk_table.u_mem   1      0.051    0.000     0.000   0.051 
   register latch                       11     0.034    0.000     0.000   0.035 
   clock mux                            7      0.012    0.014     0.000   0.026 
   clock other                          1      0.001    0.007     0.000   0.008 
   sram u_out_fifo.u_out_fifo_hi.u_mem  1      0.001    0.000     0.000   0.001 
   sram u_out_fifo.u_out_fifo_lo.u_mem  1      0.001    0.000     0.000   0.001 
   core (total less pads)                                                 31.481
   total                                                                  61.001
   sign-off total                                                         61.001
   ==================================== ====== ======== ========= ======= ======

Analog pads
~~~~~~~~~~~

The 16.3 mW on ``u_pad_avdd`` and ``u_pad_avss`` is not real. It is all switching power on the
``padres`` pin of the ``sg13g2_IOPadAnalog`` cell, which has no net in this design. A pin without
a net gets no activity from the workload, so the timer gives it its default input activity,
1.0e8 transitions/s at probability 0.5 (source ``input``, not ``user``). The Liberty gives the pin
15 pF and relates it to ``iovdd``, so each pad books 0.5 x 15 pF x (3.3 V)^2 x 1e8 = 8.17 mW.
The ``pad`` pins sit on the ``AVDD``/``AVSS`` supply nets and carry nothing. Sign-off's list of
unannotated pins skips pins without a net, so it stayed empty. The sign-off power run should set
zero activity on unconnected pad pins, which takes the total to 44.7 mW with no change to the chip.

The ``out_clk`` pad takes 12.4 mW, of which 10.9 mW is the 10 pF board load that sign-off puts on
every output, switched at 100 MHz with the 3.3 V pad supply. That is real for the board it assumes.
The other 173 pads take 0.8 mW.

Units
-----

A cell keeps the unit of its hierarchical name. Cells that synthesis or the layout named afresh
(clock buffers, ``_NNNN_`` logic, hold and repair buffers) are shared among the units that their
loads belong to, split evenly per load, so a clock buffer goes with the registers below it.

.. code-block:: text

   =============== ========== ======== ============= ===== =====
   unit            clock tree register combinational macro total
   =============== ========== ======== ============= ===== =====
   u_regs          1.842      3.504    0.004         0.000 5.350
   u_merge         1.517      2.954    0.254         0.138 4.863
   u_cluster       1.036      1.739    0.083         0.000 2.858
   u_fifo_b        0.666      0.950    0.164         0.468 2.249
   u_fifo_a        0.579      0.957    0.172         0.469 2.177
   u_fifo_c        0.575      0.953    0.169         0.467 2.164
   u_fifo_d        0.571      0.951    0.160         0.468 2.150
   u_tpmon         0.000      0.000    0.000         1.800 1.800
   u_out_fifo      0.619      0.779    0.002         0.002 1.401
   u_estimate      0.711      0.411    0.049         0.115 1.286
   u_out_tx        0.390      0.290    0.002         0.000 0.681
   u_link_rx_b     0.281      0.333    0.043         0.000 0.656
   u_link_rx_c     0.264      0.324    0.043         0.000 0.631
   top             0.505      0.070    0.010         0.000 0.585
   u_monitor_if    0.181      0.399    0.000         0.000 0.579
   u_link_rx_a     0.179      0.332    0.044         0.000 0.555
   u_link_rx_d     0.176      0.340    0.037         0.000 0.552
   u_clk_mux_lnk_c 0.145      0.000    0.000         0.000 0.145
   u_classify      0.062      0.033    0.002         0.000 0.098
   u_clk_mux_lnk_d 0.091      0.000    0.000         0.000 0.091
   u_clk_mux_lnk_b 0.090      0.000    0.000         0.000 0.090
   u_spi           0.027      0.044    0.003         0.000 0.074
   u_clk_mux_lnk_a 0.060      0.000    0.000         0.000 0.060
   u_clk_mux_spi   0.055      0.000    0.000         0.000 0.055
   u_clk_mux_sys   0.052      0.000    0.000         0.000 0.052
   u_rst_sys       0.042      0.009    0.000         0.000 0.050
   u_clk_mux_miso  0.043      0.000    0.000         0.000 0.043
   u_rst_lnk_d     0.032      0.009    0.000         0.000 0.041
   u_rst_lnk_b     0.029      0.010    0.000         0.000 0.039
   u_out_clk_gate  0.027      0.000    0.000         0.000 0.027
   u_rst_lnk_a     0.015      0.010    0.001         0.000 0.025
   u_rst_core_pipe 0.006      0.012    0.000         0.000 0.018
   u_rst_core_regs 0.005      0.012    0.000         0.000 0.016
   u_rst_lnk_c     0.006      0.009    0.000         0.000 0.014
   u_spi_sclk_inv  0.005      0.000    0.000         0.000 0.005
   pads            0.000      0.000    0.001         0.000 0.001
   u_scan_out_mux  0.000      0.000    0.000         0.000 0.000
   =============== ========== ======== ============= ===== =====

Clock trees
-----------

Latency is the arrival of the rising source edge at each register clock pin, midway between
early and late, from the pad. Macros and clock gates are not sinks. Buffer levels count the
buffers and inverters between the pad cell and the sink, wire is the routed length of every net
that the pad and the tree cells drive, from the routed DEF.

.. code-block:: text

   ========= ====== ===== ===== ===== ===== ===== ============= ========== ======
   clock     corner sinks min   mean  max   skew  buffer levels tree cells wire  
   ========= ====== ===== ===== ===== ===== ===== ============= ========== ======
   clk_core  slow   6623  4.411 4.584 4.854 0.443 28/29.9/31    1887       257947
   clk_core  fast   6623  1.829 1.923 2.029 0.200 28/29.9/31    1887       257947
   clk_sys   slow   184   2.737 2.845 3.009 0.272 15/15.0/15    104        13920 
   clk_sys   fast   184   1.133 1.173 1.208 0.076 15/15.0/15    104        13920 
   lnk_a_clk slow   105   2.054 2.171 2.207 0.153 10/10.7/11    56         8205  
   lnk_a_clk fast   105   0.808 0.881 0.900 0.093 10/10.7/11    56         8205  
   lnk_b_clk slow   105   2.524 2.661 2.768 0.244 17/17.0/17    109        7658  
   lnk_b_clk fast   105   1.044 1.096 1.132 0.089 17/17.0/17    109        7658  
   lnk_c_clk slow   105   2.188 2.315 2.443 0.255 11/11.0/11    72         11049 
   lnk_c_clk fast   105   0.890 0.921 0.962 0.072 11/11.0/11    72         11049 
   lnk_d_clk slow   105   2.384 2.455 2.520 0.136 13/13.1/14    60         9259  
   lnk_d_clk fast   105   0.964 1.004 1.039 0.074 13/13.1/14    60         9259  
   spi_sclk  slow   112   2.844 2.896 2.976 0.132 16/16.0/16    65         7409  
   spi_sclk  fast   112   1.146 1.174 1.197 0.051 16/16.0/16    65         7409  
   ========= ====== ===== ===== ===== ===== ===== ============= ========== ======

.. code-block:: text

   ========= ==================================================================================================================================================================
   clock     cells                                                                                                                                                             
   ========= ==================================================================================================================================================================
   clk_core  sg13g2_buf_1 132, sg13g2_buf_16 58, sg13g2_buf_2 175, sg13g2_buf_4 951, sg13g2_buf_8 499, sg13g2_inv_4 8, sg13g2_inv_8 4, sg13g2_slgcp_1 60                       
   clk_sys   sg13g2_buf_1 8, sg13g2_buf_16 8, sg13g2_buf_2 21, sg13g2_buf_4 29, sg13g2_buf_8 36, sg13g2_mux2_1 1, sg13g2_nor2_1 1                                              
   lnk_a_clk sg13g2_buf_1 8, sg13g2_buf_16 2, sg13g2_buf_2 9, sg13g2_buf_4 22, sg13g2_buf_8 13, sg13g2_mux2_2 1, sg13g2_slgcp_1 1                                              
   lnk_b_clk sg13g2_buf_1 43, sg13g2_buf_16 7, sg13g2_buf_2 19, sg13g2_buf_4 17, sg13g2_buf_8 21, sg13g2_mux2_2 1, sg13g2_slgcp_1 1                                            
   lnk_c_clk sg13g2_buf_1 14, sg13g2_buf_16 2, sg13g2_buf_2 20, sg13g2_buf_4 19, sg13g2_buf_8 13, sg13g2_inv_1 1, sg13g2_inv_4 1, sg13g2_mux2_1 1, sg13g2_slgcp_1 1            
   lnk_d_clk sg13g2_buf_1 11, sg13g2_buf_16 3, sg13g2_buf_2 7, sg13g2_buf_4 27, sg13g2_buf_8 7, sg13g2_inv_4 1, sg13g2_inv_8 2, sg13g2_mux2_2 1, sg13g2_slgcp_1 1              
   spi_sclk  sg13g2_buf_1 6, sg13g2_buf_16 2, sg13g2_buf_2 5, sg13g2_buf_4 40, sg13g2_buf_8 6, sg13g2_inv_1 1, sg13g2_inv_4 2, sg13g2_inv_8 1, sg13g2_mux2_1 1, sg13g2_mux2_2 1
   ========= ==================================================================================================================================================================

The ``clk_core`` tree has 28 to 31 buffers between the pad and every register, 1,887 cells and
258 mm of wire for 6,623 sinks. A tree of fanout 8 needs five levels for that many sinks. Most of
the depth is insertion delay that the tree builder added, with repeaters every 160 um and the
SRAM clock pins set about 0.8 ns ahead by design. The SRAM pins lead their registers' mean by more
than that:

.. code-block:: text

   ===================================== ========= ====== ======= =====
   pin                                   clock     corner latency lead 
   ===================================== ========= ====== ======= =====
   u_estimate.u_walk_table.u_mem/A_CLK   clk_core  slow   3.050   1.534
   u_estimate.u_weight_table.u_mem/A_CLK clk_core  slow   2.699   1.885
   u_fifo_a.u_ram.u_mem/B_CLK            clk_core  slow   3.577   1.006
   u_fifo_b.u_ram.u_mem/B_CLK            clk_core  slow   3.211   1.373
   u_fifo_c.u_ram.u_mem/B_CLK            clk_core  slow   3.087   1.497
   u_fifo_d.u_ram.u_mem/B_CLK            clk_core  slow   3.317   1.267
   u_merge.u_skew_table.u_mem/A_CLK      clk_core  slow   3.076   1.508
   u_out_fifo.u_out_fifo_hi.u_mem/A_CLK  clk_core  slow   3.449   1.135
   u_out_fifo.u_out_fifo_lo.u_mem/A_CLK  clk_core  slow   3.366   1.218
   u_estimate.u_walk_table.u_mem/A_CLK   clk_core  fast   1.281   0.642
   u_estimate.u_weight_table.u_mem/A_CLK clk_core  fast   1.160   0.762
   u_fifo_a.u_ram.u_mem/B_CLK            clk_core  fast   1.479   0.444
   u_fifo_b.u_ram.u_mem/B_CLK            clk_core  fast   1.333   0.590
   u_fifo_c.u_ram.u_mem/B_CLK            clk_core  fast   1.292   0.630
   u_fifo_d.u_ram.u_mem/B_CLK            clk_core  fast   1.403   0.520
   u_merge.u_skew_table.u_mem/A_CLK      clk_core  fast   1.284   0.639
   u_out_fifo.u_out_fifo_hi.u_mem/A_CLK  clk_core  fast   1.468   0.455
   u_out_fifo.u_out_fifo_lo.u_mem/A_CLK  clk_core  fast   1.402   0.521
   u_out_fifo.u_out_fifo_hi.u_mem/B_CLK  clk_sys   slow   2.069   0.776
   u_out_fifo.u_out_fifo_lo.u_mem/B_CLK  clk_sys   slow   2.068   0.777
   u_out_fifo.u_out_fifo_hi.u_mem/B_CLK  clk_sys   fast   0.873   0.301
   u_out_fifo.u_out_fifo_lo.u_mem/B_CLK  clk_sys   fast   0.872   0.302
   u_fifo_a.u_ram.u_mem/A_CLK            lnk_a_clk slow   1.411   0.760
   u_fifo_a.u_ram.u_mem/A_CLK            lnk_a_clk fast   0.574   0.307
   u_fifo_b.u_ram.u_mem/A_CLK            lnk_b_clk slow   1.826   0.834
   u_fifo_b.u_ram.u_mem/A_CLK            lnk_b_clk fast   0.747   0.350
   u_fifo_c.u_ram.u_mem/A_CLK            lnk_c_clk slow   1.425   0.890
   u_fifo_c.u_ram.u_mem/A_CLK            lnk_c_clk fast   0.579   0.342
   u_fifo_d.u_ram.u_mem/A_CLK            lnk_d_clk slow   1.665   0.790
   u_fifo_d.u_ram.u_mem/A_CLK            lnk_d_clk fast   0.689   0.315
   ===================================== ========= ====== ======= =====

The flow's own clock report of the routed layout (``route/clocks.rpt``) gives 6.221 ns for the
mean ``clk_core`` latency at slow, against 4.584 ns here and in sign-off. We did not trace the
difference.

Clock gating
------------

There are 64 clock gates (``sg13g2_slgcp_1``). The enable probability is the workload's static
probability on the gate's ``GATE`` pin, the share of cycles in which it passes the clock. The
registers behind a gate are those whose clock path passes it.

.. code-block:: text

   ========================================== =========== ========= ========= ================== ================ ======
   gate                                       unit        clock     registers enable probability enable toggles/s mW    
   ========================================== =========== ========= ========= ================== ================ ======
   u_classify.u_cg_stage1.u_cg                u_classify  clk_core  199       0.0024             5.3e+05          0.0021
   u_classify.u_cg_stage2.u_cg                u_classify  clk_core  186       0.0024             5.3e+05          0.0021
   u_cluster.g_slot[0].u_slot.u_cg_count.u_cg u_cluster   clk_core  22        0.0206             1.99e+06         0.0022
   u_cluster.g_slot[0].u_slot.u_cg_list.u_cg  u_cluster   clk_core  128       0.0152             1.44e+06         0.0022
   u_cluster.g_slot[0].u_slot.u_cg_open.u_cg  u_cluster   clk_core  44        0.0015             3.06e+05         0.0021
   u_cluster.g_slot[1].u_slot.u_cg_count.u_cg u_cluster   clk_core  22        0.0182             1.89e+06         0.0022
   u_cluster.g_slot[1].u_slot.u_cg_list.u_cg  u_cluster   clk_core  128       0.0132             1.35e+06         0.0022
   u_cluster.g_slot[1].u_slot.u_cg_open.u_cg  u_cluster   clk_core  44        0.0012             2.84e+05         0.0021
   u_cluster.g_slot[2].u_slot.u_cg_count.u_cg u_cluster   clk_core  22        0.0097             1.2e+06          0.0021
   u_cluster.g_slot[2].u_slot.u_cg_list.u_cg  u_cluster   clk_core  128       0.0069             8.73e+05         0.0021
   u_cluster.g_slot[2].u_slot.u_cg_open.u_cg  u_cluster   clk_core  44        0.0006             1.63e+05         0.0021
   u_cluster.g_slot[3].u_slot.u_cg_count.u_cg u_cluster   clk_core  22        0.0012             1.58e+05         0.0021
   u_cluster.g_slot[3].u_slot.u_cg_list.u_cg  u_cluster   clk_core  128       0.0010             1.25e+05         0.0021
   u_cluster.g_slot[3].u_slot.u_cg_open.u_cg  u_cluster   clk_core  44        0.0001             1.98e+04         0.0020
   u_cluster.u_cg_close.u_cg                  u_cluster   clk_core  178       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[0].u_cg.u_cg             u_estimate  clk_core  189       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[10].u_cg.u_cg            u_estimate  clk_core  72        0.0024             5.3e+05          0.0021
   u_estimate.g_gate[1].u_cg.u_cg             u_estimate  clk_core  285       0.0031             7.41e+05         0.0021
   u_estimate.g_gate[2].u_cg.u_cg             u_estimate  clk_core  332       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[3].u_cg.u_cg             u_estimate  clk_core  349       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[4].u_cg.u_cg             u_estimate  clk_core  164       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[5].u_cg.u_cg             u_estimate  clk_core  134       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[6].u_cg.u_cg             u_estimate  clk_core  137       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[7].u_cg.u_cg             u_estimate  clk_core  118       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[8].u_cg.u_cg             u_estimate  clk_core  154       0.0024             5.3e+05          0.0021
   u_estimate.g_gate[9].u_cg.u_cg             u_estimate  clk_core  97        0.0024             5.3e+05          0.0021
   u_fifo_a.u_cg_fetch.u_cg                   u_fifo_a    clk_core  32        0.1817             5e+07            0.0045
   u_fifo_a.u_cg_queue.u_cg                   u_fifo_a    clk_core  128       0.3630             5.04e+07         0.0050
   u_fifo_b.u_cg_fetch.u_cg                   u_fifo_b    clk_core  32        0.1817             5e+07            0.0044
   u_fifo_b.u_cg_queue.u_cg                   u_fifo_b    clk_core  128       0.3620             5.06e+07         0.0050
   u_fifo_c.u_cg_fetch.u_cg                   u_fifo_c    clk_core  32        0.1817             4.99e+07         0.0043
   u_fifo_c.u_cg_queue.u_cg                   u_fifo_c    clk_core  128       0.3618             5.11e+07         0.0053
   u_fifo_d.u_cg_fetch.u_cg                   u_fifo_d    clk_core  32        0.1817             4.99e+07         0.0045
   u_fifo_d.u_cg_queue.u_cg                   u_fifo_d    clk_core  128       0.3618             5.1e+07          0.0048
   u_link_rx_a.u_cg_assembly.u_cg             u_link_rx_a lnk_a_clk 32        0.9996             1.1e+03          0.0043
   u_link_rx_b.u_cg_assembly.u_cg             u_link_rx_b lnk_b_clk 32        0.9996             1.1e+03          0.0043
   u_link_rx_c.u_cg_assembly.u_cg             u_link_rx_c lnk_c_clk 33        0.9996             1.1e+03          0.0047
   u_link_rx_d.u_cg_assembly.u_cg             u_link_rx_d lnk_d_clk 32        0.9996             1.1e+03          0.0044
   u_merge.g_link[0].u_link.u_cg_head.u_cg    u_merge     clk_core  34        0.0183             3.92e+06         0.0023
   u_merge.g_link[0].u_link.u_cg_spare.u_cg   u_merge     clk_core  34        0.0069             1.88e+06         0.0022
   u_merge.g_link[1].u_link.u_cg_head.u_cg    u_merge     clk_core  34        0.0175             3.55e+06         0.0022
   u_merge.g_link[1].u_link.u_cg_spare.u_cg   u_merge     clk_core  34        0.0081             2.24e+06         0.0022
   u_merge.g_link[2].u_link.u_cg_head.u_cg    u_merge     clk_core  34        0.0145             3.24e+06         0.0022
   u_merge.g_link[2].u_link.u_cg_spare.u_cg   u_merge     clk_core  34        0.0103             2.83e+06         0.0022
   u_merge.g_link[3].u_link.u_cg_head.u_cg    u_merge     clk_core  34        0.0151             3.2e+06          0.0022
   u_merge.g_link[3].u_link.u_cg_spare.u_cg   u_merge     clk_core  34        0.0095             2.62e+06         0.0022
   u_merge.u_reorder.u_cg_entry.u_cg          u_merge     clk_core  240       0.0587             1.21e+06         0.0023
   u_regs.u_class_t.u_clock_gate.u_cg         u_regs      clk_core  27        0.0004             3.3e+03          0.0021
   u_regs.u_ctrl.u_clock_gate.u_cg            u_regs      clk_core  11        0.0004             9.89e+03         0.0021
   u_regs.u_energy_t1.u_clock_gate.u_cg       u_regs      clk_core  14        0.0004             3.3e+03          0.0021
   u_regs.u_energy_t2.u_clock_gate.u_cg       u_regs      clk_core  14        0.0004             3.3e+03          0.0021
   u_regs.u_energy_t3.u_clock_gate.u_cg       u_regs      clk_core  14        0.0004             3.3e+03          0.0021
   u_regs.u_holdoff.u_clock_gate.u_cg         u_regs      clk_core  16        0.0004             3.3e+03          0.0021
   u_regs.u_irq_mask.u_clock_gate.u_cg        u_regs      clk_core  10        0.0003             1.1e+03          0.0021
   u_regs.u_link_timeout.u_clock_gate.u_cg    u_regs      clk_core  16        0.0004             3.3e+03          0.0021
   u_regs.u_min_photons.u_clock_gate.u_cg     u_regs      clk_core  4         0.0004             3.3e+03          0.0020
   u_regs.u_min_skew.u_clock_gate.u_cg        u_regs      clk_core  16        0.0004             5.5e+03          0.0020
   u_regs.u_mon_interval.u_clock_gate.u_cg    u_regs      clk_core  24        0.0004             3.3e+03          0.0021
   u_regs.u_mon_timeout.u_clock_gate.u_cg     u_regs      clk_core  16        0.0004             3.3e+03          0.0021
   u_regs.u_prompt_window.u_clock_gate.u_cg   u_regs      clk_core  9         0.0004             3.3e+03          0.0021
   u_regs.u_rise_ranks.u_clock_gate.u_cg      u_regs      clk_core  6         0.0004             3.3e+03          0.0021
   u_regs.u_slot_age_limit.u_clock_gate.u_cg  u_regs      clk_core  16        0.0004             3.3e+03          0.0021
   u_regs.u_temp_coef.u_clock_gate.u_cg       u_regs      clk_core  16        0.0004             3.3e+03          0.0021
   u_regs.u_temp_ref.u_clock_gate.u_cg        u_regs      clk_core  12        0.0004             3.3e+03          0.0021
   ========================================== =========== ========= ========= ================== ================ ======

The gates work where they are: most pass under 2% of cycles, and the link FIFO read side passes
18% and 36%. The four link receivers' assembly gates are on in 99.96% of cycles, so they save
nothing, but those registers do load on most cycles.

A register holds when its Q toggles in under 5% of the cycles at its own clock pin (after any
gate). Its clock-pin cost is its internal power, nearly all clock when Q stands still, plus the
switching of its clock-pin capacitance at the clock rate, which the timer books on the leaf
buffer. It leaves out the share of the tree above the leaf.

.. code-block:: text

   =============== ========= ======= ======= ========== =============== ==================
   unit            registers ungated holding holding mW holding ungated holding ungated mW
   =============== ========= ======= ======= ========== =============== ==================
   u_regs          855       614     855     3.860      614             3.859             
   u_merge         976       464     650     2.992      464             2.901             
   u_cluster       1240      286     502     1.821      284             1.806             
   u_out_fifo      171       171     171     0.860      171             0.860             
   u_fifo_c        289       129     227     0.790      106             0.532             
   u_fifo_a        289       129     226     0.786      106             0.534             
   u_fifo_b        289       129     225     0.786      106             0.538             
   u_fifo_d        289       129     224     0.780      106             0.533             
   u_monitor_if    70        70      70      0.439      70              0.439             
   u_estimate      2096      65      280     0.349      60              0.333             
   u_out_tx        67        67      67      0.318      67              0.318             
   top             17        16      12      0.058      12              0.058             
   u_spi           110       110     73      0.029      73              0.029             
   u_classify      387       2       54      0.014      2               0.013             
   u_rst_core_pipe 2         2       2       0.013      2               0.013             
   u_rst_core_regs 2         2       2       0.013      2               0.013             
   u_rst_lnk_a     2         2       2       0.010      2               0.010             
   u_rst_lnk_b     2         2       2       0.010      2               0.010             
   u_rst_lnk_d     2         2       2       0.010      2               0.010             
   u_rst_sys       2         2       2       0.010      2               0.010             
   u_rst_lnk_c     2         2       2       0.010      2               0.010             
   u_link_rx_a     45        13      0       0.000      0               0.000             
   u_link_rx_b     45        13      0       0.000      0               0.000             
   u_link_rx_c     45        13      0       0.000      0               0.000             
   u_link_rx_d     45        13      0       0.000      0               0.000             
   all             7339      2447    3650    13.955     2255            12.826            
   =============== ========= ======= ======= ========== =============== ==================

Of the 7,339 registers, 2,447 are behind no gate, and 2,255 of those hold in nearly every cycle at
a clock-pin cost of 12.8 mW. The register file (``u_regs``, 614 ungated holding registers,
3.9 mW) is written only over SPI, the merge (464, 2.9 mW), the cluster builder (284, 1.8 mW), the
output FIFO's side registers (171, 0.9 mW) and each link FIFO (106, 0.5 mW each) follow.

SRAMs
-----

Accesses per second are the ``MEN`` static probability times the port's clock rate. The need
comes from the frame bits at the pads: every link word (hit or marker) is written once and
read once, 25 Mwords/s per link, and every event is written to and read from the output FIFO
once and reads the walk and weight tables once.

.. code-block:: text

   =============================== ==== ========= =============== ======== =============== =============== ===========
   macro                           port clock MHz MEN probability accesses WEN probability REN probability internal mW
   =============================== ==== ========= =============== ======== =============== =============== ===========
   u_estimate.u_walk_table.u_mem   A    137.5     0.0026          0.362    0.0008          0.9992          0.051      
   u_estimate.u_weight_table.u_mem A    137.5     0.0029          0.397    0.0008          0.9992          0.063      
   u_fifo_a.u_ram.u_mem            A    100.0     0.2499          24.989   0.2499          0.0000          0.467      
   u_fifo_a.u_ram.u_mem            B    137.5     0.1817          24.990   0.0000          0.1817                     
   u_fifo_b.u_ram.u_mem            A    100.0     0.2499          24.990   0.2499          0.0000          0.467      
   u_fifo_b.u_ram.u_mem            B    137.5     0.1817          24.990   0.0000          0.1817                     
   u_fifo_c.u_ram.u_mem            A    100.0     0.2499          24.989   0.2499          0.0000          0.466      
   u_fifo_c.u_ram.u_mem            B    137.5     0.1817          24.990   0.0000          0.1817                     
   u_fifo_d.u_ram.u_mem            A    100.0     0.2499          24.992   0.2499          0.0000          0.466      
   u_fifo_d.u_ram.u_mem            B    137.5     0.1817          24.992   0.0000          0.1817                     
   u_merge.u_skew_table.u_mem      A    137.5     0.0502          6.898    0.0005          0.9995          0.137      
   u_out_fifo.u_out_fifo_hi.u_mem  A    137.5     0.0024          0.326    0.0024          0.0000          0.001      
   u_out_fifo.u_out_fifo_hi.u_mem  B    100.0     0.0033          0.326    0.0000          0.0033                     
   u_out_fifo.u_out_fifo_lo.u_mem  A    137.5     0.0024          0.326    0.0024          0.0000          0.001      
   u_out_fifo.u_out_fifo_lo.u_mem  B    100.0     0.0033          0.326    0.0000          0.0033                     
   =============================== ==== ========= =============== ======== =============== =============== ===========

.. code-block:: text

   =========== =====
   port        rate 
   =========== =====
   lnk_a_frame 25.00
   lnk_b_frame 25.00
   lnk_c_frame 25.00
   lnk_d_frame 25.00
   out_frame   0.33 
   =========== =====

Every enable follows the need. The link FIFOs make 25.0 M writes and 25.0 M reads per second,
exactly the words that arrive, and the output FIFO 0.326 M per side, exactly the events. The
tables see 0.36 and 0.40 M/s, the events plus the SPI loads of the run's start, and the skew
table 6.9 M/s, which should be the popped hits (we did not count the hits separately). ``REN`` of
the single-port tables stands at 1 outside writes, which costs nothing while ``MEN`` is low.
The macros draw power only per access (the output FIFOs, at 0.3 M accesses/s, draw 1 uW), so no
SRAM enable is held on without need. The 1.8 mW of ``tpmon`` is the leakage of its black-box view.

Where the savings are
---------------------

Ranked by the power that could go, at the workload's activity:

1. The analog pads' 16.3 mW is an artefact of the power run, not of the chip. Setting zero
   activity on unconnected pad pins in sign-off removes it from the figure.
2. Ungated holding registers, 12.8 mW at their clock pins. Clock gates on their load enables
   would recover most of it, the register file first (3.9 mW, its registers change only on SPI
   writes), then the merge (2.9 mW), the cluster builder (1.8 mW), the link FIFOs (2.1 mW
   together) and the output FIFO (0.9 mW). A gated group keeps about a tenth of its clock-pin
   power at the enable rates above, and the leaf buffers below each new gate stop too.
3. Clock tree depth, about 4 mW. The 1,053 buffers above the leaf level take 5.0 mW
   (the 1,212 leaf buffers take 5.5 mW). A ``clk_core`` tree of 5 to 8 levels instead of 30 would
   need a few hundred of those buffers, if the SRAM lead can be set with a few delay cells at the
   macros instead of the depth of the whole tree.
4. The ``out_clk`` pad, 10.9 mW into the assumed 10 pF board load. It is real for that load; a
   lighter load or a weaker output driver would cut it, which is a board and interface decision.
5. Already small: SRAMs (1.9 mW in the link FIFOs, all needed accesses), combinational logic
   (1.2 mW), clock gates and muxes (0.2 mW). ``tpmon`` leakage (1.8 mW) is outside our design.

Open points
-----------

- The holding-register cost counts each register's own clock pin only, and the savings in point
  3 assume the other trunk buffers cost what the present ones do. Neither was checked by a
  changed layout.
- The skew-table reads were not compared with a count of hits.
- The difference between the flow's clock report and sign-off's latency at slow was not traced.
- Unit shares of renamed cells are a split by loads, not a measurement.

Flow extraction against sign-off on release 1.2
===============================================

After detailed routing the flow reports and repairs timing from its own extraction, and on
release 1.2's closing build (``build/final13``, run ``release_1_2``) that extraction reads the
clock trees far later than sign-off does:

============================================  ===============  ===============
figure                                        flow             sign-off
============================================  ===============  ===============
``clk_core`` mean insertion, slow             6.22 ns          4.58 ns
link clocks, mean insertion, slow             3.94 to 4.44 ns  2.18 to 2.67 ns
link input pad nets, slow                     1.85 pF          0.23 pF
============================================  ===============  ===============

We compared the SPEF that the flow's commands write from the routed database with sign-off's
slow SPEF, net by net. The rules file is the same in both (the kit's OpenRCX rules, equal by
checksum). Three differences remain, and the flow is the one that is off in each.

Causes
------

- **Bond pads on the port nets.** The bond pad's pin is a 70 x 70 um plate on each of six
  layers, Metal2 to TopMetal2. The flow's extraction counts the plates against each other
  as load, 1,620 fF on every port net, although they are one net. Sign-off's SPEF leaves the
  port nets out and keeps the pad cell's own pin capacitance from its Liberty (0.221 pF at
  slow). That is the 1.85 pF against 0.23 pF above. The SDC drives every input, the clock
  ports included, from a ``sg13g2_buf_4``, so each clock root sees the extra 1.6 pF, which we
  expect to be most of the excess insertion. This was not yet timed.
- **Via resistance.** The platform's wire script, which every stage sources, sets 2 ohm on
  Via1 to Via4, 0.4 ohm on TopVia1 and 0.22 ohm on TopVia2, and the routed database keeps
  those values. The technology LEF and sign-off use 20, 4 and 2.2 ohm, the maximum values of
  the kit's process specification (section 2.14). The flow's median net
  resistance is 0.16 of sign-off's, and 0.996 with sign-off's cut resistances set before
  extraction. This makes routed wires faster in the flow and hides part of the first error.
- **Corners.** The flow extracts one model and gives both of its corners the same values.
  Sign-off extracts once and scales capacitance by 1.12 at slow and 0.88 at fast. The flow's
  extraction engine also reads 3% (signal) to 5% (clock) more capacitance than OpenRCX's
  nominal.

Net examples at slow:

===============================  ======================  ======================
net                              flow                    sign-off
===============================  ======================  ======================
``lnk_c_frame`` (port)           1620.32 fF, 6.6 ohm     not extracted
``clk_core`` (port)              1620.32 fF, 6.6 ohm     not extracted
``u_pad_lnk_c_frame`` p2c net    4.00 fF, 21.8 ohm       4.37 fF, 58.6 ohm
``clknet_0__00559_``             63.01 fF, 314.4 ohm     69.94 fF, 862.2 ohm
``clknet_leaf_3__00609_``        25.21 fF, 153.5 ohm     23.54 fF, 603.4 ohm
``net9802`` (signal)             20.81 fF, 106.6 ohm     19.70 fF, 251.4 ohm
===============================  ======================  ======================

Fix and correlation
-------------------

``flow/correlation.tcl`` times the routed database in the router's own session with
sign-off's extraction: it sets the kit's cut resistances again, extracts once with a named
process corner, drops the port nets (``flow/spef_corner.py``) so that the pad cells' Liberty
gives their load, and scales capacitance by 1.12 at slow and 0.88 at fast. ``flow/correlation.py``
sets its figures beside those of sign-off's run on the same build (``make correlation``).
We ran it on release 1.2's routed database (``build/final13``, run ``release_1_2``) in
functional mode. Latency is the midpoint of the early and late arrival at each register's
clock pin, SRAM pins apart; sign-off's lockup latches are left out, since it times them at
their falling active edge. A row is flagged where the two differ by more than 5% and 50 ps.

With the flow's cell library (the kit's ``libs.ref`` copy) the clock trees agree, but worst
setup at slow reads 0.527 ns against sign-off's 0.851 ns and the output link 1.357 against
1.463 ns. Sign-off reads the flow platform's copy of the slow cell library, an older
revision. With that copy in the same session (a scratch override of the library list) the
table is:

======================  ========  ========  ========  =====
figure (ns)             flow      sign-off  diff      flag
======================  ========  ========  ========  =====
clk_core min fast          1.838     1.829    +0.009  
clk_core mean fast         1.929     1.923    +0.006  
clk_core max fast          2.036     2.029    +0.007  
clk_core skew fast         0.198     0.200    -0.002  
clk_core min slow          4.441     4.411    +0.030  
clk_core mean slow         4.606     4.584    +0.022  
clk_core max slow          4.878     4.854    +0.024  
clk_core skew slow         0.437     0.443    -0.006  
clk_sys min fast           1.136     1.133    +0.003  
clk_sys mean fast          1.177     1.173    +0.004  
clk_sys max fast           1.212     1.208    +0.004  
clk_sys skew fast          0.076     0.076    +0.000  
clk_sys min slow           2.745     2.759    -0.014  
clk_sys mean slow          2.857     2.845    +0.012  
clk_sys max slow           3.035     3.009    +0.026  
clk_sys skew slow          0.290     0.250    +0.040  
lnk_a_clk min fast         0.815     0.808    +0.007  
lnk_a_clk mean fast        0.889     0.881    +0.008  
lnk_a_clk max fast         0.908     0.900    +0.008  
lnk_a_clk skew fast        0.093     0.092    +0.001  
lnk_a_clk min slow         2.075     2.054    +0.021  
lnk_a_clk mean slow        2.195     2.172    +0.023  
lnk_a_clk max slow         2.232     2.207    +0.025  
lnk_a_clk skew slow        0.157     0.153    +0.004  
lnk_b_clk min fast         1.053     1.044    +0.009  
lnk_b_clk mean fast        1.106     1.096    +0.010  
lnk_b_clk max fast         1.142     1.132    +0.010  
lnk_b_clk skew fast        0.089     0.089    +0.000  
lnk_b_clk min slow         2.544     2.524    +0.020  
lnk_b_clk mean slow        2.690     2.661    +0.029  
lnk_b_clk max slow         2.796     2.768    +0.028  
lnk_b_clk skew slow        0.252     0.244    +0.008  
lnk_c_clk min fast         0.896     0.892    +0.004  
lnk_c_clk mean fast        0.930     0.922    +0.008  
lnk_c_clk max fast         0.972     0.961    +0.011  
lnk_c_clk skew fast        0.076     0.069    +0.007  
lnk_c_clk min slow         2.207     2.249    -0.042  
lnk_c_clk mean slow        2.343     2.317    +0.026  
lnk_c_clk max slow         2.479     2.443    +0.036  
lnk_c_clk skew slow        0.272     0.194    +0.078  off
lnk_d_clk min fast         0.971     0.964    +0.007  
lnk_d_clk mean fast        1.011     1.005    +0.006  
lnk_d_clk max fast         1.045     1.039    +0.006  
lnk_d_clk skew fast        0.074     0.074    -0.000  
lnk_d_clk min slow         2.400     2.384    +0.016  
lnk_d_clk mean slow        2.474     2.456    +0.018  
lnk_d_clk max slow         2.540     2.520    +0.020  
lnk_d_clk skew slow        0.140     0.136    +0.004  
spi_sclk min fast          1.152     1.146    +0.006  
spi_sclk mean fast         1.179     1.175    +0.004  
spi_sclk max fast          1.202     1.314    -0.112  off
spi_sclk skew fast         0.050     0.168    -0.118  off
spi_sclk min slow          2.865     2.844    +0.021  
spi_sclk mean slow         2.915     2.899    +0.016  
spi_sclk max slow          2.992     3.248    -0.256  off
spi_sclk skew slow         0.127     0.405    -0.278  off
worst setup fast           1.575     1.569    +0.006  
worst setup slow           0.778     0.851    -0.073  off
worst hold fast            0.089     0.087    +0.002  
worst hold slow            0.237     0.256    -0.019  
link_inputs setup slow     1.469     1.450    +0.019  
link_inputs hold fast      1.076     0.991    +0.085  off
output_link setup slow     1.402     1.463    -0.061  
output_link hold fast      2.710     2.729    -0.019  
spi_inputs setup slow     27.776    29.555    -1.779  off
spi_output setup slow     22.232    22.238    -0.006  
spi_output hold fast      53.074    53.072    +0.002  
======================  ========  ========  ========  =====

The remaining flags:

- Worst setup at slow is 73 ps short of sign-off's. The router's extraction engine reads
  about 7% more capacitance than sign-off's OpenRCX on the median net (3% with its older
  engine), which we have not yet set.
- ``spi_sclk`` max and skew: its falling-edge registers are timed by sign-off at the falling
  edge, and by the flow's table at the rising source edge. The same holds for the SPI input
  budgets, which count from the falling edge.
- ``lnk_c_clk`` skew at slow (+78 ps) and the link input hold at fast (+85 ps) are not yet
  explained.

Not done yet: the fix in the routed stages of the flow (``flow/route.tcl`` still repairs and
reports on its own extraction, and the repair step after routing takes only extraction
options), the library choice in ``flow/setup.tcl``, shift mode in the table, the tree
stage's wire model, and the records that quote the flow's clock figures (``clocks.rpt``,
the clock tree record and the output link derivation).

Two more differences were noticed and not traced. The flow reads the kit's slow cell library
and sign-off reads the flow platform's copy, an older revision. The flow's latency is the
clock's rising source edge at the pin, sign-off's the pin's active edge.

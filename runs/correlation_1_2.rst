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

Fix, not yet in the flow
------------------------

The routed stages should set the kit's cut resistances after the wire script, extract once
with a named process corner, leave the port nets to the pads' Liberty, and read the slow and
fast SPEFs scaled as sign-off scales them. The repair step after routing takes only
extraction options, so it cannot scale the corners or drop the port nets by itself. Neither
the fix nor the correlation table (flow against sign-off for each clock, mode, corner and port
group) has been run yet. The flow's clock tables in the earlier records (``clocks.rpt``, the
clock tree record and the output link derivation) still quote the flow's figures.

Two more differences were noticed and not traced. The flow reads the kit's slow cell library
and sign-off reads the flow platform's copy, an older revision. The flow's latency is the
clock's rising source edge at the pin, sign-off's the pin's active edge.

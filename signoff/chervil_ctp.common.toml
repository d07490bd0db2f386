# The part of the sign-off configuration that both speed grades share: the build's files, the
# supply pads, the output pads, scan, corners and faults. signoff/chervil_ctp.toml (137.5 MHz)
# and signoff/chervil_ctp_160.toml (160 MHz) include it; they differ in their limits, design
# file and grade constraints.

[files]
synth = "$build/synth/chervil_ctp.v"
def = "$build/route/chervil_ctp.def"
odb = "$build/gds/chervil_ctp.odb"
gds = "$build/gds/chervil_ctp.gds"

# SUPPLY PADS
# Each supply is fed where each finger of its pad stub lands on the pad's own pin.
# flow/power_sources.py prints these points from the routed DEF.
[power]
sources.VDD = [["TopMetal2", 420.50, 2151.75], ["TopMetal2", 443.00, 2151.75],
               ["TopMetal2", 465.50, 2151.75], ["TopMetal2", 830.50, 2151.75],
               ["TopMetal2", 853.00, 2151.75], ["TopMetal2", 875.50, 2151.75],
               ["TopMetal2", 1158.50, 2151.75], ["TopMetal2", 1181.00, 2151.75],
               ["TopMetal2", 1203.50, 2151.75], ["TopMetal2", 1650.50, 2151.75],
               ["TopMetal2", 1673.00, 2151.75], ["TopMetal2", 1695.50, 2151.75],
               ["TopMetal2", 293.25, 1240.50], ["TopMetal2", 293.25, 1263.00],
               ["TopMetal2", 293.25, 1285.50], ["TopMetal2", 1158.50, 293.25],
               ["TopMetal2", 1181.00, 293.25], ["TopMetal2", 1203.50, 293.25]]
sources.VSS = [["TopMetal1", 332.77, 2131.50], ["TopMetal1", 342.77, 2131.50],
               ["TopMetal1", 361.00, 2131.50], ["TopMetal1", 383.50, 2131.50],
               ["TopMetal1", 748.50, 2131.50], ["TopMetal1", 764.13, 2131.50],
               ["TopMetal1", 770.40, 2131.50], ["TopMetal1", 777.27, 2131.50],
               ["TopMetal1", 793.50, 2131.50], ["TopMetal1", 1070.40, 2131.50],
               ["TopMetal1", 1080.02, 2131.50], ["TopMetal1", 1099.00, 2131.50],
               ["TopMetal1", 1119.38, 2131.50], ["TopMetal1", 1129.38, 2131.50],
               ["TopMetal1", 1568.50, 2131.50], ["TopMetal1", 1591.00, 2131.50],
               ["TopMetal1", 1605.38, 2131.50], ["TopMetal1", 1610.40, 2131.50],
               ["TopMetal1", 1618.52, 2131.50], ["TopMetal1", 313.50, 1158.50],
               ["TopMetal1", 313.50, 1181.00], ["TopMetal1", 313.50, 1203.50],
               ["TopMetal1", 1238.88, 313.50], ["TopMetal1", 1248.88, 313.50],
               ["TopMetal1", 1263.27, 313.50], ["TopMetal1", 1285.50, 313.50]]
sources.AVDD = [["Metal3", 1999.49, 2125.14]]
sources.AVSS = [["Metal3", 2081.49, 2125.14]]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_frame/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "every output drives 10 pF on the board, beyond the output pads' Liberty limits of capacitance and transition but inside their delay tables, which reach 15 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added after synthesis; chains leave on out_data[7:0] through the scan-out muxes"

# CORNERS
# The pad cells' Liberty joins each corner's cell library.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# FAULTS
[[fault]]
patch = "tests/faults/age_order_tie.patch"
fails = "bench"

# The cluster builder's close register without its reset: dr08_soft_resets' core resets while
# windows close show the event of the close in flight leaving the chip after the reset.
[[fault]]
patch = "tests/faults/close_valid_reset.patch"
fails = "bench"

# An unlisted bit of RISE_RANKS that reads 1: dr06_spi reads the registers as whole words.
[[fault]]
patch = "tests/faults/rise_ranks_unlisted.patch"
fails = "bench"

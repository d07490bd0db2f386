include = ["signoff/chervil_ctp.limits.toml", "signoff/chervil_ctp.crossings.toml"]
design = "design.json"

patience = 3                       # a 2.4 mm die: the decks run in tiles

[vars]
build = "build"                    # make signoff passes its BUILD

[files]
synth = "$build/synth/chervil_ctp.v"
def = "$build/route/chervil_ctp.def"
odb = "$build/gds/chervil_ctp.odb"
gds = "$build/gds/chervil_ctp.gds"

[decks]
extra_rules = false                # over 10,000 cells, as at a release

# SUPPLY PADS
# Each supply is fed where its pad stub lands on the pad's own pin.
[power]
sources.VDD = [["TopMetal2", 440.0, 2106.75], ["TopMetal2", 840.0, 2106.75], ["TopMetal2", 1160.0, 2106.75],
               ["TopMetal2", 1640.0, 2106.75], ["TopMetal2", 1160.0, 293.25], ["TopMetal2", 293.25, 1256.0]]
sources.VSS = [["TopMetal1", 363.52, 2086.5], ["TopMetal1", 743.63, 2086.5], ["TopMetal1", 1086.77, 2086.5],
               ["TopMetal1", 1566.77, 2086.5], ["TopMetal1", 1223.63, 313.5], ["TopMetal1", 313.5, 1160.0]]
sources.AVDD = [["Metal3", 1958.49, 2080.14]]
sources.AVSS = [["Metal3", 2038.49, 2080.14]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tpmon"
lef = "views/tpmon/tpmon.lef"
lib = { slow = "views/tpmon/tpmon_slow.lib", typical = "views/tpmon/tpmon_typ.lib", fast = "views/tpmon/tpmon_fast.lib" }
model = ["tb/ctp_tb_monitor_pkg.sv", "views/tpmon/tpmon_model.sv"]

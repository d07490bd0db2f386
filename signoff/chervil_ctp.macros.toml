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

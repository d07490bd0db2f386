source [file dirname [info script]]/corners.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [handoff_libs $::env(CORNER)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# MODE
# Clocks, case analysis, loads, drivers and derates all come from the written SDC. The
# analysis settings are not SDC, so they are set here as sign-off sets them.
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST SLACK
set_cmd_units -time ns
puts "constraints: setup"
report_worst_slack -max -digits 6
puts "constraints: hold"
report_worst_slack -min -digits 6
puts "constraints: end"

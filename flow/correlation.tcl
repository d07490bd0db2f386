source [file dirname [info script]]/setup.tcl
source $project/flow/report.tcl
source $project/$::env(PNR_HOOKS)

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# EXTRACTION
# As in the route stage's last reports: the kit's via resistances, no port nets, and each
# corner's scaling of capacitance.
set_wire_values
read_extracted $out_dir {slow slow fast fast}

# TIMING
set mode $::env(MODE)
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set file [open $out_dir/worst.rpt w]
foreach {delay corner} {max slow min slow max fast min fast} {
  puts $file "worst $delay $corner [format %.3f [lindex [slack_summary $delay $corner] 0]]"
}
# The search returns the worst path of each path group, in the groups' order, and the link
# inputs fall into four groups (one per link clock), so the worst is taken over all of them.
proc group_slack {delay corner from to} {
  set args [list -path_delay $delay -corner $corner]
  if {$from ne ""} { lappend args -from [get_ports $from] }
  if {$to ne ""} { lappend args -to [get_ports $to] }
  set slacks [lmap path [find_timing_paths {*}$args] { get_property $path slack }]
  if {![llength $slacks]} { return "" }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}
if {$mode eq "func"} {
  set groups {
    link_inputs {lnk_*_data[*] lnk_*_frame} {}
    output_link {} {out_data[*] out_frame}
    spi_inputs {spi_sclk spi_cs_n spi_mosi} {}
    spi_output {} {spi_miso}
  }
} else {
  set groups {
    scan_inputs {lnk_*_data[*] lnk_*_frame spi_mosi spi_cs_n rst_n scan_en} {}
    scan_outputs {} {out_data[*] out_frame spi_miso irq}
  }
}
foreach {group from to} $groups {
  foreach {delay corner} {max slow min fast} {
    puts $file "port $group $delay $corner [group_slack $delay $corner $from $to]"
  }
}
close $file
source $project/flow/clock_report.tcl

# CAPTURE CLOCK EARLY
# The worst 100 clk_core setup paths at slow, once with the constraints' derates and once
# without them, for flow/capture_early.py.
if {$mode eq "func"} {
  report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 100 \
    -endpoint_path_count 1 -digits 3 > $out_dir/clk_core_worst_derated.rpt
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 100 \
    -endpoint_path_count 1 -digits 3 > $out_dir/clk_core_worst_nominal.rpt
}

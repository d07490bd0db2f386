source [file dirname [info script]]/setup.tcl
source $project/flow/report.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# EXTRACTION
# The platform's wire script leaves a tenth of the kit's via resistance in the database, so
# the kit's values are set again before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $out_dir/nominal.spef

# The bond pad's stacked plates are one net and load nothing, so the port nets are left to
# the pad cells' Liberty. The corners scale capacitance by the rules' spread of 12%.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec python3 $project/flow/spef_corner.py --scale $scale --drop [join $ports ,] \
    $out_dir/nominal.spef $out_dir/$corner.spef
}

# TIMING
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$corner.spef
}

set file [open $out_dir/worst.rpt w]
foreach {delay corner} {max slow min slow max fast min fast} {
  puts $file "worst $delay $corner [format %.3f [lindex [slack_summary $delay $corner] 0]]"
}
proc group_slack {delay corner from to} {
  set args [list -path_delay $delay -corner $corner]
  if {$from ne ""} { lappend args -from [get_ports $from] }
  if {$to ne ""} { lappend args -to [get_ports $to] }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { return "" }
  format %.3f [get_property $path slack]
}
foreach {group from to} {
  link_inputs {lnk_*_data[*] lnk_*_frame} {}
  output_link {} {out_data[*] out_frame}
  spi_inputs {spi_sclk spi_cs_n spi_mosi} {}
  spi_output {} {spi_miso}
} {
  foreach {delay corner} {max slow min fast} {
    puts $file "port $group $delay $corner [group_slack $delay $corner $from $to]"
  }
}
close $file
source $project/flow/clock_report.tcl

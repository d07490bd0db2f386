source [file dirname [info script]]/../flow/setup.tcl

set out_dir $::env(OUT_DIR)
set limit 5.0
set_thread_count $threads
read_libraries
read_def $::env(DEF)
read_sdc $project/constraints/func.sdc

# PARASITICS
# Sign-off's own SPEF is used where it exists, else the routed wires are extracted with
# the platform's rules. The same wires serve both corners.
foreach corner {slow fast} {
  set spef($corner) {}
}
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    set files [glob -nocomplain $::env(SPEF_DIR)/${corner}*.spef]
    if {[llength $files] != 1} {
      error "monitor_skew: no single $corner SPEF in $::env(SPEF_DIR)"
    }
    set spef($corner) [lindex $files 0]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out_dir/routed.spef
  foreach corner {slow fast} {
    set spef($corner) $out_dir/routed.spef
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
  puts "monitor_skew: $corner parasitics from $spef($corner)"
}

# ARRIVALS
# The macro's outputs have no arc, so nothing is timed from them. Each gets an input delay
# of 0 on a virtual clock here, and its latest arrival at any register it reaches is read.
set monitor_outputs [get_pins {u_tpmon/ready u_tpmon/temp[*] u_tpmon/ro_count[*]}]
create_clock -name monitor_virtual -period 100
set_input_delay 0 -clock monitor_virtual $monitor_outputs
proc latest_arrival {pin corner endpoint_pattern} {
  set latest {}
  set endpoint {}
  foreach path_end [find_timing_paths -from $pin -path_delay max -corner $corner \
                      -group_path_count 64 -endpoint_path_count 1 -unconstrained] {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    if {![string match $endpoint_pattern $end_pin]} {
      continue
    }
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set endpoint $end_pin
    }
  }
  return [list $latest $endpoint]
}

set data_pins [lsort -dictionary [lmap pin [get_pins {u_tpmon/temp[*] u_tpmon/ro_count[*]}] {get_full_name $pin}]]
if {[llength $data_pins] != 22} {
  error "monitor_skew: [llength $data_pins] monitor data pins, not 22"
}

set report [open $out_dir/monitor_skew.rpt w]
puts $report [format "%-20s %-5s %8s %8s  %s" pin corner arrival skew register]
set failed 0
set summary {}
foreach corner {slow fast} {
  lassign [latest_arrival u_tpmon/ready $corner *stage1_reg*] ready ready_end
  if {$ready eq ""} {
    error "monitor_skew: ready reaches no synchronizer first stage at $corner"
  }
  puts $report [format "%-20s %-5s %8.3f %8s  %s" u_tpmon/ready $corner $ready {} $ready_end]
  set worst {}
  set worst_pin {}
  foreach pin $data_pins {
    lassign [latest_arrival $pin $corner *] arrival endpoint
    if {$arrival eq ""} {
      error "monitor_skew: $pin reaches no register at $corner"
    }
    set skew [expr {$arrival - $ready}]
    puts $report [format "%-20s %-5s %8.3f %8.3f  %s" $pin $corner $arrival $skew $endpoint]
    if {$worst eq "" || $skew > $worst} {
      set worst $skew
      set worst_pin $pin
    }
  }
  if {$worst > $limit} {
    incr failed
  }
  lappend summary [format "%s %.3f ns (%s)" $corner $worst $worst_pin]
}
close $report

set status [expr {$failed ? "FAIL" : "PASS"}]
puts "monitor_skew: worst data after ready, [join $summary {, }], limit $limit ns, $::grade(name) MHz constraints, $status"
if {$failed} {
  exit 1
}

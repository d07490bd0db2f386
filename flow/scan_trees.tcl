source [file dirname [info script]]/setup.tcl
source $project/$::env(PNR_HOOKS)

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_wire_values
file mkdir $out_dir/scan_trees
read_extracted $out_dir/scan_trees {slow slow fast fast}

# SCAN CONTROL TREES
# Each tree is walked from its pad through buffers and inverters. scan_mode is held by case
# analysis in both modes, so its slews are read with that lifted.
unset_case_analysis [get_ports scan_mode]
set report [open $out_dir/scan_trees.rpt w]
puts $report [format "%-10s %6s %6s %8s %10s %10s %10s" port nets buffers sinks fanout slew_ns corner]
foreach port {scan_en scan_mode} {
  set pending [list [get_nets -of_objects [get_pins u_pad_${port}/p2c]]]
  set nets 0
  set buffers 0
  set sinks {}
  set worst_fanout 0
  set worst_slew 0.0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        incr buffers
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  puts $report [format "%-10s %6d %6d %8d %10d %10.3f %10s" $port $nets $buffers [llength $sinks] \
    $worst_fanout $worst_slew slow]
  puts "scan_trees: $port $nets nets, $buffers buffers, [llength $sinks] sinks, fanout up to $worst_fanout, slew up to [format %.3f $worst_slew] ns at slow"
  set sink_lists($port) $sinks
}

# SHIFT-MODE TIMING OF SCAN_EN
set_case_analysis 1 [get_ports scan_mode]
puts $report ""
foreach {delay corner} {max slow min slow min fast} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "scan_trees: no $delay path from scan_en at $corner"
  }
  set slack [get_property $path slack]
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $report [format "scan_en %-5s %-5s worst slack %.3f ns at %s" $kind $corner $slack \
    [get_full_name [get_property $path endpoint]]]
  puts "scan_trees: scan_en $kind at $corner [format %.3f $slack] ns"
}
close $report

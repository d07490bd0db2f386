# CLOCK LATENCY AND SKEW
# Latency is the arrival of the clock's rising source edge at a clock pin, midway between its
# early and late values (derates included). Skew is the spread of the registers' latencies
# within one clock and corner. The SRAMs are listed apart, with their lead on the mean of the
# registers of their clock. The out_clk line gives the latency at the inverter that forwards it,
# and in the last column its offset from the mean of clk_sys.
proc clock_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] != 0} {
      continue
    }
    foreach {edge early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $line] {
      return [expr {($early + $late) / 2}]
    }
  }
  return {}
}

set clock_file [open $out_dir/clocks.rpt w]
puts $clock_file [format "%-10s %-5s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
set macro_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {$clock eq "out_clk"} {
    continue
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner {slow fast} {
    set latencies {}
    foreach pin $registers {
      set latency [clock_latency $pin $clock $corner]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
    if {![llength $latencies]} {
      continue
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set line [format "%-10s %-5s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $latencies] \
      [lindex $latencies 0] $mean [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    puts $clock_file $line
    puts "clock: $line"
    foreach pin $macros {
      set latency [clock_latency $pin $clock $corner]
      if {$latency ne ""} {
        lappend macro_lines [format "%-44s %-10s %-5s %8.3f %8.3f" [get_full_name $pin] $clock $corner \
          $latency [expr {$mean - $latency}]]
      }
    }
    if {$clock eq "clk_sys"} {
      set forwarded [clock_latency [get_pins u_out_clk_gate/A] clk_sys $corner]
      set line [format "out_clk    %-5s %9s %8s %8.3f %8s %8.3f" $corner tap {} $forwarded {} \
        [expr {$forwarded - $mean}]]
      puts $clock_file $line
      puts "clock: $line"
    }
  }
}
puts $clock_file ""
puts $clock_file [format "%-44s %-10s %-5s %8s %8s" macro clock corner latency lead]
foreach line $macro_lines {
  puts $clock_file $line
}
close $clock_file

# CLOCK GATES
# The registers below clock gates are counted by the number of tree cells between the gate and
# their clock pin.
proc gate_tree_depths {net depth} {
  set depths {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend depths {*}[gate_tree_depths [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend depths $depth
    }
  }
  return $depths
}

set gate_count 0
set gated_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr gate_count
  foreach depth [gate_tree_depths [$output getNet] 0] {
    dict incr gated_registers $depth
  }
}
set clock_file [open $out_dir/clocks.rpt a]
puts $clock_file ""
puts $clock_file [format "%-12s %9s" "gate levels" registers]
foreach depth [lsort -integer [dict keys $gated_registers]] {
  puts $clock_file [format "%-12d %9d" $depth [dict get $gated_registers $depth]]
}
close $clock_file
puts "clock: $gate_count clock gates, registers by levels below their gate:\
  [join [lmap depth [lsort -integer [dict keys $gated_registers]] {format %d:%d $depth [dict get $gated_registers $depth]}] {, }]"

source [file dirname [info script]]/setup.tcl
source $project/flow/report.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_sdc $project/constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

proc find_pins {pattern pin} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# MACRO CLOCK PINS
# The SRAMs are taken off their clock nets while the trees are built, and hung on an earlier
# tap afterwards, so that they are clocked ahead of their registers. The tree builder replaces
# the buffers in front of each pin, so the root of its net is kept by name.
proc clock_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    lappend macro_clock_pins [list $iterm [clock_root $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held back"

# TREES
set_propagated_clock [all_clocks]
clock_tree_synthesis {*}$cts_settings -max_skew $cts_max_skew
estimate_parasitics -placement

# Arrival at a pin at the slow corner, for the clock edge that reaches it first.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set best {}
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
      set value [expr {($early + $late) / 2}]
      if {$best eq "" || $value < $best} {
        set best $value
      }
    }
  }
  return $best
}

proc mean_latency {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [slow_arrival [get_pins [iterm_name $iterm]]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no arrival at [llength $iterms] clock pins"
  }
  expr {$sum / $count}
}

proc register_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && [$iterm isInputSignal]} {
      lappend found $iterm
    } elseif {[$iterm isOutputSignal]} {
      continue
    } elseif {![$master isBlock]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[register_clock_pins [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Every net of the tree below a root net, with its driver.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    if {[$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc fanout {net} {
  expr {[llength [$net getITerms]] - 1}
}

# A new clock buffer fed from a tap net, beside the given pins unless placed elsewhere.
proc hang {tap iterms name {master sg13g2_buf_8} {location {}}} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  if {$location ne ""} {
    lassign $location x y
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Picks the tree net whose driver reaches a target arrival, among nets near a place that can
# take one more load.
proc pick_tap {nets target x y reach {per_micron 0.001}} {
  set best {}
  foreach net $nets {
    if {[fanout $net] >= 8} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [slow_arrival [get_pins [iterm_name $driver]]]
    if {$arrival eq ""} {
      continue
    }
    # The wire to the new buffer costs about 1 ps a micron unless told, and a near tap is preferred.
    set cost [expr {abs($arrival + $per_micron * $distance - $target) + 0.0002 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance [list $dx $dy]]
    }
  }
  return $best
}

# SRAM CLOCKS
# Each macro clock pin hangs on a new buffer, fed from the tap of its own tree that brings it
# about 0.8 ns ahead of the mean of the registers that share its clock. The buffer stands beside
# the tap's driver and drives the long wire to the macro itself. Beside the macro it left that
# wire on the tap, often a small cell, which then clocked every register below it up to 0.6 ns
# late.
set macro_lead 0.8
set buffer_delay 0.12
set hung_macros {}
foreach item $macro_clock_pins {
  lassign $item iterm root
  if {![info exists register_mean($root)]} {
    set net [$block findNet $root]
    set register_mean($root) [mean_latency [register_clock_pins $net]]
    set root_nets($root) [tree_nets $net]
  }
  set target [expr {$register_mean($root) - $macro_lead - $buffer_delay}]
  lassign [iterm_location $iterm] x y
  set tap [pick_tap $root_nets($root) $target $x $y 1000.0]
  if {$tap eq ""} {
    error "cts: no tap for [iterm_name $iterm]"
  }
  lassign $tap cost tap_net arrival distance tap_location
  set name [string map {. _ / _ \[ _ \] _ \\ {}} [iterm_name $iterm]]
  set buffer [hang $tap_net [list $iterm] sram_clock_$name sg13g2_buf_8 $tap_location]
  lappend hung_macros [list $iterm $buffer $root $arrival]
  puts [format "cts: %s on %s, tap at %.3f ns for %.3f ns, %.0f um away" [iterm_name $iterm] \
    [$tap_net getName] $arrival $target $distance]
}

# LINK CAPTURE REGISTERS
# The capture registers at the pads stay on their domain's balanced tree. Port budgets count
# from the mean arrival of the domain, and registers on port paths must lie within 0.5 ns of it.

# FORWARDED CLOCK
# The gate of out_clk moves to the tap that feeds the leaf buffer of the transmitter's
# first data register, so the forwarded clock and the output data leave together.
set tx_pin [lindex [find_pins {^u_out_tx[./]tx_data_reg\[0\]} CLK] 0]
set leaf [[$tx_pin getNet] getITerms]
foreach iterm $leaf {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
foreach iterm [$leaf_driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set tx_tap [$iterm getNet]
  }
}
set forward_pin [[$block findInst u_out_clk_gate] findITerm A]
if {[fanout $tx_tap] < 8} {
  $forward_pin disconnect
  $forward_pin connect $tx_tap
} else {
  hang $tx_tap [list $forward_pin] out_clk_tap
}
puts "cts: u_out_clk_gate on [$tx_tap getName], beside the leaf of u_out_tx"

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the mean clock arrival of the tree that now stands.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK CORRECTION
# The first taps rest on a rough guess of the wire to each new buffer. Each buffer moves once
# to the tap that makes up the measured error, with the delay from tap to macro pin taken as
# measured.
foreach root [array names register_mean] {
  set register_mean($root) [mean_latency [register_clock_pins [$block findNet $root]]]
}
foreach item $hung_macros {
  lassign $item iterm buffer root arrival
  set latency [slow_arrival [get_pins [iterm_name $iterm]]]
  set lead [expr {$register_mean($root) - $latency}]
  if {abs($lead - $macro_lead) < 0.15} {
    continue
  }
  set extra [expr {$latency - $arrival}]
  set target [expr {$register_mean($root) - $macro_lead - $extra}]
  lassign [iterm_location $iterm] x y
  set tap [pick_tap $root_nets($root) $target $x $y 1000.0 0.0]
  if {$tap eq ""} {
    continue
  }
  lassign $tap cost tap_net tap_arrival distance tap_location
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap_net
  lassign $tap_location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "cts: %s led by %.3f ns, moved to %s at %.3f ns" [iterm_name $iterm] $lead \
    [$tap_net getName] $tap_arrival]
}
estimate_parasitics -placement

# REPAIR
# The link inputs wait for extracted wires.
set_dont_touch [link_input_nets]
repair_timing -setup -skip_pin_swap

# The SRAM inputs keep 0.1 ns more hold than other ends.
foreach item $macro_clock_pins {
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins [iterm_name [lindex $item 0]]]
}
repair_timing -hold -hold_margin 0.0
foreach item $macro_clock_pins {
  unset_clock_uncertainty -hold [get_pins [iterm_name [lindex $item 0]]]
}
unset_dont_touch [link_input_nets]
set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement

write_db $out_dir/$top.odb
write_def $out_dir/$top.def

# REPORTS
report_stage $out_dir
source $project/flow/clock_report.tcl
report_design_area

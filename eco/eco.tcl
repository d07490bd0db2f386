source [file dirname [info script]]/../flow/setup.tcl
source $project/flow/report.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
read_sdc -mode func $project/constraints/func.sdc
read_sdc -mode shift $project/constraints/shift.sdc
define_scene shift_slow -mode shift -liberty [corner_libs slow]
define_scene shift_fast -mode shift -liberty [corner_libs fast]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

set base_cells {}
foreach inst [$block getInsts] {
  lappend base_cells [$inst getName]
}

# Net names of every connection changed here, routed again below.
set touched {}
set removed {}

proc reconnect {iterm net} {
  lappend ::touched [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend ::touched [$net getName]
      $iterm disconnect
    }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
}

# AGE ORDER OF EQUAL OPENING TIMES
# The new RTL reads each slot's earlier flag where release 1.1 read its no_later flag, and
# nothing else reads no_later. Every functional load of a no_later flag moves to the earlier
# flag of the same slot, and the flag leaves its scan chain, whose next flop then takes the
# flag's own scan input.
set flags {}
foreach net [$block getNets] {
  if {[regexp {u_slot\.no_later$} [$net getName]]} {
    lappend flags $net
  }
}
if {[llength $flags] == 0} {
  error "eco: no no_later flag in the base layout"
}

set moved 0
set cone_nets {}
foreach net $flags {
  set name [$net getName]
  set earlier [$block findNet [regsub {no_later$} $name earlier]]
  if {$earlier eq "NULL" || $earlier eq ""} {
    error "eco: no earlier flag beside $name"
  }
  set flop {}
  set next {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$flop eq "" || [llength $next] > 1 || [llength [$net getBTerms]] > 0} {
    error "eco: $name is not a flag with one scan successor"
  }
  foreach iterm $loads {
    reconnect $iterm $earlier
    incr moved
  }
  set scan_in [[$flop findITerm SCD] getNet]
  foreach iterm $next {
    reconnect $iterm $scan_in
  }
  foreach iterm [$flop getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && $input ne "" && [$iterm isInputSignal]} {
      lappend cone_nets [$input getName]
    }
  }
  remove_cell $flop
  odb::dbNet_destroy $net
}
puts "eco: $moved loads moved from [llength $flags] no_later flags to the earlier flags"

# LOGIC LEFT WITHOUT LOADS
# Only the fan-in of the removed flags is searched. A driver goes when no cell but antenna
# diodes reads any of its outputs, and its own inputs are searched next.
set antenna_type CORE_ANTENNACELL
while {[llength $cone_nets] > 0} {
  set next_nets {}
  foreach name [lsort -unique $cone_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    set diodes {}
    set readers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] getType] eq $antenna_type} {
        lappend diodes $inst
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        incr outputs
      }
    }
    if {$outputs != 1} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && $input ne ""} {
        lappend next_nets [$input getName]
      }
    }
    foreach diode $diodes {
      remove_cell $diode
    }
    remove_cell $driver
    odb::dbNet_destroy $net
  }
  set cone_nets $next_nets
}
puts "eco: [llength $removed] cells removed"

# FILLER CELLS
# The gaps left by the removed cells take plain fill, as the base's rows do.
filler_placement sg13g2_fill_*
global_connect
check_placement

set added {}
set base_set [dict create]
foreach name $base_cells {
  dict set base_set $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $base_set [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "eco: [llength $added] filler cells added"
set file [open $out_dir/eco_cells.txt w]
foreach name [lsort $removed] {
  puts $file "removed $name"
}
foreach name [lsort $added] {
  puts $file "added $name"
}
close $file

# SUPPLY PAD STUBS
# The base was routed against solid stubs, and its fingers were drawn afterwards, so the
# changed nets are routed against the same solid stubs.
source $project/flow/pads.tcl
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $project/flow/supply_shapes.tcl
set supply_pads [llength [lsearch -all -regexp [concat {*}[array get pads]] {^u_pad_v(dd|ss)_}]]
set stubs [remove_pad_stubs]
if {$stubs != $supply_pads} {
  error "eco: $stubs pad stubs found for $supply_pads supply pads"
}
draw_pad_stubs 1 60.0 0.0

# INCREMENTAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion
puts "eco: $rerouted nets routed again"

detailed_route -output_drc $out_dir/drc_first.rpt
file delete -force $out_dir/drc.rpt
detailed_route -check_only -output_drc $out_dir/drc.rpt
set drc 0
if {[file exists $out_dir/drc.rpt]} {
  set file [open $out_dir/drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $drc detailed route violations"
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antennas antenna violations"
puts "route: [check_wiring] wiring faults"

# FINGERS
set stubs [remove_pad_stubs]
if {$stubs != $supply_pads} {
  error "eco: $stubs pad stubs found for $supply_pads supply pads"
}
draw_pad_stubs 3 20.0 2.5

write_db $out_dir/$top.odb
write_def $out_dir/$top.def

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage $out_dir
report_shift $out_dir
source $project/flow/clock_report.tcl
report_design_area

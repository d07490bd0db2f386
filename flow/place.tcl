source [file dirname [info script]]/setup.tcl
source $project/flow/report.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

# CONSTRAINTS
# Every object that the constraints name must exist, and every endpoint must be timed.
set sdc_misses 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      puts "constraints: COMMAND $args matches nothing"
      incr ::sdc_misses
    }
    return $found
  }]
}
read_sdc $project/constraints/func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}
if {$sdc_misses > 0} {
  error "$sdc_misses constraint queries match nothing"
}

# A forwarded clock's output port carries its own clock and needs no delay, and scan data
# pins count only once the chains are stitched. check_setup also lists data pins whose only
# bound is a set_max_delay from an unclocked pin, so each listed pin is looked up again.
proc check_endpoints {stage} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set open {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name] || [lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    if {$stage eq "unstitched" && [string match */SCD $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]] > 0} {
      continue
    }
    lappend open $name
  }
  set file [open $::out_dir/unconstrained_$stage.rpt w]
  puts $file [join $open \n]
  close $file
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, see unconstrained_$stage.rpt"
  }
}
check_endpoints unstitched

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density -random_seed 1

# SCAN CHAINS
source $project/flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# scan_en and scan_mode are held by case analysis, and -case_ports has their nets buffered too.
estimate_parasitics -placement
repair_design -case_ports

# FORWARDED CLOCK
# out_clk leaves through its own input pad, the scan mux, an NOR gate and an output pad, none
# of which an ideal clock counts. The system tree is built here so that clk_sys and out_clk can
# be propagated, and the output link is timed as it will be. The tree builder propagates every
# clock, so the others are set ideal again. Clock tree synthesis rebuilds this tree.
set sys_tree [[[$block findInst u_out_clk_gate] findITerm A] getNet]
clock_tree_synthesis -clk_nets [$sys_tree getName] {*}$cts_settings
unset_propagated_clock [all_clocks]
set_propagated_clock [get_clocks {clk_sys out_clk}]
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
source $project/flow/channel_check.tcl
check_endpoints stitched

# The register file's region has served the placement, and is taken off so that trees, buffers
# and repairs in later stages are free of it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TIMING
# Clocks other than clk_sys and out_clk are still ideal, so hold is judged only at the output link.
estimate_parasitics -placement
report_stage $out_dir
report_design_area

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
# The netlist leaves out the pad ring's corners and bond pads, which have no logic.
set physical_cells {}
foreach lib [$::db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {sg13g2_Corner} [$master getName]] || [string match {bondpad_*} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$top.v

# PLACEMENT GATE
# The database is written first, so that a placement that misses can still be read.
set gate [expr {-$placement_gate_share * [get_property [get_clocks clk_core] period]}]
lassign [slack_summary max slow] placed_setup
puts [format "placement: setup %.3f ns at slow against the gate of %.3f ns" $placed_setup $gate]
if {$placed_setup < $gate} {
  error "placement misses setup by more than [expr {round($placement_gate_share * 100)}]% of the clk_core period, no clock tree"
}

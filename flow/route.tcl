source [file dirname [info script]]/setup.tcl
source $project/flow/report.tcl
source $project/$::env(PNR_HOOKS)

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(CTS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
# Shift mode is loaded beside func, so that every repair below also sees capture between
# domains on clk_core and the paths along the chains, where scan_en is free.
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

# GLOBAL ROUTE
# Metal2 and Metal3 lose more capacity than the upper layers, which keeps the detailed router
# out of the pin rows. The report file is written only where some edge overflows.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $out_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt \
  -guide_file $out_dir/route.guide
estimate_parasitics -global_routing

set overflow 0
if {[file exists $out_dir/congestion.rpt]} {
  set file [open $out_dir/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[string match *violation* $line] || [string match "*- congestion*" $line]} {
      incr overflow
    }
  }
  close $file
}
puts "route: global route overflow markers $overflow"

# LINK CAPTURE INPUTS
# Kept out of the repairs on global routes, and repaired on extracted wires only.
set_dont_touch [link_input_nets]

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -skip_pin_swap
foreach item [get_pins -quiet {u_*/A_CLK u_*/B_CLK}] {
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $item
}
repair_timing -hold -hold_margin 0.0
foreach item [get_pins -quiet {u_*/A_CLK u_*/B_CLK}] {
  unset_clock_uncertainty -hold $item
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "route: global route"
report_stage $out_dir
report_shift $out_dir
file rename -force $out_dir/setup_paths.rpt $out_dir/global_setup_paths.rpt
file rename -force $out_dir/hold_paths.rpt $out_dir/global_hold_paths.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
set antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
puts "route: $antennas antenna violations left on global routes"

write_db $out_dir/global_route.odb
write_def $out_dir/global_route.def

# Layout experiments are judged here and may stop before the detailed route.
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} {
  exit
}

if {$overflow > 0} {
  error "route: global route overflows, no detailed route"
}
lassign [slack_summary max slow] setup_worst
if {$setup_worst < $route_setup_floor} {
  error "route: setup misses by [format %.3f $setup_worst] ns at global route, no detailed route"
}

# FILLER CELLS
# Plain fill only, since decap cells break the Metal1 rules beside some cells.
filler_placement sg13g2_fill_*
global_connect

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc_first.rpt

# REPAIR ON EXTRACTED WIRES
# The repair reroutes what it changes, so the rule check runs again after it.
unset_dont_touch [link_input_nets]
repair_on_extracted_wires $platform/rcx_patterns.rules

# REPAIR ON SIGN-OFF'S PARASITICS
# The repair above reads the bond pads' plates on the port nets as load (see read_extracted),
# and leaves slew and load alone. Its result is timed again as sign-off reads it, slew and load
# are mended, setup is repaired up to the release's target margin and hold to zero, and the
# changed nets are routed again.
read_extracted $out_dir {slow slow fast fast shift_slow slow shift_fast fast}
lassign [slack_summary max slow] setup_worst
lassign [slack_summary min fast] hold_worst
puts [format "route: on sign-off's parasitics, setup %.3f ns (slow), hold %.3f ns (fast)" $setup_worst $hold_worst]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement
global_route -end_incremental
filler_placement sg13g2_fill_*
global_connect
detailed_route -output_drc $out_dir/drc_second.rpt
read_extracted $out_dir {slow slow fast fast shift_slow slow shift_fast fast}
lassign [slack_summary max slow] setup_worst
lassign [slack_summary min fast] hold_worst
puts [format "route: after the second repair, setup %.3f ns (slow), hold %.3f ns (fast)" $setup_worst $hold_worst]
check_placement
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

# PAD STUBS
# The supply pad stubs, drawn solid for routing, become fingers (see the power grid script).
source $project/flow/pads.tcl
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $project/flow/supply_shapes.tcl
set supply_pads [llength [lsearch -all -regexp [concat {*}[array get pads]] {^u_pad_v(dd|ss)_}]]
set removed [remove_pad_stubs]
if {$removed != $supply_pads} {
  error "route: $removed pad stubs found for $supply_pads supply pads"
}
draw_pad_stubs 3 20.0 2.5

write_db $out_dir/$top.odb
write_def $out_dir/$top.def

# TIMING ON EXTRACTED WIRES
read_extracted $out_dir {slow slow fast fast shift_slow slow shift_fast fast}
report_stage $out_dir
report_shift $out_dir
source $project/flow/clock_report.tcl
report_design_area

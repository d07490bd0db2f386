# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set project [file normalize [file dirname [info script]]/..]

# SPEED GRADE
# The layout is closed at the 160 MHz grade: the mode constraints read its clk_core period, setup
# uncertainty and crossing bound from constraints/grade_160.sdc. A script that times the layout at
# another grade names that grade's file in GRADE_SDC.
if {[info exists ::env(GRADE_SDC)]} {
  source $::env(GRADE_SDC)
} else {
  source $project/constraints/grade_160.sdc
}

# The technology, cell and pad views are the flow platform's, which sign-off reads too.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]

set sram_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
foreach cell $sram_cells {
  lappend cell_lefs $kit/sg13g2_sram/lef/$cell.lef
}

# MONITOR VIEWS
# The monitor's views may be replaced by stand-ins while they are written.
if {[info exists ::env(TPMON_VIEWS)]} {
  set tpmon_views $::env(TPMON_VIEWS)
} else {
  set tpmon_views $project/views/tpmon
}
lappend cell_lefs $tpmon_views/tpmon.lef

# CORNERS
set corner_suffix(slow) {slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C slow}
set corner_suffix(fast) {fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}

# The cell libraries are the flow platform's copies, which sign-off times with. The kit's later
# revision reads about 0.25 ns faster on register paths at slow, so a layout built on it met
# figures that sign-off did not confirm. Pads and SRAMs come from the kit, as in sign-off.
proc corner_libs {corner} {
  lassign $::corner_suffix($corner) cells io sram monitor
  set libs [list $::platform/lib/sg13g2_stdcell_$cells.lib \
                 $::kit/sg13g2_io/lib/sg13g2_$io.lib]
  foreach cell $::sram_cells {
    lappend libs $::kit/sg13g2_sram/lib/${cell}_$sram.lib
  }
  lappend libs $::tpmon_views/tpmon_$monitor.lib
  return $libs
}

# DESIGN
set top chervil_ctp
set rtl_parameters {}
if {[info exists ::env(EVENT_SLOTS)] && $::env(EVENT_SLOTS) ne ""} {
  lappend rtl_parameters -parameter EVENT_SLOTS=$::env(EVENT_SLOTS)
}

# Pads are never used as logic. Synthesis maps to plain flops, which become scan flops in
# the layout, and latches and clock gates come only from the RTL and the scan stitcher.
set layout_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set dont_use_cells [concat $layout_dont_use sg13g2_sdf*]

# PLACEMENT AND ROUTING
set signal_layers Metal2-Metal5
# The placer's target density spends the larger core of the fixed outline on the dense
# regions. Cells fill about 40% of the room that the macros leave.
set placement_density 0.5
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.1}

# Placement must come within 5% of the clk_core period at slow (ideal clocks, scan flops, OCV
# and uncertainty) before the clock tree is built. The tree's repair and the routed repairs
# recovered less than that in every run that closed, and the first 160 MHz trial, which placed
# at -1.8 ns, could not be closed by them.
set placement_gate_share 0.05

# Detailed routing starts only from a global route whose worst setup slack at slow is at or
# above this floor. With this script the slack fell by 0.11 ns (release 1.4) and 0.26 ns (the
# 160 MHz trial s160) from global route to the first timing on sign-off's parasitics after
# detailed route, and the repairs after it gained 0.13 ns and 0.27 ns (0.78 ns in a tree trial
# that started at -0.40 ns). The run table's earlier losses of up to 1.04 ns came before the
# link capture taps and the routed repairs on extracted wires. A global route that holds the
# largest loss less the least gain, 0.26 - 0.13 = 0.13 ns, therefore ends at zero or above.
set route_setup_floor 0.13
# After routing, setup at slow is repaired up to this margin, the release's target. It covers
# the flow's extraction, which reads 0 to 0.11 ns more pessimistic than sign-off's, twice over.
set routed_setup_margin 0.5

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, and repeaters on long clock wires stand
# at most 160 um apart (the tree builder takes no less than 40 rows).
set cts_settings {-sink_clustering_size 8 -distance_between_buffers 160}
# At a skew limit of 0.15 ns or less the tree builder balances the gated branches with chains
# of small buffers, which made clk_core's tree about 1 ns longer, with more skew, not less,
# than at 0.2 to 0.4 ns, which all gave the same tree (release 1.3 trials, clock tree settings).
set cts_max_skew 0.4

# TIMING
set setup_uncertainty_share 0.03
set ocv_derate 0.05
set sram_hold_margin 0.1
set threads 4

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values per micron are the platform's. Its via resistances are a tenth of the kit's
# (the maximum values of the process specification, section 2.14, which the technology LEF
# and sign-off's extraction use), so the kit's values replace them, in the estimates and in
# the database that the extraction reads.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::via_resistance {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
    }
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Nets from the link data and frame pads to their capture registers. The bond pad's load on
# each input port shows only once the wires are extracted, so before that the estimates see
# these paths about 1.8 ns short and would pad them for hold beyond the link's setup window.
proc link_input_nets {} {
  set nets {}
  foreach pad [get_cells {u_pad_lnk_*_data_* u_pad_lnk_*_frame}] {
    lappend nets [get_nets -of_objects [get_pins [get_full_name $pad]/p2c]]
  }
  return $nets
}

# Parasitics of the routed layout as sign-off reads them: one extraction with the kit's rules,
# its capacitance scaled by the rules' spread of 12% for each corner, and the port nets left to
# the pad cells' Liberty. The bond pad's pin is a stack of six 70 um plates of one net, which the
# extraction counts as 1.6 pF of load. Scenes are given with the corner whose file they read.
proc read_extracted {out_dir scenes} {
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extract_options
  write_spef $out_dir/nominal.spef
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $::project/flow/spef_corner.py --scale $scale --empty [join $ports ,] \
      $out_dir/nominal.spef $out_dir/$corner.spef
  }
  foreach {scene corner} $scenes {
    read_spef -corner $scene $out_dir/$corner.spef
  }
}

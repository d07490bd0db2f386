source [file dirname [info script]]/handoff/corners.tcl

set out_dir $::env(OUT_DIR)
set step $::env(FILL_STEP)

# EXTRACTION
# The same rules and cut resistances as sign-off's extraction, and its three corners as
# scaled copies of one nominal SPEF.
if {$step eq "extract"} {
  read_db $::env(LAYOUT_DB)
  foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }

  # Metal fill as one grounded special net
  # OpenRCX extracts special nets only as neighbours held at ground, so the fill boxes couple
  # to ground. Floating fill couples less, which makes this the upper bound of its load.
  if {$::env(FILL_BOXES) ne ""} {
    set block [ord::get_db_block]
    set fill [odb::dbNet_create $block fill_ground]
    $fill setSpecial
    $fill setSigType GROUND
    set wire [odb::dbSWire_create $fill ROUTED]
    set count 0
    set boxes [open $::env(FILL_BOXES)]
    while {[gets $boxes line] >= 0} {
      lassign $line name left bottom right top_edge
      if {![info exists fill_layer($name)]} {
        set fill_layer($name) [[ord::get_db_tech] findLayer $name]
      }
      odb::dbSBox_create $wire $fill_layer($name) $left $bottom $right $top_edge FILLWIRE
      incr count
    }
    close $boxes
    puts "fill_timing: $count fill boxes on net fill_ground"
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $out_dir/nominal.spef
  write_spef $nominal

  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $handoff_corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $handoff_capacitance($corner) PF" scaled]} {
      error "fill_timing: $nominal gives no capacitance unit of 1 PF"
    }
    set file [open $out_dir/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  file delete $nominal
  puts "fill_timing: extracted"
  exit
}

# TIMING
set corner $::env(CORNER)
set spef $::env(SPEF)
suppress_message STA 1554
foreach lib [handoff_libs $corner] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $spef

# The constraints ask for clock arrivals, so they are read after the tree is declared built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The loads that the constraints set reach the nets' reduced models only when the
# parasitics are read again.
read_spef $spef

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 4 \
  > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 4 \
  > $out_dir/hold_ends.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout net} -digits 4 \
  > $out_dir/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout net} -digits 4 \
  > $out_dir/hold.rpt

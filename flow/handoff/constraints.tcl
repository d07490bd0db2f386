source [file dirname [info script]]/corners.tcl

set out_dir $::env(OUT_DIR)
foreach lib [handoff_libs slow_1p08V_125C] {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)

# GRADE
# The views are named after the grade file that setup.tcl read. Without GRADE_SDC it reads
# the 160 MHz grade, so the script stops rather than name a view after a grade it did not read.
if {![info exists ::env(GRADE_SDC)]} {
  error "constraints: name the grade file in GRADE_SDC"
}
regsub {^grade_} [file rootname [file tail $::env(GRADE_SDC)]] {} suffix
puts "constraints: grade $suffix, clk_core $::grade(clk_core_period) ns, crossings $::grade(max_delay) ns"

# MODES
# Each mode is written as the timer holds it once the trees are built, with every clock
# propagated.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $project/constraints/$mode.sdc
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode -digits 6 $out_dir/${top}_${mode}_$suffix.sdc
}

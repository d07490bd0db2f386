source [file dirname [info script]]/corners.tcl

# One corner a session. With several corners loaded, the fast view takes the slow corner's
# delays and hides hold misses.
set corner $::env(CORNER)
set_thread_count $threads
foreach lib [handoff_libs $corner] {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)

# CONSTRAINTS
# The func SDC is read from a run-time copy without its set_driving_cell lines. The board
# drives the ports, and a model writer may count the SDC's driving cell into every arc that
# starts at one.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(OUT)

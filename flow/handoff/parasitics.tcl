source [file dirname [info script]]/corners.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads

# The database that OpenROAD writes for sign-off from the routed DEF. The router's own
# extraction counts the pad metal into every port net, which sign-off leaves unextracted,
# so the parasitics come from OpenROAD's extraction as sign-off's do.
read_db $::env(SIGNOFF_DB)

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $out_dir/${top}_nominal.spef
write_spef $nominal

# CORNERS
set file [open $nominal]
set text [read $file]
close $file
foreach corner $handoff_corners {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $handoff_capacitance($corner) PF" scaled]} {
    error "parasitics: $nominal gives no capacitance unit of 1 PF"
  }
  set file [open $out_dir/${top}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "parasitics: $corner with capacitance times $handoff_capacitance($corner)"
}
file delete $nominal

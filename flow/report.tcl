# Worst slack and total negative slack over every path group at one corner.
proc slack_summary {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  list $worst $tns
}

# Path reports and the summary lines of a stage: setup at the slow corner, hold at the fast one,
# and the output link on its own.
proc report_stage {out_dir} {
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out_dir/setup_paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > $out_dir/setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out_dir/hold_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -format end > $out_dir/hold_ends.rpt

  lassign [slack_summary max slow] setup_worst setup_tns
  lassign [slack_summary min fast] hold_worst hold_tns
  set link [get_ports {out_data[*] out_frame}]
  set link_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $link] 0] slack]
  set link_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $link] 0] slack]
  puts [format "timing: setup worst %.3f ns, TNS %.3f ns (slow); hold worst %.3f ns, TNS %.3f ns (fast)" \
    $setup_worst $setup_tns $hold_worst $hold_tns]
  puts [format "timing: output link setup %.3f ns (slow), hold %.3f ns (fast)" $link_setup $link_hold]
}

# Shift mode, where the flow loads it beside func.
proc report_shift {out_dir} {
  report_checks -path_delay max -corner shift_slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out_dir/shift_setup_paths.rpt
  report_checks -path_delay min -corner shift_slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > $out_dir/shift_hold_ends.rpt
  lassign [slack_summary max shift_slow] setup_worst setup_tns
  lassign [slack_summary min shift_slow] slow_hold slow_hold_tns
  lassign [slack_summary min shift_fast] fast_hold fast_hold_tns
  puts [format "timing: shift setup worst %.3f ns, TNS %.3f ns (slow); hold worst %.3f ns (slow), %.3f ns (fast)" \
    $setup_worst $setup_tns $slow_hold $fast_hold]
}

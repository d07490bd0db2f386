source [file dirname [info script]]/../flow/setup.tcl

set limit 70.0 ;# percent, the outline's 53% is the RTL-freeze figure

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Standard cells and macros over the core. Filler cells and the pad ring are left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    CORE_SPACER {}
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-24s %12s" item value]
puts [format "%-24s %12.0f" "core area (um2)" $core_area]
puts [format "%-24s %12d" "standard cells" $cells]
puts [format "%-24s %12.0f" "cell area (um2)" $cell_area]
puts [format "%-24s %12.0f" "macro area (um2)" $macro_area]
puts [format "%-24s %12.1f" "utilization (%)" $utilization]
puts ""

# CLOCKS
# Skew and insertion delay per clock as the flow measured them on the routed database.
set clock_lines {}
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  if {![file exists $::env(CLOCK_REPORT)]} {
    error "utilization: no clock report $::env(CLOCK_REPORT)"
  }
  set file [open $::env(CLOCK_REPORT)]
  puts [format "%-10s %-5s %9s %10s %8s" clock corner registers "insertion" skew]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 7 && [string is integer [lindex $line 2]]} {
      lassign $line clock corner registers min mean max skew
      puts [format "%-10s %-5s %9d %10.3f %8.3f" $clock $corner $registers $mean $skew]
      lappend clock_lines $clock
    }
  }
  close $file
  if {![llength $clock_lines]} {
    error "utilization: no clock lines in $::env(CLOCK_REPORT)"
  }
  puts ""
}

set status [expr {$utilization > $limit ? "FAIL" : "PASS"}]
puts [format "utilization: %.1f%% of %.0f um2 core, %d cells, %.0f um2 macros, %d clock lines, limit %.0f%%, %s" \
  $utilization $core_area $cells $macro_area [llength $clock_lines] $limit $status]
if {$utilization > $limit} {
  exit 1
}

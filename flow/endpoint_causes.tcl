source [file dirname [info script]]/setup.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_db $::env(ROUTE_DB)

# PARASITICS
# A slow-corner SPEF of the same database, the correlation run's or sign-off's.
read_spef -corner slow $::env(SPEF_DIR)/slow.spef
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# FAILING PATHS
set path_options {-path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0}
report_checks {*}$path_options -format full_clock_expanded -fields {input_pin slew cap fanout} \
  -digits 4 > $out_dir/failing_paths.rpt

# LOOPS
# Each test asks for a path within one cycle. A register is reached at its data input or at
# the enable of the gate that clocks it.
proc is_clock_cell {cell} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [get_property $cell ref_name]
}

proc is_gate_cell {cell} {
  regexp {^sg13g2_s?lgcp} [get_property $cell ref_name]
}

proc pin_of {cell name} {
  get_pins -quiet [get_full_name $cell]/$name
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  lmap other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] ne "input"} continue
    set other
  }
}

# The clock gate whose output reaches the cell's clock pin through buffers only.
proc gate_of {cell} {
  set pin [pin_of $cell CLK]
  if {$pin eq ""} { return "" }
  while {[set driver [driver_of $pin]] ne ""} {
    set source [get_cells -of_objects $driver]
    if {[is_gate_cell $source]} { return $source }
    if {![is_clock_cell $source]} { return "" }
    set pin [pin_of $source A]
  }
  return ""
}

# The registers that a clock gate clocks, through buffers and inverters.
proc gated_registers {gate} {
  set found {}
  set waiting [list [pin_of $gate GCLK]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting pin]
    foreach load [loads_of $pin] {
      set cell [get_cells -of_objects $load]
      if {[is_clock_cell $cell]} {
        foreach output [get_pins -quiet -of_objects $cell] {
          if {[get_property $output direction] eq "output"} { lappend waiting $output }
        }
      } else {
        lappend found $cell
      }
    }
  }
  return $found
}

# Where a register takes its next state: the data pin, or every input of a macro but its clocks.
proc state_inputs {cell} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(CLK|SCD|SCE|RESET_B|SET_B|.*_CLK)$} $name]} continue
    if {[is_gate_cell $cell] && $name ne "GATE"} continue
    lappend pins $pin
  }
  set gate [gate_of $cell]
  if {$gate ne ""} { lappend pins [pin_of $gate GATE] }
  return $pins
}

proc clock_pins {cell} {
  lmap pin [get_pins -quiet -of_objects $cell] {
    if {![regexp {^(CLK|GCLK|.*_CLK)$} [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin direction] ne "input"} continue
    set pin
  }
}

proc reaches {from_cells to_pins {through {}}} {
  set from {}
  foreach cell $from_cells { lappend from {*}[clock_pins $cell] }
  if {![llength $from] || ![llength $to_pins]} { return 0 }
  set options {}
  if {[llength $through]} { lappend options -through $through }
  expr {[llength [find_timing_paths -from $from {*}$options -to $to_pins -path_delay max -corner slow \
    -unconstrained -group_path_count 1 -endpoint_path_count 1]] > 0}
}

# The outputs of the cells between the startpoint and the endpoint.
proc path_logic {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend pins $pin }
  }
  return $pins
}

set file [open $out_dir/failing_loops.tsv w]
puts $file "endpoint\tstartpoint\tslack\tcloses_loop\tendpoint_loop\tstart_loop_through"
set count 0
foreach path [find_timing_paths {*}$path_options] {
  incr count
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_cell [get_cells -of_objects $end_pin]
  set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_cells -of_objects $start_pin]}]
  # A clock gate decides for the registers behind it.
  set deciders [expr {[is_gate_cell $end_cell] ? [gated_registers $end_cell] : [list $end_cell]}]

  # endpoint back to startpoint, endpoint to itself, startpoint to itself through this path
  set closes 0
  set leaves 0
  set own_loop [reaches $deciders [concat {*}[lmap cell $deciders { state_inputs $cell }]]]
  if {$start_cell ne ""} {
    set closes [expr {$start_cell eq $end_cell || [reaches $deciders [state_inputs $start_cell]]}]
    set logic [path_logic $path]
    if {[llength $logic]} {
      set leaves [reaches [list $start_cell] [state_inputs $start_cell] $logic]
    }
  }
  puts $file [join [list [get_full_name $end_pin] [get_full_name $start_pin] \
    [format %.4f [get_property $path slack]] $closes $own_loop $leaves] \t]
}
close $file
puts "causes: $count failing endpoints at slow"

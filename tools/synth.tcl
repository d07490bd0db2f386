# Words: output folder, constraints, then the RTL files.
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source [file dirname [info script]]/../flow/setup.tcl

set_thread_count $threads

# LIBRARIES
# The analog pad's Liberty has a 1000 ns arc from its pad pin to itself, which stops the mapper
# (MAP-001). A run-time copy of the I/O library drops that arc.
set libs {}
foreach lib [corner_libs slow] {
  if {[string match *sg13g2_io_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "cell (sg13g2_IOPadAnalog)" $text]
    set from [string first "timing ()" $text $start]
    set to [string first "pin (padres)" $text $from]
    set to [string last "\}" $text [string last "\}" $text $to]-1]
    set text [string replace $text $from $to]
    set lib $out_dir/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  lappend libs $lib
}
read_liberty -dont_use $dont_use_cells $libs
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

read_rtl -top $top {*}$rtl_parameters {*}$rtl_files

# REGISTERS
# Registers keep their names and polarity so that the equivalence and RTL checks pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc $sdc_file
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v

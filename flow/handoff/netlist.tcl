source [file dirname [info script]]/../setup.tcl

set out_dir $::env(OUT_DIR)

# The database written for sign-off carries the analog pads' pad pins as supply pins. In the
# routed database they are signal pins, and a netlist from it joins AVDD and AVSS to the
# pads as signals.
read_db $::env(SIGNOFF_DB)

# CELLS LEFT OUT
# Fill cells hold neither devices nor signals. Cells with supply pins alone (supply pads and
# corners) also leave the netlist without supplies, where they would stand unconnected.
set fill {}
set supply_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend supply_only $name
  }
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill $name
  }
}
puts "netlist: left out [llength $fill] fill masters, and [llength $supply_only] supply-only masters without supplies"

write_verilog -remove_cells $supply_only $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/$top.pg.v

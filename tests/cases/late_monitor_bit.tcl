source [file dirname [info script]]/../../flow/setup.tcl

# Ten delay cells ahead of the capture register of temp[3] stand for a register placed
# far from the monitor. They are placed on the register and left unrouted.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set register {}
foreach inst [$block getInsts] {
  if {[string match {u_monitor_if.temp_reg\[3\]*} [string map {\\ {}} [$inst getName]]]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "late_monitor_bit: no capture register of temp\[3\]"
}
set data [$register findITerm D]
set net [$data getNet]
$data disconnect
for {set index 0} {$index < 10} {incr index} {
  set cell [odb::dbInst_create $block $master late_monitor_delay_$index]
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_monitor_net_$index]
  [$cell findITerm X] connect $net
}
$data connect $net
puts "late_monitor_bit: 10 delay cells ahead of [$register getName]"
write_def $::env(OUT)

source [file dirname [info script]]/../../flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(OUT)

source [file dirname [info script]]/setup.tcl

# OPENROAD DATABASE
# Sign-off reads the routed DEF with the kit's cell and memory views but not the pads' own,
# so it gets a database that OpenROAD writes from the DEF with every view.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# ANALOG PADS
# The pad pin of each analog pad carries only AVDD or AVSS, so it is marked as a supply pin of
# that kind, as the nets already are. A netlist written from this database then joins no
# signal net to the analog pads, whose Liberty function would otherwise drive the pad from
# itself. One master cannot hold a pin of both kinds, so the AVSS pad gets a copy of the
# pad's view in a library of its own, written beside the database at run time.
set pad_lef [open [lindex $cell_lefs 1]]
set text [read $pad_lef]
close $pad_lef
regexp {MACRO sg13g2_IOPadAnalog\n.*?END sg13g2_IOPadAnalog\n} $text macro
regsub -line {^\s*SITE .*\n} $macro {} macro
set ground_lef [file join [file dirname $::env(ODB)] analog_ground.lef]
set file [open $ground_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n${macro}END LIBRARY"
close $file
read_lef -library $ground_lef
set ground_pad [[[ord::get_db] findLib analog_ground] findMaster sg13g2_IOPadAnalog]
[$ground_pad findMTerm pad] setSigType GROUND
[[[ord::get_db] findMaster sg13g2_IOPadAnalog] findMTerm pad] setSigType POWER

read_def $::env(DEF)
[[ord::get_db_block] findInst u_pad_avss] swapMaster $ground_pad
foreach {net type} {AVDD POWER AVSS GROUND} {
  set supply [[ord::get_db_block] findNet $net]
  $supply setSpecial
  $supply setSigType $type
}
write_db $::env(ODB)

source [file dirname [info script]]/setup.tcl

# OPENROAD DATABASE
# Sign-off reads the routed DEF with the kit's cell and memory views but not the pads' own,
# so it gets a database that OpenROAD writes from the DEF with every view.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)

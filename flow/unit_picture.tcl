source [file dirname [info script]]/setup.tcl

read_libraries
read_def $::env(DEF)
set block [ord::get_db_block]

# A DEF read leaves every master marked combinational, and the cone search would then run
# through the registers to the macros. Flip-flops, latches and clock gates are marked by name.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
      $master setSequential 1
    }
  }
}

# UNIT COLOURS
# Synthesis is flat, so a gate is drawn in the colour of the nearest unit whose register or
# macro inputs its fan-out reaches: the cone search runs from all of them at once, level by
# level, and lists first the unit that reached the gate first. The viewer has eight
# highlight colours, so related units share one.
source $project/flow/cones.tcl

set colour_of {
  u_link_rx_a 0 u_link_rx_b 0 u_link_rx_c 0 u_link_rx_d 0
  u_fifo_a 0 u_fifo_b 0 u_fifo_c 0 u_fifo_d 0
  u_merge 1
  u_cluster 2
  u_classify 3
  u_estimate 4
  u_out_fifo 5 u_out_tx 5
  u_regs 6 u_spi 6 u_monitor_if 6
}
set cones [cone_units]
set coloured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit eq "" && [dict exists $cones $name]} {
    set unit [lindex [dict get $cones $name] 0]
  }
  if {[dict exists $colour_of $unit]} {
    gui::highlight_inst $name [dict get $colour_of $unit]
    incr coloured
  }
}
puts "picture: $coloured cells coloured by unit"

# MACRO NAMES
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label [regsub {([./]u_ram)?[./]u_mem$} [string map {\\ {}} [$inst getName]] {}]
  gui::add_label $x $y $label center white 14
}

# KEY
# Each colour's units by name, in that colour, in the lower left corner. The viewer draws
# highlight groups 0 to 7 in these fixed colours. The picture reaches below the core into the
# pad ring, whose pads are hidden, so that the key stands on black in two columns.
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set key {}
dict for {unit group} $colour_of {
  dict lappend key $group [regsub {_[a-d]$} $unit {_*}]
}

lassign [ord::get_die_area] x0 y0 x1 y1
set pads 320.0
set width 1000
set um_per_pixel [expr {($x1 - $x0 - 2 * $pads) / $width}]
set pitch [expr {24 * $um_per_pixel}]
set rows [expr {([dict size $key] + 1) / 2}]
set band [expr {($rows + 1) * $pitch}]
set index 0
dict for {group units} $key {
  set x [expr {$x0 + $pads + (12 + 420 * ($index / $rows)) * $um_per_pixel}]
  set y [expr {$y0 + $pads - ($index % $rows + 1) * $pitch}]
  gui::add_label $x $y [join [lsort -unique $units] {, }] "left center" [lindex $group_colours $group] 14
  incr index
}

# VIEW
# As in the plain pictures, one image is thrown away before the view is fitted.
save_image [file rootname $::env(IMAGE)].tmp.png
gui::fit
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Pads/*" visible false
gui::set_display_controls "Instances/Physical/Cover" visible false

save_image -area [list [expr {$x0 + $pads}] [expr {$y0 + $pads - $band}] [expr {$x1 - $pads}] [expr {$y1 - $pads}]] \
  -width $width $::env(IMAGE)
file delete [file rootname $::env(IMAGE)].tmp.png

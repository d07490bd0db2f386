source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The first image of a session fails while the view is still empty, so one is drawn
# and thrown away before the view is fitted.
save_image [file rootname $::env(IMAGE)].tmp.png
gui::fit
# Metal is hidden unless LAYERS names it.
set shown {}
if {[info exists ::env(LAYERS)]} {
  set shown $::env(LAYERS)
}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {$layer ni $shown} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Misc/Scale bar" visible false

# The view is the core inside the pads. Cells are drawn only from about 0.26 pixels per
# micron on, and their outlines make the file large, so the width stays just above that.
lassign [ord::get_die_area] x0 y0 x1 y1
set pads 320.0
save_image -area [list [expr {$x0 + $pads}] [expr {$y0 + $pads}] [expr {$x1 - $pads}] [expr {$y1 - $pads}]] \
  -width 480 $::env(IMAGE)
file delete [file rootname $::env(IMAGE)].tmp.png

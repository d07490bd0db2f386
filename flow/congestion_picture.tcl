source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The map is that of a global route of the same layout with the flow's layers and adjustments.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# VIEW
# The first image of a session fails while the view is still empty.
save_image [file rootname $::env(IMAGE)].tmp.png
gui::fit
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

lassign [ord::get_die_area] x0 y0 x1 y1
set pads 320.0
save_image -area [list [expr {$x0 + $pads}] [expr {$y0 + $pads}] [expr {$x1 - $pads}] [expr {$y1 - $pads}]] \
  -width 468 $::env(IMAGE)
file delete [file rootname $::env(IMAGE)].tmp.png

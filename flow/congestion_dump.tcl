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
gui::dump_heatmap Routing $::env(CSV)

# ESTIMATOR CHANNEL
# The channel between the walk and weight tables carries the estimator's wiring to the north
# strip and the cluster builder, and holds only estimator and classifier cells, which the
# floorplan puts there together. Synthesis is flat, so a gate counts as theirs when every
# register or macro input in its fan-out cone lies in u_estimate or u_classify. The estimator
# needs about twice the channel's area, so it cannot be fenced there. The placer keeps the
# channel to it unasked, and this check holds it to that.
set channel_limit 0.02
set dbu [$block getDbUnitsPerMicron]

source $project/flow/cones.tcl

proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  error "channel: no instance matches $pattern"
}

set walk [macro_box {^u_estimate[./]u_walk_table[./]u_mem$}]
set weight [macro_box {^u_estimate[./]u_weight_table[./]u_mem$}]
set channel [list [$weight xMin] [$walk yMax] [[$block getCoreArea] xMax] [$weight yMin]]
lassign $channel cx0 cy0 cx1 cy1

set units [cone_units]
set own 0.0
set other 0.0
set other_units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $cx0 || $x >= $cx1 || $y < $cy0 || $y >= $cy1} {
    continue
  }
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit eq "" && [dict exists $units $name]} {
    set unit [dict get $units $name]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set foreign [lmap item $unit {expr {$item in {u_estimate u_classify} ? [continue] : $item}}]
  if {[llength $foreign] == 0} {
    set own [expr {$own + $area}]
  } else {
    set other [expr {$other + $area}]
    dict incr other_units $unit [expr {round($area)}]
  }
}
set share [expr {$other / max(1.0, $own + $other)}]
puts [format "channel: %.0f um2 of estimator cells and %.0f um2 of other logic (%.1f%%) between the tables" \
  $own $other [expr {100 * $share}]]
foreach {unit area} [lsort -stride 2 -index 1 -integer -decreasing $other_units] {
  puts "channel:   $unit $area um2"
}
if {$share > $channel_limit} {
  error "channel: other logic takes over [expr {100 * $channel_limit}]% of the estimator channel"
}

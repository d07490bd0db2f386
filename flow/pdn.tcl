# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net AVDD -inst_pattern {^u_pad_avdd$} -pin_pattern {^pad$} -power
add_global_connection -net AVDD -inst_pattern {^u_tpmon$} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_pad_avss$} -pin_pattern {^pad$} -ground
add_global_connection -net AVSS -inst_pattern {^u_tpmon$} -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 6.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The supply pins are Metal4 stripes across the pin edge: VDD! near the pins, VDDARRAY!
# beyond them and VSS! over the whole depth. On a flat macro they run north-south and
# Metal5 straps cross them. On an upright one they run east-west, parallel to Metal5, so
# TopMetal1 straps cross them with via stacks down to Metal4. A pitch of 20 um puts at
# least two straps of each net over each zone.
define_pdn_grid -name sram_flat -macro -cells $sram_cells -orient {R0 MX MY R180} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $sram_cells -orient {R90 R270 MXR90 MYR90} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 3.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

pdngen

# MONITOR KEEP-OUT
# VDD and VSS straps and rails that reach into the keep-out are cut back to its edge, and
# their vias there are removed. The core ring passes by outside the core and stays whole.
proc box_overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keep_out_box {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
set cut_shapes 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getWireShapeType] eq "RING" || ![box_overlap $sbox $kx0 $ky0 $kx1 $ky1]} {
        continue
      }
      incr cut_shapes
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $sbox
      set pieces [list \
        [list $x0 $y0 [expr {min($x1, $kx0)}] $y1] \
        [list [expr {max($x0, $kx1)}] $y0 $x1 $y1] \
        [list [expr {max($x0, $kx0)}] $y0 [expr {min($x1, $kx1)}] [expr {min($y1, $ky0)}]] \
        [list [expr {max($x0, $kx0)}] [expr {max($y0, $ky1)}] [expr {min($x1, $kx1)}] $y1]]
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
    }
  }
}
puts "pdn: $cut_shapes supply shapes cut back at the monitor keep-out"

# PAD CONNECTIONS
# The ring does not reach the supply pads by itself. Each VDD and VSS pad gets a 50 um stub
# from its ring wire into the pad: VDD onto the pad's TopMetal2 pin (23.5 to 38.5 um from
# its inner edge), VSS onto the TopMetal1 rail (2 to 20 um in). The inner ring's stub runs
# on the layer other than the ring's, to pass under or over the outer ring, and changes
# layer in the gap before the pad where needed.
set tech [[ord::get_db] getTech]
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

set stub_width 50.0
set pad_reach(VDD) [list TopMetal2 30.0]
set pad_reach(VSS) [list TopMetal1 11.0]

proc draw {swire layer x0 y0 x1 y1} {
  set dbu $::dbu
  odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {round(min($x0, $x1) * $dbu)}] \
    [expr {round(min($y0, $y1) * $dbu)}] [expr {round(max($x0, $x1) * $dbu)}] \
    [expr {round(max($y0, $y1) * $dbu)}] STRIPE
}

proc via_array {swire via_name pitch x0 y0 x1 y1} {
  set via [$::tech findVia $via_name]
  set dbu $::dbu
  lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] x0 x1
  lassign [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] y0 y1
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] STRIPE
    }
  }
}

# Side geometry: the layer of the ring there, and whether "towards the pads" runs along
# x or y and in which sense.
set side_geometry {
  north {TopMetal2 y  1}
  south {TopMetal2 y -1}
  east  {TopMetal1 x  1}
  west  {TopMetal1 x -1}
}

# Ring wires of one net on one side, as {low high} across the side.
proc ring_wire {net side} {
  lassign [dict get $::side_geometry $side] layer axis sense
  set best {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"
          || [[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "y"} {
        set across [list [$sbox yMin] [$sbox yMax]]
        set long [expr {[$sbox xMax] - [$sbox xMin]}]
      } else {
        set across [list [$sbox xMin] [$sbox xMax]]
        set long [expr {[$sbox yMax] - [$sbox yMin]}]
      }
      if {$long < 10 * ([lindex $across 1] - [lindex $across 0])} {
        continue
      }
      set position [expr {$sense * [lindex $across 0]}]
      if {$best eq "" || $position > [lindex $best 0]} {
        set best [list $position {*}$across]
      }
    }
  }
  if {$best eq ""} {
    error "pdn: no $net ring wire on the $side side"
  }
  lmap value [lrange $best 1 2] {expr {$value / double($::dbu)}}
}

# Draws a rectangle given across the side (from, to) and along it (a0, a1).
proc draw_across {swire layer side from to a0 a1} {
  if {[lindex [dict get $::side_geometry $side] 1] eq "y"} {
    draw $swire $layer $a0 $from $a1 $to
  } else {
    draw $swire $layer $from $a0 $to $a1
  }
}

proc vias_across {swire cut_layers side from to a0 a1} {
  set via [expr {$cut_layers eq "TopMetal1 TopMetal2" ? "TopVia2EWNS" : ""}]
  set pitch 1.96
  set margin 1.0
  set from_in [expr {min($from, $to) + $margin}]
  set to_in [expr {max($from, $to) - $margin}]
  if {[lindex [dict get $::side_geometry $side] 1] eq "y"} {
    via_array $swire $via $pitch [expr {$a0 + $margin}] $from_in [expr {$a1 - $margin}] $to_in
  } else {
    via_array $swire $via $pitch $from_in [expr {$a0 + $margin}] $to_in [expr {$a1 - $margin}]
  }
}

set pad_stubs 0
foreach side {north south east west} {
  lassign [dict get $side_geometry $side] ring_layer axis sense
  set other_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  set wires(VDD) [ring_wire VDD $side]
  set wires(VSS) [ring_wire VSS $side]
  set outer [expr {$sense * [lindex $wires(VDD) 0] > $sense * [lindex $wires(VSS) 0] ? "VDD" : "VSS"}]
  foreach pad $pads($side) {
    set inst [$block findInst $pad]
    set master [[$inst getMaster] getName]
    switch $master {
      sg13g2_IOPadVdd {set net VDD}
      sg13g2_IOPadVss {set net VSS}
      default {continue}
    }
    set box [box_um [$inst getBBox]]
    lassign $box bx0 by0 bx1 by1
    if {$axis eq "y"} {
      set edge [expr {$sense > 0 ? $by0 : $by1}]
      set middle [expr {($bx0 + $bx1) / 2}]
    } else {
      set edge [expr {$sense > 0 ? $bx0 : $bx1}]
      set middle [expr {($by0 + $by1) / 2}]
    }
    set a0 [expr {$middle - $stub_width / 2}]
    set a1 [expr {$middle + $stub_width / 2}]
    lassign $pad_reach($net) target_layer reach
    set inside [expr {$edge + $sense * $reach}]
    lassign $wires($net) ring_low ring_high
    set ring_near [expr {$sense > 0 ? $ring_low : $ring_high}]
    set ring_far [expr {$sense > 0 ? $ring_high : $ring_low}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    if {$net eq $outer} {
      draw_across $swire $target_layer $side $ring_near $inside $a0 $a1
      if {$target_layer ne $ring_layer} {
        vias_across $swire {TopMetal1 TopMetal2} $side $ring_near $ring_far $a0 $a1
      }
    } else {
      set outer_far [expr {$sense > 0 ? [lindex $wires($outer) 1] : [lindex $wires($outer) 0]}]
      set gap_near [expr {$outer_far + $sense * 1.0}]
      set gap_far [expr {$edge - $sense * 1.0}]
      vias_across $swire {TopMetal1 TopMetal2} $side $ring_near $ring_far $a0 $a1
      if {$other_layer eq $target_layer} {
        draw_across $swire $other_layer $side $ring_near $inside $a0 $a1
      } else {
        draw_across $swire $other_layer $side $ring_near $gap_far $a0 $a1
        vias_across $swire {TopMetal1 TopMetal2} $side $gap_near $gap_far $a0 $a1
        draw_across $swire $target_layer $side $gap_near $inside $a0 $a1
      }
    }
    incr pad_stubs
  }
}
puts "pdn: $pad_stubs supply pads joined to the core ring"

# MONITOR SUPPLY
# AVDD and AVSS each run from the core-side pin of their analog pad, through a via stack
# in the gap between pad and core ring, down TopMetal1 under the ring onto the monitor's
# TopMetal1 pin. The TopMetal1 wire spans both pins, so it needs no jog.
proc iterm_box {inst_name pin layer_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq $layer_name} {
      return $box
    }
  }
  error "$inst_name/$pin has no shape on $layer_name"
}

set ring_top [expr {$core_y1 + 4.0 + 2 * 6.0 + 5.0}]
foreach {net pad} {AVDD u_pad_avdd AVSS u_pad_avss} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

  # core-side pad pin: the one that touches the pad's inner edge
  set pad_box {}
  foreach geometry [[[$block findInst $pad] findITerm pad] getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq "Metal3"} {
      set box [box_um $box]
      if {$pad_box eq "" || [lindex $box 1] < [lindex $pad_box 1]} {
        set pad_box $box
      }
    }
  }
  lassign $pad_box px0 py0 px1 py1
  lassign [box_um [iterm_box u_tpmon $net TopMetal1]] mx0 my0 mx1 my1

  set stack_y0 [expr {$ring_top + 3.0}]
  set stack_y1 [expr {$py0 - 0.5}]
  set sx0 [expr {$px0 + 1.0}]
  set sx1 [expr {$px1 - 1.0}]
  draw $swire Metal3 $sx0 $stack_y0 $sx1 $py1
  draw $swire Metal4 $sx0 $stack_y0 $sx1 $stack_y1
  draw $swire Metal5 $sx0 $stack_y0 $sx1 $stack_y1
  via_array $swire Via3_XX 0.48 $sx0 $stack_y0 $sx1 $stack_y1
  via_array $swire Via4_XX 0.48 $sx0 $stack_y0 $sx1 $stack_y1
  via_array $swire TopVia1EWNS 1.68 [expr {$sx0 + 0.5}] [expr {$stack_y0 + 0.5}] \
    [expr {$sx1 - 0.5}] [expr {$stack_y1 - 0.5}]
  draw $swire TopMetal1 [expr {min($sx0, $mx0)}] $my0 [expr {max($sx1, $mx1)}] $stack_y1
}

# SUPPLY CHECKS
# Every supply pin must be on a supply net, and each of VDD and VSS must reach all of its
# pins from the pads.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {![string match sg13g2_Filler* [[$inst getMaster] getName]]} {
        puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr open_pins
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    puts "pdn: $net grid check failed: $message"
    incr open_pins
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins or grids are not connected"
}

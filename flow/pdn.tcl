# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net AVDD -inst_pattern {^u_pad_avdd$} -pin_pattern {^pad$} -power
add_global_connection -net AVDD -inst_pattern {^IO_BOND_u_pad_avdd$} -pin_pattern {^pad$} -power
add_global_connection -net AVDD -inst_pattern {^u_tpmon$} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_pad_avss$} -pin_pattern {^pad$} -ground
add_global_connection -net AVSS -inst_pattern {^IO_BOND_u_pad_avss$} -pin_pattern {^pad$} -ground
add_global_connection -net AVSS -inst_pattern {^u_tpmon$} -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 6.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The offset keeps every strap clear of the monitor keep-out's west and south edges, so
# that cutting the straps back there leaves no sliver.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.0 -offset 30.0 \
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
      set narrowest_piece [expr {min($x1 - $x0, $y1 - $y0)}]
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          if {min($px1 - $px0, $py1 - $py0) < $narrowest_piece} {
            error "pdn: [$layer getName] shape of $name cut to a sliver at the monitor keep-out"
          }
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
    }
  }
}
puts "pdn: $cut_shapes supply shapes cut back at the monitor keep-out"

# SHAPE HELPERS
# Rectangles are lists {x0 y0 x1 y1} in database units.
set tech [[ord::get_db] getTech]
proc dbu {value} {
  expr {round($value * $::dbu / 5.0) * 5}
}

proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc bloat {rect margin} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

proc subtract {rects obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    set pieces {}
    foreach rect $rects {
      if {[overlap $rect $obstacle] eq ""} {
        lappend pieces $rect
        continue
      }
      lassign $rect x0 y0 x1 y1
      set mx0 [expr {max($x0, $ox0)}]
      set mx1 [expr {min($x1, $ox1)}]
      if {$ox0 > $x0} {lappend pieces [list $x0 $y0 $ox0 $y1]}
      if {$ox1 < $x1} {lappend pieces [list $ox1 $y0 $x1 $y1]}
      if {$oy0 > $y0} {lappend pieces [list $mx0 $y0 $mx1 $oy0]}
      if {$oy1 < $y1} {lappend pieces [list $mx0 $oy1 $mx1 $y1]}
    }
    set rects $pieces
  }
  return $rects
}

# Shapes of every supply net on one metal layer, vias included, as {net rect}.
proc supply_shapes {layer_name} {
  set shapes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getTopLayer] getName] ne $layer_name
              && [[$via getBottomLayer] getName] ne $layer_name} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend shapes [list [$net getName] [box_rect $sbox]]
      }
    }
  }
  return $shapes
}

# Cuts of one layer, as the boxes of their vias.
proc via_boxes {cut_name} {
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $cut_name} {
            lappend boxes [box_rect $sbox]
            break
          }
        }
      }
    }
  }
  return $boxes
}

proc draw {swire layer rect} {
  lassign $rect x0 y0 x1 y1
  odb::dbSBox_create $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# VIA ARRAYS
# Each array is one generated via, since the kit wants at least two cuts wherever a via
# lands on metal over 1.4 um wide. Via3 and Via4 cuts keep 0.29 um apart, the spacing of
# cuts with three neighbours.
# name: bottom cut top, cut size, cut spacing, bottom and top enclosure (um)
set via_rules {
  via3Array {Metal3 Via3 Metal4 0.19 0.29 0.05 0.05}
  via4Array {Metal4 Via4 Metal5 0.19 0.29 0.05 0.05}
  viagen56  {Metal5 TopVia1 TopMetal1 0.42 0.42 0.1 0.61}
  viagen67  {TopMetal1 TopVia2 TopMetal2 0.9 1.06 0.5 0.55}
}

proc place_via {swire rule_name rect} {
  lassign [dict get $::via_rules $rule_name] bottom cut top size spacing bottom_enclosure top_enclosure
  lassign [lmap value [list $size $spacing $bottom_enclosure $top_enclosure] {dbu $value}] \
    size spacing bottom_enclosure top_enclosure
  set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
  lassign $rect x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  if {$columns < 1 || $rows < 1 || $columns * $rows < 2} {
    return {}
  }
  set name ${rule_name}_${columns}_${rows}
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::tech findViaGenerateRule $rule_name]
    set params [$via getViaParams]
    $params setBottomLayer [$::tech findLayer $bottom]
    $params setCutLayer [$::tech findLayer $cut]
    $params setTopLayer [$::tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $bottom_enclosure
    $params setYBottomEnclosure $bottom_enclosure
    $params setXTopEnclosure $top_enclosure
    $params setYTopEnclosure $top_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set width [expr {$columns * $size + ($columns - 1) * $spacing + 2 * $enclosure}]
  set height [expr {$rows * $size + ($rows - 1) * $spacing + 2 * $enclosure}]
  set x [expr {(($x0 + $x1) / 2 / 5) * 5}]
  set y [expr {(($y0 + $y1) / 2 / 5) * 5}]
  if {$x - $width / 2 < $x0} {incr x 5}
  if {$y - $height / 2 < $y0} {incr y 5}
  odb::dbSBox_create $swire $via $x $y STRIPE
  list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]
}

# PAD CONNECTIONS
# Each VDD and VSS pad gets a 60 um stub from the core ring into the pad: VDD onto the pad's
# TopMetal2 pin (23.5 to 38.5 um from its inner edge), VSS onto the TopMetal1 rail (2 to 20 um
# in). The stub is drawn on both top layers, is cut back from every shape of another net by
# that layer's spacing, and is joined by TopVia2 arrays wherever both layers of its own net
# meet and no cut stands near.
set stub_width 60.0
set pad_reach(VDD) [list TopMetal2 30.0]
set pad_reach(VSS) [list TopMetal1 11.0]
set spacing(TopMetal1) [dbu 1.64]
set spacing(TopMetal2) [dbu 2.0]
set cut_clearance [dbu 0.6]
set narrowest [dbu 3.0]

# side: the axis that points towards the pads, and its sense
set side_geometry {
  north {y  1}
  south {y -1}
  east  {x  1}
  west  {x -1}
}

proc ring_span {side} {
  set ring_near {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
          continue
        }
        lassign [dict get $::side_geometry $side] axis sense
        set long [expr {$axis eq "y" ? [$sbox xMax] - [$sbox xMin] : [$sbox yMax] - [$sbox yMin]}]
        set across [expr {$axis eq "y" ? [$sbox yMax] - [$sbox yMin] : [$sbox xMax] - [$sbox xMin]}]
        set center [expr {$axis eq "y" ? [$sbox yMin] + [$sbox yMax] : [$sbox xMin] + [$sbox xMax]}]
        if {$long < 10 * $across || $sense * ($center - $::die_center) < 0} {
          continue
        }
        set inner [expr {$axis eq "y" ? ($sense > 0 ? [$sbox yMin] : [$sbox yMax])
                                      : ($sense > 0 ? [$sbox xMin] : [$sbox xMax])}]
        if {$ring_near eq "" || $sense * $inner < $sense * $ring_near} {
          set ring_near $inner
        }
      }
    }
  }
  return $ring_near
}

proc across_rect {side from to a0 a1} {
  if {[lindex [dict get $::side_geometry $side] 0] eq "y"} {
    list $a0 [expr {min($from, $to)}] $a1 [expr {max($from, $to)}]
  } else {
    list [expr {min($from, $to)}] $a0 [expr {max($from, $to)}] $a1
  }
}

proc larger {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {($bx1 - $bx0) * ($by1 - $by0) > ($ax1 - $ax0) * ($ay1 - $ay0) ? 1 : -1}
}

proc wide_enough {rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x1 - $x0 >= $::narrowest && $y1 - $y0 >= $::narrowest}
}

set die_center [expr {[[$block getDieArea] xMin] + [[$block getDieArea] xMax]}]
set shapes(TopMetal1) [supply_shapes TopMetal1]
set shapes(TopMetal2) [supply_shapes TopMetal2]
set cuts [via_boxes TopVia2]
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pad_boxes [box_rect [$inst getBBox]]
  }
}
set pad_stubs 0
set stub_vias 0
foreach side {north south east west} {
  lassign [dict get $side_geometry $side] axis sense
  set ring_near [ring_span $side]
  foreach pad $pads($side) {
    set inst [$block findInst $pad]
    switch [[$inst getMaster] getName] {
      sg13g2_IOPadVdd {set net VDD}
      sg13g2_IOPadVss {set net VSS}
      default {continue}
    }
    lassign [box_rect [$inst getBBox]] bx0 by0 bx1 by1
    if {$axis eq "y"} {
      set edge [expr {$sense > 0 ? $by0 : $by1}]
      set middle [expr {($bx0 + $bx1) / 2}]
    } else {
      set edge [expr {$sense > 0 ? $bx0 : $bx1}]
      set middle [expr {($by0 + $by1) / 2}]
    }
    set a0 [expr {$middle - [dbu $stub_width] / 2}]
    set a1 [expr {$middle + [dbu $stub_width] / 2}]
    lassign $pad_reach($net) target_layer depth
    set band [across_rect $side $ring_near [expr {$edge + $sense * [dbu $depth]}] $a0 $a1]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

    # stub metal
    set own(TopMetal1) {}
    set own(TopMetal2) {}
    foreach layer {TopMetal1 TopMetal2} {
      if {$layer eq $target_layer} {
        set rects [list $band]
      } else {
        set rects [list [across_rect $side $ring_near [expr {$edge - $sense * [dbu 1.0]}] $a0 $a1]]
      }
      set obstacles {}
      set near_band [bloat $band [dbu 5.0]]
      foreach shape $shapes($layer) {
        lassign $shape owner rect
        if {[overlap $rect $near_band] eq ""} {
          continue
        }
        if {$owner ne $net} {
          lappend obstacles [bloat $rect $spacing($layer)]
        } elseif {[overlap $rect $band] eq ""} {
          # A strap of the same net just beside the band would stand too close to the stub.
          lappend obstacles [bloat $rect $spacing($layer)]
        } elseif {[wide_enough $rect]} {
          lappend own($layer) [overlap $rect $band]
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer box
          if {[$pin_layer getName] eq $layer} {
            lappend obstacles [bloat [box_rect $box] $spacing($layer)]
          }
        }
      }
      foreach rect [subtract $rects $obstacles] {
        if {[wide_enough $rect]} {
          draw $swire $layer $rect
          lappend own($layer) $rect
          lappend shapes($layer) [list $net $rect]
        }
      }
    }

    # TopVia2 arrays where both layers of the net meet
    set taken [lmap box $pad_boxes {bloat $box [dbu 1.0]}]
    foreach box $cuts {
      if {[overlap $box $near_band] ne ""} {
        lappend taken [bloat $box $cut_clearance]
      }
    }
    foreach lower $own(TopMetal1) {
      foreach upper $own(TopMetal2) {
        set common [overlap $lower $upper]
        if {$common eq ""} {
          continue
        }
        while {1} {
          set placed {}
          foreach rect [lsort -command larger [subtract [list $common] $taken]] {
            set placed [place_via $swire viagen67 $rect]
            if {$placed ne ""} {
              break
            }
          }
          if {$placed eq ""} {
            break
          }
          lappend taken [bloat $placed $cut_clearance]
          lappend cuts $placed
          incr stub_vias
        }
      }
    }
    incr pad_stubs
  }
}
puts "pdn: $pad_stubs supply pads joined to the core ring by $stub_vias via arrays"

# MONITOR SUPPLY
# AVDD and AVSS each leave the core-side pin of their analog pad on Metal3, climb a via stack
# to TopMetal1 in the gap between pad and core ring, and run down TopMetal1 under the ring.
# Above the monitor the wire turns onto the pin, so that below the macro's top edge it is no
# wider than the pin and keeps clear of the TopMetal1 obstruction round it.
proc iterm_box {inst_name pin layer_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq $layer_name} {
      return [box_rect $box]
    }
  }
  error "$inst_name/$pin has no shape on $layer_name"
}

set ring_top [dbu [expr {$core_y1 + 4.0 + 2 * 6.0 + 5.0}]]
set monitor_top [[$monitor getBBox] yMax]
foreach {net pad} {AVDD u_pad_avdd AVSS u_pad_avss} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

  # core-side pad pin: the Metal3 shape that touches the pad's inner edge
  set pad_rect {}
  foreach geometry [[[$block findInst $pad] findITerm pad] getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq "Metal3" && ($pad_rect eq "" || [$box yMin] < [lindex $pad_rect 1])} {
      set pad_rect [box_rect $box]
    }
  }
  lassign $pad_rect px0 py0 px1 py1
  lassign [iterm_box u_tpmon $net TopMetal1] mx0 my0 mx1 my1

  set sx0 [expr {$px0 + [dbu 1.0]}]
  set sx1 [expr {$px1 - [dbu 1.0]}]
  set stack_y0 [expr {$ring_top + [dbu 3.0]}]
  set stack_y1 [expr {$py0 - [dbu 0.5]}]
  set stack [list $sx0 $stack_y0 $sx1 $stack_y1]
  draw $swire Metal3 [list $sx0 $stack_y0 $sx1 $py1]
  draw $swire Metal4 $stack
  draw $swire Metal5 $stack
  place_via $swire via3Array $stack
  place_via $swire via4Array $stack
  place_via $swire viagen56 $stack

  set turn_y0 [expr {$monitor_top + [dbu 2.0]}]
  draw $swire TopMetal1 [list [expr {min($sx0, $mx0)}] $turn_y0 [expr {max($sx1, $mx1)}] $stack_y1]
  draw $swire TopMetal1 [list $mx0 $my0 $mx1 [expr {$turn_y0 + [dbu 2.0]}]]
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

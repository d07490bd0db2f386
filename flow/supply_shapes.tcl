# SHAPE HELPERS
# Rectangles are lists {x0 y0 x1 y1} in database units.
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

# PAD STUBS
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

# Each VDD and VSS pad gets a stub from the core ring into the pad: VDD onto the pad's
# TopMetal2 pin (23.5 to 38.5 um from its inner edge), VSS onto the TopMetal1 rail (2 to 20 um
# in). The stub is drawn on both top layers as fingers side by side. Each finger is cut back
# from every shape of another net by that layer's spacing, and TopVia2 arrays join both
# layers of its own net wherever they meet and no cut stands near.
proc draw_pad_stubs {stub_fingers finger_width finger_gap} {
  global block pads side_geometry pad_reach spacing cut_clearance
  set stub_width [expr {$stub_fingers * $finger_width + ($stub_fingers - 1) * $finger_gap}]
  set ::die_center [expr {[[$block getDieArea] xMin] + [[$block getDieArea] xMax]}]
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
  set stub_bridges 0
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
      set fingers {}
      for {set finger 0} {$finger < $stub_fingers} {incr finger} {
        set f0 [expr {$a0 + $finger * [dbu [expr {$finger_width + $finger_gap}]]}]
        lappend fingers [list $f0 [expr {$f0 + [dbu $finger_width]}]]
      }
      lassign $pad_reach($net) target_layer depth
      set band [across_rect $side $ring_near [expr {$edge + $sense * [dbu $depth]}] $a0 $a1]
      set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

      # stub metal
      set own(TopMetal1) {}
      set own(TopMetal2) {}
      foreach layer {TopMetal1 TopMetal2} {
        if {$layer eq $target_layer} {
          set reach [expr {$edge + $sense * [dbu $depth]}]
        } else {
          set reach [expr {$edge - $sense * [dbu 1.0]}]
        }
        set rects [lmap finger $fingers {across_rect $side $ring_near $reach {*}$finger}]
        set obstacles {}
        set same {}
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
          } else {
            lappend same $rect
            if {[wide_enough $rect]} {
              lappend own($layer) [overlap $rect $band]
            }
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

        # A shape of the same net that reaches into the gap between two fingers would stand
        # too close to the far one, so the gap is closed along that shape.
        foreach left [lrange $fingers 0 end-1] right [lrange $fingers 1 end] {
          set gap [across_rect $side $ring_near $reach [lindex $left 1] [lindex $right 0]]
          foreach rect $same {
            set common [overlap $rect $gap]
            if {$common eq ""} {
              continue
            }
            lassign $gap gx0 gy0 gx1 gy1
            lassign $common cx0 cy0 cx1 cy1
            if {$axis eq "y"} {
              set bridge [list $gx0 $cy0 $gx1 $cy1]
            } else {
              set bridge [list $cx0 $gy0 $cx1 $gy1]
            }
            foreach piece [subtract [list $bridge] $obstacles] {
              draw $swire $layer $piece
              incr stub_bridges
            }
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
  puts "pdn: $pad_stubs supply pads joined to the core ring by $stub_vias via arrays, $stub_bridges finger gaps closed"
}

# Each stub is a wire of its own outside the core.
proc remove_pad_stubs {} {
  set core [$::block getCoreArea]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      set outside 1
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] > [$core xMin] && [$sbox xMin] < [$core xMax]
            && [$sbox yMax] > [$core yMin] && [$sbox yMin] < [$core yMax]} {
          set outside 0
          break
        }
      }
      if {$outside} {
        odb::dbSWire_destroy $swire
        incr removed
      }
    }
  }
  return $removed
}

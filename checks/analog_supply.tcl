source [file dirname [info script]]/../flow/setup.tcl

set current 1.5e-3  ;# monitor supply current, A
set drop_limit 12.0 ;# chip share of the AVDD and AVSS budget, mV

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Every shape of a special net as {layer x0 y0 x1 y1 kind}, where kind is the index of its
# via, or "wire". Only shapes whose outline meets the window are kept.
proc net_shapes {net {window {}}} {
  set shapes {}
  set via_index 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {$window ne "" && ![overlaps $window [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
        continue
      }
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wire]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $via_index]
      }
      incr via_index
    }
  }
  return $shapes
}

# The pin's outline on each layer that it has shapes on.
proc pin_shapes {iterm} {
  set box [$iterm getBBox]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        lappend shapes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# OTHER SUPPLY SHAPES
# Only shapes within the outline of the analog rails can touch them.
set window {}
foreach rail {AVDD AVSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "analog_supply: no net $rail"
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$window eq ""} {
      set window [list $x0 $y0 $x1 $y1]
    } else {
      lassign $window wx0 wy0 wx1 wy1
      set window [list [expr {min($wx0, $x0)}] [expr {min($wy0, $y0)}] [expr {max($wx1, $x1)}] [expr {max($wy1, $y1)}]]
    }
  }
}
set other_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach shape [net_shapes $net $window] {
      dict lappend other_shapes [lindex $shape 0] [list [$net getName] {*}[lrange $shape 1 4]]
    }
  }
}

set report [open $::env(OUT_DIR)/analog_supply.rpt w]
set faults 0
set summary {}
foreach {rail pad} {AVDD u_pad_avdd AVSS u_pad_avss} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "analog_supply: no net $rail"
  }

  # CONNECTIONS
  set terminals [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  # The pad's own bond pad abuts its pad pin and belongs to the pad, and the net's only port
  # is its supply port of the same name on that bond pad.
  set expected [lsort [list $pad/pad IO_BOND_$pad/pad u_tpmon/$rail]]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$terminals ne $expected || $ports ne [list $rail]} {
    puts $report "$rail: joins [join $terminals {, }] and ports [list $ports], not only [join $expected { and }] and port $rail"
    incr faults
  }

  # CONTACT WITH OTHER NETS
  set shapes [net_shapes $net]
  set touched [dict create]
  foreach shape $shapes {
    set layer [lindex $shape 0]
    if {![dict exists $other_shapes $layer]} {
      continue
    }
    foreach other [dict get $other_shapes $layer] {
      if {[lindex $other 0] ne $rail && [overlaps [lrange $shape 1 4] [lrange $other 1 4]]} {
        dict incr touched [lindex $other 0]
      }
    }
  }
  foreach {other count} $touched {
    puts $report "$rail: $count shapes touch $other"
    incr faults
  }

  # RESISTANCE
  # Each wire is a node that costs its whole length, and the vias between the same two wires
  # are taken in parallel. The cheapest path from pad to pin then bounds the rail's
  # resistance from above.
  set wires {}
  set vias [dict create]
  foreach shape $shapes {
    if {[lindex $shape 5] eq "wire"} {
      lappend wires $shape
    } else {
      dict lappend vias [lindex $shape 5] $shape
    }
  }
  set wire_cost {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set sheet [[$tech findLayer $layer] getResistance]
    lappend wire_cost [expr {$sheet * double($length) / $width}]
  }
  set links [dict create]
  foreach {index via_shapes} $vias {
    set cuts 0
    set cut_resistance 0.0
    set ends {}
    foreach shape $via_shapes {
      set layer [$tech findLayer [lindex $shape 0]]
      if {[$layer getType] eq "CUT"} {
        incr cuts
        set cut_resistance [$layer getResistance]
        set cut_name [lindex $shape 0]
        continue
      }
      set touching {}
      for {set wire 0} {$wire < [llength $wires]} {incr wire} {
        if {[lindex $wires $wire 0] eq [lindex $shape 0] && [overlaps [lrange $shape 1 4] [lrange [lindex $wires $wire] 1 4]]} {
          lappend touching $wire
        }
      }
      lappend ends $touching
    }
    if {$cuts == 0 || [llength $ends] != 2} {
      continue
    }
    foreach bottom [lindex $ends 0] {
      foreach top [lindex $ends 1] {
        set key [lsort -integer [list $bottom $top]]
        dict set links $key [expr {([dict exists $links $key] ? [dict get $links $key] : 0.0) + $cuts / $cut_resistance}]
      }
    }
  }
  set neighbours [dict create]
  for {set a 0} {$a < [llength $wires]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $wires]} {incr b} {
      if {[lindex $wires $a 0] eq [lindex $wires $b 0] && [overlaps [lrange [lindex $wires $a] 1 4] [lrange [lindex $wires $b] 1 4]]} {
        dict lappend neighbours $a [list $b 0.0]
        dict lappend neighbours $b [list $a 0.0]
      }
    }
  }
  foreach {key conductance} $links {
    lassign $key a b
    dict lappend neighbours $a [list $b [expr {1.0 / $conductance}]]
    dict lappend neighbours $b [list $a [expr {1.0 / $conductance}]]
  }

  set ends {}
  foreach name [list $pad u_tpmon] {
    set iterm [[$block findInst $name] findITerm [expr {$name eq $pad ? "pad" : $rail}]]
    set touching {}
    foreach pin [pin_shapes $iterm] {
      for {set wire 0} {$wire < [llength $wires]} {incr wire} {
        if {[lindex $wires $wire 0] eq [lindex $pin 0] && [overlaps [lrange $pin 1 4] [lrange [lindex $wires $wire] 1 4]]} {
          lappend touching $wire
        }
      }
    }
    lappend ends [lsort -unique $touching]
  }
  lassign $ends sources sinks

  set distance [dict create]
  set open {}
  foreach wire $sources {
    dict set distance $wire [lindex $wire_cost $wire]
    lappend open $wire
  }
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach wire $open {
      if {[dict get $distance $wire] < [dict get $distance $best]} {
        set best $wire
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    if {![dict exists $neighbours $best]} {
      continue
    }
    foreach link [dict get $neighbours $best] {
      lassign $link next cost
      set through [expr {[dict get $distance $best] + $cost + [lindex $wire_cost $next]}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        lappend open $next
      }
    }
  }
  set resistance {}
  foreach wire $sinks {
    if {[dict exists $distance $wire] && ($resistance eq "" || [dict get $distance $wire] < $resistance)} {
      set resistance [dict get $distance $wire]
    }
  }
  if {$resistance eq ""} {
    puts $report "$rail: no path of wires from $pad to the monitor's pin"
    incr faults
    lappend summary "$rail open"
    continue
  }
  set drop [expr {$resistance * $current * 1000.0}]
  puts $report [format "%s: %d wires, %d vias, %.3f ohm, %.2f mV at %.1f mA" $rail [llength $wires] \
    [dict size $vias] $resistance $drop [expr {$current * 1000}]]
  if {$drop > $drop_limit} {
    incr faults
  }
  lappend summary [format "%s %.2f ohm %.2f mV" $rail $resistance $drop]
}
close $report

set status [expr {$faults ? "FAIL" : "PASS"}]
puts "analog_supply: [join $summary {, }], limit $drop_limit mV, $faults faults, $status"
if {$faults} {
  exit 1
}

source [file dirname [info script]]/../setup.tcl

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc rect {x0 y0 x1 y1} {
  set die $::die
  format "RECT %s %s %s %s ;" [microns [expr {$x0 - [$die xMin]}]] [microns [expr {$y0 - [$die yMin]}]] \
    [microns [expr {$x1 - [$die xMin]}]] [microns [expr {$y1 - [$die yMin]}]]
}

# ROUTING LAYERS
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set pad_layer [lindex $layers end]

# BOND PADS
# Every bond pad is a pin on the top metal, named after its port.
set pins {}
set pin_boxes {}
set pad_boxes {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm pad]
  if {[[$inst getMaster] getType] ne "COVER" || $iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "abstract: bond pad [$inst getName] is not connected"
  }
  set ports [$net getBTerms]
  if {![llength $ports]} {
    error "abstract: bond pad [$inst getName] is on net [$net getName], which has no port"
  }
  set name [[lindex $ports 0] getName]
  set direction [[lindex $ports 0] getIoType]
  set box [$iterm getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend pad_boxes $corners
  dict set pins $name direction $direction
  dict set pins $name use [$net getSigType]
  dict lappend pin_boxes $name $corners
}
puts "abstract: [llength $pad_boxes] bond pads, [dict size $pins] pins"

# OBSTRUCTIONS
# Every routing layer is blocked over the die. The top metal is blocked everywhere but on
# the bond pads: the die is cut into bands at the pads' edges, and the free spans of
# neighbouring bands are joined.
set edges [list [$die yMin] [$die yMax]]
foreach box $pad_boxes {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -integer -unique $edges]
set growing {}
set pad_layer_blocks {}
foreach bottom [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
  set covered {}
  foreach box $pad_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $bottom && $y1 >= $upper} {
      lappend covered [list $x0 $x1]
    }
  }
  set x [$die xMin]
  set next {}
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if {$x0 > $x} {
      dict set next [list $x $x0] $bottom
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    dict set next [list $x [$die xMax]] $bottom
  }
  dict for {span start} $growing {
    if {[dict exists $next $span]} {
      dict set next $span $start
    } else {
      lappend pad_layer_blocks [list [lindex $span 0] $start [lindex $span 1] $bottom]
    }
  }
  set growing $next
}
dict for {span start} $growing {
  lappend pad_layer_blocks [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
}

# LEF
set file [open $::env(OUT) w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file ""
puts $file "MACRO $top"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN $top 0 0 ;"
puts $file "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  puts $file "  PIN $name"
  puts $file "    DIRECTION [dict get $pins $name direction] ;"
  puts $file "    USE [dict get $pins $name use] ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pin_boxes $name]]] {
    puts $file "    PORT"
    puts $file "      LAYER $pad_layer ;"
    puts $file "        [rect {*}$box]"
    puts $file "    END"
  }
  puts $file "  END $name"
}
puts $file "  OBS"
foreach layer [lrange $layers 0 end-1] {
  puts $file "    LAYER $layer ;"
  puts $file "      [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
puts $file "    LAYER $pad_layer ;"
foreach box $pad_layer_blocks {
  puts $file "      [rect {*}$box]"
}
puts $file "  END"
puts $file "END $top"
puts $file ""
puts $file "END LIBRARY"
close $file
puts "abstract: [llength $pad_layer_blocks] obstructions on $pad_layer"

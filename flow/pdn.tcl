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


set tech [[ord::get_db] getTech]
source $project/flow/supply_shapes.tcl

# PAD CONNECTIONS
# The stubs are drawn solid, 60 um wide, for placement and routing. The global router's result
# moves with the shapes on the top layers, although no signal uses them, so the signal wiring
# is kept by routing against the same stubs. Once the signals are routed, the stubs are drawn
# again as three fingers of 20 um with 2.5 um between them: 60 um of metal as before, and no
# finger wide enough to need the slits that the kit asks for above 30 um.
draw_pad_stubs 1 60.0 0.0

# MONITOR SUPPLY
# AVDD and AVSS each leave the core-side pin of their analog pad on Metal3, climb a via stack
# to TopMetal1 in the gap between pad and core ring, and run down TopMetal1 under the ring.
# The pad pins lie inside the keep-out's width, so each stack starts 0.5 um above the
# keep-out's top edge, where no shape below TopMetal1 may enter.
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
  set stack_y0 [expr {max($ring_top + [dbu 3.0], [dbu [expr {$keep_y1 + 0.5}]])}]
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

# ANALOG SUPPLY PORTS
# AVDD and AVSS get supply ports on their bond pads, as VDD and VSS have, so that the
# netlists, the abstract and the layout's labels carry them.
foreach {net type bond} {AVDD POWER IO_BOND_u_pad_avdd AVSS GROUND IO_BOND_u_pad_avss} {
  set supply [$block findNet $net]
  $supply setSpecial
  $supply setSigType $type
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setSigType $type
  $bterm setIoType INPUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  set box [[$block findInst $bond] getBBox]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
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

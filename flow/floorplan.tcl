source [file dirname [info script]]/setup.tcl
source $project/flow/pads.tcl

set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $top
read_sdc $project/constraints/func.sdc
set_wire_values
set block [ord::get_db_block]

# DIE AND CORE
# The die is the outline fixed at RTL freeze. The pad ring, bond pads and seal ring take
# 320 um of each edge, and the core keeps 30 um inside the pads for the supply ring, with
# its corners snapped inwards to whole sites and rows.
set die 2445.0
set seal_ring 70.0
set bond_pad 70.0
set pad_height 180.0
set pad_width 80.0
set ring_space 30.0
set row_height 3.78
set x_pitch 0.48
set y_pitch 0.42

set pad_offset [expr {$seal_ring + $bond_pad}]
set core_margin [expr {$pad_offset + $pad_height + $ring_space}]
set core_x0 [expr {ceil($core_margin / $x_pitch - 1e-6) * $x_pitch}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set sites [expr {int(floor(($die - $core_margin - $core_x0) / $x_pitch + 1e-6))}]
set rows [expr {int(floor(($die - $core_margin - $core_y0) / $row_height + 1e-6))}]
set core_x1 [expr {$core_x0 + $sites * $x_pitch}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite
puts [format "floorplan: die %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset $pad_offset

# Each edge's 22 pads stand at whole microns with equal gaps, which the I/O fillers close.
# The 45 um that the row has beyond 22 pads gives 2 um between neighbours, 1 um before the
# first pad and 2 um after the last.
set pad_row [expr {$die - 2 * ($pad_offset + $pad_height)}]
foreach {row edge} {IO_NORTH north IO_EAST east IO_SOUTH south IO_WEST west} {
  set count [llength $pads($edge)]
  set gap [expr {floor(($pad_row - $count * $pad_width - 2.0) / ($count - 1))}]
  set start [expr {floor(($pad_row - $count * $pad_width - ($count - 1) * $gap) / 2.0)}]
  set index 0
  foreach pad $pads($edge) {
    set offset [expr {$pad_offset + $pad_height + $start + $index * ($pad_width + $gap)}]
    place_pad -row $row -location $offset $pad
    incr index
  }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*
remove_io_rows

# Signal ports stand on the bond pads' Metal5, not TopMetal2, since no signal may use a
# layer above Metal5. The supply ports stay on TopMetal2.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
  }
}

# MACROS
# Positions are the lower left corners of the placed outlines, from the core origin, with
# W and H the core's width and height. Upright FIFOs (R90) face their pins east, flat ones
# face them north (MX) or south (R0). On the 2,445 um outline the walk table stands 30 um
# higher, which widens the channel from the output FIFOs' west end to it, and the weight
# table stands 30 um from the east edge, which gives the wires that turn round its west
# corner one more gcell column. At 20 um the monitor interface spills into the estimator
# channel. The run record on the fixed outline gives the congestion behind both.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set macros {
  {u_fifo_a u_ram u_mem}             R90  {40}                 {H - 40 - 702.83}
  {u_fifo_b u_ram u_mem}             R90  {40}                 {40}
  {u_fifo_c u_ram u_mem}             MX   {217}                {40}
  {u_fifo_d u_ram u_mem}             MX   {960}                {40}
  {u_merge u_skew_table u_mem}       R0   {300}                {420}
  {u_out_fifo u_out_fifo_lo u_mem}   MX   {W - 702.83}         {640}
  {u_out_fifo u_out_fifo_hi u_mem}   R0   {W - 702.83}         {640 + 136.97 + 60}
  {u_estimate u_walk_table u_mem}    MX   {W - 40 - 416.64}    {1074}
  {u_estimate u_weight_table u_mem}  R0   {W - 30 - 784.48}    {H - 160 - 25 - 60 - 118.78}
}

proc find_instance {path} {
  set pattern "^[join $path {[./]}]\$"
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name]} {
      return $inst
    }
  }
  error "no instance matches [join $path /]"
}

# The weight table's west edge is moved down to a line of the global router's grid (gcells
# of 7.2 um from the die origin). Left inside a gcell, it leaves that column a sliver of
# tracks, which the estimator's nets north of its corner take and overflow.
set gcell 7.2
set gcell_snapped {u_estimate u_weight_table u_mem}

foreach {path orient x y} $macros {
  set inst [find_instance $path]
  set x [expr [string map [list W $core_width H $core_height] $x]]
  set y [expr [string map [list W $core_width H $core_height] $y]]
  if {$path eq $gcell_snapped} {
    set x [expr {floor(($core_x0 + $x) / $gcell + 1e-6) * $gcell - $core_x0}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -exact
  $inst setPlacementStatus FIRM
}

# MONITOR
# tpmon sits in the northeast corner of the core with its pins facing south.
set monitor [find_instance u_tpmon]
set monitor_master [$monitor getMaster]
set dbu [$block getDbUnitsPerMicron]
set monitor_width [expr {[$monitor_master getWidth] / double($dbu)}]
set monitor_height [expr {[$monitor_master getHeight] / double($dbu)}]
set monitor_x [expr {$core_x1 - $monitor_width}]
set monitor_y [expr {$core_y1 - $monitor_height}]
place_macro -macro_name [$monitor getName] -orientation R0 \
  -location [list $monitor_x $monitor_y] -exact

# Rows stop 10 um short of every macro.
cut_rows -halo_width_x 10 -halo_width_y 10

# MONITOR KEEP-OUT
# 25 um round the monitor hold no cells. Below TopMetal1 only its own signal nets may
# cross it, each straight south from its pin, so Metal1 to Metal5 are blocked except
# for one Metal2 opening under each signal pin.
set keep_out 25.0
set opening 2.0
set keep_x0 [expr {$monitor_x - $keep_out}]
set keep_y0 [expr {$monitor_y - $keep_out}]
set keep_x1 [expr {$monitor_x + $monitor_width + $keep_out}]
set keep_y1 [expr {$monitor_y + $monitor_height + $keep_out}]
create_blockage -region [list $keep_x0 $keep_y0 [expr {min($keep_x1, $core_x1)}] \
  [expr {min($keep_y1, $core_y1)}]]

set keep_out_box [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
foreach layer {Metal1 Metal3 Metal4 Metal5} {
  create_obstruction -region $keep_out_box -layer $layer
}

set openings {}
foreach mterm [$monitor_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  set center [expr {$monitor_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend openings $center
}
set openings [lsort -real $openings]

# Metal2 is blocked over the sides and the top, and in the strip below the monitor
# between the openings.
create_obstruction -region [list $keep_x0 $monitor_y $monitor_x $keep_y1] -layer Metal2
create_obstruction -region [list [expr {$monitor_x + $monitor_width}] $monitor_y $keep_x1 $keep_y1] -layer Metal2
create_obstruction -region [list $monitor_x [expr {$monitor_y + $monitor_height}] \
  [expr {$monitor_x + $monitor_width}] $keep_y1] -layer Metal2
set left $keep_x0
foreach center $openings {
  create_obstruction -region [list $left $keep_y0 [expr {$center - $opening / 2}] $monitor_y] -layer Metal2
  set left [expr {$center + $opening / 2}]
}
create_obstruction -region [list $left $keep_y0 $keep_x1 $monitor_y] -layer Metal2

# MACRO CHECK
# Every macro lies inside the core on the 5 nm grid, and no two macros come closer than
# their halos.
set halo [expr {round(10.0 * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set placed {}
set illegal 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "macro: $name is not placed"
    incr illegal
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro: $name leaves the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro: $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $placed {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {[$box xMin] < $ox1 + $halo && [$box xMax] + $halo > $ox0
        && [$box yMin] < $oy1 + $halo && [$box yMax] + $halo > $oy0} {
      puts "macro: $name comes within the halo of $other_name"
      incr illegal
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$illegal > 0} {
  error "$illegal illegal macro placements"
}

source $project/flow/scan_swap.tcl

# REGISTER FILE REGION
# The register file, the SPI slave and the monitor interface are held in one box in the
# northwest, centred where their registers lay in release 1.1's layout (x = 880, y = 1,440 um),
# between the SPI pads and the tables that they load. Left free, the placer pulls them into
# the estimator channel, whose mouth lies on their nets to the tables' load ports, the
# temperature term and the monitor. The group takes their registers and every gate whose
# fan-out reaches only them, as the channel check counts a unit's logic. The placer keeps
# other cells out of a region, so the box is sized from the group's area at the placement
# density: a larger one pushed the rest of the logic into the channels between the SRAMs,
# and one sized for the registers alone overflowed at its edges.
source $project/flow/cones.tcl

set region_units {u_regs u_spi u_monitor_if}
set region_center {880.0 1440.0}
set cones [cone_units]
set region_cells {}
set region_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit eq "" && [dict exists $cones $name]} {
    set unit [dict get $cones $name]
  }

  # A cell joins the group only when every unit that it serves is one of the group's
  set outside 0
  foreach item $unit {
    if {$item ni $region_units} {
      set outside 1
    }
  }
  if {$unit eq "" || $outside} {
    continue
  }

  set master [$inst getMaster]
  lappend region_cells $inst
  set region_area [expr {$region_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_side [expr {sqrt($region_area / $placement_density)}]
lassign $region_center center_x center_y
set region_box [list [expr {$center_x - $region_side / 2}] [expr {$center_y - $region_side / 2}] \
  [expr {$center_x + $region_side / 2}] [expr {$center_y + $region_side / 2}]]
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region register_file]
foreach inst $region_cells {
  $group addInst $inst
}
puts [format "floorplan: %d cells of %s (%.0f um2) in a region of %.0f um square at (%.0f, %.0f)" \
  [llength $region_cells] [join $region_units {, }] $region_area $region_side {*}[lrange $region_box 0 1]]

source $project/flow/pdn.tcl

write_db $out_dir/$top.odb
write_def $out_dir/$top.def

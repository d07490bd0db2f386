# SCAN FLOPS
# Every flop becomes its scan twin with the same name, data, clock and reset. The scan
# enable goes to the scan_en pad's net, and the scan data pins stay open until the chains
# are stitched after global placement.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "the scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]
      && ![string match *gcp* [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} {
    puts "scan: no scan twin for [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
puts "scan: $swapped flops swapped to scan flops, $left sequential cells without a twin"

# SCAN CHAINS
# Eight chains of about equal length are stitched by location after the first global
# placement. Chain k enters on the receiver output of its link data pad and leaves through
# u_scan_out_mux_k. Flops are ordered by clock tree and then along a serpentine over the
# core, so a chain changes tree rarely, and a lockup latch clocked by the launching tree
# sits at each change. A synchronizer's first stage is always followed by its own second
# stage, so it feeds nothing else and no chain ends on it.
set chain_inputs {
  u_pad_lnk_a_data_0 u_pad_lnk_a_data_1 u_pad_lnk_b_data_0 u_pad_lnk_b_data_1
  u_pad_lnk_c_data_0 u_pad_lnk_c_data_1 u_pad_lnk_d_data_0 u_pad_lnk_d_data_1
}
set chain_count [llength $chain_inputs]
set serpentine_row 50.0
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The tree of a clock pin is the first clock mux, pad or port met when walking back
# through buffers, inverters and clock gates, with the count of inversions on the way.
proc clock_tree {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return "[[lindex $bterms 0] getName]/$inverted"
      }
      return "[$net getName]/$inverted"
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {u_clk_mux_|^u_pad_} $name]} {
      return "$name/$inverted"
    }
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* {set input A}
      sg13g2_inv_* {set input A; set inverted [expr {!$inverted}]}
      sg13g2_slgcp_* - sg13g2_lgcp_* {set input CLK}
      default {return "$name/$inverted"}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "deep/$inverted"
}

proc find_instance_by_path {path} {
  set pattern "^[join $path {[./]}]\$"
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches [join $path /]"
}

# FLOPS BY TREE
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops"
}

set partner [dict create]
set followers [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[string first stage1_reg $name] >= 0} {
    set second [$block findInst [string map {stage1_reg stage2_reg} $name]]
    if {$second ne "NULL"} {
      dict set partner $name $second
      dict set followers [$second getName] 1
    }
  }
}

set trees [dict create]
foreach inst $flops {
  if {[dict exists $followers [$inst getName]]} {
    continue
  }
  dict lappend trees [clock_tree [$inst findITerm CLK]] $inst
}

proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($::serpentine_row * $::dbu))}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc tree_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [serpentine_key $inst] row along
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    set inst [lindex $item 3]
    lappend order $inst
    if {[dict exists $::partner [$inst getName]]} {
      lappend order [dict get $::partner [$inst getName]]
    }
  }
  return $order
}

# Cuts a list into parts of the given lengths, moved on by one where a cut would part a
# first stage from its second.
proc cut_list {items lengths} {
  set parts {}
  set start 0
  set count [llength $lengths]
  for {set part 0} {$part < $count} {incr part} {
    if {$part == $count - 1} {
      set end [llength $items]
    } else {
      set end [expr {min([llength $items], $start + [lindex $lengths $part])}]
      while {$end > $start && $end < [llength $items]
             && [dict exists $::partner [[lindex $items [expr {$end - 1}] 0] getName]]} {
        incr end
      }
    }
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# CHAINS
# Each chain starts with half of its link's receiver flops, next to its scan input pad,
# and goes on with an equal share of the other trees' flops in tree and serpentine order.
set link_parts [dict create]
set rest {}
foreach tree [lsort [dict keys $trees]] {
  set ordered {}
  foreach inst [tree_order [dict get $trees $tree]] {
    lappend ordered [list $inst $tree]
  }
  if {[regexp {lnk_([a-d])} $tree -> link]} {
    set half [expr {[llength $ordered] / 2}]
    foreach part [cut_list $ordered [list $half $half]] index {0 1} {
      dict lappend link_parts $link$index {*}$part
    }
  } else {
    lappend rest {*}$ordered
  }
}

set target [expr {double($flop_count) / $chain_count}]
set lengths {}
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  regexp {lnk_([a-d])_data_([01])} [lindex $chain_inputs $chain] -> link index
  set head {}
  if {[dict exists $link_parts $link$index]} {
    set head [dict get $link_parts $link$index]
  }
  lappend heads $head
  set used [expr {round(($chain + 1) * $target) - round($chain * $target)}]
  lappend lengths [expr {max(0, $used - [llength $head])}]
}
# The capture flop of each scan input's own bit goes first in its chain, so the pad net
# stays short.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_net [[[$block findInst [lindex $chain_inputs $chain]] findITerm p2c] getNet]
  foreach iterm [$pad_net getITerms] {
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || [dict exists $partner [$flop getName]]} {
      continue
    }
    for {set other 0} {$other < $chain_count} {incr other} {
      set at [lsearch -exact -index 0 [lindex $heads $other] $flop]
      if {$at >= 0} {
        set item [lindex $heads $other $at]
        lset heads $other [lreplace [lindex $heads $other] $at $at]
        lset heads $chain [linsert [lindex $heads $chain] 0 $item]
        break
      }
    }
    break
  }
}

set chains {}
foreach head $heads tail [cut_list $rest $lengths] {
  lappend chains [concat $head $tail]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists already"
  }
  return $net
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net "[string map {\\ {}} [$inst getName]]_scan_q"]
    $q connect $net
  }
  return $net
}

set lockups 0
set lockup_master_object [$db findMaster $lockup_master]
set tie_master_object [$db findMaster $tie_master]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [lindex $chain_inputs $chain]]
  set from [[$pad findITerm p2c] getNet]
  if {$from eq "NULL"} {
    error "scan: [lindex $chain_inputs $chain] drives no net"
  }
  set previous {}
  set previous_tree {}
  foreach item [lindex $chains $chain] {
    lassign $item inst tree
    if {$previous ne "" && $tree ne $previous_tree} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master_object $name]
      set tie [odb::dbInst_create $block $tie_master_object "${name}_tie"]
      [$latch findITerm D] connect $from
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set high [new_net "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set from [new_net "${name}_q"]
      [$latch findITerm Q] connect $from
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    [$inst findITerm SCD] connect $from
    set from [q_net $inst]
    set previous $inst
    set previous_tree $tree
  }

  set mux [find_instance_by_path [list u_scan_out_mux_$chain]]
  set tail [find_instance_by_path [list u_scan_tail_$chain]]
  set a1 [$mux findITerm A1]
  set tied [$a1 getNet]
  $a1 disconnect
  odb::dbInst_destroy $tail
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $a1 connect $from
  puts "scan: chain $chain from [lindex $chain_inputs $chain], [llength [lindex $chains $chain]] flops, to [$mux getName]"
}

set trees_used [llength [dict keys $trees]]
puts "scan: $flop_count flops in $chain_count chains over $trees_used clock trees, $lockups lockup latches"
foreach tree [lsort [dict keys $trees]] {
  puts "scan:   tree $tree"
}

# Every scan flop must now be on a chain.
set open 0
foreach inst $flops {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "scan: $open scan pins left open"
}

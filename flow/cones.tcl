proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

# Units whose register or macro inputs each gate drives, through any depth of logic.
proc cone_units {} {
  set units [dict create]
  set queue {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    if {$unit eq "" || !([$master isSequential] || [$master isBlock])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $unit]
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net unit
    if {[dict exists $seen [$net getId],$unit]} {
      continue
    }
    dict set seen [$net getId],$unit 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $units $name] && $unit in [dict get $units $name]} {
        continue
      }
      dict lappend units $name $unit
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] $unit]
        }
      }
    }
  }
  return $units
}

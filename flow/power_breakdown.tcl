# DESIGN
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1554
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS
# The SDC puts a load on every output, and the analog supply ports are outputs too. A load on
# a supply port crashes the timer, so those ports are left out.
rename ::sta::set_port_ext_pin_cap ::sta::set_signal_port_pin_cap
proc ::sta::set_port_ext_pin_cap {port args} {
  if {[port_direction $port] ni {power ground}} {
    set_signal_port_pin_cap $port {*}$args
  }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# PARASITICS
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# NETLIST
if {$::env(NETLIST)} {
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [plain $cell] flop
  }
  foreach cell [all_registers -level_sensitive -cells] {
    dict set registers [plain $cell] latch
  }
  set file [open $::env(OUT)/netlist.tsv w]
  puts $file "instance\tcell\tkind\tpin\tdirection\tnet\tclocks"
  foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set kind [expr {[dict exists $registers $name] ? [dict get $registers $name] : "-"}]
    foreach pin [get_pins -quiet -of_objects $inst] {
      set net [$pin net]
      if {$net eq "NULL" || [$pin is_pwr_gnd]} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      puts $file [join [list $name [get_property $inst ref_name] $kind [get_property $pin lib_pin_name] \
        [get_property $pin direction] [plain $net] [join $clocks " "]] \t]
    }
  }
  foreach port [get_ports *] {
    set net [get_nets -quiet [get_name $port]]
    if {$net eq ""} {
      continue
    }
    puts $file [join [list [get_name $port] port - [get_name $port] [get_property $port direction] [plain $net] {}] \t]
  }
  close $file
}

# CLOCK LATENCY
# Latency is the arrival of the clock's rising source edge at a clock pin, midway between its
# early and late values. The report is caught by the timer's own redirection, because
# openroad prints it past the Tcl channel.
proc clock_latency {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] != 0} {
      continue
    }
    foreach {edge early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $line] {
      return [expr {($early + $late) / 2}]
    }
  }
  return {}
}

set file [open $::env(OUT)/latency_$::env(CORNER).tsv w]
puts $file "clock\tpin\tlatency_ns"
foreach clock [all_clocks] {
  if {[$clock is_virtual] || [get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [clock_latency $pin $name]
    if {$latency ne ""} {
      puts $file "$name\t[plain $pin]\t$latency"
    }
  }
}
close $file

source [file dirname [info script]]/../setup.tcl

# HAND-OFF CORNERS
# Each corner is named as in sign-off. Cell timing comes from the flow platform's Liberty,
# which sign-off times with, and the pads, memories and monitor from their own views.
set handoff_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

set handoff_suffix(slow_1p08V_125C) {slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C slow}
set handoff_suffix(typ_1p20V_25C) {typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C typ}
set handoff_suffix(fast_1p32V_m40C) {fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}

# The kit's extraction rules are nominal. Its min and max rule sets lie about 12% below and
# above them in capacitance, so the fast and slow parasitics take that spread, as sign-off's do.
set handoff_capacitance(slow_1p08V_125C) 1.12
set handoff_capacitance(typ_1p20V_25C) 1
set handoff_capacitance(fast_1p32V_m40C) 0.88

proc handoff_libs {corner} {
  lassign $::handoff_suffix($corner) cells io sram monitor
  set libs [list $::platform/lib/sg13g2_stdcell_$cells.lib $::kit/sg13g2_io/lib/sg13g2_$io.lib]
  foreach cell $::sram_cells {
    lappend libs $::kit/sg13g2_sram/lib/${cell}_$sram.lib
  }
  lappend libs $::tpmon_views/tpmon_$monitor.lib
  return $libs
}

# GRADE: 160 MHz
# The values that set this speed grade apart. The mode files (func.sdc, shift.sdc) read them, so
# each configuration lists its grade file first. The specification (Clocks) gives both grades.
# The layout is closed at this grade.
set ::grade(name) 160
set ::grade(clk_core_period) 6.25
set ::grade(clk_core_setup_uncertainty) 0.188
# Crossings, asynchronous inputs and the monitor's pins, within one core period.
set ::grade(max_delay) 6.0

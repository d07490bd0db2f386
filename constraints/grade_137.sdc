# GRADE: 137.5 MHz
# The values that set this speed grade apart. The mode files (func.sdc, shift.sdc) read them, so
# each configuration lists its grade file first. The specification (Clocks) gives both grades.
set ::grade(name) 137.5
set ::grade(clk_core_period) 7.272
set ::grade(clk_core_setup_uncertainty) 0.218
# Crossings, asynchronous inputs and the monitor's pins, within one core period.
set ::grade(max_delay) 7.0

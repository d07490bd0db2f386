# The speed grade's values (clk_core's period and setup uncertainty, the crossing bound) come
# from its grade file, grade_137.sdc or grade_160.sdc, which is read first.
if {![info exists ::grade(max_delay)]} {
    error "constraints: read a grade file (constraints/grade_*.sdc) before this one"
}

# CLOCKS
create_clock -name clk_core -period 40.0 -waveform {0.0 20.0} [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Scan mode: every clock mux selects clk_core, each domain's reset comes
# straight from rst_n, and the soft resets and the SPI frame clear are gated
# off. scan_en stays free so that shift and capture are both timed, capture
# with every domain on clk_core and hold checked between domains.
set_case_analysis 1 [get_ports scan_mode]

# LOADS AND DRIVERS
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The analog pads are timed from a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_cells {u_pad_avdd u_pad_avss}]
set_timing_derate -late -cell_delay 1.10 [get_cells {u_pad_avdd u_pad_avss}]

# TESTER TIMEPLATE
# One 40 ns timeplate for every pin against the rising edge of clk_core at its pad. The
# tester forces inputs at 20 ns and they may move from 15 to 30 ns, so no input changes
# near a rising edge. Outputs are strobed at 30 ns. rst_n and scan_en are tester inputs
# like the rest, so the recovery and removal of rst_n at every register are timed here.
set tester_inputs [get_ports {lnk_*_data[*] lnk_*_frame lnk_*_clk clk_sys spi_sclk spi_cs_n
  spi_mosi scan_en scan_mode rst_n}]
set_input_delay -clock clk_core -max 30.0 $tester_inputs
set_input_delay -clock clk_core -min 15.0 $tester_inputs

set tester_outputs [all_outputs]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# MONITOR
# tpmon has no clock and is not in a scan chain. Its outputs are held stable
# from 20 ns before ready rises, so the capture paths are bounded and their
# hold is not timed. The bound starts at the macro pins, which have neither
# arcs nor a clock.
# The timer warns that these pins are not valid start points (STA-1554), but it
# keeps them in both exceptions and times the paths against the grade's crossing bound.
# The forms that it takes without a warning match no path (-through the pins,
# -from the cell) or fail sign-off's check that no constraint helps (an input
# delay on the pins), and without the lines the synchronizer's first stage is
# timed in no mode.
set monitor_outputs [get_pins {u_tpmon/ready u_tpmon/temp[*] u_tpmon/ro_count[*]}]
set_max_delay $::grade(max_delay) -ignore_clock_latency -from $monitor_outputs
set_false_path -hold -from $monitor_outputs

# The monitor samples start and ack asynchronously.
set_max_delay $::grade(max_delay) -ignore_clock_latency -through [get_pins {u_tpmon/start u_tpmon/ack}]

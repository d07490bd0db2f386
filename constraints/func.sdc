# The speed grade's values (clk_core's period and setup uncertainty, the crossing bound) come
# from its grade file, grade_137.sdc or grade_160.sdc, which is read first.
if {![info exists ::grade(max_delay)]} {
    error "constraints: read a grade file (constraints/grade_*.sdc) before this one"
}

# CLOCKS
create_clock -name clk_core -period $::grade(clk_core_period) [get_ports clk_core]
create_clock -name lnk_a_clk -period 10.0 [get_ports lnk_a_clk]
create_clock -name lnk_b_clk -period 10.0 [get_ports lnk_b_clk]
create_clock -name lnk_c_clk -period 10.0 [get_ports lnk_c_clk]
create_clock -name lnk_d_clk -period 10.0 [get_ports lnk_d_clk]
create_clock -name clk_sys -period 10.0 [get_ports clk_sys]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The forwarded link clock is the inverted system tree, so the receiver samples
# in the middle of each word. Output data counts from this clock at its pin.
create_generated_clock -name out_clk -source [get_ports clk_sys] -master_clock clk_sys \
    -divide_by 1 -invert [get_ports out_clk]

set_clock_uncertainty -setup $::grade(clk_core_setup_uncertainty) [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {lnk_a_clk lnk_b_clk lnk_c_clk lnk_d_clk clk_sys out_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: every clock mux passes its own domain clock, the reset
# synchronizers drive their domains, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock network ignores the mux select, so clk_core would still
# appear on every domain's registers. Disable the scan arc of each clock mux.
foreach domain {lnk_a lnk_b lnk_c lnk_d sys spi miso} {
    set_disable_timing -from A1 -to X [get_cells u_clk_mux_${domain}.u_mux]
}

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

# LINK INPUTS
foreach link {a b c d} {
    set inputs [get_ports [list lnk_${link}_data[*] lnk_${link}_frame]]
    set_input_delay -clock lnk_${link}_clk -max 8.0 $inputs
    set_input_delay -clock lnk_${link}_clk -min 1.5 $inputs
}

# OUTPUT LINK
set link_outputs [get_ports {out_data[*] out_frame}]
set_output_delay -clock out_clk -max 2.5 $link_outputs
set_output_delay -clock out_clk -min -1.5 $link_outputs

# SPI
set_input_delay -clock spi_sclk -clock_fall -max 15.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESET AND INTERRUPT
# rst_n is asynchronous and enters every domain through its reset synchronizer.
# The zero delay only gives its paths a start, the wire to the registers' clears
# is bounded instead, and removal is not timed. The bound ends at the clears, since
# rst_n also reaches the scan bypass input of each synchronizer's mux, which case
# analysis cuts off in this mode.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay $::grade(max_delay) -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host samples at any time. Its setup check is replaced
# by a bound on the delay from the status register through the pad.
set_output_delay -clock clk_core 0.0 [get_ports irq]
set_max_delay $::grade(max_delay) -ignore_clock_latency -to [get_ports irq]

# CLOCK DOMAIN CROSSINGS
# The source clocks are asynchronous. Every path between them ends in a
# synchronizer, in data held until a synchronized qualifier, or in a static
# setting written while the receiving domain is in reset. Each path is bounded
# to one core period so that pointer bits and held data arrive together, and
# hold is not timed.
set crossings {
    lnk_a_clk clk_core    clk_core lnk_a_clk
    lnk_b_clk clk_core    clk_core lnk_b_clk
    lnk_c_clk clk_core    clk_core lnk_c_clk
    lnk_d_clk clk_core    clk_core lnk_d_clk
    clk_sys   clk_core    clk_core clk_sys
    spi_sclk  clk_core    clk_core spi_sclk
}
foreach {launch capture} $crossings {
    set_max_delay $::grade(max_delay) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The scan chains join two more pairs of trees, each through a lockup latch into a scan data
# pin, which counts only while shifting. Those paths get the same bound.
foreach {launch capture} {lnk_a_clk spi_sclk spi_sclk clk_sys} {
    set_max_delay $::grade(max_delay) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# MONITOR
# tpmon has no clock. Its outputs are held stable from 20 ns before ready rises,
# and ready goes through a synchronizer, so the paths into the capture registers
# are bounded like the other crossings and their hold is not timed. The bound
# starts at the macro pins, which have neither arcs nor a clock.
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

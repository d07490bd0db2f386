// Control outputs of the RTL top stay known from reset on.
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_LENGTH = 200ns;  // shortest rst_n pulse of the specification
  localparam realtime SETTLE       = 100ns;  // reset has reached every register by then
  localparam realtime RUN_LENGTH   = 4us;

  logic clk_core = 1'b0;
  logic clk_sys = 1'b0;
  logic lnk_clk = 1'b0;
  logic rst_n = 1'b0;

  wire        spi_miso, irq, out_clk, out_frame;
  wire [15:0] out_data;

  chervil_ctp dut (
    .lnk_a_clk (lnk_clk), .lnk_a_data (8'h00), .lnk_a_frame (1'b0),
    .lnk_b_clk (lnk_clk), .lnk_b_data (8'h00), .lnk_b_frame (1'b0),
    .lnk_c_clk (lnk_clk), .lnk_c_data (8'h00), .lnk_c_frame (1'b0),
    .lnk_d_clk (lnk_clk), .lnk_d_data (8'h00), .lnk_d_frame (1'b0),
    .clk_core  (clk_core),
    .clk_sys   (clk_sys),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .irq       (irq),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_frame (out_frame)
  );

  // CLOCKS
  always #3.636ns clk_core = !clk_core;
  always #5ns clk_sys = !clk_sys;
  always #5.2ns lnk_clk = !lnk_clk;

  // RESET
  initial begin
    ctp_tb_monitor_pkg::configured = 1'b1;
    #RESET_LENGTH rst_n = 1'b1;
  end

  // CHECKS
  // Every control output is sampled each nanosecond from SETTLE on, and the first unknown
  // value of each is reported.
  logic [21:0] controls;
  logic [21:0] reported = '0;
  int samples;
  int unknown;

  assign controls = {irq, spi_miso, out_frame, out_clk, out_data, dut.tpmon_start, dut.tpmon_ack};

  string names [22];
  initial begin
    names[21] = "irq";
    names[20] = "spi_miso";
    names[19] = "out_frame";
    names[18] = "out_clk";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      names[2 + bit_index] = $sformatf("out_data[%0d]", bit_index);
    names[1] = "tpmon start";
    names[0] = "tpmon ack";
  end

  initial begin
    #SETTLE;
    while ($realtime < RESET_LENGTH + RUN_LENGTH) begin
      samples++;
      for (int index = 0; index < 22; index++) begin
        if ($isunknown(controls[index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("unknown: %s is %b at %0t", names[index], controls[index], $realtime);
          end
        end
      end
      #1ns;
    end
    $display("four_state: 22 control outputs, %0d samples from %0.0f ns to %0.0f ns, %0d outputs ever unknown, %s",
      samples, SETTLE / 1ns, (RESET_LENGTH + RUN_LENGTH) / 1ns, $countones(reported),
      unknown == 0 ? "PASS" : "FAIL");
    if (unknown != 0) $fatal(1, "four_state: control outputs unknown after reset");
    $finish;
  end

endmodule

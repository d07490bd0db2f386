// Scan shift through every chain of the routed netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD = 40.0;  // 25 MHz shift clock

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] lnk_a_data = '0;
  logic [7:0] lnk_b_data = '0;
  logic [7:0] lnk_c_data = '0;
  logic [7:0] lnk_d_data = '0;
  logic [7:0] scan_in;
  wire [15:0] out_data;
  wire        out_clk, out_frame, irq, spi_miso;

  assign {lnk_d_data[1:0], lnk_c_data[1:0], lnk_b_data[1:0], lnk_a_data[1:0]} = scan_in;

  chervil_ctp dut (
    .lnk_a_clk (1'b0), .lnk_a_data (lnk_a_data), .lnk_a_frame (1'b0),
    .lnk_b_clk (1'b0), .lnk_b_data (lnk_b_data), .lnk_b_frame (1'b0),
    .lnk_c_clk (1'b0), .lnk_c_data (lnk_c_data), .lnk_c_frame (1'b0),
    .lnk_d_clk (1'b0), .lnk_d_data (lnk_d_data), .lnk_d_frame (1'b0),
    .clk_core  (clk_core),
    .clk_sys   (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .irq       (irq),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_frame (out_frame)
  );

  always #(PERIOD / 2) clk_core = !clk_core;

  // PATTERNS
  // Each chain takes one full longest-chain length of 0101, then as much random data,
  // then random fill while the last of it comes out.
  int longest;
  int compared;
  int mismatches;
  bit stream [8][$];
  logic [31:0] lfsr = 32'h1;

  function automatic bit random_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    longest = 0;
    foreach (CHAIN_CYCLES[chain])
      longest = CHAIN_CYCLES[chain] > longest ? CHAIN_CYCLES[chain] : longest;
    if (!$value$plusargs("seed=%d", lfsr)) lfsr = 32'h5eed;
    foreach (stream[chain]) begin
      for (int i = 0; i < longest; i++) stream[chain].push_back(bit'((i + chain) % 2));
      for (int i = 0; i < 2 * longest; i++) stream[chain].push_back(random_bit());
    end
  end

  // SHIFT
  // The input changes on the falling edge, and the output is compared just before the
  // next rising edge, one chain's shift cycles later.
  initial begin
    scan_in = '0;
    #1;
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge clk_core);
      foreach (stream[chain]) scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 2 - 2.0);
      foreach (stream[chain]) begin
        automatic int from = cycle - CHAIN_CYCLES[chain];
        if (from >= 0 && from < 2 * longest) begin
          automatic logic expected = stream[chain][from] ^ CHAIN_INVERTED[chain];
          compared++;
          if (out_data[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 10)
              $display("mismatch: chain %0d, cycle %0d, bit %0d, out_data[%0d] = %b, expected %b",
                chain, cycle, from, chain, out_data[chain], expected);
          end
        end
      end
    end
    $display("scan_shift: 8 chains, %0d flops, %0d lockup latches, alternating and random patterns at 25 MHz, %0d bits compared, %0d mismatches, %s",
      FLOPS, LOCKUPS, compared, mismatches, mismatches == 0 && compared > 0 ? "PASS" : "FAIL");
    if (mismatches != 0 || compared == 0) $fatal(1, "scan_shift: chains do not shift");
    $finish;
  end

endmodule

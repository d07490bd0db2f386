// Wrapper for the single-port 256x64 SRAM macro.
module ctp_sram_1p_256x64 (
  input  logic          clk,
  input  logic          enable,  // access this cycle
  input  logic          write,   // write when enabled, else read
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  input  logic [63:0]   mask,    // bit write enables
  output logic [63:0]   rdata    // held until the next read
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule

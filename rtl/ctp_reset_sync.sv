// Reset synchronizer with asynchronous assertion and a scan bypass.
module ctp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // raw request, already combined with soft resets
  input  logic rst_n_pad,  // rst_n straight from its pad
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // SCAN BYPASS
  // In scan mode the domain reset comes from the pad alone, so that
  // shifting through the synchronizer flops never resets the domain.
  sg13g2_mux2_1 u_mux (
    .A0 (stage2_reg),
    .A1 (rst_n_pad),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule

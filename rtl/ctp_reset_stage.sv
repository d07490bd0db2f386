// Register stage below a reset synchronizer that feeds one region of its domain.
module ctp_reset_stage (
  input  logic clk,
  input  logic rst_n_in,   // synchronizer output
  input  logic rst_n_pad,  // rst_n straight from its pad
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_reg <= 1'b0;
    end else begin
      stage_reg <= rst_n_in;
    end
  end

  // SCAN BYPASS
  sg13g2_mux2_1 u_mux (
    .A0 (stage_reg),
    .A1 (rst_n_pad),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule

// Scan clock mux in front of a domain's clock tree.
module ctp_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule

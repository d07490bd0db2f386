// Clock-gated configuration register loaded by a register write.
module ctp_regs_field #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic             gated_clk;
  logic             clock_enable;
  logic [WIDTH-1:0] value_reg;

  // The gate is also open during reset. A two-state simulator starts with the
  // reset already low, and its flops only take the reset on a clock edge.
  assign clock_enable = write | ~rst_n;

  ctp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_reg <= RESET_VALUE;
    end else begin
      value_reg <= wdata;
    end
  end

  assign value = value_reg;

endmodule

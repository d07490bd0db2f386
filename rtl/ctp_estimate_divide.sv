// Restoring division stage that adds a few quotient bits per cycle.
module ctp_estimate_divide #(
  parameter int STEPS = 3
) (
  input  logic        clk,
  input  logic [10:0] divisor_in,
  input  logic [10:0] remainder_in,   // always below the divisor
  input  logic [12:0] quotient_in,
  output logic [10:0] divisor_out,
  output logic [10:0] remainder_out,
  output logic [12:0] quotient_out
);

  logic [10:0] remainder;
  logic [12:0] quotient;
  logic [11:0] doubled;

  always_comb begin
    remainder = remainder_in;
    quotient = quotient_in;
    doubled = '0;
    for (int i = 0; i < STEPS; i++) begin
      doubled = {remainder, 1'b0};
      if (doubled >= {1'b0, divisor_in}) begin
        remainder = 11'(doubled - {1'b0, divisor_in});
        quotient = {quotient[11:0], 1'b1};
      end else begin
        remainder = doubled[10:0];
        quotient = {quotient[11:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    divisor_out <= divisor_in;
    remainder_out <= remainder;
    quotient_out <= quotient;
  end

endmodule

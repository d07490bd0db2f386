// Saturating 32-bit event counter with a synchronous clear.
module ctp_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  // The count is kept in two halves with a flag that the low half is all
  // ones, so that each increment is only 16 bits long within the core cycle.
  logic [15:0] low_reg;
  logic [15:0] high_reg;
  logic        low_full;
  logic        saturated;

  assign saturated = low_full && (&high_reg);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_reg <= '0;
      high_reg <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      low_reg <= '0;
      high_reg <= '0;
      low_full <= 1'b0;
    end else if (count && !saturated) begin
      low_reg <= low_reg + 16'd1;
      low_full <= (low_reg == 16'hFFFE);
      if (low_full) begin
        high_reg <= high_reg + 16'd1;
      end
    end
  end

  assign value = {high_reg, low_reg};

endmodule

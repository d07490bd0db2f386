// Saturating 32-bit event counter with a synchronous clear.
module ctp_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // GATED CLOCKS
  // The high half moves only on a count with the low half full. Both gates
  // are open during reset, because a two-state simulator starts with the
  // reset already low and its flops take the reset only on a clock edge.
  logic clk_low;
  logic clk_high;
  logic low_load;
  logic high_load;

  assign low_load = clear || (count && !saturated) || !rst_n;
  assign high_load = clear || (count && !saturated && low_full) || !rst_n;

  ctp_clock_gate u_cg_low (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gclk        (clk_low)
  );

  ctp_clock_gate u_cg_high (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gclk        (clk_high)
  );

  // COUNT
  always_ff @(posedge clk_low or negedge rst_n) begin
    if (!rst_n) begin
      low_reg <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      low_reg <= '0;
      low_full <= 1'b0;
    end else begin
      low_reg <= low_reg + 16'd1;
      low_full <= (low_reg == 16'hFFFE);
    end
  end

  always_ff @(posedge clk_high or negedge rst_n) begin
    if (!rst_n) begin
      high_reg <= '0;
    end else if (clear) begin
      high_reg <= '0;
    end else begin
      high_reg <= high_reg + 16'd1;
    end
  end

  assign value = {high_reg, low_reg};

endmodule

// One rank of the estimator: walk correction, then weighting.
module ctp_estimate_lane (
  input  logic        corr_clk,     // gated clock of the correction stage
  input  logic        weight_clk,   // gated clock of the weighting stage
  input  logic [8:0]  d,            // rank time relative to rank 0, u
  input  logic [5:0]  tot,
  input  logic [7:0]  weight,       // zero for an absent rank
  input  logic [15:0] offset,
  input  logic [15:0] slope,
  output logic [31:0] product
);

  // CORRECTION
  // The walk and its subtraction form one sum, so that the slope rows,
  // the offset and the rank time share a single carry-save tree.

  logic signed [23:0] slope_term;
  logic signed [23:0] corr;

  assign slope_term = $signed({{8{slope[15]}}, slope}) * $signed({18'd0, tot});
  assign corr = $signed({11'd0, d, 4'd0}) - $signed({{8{offset[15]}}, offset}) - slope_term;

  logic signed [23:0] corr_reg;
  logic [7:0]         weight_reg;

  always_ff @(posedge corr_clk) begin
    corr_reg <= corr;
    weight_reg <= weight;
  end

  // WEIGHTING

  logic signed [31:0] weighted;

  assign weighted = $signed({{8{corr_reg[23]}}, corr_reg}) * $signed({24'd0, weight_reg});

  always_ff @(posedge weight_clk) begin
    product <= weighted;
  end

endmodule

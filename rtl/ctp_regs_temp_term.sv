// Temperature term of the event time, formed by a serial multiply.
module ctp_regs_temp_term (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [11:0] temp,
  input  logic [11:0] temp_ref,
  input  logic [15:0] temp_coef,
  output logic [17:0] temp_term
);

  logic [16:0] accumulator_reg;  // upper product bits
  logic [12:0] multiplier_reg;   // temperature difference, then lower product bits
  logic [3:0]  step_reg;
  logic        last_step_reg;
  logic        busy_reg;
  logic        finish_reg;
  logic [17:0] term_reg;

  logic [12:0] difference;
  logic [16:0] coefficient;
  logic [16:0] addend;
  logic        carry_in;
  logic [16:0] sum;

  assign difference = {1'b0, temp} - {1'b0, temp_ref};
  assign coefficient = {temp_coef[15], temp_coef};

  // Bit 12 of the difference is its sign and weighs -2^12, so the last
  // partial product is subtracted.
  assign addend = multiplier_reg[0] ? (last_step_reg ? ~coefficient : coefficient) : '0;
  assign carry_in = multiplier_reg[0] && last_step_reg;
  assign sum = accumulator_reg + addend + {16'd0, carry_in};

  // GATED CLOCKS
  // Both gates are open during reset, because a two-state simulator starts
  // with the reset already low and its flops take the reset only on a clock edge.
  logic clk_multiply;
  logic clk_term;
  logic multiply_load;
  logic term_load;

  assign multiply_load = start || busy_reg || !rst_n;
  assign term_load = finish_reg || !rst_n;

  ctp_clock_gate u_cg_multiply (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gclk        (clk_multiply)
  );

  ctp_clock_gate u_cg_term (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gclk        (clk_term)
  );

  // SERIAL MULTIPLY
  // The coefficient is read at every step. A write to it restarts the
  // multiply in the next cycle, so a mixed result is never kept.
  always_ff @(posedge clk_multiply or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_reg <= '0;
      multiplier_reg <= '0;
      step_reg <= '0;
      last_step_reg <= 1'b0;
      busy_reg <= 1'b0;
    end else if (start) begin
      accumulator_reg <= '0;
      multiplier_reg <= difference;
      step_reg <= '0;
      last_step_reg <= 1'b0;
      busy_reg <= 1'b1;
    end else begin
      accumulator_reg <= {sum[16], sum[16:1]};
      multiplier_reg <= {sum[0], multiplier_reg[12:1]};
      step_reg <= step_reg + 4'd1;
      last_step_reg <= (step_reg == 4'd11);
      busy_reg <= !last_step_reg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_reg <= 1'b0;
    end else if (start) begin
      finish_reg <= 1'b0;
    end else begin
      finish_reg <= busy_reg && last_step_reg;
    end
  end

  // HELD TERM
  // The product is 30 bits, and the term is its bits 25:8.
  always_ff @(posedge clk_term or negedge rst_n) begin
    if (!rst_n) begin
      term_reg <= '0;
    end else begin
      term_reg <= {accumulator_reg[12:0], multiplier_reg[12:8]};
    end
  end

  assign temp_term = term_reg;

endmodule

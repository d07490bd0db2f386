// Output link transmitter sending each event as four 16-bit words.
module ctp_out_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EVENT STREAM
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_ready,

  // OUTPUT LINK
  output logic [15:0] tx_data,
  output logic        tx_frame
);

  logic [1:0]  words_left_reg;    // words of the event still to send
  logic [47:0] rest_reg;
  logic [15:0] tx_data_reg;
  logic        tx_frame_reg;

  // A new event is taken while the last word of the previous one is on
  // the link, so events follow each other without a gap.
  assign rd_ready = words_left_reg == 2'd0;

  // WORDS TO SEND
  // The gate is open during reset, because a two-state simulator starts with
  // the reset already low and its flops take the reset only on a clock edge.
  logic rest_clk;
  logic rest_load;

  assign rest_load = (words_left_reg != 2'd0) || rd_valid || !rst_n;

  ctp_clock_gate u_cg_rest (
    .clk         (clk),
    .enable      (rest_load),
    .test_enable (scan_en),
    .gclk        (rest_clk)
  );

  always_ff @(posedge rest_clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_reg <= 48'd0;
    end else if (words_left_reg != 2'd0) begin
      rest_reg <= {rest_reg[31:0], 16'd0};
    end else if (rd_valid) begin
      rest_reg <= rd_data[47:0];
    end
  end

  // LINK REGISTERS
  // tx_data_reg drives the output pads and stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left_reg <= 2'd0;
      tx_data_reg <= 16'd0;
      tx_frame_reg <= 1'b0;
    end else if (words_left_reg != 2'd0) begin
      words_left_reg <= words_left_reg - 2'd1;
      tx_data_reg <= rest_reg[47:32];
      tx_frame_reg <= 1'b0;
    end else if (rd_valid) begin
      words_left_reg <= 2'd3;
      tx_data_reg <= rd_data[63:48];
      tx_frame_reg <= 1'b1;
    end else begin
      tx_data_reg <= 16'd0;
      tx_frame_reg <= 1'b0;
    end
  end

  assign tx_data = tx_data_reg;
  assign tx_frame = tx_frame_reg;

endmodule

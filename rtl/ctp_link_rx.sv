// Front-end link receiver that captures the pads and assembles 32-bit words.
module ctp_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pad_data,
  input  logic        pad_frame,
  output logic        wr_en,
  output logic [31:0] wr_data
);

  // CAPTURE AT THE PADS
  logic [7:0] data_capture_reg;
  logic       frame_capture_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_capture_reg <= '0;
      frame_capture_reg <= 1'b0;
    end else begin
      data_capture_reg <= pad_data;
      frame_capture_reg <= pad_frame;
    end
  end

  // BYTE COUNT
  // A frame always starts a new word, so a word cut short by a frame is lost.
  logic [1:0] byte_count_reg;
  logic       assembling_reg;
  logic       word_done_reg;
  logic       take_byte;
  logic       last_byte;

  assign take_byte = frame_capture_reg || assembling_reg;
  assign last_byte = !frame_capture_reg && assembling_reg && (byte_count_reg == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count_reg <= '0;
      assembling_reg <= 1'b0;
      word_done_reg <= 1'b0;
    end else begin
      word_done_reg <= last_byte;
      if (frame_capture_reg) begin
        byte_count_reg <= 2'd1;
        assembling_reg <= 1'b1;
      end else if (assembling_reg) begin
        byte_count_reg <= byte_count_reg + 2'd1;
        assembling_reg <= !last_byte;
      end
    end
  end

  // WORD ASSEMBLY
  logic        assembly_clk;
  logic [31:0] word_reg;

  ctp_clock_gate u_cg_assembly (
    .clk         (clk),
    .enable      (take_byte),
    .test_enable (scan_en),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    word_reg <= {word_reg[23:0], data_capture_reg};
  end

  assign wr_en = word_done_reg;
  assign wr_data = word_reg;

endmodule

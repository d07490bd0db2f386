// Front-end link receiver that captures the pads and assembles 32-bit words.
module ctp_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pad_data,
  input  logic        pad_frame,
  input  logic        epoch_toggle,
  output logic        wr_en,
  output logic [31:0] wr_data,
  output logic [7:0]  wr_tag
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

  // WRAP COUNT AND EPOCH
  // The count follows every word that arrives, so it stays right across words that the FIFO
  // drops and across a link reset, which reaches the FIFO's writer but not this receiver.
  // The epoch steps when the merge reports a long stall, so that words written after the
  // stall rank after every word written before it, however long the stall was.
  logic [17:0] last_time_reg;
  logic [4:0]  wrap_reg;
  logic [17:0] word_time;
  logic [4:0]  wrap_next;
  logic        wrap_clk;

  assign word_time = word_reg[23:6];
  assign wrap_next = wrap_reg + {4'd0, word_time < last_time_reg};

  ctp_clock_gate u_cg_wrap (
    .clk         (clk),
    .enable      (word_done_reg || !rst_n),
    .test_enable (scan_en),
    .gclk        (wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time_reg <= '0;
      wrap_reg <= '0;
    end else begin
      last_time_reg <= word_time;
      wrap_reg <= wrap_next;
    end
  end

  logic       epoch_toggle_sync;
  logic       epoch_toggle_seen_reg;
  logic [2:0] epoch_reg;

  ctp_sync #(.WIDTH(1)) u_sync_epoch (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (epoch_toggle),
    .q     (epoch_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_toggle_seen_reg <= 1'b0;
      epoch_reg <= '0;
    end else begin
      epoch_toggle_seen_reg <= epoch_toggle_sync;
      if (epoch_toggle_sync != epoch_toggle_seen_reg) begin
        epoch_reg <= epoch_reg + 3'd1;
      end
    end
  end

  // WORD OUT
  // A marker's channel bits carry no information, so they are replaced by the epoch
  // and the wrap count.
  logic is_marker;

  assign is_marker = (word_reg[5:0] == 6'd0);
  assign wr_en = word_done_reg;
  assign wr_tag = {epoch_reg, wrap_next};
  assign wr_data = is_marker ? {wr_tag, word_reg[23:0]} : word_reg;

endmodule

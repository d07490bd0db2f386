// Asynchronous link FIFO from a link clock to the core clock, with first-word fall-through reads.
module ctp_link_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic [7:0]  wr_tag,
  input  logic        clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        dropped_hit,
  input  logic        scan_en
);

  localparam int QUEUE_DEPTH = 4;  // two reads in flight, one word shown, one cycle of credit lag

  function automatic logic [8:0] pointer_to_gray(input logic [8:0] binary);
    pointer_to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] pointer_to_binary(input logic [8:0] gray);
    for (int i = 0; i < 9; i++) begin
      pointer_to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [3:0] count_to_gray(input logic [3:0] binary);
    count_to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] count_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      count_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // OUT-OF-RESET FLAGS
  logic write_alive_reg;
  logic read_alive_reg;
  logic write_alive_sync;  // read domain
  logic read_alive_sync;   // write domain

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_alive_reg <= 1'b0;
    end else begin
      write_alive_reg <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_alive_reg <= 1'b0;
    end else begin
      read_alive_reg <= 1'b1;
    end
  end

  ctp_sync #(.WIDTH(1)) u_sync_write_alive (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (write_alive_reg),
    .q     (write_alive_sync)
  );

  ctp_sync #(.WIDTH(1)) u_sync_read_alive (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_alive_reg),
    .q     (read_alive_sync)
  );

  // POINTER CROSSINGS
  // Each pointer is converted to binary in a third register after its synchronizer.
  // A reset of the far side therefore reaches the near side through its flag no later
  // than through its pointer, and the near side never acts on a pointer that jumped to zero.
  logic [8:0] write_pointer_reg;
  logic [8:0] write_gray_reg;
  logic [8:0] write_gray_sync;
  logic [8:0] write_pointer_seen_reg;  // read domain
  logic [8:0] read_pointer_reg;
  logic [8:0] read_gray_reg;
  logic [8:0] read_gray_sync;
  logic [8:0] read_pointer_seen_reg;   // write domain

  ctp_sync #(.WIDTH(9)) u_sync_write_pointer (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_reg),
    .q     (write_gray_sync)
  );

  ctp_sync #(.WIDTH(9)) u_sync_read_pointer (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray_reg),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_pointer_seen_reg <= '0;
    end else begin
      write_pointer_seen_reg <= pointer_to_binary(write_gray_sync);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_pointer_seen_reg <= '0;
    end else begin
      read_pointer_seen_reg <= pointer_to_binary(read_gray_sync);
    end
  end

  // WRITE SIDE
  // The writer stays idle until the read side is out of reset, and it clears its
  // pointer and drop count while the read side is in reset.
  // After a word that was not written, or when the receiver's epoch has moved, the read
  // side cannot follow the wrap count and epoch from the word times alone. The writer
  // therefore puts a marker with both in front of the next hit, and writes the hit one
  // cycle later. Both need room, so such a hit is dropped unless two entries are free.
  logic        full;
  logic        room_for_two;
  logic        word_is_hit;
  logic        resync_pending_reg;
  logic [2:0]  written_epoch_reg;
  logic        resync;
  logic        held_valid_reg;
  logic [31:0] held_data_reg;
  logic        insert_marker;
  logic        write_word;
  logic        write_accept;
  logic        write_drop;
  logic        write_miss;
  logic [31:0] write_data;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_fill;
  logic [3:0]  drop_count_reg;
  logic [3:0]  drop_count_next;
  logic [3:0]  drop_gray_reg;

  assign write_fill = write_pointer_reg - read_pointer_seen_reg;
  assign full = write_fill[8];
  assign room_for_two = (write_fill < 9'd255);
  assign word_is_hit = (wr_data[5:0] != 6'd0);

  assign resync = resync_pending_reg || (wr_tag[7:5] != written_epoch_reg);
  assign insert_marker = wr_en && read_alive_sync && resync && word_is_hit && room_for_two;
  assign write_word = wr_en && read_alive_sync && !full && !(resync && word_is_hit);
  assign write_accept = held_valid_reg || insert_marker || write_word;
  assign write_miss = wr_en && !insert_marker && !write_word;
  assign write_drop = write_miss && read_alive_sync && word_is_hit;
  assign write_data = held_valid_reg ? held_data_reg :
                      insert_marker  ? {wr_tag, wr_data[23:6], 6'd0} :
                                       wr_data;
  assign write_pointer_next = write_pointer_reg + 9'd1;
  assign drop_count_next = drop_count_reg + 4'd1;

  // Both pointer gates are open during reset, because a two-state simulator starts
  // with the reset already low and its flops take the reset only on a clock edge.
  logic write_clk;
  logic write_load;

  assign write_load = wr_en || held_valid_reg || !read_alive_sync || !wr_rst_n;

  ctp_clock_gate u_cg_write (
    .clk         (wr_clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer_reg <= '0;
      write_gray_reg <= '0;
      drop_count_reg <= '0;
      drop_gray_reg <= '0;
      resync_pending_reg <= 1'b1;
      written_epoch_reg <= '0;
      held_valid_reg <= 1'b0;
    end else if (!read_alive_sync) begin
      write_pointer_reg <= '0;
      write_gray_reg <= '0;
      drop_count_reg <= '0;
      drop_gray_reg <= '0;
      resync_pending_reg <= 1'b1;
      written_epoch_reg <= '0;
      held_valid_reg <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer_reg <= write_pointer_next;
        write_gray_reg <= pointer_to_gray(write_pointer_next);
      end
      if (write_drop) begin
        drop_count_reg <= drop_count_next;
        drop_gray_reg <= count_to_gray(drop_count_next);
      end
      if (write_miss) begin
        resync_pending_reg <= 1'b1;
      end else if (insert_marker || write_word) begin
        resync_pending_reg <= 1'b0;
        written_epoch_reg <= wr_tag[7:5];
      end
      held_valid_reg <= insert_marker;
    end
  end

  logic held_clk;

  ctp_clock_gate u_cg_held (
    .clk         (wr_clk),
    .enable      (insert_marker),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data_reg <= wr_data;
  end

  // MEMORY
  logic        read_issue;
  logic [31:0] memory_rdata;

  ctp_sram_2p_256x32 u_ram (
    .wr_clk    (wr_clk),
    .wr_enable (write_accept),
    .wr_addr   (write_pointer_reg[7:0]),
    .wr_data   (write_data),
    .rd_clk    (clk),
    .rd_enable (read_issue),
    .rd_addr   (read_pointer_reg[7:0]),
    .rd_data   (memory_rdata)
  );

  // READ ISSUE
  // Words are read ahead into the output queue. A read is issued only when the queue
  // has room for it even if nothing is popped, which keeps rd_ready off the macro pins.
  logic       read_flush;
  logic       fifo_empty;
  logic       pop;
  logic [2:0] owed_count_reg;          // words read and not yet popped
  logic [8:0] read_pointer_next;
  logic       issue_valid_reg;         // word on the macro outputs
  logic       fetch_valid_reg;         // word in the macro data register

  assign read_flush = !write_alive_sync;
  assign fifo_empty = (read_pointer_reg == write_pointer_seen_reg);
  assign read_issue = !read_flush && !fifo_empty && !owed_count_reg[2];
  assign read_pointer_next = read_pointer_reg + 9'd1;

  logic read_clk;
  logic read_load;

  assign read_load = read_issue || read_flush || !rd_rst_n;

  ctp_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer_reg <= '0;
      read_gray_reg <= '0;
    end else if (read_flush) begin
      read_pointer_reg <= '0;
      read_gray_reg <= '0;
    end else begin
      read_pointer_reg <= read_pointer_next;
      read_gray_reg <= pointer_to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      owed_count_reg <= '0;
      issue_valid_reg <= 1'b0;
      fetch_valid_reg <= 1'b0;
    end else if (read_flush) begin
      owed_count_reg <= '0;
      issue_valid_reg <= 1'b0;
      fetch_valid_reg <= 1'b0;
    end else begin
      owed_count_reg <= owed_count_reg + 3'(read_issue) - 3'(pop);
      issue_valid_reg <= read_issue;
      fetch_valid_reg <= issue_valid_reg;
    end
  end

  // MACRO DATA REGISTER
  logic        fetch_clk;
  logic [31:0] fetch_data_reg;

  ctp_clock_gate u_cg_fetch (
    .clk         (clk),
    .enable      (issue_valid_reg),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data_reg <= memory_rdata;
  end

  // OUTPUT QUEUE
  // Entry 0 is the head, so rd_data comes straight from a register.
  logic                         queue_clk;
  logic                         queue_load;
  logic [2:0]                   queue_count_reg;
  logic [2:0]                   queue_fill;
  logic [QUEUE_DEPTH-1:0][31:0] queue_data_reg;

  assign rd_valid = (queue_count_reg != 3'd0);
  assign rd_data = queue_data_reg[0];
  assign pop = rd_valid && rd_ready;
  assign queue_load = fetch_valid_reg || pop;
  assign queue_fill = queue_count_reg - 3'(pop);

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      queue_count_reg <= '0;
    end else if (read_flush) begin
      queue_count_reg <= '0;
    end else begin
      queue_count_reg <= queue_fill + 3'(fetch_valid_reg);
    end
  end

  ctp_clock_gate u_cg_queue (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fetch_valid_reg && (queue_fill == 3'(i))) begin
        queue_data_reg[i] <= fetch_data_reg;
      end else if (pop && (i < QUEUE_DEPTH - 1)) begin
        queue_data_reg[i] <= queue_data_reg[i + 1];
      end
    end
  end

  // DROPPED HITS
  // The drop count is tracked without pulses while the write side is in reset,
  // because its clearing would otherwise read as a run of drops.
  logic [3:0] drop_gray_sync;
  logic [3:0] drop_seen_reg;
  logic [3:0] drop_counted_reg;
  logic       dropped_hit_reg;

  ctp_sync #(.WIDTH(4)) u_sync_drop_count (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (drop_gray_reg),
    .q     (drop_gray_sync)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      drop_seen_reg <= '0;
      drop_counted_reg <= '0;
      dropped_hit_reg <= 1'b0;
    end else begin
      drop_seen_reg <= count_to_binary(drop_gray_sync);
      if (read_flush) begin
        drop_counted_reg <= drop_seen_reg;
        dropped_hit_reg <= 1'b0;
      end else if (drop_counted_reg != drop_seen_reg) begin
        drop_counted_reg <= drop_counted_reg + 4'd1;
        dropped_hit_reg <= 1'b1;
      end else begin
        dropped_hit_reg <= 1'b0;
      end
    end
  end

  assign dropped_hit = dropped_hit_reg;

endmodule

// Four-link merge in raw-time order with skew correction and reordering.
module ctp_merge #(
  parameter int REORDER_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // link FIFO read sides, link a in bits 31:0
  input  logic [3:0]    link_valid,
  input  logic [127:0]  link_data,
  output logic [3:0]    link_ready,

  // control and configuration
  input  logic          run,
  input  logic [3:0]    link_enable,
  input  logic [15:0]   link_timeout,
  input  logic [15:0]   min_skew,

  // stream to the cluster builder
  output logic          hit_valid,
  output logic [7:0]    hit_channel,
  output logic [19:0]   hit_time,
  output logic [5:0]    hit_tot,
  output logic [19:0]   cluster_time,
  input  logic          hold,
  input  logic          cluster_empty,
  output logic [4:0]    pass_top,          // last passed time, bits 19:15
  input  logic          cluster_lagging,

  // status
  output logic          drained,
  output logic [3:0]    link_lost,
  output logic [3:0]    hit_popped,
  output logic          reorder_overflow,
  output logic          epoch_toggle,

  // skew table access
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic [8:0]    tbl_addr,
  input  logic [31:0]   tbl_wdata,
  output logic [31:0]   tbl_rdata,
  output logic          tbl_done
);

  logic advance;
  logic run_last;
  logic run_rise;

  assign advance = !hold;
  assign run_rise = run && !run_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
    end else begin
      run_last <= run;
    end
  end

  // LINK HEADS
  logic [3:0]  eligible;
  logic [3:0]  head_valid;
  logic [7:0]  head_channel [4];
  logic [5:0]  head_tot [4];
  logic [22:0] head_time [4];
  logic [2:0]  head_epoch [4];
  logic [3:0]  first_take;
  logic [17:0] word_time [4];
  logic [3:0]  pop;
  logic [22:0] base_time;
  logic        base_ready;
  logic        base_popped;
  logic        merge_idle;
  logic [12:0] stall_cycles;

  for (genvar x = 0; x < 4; x++) begin : g_link
    ctp_merge_link u_link (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .run          (run),
      .run_rise     (run_rise),
      .enable       (link_enable[x]),
      .timeout      (link_timeout),
      .fifo_valid   (link_valid[x]),
      .fifo_data    (link_data[32 * x +: 32]),
      .fifo_ready   (link_ready[x]),
      .base_time    (base_time),
      .base_ready   (base_ready),
      .base_popped  (base_popped),
      .merge_idle   (merge_idle),
      .first_take   (first_take[x]),
      .word_time    (word_time[x]),
      .pop          (pop[x]),
      .eligible     (eligible[x]),
      .head_valid   (head_valid[x]),
      .head_channel (head_channel[x]),
      .head_tot     (head_tot[x]),
      .head_time    (head_time[x]),
      .head_epoch   (head_epoch[x]),
      .lost         (link_lost[x])
    );
  end


  // ALIGNMENT BASE
  // The first word taken in a run is the reference, with wrap count 0. Once
  // words are popped, the last popped time serves.
  logic        base_valid;
  logic [22:0] base_last;
  logic [17:0] first_time;

  always_comb begin
    first_time = word_time[3];
    for (int x = 2; x >= 0; x--) begin
      if (first_take[x]) begin
        first_time = word_time[x];
      end
    end
  end

  assign base_time = base_valid ? base_last : {5'd0, first_time};
  assign base_ready = base_valid || |first_take;

  // SELECTION
  // Every pair is compared at once. A head of a later epoch ranks after every head of an
  // earlier one, and within an epoch the times decide. Ties go to the lower link.
  logic [3:0]  beats [4];
  logic [3:0]  winner;
  logic        all_heads;
  logic        pop_now;
  logic        pop_held;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_col
      if (i < j) begin : g_upper
        logic signed [22:0] delta;
        logic [2:0]         epoch_delta;
        assign delta = head_time[j] - head_time[i];
        assign epoch_delta = head_epoch[j] - head_epoch[i];
        assign beats[i][j] = (epoch_delta == 3'd0) ? (delta >= 23'sd0) : !epoch_delta[2];
      end else if (i > j) begin : g_lower
        assign beats[i][j] = !beats[j][i];
      end else begin : g_diagonal
        assign beats[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = eligible[i] && &(~eligible | beats[i]);
    end
  end

  assign all_heads = &(head_valid | ~eligible) && |eligible;

  // A joining link waits until the merge keeps up with the links: it lacks a head and has
  // popped within the last 64 cycles. The last popped time is then close to the front ends'.
  assign merge_idle = !all_heads && (stall_cycles[12:6] == 7'd0);
  assign pop_now = run && advance && all_heads && !pop_held;
  assign pop = {4{pop_now}} & winner;

  // POP STAGE
  logic        pop_valid;
  logic        pop_hit;
  logic [7:0]  pop_channel;
  logic [5:0]  pop_tot;
  logic [22:0] pop_time;
  logic [2:0]  pop_epoch;
  logic [7:0]  sel_channel;
  logic [5:0]  sel_tot;
  logic [22:0] sel_time;
  logic [2:0]  sel_epoch;

  always_comb begin
    sel_channel = '0;
    sel_tot = '0;
    sel_time = '0;
    sel_epoch = '0;
    for (int x = 0; x < 4; x++) begin
      if (winner[x]) begin
        sel_channel = sel_channel | head_channel[x];
        sel_tot = sel_tot | head_tot[x];
        sel_time = sel_time | head_time[x];
        sel_epoch = sel_epoch | head_epoch[x];
      end
    end
  end

  // The base gate is open during reset, because a two-state simulator starts
  // with the reset already low and its flops take the reset only on a clock edge.
  logic clk_base;
  logic clk_pop;
  logic base_load;

  assign base_load = pop_now || !base_valid || !rst_n;

  ctp_clock_gate u_cg_base (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gclk        (clk_base)
  );

  ctp_clock_gate u_cg_pop (
    .clk         (clk),
    .enable      (pop_now),
    .test_enable (scan_en),
    .gclk        (clk_pop)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base_popped <= 1'b0;
      hit_popped <= '0;
    end else begin
      if (!run) begin
        base_valid <= 1'b0;
        base_popped <= 1'b0;
      end else if (pop_now) begin
        base_valid <= 1'b1;
        base_popped <= 1'b1;
      end else if (!base_valid && |first_take) begin
        base_valid <= 1'b1;
      end
      for (int x = 0; x < 4; x++) begin
        hit_popped[x] <= pop[x] && head_tot[x] != '0;
      end
    end
  end

  always_ff @(posedge clk_base or negedge rst_n) begin
    if (!rst_n) begin
      base_last <= '0;
    end else if (run) begin
      if (pop_now) begin
        base_last <= sel_time;
      end else if (!base_valid && |first_take) begin
        base_last <= {5'd0, first_time};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_hit <= 1'b0;
    end else if (advance && !pop_held) begin
      pop_valid <= pop_now;
      pop_hit <= pop_now && sel_tot != '0;
    end
  end

  always_ff @(posedge clk_pop) begin
    pop_channel <= sel_channel;
    pop_tot <= sel_tot;
    pop_time <= sel_time;
    pop_epoch <= sel_epoch;
  end

  // TIME STEPS
  // The stages after the merge compare 20-bit times. Where the popped word lies 2^17 u or
  // more after the last passed time in its epoch, markers 2^17 u apart are passed first, one
  // per cycle, while the word waits. The first word of a later epoch follows a stall of
  // unknown length, so markers are passed until the reorder stage and the cluster builder
  // have nothing left, and the word passes once the pipeline is empty.
  logic        pass_valid;
  logic [22:0] pass_time;
  logic [2:0]  pass_epoch;
  logic [22:0] pass_distance;
  logic        epoch_change;
  logic        step_needed;
  logic        drain_busy;
  logic        downstream_empty;
  logic        range_hold;
  logic        reorder_lagging;
  logic        send_step;
  logic        send_word;
  logic        send_any;
  logic [22:0] step_time;
  logic [22:0] pass_next;

  assign pass_distance = pop_time - pass_time;
  assign epoch_change = pop_valid && pass_valid && (pop_epoch != pass_epoch);
  assign step_needed = pop_valid && pass_valid && !epoch_change && !pass_distance[22]
                       && (pass_distance[21:17] != 5'd0);
  assign send_step = !range_hold && (step_needed || (epoch_change && drain_busy));
  assign send_word = pop_valid && !range_hold && !step_needed && !(epoch_change && !downstream_empty);
  assign send_any = send_step || send_word;
  assign pop_held = pop_valid && !send_word;
  assign step_time = pass_time + 23'd131072;
  assign pass_next = send_step ? step_time : pop_time;
  assign pass_top = pass_time[19:15];

  logic clk_pass;

  ctp_clock_gate u_cg_pass (
    .clk         (clk),
    .enable      ((advance && send_any) || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_pass)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (!run) begin
      pass_valid <= 1'b0;
    end else if (advance && send_any) begin
      pass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass_time <= '0;
      pass_epoch <= '0;
    end else begin
      pass_time <= pass_next;
      if (send_word) begin
        pass_epoch <= pop_epoch;
      end
    end
  end

  // STALL WATCH
  // A stall of 4,096 cycles (25.6 us at 160 MHz) outlasts the 10.24 us that fills every link
  // FIFO, so every word written after it is later than every word written before it. The
  // receivers then step their epoch.
  logic        clk_stall;

  ctp_clock_gate u_cg_stall (
    .clk         (clk),
    .enable      ((run && !stall_cycles[12]) || pop_now || (stall_cycles != 13'd0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_stall)
  );

  always_ff @(posedge clk_stall or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
      epoch_toggle <= 1'b0;
    end else if (!run || pop_now) begin
      stall_cycles <= '0;
    end else if (!stall_cycles[12]) begin
      stall_cycles <= stall_cycles + 13'd1;
      if (stall_cycles == 13'd4095) begin
        epoch_toggle <= !epoch_toggle;
      end
    end
  end

  // SKEW TABLE
  // The pipeline reads at its pop stage. Register accesses come only while the
  // merge is idle and wait for a cycle without a pipeline read.
  logic        table_pending;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic        table_go;
  logic        table_read_done;
  logic        read_valid;
  logic        read_hit;
  logic [15:0] skew_rdata;
  logic [15:0] skew;
  logic        sram_enable;

  assign table_go = table_pending && !pop_hit && !read_hit;
  assign sram_enable = (advance && pop_valid && pop_hit) || table_go;

  ctp_sram_1p_256x16 u_skew_table (
    .clk    (clk),
    .enable (sram_enable),
    .write  (table_go && table_write),
    .addr   (table_go ? table_addr : pop_channel),
    .wdata  (table_wdata),
    .mask   (16'hffff),
    .rdata  (skew_rdata)
  );

  logic clk_table;
  logic table_load;

  assign table_load = tbl_req || !rst_n;

  ctp_clock_gate u_cg_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gclk        (clk_table)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_read_done <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      if (tbl_req) begin
        table_pending <= 1'b1;
      end else if (table_go) begin
        table_pending <= 1'b0;
      end
      table_read_done <= table_go;
      tbl_done <= table_read_done;
    end
  end

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
    end else begin
      table_write <= tbl_write;
      table_addr <= tbl_addr[7:0];
      table_wdata <= tbl_wdata[15:0];
    end
  end

  assign tbl_rdata = {16'd0, skew};

  // The table entry is addressed by the full channel, so bit 8 of the
  // address and the upper data bits have no use here.
  logic unused_table_bits;
  assign unused_table_bits = ^{tbl_addr[8], tbl_wdata[31:16]};

  // READ STAGE
  logic [7:0]  read_channel;
  logic [5:0]  read_tot;
  logic [19:0] read_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_hit <= 1'b0;
    end else if (advance) begin
      read_valid <= send_any;
      read_hit <= pop_hit && send_word;
    end
  end

  logic clk_read;

  ctp_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (advance && send_any),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_channel <= pop_channel;
    read_tot <= pop_tot;
    read_time <= pass_next[19:0];
  end

  // SKEW STAGE
  // The macro output is registered straight away. It holds until the next
  // read, so a held pipeline finds the same value later.
  logic        skew_valid;
  logic        skew_hit;
  logic [7:0]  skew_channel;
  logic [5:0]  skew_tot;
  logic [19:0] skew_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_valid <= 1'b0;
      skew_hit <= 1'b0;
    end else if (advance) begin
      skew_valid <= read_valid;
      skew_hit <= read_hit;
    end
  end

  logic clk_skew;

  ctp_clock_gate u_cg_skew (
    .clk         (clk),
    .enable      (advance && read_valid),
    .test_enable (scan_en),
    .gclk        (clk_skew)
  );

  always_ff @(posedge clk) begin
    if (advance || table_read_done) begin
      skew <= skew_rdata;
    end
  end

  always_ff @(posedge clk_skew) begin
    skew_channel <= read_channel;
    skew_tot <= read_tot;
    skew_time <= read_time;
  end

  // CORRECTED STAGE
  logic        word_valid;
  logic        word_hit;
  logic [7:0]  word_channel;
  logic [5:0]  word_tot;
  logic [19:0] word_corrected;
  logic [19:0] word_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_hit <= 1'b0;
    end else if (advance) begin
      word_valid <= skew_valid;
      word_hit <= skew_hit;
    end
  end

  logic clk_word;

  ctp_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (advance && skew_valid),
    .test_enable (scan_en),
    .gclk        (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word_channel <= skew_channel;
    word_tot <= skew_tot;
    word_corrected <= skew_time + {{4{skew[15]}}, skew};
    word_threshold <= skew_time + {{4{min_skew[15]}}, min_skew};
  end

  // REORDER
  logic pipe_empty;
  logic reorder_empty;

  assign pipe_empty = !pop_valid && !read_valid && !skew_valid && !word_valid;

  ctp_merge_reorder #(
    .DEPTH (REORDER_DEPTH)
  ) u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .run            (run),
    .run_rise       (run_rise),
    .flush          (!run && pipe_empty),
    .word_valid     (word_valid),
    .word_hit       (word_hit),
    .word_channel   (word_channel),
    .word_tot       (word_tot),
    .word_time      (word_corrected),
    .word_threshold (word_threshold),
    .hit_valid      (hit_valid),
    .hit_channel    (hit_channel),
    .hit_time       (hit_time),
    .hit_tot        (hit_tot),
    .cluster_time   (cluster_time),
    .pass_top       (pass_top),
    .lagging        (reorder_lagging),
    .overflow       (reorder_overflow),
    .empty          (reorder_empty)
  );

  assign downstream_empty = !read_valid && !skew_valid && !word_valid && reorder_empty && !hit_valid
                            && cluster_empty;
  assign drain_busy = read_hit || skew_hit || word_hit || !reorder_empty || hit_valid || !cluster_empty;

  // RANGE
  // Nothing passes while a hit after this stage, held or open as a window, lies more than
  // 2^17 u behind the last passed time. Every such hit is final and every such window is due,
  // so they leave without new words, and no compared pair reaches 2^19 u.
  logic [2:0] pipe_behind;

  ctp_range_lag u_lag_read (
    .pass_top (pass_top),
    .held     (read_hit),
    .held_top (read_time[19:15]),
    .behind   (pipe_behind[0])
  );

  ctp_range_lag u_lag_skew (
    .pass_top (pass_top),
    .held     (skew_hit),
    .held_top (skew_time[19:15]),
    .behind   (pipe_behind[1])
  );

  ctp_range_lag u_lag_word (
    .pass_top (pass_top),
    .held     (word_hit),
    .held_top (word_corrected[19:15]),
    .behind   (pipe_behind[2])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_hold <= 1'b0;
    end else begin
      range_hold <= |pipe_behind || reorder_lagging || cluster_lagging;
    end
  end

  // DRAIN STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= !run && pipe_empty && reorder_empty && !hit_valid;
    end
  end

endmodule

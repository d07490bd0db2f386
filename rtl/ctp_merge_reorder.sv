// Reorder stage that releases hits to the cluster builder in corrected-time order.
module ctp_merge_reorder #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         run,
  input  logic         run_rise,
  input  logic         flush,

  // corrected word from the skew adder
  input  logic         word_valid,
  input  logic         word_hit,
  input  logic [7:0]   word_channel,
  input  logic [5:0]   word_tot,
  input  logic [19:0]  word_time,
  input  logic [19:0]  word_threshold,  // raw time plus MIN_SKEW

  // stream to the cluster builder
  output logic         hit_valid,
  output logic [7:0]   hit_channel,
  output logic [19:0]  hit_time,
  output logic [5:0]   hit_tot,
  output logic [19:0]  cluster_time,

  // range of the held times against the last passed time
  input  logic [4:0]   pass_top,
  output logic         lagging,

  output logic         overflow,
  output logic         empty
);

  logic [DEPTH-1:0] filled;
  logic [19:0]      entry_time [DEPTH];
  logic [7:0]       entry_channel [DEPTH];
  logic [5:0]       entry_tot [DEPTH];
  logic             started;
  logic [19:0]      threshold;

  // RELEASE RULE
  // No later word can be earlier than the raw stream time plus the smallest
  // skew, so a head at or below that threshold is final.
  logic signed [19:0] head_slack;
  logic signed [19:0] new_delta [DEPTH];
  logic [DEPTH-1:0] not_later;
  logic             insert;
  logic             head_due;
  logic             full;
  logic             overrun;
  logic             release_now;
  logic             bypass;
  logic             shift;
  logic             place;

  assign head_slack = threshold - entry_time[0];
  assign head_due = filled[0] && started && head_slack >= 20'sd0;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      new_delta[k] = word_time - entry_time[k];
      not_later[k] = filled[k] && new_delta[k] >= 20'sd0;
    end
  end

  assign insert = word_valid && word_hit;
  assign full = filled[DEPTH - 1];
  assign overrun = insert && full && !head_due;
  assign release_now = filled[0] && (head_due || flush || overrun);

  // A new hit earlier than a leaving head leaves in its place.
  assign bypass = insert && release_now && !not_later[0];
  assign shift = release_now && !bypass;
  assign place = insert && !bypass;

  // ENTRIES
  // Entry k takes its data from position k + shift of the old order, with the
  // new hit placed after every entry that is not later than it.
  logic [33:0] entry [DEPTH];
  logic [33:0] next_entry [DEPTH];
  logic [33:0] new_entry;

  assign new_entry = {word_time, word_channel, word_tot};

  for (genvar k = 0; k < DEPTH; k++) begin : g_next
    logic [33:0] stay;
    logic [33:0] moved;

    if (k == 0) begin : g_stay_first
      assign stay = place && !not_later[0] ? new_entry : entry[0];
    end else begin : g_stay
      assign stay = place && !not_later[k] ? (not_later[k - 1] ? new_entry : entry[k - 1]) : entry[k];
    end

    if (k == DEPTH - 1) begin : g_moved_last
      assign moved = place && not_later[k] ? new_entry : entry[k];
    end else begin : g_moved
      assign moved = place && !not_later[k + 1] ? (not_later[k] ? new_entry : entry[k]) : entry[k + 1];
    end

    assign next_entry[k] = shift ? moved : stay;
    assign entry_time[k] = entry[k][33:14];
    assign entry_channel[k] = entry[k][13:6];
    assign entry_tot[k] = entry[k][5:0];
  end

  logic clk_entry;

  ctp_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (advance && (place || shift)),
    .test_enable (scan_en),
    .gclk        (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    for (int k = 0; k < DEPTH; k++) begin
      entry[k] <= next_entry[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (advance) begin
      if (place && !shift) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end else if (shift && !place) begin
        filled <= {1'b0, filled[DEPTH-1:1]};
      end
    end
  end

  // RAW STREAM TIME
  // Both gates below are open during reset, because a two-state simulator starts
  // with the reset already low and its flops take the reset only on a clock edge.
  logic clk_threshold;
  logic threshold_load;

  assign threshold_load = (!run_rise && advance && word_valid) || !rst_n;

  ctp_clock_gate u_cg_threshold (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gclk        (clk_threshold)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (run_rise) begin
      started <= 1'b0;
    end else if (advance && word_valid) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= word_threshold;
    end
  end

  // OUTPUT
  // Without a release the cluster time is the threshold. It is held before
  // the first word of a run and while the stage drains after a stop.
  // A release needs a filled head, and the hit fields load only on a release.
  logic clk_hit;
  logic hit_load;

  assign hit_load = (advance && filled[0]) || !rst_n;

  ctp_clock_gate u_cg_hit (
    .clk         (clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gclk        (clk_hit)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      cluster_time <= '0;
      overflow <= 1'b0;
    end else if (advance) begin
      hit_valid <= release_now;
      overflow <= overrun;
      if (bypass) begin
        cluster_time <= word_time;
      end else if (release_now) begin
        cluster_time <= entry_time[0];
      end else if (started && run) begin
        cluster_time <= threshold;
      end
    end else begin
      overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk_hit or negedge rst_n) begin
    if (!rst_n) begin
      hit_channel <= '0;
      hit_time <= '0;
      hit_tot <= '0;
    end else if (bypass) begin
      hit_channel <= word_channel;
      hit_time <= word_time;
      hit_tot <= word_tot;
    end else if (release_now) begin
      hit_channel <= entry_channel[0];
      hit_time <= entry_time[0];
      hit_tot <= entry_tot[0];
    end
  end

  assign empty = !filled[0];

  // RANGE
  // Held entries and the released hit are compared by their top five bits with the last
  // passed time, so the merge can stop before any of them falls 2^19 u behind.
  logic [DEPTH:0] behind;

  for (genvar k = 0; k < DEPTH; k++) begin : g_behind
    ctp_range_lag u_lag (
      .pass_top (pass_top),
      .held     (filled[k]),
      .held_top (entry_time[k][19:15]),
      .behind   (behind[k])
    );
  end

  ctp_range_lag u_lag_hit (
    .pass_top (pass_top),
    .held     (hit_valid),
    .held_top (hit_time[19:15]),
    .behind   (behind[DEPTH])
  );

  assign lagging = |behind;

endmodule

// Cluster builder: one open window per crystal, closed oldest first towards the classifier.
module ctp_cluster #(
  parameter int EVENT_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // hit stream from the merge
  input  logic         hit_valid,
  input  logic [7:0]   hit_channel,
  input  logic [19:0]  hit_time,
  input  logic [5:0]   hit_tot,
  input  logic [19:0]  cluster_time,
  output logic         hold,
  input  logic [4:0]   pass_top,     // merge's last passed time, bits 19:15
  output logic         lagging,

  // control and configuration
  input  logic         run,
  input  logic         merge_drained,
  input  logic [15:0]  holdoff,
  input  logic [3:0]   min_photons,
  input  logic [15:0]  slot_age_limit,

  // output FIFO credit
  input  logic [8:0]   out_free,
  input  logic         event_written,

  // closed windows
  output logic         close_valid,
  output logic [3:0]   close_crystal,
  output logic [17:0]  close_time,
  output logic [3:0]   close_ranks,
  output logic [71:0]  close_d,
  output logic [47:0]  close_tot,
  output logic [7:0]   close_hits,
  output logic [13:0]  close_energy,
  output logic [1:0]   close_reason,

  // status
  output logic         empty,
  output logic         forced_close,
  output logic         aged_close,
  output logic         due_wait_valid,
  output logic [7:0]   due_wait
);

  localparam int N = EVENT_SLOTS;

  // CONFIGURATION
  logic [16:0] due_offset;
  logic [8:0]  photons_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_offset <= '0;
      photons_needed <= '0;
    end else begin
      due_offset <= {1'b0, holdoff} + 17'd320;
      photons_needed <= '0;
      if (min_photons <= 4'd8) begin
        photons_needed[min_photons] <= 1'b1;
      end
    end
  end

  // INPUT BEAT AND SKID
  // Hold is a register, so the merge sends one more beat after the beat in
  // process stalls. That beat waits in the skid register.
  logic        stall;
  logic        credit;
  logic        skid_valid;
  logic        skid_hit;
  logic [3:0]  skid_crystal;
  logic [5:0]  skid_tot;
  logic [19:0] skid_time;
  logic        beat_hit;
  logic [3:0]  beat_crystal;
  logic [5:0]  beat_tot;
  logic [19:0] beat_time;
  logic [19:0] beat_due_time;
  logic [19:0] in_time;
  logic        next_hit;
  logic [3:0]  next_crystal;
  logic [5:0]  next_tot;
  logic [19:0] next_time;

  assign in_time = hit_valid ? hit_time : cluster_time;
  assign next_hit = skid_valid ? skid_hit : hit_valid;
  assign next_crystal = skid_valid ? skid_crystal : hit_channel[7:4];
  assign next_tot = skid_valid ? skid_tot : hit_tot;
  assign next_time = skid_valid ? skid_time : in_time;
  assign hold = skid_valid;

  // A stall needs a hit in the beat and no credit, so the skid fields load
  // only then. The gate is open during reset, because a two-state simulator
  // starts with the reset already low and its flops take the reset only on a clock edge.
  logic clk_skid;
  logic skid_load;

  assign skid_load = (beat_hit && !credit) || !rst_n;

  ctp_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (clk_skid)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (!stall) begin
      skid_valid <= 1'b0;
    end else if (!skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_hit <= 1'b0;
      skid_crystal <= '0;
      skid_tot <= '0;
      skid_time <= '0;
    end else if (stall && !skid_valid) begin
      skid_hit <= hit_valid;
      skid_crystal <= hit_channel[7:4];
      skid_tot <= hit_tot;
      skid_time <= in_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_hit <= 1'b0;
      beat_crystal <= '0;
      beat_tot <= '0;
      beat_time <= '0;
      beat_due_time <= '0;
    end else if (!stall) begin
      beat_hit <= next_hit;
      beat_crystal <= next_crystal;
      beat_tot <= next_tot;
      beat_time <= next_time;
      beat_due_time <= next_time + {3'd0, due_offset};
    end
  end

  // The sub-pixel bits are not needed to build windows.
  logic unused_subpixel;
  assign unused_subpixel = ^hit_channel[3:0];

  // FLAGS OF A WINDOW OPENED BY THE BEAT IN PROCESS
  logic       open_same_crystal;
  logic       open_earlier;
  logic       open_no_later;
  logic       open_in_window;
  logic       open_due;
  logic [8:0] open_offset;

  ctp_cluster_flags u_open_flags (
    .beat_time    (next_time),
    .beat_crystal (next_crystal),
    .open_time    (beat_time),
    .due_time     (beat_due_time),
    .crystal      (beat_crystal),
    .same_crystal (open_same_crystal),
    .earlier      (open_earlier),
    .no_later     (open_no_later),
    .in_window    (open_in_window),
    .due          (open_due),
    .offset       (open_offset)
  );

  // SLOTS
  logic [N-1:0] busy;
  logic [N-1:0] live;
  logic [N-1:0] enough;
  logic [N-1:0] same_crystal;
  logic [N-1:0] earlier;
  logic [N-1:0] no_later;
  logic [N-1:0] in_window;
  logic [N-1:0] due;
  logic [N-1:0] aged;
  logic [N-1:0] open_target;
  logic [N-1:0] do_open;
  logic [N-1:0] do_insert;
  logic [N-1:0] do_count;
  logic [N-1:0] do_free;
  logic [7:0]   slot_due_cycles [N];
  logic [3:0]   slot_crystal [N];
  logic [19:0]  slot_open_time [N];
  logic [7:0]   slot_filled [N];
  logic [71:0]  slot_offsets [N];
  logic [47:0]  slot_tots [N];
  logic [7:0]   slot_hits [N];
  logic [13:0]  slot_energy [N];
  logic [7:0]   hits_sum;
  logic [13:0]  energy_sum;

  for (genvar s = 0; s < N; s++) begin : g_slot
    ctp_cluster_slot u_slot (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .next_time         (next_time),
      .next_crystal      (next_crystal),
      .beat_crystal      (beat_crystal),
      .beat_time         (beat_time),
      .beat_due_time     (beat_due_time),
      .beat_tot          (beat_tot),
      .open_same_crystal (open_same_crystal),
      .open_earlier      (open_earlier),
      .open_no_later     (open_no_later),
      .open_in_window    (open_in_window),
      .open_due          (open_due),
      .open_offset       (open_offset),
      .repeat_beat       (stall),
      .open_target       (open_target[s]),
      .do_open           (do_open[s]),
      .do_insert         (do_insert[s]),
      .do_count          (do_count[s]),
      .do_free           (do_free[s]),
      .hits_sum          (hits_sum),
      .energy_sum        (energy_sum),
      .photons_needed    (photons_needed),
      .age_limit         (slot_age_limit),
      .busy              (busy[s]),
      .live              (live[s]),
      .enough            (enough[s]),
      .same_crystal      (same_crystal[s]),
      .earlier           (earlier[s]),
      .no_later          (no_later[s]),
      .in_window         (in_window[s]),
      .due               (due[s]),
      .aged              (aged[s]),
      .due_cycles        (slot_due_cycles[s]),
      .crystal           (slot_crystal[s]),
      .open_time         (slot_open_time[s]),
      .filled            (slot_filled[s]),
      .offsets           (slot_offsets[s]),
      .tots              (slot_tots[s]),
      .hits              (slot_hits[s]),
      .energy            (slot_energy[s])
    );
  end

  // AGE ORDER
  // Only the upper triangle is stored: bit i,j (i < j) is set when slot i
  // is older than slot j, by opening time and, for equal opening times, by
  // opening order. A new window is placed against the others by the flags of
  // the beat that opens it, since that beat carries its opening time, and it
  // is younger than every window with the same opening time.
  logic [N-1:0] older_than [N];

  for (genvar i = 0; i < N; i++) begin : g_order_row
    for (genvar j = 0; j < N; j++) begin : g_order_col
      if (i < j) begin : g_upper
        logic older;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            older <= 1'b0;
          end else if (do_open[i]) begin
            older <= earlier[j];
          end else if (do_open[j]) begin
            older <= !earlier[i];
          end
        end

        assign older_than[i][j] = older;
      end else if (i > j) begin : g_lower
        assign older_than[i][j] = !g_order_row[j].g_order_col[i].g_upper.older;
      end else begin : g_diagonal
        assign older_than[i][j] = 1'b1;
      end
    end
  end

  // The age order needs only the earlier flags.
  logic unused_order_flags;
  assign unused_order_flags = ^no_later;

  function automatic logic [N-1:0] oldest(input logic [N-1:0] candidates, input logic [N-1:0] order [N]);
    for (int i = 0; i < N; i++) begin
      oldest[i] = candidates[i] && &(~candidates | order[i]);
    end
  endfunction

  // HIT RULES
  logic [N-1:0] match;
  logic [N-1:0] free_slot;
  logic [N-1:0] lowest_free;
  logic [N-1:0] oldest_live;
  logic [N-1:0] hit_close_slot;
  logic         any_match;
  logic         match_due;
  logic         open_free;
  logic         force_close;
  logic         hit_close;
  logic         hit_close_event;

  assign match = {N{beat_hit}} & same_crystal & live;
  assign any_match = |match;
  assign match_due = |(match & due);
  assign free_slot = ~live;
  assign oldest_live = oldest(live, older_than);

  always_comb begin
    lowest_free = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (free_slot[s]) begin
        lowest_free = '0;
        lowest_free[s] = 1'b1;
      end
    end
  end

  assign open_free = beat_hit && !any_match && |free_slot;
  assign force_close = beat_hit && !any_match && !(|free_slot);
  assign hit_close = match_due || force_close;
  assign hit_close_slot = (match & due) | ({N{force_close}} & oldest_live);
  assign hit_close_event = match_due || (force_close && |(oldest_live & enough));
  assign stall = hit_close && hit_close_event && !credit;

  assign open_target = open_free ? lowest_free : hit_close_slot;
  assign do_open = {N{(open_free || hit_close) && !stall}} & open_target;
  assign do_insert = match & in_window;
  assign do_count = match & ~in_window & ~due;

  // Hits and energy of the matching slot, shared by every slot.
  logic [7:0]  match_hits;
  logic [13:0] match_energy;
  logic [14:0] energy_total;

  always_comb begin
    match_hits = '0;
    match_energy = '0;
    for (int s = 0; s < N; s++) begin
      if (busy[s] && same_crystal[s]) begin
        match_hits = match_hits | slot_hits[s];
        match_energy = match_energy | slot_energy[s];
      end
    end
  end

  assign energy_total = {1'b0, match_energy} + {9'd0, beat_tot};
  assign hits_sum = match_hits == 8'hff ? 8'hff : match_hits + 8'd1;
  assign energy_sum = energy_total[14] ? 14'h3fff : energy_total[13:0];

  // CLOSES WITHOUT A HIT
  // The slot that the beat's hit belongs to waits while the hit is applied.
  logic         stopping;
  logic [N-1:0] candidate;
  logic [N-1:0] oldest_candidate;
  logic         other_event;
  logic         other_close;

  assign stopping = !run && merge_drained && !beat_hit && !(skid_valid && skid_hit);
  assign candidate = live & ~({N{beat_hit}} & same_crystal) & (due | aged | {N{stopping}});
  assign oldest_candidate = oldest(candidate, older_than);
  assign other_event = |(oldest_candidate & enough);
  assign other_close = !hit_close && |candidate && (!other_event || credit);

  // SLOT RELEASE
  logic [N-1:0] close_slot;
  logic         closing;
  logic         close_event;

  assign close_slot = ({N{hit_close && !stall}} & hit_close_slot) | ({N{other_close}} & oldest_candidate);
  assign do_free = (busy & ~live) | close_slot;
  assign closing = (hit_close && !stall) || other_close;
  assign close_event = (hit_close && !stall && hit_close_event) || (other_close && other_event);

  // OUTPUT FIFO CREDIT
  // The write pulse is taken one cycle late, so the count of events in flight
  // may lag the free count of the FIFO but never leads it.
  logic [8:0] in_flight;
  logic       written;
  logic [8:0] in_flight_base;

  assign in_flight_base = in_flight - {8'd0, written && in_flight != '0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      in_flight <= '0;
      credit <= 1'b0;
    end else begin
      written <= event_written;
      in_flight <= in_flight_base + {8'd0, close_event};
      if (close_event) begin
        credit <= {1'b0, out_free} > {1'b0, in_flight_base} + 10'd1;
      end else begin
        credit <= out_free > in_flight_base;
      end
    end
  end

  // CLOSE SELECTION
  // The output data follow the picked slot whether or not the close goes
  // ahead, which keeps the credit out of the select path.
  logic [N-1:0] pick;
  logic         pick_due;
  logic         pick_aged;
  logic [3:0]   pick_crystal;
  logic [17:0]  pick_time;
  logic [7:0]   pick_filled;
  logic [71:0]  pick_offsets;
  logic [47:0]  pick_tots;
  logic [7:0]   pick_hits;
  logic [13:0]  pick_energy;
  logic [7:0]   pick_due_cycles;

  assign pick = hit_close ? hit_close_slot : oldest_candidate;
  assign pick_due = |(pick & due);
  assign pick_aged = |(pick & aged);

  always_comb begin
    pick_crystal = '0;
    pick_time = '0;
    pick_filled = '0;
    pick_offsets = '0;
    pick_tots = '0;
    pick_hits = '0;
    pick_energy = '0;
    pick_due_cycles = '0;
    for (int s = 0; s < N; s++) begin
      if (pick[s]) begin
        pick_crystal = pick_crystal | slot_crystal[s];
        pick_time = pick_time | slot_open_time[s][17:0];
        pick_filled = pick_filled | slot_filled[s];
        pick_offsets = pick_offsets | slot_offsets[s];
        pick_tots = pick_tots | slot_tots[s];
        pick_hits = pick_hits | slot_hits[s];
        pick_energy = pick_energy | slot_energy[s];
        pick_due_cycles = pick_due_cycles | slot_due_cycles[s];
      end
    end
  end

  // CLOSE OUTPUT
  logic clk_close;

  ctp_clock_gate u_cg_close (
    .clk         (clk),
    .enable      (hit_close || |candidate),
    .test_enable (scan_en),
    .gclk        (clk_close)
  );

  always_ff @(posedge clk_close) begin
    close_crystal <= pick_crystal;
    close_time <= pick_time;
    close_hits <= pick_hits;
    close_energy <= pick_energy;
    due_wait <= pick_due_cycles;
    for (int k = 0; k < 8; k++) begin
      close_d[9 * k +: 9] <= pick_filled[k] ? pick_offsets[9 * k +: 9] : 9'd0;
      close_tot[6 * k +: 6] <= pick_filled[k] ? pick_tots[6 * k +: 6] : 6'd0;
    end
    close_ranks <= 4'd1;
    for (int k = 1; k < 8; k++) begin
      if (pick_filled[k]) begin
        close_ranks <= 4'(k + 1);
      end
    end
    if (pick_due) begin
      close_reason <= 2'd0;
    end else if (hit_close) begin
      close_reason <= 2'd1;
    end else if (pick_aged) begin
      close_reason <= 2'd2;
    end else begin
      close_reason <= 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      forced_close <= 1'b0;
      aged_close <= 1'b0;
      due_wait_valid <= 1'b0;
    end else begin
      close_valid <= close_event;
      forced_close <= force_close && !stall && !pick_due;
      aged_close <= other_close && !pick_due && pick_aged;
      due_wait_valid <= closing && pick_due;
    end
  end

  assign empty = !(|busy) && !beat_hit && !(skid_valid && skid_hit) && !close_valid;

  // RANGE
  // Open windows and the hits at the input are checked against the merge's last passed time,
  // which the merge then holds until they close.
  logic [N+1:0] behind;

  for (genvar s = 0; s < N; s++) begin : g_behind
    ctp_range_lag u_lag (
      .pass_top (pass_top),
      .held     (busy[s]),
      .held_top (slot_open_time[s][19:15]),
      .behind   (behind[s])
    );
  end

  ctp_range_lag u_lag_beat (
    .pass_top (pass_top),
    .held     (beat_hit),
    .held_top (beat_time[19:15]),
    .behind   (behind[N])
  );

  ctp_range_lag u_lag_skid (
    .pass_top (pass_top),
    .held     (skid_valid && skid_hit),
    .held_top (skid_time[19:15]),
    .behind   (behind[N + 1])
  );

  assign lagging = |behind;

endmodule

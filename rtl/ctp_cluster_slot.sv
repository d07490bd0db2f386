// One cluster slot holding a crystal's open window and its sorted photon list.
module ctp_cluster_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat that follows the one in process
  input  logic [19:0]  next_time,
  input  logic [3:0]   next_crystal,

  // beat in process
  input  logic [3:0]   beat_crystal,
  input  logic [19:0]  beat_time,
  input  logic [19:0]  beat_due_time,
  input  logic [5:0]   beat_tot,

  // flags of a window opened by the beat in process, against the next beat
  input  logic         open_same_crystal,
  input  logic         open_earlier,
  input  logic         open_no_later,
  input  logic         open_in_window,
  input  logic         open_due,
  input  logic [8:0]   open_offset,

  // control from the arbiter
  input  logic         repeat_beat,   // beat in process stays for another cycle
  input  logic         open_target,   // slot takes the beat if it opens a window
  input  logic         do_open,
  input  logic         do_insert,
  input  logic         do_count,
  input  logic         do_free,
  input  logic [7:0]   hits_sum,
  input  logic [13:0]  energy_sum,
  input  logic [8:0]   photons_needed,  // one-hot on the photon count
  input  logic [15:0]  age_limit,

  // state for the arbiter
  output logic         busy,
  output logic         live,
  output logic         enough,
  output logic         same_crystal,
  output logic         earlier,
  output logic         no_later,
  output logic         in_window,
  output logic         due,
  output logic         aged,
  output logic [7:0]   due_cycles,

  // window contents
  output logic [3:0]   crystal,
  output logic [19:0]  open_time,
  output logic [7:0]   filled,
  output logic [71:0]  offsets,
  output logic [47:0]  tots,
  output logic [7:0]   hits,
  output logic [13:0]  energy
);

  logic [19:0] due_time;
  logic [8:0]  offset;
  logic [8:0]  entry_offset [8];
  logic [5:0]  entry_tot [8];
  logic [15:0] age;

  // FLAGS FOR THE NEXT BEAT
  logic        next_same_crystal;
  logic        next_earlier;
  logic        next_no_later;
  logic        next_in_window;
  logic        next_due;
  logic [8:0]  next_offset;

  ctp_cluster_flags u_flags (
    .beat_time    (next_time),
    .beat_crystal (next_crystal),
    .open_time    (open_time),
    .due_time     (due_time),
    .crystal      (crystal),
    .same_crystal (next_same_crystal),
    .earlier      (next_earlier),
    .no_later     (next_no_later),
    .in_window    (next_in_window),
    .due          (next_due),
    .offset       (next_offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_crystal <= 1'b0;
      earlier <= 1'b0;
      no_later <= 1'b0;
      in_window <= 1'b0;
      due <= 1'b0;
      offset <= '0;
    end else if (!repeat_beat) begin
      if (open_target) begin
        same_crystal <= open_same_crystal;
        earlier <= open_earlier;
        no_later <= open_no_later;
        in_window <= open_in_window;
        due <= open_due;
        offset <= open_offset;
      end else begin
        same_crystal <= next_same_crystal;
        earlier <= next_earlier;
        no_later <= next_no_later;
        in_window <= next_in_window;
        due <= next_due;
        offset <= next_offset;
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= do_open || (busy && !do_free);
    end
  end

  // A window that ended below the photon threshold is no longer live.
  assign enough = |({filled, 1'b1} & photons_needed);
  assign live = busy && !(!earlier && !in_window && !enough);

  // AGE AND DUE WAIT
  // The gate is open during reset, because a two-state simulator starts with
  // the reset already low and its flops take the reset only on a clock edge.
  logic clk_age;
  logic age_load;

  assign age_load = do_open || busy || !rst_n;

  ctp_clock_gate u_cg_age (
    .clk         (clk),
    .enable      (age_load),
    .test_enable (scan_en),
    .gclk        (clk_age)
  );

  always_ff @(posedge clk_age or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      aged <= 1'b0;
      due_cycles <= '0;
    end else if (do_open) begin
      age <= '0;
      aged <= 1'b0;
      due_cycles <= '0;
    end else begin
      if (age != 16'hffff) begin
        age <= age + 16'd1;
      end
      if (age_limit != '0 && age == age_limit) begin
        aged <= 1'b1;
      end
      if (due && due_cycles != 8'hff) begin
        due_cycles <= due_cycles + 8'd1;
      end
    end
  end

  // GATED CLOCKS
  logic clk_open;
  logic clk_list;
  logic clk_count;

  ctp_clock_gate u_cg_open (
    .clk         (clk),
    .enable      (do_open),
    .test_enable (scan_en),
    .gclk        (clk_open)
  );

  ctp_clock_gate u_cg_list (
    .clk         (clk),
    .enable      (do_open || do_insert),
    .test_enable (scan_en),
    .gclk        (clk_list)
  );

  ctp_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (do_open || do_insert || do_count),
    .test_enable (scan_en),
    .gclk        (clk_count)
  );

  // WINDOW IDENTITY
  always_ff @(posedge clk_open) begin
    crystal <= beat_crystal;
    open_time <= beat_time;
    due_time <= beat_due_time;
  end

  // SORTED LIST
  // An entry takes the new photon at the first place that is empty or holds a
  // later photon, and every later entry moves up by one. Equal offsets keep
  // arrival order.
  logic [7:0] place;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      place[k] = !filled[k] || entry_offset[k] > offset;
    end
  end

  always_ff @(posedge clk_list) begin
    if (do_open) begin
      filled <= 8'h01;
    end else begin
      filled <= {filled[6:0], 1'b1};
    end
  end

  always_ff @(posedge clk_list) begin
    if (do_open) begin
      entry_offset[0] <= '0;
      entry_tot[0] <= beat_tot;
    end else if (place[0]) begin
      entry_offset[0] <= offset;
      entry_tot[0] <= beat_tot;
    end
  end

  for (genvar k = 1; k < 8; k++) begin : g_entry
    always_ff @(posedge clk_list) begin
      if (place[k - 1]) begin
        entry_offset[k] <= entry_offset[k - 1];
        entry_tot[k] <= entry_tot[k - 1];
      end else if (place[k]) begin
        entry_offset[k] <= offset;
        entry_tot[k] <= beat_tot;
      end
    end

    assign offsets[9 * k +: 9] = entry_offset[k];
    assign tots[6 * k +: 6] = entry_tot[k];
  end

  assign offsets[8:0] = entry_offset[0];
  assign tots[5:0] = entry_tot[0];

  // HITS AND ENERGY
  always_ff @(posedge clk_count) begin
    if (do_open) begin
      hits <= 8'd1;
      energy <= {8'd0, beat_tot};
    end else begin
      hits <= hits_sum;
      energy <= energy_sum;
    end
  end

endmodule

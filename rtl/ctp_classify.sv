// Prompt count, rise class, energy bin and table address of a closed window.
module ctp_classify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cycle_count,     // free-running stamp counter

  // CLOSE STREAM
  input  logic        close_valid,
  input  logic [3:0]  close_crystal,
  input  logic [17:0] close_time,
  input  logic [3:0]  close_ranks,
  input  logic [71:0] close_d,
  input  logic [47:0] close_tot,
  input  logic [7:0]  close_hits,
  input  logic [13:0] close_energy,
  input  logic [1:0]  close_reason,

  // CONFIGURATION
  input  logic [8:0]  prompt_window,
  input  logic [8:0]  class_t1,
  input  logic [8:0]  class_t2,
  input  logic [8:0]  class_t3,
  input  logic [2:0]  rise_from,
  input  logic [2:0]  rise_to,
  input  logic [13:0] energy_t1,
  input  logic [13:0] energy_t2,
  input  logic [13:0] energy_t3,

  // CLASSIFIED STREAM
  output logic        cls_valid,
  output logic [7:0]  cls_addr,
  output logic [3:0]  cls_crystal,
  output logic [1:0]  cls_class,
  output logic [1:0]  cls_energy_bin,
  output logic [3:0]  cls_prompt,
  output logic [17:0] cls_time,
  output logic [3:0]  cls_ranks,
  output logic [71:0] cls_d,
  output logic [47:0] cls_tot,
  output logic [7:0]  cls_hits,
  output logic [13:0] cls_energy,
  output logic [1:0]  cls_reason,
  output logic [7:0]  cls_stamp,
  output logic        empty
);

  // STAGE 1: COMPARES AND RISE TIME

  logic [7:0]        prompt_hit;
  logic [8:0]        rise_to_time;
  logic [8:0]        rise_from_time;
  logic              rise_present;
  logic signed [9:0] rise;
  logic [2:0]        energy_above;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      prompt_hit[k] = (4'(k) < close_ranks) && (close_d[9*k +: 9] <= prompt_window);
    end
  end

  assign rise_to_time = close_d[9*rise_to +: 9];
  assign rise_from_time = close_d[9*rise_from +: 9];
  assign rise_present = ({1'b0, rise_to} < close_ranks) && ({1'b0, rise_from} < close_ranks);

  // An absent rank reads as the slowest rise. Ranks given in reverse
  // order give a negative rise, which falls in class 0.
  always_comb begin
    if (rise_present) begin
      rise = $signed({1'b0, rise_to_time}) - $signed({1'b0, rise_from_time});
    end else begin
      rise = 10'sd511;
    end
  end

  assign energy_above[0] = close_energy > energy_t1;
  assign energy_above[1] = close_energy > energy_t2;
  assign energy_above[2] = close_energy > energy_t3;

  logic              stage1_valid_reg;
  logic              stage1_clk;
  logic [7:0]        prompt_hit_reg;
  logic signed [9:0] rise_reg;
  logic [2:0]        energy_above_reg;
  logic [3:0]        crystal1_reg;
  logic [17:0]       time1_reg;
  logic [3:0]        ranks1_reg;
  logic [71:0]       d1_reg;
  logic [47:0]       tot1_reg;
  logic [7:0]        hits1_reg;
  logic [13:0]       energy1_reg;
  logic [1:0]        reason1_reg;
  logic [7:0]        stamp1_reg;

  ctp_clock_gate u_cg_stage1 (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_reg <= 1'b0;
    end else begin
      stage1_valid_reg <= close_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    prompt_hit_reg <= prompt_hit;
    rise_reg <= rise;
    energy_above_reg <= energy_above;
    crystal1_reg <= close_crystal;
    time1_reg <= close_time;
    ranks1_reg <= close_ranks;
    d1_reg <= close_d;
    tot1_reg <= close_tot;
    hits1_reg <= close_hits;
    energy1_reg <= close_energy;
    reason1_reg <= close_reason;
    stamp1_reg <= cycle_count;
  end

  // STAGE 2: COUNTS, CLASS AND BIN

  logic [3:0] prompt_count;
  logic [1:0] rise_class;
  logic [1:0] energy_bin;

  always_comb begin
    prompt_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      prompt_count = prompt_count + {3'd0, prompt_hit_reg[k]};
    end
  end

  logic [2:0] rise_above;

  assign rise_above[0] = rise_reg > $signed({1'b0, class_t1});
  assign rise_above[1] = rise_reg > $signed({1'b0, class_t2});
  assign rise_above[2] = rise_reg > $signed({1'b0, class_t3});

  assign rise_class = {1'b0, rise_above[0]} + {1'b0, rise_above[1]} + {1'b0, rise_above[2]};
  assign energy_bin = {1'b0, energy_above_reg[0]} + {1'b0, energy_above_reg[1]} + {1'b0, energy_above_reg[2]};

  logic stage2_valid_reg;
  logic stage2_clk;

  ctp_clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (stage1_valid_reg),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_reg <= 1'b0;
    end else begin
      stage2_valid_reg <= stage1_valid_reg;
    end
  end

  always_ff @(posedge stage2_clk) begin
    cls_prompt <= prompt_count;
    cls_class <= rise_class;
    cls_energy_bin <= energy_bin;
    cls_crystal <= crystal1_reg;
    cls_time <= time1_reg;
    cls_ranks <= ranks1_reg;
    cls_d <= d1_reg;
    cls_tot <= tot1_reg;
    cls_hits <= hits1_reg;
    cls_energy <= energy1_reg;
    cls_reason <= reason1_reg;
    cls_stamp <= stamp1_reg;
  end

  // OUTPUTS

  assign cls_valid = stage2_valid_reg;
  assign cls_addr = {cls_crystal, cls_class, cls_energy_bin};
  assign empty = !close_valid && !stage1_valid_reg && !stage2_valid_reg;

endmodule

// Corrected event time from the walk and weight tables, and the event word.
module ctp_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [7:0]  cycle_count,     // stamp counter for the classifier

  // CLASSIFIED STREAM
  input  logic        cls_valid,
  input  logic [7:0]  cls_addr,
  input  logic [3:0]  cls_crystal,
  input  logic [1:0]  cls_class,
  input  logic [1:0]  cls_energy_bin,
  input  logic [3:0]  cls_prompt,
  input  logic [17:0] cls_time,
  input  logic [3:0]  cls_ranks,
  input  logic [71:0] cls_d,
  input  logic [47:0] cls_tot,
  input  logic [7:0]  cls_hits,
  input  logic [13:0] cls_energy,
  input  logic [1:0]  cls_reason,
  input  logic [7:0]  cls_stamp,
  input  logic [17:0] temp_term,

  // TABLE ACCESS
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_sel,         // 0 walk, 1 weight
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,

  // EVENTS
  output logic        event_valid,
  output logic [63:0] event_word,
  output logic        lat_valid,
  output logic [7:0]  lat_cycles,
  output logic        empty
);

  localparam int FETCH = 0;     // table read in the macros
  localparam int TABLE = 1;     // table words at the macro pins
  localparam int CORR = 2;      // walk-corrected rank times, weight sum
  localparam int WEIGHT = 3;    // weighted rank times, normalized weight sum
  localparam int SUM1 = 4;
  localparam int SUM2 = 5;
  localparam int SUM3 = 6;
  localparam int RECIP = 7;     // reciprocal complete
  localparam int PARTIAL = 8;   // partial products of P * r
  localparam int PRODUCT = 9;
  localparam int EVENT = 10;
  localparam int STAGES = 11;

  // CYCLE STAMP

  logic [7:0] cycle_count_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_reg <= 8'd0;
    end else begin
      cycle_count_reg <= cycle_count_reg + 8'd1;
    end
  end

  assign cycle_count = cycle_count_reg;

  // TABLE ACCESS CONTROL
  // Requests arrive only while the pipeline is empty, so the access simply
  // takes the macro port and the table word registers for three cycles.

  logic        access_reg;
  logic        access_wait_reg;
  logic        access_done_reg;
  logic        access_write_reg;
  logic        access_sel_reg;
  logic [8:0]  access_addr_reg;
  logic [31:0] access_wdata_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_reg <= 1'b0;
      access_wait_reg <= 1'b0;
      access_done_reg <= 1'b0;
    end else begin
      access_reg <= tbl_req;
      access_wait_reg <= access_reg;
      access_done_reg <= access_wait_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      access_write_reg <= tbl_write;
      access_sel_reg <= tbl_sel;
      access_addr_reg <= tbl_addr;
      access_wdata_reg <= tbl_wdata;
    end
  end

  // STAGE VALIDS AND CLOCK GATES

  logic [STAGES-1:0] valid_reg;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg <= '0;
    end else begin
      valid_reg <= {valid_reg[STAGES-2:0], cls_valid};
    end
  end

  always_comb begin
    stage_enable = {valid_reg[STAGES-2:0], cls_valid};
    stage_enable[TABLE] = valid_reg[FETCH] || access_wait_reg;
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_gate
    ctp_clock_gate u_cg (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // TABLE MACROS

  logic        walk_enable;
  logic        weight_enable;
  logic [7:0]  table_addr;
  logic [63:0] weight_mask;
  logic [31:0] walk_rdata;
  logic [63:0] weight_rdata;

  assign walk_enable = cls_valid || (access_reg && !access_sel_reg);
  assign weight_enable = cls_valid || (access_reg && access_sel_reg);
  assign table_addr = access_reg ? access_addr_reg[7:0] : cls_addr;
  assign weight_mask = access_addr_reg[8] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ctp_sram_1p_256x32 u_walk_table (
    .clk    (clk),
    .enable (walk_enable),
    .write  (access_reg && access_write_reg),
    .addr   (table_addr),
    .wdata  (access_wdata_reg),
    .mask   ({32{1'b1}}),
    .rdata  (walk_rdata)
  );

  ctp_sram_1p_256x64 u_weight_table (
    .clk    (clk),
    .enable (weight_enable),
    .write  (access_reg && access_write_reg),
    .addr   (table_addr),
    .wdata  ({access_wdata_reg, access_wdata_reg}),
    .mask   (weight_mask),
    .rdata  (weight_rdata)
  );

  // FETCH STAGE
  // Fields that only return in the event word travel as one side word:
  // crystal, class, energy bin, energy, hits, ranks - 1, prompt count, reason.

  localparam int SIDE_BITS = 39;

  logic [SIDE_BITS-1:0] side;
  logic [17:0]          base_time;

  assign side = {cls_crystal, cls_class, cls_energy_bin, cls_energy, cls_hits,
                 3'(cls_ranks - 4'd1), cls_prompt, cls_reason};
  assign base_time = cls_time - temp_term;

  logic [SIDE_BITS-1:0] side_fetch_reg;
  logic [17:0]          time_fetch_reg;
  logic [7:0]           stamp_fetch_reg;
  logic [3:0]           ranks_fetch_reg;
  logic [71:0]          d_fetch_reg;
  logic [47:0]          tot_fetch_reg;

  always_ff @(posedge stage_clk[FETCH]) begin
    side_fetch_reg <= side;
    time_fetch_reg <= base_time;
    stamp_fetch_reg <= cls_stamp;
    ranks_fetch_reg <= cls_ranks;
    d_fetch_reg <= cls_d;
    tot_fetch_reg <= cls_tot;
  end

  // TABLE STAGE

  logic [31:0]          walk_reg;
  logic [63:0]          weight_reg;
  logic [SIDE_BITS-1:0] side_table_reg;
  logic [17:0]          time_table_reg;
  logic [7:0]           stamp_table_reg;
  logic [3:0]           ranks_table_reg;
  logic [71:0]          d_table_reg;
  logic [47:0]          tot_table_reg;

  always_ff @(posedge stage_clk[TABLE]) begin
    walk_reg <= walk_rdata;
    weight_reg <= weight_rdata;
    side_table_reg <= side_fetch_reg;
    time_table_reg <= time_fetch_reg;
    stamp_table_reg <= stamp_fetch_reg;
    ranks_table_reg <= ranks_fetch_reg;
    d_table_reg <= d_fetch_reg;
    tot_table_reg <= tot_fetch_reg;
  end

  assign tbl_done = access_done_reg;
  assign tbl_rdata = !access_sel_reg ? walk_reg :
                     access_addr_reg[8] ? weight_reg[63:32] : weight_reg[31:0];

  // CORRECTION STAGE
  // Weights of absent ranks are forced to zero, which removes those ranks
  // from both P and W.

  logic [63:0] weight_present;
  logic [10:0] weight_sum;

  always_comb begin
    weight_sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      weight_present[8*k +: 8] = (4'(k) < ranks_table_reg) ? weight_reg[8*k +: 8] : 8'd0;
      weight_sum = weight_sum + {3'd0, weight_present[8*k +: 8]};
    end
  end

  logic [255:0] lane_product;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    ctp_estimate_lane u_lane (
      .corr_clk   (stage_clk[CORR]),
      .weight_clk (stage_clk[WEIGHT]),
      .d          (d_table_reg[9*k +: 9]),
      .tot        (tot_table_reg[6*k +: 6]),
      .weight     (weight_present[8*k +: 8]),
      .offset     (walk_reg[15:0]),
      .slope      (walk_reg[31:16]),
      .product    (lane_product[32*k +: 32])
    );
  end

  logic [10:0]          weight_sum_reg;
  logic [SIDE_BITS-1:0] side_corr_reg;
  logic [17:0]          time_corr_reg;
  logic [7:0]           stamp_corr_reg;

  always_ff @(posedge stage_clk[CORR]) begin
    weight_sum_reg <= weight_sum;
    side_corr_reg <= side_table_reg;
    time_corr_reg <= time_table_reg;
    stamp_corr_reg <= stamp_table_reg;
  end

  // WEIGHT STAGE: NORMALIZATION
  // m = W << (10 - e) with e the position of the leading one. The first
  // quotient bit is set only for m = 1024, the one case with r = 4096.

  logic [3:0]  leading;
  logic [10:0] normalized;
  logic        first_bit;

  always_comb begin
    leading = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (weight_sum_reg[i]) begin
        leading = 4'(i);
      end
    end
  end

  assign normalized = weight_sum_reg << (4'd10 - leading);
  assign first_bit = normalized == 11'd1024;

  logic [10:0]          divisor_weight_reg;
  logic [10:0]          remainder_weight_reg;
  logic [12:0]          quotient_weight_reg;
  logic [4:0]           scale_weight_reg;    // {W is zero, e}
  logic [SIDE_BITS-1:0] side_weight_reg;
  logic [17:0]          time_weight_reg;
  logic [7:0]           stamp_weight_reg;

  always_ff @(posedge stage_clk[WEIGHT]) begin
    divisor_weight_reg <= normalized;
    remainder_weight_reg <= first_bit ? 11'd0 : 11'd1024;
    quotient_weight_reg <= {12'd0, first_bit};
    scale_weight_reg <= {weight_sum_reg == 11'd0, leading};
    side_weight_reg <= side_corr_reg;
    time_weight_reg <= time_corr_reg;
    stamp_weight_reg <= stamp_corr_reg;
  end

  // RECIPROCAL
  // Four stages of three quotient bits each give r = floor(2^22 / m).

  logic [10:0] divisor_chain [0:4];
  logic [10:0] remainder_chain [0:4];
  logic [12:0] quotient_chain [0:4];

  assign divisor_chain[0] = divisor_weight_reg;
  assign remainder_chain[0] = remainder_weight_reg;
  assign quotient_chain[0] = quotient_weight_reg;

  for (genvar k = 0; k < 4; k++) begin : g_divide
    ctp_estimate_divide #(
      .STEPS (3)
    ) u_divide (
      .clk           (stage_clk[SUM1 + k]),
      .divisor_in    (divisor_chain[k]),
      .remainder_in  (remainder_chain[k]),
      .quotient_in   (quotient_chain[k]),
      .divisor_out   (divisor_chain[k + 1]),
      .remainder_out (remainder_chain[k + 1]),
      .quotient_out  (quotient_chain[k + 1])
    );
  end

  // LANE SUM

  logic signed [33:0] half_sum [0:1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = 34'(signed'(lane_product[128*h +: 32]))
                  + 34'(signed'(lane_product[128*h + 32 +: 32]))
                  + 34'(signed'(lane_product[128*h + 64 +: 32]))
                  + 34'(signed'(lane_product[128*h + 96 +: 32]));
    end
  end

  logic signed [33:0]   half_sum_reg [0:1];
  logic [4:0]           scale_sum1_reg;
  logic [SIDE_BITS-1:0] side_sum1_reg;
  logic [17:0]          time_sum1_reg;
  logic [7:0]           stamp_sum1_reg;

  always_ff @(posedge stage_clk[SUM1]) begin
    half_sum_reg[0] <= half_sum[0];
    half_sum_reg[1] <= half_sum[1];
    scale_sum1_reg <= scale_weight_reg;
    side_sum1_reg <= side_weight_reg;
    time_sum1_reg <= time_weight_reg;
    stamp_sum1_reg <= stamp_weight_reg;
  end

  logic signed [34:0]   sum_sum2_reg;
  logic [4:0]           scale_sum2_reg;
  logic [SIDE_BITS-1:0] side_sum2_reg;
  logic [17:0]          time_sum2_reg;
  logic [7:0]           stamp_sum2_reg;

  always_ff @(posedge stage_clk[SUM2]) begin
    sum_sum2_reg <= 35'(half_sum_reg[0]) + 35'(half_sum_reg[1]);
    scale_sum2_reg <= scale_sum1_reg;
    side_sum2_reg <= side_sum1_reg;
    time_sum2_reg <= time_sum1_reg;
    stamp_sum2_reg <= stamp_sum1_reg;
  end

  // P waits two stages for the reciprocal.

  logic signed [34:0]   sum_sum3_reg;
  logic [4:0]           scale_sum3_reg;
  logic [SIDE_BITS-1:0] side_sum3_reg;
  logic [17:0]          time_sum3_reg;
  logic [7:0]           stamp_sum3_reg;

  always_ff @(posedge stage_clk[SUM3]) begin
    sum_sum3_reg <= sum_sum2_reg;
    scale_sum3_reg <= scale_sum2_reg;
    side_sum3_reg <= side_sum2_reg;
    time_sum3_reg <= time_sum2_reg;
    stamp_sum3_reg <= stamp_sum2_reg;
  end

  logic signed [34:0]   sum_recip_reg;
  logic [4:0]           scale_recip_reg;
  logic [SIDE_BITS-1:0] side_recip_reg;
  logic [17:0]          time_recip_reg;
  logic [7:0]           stamp_recip_reg;

  always_ff @(posedge stage_clk[RECIP]) begin
    sum_recip_reg <= sum_sum3_reg;
    scale_recip_reg <= scale_sum3_reg;
    side_recip_reg <= side_sum3_reg;
    time_recip_reg <= time_sum3_reg;
    stamp_recip_reg <= stamp_sum3_reg;
  end

  // PARTIAL PRODUCTS
  // P * r is split into four products of about 18 x 7 bits. A zero weight
  // sum gives r = 0 and so M = 0.

  logic [12:0]        recip;
  logic [17:0]        sum_low;
  logic signed [16:0] sum_high;
  logic [24:0]        partial_ll;
  logic [23:0]        partial_lh;
  logic signed [23:0] partial_hl;
  logic signed [22:0] partial_hh;

  assign recip = scale_recip_reg[4] ? 13'd0 : quotient_chain[4];
  assign sum_low = sum_recip_reg[17:0];
  assign sum_high = sum_recip_reg[34:18];
  assign partial_ll = {7'd0, sum_low} * {18'd0, recip[6:0]};
  assign partial_lh = {6'd0, sum_low} * {18'd0, recip[12:7]};
  assign partial_hl = 24'(sum_high) * $signed({17'd0, recip[6:0]});
  assign partial_hh = 23'(sum_high) * $signed({17'd0, recip[12:7]});

  logic [24:0]          partial_ll_reg;
  logic [23:0]          partial_lh_reg;
  logic signed [23:0]   partial_hl_reg;
  logic signed [22:0]   partial_hh_reg;
  logic [3:0]           scale_partial_reg;
  logic [SIDE_BITS-1:0] side_partial_reg;
  logic [17:0]          time_partial_reg;
  logic [7:0]           stamp_partial_reg;

  always_ff @(posedge stage_clk[PARTIAL]) begin
    partial_ll_reg <= partial_ll;
    partial_lh_reg <= partial_lh;
    partial_hl_reg <= partial_hl;
    partial_hh_reg <= partial_hh;
    scale_partial_reg <= scale_recip_reg[3:0];
    side_partial_reg <= side_recip_reg;
    time_partial_reg <= time_recip_reg;
    stamp_partial_reg <= stamp_recip_reg;
  end

  // PRODUCT
  // Only bits 43:16 of P * r reach the time, because M >>> 4 is taken
  // modulo 2^18 after a shift of 16 + e with e at most 10.

  logic [43:0] full_product;

  assign full_product = 44'(partial_ll_reg)
                      + (44'(partial_lh_reg) << 7)
                      + (44'(partial_hl_reg) << 18)
                      + (44'(partial_hh_reg) << 25);

  logic [27:0]          product_reg;
  logic [3:0]           scale_product_reg;
  logic [SIDE_BITS-1:0] side_product_reg;
  logic [17:0]          time_product_reg;
  logic [7:0]           stamp_product_reg;

  always_ff @(posedge stage_clk[PRODUCT]) begin
    product_reg <= 28'(full_product >> 16);
    scale_product_reg <= scale_partial_reg;
    side_product_reg <= side_partial_reg;
    time_product_reg <= time_partial_reg;
    stamp_product_reg <= stamp_partial_reg;
  end

  // EVENT WORD

  logic [17:0] shifted;
  logic [17:0] event_time;

  assign shifted = 18'(product_reg >> scale_product_reg);
  assign event_time = time_product_reg + shifted;

  logic [63:0] event_word_reg;
  logic [7:0]  lat_cycles_reg;

  // The latency is taken one cycle ahead, because the output FIFO writes
  // the event in the cycle after this register loads.
  always_ff @(posedge stage_clk[EVENT] or negedge rst_n) begin
    if (!rst_n) begin
      event_word_reg <= 64'd0;
      lat_cycles_reg <= 8'd0;
    end else begin
      event_word_reg <= {side_product_reg[38:31], event_time, side_product_reg[30:0], 7'd0};
      lat_cycles_reg <= cycle_count_reg - stamp_product_reg + 8'd1;
    end
  end

  assign event_valid = valid_reg[EVENT];
  assign event_word = event_word_reg;
  assign lat_valid = valid_reg[EVENT];
  assign lat_cycles = lat_cycles_reg;
  assign empty = !cls_valid && (valid_reg == '0);

endmodule

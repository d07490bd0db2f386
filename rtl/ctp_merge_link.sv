// Head queue of one link with its wrap count, alignment and timeout.
module ctp_merge_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         run_rise,
  input  logic         enable,
  input  logic [15:0]  timeout,

  // FIFO read side
  input  logic         fifo_valid,
  input  logic [31:0]  fifo_data,
  output logic         fifo_ready,

  // alignment of the first word of a run
  input  logic [19:0]  base_time,
  output logic         first_take,
  output logic [17:0]  word_time,

  // head for the selection
  input  logic         pop,
  output logic         eligible,
  output logic         head_valid,
  output logic [7:0]   head_channel,
  output logic [5:0]   head_tot,
  output logic [19:0]  head_time,
  output logic         lost
);

  logic        seen;
  logic [17:0] last_time;
  logic [1:0]  wrap;
  logic        take;
  logic [1:0]  new_wrap;
  logic [19:0] new_time;
  logic        spare_valid;
  logic [7:0]  spare_channel;
  logic [5:0]  spare_tot;
  logic [19:0] spare_time;

  assign eligible = enable && !lost;
  assign word_time = fifo_data[23:6];

  // Words of a link outside the merge are read and dropped.
  assign fifo_ready = !run || !eligible || !spare_valid;
  assign take = fifo_valid && fifo_ready && run && eligible;
  assign first_take = take && !seen;

  // EXTENDED TIME
  // The first word of a run takes the wrap count that puts it within 2^17 of
  // the base. The wrap count of the base moves by one when the 18-bit
  // difference crosses the wrap point.
  logic signed [17:0] base_delta;
  logic               base_borrow;
  logic               base_ahead;
  logic [1:0]         base_step;

  assign base_delta = word_time - base_time[17:0];
  assign base_borrow = word_time < base_time[17:0];
  assign base_ahead = base_delta >= 18'sd0;

  always_comb begin
    if (base_borrow && base_ahead) begin
      base_step = 2'd1;
    end else if (!base_borrow && !base_ahead) begin
      base_step = 2'd3;
    end else begin
      base_step = 2'd0;
    end

    if (seen) begin
      new_wrap = wrap + {1'b0, word_time < last_time};
    end else begin
      new_wrap = base_time[19:18] + base_step;
    end
  end

  assign new_time = {new_wrap, word_time};

  // The gate is open during reset, because a two-state simulator starts with
  // the reset already low and its flops take the reset only on a clock edge.
  logic clk_time;
  logic time_load;

  assign time_load = take || !rst_n;

  ctp_clock_gate u_cg_time (
    .clk         (clk),
    .enable      (time_load),
    .test_enable (scan_en),
    .gclk        (clk_time)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (!run || !eligible) begin
      seen <= 1'b0;
    end else if (take) begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_time or negedge rst_n) begin
    if (!rst_n) begin
      last_time <= '0;
      wrap <= '0;
    end else begin
      last_time <= word_time;
      wrap <= new_wrap;
    end
  end

  // TWO-WORD QUEUE
  // fifo_ready depends on registers only, so a word may wait in the spare
  // entry while the head is not popped.
  logic clk_head;
  logic clk_spare;
  logic head_load;
  logic spare_load;

  assign head_load = pop || (!head_valid && take);
  assign spare_load = take && head_valid && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!run || !eligible) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
    end
  end

  ctp_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (clk_head)
  );

  ctp_clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (clk_spare)
  );

  always_ff @(posedge clk_head) begin
    if (spare_valid) begin
      head_channel <= spare_channel;
      head_tot <= spare_tot;
      head_time <= spare_time;
    end else begin
      head_channel <= fifo_data[31:24];
      head_tot <= fifo_data[5:0];
      head_time <= new_time;
    end
  end

  always_ff @(posedge clk_spare) begin
    spare_channel <= fifo_data[31:24];
    spare_tot <= fifo_data[5:0];
    spare_time <= new_time;
  end

  // TIMEOUT
  // The count runs while the merge waits for this link's head. Otherwise it
  // only has to be cleared, so its gate is also open while it is not zero.
  logic [15:0] idle_cycles;
  logic        clk_idle;
  logic        idle_load;

  assign idle_load = (run && eligible && !head_valid) || (idle_cycles != 16'd0) || !rst_n;

  ctp_clock_gate u_cg_idle (
    .clk         (clk),
    .enable      (idle_load),
    .test_enable (scan_en),
    .gclk        (clk_idle)
  );

  always_ff @(posedge clk_idle or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (!run || !eligible || head_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 16'hffff) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      if (run_rise) begin
        lost <= 1'b0;
      end else if (run && enable && !head_valid && timeout != '0 && idle_cycles == timeout) begin
        lost <= 1'b1;
      end
    end
  end

endmodule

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
  input  logic [22:0]  base_time,
  input  logic         base_ready,
  input  logic         base_popped,
  input  logic         merge_idle,
  output logic         first_take,
  output logic [17:0]  word_time,

  // head for the selection
  input  logic         pop,
  output logic         eligible,
  output logic         head_valid,
  output logic [7:0]   head_channel,
  output logic [5:0]   head_tot,
  output logic [22:0]  head_time,
  output logic [2:0]   head_epoch,
  output logic         lost
);

  logic        seen;
  logic        take;
  logic        read;
  logic        follow;
  logic [22:0] new_time;
  logic        spare_valid;
  logic [7:0]  spare_channel;
  logic [5:0]  spare_tot;
  logic [22:0] spare_time;
  logic [2:0]  spare_epoch;

  // JOIN
  // A link enabled after the first pop joins only once the merge keeps up with the links.
  // Until then its words are read and dropped, but their times are still followed.
  logic joined;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else if (!run || !enable) begin
      joined <= 1'b0;
    end else if (!base_popped || merge_idle) begin
      joined <= 1'b1;
    end
  end

  assign eligible = enable && !lost && (joined || !base_popped);
  assign word_time = fifo_data[23:6];

  // Words of a link outside the merge are read and dropped.
  assign fifo_ready = !run || !eligible || !spare_valid;
  assign read = fifo_valid && fifo_ready;
  assign take = read && run && eligible;
  assign first_take = take && !seen;

  // RECEIVER COUNT AND EPOCH
  // Every word read follows the receiver's wrap count and epoch, whether it is merged or
  // dropped. A marker carries both in its channel bits, and the writer puts one in front
  // of the first hit after every gap, so both stay right across drops and link resets.
  logic        word_marker;
  logic [17:0] last_time;
  logic [4:0]  wrap;
  logic [2:0]  epoch;
  logic [4:0]  word_wrap;
  logic [2:0]  word_epoch;

  assign word_marker = (fifo_data[5:0] == 6'd0);
  assign word_wrap = word_marker ? fifo_data[28:24] : wrap + {4'd0, word_time < last_time};
  assign word_epoch = word_marker ? fifo_data[31:29] : epoch;

  // The gate is open during reset, because a two-state simulator starts with
  // the reset already low and its flops take the reset only on a clock edge.
  logic clk_wrap;

  ctp_clock_gate u_cg_wrap (
    .clk         (clk),
    .enable      (read || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_wrap)
  );

  always_ff @(posedge clk_wrap or negedge rst_n) begin
    if (!rst_n) begin
      last_time <= '0;
      wrap <= '0;
      epoch <= '0;
    end else begin
      last_time <= word_time;
      wrap <= word_wrap;
      epoch <= word_epoch;
    end
  end

  // ALIGNMENT
  // The first word that a link reads in a run, merged or dropped, takes the wrap count that
  // puts it within 2^17 u of the base: the run's first word before the first pop, the last
  // popped time after it, and then only while the merge keeps up. From there on the merge's
  // wrap count of the link steps by as much as the receiver's count on every word read, so
  // a link that joins later keeps its words' times whatever its backlog.
  logic        base_borrow;
  logic [17:0] base_distance;
  logic        base_ahead;
  logic [4:0]  base_wrap;
  logic [4:0]  aligned_wrap;
  logic [4:0]  merge_wrap;
  logic [4:0]  new_wrap;

  assign base_distance = word_time - base_time[17:0];
  assign base_borrow = word_time < base_time[17:0];
  assign base_ahead = !base_distance[17];
  assign base_wrap = base_time[22:18];

  always_comb begin
    if (base_borrow && base_ahead) begin
      aligned_wrap = base_wrap + 5'd1;
    end else if (!base_borrow && !base_ahead) begin
      aligned_wrap = base_wrap - 5'd1;
    end else begin
      aligned_wrap = base_wrap;
    end
  end

  assign new_wrap = seen ? merge_wrap + (word_wrap - wrap) : aligned_wrap;
  assign new_time = {new_wrap, word_time};
  assign follow = read && run && (seen || take || (base_ready && (!base_popped || merge_idle)));

  logic clk_merge_wrap;

  ctp_clock_gate u_cg_merge_wrap (
    .clk         (clk),
    .enable      (follow || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_merge_wrap)
  );

  always_ff @(posedge clk_merge_wrap or negedge rst_n) begin
    if (!rst_n) begin
      merge_wrap <= '0;
    end else begin
      merge_wrap <= new_wrap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (!run) begin
      seen <= 1'b0;
    end else if (follow) begin
      seen <= 1'b1;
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
      head_epoch <= spare_epoch;
    end else begin
      head_channel <= fifo_data[31:24];
      head_tot <= fifo_data[5:0];
      head_time <= new_time;
      head_epoch <= word_epoch;
    end
  end

  always_ff @(posedge clk_spare) begin
    spare_channel <= fifo_data[31:24];
    spare_tot <= fifo_data[5:0];
    spare_time <= new_time;
    spare_epoch <= word_epoch;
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

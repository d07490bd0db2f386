// Start and acknowledge handshake with the temperature and process monitor.
module ctp_monitor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // monitor pins
  output logic        tpmon_start,
  output logic        tpmon_ack,
  input  logic        tpmon_ready,
  input  logic [11:0] tpmon_temp,
  input  logic [9:0]  tpmon_ro_count,

  // control
  input  logic [23:0] mon_interval,
  input  logic [15:0] mon_timeout,
  input  logic        mon_start,

  // result
  output logic [11:0] temp,
  output logic [9:0]  ro_count,
  output logic        result_valid,
  output logic        mon_valid,
  output logic        timed_out
);

  logic        ready_sync;
  logic        ack_reg;
  logic [23:0] interval_count;
  logic        interval_due;
  logic        request_pending;
  logic        start_allowed;
  logic        start_reg;
  logic [15:0] timeout_count;
  logic        answered;
  logic        expired;
  logic [11:0] temp_reg;
  logic [9:0]  ro_count_reg;
  logic        result_valid_reg;
  logic        mon_valid_reg;
  logic        timed_out_reg;

  // READY
  ctp_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tpmon_ready),
    .q     (ready_sync)
  );

  // ACKNOWLEDGE
  // Every high ready is acknowledged, asked for or not, because the monitor
  // has no reset and only drops ready after an acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_reg <= 1'b0;
    end else begin
      ack_reg <= ready_sync;
    end
  end

  // INTERVAL TIMER
  // The timer stands at zero while the interval is zero. Both gates are open
  // during reset, because a two-state simulator starts with the reset already
  // low and its flops take the reset only on a clock edge.
  logic interval_clk;
  logic interval_load;

  assign interval_due = (mon_interval != 24'd0) && (interval_count >= (mon_interval - 24'd1));
  assign interval_load = (mon_interval != 24'd0) || (interval_count != 24'd0) || !rst_n;

  ctp_clock_gate u_cg_interval (
    .clk         (clk),
    .enable      (interval_load),
    .test_enable (scan_en),
    .gclk        (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if ((mon_interval == 24'd0) || interval_due) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 24'd1;
    end
  end

  // CONVERSION REQUEST
  assign start_allowed = request_pending && !start_reg && !ready_sync && !ack_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (mon_start || interval_due) begin
      request_pending <= 1'b1;
    end else if (start_allowed) begin
      request_pending <= 1'b0;
    end
  end

  // CONVERSION
  // start stays high until ready is seen or the timeout expires. Ready seen
  // while no conversion is outstanding is acknowledged and its data dropped.
  assign answered = start_reg && ready_sync;
  assign expired = start_reg && !ready_sync && (timeout_count == mon_timeout);

  logic timeout_clk;
  logic timeout_load;

  assign timeout_load = start_allowed || start_reg || !rst_n;

  ctp_clock_gate u_cg_timeout (
    .clk         (clk),
    .enable      (timeout_load),
    .test_enable (scan_en),
    .gclk        (timeout_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reg <= 1'b0;
    end else if (start_allowed) begin
      start_reg <= 1'b1;
    end else if (answered || expired) begin
      start_reg <= 1'b0;
    end
  end

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (start_allowed) begin
      timeout_count <= '0;
    end else if (!answered && !expired && start_reg) begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  // RESULT
  // The data is stable from before ready rises until the acknowledge, which
  // rises on the capture edge, so it is taken as held data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      temp_reg <= '0;
      ro_count_reg <= '0;
    end else if (answered) begin
      temp_reg <= tpmon_temp;
      ro_count_reg <= tpmon_ro_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_reg <= 1'b0;
      mon_valid_reg <= 1'b0;
      timed_out_reg <= 1'b0;
    end else begin
      result_valid_reg <= answered;
      timed_out_reg <= expired;
      if (answered) begin
        mon_valid_reg <= 1'b1;
      end
    end
  end

  assign tpmon_start = start_reg;
  assign tpmon_ack = ack_reg;
  assign temp = temp_reg;
  assign ro_count = ro_count_reg;
  assign result_valid = result_valid_reg;
  assign mon_valid = mon_valid_reg;
  assign timed_out = timed_out_reg;

endmodule

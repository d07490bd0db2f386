// Register file, status, counters and table access for SPI requests.
module ctp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI requests
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_toggle,
  output logic [31:0] rsp_rdata,

  // control
  output logic        run,
  output logic [3:0]  link_reset,
  output logic        out_reset,
  output logic        core_reset,
  output logic [3:0]  link_enable,
  output logic        mon_start,
  output logic        irq,

  // configuration
  output logic [15:0] holdoff,
  output logic [3:0]  min_photons,
  output logic [8:0]  prompt_window,
  output logic [15:0] link_timeout,
  output logic [15:0] slot_age_limit,
  output logic [23:0] mon_interval,
  output logic [15:0] mon_timeout,
  output logic [15:0] min_skew,
  output logic [8:0]  class_t1,
  output logic [8:0]  class_t2,
  output logic [8:0]  class_t3,
  output logic [2:0]  rise_from,
  output logic [2:0]  rise_to,
  output logic [13:0] energy_t1,
  output logic [13:0] energy_t2,
  output logic [13:0] energy_t3,
  output logic [17:0] temp_term,

  // status terms
  input  logic        merge_drained,
  input  logic        cluster_empty,
  input  logic        classify_empty,
  input  logic        estimate_empty,
  input  logic [3:0]  link_lost,
  input  logic [8:0]  out_free,

  // event pulses and latencies
  input  logic [3:0]  hit_popped,
  input  logic [3:0]  dropped_hit,
  input  logic        forced_close,
  input  logic        aged_close,
  input  logic        reorder_overflow,
  input  logic        event_written,
  input  logic        lat_valid,
  input  logic [7:0]  lat_cycles,
  input  logic        due_wait_valid,
  input  logic [7:0]  due_wait,

  // monitor results
  input  logic [11:0] mon_temp,
  input  logic [9:0]  mon_ro_count,
  input  logic        mon_result_valid,
  input  logic        mon_valid,
  input  logic        mon_timed_out,

  // table access
  output logic        merge_tbl_req,
  output logic        estimate_tbl_req,
  output logic        tbl_write,
  output logic        tbl_sel,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        merge_tbl_done,
  input  logic [31:0] merge_tbl_rdata,
  input  logic        estimate_tbl_done,
  input  logic [31:0] estimate_tbl_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h43545031;

  localparam logic [5:0] INDEX_ID             = 6'h00;
  localparam logic [5:0] INDEX_CTRL           = 6'h01;
  localparam logic [5:0] INDEX_STATUS         = 6'h02;
  localparam logic [5:0] INDEX_IRQ_MASK       = 6'h03;
  localparam logic [5:0] INDEX_HOLDOFF        = 6'h04;
  localparam logic [5:0] INDEX_MIN_PHOTONS    = 6'h05;
  localparam logic [5:0] INDEX_PROMPT_WINDOW  = 6'h06;
  localparam logic [5:0] INDEX_LINK_TIMEOUT   = 6'h07;
  localparam logic [5:0] INDEX_SLOT_AGE_LIMIT = 6'h08;
  localparam logic [5:0] INDEX_MON_INTERVAL   = 6'h09;
  localparam logic [5:0] INDEX_MON_TIMEOUT    = 6'h0A;
  localparam logic [5:0] INDEX_MIN_SKEW       = 6'h0B;
  localparam logic [5:0] INDEX_TEMP_COEF      = 6'h0C;
  localparam logic [5:0] INDEX_TEMP_REF       = 6'h0D;
  localparam logic [5:0] INDEX_CLASS_T        = 6'h0E;
  localparam logic [5:0] INDEX_RISE_RANKS     = 6'h0F;
  localparam logic [5:0] INDEX_ENERGY_T1      = 6'h10;
  localparam logic [5:0] INDEX_ENERGY_T2      = 6'h11;
  localparam logic [5:0] INDEX_ENERGY_T3      = 6'h12;
  localparam logic [5:0] INDEX_MON_RESULT     = 6'h13;
  localparam logic [5:0] INDEX_LAT_CLOSE_MAX  = 6'h14;
  localparam logic [5:0] INDEX_LAT_DUE_MAX    = 6'h15;

  localparam int COUNTERS = 12;

  // request pipeline
  logic        req_sync;
  logic        req_seen;
  logic        request_busy;
  logic        request_new;
  logic        capture_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        decode_valid;
  logic        decode_register;
  logic [5:0]  decode_index;
  logic        decode_skew;
  logic        decode_walk;
  logic        decode_weight;
  logic        table_access;
  logic        table_allowed;
  logic        table_wait;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        table_refused_set;
  logic        reply_pending;
  logic [31:0] register_value;

  // register writes
  logic        write_register;
  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_mask;
  logic        write_holdoff;
  logic        write_min_photons;
  logic        write_prompt_window;
  logic        write_link_timeout;
  logic        write_slot_age_limit;
  logic        write_mon_interval;
  logic        write_mon_timeout;
  logic        write_min_skew;
  logic        write_temp_coef;
  logic        write_temp_ref;
  logic        write_class_t;
  logic        write_rise_ranks;
  logic        write_energy_t1;
  logic        write_energy_t2;
  logic        write_energy_t3;

  // register contents
  logic [10:0] ctrl_value;
  logic [10:1] irq_mask;
  logic [15:0] temp_coef;
  logic [11:0] temp_ref;
  logic [26:0] class_t;
  logic [5:0]  rise_ranks;
  logic        mon_start_reg;
  logic        clear_stats;
  logic        term_start;

  // status
  logic        status_idle;
  logic [3:0]  link_lost_reg;
  logic        out_fifo_empty;
  logic        table_refused_flag;
  logic        mon_timeout_flag;
  logic        reorder_overflow_flag;
  logic        dropped_hit_flag;
  logic        forced_close_flag;
  logic [11:0] status_value;
  logic        irq_reg;

  // statistics
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter_value [COUNTERS];
  logic                lat_valid_reg;
  logic [7:0]          lat_cycles_reg;
  logic                due_wait_valid_reg;
  logic [7:0]          due_wait_reg;
  logic [7:0]          lat_close_max;
  logic [7:0]          lat_due_max;

  // REQUEST CAPTURE
  ctp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // One request is served at a time. The SPI request registers stay stable
  // for at least eight SPI clocks after their toggle, which covers the capture.
  assign request_new = (req_sync != req_seen) && !request_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else if (request_new) begin
      req_seen <= req_sync;
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= request_new;
      if (request_new) begin
        request_busy <= 1'b1;
      end else if (reply_pending) begin
        request_busy <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_register <= 1'b0;
      decode_index <= '0;
      decode_skew <= 1'b0;
      decode_walk <= 1'b0;
      decode_weight <= 1'b0;
    end else begin
      decode_valid <= capture_valid;
      decode_register <= (cmd_addr[15:6] == 10'd0);
      decode_index <= cmd_addr[5:0];
      decode_skew <= (cmd_addr[15:8] == 8'h10);
      decode_walk <= (cmd_addr[15:8] == 8'h20);
      decode_weight <= (cmd_addr[15:9] == 7'h18);
    end
  end

  // WRITE ENABLES
  assign write_register = decode_valid && cmd_write && decode_register;
  assign write_ctrl = write_register && (decode_index == INDEX_CTRL);
  assign write_status = write_register && (decode_index == INDEX_STATUS);
  assign write_irq_mask = write_register && (decode_index == INDEX_IRQ_MASK);
  assign write_holdoff = write_register && (decode_index == INDEX_HOLDOFF);
  assign write_min_photons = write_register && (decode_index == INDEX_MIN_PHOTONS);
  assign write_prompt_window = write_register && (decode_index == INDEX_PROMPT_WINDOW);
  assign write_link_timeout = write_register && (decode_index == INDEX_LINK_TIMEOUT);
  assign write_slot_age_limit = write_register && (decode_index == INDEX_SLOT_AGE_LIMIT);
  assign write_mon_interval = write_register && (decode_index == INDEX_MON_INTERVAL);
  assign write_mon_timeout = write_register && (decode_index == INDEX_MON_TIMEOUT);
  assign write_min_skew = write_register && (decode_index == INDEX_MIN_SKEW);
  assign write_temp_coef = write_register && (decode_index == INDEX_TEMP_COEF);
  assign write_temp_ref = write_register && (decode_index == INDEX_TEMP_REF);
  assign write_class_t = write_register && (decode_index == INDEX_CLASS_T);
  assign write_rise_ranks = write_register && (decode_index == INDEX_RISE_RANKS);
  assign write_energy_t1 = write_register && (decode_index == INDEX_ENERGY_T1);
  assign write_energy_t2 = write_register && (decode_index == INDEX_ENERGY_T2);
  assign write_energy_t3 = write_register && (decode_index == INDEX_ENERGY_T3);

  // CONFIGURATION REGISTERS
  // cmd_wdata only changes when a request is captured, two cycles ahead of any
  // write, so the gated flops never sample data that moves on their own edge.
  ctp_regs_field #(
    .WIDTH       (11),
    .RESET_VALUE (11'h780)
  ) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_ctrl),
    .wdata   ({cmd_wdata[11:8], cmd_wdata[6:0]}),
    .value   (ctrl_value)
  );

  assign run = ctrl_value[0];
  assign link_reset = ctrl_value[4:1];
  assign out_reset = ctrl_value[5];
  assign core_reset = ctrl_value[6];
  assign link_enable = ctrl_value[10:7];

  ctp_regs_field #(
    .WIDTH       (10),
    .RESET_VALUE (10'h000)
  ) u_irq_mask (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_irq_mask),
    .wdata   (cmd_wdata[10:1]),
    .value   (irq_mask)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'd19200)
  ) u_holdoff (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_holdoff),
    .wdata   (cmd_wdata[15:0]),
    .value   (holdoff)
  );

  ctp_regs_field #(
    .WIDTH       (4),
    .RESET_VALUE (4'd3)
  ) u_min_photons (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_min_photons),
    .wdata   (cmd_wdata[3:0]),
    .value   (min_photons)
  );

  ctp_regs_field #(
    .WIDTH       (9),
    .RESET_VALUE (9'd64)
  ) u_prompt_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_prompt_window),
    .wdata   (cmd_wdata[8:0]),
    .value   (prompt_window)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_link_timeout (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_link_timeout),
    .wdata   (cmd_wdata[15:0]),
    .value   (link_timeout)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_slot_age_limit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_slot_age_limit),
    .wdata   (cmd_wdata[15:0]),
    .value   (slot_age_limit)
  );

  ctp_regs_field #(
    .WIDTH       (24),
    .RESET_VALUE (24'd0)
  ) u_mon_interval (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_mon_interval),
    .wdata   (cmd_wdata[23:0]),
    .value   (mon_interval)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'hFFFF)
  ) u_mon_timeout (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_mon_timeout),
    .wdata   (cmd_wdata[15:0]),
    .value   (mon_timeout)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_min_skew (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_min_skew),
    .wdata   (cmd_wdata[15:0]),
    .value   (min_skew)
  );

  ctp_regs_field #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_temp_coef (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_temp_coef),
    .wdata   (cmd_wdata[15:0]),
    .value   (temp_coef)
  );

  ctp_regs_field #(
    .WIDTH       (12),
    .RESET_VALUE (12'd0)
  ) u_temp_ref (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_temp_ref),
    .wdata   (cmd_wdata[11:0]),
    .value   (temp_ref)
  );

  ctp_regs_field #(
    .WIDTH       (27),
    .RESET_VALUE (27'd0)
  ) u_class_t (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_class_t),
    .wdata   (cmd_wdata[26:0]),
    .value   (class_t)
  );

  assign class_t1 = class_t[8:0];
  assign class_t2 = class_t[17:9];
  assign class_t3 = class_t[26:18];

  ctp_regs_field #(
    .WIDTH       (6),
    .RESET_VALUE (6'b011_001)
  ) u_rise_ranks (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_rise_ranks),
    .wdata   ({cmd_wdata[6:4], cmd_wdata[2:0]}),
    .value   (rise_ranks)
  );

  assign rise_from = rise_ranks[2:0];
  assign rise_to = rise_ranks[5:3];

  ctp_regs_field #(
    .WIDTH       (14),
    .RESET_VALUE (14'd0)
  ) u_energy_t1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_energy_t1),
    .wdata   (cmd_wdata[13:0]),
    .value   (energy_t1)
  );

  ctp_regs_field #(
    .WIDTH       (14),
    .RESET_VALUE (14'd0)
  ) u_energy_t2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_energy_t2),
    .wdata   (cmd_wdata[13:0]),
    .value   (energy_t2)
  );

  ctp_regs_field #(
    .WIDTH       (14),
    .RESET_VALUE (14'd0)
  ) u_energy_t3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_energy_t3),
    .wdata   (cmd_wdata[13:0]),
    .value   (energy_t3)
  );

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_start_reg <= 1'b0;
      clear_stats <= 1'b0;
      term_start <= 1'b0;
    end else begin
      mon_start_reg <= write_ctrl && cmd_wdata[16];
      clear_stats <= write_ctrl && cmd_wdata[17];
      term_start <= mon_result_valid || write_temp_coef || write_temp_ref;
    end
  end

  assign mon_start = mon_start_reg;

  // TEMPERATURE TERM
  ctp_regs_temp_term u_temp_term (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (term_start),
    .temp      (mon_temp),
    .temp_ref  (temp_ref),
    .temp_coef (temp_coef),
    .temp_term (temp_term)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
      link_lost_reg <= '0;
      out_fifo_empty <= 1'b1;
    end else begin
      status_idle <= !run && merge_drained && cluster_empty && classify_empty && estimate_empty;
      link_lost_reg <= link_lost;
      out_fifo_empty <= (out_free == 9'd256);
    end
  end

  // Sticky bits clear on a written 1. An event in the same cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_refused_flag <= 1'b0;
      mon_timeout_flag <= 1'b0;
      reorder_overflow_flag <= 1'b0;
      dropped_hit_flag <= 1'b0;
      forced_close_flag <= 1'b0;
    end else begin
      table_refused_flag <= table_refused_set || (table_refused_flag && !(write_status && cmd_wdata[5]));
      mon_timeout_flag <= mon_timed_out || (mon_timeout_flag && !(write_status && cmd_wdata[6]));
      reorder_overflow_flag <= event_pulse[10] || (reorder_overflow_flag && !(write_status && cmd_wdata[8]));
      dropped_hit_flag <= (|event_pulse[7:4]) || (dropped_hit_flag && !(write_status && cmd_wdata[9]));
      forced_close_flag <= event_pulse[8] || (forced_close_flag && !(write_status && cmd_wdata[10]));
    end
  end

  assign status_value = {
    out_fifo_empty,
    forced_close_flag,
    dropped_hit_flag,
    reorder_overflow_flag,
    mon_valid,
    mon_timeout_flag,
    table_refused_flag,
    link_lost_reg,
    status_idle
  };

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_reg <= 1'b0;
    end else begin
      irq_reg <= |(status_value[10:1] & irq_mask);
    end
  end

  assign irq = irq_reg;

  // EVENT COUNTERS
  // Counter order: hits a..d, dropped a..d, forced, aged, reorder, events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {event_written, reorder_overflow, aged_close, forced_close, dropped_hit, hit_popped};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    ctp_regs_counter u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (clear_stats),
      .count   (event_pulse[i]),
      .value   (counter_value[i])
    );
  end

  // LATENCY MAXIMA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_valid_reg <= 1'b0;
      lat_cycles_reg <= '0;
      due_wait_valid_reg <= 1'b0;
      due_wait_reg <= '0;
    end else begin
      lat_valid_reg <= lat_valid;
      lat_cycles_reg <= lat_cycles;
      due_wait_valid_reg <= due_wait_valid;
      due_wait_reg <= due_wait;
    end
  end

  logic clk_maxima;
  logic maxima_load;

  assign maxima_load = clear_stats || lat_valid_reg || due_wait_valid_reg || !rst_n;

  ctp_clock_gate u_cg_maxima (
    .clk         (clk),
    .enable      (maxima_load),
    .test_enable (scan_en),
    .gclk        (clk_maxima)
  );

  always_ff @(posedge clk_maxima or negedge rst_n) begin
    if (!rst_n) begin
      lat_close_max <= '0;
    end else if (clear_stats) begin
      lat_close_max <= '0;
    end else if (lat_valid_reg && (lat_cycles_reg > lat_close_max)) begin
      lat_close_max <= lat_cycles_reg;
    end
  end

  always_ff @(posedge clk_maxima or negedge rst_n) begin
    if (!rst_n) begin
      lat_due_max <= '0;
    end else if (clear_stats) begin
      lat_due_max <= '0;
    end else if (due_wait_valid_reg && (due_wait_reg > lat_due_max)) begin
      lat_due_max <= due_wait_reg;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    register_value = '0;
    if (decode_register) begin
      case (decode_index)
        INDEX_ID:             register_value = CHIP_ID;
        INDEX_CTRL:           register_value = {20'd0, ctrl_value[10:7], 1'b0, ctrl_value[6:0]};
        INDEX_STATUS:         register_value = {20'd0, status_value};
        INDEX_IRQ_MASK:       register_value = {21'd0, irq_mask, 1'b0};
        INDEX_HOLDOFF:        register_value = {16'd0, holdoff};
        INDEX_MIN_PHOTONS:    register_value = {28'd0, min_photons};
        INDEX_PROMPT_WINDOW:  register_value = {23'd0, prompt_window};
        INDEX_LINK_TIMEOUT:   register_value = {16'd0, link_timeout};
        INDEX_SLOT_AGE_LIMIT: register_value = {16'd0, slot_age_limit};
        INDEX_MON_INTERVAL:   register_value = {8'd0, mon_interval};
        INDEX_MON_TIMEOUT:    register_value = {16'd0, mon_timeout};
        INDEX_MIN_SKEW:       register_value = {16'd0, min_skew};
        INDEX_TEMP_COEF:      register_value = {16'd0, temp_coef};
        INDEX_TEMP_REF:       register_value = {20'd0, temp_ref};
        INDEX_CLASS_T:        register_value = {5'd0, class_t};
        INDEX_RISE_RANKS:     register_value = {25'd0, rise_ranks[5:3], 1'b0, rise_ranks[2:0]};
        INDEX_ENERGY_T1:      register_value = {18'd0, energy_t1};
        INDEX_ENERGY_T2:      register_value = {18'd0, energy_t2};
        INDEX_ENERGY_T3:      register_value = {18'd0, energy_t3};
        INDEX_MON_RESULT:     register_value = {6'd0, mon_ro_count, 4'd0, mon_temp};
        INDEX_LAT_CLOSE_MAX:  register_value = {24'd0, lat_close_max};
        INDEX_LAT_DUE_MAX:    register_value = {24'd0, lat_due_max};
        6'h18:                register_value = counter_value[0];
        6'h19:                register_value = counter_value[1];
        6'h1A:                register_value = counter_value[2];
        6'h1B:                register_value = counter_value[3];
        6'h1C:                register_value = counter_value[4];
        6'h1D:                register_value = counter_value[5];
        6'h1E:                register_value = counter_value[6];
        6'h1F:                register_value = counter_value[7];
        6'h20:                register_value = counter_value[8];
        6'h21:                register_value = counter_value[9];
        6'h22:                register_value = counter_value[10];
        6'h23:                register_value = counter_value[11];
        default:              register_value = '0;
      endcase
    end
  end

  // TABLE ACCESS
  // Tables are reached only while acquisition is idle. A core reset is also
  // refused, because the table owners would never answer from reset.
  assign table_access = decode_skew || decode_walk || decode_weight;
  assign table_allowed = status_idle && !core_reset;
  assign table_refused_set = decode_valid && table_access && !table_allowed;
  assign table_done = table_wait && (decode_skew ? merge_tbl_done : estimate_tbl_done);
  assign table_rdata = decode_skew ? merge_tbl_rdata : estimate_tbl_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_tbl_req <= 1'b0;
      estimate_tbl_req <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      merge_tbl_req <= decode_valid && decode_skew && table_allowed;
      estimate_tbl_req <= decode_valid && (decode_walk || decode_weight) && table_allowed;
      if (decode_valid && table_access && table_allowed) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  // Request fields stay stable in the capture registers until the reply.
  assign tbl_write = cmd_write;
  assign tbl_sel = decode_weight;
  assign tbl_addr = cmd_addr[8:0];
  assign tbl_wdata = cmd_wdata;

  // REPLY
  // Read data is held one cycle before the reply toggle moves.
  logic clk_reply;
  logic reply_load;

  assign reply_load = decode_valid || table_wait || !rst_n;

  ctp_clock_gate u_cg_reply (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gclk        (clk_reply)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_pending <= 1'b0;
    end else begin
      reply_pending <= (decode_valid && !(table_access && table_allowed)) || table_done;
    end
  end

  always_ff @(posedge clk_reply or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else if (decode_valid && !table_access) begin
      rsp_rdata <= cmd_write ? 32'd0 : register_value;
    end else if (table_refused_set) begin
      rsp_rdata <= '0;
    end else if (table_done) begin
      rsp_rdata <= cmd_write ? 32'd0 : table_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (reply_pending) begin
      rsp_toggle <= req_seen;
    end
  end

endmodule

module tpmon (
  input  logic        start,
  input  logic        ack,
  output logic        ready,
  output logic [11:0] temp,
  output logic [9:0]  ro_count
);

  timeunit 1ns;
  timeprecision 1ps;

  import ctp_tb_monitor_pkg::*;

  bit converting = 1'b0;

  function automatic void flag(string text);
    protocol_errors++;
    last_error = text;
  endfunction

  initial begin
    ready    = 1'b0;
    temp     = 12'h000;
    ro_count = 10'h000;
    wait (configured);
    temp     = ready_at_power_up ? temperature : 12'h000;
    ro_count = ready_at_power_up ? ring_count : 10'h000;
    ready    = ready_at_power_up;
    if (ready_at_power_up) begin
      state = MON_READY;
      last_temperature = temperature;
    end
  end

  // HANDSHAKE CHECKS
  // The interface may raise start only with ready and ack both low, and
  // may raise ack only while ready is high. A ready that rose unasked less
  // than two core periods before start has not yet passed the synchronizer.
  realtime ready_rise = 0;

  always @(posedge ready)
    ready_rise = $realtime;

  always @(posedge start) begin
    if ((ready === 1'b1 && $realtime - ready_rise >= ready_seen_ns) || ack === 1'b1)
      flag($sformatf("start rose with ready=%b ack=%b at %0t", ready, ack, $time));
  end

  always @(posedge ack) begin
    if (ready !== 1'b1)
      flag($sformatf("ack rose with ready low at %0t", $time));
  end

  // CONVERSION
  always @(posedge start)
    start_edges++;

  always @(posedge start) begin
    if (!converting && ready !== 1'b1) begin
      converting = 1'b1;
      starts_seen++;
      state = MON_CONVERTING;
      fork
        convert();
      join_none
    end
  end

  task automatic convert();
    bit [11:0] value;
    bit [9:0]  count;
    ro_count = 10'($urandom);
    temp     = 12'($urandom);
    #(convert_ns);
    if (never_answer) begin
      converting = 1'b0;
      state = MON_IDLE;
      return;
    end
    value = temperature;
    count = ring_count;
    temp = value;
    ro_count = count;
    #(setup_ns);
    if (answer_on_start) begin
      int unsigned edges = start_edges;
      wait (start_edges != edges || !answer_on_start);
      #(answer_delay_ns);
    end
    ready = 1'b1;
    state = (ack === 1'b1) ? MON_ACKED : MON_READY;
    answers_given++;
    last_temperature = value;
    converting = 1'b0;
  endtask

  // RELEASE
  // Ready drops a while after ack is seen, and only then is the data
  // disturbed.
  always @(posedge ack) begin
    if (ready === 1'b1) begin
      acks_seen++;
      state = MON_ACKED;
      #(release_ns);
      ready = 1'b0;
      state = (ack === 1'b1) ? MON_RELEASED : MON_IDLE;
      #1;
      temp = 12'($urandom);
      ro_count = 10'($urandom);
    end
  end

  always @(negedge ack) begin
    if (state == MON_RELEASED)
      state = converting ? MON_CONVERTING : MON_IDLE;
  end

  always @(negedge ready) begin
    if (ack === 1'b1)
      state = MON_RELEASED;
  end

endmodule

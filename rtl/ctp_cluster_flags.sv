// Position of a beat time against one window's opening and due times.
module ctp_cluster_flags (
  input  logic [19:0] beat_time,
  input  logic [3:0]  beat_crystal,
  input  logic [19:0] open_time,
  input  logic [19:0] due_time,
  input  logic [3:0]  crystal,
  output logic        same_crystal,
  output logic        earlier,     // beat_time < open_time
  output logic        no_later,    // beat_time <= open_time
  output logic        in_window,   // 0 <= offset < 320
  output logic        due,         // offset >= 320 + HOLDOFF
  output logic [8:0]  offset
);

  logic [19:0] delta;
  logic signed [19:0] due_delta;

  assign delta = beat_time - open_time;
  assign due_delta = beat_time - due_time;

  assign same_crystal = beat_crystal == crystal;
  assign earlier = delta[19];
  assign no_later = delta[19] || delta == '0;

  // 320 is 0x140, so the low nine bits stay below it unless bit 8 and bit 7 or 6 are set
  assign in_window = !delta[19] && delta[18:9] == '0 && !(delta[8] && (delta[7] || delta[6]));
  assign due = !delta[19] && due_delta >= 20'sd0;
  assign offset = delta[8:0];

endmodule

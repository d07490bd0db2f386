// Temperature and process monitor macro, supplied by the analog team as a black box.
module tpmon (
  input  logic        start,
  input  logic        ack,
  output logic        ready,
  output logic [11:0] temp,
  output logic [9:0]  ro_count
);
endmodule

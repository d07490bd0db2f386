// Flags a held time that lies more than 2^17 u behind the last passed time.
module ctp_range_lag (
  input  logic [4:0] pass_top,  // last passed time, bits 19:15
  input  logic       held,
  input  logic [4:0] held_top,  // held time, bits 19:15
  output logic       behind
);

  logic [4:0] distance;

  // The top bits are exact to within one step of 2^15 u, so a distance of 5 to 15 steps
  // means more than 2^17 u and less than 2^19 u behind. Times ahead give 16 to 31.
  assign distance = pass_top - held_top;
  assign behind = held && !distance[4] && distance[3:0] >= 4'd5;

endmodule

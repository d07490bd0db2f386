`timescale 1ns / 1ps

// Simulation models of the cells that the Liberty views leave without a function.

// CLOCK GATE
// The enable latch is open while CLK is low, and SCE forces it open in shift.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// LOCKUP LATCH
// The latch updates in the nonblocking region like the flops, so that a flop clocked on
// the edge that opens it still takes its old value, as in silicon.
module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D, GATE_N, RESET_B;
  output Q;
  reg state;
  always @(D or GATE_N or RESET_B)
    if (!RESET_B) state <= 1'b0;
    else if (!GATE_N) state <= D;
  assign Q = state;
endmodule

// PADS
module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadAnalog (pad, padres);
  inout pad, padres;
endmodule

module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
module sg13g2_Corner; endmodule
module sg13g2_Filler200; endmodule
module sg13g2_Filler400; endmodule
module sg13g2_Filler1000; endmodule
module sg13g2_Filler2000; endmodule
module sg13g2_Filler4000; endmodule
module sg13g2_Filler10000; endmodule
module bondpad_70x70 (pad);
  inout pad;
endmodule

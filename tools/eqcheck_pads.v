// Pad cells as their Liberty functions, so that constants on the ports reach the logic.
module eqcheck_pad_in (input pad, output p2c);
  assign p2c = pad;
endmodule

module eqcheck_pad_out (input c2p, output pad);
  assign pad = c2p;
endmodule

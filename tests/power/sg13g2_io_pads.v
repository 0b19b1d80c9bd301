// Pad models by Liberty direction

// The kit's pad models declare every pad pin inout, which Verilator rejects on a top-level input.
// These follow the Liberty pins instead: pad is an input of IOPadIn and an output of the others.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut4mA (
  input  wire c2p,
  input  wire c2p_en,
  output wire pad
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

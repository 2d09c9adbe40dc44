// ---------------------------------------------------------------------------
// sg13g2_pads.sv   Behavioural pad cells for chip-level Verilator runs
// ---------------------------------------------------------------------------

// The kit's pad models drive their pads as inout ports, which Verilator
// refuses on a top-level input, so these pass the signal straight through.
module sg13g2_IOPadIn (
  output logic p2c,
  input  logic pad
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output logic pad,
  input  logic c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

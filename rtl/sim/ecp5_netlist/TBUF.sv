// Yosys tristate buffer, left in the netlist for the pins nextpnr merges into their I/O cells
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output wire  Y
);

  assign Y = E ? A : 1'bz;

endmodule

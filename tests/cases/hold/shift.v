// Shift register for the hold check's flow test
module shift (
  input  wire clk,
  input  wire d,
  output wire q
);
  reg [255:0] stages;

  always @(posedge clk) stages <= {stages[254:0], d};

  assign q = stages[255];
endmodule

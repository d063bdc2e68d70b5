// ECP5 16 x 4 distributed RAM simulation model: write on WCK, read asynchronous
module TRELLIS_DPR16X4 #(
  parameter logic [63:0] INITVAL = 64'h0,
  parameter              WCKMUX  = "WCK",
  parameter              WREMUX  = "WRE"
) (
  input  logic [3:0] DI,
  input  logic [3:0] WAD,
  input  logic       WRE,
  input  logic       WCK,
  input  logic [3:0] RAD,
  output logic [3:0] DO
);

  logic [3:0] memory [16];
  logic       clock, enable;

  initial for (int word = 0; word < 16; word++) memory[word] = INITVAL[4 * word +: 4];

  assign clock  = (WCKMUX == "INV") ? ~WCK : WCK;
  assign enable = (WREMUX == "1") ? 1'b1 : (WREMUX == "INV") ? ~WRE : WRE;

  always @(posedge clock) if (enable) memory[WAD] <= DI;

  assign DO = memory[RAD];

endmodule

// ECP5 two-bit carry cell simulation model
//
// Each half is a LUT4 whose output is the propagate term, and the generate term is the
// LUT2 in INIT[3:0] on B and A. Every carry cell synth_ecp5 writes has INIT 0x96AA, for which
// the generate term is A whichever LUT2 the hardware takes it from.
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter              INJECT1_0 = "YES",
  parameter              INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0,
  output logic S1,
  output logic COUT
);

  initial begin
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO") $fatal(1, "CCU2C %m: INJECT1 \"YES\" is not modelled");
  end

  logic propagate0, propagate1, generate0, generate1, carry1;

  assign propagate0 = INIT0[{D0, C0, B0, A0}];
  assign propagate1 = INIT1[{D1, C1, B1, A1}];
  assign generate0  = INIT0[{B0, A0}];
  assign generate1  = INIT1[{B1, A1}];

  assign S0     = propagate0 ^ CIN;
  assign carry1 = propagate0 ? CIN : generate0;
  assign S1     = propagate1 ^ carry1;
  assign COUT   = propagate1 ? carry1 : generate1;

endmodule

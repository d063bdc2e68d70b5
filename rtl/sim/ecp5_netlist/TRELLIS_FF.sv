// ECP5 slice flip-flop simulation model
//
// The flop starts at its REGSET value, as the device loads it at configuration, and LSR
// forces that value, asynchronously with SRMODE "ASYNC" and otherwise on the clock edge
// ahead of the clock enable.
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "CE",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  logic CLK,
  input  logic CE,
  input  logic LSR,
  input  logic DI,
  output logic Q
);

  localparam logic VALUE = (REGSET == "SET");

  logic clock, enable, reset;

  assign clock  = (CLKMUX == "INV") ? ~CLK : CLK;
  assign enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
  assign reset  = (LSRMUX == "INV") ? ~LSR : LSR;

  initial Q = VALUE;

  if (SRMODE == "ASYNC") begin : g_async
    always @(posedge clock or posedge reset) begin
      if (reset)       Q <= VALUE;
      else if (enable) Q <= DI;
    end
  end else begin : g_sync
    always @(posedge clock) begin
      if (reset)       Q <= VALUE;
      else if (enable) Q <= DI;
    end
  end

endmodule

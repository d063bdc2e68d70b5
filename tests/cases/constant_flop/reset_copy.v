// Reset copy in a role, for the floorplan's constant-input check
module reset_copy (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output reg  q
);
  reg held, d_q;

  always @(posedge clk or posedge rst)
    if (rst)
      held <= 1'b1;
    else
`ifdef CONSTANT_LOAD
      held <= 1'b0;
`else
      held <= rst;
`endif

  always @(posedge clk) begin
    d_q <= d;
    q   <= d_q & ~held;
  end
endmodule

module top (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);
  reg rst_q;

  always @(posedge clk) rst_q <= rst;

  reset_copy u_role (.clk(clk), .rst(rst_q), .d(d), .q(q));
endmodule

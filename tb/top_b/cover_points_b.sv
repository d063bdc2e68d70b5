// Cover point bound into the role for the top-level testbench

module cover_role_stream (
  input logic clk,
  input logic rst,
  input logic valid,
  input logic ready,
  input logic last
);
  import "DPI-C" function void tb_role_sent();

  always @(posedge clk) if (!rst && valid && ready && last) tb_role_sent();
endmodule

// Every hit whose last word leaves the role, for PULSE_RESET_LOST with the merge's takes that
// tb/unit/role_b/cover_points.sv reports
bind dgtz_role cover_role_stream u_cover_role_stream (
  .clk(clk), .rst(rst), .valid(event_valid), .ready(event_ready), .last(event_last)
);

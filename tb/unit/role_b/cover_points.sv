// Cover points bound into the role for the unit testbench

module cover_handover (
  input logic       clk,
  input logic       rst,
  input logic       taken,
  input logic [3:0] channel
);
  import "DPI-C" function void tb_handover(input int channel);

  always @(posedge clk) if (!rst && taken) tb_handover(int'(channel));
endmodule

// Every hit the merge takes into a queue, with its channel, for the hand-over delay
bind pulse_merge cover_handover u_cover_handover (.clk(clk), .rst(rst), .taken(write), .channel(grant_index_c));

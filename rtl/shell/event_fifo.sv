// Event FIFO from the processing domain to the system domain, 512 words of 72 bits in EBR
module event_fifo
  import dgtz_pkg::*;
(
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic [EVENT_BITS-1:0] wr_data,
  input  logic                  wr_last,
  input  logic                  wr_valid,
  output logic                  wr_ready,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic [EVENT_BITS-1:0] rd_data,
  output logic                  rd_last,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_empty
);

  localparam int DEPTH_LOG2 = 9;

  // Bits 71:65 are spare, so the word fills two 512 x 36 blocks
  logic [71:0]         fifo_wr_data, fifo_rd_data;
  logic [DEPTH_LOG2:0] rd_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEPTH_LOG2:0] wr_level;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fifo_wr_data = {7'd0, wr_last, wr_data};

  async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_ready (wr_ready),
    .wr_level (wr_level),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_ready (rd_ready),
    .rd_level (rd_level)
  );

  assign rd_data = fifo_rd_data[EVENT_BITS-1:0];
  assign rd_last = fifo_rd_data[EVENT_BITS];

  // Empty flag, registered so that the level's subtraction and zero test end here and do not
  // reach into the reset sequencer. It rises a cycle after the last word leaves, and when a
  // word arrives it falls a cycle after the pointer, together with rd_valid.
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_empty <= 1'b1;
    else        rd_empty <= (rd_level == '0);
  end

endmodule

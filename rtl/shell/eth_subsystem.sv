// Gigabit Ethernet host link: RGMII, MAC, ARP, IPv4/UDP, register server and packetizer.
// Everything runs on the system clock except the receive MAC, which runs on the PHY's
// receive clock and hands whole frames over through the receive FIFO.
module eth_subsystem
  import dgtz_pkg::*;
#(
  parameter int LEASE_CYCLES = 125_000_000
) (
  input  logic                     clk,
  input  logic                     clk_shift,
  input  logic                     rst,
  output logic                     rx_clk,

  output logic                     rgmii_txc,
  output logic                     rgmii_tx_ctl,
  output logic [3:0]               rgmii_txd,
  input  logic                     rgmii_rxc,
  input  logic                     rgmii_rx_ctl,
  input  logic [3:0]               rgmii_rxd,

  input  logic [47:0]              net_mac,
  input  logic [31:0]              net_ip,
  input  logic [15:0]              net_reg_port,
  input  logic [15:0]              net_data_port,

  output logic                     reg_req,
  output logic                     reg_write,
  output logic [REG_ADDR_BITS-1:0] reg_addr,
  output logic [REG_DATA_BITS-1:0] reg_wdata,
  input  logic                     reg_ack,
  input  logic [REG_DATA_BITS-1:0] reg_rdata,
  input  logic [1:0]               reg_status,

  input  logic                     send_valid,
  output logic                     send_ready,
  input  logic [63:0]              send_offset,
  input  logic [7:0]               send_words,
  input  logic [EVENT_BITS-1:0]    send_data,
  input  logic                     send_data_valid,
  input  logic                     send_data_last,
  output logic                     send_data_ready,
  output logic                     ack_valid,
  output logic [63:0]              ack_offset,

  output logic [31:0]              status
);

  // Pins
  logic [7:0] tx_data, rx_data;
  logic       tx_enable, rx_valid, rx_error;

  eth_rgmii_io u_io (
    .clk          (clk),
    .clk_shift    (clk_shift),
    .tx_data      (tx_data),
    .tx_enable    (tx_enable),
    .rx_clk       (rx_clk),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd)
  );

  // Receive domain, reset from the system reset
  logic rx_rst;

  reset_sync u_rx_reset (.clk(rx_clk), .rst_in(rst), .rst_out(rx_rst));

  logic       rx_fifo_valid, rx_fifo_ready, rx_dropped;
  logic [8:0] rx_fifo_data;

  eth_mac_rx u_mac_rx (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_error      (rx_error),
    .fifo_valid    (rx_fifo_valid),
    .fifo_data     (rx_fifo_data),
    .fifo_ready    (rx_fifo_ready),
    .frame_dropped (rx_dropped)
  );

  // Frames dropped before the FIFO, one pulse per frame. Starts of frames are at least
  // 84 receive cycles apart, far more than the toggle needs.
  logic frame_dropped;

  pulse_sync u_drop_sync (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_pulse (rx_dropped),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_pulse (frame_dropped)
  );

  // Receive FIFO into the system domain. It holds the frames that arrive while a
  // register request executes, seven of the largest requests.
  logic       frame_valid, frame_ready;
  logic [8:0] frame_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(9), .DEPTH_LOG2(12)) u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_valid (rx_fifo_valid),
    .wr_data  (rx_fifo_data),
    .wr_ready (rx_fifo_ready),
    .wr_level (),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_valid (frame_valid),
    .rd_data  (frame_data),
    .rd_ready (frame_ready),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Receive parser
  logic        stage_write, stage_free;
  logic [5:0]  stage_index;
  logic [63:0] stage_data;
  logic        arp_valid, request_valid, ack_seen;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port, request_sequence;
  logic [7:0]  request_opcode;
  logic [6:0]  request_count;
  logic [63:0] ack_value;
  logic        frame_good, frame_bad, frame_overflow;

  eth_rx_parser u_parser (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (frame_valid),
    .in_data          (frame_data),
    .in_ready         (frame_ready),
    .net_mac          (net_mac),
    .net_ip           (net_ip),
    .net_reg_port     (net_reg_port),
    .net_data_port    (net_data_port),
    .stage_free       (stage_free),
    .stage_write      (stage_write),
    .stage_index      (stage_index),
    .stage_data       (stage_data),
    .arp_valid        (arp_valid),
    .request_valid    (request_valid),
    .ack_seen         (ack_seen),
    .source_mac       (source_mac),
    .source_ip        (source_ip),
    .source_port      (source_port),
    .request_sequence (request_sequence),
    .request_opcode   (request_opcode),
    .request_count    (request_count),
    .ack_value        (ack_value),
    .frame_good       (frame_good),
    .frame_bad        (frame_bad),
    .frame_overflow   (frame_overflow)
  );

  // One ARP reply is held. A request arriving while it waits is dropped, and the host
  // repeats it.
  logic        arp_pending, arp_done;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            arp_pending <= 1'b0;
    else if (arp_done)  arp_pending <= 1'b0;
    else if (arp_valid) arp_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (arp_valid && !arp_pending) begin
      arp_mac <= source_mac;
      arp_ip  <= source_ip;
    end
  end

  // Register server
  logic        response_pending, response_done;
  logic [47:0] response_mac, host_mac;
  logic [31:0] response_ip, host_ip;
  logic [15:0] response_port, response_sequence, host_port;
  logic        owner_valid;
  logic [7:0]  response_opcode, read_index;
  logic [6:0]  response_count;
  logic [63:0] response_word, data_word;
  logic        host_known, executed, replayed;

  eth_reg_server #(.LEASE_CYCLES(LEASE_CYCLES)) u_reg_server (
    .clk               (clk),
    .rst               (rst),
    .stage_write       (stage_write),
    .stage_index       (stage_index),
    .stage_data        (stage_data),
    .request_valid     (request_valid),
    .source_mac        (source_mac),
    .source_ip         (source_ip),
    .source_port       (source_port),
    .request_sequence  (request_sequence),
    .request_opcode    (request_opcode),
    .request_count     (request_count),
    .stage_free        (stage_free),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .response_pending  (response_pending),
    .response_mac      (response_mac),
    .response_ip       (response_ip),
    .response_port     (response_port),
    .response_sequence (response_sequence),
    .response_opcode   (response_opcode),
    .response_count    (response_count),
    .response_done     (response_done),
    .read_index        (read_index[5:0]),
    .response_word     (response_word),
    .owner_valid       (owner_valid),
    .executed          (executed),
    .replayed          (replayed)
  );

  // Packetizer
  logic        data_pending, data_done;
  logic [63:0] data_offset;
  logic [7:0]  data_words;

  eth_packetizer u_packetizer (
    .clk             (clk),
    .rst             (rst),
    .host_known      (host_known),
    .host_mac        (host_mac),
    .host_ip         (host_ip),
    .host_port       (host_port),
    .send_valid      (send_valid),
    .send_ready      (send_ready),
    .send_offset     (send_offset),
    .send_words      (send_words),
    .send_data       (send_data),
    .send_data_valid (send_data_valid),
    .send_data_last  (send_data_last),
    .send_data_ready (send_data_ready),
    .ack_valid       (ack_valid),
    .ack_offset      (ack_offset),
    .ack_seen        (ack_seen),
    .ack_mac         (source_mac),
    .ack_ip          (source_ip),
    .ack_port        (source_port),
    .ack_value       (ack_value),
    .data_pending    (data_pending),
    .data_offset     (data_offset),
    .data_words      (data_words),
    .data_done       (data_done),
    .read_index      (read_index),
    .data_word       (data_word)
  );

  // Transmit
  logic       out_valid, out_last, out_ready;
  logic [7:0] out_data;

  eth_tx_builder u_builder (
    .clk               (clk),
    .rst               (rst),
    .net_mac           (net_mac),
    .net_ip            (net_ip),
    .net_reg_port      (net_reg_port),
    .net_data_port     (net_data_port),
    .arp_pending       (arp_pending),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_done          (arp_done),
    .response_pending  (response_pending),
    .response_mac      (response_mac),
    .response_ip       (response_ip),
    .response_port     (response_port),
    .response_sequence (response_sequence),
    .response_opcode   (response_opcode),
    .response_count    (response_count),
    .response_done     (response_done),
    .data_pending      (data_pending),
    .host_mac          (host_mac),
    .host_ip           (host_ip),
    .host_port         (host_port),
    .data_offset       (data_offset),
    .data_words        (data_words),
    .data_done         (data_done),
    .read_index        (read_index),
    .response_word     (response_word),
    .data_word         (data_word),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_ready         (out_ready)
  );

  eth_mac_tx u_mac_tx (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (out_valid),
    .in_data   (out_data),
    .in_last   (out_last),
    .in_ready  (out_ready),
    .tx_data   (tx_data),
    .tx_enable (tx_enable)
  );

  // Status counters, wrapping
  logic [7:0] good_count, bad_count, executed_count;
  logic [3:0] replay_count;
  logic       overflow_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      good_count     <= '0;
      bad_count      <= '0;
      executed_count <= '0;
      replay_count   <= '0;
      overflow_seen  <= 1'b0;
    end else begin
      if (frame_good)     good_count     <= good_count + 1'b1;
      if (executed)       executed_count <= executed_count + 1'b1;
      if (replayed)       replay_count   <= replay_count + 1'b1;
      if (frame_overflow) overflow_seen  <= 1'b1;

      // A frame dropped before the FIFO is bad and an overflow too, and it can meet a marker
      bad_count <= bad_count + 8'(frame_bad) + 8'(frame_dropped);
      if (frame_dropped) overflow_seen <= 1'b1;
    end
  end

  assign status = {owner_valid, !stage_free, overflow_seen, host_known, replay_count,
                   executed_count, bad_count, good_count};

endmodule

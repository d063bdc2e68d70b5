`timescale 1ns / 1ps

// RGMII PHY and host model: a host behind a gigabit PHY with internal receive delay.
// Frames for the board are queued and sent on the model's own receive clock. Frames
// from the board are checked (preamble, FCS, length, gap) and kept for the testbench.
// The model answers ARP for its own address, follows the data stream in order and can
// acknowledge it, and drops frames in either direction on command.
module rgmii_host #(
  parameter real         RX_PERIOD = 8.0,
  parameter logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA,
  parameter logic [31:0] HOST_IP   = 32'hC0A8_0164
) (
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd
);

  // Board addresses, set by the testbench
  logic [47:0] board_mac  = 48'h02_00_00_00_00_01;
  logic [31:0] board_ip   = 32'hC0A8_010A;
  logic [15:0] reg_port   = 16'd5000;
  logic [15:0] data_port  = 16'd5001;
  logic [15:0] host_port  = 16'd6000;

  // Source addresses of frames sent to the board; a second host is modelled by changing them
  logic [47:0] source_mac = HOST_MAC;
  logic [31:0] source_ip  = HOST_IP;

  // Fault injection: frames to drop, and which board frames count (0 any, 2 responses, 3 data),
  // or the one data packet at drop_offset; a bad FCS or an RX_ER byte in the next frame
  int          drop_to_board = 0;
  int          drop_to_host  = 0;
  int          drop_kind     = 0;
  bit          drop_at_offset = 1'b0;
  logic [63:0] drop_offset;
  bit          corrupt_next  = 1'b0;
  bit          error_next    = 1'b0;

  // UDP checksum of frames to the board: 0 none, 1 correct, 2 wrong
  int          udp_checksum_mode = 1;

  // Data stream follower
  bit          auto_ack      = 1'b0;
  bit          check_pattern = 1'b1;
  logic [63:0] stream_next   = 64'd0;
  logic [63:0] last_offset;
  int          last_bytes;
  int          data_frames   = 0;
  int          data_out_of_order = 0;
  int          data_pattern_errors = 0;
  realtime     data_first_start, data_last_start;

  // Checks on frames from the board
  int rx_frames       = 0;
  int rx_crc_errors   = 0;
  int rx_format_errors = 0;
  int rx_gap_errors   = 0;
  int rx_dropped      = 0;
  int min_gap         = 1000;
  int tx_frames       = 0;

  realtime frame_start_time;
  bit      reply_pending = 1'b0;
  bit      ack_pending   = 1'b0;
  logic [63:0] ack_request;

  // Stream contents shared with the testbench's event source
  function automatic logic [63:0] stream_word(input logic [63:0] offset);
    return {offset[31:0] ^ 32'h5A5A_0F0F, offset[31:0]};
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB88320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

  // ------------------------------------------------------------------
  // Host to board

  localparam int QUEUE = 16;
  localparam int MAX_BYTES = 1600;

  logic [7:0] queue_bytes [QUEUE][MAX_BYTES];
  int         queue_length [QUEUE];
  bit         queue_corrupt [QUEUE];
  bit         queue_error [QUEUE];
  int         queue_head = 0;
  int         queue_tail = 0;

  logic [7:0] build [MAX_BYTES];
  int         build_length;

  logic phy_clk = 1'b0;

  always #(RX_PERIOD / 2.0) phy_clk = ~phy_clk;

  // The PHY's internal delay puts RXC a quarter period after the data edges
  always @(phy_clk) rgmii_rxc <= #(RX_PERIOD / 4.0) phy_clk;

  logic [7:0] line_byte = 8'h00;
  logic       line_valid = 1'b0;
  logic       line_error = 1'b0;

  logic [7:0] held_byte;
  logic       held_valid, held_error;

  always @(posedge phy_clk) begin
    held_byte    <= line_byte;
    held_valid   <= line_valid;
    held_error   <= line_error;
    rgmii_rxd    <= line_byte[3:0];
    rgmii_rx_ctl <= line_valid;
  end

  always @(negedge phy_clk) begin
    rgmii_rxd    <= held_byte[7:4];
    rgmii_rx_ctl <= held_valid ^ held_error;
  end

  // Every send task waits here first and has no timing control after it, so frames
  // built by concurrent callers never mix
  task automatic wait_space();
    while ((queue_tail + 1) % QUEUE == queue_head) @(posedge phy_clk);
  endtask

  task automatic queue_frame();
    logic [31:0] crc;
    int slot;
    while (build_length < 60) begin
      build[build_length] = 8'h00;
      build_length++;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < build_length; i++) crc = crc_step(crc, build[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) build[build_length + i] = crc[8*i +: 8];
    slot = queue_tail;
    for (int i = 0; i < build_length + 4; i++) queue_bytes[slot][i] = build[i];
    queue_length[slot]  = build_length + 4;
    queue_corrupt[slot] = corrupt_next;
    queue_error[slot]   = error_next;
    corrupt_next        = 1'b0;
    error_next          = 1'b0;
    queue_tail          = (queue_tail + 1) % QUEUE;
  endtask

  // Sender: preamble, frame, then at least twelve idle bytes
  initial begin
    forever begin
      @(posedge phy_clk);
      if (queue_head != queue_tail) begin
        if (drop_to_board > 0) begin
          drop_to_board--;
        end else begin
          for (int i = 0; i < 8; i++) begin
            line_valid <= 1'b1;
            line_byte  <= (i == 7) ? 8'hD5 : 8'h55;
            @(posedge phy_clk);
          end
          for (int i = 0; i < queue_length[queue_head]; i++) begin
            line_byte  <= queue_bytes[queue_head][i] ^
                          ((queue_corrupt[queue_head] && i == queue_length[queue_head] - 1) ? 8'h01 : 8'h00);
            line_error <= queue_error[queue_head] && i == 20;
            @(posedge phy_clk);
          end
          line_valid <= 1'b0;
          line_error <= 1'b0;
          line_byte  <= 8'h00;
          tx_frames++;
          repeat (11) @(posedge phy_clk);
        end
        queue_head = (queue_head + 1) % QUEUE;
      end
    end
  end

  // Frame assembly
  task automatic put8(input logic [7:0] value);
    build[build_length] = value;
    build_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  task automatic send_arp_request(input logic [31:0] target_ip);
    wait_space();
    build_length = 0;
    put48(48'hFFFF_FFFF_FFFF);
    put48(HOST_MAC);
    put16(16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    put8(8'd6);
    put8(8'd4);
    put16(16'h0001);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(48'h0);
    put32(target_ip);
    queue_frame();
  endtask

  task automatic send_arp_reply(input logic [47:0] to_mac, input logic [31:0] to_ip);
    wait_space();
    build_length = 0;
    put48(to_mac);
    put48(HOST_MAC);
    put16(16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    put8(8'd6);
    put8(8'd4);
    put16(16'h0002);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(to_mac);
    put32(to_ip);
    queue_frame();
  endtask

  // UDP payload bytes, filled by the caller before send_udp
  logic [7:0] payload [MAX_BYTES];
  int         payload_length;

  task automatic send_udp(input logic [15:0] source_port, input logic [15:0] destination_port);
    logic [31:0] sum;
    logic [15:0] total;
    wait_space();
    total = 16'(28 + payload_length);
    sum = 32'h4500 + 32'(total) + 32'h0000 + 32'h4000 + 32'h4011 +
          32'(source_ip[31:16]) + 32'(source_ip[15:0]) + 32'(board_ip[31:16]) + 32'(board_ip[15:0]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    build_length = 0;
    put48(board_mac);
    put48(source_mac);
    put16(16'h0800);
    put16(16'h4500);
    put16(total);
    put16(16'h0000);
    put16(16'h4000);
    put16(16'h4011);
    put16(~sum[15:0]);
    put32(source_ip);
    put32(board_ip);
    put16(source_port);
    put16(destination_port);
    put16(16'(8 + payload_length));
    put16(16'h0000);
    for (int i = 0; i < payload_length; i++) put8(payload[i]);
    if (udp_checksum_mode != 0) begin
      sum = 32'(source_ip[31:16]) + 32'(source_ip[15:0]) + 32'(board_ip[31:16]) +
            32'(board_ip[15:0]) + 32'd17 + 32'(8 + payload_length);
      for (int i = 34; i < build_length; i += 2)
        sum += 32'({build[i], (i + 1 < build_length) ? build[i + 1] : 8'h00});
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
      sum[15:0] = ~sum[15:0];
      if (sum[15:0] == 16'h0000) sum[15:0] = 16'hFFFF;
      if (udp_checksum_mode == 2) sum[15:0] = sum[15:0] ^ 16'h0001;
      build[40] = sum[15:8];
      build[41] = sum[7:0];
    end
    queue_frame();
  endtask

  // Register request entries, filled by the caller
  logic [15:0] request_address [64];
  logic [31:0] request_data [64];

  initial begin
    for (int i = 0; i < 64; i++) begin
      request_address[i] = '0;
      request_data[i]    = '0;
    end
  end

  task automatic send_request(input logic [15:0] sequence_number, input logic [7:0] opcode,
                              input int count);
    wait_space();
    payload[0] = sequence_number[7:0];
    payload[1] = sequence_number[15:8];
    payload[2] = opcode;
    payload[3] = 8'(count);
    for (int i = 0; i < count; i++) begin
      payload[4 + 8*i + 0] = request_address[i][7:0];
      payload[4 + 8*i + 1] = request_address[i][15:8];
      payload[4 + 8*i + 2] = 8'h00;
      payload[4 + 8*i + 3] = 8'h00;
      for (int k = 0; k < 4; k++) payload[4 + 8*i + 4 + k] = request_data[i][8*k +: 8];
    end
    payload_length = 4 + 8 * count;
    send_udp(host_port, reg_port);
  endtask

  task automatic send_ack(input logic [63:0] offset);
    wait_space();
    for (int k = 0; k < 8; k++) payload[k] = offset[8*k +: 8];
    payload_length = 8;
    send_udp(host_port, data_port);
  endtask

  // ------------------------------------------------------------------
  // Board to host

  logic [7:0] frames [QUEUE][MAX_BYTES];
  int         frame_lengths [QUEUE];
  int         frames_head = 0;
  int         frames_tail = 0;

  logic [7:0] frame [MAX_BYTES];
  int         frame_length;

  logic [3:0] low_nibble;
  logic       enable_rise, enable_fall, in_frame;
  int         line_count, idle_count;
  logic [7:0] line [MAX_BYTES + 16];

  initial begin
    in_frame   = 1'b0;
    line_count = 0;
    idle_count = 1000;
  end

  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    enable_rise <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    enable_fall = rgmii_tx_ctl;
    if (enable_rise) begin
      if (!in_frame) begin
        in_frame   = 1'b1;
        line_count = 0;
        if (idle_count < 12) rx_gap_errors++;
        if (idle_count < min_gap) min_gap = idle_count;
        frame_start_time = $realtime;
      end
      if (enable_rise ^ enable_fall) rx_format_errors++;
      if (line_count < MAX_BYTES + 16) line[line_count] = {rgmii_txd, low_nibble};
      line_count++;
    end else begin
      if (in_frame) begin
        in_frame   = 1'b0;
        idle_count = 0;
        finish_frame();
      end
      idle_count++;
    end
  end

  task automatic finish_frame();
    logic [31:0] crc;
    int length;
    length = line_count - 8;
    if (line_count < 8 + 64 || line_count > 8 + 1522) begin
      rx_format_errors++;
      return;
    end
    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) rx_format_errors++;
    if (line[7] != 8'hD5) rx_format_errors++;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc_step(crc, line[8 + i]);
    if (crc != 32'hDEBB20E3) begin
      rx_crc_errors++;
      return;
    end
    rx_frames++;
    if (drop_to_host > 0 && (drop_kind == 0 || drop_kind == kind_of_line())) begin
      drop_to_host--;
      rx_dropped++;
      return;
    end
    if (drop_at_offset && kind_of_line() == 3 &&
        {line[8 + 49], line[8 + 48], line[8 + 47], line[8 + 46],
         line[8 + 45], line[8 + 44], line[8 + 43], line[8 + 42]} == drop_offset) begin
      drop_at_offset = 1'b0;
      rx_dropped++;
      return;
    end
    if (kind_of_line() == 1 && line[8 + 21] == 8'h01) begin
      // ARP request for the host
      if ({line[8 + 38], line[8 + 39], line[8 + 40], line[8 + 41]} == HOST_IP)
        reply_pending = 1'b1;
      return;
    end
    if (kind_of_line() == 3) begin
      follow_stream(length - 4);
      return;
    end
    if ((frames_tail + 1) % QUEUE == frames_head) begin
      rx_dropped++;
      return;
    end
    for (int i = 0; i < length - 4; i++) frames[frames_tail][i] = line[8 + i];
    frame_lengths[frames_tail] = length - 4;
    frames_tail = (frames_tail + 1) % QUEUE;
  endtask

  // 1 ARP, 2 register response, 3 data, 0 other
  function automatic int kind_of_line();
    if ({line[8 + 12], line[8 + 13]} == 16'h0806) return 1;
    if ({line[8 + 12], line[8 + 13]} != 16'h0800 || line[8 + 23] != 8'd17) return 0;
    if ({line[8 + 34], line[8 + 35]} == reg_port)  return 2;
    if ({line[8 + 34], line[8 + 35]} == data_port) return 3;
    return 0;
  endfunction

  always @(posedge phy_clk) begin
    if (reply_pending) begin
      reply_pending = 1'b0;
      send_arp_reply(board_mac, board_ip);
    end
  end

  // Receiver: a packet is accepted if it covers the next offset, and every packet,
  // accepted or not, is acknowledged with the next offset when auto_ack is set
  task automatic follow_stream(input int length);
    logic [63:0] offset, word;
    int words;
    for (int k = 0; k < 8; k++) offset[8*k +: 8] = line[8 + 42 + k];
    words = (int'({line[8 + 38], line[8 + 39]}) - 16) / 8;
    if (50 + 8 * words > length) begin
      rx_format_errors++;
      return;
    end
    if (data_frames == 0) data_first_start = frame_start_time;
    data_last_start = frame_start_time;
    data_frames++;
    last_offset = offset;
    last_bytes  = 8 * words;
    for (int i = 0; i < words; i++) begin
      for (int k = 0; k < 8; k++) word[8*k +: 8] = line[8 + 50 + 8*i + k];
      if (check_pattern && word != stream_word(offset + 64'(8 * i))) data_pattern_errors++;
    end
    if (offset <= stream_next && stream_next < offset + 64'(8 * words))
      stream_next = offset + 64'(8 * words);
    else
      data_out_of_order++;
    if (auto_ack) begin
      ack_request = stream_next;
      ack_pending = 1'b1;
    end
  endtask

  always @(posedge phy_clk) begin
    if (ack_pending) begin
      ack_pending = 1'b0;
      send_ack(ack_request);
    end
  end

  // Next kept frame into frame[], or zero length after the time-out
  task automatic next_frame(input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (frames_head == frames_tail && $realtime < limit) @(posedge phy_clk);
    if (frames_head == frames_tail) begin
      frame_length = 0;
      return;
    end
    frame_length = frame_lengths[frames_head];
    for (int i = 0; i < frame_length; i++) frame[i] = frames[frames_head][i];
    frames_head = (frames_head + 1) % QUEUE;
  endtask

  function automatic logic [15:0] frame_u16(input int position);
    return {frame[position], frame[position + 1]};
  endfunction

  function automatic logic [31:0] frame_u32(input int position);
    return {frame[position], frame[position + 1], frame[position + 2], frame[position + 3]};
  endfunction

  function automatic logic [47:0] frame_u48(input int position);
    return {frame_u16(position), frame_u32(position + 2)};
  endfunction

  // Little-endian fields of the UDP payload
  function automatic logic [31:0] payload_le(input int position, input int bytes);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < bytes; k++) value[8*k +: 8] = frame[42 + position + k];
    return value;
  endfunction

endmodule

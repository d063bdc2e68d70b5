`timescale 1ns / 1ps

// Ethernet subsystem against the RGMII host model, a register stub and an event source stub
module tb_eth;
  import dgtz_pkg::*;

  localparam logic [47:0] BOARD_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0164;

  // Clocks: TXC source 90 degrees behind the system clock, PHY 100 ppm fast
  logic clk = 1'b0, clk_shift = 1'b0, rst = 1'b0;

  initial #1 rst = 1'b1;

  always #4 clk = ~clk;
  always @(clk) clk_shift <= #2 clk;

  logic                     rx_clk;
  logic                     rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]               rgmii_txd, rgmii_rxd;
  logic                     reg_req, reg_write, reg_ack;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [REG_DATA_BITS-1:0] reg_wdata, reg_rdata;
  logic [1:0]               reg_status;
  logic                     send_valid, send_ready, send_data_valid, send_data_last, send_data_ready;
  logic [63:0]              send_offset, send_data;
  logic [7:0]               send_words;
  logic                     ack_valid;
  logic [63:0]              ack_offset;
  logic [31:0]              status;

  // Own addresses, changed while frames are built by the address case at the end
  logic [47:0]              net_mac = BOARD_MAC;
  logic [31:0]              net_ip  = BOARD_IP;

  // Owner lease shortened to 40 us so that the second-host cases run quickly
  localparam int LEASE_CYCLES = 5000;

  eth_subsystem #(.LEASE_CYCLES(LEASE_CYCLES)) dut (
    .clk             (clk),
    .clk_shift       (clk_shift),
    .rst             (rst),
    .rx_clk          (rx_clk),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .net_mac         (net_mac),
    .net_ip          (net_ip),
    .net_reg_port    (16'd5000),
    .net_data_port   (16'd5001),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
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
    .status          (status)
  );

  rgmii_host #(.RX_PERIOD(7.9992), .HOST_MAC(HOST_MAC), .HOST_IP(HOST_IP)) host (
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  // Register stub: 256 words, a software trigger counter in the trigger block, decode
  // error elsewhere, and a varying answer delay. While slow_accesses is above zero each
  // access takes 300 cycles instead.
  localparam logic [15:0] TRIGGER_CONTROL  = REG_PROC_BASE + 16'(PROC_TRIGGER) + 16'(PROC_TRG_CONTROL);
  localparam logic [15:0] TRIGGER_ACCEPTED = REG_PROC_BASE + 16'(PROC_TRIGGER) + 16'(PROC_TRG_ACCEPTED);

  logic [31:0] registers [256];
  int          stub_reads = 0, stub_writes = 0, stub_delay = 0, triggers = 0, slow_accesses = 0;
  bit          stub_busy = 1'b0;
  logic [15:0] stub_address;
  logic [1:0]  stub_status;
  logic [31:0] stub_data;

  always @(posedge clk) begin
    reg_ack <= 1'b0;
    if (reg_req) begin
      check(!stub_busy, "register request while one is outstanding");
      stub_busy    <= 1'b1;
      stub_address <= reg_addr;
      stub_delay   <= (slow_accesses > 0) ? 300 : 1 + (stub_reads + stub_writes) % 5;
      if (slow_accesses > 0) slow_accesses--;
      stub_status  <= REG_OK;
      if (reg_write) stub_writes++;
      else           stub_reads++;
      if (reg_addr < 16'h0100) begin
        if (reg_write) registers[reg_addr[7:0]] <= reg_wdata;
        stub_data <= registers[reg_addr[7:0]];
      end else if (reg_addr == TRIGGER_CONTROL) begin
        if (reg_write && reg_wdata[TRG_SOFTWARE]) triggers++;
        stub_data <= 32'd0;
      end else if (reg_addr == TRIGGER_ACCEPTED) begin
        stub_data <= 32'(triggers);
      end else begin
        stub_status <= REG_ERR_DECODE;
        stub_data   <= 32'd0;
      end
    end else if (stub_busy) begin
      if (stub_delay == 0) begin
        stub_busy  <= 1'b0;
        reg_ack    <= 1'b1;
        reg_rdata  <= stub_data;
        reg_status <= stub_status;
      end else begin
        stub_delay <= stub_delay - 1;
      end
    end
  end

  // Event source stub with the sender rules of the host protocol: packets from send up
  // to commit, cumulative acknowledges, go-back-N after the resend time-out
  localparam int RESEND_CYCLES = 2500;

  logic [63:0] commit = '0;
  int          packet_words = 183;
  bit          source_stall = 1'b0;
  logic [63:0] send_pointer, sent_pointer, ack_pointer;
  int          presented, resends, idle_cycles, stall_count = 0;
  bit          source_busy;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      send_valid      <= 1'b0;
      send_data_valid <= 1'b0;
      send_data_last  <= 1'b0;
      send_pointer    <= '0;
      sent_pointer    <= '0;
      ack_pointer     <= '0;
      presented       <= 0;
      resends         <= 0;
      idle_cycles     <= 0;
      source_busy     <= 1'b0;
    end else begin
      // Acknowledge and time-out; the time-out runs only while data is outstanding
      idle_cycles <= (ack_pointer == sent_pointer) ? 0 : idle_cycles + 1;
      if (ack_valid && ack_offset > ack_pointer && ack_offset <= sent_pointer) begin
        ack_pointer <= ack_offset;
        idle_cycles <= 0;
        if (send_pointer < ack_offset && !send_valid && !source_busy) send_pointer <= ack_offset;
      end else if (ack_pointer < sent_pointer && idle_cycles >= RESEND_CYCLES &&
                   !send_valid && !source_busy) begin
        send_pointer <= ack_pointer;
        resends      <= resends + 1;
        idle_cycles  <= 0;
      end

      if (send_valid) begin
        if (send_ready) begin
          send_valid  <= 1'b0;
          source_busy <= 1'b1;
          presented   <= 0;
        end
      end else if (source_busy) begin
        if (send_data_valid && send_data_ready && send_data_last) begin
          send_data_valid <= 1'b0;
          send_data_last  <= 1'b0;
          source_busy     <= 1'b0;
          send_pointer    <= send_offset + 64'(8 * send_words);
          if (send_offset + 64'(8 * send_words) > sent_pointer)
            sent_pointer <= send_offset + 64'(8 * send_words);
        end else if (!send_data_valid || send_data_ready) begin
          stall_count++;
          if (source_stall && stall_count % 7 == 3) begin
            send_data_valid <= 1'b0;
          end else begin
            send_data_valid <= 1'b1;
            send_data       <= host.stream_word(send_offset + 64'(8 * presented));
            send_data_last  <= (presented + 1 == int'(send_words));
            presented       <= presented + 1;
          end
        end
      end else if (send_pointer < commit && !(ack_valid || idle_cycles >= RESEND_CYCLES)) begin
        send_valid  <= 1'b1;
        send_offset <= send_pointer;
        send_words  <= 8'((commit - send_pointer) / 8 > 64'(packet_words) ?
                          packet_words : int'((commit - send_pointer) / 8));
      end
    end
  end

  // Acknowledges passed on from anything but the data host
  int acks_seen_from_other = 0;

  always @(posedge clk) begin
    if (ack_valid && (ack_offset == 64'd12344 || ack_offset == 64'd1604)) acks_seen_from_other++;
  end

  // Frames dropped whole by the receive MAC, as counted in the system domain
  int frames_dropped = 0;

  always @(posedge clk) begin
    if (dut.frame_dropped) frames_dropped++;
  end

  // Nothing moves at a port while the system domain is in reset
  always @(negedge clk) begin
    if (rst) check(!(send_ready || send_data_ready || reg_req || ack_valid),
                   $sformatf("port active in reset %b%b%b%b", send_ready, send_data_ready, reg_req, ack_valid));
  end

  // Every frame leaving the builder: a valid IPv4 header checksum, and source MAC and IP
  // addresses that were current together in one cycle, the cycle in which its source was chosen
  bit          pair_current [logic [79:0]];
  logic [79:0] chosen_pair;
  logic [7:0]  sent [$];
  int          sent_frames [3] = '{0, 0, 0};
  int          address_errors = 0;

  initial pair_current[{BOARD_MAC, BOARD_IP}] = 1'b1;

  always @(posedge clk) begin
    if (dut.u_builder.state == dut.u_builder.SELECT) chosen_pair = {net_mac, net_ip};
  end

  function automatic logic [47:0] sent_bytes(input int position, input int count);
    logic [47:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[39:0], sent[position + i]};
    return value;
  endfunction

  task automatic check_sent_frame();
    logic [47:0] mac;
    logic [31:0] ip, sum;
    int          kind;
    string       what;
    if (sent.size() < 42) begin
      check(1'b0, $sformatf("builder: frame of %0d bytes", sent.size()));
      return;
    end
    mac = sent_bytes(6, 6);
    if (sent_bytes(12, 2) == 48'h0806) begin
      kind = 0;
      ip   = 32'(sent_bytes(28, 4));
      what = "ARP reply";
      check(sent_bytes(22, 6) == mac, "ARP reply: sender MAC differs from the frame's source MAC");
    end else begin
      kind = (sent_bytes(34, 2) == 48'd5000) ? 1 : 2;
      ip   = 32'(sent_bytes(26, 4));
      what = (kind == 1) ? "register response" : "data packet";
      sum  = 0;
      for (int i = 14; i < 34; i += 2) sum += 32'(sent_bytes(i, 2));
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
      if (sum[15:0] != 16'hFFFF) address_errors++;
      check(sum[15:0] == 16'hFFFF, $sformatf("%s from %h: IPv4 header checksum", what, ip));
    end
    if (!pair_current.exists({mac, ip})) address_errors++;
    check(pair_current.exists({mac, ip}),
          $sformatf("%s: source %h, %h never current together", what, mac, ip));
    check({mac, ip} == chosen_pair,
          $sformatf("%s: source %h, %h, but %h, %h when chosen", what, mac, ip, chosen_pair[79:32], chosen_pair[31:0]));
    sent_frames[kind]++;
  endtask

  always @(negedge clk) begin
    if (rst) begin
      sent.delete();
    end else if (dut.u_builder.out_valid && dut.u_builder.out_ready) begin
      sent.push_back(dut.u_builder.out_data);
      if (dut.u_builder.out_last) begin
        check_sent_frame();
        sent.delete();
      end
    end
  end

  // The IP address changes offset cycles after the builder's choice of source (-1 is the
  // choice itself) and the MAC address split cycles after that
  task automatic change_addresses(input int offset, input int split, input int step);
    int mac_at, last;
    mac_at = (offset + split < -1) ? -1 : offset + split;
    last   = (mac_at > offset) ? mac_at : offset;
    do @(negedge clk);
    while (!(dut.u_builder.state == dut.u_builder.IDLE &&
             (dut.u_builder.choose_arp || dut.u_builder.choose_response || dut.u_builder.choose_data)));
    for (int cycle = -1; cycle <= last; cycle++) begin
      if (cycle == offset) net_ip  = 32'hC0A8_0200 + 32'(step);
      if (cycle == mac_at) net_mac = 48'h02_00_00_00_10_00 + 48'(step);
      if (cycle == offset || cycle == mac_at) pair_current[{net_mac, net_ip}] = 1'b1;
      if (cycle < last) @(negedge clk);
    end
    host.board_mac = net_mac;
    host.board_ip  = net_ip;
  endtask

  // Register response checks
  task automatic expect_response(input logic [15:0] sequence_number, input logic [7:0] opcode,
                                 input int count, input string what);
    logic [31:0] sum;
    host.next_frame(60us);
    check(host.frame_length > 0, {what, ": no response"});
    if (host.frame_length == 0) return;
    check(host.frame_u48(0) == host.source_mac, {what, ": destination MAC"});
    check(host.frame_u16(12) == 16'h0800, {what, ": ethertype"});
    check(host.frame_u32(26) == BOARD_IP && host.frame_u32(30) == host.source_ip, {what, ": IP addresses"});
    check(host.frame_u16(34) == 16'd5000 && host.frame_u16(36) == host.host_port, {what, ": ports"});
    check(host.frame_u16(38) == 16'(12 + 8 * count), {what, ": UDP length"});
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += 32'(host.frame_u16(i));
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    check(sum[15:0] == 16'hFFFF, {what, ": IP header checksum"});
    check(host.payload_le(0, 2) == 32'(sequence_number), {what, ": sequence"});
    check(host.payload_le(2, 1) == 32'(opcode | 8'h80), {what, ": opcode"});
    check(host.payload_le(3, 1) == 32'(count), {what, ": count"});
  endtask

  function automatic logic [31:0] entry_address(input int i);
    return host.payload_le(4 + 8 * i, 2);
  endfunction

  function automatic logic [31:0] entry_status(input int i);
    return host.payload_le(6 + 8 * i, 2);
  endfunction

  function automatic logic [31:0] entry_data(input int i);
    return host.payload_le(8 + 8 * i, 4);
  endfunction

  task automatic expect_silence(input realtime span, input string what);
    host.next_frame(span);
    check(host.frame_length == 0, {what, ": unexpected frame"});
  endtask

  task automatic reset_sys();
    @(posedge clk);
    rst <= 1'b1;
    commit = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    host.stream_next    = '0;
    host.data_frames    = 0;
    host.data_out_of_order = 0;
    host.auto_ack       = 1'b0;
    host.source_mac     = HOST_MAC;
    host.source_ip      = HOST_IP;
    host.host_port      = 16'd6000;
    repeat (200) @(posedge clk);
  endtask

  task automatic use_host(input int which);
    host.source_mac = HOST_MAC + 48'(which);
    host.source_ip  = HOST_IP + 32'(which);
    host.host_port  = 16'd6000 + 16'(which);
  endtask

  task automatic request_one(input logic [15:0] sequence_number, input logic [7:0] opcode,
                             input logic [15:0] address, input logic [31:0] value);
    host.request_address[0] = address;
    host.request_data[0]    = value;
    host.send_request(sequence_number, opcode, 1);
  endtask

  // One-entry response to the current host: sequence, status and data
  task automatic expect_one(input logic [15:0] sequence_number, input logic [7:0] opcode,
                            input int status_code, input logic [31:0] value, input bit check_value,
                            input string what);
    expect_response(sequence_number, opcode, 1, what);
    check(host.frame_u48(0) == host.source_mac && host.frame_u32(30) == host.source_ip &&
          host.frame_u16(36) == host.host_port, {what, ": destination"});
    check(entry_status(0) == 32'(status_code), $sformatf("%s: status %0d", what, entry_status(0)));
    if (check_value) check(entry_data(0) == value, {what, ": data"});
  endtask

  task automatic case_done(input string name);
    $display("CASE %s done", name);
  endtask

  int          reads_before, writes_before, crc_before, frames_before, triggers_before, resends_before;
  logic [31:0] saved;
  realtime     spacing;
  int          step, answered;
  real         rate;

  initial begin
    for (int i = 0; i < 256; i++) registers[i] = 32'h1000_0000 + 32'(i);
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    // ARP
    host.send_arp_request(BOARD_IP);
    host.next_frame(20us);
    check(host.frame_length >= 42, "ARP: no reply");
    check(host.frame_u48(0) == HOST_MAC && host.frame_u16(12) == 16'h0806, "ARP: header");
    check(host.frame_u16(20) == 16'h0002, "ARP: operation");
    check(host.frame_u48(22) == BOARD_MAC && host.frame_u32(28) == BOARD_IP, "ARP: sender");
    check(host.frame_u48(32) == HOST_MAC && host.frame_u32(38) == HOST_IP, "ARP: target");
    host.send_arp_request(BOARD_IP + 1);
    expect_silence(10us, "ARP for another address");

    // Register writes
    for (int i = 0; i < 4; i++) begin
      host.request_address[i] = 16'h0010 + 16'(i);
      host.request_data[i]    = 32'hCAFE_0000 + 32'(i);
    end
    writes_before = stub_writes;
    host.send_request(16'd1, 8'd2, 4);
    expect_response(16'd1, 8'd2, 4, "write");
    for (int i = 0; i < 4; i++) begin
      check(entry_address(i) == 32'h0010 + 32'(i) && entry_status(i) == 0, "write: entry");
      check(entry_data(i) == 32'hCAFE_0000 + 32'(i), "write: data echoed");
      check(registers[16 + i] == 32'hCAFE_0000 + 32'(i), "write: register contents");
    end
    check(stub_writes == writes_before + 4, "write: access count");

    // Register reads, all 64 entries
    for (int i = 0; i < 64; i++) host.request_address[i] = 16'(i);
    reads_before = stub_reads;
    host.send_request(16'd2, 8'd1, 64);
    expect_response(16'd2, 8'd1, 64, "read");
    for (int i = 0; i < 64; i++)
      check(entry_address(i) == 32'(i) && entry_data(i) == registers[i], "read: entry");
    check(stub_reads == reads_before + 64, "read: access count");

    // Repeated sequence number: answered from the cache, never executed again
    saved = registers[0];
    registers[0] = 32'h0BAD_0BAD;
    host.send_request(16'd2, 8'd1, 64);
    expect_response(16'd2, 8'd1, 64, "repeat");
    check(entry_data(0) == saved, "repeat: data not from the cache");
    check(stub_reads == reads_before + 64, "repeat: executed again");
    check(status[27:24] == 4'd1, "repeat: replay count");

    // A repeat sent while the request still executes waits and is answered from the cache
    reads_before = stub_reads;
    host.send_request(16'd3, 8'd1, 64);
    host.send_request(16'd3, 8'd1, 64);
    expect_response(16'd3, 8'd1, 64, "repeat during execution, first");
    expect_response(16'd3, 8'd1, 64, "repeat during execution, second");
    check(stub_reads == reads_before + 64, "repeat during execution: executed twice");

    // Lost response: executed once, the repeat is answered from the cache
    writes_before = stub_writes;
    host.drop_kind    = 2;
    host.drop_to_host = 1;
    request_one(16'd4, 8'd2, 16'h0020, 32'h1234_5678);
    expect_silence(20us, "lost response");
    check(host.rx_dropped == 1, "lost response: not dropped");
    check(stub_writes == writes_before + 1, "lost response: not executed");
    registers[32] = 32'h0;
    request_one(16'd4, 8'd2, 16'h0020, 32'h1234_5678);
    expect_one(16'd4, 8'd2, 0, 32'h1234_5678, 1'b1, "lost response repeat");
    check(stub_writes == writes_before + 1 && registers[32] == 32'h0, "lost response: executed twice");

    // Lost request: nothing executed, the repeat executes once
    writes_before = stub_writes;
    host.drop_to_board = 1;
    request_one(16'd5, 8'd2, 16'h0021, 32'hABCD_0001);
    expect_silence(20us, "lost request");
    check(stub_writes == writes_before, "lost request: executed");
    request_one(16'd5, 8'd2, 16'h0021, 32'hABCD_0001);
    expect_one(16'd5, 8'd2, 0, 32'hABCD_0001, 1'b1, "lost request repeat");
    check(stub_writes == writes_before + 1 && registers[33] == 32'hABCD_0001, "lost request: repeat");

    // Bad FCS: dropped and counted
    frames_before = int'(status[15:8]);
    reads_before  = stub_reads;
    host.corrupt_next = 1'b1;
    request_one(16'd15, 8'd1, 16'h0011, 32'd0);
    expect_silence(20us, "bad FCS");
    check(stub_reads == reads_before, "bad FCS: executed");
    check(int'(status[15:8]) == frames_before + 1, "bad FCS: not counted");
    request_one(16'd15, 8'd1, 16'h0011, 32'd0);
    expect_one(16'd15, 8'd1, 0, registers[17], 1'b1, "after bad FCS");

    // RX_ER inside a frame: dropped and counted
    frames_before = int'(status[15:8]);
    reads_before  = stub_reads;
    host.error_next = 1'b1;
    request_one(16'd16, 8'd1, 16'h0011, 32'd0);
    expect_silence(20us, "RX_ER");
    check(stub_reads == reads_before, "RX_ER: executed");
    check(int'(status[15:8]) == frames_before + 1, "RX_ER: not counted");

    // UDP checksum: a wrong one drops the request, zero means none
    reads_before = stub_reads;
    host.udp_checksum_mode = 2;
    request_one(16'd17, 8'd1, 16'h0002, 32'd0);
    expect_silence(20us, "bad UDP checksum");
    check(stub_reads == reads_before, "bad UDP checksum: executed");
    host.udp_checksum_mode = 0;
    request_one(16'd17, 8'd1, 16'h0002, 32'd0);
    expect_one(16'd17, 8'd1, 0, registers[2], 1'b1, "no UDP checksum");
    host.udp_checksum_mode = 1;

    // Malformed requests: no response, nothing executed
    reads_before = stub_reads;
    host.send_request(16'd18, 8'd3, 1);
    host.send_request(16'd18, 8'd1, 0);
    host.request_address[0] = 16'h0001;
    host.send_request(16'd18, 8'd1, 65);
    expect_silence(20us, "malformed requests");
    check(stub_reads == reads_before, "malformed requests: executed");

    // Decode error status
    request_one(16'd18, 8'd1, 16'h1234, 32'd0);
    expect_one(16'd18, 8'd1, int'(REG_ERR_DECODE), 32'd0, 1'b0, "decode error");

    // Sequence number wrap, in steps below half the number space
    request_one(16'h7000, 8'd1, 16'h0001, 32'd0);
    expect_one(16'h7000, 8'd1, 0, registers[1], 1'b1, "towards wrap 1");
    request_one(16'hE000, 8'd1, 16'h0001, 32'd0);
    expect_one(16'hE000, 8'd1, 0, registers[1], 1'b1, "towards wrap 2");
    request_one(16'hFFFF, 8'd1, 16'h0001, 32'd0);
    expect_one(16'hFFFF, 8'd1, 0, registers[1], 1'b1, "before wrap");
    reads_before = stub_reads;
    request_one(16'h0000, 8'd1, 16'h0001, 32'd0);
    expect_one(16'h0000, 8'd1, 0, registers[1], 1'b1, "after wrap");
    check(stub_reads == reads_before + 1, "wrap: not executed");

    // Receive FIFO overflow. Sixteen hosts send a 64-read request each, back to back, while
    // the first request executes for about 150 us. Seven frames fit in the FIFO, the next is
    // cut, and the rest start while its marker waits. Every frame is answered or counted.
    reset_sys();
    for (int i = 0; i < 64; i++) host.request_address[i] = 16'(i);
    slow_accesses  = 64;
    frames_dropped = 0;
    for (int which = 0; which < 16; which++) begin
      use_host(which);
      host.send_request(16'(200 + which), 8'd1, 64);
    end
    use_host(0);
    answered = 0;
    host.next_frame(300us);
    while (host.frame_length > 0) begin
      answered++;
      host.next_frame(60us);
    end
    $display("overflow: %0d answered, %0d counted as dropped, %0d of them dropped whole", answered,
             status[15:8], frames_dropped);
    check(answered + int'(status[15:8]) == 16, "overflow: frames neither answered nor counted");
    check(status[29], "overflow: flag not set");
    check(frames_dropped > 0, "overflow: no frame started behind a waiting marker");
    case_done("receive_overflow");

    // Protocol cases: registers
    reset_sys();
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'(1 << TRG_ENABLE));
    expect_one(16'd6, 8'd2, 0, 32'd0, 1'b0, "repeat after second host: A 6");
    #50us;
    use_host(1);
    host.drop_kind    = 2;
    host.drop_to_host = 1;
    triggers_before   = triggers;
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_silence(20us, "repeat after second host: B 6 dropped");
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_one(16'd6, 8'd2, 0, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)), 1'b1,
               "repeat after second host: B 6 repeat");
    use_host(0);
    reads_before = stub_reads;
    request_one(16'd7, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd7, 8'd1, 4, 32'd0, 1'b1, "repeat after second host: A 7 not owner");
    check(stub_reads == reads_before, "repeat after second host: refused request executed");
    use_host(1);
    request_one(16'd7, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd7, 8'd1, 0, 32'(triggers_before + 1), 1'b1, "repeat after second host: B 7");
    case_done("register_repeat_after_second_host");

    reset_sys();
    triggers_before   = triggers;
    host.drop_kind    = 2;
    host.drop_to_host = 1;
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_silence(20us, "second host interleave: A 6 response dropped");
    use_host(1);
    request_one(16'd6, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd6, 8'd1, 4, 32'd0, 1'b1, "second host interleave: B 6 not owner");
    use_host(0);
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_one(16'd6, 8'd2, 0, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)), 1'b1,
               "second host interleave: A 6 from the cache");
    request_one(16'd7, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd7, 8'd1, 0, 32'(triggers_before + 1), 1'b1, "second host interleave: A 7");
    case_done("register_second_host_interleave");

    reset_sys();
    triggers_before = triggers;
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_one(16'd6, 8'd2, 0, 32'd0, 1'b0, "stale copy: A 6");
    request_one(16'd7, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd7, 8'd1, 0, 32'(triggers_before + 1), 1'b1, "stale copy: A 7");
    request_one(16'd6, 8'd2, TRIGGER_CONTROL, 32'((1 << TRG_ENABLE) | (1 << TRG_SOFTWARE)));
    expect_one(16'd6, 8'd2, 5, 32'd0, 1'b1, "stale copy: copy of A 6 refused");
    request_one(16'd8, 8'd1, TRIGGER_ACCEPTED, 32'd0);
    expect_one(16'd8, 8'd1, 0, 32'(triggers_before + 1), 1'b1, "stale copy: A 8");
    case_done("register_stale_copy");

    // Data stream with stalls; the first acknowledge names the host
    reset_sys();
    host.send_ack(64'd0);
    host.auto_ack = 1'b1;
    source_stall  = 1'b1;
    packet_words  = 20;
    commit        = 64'd1600;
    fork
      wait (host.stream_next == 64'd1600 && ack_pointer == 64'd1600);
      #400us;
    join_any
    disable fork;
    check(host.stream_next == 64'd1600, "stream: not all received");
    check(ack_pointer == 64'd1600, "stream: acknowledge not passed on");
    check(host.data_out_of_order == 0 && host.data_pattern_errors == 0, "stream: order or data");
    check(resends == 0, "stream: resend without loss");

    // Acknowledges from another host, or not a multiple of 8, are dropped
    use_host(1);
    host.send_ack(64'd12344);
    repeat (2000) @(posedge clk);
    use_host(0);
    check(ack_pointer == 64'd1600 && acks_seen_from_other == 0, "stream: acknowledge from another host");
    host.send_ack(64'd1604);
    repeat (2000) @(posedge clk);
    check(acks_seen_from_other == 0, "stream: acknowledge not a multiple of 8");

    // Back-to-back full packets
    repeat (200) @(posedge clk);
    source_stall     = 1'b0;
    packet_words     = 183;
    host.data_frames = 0;
    host.min_gap     = 1000;
    commit           = 64'd1600 + 64'd6 * 64'd1464;
    fork
      wait (host.data_frames == 6);
      #400us;
    join_any
    disable fork;
    check(host.data_frames == 6, "throughput: packets missing");
    spacing = (host.data_last_start - host.data_first_start) / 5.0;
    rate = 1464.0 / spacing * 1000.0;
    $display("throughput: frame spacing %0.1f ns, payload %0.2f MB/s, minimum gap %0d bytes",
             spacing, rate, host.min_gap);
    check(spacing <= 12304.0 + 1.0, "throughput: frames not back to back");
    check(rate >= 118.9, "throughput: payload rate");
    check(host.min_gap == 12, "throughput: gap not the minimum");
    check(host.data_pattern_errors == 0 && host.data_out_of_order == 0,
          $sformatf("throughput: data, %0d pattern errors, %0d out of order",
                    host.data_pattern_errors, host.data_out_of_order));
    check(host.rx_gap_errors == 0 && host.rx_crc_errors == 0 && host.rx_format_errors == 0,
          "board frames malformed");

    // Protocol cases: stream
    reset_sys();
    host.send_ack(64'd0);
    commit = 64'd192;
    wait (host.data_frames == 1);
    check(host.last_offset == 64'd0 && host.last_bytes == 192, "free only acknowledged: first packet");
    host.send_ack(64'd64);
    wait (ack_pointer == 64'd64);
    check(send_pointer == 64'd192, "free only acknowledged: send pointer");
    fork
      wait (host.data_frames == 2);
      #100us;
    join_any
    disable fork;
    check(host.data_frames == 2 && host.last_offset == 64'd64 && host.last_bytes == 128,
          "free only acknowledged: resend from the acknowledge");
    check(host.data_pattern_errors == 0, "free only acknowledged: resent data");
    host.send_ack(64'd192);
    wait (ack_pointer == 64'd192);
    case_done("stream_free_only_acknowledged");

    reset_sys();
    host.send_ack(64'd0);
    host.auto_ack       = 1'b1;
    host.drop_at_offset = 1'b1;
    host.drop_offset    = 64'd1464;
    resends_before      = resends;
    commit              = 64'd4000;
    fork
      wait (host.stream_next == 64'd4000 && ack_pointer == 64'd4000);
      #300us;
    join_any
    disable fork;
    check(host.stream_next == 64'd4000 && ack_pointer == 64'd4000, "resend from acknowledge: stream");
    check(resends == resends_before + 1, "resend from acknowledge: resend count");
    check(host.data_out_of_order == 1, "resend from acknowledge: gap packet not discarded");
    check(host.data_pattern_errors == 0, "resend from acknowledge: data");
    case_done("stream_resend_from_acknowledge");

    // System reset in mid-frame, then a transfer in the first cycle after it
    host.auto_ack = 1'b1;
    commit = commit + 64'd4 * 64'd1464;
    wait (rgmii_tx_ctl == 1'b1);
    #3000;
    crc_before = host.rx_crc_errors + host.rx_format_errors;
    host.send_arp_request(BOARD_IP);
    @(posedge clk);
    rst <= 1'b1;
    commit = '0;
    repeat (5) @(posedge clk);
    commit = 64'd384;
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    check(send_valid && !send_ready, "after reset: data accepted before a host is known");
    check(dut.u_mac_tx.tx_enable == 1'b0, "after reset: transmitter active");
    repeat (2000) @(posedge clk);
    check(host.rx_crc_errors + host.rx_format_errors == crc_before + 1, "reset: cut frame not seen once");
    host.next_frame(1us);
    host.send_arp_request(BOARD_IP);
    host.next_frame(20us);
    check(host.frame_length >= 42 && host.frame_u16(12) == 16'h0806, "after reset: ARP");
    writes_before = stub_writes;
    request_one(16'd4, 8'd2, 16'h0030, 32'h5555_AAAA);
    expect_one(16'd4, 8'd2, 0, 32'h5555_AAAA, 1'b1, "first request after reset");
    check(stub_writes == writes_before + 1, "after reset: sequence of the last request not executed");
    host.stream_next = 0;
    host.send_ack(64'd0);
    fork
      wait (ack_pointer == 64'd384);
      #200us;
    join_any
    disable fork;
    check(ack_pointer == 64'd384 && host.data_pattern_errors == 0, "after reset: stream");

    // Own addresses written at every cycle offset around the start of each kind of frame
    reset_sys();
    host.send_ack(64'd0);
    host.auto_ack = 1'b1;
    step = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int split = -2; split <= 2; split += 2)
        for (int offset = -1; offset <= 10; offset++) begin
          step++;
          frames_before = sent_frames[kind];
          fork
            change_addresses(offset, split, step);
            case (kind)
              0: host.send_arp_request(net_ip);
              1: request_one(16'(100 + step), 8'd1, 16'h0003, 32'd0);
              default: commit = commit + 64'd64;
            endcase
          join
          if (kind < 2) begin
            host.next_frame(60us);
            check(host.frame_length > 0, $sformatf("addresses: no frame of kind %0d at offset %0d", kind, offset));
          end else begin
            fork
              wait (ack_pointer == commit);
              #100us;
            join_any
            disable fork;
            check(ack_pointer == commit, $sformatf("addresses: data packet at offset %0d not acknowledged", offset));
          end
          check(sent_frames[kind] == frames_before + 1,
                $sformatf("addresses: %0d frames of kind %0d at offset %0d", sent_frames[kind] - frames_before,
                          kind, offset));
        end
    $display("addresses: %0d ARP replies, %0d responses, %0d data packets checked, %0d with a wrong source or checksum",
             sent_frames[0], sent_frames[1], sent_frames[2], address_errors);
    case_done("own_addresses_while_building");

    if (errors == 0) $display("PASS eth");
    else             $display("FAIL eth: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL eth: time-out");
    $finish;
  end

endmodule

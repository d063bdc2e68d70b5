// Receive parser for ARP, IPv4 and UDP, one byte per cycle from the receive FIFO.
// Fields are captured and checked by byte position while the frame streams past, and
// nothing is acted on until the end marker says the frame was good. Register request
// entries go straight into the register server's staging memory. A new frame is not
// started while the server is busy, so later frames wait in the receive FIFO and the
// staging memory always belongs to the frame being parsed. Everything a check needs from
// the byte count is registered with the taken word, so each check compares two registers
// and the verdict at the marker is an AND of registered field bits.
module eth_rx_parser
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [8:0]  in_data,
  output logic        in_ready,

  input  logic [47:0] net_mac,
  input  logic [31:0] net_ip,
  input  logic [15:0] net_reg_port,
  input  logic [15:0] net_data_port,
  input  logic        stage_free,

  // Staging memory write
  output logic        stage_write,
  output logic [5:0]  stage_index,
  output logic [63:0] stage_data,

  // Accepted frames
  output logic        arp_valid,
  output logic        request_valid,
  output logic        ack_seen,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,
  output logic [15:0] request_sequence,
  output logic [7:0]  request_opcode,
  output logic [6:0]  request_count,
  output logic [63:0] ack_value,

  // Frame counts
  output logic        frame_good,
  output logic        frame_bad,
  output logic        frame_overflow
);

  // Input buffer of two words. The FIFO word comes straight from a block RAM output, so it
  // lands in one register with no logic in front, as before. in_ready is a register that says
  // the buffer has room, so the parser's decision to take a word never reaches the FIFO's read
  // pointer. A landed word that is not taken moves to the spare register, which is older and
  // goes first.
  logic        held_valid, take, take_byte, take_marker, frame_start;
  logic [8:0]  held_data;
  logic [10:0] count;
  logic [7:0]  data;
  logic        marker, byte_valid, settling;
  logic [8:0]  landed_data, spare_data;
  logic        landed_valid, spare_valid, buffer_full, buffer_accept;

  assign buffer_accept = in_valid && !buffer_full;
  assign in_ready      = !buffer_full;
  assign held_valid    = landed_valid || spare_valid;
  assign held_data     = spare_valid ? spare_data : landed_data;

  always_ff @(posedge clk) begin
    if (buffer_accept) landed_data <= in_data;
    if (!spare_valid)  spare_data  <= landed_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      landed_valid <= 1'b0;
      spare_valid  <= 1'b0;
      buffer_full  <= 1'b0;
    end else begin
      if (spare_valid) begin
        spare_valid  <= !take;
        landed_valid <= landed_valid || buffer_accept;
        buffer_full  <= !take && (landed_valid || buffer_accept);
      end else begin
        spare_valid  <= landed_valid && !take && buffer_accept;
        landed_valid <= buffer_accept || (landed_valid && !take);
        buffer_full  <= landed_valid && !take && buffer_accept;
      end
    end
  end

  // Hold at a frame boundary from the request's marker until the server is free again.
  // A marker also waits two cycles after the last byte, one for the UDP checksum fold and
  // one for its registered compare.
  assign take        = held_valid && (!frame_start || (stage_free && !request_valid && !marker)) &&
                       !(held_data[8] && (byte_valid || settling));
  assign take_marker = take && held_data[8];
  assign take_byte   = take && !held_data[8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count       <= '0;
      frame_start <= 1'b1;
    end else if (take_marker) begin
      count       <= '0;
      frame_start <= 1'b1;
    end else if (take_byte) begin
      if (count != '1) count <= count + 1'b1;
      frame_start <= 1'b0;
    end
  end

  // Decode stage: every check below works on this registered copy of the taken word
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker     <= 1'b0;
      byte_valid <= 1'b0;
      settling   <= 1'b0;
    end else begin
      marker     <= take_marker;
      byte_valid <= take_byte;
      settling   <= byte_valid;
    end
  end

  // Byte positions, field ranges and expected bytes are decoded from the count a cycle
  // ahead, so no check below looks at a position itself
  logic in_destination, in_source_mac, in_arp_fixed, in_arp_mac, in_arp_ip, in_arp_target;
  logic in_ip_source, in_ip_target, in_header_sum, in_ack, in_entries, udp_word;
  logic long_enough, covers_length;
  logic [10:0] udp_end, frame_needed;
  logic [7:0]  own_mac_byte, own_ip_byte, arp_fixed_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] at_position;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (take) begin
      data           <= held_data[7:0];
      for (int n = 0; n <= 46; n++)
        at_position[n] <= count == 11'(n);
      in_destination <= (count < 11'd6);
      in_source_mac  <= (count >= 11'd6)  && (count < 11'd12);
      in_arp_fixed   <= (count > 11'd14)  && (count < 11'd22);
      in_arp_mac     <= (count >= 11'd22) && (count < 11'd28);
      in_arp_ip      <= (count >= 11'd28) && (count < 11'd32);
      in_arp_target  <= (count > 11'd38)  && (count < 11'd42);
      in_ip_source   <= (count >= 11'd26) && (count < 11'd30);
      in_ip_target   <= (count > 11'd30)  && (count < 11'd34);
      in_header_sum  <= (count > 11'd15)  && (count < 11'd34) && count[0];
      in_ack         <= (count >= 11'd42) && (count < 11'd50);
      in_entries     <= (count > 11'd45);
      udp_word       <= (count > 11'd35) && count[0] && ((count < 11'd42) || (count < udp_end));
      long_enough    <= (count >= 11'(MIN_FRAME));
      covers_length  <= (count >= frame_needed);

      case (count[2:0])
        3'd0:    own_mac_byte <= net_mac[47:40];
        3'd1:    own_mac_byte <= net_mac[39:32];
        3'd2:    own_mac_byte <= net_mac[31:24];
        3'd3:    own_mac_byte <= net_mac[23:16];
        3'd4:    own_mac_byte <= net_mac[15:8];
        default: own_mac_byte <= net_mac[7:0];
      endcase

      case (count[1:0])
        2'd2:    own_ip_byte <= net_ip[31:24];
        2'd3:    own_ip_byte <= net_ip[23:16];
        2'd0:    own_ip_byte <= net_ip[15:8];
        default: own_ip_byte <= net_ip[7:0];
      endcase

      case (count[2:0])
        3'd6:    arp_fixed_byte <= 8'h00;  // hardware type 1
        3'd7:    arp_fixed_byte <= 8'h01;
        3'd0:    arp_fixed_byte <= 8'h08;  // protocol type IPv4
        3'd1:    arp_fixed_byte <= 8'h00;
        3'd2:    arp_fixed_byte <= 8'h06;
        3'd3:    arp_fixed_byte <= 8'h04;
        3'd4:    arp_fixed_byte <= 8'h00;  // operation 1, request
        default: arp_fixed_byte <= 8'h01;
      endcase
    end
  end

  function automatic logic at(input logic [5:0] where);
    return byte_valid && at_position[where];
  endfunction

  logic [7:0] previous;

  always_ff @(posedge clk) begin
    if (byte_valid) previous <= data;
  end

  // Destination MAC
  logic unicast_ok, broadcast_ok;

  always_ff @(posedge clk) begin
    if (byte_valid && in_destination) begin
      unicast_ok   <= (at(0) || unicast_ok)   && (data == own_mac_byte);
      broadcast_ok <= (at(0) || broadcast_ok) && (data == 8'hFF);
    end
  end

  // Source MAC and ethertype. Two-byte fields here and below are checked a byte at a
  // time, with one registered bit for the high byte.
  logic        is_arp, is_ip, arp_high, ip_high;
  logic [47:0] eth_source;

  always_ff @(posedge clk) begin
    if (byte_valid && in_source_mac) eth_source <= {eth_source[39:0], data};
    if (at(12)) begin
      arp_high <= (data == ETHERTYPE_ARP[15:8]);
      ip_high  <= (data == ETHERTYPE_IPV4[15:8]);
    end
    if (at(13)) begin
      is_arp <= arp_high && (data == ETHERTYPE_ARP[7:0]);
      is_ip  <= ip_high && (data == ETHERTYPE_IPV4[7:0]);
    end
  end

  // ARP request: fixed fields, sender addresses, target protocol address
  logic        arp_fixed_ok, arp_target_ok;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  always_ff @(posedge clk) begin
    if (at(14) || (byte_valid && in_arp_fixed))
      arp_fixed_ok <= (at(14) || arp_fixed_ok) && (data == arp_fixed_byte);

    if (byte_valid && in_arp_mac) arp_mac <= {arp_mac[39:0], data};
    if (byte_valid && in_arp_ip) arp_ip  <= {arp_ip[23:0], data};

    if (at(38) || (byte_valid && in_arp_target))
      arp_target_ok <= (at(38) || arp_target_ok) && (data == own_ip_byte);
  end

  // IPv4 header: no options, no fragments, UDP, own address, good checksum. The header
  // sum is folded in a cycle of its own, and the check a byte later compares the fold
  // against its two possible all-ones forms instead of adding the carry back in.
  logic        version_ok, fragment_ok, protocol_ok, destination_ok, checksum_ok;
  logic [15:0] total_length, udp_length_expected;
  logic        total_length_small;
  logic [19:0] header_sum;
  logic [16:0] header_fold;
  logic [31:0] ip_source;

  always_ff @(posedge clk) begin
    if (at(14)) version_ok <= (data == 8'h45);
    if (at(17)) total_length <= {previous, data};
    if (at(18)) begin
      udp_length_expected <= total_length - 16'd20;
      total_length_small  <= (total_length[15:11] == 5'd0);
    end
    if (at(20)) fragment_ok <= (data[5:0] == 6'd0);
    if (at(21)) fragment_ok <= fragment_ok && (data == 8'h00);
    if (at(23)) protocol_ok <= (data == IP_PROTO_UDP);
    if (byte_valid && in_ip_source) ip_source <= {ip_source[23:0], data};

    if (at(30) || (byte_valid && in_ip_target))
      destination_ok <= (at(30) || destination_ok) && (data == own_ip_byte);

    if (at(15))
      header_sum <= 20'({previous, data});
    else if (byte_valid && in_header_sum)
      header_sum <= header_sum + 20'({previous, data});

    header_fold <= {1'b0, header_sum[15:0]} + 17'(header_sum[19:16]);
    if (at(35)) checksum_ok  <= (header_fold == 17'h0_FFFF) || (header_fold == 17'h1_FFFE);
    if (at(34)) frame_needed <= total_length[10:0] + 11'd14;
  end

  // UDP header
  logic        to_reg_port, to_data_port, udp_length_ok;
  logic        reg_port_high, data_port_high, udp_length_high;
  logic [15:0] udp_length, udp_source, request_length;
  logic        request_length_even;

  always_ff @(posedge clk) begin
    if (at(35)) udp_source <= {previous, data};
    if (at(36)) begin
      reg_port_high  <= (data == net_reg_port[15:8]);
      data_port_high <= (data == net_data_port[15:8]);
    end
    if (at(37)) begin
      to_reg_port  <= reg_port_high && (data == net_reg_port[7:0]);
      to_data_port <= data_port_high && (data == net_data_port[7:0]);
    end
    if (at(38)) udp_length_high <= (data == udp_length_expected[15:8]);
    if (at(39)) begin
      udp_length    <= {previous, data};
      udp_length_ok <= udp_length_high && (data == udp_length_expected[7:0]) && total_length_small;
    end
    if (at(40)) request_length <= udp_length - 16'd12;
    if (at(41)) request_length_even <= (request_length[15:11] == 5'd0) && (request_length[2:0] == 3'd0);
  end

  // UDP checksum. The datagram's words are summed with end-around carry as they stream
  // past, the add and the carry fold taking one cycle each (a word arrives at most every
  // second cycle). The pseudo-header sum is built in plain steps while the header arrives,
  // and the final comparison is registered every cycle: the total is 0xFFFF exactly when
  // the datagram sum is the complement of the pseudo-header sum, or both are 0xFFFF.
  // Accepted datagrams all have an even length, so the odd-byte pad is not needed.
  logic [16:0] partial, pseudo_source, pseudo_target, pseudo_rest;
  logic [17:0] pseudo_wide;
  logic [18:0] pseudo_total;
  logic [16:0] pseudo_folded;
  logic [15:0] udp_sum, pseudo;
  logic        partial_pending, udp_checksum_high, udp_checksum_zero, udp_checksum_ok;

  always_ff @(posedge clk) begin
    if (at(40)) begin
      udp_end       <= 11'd34 + udp_length[10:0];
      pseudo_source <= 17'(ip_source[31:16]) + 17'(ip_source[15:0]);
      pseudo_target <= 17'(net_ip[31:16]) + 17'(net_ip[15:0]);
      pseudo_rest   <= 17'(IP_PROTO_UDP) + 17'(udp_length);
    end
    if (at(40)) udp_checksum_high <= (data == 8'h00);
    if (at(41)) begin
      udp_checksum_zero <= udp_checksum_high && (data == 8'h00);
      pseudo_wide       <= 18'(pseudo_source) + 18'(pseudo_target);
    end
    if (at(42)) pseudo_total  <= 19'(pseudo_wide) + 19'(pseudo_rest);
    if (at(43)) pseudo_folded <= 17'(pseudo_total[15:0]) + 17'(pseudo_total[18:16]);
    if (at(44)) pseudo        <= pseudo_folded[15:0] + 16'(pseudo_folded[16]);

    if (at(35)) begin
      udp_sum         <= {previous, data};
      partial_pending <= 1'b0;
    end else if (byte_valid && udp_word) begin
      partial         <= {1'b0, udp_sum} + {1'b0, previous, data};
      partial_pending <= 1'b1;
    end else if (partial_pending) begin
      udp_sum         <= partial[15:0] + 16'(partial[16]);
      partial_pending <= 1'b0;
    end

    udp_checksum_ok <= udp_checksum_zero || (udp_sum == ~pseudo) ||
                       (udp_sum == 16'hFFFF && pseudo == 16'hFFFF);
  end

  // UDP payload: request header and entries, or an acknowledge
  logic [6:0]  entry_index;
  logic [2:0]  entry_byte;
  logic        opcode_ok, count_ok, request_length_ok, ack_length_ok;
  logic [15:0] sequence_value;
  logic [7:0]  opcode_value;
  logic [6:0]  count_value;

  always_ff @(posedge clk) begin
    if (at(42)) sequence_value[7:0]  <= data;
    if (at(43)) sequence_value[15:8] <= data;
    if (at(44)) begin
      opcode_value <= data;
      opcode_ok    <= (data == OPCODE_READ) || (data == OPCODE_WRITE);
    end
    if (at(45)) begin
      count_value       <= data[6:0];
      count_ok          <= (data != 8'd0) && (data <= 8'(MAX_ENTRIES));
      request_length_ok <= request_length_even && (request_length[10:3] == data);
      ack_length_ok     <= (udp_length == 16'd16);
    end

    if (byte_valid && in_ack) ack_value <= {data, ack_value[63:8]};

    if (at(45)) begin
      entry_index <= '0;
      entry_byte  <= '0;
    end else if (byte_valid && in_entries) begin
      entry_byte <= entry_byte + 1'b1;
      if (entry_byte == 3'd7 && entry_index != 7'd64) entry_index <= entry_index + 1'b1;
    end

    if (byte_valid && in_entries) stage_data <= {data, stage_data[63:8]};
  end

  // One entry complete
  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_write <= 1'b0;
    else     stage_write <= byte_valid && in_entries && entry_byte == 3'd7 &&
                            entry_index < 7'(MAX_ENTRIES) && is_ip && to_reg_port;
  end

  always_ff @(posedge clk) begin
    stage_index <= entry_index[5:0];
  end

  // Field verdicts, registered every cycle. Every field is final by byte 49 and the marker
  // of a frame long enough to count comes ten bytes later, so these are settled by then.
  logic udp_fields_ok, arp_fields_ok, request_fields_ok, ack_fields_ok;

  assign udp_fields_ok = is_ip && unicast_ok && version_ok && fragment_ok && protocol_ok &&
                         destination_ok && checksum_ok && udp_length_ok;

  always_ff @(posedge clk) begin
    arp_fields_ok     <= is_arp && (unicast_ok || broadcast_ok) && arp_fixed_ok && arp_target_ok;
    request_fields_ok <= udp_fields_ok && to_reg_port && opcode_ok && count_ok && request_length_ok;
    ack_fields_ok     <= udp_fields_ok && to_data_port && ack_length_ok && (ack_value[2:0] == 3'd0);
  end

  // Verdict at the end marker
  logic frame_ok, udp_ok;

  assign frame_ok = marker && data[MARK_GOOD] && long_enough;
  assign udp_ok   = frame_ok && covers_length && udp_checksum_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arp_valid      <= 1'b0;
      request_valid  <= 1'b0;
      ack_seen       <= 1'b0;
      frame_good     <= 1'b0;
      frame_bad      <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      arp_valid      <= frame_ok && arp_fields_ok;
      request_valid  <= udp_ok && request_fields_ok;
      ack_seen       <= udp_ok && ack_fields_ok;
      frame_good     <= marker && data[MARK_GOOD];
      frame_bad      <= marker && !data[MARK_GOOD];
      frame_overflow <= marker && data[MARK_OVERFLOW];
    end
  end

  // Hold the request and sender fields for the cycle of the pulse
  always_ff @(posedge clk) begin
    if (marker) begin
      source_mac       <= is_arp ? arp_mac : eth_source;
      source_ip        <= is_arp ? arp_ip : ip_source;
      source_port      <= udp_source;
      request_sequence <= sequence_value;
      request_opcode   <= opcode_value;
      request_count    <= count_value;
    end
  end

endmodule

// Transmit frame builder and arbiter for ARP replies, register responses and data packets.
// A pending request is chosen in rotating order, its IPv4 header checksum is summed in
// a short pipeline, and the whole header (and a payload prefix of up to eight bytes) is
// loaded into a shift register. The payload then follows as 64-bit words from the
// source's memory, prefetched one word ahead, so the MAC is never starved mid-frame.
module eth_tx_builder
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] net_mac,
  input  logic [31:0] net_ip,
  input  logic [15:0] net_reg_port,
  input  logic [15:0] net_data_port,

  // ARP reply
  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  // Register response
  input  logic        response_pending,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [15:0] response_sequence,
  input  logic [7:0]  response_opcode,
  input  logic [6:0]  response_count,
  output logic        response_done,

  // Data packet
  input  logic        data_pending,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [63:0] data_offset,
  input  logic [7:0]  data_words,
  output logic        data_done,

  // Payload words: data_word one cycle and response_word two cycles after read_index
  output logic [7:0]  read_index,
  input  logic [63:0] response_word,
  input  logic [63:0] data_word,

  // MAC
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_last,
  input  logic        out_ready
);

  typedef enum logic [3:0] {IDLE, SELECT, SUM, ADD, FOLD, INVERT, LOAD, PRIME, SEND} state_t;
  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_RESPONSE, SOURCE_DATA} source_t;

  state_t  state;
  source_t source, last_source;

  // Rotating choice: the source that sent last goes to the back
  logic    choose_arp, choose_response, choose_data;

  always_comb begin
    choose_arp      = 1'b0;
    choose_response = 1'b0;
    choose_data     = 1'b0;
    case (last_source)
      SOURCE_ARP: begin
        if (response_pending)  choose_response = 1'b1;
        else if (data_pending) choose_data     = 1'b1;
        else if (arp_pending)  choose_arp      = 1'b1;
      end
      SOURCE_RESPONSE: begin
        if (data_pending)          choose_data     = 1'b1;
        else if (arp_pending)      choose_arp      = 1'b1;
        else if (response_pending) choose_response = 1'b1;
      end
      default: begin
        if (arp_pending)           choose_arp      = 1'b1;
        else if (response_pending) choose_response = 1'b1;
        else if (data_pending)     choose_data     = 1'b1;
      end
    endcase
  end

  // Frame fields, latched in the cycle after the choice
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] source_port, destination_port;
  logic [63:0] prefix;
  logic [5:0]  header_bytes;
  logic [7:0]  word_count;
  logic [15:0] total_length, udp_length, identification;
  logic [17:0] sum_upper, sum_lower;
  logic [18:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] checksum;

  // Our own addresses are taken once per frame, so a register write while a frame is built
  // cannot give it a checksum of other addresses than its header
  logic [47:0] source_mac;
  logic [31:0] source_ip;

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      source_mac <= net_mac;
      source_ip  <= net_ip;
      if (source == SOURCE_ARP) begin
        destination_mac <= arp_mac;
        destination_ip  <= arp_ip;
        header_bytes    <= 6'(HEADER_BYTES);
        word_count      <= 8'd0;
      end else if (source == SOURCE_RESPONSE) begin
        destination_mac  <= response_mac;
        destination_ip   <= response_ip;
        source_port      <= net_reg_port;
        destination_port <= response_port;
        prefix           <= {32'd0, 1'b0, response_count, response_opcode | 8'h80, response_sequence};
        header_bytes     <= 6'(HEADER_BYTES + 4);
        word_count       <= {1'b0, response_count};
        udp_length       <= 16'd12 + {6'd0, response_count, 3'd0};
        total_length     <= 16'd32 + {6'd0, response_count, 3'd0};
      end else begin
        destination_mac  <= host_mac;
        destination_ip   <= host_ip;
        source_port      <= net_data_port;
        destination_port <= host_port;
        prefix           <= data_offset;
        header_bytes     <= 6'(HEADER_BYTES + 8);
        word_count       <= data_words;
        udp_length       <= 16'd16 + {5'd0, data_words, 3'd0};
        total_length     <= 16'd36 + {5'd0, data_words, 3'd0};
      end
    end

    // IPv4 header checksum: constant words are version/length 0x4500, flags 0x4000 and
    // TTL/protocol 0x4011, so their sum 0xC511 enters as one term
    if (state == SUM) begin
      sum_upper <= 18'h0C511 + 18'(total_length) + 18'(identification);
      sum_lower <= 18'(source_ip[31:16]) + 18'(source_ip[15:0]) +
                   18'(destination_ip[31:16]) + 18'(destination_ip[15:0]);
    end
    if (state == ADD)    sum_total  <= 19'(sum_upper) + 19'(sum_lower);
    if (state == FOLD)   sum_folded <= 17'(sum_total[15:0]) + 17'(sum_total[18:16]);
    if (state == INVERT) checksum   <= ~(sum_folded[15:0] + 16'(sum_folded[16]));
  end

  // Header in wire order, byte 0 in the top bits
  logic [399:0] udp_header, arp_header, header;
  logic [63:0]  prefix_wire;

  always_comb begin
    for (int i = 0; i < 8; i++) prefix_wire[63-8*i -: 8] = prefix[8*i +: 8];
  end

  assign udp_header = {destination_mac, source_mac, ETHERTYPE_IPV4,
                       8'h45, 8'h00, total_length, identification, 16'h4000,
                       IP_TTL, IP_PROTO_UDP, checksum, source_ip, destination_ip,
                       source_port, destination_port, udp_length, 16'h0000, prefix_wire};

  assign arp_header = {destination_mac, source_mac, ETHERTYPE_ARP,
                       16'h0001, ETHERTYPE_IPV4, 8'h06, 8'h04, 16'h0002,
                       source_mac, source_ip, destination_mac, destination_ip, 64'd0};

  // Byte stream
  logic [5:0]  header_left;
  logic [7:0]  words_left;
  logic [2:0]  word_byte;

  // Count flags, kept beside the counts so the last-byte decision starts from flops
  logic        header_busy, header_final, words_none, words_final, byte_final;
  logic [63:0] word;
  logic [63:0] next_word;
  logic [7:0]  fetch_index;
  logic        frame_end;

  // The packet memory output is registered before the source choice, because the block
  // RAM clock-to-output alone takes most of a cycle. The server registers its own word.
  logic [63:0] data_word_q;

  always_ff @(posedge clk) begin
    data_word_q <= data_word;
  end

  assign next_word = (source == SOURCE_DATA) ? data_word_q : response_word;
  assign out_valid = (state == SEND);
  assign out_data  = header_busy ? header[399:392] : word[7:0];
  assign out_last  = (header_final && words_none) || (!header_busy && words_final && byte_final);

  // The header is loaded and shifted in groups of eight bytes, each with its own registered
  // controls, so no single net reaches all 400 flops. A group follows the fields while it is
  // not sending and shifts on out_ready while it is. Shifting past the header's end is
  // harmless, because out_data then takes the payload word.
  //
  // Synthesis merges flops with equal inputs, so the copies of sending differ in the steps at
  // which they start and stop. Each starts in LOAD or PRIME, after the fields are final and
  // before the MAC can be ready, and stops in SEND, IDLE, SELECT or SUM, before the next load.
  localparam int HEADER_GROUPS = 7;

  logic [HEADER_GROUPS-1:0] group_sending, group_arp, group_start, group_stop;

  always_comb begin
    for (int g = 0; g < HEADER_GROUPS; g++) begin
      group_start[g] = (g % 2 == 0) ? state == PRIME : state == LOAD;
      case (g / 2)
        0:       group_stop[g] = frame_end;
        1:       group_stop[g] = state == IDLE;
        2:       group_stop[g] = state == SELECT;
        default: group_stop[g] = state == SUM;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_sending <= '0;
      group_arp     <= '0;
    end else begin
      for (int g = 0; g < HEADER_GROUPS; g++) begin
        if (group_start[g])     group_sending[g] <= 1'b1;
        else if (group_stop[g]) group_sending[g] <= 1'b0;
        if (!group_sending[g])  group_arp[g]     <= source == SOURCE_ARP;
      end
    end
  end

  logic [399:0] header_shifted;

  assign header_shifted = {header[391:0], 8'h00};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 50; i++) begin
      if (!group_sending[i / 8])
        header[399 - 8*i -: 8] <= group_arp[i / 8] ? arp_header[399 - 8*i -: 8] : udp_header[399 - 8*i -: 8];
      else if (out_ready)
        header[399 - 8*i -: 8] <= header_shifted[399 - 8*i -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRIME) word <= next_word;
    else if (state == SEND && out_ready && !header_busy) begin
      if (byte_final) word <= next_word;
      else                   word <= word >> 8;
    end
  end

  // The memories are read in every cycle at fetch_index, the next word to load. It is
  // set to 0 in FOLD, so word 0 reaches next_word in PRIME, and each later word has
  // the eight cycles of the word before it to arrive.

  assign read_index = fetch_index;

  // Done in the cycle of the last byte, so the source drops its request before the next choice
  assign frame_end     = (state == SEND) && out_ready && out_last;
  assign arp_done      = frame_end && (source == SOURCE_ARP);
  assign response_done = frame_end && (source == SOURCE_RESPONSE);
  assign data_done     = frame_end && (source == SOURCE_DATA);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      source         <= SOURCE_ARP;
      last_source    <= SOURCE_DATA;
      identification <= '0;
      header_left    <= '0;
      words_left     <= '0;
      word_byte      <= '0;
      fetch_index    <= '0;
      header_busy    <= 1'b0;
      header_final   <= 1'b0;
      words_none     <= 1'b1;
      words_final    <= 1'b0;
      byte_final     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (choose_arp)           source <= SOURCE_ARP;
          else if (choose_response) source <= SOURCE_RESPONSE;
          else                      source <= SOURCE_DATA;
          if (choose_arp || choose_response || choose_data) state <= SELECT;
        end

        SELECT: state <= SUM;
        SUM:    state <= ADD;
        ADD:    state <= FOLD;

        FOLD: begin
          fetch_index <= '0;
          state       <= INVERT;
        end

        INVERT: state <= LOAD;

        LOAD: begin
          header_left  <= header_bytes;
          words_left   <= word_count;
          word_byte    <= '0;
          header_busy  <= header_bytes != 6'd0;
          header_final <= header_bytes == 6'd1;
          words_none   <= word_count == 8'd0;
          words_final  <= word_count == 8'd1;
          byte_final   <= 1'b0;
          state       <= PRIME;
        end

        PRIME: begin
          fetch_index <= 8'd1;
          state       <= SEND;
        end

        SEND: begin
          if (out_ready) begin
            if (header_busy) begin
              header_left  <= header_left - 1'b1;
              header_busy  <= !header_final;
              header_final <= header_left == 6'd2;
            end else begin
              word_byte  <= word_byte + 1'b1;
              byte_final <= word_byte == 3'd6;
              if (byte_final) begin
                words_left  <= words_left - 1'b1;
                fetch_index <= fetch_index + 1'b1;
                words_none  <= words_final;
                words_final <= words_left == 8'd2;
              end
            end

            if (out_last) begin
              last_source <= source;
              if (source != SOURCE_ARP) identification <= identification + 1'b1;
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

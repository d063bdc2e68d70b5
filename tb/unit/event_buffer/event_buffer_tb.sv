// Event buffer manager with the SDRAM controller and part models, against a host model
`timescale 1ns/1ps
module event_buffer_tb;
  import dgtz_pkg::*;

  parameter string TEST      = "cases";   // cases, random, full or rate
  parameter int    SEED      = 1;
  parameter int    RING_BITS = 15;        // 32 KiB ring, 16 pages

  localparam int RING_WORDS     = 1 << (RING_BITS - 3);
  localparam int POWERUP_CYCLES = 500;
  localparam int STREAM_WORDS   = 1 << 18;
  localparam int TIMEOUT_US     = 20;

  logic clk = 1'b0;
  logic sdram_clock = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;
  always @(clk) sdram_clock <= #4.0 clk;

  // Event FIFO side
  logic [63:0] event_data = '0;
  logic        event_last = 1'b0, event_valid = 1'b0, event_ready;
  logic        proc_in_reset = 1'b0, clock_loss = 1'b0;
  logic        image_b = 1'b0;

  // Packetizer side
  logic        send_valid, send_ready = 1'b0;
  logic [63:0] send_offset;
  logic [7:0]  send_words;
  logic [63:0] send_data;
  logic        send_data_valid, send_data_last, send_data_ready = 1'b0;
  logic        ack_valid = 1'b0;
  logic [63:0] ack_offset = '0;
  logic [31:0] resend_timeout_us = TIMEOUT_US;
  logic [31:0] status_write, status_send, status_ack, status_events, status_resends;

  // Controller port
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [23:0] mem_cmd_addr;
  logic [9:0]  mem_cmd_words;
  logic [31:0] mem_wr_data, mem_rd_data;
  logic        mem_wr_ready, mem_rd_valid;

  event_buffer #(.RING_BITS(RING_BITS)) dut (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (rst),
    .event_data        (event_data),
    .event_last        (event_last),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .proc_in_reset     (proc_in_reset),
    .clock_loss        (clock_loss),
    .image_b           (image_b),
    .mem_cmd_valid     (mem_cmd_valid),
    .mem_cmd_ready     (mem_cmd_ready),
    .mem_cmd_write     (mem_cmd_write),
    .mem_cmd_addr      (mem_cmd_addr),
    .mem_cmd_words     (mem_cmd_words),
    .mem_wr_data       (mem_wr_data),
    .mem_wr_ready      (mem_wr_ready),
    .mem_rd_data       (mem_rd_data),
    .mem_rd_valid      (mem_rd_valid),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_offset       (send_offset),
    .send_words        (send_words),
    .send_data         (send_data),
    .send_data_valid   (send_data_valid),
    .send_data_last    (send_data_last),
    .send_data_ready   (send_data_ready),
    .ack_valid         (ack_valid),
    .ack_offset        (ack_offset),
    .resend_timeout_us (resend_timeout_us),
    .status_write      (status_write),
    .status_send       (status_send),
    .status_ack        (status_ack),
    .status_events     (status_events),
    .status_resends    (status_resends)
  );

  wire         sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ctrl #(.POWERUP_CYCLES(POWERUP_CYCLES)) u_sdram (
    .clk         (clk),
    .rst         (rst),
    .sdram_clock (sdram_clock),
    .cmd_valid   (mem_cmd_valid),
    .cmd_ready   (mem_cmd_ready),
    .cmd_write   (mem_cmd_write),
    .cmd_addr    (mem_cmd_addr),
    .cmd_words   (mem_cmd_words),
    .wr_data     (mem_wr_data),
    .wr_ready    (mem_wr_ready),
    .rd_data     (mem_rd_data),
    .rd_valid    (mem_rd_valid),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_csn   (sdram_csn),
    .sdram_rasn  (sdram_rasn),
    .sdram_casn  (sdram_casn),
    .sdram_wen   (sdram_wen),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // Board at the nominal delays of the memory unit's budget
  logic        board_clk;
  logic [19:0] board_control;
  logic [3:0]  board_dqm;

  always @(sdram_clk) board_clk <= #3.5 sdram_clk;
  always @(sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a)
    board_control <= #3.5 {sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a};
  always @(sdram_dqm) board_dqm <= #3.5 sdram_dqm;

  for (genvar part = 0; part < 2; part++) begin : g_part
    sdram_model #(
      .PART         (part),
      .POOL_PAGES   (64),
      .T_POWERUP    (POWERUP_CYCLES * 8.0),
      .DQ_IN_DELAY  (3.5),
      .DQ_OUT_DELAY (0.5)
    ) u_model (
      .clk  (board_clk),
      .cke  (board_control[19]),
      .csn  (board_control[18]),
      .rasn (board_control[17]),
      .casn (board_control[16]),
      .wen  (board_control[15]),
      .ba   (board_control[14:13]),
      .a    (board_control[12:0]),
      .dqm  (board_dqm[2*part +: 2]),
      .dq   (sdram_dq[16*part +: 16])
    );
  end

  int seed = SEED;
  int failures = 0;

  // Planted-bug runs stop at the first error
  bit stop_on_error = $test$plusargs("stop_on_error");

  task automatic fail(input string message);
    failures++;
    $display("error at %0.1f ns: %s", $realtime, message);
    if (stop_on_error) begin
      $display("FAIL event_buffer %s: stopped at the first error", TEST);
      $finish;
    end
  endtask

  function automatic int chance(input int percent);
    return {$random(seed)} % 100 < percent;
  endfunction

  // Reference stream, built from the words the manager accepts
  logic [63:0] reference [0:STREAM_WORDS-1];
  longint      accepted   = 0;     // words accepted
  longint      committed  = 0;     // end of the last complete or closed event
  longint      open_start = -1;    // header offset of the open event
  longint      events_expected = 0;

  always @(posedge clk) begin
    if (!rst && event_valid && event_ready) begin
      reference[accepted % STREAM_WORDS] = event_data;
      if (open_start < 0)
        open_start = accepted;
      accepted++;
      if (event_last) begin
        committed = accepted;
        open_start = -1;
        events_expected++;
      end
    end
    if (proc_in_reset && event_ready)
      fail("event_ready high while the processing domain is in reset");
  end

  // Checked between edges, where the count and the pointer of one edge are both visible
  always @(negedge clk) begin
    if (!rst && accepted - longint'(status_ack / 8) > RING_WORDS)
      fail("more words held than the ring holds");
  end

  // Expected effect of a close on the open event, by the image's kind: image A patches the
  // header, with the clock-loss flag only for a clock loss, and image B drops the hit
  task automatic expect_close(input bit loss);
    if (open_start >= 0) begin
      logic [63:0] header;
      header = reference[open_start % STREAM_WORDS];
      if (!image_b) begin
        header[55:48] = header[55:48] | 8'(loss << FLAG_CLOCK_LOSS) | 8'(1 << FLAG_TRUNCATED);
        header[31:0]  = 32'(accepted - open_start);
        reference[open_start % STREAM_WORDS] = header;
        committed = accepted;
        events_expected++;
      end else begin
        accepted = committed;
      end
      open_start = -1;
    end
  endtask

  // Event source
  longint event_number = 0;

  function automatic logic [63:0] body_word(input longint number, input int index);
    return {8'h5A, 24'(number), 32'(index)};
  endfunction

  task automatic put_word(input logic [63:0] data, input bit last);
    event_data  <= data;
    event_last  <= last;
    event_valid <= 1'b1;
    do @(posedge clk); while (!event_ready);
    event_valid <= 1'b0;
  endtask

  // An image A event of the given length, of which only the first words are sent
  task automatic put_event(input int words, input int send_words, input int gap_percent);
    event_number++;
    for (int index = 0; index < send_words; index++) begin
      if (index == 0)
        put_word(event_word0(8'h00, 16'(event_number), 32'(words)), words == 1);
      else
        put_word(body_word(event_number, index), index == words - 1);
      while (chance(gap_percent)) @(posedge clk);
    end
  endtask

  // An image B hit, two words, its time field from the event number and a high part
  task automatic put_hit(input int send_words, input logic [7:0] time_high = 8'h00);
    event_number++;
    put_word(hit_word0({time_high, 40'(event_number)}, 2'd0, 10'd0, 4'(event_number)), 1'b0);
    if (send_words > 1)
      put_word(hit_word1(16'(event_number), 8'd0, 20'd0, 20'd0), 1'b1);
  endtask

  // Processing domain reset while an event may be open, after a clock loss or by the host
  task automatic processing_reset(input int cycles, input bit loss);
    @(posedge clk);
    proc_in_reset <= 1'b1;
    clock_loss    <= loss;
    @(posedge clk);
    expect_close(loss);
    repeat (cycles) @(posedge clk);
    proc_in_reset <= 1'b0;
    clock_loss    <= 1'b0;
  endtask

  // Host and packetizer model
  int     ready_percent = 100, data_percent = 100;
  bit     accepting = 1'b1, auto_ack = 1'b1;
  int     packet_loss = 0, ack_loss = 0, ack_duplicate = 0, ack_stale = 0, ack_beyond = 0;
  longint drop_offset = -1;
  longint received = 0, acked = 0, offered_end = 0;
  longint packet_offset, packet_words, packet_index = 0;
  bit     in_packet = 1'b0;
  longint packets = 0, packet_log_offset [0:4095], packet_log_words [0:4095];
  longint words_delivered = 0;
  longint ack_queue [$];

  always @(posedge clk) begin
    if (rst) begin
      in_packet = 1'b0;
    end else begin
      if (send_valid && send_ready) begin
        if (in_packet)
          fail("packet offered before the previous one ended");
        packet_offset = send_offset / 8;
        packet_words  = send_words;
        packet_index  = 0;
        in_packet     = 1'b1;
        if (send_offset % 8 != 0 || send_words == 0 || send_words > 183)
          fail($sformatf("bad packet offset %0d words %0d", send_offset, send_words));
        if (packet_offset + packet_words > committed)
          fail($sformatf("packet %0d+%0d words reaches past commit %0d", packet_offset, packet_words, committed));
        if (packet_offset + packet_words > acked + (1 << 17))
          fail("packet beyond the send window");
        if (packet_offset + packet_words > offered_end)
          offered_end = packet_offset + packet_words;
        packet_log_offset[packets % 4096] = packet_offset;
        packet_log_words[packets % 4096]  = packet_words;
        packets++;
      end
      if (send_data_valid && send_data_ready) begin
        if (!in_packet)
          fail("send data outside a packet");
        else begin
          longint offset;
          offset = packet_offset + packet_index;
          if (send_data !== reference[offset % STREAM_WORDS])
            fail($sformatf("word at offset %0d is %h, expected %h", offset, send_data, reference[offset % STREAM_WORDS]));
          packet_index++;
          if (send_data_last != (packet_index == packet_words))
            fail("send_data_last misplaced");
          if (packet_index == packet_words) begin
            in_packet = 1'b0;
            if (packet_offset == drop_offset) begin
              drop_offset = -1;
            end else if (chance(packet_loss)) begin
              ;
            end else if (packet_offset <= received && received < packet_offset + packet_words) begin
              words_delivered += packet_offset + packet_words - received;
              received = packet_offset + packet_words;
            end
            if (auto_ack) begin
              if (!chance(ack_loss)) ack_queue.push_back(received);
              if (chance(ack_duplicate)) ack_queue.push_back(received);
              if (chance(ack_stale)) ack_queue.push_back(received - {$random(seed)} % 300);
              // Beyond everything offered, since an acknowledge at or below sent is one the
              // board must take
              if (chance(ack_beyond)) ack_queue.push_back(offered_end + 1 + {$random(seed)} % 5000);
            end
          end
        end
      end
      send_ready      <= accepting && !in_packet && chance(ready_percent);
      send_data_ready <= chance(data_percent);
    end
  end

  // Acknowledges leave one at a time
  always @(posedge clk) begin
    ack_valid <= 1'b0;
    if (!rst && ack_queue.size() != 0 && chance(30)) begin
      longint value;
      value = ack_queue.pop_front();
      if (value < 0) value = 0;
      ack_valid  <= 1'b1;
      ack_offset <= 64'(value) * 8;
      if (value > acked && value <= received)
        acked = value;
    end
  end

  // Patch bursts and queue drops seen
  int patches = 0, queue_drops = 0;

  always @(posedge clk) begin
    if (!rst && dut.engine == dut.PATCH && dut.burst_done)
      patches++;
    if (!rst && dut.drop)
      queue_drops++;
  end

  // Nothing unacknowledged is freed
  always @(posedge clk) begin
    if (!rst && longint'(status_ack) > (received * 8) % (64'd1 << 32))
      fail($sformatf("acknowledge pointer %0d above the host's %0d", status_ack, received * 8));
  end

  task automatic send_ack(input longint words);
    ack_queue.push_back(words);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until the host holds everything committed and has freed it
  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while ((received != committed || status_ack != 32'(committed * 8)) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == limit)
      fail($sformatf("not drained: committed %0d, received %0d, acknowledged %0d", committed, received, status_ack / 8));
  endtask

  task automatic system_reset;
    @(posedge clk);
    #1 rst = 1'b1;
    event_valid <= 1'b0;
    repeat (3) @(posedge clk);
    accepted = 0; committed = 0; open_start = -1; events_expected = 0;
    received = 0; acked = 0; offered_end = 0; packets = 0; drop_offset = -1;
    ack_queue.delete();
    #1 rst = 1'b0;
  endtask

  function automatic int find_packet(input longint offset, input longint words, input longint from);
    for (longint i = from; i < packets; i++)
      if (packet_log_offset[i % 4096] == offset && (words < 0 || packet_log_words[i % 4096] == words))
        return int'(i);
    return -1;
  endfunction

  `include "event_buffer_cases.svh"

  initial begin
    string test;
    test = TEST;
    #1;
    if (test == "cases")
      run_cases();
    else if (test == "random")
      run_random();
    else if (test == "full")
      run_full();
    else if (test == "rate")
      run_rate();
    else
      fail({"unknown test ", test});

    if (g_part[0].u_model.violations + g_part[1].u_model.violations != 0)
      fail("model timing violations");
    if (status_events != 32'(events_expected))
      fail($sformatf("event count %0d, expected %0d", status_events, events_expected));
    if (failures == 0)
      $display("PASS event_buffer %s", TEST);
    else
      $display("FAIL event_buffer %s: %0d errors", TEST, failures);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL event_buffer %s: time-out", TEST);
    $finish;
  end

endmodule

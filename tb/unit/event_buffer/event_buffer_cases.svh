// Scenarios of the event buffer testbench, included into its module

task automatic wait_until_received(input longint words, input int limit, input string what);
  int cycles;
  cycles = 0;
  while (received < words && cycles < limit) begin
    @(posedge clk);
    cycles++;
  end
  if (received < words)
    fail($sformatf("%s: host holds %0d words, expected %0d", what, received, words));
endtask

task automatic wait_until_ack(input longint words, input int limit, input string what);
  int cycles;
  cycles = 0;
  while (status_ack != 32'(words * 8) && cycles < limit) begin
    @(posedge clk);
    cycles++;
  end
  if (status_ack != 32'(words * 8))
    fail($sformatf("%s: CTRL_BUF_ACK is %0d, expected %0d", what, status_ack, words * 8));
endtask

task automatic wait_for_packet(input longint offset, input longint words, input longint from,
                               input int limit, input string what);
  int cycles;
  cycles = 0;
  while (find_packet(offset, words, from) < 0 && cycles < limit) begin
    @(posedge clk);
    cycles++;
  end
  if (find_packet(offset, words, from) < 0)
    fail($sformatf("%s: no packet at offset %0d bytes, %0d bytes", what, offset * 8, words * 8));
endtask

// Directed cases, among them the protocol models' counterexamples
task automatic run_cases;
  longint first, resends_before;
  int     patches_before, drops_before;

  // A word offered in the first cycle after sys reset is taken in that cycle
  repeat (3) @(posedge clk);
  event_data  <= event_word0(8'h00, 16'h0001, 32'd1);
  event_last  <= 1'b1;
  event_valid <= 1'b1;
  #1 rst = 1'b0;
  @(posedge clk);
  #1;
  if (accepted != 1)
    fail("word offered in the first cycle after sys reset not taken");
  event_valid <= 1'b0;
  wait_until_received(1, 5000, "first word after reset");
  drain(5000);

  // buffer_send_committed_only: no byte of an incomplete event leaves the board
  system_reset();
  put_event(1, 1, 0);
  put_event(3, 2, 0);
  wait_cycles(3000);
  if (received != 1 || find_packet(1, -1, 0) >= 0)
    fail("buffer_send_committed_only: data of the incomplete event was sent");
  if (status_write != 32'd8)
    fail($sformatf("buffer_send_committed_only: CTRL_BUF_WRITE is %0d, expected 8", status_write));
  put_word(body_word(event_number, 2), 1'b1);
  wait_for_packet(1, 3, 0, 3000, "buffer_send_committed_only");
  drain(5000);

  // buffer_clock_loss_header_in_staging: the close patches the header in the staging buffer
  system_reset();
  patches_before = patches;
  put_event(3, 2, 0);
  event_data    <= body_word(event_number, 2);
  event_last    <= 1'b1;
  event_valid   <= 1'b1;
  proc_in_reset <= 1'b1;
  clock_loss    <= 1'b1;
  @(posedge clk);
  expect_close(1'b1);
  wait_cycles(3);
  event_valid <= 1'b0;
  wait_cycles(50);
  proc_in_reset <= 1'b0;
  clock_loss    <= 1'b0;
  wait_for_packet(0, 2, 0, 3000, "buffer_clock_loss_header_in_staging");
  if (patches != patches_before)
    fail("buffer_clock_loss_header_in_staging: the header was patched in SDRAM");
  drain(5000);

  // buffer_clock_loss_header_in_sdram: the close patches the header with a one-word burst
  system_reset();
  patches_before = patches;
  put_event(1, 1, 0);
  put_event(3000, 1201, 0);
  processing_reset(50, 1'b1);
  wait_until_received(1202, 20000, "buffer_clock_loss_header_in_sdram");
  if (patches != patches_before + 1)
    fail("buffer_clock_loss_header_in_sdram: no patch burst");
  if (status_events != 32'd2)
    fail($sformatf("buffer_clock_loss_header_in_sdram: CTRL_BUF_EVENTS is %0d, expected 2", status_events));
  put_event(1, 1, 0);
  wait_for_packet(1202, 1, 0, 3000, "buffer_clock_loss_header_in_sdram, event after the loss");
  drain(5000);

  // stream_free_only_acknowledged: nothing above the host's acknowledge is freed
  system_reset();
  auto_ack = 1'b0;
  for (int n = 0; n < 3; n++)
    put_event(8, 8, 0);
  wait_until_received(24, 3000, "stream_free_only_acknowledged");
  send_ack(8);
  wait_until_ack(8, 1000, "stream_free_only_acknowledged");
  if (status_send != 32'd192)
    fail($sformatf("stream_free_only_acknowledged: CTRL_BUF_SEND is %0d, expected 192", status_send));
  first = packets;
  wait_for_packet(8, 16, first, 2 * TIMEOUT_US * 125 + 2000, "stream_free_only_acknowledged, resend");
  send_ack(24);
  wait_until_ack(24, 1000, "stream_free_only_acknowledged");
  auto_ack = 1'b1;

  // stream_resend_from_acknowledge: go-back-N from the acknowledge after a lost packet
  system_reset();
  auto_ack  = 1'b0;
  accepting = 1'b0;
  resends_before = status_resends;
  for (int n = 0; n < 5; n++)
    put_event(100, 100, 0);
  while (status_send != 32'd4000) @(posedge clk);
  drop_offset = 183;
  accepting   = 1'b1;
  wait_for_packet(0, 183, 0, 2000, "stream_resend_from_acknowledge");
  wait_for_packet(366, 134, 0, 2000, "stream_resend_from_acknowledge");
  if (received != 183)
    fail("stream_resend_from_acknowledge: the dropped packet was not missed");
  send_ack(183);
  send_ack(183);
  first = packets;
  wait_for_packet(183, 183, first, 2 * TIMEOUT_US * 125 + 2000, "stream_resend_from_acknowledge, resend");
  wait_for_packet(366, 134, first, 2000, "stream_resend_from_acknowledge, resend");
  wait_until_received(500, 2000, "stream_resend_from_acknowledge");
  send_ack(500);
  wait_until_ack(500, 1000, "stream_resend_from_acknowledge");
  if (status_resends != resends_before + 1)
    fail($sformatf("stream_resend_from_acknowledge: %0d resends, expected 1", status_resends - resends_before));
  auto_ack = 1'b1;

  // Queue drop: after a rewind, a late acknowledge of words that the host already holds passes
  // words still in the send queue, which are dropped before the next offer
  system_reset();
  auto_ack = 1'b0;
  for (int n = 0; n < 5; n++)
    put_event(100, 100, 0);
  wait_until_received(500, 5000, "queue drop");
  accepting      = 1'b0;
  resends_before = status_resends;
  drops_before   = queue_drops;
  for (int cycles = 0; status_resends == resends_before || status_send == 32'd4000; cycles++) begin
    if (cycles == 2 * TIMEOUT_US * 125 + 2000) begin
      fail("queue drop: no rewind");
      break;
    end
    @(posedge clk);
  end
  for (int cycles = 0; status_send != 32'd4000; cycles++) begin
    if (cycles == 5000) begin
      fail("queue drop: the queue did not fill again");
      break;
    end
    @(posedge clk);
  end
  send_ack(500);
  wait_until_ack(500, 1000, "queue drop");
  accepting = 1'b1;
  put_event(50, 50, 0);
  wait_until_received(550, 5000, "queue drop");
  send_ack(550);
  wait_until_ack(550, 1000, "queue drop");
  if (queue_drops == drops_before)
    fail("queue drop: no words were dropped");
  auto_ack = 1'b1;

  // buffer_ack_at_burst_boundary: an acknowledge during a resend waits for the burst to end
  system_reset();
  auto_ack = 1'b0;
  for (int n = 0; n < 6; n++)
    put_event(128, 128, 0);
  wait_until_received(768, 5000, "buffer_ack_at_burst_boundary");
  first = packets;
  wait_for_packet(0, -1, first, 2 * TIMEOUT_US * 125 + 2000, "buffer_ack_at_burst_boundary, resend");
  send_ack(512);
  for (int cycles = 0; status_ack != 32'd4096; cycles++) begin
    if (status_ack != 0 || cycles == 2000) begin
      fail($sformatf("buffer_ack_at_burst_boundary: CTRL_BUF_ACK is %0d, expected 4096", status_ack));
      break;
    end
    @(posedge clk);
  end
  begin
    longint limit;
    limit = packets + (send_valid ? 1 : 0);
    wait_cycles(3000);
    for (longint i = limit; i < packets; i++)
      if (packet_log_offset[i % 4096] < 512)
        fail($sformatf("buffer_ack_at_burst_boundary: packet at %0d bytes after the acknowledge of 4096",
                       packet_log_offset[i % 4096] * 8));
  end
  send_ack(768);
  wait_until_ack(768, 1000, "buffer_ack_at_burst_boundary");
  auto_ack = 1'b1;

  // Image B: a processing reset in the middle of a hit drops the partial hit
  system_reset();
  image_b = 1'b1;
  put_hit(2);
  put_hit(1);
  processing_reset(20, 1'b1);
  put_hit(2);
  drain(5000);
  if (received != 4)
    fail($sformatf("partial hit: %0d words delivered, expected 4", received));

  // Image B: a partial hit whose time field carries the image A marker is dropped too
  put_hit(1, EVENT_MARKER);
  processing_reset(20, 1'b0);
  put_hit(2, EVENT_MARKER);
  drain(5000);
  if (received != 6)
    fail($sformatf("partial hit with the marker: %0d words delivered, expected 6", received));

  // Image A, host reset: the header is patched with FLAG_TRUNCATED alone, and a word offered
  // in the first cycle after the reset ends is taken
  system_reset();
  image_b = 1'b0;
  patches_before = patches;
  put_event(5, 3, 0);
  event_data  <= body_word(event_number, 3);
  event_last  <= 1'b0;
  event_valid <= 1'b1;
  proc_in_reset <= 1'b1;
  @(posedge clk);
  expect_close(1'b0);
  wait_cycles(20);
  event_data  <= event_word0(8'h00, 16'h0002, 32'd1);
  event_last  <= 1'b1;
  proc_in_reset <= 1'b0;
  @(posedge clk);
  #1;
  if (open_start >= 0 || committed != accepted || reference[(accepted - 1) % STREAM_WORDS] !== event_word0(8'h00, 16'h0002, 32'd1))
    fail("word offered in the first cycle after a processing reset not taken");
  event_valid <= 1'b0;
  drain(5000);
  if (reference[0][55:48] != 8'(1 << FLAG_TRUNCATED) || reference[0][31:0] != 32'd3)
    fail($sformatf("host reset close: header %h", reference[0]));

  // buffer_close_word_in_store: a one-cycle processing reset that comes while the header is
  // still between the port and the store closes the event that the header opens
  system_reset();
  put_event(1, 1, 0);
  put_event(4, 1, 0);
  proc_in_reset <= 1'b1;
  clock_loss    <= 1'b1;
  @(posedge clk);
  expect_close(1'b1);
  proc_in_reset <= 1'b0;
  clock_loss    <= 1'b0;
  wait_cycles(20);
  put_event(2, 2, 0);
  drain(5000);
  if (received != 4 || reference[1][31:0] != 32'd1)
    fail($sformatf("buffer_close_word_in_store: %0d words delivered, header %h", received, reference[1]));

  // A one-cycle processing reset with an event open: the word offered in the next cycle is not
  // taken, because the close has started
  system_reset();
  put_event(5, 3, 0);
  proc_in_reset <= 1'b1;
  @(posedge clk);
  expect_close(1'b0);
  proc_in_reset <= 1'b0;
  event_data    <= body_word(event_number, 3);
  event_last    <= 1'b0;
  event_valid   <= 1'b1;
  @(posedge clk);
  #1;
  if (accepted != 3)
    fail("word offered in the cycle after a one-cycle processing reset taken into the closing event");
  event_valid <= 1'b0;
  drain(5000);
  if (received != 3 || reference[0][31:0] != 32'd3)
    fail($sformatf("one-cycle reset with an event open: %0d words delivered, header %h", received, reference[0]));
endtask

// Random events, stalls and acknowledge faults, processing resets and one sys reset
task automatic random_traffic(input int count);
  for (int n = 0; n < count; n++) begin
    int words;
    words = ({$random(seed)} % 8 == 0) ? 300 + {$random(seed)} % 600 : 1 + {$random(seed)} % 60;
    if ({$random(seed)} % 15 == 0) begin
      if (image_b)
        put_hit(1);
      else
        put_event(words + 1, 1 + {$random(seed)} % words, 30);
      processing_reset({$random(seed)} % 40, {$random(seed)} % 2);
    end else if (image_b) begin
      put_hit(2, {$random(seed)} % 4 == 0 ? EVENT_MARKER : 8'h00);
    end else begin
      put_event(words, words, 30);
    end
  end
endtask

task automatic release_reset;
  repeat (3) @(posedge clk);
  #1 rst = 1'b0;
endtask

task automatic run_random;
  release_reset();
  ready_percent = 60;
  data_percent  = 80;
  packet_loss   = 10;
  ack_loss      = 25;
  ack_duplicate = 10;
  ack_stale     = 10;
  ack_beyond    = 5;
  random_traffic(40);
  drain(60000);
  $display("random: %0d words committed, %0d packets, %0d resends, %0d events",
           committed, packets, status_resends, status_events);
  if (committed < 2000 || status_resends == 0)
    fail("random traffic too thin to count");

  // Sys reset in mid-traffic, then image B hits from offset zero
  fork
    random_traffic(10);
    begin
      wait_cycles(1500);
      system_reset();
    end
  join_any
  disable fork;
  event_valid <= 1'b0;
  system_reset();
  image_b = 1'b1;
  random_traffic(400);
  drain(60000);
  $display("random: image B, %0d words committed, %0d events", committed, status_events);
endtask

// Ring full: the host takes data but does not acknowledge
task automatic run_full;
  int stalled;
  release_reset();
  auto_ack = 1'b0;
  stalled  = 0;
  fork
    for (int n = 0; n < 40; n++)
      put_event(100, 100, 5);
    begin
      while (stalled < 3000) begin
        @(posedge clk);
        stalled = (event_valid && !event_ready) ? stalled + 1 : 0;
        if (accepted - acked > RING_WORDS)
          fail("more words accepted than the ring holds");
      end
      if (accepted != RING_WORDS)
        fail($sformatf("stalled with %0d words accepted, the ring holds %0d", accepted, RING_WORDS));
      $display("full: stalled at %0d words accepted, %0d resends while waiting", accepted, status_resends);
      auto_ack = 1'b1;
      send_ack(received);
    end
  join
  drain(60000);
endtask

// Image A rates: 250 MB/s of events offered through a modelled event FIFO, packets taken at
// the link's rate. The event FIFO's backlog shows how far the input is held back in an event.
logic [64:0] fifo [$];

task automatic run_rate;
  localparam int EVENTS = 5;
  realtime start, first_word, last_produced, last_accepted;
  longint  delivered_before, produced;
  int      most;
  real     offered_rate, accepted_rate, delivered_rate;

  release_reset();
  wait_cycles(POWERUP_CYCLES + 100);

  // The packetizer takes about one word in eight cycles, close to the link's 119 MB/s
  data_percent = 12;
  produced     = 0;
  most         = 0;
  fork
    begin
      // 1,024-word events at 0.64 words per cycle, one every 4,096 cycles on average
      first_word = $realtime;
      for (int n = 0; n < EVENTS; n++) begin
        event_number++;
        for (int index = 0; index < 1024; index++) begin
          @(posedge clk);
          while (chance(36)) @(posedge clk);
          fifo.push_back({index == 1023, index == 0 ? event_word0(8'h00, 16'hFFFF, 32'd1024)
                                                    : body_word(event_number, index)});
          produced++;
        end
        last_produced = $realtime;
        if (n != EVENTS - 1)
          wait_cycles(4096 - 1600 + $random(seed) % 500);
      end
    end
    begin
      while (produced < EVENTS * 1024 || fifo.size() != 0) begin
        if (fifo.size() > most) most = fifo.size();
        if (fifo.size() != 0) begin
          logic [64:0] entry;
          entry = fifo.pop_front();
          put_word(entry[63:0], entry[64]);
        end else begin
          @(posedge clk);
        end
      end
      last_accepted = $realtime;
    end
    begin
      wait_cycles(4000);
      start            = $realtime;
      delivered_before = words_delivered;
      wait_cycles(20000);
      delivered_rate = (words_delivered - delivered_before) * 8.0 / (($realtime - start) * 1.0e-3);
    end
  join

  offered_rate  = EVENTS * 1024 * 8.0 / ((last_produced - first_word) * 1.0e-3);
  accepted_rate = EVENTS * 1024 * 8.0 / ((last_accepted - first_word) * 1.0e-3);
  $display("rate: %0.1f MB/s offered, %0.1f MB/s taken, %0.1f MB/s delivered, event FIFO backlog up to %0d words",
           offered_rate, accepted_rate, delivered_rate, most);
  if (accepted_rate < 0.97 * offered_rate)
    fail("the input fell behind the offered rate");
  if (delivered_rate < 100.0)
    fail("less than 100 MB/s delivered");
  data_percent = 100;
  drain(100000);
endtask

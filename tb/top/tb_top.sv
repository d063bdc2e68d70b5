// Image A top-level testbench: the whole board around dgtz_top, self-checking against
// the C++ reference model
`timescale 1ns/1ps
module tb_top;
  import dgtz_pkg::*;

  parameter int CLOCK_STEADY = 2000;

  // Capture path latency from ADC L's sampling instant to the processing edge that ends
  // the strobe cycle of that sample, and the spread allowed around it, in ps
  parameter real LATENCY_PS   = 580500.0;
  parameter real LATENCY_SPAN = 4000.0;

  import "DPI-C" function int tb_adc_code(input int side, input int lane, input longint sample);
  import "DPI-C" function void tb_set_baseline(input int channel, input int code);
  import "DPI-C" function void tb_add_pulse(input longint sample, input int channels, input int amplitude,
                                           input int shape);
  import "DPI-C" function void tb_register_written(input int address, input int data, input longint index);
  import "DPI-C" function void tb_allow_trigger_flags(input int flags);
  import "DPI-C" function void tb_corrupt_next_event();
  import "DPI-C" function void tb_verbose(input int on);
  import "DPI-C" function void tb_processing_reset(input real time_ns);
  import "DPI-C" function void tb_aligned(input longint restart, input longint offset, input real time_ns);
  import "DPI-C" function void tb_time_base(input longint index_minus_time, input int epoch, input int synced);
  import "DPI-C" function void tb_capture_fault(input longint first, input longint last);
  import "DPI-C" function void tb_disturbance(input longint crate_sample);
  import "DPI-C" function void tb_trigger_accepted(input int number, input longint index);
  import "DPI-C" function int tb_triggers_undelivered(input int report);
  import "DPI-C" function void tb_packet_begin(input longint offset, input real time_ns);
  import "DPI-C" function void tb_packet_word(input longint word);
  import "DPI-C" function longint tb_packet_end();
  import "DPI-C" function int tb_fir_triggers_missing(input longint first, input longint last, input int mask);
  import "DPI-C" function longint tb_last_trigger_index();
  import "DPI-C" function longint tb_event_index(input int event_number);
  import "DPI-C" function int tb_alignment_events();
  import "DPI-C" function longint tb_model_first_hit(input int channel, input longint first, input longint last);
  import "DPI-C" function int tb_errors();
  import "DPI-C" function int tb_planted_caught();
  import "DPI-C" function int tb_events_checked();
  import "DPI-C" function int tb_events_clock_loss();
  import "DPI-C" function int tb_events_unsynced();
  import "DPI-C" function int tb_events_overwritten();
  import "DPI-C" function int tb_events_truncated();
  import "DPI-C" function int tb_disturbed_flagged();
  import "DPI-C" function int tb_disturbed_unflagged();
  import "DPI-C" function longint tb_samples_compared();
  import "DPI-C" function longint tb_stream_bytes();
  import "DPI-C" function longint tb_parsed_bytes();
  import "DPI-C" function int tb_resends_checked();

  localparam SAMPLE_PS = 25000.0;

  // Board
  logic clk25 = 1'b0;
  always #20 clk25 = ~clk25;

  `include "tb_board.svh"

  realtime fault_time = 0.0;
  int     capture_faults = 0;
  longint last_index;
  longint base_seen = -1;
  int     epoch_seen = -1, synced_seen = -1;

  int      processing_resets = 0;
  realtime processing_reset_time = 0.0;

  always @(posedge dut.proc_rst) begin
    tb_processing_reset($realtime);
    aligned_seen = 1'b0;
    fault_open   = 1'b0;
    base_seen    = -1;
    alignment_code_errors = '{0, 0};
    processing_resets++;
    processing_reset_time = $realtime;
  end

  // Every aligned sample against what the ADC models were given
  longint code_errors [2];
  int     alignment_code_errors [2];
  longint samples_seen = 0;

  task automatic check_codes();
    samples_seen++;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      int expected;
      expected = tb_adc_code(channel / 8, channel % 8, longint'(dut.sample_index) + alignment_offset);
      if (int'(dut.sample_codes[channel]) != expected) begin
        code_errors[channel / 8]++;
        alignment_code_errors[channel / 8]++;
        if (alignment_code_errors[channel / 8] <= 3)
          fail($sformatf("sample %0d channel %0d: code %0d, ADC was given %0d for crate sample %0d", dut.sample_index,
                         channel, dut.sample_codes[channel], expected, longint'(dut.sample_index) + alignment_offset));
      end
    end
  endtask

  always @(posedge dut.proc_clk) begin
    if (!dut.proc_rst && dut.sample_strobe) begin
      last_index = longint'(dut.sample_index);
      if (!dut.capture_fault && !aligned_seen) begin
        real    now_ps, sample_ps;
        longint crate;
        aligned_seen = 1'b1;
        now_ps    = $realtime * 1000.0;
        crate     = longint'((now_ps - LATENCY_PS - adc_l.crate_origin_ps - adc_l.sample_phase()) / SAMPLE_PS);
        sample_ps = adc_l.sample_time_ps(crate);
        alignment_offset     = crate - longint'(dut.sample_index);
        alignment_index      = longint'(dut.sample_index);
        alignment_time       = $realtime;
        alignment_latency_ps = now_ps - sample_ps;
        alignments++;
        tb_aligned(longint'(dut.restart_index), alignment_offset, now_ps / 1000.0);
        $display("[%0.1f us] aligned: restart %0d, offset %0d, latency %0.0f ps, PROC_ALIGN %08x",
                 $realtime / 1000.0, dut.restart_index, alignment_offset, alignment_latency_ps, dut.align_status);
        if (alignment_latency_ps < LATENCY_PS - LATENCY_SPAN || alignment_latency_ps > LATENCY_PS + LATENCY_SPAN)
          fail($sformatf("capture latency %0.0f ps, specified %0.0f ps", alignment_latency_ps, LATENCY_PS));
      end
      if (aligned_seen && !dut.capture_fault) check_codes();
      // A fault lasts until the next processing reset
      if (aligned_seen && dut.capture_fault && !fault_open) begin
        fault_open  = 1'b1;
        fault_first = longint'(dut.sample_index);
        fault_time  = $realtime;
        capture_faults++;
        tb_capture_fault(fault_first, 64'h3FFF_FFFF_FFFF_FFFF);
        $display("[%0.1f us] capture fault from sample %0d", $realtime / 1000.0, fault_first);
      end
    end
    if (!dut.proc_rst && dut.role_sample_strobe) begin
      longint base;
      base = longint'(dut.role_sample_index) - longint'(dut.role_timestamp);
      if (base != base_seen || int'(dut.role_timestamp_epoch) != epoch_seen ||
          int'(dut.role_timestamp_synced) != synced_seen) begin
        base_seen   = base;
        epoch_seen  = int'(dut.role_timestamp_epoch);
        synced_seen = int'(dut.role_timestamp_synced);
        tb_time_base(base, epoch_seen, synced_seen);
      end
    end
  end

  // Triggers accepted at the role boundary
  int triggers_accepted = 0;

  always @(posedge dut.proc_clk) begin
    if (!dut.proc_rst && dut.role_trigger_valid) begin
      tb_trigger_accepted(int'(dut.role_trigger_number), longint'(dut.role_trigger_index));
      triggers_accepted++;
    end
  end

  // Lane training of each ADC, from the capture units' aligned outputs
  int capture_trainings [2] = '{0, 0};
  int capture_losses [2]    = '{0, 0};

  always @(posedge dut.capl_aligned) capture_trainings[0]++;
  always @(posedge dut.capr_aligned) capture_trainings[1]++;
  always @(negedge dut.capl_aligned) capture_losses[0]++;
  always @(negedge dut.capr_aligned) capture_losses[1]++;

  // Host writes of CTRL_RESET bit 2 as the control unit takes them. From the write to the
  // processing reset no trigger may be accepted, after a grace time for the request to
  // reach the trigger logic. +keep_reset_request keeps the request open past the reset, so
  // the triggers after it must be reported.
  localparam realtime RESET_GRACE = 1us;

  bit      reset_requested = 1'b0;
  bit      reset_request_kept = $test$plusargs("keep_reset_request");
  realtime host_reset_write_time = 0.0;
  int      late_triggers = 0;

  always @(posedge dut.sys_clk) begin
    if (dut.host_reg_req && dut.host_reg_write && dut.host_reg_addr == REG_CTRL_BASE + CTRL_RESET &&
        dut.host_reg_wdata[2]) begin
      reset_requested       = 1'b1;
      host_reset_write_time = $realtime;
    end
  end

  always @(posedge dut.proc_rst) if (!reset_request_kept) reset_requested = 1'b0;

  always @(posedge dut.proc_clk) begin
    if (reset_requested && !dut.proc_rst && dut.role_trigger_valid &&
        $realtime > host_reset_write_time + RESET_GRACE) begin
      late_triggers++;
      fail($sformatf("trigger %0d accepted %0.1f ns after the CTRL_RESET write", dut.role_trigger_number,
                     $realtime - host_reset_write_time));
    end
  end

  // SDRAM data cycles against the cycles in which a command waits or a burst runs, and the
  // committed bytes the host has not yet acknowledged. A gap of up to four cycles between one
  // burst and the next command is the event buffer's burst boundary and counts as waiting.
  bit      memory_watch = 1'b0;
  longint  memory_data_cycles = 0;
  longint  memory_wait_cycles = 0;
  longint  memory_all_cycles = 0;
  longint  memory_words_due = 0;
  int      memory_gap = 1000;
  longint  buffer_peak_bytes = 0;

  always @(posedge dut.sys_clk) begin
    if (memory_watch) begin
      bit     moving, waiting;
      longint held_bytes;
      moving  = dut.mem_wr_ready || dut.mem_rd_valid;
      waiting = dut.mem_cmd_valid || memory_words_due > 0;
      memory_all_cycles++;
      if (moving) memory_data_cycles++;
      if (waiting) begin
        memory_wait_cycles++;
        if (memory_gap <= 4) memory_wait_cycles += memory_gap;
        memory_gap = 0;
      end else if (memory_gap < 1000) begin
        memory_gap++;
      end
      if (dut.mem_cmd_valid && dut.mem_cmd_ready) memory_words_due += longint'(dut.mem_cmd_words);
      if (moving) memory_words_due--;
      held_bytes = longint'(32'(dut.buf_write - dut.buf_ack));
      if (held_bytes > buffer_peak_bytes) buffer_peak_bytes = held_bytes;
    end
  end

  // ------------------------------------------------------------------
  // Trigger-out rising edges

  realtime trigger_out_rises [$];

  always @(posedge trigger_out) trigger_out_rises.push_back($realtime);

  // ------------------------------------------------------------------
  // Host: data stream, acknowledges with programmable delay and loss

  longint  packet_offsets [$];
  int      packet_sizes [$];
  bit      ack_enable     = 1'b0;
  realtime ack_delay      = 2us;
  int      ack_loss_per_k = 0;
  longint  host_received  = 0;
  int      acks_sent      = 0;
  int      acks_dropped   = 0;

  // One process sends every acknowledge, so the host model's send task is expanded once
  longint ack_queue [$];

  initial forever begin
    wait (ack_queue.size() > 0);
    host.send_ack(64'(ack_queue.pop_front()));
  end

  task automatic send_host_ack(input longint offset);
    ack_queue.push_back(offset);
  endtask

  // A host that takes a set number of bytes every 20 us and acknowledges only those
  int     host_take_rate = 0;
  longint host_taken     = 0;

  initial forever begin
    #20us;
    if (host_take_rate > 0 && host_taken < host_received) begin
      host_taken = host_taken + longint'(host_take_rate) < host_received ? host_taken + longint'(host_take_rate)
                                                                          : host_received;
      send_host_ack(host_taken & ~64'd7);
    end
  end

  task automatic send_ack_later(input longint offset, input realtime delay);
    fork
      begin
        #(delay);
        ack_queue.push_back(offset);
      end
    join_none
  endtask

  initial begin
    forever begin
      @(host.data_frames);
      tb_packet_begin(longint'(host.last_offset), $realtime);
      for (int i = 0; i < host.last_bytes / 8; i++) begin
        logic [63:0] word;
        for (int k = 0; k < 8; k++) word[8*k +: 8] = host.line[8 + 50 + 8*i + k];
        tb_packet_word(longint'(word));
      end
      packet_offsets.push_back(longint'(host.last_offset));
      packet_sizes.push_back(host.last_bytes);
      host_received = tb_packet_end();
      if (verbose)
        $display("[%0.1f us] data packet at %0d, %0d bytes, host has %0d, %0d events checked",
                 $realtime / 1000.0, host.last_offset, host.last_bytes, host_received, tb_events_checked());
      if (ack_enable) begin
        if (int'($urandom_range(999)) < ack_loss_per_k) acks_dropped++;
        else begin
          acks_sent++;
          send_ack_later(host_received, ack_delay);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Register protocol

  logic [15:0] request_sequence = 16'd1;
  bit          register_busy = 1'b0;
  int          register_retries = 0;

  // One process sends register requests and waits for their responses, again so that
  // the host model's tasks are expanded once. Entries are set in host.request_* first.
  bit          link_pending = 1'b0;
  bit          link_await = 1'b0;
  logic [15:0] link_sequence;
  logic [7:0]  link_opcode;
  int          link_count;
  realtime     link_limit;

  initial forever begin
    wait (link_pending);
    if (!link_await) begin
      host.send_request(link_sequence, link_opcode, link_count);
    end else begin
      realtime give_up;
      give_up = $realtime + link_limit;
      forever begin
        host.next_frame(give_up - $realtime);
        if (host.frame_length == 0) break;
        if (host.frame_u16(34) == host.reg_port && host.payload_le(0, 2) == 32'(link_sequence)) break;
        if ($realtime >= give_up) begin
          host.frame_length = 0;
          break;
        end
      end
    end
    link_pending = 1'b0;
  end

  task automatic send_raw_request(input logic [15:0] sequence_number, input logic [7:0] opcode, input int count);
    link_sequence = sequence_number;
    link_opcode   = opcode;
    link_count    = count;
    link_await    = 1'b0;
    link_pending  = 1'b1;
    wait (!link_pending);
  endtask

  // Next response with this sequence number; frame_length is 0 when none came in time
  task automatic await_response(input logic [15:0] sequence_number, input realtime limit);
    link_sequence = sequence_number;
    link_limit    = limit;
    link_await    = 1'b1;
    link_pending  = 1'b1;
    wait (!link_pending);
  endtask

  function automatic int entry_status(input int entry);
    return int'(host.payload_le(6 + 8 * entry, 2));
  endfunction

  function automatic logic [31:0] entry_data(input int entry);
    return host.payload_le(8 + 8 * entry, 4);
  endfunction

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [15:0] status, output logic [31:0] value);
    bit answered;
    while (register_busy) #100ns;
    register_busy = 1'b1;
    answered = 1'b0;
    status = 16'hFFFF;
    value  = '0;
    for (int attempt = 0; attempt < 8 && !answered; attempt++) begin
      if (attempt > 0) register_retries++;
      host.request_address[0] = address;
      host.request_data[0]    = data;
      send_raw_request(request_sequence, write ? 8'd2 : 8'd1, 1);
      await_response(request_sequence, 300us);
      if (host.frame_length > 0) begin
        status   = 16'(entry_status(0));
        value    = entry_data(0);
        answered = 1'b1;
      end
    end
    if (!answered) fail($sformatf("register %04x: no response", address));
    request_sequence = request_sequence + 16'd1;
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] status;
    logic [31:0] value;
    register_access(1'b1, address, data, status, value);
    check(status == 16'(REG_OK), $sformatf("write %04x = %08x: status %0d", address, data, status));
    if (status == 16'(REG_OK)) tb_register_written(int'(address), int'(data), aligned_seen ? last_index : 0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [15:0] status;
    register_access(1'b0, address, 32'd0, status, value);
    check(status == 16'(REG_OK), $sformatf("read %04x: status %0d", address, status));
  endtask

  function automatic logic [15:0] channel_register(input int channel, input logic [3:0] field);
    return REG_PROC_BASE + PROC_CHANNEL + 16'(16 * channel) + 16'(field);
  endfunction

  function automatic logic [15:0] trigger_register(input logic [7:0] field);
    return REG_PROC_BASE + PROC_TRIGGER + 16'(field);
  endfunction

  function automatic logic [15:0] wave_channel_register(input int channel, input int field);
    return 16'h8100 + 16'(16 * channel) + 16'(field);
  endfunction

  localparam logic [31:0] TRG_RUN_BIT = 32'h40;

  // ------------------------------------------------------------------
  // Power-up and common steps

  // Both ADCs drift together against the crate clock. Their skew changes by at most
  // 0.2 ps/us on top, so it stays inside the board rule of 5 ns over any run here.
  task automatic place_adcs(input real skew_ps, input real drift_ps_per_us);
    adc_l.crate_origin_ps = 0.0;
    adc_r.crate_origin_ps = 0.0;
    adc_l.phase_ps        = real'(random_range(0, 24999));
    adc_r.phase_ps        = adc_l.phase_ps + skew_ps;
    adc_l.start_ps        = real'(random_range(0, 40000));
    adc_r.start_ps        = real'(random_range(0, 40000));
    adc_l.drift_ps_per_us = drift_ps_per_us;
    adc_r.drift_ps_per_us = drift_ps_per_us + real'(random_range(-200, 200)) / 1000.0;
    adc_l.dco_offset_ps   = 0.0;
    adc_r.dco_offset_ps   = 0.0;
  endtask

  task automatic wait_for_run(input realtime limit);
    logic [31:0] status;
    realtime     give_up;
    give_up = $realtime + limit;
    status  = '0;
    while ($realtime < give_up) begin
      read_register(REG_CTRL_BASE + CTRL_STATUS, status);
      if (status[14] && status[11]) break;
      if (verbose) $display("[%0.1f us] CTRL_STATUS %08x", $realtime / 1000.0, status);
      #100us;
    end
    check(status[14] && status[11], $sformatf("sequencer not running with aligned samples, CTRL_STATUS %08x", status));
  endtask

  task automatic power_up();
    #2us;
    host.board_mac = 48'h02_44_47_54_5A_00;
    host.board_ip  = 32'hC0A8_010A;
    host.check_pattern = 1'b0;
    host.auto_ack  = 1'b0;
    wait (dut.sys_rst == 1'b0);
    #1us;
    send_host_ack(0);
    ack_enable = 1'b1;
    wait_for_run(3ms);
  endtask

  // Both ADC clocks stop together and come back at new phases; returns when the samples
  // have been aligned again
  task automatic lose_both_clocks(input realtime duration, input real phase_ps, input real skew_ps,
                                  input realtime limit);
    int      earlier;
    realtime give_up;
    earlier = alignments;
    fork
      adc_l.lose_clock(duration * 1000.0, phase_ps);
      adc_r.lose_clock(duration * 1000.0, phase_ps + skew_ps);
    join
    give_up = $realtime + limit;
    while (alignments == earlier && $realtime < give_up) #5us;
    check(alignments > earlier, "samples not aligned again after the clock loss");
  endtask

  task automatic wait_for_alignment(input int count, input realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    while (alignments < count && $realtime < give_up) #5us;
    check(alignments >= count, $sformatf("%0d alignments by now, %0d expected", alignments, count));
  endtask

  // Window, channels and acquisition for full events without suppression
  task automatic configure_full_events(input int length, input int pretrigger);
    write_register(16'h8000, 32'(length));
    write_register(16'h8001, 32'(pretrigger));
    write_register(16'h8002, 32'hFFFF);
  endtask

  // Waits until every byte the board has committed has reached the host and been parsed
  task automatic drain(input realtime limit);
    logic [31:0] committed;
    realtime     give_up;
    give_up = $realtime + limit;
    forever begin
      read_register(REG_CTRL_BASE + CTRL_BUF_WRITE, committed);
      if (longint'(committed) == tb_parsed_bytes() && dut.proc_idle && dut.event_fifo_empty) break;
      if ($realtime > give_up) begin
        fail($sformatf("stream not drained: committed %0d, host has %0d", committed, tb_parsed_bytes()));
        break;
      end
      #20us;
    end
  endtask

  task automatic wait_for_events(input int count, input realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    while (tb_events_checked() < count && $realtime < give_up) #5us;
    check(tb_events_checked() >= count, $sformatf("%0d events by now, %0d expected", tb_events_checked(), count));
  endtask

  task automatic expect_accepted_equals_events(input int events_before);
    logic [31:0] accepted;
    read_register(trigger_register(PROC_TRG_ACCEPTED), accepted);
    check(int'(accepted) == tb_events_checked() - events_before,
          $sformatf("PROC_TRG_ACCEPTED %0d, events received %0d", accepted, tb_events_checked() - events_before));
  endtask

  // Software trigger
  task automatic software_trigger(input logic [31:0] control);
    write_register(trigger_register(PROC_TRG_CONTROL), control | (32'd1 << TRG_SOFTWARE));
  endtask

  // ------------------------------------------------------------------
  // Cases

  `include "tb_top_cases.svh"

  // ------------------------------------------------------------------
  // Run

  initial begin
    realtime limit_us;
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    verbose = $test$plusargs("verbose");
    tb_verbose(verbose);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int channel = 0; channel < NUM_CHANNELS; channel++) tb_set_baseline(channel, 8192 + 25 * (channel - 8));
    planting = $test$plusargs("plant");
    if (planting) tb_corrupt_next_event();
    $display("case %s, seed %0d%s", case_name, seed, planting ? ", planted event corruption" : "");
    run_case(case_name);
    $display("checked %0d events (%0d with clock loss, %0d truncated, %0d overwritten), %0d samples, %0d stream bytes",
             tb_events_checked(), tb_events_clock_loss(), tb_events_truncated(), tb_events_overwritten(),
             tb_samples_compared(), tb_stream_bytes());
    $display("%0d aligned strobes of 16 codes checked, %0d resent words compared, %0d register requests repeated",
             samples_seen, tb_resends_checked(), register_retries);
    $display("%0d acknowledges sent, %0d dropped on purpose", acks_sent, acks_dropped);
    if (g_sdram[0].u_part.violations + g_sdram[1].u_part.violations > 0) fail("SDRAM timing violations");
    if (host.rx_crc_errors + host.rx_format_errors + host.rx_gap_errors > 0)
      fail($sformatf("host saw %0d CRC, %0d format and %0d gap errors", host.rx_crc_errors, host.rx_format_errors,
                     host.rx_gap_errors));
    failures += tb_errors();
    if (planting) begin
      if (tb_planted_caught()) $display("PASS %s", case_name);
      else                     $display("FAIL %s: the corrupted event word was not reported", case_name);
    end else if (failures == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 20000;
    #(real'(limit_us) * 1us);
    $display("FAIL %s: time limit of %0d us reached", case_name, limit_us);
    $finish;
  end

endmodule

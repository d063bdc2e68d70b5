// Image B top-level testbench: the whole board around dgtz_top with the pulse processor,
// self-checking against the C++ reference model
`timescale 1ns/1ps
module tb_top_b;
  import dgtz_pkg::*;

  parameter int CLOCK_STEADY = 2000;

  // Capture path latency from ADC L's sampling instant to the processing edge that ends
  // the strobe cycle of that sample, and the spread allowed around it, in ps
  parameter real LATENCY_PS   = 580500.0;
  parameter real LATENCY_SPAN = 4000.0;

  import "DPI-C" function int tb_adc_code(input int side, input int lane, input longint sample);
  import "DPI-C" function void tb_set_baseline(input int channel, input int code);
  import "DPI-C" function void tb_noise_from(input longint sample);
  import "DPI-C" function void tb_add_pulse(input longint sample, input int channels, input real amplitude,
                                           input real decay);
  import "DPI-C" function void tb_add_step(input longint sample, input int channels, input int amplitude);
  import "DPI-C" function longint tb_add_poisson(input longint first, input longint last, input int channels,
                                                input real per_sample, input real low, input real high,
                                                input real decay, input int seed);
  import "DPI-C" function void tb_verbose(input int on);
  import "DPI-C" function void tb_corrupt_hit(input longint number);
  import "DPI-C" function void tb_swap_hits(input longint number);
  import "DPI-C" function void tb_processing_reset(input real time_ns);
  import "DPI-C" function void tb_aligned(input longint restart, input longint offset, input real time_ns);
  import "DPI-C" function void tb_role_strobe(input longint index, input longint timestamp, input int epoch,
                                             input int synced, input int fault, input longint restart,
                                             input bit [255:0] samples);
  import "DPI-C" function void tb_role_write(input int address, input int data);
  import "DPI-C" function longint tb_expected_register(input int address);
  import "DPI-C" function void tb_packet_begin(input longint offset, input real time_ns);
  import "DPI-C" function void tb_packet_word(input longint word);
  import "DPI-C" function longint tb_packet_end();
  import "DPI-C" function int tb_errors();
  import "DPI-C" function int tb_planted_caught();
  import "DPI-C" function longint tb_hits_received();
  import "DPI-C" function longint tb_hits_produced();
  import "DPI-C" function longint tb_hits_missing();
  import "DPI-C" function longint tb_hits_held();
  import "DPI-C" function longint tb_hits_held_peak();
  import "DPI-C" function longint tb_hits_lost_in_reset();
  import "DPI-C" function longint tb_hits_held_at_resets();
  import "DPI-C" function void tb_hit_log(input int on);
  import "DPI-C" function longint tb_logged_hits();
  import "DPI-C" function int tb_logged_channels();
  import "DPI-C" function longint tb_logged_time_spread();
  import "DPI-C" function longint tb_hits_skipped();
  import "DPI-C" function longint tb_hits_misplaced();
  import "DPI-C" function longint tb_hits_mismatched();
  import "DPI-C" function longint tb_hits_flagged(input int flag);
  import "DPI-C" function void tb_allow_gaps(input int on);
  import "DPI-C" function longint tb_hits_refused(input int channel);
  import "DPI-C" function int tb_gaps_allowed();
  import "DPI-C" function longint tb_expected_hits(input int channel);
  import "DPI-C" function longint tb_settle_gaps();
  import "DPI-C" function longint tb_pulses_added();
  import "DPI-C" function longint tb_samples_compared();
  import "DPI-C" function longint tb_stream_bytes();
  import "DPI-C" function longint tb_parsed_bytes();
  import "DPI-C" function longint tb_role_strobes();
  import "DPI-C" function void tb_system_reset();

  localparam SAMPLE_PS = 25000.0;

  // Board
  logic clk25 = 1'b0;
  bit   oscillator_on = 1'b1;
  always #20 if (oscillator_on) clk25 = ~clk25;

  `include "tb_board.svh"

  always @(posedge dut.proc_rst) begin
    tb_processing_reset($realtime);
    aligned_seen = 1'b0;
    fault_open   = 1'b0;
  end

  // Every aligned sample against what the ADC models were given
  longint code_errors [2];
  longint samples_seen = 0;

  task automatic check_codes();
    samples_seen++;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      int expected;
      expected = tb_adc_code(channel / 8, channel % 8, longint'(dut.sample_index) + alignment_offset);
      if (int'(dut.sample_codes[channel]) != expected) begin
        code_errors[channel / 8]++;
        if (code_errors[channel / 8] <= 3)
          fail($sformatf("sample %0d channel %0d: code %0d, ADC was given %0d for crate sample %0d", dut.sample_index,
                         channel, dut.sample_codes[channel], expected, longint'(dut.sample_index) + alignment_offset));
      end
    end
  endtask

  always @(posedge dut.proc_clk) begin
    if (!dut.proc_rst && dut.sample_strobe) begin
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
        $display("[%0.1f us] capture fault from sample %0d", $realtime / 1000.0, fault_first);
      end
    end
    if (!dut.proc_rst && dut.role_sample_strobe)
      tb_role_strobe(longint'(dut.role_sample_index), longint'(dut.role_timestamp), int'(dut.role_timestamp_epoch),
                     int'(dut.role_timestamp_synced), int'(dut.role_capture_fault),
                     longint'(dut.role_restart_index), dut.role_sample);
    if (!dut.proc_rst && dut.role_reg_req && dut.role_reg_write)
      tb_role_write(int'(dut.role_reg_addr), int'(dut.role_reg_wdata));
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
        $display("[%0.1f us] data packet at %0d, %0d bytes, host has %0d, %0d hits checked",
                 $realtime / 1000.0, host.last_offset, host.last_bytes, host_received, tb_hits_received());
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
  bit          link_any = 1'b0;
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
        if (host.frame_u16(34) == host.reg_port && (link_any || host.payload_le(0, 2) == 32'(link_sequence))) break;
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

  // Next register response of any sequence number and destination
  task automatic await_any_response(input realtime limit);
    link_any = 1'b1;
    await_response(16'd0, limit);
    link_any = 1'b0;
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
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [15:0] status;
    register_access(1'b0, address, 32'd0, status, value);
    check(status == 16'(REG_OK), $sformatf("read %04x: status %0d", address, status));
  endtask

  function automatic logic [15:0] trigger_register(input logic [7:0] field);
    return REG_PROC_BASE + PROC_TRIGGER + 16'(field);
  endfunction

  function automatic logic [15:0] pulse_register(input int channel, input int field);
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

  // The oscillator stops, the system PLL drops lock and sys_rst resets the board; the host
  // starts a new stream from offset zero
  task automatic stop_oscillator(input realtime duration);
    oscillator_on = 1'b0;
    #(duration);
    oscillator_on = 1'b1;
    wait (dut.sys_rst == 1'b1);
    wait (dut.sys_rst == 1'b0);
    tb_system_reset();
    host_received = 0;
    send_host_ack(0);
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

  // Waits until every hit the model released has reached the host, the role and the event
  // FIFO are idle and every byte committed to the event buffer has been parsed. Where refused
  // hits may leave gaps, the hits still missing then are the refused ones at the end.
  task automatic drain(input realtime limit);
    logic [31:0] committed;
    realtime     give_up;
    give_up = $realtime + limit;
    forever begin
      read_register(REG_CTRL_BASE + CTRL_BUF_WRITE, committed);
      if (longint'(committed) == tb_parsed_bytes() && dut.proc_idle && dut.event_fifo_empty &&
          (tb_hits_missing() == 0 || tb_gaps_allowed() != 0) && tb_hits_held() == 0) begin
        void'(tb_settle_gaps());
        break;
      end
      if ($realtime > give_up) begin
        fail($sformatf("stream not drained: committed %0d, host has %0d, %0d hits released by the model missing, %0d held",
                       committed, tb_parsed_bytes(), tb_hits_missing(), tb_hits_held()));
        break;
      end
      #20us;
    end
  endtask

  // Role registers against the model: settings, hit, pile-up and refusal counters
  task automatic check_role_registers();
    for (int channel = 0; channel < NUM_CHANNELS; channel++)
      for (int field = 0; field <= 11; field++) begin
        logic [31:0] value;
        longint      expected;
        read_register(pulse_register(channel, field), value);
        expected = tb_expected_register(int'(pulse_register(channel, field)));
        if (expected >= 0 && longint'(value) != expected)
          fail($sformatf("role register %04x reads %08x, model %08x", pulse_register(channel, field), value,
                         32'(expected)));
      end
  endtask

  // ------------------------------------------------------------------
  // Cases

  `include "tb_top_b_cases.svh"

  // ------------------------------------------------------------------
  // Run

  initial begin
    longint corrupt, swap;
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    verbose = $test$plusargs("verbose");
    tb_verbose(verbose);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int channel = 0; channel < NUM_CHANNELS; channel++) tb_set_baseline(channel, 8192 + 25 * (channel - 8));
    planting = $value$plusargs("plant=%d", corrupt);
    if (planting) tb_corrupt_hit(corrupt);
    if ($value$plusargs("swap=%d", swap)) begin
      planting = 1'b1;
      tb_swap_hits(swap);
    end
    if ($test$plusargs("plant_one_sample")) begin
      planting         = 1'b1;
      plant_one_sample = 1'b1;
    end
    $display("case %s, seed %0d%s", case_name, seed, planting ? ", planted fault in the hit stream" : "");
    run_case(case_name);
    $display("hits: model %0d, received %0d (%0d clock loss, %0d truncated, %0d pile-up, %0d unsynced), %0d lost in resets, %0d refused",
             tb_hits_produced(), tb_hits_received(), tb_hits_flagged(FLAG_CLOCK_LOSS), tb_hits_flagged(FLAG_TRUNCATED),
             tb_hits_flagged(FLAG_PILEUP), tb_hits_flagged(FLAG_UNSYNCED), tb_hits_lost_in_reset(), tb_hits_skipped());
    $display("%0d role strobes, %0d of them compared with the front-end model, %0d aligned strobes of 16 codes, %0d stream bytes",
             tb_role_strobes(), tb_samples_compared(), samples_seen, tb_stream_bytes());
    if (tb_hits_mismatched() > 0)
      $display("%0d hits differ from the model's next hit, %0d of them found later in its list",
               tb_hits_mismatched(), tb_hits_misplaced());
    $display("merge held %0d hits at most, %0d register requests repeated", tb_hits_held_peak(), register_retries);
    $display("%0d acknowledges sent, %0d dropped on purpose", acks_sent, acks_dropped);
    if (g_sdram[0].u_part.violations + g_sdram[1].u_part.violations > 0) fail("SDRAM timing violations");
    if (host.rx_crc_errors + host.rx_format_errors + host.rx_gap_errors > 0)
      fail($sformatf("host saw %0d CRC, %0d format and %0d gap errors", host.rx_crc_errors, host.rx_format_errors,
                     host.rx_gap_errors));
    failures += tb_errors();
    if (planting) begin
      if ((tb_planted_caught() || (planted_spreads > 0 && planted_spreads == pulsed_locks)) && failures == 0) $display("PASS %s", case_name);
      else $display("FAIL %s: the planted fault was not reported, or other errors (%0d)", case_name, failures);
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

// Processing shell unit testbench with a sample-level reference and a cycle model of the trigger decision
`timescale 1ns/1ps

module tb_proc_shell;
  import dgtz_pkg::*;

  localparam int    MAX_SAMPLES = 6000;
  localparam int    MAX_CYCLES  = 1 << 18;
  localparam real   PERIOD      = 12.5;
  localparam int    TRG_RUN     = 6;
  localparam logic [7:0] PROC_TRG_CREDIT = 8'h0C;

  // Clock and reset, first rising edge at 6.25 ns
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Cycle j starts at the rising edge at 6.25 ns + j periods. It is taken from the
  // simulation time, so every process reads the same number at that edge.
  function automatic int now();
    return int'(($realtime - PERIOD / 2) / PERIOD);
  endfunction

  // Device under test and its I/O cells
  logic                                      sample_strobe = 1'b0;
  logic [INDEX_BITS-1:0]                     sample_index = '0;
  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0]     sample_codes = '0;
  logic                                      capture_fault = 1'b1;
  logic [INDEX_BITS-1:0]                     restart_index = '0;
  logic                                      trigger_pin = 1'b0, sync_pin = 1'b0, trigger_out;
  logic [1:0]                                trigger_in_ddr, sync_in_ddr, trigger_out_ddr;
  logic                                      reg_req = 1'b0, reg_write = 1'b0, reg_ack, reg_err;
  logic [REG_ADDR_BITS-1:0]                  reg_addr = '0;
  logic [REG_DATA_BITS-1:0]                  reg_wdata = '0, reg_rdata;
  logic                                      proc_idle;
  logic [EVENT_BITS-1:0]                     event_data;
  logic                                      event_valid, event_last;
  logic                                      event_ready = 1'b0;

  logic                                      role_sample_strobe, role_timestamp_synced, role_capture_fault;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]  role_sample;
  logic [NUM_CHANNELS-1:0][1:0]              role_sample_flags;
  logic [INDEX_BITS-1:0]                     role_sample_index, role_timestamp, role_restart_index;
  logic [EPOCH_BITS-1:0]                     role_timestamp_epoch;
  logic                                      role_trigger_valid;
  logic [INDEX_BITS-1:0]                     role_trigger_index, role_trigger_time;
  logic [EPOCH_BITS-1:0]                     role_trigger_epoch;
  logic [31:0]                               role_trigger_number;
  logic [7:0]                                role_trigger_flags;
  logic [NUM_CHANNELS-1:0][RING_ADDR_BITS-1:0] role_ring_addr = '0;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]  role_ring_data;
  logic [NUM_CHANNELS-1:0]                   role_trigger = '0;
  logic                                      role_busy = 1'b0, role_buffer_free = 1'b0, role_idle = 1'b1;
  logic [3:0]                                role_buffer_count = 4'd4;
  logic [7:0]                                role_trigger_latency = 8'd3;
  logic [15:0]                               role_id = 16'h00A1;
  logic                                      trigger_hold = 1'b0, image_b;
  logic [EVENT_BITS-1:0]                     role_event_data = '0;
  logic                                      role_event_valid = 1'b0, role_event_last = 1'b0, role_event_ready;
  logic                                      role_reg_req, role_reg_write;
  logic                                      role_reg_ack = 1'b0;
  logic [REG_ADDR_BITS-1:0]                  role_reg_addr;
  logic [REG_DATA_BITS-1:0]                  role_reg_wdata, role_reg_rdata = '0;
  logic                                      samples_aligned = 1'b0;

  IDDRX1F u_trigger_in_iddr (.D(trigger_pin), .SCLK(clk), .RST(1'b0), .Q0(trigger_in_ddr[0]), .Q1(trigger_in_ddr[1]));
  IDDRX1F u_sync_in_iddr    (.D(sync_pin),    .SCLK(clk), .RST(1'b0), .Q0(sync_in_ddr[0]),    .Q1(sync_in_ddr[1]));
  ODDRX1F u_trigger_out_oddr(.D0(trigger_out_ddr[0]), .D1(trigger_out_ddr[1]), .SCLK(clk), .RST(1'b0), .Q(trigger_out));

  proc_shell dut (
    .clk                   (clk),
    .rst                   (rst),
    .sample_strobe         (sample_strobe),
    .sample_index          (sample_index),
    .sample_codes          (sample_codes),
    .capture_fault         (capture_fault),
    .restart_index         (restart_index),
    .samples_aligned       (samples_aligned),
    .align_status          (32'h5A5A_0001),
    .trigger_in_ddr        (trigger_in_ddr),
    .sync_in_ddr           (sync_in_ddr),
    .trigger_out_ddr       (trigger_out_ddr),
    .trigger_hold          (trigger_hold),
    .image_b               (image_b),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_err               (reg_err),
    .proc_idle             (proc_idle),
    .event_data            (event_data),
    .event_valid           (event_valid),
    .event_last            (event_last),
    .event_ready           (event_ready),
    .role_sample_strobe    (role_sample_strobe),
    .role_sample           (role_sample),
    .role_sample_flags     (role_sample_flags),
    .role_sample_index     (role_sample_index),
    .role_timestamp        (role_timestamp),
    .role_timestamp_epoch  (role_timestamp_epoch),
    .role_timestamp_synced (role_timestamp_synced),
    .role_restart_index    (role_restart_index),
    .role_capture_fault    (role_capture_fault),
    .role_trigger_valid    (role_trigger_valid),
    .role_trigger_index    (role_trigger_index),
    .role_trigger_time     (role_trigger_time),
    .role_trigger_epoch    (role_trigger_epoch),
    .role_trigger_number   (role_trigger_number),
    .role_trigger_flags    (role_trigger_flags),
    .role_ring_addr        (role_ring_addr),
    .role_ring_data        (role_ring_data),
    .role_trigger          (role_trigger),
    .role_busy             (role_busy),
    .role_buffer_count     (role_buffer_count),
    .role_buffer_free      (role_buffer_free),
    .role_trigger_latency  (role_trigger_latency),
    .role_id               (role_id),
    .role_idle             (role_idle),
    .role_event_data       (role_event_data),
    .role_event_valid      (role_event_valid),
    .role_event_last       (role_event_last),
    .role_event_ready      (role_event_ready),
    .role_reg_req          (role_reg_req),
    .role_reg_write        (role_reg_write),
    .role_reg_addr         (role_reg_addr),
    .role_reg_wdata        (role_reg_wdata),
    .role_reg_ack          (role_reg_ack),
    .role_reg_rdata        (role_reg_rdata)
  );

  // Failure reporting
  int errors = 0;
  int error_limit = 20;
  string phase_name = "start";

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) $display("error (%s, cycle %0d): %s", phase_name, now(), message);
  endtask

  // Reference settings, mirrored from register writes
  int          gain       [NUM_CHANNELS];
  int          offset     [NUM_CHANNELS];
  int          threshold  [NUM_CHANNELS];
  int          disc       [NUM_CHANNELS];
  logic [7:0]  control;
  logic [15:0] disc_mask, role_mask, out_mask;
  int          multiplicity, window, out_width;

  // Reference results per sample of the current phase
  int          exp_sample [MAX_SAMPLES][NUM_CHANNELS];
  bit          exp_hit    [MAX_SAMPLES][NUM_CHANNELS];
  bit          exp_over   [MAX_SAMPLES][NUM_CHANNELS];
  int          exp_code   [MAX_SAMPLES][NUM_CHANNELS];
  bit          exp_good   [MAX_SAMPLES];
  bit          exp_disc   [MAX_SAMPLES];
  bit          exp_level  [MAX_SAMPLES];
  bit          exp_ext    [MAX_SAMPLES];
  longint      exp_time   [MAX_SAMPLES];
  int          exp_epoch  [MAX_SAMPLES];
  bit          exp_synced [MAX_SAMPLES];
  int          strobe_at  [MAX_SAMPLES];
  bit   [15:0] role_pattern [MAX_SAMPLES];

  // Cycle histories
  bit          busy_at  [MAX_CYCLES];
  bit          fault_at [MAX_CYCLES];
  bit          hold_at  [MAX_CYCLES];
  bit          free_at  [MAX_CYCLES];
  bit          out_at   [MAX_CYCLES];
  bit          out_known[MAX_CYCLES];
  bit          free_at_seen [MAX_CYCLES];
  bit   [15:0] role_drive [MAX_CYCLES];

  // Per-channel counts
  int  hits_model [NUM_CHANNELS];
  int  over_model [NUM_CHANNELS];

  // Sample generation
  int   scenario = 0;
  int   directed [MAX_SAMPLES][NUM_CHANNELS];
  int   baseline [NUM_CHANNELS];
  int   pulse_age[NUM_CHANNELS];
  int   pulse_amp[NUM_CHANNELS];
  int   fault_from = -1;
  int   fault_to = -1;
  int   fault_again = -1;
  bit   streaming = 1'b0;
  bit   strobe_phase = 1'b0;
  int   next_sample = 0;
  int   sample_count = 0;
  bit   role_two_cycles = 1'b0;
  int   role_rate = 0;

  // Pin edges waiting for a sample, by the cycle of their first sampling edge
  int   external_edges[$];
  int   sync_edges[$];

  // Timestamp reference
  longint time_next;
  int     epoch_now;
  bit     synced_now;
  int     out_left;

  // Capture fault over [fault_from, fault_to) and again from fault_again on
  function automatic bit in_fault(input int n);
    return (fault_from >= 0 && n >= fault_from && (fault_to < 0 || n < fault_to)) || (fault_again >= 0 && n >= fault_again);
  endfunction

  function automatic int make_code(input int n, input int c);
    int code;
    if (scenario == 1) return directed[n][c];
    if (pulse_age[c] < 0 && $urandom_range(39, 0) == 0) begin
      pulse_age[c] = 0;
      pulse_amp[c] = ($urandom_range(1, 0) ? 1 : -1) * int'($urandom_range(8000, 50));
    end
    code = baseline[c] + int'($urandom_range(40, 0)) - 20;
    if (pulse_age[c] >= 0) begin
      case (pulse_age[c])
        0: code += pulse_amp[c] * 5 / 16;
        1: code += pulse_amp[c];
        2: code += pulse_amp[c] * 13 / 16;
        3: code += pulse_amp[c] * 10 / 16;
        4: code += pulse_amp[c] * 6 / 16;
        5: code += pulse_amp[c] * 4 / 16;
        6: code += pulse_amp[c] * 2 / 16;
        default: ;
      endcase
      pulse_age[c] = (pulse_age[c] == 7) ? -1 : pulse_age[c] + 1;
    end
    if ($urandom_range(199, 0) == 0) code = $urandom_range(1, 0) ? 0 : 16383;
    if (code < 0) code = 0;
    if (code > 16383) code = 16383;
    return code;
  endfunction

  // Front end of one channel for sample n, from the project's reference model. A sample
  // that is not good never hits and clears the discriminator, as a reset does.
  import "DPI-C" function void model_front_end_reset(input int channel);
  import "DPI-C" function void model_front_end_step(input int channel, input int gain, input int offset,
                                                    input int threshold, input int disc, input int raw,
                                                    input longint index, output int sample, output int hit,
                                                    output int overrange);

  task automatic front_end_step(input int n, input int c, input int code, input bit good);
    int y, hit, overrange;

    model_front_end_step(c, gain[c], offset[c], threshold[c], disc[c], code, longint'(n), y, hit, overrange);
    if (!good) begin
      model_front_end_reset(c);
      hit = 0;
    end
    exp_sample[n][c] = y;
    exp_over[n][c]   = overrange != 0;
    exp_hit[n][c]    = hit != 0;
    exp_code[n][c]   = code;
    if (good && overrange != 0) over_model[c]++;
    if (hit != 0) hits_model[c]++;
  endtask

  // Trigger-out level for sample n, the stretch counter of the reference
  function automatic bit trigger_out_step(input int n);
    bit fire;
    bit level;
    fire = control[TRG_OUT_EXTERNAL] && exp_ext[n];
    for (int c = 0; c < NUM_CHANNELS; c++) if (exp_hit[n][c] && out_mask[c]) fire = 1'b1;
    if (fire) begin
      out_left = out_width;
      level    = out_width != 0;
    end else begin
      level    = out_left > 1;
      out_left = (out_left > 0) ? out_left - 1 : 0;
    end
    return level;
  endfunction

  // Sample source and reference
  always @(posedge clk) begin
    int  n, count, code;
    bit  good, sync;

    fault_at[now() - 1] = capture_fault;
    hold_at[now() - 1]  = trigger_hold;
    if (streaming && strobe_phase) begin
      n = next_sample;
      next_sample++;
      strobe_at[n] = now();
      capture_fault <= in_fault(n);
      good = !in_fault(n) && (n >= restart_index);

      // Edges whose synchronized copy has arrived belong to this sample
      exp_ext[n] = 1'b0;
      while (external_edges.size() > 0 && external_edges[0] + 4 <= now()) begin
        void'(external_edges.pop_front());
        exp_ext[n] = 1'b1;
      end
      sync = 1'b0;
      while (sync_edges.size() > 0 && sync_edges[0] + 4 <= now()) begin
        void'(sync_edges.pop_front());
        sync = 1'b1;
      end

      if (sync && control[TRG_SYNC_ENABLE]) begin
        exp_time[n] = 0;
        epoch_now   = (epoch_now + 1) % 4;
        synced_now  = 1'b1;
      end else begin
        exp_time[n] = time_next;
      end
      time_next     = exp_time[n] + 1;
      exp_epoch[n]  = epoch_now;
      exp_synced[n] = synced_now;
      exp_good[n]   = good;

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        code = make_code(n, c);
        sample_codes[c] <= 14'(code);
        front_end_step(n, c, code, good);
      end

      // Coincidence over the window
      count = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        bit seen;
        seen = 1'b0;
        for (int j = 0; j <= window; j++) if (n - j >= 0 && exp_hit[n-j][c]) seen = 1'b1;
        if (seen && disc_mask[c]) count++;
      end
      exp_level[n] = control[TRG_ENABLE] && multiplicity != 0 && count >= multiplicity;
      exp_disc[n]  = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (exp_level[n] && exp_hit[n][c] && disc_mask[c]) exp_disc[n] = 1'b1;

      // Trigger-out leaves the pin ten cycles after the strobe
      out_at[now() + 10]    = trigger_out_step(n);
      out_at[now() + 11]    = out_at[now() + 10];
      out_known[now() + 10] = 1'b1;
      out_known[now() + 11] = 1'b1;

      // Role triggers for this sample, driven while the boundary presents it
      role_pattern[n] = 16'd0;
      if (role_rate > 0 && $urandom_range(role_rate - 1, 0) == 0) role_pattern[n] = 16'(1 << $urandom_range(15, 0));
      role_drive[now() + 9] = role_pattern[n];
      if (role_two_cycles) role_drive[now() + 8] = role_pattern[n];

      sample_strobe <= 1'b1;
      sample_index  <= INDEX_BITS'(n);
      sample_count  = next_sample;
    end else begin
      sample_strobe <= 1'b0;
      sample_index  <= {$urandom, $urandom};
      if (streaming) capture_fault <= in_fault(next_sample - 1);
      for (int c = 0; c < NUM_CHANNELS; c++) sample_codes[c] <= 14'($urandom);
    end
    if (streaming) strobe_phase = !strobe_phase;
  end

  int  last_presented = -1;

  // Role stub: triggers, busy, buffer returns, ring reads
  int          busy_rate = 0;
  int          free_delay = 20;
  bit          free_enabled = 1'b1;
  int          ring_sample [3][NUM_CHANNELS];
  bit          ring_check  [3][NUM_CHANNELS];

  always @(posedge clk) begin
    int readable, back, slot;

    role_trigger <= role_drive[now()];
    role_drive[now()] = '0;

    if (busy_rate > 0 && strobe_phase && $urandom_range(busy_rate - 1, 0) == 0) role_busy <= !role_busy;
    if (busy_rate == 0) role_busy <= 1'b0;
    busy_at[now() - 1] = role_busy;

    role_buffer_free <= free_at[now()];
    free_at[now()] = 1'b0;
    if (role_trigger_valid && free_enabled) begin
      slot = now() + free_delay + int'($urandom_range(20, 0));
      while (free_at[slot]) slot++;
      free_at[slot] = 1'b1;
    end

    // Ring word check two cycles after each address
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (ring_check[0][c] && role_ring_data[c] !== {exp_hit[ring_sample[0][c]][c], exp_over[ring_sample[0][c]][c],
                                                     14'(exp_code[ring_sample[0][c]][c])})
        fail($sformatf("ring word of channel %0d sample %0d is %h", c, ring_sample[0][c], role_ring_data[c]));
      ring_check[0][c]  = ring_check[1][c];
      ring_sample[0][c] = ring_sample[1][c];
      ring_check[1][c]  = ring_check[2][c];
      ring_sample[1][c] = ring_sample[2][c];
      readable = last_presented - 1;
      back     = int'($urandom_range(4093, 0));
      if (c == 0) back = 0;
      ring_check[2][c]  = !rst && streaming && readable - back >= 0;
      ring_sample[2][c] = ring_check[2][c] ? readable - back : 0;
      role_ring_addr[c] <= 12'(ring_sample[2][c]);
    end
  end

  // Boundary and trigger checks
  int  presented = 0;
  int  slot_sample [MAX_CYCLES];
  bit  slot_due    [MAX_CYCLES];
  int  credit_model, accepted_model, refused_model, dead_model, number_model;
  int  freed_through;
  int  software_at = -1;
  int  latency_model;

  always @(posedge clk) begin
    int  m, n, decision, flags;
    bit  condition, blocked, accept, role_condition, software;

    if (!rst && role_sample_strobe) begin
      m = int'(role_sample_index);
      if (m != last_presented + 1) fail($sformatf("sample %0d presented after %0d", m, last_presented));
      else if (now() - 1 != strobe_at[m] + 8) fail($sformatf("sample %0d presented %0d cycles after its strobe", m, now() - 1 - strobe_at[m]));
      else begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (role_sample[c] !== 16'(exp_sample[m][c]) || role_sample_flags[c] !== {exp_hit[m][c], exp_over[m][c]})
            fail($sformatf("channel %0d sample %0d is %0d/%b, expected %0d/%b%b", c, m, $signed(role_sample[c]),
                           role_sample_flags[c], exp_sample[m][c], exp_hit[m][c], exp_over[m][c]));
        end
        if (role_timestamp !== INDEX_BITS'(exp_time[m]) || role_timestamp_epoch !== 2'(exp_epoch[m])
            || role_timestamp_synced !== exp_synced[m])
          fail($sformatf("sample %0d time %0d epoch %0d synced %0b, expected %0d %0d %0b", m, role_timestamp,
                         role_timestamp_epoch, role_timestamp_synced, exp_time[m], exp_epoch[m], exp_synced[m]));
      end
      last_presented = m;
      presented++;
      if (presented > latency_model) begin
        slot_due[now() + 4]    = 1'b1;
        slot_sample[now() + 4] = m;
      end
    end

    // The decision for the slot presented at cycle b is visible at b + 4
    if (slot_due[now()]) begin
      slot_due[now()] = 1'b0;
      m        = slot_sample[now()];
      n        = m - latency_model;
      decision = now() - 2;
      for (int x = freed_through + 1; x <= decision - 2; x++) if (free_at_seen[x]) credit_model++;
      freed_through  = decision - 2;
      role_condition = control[TRG_ROLE] && |(role_pattern[m] & role_mask);
      software       = software_at >= 0 && software_at + 4 <= decision;
      condition      = exp_disc[n] || (control[TRG_EXTERNAL] && exp_ext[n]) || role_condition || software;
      blocked        = credit_model == 0 || busy_at[decision - 1];
      accept         = condition && control[TRG_RUN] && !fault_at[decision - 1] && !hold_at[decision - 2]
                       && exp_good[n] && !blocked;
      if (software) software_at = -1;
      if (blocked) dead_model++;
      if (condition && !accept) refused_model++;
      flags = 0;
      flags[FLAG_UNSYNCED]     = !exp_synced[n];
      flags[FLAG_ROLE_TRIGGER] = role_condition;
      flags[FLAG_EXTERNAL]     = control[TRG_EXTERNAL] && exp_ext[n];
      flags[FLAG_SOFTWARE]     = software;
      if (accept) begin
        credit_model--;
        if (!role_trigger_valid) fail($sformatf("no trigger for sample %0d", n));
        else if (role_trigger_index !== INDEX_BITS'(n) || role_trigger_time !== INDEX_BITS'(exp_time[n])
                 || role_trigger_epoch !== 2'(exp_epoch[n]) || role_trigger_number !== 32'(number_model)
                 || role_trigger_flags !== 8'(flags))
          fail($sformatf("trigger %0d/%0d/%0d/%0d/%h, expected %0d/%0d/%0d/%0d/%h", role_trigger_index,
                         role_trigger_time, role_trigger_epoch, role_trigger_number, role_trigger_flags,
                         n, exp_time[n], exp_epoch[n], number_model, flags));
        number_model++;
        accepted_model++;
      end else if (role_trigger_valid) begin
        fail($sformatf("unexpected trigger at %0d for sample %0d", role_trigger_index, n));
      end
    end else if (role_trigger_valid) begin
      fail("trigger outside a decision slot");
    end
  end

  // Buffer returns as the shell saw them, by the cycle the stub drove them
  always @(posedge clk) free_at_seen[now() - 1] = role_buffer_free;

  // Trigger-out pin, checked in both halves of each cycle
  always @(posedge clk) begin
    int cycle;
    cycle = now();
    #1;
    if (out_known[cycle] && trigger_out !== out_at[cycle]) fail($sformatf("trigger-out %b, expected %b", trigger_out, out_at[cycle]));
    #6.25;
    if (out_known[cycle] && trigger_out !== out_at[cycle]) fail("trigger-out changed in the second half");
  end

  // Event stream stub and sink
  int  events_taken = 0, events_received = 0, events_total = 0;
  int  event_ready_rate = 2;
  int  taken_through [MAX_CYCLES];
  int  received_through [MAX_CYCLES];

  function automatic logic [64:0] event_word(input int i);
    return {i % 5 == 4, 32'(i), 32'(i * 32'h9E3779B1)};
  endfunction

  always @(posedge clk) begin
    logic [64:0] word;
    if (!rst && role_event_valid && role_event_ready) events_taken++;
    if (!rst && event_valid && event_ready) begin
      word = event_word(events_received);
      if ({event_last, event_data} !== word) fail($sformatf("event word %0d is %h", events_received, {event_last, event_data}));
      events_received++;
    end
    taken_through[now() - 1]    = events_taken;
    received_through[now() - 1] = events_received;

    // A presented word is held until it is taken
    if (!(role_event_valid && !role_event_ready)) begin
      if (events_taken < events_total && $urandom_range(2, 0) != 0) begin
        role_event_valid <= 1'b1;
        {role_event_last, role_event_data} <= event_word(events_taken);
      end else begin
        role_event_valid <= 1'b0;
      end
    end
    role_idle   <= events_taken >= events_total;
    event_ready <= $urandom_range(event_ready_rate, 0) != 0;

    // proc_idle may only be seen when every word taken by then has left the shell
    if (!rst && proc_idle && now() > 4 && taken_through[now() - 3] != received_through[now() - 3])
      fail("proc_idle while a word is held in the shell");
  end

  // Role register stub
  int          role_reg_delay = 3;
  logic [31:0] role_regs [256];
  int          role_ack_at = -1;
  logic [31:0] role_ack_data;

  always @(posedge clk) begin
    role_reg_ack <= 1'b0;
    if (!rst && role_reg_req) begin
      if (role_reg_write) role_regs[role_reg_addr[7:0]] = role_reg_wdata;
      role_ack_data = role_regs[role_reg_addr[7:0]] ^ {16'hC0DE, role_reg_addr};
      role_ack_at   = (role_reg_delay < 0) ? -1 : now() + role_reg_delay;
    end
    if (role_ack_at == now()) begin
      role_reg_ack   <= 1'b1;
      role_reg_rdata <= role_ack_data;
    end
  end

  // Exactly one acknowledge per request, none in reset
  int outstanding = 0;

  always @(posedge clk) begin
    if (reg_ack && rst) fail("acknowledge during reset");
    if (reg_req) outstanding++;
    if (reg_ack) outstanding--;
    if (outstanding < 0) fail("acknowledge without a request");
    if (outstanding > 1) fail("request while another is outstanding");
  end

  // Sequencing from the initial block runs 1 ns after a rising edge, so the testbench
  // reads what the device drives in the current cycle under either simulator.
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Register access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error, output int cycles);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    tick(1);
    reg_req   = 1'b0;
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
    cycles    = 1;
    while (!reg_ack) begin
      tick(1);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for %h", address));
        break;
      end
    end
    rdata = reg_rdata;
    error = reg_err;
    if (address[15:12] == REG_PROC_BASE[15:12] && cycles != 5)
      fail($sformatf("local access to %h answered after %0d cycles", address, cycles));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    access(1'b1, address, data, rdata, error, cycles);
    if (error) fail($sformatf("write to %h answered with an error", address));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    access(1'b0, address, 32'd0, rdata, error, cycles);
    if (error) fail($sformatf("read of %h answered with an error", address));
    else if (rdata !== value) fail($sformatf("register %h reads %h, expected %h", address, rdata, value));
  endtask

  function automatic logic [15:0] channel_reg(input int c, input logic [3:0] register);
    return REG_PROC_BASE + PROC_CHANNEL + 16'(16 * c) + 16'(register);
  endfunction

  function automatic logic [15:0] trigger_reg(input logic [7:0] register);
    return REG_PROC_BASE + PROC_TRIGGER + 16'(register);
  endfunction

  // Phase control
  task automatic reset_and_probe(input int buffers, input int latency, input longint restart);
    logic [31:0] rdata;
    bit          error;
    int          cycles;

    streaming = 1'b0;
    tick(1);
    rst = 1'b1;
    tick(5);

    // Reference state of a fresh processing domain, with the stub's schedules dropped
    for (int x = now(); x < now() + 1200; x++) begin
      free_at[x]    = 1'b0;
      role_drive[x] = '0;
      out_known[x]  = 1'b0;
      slot_due[x]   = 1'b0;
    end
    role_buffer_count    <= 4'(buffers);
    role_trigger_latency <= 8'(latency);
    latency_model  = (latency == 0) ? 1 : latency;
    credit_model   = buffers;
    accepted_model = 0;
    refused_model  = 0;
    dead_model     = 0;
    number_model   = 0;
    freed_through  = now() + 4;
    software_at    = -1;
    presented      = 0;
    last_presented = -1;
    next_sample    = 0;
    sample_count   = 0;
    strobe_phase   = 1'b1;
    time_next      = 0;
    epoch_now      = 0;
    synced_now     = 1'b0;
    out_left       = 0;
    fault_from     = -1;
    fault_to       = -1;
    fault_again    = -1;
    external_edges.delete();
    sync_edges.delete();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      model_front_end_reset(c);
      hits_model[c] = 0;
      over_model[c] = 0;
      pulse_age[c]  = -1;
      baseline[c]   = 8192;
    end
    restart_index = INDEX_BITS'(restart);
    capture_fault = 1'b0;
    tick(3);

    // Access in the first cycle after the reset ends
    rst = 1'b0;
    access(1'b0, channel_reg(5, PROC_CH_GAIN), 32'd0, rdata, error, cycles);
    if (error || rdata !== 32'(gain[5])) fail($sformatf("first access after reset read %h error %b", rdata, error));
    if (cycles != 5) fail($sformatf("first access after reset took %0d cycles", cycles));
    expect_reg(trigger_reg(PROC_TRG_CREDIT), 32'(buffers));
  endtask

  // Settings as they are after configuration
  task automatic power_up_settings();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      gain[c]      = 16'h4000;
      offset[c]    = 0;
      threshold[c] = 16'h0100;
      disc[c]      = 0;
    end
    control      = 8'd0;
    disc_mask    = 16'hFFFF;
    role_mask    = 16'hFFFF;
    out_mask     = 16'hFFFF;
    multiplicity = 1;
    window       = 0;
    out_width    = 4;
  endtask

  task automatic set_channel(input int c, input int g, input int o, input int t, input int d);
    gain[c] = g;
    offset[c] = o;
    threshold[c] = t;
    disc[c] = d;
    write_reg(channel_reg(c, PROC_CH_GAIN), 32'(g));
    write_reg(channel_reg(c, PROC_CH_OFFSET), 32'(o));
    write_reg(channel_reg(c, PROC_CH_THRESHOLD), 32'(t));
    write_reg(channel_reg(c, PROC_CH_DISC), 32'(d));
  endtask

  task automatic set_trigger(input logic [7:0] value, input logic [15:0] mask, input int mult, input int win,
                             input logic [15:0] rmask, input logic [15:0] omask, input int width);
    control = value;
    disc_mask = mask;
    multiplicity = mult;
    window = win;
    role_mask = rmask;
    out_mask = omask;
    out_width = width;
    write_reg(trigger_reg(PROC_TRG_MASK), 32'(mask));
    write_reg(trigger_reg(PROC_TRG_COINC), 32'(mult) | (32'(win) << 8));
    write_reg(trigger_reg(PROC_TRG_ROLEMASK), 32'(rmask));
    write_reg(trigger_reg(PROC_TRG_OUTMASK), 32'(omask));
    write_reg(trigger_reg(PROC_TRG_OUTWIDTH), 32'(width));
    write_reg(trigger_reg(PROC_TRG_CONTROL), 32'(value));
  endtask

  task automatic run_samples(input int count);
    streaming = 1'b1;
    wait (next_sample >= count);
    tick(1);
    streaming = 1'b0;
    tick(40);
  endtask

  task automatic check_counters();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_reg(channel_reg(c, PROC_CH_HITS), 32'(hits_model[c]));
      expect_reg(channel_reg(c, PROC_CH_OVERRANGE), 32'(over_model[c]));
    end
    expect_reg(trigger_reg(PROC_TRG_ACCEPTED), 32'(accepted_model));
    expect_reg(trigger_reg(PROC_TRG_REFUSED), 32'(refused_model));
    expect_reg(trigger_reg(PROC_TRG_DEAD), 32'(dead_model));
    expect_reg(trigger_reg(PROC_TRG_NUMBER), 32'(number_model));
  endtask

  // Pin edge with the cycle of its first sampling edge
  function automatic int sampling_cycle(input realtime at);
    int half;
    half = int'($ceil((at - PERIOD / 2) / (PERIOD / 2)));
    return half / 2;
  endfunction

  task automatic pulse_pin(input bit sync, input realtime high_time);
    if (sync) begin
      sync_pin = 1'b1;
      sync_edges.push_back(sampling_cycle($realtime));
    end else begin
      trigger_pin = 1'b1;
      external_edges.push_back(sampling_cycle($realtime));
    end
    #(high_time);
    if (sync) sync_pin = 1'b0;
    else      trigger_pin = 1'b0;
  endtask

  `include "tb_proc_shell_cases.svh"

endmodule

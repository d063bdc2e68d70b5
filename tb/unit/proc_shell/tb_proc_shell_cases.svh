// Test cases of the processing shell testbench

  // Capture fault reaches the role with the samples
  int fault_strobe = -1;

  always @(posedge clk) begin
    if (fault_from >= 0 && next_sample > fault_from && fault_strobe < 0) fault_strobe = strobe_at[fault_from];
    if (fault_from < 0) fault_strobe = -1;
    if (fault_strobe >= 0 && now() - 1 == fault_strobe + 7 && role_capture_fault !== 1'b0)
      fail("capture fault reached the role early");
    if (fault_strobe >= 0 && now() - 1 == fault_strobe + 8 && role_capture_fault !== 1'b1)
      fail("capture fault did not reach the role with its sample");
  end

  // Trigger indices seen by the role, for directed checks
  int trigger_indices[$];

  always @(posedge clk) if (!rst && role_trigger_valid) trigger_indices.push_back(int'(role_trigger_index));

  task automatic random_channels();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      baseline[c] = 7000 + int'($urandom_range(2400, 0));
      set_channel(c, $urandom_range(1, 0) ? 16'h4000 : int'($urandom_range(16'hFFFF, 0)),
                  int'($urandom_range(4000, 0)) - 2000, int'($urandom_range(3000, 0)), int'($urandom_range(31, 0)));
    end
    set_channel(3, 16'h4000, 0, 0, 1);
    set_channel(7, 16'hFFFF, 0, 500, 2);
    set_channel(9, 16'h6000, -32768, 800, 16 + 3);
    set_channel(11, 16'h4000, 32767, 800, 16 + 15);
  endtask

  // Trigger-in edges swept over one sample period in steps of 1/16, then sync-in edges
  task automatic pin_sweep(input int pulses, input int syncs);
    for (int i = 0; i < pulses; i++) begin
      tick(6);
      do tick(1); while (!sample_strobe);
      #((2 * PERIOD / 16) * (i % 16) + 0.3);
      pulse_pin(1'b0, 3 * PERIOD);
    end
    for (int i = 0; i < syncs; i++) begin
      #(97 * PERIOD + 0.3 + 1.1 * i);
      pulse_pin(1'b1, 4 * PERIOD);
    end
  endtask

  task automatic default_channels();
    for (int c = 0; c < NUM_CHANNELS; c++) set_channel(c, 16'h4000, 0, 16'h0100, 0);
  endtask

  task automatic step_code(input int c, input int from, input int size);
    for (int n = from; n < MAX_SAMPLES; n++) directed[n][c] += size;
  endtask

  task automatic clear_directed();
    for (int n = 0; n < MAX_SAMPLES; n++)
      for (int c = 0; c < NUM_CHANNELS; c++) directed[n][c] = 8192;
  endtask

  logic [15:0] bad_addresses [6] = '{16'h3003, 16'h3106, 16'h31FF, 16'h320D, 16'h4000, 16'h7FFF};

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    int          hits_before;

    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 20;
    if (!$value$plusargs("seed=%d", cycles)) cycles = 1;
    void'($urandom(cycles));
    for (int r = 0; r < 256; r++) role_regs[r] = 32'(r * 7);
    power_up_settings();

    // Front ends, coincidence, trigger-in sweep, sync-in, role and software triggers
    phase_name = "random";
    reset_and_probe(4, 3, 0);
    scenario = 0;
    random_channels();
    set_trigger(8'h77, 16'hF0FF, 2, 3, 16'hFFFF, 16'h00F0, 3);
    role_rate  = 40;
    free_delay = 20;
    fork
      run_samples(3000);
      pin_sweep(48, 3);
      begin
        tick(1500);
        software_at = now();
        write_reg(trigger_reg(PROC_TRG_CONTROL), 32'h7F);
      end
    join
    check_counters();
    if (epoch_now != 3) fail($sformatf("sync-in epochs %0d", epoch_now));
    expect_reg(trigger_reg(PROC_TRG_TIME_LO), 32'(time_next - 1));
    expect_reg(trigger_reg(PROC_TRG_TIME_HI), {1'b1, 13'd0, 2'(epoch_now), 16'(longint'(time_next - 1) >> 32)});
    write_reg(channel_reg(4, PROC_CH_HITS), 32'd0);
    write_reg(channel_reg(7, PROC_CH_OVERRANGE), 32'd0);
    write_reg(trigger_reg(PROC_TRG_ACCEPTED), 32'd0);
    write_reg(trigger_reg(PROC_TRG_REFUSED), 32'd0);
    write_reg(trigger_reg(PROC_TRG_DEAD), 32'd0);
    hits_model[4]  = 0;
    over_model[7]  = 0;
    accepted_model = 0;
    refused_model  = 0;
    dead_model     = 0;
    check_counters();

    // Two channels 25 ns apart with exactly one free buffer
    phase_name = "one buffer";
    reset_and_probe(1, 0, 0);
    role_rate = 0;
    free_enabled = 1'b0;
    scenario = 1;
    default_channels();
    clear_directed();
    step_code(2, 100, 1000);
    step_code(9, 101, 1000);
    set_trigger(8'h41, 16'h0204, 1, 0, 16'hFFFF, 16'h0000, 1);
    trigger_indices.delete();
    run_samples(200);
    check_counters();
    if (accepted_model != 1 || refused_model != 1 || trigger_indices.size() != 1 || trigger_indices[0] != 100)
      fail($sformatf("one buffer: %0d accepted, %0d refused", accepted_model, refused_model));
    if (dead_model < 90) fail($sformatf("one buffer: %0d dead samples", dead_model));

    // Coincidence window of two samples
    phase_name = "coincidence";
    reset_and_probe(8, 2, 0);
    free_enabled = 1'b1;
    clear_directed();
    step_code(0, 100, 1000);
    step_code(1, 102, 1000);
    step_code(0, 200, 1000);
    step_code(1, 203, 1000);
    set_trigger(8'h41, 16'h0003, 2, 2, 16'hFFFF, 16'h0001, 2);
    trigger_indices.delete();
    run_samples(300);
    check_counters();
    if (trigger_indices.size() != 1 || trigger_indices[0] != 102) fail("coincidence: wrong triggers");

    // One hit held in a wide window gives one trigger
    phase_name = "single hit";
    reset_and_probe(8, 2, 0);
    free_enabled = 1'b1;
    clear_directed();
    step_code(0, 100, 1000);
    set_trigger(8'h41, 16'h0001, 1, 8, 16'hFFFF, 16'h0001, 2);
    trigger_indices.delete();
    run_samples(300);
    check_counters();
    if (trigger_indices.size() != 1 || trigger_indices[0] != 100) fail("single hit: wrong triggers");

    // Discriminator re-arm, positive and negative polarity
    phase_name = "re-arm";
    reset_and_probe(8, 2, 0);
    clear_directed();
    set_channel(5, 16'h4000, 0, 200, 2);
    set_channel(6, 16'h4000, 0, 200, 16 + 2);
    step_code(5, 100, 250);
    step_code(6, 100, -250);
    for (int i = 0; i < 10; i++) begin
      step_code(5, 110 + i, 120);
      step_code(6, 110 + i, -120);
    end
    step_code(5, 130, 250);
    step_code(6, 130, -250);
    set_trigger(8'h41, 16'h0060, 1, 0, 16'hFFFF, 16'h0020, 1);
    run_samples(200);
    check_counters();
    if (hits_model[5] != 3 || hits_model[6] != 3) fail($sformatf("re-arm: %0d and %0d hits", hits_model[5], hits_model[6]));

    // Capture fault that clears again, then one that stays, samples before restart_index
    phase_name = "capture fault";
    reset_and_probe(15, 1, 20);
    scenario = 0;
    random_channels();
    set_trigger(8'h45, 16'hFFFF, 1, 0, 16'hFFFF, 16'hFFFF, 2);
    role_rate   = 3;
    free_delay  = 2;
    fault_from  = 300;
    fault_to    = 310;
    fault_again = 700;
    run_samples(1000);
    check_counters();
    fault_from  = -1;
    fault_to    = -1;
    fault_again = -1;
    free_delay  = 20;

    // Triggers held for a while, as during a host reset's drain
    phase_name = "trigger hold";
    reset_and_probe(15, 1, 0);
    random_channels();
    set_trigger(8'h45, 16'hFFFF, 1, 0, 16'hFFFF, 16'hFFFF, 2);
    role_rate = 3;
    fork
      run_samples(1000);
      begin
        tick(600);
        @(posedge clk) trigger_hold <= 1'b1;
        tick(601);
        @(posedge clk) trigger_hold <= 1'b0;
      end
    join
    check_counters();
    if (refused_model < 20) fail($sformatf("trigger hold: only %0d triggers refused", refused_model));

    // Long role latency and a busy role
    phase_name = "busy";
    reset_and_probe(3, 255, 0);
    random_channels();
    set_trigger(8'h47, 16'hFFFF, 3, 5, 16'hFFFF, 16'h0F0F, 7);
    role_rate = 25;
    busy_rate = 15;
    run_samples(2000);
    check_counters();
    busy_rate = 0;

    // Role triggers held for both cycles of a sample
    phase_name = "role trigger";
    reset_and_probe(15, 1, 0);
    set_trigger(8'h44, 16'hFFFF, 0, 0, 16'h5555, 16'h0000, 0);
    role_rate = 4;
    role_two_cycles = 1'b1;
    run_samples(600);
    check_counters();
    role_two_cycles = 1'b0;
    role_rate = 0;

    // Register block and role window
    phase_name = "registers";
    reset_and_probe(4, 9, 0);
    expect_reg(REG_PROC_BASE + PROC_ROLE_ID, 32'h0009_00A1);
    expect_reg(REG_PROC_BASE + PROC_ALIGN, 32'h5A5A_0001);
    write_reg(channel_reg(12, PROC_CH_THRESHOLD), 32'h1234);
    expect_reg(channel_reg(12, PROC_CH_THRESHOLD), 32'h1234);
    reset_and_probe(4, 9, 0);
    expect_reg(channel_reg(12, PROC_CH_THRESHOLD), 32'h1234);
    expect_reg(channel_reg(13, PROC_CH_THRESHOLD), 32'(threshold[13]));
    expect_reg(trigger_reg(PROC_TRG_OUTWIDTH), 32'(out_width));
    expect_reg(trigger_reg(PROC_TRG_CONTROL), 32'(control));
    write_reg(REG_PROC_BASE + PROC_STATUS, 32'hFFFF_FFFF);
    for (int delay = 0; delay <= 15; delay += 5) begin
      role_reg_delay = delay;
      write_reg(16'h8000 + 16'(delay), 32'hABCD_0000 + 32'(delay));
      expect_reg(16'h8000 + 16'(delay), (32'hABCD_0000 + 32'(delay)) ^ {16'hC0DE, 16'h8000 + 16'(delay)});
    end
    expect_reg(16'hFF37, role_regs[8'h37] ^ 32'hC0DE_FF37);
    role_reg_delay = -1;
    access(1'b0, 16'h9000, 32'd0, rdata, error, cycles);
    if (!error || cycles != 24) fail($sformatf("role time-out after %0d cycles, error %b", cycles, error));
    role_reg_delay = 19;
    access(1'b0, 16'h9003, 32'd0, rdata, error, cycles);
    if (error || cycles != 24 || rdata !== (role_regs[8'h03] ^ 32'hC0DE_9003))
      fail($sformatf("role answer 20 cycles after its request: error %b after %0d cycles", error, cycles));
    role_reg_delay = 20;
    access(1'b0, 16'h9004, 32'd0, rdata, error, cycles);
    if (!error) fail("role answer 21 cycles after its request was taken");
    tick(10);
    role_reg_delay = 36;
    access(1'b1, 16'h9001, 32'd5, rdata, error, cycles);
    if (!error) fail("late role answer was not a time-out");
    tick(40);
    role_reg_delay = 2;
    expect_reg(16'h9002, role_regs[8'h02] ^ 32'hC0DE_9002);
    foreach (bad_addresses[i]) begin
      access(1'b0, bad_addresses[i], 32'd0, rdata, error, cycles);
      if (!error) fail($sformatf("no decode error at %h", bad_addresses[i]));
    end

    // Role kind from the role identifier
    if (image_b !== 1'b0) fail("image_b set for image A's identifier");
    role_id = ROLE_ID_PULSE;
    tick(4);
    if (image_b !== 1'b1) fail("image_b clear for image B's identifier");
    role_id = ROLE_ID_WAVEFORM;
    tick(4);

    // Event stream under back-pressure, in bursts with the role idle between them
    phase_name = "events";
    for (int burst = 0; burst < 24; burst++) begin
      event_ready_rate = (burst % 3 == 0) ? 1 : 4;
      events_total += 25;
      for (int i = 0; i < 400 && events_received < events_total; i++) tick(1);
      if (events_received != events_total) fail($sformatf("%0d of %0d event words arrived", events_received, events_total));
      tick(4);
      if (!proc_idle) fail("proc_idle low after the stream drained");
      tick($urandom_range(6, 0));
    end
    event_ready_rate = 0;
    events_total += 40;
    tick(300);
    if (events_taken != events_received + 2) fail($sformatf("%0d words taken with event_ready low", events_taken - events_received));
    event_ready_rate = 4;
    for (int i = 0; i < 400 && events_received < events_total; i++) tick(1);
    if (events_received != events_total) fail($sformatf("%0d of %0d event words arrived", events_received, events_total));

    if (errors == 0) $display("PASS proc_shell");
    else             $display("FAIL proc_shell: %0d errors", errors);
    $finish(0);
  end

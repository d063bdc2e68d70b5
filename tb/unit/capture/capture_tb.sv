// Capture unit testbench: two ADC models, two adc_capture, sample_align
module capture_tb #(
  parameter int READ_DELAY = 5
);

  timeunit 1ps;
  timeprecision 1ps;

  import dgtz_pkg::*;

  localparam int SETTLE_CYCLES  = 12;
  localparam int EYE_CYCLES     = 8;
  localparam int TRACK_INTERVAL = 256;
  localparam int PULSE_CODE     = 15000;

  // Time the control unit allows for the eye sweep before it switches to the sync word
  localparam real EYE_TIME_PS = 128.0 * (EYE_CYCLES + SETTLE_CYCLES + 44) * 7142.857 + 5.0e6;

  // ADC models
  logic       adc_l_dco, adc_l_fco, adc_r_dco, adc_r_fco;
  logic [7:0] adc_l_data, adc_r_data;
  logic       spi_l_csn = 1'b1, spi_r_csn = 1'b1, spi_sclk = 1'b0;
  wire        spi_l_sdio, spi_r_sdio;
  logic       spi_mosi = 1'b0, spi_drive = 1'b0;

  assign spi_l_sdio = spi_drive ? spi_mosi : 1'bz;
  assign spi_r_sdio = spi_drive ? spi_mosi : 1'bz;

  // Bit clock gates, each removing whole cycles between an ADC model and its capture
  logic dco_gate_l = 1'b0, dco_gate_r = 1'b0;
  logic capture_dco_l, capture_dco_r;

  assign capture_dco_l = adc_l_dco && !dco_gate_l;
  assign capture_dco_r = adc_r_dco && !dco_gate_r;

  adc_serial_lvds u_adc_l (.dco(adc_l_dco), .fco(adc_l_fco), .lanes(adc_l_data),
                           .spi_csn(spi_l_csn), .spi_sclk(spi_sclk), .spi_sdio(spi_l_sdio));
  adc_serial_lvds u_adc_r (.dco(adc_r_dco), .fco(adc_r_fco), .lanes(adc_r_data),
                           .spi_csn(spi_r_csn), .spi_sclk(spi_sclk), .spi_sdio(spi_r_sdio));

  // Processing PLL stand-in, locked to ADC L's frame clock. phase_clk rises half a
  // processing cycle after the processing clock edge that starts a strobe pair.
  localparam real PLL_OFFSET_PS = 11000.0;

  logic proc_clk = 1'b0, phase_clk = 1'b0;

  initial begin
    longint edge_index;
    real    edge_time;
    edge_index = 0;
    forever begin
      edge_time = u_adc_l.frame_start_ps(edge_index / 2) + real'(edge_index % 2) * 12500.0 + PLL_OFFSET_PS;
      while (edge_time < $realtime - 1000.0) begin
        edge_index = edge_index + 1;
        edge_time = u_adc_l.frame_start_ps(edge_index / 2) + real'(edge_index % 2) * 12500.0 + PLL_OFFSET_PS;
      end
      if (edge_time > $realtime) #(edge_time - $realtime);
      proc_clk = 1'b1;
      if (edge_time + 6250.0 > $realtime) #(edge_time + 6250.0 - $realtime);
      proc_clk  = 1'b0;
      phase_clk = edge_index % 2 == 0;
      edge_index = edge_index + 1;
    end
  end

  // Domain resets, asserted at once and released on each domain's own clock
  logic capl_rst_raw = 1'b1, capr_rst_raw = 1'b1, proc_rst_raw = 1'b1;
  logic capl_clk, capr_clk, capl_rst, capr_rst, proc_rst;

  reset_sync u_capl_reset (.clk(capl_clk), .rst_in(capl_rst_raw), .rst_out(capl_rst));
  reset_sync u_capr_reset (.clk(capr_clk), .rst_in(capr_rst_raw), .rst_out(capr_rst));
  reset_sync u_proc_reset (.clk(proc_clk), .rst_in(proc_rst_raw), .rst_out(proc_rst));

  // Capture units
  logic                                 align_request = 1'b0;
  logic                                 capl_aligned, capl_align_error, capr_aligned, capr_align_error;
  logic                                 capl_frame_valid, capr_frame_valid;
  logic [LANES_PER_ADC-1:0][ADC_BITS-1:0] capl_frame_data, capr_frame_data;
  logic [4:0]                           capl_bit_offset, capr_bit_offset;
  logic                                 capl_toggle, capr_toggle;
  logic                                 capl_reg_req = 1'b0, capr_reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0]                          reg_addr = '0;
  logic [31:0]                          reg_wdata = '0;
  logic                                 capl_reg_ack, capr_reg_ack, capl_reg_err, capr_reg_err;
  logic [31:0]                          capl_reg_rdata, capr_reg_rdata;

  adc_capture #(.SIDE(0), .FRAME_LANES(0), .SETTLE_CYCLES(SETTLE_CYCLES), .EYE_CYCLES(EYE_CYCLES),
                .TRACK_INTERVAL(TRACK_INTERVAL)) u_capture_l (
    .dco(capture_dco_l), .fco(1'b0), .lanes(adc_l_data), .capture_clk(capl_clk), .rst(capl_rst),
    .align_request(align_request), .aligned(capl_aligned), .align_error(capl_align_error),
    .frame_valid(capl_frame_valid), .frame_data(capl_frame_data), .bit_offset(capl_bit_offset),
    .clock_toggle(capl_toggle), .reg_req(capl_reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(capl_reg_ack), .reg_rdata(capl_reg_rdata), .reg_err(capl_reg_err)
  );

  adc_capture #(.SIDE(1), .SETTLE_CYCLES(SETTLE_CYCLES), .EYE_CYCLES(EYE_CYCLES),
                .TRACK_INTERVAL(TRACK_INTERVAL)) u_capture_r (
    .dco(capture_dco_r), .fco(adc_r_fco), .lanes(adc_r_data), .capture_clk(capr_clk), .rst(capr_rst),
    .align_request(align_request), .aligned(capr_aligned), .align_error(capr_align_error),
    .frame_valid(capr_frame_valid), .frame_data(capr_frame_data), .bit_offset(capr_bit_offset),
    .clock_toggle(capr_toggle), .reg_req(capr_reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(capr_reg_ack), .reg_rdata(capr_reg_rdata), .reg_err(capr_reg_err)
  );

  // Sample alignment
  logic                                  sample_strobe, capture_fault, samples_aligned;
  logic [INDEX_BITS-1:0]                 sample_index, restart_index;
  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0] sample_codes;
  logic [31:0]                           align_status;

  sample_align #(.READ_DELAY(READ_DELAY)) u_align (
    .capl_clk(capl_clk), .capl_rst(capl_rst), .capl_aligned(capl_aligned),
    .capl_frame_valid(capl_frame_valid), .capl_frame_data(capl_frame_data),
    .capl_bit_offset(capl_bit_offset), .capl_toggle(capl_toggle),
    .capr_clk(capr_clk), .capr_rst(capr_rst), .capr_aligned(capr_aligned),
    .capr_frame_valid(capr_frame_valid), .capr_frame_data(capr_frame_data),
    .capr_bit_offset(capr_bit_offset), .capr_toggle(capr_toggle),
    .clk(proc_clk), .rst(proc_rst), .phase_clk(phase_clk),
    .sample_strobe(sample_strobe), .sample_index(sample_index), .sample_codes(sample_codes),
    .capture_fault(capture_fault), .restart_index(restart_index),
    .samples_aligned(samples_aligned), .align_status(align_status)
  );

  // Bookkeeping
  int errors = 0;

  task automatic fail(input string message);
    $display("capture_tb: ERROR at %0t ps: %s", $realtime, message);
    errors = errors + 1;
  endtask

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'($urandom_range(100000)) / 100000.0;
  endfunction

  // SPI master, 10 MHz
  task automatic spi_write(input bit right, input logic [12:0] address, input logic [7:0] value);
    logic [23:0] frame;
    frame = {1'b0, 2'b00, address, value};
    if (right) spi_r_csn = 1'b0; else spi_l_csn = 1'b0;
    spi_drive = 1'b1;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = frame[i];
      #50000 spi_sclk = 1'b1;
      #50000 spi_sclk = 1'b0;
    end
    spi_drive = 1'b0;
    #50000;
    spi_l_csn = 1'b1;
    spi_r_csn = 1'b1;
    #50000;
  endtask

  task automatic spi_read(input bit right, input logic [12:0] address, output logic [7:0] value);
    logic [15:0] command;
    command = {1'b1, 2'b00, address};
    if (right) spi_r_csn = 1'b0; else spi_l_csn = 1'b0;
    spi_drive = 1'b1;
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = command[i];
      #50000 spi_sclk = 1'b1;
      #50000 spi_sclk = 1'b0;
    end
    spi_drive = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      #50000 spi_sclk = 1'b1;
      value[i] = right ? spi_r_sdio : spi_l_sdio;
      #50000 spi_sclk = 1'b0;
    end
    #50000;
    spi_l_csn = 1'b1;
    spi_r_csn = 1'b1;
    #50000;
  endtask

  task automatic set_pattern(input logic [7:0] pattern);
    spi_write(1'b0, 13'h00D, pattern);
    spi_write(1'b1, 13'h00D, pattern);
  endtask

  // Capture register access, the request raised at once
  task automatic cap_request(input bit right, input bit write, input logic [15:0] address,
                             input logic [31:0] value, output logic [31:0] data, output logic error);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    if (right) capr_reg_req = 1'b1; else capl_reg_req = 1'b1;
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    capl_reg_req = 1'b0;
    capr_reg_req = 1'b0;
    if (right ? capr_reg_ack : capl_reg_ack) fail("capture register acknowledged two cycles early");
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    if (right ? capr_reg_ack : capl_reg_ack) fail("capture register acknowledged a cycle early");
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    if (!(right ? capr_reg_ack : capl_reg_ack)) fail("capture register access not acknowledged");
    data  = right ? capr_reg_rdata : capl_reg_rdata;
    error = right ? capr_reg_err : capl_reg_err;
  endtask

  // Capture register access from the next capture edge
  task automatic cap_access(input bit right, input bit write, input logic [15:0] address,
                            input logic [31:0] value, output logic [31:0] data, output logic error);
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    cap_request(right, write, address, value, data, error);
  endtask

  // Randomized board and power-up conditions
  real skew_limit_ps = 5000.0;
  real drift_limit   = 0.5;

  task automatic randomize_adcs();
    real skew;
    skew = random_real(-skew_limit_ps, skew_limit_ps);
    u_adc_l.phase_ps = random_real(0.0, 25000.0);
    u_adc_r.phase_ps = u_adc_l.phase_ps + skew;
    u_adc_l.set_drift(0.0, 0.0);
    u_adc_r.set_drift(random_real(-drift_limit, drift_limit), 0.0);
    u_adc_l.dco_invert = 1'($urandom_range(1));
    u_adc_r.dco_invert = 1'($urandom_range(1));
    u_adc_l.dco_offset_ps = random_real(-300.0, 300.0);
    u_adc_r.dco_offset_ps = random_real(-300.0, 300.0);
    for (int lane = 0; lane <= 8; lane++) begin
      u_adc_l.lane_skew_ps[lane] = random_real(-600.0, 600.0);
      u_adc_r.lane_skew_ps[lane] = random_real(-600.0, 600.0);
    end
  endtask

  // Stored calibration: every lane at tap 0, the worst start
  task automatic store_taps(input int value);
    logic [31:0] data;
    logic        error;
    for (int lane = 0; lane <= 8; lane++) begin
      cap_access(1'b0, 1'b1, CAP_LANE_DELAY + 16'(lane), 32'(value), data, error);
      cap_access(1'b1, 1'b1, CAP_LANE_DELAY + 16'(lane), 32'(value), data, error);
    end
  endtask

  // The control unit's training sequence
  task automatic train(output bit ok);
    set_pattern(8'h01);
    align_request = 1'b1;
    #(EYE_TIME_PS);
    set_pattern(8'h02);
    fork
      wait ((capl_aligned || capl_align_error) && (capr_aligned || capr_align_error));
      #2.0e9;
    join_any
    disable fork;
    ok = capl_aligned && capr_aligned;
    set_pattern(8'h00);
    align_request = 1'b0;
  endtask

  // Bring the processing domain out of reset and wait for the samples
  task automatic relock(output bit ok);
    proc_rst_raw = 1'b1;
    #(random_real(20000.0, 80000.0));
    proc_rst_raw = 1'b0;
    fork
      wait (samples_aligned);
      #20.0e6;
    join_any
    disable fork;
    ok = samples_aligned && !capture_fault;
  endtask

  // Full power-up: every domain in reset, new clock conditions, train and align
  task automatic power_up(output bit ok);
    capl_rst_raw = 1'b1;
    capr_rst_raw = 1'b1;
    proc_rst_raw = 1'b1;
    align_request = 1'b0;
    randomize_adcs();
    if ($urandom_range(1)) u_capture_l.u_clkdiv.skip_edge();
    if ($urandom_range(1)) u_capture_r.u_clkdiv.skip_edge();
    #200000;
    capl_rst_raw = 1'b0;
    capr_rst_raw = 1'b0;
    #100000;
    train(ok);
    if (!ok) begin
      fail($sformatf("training failed, status L %0d/%0d R %0d/%0d", capl_aligned, capl_align_error,
                     capr_aligned, capr_align_error));
      return;
    end
    relock(ok);
    if (!ok) fail($sformatf("sample alignment failed, status 0x%08x", align_status));
  endtask

  // Pulse on every channel at one crate edge; returns the sample index it lands on and
  // the delay from ADC L's sampling instant to that strobe
  task automatic pulse_check(output longint index, output real delay_ps);
    longint crate_edge;
    real    sampled_at;
    logic [NUM_CHANNELS-1:0] seen;
    longint seen_index [NUM_CHANNELS];
    real    strobe_time;
    crate_edge = longint'(($realtime - u_adc_l.crate_origin_ps) / 25000.0) + 40;
    sampled_at = u_adc_l.crate_origin_ps + real'(crate_edge) * 25000.0 + u_adc_l.sample_phase();
    u_adc_l.pulse_sample = crate_edge;
    u_adc_r.pulse_sample = crate_edge;
    seen = '0;
    index = -1;
    strobe_time = 0.0;
    repeat (200) begin
      @(posedge proc_clk);
      if (sample_strobe) begin
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
          if (sample_codes[channel] == 14'(PULSE_CODE)) begin
            if (seen[channel]) fail($sformatf("channel %0d saw the pulse twice", channel));
            seen[channel] = 1'b1;
            seen_index[channel] = longint'(sample_index);
            if (channel == 0) strobe_time = $realtime;
          end
        end
      end
    end
    u_adc_l.pulse_sample = -1;
    u_adc_r.pulse_sample = -1;
    if (!(&seen)) begin
      fail($sformatf("pulse missing on channels %04x", ~seen));
      return;
    end
    for (int channel = 1; channel < NUM_CHANNELS; channel++)
      if (seen_index[channel] != seen_index[0])
        fail($sformatf("channel %0d on sample %0d, channel 0 on %0d", channel, seen_index[channel], seen_index[0]));
    index = seen_index[0];
    delay_ps = strobe_time - sampled_at;
  endtask

  // Checks that hold whenever the samples are aligned
  always @(posedge proc_clk) begin
    if (samples_aligned && capture_fault) fail("capture_fault with samples_aligned");
  end

  // Cases
  int    runs;
  string test_case;

  task automatic case_training();
    bit          ok;
    logic [31:0] data;
    logic        error;
    randomize_adcs();
    capl_rst_raw = 1'b0;
    capr_rst_raw = 1'b0;
    #100000;
    store_taps(0);
    train(ok);
    if (!ok) fail("training from tap 0 failed");
    for (int lane = 0; lane < 8; lane++) begin
      cap_access(1'b0, 1'b0, CAP_LANE_STATUS + 16'(lane), '0, data, error);
      if (!data[25] || !data[26]) fail($sformatf("ADC L lane %0d status 0x%08x", lane, data));
      if (lane == 0 && (data[6:0] < 7'd28 || data[6:0] > 7'd98)) fail("ADC L reference lane tap outside taps 28 to 98");
    end
    for (int lane = 0; lane <= 8; lane++) begin
      cap_access(1'b1, 1'b0, CAP_LANE_STATUS + 16'(lane), '0, data, error);
      if (!data[25] || !data[26]) fail($sformatf("ADC R lane %0d status 0x%08x", lane, data));
      if (lane == 0 && (data[6:0] < 7'd28 || data[6:0] > 7'd98)) fail("ADC R reference lane tap outside taps 28 to 98");
    end
    cap_access(1'b0, 1'b0, CAP_LANE_STATUS + 16'd8, '0, data, error);
    if (!error) fail("ADC L answered for a frame lane it does not have");
    cap_access(1'b0, 1'b0, 16'h0030, '0, data, error);
    if (!error) fail("unmapped capture register gave no decode error");
    cap_access(1'b0, 1'b1, CAP_LANE_DELAY + 16'd3, 32'd37, data, error);
    capl_rst_raw = 1'b1;
    #50000;
    capl_rst_raw = 1'b0;
    #50000;
    cap_access(1'b0, 1'b0, CAP_LANE_DELAY + 16'd3, '0, data, error);
    if (data != 37) fail("stored tap lost in a capture-domain reset");
    train(ok);
    if (!ok) fail("training after a capture-domain reset failed");
    relock(ok);
    if (!ok) fail($sformatf("sample alignment failed, status 0x%08x", align_status));
  endtask

  // Acknowledge monitor of the registers case. It samples on the falling capture edge, clear
  // of the design's and the testbench's changes, and keeps the last four request cycles.
  bit       watch_acks = 1'b0;
  bit [3:0] request_history [2];
  bit       last_ack [2];
  bit       last_reset [2];
  int       acks_counted [2];
  int       back_to_back [2];
  int       first_cycle [2];

  task automatic watch_ack(input bit right, input logic reset, input logic request, input logic ack);
    request_history[right] = {request_history[right][2:0], request === 1'b1};
    if (watch_acks) begin
      if (reset !== 1'b0) begin
        if (ack !== 1'b0) fail($sformatf("ADC %s reg_ack %b while its capture domain is in reset",
                                         right ? "R" : "L", ack));
        request_history[right] = '0;
      end else begin
        if (ack !== request_history[right][3])
          fail($sformatf("ADC %s reg_ack %b, requests 3, 2 and 1 cycles before %b %b %b",
                         right ? "R" : "L", ack, request_history[right][3], request_history[right][2],
                         request_history[right][1]));
        if (ack === 1'b1) acks_counted[right]++;
        if (request === 1'b1 && last_ack[right]) back_to_back[right]++;
        if (request === 1'b1 && last_reset[right]) first_cycle[right]++;
      end
    end
    last_ack[right]   = ack === 1'b1;
    last_reset[right] = reset !== 1'b0;
  endtask

  always @(negedge capl_clk) watch_ack(1'b0, capl_rst, capl_reg_req, capl_reg_ack);
  always @(negedge capr_clk) watch_ack(1'b1, capr_rst, capr_reg_req, capr_reg_ack);

  // Expected register contents
  logic [6:0] stored_tap [2][9];
  logic [6:0] new_tap [2][9];
  bit         control [2];
  bit         control_known [2];

  task automatic expect_read(input bit right, input logic [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic        error;
    cap_access(right, 1'b0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("ADC %s %s (0x%03x) read 0x%08x with reg_err %b, expected 0x%08x",
                     right ? "R" : "L", what, address, data, error, expected));
  endtask

  task automatic expect_error(input bit right, input bit write, input logic [15:0] address,
                              input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    string       access;
    access = write ? "write" : "read";
    cap_access(right, write, address, value, data, error);
    if (error !== 1'b1)
      fail($sformatf("ADC %s %s of 0x%03x answered without reg_err", right ? "R" : "L", access, address));
  endtask

  task automatic write_tap(input bit right, input int lane, input logic [6:0] tap);
    logic [31:0] data;
    logic        error;
    cap_access(right, 1'b1, CAP_LANE_DELAY + 16'(lane), 32'(tap), data, error);
    if (error !== 1'b0) fail($sformatf("ADC %s write of lane %0d stored tap answered with reg_err",
                                       right ? "R" : "L", lane));
    stored_tap[right][lane] = tap;
  endtask

  task automatic write_control(input bit right, input bit value);
    logic [31:0] data;
    logic        error;
    cap_access(right, 1'b1, CAP_CONTROL, 32'(value), data, error);
    if (error !== 1'b0) fail($sformatf("ADC %s write of CONTROL answered with reg_err", right ? "R" : "L"));
    control[right]       = value;
    control_known[right] = 1'b1;
  endtask

  // Every stored tap, lanes in a stride order that differs from the write order, then CONTROL
  task automatic check_taps(input bit right, input int stride, input string when);
    int lanes;
    lanes = right ? 9 : 8;
    for (int step = 0; step < lanes; step++) begin
      int lane;
      lane = (lanes - 1 + stride * step) % lanes;
      expect_read(right, CAP_LANE_DELAY + 16'(lane), 32'(stored_tap[right][lane]),
                  $sformatf("lane %0d stored tap %s", lane, when));
    end
    if (control_known[right]) expect_read(right, CAP_CONTROL, 32'(control[right]), $sformatf("CONTROL %s", when));
  endtask

  // Distinct taps written to every lane of both ADCs, even ones when failed writes carry odd ones
  task automatic write_new_taps(input bit even);
    bit used [128];
    foreach (used[tap]) used[tap] = 1'b0;
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < 9; lane++) begin
        logic [6:0] tap;
        do begin
          tap = 7'($urandom_range(127));
          if (even) tap[0] = 1'b0;
        end while (used[tap]);
        used[tap] = 1'b1;
        new_tap[side][lane] = tap;
      end
    end
    for (int lane = 0; lane < 9; lane++) begin
      if (lane < 8) write_tap(1'b0, lane, new_tap[0][lane]);
      write_tap(1'b1, lane, new_tap[1][lane]);
    end
  endtask

  // Reset one capture domain with a read in flight, and return in the first cycle after the
  // reset ends
  task automatic reset_capture(input bit right);
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    reg_write = 1'b0;
    reg_addr  = CAP_STATUS;
    if (right) capr_reg_req = 1'b1; else capl_reg_req = 1'b1;
    if (right) @(posedge capr_clk); else @(posedge capl_clk);
    #1;
    capl_reg_req = 1'b0;
    capr_reg_req = 1'b0;
    if (right) capr_rst_raw = 1'b1; else capl_rst_raw = 1'b1;
    #50000;
    if (right) capr_rst_raw = 1'b0; else capl_rst_raw = 1'b0;
    if (right) @(negedge capr_rst); else @(negedge capl_rst);
    #1;
  endtask

  task automatic case_registers();
    bit               ok;
    logic [31:0]      data;
    logic             error;
    logic [31:0]      status [2];
    logic [31:0]      lane_status [2][9];
    logic [15:0]      unmapped [$];
    int               tag;
    randomize_adcs();
    watch_acks = 1'b1;

    // Configuration: every stored tap 0, drift tracking on in ADC R
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < 9; lane++) stored_tap[side][lane] = '0;
      control[side]       = 1'b1;
      control_known[side] = side == 1;
      check_taps(side, 5, "at configuration");
    end

    // Distinct taps on every lane, then their complements, each read back in the next access
    write_new_taps(1'b0);
    check_taps(1'b0, 5, "after the first writes");
    check_taps(1'b1, 5, "after the first writes");
    for (int lane = 8; lane >= 0; lane--) begin
      for (int side = 0; side < 2; side++) begin
        if (side == 0 && lane == 8) continue;
        write_tap(side, lane, ~stored_tap[side][lane]);
        expect_read(side, CAP_LANE_DELAY + 16'(lane), 32'(stored_tap[side][lane]),
                    $sformatf("lane %0d stored tap right after its write", lane));
      end
    end
    check_taps(1'b0, 3, "after the complements");
    check_taps(1'b1, 7, "after the complements");

    // CONTROL takes both values
    for (int side = 0; side < 2; side++) begin
      write_control(side, 1'b0);
      expect_read(side, CAP_CONTROL, 32'd0, "CONTROL after writing 0");
      write_control(side, 1'b1);
      expect_read(side, CAP_CONTROL, 32'd1, "CONTROL after writing 1");
    end

    // Decode errors and writes to read-only registers. Stored taps are even and CONTROL is 0,
    // and every failed write carries its own odd tap with bit 0 set, so any write that lands
    // shows up and names itself.
    write_new_taps(1'b1);
    for (int side = 0; side < 2; side++) begin
      write_control(side, 1'b0);
      unmapped = '{16'h009, 16'h00F, 16'h019, 16'h01F, 16'h023, 16'h02F, 16'h030, 16'h040,
                   16'h080, 16'h103, 16'h113, 16'h120, 16'h800, 16'hFFF};
      if (side == 0) begin
        unmapped.push_back(16'h008);
        unmapped.push_back(16'h018);
      end
      tag = 0;
      foreach (unmapped[index]) begin
        expect_error(side, 1'b0, unmapped[index], '0);
        expect_error(side, 1'b1, unmapped[index], {8'hA5, 8'(tag), 9'd0, 7'(2 * tag + 1)});
        tag++;
      end
      for (int lane = 0; lane < (side == 1 ? 9 : 8); lane++) begin
        expect_error(side, 1'b1, CAP_LANE_STATUS + 16'(lane), {8'hA5, 8'(tag), 9'd0, 7'(2 * tag + 1)});
        tag++;
      end
      expect_error(side, 1'b1, CAP_STATUS, {8'hA5, 8'(tag), 9'd0, 7'(2 * tag + 1)});
      tag++;
      expect_error(side, 1'b1, CAP_ERRORS, {8'hA5, 8'(tag), 9'd0, 7'(2 * tag + 1)});
      check_taps(side, 3, "after failed writes");
    end

    // Training, with drift tracking off so that ADC R's lanes stay where training put them
    train(ok);
    if (!ok) begin
      fail("training failed");
      watch_acks = 1'b0;
      return;
    end

    // Lane status after training
    for (int side = 0; side < 2; side++) begin
      int lanes;
      lanes = side == 1 ? 9 : 8;
      cap_access(side, 1'b0, CAP_STATUS, '0, data, error);
      status[side] = data;
      if (error !== 1'b0 || !data[0] || data[1] || data[20:16] != 0 || (data & 32'h3FE0_E00C) != 0
          || data[30] != side || data[31] != side || data[12:8] > 13
          || data[12:8] != (side == 1 ? capr_bit_offset : capl_bit_offset))
        fail($sformatf("ADC %s STATUS 0x%08x after training, reg_err %b", side ? "R" : "L", data, error));
      for (int step = 0; step < lanes; step++) begin
        int lane, width, tap;
        lane = (lanes - 1 + 5 * step) % lanes;
        cap_access(side, 1'b0, CAP_LANE_STATUS + 16'(lane), '0, data, error);
        lane_status[side][lane] = data;
        tap   = data[6:0];
        width = data[14:8];
        if (error !== 1'b0 || !data[25] || !data[26] || data[24] || (data & 32'hF8F0_8080) != 0
            || width < 8 || data[19:16] > 13)
          fail($sformatf("ADC %s lane %0d status 0x%08x after training, reg_err %b", side ? "R" : "L",
                         lane, data, error));
        if (lane != 0 && (tap < (width - 1) / 2 || tap + (width - 1) / 2 > 127))
          fail($sformatf("ADC %s lane %0d tap %0d is not the centre of an eye %0d taps wide",
                         side ? "R" : "L", lane, tap, width));
      end
      begin
        string taps;
        taps = "";
        for (int lane = 0; lane < lanes; lane++)
          taps = {taps, $sformatf(" %0d/%0d", lane_status[side][lane][6:0], lane_status[side][lane][14:8])};
        $display("capture_tb: ADC %s trained, STATUS 0x%08x, tap/eye width per lane%s", side ? "R" : "L",
                 status[side], taps);
      end
      data = lane_status[side][0];
      if (data[6:0] < 28 || data[6:0] > 98)
        fail($sformatf("ADC %s lane 0 tap %0d outside taps 28 to 98", side ? "R" : "L", data[6:0]));
      if (data[19:16] != status[side][12:8])
        fail($sformatf("ADC %s lane 0 word position %0d, bit_offset %0d", side ? "R" : "L", data[19:16],
                       status[side][12:8]));
      for (int lane = 1; lane < lanes; lane++) begin
        int distance;
        distance = (int'(lane_status[side][lane][19:16]) - int'(data[19:16]) + 14) % 14;
        if (distance > 4 && distance < 10)
          fail($sformatf("ADC %s lane %0d word position %0d, lane 0 at %0d", side ? "R" : "L", lane,
                         lane_status[side][lane][19:16], data[19:16]));
      end
      cap_access(side, 1'b0, CAP_ERRORS, '0, data, error);
      if (error !== 1'b0 || data[31:16] != 0 || (side == 0 && data[15:0] != 0))
        fail($sformatf("ADC %s ERRORS 0x%08x without drift tracking", side ? "R" : "L", data));
      check_taps(side, 7, "after training");

      // Failed writes leave the status registers as they were
      for (int lane = 0; lane < lanes; lane++)
        expect_error(side, 1'b1, CAP_LANE_STATUS + 16'(lane), ~lane_status[side][lane]);
      expect_error(side, 1'b1, CAP_STATUS, ~status[side]);
      for (int step = 0; step < lanes; step++) begin
        int lane;
        lane = (lanes - 1 + 3 * step) % lanes;
        expect_read(side, CAP_LANE_STATUS + 16'(lane), lane_status[side][lane],
                    $sformatf("lane %0d status after a failed write", lane));
      end
      expect_read(side, CAP_STATUS, status[side], "STATUS after a failed write");
    end

    // Each capture domain reset alone with a read in flight. The first access after every
    // reset comes in the first cycle with the reset low: a stored tap read, a stored tap
    // write, a CONTROL write and an unmapped read in turn.
    for (int side = 0; side < 2; side++) begin
      int lanes;
      lanes = side == 1 ? 9 : 8;
      for (int first = 0; first < 4; first++) begin
        int         lane;
        logic [6:0] tap;
        lane = $urandom_range(lanes - 1);
        tap  = ~stored_tap[side][lane];
        reset_capture(side);
        if ((side == 1 ? capr_rst : capl_rst) !== 1'b0) fail("first access after a reset made with the reset high");
        case (first)
          0: cap_request(side, 1'b0, CAP_LANE_DELAY + 16'(lane), '0, data, error);
          1: cap_request(side, 1'b1, CAP_LANE_DELAY + 16'(lane), 32'(tap), data, error);
          2: cap_request(side, 1'b1, CAP_CONTROL, 32'(side == 0), data, error);
          default: cap_request(side, 1'b0, 16'h023, '0, data, error);
        endcase
        if (error !== (first == 3) || (first == 0 && data !== 32'(stored_tap[side][lane])))
          fail($sformatf("ADC %s first access after a capture reset (kind %0d, lane %0d) answered 0x%08x reg_err %b",
                         side ? "R" : "L", first, lane, data, error));
        if (first == 1) stored_tap[side][lane] = tap;
        if (side == 1) control[side] = first == 2 ? 1'b0 : 1'b1;
        else if (first == 2) control[side] = 1'b1;
        control_known[side] = side == 1 || first == 2;

        check_taps(side, first % 2 == 0 ? 5 : 7, "after a capture reset");
        expect_read(side, CAP_ERRORS, 32'd0, "ERRORS after a capture reset");
        cap_access(side, 1'b0, CAP_STATUS, '0, data, error);
        if (error !== 1'b0 || data[1:0] != 0 || data[30] != side || data[31] != side)
          fail($sformatf("ADC %s STATUS 0x%08x after a capture reset", side ? "R" : "L", data));

        // The other capture keeps its registers and, before its own resets, its alignment
        check_taps(!side, 3, "after the other capture's reset");
        if (side == 0) begin
          cap_access(1'b1, 1'b0, CAP_STATUS, '0, data, error);
          if (error !== 1'b0 || !data[0]) fail($sformatf("ADC R STATUS 0x%08x after ADC L's reset", data));
        end
      end
    end

    watch_acks = 1'b0;
    $display("capture_tb: register accesses L %0d R %0d, back-to-back %0d and %0d, in the first cycle after a reset %0d and %0d",
             acks_counted[0], acks_counted[1], back_to_back[0], back_to_back[1], first_cycle[0], first_cycle[1]);
    if (first_cycle[0] != 4 || first_cycle[1] != 4) fail("not every reset was followed by a first-cycle access");
    if (back_to_back[0] < 50 || back_to_back[1] < 50) fail("too few back-to-back register accesses");
  endtask

  // Lanes near the skew limit. A jitter of 640 to 690 ps narrows every eye to about 20 taps,
  // so each lane has two complete eyes and two lanes can take eyes a bit apart. Both ADCs get
  // the same board: every lane in step except lane 3, skewed by skew_bits.
  localparam real BIT_PS = 25000.0 / 14.0;

  task automatic skewed_board(input real offset_ps, input real skew_bits, input real jitter_ps);
    randomize_adcs();
    u_adc_l.dco_offset_ps = offset_ps;
    u_adc_r.dco_offset_ps = offset_ps;
    u_adc_l.jitter_ps     = jitter_ps;
    u_adc_r.jitter_ps     = jitter_ps;
    for (int lane = 0; lane <= 8; lane++) begin
      u_adc_l.lane_skew_ps[lane] = lane == 3 ? skew_bits * BIT_PS : 0.0;
      u_adc_r.lane_skew_ps[lane] = lane == 3 ? skew_bits * BIT_PS : 0.0;
    end
  endtask

  // Both capture domains reset and trained, then the processing domain
  task automatic retrain(output bit ok);
    capl_rst_raw = 1'b1;
    capr_rst_raw = 1'b1;
    proc_rst_raw = 1'b1;
    #50000;
    capl_rst_raw = 1'b0;
    capr_rst_raw = 1'b0;
    #50000;
    train(ok);
    if (!ok) begin
      fail($sformatf("training failed, status L %0d/%0d R %0d/%0d", capl_aligned, capl_align_error,
                     capr_aligned, capr_align_error));
      return;
    end
    relock(ok);
    if (!ok) fail($sformatf("sample alignment failed, status 0x%08x", align_status));
  endtask

  // Tap of lane 0 and tap and word offset of lane 3, for one ADC
  task automatic skewed_lanes(input bit right, output int reference_tap, output int skewed_tap,
                              output int offset);
    logic [31:0] reference, skewed;
    logic        error;
    cap_access(right, 1'b0, CAP_LANE_STATUS, '0, reference, error);
    cap_access(right, 1'b0, CAP_LANE_STATUS + 16'd3, '0, skewed, error);
    reference_tap = reference[6:0];
    skewed_tap    = skewed[6:0];
    offset = (int'(skewed[19:16]) - int'(reference[19:16]) + 21) % 14 - 7;
    $display("capture_tb: ADC %s lane 0 tap %0d eye %0d, lane 3 tap %0d eye %0d, word offset %0d",
             right ? "R" : "L", reference_tap, reference[14:8], skewed_tap, skewed[14:8], offset);
  endtask

  task automatic case_skew();
    bit     ok;
    longint index;
    real    delay_ps;
    int     reference_tap, skewed_tap, offset;
    for (int run = 0; run < runs; run++) begin
      // Lane 3 ahead by 2.95 to 3.0 bits, stored taps 0 and lane 0's first eye at taps 16 to
      // 20, so lane 0 moves up a bit and lane 3 stays in its first eye
      store_taps(0);
      skewed_board(random_real(400.0, 500.0), -random_real(2.95, 3.0), 640.0);
      if ($urandom_range(1)) u_capture_l.u_clkdiv.skip_edge();
      if ($urandom_range(1)) u_capture_r.u_clkdiv.skip_edge();
      retrain(ok);
      for (int side = 0; side < 2; side++) begin
        skewed_lanes(side, reference_tap, skewed_tap, offset);
        if (reference_tap < 80 || skewed_tap > 40 || offset != -4)
          fail($sformatf("ADC %s lane 3 ahead: lane 0 at tap %0d, lane 3 at tap %0d and %0d bits, not lane 0 moved up and -4",
                         side ? "R" : "L", reference_tap, skewed_tap, offset));
      end
      if (ok) begin
        pulse_check(index, delay_ps);
        check_delay(delay_ps);
      end

      // Lane 3 behind by 2.9 bits with eyes of about 16 taps, trained from lane 0's own tap
      // and a stored tap of 127 on lane 3, which takes its second eye
      store_taps(0);
      skewed_board(random_real(700.0, 850.0), 2.9, 690.0);
      retrain(ok);
      for (int side = 0; side < 2; side++) begin
        logic [31:0] data;
        logic        error;
        skewed_lanes(side, reference_tap, skewed_tap, offset);
        for (int lane = 0; lane < (side ? 9 : 8); lane++)
          cap_access(side, 1'b1, CAP_LANE_DELAY + 16'(lane), lane == 3 ? 32'd127 : 32'(reference_tap), data, error);
      end
      retrain(ok);
      for (int side = 0; side < 2; side++) begin
        skewed_lanes(side, reference_tap, skewed_tap, offset);
        if (reference_tap > 40 || skewed_tap < 98 || offset != 4)
          fail($sformatf("ADC %s lane 3 behind: lane 0 at tap %0d, lane 3 at tap %0d and %0d bits, not its second eye and +4",
                         side ? "R" : "L", reference_tap, skewed_tap, offset));
      end
      if (ok) begin
        pulse_check(index, delay_ps);
        check_delay(delay_ps);
      end
    end
    u_adc_l.jitter_ps = 30.0;
    u_adc_r.jitter_ps = 30.0;
    $display("capture_tb: lane 3 near three bits from lane 0 on %0d boards, word offsets of -4 and +4 bits trained",
             2 * runs);
  endtask

  // Delay from ADC L's sampling instant to the pulse's strobe must take one value
  real delay_seen = -1.0;

  task automatic check_delay(input real delay_ps);
    if (delay_seen < 0.0) begin
      delay_seen = delay_ps;
      $display("capture_tb: sampling instant to strobe %0.1f ns, %0.2f processing cycles",
               delay_ps / 1000.0, delay_ps / 12500.0);
    end else if (delay_ps > delay_seen + 100.0 || delay_ps < delay_seen - 100.0) begin
      fail($sformatf("sampling instant to strobe %0.1f ns, earlier %0.1f ns", delay_ps / 1000.0, delay_seen / 1000.0));
    end
  endtask

  // R1: power-up loop over clock phases, divider start edges, skew and drift
  task automatic case_powerup();
    bit     ok;
    longint index;
    real    delay_ps;
    for (int run = 0; run < runs; run++) begin
      store_taps(run % 2 == 0 ? 0 : 127);
      power_up(ok);
      if (!ok) continue;
      pulse_check(index, delay_ps);
      check_delay(delay_ps);
      $display("capture_tb: power-up %0d skew %0.2f ns arrival L %0d R %0d offset %0d, pulse on sample %0d",
               run, (u_adc_r.sample_phase() - u_adc_l.sample_phase()) / 1000.0, align_status[11:8],
               align_status[15:12], $signed(align_status[21:16]), index);
    end
  endtask

  // R2: many relocks of the processing domain per setting, and a retrain now and then
  task automatic case_relock();
    bit     ok;
    longint index;
    real    delay_ps;
    power_up(ok);
    for (int relocks = 0; relocks < 4 * runs; relocks++) begin
      if (relocks % 8 == 7) begin
        if ($urandom_range(1)) u_capture_r.u_clkdiv.skip_edge();
        capl_rst_raw = 1'b1;
        capr_rst_raw = 1'b1;
        #50000;
        capl_rst_raw = 1'b0;
        capr_rst_raw = 1'b0;
        #50000;
        train(ok);
        if (!ok) fail("retraining failed");
      end
      relock(ok);
      if (!ok) begin
        fail($sformatf("relock %0d failed, status 0x%08x", relocks, align_status));
        continue;
      end
      pulse_check(index, delay_ps);
      check_delay(delay_ps);
    end
  endtask

  // Clock loss on ADC L, then a 50 ns dropout on both
  task automatic case_clock_loss();
    bit  ok;
    real lost_at, fault_at, expected;
    longint index;
    real    delay_ps;
    power_up(ok);
    if (!ok) return;
    pulse_check(index, delay_ps);
    check_delay(delay_ps);
    #2.0e6;
    if (capture_fault) fail("fault before the clock loss");
    lost_at = $realtime;
    fork
      u_adc_l.lose_clock(2.0e6, u_adc_l.phase_ps);
      begin
        wait (capture_fault);
        fault_at = $realtime;
      end
    join
    // The first missing frame is read READ_DELAY strobes after its sampling instant,
    // which is seventeen frames before its last bit would have come. The cycle count
    // sees the stop itself, usually before that read.
    expected = lost_at + delay_seen - 17.0 * 25000.0;
    $display("capture_tb: clock loss to capture_fault %0.1f ns, read of the first missing frame at about %0.1f ns",
             (fault_at - lost_at) / 1000.0, (expected - lost_at) / 1000.0);
    if (fault_at > expected + 50000.0)
      fail("capture_fault later than the first missing frame");

    power_up(ok);
    if (!ok) return;
    #2.0e6;
    fork
      u_adc_l.lose_clock(50000.0, u_adc_l.phase_ps);
      u_adc_r.lose_clock(50000.0, u_adc_r.phase_ps);
    join
    #2.0e6;
    if (!capture_fault) fail("50 ns dropout on both ADCs raised no capture_fault");
    #20.0e6;
    if (!capture_fault || samples_aligned) fail("capture_fault cleared without a reset");
    power_up(ok);
    if (!ok) fail("no recovery after the dropout");
  endtask

  // Every strobe taken as good during the dropout sweep must carry test pattern 3: channel
  // c of either ADC holds the sample plus 1024 (c mod 8), and the sample steps by one
  bit          ramp_check = 1'b0;
  bit          ramp_started = 1'b0;
  logic [13:0] ramp_last;
  int          ramp_errors = 0;
  int          ramp_checked = 0;

  always @(posedge proc_clk) begin
    if (ramp_check && sample_strobe && !capture_fault) begin
      logic [13:0] base;
      bit          wrong;
      base  = sample_codes[0];
      wrong = ramp_started && base != ramp_last + 14'd1;
      for (int channel = 1; channel < NUM_CHANNELS; channel++)
        if (sample_codes[channel] != base + 14'(1024 * (channel % 8))) wrong = 1'b1;
      if (wrong) begin
        ramp_errors = ramp_errors + 1;
        $display("capture_tb: sample %0d taken as good with channel 0 at %0d (%0d expected), channel 8 at %0d",
                 sample_index, base, ramp_last + 14'd1, sample_codes[8]);
      end
      ramp_last    = base;
      ramp_started = 1'b1;
      ramp_checked = ramp_checked + 1;
    end
    if (capture_fault) ramp_started = 1'b0;
  end

  // Dropouts on both ADCs, 50 ns unless set, started at points spread over one frame of
  // ADC L. Each must raise capture_fault no later than the first sample it disturbs.
  int  dropout_steps;
  real dropout_ps;
  int  slip_steps;
  real drift_end_rate;
  int  phase_steps;
  real phase_hold_ps;

  task automatic case_dropout();
    bit ok;
    power_up(ok);
    if (!ok) return;
    set_pattern(8'h03);
    #1.0e6;
    ramp_check = 1'b1;
    for (int step = 0; step < dropout_steps; step++) begin
      longint frame;
      real    offset_ps, start_ps, left_phase_ps, right_phase_ps;
      int     errors_before;
      ramp_checked = 0;
      #1.0e6;
      if (capture_fault) fail("capture_fault before the dropout");
      if (ramp_checked < 20) fail($sformatf("only %0d strobes checked before the dropout", ramp_checked));
      errors_before = ramp_errors;
      offset_ps = 25000.0 * real'(step) / real'(dropout_steps);
      frame     = longint'(($realtime - u_adc_l.crate_origin_ps - u_adc_l.sample_phase()) / 25000.0) + 4;
      start_ps  = u_adc_l.frame_start_ps(frame) + offset_ps;
      #(start_ps - $realtime);
      left_phase_ps  = u_adc_l.sample_phase();
      right_phase_ps = u_adc_r.sample_phase();
      fork
        u_adc_l.lose_clock(dropout_ps, left_phase_ps);
        u_adc_r.lose_clock(dropout_ps, right_phase_ps);
      join
      #2.0e6;
      $display("capture_tb: %0.1f ns dropout %0.2f ns into an ADC L frame: fault %0d, %0d disturbed samples taken as good",
               dropout_ps / 1000.0, offset_ps / 1000.0, capture_fault, ramp_errors - errors_before);
      if (!capture_fault) fail("dropout raised no capture_fault");
      if (ramp_errors != errors_before)
        fail($sformatf("dropout %0.2f ns into a frame let a disturbed sample through", offset_ps / 1000.0));

      // Retrain only when a capture lost its frame lock, otherwise a relock is enough
      if (capl_aligned && capr_aligned) begin
        relock(ok);
      end else begin
        capl_rst_raw = 1'b1;
        capr_rst_raw = 1'b1;
        #50000;
        capl_rst_raw = 1'b0;
        capr_rst_raw = 1'b0;
        #50000;
        train(ok);
        set_pattern(8'h03);
        if (ok) relock(ok);
      end
      if (!ok) begin
        fail($sformatf("no recovery after the dropout, status 0x%08x", align_status));
        break;
      end
    end
    ramp_check = 1'b0;
    $display("capture_tb: dropout sweep of %0d stops of %0.1f ns, %0d disturbed samples taken as good",
             dropout_steps, dropout_ps / 1000.0, ramp_errors);
  endtask

  // Bit clock drifting against the lanes of ADC R: its frame lane probes move every lane.
  // ADC L has no lane with a known pattern after training and is not tracked.
  task automatic case_drift();
    bit          ok;
    logic [31:0] data;
    logic        error;
    longint      index;
    real         delay_ps;
    logic [6:0]  frame_tap;
    store_taps(64);
    power_up(ok);
    if (!ok) return;
    frame_tap = u_capture_r.frame_centre;
    u_adc_r.set_drift(u_adc_r.drift_ps_per_us, -6.0);
    #100.0e6;
    u_adc_r.set_drift(u_adc_r.drift_ps_per_us, 0.0);
    cap_access(1'b0, 1'b0, CAP_ERRORS, '0, data, error);
    if (data != 0) fail($sformatf("ADC L reports tracking activity 0x%08x without a frame lane", data));
    cap_access(1'b1, 1'b0, CAP_ERRORS, '0, data, error);
    $display("capture_tb: bit clock drift -600 ps, ADC R corrections %0d lock errors %0d", data[31:16], data[15:0]);
    if (data[15:0] != 0) fail("ADC R lost frame lock under drift");
    if (data[31:16] == 0) fail("no drift correction on ADC R");
    if (!samples_aligned || capture_fault) fail("samples lost while tracking drift");
    $display("capture_tb: ADC R frame lane centre tap %0d to %0d", frame_tap, u_capture_r.frame_centre);
    pulse_check(index, delay_ps);
    check_delay(delay_ps);
  endtask

  // ADC L's capture clock is locked to proc_clk, so one power-up may put a capture edge on
  // a sampling edge for good. The bit clock offset is swept over one bit period in steps
  // below the 30 ps jitter's span, and the cycle count must never raise a fault.
  task automatic case_phase_sweep();
    bit ok;
    for (int step = 0; step < phase_steps; step++) begin
      power_up(ok);
      if (!ok) continue;
      u_adc_l.dco_offset_ps = -893.0 + 1786.0 * real'(step) / real'(phase_steps);
      u_adc_r.dco_offset_ps = -893.0 + 1786.0 * real'((step * 7) % phase_steps) / real'(phase_steps);
      capl_rst_raw = 1'b1;
      capr_rst_raw = 1'b1;
      #50000;
      capl_rst_raw = 1'b0;
      capr_rst_raw = 1'b0;
      #50000;
      train(ok);
      if (ok) relock(ok);
      if (!ok) begin
        fail($sformatf("alignment failed at bit clock offset %0.0f ps", u_adc_l.dco_offset_ps));
        continue;
      end
      #(phase_hold_ps);
      if (capture_fault)
        fail($sformatf("capture_fault at bit clock offset %0.0f ps, status 0x%08x, captures aligned %0d%0d error %0d%0d",
                       u_adc_l.dco_offset_ps, align_status, capl_aligned, capr_aligned, capl_align_error, capr_align_error));
    end
    $display("capture_tb: bit clock offset sweep of %0d steps held %0.0f us each", phase_steps, phase_hold_ps / 1.0e6);
  endtask

  // Drift tracking into the end of a delay line must drop alignment and raise the fault
  task automatic case_drift_end();
    bit          ok;
    logic [31:0] data;
    logic        error;
    real         waited;
    store_taps(127);
    power_up(ok);
    if (!ok) return;
    u_adc_r.set_drift(u_adc_r.drift_ps_per_us, drift_end_rate);
    waited = 0.0;
    while (!capture_fault && waited < 400.0e6) begin
      #1.0e6;
      waited = waited + 1.0e6;
    end
    u_adc_r.set_drift(u_adc_r.drift_ps_per_us, 0.0);
    cap_access(1'b1, 1'b0, CAP_STATUS, '0, data, error);
    $display("capture_tb: drift of %0.1f ps/us reached a delay line end after %0.0f us: capture_fault %0d, CAP_STATUS 0x%08x",
             drift_end_rate, waited / 1.0e6, capture_fault, data);
    if (!capture_fault) fail("drift past the delay line raised no capture_fault");
    if (!data[16] || !data[1] || data[0]) fail("delay line end not reported in CAP_STATUS");
    if (data[20]) fail("frame lock lost before the delay line end was reached");
    power_up(ok);
    if (!ok) fail("no recovery after the delay line end");
  endtask

  // Bit clock cycles removed on one ADC at a time, with the frame clock and lanes running,
  // and 7 ns dropouts of one ADC. Every one must raise capture_fault no later than the
  // first disturbed sample, and the lanes are trained again afterwards.
  real slip_latency_worst = 0.0;

  task automatic remove_cycles(input bit right, input int cycles);
    if (right) begin
      @(negedge adc_r_dco);
      dco_gate_r = 1'b1;
      repeat (cycles) @(posedge adc_r_dco);
      @(negedge adc_r_dco);
      dco_gate_r = 1'b0;
    end else begin
      @(negedge adc_l_dco);
      dco_gate_l = 1'b1;
      repeat (cycles) @(posedge adc_l_dco);
      @(negedge adc_l_dco);
      dco_gate_l = 1'b0;
    end
  endtask

  task automatic case_slip();
    bit ok;
    int losses [5] = '{1, 2, 4, 6, 0};
    power_up(ok);
    if (!ok) return;
    set_pattern(8'h03);
    #1.0e6;
    ramp_check = 1'b1;
    for (int side = 0; side < 2; side++) begin
      for (int kind = 0; kind < 5; kind++) begin
        for (int step = 0; step < slip_steps; step++) begin
          longint frame;
          real    offset_ps, start_ps, slipped_at, fault_at;
          int     errors_before;
          string  disturbance;
          ramp_checked = 0;
          #1.0e6;
          if (capture_fault) fail("capture_fault before the slip");
          if (ramp_checked < 20) fail($sformatf("only %0d strobes checked before the slip", ramp_checked));
          errors_before = ramp_errors;
          offset_ps = 25000.0 * real'(step) / real'(slip_steps);
          frame     = longint'(($realtime - u_adc_l.crate_origin_ps - u_adc_l.sample_phase()) / 25000.0) + 4;
          start_ps  = (side == 0 ? u_adc_l.frame_start_ps(frame) : u_adc_r.frame_start_ps(frame)) + offset_ps;
          #(start_ps - $realtime);
          slipped_at = $realtime;
          fault_at   = -1.0;
          fork
            begin
              if (losses[kind] > 0) remove_cycles(side == 1, losses[kind]);
              else if (side == 0)   u_adc_l.lose_clock(7000.0, u_adc_l.sample_phase());
              else                  u_adc_r.lose_clock(7000.0, u_adc_r.sample_phase());
            end
            begin
              fork
                wait (capture_fault);
                #2.0e6;
              join_any
              disable fork;
              if (capture_fault) fault_at = $realtime;
            end
          join
          #2.0e6;
          if (losses[kind] > 0) disturbance = $sformatf("%0d bit-clock cycles lost", losses[kind]);
          else                  disturbance = "7 ns dropout";
          $display("capture_tb: ADC %s %s %0.2f ns into a frame: fault after %0.1f ns, %0d disturbed samples taken as good",
                   side == 0 ? "L" : "R", disturbance,
                   offset_ps / 1000.0, fault_at < 0.0 ? -1.0 : (fault_at - slipped_at) / 1000.0,
                   ramp_errors - errors_before);
          if (fault_at < 0.0) fail("slip raised no capture_fault");
          else if (fault_at - slipped_at > slip_latency_worst) slip_latency_worst = fault_at - slipped_at;
          if (ramp_errors != errors_before) fail("a disturbed sample was taken as good");

          capl_rst_raw = 1'b1;
          capr_rst_raw = 1'b1;
          #50000;
          capl_rst_raw = 1'b0;
          capr_rst_raw = 1'b0;
          #50000;
          train(ok);
          set_pattern(8'h03);
          if (ok) relock(ok);
          if (!ok) begin
            fail($sformatf("no recovery after the slip, status 0x%08x", align_status));
            return;
          end
        end
      end
    end
    ramp_check = 1'b0;
    $display("capture_tb: slip sweep, worst slip to capture_fault %0.1f ns, %0d disturbed samples taken as good",
             slip_latency_worst / 1000.0, ramp_errors);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "all";
    if (!$value$plusargs("runs=%d", runs)) runs = 4;
    if (!$value$plusargs("dropout_steps=%d", dropout_steps)) dropout_steps = 16;
    if (!$value$plusargs("dropout_ps=%f", dropout_ps)) dropout_ps = 50000.0;
    if (!$value$plusargs("slip_steps=%d", slip_steps)) slip_steps = 4;
    if (!$value$plusargs("drift_end_rate=%f", drift_end_rate)) drift_end_rate = 6.0;
    if (!$value$plusargs("phase_steps=%d", phase_steps)) phase_steps = 8;
    if (!$value$plusargs("phase_hold_ps=%f", phase_hold_ps)) phase_hold_ps = 50.0e6;
    u_adc_l.crate_origin_ps = random_real(0.0, 25000.0);
    u_adc_r.crate_origin_ps = u_adc_l.crate_origin_ps;
    u_adc_l.pulse_code = PULSE_CODE;
    u_adc_r.pulse_code = PULSE_CODE;

    capl_rst_raw = 1'b0;
    capr_rst_raw = 1'b0;
    #100000;
    if (test_case == "registers" || test_case == "all") case_registers();
    if (test_case == "training" || test_case == "all") case_training();
    if (test_case == "powerup"  || test_case == "all") case_powerup();
    if (test_case == "relock"   || test_case == "all") case_relock();
    if (test_case == "loss"     || test_case == "all") case_clock_loss();
    if (test_case == "drift"    || test_case == "all") case_drift();
    if (test_case == "dropout"  || test_case == "all") case_dropout();
    if (test_case == "slip"     || test_case == "all") case_slip();
    if (test_case == "drift_end" || test_case == "all") case_drift_end();
    if (test_case == "phase"    || test_case == "all") case_phase_sweep();
    if (test_case == "skew"     || test_case == "all") case_skew();

    $display("capture_tb: status 0x%08x restart %0d errors %0d", align_status, restart_index, errors);
    if (errors == 0) $display("capture_tb: PASS");
    else             $display("capture_tb: FAIL");
    $finish;
  end

endmodule

// Behavioural octal serial-LVDS ADC with 3-wire SPI set-up, for testbenches
//
// Lane bit b belongs to frame b/14, which carries the sample taken LATENCY_FRAMES
// frames earlier; crate clock edge k samples at crate_origin_ps + k*25 ns + phase.
// The testbench sets the public variables below directly and calls lose_clock().
module adc_serial_lvds #(
  parameter int LANES          = 8,
  parameter int LATENCY_FRAMES = 16
) (
  output logic             dco,
  output logic             fco,
  output logic [LANES-1:0] lanes,
  input  logic             spi_csn,
  input  logic             spi_sclk,
  inout  wire              spi_sdio
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam real FRAME_PS = 25000.0;
  localparam real BIT_PS   = FRAME_PS / 14.0;

  // Timing set by the testbench
  real crate_origin_ps     = 0.0;
  real phase_ps            = 0.0;
  real drift_ps_per_us     = 0.0;
  real dco_offset_ps       = 0.0;
  real dco_drift_ps_per_us = 0.0;
  real drift_origin_ps     = 0.0;
  real jitter_ps           = 30.0;
  real lane_skew_ps [LANES + 1];
  bit  dco_invert          = 1'b0;
  real loss_start_ps       = -1.0;
  real loss_end_ps         = -1.0;
  real hold_start_ps       = -1.0;
  real hold_end_ps         = -1.0;

  // Sample source: a baseline per channel and one pulse at crate edge pulse_sample
  int     baseline [LANES];
  longint pulse_sample = -1;
  int     pulse_code   = 15000;

  initial begin
    for (int lane = 0; lane <= LANES; lane++) lane_skew_ps[lane] = 0.0;
    for (int lane = 0; lane < LANES; lane++) baseline[lane] = 8192 + 16 * lane;
  end

  // Registers (assumed map)
  logic [7:0] test_pattern = 8'h00;

  function automatic real drift_now(input real rate);
    return rate * ($realtime - drift_origin_ps) / 1.0e6;
  endfunction

  // New drift rates from now on, keeping the phases reached so far
  task automatic set_drift(input real phase_rate, input real dco_rate);
    phase_ps            = phase_ps + drift_now(drift_ps_per_us);
    dco_offset_ps       = dco_offset_ps + drift_now(dco_drift_ps_per_us);
    drift_origin_ps     = $realtime;
    drift_ps_per_us     = phase_rate;
    dco_drift_ps_per_us = dco_rate;
  endtask

  function automatic real sample_phase();
    return phase_ps + drift_now(drift_ps_per_us);
  endfunction

  // Start of frame f on the pins, before lane skew
  function automatic real frame_start_ps(input longint frame);
    return crate_origin_ps + real'(frame) * FRAME_PS + sample_phase();
  endfunction

  function automatic logic [13:0] code_of(input int lane, input longint frame);
    longint sample;
    sample = frame - LATENCY_FRAMES;
    case (test_pattern)
      8'h01:   return 14'h2AAA;
      8'h02:   return 14'h3F80;
      8'h03:   return 14'((sample + longint'(lane) * 1024) % 16384);
      default: return sample == pulse_sample ? 14'(pulse_code) : 14'(baseline[lane]);
    endcase
  endfunction

  function automatic logic lost(input real when);
    return when >= loss_start_ps && when < loss_end_ps;
  endfunction

  function automatic logic held(input real when);
    return when >= hold_start_ps && when < hold_end_ps;
  endfunction

  // Stop DCO, FCO and the lanes for a while, then resume at a new sampling phase
  task automatic lose_clock(input real duration_ps, input real new_phase_ps);
    loss_start_ps = $realtime;
    loss_end_ps   = $realtime + duration_ps;
    #(duration_ps);
    phase_ps = new_phase_ps - drift_now(drift_ps_per_us);
  endtask

  // Drop whole bit clock cycles while the frame clock and the lanes run on, from a quarter
  // cycle after a falling edge, so the clock comes back on the lanes' own timing
  task automatic lose_bit_clock(input int cycles);
    @(negedge dco);
    hold_start_ps = $realtime + BIT_PS / 2.0;
    hold_end_ps   = hold_start_ps + 2.0 * BIT_PS * real'(cycles);
    #(hold_end_ps - $realtime);
  endtask

  function automatic real jitter();
    return jitter_ps * (real'($urandom_range(2000)) / 1000.0 - 1.0);
  endfunction

  // Lanes and frame clock, one process each; lane LANES is the frame lane
  logic [LANES:0] lane_out = '0;

  assign lanes = lane_out[LANES-1:0];
  assign fco   = lane_out[LANES];

  for (genvar lane = 0; lane <= LANES; lane++) begin : g_lane
    initial begin
      longint      bit_index;
      real         start;
      logic [13:0] code;
      bit_index = 0;
      forever begin
        start = crate_origin_ps + real'(bit_index) * BIT_PS + sample_phase() + lane_skew_ps[lane];
        while (start < $realtime) begin
          bit_index = bit_index + 1;
          start = crate_origin_ps + real'(bit_index) * BIT_PS + sample_phase() + lane_skew_ps[lane];
        end
        start = start + jitter();
        if (start > $realtime) #(start - $realtime);
        if (lost($realtime))
          lane_out[lane] = 1'b0;
        else if (lane == LANES)
          lane_out[lane] = (bit_index % 14) < 7;
        else begin
          code = code_of(lane, bit_index / 14);
          lane_out[lane] = code[13 - int'(bit_index % 14)];
        end
        bit_index = bit_index + 1;
      end
    end
  end

  // Bit clock, one edge in the middle of every bit
  initial begin
    longint bit_index;
    real    edge_time;
    dco = 1'b0;
    bit_index = 0;
    forever begin
      edge_time = crate_origin_ps + (real'(bit_index) + 0.5) * BIT_PS + sample_phase()
                  + dco_offset_ps + drift_now(dco_drift_ps_per_us);
      while (edge_time < $realtime) begin
        bit_index = bit_index + 1;
        edge_time = crate_origin_ps + (real'(bit_index) + 0.5) * BIT_PS + sample_phase()
                    + dco_offset_ps + drift_now(dco_drift_ps_per_us);
      end
      if (edge_time > $realtime) #(edge_time - $realtime);
      dco = (lost($realtime) || held($realtime)) ? 1'b0 : ((bit_index % 2 == 0) ^ dco_invert);
      bit_index = bit_index + 1;
    end
  end

  // SPI slave: R/W bit, two zero bits, 13-bit address, 8 data bits, MSB first
  logic [23:0] spi_shift;
  int          spi_bits;
  logic        sdio_drive = 1'b0;
  logic        sdio_out   = 1'b0;
  logic [7:0]  read_value;

  assign spi_sdio = sdio_drive ? sdio_out : 1'bz;

  function automatic logic [7:0] register_read(input logic [12:0] address);
    case (address)
      13'h000: return 8'h00;
      13'h00D: return test_pattern;
      default: return 8'h00;
    endcase
  endfunction

  always @(negedge spi_csn) begin
    spi_bits   = 0;
    sdio_drive = 1'b0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_csn) begin
      spi_shift = {spi_shift[22:0], spi_sdio};
      spi_bits  = spi_bits + 1;
      if (spi_bits == 16 && spi_shift[15]) read_value = register_read(spi_shift[12:0]);
    end
  end

  always @(negedge spi_sclk) begin
    if (!spi_csn && spi_bits >= 16 && spi_bits < 24 && spi_shift[spi_bits - 1]) begin
      sdio_drive = 1'b1;
      sdio_out   = read_value[23 - spi_bits];
    end
  end

  always @(posedge spi_csn) begin
    sdio_drive = 1'b0;
    if (spi_bits == 24 && !spi_shift[23]) begin
      case (spi_shift[20:8])
        13'h000: if (spi_shift[5]) test_pattern = 8'h00;
        13'h00D: test_pattern = spi_shift[7:0];
        default: ;
      endcase
    end
  end

endmodule

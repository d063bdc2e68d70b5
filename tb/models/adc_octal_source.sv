// Octal serial-LVDS ADC whose samples come from the testbench's C++ harness
//
// Timing follows the assumed ADC: crate clock edge k is sampled at crate_origin_ps +
// k * 25 ns + the sampling phase, and frame f on the lanes starts LATENCY_FRAMES frames
// after the sampling instant of sample f - LATENCY_FRAMES. The bit clock edge sits in
// the middle of each bit. All lanes of one ADC switch together, so a single process
// drives the lanes, the frame clock and the bit clock, unless the testbench sets the lanes
// apart with their own skew and jitter.
module adc_octal_source #(
  parameter int SIDE           = 0,
  parameter int LATENCY_FRAMES = 16
) (
  output logic       dco,
  output logic       fco,
  output logic [7:0] lanes,
  input  logic       spi_csn,
  input  logic       spi_sclk,
  inout  wire        spi_sdio
);

  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function int tb_adc_code(input int side, input int lane, input longint sample);

  localparam real FRAME_PS = 25000.0;
  localparam real BIT_PS   = FRAME_PS / 14.0;

  // Timing, set by the testbench
  real crate_origin_ps     = 0.0;
  real phase_ps            = 0.0;
  real drift_ps_per_us     = 0.0;
  real drift_origin_ps     = 0.0;
  real dco_offset_ps       = 0.0;
  real dco_drift_ps_per_us = 0.0;
  real dco_drift_origin_ps = 0.0;
  real jitter_ps           = 5.0;
  real start_ps            = 0.0;
  real loss_start_ps       = -1.0;
  real loss_end_ps         = -1.0;
  real hold_start_ps       = -1.0;
  real hold_end_ps         = -1.0;

  // Lanes apart: each lane from its own process, late by its skew (early when negative) and
  // with jitter of its own, which narrows its eye while the bit and frame clocks stay clean
  bit  lanes_apart         = 1'b0;
  real lane_skew_ps [8]    = '{default: 0.0};
  real lane_jitter_ps      = 0.0;

  // Counters read by the testbench
  longint frames_sent      = 0;
  longint disturbed_sample = -1;

  logic [7:0] test_pattern = 8'h00;

  function automatic real sample_phase();
    return phase_ps + drift_ps_per_us * ($realtime - drift_origin_ps) / 1.0e6;
  endfunction

  // Keep the phase reached so far and drift at a new rate from now on
  task automatic set_drift(input real rate);
    phase_ps        = sample_phase();
    drift_origin_ps = $realtime;
    drift_ps_per_us = rate;
  endtask

  // Sampling instant of crate sample k
  function automatic real sample_time_ps(input longint sample);
    return crate_origin_ps + real'(sample) * FRAME_PS + sample_phase();
  endfunction

  // Bit clock edge against the lanes, with its own drift
  function automatic real dco_shift();
    return dco_offset_ps + dco_drift_ps_per_us * ($realtime - dco_drift_origin_ps) / 1.0e6;
  endfunction

  task automatic set_dco_drift(input real rate);
    dco_offset_ps       = dco_shift();
    dco_drift_origin_ps = $realtime;
    dco_drift_ps_per_us = rate;
  endtask

  // Frame on the lanes at a given time
  function automatic longint frame_at(input real when);
    return longint'($floor((when - crate_origin_ps - sample_phase()) / FRAME_PS));
  endfunction

  // A disturbance at this time can reach back two bit periods through the input delay lines,
  // so the frame on the lanes two bits earlier is the first one counted as disturbed
  function automatic longint sample_disturbed_at(input real when);
    return frame_at(when - 2.0 * BIT_PS) - LATENCY_FRAMES;
  endfunction

  function automatic logic lost(input real when);
    return when >= loss_start_ps && when < loss_end_ps;
  endfunction

  function automatic logic held(input real when);
    return when >= hold_start_ps && when < hold_end_ps;
  endfunction

  // Stop every output for a while; sampling resumes on the crate clock at a new phase
  task automatic lose_clock(input real duration_ps, input real new_phase_ps);
    loss_start_ps    = $realtime;
    loss_end_ps      = $realtime + duration_ps;
    disturbed_sample = sample_disturbed_at(loss_start_ps);
    #(duration_ps);
    phase_ps        = new_phase_ps;
    drift_origin_ps = $realtime;
  endtask

  // Drop whole bit clock cycles while the frame clock and the lanes run on. The hold starts
  // a quarter cycle after a falling edge, so the clock stays low over exactly that many
  // rising and falling edges and comes back on the lanes' own timing.
  task automatic lose_bit_clock(input int cycles);
    @(negedge dco);
    hold_start_ps    = $realtime + BIT_PS / 2.0;
    hold_end_ps      = hold_start_ps + 2.0 * BIT_PS * real'(cycles);
    disturbed_sample = sample_disturbed_at(hold_start_ps + BIT_PS / 2.0);
    #(hold_end_ps - $realtime);
  endtask

  function automatic logic [13:0] code_of(input int lane, input longint frame);
    case (test_pattern)
      8'h01:   return 14'h2AAA;
      8'h02:   return 14'h3F80;
      8'h03:   return 14'((frame - LATENCY_FRAMES + longint'(lane) * 1024) % 16384);
      default: return 14'(tb_adc_code(SIDE, lane, frame - LATENCY_FRAMES));
    endcase
  endfunction

  function automatic real jitter();
    return jitter_ps * (real'($urandom_range(2000)) / 1000.0 - 1.0);
  endfunction

  function automatic real bit_time(input longint bit_index);
    return crate_origin_ps + real'(bit_index) * BIT_PS + sample_phase();
  endfunction

  // Bit clock edge k sits in the middle of bit k, rising on even k
  function automatic real edge_time(input longint edge_index);
    return crate_origin_ps + (real'(edge_index) + 0.5) * BIT_PS + sample_phase() + dco_shift();
  endfunction

  logic [7:0] common_lanes, apart_lanes;

  assign lanes = lanes_apart ? apart_lanes : common_lanes;

  // Bits and bit clock edges in time order, from one process. With the bit clock in the
  // middle of each bit this is the same sequence of half-bit steps as a single counter, but
  // the bit clock can drift past a whole bit against the lanes. Only steps more than a
  // quarter bit in the past are skipped (after the start or a phase jump): a bit clock edge
  // that drifts onto a bit start must still come out when the bit's jitter put it first.
  initial begin
    longint      bit_index, edge_index, frame;
    real         bit_due, edge_due, due;
    logic [13:0] codes [8];
    logic [13:0] shifted;
    dco          = 1'b0;
    fco          = 1'b0;
    common_lanes = '0;
    frame        = -1;
    #(start_ps);
    bit_index  = 0;
    edge_index = 0;
    forever begin
      bit_due = bit_time(bit_index);
      while (bit_due < $realtime - BIT_PS / 4.0) begin
        bit_index = bit_index + 1;
        bit_due   = bit_time(bit_index);
      end
      edge_due = edge_time(edge_index);
      while (edge_due < $realtime - BIT_PS / 4.0) begin
        edge_index = edge_index + 1;
        edge_due   = edge_time(edge_index);
      end

      due = (edge_due < bit_due ? edge_due : bit_due) + jitter();
      if (due > $realtime) #(due - $realtime);
      if (lost($realtime)) begin
        dco          = 1'b0;
        fco          = 1'b0;
        common_lanes = '0;
      end else if (edge_due < bit_due) begin
        dco = !held($realtime) && (edge_index % 2) == 0;
      end else begin
        if (bit_index / 14 != frame) begin
          frame = bit_index / 14;
          for (int lane = 0; lane < 8; lane++) codes[lane] = code_of(lane, frame);
          frames_sent = frames_sent + 1;
        end
        for (int lane = 0; lane < 8; lane++) begin
          shifted = codes[lane] << (bit_index % 14);
          common_lanes[lane] = shifted[13];
        end
        fco = (bit_index % 14) < 7;
      end
      if (edge_due < bit_due) edge_index = edge_index + 1;
      else                    bit_index = bit_index + 1;
    end
  end

  // Lanes apart. A skew change or a phase jump skips the bits already past, and a lane made
  // later holds its last bit until its next one is due.
  for (genvar lane = 0; lane < 8; lane++) begin : g_apart
    initial begin
      longint      bit_index, frame;
      real         due;
      logic [13:0] code;
      apart_lanes[lane] = 1'b0;
      wait (lanes_apart);
      if (start_ps > $realtime) #(start_ps - $realtime);
      bit_index = 0;
      frame     = -1;
      code      = '0;
      forever begin
        due = bit_time(bit_index) + lane_skew_ps[lane];
        while (due < $realtime - BIT_PS / 2.0) begin
          bit_index = bit_index + 1;
          due       = bit_time(bit_index) + lane_skew_ps[lane];
        end
        due = due + lane_jitter_ps * (real'($urandom_range(2000)) / 1000.0 - 1.0);
        if (due > $realtime) #(due - $realtime);
        if (lost($realtime)) begin
          apart_lanes[lane] = 1'b0;
        end else begin
          if (bit_index / 14 != frame) begin
            frame = bit_index / 14;
            code  = code_of(lane, frame);
          end
          apart_lanes[lane] = code[13 - int'(bit_index % 14)];
        end
        bit_index = bit_index + 1;
      end
    end
  end

  // SPI slave: R/W bit, two zero bits, 13-bit address, 8 data bits, MSB first
  logic [23:0] spi_shift = '0;
  int          spi_bits  = 0;
  logic        sdio_drive = 1'b0;
  logic        sdio_out   = 1'b0;
  logic [7:0]  read_value = '0;

  assign spi_sdio = sdio_drive ? sdio_out : 1'bz;

  always @(negedge spi_csn) begin
    spi_bits   = 0;
    sdio_drive = 1'b0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_csn) begin
      spi_shift = {spi_shift[22:0], spi_sdio === 1'b1};
      spi_bits  = spi_bits + 1;
      if (spi_bits == 16) read_value = (spi_shift[12:0] == 13'h00D) ? test_pattern : 8'h00;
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
      if (spi_shift[20:8] == 13'h000 && spi_shift[5]) test_pattern = 8'h00;
      if (spi_shift[20:8] == 13'h00D)                 test_pattern = spi_shift[7:0];
    end
  end

endmodule

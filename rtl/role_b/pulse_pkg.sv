// Image B role: register map, settings and fixed sizes of the pulse processors and the merge
package pulse_pkg;

  // Global registers
  localparam logic [15:0] PULSE_HITS       = 16'h8000;  // RO hits sent by the merge
  localparam logic [15:0] PULSE_RESET_LOST = 16'h8001;  // RO hits discarded by processing resets

  // Channel registers, PULSE_CHANNEL + 16*channel + offset
  localparam logic [15:0] PULSE_CHANNEL    = 16'h8100;
  localparam logic [3:0]  PULSE_CONTROL    = 4'h0;
  localparam logic [3:0]  PULSE_BASELINE   = 4'h1;
  localparam logic [3:0]  PULSE_SHAPER     = 4'h2;
  localparam logic [3:0]  PULSE_POLEZERO   = 4'h3;
  localparam logic [3:0]  PULSE_FAST       = 4'h4;
  localparam logic [3:0]  PULSE_THRESHOLD  = 4'h5;
  localparam logic [3:0]  PULSE_ENERGY     = 4'h6;
  localparam logic [3:0]  PULSE_GAIN       = 4'h7;
  localparam logic [3:0]  PULSE_CH_HITS    = 4'h8;
  localparam logic [3:0]  PULSE_CH_PILEUPS = 4'h9;
  localparam logic [3:0]  PULSE_CH_REFUSED = 4'hA;
  localparam logic [3:0]  PULSE_GATE       = 4'hB;

  // Channel settings as stored, before clipping to the legal ranges
  typedef struct packed {
    logic        enable;
    logic        negative;
    logic        restorer;
    logic [3:0]  baseline_shift;
    logic [11:0] baseline_hold;
    logic [9:0]  rise;
    logic [9:0]  flat;
    logic [16:0] pz_multiplier;
    logic [3:0]  pz_shift;
    logic [4:0]  fast_length;
    logic [3:0]  cfd_delay;
    logic [7:0]  cfd_fraction;
    logic [19:0] threshold;
    logic [10:0] energy_delay;
    logic [5:0]  energy_shift;
    logic [3:0]  energy_baseline_shift;
    logic [15:0] energy_gain;
    logic [4:0]  pre_gate;
    logic [5:0]  short_gate;
    logic [7:0]  long_gate;
    logic [2:0]  charge_shift;
  } pulse_settings_t;

  // Reset values of the register map, in field order
  localparam pulse_settings_t PULSE_SETTINGS_RESET = {
    1'b0, 1'b0, 1'b1,             // disabled, positive, restorer on
    4'd8, 12'd512,                // kb, hold
    10'd160, 10'd40,              // rise, flat top
    17'd127968, 4'd6,             // M, F
    5'd8, 4'd4, 8'd128,           // kf, D, alpha
    20'd1024,                     // threshold
    11'd180, 6'd22, 4'd8,         // E, shift, kb2
    16'd53674,                    // gain
    5'd4, 6'd8, 8'd40, 3'd2       // pre-gate, short and long gates, charge shift
  };


  // A completed hit as it travels from a channel to the merge. It carries the low bits of its
  // time sample's sample_index and timestamp, from which the merge rebuilds the index and the
  // time. The entry bus carries both sets of low bits.
  localparam int LOW_BITS      = 13;
  localparam int TIME_LOW_BITS = 2 * LOW_BITS;

  typedef struct packed {
    logic [LOW_BITS-1:0] index_low;
    logic [LOW_BITS-1:0] time_low;
    logic [1:0]  epoch;
    logic [9:0]  fraction;
    logic [15:0] energy;
    logic [7:0]  flags;
  } pulse_hit_t;

  // Charges of a hit, gathered apart from the other fields so that the strips can OR most of
  // them before the merge
  typedef struct packed {
    logic [19:0] long_charge;
    logic [19:0] short_charge;
  } pulse_charges_t;

  // Running sums of the gates, wrapping, and the low bits of an entry's time for its long and
  // short gate ends, which come at most 301 and 109 samples after it was written
  localparam int SUM_BITS  = 24;
  localparam int GATE_TIME  = 9;
  localparam int SHORT_TIME = 7;

  // a < b for unsigned numbers of up to 13 bits, as plain logic. Yosys maps every compare to a
  // carry chain, and the packer adds two carry cells to each chain, so a short compare of a
  // setting or an age takes fewer LUT sites this way.
  function automatic logic less_than(input logic [12:0] a, input logic [12:0] b);
    logic result;

    result = 1'b0;
    for (int i = 0; i < 13; i++) result = a[i] != b[i] ? b[i] : result;
    return result;
  endfunction

  // value + 1 for counts of up to six bits, as plain logic, for the same reason
  function automatic logic [5:0] plus_one(input logic [5:0] value);
    logic [5:0] result;
    logic       carry;

    carry = 1'b1;
    for (int i = 0; i < 6; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry && value[i];
    end
    return result;
  endfunction

  // value + 1 and value - 1 for pointers and counts of up to 13 bits, as plain logic
  function automatic logic [12:0] increment(input logic [12:0] value);
    logic [12:0] result;
    logic        carry;

    carry = 1'b1;
    for (int i = 0; i < 13; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry && value[i];
    end
    return result;
  endfunction

  function automatic logic [12:0] decrement(input logic [12:0] value);
    logic [12:0] result;
    logic        borrow;

    borrow = 1'b1;
    for (int i = 0; i < 13; i++) begin
      result[i] = value[i] ^ borrow;
      borrow    = borrow && !value[i];
    end
    return result;
  endfunction

  // Hits waiting in one channel, pending or completed, and hits held per channel in the merge
  localparam int PENDING_DEPTH  = 16;
  localparam int MERGE_DEPTH    = 64;
  localparam int MERGE_HOLD     = 2240;

endpackage

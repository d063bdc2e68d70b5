// Gate sums of a pair of channels, beside the pair's datapath
//
// Each entry of pulse_hits keeps here the running sum of its time sample and that sample's low
// bits, written in the channel's crossing stage when the entry opens and again when a crossing
// moves its time. In the opening stage each gate pointer's entry is compared with the sample at
// which that gate would end, and the result goes back to pulse_hits for the crossing stage. A
// gate that ends has its start read, subtracted from the running sum, shifted and saturated,
// the long one in the channel's opening stages and the short one in its crossing stages, so one
// subtractor per channel serves both. The mover reads both charges out with the rest of its hit.
module pulse_charge
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                          clk,

  // Channel in the opening stage; the crossing stage holds the other one
  input  logic                          push_channel,

  // Running sums of the crossing stage's sample and of the one before
  input  logic                          check_stage,
  input  logic signed [SUM_BITS-1:0]    check_sum,
  input  logic signed [SUM_BITS-1:0]    sum_before,

  // Start of the newest entry, from the crossing stage
  input  logic                          gate_write,
  input  logic [3:0]                    gate_write_slot,
  input  logic [GATE_TIME-1:0]          gate_write_time,
  input  logic                          gate_write_crossing,

  // Gate end predictions, read in the opening stage
  input  logic [3:0]                    long_read_slot,
  input  logic [3:0]                    short_read_slot,
  input  logic [GATE_TIME-1:0]          long_target,
  input  logic [SHORT_TIME-1:0]         short_target,
  output logic [1:0]                    long_due,
  output logic [1:0]                    short_due,

  // Gate ends to sum, the long one in the opening stage and the short one in the crossing stage
  input  logic                          long_fire,
  input  logic [3:0]                    long_fire_slot,
  input  logic                          short_fire,
  input  logic [3:0]                    short_fire_slot,
  input  logic [1:0][2:0]               charge_shift,

  // Hand-over
  input  logic [1:0][3:0]               move_slot,
  input  logic [1:0]                    move_fault,
  input  logic [1:0]                    hit_grant,
  output pulse_charges_t [1:0]          charges
);

  // Start of the newest entry: the sum at its arming sample, or at the sample before a crossing
  logic signed [SUM_BITS-1:0] start_write;

  assign start_write = gate_write_crossing ? sum_before : check_sum;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic own_opening;

    assign own_opening = push_channel == 1'(c);

    // Slot memories: start sum and time of each entry for the gate ends, and the two charges
    logic signed [SUM_BITS-1:0] start_memory [PENDING_DEPTH];
    logic [GATE_TIME-1:0]       long_time    [PENDING_DEPTH];
    logic [SHORT_TIME-1:0]      short_time   [PENDING_DEPTH];
    logic [19:0]                long_memory  [PENDING_DEPTH];
    logic [19:0]                short_memory [PENDING_DEPTH];

    always_ff @(posedge clk) begin
      if (gate_write && !own_opening) begin
        start_memory[gate_write_slot] <= start_write;
        long_time[gate_write_slot]    <= gate_write_time;
        short_time[gate_write_slot]   <= SHORT_TIME'(gate_write_time);
      end
    end

    always_ff @(posedge clk) begin
      if (own_opening) begin
        long_due[c]  <= long_time[long_read_slot] == long_target;
        short_due[c] <= short_time[short_read_slot] == short_target;
      end
    end

    // Running sum at the gate end, which the long end reads in the next opening stage and the
    // short end in the next crossing stage
    logic signed [SUM_BITS-1:0] end_sum;

    always_ff @(posedge clk) begin
      if (check_stage && !own_opening) end_sum <= check_sum;
    end

    // Gate sum, the difference of two wrapping sums
    logic                       difference_valid, difference_long;
    logic [3:0]                 difference_slot;
    logic signed [SUM_BITS-1:0] difference;
    logic [3:0]                 read_slot;

    assign read_slot = own_opening ? long_fire_slot : short_fire_slot;

    always_ff @(posedge clk) begin
      difference       <= end_sum - start_memory[read_slot];
      difference_valid <= own_opening ? long_fire : short_fire;
      difference_long  <= own_opening;
      difference_slot  <= read_slot;
    end

    // Shift right by q as a product with 2^(7 - q) on a multiplier, for all but the six low bits,
    // which a small shifter in fabric takes. The product of those bits lies below the upper
    // product's lowest set bit, so the two parts are ORed.
    logic                       product_valid, product_long;
    logic [3:0]                 product_slot;
    logic signed [24:0]         product;
    logic [5:0]                 product_low;

    always_ff @(posedge clk) begin
      product       <= 25'(($signed(difference[SUM_BITS-1:6]) * $signed({1'b0, 8'd128 >> charge_shift[c]})) >>> 1);
      product_low   <= difference[5:0] >> charge_shift[c];
      product_valid <= difference_valid;
      product_long  <= difference_long;
      product_slot  <= difference_slot;
    end

    // sat20 of the shifted sum
    logic [19:0] charge;

    always_comb begin
      if (product[24:19] == {6{product[24]}}) charge = product[19:0] | 20'(product_low);
      else                                    charge = product[24] ? 20'h80000 : 20'h7FFFF;
    end

    always_ff @(posedge clk) begin
      if (product_valid && product_long)  long_memory[product_slot]  <= charge;
      if (product_valid && !product_long) short_memory[product_slot] <= charge;
    end

    // Hit register, zero but in the cycle after a grant, and zero for a hit closed by a fault
    always_ff @(posedge clk) begin
      if (hit_grant[c] && !move_fault[c]) begin
        charges[c].long_charge  <= long_memory[move_slot[c]];
        charges[c].short_charge <= short_memory[move_slot[c]];
      end else begin
        charges[c] <= '0;
      end
    end
  end

endmodule

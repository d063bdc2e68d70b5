// Pulse processor of a pair of channels on one datapath
//
// Channel 0 of the pair enters stage 0 with the strobe and channel 1 one cycle later, so every
// stage serves the two channels in turn and stage k of a sample runs k cycles after it entered.
// Registers that only carry a sample forward are shared. A loop register that is read two cycles
// after its write becomes a pair that rotates every cycle, so each channel finds its own value
// again, and the delay lines take the channel as an address bit. The input baseline is the loop
// worth knowing: the discriminator decides in stage 2 whether the baseline holds, and the next
// sample needs the result in its stage 1, so the updated values are formed ahead and the hold
// only enables their registers, which are kept per channel. One pulse_hits takes the hits of
// both channels. The register block keeps a channel's settings fixed from four cycles before its
// first sample until its last sample has left the pipeline, so every stage of a sample, and every
// span formed ahead of stage 0, works with one set.
module pulse_channel
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        strobe,
  input  logic                        settings_strobe,
  input  logic [1:0][15:0]            sample,
  input  logic                        capture_fault,
  input  pulse_settings_t [1:0]       settings,

  // Shared sample fields, aligned with each channel's hit stages
  input  logic [1:0][TIME_LOW_BITS-1:0] entry_time,
  input  logic [1:0][1:0]             entry_epoch,
  input  logic [1:0]                  entry_unsynced,
  input  logic [1:0][12:0]            restart_distance,

  // Hand-over to the merge
  output logic [1:0]                  hit_valid,
  output pulse_hit_t [1:0]            hit,
  output pulse_charges_t [1:0]        charges,
  input  logic [1:0]                  hit_grant,
  input  logic [1:0]                  hit_take,
  input  logic [1:0]                  hit_refused,

  output logic [1:0][1:0]             count_refused,
  output logic [1:0]                  idle
);

  localparam int STAGES = 17;

  // Channel 1 enters a cycle after the strobe
  logic               strobe_late, fault_late;
  logic signed [15:0] sample_late;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) strobe_late <= 1'b0;
    else     strobe_late <= strobe;
  end

  always_ff @(posedge clk) begin
    sample_late <= sample[1];
    fault_late  <= capture_fault;
  end

  logic               entering, entering_fault;
  logic signed [15:0] entering_sample;

  assign entering        = strobe || strobe_late;
  assign entering_sample = strobe_late ? sample_late : sample[0];
  assign entering_fault  = strobe_late ? fault_late : capture_fault;

  // Settings of the channel in the even stages. The odd stages hold the other channel, whose
  // settings are the even ones of a cycle before. Only the enable bit is registered here, because
  // it sets the first and last samples. The other fields change only while the channel is
  // stopped and its last sample has left the pipeline, so a registered select picks them
  // straight from the register block and saves 150 flops per pair. The select has its own copy
  // of the strobe, because its 150 loads pulled the datapath's strobe away from stage 0.
  pulse_settings_t cfg;
  logic            settings_odd, enable_even;

  always_ff @(posedge clk) begin
    settings_odd <= settings_strobe;
    enable_even  <= settings_strobe ? settings[1].enable : settings[0].enable;
  end

  always_comb begin
    cfg        = settings_odd ? settings[1] : settings[0];
    cfg.enable = enable_even;
  end

  logic               restorer_odd;
  logic [3:0]         baseline_shift_odd;
  logic [19:0]        threshold_odd;
  logic               threshold_set;
  logic [3:0]         pz_shift_odd;
  logic [16:0]        multiplier_odd;
  logic [7:0]         fraction_odd;
  logic [1:0]         energy_shift_odd;

  always_ff @(posedge clk) begin
    restorer_odd       <= cfg.restorer;
    baseline_shift_odd <= cfg.baseline_shift;
    threshold_odd      <= cfg.threshold;
    threshold_set      <= threshold_odd != '0;
    pz_shift_odd       <= cfg.pz_shift;
    multiplier_odd     <= cfg.pz_multiplier;
    fraction_odd       <= cfg.cfd_fraction;
    energy_shift_odd   <= cfg.energy_shift[3:2];
  end

  // Clipped settings and the spans derived from them. Each register step moves a value from the
  // even stages' channel to the odd stages' channel, so every span is used at a stage of the
  // parity its chain of registers ends on.
  logic [9:0]         rise_odd, rise_even, gap_odd, gap_even;
  logic [4:0]         fast_odd;
  logic [5:0]         fast_twice_odd, fast_span_even;
  logic [3:0]         fast_less_odd;  // kf - 1, so the tap tests look at the low bits of the age only
  logic               fast_one_odd, fast_one_even;
  logic [3:0]         cfd_delay_odd, cfd_delay_even;
  logic [15:0]        pz_power;
  logic [11:0]        quiet_span;
  logic signed [12:0] pile_limit, span_fast_odd, span_energy_even, span_fast_even, span_back;
  logic [10:0]        search_length;

  // Clipped k and kf of the even stages, kf also read by a tap test of stage 0
  logic [9:0] rise_value;
  logic [4:0] fast_value;
  logic [3:0] fast_less_value;

  assign rise_value      = cfg.rise == '0 ? 10'd1 : cfg.rise;
  assign fast_value      = cfg.fast_length == '0 ? 5'd1 : cfg.fast_length > 5'd16 ? 5'd16 : cfg.fast_length;
  assign fast_less_value = 4'(fast_value - 5'd1);

  always_ff @(posedge clk) begin
    logic [10:0] gap_sum;
    logic [12:0] rise_gap;

    gap_sum = 11'(rise_value) + 11'(cfg.flat);

    rise_odd       <= rise_value;
    gap_odd        <= gap_sum > 11'd1023 ? 10'd1023 : gap_sum[9:0];
    fast_odd       <= fast_value;
    fast_one_odd   <= fast_value == 5'd1;
    fast_twice_odd <= {fast_value, 1'b0};
    fast_less_odd  <= fast_less_value;
    cfd_delay_odd  <= cfg.cfd_delay == '0 ? 4'd1 : cfg.cfd_delay;

    rise_even       <= rise_odd;
    gap_even        <= gap_odd;
    fast_span_even  <= fast_twice_odd + 6'(cfd_delay_odd);
    fast_one_even   <= fast_odd == 5'd1;
    cfd_delay_even  <= cfd_delay_odd;
    pz_power        <= 16'(1) << pz_shift_odd;

    // k + l serves both spans, and -1 - E is the inverse of E
    rise_gap      = 13'(rise_even) + 13'(gap_even);
    quiet_span    <= 12'(rise_gap + 13'd16);
    pile_limit    <= rise_gap + ~13'(cfg.energy_delay);
    span_fast_odd <= 13'(fast_span_even);

    span_energy_even <= pile_limit;
    span_fast_even   <= span_fast_odd;
    span_back        <= less_than(span_fast_even ^ 13'h1000, span_energy_even ^ 13'h1000) ? span_energy_even
                                                                                       : span_fast_even;
    search_length    <= less_than(13'(11'(span_fast_even)), 13'(cfg.energy_delay)) ? 11'(span_fast_even)
                                                                                : cfg.energy_delay;
  end

  // Gate settings, clipped: a short gate of 0 acts as 1 and a long gate below the short one as
  // the short one. The hold in use covers the long gate from the latest time sample on.
  logic [5:0]  short_value;
  logic [7:0]  long_value;
  logic [5:0]  short_odd;
  logic [7:0]  long_odd, long_even;
  logic        short_one_even, long_one_even;
  logic [4:0]  pre_odd, pre_inverse_odd;
  logic [8:0]  gate_span_odd;
  logic [11:0] hold_odd, hold_even;

  assign short_value     = cfg.short_gate == '0 ? 6'd1 : cfg.short_gate;
  assign long_value      = less_than(13'(cfg.long_gate), 13'(short_value)) ? 8'(short_value) : cfg.long_gate;

  always_ff @(posedge clk) begin
    short_odd      <= short_value;
    long_odd       <= long_value;
    long_even      <= long_odd;
    short_one_even <= short_odd == 6'd1;
    long_one_even  <= long_odd == 8'd1;
    pre_odd        <= cfg.pre_gate;
    pre_inverse_odd <= ~cfg.pre_gate;
    gate_span_odd  <= 9'(long_even) + 9'(fast_span_even);
    hold_odd       <= cfg.baseline_hold;
    hold_even      <= less_than(13'(gate_span_odd), 13'(hold_odd)) ? hold_odd : 12'(gate_span_odd);
  end

  // Stage valids and the channel of each stage, bit k high in the k-th cycle after the sample
  // entered: an enabled sample, the first after a start, a strobe with the channel off
  logic [STAGES-1:0] stage, first, off, lane;
  logic [STAGES-1:1] stage_q, first_q, off_q, lane_q;
  logic [1:0]        running;
  logic              starting_even, valid_now, enabled_now, first_now;

  // An enabled channel that has not started waits for a sample without capture_fault, because
  // after a reset the samples before restart_index carry it and must not reach any loop. Whether
  // the next channel to enter is waiting is registered a cycle ahead, like its enable bit.
  always_ff @(posedge clk) begin
    starting_even <= settings_strobe ? settings[1].enable && !running[1] : settings[0].enable && !running[0];
  end

  assign valid_now   = strobe_late ? !fault_late : strobe && !capture_fault;
  assign first_now   = starting_even && valid_now;
  assign enabled_now = (entering && cfg.enable && !starting_even) || first_now;
  assign stage       = {stage_q, enabled_now};
  assign first       = {first_q, first_now};
  assign off         = {off_q, entering && !cfg.enable};
  assign lane        = {lane_q, strobe_late};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_q <= '0;
      first_q <= '0;
      off_q   <= '0;
      running <= '0;
    end else begin
      stage_q <= stage[STAGES-2:0];
      first_q <= first[STAGES-2:0];
      off_q   <= off[STAGES-2:0];
      if (entering) running[strobe_late] <= enabled_now;
    end
  end

  always_ff @(posedge clk) lane_q <= lane[STAGES-2:0];

  // Loop registers come in pairs: the first is written in the stage's cycle and the second takes
  // it a cycle later, when it belongs to the channel back in that stage. They rotate in every
  // cycle without an enable, because a slot without a valid sample belongs to a channel that is
  // off, and the first sample after its start reloads every loop. The second register takes the
  // start value instead when a first sample is one stage away, which costs a synchronous reset
  // and no multiplexer in the loop.

  // Stage 0: position, polarity, delay-line reads
  logic [9:0]  position, position_held, position_0;
  logic [11:0] age, age_held;

  assign position_0 = first_now ? '0 : position_held;

  always_ff @(posedge clk) begin
    position      <= position_0 + 10'd1;
    age           <= first_now ? 12'd1 : age_held == 12'hFFF ? age_held : age_held + 12'd1;
    position_held <= position;
    age_held      <= age;
  end

  // Read address of the rise line, formed a cycle ahead from the rotating position. A first
  // sample reads at a stale address, which does not matter, because its tap is before the start
  // and reads zero.
  logic [9:0] rise_address;

  always_ff @(posedge clk) rise_address <= position - rise_odd;

  // Tap age tests of stage 1, a stage early. A first sample has age 0, which every tap reads as
  // before the start. The tests of the rise and gap taps drive the synchronous resets of their
  // EBRs' read registers, whose setup is long, so they come from registers: the rise test from
  // the age that age_held takes next, a cycle ahead, and the gap test from stage 0.
  logic rise_young_0, rise_clear_0, gap_young_1, far_young_1;

  assign rise_clear_0 = first_now || rise_young_0;

  always_ff @(posedge clk) begin
    rise_young_0 <= age[11:10] == '0 && less_than(13'(age[9:0]), 13'(rise_odd));
    gap_young_1  <= first_now || (age_held[11:10] == '0 && less_than(13'(age_held[9:0]), 13'(gap_even)));
    far_young_1  <= first_now || (age_held[11:5] == '0 && less_than(13'(age_held[4:0]), 13'({fast_less_value, 1'b1})));
  end

  logic signed [15:0] polar_0;

  assign polar_0 = !cfg.negative ? entering_sample
                 : entering_sample == 16'sh8000 ? 16'sh7FFF : -entering_sample;

  // z has two registers in stage 1. The first feeds only the restored sample, which leads the
  // threshold compares, and the second the delay lines and everything else. The second has a
  // reset so that synthesis keeps the two apart.
  logic signed [15:0] polar_1, polar_copy_1;
  logic [9:0]         position_1, position_2;
  logic [3:0]         position_3;
  logic [11:0]        age_1, age_2, age_3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) polar_copy_1 <= '0;
    else     polar_copy_1 <= polar_0;
  end

  always_ff @(posedge clk) begin
    polar_1    <= polar_0;
    position_1 <= position_0;
    position_2 <= position_1;
    position_3 <= position_2[3:0];
    age_1      <= first_now ? 12'd0 : age_held;
    age_2      <= age_1;
    age_3      <= age_2;
  end

  // Plain delays of 16 samples per channel, z for the input baseline and e for the energy
  // baseline, in one EBR of 64 words. A word is written in every cycle, so the delay is 32 cycles
  // whatever the stages hold. The write address is the read address of two cycles before less 32,
  // which puts the read 30 words ahead of the write with no adder. The word read is registered
  // once more in fabric, because both taps start a long add.
  logic signed [15:0] restorer_tap_1;
  logic signed [17:0] scaled_12, scaled_delayed_12;
  logic [5:0]         delay_slot, delay_slot_1, delay_slot_2;
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [33:0]        delay_line [64];
  logic [33:0]        delay_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_slot   <= '0;
      delay_slot_1 <= '0;
      delay_slot_2 <= '0;
    end else begin
      delay_slot   <= plus_one(delay_slot);
      delay_slot_1 <= delay_slot;
      delay_slot_2 <= delay_slot_1;
    end
  end

  always_ff @(posedge clk) begin
    delay_line[delay_slot_2 ^ 6'd32]    <= {polar_copy_1, scaled_12};
    delay_read                          <= delay_line[delay_slot];
    {restorer_tap_1, scaled_delayed_12} <= delay_read;
  end

  // Rise delay line, z by k, 1,024 samples per channel in two EBRs. A tap before the start is
  // cleared by the synchronous reset of the EBR's read register, which costs no LUT.
  (* no_rw_check *)
  logic signed [15:0] rise_line [2048];
  logic signed [15:0] rise_read;

  always_ff @(posedge clk) begin
    if (stage[1]) rise_line[{lane[1], position_1}] <= polar_copy_1;
    if (rise_clear_0) rise_read <= '0;
    else              rise_read <= rise_line[{lane[0], rise_address}];
  end

  // Fault of each sample, carried along
  logic [STAGES-1:0] fault;
  logic [STAGES-1:1] fault_q;

  assign fault = {fault_q, entering_fault};

  always_ff @(posedge clk) fault_q <= fault[STAGES-2:0];

  // Input baseline loop registers: accumulator A and b = A >>> kb, one set per channel with an
  // enable, so that the late hold decision only drives the enables. A stays within -2^15 x 2^kb
  // and 2^15 x 2^kb - 1, because the load is z x 2^kb and an update with q = A >>> kb and
  // A = q x 2^kb + r gives q x (2^kb - 1) + r + z[n - 16]. So A >>> kb always fits 16 bits, its
  // sat16 never saturates, and b serves as S in the update. A fits 31 bits.
  logic [1:0][30:0] accumulator;
  logic [1:0][15:0] baseline;

  // Fast filter registers, each read in the cycle after its write. An armed discriminator
  // compares f[n] with T and a disarmed one with T >>> 1, so only one compare is needed per
  // sample. Stage 1 picks the limit and registers the older taps' part of f[n] less the limit,
  // and stage 2 adds u[n] and takes the sign. The compare equals one of f itself while f does
  // not wrap, which holds for settings constant since the start.
  logic signed [20:0] fast_sum, fast_partial, fast_rest;
  logic signed [21:0] rest_above, rest_half;
  logic signed [22:0] limit_part_2, limit_sum;
  logic signed [15:0] compared_2;
  logic               below_2, armed;

  // Stage 1: restored sample, threshold compare parts, candidate accumulator, first difference
  logic signed [15:0] restored_2, restored_3;
  logic signed [30:0] update_2;
  logic signed [18:0] update_high_2;
  logic [1:0]         update_low_shift_2;
  logic signed [16:0] rise_difference_2;

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value[32:15] == {18{value[32]}}) return value[15:0];
    else                                 return value[32] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // z - b is formed with the b of both channels and selected after the subtraction, so the
  // channel bit, with its many loads, runs beside the carry chain rather than ahead of it
  logic signed [16:0] lifted [2];
  logic signed [15:0] restored_1;

  assign lifted[0] = 17'(polar_1) - 17'($signed(baseline[0]));
  assign lifted[1] = 17'(polar_1) - 17'($signed(baseline[1]));

  always_comb begin
    if (!restorer_odd)  restored_1 = polar_1;
    else if (first[1])  restored_1 = '0;
    else                restored_1 = saturate16(33'(lifted[lane[1]]));
  end

  // Only the sign of the compare sum is used
  logic unused_sum;

  assign limit_sum  = limit_part_2 + 23'(compared_2);
  assign below_2    = limit_sum[22];
  assign unused_sum = ^limit_sum[21:0];

  // u[n] has a register of its own for the compare, with a reset only so that synthesis keeps it
  // apart from restored_2, whose many loads would otherwise place it far from the compare
  always_ff @(posedge clk or posedge rst) begin
    if (rst) compared_2 <= '0;
    else     compared_2 <= restored_1;
  end

  // The channel bit of stage 1 has two copies of its own for the operand selects of the update,
  // one for A and one for b. The copies have resets only so that synthesis does not merge them
  // with lane, and unequal reset values so that it does not merge them with each other. No
  // sample is in stage 1 in the cycle after a reset, so the value there does not matter.
  logic update_lane_1, shifted_lane_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_lane_1  <= 1'b0;
      shifted_lane_1 <= 1'b1;
    end else begin
      update_lane_1  <= lane[0];
      shifted_lane_1 <= lane[0];
    end
  end

  always_ff @(posedge clk) begin
    logic signed [30:0] update;

    rise_difference_2 <= 17'(polar_copy_1) - 17'(rise_read);
    restored_2        <= restored_1;
    restored_3        <= restored_2;

    // The first sample loads z, which is taken as an update, shifted by zero, and shifted up to
    // z x 2^kb below. The shift A >>> kb starts here with the two high bits of kb, which leaves
    // stage 2 the 19 bits that can still reach b.
    update             = first[1] ? 31'(polar_copy_1)
                                  : accumulator[update_lane_1] + 31'(restorer_tap_1)
                                    - 31'($signed(baseline[shifted_lane_1]));
    update_2           <= update;
    update_high_2      <= 19'(update >>> {first[1] ? 2'd0 : baseline_shift_odd[3:2], 2'd0});
    update_low_shift_2 <= first[1] ? 2'd0 : baseline_shift_odd[1:0];

    fast_partial <= first[1] ? 21'sd0 : fast_sum + fast_rest;
    if (first[1])   limit_part_2 <= -23'($signed({1'b0, threshold_odd}));
    else if (armed) limit_part_2 <= 23'(fast_sum) + 23'(rest_above);
    else            limit_part_2 <= 23'(fast_sum) + 23'(rest_half);
  end

  // Shaper gap delay line, a by l, 1,024 samples per channel in two EBRs, with the taps before
  // the start cleared in the read register like those of the rise line
  (* no_rw_check *)
  logic signed [16:0] gap_line [2048];
  logic signed [16:0] gap_read;
  logic [9:0]         gap_address;

  assign gap_address = position_1 - gap_odd;

  always_ff @(posedge clk) begin
    if (stage[2]) gap_line[{lane[2], position_2}] <= rise_difference_2;
    if (gap_young_1) gap_read <= '0;
    else             gap_read <= gap_line[{lane[1], gap_address}];
  end

  // Fast filter delay line, 32 samples per channel in one EBR, read in stage 1. A word holds a
  // sample's u and its kf tap, which is the 2kf tap of the sample kf later, so the read of the kf
  // tap u[n + 1 - kf] for the next sample's terms also gives the 2kf tap u[n + 2 - 2kf] of the
  // sample after, a cycle before its stage 1 needs it. The far tap is also taken less T and less
  // T >>> 1 for the compares.
  logic [4:0]         near_next;
  logic signed [15:0] far_read, near_read, fast_near;
  logic signed [15:0] fast_far;
  logic signed [21:0] far_above, far_half;
  logic [31:0]        fast_read;

  assign near_next = 5'(position_1 + 10'd1 - 10'(fast_odd));

  // u is written from its register in stage 2, so that the EBR does not load the restored sample
  // on its way into the compares. With kf = 1 both taps meet their write, where the EBR leaves
  // the read data undefined, so they are taken from the registers of u instead: the far tap from
  // stage 3 and the near tap from stage 2.
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [31:0] fast_line [64];

  always_ff @(posedge clk) begin
    if (stage[2]) fast_line[{lane[2], position_2[4:0]}] <= {fast_near, restored_2};
    fast_read <= fast_line[{lane[1], near_next}];
    far_read  <= fast_read[31:16];
  end

  assign near_read = fast_read[15:0];

  // Delay of u by P + 1 samples for the gate sums, in the EBR the far tap had. Its read in stage
  // 1 comes before the write of stage 2 on the same word, so P = 31 reads the sample 32 back. The
  // address less P + 1 is the address plus the inverse of P.
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic signed [15:0] sum_line [64];
  logic signed [15:0] sum_read;

  always_ff @(posedge clk) begin
    if (stage[2]) sum_line[{lane[2], position_2[4:0]}] <= restored_2;
    sum_read <= sum_line[{lane[1], 5'(position_1[4:0] + pre_inverse_odd)}];
  end

  always_ff @(posedge clk) begin
    logic signed [15:0] far;

    if (far_young_1)       far = 16'sd0;
    else if (fast_one_odd) far = restored_3;
    else                   far = far_read;
    fast_far  <= far;
    far_above <= 22'(far) - 22'($signed({1'b0, threshold_odd}));
    far_half  <= 22'(far) - 22'($signed({1'b0, threshold_odd[19:1]}));
  end

  // Stage 2: fast filter, discriminator, hold and the baseline choice
  logic               armed_held, arm_3, armed_3;
  logic [11:0]        hold_count, hold_count_held;
  logic signed [20:0] fast_value_2;
  logic signed [15:0] update_shift_2;
  logic               take_update_2;
  logic               armed_now, arm_now;
  logic [11:0]        count_before;

  assign fast_value_2      = fast_partial + 21'(restored_2);
  assign update_shift_2 = 16'(update_high_2 >>> update_low_shift_2);

  always_comb begin
    logic armed_before;

    armed_before = armed_held;
    arm_now      = armed_before && threshold_set && !below_2 && !fault[2];
    if (arm_now)                       armed_now = 1'b0;
    else if (!armed_before && below_2) armed_now = 1'b1;
    else                               armed_now = armed_before;
  end

  // The update is taken when the discriminator is armed after this sample, the hold count is
  // zero and the sample is 16 or more. Everything but the compare sign is known in stage 1, so
  // the choice is registered there as two cases, and the sign only gates the second on the way
  // to the enables of the baseline registers.
  logic take_always_2, take_if_below_2;

  always_ff @(posedge clk) begin
    logic ready;

    ready           = (first[1] || hold_count == '0) && age_1[11:4] != '0;
    take_always_2   <= first[1] || (armed && ready && (threshold_odd == '0 || fault[1]));
    take_if_below_2 <= ready;
  end

  assign count_before  = hold_count_held;
  assign take_update_2 = take_always_2 || (take_if_below_2 && below_2);

  // The first sample loads A = z and then shifts it left one place per cycle, kb times. A is next
  // used by the update of sample 16, over 30 cycles later, and this saves a second barrel
  // shifter. Each channel has its own count and its own A, so the shifts go on in the other
  // channel's cycles too.
  for (genvar c = 0; c < 2; c++) begin : g_baseline
    logic       own;
    logic [3:0] load_shift;

    assign own = stage[2] && lane[2] == 1'(c);

    always_ff @(posedge clk or posedge rst) begin
      if (rst)                   load_shift <= '0;
      else if (own && first[2])  load_shift <= cfg.baseline_shift;
      else if (load_shift != '0) load_shift <= load_shift - 4'd1;
    end

    // The shifts end long before the update of sample 16, so the late take_update_2 only
    // enables the register and never selects its data
    always_ff @(posedge clk) begin
      if (own && !cfg.restorer)                        accumulator[c] <= '0;
      else if (load_shift != '0 && !(own && first[2])) accumulator[c] <= accumulator[c] <<< 1;
      else if (own && take_update_2)                   accumulator[c] <= update_2;
    end

    always_ff @(posedge clk) begin
      if (own && !cfg.restorer)       baseline[c] <= '0;
      else if (own && take_update_2) baseline[c] <= update_shift_2;
    end
  end

  // Tap age tests of stage 2, a stage early
  logic near_young_2;

  always_ff @(posedge clk) begin
    near_young_2 <= age_1[11:4] == '0 && age_1[3:0] < fast_less_odd;
  end

  assign fast_near = near_young_2  ? 16'sd0
                   : fast_one_even ? restored_2
                   :                 near_read;

  always_ff @(posedge clk) begin
    armed_held      <= first[1] || armed;
    hold_count_held <= first[1] ? 12'd0 : hold_count;
    armed           <= armed_now;
    if (!armed_now)              hold_count <= hold_even;
    else if (count_before != '0) hold_count <= count_before - 12'd1;
    else                         hold_count <= '0;

    fast_sum <= fast_value_2;

    // Taps of the next sample; kf = 1 takes the sample just restored
    fast_rest  <= 21'(fast_far) - 21'(fast_near) * 21'sd2;
    rest_above <= far_above - 22'(fast_near) * 22'sd2;
    rest_half  <= far_half - 22'(fast_near) * 22'sd2;

    arm_3   <= arm_now;
    armed_3 <= armed_now;
  end

  // Second difference
  logic signed [17:0] difference_2, difference_3;

  assign difference_2 = 18'(rise_difference_2) - 18'(gap_read);

  always_ff @(posedge clk) difference_3 <= difference_2;

  // Running sum of u delayed by P + 1 samples, in stage 4, which a tap before the start leaves
  // alone. Stage 5 holds its value for the sample there, and stage 6 that of the sample and of
  // the one before.
  logic signed [15:0]         sum_tap_3, sum_tap_4;
  logic                       sum_old_3;
  logic signed [SUM_BITS-1:0] running_sum, running_sum_held, sum_before_5, sum_before_6;

  always_ff @(posedge clk) begin
    sum_tap_3        <= sum_read;
    sum_old_3        <= age_2[11:5] != '0 || less_than(13'(cfg.pre_gate), 13'(age_2[4:0]));
    sum_tap_4        <= sum_old_3 ? sum_tap_3 : 16'sd0;
    running_sum_held <= first[3] ? '0 : running_sum;
    running_sum      <= running_sum_held + SUM_BITS'(sum_tap_4);
    sum_before_5     <= running_sum_held;
    sum_before_6     <= sum_before_5;
  end

  // Stage 3: accumulator p, pole-zero product M x d, CFD delay, arming history. The product of
  // stage 4 and that of stage 5 are the multiplier's own registers.
  logic signed [26:0] shaper_sum, shaper_sum_held;
  logic signed [35:0] pz_product_wide;
  logic signed [34:0] pz_product_5;

  always_ff @(posedge clk) begin
    shaper_sum_held <= first[2] ? 27'sd0 : shaper_sum;
    shaper_sum      <= shaper_sum_held + 27'(difference_3);
  end

  pulse_multiply #(.PIPELINE_REGISTER(1'b1)) u_pz_product (
    .clk     (clk),
    .a       ({1'b0, multiplier_odd}),
    .b       (difference_3),
    .product (pz_product_wide)
  );

  assign pz_product_5 = 35'(pz_product_wide);

  // CFD delay line, f by D, 16 samples per channel in one EBR. Its read is addressed in stage 2,
  // which never holds the channel that stage 3 writes.
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic signed [20:0] cfd_line [32];
  logic signed [20:0] cfd_read, fast_delayed_4;

  always_ff @(posedge clk) begin
    if (stage[3]) cfd_line[{lane[3], position_3}] <= fast_sum;
    cfd_read       <= cfd_line[{lane[2], position_2[3:0] - cfd_delay_even}];
    fast_delayed_4 <= age_3[11:4] != '0 || age_3[3:0] >= cfd_delay_odd ? cfd_read : 21'sd0;
  end

  // alpha x f on two multipliers, the low 12 bits of f and the high 9 bits, since the stage
  // after this one already holds the other channel. The high product of stage 4 is held in its
  // multiplier for stage 5.
  logic signed [35:0] alpha_low_wide, alpha_high_wide;
  logic signed [21:0] alpha_low_4, alpha_high_5;

  pulse_multiply u_alpha_low (
    .clk     (clk),
    .a       (18'({1'b0, fraction_odd})),
    .b       (18'({1'b0, fast_sum[11:0]})),
    .product (alpha_low_wide)
  );

  pulse_multiply #(.PIPELINE_REGISTER(1'b1)) u_alpha_high (
    .clk     (clk),
    .a       (18'({1'b0, fraction_odd})),
    .b       (18'($signed(fast_sum[20:12]))),
    .product (alpha_high_wide)
  );

  assign alpha_low_4  = 22'(alpha_low_wide);
  assign alpha_high_5 = 22'(alpha_high_wide);

  // Samples since the last arming, the pile-up mark of a new hit and the quiet test. The samples
  // since the arming before the last one, saturating, give the gate rule's marks: at an arming
  // sample for a time sample there, and at a crossing for the sample before.
  logic [11:0] since_arm, since_arm_held, distance_3;
  logic        have_arm, have_arm_held, have_3;
  logic [8:0]  prior, prior_held, prior_3;
  logic        have_prior, have_prior_held, have_prior_3;
  logic        pileup_self_4, quiet_4, gate_open_4, gate_cross_4;

  assign have_3       = have_arm_held;
  assign distance_3   = since_arm_held == 12'hFFF ? since_arm_held : since_arm_held + 12'd1;
  assign have_prior_3 = arm_3 ? have_3 : have_prior_held;

  always_comb begin
    if (arm_3)                    prior_3 = distance_3[11:9] != '0 ? 9'h1FF : distance_3[8:0];
    else if (prior_held == 9'h1FF) prior_3 = prior_held;
    else                          prior_3 = prior_held + 9'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      since_arm       <= '0;
      since_arm_held  <= '0;
      have_arm        <= 1'b0;
      have_arm_held   <= 1'b0;
      prior           <= '0;
      prior_held      <= '0;
      have_prior      <= 1'b0;
      have_prior_held <= 1'b0;
    end else begin
      since_arm_held  <= since_arm;
      have_arm_held   <= have_arm && !first[2];
      have_arm        <= have_3 || arm_3;
      since_arm       <= arm_3 ? 12'd0 : distance_3;
      prior_held      <= prior;
      have_prior_held <= have_prior && !first[2];
      have_prior      <= have_prior_3;
      prior           <= prior_3;
    end
  end

  always_ff @(posedge clk) begin
    pileup_self_4 <= have_3 && !less_than(pile_limit ^ 13'h1000, 13'(distance_3) ^ 13'h1000);
    quiet_4       <= armed_3 && !arm_3 && !less_than(13'(age_3), 13'(quiet_span))
                     && (!have_3 || !less_than(13'(distance_3), 13'(quiet_span)));
    gate_open_4   <= have_3 && distance_3[11:8] == '0 && less_than(13'(distance_3[7:0]), 13'(long_odd));
    gate_cross_4  <= have_prior_3 && !prior_3[8] && !less_than(13'(long_odd), 13'(prior_3[7:0]));
  end

  // Stage 4: p x 2^F on two multipliers, the high product held in its multiplier for stage 6
  logic signed [35:0] power_low_wide, power_high_wide;
  logic signed [31:0] power_low_5;
  logic signed [29:0] power_high_6;

  pulse_multiply u_power_low (
    .clk     (clk),
    .a       (18'({1'b0, shaper_sum[13:0]})),
    .b       (18'({1'b0, pz_power})),
    .product (power_low_wide)
  );

  pulse_multiply #(.PIPELINE_REGISTER(1'b1)) u_power_high (
    .clk     (clk),
    .a       (18'($signed(shaper_sum[26:14]))),
    .b       (18'({1'b0, pz_power})),
    .product (power_high_wide)
  );

  assign power_low_5  = 32'(power_low_wide);
  assign power_high_6 = 30'(power_high_wide);

  // CFD signal c = 256 f[n - D] - alpha f[n]
  logic signed [29:0] cfd_partial_5, cfd_6;
  logic               cfd_positive_6;

  always_ff @(posedge clk) begin
    logic signed [29:0] cfd;

    cfd_partial_5  <= (30'(fast_delayed_4) <<< 8) - 30'(alpha_low_4);
    cfd            = cfd_partial_5 - (30'(alpha_high_5) <<< 12);
    cfd_6          <= cfd;
    cfd_positive_6 <= !cfd[29] && cfd != '0;
  end

  // Stage 6: c of the sample before and of this one, as -lower and upper - lower for the divider
  // of a crossing found here. The sample before of the same channel left stage 6 two cycles ago,
  // and a first sample has none, which reads zero.
  logic signed [29:0] cfd_7, cfd_lower;
  logic [30:0]        cfd_below, cfd_rise;

  always_ff @(posedge clk) begin
    cfd_7     <= cfd_6;
    cfd_lower <= first[5] ? 30'sd0 : cfd_7;
  end

  assign cfd_below = 31'(-cfd_lower);
  assign cfd_rise  = 31'(cfd_6 - cfd_lower);

  // Stages 5 and 6: r = p x 2^F + M x d
  logic signed [42:0] pz_sum_6, pz_term_7;

  always_ff @(posedge clk) begin
    pz_sum_6  <= 43'(power_low_5) + 43'(pz_product_5);
    pz_term_7 <= (43'(power_high_6) <<< 14) + pz_sum_6;
  end

  // Stage 7: trapezoid s
  logic signed [51:0] trapezoid, trapezoid_held;

  always_ff @(posedge clk) begin
    trapezoid_held <= first[6] ? 52'sd0 : trapezoid;
    trapezoid      <= trapezoid_held + 52'(pz_term_7);
  end

  // Stages 8 to 10: energy scale e = sat18(s >>> shift), in three shifts. Each stage keeps only
  // the bits that can still reach e, and checks the bits it drops against the sign of s, so the
  // saturation test is the AND of three small checks.
  logic               sign_9, sign_10;
  logic signed [32:0] scale_9;
  logic signed [20:0] scale_10;
  logic               fits_9, fits_10;
  logic signed [17:0] scaled_11;

  function automatic logic all_sign(input logic [18:0] bits, input logic [4:0] count, input logic sign);
    for (int i = 0; i < 19; i++)
      if (i < int'(count) && bits[i] != sign) return 1'b0;
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    logic upper_fits;

    case (cfg.energy_shift[5:4])
      2'd0:    upper_fits = all_sign(trapezoid[51:33], 5'd19, trapezoid[51]);
      2'd1:    upper_fits = all_sign(19'(trapezoid[51:49]), 5'd3, trapezoid[51]);
      default: upper_fits = 1'b1;
    endcase
    scale_9 <= 33'(trapezoid >>> {cfg.energy_shift[5:4], 4'd0});
    sign_9  <= trapezoid[51];
    fits_9  <= upper_fits;
  end

  always_ff @(posedge clk) begin
    logic upper_fits;

    case (energy_shift_odd)
      2'd0:    upper_fits = all_sign(19'(scale_9[32:21]), 5'd12, sign_9);
      2'd1:    upper_fits = all_sign(19'(scale_9[32:25]), 5'd8, sign_9);
      2'd2:    upper_fits = all_sign(19'(scale_9[32:29]), 5'd4, sign_9);
      default: upper_fits = 1'b1;
    endcase
    scale_10 <= 21'($signed({sign_9, scale_9}) >>> {energy_shift_odd, 2'd0});
    sign_10  <= sign_9;
    fits_10  <= fits_9 && upper_fits;
  end

  always_ff @(posedge clk) begin
    logic signed [20:0] last;

    last = 21'($signed({sign_10, scale_10}) >>> cfg.energy_shift[1:0]);
    if (fits_10 && all_sign(19'(last[20:17]), 5'd4, sign_10)) scaled_11 <= last[17:0];
    else                                                       scaled_11 <= sign_10 ? 18'sh20000 : 18'sh1FFFF;
  end

  // Stage 11: e, which also goes into the delay EBR
  always_ff @(posedge clk) scaled_12 <= scaled_11;

  // Quiet flag of each sample, carried to stage 13
  logic [12:4] quiet;

  always_ff @(posedge clk) quiet <= {quiet[11:4], quiet_4};

  // Stages 12 and 13: energy baseline B, kept as its quotient q = B >>> kb2 and remainder r, so
  // that B = q x 2^kb2 + r with r below 2^kb2. An update B + e[n - 16] - q is q x 2^kb2 + t with
  // t = r + e[n - 16] - q, so stage 12 forms t, keeps its low kb2 bits as the new r and shifts it
  // by the high bits of kb2, and stage 13 ends the shift and adds t >>> kb2 to q. A load is
  // q = e[n - 16] and r = 0, and eb is q itself, so neither needs a shifter of the whole of B.
  // B stays within -2^17 x 2^kb2 and 2^17 x 2^kb2 - 1, like the input baseline, so q fits the
  // 18 bits of e, and t lies within -2^18 and 2^18 + 2^15.
  logic signed [17:0] energy_quotient, energy_quotient_held, energy_input_13;
  logic [14:0]        energy_remainder, energy_remainder_held;
  logic signed [19:0] energy_step_13;
  logic [14:0]        energy_rest_13;
  logic               energy_loaded, energy_loaded_held;
  logic signed [17:0] energy_baseline_13;
  logic               ready_13;
  logic signed [17:0] scaled_13;
  logic [1:0]         energy_shift_13;

  always_ff @(posedge clk) begin
    logic               load;
    logic signed [19:0] step;

    load = first[12] || !energy_loaded;
    step = 20'(energy_remainder) + 20'(scaled_delayed_12) - 20'(energy_quotient);

    energy_step_13     <= step >>> {cfg.energy_baseline_shift[3:2], 2'd0};
    energy_rest_13     <= 15'(step) & 15'((16'd1 << cfg.energy_baseline_shift) - 16'd1);
    energy_input_13    <= scaled_delayed_12;
    energy_baseline_13 <= load ? 18'sd0 : energy_quotient;
    ready_13           <= !load;
    scaled_13          <= scaled_12;
    energy_shift_13    <= cfg.energy_baseline_shift[1:0];
  end

  always_ff @(posedge clk) begin
    energy_quotient_held  <= energy_quotient;
    energy_remainder_held <= energy_remainder;
    energy_loaded_held    <= energy_loaded;
    energy_quotient       <= energy_quotient_held;
    energy_remainder      <= energy_remainder_held;
    energy_loaded         <= energy_loaded_held && !first[13];
    if (quiet[12]) begin
      if (first[13] || !energy_loaded_held) begin
        energy_quotient  <= energy_input_13;
        energy_remainder <= '0;
        energy_loaded    <= 1'b1;
      end else begin
        energy_quotient  <= energy_quotient_held + 18'(energy_step_13 >>> energy_shift_13);
        energy_remainder <= energy_rest_13;
      end
    end
  end

  // Stages 13 to 15: energy = clamp((sat18(e - eb) x G + 2^15) >>> 16), the product registered
  // in its multiplier
  logic signed [18:0] height_difference;
  logic signed [17:0] height_14;
  logic signed [35:0] energy_product;
  logic signed [19:0] energy_upper_15;
  logic [15:0]        energy_16;
  logic               ready_14, ready_15, ready_16;

  assign height_difference = 19'(scaled_13) - 19'(energy_baseline_13);

  always_ff @(posedge clk) begin
    if (height_difference[18] == height_difference[17]) height_14 <= height_difference[17:0];
    else                                                 height_14 <= height_difference[18] ? 18'sh20000 : 18'sh1FFFF;
  end

  pulse_multiply u_energy_product (
    .clk     (clk),
    .a       (height_14),
    .b       (18'({1'b0, cfg.energy_gain})),
    .product (energy_product)
  );

  assign energy_upper_15 = energy_product[34:15];

  always_ff @(posedge clk) begin
    logic signed [34:0] rounded;
    logic signed [20:0] halves;

    // The rounding adds 2^15, which leaves bits 14:0 alone, so only bits 34:15 are kept and added
    halves  = 21'(energy_upper_15) + 21'sd1;
    rounded = 35'(halves >>> 1);
    if (rounded[34])              energy_16 <= '0;
    else if (rounded[33:16] != 0) energy_16 <= 16'hFFFF;
    else                          energy_16 <= rounded[15:0];

    ready_14 <= ready_13;
    ready_15 <= ready_14;
    ready_16 <= ready_15;
  end

  // Arming and pile-up marks carried to the hit stages
  logic arm_4, arm_5, pileup_self_5, gate_open_5, gate_cross_5, gate_cross_6;

  always_ff @(posedge clk) begin
    arm_4         <= arm_3;
    arm_5         <= arm_4;
    pileup_self_5 <= pileup_self_4;
    gate_open_5   <= gate_open_4;
    gate_cross_5  <= gate_cross_4;
    gate_cross_6  <= gate_cross_5;
  end

  // Bits of each pipeline past its last reader
  logic unused;
  assign unused = ^{first[16], off[16], fault[16], stage[16], lane[16], cfg.charge_shift,
                    pz_product_wide[35], alpha_low_wide[35:22], alpha_high_wide[35:22], power_low_wide[35:32],
                    power_high_wide[35:30], energy_product[35], energy_product[14:0]};

  // Hits of both channels. The opening stage holds one channel and the crossing stage the other,
  // so one pulse_hits serves the pair. Its stage valids are registered from the stage before,
  // because the opening decision behind them is the longest path of pulse_hits.
  logic       push_stage, push_off, push_channel, check_stage;
  logic [1:0] energy_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      push_stage   <= 1'b0;
      push_off     <= 1'b0;
      push_channel <= 1'b0;
      check_stage  <= 1'b0;
      energy_stage <= '0;
    end else begin
      push_stage   <= stage[4];
      push_off     <= off[4];
      push_channel <= lane[4];
      check_stage  <= stage[5];
      energy_stage <= {stage[15] && lane[15], stage[15] && !lane[15]};
    end
  end

  logic                 long_fire, ring_opened, ring_searching, ring_positive;
  logic [3:0]           long_read_slot, long_fire_slot;
  logic [GATE_TIME-1:0] long_target, ring_now_check;
  logic [SHORT_TIME-1:0] ring_now_open;
  logic [4:0]           ring_tail_open, ring_done_open, ring_tail_check, ring_newest;
  logic [1:0]           long_due, move_fault;
  logic [1:0][3:0]      move_slot;

  pulse_hits u_hits (
    .clk                 (clk),
    .rst                 (rst),
    .push_stage          (push_stage),
    .push_channel        (push_channel),
    .push_first          (first[5]),
    .push_off            (push_off),
    .arm                 (arm_5),
    .pileup_self         (pileup_self_5),
    .gate_pileup_open    (gate_open_5),
    .restart_distance    (restart_distance),
    .span_back           (span_back),
    .search_length       (search_length),
    .pre_gate_open       (pre_odd),
    .check_stage         (check_stage),
    .check_first         (first[6]),
    .check_fault         (fault[6]),
    .energy_delay        (cfg.energy_delay),
    .cfd_positive        (cfd_positive_6),
    .cfd_below           (cfd_below),
    .cfd_rise            (cfd_rise),
    .gate_pileup_cross   (gate_cross_6),
    .pre_gate_cross      (cfg.pre_gate),
    .long_gate           (long_even),
    .long_one            (long_one_even),
    .entry_time          (entry_time),
    .entry_epoch         (entry_epoch),
    .entry_unsynced      (entry_unsynced),
    .energy_stage        (energy_stage),
    .energy              (energy_16),
    .energy_ready        (ready_16),
    .long_read_slot      (long_read_slot),
    .long_target         (long_target),
    .long_due            (long_due),
    .long_fire           (long_fire),
    .long_fire_slot      (long_fire_slot),
    .ring_tail_open      (ring_tail_open),
    .ring_done_open      (ring_done_open),
    .ring_now_open       (ring_now_open),
    .ring_tail_check     (ring_tail_check),
    .ring_newest         (ring_newest),
    .ring_opened         (ring_opened),
    .ring_searching      (ring_searching),
    .ring_positive       (ring_positive),
    .ring_now_check      (ring_now_check),
    .move_slot           (move_slot),
    .move_fault_out      (move_fault),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .hit_grant           (hit_grant),
    .hit_take            (hit_take),
    .hit_refused         (hit_refused),
    .count_refused       (count_refused),
    .idle                (idle)
  );

  // Gate sums beside the datapath, outside pulse_hits, so that they stay in the pair's strip
  pulse_charge u_charge (
    .clk                 (clk),
    .rst                 (rst),
    .next_channel        (lane[4]),
    .push_drop           (push_off || (push_stage && first[5])),
    .ring_tail_open      (ring_tail_open),
    .ring_done_open      (ring_done_open),
    .ring_now_open       (ring_now_open),
    .ring_tail_check     (ring_tail_check),
    .ring_newest         (ring_newest),
    .ring_opened         (ring_opened),
    .ring_searching      (ring_searching),
    .ring_positive       (ring_positive),
    .ring_now_check      (ring_now_check),
    .check_stage         (check_stage),
    .check_first         (first[6]),
    .check_fault         (fault[6]),
    .cfd_positive        (cfd_positive_6),
    .check_sum           (running_sum_held),
    .sum_before          (sum_before_6),
    .short_gate          (short_odd),
    .short_one           (short_one_even),
    .long_read_slot      (long_read_slot),
    .long_target         (long_target),
    .long_due            (long_due),
    .long_fire           (long_fire),
    .long_fire_slot      (long_fire_slot),
    .charge_shift        ({settings[1].charge_shift, settings[0].charge_shift}),
    .move_slot           (move_slot),
    .move_fault          (move_fault),
    .hit_grant           (hit_grant),
    .charges             (charges)
  );

endmodule

// Pulse processor of one channel
//
// A sample enters with its strobe (stage 0) and walks a fixed pipeline, one stage per cycle, so
// stage k of sample n runs k cycles after its strobe. Every recursive loop updates once per
// sample and closes in at most two cycles. The input baseline is the exception worth knowing:
// the discriminator decides in stage 2 whether the baseline holds, and the next sample needs
// the result in its stage 1, so both candidates (held and updated) are shifted ahead and the
// hold only selects between them. Completed hits leave through pulse_hits.
module pulse_channel
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 strobe,
  input  logic signed [15:0]   sample,
  input  logic                 capture_fault,
  input  pulse_settings_t      settings,

  // Shared sample fields, aligned with the hit stages
  input  logic [47:0]          sample_time,
  input  logic [1:0]           sample_epoch,
  input  logic                 sample_unsynced,
  input  logic signed [12:0]   restart_distance,
  input  logic [47:0]          previous_time,
  input  logic [1:0]           previous_epoch,
  input  logic                 previous_unsynced,

  // Hand-over to the merge
  output logic                 hit_valid,
  output pulse_hit_t           hit,
  input  logic                 hit_take,
  input  logic                 hit_refused,

  output logic                 count_hit,
  output logic                 count_pileup,
  output logic [1:0]           count_refused,
  output logic                 idle
);

  localparam int STAGES = 17;

  // Stage valids, bit k high in the k-th cycle after the strobe: an enabled sample, the first
  // after a start, a strobe with the channel off
  logic [STAGES-1:0] stage, first, off;
  logic [STAGES-1:1] stage_q, first_q, off_q;
  logic              running;
  logic              enabled_now, first_now;

  assign enabled_now = strobe && settings.enable;
  assign first_now   = enabled_now && !running;
  assign stage       = {stage_q, enabled_now};
  assign first       = {first_q, first_now};
  assign off         = {off_q, strobe && !settings.enable};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_q <= '0;
      first_q <= '0;
      off_q   <= '0;
      running <= 1'b0;
    end else begin
      stage_q <= stage[STAGES-2:0];
      first_q <= first[STAGES-2:0];
      off_q   <= off[STAGES-2:0];
      if (strobe) running <= settings.enable;
    end
  end

  // Settings are used as the register block holds them, so a write lands in every stage at once
  pulse_settings_t cfg;

  assign cfg = settings;

  // Clipped settings and the spans derived from them, over three registers because they only
  // change with a register write
  logic [9:0]         rise, gap;
  logic [4:0]         fast;
  logic [5:0]         fast_twice;
  logic [3:0]         fast_less;  // kf - 1, so the tap tests below look at the low bits of the age only
  logic [3:0]         cfd_delay;
  logic [11:0]        quiet_span;
  logic signed [12:0] pile_limit, span_back, span_energy, span_fast;
  logic [10:0]        search_length;
  logic [15:0]        pz_power;

  always_ff @(posedge clk) begin
    logic [9:0]  rise_value;
    logic [10:0] gap_sum;
    logic [4:0]  fast_value;

    rise_value = cfg.rise == '0 ? 10'd1 : cfg.rise;
    gap_sum    = 11'(rise_value) + 11'(cfg.flat);
    fast_value = cfg.fast_length == '0 ? 5'd1 : cfg.fast_length > 5'd16 ? 5'd16 : cfg.fast_length;

    rise       <= rise_value;
    gap        <= gap_sum > 11'd1023 ? 10'd1023 : gap_sum[9:0];
    fast       <= fast_value;
    fast_twice <= {fast_value, 1'b0};
    fast_less  <= 4'(fast_value - 5'd1);
    cfd_delay  <= cfg.cfd_delay == '0 ? 4'd1 : cfg.cfd_delay;
    pz_power   <= 16'(1) << cfg.pz_shift;

    quiet_span  <= 12'(rise) + 12'(gap) + 12'd16;
    span_energy <= 13'(rise) + 13'(gap) - 13'd1 - 13'(cfg.energy_delay);
    span_fast   <= 13'(fast_twice) + 13'(cfd_delay);

    pile_limit    <= span_energy;
    span_back     <= span_energy > span_fast ? span_energy : span_fast;
    search_length <= 11'(span_fast) < cfg.energy_delay ? 11'(span_fast) : cfg.energy_delay;
  end

  // Stage 0: position, polarity, delay-line reads
  logic [9:0]  position, position_0;
  logic [11:0] age, age_0;

  assign position_0 = first_now ? '0 : position;
  assign age_0      = first_now ? '0 : age;

  always_ff @(posedge clk) begin
    if (enabled_now) begin
      position <= position_0 + 10'd1;
      age      <= age_0 == 12'hFFF ? age_0 : age_0 + 12'd1;
    end
  end

  logic signed [15:0] polar_0;

  assign polar_0 = !settings.negative ? sample : sample == 16'sh8000 ? 16'sh7FFF : -sample;

  // Input baseline delay, 16 samples, read before the write of the same address
  logic signed [15:0] restorer_line [16];
  logic signed [15:0] restorer_tap_1;

  always_ff @(posedge clk) begin
    if (enabled_now) restorer_line[position_0[3:0]] <= polar_0;
    restorer_tap_1 <= restorer_line[position_0[3:0]];
  end

  // Rise delay line, z by k, in one EBR
  logic signed [15:0] rise_line [1024];
  logic signed [15:0] rise_read;
  logic [9:0]         rise_address;

  assign rise_address = position_0 - rise;

  logic signed [15:0] polar_1;
  logic [9:0]         position_1, position_2;
  logic [3:0]         position_3;
  logic [11:0]        age_1, age_2, age_3;

  always_ff @(posedge clk) begin
    polar_1    <= polar_0;
    position_1 <= position_0;
    position_2 <= position_1;
    position_3 <= position_2[3:0];
    age_1      <= age_0;
    age_2      <= age_1;
    age_3      <= age_2;
  end

  always_ff @(posedge clk) begin
    if (stage[1]) rise_line[position_1] <= polar_1;
    rise_read <= rise_line[rise_address];
  end

  // Fault of each sample, carried along
  logic [STAGES-1:0] fault;
  logic [STAGES-1:1] fault_q;

  assign fault = {fault_q, capture_fault};

  always_ff @(posedge clk) fault_q <= fault[STAGES-2:0];

  // Input baseline loop registers: accumulator A, its shift S = A >>> kb and b = sat16(S)
  logic signed [31:0] accumulator, baseline_shifted;
  logic signed [15:0] baseline;

  // Fast filter loop registers. The threshold compares are prepared with the partial sum, so that
  // stage 2 needs one carry chain for each; they equal compares of f itself while f does not wrap,
  // which holds for settings constant since the start.
  logic signed [20:0] fast_sum, fast_partial, fast_rest;
  logic signed [21:0] rest_above, rest_half;
  logic signed [22:0] partial_above, partial_half;

  // Stage 1: restored sample, candidate accumulator, first difference
  logic signed [15:0] restored_2;
  logic signed [31:0] update_2;
  logic signed [16:0] rise_difference_2;

  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value[32:15] == {18{value[32]}}) return value[15:0];
    else                                 return value[32] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  always_ff @(posedge clk) begin
    logic signed [15:0] rise_tap;

    rise_tap          = age_1[11:10] != '0 || age_1[9:0] >= rise ? rise_read : 16'sd0;
    rise_difference_2 <= 17'(polar_1) - 17'(rise_tap);

    if (!cfg.restorer)  restored_2 <= polar_1;
    else if (first[1])  restored_2 <= '0;
    else                restored_2 <= saturate16(33'(polar_1) - 33'(baseline));

    // The first sample loads z, which is taken as an update and shifted up to z x 2^kb below
    if (first[1]) update_2 <= 32'(polar_1);
    else          update_2 <= accumulator + 32'(restorer_tap_1) - baseline_shifted;

    fast_partial  <= first[1] ? 21'sd0 : fast_sum + fast_rest;
    partial_above <= first[1] ? -23'($signed({1'b0, cfg.threshold})) : 23'(fast_sum) + 23'(rest_above);
    partial_half  <= first[1] ? -23'($signed({1'b0, cfg.threshold[19:1]})) : 23'(fast_sum) + 23'(rest_half);
  end

  // Shaper gap delay line, a by l, in one EBR
  logic signed [16:0] gap_line [1024];
  logic signed [16:0] gap_read;
  logic [9:0]         gap_address;

  assign gap_address = position_1 - gap;

  always_ff @(posedge clk) begin
    if (stage[2]) gap_line[position_2] <= rise_difference_2;
    gap_read <= gap_line[gap_address];
  end

  // Fast filter delay line, 32 samples, one read port shared by the two taps: the 2kf tap of
  // the next sample is read in stage 1 and the kf tap in stage 2, each from an address formed a
  // stage earlier. The far tap is also taken less T and less T >>> 1 for the compares.
  logic signed [15:0] fast_line [32];
  logic [4:0]         far_address, near_address;
  logic signed [15:0] fast_read, fast_far;
  logic signed [21:0] far_above, far_half;

  always_ff @(posedge clk) begin
    far_address  <= 5'(position_0 + 10'd1 - 10'(fast_twice));
    near_address <= 5'(position_1 + 10'd1 - 10'(fast));
  end

  assign fast_read = fast_line[stage[1] ? far_address : near_address];

  always_ff @(posedge clk) begin
    logic signed [15:0] far;

    if (stage[2]) fast_line[position_2[4:0]] <= restored_2;
    if (stage[1]) begin
      far       = age_1[11:5] != '0 || age_1[4:0] >= {fast_less, 1'b1} ? fast_read : 16'sd0;
      fast_far  <= far;
      far_above <= 22'(far) - 22'($signed({1'b0, cfg.threshold}));
      far_half  <= 22'(far) - 22'($signed({1'b0, cfg.threshold[19:1]}));
    end
  end

  // Stage 2: fast filter, discriminator, hold and the baseline choice
  logic               armed, arm_3, armed_3;
  logic [11:0]        hold_count;
  logic signed [20:0] fast_value_2;
  logic signed [31:0] update_shift_2;
  logic signed [15:0] update_baseline_2;
  logic               hold_2, take_update_2;
  logic               armed_now, arm_now;

  logic signed [22:0] above_sum, half_sum;

  assign fast_value_2      = fast_partial + 21'(restored_2);
  assign above_sum         = partial_above + 23'(restored_2);
  assign half_sum          = partial_half + 23'(restored_2);

  // Only the signs of the two compare sums are used
  logic unused_sums;
  assign unused_sums = ^{above_sum[21:0], half_sum[21:0]};
  assign update_shift_2    = update_2 >>> (first[2] ? 4'd0 : cfg.baseline_shift);
  assign update_baseline_2 = saturate16(33'(update_shift_2));

  always_comb begin
    logic armed_before;
    logic above, below_half;

    armed_before = first[2] ? 1'b1 : armed;
    above        = !above_sum[22];
    below_half   = half_sum[22];
    arm_now      = armed_before && cfg.threshold != '0 && above && !fault[2];
    if (arm_now)                        armed_now = 1'b0;
    else if (!armed_before && below_half) armed_now = 1'b1;
    else                                armed_now = armed_before;
  end

  always_comb begin
    logic [11:0] count_before;

    count_before = first[2] ? 12'd0 : hold_count;
    hold_2       = !armed_now || count_before != '0;
    take_update_2 = first[2] || (!hold_2 && age_2 >= 12'd16);
  end

  // The first sample loads A = z and then shifts it left one place per cycle, kb times. A is next
  // used by the update of sample 16, over 30 cycles later, and this saves a second barrel shifter.
  logic [3:0] load_shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                        load_shift <= '0;
    else if (stage[2] && first[2])  load_shift <= cfg.baseline_shift;
    else if (load_shift != '0)      load_shift <= load_shift - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (stage[2] && !cfg.restorer)       accumulator <= '0;
    else if (stage[2] && take_update_2)  accumulator <= update_2;
    else if (load_shift != '0)           accumulator <= accumulator <<< 1;
  end

  logic signed [15:0] fast_near;

  assign fast_near = age_2[11:4] == '0 && age_2[3:0] < fast_less ? 16'sd0
                   : fast == 5'd1                               ? restored_2
                   :                                              fast_read;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      logic [11:0] count_before;

      count_before = first[2] ? 12'd0 : hold_count;
      armed        <= armed_now;
      if (!armed_now)              hold_count <= cfg.baseline_hold;
      else if (count_before != '0) hold_count <= count_before - 12'd1;
      else                         hold_count <= '0;

      fast_sum <= fast_value_2;

      if (!cfg.restorer) begin
        baseline_shifted <= '0;
        baseline         <= '0;
      end else if (take_update_2) begin
        baseline_shifted <= update_shift_2;
        baseline         <= update_baseline_2;
      end

      // Taps of the next sample; kf = 1 takes the sample just restored
      fast_rest  <= 21'(fast_far) - 21'(fast_near) * 21'sd2;
      rest_above <= far_above - 22'(fast_near) * 22'sd2;
      rest_half  <= far_half - 22'(fast_near) * 22'sd2;
    end
    arm_3   <= arm_now;
    armed_3 <= armed_now;
  end

  // Second difference
  logic signed [17:0] difference_3;

  always_ff @(posedge clk) begin
    logic signed [16:0] gap_tap;

    gap_tap      = age_2[11:10] != '0 || age_2[9:0] >= gap ? gap_read : 17'sd0;
    difference_3 <= 18'(rise_difference_2) - 18'(gap_tap);
  end

  // Stage 3: accumulator p, pole-zero product M x d, CFD delay, arming history
  logic signed [26:0] shaper_sum;
  logic signed [34:0] pz_product_4;

  always_ff @(posedge clk) begin
    if (stage[3]) shaper_sum <= (first[3] ? 27'sd0 : shaper_sum) + 27'(difference_3);
    pz_product_4 <= 35'($signed({1'b0, cfg.pz_multiplier}) * difference_3);
  end

  // CFD delay line, f by D
  logic signed [20:0] cfd_line [16];
  logic signed [20:0] fast_delayed_4;

  always_ff @(posedge clk) begin
    if (stage[3]) cfd_line[position_3] <= fast_sum;
    fast_delayed_4 <= age_3[11:4] != '0 || age_3[3:0] >= cfd_delay ? cfd_line[position_3 - cfd_delay] : 21'sd0;
  end

  // alpha x f on one multiplier: low 12 bits of f in stage 3, high 9 bits in stage 4
  logic signed [21:0] alpha_product;

  always_ff @(posedge clk) begin
    logic signed [12:0] operand;

    operand       = stage[3] ? $signed({1'b0, fast_sum[11:0]}) : 13'($signed(fast_sum[20:12]));
    alpha_product <= 22'($signed({1'b0, cfg.cfd_fraction}) * operand);
  end

  // Samples since the last arming, the pile-up mark of a new hit and the quiet test
  logic [11:0] since_arm;
  logic        have_arm;
  logic        pileup_self_4, quiet_4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      since_arm <= '0;
      have_arm  <= 1'b0;
    end else if (stage[3]) begin
      logic [11:0] distance;
      logic        have;

      have     = first[3] ? 1'b0 : have_arm;
      distance = since_arm == 12'hFFF ? since_arm : since_arm + 12'd1;
      have_arm  <= have || arm_3;
      since_arm <= arm_3 ? 12'd0 : distance;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] distance;
    logic        have;

    have          = first[3] ? 1'b0 : have_arm;
    distance      = since_arm == 12'hFFF ? since_arm : since_arm + 12'd1;
    pileup_self_4 <= have && $signed({1'b0, distance}) <= pile_limit;
    quiet_4       <= armed_3 && !arm_3 && age_3 >= quiet_span && (!have || distance >= quiet_span);
  end

  // Stage 4: p x 2^F on two multipliers
  logic signed [31:0] power_low_5;
  logic signed [29:0] power_high_5;
  logic signed [34:0] pz_product_5;

  always_ff @(posedge clk) begin
    power_low_5  <= 32'($signed({1'b0, shaper_sum[13:0]}) * $signed({1'b0, pz_power}));
    power_high_5 <= 30'($signed(shaper_sum[26:14]) * $signed({1'b0, pz_power}));
    pz_product_5 <= pz_product_4;
  end

  // CFD signal c = 256 f[n - D] - alpha f[n]
  logic signed [29:0] cfd_partial_5, cfd_6;
  logic               cfd_positive_6;

  always_ff @(posedge clk) begin
    logic signed [29:0] cfd;

    cfd_partial_5  <= (30'(fast_delayed_4) <<< 8) - 30'(alpha_product);
    cfd            = cfd_partial_5 - (30'(alpha_product) <<< 12);
    cfd_6          <= cfd;
    cfd_positive_6 <= !cfd[29] && cfd != '0;
  end

  // Stages 5 and 6: r = p x 2^F + M x d
  logic signed [42:0] pz_sum_6, pz_term_7;
  logic signed [29:0] power_high_6;

  always_ff @(posedge clk) begin
    pz_sum_6     <= 43'(power_low_5) + 43'(pz_product_5);
    power_high_6 <= power_high_5;
    pz_term_7    <= (43'(power_high_6) <<< 14) + pz_sum_6;
  end

  // Stage 7: trapezoid s
  logic signed [51:0] trapezoid;

  always_ff @(posedge clk) begin
    if (stage[7]) trapezoid <= (first[7] ? 52'sd0 : trapezoid) + 52'(pz_term_7);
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

    case (cfg.energy_shift[3:2])
      2'd0:    upper_fits = all_sign(19'(scale_9[32:21]), 5'd12, sign_9);
      2'd1:    upper_fits = all_sign(19'(scale_9[32:25]), 5'd8, sign_9);
      2'd2:    upper_fits = all_sign(19'(scale_9[32:29]), 5'd4, sign_9);
      default: upper_fits = 1'b1;
    endcase
    scale_10 <= 21'($signed({sign_9, scale_9}) >>> {cfg.energy_shift[3:2], 2'd0});
    sign_10  <= sign_9;
    fits_10  <= fits_9 && upper_fits;
  end

  always_ff @(posedge clk) begin
    logic signed [20:0] last;

    last = 21'($signed({sign_10, scale_10}) >>> cfg.energy_shift[1:0]);
    if (fits_10 && all_sign(19'(last[20:17]), 5'd4, sign_10)) scaled_11 <= last[17:0];
    else                                                       scaled_11 <= sign_10 ? 18'sh20000 : 18'sh1FFFF;
  end

  // Stage 11: e delayed by 16 for the energy baseline
  logic signed [17:0] energy_line [16];
  logic signed [17:0] scaled_delayed_12, scaled_12;
  logic [11:4][3:0]   position_line;
  logic [3:0]         position_11;

  always_ff @(posedge clk) position_line <= {position_line[10:4], position_3};

  assign position_11 = position_line[11];

  always_ff @(posedge clk) begin
    if (stage[11]) energy_line[position_11] <= scaled_11;
    scaled_delayed_12 <= energy_line[position_11];
    scaled_12         <= scaled_11;
  end

  // Quiet flag of each sample, carried to stage 13
  logic [12:4] quiet;

  always_ff @(posedge clk) quiet <= {quiet[11:4], quiet_4};

  // Stages 12 and 13: energy baseline B, 34 bits, shift and add, then the choice
  logic signed [33:0] energy_sum, energy_shift_13, energy_add_13, energy_load_13;
  logic               energy_loaded;
  logic signed [31:0] energy_baseline_13;
  logic               ready_13;
  logic signed [17:0] scaled_13;

  always_ff @(posedge clk) begin
    logic signed [33:0] shifted;

    shifted            = energy_sum >>> cfg.energy_baseline_shift;
    energy_shift_13    <= shifted;
    energy_add_13      <= energy_sum + 34'(scaled_delayed_12);
    energy_load_13     <= 34'(scaled_delayed_12) <<< cfg.energy_baseline_shift;
    energy_baseline_13 <= (first[12] || !energy_loaded) ? 32'sd0 : shifted[31:0];
    ready_13           <= !first[12] && energy_loaded;
    scaled_13          <= scaled_12;
  end

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      if (first[13]) energy_loaded <= 1'b0;
      if (quiet[12]) begin
        if (first[13] || !energy_loaded) begin
          energy_sum    <= energy_load_13;
          energy_loaded <= 1'b1;
        end else begin
          energy_sum <= energy_add_13 - energy_shift_13;
        end
      end
    end
  end

  // Stages 13 to 15: energy = clamp((sat18(e - eb) x G + 2^15) >>> 16)
  logic signed [17:0] height_14;
  logic signed [19:0] energy_upper_15;
  logic [15:0]        energy_16;
  logic               ready_14, ready_15, ready_16;

  always_ff @(posedge clk) begin
    logic signed [32:0] difference;
    logic signed [34:0] rounded;
    logic signed [20:0] halves;

    difference = 33'(scaled_13) - 33'(energy_baseline_13);
    if (difference[32:17] == {16{difference[32]}}) height_14 <= difference[17:0];
    else                                           height_14 <= difference[32] ? 18'sh20000 : 18'sh1FFFF;

    energy_upper_15 <= 20'(35'(height_14 * $signed({1'b0, cfg.energy_gain})) >>> 15);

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

  // Arming and pile-up marks carried to the first hit stage
  logic arm_4, arm_5, pileup_self_5;

  always_ff @(posedge clk) begin
    arm_4         <= arm_3;
    arm_5         <= arm_4;
    pileup_self_5 <= pileup_self_4;
  end

  // Enable and polarity are taken from the live settings at the strobe itself
  logic unused;
  assign unused = ^{cfg.enable, cfg.negative, first[16], off[16], fault[16]};

  // Hits
  pulse_hits u_hits (
    .clk               (clk),
    .rst               (rst),
    .push_stage        (stage[5]),
    .push_first        (first[5]),
    .push_off          (off[5]),
    .arm               (arm_5),
    .pileup_self       (pileup_self_5),
    .sample_time       (sample_time),
    .sample_epoch      (sample_epoch),
    .sample_unsynced   (sample_unsynced),
    .restart_distance  (restart_distance),
    .energy_delay      (cfg.energy_delay),
    .span_back         (span_back),
    .search_length     (search_length),
    .check_stage       (stage[6]),
    .check_first       (first[6]),
    .check_fault       (fault[6]),
    .cfd               (cfd_6),
    .cfd_positive      (cfd_positive_6),
    .previous_time     (previous_time),
    .previous_epoch    (previous_epoch),
    .previous_unsynced (previous_unsynced),
    .energy_stage      (stage[16]),
    .energy            (energy_16),
    .energy_ready      (ready_16),
    .hit_valid         (hit_valid),
    .hit               (hit),
    .hit_take          (hit_take),
    .hit_refused       (hit_refused),
    .count_hit         (count_hit),
    .count_pileup      (count_pileup),
    .count_refused     (count_refused),
    .idle              (idle)
  );

endmodule

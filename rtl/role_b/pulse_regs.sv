// Role register block of the pulse processor
//
// Requests arrive registered from the boundary and every request is acknowledged four cycles
// later. A write reaches a channel through a copy of the write data for its half of the channels
// and one for its pair, and lands in the channel's written settings. The datapath sees a second
// set, which follows the written one only while the channel is stopped and its last samples have
// left the pipeline, so a running channel keeps one set from its first sample to its last. Reads
// never touch those flops: every write also lands, in read format, in one block RAM of 16 words
// per channel, which holds the three counters of each channel as well. Increments gather in small
// counters here, and a sweep folds each of them into its RAM word once every 48 free cycles, so a
// counter reads up to that many cycles late. Hits and pile-ups arrive from the merge, one at most
// per cycle with its channel, so their small counters sit in distributed RAM. Refusals can come
// from several channels in one cycle and keep a counter per channel.
module pulse_regs
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 req,
  input  logic                                 write,
  input  logic [REG_ADDR_BITS-1:0]             addr,
  input  logic [7:0]                           valid_addr,
  input  logic [REG_DATA_BITS-1:0]             wdata,
  output logic                                 ack,
  output logic [REG_DATA_BITS-1:0]             rdata,

  input  logic [31:0]                          sent_count,
  input  logic                                 count_hit,
  input  logic [3:0]                           count_hit_channel,
  input  logic                                 count_pileup,
  input  logic [3:0]                           count_pileup_channel,
  input  logic [NUM_CHANNELS-1:0][1:0]         count_refused,
  input  logic [10:0]                          held_count,

  output pulse_settings_t [NUM_CHANNELS-1:0]   settings
);

  logic       is_channel;
  logic [3:0] channel, offset;

  assign is_channel = addr[15:8] == PULSE_CHANNEL[15:8];
  assign channel    = addr[7:4];
  assign offset     = addr[3:0];

  // Read format of the settings registers
  function automatic logic [31:0] setting_word(input pulse_settings_t value, input logic [3:0] index);
    case (index)
      PULSE_CONTROL:   return {29'd0, value.restorer, value.negative, value.enable};
      PULSE_BASELINE:  return {4'd0, value.baseline_hold, 12'd0, value.baseline_shift};
      PULSE_SHAPER:    return {6'd0, value.flat, 6'd0, value.rise};
      PULSE_POLEZERO:  return {4'd0, value.pz_shift, 7'd0, value.pz_multiplier};
      PULSE_FAST:      return {8'd0, value.cfd_fraction, 4'd0, value.cfd_delay, 3'd0, value.fast_length};
      PULSE_THRESHOLD: return {12'd0, value.threshold};
      PULSE_ENERGY:    return {4'd0, value.energy_baseline_shift, 2'd0, value.energy_shift, 5'd0,
                               value.energy_delay};
      PULSE_GAIN:      return {16'd0, value.energy_gain};
      PULSE_GATE:      return {5'd0, value.charge_shift, value.long_gate, 2'd0, value.short_gate, 3'd0,
                               value.pre_gate};
      default:         return '0;
    endcase
  endfunction

  // Field mask of each settings register, the read format of a settings value of all ones
  function automatic logic [31:0] setting_mask(input logic [3:0] index);
    return setting_word('1, index);
  endfunction

  // Counter k of a channel, in its register offset and back
  function automatic logic [3:0] counter_offset(input logic [1:0] kind);
    case (kind)
      2'd0:    return PULSE_CH_HITS;
      2'd1:    return PULSE_CH_PILEUPS;
      default: return PULSE_CH_REFUSED;
    endcase
  endfunction

  function automatic logic [2:0] counter_kind(input logic [3:0] index);
    case (index)
      PULSE_CH_HITS:    return 3'b100;
      PULSE_CH_PILEUPS: return 3'b101;
      PULSE_CH_REFUSED: return 3'b110;
      default:          return 3'b000;
    endcase
  endfunction

  // Write fan-out. Each half of the channels and each pair has its own copy of the write, which
  // only a write to its own channels loads. The distinct enables keep synthesis from merging the
  // copies back into one flop with a load in every pair.
  localparam int PAIRS = NUM_CHANNELS / 2;

  // PULSE_GATE is the one settings register above offset 7, so a gate bit beside the low three
  // offset bits names it on the way to the channels
  logic             settings_offset, settings_write;
  logic [1:0]       half_write;
  logic [1:0][6:0]  half_address;
  logic [1:0][27:0] half_data;

  assign settings_offset = !offset[3] || offset == PULSE_GATE;
  assign settings_write  = req && write && is_channel && settings_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) half_write <= '0;
    else     half_write <= {settings_write && channel[3], settings_write && !channel[3]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (settings_write && channel[3] == 1'(h)) begin
        half_address[h] <= {channel[2:0], offset[3], offset[2:0]};
        half_data[h]    <= wdata[27:0];
      end
    end
  end

  logic [PAIRS-1:0]       pair_write;
  logic [PAIRS-1:0][4:0]  pair_address;
  logic [PAIRS-1:0][27:0] pair_data;

  logic unused_data;
  assign unused_data = ^wdata[31:28];

  // Channel blocks, with the pair's copy in the block of its first channel. Written settings keep
  // their values through a processing reset and take the reset values of the register map only
  // at configuration.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    localparam int PAIR = c / 2;
    localparam int HALF = c / 8;

    if (c % 2 == 0) begin : g_pair
      logic        copy_write;
      logic [4:0]  copy_address;
      logic [27:0] copy_data;
      logic        take;

      assign take = half_write[HALF] && half_address[HALF][6:5] == 2'(PAIR % 4);

      always_ff @(posedge clk or posedge rst) begin
        if (rst) copy_write <= 1'b0;
        else     copy_write <= take;
      end

      always_ff @(posedge clk) begin
        if (take) begin
          copy_address <= half_address[HALF][4:0];
          copy_data    <= half_data[HALF];
        end
      end

      assign pair_write[PAIR]   = copy_write;
      assign pair_address[PAIR] = copy_address;
      assign pair_data[PAIR]    = copy_data;
    end

    /* verilator lint_off PROCASSINIT */
    pulse_settings_t written = PULSE_SETTINGS_RESET;
    pulse_settings_t active  = PULSE_SETTINGS_RESET;
    /* verilator lint_on PROCASSINIT */

    logic        write_here, write_gate;
    logic [2:0]  write_offset;
    logic [27:0] write_data;

    assign write_here   = pair_write[PAIR] && pair_address[PAIR][4] == 1'(c % 2);
    assign write_gate   = pair_address[PAIR][3];
    assign write_offset = pair_address[PAIR][2:0];
    assign write_data   = pair_data[PAIR];

    always_ff @(posedge clk) begin
      if (write_here && write_gate) begin
        written.pre_gate     <= write_data[4:0];
        written.short_gate   <= write_data[13:8];
        written.long_gate    <= write_data[23:16];
        written.charge_shift <= write_data[26:24];
      end else if (write_here) begin
        case (write_offset)
          PULSE_CONTROL[2:0]: begin
            written.enable   <= write_data[0];
            written.negative <= write_data[1];
            written.restorer <= write_data[2];
          end
          PULSE_BASELINE[2:0]: begin
            written.baseline_shift <= write_data[3:0];
            written.baseline_hold  <= write_data[27:16];
          end
          PULSE_SHAPER[2:0]: begin
            written.rise <= write_data[9:0];
            written.flat <= write_data[25:16];
          end
          PULSE_POLEZERO[2:0]: begin
            written.pz_multiplier <= write_data[16:0];
            written.pz_shift      <= write_data[27:24];
          end
          PULSE_FAST[2:0]: begin
            written.fast_length  <= write_data[4:0];
            written.cfd_delay    <= write_data[11:8];
            written.cfd_fraction <= write_data[23:16];
          end
          PULSE_THRESHOLD[2:0]: written.threshold <= write_data[19:0];
          PULSE_ENERGY[2:0]: begin
            written.energy_delay          <= write_data[10:0];
            written.energy_shift          <= write_data[21:16];
            written.energy_baseline_shift <= write_data[27:24];
          end
          default: written.energy_gain <= write_data[15:0];
        endcase
      end
    end

    // Start and stop. The channel stops in the cycle after its enable bit is cleared. The set in
    // effect follows the written one once the channel has been stopped for 16 cycles, by which
    // time its last sample has left stage 16, and the enable takes effect 4 cycles later, so the
    // set is settled for the spans formed ahead of stage 0. The datapath then starts the channel
    // at its first sample without capture_fault. One count serves both waits and a write restarts
    // it, so the set stays fixed from 4 cycles before the first sample until the last sample is
    // through.
    logic       running, drained, ready;
    logic [4:0] idle;

    assign drained = idle[4];
    assign ready   = idle[4] && idle[2];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        running <= 1'b0;
        idle    <= 5'd20;
      end else begin
        if (running) running <= written.enable;
        else         running <= written.enable && ready && !write_here;
        if (running || write_here) idle <= '0;
        else if (!ready)           idle <= 5'(plus_one(6'(idle)));
      end
    end

    always_ff @(posedge clk) begin
      if (!running && drained) active <= written;
    end

    always_comb begin
      settings[c]        = active;
      settings[c].enable = running;
    end
  end

  // Read RAM, 16 words per channel at the register offsets: settings, counters, zero elsewhere.
  // A collision of a read with a write is resolved below, so synthesis adds no logic for it.
  (* no_rw_check *)
  logic [31:0] read_memory [NUM_CHANNELS * 16];

  initial begin
    for (int i = 0; i < NUM_CHANNELS * 16; i++) read_memory[i] = setting_word(PULSE_SETTINGS_RESET, 4'(i));
  end

  // Counts since the reset, eight bits each, indexed by channel and counter. The RAM holds the
  // full count as of the last sweep, so the sweep adds what these gained since, (count - RAM)
  // mod 256. The sweep comes back to each counter within 96 cycles, even with a request in
  // every other cycle, and no counter gains more than one a cycle on average, so the gain never
  // reaches 256.
  logic [NUM_CHANNELS-1:0][7:0]   refused_recent;
  logic [NUM_CHANNELS*4-1:0]      counter_valid;
  logic [3:0]                     sweep_channel, take_channel, add_channel, store_channel;
  logic [1:0]                     sweep_kind, take_kind, add_kind, store_kind;
  logic                           sweep_read, sweep_take, sweep_add, sweep_store;
  logic [7:0]                     taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) refused_recent <= '0;
    else begin
      for (int c = 0; c < NUM_CHANNELS; c++) refused_recent[c] <= refused_recent[c] + 8'(count_refused[c]);
    end
  end

  // Hit and pile-up counts of each channel in distributed RAM, read for the increment and for
  // the sweep. The RAMs cannot be reset, so they are cleared in the 16 cycles after a reset,
  // long before the first hit can leave a channel.
  logic [7:0] hit_recent [NUM_CHANNELS];
  logic [7:0] pileup_recent [NUM_CHANNELS];
  logic [4:0] clear_slot;
  logic       clearing;

  assign clearing = !clear_slot[4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           clear_slot <= '0;
    else if (clearing) clear_slot <= clear_slot + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (clearing)          hit_recent[clear_slot[3:0]]          <= '0;
    else if (count_hit)    hit_recent[count_hit_channel]        <= hit_recent[count_hit_channel] + 8'd1;
    if (clearing)          pileup_recent[clear_slot[3:0]]       <= '0;
    else if (count_pileup) pileup_recent[count_pileup_channel]  <= pileup_recent[count_pileup_channel] + 8'd1;
  end

  // Sweep: read a counter, take its recent count, add, write back four cycles after the read.
  // A request takes the RAM's read port in its own cycle and the write port four cycles later,
  // so the sweep skips its read whenever a request arrives and the ports never collide.
  assign sweep_read = !req;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_channel <= '0;
      sweep_kind    <= '0;
      sweep_take    <= 1'b0;
      sweep_add     <= 1'b0;
      sweep_store   <= 1'b0;
    end else begin
      if (sweep_read) begin
        sweep_kind <= sweep_kind == 2'd2 ? 2'd0 : sweep_kind + 2'd1;
        if (sweep_kind == 2'd2) sweep_channel <= sweep_channel + 4'd1;
      end
      sweep_take  <= sweep_read;
      sweep_add   <= sweep_take;
      sweep_store <= sweep_add;
    end
  end

  // RAM ports: reads by the request or the sweep, writes by the request or the sweep
  logic [7:0]       read_address, write_address;
  logic [31:0]      memory_read, memory_data, write_value, sweep_sum;
  logic             memory_write, write_counter;
  logic [5:0]       write_index;
  logic [3:1]       shadow_write;
  logic [3:1][7:0]  shadow_address;
  logic [3:1][31:0] shadow_data;

  assign read_address = req ? addr[7:0] : {sweep_channel, counter_offset(sweep_kind)};

  always_ff @(posedge clk) begin
    memory_read   <= read_memory[read_address];
    memory_data   <= memory_read;
    take_channel  <= sweep_channel;
    take_kind     <= sweep_kind;
    add_channel   <= take_channel;
    add_kind      <= take_kind;
    case (take_kind)
      2'd0:    taken <= hit_recent[take_channel];
      2'd1:    taken <= pileup_recent[take_channel];
      default: taken <= refused_recent[take_channel];
    endcase
    store_channel <= add_channel;
    store_kind    <= add_kind;
    if (!counter_valid[{add_channel, add_kind}]) sweep_sum <= 32'(taken);
    else sweep_sum <= {memory_data[31:8] + 24'(taken < memory_data[7:0]), taken};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shadow_write  <= '0;
      memory_write  <= 1'b0;
      write_counter <= 1'b0;
      counter_valid <= '0;
    end else begin
      shadow_write  <= {shadow_write[2:1], settings_write};
      memory_write  <= shadow_write[3] || sweep_store;
      write_counter <= !shadow_write[3] && sweep_store;
      if (write_counter) counter_valid[write_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    shadow_address  <= {shadow_address[2:1], addr[7:0]};
    shadow_data     <= {shadow_data[2:1], wdata & setting_mask(offset)};
    write_address   <= shadow_write[3] ? shadow_address[3] : {store_channel, counter_offset(store_kind)};
    write_index     <= {store_channel, store_kind};
    write_value     <= shadow_write[3] ? shadow_data[3] : sweep_sum;
    if (memory_write) read_memory[write_address] <= write_value;
  end

  // Hits lost to processing resets. The merge counts the hits in its queues and on their way out.
  // The snapshot follows that count while the domain runs and keeps it through a reset, and the
  // folded snapshot holds it from the reset until the total has taken it in, a cycle after the
  // reset ends, and is zero otherwise, so a read returns the total plus the folded snapshot.
  // counting rises when the RAM clear after the reset ends, 16 cycles before any hit can reach
  // the merge, so that no flop reads the reset as data. A flop that loads a constant would take
  // the packer's constant driver into the role. The snapshots and the total have no processing
  // reset, and only configuration clears them.
  /* verilator lint_off PROCASSINIT */
  logic [10:0] held_snapshot = '0;
  logic [10:0] fold_snapshot = '0;
  logic [31:0] lost_total    = '0;
  /* verilator lint_on PROCASSINIT */
  logic        counting;
  logic [31:0] reset_lost;

  assign counting = clear_slot[4];

  assign reset_lost = lost_total + 32'(fold_snapshot);

  always_ff @(posedge clk) begin
    if (counting) held_snapshot <= held_count;
    fold_snapshot <= counting ? 11'd0 : held_snapshot;
    if (counting) lost_total <= reset_lost;
  end

  // Read: RAM word, counter validity and the global registers. A sweep write to the counter being
  // read in the same cycle is taken from the write port, because the RAM does not define the
  // read data of a collision.
  logic [2:0]  read_stage;
  logic        read_is_channel, read_valid;
  logic [2:1]  read_collision;
  logic [2:1][31:0] collision_value;
  logic [31:0] global_value, request_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_stage <= '0;
      ack        <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], req};
      ack        <= read_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] kind;

    kind = counter_kind(valid_addr[3:0]);
    if (req) begin
      read_is_channel <= is_channel;
      read_valid      <= !kind[2] || counter_valid[{valid_addr[7:4], kind[1:0]}];
      global_value    <= addr == PULSE_HITS ? sent_count : addr == PULSE_RESET_LOST ? reset_lost : 32'd0;
    end
    read_collision  <= {read_collision[1], memory_write && write_address == read_address};
    collision_value <= {collision_value[1], write_value};
    if (read_stage[1]) request_value <= read_collision[2] ? collision_value[2] : memory_data;
    if (read_stage[2]) rdata <= !read_is_channel ? global_value : read_valid ? request_value : 32'd0;
  end

endmodule

// Image B role: the pulse processor
//
// Eight processors, each shared by a pair of channels, turn the corrected samples into hits, and
// the merge sends the hits of all channels in order of the sample_index of their time sample,
// fraction and channel as two words each. Every boundary input passes a flop on this side except event_ready, which drives
// the merge's output register enables directly. The role takes no global triggers: it returns a
// trigger buffer at once for every trigger_valid, and it raises role_busy while a channel's merge
// queue is full.
module dgtz_role
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic                                       sample_strobe,
  input  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]   sample,
  input  logic [NUM_CHANNELS-1:0][1:0]               sample_flags,
  input  logic [INDEX_BITS-1:0]                      sample_index,
  input  logic [INDEX_BITS-1:0]                      timestamp,
  input  logic [EPOCH_BITS-1:0]                      timestamp_epoch,
  input  logic                                       timestamp_synced,
  input  logic [INDEX_BITS-1:0]                      restart_index,
  input  logic                                       capture_fault,

  input  logic                                       trigger_valid,
  input  logic [INDEX_BITS-1:0]                      trigger_index,
  input  logic [INDEX_BITS-1:0]                      trigger_time,
  input  logic [EPOCH_BITS-1:0]                      trigger_epoch,
  input  logic [31:0]                                trigger_number,
  input  logic [7:0]                                 trigger_flags,

  output logic [NUM_CHANNELS-1:0][RING_ADDR_BITS-1:0] ring_addr,
  input  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]   ring_data,

  output logic [NUM_CHANNELS-1:0]                    role_trigger,
  output logic                                       role_busy,
  output logic [3:0]                                 buffer_count,
  output logic                                       buffer_free,
  output logic [7:0]                                 trigger_latency,
  output logic [15:0]                                role_id,
  output logic                                       role_idle,

  output logic [EVENT_BITS-1:0]                      event_data,
  output logic                                       event_valid,
  output logic                                       event_last,
  input  logic                                       event_ready,

  input  logic                                       reg_req,
  input  logic                                       reg_write,
  input  logic [REG_ADDR_BITS-1:0]                   reg_addr,
  input  logic [REG_DATA_BITS-1:0]                   reg_wdata,
  output logic                                       reg_ack,
  output logic [REG_DATA_BITS-1:0]                   reg_rdata
);

  assign ring_addr = '0;

  // Constant outputs, from flops so that no shell flop registers a constant
  role_constant #(.WIDTH(NUM_CHANNELS), .VALUE('0))  u_role_trigger    (.clk(clk), .rst(rst), .value(role_trigger));
  role_constant #(.WIDTH(4), .VALUE(4'd15))           u_buffer_count    (.clk(clk), .rst(rst), .value(buffer_count));
  role_constant #(.WIDTH(8), .VALUE(8'd1))            u_trigger_latency (.clk(clk), .rst(rst), .value(trigger_latency));
  role_constant #(.WIDTH(16), .VALUE(ROLE_ID_PULSE))  u_role_id         (.clk(clk), .rst(rst), .value(role_id));

  // The pulse processor reads neither the rings nor the front-end flags, and ignores the
  // contents of global triggers
  logic unused;
  assign unused = ^{sample_flags, ring_data, trigger_index, trigger_time, trigger_epoch, trigger_number,
                    trigger_flags};

  // Boundary registers
  logic                                     strobe_q, fault_q, trigger_q, reg_req_q;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] sample_q;
  logic [INDEX_BITS-1:0]                    index_q, restart_q, timestamp_q;
  logic [EPOCH_BITS-1:0]                    epoch_q;
  logic                                     synced_q;
  logic                                     reg_write_q;
  logic [REG_ADDR_BITS-1:0]                 reg_addr_q;
  logic [REG_DATA_BITS-1:0]                 reg_wdata_q;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_q    <= 1'b0;
      fault_q     <= 1'b0;
      trigger_q   <= 1'b0;
      reg_req_q   <= 1'b0;
      buffer_free <= 1'b0;
    end else begin
      strobe_q    <= sample_strobe;
      fault_q     <= capture_fault;
      trigger_q   <= trigger_valid;
      reg_req_q   <= reg_req;
      buffer_free <= trigger_q;
    end
  end

  always_ff @(posedge clk) begin
    sample_q    <= sample;
    index_q     <= sample_index;
    restart_q   <= restart_index;
    timestamp_q <= timestamp;
    epoch_q     <= timestamp_epoch;
    synced_q    <= timestamp_synced;
    reg_write_q <= reg_write;
    reg_addr_q  <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // Resets, strobes and faults, one register each per pair of channels, so that no net fans out
  // from the boundary to all pairs. rst is already released in step with clk, so every copy
  // releases on the same edge and each pair still sees reset values at that edge. The copies
  // are named after the pair's first channel. A copy loads rst rather than a constant, because
  // the packer puts its shared constant driver in the slice of such a flop, which would then
  // sit in a role tile and move between images. Each pair has a second strobe copy for its
  // settings select, which loads about 150 multiplexers.
  logic [NUM_CHANNELS/2-1:0] pair_rst, pair_strobe, pair_select, pair_fault;

  for (genvar c = 0; c < NUM_CHANNELS; c += 2) begin : g_reset
    logic reset_copy, strobe_copy, select_copy, fault_copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        reset_copy  <= 1'b1;
        strobe_copy <= 1'b0;
        select_copy <= 1'b0;
        fault_copy  <= 1'b0;
      end else begin
        reset_copy  <= rst;
        strobe_copy <= sample_strobe;
        select_copy <= sample_strobe;
        fault_copy  <= capture_fault;
      end
    end

    assign pair_rst[c/2]    = reset_copy;
    assign pair_strobe[c/2] = strobe_copy;
    assign pair_select[c/2] = select_copy;
    assign pair_fault[c/2]  = fault_copy;
  end

  // Sample fields for the hit stages: the low bits of sample_index and timestamp, the epoch and
  // the sync state of each sample in stage 5, those of the sample before in stage 6, and the
  // distance from restart_index in stage 5. The second channel of a pair reaches each stage a cycle later and
  // takes every field a cycle later. Stages 5 and 6 of one channel fall in alternate cycles, so
  // each channel of a pair takes the two kinds of time fields on one bus.
  logic [6:1][TIME_LOW_BITS-1:0] time_line;
  logic [6:1][1:0]    epoch_line;
  logic [6:1]         unsynced_line;
  logic [6:1]         strobe_line;
  logic [4:1][12:0]   distance_line;
  logic [1:0][TIME_LOW_BITS-1:0] previous_time;
  logic [1:0][1:0]    previous_epoch;
  logic [1:0]         previous_unsynced;

  // The distance is taken modulo 2^48, so that it stays right across the wrap of sample_index
  always_ff @(posedge clk) begin
    logic signed [47:0] distance;

    time_line     <= {time_line[5:1], index_q[LOW_BITS-1:0], timestamp_q[LOW_BITS-1:0]};
    epoch_line    <= {epoch_line[5:1], epoch_q};
    unsynced_line <= {unsynced_line[5:1], !synced_q};
    distance      = $signed(index_q - restart_q);
    distance_line[1] <= distance < 0 ? -13'sd1 : distance > 48'sd4095 ? 13'sd4095 : distance[12:0];
    distance_line[4:2] <= distance_line[3:1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) strobe_line <= '0;
    else     strobe_line <= {strobe_line[5:1], strobe_q};
  end

  always_ff @(posedge clk) begin
    if (strobe_line[6]) begin
      previous_time[0]     <= time_line[6];
      previous_epoch[0]    <= epoch_line[6];
      previous_unsynced[0] <= unsynced_line[6];
    end
    previous_time[1]     <= previous_time[0];
    previous_epoch[1]    <= previous_epoch[0];
    previous_unsynced[1] <= previous_unsynced[0];
  end

  logic [1:0][TIME_LOW_BITS-1:0] entry_time;
  logic [1:0][1:0]  entry_epoch;
  logic [1:0]       entry_unsynced;

  for (genvar c = 0; c < 2; c++) begin : g_entry
    assign entry_time[c]     = strobe_line[5+c] ? time_line[5+c] : previous_time[c];
    assign entry_epoch[c]    = strobe_line[5+c] ? epoch_line[5+c] : previous_epoch[c];
    assign entry_unsynced[c] = strobe_line[5+c] ? unsynced_line[5+c] : previous_unsynced[c];
  end

  // Registers
  pulse_settings_t [NUM_CHANNELS-1:0] settings;
  logic                               count_hit, count_pileup;
  logic [3:0]                         count_hit_channel, count_pileup_channel;
  logic [NUM_CHANNELS-1:0][1:0]       count_refused;
  logic [31:0]                        sent_count;
  logic [10:0]                        held_count;

  // The counter valid lookup takes a copy of the low address bits, because the one register of
  // the address feeds the whole register block and was placed far from the valid bits. The copy
  // has a reset only so that synthesis keeps it apart.
  logic [7:0] reg_valid_addr_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reg_valid_addr_q <= '0;
    else     reg_valid_addr_q <= reg_addr[7:0];
  end

  pulse_regs u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .req                  (reg_req_q),
    .write                (reg_write_q),
    .addr                 (reg_addr_q),
    .valid_addr           (reg_valid_addr_q),
    .wdata                (reg_wdata_q),
    .ack                  (reg_ack),
    .rdata                (reg_rdata),
    .sent_count           (sent_count),
    .count_hit            (count_hit),
    .count_hit_channel    (count_hit_channel),
    .count_pileup         (count_pileup),
    .count_pileup_channel (count_pileup_channel),
    .count_refused        (count_refused),
    .held_count           (held_count),
    .settings             (settings)
  );

  // Channels, in pairs on one datapath each
  logic [NUM_CHANNELS-1:0] hit_valid, hit_grant, hit_take, hit_refused, channel_idle;
  pulse_hit_t [NUM_CHANNELS-1:0] hit;
  pulse_charges_t [NUM_CHANNELS-1:0] charges;

  for (genvar c = 0; c < NUM_CHANNELS; c += 2) begin : g_channel
    // Stage 5 of the distance from restart_index is copied per pair, because one register
    // driving all channels was the role's worst path out of context
    logic [1:0][12:0] distance_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      distance_copy[0] <= distance_line[4];
      distance_copy[1] <= distance_copy[0];
    end

    pulse_channel u_channel (
      .clk               (clk),
      .rst               (pair_rst[c/2]),
      .strobe            (pair_strobe[c/2]),
      .settings_strobe   (pair_select[c/2]),
      .sample            (sample_q[c+1:c]),
      .capture_fault     (pair_fault[c/2]),
      .settings          (settings[c+1:c]),
      .entry_time        (entry_time),
      .entry_epoch       (entry_epoch),
      .entry_unsynced    (entry_unsynced),
      .restart_distance  (distance_copy),
      .hit_valid         (hit_valid[c+1:c]),
      .hit               (hit[c+1:c]),
      .charges           (charges[c+1:c]),
      .hit_grant         (hit_grant[c+1:c]),
      .hit_take          (hit_take[c+1:c]),
      .hit_refused       (hit_refused[c+1:c]),
      .count_refused     (count_refused[c+1:c]),
      .idle              (channel_idle[c+1:c])
    );
  end

  // Charges of four channels ORed beside them in their strip, so that the merge's gather takes
  // four buses of them rather than sixteen
  pulse_charges_t [3:0] group_charges;

  for (genvar g = 0; g < 4; g++) begin : g_group
    // Kept, so that synthesis does not fold the ORs into the merge's register
    (* keep *) pulse_charges_t any_charges;

    assign any_charges      = charges[4*g] | charges[4*g+1] | charges[4*g+2] | charges[4*g+3];
    assign group_charges[g] = any_charges;
  end

  // Merge
  logic merge_idle, merge_full;

  pulse_merge u_merge (
    .clk                  (clk),
    .rst                  (rst),
    .hit_valid            (hit_valid),
    .hit                  (hit),
    .group_charges        (group_charges),
    .hit_grant            (hit_grant),
    .hit_take             (hit_take),
    .hit_refused          (hit_refused),
    .sample_index         (index_q),
    .timestamp            (timestamp_q),
    .timestamp_epoch      (epoch_q),
    .capture_fault        (fault_q),
    .channel_idle         (channel_idle),
    .event_data           (event_data),
    .event_valid          (event_valid),
    .event_last           (event_last),
    .event_ready          (event_ready),
    .sent_count           (sent_count),
    .held_count           (held_count),
    .count_hit            (count_hit),
    .count_hit_channel    (count_hit_channel),
    .count_pileup         (count_pileup),
    .count_pileup_channel (count_pileup_channel),
    .idle                 (merge_idle),
    .full                 (merge_full)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      role_busy <= 1'b0;
      role_idle <= 1'b0;
    end else begin
      role_busy <= merge_full;
      role_idle <= &channel_idle && merge_idle;
    end
  end

endmodule

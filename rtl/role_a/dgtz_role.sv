// Image A role: the waveform recorder
//
// Each accepted trigger takes one of two window slots. The copy controller copies the slot's
// window from the shell's rings into every channel's buffer, and the readout turns complete
// slots into events in trigger order and returns each slot with buffer_free once the event's
// last word has left. Each channel also runs a trigger FIR that reports rising edges on
// role_trigger. Every boundary signal passes a flop on this side except event_ready, which
// drives the output register enables directly. Everything that belongs to one channel (its
// boundary registers, settings, engine and FIR, and its side of every register pair to the
// shared units) sits in g_channel, so a channel's logic reads only its own flops and no path
// runs from a channel to a shared unit in one cycle.
module dgtz_role
  import dgtz_pkg::*;
  import wave_pkg::*;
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

  // Constant outputs, from flops so that no shell flop registers a constant
  role_constant #(.WIDTH(4), .VALUE(4'd2))                  u_buffer_count    (.clk(clk), .rst(rst), .value(buffer_count));
  role_constant #(.WIDTH(8), .VALUE(8'(WAVE_FIR_LATENCY)))  u_trigger_latency (.clk(clk), .rst(rst), .value(trigger_latency));
  role_constant #(.WIDTH(16), .VALUE(ROLE_ID_WAVEFORM))     u_role_id         (.clk(clk), .rst(rst), .value(role_id));

  // Boundary registers
  logic                                     strobe_q, synced_q, fault_q, trigger_q, reg_req_q;
  logic [INDEX_BITS-1:0]                    index_q, restart_q, trigger_index_q, trigger_time_q;
  logic [EPOCH_BITS-1:0]                    trigger_epoch_q;
  logic [31:0]                              trigger_number_q;
  logic [7:0]                               trigger_flags_q;
  logic                                     reg_write_q;
  logic [REG_ADDR_BITS-1:0]                 reg_addr_q;
  logic [REG_DATA_BITS-1:0]                 reg_wdata_q;

  // Kept, so that synthesis does not fold strobe_q into one of the channel strobe copies below
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_q  <= 1'b0;
      fault_q   <= 1'b0;
      trigger_q <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      strobe_q  <= sample_strobe;
      fault_q   <= capture_fault;
      trigger_q <= trigger_valid;
      reg_req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    index_q          <= sample_index;
    synced_q         <= timestamp_synced;
    restart_q        <= restart_index;
    trigger_index_q  <= trigger_index;
    trigger_time_q   <= trigger_time;
    trigger_epoch_q  <= trigger_epoch;
    trigger_number_q <= trigger_number;
    trigger_flags_q  <= trigger_flags;
    reg_write_q      <= reg_write;
    reg_addr_q       <= reg_addr;
    reg_wdata_q      <= reg_wdata;
  end

  // The engines use neither the front-end flags nor the running timestamp
  logic unused;
  assign unused = ^{sample_flags, timestamp, timestamp_epoch};

  // Registers
  logic [10:0]                   window_length;
  logic [9:0]                    pretrigger;
  logic [NUM_CHANNELS-1:0]       channel_mask;
  logic [NUM_CHANNELS-1:0][31:0] channel_value;
  logic [3:0][31:0]              value_group;
  logic [31:0]                   events;
  logic                          dropped, fault_seen;

  wave_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .bus_req       (reg_req_q),
    .bus_write     (reg_write_q),
    .bus_addr      (reg_addr_q),
    .bus_wdata     (reg_wdata_q),
    .ack           (reg_ack),
    .rdata         (reg_rdata),
    .status        ({dropped, fault_seen, role_idle, role_busy}),
    .events        (events),
    .value_group   (value_group),
    .window_length (window_length),
    .pretrigger    (pretrigger),
    .channel_mask  (channel_mask)
  );

  // Window slots
  typedef enum logic [2:0] {FREE, INTAKE, OPEN, COMPLETE, READING} slot_t;
  slot_t [1:0]                    slot;
  logic                           intake_buffer, free_buffer, copy_buffer, read_buffer;
  logic [1:0]                     intake;
  logic [1:0]                     intake_slot;
  logic [1:0][INDEX_BITS-1:0]     slot_index, slot_time;
  logic [1:0][INDEX_BITS:0]       slot_first;
  logic [1:0][EPOCH_BITS-1:0]     slot_epoch;
  logic [1:0][31:0]               slot_number;
  logic [1:0][7:0]                slot_event_flags, slot_channel_flags;
  logic [1:0][10:0]               slot_length;
  logic [1:0][9:0]                slot_pretrigger;
  logic [1:0][NUM_CHANNELS-1:0]   slot_mask;
  logic [1:0]                     slot_early;
  logic                           copy_done, copy_zero, copy_overwrite, window_taken, event_sent;
  logic                           readout_busy;
  logic                           accept;

  assign accept = trigger_q && slot[intake_buffer] == FREE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot          <= '{FREE, FREE};
      intake_buffer <= 1'b0;
      free_buffer   <= 1'b0;
      intake        <= '0;
      intake_slot   <= '0;
      dropped       <= 1'b0;
      buffer_free   <= 1'b0;
      role_busy     <= 1'b0;
      role_idle     <= 1'b0;
      events        <= '0;
    end else begin
      intake      <= {intake[0], accept};
      intake_slot <= {intake_slot[0], intake_buffer};
      if (accept) begin
        slot[intake_buffer] <= INTAKE;
        intake_buffer       <= !intake_buffer;
      end
      if (trigger_q && !accept) dropped <= 1'b1;
      if (intake[1]) slot[intake_slot[1]] <= OPEN;
      // The copy controller has already moved on to the next slot when done is seen
      if (copy_done) slot[!copy_buffer] <= COMPLETE;
      if (window_taken) slot[read_buffer] <= READING;
      buffer_free <= event_sent;
      if (event_sent) begin
        slot[free_buffer] <= FREE;
        free_buffer       <= !free_buffer;
        events            <= events + 32'd1;
      end
      role_busy <= slot[0] != FREE && slot[1] != FREE;
      role_idle <= slot[0] == FREE && slot[1] == FREE && !trigger_q && !readout_busy;
    end
  end

  // Slot fields. Lengths are taken at the trigger, and a pre-trigger beyond the window is cut.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_index[intake_buffer]       <= trigger_index_q;
      slot_time[intake_buffer]        <= trigger_time_q;
      slot_epoch[intake_buffer]       <= trigger_epoch_q;
      slot_number[intake_buffer]      <= trigger_number_q;
      slot_event_flags[intake_buffer] <= trigger_flags_q | (synced_q ? 8'd0 : 8'(1 << FLAG_UNSYNCED));
      slot_length[intake_buffer]      <= window_length;
      slot_pretrigger[intake_buffer]  <= 11'(pretrigger) < window_length ? pretrigger : 10'(window_length - 11'd1);
      slot_mask[intake_buffer]        <= channel_mask;
    end
    if (intake[0])
      slot_first[intake_slot[0]] <= $signed({1'b0, slot_index[intake_slot[0]]})
                                    - $signed({39'd0, slot_pretrigger[intake_slot[0]]});
    if (intake[1])
      slot_early[intake_slot[1]] <= $signed(slot_first[intake_slot[1]]) < $signed({1'b0, restart_q});
    if (copy_done)
      slot_channel_flags[!copy_buffer] <= 8'(slot_early[!copy_buffer] || copy_zero) << FLAG_CLOCK_LOSS
                                        | 8'(copy_overwrite) << FLAG_RING_OVERWRITE;
  end

  // Copy
  logic [1:0]                window_ready;
  logic                      step_window_start, step_valid, step_zero;
  logic [10:0]               step_offset, step_length;
  logic [RING_ADDR_BITS-1:0] ring_address;

  assign window_ready = {slot[1] == OPEN, slot[0] == OPEN};

  wave_copy u_copy (
    .clk               (clk),
    .rst               (rst),
    .sample_strobe     (strobe_q),
    .sample_index      (index_q),
    .capture_fault     (fault_q),
    .copy_buffer       (copy_buffer),
    .window_ready      (window_ready),
    .window_first      (slot_first),
    .window_length     (slot_length),
    .done              (copy_done),
    .done_zero         (copy_zero),
    .done_overwrite    (copy_overwrite),
    .ring_address      (ring_address),
    .step_window_start (step_window_start),
    .step_valid        (step_valid),
    .step_offset       (step_offset),
    .step_zero         (step_zero),
    .step_length       (step_length),
    .fault_seen        (fault_seen)
  );

  // Register bus to the channels, one copy for each group of four. Together with each
  // channel's own copy this makes a tree, so no bus register drives more than four channels.
  // The group copy already tells each of its channels whether the request is in its window.
  logic [3:0][3:0]                     bus_select;
  logic [3:0]                          bus_write;
  logic [3:0][3:0]                     bus_offset;
  logic [3:0][REG_DATA_BITS-1:0]       bus_wdata;

  for (genvar group = 0; group < 4; group++) begin : g_bus
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) bus_select[group] <= '0;
      else
        for (int member = 0; member < 4; member++)
          bus_select[group][member] <= reg_req_q && reg_addr_q[15:8] == WAVE_CHANNEL[15:8]
                                       && reg_addr_q[7:4] == 4'(4 * group + member);
    end

    (* keep *)
    always_ff @(posedge clk) begin
      bus_write[group]  <= reg_write_q;
      bus_offset[group] <= reg_addr_q[3:0];
      bus_wdata[group]  <= reg_wdata_q;
    end
  end

  // Channels
  logic [3:0][9:0]                    read_addr;
  logic [NUM_CHANNELS-1:0][1:0][16:0] read_pair;
  wave_info_t [NUM_CHANNELS-1:0]      info;
  logic [NUM_CHANNELS-1:0]            channel_select, channel_trigger;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic                       channel_rst, strobe_copy;
    logic [SAMPLE_BITS-1:0]     sample_copy, ring_copy;
    logic                       start_copy, valid_copy, zero_copy, copy_buffer_copy;
    logic [10:0]                offset_copy, length_copy;
    logic [RING_ADDR_BITS-1:0]  address_copy;
    logic                       select_copy, read_buffer_copy;
    logic [9:0]                 read_addr_copy;

    // Channel reset. The channel takes its reset from a register of its own instead of the
    // shared rst net, which would otherwise reach every channel across the device. This is not a
    // synchronizer: rst is already released in step with clk, so every copy releases on the
    // same edge, the first after rst falls. At that edge every input of a channel still carries
    // its reset value, because it comes from a register held by rst until the same edge, so
    // holding the channel for one more edge changes nothing. The copy loads rst, which is low
    // whenever that branch runs, because a constant data input would tie the flop to the
    // packer's one shared constant driver and leave it without a legal site.
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        channel_rst <= 1'b1;
        strobe_copy <= 1'b0;
      end else begin
        channel_rst <= rst;
        strobe_copy <= sample_strobe;
      end
    end

    // Boundary registers of the channel's own signals
    always_ff @(posedge clk) begin
      sample_copy <= sample[c];
      ring_copy   <= ring_data[c];
    end

    // Channel side of the copy and readout registers. Each shared signal is registered once in
    // its unit and once here, so the long wire between them carries no logic. The keep
    // attribute stops synthesis from merging the 16 copies back into one. copy_buffer and
    // read_buffer only change after the last step or read of a window, so the copies taken
    // each cycle hold the next window's buffer long before its first step arrives.
    (* keep *)
    always_ff @(posedge clk or posedge channel_rst) begin
      if (channel_rst) begin
        start_copy <= 1'b0;
        valid_copy <= 1'b0;
      end else begin
        start_copy <= step_window_start;
        valid_copy <= step_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      zero_copy        <= step_zero;
      offset_copy      <= step_offset;
      length_copy      <= step_length;
      copy_buffer_copy <= copy_buffer;
      address_copy     <= ring_address;
      select_copy      <= channel_select[c];
      read_buffer_copy <= read_buffer;
      read_addr_copy   <= read_addr[c / 4];
    end

    assign ring_addr[c] = address_copy;

    // Settings
    logic                zs_enable, fir_enable;
    logic [13:0]         zs_baseline, zs_threshold;
    logic [3:0]          zs_lead, zs_trail;
    logic [7:0][15:0]    fir_coeff;
    logic [35:0]         fir_limit;

    wave_settings u_settings (
      .clk          (clk),
      .rst          (channel_rst),
      .select       (bus_select[c / 4][c % 4]),
      .write        (bus_write[c / 4]),
      .offset       (bus_offset[c / 4]),
      .wdata        (bus_wdata[c / 4]),
      .read_value   (channel_value[c]),
      .zs_enable    (zs_enable),
      .zs_baseline  (zs_baseline),
      .zs_threshold (zs_threshold),
      .zs_lead      (zs_lead),
      .zs_trail     (zs_trail),
      .fir_enable   (fir_enable),
      .fir_coeff    (fir_coeff),
      .fir_limit    (fir_limit)
    );

    wave_channel u_channel (
      .clk               (clk),
      .rst               (channel_rst),
      .window_start      (start_copy),
      .copy_buffer       (copy_buffer_copy),
      .window_length     (length_copy),
      .step_valid        (valid_copy),
      .step_offset       (offset_copy),
      .step_zero         (zero_copy),
      .ring_word         (ring_copy),
      .zs_enable         (zs_enable),
      .zs_baseline       (zs_baseline),
      .zs_threshold      (zs_threshold),
      .zs_lead           (zs_lead),
      .zs_trail          (zs_trail),
      .read_select       (select_copy),
      .read_addr         (read_addr_copy),
      .read_pair         (read_pair[c]),
      .read_buffer       (read_buffer_copy),
      .info              (info[c])
    );

    wave_fir u_fir (
      .clk     (clk),
      .rst     (channel_rst),
      .strobe  (strobe_copy),
      .sample  (sample_copy),
      .enable  (fir_enable),
      .coeff   (fir_coeff),
      .limit   (fir_limit),
      .trigger (channel_trigger[c])
    );
  end

  // Channel answers in groups of four. Only the addressed or selected channel drives a non-zero
  // word, so each group register is an OR of its four channels. The groups are named apart from
  // the shared units, so that they are placed beside their channels and only four buses of each
  // kind run to the readout and the register block.
  logic [3:0][1:0][16:0] pair_group;
  wave_info_t [3:0]      info_group;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [1:0][16:0] pair;
    wave_info_t       info_value;
    logic [31:0]      value;

    always_ff @(posedge clk) begin
      pair       <= read_pair[4 * group] | read_pair[4 * group + 1]
                  | read_pair[4 * group + 2] | read_pair[4 * group + 3];
      info_value <= info[4 * group] | info[4 * group + 1] | info[4 * group + 2] | info[4 * group + 3];
      value      <= channel_value[4 * group] | channel_value[4 * group + 1]
                  | channel_value[4 * group + 2] | channel_value[4 * group + 3];
    end

    assign pair_group[group]  = pair;
    assign info_group[group]  = info_value;
    assign value_group[group] = value;
  end

  // Channel triggers, each already held for one sample period in its FIR
  always_ff @(posedge clk or posedge rst) begin
    if (rst) role_trigger <= '0;
    else     role_trigger <= channel_trigger;
  end

  // Events
  logic [1:0] window_complete;

  assign window_complete = {slot[1] == COMPLETE, slot[0] == COMPLETE};

  wave_readout u_readout (
    .clk             (clk),
    .rst             (rst),
    .read_buffer     (read_buffer),
    .window_complete (window_complete),
    .window_taken    (window_taken),
    .event_flags     (slot_event_flags),
    .channel_flags   (slot_channel_flags),
    .trigger_epoch   (slot_epoch),
    .trigger_time    (slot_time),
    .trigger_number  (slot_number),
    .window_length   (slot_length),
    .pretrigger      (slot_pretrigger),
    .channel_mask    (slot_mask),
    .channel_select  (channel_select),
    .read_addr       (read_addr),
    .pair_group      (pair_group),
    .info_group      (info_group),
    .event_data      (event_data),
    .event_valid     (event_valid),
    .event_last      (event_last),
    .event_ready     (event_ready),
    .event_sent      (event_sent),
    .busy            (readout_busy)
  );

endmodule

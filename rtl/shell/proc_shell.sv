// Processing shell: channel front ends, trigger logic, timestamp and the role boundary
//
// Samples from the alignment stage are registered, corrected in sixteen front ends and
// handed to the role eight cycles after their sample strobe, together with the index,
// timestamp and epoch of the same sample. The trigger logic sees each sample one cycle
// before the role does and answers with at most one accepted trigger per sample.
// Every signal to and from the role passes a register in this module.
module proc_shell
  import dgtz_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

  // Samples
  input  logic                                      sample_strobe,
  input  logic [INDEX_BITS-1:0]                     sample_index,
  input  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0]     sample_codes,
  input  logic                                      capture_fault,
  input  logic [INDEX_BITS-1:0]                     restart_index,
  input  logic                                      samples_aligned,
  input  logic [31:0]                               align_status,

  // Trigger pins, I/O cell side
  input  logic [1:0]                                trigger_in_ddr,
  input  logic [1:0]                                sync_in_ddr,
  output logic [1:0]                                trigger_out_ddr,

  // Triggers refused while a host reset drains the role
  input  logic                                      trigger_hold,

  // Role kind, static, for the event buffer manager
  output logic                                      image_b,

  // Register slave
  input  logic                                      reg_req,
  input  logic                                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]                  reg_addr,
  input  logic [REG_DATA_BITS-1:0]                  reg_wdata,
  output logic                                      reg_ack,
  output logic [REG_DATA_BITS-1:0]                  reg_rdata,
  output logic                                      reg_err,

  // Event stream to the event FIFO
  output logic                                      proc_idle,
  output logic [EVENT_BITS-1:0]                     event_data,
  output logic                                      event_valid,
  output logic                                      event_last,
  input  logic                                      event_ready,

  // Role boundary
  output logic                                      role_sample_strobe,
  output logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]  role_sample,
  output logic [NUM_CHANNELS-1:0][1:0]              role_sample_flags,
  output logic [INDEX_BITS-1:0]                     role_sample_index,
  output logic [INDEX_BITS-1:0]                     role_timestamp,
  output logic [EPOCH_BITS-1:0]                     role_timestamp_epoch,
  output logic                                      role_timestamp_synced,
  output logic [INDEX_BITS-1:0]                     role_restart_index,
  output logic                                      role_capture_fault,
  output logic                                      role_trigger_valid,
  output logic [INDEX_BITS-1:0]                     role_trigger_index,
  output logic [INDEX_BITS-1:0]                     role_trigger_time,
  output logic [EPOCH_BITS-1:0]                     role_trigger_epoch,
  output logic [31:0]                               role_trigger_number,
  output logic [7:0]                                role_trigger_flags,
  input  logic [NUM_CHANNELS-1:0][RING_ADDR_BITS-1:0] role_ring_addr,
  output logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]  role_ring_data,
  input  logic [NUM_CHANNELS-1:0]                   role_trigger,
  input  logic                                      role_busy,
  input  logic [3:0]                                role_buffer_count,
  input  logic                                      role_buffer_free,
  input  logic [7:0]                                role_trigger_latency,
  input  logic [15:0]                               role_id,
  input  logic                                      role_idle,
  input  logic [EVENT_BITS-1:0]                     role_event_data,
  input  logic                                      role_event_valid,
  input  logic                                      role_event_last,
  output logic                                      role_event_ready,
  output logic                                      role_reg_req,
  output logic                                      role_reg_write,
  output logic [REG_ADDR_BITS-1:0]                  role_reg_addr,
  output logic [REG_DATA_BITS-1:0]                  role_reg_wdata,
  input  logic                                      role_reg_ack,
  input  logic [REG_DATA_BITS-1:0]                  role_reg_rdata
);


  // Settings from the register block
  logic [NUM_CHANNELS-1:0][15:0] gain, offset, threshold;
  logic [NUM_CHANNELS-1:0][4:0]  disc;
  logic [7:0]                    trigger_control, out_width;
  logic                          software;
  logic [NUM_CHANNELS-1:0]       disc_mask, role_mask, out_mask;
  logic [4:0]                    multiplicity;
  logic [3:0]                    window;
  logic                          clear_accepted, clear_refused, clear_dead;

  // Input registers
  logic                                  strobe_in, fault_in;
  logic [INDEX_BITS-1:0]                 index_in, restart_in;
  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0] codes_in;

  // Kept, so that synthesis does not fold strobe_in into one of the channel strobe copies
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_in <= 1'b0;
      fault_in  <= 1'b1;
    end else begin
      strobe_in <= sample_strobe;
      fault_in  <= capture_fault;
    end
  end

  always_ff @(posedge clk) begin
    index_in   <= sample_index;
    codes_in   <= sample_codes;
    restart_in <= restart_index;
  end

  // Trigger-in and sync-in edges, each taken by the next sample strobe
  logic external_taken, sync_taken;

  proc_pin_edge u_trigger_in (
    .clk    (clk),
    .rst    (rst),
    .ddr    (trigger_in_ddr),
    .strobe (sample_strobe),
    .taken  (external_taken)
  );

  proc_pin_edge u_sync_in (
    .clk    (clk),
    .rst    (rst),
    .ddr    (sync_in_ddr),
    .strobe (sample_strobe),
    .taken  (sync_taken)
  );

  // Timestamp and epoch of the sample in the input registers
  logic [INDEX_BITS-1:0] timestamp_in, timestamp_next;
  logic [EPOCH_BITS-1:0] epoch_in;
  logic                  synced_in, external_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timestamp_in   <= '0;
      timestamp_next <= '0;
      epoch_in       <= '0;
      synced_in      <= 1'b0;
      external_in    <= 1'b0;
    end else if (sample_strobe) begin
      external_in <= external_taken;
      if (sync_taken && trigger_control[TRG_SYNC_ENABLE]) begin
        timestamp_in   <= '0;
        timestamp_next <= INDEX_BITS'(1);
        epoch_in       <= epoch_in + 2'd1;
        synced_in      <= 1'b1;
      end else begin
        timestamp_in   <= timestamp_next;
        timestamp_next <= timestamp_next + INDEX_BITS'(1);
      end
    end
  end

  // A sample is good when it is not before restart_index and no capture fault is raised
  logic good;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            good <= 1'b0;
    else if (strobe_in) good <= !fault_in && (index_in >= restart_in);
  end

  // Sample valid through the pipeline, strobe[k] marks stage k
  logic [7:2] strobe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) strobe <= '0;
    else     strobe <= {strobe[6:2], strobe_in};
  end

  // Per-sample fields, each register holds its sample for two cycles
  localparam int INFO_BITS = 2 * INDEX_BITS + EPOCH_BITS + 2;

  logic [INFO_BITS-1:0] info_a, info_b, info_c;
  logic                 good_b, good_c;

  always_ff @(posedge clk) begin
    if (strobe_in) info_a <= {index_in, timestamp_in, epoch_in, synced_in, external_in};
    if (strobe[3]) begin
      info_b <= info_a;
      good_b <= good;
    end
    if (strobe[5]) begin
      info_c <= info_b;
      good_c <= good_b;
    end
  end

  logic [INDEX_BITS-1:0] index_out, timestamp_out;
  logic [EPOCH_BITS-1:0] epoch_out;
  logic                  synced_out, external_out;

  assign {index_out, timestamp_out, epoch_out, synced_out, external_out} = info_c;

  // Channel resets and strobes. Each front end takes its reset and its sample strobe from
  // registers of its own, kept apart in synthesis, instead of nets that would reach every
  // channel across the device. The reset copies are not synchronizers: rst is already
  // released in step with clk, so every copy releases on the same edge, the first after rst
  // falls. At that edge every input of a front end still carries its reset value, because
  // each comes from a register held by rst until the same edge, so holding the front ends for
  // one more edge changes nothing.
  logic [NUM_CHANNELS-1:0] channel_rst, channel_strobe;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_reset
    logic reset_copy, strobe_copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) reset_copy <= 1'b1;
      else     reset_copy <= 1'b0;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) strobe_copy <= 1'b0;
      else     strobe_copy <= sample_strobe;
    end

    assign channel_rst[c]    = reset_copy;
    assign channel_strobe[c] = strobe_copy;
  end

  // Channel front ends
  logic [NUM_CHANNELS-1:0]                  front_hit, front_overrange, front_good, front_valid;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] front_sample;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    proc_front_end u_front_end (
      .clk           (clk),
      .rst           (channel_rst[c]),
      .in_valid      (channel_strobe[c]),
      .in_code       (codes_in[c]),
      .in_address    (index_in[RING_ADDR_BITS-1:0]),
      .in_good       (good),
      .gain          (gain[c]),
      .offset        (offset[c]),
      .threshold     (threshold[c]),
      .disc          (disc[c]),
      .out_sample    (front_sample[c]),
      .out_hit       (front_hit[c]),
      .out_overrange (front_overrange[c]),
      .out_good      (front_good[c]),
      .out_valid     (front_valid[c]),
      .ring_address  (role_ring_addr[c]),
      .ring_data     (role_ring_data[c])
    );
  end

  // Samples to the role
  logic [5:0] fault_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      role_sample_strobe <= 1'b0;
      fault_delay        <= '1;
      role_capture_fault <= 1'b1;
    end else begin
      role_sample_strobe <= strobe[7];
      fault_delay        <= {fault_delay[4:0], fault_in};
      role_capture_fault <= fault_delay[5];
    end
  end

  always_ff @(posedge clk) begin
    role_restart_index <= restart_in;
    if (strobe[7]) begin
      role_sample_index     <= index_out;
      role_timestamp        <= timestamp_out;
      role_timestamp_epoch  <= epoch_out;
      role_timestamp_synced <= synced_out;
    end
  end

  // Each channel's sample is loaded on its own front end's valid, which is strobe[7] of
  // that channel's copy of the pipeline
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_sample
    logic [SAMPLE_BITS-1:0] sample_out;
    logic [1:0]             flags_out;

    always_ff @(posedge clk) begin
      if (front_valid[c]) begin
        sample_out <= front_sample[c];
        flags_out  <= {front_hit[c], front_overrange[c]};
      end
    end

    assign role_sample[c]       = sample_out;
    assign role_sample_flags[c] = flags_out;
  end

  // Inputs from the role
  logic [NUM_CHANNELS-1:0] role_trigger_seen;
  logic                    role_busy_seen, role_buffer_free_seen, role_idle_seen;
  logic [3:0]              role_buffer_count_seen;
  logic [7:0]              role_latency_seen;
  logic [15:0]             role_id_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      role_trigger_seen     <= '0;
      role_busy_seen        <= 1'b1;
      role_buffer_free_seen <= 1'b0;
      role_idle_seen        <= 1'b0;
    end else begin
      role_trigger_seen     <= role_trigger;
      role_busy_seen        <= role_busy;
      role_buffer_free_seen <= role_buffer_free;
      role_idle_seen        <= role_idle;
    end
  end

  always_ff @(posedge clk) begin
    role_buffer_count_seen <= role_buffer_count;
    role_latency_seen      <= role_trigger_latency;
    role_id_seen           <= role_id;
  end

  // Role kind. It has no reset, so it still holds while this domain is in reset, which is
  // when the event buffer manager closes a cut event by it.
  always_ff @(posedge clk) begin
    image_b <= role_id_seen == ROLE_ID_PULSE;
  end

  // Trigger hold. It comes from the bridge's target-side reset, which rises asynchronously, so
  // it passes a synchronizer before it reaches the trigger decision.
  logic hold_in;

  sync_bit u_hold_sync (.clk(clk), .rst(rst), .d(trigger_hold), .q(hold_in));

  // Trigger logic
  logic [4:0]  credit;
  logic        software_pending;
  logic [31:0] next_number, accepted, refused, dead;

  proc_trigger u_trigger (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (strobe[7]),
    .in_hits          (front_hit),
    .in_external      (external_out),
    .in_good          (good_c),
    .in_index         (index_out),
    .in_timestamp     (timestamp_out),
    .in_epoch         (epoch_out),
    .in_synced        (synced_out),
    .control          (trigger_control),
    .software         (software),
    .disc_mask        (disc_mask),
    .multiplicity     (multiplicity),
    .window           (window),
    .role_mask        (role_mask),
    .clear_accepted   (clear_accepted),
    .clear_refused    (clear_refused),
    .clear_dead       (clear_dead),
    .capture_fault    (fault_in || hold_in),
    .role_trigger     (role_trigger_seen),
    .role_busy        (role_busy_seen),
    .buffer_count     (role_buffer_count_seen),
    .buffer_free      (role_buffer_free_seen),
    .trigger_latency  (role_latency_seen),
    .trigger_valid    (role_trigger_valid),
    .trigger_index    (role_trigger_index),
    .trigger_time     (role_trigger_time),
    .trigger_epoch    (role_trigger_epoch),
    .trigger_number   (role_trigger_number),
    .trigger_flags    (role_trigger_flags),
    .credit           (credit),
    .software_pending (software_pending),
    .next_number      (next_number),
    .accepted         (accepted),
    .refused          (refused),
    .dead             (dead)
  );

  // Trigger-out, stretched and registered next to the output cell
  logic       out_fire, out_level;
  logic [7:0] out_left;

  assign out_fire = |(front_hit & out_mask) || (trigger_control[TRG_OUT_EXTERNAL] && external_out);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_left        <= '0;
      out_level       <= 1'b0;
      trigger_out_ddr <= '0;
    end else begin
      if (strobe[7]) begin
        if (out_fire) begin
          out_left  <= out_width;
          out_level <= out_width != 8'd0;
        end else begin
          out_left  <= (out_left != 8'd0) ? out_left - 8'd1 : 8'd0;
          out_level <= out_left > 8'd1;
        end
      end
      trigger_out_ddr <= {2{out_level}};
    end
  end

  // Event stream
  logic event_empty;

  proc_event_skid #(.WIDTH(EVENT_BITS + 1)) u_event (
    .clk       (clk),
    .rst       (rst),
    .in_data   ({role_event_last, role_event_data}),
    .in_valid  (role_event_valid),
    .in_ready  (role_event_ready),
    .out_data  ({event_last, event_data}),
    .out_valid (event_valid),
    .out_ready (event_ready),
    .empty     (event_empty)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) proc_idle <= 1'b0;
    else     proc_idle <= role_idle_seen && event_empty;
  end

  // Registers
  logic [31:0] status;

  always_comb begin
    status        = '0;
    status[0]     = samples_aligned;
    status[1]     = fault_in;
    status[2]     = synced_in;
    status[3]     = role_busy_seen;
    status[4]     = role_idle_seen;
    status[5]     = proc_idle;
    status[6]     = trigger_control[TRG_RUN];
    status[12:8]  = credit;
  end

  proc_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .channel_rst      (channel_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .role_reg_req     (role_reg_req),
    .role_reg_write   (role_reg_write),
    .role_reg_addr    (role_reg_addr),
    .role_reg_wdata   (role_reg_wdata),
    .role_reg_ack     (role_reg_ack),
    .role_reg_rdata   (role_reg_rdata),
    .gain             (gain),
    .offset           (offset),
    .threshold        (threshold),
    .disc             (disc),
    .count_valid      (front_valid),
    .count_hits       (front_hit),
    .count_overrange  (front_overrange & front_good),
    .trigger_control  (trigger_control),
    .software         (software),
    .disc_mask        (disc_mask),
    .multiplicity     (multiplicity),
    .window           (window),
    .role_mask        (role_mask),
    .out_mask         (out_mask),
    .out_width        (out_width),
    .clear_accepted   (clear_accepted),
    .clear_refused    (clear_refused),
    .clear_dead       (clear_dead),
    .role_id          (role_id_seen),
    .trigger_latency  (role_latency_seen),
    .status           (status),
    .align_status     (align_status),
    .credit           (credit),
    .software_pending (software_pending),
    .next_number      (next_number),
    .accepted         (accepted),
    .refused          (refused),
    .dead             (dead),
    .timestamp        (timestamp_in),
    .epoch            (epoch_in),
    .synced           (synced_in)
  );

endmodule

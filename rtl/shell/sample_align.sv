// Pairing of both ADCs' frames into the processing time base
//
// sample_strobe takes its phase from phase_clk, which the processing PLL keeps at a
// fixed phase to ADC L's frame clock. For each ADC we sample its capture clock toggle
// and a Johnson marker over four processing cycles (7:4 vernier) to find, to one bit
// period, when its frames arrive, then load its frame count so that the frames of one
// sampling instant carry one count equal to the strobe that will read them. Both
// 16-slot FIFOs are read READ_DELAY strobes after that instant, and every read compares
// the stored counts, write pointers and arrival stamps. Each capture clock is also
// counted against proc_clk, so a lost bit-clock cycle shows even when the frames keep
// coming. Any mismatch latches capture_fault until reset.
module sample_align
  import dgtz_pkg::*;
#(
  parameter int READ_DELAY         = 5,
  parameter int LEFT_ARRIVAL       = 7,
  parameter int ARRIVAL_TOLERANCE  = 4,
  parameter int SKEW_LIMIT         = 5
) (
  input  logic                                    capl_clk,
  input  logic                                    capl_rst,
  input  logic                                    capl_aligned,
  input  logic                                    capl_frame_valid,
  input  logic [LANES_PER_ADC-1:0][ADC_BITS-1:0]  capl_frame_data,
  input  logic [4:0]                              capl_bit_offset,
  input  logic                                    capl_toggle,
  input  logic                                    capr_clk,
  input  logic                                    capr_rst,
  input  logic                                    capr_aligned,
  input  logic                                    capr_frame_valid,
  input  logic [LANES_PER_ADC-1:0][ADC_BITS-1:0]  capr_frame_data,
  input  logic [4:0]                              capr_bit_offset,
  input  logic                                    capr_toggle,
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    phase_clk,
  output logic                                    sample_strobe,
  output logic [INDEX_BITS-1:0]                   sample_index,
  output logic [NUM_CHANNELS-1:0][ADC_BITS-1:0]   sample_codes,
  output logic                                    capture_fault,
  output logic [INDEX_BITS-1:0]                   restart_index,
  output logic                                    samples_aligned,
  output logic [31:0]                             align_status
);

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  // Capture-side halves
  logic [1:0]                                    side_clk, side_rst, side_aligned, side_frame_valid;
  logic [1:0][LANES_PER_ADC-1:0][ADC_BITS-1:0]   side_frame_data, side_read_data;
  logic [1:0]                                    side_parity, side_toggle;
  logic [1:0]                                    load_request, load_ack;
  logic [1:0][7:0]                               load_count, count_gray, read_count;
  logic [1:0][4:0]                               cycle_gray;
  logic [1:0][4:0]                               read_stamp;
  logic [4:0]                                    stamp_count, stamp_gray;
  logic [1:0][6:0]                               johnson;
  logic [1:0]                                    marked, marker_parity, slipped;
  logic [3:0]                                    read_slot;

  assign side_clk         = {capr_clk, capl_clk};
  assign side_rst         = {capr_rst, capl_rst};
  assign side_aligned     = {capr_aligned, capl_aligned};
  assign side_frame_valid = {capr_frame_valid, capl_frame_valid};
  assign side_frame_data  = {capr_frame_data, capl_frame_data};
  assign side_parity      = {capr_bit_offset[0], capl_bit_offset[0]};
  assign side_toggle      = {capr_toggle, capl_toggle};

  for (genvar side = 0; side < 2; side++) begin : g_side
    frame_slots u_slots (
      .clk           (side_clk[side]),
      .rst           (side_rst[side]),
      .aligned       (side_aligned[side]),
      .frame_valid   (side_frame_valid[side]),
      .frame_data    (side_frame_data[side]),
      .frame_parity  (side_parity[side]),
      .load_request  (load_request[side]),
      .load_count    (load_count[side]),
      .load_ack      (load_ack[side]),
      .johnson       (johnson[side]),
      .marked        (marked[side]),
      .marker_parity (marker_parity[side]),
      .slipped       (slipped[side]),
      .count_gray    (count_gray[side]),
      .cycle_gray    (cycle_gray[side]),
      .stamp_gray    (stamp_gray),
      .read_slot     (read_slot),
      .read_count    (read_count[side]),
      .read_stamp    (read_stamp[side]),
      .read_data     (side_read_data[side])
    );
  end

  // Unused bit offset bits: only the parity matters here
  logic unused_offset;
  assign unused_offset = ^{capl_bit_offset[4:1], capr_bit_offset[4:1]};

  // Synchronizers into the processing domain
  logic [1:0]      toggle_seen, ack_seen, aligned_seen, marked_seen, parity_seen, slipped_seen;
  logic [1:0][6:0] johnson_seen;
  logic [1:0][7:0] gray_seen;
  logic [7:0]      gray_pointer [2];

  for (genvar side = 0; side < 2; side++) begin : g_sync
    sync_bit #(.WIDTH(8)) u_phase_sync (
      .clk (clk), .rst (rst),
      .d   ({side_toggle[side], johnson[side]}),
      .q   ({toggle_seen[side], johnson_seen[side]})
    );
    sync_bit #(.WIDTH(8)) u_pointer_sync (.clk(clk), .rst(rst), .d(count_gray[side]), .q(gray_seen[side]));
    assign gray_pointer[side] = gray_seen[side];
    sync_bit #(.WIDTH(5)) u_status_sync (
      .clk (clk), .rst (rst),
      .d   ({load_ack[side], side_aligned[side], marked[side], marker_parity[side], slipped[side]}),
      .q   ({ack_seen[side], aligned_seen[side], marked_seen[side], parity_seen[side], slipped_seen[side]})
    );
  end

  // Capture cycles counted against the processing clock
  logic [1:0] slipped_count;

  for (genvar side = 0; side < 2; side++) begin : g_check
    slip_check u_slip (
      .clk        (clk),
      .rst        (rst),
      .count_gray (cycle_gray[side]),
      .slip       (slipped_count[side])
    );
  end

  // Reference toggle on phase_clk, sampled half a processing cycle away from its edges
  logic phase_rst, phase_toggle, phase_seen, phase_last, phase_change;

  reset_sync u_phase_reset (.clk(phase_clk), .rst_in(rst), .rst_out(phase_rst));

  always_ff @(posedge phase_clk or posedge phase_rst) begin
    if (phase_rst) phase_toggle <= 1'b0;
    else           phase_toggle <= !phase_toggle;
  end

  sync_bit u_reference_sync (.clk(clk), .rst(rst), .d(phase_toggle), .q(phase_seen));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) phase_last <= 1'b0;
    else     phase_last <= phase_seen;
  end

  assign phase_change = phase_seen != phase_last;

  // Strobe generation. Cycle counts processing cycles modulo 8 (100 ns, 56 bit periods);
  // the cycle that sees a reference change is cycle 0, and strobes fall on even cycles.
  logic [2:0]            cycle;
  logic                  running, phase_error;
  logic [INDEX_BITS-1:0] index_next;
  logic                  strobe_next;

  assign strobe_next = running && cycle[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle         <= '0;
      running       <= 1'b0;
      phase_error   <= 1'b0;
      sample_strobe <= 1'b0;
      sample_index  <= '0;
      index_next    <= '0;
    end else begin
      cycle <= cycle + 3'd1;
      if (phase_change && !running) begin
        running <= 1'b1;
        cycle   <= 3'd1;
      end
      if (phase_change && running && cycle[0]) phase_error <= 1'b1;
      sample_strobe <= strobe_next;
      if (strobe_next) begin
        sample_index <= index_next;
        index_next   <= index_next + 1'b1;
      end
    end
  end

  // Vernier histories, newest sample in [0]; sample [i] was taken at the edge that
  // started the cycle two plus i cycles before the current one.
  logic [5:0] toggle_history [2];
  logic [6:0] johnson_history [2][4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int side = 0; side < 2; side++) begin
        toggle_history[side] <= '0;
        for (int age = 0; age < 4; age++) johnson_history[side][age] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        toggle_history[side] <= {toggle_history[side][4:0], toggle_seen[side]};
        johnson_history[side][0] <= johnson_seen[side];
        for (int age = 1; age < 4; age++) johnson_history[side][age] <= johnson_history[side][age - 1];
      end
    end
  end

  // Capture clock stall: the sampled toggle changes once per four cycles, or once in
  // five when a sample lands on a capture edge; six quiet cycles mean a stopped clock.
  logic [1:0][2:0] quiet_cycles;
  logic [1:0]      stalled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      quiet_cycles <= '0;
      stalled      <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (toggle_history[side][0] != toggle_history[side][1]) quiet_cycles[side] <= '0;
        else if (quiet_cycles[side] != 3'd7)                     quiet_cycles[side] <= quiet_cycles[side] + 3'd1;
        stalled[side] <= quiet_cycles[side] >= 3'd6;
      end
    end
  end

  function automatic logic [3:0] johnson_state(input logic [6:0] code);
    logic [3:0] ones;
    ones = '0;
    for (int i = 0; i < 7; i++) ones = ones + 4'(code[i]);
    return code[6] ? 4'd14 - ones : ones;
  endfunction

  // Times are in bit periods modulo 56 (one Johnson turn, eight processing cycles)
  function automatic logic [5:0] mod56(input logic signed [7:0] value);
    logic [5:0] low;
    low = value[5:0];
    return value < 0 ? low + 6'd56 : value >= 8'sd56 ? low - 6'd56 : low;
  endfunction

  // One measurement per cycle: exactly one toggle change in the last four intervals marks
  // the sample just after a capture edge; the sample two later sits 2 to 3 bit periods
  // after an edge, safely away from both, and its Johnson state dates the state-0 edge.
  logic [1:0]      measure_valid, sample_valid;
  logic [1:0][5:0] measure_edge;
  logic [1:0][6:0] sample_code;
  logic [1:0][2:0] sample_cycle;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic [2:0] changes, interval;
      logic [5:0] sample_time;
      logic [3:0] state_index;

      // Step 1: the changed interval, the Johnson sample two later and its cycle
      changes  = '0;
      interval = 3'd1;
      for (int i = 1; i <= 4; i++) begin
        if (toggle_history[side][i] != toggle_history[side][i + 1]) begin
          changes  = changes + 3'd1;
          interval = 3'(i);
        end
      end
      sample_valid[side] <= changes == 3'd1;
      sample_code[side]  <= johnson_history[side][interval[1:0] - 2'd1];
      sample_cycle[side] <= cycle - 3'd1 - interval;

      // Step 2: seven bit periods per processing cycle, four per Johnson state
      sample_time  = {sample_cycle[side], 3'b000} - {3'b000, sample_cycle[side]};
      state_index  = johnson_state(sample_code[side]);
      measure_valid[side] <= sample_valid[side];
      measure_edge[side]  <= mod56(8'(sample_time) - 8'sd2 - 8'({state_index, 2'b00}));
    end
  end

  // Alignment sequence
  typedef enum logic [3:0] {
    WAIT_CAPTURE, MEASURE, EVALUATE, LAUNCH_LEFT, WAIT_LEFT, LAUNCH_RIGHT, WAIT_RIGHT, WAIT_READ, RUN, FAULT
  } align_state_t;

  align_state_t          state;
  logic [1:0][5:0]       first_edge;
  logic [1:0][3:0]       agree_count;
  logic [1:0]            measured;
  logic [9:0]            measure_timer;
  logic                  primed;
  logic [7:0]            read_start;
  logic                  read_early;
  logic                  fault_missing, fault_count, fault_align, fault_stall, fault_late;
  logic [1:0]            fault_slip;
  logic [1:0][5:0]       arrival;

  function automatic logic near(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] diff;
    diff = mod56(8'(a) - 8'(b));
    return diff <= 6'd1 || diff >= 6'd55;
  endfunction

  // Fold into -7..6: every candidate in parallel, exactly one of them in range
  function automatic logic signed [4:0] wrap14(input logic signed [7:0] value);
    logic signed [7:0] candidate;
    logic        [4:0] folded;
    folded = '0;
    for (int turns = -2; turns <= 4; turns++) begin
      candidate = value - 8'(14 * turns);
      if (candidate >= -8'sd7 && candidate < 8'sd7) folded = folded | candidate[4:0];
    end
    return folded;
  endfunction

  // Arrival of each ADC's state-0 frame end, and the pairing reference for ADC R. These
  // are static once measured and are registered in a chain that the EVALUATE state waits out.
  logic signed [4:0] left_error, right_error;
  logic signed [7:0] right_reference, right_offset;
  logic              arrival_bad;

  // Six register steps, inside the eight cycles that EVALUATE waits
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++)
      arrival[side] <= mod56(8'(first_edge[side]) - 8'(parity_seen[side]));
    left_error      <= wrap14(8'(arrival[LEFT]) - 8'(LEFT_ARRIVAL));
    right_reference <= 8'(LEFT_ARRIVAL) + 8'(left_error);
    right_offset    <= 8'(arrival[RIGHT]) - right_reference;
    right_error     <= wrap14(right_offset);
    arrival_bad     <= left_error > 5'(ARRIVAL_TOLERANCE) || left_error < -5'(ARRIVAL_TOLERANCE) ||
                       right_error > 5'(SKEW_LIMIT) || right_error < -5'(SKEW_LIMIT);
  end

  // Launch slot and count for one side: launch on the even cycle from which the next
  // state-0 frame is 16 to 29 bit periods away, and give that frame the strobe nearest
  // to its arrival reference plus READ_DELAY.
  logic [1:0][2:0] launch_cycle;
  logic [1:0][1:0] launch_strobes;

  logic [1:0][5:0] launch_rest;
  logic [1:0][1:0] launch_quarter;
  logic [1:0][3:0] launch_remainder;
  logic signed [7:0] launch_offset [2];
  logic signed [7:0] launch_position [2];

  // The quarter and the remainder modulo 14 are picked side by side from launch_rest, so
  // no product of the quarter feeds the sum. The offset is settled a cycle before the sum
  // and the strobe choice, all of them inside the eight cycles that EVALUATE waits.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      launch_rest[side] <= mod56(8'(first_edge[side]) + 8'sd40);
      if (launch_rest[side] >= 6'd42) begin
        launch_quarter[side]   <= 2'd3;
        launch_remainder[side] <= 4'(launch_rest[side] - 6'd42);
      end else if (launch_rest[side] >= 6'd28) begin
        launch_quarter[side]   <= 2'd2;
        launch_remainder[side] <= 4'(launch_rest[side] - 6'd28);
      end else if (launch_rest[side] >= 6'd14) begin
        launch_quarter[side]   <= 2'd1;
        launch_remainder[side] <= 4'(launch_rest[side] - 6'd14);
      end else begin
        launch_quarter[side]   <= 2'd0;
        launch_remainder[side] <= 4'(launch_rest[side]);
      end
      launch_cycle[side] <= {launch_quarter[side], 1'b0};

      // 16 + rest % 14 is the distance to the state-0 frame; 7 rounds to the nearest strobe
      launch_offset[side]   <= 8'sd23 - 8'(parity_seen[side]) - (side == LEFT ? 8'(LEFT_ARRIVAL) : right_reference);
      launch_position[side] <= 8'(launch_remainder[side]) + launch_offset[side];
      launch_strobes[side]  <= launch_position[side] < 8'sd14 ? 2'd0 : launch_position[side] < 8'sd28 ? 2'd1 :
                               launch_position[side] < 8'sd42 ? 2'd2 : 2'd3;
    end
  end

  // Arrival stamp: processing cycles modulo 32, Gray-coded for the capture halves
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stamp_count <= '0;
      stamp_gray  <= '0;
    end else begin
      stamp_count <= stamp_count + 5'd1;
      stamp_gray  <= (stamp_count + 5'd1) ^ ((stamp_count + 5'd1) >> 1);
    end
  end

  // Counts are compared modulo 256, well within the few strobes they can differ by
  assign read_early = $signed(index_next[7:0] - read_start) < 0;

  // Read checks on the slot of the next strobe
  logic [1:0]      slot_missing, slot_wrong, slot_late;
  logic [1:0][4:0] slot_age, age_expected, age_offset;

  assign read_slot = index_next[3:0];

  // Worked out in the strobe cycle for the strobe after it, so index_next is the same
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic [7:0] pointer, ahead;
      pointer = gray_pointer[side];
      for (int bit_index = 6; bit_index >= 0; bit_index--)
        pointer[bit_index] = pointer[bit_index + 1] ^ gray_pointer[side][bit_index];
      ahead = pointer - index_next[7:0];
      slot_missing[side] <= ahead == 8'd0 || ahead > 8'd16;
      slot_wrong[side]   <= read_count[side] != index_next[7:0];
      slot_age[side]     <= stamp_count - read_stamp[side];
    end
  end

  // A frame that a stalled capture clock held back is written late and reads younger.
  // The age of the first good read is the reference, and one cycle either side of it
  // absorbs the 3/4 frame spacing and synchronizer resolution.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      age_offset[side] = slot_age[side] - age_expected[side];
      slot_late[side]  = age_offset[side] != 5'd0 && age_offset[side] != 5'd1 && age_offset[side] != 5'd31;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= WAIT_CAPTURE;
      first_edge      <= '0;
      agree_count     <= '0;
      measured        <= '0;
      measure_timer   <= '0;
      load_request    <= '0;
      load_count      <= '0;
      primed          <= 1'b0;
      read_start      <= '0;
      age_expected    <= '0;
      capture_fault   <= 1'b1;
      samples_aligned <= 1'b0;
      restart_index   <= '0;
      fault_missing   <= 1'b0;
      fault_count     <= 1'b0;
      fault_align     <= 1'b0;
      fault_stall     <= 1'b0;
      fault_late      <= 1'b0;
      fault_slip      <= '0;
    end else begin
      case (state)
        WAIT_CAPTURE: begin
          measured      <= '0;
          agree_count   <= '0;
          measure_timer <= '0;
          if (running && &aligned_seen && &marked_seen && ack_seen == load_request) state <= MEASURE;
        end

        // Eight agreeing measurements per side
        MEASURE: begin
          measure_timer <= measure_timer + 10'd1;
          for (int side = 0; side < 2; side++) begin
            if (measure_valid[side] && !measured[side]) begin
              if (agree_count[side] == 0 || !near(measure_edge[side], first_edge[side])) begin
                first_edge[side]  <= measure_edge[side];
                agree_count[side] <= 4'd1;
              end else if (agree_count[side] == 4'd7) begin
                measured[side] <= 1'b1;
              end else begin
                agree_count[side] <= agree_count[side] + 4'd1;
              end
            end
          end
          if (&measured) begin
            measure_timer <= '0;
            state         <= EVALUATE;
          end else if (&measure_timer) begin
            fault_align <= 1'b1;
            state       <= FAULT;
          end
        end

        // Arrival and launch values settle through their registers
        EVALUATE: begin
          measure_timer <= measure_timer + 10'd1;
          if (measure_timer == 10'd8) begin
            if (arrival_bad) begin
              fault_align <= 1'b1;
              state       <= FAULT;
            end else begin
              state <= LAUNCH_LEFT;
            end
          end
        end

        LAUNCH_LEFT, LAUNCH_RIGHT: begin
          int side;
          side = state == LAUNCH_LEFT ? LEFT : RIGHT;
          // Count first, request on the launch edge one cycle later
          if (cycle == launch_cycle[side] - 3'd2) begin
            load_count[side] <= index_next[7:0] + 8'(READ_DELAY) + 8'(launch_strobes[side]);
            primed             <= 1'b1;
          end
          if (cycle == launch_cycle[side] - 3'd1 && primed) begin
            load_request[side] <= !load_request[side];
            primed             <= 1'b0;
            if (state == LAUNCH_LEFT) state <= WAIT_LEFT;
            else                      state <= WAIT_RIGHT;
          end
        end

        WAIT_LEFT:  if (ack_seen[LEFT] == load_request[LEFT]) state <= LAUNCH_RIGHT;

        WAIT_RIGHT: if (ack_seen[RIGHT] == load_request[RIGHT]) begin
          read_start <= $signed(load_count[LEFT] - load_count[RIGHT]) > 0 ? load_count[LEFT] : load_count[RIGHT];
          state      <= WAIT_READ;
        end

        // First read at or after the later of the two loaded frames
        WAIT_READ: begin
          if (strobe_next && !read_early) begin
            if (|slot_missing || |slot_wrong) begin
              fault_missing <= |slot_missing;
              fault_count   <= |slot_wrong;
              state         <= FAULT;
            end else begin
              capture_fault   <= 1'b0;
              samples_aligned <= 1'b1;
              restart_index   <= index_next;
              age_expected    <= slot_age;
              state           <= RUN;
            end
          end
        end

        RUN: begin
          if (strobe_next && (|slot_missing || |slot_wrong || |slot_late)) begin
            fault_missing <= |slot_missing;
            fault_count   <= |slot_wrong && !(|slot_missing);
            fault_late    <= |slot_late && !(|slot_missing);
            state         <= FAULT;
          end
        end

        FAULT: begin
          capture_fault   <= 1'b1;
          samples_aligned <= 1'b0;
        end

        default: state <= FAULT;
      endcase

      // Loss of either capture alignment, a marker slip or a strobe phase slip
      if (state != WAIT_CAPTURE && state != FAULT &&
          (!(&aligned_seen) || |slipped_seen || phase_error)) begin
        fault_align <= 1'b1;
        state       <= FAULT;
      end

      // A stopped capture clock loses frames without breaking their counts
      if (state != WAIT_CAPTURE && state != MEASURE && state != EVALUATE && state != FAULT && |stalled) begin
        fault_stall <= 1'b1;
        state       <= FAULT;
      end
      // A capture clock that gained or lost cycles against proc_clk. The fault is raised
      // in this cycle, ahead of the FAULT state, to keep the detection latency short.
      if (state != WAIT_CAPTURE && state != FAULT && |slipped_count) begin
        fault_slip <= slipped_count;
        state      <= FAULT;
      end

      if (state == FAULT || (state == RUN && strobe_next && (|slot_missing || |slot_wrong || |slot_late)) ||
          (state != WAIT_CAPTURE && |slipped_count)) begin
        capture_fault   <= 1'b1;
        samples_aligned <= 1'b0;
      end
    end
  end

  // Sample output, channels 0 to 7 from ADC L and 8 to 15 from ADC R
  always_ff @(posedge clk) begin
    if (strobe_next) sample_codes <= {side_read_data[RIGHT], side_read_data[LEFT]};
  end

  // PROC_ALIGN, registered in two steps: the arrival slots change only at alignment. The
  // remainder modulo 14 is read from a table, as a divider would not fit in one cycle.
  function automatic logic [255:0] modulo14_table();
    logic [255:0] table_value;
    for (int value = 0; value < 64; value++) table_value[4 * value +: 4] = 4'(value % 14);
    return table_value;
  endfunction

  localparam logic [255:0] MODULO_14 = modulo14_table();

  logic [1:0][3:0] arrival_slot;

  always_ff @(posedge clk) begin
    arrival_slot[LEFT]  <= MODULO_14[{arrival[LEFT], 2'b00} +: 4];
    arrival_slot[RIGHT] <= MODULO_14[{arrival[RIGHT], 2'b00} +: 4];
  end

  always_ff @(posedge clk) begin
    align_status        <= '0;
    align_status[3:0]   <= state;
    align_status[4]     <= samples_aligned;
    align_status[5]     <= fault_missing;
    align_status[6]     <= fault_count;
    align_status[7]     <= fault_align;
    align_status[11:8]  <= arrival_slot[LEFT];
    align_status[15:12] <= arrival_slot[RIGHT];
    align_status[21:16] <= 6'(right_error);
    align_status[22]    <= fault_stall;
    align_status[23]    <= fault_late;
    align_status[27:24] <= 4'(READ_DELAY);
    align_status[29:28] <= fault_slip;
  end

endmodule

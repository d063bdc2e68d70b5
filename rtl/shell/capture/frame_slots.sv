// Capture-side half of one sample FIFO: frame count, slot writes and phase marker
//
// Every frame is written into slot count[3:0] together with its 8-bit count and the
// processing cycle count seen when it arrived, which dates its arrival. The write goes
// through a register stage a capture cycle after frame_valid, and the Gray count of
// written frames moves with it. A 14-state
// Johnson counter marks the capture cycles so the processing domain can find, by
// sampling it, where a frame falls in its own time; its state 0 is the cycle of every
// fourth frame. The processing domain loads the count through a level handshake: while
// the synchronized request differs from the acknowledge, the next state-0 frame takes
// load_count and the acknowledge copies the request. A free-running Gray count of the
// capture cycles lets the processing domain count them against its own clock.
module frame_slots
  import dgtz_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   aligned,
  input  logic                                   frame_valid,
  input  logic [LANES_PER_ADC-1:0][ADC_BITS-1:0] frame_data,
  input  logic                                   frame_parity,
  input  logic                                   load_request,
  input  logic [7:0]                             load_count,
  output logic                                   load_ack,
  output logic [6:0]                             johnson,
  output logic                                   marked,
  output logic                                   marker_parity,
  output logic                                   slipped,
  output logic [7:0]                             count_gray,
  output logic [4:0]                             cycle_gray,
  input  logic [4:0]                             stamp_gray,
  input  logic [3:0]                             read_slot,
  output logic [7:0]                             read_count,
  output logic [4:0]                             read_stamp,
  output logic [LANES_PER_ADC-1:0][ADC_BITS-1:0] read_data
);

  localparam logic [6:0] STATE_0 = 7'b0000000;
  localparam logic [6:0] STATE_1 = 7'b0000001;
  localparam logic [6:0] STATE_7 = 7'b1111111;

  // Local reset copy. The capture reset reaches every flop of the capture and of this
  // half, and its release to the slot write logic missed the capture clock in the full
  // device, so this half takes one flop of its own, set at once and released an edge later.
  logic slots_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) slots_rst <= 1'b1;
    else     slots_rst <= 1'b0;
  end

  // Frame spacing, 3 and 4 cycles in turn
  logic [2:0] gap;
  logic       after_short_gap;

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst)        gap <= '0;
    else if (frame_valid) gap <= 3'd1;
    else if (gap != 3'd7) gap <= gap + 3'd1;
  end

  assign after_short_gap = frame_valid && gap == 3'd3;

  // Johnson marker, state 0 on a frame that follows a 3-cycle gap
  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst) begin
      johnson       <= STATE_0;
      marked        <= 1'b0;
      marker_parity <= 1'b0;
      slipped       <= 1'b0;
    end else begin
      if (!marked && aligned && after_short_gap) begin
        johnson       <= STATE_1;
        marked        <= 1'b1;
        marker_parity <= frame_parity;
      end else begin
        johnson <= {johnson[5:0], !johnson[6]};
      end
      if (marked && after_short_gap && johnson != STATE_0 && johnson != STATE_7) slipped <= 1'b1;
      if (!aligned) marked <= 1'b0;
    end
  end

  // Capture cycle count
  logic [4:0] cycle_count;

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst) begin
      cycle_count <= '0;
      cycle_gray  <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
      cycle_gray  <= (cycle_count + 5'd1) ^ ((cycle_count + 5'd1) >> 1);
    end
  end

  // Count load request from the processing domain. load_count is held by the sender
  // from a processing cycle before the request changes until the acknowledge returns.
  // We copy it here every cycle, so the crossing ends on these flops and not in the
  // count logic. The copy used with a synchronized request was taken at least a capture
  // cycle after the request reached the first synchronizer flop, by when it is steady.
  logic request_sync, loading;
  logic [7:0] count, write_count, held_count;

  sync_bit u_request_sync (.clk(clk), .rst(slots_rst), .d(load_request), .q(request_sync));

  always_ff @(posedge clk) held_count <= load_count;

  // State 0 is flagged one cycle ahead, from state 13
  logic       at_state_0;
  logic [7:0] next_count;

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst) at_state_0 <= 1'b0;
    else     at_state_0 <= marked && johnson == 7'b1000000;
  end

  // The slot address and the next count are used only with frame_valid, so they are formed
  // without it. frame_valid then drives only the enables, and the write address of the slot
  // RAM is a LUT level from flops.
  logic load_due;

  assign load_due    = at_state_0 && request_sync != load_ack;
  assign loading     = frame_valid && load_due;
  assign write_count = load_due ? held_count : count;
  assign next_count  = load_due ? held_count + 8'd1 : count + 8'd1;

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst) begin
      count    <= '0;
      load_ack <= 1'b0;
    end else if (frame_valid) begin
      count <= next_count;
      if (loading) load_ack <= request_sync;
    end
  end

  // Arrival stamp from the processing domain
  logic [4:0] stamp_seen, stamp;

  sync_bit #(.WIDTH(5)) u_stamp_sync (.clk(clk), .rst(slots_rst), .d(stamp_gray), .q(stamp_seen));

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  assign stamp = gray_to_binary(stamp_seen);

  // Write stage. The slot RAM sits with its processing-side readers, far from the count
  // logic and the capture, so the slot, the word and the enable are registered on their way
  // and the RAM is written a capture cycle after frame_valid. The Gray count moves in the
  // same cycle as the write, so the processing side never sees a frame before its slot holds it.
  logic                               write_enable;
  logic [3:0]                         write_slot;
  logic [LANES_PER_ADC*ADC_BITS+12:0] write_word;
  logic [7:0]                         written_gray;

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst) write_enable <= 1'b0;
    else     write_enable <= frame_valid;
  end

  always_ff @(posedge clk) begin
    write_slot   <= write_count[3:0];
    write_word   <= {stamp, write_count, frame_data};
    written_gray <= next_count ^ (next_count >> 1);
  end

  always_ff @(posedge clk or posedge slots_rst) begin
    if (slots_rst)         count_gray <= '0;
    else if (write_enable) count_gray <= written_gray;
  end

  // Slots in LUT RAM, read asynchronously by the processing domain
  logic [LANES_PER_ADC*ADC_BITS+12:0] slot_memory [16];

  always_ff @(posedge clk) begin
    if (write_enable) slot_memory[write_slot] <= write_word;
  end

  assign {read_stamp, read_count, read_data} = slot_memory[read_slot];

endmodule

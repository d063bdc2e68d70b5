// Event-list merge of the 16 channels
//
// Each channel hands over its hits in time order, so the merge keeps one queue per channel (64
// hits each, in five EBRs) and only has to compare the queue heads. A registered tree of 15
// comparators finds the smallest head by epoch age, time and fraction (ties go to the lower
// channel). The smallest head leaves as two words once it is old enough or while
// capture_fault is high. After a head leaves, no other is sent until the tree has seen its
// channel's next head, because that one may be the new smallest.
module pulse_merge
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [NUM_CHANNELS-1:0]             hit_valid,
  input  pulse_hit_t [NUM_CHANNELS-1:0]       hit,
  output logic [NUM_CHANNELS-1:0]             hit_take,
  output logic [NUM_CHANNELS-1:0]             hit_refused,

  input  logic [47:0]                         timestamp,
  input  logic [1:0]                          timestamp_epoch,
  input  logic                                capture_fault,

  output logic [EVENT_BITS-1:0]               event_data,
  output logic                                event_valid,
  output logic                                event_last,
  input  logic                                event_ready,

  output logic [31:0]                         sent_count,
  output logic                                idle,
  output logic                                full
);

  localparam int HOLD = MERGE_HOLD;

  // Hand-over: round-robin grant, gather, then the queue write. A channel is not asked again
  // until its take has reached it.
  logic [NUM_CHANNELS-1:0]      grant_b, grant_c, request;
  logic [3:0]                   pick, grant_index_b, grant_index_c, round;
  logic                         pick_any, grant_valid_b, grant_valid_c;
  pulse_hit_t                   gathered_c;
  logic [NUM_CHANNELS-1:0][5:0] write_slot, head_slot;
  logic [NUM_CHANNELS-1:0][6:0] queue_count;
  logic                         write, write_full;
  logic [NUM_CHANNELS-1:0]      queue_full;

  assign request  = hit_valid & ~grant_b & ~grant_c & ~hit_take;

  // Round robin: the first request at or above round, else the first request at all
  function automatic logic [4:0] first_request(input logic [NUM_CHANNELS-1:0] requests);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (requests[c]) return {1'b1, 4'(c)};
    return '0;
  endfunction

  logic [NUM_CHANNELS-1:0] request_upper;
  logic [4:0]              pick_upper, pick_lower;

  assign request_upper = request & ~((NUM_CHANNELS'(1) << round) - NUM_CHANNELS'(1));
  assign pick_upper    = first_request(request_upper);
  assign pick_lower    = first_request(request);
  assign pick          = pick_upper[4] ? pick_upper[3:0] : pick_lower[3:0];
  assign pick_any      = pick_lower[4];

  assign write_full = queue_full[grant_index_c];
  assign write      = grant_valid_c && !write_full;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_b       <= '0;
      grant_c       <= '0;
      grant_valid_b <= 1'b0;
      grant_valid_c <= 1'b0;
      round         <= '0;
      hit_take      <= '0;
      hit_refused   <= '0;
    end else begin
      grant_b       <= pick_any ? NUM_CHANNELS'(1) << pick : '0;
      grant_valid_b <= pick_any;
      grant_c       <= grant_b;
      grant_valid_c <= grant_valid_b;
      if (pick_any) round <= pick + 4'd1;
      hit_take      <= grant_c;
      hit_refused   <= write_full ? grant_c : '0;
    end
  end

  always_ff @(posedge clk) begin
    pulse_hit_t gathered;

    gathered = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) gathered |= grant_b[c] ? hit[c] : '0;
    gathered_c    <= gathered;
    grant_index_b <= pick;
    grant_index_c <= grant_index_b;
  end


  // Heads and their fetch
  logic [NUM_CHANNELS-1:0]       head_valid, fetching;
  logic [NUM_CHANNELS-1:0][47:0] head_time;
  logic [NUM_CHANNELS-1:0][1:0]  head_epoch;
  logic [NUM_CHANNELS-1:0][9:0]  head_fraction;
  logic [NUM_CHANNELS-1:0]       fetch_wanted;
  logic [3:0]                    fetch_index, fetch_index_q, fetch_index_data;
  logic                          fetch, fetch_q, fetch_data;

  // Pop of the smallest head
  logic       pop, pop_q, pop_data;
  logic [3:0] pop_index;
  logic [5:0] chosen_slot;

  // One fetch at a time: pick a channel, look up its slot, then read in a cycle without a pop
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_SLOT, FETCH_READ} fetch_t;
  fetch_t                  fetch_state;
  logic                    fetch_issue;
  logic [3:0]              fetch_pick;
  logic [5:0]              fetch_slot;
  logic                    fetch_any;
  logic [NUM_CHANNELS-1:0] queue_filled;

  always_comb begin
    fetch_pick = '0;
    fetch_any  = 1'b0;
    for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
      fetch_wanted[c] = !head_valid[c] && !fetching[c] && queue_filled[c];
      if (fetch_wanted[c]) begin
        fetch_any  = 1'b1;
        fetch_pick = 4'(c);
      end
    end
  end

  assign fetch       = fetch_state == FETCH_IDLE && fetch_any;
  assign fetch_issue = fetch_state == FETCH_READ && !pop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fetch_state <= FETCH_IDLE;
    else begin
      case (fetch_state)
        FETCH_IDLE: if (fetch_any) fetch_state <= FETCH_SLOT;
        FETCH_SLOT: fetch_state <= FETCH_READ;
        default:    if (!pop) fetch_state <= FETCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) fetch_index <= fetch_pick;
    if (fetch_state == FETCH_SLOT) fetch_slot <= head_slot[fetch_index];
  end

  // Hit memory: time, epoch, fraction, energy, flags
  logic [83:0] hit_memory [NUM_CHANNELS * MERGE_DEPTH];
  logic [83:0] memory_read, memory_data;
  logic [9:0]  read_address;

  assign read_address = pop ? {pop_index, chosen_slot} : {fetch_index, fetch_slot};

  always_ff @(posedge clk) begin
    if (write) hit_memory[{grant_index_c, write_slot[grant_index_c]}] <= gathered_c;
    memory_read <= hit_memory[read_address];
  end

  // The memory's read data is registered once more before it crosses the merge
  always_ff @(posedge clk) memory_data <= memory_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_slot  <= '0;
      head_slot   <= '0;
      queue_count <= '0;
      queue_filled <= '0;
      queue_full   <= '0;
      head_valid  <= '0;
      fetching    <= '0;
      fetch_q     <= 1'b0;
      fetch_data  <= 1'b0;
      pop_q       <= 1'b0;
      pop_data    <= 1'b0;
    end else begin
      fetch_q    <= fetch_issue;
      fetch_data <= fetch_q;
      pop_q      <= pop;
      pop_data   <= pop_q;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic written, popped;

        written = write && grant_index_c == 4'(c);
        popped  = pop && pop_index == 4'(c);
        if (written) write_slot[c] <= write_slot[c] + 6'd1;
        if (popped) begin
          head_slot[c]  <= head_slot[c] + 6'd1;
          head_valid[c] <= 1'b0;
        end
        // Every outcome comes from the registered count, and the late write and pop only choose
        if (written && !popped) begin
          queue_count[c]  <= queue_count[c] + 7'd1;
          queue_filled[c] <= 1'b1;
          queue_full[c]   <= queue_count[c] == 7'(MERGE_DEPTH - 1);
        end else if (popped && !written) begin
          queue_count[c]  <= queue_count[c] - 7'd1;
          queue_filled[c] <= queue_count[c] != 7'd1;
          queue_full[c]   <= 1'b0;
        end
        if (fetch && fetch_pick == 4'(c)) fetching[c] <= 1'b1;
        if (fetch_data && fetch_index_data == 4'(c)) begin
          fetching[c]   <= 1'b0;
          head_valid[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) fetch_index_q <= fetch_index;
    fetch_index_data <= fetch_index_q;
    if (fetch_data) begin
      head_time[fetch_index_data]     <= memory_data[83:36];
      head_epoch[fetch_index_data]    <= memory_data[35:34];
      head_fraction[fetch_index_data] <= memory_data[33:24];
    end
  end

  // Comparator tree, one register per level
  typedef struct packed {
    logic        valid;
    logic        unknown;
    logic [1:0]  newness;
    logic [47:0] time_value;
    logic [9:0]  fraction;
    logic [1:0]  epoch;
    logic [3:0]  channel;
  } node_t;

  function automatic node_t smaller(input node_t first, input node_t second);
    node_t chosen;

    if (!second.valid || (first.valid && {first.newness, first.time_value, first.fraction}
                                      <= {second.newness, second.time_value, second.fraction}))
      chosen = first;
    else
      chosen = second;
    chosen.unknown = first.unknown || second.unknown;
    return chosen;
  endfunction

  node_t [NUM_CHANNELS-1:0] leaf;
  node_t [7:0]              level_1;
  node_t [3:0]              level_2;
  node_t [1:0]              level_3;
  node_t                    root;

  always_ff @(posedge clk) begin
    // Newness is the inverse of the epoch age, so an older epoch compares smaller
    for (int c = 0; c < NUM_CHANNELS; c++)
      leaf[c] <= {head_valid[c], !head_valid[c] && queue_count[c] != '0, ~(timestamp_epoch - head_epoch[c]),
                  head_time[c], head_fraction[c], head_epoch[c], 4'(c)};
    for (int k = 0; k < 8; k++) level_1[k] <= smaller(leaf[2 * k], leaf[2 * k + 1]);
    for (int k = 0; k < 4; k++) level_2[k] <= smaller(level_1[2 * k], level_1[2 * k + 1]);
    for (int k = 0; k < 2; k++) level_3[k] <= smaller(level_2[2 * k], level_2[2 * k + 1]);
    root <= smaller(level_3[0], level_3[1]);
  end

  // Release, decided a cycle after the root so that the decision, the slot select and the
  // memory address do not share one cycle
  logic [47:0] hold_limit;
  logic        hold_reached, fault_q;
  logic [2:0]  settle;
  node_t       chosen;
  logic        releasable;

  always_ff @(posedge clk) begin
    hold_reached <= timestamp >= 48'(HOLD);
    hold_limit   <= timestamp - 48'(HOLD);
    fault_q      <= capture_fault;
    chosen       <= root;
    chosen_slot  <= head_slot[root.channel];
    releasable   <= root.valid && !root.unknown
                 && (root.newness != 2'b11 || fault_q || (hold_reached && root.time_value <= hold_limit));
  end

  typedef enum logic [1:0] {OUT_IDLE, OUT_WAIT, OUT_FIRST, OUT_SECOND} out_t;
  out_t        out_state;
  logic [63:0] second_word;

  // The flags of the chosen head are already folded into releasable
  logic unused;
  assign unused = ^{chosen.valid, chosen.unknown, chosen.newness};

  assign pop_index = chosen.channel;
  assign pop       = out_state == OUT_IDLE && settle == '0 && releasable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle      <= '0;
      out_state   <= OUT_IDLE;
      event_valid <= 1'b0;
      event_last  <= 1'b0;
      sent_count  <= '0;
    end else begin
      if (pop)                settle <= 3'd6;
      else if (settle != '0)  settle <= settle - 3'd1;
      case (out_state)
        // Word 0 waits a cycle so that word 1 is read by the time it is needed
        OUT_IDLE:
          if (pop) out_state <= OUT_WAIT;
        OUT_WAIT: begin
          out_state   <= OUT_FIRST;
          event_valid <= 1'b1;
          event_last  <= 1'b0;
        end
        OUT_FIRST:
          if (event_ready) begin
            out_state  <= OUT_SECOND;
            event_last <= 1'b1;
          end
        default:
          if (event_ready) begin
            out_state   <= OUT_IDLE;
            event_valid <= 1'b0;
            event_last  <= 1'b0;
            sent_count  <= sent_count + 32'd1;
          end
      endcase
    end
  end

  // Word 1 comes from the hit memory two cycles after the pop
  logic [63:0] read_word;

  assign read_word = hit_word1(memory_data[23:8], memory_data[7:0], 20'd0, 20'd0);

  always_ff @(posedge clk) begin
    if (pop) event_data <= hit_word0(chosen.time_value, chosen.epoch, chosen.fraction, chosen.channel);
    else if (out_state == OUT_FIRST && event_ready) event_data <= pop_data ? read_word : second_word;
    if (pop_data) second_word <= read_word;
  end

  // Idle once nothing is queued, in flight or on the stream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle <= 1'b0;
      full <= 1'b0;
    end else begin
      idle <= hit_valid == '0 && grant_b == '0 && grant_c == '0 && queue_count == '0
           && out_state == OUT_IDLE;
      full <= |queue_full;
    end
  end

endmodule

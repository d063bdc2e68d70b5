// Receive MAC front end in the RGMII receive clock domain.
// It strips preamble and SFD, checks the FCS and the length, and writes each frame into
// the receive FIFO as data bytes followed by one end marker that carries the verdict.
// The FCS is held back in a four-byte delay line, so it never reaches the FIFO. A frame
// the FIFO cannot take whole is cut short and its marker says so. A frame that starts while
// that marker still waits for room is not written at all, and frame_dropped counts it.
module eth_mac_rx
  import eth_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  output logic       fifo_valid,
  output logic [8:0] fifo_data,
  input  logic       fifo_ready,

  output logic       frame_dropped
);

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME, DROP} state_t;

  state_t      state;
  logic [7:0]  data_q;
  logic        valid_q, error_q;
  logic [31:0] crc;
  logic [10:0] length;
  logic [3:0][7:0] delay;
  logic        overflow, error_seen;
  logic [7:0]  verdict;
  logic        marker_pending, marker_blocked;

  // Input register
  always_ff @(posedge clk) begin
    data_q  <= rx_data;
    valid_q <= rx_valid;
    error_q <= rx_error;
  end

  // FIFO write
  logic push_data;

  assign push_data      = (state == FRAME) && valid_q && (length >= 11'd4) && !overflow;
  assign fifo_valid     = push_data || marker_pending;
  assign fifo_data      = marker_pending ? {1'b1, verdict} : {1'b0, delay[3]};
  assign marker_blocked = marker_pending && !fifo_ready;

  always_ff @(posedge clk) begin
    if (valid_q) delay <= {delay[2:0], data_q};
  end

  // Frame state. The line is followed while a marker waits for room, and a frame that
  // starts behind that marker is dropped whole and counted.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= WAIT_IDLE;
      crc            <= '1;
      length         <= '0;
      overflow       <= 1'b0;
      error_seen     <= 1'b0;
      verdict        <= '0;
      marker_pending <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      frame_dropped <= 1'b0;
      if (fifo_ready) marker_pending <= 1'b0;

      case (state)
        // A frame already running when reset ends is skipped whole
        WAIT_IDLE: if (!valid_q) state <= IDLE;

        IDLE: begin
          crc        <= '1;
          length     <= '0;
          overflow   <= 1'b0;
          error_seen <= 1'b0;
          if (valid_q) begin
            if (data_q == SFD_BYTE && marker_blocked) state <= DROP;
            else if (data_q == SFD_BYTE)              state <= FRAME;
            else if (data_q == PREAMBLE_BYTE)         state <= PREAMBLE;
            else                                      state <= WAIT_IDLE;
          end
          frame_dropped <= valid_q && (data_q == SFD_BYTE) && marker_blocked;
        end

        PREAMBLE: begin
          if (!valid_q)                                  state <= IDLE;
          else if (data_q == SFD_BYTE && marker_blocked) state <= DROP;
          else if (data_q == SFD_BYTE)                   state <= FRAME;
          else if (data_q != PREAMBLE_BYTE)              state <= WAIT_IDLE;
          frame_dropped <= valid_q && (data_q == SFD_BYTE) && marker_blocked;
        end

        FRAME: begin
          if (valid_q) begin
            crc <= crc32_step(crc, data_q);
            if (length != '1) length <= length + 1'b1;
            if (error_q) error_seen <= 1'b1;
            if (push_data && !fifo_ready) overflow <= 1'b1;
          end else begin
            verdict <= '0;
            verdict[MARK_CRC]      <= (crc != CRC_RESIDUE);
            verdict[MARK_OVERFLOW] <= overflow;
            verdict[MARK_LENGTH]   <= (length < 11'(MIN_FRAME + 4)) || (length > 11'(MAX_FRAME));
            verdict[MARK_ERROR]    <= error_seen;
            verdict[MARK_GOOD]     <= (crc == CRC_RESIDUE) && !overflow && !error_seen &&
                                      (length >= 11'(MIN_FRAME + 4)) && (length <= 11'(MAX_FRAME));
            marker_pending <= 1'b1;
            state          <= IDLE;
          end
        end

        DROP: if (!valid_q) state <= IDLE;

        default: state <= WAIT_IDLE;
      endcase
    end
  end

endmodule

// Role register block: the global registers and the read answer
//
// Requests arrive already registered from the boundary, and the block takes its own copy
// before decoding them, because the boundary registers also feed the channels' bus tree. The
// channel registers live in each channel's settings block, which answers a read three cycles
// after this block's copy, and the role gathers the channel words in groups of four beside the
// channels, so this block only merges the four groups with the global word. Every request is acknowledged six cycles after it arrives here.
module wave_regs
  import dgtz_pkg::*;
  import wave_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 bus_req,
  input  logic                                 bus_write,
  input  logic [REG_ADDR_BITS-1:0]             bus_addr,
  input  logic [REG_DATA_BITS-1:0]             bus_wdata,
  output logic                                 ack,
  output logic [REG_DATA_BITS-1:0]             rdata,

  input  logic [3:0]                           status,
  input  logic [31:0]                          events,
  input  logic [3:0][31:0]                     value_group,

  output logic [10:0]                          window_length,
  output logic [9:0]                           pretrigger,
  output logic [NUM_CHANNELS-1:0]              channel_mask
);

  // Global registers. Settings keep their values through a processing reset, so that
  // acquisition resumes with them after a clock-loss recovery; they start from the values
  // loaded with the configuration.
  /* verilator lint_off PROCASSINIT */
  logic [10:0]             window_setting     = WAVE_WINDOW_RESET;
  logic [9:0]              pretrigger_setting = WAVE_PRETRIGGER_RESET;
  logic [NUM_CHANNELS-1:0] mask_setting       = '1;
  /* verilator lint_on PROCASSINIT */

  // Request copy
  logic                     req, write;
  logic [REG_ADDR_BITS-1:0] addr;
  logic [REG_DATA_BITS-1:0] wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) req <= 1'b0;
    else     req <= bus_req;
  end

  always_ff @(posedge clk) begin
    write <= bus_write;
    addr  <= bus_addr;
    wdata <= bus_wdata;
  end

  assign window_length = window_setting;
  assign pretrigger    = pretrigger_setting;
  assign channel_mask  = mask_setting;

  always_ff @(posedge clk) begin
    if (req && write) begin
      case (addr)
        // Out-of-range lengths are clamped on write, so a read returns the value in use
        WAVE_WINDOW:
          window_setting <= (wdata == 0) ? 11'd1 : (wdata > MAX_WINDOW) ? 11'(MAX_WINDOW) : wdata[10:0];
        WAVE_PRETRIGGER:
          pretrigger_setting <= (wdata >= MAX_WINDOW) ? 10'(MAX_WINDOW - 1) : wdata[9:0];
        WAVE_MASK:
          mask_setting <= wdata[15:0];
        default: ;
      endcase
    end
  end

  // Global read, held until the next request
  logic        is_channel;
  logic [31:0] global_value;

  always_ff @(posedge clk) begin
    if (req) begin
      is_channel <= addr[15:8] == WAVE_CHANNEL[15:8];
      case (addr)
        WAVE_WINDOW:     global_value <= 32'(window_length);
        WAVE_PRETRIGGER: global_value <= 32'(pretrigger);
        WAVE_MASK:       global_value <= 32'(channel_mask);
        WAVE_STATUS:     global_value <= 32'(status);
        WAVE_EVENTS:     global_value <= events;
        default:         global_value <= '0;
      endcase
    end
  end

  // Answer: the channel groups merged with the global word
  logic [3:0] read_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_stage <= '0;
      ack        <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], req};
      ack        <= read_stage[3];
    end
  end

  always_ff @(posedge clk)
    rdata <= is_channel ? value_group[0] | value_group[1] | value_group[2] | value_group[3] : global_value;

endmodule

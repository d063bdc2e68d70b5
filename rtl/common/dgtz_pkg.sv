// Shared sizes, register map and data formats of the digitizer
package dgtz_pkg;

  // Sizes
  localparam int NUM_CHANNELS     = 16;
  localparam int LANES_PER_ADC    = 8;
  localparam int ADC_BITS         = 14;
  localparam int SAMPLE_BITS      = 16;
  localparam int RING_ADDR_BITS   = 12;
  localparam int RING_DEPTH       = 1 << RING_ADDR_BITS;
  localparam int INDEX_BITS       = 48;
  localparam int EPOCH_BITS       = 2;
  localparam int EVENT_BITS       = 64;
  localparam int REG_ADDR_BITS    = 16;
  localparam int REG_DATA_BITS    = 32;
  localparam int MAX_WINDOW       = 1024;

  // Role identifiers, read at PROC_ROLE_ID
  localparam logic [15:0] ROLE_ID_WAVEFORM = 16'h00A1;
  localparam logic [15:0] ROLE_ID_PULSE    = 16'h00B1;

  // Register regions (32-bit registers, word addresses)
  localparam logic [15:0] REG_CTRL_BASE    = 16'h0000;  // sys
  localparam logic [15:0] REG_CAPL_BASE    = 16'h1000;  // adc_l_clk
  localparam logic [15:0] REG_CAPR_BASE    = 16'h2000;  // adc_r_clk
  localparam logic [15:0] REG_PROC_BASE    = 16'h3000;  // proc, shell part
  localparam logic [15:0] REG_ROLE_BASE    = 16'h8000;  // proc, role window

  // Register bus response codes
  localparam logic [1:0] REG_OK            = 2'd0;
  localparam logic [1:0] REG_ERR_DECODE    = 2'd1;  // no register at that address
  localparam logic [1:0] REG_ERR_RESET     = 2'd2;  // target domain held in reset
  localparam logic [1:0] REG_ERR_TIMEOUT   = 2'd3;  // target clock did not answer

  // Control registers (sys)
  localparam logic [15:0] CTRL_ID          = 16'h0000;  // RO 0x4447545A
  localparam logic [15:0] CTRL_VERSION     = 16'h0001;  // RO
  localparam logic [15:0] CTRL_STATUS      = 16'h0002;  // RO, CTRL_STATUS_* bits
  localparam logic [15:0] CTRL_CONTROL     = 16'h0003;  // RW
  localparam logic [15:0] CTRL_RESET       = 16'h0004;  // W1P per-domain reset
  localparam logic [15:0] CTRL_FAULT_COUNT = 16'h0005;  // RO capture faults seen
  localparam logic [15:0] CTRL_LOSS_COUNT  = 16'h0006;  // RO confirmed clock losses
  localparam logic [15:0] CTRL_DRAIN_CUTS  = 16'h0007;  // RO drains ended by their time-out
  localparam logic [15:0] CTRL_FREQ_ADC_L  = 16'h0008;  // RO kHz
  localparam logic [15:0] CTRL_FREQ_ADC_R  = 16'h0009;  // RO kHz
  localparam logic [15:0] CTRL_FREQ_PROC   = 16'h000A;  // RO kHz
  localparam logic [15:0] CTRL_FREQ_RX     = 16'h000B;  // RO kHz
  localparam logic [15:0] CTRL_SPI_CONTROL = 16'h0010;  // [0] start, [1] ADC R, [31] busy
  localparam logic [15:0] CTRL_SPI_DATA    = 16'h0011;  // [23] read, [20:8] address, [7:0] data
  localparam logic [15:0] CTRL_ADC_CONTROL = 16'h0012;  // [0] ADC L reset, [1] ADC R reset, [2] power down
  localparam logic [15:0] CTRL_MONITOR     = 16'h0018;  // RO board monitor readings
  localparam logic [15:0] CTRL_NET_MAC_HI  = 16'h0020;
  localparam logic [15:0] CTRL_NET_MAC_LO  = 16'h0021;
  localparam logic [15:0] CTRL_NET_IP      = 16'h0022;
  localparam logic [15:0] CTRL_NET_PORTS   = 16'h0023;  // [31:16] data port, [15:0] register port
  localparam logic [15:0] CTRL_NET_TIMEOUT = 16'h0024;  // resend time-out, microseconds
  localparam logic [15:0] CTRL_NET_STATUS  = 16'h0025;  // RO network counters and flags
  localparam logic [15:0] CTRL_BUF_WRITE   = 16'h0040;  // RO committed stream offset, low 32 bits
  localparam logic [15:0] CTRL_BUF_SEND    = 16'h0041;  // RO send offset, low 32 bits
  localparam logic [15:0] CTRL_BUF_ACK     = 16'h0042;  // RO acknowledged offset, low 32 bits
  localparam logic [15:0] CTRL_BUF_EVENTS  = 16'h0043;  // RO committed events
  localparam logic [15:0] CTRL_BUF_RESENDS = 16'h0044;  // RO resend count

  // CTRL_STATUS bits
  localparam int CTRL_STATUS_SYS_LOCK      = 0;
  localparam int CTRL_STATUS_PROC_LOCK     = 1;
  localparam int CTRL_STATUS_ADC_L_CLOCK   = 2;
  localparam int CTRL_STATUS_ADC_R_CLOCK   = 3;
  localparam int CTRL_STATUS_CAPL_RESET    = 4;
  localparam int CTRL_STATUS_CAPR_RESET    = 5;
  localparam int CTRL_STATUS_PROC_RESET    = 6;
  localparam int CTRL_STATUS_CLOCK_LOSS    = 7;
  localparam int CTRL_STATUS_FALLBACK      = 8;

  // Capture registers (one block per ADC, offset from REG_CAPL_BASE or REG_CAPR_BASE)
  localparam logic [15:0] CAP_LANE_DELAY   = 16'h0000;  // +lane 0..8 (8 = frame), RW [6:0] tap
  localparam logic [15:0] CAP_LANE_STATUS  = 16'h0010;  // +lane, RO
  localparam logic [15:0] CAP_CONTROL      = 16'h0020;  // RW
  localparam logic [15:0] CAP_STATUS       = 16'h0021;  // RO
  localparam logic [15:0] CAP_ERRORS       = 16'h0022;  // RO

  // Processing shell registers (offset from REG_PROC_BASE)
  localparam logic [15:0] PROC_ROLE_ID     = 16'h0000;  // RO [15:0] role id, [23:16] trigger latency
  localparam logic [15:0] PROC_STATUS      = 16'h0001;  // RO
  localparam logic [15:0] PROC_ALIGN       = 16'h0002;  // RO alignment result
  localparam logic [15:0] PROC_CHANNEL     = 16'h0100;  // +16*channel, PROC_CH_*
  localparam logic [15:0] PROC_TRIGGER     = 16'h0200;  // PROC_TRG_*

  // Channel front end, offset from PROC_CHANNEL + 16*channel
  localparam logic [3:0] PROC_CH_GAIN      = 4'h0;  // u16, 0x4000 = 1.0
  localparam logic [3:0] PROC_CH_OFFSET    = 4'h1;  // s16 codes
  localparam logic [3:0] PROC_CH_THRESHOLD = 4'h2;  // u16
  localparam logic [3:0] PROC_CH_DISC      = 4'h3;  // [3:0] delay, [4] negative polarity
  localparam logic [3:0] PROC_CH_HITS      = 4'h4;  // RO hit count
  localparam logic [3:0] PROC_CH_OVERRANGE = 4'h5;  // RO overrange count

  // Trigger logic, offset from PROC_TRIGGER
  localparam logic [7:0] PROC_TRG_CONTROL  = 8'h00;
  localparam logic [7:0] PROC_TRG_MASK     = 8'h01;  // [15:0] discriminator channels
  localparam logic [7:0] PROC_TRG_COINC    = 8'h02;  // [4:0] multiplicity, [11:8] window
  localparam logic [7:0] PROC_TRG_ROLEMASK = 8'h03;  // [15:0] role trigger channels
  localparam logic [7:0] PROC_TRG_OUTMASK  = 8'h04;  // [15:0] trigger-out channels
  localparam logic [7:0] PROC_TRG_OUTWIDTH = 8'h05;  // [7:0] samples
  localparam logic [7:0] PROC_TRG_ACCEPTED = 8'h06;  // RO
  localparam logic [7:0] PROC_TRG_REFUSED  = 8'h07;  // RO
  localparam logic [7:0] PROC_TRG_DEAD     = 8'h08;  // RO dead samples
  localparam logic [7:0] PROC_TRG_TIME_LO  = 8'h09;  // RO timestamp low, latches high
  localparam logic [7:0] PROC_TRG_TIME_HI  = 8'h0A;  // RO latched [15:0], [17:16] epoch, [31] synced
  localparam logic [7:0] PROC_TRG_NUMBER   = 8'h0B;  // RO next trigger number
  localparam logic [7:0] PROC_TRG_CREDIT   = 8'h0C;  // RO free event buffers

  // PROC_TRG_CONTROL bits
  localparam int TRG_ENABLE          = 0;
  localparam int TRG_EXTERNAL        = 1;
  localparam int TRG_ROLE            = 2;
  localparam int TRG_SOFTWARE        = 3;  // write 1 to fire once
  localparam int TRG_SYNC_ENABLE     = 4;
  localparam int TRG_OUT_EXTERNAL    = 5;
  localparam int TRG_RUN             = 6;  // acquisition enable

  // Event flags, header word 0 [55:48] (image A) and hit flags (image B)
  localparam int FLAG_CLOCK_LOSS     = 0;
  localparam int FLAG_TRUNCATED      = 1;
  localparam int FLAG_RING_OVERWRITE = 2;
  localparam int FLAG_UNSYNCED       = 3;
  localparam int FLAG_ROLE_TRIGGER   = 4;
  localparam int FLAG_EXTERNAL       = 5;
  localparam int FLAG_SOFTWARE       = 6;
  localparam int FLAG_PILEUP         = 7;

  // Image A event words
  localparam logic [7:0] EVENT_MARKER   = 8'hE5;
  localparam logic [3:0] CHANNEL_MARKER = 4'hC;

  function automatic logic [63:0] event_word0(input logic [7:0] flags, input logic [15:0] mask,
                                              input logic [31:0] length);
    return {EVENT_MARKER, flags, mask, length};
  endfunction

  function automatic logic [63:0] event_word1(input logic [1:0] epoch, input logic [47:0] time_value);
    return {epoch, 14'd0, time_value};
  endfunction

  function automatic logic [63:0] event_word2(input logic [31:0] number, input logic [15:0] window,
                                              input logic [15:0] pretrigger);
    return {number, window, pretrigger};
  endfunction

  function automatic logic [63:0] channel_word(input logic [3:0] channel, input logic [7:0] flags,
                                               input logic [15:0] segments, input logic [31:0] length);
    return {CHANNEL_MARKER, channel, flags, segments, length};
  endfunction

  function automatic logic [63:0] segment_word(input logic [15:0] first, input logic [15:0] count);
    return {32'd0, first, count};
  endfunction

  // Image B hit, two words, word 0 first
  function automatic logic [63:0] hit_word0(input logic [47:0] time_value, input logic [1:0] epoch,
                                            input logic [9:0] fraction, input logic [3:0] channel);
    return {time_value, epoch, fraction, channel};
  endfunction

  function automatic logic [63:0] hit_word1(input logic [15:0] energy, input logic [7:0] flags,
                                            input logic [19:0] long_gate, input logic [19:0] short_gate);
    return {energy, flags, long_gate, short_gate};
  endfunction

  // Front end ring word
  function automatic logic [15:0] ring_word(input logic hit, input logic overrange,
                                            input logic [13:0] code);
    return {hit, overrange, code};
  endfunction

endpackage

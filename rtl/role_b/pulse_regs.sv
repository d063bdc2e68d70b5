// Role register block of the pulse processor
//
// Requests arrive registered from the boundary and every request is acknowledged four cycles
// later. Each channel keeps its settings and decodes its own block from a private copy of the
// address and write data, and only the addressed channel drives its read value onto an OR.
module pulse_regs
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 req,
  input  logic                                 write,
  input  logic [REG_ADDR_BITS-1:0]             addr,
  input  logic [REG_DATA_BITS-1:0]             wdata,
  output logic                                 ack,
  output logic [REG_DATA_BITS-1:0]             rdata,

  input  logic [31:0]                          sent_count,
  input  logic [NUM_CHANNELS-1:0][31:0]        hit_count,
  input  logic [NUM_CHANNELS-1:0][31:0]        pileup_count,
  input  logic [NUM_CHANNELS-1:0][31:0]        refused_count,

  output pulse_settings_t [NUM_CHANNELS-1:0]   settings
);

  logic       is_channel;
  logic [3:0] channel, offset;

  assign is_channel = addr[15:8] == PULSE_CHANNEL[15:8];
  assign channel    = addr[7:4];
  assign offset     = addr[3:0];

  // Global read
  logic        read_is_channel;
  logic [31:0] global_value;

  always_ff @(posedge clk) begin
    if (req) begin
      read_is_channel <= is_channel;
      global_value    <= addr == PULSE_HITS ? sent_count : 32'd0;
    end
  end

  logic [NUM_CHANNELS-1:0] write_channel;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_channel <= '0;
    else     write_channel <= (req && write && is_channel) ? NUM_CHANNELS'(1) << channel : '0;
  end

  // Channel blocks. Settings keep their values through a processing reset and take the reset
  // values of the register map only at configuration.
  logic [NUM_CHANNELS-1:0][31:0] channel_value;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    /* verilator lint_off PROCASSINIT */
    pulse_settings_t stored = PULSE_SETTINGS_RESET;
    /* verilator lint_on PROCASSINIT */

    logic [3:0]  write_offset, read_offset;
    logic [31:0] write_data;
    logic        read_here;

    assign settings[c] = stored;

    logic unused;
    assign unused = ^write_data[31:28];

    (* keep *)
    always_ff @(posedge clk) begin
      write_offset <= offset;
      write_data   <= wdata;
      if (req) begin
        read_here   <= is_channel && channel == 4'(c);
        read_offset <= offset;
      end
    end

    always_ff @(posedge clk) begin
      if (write_channel[c]) begin
        case (write_offset)
          PULSE_CONTROL: begin
            stored.enable   <= write_data[0];
            stored.negative <= write_data[1];
            stored.restorer <= write_data[2];
          end
          PULSE_BASELINE: begin
            stored.baseline_shift <= write_data[3:0];
            stored.baseline_hold  <= write_data[27:16];
          end
          PULSE_SHAPER: begin
            stored.rise <= write_data[9:0];
            stored.flat <= write_data[25:16];
          end
          PULSE_POLEZERO: begin
            stored.pz_multiplier <= write_data[16:0];
            stored.pz_shift      <= write_data[27:24];
          end
          PULSE_FAST: begin
            stored.fast_length  <= write_data[4:0];
            stored.cfd_delay    <= write_data[11:8];
            stored.cfd_fraction <= write_data[23:16];
          end
          PULSE_THRESHOLD: stored.threshold <= write_data[19:0];
          PULSE_ENERGY: begin
            stored.energy_delay          <= write_data[10:0];
            stored.energy_shift          <= write_data[21:16];
            stored.energy_baseline_shift <= write_data[27:24];
          end
          PULSE_GAIN: stored.energy_gain <= write_data[15:0];
          default: ;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!read_here) channel_value[c] <= '0;
      else begin
        case (read_offset)
          PULSE_CONTROL:    channel_value[c] <= {29'd0, stored.restorer, stored.negative, stored.enable};
          PULSE_BASELINE:   channel_value[c] <= {4'd0, stored.baseline_hold, 12'd0, stored.baseline_shift};
          PULSE_SHAPER:     channel_value[c] <= {6'd0, stored.flat, 6'd0, stored.rise};
          PULSE_POLEZERO:   channel_value[c] <= {4'd0, stored.pz_shift, 7'd0, stored.pz_multiplier};
          PULSE_FAST:       channel_value[c] <= {8'd0, stored.cfd_fraction, 4'd0, stored.cfd_delay,
                                                 3'd0, stored.fast_length};
          PULSE_THRESHOLD:  channel_value[c] <= {12'd0, stored.threshold};
          PULSE_ENERGY:     channel_value[c] <= {4'd0, stored.energy_baseline_shift, 2'd0, stored.energy_shift,
                                                 5'd0, stored.energy_delay};
          PULSE_GAIN:       channel_value[c] <= {16'd0, stored.energy_gain};
          PULSE_CH_HITS:    channel_value[c] <= hit_count[c];
          PULSE_CH_PILEUPS: channel_value[c] <= pileup_count[c];
          PULSE_CH_REFUSED: channel_value[c] <= refused_count[c];
          default:          channel_value[c] <= '0;
        endcase
      end
    end
  end

  // Read: the addressed register in every channel, then an OR of four groups of four
  logic [2:0]       read_stage;
  logic             group_is_channel;
  logic [31:0]      group_global;
  logic [3:0][31:0] group_value;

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
    for (int group = 0; group < 4; group++)
      group_value[group] <= channel_value[4 * group] | channel_value[4 * group + 1]
                          | channel_value[4 * group + 2] | channel_value[4 * group + 3];
    group_is_channel <= read_is_channel;
    group_global     <= global_value;

    rdata <= group_is_channel ? group_value[0] | group_value[1] | group_value[2] | group_value[3]
                              : group_global;
  end

endmodule

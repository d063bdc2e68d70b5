// Settings of one channel, kept beside its engine
//
// The register bus reaches each channel through bus registers of its own, and the channel
// decodes, writes and reads its registers there, so its engine and FIR use only local flops. The
// request arrives as a select that is set only for this channel's addresses. The decode is
// registered as one select bit per offset, so a write lands two cycles after the bus copy, and a
// read answers with the addressed register in the same cycle and with zero in every other
// channel. The FIR compare limit (threshold shifted left by the FIR shift, clamped to 36
// bits) is formed here one shift per cycle after each threshold or shift write.
module wave_settings
  import dgtz_pkg::*;
  import wave_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Register bus, from the bus register of the channel's group
  input  logic                     select,
  input  logic                     write,
  input  logic [3:0]               offset,
  input  logic [REG_DATA_BITS-1:0] wdata,
  output logic [REG_DATA_BITS-1:0] read_value,

  output logic                     zs_enable,
  output logic [13:0]              zs_baseline,
  output logic [13:0]              zs_threshold,
  output logic [3:0]               zs_lead,
  output logic [3:0]               zs_trail,
  output logic                     fir_enable,
  output logic [7:0][15:0]         fir_coeff,
  output logic [35:0]              fir_limit
);

  // Bus copy. The keep attribute stops synthesis from merging the 16 channels' copies, and with
  // them each channel's decode, back into one.
  logic                     bus_select, bus_write;
  logic [3:0]               bus_offset;
  logic [REG_DATA_BITS-1:0] bus_data;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) bus_select <= 1'b0;
    else     bus_select <= select;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bus_write  <= write;
    bus_offset <= offset;
    bus_data   <= wdata;
  end

  // Decode, one select bit per offset
  logic [15:0] write_select, read_select;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_select <= '0;
      read_select  <= '0;
    end else begin
      write_select <= (bus_select && bus_write) ? 16'(1) << bus_offset : '0;
      read_select  <= bus_select ? 16'(1) << bus_offset : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= bus_data;
  end

  // Settings keep their values through a processing reset, so that acquisition resumes with
  // them after a clock-loss recovery; they start from the values loaded with the configuration
  /* verilator lint_off PROCASSINIT */
  logic [7:0][15:0] coeff     = '0;
  logic             zs_on     = 1'b0;
  logic [3:0]       lead      = '0;
  logic [3:0]       trail     = '0;
  logic [13:0]      baseline  = '0;
  logic [13:0]      zs_limit  = '0;
  logic             fir_on    = 1'b0;
  logic [4:0]       shift     = '0;
  logic [31:0]      threshold = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (write_select[WAVE_ZS_CONTROL]) begin
      zs_on <= write_data[0];
      lead  <= write_data[11:8];
      trail <= write_data[15:12];
    end
    if (write_select[WAVE_ZS_BASELINE])   baseline  <= write_data[13:0];
    if (write_select[WAVE_ZS_THRESHOLD])  zs_limit  <= write_data[13:0];
    if (write_select[WAVE_FIR_CONTROL]) begin
      fir_on <= write_data[0];
      shift  <= write_data[12:8];
    end
    if (write_select[WAVE_FIR_THRESHOLD]) threshold <= write_data;
    for (int tap = 0; tap < 8; tap++)
      if (write_select[8 + tap]) coeff[tap] <= write_data[15:0];
  end

  assign fir_coeff    = coeff;
  assign zs_enable    = zs_on;
  assign zs_lead      = lead;
  assign zs_trail     = trail;
  assign zs_baseline  = baseline;
  assign zs_threshold = zs_limit;
  assign fir_enable   = fir_on;

  // Read, an AND-OR of the registers
  always_ff @(posedge clk) begin
    read_value <= ({32{read_select[WAVE_ZS_CONTROL]}}    & {16'd0, trail, lead, 7'd0, zs_on})
                | ({32{read_select[WAVE_ZS_BASELINE]}}   & 32'(baseline))
                | ({32{read_select[WAVE_ZS_THRESHOLD]}}  & 32'(zs_limit))
                | ({32{read_select[WAVE_FIR_CONTROL]}}   & {19'd0, shift, 7'd0, fir_on})
                | ({32{read_select[WAVE_FIR_THRESHOLD]}} & threshold)
                | ({32{read_select[8]}}  & 32'(coeff[0])) | ({32{read_select[9]}}  & 32'(coeff[1]))
                | ({32{read_select[10]}} & 32'(coeff[2])) | ({32{read_select[11]}} & 32'(coeff[3]))
                | ({32{read_select[12]}} & 32'(coeff[4])) | ({32{read_select[13]}} & 32'(coeff[5]))
                | ({32{read_select[14]}} & 32'(coeff[6])) | ({32{read_select[15]}} & 32'(coeff[7]));
  end

  // FIR compare limit. A threshold or shift write restarts it from the new values, and the limit
  // changes once, when the last shift is done. A shift that leaves the 36-bit range saturates,
  // and a saturated value stays saturated under further shifts.
  localparam logic [35:0] LIMIT_MAX = 36'h7_FFFF_FFFF;
  localparam logic [35:0] LIMIT_MIN = 36'h8_0000_0000;

  /* verilator lint_off PROCASSINIT */
  logic        limit_start = 1'b0;
  logic        scaling     = 1'b0;
  logic [4:0]  steps       = '0;
  logic [35:0] scaled      = '0;
  logic [35:0] limit       = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    limit_start <= write_select[WAVE_FIR_THRESHOLD] || write_select[WAVE_FIR_CONTROL];
    if (limit_start) begin
      scaled  <= 36'($signed(threshold));
      steps   <= shift;
      scaling <= 1'b1;
    end else if (scaling) begin
      if (steps == 5'd0) begin
        limit   <= scaled;
        scaling <= 1'b0;
      end else begin
        scaled <= (scaled[35] == scaled[34]) ? scaled << 1 : scaled[35] ? LIMIT_MIN : LIMIT_MAX;
        steps  <= steps - 5'd1;
      end
    end
  end

  assign fir_limit = limit;

  logic unused;
  assign unused = ^{read_select[7:6], read_select[3], write_select[7:6], write_select[3]};

endmodule

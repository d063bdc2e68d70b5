// Processing register block and the role's register window
//
// A request is captured, decoded in the next cycle, read out in three more and answered,
// so a local access is acknowledged five cycles after reg_req. A write takes effect in
// the cycle after decode. Requests at 0x8000 and above
// are passed to the role through registers both ways and answered when the role
// acknowledges, or with reg_err if it has not done so within 24 cycles.
module proc_regs
  import dgtz_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [NUM_CHANNELS-1:0]              channel_rst,

  // Register slave
  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [REG_ADDR_BITS-1:0]             reg_addr,
  input  logic [REG_DATA_BITS-1:0]             reg_wdata,
  output logic                                 reg_ack,
  output logic [REG_DATA_BITS-1:0]             reg_rdata,
  output logic                                 reg_err,

  // Role window, boundary registers both ways
  output logic                                 role_reg_req,
  output logic                                 role_reg_write,
  output logic [REG_ADDR_BITS-1:0]             role_reg_addr,
  output logic [REG_DATA_BITS-1:0]             role_reg_wdata,
  input  logic                                 role_reg_ack,
  input  logic [REG_DATA_BITS-1:0]             role_reg_rdata,

  // Channel settings
  output logic [NUM_CHANNELS-1:0][15:0]        gain,
  output logic [NUM_CHANNELS-1:0][15:0]        offset,
  output logic [NUM_CHANNELS-1:0][15:0]        threshold,
  output logic [NUM_CHANNELS-1:0][4:0]         disc,

  // Channel counts
  input  logic [NUM_CHANNELS-1:0]              count_valid,
  input  logic [NUM_CHANNELS-1:0]              count_hits,
  input  logic [NUM_CHANNELS-1:0]              count_overrange,

  // Trigger settings
  output logic [7:0]                           trigger_control,
  output logic                                 software,
  output logic [NUM_CHANNELS-1:0]              disc_mask,
  output logic [4:0]                           multiplicity,
  output logic [3:0]                           window,
  output logic [NUM_CHANNELS-1:0]              role_mask,
  output logic [NUM_CHANNELS-1:0]              out_mask,
  output logic [7:0]                           out_width,
  output logic                                 clear_accepted,
  output logic                                 clear_refused,
  output logic                                 clear_dead,

  // Status
  input  logic [15:0]                          role_id,
  input  logic [7:0]                           trigger_latency,
  input  logic [31:0]                          status,
  input  logic [31:0]                          align_status,
  input  logic [4:0]                           credit,
  input  logic                                 software_pending,
  input  logic [31:0]                          next_number,
  input  logic [31:0]                          accepted,
  input  logic [31:0]                          refused,
  input  logic [31:0]                          dead,
  input  logic [INDEX_BITS-1:0]                timestamp,
  input  logic [EPOCH_BITS-1:0]                epoch,
  input  logic                                 synced
);


  // Region decode of the incoming address, registered with it so that the write strobes
  // and the answer stages start from flops
  logic address_top, address_channel, address_trigger, address_known;

  always_comb begin
    address_top     = reg_addr[15:12] == REG_PROC_BASE[15:12] && reg_addr[11:8] == PROC_ROLE_ID[11:8];
    address_channel = reg_addr[15:12] == REG_PROC_BASE[15:12] && reg_addr[11:8] == PROC_CHANNEL[11:8];
    address_trigger = reg_addr[15:12] == REG_PROC_BASE[15:12] && reg_addr[11:8] == PROC_TRIGGER[11:8];
    address_known   = 1'b0;
    if (address_top)     address_known = reg_addr[7:0] <= PROC_ALIGN[7:0];
    if (address_channel) address_known = reg_addr[3:0] <= PROC_CH_OVERRANGE;
    if (address_trigger) address_known = reg_addr[7:0] <= PROC_TRG_CREDIT;
  end

  // Request capture
  logic                       request;
  logic                       request_write;
  logic [REG_ADDR_BITS-1:0]   request_addr;
  logic [REG_DATA_BITS-1:0]   request_data;
  logic                       in_channel, in_trigger, known;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= 1'b0;
    else     request <= reg_req;
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_data  <= reg_wdata;
      in_channel    <= address_channel;
      in_trigger    <= address_trigger;
      known         <= address_known;
    end
  end

  // Decode
  logic       in_role;
  logic [3:0] channel;
  logic [3:0] channel_register;
  logic [7:0] trigger_register;

  assign in_role          = request_addr[15];
  assign channel          = request_addr[7:4];
  assign channel_register = request_addr[3:0];
  assign trigger_register = request_addr[7:0];

  // Write strobes, registered so the decode does not reach the enables of every counter
  logic [NUM_CHANNELS-1:0] write_channel;
  logic [3:0]              write_register;
  logic                    write_trigger;
  logic [7:0]              write_trigger_register;
  logic [15:0]             write_data;
  logic                    write_software;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_channel <= '0;
      write_trigger <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++)
        write_channel[c] <= request && request_write && known && in_channel && channel == 4'(c);
      write_trigger <= request && request_write && known && in_trigger;
    end
  end

  always_ff @(posedge clk) begin
    write_register         <= channel_register;
    write_trigger_register <= trigger_register;
    write_data             <= request_data[15:0];
    write_software         <= request_data[TRG_SOFTWARE];
  end

  // Settings keep their values through a processing reset, so acquisition resumes with
  // them after a clock-loss recovery. They take the listed values at configuration.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]                    control_setting   = '0;
  logic [NUM_CHANNELS-1:0]       disc_mask_setting = '1;
  logic [4:0]                    multiplicity_setting = 5'd1;
  logic [3:0]                    window_setting    = '0;
  logic [NUM_CHANNELS-1:0]       role_mask_setting = '1;
  logic [NUM_CHANNELS-1:0]       out_mask_setting  = '1;
  logic [7:0]                    out_width_setting = 8'd4;
  /* verilator lint_on PROCASSINIT */

  // Channel settings, each channel's in a block of its own, so that the floorplan can put them
  // beside the front end they drive and only the write strobes cross to the capture band
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_setting
    /* verilator lint_off PROCASSINIT */
    logic [15:0] gain_value      = 16'h4000;
    logic [15:0] offset_value    = '0;
    logic [15:0] threshold_value = 16'h0100;
    logic [4:0]  disc_value      = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
      if (write_channel[c] && write_register == PROC_CH_GAIN)      gain_value      <= write_data;
      if (write_channel[c] && write_register == PROC_CH_OFFSET)    offset_value    <= write_data;
      if (write_channel[c] && write_register == PROC_CH_THRESHOLD) threshold_value <= write_data;
      if (write_channel[c] && write_register == PROC_CH_DISC)      disc_value      <= write_data[4:0];
    end

    assign gain[c]      = gain_value;
    assign offset[c]    = offset_value;
    assign threshold[c] = threshold_value;
    assign disc[c]      = disc_value;
  end

  always_ff @(posedge clk) begin
    if (write_trigger) begin
      case (write_trigger_register)
        PROC_TRG_CONTROL:  control_setting   <= {1'b0, write_data[6:4], 1'b0, write_data[2:0]};
        PROC_TRG_MASK:     disc_mask_setting <= write_data;
        PROC_TRG_COINC: begin
          multiplicity_setting <= write_data[4:0];
          window_setting       <= write_data[11:8];
        end
        PROC_TRG_ROLEMASK: role_mask_setting <= write_data;
        PROC_TRG_OUTMASK:  out_mask_setting  <= write_data;
        PROC_TRG_OUTWIDTH: out_width_setting <= write_data[7:0];
        default: ;
      endcase
    end
  end

  assign trigger_control = control_setting;
  assign disc_mask       = disc_mask_setting;
  assign multiplicity    = multiplicity_setting;
  assign window          = window_setting;
  assign role_mask       = role_mask_setting;
  assign out_mask        = out_mask_setting;
  assign out_width       = out_width_setting;

  // Counters, cleared by reset. Each channel's pair sits beside its front end and takes that
  // front end's reset and sample valid.
  logic [NUM_CHANNELS-1:0][31:0] hits, overranges;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_count
    logic [31:0] hit_count, overrange_count;

    always_ff @(posedge clk or posedge channel_rst[c]) begin
      if (channel_rst[c]) begin
        hit_count       <= '0;
        overrange_count <= '0;
      end else begin
        if (write_channel[c] && write_register == PROC_CH_HITS)
          hit_count <= '0;
        else if (count_valid[c] && count_hits[c])
          hit_count <= hit_count + 32'd1;

        if (write_channel[c] && write_register == PROC_CH_OVERRANGE)
          overrange_count <= '0;
        else if (count_valid[c] && count_overrange[c])
          overrange_count <= overrange_count + 32'd1;
      end
    end

    assign hits[c]       = hit_count;
    assign overranges[c] = overrange_count;
  end

  // One-shot strobes, cleared by reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      software       <= 1'b0;
      clear_accepted <= 1'b0;
      clear_refused  <= 1'b0;
      clear_dead     <= 1'b0;
    end else begin
      software       <= write_trigger && write_trigger_register == PROC_TRG_CONTROL && write_software;
      clear_accepted <= write_trigger && write_trigger_register == PROC_TRG_ACCEPTED;
      clear_refused  <= write_trigger && write_trigger_register == PROC_TRG_REFUSED;
      clear_dead     <= write_trigger && write_trigger_register == PROC_TRG_DEAD;
    end
  end

  // Read data. Each channel keeps its own copy of the request's channel and register
  // fields and registers its selected word in its own block, so a group is one OR of
  // registered words and synthesis has no select to share between channels.
  logic [NUM_CHANNELS-1:0][31:0] channel_read;
  logic [3:0][31:0]              group_read;
  logic [31:0] trigger_read, top_read;
  logic [31:0] time_high;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_read
    logic        read_here;
    logic [3:0]  read_register;
    logic [31:0] word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reg_req) begin
        read_here     <= reg_addr[15:12] == REG_PROC_BASE[15:12] && reg_addr[11:8] == PROC_CHANNEL[11:8]
                         && reg_addr[7:4] == 4'(c);
        read_register <= reg_addr[3:0];
      end
    end

    always_ff @(posedge clk) begin
      word <= '0;
      if (read_here) begin
        case (read_register)
          PROC_CH_GAIN:      word <= {16'd0, gain[c]};
          PROC_CH_OFFSET:    word <= {16'd0, offset[c]};
          PROC_CH_THRESHOLD: word <= {16'd0, threshold[c]};
          PROC_CH_DISC:      word <= {27'd0, disc[c]};
          PROC_CH_HITS:      word <= hits[c];
          default:           word <= overranges[c];
        endcase
      end
    end

    assign channel_read[c] = word;
  end

  // Groups of four, named apart so that each is placed beside its channels
  for (genvar group = 0; group < 4; group++) begin : g_read_group
    logic [31:0] value;

    always_ff @(posedge clk)
      value <= channel_read[4 * group] | channel_read[4 * group + 1]
             | channel_read[4 * group + 2] | channel_read[4 * group + 3];

    assign group_read[group] = value;
  end

  // Trigger and top selects, registered with the decode
  logic [12:0] trigger_select;
  logic [1:0]  top_register;
  logic        select_time_low;

  always_ff @(posedge clk) begin
    for (int r = 0; r <= 12; r++)
      trigger_select[r] <= trigger_register == 8'(r);
    top_register    <= request_addr[1:0];
    select_time_low <= request && !request_write && in_trigger && trigger_register == PROC_TRG_TIME_LO;
  end

  // Trigger and top words
  logic [31:0] control_read;

  always_comb begin
    control_read               = {24'd0, trigger_control};
    control_read[TRG_SOFTWARE] = software_pending;
  end

  always_ff @(posedge clk) begin
    trigger_read <= ({32{trigger_select[PROC_TRG_CONTROL[3:0]]}}  & control_read)
                  | ({32{trigger_select[PROC_TRG_MASK[3:0]]}}     & {16'd0, disc_mask})
                  | ({32{trigger_select[PROC_TRG_COINC[3:0]]}}    & {20'd0, window, 3'd0, multiplicity})
                  | ({32{trigger_select[PROC_TRG_ROLEMASK[3:0]]}} & {16'd0, role_mask})
                  | ({32{trigger_select[PROC_TRG_OUTMASK[3:0]]}}  & {16'd0, out_mask})
                  | ({32{trigger_select[PROC_TRG_OUTWIDTH[3:0]]}} & {24'd0, out_width})
                  | ({32{trigger_select[PROC_TRG_ACCEPTED[3:0]]}} & accepted)
                  | ({32{trigger_select[PROC_TRG_REFUSED[3:0]]}}  & refused)
                  | ({32{trigger_select[PROC_TRG_DEAD[3:0]]}}     & dead)
                  | ({32{trigger_select[PROC_TRG_TIME_LO[3:0]]}}  & timestamp[31:0])
                  | ({32{trigger_select[PROC_TRG_TIME_HI[3:0]]}}  & time_high)
                  | ({32{trigger_select[PROC_TRG_NUMBER[3:0]]}}   & next_number)
                  | ({32{trigger_select[PROC_TRG_CREDIT[3:0]]}}   & {27'd0, credit});
  end

  always_ff @(posedge clk) begin
    case (top_register)
      2'd0:    top_read <= {8'd0, trigger_latency, role_id};
      2'd1:    top_read <= status;
      default: top_read <= align_status;
    endcase
  end

  // Reading the low timestamp word latches the high word at the same edge
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      time_high <= '0;
    else if (select_time_low)
      time_high <= {synced, 13'd0, epoch, timestamp[47:32]};
  end

  // Local answer three cycles after decode, once the channel, trigger and top words
  // have each passed a register of their own
  logic                       select, gather, answer;
  logic                       select_error, select_channel, select_trigger, select_write;
  logic                       gather_error, gather_channel, gather_trigger, gather_write;
  logic                       answer_error;
  logic [REG_DATA_BITS-1:0]   answer_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select       <= 1'b0;
      gather       <= 1'b0;
      answer       <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      select       <= request && !in_role;
      gather       <= select;
      answer       <= gather;
      answer_error <= gather_error;
    end
  end

  always_ff @(posedge clk) begin
    select_error   <= !known;
    select_channel <= in_channel;
    select_trigger <= in_trigger;
    select_write   <= request_write;
    gather_error   <= select_error;
    gather_channel <= select_channel;
    gather_trigger <= select_trigger;
    gather_write   <= select_write;
  end

  always_ff @(posedge clk) begin
    if (gather_write || gather_error) answer_data <= '0;
    else if (gather_trigger)          answer_data <= trigger_read;
    else if (!gather_channel)         answer_data <= top_read;
    else                              answer_data <= group_read[0] | group_read[1] | group_read[2] | group_read[3];
  end

  // Role window. The time-out flag rises 21 cycles after role_reg_req, so the answer
  // logic sees one registered bit instead of the count compare. The pending flag starts
  // from role_reg_req a cycle later, not from the same decode, because two flops loading one
  // LUT output let the packer pair either of them with that LUT, and it picked another one in
  // each image, which the shared shell placement cannot hold.
  logic       role_pending, role_answer, role_expired;
  logic [6:0] role_wait;
  logic       role_ack_seen;
  logic [REG_DATA_BITS-1:0] role_data_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) role_ack_seen <= 1'b0;
    else     role_ack_seen <= role_reg_ack;
  end

  always_ff @(posedge clk) begin
    role_data_seen <= role_reg_rdata;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      role_reg_req <= 1'b0;
      role_pending <= 1'b0;
      role_wait    <= '0;
      role_expired <= 1'b0;
    end else begin
      role_reg_req <= request && in_role;
      if (role_reg_req) begin
        role_pending <= 1'b1;
        role_wait    <= '0;
        role_expired <= 1'b0;
      end else if (role_answer) begin
        role_pending <= 1'b0;
      end else if (role_pending) begin
        role_wait    <= role_wait + 7'd1;
        role_expired <= role_wait == 7'd19;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && in_role) begin
      role_reg_write <= request_write;
      role_reg_addr  <= request_addr;
      role_reg_wdata <= request_data;
    end
  end

  assign role_answer = role_pending && (role_ack_seen || role_expired);

  // Answer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= answer || role_answer;
      reg_err <= answer ? answer_error : (role_answer && !role_ack_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (answer)           reg_rdata <= answer_data;
    else if (role_answer) reg_rdata <= role_ack_seen ? role_data_seen : '0;
  end

endmodule

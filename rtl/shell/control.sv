// System-domain control unit: register router, ADC set-up, monitoring and domain resets
//
// Host accesses to the CTRL region run through a short pipeline: the held address is
// decoded to one bit per register, the read data is gathered per group of registers and
// the answer is picked from the groups and the bridges, four cycles after reg_req.
// The capture and processing regions go through one reg_bridge each, so their answers
// come back from the target clock or as an immediate error while that domain is held.
// Every domain reset is asserted asynchronously from the sequencer's hold and released
// on the domain's own clock, and the clock monitor, SPI, MDIO and I2C masters run
// beside the register file.
module control
  import dgtz_pkg::*;
#(
  parameter int          CLOCK_STEADY_CYCLES = 125_000,
  parameter int          FREQ_WINDOW_CYCLES  = 125_000,
  parameter int          RESET_HOLD_CYCLES   = 64,
  parameter int          BRIDGE_TIMEOUT      = 512,
  parameter int          SPI_HALF_PERIOD     = 8,
  parameter logic [47:0] DEFAULT_MAC         = 48'h02_44_47_54_5A_00,
  parameter logic [31:0] DEFAULT_IP          = {8'd192, 8'd168, 8'd1, 8'd10},
  parameter logic [15:0] DEFAULT_REG_PORT    = 16'd5000,
  parameter logic [15:0] DEFAULT_DATA_PORT   = 16'd5001,
  parameter logic [31:0] DEFAULT_RESEND_US   = 32'd1000
) (
  input  logic                     clk,
  input  logic                     rst,

  // Host register bus
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,
  output logic [1:0]               reg_status,

  // Capture L
  input  logic                     capl_clk,
  output logic                     capl_rst,
  output logic                     capl_reg_req,
  output logic                     capl_reg_write,
  output logic [REG_ADDR_BITS-1:0] capl_reg_addr,
  output logic [REG_DATA_BITS-1:0] capl_reg_wdata,
  input  logic                     capl_reg_ack,
  input  logic [REG_DATA_BITS-1:0] capl_reg_rdata,
  input  logic                     capl_reg_err,
  output logic                     capl_align_request,
  input  logic                     capl_aligned,
  input  logic                     capl_align_error,

  // Capture R
  input  logic                     capr_clk,
  output logic                     capr_rst,
  output logic                     capr_reg_req,
  output logic                     capr_reg_write,
  output logic [REG_ADDR_BITS-1:0] capr_reg_addr,
  output logic [REG_DATA_BITS-1:0] capr_reg_wdata,
  input  logic                     capr_reg_ack,
  input  logic [REG_DATA_BITS-1:0] capr_reg_rdata,
  input  logic                     capr_reg_err,
  output logic                     capr_align_request,
  input  logic                     capr_aligned,
  input  logic                     capr_align_error,

  // Processing
  input  logic                     proc_clk,
  output logic                     proc_rst,
  output logic                     proc_reg_req,
  output logic                     proc_reg_write,
  output logic [REG_ADDR_BITS-1:0] proc_reg_addr,
  output logic [REG_DATA_BITS-1:0] proc_reg_wdata,
  input  logic                     proc_reg_ack,
  input  logic [REG_DATA_BITS-1:0] proc_reg_rdata,
  input  logic                     proc_reg_err,
  input  logic                     samples_aligned,
  input  logic                     capture_fault,
  input  logic                     proc_idle,
  input  logic                     event_fifo_empty,
  output logic                     proc_trigger_hold,

  // Clocks
  input  logic                     proc_locked,
  input  logic                     sys_locked,
  output logic                     proc_fallback,
  input  logic                     proc_on_fallback,
  input  logic                     rx_clk,

  // Event buffer manager
  output logic                     proc_in_reset,
  output logic                     clock_loss,

  // ADC set-up pins
  output logic                     adc_l_spi_csn,
  output logic                     adc_l_spi_sclk,
  output logic                     adc_l_spi_sdio_out,
  output logic                     adc_l_spi_sdio_oe,
  input  logic                     adc_l_spi_sdio_in,
  output logic                     adc_l_reset,
  output logic                     adc_l_powerdown,
  output logic                     adc_r_spi_csn,
  output logic                     adc_r_spi_sclk,
  output logic                     adc_r_spi_sdio_out,
  output logic                     adc_r_spi_sdio_oe,
  input  logic                     adc_r_spi_sdio_in,
  output logic                     adc_r_reset,
  output logic                     adc_r_powerdown,

  // PHY management, board monitor, indicators
  output logic                     phy_resetn,
  output logic                     phy_mdc,
  output logic                     phy_mdio_out,
  output logic                     phy_mdio_oe,
  input  logic                     phy_mdio_in,
  output logic                     monitor_scl_oe,
  input  logic                     monitor_scl_in,
  output logic                     monitor_sda_oe,
  input  logic                     monitor_sda_in,
  output logic [3:0]               leds,

  // Network settings and status
  output logic [47:0]              net_mac,
  output logic [31:0]              net_ip,
  output logic [15:0]              net_reg_port,
  output logic [15:0]              net_data_port,
  output logic [31:0]              resend_timeout_us,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              net_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              buf_write,
  input  logic [31:0]              buf_send,
  input  logic [31:0]              buf_ack,
  input  logic [31:0]              buf_events,
  input  logic [31:0]              buf_resends
);

  // Host request, registered once so that the address decode and the read multiplexer start
  // from flops inside this unit and not from the network unit across the device
  logic                     request, request_write;
  logic [REG_ADDR_BITS-1:0] request_addr;
  logic [REG_DATA_BITS-1:0] request_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= 1'b0;
    else     request <= reg_req;
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_data  <= reg_wdata;
  end


  localparam logic [31:0] ID_VALUE      = 32'h4447_545A;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0001;

  // Levels from other domains
  logic capl_aligned_s, capl_error_s, capr_aligned_s, capr_error_s;
  logic samples_aligned_s, capture_fault_s, proc_idle_s, proc_locked_s, sys_locked_s;

  sync_bit #(.WIDTH(2)) u_capl_sync (.clk(clk), .rst(rst), .d({capl_aligned, capl_align_error}), .q({capl_aligned_s, capl_error_s}));
  sync_bit #(.WIDTH(2)) u_capr_sync (.clk(clk), .rst(rst), .d({capr_aligned, capr_align_error}), .q({capr_aligned_s, capr_error_s}));
  sync_bit #(.WIDTH(3)) u_proc_sync (.clk(clk), .rst(rst), .d({samples_aligned, capture_fault, proc_idle}),
                                     .q({samples_aligned_s, capture_fault_s, proc_idle_s}));
  sync_bit #(.WIDTH(2)) u_lock_sync (.clk(clk), .rst(rst), .d({proc_locked, sys_locked}), .q({proc_locked_s, sys_locked_s}));

  // Clock monitor: capture L, capture R, processing, RGMII receive
  logic [3:0]       clock_present;
  logic [3:0][15:0] clock_toggles;
  logic             tick;

  clock_monitor #(
    .CLOCKS        (4),
    .WINDOW_CYCLES (FREQ_WINDOW_CYCLES),
    .DIVIDE_LOG2   (3),
    .COUNT_BITS    (16)
  ) u_clock_monitor (
    .clk           (clk),
    .rst           (rst),
    .monitored_clk ({rx_clk, proc_clk, capr_clk, capl_clk}),
    .present       (clock_present),
    .toggles       (clock_toggles),
    .tick          (tick)
  );

  // Sequencer
  logic       hold_capl, hold_capr, hold_proc, drain_proc;
  logic       capl_in_reset, capr_in_reset, proc_reset_seen;
  logic [2:0] host_reset, bridge_settled;
  logic       seq_spi_request, seq_spi_start, seq_spi_side;
  logic [23:0] seq_spi_command;
  logic       spi_busy, spi_done, spi_go;
  logic       fault_counted, loss_counted, drain_cut, align_failed, sequencer_running;
  logic [3:0] sequencer_step;
  logic       sequencer_in_reset, sequencer_loss;

  reset_sequencer #(
    .CLOCK_STEADY_CYCLES (CLOCK_STEADY_CYCLES),
    .RESET_HOLD_CYCLES   (RESET_HOLD_CYCLES)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .tick               (tick),
    .capl_present       (clock_present[0]),
    .capr_present       (clock_present[1]),
    .proc_present       (clock_present[2]),
    .proc_locked        (proc_locked_s),
    .proc_on_fallback   (proc_on_fallback),
    .capl_in_reset      (capl_in_reset),
    .capr_in_reset      (capr_in_reset),
    .proc_reset_seen    (proc_reset_seen),
    .capl_aligned       (capl_aligned_s),
    .capl_align_error   (capl_error_s),
    .capr_aligned       (capr_aligned_s),
    .capr_align_error   (capr_error_s),
    .samples_aligned    (samples_aligned_s),
    .capture_fault      (capture_fault_s),
    .proc_idle          (proc_idle_s),
    .event_fifo_empty   (event_fifo_empty),
    .host_reset         (host_reset),
    .bridge_settled     (bridge_settled),
    .hold_capl          (hold_capl),
    .hold_capr          (hold_capr),
    .hold_proc          (hold_proc),
    .drain_proc         (drain_proc),
    .proc_in_reset      (sequencer_in_reset),
    .clock_loss         (sequencer_loss),
    .proc_fallback      (proc_fallback),
    .capl_align_request (capl_align_request),
    .capr_align_request (capr_align_request),
    .spi_request        (seq_spi_request),
    .spi_start          (seq_spi_start),
    .spi_side           (seq_spi_side),
    .spi_command        (seq_spi_command),
    .spi_busy           (spi_busy || spi_go),
    .spi_done           (spi_done),
    .fault_counted      (fault_counted),
    .loss_counted       (loss_counted),
    .drain_cut          (drain_cut),
    .align_failed       (align_failed),
    .running            (sequencer_running),
    .step               (sequencer_step)
  );

  // Flags for the event buffer, registered on their way out. They reach its port's wide fan-out
  // through one LUT, and the route from the sequencer took most of a system cycle in the full
  // device. They now rise in the cycle in which the held domain's reset is asserted.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      proc_in_reset <= 1'b1;
      clock_loss    <= 1'b0;
    end else begin
      proc_in_reset <= sequencer_in_reset;
      clock_loss    <= sequencer_loss;
    end
  end

  // Domain resets: asserted from a copy of each hold, released on the domain's own clock
  logic [2:0] hold_reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hold_reset <= '1;
    else     hold_reset <= {hold_proc, hold_capr, hold_capl};
  end

  reset_sync u_capl_reset (.clk(capl_clk), .rst_in(hold_reset[0]), .rst_out(capl_rst));
  reset_sync u_capr_reset (.clk(capr_clk), .rst_in(hold_reset[1]), .rst_out(capr_rst));
  reset_sync u_proc_reset (.clk(proc_clk), .rst_in(hold_reset[2]), .rst_out(proc_rst));

  sync_bit #(.WIDTH(3)) u_reset_seen (.clk(clk), .rst(rst), .d({proc_rst, capr_rst, capl_rst}),
                                      .q({proc_reset_seen, capr_in_reset, capl_in_reset}));

  // Register router
  logic                     local_select, capl_select, capr_select, proc_select;
  logic [2:0]               bridge_ack;
  logic [2:0][REG_DATA_BITS-1:0] bridge_rdata;
  logic [2:0][1:0]          bridge_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]               capture_held;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capl_select  = request_addr[15:12] == REG_CAPL_BASE[15:12];
  assign capr_select  = request_addr[15:12] == REG_CAPR_BASE[15:12];
  assign proc_select  = request_addr[15:12] == REG_PROC_BASE[15:12] || request_addr[15];
  assign local_select = !capl_select && !capr_select && !proc_select;

  reg_bridge #(.TIMEOUT_CYCLES(BRIDGE_TIMEOUT)) u_capl_bridge (
    .clk            (clk),
    .rst            (rst),
    .domain_hold    (hold_capl),
    .req            (request && capl_select),
    .write          (request_write),
    .addr           ({4'h0, request_addr[11:0]}),
    .wdata          (request_data),
    .ack            (bridge_ack[0]),
    .rdata          (bridge_rdata[0]),
    .status         (bridge_status[0]),
    .settled        (bridge_settled[0]),
    .target_clk     (capl_clk),
    .target_held    (capture_held[0]),
    .target_req     (capl_reg_req),
    .target_write   (capl_reg_write),
    .target_addr    (capl_reg_addr),
    .target_wdata   (capl_reg_wdata),
    .target_ack     (capl_reg_ack),
    .target_rdata   (capl_reg_rdata),
    .target_err     (capl_reg_err)
  );

  reg_bridge #(.TIMEOUT_CYCLES(BRIDGE_TIMEOUT)) u_capr_bridge (
    .clk            (clk),
    .rst            (rst),
    .domain_hold    (hold_capr),
    .req            (request && capr_select),
    .write          (request_write),
    .addr           ({4'h0, request_addr[11:0]}),
    .wdata          (request_data),
    .ack            (bridge_ack[1]),
    .rdata          (bridge_rdata[1]),
    .status         (bridge_status[1]),
    .settled        (bridge_settled[1]),
    .target_clk     (capr_clk),
    .target_held    (capture_held[1]),
    .target_req     (capr_reg_req),
    .target_write   (capr_reg_write),
    .target_addr    (capr_reg_addr),
    .target_wdata   (capr_reg_wdata),
    .target_ack     (capr_reg_ack),
    .target_rdata   (capr_reg_rdata),
    .target_err     (capr_reg_err)
  );

  // The processing bridge is held through a host reset's drain too, and its target-side reset,
  // already on proc_clk, tells the trigger logic to refuse triggers meanwhile
  reg_bridge #(.TIMEOUT_CYCLES(BRIDGE_TIMEOUT)) u_proc_bridge (
    .clk            (clk),
    .rst            (rst),
    .domain_hold    (hold_proc || drain_proc),
    .req            (request && proc_select),
    .write          (request_write),
    .addr           (request_addr),
    .wdata          (request_data),
    .ack            (bridge_ack[2]),
    .rdata          (bridge_rdata[2]),
    .status         (bridge_status[2]),
    .settled        (bridge_settled[2]),
    .target_clk     (proc_clk),
    .target_held    (proc_trigger_hold),
    .target_req     (proc_reg_req),
    .target_write   (proc_reg_write),
    .target_addr    (proc_reg_addr),
    .target_wdata   (proc_reg_wdata),
    .target_ack     (proc_reg_ack),
    .target_rdata   (proc_reg_rdata),
    .target_err     (proc_reg_err)
  );

  // SPI master, sequencer first, a host transfer waits for its turn. The chosen start is
  // registered before the master, and the sequencer counts it as busy meanwhile.
  logic        host_spi_pending, host_spi_running, host_spi_go, host_spi_side;
  logic        spi_go_side;
  logic [23:0] spi_data, spi_go_command;
  logic [7:0]  spi_read_data;
  logic [1:0]  spi_csn, spi_sclk, spi_sdio_out, spi_sdio_oe;

  assign host_spi_go = host_spi_pending && !host_spi_running && !seq_spi_request && !spi_busy && !seq_spi_start
                       && !spi_go;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) spi_go <= 1'b0;
    else     spi_go <= seq_spi_start || host_spi_go;
  end

  always_ff @(posedge clk) begin
    spi_go_side    <= seq_spi_start ? seq_spi_side : host_spi_side;
    spi_go_command <= seq_spi_start ? seq_spi_command : spi_data;
  end

  adc_spi #(.HALF_PERIOD(SPI_HALF_PERIOD)) u_adc_spi (
    .clk       (clk),
    .rst       (rst),
    .start     (spi_go),
    .side      (spi_go_side),
    .command   (spi_go_command),
    .busy      (spi_busy),
    .done      (spi_done),
    .read_data (spi_read_data),
    .csn       (spi_csn),
    .sclk      (spi_sclk),
    .sdio_out  (spi_sdio_out),
    .sdio_oe   (spi_sdio_oe),
    .sdio_in   ({adc_r_spi_sdio_in, adc_l_spi_sdio_in})
  );

  assign {adc_r_spi_csn, adc_l_spi_csn}           = spi_csn;
  assign {adc_r_spi_sclk, adc_l_spi_sclk}         = spi_sclk;
  assign {adc_r_spi_sdio_out, adc_l_spi_sdio_out} = spi_sdio_out;
  assign {adc_r_spi_sdio_oe, adc_l_spi_sdio_oe}   = spi_sdio_oe;

  // PHY reset and MDIO
  logic [31:0] control_word;
  logic        link_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] phy_status_word;
  /* verilator lint_on UNUSEDSIGNAL */

  mdio_master u_mdio (
    .clk         (clk),
    .rst         (rst),
    .tick        (tick),
    .hold_reset  (control_word[8]),
    .phy_resetn  (phy_resetn),
    .mdc         (phy_mdc),
    .mdio_out    (phy_mdio_out),
    .mdio_oe     (phy_mdio_oe),
    .mdio_in     (phy_mdio_in),
    .link_up     (link_up),
    .status_word (phy_status_word)
  );

  // Board monitor
  logic [15:0] monitor_reading;
  logic        monitor_valid, monitor_error;

  monitor_i2c u_monitor (
    .clk     (clk),
    .rst     (rst),
    .tick    (tick),
    .scl_oe  (monitor_scl_oe),
    .scl_in  (monitor_scl_in),
    .sda_oe  (monitor_sda_oe),
    .sda_in  (monitor_sda_in),
    .reading (monitor_reading),
    .valid   (monitor_valid),
    .error   (monitor_error)
  );

  // Local registers
  logic [15:0] fault_count, loss_count, cut_count;
  logic [2:0]  adc_control;
  logic [31:0] status_word;

  // Bits 8 to 0 in the order of the package's CTRL_STATUS_* positions
  assign status_word = {10'd0, clock_present[3:2], sequencer_step, link_up, sequencer_running, align_failed,
                        capture_fault_s, samples_aligned_s, capr_aligned_s, capl_aligned_s,
                        proc_on_fallback, clock_loss, proc_reset_seen, capr_in_reset, capl_in_reset,
                        clock_present[1:0], proc_locked_s, sys_locked_s};

  // Frequencies in kHz at the default window: four clock cycles per level change
  logic [31:0] freq_capl, freq_capr, freq_proc, freq_rx;

  assign freq_capl = {14'd0, clock_toggles[0], 2'd0};
  assign freq_capr = {14'd0, clock_toggles[1], 2'd0};
  assign freq_proc = {14'd0, clock_toggles[2], 2'd0};
  assign freq_rx   = {14'd0, clock_toggles[3], 2'd0};

  // Register numbers, in four read groups of eight
  localparam int GROUPS    = 4;
  localparam int REGISTERS = 8 * GROUPS;

  localparam int R_ID          = 0;
  localparam int R_VERSION     = 1;
  localparam int R_STATUS      = 2;
  localparam int R_CONTROL     = 3;
  localparam int R_RESET       = 4;
  localparam int R_FAULT_COUNT = 5;
  localparam int R_LOSS_COUNT  = 6;
  localparam int R_DRAIN_CUTS  = 7;
  localparam int R_FREQ_ADC_L  = 8;
  localparam int R_FREQ_ADC_R  = 9;
  localparam int R_FREQ_PROC   = 10;
  localparam int R_FREQ_RX     = 11;
  localparam int R_SPI_CONTROL = 12;
  localparam int R_SPI_DATA    = 13;
  localparam int R_ADC_CONTROL = 14;
  localparam int R_MONITOR     = 15;
  localparam int R_NET_MAC_HI  = 16;
  localparam int R_NET_MAC_LO  = 17;
  localparam int R_NET_IP      = 18;
  localparam int R_NET_PORTS   = 19;
  localparam int R_NET_TIMEOUT = 20;
  localparam int R_NET_STATUS  = 21;
  localparam int R_BUF_WRITE   = 24;
  localparam int R_BUF_SEND    = 25;
  localparam int R_BUF_ACK     = 26;
  localparam int R_BUF_EVENTS  = 27;
  localparam int R_BUF_RESENDS = 28;

  logic [31:0] mac_high, mac_low;

  assign mac_high = {16'd0, net_mac[47:32]};
  assign mac_low  = net_mac[31:0];

  logic [REGISTERS-1:0][REG_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value                = '0;
    read_value[R_ID]          = ID_VALUE;
    read_value[R_VERSION]     = VERSION_VALUE;
    read_value[R_STATUS]      = status_word;
    read_value[R_CONTROL]     = control_word;
    read_value[R_FAULT_COUNT] = {16'd0, fault_count};
    read_value[R_LOSS_COUNT]  = {16'd0, loss_count};
    read_value[R_DRAIN_CUTS]  = {16'd0, cut_count};
    read_value[R_FREQ_ADC_L]  = freq_capl;
    read_value[R_FREQ_ADC_R]  = freq_capr;
    read_value[R_FREQ_PROC]   = freq_proc;
    read_value[R_FREQ_RX]     = freq_rx;
    read_value[R_SPI_CONTROL] = {host_spi_pending, 29'd0, host_spi_side, 1'b0};
    read_value[R_SPI_DATA]    = {8'd0, spi_data};
    read_value[R_ADC_CONTROL] = {29'd0, adc_control};
    read_value[R_MONITOR]     = {14'd0, monitor_error, monitor_valid, monitor_reading};
    read_value[R_NET_MAC_HI]  = mac_high;
    read_value[R_NET_MAC_LO]  = mac_low;
    read_value[R_NET_IP]      = net_ip;
    read_value[R_NET_PORTS]   = {net_data_port, net_reg_port};
    read_value[R_NET_TIMEOUT] = resend_timeout_us;
    read_value[R_NET_STATUS]  = net_status;
    read_value[R_BUF_WRITE]   = buf_write;
    read_value[R_BUF_SEND]    = buf_send;
    read_value[R_BUF_ACK]     = buf_ack;
    read_value[R_BUF_EVENTS]  = buf_events;
    read_value[R_BUF_RESENDS] = buf_resends;
  end

  // Decode stage: one bit per register from the held address
  logic [REGISTERS-1:0]     selected;
  logic                     decoded, decoded_write;
  logic [REG_DATA_BITS-1:0] decoded_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      selected      <= '0;
      decoded       <= 1'b0;
      decoded_write <= 1'b0;
    end else begin
      selected      <= '0;
      decoded       <= request && local_select;
      decoded_write <= request && local_select && request_write;
      if (request && local_select) begin
        case (request_addr)
          CTRL_ID:          selected[R_ID]          <= 1'b1;
          CTRL_VERSION:     selected[R_VERSION]     <= 1'b1;
          CTRL_STATUS:      selected[R_STATUS]      <= 1'b1;
          CTRL_CONTROL:     selected[R_CONTROL]     <= 1'b1;
          CTRL_RESET:       selected[R_RESET]       <= 1'b1;
          CTRL_FAULT_COUNT: selected[R_FAULT_COUNT] <= 1'b1;
          CTRL_LOSS_COUNT:  selected[R_LOSS_COUNT]  <= 1'b1;
          CTRL_DRAIN_CUTS:  selected[R_DRAIN_CUTS]  <= 1'b1;
          CTRL_FREQ_ADC_L:  selected[R_FREQ_ADC_L]  <= 1'b1;
          CTRL_FREQ_ADC_R:  selected[R_FREQ_ADC_R]  <= 1'b1;
          CTRL_FREQ_PROC:   selected[R_FREQ_PROC]   <= 1'b1;
          CTRL_FREQ_RX:     selected[R_FREQ_RX]     <= 1'b1;
          CTRL_SPI_CONTROL: selected[R_SPI_CONTROL] <= 1'b1;
          CTRL_SPI_DATA:    selected[R_SPI_DATA]    <= 1'b1;
          CTRL_ADC_CONTROL: selected[R_ADC_CONTROL] <= 1'b1;
          CTRL_MONITOR:     selected[R_MONITOR]     <= 1'b1;
          CTRL_NET_MAC_HI:  selected[R_NET_MAC_HI]  <= 1'b1;
          CTRL_NET_MAC_LO:  selected[R_NET_MAC_LO]  <= 1'b1;
          CTRL_NET_IP:      selected[R_NET_IP]      <= 1'b1;
          CTRL_NET_PORTS:   selected[R_NET_PORTS]   <= 1'b1;
          CTRL_NET_TIMEOUT: selected[R_NET_TIMEOUT] <= 1'b1;
          CTRL_NET_STATUS:  selected[R_NET_STATUS]  <= 1'b1;
          CTRL_BUF_WRITE:   selected[R_BUF_WRITE]   <= 1'b1;
          CTRL_BUF_SEND:    selected[R_BUF_SEND]    <= 1'b1;
          CTRL_BUF_ACK:     selected[R_BUF_ACK]     <= 1'b1;
          CTRL_BUF_EVENTS:  selected[R_BUF_EVENTS]  <= 1'b1;
          CTRL_BUF_RESENDS: selected[R_BUF_RESENDS] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    decoded_data <= request_data;
  end

  // Group stage: read data per group, taken in the cycle of the write, so a write reads the
  // value before it. At most one bit of selected is set, so each group is an AND-OR of its eight
  // registers rather than a priority chain.
  logic [GROUPS-1:0][REG_DATA_BITS-1:0] group_data, group_next;
  logic                                 local_answer, local_known;

  always_comb begin
    group_next = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int r = 0; r < 8; r++)
        group_next[g] = group_next[g] | ({REG_DATA_BITS{selected[8 * g + r]}} & read_value[8 * g + r]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_data   <= '0;
      local_answer <= 1'b0;
      local_known  <= 1'b0;
    end else begin
      group_data   <= group_next;
      local_answer <= decoded;
      local_known  <= |selected;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control_word      <= '0;
      adc_control       <= '0;
      spi_data          <= '0;
      host_spi_side     <= 1'b0;
      host_spi_pending  <= 1'b0;
      host_spi_running  <= 1'b0;
      host_reset        <= '0;
      net_mac           <= DEFAULT_MAC;
      net_ip            <= DEFAULT_IP;
      net_reg_port      <= DEFAULT_REG_PORT;
      net_data_port     <= DEFAULT_DATA_PORT;
      resend_timeout_us <= DEFAULT_RESEND_US;
      fault_count       <= '0;
      loss_count        <= '0;
      cut_count         <= '0;
    end else begin
      host_reset <= '0;

      // A PHY reset request lasts one cycle; the MDIO master then holds the PHY in reset for
      // its fixed time. A held bit would cut the host off until a system reset.
      control_word[8] <= 1'b0;

      // Counters are read-only, so a host write never meets an increment
      if (fault_counted) fault_count <= fault_count + 1'b1;
      if (loss_counted)  loss_count  <= loss_count + 1'b1;
      if (drain_cut)     cut_count   <= cut_count + 1'b1;

      // Host SPI transfer: queued by the start bit, read data lands in SPI_DATA[7:0]
      if (host_spi_go) host_spi_running <= 1'b1;
      if (host_spi_running && spi_done) begin
        host_spi_running <= 1'b0;
        host_spi_pending <= 1'b0;
        if (spi_data[23]) spi_data[7:0] <= spi_read_data;
      end

      if (decoded_write) begin
        if (selected[R_CONTROL])     control_word <= {23'd0, decoded_data[8], 3'd0, decoded_data[4:0]};
        if (selected[R_RESET])       host_reset   <= decoded_data[2:0];
        if (selected[R_ADC_CONTROL]) adc_control  <= decoded_data[2:0];
        if (selected[R_SPI_CONTROL] && !host_spi_pending) begin
          host_spi_side    <= decoded_data[1];
          host_spi_pending <= decoded_data[0];
        end
        if (selected[R_SPI_DATA] && !host_spi_pending) spi_data <= decoded_data[23:0];
        if (selected[R_NET_MAC_HI])  net_mac[47:32]    <= decoded_data[15:0];
        if (selected[R_NET_MAC_LO])  net_mac[31:0]     <= decoded_data;
        if (selected[R_NET_IP])      net_ip            <= decoded_data;
        if (selected[R_NET_PORTS])   {net_data_port, net_reg_port} <= decoded_data;
        if (selected[R_NET_TIMEOUT]) resend_timeout_us <= decoded_data;
      end
    end
  end

  assign adc_l_reset     = adc_control[0];
  assign adc_r_reset     = adc_control[1];
  assign adc_l_powerdown = adc_control[2];
  assign adc_r_powerdown = adc_control[2];

  // Answer stage: the groups and the bridges. One access is open at a time, and each source
  // reads zero outside its own answer, so the data is their OR. Data and status are valid with
  // reg_ack only.
  logic [REG_DATA_BITS-1:0] answer_data;
  logic [1:0]               answer_status;

  always_comb begin
    answer_data   = '0;
    answer_status = (local_answer && !local_known) ? REG_ERR_DECODE : REG_OK;
    for (int g = 0; g < GROUPS; g++) answer_data = answer_data | group_data[g];
    for (int i = 0; i < 3; i++) begin
      answer_data = answer_data | bridge_rdata[i];
      if (bridge_ack[i]) answer_status = answer_status | bridge_status[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= REG_OK;
    end else begin
      reg_ack    <= local_answer || bridge_ack != '0;
      reg_rdata  <= answer_data;
      reg_status <= answer_status;
    end
  end

  // Indicators: heartbeat, running, recovery, samples aligned, or the host's values
  logic [8:0] heartbeat;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)       heartbeat <= '0;
    else if (tick) heartbeat <= heartbeat + 1'b1;
  end

  assign leds = control_word[4] ? control_word[3:0]
                                : {samples_aligned_s, clock_loss, sequencer_running, heartbeat[8]};

endmodule

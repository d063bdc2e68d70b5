// Digitizer top level: pins, clocks, shell units and the role
//
// The shell is identical in both images. The role is the module dgtz_role, taken from
// rtl/role_a or rtl/role_b by the build's file list. Every signal across the role
// boundary is registered on both sides, so no shell cell is ever packed with a role cell.
module dgtz_top
  import dgtz_pkg::*;
#(
  parameter int CLOCK_STEADY_CYCLES = 125_000
) (
  // ADC L, bank 6. Its frame clock drives only the processing PLL.
  input  logic        adc_l_dco,
  input  logic        adc_l_fco,
  input  logic [7:0]  adc_l_data,
  // ADC R, bank 3
  input  logic        adc_r_dco,
  input  logic        adc_r_fco,
  input  logic [7:0]  adc_r_data,
  // ADC set-up, banks 7 and 2
  output logic        adc_l_spi_csn,
  output logic        adc_l_spi_sclk,
  inout  wire         adc_l_spi_sdio,
  output logic        adc_l_reset,
  output logic        adc_l_powerdown,
  output logic        adc_r_spi_csn,
  output logic        adc_r_spi_sclk,
  inout  wire         adc_r_spi_sdio,
  output logic        adc_r_reset,
  output logic        adc_r_powerdown,
  // Trigger pairs, bank 7
  input  logic        trigger_in,
  input  logic        sync_in,
  output logic        trigger_out,
  // Oscillator, bank 1
  input  logic        clk25,
  // SDRAM, banks 0 and 1
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_csn,
  output logic        sdram_rasn,
  output logic        sdram_casn,
  output logic        sdram_wen,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  // RGMII and PHY management, banks 0 and 1
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_resetn,
  // Board monitor and indicators, bank 4
  inout  wire         monitor_scl,
  inout  wire         monitor_sda,
  output logic [3:0]  leds
);

  // Clocks and power-up reset
  logic sys_clk, sys_clk_shift, sdram_clock, sys_rst;
  logic proc_clk, phase_clk;
  logic sys_locked, proc_locked, proc_fallback, proc_on_fallback;

  clock_reset u_clock_reset (
    .clk25            (clk25),
    .frame_clock      (adc_l_fco),
    .proc_fallback    (proc_fallback),
    .sys_clk          (sys_clk),
    .sys_clk_shift    (sys_clk_shift),
    .sdram_clock      (sdram_clock),
    .sys_rst          (sys_rst),
    .proc_clk         (proc_clk),
    .phase_clk        (phase_clk),
    .sys_locked       (sys_locked),
    .proc_locked      (proc_locked),
    .proc_on_fallback (proc_on_fallback)
  );

  // System reset copies, one per unit. The single synchronizer output loads every system
  // flop's LSR from one corner, and the router left its far branches 10 ns long, so each
  // unit takes its own registered copy. Every copy releases on the same edge. The last copy
  // gates the event buffer's event_ready alone, because its unit copy reached the port's
  // wide fan-out through that LUT after a route shared with every LSR of the unit.
  localparam int SYS_UNITS = 6;
  logic [SYS_UNITS-1:0] sys_unit_rst;

  for (genvar unit = 0; unit < SYS_UNITS; unit++) begin : g_sys_reset
    logic copy;

    (* keep *)
    always_ff @(posedge sys_clk or posedge sys_rst) begin
      if (sys_rst) copy <= 1'b1;
      else         copy <= sys_rst;
    end

    assign sys_unit_rst[unit] = copy;
  end

  // Domain resets, from the control unit
  logic capl_clk, capr_clk, rx_clk;
  logic capl_rst, capr_rst, proc_rst;

  // ADC capture
  logic                                 capl_align_request, capr_align_request;
  logic                                 capl_aligned, capl_align_error, capr_aligned, capr_align_error;
  logic                                 capl_frame_valid, capr_frame_valid;
  logic [LANES_PER_ADC-1:0][ADC_BITS-1:0] capl_frame_data, capr_frame_data;
  logic [4:0]                           capl_bit_offset, capr_bit_offset;
  logic                                 capl_toggle, capr_toggle;
  logic                                 capl_reg_req, capl_reg_write, capl_reg_ack, capl_reg_err;
  logic                                 capr_reg_req, capr_reg_write, capr_reg_ack, capr_reg_err;
  logic [REG_ADDR_BITS-1:0]             capl_reg_addr, capr_reg_addr;
  logic [REG_DATA_BITS-1:0]             capl_reg_wdata, capl_reg_rdata, capr_reg_wdata, capr_reg_rdata;

  // ADC L frames from its lanes alone, as its frame clock pin feeds the PLL
  adc_capture #(.SIDE(0), .FRAME_LANES(0)) u_capture_l (
    .dco           (adc_l_dco),
    .fco           (1'b0),
    .lanes         (adc_l_data),
    .capture_clk   (capl_clk),
    .rst           (capl_rst),
    .align_request (capl_align_request),
    .aligned       (capl_aligned),
    .align_error   (capl_align_error),
    .frame_valid   (capl_frame_valid),
    .frame_data    (capl_frame_data),
    .bit_offset    (capl_bit_offset),
    .clock_toggle  (capl_toggle),
    .reg_req       (capl_reg_req),
    .reg_write     (capl_reg_write),
    .reg_addr      (capl_reg_addr),
    .reg_wdata     (capl_reg_wdata),
    .reg_ack       (capl_reg_ack),
    .reg_rdata     (capl_reg_rdata),
    .reg_err       (capl_reg_err)
  );

  adc_capture #(.SIDE(1), .FRAME_LANES(1)) u_capture_r (
    .dco           (adc_r_dco),
    .fco           (adc_r_fco),
    .lanes         (adc_r_data),
    .capture_clk   (capr_clk),
    .rst           (capr_rst),
    .align_request (capr_align_request),
    .aligned       (capr_aligned),
    .align_error   (capr_align_error),
    .frame_valid   (capr_frame_valid),
    .frame_data    (capr_frame_data),
    .bit_offset    (capr_bit_offset),
    .clock_toggle  (capr_toggle),
    .reg_req       (capr_reg_req),
    .reg_write     (capr_reg_write),
    .reg_addr      (capr_reg_addr),
    .reg_wdata     (capr_reg_wdata),
    .reg_ack       (capr_reg_ack),
    .reg_rdata     (capr_reg_rdata),
    .reg_err       (capr_reg_err)
  );

  // Sample alignment into the processing time base
  logic                                  sample_strobe, capture_fault, samples_aligned;
  logic [INDEX_BITS-1:0]                 sample_index, restart_index;
  logic [NUM_CHANNELS-1:0][ADC_BITS-1:0] sample_codes;
  logic [31:0]                           align_status;

  sample_align u_align (
    .capl_clk        (capl_clk),
    .capl_rst        (capl_rst),
    .capl_aligned    (capl_aligned),
    .capl_frame_valid(capl_frame_valid),
    .capl_frame_data (capl_frame_data),
    .capl_bit_offset (capl_bit_offset),
    .capl_toggle     (capl_toggle),
    .capr_clk        (capr_clk),
    .capr_rst        (capr_rst),
    .capr_aligned    (capr_aligned),
    .capr_frame_valid(capr_frame_valid),
    .capr_frame_data (capr_frame_data),
    .capr_bit_offset (capr_bit_offset),
    .capr_toggle     (capr_toggle),
    .clk             (proc_clk),
    .rst             (proc_rst),
    .phase_clk       (phase_clk),
    .sample_strobe   (sample_strobe),
    .sample_index    (sample_index),
    .sample_codes    (sample_codes),
    .capture_fault   (capture_fault),
    .restart_index   (restart_index),
    .samples_aligned (samples_aligned),
    .align_status    (align_status)
  );

  // Trigger pins: first and last flops sit in their I/O cells
  logic [1:0] trigger_in_ddr, sync_in_ddr, trigger_out_ddr;

  IDDRX1F u_trigger_in_iddr (.D(trigger_in), .SCLK(proc_clk), .RST(1'b0), .Q0(trigger_in_ddr[0]), .Q1(trigger_in_ddr[1]));
  IDDRX1F u_sync_in_iddr    (.D(sync_in),    .SCLK(proc_clk), .RST(1'b0), .Q0(sync_in_ddr[0]),    .Q1(sync_in_ddr[1]));
  ODDRX1F u_trigger_out_oddr(.D0(trigger_out_ddr[0]), .D1(trigger_out_ddr[1]), .SCLK(proc_clk), .RST(1'b0), .Q(trigger_out));

  // Processing shell and role boundary
  logic                                  proc_reg_req, proc_reg_write, proc_reg_ack, proc_reg_err;
  logic [REG_ADDR_BITS-1:0]              proc_reg_addr;
  logic [REG_DATA_BITS-1:0]              proc_reg_wdata, proc_reg_rdata;
  logic                                  proc_idle, proc_trigger_hold, image_b;
  logic [EVENT_BITS-1:0]                 shell_event_data;
  logic                                  shell_event_valid, shell_event_last, shell_event_ready;

  logic                                  role_sample_strobe, role_timestamp_synced, role_capture_fault;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] role_sample;
  logic [NUM_CHANNELS-1:0][1:0]          role_sample_flags;
  logic [INDEX_BITS-1:0]                 role_sample_index, role_timestamp, role_restart_index;
  logic [EPOCH_BITS-1:0]                 role_timestamp_epoch;
  logic                                  role_trigger_valid;
  logic [INDEX_BITS-1:0]                 role_trigger_index, role_trigger_time;
  logic [EPOCH_BITS-1:0]                 role_trigger_epoch;
  logic [31:0]                           role_trigger_number;
  logic [7:0]                            role_trigger_flags;
  logic [NUM_CHANNELS-1:0][RING_ADDR_BITS-1:0] role_ring_addr;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]    role_ring_data;
  logic [NUM_CHANNELS-1:0]               role_trigger;
  logic                                  role_busy, role_buffer_free, role_idle;
  logic [3:0]                            role_buffer_count;
  logic [7:0]                            role_trigger_latency;
  logic [15:0]                           role_id;
  logic [EVENT_BITS-1:0]                 role_event_data;
  logic                                  role_event_valid, role_event_last, role_event_ready;
  logic                                  role_reg_req, role_reg_write, role_reg_ack;
  logic [REG_ADDR_BITS-1:0]              role_reg_addr;
  logic [REG_DATA_BITS-1:0]              role_reg_wdata, role_reg_rdata;

  proc_shell u_proc (
    .clk                   (proc_clk),
    .rst                   (proc_rst),
    .sample_strobe         (sample_strobe),
    .sample_index          (sample_index),
    .sample_codes          (sample_codes),
    .capture_fault         (capture_fault),
    .restart_index         (restart_index),
    .samples_aligned       (samples_aligned),
    .align_status          (align_status),
    .trigger_in_ddr        (trigger_in_ddr),
    .sync_in_ddr           (sync_in_ddr),
    .trigger_out_ddr       (trigger_out_ddr),
    .trigger_hold          (proc_trigger_hold),
    .image_b               (image_b),
    .reg_req               (proc_reg_req),
    .reg_write             (proc_reg_write),
    .reg_addr              (proc_reg_addr),
    .reg_wdata             (proc_reg_wdata),
    .reg_ack               (proc_reg_ack),
    .reg_rdata             (proc_reg_rdata),
    .reg_err               (proc_reg_err),
    .proc_idle             (proc_idle),
    .event_data            (shell_event_data),
    .event_valid           (shell_event_valid),
    .event_last            (shell_event_last),
    .event_ready           (shell_event_ready),
    .role_sample_strobe    (role_sample_strobe),
    .role_sample           (role_sample),
    .role_sample_flags     (role_sample_flags),
    .role_sample_index     (role_sample_index),
    .role_timestamp        (role_timestamp),
    .role_timestamp_epoch  (role_timestamp_epoch),
    .role_timestamp_synced (role_timestamp_synced),
    .role_restart_index    (role_restart_index),
    .role_capture_fault    (role_capture_fault),
    .role_trigger_valid    (role_trigger_valid),
    .role_trigger_index    (role_trigger_index),
    .role_trigger_time     (role_trigger_time),
    .role_trigger_epoch    (role_trigger_epoch),
    .role_trigger_number   (role_trigger_number),
    .role_trigger_flags    (role_trigger_flags),
    .role_ring_addr        (role_ring_addr),
    .role_ring_data        (role_ring_data),
    .role_trigger          (role_trigger),
    .role_busy             (role_busy),
    .role_buffer_count     (role_buffer_count),
    .role_buffer_free      (role_buffer_free),
    .role_trigger_latency  (role_trigger_latency),
    .role_id               (role_id),
    .role_idle             (role_idle),
    .role_event_data       (role_event_data),
    .role_event_valid      (role_event_valid),
    .role_event_last       (role_event_last),
    .role_event_ready      (role_event_ready),
    .role_reg_req          (role_reg_req),
    .role_reg_write        (role_reg_write),
    .role_reg_addr         (role_reg_addr),
    .role_reg_wdata        (role_reg_wdata),
    .role_reg_ack          (role_reg_ack),
    .role_reg_rdata        (role_reg_rdata)
  );

  dgtz_role u_role (
    .clk               (proc_clk),
    .rst               (proc_rst),
    .sample_strobe     (role_sample_strobe),
    .sample            (role_sample),
    .sample_flags      (role_sample_flags),
    .sample_index      (role_sample_index),
    .timestamp         (role_timestamp),
    .timestamp_epoch   (role_timestamp_epoch),
    .timestamp_synced  (role_timestamp_synced),
    .restart_index     (role_restart_index),
    .capture_fault     (role_capture_fault),
    .trigger_valid     (role_trigger_valid),
    .trigger_index     (role_trigger_index),
    .trigger_time      (role_trigger_time),
    .trigger_epoch     (role_trigger_epoch),
    .trigger_number    (role_trigger_number),
    .trigger_flags     (role_trigger_flags),
    .ring_addr         (role_ring_addr),
    .ring_data         (role_ring_data),
    .role_trigger      (role_trigger),
    .role_busy         (role_busy),
    .buffer_count      (role_buffer_count),
    .buffer_free       (role_buffer_free),
    .trigger_latency   (role_trigger_latency),
    .role_id           (role_id),
    .role_idle         (role_idle),
    .event_data        (role_event_data),
    .event_valid       (role_event_valid),
    .event_last        (role_event_last),
    .event_ready       (role_event_ready),
    .reg_req           (role_reg_req),
    .reg_write         (role_reg_write),
    .reg_addr          (role_reg_addr),
    .reg_wdata         (role_reg_wdata),
    .reg_ack           (role_reg_ack),
    .reg_rdata         (role_reg_rdata)
  );

  // Event FIFO, processing to system domain
  logic [EVENT_BITS-1:0] fifo_event_data;
  logic                  fifo_event_valid, fifo_event_last, fifo_event_ready;
  logic                  event_fifo_empty, proc_in_reset, clock_loss;

  event_fifo u_event_fifo (
    .wr_clk   (proc_clk),
    .wr_rst   (proc_rst),
    .wr_data  (shell_event_data),
    .wr_last  (shell_event_last),
    .wr_valid (shell_event_valid),
    .wr_ready (shell_event_ready),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_unit_rst[0]),
    .rd_data  (fifo_event_data),
    .rd_last  (fifo_event_last),
    .rd_valid (fifo_event_valid),
    .rd_ready (fifo_event_ready),
    .rd_empty (event_fifo_empty)
  );

  // Event buffer manager and SDRAM
  logic                  mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [23:0]           mem_cmd_addr;
  logic [9:0]            mem_cmd_words;
  logic [31:0]           mem_wr_data;
  logic                  mem_wr_ready;
  logic [31:0]           mem_rd_data;
  logic                  mem_rd_valid;

  logic                  send_valid, send_ready;
  logic [63:0]           send_offset;
  logic [7:0]            send_words;
  logic [EVENT_BITS-1:0] send_data;
  logic                  send_data_valid, send_data_last, send_data_ready;
  logic                  ack_valid;
  logic [63:0]           ack_offset;
  logic [31:0]           resend_timeout_us;
  logic [31:0]           buf_write, buf_send, buf_ack, buf_events, buf_resends;

  event_buffer u_event_buffer (
    .clk              (sys_clk),
    .rst              (sys_unit_rst[1]),
    .port_rst         (sys_unit_rst[5]),
    .event_data       (fifo_event_data),
    .event_last       (fifo_event_last),
    .event_valid      (fifo_event_valid),
    .event_ready      (fifo_event_ready),
    .proc_in_reset    (proc_in_reset),
    .clock_loss       (clock_loss),
    .image_b          (image_b),
    .mem_cmd_valid    (mem_cmd_valid),
    .mem_cmd_ready    (mem_cmd_ready),
    .mem_cmd_write    (mem_cmd_write),
    .mem_cmd_addr     (mem_cmd_addr),
    .mem_cmd_words    (mem_cmd_words),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_ready     (mem_wr_ready),
    .mem_rd_data      (mem_rd_data),
    .mem_rd_valid     (mem_rd_valid),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_offset      (send_offset),
    .send_words       (send_words),
    .send_data        (send_data),
    .send_data_valid  (send_data_valid),
    .send_data_last   (send_data_last),
    .send_data_ready  (send_data_ready),
    .ack_valid        (ack_valid),
    .ack_offset       (ack_offset),
    .resend_timeout_us(resend_timeout_us),
    .status_write     (buf_write),
    .status_send      (buf_send),
    .status_ack       (buf_ack),
    .status_events    (buf_events),
    .status_resends   (buf_resends)
  );

  sdram_ctrl u_sdram (
    .clk           (sys_clk),
    .rst           (sys_unit_rst[2]),
    .sdram_clock   (sdram_clock),
    .cmd_valid     (mem_cmd_valid),
    .cmd_ready     (mem_cmd_ready),
    .cmd_write     (mem_cmd_write),
    .cmd_addr      (mem_cmd_addr),
    .cmd_words     (mem_cmd_words),
    .wr_data       (mem_wr_data),
    .wr_ready      (mem_wr_ready),
    .rd_data       (mem_rd_data),
    .rd_valid      (mem_rd_valid),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_csn     (sdram_csn),
    .sdram_rasn    (sdram_rasn),
    .sdram_casn    (sdram_casn),
    .sdram_wen     (sdram_wen),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // Gigabit Ethernet, UDP, register server and packetizer
  logic                      host_reg_req, host_reg_write, host_reg_ack;
  logic [REG_ADDR_BITS-1:0]  host_reg_addr;
  logic [REG_DATA_BITS-1:0]  host_reg_wdata, host_reg_rdata;
  logic [1:0]                host_reg_status;
  logic [47:0]               net_mac;
  logic [31:0]               net_ip;
  logic [15:0]               net_reg_port, net_data_port;
  logic [31:0]               net_status;

  eth_subsystem u_eth (
    .clk              (sys_clk),
    .clk_shift        (sys_clk_shift),
    .rst              (sys_unit_rst[3]),
    .rx_clk           (rx_clk),
    .rgmii_txc        (rgmii_txc),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txd        (rgmii_txd),
    .rgmii_rxc        (rgmii_rxc),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxd        (rgmii_rxd),
    .net_mac          (net_mac),
    .net_ip           (net_ip),
    .net_reg_port     (net_reg_port),
    .net_data_port    (net_data_port),
    .reg_req          (host_reg_req),
    .reg_write        (host_reg_write),
    .reg_addr         (host_reg_addr),
    .reg_wdata        (host_reg_wdata),
    .reg_ack          (host_reg_ack),
    .reg_rdata        (host_reg_rdata),
    .reg_status       (host_reg_status),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_offset      (send_offset),
    .send_words       (send_words),
    .send_data        (send_data),
    .send_data_valid  (send_data_valid),
    .send_data_last   (send_data_last),
    .send_data_ready  (send_data_ready),
    .ack_valid        (ack_valid),
    .ack_offset       (ack_offset),
    .status           (net_status)
  );

  // Control: registers, ADC set-up, clock monitor and domain resets
  logic adc_l_sdio_out, adc_l_sdio_oe, adc_r_sdio_out, adc_r_sdio_oe;
  logic mdio_out, mdio_oe, scl_oe, sda_oe;

  control #(
    .CLOCK_STEADY_CYCLES (CLOCK_STEADY_CYCLES)
  ) u_control (
    .clk                (sys_clk),
    .rst                (sys_unit_rst[4]),
    .reg_req            (host_reg_req),
    .reg_write          (host_reg_write),
    .reg_addr           (host_reg_addr),
    .reg_wdata          (host_reg_wdata),
    .reg_ack            (host_reg_ack),
    .reg_rdata          (host_reg_rdata),
    .reg_status         (host_reg_status),
    .capl_clk           (capl_clk),
    .capl_rst           (capl_rst),
    .capl_reg_req       (capl_reg_req),
    .capl_reg_write     (capl_reg_write),
    .capl_reg_addr      (capl_reg_addr),
    .capl_reg_wdata     (capl_reg_wdata),
    .capl_reg_ack       (capl_reg_ack),
    .capl_reg_rdata     (capl_reg_rdata),
    .capl_reg_err       (capl_reg_err),
    .capl_align_request (capl_align_request),
    .capl_aligned       (capl_aligned),
    .capl_align_error   (capl_align_error),
    .capr_clk           (capr_clk),
    .capr_rst           (capr_rst),
    .capr_reg_req       (capr_reg_req),
    .capr_reg_write     (capr_reg_write),
    .capr_reg_addr      (capr_reg_addr),
    .capr_reg_wdata     (capr_reg_wdata),
    .capr_reg_ack       (capr_reg_ack),
    .capr_reg_rdata     (capr_reg_rdata),
    .capr_reg_err       (capr_reg_err),
    .capr_align_request (capr_align_request),
    .capr_aligned       (capr_aligned),
    .capr_align_error   (capr_align_error),
    .proc_clk           (proc_clk),
    .proc_rst           (proc_rst),
    .proc_reg_req       (proc_reg_req),
    .proc_reg_write     (proc_reg_write),
    .proc_reg_addr      (proc_reg_addr),
    .proc_reg_wdata     (proc_reg_wdata),
    .proc_reg_ack       (proc_reg_ack),
    .proc_reg_rdata     (proc_reg_rdata),
    .proc_reg_err       (proc_reg_err),
    .samples_aligned    (samples_aligned),
    .capture_fault      (capture_fault),
    .proc_idle          (proc_idle),
    .event_fifo_empty   (event_fifo_empty),
    .proc_trigger_hold  (proc_trigger_hold),
    .proc_locked        (proc_locked),
    .sys_locked         (sys_locked),
    .proc_fallback      (proc_fallback),
    .proc_on_fallback   (proc_on_fallback),
    .rx_clk             (rx_clk),
    .proc_in_reset      (proc_in_reset),
    .clock_loss         (clock_loss),
    .adc_l_spi_csn      (adc_l_spi_csn),
    .adc_l_spi_sclk     (adc_l_spi_sclk),
    .adc_l_spi_sdio_out (adc_l_sdio_out),
    .adc_l_spi_sdio_oe  (adc_l_sdio_oe),
    .adc_l_spi_sdio_in  (adc_l_spi_sdio),
    .adc_l_reset        (adc_l_reset),
    .adc_l_powerdown    (adc_l_powerdown),
    .adc_r_spi_csn      (adc_r_spi_csn),
    .adc_r_spi_sclk     (adc_r_spi_sclk),
    .adc_r_spi_sdio_out (adc_r_sdio_out),
    .adc_r_spi_sdio_oe  (adc_r_sdio_oe),
    .adc_r_spi_sdio_in  (adc_r_spi_sdio),
    .adc_r_reset        (adc_r_reset),
    .adc_r_powerdown    (adc_r_powerdown),
    .phy_resetn         (phy_resetn),
    .phy_mdc            (phy_mdc),
    .phy_mdio_out       (mdio_out),
    .phy_mdio_oe        (mdio_oe),
    .phy_mdio_in        (phy_mdio),
    .monitor_scl_oe     (scl_oe),
    .monitor_scl_in     (monitor_scl),
    .monitor_sda_oe     (sda_oe),
    .monitor_sda_in     (monitor_sda),
    .leds               (leds),
    .net_mac            (net_mac),
    .net_ip             (net_ip),
    .net_reg_port       (net_reg_port),
    .net_data_port      (net_data_port),
    .resend_timeout_us  (resend_timeout_us),
    .net_status         (net_status),
    .buf_write          (buf_write),
    .buf_send           (buf_send),
    .buf_ack            (buf_ack),
    .buf_events         (buf_events),
    .buf_resends        (buf_resends)
  );

  // Open-drain and bidirectional pins
  assign adc_l_spi_sdio = adc_l_sdio_oe ? adc_l_sdio_out : 1'bz;
  assign adc_r_spi_sdio = adc_r_sdio_oe ? adc_r_sdio_out : 1'bz;
  assign phy_mdio       = mdio_oe ? mdio_out : 1'bz;
  assign monitor_scl    = scl_oe ? 1'b0 : 1'bz;
  assign monitor_sda    = sda_oe ? 1'b0 : 1'bz;

endmodule

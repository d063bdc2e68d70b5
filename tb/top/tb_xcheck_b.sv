// Four-state power-up of image B in Icarus: no unknown control output or role handshake after
// reset, and the first hit reaches the host
`timescale 1ns/1ps
module tb_xcheck_b;
  import dgtz_pkg::*;

  logic clk25 = 1'b0;
  always #20 clk25 = ~clk25;

  wire       adc_l_dco, adc_l_fco, adc_r_dco, adc_r_fco;
  wire [7:0] adc_l_data, adc_r_data;
  wire       adc_l_spi_csn, adc_l_spi_sclk, adc_l_spi_sdio, adc_l_reset, adc_l_powerdown;
  wire       adc_r_spi_csn, adc_r_spi_sclk, adc_r_spi_sdio, adc_r_reset, adc_r_powerdown;
  logic      trigger_in = 1'b0, sync_in = 1'b0;
  wire       trigger_out;

  wire        sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  wire       rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [3:0] rgmii_txd, rgmii_rxd;
  wire       phy_mdc, phy_mdio, phy_resetn, monitor_scl, monitor_sda;
  wire [3:0] leds;

  pullup (phy_mdio);
  pullup (monitor_scl);
  pullup (monitor_sda);

  adc_serial_lvds adc_l (.dco(adc_l_dco), .fco(adc_l_fco), .lanes(adc_l_data),
                         .spi_csn(adc_l_spi_csn), .spi_sclk(adc_l_spi_sclk), .spi_sdio(adc_l_spi_sdio));
  adc_serial_lvds adc_r (.dco(adc_r_dco), .fco(adc_r_fco), .lanes(adc_r_data),
                         .spi_csn(adc_r_spi_csn), .spi_sclk(adc_r_spi_sclk), .spi_sdio(adc_r_spi_sdio));

  dgtz_top #(.CLOCK_STEADY_CYCLES(2000)) dut (
    .adc_l_dco, .adc_l_fco, .adc_l_data,
    .adc_r_dco, .adc_r_fco, .adc_r_data,
    .adc_l_spi_csn, .adc_l_spi_sclk, .adc_l_spi_sdio, .adc_l_reset, .adc_l_powerdown,
    .adc_r_spi_csn, .adc_r_spi_sclk, .adc_r_spi_sdio, .adc_r_reset, .adc_r_powerdown,
    .trigger_in, .sync_in, .trigger_out,
    .clk25,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_resetn,
    .monitor_scl, .monitor_sda,
    .leds
  );

  // SDRAM parts behind output-cell and board delays (assumed figures)
  logic        board_clk;
  logic [19:0] board_control;
  logic [3:0]  board_dqm;

  always @(sdram_clk) board_clk <= #3.5 sdram_clk;
  always @(sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a)
    board_control <= #3.5 {sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a};
  always @(sdram_dqm) board_dqm <= #3.5 sdram_dqm;

  for (genvar part = 0; part < 2; part++) begin : g_sdram
    sdram_model #(.PART(part), .POOL_PAGES(64), .DQ_IN_DELAY(3.5), .DQ_OUT_DELAY(0.5)) u_part (
      .clk(board_clk), .cke(board_control[19]), .csn(board_control[18]), .rasn(board_control[17]),
      .casn(board_control[16]), .wen(board_control[15]), .ba(board_control[14:13]), .a(board_control[12:0]),
      .dqm(board_dqm[2*part +: 2]), .dq(sdram_dq[16*part +: 16])
    );
  end

  rgmii_host host (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd
  );

  // Control outputs, checked on every system clock edge from 16 cycles after sys_rst falls;
  // trigger-out only once the processing domain has left reset
  int  unknown = 0;
  int  sys_cycles = 0;
  bit  proc_released = 1'b0;

  // Released means a fall from a real high, not the first value after time zero
  logic proc_rst_seen = 1'bx;

  always @(dut.proc_rst) begin
    if (proc_rst_seen === 1'b1 && dut.proc_rst === 1'b0) proc_released = 1'b1;
    proc_rst_seen = dut.proc_rst;
  end

  // Role boundary in the processing domain, from 16 cycles after proc_rst falls from a real
  // high: valids, readies, acknowledges, fault, flags, busy, idle and the role's constant outputs
  int proc_cycles = 0;
  int role_unknown = 0;

  always @(posedge dut.proc_clk) begin
    if (dut.proc_rst !== 1'b0 || !proc_released) begin
      proc_cycles <= 0;
    end else begin
      proc_cycles <= proc_cycles + 1;
      if (proc_cycles > 16) begin
        logic [11:0] unknown_bits;
        // The write bit and the trigger flags load with their valid and are checked only with it
        unknown_bits = {unknown_value({dut.role_event_valid, dut.role_event_last, dut.role_event_ready}),
                        unknown_value({dut.role_reg_req, dut.role_reg_ack}) ||
                          dut.role_reg_req === 1'b1 && unknown_value(dut.role_reg_write),
                        unknown_value({dut.role_sample_strobe, dut.role_capture_fault, dut.role_timestamp_synced}),
                        unknown_value(dut.role_sample_flags),
                        unknown_value(dut.role_trigger_valid) ||
                          dut.role_trigger_valid === 1'b1 && unknown_value(dut.role_trigger_flags),
                        unknown_value(dut.role_trigger),
                        unknown_value({dut.role_busy, dut.role_idle, dut.role_buffer_free}),
                        unknown_value(dut.role_buffer_count),
                        unknown_value(dut.role_trigger_latency),
                        unknown_value(dut.role_id),
                        unknown_value(dut.proc_idle),
                        dut.role_reg_ack === 1'b1 && unknown_value(dut.role_reg_rdata)};
        if (unknown_bits != 0) begin
          role_unknown++;
          if (role_unknown <= 5)
            $display("ERROR %0.1f ns: unknown role boundary signal (event valid/last/ready, register req/ack and write, strobe/fault/synced, sample flags, trigger valid and flags, role triggers, busy/idle/buffer free, buffer count, trigger latency, role id, processing idle, read data with ack): %b",
                     $realtime, unknown_bits);
        end
      end
    end
  end

  // Planted error for the check itself: one LED pin unknown for 100 ns
  initial if ($test$plusargs("plant")) begin
    #110us;
    force dut.leds[0] = 1'bx;
    #100ns;
    release dut.leds[0];
  end

  // Progress
  initial forever begin
    #10us;
    $display("[%0.1f us] sys_rst %b proc_rst %b samples_aligned %b", $realtime / 1000.0, dut.sys_rst, dut.proc_rst,
             dut.samples_aligned);
    $fflush();
  end

  // Any bit unknown or floating; the reduction is used because $isunknown of a
  // concatenation of nets reported known values as unknown in Icarus 13
  function automatic logic unknown_value(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge dut.sys_clk) begin
    if (dut.sys_rst !== 1'b0) begin
      sys_cycles <= 0;
    end else begin
      sys_cycles <= sys_cycles + 1;
      if (sys_cycles > 16) begin
        logic [13:0] unknown_bits;
        unknown_bits = {unknown_value({adc_l_spi_csn, adc_l_spi_sclk, adc_l_reset, adc_l_powerdown}),
                        unknown_value({adc_r_spi_csn, adc_r_spi_sclk, adc_r_reset, adc_r_powerdown}),
                        unknown_value(sdram_clk), unknown_value({sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen}),
                        unknown_value(sdram_ba), unknown_value(sdram_a), unknown_value(sdram_dqm),
                        unknown_value(rgmii_txc), unknown_value(rgmii_tx_ctl), unknown_value(rgmii_txd),
                        unknown_value(phy_mdc), unknown_value(phy_resetn), unknown_value(leds),
                        proc_released && unknown_value(trigger_out)};
        if (unknown_value({phy_mdio, monitor_scl, monitor_sda})) begin
          unknown++;
          if (unknown <= 5) $display("ERROR %0.1f ns: unknown value on MDIO or the monitor bus", $realtime);
        end
        if (unknown_bits != 0) begin
          unknown++;
          if (unknown <= 5)
            $display("ERROR %0.1f ns: unknown control output (ADC L, ADC R, SDRAM clock, command, bank, address, mask, TXC, TX_CTL, TXD, MDC, PHY reset, LEDs, trigger-out): %b",
                     $realtime, unknown_bits);
        end
      end
    end
  end

  initial begin
    bit passed;
    passed = 1'b0;
    // The processing PLL model drops lock when successive frame clock periods differ by more
    // than 0.2%, which 30 ps of edge jitter can reach
    adc_l.jitter_ps = 5.0;
    adc_r.jitter_ps = 5.0;
    adc_r.phase_ps  = 2000.0;
    host.board_mac     = 48'h02_44_47_54_5A_00;
    host.board_ip      = 32'hC0A8_010A;
    host.check_pattern = 1'b0;
    host.auto_ack      = 1'b1;
    wait (dut.sys_rst === 1'b0);
    #1us;
    host.send_ack(64'd0);
    wait (dut.samples_aligned === 1'b1);
    $display("[%0.1f us] samples aligned", $realtime / 1000.0);

    // Channel 0 with short shaping and a low threshold, in one write request, then one
    // full-scale sample on every lane of both ADCs
    host.request_address[0] = 16'h8102;
    host.request_data[0]    = 32'h0002_0004;
    host.request_address[1] = 16'h8104;
    host.request_data[1]    = 32'h0080_0101;
    host.request_address[2] = 16'h8105;
    host.request_data[2]    = 32'd1000;
    host.request_address[3] = 16'h8106;
    host.request_data[3]    = 32'h0803_000A;
    host.request_address[4] = 16'h8100;
    host.request_data[4]    = 32'h5;
    host.send_request(16'd1, 8'd2, 5);
    #40us;
    adc_l.pulse_sample = longint'(($realtime * 1000.0 - adc_l.crate_origin_ps - adc_l.sample_phase()) / 25000.0) + 100;
    adc_r.pulse_sample = longint'(($realtime * 1000.0 - adc_r.crate_origin_ps - adc_r.sample_phase()) / 25000.0) + 100;
    fork
      begin
        wait (host.data_frames > 0);
        passed = 1'b1;
      end
      #300us;
    join_any
    if (!passed) $display("ERROR no event data reached the host");
    if (g_sdram[0].u_part.violations + g_sdram[1].u_part.violations > 0) $display("ERROR SDRAM timing violations");
    if (passed && unknown == 0 && role_unknown == 0 &&
        g_sdram[0].u_part.violations + g_sdram[1].u_part.violations == 0)
      $display("PASS x-check-b");
    else
      $display("FAIL x-check-b: %0d cycles with an unknown control output, %0d with an unknown role boundary signal",
               unknown, role_unknown);
    $finish;
  end

  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 1500;
    #(real'(limit_us) * 1us);
    $display("FAIL x-check-b: time limit of %0d us reached", limit_us);
    $finish;
  end

endmodule

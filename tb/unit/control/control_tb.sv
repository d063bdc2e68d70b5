// Testbench for the control unit: registers, bridges, power-up, recovery and host resets
`timescale 1ns/1ps
module control_tb;
  import dgtz_pkg::*;

  localparam int STEADY = 2000;
  localparam int WINDOW = 2000;

  // Clocks
  logic clk = 0, capl_clk = 0, capr_clk = 0, proc_clk = 0, rx_clk = 0;
  logic capl_run = 1, capr_run = 1, pll_run = 1, on_fallback = 0;

  always #4 clk = ~clk;
  always #4.003 rx_clk = ~rx_clk;

  always begin
    if (capl_run) #3.57 capl_clk = ~capl_clk;
    else          @(posedge capl_run);
  end

  always begin
    if (capr_run) #3.58 capr_clk = ~capr_clk;
    else          @(posedge capr_run);
  end

  always begin
    if (on_fallback)  #8.0  proc_clk = ~proc_clk;
    else if (pll_run) #6.25 proc_clk = ~proc_clk;
    else              @(posedge pll_run or posedge on_fallback);
  end

  // Unit under test
  logic rst = 1;
  logic reg_req = 0, reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0] reg_status;

  logic capl_rst, capl_reg_req, capl_reg_write, capl_reg_ack, capl_reg_err, capl_align_request, capl_aligned, capl_align_error;
  logic capr_rst, capr_reg_req, capr_reg_write, capr_reg_ack, capr_reg_err, capr_align_request, capr_aligned, capr_align_error;
  logic proc_rst, proc_reg_req, proc_reg_write, proc_reg_ack, proc_reg_err;
  logic [15:0] capl_reg_addr, capr_reg_addr, proc_reg_addr;
  logic [31:0] capl_reg_wdata, capl_reg_rdata, capr_reg_wdata, capr_reg_rdata, proc_reg_wdata, proc_reg_rdata;
  logic samples_aligned, capture_fault, proc_idle = 1, event_fifo_empty = 1, proc_trigger_hold;
  logic proc_locked = 1, sys_locked = 1, proc_fallback, proc_on_fallback = 0;
  logic proc_in_reset, clock_loss;
  logic adc_l_spi_csn, adc_l_spi_sclk, adc_l_spi_sdio_out, adc_l_spi_sdio_oe, adc_l_spi_sdio_in, adc_l_reset, adc_l_powerdown;
  logic adc_r_spi_csn, adc_r_spi_sclk, adc_r_spi_sdio_out, adc_r_spi_sdio_oe, adc_r_spi_sdio_in, adc_r_reset, adc_r_powerdown;
  logic phy_resetn, phy_mdc, phy_mdio_out, phy_mdio_oe;
  logic monitor_scl_oe, monitor_sda_oe;
  logic [3:0] leds;
  logic [47:0] net_mac;
  logic [31:0] net_ip, resend_timeout_us;
  logic [15:0] net_reg_port, net_data_port;
  logic inject_fault = 0;

  control #(
    .CLOCK_STEADY_CYCLES (STEADY),
    .FREQ_WINDOW_CYCLES  (WINDOW)
  ) u_dut (
    .phy_mdio_in    (1'b1),
    .monitor_scl_in (!monitor_scl_oe),
    .monitor_sda_in (!monitor_sda_oe),
    .net_status     (32'h0),
    .buf_write      (32'h1111_0001),
    .buf_send       (32'h1111_0002),
    .buf_ack        (32'h1111_0003),
    .buf_events     (32'h1111_0004),
    .buf_resends    (32'h1111_0005),
    .*
  );

  // Models
  register_slave u_capl_slave (.clk(capl_clk), .rst(capl_rst), .reg_req(capl_reg_req), .reg_write(capl_reg_write),
                               .reg_addr(capl_reg_addr), .reg_wdata(capl_reg_wdata), .reg_ack(capl_reg_ack),
                               .reg_rdata(capl_reg_rdata), .reg_err(capl_reg_err));
  register_slave u_capr_slave (.clk(capr_clk), .rst(capr_rst), .reg_req(capr_reg_req), .reg_write(capr_reg_write),
                               .reg_addr(capr_reg_addr), .reg_wdata(capr_reg_wdata), .reg_ack(capr_reg_ack),
                               .reg_rdata(capr_reg_rdata), .reg_err(capr_reg_err));
  register_slave u_proc_slave (.clk(proc_clk), .rst(proc_rst), .reg_req(proc_reg_req), .reg_write(proc_reg_write),
                               .reg_addr(proc_reg_addr), .reg_wdata(proc_reg_wdata), .reg_ack(proc_reg_ack),
                               .reg_rdata(proc_reg_rdata), .reg_err(proc_reg_err));

  capture_model u_capl (.clk(capl_clk), .rst(capl_rst), .align_request(capl_align_request),
                        .aligned(capl_aligned), .align_error(capl_align_error));
  capture_model u_capr (.clk(capr_clk), .rst(capr_rst), .align_request(capr_align_request),
                        .aligned(capr_aligned), .align_error(capr_align_error));

  processing_model u_proc (.clk(proc_clk), .rst(proc_rst), .capl_rst(capl_rst), .capr_rst(capr_rst),
                           .inject_fault(inject_fault), .samples_aligned(samples_aligned), .capture_fault(capture_fault));

  adc_spi_model u_adc_l (.csn(adc_l_spi_csn), .sclk(adc_l_spi_sclk), .sdio_master(adc_l_spi_sdio_out),
                         .sdio_master_oe(adc_l_spi_sdio_oe), .sdio_line(adc_l_spi_sdio_in));
  adc_spi_model u_adc_r (.csn(adc_r_spi_csn), .sclk(adc_r_spi_sclk), .sdio_master(adc_r_spi_sdio_out),
                         .sdio_master_oe(adc_r_spi_sdio_oe), .sdio_line(adc_r_spi_sdio_in));

  // The clock switch as clock_reset does it, with a gap
  always @(posedge proc_fallback) begin
    #300 on_fallback = 1;
    proc_on_fallback = 1;
  end

  always @(negedge proc_fallback) begin
    if (on_fallback) begin
      #300 on_fallback = 0;
      proc_on_fallback = 0;
    end
  end

  // Checks
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $realtime, message);
  endtask

  int outstanding = 0;

  always @(posedge clk) begin
    if (reg_ack) begin
      if (outstanding == 0) fail("answer without a request");
      outstanding--;
    end
    if (reg_req) outstanding++;
  end

  always @(posedge capl_clk) if (capl_rst && capl_reg_req) fail("capture L request while in reset");
  always @(posedge capr_clk) if (capr_rst && capr_reg_req) fail("capture R request while in reset");
  always @(posedge proc_clk) if (proc_rst && proc_reg_req) fail("processing request while in reset");

  // Host register access
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] answer, output logic [31:0] value, output int cycles);
    @(negedge clk);
    reg_req   = 1;
    reg_write = is_write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 0;
    cycles  = 1;
    while (!reg_ack && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!reg_ack) fail($sformatf("no answer at %h", address));
    answer = reg_status;
    value  = reg_rdata;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_status);
    logic [1:0] answer;
    logic [31:0] value;
    int cycles;
    access(0, address, 0, answer, value, cycles);
    if (answer != expected_status) fail($sformatf("read %h: status %0d, expected %0d", address, answer, expected_status));
    else if (answer == REG_OK && value !== expected) fail($sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] answer;
    logic [31:0] value;
    int cycles;
    access(1, address, data, answer, value, cycles);
    if (answer != REG_OK) fail($sformatf("write %h: status %0d", address, answer));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] answer;
    int cycles;
    access(0, address, 0, answer, value, cycles);
    if (answer != REG_OK) fail($sformatf("read %h: status %0d", address, answer));
  endtask

  task automatic wait_running(input int limit_us);
    logic [31:0] status;
    int waited = 0;
    status = '0;
    while (!status[14] && waited < limit_us) begin
      #1000;
      waited++;
      read_reg(CTRL_STATUS, status);
    end
    if (!status[14]) fail("sequencer did not reach RUN");
  endtask

  // Accesses hammered at one region until it answers: every answer before the first
  // good one is a reset error, and the slave executes exactly the good ones
  task automatic hammer(input logic [15:0] address, input int limit);
    logic [1:0] answer;
    logic [31:0] value;
    int cycles, good, executed_before;
    good = 0;
    executed_before = (address[15:12] == 4'h1) ? u_capl_slave.executed :
                      (address[15:12] == 4'h2) ? u_capr_slave.executed : u_proc_slave.executed;
    for (int i = 0; i < limit && good == 0; i++) begin
      access(0, address, 0, answer, value, cycles);
      if (answer == REG_OK) good = 1;
      else if (answer != REG_ERR_RESET) fail($sformatf("%h during release: status %0d", address, answer));
      else if (cycles > 3) fail($sformatf("%h: reset error after %0d cycles", address, cycles));
    end
    if (!good) fail($sformatf("%h never answered", address));
    if (((address[15:12] == 4'h1) ? u_capl_slave.executed :
         (address[15:12] == 4'h2) ? u_capr_slave.executed : u_proc_slave.executed) != executed_before + 1)
      fail($sformatf("%h: slave executions do not match the answers", address));
  endtask

  task automatic expect_spi(input int side, input logic [23:0] word);
    logic [23:0] seen;
    if (side == 0) begin
      if (u_adc_l.log_word.size() == 0) begin fail($sformatf("ADC L: missing %h", word)); return; end
      seen = u_adc_l.log_word.pop_front();
    end else begin
      if (u_adc_r.log_word.size() == 0) begin fail($sformatf("ADC R: missing %h", word)); return; end
      seen = u_adc_r.log_word.pop_front();
    end
    if (seen !== word) fail($sformatf("ADC %s: transfer %h, expected %h", side ? "R" : "L", seen, word));
  endtask

  task automatic expect_training(input bit left, input bit right);
    if (left)  expect_spi(0, {3'b000, 13'h00D, 8'h02});
    if (left)  expect_spi(0, {3'b000, 13'h00D, 8'h00});
    if (right) expect_spi(1, {3'b000, 13'h00D, 8'h02});
    if (right) expect_spi(1, {3'b000, 13'h00D, 8'h00});
    if (u_adc_l.log_word.size() != 0 || u_adc_r.log_word.size() != 0) fail("unexpected ADC transfers");
    u_adc_l.log_word.delete();
    u_adc_r.log_word.delete();
  endtask

  // Watch resets and levels during a step
  logic capl_seen, capr_seen, proc_seen, loss_seen, in_reset_seen, fallback_seen;

  always @(posedge clk) begin
    capl_seen     <= capl_seen | capl_rst;
    capr_seen     <= capr_seen | capr_rst;
    proc_seen     <= proc_seen | proc_rst;
    loss_seen     <= loss_seen | clock_loss;
    in_reset_seen <= in_reset_seen | proc_in_reset;
    fallback_seen <= fallback_seen | proc_fallback;
  end

  task automatic clear_seen;
    @(negedge clk);
    capl_seen     = 0;
    capr_seen     = 0;
    proc_seen     = 0;
    loss_seen     = 0;
    in_reset_seen = 0;
    fallback_seen = 0;
  endtask

  logic [31:0] value, status, data, faults_before, losses_before, faults_after, losses_after;
  logic [1:0]  answer;
  int          cycles;
  realtime     restart_at, drained_at;

  initial begin
    #50 rst = 0;

    // Power-up: domains held, reset errors at once, local registers answer
    #100;
    if (!capl_rst || !capr_rst || !proc_rst || !proc_in_reset) fail("domains not held after power-up");
    access(0, REG_CAPL_BASE + 16'h3, 0, answer, value, cycles);
    if (answer != REG_ERR_RESET || cycles > 3) fail("capture L not answered with a reset error");
    access(0, REG_PROC_BASE + 16'h1, 0, answer, value, cycles);
    if (answer != REG_ERR_RESET || cycles > 3) fail("processing not answered with a reset error");
    access(1, 16'h8010, 1, answer, value, cycles);
    if (answer != REG_ERR_RESET || cycles > 3) fail("role window not answered with a reset error");
    expect_read(CTRL_ID, 32'h4447_545A, REG_OK);
    expect_read(16'h000C, 0, REG_ERR_DECODE);
    expect_read(CTRL_DRAIN_CUTS, 0, REG_OK);
    expect_read(16'h4000, 0, REG_ERR_DECODE);
    write_reg(CTRL_NET_IP, 32'h0A00_0063);
    expect_read(CTRL_NET_IP, 32'h0A00_0063, REG_OK);
    if (net_ip != 32'h0A00_0063) fail("net_ip not driven from its register");
    expect_read(CTRL_BUF_EVENTS, 32'h1111_0004, REG_OK);

    // Each region answers from the first cycle its bridge is out of reset
    wait (!capl_rst);
    hammer(REG_CAPL_BASE + 16'h2, 400);
    wait (!capr_rst);
    hammer(REG_CAPR_BASE + 16'h2, 400);
    wait (!proc_rst);
    hammer(REG_PROC_BASE + 16'h2, 400);
    wait_running(200);
    expect_training(1, 1);
    if (clock_loss) fail("clock_loss set at power-up");

    // Register traffic through the bridges
    write_reg(REG_CAPL_BASE + 16'h5, 32'h1234_5678);
    expect_read(REG_CAPL_BASE + 16'h5, 32'h1234_5678, REG_OK);
    if (u_capl_slave.last_addr != 16'h0005) fail("capture L did not see the block offset");
    expect_read(REG_CAPR_BASE + 16'h0120, 0, REG_ERR_DECODE);
    write_reg(16'h8013, 32'hCAFE_0001);
    if (u_proc_slave.last_addr != 16'h8013) fail("role window address not passed in full");
    expect_read(16'h8013, 32'hCAFE_0001, REG_OK);

    // Frequency registers: clock cycles per window
    #(3 * WINDOW * 8);
    read_reg(CTRL_FREQ_ADC_L, value);
    if (value < 2224 || value > 2256) fail($sformatf("ADC L frequency %0d", value));
    read_reg(CTRL_FREQ_PROC, value);
    if (value < 1272 || value > 1288) fail($sformatf("processing frequency %0d", value));
    read_reg(CTRL_FREQ_RX, value);
    if (value < 1992 || value > 2008) fail($sformatf("receive frequency %0d", value));

    // Host SPI: write then read back an ADC R register
    write_reg(CTRL_SPI_DATA, {3'b000, 13'h0020, 8'h5A});
    write_reg(CTRL_SPI_CONTROL, 32'h3);
    value = 32'h8000_0000;
    while (value[31]) read_reg(CTRL_SPI_CONTROL, value);
    write_reg(CTRL_SPI_DATA, {3'b100, 13'h0020, 8'h00});
    write_reg(CTRL_SPI_CONTROL, 32'h3);
    value = 32'h8000_0000;
    while (value[31]) read_reg(CTRL_SPI_CONTROL, value);
    expect_read(CTRL_SPI_DATA, {8'd0, 3'b100, 13'h0020, 8'h5A}, REG_OK);

    // Again with both end bits of the data set, which a read window off by one bit would change
    write_reg(CTRL_SPI_DATA, {3'b000, 13'h0021, 8'hA5});
    write_reg(CTRL_SPI_CONTROL, 32'h3);
    value = 32'h8000_0000;
    while (value[31]) read_reg(CTRL_SPI_CONTROL, value);
    write_reg(CTRL_SPI_DATA, {3'b100, 13'h0021, 8'h00});
    write_reg(CTRL_SPI_CONTROL, 32'h3);
    value = 32'h8000_0000;
    while (value[31]) read_reg(CTRL_SPI_CONTROL, value);
    expect_read(CTRL_SPI_DATA, {8'd0, 3'b100, 13'h0021, 8'hA5}, REG_OK);
    u_adc_r.log_word.delete();

    // Capture fault: drain first, then hold everything, with an access outstanding
    clear_seen();
    proc_idle        = 0;
    event_fifo_empty = 0;
    inject_fault     = 1;
    #2000;
    inject_fault = 0;
    read_reg(CTRL_FAULT_COUNT, value);
    if (value != 1) fail($sformatf("fault count %0d after a capture fault", value));
    if (capl_seen || proc_seen) fail("domains held before the drain finished");
    u_proc_slave.latency = 3000;
    fork
      begin
        access(0, REG_PROC_BASE + 16'h3, 0, answer, value, cycles);
        if (answer != REG_ERR_RESET) fail($sformatf("outstanding access across the hold: status %0d", answer));
      end
      begin
        #500 proc_idle = 1;
        event_fifo_empty = 1;
      end
    join
    u_proc_slave.latency = 1;
    #200;
    if (!proc_in_reset || !clock_loss || !capl_rst || !capr_rst || !proc_rst) fail("recovery did not hold every domain");
    wait_running(200);
    expect_training(1, 1);
    if (clock_loss || proc_in_reset) fail("recovery flags left set");
    read_reg(CTRL_LOSS_COUNT, value);
    if (value != 0) fail("capture fault counted as a clock loss");
    expect_read(CTRL_DRAIN_CUTS, 0, REG_OK);
    expect_read(REG_PROC_BASE + 16'h4, 32'hC000_0004, REG_OK);

    // Capture clock loss: held until the clock has been steady again
    clear_seen();
    capl_run = 0;
    #3000;
    if (!capl_rst || !proc_in_reset || !clock_loss) fail("capture clock loss not handled");
    read_reg(CTRL_LOSS_COUNT, value);
    if (value != 1) fail($sformatf("loss count %0d after a capture clock loss", value));
    #5000 capl_run = 1;
    restart_at = $realtime;
    wait (!capl_rst);
    if ($realtime - restart_at < STEADY * 8) fail("capture released before its clock was steady");
    wait_running(200);
    expect_training(1, 1);
    read_reg(CTRL_FAULT_COUNT, value);
    if (value != 1) fail($sformatf("fault count %0d, the hold's own fault was counted", value));

    // Processing PLL loss: fallback, drain, hold, relock, switch back
    clear_seen();
    proc_locked = 0;
    pll_run     = 0;
    #3000;
    if (!fallback_seen || !proc_on_fallback) fail("no switch to the fallback clock");
    #5000;
    pll_run     = 1;
    proc_locked = 1;
    wait_running(200);
    if (proc_fallback || proc_on_fallback) fail("still on the fallback clock");
    read_reg(CTRL_LOSS_COUNT, value);
    if (value != 2) fail($sformatf("loss count %0d after a PLL loss", value));
    expect_training(1, 1);

    // A capture fault starts the recovery, and ADC R's clock stops only once the domains are
    // held. The loss still belongs to this recovery, and each counter steps once.
    read_reg(CTRL_FAULT_COUNT, faults_before);
    read_reg(CTRL_LOSS_COUNT, losses_before);
    inject_fault = 1;
    #500;
    if (!proc_in_reset) fail("fault recovery not yet at the hold");
    capr_run = 0;
    #500 inject_fault = 0;
    #5000 capr_run = 1;
    wait_running(200);
    expect_training(1, 1);
    read_reg(CTRL_FAULT_COUNT, faults_after);
    read_reg(CTRL_LOSS_COUNT, losses_after);
    if (faults_after != faults_before + 1 || losses_after != losses_before + 1)
      fail($sformatf("fault, then loss: counts stepped by %0d and %0d", faults_after - faults_before,
                     losses_after - losses_before));

    // ADC L's clock stops while the role is busy, and a capture fault follows in the drain.
    // The fault still belongs to this recovery, and the hold's own fault does not count.
    read_reg(CTRL_FAULT_COUNT, faults_before);
    read_reg(CTRL_LOSS_COUNT, losses_before);
    proc_idle = 0;
    capl_run  = 0;
    #3000;
    read_reg(CTRL_STATUS, status);
    if (status[19:16] != 4'd11) fail($sformatf("step %0d after a loss with the role busy", status[19:16]));
    inject_fault = 1;
    #1000 inject_fault = 0;
    proc_idle = 1;
    #3000 capl_run = 1;
    wait_running(200);
    expect_training(1, 1);
    read_reg(CTRL_FAULT_COUNT, faults_after);
    read_reg(CTRL_LOSS_COUNT, losses_after);
    if (faults_after != faults_before + 1 || losses_after != losses_before + 1)
      fail($sformatf("loss, then fault: counts stepped by %0d and %0d", faults_after - faults_before,
                     losses_after - losses_before));

    // Host reset of the processing domain: a drain first, with triggers held and the bridge
    // refusing at once, then the processing domain alone is held
    read_reg(CTRL_FAULT_COUNT, value);
    clear_seen();
    proc_idle        = 0;
    event_fifo_empty = 0;
    write_reg(CTRL_RESET, 32'h4);
    #200;
    if (!proc_trigger_hold) fail("triggers not held during the drain");
    read_reg(CTRL_STATUS, status);
    if (status[19:16] != 4'd14) fail($sformatf("step %0d during the drain", status[19:16]));
    access(0, REG_PROC_BASE + 16'h1, 0, answer, data, cycles);
    if (answer != REG_ERR_RESET || cycles > 3) fail($sformatf("drain: status %0d after %0d cycles", answer, cycles));
    #3000;
    if (proc_seen || in_reset_seen) fail("processing held before the drain finished");
    proc_idle = 1;
    #1000;
    if (proc_seen || in_reset_seen) fail("processing held before the event FIFO emptied");
    event_fifo_empty = 1;
    drained_at = $realtime;
    wait (proc_rst);
    if ($realtime - drained_at < 16 * 8) fail("drain ended before the empty state had lasted 16 cycles");
    if (!proc_in_reset || clock_loss) fail("host reset did not raise proc_in_reset alone");
    access(1, REG_PROC_BASE + 16'h4, 32'h1, answer, data, cycles);
    if (answer != REG_ERR_RESET || cycles > 3) fail($sformatf("reset: status %0d after %0d cycles", answer, cycles));
    wait (!proc_rst);
    hammer(REG_PROC_BASE + 16'h2, 400);
    if (proc_trigger_hold) fail("triggers still held after the release");
    wait_running(50);
    if (!proc_seen || !in_reset_seen || capl_seen || capr_seen || loss_seen) fail("processing reset did not act alone");
    read_reg(CTRL_FAULT_COUNT, cycles);
    if (cycles != value) fail("processing reset counted as a fault");
    expect_training(0, 0);
    expect_read(CTRL_DRAIN_CUTS, 0, REG_OK);

    // A role that never goes idle is cut at the drain time-out, one to two ticks
    clear_seen();
    proc_idle = 0;
    write_reg(CTRL_RESET, 32'h4);
    drained_at = $realtime;
    wait (proc_rst);
    if ($realtime - drained_at < WINDOW * 8 || $realtime - drained_at > 2 * WINDOW * 8 + 2000)
      fail($sformatf("drain time-out after %0t ns", $realtime - drained_at));
    proc_idle = 1;
    wait_running(100);
    if (clock_loss || loss_seen) fail("drain time-out raised clock_loss");
    expect_training(0, 0);
    expect_read(CTRL_DRAIN_CUTS, 1, REG_OK);

    // Host reset of capture R: R alone is retrained, and the fault it causes is recovered
    clear_seen();
    write_reg(CTRL_RESET, 32'h2);
    #2000;
    wait_running(300);
    read_reg(CTRL_FAULT_COUNT, cycles);
    if (cycles != value + 1) fail($sformatf("fault count %0d after a capture R reset", cycles));
    expect_spi(1, {3'b000, 13'h00D, 8'h02});
    expect_spi(1, {3'b000, 13'h00D, 8'h00});
    expect_training(1, 1);

    // Recovery from a capture fault with a role that never goes idle: cut at the time-out
    clear_seen();
    proc_idle    = 0;
    inject_fault = 1;
    #2000;
    inject_fault = 0;
    drained_at   = $realtime;
    wait (proc_rst);
    if ($realtime - drained_at < WINDOW * 8 - 2000 || $realtime - drained_at > 2 * WINDOW * 8 + 2000)
      fail($sformatf("recovery drain time-out after %0t ns", $realtime - drained_at));
    if (!clock_loss) fail("recovery drain time-out without clock_loss");
    proc_idle = 1;
    wait_running(200);
    expect_training(1, 1);
    expect_read(CTRL_DRAIN_CUTS, 2, REG_OK);

    // Read-only: a host write leaves the count
    write_reg(CTRL_DRAIN_CUTS, 32'h0);
    expect_read(CTRL_DRAIN_CUTS, 2, REG_OK);

    // A clock lost during training restarts the whole sequence
    read_reg(CTRL_LOSS_COUNT, value);
    clear_seen();
    write_reg(CTRL_RESET, 32'h1);
    wait (capl_align_request);
    capr_run = 0;
    #2000;
    if (!proc_rst || !capr_rst || !clock_loss) fail("loss during training did not restart the sequence");
    read_reg(CTRL_LOSS_COUNT, cycles);
    if (cycles != value + 1) fail($sformatf("loss count %0d after a loss during training", cycles));
    capr_run = 1;
    wait_running(300);
    u_adc_l.log_word.delete();
    u_adc_r.log_word.delete();

    #1000;
    if (outstanding != 0) fail("request left without an answer");
    if (u_adc_l.faults + u_adc_r.faults != 0) fail("SPI line faults, see above");
    if (errors == 0) $display("control: PASS");
    else             $display("control: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("control: FAIL, time-out");
    $finish;
  end

endmodule

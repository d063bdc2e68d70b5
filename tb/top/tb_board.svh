// Board around dgtz_top, shared by the top-level testbenches of both images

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

  adc_octal_source #(.SIDE(0)) adc_l (
    .dco(adc_l_dco), .fco(adc_l_fco), .lanes(adc_l_data),
    .spi_csn(adc_l_spi_csn), .spi_sclk(adc_l_spi_sclk), .spi_sdio(adc_l_spi_sdio)
  );

  adc_octal_source #(.SIDE(1)) adc_r (
    .dco(adc_r_dco), .fco(adc_r_fco), .lanes(adc_r_data),
    .spi_csn(adc_r_spi_csn), .spi_sclk(adc_r_spi_sclk), .spi_sdio(adc_r_spi_sdio)
  );

  dgtz_top #(.CLOCK_STEADY_CYCLES(CLOCK_STEADY)) dut (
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

  // SDRAM: two x16 parts behind output-cell and board delays (assumed figures)
  localparam real SDRAM_T_CO   = 3.0;
  localparam real SDRAM_FLIGHT = 0.5;

  logic        board_clk;
  logic [19:0] board_control = 20'hFFFFF;
  logic [3:0]  board_dqm;

  // The board sees COMMAND INHIBIT until two system clock edges have loaded the command
  // registers' reset value into the output cells. Two-state simulation starts those
  // registers at zero, which the part would take as LOAD MODE REGISTER.
  bit [1:0] sdram_clock_edges = '0;
  bit       sdram_pins_loaded;

  always @(posedge dut.sys_clk) if (!sdram_clock_edges[1]) sdram_clock_edges <= sdram_clock_edges + 2'd1;
  assign sdram_pins_loaded = sdram_clock_edges[1];

  always @(sdram_clk) board_clk <= #(SDRAM_T_CO + SDRAM_FLIGHT) sdram_clk;
  always @(sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a, sdram_pins_loaded)
    board_control <= #(SDRAM_T_CO + SDRAM_FLIGHT) sdram_pins_loaded ?
                     {sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a} : 20'hFFFFF;
  always @(sdram_dqm) board_dqm <= #(SDRAM_T_CO + SDRAM_FLIGHT) sdram_dqm;

  for (genvar part = 0; part < 2; part++) begin : g_sdram
    sdram_model #(
      .PART         (part),
      .POOL_PAGES   (4096),
      .DQ_IN_DELAY  (SDRAM_T_CO + SDRAM_FLIGHT),
      .DQ_OUT_DELAY (SDRAM_FLIGHT)
    ) u_part (
      .clk  (board_clk),
      .cke  (board_control[19]),
      .csn  (board_control[18]),
      .rasn (board_control[17]),
      .casn (board_control[16]),
      .wen  (board_control[15]),
      .ba   (board_control[14:13]),
      .a    (board_control[12:0]),
      .dqm  (board_dqm[2*part +: 2]),
      .dq   (sdram_dq[16*part +: 16])
    );
  end

  // PHY and host
  rgmii_host host (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd
  );

  // ------------------------------------------------------------------
  // Bookkeeping

  string case_name;
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    planting = 1'b0;
  int    failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Crate sample being taken now (ADC L)
  function automatic longint crate_sample_now();
    return longint'(($realtime * 1000.0 - adc_l.crate_origin_ps - adc_l.sample_phase()) / SAMPLE_PS);
  endfunction

  // ------------------------------------------------------------------
  // Time base monitor on the top level's own nets

  bit     aligned_seen = 1'b0;
  bit     fault_open = 1'b0;
  longint fault_first;
  longint alignment_offset = 0;
  longint alignment_index = 0;
  realtime alignment_time = 0.0;
  real    alignment_latency_ps = 0.0;
  int     alignments = 0;

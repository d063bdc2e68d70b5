// SDR SDRAM controller: two x16 parts on a 32-bit bus at 125 MHz, full-page bursts
//
// Every client command opens one row, moves 1 to 512 words in one burst, ends the burst with
// BURST TERMINATE and precharges the bank, so all banks are closed between commands and a
// refresh can go out at any command boundary. The state machine drives a first register stage,
// a second stage copies it next to the pins, and the I/O-cell registers launch it. A command
// can wait in a one-entry holding register while the previous burst runs, so full-page bursts
// follow each other with five idle bus cycles.
module sdram_ctrl #(
  // Timing in sys_clk cycles of 8 ns, from the assumed data-sheet figures
  parameter int POWERUP_CYCLES   = 12_500,  // 100 us
  parameter int T_RP             = 2,       // 15 ns
  parameter int T_RCD            = 2,       // 15 ns
  parameter int T_RAS            = 5,       // 37 ns
  parameter int T_RC             = 8,       // 60 ns
  parameter int T_WR             = 2,       // 14 ns
  parameter int T_RFC            = 9,       // 66 ns
  parameter int T_MRD            = 2,
  parameter int REFRESH_INTERVAL = 937      // 7.5 us, below tREFI of 7.8125 us
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sdram_clock,

  // Client
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [9:0]  cmd_words,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic [31:0] rd_data,
  output logic        rd_valid,

  // SDRAM pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_csn,
  output logic        sdram_rasn,
  output logic        sdram_casn,
  output logic        sdram_wen,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // {csn, rasn, casn, wen}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Full page, sequential, CAS latency 3, programmed burst length for writes
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_111;

  // From a READ in the first register stage to its word at rd_data: two register stages to
  // the pins, CAS latency 3, the capture edge one cycle after the SDRAM's (see the timing
  // budget in the memory unit's specification), the input cell and the output register.
  localparam int READ_DELAY = 8;

  // The TERMINATE cycle already counts towards tWR
  localparam int WRITE_RECOVERY = T_WR > 2 ? T_WR - 2 : 0;

  typedef enum logic [2:0] {
    S_INIT, S_IDLE, S_ACTIVATE, S_BURST, S_TERMINATE
  } state_t;

  localparam int INIT_WAIT    = 0;
  localparam int INIT_REFRESH = 1;
  localparam int INIT_MODE    = 3;
  localparam int INIT_DONE    = 4;

  state_t      state;
  logic [2:0]  init_step;
  // Each timer holds its remaining cycles less one and stops at -1, so its top bit is the
  // done flag. Compares against zero were four LUT levels of the path into the first
  // register stage, which set the system clock in the full device.
  logic [14:0] powerup_count;
  logic [5:0]  wait_count;
  logic [4:0]  ras_count;
  logic [4:0]  rc_count;
  logic [9:0]  beat_count;
  logic        powerup_done, wait_done, ras_done, rc_done, beat_last;

  assign powerup_done = powerup_count[14];
  assign wait_done    = wait_count[5];
  assign ras_done     = ras_count[4];
  assign rc_done      = rc_count[4];
  assign beat_last    = beat_count[9];
  logic [9:0]  refresh_count;
  logic        refresh_pending;

  // Holding register
  logic        hold_valid;
  logic        hold_write;
  logic [23:0] hold_addr;
  logic [9:0]  hold_words;

  // Burst in progress
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // First register stage
  logic [3:0]  stage_command;
  logic [1:0]  stage_ba;
  logic [12:0] stage_a;
  logic        stage_mask;
  logic        stage_read_beat;

  assign cmd_ready = !hold_valid && state != S_INIT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      hold_valid <= 1'b1;
    end else if (state == S_IDLE && hold_valid && !refresh_pending && wait_done && rc_done) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      hold_write <= cmd_write;
      hold_addr  <= cmd_addr;
      hold_words <= cmd_words;
    end
  end

  // Refresh timer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else if (state == S_INIT) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (state == S_IDLE && refresh_pending && wait_done)
        refresh_pending <= 1'b0;
      if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
        refresh_count   <= '0;
        refresh_pending <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 1'b1;
      end
    end
  end

  // Command sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= S_INIT;
      init_step       <= 3'(INIT_WAIT);
      powerup_count   <= 15'(POWERUP_CYCLES - 1);
      wait_count      <= '1;
      ras_count       <= '1;
      rc_count        <= '1;
      beat_count      <= '1;
      burst_write     <= 1'b0;
      burst_bank      <= '0;
      burst_column    <= '0;
      stage_command   <= CMD_INHIBIT;
      stage_ba        <= '0;
      stage_a         <= '0;
      stage_mask      <= 1'b1;
      stage_read_beat <= 1'b0;
      wr_ready        <= 1'b0;
    end else begin
      stage_command   <= CMD_NOP;
      stage_mask      <= 1'b1;
      stage_read_beat <= 1'b0;
      wr_ready        <= 1'b0;
      if (!wait_done) wait_count <= wait_count - 1'b1;
      if (!ras_done)  ras_count  <= ras_count - 1'b1;
      if (!rc_done)   rc_count   <= rc_count - 1'b1;

      case (state)
        // Power-up delay, PRECHARGE ALL, two refreshes, mode register
        S_INIT: begin
          if (init_step == 3'(INIT_WAIT)) begin
            stage_command <= CMD_INHIBIT;
            if (!powerup_done) begin
              powerup_count <= powerup_count - 1'b1;
            end else begin
              stage_command <= CMD_PRECHARGE;
              stage_a       <= 13'h0400;
              wait_count    <= 6'(T_RP - 2);
              init_step     <= 3'(INIT_REFRESH);
            end
          end else if (wait_done) begin
            if (init_step == 3'(INIT_MODE)) begin
              stage_command <= CMD_MODE;
              stage_ba      <= 2'b00;
              stage_a       <= MODE_WORD;
              wait_count    <= 6'(T_MRD - 2);
              init_step     <= 3'(INIT_DONE);
            end else if (init_step == 3'(INIT_DONE)) begin
              state <= S_IDLE;
            end else begin
              stage_command <= CMD_REFRESH;
              wait_count    <= 6'(T_RFC - 2);
              init_step     <= init_step + 1'b1;
            end
          end
        end

        S_IDLE: begin
          if (wait_done && refresh_pending) begin
            stage_command <= CMD_REFRESH;
            wait_count    <= 6'(T_RFC - 2);
          end else if (wait_done && rc_done && hold_valid) begin
            stage_command <= CMD_ACTIVE;
            stage_ba      <= hold_addr[10:9];
            stage_a       <= hold_addr[23:11];
            burst_write   <= hold_write;
            burst_bank    <= hold_addr[10:9];
            burst_column  <= hold_addr[8:0];
            beat_count    <= 10'(hold_words) - 10'd2;
            wait_count    <= 6'(T_RCD - 2);
            ras_count     <= 5'(T_RAS - 2);
            rc_count      <= 5'(T_RC - 2);
            state         <= S_ACTIVATE;
          end
        end

        S_ACTIVATE: begin
          if (wait_done) begin
            stage_command   <= burst_write ? CMD_WRITE : CMD_READ;
            stage_ba        <= burst_bank;
            stage_a         <= {4'b0000, burst_column};
            stage_mask      <= 1'b0;
            stage_read_beat <= !burst_write;
            wr_ready        <= burst_write;
            state           <= S_BURST;
          end
        end

        S_BURST: begin
          if (beat_last) begin
            // DQM stays low on a read so that the last word, masked two edges later, comes out
            stage_command <= CMD_TERMINATE;
            stage_mask    <= burst_write;
            wait_count    <= burst_write ? 6'(WRITE_RECOVERY - 1) : '1;
            state         <= S_TERMINATE;
          end else begin
            beat_count      <= beat_count - 1'b1;
            stage_mask      <= 1'b0;
            stage_read_beat <= !burst_write;
            wr_ready        <= burst_write;
          end
        end

        S_TERMINATE: begin
          if (wait_done && ras_done) begin
            stage_command <= CMD_PRECHARGE;
            stage_ba      <= burst_bank;
            stage_a       <= 13'h0000;
            wait_count    <= 6'(T_RP - 2);
            state         <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Second register stage, next to the pins
  logic [3:0]  pin_command;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic        pin_mask;
  logic        pin_drive;
  logic        pin_enable;
  logic [31:0] pin_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pin_command <= CMD_INHIBIT;
      pin_mask    <= 1'b1;
      pin_drive   <= 1'b0;
    end else begin
      pin_command <= stage_command;
      pin_mask    <= stage_mask;
      pin_drive   <= wr_ready;
    end
  end

  // The data drivers are enabled from a fabric register one cycle before the first word reaches
  // the pins and released as the last word's cycle ends, so the routed delay of the enable
  // stays clear of the write data eye. The enable is cleared on a clock edge, not at once, so
  // that a reset in a write burst releases the bus no earlier than the masks rise at the pins.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    pin_enable <= !rst && (wr_ready || pin_drive);
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    pin_ba   <= stage_ba;
    pin_a    <= stage_a;
    pin_data <= wr_data;
  end

  // Read word alignment
  logic [READ_DELAY-1:0] read_beats;
  logic [31:0]           capture_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      read_beats <= '0;
    else
      read_beats <= {read_beats[READ_DELAY-2:0], stage_read_beat};
  end

  always_ff @(posedge clk) begin
    rd_data <= capture_data;
  end

  assign rd_valid = read_beats[READ_DELAY-1];

  sdram_io u_io (
    .clk          (clk),
    .sdram_clock  (sdram_clock),
    .command      (pin_command),
    .ba           (pin_ba),
    .a            (pin_a),
    .mask         (pin_mask),
    .enable       (pin_enable),
    .write_data   (pin_data),
    .capture_data (capture_data),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_csn    (sdram_csn),
    .sdram_rasn   (sdram_rasn),
    .sdram_casn   (sdram_casn),
    .sdram_wen    (sdram_wen),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

endmodule

// Testbench models around the control unit: capture and processing slaves, ADC SPI port
`timescale 1ns/1ps

// Register slave with a programmable answer latency, counting what it executes
module register_slave #(
  parameter int ADDRESS_LIMIT = 16'h0100
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  logic [31:0] registers [16];
  int          latency = 1, executed = 0, wait_count = 0;
  logic        pending = 0;
  logic [15:0] last_addr;
  logic [31:0] answer;
  logic        answer_err;

  initial foreach (registers[i]) registers[i] = 32'hC000_0000 + i;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack <= 1'b0;
      pending <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        executed++;
        last_addr  = reg_addr;
        answer_err = (reg_addr & 16'h0FFF) >= ADDRESS_LIMIT;
        answer     = registers[reg_addr[3:0]];
        if (reg_write && !answer_err) registers[reg_addr[3:0]] <= reg_wdata;
        pending    <= 1'b1;
        wait_count <= latency;
      end else if (pending) begin
        if (wait_count <= 1) begin
          pending   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= answer;
          reg_err   <= answer_err;
        end else begin
          wait_count <= wait_count - 1;
        end
      end
    end
  end

endmodule

// Capture domain: aligns a set time after a rising align_request
module capture_model (
  input  logic clk,
  input  logic rst,
  input  logic align_request,
  output logic aligned,
  output logic align_error
);

  int   align_cycles = 200;
  int   count;
  logic [1:0] request_sync;
  logic       request_last;

  assign align_error = 1'b0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      request_sync <= '0;
      request_last <= 1'b0;
      aligned      <= 1'b0;
      count        <= -1;
    end else begin
      request_sync <= {request_sync[0], align_request};
      request_last <= request_sync[1];
      if (request_sync[1] && !request_last) count <= align_cycles;
      else if (count > 0)                   count <= count - 1;
      else if (count == 0) begin
        aligned <= 1'b1;
        count   <= -1;
      end
    end
  end

endmodule

// Processing domain: samples align after release; a capture fault holds until reset
module processing_model (
  input  logic clk,
  input  logic rst,
  input  logic capl_rst,
  input  logic capr_rst,
  input  logic inject_fault,
  output logic samples_aligned,
  output logic capture_fault
);

  int         count;
  logic [1:0] capture_held;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      samples_aligned <= 1'b0;
      capture_fault   <= 1'b1;
      count           <= 100;
      capture_held    <= '1;
    end else begin
      capture_held <= {capture_held[0], capl_rst || capr_rst};
      if (count > 0) count <= count - 1;
      if (count == 1 && !capture_held[1]) begin
        samples_aligned <= 1'b1;
        capture_fault   <= 1'b0;
      end
      if (samples_aligned && (capture_held[1] || inject_fault)) begin
        samples_aligned <= 1'b0;
        capture_fault   <= 1'b1;
      end
    end
  end

endmodule

// Three-wire ADC SPI port with a register file, logging every transfer
module adc_spi_model #(
  parameter realtime HALF_PERIOD_NS = 64.0
) (
  input  logic csn,
  input  logic sclk,
  input  logic sdio_master,
  input  logic sdio_master_oe,
  output logic sdio_line
);

  logic [7:0]  registers [8192];
  logic [23:0] shift;
  logic [12:0] address;
  int          bit_count;
  logic        reading = 0, driving = 0, drive_bit = 1;
  logic [23:0] log_word [$];
  int          faults = 0;
  realtime     last_rise = 0, last_fall = 0;
  logic        clock_seen = 0;

  initial foreach (registers[i]) registers[i] = 8'h00;

  // Both ends driving SDIO at a sampling edge, or an SCLK phase shorter than a half period
  always @(posedge sclk) begin
    if (!csn && driving && sdio_master_oe) begin
      faults++;
      $display("ERROR %0t: SDIO driven by master and ADC", $realtime);
    end
    if (!csn && clock_seen && $realtime - last_fall < HALF_PERIOD_NS - 0.01) begin
      faults++;
      $display("ERROR %0t: SCLK low for %0.1f ns", $realtime, $realtime - last_fall);
    end
    last_rise  = $realtime;
    clock_seen = 1;
  end

  always @(negedge sclk) begin
    if (!csn && $realtime - last_rise < HALF_PERIOD_NS - 0.01) begin
      faults++;
      $display("ERROR %0t: SCLK high for %0.1f ns", $realtime, $realtime - last_rise);
    end
    last_fall = $realtime;
  end

  assign sdio_line = sdio_master_oe ? sdio_master : (driving ? drive_bit : 1'b1);

  always @(negedge csn) begin
    clock_seen = 0;
    bit_count = 0;
    shift     = '0;
    reading   = 0;
    driving   = 0;
  end

  always @(posedge sclk) begin
    if (!csn) begin
      shift = {shift[22:0], sdio_line};
      bit_count++;
      if (bit_count == 16) begin
        reading = shift[15];
        address = shift[12:0];
      end
      if (bit_count == 24) begin
        log_word.push_back(shift);
        if (!shift[23]) registers[shift[20:8]] = shift[7:0];
      end
    end
  end

  always @(negedge sclk) begin
    if (!csn && reading && bit_count >= 16 && bit_count < 24) begin
      driving   = 1;
      drive_bit = registers[address][23 - bit_count];
    end
  end

  always @(posedge csn) driving = 0;

endmodule

// Testbench for reg_bridge: answers, held domain, time-out, late answers, hold mid-access
`timescale 1ns/1ps
module reg_bridge_tb;
  import dgtz_pkg::*;

  localparam int TIMEOUT = 64;

  logic        clk = 0, rst = 1, target_clk = 0;
  logic        domain_hold = 1;
  logic        req = 0, write = 0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, settled, target_held;
  logic [31:0] rdata;
  logic [1:0]  status;
  logic        target_req, target_write, target_ack = 0, target_err = 0;
  logic [15:0] target_addr;
  logic [31:0] target_wdata, target_rdata = '0;

  reg_bridge #(.TIMEOUT_CYCLES(TIMEOUT)) u_dut (.*);

  always #4 clk = ~clk;

  logic    target_run  = 1;
  realtime target_half = 6.25;

  always begin
    if (target_run) #(target_half) target_clk = ~target_clk;
    else            @(posedge target_run);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // Target: register file, answer after a set number of cycles
  logic [31:0] registers [16];
  int          latency = 1, executed = 0;
  realtime     executed_at;
  logic        answer_pending = 0;
  int          answer_wait;
  logic [31:0] answer_data;
  logic        answer_err;

  always @(posedge target_clk) begin
    target_ack <= 1'b0;
    if (target_req) begin
      executed++;
      executed_at = $realtime;
      answer_err  = target_addr[15:8] != 0;
      answer_data = registers[target_addr[3:0]];
      if (target_write && !answer_err) registers[target_addr[3:0]] <= target_wdata;
      answer_pending <= 1'b1;
      answer_wait    <= latency;
    end else if (answer_pending) begin
      if (answer_wait <= 1) begin
        answer_pending <= 1'b0;
        target_ack     <= 1'b1;
        target_rdata   <= answer_data;
        target_err     <= answer_err;
      end else begin
        answer_wait <= answer_wait - 1;
      end
    end
  end

  // Exactly one answer per request
  int outstanding = 0;

  always @(posedge clk) begin
    if (ack) begin
      if (outstanding == 0) fail("answer without a request");
      outstanding--;
    end
    if (req) outstanding++;
  end

  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] answer, output logic [31:0] read_value, output int cycles);
    @(negedge clk);
    req   = 1;
    write = is_write;
    addr  = address;
    wdata = data;
    @(negedge clk);
    req    = 0;
    cycles = 1;
    while (!ack && cycles < 10 * TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!ack) fail("no answer");
    answer     = status;
    read_value = rdata;
  endtask

  logic [1:0]  answer;
  logic [31:0] value;
  int          cycles, executed_before, done_ok;
  int          race_ok = 0, race_timeout = 0;
  realtime     answered_at;

  initial begin
    foreach (registers[i]) registers[i] = 32'hA000_0000 + i;
    #30 rst = 0;

    // Held domain answers at once
    access(1, 16'h0003, 32'h1111_2222, answer, value, cycles);
    if (answer != REG_ERR_RESET || cycles > 2) fail($sformatf("held: status %0d after %0d cycles", answer, cycles));
    if (executed != 0) fail("held access reached the target");
    if (!target_held) fail("target half not held with the domain");

    // Release, then try every cycle: the first answer that is not a reset error is good
    domain_hold = 0;
    done_ok = 0;
    for (int i = 0; i < 200 && done_ok == 0; i++) begin
      access(1, 16'h0003, 32'h1111_2222, answer, value, cycles);
      if (answer == REG_OK) done_ok = i + 1;
      else if (answer != REG_ERR_RESET) fail($sformatf("after release: status %0d", answer));
    end
    if (done_ok == 0) fail("no access succeeded after release");
    if (executed != 1) fail($sformatf("%0d executions after release, expected 1", executed));
    if (target_held) fail("target half still held after release");

    // Normal traffic and decode errors
    access(0, 16'h0003, 0, answer, value, cycles);
    if (answer != REG_OK || value != 32'h1111_2222) fail($sformatf("read back %h status %0d", value, answer));
    access(0, 16'h0100, 0, answer, value, cycles);
    if (answer != REG_ERR_DECODE) fail("target error not mapped to a decode error");

    // Target clock stops: time-out, then immediate time-outs, never executed late
    target_run = 0;
    executed_before = executed;
    access(1, 16'h0004, 32'h5555_0004, answer, value, cycles);
    if (answer != REG_ERR_TIMEOUT || cycles < TIMEOUT) fail($sformatf("stopped clock: status %0d after %0d cycles", answer, cycles));
    access(0, 16'h0004, 0, answer, value, cycles);
    if (answer != REG_ERR_TIMEOUT || cycles > 2) fail($sformatf("after time-out: status %0d after %0d cycles", answer, cycles));
    #500 target_run = 1;
    #1500;
    if (executed != executed_before) fail("abandoned request executed after the clock returned");
    access(0, 16'h0004, 0, answer, value, cycles);
    if (answer != REG_OK || value != 32'hA000_0004) fail($sformatf("after clock return: %h status %0d", value, answer));

    // Time-out racing a late answer: one answer each, execution never after a time-out answer
    for (int l = 2 * TIMEOUT / 3 - 8; l < 2 * TIMEOUT / 3 + 8; l++) begin
      latency = l;
      executed_before  = executed;
      access(1, 16'h0005, 32'h7700_0000 + l, answer, value, cycles);
      answered_at = $realtime;
      if (answer == REG_OK) race_ok++;
      if (answer == REG_ERR_TIMEOUT) begin
        race_timeout++;
        if (executed != executed_before && executed_at > answered_at) fail("timed-out access executed late");
        #300;
        if (executed > executed_before + 1) fail("timed-out access executed twice");
      end else if (answer != REG_OK) begin
        fail($sformatf("latency %0d: status %0d", l, answer));
      end
      latency = 1;
      access(0, 16'h0006, 0, answer, value, cycles);
      while (answer == REG_ERR_TIMEOUT) begin
        #100;
        access(0, 16'h0006, 0, answer, value, cycles);
      end
      if (answer != REG_OK || value != 32'hA000_0006) fail($sformatf("after race %0d: %h status %0d", l, value, answer));
    end

    if (race_ok == 0 || race_timeout == 0) fail($sformatf("race sweep missed the boundary: %0d answered, %0d timed out", race_ok, race_timeout));

    // Domain held in the middle of a slow access
    latency = 40;
    fork
      access(0, 16'h0007, 0, answer, value, cycles);
      begin
        #100 domain_hold = 1;
      end
    join
    if (answer != REG_ERR_RESET) fail($sformatf("hold mid-access: status %0d", answer));
    if (!target_held) fail("target half not held after a hold mid-access");
    #400 domain_hold = 0;
    latency = 1;
    access(0, 16'h0008, 0, answer, value, cycles);
    while (answer == REG_ERR_RESET) access(0, 16'h0008, 0, answer, value, cycles);
    if (answer != REG_OK || value != 32'hA000_0008) fail($sformatf("after mid-access hold: %h status %0d", value, answer));

    #100;
    if (outstanding != 0) fail("request left without an answer");
    if (errors == 0) $display("reg_bridge: PASS");
    else             $display("reg_bridge: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("reg_bridge: FAIL, time-out");
    $finish;
  end

endmodule

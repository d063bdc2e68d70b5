// A target that answers an abandoned access late, after its clock returns
`timescale 1ns/1ps
module late_answer_tb;
  import dgtz_pkg::*;

  logic        clk = 0, rst = 1, target_clk = 0;
  logic        domain_hold = 0;
  logic        req = 0, write = 0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, settled, target_held;
  logic [31:0] rdata;
  logic [1:0]  status;
  logic        target_req, target_write, target_ack = 0, target_err = 0;
  logic [15:0] target_addr;
  logic [31:0] target_wdata, target_rdata = '0;

  reg_bridge #(.QUIET_LOG2(`BRIDGE_QUIET)) u_dut (.*);

  always #4 clk = ~clk;
  logic target_run = 1;
  always begin
    if (target_run) #6.25 target_clk = ~target_clk;
    else            @(posedge target_run);
  end

  // Target: address 0x8xxx answers after slow_latency cycles, others after 4
  int slow_latency;
  int due [$];
  logic [31:0] value [$];
  int cycle = 0;
  always @(posedge target_clk) begin
    cycle++;
    target_ack <= 1'b0;
    if (target_req) begin
      due.push_back(cycle + (target_addr[15] ? slow_latency : 4));
      value.push_back({16'hA000, target_addr});
      if (target_addr[15]) target_run = 0;   // clock stops just after the slow access arrives
    end
    for (int i = 0; i < due.size(); i++)
      if (due[i] == cycle) begin
        target_ack   <= 1'b1;
        target_rdata <= value[i];
      end
  end

  task automatic access(input logic [15:0] address, output logic [1:0] answer, output logic [31:0] read_value);
    @(negedge clk); req = 1; addr = address;
    @(negedge clk); req = 0;
    while (!ack) @(negedge clk);
    answer = status; read_value = rdata;
  endtask

  logic [1:0] answer; logic [31:0] data;
  int wrong = 0;
  initial begin
    if (!$value$plusargs("latency=%d", slow_latency)) slow_latency = 68;
    #30 rst = 0;
    do access(16'h0001, answer, data); while (answer != REG_OK);
    fork
      access(16'h8000, answer, data);
      begin #6000 target_run = 1; end
    join
    $display("slow access: status %0d", answer);
    do access(16'h0002, answer, data); while (answer == REG_ERR_TIMEOUT || answer == REG_ERR_RESET);
    if (data != 32'hA000_0002) begin
      $display("latency %0d: next access got %h status %0d, expected a0000002", slow_latency, data, answer);
      wrong = 1;
    end
    #2000;
    $display("latency %0d: %s", slow_latency, wrong ? "WRONG ANSWER" : "ok");
    $finish;
  end
endmodule

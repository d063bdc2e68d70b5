// Four-state check of the image B role: no unknown control output after reset
module tb_role_b_smoke;
  import dgtz_pkg::*;

  logic                                        clk = 1'b0, rst = 1'b1;
  logic                                        sample_strobe = 1'b0;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]    sample = '0;
  logic [INDEX_BITS-1:0]                       sample_index = '0;
  logic [NUM_CHANNELS-1:0][RING_ADDR_BITS-1:0] ring_addr;
  logic [NUM_CHANNELS-1:0]                     role_trigger;
  logic                                        role_busy, buffer_free, role_idle;
  logic [3:0]                                  buffer_count;
  logic [7:0]                                  trigger_latency;
  logic [15:0]                                 role_id;
  logic [EVENT_BITS-1:0]                       event_data;
  logic                                        event_valid, event_last;
  logic                                        reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [REG_ADDR_BITS-1:0]                    reg_addr = '0;
  logic [REG_DATA_BITS-1:0]                    reg_wdata = '0, reg_rdata;

  dgtz_role u_role (
    .clk              (clk),
    .rst              (rst),
    .sample_strobe    (sample_strobe),
    .sample           (sample),
    .sample_flags     ('0),
    .sample_index     (sample_index),
    .timestamp        (sample_index),
    .timestamp_epoch  (2'd0),
    .timestamp_synced (1'b1),
    .restart_index    (48'd0),
    .capture_fault    (1'b0),
    .trigger_valid    (1'b0),
    .trigger_index    (48'd0),
    .trigger_time     (48'd0),
    .trigger_epoch    (2'd0),
    .trigger_number   (32'd0),
    .trigger_flags    (8'd0),
    .ring_addr        (ring_addr),
    .ring_data        ('0),
    .role_trigger     (role_trigger),
    .role_busy        (role_busy),
    .buffer_count     (buffer_count),
    .buffer_free      (buffer_free),
    .trigger_latency  (trigger_latency),
    .role_id          (role_id),
    .role_idle        (role_idle),
    .event_data       (event_data),
    .event_valid      (event_valid),
    .event_last       (event_last),
    .event_ready      (1'b1),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  always #6.25 clk = !clk;

  int errors = 0, hits = 0, acks = 0;
  bit checking = 1'b0;

  // Control outputs after reset, data outputs while qualified
  always @(negedge clk) if (checking) begin
    if ((^{role_trigger, role_busy, buffer_free, role_idle, event_valid, reg_ack, buffer_count,
           trigger_latency, role_id}) === 1'bx) begin
      errors++;
      $display("unknown control output at %0t: role_trigger %b role_busy %b buffer_free %b role_idle %b event_valid %b reg_ack %b",
               $time, role_trigger, role_busy, buffer_free, role_idle, event_valid, reg_ack);
    end
    if (event_valid && (^{event_data, event_last}) === 1'bx) begin
      errors++;
      $display("unknown event word at %0t", $time);
    end
    if (reg_ack && (^reg_rdata) === 1'bx) begin
      errors++;
      $display("unknown read data at %0t", $time);
    end
    if (event_valid && event_last) hits++;
    if (reg_ack) acks++;
  end

  // Strobes, and on channel 1 a step of 1,000 at sample 300 that lasts 100 samples
  always @(posedge clk) if (!rst) begin
    sample_strobe <= !sample_strobe;
    if (sample_strobe) begin
      sample_index <= sample_index + 1;
      sample[1]    <= sample_index >= 299 && sample_index < 399 ? 16'd1000 : 16'd0;
    end
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    checking <= 1'b1;

    // Channel 1 as in the CFD example, the first write in the first cycle after reset
    write_register(16'h8114, 32'h0080_0202);
    write_register(16'h8115, 32'd500);
    write_register(16'h8116, 32'h0816_0014);
    write_register(16'h8110, 32'h0000_0001);

    // The hit leaves when the timestamp passes its time by 2,176 samples
    repeat (2 * 2800) @(posedge clk);

    if (acks != 4) begin
      errors++;
      $display("%0d register acknowledges, expected 4", acks);
    end
    if (hits != 1) begin
      errors++;
      $display("%0d hits, expected 1", hits);
    end
    if (errors == 0) $display("smoke pass");
    else $display("smoke FAIL, %0d errors", errors);
    $finish;
  end
endmodule

// Capture clock cycle count against the processing clock
//
// The capture half counts its clock cycles in Gray code, and we sample that count on
// both edges of the processing clock. Four processing cycles (50 ns) hold exactly seven
// capture cycles, so every sample is seven counts ahead of the sample of the same edge
// four cycles earlier. The eight edges of those four cycles sit half a bit period apart
// in capture phase, so at most one of them can land on a capture edge and read one
// count off, and the sum of the last eight steps is 56 give or take one. A lost
// bit-clock cycle delays the capture clock by half its period and takes one count from
// four of the eight edges, so the sum moves by at least three.
module slip_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] count_gray,
  output logic       slip
);

  // Rising-edge samples
  logic [4:0] rise_gray;

  sync_bit #(.WIDTH(5)) u_rise_sync (.clk(clk), .rst(rst), .d(count_gray), .q(rise_gray));

  // Falling-edge samples, handed to the rising edge half a cycle after they resolve
  (* async_reg = "true" *) logic [1:0][4:0] fall_chain;
  logic [4:0] fall_gray;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) fall_chain <= '0;
    else     fall_chain <= {fall_chain[0], count_gray};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fall_gray <= '0;
    else     fall_gray <= fall_chain[1];
  end

  function automatic logic [4:0] binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  // Count history, four cycles of each edge
  logic [3:0][4:0] rise_history, fall_history;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rise_history <= '0;
      fall_history <= '0;
    end else begin
      rise_history <= {rise_history[2:0], binary(rise_gray)};
      fall_history <= {fall_history[2:0], binary(fall_gray)};
    end
  end

  // Step of each edge against four cycles earlier, less seven. A stopped clock gives -7.
  function automatic logic signed [5:0] step_error(input logic [4:0] latest, input logic [4:0] earlier);
    logic [4:0] step;
    step = latest - earlier;
    return 6'(step) - 6'sd7;
  endfunction

  // Sum of the last four pairs of steps, kept as a running sum
  logic signed [6:0]  pair_error;
  logic [3:0][6:0]    pair_history;
  logic signed [8:0]  deviation, next_deviation;
  logic [4:0]         warm;

  assign next_deviation = deviation + 9'(pair_error) - 9'($signed(pair_history[3]));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pair_error   <= '0;
      pair_history <= '0;
      deviation    <= '0;
      warm         <= '0;
      slip         <= 1'b0;
    end else begin
      pair_error   <= 7'(step_error(binary(rise_gray), rise_history[3])) + 7'(step_error(binary(fall_gray), fall_history[3]));
      pair_history <= {pair_history[2:0], pair_error};
      deviation    <= next_deviation;
      if (warm != '1) warm <= warm + 5'd1;
      slip <= &warm && (next_deviation > 9'sd1 || next_deviation < -9'sd1);
    end
  end

endmodule

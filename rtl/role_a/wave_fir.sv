// Trigger FIR of one channel
//
// Eight taps on four multipliers: the even taps are multiplied in the first cycle after a sample
// enters the delay line and the odd taps in the second, and one adder tree sums both halves in
// turn. The compare limit is the threshold already shifted by the FIR shift, so
// floor(f / 2^shift) >= threshold becomes f >= limit with no shifter in the compare. A rising
// edge of the compare sets trigger for two cycles, from exactly 8 cycles after the strobe that
// brought the sample in.
module wave_fir (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    strobe,
  input  logic signed [15:0]      sample,
  input  logic                    enable,
  input  logic [7:0][15:0]        coeff,
  input  logic [35:0]             limit,
  output logic                    trigger
);

  // Strobe phases
  logic [6:0] phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) phase <= '0;
    else     phase <= {phase[5:0], strobe};
  end

  // Delay line. It is reset so that the first sums after a reset are known values.
  logic signed [7:0][15:0] history;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         history <= '0;
    else if (strobe) history <= {history[6:0], sample};
  end

  // Operands, even taps then odd taps
  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic signed [31:0] product   [4];
  logic signed [31:0] product_q [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      operand_a[k] <= phase[0] ? history[2*k]     : history[2*k+1];
      operand_b[k] <= phase[0] ? coeff[2*k]       : coeff[2*k+1];
      product[k]   <= operand_a[k] * operand_b[k];
      product_q[k] <= product[k];
    end
  end

  // Adder tree, shared by both halves. The products take a second register because the
  // multiplier sites can lie far from the channel's other logic. To keep the latency, the last
  // sum is not registered and the compare takes it directly.
  logic signed [32:0] pair_sum [2];
  logic signed [33:0] half_sum, even_sum;
  logic signed [34:0] sum;

  always_ff @(posedge clk) begin
    pair_sum[0] <= 33'(product_q[0]) + 33'(product_q[1]);
    pair_sum[1] <= 33'(product_q[2]) + 33'(product_q[3]);
    half_sum    <= 34'(pair_sum[0]) + 34'(pair_sum[1]);
    if (phase[5]) even_sum <= half_sum;
  end

  assign sum = 35'(even_sum) + 35'(half_sum);

  // Compare and rising edge, held for two cycles
  logic fire, fire_last, rise, rise_last;

  assign fire = enable && ($signed(36'(sum)) >= $signed(limit));
  assign rise = phase[6] && fire && !fire_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fire_last <= 1'b0;
      rise_last <= 1'b0;
      trigger   <= 1'b0;
    end else begin
      if (phase[6]) fire_last <= fire;
      rise_last <= rise;
      trigger   <= rise || rise_last;
    end
  end

endmodule

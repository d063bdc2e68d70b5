// Registered operands into subtractions, compares and sums, for the carry netlist checks
module carry_unit (
  input  logic        clock,
  input  logic [11:0] first,
  input  logic [11:0] second,
  input  logic [15:0] wide,
  input  logic [8:0]  narrow,
  input  logic [4:0]  step,
  output logic [11:0] difference,
  output logic [12:0] negated,
  output logic [12:0] rise,
  output logic [15:0] total,
  output logic [8:0]  reversed,
  output logic        below,
  output logic        at_least,
  output logic        signed_below
);

  logic [11:0]        first_q, second_q;
  logic signed [11:0] level, threshold;
  logic [15:0]        wide_q;
  logic [8:0]         narrow_q;
  logic [4:0]         step_q;

  always_ff @(posedge clock) begin
    first_q   <= first;
    second_q  <= second;
    wide_q    <= wide;
    narrow_q  <= narrow;
    step_q    <= step;
  end

  assign level     = first_q;
  assign threshold = second_q;

  always_ff @(posedge clock) begin
    difference   <= first_q - second_q;
    negated      <= 13'(-level);
    rise         <= 13'(threshold - level);
    total        <= wide_q + 16'(~narrow_q) + 16'(~step_q);
    reversed     <= ~narrow_q + {4'd0, step_q};
    below        <= first_q < second_q;
    at_least     <= !(13'(narrow_q) < 13'(first_q));
    signed_below <= $signed(wide_q) < 16'(threshold);
  end

endmodule

// Two copies with operands of their own, so that opt_merge keeps both, one named as a role and
// one standing in for the shell
module carry_top (
  input  logic        clock,
  input  logic [53:0] role_operands,
  input  logic [53:0] shell_operands,
  output logic [65:0] role_results,
  output logic [65:0] shell_results
);

  carry_unit u_role (
    .clock,
    .first        (role_operands[11:0]),
    .second       (role_operands[23:12]),
    .wide         (role_operands[39:24]),
    .narrow       (role_operands[48:40]),
    .step         (role_operands[53:49]),
    .difference   (role_results[11:0]),
    .negated      (role_results[24:12]),
    .rise         (role_results[37:25]),
    .total        (role_results[53:38]),
    .reversed     (role_results[62:54]),
    .below        (role_results[63]),
    .at_least     (role_results[64]),
    .signed_below (role_results[65])
  );

  carry_unit u_shell (
    .clock,
    .first        (shell_operands[11:0]),
    .second       (shell_operands[23:12]),
    .wide         (shell_operands[39:24]),
    .narrow       (shell_operands[48:40]),
    .step         (shell_operands[53:49]),
    .difference   (shell_results[11:0]),
    .negated      (shell_results[24:12]),
    .rise         (shell_results[37:25]),
    .total        (shell_results[53:38]),
    .reversed     (shell_results[62:54]),
    .below        (shell_results[63]),
    .at_least     (shell_results[64]),
    .signed_below (shell_results[65])
  );

endmodule

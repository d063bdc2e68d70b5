// Two netlists of carry_top side by side on the same random operands
`timescale 1ns / 1ps
module carry_pair_tb;

  logic        clock = 1'b0;
  logic [53:0] role_operands, shell_operands;
  logic [65:0] reference_role, reference_shell, candidate_role, candidate_shell;
  int          vectors, differing, unknown;

  carry_reference u_reference (
    .clock, .role_operands, .shell_operands, .role_results(reference_role), .shell_results(reference_shell)
  );

  carry_candidate u_candidate (
    .clock, .role_operands, .shell_operands, .role_results(candidate_role), .shell_results(candidate_shell)
  );

  // Every eighth operand set is all ones or all zeros, to run the carries the full length
  function automatic logic [53:0] operands(input int cycle);
    case (cycle % 8)
      3:       return '1;
      5:       return '0;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%d", vectors)) vectors = 4000;
    differing = 0;
    unknown   = 0;
    for (int cycle = 0; cycle < vectors; cycle++) begin
      role_operands  = operands(cycle);
      shell_operands = operands(cycle + 1);
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      // Icarus 13 reports a 264-bit concatenation of these nets as unknown when it is not, so
      // each netlist is tested on its own
      if ((^{reference_role, reference_shell}) === 1'bx || (^{candidate_role, candidate_shell}) === 1'bx) unknown++;
      if ({reference_role, reference_shell} !== {candidate_role, candidate_shell}) begin
        if (differing == 0) $display("first difference at cycle %0d: role %h against %h, shell %h against %h",
                                     cycle, reference_role, candidate_role, reference_shell, candidate_shell);
        differing++;
      end
    end
    $display("RESULT %0d cycles, %0d differing, %0d with unknown bits", vectors, differing, unknown);
    $finish;
  end

endmodule

// Constant output of a role, held in flops
//
// A role output that is a plain constant leaves the shell flop that registers it with a
// constant data input, and which shell flops those are differs between the images. The packer
// puts its constant driver in the slice of one such flop, so that slice would differ between
// the images too and the shell placement of one image would not route in the other. These flops
// load the value through rst, which is low whenever the else branch runs.
module role_constant #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] value
);

  // The value holds from configuration too, before any reset
  /* verilator lint_off PROCASSINIT */
  initial value = VALUE;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) value <= VALUE;
    else     value <= VALUE ^ {WIDTH{rst}};
  end

endmodule

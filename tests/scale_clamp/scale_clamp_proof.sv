// ============================================================================
// scale_clamp_proof.sv
// The stepper's scale clamp against the frozen RTL's expressions
// ============================================================================
// scripts/scale_clamp.sh puts the stepper's clamp_magnitude function, as the
// RTL has it, in place of the include below, and Yosys proves by SAT that
// `ok` is 1 for every offset. The reference side is the frozen RTL's
// (commit 3b84224): the full magnitude, negated through all its upper bits,
// then clamped to 1..48.
module scale_clamp_proof (
  input  logic [31:0] offset,
  output logic        ok
);

  function automatic logic [5:0] clamp_scale(input logic [15:0] value);
    if (value == 16'd0) begin
      return 6'd1;
    end else if (value > 16'd48) begin
      return 6'd48;
    end else begin
      return value[5:0];
    end
  endfunction

`include "clamp_magnitude.svh"

  // Vertical scale: integer part above bit 16
  logic [15:0] sy_magnitude;
  assign sy_magnitude = offset[31] ? (~offset[31:16] + 16'(offset[15:0] == 16'd0)) : offset[31:16];

  // Horizontal scale: integer part above bit 18
  logic [13:0] sx_magnitude;
  assign sx_magnitude = offset[31] ? (~offset[31:18] + 14'(offset[17:0] == 18'd0)) : offset[31:18];

  assign ok = (clamp_scale(sy_magnitude) == clamp_magnitude(offset[31:16], offset[15:0] == 16'd0)) &&
              (clamp_scale({2'b00, sx_magnitude}) ==
               clamp_magnitude({{2{offset[31]}}, offset[31:18]}, offset[17:0] == 18'd0));

endmodule

// ============================================================================
// scan_cells.v
// Scan flip-flop models with a clock-to-Q delay
// ============================================================================
// These replace the kit models of the scan flip-flops in the shift testbench.
// Without a delay on Q, a flip-flop behind a clock gate or more clock buffers
// takes its neighbour's new value in the same time step, and bits are lost.
// A table primitive is used because it simulates about twice as fast as an
// always block over the 29,000 flip-flops.
`timescale 1ns / 10ps

// Unlisted cases (an unknown clock edge, scan enable or selected data) give X
primitive scan_flop_state (q, clk, d, scd, sce, rb);
  output q;
  reg    q;
  input  clk, d, scd, sce, rb;

  table
  // clk  d  scd  sce  rb  : q : next
     ?    ?  ?    ?    0   : ? : 0;
     r    0  ?    0    1   : ? : 0;
     r    1  ?    0    1   : ? : 1;
     r    ?  0    1    1   : ? : 0;
     r    ?  1    1    1   : ? : 1;
     r    0  0    x    1   : ? : 0;
     r    1  1    x    1   : ? : 1;
     n    ?  ?    ?    1   : ? : -;
     n    ?  ?    ?    x   : ? : -;
     ?    *  ?    ?    1   : ? : -;
     ?    ?  *    ?    1   : ? : -;
     ?    ?  ?    *    1   : ? : -;
     ?    *  ?    ?    x   : ? : -;
     ?    ?  *    ?    x   : ? : -;
     ?    ?  ?    *    x   : ? : -;
     0    ?  ?    ?    p   : ? : -;
     1    ?  ?    ?    p   : ? : -;
  endtable
endprimitive

`celldefine
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire state;

  scan_flop_state (state, CLK, D, SCD, SCE, RESET_B);
  buf #0.2 (Q, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire state;

  scan_flop_state (state, CLK, D, SCD, SCE, RESET_B);
  buf #0.2 (Q, state);

endmodule
`endcelldefine

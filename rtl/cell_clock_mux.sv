// ============================================================================
// cell_clock_mux.sv : static clock select
// ============================================================================

module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no two-input mux, so the clock passes through one AO22 with
  // the select inverted beside it. The select is static in each mode.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule

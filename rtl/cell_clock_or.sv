// ============================================================================
// cell_clock_or.sv : clock combine of two gated clocks
// ============================================================================

module cell_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk
);

  OR2x4_ASAP7_75t_R u_or (
    .A (clk0),
    .B (clk1),
    .Y (clk)
  );

endmodule

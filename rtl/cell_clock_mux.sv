// ============================================================================
// cell_clock_mux.sv : static clock select
// ============================================================================

module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // The select is static in each mode
  assign clk = select ? clk1 : clk0;

endmodule

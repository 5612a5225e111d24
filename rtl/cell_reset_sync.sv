// ============================================================================
// cell_reset_sync.sv : reset synchronizer, active-low in, active-high out
// ============================================================================

module cell_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Registers have no asynchronous reset, so assertion is also seen two
  // clock edges after the input falls. Every clock runs while in reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule

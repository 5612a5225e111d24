// ============================================================================
// req_gray_sync.sv : Gray count synchronizer and binary decode
// ============================================================================

module req_gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] synced;

  cell_sync #(.WIDTH(WIDTH)) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (synced)
  );

  always_comb begin
    count[WIDTH-1] = synced[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      count[bit_index] = count[bit_index+1] ^ synced[bit_index];
  end

endmodule

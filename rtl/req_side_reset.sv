// ============================================================================
// req_side_reset.sv : one side of a crossing, reset handshake
// ============================================================================

module req_side_reset #(
  parameter bit FOLLOW = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic peer_flag,
  output logic flag,
  output logic closed,
  output logic clear
);

  // Cycles after reset and hold end: pointers clear from CLEAR_START on,
  // and the flag falls at FLAG_END
  localparam logic [3:0] CLEAR_START = 4'd2;
  localparam logic [3:0] FLAG_END    = 4'd8;

  logic       peer;
  logic       active;
  logic [3:0] count;

  cell_sync u_peer_sync (
    .clk (clk),
    .d   (peer_flag),
    .q   (peer)
  );

  // With FOLLOW the flag also answers the peer's flag. Only one side of a
  // crossing may follow, or the two flags could hold each other up.
  assign active = reset || hold || (FOLLOW && peer);

  always_ff @(posedge clk) begin
    if (active) begin
      count <= '0;
      flag  <= 1'b1;
    end else if (count != FLAG_END) begin
      count <= count + 4'd1;
      flag  <= count != FLAG_END - 4'd1;
    end else begin
      flag  <= 1'b0;
    end
  end

  assign closed = active || flag || peer;

  // Crossing pointers clear only after the peer has had time to see the
  // flag, and are held clear while the peer is seen closed. The peer then
  // never reads a cleared pointer as a step of the old count.
  assign clear = !active && ((flag && count >= CLEAR_START) || peer);

endmodule

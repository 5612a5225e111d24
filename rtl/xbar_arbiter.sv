// ============================================================================
// xbar_arbiter.sv : rotating-priority arbiter with its own pointer
// ============================================================================

module xbar_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,

  // Pointer update, one past the winner given
  input  logic             advance,
  input  logic [WIDTH-1:0] winner
);

  // Requests at or above the pointer come first
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  assign masked     = request & mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + WIDTH'(1));

  // Pointer moves to one past the winner, as in iSLIP
  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '1;
    end else if (advance) begin
      mask <= ~((winner << 1) - WIDTH'(1));
    end
  end

endmodule

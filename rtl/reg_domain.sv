// ============================================================================
// reg_domain.sv : domain side of a register handshake
// ============================================================================

module reg_domain #(
  parameter int                     CONFIG_BITS  = 8,
  parameter logic [CONFIG_BITS-1:0] CONFIG_RESET = '0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   copy_rst,

  // Crossing from the register clock
  input  logic                   request,
  input  logic [CONFIG_BITS-1:0] config_data,
  output logic                   acknowledge,

  // Domain side
  output logic [CONFIG_BITS-1:0] config_copy,
  input  logic [31:0]            status_word,
  output logic [31:0]            snapshot
);

  logic request_sync;

  cell_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Every transfer refreshes the configuration copy and takes a status
  // snapshot in one cycle, then acknowledges both. A reset keeps an
  // acknowledge that the register clock has not yet released, so that a
  // request is served once and its snapshot stays still while it is read.
  // The copy returns to its reset value only with the register reset, so a
  // reset of this domain alone keeps the configuration as programmed.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      config_copy <= config_data;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
    if (copy_rst) begin
      config_copy <= CONFIG_RESET;
    end
  end

  // No acknowledge is given in reset, so a snapshot taken then is replaced
  // before it is read
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge) begin
      snapshot <= status_word;
    end
  end

endmodule

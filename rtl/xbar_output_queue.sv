// ============================================================================
// xbar_output_queue.sv : two-flit output register for a quadrant port
// ============================================================================

module xbar_output_queue
  import truckee_pkg::*;
(
  input  logic  clk,
  input  logic  rst,

  // From the crossbar
  input  logic  in_valid,
  input  flit_t in_flit,
  output logic  in_space,

  // Quadrant request port
  output logic  out_valid,
  output flit_t out_flit,
  input  logic  out_ready
);

  // The port register holds the oldest flit and the spare register catches
  // the flit that arrives while the port stalls. Space depends on the spare
  // alone, so the late port ready only steers the load of the two registers
  // and never reaches the allocator.
  logic  spare_valid;
  flit_t spare_flit;
  logic  port_free;

  assign in_space  = !spare_valid;
  assign port_free = !out_valid || out_ready;

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (port_free) begin
      out_valid <= spare_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      out_flit <= spare_valid ? spare_flit : in_flit;
    end
  end

  // Spare register
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (port_free) begin
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // The spare loads whenever it is empty, which keeps the allocation off its
  // enable
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_flit <= in_flit;
    end
  end

endmodule

// ============================================================================
// xbar.sv : 8x8 flit crossbar between links and quadrants
// ============================================================================

module xbar
  import truckee_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Request buffers of links 0 to 3
  input  logic  [LINKS-1:0]           in_valid,
  input  flit_t [LINKS-1:0]           in_flit,
  input  logic  [LINKS-1:0][2:0]      in_dest,
  input  logic  [LINKS-1:0]           in_last,
  output logic  [LINKS-1:0]           in_ready,

  // Quadrant request ports
  output flit_t [QUADS-1:0]           qd_req_flit,
  output logic  [QUADS-1:0]           qd_req_valid,
  input  logic  [QUADS-1:0]           qd_req_ready,

  // Quadrant response ports
  input  flit_t [QUADS-1:0]           qd_rsp_flit,
  input  logic  [QUADS-1:0]           qd_rsp_valid,
  output logic  [QUADS-1:0][LINKS-1:0] qd_rsp_ready,

  // Response returns of links 0 to 3
  output logic  [LINKS-1:0]           rsp_valid,
  output flit_t [LINKS-1:0]           rsp_flit,
  output logic  [LINKS-1:0]           rsp_last,
  input  logic  [LINKS-1:0][SLOT_BITS-1:0] oldest_slot,

  // Pass-through FIFOs of links 0 to 3
  output logic  [LINKS-1:0]           pass_valid,
  output flit_t [LINKS-1:0]           pass_flit,
  output logic  [LINKS-1:0]           pass_last,
  input  logic  [LINKS-1:0]           pass_ready
);

  // Request buffers reach only quadrants and pass-through FIFOs, and
  // quadrants reach only response returns, so the two halves share nothing.
  xbar_request_switch u_request (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_flit      (in_flit),
    .in_dest      (in_dest),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .qd_req_flit  (qd_req_flit),
    .qd_req_valid (qd_req_valid),
    .qd_req_ready (qd_req_ready),
    .pass_valid   (pass_valid),
    .pass_flit    (pass_flit),
    .pass_last    (pass_last),
    .pass_ready   (pass_ready)
  );

  xbar_response_switch u_response (
    .clk          (clk),
    .rst          (rst),
    .qd_rsp_flit  (qd_rsp_flit),
    .qd_rsp_valid (qd_rsp_valid),
    .qd_rsp_ready (qd_rsp_ready),
    .rsp_valid    (rsp_valid),
    .rsp_flit     (rsp_flit),
    .rsp_last     (rsp_last),
    .oldest_slot  (oldest_slot)
  );

endmodule

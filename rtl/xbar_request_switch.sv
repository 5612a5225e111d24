// ============================================================================
// xbar_request_switch.sv : request buffers to quadrant and pass-through outputs
// ============================================================================

module xbar_request_switch
  import truckee_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Request buffers of links 0 to 3
  input  logic  [LINKS-1:0]      in_valid,
  input  flit_t [LINKS-1:0]      in_flit,
  input  logic  [LINKS-1:0][2:0] in_dest,
  input  logic  [LINKS-1:0]      in_last,
  output logic  [LINKS-1:0]      in_ready,

  // Quadrant request ports
  output flit_t [QUADS-1:0]      qd_req_flit,
  output logic  [QUADS-1:0]      qd_req_valid,
  input  logic  [QUADS-1:0]      qd_req_ready,

  // Pass-through FIFOs of links 0 to 3
  output logic  [LINKS-1:0]      pass_valid,
  output flit_t [LINKS-1:0]      pass_flit,
  output logic  [LINKS-1:0]      pass_last,
  input  logic  [LINKS-1:0]      pass_ready
);

  // Outputs 0 to 3 are the quadrants and 4 to 7 the pass-through FIFOs, so an
  // output number equals the destination code of the request buffer.
  localparam int OUTPUTS = QUADS + LINKS;

  // --------------------------------------------------------------------------
  // Input skid registers
  // --------------------------------------------------------------------------
  // in_ready comes from a register: an input is ready while its skid
  // register is empty. A flit offered then that the switch does not take
  // waits in the skid register and is offered to the switch from there,
  // ahead of the input, so the allocation never reaches the request buffer.
  logic  [LINKS-1:0]      skid_valid;
  flit_t [LINKS-1:0]      skid_flit;
  logic  [LINKS-1:0][2:0] skid_dest;
  logic  [LINKS-1:0]      skid_last;
  logic  [LINKS-1:0]      source_valid;
  flit_t [LINKS-1:0]      source_flit;
  logic  [LINKS-1:0][2:0] source_dest;
  logic  [LINKS-1:0]      source_last;
  logic  [LINKS-1:0]      source_ready;

  assign in_ready = ~skid_valid;

  always_comb begin
    for (int input_index = 0; input_index < LINKS; input_index++) begin
      source_valid[input_index] = skid_valid[input_index] || in_valid[input_index];
      source_flit[input_index]  = skid_valid[input_index] ? skid_flit[input_index] : in_flit[input_index];
      source_dest[input_index]  = skid_valid[input_index] ? skid_dest[input_index] : in_dest[input_index];
      source_last[input_index]  = skid_valid[input_index] ? skid_last[input_index] : in_last[input_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= source_valid & ~source_ready;
    end
  end

  // The skid register loads whenever it is empty, which keeps the
  // allocation off its enable
  always_ff @(posedge clk) begin
    for (int input_index = 0; input_index < LINKS; input_index++) begin
      if (!skid_valid[input_index]) begin
        skid_flit[input_index] <= in_flit[input_index];
        skid_dest[input_index] <= in_dest[input_index];
        skid_last[input_index] <= in_last[input_index];
      end
    end
  end

  logic [OUTPUTS-1:0]            space;
  logic [OUTPUTS-1:0]            out_busy;
  logic [OUTPUTS-1:0][LINKS-1:0] out_owner;
  logic [OUTPUTS-1:0]            out_open;
  logic [LINKS-1:0]              in_busy;
  logic [OUTPUTS-1:0][LINKS-1:0] request;
  logic [OUTPUTS-1:0][LINKS-1:0] grant;
  logic [OUTPUTS-1:0]            header;
  logic [OUTPUTS-1:0][LINKS-1:0] take;
  logic [OUTPUTS-1:0][LINKS-1:0] select;
  logic [OUTPUTS-1:0]            move;
  flit_t [OUTPUTS-1:0]           move_flit;
  logic [OUTPUTS-1:0]            move_last;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // Each input requests the one output its packet names, so an input can win
  // at most one output and the accept step of iSLIP has nothing to choose.
  // The arbiters see the requests alone, and the state of the output only
  // decides whether the winner moves, to keep the grant to the data select
  // short.
  always_comb begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      out_open[output_index] = !out_busy[output_index] && space[output_index];
      for (int input_index = 0; input_index < LINKS; input_index++) begin
        request[output_index][input_index] = source_valid[input_index]
                                            && !in_busy[input_index]
                                            && (source_dest[input_index] == 3'(output_index));
        take[output_index][input_index]    = out_busy[output_index]
                                            && out_owner[output_index][input_index]
                                            && space[output_index];
      end
    end
  end

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_arbiter
    xbar_arbiter #(.WIDTH(LINKS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request[output_index]),
      .grant   (grant[output_index]),
      .advance (header[output_index]),
      .winner  (grant[output_index])
    );
  end

  always_comb begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      header[output_index] = (grant[output_index] != '0) && out_open[output_index];
      move[output_index]   = header[output_index]
                          || ((take[output_index] & source_valid) != '0);
    end
  end

  always_comb begin
    for (int input_index = 0; input_index < LINKS; input_index++) begin
      source_ready[input_index] = 1'b0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        source_ready[input_index] = source_ready[input_index]
                              || (grant[output_index][input_index] && out_open[output_index])
                              || take[output_index][input_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Traversal
  // --------------------------------------------------------------------------
  always_comb begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      select[output_index]    = out_busy[output_index] ? out_owner[output_index] : grant[output_index];
      move_flit[output_index] = '0;
      move_last[output_index] = 1'b0;
      for (int input_index = 0; input_index < LINKS; input_index++) begin
        if (select[output_index][input_index]) begin
          move_flit[output_index] = move_flit[output_index] | source_flit[input_index];
          move_last[output_index] = move_last[output_index] | source_last[input_index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet state, held from header to tail
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= '0;
    end else begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (move[output_index]) begin
          out_busy[output_index] <= !move_last[output_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (header[output_index]) begin
        out_owner[output_index] <= grant[output_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_busy <= '0;
    end else begin
      for (int input_index = 0; input_index < LINKS; input_index++) begin
        if (source_valid[input_index] && source_ready[input_index]) begin
          in_busy[input_index] <= !source_last[input_index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant outputs
  // --------------------------------------------------------------------------
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    xbar_output_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (move[quad]),
      .in_flit   (move_flit[quad]),
      .in_space  (space[quad]),
      .out_valid (qd_req_valid[quad]),
      .out_flit  (qd_req_flit[quad]),
      .out_ready (qd_req_ready[quad])
    );
  end

  // --------------------------------------------------------------------------
  // Pass-through outputs
  // --------------------------------------------------------------------------
  // pass_ready enters the allocation, so it must come from a register
  for (genvar link = 0; link < LINKS; link++) begin : g_pass
    assign space[QUADS + link] = !pass_valid[link] || pass_ready[link];

    always_ff @(posedge clk) begin
      if (rst) begin
        pass_valid[link] <= 1'b0;
      end else if (space[QUADS + link]) begin
        pass_valid[link] <= move[QUADS + link];
      end
    end

    always_ff @(posedge clk) begin
      if (space[QUADS + link]) begin
        pass_flit[link] <= move_flit[QUADS + link];
        pass_last[link] <= move_last[QUADS + link];
      end
    end
  end

endmodule

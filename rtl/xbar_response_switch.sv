// ============================================================================
// xbar_response_switch.sv : quadrant responses to the links' response returns
// ============================================================================

module xbar_response_switch
  import truckee_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Quadrant response ports
  input  flit_t [QUADS-1:0]            qd_rsp_flit,
  input  logic  [QUADS-1:0]            qd_rsp_valid,
  output logic  [QUADS-1:0][LINKS-1:0] qd_rsp_ready,

  // Response returns of links 0 to 3
  output logic  [LINKS-1:0]            rsp_valid,
  output flit_t [LINKS-1:0]            rsp_flit,
  output logic  [LINKS-1:0]            rsp_last
);

  // The offers of the next cycle are chosen from the packet state and the
  // headers seen one cycle before, and are then corrected from the port
  // itself, so that a link is never offered away from a quadrant that has
  // just started or not yet ended a packet on it. With each link offered to
  // one quadrant at a time, every flit that moves has its output free.

  // --------------------------------------------------------------------------
  // Port decode
  // --------------------------------------------------------------------------
  logic [QUADS-1:0]            busy;
  logic [QUADS-1:0][1:0]       link;
  logic [QUADS-1:0][3:0]       left;
  logic [QUADS-1:0][LINKS-1:0] ready;

  logic [QUADS-1:0][1:0]       port_link;
  logic [QUADS-1:0][3:0]       port_lng;
  logic [QUADS-1:0]            moved;
  logic [QUADS-1:0]            tail;
  logic [QUADS-1:0]            busy_next;
  logic [QUADS-1:0][1:0]       link_next;
  logic [QUADS-1:0][3:0]       left_next;
  logic [QUADS-1:0]            shown;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      port_link[quad] = busy[quad] ? link[quad] : qd_rsp_flit[quad][HDR_TAG_LSB + 7 +: 2];
      port_lng[quad]  = hdr_lng(qd_rsp_flit[quad]);
      moved[quad]     = qd_rsp_valid[quad] && ready[quad][port_link[quad]];
      tail[quad]      = moved[quad] && (busy[quad] ? left[quad] == 4'd1 : port_lng[quad] <= 4'd1);
      busy_next[quad] = (busy[quad] || moved[quad]) && !tail[quad];
      link_next[quad] = port_link[quad];
      left_next[quad] = left[quad];
      if (moved[quad]) begin
        left_next[quad] = busy[quad] ? left[quad] - 4'd1 : port_lng[quad] - 4'd1;
      end
      // A header offered between packets that did not move
      shown[quad] = qd_rsp_valid[quad] && !busy[quad] && !moved[quad];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    link <= link_next;
    left <= left_next;
  end

  // --------------------------------------------------------------------------
  // Capture and output registers
  // --------------------------------------------------------------------------
  flit_t [QUADS-1:0]            capture_flit;
  logic  [LINKS-1:0][QUADS-1:0] capture_to;
  logic  [QUADS-1:0]            capture_last;
  logic  [QUADS-1:0][LINKS-1:0] wanted;

  always_ff @(posedge clk) begin
    capture_flit <= qd_rsp_flit;
    capture_last <= tail;
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        capture_to[out][quad] <= !rst && moved[quad] && (port_link[quad] == 2'(out));
        wanted[quad][out]     <= !rst && shown[quad] && (port_link[quad] == 2'(out));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      rsp_valid[out] <= !rst && (capture_to[out] != '0);
      rsp_flit[out]  <= '0;
      rsp_last[out]  <= 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        if (capture_to[out][quad]) begin
          rsp_flit[out] <= capture_flit[quad];
          rsp_last[out] <= capture_last[quad];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation for the next cycle
  // --------------------------------------------------------------------------
  // A quadrant whose last flit is offered now is taken to end its packet,
  // and the correction below keeps its link if the flit does not move.
  logic [QUADS-1:0]            free_soon;
  logic [LINKS-1:0]            held;
  logic [LINKS-1:0]            fresh;
  logic [LINKS-1:0][QUADS-1:0] holder;
  logic [LINKS-1:0][QUADS-1:0] request;
  logic [LINKS-1:0][QUADS-1:0] grant;
  logic [LINKS-1:0][QUADS-1:0] spare;
  logic [LINKS-1:0][QUADS-1:0] offer;
  logic [LINKS-1:0][QUADS-1:0] fallback;
  logic [LINKS-1:0]            granted;
  logic [LINKS-1:0][1:0]       turn;
  logic [LINKS-1:0]            spare_used;

  always_comb begin
    held = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      free_soon[quad] = !busy[quad] || (left[quad] == 4'd1);
      if (busy[quad] && (left[quad] != 4'd1)) begin
        held[link[quad]] = 1'b1;
      end
    end
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        holder[out][quad]  = ready[quad][out] && free_soon[quad];
        request[out][quad] = wanted[quad][out] && free_soon[quad];
      end
    end
  end

  for (genvar out = 0; out < LINKS; out++) begin : g_arbiter
    xbar_arbiter #(.WIDTH(QUADS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request[out]),
      .grant   (grant[out]),
      .advance ((grant[out] & offer[out]) != '0),
      .winner  (grant[out])
    );
  end

  // A link that no header asks for goes to the next free quadrant in its own
  // turn. The turns start apart, so the links spread over the quadrants.
  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      spare[out] = '0;
      for (int step = QUADS - 1; step >= 0; step--) begin
        if (free_soon[2'(step) + turn[out]]) begin
          spare[out] = '0;
          spare[out][2'(step) + turn[out]] = 1'b1;
        end
      end
    end
  end

  // A link granted to a header stays a second cycle with its quadrant, so
  // that a controller that chooses its header from the readies of the cycle
  // before can still use it. The fallback takes the link if the quadrant
  // chosen has started another packet meanwhile.
  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      granted[out]    = 1'b0;
      spare_used[out] = 1'b0;
      if (held[out]) begin
        offer[out] = '0;
      end else if (fresh[out] && (holder[out] != '0)) begin
        offer[out] = holder[out];
      end else if (request[out] != '0) begin
        offer[out]   = grant[out];
        granted[out] = 1'b1;
      end else begin
        offer[out]      = spare[out];
        spare_used[out] = 1'b1;
      end
      if ((holder[out] & ~offer[out]) != '0) begin
        fallback[out] = holder[out];
      end else begin
        fallback[out] = spare[out] & ~offer[out];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      if (rst) begin
        turn[out] <= 2'(out);
      end else if (spare_used[out]) begin
        turn[out] <= turn[out] + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correction from the port, and the ready registers
  // --------------------------------------------------------------------------
  logic [LINKS-1:0]            taken;
  logic [LINKS-1:0]            lost;
  logic [QUADS-1:0][LINKS-1:0] ready_next;

  always_comb begin
    taken = '0;
    lost  = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      if (busy_next[quad]) begin
        taken[link_next[quad]] = 1'b1;
      end
      for (int out = 0; out < LINKS; out++) begin
        if (offer[out][quad] && busy_next[quad] && (link_next[quad] != 2'(out))) begin
          lost[out] = 1'b1;
        end
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int out = 0; out < LINKS; out++) begin
        if (busy_next[quad]) begin
          ready_next[quad][out] = link_next[quad] == 2'(out);
        end else begin
          ready_next[quad][out] = !taken[out] && (offer[out][quad] || (lost[out] && fallback[out][quad]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
      fresh <= '0;
    end else begin
      ready <= ready_next;
      for (int out = 0; out < LINKS; out++) begin
        logic [QUADS-1:0] now;
        logic [QUADS-1:0] next;
        for (int quad = 0; quad < QUADS; quad++) begin
          now[quad]  = ready[quad][out];
          next[quad] = ready_next[quad][out];
        end
        fresh[out] <= granted[out] && (next != '0) && (next != now);
      end
    end
  end

  assign qd_rsp_ready = ready;

endmodule

// ============================================================================
// xbar_response_switch.sv : quadrant responses to the links' response returns
// ============================================================================

module xbar_response_switch
  import truckee_pkg::*;
#(
  parameter int TAGS = truckee_pkg::TAGS
) (
  input  logic                        clk,
  input  logic                        rst,

  // Quadrant response ports
  input  flit_t [QUADS-1:0]           qd_rsp_flit,
  input  logic  [QUADS-1:0]           qd_rsp_valid,
  output logic  [QUADS-1:0][LINKS-1:0] qd_rsp_ready,

  // Response returns of links 0 to 3
  output logic  [LINKS-1:0]           rsp_valid,
  output flit_t [LINKS-1:0]           rsp_flit,
  output logic  [LINKS-1:0]           rsp_last,

  // Slot at each link's completion pointer
  input  logic  [LINKS-1:0][SLOT_BITS-1:0] oldest_slot
);

  // An output is offered to one quadrant at a time, and the offer is the
  // registered qd_rsp_ready bit. Only the quadrant holding the offer can start
  // a packet on the output, so flits of two quadrants never meet there. The
  // flit that moved in the last cycle is seen one cycle late in the capture
  // register, so an offer that is moved away can still bring in a header. Such
  // a header waits in the capture register with every ready of its quadrant
  // low until the output is offered to it again.

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0]            capture_valid;
  flit_t [QUADS-1:0]            capture_flit;
  logic  [QUADS-1:0]            hold;
  logic  [QUADS-1:0]            hold_last;
  logic  [QUADS-1:0]            busy;
  logic  [QUADS-1:0][1:0]       link;
  logic  [QUADS-1:0][3:0]       left;
  logic  [LINKS-1:0][QUADS-1:0] offer;
  logic  [LINKS-1:0][QUADS-1:0] offer_previous;
  logic  [LINKS-1:0][QUADS-1:0] active;
  logic  [LINKS-1:0]            guess;

  // --------------------------------------------------------------------------
  // Capture decode
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0][1:0]       header_link;
  logic  [QUADS-1:0][3:0]       header_lng;
  logic  [QUADS-1:0][1:0]       flit_link;
  logic  [QUADS-1:0]            is_header;
  logic  [QUADS-1:0]            is_last;
  logic  [QUADS-1:0]            moved;
  logic  [QUADS-1:0]            pending;
  logic  [QUADS-1:0]            hint;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      header_link[quad] = capture_flit[quad][HDR_TAG_LSB + 7 +: 2];
      header_lng[quad]  = hdr_lng(capture_flit[quad]);
      flit_link[quad]   = (hold[quad] || busy[quad]) ? link[quad] : header_link[quad];
      is_header[quad]   = hold[quad] || !busy[quad];

      if (hold[quad]) begin
        is_last[quad] = hold_last[quad];
      end else if (busy[quad]) begin
        is_last[quad] = left[quad] == 4'd1;
      end else begin
        is_last[quad] = header_lng[quad] <= 4'd1;
      end

      // A captured flit moved if its link was ready in the capture cycle
      moved[quad]   = !hold[quad] && capture_valid[quad] && offer_previous[flit_link[quad]][quad];
      pending[quad] = hold[quad] || moved[quad];
      hint[quad]    = !hold[quad] && !busy[quad] && capture_valid[quad] && !moved[quad];
    end
  end

  // --------------------------------------------------------------------------
  // Packet state of each quadrant, as seen by its controller
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0]            busy_next;
  logic  [QUADS-1:0][1:0]       link_next;
  logic  [QUADS-1:0][3:0]       left_next;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      busy_next[quad] = busy[quad];
      link_next[quad] = link[quad];
      left_next[quad] = left[quad];
      if (moved[quad] && is_header[quad]) begin
        busy_next[quad] = header_lng[quad] > 4'd1;
        link_next[quad] = header_link[quad];
        left_next[quad] = (header_lng[quad] == 4'd0) ? 4'd0 : header_lng[quad] - 4'd1;
      end else if (moved[quad]) begin
        busy_next[quad] = left[quad] != 4'd1;
        left_next[quad] = left[quad] - 4'd1;
      end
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
    for (int quad = 0; quad < QUADS; quad++) begin
      if (moved[quad] && is_header[quad]) begin
        hold_last[quad] <= is_last[quad];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  // A header goes out on a free output offered to its quadrant, and the rest
  // of the packet follows the header.
  logic  [QUADS-1:0]            forward;
  logic  [QUADS-1:0]            hold_next;
  logic  [LINKS-1:0][QUADS-1:0] forward_to;
  logic  [LINKS-1:0][QUADS-1:0] active_next;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      if (is_header[quad]) begin
        forward[quad] = pending[quad]
                     && (active[flit_link[quad]] == '0)
                     && offer[flit_link[quad]][quad];
      end else begin
        forward[quad] = pending[quad] && active[flit_link[quad]][quad];
      end
      hold_next[quad] = pending[quad] && !forward[quad];
    end

    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        forward_to[out][quad] = forward[quad] && (flit_link[quad] == 2'(out));
      end
      if (forward_to[out] != '0) begin
        active_next[out] = forward_to[out] & ~is_last;
      end else begin
        active_next[out] = active[out];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold   <= '0;
      active <= '0;
    end else begin
      hold   <= hold_next;
      active <= active_next;
    end
  end

  // Capture registers load the port in every cycle unless they hold a flit
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
    end else begin
      for (int quad = 0; quad < QUADS; quad++) begin
        if (!hold_next[quad]) begin
          capture_valid[quad] <= qd_rsp_valid[quad];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      if (!hold_next[quad]) begin
        capture_flit[quad] <= qd_rsp_flit[quad];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        rsp_valid[out] <= forward_to[out] != '0;
      end
    end
  end

  // A flit can only come from the quadrant whose packet is on the output or,
  // between packets, from the one holding the offer. Both are registers, so
  // the data select skips the forwarding decision, which drives only the
  // valid bit.
  logic  [LINKS-1:0][QUADS-1:0] source;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      source[out] = (active[out] != '0) ? active[out] : offer[out];
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      rsp_flit[out] <= '0;
      rsp_last[out] <= 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        if (source[out][quad]) begin
          rsp_flit[out] <= capture_flit[quad];
          rsp_last[out] <= is_last[quad];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer classes
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0]            idle;
  logic  [QUADS-1:0]            ending;
  logic  [QUADS-1:0]            spare;
  logic  [LINKS-1:0][QUADS-1:0] held_for;
  logic  [LINKS-1:0][QUADS-1:0] hint_for;
  logic  [LINKS-1:0]            used;
  logic  [LINKS-1:0]            stale;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      logic [LINKS-1:0] owned;
      for (int out = 0; out < LINKS; out++) begin
        owned[out] = offer[out][quad];
      end
      if (busy_next[quad]) begin
        owned[link_next[quad]] = 1'b0;
      end
      idle[quad]   = !busy_next[quad] && !hold_next[quad];
      ending[quad] = busy_next[quad] && !hold_next[quad]
                  && (left_next[quad] == 4'd1)
                  && offer[link_next[quad]][quad];
      spare[quad]  = owned == '0;
    end

    for (int out = 0; out < LINKS; out++) begin
      used[out] = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        held_for[out][quad] = hold_next[quad] && (flit_link[quad] == 2'(out));
        hint_for[out][quad] = hint[quad] && (header_link[quad] == 2'(out));
        used[out]           = used[out] || (moved[quad] && (flit_link[quad] == 2'(out)));
      end
      // The holder had the offer for a whole cycle and sent nothing on it
      stale[out] = ((offer[out] & offer_previous[out]) != '0) && !used[out];
    end
  end

  // --------------------------------------------------------------------------
  // Age of each captured header
  // --------------------------------------------------------------------------
  // A header's age is the distance of its slot after the oldest slot that
  // its link still waits for. The order of each pair of quadrants is
  // registered, so it lags the capture registers by a cycle. A header
  // waits there for its output several cycles as a rule, and a stale order
  // can only misplace a choice, never a flit.
  logic  [QUADS-1:0][7:0]           age;
  logic  [QUADS-1:0][QUADS-1:0]     older;
  logic  [QUADS-1:0][QUADS-1:0]     older_next;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      logic [7:0] slot;
      logic [7:0] base;
      slot = 8'(capture_flit[quad][HDR_TAG_LSB +: SLOT_BITS]);
      base = 8'(oldest_slot[header_link[quad]]);
      age[quad] = (slot >= base) ? slot - base : slot + 8'(TAGS) - base;
    end
    for (int first = 0; first < QUADS; first++) begin
      for (int second = 0; second < QUADS; second++) begin
        older_next[first][second] = (age[first] < age[second])
                                 || ((age[first] == age[second]) && (first < second));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // --------------------------------------------------------------------------
  // Demand: held headers first, then headers offered at the port
  // --------------------------------------------------------------------------
  // Among the quadrants that ask for an output, the one with the oldest
  // header wins.
  logic  [LINKS-1:0][QUADS-1:0] demand_request;
  logic  [LINKS-1:0][QUADS-1:0] demand_grant;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      if (active_next[out] != '0) begin
        demand_request[out] = hint_for[out];
      end else if (held_for[out] != '0) begin
        demand_request[out] = held_for[out];
      end else begin
        demand_request[out] = hint_for[out];
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        logic [QUADS-1:0] ahead;
        for (int other = 0; other < QUADS; other++) begin
          ahead[other] = (other != quad) && older[other][quad];
        end
        demand_grant[out][quad] = demand_request[out][quad]
                               && ((demand_request[out] & ahead) == '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Speculative offers of free outputs, one iSLIP iteration
  // --------------------------------------------------------------------------
  // With no header in view, a free output is offered to a quadrant that is
  // idle or sending its tail and holds no other offer.
  logic  [LINKS-1:0]            speculate;
  logic  [LINKS-1:0][QUADS-1:0] speculative_candidate;
  logic  [LINKS-1:0][QUADS-1:0] speculative_request;
  logic  [LINKS-1:0][QUADS-1:0] speculative_grant;
  logic  [QUADS-1:0][LINKS-1:0] grant_to_quad;
  logic  [QUADS-1:0][LINKS-1:0] accept;
  logic  [LINKS-1:0][QUADS-1:0] speculative_offer;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      speculate[out] = (active_next[out] == '0)
                    && (held_for[out] == '0)
                    && (hint_for[out] == '0)
                    && ((offer[out] == '0) || stale[out]);
      for (int quad = 0; quad < QUADS; quad++) begin
        speculative_candidate[out][quad] = speculate[out]
                                        && !offer[out][quad]
                                        && (idle[quad] || ending[quad]);
      end
      if ((speculative_candidate[out] & spare) != '0) begin
        speculative_request[out] = speculative_candidate[out] & spare;
      end else begin
        speculative_request[out] = speculative_candidate[out];
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int out = 0; out < LINKS; out++) begin
        grant_to_quad[quad][out]     = speculative_grant[out][quad];
        speculative_offer[out][quad] = accept[quad][out];
      end
    end
  end

  logic  [LINKS-1:0][QUADS-1:0] speculative_winner;
  logic  [QUADS-1:0][LINKS-1:0] accept_winner;

  for (genvar out = 0; out < LINKS; out++) begin : g_grant
    xbar_arbiter #(.WIDTH(QUADS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (speculative_request[out]),
      .grant   (speculative_grant[out]),
      .advance (speculative_winner[out] != '0),
      .winner  (speculative_winner[out])
    );
  end

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_accept
    xbar_arbiter #(.WIDTH(LINKS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (grant_to_quad[quad]),
      .grant   (accept[quad]),
      .advance (accept_winner[quad] != '0),
      .winner  (accept_winner[quad])
    );
  end

  // --------------------------------------------------------------------------
  // Offer for the next cycle
  // --------------------------------------------------------------------------
  logic  [LINKS-1:0][QUADS-1:0] offer_next;
  logic  [LINKS-1:0]            speculative_use;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      speculative_use[out] = 1'b0;
      if ((active_next[out] & ending) != '0) begin
        // The tail may move in this cycle, so the output is handed over now.
        // A late tail takes the offer back, and a header that moved meanwhile
        // waits in its capture register. A waiting header cannot take an
        // offer before the tail is out, and the sender loses its offer so
        // that it cannot start another packet in front of that header.
        if (held_for[out] != '0) begin
          offer_next[out] = '0;
        end else if (hint_for[out] != '0) begin
          offer_next[out] = demand_grant[out];
        end else begin
          offer_next[out] = active_next[out];
        end
      end else if (active_next[out] != '0) begin
        offer_next[out] = active_next[out];
      end else if (held_for[out] != '0) begin
        offer_next[out] = demand_grant[out];
      end else if ((hint_for[out] != '0) && ((offer[out] == '0) || stale[out] || guess[out])) begin
        offer_next[out] = demand_grant[out];
      end else if ((offer[out] != '0) && !stale[out]) begin
        offer_next[out] = offer[out];
      end else begin
        // An unused offer goes round the idle quadrants
        offer_next[out]      = speculative_offer[out];
        speculative_use[out] = 1'b1;
      end
    end
  end

  // A one-flit packet ends its quadrant's packet at once, so while its header
  // waits in the capture register any ready of that quadrant could bring in
  // a flit with nowhere to go. Every offer of a quadrant is therefore
  // withdrawn when its waiting header is not offered its output, and when an
  // idle quadrant loses an offer that it may have used in this cycle.
  logic  [QUADS-1:0]            withdraw;
  logic  [LINKS-1:0][QUADS-1:0] offer_kept;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      logic [LINKS-1:0] now;
      logic [LINKS-1:0] next;
      for (int out = 0; out < LINKS; out++) begin
        now[out]  = offer[out][quad];
        next[out] = offer_next[out][quad];
      end
      withdraw[quad] = (hold_next[quad] && !next[flit_link[quad]])
                    || (idle[quad] && ((now & ~next) != '0));
    end
    for (int out = 0; out < LINKS; out++) begin
      offer_kept[out] = offer_next[out] & ~withdraw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer          <= '0;
      offer_previous <= '0;
    end else begin
      offer          <= offer_kept;
      offer_previous <= offer;
    end
  end

  // An offer made without a header in view gives way to one
  logic  [LINKS-1:0] offer_guessed;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_guessed      <= '0;
      speculative_winner <= '0;
      accept_winner      <= '0;
    end else begin
      offer_guessed      <= speculative_use;
      speculative_winner <= speculative_offer;
      accept_winner      <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guess <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        if (offer[out] != offer_previous[out]) begin
          guess[out] <= offer_guessed[out];
        end
      end
    end
  end

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int out = 0; out < LINKS; out++) begin
        qd_rsp_ready[quad][out] = offer[out][quad];
      end
    end
  end

endmodule

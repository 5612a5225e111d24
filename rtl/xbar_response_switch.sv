// ============================================================================
// xbar_response_switch.sv : quadrant responses to the links' response returns
// ============================================================================

module xbar_response_switch
  import truckee_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Quadrant response ports
  input  flit_t [QUADS-1:0]               qd_rsp_flit,
  input  logic  [QUADS-1:0]               qd_rsp_valid,
  output logic  [QUADS-1:0][LINKS-1:0]    qd_rsp_ready,

  // A request header entered the queue of each quadrant, by input link, and
  // the slot in its tag
  input  logic  [QUADS-1:0][LINKS-1:0]    request_sent,
  input  logic  [QUADS-1:0][SLOT_BITS-1:0] request_slot,

  // Response returns of links 0 to 3
  output logic  [LINKS-1:0]               rsp_valid,
  output flit_t [LINKS-1:0]               rsp_flit,
  output logic  [LINKS-1:0]               rsp_last
);

  // Each link is offered to at most one quadrant and each quadrant holds at
  // most one offer, so a quadrant between packets can start only the packet
  // of the link it holds. The offer is the registered qd_rsp_ready bit. A
  // flit that moves is seen one cycle later in the quadrant's capture
  // register, so the allocator decides the offers of the next cycle knowing
  // the port of the cycle before, and predicts the cycle in between:
  //
  //  - a quadrant inside a packet keeps its link until its tail is due;
  //  - the link of a tail due in this cycle is handed on at once, to a
  //    quadrant that shows a header for it, else back to the same quadrant;
  //  - a quadrant that shows a header for the link that it holds in this
  //    cycle starts that packet now, and keeps the link if it is longer;
  //  - any other new offer is kept for one more cycle, since the quadrant may
  //    start on it in this cycle unseen, and is then withdrawn if unused.
  //
  // A header that moves while its link still carries another packet (a late
  // tail, or a start on an offer already withdrawn) waits in a hold register
  // of its quadrant. The quadrant then gets no offer until the header has
  // gone on, and neither does a quadrant that may have started such a header
  // in this cycle, so no flit of a quadrant ever finds both registers full.
  //
  // Offers to quadrants whose wish is unknown are guessed a cycle ahead, from
  // a record of the requests that each quadrant still owes each link, and
  // apply only where the output and the quadrant are still free.

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0]            capture_valid;
  flit_t [QUADS-1:0]            capture_flit;
  logic  [QUADS-1:0]            capture_moved;   // the captured flit moved
  logic  [QUADS-1:0]            capture_header;  // and is a header
  logic  [QUADS-1:0]            hold_valid;
  flit_t [QUADS-1:0]            hold_flit;
  logic  [QUADS-1:0]            busy;            // inside a packet, as far as captured
  logic  [QUADS-1:0][1:0]       link;            // link of that packet
  logic  [QUADS-1:0][3:0]       left;            // its flits still to move
  logic  [LINKS-1:0][QUADS-1:0] offer;
  logic  [LINKS-1:0][QUADS-1:0] offer_previous;
  logic  [LINKS-1:0][QUADS-1:0] active;          // packet on the output, header to tail

  // Offer held by each quadrant, as a link number and flags
  logic  [QUADS-1:0]            offered;
  logic  [QUADS-1:0][1:0]       offered_link;
  logic  [QUADS-1:0]            offered_new;     // first cycle of that offer

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      offered[quad]      = 1'b0;
      offered_link[quad] = '0;
      offered_new[quad]  = 1'b0;
      for (int out = 0; out < LINKS; out++) begin
        if (offer[out][quad]) begin
          offered[quad]      = 1'b1;
          offered_link[quad] = 2'(out);
          offered_new[quad]  = !offer_previous[out][quad];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture decode
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0][1:0]       header_link;
  logic  [QUADS-1:0][3:0]       header_lng;
  logic  [QUADS-1:0][1:0]       flit_link;
  logic  [QUADS-1:0]            is_last;
  logic  [QUADS-1:0]            showing;         // a header offered last cycle that did not move
  logic  [QUADS-1:0][1:0]       hold_link;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      header_link[quad] = capture_flit[quad][HDR_TAG_LSB + 7 +: 2];
      header_lng[quad]  = hdr_lng(capture_flit[quad]);
      flit_link[quad]   = capture_header[quad] ? header_link[quad] : link[quad];
      is_last[quad]     = capture_header[quad] ? (header_lng[quad] <= 4'd1) : (left[quad] == 4'd1);
      showing[quad]     = capture_valid[quad] && capture_header[quad] && !capture_moved[quad]
                       && !hold_valid[quad];
      hold_link[quad]   = hold_flit[quad][HDR_TAG_LSB + 7 +: 2];
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  // A body flit always goes on, since its packet holds the output. A header
  // goes on when its output carries no packet, a held header first, the
  // lowest should two wait. Only the quadrant that held an output's offer in
  // the last cycle can bring a new header for it.
  logic  [LINKS-1:0][QUADS-1:0] held_for;
  logic  [LINKS-1:0][QUADS-1:0] held_first;
  logic  [LINKS-1:0]            held_any;
  logic  [QUADS-1:0]            send_held;
  logic  [QUADS-1:0]            send_new;
  logic  [QUADS-1:0]            hold_load;
  logic  [QUADS-1:0]            hold_next;
  logic  [LINKS-1:0][QUADS-1:0] forward_to;
  logic  [LINKS-1:0][QUADS-1:0] active_next;
  logic  [LINKS-1:0]            waiting;         // a header waits for the output after this cycle

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      logic taken;
      taken = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        held_for[out][quad]   = hold_valid[quad] && (hold_link[quad] == 2'(out));
        held_first[out][quad] = held_for[out][quad] && !taken;
        taken = taken || held_for[out][quad];
      end
      held_any[out] = taken;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      send_held[quad] = hold_valid[quad] && (active[hold_link[quad]] == '0)
                     && held_first[hold_link[quad]][quad];
      send_new[quad]  = capture_moved[quad]
                     && (!capture_header[quad]
                         || ((active[flit_link[quad]] == '0) && !held_any[flit_link[quad]]));
      hold_load[quad] = capture_moved[quad] && capture_header[quad] && !send_new[quad];
      hold_next[quad] = (hold_valid[quad] && !send_held[quad]) || hold_load[quad];
    end
    for (int out = 0; out < LINKS; out++) begin
      logic ends;
      logic starts;
      ends   = 1'b0;
      starts = 1'b0;
      waiting[out] = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        forward_to[out][quad] = (send_new[quad] && (flit_link[quad] == 2'(out)))
                             || (send_held[quad] && (hold_link[quad] == 2'(out)));
        waiting[out] = waiting[out] || (hold_next[quad] && (hold_valid[quad] ? hold_link[quad] : header_link[quad]) == 2'(out));
      end
      active_next[out] = active[out];
      for (int quad = 0; quad < QUADS; quad++) begin
        if (send_held[quad] && (hold_link[quad] == 2'(out))) begin
          // A held header is longer than one flit, or it would not have a
          // packet to wait for; a one-flit one ends at once
          active_next[out] = (hdr_lng(hold_flit[quad]) > 4'd1) ? QUADS'(1 << quad) : '0;
        end else if (send_new[quad] && (flit_link[quad] == 2'(out))) begin
          active_next[out] = is_last[quad] ? '0 : QUADS'(1 << quad);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet state of each quadrant, as seen at its port
  // --------------------------------------------------------------------------
  logic  [QUADS-1:0]            busy_next;
  logic  [QUADS-1:0][1:0]       link_next;
  logic  [QUADS-1:0][3:0]       left_next;
  logic  [QUADS-1:0]            left_one;        // left_next is 1

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      busy_next[quad] = busy[quad];
      link_next[quad] = link[quad];
      left_next[quad] = left[quad];
      left_one[quad]  = left[quad] == 4'd1;
      if (capture_moved[quad] && capture_header[quad]) begin
        busy_next[quad] = header_lng[quad] > 4'd1;
        link_next[quad] = header_link[quad];
        left_next[quad] = (header_lng[quad] == 4'd0) ? 4'd0 : header_lng[quad] - 4'd1;
        left_one[quad]  = header_lng[quad] == 4'd2;
      end else if (capture_moved[quad]) begin
        busy_next[quad] = left[quad] != 4'd1;
        left_next[quad] = left[quad] - 4'd1;
        left_one[quad]  = left[quad] == 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= '0;
      hold_valid <= '0;
      active     <= '0;
    end else begin
      busy       <= busy_next;
      hold_valid <= hold_next;
      active     <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    link <= link_next;
    left <= left_next;
  end

  // A header that has to wait moves to the hold register
  always_ff @(posedge clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      if (hold_load[quad]) begin
        hold_flit[quad] <= capture_flit[quad];
      end
    end
  end

  // Capture registers load the port in every cycle. Whether the flit moves
  // is decided at the port already: it moves if its link is offered, the
  // link being that of the packet under way or, between packets, the one in
  // its header.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid  <= '0;
      capture_moved  <= '0;
      capture_header <= '0;
    end else begin
      for (int quad = 0; quad < QUADS; quad++) begin
        logic [1:0] port_link;
        port_link = busy_next[quad] ? link_next[quad] : qd_rsp_flit[quad][HDR_TAG_LSB + 7 +: 2];
        capture_valid[quad]  <= qd_rsp_valid[quad];
        capture_moved[quad]  <= qd_rsp_valid[quad] && offer[port_link][quad];
        capture_header[quad] <= !busy_next[quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_flit <= qd_rsp_flit;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // A flit for an output comes from the quadrant whose packet is on it or,
  // between packets, from a held header or from the quadrant that held the
  // offer in the last cycle. These are registers, so the data select skips
  // the forwarding decision, which drives only the valid bit.
  logic  [LINKS-1:0][QUADS-1:0] source;
  logic  [LINKS-1:0]            source_held;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      source_held[out] = (active[out] == '0) && held_any[out];
      if (active[out] != '0) begin
        source[out] = active[out];
      end else if (held_any[out]) begin
        source[out] = held_first[out];
      end else begin
        source[out] = offer_previous[out];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        rsp_valid[out] <= forward_to[out] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      flit_t flit;
      logic  last;
      flit = '0;
      last = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        if (source[out][quad]) begin
          flit = flit | (source_held[out] ? hold_flit[quad] : capture_flit[quad]);
          last = last | (source_held[out] ? (hdr_lng(hold_flit[quad]) <= 4'd1) : is_last[quad]);
        end
      end
      rsp_flit[out] <= flit;
      rsp_last[out] <= last;
    end
  end

  // --------------------------------------------------------------------------
  // Responses owed to each link
  // --------------------------------------------------------------------------
  // Every request that a quadrant takes gets exactly one response, with the
  // request's tag. Each link's requests carry its slots in order, so the
  // oldest slot still owed names the quadrant whose response the link's
  // reorder buffer waits for: that quadrant is urgent for the link. A count
  // of the requests owed by each quadrant to each link names the quadrants
  // worth a guess. Both are hints for the allocator only; a reset that
  // restarts the slots leaves them out of step until the responses owed
  // have come back.
  localparam int INDEX = (TAGS > 1) ? $clog2(TAGS) : 1;

  function automatic logic [INDEX-1:0] slot_index(input logic [SLOT_BITS-1:0] slot);
    return INDEX'(slot);
  endfunction

  logic  [QUADS-1:0][LINKS-1:0]     sent_seen;
  logic  [QUADS-1:0][SLOT_BITS-1:0] sent_slot;
  logic  [QUADS-1:0]                paid_seen;
  logic  [QUADS-1:0][1:0]           paid_link;
  logic  [QUADS-1:0][SLOT_BITS-1:0] paid_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_seen <= '0;
      paid_seen <= '0;
    end else begin
      sent_seen <= request_sent;
      paid_seen <= capture_moved & capture_header;
    end
    sent_slot <= request_slot;
    for (int quad = 0; quad < QUADS; quad++) begin
      paid_link[quad] <= header_link[quad];
      paid_slot[quad] <= capture_flit[quad][HDR_TAG_LSB +: SLOT_BITS];
    end
  end

  logic [LINKS-1:0][TAGS-1:0]      owed;
  logic [LINKS-1:0][TAGS-1:0][1:0] owed_quad;
  logic [LINKS-1:0][INDEX-1:0]     oldest;
  logic [LINKS-1:0][INDEX-1:0]     newest;       // one past the last slot sent
  logic [LINKS-1:0][QUADS-1:0]     urgent;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed   <= '0;
      oldest <= '0;
      newest <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          if (paid_seen[quad] && (paid_link[quad] == 2'(out))) begin
            owed[out][slot_index(paid_slot[quad])] <= 1'b0;
          end
        end
        for (int quad = 0; quad < QUADS; quad++) begin
          if (sent_seen[quad][out]) begin
            owed[out][slot_index(sent_slot[quad])] <= 1'b1;
            newest[out] <= (slot_index(sent_slot[quad]) == INDEX'(TAGS - 1)) ? '0
                         : slot_index(sent_slot[quad]) + 1'b1;
          end
        end
        if ((oldest[out] != newest[out]) && !owed[out][oldest[out]]) begin
          oldest[out] <= (oldest[out] == INDEX'(TAGS - 1)) ? '0 : oldest[out] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        if (sent_seen[quad][out]) begin
          owed_quad[out][slot_index(sent_slot[quad])] <= 2'(quad);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        urgent[out] <= '0;
        if (owed[out][oldest[out]]) begin
          urgent[out][owed_quad[out][oldest[out]]] <= 1'b1;
        end
      end
    end
  end

  logic [LINKS-1:0][QUADS-1:0][6:0] owed_count;
  logic [LINKS-1:0][QUADS-1:0]      owes;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_count <= '0;
      owes       <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          logic paid;
          logic [6:0] count;
          paid  = paid_seen[quad] && (paid_link[quad] == 2'(out));
          count = owed_count[out][quad];
          if (sent_seen[quad][out] && !paid) begin
            count = count + 7'd1;
          end else if (paid && !sent_seen[quad][out] && (count != '0)) begin
            count = count - 7'd1;
          end
          owed_count[out][quad] <= count;
          owes[out][quad]       <= count != '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prediction of the next cycle
  // --------------------------------------------------------------------------
  // claim     : the quadrant keeps its link in the next cycle
  // risky     : the quadrant may have started a header in this cycle that
  //             will have to wait, so its offers are withdrawn
  // available : the quadrant will be between packets and may get an offer
  logic  [QUADS-1:0]            ending;
  logic  [QUADS-1:0]            start;
  logic  [QUADS-1:0]            sure;
  logic  [QUADS-1:0]            claim;
  logic  [QUADS-1:0][1:0]       claim_link;
  logic  [QUADS-1:0]            risky;
  logic  [QUADS-1:0]            available;
  logic  [QUADS-1:0]            hinted;
  logic  [QUADS-1:0]            empty;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      ending[quad] = busy_next[quad] && left_one[quad]
                  && offered[quad] && (offered_link[quad] == link_next[quad]);
      start[quad]  = !busy_next[quad] && !hold_next[quad] && offered[quad];
      sure[quad]   = start[quad] && showing[quad] && (header_link[quad] == offered_link[quad]);

      // A header started now goes on in the next cycle only if its output
      // will carry no other packet and no other header waits for it
      risky[quad]  = start[quad] && ((active_next[offered_link[quad]] != '0)
                                     || waiting[offered_link[quad]]);

      claim[quad]      = 1'b0;
      claim_link[quad] = link_next[quad];
      if (hold_next[quad]) begin
        claim[quad] = 1'b0;
      end else if (busy_next[quad]) begin
        claim[quad] = !ending[quad];
      end else if (start[quad]) begin
        claim_link[quad] = offered_link[quad];
        if (sure[quad]) begin
          claim[quad] = header_lng[quad] > 4'd1;
        end else begin
          // Kept unseen in the first cycle that the quadrant could start on
          // it: a new offer, or the first cycle after the quadrant's tail
          claim[quad] = offered_new[quad] || (capture_moved[quad] && is_last[quad]);
        end
      end

      available[quad] = !hold_next[quad] && !claim[quad] && !risky[quad];
      hinted[quad]    = available[quad] && showing[quad];
      empty[quad]     = available[quad] && !busy_next[quad] && !capture_valid[quad];
    end
  end

  // Outputs that no packet, kept offer or waiting header holds. A risky
  // quadrant's claim keeps its output from others though its offer goes.
  logic  [LINKS-1:0]            claimed;
  logic  [LINKS-1:0]            carrying;
  logic  [LINKS-1:0]            wanted;
  logic  [LINKS-1:0]            free;
  logic  [LINKS-1:0][QUADS-1:0] ending_on;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      claimed[out]  = 1'b0;
      carrying[out] = waiting[out];
      wanted[out]   = 1'b0;
      for (int quad = 0; quad < QUADS; quad++) begin
        claimed[out]  = claimed[out] || (claim[quad] && (claim_link[quad] == 2'(out)));
        carrying[out] = carrying[out] || (claim[quad] && (busy_next[quad] || sure[quad])
                                          && (claim_link[quad] == 2'(out)));
        wanted[out]   = wanted[out] || (hinted[quad] && (header_link[quad] == 2'(out)));
        ending_on[out][quad] = ending[quad] && (link_next[quad] == 2'(out));
      end
      free[out] = !claimed[out] && !waiting[out];
    end
  end

  // --------------------------------------------------------------------------
  // Known headers: a free output goes to a quadrant showing a header for it,
  // the urgent one first
  // --------------------------------------------------------------------------
  logic  [LINKS-1:0][QUADS-1:0] known_request;
  logic  [LINKS-1:0][QUADS-1:0] known_urgent;
  logic  [LINKS-1:0][QUADS-1:0] known_candidates;
  logic  [LINKS-1:0][QUADS-1:0] known_grant;
  logic  [QUADS-1:0]            wants_free;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        known_request[out][quad] = free[out] && hinted[quad] && (header_link[quad] == 2'(out));
      end
      known_urgent[out]     = known_request[out] & urgent[out];
      known_candidates[out] = (known_urgent[out] != '0) ? known_urgent[out] : known_request[out];
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      wants_free[quad] = hinted[quad] && free[header_link[quad]];
    end
  end

  // Pointers move a cycle late, which only delays the turn of the next
  // quadrant, to keep them off the path to the offer registers
  logic  [LINKS-1:0][QUADS-1:0] known_winner;

  for (genvar out = 0; out < LINKS; out++) begin : g_known
    xbar_arbiter #(.WIDTH(QUADS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (known_candidates[out]),
      .grant   (known_grant[out]),
      .advance (known_winner[out] != '0),
      .winner  (known_winner[out])
    );
  end

  // An output whose tail is due and that no shown header asks for goes back
  // to the same quadrant, which may have another packet for it
  logic  [LINKS-1:0][QUADS-1:0] again;
  logic  [QUADS-1:0]            again_any;

  always_comb begin
    again_any = '0;
    for (int out = 0; out < LINKS; out++) begin
      again[out] = (free[out] && !wanted[out]) ? (ending_on[out] & available) : '0;
      again_any  = again_any | again[out];
    end
  end

  // --------------------------------------------------------------------------
  // Guesses, one cycle ahead
  // --------------------------------------------------------------------------
  // A free output that no shown header asks for is guessed to a quadrant
  // between packets whose wish is unknown, or blocked behind a packet: the
  // urgent one, else one that owes the link a response, or any once the
  // output has stood still for a while. One iSLIP iteration picks the
  // guesses from this cycle's prediction, and they apply in the next cycle
  // where the output and the quadrant are still free, so the arbitration
  // stays off the path to the offer registers.
  logic  [QUADS-1:0]            guessable;
  logic  [LINKS-1:0][QUADS-1:0] guess_request;
  logic  [LINKS-1:0][QUADS-1:0] guess_candidates;
  logic  [LINKS-1:0][QUADS-1:0] guess_grant;
  logic  [QUADS-1:0][LINKS-1:0] grant_to_quad;
  logic  [QUADS-1:0][LINKS-1:0] accept;
  logic  [LINKS-1:0][QUADS-1:0] guess;           // picked in the last cycle
  logic  [LINKS-1:0][QUADS-1:0] guess_next;
  logic  [LINKS-1:0][QUADS-1:0] guess_offer;
  logic  [LINKS-1:0]            idle_long;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      guessable[quad] = available[quad] && !wants_free[quad] && !again_any[quad]
                     && (!showing[quad] || carrying[header_link[quad]]);
    end
    for (int out = 0; out < LINKS; out++) begin
      logic [QUADS-1:0] preferred;
      for (int quad = 0; quad < QUADS; quad++) begin
        guess_request[out][quad] = free[out] && !wanted[out] && (again[out] == '0) && guessable[quad];
      end
      preferred = guess_request[out] & urgent[out];
      if (preferred == '0) begin
        preferred = guess_request[out] & owes[out];
      end
      if (idle_long[out]) begin
        preferred = guess_request[out];
      end
      guess_candidates[out] = preferred;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int out = 0; out < LINKS; out++) begin
        grant_to_quad[quad][out] = guess_grant[out][quad];
      end
    end
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        guess_next[out][quad]  = accept[quad][out];
        guess_offer[out][quad] = (guess[out][quad] && (urgent_request[out] == '0) && free[out] && !wanted[out] && (again[out] == '0)
                                  && guessable[quad] && !urgent_any[quad])
                              || urgent_offer[out][quad];
      end
    end
  end

  // The urgent quadrant of a free output is guessed in the same cycle. A
  // quadrant urgent for several takes the first after a rotating pointer.
  logic  [LINKS-1:0][QUADS-1:0] urgent_request;
  logic  [LINKS-1:0][QUADS-1:0] urgent_offer;
  logic  [QUADS-1:0]            urgent_any;
  logic  [1:0]                  urgent_turn;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      urgent_request[out] = (free[out] && !wanted[out] && (again[out] == '0)) ? (urgent[out] & guessable) : '0;
    end
    urgent_any = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      logic taken;
      taken = 1'b0;
      for (int step = 0; step < LINKS; step++) begin
        int out;
        out = (int'(urgent_turn) + step) % LINKS;
        urgent_offer[out][quad] = urgent_request[out][quad] && !taken;
        taken = taken || urgent_request[out][quad];
      end
      urgent_any[quad] = taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_turn <= '0;
    end else begin
      urgent_turn <= urgent_turn + 2'd1;
    end
  end

  logic  [LINKS-1:0][QUADS-1:0] guess_winner;
  logic  [QUADS-1:0][LINKS-1:0] accept_winner;

  for (genvar out = 0; out < LINKS; out++) begin : g_guess
    xbar_arbiter #(.WIDTH(QUADS)) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (guess_candidates[out]),
      .grant   (guess_grant[out]),
      .advance (guess_winner[out] != '0),
      .winner  (guess_winner[out])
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

  // Cycles since each output last carried a flit. An output that stands
  // still for long is guessed to any quadrant in turn, so that a quadrant
  // that never shows a header is served whatever the records say.
  logic [LINKS-1:0][2:0] idle_count;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      idle_long[out] = idle_count[out] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= '0;
    end else begin
      for (int out = 0; out < LINKS; out++) begin
        if (rsp_valid[out]) begin
          idle_count[out] <= '0;
        end else if (!idle_long[out]) begin
          idle_count[out] <= idle_count[out] + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer for the next cycle
  // --------------------------------------------------------------------------
  logic  [LINKS-1:0][QUADS-1:0] offer_next;

  always_comb begin
    for (int out = 0; out < LINKS; out++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        offer_next[out][quad] = (claim[quad] && !risky[quad] && (claim_link[quad] == 2'(out)))
                             || known_grant[out][quad]
                             || again[out][quad]
                             || guess_offer[out][quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer          <= '0;
      offer_previous <= '0;
      guess          <= '0;
      known_winner   <= '0;
      guess_winner   <= '0;
      accept_winner  <= '0;
    end else begin
      offer          <= offer_next;
      offer_previous <= offer;
      guess          <= guess_next;
      known_winner   <= known_grant;
      guess_winner   <= guess_grant;
      accept_winner  <= accept;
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

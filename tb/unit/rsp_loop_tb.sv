// ============================================================================
// rsp_loop_tb.sv : closed-loop estimate of 64-byte read throughput
// ============================================================================

module rsp_loop_tb;

  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int LATENCY_MIN    = 4;     // quadrant latency in cclk cycles
  localparam int LATENCY_MAX    = 112;
  localparam int REQUEST_DELAY  = 2;     // cclk, reservation to the request port
  localparam int SWITCH_DELAY   = 2;     // cclk, capture and output registers
  localparam int WRITE_DELAY    = 2;     // cclk, crossbar output to the write
  localparam int RESPONSE_FLITS = 5;
  localparam int HISTORY        = 4096;  // responses kept for each link

  // Switches:
  //   free         no queueing at the quadrant ports
  //   every        a matcher that sees every quadrant queue, random order
  //   oldest       the same matcher, oldest outstanding response of a link first
  //   port_oldest  readies at the port, oldest outstanding response first
  //   port_pending the same, told which links each quadrant holds responses for
  //   present      the crossbar's response switch with the testbench's quadrants
  //   heads        a matcher on the heads that each quadrant shows for every link
  string  switch_kind;
  int     entries;         // reorder entries per response, 5 stored flits or 4 data entries
  int     rob_size;
  int     tags;
  int     limit;           // outstanding responses per link
  int     warmup;          // lclk cycles
  int     window;
  int     seed;
  bit     early_free;      // slot and entries given back when the header is read
  int     request_ready;   // percent of cycles a request port is ready

  // --------------------------------------------------------------------------
  // Clocks and the crossbar
  // --------------------------------------------------------------------------
  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic rst  = 1'b1;

  always #0.4    cclk = !cclk;
  always #0.4444 lclk = !lclk;

  logic  [LINKS-1:0]             in_valid     = '0;
  flit_t [LINKS-1:0]             in_flit      = '0;
  logic  [LINKS-1:0][2:0]        in_dest      = '0;
  logic  [LINKS-1:0]             in_last      = '0;
  logic  [LINKS-1:0]             in_ready;
  flit_t [QUADS-1:0]             qd_req_flit;
  logic  [QUADS-1:0]             qd_req_valid;
  logic  [QUADS-1:0]             qd_req_ready = '0;
  flit_t [QUADS-1:0]             qd_rsp_flit  = '0;
  logic  [QUADS-1:0]             qd_rsp_valid = '0;
  logic  [QUADS-1:0][LINKS-1:0]  qd_rsp_ready;
  logic  [LINKS-1:0]             rsp_valid;
  flit_t [LINKS-1:0]             rsp_flit;
  logic  [LINKS-1:0]             rsp_last;
  logic  [LINKS-1:0]             pass_valid;
  flit_t [LINKS-1:0]             pass_flit;
  logic  [LINKS-1:0]             pass_last;
  logic  [LINKS-1:0]             pass_ready   = '0;

  xbar u_xbar (
    .clk          (cclk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_flit      (in_flit),
    .in_dest      (in_dest),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .qd_req_flit  (qd_req_flit),
    .qd_req_valid (qd_req_valid),
    .qd_req_ready (qd_req_ready),
    .qd_rsp_flit  (qd_rsp_flit),
    .qd_rsp_valid (qd_rsp_valid),
    .qd_rsp_ready (qd_rsp_ready),
    .rsp_valid    (rsp_valid),
    .rsp_flit     (rsp_flit),
    .rsp_last     (rsp_last),
    .pass_valid   (pass_valid),
    .pass_flit    (pass_flit),
    .pass_last    (pass_last),
    .pass_ready   (pass_ready)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  typedef struct {
    int     link;
    int     number;     // reservation order within the link
    int     quad;
    longint ready;      // cclk cycle it may enter the request port
    longint due;
  } response_t;

  typedef struct {
    longint at;
    int     link;
    int     number;
  } write_t;

  longint    cycle;                            // cclk
  longint    lcycle;                           // lclk
  response_t requests [LINKS][$];
  response_t pending [QUADS][$];
  response_t waiting [QUADS][LINKS][$];
  write_t    writes [$];
  int        written [LINKS][HISTORY];
  longint    reserved_at [LINKS][HISTORY];     // lclk cycle of the reservation

  // --------------------------------------------------------------------------
  // cclk side of each link
  // --------------------------------------------------------------------------
  int      reserved [LINKS];          // responses, free-running
  int      alloc_entries [LINKS];
  int      comp_number [LINKS];       // response being completed
  int      comp_index [LINKS];        // its next entry
  int      comp_entries [LINKS];
  int      comp_slots [LINKS];
  int      entries_back [LINKS][3];   // release pointer through two flops and a register
  int      slots_back [LINKS][3];

  // --------------------------------------------------------------------------
  // lclk side of each link
  // --------------------------------------------------------------------------
  int      entries_seen [LINKS][2];   // completion through two flops
  int      slots_seen [LINKS][2];
  int      read_entries [LINKS];      // release pointer
  int      released [LINKS];          // released responses
  int      release_number [LINKS];    // response being released
  int      release_flit [LINKS];      // its next flit
  bit      stage_valid [LINKS];
  bit      stage_last [LINKS];
  int      freed [LINKS];             // slots given back to reservation
  longint  flits_sent [LINKS];
  longint  loop_total [LINKS];
  longint  loop_count [LINKS];

  function automatic void add_write(int link, int number, int delay);
    write_t item;
    item.at     = cycle + delay;
    item.link   = link;
    item.number = number;
    writes.push_back(item);
  endfunction

  // Reservation on the counts seen, then the request goes to its quadrant
  task automatic reserve();
    for (int link = 0; link < LINKS; link++) begin
      int in_use;
      int space;
      in_use = reserved[link] - slots_back[link][2];
      space  = alloc_entries[link] - entries_back[link][2];
      if (in_use < tags && in_use < limit && space + entries <= rob_size) begin
        response_t item;
        item.link   = link;
        item.number = reserved[link];
        item.quad   = $urandom_range(QUADS - 1);
        item.ready  = cycle + REQUEST_DELAY;
        written[link][item.number % HISTORY]     = 0;
        reserved_at[link][item.number % HISTORY] = lcycle;
        requests[link].push_back(item);
        reserved[link]++;
        alloc_entries[link] += entries;
      end
    end
  endtask

  // One request a cycle into each ready quadrant port, links in turn
  task automatic send_requests();
    bit taken [QUADS];
    int first;
    for (int quad = 0; quad < QUADS; quad++) begin
      taken[quad] = $urandom_range(99) >= request_ready;
    end
    first = $urandom_range(LINKS - 1);
    for (int step = 0; step < LINKS; step++) begin
      int link;
      link = (first + step) % LINKS;
      if (requests[link].size() != 0 && requests[link][0].ready <= cycle && !taken[requests[link][0].quad]) begin
        response_t item;
        item = requests[link].pop_front();
        taken[item.quad] = 1'b1;
        item.due = cycle + $urandom_range(LATENCY_MIN, LATENCY_MAX);
        pending[item.quad].push_back(item);
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int index = 0; index < pending[quad].size(); index++) begin
        if (pending[quad][index].due <= cycle && switch_kind == "heads") begin
          add_waiting(pending[quad][index]);
          pending[quad].delete(index);
          index--;
        end else if (pending[quad][index].due <= cycle) begin
          waiting[quad][pending[quad][index].link].push_back(pending[quad][index]);
          pending[quad].delete(index);
          index--;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Matching switches
  // --------------------------------------------------------------------------
  int      port_left [QUADS];
  int      port_link [QUADS];
  int      port_number [QUADS];
  bit      output_busy [LINKS];
  response_t free_queue [LINKS][$];
  int      free_left [LINKS];

  task automatic switch_free();
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        while (waiting[quad][link].size() != 0) begin
          free_queue[link].push_back(waiting[quad][link].pop_front());
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (free_left[link] == 0 && free_queue[link].size() != 0) begin
        free_left[link] = RESPONSE_FLITS;
      end
      if (free_left[link] != 0) begin
        add_write(link, free_queue[link][0].number, SWITCH_DELAY + WRITE_DELAY);
        free_left[link]--;
        if (free_left[link] == 0) begin
          void'(free_queue[link].pop_front());
        end
      end
    end
  endtask

  // Responses ahead of the head of a quadrant's queue in its link's order
  function automatic int age(int pair);
    int quad;
    int link;
    quad = pair / LINKS;
    link = pair % LINKS;
    return waiting[quad][link][0].number - released[link];
  endfunction

  task automatic switch_match(bit oldest);
    for (int quad = 0; quad < QUADS; quad++) begin
      if (port_left[quad] != 0) begin
        output_busy[port_link[quad]] = 1'b1;
      end
    end

    // Start packets on free ports and free outputs, one pair at a time
    forever begin
      int candidates [$];
      int choice;
      for (int quad = 0; quad < QUADS; quad++) begin
        for (int link = 0; link < LINKS; link++) begin
          if (port_left[quad] == 0 && !output_busy[link] && waiting[quad][link].size() != 0) begin
            candidates.push_back(quad * LINKS + link);
          end
        end
      end
      if (candidates.size() == 0) begin
        break;
      end
      candidates.shuffle();
      choice = candidates[0];
      if (oldest) begin
        foreach (candidates[k]) begin
          if (age(candidates[k]) < age(choice)) begin
            choice = candidates[k];
          end
        end
      end
      begin
        int quad;
        int link;
        quad = choice / LINKS;
        link = choice % LINKS;
        port_left[quad]   = RESPONSE_FLITS;
        port_link[quad]   = link;
        port_number[quad] = waiting[quad][link].pop_front().number;
        output_busy[link] = 1'b1;
      end
    end

    for (int quad = 0; quad < QUADS; quad++) begin
      if (port_left[quad] != 0 && port_left[quad] != RESPONSE_FLITS) begin
        flit_held[quad] = flit_held[quad] || gap_percent == 0 || $urandom_range(99) >= gap_percent;
      end
      if (port_left[quad] != 0 && (port_left[quad] == RESPONSE_FLITS || flit_held[quad])) begin
        flit_held[quad] = 1'b0;
        add_write(port_link[quad], port_number[quad], SWITCH_DELAY + WRITE_DELAY);
        port_left[quad]--;
        if (port_left[quad] == 0) begin
          output_busy[port_link[quad]] = 1'b0;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Quadrants at the crossbar's response switch
  // --------------------------------------------------------------------------
  // As in the workload run: a quadrant keeps its offered header while that
  // link is ready or no other is, else moves to a ready link, and sends a
  // packet without gaps.
  bit      offer_valid [QUADS];
  int      offer_link [QUADS];
  int      offer_index [QUADS];
  int      offer_number [QUADS];

  function automatic flit_t make_flit(int link, int number, int index);
    flit_t flit;
    flit = '0;
    flit[127:96] = 32'(number);
    flit[95:92]  = 4'(index);
    if (index == 0) begin
      flit[HDR_LNG_LSB +: 4]     = 4'(RESPONSE_FLITS);
      flit[HDR_TAG_LSB + 7 +: 2] = 2'(link);
    end
    return flit;
  endfunction

  // Offers for the next edge on the readies that it samples, then the
  // transfers at that edge
  task automatic quadrant_ports(bit ready [QUADS][LINKS], output bit moved [QUADS]);
    for (int quad = 0; quad < QUADS; quad++) begin
      if (offer_index[quad] == 0) begin
        int  choices [$];
        int  preferred [$];
        bit  keep;
        for (int link = 0; link < LINKS; link++) begin
          if (waiting[quad][link].size() != 0) begin
            choices.push_back(link);
            if (ready[quad][link]) begin
              preferred.push_back(link);
            end
          end
        end
        keep = offer_valid[quad] && waiting[quad][offer_link[quad]].size() != 0
            && waiting[quad][offer_link[quad]][0].number == offer_number[quad]
            && (ready[quad][offer_link[quad]] || preferred.size() == 0);
        if (!keep) begin
          if (preferred.size() != 0) begin
            offer_link[quad] = preferred[$urandom_range(preferred.size() - 1)];
          end else if (choices.size() != 0) begin
            offer_link[quad] = choices[$urandom_range(choices.size() - 1)];
          end
        end
        offer_valid[quad] = choices.size() != 0;
        if (offer_valid[quad]) begin
          offer_number[quad] = waiting[quad][offer_link[quad]][0].number;
        end
      end else begin
        flit_held[quad]   = flit_held[quad] || gap_percent == 0 || $urandom_range(99) >= gap_percent;
        offer_valid[quad] = flit_held[quad];
      end
      qd_rsp_valid[quad] = offer_valid[quad];
      qd_rsp_flit[quad]  = offer_valid[quad] ? make_flit(offer_link[quad], offer_number[quad], offer_index[quad]) : '0;

      moved[quad] = offer_valid[quad] && ready[quad][offer_link[quad]];
      if (moved[quad]) begin
        if (offer_index[quad] == 0) begin
          void'(waiting[quad][offer_link[quad]].pop_front());
        end
        flit_held[quad] = 1'b0;
        offer_index[quad]++;
        if (offer_index[quad] == RESPONSE_FLITS) begin
          offer_valid[quad] = 1'b0;
          offer_index[quad] = 0;
        end
      end
    end
  endtask

  task automatic switch_present();
    bit ready [QUADS][LINKS];
    bit moved [QUADS];
    for (int link = 0; link < LINKS; link++) begin
      if (rsp_valid[link]) begin
        add_write(link, int'(rsp_flit[link][127:96]), WRITE_DELAY);
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        ready[quad][link] = qd_rsp_ready[quad][link];
      end
    end
    quadrant_ports(ready, moved);
  endtask

  // --------------------------------------------------------------------------
  // A switch at the port
  // --------------------------------------------------------------------------
  // Readies are registered and a header is seen a cycle after it is offered,
  // as in the crossbar. A free output is offered to the quadrant with the
  // oldest header in view for it, else to the quadrant that the link's
  // oldest unsent request went to, or with pending set to the quadrant
  // with the oldest response waiting for the link.
  bit      port_ready [QUADS][LINKS];
  int      port_seen [QUADS];            // link of the header in view, or -1
  int      port_seen_number [QUADS];
  int      active_quad [LINKS];

  function automatic int unsent_quad(int link);
    int best;
    int quad;
    best = -1;
    quad = -1;
    for (int q = 0; q < QUADS; q++) begin
      foreach (pending[q][k]) begin
        if (pending[q][k].link == link && (best < 0 || pending[q][k].number < best)) begin
          best = pending[q][k].number;
          quad = q;
        end
      end
      if (waiting[q][link].size() != 0 && (best < 0 || waiting[q][link][0].number < best)) begin
        best = waiting[q][link][0].number;
        quad = q;
      end
    end
    if (requests[link].size() != 0 && (best < 0 || requests[link][0].number < best)) begin
      quad = requests[link][0].quad;
    end
    return quad;
  endfunction

  task automatic switch_port(bit pending);
    bit moved [QUADS];
    bit next [QUADS][LINKS];
    bit idle [QUADS];

    quadrant_ports(port_ready, moved);

    for (int quad = 0; quad < QUADS; quad++) begin
      if (moved[quad]) begin
        add_write(offer_link[quad], offer_number[quad], SWITCH_DELAY + WRITE_DELAY);
        active_quad[offer_link[quad]] = (offer_index[quad] == 0) ? -1 : quad;
      end
      idle[quad] = offer_index[quad] == 0;
      for (int link = 0; link < LINKS; link++) begin
        next[quad][link] = 1'b0;
      end
    end

    for (int link = 0; link < LINKS; link++) begin
      int in_view [$];
      int choice;
      if (active_quad[link] >= 0) begin
        next[active_quad[link]][link] = 1'b1;
        continue;
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        if (port_seen[quad] == link && idle[quad]) begin
          in_view.push_back(quad);
        end
      end
      choice = -1;
      if (in_view.size() != 0) begin
        choice = in_view[0];
        foreach (in_view[k]) begin
          if (port_seen_number[in_view[k]] < port_seen_number[choice]) begin
            choice = in_view[k];
          end
        end
      end else if (pending) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          if (idle[quad] && waiting[quad][link].size() != 0
              && (choice < 0 || waiting[quad][link][0].number < waiting[choice][link][0].number)) begin
            choice = quad;
          end
        end
      end else begin
        choice = unsent_quad(link);
      end
      if (choice >= 0) begin
        next[choice][link] = 1'b1;
      end
    end

    for (int quad = 0; quad < QUADS; quad++) begin
      port_seen[quad] = (offer_valid[quad] && offer_index[quad] == 0) ? offer_link[quad] : -1;
      port_seen_number[quad] = offer_number[quad];
    end
    port_ready = next;
  endtask

  // --------------------------------------------------------------------------
  // Heads at the quadrant ports
  // --------------------------------------------------------------------------
  // Each quadrant shows, for every link, the slot of its oldest complete
  // response whose header is unsent. The switch registers the heads, dates
  // them against the link's completion pointer in a second register when
  // head_stages is 2, and matches links to quadrants oldest first. A pair's
  // ready stays up to the packet's tail, which the switch predicts from the
  // header's length, so the next offer of the link and of the quadrant comes
  // up in the cycle after the tail. Flits enter a three-flit skid in front of
  // each quadrant input, and an output takes a packet whose header reaches
  // the front of a skid while the output is free.
  int      head_stages;                  // registers from the port to the match
  int      gap_percent;                  // flits that a quadrant holds back
  localparam int SKID   = 3;
  localparam int IGNORE = 2;             // match cycles that may see a sent head

  bit      head_valid_reg [QUADS][LINKS];
  int      head_number_reg [QUADS][LINKS];
  bit      age_valid_reg [QUADS][LINKS];
  int      age_reg [QUADS][LINKS];
  int      ignore_left [QUADS][LINKS];
  bit      pair_ready [QUADS][LINKS];
  int      held_link [QUADS];            // offer whose header is not in yet, or -1
  int      packet_link [QUADS];          // packet with flits still to come, or -1
  int      packet_left [QUADS];
  int      output_quad [LINKS];          // quadrant whose packet is on the output, or -1
  int      output_left [LINKS];
  int      send_link [QUADS];            // quadrant's packet in progress
  int      send_number [QUADS];
  int      send_index [QUADS];
  bit      flit_held [QUADS];
  typedef struct {
    int link;
    int number;
    int index;
  } skid_t;
  skid_t   skid [QUADS][$];

  // The quadrant keeps its complete responses for each link in request order
  function automatic void add_waiting(response_t item);
    int place;
    place = waiting[item.quad][item.link].size();
    for (int k = 0; k < waiting[item.quad][item.link].size(); k++) begin
      if (waiting[item.quad][item.link][k].number > item.number) begin
        place = k;
        break;
      end
    end
    waiting[item.quad][item.link].insert(place, item);
  endfunction

  task automatic switch_heads();
    bit     port_valid [QUADS][LINKS];
    int     port_number [QUADS][LINKS];
    bit     sent [QUADS];
    bit     quad_free [QUADS];
    bit     link_free [LINKS];
    int     link_choice [LINKS];
    bit     next_ready [QUADS][LINKS];

    // Heads at the port in this cycle
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        port_valid[quad][link]  = waiting[quad][link].size() != 0;
        port_number[quad][link] = port_valid[quad][link] ? waiting[quad][link][0].number : 0;
      end
    end

    // Outputs take flits from the front of the skids
    for (int link = 0; link < LINKS; link++) begin
      if (output_quad[link] < 0) begin
        for (int step = 0; step < QUADS; step++) begin
          int quad;
          quad = step;
          if (skid[quad].size() != 0 && skid[quad][0].link == link && skid[quad][0].index == 0) begin
            output_quad[link] = quad;
            output_left[link] = RESPONSE_FLITS;
            break;
          end
        end
      end
      if (output_quad[link] >= 0 && skid[output_quad[link]].size() != 0
          && skid[output_quad[link]][0].link == link) begin
        skid_t item;
        item = skid[output_quad[link]].pop_front();
        add_write(link, item.number, 1 + WRITE_DELAY);
        output_left[link]--;
        if (output_left[link] == 0) begin
          output_quad[link] = -1;
        end
      end
    end

    // Quadrants answer the readies: a packet in progress goes on, an idle
    // quadrant sends its present head for a ready link
    for (int quad = 0; quad < QUADS; quad++) begin
      sent[quad] = 1'b0;
      if (send_index[quad] == 0) begin
        for (int link = 0; link < LINKS; link++) begin
          if (pair_ready[quad][link] && waiting[quad][link].size() != 0) begin
            send_link[quad]   = link;
            send_number[quad] = waiting[quad][link][0].number;
            break;
          end
        end
      end
      // As in the workload run, a gap may come before a data flit is first
      // offered, and an offered flit stays until it moves
      if (send_index[quad] != 0) begin
        flit_held[quad] = flit_held[quad] || gap_percent == 0 || $urandom_range(99) >= gap_percent;
      end
      if ((send_index[quad] != 0 ? flit_held[quad] : waiting[quad][send_link[quad]].size() != 0)
          && pair_ready[quad][send_link[quad]]) begin
        skid_t item;
        if (send_index[quad] == 0) begin
          void'(waiting[quad][send_link[quad]].pop_front());
        end
        item.link   = send_link[quad];
        item.number = send_number[quad];
        item.index  = send_index[quad];
        skid[quad].push_back(item);
        sent[quad] = 1'b1;
        flit_held[quad] = 1'b0;
        send_index[quad] = (send_index[quad] == RESPONSE_FLITS - 1) ? 0 : send_index[quad] + 1;
      end
    end

    // The switch's view. A packet whose header is in a skid counts down its
    // flits as they enter, and a ready in this cycle may carry one more. An
    // offer holds its ready until the header is in. The quadrant and the
    // link are free for a new offer once the tail may be in flight.
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (ignore_left[quad][link] != 0) begin
          ignore_left[quad][link]--;
        end
        next_ready[quad][link] = 1'b0;
      end
    end

    for (int quad = 0; quad < QUADS; quad++) begin
      quad_free[quad] = held_link[quad] < 0;
      if (packet_link[quad] >= 0) begin
        int after;
        after = packet_left[quad] - (pair_ready[quad][packet_link[quad]] ? 1 : 0);
        if (after > 0) begin
          next_ready[quad][packet_link[quad]] = 1'b1;
          quad_free[quad] = 1'b0;
        end
      end
      if (held_link[quad] >= 0) begin
        next_ready[quad][held_link[quad]] = 1'b1;
      end
    end

    for (int link = 0; link < LINKS; link++) begin
      link_free[link] = 1'b1;
      for (int quad = 0; quad < QUADS; quad++) begin
        if (held_link[quad] == link || packet_link[quad] == link && next_ready[quad][link]) begin
          link_free[link] = 1'b0;
        end
      end
    end

    // Match: each free link picks the free quadrant with its oldest head,
    // each quadrant keeps the picking link with the smallest age
    for (int link = 0; link < LINKS; link++) begin
      link_choice[link] = -1;
      if (!link_free[link]) begin
        continue;
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        if (quad_free[quad] && age_valid_reg[quad][link] && ignore_left[quad][link] == 0
            && (link_choice[link] < 0 || age_reg[quad][link] < age_reg[link_choice[link]][link])) begin
          link_choice[link] = quad;
        end
      end
    end

    for (int quad = 0; quad < QUADS; quad++) begin
      int best;
      best = -1;
      for (int link = 0; link < LINKS; link++) begin
        if (link_choice[link] == quad && (best < 0 || age_reg[quad][link] < age_reg[quad][best])) begin
          best = link;
        end
      end
      if (best >= 0) begin
        held_link[quad]       = best;
        next_ready[quad][best] = 1'b1;
      end
    end

    // Skid room: a ready may bring a flit in each of the next two cycles
    for (int quad = 0; quad < QUADS; quad++) begin
      int in_flight;
      in_flight = 0;
      for (int link = 0; link < LINKS; link++) begin
        if (pair_ready[quad][link]) begin
          in_flight = 1;
        end
      end
      if (skid[quad].size() + in_flight >= SKID) begin
        for (int link = 0; link < LINKS; link++) begin
          next_ready[quad][link] = 1'b0;
        end
      end
    end

    // This cycle's transfers, seen by the switch in the next cycle
    for (int quad = 0; quad < QUADS; quad++) begin
      if (sent[quad]) begin
        skid_t item;
        item = skid[quad][skid[quad].size() - 1];
        if (item.index == 0) begin
          ignore_left[quad][item.link] = IGNORE + 1;
          if (held_link[quad] == item.link) begin
            held_link[quad] = -1;
          end
          packet_link[quad] = item.link;
          packet_left[quad] = RESPONSE_FLITS - 1;
        end else begin
          packet_left[quad]--;
        end
        if (packet_left[quad] == 0) begin
          packet_link[quad] = -1;
        end
      end
    end
    pair_ready = next_ready;

    // Head registers and ages
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (head_stages == 1) begin
          age_valid_reg[quad][link] = port_valid[quad][link];
          age_reg[quad][link]       = port_number[quad][link] - comp_number[link];
        end else begin
          age_valid_reg[quad][link] = head_valid_reg[quad][link];
          age_reg[quad][link]       = head_number_reg[quad][link] - comp_number[link];
        end
        head_valid_reg[quad][link]  = port_valid[quad][link];
        head_number_reg[quad][link] = port_number[quad][link];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Writes and completion
  // --------------------------------------------------------------------------
  // Completion moves one entry a cycle over written entries in response
  // order. With 4 data entries, entry k is whole once flit k + 1 is written,
  // and the slot completes with its last entry.
  task automatic complete();
    while (writes.size() != 0 && writes[0].at <= cycle) begin
      write_t item;
      item = writes.pop_front();
      written[item.link][item.number % HISTORY]++;
    end
    for (int link = 0; link < LINKS; link++) begin
      int number;
      int have;
      number = comp_number[link];
      if (number == reserved[link]) begin
        continue;
      end
      have = written[link][number % HISTORY];
      if (entries != RESPONSE_FLITS && have != 0) begin
        have--;
      end
      if (comp_index[link] < have) begin
        comp_index[link]++;
        comp_entries[link]++;
      end
      if (comp_index[link] == entries) begin
        comp_slots[link]++;
        comp_number[link]++;
        comp_index[link] = 0;
      end
    end
  endtask

  task automatic cclk_step();
    for (int link = 0; link < LINKS; link++) begin
      entries_back[link][2] = entries_back[link][1];
      entries_back[link][1] = entries_back[link][0];
      entries_back[link][0] = read_entries[link];
      slots_back[link][2]   = slots_back[link][1];
      slots_back[link][1]   = slots_back[link][0];
      slots_back[link][0]   = freed[link];
    end
    complete();
    case (switch_kind)
      "free":    switch_free();
      "every":   switch_match(1'b0);
      "oldest":  switch_match(1'b1);
      "port_oldest":  switch_port(1'b0);
      "port_pending": switch_port(1'b1);
      "present": switch_present();
      "heads":   switch_heads();
      default:   $fatal(1, "unknown switch %s", switch_kind);
    endcase
    send_requests();
    reserve();
    cycle++;
  endtask

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  // Stored flits stream out as they complete. Data entries wait until the
  // slot and all its entries are seen complete, and the 5 flits of the
  // packet then free one entry each after the header.
  task automatic lclk_step();
    for (int link = 0; link < LINKS; link++) begin
      bit read;
      entries_seen[link][1] = entries_seen[link][0];
      entries_seen[link][0] = comp_entries[link];
      slots_seen[link][1]   = slots_seen[link][0];
      slots_seen[link][0]   = comp_slots[link];

      if (stage_valid[link]) begin
        flits_sent[link]++;
        if (stage_last[link]) begin
          loop_total[link] += lcycle - reserved_at[link][released[link] % HISTORY];
          loop_count[link]++;
          released[link]++;
          if (!early_free) begin
            freed[link]++;
          end
        end
      end

      read = 1'b0;
      if (entries == RESPONSE_FLITS) begin
        if (read_entries[link] != entries_seen[link][1]) begin
          read = 1'b1;
          read_entries[link]++;
        end
      end else if (release_flit[link] != 0) begin
        read = 1'b1;
        if (!early_free) begin
          read_entries[link]++;
        end
      end else if (slots_seen[link][1] != release_number[link]
                   && entries_seen[link][1] - read_entries[link] >= entries) begin
        read = 1'b1;
        if (early_free) begin
          read_entries[link] += entries;
          freed[link]++;
        end
      end
      stage_valid[link] = read;
      if (read) begin
        release_flit[link]++;
        stage_last[link] = release_flit[link] == RESPONSE_FLITS;
        if (stage_last[link]) begin
          release_flit[link] = 0;
          release_number[link]++;
        end
      end
    end
    lcycle++;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    longint start [LINKS];
    longint loop_start_total [LINKS];
    longint loop_start_count [LINKS];
    int     fewest;
    int     sum;
    longint loop_responses;
    longint loop_cycles;

    if (!$value$plusargs("switch=%s", switch_kind)) switch_kind = "present";
    if (!$value$plusargs("entries=%d", entries))    entries = 4;
    if (!$value$plusargs("rob=%d", rob_size))       rob_size = ROB_FLITS;
    if (!$value$plusargs("tags=%d", tags))          tags = TAGS;
    if (!$value$plusargs("limit=%d", limit))        limit = 1000;
    if (!$value$plusargs("warmup=%d", warmup))      warmup = 5000;
    if (!$value$plusargs("window=%d", window))      window = 100000;
    if (!$value$plusargs("early=%d", early_free))   early_free = 1'b0;
    if (!$value$plusargs("stages=%d", head_stages)) head_stages = 2;
    if (!$value$plusargs("gap=%d", gap_percent))    gap_percent = 0;
    if (!$value$plusargs("ready=%d", request_ready)) request_ready = 90;
    if ($value$plusargs("seed=%d", seed))           void'($urandom(seed));

    cycle  = 0;
    lcycle = 0;
    for (int link = 0; link < LINKS; link++) begin
      reserved[link]       = 0;
      alloc_entries[link]  = 0;
      comp_number[link]    = 0;
      comp_index[link]     = 0;
      comp_entries[link]   = 0;
      comp_slots[link]     = 0;
      read_entries[link]   = 0;
      released[link]       = 0;
      freed[link]          = 0;
      release_number[link] = 0;
      release_flit[link]   = 0;
      stage_valid[link]    = 1'b0;
      stage_last[link]     = 1'b0;
      flits_sent[link]     = 0;
      loop_total[link]     = 0;
      loop_count[link]     = 0;
      output_busy[link]    = 1'b0;
      free_left[link]      = 0;
      active_quad[link]    = -1;
      for (int k = 0; k < 3; k++) begin
        entries_back[link][k] = 0;
        slots_back[link][k]   = 0;
      end
      for (int k = 0; k < 2; k++) begin
        entries_seen[link][k] = 0;
        slots_seen[link][k]   = 0;
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      port_left[quad]   = 0;
      port_seen[quad]   = -1;
      for (int link = 0; link < LINKS; link++) begin
        port_ready[quad][link] = 1'b0;
      end
      offer_valid[quad] = 1'b0;
      offer_index[quad] = 0;
      offer_link[quad]  = 0;
      held_link[quad]   = -1;
      packet_link[quad] = -1;
      packet_left[quad] = 0;
      send_index[quad]  = 0;
      flit_held[quad]   = 1'b0;
      send_link[quad]   = 0;
      for (int link = 0; link < LINKS; link++) begin
        head_valid_reg[quad][link] = 1'b0;
        age_valid_reg[quad][link]  = 1'b0;
        ignore_left[quad][link]    = 0;
        pair_ready[quad][link]     = 1'b0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      output_quad[link] = -1;
    end

    repeat (4) @(posedge cclk);
    rst = 1'b0;
    fork
      forever begin
        @(negedge cclk);
        cclk_step();
      end
      forever begin
        @(negedge lclk);
        lclk_step();
      end
    join_none

    repeat (warmup) @(posedge lclk);
    for (int link = 0; link < LINKS; link++) begin
      start[link]            = flits_sent[link];
      loop_start_total[link] = loop_total[link];
      loop_start_count[link] = loop_count[link];
    end
    repeat (window) @(posedge lclk);

    fewest      = window;
    sum         = 0;
    loop_responses       = 0;
    loop_cycles = 0;
    $write("switch %s, %0d entries, rob %0d, tags %0d, limit %0d, stages %0d, early %0d, gap %0d, ready %0d: flits per 1000 lclk cycles",
           switch_kind, entries, rob_size, tags, limit, head_stages, early_free, gap_percent, request_ready);
    for (int link = 0; link < LINKS; link++) begin
      int rate;
      rate = int'((flits_sent[link] - start[link]) * 1000 / window);
      $write(" %0d", rate);
      sum += rate;
      if (rate < fewest) begin
        fewest = rate;
      end
      loop_responses       += loop_count[link] - loop_start_count[link];
      loop_cycles += loop_total[link] - loop_start_total[link];
    end
    $display(", fewest %0d, mean %0d, loop %0.1f ns", fewest, sum / LINKS,
             0.8888 * real'(loop_cycles) / real'(loop_responses));
    $display("ESTIMATE %s %0d %0d %0d %0d %0d", switch_kind, entries, rob_size, tags, limit, fewest);
    $finish;
  end

endmodule

// ============================================================================
// xbar_tb.sv : crossbar unit test, random traffic and throughput
// ============================================================================

module xbar_tb;

  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int RANDOM_CYCLES     = 40000;
  localparam int MEASURE_CYCLES    = 20000;
  localparam int WARMUP_CYCLES     = 2000;
  localparam int DRAIN_LIMIT       = 20000;
  localparam int READ_OUTSTANDING  = 25;
  localparam int LATENCY_MIN       = 4;     // quadrant latency in cclk cycles
  localparam int LATENCY_MAX       = 112;
  localparam int READ_FLITS        = 5;

  // Quadrant controller behaviour between packets
  localparam int POLICY_READY_ONLY = 0;  // offers only a header whose ready is high
  localparam int POLICY_ROTATE     = 1;  // ready first, else rotates through its queues
  localparam int POLICY_RANDOM     = 2;  // a random queue in every cycle
  localparam int POLICY_OLDEST     = 3;  // oldest ready header, else the oldest header
  localparam int POLICY_REGISTERED = 4;  // decides on the ready of the cycle before, as a registered controller

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic  [LINKS-1:0]             in_valid;
  flit_t [LINKS-1:0]             in_flit;
  logic  [LINKS-1:0][2:0]        in_dest;
  logic  [LINKS-1:0]             in_last;
  logic  [LINKS-1:0]             in_ready;
  flit_t [QUADS-1:0]             qd_req_flit;
  logic  [QUADS-1:0]             qd_req_valid;
  logic  [QUADS-1:0]             qd_req_ready;
  flit_t [QUADS-1:0]             qd_rsp_flit;
  logic  [QUADS-1:0]             qd_rsp_valid;
  logic  [QUADS-1:0][LINKS-1:0]  qd_rsp_ready;
  logic  [LINKS-1:0]             rsp_valid;
  flit_t [LINKS-1:0]             rsp_flit;
  logic  [LINKS-1:0]             rsp_last;
  logic  [LINKS-1:0]             pass_valid;
  flit_t [LINKS-1:0]             pass_flit;
  logic  [LINKS-1:0]             pass_last;
  logic  [LINKS-1:0]             pass_ready;
  logic  [LINKS-1:0][SLOT_BITS-1:0] oldest_slot = '0;

  xbar dut (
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
    .qd_rsp_flit  (qd_rsp_flit),
    .qd_rsp_valid (qd_rsp_valid),
    .qd_rsp_ready (qd_rsp_ready),
    .rsp_valid    (rsp_valid),
    .rsp_flit     (rsp_flit),
    .rsp_last     (rsp_last),
    .oldest_slot  (oldest_slot),
    .pass_valid   (pass_valid),
    .pass_flit    (pass_flit),
    .pass_last    (pass_last),
    .pass_ready   (pass_ready)
  );

  always #0.4 clk = !clk;

  // --------------------------------------------------------------------------
  // Flit contents
  // --------------------------------------------------------------------------
  // Bits 127:88 name the packet and flit, so every output can check what it
  // receives. Response headers also carry LNG and the link in TAG bits 8:7.
  // Output numbers: 0-3 quadrant requests, 4-7 pass-through, 8-11 responses.
  typedef struct {
    int source;
    int target;
    int number;
    int length;
    int born;
    int slot;                      // tag slot of a response, or -1 for random
  } packet_t;

  function automatic flit_t make_flit(packet_t packet, int index);
    flit_t flit;
    flit = {$urandom(), $urandom(), $urandom(), $urandom()};
    flit[127:120] = 8'(packet.source);
    flit[119:112] = 8'(packet.target);
    flit[111:96]  = 16'(packet.number);
    flit[95:92]   = 4'(index);
    flit[91:88]   = 4'(packet.length);
    if (index == 0) begin
      flit[HDR_LNG_LSB +: 4]     = 4'(packet.length);
      flit[HDR_TAG_LSB + 7 +: 2] = 2'(packet.target - 8);
      if (packet.slot >= 0) begin
        flit[HDR_TAG_LSB +: SLOT_BITS] = SLOT_BITS'(packet.slot);
      end
    end
    return flit;
  endfunction

  // --------------------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------------------
  int     errors = 0;
  int     cycle  = 0;
  int     phase_policy [QUADS];
  int     stall_percent;           // chance of an idle cycle inside a packet
  int     gap_percent;             // chance of an idle cycle between packets
  int     ready_percent;           // chance that a sink is ready
  bit     generate_requests;
  bit     generate_responses;
  bit     read_mode;
  int     response_length_fixed;   // 0 for random lengths
  int     request_length_fixed;    // 0 for random lengths
  int     request_shift;           // input N sends to output N plus this, or -1 for random

  packet_t request_queue [LINKS][$];
  packet_t response_queue [QUADS][LINKS][$];
  int      next_number [PORTS][12];
  int      expect_number [PORTS][12];
  int      sent_packets;
  int      received_packets;
  int      header_slots [LINKS][$];  // slots of the response headers delivered

  // Closed-loop reads, one queue of due times for each quadrant and link
  int      read_outstanding [LINKS];
  int      read_due [QUADS][LINKS][$];

  // Throughput counters. A lost cycle is one in which a response output moves
  // nothing while a quadrant between packets has a packet queued for it.
  int      flits_out [12];
  int      lost_cycles [LINKS];

  // --------------------------------------------------------------------------
  // Request buffer sources
  // --------------------------------------------------------------------------
  int      source_index [LINKS];     // flit index inside the current packet
  bit      source_holding [LINKS];

  task automatic drive_requests();
    for (int link = 0; link < LINKS; link++) begin
      if (source_holding[link]) begin
        continue;
      end
      in_valid[link] = 1'b0;
      if (request_queue[link].size() == 0) begin
        continue;
      end
      if (source_index[link] == 0 && $urandom_range(99) < gap_percent) begin
        continue;
      end
      if (source_index[link] != 0 && $urandom_range(99) < stall_percent) begin
        continue;
      end
      begin
        packet_t packet;
        packet = request_queue[link][0];
        in_valid[link] = 1'b1;
        in_flit[link]  = make_flit(packet, source_index[link]);
        in_dest[link]  = 3'(packet.target);
        in_last[link]  = source_index[link] == packet.length - 1;
        source_holding[link] = 1'b1;
      end
    end
  endtask

  task automatic observe_requests();
    for (int link = 0; link < LINKS; link++) begin
      if (in_valid[link] && in_ready[link]) begin
        source_holding[link] = 1'b0;
        if (in_last[link]) begin
          void'(request_queue[link].pop_front());
          source_index[link] = 0;
        end else begin
          source_index[link]++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Quadrant controllers
  // --------------------------------------------------------------------------
  bit      quad_busy [QUADS];
  int      quad_link [QUADS];
  int      quad_index [QUADS];
  int      quad_pointer [QUADS];
  int      quad_offered [QUADS];      // link of the flit on the port, or -1
  int      quad_kept [QUADS];         // link of the header kept on the port, or -1
  logic [LINKS-1:0] quad_ready_seen [QUADS];

  task automatic drive_responses();
    for (int quad = 0; quad < QUADS; quad++) begin
      qd_rsp_valid[quad] = 1'b0;
      qd_rsp_flit[quad]  = {$urandom(), $urandom(), $urandom(), $urandom()};
      quad_offered[quad] = -1;
      if (quad_busy[quad]) begin
        if ($urandom_range(99) >= stall_percent) begin
          quad_offered[quad] = quad_link[quad];
        end
      end else begin
        int choice;
        choice = -1;
        if (phase_policy[quad] == POLICY_RANDOM) begin
          int start;
          start = $urandom_range(LINKS - 1);
          for (int step = 0; step < LINKS; step++) begin
            int link;
            link = (start + step) % LINKS;
            if (choice < 0 && response_queue[quad][link].size() != 0) begin
              choice = link;
            end
          end
        end else if (phase_policy[quad] == POLICY_REGISTERED) begin
          // Keeps its header while that link was ready, else takes a link
          // that was ready, else any queue
          int preferred [$];
          int choices [$];
          for (int link = 0; link < LINKS; link++) begin
            if (response_queue[quad][link].size() != 0) begin
              choices.push_back(link);
              if (quad_ready_seen[quad][link]) begin
                preferred.push_back(link);
              end
            end
          end
          if (quad_kept[quad] >= 0 && response_queue[quad][quad_kept[quad]].size() != 0
              && quad_ready_seen[quad][quad_kept[quad]]) begin
            choice = quad_kept[quad];
          end else if (preferred.size() != 0) begin
            choice = preferred[$urandom_range(preferred.size() - 1)];
          end else if (choices.size() != 0) begin
            choice = choices[$urandom_range(choices.size() - 1)];
          end
          quad_kept[quad] = choice;
        end else if (phase_policy[quad] == POLICY_OLDEST) begin
          int oldest_ready;
          int oldest_any;
          oldest_ready = -1;
          oldest_any   = -1;
          for (int link = 0; link < LINKS; link++) begin
            if (response_queue[quad][link].size() != 0) begin
              if (oldest_any < 0 || response_queue[quad][link][0].born < response_queue[quad][oldest_any][0].born) begin
                oldest_any = link;
              end
              if (qd_rsp_ready[quad][link] && (oldest_ready < 0 || response_queue[quad][link][0].born < response_queue[quad][oldest_ready][0].born)) begin
                oldest_ready = link;
              end
            end
          end
          choice = (oldest_ready >= 0) ? oldest_ready : oldest_any;
        end else begin
          for (int step = 0; step < LINKS; step++) begin
            int link;
            link = (quad_pointer[quad] + step) % LINKS;
            if (choice < 0 && response_queue[quad][link].size() != 0 && qd_rsp_ready[quad][link]) begin
              choice = link;
            end
          end
          if (choice < 0 && phase_policy[quad] == POLICY_ROTATE) begin
            for (int step = 1; step <= LINKS; step++) begin
              int link;
              link = (quad_pointer[quad] + step) % LINKS;
              if (choice < 0 && response_queue[quad][link].size() != 0) begin
                choice = link;
              end
            end
            quad_pointer[quad] = (quad_pointer[quad] + 1) % LINKS;
          end
        end
        if (choice >= 0 && $urandom_range(99) >= gap_percent) begin
          quad_offered[quad] = choice;
        end
      end
      quad_ready_seen[quad] = qd_rsp_ready[quad];
      if (quad_offered[quad] >= 0) begin
        packet_t packet;
        packet = response_queue[quad][quad_offered[quad]][0];
        qd_rsp_valid[quad] = 1'b1;
        qd_rsp_flit[quad]  = make_flit(packet, quad_busy[quad] ? quad_index[quad] : 0);
      end
    end
  endtask

  task automatic observe_responses();
    bit link_used [LINKS];
    bit link_wanted [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      link_used[link]   = 1'b0;
      link_wanted[link] = 1'b0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      int link;
      link = quad_offered[quad];
      if (link >= 0 && qd_rsp_valid[quad] && qd_rsp_ready[quad][link]) begin
        link_used[link] = 1'b1;
      end else if (!quad_busy[quad]) begin
        for (int want = 0; want < LINKS; want++) begin
          if (response_queue[quad][want].size() != 0) begin
            link_wanted[want] = 1'b1;
          end
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!link_used[link] && link_wanted[link]) begin
        lost_cycles[link]++;
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      int link;
      link = quad_offered[quad];
      if (link >= 0 && qd_rsp_valid[quad] && qd_rsp_ready[quad][link]) begin
        packet_t packet;
        packet = response_queue[quad][link][0];
        if (!quad_busy[quad]) begin
          quad_busy[quad]  = 1'b1;
          quad_link[quad]  = link;
          quad_index[quad] = 0;
          if (phase_policy[quad] != POLICY_RANDOM) begin
            quad_pointer[quad] = (link + 1) % LINKS;
          end
        end
        quad_index[quad]++;
        if (quad_index[quad] == packet.length) begin
          quad_busy[quad] = 1'b0;
          void'(response_queue[quad][link].pop_front());
        end
      end
    end
  endtask

  // A read is due back after a random quadrant latency, kept in time order
  task automatic add_due(ref int due_queue [$], input int now);
    int due;
    int position;
    due      = now + $urandom_range(LATENCY_MIN, LATENCY_MAX);
    position = 0;
    while (position < due_queue.size() && due_queue[position] <= due) begin
      position++;
    end
    due_queue.insert(position, due);
  endtask

  // --------------------------------------------------------------------------
  // Ideal switch for the read workload
  // --------------------------------------------------------------------------
  // The same closed loop of reads served by a greedy matcher that sees every
  // queue and starts a packet in the cycle an output and a quadrant are free.
  int      ideal_due [QUADS][LINKS][$];
  int      ideal_waiting [QUADS][LINKS];
  int      ideal_outstanding [LINKS];
  int      ideal_left [QUADS];
  int      ideal_link [QUADS];
  int      ideal_flits [LINKS];

  task automatic step_ideal();
    bit output_taken [LINKS];
    int start;
    for (int link = 0; link < LINKS; link++) begin
      output_taken[link] = 1'b0;
      if (ideal_outstanding[link] < READ_OUTSTANDING) begin
        ideal_outstanding[link]++;
        add_due(ideal_due[$urandom_range(QUADS - 1)][link], cycle);
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        while (ideal_due[quad][link].size() != 0 && ideal_due[quad][link][0] <= cycle) begin
          void'(ideal_due[quad][link].pop_front());
          ideal_waiting[quad][link]++;
        end
      end
      if (ideal_left[quad] != 0) begin
        output_taken[ideal_link[quad]] = 1'b1;
      end
    end
    start = $urandom_range(QUADS - 1);
    for (int step = 0; step < QUADS; step++) begin
      int quad;
      int first;
      quad  = (start + step) % QUADS;
      first = $urandom_range(LINKS - 1);
      for (int offset = 0; offset < LINKS && ideal_left[quad] == 0; offset++) begin
        int link;
        link = (first + offset) % LINKS;
        if (!output_taken[link] && ideal_waiting[quad][link] != 0) begin
          ideal_waiting[quad][link]--;
          ideal_left[quad]   = READ_FLITS;
          ideal_link[quad]   = link;
          output_taken[link] = 1'b1;
        end
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      if (ideal_left[quad] != 0) begin
        ideal_flits[ideal_link[quad]]++;
        ideal_left[quad]--;
        if (ideal_left[quad] == 0) begin
          ideal_outstanding[ideal_link[quad]]--;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output checkers
  // --------------------------------------------------------------------------
  bit      receive_busy [12];
  int      receive_source [12];
  int      receive_number [12];
  int      receive_index [12];
  int      receive_length [12];
  bit      quad_port_waiting [QUADS];
  flit_t   quad_port_flit [QUADS];

  task automatic check_flit(int out, flit_t flit, bit last_valid, bit last);
    int source;
    int target;
    int number;
    int index;
    int length;
    source   = int'(flit[127:120]);
    target   = int'(flit[119:112]);
    number = int'(flit[111:96]);
    index    = int'(flit[95:92]);
    length   = int'(flit[91:88]);
    flits_out[out]++;
    if (target != out) begin
      $error("output %0d: flit for output %0d", out, target);
      errors++;
    end
    if (!receive_busy[out]) begin
      if (index != 0) begin
        $error("output %0d: packet starts at flit %0d (source %0d)", out, index, source);
        errors++;
      end
      if (number != (expect_number[source][out] & 32'hFFFF)) begin
        $error("output %0d: source %0d number %0d, expected %0d", out, source, number, expect_number[source][out]);
        errors++;
      end
      expect_number[source][out]++;
      if (out >= 8) begin
        header_slots[out - 8].push_back(int'(flit[HDR_TAG_LSB +: SLOT_BITS]));
      end
      receive_busy[out]     = 1'b1;
      receive_source[out]   = source;
      receive_number[out] = number;
      receive_index[out]    = 0;
      receive_length[out]   = length;
    end else if (source != receive_source[out] || number != receive_number[out] || index != receive_index[out] + 1) begin
      $error("output %0d: flit %0d of source %0d packet %0d inside packet %0d of source %0d", out, index, source, number, receive_number[out], receive_source[out]);
      errors++;
      receive_index[out] = index;
    end else begin
      receive_index[out] = index;
    end
    if (receive_index[out] == receive_length[out] - 1) begin
      receive_busy[out] = 1'b0;
      received_packets++;
      if (out >= 8) begin
        read_outstanding[out - 8]--;
      end
    end
    if (last_valid && last != (receive_index[out] == receive_length[out] - 1)) begin
      $error("output %0d: last flag %0d at flit %0d of %0d", out, last, receive_index[out], receive_length[out]);
      errors++;
    end
  endtask

  task automatic observe_outputs();
    for (int quad = 0; quad < QUADS; quad++) begin
      if (quad_port_waiting[quad] && (!qd_req_valid[quad] || qd_req_flit[quad] != quad_port_flit[quad])) begin
        $error("quadrant %0d: offered flit changed before it was taken", quad);
        errors++;
      end
      quad_port_waiting[quad] = qd_req_valid[quad] && !qd_req_ready[quad];
      quad_port_flit[quad]    = qd_req_flit[quad];
      if (qd_req_valid[quad] && qd_req_ready[quad]) begin
        check_flit(quad, qd_req_flit[quad], 1'b0, 1'b0);
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (pass_valid[link] && pass_ready[link]) begin
        check_flit(QUADS + link, pass_flit[link], 1'b1, pass_last[link]);
      end
      if (rsp_valid[link]) begin
        check_flit(8 + link, rsp_flit[link], 1'b1, rsp_last[link]);
      end
    end
    // One quadrant at most may hold the ready of each link
    for (int link = 0; link < LINKS; link++) begin
      int holders;
      holders = 0;
      for (int quad = 0; quad < QUADS; quad++) begin
        holders += int'(qd_rsp_ready[quad][link]);
      end
      if (holders > 1) begin
        $error("link %0d: %0d quadrants see ready", link, holders);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic generators
  // --------------------------------------------------------------------------
  task automatic add_request(int link, int target, int length);
    packet_t packet;
    packet.source   = link;
    packet.target   = target;
    packet.number = next_number[link][target];
    packet.length   = length;
    packet.born     = cycle;
    packet.slot     = -1;
    next_number[link][target]++;
    request_queue[link].push_back(packet);
    sent_packets++;
  endtask

  task automatic add_response(int quad, int link, int length, int slot = -1);
    packet_t packet;
    packet.source   = LINKS + quad;
    packet.target   = 8 + link;
    packet.number = next_number[LINKS + quad][8 + link];
    packet.length   = length;
    packet.born     = cycle;
    packet.slot     = slot;
    next_number[LINKS + quad][8 + link]++;
    response_queue[quad][link].push_back(packet);
    sent_packets++;
  endtask

  task automatic generate_traffic();
    if (generate_requests) begin
      for (int link = 0; link < LINKS; link++) begin
        if (request_queue[link].size() < 4) begin
          add_request(link,
                      (request_shift < 0) ? $urandom_range(7) : (link + request_shift) % 8,
                      (request_length_fixed != 0) ? request_length_fixed : $urandom_range(1, MAX_FLITS));
        end
      end
    end
    if (generate_responses) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        for (int link = 0; link < LINKS; link++) begin
          if (response_queue[quad][link].size() < 3 && $urandom_range(99) < 30) begin
            add_response(quad, link, (response_length_fixed != 0) ? response_length_fixed : $urandom_range(1, MAX_FLITS));
          end
        end
      end
    end
    if (read_mode) begin
      for (int link = 0; link < LINKS; link++) begin
        if (read_outstanding[link] < READ_OUTSTANDING) begin
          read_outstanding[link]++;
          add_due(read_due[$urandom_range(QUADS - 1)][link], cycle);
        end
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        for (int link = 0; link < LINKS; link++) begin
          while (read_due[quad][link].size() != 0 && read_due[quad][link][0] <= cycle) begin
            void'(read_due[quad][link].pop_front());
            add_response(quad, link, READ_FLITS);
          end
        end
      end
    end
  endtask

  // Forget every packet, as the request buffers and quadrant controllers do
  // when the cclk domain resets
  task automatic clear_traffic();
    for (int link = 0; link < LINKS; link++) begin
      request_queue[link].delete();
      source_index[link]   = 0;
      source_holding[link] = 1'b0;
      in_valid[link]       = 1'b0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        response_queue[quad][link].delete();
      end
      quad_busy[quad]    = 1'b0;
      quad_offered[quad] = -1;
      qd_rsp_valid[quad] = 1'b0;
      quad_port_waiting[quad] = 1'b0;
    end
    for (int out = 0; out < 12; out++) begin
      receive_busy[out] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int out = 0; out < 12; out++) begin
        expect_number[port][out] = next_number[port][out];
      end
    end
    received_packets = sent_packets;
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge and handshakes are read just after,
  // so every value seen is the one the next rising edge samples.
  task automatic step();
    @(negedge clk);
    generate_traffic();
    drive_requests();
    drive_responses();
    for (int quad = 0; quad < QUADS; quad++) begin
      qd_req_ready[quad] = $urandom_range(99) < ready_percent;
    end
    for (int link = 0; link < LINKS; link++) begin
      pass_ready[link] = $urandom_range(99) < ready_percent;
    end
    #0.1;
    if (read_mode) begin
      step_ideal();
    end
    if (!rst) begin
      observe_requests();
      observe_responses();
      observe_outputs();
    end
    cycle++;
  endtask

  task automatic drain(string name);
    int limit;
    generate_requests  = 1'b0;
    generate_responses = 1'b0;
    read_mode          = 1'b0;
    stall_percent      = 0;
    gap_percent        = 0;
    ready_percent      = 100;
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int link = 0; link < LINKS; link++) begin
        while (read_due[quad][link].size() != 0) begin
          void'(read_due[quad][link].pop_front());
          add_response(quad, link, READ_FLITS);
        end
      end
    end
    limit = cycle + DRAIN_LIMIT;
    while (received_packets != sent_packets && cycle < limit) begin
      step();
    end
    if (received_packets != sent_packets) begin
      $error("%s: %0d of %0d packets arrived", name, received_packets, sent_packets);
      errors++;
    end else begin
      $display("%s: %0d packets whole and in order", name, received_packets);
    end
  endtask

  task automatic measure(string name, int first, int count);
    int total [12];
    int lowest;
    for (int out = 0; out < 12; out++) begin
      flits_out[out] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      lost_cycles[link] = 0;
      ideal_flits[link] = 0;
    end
    repeat (MEASURE_CYCLES) step();
    lowest = MEASURE_CYCLES;
    for (int out = first; out < first + count; out++) begin
      total[out] = flits_out[out];
      if (total[out] < lowest) begin
        lowest = total[out];
      end
    end
    $write("%s: flits per 1000 cycles at outputs", name);
    for (int out = first; out < first + count; out++) begin
      $write(" %0d", total[out] * 1000 / MEASURE_CYCLES);
    end
    $write(", lowest %0d", lowest * 1000 / MEASURE_CYCLES);
    if (read_mode) begin
      $write(", ideal");
      for (int link = 0; link < LINKS; link++) begin
        $write(" %0d", ideal_flits[link] * 1000 / MEASURE_CYCLES);
      end
    end
    if (first >= 8) begin
      $write(", lost");
      for (int link = 0; link < LINKS; link++) begin
        $write(" %0d", lost_cycles[link] * 1000 / MEASURE_CYCLES);
      end
    end
    $display("");
  endtask

  // A nine-flit response holds one link's output while one more response
  // for that link waits at each other quadrant. These must leave in age
  // order, nearest after the link's oldest slot first. The order lags the
  // capture registers by a cycle, so the waiting headers come in after the
  // first one has started, and the first one's quadrant sends nothing more,
  // since its next header would be seen only after the choice.
  task automatic oldest_first(int rounds);
    int checked;
    checked = 0;
    set_policy(POLICY_ROTATE);
    for (int round = 0; round < rounds; round++) begin
      int link;
      int base;
      int slots [QUADS + 1];
      int ages [$];
      link = round % LINKS;
      base = $urandom_range(TAGS - 1);
      slots[QUADS] = base;
      for (int quad = 0; quad < QUADS; quad++) begin
        bit fresh;
        do begin
          slots[quad] = $urandom_range(TAGS - 1);
          fresh = 1'b1;
          for (int other = 0; other <= QUADS; other++) begin
            fresh = fresh && (other == quad || slots[other] != slots[quad]);
          end
        end while (!fresh);
      end
      oldest_slot       = '0;
      oldest_slot[link] = SLOT_BITS'(base);
      repeat (3) step();
      header_slots[link].delete();
      add_response(round % QUADS, link, MAX_FLITS, base);
      repeat (4) step();
      for (int quad = 0; quad < QUADS; quad++) begin
        if (quad != round % QUADS) begin
          add_response(quad, link, 1 + $urandom_range(MAX_FLITS - 1), slots[quad]);
        end
      end
      drain("oldest-first round");
      foreach (header_slots[link][index]) begin
        ages.push_back((header_slots[link][index] - base + TAGS) % TAGS);
      end
      if (ages.size() != QUADS || ages[0] != 0) begin
        $error("link %0d: %0d responses, the first of slot %0d", link, ages.size(), header_slots[link][0]);
        errors++;
      end
      for (int index = 2; index < ages.size(); index++) begin
        checked++;
        if (ages[index] < ages[index - 1]) begin
          $error("link %0d: slot %0d left after slot %0d, oldest %0d", link,
                 header_slots[link][index], header_slots[link][index - 1], base);
          errors++;
        end
      end
    end
    oldest_slot = '0;
    $display("oldest-first choice: %0d rounds, %0d choices checked", rounds, checked);
  endtask

  task automatic set_policy(int policy);
    for (int quad = 0; quad < QUADS; quad++) begin
      phase_policy[quad] = policy;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test number
  // --------------------------------------------------------------------------
  initial begin
    in_valid     = '0;
    in_flit      = '0;
    in_dest      = '0;
    in_last      = '0;
    qd_req_ready = '0;
    qd_rsp_valid = '0;
    qd_rsp_flit  = '0;
    pass_ready   = '0;
    sent_packets     = 0;
    received_packets = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int out = 0; out < 12; out++) begin
        next_number[port][out]   = 0;
        expect_number[port][out] = 0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      source_index[link]     = 0;
      source_holding[link]   = 1'b0;
      read_outstanding[link] = 0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      ideal_left[quad] = 0;
      for (int link = 0; link < LINKS; link++) begin
        ideal_waiting[quad][link] = 0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      ideal_outstanding[link] = 0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_busy[quad]    = 1'b0;
      quad_kept[quad]    = -1;
      quad_ready_seen[quad] = '0;
      quad_pointer[quad] = quad;
      quad_offered[quad] = -1;
    end
    generate_requests     = 1'b0;
    generate_responses    = 1'b0;
    read_mode             = 1'b0;
    response_length_fixed = 0;
    request_length_fixed  = 0;
    request_shift         = -1;
    stall_percent         = 0;
    gap_percent           = 0;
    ready_percent         = 100;
    set_policy(POLICY_ROTATE);

    repeat (5) step();
    rst = 1'b0;

    // Random traffic from all eight inputs, one controller of each kind
    phase_policy[0]    = POLICY_READY_ONLY;
    phase_policy[1]    = POLICY_ROTATE;
    phase_policy[2]    = POLICY_RANDOM;
    phase_policy[3]    = POLICY_REGISTERED;
    generate_requests  = 1'b1;
    generate_responses = 1'b1;
    stall_percent      = 20;
    gap_percent        = 20;
    ready_percent      = 60;
    repeat (RANDOM_CYCLES) step();
    drain("random traffic");

    // Back-to-back requests with ready sinks
    generate_requests = 1'b1;
    measure("request outputs, random destinations", 0, 8);
    drain("request saturation");

    generate_requests    = 1'b1;
    request_shift        = 1;
    request_length_fixed = 1;
    measure("request outputs 1-4, one-flit packets", 1, 4);
    drain("one-flit requests");

    generate_requests    = 1'b1;
    request_shift        = 4;
    request_length_fixed = MAX_FLITS;
    measure("request outputs 4-7, nine-flit packets", 4, 4);
    drain("nine-flit requests");
    request_shift        = -1;
    request_length_fixed = 0;

    // Reset in the middle of traffic, then traffic again
    generate_requests  = 1'b1;
    generate_responses = 1'b1;
    stall_percent      = 20;
    gap_percent        = 20;
    ready_percent      = 60;
    repeat (3000) step();
    rst = 1'b1;
    repeat (3) step();
    clear_traffic();
    rst = 1'b0;
    repeat (5000) step();
    drain("traffic after a reset");

    oldest_first(40);

    // Responses of five flits, every queue full
    set_policy(POLICY_ROTATE);
    generate_responses    = 1'b1;
    response_length_fixed = READ_FLITS;
    repeat (WARMUP_CYCLES) step();
    measure("response saturation, rotating controllers", 8, 4);
    drain("response saturation, rotating");

    set_policy(POLICY_READY_ONLY);
    generate_responses    = 1'b1;
    response_length_fixed = READ_FLITS;
    repeat (WARMUP_CYCLES) step();
    measure("response saturation, ready-only controllers", 8, 4);
    drain("response saturation, ready-only");

    set_policy(POLICY_OLDEST);
    generate_responses    = 1'b1;
    response_length_fixed = READ_FLITS;
    repeat (WARMUP_CYCLES) step();
    measure("response saturation, oldest-first controllers", 8, 4);
    drain("response saturation, oldest-first");

    set_policy(POLICY_REGISTERED);
    generate_responses    = 1'b1;
    response_length_fixed = READ_FLITS;
    repeat (WARMUP_CYCLES) step();
    measure("response saturation, registered controllers", 8, 4);
    drain("response saturation, registered");

    set_policy(POLICY_RANDOM);
    generate_responses    = 1'b1;
    response_length_fixed = READ_FLITS;
    repeat (WARMUP_CYCLES) step();
    measure("response saturation, random controllers", 8, 4);
    drain("response saturation, random");

    // 64-byte reads, 25 outstanding for each link, random quadrants
    for (int link = 0; link < LINKS; link++) begin
      read_outstanding[link] = 0;
    end
    set_policy(POLICY_ROTATE);
    response_length_fixed = 0;
    read_mode             = 1'b1;
    repeat (WARMUP_CYCLES) step();
    measure("64-byte reads, rotating controllers", 8, 4);
    drain("64-byte reads, rotating");

    set_policy(POLICY_READY_ONLY);
    read_mode = 1'b1;
    repeat (WARMUP_CYCLES) step();
    measure("64-byte reads, ready-only controllers", 8, 4);
    drain("64-byte reads, ready-only");

    set_policy(POLICY_OLDEST);
    read_mode = 1'b1;
    repeat (WARMUP_CYCLES) step();
    measure("64-byte reads, oldest-first controllers", 8, 4);
    drain("64-byte reads, oldest-first");

    set_policy(POLICY_REGISTERED);
    read_mode = 1'b1;
    repeat (WARMUP_CYCLES) step();
    measure("64-byte reads, registered controllers", 8, 4);
    drain("64-byte reads, registered");

    if (errors == 0) begin
      $display("PASS xbar");
    end else begin
      $display("FAIL xbar: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// req_buffer_tb.sv : unit testbench of the request buffer
// ============================================================================

`timescale 1ps / 100fs

module req_buffer_tb;
  import truckee_pkg::*;

  parameter int CROSS_RESETS = 1;
  parameter int LINK         = 2;
  parameter int PACKETS      = 1500;
  parameter int ROUTE_CUBE   = 5;

  localparam int    HISTORY        = 1 << 15;
  localparam flit_t POISON_TAIL    = {CRC_POISON_MARK, 96'h0};
  localparam int    CHANGE_OFFSETS = 13;
  localparam int    CHANGE_ROUNDS  = 8;

  // Mostly one-flit pass reads and responses, so that headers follow closely
  localparam int    ROUTE_KINDS [8] = '{2, 2, 2, 4, 4, 4, 1, 3};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic cclk = 1'b0;
  logic lclk = 1'b0;

  always #400 cclk = !cclk;
  always #444.4 lclk = !lclk;

  // The reset controller is modelled by two flops into the other domain
  logic       core_reset = 1'b1;
  logic       link_reset = 1'b1;
  logic [1:0] core_to_link;
  logic [1:0] link_to_core;

  // With CROSS_RESETS at 0 each reset reaches only its own domain, and the
  // units' own handshake must carry it across
  always_ff @(posedge lclk) core_to_link <= {core_to_link[0], core_reset && CROSS_RESETS != 0};
  always_ff @(posedge cclk) link_to_core <= {link_to_core[0], link_reset && CROSS_RESETS != 0};

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic                 wr_valid = 1'b0;
  flit_t                wr_flit;
  logic [6:0]           wr_freed;
  logic [6:0]           wr_free_entries;
  config_core_t         config_core = CONFIG_CORE_RESET;
  logic [LINKS-1:0]     link_up = '1;
  logic                 rsv_valid;
  logic [3:0]           rsv_lng;
  logic [TAG_BITS-1:0]  rsv_tag;
  logic                 rsv_ready = 1'b0;
  logic [SLOT_BITS-1:0] rsv_slot;
  logic                 out_valid;
  flit_t                out_flit;
  logic [2:0]           out_dest;
  logic                 out_last;
  logic                 out_ready = 1'b0;

  req_buffer #(.LINK(LINK)) dut (
    .wr_clk          (lclk),
    .wr_rst          (link_reset),
    .wr_core_rst     (core_to_link[1]),
    .wr_valid        (wr_valid),
    .wr_flit         (wr_flit),
    .wr_freed        (wr_freed),
    .wr_free_entries (wr_free_entries),
    .rd_clk          (cclk),
    .rd_rst          (core_reset),
    .rd_link_rst     (link_to_core[1]),
    .config_core     (config_core),
    .link_up         (link_up),
    .rsv_valid       (rsv_valid),
    .rsv_lng         (rsv_lng),
    .rsv_tag         (rsv_tag),
    .rsv_ready       (rsv_ready),
    .rsv_slot        (rsv_slot),
    .out_valid       (out_valid),
    .out_flit        (out_flit),
    .out_dest        (out_dest),
    .out_last        (out_last),
    .out_ready       (out_ready)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int    errors;
  int    written;             // packets started by the writer
  int    checked;             // next packet expected at the output
  int    delivered;
  int    closed_packets;      // packets ended with fillers
  int    dropped_poisoned;
  int    dropped_blocked;
  int    closed_local;
  int    lost_packets;
  int    link_epoch;          // closures of the lclk half
  int    core_epoch;          // closures of the cclk half
  int    exp_lng       [HISTORY];
  int    exp_epoch     [HISTORY];
  logic  exp_damaged   [HISTORY];
  logic  exp_local     [HISTORY];
  logic  exp_drop      [HISTORY];
  logic  exp_blocked   [HISTORY];
  logic  exp_complete  [HISTORY];
  logic [2:0] exp_dest [HISTORY];
  logic [2:0] exp_other_dest [HISTORY];
  logic  exp_other_blocked [HISTORY];
  int    exp_changes   [HISTORY];
  flit_t exp_flit      [HISTORY][9];
  int    exp_kind      [HISTORY];
  int    kinds         [6];
  int    rate_flits;
  int    rate_cycles;
  logic  measure = 1'b0;
  int    most_held;

  // Table changes while packets are in flight
  config_core_t config_other = CONFIG_CORE_RESET;
  int           config_changes;
  logic         route_mix = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, message);
  endtask

  function automatic flit_t random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Routing as the interface datasheet gives it
  function automatic logic [2:0] route(input flit_t header, input config_core_t registers);
    logic [5:0] cmd;
    logic [2:0] cub;
    cmd = header[5:0];
    cub = header[23:21];
    if (cmd == CMD_RD_RS || cmd == CMD_WR_RS || cmd == CMD_ERR_RS)
      return {1'b1, registers.host_links != 4'd0 ? header[20:19] : registers.upstream};
    if (cub == registers.cube_id)
      return {1'b0, header[31:30]};
    return {1'b1, registers.route[2 * cub +: 2]};
  endfunction

  function automatic logic output_blocked(input logic [2:0] dest);
    return dest[2] && (!link_up[dest[1:0]] || dest[1:0] == 2'(LINK));
  endfunction

  // A packet in the buffer across a table change may take either outcome
  function automatic logic table_moved(input int seq);
    return exp_changes[seq % HISTORY] != config_changes;
  endfunction

  function automatic logic may_drop(input int seq);
    return exp_drop[seq % HISTORY] || (table_moved(seq) && exp_other_blocked[seq % HISTORY]);
  endfunction

  function automatic logic must_drop(input int seq);
    return exp_drop[seq % HISTORY]
        && !(exp_blocked[seq % HISTORY] && table_moved(seq) && !exp_other_blocked[seq % HISTORY]);
  endfunction

  function automatic logic dest_allowed(input int seq, input logic [2:0] dest);
    if (!table_moved(seq))
      return dest == exp_dest[seq % HISTORY];
    return (dest == exp_dest[seq % HISTORY] && !exp_blocked[seq % HISTORY])
        || (dest == exp_other_dest[seq % HISTORY] && !exp_other_blocked[seq % HISTORY]);
  endfunction

  // ==========================================================================
  // Writer and tokens, lclk
  // ==========================================================================
  int   tokens;
  logic tokens_known = 1'b0;
  logic pause = 1'b0;
  logic long_pass = 1'b0;
  logic pass_only = 1'b0;
  logic long_local = 1'b0;
  int   script_kind [$];      // packets forced by a directed test
  logic [2:0] script_cub [$];
  int   slow_count;
  int   gap_percent = 20;
  int   limit = PACKETS;
  logic writing = 1'b0;
  int   write_seq;
  int   write_index;
  logic offered = 1'b0;
  int   offered_seq;
  logic link_closed_before = 1'b0;

  task automatic new_packet(input int seq);
    int         kind;
    int         data;
    logic [5:0] cmd;
    int         lng;
    logic [2:0] cub;
    flit_t      header;
    logic       poisoned;
    kind = long_pass || long_local ? 1 : pass_only ? 2 : int'($urandom_range(0, 5));
    data = long_pass || long_local ? 7 : int'($urandom_range(0, 7));
    if (script_kind.size() != 0) begin
      kind = script_kind.pop_front();
      data = 7;
    end
    if (route_mix)
      kind = ROUTE_KINDS[$urandom_range(0, 7)];
    cub  = 3'($urandom);
    unique case (kind)
      0, 1: cub = config_core.cube_id;
      2:    if (cub == config_core.cube_id) cub = cub + 3'd1;
      default: ;
    endcase
    if (long_pass && cub == config_core.cube_id)
      cub = cub + 3'd1;
    if (script_cub.size() != 0)
      cub = script_cub.pop_front();
    if (route_mix)
      cub = 3'(ROUTE_CUBE);
    unique case (kind)
      0, 2: begin cmd = 6'(CMD_RD + 6'(data)); lng = 1; end
      1:    begin cmd = 6'(CMD_WR + 6'(data)); lng = data + 2; end
      3:    begin cmd = CMD_RD_RS; lng = data + 2; end
      4:    begin cmd = $urandom_range(0, 1) == 0 ? CMD_WR_RS : CMD_ERR_RS; lng = 1; end
      default: begin cmd = 6'h20; lng = data + 1; end
    endcase
    exp_kind[seq] = kind;
    for (int index = 0; index < 9; index++)
      exp_flit[seq][index] = random_flit();
    header = exp_flit[seq][0];
    header[5:0]   = cmd;
    header[9:6]   = 4'(lng);
    header[23:21] = cub;
    header[63:58] = '0;
    exp_flit[seq][0] = header;
    poisoned = !long_local && $urandom_range(0, 9) == 0;
    if (poisoned)
      exp_flit[seq][lng - 1][127:96] = CRC_POISON_MARK;
    else if (exp_flit[seq][lng - 1][127:96] == CRC_POISON_MARK)
      exp_flit[seq][lng - 1][96] = 1'b0;
    exp_lng[seq]     = lng;
    exp_epoch[seq]   = link_epoch;
    exp_damaged[seq] = 1'b0;
    exp_complete[seq] = 1'b0;
    exp_local[seq]   = !is_response(cmd) && cub == config_core.cube_id;
    exp_dest[seq]    = route(header, config_core);
    exp_blocked[seq] = output_blocked(exp_dest[seq]);
    exp_drop[seq]    = (exp_local[seq] && poisoned) || exp_blocked[seq];
    exp_changes[seq] = config_changes;
    exp_other_dest[seq]    = route(header, route_mix ? config_other : config_core);
    exp_other_blocked[seq] = output_blocked(exp_other_dest[seq]);
  endtask

  always @(posedge lclk) begin
    if (measure && BUF_FLITS - int'(wr_free_entries) > most_held)
      most_held = BUF_FLITS - int'(wr_free_entries);

    // Result of the flit offered in the previous cycle. The receiver writes
    // only while both resets are low, and then no flit may be lost.
    if (offered && !dut.write) begin
      exp_damaged[offered_seq % HISTORY] = 1'b1;
      if (CROSS_RESETS != 0 && !link_reset && !core_to_link[1])
        fail($sformatf("flit of packet %0d dropped with both resets low", offered_seq));
    end

    link_closed_before <= dut.link_closed;
    if (dut.link_closed && !link_closed_before)
      link_epoch = link_epoch + 1;

    if (tokens_known) begin
      tokens = tokens + int'(wr_freed);
      if (tokens > BUF_FLITS)
        fail($sformatf("tokens %0d over the buffer depth", tokens));
    end

    // As the receiver does, a packet is abandoned on either reset, the
    // partner's tokens for its unsent flits coming back at once
    offered  <= 1'b0;
    wr_valid <= 1'b0;
    if (link_reset || core_to_link[1]) begin
      if (writing)
        exp_damaged[write_seq % HISTORY] = 1'b1;
      writing = 1'b0;
    end else if (tokens_known) begin
      if (!writing && !pause && written < limit) begin
        new_packet(written % HISTORY);
        if (tokens >= exp_lng[written % HISTORY]) begin
          write_seq   = written;
          write_index = 0;
          kinds[exp_kind[written % HISTORY]]++;
          writing     = 1'b1;
          written     = written + 1;
        end
      end
      slow_count = slow_count == 11 ? 0 : slow_count + 1;
      if (writing && (long_pass ? slow_count == 0 : $urandom_range(0, 99) >= gap_percent)) begin
        wr_valid    <= 1'b1;
        wr_flit     <= exp_flit[write_seq % HISTORY][write_index];
        offered     <= 1'b1;
        offered_seq <= write_seq;
        tokens       = tokens - 1;
        if (tokens < 0)
          fail("flit written without a token");
        write_index  = write_index + 1;
        if (write_index == exp_lng[write_seq % HISTORY]) begin
          writing = 1'b0;
          exp_complete[write_seq % HISTORY] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Reservations and crossbar, cclk
  // ==========================================================================
  logic [SLOT_BITS-1:0] grant_slot [$];
  logic [3:0]           grant_lng  [$];
  logic [TAG_BITS-1:0]  grant_tag  [$];
  int    ready_percent = 70;
  int    out_index;
  int    header_epoch;
  logic  filling;
  logic  core_closed_before = 1'b0;
  logic  [SLOT_BITS-1:0] header_slot;

  function automatic flit_t expected_flit(input int seq, input int index, input logic [SLOT_BITS-1:0] slot);
    flit_t flit;
    flit = exp_flit[seq % HISTORY][index];
    if (index == 0) begin
      if (!is_response(flit[5:0]) && config_core.host_links[LINK])
        flit[20:19] = 2'(LINK);
      if (exp_local[seq % HISTORY])
        flit[18:10] = {2'(LINK), slot};
    end
    return flit;
  endfunction

  // A packet may be missing when it was damaged or written before a closure
  function automatic logic may_be_lost(input int seq);
    return exp_damaged[seq % HISTORY] || exp_epoch[seq % HISTORY] < link_epoch || may_drop(seq);
  endfunction

  task automatic count_missing(input int seq);
    if (exp_blocked[seq % HISTORY] || (table_moved(seq) && exp_other_blocked[seq % HISTORY]))
      dropped_blocked++;
    else if (exp_drop[seq % HISTORY])
      dropped_poisoned++;
    else
      lost_packets++;
  endtask

  always @(posedge cclk) begin
    core_closed_before <= dut.core_closed;
    if (dut.core_closed && !core_closed_before)
      core_epoch = core_epoch + 1;

    if ((core_reset || link_to_core[1]) && rsv_valid)
      fail("rsv_valid while the read side is in reset");
    if (core_reset && out_valid)
      fail("out_valid while the cclk half is in reset");
    if (out_valid && out_dest == {1'b1, 2'(LINK)})
      fail($sformatf("flit %h offered toward its own arrival link %0d", out_flit, LINK));

    // A cclk reset cuts the packet in progress and loses every reservation
    if (core_reset) begin
      if (out_index != 0) begin
        checked   = checked + 1;
        out_index = 0;
        lost_packets++;
      end
      grant_slot.delete();
      grant_lng.delete();
      grant_tag.delete();
    end

    if (rsv_valid && rsv_ready) begin
      grant_slot.push_back(rsv_slot);
      grant_lng.push_back(rsv_lng);
      grant_tag.push_back(rsv_tag);
    end

    if (out_valid && out_ready) begin
      if (out_index == 0) begin
        // Skip packets dropped as poisoned or lost to a reset
        while (checked < written && may_be_lost(checked)
               && (must_drop(checked)
                   || out_flit[63:19] != expected_flit(checked, 0, 7'd0)[63:19]
                   || out_flit[9:0] != expected_flit(checked, 0, 7'd0)[9:0])) begin
          count_missing(checked);
          checked = checked + 1;
        end
        header_epoch = dut.core_closed ? core_epoch - 1 : core_epoch;
        filling      = 1'b0;
        header_slot  = 7'd0;
        if (checked >= written) begin
          fail("packet out with none written");
        end else begin
          if (exp_local[checked % HISTORY]) begin
            if (!exp_complete[checked % HISTORY])
              fail($sformatf("local packet %0d sent before it was wholly written", checked));
            if (grant_slot.size() == 0) begin
              fail($sformatf("local packet %0d sent without a reservation", checked));
            end else begin
              header_slot = grant_slot.pop_front();
              if (grant_tag.pop_front() != exp_flit[checked % HISTORY][0][18:10])
                fail($sformatf("rsv_tag of packet %0d", checked));
              if (grant_lng.pop_front() != rsp_lng(exp_flit[checked % HISTORY][0][5:0]))
                fail($sformatf("rsv_lng of packet %0d", checked));
            end
          end
          if (out_flit != expected_flit(checked, 0, header_slot))
            fail($sformatf("header of packet %0d: got %h want %h", checked, out_flit,
                           expected_flit(checked, 0, header_slot)));
        end
      end else begin
        // After the read side closes, the rest of the packet may be filler
        if (out_flit != expected_flit(checked, out_index, header_slot) || filling) begin
          if (core_epoch == header_epoch)
            fail($sformatf("flit %0d of packet %0d: got %h", out_index, checked, out_flit));
          else if (out_flit != (out_last ? POISON_TAIL : '0))
            fail($sformatf("filler %0d of packet %0d: got %h", out_index, checked, out_flit));
          filling = 1'b1;
        end
      end
      if (!dest_allowed(checked, out_dest))
        fail($sformatf("out_dest %0d of packet %0d, want %0d", out_dest, checked, exp_dest[checked % HISTORY]));
      if (out_last != (out_index == exp_lng[checked % HISTORY] - 1))
        fail($sformatf("out_last on flit %0d of packet %0d", out_index, checked));
      if (out_last) begin
        if (filling && exp_local[checked % HISTORY])
          closed_local++;
        if (filling)
          closed_packets++;
        else
          delivered++;
        checked   = checked + 1;
        out_index = 0;
      end else begin
        out_index = out_index + 1;
      end
    end

    if (measure) begin
      rate_cycles++;
      if (out_valid && out_ready)
        rate_flits++;
    end
    out_ready <= $urandom_range(0, 99) < ready_percent;
    rsv_ready <= $urandom_range(0, 99) < 70;
    rsv_slot  <= 7'($urandom);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic link_cycles(input int count);
    repeat (count) @(posedge lclk);
  endtask

  // The partner's tokens are set from the free entries after the link
  // re-initializes, as an INIT carries them
  task automatic link_init();
    tokens_known = 1'b0;
    link_cycles(30);
    tokens       = int'(wr_free_entries);
    tokens_known = 1'b1;
  endtask

  task automatic drain();
    int guard;
    pause = 1'b1;
    guard = 0;
    while ((writing || tokens != BUF_FLITS) && guard < 100000) begin
      link_cycles(1);
      guard++;
    end
    link_cycles(40);
    if (tokens != BUF_FLITS || wr_free_entries != 7'(BUF_FLITS))
      fail($sformatf("after drain tokens %0d, free entries %0d", tokens, wr_free_entries));
    // Dropped and lost packets at the end of the stream leave no trace
    while (checked < written && may_be_lost(checked)) begin
      count_missing(checked);
      checked = checked + 1;
    end
    if (checked != written || out_index != 0)
      fail($sformatf("after drain %0d packets checked of %0d", checked, written));
    pause = 1'b0;
  endtask

  // One slow 9-flit write to another cube, cut by a reset once the read
  // side is cutting it through
  task automatic cut_through_reset(input logic core);
    int guard;
    drain();
    long_pass   = 1'b1;
    limit       = written + 1;
    guard       = 0;
    while (!(writing && write_index >= 4) && guard < 10000) begin
      link_cycles(1);
      guard++;
    end
    link_cycles(8);
    if (core) begin
      @(posedge cclk);
      core_reset <= 1'b1;
      repeat (4) @(posedge cclk);
      core_reset <= 1'b0;
    end else begin
      link_reset <= 1'b1;
      link_cycles(4);
      link_reset <= 1'b0;
      link_init();
    end
    link_cycles(100);
    long_pass   = 1'b0;
    pause = 1'b1;
    drain();
  endtask

  // Nine-flit writes for a link with no partner, and a write and a response
  // routed back out of their own link, must be dropped with their tokens
  // returned, and the local read behind them must still pass
  task automatic blocked_outputs();
    int start_count;
    drain();
    start_count = dropped_blocked;
    link_up     = '1;
    link_up[(LINK + 1) % LINKS] = 1'b0;
    config_core = '{cube_id: 3'd0, upstream: 2'(LINK), host_links: 4'b0000,
                    route: {2'((LINK + 2) % LINKS), 2'((LINK + 1) % LINKS), 2'(LINK), 10'(0)}};
    script_kind = '{1, 1, 1, 1, 3, 0};
    script_cub  = '{3'd6, 3'd6, 3'd6, 3'd5, 3'd0, 3'd0};
    traffic(6);
    drain();
    if (dropped_blocked - start_count != 5)
      fail($sformatf("%0d of 5 packets for blocked links dropped", dropped_blocked - start_count));
    link_up = '1;
  endtask

  // A nine-flit local write whose sending is cut by a link reset must end
  // with fillers and a poisoned tail, so that the quadrant never takes the
  // next header as data
  task automatic local_write_reset();
    int guard;
    int start_count;
    drain();
    start_count   = closed_local;
    ready_percent = 15;
    long_local    = 1'b1;
    limit         = written + 1;
    guard         = 0;
    while (!(out_index >= 2) && guard < 10000) begin
      link_cycles(1);
      guard++;
    end
    long_local = 1'b0;
    link_reset <= 1'b1;
    link_cycles(4);
    link_reset <= 1'b0;
    link_init();
    link_cycles(100);
    ready_percent = 50;
    pause = 1'b1;
    drain();
    if (closed_local == start_count)
      fail("the local write cut by a link reset did not end with fillers");
  endtask

  // Requests to one cube and responses stream while that cube's ROUTE entry
  // and the UPSTREAM field swap together between a live link and the arrival
  // link. Each swap lands a chosen number of cclk cycles after a packet
  // starts, so that over the rounds a swap falls in every cycle around a
  // header read, in both directions.
  task automatic route_change(input int ready);
    config_core_t live;
    config_core_t back;
    config_core_t swap;
    int start_written;
    int start_delivered;
    int start_dropped;
    int start_lost;
    int start_changes;
    drain();
    live = '{cube_id: 3'd0, upstream: 2'((LINK + 1) % LINKS), host_links: 4'b0000,
             route: {8{2'((LINK + 1) % LINKS)}}};
    back = live;
    back.upstream = 2'(LINK);
    back.route[2 * ROUTE_CUBE +: 2] = 2'(LINK);
    link_up       = '1;
    config_core   = live;
    config_other  = back;
    ready_percent = ready;
    gap_percent   = 0;
    start_written   = written;
    start_delivered = delivered;
    start_dropped   = dropped_blocked;
    start_lost      = lost_packets + dropped_poisoned + closed_packets;
    start_changes   = config_changes;
    route_mix       = 1'b1;
    limit           = written + 100000;

    // Swaps are written 1 ps after the edge, as a register output would
    // change. The simulator applies nonblocking writes from this task one
    // after the other, which would copy a value instead of swapping it.
    for (int round = 0; round < CHANGE_ROUNDS; round++) begin
      for (int offset = 0; offset < CHANGE_OFFSETS; offset++) begin
        @(written);
        repeat (offset + 1) @(posedge cclk);
        #1;
        swap           = config_core;
        config_core    = config_other;
        config_other   = swap;
        config_changes = config_changes + 1;
      end
    end

    limit     = written;
    route_mix = 1'b0;
    drain();

    // Every packet delivered or dropped for its table, none lost
    if (delivered - start_delivered + dropped_blocked - start_dropped != written - start_written)
      fail($sformatf("route changes: %0d packets, %0d delivered, %0d dropped", written - start_written,
                     delivered - start_delivered, dropped_blocked - start_dropped));
    if (lost_packets + dropped_poisoned + closed_packets != start_lost)
      fail("route changes: packets lost or closed with no reset");
    if (delivered == start_delivered || dropped_blocked == start_dropped)
      fail("route changes: no packet delivered or none dropped");
    $display("route changes at %0d%% ready: %0d swaps, %0d packets, %0d delivered, %0d dropped",
             ready, config_changes - start_changes, written - start_written,
             delivered - start_delivered, dropped_blocked - start_dropped);
    config_core   = live;
    ready_percent = 50;
    gap_percent   = 20;
  endtask

  task automatic traffic(input int packets);
    limit = written + packets;
    while (written < limit)
      link_cycles(50);
  endtask

  initial begin
    link_cycles(20);
    core_reset <= 1'b0;
    link_reset <= 1'b0;
    link_init();

    // Interior cube, responses go upstream
    config_core = '{cube_id: 3'd5, upstream: 2'd1, host_links: 4'b0000, route: 16'(($urandom))};
    traffic(PACKETS / 4);
    drain();

    // Host-facing cube with this link a host link, SLID written and used
    config_core = '{cube_id: 3'd0, upstream: 2'd3, host_links: 4'(1 << LINK) | 4'b0001, route: 16'(($urandom))};
    traffic(PACKETS / 4);

    // Link reset in mid-traffic
    @(posedge lclk);
    link_reset <= 1'b1;
    link_cycles(4);
    link_reset <= 1'b0;
    link_init();
    traffic(PACKETS / 8);

    // Core reset in mid-traffic, the writer carrying on
    @(posedge cclk);
    core_reset <= 1'b1;
    repeat (3) @(posedge cclk);
    core_reset <= 1'b0;
    traffic(PACKETS / 8);
    drain();

    // Host links without this one, full speed
    config_core = '{cube_id: 3'd6, upstream: 2'd0, host_links: 4'b1001 & ~4'(1 << LINK), route: 16'(($urandom))};
    ready_percent = 100;
    gap_percent   = 0;
    measure       = 1'b1;
    traffic(PACKETS / 8);
    measure       = 1'b0;
    drain();

    // One-flit packets to other cubes at full speed, which must pass with
    // no gap between packets
    pass_only   = 1'b1;
    traffic(20);
    rate_flits  = 0;
    rate_cycles = 0;
    most_held   = 0;
    measure     = 1'b1;
    traffic(PACKETS / 8);
    measure     = 1'b0;
    pass_only   = 1'b0;
    $display("one-flit packets at full speed: %0d flits out in %0d cclk cycles, at most %0d flits held",
             rate_flits, rate_cycles, most_held);
    if (most_held > 16)
      fail("the buffer backs up with one-flit packets at the link rate");
    ready_percent = 50;
    gap_percent   = 20;

    // Long resets of each domain, with the writer running
    @(posedge cclk);
    core_reset <= 1'b1;
    repeat (40) @(posedge cclk);
    core_reset <= 1'b0;
    traffic(PACKETS / 16);
    @(posedge lclk);
    link_reset <= 1'b1;
    link_cycles(40);
    link_reset <= 1'b0;
    link_init();
    traffic(PACKETS / 16);
    drain();

    // One-cycle resets, which the other domain may not see at all, so the
    // flags alone must close and clear the other half
    traffic(PACKETS / 32);
    @(posedge cclk);
    core_reset <= 1'b1;
    @(posedge cclk);
    core_reset <= 1'b0;
    traffic(PACKETS / 32);
    @(posedge lclk);
    link_reset <= 1'b1;
    @(posedge lclk);
    link_reset <= 1'b0;
    link_init();
    traffic(PACKETS / 32);
    drain();

    // Resets while a packet is cut through
    cut_through_reset(1'b0);
    if (closed_packets == 0)
      fail("no packet was closed with fillers");
    cut_through_reset(1'b1);
    blocked_outputs();
    route_change(100);
    route_change(60);
    local_write_reset();

    $display("req_buffer_tb: %0d packets, %0d delivered, %0d closed with fillers (%0d local), %0d poisoned dropped, %0d for blocked links dropped, %0d lost to resets, %0d errors",
             written, delivered, closed_packets, closed_local, dropped_poisoned, dropped_blocked, lost_packets, errors);
    $display("full speed: %0d flits out in %0d cclk cycles", rate_flits, rate_cycles);
    $display("kinds: local read %0d, local write %0d, pass request %0d, read response %0d, short response %0d, other %0d",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
    if (errors != 0 || delivered < PACKETS / 2)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL time-out");
  end

endmodule

// ============================================================================
// rsp_return_tb.sv : unit testbench of the response return
// ============================================================================

`timescale 1ps / 100fs

module rsp_return_tb;
  import truckee_pkg::*;

  parameter int TAGS         = 64;
  parameter int CROSS_RESETS = 1;
  parameter int LINK         = 2;
  parameter int RESERVATIONS = 6000;

  localparam int HISTORY = 1 << 16;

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
  logic       wr_rst;
  logic       wr_link_rst;
  logic       rd_rst;
  logic       rd_core_rst;

  // With CROSS_RESETS at 0 each reset reaches only its own domain, and the
  // units' own handshake must carry it across
  always_ff @(posedge lclk) core_to_link <= {core_to_link[0], core_reset && CROSS_RESETS != 0};
  always_ff @(posedge cclk) link_to_core <= {link_to_core[0], link_reset && CROSS_RESETS != 0};

  assign wr_rst      = core_reset;
  assign wr_link_rst = link_to_core[1];
  assign rd_rst      = link_reset;
  assign rd_core_rst = core_to_link[1];

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic                 rsv_valid = 1'b0;
  logic [3:0]           rsv_lng;
  logic [TAG_BITS-1:0]  rsv_tag;
  logic [1:0]           rsv_slid;
  logic                 rsv_error = 1'b0;
  logic                 rsv_ready;
  logic [SLOT_BITS-1:0] rsv_slot;
  logic                 in_valid = 1'b0;
  flit_t                in_flit;
  logic                 in_last;
  logic [SLOT_BITS-1:0] oldest_slot;
  logic [7:0]           tags_in_use;
  logic [2:0]           cube_id = 3'd5;
  logic                 out_valid;
  flit_t                out_flit;
  logic                 out_last;
  logic                 out_ready = 1'b0;

  rsp_return #(.LINK(LINK), .TAGS(TAGS)) dut (
    .wr_clk      (cclk),
    .wr_rst      (wr_rst),
    .wr_link_rst (wr_link_rst),
    .rsv_valid   (rsv_valid),
    .rsv_lng     (rsv_lng),
    .rsv_tag     (rsv_tag),
    .rsv_slid    (rsv_slid),
    .rsv_error   (rsv_error),
    .rsv_ready   (rsv_ready),
    .rsv_slot    (rsv_slot),
    .in_valid    (in_valid),
    .in_flit     (in_flit),
    .in_last     (in_last),
    .oldest_slot (oldest_slot),
    .tags_in_use (tags_in_use),
    .rd_clk      (lclk),
    .rd_rst      (rd_rst),
    .rd_core_rst (rd_core_rst),
    .cube_id     (cube_id),
    .out_valid   (out_valid),
    .out_flit    (out_flit),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int        errors;
  int        reserved;          // reservations accepted so far
  int        released;          // next reservation expected at the output
  int        released_packets;
  int        lost_packets;
  int        closures;          // times the cclk half closed
  int        link_lost_from;    // first reservation that a link reset may lose
  int        exp_lng      [HISTORY];
  logic [8:0] exp_tag     [HISTORY];
  logic [1:0] exp_slid    [HISTORY];
  logic      exp_error    [HISTORY];    // unknown command, at reservation
  logic      exp_err_rs   [HISTORY];    // ERR_RS header from the quadrant
  logic      exp_poison   [HISTORY];
  logic [6:0] exp_slot    [HISTORY];
  int        exp_closures [HISTORY];
  longint    exp_ready_at [HISTORY];
  int        exp_quad     [HISTORY];
  flit_t     exp_flit     [HISTORY][9];
  int        pending[$];        // reservations whose response is not yet sent
  longint    core_cycle;
  int        owed_after_reset;  // responses owed when a link reset closed the circle
  logic      pause = 1'b0;
  int        limit = RESERVATIONS;
  int        release_index;
  int        ready_percent = 70;
  int        latency_max = 80;
  logic      short_only = 1'b0;
  int        most_tags;
  int        most_flits;
  int        most_owed;
  int        rate_flits;
  int        rate_cycles;
  logic      measure = 1'b0;
  int        gap_percent = 20;
  int        forced_lng[$];      // lengths of the next reservations, in order
  int        error_percent = 3;
  int        wraps;              // reservations whose entries wrap the buffer end
  int        stall_seq = -1;     // response stopped after its first flits
  logic      stall_hit = 1'b0;
  logic      cancel = 1'b0;      // withdraws the request waiting at the unit

  function automatic int entry_count(input int lng);
    return lng > 1 ? lng - 1 : 0;
  endfunction

  function automatic flit_t random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reservations of the current epoch not yet released, and their flits
  function automatic int current_count(input logic flits);
    int total;
    total = 0;
    for (int index = released; index < reserved; index++)
      if (exp_closures[index % HISTORY] == closures)
        total += flits ? entry_count(exp_lng[index % HISTORY]) : 1;
    if (flits && released < reserved && exp_closures[released % HISTORY] == closures && release_index > 1)
      total -= release_index - 1;
    return total;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, message);
  endtask

  // ==========================================================================
  // Reservations, cclk
  // ==========================================================================
  // The unit takes each reset through a flop of its own, so its halves
  // follow the reset inputs one cycle late
  logic wr_reset_seen = 1'b1;
  logic rd_reset_seen = 1'b1;

  always @(posedge cclk) wr_reset_seen <= wr_rst || wr_link_rst;
  always @(posedge lclk) rd_reset_seen <= rd_rst || rd_core_rst;

  always @(posedge cclk) begin
    core_cycle <= core_cycle + 1;

    if ((wr_rst || wr_link_rst) && wr_reset_seen && rsv_ready)
      fail("rsv_ready while the cclk half is in reset");
    if (tags_in_use > 8'(TAGS))
      fail($sformatf("tags_in_use %0d over %0d", tags_in_use, TAGS));
    if (int'(tags_in_use) > most_tags)
      most_tags = int'(tags_in_use);
    if (current_count(1'b1) > most_flits)
      most_flits = current_count(1'b1);

    if (rsv_valid && rsv_ready) begin
      automatic int seq = reserved % HISTORY;
      if (owed_after_reset != 0)
        fail("reservation accepted while responses are owed after a link reset");
      // An entry's space returns once its lower half is read, and its
      // packet's tag once the packet is set up for release, so the packet
      // registers, the read stage and the output register hold up to two
      // entries and three packets beyond the buffer and the tags
      if (current_count(1'b0) >= TAGS + 3)
        fail("more than TAGS reservations outstanding");
      if (current_count(1'b1) + entry_count(int'(rsv_lng)) > ROB_FLITS + 2)
        fail("reorder space overbooked");
      if (int'(dut.alloc_addr[6:0]) + entry_count(int'(rsv_lng)) > ROB_FLITS)
        wraps++;
      exp_lng[seq]      = int'(rsv_lng);
      exp_tag[seq]      = rsv_tag;
      exp_slid[seq]     = rsv_slid;
      exp_error[seq]    = rsv_error;
      exp_err_rs[seq]   = $urandom_range(0, 99) < error_percent;
      exp_poison[seq]   = $urandom_range(0, 99) < error_percent;
      exp_slot[seq]     = rsv_slot;
      exp_closures[seq] = closures;
      exp_ready_at[seq] = core_cycle + 4 + longint'($urandom_range(0, latency_max));
      exp_quad[seq]     = int'($urandom_range(0, 3));
      for (int index = 0; index < 9; index++)
        exp_flit[seq][index] = random_flit();
      exp_flit[seq][0][5:0] = rsv_lng == 4'd1 ? CMD_WR_RS : CMD_RD_RS;
      exp_flit[seq][0][HDR_LNG_LSB +: 4] = rsv_lng;
      pending.push_back(reserved);
      reserved = reserved + 1;
      rsv_valid <= 1'b0;
    end else if (rsv_valid && cancel) begin
      rsv_valid <= 1'b0;
    end else if (!rsv_valid && !pause && forced_lng.size() != 0) begin
      rsv_valid <= 1'b1;
      rsv_lng   <= 4'(forced_lng.pop_front());
      rsv_tag   <= 9'($urandom);
      rsv_slid  <= 2'($urandom);
      rsv_error <= 1'b0;
    end else if (!rsv_valid && !pause && reserved < limit && $urandom_range(0, 99) < 60) begin
      rsv_valid <= 1'b1;
      if (short_only)
        rsv_lng <= $urandom_range(0, 3) == 0 ? 4'd2 : 4'd1;
      else
        rsv_lng <= $urandom_range(0, 3) == 0 ? 4'd1 : 4'(2 + $urandom_range(0, 7));
      rsv_tag   <= 9'($urandom);
      rsv_slid  <= 2'($urandom);
      rsv_error <= 1'b0;
      // A request of no known command reserves a one-flit error response
      if ($urandom_range(0, 99) < error_percent) begin
        rsv_lng   <= 4'd1;
        rsv_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Quadrants and crossbar, cclk
  // ==========================================================================
  logic sending = 1'b0;
  logic hold_responses = 1'b0;
  int   send_seq;
  int   send_index;

  always @(posedge cclk) begin
    in_valid <= 1'b0;
    if (wr_rst) begin
      sending = 1'b0;
      pending.delete();
      owed_after_reset = 0;
    end else begin
      if (!sending && !hold_responses && pending.size() != 0) begin
        automatic int quad = int'($urandom_range(0, 3));
        automatic int choices[$];
        foreach (pending[index])
          if (exp_quad[pending[index] % HISTORY] == quad && exp_ready_at[pending[index] % HISTORY] <= core_cycle)
            choices.push_back(index);
        if (choices.size() != 0) begin
          automatic int pick = choices[$urandom_range(0, choices.size() - 1)];
          send_seq   = pending[pick];
          send_index = 0;
          sending    = 1'b1;
          pending.delete(pick);
        end
      end
      if (sending && send_seq == stall_seq && send_index == exp_lng[send_seq % HISTORY] / 2) begin
        stall_hit = 1'b1;
      end else if (sending && $urandom_range(0, 99) >= gap_percent) begin
        automatic int    seq = send_seq % HISTORY;
        automatic flit_t flit = exp_flit[seq][send_index];
        if (send_index == 0) begin
          flit[HDR_TAG_LSB +: TAG_BITS] = {2'(LINK), exp_slot[seq]};
          flit[HDR_CMD_LSB +: 6] = exp_err_rs[seq] ? CMD_ERR_RS : flit[HDR_CMD_LSB +: 6];
        end
        if (send_index == exp_lng[seq] - 1)
          flit[TAIL_CRC_LSB +: 32] = exp_poison[seq] ? CRC_POISON_MARK : 32'h0123_4567;
        in_valid <= 1'b1;
        in_flit  <= flit;
        in_last  <= send_index == exp_lng[seq] - 1;
        if (send_index == exp_lng[seq] - 1) begin
          sending = 1'b0;
          if (owed_after_reset != 0 && send_seq < link_lost_from)
            owed_after_reset = owed_after_reset - 1;
        end
        send_index = send_index + 1;
      end
    end
  end

  // Count closures of the cclk half, and the responses owed at a link reset
  logic core_closed_before = 1'b0;

  always @(posedge cclk) begin
    core_closed_before <= dut.core_closed;
    // Every reservation accepted up to a closure of the cclk half is owed by
    // the quadrants, and its response is then dropped
    if (dut.core_closed && !core_closed_before) begin
      closures = closures + 1;
      if (!wr_rst) begin
        owed_after_reset = pending.size() + (sending ? 1 : 0);
        link_lost_from   = reserved;
        if (owed_after_reset > most_owed)
          most_owed = owed_after_reset;
      end
    end
  end

  // ==========================================================================
  // Release, lclk
  // ==========================================================================
  // The header is formed from the slot's fields, and the tail carries only
  // the poison mark
  function automatic flit_t expected_flit(input int seq, input int index);
    flit_t expected;
    int    lng;
    lng      = exp_lng[seq % HISTORY];
    expected = exp_flit[seq % HISTORY][index];
    if (index == 0) begin
      expected[63:0] = '0;
      if (exp_error[seq % HISTORY] || exp_err_rs[seq % HISTORY])
        expected[HDR_CMD_LSB +: 6] = CMD_ERR_RS;
      else
        expected[HDR_CMD_LSB +: 6] = lng == 1 ? CMD_WR_RS : CMD_RD_RS;
      expected[HDR_LNG_LSB +: 4]        = 4'(lng);
      expected[HDR_TAG_LSB +: TAG_BITS] = exp_tag[seq % HISTORY];
      expected[HDR_SLID_LSB +: 2]       = exp_slid[seq % HISTORY];
      expected[HDR_CUB_LSB +: 3]        = cube_id;
    end
    if (index == lng - 1)
      expected[127:64] = {exp_poison[seq % HISTORY] ? CRC_POISON_MARK : 32'h0, 32'h0};
    return expected;
  endfunction

  function automatic logic header_matches(input int seq, input flit_t flit);
    return flit == expected_flit(seq, 0);
  endfunction

  always @(posedge lclk) begin
    if ((rd_rst || rd_core_rst) && rd_reset_seen && out_valid)
      fail("out_valid while the lclk half is in reset");

    // A packet cut by the closure of the lclk half is lost
    if (dut.link_closed && release_index != 0) begin
      released      = released + 1;
      release_index = 0;
      lost_packets++;
    end

    if (out_valid && out_ready) begin
      if (release_index == 0) begin
        // Skip reservations lost to a reset
        while (released < reserved && !header_matches(released, out_flit)
               && exp_closures[released % HISTORY] < closures) begin
          released = released + 1;
          lost_packets++;
        end
        if (released >= reserved)
          fail("release with no reservation outstanding");
        else if (!header_matches(released, out_flit))
          fail($sformatf("header of reservation %0d: got %h", released, out_flit));
      end else if (out_flit != expected_flit(released, release_index)) begin
        fail($sformatf("flit %0d of reservation %0d: got %h", release_index, released, out_flit));
      end
      if (out_last != (release_index == exp_lng[released % HISTORY] - 1))
        fail($sformatf("out_last on flit %0d of reservation %0d", release_index, released));
      if (out_last) begin
        released      = released + 1;
        release_index = 0;
        released_packets++;
      end else begin
        release_index = release_index + 1;
      end
    end
    if (measure) begin
      rate_cycles++;
      if (out_valid && out_ready)
        rate_flits++;
    end
    out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge cclk);
  endtask

  task automatic drain();
    int guard;
    pause = 1'b1;
    guard = 0;
    while ((current_count(1'b0) != 0 || rsv_valid) && guard < 200000) begin
      core_cycles(1);
      guard++;
    end
    if (guard >= 200000)
      fail($sformatf("drain did not finish, released %0d of %0d", released, reserved));
    core_cycles(20);
    if (tags_in_use != 0)
      fail($sformatf("tags_in_use %0d after drain", tags_in_use));
    pause = 1'b0;
  endtask

  task automatic link_reset_pulse(input int length);
    @(posedge lclk);
    link_reset <= 1'b1;
    repeat (length) @(posedge lclk);
    link_reset <= 1'b0;
  endtask

  // A response kept by its quadrant through a link reset must be dropped
  // before its slot is given to a new request, or the old data would leave
  // under the new request's tag
  task automatic held_response_reset();
    int old_slot;
    int waiting;
    drain();
    link_reset_pulse(10);
    core_cycles(100);
    hold_responses = 1'b1;
    limit = reserved + 1;
    while (reserved < limit)
      core_cycles(1);
    old_slot = int'(exp_slot[(reserved - 1) % HISTORY]);
    if (old_slot != 0)
      fail("the held request did not take slot 0");
    core_cycles(20);
    link_reset_pulse(10);
    core_cycles(100);
    limit   = reserved + 1;
    waiting = 0;
    while (waiting < 300) begin
      core_cycles(1);
      waiting++;
      if (reserved == limit)
        break;
    end
    if (reserved == limit)
      fail("a new request was reserved while a response was owed after a link reset");
    hold_responses = 1'b0;
    while (reserved < limit)
      core_cycles(1);
    if (int'(exp_slot[(reserved - 1) % HISTORY]) != 0)
      fail("the circle did not restart at slot 0 after the link reset");
    $display("held response in slot %0d dropped, new request in slot %0d", old_slot,
             int'(exp_slot[(reserved - 1) % HISTORY]));
    limit = RESERVATIONS + 1000;
    drain();
  endtask

  task automatic core_reset_pulse(input int length);
    @(posedge cclk);
    core_reset = 1'b1;
    repeat (length) @(posedge cclk);
    core_reset <= 1'b0;
  endtask

  // Write responses, which take no entry, ahead of and behind 9-flit reads
  task automatic write_read_mix();
    int pattern[10] = '{1, 9, 1, 1, 9, 9, 1, 9, 9, 1};
    drain();
    for (int round = 0; round < 20; round++)
      foreach (pattern[index])
        forced_lng.push_back(pattern[index]);
    while (forced_lng.size() != 0)
      core_cycles(10);
    drain();
  endtask

  // More write responses than tags, alone, so that every one must be
  // released by the slot count without moving the release pointer
  task automatic writes_only();
    logic [7:0] release_before;
    logic [7:0] released_before;
    drain();
    release_before  = dut.release_gray;
    released_before = dut.released_gray;
    repeat (3 * TAGS)
      forced_lng.push_back(1);
    while (forced_lng.size() != 0)
      core_cycles(10);
    drain();
    if (dut.release_gray != release_before)
      fail("write responses moved the release pointer");
    if (dut.released_gray == released_before)
      fail("write responses did not move the released-tag count");
    $display("%0d write responses alone released", 3 * TAGS);
  endtask

  // The buffer full of data, and write responses that still find tags
  task automatic full_then_writes();
    int reserved_before;
    drain();
    hold_responses = 1'b1;
    repeat (ROB_FLITS / 8)
      forced_lng.push_back(9);
    while (forced_lng.size() != 0)
      core_cycles(10);
    core_cycles(20);
    reserved_before = reserved;
    forced_lng.push_back(2);
    core_cycles(100);
    if (reserved != reserved_before)
      fail("a read was reserved into a full buffer");
    cancel = 1'b1;
    core_cycles(2);
    cancel = 1'b0;
    repeat (8)
      forced_lng.push_back(1);
    core_cycles(100);
    if (reserved != reserved_before + 8)
      fail($sformatf("%0d of 8 write responses reserved into a full buffer", reserved - reserved_before));
    hold_responses = 1'b0;
    drain();
  endtask

  // A cclk reset while a 9-flit response is half written
  task automatic core_reset_half_written();
    drain();
    stall_seq = reserved;
    forced_lng.push_back(9);
    while (!stall_hit)
      core_cycles(1);
    core_cycles(5);
    core_reset_pulse(3);
    stall_seq = -1;
    stall_hit = 1'b0;
    core_cycles(400);
    limit = reserved + 300;
    while (reserved < limit)
      core_cycles(100);
    limit = 0;
    drain();
  endtask

  initial begin
    int target;
    repeat (20) @(posedge cclk);
    core_reset <= 1'b0;
    link_reset <= 1'b0;

    // Random order, random lengths, backpressure
    target = RESERVATIONS / 3;
    while (reserved < target)
      core_cycles(100);

    // Link reset in mid-traffic, with responses still owed
    link_reset_pulse(3);
    core_cycles(400);
    while (reserved < 2 * target)
      core_cycles(100);

    // Core reset in mid-traffic
    core_reset_pulse(2);
    core_cycles(400);

    // Short responses and long latency, so that the tags bind
    short_only  = 1'b1;
    latency_max = 400;
    limit       = reserved + 1500;
    while (reserved < limit)
      core_cycles(100);
    short_only  = 1'b0;
    latency_max = 80;
    limit       = RESERVATIONS;

    // Full speed at the output, no gaps at the input
    ready_percent = 100;
    gap_percent   = 0;
    core_cycles(200);
    measure = 1'b1;
    while (reserved < RESERVATIONS - 200)
      core_cycles(100);
    measure = 1'b0;
    ready_percent = 60;
    gap_percent   = 30;
    drain();

    // One-cycle resets, which the other domain may not see at all
    limit = reserved + 200;
    while (reserved < limit)
      core_cycles(50);
    core_reset_pulse(1);
    core_cycles(300);
    limit = reserved + 200;
    while (reserved < limit)
      core_cycles(50);
    link_reset_pulse(1);
    core_cycles(300);
    limit = RESERVATIONS + 400;
    drain();

    // A long link reset while idle, then a second round of traffic
    link_reset_pulse(40);
    core_cycles(200);
    limit = reserved + 300;
    while (reserved < limit)
      core_cycles(100);
    drain();

    limit = 0;
    write_read_mix();
    writes_only();
    full_then_writes();
    core_reset_half_written();

    held_response_reset();

    $display("rsp_return_tb TAGS=%0d: %0d reservations, %0d released, %0d lost to resets, %0d errors",
             TAGS, reserved, released_packets, lost_packets, errors);
    $display("most tags in use %0d, most reorder flits booked %0d, most responses owed at a link reset %0d",
             most_tags, most_flits, most_owed);
    $display("release at full speed: %0d flits in %0d lclk cycles", rate_flits, rate_cycles);
    if (most_tags != TAGS || most_flits < ROB_FLITS - 8)
      fail("the tag or reorder space limit was never reached");
    if (most_owed == 0)
      fail("no link reset found responses owed");
    if (wraps == 0)
      fail("no response wrapped the buffer end");
    $display("%0d responses wrapped the buffer end", wraps);
    if (errors != 0 || released_packets < RESERVATIONS / 2)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL time-out");
  end

endmodule

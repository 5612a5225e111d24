// ============================================================================
// tb_models.sv : self-test of the link partner and quadrant models
// ============================================================================

`timescale 1ns/1ps

package models_check_pkg;

  import tb_pkg::*;

  // Packets sent on one side must arrive once, in order, on the other
  class loop_sink extends packet_sink;
    packet expected [LINKS][$];
    int    arrived  [LINKS];
    int    requests;
    int    responses;
    int    outstanding [LINKS];

    virtual function void sent(int link, packet p);
      expected[link ^ 1].push_back(p.copy());
    endfunction

    virtual function void received(int link, packet p, bit poisoned);
      packet want;
      if (expected[link].size() == 0) begin
        error($sformatf("side %0d received an unexpected %s", link, p.describe()));
        return;
      end
      want = expected[link].pop_front();
      arrived[link]++;
      if (poisoned != want.poison)
        error($sformatf("side %0d received %s with poison %0d, expected %s poison %0d crc %08h/%08h", link, p.describe(), poisoned, want.describe(), want.poison, p.crc_field(), p.compute_crc()));
      for (int i = 0; i < p.size(); i++)
        if ((i < p.last() && p.flit[i] != want.flit[i]) || p.flit[i][63:0] != want.flit[i][63:0])
          error($sformatf("side %0d received %s, flit %0d differs from %s", link, p.describe(), i,
                          want.describe()));
    endfunction

    bit started;

    virtual function void reinit(int link);
      if (started)
        error($sformatf("side %0d initialized again", link));
    endfunction

    virtual function void quad_request(int quad, packet p);
      requests++;
      outstanding[p.tag()[8:7]]++;
    endfunction

    virtual function void quad_response(int quad, packet p);
      responses++;
    endfunction
  endclass

endpackage

module tb_models;

  import tb_pkg::*;
  import link_partner_pkg::*;
  import quad_model_pkg::*;
  import models_check_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] flit_a, flit_b;
  logic         valid_a, valid_b;
  loop_sink     sink;

  always #0.4444 clk = ~clk;

  link_partner #(.LINK(0)) u_side0 (.clk(clk), .from_block(flit_b), .from_block_valid(valid_b), .to_block(flit_a), .to_block_valid(valid_a));
  link_partner #(.LINK(1)) u_side1 (.clk(clk), .from_block(flit_a), .from_block_valid(valid_a), .to_block(flit_b), .to_block_valid(valid_b));

  // --------------------------------------------------------------------------
  // Quadrant model against a stand-in for the block
  // --------------------------------------------------------------------------
  logic [127:0] req_flit;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] rsp_flit;
  logic         rsp_valid;
  logic [3:0]   rsp_ready = 4'h0;
  packet        requests[$];
  packet        current;
  int           index;
  int           response_flits;
  int           response_left;
  int           response_link;
  int           expected_flits;

  quad_model #(.QUAD(2)) u_quad (.clk(clk), .rst_n(rst_n), .req_flit(req_flit), .req_valid(req_valid), .req_ready(req_ready), .rsp_flit(rsp_flit), .rsp_valid(rsp_valid), .rsp_ready(rsp_ready));

  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_ready) begin
        index++;
        if (index == current.size()) begin
          current = null;
          index = 0;
        end
      end
      if (current == null && requests.size() > 0)
        current = requests.pop_front();
      req_valid <= current != null;
      req_flit <= (current != null) ? current.flit[index] : '0;

      if (rsp_valid) begin
        int link;
        link = (response_left > 0) ? response_link : int'(rsp_flit[18:17]);
        if (rsp_ready[link]) begin
          if (response_left == 0) begin
            response_left = int'(rsp_flit[9:6]);
            response_link = link;
          end
          response_flits++;
          response_left--;
        end
      end
      rsp_ready <= 4'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic traffic(int side, int count);
    for (int i = 0; i < count; i++) begin
      packet p;
      int    lng;
      while (partners[side].queue.size() > 3)
        @(posedge clk);
      lng = 1 + $urandom % 9;
      p = make_packet(lng == 1 ? 6'h33 : 6'(6 + lng), lng, 9'(i), 2'(side), 3'd1, {$urandom, 2'($urandom)});
      for (int k = 0; k < lng - 1; k++)
        p.set_data(k, {$urandom, $urandom, $urandom, $urandom});
      p.poison = ($urandom % 50) == 0;
      partners[side].queue.push_back(p);
    end
  endtask

  function automatic bit settled();
    return partners[0].idle() && partners[1].idle() && sink.expected[0].size() == 0 &&
           sink.expected[1].size() == 0;
  endfunction

  initial begin
    int waited = 0;
    sink = new();
    partners[0] = new(0, sink);
    partners[1] = new(1, sink);
    quads[2] = new(2, sink);
    quads[2].check_outputs = 1;
    for (int side = 0; side < 2; side++) begin
      partners[side].enabled = 1;
      partners[side].check_outputs = 1;
      partners[side].free_rate = 700;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (!partners[0].initialized || !partners[1].initialized)
      error("the sides did not initialize");
    sink.started = 1;

    // Clean exchange
    fork
      traffic(0, 300);
      traffic(1, 300);
    join
    while (!settled() && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!settled())
      error($sformatf("clean phase did not settle: %s / %s", partners[0].state(), partners[1].state()));
    if (partners[0].retries_received != 0 || partners[1].retries_received != 0)
      error("retry in the clean phase");

    // Errors both ways, injected by side 0 alone so that one fault at a
    // time is in recovery, and a side that withholds tokens for a while
    for (int side = 0; side < 2; side++) begin
      partners[side].expect_clean = 0;
      partners[side].lenient = 1;
    end
    partners[0].crc_error_permille = 60;
    partners[0].seq_error_permille = 30;
    partners[0].rx_error_permille = 60;
    fork
      traffic(0, 600);
      traffic(1, 600);
      begin
        repeat (1500) @(posedge clk);
        partners[1].hold_tokens = 1;
        partners[1].free_rate = 0;
        repeat (800) @(posedge clk);
        note($sformatf("hold: side 0 tokens %0d owed %0d, side 1 granted %0d consumed %0d trets %0d",
                       partners[0].tokens, partners[0].owed, partners[1].granted, partners[1].consumed,
                       partners[1].trets_received));
        if (partners[1].trets_starved == 0)
          error("no TRET was sent while the far side was short of tokens");
        partners[1].hold_tokens = 0;
        partners[1].free_rate = 700;
      end
    join
    for (int side = 0; side < 2; side++) begin
      partners[side].crc_error_permille = 0;
      partners[side].seq_error_permille = 0;
      partners[side].rx_error_permille = 0;
    end
    waited = 0;
    while (!settled() && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    if (!settled())
      error($sformatf("error phase did not settle: %s / %s", partners[0].state(), partners[1].state()));
    for (int side = 0; side < 2; side++) begin
      note($sformatf("side %0d: %0d arrived, %0d injected, %0d rx faults, %0d retries, %0d replayed, %0d TRETs while short",
                     side, sink.arrived[side], partners[side].injected, partners[side].rx_faults_injected,
                     partners[side].retries_received, partners[side].replayed_packets,
                     partners[side].trets_starved));
      if (partners[side].errors_detected != partners[side ^ 1].injected + partners[side].rx_faults_injected)
        error($sformatf("side %0d detected %0d errors, %0d were injected", side, partners[side].errors_detected,
                        partners[side ^ 1].injected + partners[side].rx_faults_injected));
    end

    // Directed faults one at a time, each followed by a full recovery with
    // the credit back at 64 on both sides
    for (int side = 0; side < 2; side++)
      partners[side].lenient = 0;
    for (int fault = 0; fault < 10; fault++) begin
      case (fault % 5)
        0: partners[0].corrupt_then_tret = 1;
        1: partners[0].wrong_lng = 2 + fault;
        2: partners[0].lose_flit = 1 + fault % 3;
        3: partners[1].rx_wrong_lng = 9 - fault % 4;
        default: partners[1].rx_lose_flit = 1;
      endcase
      if (fault == 4)
        partners[1].corrupt_retry_in = 1;
      if (fault == 9)
        partners[0].corrupt_retry_out = 1;
      partners[1].excuse = (fault % 5) < 3 || fault == 9;
      fork
        traffic(0, 40);
        traffic(1, 40);
      join
      waited = 0;
      while (!settled() && waited < 10000) begin
        @(posedge clk);
        waited++;
      end
      if (!settled())
        error($sformatf("directed fault %0d did not settle: %s / %s", fault, partners[0].state(),
                        partners[1].state()));
    end
    note($sformatf("directed faults: %0d and %0d retries, %0d and %0d tokens taken back", partners[0].retries_received,
                   partners[1].retries_received, partners[0].tokens_restored, partners[1].tokens_restored));

    // Legal data holding one-flit packets costs one replay, its places kept
    // and passed. A first copy with a broken CRC keeps no place, so its
    // replay fails at the same flit once more.
    for (int round = 0; round < 2; round++) begin
      packet p;
      int    retries;
      int    kept;
      int    passed;
      retries = partners[0].retries_received;
      kept = partners[1].images_kept;
      passed = partners[1].images_passed;
      p = make_packet(6'h0F, 9, 9'(round), 2'd0, 3'd1, {$urandom, 2'($urandom)});
      for (int k = 0; k < 8; k++)
        p.set_data(k, {$urandom, $urandom, $urandom, $urandom});
      p.flit[2] = lone_flit(TRET, 0);
      p.flit[6] = lone_flit(6'h33, 1);
      if (round == 1) begin
        partners[0].corrupt_out = 1;
        partners[1].excuse = 1;
      end
      partners[0].queue.push_back(p);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!settled() && waited < 5000);
      note($sformatf("images, round %0d: %0d retries, %0d packets with places kept, %0d images passed", round,
                     partners[0].retries_received - retries, partners[1].images_kept - kept,
                     partners[1].images_passed - passed));
      if (!settled() || partners[0].retries_received - retries != round + 1 ||
          partners[1].images_kept - kept != 1 || partners[1].images_passed - passed != 2)
        error($sformatf("a write holding two one-flit images, round %0d: %0d retries, %0d kept, %0d passed, expected %0d, 1 and 2",
                        round, partners[0].retries_received - retries, partners[1].images_kept - kept,
                        partners[1].images_passed - passed, round + 1));
    end

    // Kept places pass under the proven header alone, not under another
    // with the same LNG
    begin
      packet proven;
      packet other;
      proven = make_packet(6'h0F, 9, 9'd5, 2'd0, 3'd1, '0);
      other = make_packet(6'h0F, 9, 9'd6, 2'd0, 3'd1, '0);
      partners[1].kept_header = proven.flit[0][23:0];
      partners[1].kept_places = '{2, 6};
      partners[1].rx_length = 9;
      partners[1].rx_flits = '{proven.flit[0]};
      if (!partners[1].kept_place(2) || partners[1].kept_place(3))
        error("kept places: the proven header does not pass at places 2 and 6 alone");
      partners[1].rx_flits = '{other.flit[0]};
      if (partners[1].kept_place(2) || partners[1].kept_place(6))
        error("kept places: a header with another TAG and the kept LNG passes at a kept place");
      partners[1].rx_flits.delete();
      partners[1].forget_places();
    end

    // Quadrant model: every request answered once, with its length
    for (int i = 0; i < 200; i++) begin
      packet p;
      bit [5:0] cmd;
      cmd = ($urandom % 2) ? 6'(6'h30 + $urandom % 8) : 6'(6'h08 + $urandom % 8);
      p = make_packet(cmd, is_write(cmd) ? int'(cmd) - 6 : 1, {2'(i % 4), 7'(i)}, 2'd0, 3'd0,
                      {24'(i), 2'd2, 8'h00});
      requests.push_back(p);
      expected_flits += response_length(cmd);
    end
    waited = 0;
    while ((response_flits < expected_flits || quads[2].busy()) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (sink.requests != 200 || sink.responses != 200 || response_flits != expected_flits)
      error($sformatf("quadrant: %0d requests, %0d responses, %0d of %0d flits", sink.requests,
                      sink.responses, response_flits, expected_flits));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    error("watchdog");
    note(partners[0].state());
    note(partners[1].state());
    $display("BENCH FAIL");
    $finish;
  end

endmodule

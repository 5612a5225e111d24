// ============================================================================
// ref_model.sv : reference model of the switch's packet behaviour
// ============================================================================

`timescale 1ns/1ps

package ref_model_pkg;

  import tb_pkg::*;

  typedef enum int {ROUTE_LOCAL, ROUTE_PASS, ROUTE_DROP, ROUTE_BACK, ROUTE_DOWN} route_t;

  // --------------------------------------------------------------------------
  // One packet expected at an output
  // --------------------------------------------------------------------------
  class expectation;
    packet   want;            // link fields and tag slot are not compared
    int      source;          // input link
    int      target;          // output link, or quadrant for a request
    int      request_id;
    bit      may_lose;        // a reset may have lost it
    bit      must_lose;       // sent while the port was closed
    bit      check_data = 1;
    bit      poisoned;        // arrives poisoned, and no good copy follows
    int      poisoned_copies;
    realtime t_sent;
    bit      measure;
  endclass

  // --------------------------------------------------------------------------
  // Switch model
  // --------------------------------------------------------------------------
  class ref_model;

    // Configuration as the registers hold it
    bit [2:0]  cube_id;
    bit [1:0]  upstream;
    bit [3:0]  host_links = 4'b0001;
    bit [15:0] route;
    bit [3:0]  links_up = 4'b1111;     // links with a partner

    // Expected outputs, each queue in the order that the block must keep
    expectation local_rsp [LINKS][$];
    expectation quad_req  [LINKS][QUADS][$];
    expectation pass      [LINKS][LINKS][$];

    // Quadrant memories, keyed by quadrant and flit address
    flit_t memory    [longint];
    bit    uncertain [longint];

    // Packets dropped because they would leave by the link they came in on
    packet routed_back [LINKS][$];

    // Local requests whose quadrant answers with an ERR_RS or poisoned, by address
    bit error_at  [bit [33:0]];
    bit poison_at [bit [33:0]];

    int dropped;
    int dropped_back;
    int dropped_down;

    function void set_config(bit [2:0] cube_id, bit [1:0] upstream, bit [3:0] host_links,
                             bit [15:0] route);
      this.cube_id    = cube_id;
      this.upstream   = upstream;
      this.host_links = host_links;
      this.route      = route;
    endfunction

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------
    function longint key(int quad, longint index);
      return (longint'(quad) << 32) | index;
    endfunction

    function flit_t read(int quad, longint index);
      if (memory.exists(key(quad, index)))
        return memory[key(quad, index)];
      return memory_initial(quad, index);
    endfunction

    function bit certain(int quad, longint index);
      return !uncertain.exists(key(quad, index));
    endfunction

    function void write(int quad, longint index, flit_t value);
      memory[key(quad, index)] = value;
      if (uncertain.exists(key(quad, index)))
        uncertain.delete(key(quad, index));
    endfunction

    // ------------------------------------------------------------------------
    // Routing
    // ------------------------------------------------------------------------
    // Output link of a response, or of a request for another cube
    function int output_link(packet p);
      if (is_response(p.cmd()))
        return (host_links != 0) ? int'(p.slid()) : int'(upstream);
      return int'(route[2 * p.cub() +: 2]);
    endfunction

    // A packet for the link it came in on, or for a link that is not
    // initialized, is dropped as it is read
    function route_t decide(int link, packet p, output int target);
      if (!is_response(p.cmd()) && p.cub() == cube_id) begin
        target = p.quad();
        return p.poison ? ROUTE_DROP : ROUTE_LOCAL;
      end
      target = output_link(p);
      if (target == link)
        return ROUTE_BACK;
      if (!links_up[target])
        return ROUTE_DOWN;
      return ROUTE_PASS;
    endfunction

    // Response of a local request as the block forms it: the host's tag and
    // SLID, this cube's ID, and a command from the length and the error bit.
    // Reads and writes act on the model memory in the order of the requests.
    function packet respond(packet request, output bit data_certain);
      packet     response;
      bit [5:0]  cmd;
      bit [5:0]  answer;
      longint    index;
      int        quad;
      cmd = request.cmd();
      quad = request.quad();
      index = longint'(request.adrs() >> 4);
      data_certain = 1;
      answer = error_at.exists(request.adrs()) ? ERR_RS : response_command(cmd);
      response = make_packet(answer, response_length(cmd), request.tag(), request.slid(), cube_id, '0);
      if (is_read(cmd)) begin
        for (int k = 0; k < response_length(cmd) - 1; k++) begin
          response.set_data(k, read(quad, index + k));
          if (!certain(quad, index + k))
            data_certain = 0;
        end
      end
      if (is_write(cmd)) begin
        for (int k = 0; k < int'(cmd) - 7 && k < request.size() - 1; k++)
          write(quad, index + k, request.data(k));
      end
      return response;
    endfunction

    // ------------------------------------------------------------------------
    // A data packet that a link partner put on the wire
    // ------------------------------------------------------------------------
    function void accept(int link, packet p);
      expectation found;
      packet      want;
      route_t     decision;
      int         target;
      bit         data_certain;

      want = p.copy();
      if (is_request(p.cmd()) && host_links[link]) begin
        want.set_slid(2'(link));
        want.wire_header[20:19] = 2'(link);
      end
      decision = decide(link, p, target);

      if (decision == ROUTE_DROP) begin
        dropped++;
        return;
      end
      if (decision == ROUTE_BACK) begin
        dropped_back++;
        routed_back[link].push_back(want);
        return;
      end
      if (decision == ROUTE_DOWN) begin
        dropped_down++;
        return;
      end

      if (decision == ROUTE_PASS) begin
        found = new();
        found.want = want;
        found.source = link;
        found.target = target;
        found.request_id = p.id;
        found.poisoned = p.poison;
        found.t_sent = p.t_first;
        found.measure = p.measure;
        found.must_lose = p.must_lose;
        pass[link][target].push_back(found);
        return;
      end

      found = new();
      found.want = want;
      found.source = link;
      found.target = target;
      found.request_id = p.id;
      found.t_sent = p.t_first;
      found.must_lose = p.must_lose;
      quad_req[link][target].push_back(found);

      found = new();
      found.want = respond(want, data_certain);
      found.source = link;
      found.target = link;
      found.request_id = p.id;
      found.check_data = data_certain;
      found.poisoned = poison_at.exists(p.adrs());
      found.t_sent = p.t_first;
      found.must_lose = p.must_lose;
      local_rsp[link].push_back(found);
    endfunction

    // ------------------------------------------------------------------------
    // Losses from resets
    // ------------------------------------------------------------------------
    function void lose(expectation e);
      e.may_lose = 1;
      e.check_data = 0;
    endfunction

    function void lose_request(expectation e);
      lose(e);
      if (is_write(e.want.cmd()))
        for (int k = 0; k < int'(e.want.cmd()) - 7; k++)
          uncertain[key(e.want.quad(), longint'(e.want.adrs() >> 4) + k)] = 1;
    endfunction

    // Everything that entered on one link
    function void lose_from(int link);
      for (int i = 0; i < local_rsp[link].size(); i++)
        lose(local_rsp[link][i]);
      for (int q = 0; q < QUADS; q++)
        for (int i = 0; i < quad_req[link][q].size(); i++)
          lose_request(quad_req[link][q][i]);
      for (int out = 0; out < LINKS; out++)
        for (int i = 0; i < pass[link][out].size(); i++)
          lose(pass[link][out][i]);
    endfunction

    function void lose_all();
      for (int link = 0; link < LINKS; link++)
        lose_from(link);
    endfunction

    function int outstanding(bit count_lost);
      int total = 0;
      for (int link = 0; link < LINKS; link++) begin
        for (int i = 0; i < local_rsp[link].size(); i++)
          total += (count_lost || !local_rsp[link][i].may_lose);
        for (int q = 0; q < QUADS; q++)
          for (int i = 0; i < quad_req[link][q].size(); i++)
            total += (count_lost || !quad_req[link][q][i].may_lose);
        for (int out = 0; out < LINKS; out++)
          for (int i = 0; i < pass[link][out].size(); i++)
            total += (count_lost || !pass[link][out][i].may_lose);
      end
      return total;
    endfunction

  endclass

endpackage

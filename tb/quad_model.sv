// ============================================================================
// quad_model.sv : vault-quadrant controller with one queue per link
// ============================================================================

`timescale 1ns/1ps

package quad_model_pkg;

  import tb_pkg::*;

  class pending_response;
    packet     p;
    int        link;
    longint    due;
    bit [33:0] adrs;
  endclass

  class quad_engine;

    int         quad;
    packet_sink sink;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    bit check_outputs;
    int ready_percent = 75;
    int gap_percent = 10;          // valid low between flits of a response
    int switch_percent = 100;      // chance of offering another link's header while waiting
    int latency_min = 4;           // cclk cycles from request to response
    int latency_max = 112;
    int stall_limit = 3000;        // cclk cycles a response may wait for its ready
    bit hold_responses;            // responses wait, unreset, until this falls

    // Directed responses, by request address
    bit         error_for   [bit [33:0]];  // answered by an ERR_RS of the implied length
    bit         poison_for  [bit [33:0]];  // answered with a poisoned tail
    int         latency_for [bit [33:0]];  // cclk cycles, in place of a random latency
    bit         hold_for    [bit [33:0]];  // kept back while the entry exists
    int         stall_for   [bit [33:0]];  // valid falls after this many flits while the entry exists
    int         scramble_percent;          // share of responses with random values in the fields the block ignores
    bit [8:0]   tag_for     [bit [33:0]];  // TAG of the request taken, slot in 6:0

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    flit_t           memory [longint];
    flit_t           req_flits[$];
    bit              ready;
    bit              held_valid;     // last cycle offered and not taken
    flit_t           held_flit;
    pending_response pending[$];
    packet           queue [LINKS][$];
    packet           offer;
    int              offer_link;
    int              offer_index;
    bit              offer_valid;
    bit              offer_held;     // offered last cycle and not taken
    bit [3:0]        ready_seen;
    longint          cycle;
    int              waiting [LINKS];
    realtime         waiting_since [LINKS];
    bit              stall_reported;
    bit              in_reset_now;
    packet           stall_packet;
    bit [33:0]       stall_adrs;
    bit              stall_reached;  // the stalled response has moved up to its stall

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------
    int     requests;
    int     poisoned;
    int     responses;
    longint response_flits;
    longint offered_cycles;

    function new(int quad, packet_sink sink);
      this.quad = quad;
      this.sink = sink;
    endfunction

    function void reset();
      req_flits.delete();
      ready = 0;
      held_valid = 0;
      pending.delete();
      for (int link = 0; link < LINKS; link++)
        queue[link].delete();
      offer = null;
      offer_valid = 0;
      offer_held = 0;
      offer_index = 0;
      ready_seen = '0;
      stall_packet = null;
    endfunction

    function bit busy();
      if (req_flits.size() > 0 || pending.size() > 0 || offer != null)
        return 1;
      for (int link = 0; link < LINKS; link++)
        if (queue[link].size() > 0)
          return 1;
      return 0;
    endfunction

    function flit_t read(longint index);
      if (memory.exists(index))
        return memory[index];
      return memory_initial(quad, index);
    endfunction

    // ------------------------------------------------------------------------
    // A whole request: check it, act on the memory, schedule the response
    // ------------------------------------------------------------------------
    function void serve(packet request);
      pending_response item;
      packet           response;
      bit [5:0]        cmd;
      bit [5:0]        answer;
      bit [33:0]       adrs;
      longint          index;

      requests++;
      sink.quad_request(quad, request);
      cmd = request.cmd();
      adrs = request.adrs();
      tag_for[adrs] = request.tag();
      index = longint'(adrs >> 4);

      // A poisoned request is not executed and gets an ERR_RS of its length
      if (request.crc_field() == '1) begin
        poisoned++;
        response = make_packet(ERR_RS, response_length(cmd), request.tag(), request.slid(),
                               request.cub(), '0);
      end
      else begin
        answer = error_for.exists(adrs) ? ERR_RS : response_command(cmd);
        response = make_packet(answer, response_length(cmd), request.tag(), request.slid(),
                               request.cub(), '0);
        if (is_read(cmd))
          for (int k = 0; k < response.size() - 1; k++)
            response.set_data(k, read(index + k));
        if (is_write(cmd))
          for (int k = 0; k < request.size() - 1; k++)
            memory[index + k] = request.data(k);
      end
      if (poison_for.exists(adrs))
        response.flit[response.last()][127:96] = '1;
      // The simulator evaluates both sides of && here, so the draw sits in
      // an if of its own and the runs that never scramble keep their stimulus
      if (scramble_percent > 0)
        if (($urandom % 100) < scramble_percent)
          scramble(response, !is_read(cmd) && !is_write(cmd));
      if (stall_for.exists(adrs)) begin
        stall_packet = response;
        stall_adrs = adrs;
        stall_reached = 0;
      end

      item = new();
      item.p = response;
      item.link = int'(request.tag()[8:7]);
      item.adrs = adrs;
      if (latency_for.exists(adrs))
        item.due = cycle + latency_for[adrs];
      else
        item.due = cycle + latency_min + (latency_max > latency_min ? $urandom % (latency_max - latency_min + 1) : 0);
      pending.push_back(item);
    endfunction

    // Header and tail fields that the block does not take from a response.
    // The answer to a request that is neither a read nor a write may carry
    // any response command.
    function void scramble(packet response, bit unknown_request);
      bit [63:0] tail;
      if (response.cmd() != ERR_RS || unknown_request)
        response.flit[0][5:0] = ($urandom % 2) ? RD_RS : WR_RS;
      response.flit[0][23:19] = 5'($urandom);
      response.flit[0][63:24] = {$urandom, 8'($urandom)};
      tail = response.flit[response.last()][127:64];
      tail[31:0] = $urandom;
      if (tail[63:32] != '1) begin
        tail[63:32] = $urandom;
        if (tail[63:32] == '1)
          tail[63:32] = '0;
      end
      response.flit[response.last()][127:64] = tail;
    endfunction

    // ------------------------------------------------------------------------
    // One cclk cycle
    // ------------------------------------------------------------------------
    function void step(bit in_reset, bit req_valid, flit_t req_flit, bit [3:0] rsp_ready,
                       output bit req_ready_out);
      cycle++;
      req_ready_out = 0;
      in_reset_now = in_reset;
      if (in_reset) begin
        reset();
        return;
      end

      // Request port: the flit moves when valid meets the ready driven last cycle
      if (check_outputs && held_valid && (!req_valid || req_flit != held_flit))
        error($sformatf("qd%0d_req offer changed before it was taken", quad));
      held_valid = req_valid && !ready;
      held_flit = req_flit;

      // With its checks off, as in scan shift, the model takes what is
      // offered and drops it, since the outputs then carry scan data
      if (req_valid && ready && !check_outputs)
        req_flits.delete();
      else if (req_valid && ready) begin
        req_flits.push_back(req_flit);
        if (req_flits[0][9:6] == 0 || req_flits[0][9:6] > 9) begin
          error($sformatf("qd%0d_req header with LNG %0d", quad, req_flits[0][9:6]));
          req_flits.delete();
        end
        else if (req_flits.size() == int'(req_flits[0][9:6])) begin
          packet request;
          request = new();
          request.flit = req_flits;
          req_flits.delete();
          serve(request);
        end
      end
      ready = ($urandom % 100) < ready_percent;

      // Response port
      if (offer_valid && rsp_ready[offer_link]) begin
        if (offer_index == 0) begin
          void'(queue[offer_link].pop_front());
          sink.quad_response(quad, offer);
          responses++;
        end
        response_flits++;
        offer_held = 0;
        offer_index++;
        if (offer_index == offer.size())
          offer = null;
      end
      ready_seen = rsp_ready;

      // A response that waits too long for its link's ready
      for (int link = 0; link < LINKS; link++) begin
        if (queue[link].size() == 0 || rsp_ready[link])
          waiting[link] = 0;
        else if (waiting[link]++ == 0)
          waiting_since[link] = $realtime;
        if (waiting[link] > stall_limit && !stall_reported) begin
          stall_reported = 1;
          error($sformatf("qd%0d_rsp_ready[%0d] low since %0t with %0d responses for link %0d waiting",
                          quad, link, waiting_since[link], queue[link].size(), link));
          stop_requested = 1;
        end
      end

      for (int i = 0; i < pending.size() && !hold_responses; i++) begin
        if (pending[i].due <= cycle && !hold_for.exists(pending[i].adrs)) begin
          queue[pending[i].link].push_back(pending[i].p);
          pending.delete(i);
          i--;
        end
      end

      req_ready_out = ready;
    endfunction

    // ------------------------------------------------------------------------
    // Response offer, chosen in the cycle from the block's registered readies
    // ------------------------------------------------------------------------
    function void offer_step(bit [3:0] rsp_ready, output bit rsp_valid_out, output flit_t rsp_flit_out);
      int  choices[$];
      int  preferred[$];
      bit  keep;
      rsp_valid_out = 0;
      rsp_flit_out = '0;
      offer_valid = 0;
      if (in_reset_now)
        return;

      // Inside a packet an offered flit stays until it moves; a gap may come
      // only before a flit is first offered
      if (offer != null && offer_index > 0) begin
        offer_valid = offer_held || !(gap_percent > 0 && ($urandom % 100) < gap_percent);
        if (offer == stall_packet && !offer_held && stall_for.exists(stall_adrs) &&
            offer_index == stall_for[stall_adrs]) begin
          offer_valid = 0;
          stall_reached = 1;
        end
        offer_held = offer_valid;
      end
      else begin
        // Keep the offered header while its link is ready or no other is;
        // else move to a ready link or, by chance, to any
        for (int link = 0; link < LINKS; link++)
          if (queue[link].size() > 0) begin
            choices.push_back(link);
            if (rsp_ready[link])
              preferred.push_back(link);
          end
        keep = offer != null && queue[offer_link].size() > 0 && queue[offer_link][0] == offer &&
               (rsp_ready[offer_link] || (preferred.size() == 0 && ($urandom % 100) >= switch_percent));
        if (!keep) begin
          if (preferred.size() > 0)
            offer_link = preferred[$urandom % preferred.size()];
          else if (choices.size() > 0)
            offer_link = choices[$urandom % choices.size()];
        end
        if (choices.size() > 0) begin
          offer = queue[offer_link][0];
          offer_index = 0;
          offer_valid = 1;
        end
        else
          offer = null;
      end

      if (offer_valid) begin
        offered_cycles++;
        rsp_flit_out = offer.flit[offer_index];
      end
      rsp_valid_out = offer_valid;
    endfunction

  endclass

  quad_engine quads [QUADS];

endpackage

// ----------------------------------------------------------------------------
// Pin wrapper
// ----------------------------------------------------------------------------
module quad_model #(
  parameter int QUAD = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] req_flit,
  input  logic         req_valid,
  output logic         req_ready,
  output logic [127:0] rsp_flit,
  output logic         rsp_valid,
  input  logic [3:0]   rsp_ready
);

  import tb_pkg::*;
  import quad_model_pkg::*;

  initial begin
    req_ready = 1'b0;
    rsp_flit = '0;
    rsp_valid = 1'b0;
  end

  // Requests and transfers on the rising edge; the response offer is set
  // on the falling edge from the readies of the cycle
  always @(posedge clk) begin
    quad_engine engine;
    bit         ready_out;

    engine = quads[QUAD];
    if (engine != null) begin
      if (engine.check_outputs && rst_n) begin
        if ($isunknown(req_valid))
          error($sformatf("qd%0d_req_valid is unknown", QUAD));
        else if (req_valid && $isunknown(req_flit))
          error($sformatf("qd%0d_req_flit is unknown while valid", QUAD));
        if ($isunknown(rsp_ready))
          error($sformatf("qd%0d_rsp_ready is unknown", QUAD));
      end
      engine.step(!rst_n, req_valid === 1'b1, req_flit, rsp_ready, ready_out);
      req_ready <= ready_out;
    end
  end

  always @(negedge clk) begin
    quad_engine engine;
    bit         valid_out;
    flit_t      flit_out;

    engine = quads[QUAD];
    if (engine != null) begin
      engine.offer_step(rsp_ready, valid_out, flit_out);
      rsp_valid = valid_out;
      rsp_flit = flit_out;
    end
  end

endmodule

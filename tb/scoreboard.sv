// ============================================================================
// scoreboard.sv : compares block outputs with the reference model
// ============================================================================

`timescale 1ns/1ps

package scoreboard_pkg;

  import tb_pkg::*;
  import ref_model_pkg::*;

  class scoreboard extends packet_sink;

    ref_model model;

    // Tag slots handed to a quadrant and not yet answered by it
    bit slot_busy [LINKS][128];
    int slot_highest [LINKS];

    // Counts
    int      sent_packets     [LINKS];
    int      local_responses  [LINKS];
    int      pass_packets     [LINKS];
    int      poisoned_copies  [LINKS];
    int      lost_packets;
    int      quad_requests    [QUADS];
    int      poisoned_requests;
    realtime latency_worst;
    int      latency_samples;
    bit      corrupt_expected;  // deliberate fault to prove the checks
    bit      lose_new;          // new packets meet a block in reset
    int      inner_packets;     // forwarded packets holding a valid one-flit packet
    bit      ban_header;        // no forwarded flit after a header may hold banned_header
    bit [63:0] banned_header;

    // Local responses by kind, and copies of them while keep_local is set
    int      error_responses    [LINKS];
    int      poisoned_responses [LINKS];
    bit      keep_local;
    packet   kept_local [LINKS][$];

    // Packets that a run judges itself, by TAG: the quadrant that took it
    // and the link it left by, -1 for none yet
    int        watch_quad [bit [8:0]];
    int        watch_link [bit [8:0]];
    bit [8:0]  watch_tag  [bit [33:0]];

    function new(ref_model model);
      this.model = model;
      for (int link = 0; link < LINKS; link++)
        slot_highest[link] = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------
    // Returns an empty string when the packets agree. The link fields of the
    // tail (RRP, FRP, RTC, CRC) and, at a quadrant, the tag are left out.
    // A packet closed early (filled) may end in whole flits of zeros.
    function string differ(packet seen, packet want, bit check_data, bit at_quad, bit filled);
      bit [63:0] mask;
      bit        fill = 0;
      if (seen.size() != want.size())
        return $sformatf("length %0d, expected %0d", seen.size(), want.size());
      mask = at_quad ? ~(64'h1FF << 10) : '1;
      if ((seen.flit[0][63:0] & mask) != (want.flit[0][63:0] & mask))
        return $sformatf("header %016h, expected %016h", seen.flit[0][63:0], want.flit[0][63:0]);
      if (check_data && filled) begin
        for (int i = 1; i < seen.size(); i++) begin
          flit_t seen_bits;
          flit_t want_bits;
          seen_bits = seen.flit[i];
          want_bits = want.flit[i];
          if (i == seen.last()) begin
            seen_bits[127:64] = '0;
            want_bits[127:64] = '0;
          end
          if (fill && seen_bits != '0)
            return $sformatf("flit %0d not zero after the fill started", i);
          if (seen_bits != want_bits && seen_bits == '0)
            fill = 1;
          else if (seen_bits != want_bits)
            return $sformatf("flit %0d %032h, expected %032h", i, seen_bits, want_bits);
        end
        if (seen.size() > 1 && seen.flit[0][127:64] != want.flit[0][127:64])
          return $sformatf("flit 0 data %016h, expected %016h", seen.flit[0][127:64], want.flit[0][127:64]);
      end
      else if (check_data) begin
        for (int k = 0; k < seen.size() - 1; k++)
          if (seen.data(k) != want.data(k))
            return $sformatf("data flit %0d %032h, expected %032h", k, seen.data(k), want.data(k));
      end
      if (!at_quad) begin
        if (seen.flit[seen.last()][95:87] != '0)
          return $sformatf("reserved tail bits %03h", seen.flit[seen.last()][95:87]);
      end
      return "";
    endfunction

    // Entries ahead of a match that no reset excuses are reported as missing
    function void skipped(string where, expectation queue[$], int found);
      int count = 0;
      for (int i = 0; i < found; i++)
        if (!queue[i].may_lose) begin
          if (count == 0)
            error($sformatf("%s: %s missing, later ones arrived", where, queue[i].want.describe()));
          count++;
        end
      if (count > 1)
        note($sformatf("%s: %0d more missing", where, count - 1));
    endfunction

    // A flit that would pass on its own as a packet of one flit
    function bit valid_alone(flit_t value);
      packet      alone;
      crc_state_t crc;
      if (value[9:6] != 4'd1)
        return 0;
      alone = new();
      alone.flit.push_back(value);
      crc = alone.check_crc();
      return crc == CRC_GOOD || (crc == CRC_POISONED && !is_control(value[5:0]));
    endfunction

    // ------------------------------------------------------------------------
    // Watched packets
    // ------------------------------------------------------------------------
    function void watch(packet p);
      watch_quad[p.tag()] = -1;
      watch_link[p.tag()] = -1;
      watch_tag[p.adrs()] = p.tag();
    endfunction

    function void unwatch();
      watch_quad.delete();
      watch_link.delete();
      watch_tag.delete();
    endfunction

    function bit watched_at_link(int link, packet p, bit poisoned);
      if (!watch_link.exists(p.tag()))
        return 0;
      if (poisoned)
        error($sformatf("link %0d sent watched packet %s poisoned", link, p.describe()));
      if (watch_link[p.tag()] >= 0)
        error($sformatf("watched packet %s left link %0d after leaving link %0d", p.describe(), link,
                        watch_link[p.tag()]));
      else
        watch_link[p.tag()] = link;
      return 1;
    endfunction

    function bit watched_at_quad(int quad, packet p);
      bit [8:0] tag;
      if (!watch_tag.exists(p.adrs()))
        return 0;
      tag = watch_tag[p.adrs()];
      if (p.crc_field() == '1)
        error($sformatf("quadrant %0d took watched request %s poisoned", quad, p.describe()));
      if (watch_quad[tag] >= 0)
        error($sformatf("quadrant %0d took watched request %s a second time", quad, p.describe()));
      else
        watch_quad[tag] = quad;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Model inputs
    // ------------------------------------------------------------------------
    virtual function void sent(int link, packet p);
      sent_packets[link]++;
      if (watch_link.exists(p.tag()))
        return;
      model.accept(link, p);
      if (lose_new)
        model.lose_from(link);
    endfunction

    virtual function void reinit(int link);
      model.lose_from(link);
      for (int i = 0; i < model.local_rsp[link].size(); i++)
        model.lose(model.local_rsp[link][i]);
      for (int in = 0; in < LINKS; in++)
        for (int i = 0; i < model.pass[in][link].size(); i++)
          model.lose(model.pass[in][link][i]);
    endfunction

    // Quadrants may still hold requests under slots that a reset freed
    function void clear_slots();
      for (int link = 0; link < LINKS; link++)
        for (int slot = 0; slot < 128; slot++)
          slot_busy[link][slot] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Quadrant ports
    // ------------------------------------------------------------------------
    virtual function void quad_request(int quad, packet p);
      expectation e;
      int         link;
      int         slot;
      int         found;
      string      why;
      bit         poisoned;

      link = int'(p.tag()[8:7]);
      slot = int'(p.tag()[6:0]);
      poisoned = p.crc_field() == '1;
      quad_requests[quad]++;
      if (watched_at_quad(quad, p))
        return;
      if (p.quad() != quad)
        error($sformatf("quadrant %0d took a request for quadrant %0d: %s", quad, p.quad(), p.describe()));

      // Only a request cut by a reset may arrive poisoned, ended by zeros
      found = -1;
      for (int i = 0; i < model.quad_req[link][quad].size(); i++) begin
        e = model.quad_req[link][quad][i];
        if (poisoned ? e.may_lose && differ(p, e.want, 1, 1, 1) == "" : differ(p, e.want, e.check_data, 1, 0) == "") begin
          found = i;
          break;
        end
      end
      if (poisoned && found < 0) begin
        error($sformatf("quadrant %0d took a poisoned request %s", quad, p.describe()));
        return;
      end
      if (poisoned)
        poisoned_requests++;
      if (found < 0) begin
        if (model.quad_req[link][quad].size() == 0)
          error($sformatf("quadrant %0d took an unexpected request %s", quad, p.describe()));
        else begin
          e = model.quad_req[link][quad][0];
          why = differ(p, e.want, e.check_data, 1, 0);
          error($sformatf("quadrant %0d request from link %0d: %s, %s, expected %s", quad, link, why,
                          p.describe(), e.want.describe()));
          for (int i = 0; i < model.quad_req[link][quad].size(); i++)
            if (i < 6)
              note($sformatf("  open: %s%s", model.quad_req[link][quad][i].want.describe(),
                             model.quad_req[link][quad][i].may_lose ? " (may be lost)" : ""));
          void'(model.quad_req[link][quad].pop_front());
        end
        return;
      end
      skipped($sformatf("quadrant %0d from link %0d", quad, link), model.quad_req[link][quad], found);
      for (int i = 0; i < found; i++) begin
        void'(model.quad_req[link][quad].pop_front());
        lost_packets++;
      end
      e = model.quad_req[link][quad].pop_front();
      if (e.must_lose)
        error($sformatf("link %0d accepted a request while closed: %s", link, p.describe()));

      if (slot_busy[link][slot])
        error($sformatf("link %0d tag slot %0d reused while at a quadrant", link, slot));
      slot_busy[link][slot] = 1;
      if (slot > slot_highest[link])
        slot_highest[link] = slot;
    endfunction

    virtual function void quad_response(int quad, packet p);
      slot_busy[p.tag()[8:7]][p.tag()[6:0]] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Link outputs
    // ------------------------------------------------------------------------
    virtual function void received(int link, packet p, bit poisoned);
      if (watched_at_link(link, p, poisoned))
        return;
      if (is_response(p.cmd()) && p.cub() == model.cube_id)
        match_local(link, p, poisoned);
      else
        match_pass(link, p, poisoned);
    endfunction

    function void match_local(int link, packet p, bit poisoned);
      expectation e;
      int         found;
      string      why;

      found = -1;
      for (int i = 0; i < model.local_rsp[link].size(); i++) begin
        e = model.local_rsp[link][i];
        if (p.flit[0][63:0] == e.want.flit[0][63:0]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (model.local_rsp[link].size() == 0)
          error($sformatf("link %0d sent an unexpected response %s", link, p.describe()));
        else
          error($sformatf("link %0d sent response %s out of order, expected %s", link, p.describe(),
                          model.local_rsp[link][0].want.describe()));
        return;
      end
      skipped($sformatf("link %0d responses", link), model.local_rsp[link], found);
      for (int i = 0; i < found; i++) begin
        void'(model.local_rsp[link].pop_front());
        lost_packets++;
      end
      e = model.local_rsp[link].pop_front();
      if (e.must_lose)
        error($sformatf("link %0d answered a request sent while closed: %s", link, p.describe()));
      if (!poisoned && e.poisoned && !e.may_lose)
        error($sformatf("link %0d sent %s good, but its quadrant poisoned it", link, p.describe()));

      // A response cut by a reset ends poisoned, and the request is lost
      if (poisoned && !e.poisoned) begin
        if (!e.may_lose)
          error($sformatf("link %0d sent a poisoned response %s", link, p.describe()));
        lost_packets++;
        poisoned_copies[link]++;
        return;
      end
      local_responses[link]++;
      error_responses[link] += (p.cmd() == ERR_RS);
      poisoned_responses[link] += poisoned;
      if (keep_local)
        kept_local[link].push_back(p.copy());
      if (corrupt_expected && local_responses[link] == 20 && e.want.size() > 1) begin
        note($sformatf("expected data of response %s corrupted on purpose", e.want.describe()));
        e.want.set_data(0, ~e.want.data(0));
        e.check_data = 1;
      end
      why = differ(p, e.want, e.check_data, 0, 0);
      if (why != "")
        error($sformatf("link %0d response %s: %s", link, p.describe(), why));
    endfunction

    function void match_pass(int link, packet p, bit poisoned);
      expectation e;
      int         found_in;
      int         found;
      string      why;

      // Candidates: the first entry from each input whose header agrees
      found_in = -1;
      for (int in = 0; in < LINKS && found_in < 0; in++) begin
        for (int i = 0; i < model.pass[in][link].size(); i++) begin
          e = model.pass[in][link][i];
          if (p.flit[0][63:0] == e.want.flit[0][63:0] ||
              (poisoned && e.want.mangled && p.flit[0][63:0] == e.want.wire_header)) begin
            if (poisoned || differ(p, e.want, e.check_data, 0, 0) == "") begin
              found_in = in;
              found = i;
            end
            break;
          end
        end
      end
      if (found_in < 0) begin
        for (int i = 0; i < model.routed_back[link].size(); i++)
          if (p.flit[0][63:0] == model.routed_back[link][i].flit[0][63:0]) begin
            error($sformatf("link %0d sent %s back out of the link it came in on", link, p.describe()));
            return;
          end
        why = "";
        for (int in = 0; in < LINKS; in++)
          if (model.pass[in][link].size() > 0)
            why = {why, $sformatf(", from link %0d expected %s", in,
                                  model.pass[in][link][0].want.describe())};
        error($sformatf("link %0d sent an unexpected %spacket %s%s", link,
                        poisoned ? "poisoned " : "", p.describe(), why));
        return;
      end

      // Flits that the source sent as data at the same place are legal
      e = model.pass[found_in][link][found];
      for (int i = 1; i < p.size(); i++)
        if ((valid_alone(p.flit[i]) && !(i < e.want.last() && p.flit[i] == e.want.flit[i])) ||
            (ban_header && p.flit[i][63:0] == banned_header)) begin
          error($sformatf("link %0d sent %s with flit %0d holding the header of a packet of one flit: %016h", link,
                          p.describe(), i, p.flit[i][63:0]));
          inner_packets++;
        end
      if (poisoned && !e.poisoned) begin
        // A copy cut short or failed upstream; the good copy follows. One
        // whose flits were lost or misframed on the wire carries others.
        why = e.want.mangled ? "" : differ(p, e.want, e.check_data, 0, 1);
        if (why != "")
          error($sformatf("link %0d poisoned copy of %s: %s", link, p.describe(), why));
        e.poisoned_copies++;
        poisoned_copies[link]++;
        return;
      end
      if (!poisoned && e.poisoned)
        error($sformatf("link %0d sent %s good, but it entered poisoned", link, p.describe()));
      if (e.must_lose)
        error($sformatf("link %0d forwarded a packet sent while closed: %s", link, p.describe()));
      skipped($sformatf("link %0d from link %0d", link, found_in), model.pass[found_in][link], found);
      for (int i = 0; i < found; i++) begin
        void'(model.pass[found_in][link].pop_front());
        lost_packets++;
      end
      void'(model.pass[found_in][link].pop_front());
      pass_packets[link]++;
      if (e.measure) begin
        latency_samples++;
        if (p.t_first - e.t_sent > latency_worst)
          latency_worst = p.t_first - e.t_sent;
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------
    function void final_check();
      string missing[$];
      for (int link = 0; link < LINKS; link++) begin
        for (int i = 0; i < model.local_rsp[link].size(); i++)
          if (!model.local_rsp[link][i].may_lose)
            missing.push_back($sformatf("link %0d: no response to %s", link,
                                        model.local_rsp[link][i].want.describe()));
        for (int q = 0; q < QUADS; q++)
          for (int i = 0; i < model.quad_req[link][q].size(); i++)
            if (!model.quad_req[link][q][i].may_lose)
              missing.push_back($sformatf("quadrant %0d never took %s from link %0d", q,
                                          model.quad_req[link][q][i].want.describe(), link));
        for (int out = 0; out < LINKS; out++)
          for (int i = 0; i < model.pass[link][out].size(); i++)
            if (!model.pass[link][out][i].may_lose && !model.pass[link][out][i].must_lose)
              missing.push_back($sformatf("link %0d never forwarded %s from link %0d", out,
                                          model.pass[link][out][i].want.describe(), link));
      end
      foreach (missing[i])
        if (i < 8)
          error(missing[i]);
      if (missing.size() > 8)
        error($sformatf("%0d more expected packets missing", missing.size() - 8));
    endfunction

    function void summary();
      for (int link = 0; link < LINKS; link++)
        note($sformatf("link %0d: %0d sent, %0d local responses, %0d passed, %0d poisoned copies, slots up to %0d",
                       link, sent_packets[link], local_responses[link], pass_packets[link],
                       poisoned_copies[link], slot_highest[link]));
      note($sformatf("quadrant requests %0d %0d %0d %0d (%0d cut by resets), %0d dropped poisoned, %0d lost to resets",
                     quad_requests[0], quad_requests[1], quad_requests[2], quad_requests[3],
                     poisoned_requests, model.dropped, lost_packets));
      note($sformatf("dropped by route: %0d back to their own link, %0d to links without a partner",
                     model.dropped_back, model.dropped_down));
    endfunction

  endclass

  // Takes the models' reports while the block runs in a test mode
  class quiet_sink extends packet_sink;
    virtual function void sent(int link, packet p);
    endfunction
    virtual function void received(int link, packet p, bit poisoned);
    endfunction
    virtual function void reinit(int link);
    endfunction
    virtual function void quad_request(int quad, packet p);
    endfunction
    virtual function void quad_response(int quad, packet p);
    endfunction
  endclass

endpackage

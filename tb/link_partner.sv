// ============================================================================
// link_partner.sv : far end of one link, full link protocol
// ============================================================================

`timescale 1ns/1ps

package link_partner_pkg;

  import tb_pkg::*;

  localparam int BUFFER_FLITS = 64;
  localparam int RETRY_ROOM   = 255;

  // INIT exchange of every partner but those a run sets: 1 for the request and
  // answer exchange of the link model, answers marked by CLEAR_ERROR with a
  // hold, which the link ends take; 0 for the earlier exchange, which answers
  // no INIT received in its wait
  localparam bit MARKED_ANSWERS = 1;

  class retry_entry;
    packet  p;        // as first sent, link fields included
    longint start;    // sequence count of its first flit
  endclass

  class partner_engine;

    int         link;
    packet_sink sink;
    real        period_ns = 1.0;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    bit    enabled;
    bit    absent;                // no partner on this link, its port stays idle
    bit    check_outputs;         // the block's outputs are judged
    bit    ignore_rx;             // the block's lclk domain is in reset
    bit    lenient;               // faults of the block are expected for now
    bit    expect_clean = 1;      // a retry request from the block is a fault
    int    free_rate = 1000;      // own buffer entries freed per 1000 cycles
    int    idle_percent;          // idle cycles between packets
    int    crc_error_permille;    // new or replayed data packets corrupted on the wire
    int    seq_error_permille;    // sent with a wrong FRP and a matching CRC
    int    rx_error_permille;     // block's data packets corrupted before the check
    bit    hold_tokens;           // return no tokens
    bit    paused;                // start no new data packet
    int    rx_timeout = 32;
    packet drop_target;           // valid falls inside this packet
    int    drop_after;            // flits sent before valid falls
    int    drop_cycles = 100;
    bit    send_now;              // the next data packet goes ahead of idles and TRETs, paused or not
    bit    corrupt_next;          // corrupt the first block data packet it cannot afford to replay
    packet raw_next;              // sent as it stands, outside the link state
    flit_t script[$];             // flits sent one a cycle ahead of all else, outside the link state
    bit    script_answers;        // the block's next retry request is answered by the script
    bit    trace;                 // print every packet both ways

    // Directed faults toward the block, each on the next new data packet
    bit    corrupt_out;           // CRC broken
    bit    corrupt_then_tret;     // CRC broken, then a TRET right behind it
    int    wrong_lng;             // header LNG on the wire, 0 for none
    int    lose_flit = -1;        // index of a flit left out, valid low in its place
    packet wrong_cube;            // this packet leaves with CUB bit 2 flipped, CRC kept
    bit    corrupt_retry_out;     // own next START_RETRY group sent with its last flit's CRC broken
    int    retry_delay;           // cycles an own retry request is held back

    // Directed faults on the block's packets, as received
    int    rx_wrong_lng;          // next data header taken with this LNG
    bit    rx_long_header;        // next data header taken with LNG 9 while fewer entries are free
    int    rx_lose_flit = -1;     // index of a flit of the next data packet not seen
    bit    rx_corrupt;            // next data packet taken with a bad CRC
    bit    rx_crc_only;           // that fault always breaks the CRC, never the FRP
    bit    corrupt_retry_in;      // block's next START_RETRY group, its last flit taken as corrupted
    bit    corrupt_clear_in;      // block's next CLEAR_ERROR group, its last flit taken as corrupted
    bit    corrupt_control_in;    // block's next PRET or TRET taken as corrupted
    int    lose_inits;            // block's INIT groups not taken
    bit    corrupt_init;          // own next INIT request group sent with its last flit's CRC broken
    int    init_lng;              // own next INIT request group sent with this LNG, CRC kept
    int    retry_repeat_gap;      // own START_RETRY repeated this many cycles later
    bit    ack_at_once;           // a PRET follows every good data packet
    bit    stale_retry;           // a retry request with an RRP outside the block's window
    bit [7:0] stale_offset = 8'd128;  // its RRP less the last good pointer
    int    stale_silence;         // idle cycles after the stale request, nothing sent
    int    raise_lng;             // next new data packet leaves with this LNG, CRC kept
    bit    pret_after;            // a PRET right behind the next new data packet
    bit    excuse;                // errors follow from a directed fault until recovery
    bit    marked_answers = MARKED_ANSWERS;
    int    delay_to_block;        // channel cycles toward the block
    int    delay_from_block;      // channel cycles from the block
    flit_t idle_flit;             // on the wire while valid is low

    // ------------------------------------------------------------------------
    // Transmit state
    // ------------------------------------------------------------------------
    packet      queue[$];
    bit         initialized;
    int         init_timer;
    bit         answer_init;
    bit         holding;          // answered a request, no data until the block's next packet
    int         exchange_rtc = -1;  // RTC of every INIT of the exchange, once the first has left
    int         tokens;
    longint     sent_count;
    longint     acked_count;
    retry_entry retry[$];
    bit         replay_pending;
    bit         replaying;
    int         replay_index;
    longint     replay_cut = -1;  // replay's next flit when a retry request cut it
    bit         retry_request_due;
    int         retry_request_timer;
    bit [7:0]   rrp_sent = 8'hFF;
    int         rrp_age;
    int         owed_age;
    bit [6:0]   rtc_total;        // tokens returned since initialization
    flit_t      outgoing[$];
    int         outgoing_index;
    bit         outgoing_drop;
    int         outgoing_lose = -1;
    bit         tret_now;
    bit         poll_answer_due;  // the block polled while its retry request waits
    int         drop_left;
    int         silent_left;
    int         settled;          // cycles since the last fault or recovery

    // ------------------------------------------------------------------------
    // Receive state
    // ------------------------------------------------------------------------
    bit [7:0]   last_good = 8'hFF;
    bit         error_abort;
    flit_t      rx_flits[$];
    int         rx_length;
    int         rx_idle;
    realtime    rx_time;
    int         occupancy;
    int         owed;
    int         free_credit;
    bit [6:0]   rtc_seen;         // the block's token total last seen
    int         late_rest;        // flits of a closed packet still to swallow
    bit         held[$];          // buffer entries in order, 1 where the token returns
    int         dead;             // entries of failed packets still held
    int         rx_lose_at = -1;  // the packet being received loses this flit
    int         retry_wait;
    int         repeat_timer;
    bit [7:0]   repeat_rrp;
    bit         pret_now;
    int         since_good;       // data flits from the block since the last good packet
    int         since_replay;     // of which sent since the block's last replay began
    bit [7:0]   replay_goal;      // block's last FRP seen when the retry request left
    longint     lost_retry_at = -1;
    bit [7:0]   last_frp;         // of the block's last data packet, discarded or not
    int         last_frp_size;
    longint     last_frp_cycle = -1;
    bit         replay_watch;     // the replay must reach replay_last
    bit [7:0]   replay_from;
    bit [7:0]   replay_last;
    bit         following;        // a packet failed at an image, followed to its last flit by its LNG
    int         image_places[$];  // flits of that packet that read as one-flit packets
    bit [23:0]  kept_header;      // CMD, LNG, TAG, SLID and CUB whose places pass while the last good pointer stands
    int         kept_places[$];
    int         group_count;      // IRTRY or INIT flits in a row of one kind
    flit_t      group_flit;       // the last of them
    bit         group_gap;        // an idle cycle fell inside the row
    bit         group_mixed;      // the row's flits were not all the same
    bit         group_framed;     // every flit of the row arrived where a header was due
    bit         flit_injected;    // the flit being taken was corrupted here

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------
    longint flits_seen;           // every valid flit from the block
    longint rsp_flits;            // flits of good responses from the block
    longint new_data_flits;       // flits of data packets sent for the first time
    longint write_flits;          // of which write requests
    longint granted;              // tokens given to the block since initialization
    longint consumed;             // data flits of the block since initialization
    longint reclaimed;            // tokens the block took back at retry requests
    int     inits;
    int     injected;             // faults the block must count
    int     poisoned_sent;
    int     poisoned_received;
    int     errors_detected;
    int     rx_faults_injected;
    int     retries_received;
    int     retry_requests_sent;
    int     replayed_packets;
    int     trets_received;
    int     trets_starved;        // TRETs while the block had no tokens for 9 flits
    int     closed_packets;
    int     tokens_restored;      // tokens taken back at retry requests
    int     retry_repeats;        // block's retry requests repeated after a loss
    int     held_most;            // most unacknowledged flits seen from the block
    int     lost_inits;
    int     block_inits;          // INIT groups taken or lost from the block
    int     block_init_rtc = -1;  // RTC of the block's last INIT
    int     answers_ignored;      // INIT answers that came while running
    int     block_requests;       // unmarked INIT groups taken from the block
    int     block_answers;        // marked INIT groups taken from the block
    int     requests_sent;        // own INIT groups, unmarked
    int     answers_sent;         // own INIT groups, marked
    int     groups_taken;         // IRTRY and INIT groups taken from the block
    int     polls_answered;
    int     group_flits_ignored;  // IRTRY and INIT flits that completed no group
    longint request_cycle = -1;   // own first request of the exchange
    longint init_cycle = -1;      // last INIT either way
    int     round_trip;           // from that request to the block's answer
    longint acks_sent_at [int];   // cycle of the PRET that acknowledged a pointer
    longint cycle;
    int     overruns;
    int     replays_after_one_flit;  // CLEAR_ERROR right behind a one-flit data packet
    int     inner_failures;       // open packets failed by a valid flit inside them
    int     long_headers;         // headers failed for an LNG over the free entries
    int     wait_discards;        // flits other than INIT taken in INIT wait
    int     answer_holds;         // holds entered on an answer alone
    int     abort_singles;        // valid one-flit packets split out of a false frame in error abort
    int     images_kept;          // failed packets whose CRC and FRP held, places kept
    int     images_passed;        // flits passed at a kept place

    function new(int link, packet_sink sink);
      this.link = link;
      this.sink = sink;
      init_timer = 3 + link;
    endfunction

    function void add(packet p);
      queue.push_back(p);
    endfunction

    function void add_first(packet p);
      queue.push_front(p);
    endfunction

    function bit roll(int permille);
      return permille > 0 && ($urandom % 1000) < permille;
    endfunction

    // A packet longer than one flit counts as data whatever its command
    function bit counts_as_data(bit [5:0] cmd, int size);
      return size > 1 || !is_control(cmd);
    endfunction

    // One flit that would pass as a packet of its own
    function bit valid_alone(flit_t flit);
      packet      p;
      crc_state_t crc;
      if (int'(flit[9:6]) != 1)
        return 0;
      p = new();
      p.flit.push_back(flit);
      crc = p.check_crc();
      return crc == CRC_GOOD || (crc == CRC_POISONED && !is_control(flit[5:0]));
    endfunction

    // One flit that reads as a whole IRTRY or INIT with its CRC right
    function bit group_member(flit_t flit);
      packet p;
      if (int'(flit[9:6]) != 1 || !is_grouped(flit[5:0]))
        return 0;
      p = new();
      p.flit.push_back(flit);
      return p.check_crc() == CRC_GOOD;
    endfunction

    function bit same_kind(flit_t flit);
      return group_count > 0 && flit[5:0] == group_flit[5:0] && flit[90:88] == group_flit[90:88];
    endfunction

    function bit completes_group(flit_t flit);
      return group_member(flit) && same_kind(flit) && group_count == GROUP_FLITS - 1;
    endfunction

    // Counts the flits in a row that read as an IRTRY or INIT of one kind,
    // whatever the state and the framing, and returns 1 at the flit that
    // completes a group. A row of the block's own control flits that ends
    // short of a group, or a group with a gap or unlike flits, is a fault.
    function bit count_group(flit_t flit, bit at_header);
      bit member;
      member = group_member(flit);
      if (member && same_kind(flit)) begin
        group_count++;
        if (flit != group_flit)
          group_mixed = 1;
        if (!at_header)
          group_framed = 0;
      end
      else begin
        if (group_count > 0 && group_framed && !flit_injected && !excuse)
          fault($sformatf("the block sent %0d flits of %s in a row, not a group of %0d", group_count,
                          group_name(group_flit), GROUP_FLITS));
        group_count = member;
        group_gap = 0;
        group_mixed = 0;
        group_framed = at_header;
      end
      group_flit = flit;
      if (group_count < GROUP_FLITS)
        return 0;
      group_count = 0;
      if ((group_gap || group_mixed) && !excuse)
        fault($sformatf("the block sent a group of %s %s", group_name(flit),
                        group_gap ? "with an idle cycle inside it" : "whose flits differ"));
      groups_taken++;
      return 1;
    endfunction

    function string group_name(flit_t flit);
      if (flit[5:0] == INIT)
        return flit[89] ? "INIT answers" : "INIT requests";
      return flit[88] ? "START_RETRY" : flit[89] ? "CLEAR_ERROR" : flit[90] ? "poll answers" : "polls";
    endfunction

    function bit kept_place(int index);
      if (rx_flits[0][23:0] != kept_header)
        return 0;
      foreach (kept_places[i])
        if (kept_places[i] == index)
          return 1;
      return 0;
    endfunction

    function void forget_places();
      kept_header = '0;
      kept_places.delete();
    endfunction

    function string packet_name();
      return $sformatf("a packet with header %016h", rx_flits[0][63:0]);
    endfunction

    // Tokens the block can hold at most, as the partner counts them
    function longint block_credit();
      return granted - consumed + reclaimed;
    endfunction

    // Entries taken in the own request buffer; those of a failed packet
    // return no token
    function void hold_entries(int count, bit returns);
      for (int i = 0; i < count; i++) begin
        if (occupancy >= BUFFER_FLITS) begin
          if (returns)
            fault($sformatf("token overrun: more than %0d flits in the buffer", BUFFER_FLITS));
          overruns++;
          return;
        end
        held.push_back(returns);
        occupancy++;
        if (!returns)
          dead++;
      end
    endfunction

    function flit_t flip_crc_bit(flit_t tail);
      int position;
      position = 96 + int'($urandom % 32);
      tail[position] = !tail[position];
      return tail;
    endfunction

    function void fault(string text);
      if (lenient)
        note($sformatf("link %0d partner (tolerated): %s", link, text));
      else
        error($sformatf("link %0d partner: %s", link, text));
    endfunction

    function bit idle();
      return queue.size() == 0 && !replaying && !replay_pending && acked_count == sent_count &&
             occupancy == 0 && owed == 0 && tokens == BUFFER_FLITS && !error_abort &&
             rx_flits.size() == 0 && outgoing_index >= outgoing.size() && initialized && !answer_init &&
             !holding;
    endfunction

    function string state();
      return $sformatf("init %0d tokens %0d queue %0d sent %0d acked %0d replay %0d/%0d occupancy %0d owed %0d abort %0d",
                       initialized, tokens, queue.size(), sent_count, acked_count, replaying, replay_pending,
                       occupancy, owed, error_abort);
    endfunction

    // ------------------------------------------------------------------------
    // One lclk cycle
    // ------------------------------------------------------------------------
    function void step(bit in_valid, flit_t in_flit, output bit out_valid, output flit_t out_flit);
      out_valid = 0;
      out_flit = '0;
      if (!enabled)
        return;
      receive(in_valid, in_flit);
      release_buffer();
      tick();
      transmit(out_valid, out_flit);
      if (!out_valid)
        out_flit = idle_flit;
    endfunction

    function void tick();
      if (init_timer > 0)
        init_timer--;
      cycle++;
      if (retry_wait > 0)
        retry_wait--;
      if (repeat_timer > 0)
        repeat_timer--;
      if (error_abort && !retry_request_due && retry_request_timer > 0) begin
        retry_request_timer--;
        if (retry_request_timer == 0)
          retry_request_due = 1;
      end
      rrp_age++;
      if (owed > 0)
        owed_age++;
      if (error_abort || replaying || replay_pending)
        settled = 0;
      else
        settled++;
    endfunction

    // Faults are injected one at a time per link, in either direction. With
    // replays running both ways each end can wait for tokens that the other
    // returns only after its own replay, because a TRET cannot overtake it.
    function bit may_inject(int permille);
      if (settled < 300 || !roll(permille))
        return 0;
      settled = 0;
      return 1;
    endfunction

    function void release_buffer();
      free_credit += free_rate;
      while (free_credit >= 1000 && occupancy > 0) begin
        occupancy--;
        if (held.pop_front())
          owed++;
        else
          dead--;
        free_credit -= 1000;
      end
      if (occupancy == 0 && free_credit > 1000)
        free_credit = 1000;
    endfunction

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    function void reset_link_state();
      sent_count = 0;
      acked_count = 0;
      retry.delete();
      last_good = 8'hFF;
      rrp_sent = 8'hFF;
      error_abort = 0;
      replay_pending = 0;
      replaying = 0;
      replay_cut = -1;
      retry_request_due = 0;
      consumed = 0;
      reclaimed = 0;
      rtc_total = 0;
      rtc_seen = 0;
      late_rest = 0;
      since_good = 0;
      since_replay = 0;
      lost_retry_at = -1;
      last_frp_cycle = -1;
      replay_watch = 0;
      following = 0;
      image_places.delete();
      forget_places();
    endfunction

    function void enter_abort();
      error_abort = 1;
      retry_request_due = 1;
      retry_request_timer = 512;
      retry_wait = retry_delay;
      retry_delay = 0;
    endfunction

    // A packet that failed its checks in the normal state
    function void fail_packet(bit [5:0] cmd, int size);
      if (counts_as_data(cmd, size) && size > 1)
        hold_entries(size, 0);
      enter_abort();
    endfunction

    // Frees the retry buffer up to RRP. Returns 0 when RRP is not the last
    // acknowledged pointer and not the end of a packet in the buffer.
    function bit take_rrp(bit [7:0] rrp);
      if (rrp == 8'(acked_count - 1))
        return 1;
      foreach (retry[i]) begin
        if (8'(retry[i].start + retry[i].p.size() - 1) == rrp) begin
          acked_count = retry[i].start + retry[i].p.size();
          for (int k = 0; k <= i; k++)
            void'(retry.pop_front());
          if (replaying)
            replay_index = (replay_index > i) ? replay_index - i - 1 : 0;
          return 1;
        end
      end
      return 0;
    endfunction

    // The block's running total; the difference from the last one seen is
    // credited
    function void take_total(packet p);
      bit [6:0] returned;
      returned = 7'(p.rtc()) - rtc_seen;
      rtc_seen = 7'(p.rtc());
      if (returned > BUFFER_FLITS)
        fault($sformatf("RTC total moved by %0d: %s", returned, p.describe()));
      tokens += int'(returned);
      if (tokens > BUFFER_FLITS)
        fault($sformatf("holds %0d tokens, more than the block's buffer", tokens));
    endfunction

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------
    function void receive(bit valid, flit_t flit);
      packet p;
      flit_injected = 0;
      if (!valid) begin
        if (group_count > 0)
          group_gap = 1;
        if (rx_flits.size() > 0) begin
          rx_idle++;
          if (rx_idle > rx_timeout)
            close_open();
        end
        return;
      end
      rx_idle = 0;
      flits_seen++;

      // A flit lost on the wire is an idle cycle
      if (initialized && rx_flits.size() > 0 && rx_flits.size() == rx_lose_at) begin
        rx_lose_at = -1;
        rx_idle = 1;
        if (group_count > 0)
          group_gap = 1;
        return;
      end

      // A group lost on the wire loses its last flit
      if (completes_group(flit) && flit[5:0] == IRTRY &&
          ((corrupt_retry_in && flit[88]) || (corrupt_clear_in && flit[89]))) begin
        p = new();
        p.flit.push_back(flit);
        if (flit[88]) begin
          corrupt_retry_in = 0;
          lost_retry_at = cycle;
        end
        else
          corrupt_clear_in = 0;
        show("in ", p, flit[88] ? " retry request, last flit corrupted" : " CLEAR_ERROR, last flit corrupted");
        flit = flip_crc_bit(flit);
        flit_injected = 1;
        rx_faults_injected++;
      end

      // Groups count in every state, and the flit after one is framed by
      // its header. Inside the late rest of a closed packet only an INIT
      // group acts, and the rest of a packet followed after a failure takes
      // none.
      if (count_group(flit, !initialized || (late_rest == 0 && !following && rx_flits.size() == 0)) &&
          !following && (late_rest == 0 || rx_flits.size() > 0 || flit[5:0] == INIT)) begin
        take_group(flit);
        return;
      end

      // Before initialization every flit is a packet of its own
      if (!initialized) begin
        if (!group_member(flit) || flit[5:0] != INIT)
          wait_discards++;
        return;
      end

      // The late rest of a packet closed on the timeout
      if (late_rest > 0 && rx_flits.size() == 0) begin
        late_rest--;
        return;
      end

      // Rest of a packet failed at an image, acted on in no way
      if (following) begin
        block_data(1);
        if (valid_alone(flit))
          image_places.push_back(rx_flits.size());
        rx_flits.push_back(flit);
        if (rx_flits.size() == rx_length)
          finish_follow();
        return;
      end

      // In error abort no packet is acted on, and frames are kept only to
      // count the block's data. The LNG that framed the open packet may be
      // a data flit's, so a valid packet of one flit inside it is split out.
      if (rx_flits.size() > 0 && error_abort && valid_alone(flit)) begin
        abort_singles++;
        block_data(rx_flits.size());
        rx_flits.delete();
        p = new();
        p.flit.push_back(flit);
        take(p);
        return;
      end

      // A flit inside an open packet that is a valid packet on its own
      // fails the open packet unless its place was kept. The packet is then
      // followed to its last flit, which decides whether it was legal.
      if (rx_flits.size() > 0 && !error_abort && valid_alone(flit)) begin
        if (kept_place(rx_flits.size()))
          images_passed++;
        else begin
          errors_detected++;
          inner_failures++;
          block_data(rx_flits.size() + 1);
          fail_packet(rx_flits[0][5:0], rx_length);
          following = 1;
          image_places.delete();
          image_places.push_back(rx_flits.size());
          rx_flits.push_back(flit);
          if (rx_flits.size() == rx_length)
            finish_follow();
          return;
        end
      end

      if (rx_flits.size() == 0) begin
        rx_time = $realtime;
        if (!error_abort && int'(flit[9:6]) > 1) begin
          if (rx_wrong_lng > 0) begin
            flit[9:6] = 4'(rx_wrong_lng == int'(flit[9:6]) ? rx_wrong_lng - 1 : rx_wrong_lng);
            rx_wrong_lng = 0;
            excuse = 1;
            rx_faults_injected++;
          end
          else if (rx_long_header && BUFFER_FLITS - occupancy < 9) begin
            flit[9:6] = 4'd9;
            rx_long_header = 0;
            excuse = 1;
            rx_faults_injected++;
          end
          else if (rx_lose_flit > 0 && rx_lose_flit < int'(flit[9:6])) begin
            rx_lose_at = rx_lose_flit;
            rx_lose_flit = -1;
            excuse = 1;
            rx_faults_injected++;
          end
        end
        rx_length = int'(flit[9:6]);
        if (rx_length == 0 || rx_length > 9) begin
          if (!error_abort) begin
            if (!excuse)
              fault($sformatf("header with LNG %0d: %016h", rx_length, flit[63:0]));
            errors_detected++;
            fail_packet(flit[5:0], 1);
          end
          if (!is_control(flit[5:0]))
            block_data(1);
          return;
        end

        // A data header longer than the free entries fails at once, as a
        // failed packet of one flit
        if (!error_abort && counts_as_data(flit[5:0], rx_length) && rx_length > BUFFER_FLITS - occupancy) begin
          if (!excuse)
            fault($sformatf("header with LNG %0d over %0d free entries: %016h", rx_length,
                            BUFFER_FLITS - occupancy, flit[63:0]));
          errors_detected++;
          long_headers++;
          block_data(1);
          fail_packet(flit[5:0], 1);
          return;
        end
      end
      rx_flits.push_back(flit);
      if (rx_flits.size() == rx_length) begin
        p = new();
        p.flit = rx_flits;
        p.t_first = rx_time;
        rx_flits.delete();
        take(p);
      end
    endfunction

    // The block's transmitter stopped inside a packet
    function void close_open();
      bit [5:0] cmd;
      string    name;
      cmd = rx_flits[0][5:0];
      name = packet_name();
      closed_packets++;
      late_rest = rx_length - rx_flits.size();
      rx_flits.delete();
      if (!initialized)
        return;
      if (following) begin
        following = 0;
        if (!excuse)
          fault($sformatf("the block stopped sending inside %s, which an image had failed", name));
        return;
      end
      if (!excuse)
        fault("the block stopped sending inside a packet");
      if (counts_as_data(cmd, rx_length))
        block_data(rx_length);
      if (!error_abort) begin
        errors_detected++;
        fail_packet(cmd, rx_length);
      end
    endfunction

    // The last flit of a packet failed at an image. Its places are kept
    // with its header's first 24 bits only when its CRC, right or the
    // complement, and its FRP hold, and then the image was legal data of the
    // block's. A failed proof clears the places kept before. The packet lies
    // in error abort, so its RTC is not taken.
    function void finish_follow();
      packet      p;
      crc_state_t crc;
      string      name;
      name = packet_name();
      p = new();
      p.flit = rx_flits;
      rx_flits.delete();
      following = 0;
      since_good += p.size();
      crc = p.check_crc();
      show("in ", p, crc == CRC_BAD ? " followed, bad" : " followed");
      if (crc != CRC_BAD)
        watch_replay(p);
      if (crc != CRC_BAD && p.frp() == 8'(last_good + p.size())) begin
        kept_header = p.flit[0][23:0];
        kept_places = image_places;
        images_kept++;
        return;
      end
      forget_places();
      if (!excuse)
        fault($sformatf("a flit inside %s is a valid packet of one flit at flit %0d, and the packet's %s",
                        name, image_places[0], crc == CRC_BAD ? "CRC is bad" :
                        $sformatf("FRP is %02h, expected %02h", p.frp(), 8'(last_good + p.size()))));
    endfunction

    // Data flits that the block paid for
    function void block_data(int count);
      consumed += count;
      since_replay += count;
    endfunction

    function void show(string direction, packet p, string remark);
      if (trace)
        note($sformatf("link %0d %s %s frp %02h rrp %02h rtc %0d%s%s%s", link, direction, p.describe(),
                       p.frp(), p.rrp(), p.rtc(), p.start_retry() ? " start" : "",
                       p.clear_error() ? " clear" : "", remark));
    endfunction

    // A group taken acts as one IRTRY or INIT, and an INIT group ends the
    // late rest of a closed packet
    function void take_group(flit_t flit);
      packet p;
      p = new();
      p.flit.push_back(flit);
      show("in ", p, " group");
      if (flit[63:58] != '0 || flit[87] || flit[95:91] != '0)
        fault($sformatf("reserved bits set in a group of %s", group_name(flit)));
      if ((flit[5:0] == INIT && (flit[88] || flit[90])) || (flit[5:0] == IRTRY && $countones(flit[90:88]) > 1))
        fault($sformatf("retry bits set in a group of %s", group_name(flit)));
      if (p.frp() != 8'h00)
        fault($sformatf("group of %s with FRP %02h", group_name(flit), p.frp()));
      if (flit[5:0] == INIT) begin
        late_rest = 0;
        init_arrived(p);
        return;
      end
      if (!initialized) begin
        wait_discards++;
        return;
      end
      if (holding) begin
        holding = 0;
        answer_init = 0;
      end
      take_total(p);
      take_irtry(p);
      if (!flit[88] && !flit[89] && !flit[90])
        poll_answer_due = 1;
    endfunction

    function void take(packet p);
      bit [5:0]   cmd;
      crc_state_t crc;
      bit         injected_here;
      bit         force_fault;
      bit         was_poisoned;

      cmd = p.cmd();
      injected_here = flit_injected;

      // Fault injection on the block's packets. The forced fault waits for a
      // packet after which the block holds fewer tokens than its replay needs.
      if (corrupt_next && initialized && !error_abort && counts_as_data(cmd, p.size()) &&
          block_credit() - p.size() < p.size())
        force_fault = 1;
      if (rx_corrupt && initialized && !error_abort && counts_as_data(cmd, p.size()))
        force_fault = 1;
      if (initialized && !error_abort && counts_as_data(cmd, p.size()) &&
          (force_fault || may_inject(rx_error_permille))) begin
        corrupt_next = 0;
        rx_corrupt = 0;
        injected_here = 1;
        rx_faults_injected++;
        if ($urandom % 2 || rx_crc_only)
          p.flit[p.last()] = flip_crc_bit(p.flit[p.last()]);
        else begin
          was_poisoned = p.check_crc() == CRC_POISONED;
          p.flit[p.last()][79:72] = p.frp() + 8'd1;
          p.seal(was_poisoned);
        end
      end
      crc = p.check_crc();
      show("in ", p, crc == CRC_GOOD ? "" : crc == CRC_POISONED ? " poisoned" :
                     injected_here ? " bad, injected" : " bad");

      if (crc != CRC_BAD && p.flit[0][63:58] != '0)
        fault($sformatf("reserved header bits set in %s", p.describe()));
      if (crc != CRC_BAD && (p.flit[p.last()][87] || p.flit[p.last()][95:91] != '0))
        fault($sformatf("reserved tail bits set in %s", p.describe()));
      if (crc != CRC_BAD && (p.size() > 1 || !(cmd == IRTRY || (cmd == INIT && !p.flit[p.last()][88]))) &&
          (p.flit[p.last()][89:88] != '0 || p.flit[p.last()][90]))
        fault($sformatf("retry bits set in %s", p.describe()));

      // An answer still owed is dropped, because the block has left its wait
      if (holding && !error_abort && !(is_grouped(cmd) && p.size() == 1) &&
          (crc == CRC_GOOD || (crc == CRC_POISONED && counts_as_data(cmd, p.size())))) begin
        holding = 0;
        answer_init = 0;
      end

      if (corrupt_control_in && initialized && !error_abort && (cmd == PRET || cmd == TRET) &&
          p.size() == 1 && crc == CRC_GOOD) begin
        corrupt_control_in = 0;
        injected_here = 1;
        rx_faults_injected++;
        p.flit[0] = flip_crc_bit(p.flit[0]);
        crc = CRC_BAD;
        show("in ", p, " control packet, corrupted");
      end

      // Link control; a failure starts error abort. IRTRY and INIT act only
      // as groups, and PRET and TRET only outside error abort.
      if (is_control(cmd) && p.size() == 1) begin
        if (crc != CRC_GOOD) begin
          if (!error_abort) begin
            if (!injected_here && !excuse)
              fault($sformatf("control packet with a bad CRC: %s", p.describe()));
            errors_detected++;
            enter_abort();
          end
          return;
        end
        if (is_grouped(cmd)) begin
          group_flits_ignored++;
          return;
        end
        if (error_abort)
          return;
        if (p.frp() != 8'h00)
          fault($sformatf("control packet with FRP %02h: %s", p.frp(), p.describe()));
        take_total(p);
        if (cmd == TRET)
          take_tret(p);
        else
          take_pret(p);
        return;
      end

      // Data, whatever its command. A sequence error injected here leaves a
      // good CRC on an FRP that the block never sent.
      if (crc != CRC_BAD && !injected_here)
        watch_replay(p);
      block_data(p.size());
      since_good += p.size();
      if (since_good > held_most)
        held_most = since_good;
      if (since_good > RETRY_ROOM)
        fault($sformatf("the block sent %0d flits past the last good pointer %02h", since_good, last_good));

      // Discard until the replay starts
      if (error_abort)
        return;

      // The token total counts out of sequence too
      if (crc != CRC_BAD)
        take_total(p);

      if (crc == CRC_BAD || p.frp() != 8'(last_good + p.size())) begin
        if (crc != CRC_BAD && acks_sent_at.exists(int'(p.frp())) && cycle - acks_sent_at[int'(p.frp())] > 40)
          error($sformatf("link %0d: the block resent %s, acknowledged %0d cycles before", link, p.describe(),
                          cycle - acks_sent_at[int'(p.frp())]));
        if (!injected_here && !excuse)
          fault($sformatf("%s error in %s, FRP %02h, expected %02h",
                          crc == CRC_BAD ? "CRC" : "sequence", p.describe(), p.frp(),
                          8'(last_good + p.size())));
        errors_detected++;
        fail_packet(cmd, p.size());
        return;
      end

      since_good = 0;
      since_replay = 0;
      last_good = p.frp();
      forget_places();
      if (ack_at_once) begin
        pret_now = 1;
        acks_sent_at[int'(p.frp())] = cycle;
      end
      if (!take_rrp(p.rrp()))
        fault($sformatf("RRP %02h is not the last good pointer of a packet in the window: %s", p.rrp(),
                        p.describe()));

      if (crc == CRC_POISONED) begin
        poisoned_received++;
        if (occupancy + p.size() > BUFFER_FLITS)
          fault($sformatf("token overrun: %0d flits in a buffer of %0d", occupancy + p.size(), BUFFER_FLITS));
        owed += p.size();
      end
      else begin
        hold_entries(p.size(), 1);
        if (is_response(cmd))
          rsp_flits += p.size();
      end
      sink.received(link, p, crc == CRC_POISONED);
    endfunction

    function void take_tret(packet p);
      if (!take_rrp(p.rrp()))
        fault($sformatf("TRET with RRP %02h outside the window", p.rrp()));
      trets_received++;
      if (block_credit() < 9)
        trets_starved++;
    endfunction

    function void take_pret(packet p);
      if (!take_rrp(p.rrp()))
        fault($sformatf("PRET with RRP %02h outside the window", p.rrp()));
    endfunction

    // An INIT with CLEAR_ERROR set answers a request, and one that comes
    // while the link is up is ignored
    function void init_arrived(packet p);
      block_inits++;
      block_init_rtc = p.rtc();
      init_cycle = cycle;
      if (lose_inits > 0) begin
        lose_inits--;
        lost_inits++;
        show("in ", p, " lost");
      end
      else if (marked_answers)
        take_marked(p);
      else if (initialized && p.clear_error())
        answers_ignored++;
      else
        take_init(p);
    endfunction

    // An answer ends the wait and is ignored after it. A request is answered
    // in every state, and resets the link state only when it finds the link
    // running outside a hold. Either way out of the wait enters the hold.
    function void take_marked(packet p);
      if (p.rtc() > BUFFER_FLITS)
        fault($sformatf("INIT with RTC %0d", p.rtc()));
      if (p.clear_error()) begin
        block_answers++;
        if (initialized) begin
          answers_ignored++;
          return;
        end
        initialized = 1;
        if (!holding)
          answer_holds++;
        holding = 1;
        inits++;
        tokens = p.rtc();
        pret_now = 1;
        if (request_cycle >= 0)
          round_trip = int'(cycle - request_cycle);
        request_cycle = -1;
        if (inits > 1)
          sink.reinit(link);
        return;
      end

      block_requests++;
      if (initialized && !holding) begin
        begin_exchange();
        inits++;
        sink.reinit(link);
      end
      tokens = p.rtc();
      answer_init = 1;
      holding = 1;
    endfunction

    function void begin_exchange();
      reset_link_state();
      exchange_rtc = -1;
    endfunction

    // The first INIT of an exchange carries the free entries and drops the
    // owed tokens, whose entries it counts as free. Entries freed after it
    // return in the running total.
    function int init_rtc();
      if (exchange_rtc < 0) begin
        exchange_rtc = BUFFER_FLITS - occupancy;
        owed = 0;
        owed_age = 0;
      end
      return exchange_rtc;
    endfunction

    // The partner's own lclk reset: its buffer and link state are lost
    function void restart();
      reset_link_state();
      initialized = 0;
      init_timer = 0;
      answer_init = 0;
      holding = 0;
      exchange_rtc = -1;
      held.delete();
      occupancy = 0;
      dead = 0;
      owed = 0;
      rx_flits.delete();
      group_count = 0;
      outgoing.delete();
      outgoing_index = 0;
      replaying = 0;
      replay_pending = 0;
      sink.reinit(link);
    endfunction

    function void take_init(packet p);
      bit was_initialized;
      was_initialized = initialized;
      reset_link_state();
      initialized = 1;
      inits++;
      tokens = p.rtc();
      if (p.rtc() > BUFFER_FLITS)
        fault($sformatf("INIT with RTC %0d", p.rtc()));
      if (was_initialized)
        answer_init = 1;

      // What the block sent during the wait was lost with its retry buffer
      if (inits > 1)
        sink.reinit(link);
    endfunction

    function void take_irtry(packet p);
      longint cut;
      if (!initialized)
        return;
      if (p.start_retry()) begin
        retries_received++;
        if (expect_clean)
          fault($sformatf("retry request with RRP %02h", p.rrp()));

        // The block's request after one lost on the wire
        if (lost_retry_at >= 0) begin
          retry_repeats++;
          note($sformatf("link %0d: retry request repeated %0d cycles after the lost one", link,
                         cycle - lost_retry_at));
          if (cycle - lost_retry_at < 512 || cycle - lost_retry_at > 530)
            fault($sformatf("retry request repeated %0d cycles after the lost one, expected 512",
                            cycle - lost_retry_at));
          lost_retry_at = -1;
        end

        cut = -1;
        if (replaying)
          cut = (replay_index < retry.size()) ? retry[replay_index].start : sent_count;
        if (!take_rrp(p.rrp())) begin
          fault($sformatf("retry request with RRP %02h outside the window; initializing", p.rrp()));
          initialized = 0;
          init_timer = 0;
          holding = 0;
          exchange_rtc = -1;
          reset_link_state();
          sink.reinit(link);
          return;
        end
        // Tokens come back as the CLEAR_ERROR leaves
        if (cut >= 0 && replay_cut < 0)
          replay_cut = cut;
        replay_pending = 1;
        replaying = 0;
      end
      else if (!take_rrp(p.rrp()))
        fault($sformatf("IRTRY with RRP %02h outside the window", p.rrp()));

      // The block took back the tokens of what it sent since its last replay
      // began, after the last good pointer
      if (p.clear_error()) begin
        reclaimed += since_replay;
        since_replay = 0;
        replay_starts();
      end
      if (p.clear_error() && error_abort) begin
        error_abort = 0;
        retry_request_due = 0;
        excuse = 0;
      end
    endfunction

    // Every replay must run from the retry request's RRP to the last data
    // packet sent before its CLEAR_ERROR. The group is taken at its last
    // flit, so one that left right behind a packet is taken GROUP_FLITS
    // cycles after that packet's last flit.
    function void replay_starts();
      if (!error_abort || last_frp_cycle < 0 || last_frp == last_good)
        return;
      if (last_frp_cycle == cycle - GROUP_FLITS && last_frp_size == 1)
        replays_after_one_flit++;
      replay_watch = 1;
      replay_from = last_good;
      replay_last = last_frp;
    endfunction

    function void watch_replay(packet p);
      if (replay_watch && !error_abort) begin
        if (8'(p.frp() - replay_from) > 8'(replay_last - replay_from)) begin
          error($sformatf("link %0d: the block's replay from FRP %02h sent FRP %02h before reaching FRP %02h",
                          link, 8'(replay_from + 1), p.frp(), replay_last));
          replay_watch = 0;
        end
        else if (p.frp() == replay_last)
          replay_watch = 0;
      end
      last_frp = p.frp();
      last_frp_size = p.size();
      last_frp_cycle = cycle;
    endfunction

    // The block's replay has reached the last flit seen before the request
    function bit replay_done();
      return initialized && !error_abort && last_good == replay_goal;
    endfunction

    // Tokens of the flits sent after the RRP since the last replay began
    // return, so the replay never waits for tokens
    function void take_back_tokens();
      int restored;
      restored = int'(((replay_cut >= 0) ? replay_cut : sent_count) - acked_count);
      tokens += restored;
      tokens_restored += restored;
      if (tokens > BUFFER_FLITS)
        fault($sformatf("holds %0d tokens after taking back %0d at a retry request", tokens, restored));
      replay_cut = -1;
      replay_pending = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Scripted flits
    // ------------------------------------------------------------------------
    // A control packet that returns owed tokens whether they are withheld or not
    function flit_t script_control(bit [5:0] cmd, int returned, bit clear_error);
      packet p;
      owed -= returned;
      granted += returned;
      rtc_total += 7'(returned);
      p = make_control(cmd);
      p.set_link_fields(last_good, 8'h00, int'(rtc_total));
      p.flit[0][89] = clear_error;
      p.seal(0);
      rrp_sent = last_good;
      rrp_age = 0;
      return p.flit[0];
    endfunction

    // An IRTRY or INIT flit, sent as a whole group
    function void script_group(flit_t flit);
      repeat (GROUP_FLITS)
        script.push_back(flit);
    endfunction

    // A new data packet, paid for and kept for replay, that leaves by the
    // script
    function void script_data(packet p);
      retry_entry entry;
      p.t_first = $realtime + period_ns;
      p.set_link_fields(last_good, 8'(sent_count + p.size() - 1), int'(rtc_total));
      p.seal(p.poison);
      entry = new();
      entry.p = p;
      entry.start = sent_count;
      retry.push_back(entry);
      sent_count += p.size();
      tokens -= p.size();
      new_data_flits += p.size();
      sink.sent(link, p);
    endfunction

    // The CLEAR_ERROR that answers the block's retry request in place of the
    // own answer, one flit of its group
    function flit_t script_clear();
      if (!replay_pending)
        fault("scripted CLEAR_ERROR with no retry request to answer");
      take_back_tokens();
      script_answers = 0;
      replaying = 0;
      return script_control(IRTRY, 0, 1);
    endfunction

    // Its replay, paid for, with the link fields of now
    function packet script_replay(packet p);
      packet again;
      again = p.copy();
      again.flit[again.last()][71:64] = last_good;
      again.flit[again.last()][86:80] = rtc_total;
      again.seal(again.poison);
      replayed_packets++;
      if (tokens < again.size())
        error($sformatf("link %0d partner replays %0d flits with %0d tokens", link, again.size(), tokens));
      tokens -= again.size();
      return again;
    endfunction

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------
    // Owed tokens join the running total as a tail leaves
    function int tail_total();
      int returned;
      if (!hold_tokens) begin
        returned = (owed > BUFFER_FLITS) ? BUFFER_FLITS : owed;
        owed -= returned;
        granted += returned;
        rtc_total += 7'(returned);
        if (owed == 0)
          owed_age = 0;
      end
      return int'(rtc_total);
    endfunction

    // The RTC of an INIT is the free entries, of the others the total. An
    // IRTRY or INIT leaves as a group, and all that hangs on it happens here,
    // at its first flit.
    function void put_control(bit [5:0] cmd, int rtc, bit start_retry, bit clear_error, bit answer = 0);
      packet p;
      p = make_control(cmd);
      if (cmd == INIT) begin
        granted = rtc;
        init_cycle = cycle;
        if (clear_error)
          answers_sent++;
        else
          requests_sent++;
      end
      else
        rtc = tail_total();
      p.set_link_fields(last_good, 8'h00, rtc);
      p.flit[0][88] = start_retry;
      p.flit[0][89] = clear_error;
      p.flit[0][90] = answer;
      p.seal(0);
      outgoing.delete();
      repeat (is_grouped(cmd) ? GROUP_FLITS : 1)
        outgoing.push_back(p.flit[0]);
      if (start_retry && corrupt_retry_out) begin
        corrupt_retry_out = 0;
        outgoing[GROUP_FLITS - 1] = flip_crc_bit(outgoing[GROUP_FLITS - 1]);
        injected++;
      end
      outgoing_index = 0;
      outgoing_drop = 0;
      outgoing_lose = -1;
      show("out", p, "");
      rrp_sent = last_good;
      rrp_age = 0;
    endfunction

    // A sequenced packet onto the outgoing, new or replayed
    function void put_sequenced(packet p, bit replay);
      packet      on_wire;
      retry_entry entry;

      if (!replay) begin
        p.set_link_fields(last_good, 8'(sent_count + p.size() - 1), tail_total());
        p.seal(p.poison);
        entry = new();
        entry.p = p;
        entry.start = sent_count;
        retry.push_back(entry);
        sent_count += p.size();
      end
      else begin
        p.flit[p.last()][71:64] = last_good;
        p.flit[p.last()][86:80] = 7'(tail_total());
        p.seal(p.poison);
        replayed_packets++;
      end
      if (tokens < p.size())
        error($sformatf("link %0d partner sends %0d flits with %0d tokens", link, p.size(), tokens));
      tokens -= p.size();

      on_wire = p.copy();
      outgoing_lose = -1;
      if (raise_lng > 0 && !replay) begin
        injected++;
        settled = 0;
        on_wire.flit[0][9:6] = 4'(raise_lng);
        raise_lng = 0;
        pret_now = pret_after;
        pret_after = 0;
        p.mangled = 1;
        p.wire_header = on_wire.flit[0][63:0];
      end
      else if (!is_control(p.cmd()) && !replay && (corrupt_out || corrupt_then_tret || wrong_cube == p ||
                                             (wrong_lng > 0 && p.size() > 1) ||
                                             (lose_flit > 0 && lose_flit < p.size()))) begin
        injected++;
        settled = 0;
        if (corrupt_out || corrupt_then_tret) begin
          tret_now = corrupt_then_tret;
          corrupt_out = 0;
          corrupt_then_tret = 0;
          on_wire.flit[on_wire.last()] = flip_crc_bit(on_wire.flit[on_wire.last()]);
        end
        else if (wrong_cube == p) begin
          wrong_cube = null;
          on_wire.flit[0][23] = !on_wire.flit[0][23];
        end
        else if (wrong_lng > 0) begin
          on_wire.flit[0][9:6] = 4'(wrong_lng == p.size() ? wrong_lng - 1 : wrong_lng);
          wrong_lng = 0;
          p.mangled = 1;
        end
        else begin
          outgoing_lose = lose_flit;
          lose_flit = -1;
          p.mangled = 1;
        end
        p.wire_header = on_wire.flit[0][63:0];
      end
      else if (!is_control(p.cmd()) && !p.poison) begin
        if (may_inject(crc_error_permille)) begin
          on_wire.flit[on_wire.last()] = flip_crc_bit(on_wire.flit[on_wire.last()]);
          injected++;
        end
        else if (may_inject(seq_error_permille)) begin
          on_wire.flit[on_wire.last()][79:72] = on_wire.frp() + 8'd1;
          on_wire.seal(0);
          injected++;
        end
      end
      show("out", on_wire, {replay ? " replay" : "", on_wire.check_crc() == CRC_BAD ? " bad" : "",
                           on_wire.frp() != p.frp() ? " wrong FRP" : ""});
      outgoing = on_wire.flit;
      outgoing_index = 0;
      outgoing_drop = (drop_target != null && drop_target == p && !replay);
      rrp_sent = last_good;
      rrp_age = 0;
    endfunction

    function void put_tret();
      packet p;
      p = make_control(TRET);
      p.set_link_fields(last_good, 8'h00, tail_total());
      p.seal(0);
      outgoing = p.flit;
      outgoing_index = 0;
      outgoing_drop = 0;
      outgoing_lose = -1;
      show("out", p, "");
      rrp_sent = last_good;
      rrp_age = 0;
    endfunction

    function bit data_ready();
      return !paused && next_fits();
    endfunction

    function bit next_fits();
      packet p;
      if (queue.size() == 0)
        return 0;
      p = queue[0];
      return tokens >= p.size() && (sent_count - acked_count) + p.size() <= RETRY_ROOM;
    endfunction

    function void transmit(output bit out_valid, output flit_t out_flit);
      out_valid = 0;
      out_flit = '0;

      // Valid dropped inside a packet: idle, then send the late rest
      if (drop_left > 0) begin
        drop_left--;
        return;
      end
      if (outgoing_index < outgoing.size()) begin
        if (outgoing_drop && outgoing_index == drop_after) begin
          drop_left = drop_cycles;
          outgoing_drop = 0;
          drop_target = null;
          return;
        end
        if (outgoing_index == outgoing_lose) begin
          outgoing_lose = -1;
          outgoing_index++;
          return;
        end
        out_valid = 1;
        out_flit = outgoing[outgoing_index++];
        return;
      end

      if (script.size() > 0) begin
        out_valid = 1;
        out_flit = script.pop_front();
        return;
      end

      if (silent_left > 0) begin
        silent_left--;
        return;
      end

      // A packet for a port that should be closed, sent in the first free
      // cycle whatever the link state
      if (raw_next != null) begin
        raw_next.t_first = $realtime + period_ns;
        raw_next.must_lose = 1;
        sink.sent(link, raw_next);
        show("out", raw_next, " raw");
        outgoing = raw_next.flit;
        outgoing_index = 0;
        outgoing_drop = 0;
        outgoing_lose = -1;
        raw_next = null;
      end
      else if (!choose())
        return;
      out_valid = 1;
      out_flit = outgoing[outgoing_index++];
    endfunction

    // Picks the next packet; returns 0 for an idle cycle
    function bit choose();
      packet p;
      bit    sent;

      if (marked_answers) begin
        if (exchange_turn(sent))
          return sent;
      end
      else if (!initialized) begin
        if (init_timer == 0) begin
          init_timer = 64;
          put_control(INIT, BUFFER_FLITS - occupancy, 0, 0);
          if (corrupt_init) begin
            corrupt_init = 0;
            outgoing[GROUP_FLITS - 1] = flip_crc_bit(outgoing[GROUP_FLITS - 1]);
          end
          owed = 0;
          return 1;
        end
        return 0;
      end
      if (answer_init) begin
        answer_init = 0;
        pret_now = 1;
        put_control(INIT, BUFFER_FLITS - occupancy, 0, 1);
        owed = 0;
        return 1;
      end
      if (poll_answer_due) begin
        poll_answer_due = 0;
        polls_answered++;
        put_control(IRTRY, 0, 0, 0, 1);
        return 1;
      end
      if (pret_now) begin
        pret_now = 0;
        put_control(PRET, 0, 0, 0);
        return 1;
      end
      if (stale_retry) begin
        packet request;
        stale_retry = 0;
        request = make_control(IRTRY);
        request.set_link_fields(last_good + stale_offset, 8'h00, int'(rtc_total));
        request.flit[0][88] = 1'b1;
        request.seal(0);
        outgoing.delete();
        repeat (GROUP_FLITS)
          outgoing.push_back(request.flit[0]);
        outgoing_index = 0;
        outgoing_drop = 0;
        outgoing_lose = -1;
        show("out", request, " stale");
        silent_left = stale_silence;
        return 1;
      end
      if (repeat_timer == 1) begin
        repeat_timer = 0;
        put_control(IRTRY, 0, 1, 0);
        begin
          packet again;
          again = new();
          again.flit.push_back(outgoing[0]);
          again.flit[0][71:64] = repeat_rrp;
          again.seal(0);
          foreach (outgoing[i])
            outgoing[i] = again.flit[0];
        end
        return 1;
      end
      // The request waits until the failed packet's entries are freed, and
      // until a followed packet has ended, so that no CLEAR_ERROR falls in it
      if (error_abort && retry_request_due && retry_wait == 0 && dead == 0 && !following) begin
        retry_request_due = 0;
        replay_goal = 8'(last_good + since_good);
        if (retry_repeat_gap > 0) begin
          repeat_timer = retry_repeat_gap + 1;
          repeat_rrp = last_good;
          retry_repeat_gap = 0;
        end
        retry_request_timer = 512;
        retry_requests_sent++;
        put_control(IRTRY, 0, 1, 0);
        return 1;
      end
      // A request left to the script holds back data until the script answers
      if (replay_pending && script_answers)
        return pret_due();

      // Own answer
      if (replay_pending) begin
        take_back_tokens();
        replaying = 1;
        replay_index = 0;
        put_control(IRTRY, 0, 0, 1);
        return 1;
      end

      if (replaying) begin
        if (replay_index >= retry.size())
          replaying = 0;
        else begin
          p = retry[replay_index].p;
          replay_index++;
          put_sequenced(p.copy(), 1);
          return 1;
        end
      end

      if (send_now && next_fits()) begin
        send_now = 0;
        send_new();
        return 1;
      end

      if (idle_percent > 0 && ($urandom % 100) < idle_percent)
        return pret_due();

      if (tret_now || (!hold_tokens && owed > 0 && !data_ready() && (owed >= 8 || owed_age >= 31))) begin
        tret_now = 0;
        put_tret();
        return 1;
      end

      if (data_ready()) begin
        send_new();
        return 1;
      end
      return pret_due();
    endfunction

    // Requests repeat every 64 cycles in the wait, answers leave in any
    // state, and a hold lets only link control leave. Returns 1 when the
    // exchange takes the cycle, sent or idle.
    function bit exchange_turn(output bit sent);
      sent = 1;
      if (answer_init) begin
        answer_init = 0;
        put_control(INIT, init_rtc(), 0, 1);
        pret_now = initialized;
        return 1;
      end
      if (!initialized) begin
        sent = 0;
        if (init_timer == 0) begin
          init_timer = 64;
          if (request_cycle < 0)
            request_cycle = cycle;
          put_control(INIT, init_rtc(), 0, 0);
          if (corrupt_init) begin
            corrupt_init = 0;
            outgoing[GROUP_FLITS - 1] = flip_crc_bit(outgoing[GROUP_FLITS - 1]);
          end
          if (init_lng > 0) begin
            foreach (outgoing[i])
              outgoing[i][9:6] = 4'(init_lng);
            init_lng = 0;
          end
          sent = 1;
        end
        return 1;
      end
      if (!holding)
        return 0;
      if (pret_now) begin
        pret_now = 0;
        put_control(PRET, 0, 0, 0);
      end
      else
        sent = pret_due();
      return 1;
    endfunction

    function void send_new();
      packet p;
      p = queue.pop_front();
      p.t_first = $realtime + period_ns;
      new_data_flits += p.size();
      if (is_write(p.cmd()))
        write_flits += p.size();
      if (p.poison)
        poisoned_sent++;
      put_sequenced(p, 0);
      sink.sent(link, p);
    endfunction

    function bit pret_due();
      if (last_good != rrp_sent && rrp_age >= 16) begin
        put_control(PRET, 0, 0, 0);
        return 1;
      end
      return 0;
    endfunction

  endclass

  partner_engine partners [LINKS];

endpackage

// ----------------------------------------------------------------------------
// Pin wrapper
// ----------------------------------------------------------------------------
module link_partner #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic [127:0] from_block,
  input  logic         from_block_valid,
  output logic [127:0] to_block,
  output logic         to_block_valid
);

  import tb_pkg::*;
  import link_partner_pkg::*;

  typedef struct {
    bit    valid;
    flit_t flit;
  } wire_cycle_t;

  // Channel delay lines, one entry per cycle in flight
  wire_cycle_t line_to_block [$];
  wire_cycle_t line_from_block [$];

  initial begin
    to_block = '0;
    to_block_valid = 1'b0;
  end

  always @(posedge clk) begin
    partner_engine engine;
    wire_cycle_t   arriving;
    wire_cycle_t   leaving;

    engine = partners[LINK];
    if (engine != null) begin
      arriving.valid = (from_block_valid === 1'b1) && !engine.ignore_rx;
      arriving.flit = from_block;
      if (engine.enabled && engine.check_outputs && !engine.ignore_rx) begin
        if ($isunknown(from_block_valid))
          error($sformatf("lnk%0d_tx_valid is unknown", LINK));
        else if (from_block_valid && $isunknown(from_block))
          error($sformatf("lnk%0d_tx_flit is unknown while valid", LINK));
      end

      line_from_block.push_back(arriving);
      while (line_from_block.size() > engine.delay_from_block + 1)
        void'(line_from_block.pop_front());
      while (line_from_block.size() < engine.delay_from_block + 1)
        line_from_block.push_front('{valid: 0, flit: '0});
      arriving = line_from_block.pop_front();

      engine.step(arriving.valid, arriving.flit, leaving.valid, leaving.flit);

      line_to_block.push_back(leaving);
      while (line_to_block.size() > engine.delay_to_block + 1)
        void'(line_to_block.pop_front());
      while (line_to_block.size() < engine.delay_to_block + 1)
        line_to_block.push_front('{valid: 0, flit: '0});
      leaving = line_to_block.pop_front();
      to_block_valid <= leaving.valid;
      to_block <= leaving.flit;
    end
  end

endmodule

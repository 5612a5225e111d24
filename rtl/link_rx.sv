// ============================================================================
// link_rx.sv : link receiver, CRC and sequence check
// ============================================================================

module link_rx
  import truckee_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                core_rst,
  input  flit_t               rx_flit,
  input  logic                rx_valid,
  input  config_link_t        config_link,
  output logic                buf_valid,
  output flit_t               buf_flit,
  output link_pkg::rx_to_tx_t rx_to_tx,
  input  link_pkg::tx_to_rx_t tx_to_rx,
  output logic [15:0]         crc_errors,
  output logic [15:0]         poisoned,
  output logic [7:0]          last_good,
  output logic                error_abort
);

  localparam logic [8:0]  RETRY_PERIOD_END = 9'd511;
  localparam logic [7:0]  POINTER_START    = 8'hFF;
  localparam logic [3:0]  GROUP_LAST       = 4'(GROUP_FLITS - 1);

  // --------------------------------------------------------------------------
  // Local resets
  // --------------------------------------------------------------------------
  // Each reset is registered here so that its tree starts at this unit. Every
  // register below takes the local copies, one cycle after the domain.
  logic link_reset;
  logic core_reset;
  logic core_reset_last;

  always_ff @(posedge clk) begin
    link_reset <= rst;
    core_reset <= core_rst;
    core_reset_last <= core_reset;
  end

  // --------------------------------------------------------------------------
  // Port register and CRC terms
  // --------------------------------------------------------------------------
  // The terms of the two parts of a flit are formed before the framing is
  // known, since the CRC field counts only in a flit that is no tail.
  flit_t       port_flit;
  logic        port_valid;
  flit_t       stage1_flit;
  logic        stage1_valid;
  logic [31:0] stage1_low_term;
  logic [31:0] stage1_high_term;
  logic        stage1_lng_ok;
  logic        stage1_single;

  always_ff @(posedge clk) begin
    port_flit <= rx_flit;
    stage1_flit <= port_flit;
    stage1_low_term <= link_pkg::crc_term({32'd0, port_flit[95:0]});
    stage1_high_term <= link_pkg::crc_term({port_flit[127:96], 96'd0});
    stage1_lng_ok <= (hdr_lng(port_flit) != 4'd0) && (hdr_lng(port_flit) <= 4'(MAX_FLITS));
    stage1_single <= (hdr_lng(port_flit) == 4'd1);
    if (link_reset) begin
      port_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      stage1_valid <= port_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Framing and open packet timeout
  // --------------------------------------------------------------------------
  logic [3:0] remaining;
  logic [5:0] packet_command;
  logic [3:0] packet_length;
  logic       packet_length_ok;
  logic       absorbing;
  logic [7:0] idle_count;
  logic [7:0] idle_next;
  logic       idle_reached;
  logic [7:0] idle_limit_less;
  logic       idle_limit_zero;
  logic [3:0] fill_left;
  logic       hunting;
  logic       seeking_clear;
  logic [3:0] remaining_next;
  logic       absorbing_next;
  logic       at_header;
  logic       at_last;

  logic       linked;
  logic       write_active;

  logic [3:0] stage1_lng;
  logic       stage1_control;
  logic [31:0] single_crc;
  logic       single_good;
  logic       single_poison;
  logic       group_flit;
  logic [3:0] group_kind_now;
  logic       group_same;
  logic       group_done;
  logic       init_good;
  logic       clear_good;
  logic       absorb_exit;
  logic       header;
  logic       frame_by_length;
  logic       stage2_paid;
  logic [1:0] free_pending;
  logic [2:0] length_above;
  logic       over;
  logic       image;
  logic       lone_found;
  logic       lone;
  logic [3:0] flit_index;
  logic [MAX_FLITS-2:0] place_bit;
  logic       exempt_valid;
  logic [MAX_FLITS-2:0] exempt_places;
  logic [23:0] exempt_key;
  logic       exempt_hit;
  logic [23:0] packet_key;
  logic       packet_exempt;
  logic       failed_open;
  logic [3:0] failed_left;
  logic [3:0] failed_place;
  logic [3:0] failed_length;
  logic [MAX_FLITS-2:0] failed_places;
  logic       crc_header;
  logic       crc_tail;
  logic [5:0] frame_command;
  logic [3:0] frame_length;
  logic       frame_length_ok;
  logic       tail;
  logic       take;
  logic       mid_packet;
  logic       timeout;
  logic       fill_start;
  logic       fill_now;
  logic       fill_tail;

  // The setting is static, copied near its use as the count before the limit
  always_ff @(posedge clk) begin
    if (link_reset) begin
      idle_limit_less <= CONFIG_LINK_RESET.rx_timeout - 8'd1;
      idle_limit_zero <= (CONFIG_LINK_RESET.rx_timeout == 8'd0);
    end else begin
      idle_limit_less <= config_link.rx_timeout - 8'd1;
      idle_limit_zero <= (config_link.rx_timeout == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // IRTRY and INIT groups
  // --------------------------------------------------------------------------
  // IRTRY and INIT count only as a group of nine flits in a row, counted over
  // every flit whatever the framing. Data can stand only at the start of
  // such a run, eight flits at most before a header, so the flit that
  // completes the count is always one that the partner sent as a group.
  logic [3:0] group_kind;
  logic [3:0] group_count;
  logic       group_near;
  logic [3:0] group_count_next;

  always_comb begin
    group_flit = stage1_single && single_good
                 && ((hdr_cmd(stage1_flit) == CMD_IRTRY) || (hdr_cmd(stage1_flit) == CMD_INIT));
    group_kind_now = {hdr_cmd(stage1_flit) == CMD_INIT, stage1_flit[TAIL_START_RETRY],
                      stage1_flit[TAIL_CLEAR_ERROR], stage1_flit[TAIL_ANSWER]};
    group_same = group_flit && (group_kind_now == group_kind);
    group_done = group_same && group_near;

    if (!group_flit || group_done)
      group_count_next = '0;
    else if (group_same)
      group_count_next = group_count + 4'd1;
    else
      group_count_next = 4'd1;
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      group_count <= '0;
      group_near <= 1'b0;
    end else if (stage1_valid) begin
      group_count <= group_count_next;
      group_near <= (group_count_next == GROUP_LAST);
    end
    if (stage1_valid && group_flit)
      group_kind <= group_kind_now;
  end

  // Until the link is up every flit is framed alone, so that an INIT group
  // is found whatever the framing of the flits around it. Only an INIT
  // group ends the absorbing of a closed packet, because a data flit of the
  // late rest may look like an INIT. An absorbed flit is framed as a header,
  // and the check gates only the take.
  always_comb begin
    stage1_lng = hdr_lng(stage1_flit);
    stage1_control = is_control(hdr_cmd(stage1_flit)) && stage1_single;
    single_crc = link_pkg::CRC_START ^ stage1_low_term;
    single_good = (single_crc == stage1_flit[TAIL_CRC_LSB +: 32]);
    single_poison = (single_crc == ~stage1_flit[TAIL_CRC_LSB +: 32]);
    init_good = group_done && group_kind_now[3];
    clear_good = group_done && !group_kind_now[3] && stage1_flit[TAIL_CLEAR_ERROR];
    absorb_exit = absorbing && init_good && (fill_left == 4'd0);
    header = at_header || seeking_clear;
    frame_by_length = stage1_lng_ok && !hunting && !seeking_clear;

    // The partner sends a header only while it holds tokens for its whole
    // length, and a token goes back only after its entry shows as free in
    // the count from the buffer. That count lags the read side, which can
    // only raise it, and it misses at most two flits ahead of this header:
    // the flit written now and a data flit in stage 2, each paid for with a
    // token. With those taken off it is never below the partner's tokens.
    // The count is unknown in a cclk reset and the cycle after, when the
    // buffer is empty anyway.
    free_pending = {1'b0, buf_valid} + {1'b0, stage2_valid && stage2_paid};
    for (int pending = 0; pending < 3; pending++)
      length_above[pending] = ({3'd0, stage1_lng} + 7'(pending)) > tx_to_rx.free_entries;
    over = header && frame_by_length && !stage1_control && length_above[free_pending] && !core_reset && !core_reset_last;

    // A flit inside a packet that on its own is a whole packet with a right
    // CRC ends the packet it is in. Places kept from a packet that failed
    // this way and then proved legal pass, so that legal data holding such
    // flits costs one replay and cannot livelock the link.
    image = stage1_single && (single_good || (single_poison && !is_control(hdr_cmd(stage1_flit))));
    lone_found = linked && !error_abort && !header && image;
    place_bit = (MAX_FLITS-1)'(1) << (failed_open ? (failed_place - 4'd1) : (flit_index - 4'd1));
    exempt_hit = exempt_valid && packet_exempt && ((exempt_places & place_bit) != '0);
    lone = lone_found && !exempt_hit;

    frame_command = packet_command;
    frame_length = packet_length;
    frame_length_ok = packet_length_ok;
    if (header) begin
      frame_command = hdr_cmd(stage1_flit);
      frame_length = frame_by_length ? stage1_lng : 4'd1;
      frame_length_ok = stage1_lng_ok;
    end else if (lone) begin
      frame_command = hdr_cmd(stage1_flit);
      frame_length_ok = 1'b1;
    end
    tail = header ? (frame_length == 4'd1) : at_last;
    take = stage1_valid && (!absorbing || absorb_exit);

    // A packet cut off for too long is closed with filler flits. The late
    // rest of it, if it comes, is absorbed so that framing holds. After a
    // failure no packet is open, since each flit is then framed alone, and a
    // flit framed by its LNG in the cycle of the failure must not start a
    // timeout that would absorb the replay.
    mid_packet = !at_header && !seeking_clear;
    timeout = mid_packet && !stage1_valid && idle_reached;
    fill_start = timeout && (linked || write_active);
    fill_now = fill_start || (fill_left != 4'd0);
    fill_tail = fill_start ? (remaining == 4'd1) : (fill_left == 4'd1);

    // The compare with the limit is registered beside the count
    if (stage1_valid || !mid_packet)
      idle_next = '0;
    else if (idle_count != 8'hFF)
      idle_next = idle_count + 8'd1;
    else
      idle_next = idle_count;

    remaining_next = remaining;
    absorbing_next = absorbing;
    if (take) begin
      if (absorb_exit)
        absorbing_next = 1'b0;
      remaining_next = header ? (frame_length - 4'd1) : (remaining - 4'd1);
    end else if (stage1_valid && absorbing) begin
      remaining_next = remaining - 4'd1;
      if (remaining == 4'd1)
        absorbing_next = 1'b0;
    end else if (timeout) begin
      if (fill_start)
        absorbing_next = 1'b1;
      else
        remaining_next = '0;
    end

    // Re-initialization drops the framing, so the late rest of an open
    // packet is taken flit by flit in INIT wait
    if (tx_to_rx.reinitialize) begin
      remaining_next = '0;
      absorbing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      remaining <= '0;
      absorbing <= 1'b0;
      at_header <= 1'b1;
      at_last <= 1'b0;
      packet_command <= '0;
      packet_length <= 4'd1;
      packet_length_ok <= 1'b0;
      flit_index <= '0;
      packet_exempt <= 1'b0;
      idle_count <= '0;
      idle_reached <= 1'b0;
      fill_left <= '0;
      hunting <= 1'b1;
    end else begin
      remaining <= remaining_next;
      absorbing <= absorbing_next;
      at_header <= (remaining_next == 4'd0) || absorbing_next;
      at_last <= (remaining_next == 4'd1);

      if (tx_to_rx.reinitialize)
        hunting <= 1'b1;
      else if (take && header && init_good)
        hunting <= 1'b0;

      if (take && header) begin
        packet_command <= frame_command;
        packet_length <= frame_length;
        packet_length_ok <= frame_length_ok;
        packet_exempt <= exempt_valid && (stage1_flit[23:0] == exempt_key);
      end
      if (take && header && !failed_open)
        packet_key <= stage1_flit[23:0];

      if (take)
        flit_index <= header ? 4'd1 : (flit_index + 4'd1);

      idle_count <= idle_next;
      if (stage1_valid || !mid_packet)
        idle_reached <= idle_limit_zero;
      else
        idle_reached <= idle_limit_zero || (idle_count >= idle_limit_less);

      if (tx_to_rx.reinitialize)
        fill_left <= '0;
      else if (fill_start)
        fill_left <= remaining - 4'd1;
      else if (fill_left != 4'd0)
        fill_left <= fill_left - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, CRC state
  // --------------------------------------------------------------------------
  flit_t       stage2_flit;
  logic        stage2_valid;
  logic        stage2_header;
  logic        stage2_tail;
  logic        stage2_filler;
  logic [5:0]  stage2_command;
  logic        stage2_length_ok;
  logic [7:0]  stage2_sequence_base;
  logic        stage2_crc_good;
  logic        stage2_crc_poison;
  logic        stage2_request;
  logic        stage2_lone;
  logic        stage2_inside;
  logic        stage2_group;
  logic        stage2_alone;
  logic        failure;
  logic        stage2_over;
  logic [31:0] crc;
  logic [31:0] crc_continued;
  logic [31:0] crc_started;
  logic [31:0] crc_next;
  logic [31:0] stage1_crc_field;
  logic [7:0]  stage1_frp;
  logic [7:0]  base_continued;
  logic [7:0]  base_single;
  logic [7:0]  base_header;

  // The framing enters only the last levels of the update. The CRC verdicts
  // and the sequence base are formed here for either framing, so stage 2
  // takes them from registers.
  // The rest of a packet failed by a flit inside it is framed alone, while
  // its CRC still runs on by its LNG to prove or clear the packet.
  always_comb begin
    crc_header = header && !failed_open;
    crc_tail = failed_open ? (failed_left == 4'd1) : tail;
    crc_continued = link_pkg::crc_advance(crc) ^ stage1_low_term;
    crc_started = link_pkg::CRC_START ^ stage1_low_term;
    crc_next = (crc_header ? crc_started : crc_continued) ^ (crc_tail ? 32'd0 : stage1_high_term);
    stage1_crc_field = stage1_flit[TAIL_CRC_LSB +: 32];

    stage1_frp = stage1_flit[TAIL_FRP_LSB +: 8];
    base_continued = stage1_frp - {4'd0, packet_length};
    base_single = stage1_frp - 8'd1;
    base_header = stage1_frp - {4'd0, stage1_lng};
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= take || fill_now;

    if (fill_now) begin
      stage2_flit <= '0;
      stage2_header <= 1'b0;
      stage2_tail <= fill_tail;
      stage2_filler <= 1'b1;
      stage2_command <= packet_command;
      stage2_length_ok <= packet_length_ok;
      stage2_request <= 1'b0;
      stage2_lone <= 1'b0;
      stage2_inside <= 1'b0;
      stage2_group <= 1'b0;
      stage2_alone <= 1'b0;
      stage2_over <= 1'b0;
      stage2_paid <= 1'b1;
    end else begin
      stage2_flit <= stage1_flit;
      stage2_header <= header || lone;
      stage2_tail <= tail || lone;
      stage2_filler <= 1'b0;
      stage2_command <= frame_command;
      stage2_length_ok <= frame_length_ok;
      stage2_request <= header && init_good && !stage1_flit[TAIL_CLEAR_ERROR] && !failed_open;
      stage2_lone <= lone;
      stage2_inside <= failed_open;
      stage2_group <= group_done;
      // The flit behind a failure is framed in the failure's cycle, before
      // the framing turns to single flits, and is not acted on either
      stage2_alone <= (header && (hunting || seeking_clear)) || failure;
      stage2_over <= over;
      stage2_paid <= !((header || lone) && is_control(hdr_cmd(stage1_flit))
                       && (stage1_single || !frame_by_length));
    end

    // Expected FRP less the length gives the last good pointer to match
    // A found packet fails and is not acted on, so its verdicts and base are
    // never read and lone, which comes late, stays off these selects
    if (!header)
      stage2_sequence_base <= base_continued;
    else if (frame_by_length)
      stage2_sequence_base <= base_header;
    else
      stage2_sequence_base <= base_single;

    if (header) begin
      stage2_crc_good <= single_good;
      stage2_crc_poison <= single_poison;
    end else begin
      stage2_crc_good <= (crc_continued == stage1_crc_field);
      stage2_crc_poison <= (crc_continued == ~stage1_crc_field);
    end

    if (take && !fill_now)
      crc <= crc_next;
  end

  // --------------------------------------------------------------------------
  // Packet checks
  // --------------------------------------------------------------------------
  logic        data_packet;
  logic        sequenced;
  logic        crc_good;
  logic        crc_poison;
  logic        packet_end;
  logic        acted_end;
  logic        packet_good;
  logic        control_good;
  logic        normal;
  logic        init_seen;
  logic        request_seen;
  logic        link_up;
  logic        link_restart;
  logic        partner_heard;
  logic        init_hold;
  logic        sequenced_accept;
  logic        control_accept;
  logic        poisoned_accept;
  logic        clear_seen;
  logic        start_seen;
  logic        poll_seen;
  logic        total_seen;
  logic [6:0]  total_delta;
  logic [6:0]  total_last;
  logic        retry_repeat;
  logic [8:0]  retry_timer;
  logic        request_left;

  always_comb begin
    // Every control packet is one flit long, so a longer one is data whatever
    // its command says. A header longer than the free entries stays data.
    data_packet = !is_control(stage2_command) || !(stage2_header && stage2_tail) || stage2_over;
    sequenced = data_packet;
    crc_good = stage2_crc_good;
    crc_poison = stage2_crc_poison;
    packet_end = stage2_valid && (stage2_tail || stage2_over);
    acted_end = packet_end && !stage2_lone && !stage2_inside;

    // A flit that ended the packet it was in, and a header longer than the
    // free entries, fail as packets of one flit
    packet_good = !stage2_filler && stage2_length_ok && (crc_good || crc_poison)
                  && (!sequenced || (stage2_sequence_base == last_good))
                  && !stage2_lone && !stage2_over;
    control_good = !stage2_filler && stage2_length_ok && crc_good;
    normal = linked && !error_abort;

    // An INIT with CLEAR_ERROR answers a request. An answer counts only in
    // INIT wait, and a request resets a running link unless it repeats one
    // already answered. IRTRY and INIT count only as groups, and PRET, TRET
    // and the fields of any other packet only when framed by a header.
    init_seen = acted_end && control_good && !data_packet && (stage2_command == CMD_INIT) && stage2_group;
    request_seen = init_seen && !stage2_flit[TAIL_CLEAR_ERROR];
    link_up = init_seen && stage2_flit[TAIL_CLEAR_ERROR] && !linked;
    link_restart = request_seen && linked && !init_hold;
    partner_heard = acted_end && !stage2_filler && stage2_length_ok && (!stage2_alone || stage2_group)
                    && (data_packet ? (crc_good || crc_poison) : (crc_good && (stage2_command != CMD_INIT)));
    sequenced_accept = packet_end && normal && packet_good && sequenced;
    control_accept = acted_end && linked && control_good && !data_packet
                     && ((((stage2_command == CMD_PRET) || (stage2_command == CMD_TRET)) && !stage2_alone)
                         || ((stage2_command == CMD_IRTRY) && stage2_group));
    failure = packet_end && normal && !packet_good;
    poisoned_accept = packet_end && normal && packet_good && crc_poison;
    clear_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_CLEAR_ERROR];
    start_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_START_RETRY];
    poll_seen = control_accept && (stage2_command == CMD_IRTRY) && !stage2_flit[TAIL_START_RETRY]
                && !stage2_flit[TAIL_CLEAR_ERROR] && !stage2_flit[TAIL_ANSWER];

    // RTC is a running total of the tokens returned, so a total skipped while
    // flits are framed alone is carried by the next one. A packet found
    // inside an open one is not acted on at all, its RTC and RRP included.
    total_seen = acted_end && linked && !stage2_filler && stage2_length_ok
                 && (data_packet ? ((crc_good || crc_poison) && !stage2_alone) : control_accept)
                 && !(stage2_over && (hdr_lng(stage2_flit) != 4'd1));
    total_delta = stage2_flit[TAIL_RTC_LSB +: 7] - total_last;
    retry_repeat = error_abort && (retry_timer == RETRY_PERIOD_END);
  end

  // --------------------------------------------------------------------------
  // Request buffer write, registered
  // --------------------------------------------------------------------------
  logic       single_failed;
  logic       write_header;
  logic       write_now;
  logic       discard_now;
  logic       poison_mark;
  flit_t      write_flit;
  logic [3:0] write_left;
  logic       close_start;
  logic [3:0] close_left;
  logic       writes_pending;

  // A one-flit packet has its verdict in time and is written only when good,
  // because a flit error may have turned a control command into a data one.
  // A failed one is not counted as dropped either, since it takes no entry.
  always_comb begin
    single_failed = stage2_header && (stage2_tail || stage2_over) && !packet_good;
    write_header = linked && !error_abort && !core_reset && data_packet && stage2_length_ok && !stage2_over
                   && (!stage2_tail || packet_good);
    write_now = stage2_valid && !core_reset && (stage2_header ? write_header : (write_active && linked));
    discard_now = stage2_valid && linked && data_packet && stage2_length_ok && !write_now && !single_failed;

    // The CRC field is not kept inside the block, all ones marks poison
    poison_mark = stage2_filler || !packet_good || crc_poison || !linked;
    write_flit = stage2_flit;
    if (stage2_tail)
      write_flit[TAIL_CRC_LSB +: 32] = poison_mark ? CRC_POISON_MARK : '0;
  end

  // A packet left open by a re-initialization, or ended by a flit that is a
  // packet of its own, is closed at the buffer with filler flits of zeros and
  // a poisoned tail, while the checks go on with the flits that arrive. The
  // failed packet's verdict waits for its last filler.
  logic lone_failure;
  logic close_failed;

  always_comb begin
    lone_failure = stage2_valid && stage2_lone && normal;
    close_start = write_active && (!linked || lone_failure);
  end

  always_ff @(posedge clk) begin
    if (close_left != 4'd0) begin
      buf_flit <= '0;
      buf_flit[TAIL_CRC_LSB +: 32] <= (close_left == 4'd1) ? CRC_POISON_MARK : '0;
    end else begin
      buf_flit <= write_flit;
    end
    if (link_reset)
      buf_valid <= 1'b0;
    else
      buf_valid <= write_now || (close_left != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (link_reset || core_reset)
      write_active <= 1'b0;
    else if (close_start)
      write_active <= 1'b0;
    else if (stage2_valid)
      write_active <= stage2_header ? (write_header && !stage2_tail) : (write_active && !stage2_tail);

    if (write_now)
      write_left <= stage2_header ? (hdr_lng(stage2_flit) - 4'd1) : (write_left - 4'd1);

    if (link_reset || core_reset)
      close_left <= '0;
    else if (close_start)
      close_left <= write_left;
    else if (close_left != 4'd0)
      close_left <= close_left - 4'd1;
    if (close_start)
      close_failed <= lone_failure;

    // The first INIT of an exchange counts the free entries only once every
    // write before it has reached the buffer's count
    if (link_reset)
      writes_pending <= 1'b0;
    else
      writes_pending <= write_active || (close_left != 4'd0) || write_now || buf_valid;
  end

  // --------------------------------------------------------------------------
  // Link state and error abort
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize) begin
      linked <= 1'b0;
      error_abort <= 1'b0;
      last_good <= POINTER_START;
      retry_timer <= '0;
      request_left <= 1'b0;
      total_last <= '0;
    end else if (link_up || link_restart) begin
      linked <= 1'b1;
      error_abort <= 1'b0;
      last_good <= POINTER_START;
      retry_timer <= '0;
      request_left <= 1'b0;
      total_last <= '0;
    end else begin
      if (sequenced_accept)
        last_good <= stage2_flit[TAIL_FRP_LSB +: 8];
      if (total_seen)
        total_last <= stage2_flit[TAIL_RTC_LSB +: 7];

      // The repeat period counts from the request that left, and stands
      // while the first request waits for the failed packet's entries
      if (failure) begin
        error_abort <= 1'b1;
        retry_timer <= '0;
        request_left <= 1'b0;
      end else begin
        if (clear_seen)
          error_abort <= 1'b0;
        if (tx_to_rx.retry_sent) begin
          retry_timer <= '0;
          request_left <= 1'b1;
        end else if (error_abort && request_left) begin
          retry_timer <= retry_timer + 9'd1;
        end
      end
    end
  end

  // A failed packet leaves the framing in doubt, since its LNG may be wrong,
  // so from the cycle after the failure every flit is framed alone until a
  // group of IRTRY with CLEAR_ERROR is found. Framing by LNG could otherwise
  // swallow that group in every replay.
  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize || link_up || link_restart)
      seeking_clear <= 1'b0;
    else if (take && header && clear_good && !failed_open)
      seeking_clear <= 1'b0;
    else if (failure || (take && lone))
      seeking_clear <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Rest of a packet failed by a flit inside it
  // --------------------------------------------------------------------------
  // The rest is taken by the failed packet's LNG and none of it is acted on,
  // because in legal data it is data. At its last flit the CRC and FRP tell
  // a legal packet from one whose LNG an error raised, and only a legal one
  // leaves its places to pass. The base is the last good pointer, so the
  // places hold only while that pointer stands.
  logic                 failed_start;
  logic                 failed_end;
  logic [3:0]           failed_length_now;
  logic [MAX_FLITS-2:0] failed_places_now;
  logic                 checked_valid;
  logic                 checked_crc;
  logic                 checked_base;

  always_comb begin
    failed_start = take && lone && !failure;
    failed_end = (failed_start && at_last) || (take && failed_open && (failed_left == 4'd1));
    failed_length_now = failed_open ? failed_length : packet_length;
    failed_places_now = (failed_open ? failed_places : '0) | (image ? place_bit : '0);
  end

  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize || link_up || link_restart)
      failed_open <= 1'b0;
    else if (failed_start)
      failed_open <= !at_last;
    else if (failed_end)
      failed_open <= 1'b0;

    if (failed_start) begin
      failed_left <= remaining - 4'd1;
      failed_place <= flit_index + 4'd1;
      failed_length <= packet_length;
      failed_places <= place_bit;
    end else if (take && failed_open) begin
      failed_left <= failed_left - 4'd1;
      failed_place <= failed_place + 4'd1;
      failed_places <= failed_places_now;
    end
  end

  // The places and the header fields that name the packet (CMD, LNG, TAG,
  // SLID and CUB) are taken at the last flit, and count once the registered
  // verdict holds. Only the replay of that packet passes them, so a control
  // packet whose LNG an error raises ahead of the replay cannot.
  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize || link_up || link_restart)
      checked_valid <= 1'b0;
    else
      checked_valid <= failed_end;
    checked_crc <= (crc_continued == stage1_crc_field) || (crc_continued == ~stage1_crc_field);
    checked_base <= (stage1_frp - {4'd0, failed_length_now}) == last_good;

    if (link_reset || tx_to_rx.reinitialize || link_up || link_restart || sequenced_accept || failed_end)
      exempt_valid <= 1'b0;
    else if (checked_valid)
      exempt_valid <= checked_crc && checked_base;
    if (failed_end) begin
      exempt_places <= failed_places_now;
      exempt_key <= packet_key;
    end
  end

  // An end that answered a request, or left INIT wait on an answer, sends
  // neither data nor a replay until the partner shows that it has left
  // INIT wait too
  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize)
      init_hold <= 1'b0;
    else if (request_seen || link_up)
      init_hold <= 1'b1;
    else if (partner_heard)
      init_hold <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Counters, saturating
  // --------------------------------------------------------------------------
  // Each count is kept in bytes. The upper byte steps, and the count stops,
  // on flags set a step ahead, so no carry or compare spans 16 bits.
  localparam int COUNTERS = 2;

  logic [COUNTERS-1:0]      count_step;
  logic [COUNTERS-1:0][7:0] count_low;
  logic [COUNTERS-1:0][7:0] count_high;
  logic [COUNTERS-1:0]      count_low_full;
  logic [COUNTERS-1:0]      count_full;
  logic [COUNTERS-1:0][7:0] low_next;
  logic [COUNTERS-1:0][7:0] high_next;
  logic [COUNTERS-1:0]      low_full_next;
  logic [COUNTERS-1:0]      full_next;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_next[i] = count_low[i];
      high_next[i] = count_high[i];
      low_full_next[i] = count_low_full[i];
      full_next[i] = count_full[i];
      if (count_step[i] && !count_full[i]) begin
        low_next[i] = count_low[i] + 8'd1;
        low_full_next[i] = (count_low[i] == 8'hFE);
        if (count_low_full[i])
          high_next[i] = count_high[i] + 8'd1;
        full_next[i] = (count_low[i] == 8'hFE) && (count_high[i] == 8'hFF);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      count_step <= '0;
      count_low <= '0;
      count_high <= '0;
      count_low_full <= '0;
      count_full <= '0;
    end else begin
      count_step <= {poisoned_accept, failure && !stage2_filler};
      count_low <= low_next;
      count_high <= high_next;
      count_low_full <= low_full_next;
      count_full <= full_next;
    end
  end

  assign crc_errors = {count_high[0], count_low[0]};
  assign poisoned = {count_high[1], count_low[1]};

  // --------------------------------------------------------------------------
  // To the transmitter
  // --------------------------------------------------------------------------
  logic       ack_valid;
  logic       retry_received;
  logic       poll_received;
  logic [7:0] rrp;
  logic       tokens_valid;
  logic       init_request;
  logic       init_restart;
  logic       init_answer;
  logic [6:0] rtc;
  logic       packet_accepted;
  logic       packet_failed;
  logic       entry_dropped;
  logic       retry_pulse;

  // A data flit that the receiver does not write while running counts as
  // written and freed at once, so that a good packet cut by a cclk reset
  // still returns its tokens. Flits discarded in error abort count as none.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack_valid <= 1'b0;
      retry_received <= 1'b0;
      poll_received <= 1'b0;
      tokens_valid <= 1'b0;
      init_request <= 1'b0;
      init_restart <= 1'b0;
      init_answer <= 1'b0;
      packet_accepted <= 1'b0;
      packet_failed <= 1'b0;
      entry_dropped <= 1'b0;
      retry_pulse <= 1'b0;
    end else begin
      ack_valid <= sequenced_accept || control_accept;
      retry_received <= start_seen;
      poll_received <= poll_seen;
      tokens_valid <= total_seen && (total_delta != 7'd0);
      init_request <= request_seen;
      init_restart <= link_restart;
      init_answer <= link_up;
      packet_accepted <= sequenced_accept;
      packet_failed <= (failure && !close_start) || (close_failed && (close_left == 4'd1));
      entry_dropped <= discard_now && !error_abort;
      retry_pulse <= retry_repeat;
    end
    rrp <= stage2_flit[TAIL_RRP_LSB +: 8];
    if (!data_packet && (stage2_command == CMD_INIT))
      rtc <= stage2_flit[TAIL_RTC_LSB +: 7];
    else
      rtc <= total_delta;
  end

  assign rx_to_tx.ack_valid = ack_valid;
  assign rx_to_tx.retry_received = retry_received;
  assign rx_to_tx.poll_received = poll_received;
  assign rx_to_tx.rrp = rrp;
  assign rx_to_tx.tokens_valid = tokens_valid;
  assign rx_to_tx.init_request = init_request;
  assign rx_to_tx.init_restart = init_restart;
  assign rx_to_tx.init_answer = init_answer;
  // An INIT request holds back data from the cycle that it is checked, a
  // cycle before the flag, so that no data packet is granted after a
  // request that resets the link state
  assign rx_to_tx.init_hold = init_hold || (stage2_valid && stage2_request);
  assign rx_to_tx.rtc = rtc;
  assign rx_to_tx.packet_good = packet_accepted;
  assign rx_to_tx.packet_failed = packet_failed;
  assign rx_to_tx.entry_dropped = entry_dropped;
  assign rx_to_tx.retry_repeat = retry_pulse;
  assign rx_to_tx.error_abort = error_abort;
  assign rx_to_tx.writing = writes_pending;
  assign rx_to_tx.last_good = last_good;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!link_reset) begin
      assert (!(fill_now && take))
        else $error("link %0d: filler and received flit in one cycle", LINK);
      assert (!(write_now && (close_left != 4'd0)))
        else $error("link %0d: received flit written while a packet is closed", LINK);
    end
  end

endmodule

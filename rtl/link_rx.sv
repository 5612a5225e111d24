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

  // --------------------------------------------------------------------------
  // Local resets
  // --------------------------------------------------------------------------
  // Each reset is registered here so that its tree starts at this unit. Every
  // register below takes the local copies, one cycle after the domain.
  logic link_reset;
  logic core_reset;

  always_ff @(posedge clk) begin
    link_reset <= rst;
    core_reset <= core_rst;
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

  always_ff @(posedge clk) begin
    port_flit <= rx_flit;
    stage1_flit <= port_flit;
    stage1_low_term <= link_pkg::crc_term({32'd0, port_flit[95:0]});
    stage1_high_term <= link_pkg::crc_term({port_flit[127:96], 96'd0});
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
  logic [3:0] remaining_next;
  logic       absorbing_next;
  logic       at_header;
  logic       at_last;

  logic       linked;
  logic       write_active;

  logic [3:0] stage1_lng;
  logic       stage1_lng_ok;
  logic       init_good;
  logic       absorb_exit;
  logic       header;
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

  // Until the link is up every flit is framed alone, so that an INIT is found
  // whatever the framing of the flits around it. Only a whole INIT with a
  // good CRC ends the absorbing of a closed packet, because a data flit of
  // the late rest may look like one. An absorbed flit is framed as a header,
  // and the check gates only the take.
  always_comb begin
    stage1_lng = hdr_lng(stage1_flit);
    stage1_lng_ok = (stage1_lng != 4'd0) && (stage1_lng <= 4'(MAX_FLITS));
    init_good = (hdr_cmd(stage1_flit) == CMD_INIT) && (stage1_lng == 4'd1)
                && ((link_pkg::CRC_START ^ stage1_low_term) == stage1_flit[TAIL_CRC_LSB +: 32]);
    absorb_exit = absorbing && init_good && (fill_left == 4'd0);
    header = at_header;
    frame_command = packet_command;
    frame_length = packet_length;
    frame_length_ok = packet_length_ok;
    if (header) begin
      frame_command = hdr_cmd(stage1_flit);
      frame_length = (stage1_lng_ok && !hunting) ? stage1_lng : 4'd1;
      frame_length_ok = stage1_lng_ok;
    end
    tail = header ? (frame_length == 4'd1) : at_last;
    take = stage1_valid && (!absorbing || absorb_exit);

    // A packet cut off for too long is closed with filler flits. The late
    // rest of it, if it comes, is absorbed so that framing holds.
    mid_packet = !at_header;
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
      idle_count <= '0;
      idle_reached <= 1'b0;
      fill_left <= '0;
      hunting <= 1'b1;
    end else begin
      remaining <= remaining_next;
      absorbing <= absorbing_next;
      at_header <= (remaining_next == 4'd0) || absorbing_next;
      at_last <= (remaining_next == 4'd1);

      // The packet in progress keeps its framing when hunting starts
      if (tx_to_rx.reinitialize)
        hunting <= 1'b1;
      else if (take && header && init_good)
        hunting <= 1'b0;

      if (take && header) begin
        packet_command <= frame_command;
        packet_length <= frame_length;
        packet_length_ok <= frame_length_ok;
      end

      idle_count <= idle_next;
      if (stage1_valid || !mid_packet)
        idle_reached <= idle_limit_zero;
      else
        idle_reached <= idle_limit_zero || (idle_count >= idle_limit_less);

      if (fill_start)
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
  always_comb begin
    crc_continued = link_pkg::crc_advance(crc) ^ stage1_low_term;
    crc_started = link_pkg::CRC_START ^ stage1_low_term;
    crc_next = (header ? crc_started : crc_continued) ^ (tail ? 32'd0 : stage1_high_term);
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
    end else begin
      stage2_flit <= stage1_flit;
      stage2_header <= header;
      stage2_tail <= tail;
      stage2_filler <= 1'b0;
      stage2_command <= frame_command;
      stage2_length_ok <= frame_length_ok;
    end

    // Expected FRP less the length gives the last good pointer to match
    if (!header)
      stage2_sequence_base <= base_continued;
    else if (stage1_lng_ok && !hunting)
      stage2_sequence_base <= base_header;
    else
      stage2_sequence_base <= base_single;

    if (header) begin
      stage2_crc_good <= (crc_started == stage1_crc_field);
      stage2_crc_poison <= (crc_started == ~stage1_crc_field);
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
  logic        failure;
  logic        poisoned_accept;
  logic        clear_seen;
  logic        start_seen;
  logic        total_seen;
  logic [6:0]  total_delta;
  logic [6:0]  total_last;
  logic        retry_repeat;
  logic [8:0]  retry_timer;

  always_comb begin
    // Every control packet is one flit long, so a longer one is data whatever
    // its command says
    data_packet = !is_control(stage2_command) || !(stage2_header && stage2_tail);
    sequenced = data_packet;
    crc_good = stage2_crc_good;
    crc_poison = stage2_crc_poison;
    packet_end = stage2_valid && stage2_tail;

    packet_good = !stage2_filler && stage2_length_ok && (crc_good || crc_poison)
                  && (!sequenced || (stage2_sequence_base == last_good));
    control_good = !stage2_filler && stage2_length_ok && crc_good;
    normal = linked && !error_abort;

    // An INIT with CLEAR_ERROR answers a request. An answer counts only in
    // INIT wait, and a request resets a running link unless it repeats one
    // already answered.
    init_seen = packet_end && control_good && !data_packet && (stage2_command == CMD_INIT);
    request_seen = init_seen && !stage2_flit[TAIL_CLEAR_ERROR];
    link_up = init_seen && stage2_flit[TAIL_CLEAR_ERROR] && !linked;
    link_restart = request_seen && linked && !init_hold;
    partner_heard = packet_end && !stage2_filler && stage2_length_ok
                    && (data_packet ? (crc_good || crc_poison) : (crc_good && (stage2_command != CMD_INIT)));
    sequenced_accept = packet_end && normal && packet_good && sequenced;
    control_accept = packet_end && linked && control_good && !data_packet
                     && ((stage2_command == CMD_PRET) || (stage2_command == CMD_TRET)
                         || (stage2_command == CMD_IRTRY));
    failure = packet_end && normal && !packet_good;
    poisoned_accept = packet_end && normal && packet_good && crc_poison;
    clear_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_CLEAR_ERROR];
    start_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_START_RETRY];

    // RTC is a running total of the tokens returned, so it is taken from every
    // packet whose CRC holds, even one discarded in error abort, and a lost
    // packet loses nothing
    total_seen = packet_end && linked && !stage2_filler && stage2_length_ok
                 && (data_packet ? (crc_good || crc_poison) : control_accept);
    total_delta = stage2_flit[TAIL_RTC_LSB +: 7] - total_last;
    retry_repeat = error_abort && (retry_timer == RETRY_PERIOD_END);
  end

  // --------------------------------------------------------------------------
  // Request buffer write, registered
  // --------------------------------------------------------------------------
  logic  write_header;
  logic  write_now;
  logic  discard_now;
  logic  poison_mark;
  flit_t write_flit;

  // A one-flit packet has its verdict in time and is written only when good,
  // because a flit error may have turned a control command into a data one.
  always_comb begin
    write_header = linked && !error_abort && !core_reset && data_packet && stage2_length_ok
                   && (!stage2_tail || packet_good);
    write_now = stage2_valid && !core_reset && (stage2_header ? write_header : write_active);
    discard_now = stage2_valid && linked && data_packet && stage2_length_ok && !write_now;

    // The CRC field is not kept inside the block, all ones marks poison
    poison_mark = stage2_filler || !packet_good || crc_poison || !linked;
    write_flit = stage2_flit;
    if (stage2_tail)
      write_flit[TAIL_CRC_LSB +: 32] = poison_mark ? CRC_POISON_MARK : '0;
  end

  always_ff @(posedge clk) begin
    buf_flit <= write_flit;
    if (link_reset)
      buf_valid <= 1'b0;
    else
      buf_valid <= write_now;
  end

  always_ff @(posedge clk) begin
    if (link_reset || core_reset)
      write_active <= 1'b0;
    else if (stage2_valid)
      write_active <= stage2_header ? (write_header && !stage2_tail) : (write_active && !stage2_tail);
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
      total_last <= '0;
    end else if (link_up || link_restart) begin
      linked <= 1'b1;
      error_abort <= 1'b0;
      last_good <= POINTER_START;
      retry_timer <= '0;
      total_last <= '0;
    end else begin
      if (sequenced_accept)
        last_good <= stage2_flit[TAIL_FRP_LSB +: 8];
      if (total_seen)
        total_last <= stage2_flit[TAIL_RTC_LSB +: 7];

      // The repeat period counts from the request that left
      if (failure) begin
        error_abort <= 1'b1;
        retry_timer <= '0;
      end else begin
        if (clear_seen)
          error_abort <= 1'b0;
        if (tx_to_rx.retry_sent)
          retry_timer <= '0;
        else if (error_abort)
          retry_timer <= retry_timer + 9'd1;
      end
    end
  end

  // The end that answered a request sends neither data nor a replay until
  // the partner shows that it has left INIT wait
  always_ff @(posedge clk) begin
    if (link_reset || tx_to_rx.reinitialize)
      init_hold <= 1'b0;
    else if (request_seen)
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
      tokens_valid <= total_seen && (total_delta != 7'd0);
      init_request <= request_seen;
      init_restart <= link_restart;
      init_answer <= link_up;
      packet_accepted <= sequenced_accept;
      packet_failed <= failure;
      entry_dropped <= discard_now && !error_abort;
      retry_pulse <= retry_repeat;
    end
    rrp <= stage2_flit[TAIL_RRP_LSB +: 8];
    if (stage2_command == CMD_INIT)
      rtc <= stage2_flit[TAIL_RTC_LSB +: 7];
    else
      rtc <= total_delta;
  end

  assign rx_to_tx.ack_valid = ack_valid;
  assign rx_to_tx.retry_received = retry_received;
  assign rx_to_tx.rrp = rrp;
  assign rx_to_tx.tokens_valid = tokens_valid;
  assign rx_to_tx.init_request = init_request;
  assign rx_to_tx.init_restart = init_restart;
  assign rx_to_tx.init_answer = init_answer;
  assign rx_to_tx.init_hold = init_hold;
  assign rx_to_tx.rtc = rtc;
  assign rx_to_tx.packet_good = packet_accepted;
  assign rx_to_tx.packet_failed = packet_failed;
  assign rx_to_tx.entry_dropped = entry_dropped;
  assign rx_to_tx.retry_repeat = retry_pulse;
  assign rx_to_tx.error_abort = error_abort;
  assign rx_to_tx.last_good = last_good;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!link_reset)
      assert (!(fill_now && take))
        else $error("link %0d: filler and received flit in one cycle", LINK);
  end

endmodule

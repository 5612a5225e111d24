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
  // Port register
  // --------------------------------------------------------------------------
  flit_t port_flit;
  logic  port_valid;

  always_ff @(posedge clk) begin
    port_flit <= rx_flit;
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= rx_valid;
  end

  // --------------------------------------------------------------------------
  // Framing, open packet timeout and CRC term
  // --------------------------------------------------------------------------
  logic [3:0] remaining;
  logic [5:0] packet_command;
  logic [3:0] packet_length;
  logic       packet_length_ok;
  logic       absorbing;
  logic [7:0] idle_count;
  logic [7:0] idle_limit;
  logic [3:0] fill_left;
  logic       hunting;
  logic       hunt_restart;

  logic       linked;
  logic       write_active;

  logic       port_header;
  logic [3:0] port_lng;
  logic       port_lng_ok;
  logic       init_like;
  logic       absorb_exit;
  logic [5:0] frame_command;
  logic [3:0] frame_length;
  logic       frame_length_ok;
  logic       port_tail;
  logic       port_take;
  logic       mid_packet;
  logic       timeout;
  logic       fill_start;
  logic       fill_now;
  logic       fill_tail;

  // The setting is static, copied near its use
  always_ff @(posedge clk) begin
    if (rst)
      idle_limit <= CONFIG_LINK_RESET.rx_timeout;
    else
      idle_limit <= config_link.rx_timeout;
  end

  // Until the link is up every flit is framed alone, so that an INIT is found
  // whatever the framing of the flits around it. A flit that looks like an
  // INIT also ends the absorbing of a closed packet.
  always_comb begin
    port_lng = hdr_lng(port_flit);
    port_lng_ok = (port_lng != 4'd0) && (port_lng <= 4'(MAX_FLITS));
    init_like = (hdr_cmd(port_flit) == CMD_INIT) && (port_lng == 4'd1);
    absorb_exit = absorbing && init_like && (fill_left == 4'd0);
    port_header = (remaining == 4'd0) || absorb_exit;
    frame_command = packet_command;
    frame_length = packet_length;
    frame_length_ok = packet_length_ok;
    if (port_header) begin
      frame_command = hdr_cmd(port_flit);
      frame_length = (port_lng_ok && !hunting) ? port_lng : 4'd1;
      frame_length_ok = port_lng_ok;
    end
    port_tail = port_header ? (frame_length == 4'd1) : (remaining == 4'd1);
    port_take = port_valid && (!absorbing || absorb_exit);

    // A packet cut off for too long is closed with filler flits. The late
    // rest of it, if it comes, is absorbed so that framing holds.
    mid_packet = (remaining != 4'd0) && !absorbing;
    timeout = mid_packet && !port_valid && (idle_count >= idle_limit);
    fill_start = timeout && (linked || write_active);
    fill_now = fill_start || (fill_left != 4'd0);
    fill_tail = fill_start ? (remaining == 4'd1) : (fill_left == 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      packet_command <= '0;
      packet_length <= 4'd1;
      packet_length_ok <= 1'b0;
      absorbing <= 1'b0;
      idle_count <= '0;
      fill_left <= '0;
      hunting <= 1'b1;
    end else if (hunt_restart) begin
      remaining <= '0;
      absorbing <= 1'b0;
      idle_count <= '0;
      hunting <= 1'b1;
    end else begin
      // The packet in progress keeps its framing when hunting starts
      if (tx_to_rx.reinitialize)
        hunting <= 1'b1;
      else if (port_take && port_header && init_like)
        hunting <= 1'b0;

      if (port_take) begin
        if (absorb_exit)
          absorbing <= 1'b0;
        if (port_header) begin
          packet_command <= frame_command;
          packet_length <= frame_length;
          packet_length_ok <= frame_length_ok;
          remaining <= frame_length - 4'd1;
        end else
          remaining <= remaining - 4'd1;
      end else if (port_valid && absorbing) begin
        remaining <= remaining - 4'd1;
        if (remaining == 4'd1)
          absorbing <= 1'b0;
      end else if (timeout) begin
        if (fill_start)
          absorbing <= 1'b1;
        else
          remaining <= '0;
      end

      if (port_valid || !mid_packet)
        idle_count <= '0;
      else if (idle_count != 8'hFF)
        idle_count <= idle_count + 8'd1;

      if (fill_start)
        fill_left <= remaining - 4'd1;
      else if (fill_left != 4'd0)
        fill_left <= fill_left - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, flit term
  // --------------------------------------------------------------------------
  flit_t       stage1_flit;
  logic        stage1_valid;
  logic        stage1_header;
  logic        stage1_tail;
  logic        stage1_filler;
  logic [5:0]  stage1_command;
  logic        stage1_length_ok;
  logic [3:0]  stage1_length;
  logic [31:0] stage1_term;
  logic        stage1_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_candidate <= 1'b0;
    end else begin
      stage1_valid <= port_take || fill_now;
      stage1_candidate <= port_take && port_header && hunting && init_like && !fill_now;
    end

    if (fill_now) begin
      stage1_flit <= '0;
      stage1_header <= 1'b0;
      stage1_tail <= fill_tail;
      stage1_filler <= 1'b1;
      stage1_command <= packet_command;
      stage1_length_ok <= packet_length_ok;
    end else begin
      stage1_flit <= port_flit;
      stage1_header <= port_header;
      stage1_tail <= port_tail;
      stage1_filler <= 1'b0;
      stage1_command <= frame_command;
      stage1_length_ok <= frame_length_ok;
    end

    // The CRC field of a tail counts as zero, so its term is left out there
    stage1_length <= frame_length;
    stage1_term <= link_pkg::crc_term({32'd0, port_flit[95:0]})
                   ^ (port_tail ? 32'd0 : link_pkg::crc_term({port_flit[127:96], 96'd0}));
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
  logic        stage2_candidate;
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_candidate <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_candidate <= stage1_candidate;
    end

    stage2_flit <= stage1_flit;
    stage2_header <= stage1_header;
    stage2_tail <= stage1_tail;
    stage2_filler <= stage1_filler;
    stage2_command <= stage1_command;
    stage2_length_ok <= stage1_length_ok;

    // Expected FRP less the length gives the last good pointer to match
    stage2_sequence_base <= stage1_flit[TAIL_FRP_LSB +: 8] - {4'd0, stage1_length};

    if (stage1_valid && !stage1_filler)
      crc <= (stage1_header ? link_pkg::CRC_START : link_pkg::crc_advance(crc)) ^ stage1_term;
  end

  // --------------------------------------------------------------------------
  // Packet checks
  // --------------------------------------------------------------------------
  logic [31:0] crc_field;
  logic        data_packet;
  logic        sequenced;
  logic        crc_good;
  logic        crc_poison;
  logic        packet_end;
  logic        packet_good;
  logic        control_good;
  logic        normal;
  logic        init_seen;
  logic        sequenced_accept;
  logic        control_accept;
  logic        failure;
  logic        poisoned_accept;
  logic        clear_seen;
  logic        start_seen;
  logic        pret_seen;
  logic [6:0]  pret_delta;
  logic [6:0]  pret_tokens;
  logic        retry_request;
  logic [8:0]  retry_timer;

  always_comb begin
    crc_field = stage2_flit[TAIL_CRC_LSB +: 32];

    // Every control packet is one flit long, so a longer one is data whatever
    // its command says
    data_packet = !is_control(stage2_command) || !(stage2_header && stage2_tail);
    sequenced = is_sequenced(stage2_command);
    crc_good = (crc == crc_field);
    crc_poison = (~crc == crc_field);
    packet_end = stage2_valid && stage2_tail;

    packet_good = !stage2_filler && stage2_length_ok && (crc_good || crc_poison)
                  && (!sequenced || (stage2_sequence_base == last_good));
    control_good = !stage2_filler && stage2_length_ok && crc_good;
    normal = linked && !error_abort;

    init_seen = packet_end && control_good && (stage2_command == CMD_INIT);
    sequenced_accept = packet_end && normal && packet_good && sequenced;
    control_accept = packet_end && linked && control_good
                     && ((stage2_command == CMD_PRET) || (stage2_command == CMD_IRTRY));
    failure = packet_end && normal && !packet_good;
    poisoned_accept = packet_end && normal && packet_good && crc_poison;
    clear_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_CLEAR_ERROR];
    start_seen = control_accept && (stage2_command == CMD_IRTRY) && stage2_flit[TAIL_START_RETRY];

    // RTC of a PRET is a running total of tokens returned that way
    pret_seen = control_accept && (stage2_command == CMD_PRET);
    pret_delta = stage2_flit[TAIL_RTC_LSB +: 7] - pret_tokens;
    retry_request = failure || (error_abort && (retry_timer == RETRY_PERIOD_END));

    // The flit taken for an INIT was not one, so framing starts over
    hunt_restart = stage2_valid && stage2_candidate && !linked && !init_seen;
  end

  // --------------------------------------------------------------------------
  // Request buffer write
  // --------------------------------------------------------------------------
  logic write_header;
  logic write_now;
  logic discard_now;
  logic poison_mark;

  // A one-flit packet has its verdict in time and is written only when good,
  // because a flit error may have turned a control command into a data one.
  // Its token is returned as for any discarded data flit.
  always_comb begin
    write_header = linked && !error_abort && !core_rst && data_packet && stage2_length_ok
                   && (!stage2_tail || packet_good);
    write_now = stage2_valid && !core_rst && (stage2_header ? write_header : write_active);
    discard_now = stage2_valid && linked && data_packet && stage2_length_ok && !write_now;

    // The CRC field is not kept inside the block, all ones marks poison
    poison_mark = stage2_filler || !packet_good || crc_poison || !linked;
    buf_flit = stage2_flit;
    if (stage2_tail)
      buf_flit[TAIL_CRC_LSB +: 32] = poison_mark ? CRC_POISON_MARK : '0;
    buf_valid = write_now;
  end

  always_ff @(posedge clk) begin
    if (rst || core_rst)
      write_active <= 1'b0;
    else if (stage2_valid)
      write_active <= stage2_header ? (write_header && !stage2_tail) : (write_active && !stage2_tail);
  end

  // --------------------------------------------------------------------------
  // Link state and error abort
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || tx_to_rx.reinitialize) begin
      linked <= 1'b0;
      error_abort <= 1'b0;
      last_good <= POINTER_START;
      retry_timer <= '0;
      pret_tokens <= '0;
    end else if (init_seen) begin
      linked <= 1'b1;
      error_abort <= 1'b0;
      last_good <= POINTER_START;
      retry_timer <= '0;
      pret_tokens <= '0;
    end else begin
      if (sequenced_accept)
        last_good <= stage2_flit[TAIL_FRP_LSB +: 8];
      if (pret_seen)
        pret_tokens <= stage2_flit[TAIL_RTC_LSB +: 7];

      if (failure) begin
        error_abort <= 1'b1;
        retry_timer <= '0;
      end else begin
        if (clear_seen)
          error_abort <= 1'b0;
        if (error_abort)
          retry_timer <= retry_timer + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters, saturating
  // --------------------------------------------------------------------------
  logic count_error;
  logic count_poisoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_error <= 1'b0;
      count_poisoned <= 1'b0;
      crc_errors <= '0;
      poisoned <= '0;
    end else begin
      count_error <= failure && !stage2_filler;
      count_poisoned <= poisoned_accept;
      if (count_error && (crc_errors != 16'hFFFF))
        crc_errors <= crc_errors + 16'd1;
      if (count_poisoned && (poisoned != 16'hFFFF))
        poisoned <= poisoned + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // To the transmitter
  // --------------------------------------------------------------------------
  logic       ack_valid;
  logic       retry_received;
  logic [7:0] rrp;
  logic       tokens_valid;
  logic       init_received;
  logic [6:0] rtc;
  logic       discard_token;
  logic       retry_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      retry_received <= 1'b0;
      tokens_valid <= 1'b0;
      init_received <= 1'b0;
      discard_token <= 1'b0;
      retry_pulse <= 1'b0;
    end else begin
      ack_valid <= sequenced_accept || control_accept;
      retry_received <= start_seen;
      tokens_valid <= sequenced_accept || (pret_seen && (pret_delta != 7'd0));
      init_received <= init_seen;
      discard_token <= discard_now;
      retry_pulse <= retry_request;
    end
    rrp <= stage2_flit[TAIL_RRP_LSB +: 8];
    rtc <= pret_seen ? pret_delta : stage2_flit[TAIL_RTC_LSB +: 7];
  end

  assign rx_to_tx.ack_valid = ack_valid;
  assign rx_to_tx.retry_received = retry_received;
  assign rx_to_tx.rrp = rrp;
  assign rx_to_tx.tokens_valid = tokens_valid;
  assign rx_to_tx.init_received = init_received;
  assign rx_to_tx.rtc = rtc;
  assign rx_to_tx.discard_token = discard_token;
  assign rx_to_tx.retry_request = retry_pulse;
  assign rx_to_tx.error_abort = error_abort;
  assign rx_to_tx.last_good = last_good;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(fill_now && port_take))
        else $error("link %0d: filler and received flit in one cycle", LINK);
  end

endmodule

// ============================================================================
// link_tx.sv : link transmitter, arbiter, retry buffer and replay
// ============================================================================

module link_tx
  import truckee_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                core_rst,
  output flit_t               tx_flit,
  output logic                tx_valid,
  input  link_pkg::rx_to_tx_t rx_to_tx,
  output link_pkg::tx_to_rx_t tx_to_rx,
  input  logic [6:0]          buf_freed,
  input  logic [6:0]          buf_free_entries,
  input  logic                rel_valid,
  input  flit_t               rel_flit,
  input  logic                rel_last,
  output logic                rel_ready,
  input  logic                pass_clk,
  input  logic                pass_rst,
  input  logic                pass_link_rst,
  input  logic                pass_valid,
  input  flit_t               pass_flit,
  input  logic                pass_last,
  output logic                pass_ready,
  output logic [7:0]          tokens,
  output logic                initialized,
  output logic [31:0]         flits_sent,
  input  logic                scan_en
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [7:0]  POINTER_START   = 8'hFF;
  localparam logic [5:0]  INIT_PERIOD_END = 6'd63;
  localparam logic [5:0]  POLL_PERIOD_END = 6'd63;
  localparam logic [4:0]  PRET_DELAY      = 5'd16;
  localparam logic [4:0]  TRET_DELAY      = 5'd31;
  localparam logic [7:0]  TRET_BATCH      = 8'd8;
  localparam logic [7:0]  RTC_LIMIT       = 8'd64;
  localparam logic [3:0]  GROUP_REPEATS   = 4'(GROUP_FLITS - 1);
  localparam logic [3:0]  GROUP_WAIT      = 4'(GROUP_FLITS - 2);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_CONTROL,
    SOURCE_RESPONSE,
    SOURCE_PASS
  } source_t;

  typedef enum logic [2:0] {
    CONTROL_INIT,
    CONTROL_ANSWER,
    CONTROL_START_RETRY,
    CONTROL_CLEAR_ERROR,
    CONTROL_PRET,
    CONTROL_TRET,
    CONTROL_POLL,
    CONTROL_POLL_ANSWER
  } control_t;

  // A stored header of length 0 would stall the framing, so it counts as 1
  function automatic logic [3:0] packet_length(input flit_t flit);
    logic [3:0] length;
    length = hdr_lng(flit);
    return (length == 4'd0) ? 4'd1 : length;
  endfunction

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
  // Pass-through FIFO
  // --------------------------------------------------------------------------
  logic       pass_read_rst;
  logic       pass_take;
  logic [3:0] pass_count;
  flit_t      pass_head;
  logic [3:0] pass_next_lng;

  assign pass_read_rst = link_reset || core_reset;

  link_pass_fifo u_pass_fifo (
    .write_clk        (pass_clk),
    .write_rst        (pass_rst),
    .write_link_rst   (pass_link_rst),
    .write_valid      (pass_valid),
    .write_flit       (pass_flit),
    .write_last       (pass_last),
    .write_ready      (pass_ready),
    .read_clk         (clk),
    .read_rst         (pass_read_rst),
    .read_take        (pass_take),
    .read_count       (pass_count),
    .read_flit        (pass_head),
    .read_next_length (pass_next_lng),
    .scan_en          (scan_en)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Link and INIT exchange
  logic        running;
  logic        init_due;
  logic [5:0]  init_timer;
  logic        init_answer;
  logic        init_clear;
  logic [6:0]  init_tokens;
  logic        credit_held;
  logic [6:0]  init_credit;
  logic        pret_forced;
  logic        reinitialize;

  // Sequence, acknowledge and tokens
  logic [7:0]  write_pointer;
  logic [7:0]  ack_pointer;
  logic [7:0]  free;
  logic [7:0]  write_next;
  logic [7:0]  ack_next;
  logic [7:0]  token_count;
  logic [7:0]  token_returned;
  logic [16:0] token_enough;
  logic [17:0] room_enough;
  logic [7:0]  owed;
  logic [6:0]  owed_gain;
  logic [4:0]  owed_age;

  // Link control requests
  logic        start_retry_pending;
  logic        retry_pending;
  logic        poll_due;
  logic [5:0]  poll_timer;
  logic        poll_answer;
  logic [7:0]  retry_pointer;
  logic [7:0]  rrp_sent;
  logic        pointer_unsent;
  logic [4:0]  pret_timer;
  logic [6:0]  token_total;
  logic [6:0]  token_offer;
  logic [6:0]  token_amount;
  logic        owed_stale;

  // Replay
  logic        replay_active;
  logic [7:0]  replay_address;
  logic [7:0]  replay_end;
  logic        read_valid;
  logic        read_header;
  logic        read_tail;
  logic        peek_valid;
  logic        header_known;
  logic [3:0]  header_length;
  logic        header_data;
  logic [3:0]  unread;
  flit_t       ram_read_data;

  // Packet transfer
  source_t     source;
  control_t    control_kind;
  logic        expecting_header;
  logic [3:0]  remaining;
  logic        filling;
  logic        prefer_pass;

  // Tail stage
  flit_t       stage_flit;
  logic        stage_valid;
  logic        stage_header;
  logic        stage_tail;
  logic        stage_poison;
  logic        stage_raw;
  logic        stage_write;
  logic        stage_group;
  logic [3:0]  repeat_left;
  logic [7:0]  stage_address;
  logic [31:0] stage_term;
  logic [31:0] crc;
  logic        output_write;
  logic [7:0]  output_address;

  // --------------------------------------------------------------------------
  // Acknowledge and retry requests, one cycle after the receiver
  // --------------------------------------------------------------------------
  // The RRP lies in the retry window when its distances from the acknowledge
  // pointer and to the write pointer add up without a wrap. Each such sum
  // that may stand in the next cycle is registered with the RRP, so the check
  // only selects. The entry written last is counted off a cycle late.
  function automatic logic fits_window(input logic [7:0] offset, input logic [7:0] gap, input logic extra);
    return ({1'b0, offset} + {1'b0, ~gap} + {8'd0, extra}) <= 9'd255;
  endfunction

  logic       ack_valid;
  logic       retry_received;
  logic [7:0] rrp;
  logic [7:0] rrp_gap;
  logic [7:0] last_good;
  logic       ack_taken;
  logic       restart;
  logic       entry_pending;
  logic [7:0] gap_next;
  logic [1:0] window_acked;
  logic [1:0] window_held;
  logic [1:0] window_start;
  logic       window_from_rrp;
  logic       window_from_start;
  logic       rrp_in_window;

  always_comb begin
    if (link_reset || restart)
      gap_next = rx_to_tx.rrp;
    else
      gap_next = rx_to_tx.rrp - write_pointer;
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack_valid <= 1'b0;
      retry_received <= 1'b0;
      last_good <= POINTER_START;
    end else begin
      ack_valid <= rx_to_tx.ack_valid;
      retry_received <= rx_to_tx.retry_received;
      last_good <= rx_to_tx.last_good;
    end
    rrp <= rx_to_tx.rrp;
    rrp_gap <= gap_next;

    for (int extra = 0; extra < 2; extra++) begin
      window_acked[extra] <= fits_window(rx_to_tx.rrp - rrp, rx_to_tx.rrp - write_pointer, 1'(extra));
      window_held[extra] <= fits_window(rx_to_tx.rrp - ack_pointer, rx_to_tx.rrp - write_pointer, 1'(extra));
      window_start[extra] <= fits_window(rx_to_tx.rrp - POINTER_START, rx_to_tx.rrp, 1'(extra));
    end
    window_from_start <= link_reset || restart;
    window_from_rrp <= ack_taken;
  end

  always_comb begin
    if (window_from_start)
      rrp_in_window = window_start[entry_pending];
    else if (window_from_rrp)
      rrp_in_window = window_acked[entry_pending];
    else
      rrp_in_window = window_held[entry_pending];
  end

  // --------------------------------------------------------------------------
  // Retry window and returned tokens
  // --------------------------------------------------------------------------
  logic [6:0] rtc_send;

  always_comb begin
    rtc_send = (owed > RTC_LIMIT) ? RTC_LIMIT[6:0] : owed[6:0];

    for (int count = 0; count <= 16; count++)
      token_enough[count] = token_count >= 8'(count);
    for (int count = 0; count <= 17; count++)
      room_enough[count] = entry_pending ? (free >= 8'(count + 1)) : (free >= 8'(count));
  end

  // --------------------------------------------------------------------------
  // Flit transfer and tail fields
  // --------------------------------------------------------------------------
  logic       source_ready;
  logic       packet_open;
  logic       transfer;
  logic       header_now;
  logic       last_now;
  logic       data_source;
  logic       sequenced_now;
  logic [3:0] length_now;
  logic       poison_now;
  logic       control_now;
  logic       init_transfer;
  logic       answer_transfer;
  logic       credit_take;
  logic       clear_transfer;
  logic       pret_transfer;
  logic       token_tail;
  logic       start_transfer;
  logic       group_transfer;
  logic       poll_transfer;
  logic [5:0] control_command;
  flit_t      control_flit;
  flit_t      source_flit;
  flit_t      next_flit;
  logic [31:0] tail_fields;
  logic [31:0] low_term;
  logic [31:0] high_term;
  logic [31:0] field_term;
  logic [31:0] next_term;
  logic [3:0] remaining_next;

  always_comb begin
    case (control_kind)
      CONTROL_INIT:        control_command = CMD_INIT;
      CONTROL_ANSWER:      control_command = CMD_INIT;
      CONTROL_START_RETRY: control_command = CMD_IRTRY;
      CONTROL_CLEAR_ERROR: control_command = CMD_IRTRY;
      CONTROL_POLL:        control_command = CMD_IRTRY;
      CONTROL_POLL_ANSWER: control_command = CMD_IRTRY;
      CONTROL_PRET:        control_command = CMD_PRET;
      default:             control_command = CMD_TRET;
    endcase
    control_flit = '0;
    control_flit[HDR_CMD_LSB +: 6] = control_command;
    control_flit[HDR_LNG_LSB +: 4] = 4'd1;

    data_source = (source == SOURCE_RESPONSE) || (source == SOURCE_PASS);
    case (source)
      SOURCE_CONTROL:  source_ready = 1'b1;
      SOURCE_RESPONSE: source_ready = filling || rel_valid;
      SOURCE_PASS:     source_ready = filling || (pass_count != 4'd0);
      default:         source_ready = 1'b0;
    endcase
    case (source)
      SOURCE_CONTROL:  source_flit = control_flit;
      SOURCE_RESPONSE: source_flit = rel_flit;
      SOURCE_PASS:     source_flit = pass_head;
      default:         source_flit = '0;
    endcase
    if (filling)
      source_flit = '0;

    packet_open = expecting_header || (remaining != 4'd0);
    transfer = packet_open && source_ready;
    header_now = transfer && expecting_header;
    length_now = (source == SOURCE_CONTROL) ? 4'd1 : packet_length(source_flit);
    last_now = transfer && (expecting_header ? (length_now == 4'd1) : (remaining == 4'd1));
    // A link control packet is one flit that leaves as soon as granted
    control_now = (source == SOURCE_CONTROL) && expecting_header;
    sequenced_now = transfer && data_source;
    init_transfer = control_now && ((control_kind == CONTROL_INIT) || (control_kind == CONTROL_ANSWER));
    answer_transfer = control_now && (control_kind == CONTROL_ANSWER);
    credit_take = init_transfer && !credit_held;
    pret_transfer = control_now && (control_kind == CONTROL_PRET);
    clear_transfer = control_now && (control_kind == CONTROL_CLEAR_ERROR);
    start_transfer = control_now && (control_kind == CONTROL_START_RETRY);
    poll_transfer = control_now && ((control_kind == CONTROL_POLL) || (control_kind == CONTROL_POLL_ANSWER));
    group_transfer = init_transfer || clear_transfer || start_transfer || poll_transfer;

    // Every tail but an INIT returns the owed tokens in a running total,
    // whose sum is formed a cycle ahead. After a send the sum is stale, and
    // the tail then carries the total alone.
    token_tail = last_now && !init_transfer && !owed_stale;
    poison_now = last_now && data_source && (filling || (source_flit[TAIL_CRC_LSB +: 32] == CRC_POISON_MARK));
    pass_take = transfer && (source == SOURCE_PASS) && !filling;

    if (header_now)
      remaining_next = length_now - 4'd1;
    else if (transfer)
      remaining_next = remaining - 4'd1;
    else
      remaining_next = remaining;

    // Every tail leaves with fresh RRP, FRP and RTC, and a zero CRC field
    // until the CRC stage fills it
    tail_fields = '0;
    tail_fields[TAIL_CLEAR_ERROR - 64] = (source == SOURCE_CONTROL)
                                         && ((control_kind == CONTROL_CLEAR_ERROR) || (control_kind == CONTROL_ANSWER));
    tail_fields[TAIL_START_RETRY - 64] = (source == SOURCE_CONTROL) && (control_kind == CONTROL_START_RETRY);
    tail_fields[TAIL_ANSWER - 64] = (source == SOURCE_CONTROL) && (control_kind == CONTROL_POLL_ANSWER);
    if (init_transfer)
      tail_fields[TAIL_RTC_LSB - 64 +: 7] = credit_held ? init_credit : buf_free_entries;
    else if (token_tail)
      tail_fields[TAIL_RTC_LSB - 64 +: 7] = token_offer;
    else
      tail_fields[TAIL_RTC_LSB - 64 +: 7] = token_total;
    tail_fields[TAIL_FRP_LSB - 64 +: 8] = sequenced_now ? write_pointer : 8'd0;
    tail_fields[TAIL_RRP_LSB - 64 +: 8] = last_good;

    next_flit = source_flit;
    if (last_now)
      next_flit[127:64] = {32'd0, tail_fields};

    // The halves of the flit have their terms apart, so the tail fields do
    // not lengthen the path from the sources
    low_term = link_pkg::crc_term({64'd0, source_flit[63:0]});
    high_term = link_pkg::crc_term({source_flit[127:64], 64'd0});
    field_term = link_pkg::crc_term({32'd0, tail_fields, 64'd0});
    next_term = low_term ^ (last_now ? field_term : high_term);
  end

  assign rel_ready = (source == SOURCE_RESPONSE) && packet_open && !filling;

  // --------------------------------------------------------------------------
  // Replay reads
  // --------------------------------------------------------------------------
  // Each replayed header is read twice. The first read only loads its length
  // and kind into registers, and the second, which leaves, waits until its
  // tokens are held and no link control packet is due. With tokens for the
  // longest packet both reads go back to back. RAM data thus reach only
  // registers, and the read enable and address come from registers alone.
  logic       control_wanted;
  logic       control_busy;
  logic       group_busy;
  logic [3:0] group_wait;
  logic       ram_write;
  logic       write_pending;
  logic       hold;
  logic [3:0] peek_length;
  logic       peek_data;
  logic       at_header;
  logic       header_fast;
  logic       header_fits;
  logic       header_go;
  logic       peek;
  logic       body;
  logic       advance;
  logic       issue;
  logic       replay_take;
  logic       replay_boundary;

  always_comb begin
    ram_write = output_write;
    write_pending = (stage_valid && stage_write) || output_write;
    control_busy = (source == SOURCE_CONTROL) && packet_open;
    group_busy = group_transfer || (group_wait != 4'd0);
    hold = control_wanted || control_busy || group_busy || !running || rx_to_tx.init_hold;

    // A stored packet longer than one flit is data whatever its CMD
    peek_length = packet_length(ram_read_data);
    peek_data = !is_control(hdr_cmd(ram_read_data)) || (peek_length != 4'd1);

    at_header = replay_active && (unread == 4'd0) && (replay_address != replay_end);
    header_fast = peek_valid && token_enough[MAX_FLITS];
    header_fits = header_known && (!header_data || token_enough[{1'b0, header_length}]);
    header_go = at_header && !hold && !write_pending && (header_fast || header_fits);
    peek = at_header && !peek_valid && !header_known && !write_pending;
    body = replay_active && (unread != 4'd0) && !write_pending;
    advance = body || header_go;
    issue = advance || peek;

    replay_take = read_valid;
    replay_boundary = replay_active && (unread == 4'd0);
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  logic       init_ready;
  logic       want_request;
  logic       want_answer;
  logic       want_init;
  logic       want_start;
  logic       start_waiting;
  logic       want_poll;
  logic       want_poll_answer;
  logic       want_clear;
  logic       want_pret;
  logic       pret_pending;
  logic       pret_sending;
  logic       replay_busy;
  logic       boundary;
  logic       grant_allowed;
  logic       token_deduct;
  logic       entry_deduct;
  logic [15:0] fits;
  logic [3:0] response_length;
  logic       response_exact;
  logic       response_speculative;
  logic       response_ok;
  logic       pass_moving;
  logic [3:0] pass_after;
  logic [3:0] pass_length;
  logic       pass_ok;
  logic       tret_ok;
  source_t    grant_source;
  control_t   grant_kind;
  logic       grant;

  always_comb begin
    // No INIT leaves while the receiver still writes a packet begun before
    // it, filler flits of a closure included. The first INIT of an exchange
    // carries the free request buffer entries, unknown while the core side
    // is in reset, so it also waits for the reset's end. Later ones repeat
    // its RTC.
    init_ready = !rx_to_tx.writing && (credit_held || (!core_reset && !reinitialize));
    want_request = !running && init_due && !rx_to_tx.init_answer && init_ready;
    want_answer = init_answer && init_ready;
    want_init = want_request || want_answer;
    want_start = running && start_retry_pending && rx_to_tx.error_abort && !held_failed;
    want_clear = running && retry_pending;

    // While the retry request waits for the read side, which may wait for
    // tags freed by this transmitter, the partner's tokens and acknowledges
    // come only in IRTRY groups, since flits framed alone are not acted on.
    // A poll asks the partner for one.
    start_waiting = running && start_retry_pending && rx_to_tx.error_abort && held_failed;
    want_poll = start_waiting && poll_due;
    want_poll_answer = running && poll_answer;

    // A PRET follows each answer, and the end of INIT wait, so that an end
    // in hold hears from its partner even when no data comes
    pret_pending = running && pointer_unsent;
    pret_sending = (source == SOURCE_CONTROL) && (control_kind == CONTROL_PRET) && expecting_header;
    want_pret = !pret_sending && running && !init_answer
                && (pret_forced || (pret_pending && (pret_timer == PRET_DELAY)));
    control_wanted = want_init || want_start || want_clear || want_poll_answer || want_poll || want_pret;

    // The replay starts as its IRTRY leaves, and owns the link from then on.
    // Counts are set afresh as an INIT answer leaves, so no data goes then.
    replay_busy = replay_active || clear_transfer || init_transfer;
    boundary = !packet_open || last_now || (expecting_header && !source_ready);
    grant_allowed = boundary && (!replay_active || replay_boundary) && !group_busy;

    // A header that leaves now at a boundary is a one-flit packet whose
    // token and retry entry are not yet taken from the counts
    token_deduct = header_now && data_source;
    entry_deduct = sequenced_now;

    // Room for each packet length, so that a header's LNG only selects
    for (int length = 0; length < 16; length++)
      fits[length] = (token_deduct ? token_enough[length + 1] : token_enough[length])
                     && (entry_deduct ? room_enough[length + 1] : room_enough[length]);

    // A response that follows one from the same source is granted before its
    // header shows, with room for the longest packet
    response_length = packet_length(rel_flit);
    response_exact = rel_valid && !((source == SOURCE_RESPONSE) && transfer) && fits[response_length];
    response_speculative = (source == SOURCE_RESPONSE) && last_now && !filling && fits[MAX_FLITS];
    response_ok = running && !rx_to_tx.init_hold && !replay_busy && !core_reset
                  && (response_exact || response_speculative);

    pass_moving = pass_take;
    pass_after = pass_count - {3'd0, pass_moving};
    if (pass_moving)
      pass_length = (pass_next_lng == 4'd0) ? 4'd1 : pass_next_lng;
    else
      pass_length = packet_length(pass_head);
    pass_ok = running && !rx_to_tx.init_hold && !replay_busy && (pass_after != 4'd0) && fits[pass_length];

    tret_ok = running && !replay_busy && (owed != 8'd0)
              && ((owed >= TRET_BATCH) || (owed_age == TRET_DELAY))
              && !(transfer && (source == SOURCE_CONTROL) && (control_kind == CONTROL_TRET));

    // The kind of link control packet does not wait on the data sources
    if (want_answer)
      grant_kind = CONTROL_ANSWER;
    else if (want_request)
      grant_kind = CONTROL_INIT;
    else if (want_start)
      grant_kind = CONTROL_START_RETRY;
    else if (want_clear)
      grant_kind = CONTROL_CLEAR_ERROR;
    else if (want_poll_answer)
      grant_kind = CONTROL_POLL_ANSWER;
    else if (want_poll)
      grant_kind = CONTROL_POLL;
    else if (want_pret)
      grant_kind = CONTROL_PRET;
    else
      grant_kind = CONTROL_TRET;

    grant_source = SOURCE_NONE;
    if (grant_allowed) begin
      if (control_wanted)
        grant_source = SOURCE_CONTROL;
      else if (pass_ok && (!response_ok || prefer_pass))
        grant_source = SOURCE_PASS;
      else if (response_ok)
        grant_source = SOURCE_RESPONSE;
      else if (tret_ok)
        grant_source = SOURCE_CONTROL;
    end
    grant = (grant_source != SOURCE_NONE);
  end

  // --------------------------------------------------------------------------
  // Link events
  // --------------------------------------------------------------------------
  logic       request_grant;
  logic       answer_grant;
  logic       start_grant;
  logic       poll_grant;
  logic       poll_answer_grant;
  logic       clear_grant;
  logic       retry_good;
  logic       retry_bad;
  logic       init_in_wait;
  logic       token_set;
  logic [6:0] restart_tokens;

  always_comb begin
    request_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_INIT);
    answer_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_ANSWER);
    start_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_START_RETRY);
    poll_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_POLL);
    poll_answer_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_POLL_ANSWER);
    clear_grant = (grant_source == SOURCE_CONTROL) && (grant_kind == CONTROL_CLEAR_ERROR);
    retry_good = retry_received && running && rrp_in_window;
    retry_bad = retry_received && running && !rrp_in_window;
    init_in_wait = rx_to_tx.init_answer && !running;

    // Either end of the INIT exchange sets the sequence and credit afresh,
    // the waiting end on the answer and the running end as its answer
    // leaves. A request in INIT wait or in hold only sets the tokens.
    restart = init_in_wait || (answer_transfer && init_clear);
    restart_tokens = init_in_wait ? rx_to_tx.rtc : init_tokens;
    token_set = rx_to_tx.init_request && !rx_to_tx.init_restart;
  end

  // --------------------------------------------------------------------------
  // Returned and reclaimed tokens
  // --------------------------------------------------------------------------
  // Every flit after the replay's start cost a token, and the partner
  // returns none for them, so they come back as the CLEAR_ERROR leaves. A
  // replay cut short by a new request has sent them again only up to its
  // read address.
  logic [7:0] reclaim_end;
  logic [7:0] reclaimed;
  logic [7:0] returned_next;

  always_comb begin
    reclaim_end = replay_active ? replay_address : write_pointer;
    reclaimed = clear_transfer ? (reclaim_end - retry_pointer - 8'd1) : 8'd0;
    returned_next = reclaimed;
    if (rx_to_tx.tokens_valid && running)
      returned_next = reclaimed + {1'b0, rx_to_tx.rtc};
  end

  // --------------------------------------------------------------------------
  // Token arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [7:0] saturate(input logic [9:0] sum);
    if (sum[9])
      return '0;
    if (sum[8])
      return 8'hFF;
    return sum[7:0];
  endfunction

  logic [9:0]  token_sum;
  logic [9:0]  token_sum_header;
  logic [7:0]  token_count_next;
  logic [9:0]  owed_plus;
  logic [9:0]  owed_less;
  logic [7:0]  owed_kept;
  logic [7:0]  owed_returned;
  logic        owed_sent;
  logic [3:0]  replay_deduct;

  always_comb begin
    replay_deduct = (replay_take && read_header && header_data) ? header_length : 4'd0;
    // The count less a new header is formed beside the count less a replayed
    // one, so that the transfer, which comes late, only selects
    token_sum = {2'd0, token_count} + {2'd0, token_returned} - {6'd0, replay_deduct};
    token_sum_header = {2'd0, token_count} + {2'd0, token_returned} - {6'd0, data_source ? length_now : 4'd0};
    if (restart)
      token_count_next = {1'b0, restart_tokens};
    else if (retry_bad)
      token_count_next = '0;
    else if (token_set)
      token_count_next = {1'b0, rx_to_tx.rtc};
    else if (header_now)
      token_count_next = saturate(token_sum_header);
    else
      token_count_next = saturate(token_sum);

    // Both sums of owed tokens are formed before the transfer picks one
    owed_plus = {2'd0, owed} + {3'd0, owed_gain};
    owed_less = owed_plus - {3'd0, token_amount};
    owed_kept = saturate(owed_plus);
    owed_returned = saturate(owed_less);
    owed_sent = token_tail;
  end

  // --------------------------------------------------------------------------
  // Link state registers
  // --------------------------------------------------------------------------
  // Link up, for the status and the core side, holds through a
  // re-initialization and falls only with the lclk reset
  always_ff @(posedge clk) begin
    if (link_reset)
      initialized <= 1'b0;
    else if (init_in_wait)
      initialized <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      running <= 1'b0;
      init_due <= 1'b1;
      init_timer <= '0;
      init_answer <= 1'b0;
      init_clear <= 1'b0;
      init_tokens <= '0;
      credit_held <= 1'b0;
      pret_forced <= 1'b0;
      reinitialize <= 1'b0;
    end else begin
      reinitialize <= retry_bad;

      // Requests repeat every 64 cycles until an answer arrives
      if (retry_bad) begin
        running <= 1'b0;
        init_due <= 1'b1;
        init_timer <= '0;
      end else if (init_in_wait) begin
        running <= 1'b1;
        init_due <= 1'b0;
      end else if (!running) begin
        init_timer <= init_timer + 6'd1;
        init_due <= (init_due && !request_grant) || (init_timer == INIT_PERIOD_END);
      end

      // Every request is answered. An answer still owed when the partner's
      // first other packet arrives is dropped, since the partner has left
      // INIT wait.
      if (retry_bad)
        init_answer <= 1'b0;
      else if (rx_to_tx.init_request)
        init_answer <= 1'b1;
      else if (answer_grant || !rx_to_tx.init_hold)
        init_answer <= 1'b0;

      if (rx_to_tx.init_request)
        init_tokens <= rx_to_tx.rtc;

      if (retry_bad)
        init_clear <= 1'b0;
      else if (rx_to_tx.init_restart)
        init_clear <= 1'b1;
      else if (answer_transfer)
        init_clear <= 1'b0;

      // The RTC of the exchange's first INIT is kept for every later one
      if (retry_bad || rx_to_tx.init_restart)
        credit_held <= 1'b0;
      else if (init_transfer)
        credit_held <= 1'b1;

      if (init_in_wait || answer_transfer)
        pret_forced <= 1'b1;
      else if (last_now && !init_transfer)
        pret_forced <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_take)
      init_credit <= buf_free_entries;
  end

  // Free retry entries are kept in a register, from the acknowledge
  // pointer's next value and the write pointer as it stands
  logic [7:0] free_next;

  always_comb begin
    ack_taken = ack_valid && running && rrp_in_window;
    if (ack_taken)
      free_next = rrp_gap - {7'd0, entry_pending};
    else
      free_next = free - {7'd0, entry_pending};
    if (restart) begin
      write_next = '0;
      ack_next = POINTER_START;
    end else begin
      write_next = write_pointer + {7'd0, sequenced_now};
      ack_next = ack_taken ? rrp : ack_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset || restart) begin
      write_pointer <= '0;
      ack_pointer <= POINTER_START;
      free <= 8'hFF;
      entry_pending <= 1'b0;
    end else begin
      write_pointer <= write_next;
      ack_pointer <= ack_next;
      free <= free_next;
      entry_pending <= sequenced_now;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      token_count <= '0;
      token_returned <= '0;
      owed <= '0;
      owed_age <= '0;
      owed_stale <= 1'b0;
    end else begin
      token_count <= token_count_next;
      if (restart)
        token_returned <= '0;
      else
        token_returned <= returned_next;

      // The RTC of an exchange's first INIT stands for every token owed
      // until then
      if (credit_take)
        owed <= '0;
      else
        owed <= owed_sent ? owed_returned : owed_kept;
      owed_stale <= owed_sent || init_transfer;

      if ((owed == 8'd0) || owed_sent)
        owed_age <= '0;
      else if (owed_age != TRET_DELAY)
        owed_age <= owed_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      start_retry_pending <= 1'b0;
      retry_pending <= 1'b0;
      poll_due <= 1'b0;
      poll_timer <= '0;
      poll_answer <= 1'b0;
      retry_pointer <= '0;
      rrp_sent <= POINTER_START;
      pointer_unsent <= 1'b0;
      pret_timer <= '0;
      token_total <= '0;
    end else begin
      if (restart || !running)
        start_retry_pending <= 1'b0;
      else if (verdict_failed[1] || rx_to_tx.retry_repeat)
        start_retry_pending <= 1'b1;
      else if (start_grant || !rx_to_tx.error_abort)
        start_retry_pending <= 1'b0;

      if (restart || retry_bad)
        retry_pending <= 1'b0;
      else if (retry_good)
        retry_pending <= 1'b1;
      else if (clear_grant)
        retry_pending <= 1'b0;

      // A poll after every 64 cycles of waiting, and an answer to each poll
      if (!start_waiting) begin
        poll_timer <= '0;
        poll_due <= 1'b0;
      end else begin
        poll_timer <= poll_timer + 6'd1;
        poll_due <= (poll_due && !poll_grant) || (poll_timer == POLL_PERIOD_END);
      end

      if (restart || !running)
        poll_answer <= 1'b0;
      else if (rx_to_tx.poll_received)
        poll_answer <= 1'b1;
      else if (poll_answer_grant)
        poll_answer <= 1'b0;

      if (retry_received)
        retry_pointer <= rrp;

      if (restart)
        rrp_sent <= POINTER_START;
      else if (last_now || (replay_take && read_tail))
        rrp_sent <= last_good;
      pointer_unsent <= (last_good != rrp_sent) && !last_now && !(replay_take && read_tail);

      // Any tail that leaves carries every move of the pointer until then,
      // and the timer restarts as it enters the tail stage
      if (!pret_pending || (stage_valid && stage_tail))
        pret_timer <= '0;
      else if (pret_timer != PRET_DELAY)
        pret_timer <= pret_timer + 5'd1;

      if (restart)
        token_total <= '0;
      else if (token_tail)
        token_total <= token_offer;
    end
  end

  always_ff @(posedge clk) begin
    token_offer <= token_total + rtc_send;
    token_amount <= rtc_send;
  end

  // --------------------------------------------------------------------------
  // Tokens of freed request buffer entries
  // --------------------------------------------------------------------------
  // A packet's entries return tokens only once it has passed its checks, and
  // those of a failed packet never do. Entries leave the buffer oldest first,
  // so the packet without a verdict holds the newest entries, and whatever of
  // it has left is the part not in the buffer. The verdicts are delayed here
  // to meet the buffer's counts of the same flits.
  logic [1:0] verdict_good;
  logic [1:0] verdict_failed;
  logic [1:0] verdict_dropped;
  logic [6:0] freed_seen;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic [3:0] arrived;
  logic [3:0] held_entries;
  logic [3:0] held_freed;
  logic       held_failed;
  logic [3:0] entries_now;
  logic [7:0] entries_over;
  logic [3:0] entries_freed;
  logic [6:0] freed_total;
  logic [6:0] gain_total;
  logic [3:0] gain_held;
  logic       held_clear;

  // Each flit taken by the buffer is seen as a step of the occupancy or as
  // a freed entry. It is formed from the buffer's counts before they are
  // registered here, so the held entries need a single sum.
  always_comb begin
    occupancy_next = core_reset ? 7'd0 : 7'(BUF_FLITS) - buf_free_entries;

    entries_now = held_entries + arrived + {3'd0, verdict_dropped[1]};
    entries_over = {4'd0, entries_now} - {1'b0, occupancy};
    entries_freed = entries_over[7] ? 4'd0 : entries_over[3:0];
    freed_total = freed_seen + {6'd0, verdict_dropped[1]} + {3'd0, held_freed};
    held_clear = verdict_good[1]
                 || ((verdict_failed[1] || held_failed) && ((occupancy == 7'd0) || (entries_now == 4'd0)));
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      verdict_good <= '0;
      verdict_failed <= '0;
      verdict_dropped <= '0;
      freed_seen <= '0;
      occupancy <= '0;
      arrived <= '0;
    end else begin
      verdict_good <= {verdict_good[0], rx_to_tx.packet_good};
      verdict_failed <= {verdict_failed[0], rx_to_tx.packet_failed};
      verdict_dropped <= {verdict_dropped[0], rx_to_tx.entry_dropped};
      occupancy <= occupancy_next;
      arrived <= 4'(occupancy_next - occupancy + buf_freed);
    end

    // The gain is taken in two steps to keep the held entries' sums short.
    // The RTC of an exchange's first INIT counts every entry freed up to its
    // own cycle, so what is on its way to the owed tokens then is dropped.
    if (link_reset || credit_take) begin
      freed_seen <= '0;
      gain_total <= '0;
      gain_held <= '0;
      owed_gain <= '0;
    end else begin
      freed_seen <= buf_freed;
      gain_total <= freed_total;
      gain_held <= verdict_good[1] ? 4'd0 : entries_freed;
      owed_gain <= gain_total - {3'd0, gain_held};
    end

    if (link_reset || credit_take) begin
      held_entries <= '0;
      held_freed <= '0;
      held_failed <= 1'b0;
    end else begin
      if (held_clear) begin
        held_entries <= '0;
        held_freed <= '0;
      end else begin
        held_entries <= entries_now;
        held_freed <= entries_freed;
      end
      held_failed <= (verdict_failed[1] || held_failed) && !held_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Replay registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (link_reset || restart || (replay_boundary && !running)) begin
      replay_active <= 1'b0;
      read_valid <= 1'b0;
      read_header <= 1'b0;
      read_tail <= 1'b0;
      peek_valid <= 1'b0;
      header_known <= 1'b0;
      unread <= '0;
    end else if (clear_transfer) begin
      replay_active <= 1'b1;
      read_valid <= 1'b0;
      read_header <= 1'b0;
      read_tail <= 1'b0;
      peek_valid <= 1'b0;
      header_known <= 1'b0;
      unread <= '0;
    end else begin
      read_valid <= advance;
      read_header <= header_go;
      read_tail <= (body && (unread == 4'd1))
                   || (header_go && ((peek_valid ? peek_length : header_length) == 4'd1));
      peek_valid <= peek;

      if (body)
        unread <= unread - 4'd1;
      else if (header_go)
        unread <= (peek_valid ? peek_length : header_length) - 4'd1;

      if (header_go)
        header_known <= 1'b0;
      else if (peek_valid)
        header_known <= 1'b1;

      if (replay_boundary && !read_valid && (replay_address == replay_end))
        replay_active <= 1'b0;
    end
  end

  // The read address reloads or steps in one cycle straight into the RAM
  always_ff @(posedge clk) begin
    if (clear_transfer) begin
      replay_address <= retry_pointer + 8'd1;
      replay_end <= write_pointer;
    end else if (advance)
      replay_address <= replay_address + 8'd1;

    if (peek_valid) begin
      header_length <= peek_length;
      header_data <= peek_data;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer registers
  // --------------------------------------------------------------------------
  // An IRTRY or INIT leaves as one flit that the output register repeats, so
  // nothing is granted or read for the replay until the repeats have room
  always_ff @(posedge clk) begin
    if (link_reset)
      group_wait <= '0;
    else if (group_transfer)
      group_wait <= GROUP_WAIT;
    else if (group_wait != 4'd0)
      group_wait <= group_wait - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      source <= SOURCE_NONE;
      control_kind <= CONTROL_PRET;
      expecting_header <= 1'b0;
      remaining <= '0;
      filling <= 1'b0;
      prefer_pass <= 1'b0;
    end else begin
      remaining <= remaining_next;
      if (header_now)
        expecting_header <= 1'b0;

      // A source that resets in mid-packet leaves the rest to filler flits
      filling <= data_source && (remaining_next != 4'd0) && (filling || core_reset);

      if (grant_allowed) begin
        source <= grant_source;
        control_kind <= grant_kind;
        expecting_header <= grant;
        if (grant_source == SOURCE_RESPONSE)
          prefer_pass <= 1'b1;
        else if (grant_source == SOURCE_PASS)
          prefer_pass <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tail stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (link_reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= transfer || replay_take;

    if (replay_take) begin
      stage_flit <= ram_read_data;
      stage_header <= 1'b0;
      stage_tail <= read_tail;
      stage_poison <= 1'b0;
      stage_raw <= 1'b1;
      stage_write <= 1'b0;
      stage_group <= 1'b0;
    end else begin
      stage_flit <= next_flit;
      stage_header <= header_now;
      stage_tail <= last_now;
      stage_poison <= poison_now;
      stage_raw <= 1'b0;
      stage_write <= sequenced_now;
      stage_group <= group_transfer;
    end
    stage_address <= write_pointer;
    stage_term <= next_term;
  end

  // --------------------------------------------------------------------------
  // CRC stage and output register
  // --------------------------------------------------------------------------
  logic [31:0] crc_next;
  flit_t       output_flit;

  // A replayed tail takes the current RRP and token total, and its CRC,
  // poisoned or not, changes by the term of the difference, since CRC-32 is
  // linear
  logic [7:0]  rrp_change;
  logic [6:0]  total_change;

  always_comb begin
    crc_next = (stage_header ? link_pkg::CRC_START : link_pkg::crc_advance(crc)) ^ stage_term;
    rrp_change = stage_flit[TAIL_RRP_LSB +: 8] ^ last_good;
    total_change = stage_flit[TAIL_RTC_LSB +: 7] ^ token_total;
    output_flit = stage_flit;
    if (stage_tail && !stage_raw)
      output_flit[TAIL_CRC_LSB +: 32] = stage_poison ? ~crc_next : crc_next;
    if (stage_tail && stage_raw) begin
      output_flit[TAIL_RRP_LSB +: 8] = last_good;
      output_flit[TAIL_RTC_LSB +: 7] = token_total;
      output_flit[TAIL_CRC_LSB +: 32] = stage_flit[TAIL_CRC_LSB +: 32]
                                        ^ link_pkg::crc_term({41'd0, total_change, 8'd0, rrp_change, 64'd0});
    end
  end

  // The count of flits sent is kept in halves. The upper half steps on a
  // flag set as the lower one reaches all ones, so no carry runs through
  // all 32 bits in one cycle.
  logic [15:0] sent_low;
  logic [15:0] sent_high;
  logic        sent_low_full;

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_raw)
      crc <= crc_next;
    if (repeat_left == 4'd0)
      tx_flit <= output_flit;
    output_address <= stage_address;
    if (link_reset) begin
      tx_valid <= 1'b0;
      repeat_left <= '0;
      output_write <= 1'b0;
      sent_low <= '0;
      sent_high <= '0;
      sent_low_full <= 1'b0;
    end else begin
      tx_valid <= stage_valid || (repeat_left != 4'd0);
      if (repeat_left != 4'd0)
        repeat_left <= repeat_left - 4'd1;
      else if (stage_valid && stage_group)
        repeat_left <= GROUP_REPEATS;
      output_write <= stage_valid && stage_write;
      if (tx_valid) begin
        sent_low <= sent_low + 16'd1;
        sent_low_full <= (sent_low == 16'hFFFE);
        if (sent_low_full)
          sent_high <= sent_high + 16'd1;
      end
    end
  end

  assign flits_sent = {sent_high, sent_low};

  // --------------------------------------------------------------------------
  // Retry buffer
  // --------------------------------------------------------------------------
  // Each sequenced flit is written from the output register, so a replay
  // sends it again as it first left, but for the RRP of its tail.
  ram_retry u_retry_ram (
    .clk     (clk),
    .enable  (ram_write || issue),
    .write   (ram_write),
    .addr    (ram_write ? output_address : replay_address),
    .wr_data (tx_flit),
    .rd_data (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign tokens = token_count;
  assign tx_to_rx.reinitialize = reinitialize;
  assign tx_to_rx.retry_sent = start_transfer;
  assign tx_to_rx.free_entries = buf_free_entries;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!link_reset) begin
      assert (!(transfer && replay_take))
        else $error("link %0d: replay flit and new flit in one cycle", LINK);
      assert (!(stage_valid && (repeat_left != 4'd0)))
        else $error("link %0d: flit reaches the output during a group", LINK);
      assert (!(transfer && (source == SOURCE_RESPONSE) && !filling && (rel_last != last_now)))
        else $error("link %0d: response length and last flag disagree", LINK);
      assert (!(running && at_header && header_known && header_data && !token_enough[{1'b0, header_length}]))
        else $error("link %0d: replay waits for tokens", LINK);
    end
  end

endmodule

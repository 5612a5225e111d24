// ============================================================================
// link_loopback_tb.sv : two link ends back to back with errors
// ============================================================================

`timescale 1ns/1ps

module link_loopback_tb;
  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Run plan, in lclk cycles
  // --------------------------------------------------------------------------
  localparam int ENDS          = 2;
  localparam int ERRORS_FROM   = 500;
  localparam int ERRORS_TO     = 5500;
  localparam int PAUSE_AT      = 2000;
  localparam int PAUSE_CYCLES  = 60;
  localparam int WITHHOLD_FROM = 3000;
  localparam int WITHHOLD_TO   = 3600;
  localparam int CORE_RESET_AT = 6500;
  localparam int LINK_RESET_AT = 9500;
  localparam int QUIET_FROM    = 12000;
  localparam int QUIET_TO      = 13000;
  localparam int STARVE_AT     = 13200;
  localparam int STARVE_TO     = 14400;
  localparam int RESET_WINDOW  = 1000;
  localparam int CASES_AT      = 15000;
  localparam int CASES         = 14;
  localparam int RACE_TRIALS   = 80;
  localparam int CORE_LATE     = 40;
  localparam int TRIALS_AT     = 150;
  localparam int TRIALS        = 10;
  localparam int SOURCES       = 4;
  localparam int QUIET_CYCLES  = 64;

  // The wire delay each way comes from +latency, and the steps that wait
  // for a round trip grow with it. An lclk reset outlasts a round trip. A
  // trial of case 12 waits for a START_RETRY group taken at its ninth flit
  // and for a replay behind the nine flits of a CLEAR_ERROR group, so it
  // runs 16 cycles longer than with single flits.
  int latency = 4;
  int link_reset_cycles;
  int case_cycles;
  int trial_cycles;
  int offer_first;
  int race_cycles;
  int stop_at;
  int race_at;
  int end_at;

  initial begin
    void'($value$plusargs("latency=%d", latency));
    link_reset_cycles = 2 * latency + 40;
    trial_cycles = 80 + 2 * (GROUP_FLITS - 1) + 4 * ((latency > 4) ? latency - 4 : 0);
    offer_first = latency + GROUP_FLITS;
    case_cycles = TRIALS_AT + TRIALS * trial_cycles + 50 + 4 * ((latency > 4) ? latency - 4 : 0);
    race_cycles = 360 + 4 * latency;
    stop_at = CASES_AT + CASES * case_cycles;
    race_at = stop_at + 2000;
    end_at = race_at + RACE_TRIALS * race_cycles + 2000;
  end

  // --------------------------------------------------------------------------
  // Clocks and cycle count
  // --------------------------------------------------------------------------
  logic lclk = 1'b0;
  logic cclk = 1'b0;
  int   cycle = 0;

  always #0.4444 lclk = ~lclk;

  initial begin
    #0.13;
    forever #0.4 cclk = ~cclk;
  end

  always @(posedge lclk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Ends
  // --------------------------------------------------------------------------
  logic [ENDS-1:0]      rst;
  logic [ENDS-1:0]      core_rst;
  logic [ENDS-1:0]      pass_rst;
  logic [ENDS-1:0]      pass_link_rst;
  flit_t                tx_flit [ENDS];
  logic [ENDS-1:0]      tx_valid;
  flit_t                rx_flit [ENDS];
  logic [ENDS-1:0]      rx_valid;
  logic [ENDS-1:0]      buf_valid;
  flit_t                buf_flit [ENDS];
  logic [6:0]           buf_freed [ENDS];
  logic [6:0]           buf_free_entries [ENDS];
  logic [ENDS-1:0]      rel_valid;
  flit_t                rel_flit [ENDS];
  logic [ENDS-1:0]      rel_last;
  logic [ENDS-1:0]      rel_ready;
  logic [ENDS-1:0]      pass_valid;
  flit_t                pass_flit [ENDS];
  logic [ENDS-1:0]      pass_last;
  logic [ENDS-1:0]      pass_ready;
  logic [7:0]           tokens [ENDS];
  logic [ENDS-1:0]      initialized;
  logic [31:0]          flits_sent [ENDS];
  logic [15:0]          crc_errors [ENDS];
  logic [15:0]          poisoned [ENDS];
  logic [7:0]           last_good [ENDS];
  logic [ENDS-1:0]      error_abort;
  link_pkg::rx_to_tx_t  rx_to_tx [ENDS];
  link_pkg::tx_to_rx_t  tx_to_rx [ENDS];
  config_link_t         config_link;

  assign config_link = CONFIG_LINK_RESET;

  for (genvar e = 0; e < ENDS; e++) begin : g_end
    link_rx #(.LINK(e)) u_rx (
      .clk         (lclk),
      .rst         (rst[e]),
      .core_rst    (core_rst[e]),
      .rx_flit     (rx_flit[e]),
      .rx_valid    (rx_valid[e]),
      .config_link (config_link),
      .buf_valid   (buf_valid[e]),
      .buf_flit    (buf_flit[e]),
      .rx_to_tx    (rx_to_tx[e]),
      .tx_to_rx    (tx_to_rx[e]),
      .crc_errors  (crc_errors[e]),
      .poisoned    (poisoned[e]),
      .last_good   (last_good[e]),
      .error_abort (error_abort[e])
    );

    link_tx #(.LINK(e)) u_tx (
      .clk              (lclk),
      .rst              (rst[e]),
      .core_rst         (core_rst[e]),
      .tx_flit          (tx_flit[e]),
      .tx_valid         (tx_valid[e]),
      .rx_to_tx         (rx_to_tx[e]),
      .tx_to_rx         (tx_to_rx[e]),
      .buf_freed        (buf_freed[e]),
      .buf_free_entries (buf_free_entries[e]),
      .rel_valid        (rel_valid[e]),
      .rel_flit         (rel_flit[e]),
      .rel_last         (rel_last[e]),
      .rel_ready        (rel_ready[e]),
      .pass_clk         (cclk),
      .pass_rst         (pass_rst[e]),
      .pass_link_rst    (pass_link_rst[e]),
      .pass_valid       (pass_valid[e]),
      .pass_flit        (pass_flit[e]),
      .pass_last        (pass_last[e]),
      .pass_ready       (pass_ready[e]),
      .tokens           (tokens[e]),
      .initialized      (initialized[e]),
      .flits_sent       (flits_sent[e])
    );
  end

  // --------------------------------------------------------------------------
  // Packet contents
  // --------------------------------------------------------------------------
  // Source 2e is end e's released responses, 2e + 1 its pass-through FIFO.
  // The data flits of a packet in false_header read as a 9-flit RD_RS header.
  // A packet in header_command has that CMD in place of WR_RS or RD_RS.
  bit         false_header [SOURCES][int];
  logic [5:0] header_command [SOURCES][int];

  // Flits set by a case, by serial and place (serial * 16 + index). At the
  // last flit only the data half, bits 63:0, is taken. Places in
  // place_image hold a whole one-flit packet.
  flit_t      place_flit [SOURCES][int];
  bit         place_image [SOURCES][int];

  function automatic logic [31:0] mix(input int a, input int b, input int c, input int d);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D ^ 32'(d) * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 13);
  endfunction

  function automatic flit_t make_flit(input int source, input int serial, input int index,
                                      input int length, input bit poison);
    flit_t flit;
    for (int w = 0; w < 4; w++)
      flit[w*32 +: 32] = mix(source, serial, index, w);
    if (index > 0 && false_header[source].exists(serial))
      flit[9:0] = {4'd9, CMD_RD_RS};
    if (index > 0 && place_flit[source].exists(serial * 16 + index)) begin
      if (index == length - 1)
        flit[63:0] = place_flit[source][serial * 16 + index][63:0];
      else
        flit = place_flit[source][serial * 16 + index];
    end
    if (index == 0) begin
      flit[5:0] = (length == 1) ? CMD_WR_RS : CMD_RD_RS;
      if (header_command[source].exists(serial))
        flit[5:0] = header_command[source][serial];
      flit[9:6] = 4'(length);
      flit[18:10] = 9'(source);
      flit[55:24] = 32'(serial);
      flit[63:56] = '0;
    end
    if (index == length - 1) begin
      flit[95:64] = '0;
      flit[127:96] = poison ? 32'hFFFF_FFFF : 32'h0;
    end
    return flit;
  endfunction

  // CRC-32 of the link, bit 0 of each flit first, CRC field of the tail as zero
  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input flit_t flit, input bit tail);
    logic [31:0] value;
    logic        bit_in;
    value = crc_in;
    for (int i = 0; i < 128; i++) begin
      bit_in = (tail && i >= 96) ? 1'b0 : flit[i];
      value = {value[30:0], 1'b0} ^ ((value[31] ^ bit_in) ? 32'h04C1_1DB7 : 32'h0);
    end
    return value;
  endfunction

  // A flit that on its own has LNG 1 and a right CRC, or its complement for
  // a data command
  function automatic bit whole_packet(input flit_t flit);
    logic [31:0] crc;
    crc = crc_step(32'hFFFF_FFFF, flit, 1'b1);
    return (flit[9:6] == 4'd1)
           && ((flit[127:96] == crc) || (!is_control(flit[5:0]) && (flit[127:96] == ~crc)));
  endfunction

  function automatic flit_t control_packet(input logic [5:0] command, input logic [7:0] rrp,
                                           input logic [6:0] rtc, input bit start_retry);
    flit_t flit;
    flit = '0;
    flit[5:0] = command;
    flit[9:6] = 4'd1;
    flit[TAIL_RRP_LSB +: 8] = rrp;
    flit[TAIL_RTC_LSB +: 7] = rtc;
    flit[TAIL_START_RETRY] = start_retry;
    flit[TAIL_CRC_LSB +: 32] = crc_step(32'hFFFF_FFFF, flit, 1'b1);
    return flit;
  endfunction

  // Whole one-flit packet, with the complemented CRC for a data command
  function automatic flit_t packet_image(input logic [5:0] command, input logic [7:0] rrp,
                                         input logic [6:0] rtc);
    flit_t flit;
    flit = control_packet(command, rrp, rtc, 1'b0);
    if (!is_control(command))
      flit[TAIL_CRC_LSB +: 32] = ~flit[TAIL_CRC_LSB +: 32];
    return flit;
  endfunction

  function automatic flit_t clear_packet(input logic [7:0] rrp, input logic [6:0] rtc);
    flit_t flit;
    flit = control_packet(CMD_IRTRY, rrp, rtc, 1'b0);
    flit[TAIL_CLEAR_ERROR] = 1'b1;
    flit[TAIL_CRC_LSB +: 32] = crc_step(32'hFFFF_FFFF, flit, 1'b1);
    return flit;
  endfunction

  function automatic flit_t answer_packet(input logic [7:0] rrp, input logic [6:0] rtc);
    flit_t flit;
    flit = control_packet(CMD_INIT, rrp, rtc, 1'b0);
    flit[TAIL_CLEAR_ERROR] = 1'b1;
    flit[TAIL_CRC_LSB +: 32] = crc_step(32'hFFFF_FFFF, flit, 1'b1);
    return flit;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------
  int  errors = 0;
  bit  loss_window = 1'b0;
  bit  fault_lose_tokens = 1'b0;
  int  next_serial [SOURCES];
  int  expected_serial [SOURCES];
  bit  poisoned_serial [SOURCES][int];
  bit  excused_serial [SOURCES][int];
  int  delivered_good [SOURCES];
  int  delivered_poisoned [ENDS];
  int  losses [SOURCES];
  int  packets_sent [ENDS];
  int  count_init [ENDS];
  int  count_answer [ENDS];
  int  count_start [ENDS];
  int  count_clear [ENDS];
  int  count_poll [ENDS];
  int  count_poll_answer [ENDS];
  int  count_pret [ENDS];
  int  count_tret [ENDS];
  int  count_poisoned_sent [ENDS];
  int  injected [ENDS];
  int  occupancy [ENDS];
  int  max_tokens [ENDS];
  bit  sources_on = 1'b0;
  bit  withhold = 1'b0;
  bit  starve_armed = 1'b0;
  bit  long_only = 1'b0;
  bit  [ENDS-1:0] corrupt_next = '0;
  int  trial_requests [ENDS];
  int  trial_answers [ENDS];
  int  settled_inits [ENDS];
  int  request_first [ENDS];
  bit  timing_init [ENDS];
  int  round_trip_least = 1 << 30;
  int  round_trip_most = 0;
  int  false_inits = 0;
  bit  monitor_data [ENDS];
  int  monitor_length [ENDS];
  int  group_place [ENDS];
  flit_t group_first [ENDS];
  bit  stream = 1'b0;
  int  stream_flits [ENDS];

  initial begin
    if ($test$plusargs("fault_lose_tokens"))
      fault_lose_tokens = 1'b1;
    if ($test$plusargs("stream"))
      stream = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      next_serial[s] = 1;
      expected_serial[s] = 1;
      delivered_good[s] = 0;
      losses[s] = 0;
    end
    for (int e = 0; e < ENDS; e++) begin
      delivered_poisoned[e] = 0;
      packets_sent[e] = 0;
      count_init[e] = 0;
      count_answer[e] = 0;
      request_first[e] = -1;
      timing_init[e] = 1'b0;
      count_start[e] = 0;
      count_clear[e] = 0;
      count_poll[e] = 0;
      count_poll_answer[e] = 0;
      count_pret[e] = 0;
      count_tret[e] = 0;
      count_poisoned_sent[e] = 0;
      injected[e] = 0;
      occupancy[e] = 0;
      max_tokens[e] = 0;
      monitor_data[e] = 1'b0;
      monitor_length[e] = 0;
      group_place[e] = 0;
    end
  end

  // The last flit reads as a packet of one flit with the packet's own CRC
  // when the CRC register is back at all ones after the flit before it,
  // whatever the transmitter puts in the tail fields. Bits 127:96 of that
  // flit are solved for it. Fed into the register, 32 bits act as an XOR
  // into it, bit 96 at bit 31, followed by 32 shifts with zero input.
  function automatic void fix_tail_crc(input int source, input int serial, input int length);
    logic [31:0] crc;
    logic [31:0] shifted;
    logic [31:0] value;
    logic [31:0] unshifted;
    flit_t       flit;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 2; i++)
      crc = crc_step(crc, make_flit(source, serial, i, length, 1'b0), 1'b0);
    flit = make_flit(source, serial, length - 2, length, 1'b0);
    shifted = crc_step(crc, flit, 1'b1);

    // The zero-input shifts run backwards from the difference
    value = 32'hFFFF_FFFF ^ shifted;
    for (int i = 0; i < 32; i++) begin
      unshifted = value ^ (value[0] ? 32'h04C1_1DB7 : 32'h0);
      value = {value[0], unshifted[31:1]};
    end
    for (int i = 0; i < 32; i++)
      flit[96 + i] = value[31 - i];
    place_flit[source][serial * 16 + length - 2] = flit;

    if (crc_step(crc, flit, 1'b0) != 32'hFFFF_FFFF) begin
      $display("ERROR %0d: source %0d serial %0d: flit %0d leaves the CRC at %h, not all ones",
               cycle, source, serial, length - 2, crc_step(crc, flit, 1'b0));
      errors++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  // Each flag acts on the next matching packet from its end, on the link
  typedef enum int {
    FAULT_DATA_CRC,     // CRC of a data packet
    FAULT_TRET_CRC,     // CRC of a TRET
    FAULT_PRET_CRC,     // CRC of a PRET
    FAULT_START_CRC,    // CRC of an IRTRY with START_RETRY
    FAULT_CLEAR_CRC,    // CRC of an IRTRY with CLEAR_ERROR
    FAULT_LONGER,       // LNG of a short data header raised to 9, new data stops
    FAULT_SHORTER,      // LNG of a longer data header cut to 1
    FAULT_LOSE_PACKET,  // a one-flit data packet vanishes
    FAULT_LOSE_FLIT,    // the second flit of a data packet vanishes
    FAULT_CUT_PASS,     // cclk reset alone after two to four flits of a 9-flit pass-through packet
    FAULT_MISFRAME,     // LNG of the offered two-flit packet with a false header cut to 1
    FAULT_KINDS
  } fault_t;

  bit  drain = 1'b0;
  bit  trickle = 1'b0;
  bit  replay_hit = 1'b0;
  bit  armed [ENDS][FAULT_KINDS];
  int  case_poisoned [ENDS];
  bit  cut_open = 1'b0;
  bit  cut_request = 1'b0;
  int  cut_flits = 0;
  int  cut_serial = 0;
  int  cut_release = 0;

  // Replay range of end 0
  bit         replay_watch = 1'b0;
  bit         replay_open = 1'b0;
  logic [7:0] replay_from = '0;
  logic [7:0] replay_last = '0;
  logic [7:0] retry_rrp = '0;
  logic [7:0] sent_frp = 8'hFF;
  int         sent_frp_cycle = 0;
  int         replay_edges = 0;
  int         replay_misses = 0;
  int         offer_delay = 1;
  int         offer_at [ENDS];
  bit         offer_false [ENDS];

  // Case 13 state. End 1's input is also framed by LNG alone, as the
  // receiver framed it before it framed each flit alone after a failure.
  bit  quiet_wait = 1'b0;
  int  quiet_cycles = 0;
  int  false_serial = 0;
  int  case_starts = 0;
  int  case_failures = 0;
  bit  lng_framing = 1'b0;
  int  lng_left = 0;
  int  lng_length = 0;
  int  clear_depth = -1;

  // Cases 14 to 29 run one after another once the race trials are over,
  // each from an lclk reset of both ends
  localparam int CASE_DATA_INIT       = 14;
  localparam int CASE_REINIT_PACKET   = 15;
  localparam int CASE_FAILED_SINGLE   = 16;
  localparam int CASE_PACKET_IN_DATA  = 17;
  localparam int CASE_LATE_END        = 18;
  localparam int CASE_IMAGE_IN_DATA   = 19;
  localparam int CASE_IMAGES_IN_WRITE = 20;
  localparam int CASE_RAISED_READ     = 21;
  localparam int CASE_RAISED_PRET     = 22;
  localparam int CASE_IMAGE_DISCARDED = 23;
  localparam int CASE_IMAGE_ALONE     = 24;
  localparam int CASE_CLEAR_IMAGES    = 25;
  localparam int CASE_IMAGE_AFTER_CUT = 26;
  localparam int CASE_POLL            = 27;
  localparam int CASE_ANSWER_IMAGE    = 28;
  localparam int CASE_START_IMAGE     = 29;
  localparam int INIT_IMAGE_RTC       = 64;
  localparam int TAIL_RELEASE         = 4;
  localparam int IMAGE_RTC_RAISE      = 40;
  localparam int RAISED_TRETS         = 12;
  localparam int REQUEST_PROMPT       = 24;
  localparam int RETRY_PERIOD         = 512;
  localparam int RETRY_PERIOD_SLACK   = 8;
  localparam int OFFER_IMAGES         = 3;

  typedef struct {
    int         length;
    logic [5:0] command;
    int         images;
    int         image_at [OFFER_IMAGES];
    flit_t      image [OFFER_IMAGES];
  } offer_t;

  typedef struct {
    logic [5:0] command;
    int         length;
    int         index;
  } image_trial_t;

  offer_t     offers [ENDS][$];
  int         link_case = -1;
  bit         case_fine = 1'b1;
  bit         case_overrun [ENDS];
  int         free_one_in [ENDS];
  bit         read_held [ENDS];
  int         corrupt_serial [ENDS];
  int         start_before_serial [ENDS];
  logic [7:0] start_rrp [ENDS];
  bit         lengthen_single [ENDS];
  int         monitor_serial [ENDS];
  logic [6:0] sent_total [ENDS];
  logic [7:0] sent_last_frp [ENDS];
  int         start_sent_at [ENDS][$];
  int         fault_arrival [ENDS];
  int         request_arrival [ENDS];
  int         controls_in [ENDS];
  int         acks [ENDS];
  int         images_written [ENDS];
  bit         raise_read [ENDS];
  int         raise_after_clear [ENDS];
  int         tails_whole [ENDS];
  int         serial_delivered [SOURCES][int];
  int         link_restarts [ENDS];
  int         wait_entries [ENDS];
  int         abort_exits [ENDS];
  int         exit_group [ENDS];
  int         exits_elsewhere [ENDS];
  bit         abort_last [ENDS];
  int         follow_serial [ENDS];
  int         follow_state [ENDS];
  int         arrived_group [ENDS][int];
  bit         arrived_image [ENDS][int];
  int         answer_flit_at [ENDS][int];
  int         start_flit_at [ENDS][int];
  int         wait_exits [ENDS];
  int         answer_groups [ENDS];
  int         retries_taken [ENDS];

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      case_overrun[e] = 1'b0;
      free_one_in[e] = 0;
      read_held[e] = 1'b0;
      corrupt_serial[e] = -1;
      start_before_serial[e] = -1;
      start_rrp[e] = '0;
      lengthen_single[e] = 1'b0;
      monitor_serial[e] = 0;
      sent_total[e] = '0;
      sent_last_frp[e] = 8'hFF;
      fault_arrival[e] = -1;
      request_arrival[e] = -1;
      controls_in[e] = 0;
      acks[e] = 0;
      images_written[e] = 0;
      raise_read[e] = 1'b0;
      raise_after_clear[e] = 0;
      tails_whole[e] = 0;
      link_restarts[e] = 0;
      wait_entries[e] = 0;
      abort_exits[e] = 0;
      exit_group[e] = 0;
      exits_elsewhere[e] = 0;
      abort_last[e] = 1'b0;
      follow_serial[e] = -1;
      follow_state[e] = 0;
      wait_exits[e] = 0;
      answer_groups[e] = 0;
      retries_taken[e] = 0;
    end
  end

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      offer_at[e] = -1;
      offer_false[e] = 1'b0;
      for (int f = 0; f < FAULT_KINDS; f++)
        armed[e][f] = 1'b0;
    end
  end

  function automatic string case_name(input int number);
    case (number)
      0:       return "corrupted data packet";
      1:       return "corrupted data packet, then a corrupted TRET the other way";
      2:       return "data header made longer, absorbing the packets behind it";
      3:       return "data header made shorter";
      4:       return "one-flit data packet lost";
      5:       return "flit of a longer data packet lost";
      6:       return "corrupted data packet and corrupted START_RETRY";
      7:       return "corrupted data packets both ways at once";
      8:       return "corrupted data packet each way, the second during the first replay";
      9:       return "corrupted data packet and corrupted CLEAR_ERROR";
      10:      return "cclk reset alone cuts a pass-through packet being sent";
      11:      return "corrupted TRET";
      12:      return "corrupted PRET, a one-flit packet just ahead of the CLEAR_ERROR";
      default: return "two-flit data header cut to one, its data flit read as a 9-flit header";
    endcase
  endfunction

  task automatic arm_case(input int number);
    for (int e = 0; e < ENDS; e++)
      case_poisoned[e] = count_poisoned_sent[e];
    case (number)
      0:  armed[0][FAULT_DATA_CRC] = 1'b1;
      1:  begin
            armed[0][FAULT_DATA_CRC] = 1'b1;
            armed[1][FAULT_TRET_CRC] = 1'b1;
          end
      2:  armed[0][FAULT_LONGER] = 1'b1;
      3:  armed[1][FAULT_SHORTER] = 1'b1;
      4:  armed[0][FAULT_LOSE_PACKET] = 1'b1;
      5:  armed[1][FAULT_LOSE_FLIT] = 1'b1;
      6:  begin
            armed[0][FAULT_DATA_CRC] = 1'b1;
            armed[1][FAULT_START_CRC] = 1'b1;
          end
      7:  begin
            armed[0][FAULT_DATA_CRC] = 1'b1;
            armed[1][FAULT_DATA_CRC] = 1'b1;
          end
      8:  begin
            armed[0][FAULT_DATA_CRC] = 1'b1;
            replay_hit = 1'b1;
          end
      9:  begin
            armed[0][FAULT_DATA_CRC] = 1'b1;
            armed[0][FAULT_CLEAR_CRC] = 1'b1;
          end
      10: begin
            long_only = 1'b1;
            trickle = 1'b1;
            loss_window = 1'b1;
          end
      11: armed[0][FAULT_TRET_CRC] = 1'b1;
      12: begin
            drain = 1'b1;
            replay_watch = 1'b1;
            replay_edges = 0;
          end
      default: begin
            drain = 1'b1;
            quiet_wait = 1'b1;
            armed[0][FAULT_MISFRAME] = 1'b1;
            case_starts = count_start[1];
            case_failures = int'(crc_errors[1]);
            clear_depth = -1;
          end
    endcase
  endtask

  task automatic check_case(input int number);
    bit fine;
    fine = 1'b1;
    for (int e = 0; e < ENDS; e++) begin
      for (int f = 0; f < FAULT_KINDS; f++) begin
        if (armed[e][f]) begin
          $display("ERROR %0d: case %0d: fault %0d of end %0d never met its packet", cycle, number, f, e);
          fine = 1'b0;
          armed[e][f] = 1'b0;
        end
      end
      if (tokens[e] != 8'(BUF_FLITS) || occupancy[e] != 0 || error_abort[e] || !initialized[e]) begin
        $display("ERROR %0d: case %0d: end %0d holds %0d tokens, %0d flits in its buffer, error abort %0d",
                 cycle, number, e, tokens[e], occupancy[e], error_abort[e]);
        fine = 1'b0;
      end
    end
    if (number == 8 && replay_hit) begin
      $display("ERROR %0d: case 8: no replay met a second error", cycle);
      fine = 1'b0;
    end
    if (number == 10 && (cut_open || count_poisoned_sent[0] == case_poisoned[0])) begin
      $display("ERROR %0d: case 10: the cut packet did not end poisoned", cycle);
      fine = 1'b0;
    end
    if (number == 12) begin
      replay_watch = 1'b0;
      if (replay_open) begin
        $display("ERROR %0d: case 12: end 0 replayed from FRP %h but never reached FRP %h",
                 cycle, 8'(replay_from + 1), replay_last);
        fine = 1'b0;
      end
      if (replay_edges == 0) begin
        $display("ERROR %0d: case 12: no data packet left in the cycle before a CLEAR_ERROR", cycle);
        fine = 1'b0;
      end
      if (replay_misses != 0)
        fine = 1'b0;
      if (fine)
        $display("case 12: %0d replays began with the packet sent just ahead of their CLEAR_ERROR",
                 replay_edges);
    end

    // Framed by LNG alone, the first CLEAR_ERROR group starts inside the
    // packet that the false header opens. The receiver must still take it,
    // so one retry request is enough.
    if (number == 13) begin
      quiet_wait = 1'b0;
      lng_framing = 1'b0;
      if (int'(crc_errors[1]) == case_failures) begin
        $display("ERROR %0d: case 13: end 1 counted no failed packet", cycle);
        fine = 1'b0;
      end
      if (clear_depth <= 0) begin
        $display("ERROR %0d: case 13: framed by LNG, no CLEAR_ERROR fell inside a misframed packet", cycle);
        fine = 1'b0;
      end
      if (count_start[1] - case_starts != 1) begin
        $display("ERROR %0d: case 13: end 1 sent %0d retry requests, one expected",
                 cycle, count_start[1] - case_starts);
        fine = 1'b0;
      end
      if (expected_serial[0] <= false_serial) begin
        $display("ERROR %0d: case 13: packet %0d of source 0 not delivered", cycle, false_serial);
        fine = 1'b0;
      end
      if (fine)
        $display("case 13: framed by LNG, the first CLEAR_ERROR is flit %0d of a %0d-flit packet",
                 clear_depth + 1, lng_length);
    end
    if (fine)
      $display("case %0d: %s: tokens back, both ends running", number, case_name(number));
    else
      errors++;
  endtask

  // The reset end sends requests until an answer is back, one more at most
  // for each 64 cycles of round trip, and the partner sends no request
  task automatic check_reset(input int reset_end);
    int partner;
    int requests [ENDS];
    int answers [ENDS];
    bit fine;
    partner = 1 - reset_end;
    fine = 1'b1;
    for (int e = 0; e < ENDS; e++) begin
      requests[e] = count_init[e] - count_answer[e] - trial_requests[e];
      answers[e] = count_answer[e] - trial_answers[e];
      if (!initialized[e] || count_init[e] != settled_inits[e])
        fine = 1'b0;
    end
    if (requests[reset_end] == 0 || requests[reset_end] > (4 * latency + 40) / 64 + 2
        || requests[partner] != 0 || answers[reset_end] != 0
        || answers[partner] == 0 || answers[partner] > requests[reset_end] || timing_init[reset_end])
      fine = 1'b0;
    if (fine) begin
      $display("lclk reset of end %0d alone: %0d requests, %0d answers, both ends running",
               reset_end, requests[reset_end], answers[partner]);
    end else begin
      $display("ERROR %0d: lclk reset of end %0d: requests %0d and %0d, answers %0d and %0d, initialized %b, INITs after the exchange %0d",
               cycle, reset_end, requests[0], requests[1], answers[0], answers[1], initialized,
               count_init[0] + count_init[1] - settled_inits[0] - settled_inits[1]);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // lclk resets drive the cclk copies through two flops, and the reverse
  logic [ENDS-1:0] link_sync1;
  logic [ENDS-1:0] core_sync1;

  always @(posedge cclk) begin
    link_sync1 <= rst;
    pass_link_rst <= link_sync1;
  end

  always @(posedge lclk) begin
    core_sync1 <= pass_rst;
    core_rst <= core_sync1;
  end

  // The core side of end 0 leaves reset well after its link side, so that
  // its first INIT waits for the free entries to be known
  initial begin
    rst = '1;
    pass_rst = '1;
    repeat (12) @(posedge lclk);
    rst <= '0;
    pass_rst[1] <= 1'b0;
    repeat (CORE_LATE) @(posedge lclk);
    pass_rst[0] <= 1'b0;
    repeat (100) @(posedge lclk);
    sources_on = 1'b1;
  end

  always @(posedge lclk) begin
    if (stream) begin
      if (cycle == stop_at)
        sources_on = 1'b0;
    end else begin
    if (cycle == CORE_RESET_AT) begin
      loss_window = 1'b1;
      pass_rst[0] <= 1'b1;
    end
    if (cycle == CORE_RESET_AT + 80)
      pass_rst[0] <= 1'b0;
    if ((cycle == CORE_RESET_AT + 2000) || (cycle == LINK_RESET_AT + 3 * RESET_WINDOW))
      loss_window = 1'b0;

    // Each end alone takes an lclk reset in traffic. The partner must
    // answer without sending a request, the exchange must end within the
    // window, and no INIT may follow.
    for (int e = 0; e < ENDS; e++) begin
      int step;
      step = cycle - (LINK_RESET_AT + e * RESET_WINDOW);
      if (step == 0) begin
        loss_window = 1'b1;
        rst[e] <= 1'b1;
        for (int end_index = 0; end_index < ENDS; end_index++) begin
          trial_requests[end_index] = count_init[end_index] - count_answer[end_index];
          trial_answers[end_index] = count_answer[end_index];
        end
      end
      if (step == link_reset_cycles) begin
        rst[e] <= 1'b0;
        request_first[e] = -1;
        timing_init[e] = 1'b1;
      end
      if (step == RESET_WINDOW - 300)
        for (int end_index = 0; end_index < ENDS; end_index++)
          settled_inits[end_index] = count_init[end_index];
      if (step == RESET_WINDOW - 1)
        check_reset(e);
    end
    if (cut_request) begin
      cut_request = 1'b0;
      cut_release = cycle + 80;
      pass_rst[0] <= 1'b1;
    end
    if (cycle == cut_release)
      pass_rst[0] <= 1'b0;
    if (cycle == WITHHOLD_FROM)
      withhold = 1'b1;
    if (cycle == WITHHOLD_TO)
      withhold = 1'b0;

    // Both ends replay while their credit is spent. Packets of the longest
    // kind make sure that a replayed one needs more tokens than are left,
    // which the tokens taken back at the replay's start must cover.
    if (cycle == STARVE_AT) begin
      withhold = 1'b1;
      long_only = 1'b1;
      starve_armed = 1'b1;
    end
    if (starve_armed) begin
      starve_armed = 1'b0;
      corrupt_next = '1;
    end
    if (cycle == STARVE_AT + 700) begin
      withhold = 1'b0;
      long_only = 1'b0;
    end
    if (cycle == STARVE_TO) begin
      for (int e = 0; e < ENDS; e++) begin
        if (error_abort[e]) begin
          $display("ERROR %0d: end %0d is still in error abort after the replays without credit", cycle, e);
          errors++;
        end
      end
    end

    // Directed cases, each followed by a drain after which every token
    // must be back and no end in error abort
    if (cycle >= CASES_AT && cycle < stop_at) begin
      int number;
      int step;
      number = (cycle - CASES_AT) / case_cycles;
      step = (cycle - CASES_AT) % case_cycles;
      if (step == 100)
        arm_case(number);

      // Each trial of case 12 sends end 0 a one-flit packet, whose PRET is
      // corrupted on its way back. End 0 is then offered a one-flit packet
      // one cycle later in each trial, counted from the first flit of the
      // START_RETRY group leaving end 1, so that one trial puts it on the
      // wire in the cycle before the CLEAR_ERROR group. End 0 takes the
      // group at its ninth flit, so the offers start eight cycles later
      // than for a single flit.
      if (number == 12 && step >= TRIALS_AT && step < TRIALS_AT + TRIALS * trial_cycles
          && (step - TRIALS_AT) % trial_cycles == 0) begin
        if (replay_open) begin
          $display("ERROR %0d: case 12: end 0 replayed from FRP %h but never reached FRP %h",
                   cycle, 8'(replay_from + 1), replay_last);
          replay_misses++;
          replay_open = 1'b0;
        end
        offer_delay = offer_first + (step - TRIALS_AT) / trial_cycles;
        offer_at[1] = cycle + 1;
        armed[0][FAULT_PRET_CRC] = 1'b1;
      end

      // Packets queued before the pass-through flits slowed down are gone
      // by then, so the reset meets a packet whose rest is still to come
      if (number == 10 && step == 300)
        armed[0][FAULT_CUT_PASS] = 1'b1;
      if (step == case_cycles / 2)
        drain = 1'b1;
      // A packet lost to the cclk reset of case 10 may be found only by the
      // first packets of the next case
      if (step == case_cycles - 1) begin
        check_case(number);
        drain = 1'b0;
        long_only = 1'b0;
        trickle = 1'b0;
        if (number != 10)
          loss_window = 1'b0;
      end
      if (number == 11 && step == 300)
        loss_window = 1'b0;

      // Case 13 offers its packet once the wires are idle and every token
      // is back, so that nothing but the replays follows it to end 1. Framed
      // by LNG, the data flit then opens a 9-flit packet that holds the
      // first eight flits of the CLEAR_ERROR group. No such packet can hold
      // the ninth, which the receiver takes however it frames.
      if (number == 13 && quiet_wait && quiet_cycles >= QUIET_CYCLES
          && tokens[0] == 8'(BUF_FLITS) && tokens[1] == 8'(BUF_FLITS)
          && occupancy[0] == 0 && occupancy[1] == 0) begin
        quiet_wait = 1'b0;
        offer_false[0] = 1'b1;
        offer_at[0] = cycle + 1;
      end
    end

    if (cycle == stop_at)
      sources_on = 1'b0;

    // Both ends reset, end 1 released later by one more cycle each trial, so
    // that an INIT from the partner meets every phase of the INIT timer.
    // Requests repeat every 64 cycles until an answer is back, and each
    // end answers no more requests than its partner sent.
    if (cycle >= race_at && cycle < race_at + RACE_TRIALS * race_cycles) begin
      int trial;
      int step;
      trial = (cycle - race_at) / race_cycles;
      step = (cycle - race_at) % race_cycles;
      if (step == 0) begin
        rst <= '1;
        for (int e = 0; e < ENDS; e++) begin
          trial_requests[e] = count_init[e] - count_answer[e];
          trial_answers[e] = count_answer[e];
        end
      end
      if (step == 10)
        rst[0] <= 1'b0;
      if (step == 10 + trial)
        rst[1] <= 1'b0;
      if (step == race_cycles - 100)
        for (int e = 0; e < ENDS; e++)
          settled_inits[e] = count_init[e];
      if (step == race_cycles - 1) begin
        for (int e = 0; e < ENDS; e++) begin
          int requests;
          int answers;
          int partner_requests;
          requests = count_init[e] - count_answer[e] - trial_requests[e];
          answers = count_answer[e] - trial_answers[e];
          partner_requests = count_init[1-e] - count_answer[1-e] - trial_requests[1-e];
          if (!initialized[e] || error_abort[e] || tokens[e] != 8'(BUF_FLITS)
              || count_init[e] != settled_inits[e]
              || requests > (trial + 4 * latency + 40) / 64 + 2 || answers > partner_requests) begin
            $display("ERROR %0d: INIT race %0d: end %0d initialized %0d, tokens %0d, %0d requests, %0d answers",
                     cycle, trial, e, initialized[e], tokens[e], requests, answers);
            errors++;
          end
        end
      end
    end
    end
  end

  // --------------------------------------------------------------------------
  // Released response sources, lclk
  // --------------------------------------------------------------------------
  int rel_length [ENDS];
  int rel_index [ENDS];
  int rel_serial [ENDS];
  bit rel_poison [ENDS];
  bit rel_active [ENDS];
  bit rel_steady [ENDS];
  int hold_serial [ENDS];

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      rel_active[e] = 1'b0;
      rel_steady[e] = 1'b0;
      hold_serial[e] = -1;
      rel_valid[e] = 1'b0;
    end
  end

  always @(posedge lclk) begin
    for (int e = 0; e < ENDS; e++) begin
      if (rst[e] || core_rst[e]) begin
        rel_active[e] = 1'b0;
        rel_valid[e] <= 1'b0;
      end else begin
        if (rel_valid[e] && rel_ready[e]) begin
          rel_index[e]++;
          if (rel_index[e] == rel_length[e]) begin
            rel_active[e] = 1'b0;
            rel_steady[e] = 1'b0;
            if (tag_gated[e])
              tags_free[e]++;
          end
        end

        // Offered packet, valid in every cycle until taken. It has one
        // flit, or two with a false header in the second.
        if (!rel_active[e] && cycle == offer_at[e]) begin
          rel_active[e] = 1'b1;
          rel_steady[e] = 1'b1;
          rel_index[e] = 0;
          rel_length[e] = offer_false[e] ? 2 : 1;
          rel_serial[e] = next_serial[2*e];
          rel_poison[e] = 1'b0;
          if (offer_false[e]) begin
            offer_false[e] = 1'b0;
            false_header[2*e][rel_serial[e]] = 1'b1;
            false_serial = rel_serial[e];
          end
          next_serial[2*e]++;
        end

        if (!rel_active[e] && offers[e].size() > 0) begin
          offer_t offer;
          offer = offers[e].pop_front();
          rel_active[e] = 1'b1;
          rel_steady[e] = 1'b1;
          rel_index[e] = 0;
          rel_length[e] = offer.length;
          rel_serial[e] = next_serial[2*e];
          rel_poison[e] = 1'b0;
          header_command[2*e][rel_serial[e]] = offer.command;
          for (int i = 0; i < offer.images; i++) begin
            place_flit[2*e][rel_serial[e] * 16 + offer.image_at[i]] = offer.image[i];
            place_image[2*e][rel_serial[e] * 16 + offer.image_at[i]] = 1'b1;
          end
          if (offer.images > 0 && offer.image_at[offer.images - 1] == offer.length - 1)
            fix_tail_crc(2*e, rel_serial[e], offer.length);
          next_serial[2*e]++;
        end

        if (!rel_active[e] && sources_on && !drain && !(cycle >= QUIET_FROM && cycle < QUIET_TO)
            && (stream || ($urandom % 3 == 0))) begin
          rel_active[e] = 1'b1;
          rel_index[e] = 0;
          rel_length[e] = stream ? 5 : long_only ? MAX_FLITS : 1 + $urandom % MAX_FLITS;
          rel_serial[e] = next_serial[2*e];
          rel_poison[e] = !stream && (($urandom % 40) == 0);
          if (rel_poison[e])
            poisoned_serial[2*e][rel_serial[e]] = 1'b1;
          next_serial[2*e]++;
        end
        rel_valid[e] <= rel_active[e] && !(rel_serial[e] == hold_serial[e] && rel_index[e] == rel_length[e] - 1)
                        && (stream || rel_steady[e] || ($urandom % 8 != 0));
        rel_flit[e] <= make_flit(2*e, rel_serial[e], rel_index[e], rel_length[e], rel_poison[e]);
        rel_last[e] <= rel_index[e] == rel_length[e] - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through sources, cclk
  // --------------------------------------------------------------------------
  int pass_length [ENDS];
  int pass_index [ENDS];
  int pass_serial [ENDS];
  bit pass_active [ENDS];
  realtime pass_taken [ENDS][int];
  realtime latency_least = 1.0e9;
  realtime latency_most = 0.0;

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      pass_active[e] = 1'b0;
      pass_valid[e] = 1'b0;
    end
  end

  always @(posedge cclk) begin
    for (int e = 0; e < ENDS; e++) begin
      if (pass_rst[e]) begin
        pass_active[e] = 1'b0;
        pass_valid[e] <= 1'b0;
      end else begin
        if (pass_valid[e] && pass_ready[e]) begin
          if (pass_index[e] == 0)
            pass_taken[e][pass_serial[e]] = $realtime;
          pass_index[e]++;
          if (pass_index[e] == pass_length[e])
            pass_active[e] = 1'b0;
        end
        if (!pass_active[e] && sources_on && !drain && !stream && ($urandom % 4 == 0)) begin
          pass_active[e] = 1'b1;
          pass_index[e] = 0;
          pass_length[e] = long_only ? MAX_FLITS : 1 + $urandom % MAX_FLITS;
          pass_serial[e] = next_serial[2*e+1];
          next_serial[2*e+1]++;
        end
        pass_valid[e] <= pass_active[e] && (trickle ? ($urandom % 3 == 0) : ($urandom % 6 != 0));
        pass_flit[e] <= make_flit(2*e+1, pass_serial[e], pass_index[e], pass_length[e], 1'b0);
        pass_last[e] <= pass_index[e] == pass_length[e] - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request buffer models and delivery check
  // --------------------------------------------------------------------------
  flit_t got_flits [ENDS][$];
  int    got_length [ENDS];

  // Entries that the partner paid no token for: the raised part of a packet
  // whose LNG the channel raised, and the whole of a packet that the channel
  // made up. A flit that arrives in cycle c is seen written here at c + 5.
  localparam int WRITE_STAGE = 5;

  bit    entry_paid [ENDS][$];
  int    paid_left [ENDS];
  int    unpaid [ENDS];
  int    paid_at [ENDS][int];

  function automatic void free_entries(input int e, input int count);
    for (int i = 0; i < count && entry_paid[e].size() > 0; i++)
      if (!entry_paid[e].pop_front())
        unpaid[e]--;
  endfunction

  // Tag-gated read side of case 27. Whole packets leave the buffer in
  // order, a request only once it has a tag, and the tag is held until the
  // transmitter of the same end takes the last flit of the response. A
  // poisoned packet is dropped without a tag.
  typedef struct {
    int length;
    bit poisoned;
    int response;
  } stored_t;

  bit      tag_gated [ENDS];
  int      tags_free [ENDS];
  stored_t stored [ENDS][$];
  int      head_left [ENDS];
  bit      head_poisoned [ENDS];
  int      dropped_at [ENDS];

  initial
    for (int e = 0; e < ENDS; e++) begin
      tag_gated[e] = 1'b0;
      tags_free[e] = 0;
      head_left[e] = 0;
      dropped_at[e] = -1;
    end

  // A read of D data flits is answered with D + 1 flits, a write with one
  function automatic stored_t stored_packet(input int e);
    stored_t    item;
    logic [5:0] command;
    item.length = got_length[e];
    item.poisoned = got_flits[e][got_length[e] - 1][127:96] == 32'hFFFF_FFFF;
    command = got_flits[e][0][5:0];
    item.response = (command >= CMD_RD && command <= CMD_RD + 6'd7) ? int'(command - CMD_RD) + 2 : 1;
    return item;
  endfunction

  task automatic read_tagged(input int e, output int freed);
    stored_t head;
    if (head_left[e] == 0 && stored[e].size() > 0 && (stored[e][0].poisoned || tags_free[e] > 0)) begin
      head = stored[e].pop_front();
      head_left[e] = head.length;
      head_poisoned[e] = head.poisoned;
      if (!head.poisoned) begin
        tags_free[e]--;
        offer(e, head.response, data_command(head.response));
      end
    end
    freed = (head_left[e] > 1) ? 2 : head_left[e];
    head_left[e] -= freed;
    if (freed > 0 && head_left[e] == 0 && head_poisoned[e])
      dropped_at[e] = cycle;
  endtask

  task automatic check_packet(input int e);
    flit_t first;
    flit_t expected;
    int    source;
    int    serial;
    int    length;
    logic [31:0] mark;
    first = got_flits[e][0];
    length = got_length[e];
    mark = got_flits[e][length-1][127:96];
    if (mark == 32'hFFFF_FFFF) begin
      delivered_poisoned[e]++;
      if (link_case == CASE_RAISED_READ)
        for (int i = 1; i < length; i++)
          if (got_flits[e][i] !== ((i == length - 1) ? {32'hFFFF_FFFF, 96'd0} : 128'd0)) begin
            case_error($sformatf("end %0d wrote flit %0d of a %0d-flit poisoned packet, not a filler",
                                 e, i, length));
            break;
          end
      return;
    end
    if (mark != 32'h0) begin
      $display("ERROR %0d: end %0d tail CRC field %h is neither mark", cycle, e, mark);
      errors++;
      return;
    end
    source = int'(first[18:10]);
    serial = int'(first[55:24]);
    if (source >= SOURCES || (source / 2) == e) begin
      $display("ERROR %0d: end %0d packet from source %0d", cycle, e, source);
      errors++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      expected = make_flit(source, serial, i, length, 1'b0);
      if (i == length - 1) begin
        expected[127:64] = got_flits[e][i][127:64];
      end
      if (got_flits[e][i] !== expected) begin
        $display("ERROR %0d: end %0d source %0d serial %0d flit %0d differs", cycle, e, source, serial, i);
        errors++;
        return;
      end
    end
    if (!serial_delivered[source].exists(serial))
      serial_delivered[source][serial] = 0;
    serial_delivered[source][serial]++;
    if (serial < expected_serial[source]) begin
      $display("ERROR %0d: end %0d source %0d serial %0d again, expected %0d", cycle, e, source, serial, expected_serial[source]);
      errors++;
    end else begin
      for (int s = expected_serial[source]; s < serial; s++) begin
        if (!poisoned_serial[source].exists(s) && !excused_serial[source].exists(s)) begin
          losses[source]++;
          if (!loss_window) begin
            $display("ERROR %0d: end %0d source %0d serial %0d lost", cycle, e, source, s);
            errors++;
          end
        end
      end
      expected_serial[source] = serial + 1;
      delivered_good[source]++;
    end
  endtask

  always @(posedge lclk) begin
    for (int e = 0; e < ENDS; e++) begin
      int freed;
      freed = 0;
      if (rst[e] || core_rst[e]) begin
        entry_paid[e].delete();
        unpaid[e] = 0;
        stored[e].delete();
        head_left[e] = 0;
      end
      if (rst[e]) begin
        occupancy[e] = 0;
        got_flits[e].delete();
      end else if (core_rst[e]) begin
        // As in the request buffer, a flit written while the core side is
        // in reset is dropped and its token returned at once
        freed = occupancy[e] + (buf_valid[e] ? 1 : 0);
        occupancy[e] = 0;
        got_flits[e].delete();
      end else begin
        if (read_held[e]) begin
          freed = 0;
        end else if (tag_gated[e]) begin
          read_tagged(e, freed);
          occupancy[e] -= freed;
        end else if (free_one_in[e] > 0) begin
          if (occupancy[e] > 0 && ($urandom % free_one_in[e] == 0)) begin
            freed = 1;
            occupancy[e]--;
          end
        end else if (!withhold && occupancy[e] > 0 && (stream || ($urandom % 4 != 0))) begin
          freed = 1 + (($urandom % 2 == 0 && occupancy[e] > 1) ? 1 : 0);
          occupancy[e] -= freed;
        end
        free_entries(e, freed);
        if (buf_valid[e] && link_case >= 0 && whole_packet(buf_flit[e])) begin
          if (image_in_place(e, buf_flit[e]))
            images_written[e]++;
          else
            case_error($sformatf("end %0d wrote a flit that is a whole %s packet into its buffer",
                                 e, command_name(buf_flit[e][5:0])));
        end
        if (buf_valid[e]) begin
          occupancy[e]++;
          if (occupancy[e] > BUF_FLITS) begin
            $display("ERROR %0d: end %0d request buffer overrun", cycle, e);
            errors++;
          end
          if (got_flits[e].size() == 0) begin
            got_length[e] = int'(buf_flit[e][9:6]);
            paid_left[e] = paid_at[e].exists(cycle - WRITE_STAGE) ? paid_at[e][cycle - WRITE_STAGE] : MAX_FLITS;
          end
          entry_paid[e].push_back(paid_left[e] > 0);
          if (paid_left[e] > 0)
            paid_left[e]--;
          else
            unpaid[e]++;
          got_flits[e].push_back(buf_flit[e]);
          if (got_flits[e].size() == got_length[e]) begin
            check_packet(e);
            if (tag_gated[e])
              stored[e].push_back(stored_packet(e));
            got_flits[e].delete();
          end
        end
      end
      if (fault_lose_tokens && freed > 0 && ($urandom % 50 == 0))
        freed = freed - 1;
      buf_freed[e] <= 7'(freed);
      if (core_rst[e])
        buf_free_entries[e] <= 'x;
      else
        buf_free_entries[e] <= 7'(BUF_FLITS - occupancy[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Link monitors and channels
  // --------------------------------------------------------------------------
  typedef struct {
    flit_t flit;
    int    arrival;
    bit    header;
    bit    altered;
    bit    faulted;
    bit    image;
    int    group;
    int    paid;
  } wire_flit_t;

  typedef struct {
    int due;
    bit group;
  } act_t;

  // Flits from the wire to the receiver's second stage
  localparam int CHECK_STAGE = 4;

  wire_flit_t channel [ENDS][$];
  act_t       act_due [ENDS][$];
  int         run_count [ENDS];
  logic [3:0] run_kind [ENDS];
  int         monitor_left [ENDS];
  int         monitor_source [ENDS];
  logic [31:0] monitor_crc [ENDS];
  int         pause_until [ENDS];
  bit         pause_armed [ENDS];

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      monitor_left[e] = 0;
      pause_until[e] = 0;
      pause_armed[e] = 1'b0;
      rx_valid[e] = 1'b0;
      stream_flits[e] = 0;
      run_count[e] = 0;
      run_kind[e] = '0;
    end
  end

  // Groups as the receiver takes them: flits in a row that each read as a
  // one-flit IRTRY or INIT of one kind, data flits included, taken at the
  // ninth. A poll and its answer differ in ANSWER alone.
  function automatic bit group_taken(input int e, input flit_t flit);
    logic [3:0] kind;
    if (!(flit[9:6] == 4'd1 && (flit[5:0] == CMD_IRTRY || flit[5:0] == CMD_INIT)
          && flit[127:96] == crc_step(32'hFFFF_FFFF, flit, 1'b1))) begin
      run_count[e] = 0;
      return 1'b0;
    end
    kind = {flit[5:0] == CMD_INIT, flit[TAIL_START_RETRY], flit[TAIL_CLEAR_ERROR], flit[TAIL_ANSWER]};
    run_count[e] = (run_count[e] != 0 && kind == run_kind[e]) ? run_count[e] + 1 : 1;
    run_kind[e] = kind;
    if (run_count[e] != GROUP_FLITS)
      return 1'b0;
    run_count[e] = 0;
    return 1'b1;
  endfunction

  // Link control packets that the receiver must act on
  always @(posedge lclk)
    for (int e = 0; e < ENDS; e++)
      while (act_due[e].size() > 0 && act_due[e][0].due <= cycle) begin
        act_t act;
        act = act_due[e].pop_front();
        if (act.group || !error_abort[e])
          controls_in[e]++;
      end

  always @(posedge lclk) begin
    for (int e = 0; e < ENDS; e++) begin
      wire_flit_t item;
      int         error_bit;
      int         length;
      bit         header;
      bit         tail;
      bit         drop;
      int         place;

      // Transmit monitor of end e, before errors are injected
      if (rst[e]) begin
        monitor_left[e] = 0;
        group_place[e] = 0;
      end
      if (!rst[e] && (tx_valid[e] === 1'b1) && $isunknown(tx_flit[e])) begin
        $display("ERROR %0d: end %0d sent a flit with unknown bits", cycle, e);
        errors++;
      end

      // An IRTRY or INIT leaves as nine equal flits in nine cycles, and
      // counts once, at its first flit
      place = 0;
      if (!rst[e] && group_place[e] != 0) begin
        place = group_place[e] + 1;
        if (tx_valid[e] !== 1'b1 || tx_flit[e] !== group_first[e]) begin
          $display("ERROR %0d: end %0d sent flit %0d of an IRTRY or INIT group %s", cycle, e, place,
                   (tx_valid[e] !== 1'b1) ? "after a gap" : "unlike its first");
          errors++;
        end
        group_place[e] = (place == GROUP_FLITS) ? 0 : place;
      end
      if (tx_valid[e] && !rst[e]) begin
        header = (monitor_left[e] == 0);
        if (header && place == 0 && tx_flit[e][9:6] == 4'd1
            && (tx_flit[e][5:0] == CMD_IRTRY || tx_flit[e][5:0] == CMD_INIT)) begin
          place = 1;
          group_place[e] = 1;
          group_first[e] = tx_flit[e];
        end
        if (header) begin
          length = int'(tx_flit[e][9:6]);
          monitor_left[e] = length;
          monitor_crc[e] = 32'hFFFF_FFFF;
            if (int'(tx_flit[e][18:10]) == 2*e + 1 && tx_flit[e][5:0] != CMD_PRET
              && cycle >= QUIET_FROM && cycle < QUIET_TO
              && pass_taken[e].exists(int'(tx_flit[e][55:24]))) begin
            realtime latency;
            latency = $realtime - pass_taken[e][int'(tx_flit[e][55:24])];
            if (latency < latency_least)
              latency_least = latency;
            if (latency > latency_most)
              latency_most = latency;
          end
        monitor_data[e] = !is_control(tx_flit[e][5:0]) || (length != 1);
        monitor_length[e] = length;
        monitor_source[e] = int'(tx_flit[e][18:10]);
        monitor_serial[e] = int'(tx_flit[e][55:24]);
        if (monitor_data[e])
          packets_sent[e]++;
        else if (place <= 1) case (tx_flit[e][5:0])
            CMD_INIT: begin
              count_init[e]++;
              if (tx_flit[e][TAIL_CLEAR_ERROR])
                count_answer[e]++;
              else if (request_first[e] < 0)
                request_first[e] = cycle;
            end
            CMD_PRET:  count_pret[e]++;
            CMD_TRET:  count_tret[e]++;
            CMD_IRTRY: begin
              if (tx_flit[e][TAIL_START_RETRY]) begin
                count_start[e]++;
                start_sent_at[e].push_back(cycle);
              end
              if (tx_flit[e][TAIL_CLEAR_ERROR])
                count_clear[e]++;
              if (tx_flit[e][TAIL_ANSWER])
                count_poll_answer[e]++;
              else if (!tx_flit[e][TAIL_START_RETRY] && !tx_flit[e][TAIL_CLEAR_ERROR])
                count_poll[e]++;
            end
          endcase
        end
        tail = (monitor_left[e] == 1);
        if (tail && !header && whole_packet(tx_flit[e]))
          tails_whole[e]++;
        if (tail) begin
          if (monitor_data[e] || tx_flit[e][5:0] != CMD_INIT)
            sent_total[e] = tx_flit[e][TAIL_RTC_LSB +: 7];
          if (monitor_data[e])
            sent_last_frp[e] = tx_flit[e][TAIL_FRP_LSB +: 8];
        end
        monitor_crc[e] = crc_step(monitor_crc[e], tx_flit[e], tail);
        monitor_left[e]--;
        if (tail) begin
          if (tx_flit[e][127:96] == ~monitor_crc[e])
            count_poisoned_sent[e]++;
          else if (tx_flit[e][127:96] != monitor_crc[e]) begin
            $display("ERROR %0d: end %0d sent a bad CRC", cycle, e);
            errors++;
          end
        end

        // Replay range of end 0, from the RRP of the START_RETRY that end 1
        // sent to the last FRP that end 0 sent before its CLEAR_ERROR
        if (replay_watch && place == 1 && tx_flit[e][5:0] == CMD_IRTRY) begin
          if (e == 1 && tx_flit[e][TAIL_START_RETRY]) begin
            retry_rrp = tx_flit[e][TAIL_RRP_LSB +: 8];
            offer_at[0] = cycle + offer_delay;
          end
          if (e == 0 && tx_flit[e][TAIL_CLEAR_ERROR]) begin
            replay_from = retry_rrp;
            replay_last = sent_frp;
            replay_open = (sent_frp != retry_rrp);
            if (replay_open && sent_frp_cycle == cycle - 1)
              replay_edges++;
          end
        end
        if (e == 0 && tail && monitor_data[e]) begin
          logic [7:0] frp;
          frp = tx_flit[e][TAIL_FRP_LSB +: 8];
          if (replay_open) begin
            if (8'(frp - replay_from) > 8'(replay_last - replay_from)) begin
              $display("ERROR %0d: case 12: end 0 sent FRP %h before its replay reached FRP %h",
                       cycle, frp, replay_last);
              replay_misses++;
              replay_open = 1'b0;
              sent_frp = frp;
            end else if (frp == replay_last) begin
              replay_open = 1'b0;
            end
          end else begin
            sent_frp = frp;
          end
          sent_frp_cycle = cycle;
        end

        // Case 25 wants the CLEAR_ERROR group as the very next flit after
        // the tail of its write
        if (follow_state[e] == 1)
          follow_state[e] = (place == 1 && tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_CLEAR_ERROR]) ? 2 : 3;
        if (tail && monitor_data[e] && monitor_source[e] == 2*e && monitor_serial[e] == follow_serial[e]) begin
          follow_serial[e] = -1;
          follow_state[e] = 1;
        end

        item.flit = tx_flit[e];
        item.arrival = cycle;
        item.header = header;
        item.altered = 1'b0;
        item.faulted = 1'b0;
        item.image = 1'b0;
        item.group = place;
        item.paid = -1;
        if (!stream && cycle >= ERRORS_FROM && cycle < ERRORS_TO && ($urandom % 250 == 0)) begin
          error_bit = 10 + int'($urandom % 118);
          item.flit[error_bit] = !item.flit[error_bit];
          injected[e]++;
        end
        // A data packet that holds more tokens than its end has left, so
        // that its replay needs tokens that it can only take back
        if (corrupt_next[e] && tail && monitor_data[e] && (monitor_length[e] > int'(tokens[e]))) begin
          corrupt_next[e] = 1'b0;
          item.flit[TAIL_CRC_LSB] = !item.flit[TAIL_CRC_LSB];
          injected[e]++;
        end

        // Directed faults
        drop = 1'b0;
        if (tail && monitor_data[e] && armed[e][FAULT_DATA_CRC]) begin
          armed[e][FAULT_DATA_CRC] = 1'b0;
          item.flit[TAIL_CRC_LSB + 3] = !item.flit[TAIL_CRC_LSB + 3];
          item.faulted = 1'b1;
        end
        if (tail && monitor_data[e] && monitor_source[e] == 2*e && monitor_serial[e] == corrupt_serial[e]) begin
          corrupt_serial[e] = -1;
          item.flit[TAIL_CRC_LSB + 3] = !item.flit[TAIL_CRC_LSB + 3];
          item.faulted = 1'b1;
        end
        // An IRTRY group is corrupted in its last flit, so that its first
        // eight arrive whole and must still not be taken
        if (header && !monitor_data[e]) begin
          if ((tx_flit[e][5:0] == CMD_TRET && armed[e][FAULT_TRET_CRC])
              || (tx_flit[e][5:0] == CMD_PRET && armed[e][FAULT_PRET_CRC])
              || (tx_flit[e][5:0] == CMD_IRTRY && place == GROUP_FLITS && tx_flit[e][TAIL_START_RETRY]
                  && armed[e][FAULT_START_CRC])
              || (tx_flit[e][5:0] == CMD_IRTRY && place == GROUP_FLITS && tx_flit[e][TAIL_CLEAR_ERROR]
                  && armed[e][FAULT_CLEAR_CRC])) begin
            armed[e][FAULT_TRET_CRC] = armed[e][FAULT_TRET_CRC] && (tx_flit[e][5:0] != CMD_TRET);
            armed[e][FAULT_PRET_CRC] = armed[e][FAULT_PRET_CRC] && (tx_flit[e][5:0] != CMD_PRET);
            armed[e][FAULT_START_CRC] = armed[e][FAULT_START_CRC] && !tx_flit[e][TAIL_START_RETRY];
            armed[e][FAULT_CLEAR_CRC] = armed[e][FAULT_CLEAR_CRC] && !tx_flit[e][TAIL_CLEAR_ERROR];
            item.flit[TAIL_CRC_LSB + 5] = !item.flit[TAIL_CRC_LSB + 5];
          end
          if (e == 0 && replay_hit && place == 1 && tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_CLEAR_ERROR]
              && !armed[e][FAULT_DATA_CRC]) begin
            replay_hit = 1'b0;
            armed[e][FAULT_DATA_CRC] = 1'b1;
          end
        end
        if (header && monitor_data[e] && length <= 4 && armed[e][FAULT_LONGER]) begin
          armed[e][FAULT_LONGER] = 1'b0;
          item.flit[9:6] = 4'd9;
          drain = 1'b1;
        end
        if (header && monitor_data[e] && length >= 3 && armed[e][FAULT_SHORTER]) begin
          armed[e][FAULT_SHORTER] = 1'b0;
          item.flit[9:6] = 4'd1;
        end
        if (header && monitor_data[e] && armed[e][FAULT_MISFRAME] && monitor_source[e] < SOURCES
            && false_header[monitor_source[e]].exists(int'(tx_flit[e][55:24]))) begin
          armed[e][FAULT_MISFRAME] = 1'b0;
          item.flit[9:6] = 4'd1;
          item.altered = 1'b1;
        end
        if (header && monitor_data[e] && length == 1 && armed[e][FAULT_LOSE_PACKET]) begin
          armed[e][FAULT_LOSE_PACKET] = 1'b0;
          drop = 1'b1;
        end
        if (!header && monitor_data[e] && monitor_left[e] == monitor_length[e] - 2
            && armed[e][FAULT_LOSE_FLIT]) begin
          armed[e][FAULT_LOSE_FLIT] = 1'b0;
          drop = 1'b1;
        end

        // The cclk reset follows the second to fourth flit of a 9-flit
        // pass-through packet of end 0, while the rest is still to come from
        // the FIFO. A packet whose source has fewer than four flits left is
        // let go, since two cclk edges can fall in one lclk cycle and the
        // FIFO takes a flit in the cycle that the reset arrives.
        if (e == 0 && armed[0][FAULT_CUT_PASS]) begin
          if (header) begin
            cut_flits = 0;
            cut_serial = int'(tx_flit[e][55:24]);
          end
          if (monitor_length[0] == MAX_FLITS && monitor_source[0] == 1)
            cut_flits++;
          if (cut_flits >= 2 && cut_flits <= 4 && pass_active[0] && pass_serial[0] == cut_serial
              && pass_index[0] <= MAX_FLITS - 4) begin
            armed[0][FAULT_CUT_PASS] = 1'b0;
            cut_open = 1'b1;
            cut_request = 1'b1;
          end
        end
        if (e == 0 && cut_open && tail) begin
          cut_open = 1'b0;
          if (tx_flit[e][127:96] != ~monitor_crc[e]) begin
            $display("ERROR %0d: the pass-through packet cut by the cclk reset ended with a good CRC", cycle);
            errors++;
          end
        end

        // Case 15 puts a START_RETRY group just ahead of a data header
        if (header && monitor_data[e] && monitor_source[e] == 2*e
            && monitor_serial[e] == start_before_serial[e]) begin
          wire_flit_t retry;
          retry = item;
          retry.flit = control_packet(CMD_IRTRY, start_rrp[e], sent_total[e], 1'b1);
          for (int i = 1; i <= GROUP_FLITS; i++) begin
            retry.group = i;
            channel[e].push_back(retry);
          end
          start_before_serial[e] = -1;
        end

        // Case 17 turns a one-flit data packet into a 5-flit header and
        // follows it with four link control packets. The first fails the
        // open packet and must be discarded, so its RTC is raised to show up
        // as tokens that end 0 never returned. The other three are the rest
        // of the failed packet by its LNG, so none of the four is acted on.
        if (header && monitor_data[e] && length == 1 && lengthen_single[e]) begin
          lengthen_single[e] = 1'b0;
          item.flit[9:6] = 4'd5;
          item.paid = 1;
          channel[e].push_back(item);
          item.paid = -1;
          for (int i = 0; i < 4; i++) begin
            item.flit = control_packet((i % 2 == 0) ? CMD_TRET : CMD_PRET, tx_flit[e][TAIL_RRP_LSB +: 8],
                                       tx_flit[e][TAIL_RTC_LSB +: 7] + ((i == 0) ? 7'(IMAGE_RTC_RAISE) : 7'd0),
                                       1'b0);
            item.image = 1'b1;
            channel[e].push_back(item);
          end
          drop = 1'b1;
        end

        // Case 21 sends a one-flit read raised to 5 flits over a TRET, a
        // PRET, a TRET and a PRET whose RTCs lie 40 to 43 above the total.
        // Twelve TRETs and a CLEAR_ERROR group follow, then the raised read and
        // the four packets once more, one flit a cycle. The four packets
        // stand inside a failed packet each time, so none may be acted on.
        if (header && monitor_data[e] && length == 1 && raise_read[e]) begin
          wire_flit_t control;
          logic [7:0] rrp;
          logic [6:0] rtc;
          raise_read[e] = 1'b0;
          rrp = tx_flit[e][TAIL_RRP_LSB +: 8];
          rtc = tx_flit[e][TAIL_RTC_LSB +: 7];
          item.flit[9:6] = 4'd5;
          control = item;
          for (int copy = 0; copy < 2; copy++) begin
            item.paid = 1 - copy;
            channel[e].push_back(item);
            control.image = 1'b1;
            for (int i = 0; i < 4; i++) begin
              control.flit = control_packet((i % 2 == 0) ? CMD_TRET : CMD_PRET, rrp,
                                            rtc + 7'(IMAGE_RTC_RAISE + i), 1'b0);
              channel[e].push_back(control);
            end
            control.image = 1'b0;
            if (copy == 0) begin
              control.flit = control_packet(CMD_TRET, rrp, rtc, 1'b0);
              for (int i = 0; i < RAISED_TRETS; i++)
                channel[e].push_back(control);
              control.flit = clear_packet(rrp, rtc);
              for (int i = 1; i <= GROUP_FLITS; i++) begin
                control.group = i;
                channel[e].push_back(control);
              end
              control.group = 0;
            end
          end
          drop = 1'b1;
        end

        // Case 22 puts a PRET raised to the LNG of the write being replayed
        // between the CLEAR_ERROR group and the replay. A TRET follows at the
        // write's kept place, then PRETs and TRETs up to the raised LNG, each
        // with an RTC raised by 41 or more.
        if (place == GROUP_FLITS && tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_CLEAR_ERROR]
            && raise_after_clear[e] != 0) begin
          wire_flit_t control;
          logic [7:0] rrp;
          logic [6:0] rtc;
          rrp = tx_flit[e][TAIL_RRP_LSB +: 8];
          rtc = tx_flit[e][TAIL_RTC_LSB +: 7];
          channel[e].push_back(item);
          control = item;
          control.image = 1'b1;
          control.group = 0;
          control.flit = control_packet(CMD_PRET, rrp, rtc, 1'b0);
          control.flit[9:6] = 4'(raise_after_clear[e]);
          control.paid = 0;
          channel[e].push_back(control);
          control.paid = -1;
          for (int i = 1; i < raise_after_clear[e]; i++) begin
            control.flit = control_packet((i % 2 == 1) ? CMD_TRET : CMD_PRET, rrp,
                                          rtc + 7'(IMAGE_RTC_RAISE + i), 1'b0);
            channel[e].push_back(control);
          end
          raise_after_clear[e] = 0;
          drop = 1'b1;
        end

        if (!drop)
          channel[e].push_back(item);
      end

      // Channel to the other end, with a pause in the middle of a packet
      if (!stream && cycle == PAUSE_AT + 700 * e)
        pause_armed[e] = 1'b1;
      if (stream && cycle >= 1000 && cycle < 11000 && tx_valid[e])
        stream_flits[e]++;
      // The first flit of the late rest is given the command and length of
      // an INIT, which the receiver must still absorb
      if (pause_armed[e] && channel[e].size() > 0 && !channel[e][0].header
          && channel[e][0].arrival + latency <= cycle) begin
        pause_armed[e] = 1'b0;
        pause_until[e] = cycle + PAUSE_CYCLES;
        channel[e][0].flit[9:0] = {4'd1, CMD_INIT};
        false_inits++;
      end
      if (cycle >= pause_until[e] && channel[e].size() > 0 && channel[e][0].arrival + latency <= cycle) begin
        bit taken;
        item = channel[e].pop_front();
        taken = group_taken(1 - e, item.flit);

        // Round trip of an exchange after a reset, from the first request
        // leaving to the answer taken at the far end
        if (taken && item.flit[5:0] == CMD_INIT && item.flit[TAIL_CLEAR_ERROR]
            && timing_init[1-e] && request_first[1-e] >= 0) begin
          int round_trip;
          round_trip = cycle + 1 - request_first[1-e];
          timing_init[1-e] = 1'b0;
          if (round_trip < round_trip_least)
            round_trip_least = round_trip;
          if (round_trip > round_trip_most)
            round_trip_most = round_trip;
        end

        // Case 13 frames end 1's input by LNG from the altered header on
        if (e == 0 && item.altered) begin
          lng_framing = 1'b1;
          lng_left = 0;
        end
        if (e == 0 && lng_framing) begin
          if (lng_left == 0) begin
            lng_length = (item.flit[9:6] != 4'd0 && item.flit[9:6] <= 4'(MAX_FLITS)) ? int'(item.flit[9:6]) : 1;
            lng_left = lng_length;
          end
          if (item.group == 1 && item.flit[5:0] == CMD_IRTRY && item.flit[TAIL_CLEAR_ERROR]) begin
            lng_framing = 1'b0;
            clear_depth = lng_length - lng_left;
          end
          lng_left--;
        end

        // Place of each flit of an INIT answer or START_RETRY group sent by
        // the partner, 9 only where the receiver takes the group
        if (item.group != 0 && !item.image) begin
          if (item.flit[5:0] == CMD_INIT && item.flit[TAIL_CLEAR_ERROR])
            answer_flit_at[1-e][cycle] = taken ? GROUP_FLITS : item.group % GROUP_FLITS;
          if (item.flit[5:0] == CMD_IRTRY && item.flit[TAIL_START_RETRY])
            start_flit_at[1-e][cycle] = taken ? GROUP_FLITS : item.group % GROUP_FLITS;
        end

        if (item.faulted)
          fault_arrival[1-e] = cycle;
        if (taken && item.flit[5:0] == CMD_INIT && !item.flit[TAIL_CLEAR_ERROR])
          request_arrival[1-e] = cycle;

        // A PRET or TRET counts only when the receiver frames it by its
        // header, which it does not in error abort. Its verdict is read when
        // the flit reaches the receiver's second stage, four cycles on.
        if (link_case >= 0 && !item.image && whole_packet(item.flit)
            && (taken ? (item.flit[5:0] == CMD_IRTRY)
                      : (item.header && (item.flit[5:0] == CMD_PRET || item.flit[5:0] == CMD_TRET))))
          act_due[1-e].push_back('{cycle + CHECK_STAGE, taken});

        if (item.paid >= 0)
          paid_at[1-e][cycle] = item.paid;
        if (link_case == CASE_CLEAR_IMAGES) begin
          arrived_group[1-e][cycle] = item.group;
          arrived_image[1-e][cycle] = item.image || (item.group == 0 && !item.header);
        end

        rx_flit[1-e] <= item.flit;
        rx_valid[1-e] <= 1'b1;
      end else begin
        rx_valid[1-e] <= 1'b0;
      end

      if (tokens[e] > 8'(max_tokens[e])) begin
        max_tokens[e] = int'(tokens[e]);
        if (max_tokens[e] > BUF_FLITS)
          $display("ERROR %0d: end %0d holds %0d tokens", cycle, e, max_tokens[e]);
      end
    end

    // Idle wires
    if (tx_valid != '0 || channel[0].size() != 0 || channel[1].size() != 0)
      quiet_cycles = 0;
    else
      quiet_cycles++;
  end

  // --------------------------------------------------------------------------
  // Cases 14 to 29
  // --------------------------------------------------------------------------
  string case_trial = "";
  int    case_losses [SOURCES];

  function automatic string command_name(input logic [5:0] command);
    case (command)
      CMD_PRET:  return "PRET";
      CMD_TRET:  return "TRET";
      CMD_IRTRY: return "IRTRY";
      CMD_INIT:  return "INIT";
      default:   return $sformatf("CMD %h", command);
    endcase
  endfunction

  task automatic case_error(input string text);
    $display("ERROR %0d: case %0d: %s%s", cycle, link_case, text, case_trial);
    errors++;
    case_fine = 1'b0;
  endtask

  // Acknowledges taken
  always @(posedge lclk)
    for (int e = 0; e < ENDS; e++)
      if (!rst[e] && rx_to_tx[e].ack_valid)
        acks[e]++;

  // Link state resets and exits from error abort. A flit that arrives in
  // cycle c is checked in the receiver's second stage, and error abort
  // shows its verdict here at c + 5.
  always @(posedge lclk)
    for (int e = 0; e < ENDS; e++) begin
      if (!rst[e] && rx_to_tx[e].init_restart)
        link_restarts[e]++;
      if (!rst[e] && tx_to_rx[e].reinitialize)
        wait_entries[e]++;
      if (!rst[e] && abort_last[e] && !error_abort[e]) begin
        int at;
        at = cycle - CHECK_STAGE - 1;
        abort_exits[e]++;
        if (exit_group[e] < 0)
          exit_group[e] = arrived_group[e].exists(at) ? arrived_group[e][at] : 0;
        if (!arrived_group[e].exists(at) || arrived_group[e][at] == 0 || arrived_image[e][at])
          exits_elsewhere[e]++;
      end
      abort_last[e] = error_abort[e] && !rst[e];
    end

  // Exits from INIT wait and retry requests taken, each only at the ninth
  // flit of a group that the partner sent. The flit that completes a group
  // in cycle c reaches the transmitter at c + 5.
  localparam int GROUP_STAGE = CHECK_STAGE + 1;

  function automatic string group_flit_name(input int place, input string article, input string group);
    if (place == 0)
      return $sformatf("a flit of no %s group", group);
    return $sformatf("flit %0d of %s %s group", place, article, group);
  endfunction

  always @(posedge lclk)
    for (int e = 0; e < ENDS; e++) begin
      int place;
      if (!rst[e] && rx_to_tx[e].init_answer) begin
        place = answer_flit_at[e].exists(cycle - GROUP_STAGE) ? answer_flit_at[e][cycle - GROUP_STAGE] : 0;
        wait_exits[e]++;
        if (place == GROUP_FLITS)
          answer_groups[e]++;
        else if (link_case >= 0)
          case_error($sformatf("end %0d left INIT wait at %s", e, group_flit_name(place, "an", "INIT answer")));
      end
      if (!rst[e] && rx_to_tx[e].retry_received) begin
        place = start_flit_at[e].exists(cycle - GROUP_STAGE) ? start_flit_at[e][cycle - GROUP_STAGE] : 0;
        retries_taken[e]++;
        if (place != GROUP_FLITS && link_case >= 0)
          case_error($sformatf("end %0d took a retry request at %s", e, group_flit_name(place, "a", "START_RETRY")));
      end
    end

  // Each token stands for a free entry of the partner's buffer
  always @(posedge lclk) begin
    if (link_case >= 0)
      for (int e = 0; e < ENDS; e++)
        if (!case_overrun[e] && !rst[e] && int'(tokens[e]) + occupancy[1-e] - unpaid[1-e] > BUF_FLITS) begin
          case_overrun[e] = 1'b1;
          case_error($sformatf("end %0d holds %0d tokens while end %0d has %0d free entries",
                               e, tokens[e], 1 - e, BUF_FLITS - occupancy[1-e] + unpaid[1-e]));
        end
  end

  task automatic offer(input int e, input int length, input logic [5:0] command);
    offer_t item;
    item.length = length;
    item.command = command;
    item.images = 0;
    offers[e].push_back(item);
  endtask

  task automatic offer_image(input int e, input int length, input logic [5:0] command,
                             input int index, input flit_t image);
    offer_t item;
    item.length = length;
    item.command = command;
    item.images = 1;
    item.image_at[0] = index;
    item.image[0] = image;
    offers[e].push_back(item);
  endtask

  // Places in rising order, the last one possibly the tail flit
  task automatic offer_images(input int e, input int length, input logic [5:0] command, input int images,
                              input int index [OFFER_IMAGES], input flit_t image [OFFER_IMAGES]);
    offer_t item;
    item.length = length;
    item.command = command;
    item.images = images;
    item.image_at = index;
    item.image = image;
    offers[e].push_back(item);
  endtask

  // Image written as its own data flit of the packet being received
  function automatic bit image_in_place(input int e, input flit_t flit);
    int source;
    int serial;
    if (got_flits[e].size() == 0)
      return 1'b0;
    source = int'(got_flits[e][0][18:10]);
    serial = int'(got_flits[e][0][55:24]) * 16 + got_flits[e].size();
    return source < SOURCES && place_image[source].exists(serial) && place_flit[source][serial] == flit;
  endfunction

  // Serial that the next offer of end e's response source will get
  function automatic int offered_serial(input int e);
    return next_serial[2*e] + offers[e].size();
  endfunction

  function automatic logic [5:0] data_command(input int length);
    return (length == 1) ? CMD_WR_RS : CMD_RD_RS;
  endfunction

  function automatic bit links_idle();
    return occupancy[0] == 0 && occupancy[1] == 0 && quiet_cycles >= QUIET_CYCLES
           && offers[0].size() == 0 && offers[1].size() == 0 && !rel_active[0] && !rel_active[1];
  endfunction

  function automatic bit links_settled();
    return links_idle() && initialized == '1 && error_abort == '0
           && tokens[0] == 8'(BUF_FLITS) && tokens[1] == 8'(BUF_FLITS);
  endfunction

  task automatic wait_settled(input int limit);
    for (int i = 0; i < limit && !links_settled(); i++)
      @(posedge lclk);
  endtask

  task automatic wait_delivered(input int source, input int limit);
    for (int i = 0; i < limit && expected_serial[source] < next_serial[source]; i++)
      @(posedge lclk);
  endtask

  // A reset cuts the packets in flight, so delivery counts from after it
  task automatic resync_sources();
    for (int s = 0; s < SOURCES; s++) begin
      expected_serial[s] = next_serial[s];
      case_losses[s] = losses[s];
    end
  endtask

  task automatic restart_links();
    for (int e = 0; e < ENDS; e++) begin
      offers[e].delete();
      read_held[e] = 1'b0;
      free_one_in[e] = 0;
      tag_gated[e] = 1'b0;
    end
    rst <= '1;
    repeat (link_reset_cycles) @(posedge lclk);
    rst <= '0;
    wait_settled(1000 + 8 * latency);
    resync_sources();
    for (int e = 0; e < ENDS; e++)
      case_overrun[e] = 1'b0;
    if (!links_settled())
      case_error("the ends did not come up after an lclk reset of both");
  endtask

  task automatic check_settled();
    for (int e = 0; e < ENDS; e++)
      if (tokens[e] != 8'(BUF_FLITS) || occupancy[e] != 0 || error_abort[e] || !initialized[e])
        case_error($sformatf("end %0d holds %0d tokens, %0d flits in its buffer, error abort %0d, initialized %0d",
                             e, tokens[e], occupancy[e], error_abort[e], initialized[e]));
  endtask

  task automatic check_delivery();
    for (int s = 0; s < SOURCES; s++) begin
      while (expected_serial[s] < next_serial[s]
             && (poisoned_serial[s].exists(expected_serial[s]) || excused_serial[s].exists(expected_serial[s])))
        expected_serial[s]++;
      if (expected_serial[s] != next_serial[s] || losses[s] != case_losses[s])
        case_error($sformatf("end %0d delivered up to packet %0d of %0d, %0d counted lost",
                             s / 2, expected_serial[s] - 1, next_serial[s] - 1, losses[s] - case_losses[s]));
    end
    resync_sources();
  endtask

  task automatic begin_case(input int number);
    link_case = number;
    case_fine = 1'b1;
    case_trial = "";
    loss_window = 1'b1;
  endtask

  task automatic end_case(input string summary);
    for (int e = 0; e < ENDS; e++) begin
      for (int f = 0; f < FAULT_KINDS; f++)
        armed[e][f] = 1'b0;
      corrupt_serial[e] = -1;
      start_before_serial[e] = -1;
      lengthen_single[e] = 1'b0;
      raise_read[e] = 1'b0;
      raise_after_clear[e] = 0;
    end
    case_trial = "";
    if (case_fine)
      $display("case %0d: %s", link_case, summary);
  endtask

  // Two-flit packets with the INIT code as data, both buffers read slowly.
  // One of them fails on the wire, so that the replay carries them too.
  task automatic run_data_init_case();
    int first;
    begin_case(CASE_DATA_INIT);
    restart_links();
    free_one_in[0] = 5;
    free_one_in[1] = 5;
    first = next_serial[0];
    for (int i = 0; i < 120; i++)
      offer(0, (i % 2 == 0) ? 1 : 2, (i % 2 == 0) ? CMD_RD : CMD_INIT);
    for (int i = 0; i < 40; i++)
      offer(1, 5, CMD_RD_RS);
    corrupt_serial[0] = first + 61;
    wait_delivered(0, 6000 + 20 * latency);
    wait_delivered(2, 2000 + 20 * latency);
    free_one_in[0] = 0;
    free_one_in[1] = 0;
    wait_settled(2000 + 8 * latency);
    if (corrupt_serial[0] >= 0)
      case_error("the two-flit packet to be corrupted never left");
    check_settled();
    check_delivery();
    end_case("120 packets, every second one of two flits with CMD 04, delivered as data with one replay, tokens back");
  endtask

  // START_RETRY outside the window just ahead of a data packet of 3 to 9
  // flits, then the exchange and 60 packets
  task automatic run_reinit_packet_case();
    int serial;
    int requests;
    int answers;
    begin_case(CASE_REINIT_PACKET);
    for (int length = 3; length <= MAX_FLITS; length++) begin
      case_trial = $sformatf(" (%0d-flit packet)", length);
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);
      serial = next_serial[0];
      excused_serial[0][serial] = 1'b1;
      start_before_serial[0] = serial;
      start_rrp[0] = sent_last_frp[1] + 8'd128;
      requests = count_init[1] - count_answer[1];
      answers = count_answer[0];
      offer(0, length, CMD_RD_RS);
      for (int i = 0; i < 400 + 4 * latency && count_init[1] - count_answer[1] == requests; i++)
        @(posedge lclk);
      if (count_init[1] - count_answer[1] == requests)
        case_error("end 1 sent no INIT request after the START_RETRY");
      for (int i = 0; i < 1000 + 8 * latency && count_answer[0] == answers; i++)
        @(posedge lclk);
      for (int i = 0; i < 1000 + 8 * latency && !links_idle(); i++)
        @(posedge lclk);
      for (int i = 0; i < 60; i++)
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      for (int i = 0; i < 20; i++)
        offer(1, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      wait_delivered(0, 4000 + 8 * latency);
      wait_settled(2000 + 8 * latency);
      check_settled();
      check_delivery();
    end
    end_case("START_RETRY outside the window ahead of packets of 3 to 9 flits, tokens exact after each exchange");
  endtask

  // Packet with a bad CRC while end 1 holds 40 flits, its first START_RETRY
  // corrupted so that it must repeat. A failed packet of two flits waits for
  // its entries to be read, and the holds near the repeat period meet its
  // timer where that runs from the failure.
  task automatic run_failed_single_case();
    int holds [7] = '{100, 473, 474, 475, 471, 472, 473};
    int length;
    int first_start;
    int delay;
    int period;
    begin_case(CASE_FAILED_SINGLE);
    foreach (holds[h]) begin
      length = (h < 4) ? 1 : 2;
      case_trial = $sformatf(" (%0d-flit packet, read side held %0d cycles)", length, holds[h]);
      restart_links();
      read_held[1] = 1'b1;
      for (int i = 0; i < 8; i++)
        offer(0, 5, CMD_RD_RS);
      for (int i = 0; i < 1000 + 8 * latency && !(occupancy[1] == 40 && quiet_cycles >= 32); i++)
        @(posedge lclk);
      first_start = start_sent_at[1].size();
      fault_arrival[1] = -1;
      armed[1][FAULT_START_CRC] = 1'b1;
      armed[0][FAULT_DATA_CRC] = 1'b1;
      offer(0, length, data_command(length));
      for (int i = 0; i < 200 + 4 * latency && fault_arrival[1] < 0; i++)
        @(posedge lclk);
      while (cycle < fault_arrival[1] + holds[h])
        @(posedge lclk);
      read_held[1] = 1'b0;
      free_one_in[1] = 1;
      for (int i = 0; i < 2000 + 8 * latency && start_sent_at[1].size() < first_start + 2; i++)
        @(posedge lclk);
      free_one_in[1] = 0;
      wait_settled(2000 + 8 * latency);
      if (fault_arrival[1] < 0 || start_sent_at[1].size() < first_start + 2) begin
        case_error($sformatf("end 1 sent %0d retry requests after the failed packet, two expected",
                             start_sent_at[1].size() - first_start));
      end else begin
        delay = start_sent_at[1][first_start] - fault_arrival[1];
        period = start_sent_at[1][first_start + 1] - start_sent_at[1][first_start];
        $display("case 16: retry request %0d cycles after the failed packet, repeated %0d cycles after it left%s",
                 delay, period, case_trial);
        if (length == 1 && delay > REQUEST_PROMPT)
          case_error($sformatf("end 1 sent its retry request %0d cycles after the failed one-flit packet arrived", delay));
        if (period < RETRY_PERIOD || period > RETRY_PERIOD + RETRY_PERIOD_SLACK)
          case_error($sformatf("end 1 repeated its retry request %0d cycles after it left", period));
        if (start_sent_at[1].size() != first_start + 2)
          case_error($sformatf("end 1 sent %0d retry requests, two expected", start_sent_at[1].size() - first_start));
      end
      check_settled();
      check_delivery();
    end
    end_case("failed one-flit packet behind 40 held flits, retry request at once and repeated one period later");
  endtask

  // One-flit read whose LNG reads 5 on the wire, followed by a TRET, a
  // PRET, a TRET and a PRET. The first TRET fails the open packet, and the
  // other three fill it out to its LNG.
  task automatic run_packet_in_data_case();
    int acks_from;
    int controls_from;
    int starts_from;
    int poisoned_from;
    int good_from;
    begin_case(CASE_PACKET_IN_DATA);
    restart_links();
    for (int i = 0; i < 4; i++) begin
      offer(0, 1 + 2 * i, CMD_RD_RS);
      offer(1, 2 + i, CMD_RD_RS);
    end
    wait_settled(1000 + 8 * latency);
    acks_from = acks[1];
    controls_from = controls_in[1];
    starts_from = count_start[1];
    poisoned_from = delivered_poisoned[1];
    good_from = delivered_good[0];
    lengthen_single[0] = 1'b1;
    offer(0, 1, CMD_RD);
    for (int i = 0; i < 20; i++)
      offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
    wait_delivered(0, 2000 + 8 * latency);
    wait_settled(2000 + 8 * latency);
    if (lengthen_single[0])
      case_error("no one-flit packet left end 0");
    if (delivered_poisoned[1] - poisoned_from != 1)
      case_error($sformatf("end 1 wrote %0d poisoned packets, one expected", delivered_poisoned[1] - poisoned_from));
    check_acknowledges(acks_from, controls_from, good_from);
    if (count_start[1] - starts_from != 1)
      case_error($sformatf("end 1 sent %0d retry requests, one expected", count_start[1] - starts_from));
    check_settled();
    check_delivery();
    end_case("one-flit read framed as 5 flits over four link control packets, none acted on, one replay");
  endtask

  // Every PRET, TRET and IRTRY with a good CRC outside a data packet and
  // every data packet taken in sequence gives end 1 one acknowledge. A
  // packet image found inside data gives none, and nor does any flit after
  // it up to the failed packet's last flit by its LNG.
  task automatic check_acknowledges(input int acks_from, input int controls_from, input int good_from);
    if (acks[1] - acks_from != controls_in[1] - controls_from + delivered_good[0] - good_from)
      case_error($sformatf("end 1 acted on %0d packets, %0d link control packets and %0d data packets arrived good",
                           acks[1] - acks_from, controls_in[1] - controls_from, delivered_good[0] - good_from));
  endtask

  // Legal write whose data flit is a whole one-flit packet, a TRET with its
  // own CRC or a data command with the complement. The image carries a
  // raised RTC, so that taking it shows up in the token count.
  task automatic run_image_in_data_case();
    image_trial_t trials [3] = '{'{CMD_TRET, 3, 1}, '{CMD_WR_RS, 3, 1}, '{CMD_TRET, 6, 3}};
    flit_t image;
    int    serial;
    int    acks_from;
    int    controls_from;
    int    starts_from;
    int    failures_from;
    int    poisoned_from;
    int    good_from;
    int    written_from;
    begin_case(CASE_IMAGE_IN_DATA);
    foreach (trials[t]) begin
      case_trial = $sformatf(" (%s image as flit %0d of a %0d-flit write)",
                             command_name(trials[t].command), trials[t].index, trials[t].length);
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + 2 * i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);

      acks_from = acks[1];
      controls_from = controls_in[1];
      starts_from = count_start[1];
      failures_from = int'(crc_errors[1]);
      poisoned_from = delivered_poisoned[1];
      good_from = delivered_good[0];
      written_from = images_written[1];
      image = packet_image(trials[t].command, last_good[0], sent_total[0] + 7'(IMAGE_RTC_RAISE));
      serial = next_serial[0];
      offer_image(0, trials[t].length, CMD_WR + 6'(trials[t].length - 2), trials[t].index, image);
      for (int i = 0; i < 10; i++)
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      wait_delivered(0, 2000 + 8 * latency);
      wait_settled(2000 + 8 * latency);

      if (expected_serial[0] <= serial)
        case_error($sformatf("end 1 never delivered the write, %0d retry requests",
                             count_start[1] - starts_from));
      if (int'(crc_errors[1]) - failures_from != 1)
        case_error($sformatf("end 1 counted %0d failed packets, one expected", int'(crc_errors[1]) - failures_from));
      if (delivered_poisoned[1] - poisoned_from != 1)
        case_error($sformatf("end 1 wrote %0d poisoned packets, one expected", delivered_poisoned[1] - poisoned_from));
      if (count_start[1] - starts_from != 1)
        case_error($sformatf("end 1 sent %0d retry requests, one expected", count_start[1] - starts_from));
      if (images_written[1] - written_from != 1)
        case_error($sformatf("end 1 wrote the image %0d times, once expected", images_written[1] - written_from));
      check_acknowledges(acks_from, controls_from, good_from);
      check_settled();
      check_delivery();
    end
    end_case("write holding a whole one-flit packet fails once, its replay delivered, image never acted on");
  endtask

  // Legal 9-flit writes holding two or three whole one-flit packets. In the
  // second the tail flit itself is one, which its CRC allows only when the
  // flit before it brings the CRC register back to all ones.
  task automatic run_images_in_write_case();
    localparam int TRIALS_HERE = 2;
    int         counts [TRIALS_HERE] = '{2, 3};
    int         places [TRIALS_HERE][OFFER_IMAGES] = '{'{2, 6, 0}, '{1, 4, 8}};
    flit_t      images [OFFER_IMAGES];
    logic [7:0] rrp;
    logic [6:0] rtc;
    int         serial;
    int         in_data;
    int         acks_from;
    int         controls_from;
    int         starts_from;
    int         failures_from;
    int         poisoned_from;
    int         good_from;
    int         written_from;
    int         tails_from;
    begin_case(CASE_IMAGES_IN_WRITE);
    for (int t = 0; t < TRIALS_HERE; t++) begin
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + 2 * i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);

      // A TRET with its own CRC and a read with the complement, then a
      // read, a TRET and a read in the tail, each with its own CRC. The
      // raised RTCs show up as tokens if an image is acted on.
      rrp = last_good[0];
      rtc = sent_total[0] + 7'(IMAGE_RTC_RAISE);
      if (t == 0) begin
        images[0] = packet_image(CMD_TRET, rrp, rtc);
        images[1] = packet_image(CMD_RD + 6'd3, rrp, rtc);
        images[2] = '0;
        case_trial = " (TRET image as flit 2 and read image as flit 6 of a 9-flit write)";
      end else begin
        images[0] = control_packet(CMD_RD + 6'd3, rrp, rtc, 1'b0);
        images[1] = packet_image(CMD_TRET, rrp, rtc);
        images[2] = control_packet(CMD_RD + 6'd3, '0, '0, 1'b0);
        case_trial = " (images as flits 1, 4 and 8 of a 9-flit write, the last its tail)";
      end
      in_data = (places[t][counts[t] - 1] == MAX_FLITS - 1) ? counts[t] - 1 : counts[t];

      acks_from = acks[1];
      controls_from = controls_in[1];
      starts_from = count_start[1];
      failures_from = int'(crc_errors[1]);
      poisoned_from = delivered_poisoned[1];
      good_from = delivered_good[0];
      written_from = images_written[1];
      tails_from = tails_whole[0];
      serial = next_serial[0];
      offer_images(0, MAX_FLITS, CMD_WR + 6'(MAX_FLITS - 2), counts[t], places[t], images);
      for (int i = 0; i < 10; i++)
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      wait_delivered(0, 2000 + 8 * latency);
      wait_settled(2000 + 8 * latency);

      if (in_data != counts[t] && tails_whole[0] == tails_from)
        case_error("the tail of the write never read as a whole one-flit packet");
      if (!serial_delivered[0].exists(serial))
        case_error($sformatf("end 1 never delivered the write, %0d retry requests",
                             count_start[1] - starts_from));
      else if (serial_delivered[0][serial] != 1)
        case_error($sformatf("end 1 delivered the write %0d times, once expected",
                             serial_delivered[0][serial]));
      if (int'(crc_errors[1]) - failures_from != 1)
        case_error($sformatf("end 1 counted %0d failed packets, one expected", int'(crc_errors[1]) - failures_from));
      if (delivered_poisoned[1] - poisoned_from != 1)
        case_error($sformatf("end 1 wrote %0d poisoned packets, one expected", delivered_poisoned[1] - poisoned_from));
      if (count_start[1] - starts_from != 1)
        case_error($sformatf("end 1 sent %0d retry requests, one expected", count_start[1] - starts_from));
      if (images_written[1] - written_from != in_data)
        case_error($sformatf("end 1 wrote images as data %0d times, %0d expected",
                             images_written[1] - written_from, in_data));
      check_acknowledges(acks_from, controls_from, good_from);
      check_settled();
      check_delivery();
    end
    end_case("9-flit writes with images at flits 2 and 6, and at 1, 4 and 8, each fail once and are delivered once");
  endtask

  // One-flit read raised to 5 flits over four link control packets, twice,
  // with a CLEAR_ERROR between, as the channel sends it. The first failure
  // must keep no place, so the second framing fails too.
  task automatic run_raised_read_case();
    int serial;
    int acks_from;
    int controls_from;
    int good_from;
    int failures_from;
    int poisoned_from;
    int starts_from;
    begin_case(CASE_RAISED_READ);
    restart_links();
    for (int i = 0; i < 4; i++) begin
      offer(0, 1 + 2 * i, CMD_RD_RS);
      offer(1, 2 + i, CMD_RD_RS);
    end
    wait_settled(1000 + 8 * latency);
    acks_from = acks[1];
    controls_from = controls_in[1];
    good_from = delivered_good[0];
    failures_from = int'(crc_errors[1]);
    poisoned_from = delivered_poisoned[1];
    starts_from = count_start[1];
    serial = next_serial[0];
    raise_read[0] = 1'b1;
    offer(0, 1, CMD_RD + 6'd3);
    for (int i = 0; i < 20; i++)
      offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
    wait_delivered(0, 2000 + 8 * latency);
    wait_settled(2000 + 8 * latency);
    $display("case 21: end 1 counted %0d failed packets, wrote %0d poisoned packets and sent %0d retry requests",
             int'(crc_errors[1]) - failures_from, delivered_poisoned[1] - poisoned_from, count_start[1] - starts_from);
    if (raise_read[0])
      case_error("no one-flit read left end 0");
    if (!serial_delivered[0].exists(serial) || serial_delivered[0][serial] != 1)
      case_error($sformatf("end 1 delivered the read %0d times, once expected",
                           serial_delivered[0].exists(serial) ? serial_delivered[0][serial] : 0));
    check_acknowledges(acks_from, controls_from, good_from);
    check_settled();
    check_delivery();
    end_case("read raised to 5 flits over four link control packets, twice, none acted on or written, read delivered once");
  endtask

  // Legal write with an image as flit 1, which fails once there and keeps
  // that place. Asked for, a PRET raised to the write's LNG follows the
  // first CLEAR_ERROR and puts a TRET at the kept place, or a read just
  // ahead of the write fails on the wire, so that the write arrives while
  // end 1 frames each flit alone.
  task automatic run_image_write_trial(input int length, input logic [5:0] command, input int rtc_raise,
                                       input bit raise_pret, input bit corrupt_ahead);
    flit_t image;
    int    serial;
    int    acks_from;
    int    controls_from;
    int    good_from;
    int    failures_from;
    int    poisoned_from;
    int    starts_from;
    restart_links();
    for (int i = 0; i < 4; i++) begin
      offer(0, 1 + 2 * i, CMD_RD_RS);
      offer(1, 2 + i, CMD_RD_RS);
    end
    wait_settled(1000 + 8 * latency);

    acks_from = acks[1];
    controls_from = controls_in[1];
    good_from = delivered_good[0];
    failures_from = int'(crc_errors[1]);
    poisoned_from = delivered_poisoned[1];
    starts_from = count_start[1];
    if (corrupt_ahead) begin
      corrupt_serial[0] = next_serial[0];
      offer(0, 1, CMD_RD_RS);
    end
    image = packet_image(command, last_good[0], sent_total[0] + 7'(rtc_raise));
    serial = offered_serial(0);
    if (raise_pret)
      raise_after_clear[0] = length;
    offer_image(0, length, CMD_WR + 6'(length - 2), 1, image);
    for (int i = 0; i < 10; i++)
      offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
    wait_delivered(0, 4000 + 16 * latency);
    wait_settled(2000 + 8 * latency);

    $display("case %0d: end 1 counted %0d failed packets, wrote %0d poisoned packets and sent %0d retry requests%s",
             link_case, int'(crc_errors[1]) - failures_from, delivered_poisoned[1] - poisoned_from,
             count_start[1] - starts_from, case_trial);
    if (raise_after_clear[0] != 0)
      case_error("end 0 sent no CLEAR_ERROR after the write");
    if (corrupt_serial[0] >= 0)
      case_error("the read to be corrupted never left");
    if (!serial_delivered[0].exists(serial) || serial_delivered[0][serial] != 1)
      case_error($sformatf("end 1 delivered the write %0d times, once expected",
                           serial_delivered[0].exists(serial) ? serial_delivered[0][serial] : 0));
    check_acknowledges(acks_from, controls_from, good_from);
    check_settled();
    check_delivery();
  endtask

  // The kept place must not pass the TRET, since the raised PRET's header
  // is not the write's. The write's image is a read that carries the RTC
  // end 0 has sent, because the replay that the raised packet's failure
  // discards is framed flit by flit and its image taken as a packet, which
  // case 23 shows with a TRET image.
  task automatic run_raised_pret_case();
    int lengths [2] = '{3, MAX_FLITS};
    begin_case(CASE_RAISED_PRET);
    foreach (lengths[t]) begin
      case_trial = $sformatf(" (read image as flit 1 of a %0d-flit write, PRET raised to %0d flits)",
                             lengths[t], lengths[t]);
      run_image_write_trial(lengths[t], CMD_RD + 6'd3, 0, 1'b1, 1'b0);
    end
    end_case("PRET raised to the LNG of a replayed 3-flit and 9-flit write, its TRET at the kept place failed, write delivered once");
  endtask

  // A TRET image with a raised RTC in a write that arrives while end 1
  // frames each flit alone, first in the replay after the raised PRET of
  // case 22, then behind a failed read
  task automatic run_image_discarded_case();
    begin_case(CASE_IMAGE_DISCARDED);
    for (int t = 0; t < 2; t++) begin
      case_trial = (t == 0) ? " (TRET image as flit 1 of a 3-flit write, PRET raised to 3 flits)"
                            : " (TRET image as flit 1 of a 3-flit write behind a failed read)";
      run_image_write_trial(3, CMD_TRET, IMAGE_RTC_RAISE, t == 0, t == 1);
    end
    end_case("TRET image in a write framed flit by flit after a failure never acted on, write delivered once");
  endtask

  // Write whose flit 1 holds a whole one-flit packet, arriving while end 1
  // frames each flit alone, behind a read that fails on the wire or a 9-flit
  // write that fails at its flit 2 by the one-flit check
  task automatic run_alone_trial(input flit_t image, input bit behind_write);
    flit_t ahead [OFFER_IMAGES];
    int    at [OFFER_IMAGES];
    int    first;
    int    serial;
    int    acks_from;
    int    controls_from;
    int    good_from;
    int    answers_from;
    int    requests_from;
    int    clears_from;
    int    restarts_from;
    int    waits_from;
    restart_links();
    for (int i = 0; i < 4; i++) begin
      offer(0, 1 + 2 * i, CMD_RD_RS);
      offer(1, 2 + i, CMD_RD_RS);
    end
    wait_settled(1000 + 8 * latency);

    acks_from = acks[1];
    controls_from = controls_in[1];
    good_from = delivered_good[0];
    answers_from = count_answer[1];
    requests_from = count_init[1] - count_answer[1];
    clears_from = count_clear[1];
    restarts_from = link_restarts[1];
    waits_from = wait_entries[1];
    first = next_serial[0];
    if (behind_write) begin
      ahead[0] = control_packet(CMD_RD + 6'd3, last_good[0], sent_total[0], 1'b0);
      at[0] = 2;
      offer_images(0, MAX_FLITS, CMD_WR + 6'(MAX_FLITS - 2), 1, at, ahead);
    end else begin
      corrupt_serial[0] = next_serial[0];
      offer(0, 1, CMD_RD + 6'd3);
    end
    serial = offered_serial(0);
    offer_image(0, 3, CMD_WR + 6'd1, 1, image);
    for (int i = 0; i < 10; i++)
      offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
    wait_delivered(0, 4000 + 16 * latency);
    wait_settled(2000 + 8 * latency);

    $display("case %0d: end 1 counted %0d link state resets, %0d INIT answers, %0d entries to INIT wait and %0d replays%s",
             link_case, link_restarts[1] - restarts_from, count_answer[1] - answers_from,
             wait_entries[1] - waits_from, count_clear[1] - clears_from, case_trial);
    if (corrupt_serial[0] >= 0)
      case_error("the read to be corrupted never left");
    if (link_restarts[1] != restarts_from || count_answer[1] != answers_from)
      case_error($sformatf("end 1 reset its link state %0d times and sent %0d INIT answers, none expected",
                           link_restarts[1] - restarts_from, count_answer[1] - answers_from));
    if (wait_entries[1] != waits_from || count_init[1] - count_answer[1] != requests_from)
      case_error($sformatf("end 1 entered INIT wait %0d times and sent %0d INIT requests, none expected",
                           wait_entries[1] - waits_from, count_init[1] - count_answer[1] - requests_from));
    if (count_clear[1] != clears_from)
      case_error($sformatf("end 1 sent %0d CLEAR_ERROR groups, none expected", count_clear[1] - clears_from));
    for (int s = first; s <= serial; s++)
      if (!serial_delivered[0].exists(s) || serial_delivered[0][s] != 1)
        case_error($sformatf("end 1 delivered packet %0d %0d times, once expected",
                             s, serial_delivered[0].exists(s) ? serial_delivered[0][s] : 0));
    check_acknowledges(acks_from, controls_from, good_from);
    check_settled();
    check_delivery();
  endtask

  // Images of an INIT request, a START_RETRY outside end 1's window and a
  // TRET with a raised RTC, each in a write framed flit by flit
  task automatic run_image_alone_case();
    string place [2] = '{"behind a failed read", "behind a write failed by the one-flit check"};
    flit_t image;
    begin_case(CASE_IMAGE_ALONE);
    for (int ahead = 0; ahead < 2; ahead++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 0) begin
          image = packet_image(CMD_INIT, last_good[0], 7'(INIT_IMAGE_RTC));
          case_trial = $sformatf(" (INIT request image as flit 1 of a 3-flit write %s)", place[ahead]);
        end else if (kind == 1) begin
          image = control_packet(CMD_IRTRY, sent_last_frp[1] + 8'd128, sent_total[0], 1'b1);
          case_trial = $sformatf(" (START_RETRY image outside the window as flit 1 of a 3-flit write %s)",
                                 place[ahead]);
        end else begin
          image = packet_image(CMD_TRET, last_good[0], sent_total[0] + 7'(IMAGE_RTC_RAISE));
          case_trial = $sformatf(" (TRET image as flit 1 of a 3-flit write %s)", place[ahead]);
        end
        run_alone_trial(image, ahead == 1);
      end
    end
    end_case("INIT, START_RETRY and TRET images in writes framed flit by flit never acted on, every write delivered once");
  endtask

  // A 9-flit write whose flits 1 to 7 each read as a CLEAR_ERROR, sent to
  // end 1 in error abort after a failed read. Its tail is held until end 0
  // has taken the START_RETRY group, so that end 0's own CLEAR_ERROR group
  // follows it at once. The tail's CLEAR_ERROR bit is the transmitter's,
  // which is zero for data, so the tail ends the run of images.
  task automatic run_clear_images_case();
    int read_serial;
    int serial;
    int exits_from;
    int elsewhere_from;
    int clears_from;
    int released;
    begin_case(CASE_CLEAR_IMAGES);
    restart_links();
    for (int i = 0; i < 4; i++) begin
      offer(0, 1 + 2 * i, CMD_RD_RS);
      offer(1, 2 + i, CMD_RD_RS);
    end
    wait_settled(1000 + 8 * latency);

    exits_from = abort_exits[1];
    elsewhere_from = exits_elsewhere[1];
    clears_from = count_clear[0];
    exit_group[1] = -1;
    read_serial = next_serial[0];
    corrupt_serial[0] = read_serial;
    offer(0, 1, CMD_RD + 6'd3);
    serial = offered_serial(0);
    for (int i = 1; i < MAX_FLITS - 1; i++) begin
      place_flit[0][serial * 16 + i] = clear_packet(last_good[0], sent_total[0] + 7'(IMAGE_RTC_RAISE + i));
      place_image[0][serial * 16 + i] = 1'b1;
    end
    follow_serial[0] = serial;
    follow_state[0] = 0;
    hold_serial[0] = serial;
    offer(0, MAX_FLITS, CMD_WR + 6'(MAX_FLITS - 2));
    for (int i = 0; i < 10; i++)
      offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);

    // The tail goes once end 0's transmitter has its replay pending, so
    // that nothing else is granted between the tail and the group
    released = 0;
    for (int i = 0; i < 2000 + 8 * latency && hold_serial[0] >= 0; i++) begin
      @(posedge lclk);
      if (rx_to_tx[0].retry_received && released == 0)
        released = cycle + TAIL_RELEASE;
      if (released != 0 && cycle >= released)
        hold_serial[0] = -1;
    end
    hold_serial[0] = -1;
    wait_delivered(0, 4000 + 16 * latency);
    wait_settled(2000 + 8 * latency);

    $display("case 25: end 1 left error abort %0d times for %0d CLEAR_ERROR groups, first at flit %0d of a group",
             abort_exits[1] - exits_from, count_clear[0] - clears_from, exit_group[1]);
    if (released == 0)
      case_error("end 0 never took a START_RETRY group while its write was open");
    if (follow_state[0] != 2)
      case_error("the CLEAR_ERROR group did not follow the write's tail at once");
    if (abort_exits[1] - exits_from != count_clear[0] - clears_from || exits_elsewhere[1] != elsewhere_from)
      case_error($sformatf("end 1 left error abort %0d times, %0d of them at no flit of a CLEAR_ERROR group, for %0d groups",
                           abort_exits[1] - exits_from, exits_elsewhere[1] - elsewhere_from,
                           count_clear[0] - clears_from));
    for (int s = read_serial; s <= serial; s++)
      if (!serial_delivered[0].exists(s) || serial_delivered[0][s] != 1)
        case_error($sformatf("end 1 delivered packet %0d %0d times, once expected",
                             s, serial_delivered[0].exists(s) ? serial_delivered[0][s] : 0));
    check_settled();
    check_delivery();
    end_case("write with seven CLEAR_ERROR images just ahead of the real group, error abort left only at groups, replays delivered once");
  endtask

  // Write whose flit 1 is a whole TRET, or a read with the complement of
  // its CRC, each with an RTC 40 above the total, and whose LNG the wire cuts
  // to 1. The header fails as a packet of one flit, and the image is the
  // very next flit, which must already be framed alone.
  task automatic run_image_after_cut_case();
    logic [5:0] commands [2] = '{CMD_TRET, CMD_RD + 6'd3};
    flit_t      image;
    int         serial;
    int         acks_from;
    int         controls_from;
    int         good_from;
    begin_case(CASE_IMAGE_AFTER_CUT);
    foreach (commands[t]) begin
      case_trial = $sformatf(" (%s image as flit 1 of a 3-flit write whose LNG the wire cut to 1)",
                             command_name(commands[t]));
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + 2 * i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);

      acks_from = acks[1];
      controls_from = controls_in[1];
      good_from = delivered_good[0];
      image = packet_image(commands[t], last_good[0], sent_total[0] + 7'(IMAGE_RTC_RAISE));
      serial = offered_serial(0);
      armed[0][FAULT_SHORTER] = 1'b1;
      offer_image(0, 3, CMD_WR + 6'd1, 1, image);
      for (int i = 0; i < 10; i++)
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      wait_delivered(0, 4000 + 16 * latency);
      wait_settled(2000 + 8 * latency);

      if (armed[0][FAULT_SHORTER])
        case_error("the write's LNG was never cut");
      if (!serial_delivered[0].exists(serial) || serial_delivered[0][serial] != 1)
        case_error($sformatf("end 1 delivered the write %0d times, once expected",
                             serial_delivered[0].exists(serial) ? serial_delivered[0][serial] : 0));
      check_acknowledges(acks_from, controls_from, good_from);
      check_settled();
      check_delivery();
    end
    end_case("image just behind a header whose LNG the wire cut to 1 never acted on, write delivered once");
  endtask

  // Tokens and acknowledges that end 1 takes while its retry request waits
  // for the read side, when only IRTRY groups are acted on
  bit         poll_watch = 1'b0;
  int         poll_starts;
  logic [7:0] rrp_taken;
  int         poll_tokens;
  int         poll_acks;
  int         poll_taken;

  always @(posedge lclk) begin
    poll_watch = link_case == CASE_POLL && error_abort[1] && count_start[1] == poll_starts;
    if (poll_watch && rx_to_tx[1].tokens_valid)
      poll_tokens += int'(rx_to_tx[1].rtc);
    if (rx_to_tx[1].ack_valid && !rst[1]) begin
      if (poll_watch)
        poll_taken++;
      if (poll_watch && rx_to_tx[1].rrp != rrp_taken)
        poll_acks++;
      rrp_taken = rx_to_tx[1].rrp;
    end
  end

  // End 1's read side gives each request one of 32 tags, and a tag comes
  // back only as end 1's transmitter takes the last flit of its response.
  // With the read side held, end 0 fills end 1's buffer with 60 one-flit
  // 64-byte reads, a 2-flit write whose tail CRC fails on the wire and two
  // more reads. The write's entries are freed only after 28 responses of
  // 5 flits have left, 140 tokens against the 64 that end 1 holds, and end
  // 1 takes no total from flits framed alone, so the polls' answers must
  // carry the rest.
  localparam int POLL_TAGS        = 32;
  localparam int POLL_READS       = 60;
  localparam int POLL_READS_AFTER = 2;
  localparam int POLL_RESPONSE    = 5;

  // A round, from a poll falling due to the tokens of its answer spent, is
  // at most one poll period of 64 cycles, a round trip of 2 * latency + 26
  // cycles from the poll's first flit to the answer's ninth, and 64 cycles
  // to send what the answer returned. The 76 tokens beyond end 1's own 64
  // need two rounds when each answer returns 64. Ten are allowed, because
  // end 0's read side is random and an answer can return fewer.
  localparam int POLL_ROUND       = 64 + 26 + 64;
  localparam int POLL_ROUNDS      = 10;

  task automatic run_poll_case();
    int write_serial;
    int first;
    int last;
    int polls_from;
    int answers_from;
    int clears_from;
    int failures_from;
    int poisoned_from;
    int bound;
    int delay;
    int freed;
    begin_case(CASE_POLL);
    restart_links();
    polls_from = count_poll[1];
    answers_from = count_poll_answer[0];
    clears_from = count_clear[0];
    failures_from = int'(crc_errors[1]);
    poisoned_from = delivered_poisoned[1];
    poll_starts = count_start[1];
    poll_tokens = 0;
    poll_acks = 0;
    poll_taken = 0;

    tag_gated[1] = 1'b1;
    tags_free[1] = POLL_TAGS;
    dropped_at[1] = -1;
    read_held[1] = 1'b1;
    first = offered_serial(0);
    for (int i = 0; i < POLL_READS; i++)
      offer(0, 1, CMD_RD + 6'd3);
    write_serial = offered_serial(0);
    corrupt_serial[0] = write_serial;
    offer(0, 2, CMD_WR);
    for (int i = 0; i < POLL_READS_AFTER; i++)
      offer(0, 1, CMD_RD + 6'd3);
    last = offered_serial(0) - 1;

    fault_arrival[1] = -1;
    for (int i = 0; i < 1000 + 8 * latency && fault_arrival[1] < 0; i++)
      @(posedge lclk);
    if (fault_arrival[1] < 0)
      case_error("the write to be corrupted never reached end 1");
    read_held[1] = 1'b0;

    bound = POLL_ROUNDS * (POLL_ROUND + 2 * latency);
    for (int i = 0; i < bound && count_start[1] == poll_starts; i++)
      @(posedge lclk);
    if (count_start[1] == poll_starts) begin
      case_error($sformatf("end 1 sent no retry request within %0d cycles after the failed write arrived (%0d polls, %0d answers)",
                           bound, count_poll[1] - polls_from, count_poll_answer[0] - answers_from));
      end_case("");
      return;
    end
    delay = start_sent_at[1][poll_starts] - fault_arrival[1];
    freed = dropped_at[1] - fault_arrival[1];
    wait_delivered(0, 2000 + 8 * latency);
    wait_delivered(2, 4000 + 8 * latency);
    wait_settled(2000 + 8 * latency);

    $display("case 27: end 1 sent %0d polls and end 0 %0d answers, which gave end 1 %0d tokens and %0d acknowledges",
             count_poll[1] - polls_from, count_poll_answer[0] - answers_from, poll_tokens, poll_acks);
    $display("case 27: the failed write's entries were freed %0d cycles after it arrived, and the retry request left %0d cycles after it arrived",
             freed, delay);
    if (dropped_at[1] < 0 || dropped_at[1] >= start_sent_at[1][poll_starts])
      case_error($sformatf("end 1 sent its retry request %0d cycles after the failed write arrived, before its read side freed the write's entries",
                           delay));
    if (count_poll[1] == polls_from)
      case_error("end 1 sent no poll");
    if (count_poll_answer[0] - answers_from != count_poll[1] - polls_from)
      case_error($sformatf("end 0 sent %0d answers to %0d polls", count_poll_answer[0] - answers_from,
                           count_poll[1] - polls_from));
    if (poll_tokens == 0 || poll_acks == 0)
      case_error($sformatf("end 1 took %0d tokens and %0d acknowledges from the answers", poll_tokens, poll_acks));
    if (poll_taken > count_poll_answer[0] - answers_from)
      case_error($sformatf("end 1 took acknowledges from %0d packets while it waited, for %0d answers",
                           poll_taken, count_poll_answer[0] - answers_from));
    if (poll_tokens + BUF_FLITS < (POLL_READS - POLL_TAGS) * POLL_RESPONSE)
      case_error($sformatf("end 1 took %0d tokens from the answers, fewer than the responses ahead of the write need beyond its own %0d",
                           poll_tokens, BUF_FLITS));
    if (count_start[1] - poll_starts != 1)
      case_error($sformatf("end 1 sent %0d retry requests, one expected", count_start[1] - poll_starts));
    if (count_clear[0] - clears_from != 1)
      case_error($sformatf("end 0 replayed %0d times, once expected", count_clear[0] - clears_from));
    if (int'(crc_errors[1]) - failures_from != 1 || delivered_poisoned[1] - poisoned_from != 1)
      case_error($sformatf("end 1 counted %0d failed packets and wrote %0d poisoned packets, one each expected",
                           int'(crc_errors[1]) - failures_from, delivered_poisoned[1] - poisoned_from));
    for (int s = first; s <= last; s++)
      if (!serial_delivered[0].exists(s) || serial_delivered[0][s] != 1)
        case_error($sformatf("end 1 delivered packet %0d %0d times, once expected",
                             s, serial_delivered[0].exists(s) ? serial_delivered[0][s] : 0));
    if (tags_free[1] != POLL_TAGS)
      case_error($sformatf("end 1 holds %0d of %0d tags after the drain", POLL_TAGS - tags_free[1], POLL_TAGS));
    check_settled();
    check_delivery();
    end_case("write failed behind 60 reads that wait for tags, polls answered, retry request sent, write delivered once");
  endtask

  // Three 9-flit writes whose flits 1, 4 and 7 each read as an INIT answer
  // with RTC 64, sent by end 0 while end 1 is in INIT wait. End 1 enters it on a
  // START_RETRY outside its window put just ahead of the first write, or as
  // it leaves an lclk reset of its own. End 0 holds 20 flits of end 1 in its
  // buffer, so that an image taken as an answer shows as tokens above its
  // free entries. The writes may be lost to the exchange.
  localparam int IMAGE_WRITES = 3;
  localparam int HELD_FLITS   = 20;

  task automatic run_answer_image_case();
    flit_t image [OFFER_IMAGES];
    int    at [OFFER_IMAGES];
    int    first;
    int    exits_from;
    int    groups_from;
    int    restarts_from;
    int    requests_from;
    begin_case(CASE_ANSWER_IMAGE);
    for (int trial = 0; trial < 2; trial++) begin
      case_trial = (trial == 0) ? " (INIT answer images in 9-flit writes behind a START_RETRY outside the window)"
                                : " (INIT answer images in 9-flit writes as end 1 leaves an lclk reset)";
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + 2 * i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);

      read_held[0] = 1'b1;
      for (int i = 0; i < HELD_FLITS / 5; i++)
        offer(1, 5, CMD_RD_RS);
      for (int i = 0; i < 1000 + 8 * latency && !(occupancy[0] == HELD_FLITS && quiet_cycles >= 32); i++)
        @(posedge lclk);
      if (occupancy[0] != HELD_FLITS)
        case_error($sformatf("end 0 holds %0d flits, %0d expected", occupancy[0], HELD_FLITS));

      exits_from = wait_exits[1];
      groups_from = answer_groups[1];
      restarts_from = link_restarts[0];
      requests_from = count_init[1] - count_answer[1];
      for (int i = 0; i < 3; i++) begin
        image[i] = answer_packet(last_good[0], 7'(INIT_IMAGE_RTC));
        at[i] = 1 + 3 * i;
      end
      first = offered_serial(0);
      for (int i = 0; i < IMAGE_WRITES; i++)
        excused_serial[0][first + i] = 1'b1;
      if (trial == 0) begin
        start_before_serial[0] = first;
        start_rrp[0] = sent_last_frp[1] + 8'd128;
      end else begin
        rst[1] <= 1'b1;
        repeat (link_reset_cycles) @(posedge lclk);
        rst[1] <= 1'b0;
      end
      for (int i = 0; i < IMAGE_WRITES; i++)
        offer_images(0, MAX_FLITS, CMD_WR + 6'(MAX_FLITS - 2), 3, at, image);

      for (int i = 0; i < 400 + 4 * latency && count_init[1] - count_answer[1] == requests_from; i++)
        @(posedge lclk);
      if (count_init[1] - count_answer[1] == requests_from)
        case_error("end 1 sent no INIT request");
      for (int i = 0; i < 1000 + 8 * latency && !(initialized == '1 && quiet_cycles >= 32); i++)
        @(posedge lclk);
      read_held[0] = 1'b0;
      for (int i = 0; i < 40; i++) begin
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
        offer(1, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      end
      wait_delivered(0, 4000 + 16 * latency);
      wait_delivered(2, 4000 + 16 * latency);
      wait_settled(2000 + 8 * latency);

      $display("case 28: end 1 left INIT wait %0d times for %0d INIT answer groups, end 0 reset its link state %0d times%s",
               wait_exits[1] - exits_from, answer_groups[1] - groups_from,
               link_restarts[0] - restarts_from, case_trial);
      if (start_before_serial[0] >= 0)
        case_error("the START_RETRY group never left");
      if (wait_exits[1] - exits_from != 1 || answer_groups[1] - groups_from != 1)
        case_error($sformatf("end 1 left INIT wait %0d times for %0d INIT answer groups, once expected",
                             wait_exits[1] - exits_from, answer_groups[1] - groups_from));
      if (link_restarts[0] - restarts_from != 1)
        case_error($sformatf("end 0 reset its link state %0d times, once expected", link_restarts[0] - restarts_from));
      check_settled();
      check_delivery();
    end
    end_case("INIT answer images in writes that reach end 1 in INIT wait never acted on, one exchange, every later packet delivered");
  endtask

  // A 3-flit write whose flit 1 reads as a START_RETRY, behind a read that
  // fails on the wire. The image's RRP is end 1's last acknowledged pointer,
  // or the FRP of the first of its 5-flit responses that left just before,
  // so it lies inside end 1's window. End 1 takes no acknowledge while it
  // frames each flit alone, and end 0 keeps those responses with its read
  // side held, so a replay started by the image would take back tokens for
  // entries in use.
  localparam int START_IMAGE_AHEAD = 2;

  task automatic run_start_image_case();
    flit_t      image;
    logic [7:0] acked;
    int         first;
    int         serial;
    int         sent_from;
    int         clears_from;
    int         retries_from;
    int         starts_from;
    begin_case(CASE_START_IMAGE);
    for (int trial = 0; trial < 2; trial++) begin
      case_trial = (trial == 0) ? " (START_RETRY image at the last acknowledged pointer behind a failed read)"
                                : " (START_RETRY image inside the window behind a failed read)";
      restart_links();
      for (int i = 0; i < 4; i++) begin
        offer(0, 1 + 2 * i, CMD_RD_RS);
        offer(1, 2 + i, CMD_RD_RS);
      end
      wait_settled(1000 + 8 * latency);

      read_held[0] = 1'b1;
      acked = sent_last_frp[1];
      sent_from = next_serial[2];
      for (int i = 0; i < 8; i++)
        offer(1, 5, CMD_RD_RS);
      for (int i = 0; i < 200 + 4 * latency && sent_last_frp[1] != acked + 8'(5 * START_IMAGE_AHEAD); i++)
        @(posedge lclk);
      if (sent_last_frp[1] != acked + 8'(5 * START_IMAGE_AHEAD))
        case_error("end 1 sent no response ahead of the failed read");

      clears_from = count_clear[1];
      retries_from = retries_taken[1];
      starts_from = count_start[0];
      image = control_packet(CMD_IRTRY, acked + ((trial == 0) ? 8'd0 : 8'd5), sent_total[0], 1'b1);
      first = next_serial[0];
      corrupt_serial[0] = first;
      offer(0, 1, CMD_RD + 6'd3);
      serial = offered_serial(0);
      offer_image(0, 3, CMD_WR + 6'd1, 1, image);
      for (int i = 0; i < 10; i++)
        offer(0, 1 + $urandom % MAX_FLITS, CMD_RD_RS);
      wait_delivered(0, 4000 + 16 * latency);
      read_held[0] = 1'b0;
      wait_delivered(2, 4000 + 16 * latency);
      wait_settled(2000 + 8 * latency);

      $display("case 29: end 1 took %0d retry requests and replayed %0d times, end 0 sent %0d retry requests%s",
               retries_taken[1] - retries_from, count_clear[1] - clears_from, count_start[0] - starts_from,
               case_trial);
      if (corrupt_serial[0] >= 0)
        case_error("the read to be corrupted never left");
      if (retries_taken[1] != retries_from || count_clear[1] != clears_from)
        case_error($sformatf("end 1 took %0d retry requests and replayed %0d times, none expected",
                             retries_taken[1] - retries_from, count_clear[1] - clears_from));
      for (int s = first; s <= serial; s++)
        if (!serial_delivered[0].exists(s) || serial_delivered[0][s] != 1)
          case_error($sformatf("end 1 delivered packet %0d %0d times, once expected",
                               s, serial_delivered[0].exists(s) ? serial_delivered[0][s] : 0));
      for (int s = sent_from; s < next_serial[2]; s++)
        if (!serial_delivered[2].exists(s) || serial_delivered[2][s] != 1)
          case_error($sformatf("end 0 delivered packet %0d %0d times, once expected",
                               s, serial_delivered[2].exists(s) ? serial_delivered[2][s] : 0));
      check_settled();
      check_delivery();
    end
    end_case("START_RETRY images inside end 1's window in writes framed flit by flit never acted on, every packet delivered once");
  endtask

  // One end comes up k cycles after a request of the other has passed it,
  // with packets queued. In the mirror trials end 0 is the late end.
  task automatic run_late_end_case();
    int late;
    int early;
    int failures;
    begin_case(CASE_LATE_END);
    for (int mirror = 0; mirror < 2; mirror++) begin
      early = mirror;
      late = 1 - mirror;
      failures = 0;
      for (int k = 0; k < 64; k++) begin
        bit fine;
        fine = case_fine;
        case_fine = 1'b1;
        case_trial = $sformatf(" (end %0d up %0d cycles after a request passed it)", late, k);
        for (int e = 0; e < ENDS; e++)
          offers[e].delete();
        rst <= '1;
        repeat (link_reset_cycles) @(posedge lclk);
        rst[early] <= 1'b0;
        request_arrival[late] = -1;
        resync_sources();
        for (int e = 0; e < ENDS; e++)
          case_overrun[e] = 1'b0;
        for (int i = 0; i < 12; i++)
          offer(late, (mirror == 0) ? 3 : 1, (mirror == 0) ? CMD_WR + 6'd1 : CMD_WR_RS);
        for (int i = 0; i < 200 + 4 * latency && request_arrival[late] < 0; i++)
          @(posedge lclk);
        repeat (k) @(posedge lclk);
        rst[late] <= 1'b0;
        wait_delivered(2 * late, 600 + 8 * latency);
        wait_settled(600 + 8 * latency);
        if (request_arrival[late] < 0)
          case_error($sformatf("no request of end %0d reached end %0d", early, late));
        check_delivery();
        check_settled();
        if (!case_fine)
          failures++;
        case_fine = fine && case_fine;
      end
      case_trial = "";
      if (failures != 0)
        $display("case 18: end %0d late, %0d of 64 trials failed", late, failures);
    end
    end_case("each end up 0 to 63 cycles after a request passed it, every queued packet delivered");
  endtask

  task automatic run_link_cases();
    run_data_init_case();
    run_reinit_packet_case();
    run_failed_single_case();
    run_packet_in_data_case();
    run_late_end_case();
    run_image_in_data_case();
    run_images_in_write_case();
    run_raised_read_case();
    run_raised_pret_case();
    run_image_discarded_case();
    run_image_alone_case();
    run_clear_images_case();
    run_image_after_cut_case();
    run_poll_case();
    run_answer_image_case();
    run_start_image_case();
    link_case = -1;
    restart_links();
    loss_window = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  initial begin
    wait (end_at != 0 && cycle == end_at);
    if (!stream)
      run_link_cases();
    for (int e = 0; e < ENDS; e++) begin
      $display("end %0d: sent %0d data packets, %0d poisoned, flits %0d, INIT %0d, START_RETRY %0d, CLEAR_ERROR %0d, PRET %0d, TRET %0d",
               e, packets_sent[e], count_poisoned_sent[e], flits_sent[e], count_init[e], count_start[e],
               count_clear[e], count_pret[e], count_tret[e]);
      $display("end %0d: injected %0d, CRC errors %0d, poisoned received %0d, delivered poisoned %0d, tokens %0d (most %0d), occupancy %0d",
               e, injected[e], crc_errors[e], poisoned[e], delivered_poisoned[e], tokens[e], max_tokens[e], occupancy[e]);
    end
    if (!stream) begin
      if (round_trip_most == 0) begin
        $display("ERROR: wire delay %0d cycles each way, no INIT answer came back after a reset", latency);
        errors++;
      end else begin
        $display("wire delay %0d cycles each way, INIT round trip %0d to %0d cycles",
                 latency, round_trip_least, round_trip_most);
      end
      $display("pass-through header, FIFO write to link output: %0.2f to %0.2f ns", latency_least, latency_most);
      $display("late rests that began with a false INIT: %0d", false_inits);
    end
    for (int s = 0; s < SOURCES; s++)
      $display("source %0d: %0d packets made, %0d delivered good, %0d lost in resets",
               s, next_serial[s] - 1, delivered_good[s], losses[s]);
    for (int e = 0; e < ENDS; e++) begin
      if (tokens[e] != 8'(BUF_FLITS)) begin
        $display("ERROR: end %0d holds %0d tokens after the drain", e, tokens[e]);
        errors++;
      end
      if (max_tokens[e] > BUF_FLITS) begin
        $display("ERROR: end %0d held %0d tokens", e, max_tokens[e]);
        errors++;
      end
      if (!initialized[e] || error_abort[e]) begin
        $display("ERROR: end %0d not running at the end", e);
        errors++;
      end
      if (stream)
        $display("end %0d: %0d flits per 1000 cycles while streaming", e, stream_flits[e] / 10);
      if (!stream && (count_clear[e] == 0 || count_init[e] == 0)) begin
        $display("ERROR: end %0d never replayed or never sent INIT", e);
        errors++;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      while (expected_serial[s] < next_serial[s]
             && (poisoned_serial[s].exists(expected_serial[s]) || excused_serial[s].exists(expected_serial[s])))
        expected_serial[s]++;
      if (expected_serial[s] != next_serial[s]) begin
        $display("ERROR: source %0d delivered up to %0d of %0d", s, expected_serial[s] - 1, next_serial[s] - 1);
        errors++;
      end
    end
    if (errors == 0)
      $display("LOOPBACK PASS");
    else
      $display("LOOPBACK FAIL, %0d errors", errors);
    $finish;
  end

endmodule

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
  localparam int CASES         = 13;
  localparam int RACE_TRIALS   = 80;
  localparam int CORE_LATE     = 40;
  localparam int TRIALS_AT     = 150;
  localparam int TRIALS        = 10;
  localparam int SOURCES       = 4;

  // The wire delay each way comes from +latency, and the steps that wait
  // for a round trip grow with it. An lclk reset outlasts a round trip.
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
    trial_cycles = 80 + 4 * ((latency > 4) ? latency - 4 : 0);
    offer_first = latency + 1;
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
  // Source 2e is end e's released responses, 2e + 1 its pass-through FIFO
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
    if (index == 0) begin
      flit[5:0] = (length == 1) ? CMD_WR_RS : CMD_RD_RS;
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

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------
  int  errors = 0;
  bit  loss_window = 1'b0;
  bit  fault_lose_tokens = 1'b0;
  int  next_serial [SOURCES];
  int  expected_serial [SOURCES];
  bit  poisoned_serial [SOURCES][int];
  int  delivered_good [SOURCES];
  int  delivered_poisoned [ENDS];
  int  losses [SOURCES];
  int  packets_sent [ENDS];
  int  count_init [ENDS];
  int  count_answer [ENDS];
  int  count_start [ENDS];
  int  count_clear [ENDS];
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
      count_pret[e] = 0;
      count_tret[e] = 0;
      count_poisoned_sent[e] = 0;
      injected[e] = 0;
      occupancy[e] = 0;
      max_tokens[e] = 0;
      monitor_data[e] = 1'b0;
      monitor_length[e] = 0;
    end
  end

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

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      offer_at[e] = -1;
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
      default: return "corrupted PRET, a one-flit packet just ahead of the CLEAR_ERROR";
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
      default: begin
            drain = 1'b1;
            replay_watch = 1'b1;
            replay_edges = 0;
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
      // one cycle later in each trial, counted from the START_RETRY leaving
      // end 1, so that one trial puts it on the wire in the cycle before
      // the CLEAR_ERROR.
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

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      rel_active[e] = 1'b0;
      rel_steady[e] = 1'b0;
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
          end
        end

        // Offered one-flit packet, valid in every cycle until taken
        if (!rel_active[e] && cycle == offer_at[e]) begin
          rel_active[e] = 1'b1;
          rel_steady[e] = 1'b1;
          rel_index[e] = 0;
          rel_length[e] = 1;
          rel_serial[e] = next_serial[2*e];
          rel_poison[e] = 1'b0;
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
        rel_valid[e] <= rel_active[e] && (stream || rel_steady[e] || ($urandom % 8 != 0));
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
    if (serial < expected_serial[source]) begin
      $display("ERROR %0d: end %0d source %0d serial %0d again, expected %0d", cycle, e, source, serial, expected_serial[source]);
      errors++;
    end else begin
      for (int s = expected_serial[source]; s < serial; s++) begin
        if (!poisoned_serial[source].exists(s)) begin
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
        if (!withhold && occupancy[e] > 0 && (stream || ($urandom % 4 != 0))) begin
          freed = 1 + (($urandom % 2 == 0 && occupancy[e] > 1) ? 1 : 0);
          occupancy[e] -= freed;
        end
        if (buf_valid[e]) begin
          occupancy[e]++;
          if (occupancy[e] > BUF_FLITS) begin
            $display("ERROR %0d: end %0d request buffer overrun", cycle, e);
            errors++;
          end
          if (got_flits[e].size() == 0)
            got_length[e] = int'(buf_flit[e][9:6]);
          got_flits[e].push_back(buf_flit[e]);
          if (got_flits[e].size() == got_length[e]) begin
            check_packet(e);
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
  } wire_flit_t;

  wire_flit_t channel [ENDS][$];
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
    end
  end

  always @(posedge lclk) begin
    for (int e = 0; e < ENDS; e++) begin
      wire_flit_t item;
      int         error_bit;
      int         length;
      bit         header;
      bit         tail;
      bit         drop;

      // Transmit monitor of end e, before errors are injected
      if (rst[e])
        monitor_left[e] = 0;
      if (!rst[e] && (tx_valid[e] === 1'b1) && $isunknown(tx_flit[e])) begin
        $display("ERROR %0d: end %0d sent a flit with unknown bits", cycle, e);
        errors++;
      end
      if (tx_valid[e] && !rst[e]) begin
        header = (monitor_left[e] == 0);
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
        case (tx_flit[e][5:0])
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
              if (tx_flit[e][TAIL_START_RETRY])
                count_start[e]++;
              if (tx_flit[e][TAIL_CLEAR_ERROR])
                count_clear[e]++;
            end
            default:   packets_sent[e]++;
          endcase
        end
        tail = (monitor_left[e] == 1);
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
        if (replay_watch && header && tx_flit[e][5:0] == CMD_IRTRY) begin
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

        item.flit = tx_flit[e];
        item.arrival = cycle;
        item.header = header;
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
        end
        if (header && !monitor_data[e]) begin
          if ((tx_flit[e][5:0] == CMD_TRET && armed[e][FAULT_TRET_CRC])
              || (tx_flit[e][5:0] == CMD_PRET && armed[e][FAULT_PRET_CRC])
              || (tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_START_RETRY] && armed[e][FAULT_START_CRC])
              || (tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_CLEAR_ERROR] && armed[e][FAULT_CLEAR_CRC])) begin
            armed[e][FAULT_TRET_CRC] = armed[e][FAULT_TRET_CRC] && (tx_flit[e][5:0] != CMD_TRET);
            armed[e][FAULT_PRET_CRC] = armed[e][FAULT_PRET_CRC] && (tx_flit[e][5:0] != CMD_PRET);
            armed[e][FAULT_START_CRC] = armed[e][FAULT_START_CRC] && !tx_flit[e][TAIL_START_RETRY];
            armed[e][FAULT_CLEAR_CRC] = armed[e][FAULT_CLEAR_CRC] && !tx_flit[e][TAIL_CLEAR_ERROR];
            item.flit[TAIL_CRC_LSB + 5] = !item.flit[TAIL_CRC_LSB + 5];
          end
          if (e == 0 && replay_hit && tx_flit[e][5:0] == CMD_IRTRY && tx_flit[e][TAIL_CLEAR_ERROR]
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
        item = channel[e].pop_front();

        // Round trip of an exchange after a reset, from the first request
        // leaving to the answer arriving back
        if (item.header && item.flit[5:0] == CMD_INIT && item.flit[TAIL_CLEAR_ERROR]
            && timing_init[1-e] && request_first[1-e] >= 0) begin
          int round_trip;
          round_trip = cycle + 1 - request_first[1-e];
          timing_init[1-e] = 1'b0;
          if (round_trip < round_trip_least)
            round_trip_least = round_trip;
          if (round_trip > round_trip_most)
            round_trip_most = round_trip;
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
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  initial begin
    wait (end_at != 0 && cycle == end_at);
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
      while (expected_serial[s] < next_serial[s] && poisoned_serial[s].exists(expected_serial[s]))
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

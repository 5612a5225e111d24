// ============================================================================
// occ_tb.sv : clock controller pulses at one trigger phase
// ============================================================================

`timescale 1ps / 10fs

module occ_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real SCLK_PERIOD = 10000.0;
  localparam real SCLK_START  = 200000.0;  // func mode runs first without sclk
  localparam real LAUNCH      = 1000.0;    // test pins change after sclk falls
  localparam real TOLERANCE   = 3.0;
  localparam int  PHASES      = 16;
  localparam int  FIRST_EDGE  = 5;         // 6 when a synchronizer resolves late
  localparam int  CAPTURE     = 1;         // sclk cycles with scan_en low, the least allowed

  real   fast_period = 888.8;
  int    phase       = 0;
  string name        = "lclk";

  initial begin
    void'($value$plusargs("fast_period=%f", fast_period));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("name=%s", name));
  end

  // --------------------------------------------------------------------------
  // Clocks and the controller
  // --------------------------------------------------------------------------
  logic fast_clk  = 1'b0;
  logic sclk      = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic occ_en    = 1'b0;
  logic clk_out;

  initial begin
    #(fast_period / 2.0);
    forever begin
      fast_clk = 1'b1;
      #(fast_period / 2.0);
      fast_clk = 1'b0;
      #(fast_period / 2.0);
    end
  end

  // The phase index moves every sclk edge, and so every change of the test
  // pins, by a sixteenth of the fast period. The half step keeps them off the
  // fast edges.
  initial begin
    #(SCLK_START + (phase + 0.5) * fast_period / PHASES);
    forever begin
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
      #(SCLK_PERIOD / 2.0);
    end
  end

  clock_ctrl dut (
    .fast_clk  (fast_clk),
    .sclk      (sclk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_en),
    .clk_out   (clk_out)
  );

  // --------------------------------------------------------------------------
  // Pulse monitor
  // --------------------------------------------------------------------------
  // Every high pulse must be a full fast or sclk pulse, and every low time at
  // least the fast clock's low time. Pulses are kept by rise time and kind.
  typedef enum {FAST, SLOW} kind_t;

  typedef struct {
    realtime rise;
    kind_t   kind;
  } pulse_t;

  realtime settle     = 50050.0;  // clear of both clocks' edges
  realtime last_rise  = -1.0;
  realtime last_fall  = -1.0;
  int      errors     = 0;
  int      fast_rises = 0;
  int      slow_rises = 0;
  pulse_t  pulses [$];

  always @(posedge fast_clk) begin
    fast_rises++;
  end

  always @(posedge sclk) begin
    slow_rises++;
  end

  always @(clk_out) begin
    if ($realtime >= settle) begin
      if (clk_out === 1'b1) begin
        if (last_fall >= 0.0 && $realtime - last_fall < fast_period / 2.0 - TOLERANCE) begin
          report_error($sformatf("runt low of %0.1f ps", $realtime - last_fall));
        end
        last_rise = $realtime;
      end else if (clk_out === 1'b0) begin
        if (last_rise >= 0.0) begin
          classify($realtime - last_rise);
        end
        last_fall = $realtime;
      end else begin
        report_error($sformatf("clk_out is %b", clk_out));
      end
    end
  end

  function automatic bit near(input realtime value, input realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  function automatic void classify(input realtime width);
    if (near(width, fast_period / 2.0)) begin
      pulses.push_back('{last_rise, FAST});
    end else if (near(width, SCLK_PERIOD / 2.0)) begin
      pulses.push_back('{last_rise, SLOW});
    end else begin
      report_error($sformatf("runt high of %0.1f ps", width));
    end
  endfunction

  function automatic void report_error(input string text);
    errors++;
    $display("%s phase %0d: error at %0.1f ps: %s", name, phase, $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------
  // Each segment holds the pulse counts expected between two changes of the
  // test pins, judged at the end once every pulse has fallen. A count of -1
  // is not checked.
  typedef struct {
    string   name;
    realtime start;
    realtime stop;
    int      fast_expected;
    int      slow_expected;
  } segment_t;

  segment_t segments [$];
  realtime  open_time;
  int       open_fast;
  int       open_slow;

  task automatic open_segment();
    open_time = $realtime;
    open_fast = fast_rises;
    open_slow = slow_rises;
  endtask

  // Expected counts are given, or taken from the source clocks with -2
  task automatic close_segment(input string segment, input int fast_expected, input int slow_expected);
    segment_t entry;
    entry.name          = segment;
    entry.start         = open_time;
    entry.stop          = $realtime;
    entry.fast_expected = (fast_expected == -2) ? fast_rises - open_fast : fast_expected;
    entry.slow_expected = (slow_expected == -2) ? slow_rises - open_slow : slow_expected;
    segments.push_back(entry);
  endtask

  function automatic void judge_segments();
    foreach (segments[index]) begin
      int fast_seen;
      int slow_seen;
      fast_seen = 0;
      slow_seen = 0;
      foreach (pulses[number]) begin
        if (pulses[number].rise >= segments[index].start && pulses[number].rise < segments[index].stop) begin
          if (pulses[number].kind == FAST) begin
            fast_seen++;
          end else begin
            slow_seen++;
          end
        end
      end
      if ((segments[index].fast_expected >= 0 && fast_seen != segments[index].fast_expected) ||
          (segments[index].slow_expected >= 0 && slow_seen != segments[index].slow_expected)) begin
        report_error($sformatf("%s from %0.1f ps: %0d fast and %0d sclk pulses, expected %0d and %0d",
                               segments[index].name, segments[index].start, fast_seen, slow_seen,
                               segments[index].fast_expected, segments[index].slow_expected));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Captures
  // --------------------------------------------------------------------------
  int      capture_index = 0;
  realtime capture_fall [$];
  bit      capture_enable [$];

  function automatic realtime fast_edge_before(input realtime when);
    realtime first;
    first = fast_period / 2.0;
    return first + $floor((when - first) / fast_period) * fast_period;
  endfunction

  // Both pulses of an enabled capture must be one fast period apart, and the
  // first must come on the fifth or sixth fast edge after scan_en falls.
  function automatic string judge_captures();
    string counts;
    string edges;
    counts = "";
    edges  = "";
    foreach (capture_fall[index]) begin
      realtime edge_before;
      realtime first_pulse;
      realtime second_pulse;
      int      found;
      edge_before  = fast_edge_before(capture_fall[index]);
      found        = 0;
      first_pulse  = 0.0;
      second_pulse = 0.0;
      foreach (pulses[number]) begin
        if (pulses[number].kind == FAST && pulses[number].rise > capture_fall[index] &&
            pulses[number].rise < capture_fall[index] + CAPTURE * SCLK_PERIOD) begin
          found++;
          if (found == 1) begin
            first_pulse = pulses[number].rise;
          end else if (found == 2) begin
            second_pulse = pulses[number].rise;
          end
        end
      end
      if (capture_enable[index] && found >= 2) begin
        int first_edge;
        first_edge = int'((first_pulse - edge_before) / fast_period);
        if (!near(second_pulse - first_pulse, fast_period)) begin
          report_error($sformatf("capture %0d: pulses %0.1f ps apart", index, second_pulse - first_pulse));
        end
        if (first_edge < FIRST_EDGE || first_edge > FIRST_EDGE + 1) begin
          report_error($sformatf("capture %0d: first pulse on fast edge %0d", index, first_edge));
        end
        edges = {edges, $sformatf(" %0d", first_edge)};
      end
      counts = {counts, $sformatf(" %0d", found)};
    end
    return $sformatf("trigger %5.1f ps after a fast edge, pulses%s, first on edge%s",
                     capture_fall[0] - fast_edge_before(capture_fall[0]), counts, edges);
  endfunction

  // --------------------------------------------------------------------------
  // Test pin sequence
  // --------------------------------------------------------------------------
  task automatic next_launch(input int cycles);
    repeat (cycles) @(negedge sclk);
    #(LAUNCH);
  endtask

  // Counted from one sclk cycle after the change, on the steady clock
  task automatic run_func(input string segment, input int cycles);
    open_segment();
    next_launch(1);
    close_segment({segment, ", change"}, -1, 0);
    open_segment();
    next_launch(cycles);
    close_segment(segment, -2, 0);
  endtask

  task automatic run_shift(input string segment, input int cycles);
    open_segment();
    next_launch(cycles);
    close_segment(segment, 0, -2);
  endtask

  task automatic run_capture(input bit enable);
    occ_en = enable;
    run_shift("shift before capture", 4);
    scan_en = 1'b0;
    capture_fall.push_back($realtime);
    capture_enable.push_back(enable);
    open_segment();
    next_launch(CAPTURE);
    close_segment($sformatf("capture %0d", capture_index), enable ? 2 : 0, 0);
    capture_index++;
    scan_en = 1'b1;
    run_shift("shift after capture", 6);
  endtask

  initial begin
    string summary;

    // func before sclk starts
    #(settle);
    open_segment();
    wait (sclk === 1'b1);
    close_segment("func without sclk", -2, 0);
    next_launch(1);

    // func with both clocks running, then shift
    run_func("func", 8);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    open_segment();
    next_launch(3);
    close_segment("func to shift", -1, slow_rises - open_slow - 2);
    run_shift("shift", 4);

    // Captures with and without the enable
    run_capture(1'b1);
    run_capture(1'b0);
    run_capture(1'b1);

    // shift to func with both pins together
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    occ_en    = 1'b0;
    run_func("shift to func", 8);

    // Through capture mode both ways, with no pulses there
    scan_mode = 1'b1;
    open_segment();
    next_launch(3);
    close_segment("func to capture", -1, 0);
    scan_en = 1'b1;
    run_shift("capture to shift", 6);
    scan_en = 1'b0;
    open_segment();
    next_launch(3);
    close_segment("shift to capture", 0, 0);
    scan_mode = 1'b0;
    run_func("capture to func", 8);

    // Let the last pulse fall before judging
    #(SCLK_PERIOD);
    judge_segments();
    summary = judge_captures();
    $display("%s phase %0d: %s, %0d errors", name, phase, summary, errors);
    if (errors == 0) begin
      $display("%s phase %0d: PASS", name, phase);
    end else begin
      $display("%s phase %0d: FAIL", name, phase);
      $error("clock controller check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $display("%s phase %0d: FAIL, no end of sequence", name, phase);
    $error("watchdog");
    $finish;
  end

endmodule

// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real LCLK_PERIOD = 0.8888;
  localparam real CCLK_PERIOD = 0.8;
  localparam real RCLK_PERIOD = 10.0;
  localparam real SCLK_PERIOD = 10.0;
  localparam int  EXTRA_CYCLES = 128;

  int longest = 0;
  int shifts;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    shifts = longest + EXTRA_CYCLES;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic lclk = 1'b0;
  logic cclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;

  initial begin
    #0.113;
    forever #(LCLK_PERIOD / 2.0) lclk = !lclk;
  end

  initial begin
    #0.271;
    forever #(CCLK_PERIOD / 2.0) cclk = !cclk;
  end

  initial begin
    #1.337;
    forever #(RCLK_PERIOD / 2.0) rclk = !rclk;
  end

  // sclk rises at 5 ns into each period, and the test pins change at 1 ns
  initial begin
    forever begin
      #(SCLK_PERIOD / 2.0) sclk = 1'b1;
      #(SCLK_PERIOD / 2.0) sclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------
  logic              scan_mode   = 1'b0;
  logic              scan_en     = 1'b0;
  logic              occ_lclk_en = 1'b0;
  logic              occ_cclk_en = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  // Data ports stay open, since a shift selects the scan input of every flop
  truckee dut (
    .lclk        (lclk),
    .cclk        (cclk),
    .rclk        (rclk),
    .sclk        (sclk),
    .lrst_n      (1'b0),
    .crst_n      (1'b0),
    .rrst_n      (1'b0),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .occ_lclk_en (occ_lclk_en),
    .occ_cclk_en (occ_cclk_en)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random sequence, so a chain that ends on
  // another chain's output, or is longer or shorter than traced, mismatches.
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][$];

  function automatic bit next_bit(input int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sclk);
    #1.0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   errors = 0;
  int   source;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]      = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0f0f);
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    // Func mode with every clock running, then test mode, then shift
    wait_cycles(4);
    scan_mode = 1'b1;
    wait_cycles(4);
    scan_en = 1'b1;
    wait_cycles(2);

    // A bit driven in cycle c is taken by the first flop at edge c and shows
    // on the output after edge c + LENGTH - 1.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge sclk);
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - LENGTH[chain] + 1;
        if (source < 0)
          continue;
        expected = sent[chain][source] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      #1.0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %3d flops  %s  %4d bits compared  %4d mismatches", chain,
               LENGTH[chain], INVERT[chain] ? "inverted" : "direct  ", compared[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_CYCLES)
        errors++;
    end
    if (errors == 0)
      $display("scan: PASS, %0d chains", CHAINS);
    else
      $display("scan: FAIL, %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule

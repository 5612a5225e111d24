// ============================================================================
// xcheck_units_tb.sv : clock and reset units after reset
// ============================================================================

`timescale 1ps / 10fs

module xcheck_units_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real LCLK_PERIOD = 888.8;
  localparam real CCLK_PERIOD = 800.0;
  localparam real RCLK_PERIOD = 10000.0;
  localparam real SCLK_PERIOD = 10000.0;
  localparam real RESET_TIME  = 300000.0;
  localparam real RUN_TIME    = 400000.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic lclk      = 1'b0;
  logic cclk      = 1'b0;
  logic rclk      = 1'b0;
  logic sclk      = 1'b0;
  logic lrst_n    = 1'b0;
  logic crst_n    = 1'b0;
  logic rrst_n    = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  initial begin
    #(113.0);
    forever #(LCLK_PERIOD / 2.0) lclk = !lclk;
  end

  initial begin
    #(271.0);
    forever #(CCLK_PERIOD / 2.0) cclk = !cclk;
  end

  initial begin
    #(1337.0);
    forever #(RCLK_PERIOD / 2.0) rclk = !rclk;
  end

  initial begin
    #(2719.0);
    forever #(SCLK_PERIOD / 2.0) sclk = !sclk;
  end

  // --------------------------------------------------------------------------
  // Clock and reset section of the top
  // --------------------------------------------------------------------------
  logic link_clk;
  logic core_clk;
  logic reg_clk;
  logic link_rst;
  logic core_rst;
  logic reg_rst;
  logic core_rst_at_link;
  logic link_rst_at_core;
  logic link_rst_at_reg;
  logic core_rst_at_reg;

  clock_ctrl u_lclk_ctrl (
    .fast_clk  (lclk),
    .sclk      (sclk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .occ_en    (1'b0),
    .clk_out   (link_clk)
  );

  clock_ctrl u_cclk_ctrl (
    .fast_clk  (cclk),
    .sclk      (sclk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .occ_en    (1'b0),
    .clk_out   (core_clk)
  );

  cell_clock_mux u_rclk_mux (
    .clk0   (rclk),
    .clk1   (sclk),
    .select (scan_mode),
    .clk    (reg_clk)
  );

  reset_ctrl u_reset_ctrl (
    .link_clk         (link_clk),
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .lrst_n           (lrst_n),
    .crst_n           (crst_n),
    .rrst_n           (rrst_n),
    .link_rst         (link_rst),
    .core_rst         (core_rst),
    .reg_rst          (reg_rst),
    .core_rst_at_link (core_rst_at_link),
    .link_rst_at_core (link_rst_at_core),
    .link_rst_at_reg  (link_rst_at_reg),
    .core_rst_at_reg  (core_rst_at_reg)
  );

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  bit checking = 1'b0;
  int errors   = 0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("xcheck: %0.1f ps: %s", $realtime, text);
    end
  endfunction

  task automatic check_outputs();
    logic [9:0] outputs;
    outputs = {link_clk, core_clk, reg_clk, link_rst, core_rst, reg_rst,
               core_rst_at_link, link_rst_at_core, link_rst_at_reg, core_rst_at_reg};
    if ($isunknown(outputs)) begin
      report_error($sformatf("unknown output, clocks and resets %b", outputs));
    end
  endtask

  always @(negedge lclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge cclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Crossing resets
  // --------------------------------------------------------------------------
  // Each crossing reset must stay high for two receiving cycles or more, and
  // must fall only while its source reset is low.
  int core_at_link_cycles = 0;
  int link_at_core_cycles = 0;
  int link_at_reg_cycles  = 0;
  int core_at_reg_cycles  = 0;

  task automatic check_crossing(input string crossing, input logic held, input logic source,
                                input logic previous, inout int cycles);
    if (held === 1'b1) begin
      cycles++;
    end else if (previous === 1'b1) begin
      if (cycles < 2) begin
        report_error($sformatf("%s high for %0d cycles", crossing, cycles));
      end
      if (source !== 1'b0) begin
        report_error($sformatf("%s fell while its source reset was high", crossing));
      end
      cycles = 0;
    end
  endtask

  logic core_at_link_last;
  logic link_at_core_last;
  logic link_at_reg_last;
  logic core_at_reg_last;

  always @(posedge link_clk) begin
    if (checking) begin
      check_crossing("core_rst_at_link", core_rst_at_link, core_rst, core_at_link_last, core_at_link_cycles);
    end
    core_at_link_last <= core_rst_at_link;
  end

  always @(posedge core_clk) begin
    if (checking) begin
      check_crossing("link_rst_at_core", link_rst_at_core, link_rst, link_at_core_last, link_at_core_cycles);
    end
    link_at_core_last <= link_rst_at_core;
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      check_crossing("link_rst_at_reg", link_rst_at_reg, link_rst, link_at_reg_last, link_at_reg_cycles);
      check_crossing("core_rst_at_reg", core_rst_at_reg, core_rst, core_at_reg_last, core_at_reg_cycles);
    end
    link_at_reg_last <= link_rst_at_reg;
    core_at_reg_last <= core_rst_at_reg;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // All resets together, then a short pulse on each fast domain's input. A
  // pulse of one and a half cycles is caught by the first stage at one edge.
  int seen_core_at_reg = 0;
  int seen_link_at_reg = 0;

  always @(posedge core_rst_at_reg) begin
    seen_core_at_reg++;
  end

  always @(posedge link_rst_at_reg) begin
    seen_link_at_reg++;
  end

  initial begin
    #(RESET_TIME);
    lrst_n   = 1'b1;
    crst_n   = 1'b1;
    rrst_n   = 1'b1;
    checking = 1'b1;
    #(RUN_TIME);

    @(negedge cclk);
    crst_n = 1'b0;
    #(1.5 * CCLK_PERIOD);
    crst_n = 1'b1;
    #(RUN_TIME);

    @(negedge lclk);
    lrst_n = 1'b0;
    #(1.5 * LCLK_PERIOD);
    lrst_n = 1'b1;
    #(RUN_TIME);

    if (seen_core_at_reg != 2 || seen_link_at_reg != 2) begin
      report_error($sformatf("short resets reached reg_clk %0d and %0d times, expected 2 and 2",
                             seen_core_at_reg, seen_link_at_reg));
    end
    if (errors == 0) begin
      $display("xcheck: units: PASS, no unknown output after reset and short resets crossed");
    end else begin
      $display("xcheck: units: FAIL, %0d errors", errors);
      $error("clock and reset units failed");
    end
    $finish;
  end

endmodule

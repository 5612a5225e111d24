// ============================================================================
// clock_ctrl.sv : fast clock and sclk switch, capture pulses
// ============================================================================

module clock_ctrl (
  input  logic fast_clk,
  input  logic sclk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic occ_en,
  output logic clk_out
);

  // Every register here stays off the scan chains. They must keep their state
  // through shift, and the fast side runs on the free-running fast clock.

  // --------------------------------------------------------------------------
  // sclk side
  // --------------------------------------------------------------------------
  logic fast_idle;
  logic fast_idle_at_slow;
  logic slow_enable;
  logic slow_clk;

  cell_sync u_idle_sync (
    .clk (sclk),
    .d   (fast_idle),
    .q   (fast_idle_at_slow)
  );

  // The test pins act on the gate at once, so that no sclk pulse follows the
  // fall of scan_en and func mode does not wait for sclk. The fast side trusts
  // this enable as soon as it has synchronized it, so the pins must change
  // only while sclk is low.
  assign slow_enable = fast_idle_at_slow && scan_mode && scan_en;

  cell_clock_gate u_slow_gate (
    .clk         (sclk),
    .enable      (slow_enable),
    .test_enable (1'b0),
    .gated_clk   (slow_clk)
  );

  // --------------------------------------------------------------------------
  // Fast clock side
  // --------------------------------------------------------------------------
  logic       occ_sync;
  logic       slow_sync;
  logic       shift_sync;
  logic       mode_sync;
  logic       capture;
  logic       capture_seen;
  logic       armed;
  logic       fire;
  logic       functional;
  logic [1:0] pulses;
  logic       fast_enable;
  logic       fast_gated;

  cell_sync #(.WIDTH(4)) u_test_sync (
    .clk (fast_clk),
    .d   ({occ_en, slow_enable, scan_en, scan_mode}),
    .q   ({occ_sync, slow_sync, shift_sync, mode_sync})
  );

  // Capture must be seen on two cycles, so that scan_mode and scan_en falling
  // together and resolving a cycle apart do not fire a capture
  assign capture = mode_sync && !shift_sync && !slow_sync;
  assign fire    = armed && capture && capture_seen;

  always_ff @(posedge fast_clk) begin
    functional   <= !mode_sync && !slow_sync;
    capture_seen <= capture;
  end

  // Capture armed by shift
  always_ff @(posedge fast_clk) begin
    if (!mode_sync) begin
      armed <= 1'b0;
    end else if (shift_sync) begin
      armed <= 1'b1;
    end else if (fire) begin
      armed <= 1'b0;
    end
  end

  // Launch and capture
  always_ff @(posedge fast_clk) begin
    if (fire && occ_sync) begin
      pulses <= 2'b11;
    end else begin
      pulses <= {1'b0, pulses[1]};
    end
  end

  assign fast_enable = functional || pulses[0];
  assign fast_idle   = !functional;

  cell_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  // --------------------------------------------------------------------------
  // Output, the root of the clock tree
  // --------------------------------------------------------------------------
  cell_clock_or u_out (
    .clk0 (fast_gated),
    .clk1 (slow_clk),
    .clk  (clk_out)
  );

endmodule

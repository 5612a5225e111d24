// ============================================================================
// reset_ctrl.sv : domain resets and their crossings
// ============================================================================

module reset_ctrl (
  input  logic link_clk,
  input  logic core_clk,
  input  logic reg_clk,
  input  logic lrst_n,
  input  logic crst_n,
  input  logic rrst_n,
  output logic link_rst,
  output logic core_rst,
  output logic reg_rst,
  output logic core_rst_at_link,
  output logic link_rst_at_core,
  output logic link_rst_at_reg,
  output logic core_rst_at_reg,
  output logic reg_rst_at_link,
  output logic reg_rst_at_core
);

  // A crossing reset is held for this many source cycles after the source
  // reset ends. The shortest held pulse then spans three periods of the
  // receiving clock, so the receiving side is in reset for two cycles or more.
  localparam int HOLD_FAST = 4;   // between lclk and cclk
  localparam int HOLD_REG  = 40;  // into rclk, or sclk in test modes, at 10 ns

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  cell_reset_sync u_link_sync (
    .clk   (link_clk),
    .rst_n (lrst_n),
    .rst   (link_rst)
  );

  cell_reset_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (crst_n),
    .rst   (core_rst)
  );

  cell_reset_sync u_reg_sync (
    .clk   (reg_clk),
    .rst_n (rrst_n),
    .rst   (reg_rst)
  );

  // --------------------------------------------------------------------------
  // Held copies in the source domains
  // --------------------------------------------------------------------------
  logic [5:0] link_count;
  logic       link_hold_core;
  logic       link_hold_reg;
  logic [5:0] core_count;
  logic       core_hold_link;
  logic       core_hold_reg;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      link_count <= 6'(HOLD_REG);
    end else if (link_count != 0) begin
      link_count <= link_count - 1'b1;
    end
  end

  always_ff @(posedge link_clk) begin
    link_hold_core <= link_rst || (link_count > 6'(HOLD_REG - HOLD_FAST));
    link_hold_reg  <= link_rst || (link_count != 0);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_count <= 6'(HOLD_REG);
    end else if (core_count != 0) begin
      core_count <= core_count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_hold_link <= core_rst || (core_count > 6'(HOLD_REG - HOLD_FAST));
    core_hold_reg  <= core_rst || (core_count != 0);
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  cell_sync u_core_at_link (
    .clk (link_clk),
    .d   (core_hold_link),
    .q   (core_rst_at_link)
  );

  cell_sync u_link_at_core (
    .clk (core_clk),
    .d   (link_hold_core),
    .q   (link_rst_at_core)
  );

  cell_sync #(.WIDTH(2)) u_at_reg (
    .clk (reg_clk),
    .d   ({core_hold_reg, link_hold_reg}),
    .q   ({core_rst_at_reg, link_rst_at_reg})
  );

  // --------------------------------------------------------------------------
  // Register reset in the fast domains
  // --------------------------------------------------------------------------
  // The configuration copies in lclk and cclk follow the register reset
  // alone, so that a reset of their own domain keeps the configuration.
  cell_reset_sync u_reg_at_link_sync (
    .clk   (link_clk),
    .rst_n (rrst_n),
    .rst   (reg_rst_at_link)
  );

  cell_reset_sync u_reg_at_core_sync (
    .clk   (core_clk),
    .rst_n (rrst_n),
    .rst   (reg_rst_at_core)
  );

endmodule

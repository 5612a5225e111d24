// ============================================================================
// truckee.sv : four-link packet switch, top level
// ============================================================================

module truckee
  import truckee_pkg::*;
(
  // Clocks and resets
  input  logic         lclk,
  input  logic         cclk,
  input  logic         rclk,
  input  logic         sclk,
  input  logic         lrst_n,
  input  logic         crst_n,
  input  logic         rrst_n,

  // Links
  input  logic [127:0] lnk0_rx_flit,
  input  logic         lnk0_rx_valid,
  output logic [127:0] lnk0_tx_flit,
  output logic         lnk0_tx_valid,
  input  logic [127:0] lnk1_rx_flit,
  input  logic         lnk1_rx_valid,
  output logic [127:0] lnk1_tx_flit,
  output logic         lnk1_tx_valid,
  input  logic [127:0] lnk2_rx_flit,
  input  logic         lnk2_rx_valid,
  output logic [127:0] lnk2_tx_flit,
  output logic         lnk2_tx_valid,
  input  logic [127:0] lnk3_rx_flit,
  input  logic         lnk3_rx_valid,
  output logic [127:0] lnk3_tx_flit,
  output logic         lnk3_tx_valid,

  // Quadrant requests
  output logic [127:0] qd0_req_flit,
  output logic         qd0_req_valid,
  input  logic         qd0_req_ready,
  output logic [127:0] qd1_req_flit,
  output logic         qd1_req_valid,
  input  logic         qd1_req_ready,
  output logic [127:0] qd2_req_flit,
  output logic         qd2_req_valid,
  input  logic         qd2_req_ready,
  output logic [127:0] qd3_req_flit,
  output logic         qd3_req_valid,
  input  logic         qd3_req_ready,

  // Quadrant responses
  input  logic [127:0] qd0_rsp_flit,
  input  logic         qd0_rsp_valid,
  output logic [3:0]   qd0_rsp_ready,
  input  logic [127:0] qd1_rsp_flit,
  input  logic         qd1_rsp_valid,
  output logic [3:0]   qd1_rsp_ready,
  input  logic [127:0] qd2_rsp_flit,
  input  logic         qd2_rsp_valid,
  output logic [3:0]   qd2_rsp_ready,
  input  logic [127:0] qd3_rsp_flit,
  input  logic         qd3_rsp_valid,
  output logic [3:0]   qd3_rsp_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic         occ_lclk_en,
  input  logic         occ_cclk_en
);

  // --------------------------------------------------------------------------
  // Port arrays
  // --------------------------------------------------------------------------
  flit_t [LINKS-1:0]      rx_flit;
  logic  [LINKS-1:0]      rx_valid;
  flit_t [LINKS-1:0]      tx_flit;
  logic  [LINKS-1:0]      tx_valid;
  flit_t [QUADS-1:0]      qd_req_flit;
  logic  [QUADS-1:0]      qd_req_valid;
  logic  [QUADS-1:0]      qd_req_ready;
  flit_t [QUADS-1:0]      qd_rsp_flit;
  logic  [QUADS-1:0]      qd_rsp_valid;
  logic  [QUADS-1:0][3:0] qd_rsp_ready;

  assign rx_flit  = {lnk3_rx_flit, lnk2_rx_flit, lnk1_rx_flit, lnk0_rx_flit};
  assign rx_valid = {lnk3_rx_valid, lnk2_rx_valid, lnk1_rx_valid, lnk0_rx_valid};
  assign {lnk3_tx_flit, lnk2_tx_flit, lnk1_tx_flit, lnk0_tx_flit}     = tx_flit;
  assign {lnk3_tx_valid, lnk2_tx_valid, lnk1_tx_valid, lnk0_tx_valid} = tx_valid;

  assign {qd3_req_flit, qd2_req_flit, qd1_req_flit, qd0_req_flit}     = qd_req_flit;
  assign {qd3_req_valid, qd2_req_valid, qd1_req_valid, qd0_req_valid} = qd_req_valid;
  assign qd_req_ready = {qd3_req_ready, qd2_req_ready, qd1_req_ready, qd0_req_ready};
  assign qd_rsp_flit  = {qd3_rsp_flit, qd2_rsp_flit, qd1_rsp_flit, qd0_rsp_flit};
  assign qd_rsp_valid = {qd3_rsp_valid, qd2_rsp_valid, qd1_rsp_valid, qd0_rsp_valid};
  assign {qd3_rsp_ready, qd2_rsp_ready, qd1_rsp_ready, qd0_rsp_ready} = qd_rsp_ready;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic link_clk;
  logic core_clk;
  logic reg_clk;

  clock_ctrl u_lclk_ctrl (
    .fast_clk  (lclk),
    .sclk      (sclk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_lclk_en),
    .clk_out   (link_clk)
  );

  clock_ctrl u_cclk_ctrl (
    .fast_clk  (cclk),
    .sclk      (sclk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_cclk_en),
    .clk_out   (core_clk)
  );

  cell_clock_mux u_rclk_mux (
    .clk0   (rclk),
    .clk1   (sclk),
    .select (scan_mode),
    .clk    (reg_clk)
  );

  // --------------------------------------------------------------------------
  // Resets, each domain's own and the others' as seen in it
  // --------------------------------------------------------------------------
  logic link_rst;
  logic core_rst;
  logic reg_rst;
  logic core_rst_at_link;
  logic link_rst_at_core;
  logic link_rst_at_reg;
  logic core_rst_at_reg;
  logic reg_rst_at_link;
  logic reg_rst_at_core;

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
    .core_rst_at_reg  (core_rst_at_reg),
    .reg_rst_at_link  (reg_rst_at_link),
    .reg_rst_at_core  (reg_rst_at_core)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  config_link_t                config_link;
  config_core_t                config_core;
  status_link_t [LINKS-1:0]    status_link;
  status_core_t                status_core;

  reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .link_clk         (link_clk),
    .link_rst         (link_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .link_rst_at_reg  (link_rst_at_reg),
    .core_rst_at_reg  (core_rst_at_reg),
    .reg_rst_at_link  (reg_rst_at_link),
    .reg_rst_at_core  (reg_rst_at_core),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .config_link      (config_link),
    .config_core      (config_core),
    .status_link      (status_link),
    .status_core      (status_core)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic  [LINKS-1:0]       xin_valid;
  flit_t [LINKS-1:0]       xin_flit;
  logic  [LINKS-1:0][2:0]  xin_dest;
  logic  [LINKS-1:0]       xin_last;
  logic  [LINKS-1:0]       xin_ready;
  logic  [LINKS-1:0]       xrsp_valid;
  flit_t [LINKS-1:0]       xrsp_flit;
  logic  [LINKS-1:0]       xrsp_last;
  logic  [LINKS-1:0]       xpass_valid;
  flit_t [LINKS-1:0]       xpass_flit;
  logic  [LINKS-1:0]       xpass_last;
  logic  [LINKS-1:0]       xpass_ready;
  logic  [LINKS-1:0][SLOT_BITS-1:0] oldest_slot;

  xbar u_xbar (
    .clk          (core_clk),
    .rst          (core_rst),
    .in_valid     (xin_valid),
    .in_flit      (xin_flit),
    .in_dest      (xin_dest),
    .in_last      (xin_last),
    .in_ready     (xin_ready),
    .qd_req_flit  (qd_req_flit),
    .qd_req_valid (qd_req_valid),
    .qd_req_ready (qd_req_ready),
    .qd_rsp_flit  (qd_rsp_flit),
    .qd_rsp_valid (qd_rsp_valid),
    .qd_rsp_ready (qd_rsp_ready),
    .rsp_valid    (xrsp_valid),
    .rsp_flit     (xrsp_flit),
    .rsp_last     (xrsp_last),
    .oldest_slot  (oldest_slot),
    .pass_valid   (xpass_valid),
    .pass_flit    (xpass_flit),
    .pass_last    (xpass_last),
    .pass_ready   (xpass_ready)
  );

  // --------------------------------------------------------------------------
  // Initialized links, as seen by the request buffers
  // --------------------------------------------------------------------------
  logic [LINKS-1:0] link_initialized;
  logic [LINKS-1:0] link_up;

  for (genvar link = 0; link < LINKS; link++) begin : g_initialized
    assign link_initialized[link] = status_link[link].initialized;
  end

  cell_sync #(.WIDTH(LINKS)) u_link_up_sync (
    .clk (core_clk),
    .d   (link_initialized),
    .q   (link_up)
  );

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------
  for (genvar link = 0; link < LINKS; link++) begin : g_link

    logic                  buf_valid;
    flit_t                 buf_flit;
    logic [6:0]            buf_freed;
    logic [6:0]            buf_free_entries;
    logic                  rsv_valid;
    logic [3:0]            rsv_lng;
    logic [TAG_BITS-1:0]   rsv_tag;
    logic [1:0]            rsv_slid;
    logic                  rsv_error;
    logic                  rsv_ready;
    logic [SLOT_BITS-1:0]  rsv_slot;
    logic                  rel_valid;
    flit_t                 rel_flit;
    logic                  rel_last;
    logic                  rel_ready;
    link_pkg::rx_to_tx_t   rx_to_tx;
    link_pkg::tx_to_rx_t   tx_to_rx;

    link_rx #(.LINK(link)) u_link_rx (
      .clk              (link_clk),
      .rst              (link_rst),
      .core_rst         (core_rst_at_link),
      .rx_flit          (rx_flit[link]),
      .rx_valid         (rx_valid[link]),
      .config_link      (config_link),
      .buf_valid        (buf_valid),
      .buf_flit         (buf_flit),
      .rx_to_tx         (rx_to_tx),
      .tx_to_rx         (tx_to_rx),
      .crc_errors       (status_link[link].crc_errors),
      .poisoned         (status_link[link].poisoned),
      .last_good        (status_link[link].last_good),
      .error_abort      (status_link[link].error_abort)
    );

    req_buffer #(.LINK(link)) u_req_buffer (
      .wr_clk           (link_clk),
      .wr_rst           (link_rst),
      .wr_core_rst      (core_rst_at_link),
      .wr_valid         (buf_valid),
      .wr_flit          (buf_flit),
      .wr_freed         (buf_freed),
      .wr_free_entries  (buf_free_entries),
      .rd_clk           (core_clk),
      .rd_rst           (core_rst),
      .rd_link_rst      (link_rst_at_core),
      .config_core      (config_core),
      .link_up          (link_up),
      .rsv_valid        (rsv_valid),
      .rsv_lng          (rsv_lng),
      .rsv_tag          (rsv_tag),
      .rsv_slid         (rsv_slid),
      .rsv_error        (rsv_error),
      .rsv_ready        (rsv_ready),
      .rsv_slot         (rsv_slot),
      .out_valid        (xin_valid[link]),
      .out_flit         (xin_flit[link]),
      .out_dest         (xin_dest[link]),
      .out_last         (xin_last[link]),
      .out_ready        (xin_ready[link])
    );

    rsp_return #(.LINK(link)) u_rsp_return (
      .wr_clk           (core_clk),
      .wr_rst           (core_rst),
      .wr_link_rst      (link_rst_at_core),
      .rsv_valid        (rsv_valid),
      .rsv_lng          (rsv_lng),
      .rsv_tag          (rsv_tag),
      .rsv_slid         (rsv_slid),
      .rsv_error        (rsv_error),
      .rsv_ready        (rsv_ready),
      .rsv_slot         (rsv_slot),
      .in_valid         (xrsp_valid[link]),
      .in_flit          (xrsp_flit[link]),
      .in_last          (xrsp_last[link]),
      .oldest_slot      (oldest_slot[link]),
      .tags_in_use      (status_core.tags_in_use[link]),
      .rd_clk           (link_clk),
      .rd_rst           (link_rst),
      .rd_core_rst      (core_rst_at_link),
      .cube_id          (config_link.cube_id),
      .out_valid        (rel_valid),
      .out_flit         (rel_flit),
      .out_last         (rel_last),
      .out_ready        (rel_ready),
      .scan_en          (scan_en)
    );

    link_tx #(.LINK(link)) u_link_tx (
      .clk              (link_clk),
      .rst              (link_rst),
      .core_rst         (core_rst_at_link),
      .tx_flit          (tx_flit[link]),
      .tx_valid         (tx_valid[link]),
      .rx_to_tx         (rx_to_tx),
      .tx_to_rx         (tx_to_rx),
      .buf_freed        (buf_freed),
      .buf_free_entries (buf_free_entries),
      .rel_valid        (rel_valid),
      .rel_flit         (rel_flit),
      .rel_last         (rel_last),
      .rel_ready        (rel_ready),
      .pass_clk         (core_clk),
      .pass_rst         (core_rst),
      .pass_link_rst    (link_rst_at_core),
      .pass_valid       (xpass_valid[link]),
      .pass_flit        (xpass_flit[link]),
      .pass_last        (xpass_last[link]),
      .pass_ready       (xpass_ready[link]),
      .tokens           (status_link[link].tokens),
      .initialized      (status_link[link].initialized),
      .flits_sent       (status_link[link].flits_sent),
      .scan_en          (scan_en)
    );

  end

endmodule

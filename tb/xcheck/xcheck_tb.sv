// ============================================================================
// xcheck_tb.sv : unknown control outputs of the top after reset
// ============================================================================

`timescale 1ps / 10fs

module xcheck_tb;
  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real LCLK_PERIOD = 888.8;
  localparam real CCLK_PERIOD = 800.0;
  localparam real RCLK_PERIOD = 10000.0;
  localparam real SCLK_PERIOD = 10000.0;
  localparam real RESET_TIME  = 300000.0;   // 30 rclk cycles in reset
  localparam real RUN_TIME    = 3000000.0;  // 3 us after release

  // --------------------------------------------------------------------------
  // Clocks, resets and quiet inputs
  // --------------------------------------------------------------------------
  logic lclk   = 1'b0;
  logic cclk   = 1'b0;
  logic rclk   = 1'b0;
  logic sclk   = 1'b0;
  logic lrst_n = 1'b0;
  logic crst_n = 1'b0;
  logic rrst_n = 1'b0;

  // Odd starting offsets keep the clocks' edges apart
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

  logic [127:0]           lnk_rx_flit [LINKS];
  logic [LINKS-1:0]       lnk_rx_valid;
  logic [127:0]           lnk_tx_flit [LINKS];
  logic [LINKS-1:0]       lnk_tx_valid;
  logic [127:0]           qd_req_flit [QUADS];
  logic [QUADS-1:0]       qd_req_valid;
  logic [QUADS-1:0]       qd_req_ready;
  logic [127:0]           qd_rsp_flit [QUADS];
  logic [QUADS-1:0]       qd_rsp_valid;
  logic [3:0]             qd_rsp_ready [QUADS];
  logic                   reg_req;
  logic                   reg_wr;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   occ_lclk_en;
  logic                   occ_cclk_en;

  initial begin
    for (int index = 0; index < LINKS; index++) begin
      lnk_rx_flit[index] = '0;
    end
    for (int index = 0; index < QUADS; index++) begin
      qd_rsp_flit[index] = '0;
    end
    lnk_rx_valid = '0;
    qd_req_ready = '1;
    qd_rsp_valid = '0;
    reg_req      = 1'b0;
    reg_wr       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    occ_lclk_en  = 1'b0;
    occ_cclk_en  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------
  truckee dut (
    .lclk          (lclk),
    .cclk          (cclk),
    .rclk          (rclk),
    .sclk          (sclk),
    .lrst_n        (lrst_n),
    .crst_n        (crst_n),
    .rrst_n        (rrst_n),
    .lnk0_rx_flit  (lnk_rx_flit[0]),
    .lnk0_rx_valid (lnk_rx_valid[0]),
    .lnk0_tx_flit  (lnk_tx_flit[0]),
    .lnk0_tx_valid (lnk_tx_valid[0]),
    .lnk1_rx_flit  (lnk_rx_flit[1]),
    .lnk1_rx_valid (lnk_rx_valid[1]),
    .lnk1_tx_flit  (lnk_tx_flit[1]),
    .lnk1_tx_valid (lnk_tx_valid[1]),
    .lnk2_rx_flit  (lnk_rx_flit[2]),
    .lnk2_rx_valid (lnk_rx_valid[2]),
    .lnk2_tx_flit  (lnk_tx_flit[2]),
    .lnk2_tx_valid (lnk_tx_valid[2]),
    .lnk3_rx_flit  (lnk_rx_flit[3]),
    .lnk3_rx_valid (lnk_rx_valid[3]),
    .lnk3_tx_flit  (lnk_tx_flit[3]),
    .lnk3_tx_valid (lnk_tx_valid[3]),
    .qd0_req_flit  (qd_req_flit[0]),
    .qd0_req_valid (qd_req_valid[0]),
    .qd0_req_ready (qd_req_ready[0]),
    .qd1_req_flit  (qd_req_flit[1]),
    .qd1_req_valid (qd_req_valid[1]),
    .qd1_req_ready (qd_req_ready[1]),
    .qd2_req_flit  (qd_req_flit[2]),
    .qd2_req_valid (qd_req_valid[2]),
    .qd2_req_ready (qd_req_ready[2]),
    .qd3_req_flit  (qd_req_flit[3]),
    .qd3_req_valid (qd_req_valid[3]),
    .qd3_req_ready (qd_req_ready[3]),
    .qd0_rsp_flit  (qd_rsp_flit[0]),
    .qd0_rsp_valid (qd_rsp_valid[0]),
    .qd0_rsp_ready (qd_rsp_ready[0]),
    .qd1_rsp_flit  (qd_rsp_flit[1]),
    .qd1_rsp_valid (qd_rsp_valid[1]),
    .qd1_rsp_ready (qd_rsp_ready[1]),
    .qd2_rsp_flit  (qd_rsp_flit[2]),
    .qd2_rsp_valid (qd_rsp_valid[2]),
    .qd2_rsp_ready (qd_rsp_ready[2]),
    .qd3_rsp_flit  (qd_rsp_flit[3]),
    .qd3_rsp_valid (qd_rsp_valid[3]),
    .qd3_rsp_ready (qd_rsp_ready[3]),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .occ_lclk_en   (occ_lclk_en),
    .occ_cclk_en   (occ_cclk_en)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Control outputs must be known from the release of the resets on. A data
  // output may be unknown only while its valid is low.
  bit checking   = 1'b0;
  int errors     = 0;
  int link_flits = 0;

  function automatic void report_unknown(input string port, input logic [127:0] value);
    errors++;
    if (errors <= 20) begin
      $display("xcheck: %0.1f ps: %s is %h", $realtime, port, value);
    end
  endfunction

  task automatic check_outputs();
    for (int index = 0; index < LINKS; index++) begin
      if ($isunknown(lnk_tx_valid[index])) begin
        report_unknown($sformatf("lnk%0d_tx_valid", index), 128'(lnk_tx_valid[index]));
      end else if (lnk_tx_valid[index] && $isunknown(lnk_tx_flit[index])) begin
        report_unknown($sformatf("lnk%0d_tx_flit", index), lnk_tx_flit[index]);
      end
    end
    for (int index = 0; index < QUADS; index++) begin
      if ($isunknown(qd_req_valid[index])) begin
        report_unknown($sformatf("qd%0d_req_valid", index), 128'(qd_req_valid[index]));
      end else if (qd_req_valid[index] && $isunknown(qd_req_flit[index])) begin
        report_unknown($sformatf("qd%0d_req_flit", index), qd_req_flit[index]);
      end
      if ($isunknown(qd_rsp_ready[index])) begin
        report_unknown($sformatf("qd%0d_rsp_ready", index), 128'(qd_rsp_ready[index]));
      end
    end
    if ($isunknown(reg_ack)) begin
      report_unknown("reg_ack", 128'(reg_ack));
    end else if (reg_ack && $isunknown(reg_rdata)) begin
      report_unknown("reg_rdata", 128'(reg_rdata));
    end
    if ($isunknown(scan_out)) begin
      report_unknown("scan_out", 128'(scan_out));
    end
  endtask

  // Sampled at every falling edge, clear of the registers' updates
  always @(negedge lclk) begin
    if (checking) begin
      check_outputs();
      for (int index = 0; index < LINKS; index++) begin
        link_flits += (lnk_tx_valid[index] === 1'b1);
      end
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
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #(RESET_TIME);
    lrst_n   = 1'b1;
    crst_n   = 1'b1;
    rrst_n   = 1'b1;
    checking = 1'b1;
    #(RUN_TIME);
    if (errors == 0) begin
      $display("xcheck: top: PASS, no unknown control output in %0.0f ns after reset, %0d link flits sent",
               RUN_TIME / 1000.0, link_flits);
    end else begin
      $display("xcheck: top: FAIL, %0d unknown samples", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule

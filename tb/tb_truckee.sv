// ============================================================================
// tb_truckee.sv : top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_truckee;

  import tb_pkg::*;
  import ref_model_pkg::*;
  import scoreboard_pkg::*;
  import link_partner_pkg::*;
  import quad_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real lclk_period = 0.8888;
  real cclk_period = 0.8;
  real rclk_period = 10.0;

  logic lclk = 1'b0;
  logic cclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_lclk_en = 1'b0;
  logic occ_cclk_en = 1'b0;
  bit   sclk_running = 0;
  logic lrst_n = 1'b0;
  logic crst_n = 1'b0;
  logic rrst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period))
      lclk_period = 0.8888;
    #0.113;
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end

  initial begin
    #0.291;
    forever #(cclk_period / 2.0) cclk = ~cclk;
  end

  initial begin
    #1.737;
    forever #(rclk_period / 2.0) rclk = ~rclk;
  end

  // sclk stops only while low
  initial begin
    #3.1;
    forever begin
      #5.0;
      if (sclk_running || sclk)
        sclk = ~sclk;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================
  logic [127:0] lnk0_rx_flit, lnk1_rx_flit, lnk2_rx_flit, lnk3_rx_flit;
  logic         lnk0_rx_valid, lnk1_rx_valid, lnk2_rx_valid, lnk3_rx_valid;
  logic [127:0] lnk0_tx_flit, lnk1_tx_flit, lnk2_tx_flit, lnk3_tx_flit;
  logic         lnk0_tx_valid, lnk1_tx_valid, lnk2_tx_valid, lnk3_tx_valid;
  logic [127:0] qd0_req_flit, qd1_req_flit, qd2_req_flit, qd3_req_flit;
  logic         qd0_req_valid, qd1_req_valid, qd2_req_valid, qd3_req_valid;
  logic         qd0_req_ready, qd1_req_ready, qd2_req_ready, qd3_req_ready;
  logic [127:0] qd0_rsp_flit, qd1_rsp_flit, qd2_rsp_flit, qd3_rsp_flit;
  logic         qd0_rsp_valid, qd1_rsp_valid, qd2_rsp_valid, qd3_rsp_valid;
  logic [3:0]   qd0_rsp_ready, qd1_rsp_ready, qd2_rsp_ready, qd3_rsp_ready;
  logic         reg_req, reg_wr, reg_ack;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;

  truckee dut (
    .lclk          (lclk),
    .cclk          (cclk),
    .rclk          (rclk),
    .sclk          (sclk),
    .lrst_n        (lrst_n),
    .crst_n        (crst_n),
    .rrst_n        (rrst_n),
    .lnk0_rx_flit  (lnk0_rx_flit),
    .lnk0_rx_valid (lnk0_rx_valid),
    .lnk0_tx_flit  (lnk0_tx_flit),
    .lnk0_tx_valid (lnk0_tx_valid),
    .lnk1_rx_flit  (lnk1_rx_flit),
    .lnk1_rx_valid (lnk1_rx_valid),
    .lnk1_tx_flit  (lnk1_tx_flit),
    .lnk1_tx_valid (lnk1_tx_valid),
    .lnk2_rx_flit  (lnk2_rx_flit),
    .lnk2_rx_valid (lnk2_rx_valid),
    .lnk2_tx_flit  (lnk2_tx_flit),
    .lnk2_tx_valid (lnk2_tx_valid),
    .lnk3_rx_flit  (lnk3_rx_flit),
    .lnk3_rx_valid (lnk3_rx_valid),
    .lnk3_tx_flit  (lnk3_tx_flit),
    .lnk3_tx_valid (lnk3_tx_valid),
    .qd0_req_flit  (qd0_req_flit),
    .qd0_req_valid (qd0_req_valid),
    .qd0_req_ready (qd0_req_ready),
    .qd1_req_flit  (qd1_req_flit),
    .qd1_req_valid (qd1_req_valid),
    .qd1_req_ready (qd1_req_ready),
    .qd2_req_flit  (qd2_req_flit),
    .qd2_req_valid (qd2_req_valid),
    .qd2_req_ready (qd2_req_ready),
    .qd3_req_flit  (qd3_req_flit),
    .qd3_req_valid (qd3_req_valid),
    .qd3_req_ready (qd3_req_ready),
    .qd0_rsp_flit  (qd0_rsp_flit),
    .qd0_rsp_valid (qd0_rsp_valid),
    .qd0_rsp_ready (qd0_rsp_ready),
    .qd1_rsp_flit  (qd1_rsp_flit),
    .qd1_rsp_valid (qd1_rsp_valid),
    .qd1_rsp_ready (qd1_rsp_ready),
    .qd2_rsp_flit  (qd2_rsp_flit),
    .qd2_rsp_valid (qd2_rsp_valid),
    .qd2_rsp_ready (qd2_rsp_ready),
    .qd3_rsp_flit  (qd3_rsp_flit),
    .qd3_rsp_valid (qd3_rsp_valid),
    .qd3_rsp_ready (qd3_rsp_ready),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (),
    .occ_lclk_en   (occ_lclk_en),
    .occ_cclk_en   (occ_cclk_en)
  );

  // ==========================================================================
  // Link partners, quadrant controllers, register host
  // ==========================================================================
  link_partner #(.LINK(0)) u_partner0 (.clk(lclk), .from_block(lnk0_tx_flit), .from_block_valid(lnk0_tx_valid), .to_block(lnk0_rx_flit), .to_block_valid(lnk0_rx_valid));
  link_partner #(.LINK(1)) u_partner1 (.clk(lclk), .from_block(lnk1_tx_flit), .from_block_valid(lnk1_tx_valid), .to_block(lnk1_rx_flit), .to_block_valid(lnk1_rx_valid));
  link_partner #(.LINK(2)) u_partner2 (.clk(lclk), .from_block(lnk2_tx_flit), .from_block_valid(lnk2_tx_valid), .to_block(lnk2_rx_flit), .to_block_valid(lnk2_rx_valid));
  link_partner #(.LINK(3)) u_partner3 (.clk(lclk), .from_block(lnk3_tx_flit), .from_block_valid(lnk3_tx_valid), .to_block(lnk3_rx_flit), .to_block_valid(lnk3_rx_valid));

  quad_model #(.QUAD(0)) u_quad0 (.clk(cclk), .rst_n(crst_n), .req_flit(qd0_req_flit), .req_valid(qd0_req_valid), .req_ready(qd0_req_ready), .rsp_flit(qd0_rsp_flit), .rsp_valid(qd0_rsp_valid), .rsp_ready(qd0_rsp_ready));
  quad_model #(.QUAD(1)) u_quad1 (.clk(cclk), .rst_n(crst_n), .req_flit(qd1_req_flit), .req_valid(qd1_req_valid), .req_ready(qd1_req_ready), .rsp_flit(qd1_rsp_flit), .rsp_valid(qd1_rsp_valid), .rsp_ready(qd1_rsp_ready));
  quad_model #(.QUAD(2)) u_quad2 (.clk(cclk), .rst_n(crst_n), .req_flit(qd2_req_flit), .req_valid(qd2_req_valid), .req_ready(qd2_req_ready), .rsp_flit(qd2_rsp_flit), .rsp_valid(qd2_rsp_valid), .rsp_ready(qd2_rsp_ready));
  quad_model #(.QUAD(3)) u_quad3 (.clk(cclk), .rst_n(crst_n), .req_flit(qd3_req_flit), .req_valid(qd3_req_valid), .req_ready(qd3_req_ready), .rsp_flit(qd3_rsp_flit), .rsp_valid(qd3_rsp_valid), .rsp_ready(qd3_rsp_ready));

  reg_host u_reg_host (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_CONFIG      = 16'h0004;
  localparam bit [15:0] REG_ROUTE       = 16'h0008;
  localparam bit [15:0] REG_RX_TIMEOUT  = 16'h000C;
  localparam bit [15:0] REG_CORE_STATUS = 16'h0200;
  localparam bit [31:0] ID_VALUE        = 32'h5452_4B01;
  localparam bit [31:0] CONFIG_RESET    = 32'h0000_0100;

  // A status read on a quiet port takes about seven rclk cycles. The bound
  // allows one more for the phase of the domain clocks against rclk.
  localparam int STATUS_READ_CYCLES = 8;

  // Route table from the link of each cube, cube 0 first
  function automatic bit [15:0] routes(int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7);
    return {2'(c7), 2'(c6), 2'(c5), 2'(c4), 2'(c3), 2'(c2), 2'(c1), 2'(c0)};
  endfunction

  function automatic bit [15:0] link_status(int link); return 16'h0100 + 16'(link * 16); endfunction
  function automatic bit [15:0] link_errors(int link); return 16'h0104 + 16'(link * 16); endfunction
  function automatic bit [15:0] link_flits(int link);  return 16'h0108 + 16'(link * 16); endfunction

  // Unused addresses next to used ones
  bit [15:0] unused_addresses [6] = '{16'h0010, 16'h0140, 16'h010C, 16'h0204, 16'h0300, 16'h1100};

  // ==========================================================================
  // Models
  // ==========================================================================
  ref_model  model;
  scoreboard sb;
  int        scale = 100;
  bit        finishing = 0;
  bit        generation_stop = 0;
  bit [8:0]  tag_next [LINKS] = '{default: '0};

  function automatic int scaled(int count);
    return (count * scale + 99) / 100;
  endfunction

  task automatic lclk_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Weights of each kind of packet, and the share sent poisoned
  typedef struct {
    int       read64;          // RD of 4 data flits, 5-flit response
    int       read16;          // RD of 1 data flit, 2-flit response
    int       read_any;        // RD of 1 to 8 data flits
    int       write64;         // WR of 4 data flits
    int       write16;         // WR of 1 data flit
    int       write_any;       // WR of 1 to 8 data flits
    int       other;           // a request command with no defined use
    int       pass_request;    // request to another cube
    bit       one_cube;        // all pass requests go to pass_cube
    bit [2:0] pass_cube;
    bit       pass_long;       // pass requests are 9-flit writes
    int       pass_response;   // response from another cube
    int       poison;          // percent of requests sent poisoned
  } mix_t;

  mix_t mixes [LINKS] = '{default: '{default: 0}};

  function automatic flit_t random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void fill(packet p);
    for (int k = 0; k < p.size() - 1; k++)
      p.set_data(k, random_flit());
  endfunction

  function automatic int request_lng(bit [5:0] cmd);
    if (is_write(cmd))
      return int'(cmd) - 6;
    return 1;
  endfunction

  // Addresses of one link stay in its own region, so that its writes and
  // reads meet no other link's. Where a reset may lose requests, each
  // address is used once, because a quadrant sees no host tag that could
  // tell a lost request from a later one of the same address.
  bit        unique_addresses = 0;
  bit [17:0] address_count [LINKS] = '{default: '0};

  function automatic packet local_request(int link, bit [5:0] cmd, int quad = -1);
    bit [33:0] adrs;
    packet     p;
    if (quad < 0)
      quad = $urandom % QUADS;
    adrs = {2'(link), unique_addresses ? address_count[link] : 18'h0, 6'($urandom), 2'(quad),
            2'($urandom), 4'h0};
    address_count[link]++;
    p = make_packet(cmd, request_lng(cmd), tag_next[link]++, 2'($urandom), model.cube_id, adrs);
    fill(p);
    return p;
  endfunction

  function automatic bit [2:0] other_cube();
    bit [2:0] cube;
    do
      cube = 3'($urandom);
    while (cube == model.cube_id);
    return cube;
  endfunction

  // A cube that the route table places behind another link than the one a
  // request comes in on, as in a chain
  function automatic bit [2:0] forward_cube(int link);
    bit [2:0] candidates[$];
    for (int cube = 0; cube < 8; cube++)
      if (3'(cube) != model.cube_id && int'(model.route[2 * cube +: 2]) != link)
        candidates.push_back(3'(cube));
    if (candidates.size() == 0) begin
      error($sformatf("no cube lies behind a link other than %0d", link));
      return other_cube();
    end
    return candidates[$urandom % candidates.size()];
  endfunction

  function automatic packet pass_request(int link, bit [2:0] cube, bit long_write = 0);
    bit [5:0] cmd;
    packet    p;
    cmd = ($urandom % 2) ? 6'(6'h30 + $urandom % 8) : 6'(6'h08 + $urandom % 8);
    if (long_write)
      cmd = 6'h0F;
    p = make_packet(cmd, request_lng(cmd), tag_next[link]++, 2'($urandom), cube,
                    {$urandom, 2'($urandom)});
    fill(p);
    return p;
  endfunction

  // A response from another cube; in the host-facing cube its SLID names a
  // host link.
  function automatic packet pass_response(int link);
    bit [5:0] cmd;
    int       lng;
    bit [1:0] slid;
    packet    p;
    case ($urandom % 3)
      0:       begin cmd = RD_RS;  lng = 2 + $urandom % 8; end
      1:       begin cmd = WR_RS;  lng = 1; end
      default: begin cmd = ERR_RS; lng = 1 + $urandom % 9; end
    endcase
    slid = 2'($urandom);
    if (model.host_links != 0)
      while (!model.host_links[slid])
        slid = 2'($urandom);
    p = make_packet(cmd, lng, 9'($urandom), slid, other_cube(), {$urandom, 2'($urandom)});
    fill(p);
    return p;
  endfunction

  function automatic packet make_traffic(int link, mix_t mix);
    int    total;
    int    pick;
    packet p;
    total = mix.read64 + mix.read16 + mix.read_any + mix.write64 + mix.write16 + mix.write_any +
            mix.other + mix.pass_request + mix.pass_response;
    pick = $urandom % total;
    if ((pick -= mix.read64) < 0)
      p = local_request(link, 6'h33);
    else if ((pick -= mix.read16) < 0)
      p = local_request(link, 6'h30);
    else if ((pick -= mix.read_any) < 0)
      p = local_request(link, 6'(6'h30 + $urandom % 8));
    else if ((pick -= mix.write64) < 0)
      p = local_request(link, 6'h0B);
    else if ((pick -= mix.write16) < 0)
      p = local_request(link, 6'h08);
    else if ((pick -= mix.write_any) < 0)
      p = local_request(link, 6'(6'h08 + $urandom % 8));
    else if ((pick -= mix.other) < 0)
      p = local_request(link, ($urandom % 2) ? 6'h05 : 6'h20);
    else if ((pick -= mix.pass_request) < 0)
      p = pass_request(link, mix.one_cube ? mix.pass_cube : forward_cube(link), mix.pass_long);
    else
      p = pass_response(link);
    if (is_request(p.cmd()) && ($urandom % 100) < mix.poison)
      p.poison = 1;
    return p;
  endfunction

  task automatic generate_link(int link, int count);
    mix_t mix;
    mix = mixes[link];
    if (mix.read64 + mix.read16 + mix.read_any + mix.write64 + mix.write16 + mix.write_any + mix.other +
        mix.pass_request + mix.pass_response == 0)
      return;
    for (int i = 0; i < count && !generation_stop; i++) begin
      while (partners[link].queue.size() >= 4 && !generation_stop)
        @(posedge lclk);
      if (!generation_stop)
        partners[link].add(make_traffic(link, mixes[link]));
    end
  endtask

  // Runs every link's generator to its count, or until generation_stop
  task automatic traffic(int count);
    generation_stop = 0;
    fork
      generate_link(0, count);
      generate_link(1, count);
      generate_link(2, count);
      generate_link(3, count);
    join
  endtask

  function automatic mix_t only(string kind);
    mix_t mix;
    mix = '{default: 0};
    case (kind)
      "none":    ;
      "read64":  mix.read64 = 1;
      "read16":  mix.read16 = 1;
      "write64": mix.write64 = 1;
      default: begin
        mix.read_any = 4;
        mix.write_any = 4;
        mix.read64 = 2;
      end
    endcase
    return mix;
  endfunction

  function automatic void set_mix(mix_t mix);
    for (int link = 0; link < LINKS; link++)
      mixes[link] = mix;
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================
  task automatic start_models();
    int seed;
    int trace_link;
    if (!$value$plusargs("period_ns=%f", lclk_period))
      lclk_period = 0.8888;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("scale=%d", scale));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    sb = new(model);
    if ($test$plusargs("corrupt_expected"))
      sb.corrupt_expected = 1;
    for (int link = 0; link < LINKS; link++) begin
      partners[link] = new(link, sb);
      partners[link].period_ns = lclk_period;
    end
    if ($value$plusargs("trace_link=%d", trace_link))
      partners[trace_link].trace = 1;
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad] = new(quad, sb);
    crc_check();
  endtask

  // The table CRC against the bit-serial form of its definition
  function automatic void crc_check();
    for (int i = 0; i < 8; i++) begin
      flit_t value;
      value = random_flit();
      if (crc_flit(32'hFFFF_FFFF, value) != crc_bits(32'hFFFF_FFFF, value))
        error("CRC table disagrees with the bit-serial CRC");
    end
  endfunction

  task automatic apply_reset();
    lrst_n = 1'b0;
    crst_n = 1'b0;
    rrst_n = 1'b0;
    #150.3 lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].enabled = !partners[link].absent;
    #1.37 crst_n = 1'b1;
    #2.9 rrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].check_outputs = 1;
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].check_outputs = 1;
    u_reg_host.check_outputs = 1;
    edge_checks = 1;
  endtask

  // All four links initialized and no INIT for a while
  task automatic wait_links_up(int limit = 3000);
    int waited = 0;
    int inits [LINKS] = '{default: 0};
    int quiet = 0;
    while (waited < limit && quiet < 200) begin
      @(posedge lclk);
      waited++;
      quiet++;
      for (int link = 0; link < LINKS; link++) begin
        if (!partners[link].absent && (!partners[link].initialized || partners[link].inits != inits[link]))
          quiet = 0;
        inits[link] = partners[link].inits;
      end
    end
    if (quiet < 200)
      for (int link = 0; link < LINKS; link++)
        if (!partners[link].absent)
          error($sformatf("link %0d not initialized: %s", link, partners[link].state()));
  endtask

  task automatic configure(bit [2:0] cube_id, bit [1:0] upstream, bit [3:0] host_links, bit [15:0] route);
    bit [31:0] value;
    value = {20'h0, host_links, 2'b00, upstream, 1'b0, cube_id};
    u_reg_host.write(REG_CONFIG, value);
    u_reg_host.write(REG_ROUTE, {16'h0, route});
    u_reg_host.expect_value(REG_CONFIG, value);
    u_reg_host.expect_value(REG_ROUTE, {16'h0, route});
    model.set_config(cube_id, upstream, host_links, route);
    lclk_cycles(20);
  endtask

  task automatic set_rx_timeout(int cycles);
    u_reg_host.write(REG_RX_TIMEOUT, 32'(cycles));
    u_reg_host.expect_value(REG_RX_TIMEOUT, 32'(cycles), 32'hFF);
    for (int link = 0; link < LINKS; link++)
      partners[link].rx_timeout = cycles;
  endtask

  // A gap of zero also makes the controllers keep their offered header,
  // as a controller tuned for throughput would
  task automatic set_quads(int ready_percent, int gap_percent, int latency_min, int latency_max);
    for (int quad = 0; quad < QUADS; quad++) begin
      quads[quad].ready_percent = ready_percent;
      quads[quad].gap_percent = gap_percent;
      quads[quad].switch_percent = (gap_percent == 0) ? 0 : 100;
      quads[quad].latency_min = latency_min;
      quads[quad].latency_max = latency_max;
    end
  endtask

  task automatic set_partners(int free_rate, int idle_percent);
    for (int link = 0; link < LINKS; link++) begin
      partners[link].free_rate = free_rate;
      partners[link].idle_percent = idle_percent;
    end
  endtask

  // ==========================================================================
  // Drain and status
  // ==========================================================================
  function automatic bit quiet();
    if (model.outstanding(0) != 0)
      return 0;
    for (int link = 0; link < LINKS; link++)
      if (!partners[link].absent && !partners[link].idle())
        return 0;
    for (int quad = 0; quad < QUADS; quad++)
      if (quads[quad].busy())
        return 0;
    return 1;
  endfunction

  // A response that a reset may have lost is not counted as open, so the
  // bench can look idle for a few cycles while such a response is still on
  // its way to its link. The drain therefore waits for the bench to stay
  // idle for DRAIN_SETTLE cycles, longer than a quadrant's latency and the
  // block's path back to the link together.
  localparam int DRAIN_SETTLE = 300;

  task automatic drain(int limit = 20000);
    int waited = 0;
    int settled = 0;
    generation_stop = 1;
    while (settled < DRAIN_SETTLE && waited < limit && !stop_requested) begin
      @(posedge lclk);
      waited++;
      settled = quiet() ? settled + 1 : 0;
    end
    lclk_cycles(40);
    if (!quiet()) begin
      error($sformatf("traffic did not drain in %0d cycles, %0d expectations open", limit, model.outstanding(0)));
      for (int link = 0; link < LINKS; link++)
        note($sformatf("link %0d partner: %s", link, partners[link].state()));
      for (int quad = 0; quad < QUADS; quad++)
        if (quads[quad].busy())
          note($sformatf("quadrant %0d still busy", quad));
    end
    generation_stop = 0;
  endtask

  // After a drain: tokens home, pointers in step, no tags in use
  task automatic check_idle_status();
    bit [31:0] value;
    for (int link = 0; link < LINKS; link++) begin
      if (partners[link].absent)
        continue;
      u_reg_host.read(link_status(link), value);
      if (value[7:0] != 8'd64)
        error($sformatf("LINK_STATUS(%0d) tokens %0d after the drain, expected 64", link, value[7:0]));
      if (value[15:8] != 8'(partners[link].sent_count - 1))
        error($sformatf("LINK_STATUS(%0d) last good pointer %02h, partner's last FRP %02h", link,
                        value[15:8], 8'(partners[link].sent_count - 1)));
      if (value[16] || !value[17])
        error($sformatf("LINK_STATUS(%0d) reads %08h: error abort or not initialized", link, value));
    end
    u_reg_host.expect_value(REG_CORE_STATUS, 32'h0);
  endtask

  function automatic longint least(longint values [LINKS]);
    longint result;
    result = values[0];
    for (int link = 1; link < LINKS; link++)
      if (values[link] < result)
        result = values[link];
    return result;
  endfunction

  // ==========================================================================
  // Checks while a domain is in reset
  // ==========================================================================
  int lrst_cycles = 0;
  int crst_cycles = 0;

  always @(posedge lclk) begin
    lrst_cycles = lrst_n ? 0 : lrst_cycles + 1;
    if (lrst_cycles > 4 && partners[0] != null && partners[0].check_outputs)
      if ({lnk3_tx_valid, lnk2_tx_valid, lnk1_tx_valid, lnk0_tx_valid} !== 4'b0000)
        error("a link transmits while lrst_n is low");
  end

  // ==========================================================================
  // Output timing
  // ==========================================================================
  // Outputs change only on a rising edge of their own clock, or of sclk from
  // the rise of scan_en on. The fast clocks stop within four of their cycles
  // after scan_mode rises, so until then, and until scan_en rises, either
  // edge may move them.
  realtime   lclk_rise = 0;
  realtime   cclk_rise = 0;
  realtime   rclk_rise = 0;
  realtime   sclk_rise = 0;
  bit        edge_checks = 0;
  bit        steady_shift = 0;
  realtime   fast_grace_end = 0;
  bit        capture_window = 0;
  int        capture_changes [3];
  int        shift_changes [3];
  realtime   capture_last [3];
  wire [515:0] link_outputs = {lnk3_tx_valid, lnk3_tx_flit, lnk2_tx_valid, lnk2_tx_flit,
                               lnk1_tx_valid, lnk1_tx_flit, lnk0_tx_valid, lnk0_tx_flit};
  wire [531:0] quad_outputs = {qd3_req_valid, qd3_req_flit, qd3_rsp_ready, qd2_req_valid, qd2_req_flit,
                               qd2_rsp_ready, qd1_req_valid, qd1_req_flit, qd1_rsp_ready,
                               qd0_req_valid, qd0_req_flit, qd0_rsp_ready};
  wire [32:0]  reg_outputs = {reg_ack, reg_rdata};

  always @(posedge lclk) lclk_rise = $realtime;
  always @(posedge cclk) cclk_rise = $realtime;
  always @(posedge rclk) rclk_rise = $realtime;
  always @(posedge sclk) sclk_rise = $realtime;

  function automatic void edge_check(int domain, string ports, realtime own_rise);
    bit at_own;
    bit at_sclk;
    if (!edge_checks)
      return;
    at_own = ($realtime - own_rise) < 0.001;
    at_sclk = ($realtime - sclk_rise) < 0.001;
    if (steady_shift)
      shift_changes[domain]++;
    if (capture_window && capture_last[domain] != $realtime) begin
      capture_changes[domain]++;
      capture_last[domain] = $realtime;
    end
    if (steady_shift ? !(at_sclk || (at_own && $realtime < fast_grace_end)) : scan_mode ? !(at_own || at_sclk) : !at_own)
      error($sformatf("%s outputs changed at %0t, off the rising edge of %s", ports, $realtime,
                      steady_shift ? "sclk" : "their clock"));
  endfunction

  always @(link_outputs) edge_check(0, "link", lclk_rise);
  always @(quad_outputs) edge_check(1, "quadrant", cclk_rise);
  always @(reg_outputs) edge_check(2, "register", scan_mode ? sclk_rise : rclk_rise);

  // Each link is offered to one quadrant at most in a cycle
  always @(posedge cclk) begin
    logic [3:0] ready [QUADS];
    ready = '{qd0_rsp_ready, qd1_rsp_ready, qd2_rsp_ready, qd3_rsp_ready};
    if (quads[0] != null && quads[0].check_outputs && crst_n)
      for (int link = 0; link < LINKS; link++)
        if ($countones({ready[3][link], ready[2][link], ready[1][link], ready[0][link]}) > 1)
          error($sformatf("link %0d offered to more than one quadrant: qd_rsp_ready %b %b %b %b", link,
                          ready[3], ready[2], ready[1], ready[0]));
  end

  always @(posedge cclk) begin
    crst_cycles = crst_n ? 0 : crst_cycles + 1;
    if (crst_cycles > 4 && quads[0] != null && quads[0].check_outputs) begin
      if ({qd3_req_valid, qd2_req_valid, qd1_req_valid, qd0_req_valid} !== 4'b0000)
        error("a quadrant request is offered while crst_n is low");
      if ({qd3_rsp_ready, qd2_rsp_ready, qd1_rsp_ready, qd0_rsp_ready} !== 16'h0000)
        error("a quadrant response is taken while crst_n is low");
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Throughput of one kind of local traffic
  // --------------------------------------------------------------------------
  task automatic measure_throughput(string kind, int warmup, int window, output longint fewest);
    longint start [LINKS];
    longint delta [LINKS];
    set_mix(only(kind));
    generation_stop = 0;
    fork
      traffic(1 << 30);
      begin
        lclk_cycles(warmup);
        if ($test$plusargs("debug_rate"))
          fork
            rate_debug(window);
          join_none
        for (int link = 0; link < LINKS; link++)
          start[link] = (kind == "write64") ? partners[link].write_flits : partners[link].rsp_flits;
        lclk_cycles(window);
        for (int link = 0; link < LINKS; link++) begin
          delta[link] = ((kind == "write64") ? partners[link].write_flits : partners[link].rsp_flits) - start[link];
          delta[link] = delta[link] * 1000 / window;
        end
        generation_stop = 1;
      end
    join
    note($sformatf("%s flits per 1000 lclk cycles by link: %0d %0d %0d %0d", kind,
                   delta[0], delta[1], delta[2], delta[3]));
    fewest = least(delta);
    drain();
  endtask

  // Credit and quadrant queues every 250 cycles, for +debug_rate
  task automatic rate_debug(int cycles);
    repeat (cycles / 250) begin
      string line;
      lclk_cycles(250);
      line = "tokens";
      for (int link = 0; link < LINKS; link++)
        line = {line, $sformatf(" %0d", partners[link].tokens)};
      for (int quad = 0; quad < QUADS; quad++)
        line = {line, $sformatf(", quadrant %0d queues %0d %0d %0d %0d pending %0d offered %0d moved %0d", quad,
                                quads[quad].queue[0].size(), quads[quad].queue[1].size(),
                                quads[quad].queue[2].size(), quads[quad].queue[3].size(),
                                quads[quad].pending.size(), quads[quad].offered_cycles,
                                quads[quad].response_flits)};
      note(line);
    end
  endtask

  // Uncontended pass-through: every ordered pair of links, three lengths
  task automatic measure_pass_latency();
    int lengths [3] = '{1, 5, 9};
    for (int in = 0; in < LINKS; in++)
      for (int out = 0; out < LINKS; out++)
        foreach (lengths[i]) begin
          packet p;
          int    earlier;
          int    waited;
          if (in == out)
            continue;
          waited = 0;
          p = make_packet(lengths[i] == 1 ? 6'h33 : 6'(6 + lengths[i]), lengths[i], tag_next[in]++,
                          2'(in), 3'(4 + out), {$urandom, 2'($urandom)});
          fill(p);
          p.measure = 1;
          earlier = sb.pass_packets[out];
          partners[in].add(p);
          while (sb.pass_packets[out] == earlier && waited < 500) begin
            @(posedge lclk);
            waited++;
          end
          lclk_cycles(12 + $urandom % 30);
        end
  endtask

  task automatic run_workload();
    longint fewest;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 0, 4, 112);
    set_partners(2000, 0);
    measure_throughput("read64", scaled(1500), scaled(6000), fewest);
    $display("FIGURE rsp_flits_per_kcycle %0d", fewest);
    measure_pass_latency();
    drain();
    if (sb.latency_samples < 36)
      error($sformatf("only %0d of 36 latency probes arrived", sb.latency_samples));
    $display("FIGURE pass_latency_ps %0d", longint'(sb.latency_worst * 1000.0));
    check_idle_status();
  endtask

  task automatic run_read16();
    longint fewest;
    configure(3'd0, 2'd0, 4'b0001, 16'h0000);
    set_quads(90, 0, 4, 112);
    set_partners(2000, 0);
    measure_throughput("read16", scaled(1500), scaled(5000), fewest);
    $display("FIGURE read16_flits_per_kcycle %0d", fewest);
    check_idle_status();
  endtask

  task automatic run_write64();
    longint fewest;
    configure(3'd0, 2'd0, 4'b0001, 16'h0000);
    set_quads(100, 0, 4, 112);
    set_partners(2000, 0);
    measure_throughput("write64", scaled(1500), scaled(5000), fewest);
    $display("FIGURE write64_flits_per_kcycle %0d", fewest);
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Injected CRC and sequence errors in both directions
  // --------------------------------------------------------------------------
  task automatic run_crc_errors();
    mix_t      mix;
    bit [31:0] value;
    configure(3'd2, 2'd0, 4'b0001, routes(1, 2, 0, 3, 0, 1, 2, 3));
    set_quads(75, 10, 4, 112);
    set_partners(1000, 10);
    mix = only("mixed");
    mix.pass_request = 3;
    mix.poison = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++) begin
      partners[link].expect_clean = 0;
      partners[link].crc_error_permille = 60;
      partners[link].seq_error_permille = 30;
      partners[link].rx_error_permille = 60;
    end
    traffic(scaled(1000));
    for (int link = 0; link < LINKS; link++) begin
      partners[link].crc_error_permille = 0;
      partners[link].seq_error_permille = 0;
      partners[link].rx_error_permille = 0;
    end
    drain();
    check_idle_status();
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d faults injected toward the block, %0d toward the partner, %0d replayed, %0d poisoned sent",
                     link, partners[link].injected, partners[link].rx_faults_injected,
                     partners[link].replayed_packets, partners[link].poisoned_sent));
      if (partners[link].injected == 0 || partners[link].rx_faults_injected == 0 ||
          partners[link].retries_received == 0 || partners[link].replayed_packets == 0)
        error($sformatf("link %0d saw no retry in one direction", link));
      u_reg_host.read(link_errors(link), value);
      if (value[15:0] != 16'(partners[link].injected))
        error($sformatf("LINK_ERRORS(%0d) counts %0d errors, %0d were injected", link, value[15:0],
                        partners[link].injected));
      if (value[31:16] != 16'(partners[link].poisoned_sent))
        error($sformatf("LINK_ERRORS(%0d) counts %0d poisoned packets, %0d were sent", link, value[31:16],
                        partners[link].poisoned_sent));
    end
  endtask

  // --------------------------------------------------------------------------
  // Partner withholds tokens while the block owes it tokens
  // --------------------------------------------------------------------------
  // Link 0's partner stops freeing its buffer and returning tokens, so the
  // block's tokens for link 0 run out while the other links go on.
  task automatic hold_link0(int cycles);
    longint earlier [LINKS];
    longint later   [LINKS];
    partners[0].hold_tokens = 1;
    partners[0].free_rate = 0;
    for (int link = 0; link < LINKS; link++)
      earlier[link] = partners[link].rsp_flits;
    lclk_cycles(cycles);
    for (int link = 0; link < LINKS; link++)
      later[link] = partners[link].rsp_flits;
    note($sformatf("during the hold: link 0 tokens %0d, %0d TRETs while short of tokens, responses %0d %0d %0d %0d",
                   partners[0].tokens, partners[0].trets_starved, later[0] - earlier[0],
                   later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]));
    for (int link = 2; link < LINKS; link++)
      if (later[link] - earlier[link] < 100)
        error($sformatf("link %0d stalled while link 0 withheld tokens", link));
    partners[0].hold_tokens = 0;
    partners[0].free_rate = 1000;
  endtask

  // A packet of the block's fails on link 0 once its credit is spent. The
  // partner then frees its buffer, so that its retry request leaves, but
  // still returns no tokens, and the replay must run on the tokens that the
  // block takes back.
  task automatic starved_replay(int cycles);
    int waited;
    partners[0].hold_tokens = 1;
    partners[0].free_rate = 0;
    partners[0].corrupt_next = 1;
    for (waited = 0; waited < cycles && !partners[0].error_abort; waited++)
      @(posedge lclk);
    if (!partners[0].error_abort)
      error("no packet of the block's failed on link 0 while its credit was spent");
    partners[0].corrupt_next = 0;
    partners[0].free_rate = 1000;
    for (waited = 0; waited < 3000 && !partners[0].replay_done(); waited++)
      @(posedge lclk);
    if (partners[0].replay_done())
      note($sformatf("link 0: the block's replay ended %0d cycles after the partner freed its buffer, with no tokens returned",
                     waited));
    else
      error($sformatf("the block's replay on link 0 did not end while the partner withheld tokens: %s",
                      partners[0].state()));
    partners[0].hold_tokens = 0;
  endtask

  task automatic run_token_withhold();
    mix_t   mix;
    longint sent;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 80);
    set_partners(1000, 0);
    set_mix(only("read64"));
    mix = only("mixed");
    mix.pass_request = 2;
    mixes[1] = mix;
    fork
      traffic(1 << 30);
      begin
        // Requests of link 0 that wait for link 0's own responses
        lclk_cycles(400);
        hold_link0(1200);
        lclk_cycles(600);

        // Requests of link 0 that leave by link 2, so the block frees
        // buffer entries and owes tokens that only a TRET can carry, while
        // link 1 uses up the block's tokens for link 0
        mix = only("none");
        mix.pass_request = 1;
        mix.one_cube = 1;
        mix.pass_cube = 3'd6;
        mixes[0] = mix;
        mix.pass_cube = 3'd4;
        mixes[1] = mix;
        for (int waited = 0; waited < 3000 && model.local_rsp[0].size() > 0; waited++)
          @(posedge lclk);
        lclk_cycles(50);
        sent = partners[0].new_data_flits;
        hold_link0(1200);
        sent = partners[0].new_data_flits - sent;
        note($sformatf("link 0 partner sent %0d flits during the hold, the block holds at most %0d tokens",
                       sent, partners[0].block_credit()));
        if (sent < 128 || partners[0].block_credit() >= 9)
          error("the block did not return tokens by TRET while its own credit was spent");

        // The same with a replay of the block's packets pending. Link 1
        // sends 9-flit packets to link 0, so that the block's last packet
        // leaves it too few tokens to send it again.
        mixes[1].pass_long = 1;
        lclk_cycles(600);
        starved_replay(1200);
        for (int waited = 0; waited < 3000 && partners[0].error_abort; waited++)
          @(posedge lclk);
        if (partners[0].error_abort)
          error("link 0 stayed in error abort after the hold");
        mixes[0] = only("read64");
        mix = only("mixed");
        mix.pass_request = 2;
        mixes[1] = mix;
        lclk_cycles(600);
        generation_stop = 1;
      end
    join
    drain();
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Valid dropped inside a cut-through packet
  // --------------------------------------------------------------------------
  task automatic run_valid_drop();
    packet   target;
    packet   local_target;
    longint  earlier [LINKS];
    mix_t    mix;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_rx_timeout(40);
    set_quads(90, 5, 4, 80);
    set_partners(1000, 5);
    set_mix(only("read64"));
    mix = only("mixed");
    mix.pass_request = 4;
    mixes[0] = mix;
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    fork
      traffic(scaled(500));
      begin
        lclk_cycles(600);

        // A 9-flit write to cube 5, routed to link 1, cut after five flits
        target = make_packet(6'h0F, 9, tag_next[0]++, 2'd0, 3'd5, {$urandom, 2'($urandom)});
        fill(target);
        partners[0].drop_target = target;
        partners[0].drop_after = 5;
        partners[0].drop_cycles = 120;
        partners[0].add_first(target);
        while (partners[0].drop_left == 0)
          @(posedge lclk);
        for (int link = 0; link < LINKS; link++)
          earlier[link] = partners[link].rsp_flits;
        while (partners[0].drop_left > 0)
          @(posedge lclk);
        note($sformatf("during the drop: responses %0d %0d %0d", partners[1].rsp_flits - earlier[1],
                       partners[2].rsp_flits - earlier[2], partners[3].rsp_flits - earlier[3]));
        for (int link = 2; link < LINKS; link++)
          if (partners[link].rsp_flits - earlier[link] < 40)
            error($sformatf("link %0d stalled while link 0 was cut off", link));

        // A local 9-flit write cut the same way on link 2
        lclk_cycles(300);
        local_target = local_request(2, 6'h0F);
        partners[2].drop_target = local_target;
        partners[2].drop_after = 4;
        partners[2].drop_cycles = 90;
        partners[2].add_first(local_target);
        while (partners[2].drop_left == 0)
          @(posedge lclk);
      end
    join
    drain();
    for (int link = 0; link < LINKS; link += 2) begin
      bit [31:0] value;
      u_reg_host.read(link_errors(link), value);
      if (value[15:0] != 0)
        error($sformatf("LINK_ERRORS(%0d) counts %0d errors after a timeout alone", link, value[15:0]));
    end
    if (sb.poisoned_copies[1] < 1)
      error("the cut packet did not reach link 1 poisoned");
    if (partners[1].poisoned_received < 1)
      error("link 1 partner received no poisoned packet");
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Resets of one domain in mid-traffic
  // --------------------------------------------------------------------------
  function automatic void tolerate_link_faults(bit on);
    for (int link = 0; link < LINKS; link++) begin
      partners[link].lenient = on;
      partners[link].expect_clean = !on;
    end
  endfunction

  // lrst_n low for 60 cycles; partner 0 sends a request in the first cycle
  // after, which the receiver must discard until INIT
  realtime   status_time = 0;
  bit [31:0] status_value = 0;

  task automatic link_reset_event();
    packet     early;
    realtime   release_time;
    int        lost;
    int      inits [LINKS];
    partners[0].paused = 1;
    lost = partners[0].lost_inits;
    lclk_cycles(20);
    @(negedge lclk);
    lrst_n = 1'b0;
    note("lrst_n low");
    model.lose_all();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++) begin
      partners[link].ignore_rx = 1;
      inits[link] = partners[link].inits;
    end
    // A status read that waits for the domain to leave reset
    status_time = 0;
    fork
      begin
        u_reg_host.read(link_status(1), status_value);
        status_time = $realtime;
      end
    join_none
    lclk_cycles(60);

    early = local_request(0, 6'h33);
    early.set_link_fields(8'hFF, 8'h00, 0);
    early.seal(0);
    @(negedge lclk);
    lrst_n = 1'b1;
    note("lrst_n high");
    release_time = $realtime;
    partners[0].raw_next = early;
    partners[0].paused = 0;
    partners[0].lose_inits = 1;
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;
    lclk_cycles(4);
    if (!early.must_lose || early.t_first > release_time + 2.0 * lclk_period)
      error("the request for the closed port was not sent in the first cycle");

    wait_links_up();
    if (partners[0].lost_inits == lost)
      error("link 0 partner missed no INIT of the block's");
    lclk_cycles(100);
    while (status_time == 0)
      @(posedge lclk);
    if (status_time < release_time)
      error($sformatf("LINK_STATUS(1) was answered at %0t, inside the lclk reset", status_time));
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++) begin
      partners[link].expect_clean = 0;
      if (partners[link].inits - inits[link] < 1 || partners[link].inits - inits[link] > 2)
        error($sformatf("link %0d initialized %0d times after the reset", link, partners[link].inits - inits[link]));
    end
  endtask

  // lrst_n low alone while partner 0 restarts with it. Partner 0's first
  // INIT is placed so that the port samples it at the given lclk edge after
  // the release, counted from the first edge that sees lrst_n high. Taken,
  // it ends the exchange without a repeated INIT either way.
  localparam int LINK_FIRST_EDGE = 4;

  task automatic link_reset_first_edge(int edge_number);
    longint release_cycle;
    bit     taken;
    lclk_cycles(20);
    @(negedge lclk);
    lrst_n = 1'b0;
    note($sformatf("lrst_n low, partner 0 restarts with its INIT at edge %0d", edge_number));
    model.lose_all();
    sb.clear_slots();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    partners[0].restart();
    partners[0].init_timer = 1 << 20;
    lclk_cycles(60);
    @(negedge lclk);
    lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;
    release_cycle = partners[0].cycle + 1;
    repeat (edge_number - 2)
      @(posedge lclk);
    @(negedge lclk);
    partners[0].init_timer = 0;

    lclk_cycles(300);
    taken = partners[0].init_cycle - release_cycle <= 40;
    if (taken != (edge_number >= LINK_FIRST_EDGE))
      error($sformatf("the INIT at lclk edge %0d after lrst_n rose was %s, last INIT %0d cycles after the release",
                      edge_number, taken ? "taken" : "not taken", partners[0].init_cycle - release_cycle));
    wait_links_up();
    lclk_cycles(100);
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
  endtask

  task automatic run_reset_link();
    mix_t mix;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(80, 5, 4, 112);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 3;
    set_mix(mix);
    fork
      traffic(scaled(600));
      for (int i = 0; i < 3; i++) begin
        lclk_cycles(500 + $urandom % 400);
        link_reset_event();
      end
    join
    fork
      traffic(scaled(200));
      begin
        link_reset_first_edge(LINK_FIRST_EDGE - 1);
        link_reset_first_edge(LINK_FIRST_EDGE);
      end
    join
    drain();
    check_idle_status();
  endtask

  // crst_n low for 40 cclk cycles; partner 0 sends a request in the first
  // lclk cycle after, which is answered once or not at all
  task automatic core_reset_event();
    packet     early;
    realtime   release_time;
    partners[0].paused = 1;
    lclk_cycles(200);
    @(negedge cclk);
    crst_n = 1'b0;
    note("crst_n low");
    model.lose_all();
    sb.clear_slots();
    sb.lose_new = 1;
    status_time = 0;
    fork
      begin
        u_reg_host.read(REG_CORE_STATUS, status_value);
        status_time = $realtime;
      end
    join_none
    repeat (40) @(posedge cclk);

    early = local_request(0, 6'h33);
    partners[0].add_first(early);
    @(negedge cclk);
    crst_n = 1'b1;
    note("crst_n high");
    @(negedge lclk);
    release_time = $realtime;
    partners[0].send_now = 1;
    partners[0].paused = 0;
    lclk_cycles(4);
    if (early.t_first == 0 || early.t_first > release_time + 2.0 * lclk_period)
      error("the request after the cclk reset was not sent in the first cycle");
    lclk_cycles(60);
    sb.lose_new = 0;
    u_reg_host.expect_value(REG_ROUTE, {16'h0, routes(0, 1, 2, 3, 0, 1, 2, 3)});
    while (status_time == 0)
      @(posedge lclk);
    if (status_time < release_time)
      error($sformatf("CORE_STATUS was answered at %0t, inside the cclk reset", status_time));
  endtask

  // After crst_n the link writes data again from the first lclk edge after
  // the seventh cclk edge that sees crst_n high, the quadrant response port
  // takes a flit from the fourth cclk edge, and the request port offers its
  // first request at the 32nd to 35th, since two crossings each add up to a
  // cycle with the phase of lclk against cclk
  localparam int CORE_LINK_CCLK      = 7;
  localparam int CORE_READY_EDGE     = 4;
  localparam int CORE_REQUEST_EDGE   = 32;
  localparam int CORE_REQUEST_SPREAD = 3;

  bit      core_watch = 0;
  int      core_edge = 0;
  int      core_ready_edge = 0;
  int      core_request_edge = 0;

  always @(posedge cclk) begin
    if (!crst_n) begin
      core_edge = 0;
      core_ready_edge = 0;
      core_request_edge = 0;
    end
    else if (core_watch) begin
      core_edge++;
      if (core_ready_edge == 0 && {qd0_rsp_ready, qd1_rsp_ready, qd2_rsp_ready, qd3_rsp_ready} != '0)
        core_ready_edge = core_edge;
      if (core_request_edge == 0 && (qd0_req_valid || qd1_req_valid || qd2_req_valid || qd3_req_valid))
        core_request_edge = core_edge;
    end
  end

  // crst_n low for 40 cclk cycles. Partner 0 sends one read that reaches the
  // link port at the first lclk edge that takes data again, or at the edge
  // before, where it must be dropped.
  task automatic core_reset_first_edge(bit early_edge);
    packet      early;
    realtime    period;
    realtime    seventh;
    realtime    first_edge;
    partners[0].paused = 1;
    lclk_cycles(200);
    @(negedge cclk);
    crst_n = 1'b0;
    core_watch = 1;
    note($sformatf("crst_n low, a read placed at the %s lclk edge that takes data", early_edge ? "one before the first" : "first"));
    model.lose_all();
    sb.clear_slots();
    sb.lose_new = 1;
    status_time = 0;
    fork
      begin
        u_reg_host.read(REG_CORE_STATUS, status_value);
        status_time = $realtime;
      end
    join_none
    @(posedge lclk);
    period = $realtime;
    @(posedge lclk);
    period = $realtime - period;
    repeat (40) @(posedge cclk);

    early = local_request(0, 6'h33);
    early.must_lose = early_edge;
    partners[0].add_first(early);
    @(negedge cclk);
    crst_n = 1'b1;
    seventh = $realtime + cclk_period * (CORE_LINK_CCLK - 0.5);
    first_edge = lclk_rise + period * $ceil((seventh - lclk_rise) / period);
    if (early_edge)
      first_edge -= period;

    // The partner puts the header out at the edge before the one that samples it
    #(first_edge - 1.5 * period - $realtime);
    partners[0].send_now = 1;
    lclk_cycles(3);
    if (early.t_first == 0 || early.t_first > first_edge + 0.01 || early.t_first < first_edge - 0.01)
      error($sformatf("the read reached the link port at %0t, not at %0t", early.t_first, first_edge));

    // A read taken at the first edge must reach its quadrant and be answered,
    // although the reset still excuses losses on the other links. Partner 0
    // stays paused, so no later packet of link 0 excuses it again.
    if (!early_edge)
      foreach (model.quad_req[0][quad])
        foreach (model.quad_req[0][quad][i])
          if (model.quad_req[0][quad][i].request_id == early.id) begin
            model.quad_req[0][quad][i].may_lose = 0;
            foreach (model.local_rsp[0][k])
              if (model.local_rsp[0][k].request_id == early.id)
                model.local_rsp[0][k].may_lose = 0;
          end
    lclk_cycles(100);
    sb.lose_new = 0;
    partners[0].paused = 0;
    core_watch = 0;
    while (status_time == 0)
      @(posedge lclk);
    if (core_ready_edge != CORE_READY_EDGE)
      error($sformatf("qd_rsp_ready first rose before cclk edge %0d after crst_n, expected %0d", core_ready_edge,
                      CORE_READY_EDGE));
    if (core_request_edge < CORE_REQUEST_EDGE || core_request_edge > CORE_REQUEST_EDGE + CORE_REQUEST_SPREAD)
      error($sformatf("the first request after crst_n was offered at cclk edge %0d, expected %0d to %0d",
                      core_request_edge, CORE_REQUEST_EDGE, CORE_REQUEST_EDGE + CORE_REQUEST_SPREAD));
    note($sformatf("after crst_n: qd_rsp_ready at cclk edge %0d, first request offered at cclk edge %0d",
                   core_ready_edge, core_request_edge));
  endtask

  // lrst_n low and high again inside a long cclk reset. The first INIT of
  // each exchange must wait for the core side, and then count the whole
  // request buffer as free.
  localparam int CORE_HELD_CYCLES = 120;

  task automatic link_reset_in_core_reset();
    int inits [LINKS];
    lclk_cycles(200);
    @(negedge cclk);
    crst_n = 1'b0;
    note("crst_n low, lrst_n low and high inside it");
    model.lose_all();
    sb.clear_slots();
    sb.lose_new = 1;
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    lclk_cycles(20);
    @(negedge lclk);
    lrst_n = 1'b0;
    lclk_cycles(60);
    @(negedge lclk);
    lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      partners[link].ignore_rx = 0;
      inits[link] = partners[link].block_inits;
    end

    lclk_cycles(CORE_HELD_CYCLES);
    for (int link = 0; link < LINKS; link++)
      if (partners[link].block_inits != inits[link])
        error($sformatf("init_after_core: link %0d sent %0d INITs while crst_n was low", link,
                        partners[link].block_inits - inits[link]));
    @(negedge cclk);
    crst_n = 1'b1;
    note("crst_n high");

    wait_links_up();
    for (int link = 0; link < LINKS; link++)
      if (partners[link].block_init_rtc != BUFFER_FLITS)
        error($sformatf("init_after_core: link %0d INIT carried RTC %0d with the request buffer empty", link,
                        partners[link].block_init_rtc));
    lclk_cycles(100);
    sb.lose_new = 0;
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
  endtask

  task automatic run_reset_core();
    mix_t mix;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(80, 5, 4, 112);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 3;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    fork
      traffic(scaled(600));
      for (int i = 0; i < 3; i++) begin
        lclk_cycles(400 + $urandom % 400);
        core_reset_event();
      end
    join
    fork
      traffic(scaled(200));
      begin
        core_reset_first_edge(1);
        core_reset_first_edge(0);
      end
    join
    fork
      traffic(scaled(100));
      link_reset_in_core_reset();
    join
    drain();
    check_idle_status();
  endtask

  localparam int REG_ACK_EDGE = 4;

  task automatic run_reset_reg();
    bit [31:0] value;
    configure(3'd0, 2'd0, 4'b0001, 16'h0000);
    set_quads(80, 5, 4, 112);
    set_partners(1000, 5);
    set_mix(only("mixed"));
    fork
      traffic(scaled(300));
      begin
        u_reg_host.write(REG_ROUTE, 32'h0000_9C63);
        set_rx_timeout(50);
        u_reg_host.write(REG_CONFIG, CONFIG_RESET | 32'h0000_0020);
        lclk_cycles(400);
        @(negedge rclk);
        rrst_n = 1'b0;
        repeat (6) @(posedge rclk);
        @(negedge rclk);
        rrst_n = 1'b1;

        // An access from the release on is sampled at the third rclk edge
        // and acknowledged at the fourth, seen on the falling edge after it
        u_reg_host.access(0, REG_CONFIG, '0, value, 1);
        if (u_reg_host.ack_cycles != REG_ACK_EDGE)
          error($sformatf("reg_ack rose at rclk edge %0d after rrst_n, expected %0d", u_reg_host.ack_cycles,
                          REG_ACK_EDGE));
        if (value != CONFIG_RESET)
          error($sformatf("CONFIG reads %08h after the rclk reset, expected %08h", value, CONFIG_RESET));
        u_reg_host.expect_value(REG_ROUTE, 32'h0);
        u_reg_host.expect_value(REG_RX_TIMEOUT, 32'd32);
        u_reg_host.expect_value(REG_ID, ID_VALUE);
        for (int link = 0; link < LINKS; link++)
          partners[link].rx_timeout = 32;
      end
    join
    drain();
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Many laps of the tag circle
  // --------------------------------------------------------------------------
  task automatic run_tag_wrap();
    mix_t      mix;
    bit [31:0] value;
    int        highest = 0;
    configure(3'd0, 2'd0, 4'b0001, 16'h0000);
    set_quads(100, 0, 2, 24);
    set_partners(2000, 0);
    mix = only("none");
    mix.read16 = 3;
    mix.write16 = 2;
    mix.read_any = 1;
    set_mix(mix);
    fork
      traffic(scaled(1600));
      begin
        for (int i = 0; i < 6; i++) begin
          lclk_cycles(300);
          u_reg_host.read(REG_CORE_STATUS, value);
          for (int link = 0; link < LINKS; link++) begin
            if (value[8*link +: 8] > highest)
              highest = value[8*link +: 8];
            if (value[8*link +: 8] > 96)
              error($sformatf("CORE_STATUS shows %0d tags in use on link %0d", value[8*link +: 8], link));
          end
        end
        // Slow quadrants for a while, so responses return out of order
        set_quads(100, 0, 2, 200);
        lclk_cycles(600);
        set_quads(100, 0, 2, 24);

        // The released-tag count crosses at other clock ratios, cclk at
        // 0.71 and then 1.69 times lclk
        cclk_period = 1.25;
        lclk_cycles(700);
        cclk_period = 0.525;
        lclk_cycles(700);
        cclk_period = 0.8;
      end
    join
    drain();
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d local requests over a circle of %0d slots", link,
                     sb.local_responses[link], sb.slot_highest[link] + 1));
      if (sb.local_responses[link] < 8 * 96)
        error($sformatf("link %0d: %0d local requests, fewer than eight laps of 96 tags", link,
                        sb.local_responses[link]));
    end
    note($sformatf("most tags in use seen in CORE_STATUS: %0d", highest));
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Pass-through in the upstream and the host-facing cube
  // --------------------------------------------------------------------------
  // Requests and responses whose output link is the one they came in on,
  // which must be dropped with their tokens returned
  task automatic send_routed_back();
    int    earlier;
    int    count;
    packet p;
    earlier = model.dropped_back;
    count = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int cube = 0; cube < 8; cube++)
        if (3'(cube) != model.cube_id && int'(model.route[2 * cube +: 2]) == link) begin
          partners[link].add(pass_request(link, 3'(cube)));
          count++;
        end
      if (model.host_links != 0 || link == int'(model.upstream)) begin
        p = pass_response(link);
        p.set_slid(2'(link));
        partners[link].add(p);
        count++;
      end
    end
    drain();
    note($sformatf("%0d packets routed back to their own link", count));
    if (count == 0 || model.dropped_back - earlier != count)
      error($sformatf("%0d packets were sent back to their own link, the model dropped %0d", count,
                      model.dropped_back - earlier));
  endtask

  task automatic run_passthrough();
    mix_t mix;
    set_quads(80, 5, 4, 60);
    set_partners(1000, 5);

    // Cube 1 behind the host, upstream on link 2, no host links
    configure(3'd1, 2'd2, 4'b0000, routes(2, 1, 3, 0, 3, 3, 1, 3));
    mix = only("mixed");
    mix.pass_request = 6;
    mix.other = 1;
    mixes[2] = mix;
    mix.pass_response = 8;
    mixes[0] = mix;
    mixes[1] = mix;
    mixes[3] = mix;
    traffic(scaled(250));
    drain();
    send_routed_back();

    // Host-facing cube 0 with host links 0 and 1
    configure(3'd0, 2'd3, 4'b0011, routes(0, 2, 3, 2, 2, 3, 3, 2));
    mix = only("mixed");
    mix.pass_request = 6;
    mixes[0] = mix;
    mixes[1] = mix;
    mix.pass_response = 8;
    mixes[2] = mix;
    mixes[3] = mix;
    traffic(scaled(250));
    drain();
    send_routed_back();
    for (int link = 0; link < LINKS; link++)
      if (sb.pass_packets[link] == 0)
        error($sformatf("nothing passed through to link %0d", link));
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Register port under traffic
  // --------------------------------------------------------------------------
  task automatic run_registers();
    bit [31:0] value;
    bit [15:0] address;
    packet     p;

    // Reset values
    u_reg_host.expect_value(REG_ID, ID_VALUE);
    u_reg_host.expect_value(REG_CONFIG, CONFIG_RESET);
    u_reg_host.expect_value(REG_ROUTE, 32'h0);
    u_reg_host.expect_value(REG_RX_TIMEOUT, 32'd32);
    u_reg_host.expect_value(REG_CORE_STATUS, 32'h0);

    set_quads(80, 5, 4, 112);
    set_partners(1000, 5);
    set_mix(only("mixed"));
    fork
      traffic(scaled(250));
      begin
        // Reserved bits read zero; unused addresses ignore writes
        u_reg_host.write(REG_CONFIG, 32'hFFFF_F1F8);
        u_reg_host.expect_value(REG_CONFIG, 32'h0000_0130);
        u_reg_host.write(REG_ROUTE, 32'hFFFF_5A5A);
        u_reg_host.expect_value(REG_ROUTE, 32'h0000_5A5A);
        u_reg_host.write(REG_ROUTE, 32'h0000_A5A5);
        u_reg_host.expect_value(REG_ROUTE, 32'h0000_A5A5);
        u_reg_host.write(REG_RX_TIMEOUT, 32'hFFFF_FF3C);
        u_reg_host.expect_value(REG_RX_TIMEOUT, 32'h0000_003C);
        u_reg_host.write(REG_ID, 32'h0);
        u_reg_host.expect_value(REG_ID, ID_VALUE);
        for (int bit_index = 2; bit_index < 16; bit_index++) begin
          address = 16'h1 << bit_index;
          if (address inside {REG_CONFIG, REG_ROUTE, 16'h0100, 16'h0200})
            continue;
          u_reg_host.write(address, 32'hFFFF_FFFF);
          u_reg_host.expect_value(address, 32'h0);
        end
        foreach (unused_addresses[i]) begin
          u_reg_host.write(unused_addresses[i], 32'hFFFF_FFFF);
          u_reg_host.expect_value(unused_addresses[i], 32'h0);
        end
        u_reg_host.expect_value(REG_CONFIG, 32'h0000_0130);
        u_reg_host.expect_value(REG_ROUTE, 32'h0000_A5A5);
        u_reg_host.expect_value(REG_RX_TIMEOUT, 32'h0000_003C);

        // Status under traffic
        for (int link = 0; link < LINKS; link++) begin
          u_reg_host.read(link_status(link), value);
          if (value[7:0] > 64 || !value[17] || value[31:18] != '0)
            error($sformatf("LINK_STATUS(%0d) reads %08h under traffic", link, value));
          u_reg_host.read(link_flits(link), value);
          if (value == 0 || value > partners[link].flits_seen)
            error($sformatf("LINK_FLITS(%0d) reads %0d, partner has seen %0d", link, value, partners[link].flits_seen));
        end
        u_reg_host.read(REG_CORE_STATUS, value);
        for (int link = 0; link < LINKS; link++)
          if (value[8*link +: 8] > 96)
            error($sformatf("CORE_STATUS reads %08h under traffic", value));

        // Poisoned packets are counted
        for (int i = 0; i < 3; i++) begin
          p = local_request(1, 6'h30);
          p.poison = 1;
          partners[1].add(p);
        end
        u_reg_host.write(REG_CONFIG, CONFIG_RESET);
        u_reg_host.write(REG_RX_TIMEOUT, 32'd32);
      end
    join
    drain();
    check_idle_status();

    // Counters against the partners, with the links quiet
    for (int link = 0; link < LINKS; link++) begin
      u_reg_host.read(link_flits(link), value);
      if (value != 32'(partners[link].flits_seen))
        error($sformatf("LINK_FLITS(%0d) reads %0d, partner received %0d", link, value, partners[link].flits_seen));
      u_reg_host.read(link_errors(link), value);
      if (value != {16'(partners[link].poisoned_sent), 16'h0})
        error($sformatf("LINK_ERRORS(%0d) reads %08h, expected %0d poisoned and no errors", link, value,
                        partners[link].poisoned_sent));
    end

    // Status read time on a quiet port
    begin
      int slowest = 0;
      for (int i = 0; i < 12; i++) begin
        u_reg_host.read(i % 4 == 3 ? REG_CORE_STATUS : link_status(i % 4), value);
        if (u_reg_host.ack_cycles > slowest)
          slowest = u_reg_host.ack_cycles;
        repeat (i % 5) @(negedge rclk);
      end
      note($sformatf("slowest status read on a quiet port took %0d rclk cycles", slowest));
      if (slowest > STATUS_READ_CYCLES)
        error($sformatf("a status read on a quiet port took %0d rclk cycles, over %0d", slowest,
                        STATUS_READ_CYCLES));
    end

    // A new cube ID and route table take effect
    configure(3'd5, 2'd1, 4'b0110, routes(3, 0, 0, 0, 0, 0, 0, 0));
    set_mix(only("mixed"));
    mixes[0].pass_request = 2;
    for (int i = 0; i < 3; i++)
      partners[0].add(pass_request(0, 3'd0));
    traffic(scaled(120));
    drain();
    if (sb.pass_packets[3] == 0)
      error("no request for cube 0 was routed to link 3");
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Ports of links without a partner carry INIT alone
  // --------------------------------------------------------------------------
  always @(posedge lclk) begin
    logic [127:0] flits [LINKS];
    logic         valids [LINKS];
    packet        p;
    flits = '{lnk0_tx_flit, lnk1_tx_flit, lnk2_tx_flit, lnk3_tx_flit};
    valids = '{lnk0_tx_valid, lnk1_tx_valid, lnk2_tx_valid, lnk3_tx_valid};
    for (int link = 0; link < LINKS; link++)
      if (partners[link] != null && partners[link].absent && lrst_n && valids[link] === 1'b1) begin
        p = new();
        p.flit.push_back(flits[link]);
        if (p.cmd() != INIT || p.lng() != 1 || p.check_crc() != CRC_GOOD)
          error($sformatf("link %0d has no partner and sent %s", link, p.describe()));
      end
  end

  // ==========================================================================
  // Link faults and resets, directed
  // ==========================================================================
  task automatic reset_link_alone(int cycles);
    lclk_cycles(5);
    @(negedge lclk);
    lrst_n = 1'b0;
    note("lrst_n low");
    model.lose_all();
    sb.clear_slots();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    lclk_cycles(cycles);
    @(negedge lclk);
    lrst_n = 1'b1;
    note("lrst_n high");
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;
    wait_links_up();
    lclk_cycles(100);
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
  endtask

  task automatic reset_core_alone(int cycles);
    @(negedge cclk);
    crst_n = 1'b0;
    note("crst_n low");
    model.lose_all();
    sb.clear_slots();
    repeat (cycles) @(posedge cclk);
    @(negedge cclk);
    crst_n = 1'b1;
    note("crst_n high");
  endtask

  // Waits for a retry request from the block on a link, or for a request
  // at a quadrant
  task automatic wait_retry(int link, int earlier, int limit);
    for (int waited = 0; waited < limit && partners[link].retries_received == earlier; waited++)
      @(posedge lclk);
    if (partners[link].retries_received == earlier)
      error($sformatf("no retry request from the block on link %0d in %0d cycles", link, limit));
  endtask

  task automatic wait_quad(int quad, int earlier, int limit);
    for (int waited = 0; waited < limit && quads[quad].requests == earlier; waited++)
      @(posedge lclk);
    if (quads[quad].requests == earlier)
      error($sformatf("quadrant %0d took no request in %0d cycles", quad, limit));
  endtask

  // Tokens on both sides back at 64 once traffic drains after a recovery
  task automatic recovered(string what);
    drain();
    check_idle_status();
    note($sformatf("recovered from %s", what));
  endtask

  // --------------------------------------------------------------------------
  // Credit after link errors, both directions
  // --------------------------------------------------------------------------
  task automatic run_link_tokens();
    mix_t  mix;
    string what;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    for (int step = 0; step < 14 && !stop_requested; step++) begin
      int link;
      link = step % LINKS;
      fork
        traffic(scaled(40));
        begin
          lclk_cycles(120);
          case (step % 7)
            0: begin partners[link].corrupt_then_tret = 1; what = "a corrupted packet and a TRET"; end
            1: begin partners[link].wrong_lng = 9; what = "a header LNG too long"; end
            2: begin partners[link].wrong_lng = 1 + step % 2; what = "a header LNG too short"; end
            3: begin partners[link].lose_flit = 1 + step % 3; what = "a flit lost toward the block"; end
            4: begin partners[link].rx_corrupt = 1; what = "a corrupted packet of the block's"; end
            5: begin partners[link].rx_wrong_lng = 9 - step % 3; what = "a wrong LNG in a header of the block's"; end
            default: begin partners[link].rx_lose_flit = 1 + step % 2; what = "a flit of the block's lost"; end
          endcase
        end
      join
      recovered($sformatf("%s on link %0d", what, link));
    end
    for (int link = 0; link < LINKS; link++)
      note($sformatf("link %0d: %0d retries asked by the block, %0d by the partner, %0d tokens taken back, most held %0d",
                     link, partners[link].retries_received, partners[link].retry_requests_sent,
                     partners[link].tokens_restored, partners[link].held_most));
  endtask

  // --------------------------------------------------------------------------
  // A retry request lost, and errors both ways in one round trip
  // --------------------------------------------------------------------------
  task automatic run_retry_loss();
    mix_t mix;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    for (int step = 0; step < 6 && !stop_requested; step++) begin
      int link;
      int repeats;
      link = (step * 3) % LINKS;
      repeats = partners[link].retry_repeats;
      fork
        traffic(scaled(50));
        begin
          lclk_cycles(150);
          case (step % 3)
            0: begin
              partners[link].corrupt_out = 1;
              partners[link].corrupt_retry_in = 1;
            end
            1: begin
              partners[link].rx_corrupt = 1;
              partners[link].corrupt_retry_out = 1;
            end
            default: begin
              partners[link].corrupt_out = 1;
              partners[link].rx_corrupt = 1;
            end
          endcase

          // The step's traffic may end before the faults find a packet
          while (partners[link].corrupt_out || partners[link].rx_corrupt) begin
            if (partners[link].queue.size() == 0)
              partners[link].add(local_request(link, 6'h33));
            @(posedge lclk);
          end
        end
      join
      recovered($sformatf("%s on link %0d", step % 3 == 0 ? "the block's retry request corrupted" :
                          step % 3 == 1 ? "the partner's retry request corrupted" : "errors both ways", link));
      if (step % 3 == 0 && partners[link].retry_repeats == repeats)
        error($sformatf("the block did not repeat its lost retry request on link %0d", link));
    end
  endtask

  // --------------------------------------------------------------------------
  // A bit error in the cube ID of a long write
  // --------------------------------------------------------------------------
  // Link 3 has no partner in this run. Cube 6 routes first to link 3, then
  // back to the arrival link, and either way no copy may leave.
  task automatic corrupt_cube();
    packet p;
    packet want;
    int    earlier;
    p = local_request(0, 6'h0F);
    want = p.copy();
    want.flit[0][23] = !want.flit[0][23];
    want.set_slid(2'd0);
    if (model.output_link(want) == 0)
      model.routed_back[0].push_back(want);
    partners[0].wrong_cube = p;
    earlier = partners[0].retries_received;
    partners[0].add_first(p);
    wait_retry(0, earlier, 4000);
  endtask

  task automatic run_cube_error();
    mix_t      mix;
    bit [31:0] value;
    configure(3'd2, 2'd0, 4'b0001, routes(0, 1, 1, 2, 2, 0, 3, 1));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    // Pass-through traffic only to cube 4, on link 2
    mix = only("mixed");
    mix.pass_request = 1;
    mix.one_cube = 1;
    mix.pass_cube = 3'd4;
    set_mix(mix);
    mixes[3] = only("none");
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    fork
      traffic(scaled(150));
      begin
        lclk_cycles(300);
        corrupt_cube();
        lclk_cycles(200);
        corrupt_cube();
      end
    join
    recovered("two cube ID errors routed to a link without a partner");

    configure(3'd2, 2'd0, 4'b0001, routes(0, 1, 1, 2, 2, 0, 0, 1));
    fork
      traffic(scaled(150));
      begin
        lclk_cycles(300);
        corrupt_cube();
        lclk_cycles(200);
        corrupt_cube();
      end
    join
    recovered("two cube ID errors routed back to the arrival link");
    u_reg_host.read(link_errors(0), value);
    if (value[15:0] != 16'(partners[0].injected))
      error($sformatf("LINK_ERRORS(0) counts %0d errors, %0d were injected", value[15:0], partners[0].injected));
  endtask

  // --------------------------------------------------------------------------
  // A quadrant response older than an lclk reset
  // --------------------------------------------------------------------------
  task automatic run_stale_response();
    packet old;
    packet fresh;
    int    earlier;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 20, 40);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int round = 0; round < 2 && !stop_requested; round++) begin
      quads[2].hold_responses = 1;
      old = local_request(0, 6'h33, 2);
      earlier = quads[2].requests;
      partners[0].add(old);
      wait_quad(2, earlier, 2000);
      if (round == 1)
        fork
          begin
            while (lrst_n)
              @(posedge lclk);
            while (!lrst_n)
              @(posedge lclk);
            quads[2].hold_responses = 0;
          end
        join_none
      reset_link_alone(60);

      // The old response must never reach the host
      foreach (model.local_rsp[0][i])
        if (model.local_rsp[0][i].request_id == old.id)
          model.local_rsp[0][i].must_lose = 1;

      // The block may hold the new read until the old response is gone
      fresh = local_request(0, 6'h33, 1);
      earlier = quads[1].requests;
      partners[0].add(fresh);
      for (int waited = 0; waited < 400 && quads[1].requests == earlier; waited++)
        @(posedge lclk);
      note($sformatf("the new read %s quadrant 1 before the old response was offered",
                     quads[1].requests == earlier ? "waited for" : "reached"));
      lclk_cycles(10);
      quads[2].hold_responses = 0;
      lclk_cycles(400);
      set_mix(only("mixed"));
      traffic(scaled(40));
      set_mix(only("none"));
      recovered("a response held over an lclk reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Packets cut by a reset of one domain
  // --------------------------------------------------------------------------
  // Filler flits at quadrant 2, from the first zero flit to the poisoned
  // tail, and cycles between them in which the quadrant was ready
  bit filler_watch = 0;
  bit filler_open = 0;
  int filler_flits = 0;
  int filler_gaps = 0;

  always @(posedge cclk) begin
    if (filler_watch) begin
      if (qd2_req_valid && qd2_req_ready) begin
        if (qd2_req_flit == '0) begin
          filler_open = 1;
          filler_flits++;
        end
        else if (filler_open && qd2_req_flit == {32'hFFFF_FFFF, 96'h0}) begin
          filler_open = 0;
          filler_flits++;
        end
      end
      else if (filler_open && qd2_req_ready)
        filler_gaps++;
    end
  end

  task automatic run_cut_packets();
    packet   target;
    mix_t    mix;
    int      earlier;
    int      poisoned;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_rx_timeout(250);
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    // A 9-flit write to cube 5, routed to link 1, stops after five flits
    // while crst_n is low alone
    fork
      traffic(scaled(60));
      begin
        lclk_cycles(300);
        target = make_packet(6'h0F, 9, tag_next[0]++, 2'd0, 3'd5, {$urandom, 2'($urandom)});
        fill(target);
        partners[0].drop_target = target;
        partners[0].drop_after = 5;
        partners[0].drop_cycles = 200;
        poisoned = partners[1].poisoned_received;
        partners[0].add_first(target);
        while (partners[0].drop_left == 0)
          @(posedge lclk);
        lclk_cycles(60);
        reset_core_alone(40);
        lclk_cycles(400);
        if (partners[1].poisoned_received == poisoned)
          error("the pass-through packet cut by the cclk reset did not end poisoned on link 1");
      end
    join
    recovered("a pass-through packet cut by a cclk reset");

    // A 9-flit local write cut on its way into quadrant 2 by lrst_n alone,
    // then another request to the same quadrant
    set_mix(only("none"));
    quads[2].ready_percent = 4;
    target = local_request(0, 6'h0F, 2);
    earlier = sb.poisoned_requests;
    partners[0].add(target);
    begin
      int waited = 0;
      while ((quads[2].req_flits.size() < 2 || quads[2].req_flits[0][9:6] != 4'd9) && waited < 4000) begin
        @(posedge lclk);
        waited++;
      end
      if (quads[2].req_flits.size() < 2)
        error("the write did not start into quadrant 2");
    end

    // The rest of the write is still in the block when the reset cuts it
    quads[2].ready_percent = 0;
    fork
      reset_link_alone(40);
      begin
        wait (lrst_n == 1'b0);
        filler_watch = 1;
        repeat (20) @(posedge cclk);
        quads[2].ready_percent = 100;
      end
    join
    filler_watch = 0;
    note($sformatf("quadrant 2 took %0d filler flits with %0d idle cycles between them", filler_flits, filler_gaps));
    if (filler_flits < 3)
      error($sformatf("the cut write ended with %0d filler flits at quadrant 2", filler_flits));
    if (filler_gaps != 0)
      error($sformatf("the filler flits of the cut write left %0d idle cycles at quadrant 2", filler_gaps));
    partners[0].add(local_request(0, 6'h33, 2));
    partners[0].add(local_request(0, 6'h0B, 2));
    lclk_cycles(300);
    quads[2].ready_percent = 90;
    set_mix(mix);
    traffic(scaled(40));
    recovered("a local write cut by an lclk reset");
    if (sb.poisoned_requests == earlier)
      error("quadrant 2 did not see the cut write end poisoned");
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the link model, retry and replay
  // --------------------------------------------------------------------------
  // Links 1 to 3 send 9-flit writes to cube 4, which leave by link 0
  task automatic feed_link0(int count);
    mix_t mix;
    mix = only("none");
    mix.pass_request = 1;
    mix.one_cube = 1;
    mix.pass_cube = 3'd4;
    mix.pass_long = 1;
    mixes[0] = only("none");
    for (int link = 1; link < LINKS; link++)
      mixes[link] = mix;
    traffic(count);
  endtask

  task automatic run_model_link();
    int toward_block;
    int toward_partner;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    // Retry buffer full: the partner discards the block's packets after a
    // failed one and keeps RRP at its last good pointer for a long time
    partners[0].rx_corrupt = 1;
    partners[0].retry_delay = 1500;
    partners[0].held_most = 0;
    fork
      feed_link0(scaled(80));
    join
    recovered("a retry request held back for 1500 cycles");
    note($sformatf("the block held up to %0d unacknowledged flits", partners[0].held_most));

    // Repeated retry request: the second leaves 20 cycles after the first,
    // and every replayed packet is acknowledged at once
    for (int round = 0; round < 3 && !stop_requested; round++) begin
      partners[0].rx_corrupt = 1;
      partners[0].retry_repeat_gap = 20;
      partners[0].ack_at_once = 1;
      partners[0].lenient = 1;
      feed_link0(scaled(30));
      recovered("a retry request repeated after 20 cycles");
      partners[0].ack_at_once = 0;
      partners[0].lenient = 0;
      partners[0].acks_sent_at.delete();
    end

    // A retry request whose RRP lies outside the block's window starts
    // re-initialization
    fork
      feed_link0(scaled(30));
      begin
        int block_inits;
        lclk_cycles(300);
        block_inits = partners[0].block_inits;
        tolerate_link_faults(1);
        model.lose_all();
        partners[0].stale_retry = 1;
        for (int waited = 0; waited < 400 && partners[0].block_inits == block_inits; waited++)
          @(posedge lclk);
        if (partners[0].block_inits == block_inits)
          error("no INIT from the block after a retry request outside its window");
        wait_links_up();
        lclk_cycles(100);
        tolerate_link_faults(0);
        for (int link = 0; link < LINKS; link++)
          partners[link].expect_clean = 0;
      end
    join
    recovered("a retry request outside the window");

    // Both ends replay: the partner spends its tokens, the block spends its
    // own on link 0, one packet fails each way, and both replays run while
    // the partner withholds its tokens
    fork
      feed_link0(scaled(40));
      begin
        lclk_cycles(200);
        toward_block = partners[0].injected;
        toward_partner = partners[0].rx_faults_injected;
        partners[0].corrupt_out = 1;
        for (int i = 0; i < 24; i++)
          partners[0].add(local_request(0, 6'h0B));
        starved_replay(1200);
      end
    join
    recovered("replays both ways with the tokens withheld");
    if (partners[0].injected == toward_block || partners[0].rx_faults_injected == toward_partner)
      error("the replays both ways did not both start");
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the link model, re-initialization
  // --------------------------------------------------------------------------
  // The partner's own lclk reset on link 0, with its INIT handling set
  // before the call
  task automatic partner_restart(string what, bit with_block);
    int block_inits;
    block_inits = partners[0].block_inits;
    if (with_block) begin
      @(negedge lclk);
      lrst_n = 1'b0;
      model.lose_all();
      sb.clear_slots();
      tolerate_link_faults(1);
      for (int link = 0; link < LINKS; link++)
        partners[link].ignore_rx = 1;
      lclk_cycles(40);
      @(negedge lclk);
      lrst_n = 1'b1;
      for (int link = 0; link < LINKS; link++)
        partners[link].ignore_rx = 0;
    end
    partners[0].restart();
    wait_links_up();
    lclk_cycles(300);
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    note($sformatf("%s: the block sent %0d INITs on link 0, %0d answers came while the link was up", what,
                   partners[0].block_inits - block_inits, partners[0].answers_ignored));
  endtask

  task automatic poll_tokens(int cycles);
    bit [31:0] value;
    for (int i = 0; i < cycles / 100; i++) begin
      u_reg_host.read(link_status(0), value);
      if (value[7:0] > 64)
        error($sformatf("LINK_STATUS(0) shows %0d tokens", value[7:0]));
    end
  endtask

  task automatic run_model_init(string scenario);
    mix_t  mix;
    int    block_inits;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    traffic(scaled(30));
    block_inits = partners[0].block_inits;
    case (scenario)
      // The block's answer is lost, so the partner's INIT request repeats
      // 64 cycles later and reaches a block whose exchange has ended: the
      // block answers twice and never counts more than 64 tokens. Two
      // requests within one round trip would make each end take the
      // other's answer as a request, which the link rules exclude.
      "repeat": begin
        partners[0].lose_inits = 1;
        fork
          partner_restart("a repeated INIT request", 0);
          poll_tokens(1500);
        join
        if (partners[0].block_inits - block_inits != 2)
          error($sformatf("the block answered %0d of two INIT requests", partners[0].block_inits - block_inits));
      end

      // Both ends reset and the partner's first INIT is lost on the wire
      "lost": begin
        partners[0].corrupt_init = 1;
        partner_restart("a lost INIT after both ends reset", 1);
      end

      // Both ends reset, and the partner then sends only the PRET that
      // follows its answer while other links send to it
      "hold": begin
        partners[0].paused = 1;
        partner_restart("a partner that sends nothing after the exchange", 1);
        feed_link0(scaled(20));
        partners[0].paused = 0;
        set_mix(mix);
      end

      // A repeated INIT request, after a lost answer, and a corrupted first
      // data packet while the block's buffer holds the partner's earlier
      // data
      "negative": begin
        quads[0].ready_percent = 5;
        quads[1].ready_percent = 5;
        traffic(scaled(10));
        partners[0].lose_inits = 1;
        partners[0].corrupt_out = 1;
        fork
          partner_restart("a repeated INIT with the buffer in use", 0);
          poll_tokens(1500);
        join
        set_quads(90, 5, 4, 60);
      end

      default: error($sformatf("no case named %s", scenario));
    endcase
    if (partners[0].block_inits - block_inits > 2)
      error($sformatf("the block sent %0d INITs on link 0 for one exchange", partners[0].block_inits - block_inits));
    traffic(scaled(40));
    recovered($sformatf("the INIT case %s", scenario));
  endtask

  // --------------------------------------------------------------------------
  // Scan shift and capture, then back to function
  // --------------------------------------------------------------------------
  task automatic new_models();
    model = new();
    sb = new(model);
    for (int link = 0; link < LINKS; link++) begin
      partners[link] = new(link, sb);
      partners[link].period_ns = lclk_period;
    end
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad] = new(quad, sb);
  endtask

  // Test pins change while sclk is low
  task automatic at_sclk_low(int cycles = 1);
    repeat (cycles) @(posedge sclk);
    @(negedge sclk);
  endtask

  task automatic capture(bit on_lclk);
    at_sclk_low();
    occ_lclk_en = on_lclk;
    occ_cclk_en = !on_lclk;
    at_sclk_low();
    capture_changes = '{default: 0};
    capture_last = '{default: -1.0};
    capture_window = 1;
    steady_shift = 0;
    scan_en = 1'b0;
    at_sclk_low(4);
    capture_window = 0;
    if (capture_changes[on_lclk ? 1 : 0] != 0)
      error($sformatf("%s outputs moved in a capture on %s", on_lclk ? "quadrant" : "link",
                      on_lclk ? "lclk" : "cclk"));
    if (capture_changes[on_lclk ? 0 : 1] > 2)
      error($sformatf("%s outputs moved at %0d times in one capture", on_lclk ? "link" : "quadrant",
                      capture_changes[on_lclk ? 0 : 1]));
    scan_en = 1'b1;
    steady_shift = 1;
    at_sclk_low(4);
  endtask

  task automatic run_scan_modes();
    quiet_sink quiet;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("read64"));
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].hold_responses = 1;
    traffic(scaled(12));
    lclk_cycles(300);

    // The models stop judging, and the links start again without partners
    // so that their transmitters send INIT every 64 cycles
    quiet = new();
    for (int link = 0; link < LINKS; link++) begin
      partners[link].sink = quiet;
      partners[link].lenient = 1;
      partners[link].check_outputs = 0;
      partners[link].enabled = 0;
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      quads[quad].sink = quiet;
      quads[quad].check_outputs = 0;
      quads[quad].stall_limit = 1 << 30;
    end
    u_reg_host.check_outputs = 0;
    @(negedge lclk);
    lrst_n = 1'b0;
    lclk_cycles(20);
    @(negedge lclk);
    lrst_n = 1'b1;

    // Shift entered with scan_mode and scan_en together and both capture
    // enables high, while the quadrants offer responses
    sclk_running = 1;
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].hold_responses = 0;
    at_sclk_low(3);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    occ_lclk_en = 1'b1;
    occ_cclk_en = 1'b1;
    steady_shift = 1;
    fast_grace_end = $realtime + 5.0 * lclk_period;
    at_sclk_low(150);
    note($sformatf("output changes in shift: link %0d, quadrant %0d, register %0d", shift_changes[0],
                   shift_changes[1], shift_changes[2]));
    if (shift_changes[0] == 0 || shift_changes[1] == 0)
      error("link or quadrant outputs did not move in shift, so their clock was not judged");

    capture(1);
    at_sclk_low(20);
    capture(0);
    at_sclk_low(20);

    // Out to func mode and in again by the usual sequence
    steady_shift = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    at_sclk_low(4);
    scan_mode = 1'b1;
    at_sclk_low(3);
    scan_en = 1'b1;
    steady_shift = 1;
    at_sclk_low(20);

    // Back to function through a full reset
    steady_shift = 0;
    scan_en = 1'b0;
    occ_lclk_en = 1'b0;
    occ_cclk_en = 1'b0;
    at_sclk_low(3);
    scan_mode = 1'b0;
    at_sclk_low(3);
    sclk_running = 0;
    edge_checks = 0;
    new_models();
    apply_reset();
    wait_links_up();
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    set_mix(only("mixed"));
    traffic(scaled(60));
    drain();
    check_idle_status();
  endtask

  // ==========================================================================
  // Response return, directed
  // ==========================================================================
  localparam int TAGS      = 32;
  localparam int ROB_FLITS = 128;

  function automatic void answer_error(packet p);
    model.error_at[p.adrs()] = 1;
    quads[p.quad()].error_for[p.adrs()] = 1;
  endfunction

  function automatic void answer_poisoned(packet p);
    model.poison_at[p.adrs()] = 1;
    quads[p.quad()].poison_for[p.adrs()] = 1;
  endfunction

  function automatic void answer_after(packet p, int cycles);
    quads[p.quad()].latency_for[p.adrs()] = cycles;
  endfunction

  function automatic void hold_answer(packet p);
    quads[p.quad()].hold_for[p.adrs()] = 1;
  endfunction

  function automatic void free_answer(packet p);
    quads[p.quad()].hold_for.delete(p.adrs());
    quads[p.quad()].stall_for.delete(p.adrs());
  endfunction

  function automatic bit expected_in(expectation queue[$], packet p);
    foreach (queue[i])
      if (queue[i].request_id == p.id)
        return 1;
    return 0;
  endfunction

  function automatic bit at_quadrant(int link, packet p);
    return p.t_first != 0 && !expected_in(model.quad_req[link][p.quad()], p);
  endfunction

  function automatic bit answered(int link, packet p);
    return p.t_first != 0 && !expected_in(model.local_rsp[link], p);
  endfunction

  // The response of a request taken before a reset must never leave
  function automatic void never_answer(int link, packet p);
    foreach (model.local_rsp[link][i])
      if (model.local_rsp[link][i].request_id == p.id)
        model.local_rsp[link][i].must_lose = 1;
  endfunction

  task automatic wait_at_quadrant(int link, packet p, int limit, string what);
    for (int waited = 0; waited < limit && !at_quadrant(link, p); waited++)
      @(posedge lclk);
    if (!at_quadrant(link, p))
      error($sformatf("%s: %s did not reach quadrant %0d in %0d cycles", what, p.describe(), p.quad(), limit));
  endtask

  task automatic wait_answered(int link, packet p, int limit, string what);
    for (int waited = 0; waited < limit && !answered(link, p); waited++)
      @(posedge lclk);
    if (!answered(link, p))
      error($sformatf("%s: no response to %s in %0d cycles", what, p.describe(), limit));
  endtask

  task automatic send_all(int link, packet list[$]);
    foreach (list[i]) begin
      while (partners[link].queue.size() >= 4)
        @(posedge lclk);
      partners[link].add(list[i]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Header and tail formed at release
  // --------------------------------------------------------------------------
  task automatic run_response_fields();
    mix_t      mix;
    packet     p;
    packet     list[$];
    bit [5:0]  lengths [4] = '{6'h08, 6'h30, 6'h33, 6'h37};
    bit [5:0]  kinds [5] = '{6'h33, 6'h08, 6'h30, 6'h0B, 6'h35};
    int        errors;
    int        poisoned;
    int        received;
    int        passed;
    unique_addresses = 1;
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].scramble_percent = 100;

    // Host-facing cube 3 with host links 0 and 1, while every quadrant
    // response carries random values in the fields the block ignores
    configure(3'd3, 2'd2, 4'b0011, routes(2, 2, 2, 0, 2, 2, 2, 2));
    mix = only("mixed");
    mix.other = 1;
    set_mix(mix);
    traffic(scaled(120));
    drain();
    for (int link = 0; link < LINKS; link++)
      if (sb.error_responses[link] == 0)
        error($sformatf("link %0d returned no ERR_RS to a request of unknown command", link));

    // An ERR_RS of each length, poisoned responses and one that is both, on link 1
    set_mix(only("none"));
    errors = sb.error_responses[1];
    poisoned = sb.poisoned_responses[1];
    received = partners[1].poisoned_received;
    foreach (lengths[i]) begin
      p = local_request(1, lengths[i]);
      answer_error(p);
      list.push_back(p);
      list.push_back(local_request(1, 6'h31));
    end
    for (int i = 0; i < 3; i++) begin
      p = local_request(1, i == 1 ? 6'h0B : lengths[i + 1]);
      answer_poisoned(p);
      list.push_back(p);
    end
    p = local_request(1, 6'h30);
    answer_error(p);
    answer_poisoned(p);
    list.push_back(p);
    send_all(1, list);
    drain();
    errors = sb.error_responses[1] - errors;
    poisoned = sb.poisoned_responses[1] - poisoned;
    received = partners[1].poisoned_received - received;
    note($sformatf("link 1: %0d ERR_RS and %0d poisoned responses", errors, poisoned));
    if (errors != 5 || poisoned != 4 || received != 4)
      error($sformatf("link 1 returned %0d ERR_RS and %0d poisoned responses (%0d at the partner), expected 5 and 4",
                      errors, poisoned, received));

    // Cube 1 behind cube 0, upstream on link 0. Requests from cube 0 carry
    // the SLID of one of its host links, and responses of cube 2 pass through.
    configure(3'd1, 2'd0, 4'b0000, routes(0, 0, 1, 1, 1, 1, 1, 1));
    mix = only("none");
    mix.pass_response = 1;
    set_mix(only("none"));
    mixes[1] = mix;
    list.delete();
    for (int i = 0; i < 30; i++) begin
      p = local_request(0, kinds[i % 5]);
      p.set_slid(2'(i % 2));
      if (i == 7)
        answer_error(p);
      if (i == 12)
        answer_poisoned(p);
      list.push_back(p);
    end
    passed = sb.pass_packets[0];
    sb.keep_local = 1;
    fork
      traffic(scaled(30));
      send_all(0, list);
    join
    drain();
    sb.keep_local = 0;
    if (sb.kept_local[0].size() != list.size())
      error($sformatf("cube 1 answered %0d of %0d requests from cube 0", sb.kept_local[0].size(), list.size()));
    if (sb.pass_packets[0] == passed)
      error("no response of cube 2 passed through cube 1 to its upstream link");
    check_idle_status();

    // Cube 0 with host links 0 and 1 and cube 1 behind link 2. Cube 1's
    // responses, as it sent them, reach the host link in their SLID.
    configure(3'd0, 2'd2, 4'b0011, routes(0, 2, 2, 2, 2, 2, 2, 2));
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].scramble_percent = 0;
    passed = sb.pass_packets[0] + sb.pass_packets[1];
    list.delete();
    foreach (sb.kept_local[0][i]) begin
      p = sb.kept_local[0][i].copy();
      p.poison = p.check_crc() == CRC_POISONED;
      list.push_back(p);
    end
    send_all(2, list);
    drain();
    if (sb.pass_packets[0] + sb.pass_packets[1] - passed != list.size())
      error($sformatf("%0d of cube 1's %0d responses reached a host link", sb.pass_packets[0] + sb.pass_packets[1] - passed,
                      list.size()));
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Release order, buffer limits and resets around held responses
  // --------------------------------------------------------------------------
  task automatic run_response_order();
    packet     p;
    packet     write_first;
    packet     read_held;
    packet     wrapping;
    packet     late_write;
    packet     reads[$];
    packet     writes[$];
    packet     fresh[$];
    packet     list[$];
    bit [5:0]  kinds_held [8] = '{6'h33, 6'h08, 6'h08, 6'h0B, 6'h30, 6'h08, 6'h37, 6'h0B};
    bit [31:0] value;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 40);
    set_partners(1000, 0);
    set_mix(only("none"));

    // Link 1's first requests take 15 x 8 + 6 = 126 entries of data, so
    // that the next 9-flit read wraps the buffer's end. It answers last,
    // behind a write and a 16-byte read answered at once.
    for (int i = 0; i < 15; i++)
      list.push_back(local_request(1, 6'h37));
    list.push_back(local_request(1, 6'h35));
    wrapping = local_request(1, 6'h37);
    answer_after(wrapping, 150);
    list.push_back(wrapping);
    p = local_request(1, 6'h08);
    answer_after(p, 4);
    list.push_back(p);
    p = local_request(1, 6'h30);
    answer_after(p, 4);
    list.push_back(p);
    send_all(1, list);
    drain();

    // A write answered while the 9-flit read behind it is held, then a write
    // answered early that waits behind a held read
    write_first = local_request(0, 6'h08, 1);
    answer_after(write_first, 4);
    read_held = local_request(0, 6'h37, 2);
    hold_answer(read_held);
    partners[0].add(write_first);
    partners[0].add(read_held);
    wait_at_quadrant(0, read_held, 1000, "read behind a write");
    wait_answered(0, write_first, 1000, "write ahead of a held read");
    free_answer(read_held);
    wait_answered(0, read_held, 1000, "held read");

    read_held = local_request(0, 6'h37, 3);
    hold_answer(read_held);
    late_write = local_request(0, 6'h0B, 0);
    answer_after(late_write, 4);
    partners[0].add(read_held);
    partners[0].add(late_write);
    wait_at_quadrant(0, late_write, 1000, "write behind a held read");
    lclk_cycles(300);
    if (answered(0, late_write))
      error("a write response left ahead of the held read before it");
    free_answer(read_held);
    wait_answered(0, late_write, 1000, "write behind a released read");

    // Writes and 9-flit reads alternating, answered out of order
    list.delete();
    for (int i = 0; i < 12; i++) begin
      p = local_request(0, i % 2 ? 6'h37 : 6'h08);
      answer_after(p, (i * 37) % 90 + 4);
      list.push_back(p);
    end
    send_all(0, list);
    drain();

    // Bursts that end on a write, answered first and then last
    list.delete();
    for (int i = 0; i < 24; i++)
      list.push_back(local_request(2, 6'h33));
    p = local_request(2, 6'h08);
    answer_after(p, 2);
    list.push_back(p);
    send_all(2, list);
    wait_answered(2, p, 3000, "write at the end of a burst, answered first");
    list.delete();
    for (int i = 0; i < 10; i++)
      list.push_back(local_request(2, 6'h33));
    p = local_request(2, 6'h0B);
    answer_after(p, 200);
    list.push_back(p);
    send_all(2, list);
    wait_answered(2, p, 3000, "write at the end of a burst, answered last");
    drain();

    // Link 3 fills the buffer with sixteen held 9-flit reads. Sixteen writes
    // then take the remaining tags without entries, and a 16-byte read waits.
    for (int i = 0; i < ROB_FLITS / 8; i++) begin
      p = local_request(3, 6'h37);
      hold_answer(p);
      reads.push_back(p);
    end
    for (int i = 0; i < TAGS - ROB_FLITS / 8; i++) begin
      p = local_request(3, 6'h08);
      answer_after(p, 4);
      writes.push_back(p);
    end
    p = local_request(3, 6'h30);
    list = reads;
    foreach (writes[i])
      list.push_back(writes[i]);
    list.push_back(p);
    fork
      send_all(3, list);
    join_none
    foreach (writes[i])
      wait_at_quadrant(3, writes[i], 2000, "write with the buffer full of data");
    lclk_cycles(200);
    u_reg_host.read(REG_CORE_STATUS, value);
    note($sformatf("CORE_STATUS %08h with the buffer full and every tag of link 3 taken", value));
    if (value[31:24] != 8'(TAGS))
      error($sformatf("CORE_STATUS shows %0d tags in use on link 3, expected %0d", value[31:24], TAGS));
    if (at_quadrant(3, p))
      error("a 16-byte read reached its quadrant with the buffer full and no tag left");
    if (sb.local_responses[3] != 0)
      error("link 3 released a response while the oldest was held");
    foreach (reads[i])
      free_answer(reads[i]);
    drain();

    // Slots held over an lclk reset: reads and writes whose responses come
    // after it and must be dropped, then new requests answered exactly
    list.delete();
    foreach (kinds_held[i]) begin
      p = local_request(i % 2 ? 2 : 0, kinds_held[i]);
      hold_answer(p);
      list.push_back(p);
    end
    foreach (list[i])
      partners[i % 2 ? 2 : 0].add(list[i]);
    foreach (list[i])
      wait_at_quadrant(i % 2 ? 2 : 0, list[i], 2000, "request to be held over an lclk reset");
    reset_link_alone(60);
    foreach (list[i])
      never_answer(i % 2 ? 2 : 0, list[i]);
    for (int i = 0; i < 4; i++) begin
      fresh.push_back(local_request(0, i % 2 ? 6'h0B : 6'h33));
      partners[0].add(fresh[i]);
    end
    lclk_cycles(300);
    note($sformatf("%s new request of link 0 reached a quadrant while the old responses were held",
                   at_quadrant(0, fresh[0]) ? "a" : "no"));
    foreach (list[i])
      free_answer(list[i]);
    foreach (fresh[i])
      wait_answered(0, fresh[i], 2000, "request after an lclk reset");
    recovered("an lclk reset with tag slots held");

    // A 9-flit response stopped after four flits, with a read and a write
    // held behind it, when crst_n falls alone
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    list.delete();
    p = local_request(1, 6'h37, 2);
    quads[2].stall_for[p.adrs()] = 4;
    list.push_back(p);
    for (int i = 0; i < 2; i++) begin
      list.push_back(local_request(1, i ? 6'h0B : 6'h33, 3));
      hold_answer(list[i + 1]);
    end
    send_all(1, list);
    for (int waited = 0; waited < 2000 && !quads[2].stall_reached; waited++)
      @(posedge lclk);
    if (!quads[2].stall_reached)
      error("the 9-flit response did not reach its stall");
    lclk_cycles(20);
    reset_core_alone(40);
    foreach (list[i]) begin
      never_answer(1, list[i]);
      free_answer(list[i]);
    end
    lclk_cycles(100);
    set_mix(only("mixed"));
    traffic(scaled(40));
    recovered("a cclk reset with a response half written");
  endtask

  // ==========================================================================
  // Re-initialization over long channels
  // ==========================================================================
  // 71 cycles each way and the ends' own turnaround give a round trip of 150
  // cycles, over twice the INIT repeat period
  localparam int LONG_CHANNEL = 71;

  int exchange_start [LINKS][4];

  task automatic long_channels();
    for (int link = 0; link < LINKS; link++) begin
      partners[link].delay_to_block = LONG_CHANNEL;
      partners[link].delay_from_block = LONG_CHANNEL;
      partners[link].marked_answers = 1;
    end
  endtask

  function automatic void mark_exchange();
    for (int link = 0; link < LINKS; link++)
      exchange_start[link] = '{partners[link].block_requests, partners[link].block_answers,
                               partners[link].requests_sent, partners[link].answers_sent};
  endfunction

  // Each end repeats its request every 64 cycles until the answer is back,
  // and answers each request once, so neither count can pass one round
  // trip's repeats and one more
  task automatic check_exchange(string what);
    int limit;
    int counts [4];
    for (int link = 0; link < LINKS; link++) begin
      limit = (2 * LONG_CHANNEL + 8) / 64 + 2;
      counts = '{partners[link].block_requests - exchange_start[link][0],
                 partners[link].block_answers - exchange_start[link][1],
                 partners[link].requests_sent - exchange_start[link][2],
                 partners[link].answers_sent - exchange_start[link][3]};
      note($sformatf("%s, link %0d: block %0d requests and %0d answers, partner %0d and %0d, round trip %0d cycles",
                     what, link, counts[0], counts[1], counts[2], counts[3], partners[link].round_trip));
      if (counts[0] > limit || counts[1] > limit || counts[2] > limit || counts[3] > limit)
        error($sformatf("%s: the INIT exchange on link %0d did not end, %0d and %0d INITs from the block",
                        what, link, counts[0], counts[1]));
      if (!partners[link].initialized || partners[link].holding)
        error($sformatf("%s: link %0d is not up: %s", what, link, partners[link].state()));
    end
  endtask

  // Waits for the link to come up and then for a whole round trip more, in
  // which a looping exchange would show
  task automatic settle_exchange(string what);
    wait_links_up();
    lclk_cycles(4 * LONG_CHANNEL + 200);
    check_exchange(what);
    mark_exchange();
  endtask

  // The far end restarts between its own packets
  task automatic partner_restart_alone(int link);
    while (partners[link].outgoing_index < partners[link].outgoing.size() || partners[link].drop_left > 0)
      @(posedge lclk);
    partners[link].restart();
  endtask

  task automatic run_reinit_long();
    mix_t mix;
    bit   traffic_done = 0;
    unique_addresses = 1;
    check_exchange("the first exchange");
    mark_exchange();
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(90, 5, 4, 60);
    set_partners(1000, 5);
    mix = only("mixed");
    mix.pass_request = 2;
    set_mix(mix);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    fork
      begin
        traffic(scaled(400));
        traffic_done = 1;
      end
      begin
        lclk_cycles(700);
        reset_link_alone(3 * LONG_CHANNEL);
        settle_exchange("after the lclk reset");

        lclk_cycles(500);
        if (traffic_done)
          error("the traffic ended before the far ends restarted");
        tolerate_link_faults(1);
        fork
          partner_restart_alone(0);
          partner_restart_alone(1);
          partner_restart_alone(2);
          partner_restart_alone(3);
        join
        settle_exchange("after the far ends restarted");
        tolerate_link_faults(0);
        for (int link = 0; link < LINKS; link++)
          partners[link].expect_clean = 0;
      end
    join
    for (int link = 0; link < LINKS; link++)
      if (partners[link].round_trip < 150)
        error($sformatf("link %0d: round trip of %0d cycles, expected 150 or more", link, partners[link].round_trip));
    drain();
    check_idle_status();
  endtask

  // ==========================================================================
  // Replay after a corrupted link control packet
  // ==========================================================================
  // Partner 1 takes the block's PRET as corrupted and holds its retry
  // request back for RETRY_HOLD cycles, while link 1 is otherwise quiet.
  // It then sends a 16-byte write, one cycle later in each trial over 16
  // cycles and three rounds, whose one-flit response comes back after a
  // fixed quadrant latency. In some trials the response leaves just ahead
  // of the CLEAR_ERROR and is the whole replay.
  localparam int RETRY_HOLD = 60;

  task automatic run_retry_control();
    int trials = 48;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 6, 6);
    set_partners(1000, 0);
    set_mix(only("none"));
    partners[1].expect_clean = 0;
    for (int trial = 0; trial < trials && !stop_requested; trial++) begin

      // A request passed on to link 2 gets no response on link 1, so the
      // block acknowledges it with a PRET
      partners[1].corrupt_control_in = 1;
      partners[1].retry_delay = RETRY_HOLD;
      partners[1].add(pass_request(1, 3'd6));
      for (int waited = 0; waited < 400 && partners[1].corrupt_control_in; waited++)
        @(posedge lclk);
      if (partners[1].corrupt_control_in) begin
        error("no PRET or TRET from the block on link 1 to corrupt");
        partners[1].corrupt_control_in = 0;
      end

      lclk_cycles(24 + trial % 16);
      partners[1].add_first(local_request(1, 6'h08));
      partners[1].send_now = 1;
      lclk_cycles(300);
      if (partners[1].replay_watch) begin
        error($sformatf("the block's replay on link 1 from FRP %02h never reached FRP %02h",
                        8'(partners[1].replay_from + 1), partners[1].replay_last));
        partners[1].replay_watch = 0;
      end
    end
    drain();
    check_idle_status();
    note($sformatf("link 1: %0d of %0d replays began right behind a one-flit packet",
                   partners[1].replays_after_one_flit, trials));
    if (partners[1].replays_after_one_flit == 0)
      error("no CLEAR_ERROR on link 1 left right behind a one-flit data packet");
  endtask

  // ==========================================================================
  // Configuration through a reset of one fast domain
  // ==========================================================================
  // Cube 5, upstream on link 2 and no host links. The reset values would take
  // the requests for cube 0 as local, send those for cube 5 to link 0 and
  // return responses by their SLID, and would put cube 0 in the local
  // responses' CUB.
  localparam bit [2:0] KEPT_CUBE = 3'd5;

  int inits_before [LINKS];

  // After an lclk reset, until the link has been initialized again
  task automatic wait_link_ready(int link);
    for (int waited = 0; waited < 1000; waited++) begin
      if (partners[link].inits != inits_before[link] && partners[link].initialized && !partners[link].holding)
        return;
      @(posedge lclk);
    end
    error($sformatf("kept_routing: link %0d did not come up again: %s", link, partners[link].state()));
  endtask

  // Directed packets into a block whose domain has just left reset, with no
  // register access since: local reads and pass requests for cube 0 from
  // link 1, and responses of another cube from link 0
  task automatic send_after_reset(string what);
    int    passed_link3;
    int    passed_link2;
    int    answered_link1;
    packet p;
    packet reads[$];
    passed_link3 = sb.pass_packets[3];
    passed_link2 = sb.pass_packets[2];
    answered_link1 = sb.local_responses[1];
    wait_link_ready(1);
    for (int i = 0; i < 2; i++) begin
      p = local_request(1, 6'h30);
      reads.push_back(p);
      partners[1].add(p);
    end

    // A packet for a link that is not yet up would be dropped
    for (int link = 0; link < LINKS; link++)
      wait_link_ready(link);
    for (int i = 0; i < 3; i++)
      partners[1].add(pass_request(1, 3'd0));
    for (int i = 0; i < 2; i++) begin
      p = pass_response(0);
      p.set_slid(2'd1);
      partners[0].add(p);
    end
    foreach (reads[i])
      wait_answered(1, reads[i], 1000, $sformatf("kept_routing after %s", what));
    drain();
    note($sformatf("after %s: %0d pass requests at link 3, %0d responses at link 2, %0d local responses at link 1",
                   what, sb.pass_packets[3] - passed_link3, sb.pass_packets[2] - passed_link2,
                   sb.local_responses[1] - answered_link1));
    if (sb.pass_packets[3] - passed_link3 != 3 || sb.pass_packets[2] - passed_link2 != 2 ||
        sb.local_responses[1] - answered_link1 != 2)
      error($sformatf("kept_routing: after %s the block routed as if unconfigured, %0d of 3 requests for cube 0 at link 3, %0d of 2 responses at upstream link 2, %0d of 2 responses of cube %0d at link 1",
                      what, sb.pass_packets[3] - passed_link3, sb.pass_packets[2] - passed_link2,
                      sb.local_responses[1] - answered_link1, KEPT_CUBE));
  endtask

  task automatic run_config_kept();
    mix_t mix;
    unique_addresses = 1;
    configure(KEPT_CUBE, 2'd2, 4'b0000, routes(3, 1, 3, 1, 3, 3, 3, 1));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    mix = only("mixed");
    mix.pass_request = 3;
    set_mix(mix);
    mixes[0].pass_response = 3;
    traffic(scaled(60));
    drain();
    set_mix(only("none"));

    // cclk reset alone, packets from the first cycles that take data
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    // The links stay up through a cclk reset
    for (int link = 0; link < LINKS; link++)
      inits_before[link] = partners[link].inits - 1;
    reset_core_alone(40);
    repeat (10) @(posedge cclk);
    send_after_reset("crst_n alone");

    // lclk reset alone, packets queued to leave as soon as the links are up
    fork
      reset_link_alone(60);
      begin
        wait (lrst_n == 1'b0);
        for (int link = 0; link < LINKS; link++)
          inits_before[link] = partners[link].inits;
        wait (lrst_n == 1'b1);
        send_after_reset("lrst_n alone");
      end
    join

    set_mix(mix);
    traffic(scaled(40));
    drain();
    check_idle_status();
    u_reg_host.expect_value(REG_CONFIG, {20'h0, 4'b0000, 2'b00, 2'd2, 1'b0, KEPT_CUBE});
    u_reg_host.expect_value(REG_ROUTE, {16'h0, routes(3, 1, 3, 1, 3, 3, 3, 1)});
  endtask

  // ==========================================================================
  // Error bit of a reused tag slot
  // ==========================================================================
  // A request answered with ERR_RS, then TAGS - 1 16-byte reads, so that the
  // next request of link 1 takes the same slot. Its own response is good and
  // must leave as RD_RS or WR_RS.
  task automatic run_error_reuse();
    bit [5:0] kinds [4] = '{6'h33, 6'h30, 6'h0B, 6'h37};
    packet    failed;
    packet    later;
    packet    list[$];
    packet    seen;
    int       errors;
    int       answered;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 30);
    set_partners(1000, 0);
    set_mix(only("none"));
    foreach (kinds[i]) begin
      failed = local_request(1, kinds[i]);
      answer_error(failed);
      later = local_request(1, kinds[(i + 1) % 4]);
      list.delete();
      list.push_back(failed);
      for (int k = 0; k < TAGS - 1; k++)
        list.push_back(local_request(1, 6'h30));
      list.push_back(later);
      errors = sb.error_responses[1];
      answered = sb.local_responses[1];
      sb.kept_local[1].delete();
      sb.keep_local = 1;
      send_all(1, list);
      wait_answered(1, later, 4000, "error_reuse");
      drain();
      sb.keep_local = 0;

      // Same slot, read back from the TAG that the quadrant took
      if (!quads[failed.quad()].tag_for.exists(failed.adrs()) || !quads[later.quad()].tag_for.exists(later.adrs()))
        error("error_reuse: a request of the pair never reached its quadrant");
      else if (quads[failed.quad()].tag_for[failed.adrs()][6:0] != quads[later.quad()].tag_for[later.adrs()][6:0])
        error($sformatf("error_reuse: the pair took slots %0d and %0d, not one slot",
                        quads[failed.quad()].tag_for[failed.adrs()][6:0], quads[later.quad()].tag_for[later.adrs()][6:0]));

      // Judged at link 1
      seen = null;
      foreach (sb.kept_local[1][k])
        if (sb.kept_local[1][k].tag() == later.tag())
          seen = sb.kept_local[1][k];
      if (seen == null)
        error($sformatf("error_reuse: no response with TAG %0d left link 1", later.tag()));
      else begin
        note($sformatf("slot %0d: %s answered ERR_RS, then %s left as %s", quads[later.quad()].tag_for[later.adrs()][6:0],
                       failed.describe(), later.describe(), seen.describe()));
        if (seen.cmd() != response_command(later.cmd()))
          error($sformatf("error_reuse: %s left link 1 as %s after an ERR_RS in its slot", later.describe(),
                          seen.describe()));
      end
      if (sb.error_responses[1] - errors != 1 || sb.local_responses[1] - answered != TAGS + 1)
        error($sformatf("error_reuse: link 1 returned %0d ERR_RS in %0d responses, expected 1 in %0d",
                        sb.error_responses[1] - errors, sb.local_responses[1] - answered, TAGS + 1));
    end
    check_idle_status();
  endtask

  // ==========================================================================
  // Core reset with a write at the head of release
  // ==========================================================================
  // A 64-byte write to quadrant 0 is held at the quadrant, and reads of the
  // other quadrants behind it have all been answered into the block, so the
  // write is the oldest response owed on its link. crst_n then falls alone.
  task automatic run_core_write_head();
    packet     held;
    packet     p;
    packet     list[$];
    packet     fresh[$];
    int        moved [QUADS];
    int        owed [QUADS];
    int        released;
    int        survived;
    bit [31:0] value;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 12);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link += 2) begin
      list.delete();
      held = local_request(link, 6'h0B, 0);
      hold_answer(held);
      list.push_back(held);
      owed = '{default: 0};
      for (int quad = 1; quad < QUADS; quad++) begin
        list.push_back(local_request(link, 6'h33, quad));
        list.push_back(local_request(link, 6'h30, quad));
        owed[quad] = 2;
      end
      for (int quad = 0; quad < QUADS; quad++)
        moved[quad] = quads[quad].responses;
      released = sb.local_responses[link];
      send_all(link, list);
      wait_at_quadrant(link, held, 2000, "core_write_head");
      for (int waited = 0; waited < 2000; waited++) begin
        bit done = 1;
        for (int quad = 1; quad < QUADS; quad++)
          if (quads[quad].responses - moved[quad] < owed[quad])
            done = 0;
        if (done)
          break;
        @(posedge lclk);
      end
      for (int quad = 1; quad < QUADS; quad++)
        if (quads[quad].responses - moved[quad] != owed[quad])
          error($sformatf("core_write_head: quadrant %0d passed %0d of %0d responses into the block", quad,
                          quads[quad].responses - moved[quad], owed[quad]));
      lclk_cycles(60);
      if (sb.local_responses[link] != released)
        error($sformatf("core_write_head: link %0d released a response ahead of the held write", link));
      u_reg_host.read(REG_CORE_STATUS, value);
      note($sformatf("link %0d: write held at the head, CORE_STATUS %08h", link, value));
      if (value[8*link +: 8] != 8'(list.size()))
        error($sformatf("core_write_head: CORE_STATUS shows %0d tags in use on link %0d, expected %0d",
                        value[8*link +: 8], link, list.size()));

      // Each old request answered once or not at all, and exactly
      for (int other = 0; other < LINKS; other++)
        partners[other].expect_clean = 0;
      reset_core_alone(40);
      foreach (list[i])
        free_answer(list[i]);
      drain();
      survived = sb.local_responses[link] - released;
      note($sformatf("link %0d: %0d of %0d responses owed at the cclk reset left afterwards", link, survived,
                     list.size()));
      if (partners[link].tokens != BUFFER_FLITS)
        error($sformatf("core_write_head: link %0d partner holds %0d tokens after the cclk reset, expected %0d",
                        link, partners[link].tokens, BUFFER_FLITS));
      u_reg_host.read(REG_CORE_STATUS, value);
      if (value != 32'h0)
        error($sformatf("core_write_head: CORE_STATUS reads %08h after the cclk reset and the drain", value));
      check_idle_status();

      // New requests to every quadrant, the held write's among them
      fresh.delete();
      fresh.push_back(local_request(link, 6'h0B, 0));
      for (int quad = 0; quad < QUADS; quad++)
        fresh.push_back(local_request(link, 6'h33, quad));
      released = sb.local_responses[link];
      send_all(link, fresh);
      foreach (fresh[i])
        wait_answered(link, fresh[i], 2000, "core_write_head after the cclk reset");
      drain();
      if (sb.local_responses[link] - released != fresh.size())
        error($sformatf("core_write_head: link %0d returned %0d of %0d responses after the cclk reset", link,
                        sb.local_responses[link] - released, fresh.size()));
      check_idle_status();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Open expectations and model queues, after a failure
  task automatic dump_state();
    bit [31:0] value;
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d local responses open, requests open at quadrants %0d %0d %0d %0d, passing to links %0d %0d %0d %0d",
                     link, model.local_rsp[link].size(), model.quad_req[link][0].size(),
                     model.quad_req[link][1].size(), model.quad_req[link][2].size(), model.quad_req[link][3].size(),
                     model.pass[link][0].size(), model.pass[link][1].size(), model.pass[link][2].size(),
                     model.pass[link][3].size()));
      note($sformatf("link %0d partner state: %s", link, partners[link].state()));
    end
    for (int quad = 0; quad < QUADS; quad++)
      note($sformatf("quadrant %0d: %0d pending, queues %0d %0d %0d %0d, offer %0d to link %0d at flit %0d, qd_rsp_ready %b",
                     quad, quads[quad].pending.size(), quads[quad].queue[0].size(),
                     quads[quad].queue[1].size(), quads[quad].queue[2].size(), quads[quad].queue[3].size(),
                     quads[quad].offer_valid, quads[quad].offer_link, quads[quad].offer_index,
                     quads[quad].ready_seen));
    fork
      begin
        for (int link = 0; link < LINKS; link++) begin
          u_reg_host.read(link_status(link), value);
          note($sformatf("LINK_STATUS(%0d) %08h", link, value));
        end
        u_reg_host.read(REG_CORE_STATUS, value);
        note($sformatf("CORE_STATUS %08h", value));
      end
      #2000;
    join_any
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (error_count > 0)
      dump_state();
    if (!stop_requested)
      sb.final_check();
    sb.summary();
    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d partner: %0d flits seen, %0d response flits, %0d retries asked by the block, %0d by the partner, %0d tokens taken back, %0d packets closed",
                     link, partners[link].flits_seen, partners[link].rsp_flits, partners[link].retries_received,
                     partners[link].retry_requests_sent, partners[link].tokens_restored, partners[link].closed_packets));
      note($sformatf("link %0d INIT exchange: marked answers %0d, block sent %0d requests and %0d answers",
                     link, partners[link].marked_answers, partners[link].block_requests,
                     partners[link].block_answers));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin : main
    start_models();
    note($sformatf("test %s, lclk %0.4f ns", test_name, lclk_period));
    if (test_name == "cube_error")
      partners[3].absent = 1;
    if (test_name == "reinit_long")
      long_channels();
    for (int link = 0; link < LINKS; link++)
      model.links_up[link] = !partners[link].absent;
    apply_reset();
    wait_links_up();
    case (test_name)
      "workload":            run_workload();
      "read16":              run_read16();
      "write64":             run_write64();
      "crc_errors":          run_crc_errors();
      "token_withhold":      run_token_withhold();
      "valid_drop":          run_valid_drop();
      "reset_link":          run_reset_link();
      "reset_core":          run_reset_core();
      "reset_reg":           run_reset_reg();
      "tag_wrap":            run_tag_wrap();
      "passthrough":         run_passthrough();
      "registers":           run_registers();
      "link_tokens":         run_link_tokens();
      "retry_loss":          run_retry_loss();
      "cube_error":          run_cube_error();
      "stale_response":      run_stale_response();
      "cut_packets":         run_cut_packets();
      "scan_modes":          run_scan_modes();
      "model_link":          run_model_link();
      "model_init_repeat":   run_model_init("repeat");
      "model_init_lost":     run_model_init("lost");
      "model_init_hold":     run_model_init("hold");
      "model_init_negative": run_model_init("negative");
      "response_fields":     run_response_fields();
      "response_order":      run_response_order();
      "reinit_long":         run_reinit_long();
      "retry_control":       run_retry_control();
      "config_kept":         run_config_kept();
      "error_reuse":         run_error_reuse();
      "core_write_head":     run_core_write_head();
      default:               error($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog and error limit
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 40.0;
    fork
      #(limit_us * 1000.0);
      wait (stop_requested);
    join_any
    if (!stop_requested)
      error($sformatf("watchdog: %0.1f us passed", limit_us));
    finish_run();
  end

endmodule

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

    // Request and answer are each taken at the last flit of their group, so
    // a taken request brings the answer back 16 cycles later than single
    // flits did
    lclk_cycles(300);
    note($sformatf("INIT at lclk edge %0d after lrst_n rose, last INIT %0d cycles after the release", edge_number,
                   partners[0].init_cycle - release_cycle));
    taken = partners[0].init_cycle - release_cycle <= 40 + 2 * (GROUP_FLITS - 1);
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
    cut_local_write(mix);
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

    // Reset values again after shift and a full reset
    sb.final_check();
    enter_shift();
    leave_test_mode();
    u_reg_host.expect_value(REG_ID, ID_VALUE);
    u_reg_host.expect_value(REG_CONFIG, CONFIG_RESET);
    u_reg_host.expect_value(REG_ROUTE, 32'h0);
    u_reg_host.expect_value(REG_RX_TIMEOUT, 32'd32);
    u_reg_host.expect_value(REG_CORE_STATUS, 32'h0);
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(80, 5, 4, 112);
    set_partners(1000, 5);
    set_mix(only("mixed"));
    traffic(scaled(40));
    drain();
    check_idle_status();
  endtask

  // --------------------------------------------------------------------------
  // Ports of links without a partner carry INIT groups alone
  // --------------------------------------------------------------------------
  int    absent_run [LINKS] = '{default: 0};
  flit_t absent_flit [LINKS];

  always @(posedge lclk) begin
    logic [127:0] flits [LINKS];
    logic         valids [LINKS];
    packet        p;
    flits = '{lnk0_tx_flit, lnk1_tx_flit, lnk2_tx_flit, lnk3_tx_flit};
    valids = '{lnk0_tx_valid, lnk1_tx_valid, lnk2_tx_valid, lnk3_tx_valid};
    for (int link = 0; link < LINKS; link++) begin
      if (partners[link] == null || !partners[link].absent || !lrst_n) begin
        absent_run[link] = 0;
        continue;
      end
      if (valids[link] === 1'b1) begin
        p = new();
        p.flit.push_back(flits[link]);
        if (p.cmd() != INIT || p.lng() != 1 || p.check_crc() != CRC_GOOD)
          error($sformatf("link %0d has no partner and sent %s", link, p.describe()));
        else if (absent_run[link] % GROUP_FLITS != 0 && flits[link] != absent_flit[link])
          error($sformatf("link %0d has no partner and changed its INIT inside a group at flit %0d", link,
                          absent_run[link] % GROUP_FLITS));
        absent_flit[link] = flits[link];
        absent_run[link]++;
      end
      else begin
        if (absent_run[link] % GROUP_FLITS != 0)
          error($sformatf("link %0d has no partner and sent %0d INIT flits in a row, not groups of %0d", link,
                          absent_run[link], GROUP_FLITS));
        absent_run[link] = 0;
      end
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
  // The cut write at quadrant 2: every flit that the quadrant takes from its
  // header to the poisoned tail, the filler flits among them (from the first
  // zero flit to the tail), and cycles between fillers in which the quadrant
  // was ready. Only the cut write goes to quadrant 2 while this is watched.
  bit cut_watch = 0;
  bit cut_ended = 0;
  int cut_flits = 0;
  bit filler_open = 0;
  int filler_flits = 0;
  int filler_gaps = 0;

  always @(posedge cclk) begin
    if (cut_watch && !cut_ended) begin
      if (qd2_req_valid && qd2_req_ready) begin
        cut_flits++;
        if (qd2_req_flit == {32'hFFFF_FFFF, 96'h0} && (filler_open || cut_flits > 1)) begin
          filler_open = 0;
          filler_flits++;
          cut_ended = 1;
        end
        else if (qd2_req_flit == '0) begin
          filler_open = 1;
          filler_flits++;
        end
      end
      else if (filler_open && qd2_req_ready)
        filler_gaps++;
    end
  end

  // A 9-flit local write cut on its way into quadrant 2 by lrst_n alone,
  // then more requests to the same quadrant
  task automatic cut_local_write(mix_t mix);
    packet target;
    int    earlier;

    cut_flits = 0;
    cut_ended = 0;
    filler_open = 0;
    filler_flits = 0;
    filler_gaps = 0;
    set_mix(only("none"));
    quads[2].ready_percent = 4;
    target = local_request(0, 6'h0F, 2);
    earlier = sb.poisoned_requests;
    partners[0].add(target);
    cut_watch = 1;
    begin
      int waited = 0;
      while ((quads[2].req_flits.size() < 2 || quads[2].req_flits[0][9:6] != 4'd9) && waited < 4000) begin
        @(posedge cclk);
        waited++;
      end
      if (quads[2].req_flits.size() < 2)
        error("the write did not start into quadrant 2");
    end

    // The rest of the write is still in the block when the reset cuts it.
    // The quadrant may take one more flit in the cycle after ready_percent
    // falls, and the block holds up to four more between its request buffer
    // and the port, so at least two of the nine flits are left to fill: a
    // zero flit and the poisoned tail.
    quads[2].ready_percent = 0;
    fork
      reset_link_alone(40);
      begin
        wait (lrst_n == 1'b0);
        repeat (20) @(posedge cclk);
        quads[2].ready_percent = 100;
      end
    join
    cut_watch = 0;
    note($sformatf("quadrant 2 took %0d flits of the cut write, %0d of them filler flits with %0d idle cycles between them",
                   cut_flits, filler_flits, filler_gaps));
    if (!cut_ended)
      error("the cut write did not end with a poisoned tail at quadrant 2");
    else if (cut_flits != 9)
      error($sformatf("the cut write ended with its poisoned tail as flit %0d of 9 at quadrant 2", cut_flits));
    if (filler_flits < 2)
      error($sformatf("the cut write ended with %0d filler flits at quadrant 2, where a zero flit and the poisoned tail were due", filler_flits));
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

  localparam int CUT_WAIT = 120;

  bit [63:0] cut_header;
  bit        cut_header_seen;

  always @(posedge lclk)
    if (lnk1_tx_valid === 1'b1 && lnk1_tx_flit[63:0] == cut_header)
      cut_header_seen = 1;

  task automatic run_cut_packets();
    packet   target;
    mix_t    mix;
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
        cut_header = target.flit[0][63:0];
        cut_header_seen = 0;
        partners[0].add_first(target);
        while (partners[0].drop_left == 0)
          @(posedge lclk);

        // Packets ahead of the write in link 0's request buffer can hold it
        // back, so the reset waits for its header to leave link 1, within
        // the partner's 200 idle cycles
        for (int waited = 0; waited < CUT_WAIT && !cut_header_seen; waited++)
          @(posedge lclk);
        if (!cut_header_seen)
          error($sformatf("the pass-through write had not left link 1 %0d cycles after its partner stopped inside it",
                          CUT_WAIT));
        lclk_cycles(10);
        reset_core_alone(40);
        lclk_cycles(400);
        if (partners[1].poisoned_received == poisoned)
          error("the pass-through packet cut by the cclk reset did not end poisoned on link 1");
      end
    join
    recovered("a pass-through packet cut by a cclk reset");

    cut_local_write(mix);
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

  // Shift entered from func mode with held responses on offer, so that
  // link and quadrant outputs move in shift
  task automatic enter_shift();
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
  endtask

  // Back to func mode through a full reset, with new models
  task automatic leave_test_mode();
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
  endtask

  task automatic run_scan_modes();
    enter_shift();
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

    leave_test_mode();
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
  // 71 cycles each way, the ends' own turnaround and the later eight flits
  // of each INIT group give a round trip of about 166 cycles, over twice the
  // INIT repeat period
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
      limit = (2 * LONG_CHANNEL + 8 + 2 * (GROUP_FLITS - 1)) / 64 + 2;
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
  // It then sends a 16-byte write, one cycle later in each trial over
  // RETRY_SPAN cycles and three rounds, whose one-flit response comes back
  // after a fixed quadrant latency. In some trials the response leaves just
  // ahead of the CLEAR_ERROR and is the whole replay. The span covers 16
  // cycles and the eight by which the later flits of the retry request's
  // group can delay the CLEAR_ERROR.
  localparam int RETRY_HOLD = 60;
  localparam int RETRY_SPAN = 16 + GROUP_FLITS - 1;

  task automatic run_retry_control();
    int trials = 3 * RETRY_SPAN;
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

      lclk_cycles(24 + trial % RETRY_SPAN);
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
  // Link kept up through a re-initialization
  // ==========================================================================
  // Partner 2 sends a retry request 40 behind the block's acknowledged
  // pointer and then nothing for STALE_SILENCE cycles, so the block sends
  // INIT requests on link 2 for that long. Link 3 sends four reads for
  // cube 2 meanwhile, which must wait for the exchange and then leave.
  localparam int STALE_LINK    = 2;
  localparam int STALE_SILENCE = 1500;

  task automatic stale_status(string when);
    bit [31:0] value;
    u_reg_host.read(link_status(STALE_LINK), value);
    note($sformatf("LINK_STATUS(%0d) %08h %s", STALE_LINK, value, when));
    if (!value[17])
      error($sformatf("reinit_kept_up: LINK_STATUS(%0d) reads %08h %s, bit 17 clear", STALE_LINK, value, when));
  endtask

  task automatic run_reinit_kept_up();
    packet reads[$];
    packet p;
    int    source;
    int    block_inits;
    int    passed;
    int    waited;
    source = (STALE_LINK + 1) % LINKS;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("mixed"));
    traffic(scaled(40));
    drain();
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    // Stale retry request, then silence
    block_inits = partners[STALE_LINK].block_inits;
    partners[STALE_LINK].stale_offset = 8'd216;
    partners[STALE_LINK].stale_silence = STALE_SILENCE;
    partners[STALE_LINK].stale_retry = 1;
    for (waited = 0; waited < 400 && partners[STALE_LINK].block_inits == block_inits; waited++)
      @(posedge lclk);
    if (partners[STALE_LINK].block_inits == block_inits) begin
      error($sformatf("reinit_kept_up: no INIT from the block on link %0d after a retry request outside its window",
                      STALE_LINK));
      return;
    end

    // Status and reads while the block sends INIT requests
    stale_status("while the block sends INIT requests");
    passed = sb.pass_packets[STALE_LINK];
    for (int i = 0; i < 4; i++) begin
      p = make_packet(6'h30, 1, tag_next[source]++, 2'(source), 3'(STALE_LINK), {$urandom, 2'($urandom)});
      reads.push_back(p);
      partners[source].add(p);
    end
    lclk_cycles(400);
    stale_status("400 cycles after the reads arrived");
    if (partners[STALE_LINK].silent_left == 0)
      error("reinit_kept_up: the partner's silence ended before the second status read");

    // Partner returns and answers
    while (partners[STALE_LINK].silent_left > 0)
      @(posedge lclk);
    for (waited = 0; waited < 1000 && sb.pass_packets[STALE_LINK] - passed < 4; waited++)
      @(posedge lclk);
    note($sformatf("%0d of the four reads for cube %0d left link %0d in %0d cycles after the partner returned",
                   sb.pass_packets[STALE_LINK] - passed, STALE_LINK, STALE_LINK, waited));
    if (sb.pass_packets[STALE_LINK] - passed != 4)
      error($sformatf("reinit_kept_up: %0d of four reads for cube %0d left link %0d after the exchange",
                      sb.pass_packets[STALE_LINK] - passed, STALE_LINK, STALE_LINK));
    stale_status("after the exchange");
    set_mix(only("mixed"));
    traffic(scaled(40));
    recovered("a retry request outside the window");
  endtask

  // ==========================================================================
  // Routing by one configuration copy
  // ==========================================================================
  // Cube 1. Link 3 sends one-flit WR_RS with SLID 1 and CUB 6 while CONFIG
  // swaps between 0x101 (host link 0, responses by SLID to link 1) and
  // 0x021 (no host link, upstream link 2).
  localparam bit [31:0] CONFIG_HOSTED   = 32'h0000_0101;
  localparam bit [31:0] CONFIG_UPSTREAM = 32'h0000_0021;

  // Every watched packet resolved, or the limit reached
  task automatic wait_watched(int limit);
    bit open;
    for (int waited = 0; waited < limit; waited++) begin
      open = 0;
      foreach (sb.watch_link[tag])
        if (sb.watch_link[tag] < 0)
          open = 1;
      if (!open)
        return;
      @(posedge lclk);
    end
  endtask

  task automatic run_config_switch();
    packet p;
    bit    stop;
    int    sent;
    int    on_link [LINKS + 1];
    configure(3'd1, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));

    // Response stream and CONFIG writes
    fork
      begin
        for (sent = 0; sent < 480 && !stop; sent++) begin
          p = make_packet(WR_RS, 1, 9'(sent), 2'd1, 3'd6, '0);
          sb.watch(p);
          while (partners[3].queue.size() >= 2)
            @(posedge lclk);
          partners[3].add(p);
          lclk_cycles(4);
        end
      end
      begin
        for (int write = 0; write < 12; write++) begin
          lclk_cycles(150 + $urandom % 150);
          u_reg_host.write(REG_CONFIG, (write % 2) ? CONFIG_HOSTED : CONFIG_UPSTREAM);
        end
        u_reg_host.write(REG_CONFIG, CONFIG_HOSTED);
        stop = 1;
      end
    join
    wait_watched(2000);

    on_link = '{default: 0};
    foreach (sb.watch_link[tag]) begin
      on_link[sb.watch_link[tag] < 0 ? LINKS : sb.watch_link[tag]]++;
      if (sb.watch_link[tag] < 0)
        error($sformatf("config_switch: WR_RS with TAG %03h never left the block", tag));
      else if (sb.watch_link[tag] != 1 && sb.watch_link[tag] != 2)
        error($sformatf("config_switch: WR_RS with TAG %03h left on link %0d, expected link 1 or 2", tag,
                        sb.watch_link[tag]));
    end
    note($sformatf("config_switch: %0d responses, on links 0 to 3: %0d %0d %0d %0d, lost %0d", sent,
                   on_link[0], on_link[1], on_link[2], on_link[3], on_link[LINKS]));
    if (on_link[1] == 0 || on_link[2] == 0)
      error("config_switch: the responses did not follow both configurations");
    sb.unwatch();
    u_reg_host.expect_value(REG_CONFIG, CONFIG_HOSTED);
    drain();
    check_idle_status();
  endtask

  // Cube 7 with ROUTE sending cube 7 to link 1 and no host link, then
  // rrst_n, which returns cube 0 and ROUTE 0. A request for cube 7 from
  // link 1 is local under the first and passes to link 0 under the second.
  // Each round sends a burst of one-flit requests with no defined command
  // (one-flit ERR_RS answers) across the fall of rrst_n, where the copies
  // change.
  localparam int RESET_ROUNDS = 12;
  localparam int RESET_BURST  = 40;

  task automatic run_config_reset_route();
    packet     p;
    packet     requests[$];
    int        local_count;
    int        passed_count;
    bit [15:0] route;
    unique_addresses = 1;
    route = routes(0, 0, 0, 0, 0, 0, 0, 1);
    configure(3'd7, 2'd0, 4'b0000, route);
    set_quads(100, 0, 4, 12);
    set_partners(1000, 0);
    set_mix(only("none"));

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      for (int i = 0; i < RESET_BURST; i++) begin
        p = local_request(1, 6'h20);
        sb.watch(p);
        requests.push_back(p);
        partners[1].add(p);
      end
      lclk_cycles(4 + $urandom % 8);
      @(negedge rclk);
      rrst_n = 1'b0;
      repeat (4) @(posedge rclk);
      @(negedge rclk);
      rrst_n = 1'b1;
      lclk_cycles(100);

      // Cube ID first, so that no write between leaves cube 7 routed back
      u_reg_host.write(REG_CONFIG, {20'h0, 4'b0000, 2'b00, 2'd0, 1'b0, 3'd7});
      u_reg_host.write(REG_ROUTE, {16'h0, route});
      lclk_cycles(100);
    end
    wait_watched(3000);

    foreach (requests[i]) begin
      bit [8:0] tag;
      tag = requests[i].tag();
      if (sb.watch_quad[tag] >= 0 && sb.watch_link[tag] == 1)
        local_count++;
      else if (sb.watch_quad[tag] < 0 && sb.watch_link[tag] == 0)
        passed_count++;
      else
        error($sformatf("config_reset_route: request %s for cube 7 on link 1 was %s and left %s",
                        requests[i].describe(), sb.watch_quad[tag] >= 0 ? "at a quadrant" : "at no quadrant",
                        sb.watch_link[tag] >= 0 ? $sformatf("on link %0d", sb.watch_link[tag]) : "on no link"));
    end
    note($sformatf("config_reset_route: %0d requests, %0d answered as local, %0d passed to link 0", requests.size(),
                   local_count, passed_count));
    if (local_count == 0 || passed_count == 0)
      error("config_reset_route: the requests did not follow both configurations");
    sb.unwatch();
    drain();
    check_idle_status();
  endtask

  // ==========================================================================
  // Header LNG over the free entries
  // ==========================================================================
  // Link 1's buffer fills behind a held read side until its partner holds
  // a given number of tokens. A one-flit read then leaves with its LNG
  // raised and its CRC kept, and nothing follows it. The read side runs
  // again 150 cycles later.
  localparam int LNG_LINK   = 1;
  localparam int HELD_LINK  = 2;
  localparam bit [2:0] HELD_CUBE = 3'd6;

  function automatic packet held_read(bit pass);
    packet p;
    if (!pass)
      return local_request(LNG_LINK, 6'h33);
    p = make_packet(6'h33, 1, tag_next[LNG_LINK]++, 2'(LNG_LINK), HELD_CUBE, {$urandom, 2'($urandom)});
    return p;
  endfunction

  task automatic hold_read_side(bit pass, bit on);
    if (pass) begin
      partners[HELD_LINK].hold_tokens = on;
      partners[HELD_LINK].free_rate = on ? 0 : 1000;
    end
    else
      for (int quad = 0; quad < QUADS; quad++)
        quads[quad].ready_percent = on ? 0 : 100;
  endtask

  task automatic raised_header(int free, int lng, bit pass);
    int        stable;
    int        waited;
    int        retries;
    bit [31:0] value;
    string     what;
    string     kind;
    kind = pass ? "pass-through" : "local";
    what = $sformatf("a %s read with LNG %0d and %0d tokens held", kind, lng, free);
    hold_read_side(pass, 1);

    // Fill until the partner holds the tokens wanted
    stable = 0;
    for (waited = 0; waited < 10000 && stable < 200; waited++) begin
      if (partners[LNG_LINK].tokens > free && partners[LNG_LINK].queue.size() == 0) begin
        partners[LNG_LINK].add(held_read(pass));
        stable = 0;
      end
      else
        stable = (partners[LNG_LINK].tokens == free) ? stable + 1 : 0;
      @(posedge lclk);
    end
    if (partners[LNG_LINK].tokens != free) begin
      error($sformatf("lng_over_free: link %0d partner holds %0d tokens, wanted %0d", LNG_LINK,
                      partners[LNG_LINK].tokens, free));
      hold_read_side(pass, 0);
      return;
    end

    // Raised header with nothing behind it
    retries = partners[LNG_LINK].retries_received;
    partners[LNG_LINK].paused = 1;
    partners[LNG_LINK].raise_lng = lng;
    partners[LNG_LINK].add(held_read(pass));
    partners[LNG_LINK].send_now = 1;
    while (partners[LNG_LINK].raise_lng != 0)
      @(posedge lclk);
    lclk_cycles(150);
    hold_read_side(pass, 0);
    partners[LNG_LINK].paused = 0;

    for (waited = 0; waited < 3000 && partners[LNG_LINK].retries_received == retries; waited++)
      @(posedge lclk);
    if (partners[LNG_LINK].retries_received == retries) begin
      u_reg_host.read(link_status(LNG_LINK), value);
      error($sformatf("lng_over_free: no retry request on link %0d in 3000 cycles after %s, LINK_STATUS(%0d) %08h",
                      LNG_LINK, what, LNG_LINK, value));
      stop_requested = 1;
      return;
    end

    // Twenty packets behind it
    for (int i = 0; i < 20; i++)
      partners[LNG_LINK].add(i % 2 ? local_request(LNG_LINK, 6'h0B) : held_read(pass));
    drain();
    if (partners[LNG_LINK].retries_received - retries != 1)
      error($sformatf("lng_over_free: %0d retry requests on link %0d after %s, expected one",
                      partners[LNG_LINK].retries_received - retries, LNG_LINK, what));
    check_idle_status();
    note($sformatf("recovered from %s", what));
  endtask

  // The same toward the partner: it stops freeing its buffer, and the next
  // two-flit response of the block's that arrives with fewer than nine
  // entries free is taken with LNG 9
  task automatic raised_toward_partner();
    int     waited;
    int     long_headers;
    int     retries;
    packet  list[$];
    long_headers = partners[LNG_LINK].long_headers;
    retries = partners[LNG_LINK].retry_requests_sent;
    partners[LNG_LINK].hold_tokens = 1;
    partners[LNG_LINK].free_rate = 0;
    partners[LNG_LINK].rx_long_header = 1;
    for (int i = 0; i < 40; i++)
      list.push_back(local_request(LNG_LINK, 6'h30));
    fork
      send_all(LNG_LINK, list);
      for (waited = 0; waited < 4000 && partners[LNG_LINK].long_headers == long_headers; waited++)
        @(posedge lclk);
    join
    if (partners[LNG_LINK].long_headers == long_headers)
      error($sformatf("lng_over_free: link %0d partner failed no header longer than its %0d free entries",
                      LNG_LINK, BUFFER_FLITS - partners[LNG_LINK].occupancy));
    partners[LNG_LINK].rx_long_header = 0;
    partners[LNG_LINK].hold_tokens = 0;
    partners[LNG_LINK].free_rate = 1000;
    drain();
    if (partners[LNG_LINK].retry_requests_sent - retries != 1)
      error($sformatf("lng_over_free: link %0d partner sent %0d retry requests for one long header, expected one",
                      LNG_LINK, partners[LNG_LINK].retry_requests_sent - retries));
    check_idle_status();
    note("recovered from a header of the block's taken with LNG 9 by the partner");
  endtask

  // A flit of the block's lost on the wire, so that the partner takes the
  // next packet's header inside the open packet. Where that header is a
  // one-flit response, the open packet fails there.
  task automatic inner_flit_toward_partner();
    int    failures;
    packet list[$];
    failures = partners[LNG_LINK].inner_failures;
    for (int attempt = 0; attempt < 20 && partners[LNG_LINK].inner_failures == failures; attempt++) begin
      list.delete();
      for (int i = 0; i < 16; i++)
        list.push_back(local_request(LNG_LINK, i % 2 ? 6'h08 : 6'h30));
      partners[LNG_LINK].rx_lose_flit = 1;
      send_all(LNG_LINK, list);
      drain();
    end
    note($sformatf("link %0d partner failed %0d open packets at an inner flit", LNG_LINK,
                   partners[LNG_LINK].inner_failures - failures));
    if (partners[LNG_LINK].inner_failures == failures)
      error($sformatf("lng_over_free: link %0d partner failed no open packet at a valid inner flit", LNG_LINK));
    partners[LNG_LINK].rx_lose_flit = -1;
    check_idle_status();
  endtask

  task automatic run_lng_over_free();
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, HELD_LINK, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    partners[LNG_LINK].expect_clean = 0;
    raised_header(1, 6, 0);
    raised_header(3, 6, 0);
    raised_header(2, 9, 0);
    raised_header(3, 6, 1);
    raised_toward_partner();
    inner_flit_toward_partner();
  endtask

  // ==========================================================================
  // Tags owed across an lclk reset
  // ==========================================================================
  // Every link sends 40 one-flit reads and the quadrants hold every answer,
  // so 32 tags are in use on each link. lrst_n then falls for longer than a
  // round trip.
  task automatic run_core_status_drain();
    packet     lists [LINKS][$];
    bit [31:0] value;
    int        waited;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].hold_responses = 1;
    for (int link = 0; link < LINKS; link++)
      for (int i = 0; i < 40; i++)
        lists[link].push_back(local_request(link, 6'h30));
    fork
      send_all(0, lists[0]);
      send_all(1, lists[1]);
      send_all(2, lists[2]);
      send_all(3, lists[3]);
    join
    for (waited = 0; waited < 20; waited++) begin
      lclk_cycles(100);
      u_reg_host.read(REG_CORE_STATUS, value);
      if (value == 32'h2020_2020)
        break;
    end
    note($sformatf("CORE_STATUS %08h before the lclk reset", value));
    if (value != 32'h2020_2020)
      error($sformatf("core_status_drain: CORE_STATUS reads %08h with every answer held, expected 20202020", value));

    // Reset, links up again, read 500 cycles later
    for (int link = 0; link < LINKS; link++)
      inits_before[link] = partners[link].inits;
    @(negedge lclk);
    lrst_n = 1'b0;
    model.lose_all();
    sb.clear_slots();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    lclk_cycles(60);
    @(negedge lclk);
    lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;
    for (int link = 0; link < LINKS; link++)
      wait_link_ready(link);
    lclk_cycles(500);
    u_reg_host.read(REG_CORE_STATUS, value);
    note($sformatf("CORE_STATUS %08h 500 cycles after the links came up", value));
    if (value != 32'h2020_2020)
      error($sformatf("core_status_drain: CORE_STATUS reads %08h after the lclk reset with every old answer owed, expected 20202020",
                      value));

    // Old answers arrive and are dropped
    for (int quad = 0; quad < QUADS; quad++)
      quads[quad].hold_responses = 0;
    for (waited = 0; waited < 20; waited++) begin
      lclk_cycles(100);
      u_reg_host.read(REG_CORE_STATUS, value);
      if (value == 32'h0)
        break;
    end
    if (value != 32'h0)
      error($sformatf("core_status_drain: CORE_STATUS reads %08h after the old answers arrived", value));
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    set_mix(only("mixed"));
    traffic(scaled(40));
    recovered("an lclk reset with every answer owed");
  endtask

  // ==========================================================================
  // Hold after an INIT answer
  // ==========================================================================
  // Both ends of link 0 restart, over channels of ANSWER_DELAY cycles. The
  // block's request is answered at once, and the partner's next request
  // leaves ANSWER_GAP cycles after that answer. Link 1 sends six reads for
  // cube 4 that reach the block after link 0 is up and before the partner's
  // request does; the block must hold them until the partner has left its
  // wait.
  localparam int ANSWER_DELAY = 20;
  localparam int ANSWER_GAP   = 40;

  task automatic run_answer_hold();
    packet reads[$];
    packet p;
    int    answers;
    int    passed;
    int    discards;
    int    waited;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("mixed"));
    traffic(scaled(30));
    drain();
    set_mix(only("none"));

    // Both ends reset, the partner's requests fall inside the reset
    @(negedge lclk);
    lrst_n = 1'b0;
    model.lose_all();
    sb.clear_slots();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    partners[0].restart();
    answers = partners[0].answers_sent;
    lclk_cycles(150);
    @(negedge lclk);
    lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;

    // Partner's answer, then its own request ANSWER_GAP cycles later
    for (waited = 0; waited < 300 && partners[0].answers_sent == answers; waited++)
      @(posedge lclk);
    if (partners[0].answers_sent == answers) begin
      error("answer_hold: link 0 partner answered no INIT request of the block's");
      return;
    end
    partners[0].init_timer = ANSWER_GAP;
    discards = partners[0].wait_discards;
    lclk_cycles(ANSWER_DELAY + 10);
    passed = sb.pass_packets[0];
    for (int i = 0; i < 6; i++) begin
      p = make_packet(6'h30, 1, tag_next[1]++, 2'd1, 3'd4, {$urandom, 2'($urandom)});
      reads.push_back(p);
      partners[1].add(p);
    end
    partners[1].send_now = 1;

    wait_links_up();
    for (waited = 0; waited < 1000 && sb.pass_packets[0] - passed < reads.size(); waited++)
      @(posedge lclk);
    note($sformatf("answer_hold: %0d of %0d reads for cube 4 reached link 0's partner, which discarded %0d flits in INIT wait",
                   sb.pass_packets[0] - passed, reads.size(), partners[0].wait_discards - discards));
    if (sb.pass_packets[0] - passed != reads.size())
      error($sformatf("answer_hold: %0d of %0d packets sent to link 0 after it came up were delivered",
                      sb.pass_packets[0] - passed, reads.size()));
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    set_mix(only("mixed"));
    traffic(scaled(30));
    recovered("a request that reached the block after it left INIT wait");
  endtask

  // ==========================================================================
  // Counterexamples of the link model, release 1.3 rules
  // ==========================================================================
  // A retry request outside the block's window with a nine-flit write right
  // behind it. The block closes the write poisoned, and its first INIT must
  // count the closed entries as taken, so that the partner holds exactly 64
  // tokens once the buffer has drained.
  task automatic run_model_close_late();
    int block_inits;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("mixed"));
    traffic(scaled(30));
    drain();
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    for (int round = 0; round < 2; round++) begin
      block_inits = partners[0].block_inits;
      tolerate_link_faults(1);
      partners[0].stale_offset = 8'd216;
      partners[0].stale_retry = 1;
      partners[0].add(round == 0 ? local_request(0, 6'h0F) : pass_request(0, 3'd5, 1));
      partners[0].send_now = 1;
      for (int waited = 0; waited < 400 && partners[0].block_inits == block_inits; waited++)
        @(posedge lclk);
      if (partners[0].block_inits == block_inits)
        error("model_close_late: no INIT from the block after a retry request outside its window");
      wait_links_up();
      note($sformatf("model_close_late: the block's INIT carried RTC %0d, the partner holds %0d tokens",
                     partners[0].block_init_rtc, partners[0].tokens));
      tolerate_link_faults(0);
      for (int link = 0; link < LINKS; link++)
        partners[link].expect_clean = 0;
      set_mix(only("mixed"));
      traffic(scaled(20));
      set_mix(only("none"));
      recovered($sformatf("a %s write behind a retry request outside the window", round == 0 ? "local" : "pass-through"));
      if (partners[0].tokens != BUFFER_FLITS)
        error($sformatf("model_close_late: link 0 partner holds %0d tokens after the drain, expected %0d",
                        partners[0].tokens, BUFFER_FLITS));
    end
  endtask

  // A one-flit packet whose LNG is raised to 2 on the wire, with a PRET as
  // the next flit, on a local route and then on a pass-through route. The
  // block must write neither into the open packet, act on the PRET, and ask
  // for one replay.
  task automatic run_model_flit_framed();
    int    retries;
    int    failures;
    packet p;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    partners[0].expect_clean = 0;

    // The PRET's header must not leave inside a forwarded packet, whose
    // tail the transmitter writes afresh
    p = make_control(PRET);
    sb.banned_header = p.flit[0][63:0];
    sb.ban_header = 1;
    for (int round = 0; round < 2; round++) begin
      retries = partners[0].retries_received;
      failures = sb.inner_packets;

      // Block data to acknowledge, so that the PRET carries a new RRP
      p = local_request(0, 6'h33);
      partners[0].add(p);
      wait_answered(0, p, 2000, "model_flit_framed");

      partners[0].paused = 1;
      partners[0].raise_lng = 2;
      partners[0].pret_after = 1;
      if (round == 0)
        p = local_request(0, 6'h30);
      else
        p = make_packet(6'h30, 1, tag_next[0]++, 2'd0, 3'd6, {$urandom, 2'($urandom)});
      partners[0].add(p);
      partners[0].send_now = 1;
      while (partners[0].raise_lng != 0)
        @(posedge lclk);
      lclk_cycles(300);
      partners[0].paused = 0;
      drain();
      if (partners[0].retries_received - retries != 1)
        error($sformatf("model_flit_framed: %0d retry requests on link 0 after an LNG raised to 2 and a PRET behind it, expected one",
                        partners[0].retries_received - retries));
      check_idle_status();
      note($sformatf("recovered from a %s packet with LNG 2 and a PRET inside it", round == 0 ? "local" : "pass-through"));
    end
    sb.ban_header = 0;
    if (sb.inner_packets != 0)
      error($sformatf("model_flit_framed: %0d forwarded packets held the PRET or a valid one-flit packet",
                      sb.inner_packets));
  endtask

  // Both ends of link 0 leave lclk reset together. The partner answers the
  // block's request and then sends a request of its own whose LNG is raised
  // to 9, which the block takes as a failed data packet in hold. The block's
  // answer to the next request must carry the RTC of its first request, so
  // that the partner holds exactly 64 tokens after the replay.
  task automatic run_model_init_recount();
    int answers;
    int rtc_first;
    int waited;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("mixed"));
    traffic(scaled(30));
    drain();
    set_mix(only("none"));

    @(negedge lclk);
    lrst_n = 1'b0;
    model.lose_all();
    sb.clear_slots();
    tolerate_link_faults(1);
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 1;
    lclk_cycles(60);
    partners[0].restart();
    partners[0].init_timer = 1 << 20;
    answers = partners[0].answers_sent;
    @(negedge lclk);
    lrst_n = 1'b1;
    for (int link = 0; link < LINKS; link++)
      partners[link].ignore_rx = 0;

    // Partner's answer, then its raised request
    for (waited = 0; waited < 300 && partners[0].answers_sent == answers; waited++)
      @(posedge lclk);
    if (partners[0].answers_sent == answers) begin
      error("model_init_recount: link 0 partner answered no INIT request of the block's");
      return;
    end
    rtc_first = partners[0].block_init_rtc;
    partners[0].init_lng = 9;
    partners[0].init_timer = 8;
    for (waited = 0; waited < 400 && !partners[0].initialized; waited++)
      @(posedge lclk);
    note($sformatf("model_init_recount: the block's request carried RTC %0d and its answer RTC %0d",
                   rtc_first, partners[0].block_init_rtc));
    if (!partners[0].initialized)
      error("model_init_recount: the block never answered the partner's request after the raised one");
    else if (partners[0].block_init_rtc != rtc_first)
      error($sformatf("model_init_recount: the block answered with RTC %0d after its request carried RTC %0d",
                      partners[0].block_init_rtc, rtc_first));
    wait_links_up();
    tolerate_link_faults(0);
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;
    set_mix(only("mixed"));
    traffic(scaled(20));
    recovered("an INIT request with LNG 9 in hold");
    if (partners[0].tokens != BUFFER_FLITS)
      error($sformatf("model_init_recount: link 0 partner holds %0d tokens after the drain, expected %0d",
                      partners[0].tokens, BUFFER_FLITS));
  endtask

  // ==========================================================================
  // Retry requests behind a held read side
  // ==========================================================================
  // Each link in turn fills its buffer with one-flit reads while the
  // quadrants take nothing, and then a one-flit read arrives with a broken
  // CRC. It takes no
  // entry, so the retry request must leave while the buffer is still full.
  // The bound allows the receive and transmit stages both ways, a nine-flit
  // packet in progress and the eight flits of the request's group that the
  // partner takes after its first.
  localparam int SINGLE_READS        = 50;
  localparam int SINGLE_RETRY_CYCLES = 32;
  localparam int SINGLE_HELD_CYCLES  = 300;

  task automatic single_failure_on(int link);
    int     retries;
    int     injected;
    longint sent_at;
    int     waited;
    set_quads(0, 0, 4, 20);
    set_mix(only("none"));
    partners[link].expect_clean = 0;

    for (int i = 0; i < SINGLE_READS; i++)
      partners[link].add(local_request(link, 6'h30));
    for (waited = 0; waited < 2000 && partners[link].queue.size() > 0; waited++)
      @(posedge lclk);
    lclk_cycles(100);
    note($sformatf("single_failure: %0d reads sent, link %0d partner holds %0d tokens", SINGLE_READS, link,
                   partners[link].tokens));

    // Broken read, then the request it must cause
    retries = partners[link].retries_received;
    injected = partners[link].injected;
    partners[link].corrupt_out = 1;
    partners[link].add(local_request(link, 6'h30));
    partners[link].send_now = 1;
    while (partners[link].injected == injected)
      @(posedge lclk);
    sent_at = partners[link].cycle;
    for (waited = 0; waited < SINGLE_HELD_CYCLES && partners[link].retries_received == retries; waited++)
      @(posedge lclk);
    if (partners[link].retries_received == retries)
      error($sformatf("single_failure: no retry request on link %0d in %0d cycles after a failed one-flit read, with the buffer held full",
                      link, SINGLE_HELD_CYCLES));
    else begin
      note($sformatf("single_failure: link %0d retry request %0d cycles after the failed one-flit read left the partner",
                     link, partners[link].cycle - sent_at));
      if (partners[link].cycle - sent_at > SINGLE_RETRY_CYCLES)
        error($sformatf("single_failure: link %0d retry request %0d cycles after a failed one-flit read, expected at most %0d",
                        link, partners[link].cycle - sent_at, SINGLE_RETRY_CYCLES));
    end
    lclk_cycles(SINGLE_HELD_CYCLES - waited);

    // Read side free again
    set_quads(100, 0, 4, 20);
    recovered("a failed one-flit read behind a full buffer");
    if (partners[link].tokens != BUFFER_FLITS)
      error($sformatf("single_failure: link %0d partner holds %0d tokens after the drain, expected %0d",
                      link, partners[link].tokens, BUFFER_FLITS));
  endtask

  task automatic run_single_failure();
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_partners(1000, 0);
    for (int link = 0; link < LINKS; link++)
      single_failure_on(link);
  endtask

  // Two-flit writes to a held quadrant, more than its queue in the crossbar
  // takes, and behind them a nine-flit write
  // whose CRC breaks, so that the request waits for the read side. Each
  // round frees the quadrants at another length of that wait, in steps of a
  // cycle around one repeat period, and the partner answers at once. A
  // period that counted from the failure instead of from the request would
  // send a second request right behind the first in one of them. The last
  // round loses the request on the wire, and the repeat must then come one
  // period after it. Every link runs the rounds in turn.
  localparam int REPEAT_PERIOD = 512;
  localparam int REPEAT_ROUNDS = 12;
  localparam int REPEAT_FIRST  = 514;
  localparam int REPEAT_AHEAD  = 16;

  task automatic repeat_round(int link, int held, bit lose, output int waited_for);
    int     retries;
    int     injected;
    longint failed_at;
    longint first_at;
    longint second_at;
    int     waited;
    set_quads(0, 0, 4, 20);
    for (int i = 0; i < REPEAT_AHEAD; i++)
      partners[link].add(local_request(link, 6'h08, 0));
    for (waited = 0; waited < 400 && partners[link].queue.size() > 0; waited++)
      @(posedge lclk);
    lclk_cycles(20);

    retries = partners[link].retries_received;
    injected = partners[link].injected;
    partners[link].corrupt_out = 1;
    partners[link].corrupt_retry_in = lose;
    partners[link].add(local_request(link, 6'h0F, 1));
    partners[link].send_now = 1;
    while (partners[link].injected == injected)
      @(posedge lclk);
    failed_at = partners[link].cycle + 8;
    lclk_cycles(held + 8);
    if (partners[link].retries_received != retries)
      error($sformatf("repeat_after_wait: link %0d retry request left while the failed write still held its entries, %0d cycles into the wait",
                      link, held));
    set_quads(100, 0, 4, 20);

    // A lost request is not counted, so the repeat is the first one taken
    first_at = -1;
    second_at = -1;
    for (waited = 0; waited < 1500 && (lose ? second_at < 0 : waited < 100); waited++) begin
      @(posedge lclk);
      if (lose && first_at < 0 && partners[link].lost_retry_at >= 0)
        first_at = partners[link].lost_retry_at;
      if (partners[link].retries_received - retries == 1 && (lose ? second_at : first_at) < 0)
        if (lose)
          second_at = partners[link].cycle;
        else
          first_at = partners[link].cycle;
      if (!lose && partners[link].retries_received - retries == 2 && second_at < 0)
        second_at = partners[link].cycle;
    end
    waited_for = (first_at < 0) ? 0 : int'(first_at - failed_at);
    if (first_at < 0) begin
      error($sformatf("repeat_after_wait: no retry request on link %0d after a failed write held %0d cycles", link, held));
      return;
    end
    if (!lose && second_at >= 0)
      error($sformatf("repeat_after_wait: link %0d second retry request %0d cycles after the first, which the partner answered at once; the first left %0d cycles after the failure",
                      link, second_at - first_at, first_at - failed_at));
    if (lose && second_at < 0)
      error($sformatf("repeat_after_wait: link %0d retry request lost on the wire was not repeated", link));
    else if (lose && (second_at - first_at < REPEAT_PERIOD || second_at - first_at > REPEAT_PERIOD + 18))
      error($sformatf("repeat_after_wait: link %0d lost retry request was repeated %0d cycles after it, expected %0d to %0d",
                      link, second_at - first_at, REPEAT_PERIOD, REPEAT_PERIOD + 18));

    // Replay done and the buffer empty
    for (int settled = 0, spent = 0; settled < 20 && spent < 3000; spent++) begin
      @(posedge lclk);
      settled = quiet() ? settled + 1 : 0;
    end
  endtask

  task automatic run_repeat_after_wait();
    int delay;
    int waited_for;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_partners(1000, 0);
    set_mix(only("none"));

    for (int link = 0; link < LINKS; link++) begin
      partners[link].expect_clean = 0;

      // Time from the freed read side to the request
      repeat_round(link, 200, 0, waited_for);
      delay = waited_for - 200;
      note($sformatf("repeat_after_wait: link %0d request left %0d cycles after the read side was freed", link, delay));

      for (int round = 0; round < REPEAT_ROUNDS; round++) begin
        repeat_round(link, REPEAT_FIRST + round - delay, 0, waited_for);
        note($sformatf("repeat_after_wait: link %0d request %0d cycles after the failure", link, waited_for));
      end
      repeat_round(link, REPEAT_PERIOD + 100, 1, waited_for);
    end
    drain();
    check_idle_status();
  endtask

  // One link's partner restarts alone and loses the block's answer, so the
  // block stays in hold until the partner's next request. Meanwhile the
  // partner leaves a good PRET on the wire while valid is low, and six reads
  // from the next link wait at the held one. No flit is present while valid
  // is low, so every read must wait until the partner has left INIT wait,
  // and then arrive. Every link is held in turn.
  task automatic hold_idle_flit_on(int link);
    packet reads[$];
    packet p;
    int    source;
    int    requests;
    int    passed;
    int    waited;
    source = (link + 1) % LINKS;
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("mixed"));
    traffic(scaled(30));
    drain();
    set_mix(only("none"));

    // First request answered and lost
    tolerate_link_faults(1);
    requests = partners[link].requests_sent;
    partners[link].restart();
    partners[link].lose_inits = 1;
    for (waited = 0; waited < 200 && partners[link].requests_sent == requests; waited++)
      @(posedge lclk);
    p = make_control(PRET);
    p.set_link_fields(8'hFF, 8'h00, 0);
    p.seal(0);
    partners[link].idle_flit = p.flit[0];
    lclk_cycles(20);

    passed = sb.pass_packets[link];
    for (int i = 0; i < 6; i++) begin
      p = make_packet(6'h30, 1, tag_next[source]++, 2'(source), 3'(link + 4), {$urandom, 2'($urandom)});
      reads.push_back(p);
      partners[source].add(p);
    end
    partners[source].send_now = 1;

    for (waited = 0; waited < 2000 && sb.pass_packets[link] - passed < reads.size(); waited++)
      @(posedge lclk);
    partners[link].idle_flit = '0;
    note($sformatf("hold_idle_flit: %0d of %0d reads for cube %0d reached link %0d's partner, which left INIT wait after %0d requests",
                   sb.pass_packets[link] - passed, reads.size(), link + 4, link, partners[link].requests_sent - requests));
    if (sb.pass_packets[link] - passed != reads.size())
      error($sformatf("hold_idle_flit: %0d of %0d reads that waited at link %0d in hold were delivered",
                      sb.pass_packets[link] - passed, reads.size(), link));
    wait_links_up();
    tolerate_link_faults(0);
    for (int other = 0; other < LINKS; other++)
      partners[other].expect_clean = 0;
    set_mix(only("mixed"));
    traffic(scaled(20));
    recovered("a good PRET on the wire with valid low in hold");
    if (partners[link].tokens != BUFFER_FLITS)
      error($sformatf("hold_idle_flit: link %0d partner holds %0d tokens after the drain, expected %0d",
                      link, partners[link].tokens, BUFFER_FLITS));
  endtask

  task automatic run_hold_idle_flit();
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    for (int link = 0; link < LINKS; link++)
      hold_idle_flit_on(link);
  endtask

  // Link 0's partner fails the block's first data packet after the links
  // come up, and holds its retry request back so that more packets follow
  // unacknowledged. The request carries RRP FF, its last good pointer after
  // initialization, and the block must replay from pointer 0. A block that
  // took it as outside its window would initialize the link again and lose
  // the packets in its retry buffer. The partner's first PRET after the
  // exchange also carries RRP FF and sets the block's last acknowledged
  // pointer before any data leaves, so a wrong reset value of that pointer
  // does not show here.
  localparam int FIRST_READS       = 4;
  localparam int FIRST_RETRY_DELAY = 60;

  task automatic first_round(string when);
    packet  reads[$];
    int     inits;
    int     requests;
    int     faults;
    int     retries;
    int     held;
    int     response_flits;
    bit [31:0] value;
    if (partners[0].consumed != 0 || partners[0].last_good != 8'hFF)
      error($sformatf("first_replay %s: link 0 partner has taken %0d data flits from the block already",
                      when, partners[0].consumed));
    inits = partners[0].block_requests + partners[0].block_answers;
    requests = partners[0].retry_requests_sent;
    faults = partners[0].rx_faults_injected;
    retries = partners[0].retries_received;

    // First packet failed, request held back
    partners[0].rx_corrupt = 1;
    partners[0].rx_crc_only = 1;
    partners[0].retry_delay = FIRST_RETRY_DELAY;
    for (int i = 0; i < FIRST_READS; i++) begin
      reads.push_back(local_request(0, 6'h30));
      partners[0].add(reads[i]);
    end
    partners[0].send_now = 1;
    for (int waited = 0; waited < 1000 && !answered(0, reads[FIRST_READS - 1]); waited++)
      @(posedge lclk);
    foreach (reads[i])
      if (!answered(0, reads[i]))
        error($sformatf("first_replay %s: no response to %s on link 0", when, reads[i].describe()));
    lclk_cycles(50);
    partners[0].rx_crc_only = 0;

    // Replay from pointer 0, no INIT
    held = int'(8'(partners[0].replay_goal + 1));
    note($sformatf("first_replay %s: link 0 partner failed the first packet and asked for a replay with %0d flits unacknowledged, the block's data taken up to FRP %02h",
                   when, held, partners[0].last_good));
    if (partners[0].rx_faults_injected - faults != 1)
      error($sformatf("first_replay %s: link 0 partner failed %0d packets of the block's, expected 1", when,
                      partners[0].rx_faults_injected - faults));
    if (partners[0].retry_requests_sent - requests != 1)
      error($sformatf("first_replay %s: link 0 partner sent %0d retry requests, expected 1", when,
                      partners[0].retry_requests_sent - requests));
    if (partners[0].block_requests + partners[0].block_answers != inits)
      error($sformatf("first_replay %s: the block initialized link 0 again after a retry request with RRP FF instead of replaying from pointer 0, INITs sent %0d",
                      when, partners[0].block_requests + partners[0].block_answers - inits));
    if (partners[0].replay_from != 8'hFF || partners[0].replay_watch)
      error($sformatf("first_replay %s: no replay of the block's on link 0 ran from FRP 00 to its last packet", when));
    if (held < 4)
      error($sformatf("first_replay %s: only %0d flits were unacknowledged at the retry request, expected two packets or more",
                      when, held));
    if (partners[0].retries_received != retries)
      error($sformatf("first_replay %s: the block asked link 0 partner for a replay", when));
    response_flits = 0;
    foreach (reads[i])
      response_flits += 2;
    if (partners[0].last_good != 8'(response_flits - 1))
      error($sformatf("first_replay %s: link 0 partner took the block's data up to FRP %02h, expected %02h", when,
                      partners[0].last_good, 8'(response_flits - 1)));

    // Link state kept
    u_reg_host.read(link_status(0), value);
    if (value[16] || !value[17] || value[15:8] != 8'(FIRST_READS - 1))
      error($sformatf("first_replay %s: LINK_STATUS(0) reads %08h, expected last good pointer %02h, initialized and no error abort",
                      when, value, 8'(FIRST_READS - 1)));
    drain();
    check_idle_status();
  endtask

  task automatic run_first_replay();
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    first_round("after the first bring-up");
    reset_link_alone(60);
    partners[0].expect_clean = 1;
    first_round("after an lclk reset");
  endtask

  // ==========================================================================
  // Legal data that reads as packets of one flit
  // ==========================================================================
  // A nine-flit write whose data flits 2 and 6 each hold, in all 128 bits, a
  // valid packet of one flit. The receiver fails it at flit 2, follows it to
  // its last flit and keeps both places, so the write costs one replay on
  // each link it crosses. Every link sends one local and one routed write,
  // at the wire delay of the bring-up and then at a longer one.
  localparam int IMAGE_DELAY = 20;
  localparam int IMAGE_WAIT  = 3000;

  int wire_delay;
  int wire_delays [2] = '{0, IMAGE_DELAY};

  function automatic packet image_write(int link, bit [2:0] cube);
    packet p;
    bit    local_write;
    local_write = (cube == model.cube_id);
    p = local_write ? local_request(link, 6'h0F) : pass_request(link, cube, 1);
    p.flit[2] = local_write ? lone_flit(TRET, 0) : lone_flit(6'h33, 0);
    p.flit[6] = local_write ? lone_flit(6'h33, 1) : lone_flit(TRET, 0);
    return p;
  endfunction

  task automatic image_round(int link, bit [2:0] cube);
    packet p;
    string what;
    int    out;
    int    quad;
    int    retries;
    int    requests;
    int    kept;
    int    passed;
    int    delivered;
    int    taken;
    int    waited;
    p = image_write(link, cube);
    out = (cube == model.cube_id) ? -1 : int'(model.route[2 * cube +: 2]);
    quad = p.quad();
    what = (out < 0) ? $sformatf("link %0d local write", link) :
                       $sformatf("link %0d write routed to link %0d", link, out);
    retries = partners[link].retries_received;
    if (out >= 0) begin
      requests = partners[out].retry_requests_sent;
      kept = partners[out].images_kept;
      passed = partners[out].images_passed;
      delivered = sb.pass_packets[out];
    end
    else
      taken = quads[quad].requests;

    partners[link].add(p);
    for (waited = 0; waited < IMAGE_WAIT; waited++) begin
      @(posedge lclk);
      if (out >= 0 ? sb.pass_packets[out] != delivered : at_quadrant(link, p))
        break;
    end
    if (waited == IMAGE_WAIT) begin
      error($sformatf("model_two_images: %s holding two one-flit images was not delivered in %0d cycles at wire delay %0d, %0d retry requests from the block",
                      what, IMAGE_WAIT, wire_delay, partners[link].retries_received - retries));
      stop_requested = 1;
      return;
    end
    lclk_cycles(200);

    note($sformatf("model_two_images: %s delivered after %0d cycles at wire delay %0d, %0d retry requests on link %0d",
                   what, waited, wire_delay, partners[link].retries_received - retries, link));
    if (partners[link].retries_received - retries != 1)
      error($sformatf("model_two_images: %s at wire delay %0d cost %0d retry requests from the block, expected one",
                      what, wire_delay, partners[link].retries_received - retries));
    if (out < 0 && quads[quad].requests - taken != 1)
      error($sformatf("model_two_images: quadrant %0d took %0d requests for the %s, expected one", quad,
                      quads[quad].requests - taken, what));
    if (out >= 0) begin
      if (sb.pass_packets[out] - delivered != 1)
        error($sformatf("model_two_images: link %0d partner took %0d good packets for the %s, expected one",
                        out, sb.pass_packets[out] - delivered, what));
      if (partners[out].retry_requests_sent - requests != 1)
        error($sformatf("model_two_images: link %0d partner sent %0d retry requests for the %s, expected one",
                        out, partners[out].retry_requests_sent - requests, what));
      if (partners[out].images_kept - kept != 1 || partners[out].images_passed - passed != 2)
        error($sformatf("model_two_images: link %0d partner kept the places of %0d packets and passed %0d images, expected 1 and 2",
                        out, partners[out].images_kept - kept, partners[out].images_passed - passed));
    end
  endtask

  task automatic run_model_two_images();
    mix_t mix;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link++)
      partners[link].expect_clean = 0;

    // The channels are idle after a drain, so a longer line loses no flit
    foreach (wire_delays[step]) begin
      wire_delay = wire_delays[step];
      for (int link = 0; link < LINKS; link++) begin
        partners[link].delay_to_block = wire_delay;
        partners[link].delay_from_block = wire_delay;
      end
      for (int link = 0; link < LINKS && !stop_requested; link++) begin
        image_round(link, model.cube_id);
        if (!stop_requested)
          image_round(link, 3'((link + 1) % LINKS + 4));
        if (stop_requested)
          break;

        // Later traffic on the same links
        mix = only("mixed");
        mix.pass_request = 2;
        mixes[link] = mix;
        traffic(scaled(12));
        mixes[link] = only("none");
        recovered($sformatf("writes holding one-flit images on link %0d at wire delay %0d", link, wire_delay));
      end
    end
  endtask

  // ==========================================================================
  // A raised LNG replayed raised toward a partner in error abort
  // ==========================================================================
  // Link 2's partner discards in error abort, because a packet of the block's
  // failed there and the block's CLEAR_ERROR was corrupted. Link 1's partner
  // then sends a one-flit read for cube 2 whose LNG is raised to 5, four of
  // its own control packets inside that frame and twelve TRETs. It answers
  // the block's retry request with a CLEAR_ERROR, the read raised again and
  // the same four control packets, and answers later requests as usual. The
  // block must forward no flit of them to link 2, and the read must reach
  // link 2's partner once when its repeated retry request has been answered.
  localparam int RAISED_SOURCE = 1;
  localparam int RAISED_TARGET = 2;
  localparam int RAISED_LNG    = 5;
  localparam int RAISED_READS  = 9;

  bit    banned_watch;
  flit_t banned_flits[$];
  int    banned_seen;
  int    tokens_most;
  int    tx_left [LINKS];

  logic [127:0] tx_flit  [LINKS];
  logic         tx_valid [LINKS];

  always_comb begin
    tx_flit[0] = lnk0_tx_flit;   tx_valid[0] = lnk0_tx_valid;
    tx_flit[1] = lnk1_tx_flit;   tx_valid[1] = lnk1_tx_valid;
    tx_flit[2] = lnk2_tx_flit;   tx_valid[2] = lnk2_tx_valid;
    tx_flit[3] = lnk3_tx_flit;   tx_valid[3] = lnk3_tx_valid;
  end

  // The block's packets on the target link, framed by their LNG. A banned
  // flit after a header is compared whole, or by its header half where it
  // would be the last flit, whose tail the transmitter writes afresh.
  always @(posedge lclk) begin
    if (!lrst_n)
      tx_left[RAISED_TARGET] = 0;
    else if (tx_valid[RAISED_TARGET] === 1'b1) begin
      if (tx_left[RAISED_TARGET] == 0)
        tx_left[RAISED_TARGET] = (tx_flit[RAISED_TARGET][9:6] == 4'd0) ? 1 : int'(tx_flit[RAISED_TARGET][9:6]);
      else if (banned_watch)
        foreach (banned_flits[i])
          if (tx_flit[RAISED_TARGET] == banned_flits[i] ||
              (tx_left[RAISED_TARGET] == 1 && tx_flit[RAISED_TARGET][63:0] == banned_flits[i][63:0])) begin
            banned_seen++;
            error($sformatf("model_raised_replay: link %0d sent a packet holding link %0d's control packet %016h",
                            RAISED_TARGET, RAISED_SOURCE, banned_flits[i][63:0]));
            break;
          end
      tx_left[RAISED_TARGET]--;
    end
    if (banned_watch && partners[RAISED_TARGET].tokens > tokens_most)
      tokens_most = partners[RAISED_TARGET].tokens;
  end

  task automatic run_model_raised_replay();
    packet  reads[$];
    packet  provoke;
    packet  read;
    packet  again;
    flit_t  framed[$];
    flit_t  controls[$];
    flit_t  raised;
    flit_t  clear;
    int     inits [LINKS];
    int     delivered;
    int     waited;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link++) begin
      partners[link].expect_clean = 0;
      inits[link] = partners[link].inits;
    end

    // Link 1's partner owes tokens for 45 response flits
    partners[RAISED_SOURCE].hold_tokens = 1;
    for (int i = 0; i < RAISED_READS; i++) begin
      reads.push_back(local_request(RAISED_SOURCE, 6'h33));
      partners[RAISED_SOURCE].add(reads[i]);
    end
    for (waited = 0; waited < 2000 && partners[RAISED_SOURCE].owed < 5 * RAISED_READS; waited++)
      @(posedge lclk);
    if (partners[RAISED_SOURCE].owed < 5 * RAISED_READS)
      error($sformatf("model_raised_replay: link %0d partner owes %0d tokens, expected %0d", RAISED_SOURCE,
                      partners[RAISED_SOURCE].owed, 5 * RAISED_READS));

    // Link 2's partner fails a read passed to it, and the block's
    // CLEAR_ERROR that answers its retry request is lost
    partners[RAISED_TARGET].rx_corrupt = 1;
    partners[RAISED_TARGET].rx_crc_only = 1;
    partners[RAISED_TARGET].corrupt_clear_in = 1;
    provoke = make_packet(6'h30, 1, tag_next[0]++, 2'd0, 3'(RAISED_TARGET), {$urandom, 2'($urandom)});
    partners[0].add(provoke);
    for (waited = 0; waited < 2000 && partners[RAISED_TARGET].corrupt_clear_in; waited++)
      @(posedge lclk);
    partners[RAISED_TARGET].rx_crc_only = 0;
    if (partners[RAISED_TARGET].corrupt_clear_in || !partners[RAISED_TARGET].error_abort) begin
      error($sformatf("model_raised_replay: link %0d partner is not in error abort with the block's CLEAR_ERROR lost",
                      RAISED_TARGET));
      return;
    end
    lclk_cycles(20);
    note($sformatf("model_raised_replay: link %0d partner in error abort, holds %0d tokens, the block's total %0d; link %0d partner's total %0d, owes %0d",
                   RAISED_TARGET, partners[RAISED_TARGET].tokens, partners[RAISED_TARGET].rtc_seen, RAISED_SOURCE,
                   partners[RAISED_SOURCE].rtc_total, partners[RAISED_SOURCE].owed));

    // Link 1's script, one flit a cycle. The read's CRC covers LNG 1.
    read = make_packet(6'h33, 1, tag_next[RAISED_SOURCE]++, 2'(RAISED_SOURCE), 3'(RAISED_TARGET),
                       {$urandom, 2'($urandom)});
    read.mangled = 1;
    read.wire_header = read.flit[0][63:0];
    read.wire_header[9:6] = 4'(RAISED_LNG);
    partners[RAISED_SOURCE].script_data(read);
    raised = read.flit[0];
    raised[9:6] = 4'(RAISED_LNG);
    partners[RAISED_SOURCE].script.push_back(raised);
    framed.push_back(partners[RAISED_SOURCE].script_control(TRET, 40, 0));
    framed.push_back(partners[RAISED_SOURCE].script_control(PRET, 1, 0));
    framed.push_back(partners[RAISED_SOURCE].script_control(TRET, 1, 0));
    framed.push_back(partners[RAISED_SOURCE].script_control(PRET, 1, 0));
    controls = framed;
    for (int i = 0; i < 12; i++)
      controls.push_back(partners[RAISED_SOURCE].script_control(TRET, 0, 0));
    foreach (controls[i])
      partners[RAISED_SOURCE].script.push_back(controls[i]);
    partners[RAISED_SOURCE].script_answers = 1;
    banned_flits = controls;
    banned_seen = 0;
    tokens_most = partners[RAISED_TARGET].tokens;
    banned_watch = 1;
    delivered = sb.pass_packets[RAISED_TARGET];

    // The CLEAR_ERROR waits for the block's retry request, which it answers
    for (waited = 0; waited < 2000 && !partners[RAISED_SOURCE].replay_pending; waited++)
      @(posedge lclk);
    if (!partners[RAISED_SOURCE].replay_pending) begin
      error($sformatf("model_raised_replay: link %0d partner had no retry request to answer in %0d cycles",
                      RAISED_SOURCE, waited));
      return;
    end
    if (partners[RAISED_SOURCE].retry.size() != 1)
      error($sformatf("model_raised_replay: link %0d partner holds %0d packets for replay, expected the read alone",
                      RAISED_SOURCE, partners[RAISED_SOURCE].retry.size()));
    clear = partners[RAISED_SOURCE].script_clear();
    banned_flits.push_back(clear);
    partners[RAISED_SOURCE].script_group(clear);
    again = partners[RAISED_SOURCE].script_replay(read);
    raised = again.flit[0];
    raised[9:6] = 4'(RAISED_LNG);
    partners[RAISED_SOURCE].script.push_back(raised);
    foreach (framed[i])
      partners[RAISED_SOURCE].script.push_back(framed[i]);
    while (partners[RAISED_SOURCE].script.size() > 0)
      @(posedge lclk);
    partners[RAISED_SOURCE].hold_tokens = 0;

    // The read arrives once the repeated retry request has been answered
    for (waited = 0; waited < 2000 && sb.pass_packets[RAISED_TARGET] - delivered < 2; waited++)
      @(posedge lclk);
    recovered("a raised read replayed raised toward a partner in error abort");
    banned_watch = 0;

    note($sformatf("model_raised_replay: link %0d partner held up to %0d tokens, took %0d good packets and %0d poisoned copies; %0d of link %0d's control flits left on link %0d",
                   RAISED_TARGET, tokens_most, sb.pass_packets[RAISED_TARGET] - delivered,
                   sb.poisoned_copies[RAISED_TARGET], banned_seen, RAISED_SOURCE, RAISED_TARGET));
    if (tokens_most > BUFFER_FLITS)
      error($sformatf("model_raised_replay: link %0d partner held %0d tokens for its %0d free entries",
                      RAISED_TARGET, tokens_most, BUFFER_FLITS));
    if (sb.pass_packets[RAISED_TARGET] - delivered != 2 || model.pass[RAISED_SOURCE][RAISED_TARGET].size() != 0 ||
        model.pass[0][RAISED_TARGET].size() != 0)
      error($sformatf("model_raised_replay: link %0d partner took %0d good packets, expected the read from link %0d and the one from link 0 once each",
                      RAISED_TARGET, sb.pass_packets[RAISED_TARGET] - delivered, RAISED_SOURCE));
    for (int link = 0; link < LINKS; link++)
      if (partners[link].inits != inits[link])
        error($sformatf("model_raised_replay: link %0d was initialized again", link));
  endtask

  // ==========================================================================
  // Kept places and a raised control packet ahead of the replay
  // ==========================================================================
  // A three-flit write whose flit 1 is a one-flit read, with the RTC of the
  // moment, fails at that flit and is proven, so its place is kept. The
  // partner answers the block's retry request with a CLEAR_ERROR, a PRET
  // raised to LNG 3, a TRET and a PRET inside that frame, and then the
  // replay. The PRET's header differs from the write's, so the TRET must fail
  // it and the failed proof must clear the place. The write then costs a
  // third retry request and arrives once. The PRET is routed to a link that
  // the write does not take, where its frame leaves poisoned with filler.
  localparam int KEPT_WAIT  = 4000;
  localparam int KEPT_EXTRA = 8;

  bit    kept_watch;
  flit_t kept_banned[$];
  int    kept_seen;
  int    kept_tokens_most;
  int    kept_left [LINKS];

  logic [127:0] qd_flit  [QUADS];
  logic         qd_taken [QUADS];

  always_comb begin
    qd_flit[0] = qd0_req_flit;   qd_taken[0] = qd0_req_valid && qd0_req_ready;
    qd_flit[1] = qd1_req_flit;   qd_taken[1] = qd1_req_valid && qd1_req_ready;
    qd_flit[2] = qd2_req_flit;   qd_taken[2] = qd2_req_valid && qd2_req_ready;
    qd_flit[3] = qd3_req_flit;   qd_taken[3] = qd3_req_valid && qd3_req_ready;
  end

  // Flits after a header on every link, as in the raised replay watch
  always @(posedge lclk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!lrst_n)
        kept_left[link] = 0;
      else if (tx_valid[link] === 1'b1) begin
        if (kept_left[link] == 0)
          kept_left[link] = (tx_flit[link][9:6] == 4'd0) ? 1 : int'(tx_flit[link][9:6]);
        else if (kept_watch)
          foreach (kept_banned[i])
            if (tx_flit[link] == kept_banned[i] ||
                (kept_left[link] == 1 && tx_flit[link][63:0] == kept_banned[i][63:0])) begin
              kept_seen++;
              error($sformatf("model_kept_header: a control flit from inside the raised packet left on link %0d: %016h",
                              link, kept_banned[i][63:0]));
              break;
            end
        kept_left[link]--;
      end
      if (kept_watch && partners[link].tokens > kept_tokens_most)
        kept_tokens_most = partners[link].tokens;
    end
  end

  always @(posedge cclk)
    if (kept_watch)
      for (int quad = 0; quad < QUADS; quad++)
        if (qd_taken[quad] === 1'b1)
          foreach (kept_banned[i])
            if (qd_flit[quad][63:0] == kept_banned[i][63:0]) begin
              kept_seen++;
              error($sformatf("model_kept_header: a control flit from inside the raised packet was written to quadrant %0d: %016h",
                              quad, kept_banned[i][63:0]));
              break;
            end

  task automatic kept_round(int link, bit [2:0] cube);
    packet  p;
    packet  image;
    packet  again;
    packet  pret;
    packet  frame;
    flit_t  tret;
    bit [2:0] aside;
    string  what;
    int     out;
    int     quad;
    int     retries;
    int     taken;
    int     delivered;
    int     framed;
    int     waited;
    out = (cube == model.cube_id) ? -1 : int'(model.route[2 * cube +: 2]);
    aside = 3'((link + 2) % LINKS + 4);
    what = (out < 0) ? $sformatf("link %0d local write", link) :
                       $sformatf("link %0d write routed to link %0d", link, out);

    // The write and its read image
    if (out < 0)
      p = local_request(link, 6'h09);
    else begin
      p = make_packet(6'h09, 3, tag_next[link]++, 2'($urandom), cube, {$urandom, 2'($urandom)});
      fill(p);
    end
    image = make_packet(6'h33, 1, 9'($urandom), 2'($urandom), 3'($urandom), {$urandom, 2'($urandom)});
    image.set_link_fields(partners[link].last_good, 8'($urandom), int'(partners[link].rtc_total));
    image.seal(0);
    p.flit[1] = image.flit[0];
    quad = p.quad();
    retries = partners[link].retries_received;
    taken = quads[quad].requests;
    if (out >= 0)
      delivered = sb.pass_packets[out];

    partners[link].script_data(p);
    foreach (p.flit[i])
      partners[link].script.push_back(p.flit[i]);
    partners[link].script_answers = 1;
    for (waited = 0; waited < KEPT_WAIT && !partners[link].replay_pending; waited++)
      @(posedge lclk);
    if (!partners[link].replay_pending) begin
      error($sformatf("model_kept_header: %s drew no retry request in %0d cycles", what, waited));
      stop_requested = 1;
      return;
    end

    // The PRET's CRC covers LNG 1. Its TRET claims tokens that the partner
    // never freed, so a block that acts on it holds more tokens than the
    // partner's free entries.
    pret = make_control(PRET);
    pret.flit[0][23:21] = aside;
    pret.set_link_fields(partners[link].last_good, 8'h00, int'(partners[link].rtc_total));
    pret.seal(0);
    pret.flit[0][9:6] = 4'd3;
    frame = new();
    frame.flit = '{pret.flit[0], '0, '0};
    frame.poison = 1;
    frame.t_first = $realtime;
    framed = sb.pass_packets[int'(model.route[2 * aside +: 2])];
    sb.sent(link, frame);
    tret = partners[link].script_control(TRET, 0, 0);
    tret[86:80] = 7'(tret[86:80] + KEPT_EXTRA);
    begin
      packet sealed;
      sealed = new();
      sealed.flit.push_back(tret);
      sealed.seal(0);
      tret = sealed.flit[0];
    end
    kept_banned.delete();
    kept_banned.push_back(tret);
    kept_banned.push_back(partners[link].script_control(PRET, 0, 0));

    partners[link].script_group(partners[link].script_clear());
    partners[link].script.push_back(pret.flit[0]);
    foreach (kept_banned[i])
      partners[link].script.push_back(kept_banned[i]);
    again = partners[link].script_replay(p);
    foreach (again.flit[i])
      partners[link].script.push_back(again.flit[i]);

    for (waited = 0; waited < KEPT_WAIT; waited++) begin
      @(posedge lclk);
      if (out >= 0 ? sb.pass_packets[out] != delivered : at_quadrant(link, p))
        break;
    end
    if (waited == KEPT_WAIT) begin
      error($sformatf("model_kept_header: %s was not delivered in %0d cycles, %0d retry requests from the block",
                      what, KEPT_WAIT, partners[link].retries_received - retries));
      stop_requested = 1;
      return;
    end
    lclk_cycles(200);

    note($sformatf("model_kept_header: %s delivered after %0d cycles, %0d retry requests on link %0d",
                   what, waited, partners[link].retries_received - retries, link));
    if (partners[link].retries_received - retries != 3)
      error($sformatf("model_kept_header: %s cost %0d retry requests from the block, expected three",
                      what, partners[link].retries_received - retries));
    if (out < 0 && quads[quad].requests - taken != 1)
      error($sformatf("model_kept_header: quadrant %0d took %0d requests for the %s, expected one", quad,
                      quads[quad].requests - taken, what));
    if (out >= 0 && sb.pass_packets[out] - delivered != 1)
      error($sformatf("model_kept_header: link %0d partner took %0d good packets for the %s, expected one",
                      out, sb.pass_packets[out] - delivered, what));
    if (sb.pass_packets[int'(model.route[2 * aside +: 2])] - framed != 1)
      error($sformatf("model_kept_header: link %0d sent %0d poisoned frames of the raised PRET, expected one",
                      int'(model.route[2 * aside +: 2]), sb.pass_packets[int'(model.route[2 * aside +: 2])] - framed));
  endtask

  task automatic run_model_kept_header();
    int inits [LINKS];
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    for (int link = 0; link < LINKS; link++) begin
      partners[link].expect_clean = 0;
      inits[link] = partners[link].inits;
    end
    kept_seen = 0;
    kept_tokens_most = 0;
    kept_watch = 1;

    for (int link = 0; link < LINKS && !stop_requested; link++) begin
      kept_round(link, model.cube_id);
      if (!stop_requested)
        kept_round(link, 3'((link + 1) % LINKS + 4));
      if (!stop_requested)
        recovered($sformatf("a raised PRET ahead of a replay on link %0d", link));
    end
    kept_watch = 0;

    note($sformatf("model_kept_header: partners held up to %0d tokens, %0d control flits from inside raised packets written or sent",
                   kept_tokens_most, kept_seen));
    if (kept_tokens_most > BUFFER_FLITS)
      error($sformatf("model_kept_header: a partner held %0d tokens for its %0d free entries", kept_tokens_most,
                      BUFFER_FLITS));
    for (int link = 0; link < LINKS; link++)
      if (partners[link].inits != inits[link])
        error($sformatf("model_kept_header: link %0d was initialized again", link));
  endtask

  // ==========================================================================
  // Data flits that read as link control packets while framing alone
  // ==========================================================================
  // Link 0's partner sends a nine-flit write that an image fails, or a read
  // with a broken CRC, and right behind it a nine-flit write whose flit 1
  // is a whole TRET or INIT request. Its request buffer then stops freeing
  // entries while 24 local reads follow. The block must treat the image as
  // data: it may fill the partner's buffer but never go past it, and it
  // must not answer or reset the link without an INIT from the partner.
  localparam int IMAGE_LINK   = 0;
  localparam int IMAGE_AHEAD  = 6;
  localparam int IMAGE_READS  = 24;
  localparam int IMAGE_EXTRA  = 40;
  localparam int IMAGE_SETTLE = 300;
  localparam int IMAGE_LIMIT  = 8000;

  int image_case_delays [2] = '{0, 12};

  function automatic flit_t control_image(bit [5:0] cmd);
    packet p;
    p = make_control(cmd);
    if (cmd == INIT)
      p.set_link_fields(partners[IMAGE_LINK].rrp_sent, 8'h00, BUFFER_FLITS);
    else
      p.set_link_fields(partners[IMAGE_LINK].rrp_sent, 8'h00,
                        int'(partners[IMAGE_LINK].rtc_total) + IMAGE_EXTRA);
    p.seal(0);
    return p.flit[0];
  endfunction

  function automatic void script_packet(packet p, bit break_crc);
    partners[IMAGE_LINK].script_data(p);
    foreach (p.flit[i])
      partners[IMAGE_LINK].script.push_back((break_crc && i == p.last()) ?
                                            partners[IMAGE_LINK].flip_crc_bit(p.flit[i]) : p.flit[i]);
  endfunction

  function automatic int quadrant_requests();
    int total = 0;
    for (int quad = 0; quad < QUADS; quad++)
      total += quads[quad].requests;
    return total;
  endfunction

  task automatic image_case_round(string name, bit [5:0] image_cmd, bit reads_ahead, bit failed_read,
                                  int delay);
    partner_engine partner;
    packet     first;
    packet     second;
    packet     requests[$];
    bit [31:0] status;
    int        taken;
    int        responses;
    int        retries;
    int        block_inits;
    int        inits;
    int        errors;
    int        occupancy;
    int        overruns;
    int        steady;
    int        waited;
    int        free;
    partner = partners[IMAGE_LINK];
    partner.delay_to_block = delay;
    partner.delay_from_block = delay;
    taken = quadrant_requests();
    responses = sb.local_responses[IMAGE_LINK];
    retries = partner.retries_received;
    block_inits = partner.block_requests + partner.block_answers;
    inits = partner.inits;
    errors = error_count;

    // Reads ahead, the failed packet and the write with the image
    if (reads_ahead)
      for (int i = 0; i < IMAGE_AHEAD; i++) begin
        requests.push_back(local_request(IMAGE_LINK, 6'h33));
        script_packet(requests[$], 0);
      end
    if (failed_read)
      first = local_request(IMAGE_LINK, 6'h33);
    else begin
      first = local_request(IMAGE_LINK, 6'h0F);
      first.flit[2] = lone_flit(6'h33, 0);
    end
    second = local_request(IMAGE_LINK, 6'h0F);
    second.flit[1] = control_image(image_cmd);
    requests.push_back(first);
    requests.push_back(second);
    script_packet(first, failed_read);
    script_packet(second, 0);

    // The partner's buffer stops, and the reads follow
    partner.free_rate = 0;
    for (int i = 0; i < IMAGE_READS; i++) begin
      requests.push_back(local_request(IMAGE_LINK, 6'h33));
      partner.add(requests[$]);
    end

    // The block must stop when the partner's buffer is full. A packet over
    // the free entries ends the wait at once, so that the tokens are read
    // before the errors that follow it stop the run.
    occupancy = -1;
    steady = 0;
    overruns = partner.long_headers + partner.overruns;
    for (waited = 0; waited < IMAGE_LIMIT && steady < IMAGE_SETTLE && !stop_requested; waited++) begin
      @(posedge lclk);
      if (partner.long_headers + partner.overruns != overruns)
        break;
      if (partner.block_requests + partner.block_answers != block_inits) begin
        error($sformatf("%s: the block sent %0d INIT packets at wire delay %0d with no INIT from link %0d's partner",
                        name, partner.block_requests + partner.block_answers - block_inits, delay, IMAGE_LINK));
        block_inits = partner.block_requests + partner.block_answers;
      end
      if (partner.occupancy == occupancy && partner.queue.size() == 0 && partner.script.size() == 0 &&
          !partner.replaying && !partner.replay_pending)
        steady++;
      else
        steady = 0;
      occupancy = partner.occupancy;
    end
    u_reg_host.read(link_status(IMAGE_LINK), status);
    free = BUFFER_FLITS - partner.occupancy;
    note($sformatf("%s: wire delay %0d, the block holds %0d tokens for %0d free entries of link %0d's partner after %0d cycles",
                   name, delay, status[7:0], free, IMAGE_LINK, waited));
    if (int'(status[7:0]) > free)
      error($sformatf("%s: the block holds %0d tokens for %0d free entries of link %0d's partner at wire delay %0d",
                      name, status[7:0], free, IMAGE_LINK, delay));
    else if (partner.long_headers + partner.overruns == overruns && free >= 5)
      error($sformatf("%s: the block stopped with %0d free entries in link %0d's partner at wire delay %0d",
                      name, free, IMAGE_LINK, delay));

    // Every request answered once
    partner.free_rate = 1000;
    recovered($sformatf("%s at wire delay %0d", name, delay));
    taken = quadrant_requests() - taken;
    responses = sb.local_responses[IMAGE_LINK] - responses;
    note($sformatf("%s: wire delay %0d, %0d requests taken at the quadrants and %0d responses for %0d requests, %0d retry requests from the block",
                   name, delay, taken, responses, requests.size(), partner.retries_received - retries));
    if (taken != requests.size() || responses != requests.size())
      error($sformatf("%s: %0d requests taken at the quadrants and %0d responses for %0d requests at wire delay %0d",
                      name, taken, responses, requests.size(), delay));
    foreach (requests[i])
      if (is_write(requests[i].cmd()) && !at_quadrant(IMAGE_LINK, requests[i]))
        error($sformatf("%s: write %s never reached quadrant %0d", name, requests[i].describe(),
                        requests[i].quad()));
    if (partner.inits != inits)
      error($sformatf("%s: link %0d was initialized again at wire delay %0d", name, IMAGE_LINK, delay));
    if (error_count != errors)
      stop_requested = 1;
  endtask

  task automatic run_image_case(string name, bit [5:0] image_cmd, bit reads_ahead, bit failed_read);
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    partners[IMAGE_LINK].expect_clean = 0;
    foreach (image_case_delays[i])
      if (!stop_requested)
        image_case_round(name, image_cmd, reads_ahead, failed_read, image_case_delays[i]);
  endtask

  // ==========================================================================
  // Read image framed alone after a closure on RX_TIMEOUT
  // ==========================================================================
  // Link 0's partner sends a PRET whose LNG an error raised to 2 and then
  // stays silent past RX_TIMEOUT, so the block closes the open packet and
  // enters error abort. Before its CLEAR_ERROR it sends a nine-flit write
  // whose flit 1 is a whole read with an RTC 40 above its own total. The
  // write's header is the late rest, so the image is framed alone. The
  // partner's buffer then stops and 24 reads follow, as in the image runs.
  // The closure costs one replay, and the write one more, because its
  // first replay fails at the image inside it and only then are the places
  // kept.
  localparam int NO_GROUP_MARGIN  = 16;
  localparam int NO_GROUP_RETRIES = 2;

  task automatic no_group_round(int delay);
    partner_engine partner;
    packet     raised;
    packet     write;
    packet     requests[$];
    bit [31:0] status;
    int        taken;
    int        responses;
    int        retries;
    int        errors;
    int        occupancy;
    int        overruns;
    int        steady;
    int        waited;
    int        free;
    partner = partners[IMAGE_LINK];
    partner.delay_to_block = delay;
    partner.delay_from_block = delay;
    taken = quadrant_requests();
    responses = sb.local_responses[IMAGE_LINK];
    retries = partner.retries_received;
    errors = error_count;

    // Raised PRET, then silence until well after the write has left
    raised = make_control(PRET);
    raised.set_link_fields(partner.rrp_sent, 8'h00, int'(partner.rtc_total));
    raised.seal(0);
    raised.flit[0][9:6] = 4'd2;
    partner.injected++;
    partner.silent_left = partner.rx_timeout + 2 * NO_GROUP_MARGIN;
    partner.script.push_back(raised.flit[0]);
    while (partner.script.size() > 0)
      @(posedge lclk);
    lclk_cycles(partner.rx_timeout + NO_GROUP_MARGIN);

    // Write with the read image, then reads into the stopped buffer
    partner.free_rate = 0;
    write = local_request(IMAGE_LINK, 6'h0F);
    write.flit[1] = control_image(6'h33);
    requests.push_back(write);
    script_packet(write, 0);
    for (int i = 0; i < IMAGE_READS; i++) begin
      requests.push_back(local_request(IMAGE_LINK, 6'h33));
      partner.add(requests[$]);
    end

    // A packet over the free entries ends the wait at once
    occupancy = -1;
    steady = 0;
    overruns = partner.long_headers + partner.overruns;
    for (waited = 0; waited < IMAGE_LIMIT && steady < IMAGE_SETTLE && !stop_requested; waited++) begin
      @(posedge lclk);
      if (partner.long_headers + partner.overruns != overruns)
        break;
      if (partner.occupancy == occupancy && partner.queue.size() == 0 && partner.script.size() == 0 &&
          !partner.replaying && !partner.replay_pending)
        steady++;
      else
        steady = 0;
      occupancy = partner.occupancy;
    end
    u_reg_host.read(link_status(IMAGE_LINK), status);
    free = BUFFER_FLITS - partner.occupancy;
    note($sformatf("model_no_group: wire delay %0d, the block holds %0d tokens for %0d free entries of link %0d's partner after %0d cycles",
                   delay, status[7:0], free, IMAGE_LINK, waited));
    if (int'(status[7:0]) > free || partner.long_headers + partner.overruns != overruns)
      error($sformatf("model_no_group: the block went past the free entries of link %0d's partner at wire delay %0d, %0d tokens for %0d free entries and %0d packets over them",
                      IMAGE_LINK, delay, status[7:0], free, partner.long_headers + partner.overruns - overruns));
    else if (free >= 5)
      error($sformatf("model_no_group: the block stopped with %0d free entries in link %0d's partner at wire delay %0d",
                      free, IMAGE_LINK, delay));

    // One replay, every request answered once, every token home
    partner.free_rate = 1000;
    recovered($sformatf("a read image framed alone after a closure at wire delay %0d", delay));
    taken = quadrant_requests() - taken;
    responses = sb.local_responses[IMAGE_LINK] - responses;
    note($sformatf("model_no_group: wire delay %0d, %0d requests taken at the quadrants and %0d responses for %0d requests, %0d retry requests from the block, the partner holds %0d tokens",
                   delay, taken, responses, requests.size(), partner.retries_received - retries, partner.tokens));
    if (partner.retries_received - retries != NO_GROUP_RETRIES)
      error($sformatf("model_no_group: %0d retry requests from the block at wire delay %0d, expected %0d",
                      partner.retries_received - retries, delay, NO_GROUP_RETRIES));
    if (taken != requests.size() || responses != requests.size())
      error($sformatf("model_no_group: %0d requests taken at the quadrants and %0d responses for %0d requests at wire delay %0d",
                      taken, responses, requests.size(), delay));
    if (!at_quadrant(IMAGE_LINK, write))
      error($sformatf("model_no_group: the write %s never reached quadrant %0d", write.describe(), write.quad()));
    if (partner.tokens != BUFFER_FLITS)
      error($sformatf("model_no_group: link %0d partner holds %0d tokens after the drain, expected %0d",
                      IMAGE_LINK, partner.tokens, BUFFER_FLITS));
    if (error_count != errors)
      stop_requested = 1;
  endtask

  task automatic run_model_no_group();
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    partners[IMAGE_LINK].expect_clean = 0;
    foreach (image_case_delays[i])
      if (!stop_requested)
        no_group_round(image_case_delays[i]);
  endtask

  // ==========================================================================
  // Polls while the retry request waits behind reads
  // ==========================================================================
  // Link 0's partner stops its own buffer and sends 64-byte reads until the
  // block's request buffer is full but for POLL_SPARE entries, with every
  // tag of the link held by a response that waits for tokens. A two-flit
  // write with a broken CRC and a few reads follow, and the partner frees
  // its buffer again. The block frames each flit alone, so the partner's
  // TRETs are not taken, and the reads ahead of the write get tags only
  // with the tokens that poll answers bring. The retry request must then
  // leave once and the write arrive once.
  //
  // The oldest waiting response returns its tag as it starts to leave, and
  // its data keeps the last room of the reorder buffer, so CORE_STATUS
  // reads one tag less than the link has while the reads wait.
  localparam int POLL_LINK   = 0;
  localparam int POLL_SPARE  = 6;
  localparam int POLL_BEHIND = 4;
  localparam int POLL_SETTLE = 200;
  localparam int POLL_LIMIT  = 4000;
  localparam int LINK_TAGS   = 32;

  bit     poll_watch;
  longint poll_cycle;
  int     poll_flits;
  int     answer_flits;
  longint failure_cycle;
  longint retry_cycle;
  flit_t  failure_tail;

  // Poll and answer flits on the wires at the block's port, the first
  // START_RETRY flit, and the failed tail as it arrives. A flit counts only
  // with the CRC of a whole IRTRY, because response data often holds the
  // CMD, LNG and flag bits of one.
  always @(posedge lclk) begin
    poll_cycle++;
    if (poll_watch && tx_valid[POLL_LINK] === 1'b1 && tx_flit[POLL_LINK][5:0] == IRTRY &&
        partners[POLL_LINK].group_member(tx_flit[POLL_LINK])) begin
      if (tx_flit[POLL_LINK][90:88] == 3'b000)
        poll_flits++;
      if (tx_flit[POLL_LINK][88] && retry_cycle < 0)
        retry_cycle = poll_cycle;
    end
    if (poll_watch && lnk0_rx_valid === 1'b1) begin
      if (lnk0_rx_flit[5:0] == IRTRY && lnk0_rx_flit[90] && partners[POLL_LINK].group_member(lnk0_rx_flit))
        answer_flits++;
      if (lnk0_rx_flit == failure_tail && failure_cycle < 0)
        failure_cycle = poll_cycle;
    end
  end

  task automatic run_poll_behind_reads();
    partner_engine partner;
    packet     write;
    packet     requests[$];
    bit [31:0] status;
    int        taken;
    int        responses;
    int        retries;
    int        waited;
    int        settled;
    int        polls;
    int        polls_before;
    int        answers;
    unique_addresses = 1;
    configure(3'd0, 2'd0, 4'b0001, routes(0, 1, 2, 3, 0, 1, 2, 3));
    set_quads(100, 0, 4, 20);
    set_partners(1000, 0);
    set_mix(only("none"));
    partner = partners[POLL_LINK];
    partner.expect_clean = 0;
    taken = quadrant_requests();
    responses = sb.local_responses[POLL_LINK];
    retries = partner.retries_received;

    // Reads until the block's buffer is full but for the spare entries
    partner.free_rate = 0;
    settled = 0;
    for (waited = 0; waited < POLL_LIMIT && settled < POLL_SETTLE; waited++) begin
      @(posedge lclk);
      settled++;
      if (partner.queue.size() == 0 && partner.tokens > POLL_SPARE) begin
        requests.push_back(local_request(POLL_LINK, 6'h33));
        partner.add(requests[$]);
        settled = 0;
      end
    end
    u_reg_host.read(REG_CORE_STATUS, status);
    note($sformatf("poll_behind_reads: %0d reads sent, %0d entries of the block's buffer taken, %0d tags of link %0d in use",
                   requests.size(), BUFFER_FLITS - partner.tokens, status[8 * POLL_LINK +: 8], POLL_LINK));
    if (int'(status[8 * POLL_LINK +: 8]) < LINK_TAGS - 1 || partner.tokens != POLL_SPARE) begin
      error($sformatf("poll_behind_reads: the reads left %0d tags of link %0d in use and %0d entries free, expected at least %0d and %0d",
                      status[8 * POLL_LINK +: 8], POLL_LINK, partner.tokens, LINK_TAGS - 1, POLL_SPARE));
      stop_requested = 1;
      return;
    end

    // Write with a broken tail, then reads that the block discards
    poll_flits = 0;
    answer_flits = 0;
    failure_cycle = -1;
    retry_cycle = -1;
    write = local_request(POLL_LINK, 6'h08);
    requests.push_back(write);
    partner.script_data(write);
    failure_tail = partner.flip_crc_bit(write.flit[write.last()]);
    partner.script.push_back(write.flit[0]);
    partner.script.push_back(failure_tail);
    partner.injected++;
    poll_watch = 1;
    for (int i = 0; i < POLL_BEHIND; i++) begin
      requests.push_back(local_request(POLL_LINK, 6'h33));
      partner.add(requests[$]);
    end
    for (waited = 0; waited < POLL_LIMIT && failure_cycle < 0; waited++)
      @(posedge lclk);
    partner.free_rate = 1000;

    // The request waits for the reads ahead, which wait for answered polls
    for (waited = 0; waited < POLL_LIMIT && retry_cycle < 0; waited++)
      @(posedge lclk);
    if (retry_cycle < 0) begin
      error($sformatf("poll_behind_reads: no retry request from the block in %0d cycles after the failed write, %0d polls and %0d answers",
                      POLL_LIMIT, poll_flits / GROUP_FLITS, answer_flits / GROUP_FLITS));
      stop_requested = 1;
      return;
    end
    polls_before = poll_flits / GROUP_FLITS;
    note($sformatf("poll_behind_reads: retry request %0d cycles after the failure, behind %0d polls and %0d answers",
                   retry_cycle - failure_cycle, polls_before, answer_flits / GROUP_FLITS));
    if (polls_before == 0)
      error("poll_behind_reads: the retry request left without a poll before it");

    recovered("a retry request behind reads that waited for polls");
    poll_watch = 0;
    polls = poll_flits / GROUP_FLITS;
    answers = answer_flits / GROUP_FLITS;
    taken = quadrant_requests() - taken;
    responses = sb.local_responses[POLL_LINK] - responses;
    note($sformatf("poll_behind_reads: %0d polls and %0d answers, %0d retry requests from the block, %0d requests taken at the quadrants and %0d responses for %0d requests",
                   polls, answers, partner.retries_received - retries, taken, responses, requests.size()));
    if (poll_flits % GROUP_FLITS != 0 || answer_flits % GROUP_FLITS != 0 || answers != polls)
      error($sformatf("poll_behind_reads: %0d poll flits and %0d answer flits, expected groups of %0d and an answer to each poll",
                      poll_flits, answer_flits, GROUP_FLITS));
    if (polls != polls_before)
      error($sformatf("poll_behind_reads: %0d polls after the retry request left", polls - polls_before));
    if (partner.retries_received - retries != 1)
      error($sformatf("poll_behind_reads: %0d retry requests from the block, expected one",
                      partner.retries_received - retries));
    if (taken != requests.size() || responses != requests.size())
      error($sformatf("poll_behind_reads: %0d requests taken at the quadrants and %0d responses for %0d requests",
                      taken, responses, requests.size()));
    if (!at_quadrant(POLL_LINK, write))
      error($sformatf("poll_behind_reads: the write %s never reached quadrant %0d", write.describe(), write.quad()));
    if (partner.tokens != BUFFER_FLITS)
      error($sformatf("poll_behind_reads: link %0d partner holds %0d tokens after the drain, expected %0d",
                      POLL_LINK, partner.tokens, BUFFER_FLITS));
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
      note($sformatf("link %0d partner: %0d flits seen, %0d response flits, %0d retries asked by the block, %0d by the partner, %0d tokens taken back, %0d packets closed, %0d polls answered",
                     link, partners[link].flits_seen, partners[link].rsp_flits, partners[link].retries_received,
                     partners[link].retry_requests_sent, partners[link].tokens_restored, partners[link].closed_packets,
                     partners[link].polls_answered));
      note($sformatf("link %0d INIT exchange: marked answers %0d, block sent %0d requests and %0d answers",
                     link, partners[link].marked_answers, partners[link].block_requests,
                     partners[link].block_answers));
      note($sformatf("link %0d partner rules: %0d open packets failed at an inner flit, %0d headers over the free entries, %0d holds on an answer, %0d packets taken out of a frame in error abort",
                     link, partners[link].inner_failures, partners[link].long_headers, partners[link].answer_holds,
                     partners[link].abort_singles));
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
    if (test_name == "answer_hold") begin
      partners[0].delay_to_block = ANSWER_DELAY;
      partners[0].delay_from_block = ANSWER_DELAY;
    end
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
      "reinit_kept_up":      run_reinit_kept_up();
      "config_switch":       run_config_switch();
      "config_reset_route":  run_config_reset_route();
      "lng_over_free":       run_lng_over_free();
      "core_status_drain":   run_core_status_drain();
      "answer_hold":         run_answer_hold();
      "model_close_late":    run_model_close_late();
      "model_flit_framed":   run_model_flit_framed();
      "model_init_recount":  run_model_init_recount();
      "single_failure":      run_single_failure();
      "repeat_after_wait":   run_repeat_after_wait();
      "hold_idle_flit":      run_hold_idle_flit();
      "first_replay":        run_first_replay();
      "model_two_images":    run_model_two_images();
      "model_raised_replay": run_model_raised_replay();
      "model_kept_header":   run_model_kept_header();
      "image_token_return":  run_image_case("image_token_return", TRET, 0, 0);
      "image_init_request":  run_image_case("image_init_request", INIT, 1, 0);
      "image_behind_error":  run_image_case("image_behind_error", TRET, 0, 1);
      "model_no_group":      run_model_no_group();
      "poll_behind_reads":   run_poll_behind_reads();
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

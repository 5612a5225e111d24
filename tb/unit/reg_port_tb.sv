// ============================================================================
// reg_port_tb.sv : register port unit test with domain resets
// ============================================================================

module reg_port_tb;

  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks, mutually asynchronous
  // --------------------------------------------------------------------------
  logic reg_clk  = 1'b0;
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5.0    reg_clk  = !reg_clk;
  always #0.4444 link_clk = !link_clk;
  always #0.4    core_clk = !core_clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                     reg_rst  = 1'b1;
  logic                     link_rst = 1'b1;
  logic                     core_rst = 1'b1;
  logic                     link_rst_at_reg;
  logic                     core_rst_at_reg;
  logic                     reg_rst_at_link;
  logic                     reg_rst_at_core;
  logic                     reg_req   = 1'b0;
  logic                     reg_wr    = 1'b0;
  logic [15:0]              reg_addr  = '0;
  logic [31:0]              reg_wdata = '0;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  config_link_t             config_link;
  config_core_t             config_core;
  status_link_t [LINKS-1:0] status_link;
  status_core_t             status_core;

  reg_port dut (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .link_rst_at_reg (link_rst_at_reg),
    .core_rst_at_reg (core_rst_at_reg),
    .reg_rst_at_link (reg_rst_at_link),
    .reg_rst_at_core (reg_rst_at_core),
    .reg_req         (reg_req),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .config_link     (config_link),
    .config_core     (config_core),
    .status_link     (status_link),
    .status_core     (status_core)
  );

  // Domain resets as seen on the register clock, through two flops
  logic [1:0] link_reset_stages = 2'b11;
  logic [1:0] core_reset_stages = 2'b11;

  always_ff @(posedge reg_clk) begin
    link_reset_stages <= {link_reset_stages[0], link_rst};
    core_reset_stages <= {core_reset_stages[0], core_rst};
  end

  assign link_rst_at_reg = link_reset_stages[1];
  assign core_rst_at_reg = core_reset_stages[1];

  // Register reset as seen on the link and core clocks
  logic [1:0] reg_at_link_stages = 2'b11;
  logic [1:0] reg_at_core_stages = 2'b11;

  always_ff @(posedge link_clk) begin
    reg_at_link_stages <= {reg_at_link_stages[0], reg_rst};
  end

  always_ff @(posedge core_clk) begin
    reg_at_core_stages <= {reg_at_core_stages[0], reg_rst};
  end

  assign reg_rst_at_link = reg_at_link_stages[1];
  assign reg_rst_at_core = reg_at_core_stages[1];

  // --------------------------------------------------------------------------
  // Status sources
  // --------------------------------------------------------------------------
  // Each domain counts its cycles out of reset. Link N shows 4 x count + N in
  // every field, so a read names the link and the cycle of its snapshot.
  // While a domain is in reset its status reads all ones, which no snapshot
  // may return.
  localparam logic [31:0] ERRORS_PATTERN = 32'h5A5A_0000;
  localparam logic [31:0] FLITS_OFFSET   = 32'h4000_0000;

  int unsigned link_count = 0;
  int unsigned core_count = 0;

  function automatic logic [31:0] link_value(int link, int unsigned count);
    return 32'(count * 4 + link);
  endfunction

  always_ff @(posedge link_clk) begin
    if (!link_rst) begin
      link_count <= link_count + 1;
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] value;
      value = link_value(link, link_count);
      if (link_rst) begin
        status_link[link] = '1;
      end else begin
        status_link[link].tokens      = value[7:0];
        status_link[link].last_good   = value[15:8];
        status_link[link].error_abort = value[16];
        status_link[link].initialized = value[17];
        {status_link[link].poisoned, status_link[link].crc_errors} = value ^ ERRORS_PATTERN;
        status_link[link].flits_sent  = value + FLITS_OFFSET;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      core_count <= core_count + 1;
    end
  end

  assign status_core = core_rst ? '1 : status_core_t'(core_count);

  // --------------------------------------------------------------------------
  // Model and checks
  // --------------------------------------------------------------------------
  int          errors = 0;
  logic [2:0]  model_cube;
  logic [1:0]  model_upstream;
  logic [3:0]  model_hosts;
  logic [15:0] model_route;
  logic [7:0]  model_timeout;

  task automatic model_reset();
    model_cube     = CONFIG_CORE_RESET.cube_id;
    model_upstream = CONFIG_CORE_RESET.upstream;
    model_hosts    = CONFIG_CORE_RESET.host_links;
    model_route    = CONFIG_CORE_RESET.route;
    model_timeout  = CONFIG_LINK_RESET.rx_timeout;
  endtask

  task automatic fail(string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // A copy takes its reset value with the register reset, and keeps its
  // configuration through a reset of its own domain alone
  config_link_t link_copy_before;
  config_core_t core_copy_before;
  logic         link_reg_reset_before;
  logic         core_reg_reset_before;

  always @(posedge link_clk) begin
    if ($time > 20 && link_reg_reset_before && config_link != CONFIG_LINK_RESET) begin
      fail("link copy not at its reset value after the register reset");
    end
    if ($time > 20 && link_rst && !reg_rst_at_link && !link_reg_reset_before &&
        config_link != link_copy_before) begin
      fail("link copy changed during a link reset alone");
    end
    link_copy_before      <= config_link;
    link_reg_reset_before <= reg_rst_at_link;
  end

  always @(posedge core_clk) begin
    if ($time > 20 && core_reg_reset_before && config_core != CONFIG_CORE_RESET) begin
      fail("core copy not at its reset value after the register reset");
    end
    if ($time > 20 && core_rst && !reg_rst_at_core && !core_reg_reset_before &&
        config_core != core_copy_before) begin
      fail("core copy changed during a core reset alone");
    end
    core_copy_before      <= config_core;
    core_reg_reset_before <= reg_rst_at_core;
  end

  // The acknowledge stays low while the register clock is in reset
  always @(posedge reg_clk) begin
    if (reg_rst && reg_ack && $time > 20) begin
      fail("acknowledge high during the register clock reset");
    end
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------
  int unsigned start_link_count;
  int unsigned start_core_count;
  int          access_cycles;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    start_link_count = link_count;
    start_core_count = core_count;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("no acknowledge for address %04h", address));
        break;
      end
    end while (!reg_ack);
    read_data     = reg_rdata;
    access_cycles = cycles;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    if (address == REG_CONFIG) begin
      model_cube     = data[2:0];
      model_upstream = data[5:4];
      model_hosts    = data[11:8];
    end else if (address == REG_ROUTE) begin
      model_route = data[15:0];
    end else if (address == REG_RX_TIMEOUT) begin
      model_timeout = data[7:0];
    end
  endtask

  function automatic logic [31:0] expected_plain(logic [15:0] address);
    case (address)
      REG_ID:         return ID_VALUE;
      REG_CONFIG:     return {20'd0, model_hosts, 2'd0, model_upstream, 1'b0, model_cube};
      REG_ROUTE:      return {16'd0, model_route};
      REG_RX_TIMEOUT: return {24'd0, model_timeout};
      default:        return '0;
    endcase
  endfunction

  function automatic bit is_link_status(logic [15:0] address);
    return address[15:6] == 10'h004 && address[1:0] == 2'b00 && address[3:2] != 2'd3;
  endfunction

  // Read any register and check the value. A status value must come from a
  // cycle of its domain between the start of the access and its end.
  task automatic check_read(logic [15:0] address);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (is_link_status(address)) begin
      int          link;
      logic [31:0] count_value;
      logic [31:0] first;
      logic [31:0] last;
      link  = int'(address[5:4]);
      first = link_value(link, start_link_count);
      last  = link_value(link, link_count);
      case (address[3:2])
        2'd0:    count_value = {first[31:18], value[17:0]} + ((value[17:0] < first[17:0]) ? 32'h0004_0000 : 32'h0);
        2'd1:    count_value = value ^ ERRORS_PATTERN;
        default: count_value = value - FLITS_OFFSET;
      endcase
      if (address[3:2] == 2'd0 && value[31:18] != 0) begin
        fail($sformatf("link %0d status %08h has upper bits", link, value));
      end else if (count_value[1:0] != 2'(link) || count_value < first || count_value > last) begin
        fail($sformatf("read %04h gave %08h, outside %08h to %08h", address, value, first, last));
      end
    end else if (address == REG_CORE_STATUS) begin
      if (value < start_core_count || value > core_count) begin
        fail($sformatf("core status %08h outside %08h to %08h", value, start_core_count, core_count));
      end
    end else if (value != expected_plain(address)) begin
      fail($sformatf("read %04h gave %08h, expected %08h", address, value, expected_plain(address)));
    end
  endtask

  // Wait until both copies hold the model, or fail
  task automatic check_copies(string name);
    config_core_t core_expected;
    int           waited;
    core_expected.cube_id    = model_cube;
    core_expected.upstream   = model_upstream;
    core_expected.host_links = model_hosts;
    core_expected.route      = model_route;
    waited = 0;
    while ((config_link.rx_timeout != model_timeout || config_core != core_expected) && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (config_link.rx_timeout != model_timeout) begin
      fail($sformatf("%s: link copy %02h, expected %02h", name, config_link.rx_timeout, model_timeout));
    end
    if (config_core != core_expected) begin
      fail($sformatf("%s: core copy %h, expected %h", name, config_core, core_expected));
    end
  endtask

  function automatic logic [15:0] status_address(int link, int word);
    return REG_LINK_STATUS + 16'(link * 16 + word * 4);
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Resets change at falling edges, clear of the edges that sample them
  task automatic pulse_link_reset(int cycles);
    @(negedge link_clk);
    link_rst = 1'b1;
    repeat (cycles) @(negedge link_clk);
    link_rst = 1'b0;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  // A status read during a reset of its domain must wait for the reset to end
  task automatic read_across_reset(bit link_domain, int delay, int length);
    logic [15:0] address;
    int          reset_end;
    address = link_domain ? status_address($urandom_range(3), $urandom_range(2)) : REG_CORE_STATUS;
    fork
      check_read(address);
      begin
        #(delay);
        if (link_domain) begin
          pulse_link_reset(length);
        end else begin
          pulse_core_reset(length);
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    model_reset();

    #100;
    reg_rst  = 1'b0;
    link_rst = 1'b0;
    core_rst = 1'b0;

    // Values after reset
    check_read(REG_ID);
    check_read(REG_CONFIG);
    check_read(REG_ROUTE);
    check_read(REG_RX_TIMEOUT);
    check_copies("after reset");

    // Writes reach the registers and both copies
    write_register(REG_CONFIG, 32'hFFFF_F235);
    write_register(REG_ROUTE, 32'h1234_9C63);
    write_register(REG_RX_TIMEOUT, 32'hABCD_EF47);
    check_read(REG_CONFIG);
    check_read(REG_ROUTE);
    check_read(REG_RX_TIMEOUT);
    check_copies("after writes");

    // Read-only and unused addresses
    write_register(REG_ID, 32'h0);
    write_register(REG_LINK_STATUS, 32'hFFFF_FFFF);
    write_register(REG_CORE_STATUS, 32'hFFFF_FFFF);
    write_register(16'h0010, 32'hFFFF_FFFF);
    check_read(REG_ID);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      check_read(16'(1 << bit_index));
    end
    check_read(16'h010C);
    check_read(16'h0140);
    check_read(16'h0202);
    check_read(16'hFFFC);
    check_copies("after ignored writes");

    // Every status register
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 0; word < 3; word++) begin
        check_read(status_address(link, word));
      end
    end
    check_read(REG_CORE_STATUS);
    $display("status reads take %0d register cycles", access_cycles);

    // A domain reset in the middle of a status read
    for (int trial = 0; trial < 20; trial++) begin
      read_across_reset(trial % 2 == 0, $urandom_range(0, 60), $urandom_range(20, 200));
    end
    check_copies("after resets during reads");

    // A domain reset after a write, with its copy refreshed when it ends
    write_register(REG_RX_TIMEOUT, 32'h0000_0099);
    pulse_link_reset(50);
    check_copies("link reset after a write");
    write_register(REG_ROUTE, 32'h0000_5555);
    pulse_core_reset(50);
    check_copies("core reset after a write");

    // A write while the domain is in reset
    fork
      pulse_core_reset(300);
      begin
        #30;
        write_register(REG_CONFIG, 32'h0000_0A13);
      end
    join
    check_copies("write during a core reset");
    fork
      pulse_link_reset(300);
      begin
        #30;
        write_register(REG_RX_TIMEOUT, 32'h0000_0011);
      end
    join
    check_copies("write during a link reset");

    // An access in the first cycle after each domain reset ends
    for (int trial = 0; trial < 8; trial++) begin
      bit link_domain;
      link_domain = trial % 2 == 0;
      if (link_domain) begin
        pulse_link_reset(40);
        wait (!link_rst_at_reg);
      end else begin
        pulse_core_reset(40);
        wait (!core_rst_at_reg);
      end
      check_read(link_domain ? status_address(trial % 4, trial % 3) : REG_CORE_STATUS);
    end
    check_copies("first accesses after domain resets");

    // A register clock reset in the middle of an access, and the first
    // access after it
    fork
      write_register(REG_ROUTE, 32'h0000_7777);
      begin
        #12;
        reg_rst = 1'b1;
        model_reset();
        #40;
        reg_rst = 1'b0;
      end
    join
    check_read(REG_ROUTE);
    check_read(REG_CONFIG);
    check_copies("register clock reset during a write");
    fork
      check_read(status_address(2, 1));
      begin
        #25;
        reg_rst = 1'b1;
        #30;
        reg_rst = 1'b0;
      end
    join
    model_reset();
    check_copies("register clock reset during a read");

    // Random accesses with resets of the link and core domains
    fork
      begin
        for (int operation = 0; operation < 3000; operation++) begin
          int choice;
          choice = $urandom_range(9);
          case (choice)
            0: write_register(REG_CONFIG, $urandom());
            1: write_register(REG_ROUTE, $urandom());
            2: write_register(REG_RX_TIMEOUT, $urandom());
            3: write_register(16'($urandom_range(0, 16'h3FF) * 4), $urandom());
            4: check_read(16'($urandom_range(0, 3) * 4));
            5: check_read(16'($urandom()));
            6: check_read(REG_CORE_STATUS);
            default: check_read(status_address($urandom_range(3), $urandom_range(2)));
          endcase
        end
      end
      begin
        repeat (60) begin
          #($urandom_range(200, 4000));
          if ($urandom_range(1) == 0) begin
            pulse_link_reset($urandom_range(20, 400));
          end else begin
            pulse_core_reset($urandom_range(20, 400));
          end
        end
      end
    join
    check_copies("after random accesses");

    if (errors == 0) begin
      $display("PASS reg_port");
    end else begin
      $display("FAIL reg_port: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// reg_port.sv : register port, configuration copies and status reads
// ============================================================================

module reg_port
  import truckee_pkg::*;
(
  // Clocks and resets
  input  logic                     reg_clk,
  input  logic                     reg_rst,
  input  logic                     link_clk,
  input  logic                     link_rst,
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     link_rst_at_reg,
  input  logic                     core_rst_at_reg,
  input  logic                     reg_rst_at_link,
  input  logic                     reg_rst_at_core,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_wr,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // Units
  output config_link_t             config_link,
  output config_core_t             config_core,
  input  status_link_t [LINKS-1:0] status_link,
  input  status_core_t             status_core
);

  localparam int LINK_DATA_BITS = $bits(config_link_t) + 4;
  localparam int CORE_DATA_BITS = $bits(config_core_t);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [15:0] write_data;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write      <= reg_wr;
    address    <= reg_addr;
    write_data <= reg_wdata[15:0];
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       select_id;
  logic       select_config;
  logic       select_route;
  logic       select_timeout;
  logic       select_link;
  logic       select_core;
  logic [1:0] link_number;
  logic [1:0] link_word;

  assign select_id      = address == REG_ID;
  assign select_config  = address == REG_CONFIG;
  assign select_route   = address == REG_ROUTE;
  assign select_timeout = address == REG_RX_TIMEOUT;
  assign select_core    = address == REG_CORE_STATUS;
  assign link_number    = address[5:4];
  assign link_word      = address[3:2];

  // Links 0 to 3 at 0100 to 013F, three words each
  assign select_link = (address[15:6] == REG_LINK_STATUS[15:6])
                    && (address[1:0] == 2'b00)
                    && (link_word != 2'd3);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [2:0]  cube_id;
  logic [1:0]  upstream;
  logic [3:0]  host_links;
  logic [15:0] route;
  logic [7:0]  rx_timeout;
  logic        write_now;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cube_id    <= CONFIG_CORE_RESET.cube_id;
      upstream   <= CONFIG_CORE_RESET.upstream;
      host_links <= CONFIG_CORE_RESET.host_links;
      route      <= CONFIG_CORE_RESET.route;
      rx_timeout <= CONFIG_LINK_RESET.rx_timeout;
    end else if (write_now && select_config) begin
      cube_id    <= write_data[2:0];
      upstream   <= write_data[5:4];
      host_links <= write_data[11:8];
    end else if (write_now && select_route) begin
      route      <= write_data[15:0];
    end else if (write_now && select_timeout) begin
      rx_timeout <= write_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_LINK,
    ACCESS_LINK_WAIT,
    ACCESS_CORE,
    ACCESS_CORE_WAIT,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          link_start;
  logic          link_idle;
  logic          link_done;
  logic [31:0]   link_snapshot;
  logic          core_start;
  logic          core_idle;
  logic          core_done;
  logic [31:0]   core_snapshot;
  logic [31:0]   read_value;

  assign write_now = (state == ACCESS_IDLE) && request && write;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end else if (select_config) begin
      read_value[2:0]  = cube_id;
      read_value[5:4]  = upstream;
      read_value[11:8] = host_links;
    end else if (select_route) begin
      read_value[15:0] = route;
    end else if (select_timeout) begin
      read_value[7:0]  = rx_timeout;
    end
  end

  // A status read waits for its own transfer to start, which may follow a
  // refresh already under way, and completes when the snapshot is back.
  // Every other access completes at once, and writes to read-only or unused
  // addresses do nothing.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state   <= ACCESS_IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request && !write && select_link) begin
            state <= ACCESS_LINK;
          end else if (request && !write && select_core) begin
            state <= ACCESS_CORE;
          end else if (request) begin
            state   <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end
        end
        ACCESS_LINK: begin
          if (link_start && link_idle) begin
            state <= ACCESS_LINK_WAIT;
          end
        end
        ACCESS_LINK_WAIT: begin
          if (link_done) begin
            state   <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end
        end
        ACCESS_CORE: begin
          if (core_start && core_idle) begin
            state <= ACCESS_CORE_WAIT;
          end
        end
        ACCESS_CORE_WAIT: begin
          if (core_done) begin
            state   <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state   <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (state == ACCESS_IDLE && request) begin
      reg_rdata <= write ? '0 : read_value;
    end else if (state == ACCESS_LINK_WAIT && link_done) begin
      reg_rdata <= link_snapshot;
    end else if (state == ACCESS_CORE_WAIT && core_done) begin
      reg_rdata <= core_snapshot;
    end
  end

  // --------------------------------------------------------------------------
  // Transfers to the link and core domains
  // --------------------------------------------------------------------------
  // Each transfer carries the whole configuration of its domain, so a status
  // read also refreshes the copy. A copy is due after a write and when the
  // domain's reset ends. A domain in reset gives no acknowledge, so a
  // transfer started then completes only after the reset.
  logic link_due;
  logic core_due;
  logic link_reset_seen;
  logic core_reset_seen;

  assign link_start = (state == ACCESS_LINK) || link_due;
  assign core_start = (state == ACCESS_CORE) || core_due;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      link_reset_seen <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      link_reset_seen <= link_rst_at_reg;
      core_reset_seen <= core_rst_at_reg;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      link_due <= 1'b1;
      core_due <= 1'b1;
    end else begin
      link_due <= (link_due && !(link_start && link_idle))
               || (write_now && (select_config || select_timeout))
               || (link_reset_seen && !link_rst_at_reg);
      core_due <= (core_due && !(core_start && core_idle))
               || (write_now && (select_config || select_route))
               || (core_reset_seen && !core_rst_at_reg);
    end
  end

  // Link domain
  logic                      link_request;
  logic [LINK_DATA_BITS-1:0] link_data;
  logic                      link_acknowledge;
  logic [3:0]                link_select;
  logic [31:0]               link_word_value;
  config_link_t              link_config_now;
  config_link_t              link_config_held;

  assign link_config_now.cube_id    = cube_id;
  assign link_config_now.rx_timeout = rx_timeout;

  reg_channel #(.DATA_BITS(LINK_DATA_BITS)) u_link_channel (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .start       (link_start),
    .start_data  ({link_config_now, link_number, link_word}),
    .idle        (link_idle),
    .done        (link_done),
    .request     (link_request),
    .data        (link_data),
    .acknowledge (link_acknowledge)
  );

  assign {link_config_held, link_select} = link_data;

  // The select is copied into the link clock on every cycle, so that the
  // status mux is timed in that clock and not in the crossing. The channel
  // holds the select from before its request rises, so the copy has settled
  // by the time the synchronized request takes the word.
  logic [3:0] link_select_copy;

  always_ff @(posedge link_clk) begin
    link_select_copy <= link_select;
  end

  always_comb begin
    status_link_t status;
    status = status_link[link_select_copy[3:2]];
    case (link_select_copy[1:0])
      2'd0:    link_word_value = {14'd0, status.initialized, status.error_abort, status.last_good, status.tokens};
      2'd1:    link_word_value = {status.poisoned, status.crc_errors};
      default: link_word_value = status.flits_sent;
    endcase
  end

  reg_domain #(
    .CONFIG_BITS  ($bits(config_link_t)),
    .CONFIG_RESET (CONFIG_LINK_RESET)
  ) u_link_domain (
    .clk         (link_clk),
    .rst         (link_rst),
    .copy_rst    (reg_rst_at_link),
    .request     (link_request),
    .config_data (link_config_held),
    .acknowledge (link_acknowledge),
    .config_copy (config_link),
    .status_word (link_word_value),
    .snapshot    (link_snapshot)
  );

  // Core domain
  logic                      core_request;
  logic [CORE_DATA_BITS-1:0] core_data;
  logic                      core_acknowledge;
  config_core_t              core_config_now;

  assign core_config_now.cube_id    = cube_id;
  assign core_config_now.upstream   = upstream;
  assign core_config_now.host_links = host_links;
  assign core_config_now.route      = route;

  reg_channel #(.DATA_BITS(CORE_DATA_BITS)) u_core_channel (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .start       (core_start),
    .start_data  (core_config_now),
    .idle        (core_idle),
    .done        (core_done),
    .request     (core_request),
    .data        (core_data),
    .acknowledge (core_acknowledge)
  );

  reg_domain #(
    .CONFIG_BITS  (CORE_DATA_BITS),
    .CONFIG_RESET (CONFIG_CORE_RESET)
  ) u_core_domain (
    .clk         (core_clk),
    .rst         (core_rst),
    .copy_rst    (reg_rst_at_core),
    .request     (core_request),
    .config_data (core_data),
    .acknowledge (core_acknowledge),
    .config_copy (config_core),
    .status_word (status_core),
    .snapshot    (core_snapshot)
  );

endmodule

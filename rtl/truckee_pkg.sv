// ============================================================================
// truckee_pkg.sv : flit formats, commands and sizes
// ============================================================================

package truckee_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LINKS       = 4;
  localparam int QUADS       = 4;
  localparam int PORTS       = LINKS + QUADS;
  localparam int FLIT_BITS   = 128;
  localparam int MAX_FLITS   = 9;
  localparam int GROUP_FLITS = MAX_FLITS;   // flits of an IRTRY or INIT group
  localparam int BUF_FLITS   = 64;   // request buffer depth, the far end's credit
  localparam int ROB_FLITS   = 128;  // reorder buffer depth, data flits only
  localparam int RETRY_FLITS = 256;  // retry buffer depth
  localparam int PASS_FLITS  = 8;    // pass-through FIFO depth
  localparam int CUBES       = 8;
  localparam int SCAN_CHAINS = 50;
  localparam int TAGS        = 32;

  localparam int SLOT_BITS   = 7;    // holds TAGS up to 128
  localparam int TAG_BITS    = 9;
  localparam int PTR_BITS    = 8;    // sequence pointer, retry buffer address
  localparam int TOKEN_BITS  = 7;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  localparam logic [5:0] CMD_PRET   = 6'h01;  // acknowledge, not sequenced
  localparam logic [5:0] CMD_TRET   = 6'h02;  // token return, not sequenced
  localparam logic [5:0] CMD_IRTRY  = 6'h03;  // retry request or replay start
  localparam logic [5:0] CMD_INIT   = 6'h04;  // link re-initialization
  localparam logic [5:0] CMD_WR     = 6'h08;  // 6'h08 to 6'h0F: write of 1 to 8 data flits
  localparam logic [5:0] CMD_RD     = 6'h30;  // 6'h30 to 6'h37: read of 1 to 8 data flits
  localparam logic [5:0] CMD_RD_RS  = 6'h38;
  localparam logic [5:0] CMD_WR_RS  = 6'h39;
  localparam logic [5:0] CMD_ERR_RS = 6'h3E;

  // --------------------------------------------------------------------------
  // Header, bits 63:0 of a packet's first flit
  // --------------------------------------------------------------------------
  localparam int HDR_CMD_LSB  = 0;   // 6 bits
  localparam int HDR_LNG_LSB  = 6;   // 4 bits, packet length in flits, 1 to 9
  localparam int HDR_TAG_LSB  = 10;  // 9 bits
  localparam int HDR_SLID_LSB = 19;  // 2 bits, source link at the host-facing cube
  localparam int HDR_CUB_LSB  = 21;  // 3 bits, cube ID
  localparam int HDR_ADRS_LSB = 24;  // 34 bits, byte address of a request
  localparam int ADRS_QUAD_LSB = 6;  // address bits 7:6 select the quadrant

  // --------------------------------------------------------------------------
  // Tail, bits 127:64 of a packet's last flit
  // --------------------------------------------------------------------------
  localparam int TAIL_RRP_LSB = 64;  // 8 bits, last good pointer received
  localparam int TAIL_FRP_LSB = 72;  // 8 bits, sequence pointer of this tail flit
  localparam int TAIL_RTC_LSB = 80;  // 7 bits, returned tokens
  localparam int TAIL_START_RETRY = 88;  // IRTRY: retry request
  localparam int TAIL_CLEAR_ERROR = 89;  // IRTRY: replay starts
  localparam int TAIL_ANSWER      = 90;  // IRTRY: answer to a poll
  localparam int TAIL_CRC_LSB = 96;  // 32 bits

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POISON_MARK = 32'hFFFF_FFFF;  // CRC field of a poisoned packet inside the block

  // --------------------------------------------------------------------------
  // Register map, byte addresses
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONFIG      = 16'h0004;
  localparam logic [15:0] REG_ROUTE       = 16'h0008;
  localparam logic [15:0] REG_RX_TIMEOUT  = 16'h000C;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0100;  // plus 16'h10 for each link
  localparam logic [15:0] REG_LINK_ERRORS = 16'h0104;
  localparam logic [15:0] REG_LINK_FLITS  = 16'h0108;
  localparam logic [15:0] REG_CORE_STATUS = 16'h0200;
  localparam logic [31:0] ID_VALUE        = 32'h5452_4B01;

  // --------------------------------------------------------------------------
  // Configuration and status between the register port and the units
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] cube_id;
    logic [7:0] rx_timeout;
  } config_link_t;

  typedef struct packed {
    logic [2:0]  cube_id;
    logic [1:0]  upstream;
    logic [3:0]  host_links;
    logic [15:0] route;
  } config_core_t;

  localparam config_link_t CONFIG_LINK_RESET = '{cube_id: 3'd0, rx_timeout: 8'd32};
  localparam config_core_t CONFIG_CORE_RESET = '{cube_id: 3'd0, upstream: 2'd0, host_links: 4'b0001, route: 16'h0000};

  typedef struct packed {
    logic [7:0]  tokens;
    logic [7:0]  last_good;
    logic        error_abort;
    logic        initialized;
    logic [15:0] crc_errors;
    logic [15:0] poisoned;
    logic [31:0] flits_sent;
  } status_link_t;

  typedef struct packed {
    logic [LINKS-1:0][7:0] tags_in_use;
  } status_core_t;

  // --------------------------------------------------------------------------
  // Field access
  // --------------------------------------------------------------------------
  function automatic logic [5:0] hdr_cmd(input flit_t flit);
    return flit[HDR_CMD_LSB +: 6];
  endfunction

  function automatic logic [3:0] hdr_lng(input flit_t flit);
    return flit[HDR_LNG_LSB +: 4];
  endfunction

  function automatic logic [TAG_BITS-1:0] hdr_tag(input flit_t flit);
    return flit[HDR_TAG_LSB +: TAG_BITS];
  endfunction

  function automatic logic [1:0] hdr_slid(input flit_t flit);
    return flit[HDR_SLID_LSB +: 2];
  endfunction

  function automatic logic [2:0] hdr_cub(input flit_t flit);
    return flit[HDR_CUB_LSB +: 3];
  endfunction

  function automatic logic [1:0] hdr_quad(input flit_t flit);
    return flit[HDR_ADRS_LSB + ADRS_QUAD_LSB +: 2];
  endfunction

  function automatic logic is_request(input logic [5:0] cmd);
    return (cmd[5:3] == 3'b001) || (cmd[5:3] == 3'b110);
  endfunction

  function automatic logic is_read(input logic [5:0] cmd);
    return cmd[5:3] == 3'b110;
  endfunction

  function automatic logic is_response(input logic [5:0] cmd);
    return (cmd == CMD_RD_RS) || (cmd == CMD_WR_RS) || (cmd == CMD_ERR_RS);
  endfunction

  function automatic logic is_control(input logic [5:0] cmd);
    return (cmd == CMD_PRET) || (cmd == CMD_TRET) || (cmd == CMD_IRTRY) || (cmd == CMD_INIT);
  endfunction

  // Response length in flits for a request: one flit for a write, header and
  // tail plus the data for a read.
  function automatic logic [3:0] rsp_lng(input logic [5:0] cmd);
    if (is_read(cmd))
      return 4'd2 + {1'b0, cmd[2:0]};
    return 4'd1;
  endfunction

  // CRC-32 over one flit, bit 0 first. The CRC field of the tail is taken as
  // zero by the caller.
  function automatic logic [31:0] crc_flit(input logic [31:0] crc_in, input flit_t data);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < FLIT_BITS; i++) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

endpackage

// ============================================================================
// tb_pkg.sv : testbench flits, packets, CRC-32 and reporting
// ============================================================================

`timescale 1ns/1ps

package tb_pkg;

  typedef bit [127:0] flit_t;

  localparam int LINKS = 4;
  localparam int QUADS = 4;

  // Flits of every IRTRY and INIT on the wire
  localparam int GROUP_FLITS = 9;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  localparam bit [5:0] PRET   = 6'h01;
  localparam bit [5:0] TRET   = 6'h02;
  localparam bit [5:0] IRTRY  = 6'h03;
  localparam bit [5:0] INIT   = 6'h04;
  localparam bit [5:0] RD_RS  = 6'h38;
  localparam bit [5:0] WR_RS  = 6'h39;
  localparam bit [5:0] ERR_RS = 6'h3E;

  function automatic bit is_control(bit [5:0] cmd);
    return cmd inside {PRET, TRET, IRTRY, INIT};
  endfunction

  // IRTRY and INIT leave as groups of identical flits
  function automatic bit is_grouped(bit [5:0] cmd);
    return cmd inside {IRTRY, INIT};
  endfunction

  function automatic bit is_response(bit [5:0] cmd);
    return cmd inside {RD_RS, WR_RS, ERR_RS};
  endfunction

  function automatic bit is_read(bit [5:0] cmd);
    return cmd >= 6'h30 && cmd <= 6'h37;
  endfunction

  function automatic bit is_write(bit [5:0] cmd);
    return cmd >= 6'h08 && cmd <= 6'h0F;
  endfunction

  // Any command that is neither link control nor a response is a request.
  function automatic bit is_request(bit [5:0] cmd);
    return !is_control(cmd) && !is_response(cmd);
  endfunction

  function automatic int response_length(bit [5:0] cmd);
    return is_read(cmd) ? int'(cmd) - 'h2E : 1;
  endfunction

  function automatic bit [5:0] response_command(bit [5:0] cmd);
    if (is_read(cmd))
      return RD_RS;
    if (is_write(cmd))
      return WR_RS;
    return ERR_RS;
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int    error_count = 0;
  int    error_limit = 12;
  bit    stop_requested = 0;
  string test_name = "";

  function automatic void error(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
    if (error_count >= error_limit)
      stop_requested = 1;
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // CRC-32
  // --------------------------------------------------------------------------
  // The table is the usual MSB-first one. Bits enter the register from bit 0
  // of the flit, so each byte is reversed before its lookup.
  localparam bit [31:0] CRC_POLY = 32'h04C1_1DB7;

  bit [31:0] crc_table [256];
  bit [7:0]  byte_reverse [256];
  bit        crc_ready = 0;

  function automatic bit [31:0] crc_bits(bit [31:0] crc, flit_t data);
    for (int i = 0; i < 128; i++) begin
      bit feedback;
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      bit [7:0]  forward;
      value = 32'(i) << 24;
      for (int b = 0; b < 8; b++)
        value = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'h0);
      crc_table[i] = value;
      forward = 8'(i);
      for (int b = 0; b < 8; b++)
        byte_reverse[i][7 - b] = forward[b];
    end
    crc_ready = 1;
  endfunction

  function automatic bit [31:0] crc_flit(bit [31:0] crc, flit_t data);
    if (!crc_ready)
      crc_setup();
    for (int k = 0; k < 16; k++)
      crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ byte_reverse[data[8*k +: 8]]];
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Memory contents before any write
  // --------------------------------------------------------------------------
  function automatic flit_t memory_initial(int quad, longint index);
    bit [63:0] mixed;
    mixed = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'(quad) * 64'hC2B2_AE3D_27D4_EB4F;
    return {mixed, ~mixed ^ 64'(index)};
  endfunction

  // --------------------------------------------------------------------------
  // Packet
  // --------------------------------------------------------------------------
  typedef enum int {CRC_GOOD, CRC_POISONED, CRC_BAD} crc_state_t;

  class packet;
    flit_t   flit[$];
    int      id;
    bit      poison;       // sent poisoned by its source
    realtime t_first;      // first flit at the port
    bit      measure;      // latency of this one is wanted
    bit      must_lose;    // sent while the block's port was closed
    bit      mangled;      // its framing or flits changed on the wire
    bit [63:0] wire_header;
    static int next_id;

    function new();
      id = next_id++;
    endfunction

    function packet copy();
      packet result;
      result = new();
      result.flit = flit;
      result.poison = poison;
      result.t_first = t_first;
      result.measure = measure;
      result.must_lose = must_lose;
      result.mangled = mangled;
      result.wire_header = wire_header;
      return result;
    endfunction

    function int size();
      return flit.size();
    endfunction

    function int last();
      return flit.size() - 1;
    endfunction

    // Header fields
    function bit [5:0]  cmd();  return flit[0][5:0];   endfunction
    function int        lng();  return int'(flit[0][9:6]); endfunction
    function bit [8:0]  tag();  return flit[0][18:10]; endfunction
    function bit [1:0]  slid(); return flit[0][20:19]; endfunction
    function bit [2:0]  cub();  return flit[0][23:21]; endfunction
    function bit [33:0] adrs(); return flit[0][57:24]; endfunction
    function int        quad(); return int'(flit[0][31:30]); endfunction

    function void set_tag(bit [8:0] value);  flit[0][18:10] = value; endfunction
    function void set_slid(bit [1:0] value); flit[0][20:19] = value; endfunction

    function void set_header(bit [5:0] cmd, int lng, bit [8:0] tag, bit [1:0] slid,
                             bit [2:0] cub, bit [33:0] adrs);
      flit[0][63:0] = {6'b0, adrs, cub, slid, tag, 4'(lng), cmd};
    endfunction

    // Tail fields
    function bit [7:0]  rrp();         return flit[last()][71:64];  endfunction
    function bit [7:0]  frp();         return flit[last()][79:72];  endfunction
    function int        rtc();         return int'(flit[last()][86:80]); endfunction
    function bit        start_retry(); return flit[last()][88];     endfunction
    function bit        clear_error(); return flit[last()][89];     endfunction
    function bit        answer();      return flit[last()][90];     endfunction
    function bit [31:0] crc_field();   return flit[last()][127:96]; endfunction

    function void set_link_fields(bit [7:0] rrp, bit [7:0] frp, int rtc);
      flit[last()][71:64] = rrp;
      flit[last()][79:72] = frp;
      flit[last()][86:80] = 7'(rtc);
    endfunction

    // Data flit k spans bits 64 + 128k up in the packet.
    function flit_t data(int k);
      return {flit[k + 1][63:0], flit[k][127:64]};
    endfunction

    function void set_data(int k, flit_t value);
      flit[k][127:64]    = value[63:0];
      flit[k + 1][63:0]  = value[127:64];
    endfunction

    function bit [31:0] compute_crc();
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < flit.size(); i++) begin
        flit_t value;
        value = flit[i];
        if (i == flit.size() - 1)
          value[127:96] = 32'h0;
        crc = crc_flit(crc, value);
      end
      return crc;
    endfunction

    function void seal(bit poisoned);
      bit [31:0] crc;
      crc = compute_crc();
      flit[last()][127:96] = poisoned ? ~crc : crc;
    endfunction

    function crc_state_t check_crc();
      bit [31:0] crc;
      crc = compute_crc();
      if (crc_field() == crc)
        return CRC_GOOD;
      if (crc_field() == ~crc)
        return CRC_POISONED;
      return CRC_BAD;
    endfunction

    function string describe();
      return $sformatf("#%0d cmd %02h lng %0d tag %03h slid %0d cub %0d adrs %09h flits %0d",
                       id, cmd(), lng(), tag(), slid(), cub(), adrs(), flit.size());
    endfunction
  endclass

  function automatic packet make_packet(bit [5:0] cmd, int lng, bit [8:0] tag, bit [1:0] slid,
                                        bit [2:0] cub, bit [33:0] adrs);
    packet p;
    p = new();
    for (int i = 0; i < lng; i++)
      p.flit.push_back('0);
    p.set_header(cmd, lng, tag, slid, cub, adrs);
    return p;
  endfunction

  function automatic packet make_control(bit [5:0] cmd);
    return make_packet(cmd, 1, '0, '0, '0, '0);
  endfunction

  // A flit that is a whole packet of one flit, with link fields of random
  // values, poisoned or not
  function automatic flit_t lone_flit(bit [5:0] cmd, bit poisoned);
    packet p;
    if (is_control(cmd))
      p = make_control(cmd);
    else
      p = make_packet(cmd, 1, 9'($urandom), 2'($urandom), 3'($urandom), {$urandom, 2'($urandom)});
    p.set_link_fields(8'($urandom), is_control(cmd) ? 8'h00 : 8'($urandom), int'($urandom % 128));
    p.seal(poisoned);
    return p.flit[0];
  endfunction

  // --------------------------------------------------------------------------
  // Observer of the link and quadrant models
  // --------------------------------------------------------------------------
  virtual class packet_sink;
    // A data packet put on the wire for the first time
    pure virtual function void sent(int link, packet p);
    // A data packet that passed the sequence check, good or poisoned
    pure virtual function void received(int link, packet p, bit poisoned);
    // The far end reset its link state after the first initialization
    pure virtual function void reinit(int link);
    // A request taken at a quadrant port
    pure virtual function void quad_request(int quad, packet p);
    // A response header taken from a quadrant
    pure virtual function void quad_response(int quad, packet p);
  endclass

endpackage

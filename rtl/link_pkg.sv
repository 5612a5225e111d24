// ============================================================================
// link_pkg.sv : signals between a link's receiver and transmitter
// ============================================================================

package link_pkg;

  import truckee_pkg::*;

  // --------------------------------------------------------------------------
  // Parallel CRC-32
  // --------------------------------------------------------------------------
  // crc_flit is linear, so crc_flit(state, flit) is crc_advance(state) XOR
  // crc_term(flit). Each output bit is the parity of a masked input, and the
  // masks are taken from crc_flit itself, which keeps every tree balanced.
  function automatic logic [31:0][31:0] crc_state_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc_flit(32'd1 << j, '0);
      for (int i = 0; i < 32; i++)
        rows[i][j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [31:0][FLIT_BITS-1:0] crc_flit_rows();
    logic [31:0][FLIT_BITS-1:0] rows;
    logic [31:0]                column;
    for (int j = 0; j < FLIT_BITS; j++) begin
      column = crc_flit('0, flit_t'(1) << j);
      for (int i = 0; i < 32; i++)
        rows[i][j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0]          CRC_STATE_ROWS = crc_state_rows();
  localparam logic [31:0][FLIT_BITS-1:0] CRC_FLIT_ROWS  = crc_flit_rows();
  localparam logic [31:0]                CRC_START      = crc_flit(CRC_INIT, '0);

  function automatic logic [31:0] crc_advance(input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^(state & CRC_STATE_ROWS[i]);
    return result;
  endfunction

  function automatic logic [31:0] crc_term(input flit_t flit);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^(flit & CRC_FLIT_ROWS[i]);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Receiver to transmitter, registered in the receiver
  // --------------------------------------------------------------------------
  // rrp and rtc are the fields of the packet that raised the flags beside
  // them in the same cycle. The packet verdicts and dropped entries line up
  // with the request buffer write a cycle later.
  typedef struct packed {
    logic       ack_valid;       // rrp acknowledges the retry buffer
    logic       retry_received;  // IRTRY START_RETRY, replay from rrp + 1
    logic       poll_received;   // IRTRY poll, to be answered
    logic [7:0] rrp;
    logic       tokens_valid;    // rtc returns tokens
    logic       init_request;    // INIT request, rtc is the partner's credit
    logic       init_restart;    // the request found the link running
    logic       init_answer;     // INIT answer in INIT wait, rtc as above
    logic       init_hold;       // no data, partner may be in INIT wait
    logic [6:0] rtc;
    logic       packet_good;     // data packet passed its checks
    logic       packet_failed;   // packet failed, its entries return no token
    logic       entry_dropped;   // data flit not written, counts as freed
    logic       retry_repeat;    // START_RETRY is due again
    logic       error_abort;
    logic [7:0] last_good;
    logic       writing;         // request buffer writes still to come
  } rx_to_tx_t;

  // --------------------------------------------------------------------------
  // Transmitter to receiver
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       reinitialize;    // link state dropped, discard until INIT
    logic       retry_sent;      // START_RETRY left, the repeat timer restarts
    logic [6:0] free_entries;    // request buffer free entries, write side
  } tx_to_rx_t;

endpackage

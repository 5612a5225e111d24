// ============================================================================
// link_pass_fifo.sv : pass-through FIFO from cclk to lclk
// ============================================================================

module link_pass_fifo
  import truckee_pkg::*;
(
  // Write side, cclk
  input  logic       write_clk,
  input  logic       write_rst,
  input  logic       write_link_rst,
  input  logic       write_valid,
  input  flit_t      write_flit,
  input  logic       write_last,
  output logic       write_ready,

  // Read side, lclk
  input  logic       read_clk,
  input  logic       read_rst,
  input  logic       read_take,
  output logic [3:0] read_count,
  output flit_t      read_flit,
  output logic [3:0] read_next_length
);

  localparam int         ADDRESS_BITS = $clog2(PASS_FLITS);
  localparam int         POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  flit_t    store [PASS_FLITS];
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_at_read;
  pointer_t read_gray_at_write;

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------
  cell_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  cell_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // A reset stops the writes at once, but the pointer is cleared only on
  // the third cycle of reset, or as the reset ends if it is shorter. The read
  // side is then in reset itself when the cleared pointer reaches it, and
  // never takes a backward step of the pointer for new entries. After a reset
  // the side stays shut for a few cycles, until the other side's pointer has
  // crossed. A packet that the crossbar began during the reset is taken and
  // dropped to its last flit.
  logic       write_reset;
  logic       reset_seen;
  logic       reset_held;
  logic       pointer_clear;
  logic [2:0] write_settle;
  logic [2:0] settle_next;
  logic       in_packet;
  logic       in_packet_next;
  logic       drop;
  logic       drop_next;
  logic       take;
  logic       write_enable;
  pointer_t   pointer_next;
  pointer_t   used_next;

  // Ready comes from a register and promises room for one flit. A header
  // taken while the drop flag still stands is dropped with its packet.
  always_comb begin
    write_reset = write_rst || write_link_rst;
    pointer_clear = (write_reset && reset_held) || (!write_reset && reset_seen);
    take = write_valid && write_ready;
    write_enable = take && !write_reset && !drop;

    if (write_rst)
      in_packet_next = 1'b0;
    else if (take)
      in_packet_next = !write_last;
    else
      in_packet_next = in_packet;
    drop_next = write_reset || (drop && in_packet_next);

    if (write_reset)
      settle_next = SETTLE_CYCLES;
    else if (write_settle != 3'd0)
      settle_next = write_settle - 3'd1;
    else
      settle_next = 3'd0;

    if (pointer_clear)
      pointer_next = '0;
    else if (write_enable)
      pointer_next = write_pointer + 1'b1;
    else
      pointer_next = write_pointer;
    used_next = pointer_next - gray_to_binary(read_gray_at_write);
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      store[write_pointer[ADDRESS_BITS-1:0]] <= write_flit;
  end

  always_ff @(posedge write_clk) begin
    reset_seen <= write_reset;
    reset_held <= reset_seen && write_reset;
    write_pointer <= pointer_next;
    write_gray <= binary_to_gray(pointer_next);
    write_settle <= settle_next;
    in_packet <= in_packet_next;
    drop <= drop_next;
    write_ready <= drop_next || ((settle_next == 3'd0) && !used_next[POINTER_BITS-1]);
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [2:0] read_settle;
  pointer_t   read_used;
  pointer_t   read_next;

  always_comb begin
    read_used = gray_to_binary(write_gray_at_read) - read_pointer;
    read_count = '0;
    if ((read_settle == 3'd0) && (read_used <= pointer_t'(PASS_FLITS)))
      read_count = read_used;
    read_next = read_pointer + 1'b1;
    read_flit = store[read_pointer[ADDRESS_BITS-1:0]];
    read_next_length = hdr_lng(store[read_next[ADDRESS_BITS-1:0]]);
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_settle <= SETTLE_CYCLES;
    end else begin
      if (read_take) begin
        read_pointer <= read_next;
        read_gray <= binary_to_gray(read_next);
      end
      if (read_settle != 3'd0)
        read_settle <= read_settle - 3'd1;
    end
  end

endmodule

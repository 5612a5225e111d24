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
  output logic [3:0] read_next_length,

  // Test
  input  logic       scan_en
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
  // dropped to its last flit. Both resets are registered here first, so
  // their trees start at this side and act a cycle after the domain.
  logic       write_core_reset;
  logic       write_link_reset;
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
  always_ff @(posedge write_clk) begin
    write_core_reset <= write_rst;
    write_link_reset <= write_link_rst;
  end

  always_comb begin
    write_reset = write_core_reset || write_link_reset;
    pointer_clear = (write_reset && reset_held) || (!write_reset && reset_seen);
    take = write_valid && write_ready;
    write_enable = take && !write_reset && !drop;

    if (write_core_reset)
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

  // Each word has a clock gate, since pass-through traffic is rare and the
  // words hold most of the transmitter's flops. The enable comes from
  // registers of this side and the crossbar's output register. Each word is
  // a register of its own, since one array written under 8 clocks reads as
  // a memory to the equivalence tools.
  logic [PASS_FLITS-1:0] store_clk;

  for (genvar word = 0; word < PASS_FLITS; word++) begin : g_store
    cell_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word))),
      .test_enable (scan_en),
      .gated_clk   (store_clk[word])
    );

    flit_t flit;

    always_ff @(posedge store_clk[word]) begin
      flit <= write_flit;
    end

    assign store[word] = flit;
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
  // The head flit and the length behind it are reloaded every cycle into
  // registers after the read mux, so each crossing path ends at a flop. An
  // entry counts once its pointer is through both synchronizer flops, and it
  // was written before the first, so its register has settled by then. Each
  // word of the flit has its own one-hot copy of the read pointer.
  localparam int WORDS = FLIT_BITS / 32;

  typedef logic [PASS_FLITS-1:0] select_t;

  function automatic select_t rotate(input select_t value, input int steps);
    select_t result;
    for (int i = 0; i < PASS_FLITS; i++)
      result[(i + steps) % PASS_FLITS] = value[i];
    return result;
  endfunction

  logic [2:0]            read_settle;
  pointer_t              read_used;
  pointer_t              read_next;
  select_t [WORDS-1:0]   word_select;
  select_t               length_select;
  flit_t                 head_held;
  flit_t                 head_behind;
  logic [3:0]            length_held;
  logic [3:0]            length_behind;
  flit_t                 head_flit;
  logic [3:0]            head_next_length;

  always_comb begin
    read_used = gray_to_binary(write_gray_at_read) - read_pointer;
    read_count = '0;
    if ((read_settle == 3'd0) && (read_used <= pointer_t'(PASS_FLITS)))
      read_count = read_used;
    read_next = read_pointer + 1'b1;

    // Entries at the pointer and one on, and lengths one and two on
    head_held = '0;
    head_behind = '0;
    length_held = '0;
    length_behind = '0;
    for (int i = 0; i < PASS_FLITS; i++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (word_select[w][i])
          head_held[w*32 +: 32] |= store[i][w*32 +: 32];
        if (rotate(word_select[w], 1)[i])
          head_behind[w*32 +: 32] |= store[i][w*32 +: 32];
      end
      if (rotate(length_select, 1)[i])
        length_held |= hdr_lng(store[i]);
      if (rotate(length_select, 2)[i])
        length_behind |= hdr_lng(store[i]);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_take) begin
      head_flit <= head_behind;
      head_next_length <= length_behind;
    end else begin
      head_flit <= head_held;
      head_next_length <= length_held;
    end
  end

  assign read_flit = head_flit;
  assign read_next_length = head_next_length;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_settle <= SETTLE_CYCLES;
      word_select <= {WORDS{select_t'(1)}};
      length_select <= select_t'(1);
    end else begin
      if (read_take) begin
        read_pointer <= read_next;
        read_gray <= binary_to_gray(read_next);
        for (int w = 0; w < WORDS; w++)
          word_select[w] <= rotate(word_select[w], 1);
        length_select <= rotate(length_select, 1);
      end
      if (read_settle != 3'd0)
        read_settle <= read_settle - 3'd1;
    end
  end

endmodule

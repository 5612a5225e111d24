// ============================================================================
// rsp_return.sv : tag table, reorder buffer and in-order release
// ============================================================================

module rsp_return
  import truckee_pkg::flit_t, truckee_pkg::TAG_BITS, truckee_pkg::SLOT_BITS, truckee_pkg::ROB_FLITS;
  import truckee_pkg::HDR_CMD_LSB, truckee_pkg::HDR_LNG_LSB, truckee_pkg::HDR_TAG_LSB;
  import truckee_pkg::HDR_SLID_LSB, truckee_pkg::HDR_CUB_LSB, truckee_pkg::TAIL_CRC_LSB;
  import truckee_pkg::CMD_RD_RS, truckee_pkg::CMD_WR_RS, truckee_pkg::CMD_ERR_RS;
  import truckee_pkg::CRC_POISON_MARK, truckee_pkg::hdr_cmd;
#(
  parameter int LINK = 0,
  parameter int TAGS = truckee_pkg::TAGS
) (
  // Reservation and responses, cclk
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_link_rst,
  input  logic                 rsv_valid,
  input  logic [3:0]           rsv_lng,
  input  logic [TAG_BITS-1:0]  rsv_tag,
  input  logic [1:0]           rsv_slid,
  input  logic                 rsv_error,
  output logic                 rsv_ready,
  output logic [SLOT_BITS-1:0] rsv_slot,
  input  logic                 in_valid,
  input  flit_t                in_flit,
  input  logic                 in_last,
  output logic [SLOT_BITS-1:0] oldest_slot,
  output logic [7:0]           tags_in_use,

  // Release, lclk
  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_core_rst,
  input  logic [2:0]           cube_id,
  output logic                 out_valid,
  output flit_t                out_flit,
  output logic                 out_last,
  input  logic                 out_ready,

  // Test
  input  logic                 scan_en
);

  localparam int                    INDEX_BITS = $clog2(TAGS);
  localparam logic [INDEX_BITS-1:0] LAST_SLOT  = INDEX_BITS'(TAGS - 1);
  localparam logic [7:0]            TAG_LIMIT  = 8'(TAGS);
  localparam logic [7:0]            ROB_DEPTH  = 8'(ROB_FLITS);
  localparam logic [1:0]            LINK_ID    = 2'(LINK);

  function automatic logic [INDEX_BITS-1:0] next_slot(input logic [INDEX_BITS-1:0] slot);
    return slot == LAST_SLOT ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [7:0] gray(input logic [7:0] count);
    return count ^ (count >> 1);
  endfunction

  // A response of L flits stores its L - 1 data flits, a write response none
  function automatic logic [3:0] entries(input logic [3:0] lng);
    return lng > 4'd1 ? lng - 4'd1 : 4'd0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each domain takes its resets through a flop of its own, so that the
  // reset tree of the unit starts here, and the reset is applied as the last
  // gate before the registers rather than inside their arithmetic.
  logic wr_reset;        // cclk reset
  logic wr_any_reset;    // cclk or lclk reset, as seen on cclk
  logic rd_any_reset;    // lclk or cclk reset, as seen on lclk

  always_ff @(posedge wr_clk) begin
    wr_reset     <= wr_rst;
    wr_any_reset <= wr_rst || wr_link_rst;
  end

  always_ff @(posedge rd_clk) begin
    rd_any_reset <= rd_rst || rd_core_rst;
  end

  logic core_flag;
  logic core_closed;
  logic core_clear;
  logic link_flag;
  logic link_closed;
  logic link_clear;
  logic draining;

  req_side_reset u_core_reset (
    .clk       (wr_clk),
    .reset     (wr_any_reset),
    .hold      (draining),
    .peer_flag (link_flag),
    .flag      (core_flag),
    .closed    (core_closed),
    .clear     (core_clear)
  );

  req_side_reset u_link_reset (
    .clk       (rd_clk),
    .reset     (rd_any_reset),
    .hold      (1'b0),
    .peer_flag (core_flag),
    .flag      (link_flag),
    .closed    (link_closed),
    .clear     (link_clear)
  );

  // ==========================================================================
  // Counts from the release side
  // ==========================================================================
  logic [7:0] release_gray;
  logic [7:0] released_gray;
  logic [7:0] release_seen;
  logic [7:0] released_seen;

  req_gray_sync #(.WIDTH(8)) u_release_sync (
    .clk   (wr_clk),
    .gray  (release_gray),
    .count (release_seen)
  );

  req_gray_sync #(.WIDTH(8)) u_released_sync (
    .clk   (wr_clk),
    .gray  (released_gray),
    .count (released_seen)
  );

  // ==========================================================================
  // Reservation
  // ==========================================================================
  // Room for the next cycle is registered, with and without this cycle's
  // reservation, so that the handshake only compares and selects. The free
  // space is kept as the release count plus the registered complement of
  // the allocation count, with the request's entries taken off beforehand.
  logic [INDEX_BITS-1:0] alloc_slot;
  logic [7:0]            alloc_addr;
  logic [7:0]            alloc_room;      // ROB_DEPTH - alloc_addr
  logic [7:0]            reserved_count;
  logic                  tag_room;
  logic [7:0]            space_free;
  logic                  reserve;
  logic [3:0]            rsv_entries;

  logic [6:0]          table_base   [TAGS];
  logic [3:0]          table_lng    [TAGS];
  logic [TAG_BITS-1:0] table_tag    [TAGS];
  logic [1:0]          table_slid   [TAGS];
  logic                table_error  [TAGS];
  logic                table_poison [TAGS];

  assign rsv_entries = entries(rsv_lng);
  assign rsv_ready   = !core_closed && tag_room && (space_free >= {4'd0, rsv_entries});
  assign rsv_slot    = SLOT_BITS'(alloc_slot);
  assign reserve     = rsv_valid && rsv_ready;

  logic [7:0] in_use_now;
  logic [7:0] room_after;
  logic [7:0] free_now;
  logic [7:0] free_after;

  always_comb begin
    in_use_now = reserved_count - released_seen;
    room_after = alloc_room - {4'd0, rsv_entries};
    free_now   = release_seen + alloc_room;
    free_after = release_seen + room_after;
  end

  always_ff @(posedge wr_clk) begin
    if (reserve) begin
      alloc_slot     <= next_slot(alloc_slot);
      alloc_addr     <= alloc_addr + {4'd0, rsv_entries};
      alloc_room     <= room_after;
      reserved_count <= reserved_count + 8'd1;
    end
    tag_room   <= reserve ? (in_use_now < TAG_LIMIT - 8'd1) : (in_use_now < TAG_LIMIT);
    space_free <= reserve ? free_after : free_now;
    if (core_clear) begin
      alloc_slot     <= '0;
      alloc_addr     <= '0;
      alloc_room     <= ROB_DEPTH;
      reserved_count <= '0;
      tag_room       <= 1'b1;
      space_free     <= ROB_DEPTH;
    end
  end

  // ==========================================================================
  // Outstanding responses
  // ==========================================================================
  logic [7:0] outstanding;
  logic       arrive;

  assign arrive = in_valid && in_last && (outstanding != 8'd0);

  // After a link reset the circle stays closed until every response owed
  // by the quadrants has arrived, so no slot is reused while one is due.
  // No reservation is taken while the circle is closed. The status then
  // counts the responses still owed, because their tags stay reserved until
  // they arrive.
  always_ff @(posedge wr_clk) begin
    if (reserve && !arrive) begin
      outstanding <= outstanding + 8'd1;
    end else if (arrive && !reserve) begin
      outstanding <= outstanding - 8'd1;
    end
    draining    <= core_closed && !((outstanding == 8'd0) || ((outstanding == 8'd1) && arrive));
    tags_in_use <= core_closed ? outstanding : in_use_now;
    if (wr_reset) begin
      outstanding <= '0;
      draining    <= 1'b0;
      tags_in_use <= '0;
    end
  end

  // ==========================================================================
  // Response input and tag lookup
  // ==========================================================================
  // The crossbar delivers one packet at a time. The table is read with the
  // slot of each header straight from the crossbar's output register and
  // held for the rest of the packet, so the lookup and the reorder buffer
  // write are the two cclk stages.
  logic                  in_packet;
  logic                  in_head;
  logic [SLOT_BITS-1:0]  flit_slot;
  logic                  flit_slot_valid;
  logic [3:0]            in_index;

  assign in_head         = !in_packet;
  assign flit_slot       = in_flit[HDR_TAG_LSB +: SLOT_BITS];
  assign flit_slot_valid = flit_slot <= SLOT_BITS'(TAGS - 1);

  always_ff @(posedge wr_clk) begin
    if (in_valid) begin
      in_packet <= !in_last;
      in_index  <= in_head ? 4'd1 : (in_index == 4'hF ? in_index : in_index + 4'd1);
    end
    if (wr_reset) begin
      in_packet <= 1'b0;
    end
  end

  // The crossbar delivers only responses whose tag names this link
  always_ff @(posedge wr_clk) begin
    if (!wr_reset && in_valid && in_head)
      assert (in_flit[HDR_TAG_LSB + SLOT_BITS +: 2] == LINK_ID);
  end

  logic                  place_valid;
  flit_t                 place_flit;
  logic                  place_last;
  logic                  place_head;
  logic                  place_slot_valid;
  logic [INDEX_BITS-1:0] place_slot;
  logic [3:0]            place_index;
  logic [3:0]            place_lng;
  logic [6:0]            place_upper_addr;
  logic [6:0]            place_lower_addr;

  always_ff @(posedge wr_clk) begin
    place_valid <= in_valid && (in_head ? flit_slot_valid : place_slot_valid) && !core_closed;
    if (in_valid) begin
      place_flit       <= in_flit;
      place_last       <= in_last;
      place_head       <= in_head;
      place_index      <= in_head ? 4'd0 : in_index;
      place_upper_addr <= place_upper_addr + 7'd1;
      place_lower_addr <= place_upper_addr;
    end
    if (in_valid && in_head) begin
      place_slot_valid <= flit_slot_valid;
      place_slot       <= flit_slot[INDEX_BITS-1:0];
      place_upper_addr <= table_base[flit_slot[INDEX_BITS-1:0]];
      place_lng        <= table_lng[flit_slot[INDEX_BITS-1:0]];
    end
  end

  // Reorder buffer write
  // Flit k of a response keeps its upper half at base + k and its lower half
  // at base + k - 1, so the header and tail take no entry and release needs
  // no realignment. Halves beyond the reserved length are not written.
  logic [1:0]      rob_wr_en;
  logic [1:0][6:0] rob_wr_addr;
  flit_t           rob_wr_data;

  always_comb begin
    rob_wr_en[1]   = place_valid && (place_index + 4'd1 < place_lng);
    rob_wr_en[0]   = place_valid && (place_index != 4'd0) && (place_index < place_lng);
    rob_wr_addr[1] = place_upper_addr;
    rob_wr_addr[0] = place_lower_addr;
    rob_wr_data    = place_flit;
  end

  // Header fields of the response
  // The slot's error bit is also set by a request that no quadrant command
  // serves, at reservation, so an ERR_RS of either source leaves as one.
  logic place_error;
  logic place_poison;

  assign place_error  = place_valid && place_head && (hdr_cmd(place_flit) == CMD_ERR_RS);
  assign place_poison = place_valid && place_last && (place_flit[TAIL_CRC_LSB +: 32] == CRC_POISON_MARK);

  // The slot at the allocation pointer is free whenever tags are left, so
  // it is written on any request then, reserved or not
  always_ff @(posedge wr_clk) begin
    if (place_error) begin
      table_error[place_slot] <= 1'b1;
    end
    if (place_poison) begin
      table_poison[place_slot] <= 1'b1;
    end
    if (rsv_valid && tag_room) begin
      table_error[alloc_slot]  <= rsv_error;
      table_poison[alloc_slot] <= 1'b0;
    end
  end

  // Each slot's fields load only at its reservation, so each slot has a
  // clock gate with the same enable, and registers of its own
  logic [TAGS-1:0] slot_clk;

  for (genvar slot = 0; slot < TAGS; slot++) begin : g_slot
    cell_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (rsv_valid && tag_room && (alloc_slot == INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [6:0]          base;
    logic [3:0]          lng;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          slid;

    always_ff @(posedge slot_clk[slot]) begin
      base <= alloc_addr[6:0];
      lng  <= rsv_lng;
      tag  <= rsv_tag;
      slid <= rsv_slid;
    end

    assign table_base[slot] = base;
    assign table_lng[slot]  = lng;
    assign table_tag[slot]  = tag;
    assign table_slid[slot] = slid;
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  // Slots complete in their circle's order. The entries of the slot at the
  // head complete one a cycle as both their halves are written, and the
  // slot itself once its last flit is written, in the cycle of its last
  // entry at the earliest. Entries and slots are counted apart and both
  // counts cross to lclk in Gray code, so a response without entries is
  // released in its turn.
  logic [TAGS-1:0]       done;
  logic [TAGS-1:0]       complete_onehot;      // slot at the head
  logic [INDEX_BITS-1:0] complete_slot;
  logic [3:0]            complete_index;       // entries of the head completed
  logic [7:0]            complete_gray;
  logic [7:0]            complete_gray_step;   // the Gray count one further
  logic [7:0]            complete_count_step;  // the binary count one further
  logic [7:0]            slot_count;
  logic [7:0]            slot_gray;

  // Entries of the packet being written, by slot
  logic [TAGS-1:0]       writing_onehot;
  logic [3:0]            written;

  always_ff @(posedge wr_clk) begin
    if (place_valid) begin
      writing_onehot <= '0;
      writing_onehot[place_slot] <= 1'b1;
      written        <= (place_index < place_lng) ? place_index : entries(place_lng);
    end
    if (place_valid && place_last) begin
      writing_onehot <= '0;
    end
    if (wr_reset || core_clear) begin
      writing_onehot <= '0;
    end
  end

  logic       head_done;
  logic       head_writing;
  logic [3:0] head_lng;
  logic [3:0] head_entries;
  logic       entry_step;
  logic       slot_step;

  always_comb begin
    head_done    = (done & complete_onehot) != '0;
    head_writing = (writing_onehot & complete_onehot) != '0;
    head_lng     = '0;
    for (int slot = 0; slot < TAGS; slot++) begin
      head_lng = head_lng | (complete_onehot[slot] ? table_lng[slot] : 4'd0);
    end
    head_entries = entries(head_lng);
    entry_step   = !core_closed
                && (complete_index < head_entries)
                && (head_done || (head_writing && (written > complete_index)));
    slot_step    = !core_closed && head_done
                && (head_entries - complete_index <= 4'd1);
  end

  always_ff @(posedge wr_clk) begin
    if (slot_step) begin
      done <= done & ~complete_onehot;
    end
    if (place_valid && place_last) begin
      done[place_slot] <= 1'b1;
    end
    if (wr_reset || core_clear) begin
      done <= '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (slot_step) begin
      complete_onehot <= {complete_onehot[TAGS-2:0], complete_onehot[TAGS-1]};
      complete_slot   <= next_slot(complete_slot);
      complete_index  <= '0;
    end else if (entry_step) begin
      complete_index  <= complete_index + 4'd1;
    end
    if (entry_step) begin
      complete_gray      <= complete_gray_step;
      complete_gray_step <= gray(complete_count_step + 8'd1);
    end
    if (slot_step) begin
      slot_count <= slot_count + 8'd1;
      slot_gray  <= gray(slot_count + 8'd1);
    end
    if (core_clear) begin
      complete_onehot    <= TAGS'(1);
      complete_slot      <= '0;
      complete_index     <= '0;
      complete_gray      <= '0;
      complete_gray_step <= gray(8'd1);
      slot_count         <= '0;
      slot_gray          <= '0;
    end
  end

  // The binary count of the next step, for the next Gray value
  always_ff @(posedge wr_clk) begin
    if (entry_step) begin
      complete_count_step <= complete_count_step + 8'd1;
    end
    if (core_clear) begin
      complete_count_step <= 8'd1;
    end
  end

  // The response switch serves first the response nearest after this slot
  assign oldest_slot = SLOT_BITS'(complete_slot);

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [1:0]      rob_rd_en;
  logic [1:0][6:0] rob_rd_addr;
  flit_t           rob_rd_data;

  ram_rob u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (rob_wr_en),
    .wr_addr (rob_wr_addr),
    .wr_data (rob_wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (rob_rd_en),
    .rd_addr (rob_rd_addr),
    .rd_data (rob_rd_data)
  );

  // ==========================================================================
  // Release
  // ==========================================================================
  // A packet starts once the slot count shows its slot complete. Its header
  // fields are then taken from the table, which frees its tag, and each
  // flit is read into the memory's output register and then the output
  // register, the upper half of flit k only once the entry count shows
  // entry k complete. An entry's space returns to cclk once its lower half
  // is read.
  logic [7:0] complete_synced;
  logic [7:0] slot_synced;

  cell_sync #(.WIDTH(8)) u_complete_sync (
    .clk (rd_clk),
    .d   (complete_gray),
    .q   (complete_synced)
  );

  cell_sync #(.WIDTH(8)) u_slot_sync (
    .clk (rd_clk),
    .d   (slot_gray),
    .q   (slot_synced)
  );

  // Packet being read
  logic [INDEX_BITS-1:0] release_slot;
  logic                  packet_active;
  logic [3:0]            packet_index;
  logic [3:0]            packet_lng;
  logic [TAG_BITS-1:0]   packet_tag;
  logic [1:0]            packet_slid;
  logic                  packet_error;
  logic                  packet_poison;

  logic [7:0] read_ptr;
  logic [7:0] read_gray;
  logic [7:0] release_addr;
  logic [7:0] released_tags;
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic       stage_poison;
  logic       out_full;
  logic       out_free;
  logic       stage_move;
  logic       read_upper;
  logic       read_lower;
  logic       read_last;
  logic       issue;
  logic       setup;

  assign out_valid = out_full && !link_closed;
  assign out_free  = !out_full || out_ready;
  assign stage_move = stage_valid && out_free;

  always_comb begin
    read_upper = packet_index + 4'd1 < packet_lng;
    read_lower = packet_index != 4'd0;
    read_last  = !read_upper;
    issue      = !link_closed && packet_active && (!stage_valid || out_free)
              && (!read_upper || (read_gray != complete_synced));
    setup      = !link_closed && (released_gray != slot_synced)
              && (!packet_active || (issue && read_last && read_lower))
              && (!stage_valid || !stage_first || out_free);
    rob_rd_en[1]   = issue && read_upper;
    rob_rd_en[0]   = issue && read_lower;
    rob_rd_addr[1] = read_ptr[6:0];
    rob_rd_addr[0] = release_addr[6:0];
  end

  // The table fields of a slot are stable from its completion until its tag
  // returns, and are taken only once the synchronized slot count covers it.
  // The header is formed from these registers, so the next packet is set up
  // only once the first flit has left the read stage. After a packet of one
  // flit that costs a cycle.
  always_ff @(posedge rd_clk) begin
    if (setup) begin
      packet_lng    <= table_lng[release_slot];
      packet_tag    <= table_tag[release_slot];
      packet_slid   <= table_slid[release_slot];
      packet_error  <= table_error[release_slot];
      packet_poison <= table_poison[release_slot];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (setup) begin
      packet_active   <= 1'b1;
      packet_index    <= '0;
      release_slot    <= next_slot(release_slot);
      released_tags   <= released_tags + 8'd1;
      released_gray   <= gray(released_tags + 8'd1);
    end else if (issue && read_last) begin
      packet_active   <= 1'b0;
    end else if (issue) begin
      packet_index    <= packet_index + 4'd1;
    end
    if (link_closed) begin
      packet_active   <= 1'b0;
    end
    if (link_clear) begin
      release_slot    <= '0;
      released_tags   <= '0;
      released_gray   <= '0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rob_rd_en[1]) begin
      read_ptr      <= read_ptr + 8'd1;
      read_gray     <= gray(read_ptr + 8'd1);
    end
    if (rob_rd_en[0]) begin
      release_addr  <= release_addr + 8'd1;
      release_gray  <= gray(release_addr + 8'd1);
    end
    if (link_clear) begin
      read_ptr      <= '0;
      read_gray     <= '0;
      release_addr  <= '0;
      release_gray  <= '0;
    end
  end

  // Read stage
  always_ff @(posedge rd_clk) begin
    if (issue) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
    if (link_closed) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) begin
      stage_first  <= !read_lower;
      stage_last   <= read_last;
      stage_poison <= packet_poison;
    end
  end

  // Header and tail formed at release
  // The tail carries only the poison mark, since the transmitter fills in
  // its other fields and the CRC.
  logic [63:0] header;
  logic [63:0] tail;

  always_comb begin
    header = '0;
    if (packet_error) begin
      header[HDR_CMD_LSB +: 6] = CMD_ERR_RS;
    end else if (packet_lng == 4'd1) begin
      header[HDR_CMD_LSB +: 6] = CMD_WR_RS;
    end else begin
      header[HDR_CMD_LSB +: 6] = CMD_RD_RS;
    end
    header[HDR_LNG_LSB +: 4]         = packet_lng;
    header[HDR_TAG_LSB +: TAG_BITS]  = packet_tag;
    header[HDR_SLID_LSB +: 2]        = packet_slid;
    header[HDR_CUB_LSB +: 3]         = cube_id;
    tail = '0;
    tail[TAIL_CRC_LSB - 64 +: 32]    = stage_poison ? CRC_POISON_MARK : 32'd0;
  end

  // Output register
  always_ff @(posedge rd_clk) begin
    if (stage_move) begin
      out_full <= 1'b1;
    end else if (out_ready) begin
      out_full <= 1'b0;
    end
    if (link_closed) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (stage_move) begin
      out_flit[63:0]   <= stage_first ? header : rob_rd_data[63:0];
      out_flit[127:64] <= stage_last ? tail : rob_rd_data[127:64];
      out_last         <= stage_last;
    end
  end

endmodule

// ============================================================================
// rsp_return.sv : tag table, reorder buffer and in-order release
// ============================================================================

module rsp_return
  import truckee_pkg::flit_t, truckee_pkg::TAG_BITS, truckee_pkg::SLOT_BITS;
  import truckee_pkg::ROB_FLITS, truckee_pkg::HDR_TAG_LSB, truckee_pkg::HDR_LNG_LSB, truckee_pkg::hdr_lng;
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
  output logic                 rsv_ready,
  output logic [SLOT_BITS-1:0] rsv_slot,
  input  logic                 in_valid,
  input  flit_t                in_flit,
  input  logic                 in_last,
  output logic [7:0]           tags_in_use,

  // Release, lclk
  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_core_rst,
  output logic                 out_valid,
  output flit_t                out_flit,
  output logic                 out_last,
  input  logic                 out_ready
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

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_flag;
  logic core_closed;
  logic core_clear;
  logic link_flag;
  logic link_closed;
  logic link_clear;
  logic draining;

  req_side_reset u_core_reset (
    .clk       (wr_clk),
    .reset     (wr_rst || wr_link_rst),
    .hold      (draining),
    .peer_flag (link_flag),
    .flag      (core_flag),
    .closed    (core_closed),
    .clear     (core_clear)
  );

  req_side_reset u_link_reset (
    .clk       (rd_clk),
    .reset     (rd_rst || rd_core_rst),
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
  logic [INDEX_BITS-1:0] alloc_slot;
  logic [7:0]            alloc_addr;
  logic [7:0]            alloc_addr_next;
  logic [7:0]            reserved_count;
  logic [7:0]            reserved_count_next;
  logic                  tag_room;
  logic [7:0]            space_free;
  logic                  reserve;

  logic [6:0]          table_base [TAGS];
  logic [3:0]          table_lng  [TAGS];
  logic [TAG_BITS-1:0] table_tag  [TAGS];

  assign rsv_ready = !core_closed && tag_room && space_free >= {4'd0, rsv_lng};
  assign rsv_slot  = SLOT_BITS'(alloc_slot);
  assign reserve   = rsv_valid && rsv_ready;

  always_comb begin
    alloc_addr_next     = alloc_addr + (reserve ? {4'd0, rsv_lng} : 8'd0);
    reserved_count_next = reserved_count + 8'(reserve);
    if (core_clear) begin
      alloc_addr_next     = '0;
      reserved_count_next = '0;
    end
  end

  // Room for the next cycle, with and without this cycle's reservation, so
  // that the handshake only selects
  logic [7:0] in_use_now;
  logic [7:0] free_now;

  assign in_use_now = reserved_count - released_seen;
  assign free_now   = ROB_DEPTH - (alloc_addr - release_seen);

  always_ff @(posedge wr_clk) begin
    if (core_clear) begin
      alloc_slot <= '0;
      tag_room   <= 1'b1;
      space_free <= ROB_DEPTH;
    end else begin
      if (reserve)
        alloc_slot <= next_slot(alloc_slot);
      tag_room   <= reserve ? in_use_now < TAG_LIMIT - 8'd1 : in_use_now < TAG_LIMIT;
      space_free <= reserve ? free_now - {4'd0, rsv_lng} : free_now;
    end
    alloc_addr     <= alloc_addr_next;
    reserved_count <= reserved_count_next;
    tags_in_use    <= core_closed ? 8'd0 : in_use_now;
  end

  always_ff @(posedge wr_clk) begin
    if (reserve) begin
      table_base[alloc_slot] <= alloc_addr[6:0];
      table_lng[alloc_slot]  <= rsv_lng;
      table_tag[alloc_slot]  <= rsv_tag;
    end
  end

  // ==========================================================================
  // Outstanding responses
  // ==========================================================================
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic       arrive;

  assign arrive = in_valid && in_last && outstanding != 8'd0;

  always_comb begin
    outstanding_next = outstanding;
    if (reserve && !arrive)
      outstanding_next = outstanding + 8'd1;
    else if (arrive && !reserve)
      outstanding_next = outstanding - 8'd1;
  end

  // After a link reset the circle stays closed until every response owed
  // by the quadrants has arrived, so no slot is reused while one is due
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      outstanding <= '0;
      draining    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      draining    <= core_closed && outstanding_next != 8'd0;
    end
  end

  // ==========================================================================
  // Response input and tag lookup
  // ==========================================================================
  logic                  in_packet;
  logic [INDEX_BITS-1:0] in_slot;
  logic [3:0]            in_index;
  logic                  in_head;
  logic [SLOT_BITS-1:0]  flit_slot;
  logic [INDEX_BITS-1:0] packet_slot;
  logic                  slot_valid;
  logic                  in_slot_valid;
  logic [3:0]            packet_index;

  assign in_head      = !in_packet;
  assign flit_slot    = in_flit[HDR_TAG_LSB +: SLOT_BITS];
  assign packet_slot  = in_head ? flit_slot[INDEX_BITS-1:0] : in_slot;
  assign slot_valid   = in_head ? flit_slot <= SLOT_BITS'(TAGS - 1) : in_slot_valid;
  assign packet_index = in_head ? 4'd0 : in_index;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      in_packet     <= !in_last;
      in_slot       <= packet_slot;
      in_slot_valid <= slot_valid;
      in_index      <= packet_index == 4'hF ? packet_index : packet_index + 4'd1;
    end
  end

  // The crossbar delivers only responses whose tag names this link
  always_ff @(posedge wr_clk) begin
    if (!wr_rst && in_valid && in_head)
      assert (in_flit[HDR_TAG_LSB + SLOT_BITS +: 2] == LINK_ID);
  end

  // Tag lookup
  // The slot is taken straight from the crossbar's output register, so the
  // lookup and the reorder buffer write are the two cclk stages
  logic                  place_valid;
  flit_t                 place_flit;
  logic                  place_last;
  logic                  place_head;
  logic [INDEX_BITS-1:0] place_slot;
  logic [3:0]            place_index;
  logic [6:0]            place_base;
  logic [3:0]            place_lng;
  logic [TAG_BITS-1:0]   place_tag;

  always_ff @(posedge wr_clk) begin
    place_valid <= in_valid && !core_closed && slot_valid;
    if (in_valid) begin
      place_flit  <= in_flit;
      place_last  <= in_last;
      place_head  <= in_head;
      place_slot  <= packet_slot;
      place_index <= packet_index;
      place_base  <= table_base[packet_slot];
      place_lng   <= table_lng[packet_slot];
      place_tag   <= table_tag[packet_slot];
    end
  end

  // Reorder buffer write
  // The header gets the host's tag back, and its LNG is set to the reserved
  // length so that release framing holds even for a response of the wrong
  // length. Flits beyond the reserved length are not written.
  logic       rob_wr_en;
  logic [6:0] rob_wr_addr;
  flit_t      rob_wr_data;

  always_comb begin
    rob_wr_en   = place_valid && place_index < place_lng;
    rob_wr_addr = place_base + {3'd0, place_index};
    rob_wr_data = place_flit;
    if (place_head) begin
      rob_wr_data[HDR_TAG_LSB +: TAG_BITS] = place_tag;
      rob_wr_data[HDR_LNG_LSB +: 4]        = place_lng;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  logic [TAGS-1:0]       done;
  logic [INDEX_BITS-1:0] complete_slot;
  logic [7:0]            complete_addr;
  logic [7:0]            complete_addr_next;
  logic [3:0]            complete_remaining;
  logic [7:0]            complete_gray;
  logic                  complete_start;
  logic                  complete_step;

  assign complete_start = !core_closed && complete_remaining == 4'd0 && done[complete_slot];
  assign complete_step  = !core_closed && (complete_remaining != 4'd0 || complete_start);

  always_comb begin
    complete_addr_next = complete_addr + 8'(complete_step);
    if (core_clear)
      complete_addr_next = '0;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst || core_clear) begin
      done <= '0;
    end else begin
      if (complete_start)
        done[complete_slot] <= 1'b0;
      if (place_valid && place_last)
        done[place_slot] <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (core_clear) begin
      complete_slot      <= '0;
      complete_remaining <= '0;
    end else if (complete_start) begin
      complete_slot      <= next_slot(complete_slot);
      complete_remaining <= table_lng[complete_slot] - 4'd1;
    end else if (complete_step) begin
      complete_remaining <= complete_remaining - 4'd1;
    end
    complete_addr <= complete_addr_next;
    complete_gray <= gray(complete_addr_next);
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic       rob_rd_en;
  logic [6:0] rob_rd_addr;
  flit_t      rob_rd_data;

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
  logic [7:0] complete_count;
  logic [7:0] complete_seen;
  logic [7:0] read_ptr;
  logic [7:0] release_addr;
  logic [7:0] release_addr_next;
  logic [7:0] released_tags;
  logic [7:0] released_tags_next;
  logic       stage_valid;
  logic       out_full;
  logic [3:0] remaining;
  logic [3:0] lng;
  logic       out_free;
  logic       stage_move;
  logic       transfer;

  req_gray_sync #(.WIDTH(8)) u_complete_sync (
    .clk   (rd_clk),
    .gray  (complete_gray),
    .count (complete_count)
  );

  assign lng        = hdr_lng(rob_rd_data) == 4'd0 ? 4'd1 : hdr_lng(rob_rd_data);
  assign out_valid  = out_full && !link_closed;
  assign transfer   = out_valid && out_ready;
  assign out_free   = !out_full || transfer;
  assign stage_move = !link_closed && stage_valid && out_free;
  assign rob_rd_en  = !link_closed && read_ptr != complete_seen && (!stage_valid || out_free);
  assign rob_rd_addr = read_ptr[6:0];

  always_comb begin
    release_addr_next  = release_addr + 8'(transfer);
    released_tags_next = released_tags + 8'(transfer && out_last);
    if (link_clear) begin
      release_addr_next  = '0;
      released_tags_next = '0;
    end
  end

  always_ff @(posedge rd_clk) begin
    complete_seen <= complete_count;
    if (link_clear)
      read_ptr <= '0;
    else if (rob_rd_en)
      read_ptr <= read_ptr + 8'd1;
    release_addr  <= release_addr_next;
    released_tags <= released_tags_next;
    release_gray  <= gray(release_addr_next);
    released_gray <= gray(released_tags_next);
  end

  // Read stage and output register
  always_ff @(posedge rd_clk) begin
    if (link_closed) begin
      stage_valid <= 1'b0;
      out_full    <= 1'b0;
      remaining   <= '0;
    end else begin
      stage_valid <= rob_rd_en || (stage_valid && !stage_move);
      if (stage_move) begin
        out_full  <= 1'b1;
        remaining <= remaining == 4'd0 ? lng - 4'd1 : remaining - 4'd1;
      end else if (transfer) begin
        out_full  <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (stage_move) begin
      out_flit <= rob_rd_data;
      out_last <= remaining == 4'd0 ? lng == 4'd1 : remaining == 4'd1;
    end
  end

endmodule

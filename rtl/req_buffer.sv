// ============================================================================
// req_buffer.sv : request buffer, packet parsing and routing
// ============================================================================

module req_buffer
  import truckee_pkg::*;
#(
  parameter int LINK = 0
) (
  // Write side, lclk
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_core_rst,
  input  logic                 wr_valid,
  input  flit_t                wr_flit,
  output logic [6:0]           wr_freed,
  output logic [6:0]           wr_free_entries,

  // Read side, cclk
  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_link_rst,
  input  config_core_t         config_core,
  input  logic [LINKS-1:0]     link_up,
  output logic                 rsv_valid,
  output logic [3:0]           rsv_lng,
  output logic [TAG_BITS-1:0]  rsv_tag,
  output logic [1:0]           rsv_slid,
  output logic                 rsv_error,
  input  logic                 rsv_ready,
  input  logic [SLOT_BITS-1:0] rsv_slot,
  output logic                 out_valid,
  output flit_t                out_flit,
  output logic [2:0]           out_dest,
  output logic                 out_last,
  input  logic                 out_ready
);

  localparam logic [1:0] LINK_ID      = 2'(LINK);
  localparam logic [6:0] DEPTH        = 7'(BUF_FLITS);
  localparam flit_t      POISON_TAIL  = {CRC_POISON_MARK, 96'h0};

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The receiver writes whenever wr_rst and wr_core_rst are low, so writes
  // are taken then and the reset handshake governs only the pointers. After
  // either reset the side drops its flits until the read side shows its
  // flag, then clears its pointers and takes writes again. Frees count again
  // once that flag falls, when the read side's free pointer is clear.
  typedef enum logic [1:0] {
    WRITE_TRACK,
    WRITE_DRAIN,
    WRITE_REFILL
  } write_state_t;

  write_state_t write_state;
  logic         reset_in;
  logic [3:0]   link_count;
  logic         link_flag;
  logic         link_closed;
  logic         core_flag;
  logic         core_seen;
  logic [6:0]   free_gray;

  logic [6:0]   write_ptr;
  logic [6:0]   write_ptr_next;
  logic [6:0]   write_gray;
  logic [6:0]   free_seen;
  logic [6:0]   free_seen_next;
  logic [6:0]   free_count;
  logic [6:0]   occupancy;
  logic [3:0]   write_remaining;
  logic         write_head;
  logic         write_skip;
  logic         write_open;
  logic         accept;
  logic         write;
  logic         token_back;
  logic         release_held;
  logic [6:0]   freed_next;

  assign reset_in = wr_rst || wr_core_rst;

  // Flag to the read side, this side's resets held for eight cycles
  always_ff @(posedge wr_clk) begin
    if (reset_in) begin
      link_count <= '0;
      link_flag  <= 1'b1;
    end else if (link_count != 4'd8) begin
      link_count <= link_count + 4'd1;
      link_flag  <= link_count != 4'd7;
    end else begin
      link_flag  <= 1'b0;
    end
  end

  cell_sync u_core_sync (
    .clk (wr_clk),
    .d   (core_flag),
    .q   (core_seen)
  );

  assign link_closed = reset_in || core_seen;

  req_gray_sync #(.WIDTH(7)) u_free_sync (
    .clk   (wr_clk),
    .gray  (free_gray),
    .count (free_count)
  );

  // Handshake state
  // Pointers clear on every entry into refill, which needs the read side's
  // flag and so a closed read side
  logic refill_entry;

  assign refill_entry = core_seen && (write_state != WRITE_REFILL || reset_in);

  always_ff @(posedge wr_clk) begin
    if (refill_entry) begin
      write_state <= WRITE_REFILL;
    end else begin
      unique case (write_state)
        WRITE_TRACK:  if (link_closed) write_state <= WRITE_DRAIN;
        WRITE_DRAIN:  write_state <= WRITE_DRAIN;
        WRITE_REFILL: if (reset_in) write_state <= WRITE_DRAIN;
                      else if (!core_seen) write_state <= WRITE_TRACK;
        default:      write_state <= WRITE_DRAIN;
      endcase
    end
  end

  assign write_open = !reset_in && (write_state == WRITE_REFILL
                                    || (write_state == WRITE_TRACK && !link_closed));

  // Write framing
  // Flits are framed by the LNG of each header offered, written or not.
  // After a flit has been dropped, writing resumes at the next header.
  // The receiver abandons its packet on either reset and starts again at a
  // header, so the framing restarts with it.
  assign write_head = write_remaining == 4'd0;

  always_ff @(posedge wr_clk) begin
    if (reset_in)
      write_remaining <= '0;
    else if (wr_valid && write_head)
      write_remaining <= hdr_lng(wr_flit) == 4'd0 ? 4'd0 : hdr_lng(wr_flit) - 4'd1;
    else if (wr_valid)
      write_remaining <= write_remaining - 4'd1;

    if (!write_open)
      write_skip <= 1'b1;
    else if (wr_valid && write_head)
      write_skip <= 1'b0;
  end

  // Writes and tokens
  // A dropped flit returns its token at once, except in a link reset. A
  // flit beyond the 64 entries is an overrun by the partner and is dropped
  // without a token.
  assign occupancy    = write_ptr - free_seen;
  assign accept       = write_open && (write_head || !write_skip);
  assign write        = wr_valid && accept && occupancy != DEPTH;
  assign token_back   = wr_valid && !accept && !wr_rst;
  assign release_held = (write_state == WRITE_TRACK && link_closed)
                     || (write_state == WRITE_REFILL && reset_in);

  always_comb begin
    write_ptr_next = write_ptr + 7'(write);
    free_seen_next = free_count;
    freed_next     = free_count - free_seen + 7'(token_back);
    if (write_state != WRITE_TRACK || link_closed) begin
      free_seen_next = free_seen;
      freed_next     = 7'(token_back);
    end
    if (release_held) begin
      free_seen_next = write_ptr;
      freed_next     = wr_rst ? 7'd0 : occupancy + 7'(token_back);
    end
    if (refill_entry) begin
      write_ptr_next = '0;
      free_seen_next = '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_ptr       <= write_ptr_next;
    write_gray      <= write_ptr_next ^ (write_ptr_next >> 1);
    free_seen       <= free_seen_next;
    wr_freed        <= freed_next;
    wr_free_entries <= DEPTH - (write_ptr_next - free_seen_next);
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic       buf_rd_en;
  logic [5:0] buf_rd_addr;
  flit_t      buf_rd_data;

  ram_req u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (write_ptr[5:0]),
    .wr_data (wr_flit),
    .rd_clk  (rd_clk),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================
  typedef enum logic [2:0] {
    STATE_STREAM,
    STATE_WAIT,
    STATE_PROBE,
    STATE_RESERVE,
    STATE_CLOSE
  } read_state_t;

  read_state_t state;
  logic        core_closed;
  logic        core_clear;
  logic        closing;
  logic [6:0]  write_count;

  assign closing = state == STATE_CLOSE;

  req_side_reset #(.FOLLOW(1'b1)) u_core_reset (
    .clk       (rd_clk),
    .reset     (rd_rst || rd_link_rst),
    .hold      (closing),
    .peer_flag (link_flag),
    .flag      (core_flag),
    .closed    (core_closed),
    .clear     (core_clear)
  );

  req_gray_sync #(.WIDTH(7)) u_write_sync (
    .clk   (rd_clk),
    .gray  (write_gray),
    .count (write_count)
  );

  // Pointers and stages
  logic [6:0]  write_seen;
  logic [6:0]  fetch_ptr;
  logic [6:0]  done_ptr;
  logic [6:0]  free_ptr;
  logic        stage_valid;
  logic [6:0]  stage_ptr;
  logic [3:0]  remaining;
  logic [6:0]  head_ptr;
  logic [3:0]  head_lng;
  logic        out_full;
  logic        ready_before;

  // Configuration as routing sees it
  config_core_t routing;

  // Header at the read stage
  logic [5:0]  cmd;
  logic [3:0]  lng;
  logic [2:0]  cub;
  logic        response;
  logic        local_request;
  logic        poisoned;
  logic [2:0]  dest;
  flit_t       head_flit;

  always_comb begin
    cmd           = hdr_cmd(buf_rd_data);
    lng           = hdr_lng(buf_rd_data) == 4'd0 ? 4'd1 : hdr_lng(buf_rd_data);
    cub           = hdr_cub(buf_rd_data);
    response      = is_response(cmd);
    local_request = !response && cub == routing.cube_id;
    poisoned      = buf_rd_data[TAIL_CRC_LSB +: 32] == CRC_POISON_MARK;

    if (response)
      dest = {1'b1, routing.host_links != '0 ? hdr_slid(buf_rd_data) : routing.upstream};
    else if (local_request)
      dest = {1'b0, hdr_quad(buf_rd_data)};
    else
      dest = {1'b1, routing.route[{cub, 1'b0} +: 2]};

    head_flit = buf_rd_data;
    if (!response && routing.host_links[LINK])
      head_flit[HDR_SLID_LSB +: 2] = LINK_ID;
  end

  // Blocked outputs
  // A packet for a link that is not initialized, or for the link it came in
  // on, is dropped as it is read, so that a header whose cube ID was
  // corrupted can neither stall the buffer behind a link that never takes it
  // nor travel back and forth between two cubes. The masks are registered,
  // so only a select follows the memory read. Every configuration field that
  // routing reads is registered at the same edge as the masks, so that a
  // header read just after a CONFIG or ROUTE write, or an rrst_n, is routed
  // wholly by the old or wholly by the new copy.
  logic [LINKS-1:0] link_blocked;
  logic [CUBES-1:0] cube_blocked;
  logic             response_blocked;
  logic             blocked;

  always_ff @(posedge rd_clk) begin
    for (int out = 0; out < LINKS; out++) begin
      link_blocked[out] <= !link_up[out] || out == LINK;
    end
    for (int cube = 0; cube < CUBES; cube++) begin
      cube_blocked[cube] <= link_blocked[config_core.route[2 * cube +: 2]];
    end
    response_blocked <= link_blocked[config_core.upstream];
    routing          <= config_core;
  end

  always_comb begin
    if (local_request)
      blocked = 1'b0;
    else if (response && routing.host_links != '0)
      blocked = link_blocked[hdr_slid(buf_rd_data)];
    else if (response)
      blocked = response_blocked;
    else
      blocked = cube_blocked[cub];
  end

  // Flow control
  logic stream;
  logic out_free;
  logic transfer;
  logic stage_move;
  logic stage_head;
  logic park;
  logic park_long;
  logic offer;
  logic overwrite;
  logic whole;
  logic available;
  logic drop_probe;
  logic reserved;
  logic close_start;
  logic filler;
  logic discarding;
  logic skip;
  logic skip_move;

  assign stream      = state == STATE_STREAM && !core_closed;
  assign transfer    = out_valid && out_ready;
  assign out_free    = !out_full || transfer;
  assign available   = fetch_ptr != write_seen;
  assign whole       = (write_seen - head_ptr) >= {3'd0, head_lng};

  // A poisoned one-flit local request leaves the stage without being
  // loaded, and a dropped packet leaves it without the output register
  assign stage_head  = remaining == 4'd0;
  assign skip        = stage_head ? blocked : discarding;
  assign stage_move  = stream && stage_valid && (out_free || skip);
  assign skip_move   = stage_move && skip;
  assign park        = stage_move && stage_head && local_request && !(lng == 4'd1 && poisoned);
  assign park_long   = park && lng != 4'd1;
  assign offer       = stage_move && !skip && !(stage_head && local_request);
  assign drop_probe  = state == STATE_PROBE && !core_closed && poisoned;
  assign reserved    = rsv_valid && rsv_ready;
  assign filler      = closing && remaining != 4'd0 && out_free;

  // A packet whose header has been offered is always finished, because the
  // crossbar may already hold an output for it
  assign close_start = core_closed && !rd_rst && !closing && state == STATE_STREAM
                    && ((remaining != 4'd0 && !discarding) || out_full);

  // Memory reads
  // The crossbar's ready comes late, so it does not enter the read enable.
  // A flit is read while the stage is full if the output moved in the last
  // cycle, and a stage flit that this read overwrites without moving is read
  // again.
  assign overwrite = state == STATE_STREAM && buf_rd_en && stage_valid && !stage_move;

  always_comb begin
    buf_rd_en = 1'b0;
    unique case (state)
      STATE_STREAM:  buf_rd_en = stream && available && (!stage_valid || !out_full || ready_before);
      STATE_WAIT:    buf_rd_en = !core_closed && whole;
      STATE_PROBE:   buf_rd_en = !core_closed;
      STATE_RESERVE: buf_rd_en = !core_closed && available && !stage_valid;
      default:       buf_rd_en = 1'b0;
    endcase
  end

  assign buf_rd_addr = fetch_ptr[5:0];

  // Read state
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      state     <= STATE_STREAM;
      remaining <= '0;
    end else if (close_start) begin
      state     <= STATE_CLOSE;
      if (discarding)
        remaining <= '0;
    end else if (core_closed && !closing) begin
      state     <= STATE_STREAM;
      remaining <= '0;
    end else begin
      unique case (state)
        STATE_STREAM: begin
          if (park_long)
            state <= STATE_WAIT;
          else if (park)
            state <= STATE_RESERVE;
          if (offer || park || skip_move)
            remaining <= stage_head ? lng - 4'd1 : remaining - 4'd1;
        end
        STATE_WAIT: begin
          if (buf_rd_en)
            state <= STATE_PROBE;
        end
        STATE_PROBE: begin
          if (poisoned) begin
            state     <= STATE_STREAM;
            remaining <= '0;
          end else begin
            state     <= STATE_RESERVE;
          end
        end
        STATE_RESERVE: begin
          if (reserved)
            state <= STATE_STREAM;
        end
        STATE_CLOSE: begin
          if (filler)
            remaining <= remaining - 4'd1;
          if (remaining == 4'd0 && out_free)
            state <= STATE_STREAM;
        end
        default: state <= STATE_STREAM;
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || core_closed)
      discarding <= 1'b0;
    else if (skip_move)
      discarding <= stage_head ? lng != 4'd1 : remaining != 4'd1;
  end

  // Read pointers
  always_ff @(posedge rd_clk) begin
    write_seen <= write_count;

    if (core_clear) begin
      fetch_ptr <= '0;
      done_ptr  <= '0;
      free_ptr  <= '0;
      free_gray <= '0;
    end else if (!core_closed) begin
      if (park_long)
        fetch_ptr <= stage_ptr + 7'(lng) - 7'd1;
      else if (overwrite)
        fetch_ptr <= stage_ptr;
      else if (state == STATE_WAIT && buf_rd_en)
        fetch_ptr <= head_ptr + 7'd1;
      else if (drop_probe)
        fetch_ptr <= head_ptr + 7'(head_lng);
      else if (buf_rd_en)
        fetch_ptr <= fetch_ptr + 7'd1;

      if (stage_move)
        done_ptr <= done_ptr + 7'd1;
      else if (drop_probe)
        done_ptr <= done_ptr + 7'(head_lng) - 7'd1;

      // The published pointer steps once a cycle, so a drop of a whole
      // packet reaches the write side as single Gray steps
      if (free_ptr != done_ptr) begin
        free_ptr  <= free_ptr + 7'd1;
        free_gray <= (free_ptr + 7'd1) ^ ((free_ptr + 7'd1) >> 1);
      end
    end
  end

  // Read stage, the memory's own output register
  always_ff @(posedge rd_clk) begin
    ready_before <= out_ready;

    if (rd_rst || core_closed) begin
      stage_valid <= 1'b0;
    end else begin
      if (buf_rd_en && !overwrite)
        stage_ptr <= fetch_ptr;
      unique case (state)
        STATE_STREAM:  stage_valid <= buf_rd_en ? !(park_long || overwrite) : stage_valid && !stage_move;
        STATE_PROBE:   stage_valid <= buf_rd_en && !poisoned;
        STATE_RESERVE: stage_valid <= buf_rd_en || stage_valid;
        default:       stage_valid <= 1'b0;
      endcase
    end
  end

  // Parked local request
  // A local request of more than one flit waits in the output register
  // until its tail is written, then the tail is read to see whether it is
  // poisoned, and the body is read again after the reservation.
  always_ff @(posedge rd_clk) begin
    if (park) begin
      head_ptr <= stage_ptr;
      head_lng <= lng;
      rsv_lng   <= rsp_lng(cmd);
      rsv_tag   <= hdr_tag(buf_rd_data);
      rsv_slid  <= head_flit[HDR_SLID_LSB +: 2];
      rsv_error <= !is_request(cmd);
    end
  end

  assign rsv_valid = state == STATE_RESERVE && !core_closed;

  // Output register, the crossbar request
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      out_full <= 1'b0;
    end else if (close_start || closing) begin
      if (filler)
        out_full <= 1'b1;
      else if (transfer)
        out_full <= 1'b0;
    end else if (core_closed) begin
      out_full <= 1'b0;
    end else if (offer || park || reserved) begin
      out_full <= 1'b1;
    end else if (transfer || drop_probe) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (filler) begin
      out_flit <= remaining == 4'd1 ? POISON_TAIL : '0;
      out_last <= remaining == 4'd1;
    end else if (reserved) begin
      out_flit[HDR_TAG_LSB +: TAG_BITS] <= {LINK_ID, rsv_slot};
    end else if (offer || park) begin
      out_flit <= stage_head ? head_flit : buf_rd_data;
      out_last <= stage_head ? lng == 4'd1 : remaining == 4'd1;
      if (stage_head)
        out_dest <= dest;
    end
  end

  // A parked header fills the output register but is not offered
  assign out_valid = out_full && !rd_rst && state != STATE_WAIT && state != STATE_PROBE
                  && state != STATE_RESERVE;

endmodule

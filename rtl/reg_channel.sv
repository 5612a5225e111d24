// ============================================================================
// reg_channel.sv : register-clock side of one domain handshake
// ============================================================================

module reg_channel #(
  parameter int DATA_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Register port side
  input  logic                 start,
  input  logic [DATA_BITS-1:0] start_data,
  output logic                 idle,
  output logic                 done,

  // Crossing to the domain
  output logic                 request,
  output logic [DATA_BITS-1:0] data,
  input  logic                 acknowledge
);

  // Request and acknowledge both return to zero. A reset of the domain clears
  // its acknowledge, which then reads as a transfer still to be done, never
  // as one that is done.
  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_state_t;

  channel_state_t state;
  logic           acknowledge_sync;

  cell_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign idle = (state == CHANNEL_IDLE) && !acknowledge_sync;
  assign done = (state == CHANNEL_REQUEST) && acknowledge_sync;

  // The request is a flop of its own, set and cleared with the state, so
  // that the domain's synchronizer never sees a decode of two state bits
  // that could glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= CHANNEL_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        CHANNEL_IDLE: begin
          if (start && idle) begin
            state   <= CHANNEL_REQUEST;
            request <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (acknowledge_sync) begin
            state   <= CHANNEL_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  // Held until the next transfer, so the domain may sample it at any time
  // while the request is high
  always_ff @(posedge clk) begin
    if (start && idle) begin
      data <= start_data;
    end
  end

endmodule

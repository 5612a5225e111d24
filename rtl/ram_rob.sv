// ============================================================================
// ram_rob.sv : reorder buffer store, 128 entries on two clocks
// ============================================================================

module ram_rob (
  input  logic            wr_clk,
  input  logic [1:0]      wr_en,
  input  logic [1:0][6:0] wr_addr,
  input  logic [127:0]    wr_data,
  input  logic            rd_clk,
  input  logic [1:0]      rd_en,
  input  logic [1:0][6:0] rd_addr,
  output logic [127:0]    rd_data
);

  // Low and high halves of each flit, each with its own addresses
  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_128x64 u_ram (
      .wclk      (wr_clk),
      .wen_in    (wr_en[half]),
      .waddr_in  (wr_addr[half]),
      .wdata_in  (wr_data[half*64 +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rd_clk),
      .ren_in    (rd_en[half]),
      .raddr_in  (rd_addr[half]),
      .rdata_out (rd_data[half*64 +: 64])
    );
  end

endmodule

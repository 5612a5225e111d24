// ============================================================================
// ram_rob.sv : reorder buffer store, 128 flits on two clocks
// ============================================================================

module ram_rob (
  input  logic         wr_clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_clk,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // Low and high halves of each flit at one address
  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_128x64 u_ram (
      .wclk      (wr_clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data[half*64 +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rd_clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_addr),
      .rdata_out (rd_data[half*64 +: 64])
    );
  end

endmodule

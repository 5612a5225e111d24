// ============================================================================
// reg_select_check.sv : status select hold at its crossing
// ============================================================================

`timescale 1ns/1ps

module reg_select_check (
  input logic       reg_clk,
  input logic       reg_rst,
  input logic       request,
  input logic       acknowledge,
  input logic [3:0] select
);

  logic [3:0] select_before;
  logic       request_before;
  logic       acknowledge_before;
  bit         started = 0;

  // lclk copies the select in every cycle, so it may change only at an rclk
  // edge before which the channel's request and the domain's acknowledge
  // were both low
  always @(posedge reg_clk) begin
    if (reg_rst)
      started = 0;
    else if (started && select !== select_before)
      status_select_held: assert (!request_before && !acknowledge_before)
        else tb_pkg::error($sformatf("status_select_held: select %h became %h, request %b, acknowledge %b",
                                     select_before, select, request_before, acknowledge_before));
    if (!reg_rst)
      started = 1;
    select_before = select;
    request_before = request;
    acknowledge_before = acknowledge;
  end

endmodule

bind reg_port reg_select_check u_select_check (
  .reg_clk     (reg_clk),
  .reg_rst     (reg_rst),
  .request     (link_request),
  .acknowledge (link_acknowledge),
  .select      (link_select)
);

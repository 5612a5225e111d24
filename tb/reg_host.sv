// ============================================================================
// reg_host.sv : four-phase register port host
// ============================================================================

`timescale 1ns/1ps

module reg_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_wr,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import tb_pkg::*;

  bit check_outputs = 0;
  bit busy = 0;
  int timeout_cycles = 400;
  int accesses = 0;
  int reset_cycles = 0;
  int ack_cycles = 0;

  initial begin
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------
  // The port is driven and sampled on the falling edge, away from the edge
  // on which the block samples, so that no simulator's ordering matters.
  // The acknowledge may rise only while a request is up, and must stay low
  // while rrst_n is held low past its synchronizer.
  bit ack_seen = 0;

  always @(negedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (check_outputs) begin
      if ($isunknown(reg_ack))
        error("reg_ack is unknown");
      else if (reg_ack && reset_cycles > 3)
        error("reg_ack high while rrst_n is low");
      else if (reg_ack && !ack_seen && !busy)
        error($sformatf("reg_ack rose without a request at %04h", reg_addr));
    end
    ack_seen = (reg_ack === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        output bit [31:0] value, input bit at_once = 0);
    int waited = 0;
    if (!at_once)
      while (busy)
        @(negedge clk);
    busy = 1;
    if (!at_once)
      @(negedge clk);
    if (reg_ack === 1'b1)
      error($sformatf("reg_ack high before the access to %04h", address));
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    value = '0;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    ack_cycles = waited;
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for the %s of %04h", write ? "write" : "read", address));
    else if (!write) begin
      if ($isunknown(reg_rdata))
        error($sformatf("reg_rdata unknown for %04h", address));
      value = reg_rdata;
    end
    else if (reg_rdata !== '0)
      error($sformatf("reg_rdata %08h on the write of %04h", reg_rdata, address));
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < timeout_cycles);
    if (reg_ack !== 1'b0)
      error($sformatf("reg_ack stuck after the access to %04h", address));
    accesses++;
    busy = 0;
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] value);
    access(0, address, '0, value);
  endtask

  task automatic expect_value(input bit [15:0] address, input bit [31:0] want, input bit [31:0] mask = '1);
    bit [31:0] value;
    read(address, value);
    if ((value & mask) != (want & mask))
      error($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, value, want, mask));
  endtask

endmodule

`timescale 1ns/1ps

// Configuration master: four-phase request and acknowledge on cfg_clk
module wiu_tb_cfg_master
  import wiu_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // A held request can wait out a core reset, so allow a few microseconds
  localparam int TIMEOUT_CYCLES = 1500;

  // One transfer at a time, posted by the test and served by the process below
  bit          pending = 0;
  bit          request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_aborted;
  bit          ack_seen;
  bit          hold_through_reset = 0;
  event        raised;
  int          transfers;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ack_seen = 0;
    transfers = 0;
  end

  function automatic void post(bit write, logic [7:0] addr, logic [31:0] wdata);
    if (pending) bench_fail("configuration master given a second transfer while busy");
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    pending = 1;
  endfunction

  // The master shares the configuration reset: it drops its request and gives up the transfer,
  // unless a test holds the request through the reset on purpose.
  // It drives and samples on the falling edge of cfg_clk, half a cycle away from the edge at
  // which the unit samples cfg_req and drives cfg_ack. With both on the rising edge the order of
  // evaluation decided whether the unit saw a new request at once, and the mutants check's build
  // took each transfer one cfg_clk cycle later than the RTL.
  initial begin
    forever begin
      int waited;
      wait (pending);
      response_aborted = 0;
      response_rdata = '0;
      ack_seen = 0;

      @(negedge cfg_clk);
      waited = 0;
      while ((!cfg_rst_n && !hold_through_reset) || cfg_ack) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > TIMEOUT_CYCLES) bench_fail($sformatf("configuration port busy for %0d cycles before access to %h", waited, request_addr));
      end

      cfg_req = 1'b1;
      cfg_write = request_write;
      cfg_addr = request_addr;
      cfg_wdata = request_wdata;
      -> raised;

      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (!cfg_rst_n && !hold_through_reset) begin
          cfg_req = 1'b0;
          response_aborted = 1;
          break;
        end
        if (waited > TIMEOUT_CYCLES)
          bench_fail($sformatf("no acknowledge for %s of %h after %0d cycles", request_write ? "write" : "read", request_addr, waited));
      end while (!cfg_ack);

      if (!response_aborted) begin
        ack_seen = 1;
        response_rdata = cfg_rdata;
        cfg_req = 1'b0;
        if (trace) $display("%t cfg %s %h data %h", $realtime, request_write ? "write" : "read", request_addr,
                            request_write ? request_wdata : response_rdata);
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
          if (!cfg_rst_n && !hold_through_reset) begin
            response_aborted = 1;
            break;
          end
          if (waited > TIMEOUT_CYCLES) bench_fail($sformatf("acknowledge of access to %h stays high after the request fell", request_addr));
        end while (cfg_ack);
      end
      transfers++;
      pending = 0;
    end
  end

endmodule

`timescale 1ns/1ps

// Port assertions on the unit's outputs
module wiu_tb_checks
  import wiu_tb_pkg::*;
(
  input logic          clk,
  input logic          cfg_clk,
  input logic          rst_n,
  input logic          cfg_rst_n,
  input longint        cycle,
  input logic [7:0]    fe_credit,
  input logic [47:0]   fe_credit_warp,
  input logic [3:0]    fe_redirect,
  input logic [23:0]   fe_redirect_warp,
  input logic [119:0]  fe_redirect_pc,
  input logic [7:0]    dsp_valid,
  input logic [511:0]  dsp_op,
  input logic          cfg_req,
  input logic          cfg_write,
  input logic          cfg_ack,
  input logic [31:0]   cfg_rdata
);

  // Edges of clk that sampled the core reset low, and high since it ended
  int low_edges = 0;
  int high_edges = 0;
  bit core_ready = 0;
  int cfg_high_edges = 0;
  int cfg_low_edges = 0;
  bit cfg_ready = 0;

  // The reset reaches the core registers through four stages, so they clear at the fifth edge
  // and the outputs read low from the sixth. They stay low through edge 5 after the release.
  always @(posedge clk) begin
    bit quiet;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      quiet = (low_edges >= 6);
    end else begin
      high_edges++;
      quiet = (low_edges >= 6 && high_edges <= 5);
      if (high_edges > 5) begin
        low_edges = 0;
        core_ready = 1;
      end
    end
    if (quiet && (fe_credit !== 8'd0 || fe_redirect !== 4'd0 || dsp_valid !== 8'd0))
      bench_fail($sformatf("cycle %0d: core in reset drives fe_credit %b, fe_redirect %b, dsp_valid %b",
                           cycle, fe_credit, fe_redirect, dsp_valid));
  end

  // The configuration side resets through its own two-flop synchronizer, so cfg_ack reads low
  // from the fourth edge of a configuration reset until a request is taken after it
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_high_edges = 0;
      cfg_low_edges++;
      if (cfg_low_edges >= 4 && cfg_ack !== 1'b0) bench_fail("cfg_ack high during a configuration reset");
    end else begin
      cfg_high_edges++;
      if (cfg_high_edges <= 2 && cfg_low_edges >= 4 && cfg_ack !== 1'b0)
        bench_fail($sformatf("cfg_ack high at edge %0d after a configuration reset", cfg_high_edges));
      if (cfg_high_edges > 2) begin
        cfg_ready = 1;
        cfg_low_edges = 0;
      end
    end
  end

  // Control outputs
  a_control_known: assert property (@(posedge clk) disable iff (!core_ready || !rst_n)
    !$isunknown({fe_credit, fe_redirect, dsp_valid}))
    else bench_fail($sformatf("cycle %0d: unknown value on fe_credit, fe_redirect or dsp_valid", cycle));

  a_ack_known: assert property (@(posedge cfg_clk) disable iff (!cfg_ready || !cfg_rst_n)
    !$isunknown(cfg_ack))
    else bench_fail("unknown value on cfg_ack");

  for (genvar k = 0; k < 8; k++) begin : g_port
    a_op_known: assert property (@(posedge clk) disable iff (!core_ready || !rst_n)
      dsp_valid[k] |-> !$isunknown(dsp_op[64*k +: 64]))
      else bench_fail($sformatf("cycle %0d: dispatch port %0d valid with an unknown operation", cycle, k));
    a_op_form: assert property (@(posedge clk) disable iff (!core_ready || !rst_n)
      dsp_valid[k] |-> (dsp_op[64*k + 46 +: 8] != 8'd0))
      else bench_fail($sformatf("cycle %0d: dispatch port %0d carries %h with an empty mask", cycle, k, dsp_op[64*k +: 64]));
    a_credit_lane: assert property (@(posedge clk) disable iff (!core_ready || !rst_n)
      fe_credit[k] |-> (!$isunknown(fe_credit_warp[6*k +: 6]) && fe_credit_warp[6*k + 3 +: 3] == 3'(k)))
      else bench_fail($sformatf("cycle %0d: credit on lane %0d names warp %h", cycle, k, fe_credit_warp[6*k +: 6]));
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    a_redirect_form: assert property (@(posedge clk) disable iff (!core_ready || !rst_n)
      fe_redirect[q] |-> (!$isunknown({fe_redirect_warp[6*q +: 6], fe_redirect_pc[30*q +: 30]}) &&
                          fe_redirect_warp[6*q + 4 +: 2] == 2'(q)))
      else bench_fail($sformatf("cycle %0d: redirect of quadrant %0d names warp %h", cycle, q, fe_redirect_warp[6*q +: 6]));
  end

  // Handshake. The master drops cfg_req half a cycle after it sees cfg_ack, so the request is
  // checked at the edge that raised the acknowledge.
  a_ack_after_request: assert property (@(posedge cfg_clk) disable iff (!cfg_ready || !cfg_rst_n)
    $rose(cfg_ack) |-> $past(cfg_req))
    else bench_fail("cfg_ack rose without a request");

  a_read_data_stable: assert property (@(posedge cfg_clk) disable iff (!cfg_ready || !cfg_rst_n || !rst_n)
    (cfg_ack && $past(cfg_ack) && cfg_req && $past(cfg_req) && !cfg_write) |-> $stable(cfg_rdata))
    else bench_fail("cfg_rdata changed while cfg_ack and cfg_req were high");

endmodule

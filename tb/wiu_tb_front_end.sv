`timescale 1ns/1ps

// Front-end model: fetches each warp from its last redirect and sends on its own lane against credits
module wiu_tb_front_end
  import wiu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,
  output logic [7:0]    fe_valid,
  output logic [511:0]  fe_op,
  output logic [47:0]   fe_warp,
  input  logic [7:0]    fe_credit,
  input  logic [47:0]   fe_credit_warp,
  input  logic [3:0]    fe_redirect,
  input  logic [23:0]   fe_redirect_warp,
  input  logic [119:0]  fe_redirect_pc
);

  localparam int RESUME_CYCLES = 4;

  int          credits [WARPS];
  bit          fetching [WARPS];
  logic [29:0] fetch_pc [WARPS];
  longint      resume_cycle [WARPS];
  int          redirects [WARPS];
  logic [29:0] first_redirect_pc [WARPS];
  int          sent [WARPS];
  int          next_warp [8];
  int          last_redirect [4];
  longint      redirect_delay;

  // Lane traffic that a test places directly
  logic [7:0]  inject_valid = '0;
  logic [63:0] inject_op [8];
  logic [5:0]  inject_warp [8];

  // An operation that a test sends in the cycle after a warp's exit, with its own credit
  bit          follow_exit [WARPS];
  logic [63:0] follow_op [WARPS];
  int          follow_lane_warp [8];
  int          followed [WARPS];

  initial begin
    fe_valid = '0;
    fe_op = '0;
    fe_warp = '0;
    clear();
  end

  function automatic void clear();
    for (int w = 0; w < WARPS; w++) begin
      credits[w] = 8;
      fetching[w] = 0;
      fetch_pc[w] = '0;
      resume_cycle[w] = 0;
      redirects[w] = 0;
      first_redirect_pc[w] = '0;
      sent[w] = 0;
    end
    for (int i = 0; i < 8; i++) next_warp[i] = 0;
    for (int w = 0; w < WARPS; w++) redirect_owed[w] = -1;
    for (int q = 0; q < 4; q++) last_redirect[q] = 15;
    redirect_delay = 1000;
    for (int w = 0; w < WARPS; w++) begin
      follow_exit[w] = 0;
      followed[w] = 0;
    end
    for (int i = 0; i < 8; i++) follow_lane_warp[i] = -1;
  endfunction

  // Redirects go round robin over the warps of a quadrant. An exit that leaves entries makes its
  // redirect pending from the cycle it is dispatched, so a redirect for warp g must not pass over
  // such a warp that lies between the last one reported and g. The delay from the exit to its
  // redirect is taken as the least one seen, which is never below the true one.
  function automatic void check_redirect_order(int q, int warp);
    int local_warp;
    local_warp = warp % 16;
    if (redirect_owed[warp] >= 0 && cycle - redirect_owed[warp] < redirect_delay) redirect_delay = cycle - redirect_owed[warp];
    for (int step = 1; step < 16; step++) begin
      int other;
      other = 16 * q + (last_redirect[q] + step) % 16;
      if (other == warp) break;
      if (redirect_owed[other] >= 0 && redirect_owed[other] + redirect_delay <= cycle)
        bench_fail($sformatf("cycle %0d: redirect of warp %0d after warp %0d passes over warp %0d, whose exit at cycle %0d left entries",
                             cycle, warp, 16 * q + last_redirect[q], other, redirect_owed[other]));
    end
    last_redirect[q] = local_warp;
    redirect_owed[warp] = -1;
  endfunction

  // Place an operation on a lane at the next edge, outside the model's own fetch
  function automatic void inject(int lane, int warp, logic [63:0] word, bit spend_credit);
    inject_valid[lane] = 1'b1;
    inject_warp[lane] = 6'(warp);
    inject_op[lane] = word;
    if (spend_credit) credits[warp]--;
  endfunction

  function automatic bit can_send(int warp);
    return fetching[warp] && cycle >= resume_cycle[warp] && credits[warp] > 0;
  endfunction

  always @(posedge clk) begin
    logic [7:0]   valid;
    logic [511:0] op;
    logic [47:0]  warp_field;

    valid = '0;
    op = '0;
    warp_field = '0;

    if (!rst_n) begin
      clear();
    end else begin
      // Credits
      for (int i = 0; i < 8; i++) begin
        if (fe_credit[i]) begin
          int warp;
          warp = int'(fe_credit_warp[6*i +: 6]);
          if (warp / 8 != i) bench_fail($sformatf("cycle %0d: credit on lane %0d names warp %0d of another buffer", cycle, i, warp));
          if (credits[warp] >= 8) bench_fail($sformatf("cycle %0d: credit returned for warp %0d, which has spent none", cycle, warp));
          credits[warp]++;
        end
      end

      // Redirects
      for (int q = 0; q < 4; q++) begin
        if (fe_redirect[q]) begin
          int warp;
          logic [29:0] pc;
          warp = int'(fe_redirect_warp[6*q +: 6]);
          pc = fe_redirect_pc[30*q +: 30];
          if (warp / 16 != q) bench_fail($sformatf("cycle %0d: redirect of quadrant %0d names warp %0d", cycle, q, warp));
          if (!launch_requested[warp]) bench_fail($sformatf("cycle %0d: redirect for warp %0d, which was never launched", cycle, warp));
          if (fetching[warp]) bench_fail($sformatf("cycle %0d: redirect for warp %0d to %h while it is still fetched at %h", cycle, warp, pc, fetch_pc[warp]));
          if (!program_image.exists(pc)) bench_fail($sformatf("cycle %0d: redirect for warp %0d to %h, where the program has no operation", cycle, warp, pc));
          check_redirect_order(q, warp);
          if (redirects[warp] == 0) first_redirect_pc[warp] = pc;
          fetching[warp] = 1;
          fetch_pc[warp] = pc;
          resume_cycle[warp] = cycle + longint'(RESUME_CYCLES) - 1;
          redirects[warp]++;
          if (trace) $display("cycle %0d: redirect warp %0d to %h", cycle, warp, pc);
        end
      end

      // One operation per lane, round robin over the lane's warps
      for (int i = 0; i < 8; i++) begin
        if (!inject_valid[i]) begin
          for (int k = 0; k < 8; k++) begin
            int warp;
            warp = 8 * i + (next_warp[i] + k) % 8;
            if (can_send(warp)) begin
              logic [63:0] word;
              if (!program_image.exists(fetch_pc[warp])) bench_fail($sformatf("cycle %0d: warp %0d fetches %h, where the program has no operation", cycle, warp, fetch_pc[warp]));
              word = program_image[fetch_pc[warp]];
              valid[i] = 1'b1;
              op[64*i +: 64] = word;
              warp_field[6*i +: 6] = 6'(warp);
              credits[warp]--;
              sent[warp]++;
              send_cycle[warp].push_back(cycle);
              fetch_pc[warp] = fetch_pc[warp] + 30'd1;
              if (word[35:34] == KIND_BRANCH || word[35:34] == KIND_EXIT) fetching[warp] = 0;
              if (word[35:34] == KIND_EXIT && follow_exit[warp]) follow_lane_warp[i] = warp;
              next_warp[i] = (warp % 8 + 1) % 8;
              break;
            end
          end
        end
      end
    end

    // Injected traffic also reaches the pins during a reset
    for (int i = 0; i < 8; i++) begin
      if (inject_valid[i]) begin
        valid[i] = 1'b1;
        op[64*i +: 64] = inject_op[i];
        warp_field[6*i +: 6] = inject_warp[i];
      end
    end
    inject_valid = '0;

    for (int i = 0; i < 8; i++) begin
      if (follow_lane_warp[i] >= 0) begin
        if (credits[follow_lane_warp[i]] == 0) bench_fail($sformatf("cycle %0d: no credit left for the operation after the exit of warp %0d", cycle, follow_lane_warp[i]));
        inject(i, follow_lane_warp[i], follow_op[follow_lane_warp[i]], 1'b1);
        follow_exit[follow_lane_warp[i]] = 0;
        followed[follow_lane_warp[i]]++;
        follow_lane_warp[i] = -1;
      end
    end

    fe_valid <= valid;
    fe_op <= op;
    fe_warp <= warp_field;
  end

endmodule

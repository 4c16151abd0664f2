`timescale 1ns/100fs

// Top-level testbench of the unit: one directed run per +test= name
module wiu_tb;
  import wiu_tb_pkg::*;

  localparam real CFG_PERIOD_NS = 3.333;
  // The clk edges fall on whole picoseconds and the cfg_clk edges half a picosecond off them, so
  // no edge of one clock meets an edge of the other. The two periods have no common factor, so on
  // a picosecond grid the edges would meet every 3,333 cycles of clk, and the order of evaluation
  // would then decide which clock's flops see the other's new value.
  localparam real CFG_PHASE_NS = 1.2375;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CFG_RESET_CYCLES = 4;
  localparam int  STALL_CYCLES = 2000;
  localparam longint MAX_CYCLES = 200000;
  localparam int  SWEEP = 32;
  localparam int  SWEEP_STEP = 2;
  localparam int  CFG_PHASES = 12;
  localparam int  WARM_UP = 500;
  localparam int  WINDOW = 4000;

  // Clocks
  real    period_ns;
  logic   clk = 1'b0;
  logic   cfg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.851;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    period_ns = period_ps / 1000.0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #1.666;
      cfg_clk = 1'b0;
      #1.667;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Clock edges and the bench's changes of the asynchronous pins never share a time step
  realtime clk_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;
  realtime pin_change_time = -1.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (clk_edge_time == cfg_edge_time || clk_edge_time == pin_change_time)
      bench_fail($sformatf("clk edge at %.4f ns meets a cfg_clk edge or a pin change", clk_edge_time));
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    if (cfg_edge_time == clk_edge_time || cfg_edge_time == pin_change_time)
      bench_fail($sformatf("cfg_clk edge at %.4f ns meets a clk edge or a pin change", cfg_edge_time));
  end

  // Unit ports
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [7:0]    fe_valid;
  logic [511:0]  fe_op;
  logic [47:0]   fe_warp;
  logic [7:0]    fe_credit;
  logic [47:0]   fe_credit_warp;
  logic [3:0]    fe_redirect;
  logic [23:0]   fe_redirect_warp;
  logic [119:0]  fe_redirect_pc;
  logic [7:0]    dsp_valid;
  logic [511:0]  dsp_op;
  logic [6143:0] dsp_operand;
  logic [7:0]    wb_valid;
  logic [79:0]   wb_reg;
  logic [63:0]   wb_mask;
  logic [2047:0] wb_data;
  logic [3:0]    br_valid;
  logic [15:0]   br_warp;
  logic [31:0]   br_taken;
  logic [119:0]  br_target;
  logic          cfg_req;
  logic          cfg_write;
  logic [7:0]    cfg_addr;
  logic [31:0]   cfg_wdata;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_en = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  always @(rst_n, cfg_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata) begin
    pin_change_time = $realtime;
    if (pin_change_time == clk_edge_time || pin_change_time == cfg_edge_time)
      bench_fail($sformatf("reset or configuration pin changes at %.4f ns, on a clock edge", pin_change_time));
  end

  wiu dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fe_valid         (fe_valid),
    .fe_op            (fe_op),
    .fe_warp          (fe_warp),
    .fe_credit        (fe_credit),
    .fe_credit_warp   (fe_credit_warp),
    .fe_redirect      (fe_redirect),
    .fe_redirect_warp (fe_redirect_warp),
    .fe_redirect_pc   (fe_redirect_pc),
    .dsp_valid        (dsp_valid),
    .dsp_op           (dsp_op),
    .dsp_operand      (dsp_operand),
    .wb_valid         (wb_valid),
    .wb_reg           (wb_reg),
    .wb_mask          (wb_mask),
    .wb_data          (wb_data),
    .br_valid         (br_valid),
    .br_warp          (br_warp),
    .br_taken         (br_taken),
    .br_target        (br_target),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Models
  wiu_tb_front_end u_front_end (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .fe_valid         (fe_valid),
    .fe_op            (fe_op),
    .fe_warp          (fe_warp),
    .fe_credit        (fe_credit),
    .fe_credit_warp   (fe_credit_warp),
    .fe_redirect      (fe_redirect),
    .fe_redirect_warp (fe_redirect_warp),
    .fe_redirect_pc   (fe_redirect_pc)
  );

  wiu_tb_lanes u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .dsp_valid   (dsp_valid),
    .dsp_op      (dsp_op),
    .dsp_operand (dsp_operand),
    .wb_valid    (wb_valid),
    .wb_reg      (wb_reg),
    .wb_mask     (wb_mask),
    .wb_data     (wb_data),
    .br_valid    (br_valid),
    .br_warp     (br_warp),
    .br_taken    (br_taken),
    .br_target   (br_target)
  );

  wiu_tb_cfg_master u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  wiu_tb_checks u_checks (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cycle            (cycle),
    .fe_credit        (fe_credit),
    .fe_credit_warp   (fe_credit_warp),
    .fe_redirect      (fe_redirect),
    .fe_redirect_warp (fe_redirect_warp),
    .fe_redirect_pc   (fe_redirect_pc),
    .dsp_valid        (dsp_valid),
    .dsp_op           (dsp_op),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // Watchdog
  always @(posedge clk) begin
    if (cycle >= MAX_CYCLES) bench_fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    if (traffic_on && cycle - last_dispatch_cycle > longint'(STALL_CYCLES) && outstanding_dispatches() > 0)
      bench_fail($sformatf("watchdog: no dispatch for %0d cycles while %0d are expected%s",
                           STALL_CYCLES, outstanding_dispatches(), stall_report()));
  end

  function automatic string stall_report();
    string text;
    text = "";
    for (int w = 0; w < WARPS; w++) begin
      if (launch_requested[w] && dispatched[w] < expect_count[w]) begin
        text = {text, $sformatf("\n  warp %0d: %0d of %0d dispatched, %0d sent, %0d redirects, credits %0d, %s at %h",
                                w, dispatched[w], expect_count[w], u_front_end.sent[w], u_front_end.redirects[w],
                                u_front_end.credits[w], u_front_end.fetching[w] ? "fetching" : "stopped",
                                u_front_end.fetch_pc[w])};
      end
    end
    return text;
  endfunction

  // Configuration transfers through the master
  task automatic config_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit aborted);
    u_cfg.post(write, addr, wdata);
    wait (!u_cfg.pending);
    rdata = u_cfg.response_rdata;
    aborted = u_cfg.response_aborted;
  endtask

  task automatic config_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit aborted;
    config_access(1'b1, addr, wdata, unused, aborted);
    if (aborted) bench_fail($sformatf("write of %h to %h aborted by a configuration reset", wdata, addr));
  endtask

  task automatic config_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit aborted;
    config_access(1'b0, addr, 32'h0, rdata, aborted);
    if (aborted) bench_fail($sformatf("read of %h aborted by a configuration reset", addr));
  endtask

  task automatic config_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    config_read(addr, value);
    if (value !== expected) bench_fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // An idle warp's workgroup field is left unchecked, because the interface does not define it
  task automatic expect_idle(input int warp, input string what);
    logic [31:0] value;
    config_read(ADDR_WARP_STATE + 8'(warp), value);
    if (value[1:0] != 2'd0 || value[3:2] != 2'd0 || value[31:8] != 0)
      bench_fail($sformatf("%s: WARP_STATE[%0d] reads %h, expected idle", what, warp, value));
  endtask

  // Resets: both pins are asynchronous, so they change between clock edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    traffic_on = 0;
    clear_run();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  // Edge 1 of the interface's numbering is the first edge after the release
  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles - 1) @(posedge clk);
    core_reset_release();
    repeat (5) @(posedge clk);
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_rst_n = 1'b0;
    #(cycles * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (3) @(posedge cfg_clk);
  endtask

  // Launch sequence of a case
  function automatic logic [31:0] launch_word(logic [5:0] warp, logic [7:0] mask, logic [3:0] group);
    return {12'd0, group, mask, 2'd0, warp};
  endfunction

  task automatic configure_groups();
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) config_write(ADDR_WG_COUNT + 8'(g), 32'(group_count[g]));
    end
  endtask

  task automatic launch_one(int index);
    launch_t entry;
    entry = launches[index];
    config_write(ADDR_WARP_PC + 8'(entry.warp), {4'd0, entry.pc[29:2]});
    launch_requested[entry.warp] = 1;
    config_write(ADDR_LAUNCH, launch_word(6'(entry.warp), entry.mask, 4'(entry.group)));
  endtask

  task automatic start_traffic();
    last_dispatch_cycle = cycle;
    traffic_on = 1;
  endtask

  task automatic launch_all();
    start_traffic();
    configure_groups();
    foreach (launches[i]) launch_one(i);
  endtask

  task automatic wait_case_done();
    while (outstanding_dispatches() > 0 || !u_lanes.idle()) @(posedge clk);
    // A late or duplicated dispatch fails in the lane model during this wait
    repeat (64) @(posedge clk);
    traffic_on = 0;
  endtask

  // Final state of every warp and workgroup, and no error bits
  task automatic check_final_states();
    int waiting [16];
    int exited [16];
    logic [31:0] value;
    for (int g = 0; g < 16; g++) begin
      waiting[g] = 0;
      exited[g] = 0;
    end
    for (int w = 0; w < WARPS; w++) begin
      int state;
      config_read(ADDR_WARP_STATE + 8'(w), value);
      if (value[31:8] != 0 || value[3:2] != 0) bench_fail($sformatf("WARP_STATE[%0d] reads %h with unused bits set", w, value));
      state = int'(value[1:0]);
      if (launch_requested[w] && dispatched[w] != expect_count[w])
        bench_fail($sformatf("warp %0d dispatched %0d operations, expected %0d", w, dispatched[w], expect_count[w]));
      if (!launch_requested[w] || expect_final[w] == FINAL_EXIT) begin
        if (state != 0) bench_fail($sformatf("warp %0d ends in state %0d, expected idle", w, state));
        if (launch_requested[w]) exited[warp_group[w]]++;
      end else if (expect_final[w] == FINAL_WAIT) begin
        if (state != 1 && state != 2) bench_fail($sformatf("warp %0d ends in state %0d, expected running or waiting", w, state));
        if (int'(value[7:4]) != warp_group[w]) bench_fail($sformatf("warp %0d reads workgroup %0d, launched into %0d", w, value[7:4], warp_group[w]));
        if (state == 2) waiting[warp_group[w]]++;
      end else begin
        bench_fail($sformatf("case %s gives no final state for warp %0d", case_name, w));
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (group_used[g]) begin
        config_read(ADDR_WG_STATE + 8'(g), value);
        if (int'(value[6:0]) != waiting[g] || int'(value[14:8]) != exited[g] || value[31:15] != 0 || value[7] != 0)
          bench_fail($sformatf("WG_STATE[%0d] reads %h, expected %0d arrivals and %0d exits", g, value, waiting[g], exited[g]));
      end
    end
    config_expect(ADDR_STATUS, 32'h0, "end of run");
    config_expect(ADDR_STATUS2, 32'h0, "end of run");
  endtask

  task automatic run_case(string name);
    load_case(name);
    launch_all();
    wait_case_done();
    check_final_states();
    $display("case %s: %0d dispatches by %0d warps checked", name, total_dispatched(), launches.size());
  endtask

  function automatic int total_dispatched();
    int total;
    total = 0;
    for (int w = 0; w < WARPS; w++) total += dispatched[w];
    return total;
  endfunction

  function automatic void latency_range(output int best, output int worst, output int samples);
    best = 1 << 30;
    worst = 0;
    samples = 0;
    for (int w = 0; w < WARPS; w++) begin
      for (int k = 0; k < latency[w].size(); k++) begin
        if (latency[w][k] < best) best = latency[w][k];
        if (latency[w][k] > worst) worst = latency[w][k];
        samples++;
      end
    end
  endfunction

  // Latency: cycles from an operation on the fe_* pins to the same operation on the dsp_* pins
  task automatic test_latency();
    int best;
    int worst;
    int samples;
    run_case("latency");
    latency_range(best, worst, samples);
    if (samples == 0) bench_fail("latency: no operation was measured");
    $display("latency: %0d operations, %0d to %0d cycles", samples, best, worst);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 10) bench_fail($sformatf("latency: %0d cycles, limit 10", worst));
  endtask

  task automatic test_stream();
    int best;
    int worst;
    int samples;
    int bubbles;
    run_case("stream");
    latency_range(best, worst, samples);
    bubbles = 0;
    for (int w = 0; w < WARPS; w++) begin
      for (int k = 1; k < dispatch_cycle[w].size(); k++) begin
        if (dispatch_cycle[w][k] - dispatch_cycle[w][k-1] > 1) begin
          bubbles++;
          $display("stream: warp %0d operation %0d leaves %0d cycles after the one before",
                   w, k, dispatch_cycle[w][k] - dispatch_cycle[w][k-1]);
        end
      end
    end
    $display("stream: %0d operations, %0d to %0d cycles, %0d bubbles", samples, best, worst, bubbles);
    if (samples < 40) bench_fail($sformatf("stream: only %0d operations measured", samples));
    if (worst > 10) bench_fail($sformatf("stream: latency %0d cycles, limit 10", worst));
    if (bubbles != 0) bench_fail($sformatf("stream: the warp missed %0d cycles", bubbles));
  endtask

  task automatic test_lists();
    run_case("lists");
    core_reset(CORE_RESET_CYCLES);
    run_case("launch_high");
    foreach (launches[i]) begin
      if (u_front_end.first_redirect_pc[launches[i].warp] !== launches[i].pc)
        bench_fail($sformatf("warp %0d launched at %h was first sent to %h", launches[i].warp, launches[i].pc,
                             u_front_end.first_redirect_pc[launches[i].warp]));
    end

    // Every warp runs the random divergence image twice, at two bases, and is launched again
    // after its exit with no reset between.
    run_case("divergence");
    run_case("divergence_moved");
    run_case("walks");
    run_case_sharing("engine_share");
  endtask

  // Every warp with work left must dispatch within STALL_CYCLES, counted from the last launch,
  // so that no warp waits for the list engine while others take it again and again
  task automatic run_case_sharing(string name);
    longint since;
    longint longest;
    load_case(name);
    launch_all();
    since = cycle;
    longest = 0;
    while (outstanding_dispatches() > 0 || !u_lanes.idle()) begin
      @(posedge clk);
      for (int w = 0; w < WARPS; w++) begin
        if (launch_requested[w] && dispatched[w] < expect_count[w]) begin
          longint last;
          last = since;
          if (dispatch_cycle[w].size() != 0 && dispatch_cycle[w][$] > since) last = dispatch_cycle[w][$];
          if (cycle - last > longest) longest = cycle - last;
          if (cycle - last > longint'(STALL_CYCLES))
            bench_fail($sformatf("%s: warp %0d has not dispatched for %0d cycles, %0d of %0d done",
                                 name, w, STALL_CYCLES, dispatched[w], expect_count[w]));
        end
      end
    end
    repeat (64) @(posedge clk);
    traffic_on = 0;
    check_final_states();
    $display("case %s: %0d dispatches by %0d warps checked, longest wait for a dispatch %0d cycles",
             name, total_dispatched(), launches.size(), longest);
  endtask

  task automatic test_barrier();
    run_case("barrier");
    $display("barrier: %0d cycles with two barriers and %0d with two exits in one quadrant",
             u_lanes.barrier_pairs, u_lanes.exit_pairs);
  endtask

  // One workgroup of eight warps in each quadrant, four in each issue slot, passes two barriers and
  // leaves together. All but one warp exit straight after the release, so that two exits meet even
  // with few collectors; the other goes through a branch whose resolution is held for a pair of exits.
  task automatic test_events();
    logic [29:0] branch_path;
    logic [29:0] plain_path;
    clear_case();
    case_name = "events";
    branch_path = 30'h100;
    plain_path = 30'h200;
    // The branch comes straight after the second release. With an operation in front of it, the
    // greedy pick of slot 1 stayed on this warp for two issue pairs, and slot 0 ran out of exits
    // before slot 1 had any to pair with them.
    program_image[branch_path + 0] = make_op(KIND_PLAIN, 1'b1, 6'd5, 34'd0);
    program_image[branch_path + 1] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
    program_image[branch_path + 2] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
    program_image[branch_path + 3] = make_op(KIND_BRANCH, 1'b0, 6'd0, {26'(branch_path + 8), 8'hFF});
    for (int k = 4; k < 8; k++) program_image[branch_path + 30'(k)] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'h3FFFFFFFF);
    program_image[branch_path + 8] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    // The exit follows the second release at once, so that both slots can take an exit in one
    // cycle however few collectors are left after the release.
    program_image[plain_path + 0] = make_op(KIND_PLAIN, 1'b1, 6'd6, 34'd0);
    program_image[plain_path + 1] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
    program_image[plain_path + 2] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
    program_image[plain_path + 3] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    set_group(0, 32);
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 4; q++) begin
        int local_warp;
        local_warp = (k < 4) ? k : k + 4;
        add_launch(16 * q + local_warp, 8'hF0 | 8'(k + q), 0, (k == 6) ? branch_path : plain_path);
      end
    end
    derive_all_expect();
    u_lanes.clear_measurements();
    u_lanes.hold_resolutions = 1;
    launch_all();
    wait_case_done();
    u_lanes.hold_resolutions = 0;
    check_final_states();
    $display("events: %0d cycles with two barriers, %0d with two exits, %0d resolutions within 3 cycles of two exits",
             u_lanes.barrier_pairs, u_lanes.exit_pairs, u_lanes.resolutions_near_exit_pairs);
    $display("events: %0d cycles with exits in all four quadrants", u_lanes.exits_everywhere);
    if (u_lanes.barrier_pairs == 0) bench_fail("events: no cycle dispatched two barriers in one quadrant");
    if (u_lanes.exit_pairs == 0) bench_fail("events: no cycle dispatched two exits in one quadrant");
    if (u_lanes.resolutions_near_exit_pairs == 0) bench_fail("events: no two exits met a branch resolution");
    if (u_lanes.exits_everywhere == 0) bench_fail("events: no cycle dispatched exits in all four quadrants");

    // Sixteen redirects pending at once in each quadrant, for the front end's order check
    run_case("redirects");
    test_after_exit();
  endtask

  // Every warp runs to its last exit, and the front end sends one more operation in the next
  // cycle. The warp is idle once the exit leaves, so the interface holds that operation for the
  // warp's next launch: it must not issue between the exit and its dispatch, and after the
  // relaunch it must leave first, with the new mask.
  task automatic test_after_exit();
    logic [63:0] follow;
    clear_case();
    case_name = "after exit";
    follow = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'h2A5A5A5A5);
    program_image[30'h5000] = make_op(KIND_PLAIN, 1'b1, 6'd3, 34'd0);
    program_image[30'h5001] = make_op(KIND_PLAIN, 1'b1, 6'd4, 34'd0, 3'b001, 6'd3);
    program_image[30'h5002] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0, 3'b001, 6'd4);
    set_group(10, WARPS);
    for (int w = 0; w < WARPS; w++) add_launch(w, 8'hFF, 10, 30'h5000);
    derive_all_expect();
    for (int w = 0; w < WARPS; w++) begin
      u_front_end.follow_exit[w] = 1;
      u_front_end.follow_op[w] = follow;
    end
    launch_all();
    wait_case_done();
    check_final_states();
    for (int w = 0; w < WARPS; w++) begin
      if (u_front_end.followed[w] != 1)
        bench_fail($sformatf("after exit: no operation was sent behind the exit of warp %0d", w));
    end

    clear_case();
    case_name = "after exit, relaunch";
    // The held operation goes just below the launch PC, where the front end never fetches, so
    // that the expected sequence starts with it
    program_image[30'h50FF] = follow;
    program_image[30'h5100] = make_op(KIND_PLAIN, 1'b1, 6'd5, 34'd0);
    program_image[30'h5101] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0, 3'b001, 6'd5);
    set_group(11, WARPS);
    for (int w = 0; w < WARPS; w++) begin
      add_launch(w, 8'h5A << (w % 4), 11, 30'h5100);
      derive_expect(w, 8'h5A << (w % 4), 30'h50FF);
    end
    launch_all();
    wait_case_done();
    check_final_states();
    $display("after exit: the operation sent behind each warp's last exit left first after its relaunch");
  endtask

  task automatic test_collectors();
    run_case("collectors");
  endtask

  // The case first, then writebacks held and returned in pairs of one bank
  task automatic test_wbqueue();
    run_case("wbqueue");
    $display("wbqueue case: at most %0d writes outstanding in a quadrant, longest run of same-bank pairs %0d cycles",
             max_of(u_lanes.max_outstanding), max_of(u_lanes.longest_same_bank_run));

    clear_case();
    case_name = "wbqueue held";
    set_group(1, 16);
    for (int j = 0; j < 16; j++) begin
      logic [29:0] start;
      start = 30'h1000 + 30'(64 * j);
      for (int k = 0; k < 24; k++) begin
        program_image[start + 30'(k)] = make_op(KIND_PLAIN, 1'b1, held_register(j, k), 34'd0);
      end
      for (int m = 0; m < 8; m++) begin
        program_image[start + 30'(24 + m)] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b111,
                                                     held_register(j, 3*m), held_register(j, 3*m + 1),
                                                     held_register(j, 3*m + 2));
      end
      program_image[start + 30'd32] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
      add_launch(16 + j, 8'hFF, 1, start);
    end
    derive_all_expect();
    u_lanes.clear_measurements();
    u_lanes.hold_writebacks = 1;
    u_lanes.hold_idle_cycles = 400;
    launch_all();
    u_lanes.hold_idle_cycles = 24;
    wait_case_done();
    u_lanes.hold_writebacks = 0;
    check_final_states();
    $display("wbqueue held: at most %0d writes outstanding, longest run of same-bank pairs %0d cycles",
             u_lanes.max_outstanding[1], u_lanes.longest_same_bank_run[1]);
    if (u_lanes.max_outstanding[1] < 31) bench_fail($sformatf("wbqueue: only %0d writes outstanding, the write limit was not reached", u_lanes.max_outstanding[1]));
    if (u_lanes.longest_same_bank_run[1] < 20) bench_fail($sformatf("wbqueue: same-bank pairs for only %0d cycles in a row, 20 wanted", u_lanes.longest_same_bank_run[1]));
    test_queue_fill();
    test_stray_burst();
    test_count_limit();
  endtask

  // Every warp writes rows 0 and 1 of bank 0 with every writeback held, and then reads both.
  // The 32 results of a quadrant come back in same-bank pairs, so the queue grows by one entry
  // a cycle and each later write waits there behind older ones.
  task automatic test_queue_fill();
    clear_case();
    case_name = "queue fill";
    set_group(3, 64);
    for (int j = 0; j < 16; j++) begin
      logic [29:0] start;
      start = 30'h2000 + 30'(8 * j);
      program_image[start] = make_op(KIND_PLAIN, 1'b1, held_register(j, 0), 34'd0);
      program_image[start + 30'd1] = make_op(KIND_PLAIN, 1'b1, held_register(j, 8), 34'd0);
      program_image[start + 30'd2] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b011,
                                             held_register(j, 0), held_register(j, 8));
      program_image[start + 30'd3] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    end
    // One quadrant at a time, so that launches of a quadrant come well within the hold's idle limit
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 16; j++) add_launch(16 * q + j, 8'hFF, 3, 30'h2000 + 30'(8 * j));
    end
    derive_all_expect();
    u_lanes.clear_measurements();
    u_lanes.hold_writebacks = 1;
    u_lanes.hold_idle_cycles = 400;
    launch_all();
    u_lanes.hold_idle_cycles = 24;
    wait_case_done();
    u_lanes.hold_writebacks = 0;
    check_final_states();
    $display("queue fill: longest runs of same-bank pairs %0d, %0d, %0d and %0d cycles",
             u_lanes.longest_same_bank_run[0], u_lanes.longest_same_bank_run[1],
             u_lanes.longest_same_bank_run[2], u_lanes.longest_same_bank_run[3]);
    for (int q = 0; q < 4; q++) begin
      if (u_lanes.longest_same_bank_run[q] < 15)
        bench_fail($sformatf("queue fill: quadrant %0d had same-bank pairs for only %0d cycles in a row, 15 wanted",
                             q, u_lanes.longest_same_bank_run[q]));
    end
  endtask

  // Two writebacks to bank 0 with no pending write in every quadrant, for 24 cycles. All are
  // dropped, so none may reach the queue, whose 16 entries a queued burst of this length would
  // overflow. The write limit that follows fails if the burst moved the count.
  task automatic test_stray_burst();
    logic [255:0] data;
    for (int l = 0; l < 8; l++) data[32*l +: 32] = 32'h5EED0000 | 32'(l);
    for (int k = 0; k < 24; k++) begin
      wait_negedge();
      for (int q = 0; q < 4; q++) begin
        u_lanes.inject_writeback(2 * q, {4'(k % 16), held_register(k, 48)}, 8'hFF, data);
        u_lanes.inject_writeback(2 * q + 1, {4'(k % 16), held_register(k, 56)}, 8'hFF, data);
      end
    end
    repeat (40) @(posedge clk);
    config_expect(ADDR_STATUS, 32'h22220000, "stray burst");
    config_write(ADDR_STATUS, 32'h22220000);
    config_expect(ADDR_STATUS, 32'h0, "stray burst, after the clear");
    $display("stray burst: 48 writebacks with no pending write in each quadrant");
    test_write_limit("stray burst");
  endtask

  // In each quadrant, local warps 0 and 8 write with every writeback held until the write count
  // stops them at its limit. Each other warp then runs six operations that write nothing,
  // which must all leave while the writes are held, and two writes, which must wait.
  task automatic test_count_limit();
    bit noted [WARPS];
    int left;
    clear_case();
    case_name = "count limit";
    set_group(2, 64);
    for (int k = 0; k < 16; k++) program_image[30'h1800 + 30'(k)] = make_op(KIND_PLAIN, 1'b1, 6'(16 + k), 34'd0);
    program_image[30'h1810] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    for (int k = 0; k < 6; k++) program_image[30'h1900 + 30'(k)] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'(k));
    program_image[30'h1906] = make_op(KIND_PLAIN, 1'b1, 6'd40, 34'd0);
    program_image[30'h1907] = make_op(KIND_PLAIN, 1'b1, 6'd41, 34'd0);
    program_image[30'h1908] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    for (int q = 0; q < 4; q++) begin
      add_launch(16 * q, 8'hFF, 2, 30'h1800);
      add_launch(16 * q + 8, 8'hFF, 2, 30'h1800);
      for (int j = 1; j < 16; j++) begin
        if (j != 8) add_launch(16 * q + j, (j % 3 == 0) ? 8'h3C : 8'hFF, 2, 30'h1900);
      end
    end
    derive_all_expect();
    u_lanes.hold_writebacks = 1;
    u_lanes.hold_target = 64;
    u_lanes.hold_idle_cycles = 400;
    foreach (noted[w]) noted[w] = 0;
    left = 56;
    fork
      launch_all();
      while (left > 0) begin
        @(posedge clk);
        for (int w = 0; w < WARPS; w++) begin
          if (w % 8 != 0 && !noted[w] && launch_requested[w] && dispatched[w] >= 6) begin
            noted[w] = 1;
            left--;
            if (u_lanes.outstanding_writes[w / 16] < 31)
              bench_fail($sformatf("count limit: warp %0d left its operations that write nothing with only %0d writes outstanding",
                                   w, u_lanes.outstanding_writes[w / 16]));
          end
        end
      end
    join
    u_lanes.hold_target = 31;
    u_lanes.hold_idle_cycles = 24;
    wait_case_done();
    u_lanes.hold_writebacks = 0;
    check_final_states();
    $display("count limit: 56 warps passed the held writes with operations that write nothing, and waited to write");
  endtask

  // Register k of warp j sits in bank k mod 8
  function automatic logic [5:0] held_register(int j, int k);
    return {3'(k / 8), 3'(k - j)};
  endfunction

  function automatic int max_of(int values [4]);
    int result;
    result = 0;
    foreach (values[q]) if (values[q] > result) result = values[q];
    return result;
  endfunction

  // Errors of the interface's table, each with its status bit and its clear
  task automatic status_check_clear(logic [7:0] addr, logic [31:0] expected, string what);
    config_expect(addr, expected, what);
    config_write(addr, 32'h0);
    config_expect(addr, expected, {what, ", after writing zero"});
    config_write(addr, expected);
    config_expect(addr, 32'h0, {what, ", after the clear"});
  endtask

  task automatic wait_negedge();
    @(negedge clk);
  endtask

  // Local warp 3 of each quadrant writes r7 and r15, both in bank 2, and waits at a barrier. Both
  // ports of its quadrant then carry a writeback to those registers in one cycle, which must be
  // dropped. The release comes from a partner's exit, and the read that follows must see the
  // values of the warp's own writes, as the reference model gives them.
  task automatic test_stray_writeback();
    logic [255:0] data;
    int waiting;

    clear_case();
    case_name = "stray writeback";
    program_image[30'h300] = make_op(KIND_PLAIN, 1'b1, 6'd7, 34'd0);
    program_image[30'h301] = make_op(KIND_PLAIN, 1'b1, 6'd15, 34'd0);
    program_image[30'h302] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
    program_image[30'h303] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b011, 6'd7, 6'd15);
    program_image[30'h304] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    program_image[30'h308] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    set_group(4, 5);
    for (int q = 0; q < 4; q++) add_launch(16 * q + 3, 8'hFF, 4, 30'h300);
    add_launch(9, 8'hFF, 4, 30'h308);
    derive_all_expect();

    start_traffic();
    configure_groups();
    for (int i = 0; i < 4; i++) launch_one(i);
    waiting = 0;
    while (waiting < 4 || !u_lanes.idle()) begin
      @(posedge clk);
      waiting = 0;
      for (int q = 0; q < 4; q++) if (dispatched[16 * q + 3] == 3) waiting++;
    end
    repeat (20) @(posedge clk);
    for (int q = 0; q < 4; q++) config_expect(ADDR_WARP_STATE + 8'(16 * q + 3), 32'h42, "writer waiting at the barrier");

    for (int l = 0; l < 8; l++) data[32*l +: 32] = 32'hC0DE0000 | 32'(l);
    wait_negedge();
    for (int q = 0; q < 4; q++) begin
      u_lanes.inject_writeback(2 * q, {4'd3, 6'd7}, 8'h5A, data);
      u_lanes.inject_writeback(2 * q + 1, {4'd3, 6'd15}, 8'hA5, ~data);
    end
    repeat (20) @(posedge clk);
    status_check_clear(ADDR_STATUS, 32'h22220000, "writeback with no pending write");

    launch_one(4);
    wait_case_done();
    check_final_states();
    $display("stray writeback: r7 and r15 of local warp 3 kept their values in every quadrant");
  endtask

  // Local warp 5 of each quadrant issues 32 writes with every writeback held. A count of zero at
  // the start lets exactly 31 of them issue, because one warp issues at most one write a cycle.
  task automatic test_write_limit(string what);
    clear_case();
    case_name = {what, ", write limit"};
    for (int k = 0; k < 32; k++) program_image[30'h1A00 + 30'(k)] = make_op(KIND_PLAIN, 1'b1, 6'(16 + k), 34'd0);
    program_image[30'h1A20] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    set_group(8, 4);
    for (int q = 0; q < 4; q++) add_launch(16 * q + 5, 8'hFF, 8, 30'h1A00);
    derive_all_expect();
    u_lanes.clear_measurements();
    u_lanes.hold_writebacks = 1;
    u_lanes.hold_target = 64;
    u_lanes.hold_idle_cycles = 100;
    launch_all();
    wait_case_done();
    u_lanes.hold_writebacks = 0;
    u_lanes.hold_target = 31;
    u_lanes.hold_idle_cycles = 24;
    check_final_states();
    $display("%s: one writer held at %0d, %0d, %0d and %0d writes outstanding", what,
             u_lanes.max_outstanding[0], u_lanes.max_outstanding[1],
             u_lanes.max_outstanding[2], u_lanes.max_outstanding[3]);
    for (int q = 0; q < 4; q++) begin
      if (u_lanes.max_outstanding[q] != 31)
        bench_fail($sformatf("%s: quadrant %0d let one writer reach %0d outstanding writes, expected 31",
                             what, q, u_lanes.max_outstanding[q]));
    end
  endtask

  // Repeated writebacks of one pending write. Local warp 6 of each quadrant writes ten registers
  // with every writeback held, and the test returns each result itself, with repeats that carry
  // other data. Only the first writeback of a register may be written and counted, so each repeat
  // must be dropped as a stray. The reads at the end wait for the last write, which the lane model
  // returns after the repeats, and must see the first data.
  localparam int REPEAT_WARP = 6;
  localparam int REPEAT_STEPS = 6;

  function automatic logic [9:0] repeat_register(int k);
    return {4'(REPEAT_WARP), held_register(REPEAT_WARP, k)};
  endfunction

  function automatic logic [255:0] repeat_data(int k);
    logic [255:0] data;
    for (int l = 0; l < 8; l++) data[32*l +: 32] = 32'hBAD00000 | (32'(k) << 8) | 32'(l);
    return data;
  endfunction

  task automatic return_pair(int first_k, bit first_repeat, int second_k, bit second_repeat);
    wait_negedge();
    for (int q = 0; q < 4; q++) begin
      if (first_repeat) u_lanes.inject_writeback(2 * q, repeat_register(first_k), 8'hFF, repeat_data(first_k));
      else u_lanes.return_held(2 * q, repeat_register(first_k));
      if (second_repeat) u_lanes.inject_writeback(2 * q + 1, repeat_register(second_k), 8'hFF, repeat_data(second_k));
      else u_lanes.return_held(2 * q + 1, repeat_register(second_k));
    end
  endtask

  task automatic test_repeated_writeback();
    // Register k of the warp sits in bank k mod 8: one in bank 5, eight in bank 3, the gate in bank 7
    int writes [10] = '{5, 3, 11, 19, 27, 35, 43, 51, 59, 7};
    // Bank 3 pairs, one per cycle, port 0 first; a marked entry is a repeat
    int step_register [REPEAT_STEPS][2] = '{'{3, 11}, '{19, 27}, '{35, 43}, '{43, 35}, '{51, 51}, '{59, 43}};
    bit step_repeat [REPEAT_STEPS][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{1, 1}, '{0, 1}, '{0, 1}};
    int waiting;

    clear_case();
    case_name = "repeated writeback";
    for (int k = 0; k < 10; k++) program_image[30'h1C00 + 30'(k)] = make_op(KIND_PLAIN, 1'b1, held_register(REPEAT_WARP, writes[k]), 34'd0);
    program_image[30'h1C0A] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b111, held_register(REPEAT_WARP, 5),
                                      held_register(REPEAT_WARP, 35), held_register(REPEAT_WARP, 7));
    program_image[30'h1C0B] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b111, held_register(REPEAT_WARP, 43),
                                      held_register(REPEAT_WARP, 51), held_register(REPEAT_WARP, 59));
    program_image[30'h1C0C] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b111, held_register(REPEAT_WARP, 3),
                                      held_register(REPEAT_WARP, 11), held_register(REPEAT_WARP, 19));
    program_image[30'h1C0D] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b001, held_register(REPEAT_WARP, 27));
    program_image[30'h1C0E] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    set_group(9, 4);
    for (int q = 0; q < 4; q++) add_launch(16 * q + REPEAT_WARP, (q % 2 == 0) ? 8'hFF : 8'h5A, 9, 30'h1C00);
    derive_all_expect();
    u_lanes.clear_measurements();
    u_lanes.hold_writebacks = 1;
    u_lanes.hold_target = 64;
    u_lanes.hold_idle_cycles = 100000;
    launch_all();
    waiting = 0;
    while (waiting < 4) begin
      @(posedge clk);
      waiting = 0;
      for (int q = 0; q < 4; q++) if (dispatched[16 * q + REPEAT_WARP] >= 10) waiting++;
    end
    repeat (10) @(posedge clk);

    // Both ports carry one register in one cycle, with the queue empty: port 0 is the first
    return_pair(5, 1'b0, 5, 1'b1);
    repeat (20) @(posedge clk);
    status_check_clear(ADDR_STATUS, 32'h22220000, "repeated writeback in one cycle");

    // The pairs keep bank 3 busy, so the queue holds the firsts while their repeats arrive. The
    // repeats come on either port, beside their first in one cycle, and in the cycle in which
    // their first leaves the queue.
    for (int k = 0; k < REPEAT_STEPS; k++)
      return_pair(step_register[k][0], step_repeat[k][0], step_register[k][1], step_repeat[k][1]);
    repeat (20) @(posedge clk);
    status_check_clear(ADDR_STATUS, 32'h22220000, "repeated writeback while its first is queued");

    u_lanes.hold_writebacks = 0;
    u_lanes.hold_target = 31;
    u_lanes.hold_idle_cycles = 24;
    wait_case_done();
    check_final_states();
    $display("repeated writeback: every quadrant kept the first data of 9 registers and dropped 6 repeats");
  endtask

  task automatic test_errors();
    logic [63:0] exit_op;
    logic [63:0] barrier_op;

    clear_case();
    case_name = "errors";
    exit_op = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
    barrier_op = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);

    // Register map
    config_expect(ADDR_ID, ID_VALUE, "ID");
    config_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 after reset");
    config_write(ADDR_WARP_PC + 8'd1, 32'h0000123);
    config_write(ADDR_WG_COUNT + 8'd1, 32'h5);
    config_write(8'h05, 32'hFFFFFFFF);
    config_write(8'h30, 32'hFFFFFFFF);
    config_write(8'hC1, 32'hFFFFFFFF);
    config_expect(8'h05, 32'h0, "unlisted address");
    config_expect(8'h30, 32'h0, "unlisted address");
    config_expect(8'hC1, 32'h0, "unlisted address");
    config_expect(ADDR_WARP_PC + 8'd1, 32'h0000123, "WARP_PC after writes to unlisted addresses");
    config_expect(ADDR_WG_COUNT + 8'd1, 32'h5, "WG_COUNT after writes to unlisted addresses");
    config_expect(ADDR_STATUS, 32'h0, "STATUS after writes to unlisted addresses");
    config_expect(ADDR_LAUNCH, 32'h0, "LAUNCH");
    config_write(ADDR_WG_COUNT + 8'd12, 32'hFFFFFFFF);
    config_expect(ADDR_WG_COUNT + 8'd12, 32'h7F, "WG_COUNT unused bits");
    config_expect(ADDR_WG_STATE + 8'd12, 32'h0, "WG_STATE after a count write");
    config_write(ADDR_WARP_PC + 8'd63, 32'hFFFFFFFF);
    config_expect(ADDR_WARP_PC + 8'd63, 32'h0FFFFFFF, "WARP_PC unused bits");
    config_write(ADDR_WARP_PC + 8'd62, 32'h0123456);
    config_expect(ADDR_WARP_PC + 8'd62, 32'h0123456, "WARP_PC");
    expect_idle(62, "warp never launched");

    // Lane carrying a warp of another buffer
    wait_negedge();
    u_front_end.inject(2, 0, exit_op, 1'b0);
    repeat (20) @(posedge clk);
    status_check_clear(ADDR_STATUS, 32'h00000004, "intake of another buffer's warp");
    wait_negedge();
    for (int i = 0; i < 8; i++) u_front_end.inject(i, 8 * ((i + 1) % 8) + i, exit_op, 1'b0);
    repeat (20) @(posedge clk);
    config_expect(ADDR_STATUS, 32'h000000FF, "intake of another buffer's warp on every lane");
    config_write(ADDR_STATUS, 32'h0000000F);
    config_expect(ADDR_STATUS, 32'h000000F0, "partial clear");
    config_write(ADDR_STATUS, 32'h000000F0);
    config_expect(ADDR_STATUS, 32'h0, "clear");

    // Resolution with no branch outstanding, one per quadrant
    wait_negedge();
    for (int q = 0; q < 4; q++) u_lanes.inject_resolution(q, 4'd5, 8'hFF, 30'h100);
    repeat (20) @(posedge clk);
    status_check_clear(ADDR_STATUS, 32'h11110000, "resolution with no branch outstanding");

    // Writeback with no pending write
    test_stray_writeback();
    test_write_limit("errors");
    test_repeated_writeback();
    test_write_limit("repeated writeback");

    // A warp left waiting at a barrier whose partner comes later
    clear_case();
    case_name = "errors";
    program_image[30'h400] = barrier_op;
    program_image[30'h401] = exit_op;
    program_image[30'h500] = exit_op;
    set_group(5, 2);
    set_group(6, 1);
    add_launch(2, 8'hFF, 5, 30'h400);
    add_launch(17, 8'h0F, 6, 30'h500);
    add_launch(18, 8'hFF, 5, 30'h400);
    derive_expect(2, 8'hFF, 30'h400);
    derive_expect(17, 8'h0F, 30'h500);
    derive_expect(18, 8'hFF, 30'h400);

    start_traffic();
    configure_groups();
    launch_one(0);
    launch_one(1);
    repeat (200) @(posedge clk);
    if (dispatched[2] != 1) bench_fail($sformatf("warp 2 dispatched %0d operations before its partner arrived", dispatched[2]));
    config_expect(ADDR_WARP_STATE + 8'd2, 32'h52, "warp waiting at a barrier");
    expect_idle(17, "retired warp");

    // Release with no warp waiting: the exit of warp 17 and an empty workgroup leave warp 2 waiting
    config_write(ADDR_WG_COUNT + 8'd7, 32'h0);
    repeat (100) @(posedge clk);
    config_expect(ADDR_WARP_STATE + 8'd2, 32'h52, "warp waiting after a release with no warp waiting");
    config_expect(ADDR_WG_STATE + 8'd5, 32'h1, "workgroup with one arrival");
    config_expect(ADDR_WG_STATE + 8'd6, 32'h100, "workgroup with one exit");

    // Launch of a live warp, and launch with an empty mask
    config_write(ADDR_LAUNCH, launch_word(2, 8'hFF, 5));
    repeat (100) @(posedge clk);
    if (u_front_end.redirects[2] != 1) bench_fail("launch of a live warp sent a redirect");
    status_check_clear(ADDR_STATUS2, 32'h1, "launch of a live warp");
    config_expect(ADDR_WARP_STATE + 8'd2, 32'h52, "warp after a second launch");
    config_write(ADDR_LAUNCH, launch_word(4, 8'h00, 5));
    repeat (100) @(posedge clk);
    status_check_clear(ADDR_STATUS2, 32'h2, "launch with an empty mask");
    expect_idle(4, "warp after a launch with an empty mask");
    config_expect(ADDR_STATUS, 32'h0, "STATUS after the launch errors");

    // The partner arrives and both leave the barrier
    launch_one(2);
    wait_case_done();
    check_final_states();

    // A count write clears the workgroup's arrival and exit counts
    config_expect(ADDR_WG_STATE + 8'd6, 32'h100, "workgroup with one exit");
    config_write(ADDR_WG_COUNT + 8'd6, 32'h1);
    config_expect(ADDR_WG_STATE + 8'd6, 32'h0, "workgroup after a count write");

    // Intake with no credit: fill the buffer of an idle warp, then send one more
    begin
      int quiet;
      int sent;
      quiet = 0;
      sent = 0;
      while (quiet < 40) begin
        wait_negedge();
        if (u_front_end.credits[40] > 0) begin
          u_front_end.inject(5, 40, exit_op, 1'b1);
          sent++;
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      wait_negedge();
      u_front_end.inject(5, 40, exit_op, 1'b0);
      repeat (20) @(posedge clk);
      $display("errors: warp 40 took %0d operations before its buffer was full", sent);
      status_check_clear(ADDR_STATUS, 32'h00002000, "intake with no credit");
    end
    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 at the end");
  endtask

  // Traffic from the workload case, launched in part, gives a busy start state. Its workgroup
  // waits at a barrier for every warp, so the count is cut to the warps launched here.
  task automatic start_workload_traffic(int launch_count);
    load_case("workload");
    for (int g = 0; g < 16; g++) group_count[g] = 0;
    for (int i = 0; i < launch_count; i++) group_count[launches[i].group]++;
    start_traffic();
    configure_groups();
    for (int i = 0; i < launch_count; i++) launch_one(i);
    repeat (100 + $urandom_range(300)) @(posedge clk);
    if (total_dispatched() <= launch_count) bench_fail("no traffic before the reset");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit aborted;
    int dispatches_before;

    // Core reset alone in mid-traffic, with a held configuration write and junk on the inputs
    start_workload_traffic(8);
    fork
      begin
        core_reset_assert();
        for (int k = 0; k < CORE_RESET_CYCLES; k++) begin
          wait_negedge();
          u_front_end.inject(0, 8, make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0), 1'b0);
          u_lanes.inject_writeback(0, {4'd1, 6'd2}, 8'hFF, '1);
          u_lanes.inject_resolution(1, 4'd2, 8'hFF, 30'h10);
          if (k < CORE_RESET_CYCLES - 1) @(posedge clk);
        end
        core_reset_release();
        // Edges 1 to 4 ignore the inputs, edge 5 takes them
        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
          wait_negedge();
          if (edge_number < 4) begin
            u_front_end.inject(0, 8, make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0), 1'b0);
            u_lanes.inject_writeback(0, {4'd1, 6'd2}, 8'hFF, '1);
            u_lanes.inject_resolution(1, 4'd2, 8'hFF, 30'h10);
          end else begin
            u_front_end.inject(1, 0, make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0), 1'b0);
            u_lanes.inject_writeback(4, {4'd1, 6'd2}, 8'hFF, '1);
            u_lanes.inject_resolution(3, 4'd2, 8'hFF, 30'h10);
          end
          @(posedge clk);
        end
      end
      begin
        repeat (6) @(posedge clk);
        config_write(ADDR_WARP_PC + 8'd9, 32'h0ABCDEF);
        if (!rst_n) bench_fail("configuration write acknowledged during the core reset");
      end
    join
    repeat (20) @(posedge clk);
    config_expect(ADDR_WARP_PC + 8'd9, 32'h0ABCDEF, "write held through the core reset");
    status_check_clear(ADDR_STATUS, 32'h12000002, "inputs at edges 4 and 5 after the core reset");
    for (int w = 0; w < WARPS; w++) expect_idle(w, "after the core reset");
    $display("resets: core reset alone passed, restarting traffic");
    run_case("banks");

    // Configuration reset alone while the core runs traffic and the master reads
    start_workload_traffic(8);
    dispatches_before = total_dispatched();
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          config_access(1'b0, ADDR_WG_COUNT + 8'(k), 32'h0, value, aborted);
          if (aborted) break;
          if (group_used[k] && value !== 32'(group_count[k]))
            bench_fail($sformatf("WG_COUNT[%0d] reads %h during traffic, expected %h", k, value, group_count[k]));
        end
      end
      begin
        repeat (40 + $urandom_range(60)) @(posedge clk);
        #(0.37);
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
    join
    wait (cfg_rst_n);
    @(posedge cfg_clk);
    if (cfg_ack !== 1'b0) bench_fail("cfg_ack high at edge 1 after the configuration reset");
    config_expect(ADDR_ID, ID_VALUE, "first access after the configuration reset");
    repeat (200) @(posedge clk);
    if (total_dispatched() <= dispatches_before) bench_fail("traffic stopped during the configuration reset");
    $display("resets: configuration reset alone passed, %0d dispatches across it", total_dispatched() - dispatches_before);

    // Both resets together at their minimum lengths
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge clk);
        #(0.3 * period_ns);
        cfg_reset_pulse(CFG_RESET_CYCLES);
        @(posedge cfg_clk);
        if (cfg_ack !== 1'b0) bench_fail("cfg_ack high at edge 1 after both resets");
      end
    join
    config_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
    for (int i = 0; i < 8 && i < launches.size(); i++)
      expect_idle(launches[i].warp, "after both resets");
    run_case("latency");
  endtask

  // Next cfg_clk edge whose next clk edge follows within one phase step of the given delay
  task automatic wait_cfg_phase(real delay_ns);
    real step_ns;
    step_ns = period_ns - (CFG_PERIOD_NS - period_ns * $floor(CFG_PERIOD_NS / period_ns));
    forever begin
      real ahead_ns;
      @(posedge cfg_clk);
      ahead_ns = clk_edge_time + period_ns - $realtime;
      if (ahead_ns >= delay_ns && ahead_ns < delay_ns + step_ns) break;
    end
  endtask

  // A reset pulse in each cycle of a configuration transfer
  task automatic test_cfgreset();
    logic [31:0] value;
    logic [31:0] previous;
    bit aborted;
    bit acknowledged;
    int writes_cut;
    int writes_applied;
    int reads_cut;

    // A request raised inside a long core reset waits for its end
    fork
      begin
        core_reset_assert();
        repeat (63) @(posedge clk);
        core_reset_release();
      end
      begin
        repeat (12) @(posedge clk);
        config_write(ADDR_WARP_PC + 8'd20, 32'h0123ABC);
        if (!rst_n) bench_fail("configuration write acknowledged during a core reset");
      end
    join
    config_expect(ADDR_WARP_PC + 8'd20, 32'h0123ABC, "write held through a core reset");

    // A request held through a configuration reset is taken only after it
    fork
      begin
        @(posedge cfg_clk);
        #(0.4 * CFG_PERIOD_NS);
        cfg_reset_pulse(20);
      end
      begin
        u_cfg.hold_through_reset = 1;
        repeat (3) @(posedge cfg_clk);
        config_expect(ADDR_ID, ID_VALUE, "request held through a configuration reset");
        if (!cfg_rst_n) bench_fail("request acknowledged during a configuration reset");
        u_cfg.hold_through_reset = 0;
      end
    join

    // Core reset swept over a write and over a read
    for (int k = 0; k < SWEEP; k++) begin
      logic [31:0] written;
      written = 32'h0100000 + 32'(k);
      fork
        config_write(ADDR_WARP_PC + 8'd21, written);
        begin
          @(u_cfg.raised);
          repeat (SWEEP_STEP * k) @(posedge clk);
          #(0.3 * period_ns);
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(0.3 * period_ns);
          rst_n = 1'b1;
        end
      join
      repeat (8) @(posedge clk);
      config_expect(ADDR_WARP_PC + 8'd21, written, $sformatf("write with a core reset %0d cycles after the request", SWEEP_STEP * k));
    end
    for (int k = 0; k < SWEEP; k++) begin
      fork
        config_expect(ADDR_ID, ID_VALUE, $sformatf("read with a core reset %0d cycles after the request", SWEEP_STEP * k));
        begin
          @(u_cfg.raised);
          repeat (SWEEP_STEP * k) @(posedge clk);
          #(0.3 * period_ns);
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(0.3 * period_ns);
          rst_n = 1'b1;
        end
      join
      repeat (8) @(posedge clk);
    end
    $display("cfgreset: core reset at %0d offsets, %0d cycles apart, over a write and a read passed", SWEEP, SWEEP_STEP);

    // Configuration reset swept over a write and over a read of WG_COUNT[9]
    config_write(ADDR_WG_COUNT + 8'd9, 32'h11);
    previous = 32'h11;
    writes_cut = 0;
    writes_applied = 0;
    reads_cut = 0;
    for (int k = 0; k < 2 * SWEEP; k++) begin
      logic [31:0] written;
      bit write;
      write = (k < SWEEP);
      written = 32'(((k * 5 + 3) % 120) + 1);
      fork
        config_access(write, ADDR_WG_COUNT + 8'd9, written, value, aborted);
        begin
          @(u_cfg.raised);
          repeat (SWEEP_STEP * (k % SWEEP)) @(posedge clk);
          #(0.3 * period_ns);
          cfg_reset_pulse(CFG_RESET_CYCLES);
        end
      join
      acknowledged = u_cfg.ack_seen;
      if (!write && acknowledged && value !== previous)
        bench_fail($sformatf("read acknowledged before a configuration reset returned %h, expected %h", value, previous));
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0) bench_fail($sformatf("cfg_ack high at edge 1 after a configuration reset at offset %0d", SWEEP_STEP * (k % SWEEP)));
      config_expect(ADDR_ID, ID_VALUE, "first access after a configuration reset");
      config_read(ADDR_WG_COUNT + 8'd9, value);
      if (aborted && write) writes_cut++;
      if (aborted && !write) reads_cut++;
      if (aborted && write && value === written) writes_applied++;
      if (write) begin
        if (acknowledged && value !== written)
          bench_fail($sformatf("write acknowledged before a configuration reset at offset %0d was lost: %h, expected %h", SWEEP_STEP * k, value, written));
        if (value !== written && value !== previous)
          bench_fail($sformatf("write cut by a configuration reset at offset %0d left %h, expected %h or %h", SWEEP_STEP * k, value, previous, written));
      end else if (value !== previous) begin
        bench_fail($sformatf("read cut by a configuration reset changed WG_COUNT[9] to %h", value));
      end
      previous = value;
    end
    $display("cfgreset: configuration reset at %0d offsets, %0d cycles apart, over a write and a read passed", SWEEP, SWEEP_STEP);
    $display("cfgreset: %0d writes cut by the reset, %0d of them applied, and %0d reads cut", writes_cut, writes_applied, reads_cut);
    if (writes_cut == 0 || reads_cut == 0) bench_fail("cfgreset: the sweep cut no transfer");

    // A configuration reset just after the raise makes the master drop its request one cycle after
    // the unit takes it. Against clk the request is then up for three or four core cycles, and
    // three is shorter than the core's check. From one cfg_clk edge to the next, the next clk edge
    // comes 71 ps earlier, so the edges fall on 12 phases that drift only 1 ps in 12 cycles. Each
    // start waits for the earliest phase and then k more cycles, so each phase is taken twice.
    // The next access must be its own.
    writes_cut = 0;
    for (int k = 0; k < 2 * CFG_PHASES; k++) begin
      logic [31:0] written;
      written = 32'(((k * 7 + 5) % 120) + 1);
      wait_cfg_phase(0.0);
      repeat (k % CFG_PHASES) @(posedge cfg_clk);
      fork
        config_access(1'b1, ADDR_WG_COUNT + 8'd9, written, value, aborted);
        begin
          @(u_cfg.raised);
          @(posedge clk);
          #(0.3 * period_ns);
          cfg_reset_pulse(CFG_RESET_CYCLES);
        end
      join
      if (aborted) writes_cut++;
      @(posedge cfg_clk);
      config_expect(ADDR_ID, ID_VALUE, $sformatf("first access after a configuration reset at the raise, start %0d", k));
      config_read(ADDR_WG_COUNT + 8'd9, value);
      if (value !== written && value !== previous)
        bench_fail($sformatf("write cut by a configuration reset at its raise left %h, expected %h or %h", value, previous, written));
      previous = value;
    end
    $display("cfgreset: %0d of %0d writes cut at the raise, each followed by its own access", writes_cut, 2 * CFG_PHASES);
    if (writes_cut != 2 * CFG_PHASES) bench_fail("cfgreset: a reset at the raise did not cut the write");
    config_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 at the end");
  endtask

  // Every warp leaves the first barrier and keeps issuing, and no warp is reported as arrived or
  // exited before its final exit
  task automatic check_workload_progress();
    logic [31:0] value;
    int retired_before;
    int retired_after;
    for (int w = 0; w < WARPS; w++) begin
      if (launch_requested[w] && dispatched[w] < expect_count[w] &&
          (dispatch_cycle[w].size() == 0 || cycle - dispatch_cycle[w][$] > longint'(STALL_CYCLES)))
        bench_fail($sformatf("workload: warp %0d has not dispatched for %0d cycles, %0d of %0d done",
                             w, STALL_CYCLES, dispatched[w], expect_count[w]));
    end
    retired_before = retired_count();
    config_read(ADDR_WG_STATE, value);
    retired_after = retired_count();
    if (value[6:0] != 0 || int'(value[14:8]) < retired_before || int'(value[14:8]) > retired_after)
      bench_fail($sformatf("workload: WG_STATE[0] reads %h with %0d to %0d warps retired", value, retired_before, retired_after));
  endtask

  function automatic int retired_count();
    int total;
    total = 0;
    for (int w = 0; w < WARPS; w++) total += retired[w];
    return total;
  endfunction

  // Issue rate per partition over a window after every warp is launched
  task automatic test_workload();
    longint start_count [4];
    real rate;
    load_case("workload");
    launch_all();
    repeat (WARM_UP) @(posedge clk);
    for (int q = 0; q < 4; q++) start_count[q] = u_lanes.issue_count[q];
    repeat (WINDOW) @(posedge clk);
    rate = 0.0;
    for (int q = 0; q < 4; q++) begin
      real quadrant_rate;
      quadrant_rate = real'(u_lanes.issue_count[q] - start_count[q]) / WINDOW;
      $display("workload: quadrant %0d issued %.3f operations per cycle", q, quadrant_rate);
      rate += quadrant_rate / 4.0;
    end
    $display("workload: %0d dispatches checked", total_dispatched());
    check_workload_progress();
    $display("FIGURE issue_rate %.3f", rate);
    config_expect(ADDR_STATUS, 32'h0, "STATUS after the workload");
    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 after the workload");
    traffic_on = 0;
  endtask

  initial begin
    string test;
    clear_case();
    last_dispatch_cycle = 0;
    traffic_on = 0;
    if (!$value$plusargs("test=%s", test)) bench_fail("no +test= given");
    trace = $test$plusargs("trace");
    void'($value$plusargs("cases=%s", case_directory));
    power_on_reset();
    case (test)
      "latency":    test_latency();
      "stream":     test_stream();
      "banks":      run_case("banks");
      "lists":      test_lists();
      "barrier":    test_barrier();
      "events":     test_events();
      "collectors": test_collectors();
      "wbqueue":    test_wbqueue();
      "errors":     test_errors();
      "resets":     test_resets();
      "cfgreset":   test_cfgreset();
      "workload":   test_workload();
      default:      bench_fail($sformatf("unknown test %s", test));
    endcase
    $display("test %s: %0d cycles", test, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

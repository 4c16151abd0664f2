--- a/tb/wiu_tb_pkg.sv
+++ b/tb/wiu_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_WG_STATE   = 8'h20;
   localparam logic [7:0] ADDR_WARP_PC    = 8'h40;
   localparam logic [7:0] ADDR_WARP_STATE = 8'h80;
-  localparam logic [31:0] ID_VALUE       = 32'h57495501;
+  localparam logic [31:0] ID_VALUE       = 32'h57495502;
 
   typedef struct {
     int          warp;
--- a/tb/wiu_tb_cfg_master.sv
+++ b/tb/wiu_tb_cfg_master.sv
@@ -26,6 +26,9 @@
   bit          response_aborted;
   bit          ack_seen;
   bit          hold_through_reset = 0;
+  bit          hold_after_ack = 0;
+  bit          drop_held = 0;
+  int          ack_rises;
   event        raised;
   int          transfers;
 
@@ -59,6 +62,7 @@
       response_aborted = 0;
       response_rdata = '0;
       ack_seen = 0;
+      ack_rises = 0;
 
       @(negedge cfg_clk);
       waited = 0;
@@ -89,7 +93,31 @@
 
       if (!response_aborted) begin
         ack_seen = 1;
+        ack_rises = 1;
         response_rdata = cfg_rdata;
+
+        // A test can keep the request up after the acknowledge, across a core reset for example.
+        // The master then drops it at the first acknowledge after the test lets go, and counts
+        // every rise of the acknowledge while it waits. With drop_held it drops the request at
+        // once, even with the acknowledge low.
+        if (hold_after_ack) begin
+          bit ack_before;
+          ack_before = 1'b1;
+          waited = 0;
+          while ((hold_after_ack || !cfg_ack) && !drop_held) begin
+            @(negedge cfg_clk);
+            waited++;
+            if (!cfg_rst_n && !hold_through_reset) begin
+              response_aborted = 1;
+              break;
+            end
+            if (cfg_ack && !ack_before) ack_rises++;
+            ack_before = cfg_ack;
+            if (waited > TIMEOUT_CYCLES)
+              bench_fail($sformatf("held request to %h has no acknowledge after %0d cycles", request_addr, waited));
+          end
+          response_rdata = cfg_rdata;
+        end
         cfg_req = 1'b0;
         if (trace) $display("%t cfg %s %h data %h", $realtime, request_write ? "write" : "read", request_addr,
                             request_write ? request_wdata : response_rdata);
--- a/tb/wiu_tb.sv
+++ b/tb/wiu_tb.sv
@@ -438,6 +438,46 @@
     if (samples < 40) bench_fail($sformatf("stream: only %0d operations measured", samples));
     if (worst > 10) bench_fail($sformatf("stream: latency %0d cycles, limit 10", worst));
     if (bubbles != 0) bench_fail($sformatf("stream: the warp missed %0d cycles", bubbles));
+    test_stream_slots();
+  endtask
+
+  // The case streams warp 0 only. Here one warp in every quadrant streams 40 operations that read
+  // and write nothing, first in issue slot 1 and then in slot 0. The slot with second choice of
+  // collector alternates every cycle, so each slot must also issue while it has second choice.
+  task automatic test_stream_slots();
+    for (int slot = 1; slot >= 0; slot--) begin
+      int best;
+      int worst;
+      int samples;
+      int bubbles;
+      clear_case();
+      case_name = $sformatf("stream in slot %0d", slot);
+      for (int k = 0; k < 40; k++) program_image[30'h3000 + 30'(k)] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'(k + 1));
+      program_image[30'h3028] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+      set_group(13, 4);
+      for (int q = 0; q < 4; q++) add_launch(16 * q + 8 * slot + 2 * q + 1, 8'hFF, 13, 30'h3000);
+      derive_all_expect();
+      launch_all();
+      wait_case_done();
+      latency_range(best, worst, samples);
+      bubbles = 0;
+      foreach (launches[i]) begin
+        int w;
+        w = launches[i].warp;
+        for (int k = 1; k < dispatch_cycle[w].size(); k++) begin
+          if (dispatch_cycle[w][k] - dispatch_cycle[w][k-1] > 1) begin
+            bubbles++;
+            $display("%s: warp %0d operation %0d leaves %0d cycles after the one before",
+                     case_name, w, k, dispatch_cycle[w][k] - dispatch_cycle[w][k-1]);
+          end
+        end
+      end
+      $display("%s: %0d operations, %0d to %0d cycles, %0d bubbles", case_name, samples, best, worst, bubbles);
+      if (samples < 160) bench_fail($sformatf("%s: only %0d operations measured", case_name, samples));
+      if (worst > 10) bench_fail($sformatf("%s: latency %0d cycles, limit 10", case_name, worst));
+      if (bubbles != 0) bench_fail($sformatf("%s: the warps missed %0d cycles", case_name, bubbles));
+    end
+    check_final_states();
   endtask
 
   task automatic test_lists();
@@ -935,6 +975,126 @@
     $display("repeated writeback: every quadrant kept the first data of 9 registers and dropped 6 repeats");
   endtask
 
+  // A dropped launch leaves no redirect, STATUS2 reads exactly the bits given, and the warp keeps
+  // its run state and workgroup
+  task automatic expect_dropped(int warp, int redirects_before, logic [31:0] state, logic [31:0] reasons, string what);
+    repeat (50) @(posedge clk);
+    if (u_front_end.redirects[warp] != redirects_before)
+      bench_fail($sformatf("%s: warp %0d was redirected after a dropped launch", what, warp));
+    config_expect(ADDR_STATUS2, reasons, what);
+    config_expect(ADDR_WARP_STATE + 8'(warp), state, {what, ", warp state"});
+  endtask
+
+  // Launches into a workgroup whose count is 0, alone and beside the other reasons to drop
+  task automatic test_launch_drops();
+    int redirects_before;
+
+    clear_case();
+    case_name = "launch drops";
+    program_image[30'h600] = make_op(KIND_PLAIN, 1'b1, 6'd9, 34'd0);
+    program_image[30'h601] = make_op(KIND_PLAIN, 1'b0, 6'd0, 34'd0, 3'b001, 6'd9);
+    program_image[30'h602] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+    program_image[30'h700] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
+    program_image[30'h701] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+    set_group(3, 1);
+    set_group(14, 2);
+    set_group(10, 1);
+    add_launch(33, 8'hFF, 3, 30'h600);
+    add_launch(50, 8'hFF, 14, 30'h700);
+    add_launch(51, 8'h3C, 14, 30'h700);
+    add_launch(37, 8'hA5, 10, 30'h600);
+    derive_all_expect();
+
+    // Workgroup 13 keeps its count of 0 from the reset. Warp 17 last ran in workgroup 6, and the
+    // good launch of warp 33 comes in the very next access.
+    start_traffic();
+    config_write(ADDR_WG_COUNT + 8'd3, 32'd1);
+    config_write(ADDR_WARP_PC + 8'd33, 32'h180);
+    redirects_before = u_front_end.redirects[17];
+    config_write(ADDR_LAUNCH, launch_word(17, 8'hFF, 13));
+    launch_requested[33] = 1;
+    config_write(ADDR_LAUNCH, launch_word(33, 8'hFF, 3));
+    wait_case_done();
+    expect_dropped(17, redirects_before, 32'h60, 32'h4, "launch into a workgroup with a count of 0");
+    if (u_front_end.redirects[33] != 1) bench_fail("launch in the access after a dropped one was not redirected once");
+    config_expect(ADDR_WARP_STATE + 8'd33, 32'h30, "warp launched in the access after a dropped one, after its exit");
+
+    // Clear, then drop again in the next access
+    config_write(ADDR_STATUS2, 32'h4);
+    config_write(ADDR_LAUNCH, launch_word(17, 8'h0F, 13));
+    expect_dropped(17, redirects_before, 32'h60, 32'h4, "launch dropped in the access after the clear");
+    config_write(ADDR_STATUS2, 32'h0);
+    config_expect(ADDR_STATUS2, 32'h4, "count of 0, after writing zero");
+    config_write(ADDR_STATUS2, 32'h3);
+    config_expect(ADDR_STATUS2, 32'h4, "count of 0, after clearing the other bits");
+    config_write(ADDR_STATUS2, 32'h4);
+    config_expect(ADDR_STATUS2, 32'h0, "count of 0, after the clear");
+
+    // Several reasons at once, while warp 50 waits at a barrier for warp 51
+    config_write(ADDR_WG_COUNT + 8'd14, 32'd2);
+    start_traffic();
+    launch_one(1);
+    while (dispatched[50] < 1) @(posedge clk);
+    repeat (20) @(posedge clk);
+    traffic_on = 0;
+    config_expect(ADDR_WARP_STATE + 8'd50, 32'hE2, "warp waiting at a barrier");
+    redirects_before = u_front_end.redirects[50];
+
+    config_write(ADDR_LAUNCH, launch_word(50, 8'hFF, 15));
+    expect_dropped(50, redirects_before, 32'hE2, 32'h5, "live warp into a workgroup with a count of 0");
+    config_write(ADDR_STATUS2, 32'h5);
+    config_expect(ADDR_STATUS2, 32'h0, "live warp into a workgroup with a count of 0, after the clear");
+
+    config_write(ADDR_LAUNCH, launch_word(50, 8'h00, 15));
+    expect_dropped(50, redirects_before, 32'hE2, 32'h7, "live warp with an empty mask into a workgroup with a count of 0");
+    config_write(ADDR_STATUS2, 32'h0);
+    config_expect(ADDR_STATUS2, 32'h7, "three reasons, after writing zero");
+    config_write(ADDR_STATUS2, 32'h3);
+    config_expect(ADDR_STATUS2, 32'h4, "three reasons, after clearing bits 0 and 1");
+    config_write(ADDR_STATUS2, 32'h4);
+    config_expect(ADDR_STATUS2, 32'h0, "three reasons, after the clear");
+
+    config_write(ADDR_LAUNCH, launch_word(50, 8'h00, 14));
+    expect_dropped(50, redirects_before, 32'hE2, 32'h3, "live warp with an empty mask");
+    config_write(ADDR_STATUS2, 32'h3);
+    config_expect(ADDR_STATUS2, 32'h0, "live warp with an empty mask, after the clear");
+
+    // Warp 21 last ran in workgroup 8
+    redirects_before = u_front_end.redirects[21];
+    config_write(ADDR_LAUNCH, launch_word(21, 8'h00, 15));
+    expect_dropped(21, redirects_before, 32'h80, 32'h6, "empty mask into a workgroup with a count of 0");
+    config_write(ADDR_STATUS2, 32'h4);
+    config_expect(ADDR_STATUS2, 32'h2, "empty mask and a count of 0, after clearing bit 2");
+    config_write(ADDR_STATUS2, 32'h2);
+    config_expect(ADDR_STATUS2, 32'h0, "empty mask and a count of 0, after the clear");
+
+    start_traffic();
+    launch_one(2);
+    wait_case_done();
+
+    // Launches in the first access after a count write. Warp 37 last ran in workgroup 8.
+    redirects_before = u_front_end.redirects[37];
+    config_write(ADDR_WARP_PC + 8'd37, 32'h180);
+    config_write(ADDR_WG_COUNT + 8'd10, 32'd2);
+    config_write(ADDR_WG_COUNT + 8'd10, 32'd0);
+    config_write(ADDR_LAUNCH, launch_word(37, 8'hA5, 10));
+    expect_dropped(37, redirects_before, 32'h80, 32'h4, "launch in the first access after a count write of 0");
+    config_write(ADDR_STATUS2, 32'h4);
+    config_write(ADDR_LAUNCH, launch_word(37, 8'hA5, 10));
+    start_traffic();
+    config_write(ADDR_WG_COUNT + 8'd10, 32'd1);
+    launch_requested[37] = 1;
+    config_write(ADDR_LAUNCH, launch_word(37, 8'hA5, 10));
+    wait_case_done();
+    if (u_front_end.redirects[37] != redirects_before + 1)
+      bench_fail("launch in the first access after a count write of 1 was not redirected once");
+    config_expect(ADDR_STATUS2, 32'h4, "dropped launch, count write of 1 and launch in a row");
+    config_write(ADDR_STATUS2, 32'h4);
+    config_expect(ADDR_WARP_STATE + 8'd37, 32'hA0, "warp launched after a count write of 1, after its exit");
+    check_final_states();
+    $display("launch drops: 8 launches dropped with the STATUS2 bit of each reason, 4 launches next to them ran");
+  endtask
+
   task automatic test_errors();
     logic [63:0] exit_op;
     logic [63:0] barrier_op;
@@ -1070,9 +1230,99 @@
       $display("errors: warp 40 took %0d operations before its buffer was full", sent);
       status_check_clear(ADDR_STATUS, 32'h00002000, "intake with no credit");
     end
+
+    test_launch_drops();
+    test_count_high_bit();
+    test_status2_unused();
     config_expect(ADDR_STATUS2, 32'h0, "STATUS2 at the end");
   endtask
 
+  // WG_COUNT keeps bits 6:0 of a write, so 0x80 is a count of 0. It clears the workgroup's
+  // exit count like any count write, and a launch into the workgroup is then dropped. 0x81 is a
+  // count of 1, so bit 7 must not stop the write either.
+  task automatic test_count_high_bit();
+    int redirects_before;
+
+    clear_case();
+    case_name = "count write of 0x80";
+    program_image[30'h680] = make_op(KIND_PLAIN, 1'b1, 6'd12, 34'd0);
+    program_image[30'h681] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0, 3'b001, 6'd12);
+    add_launch(26, 8'h99, 11, 30'h680);
+    add_launch(27, 8'h5A, 11, 30'h680);
+    derive_all_expect();
+
+    config_write(ADDR_WG_COUNT + 8'd11, 32'd2);
+    start_traffic();
+    launch_one(0);
+    wait_case_done();
+    config_expect(ADDR_WG_STATE + 8'd11, 32'h100, "workgroup 11 after one exit");
+
+    config_write(ADDR_WG_COUNT + 8'd11, 32'h80);
+    config_expect(ADDR_WG_COUNT + 8'd11, 32'h0, "WG_COUNT after a write of 0x80");
+    config_expect(ADDR_WG_STATE + 8'd11, 32'h0, "WG_STATE after a count write of 0x80");
+    redirects_before = u_front_end.redirects[26];
+    config_write(ADDR_LAUNCH, launch_word(26, 8'h99, 11));
+    expect_dropped(26, redirects_before, 32'hB0, 32'h4, "launch after a count write of 0x80");
+    config_write(ADDR_STATUS2, 32'h4);
+
+    config_write(ADDR_WG_COUNT + 8'd11, 32'h81);
+    config_expect(ADDR_WG_COUNT + 8'd11, 32'h1, "WG_COUNT after a write of 0x81");
+    start_traffic();
+    launch_one(1);
+    wait_case_done();
+    if (u_front_end.redirects[27] != 1) bench_fail("launch after a count write of 0x81 was not redirected once");
+    config_expect(ADDR_WARP_STATE + 8'd27, 32'hB0, "warp launched after a count write of 0x81, after its exit");
+    config_expect(ADDR_WG_STATE + 8'd11, 32'h100, "workgroup 11 after a count write of 0x81 and one exit");
+    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 after a count write of 0x81 and a launch");
+    $display("count write of 0x80: read back as 0, the next launch dropped with STATUS2[2]; 0x81 took a launch");
+  endtask
+
+  // Bits 31:3 of STATUS2 read zero, and ones written to them change nothing. Each write below
+  // sets many of them, with STATUS2 clear, with all three bits set and beside a clear of one bit.
+  task automatic test_status2_unused();
+    logic [31:0] clears [4] = '{32'hFFFFFFF8, 32'hAAAAAAAA, 32'h55555551, 32'hFFFFFFFC};
+    logic [31:0] after [4] = '{32'h7, 32'h5, 32'h4, 32'h0};
+    int redirects_before;
+
+    clear_case();
+    case_name = "STATUS2 unused bits";
+    program_image[30'h6C0] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
+    program_image[30'h6C1] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+    set_group(12, 2);
+    add_launch(28, 8'hF0, 12, 30'h6C0);
+    add_launch(29, 8'h0F, 12, 30'h6C0);
+    derive_all_expect();
+
+    config_write(ADDR_STATUS2, 32'hFFFFFFF8);
+    config_expect(ADDR_STATUS2, 32'h0, "STATUS2 clear, after writing ones to bits 31:3");
+
+    // Warp 28 waits at a barrier for warp 29, so a launch of it sets all three bits
+    config_write(ADDR_WG_COUNT + 8'd15, 32'd0);
+    start_traffic();
+    configure_groups();
+    launch_one(0);
+    while (dispatched[28] < 1) @(posedge clk);
+    repeat (20) @(posedge clk);
+    traffic_on = 0;
+    redirects_before = u_front_end.redirects[28];
+    config_write(ADDR_LAUNCH, launch_word(28, 8'h00, 15));
+    expect_dropped(28, redirects_before, 32'hC2, 32'h7, "live warp with an empty mask into a workgroup with a count of 0");
+
+    foreach (clears[k]) begin
+      config_write(ADDR_STATUS2, clears[k]);
+      config_expect(ADDR_STATUS2, after[k], $sformatf("STATUS2 after writing %h", clears[k]));
+    end
+    config_expect(ADDR_STATUS, 32'h0, "STATUS after writes to STATUS2");
+    config_expect(ADDR_WARP_STATE + 8'd28, 32'hC2, "warp waiting, after writes to STATUS2");
+
+    start_traffic();
+    launch_one(1);
+    wait_case_done();
+    if (u_front_end.redirects[28] != redirects_before) bench_fail("warp 28 was redirected after writes to STATUS2");
+    config_expect(ADDR_WG_STATE + 8'd12, 32'h200, "workgroup 12 after both exits");
+    $display("STATUS2 unused bits: 5 writes of ones to bits 31:3 changed nothing, and each clear took only its own bits");
+  endtask
+
   // Traffic from the workload case, launched in part, gives a busy start state. Its workgroup
   // waits at a barrier for every warp, so the count is cut to the warps launched here.
   task automatic start_workload_traffic(int launch_count);
@@ -1172,9 +1422,161 @@
     config_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
     for (int i = 0; i < 8 && i < launches.size(); i++)
       expect_idle(launches[i].warp, "after both resets");
+    test_held_launch();
+    test_held_launch_cfg_reset();
+    test_held_launch_dropped();
     run_case("latency");
   endtask
 
+  localparam int HELD_RESET_CYCLES = 64;
+
+  // A warp of workgroup 7 (count 2) runs a barrier and an exit. The master will keep the
+  // request of its launch up after the acknowledge until the test lets go.
+  task automatic prepare_held_launch(int warp, logic [7:0] mask, logic [29:0] pc, string name);
+    clear_case();
+    case_name = name;
+    program_image[pc] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
+    program_image[pc + 30'd1] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+    set_group(7, 2);
+    add_launch(warp, mask, 7, pc);
+    derive_all_expect();
+    config_write(ADDR_WG_COUNT + 8'd7, 32'd2);
+    config_write(ADDR_WARP_PC + 8'(warp), {4'd0, pc[29:2]});
+    launch_requested[warp] = 1;
+    u_cfg.hold_after_ack = 1;
+  endtask
+
+  // Accepted before the reset: redirected to its start and waiting at the barrier
+  task automatic wait_held_launch(int warp, logic [29:0] pc, string name);
+    int waited;
+    @(u_cfg.raised);
+    wait (u_cfg.ack_seen);
+    waited = 0;
+    while (dispatched[warp] < 1) begin
+      @(posedge clk);
+      if (++waited > 500) bench_fail($sformatf("%s: warp %0d did not reach its barrier before the core reset", name, warp));
+    end
+    if (u_front_end.redirects[warp] != 1 || u_front_end.first_redirect_pc[warp] !== pc)
+      bench_fail($sformatf("%s: %0d redirects to %h before the core reset, expected 1 to %h",
+                           name, u_front_end.redirects[warp], u_front_end.first_redirect_pc[warp], pc));
+    repeat (10) @(posedge clk);
+    if (!cfg_req || !cfg_ack) bench_fail($sformatf("%s: request or acknowledge low before the core reset", name));
+  endtask
+
+  // The reset clears launch_requested, so a redirect for the warp after it fails at once
+  task automatic check_after_held_launch(int warp, logic [31:0] status2, string name);
+    repeat (100) @(posedge clk);
+    if (u_front_end.redirects[warp] != 0) bench_fail($sformatf("%s: warp %0d was redirected after the core reset", name, warp));
+    config_expect(ADDR_STATUS2, status2, name);
+    config_expect(ADDR_WARP_STATE + 8'(warp), 32'h0, {name, ", warp state"});
+    config_expect(ADDR_WG_COUNT + 8'd7, 32'h0, {name, ", WG_COUNT after the core reset"});
+    config_expect(ADDR_WG_STATE + 8'd7, 32'h0, {name, ", WG_STATE after the core reset"});
+    config_expect(ADDR_STATUS, 32'h0, {name, ", STATUS"});
+  endtask
+
+  // Warp 45 is launched and the launch held until a core reset is over. The core makes the
+  // launch again, finds WG_COUNT[7] cleared by the reset and drops it, so STATUS2 reads 0x4.
+  task automatic test_held_launch();
+    prepare_held_launch(45, 8'hC3, 30'h640, "held launch");
+    fork
+      config_write(ADDR_LAUNCH, launch_word(45, 8'hC3, 7));
+      begin
+        wait_held_launch(45, 30'h640, case_name);
+        core_reset(CORE_RESET_CYCLES);
+        u_cfg.hold_after_ack = 0;
+      end
+    join
+    if (u_cfg.ack_rises != 2)
+      bench_fail($sformatf("held launch: the acknowledge rose %0d times, expected once before the core reset and once after", u_cfg.ack_rises));
+    check_after_held_launch(45, 32'h4, "launch held through a core reset");
+    status_check_clear(ADDR_STATUS2, 32'h4, "launch held through a core reset");
+    $display("resets: launch held through a core reset was made again and dropped, STATUS2 read 4");
+  endtask
+
+  // A configuration reset of minimum length starts 23 cycles into a long core reset, after the
+  // core reset has dropped the acknowledge, and ends well before it
+  task automatic core_reset_with_cfg_reset();
+    fork
+      core_reset(HELD_RESET_CYCLES);
+      begin
+        repeat (24) @(posedge clk);
+        #(0.3 * period_ns);
+        cfg_reset_pulse(CFG_RESET_CYCLES);
+      end
+    join
+  endtask
+
+  // A configuration reset comes while a launch is held through a core reset. Our master gives
+  // up its transfer with that reset, so the request is gone before the core leaves reset and
+  // nothing is made again. A master that keeps the request through the configuration reset
+  // presents it anew afterwards. The core takes it after its own reset and drops the launch.
+  task automatic test_held_launch_cfg_reset();
+    logic [31:0] unused;
+    bit aborted;
+
+    prepare_held_launch(44, 8'h3C, 30'h650, "held launch given up in a configuration reset");
+    fork
+      config_access(1'b1, ADDR_LAUNCH, launch_word(44, 8'h3C, 7), unused, aborted);
+      begin
+        wait_held_launch(44, 30'h650, case_name);
+        core_reset_with_cfg_reset();
+      end
+    join
+    u_cfg.hold_after_ack = 0;
+    config_expect(ADDR_ID, ID_VALUE, {case_name, ", first access after both resets"});
+    check_after_held_launch(44, 32'h0, case_name);
+
+    prepare_held_launch(43, 8'h96, 30'h660, "held launch kept through a configuration reset");
+    u_cfg.hold_through_reset = 1;
+    fork
+      config_write(ADDR_LAUNCH, launch_word(43, 8'h96, 7));
+      begin
+        wait_held_launch(43, 30'h660, case_name);
+        core_reset_with_cfg_reset();
+        u_cfg.hold_after_ack = 0;
+      end
+    join
+    u_cfg.hold_through_reset = 0;
+    if (u_cfg.ack_rises != 2)
+      bench_fail($sformatf("%s: the acknowledge rose %0d times, expected once before the resets and once after",
+                           case_name, u_cfg.ack_rises));
+    check_after_held_launch(43, 32'h4, case_name);
+    status_check_clear(ADDR_STATUS2, 32'h4, case_name);
+    $display("resets: configuration reset in a held launch's core reset: given up, nothing made; kept, made again and dropped");
+  endtask
+
+  // The master drops a held launch 23 cycles into a long core reset, after the reset has dropped
+  // the acknowledge, and raises a read of ID at once. The launch must not be made again, and the
+  // read is acknowledged after the core reset with its own data.
+  task automatic test_held_launch_dropped();
+    logic [31:0] value;
+
+    prepare_held_launch(46, 8'h81, 30'h670, "held launch dropped in the core reset");
+    fork
+      begin
+        config_write(ADDR_LAUNCH, launch_word(46, 8'h81, 7));
+        if (rst_n) bench_fail($sformatf("%s: the request did not end inside the core reset", case_name));
+        u_cfg.drop_held = 0;
+        u_cfg.hold_after_ack = 0;
+        config_read(ADDR_ID, value);
+        if (!rst_n) bench_fail($sformatf("%s: read raised in the core reset acknowledged during it", case_name));
+        if (value !== ID_VALUE)
+          bench_fail($sformatf("%s: read of ID raised in the core reset returned %h, expected %h", case_name, value, ID_VALUE));
+      end
+      begin
+        wait_held_launch(46, 30'h670, case_name);
+        core_reset_assert();
+        repeat (23) @(posedge clk);
+        u_cfg.drop_held = 1;
+        repeat (HELD_RESET_CYCLES - 24) @(posedge clk);
+        core_reset_release();
+        repeat (5) @(posedge clk);
+      end
+    join
+    check_after_held_launch(46, 32'h0, case_name);
+    $display("resets: held launch dropped in the core reset was not made again, and the next read was its own");
+  endtask
+
   // Next cfg_clk edge whose next clk edge follows within one phase step of the given delay
   task automatic wait_cfg_phase(real delay_ns);
     real step_ns;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -70,7 +70,10 @@
 latency        Case ``latency``. Prints ``FIGURE latency_cycles`` (the worst operation) and fails
                above the specification's 10 cycles.
 stream         Case ``stream``, 40 independent operations of one warp: every latency at most 10 cycles
-               and no cycle missed between dispatches.
+               and no cycle missed between dispatches. Then one warp in each quadrant streams 40
+               operations that read and write nothing, first in issue slot 1 and then in slot 0, with
+               the same checks. The slot with second choice of collector alternates every cycle, so
+               each slot must issue both with first and with second choice.
 banks          Case ``banks``: bank conflicts and operand values.
 lists          Cases ``lists`` and, after a core reset, ``launch_high``, whose warps must be
                redirected to their launch PC. Then ``divergence``, ``divergence_moved`` and ``walks``
@@ -111,11 +114,18 @@
                and waits at a barrier while both ports of its quadrant carry writebacks to those
                registers. After the release its read must see its own values, and one writer per
                quadrant must then stop at exactly 31 outstanding writes. Then repeated writebacks (see
-               below), again followed by the write limit of 31. Also the register map.
+               below), again followed by the write limit of 31. Also the register map, and last the
+               launches that the spine drops, a ``WG_COUNT`` write of 0x80 and writes to the unused
+               bits of ``STATUS2`` (see Dropped launches).
 resets         Core reset alone in mid-traffic with junk inputs during it, an intake at edge 4 (must
                be ignored) and at edge 5 (must be taken), a configuration write held through it, and
                all warps idle afterwards. Then a configuration reset alone in mid-traffic, both resets
-               together, and a case run to completion after each.
+               together, and a case run to completion after each. Before the last case, a ``LAUNCH``
+               of warp 45 that the master holds past its acknowledge through a core reset must
+               redirect the warp before the reset and be acknowledged again and dropped after it, with
+               no redirect, ``STATUS2`` reading 0x4 and ``WARP_STATE[45]`` reading 0. Three more held
+               launches follow, with a configuration reset or a dropped request inside a long core
+               reset (see Launches held across resets).
 cfgreset       A request held through a long core reset and one through a long configuration reset,
                then each reset swept over a write and a read, 32 offsets 2 cycles apart. Last, 24
                writes cut by a configuration reset just after the raise, so that the request is up for
@@ -179,6 +189,150 @@
 The write stage of commit 2875546 matches each writeback against the queued
 registers and against port 0, and the errors run passes on it.
 
+Dropped launches
+~~~~~~~~~~~~~~~~
+
+The spine drops a launch into a workgroup whose ``WG_COUNT`` is 0 and sets
+STATUS2[2], and a launch with more than one reason to drop sets the bit of
+each (Rohtak-WIU interface, section Requests that meet). The errors run
+ends with the launches below. After each one, the dropped warp must get no
+redirect, ``STATUS2`` must read exactly the value given and ``WARP_STATE``
+must keep its old value, workgroup included. Each value is cleared before
+the next launch.
+
+====== =================================================== ======= ==========
+Warp   Launch                                              STATUS2 WARP_STATE
+====== =================================================== ======= ==========
+17     idle, into workgroup 13, whose count is 0 since the 0x4     0x60
+       reset
+17     the same, in the access after the clear             0x4     0x60
+50     waiting at a barrier, into workgroup 15 (count 0)   0x5     0xE2
+50     waiting, empty mask, into workgroup 15              0x7     0xE2
+50     waiting, empty mask, into its own workgroup 14      0x3     0xE2
+21     idle, empty mask, into workgroup 15                 0x6     0x80
+37     idle, in the access after ``WG_COUNT[10]`` was      0x4     0x80
+       written 2 and then 0
+====== =================================================== ======= ==========
+
+Warp 33 is launched into workgroup 3 (count 1) in the access right after the
+first launch of warp 17. Last, warp 37 is dropped once more, ``WG_COUNT[10]``
+is written 1, and warp 37 is launched in the next access. Both launches must
+run to the exit with exactly one redirect each. Writes of 0, and of 1 to
+bits that are clear, must leave a set bit alone, and a write of 1 to bit 2
+or to bits 1 and 0 must clear only those bits.
+
+Two more checks close the errors run. ``WG_COUNT`` holds bits 6 to 0 of a
+write, so a write of 0x80 is a count of 0. The interface gives the field's
+width and says only that unused bits read zero. We take it that a write
+ignores them, as the register map check already does for a write of all
+ones. Warp 26 first runs to its exit in workgroup 11 (count 2), and 0x80 is
+then written to ``WG_COUNT[11]``. The count must read 0 and ``WG_STATE[11]``
+must read 0, because every count write restarts the counts. A launch of
+warp 26 into workgroup 11 must then be dropped, with ``STATUS2`` reading
+0x4, no redirect and ``WARP_STATE[26]`` keeping 0xB0. A write of 0x81 must
+read back as 1 and let warp 27 run to its exit.
+
+Last, bits 31 to 3 of ``STATUS2`` must read zero, and ones written to them
+must change nothing. A write of 0xFFFFFFF8 must leave a clear ``STATUS2``
+at 0. Warp 28 then waits at a barrier and is launched again with an empty
+mask into workgroup 15 (count 0), which sets all three bits, and each write
+below must clear only its own low bits.
+
+=========== ==============
+Write       STATUS2 after
+=========== ==============
+0xFFFFFFF8  0x7
+0xAAAAAAAA  0x5
+0x55555551  0x4
+0xFFFFFFFC  0x0
+=========== ==============
+
+``STATUS`` must still read 0 and warp 28 must still wait, with no redirect,
+until warp 29 arrives and both run to their exits.
+
+We ran the errors run on copies of the 1.2 RTL, each with one fault, in a
+trial outside the sign-off. The bench before these two checks passed on
+every one of them.
+
+================================================== ==========================================
+Fault                                              Failure
+================================================== ==========================================
+a count write with bit 7 set saturates at 0x7F     ``WG_COUNT[11]`` reads 0x7F after 0x80
+bit 7 is kept for the launch check, as a count of  warp 26 dispatched beyond its 2 expected
+128                                                operations at cycle 28,084
+a count write of 0 keeps the arrival and exit      ``WG_STATE[11]`` reads 0x100 after 0x80
+counts
+a ``STATUS2`` write with any of bits 31:3 set      ``STATUS2`` reads 0 after 0xFFFFFFF8, 0x7
+clears all three bits                              expected
+bits 31:3 of ``STATUS2`` are read/write            ``STATUS2`` reads 0xFFFFFFF8
+================================================== ==========================================
+
+On the release 1.1 RTL the errors run fails at its first check, because
+``ID`` reads 0x57495501. In a trial outside the sign-off with the bench's ID
+value left at 0x57495501, it failed at cycle 21,610 on a redirect for warp
+17, which the bench never launched. With the launches of warp 17 left out
+as well, it failed at the first launch of warp 50, where ``STATUS2`` read
+0x1 and 0x5 was expected.
+
+Launches held across resets
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A ``LAUNCH`` that the master holds past its acknowledge through a core
+reset is made again after the reset and dropped, since every ``WG_COUNT``
+is then 0 (Rohtak-WIU interface, section Clocks and resets). The resets run
+checks this with warp 45 and then three variants, each with its own warp of
+workgroup 7 (count 2) running a barrier and an exit. Each launch must
+redirect its warp before the reset, and the warp must reach its barrier.
+The variants' core reset lasts 64 cycles. It drops the acknowledge about 14
+cycles after the pin falls, and the event of each variant comes 23 cycles
+after the pin.
+
+====== ================================================= ==================================
+Warp   Held launch                                       Outcome
+====== ================================================= ==================================
+45     through a core reset of 16 cycles                 made again and dropped, the
+                                                         acknowledge rises twice, STATUS2
+                                                         reads 0x4
+44     a configuration reset of 4 ``cfg_clk`` cycles     nothing is made again, the first
+       inside the core reset, with which the master      access reads ``ID``, STATUS2
+       gives up its transfer                             reads 0
+43     the same reset, with the master keeping its       made again and dropped, the
+       request through it                                acknowledge rises twice, STATUS2
+                                                         reads 0x4
+46     dropped by the master inside the core reset,      nothing is made again, the read is
+       followed at once by a read of ``ID``              acknowledged after the core reset
+                                                         and returns ``ID``, STATUS2 reads 0
+====== ================================================= ==================================
+
+After each one the warp must get no redirect and read idle, and
+``WG_COUNT[7]``, ``WG_STATE[7]`` and ``STATUS`` must read 0.
+
+The interface does not name these combinations, so we derive them from the
+rules for each reset. A configuration reset returns the port to idle and
+clears the request, so a request that the master keeps up through it is a
+new one once that reset ends, as the cfgreset run already assumes. It comes
+while the core is still in reset, so it is acknowledged and made after the
+core reset, and the launch is dropped for its count of 0. The core makes a
+request again only if the master has not yet dropped it, which we read as
+still up when the core leaves reset. A request given up with a
+configuration reset, or dropped inside the core reset, is therefore not
+made again.
+
+Each variant failed in a trial outside the sign-off on a copy of the 1.2
+RTL with one fault in the configuration port, on which the bench before
+these variants passed:
+
+================================================== ==========================================
+Fault                                              Failure
+================================================== ==========================================
+an acknowledge that falls with the request up      warp 44: the first access after both
+sets a flag, which neither reset clears, that      resets reads 0 for ``ID``
+keeps the request and its registers until the
+core acknowledges again
+the configuration reset leaves the request set     warp 43: STATUS2 reads 0, 0x4 expected
+the request falls only while the acknowledge is up warp 46: the read of ``ID`` returns 0
+================================================== ==========================================
+
 Assertions
 ----------
 
@@ -364,6 +518,69 @@
 fc9aa38 and passed, each ending on the same cycle as on Verilator (resets
 aside, whose random delays follow the seed).
 
+Mutants of the five-collector derivative
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The derivative runs this bench with its own top and ID. Its first sign-off
+mutants runs, with the bench before the stream run's second part below,
+left two survivors at the partition ``wiu5_quad`` (29 of 30 mutants over
+all modules and 19 of 20 in control logic caught) and five at the top
+``wiu5`` (28 of 30 and 17 of 20). The top's run also came before the
+dropped and held launches above. Four of the seven are 1.x survivors
+again, drawn in the same lines of the list engine, and the reasoning above
+holds for them unchanged:
+
+============================ ================================================
+Derivative survivor          Same change as
+============================ ================================================
+partition 16                 partition 17, ``target_before_next``
+partition 92                 partition 92, the PC-follows test
+top 16 (quadrant 2)          unit 16, a list macro's read enable
+top 98 (quadrant 3)          unit 97, ``target_is_second``
+============================ ================================================
+
+Top mutant 97 inverts ``two_free`` in quadrant 2's scheduler. The slot with
+second choice of collector then issues only while fewer than two
+collectors are free, and with two or more free a warp of that slot waits a
+cycle for first choice. A single warp streaming there leaves one operation
+every other cycle. The stream case streams warp 0 alone, so nothing
+streamed in quadrant 2. The stream run now also streams one warp in every
+quadrant in each slot. On a copy of the derivative's RTL with the inversion
+in quadrant 2 only, warp 45 left 40 operations two cycles apart, and the
+run failed on a latency of 22 cycles.
+
+Two survivors of the top change nothing that any input can show, at three
+collectors as well as at five:
+
+* Top 25, the hold value of ``entry_same`` stuck at 0 in quadrant 0, so the
+  flag clears in every cycle but the capture state's. The engine reads the
+  flag only in its compare state, which follows the capture state and
+  nothing else, so it always reads the value just captured.
+* Top 100, ``engine_hole`` stuck at 1 as the select of the compare state's
+  choice of the next hole flag in quadrant 1. Where the flag is set, that
+  choice gives ``engine_hole && entry_valid && entry_before``, and
+  otherwise the flag itself. With the select stuck, the first value is
+  taken always. With the flag clear it is 0, which is the flag itself.
+
+The mutants runs of commit d3c8dd1, the first with the new stream run,
+drew the same mutants. Mutant 97 of the top failed in the stream run, and
+the other six survivors above survived again:
+
+========== =============== ============ ================
+Level      Bench           All mutants  Control mutants
+========== =============== ============ ================
+wiu5_quad  first runs      29 of 30     19 of 20
+wiu5_quad  commit d3c8dd1  29 of 30     19 of 20
+wiu5       first runs      28 of 30     17 of 20
+wiu5       commit d3c8dd1  28 of 30     18 of 20
+========== =============== ============ ================
+
+Sequential equivalence proofs at the list engine's ports settle three of
+the six: partition 92 and top 25 and 100 are equivalent to the original.
+Top 16 (17 in later draws), partition 16 and top 98 gave no answer in
+1,800 s each and stay reasoned, not proved (Mutant survivors of the
+five-collector derivative).
+
 Configuration timing
 ~~~~~~~~~~~~~~~~~~~~
 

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
@@ -26,6 +26,8 @@
   bit          response_aborted;
   bit          ack_seen;
   bit          hold_through_reset = 0;
+  bit          hold_after_ack = 0;
+  int          ack_rises;
   event        raised;
   int          transfers;
 
@@ -59,6 +61,7 @@
       response_aborted = 0;
       response_rdata = '0;
       ack_seen = 0;
+      ack_rises = 0;
 
       @(negedge cfg_clk);
       waited = 0;
@@ -89,7 +92,30 @@
 
       if (!response_aborted) begin
         ack_seen = 1;
+        ack_rises = 1;
         response_rdata = cfg_rdata;
+
+        // A test can keep the request up after the acknowledge, across a core reset for example.
+        // The master then drops it at the first acknowledge after the test lets go, and counts
+        // every rise of the acknowledge while it waits.
+        if (hold_after_ack) begin
+          bit ack_before;
+          ack_before = 1'b1;
+          waited = 0;
+          while (hold_after_ack || !cfg_ack) begin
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
@@ -935,6 +935,126 @@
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
@@ -1070,6 +1190,8 @@
       $display("errors: warp 40 took %0d operations before its buffer was full", sent);
       status_check_clear(ADDR_STATUS, 32'h00002000, "intake with no credit");
     end
+
+    test_launch_drops();
     config_expect(ADDR_STATUS2, 32'h0, "STATUS2 at the end");
   endtask
 
@@ -1172,9 +1294,65 @@
     config_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
     for (int i = 0; i < 8 && i < launches.size(); i++)
       expect_idle(launches[i].warp, "after both resets");
+    test_held_launch();
     run_case("latency");
   endtask
 
+  // Warp 45 is launched into workgroup 7 (count 2) and the master keeps the request up after the
+  // acknowledge until a core reset is over. The core makes the launch again, finds WG_COUNT[7]
+  // cleared by the reset and drops it, so no redirect may follow and STATUS2 reads 0x4.
+  task automatic test_held_launch();
+    int waited;
+
+    clear_case();
+    case_name = "held launch";
+    program_image[30'h640] = make_op(KIND_BARRIER, 1'b0, 6'd0, 34'd0);
+    program_image[30'h641] = make_op(KIND_EXIT, 1'b0, 6'd0, 34'd0);
+    set_group(7, 2);
+    add_launch(45, 8'hC3, 7, 30'h640);
+    derive_all_expect();
+    config_write(ADDR_WG_COUNT + 8'd7, 32'd2);
+    config_write(ADDR_WARP_PC + 8'd45, 32'h190);
+
+    launch_requested[45] = 1;
+    u_cfg.hold_after_ack = 1;
+    fork
+      config_write(ADDR_LAUNCH, launch_word(45, 8'hC3, 7));
+      begin
+        @(u_cfg.raised);
+        wait (u_cfg.ack_seen);
+
+        // Accepted before the reset: redirected to its start and waiting at the barrier
+        waited = 0;
+        while (dispatched[45] < 1) begin
+          @(posedge clk);
+          if (++waited > 500) bench_fail("held launch: warp 45 did not reach its barrier before the core reset");
+        end
+        if (u_front_end.redirects[45] != 1 || u_front_end.first_redirect_pc[45] !== 30'h640)
+          bench_fail($sformatf("held launch: %0d redirects to %h before the core reset, expected 1 to 640",
+                               u_front_end.redirects[45], u_front_end.first_redirect_pc[45]));
+        repeat (10) @(posedge clk);
+        if (!cfg_req || !cfg_ack) bench_fail("held launch: request or acknowledge low before the core reset");
+
+        // The reset clears launch_requested, so a redirect for warp 45 after it fails at once
+        core_reset(CORE_RESET_CYCLES);
+        u_cfg.hold_after_ack = 0;
+      end
+    join
+    if (u_cfg.ack_rises != 2)
+      bench_fail($sformatf("held launch: the acknowledge rose %0d times, expected once before the core reset and once after", u_cfg.ack_rises));
+
+    repeat (100) @(posedge clk);
+    if (u_front_end.redirects[45] != 0) bench_fail("held launch: warp 45 was redirected after the core reset");
+    config_expect(ADDR_STATUS2, 32'h4, "launch held through a core reset");
+    config_expect(ADDR_WARP_STATE + 8'd45, 32'h0, "warp of the launch held through a core reset");
+    config_expect(ADDR_WG_COUNT + 8'd7, 32'h0, "WG_COUNT after the core reset");
+    config_expect(ADDR_WG_STATE + 8'd7, 32'h0, "WG_STATE after the core reset");
+    config_expect(ADDR_STATUS, 32'h0, "STATUS after the launch held through a core reset");
+    status_check_clear(ADDR_STATUS2, 32'h4, "launch held through a core reset");
+    $display("resets: launch held through a core reset was made again and dropped, STATUS2 read 4");
+  endtask
+
   // Next cfg_clk edge whose next clk edge follows within one phase step of the given delay
   task automatic wait_cfg_phase(real delay_ns);
     real step_ns;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -111,11 +111,15 @@
                and waits at a barrier while both ports of its quadrant carry writebacks to those
                registers. After the release its read must see its own values, and one writer per
                quadrant must then stop at exactly 31 outstanding writes. Then repeated writebacks (see
-               below), again followed by the write limit of 31. Also the register map.
+               below), again followed by the write limit of 31. Also the register map, and last the
+               launches that the spine drops (see Dropped launches).
 resets         Core reset alone in mid-traffic with junk inputs during it, an intake at edge 4 (must
                be ignored) and at edge 5 (must be taken), a configuration write held through it, and
                all warps idle afterwards. Then a configuration reset alone in mid-traffic, both resets
-               together, and a case run to completion after each.
+               together, and a case run to completion after each. Before the last case, a ``LAUNCH``
+               of warp 45 that the master holds past its acknowledge through a core reset must
+               redirect the warp before the reset and be acknowledged again and dropped after it, with
+               no redirect, ``STATUS2`` reading 0x4 and ``WARP_STATE[45]`` reading 0.
 cfgreset       A request held through a long core reset and one through a long configuration reset,
                then each reset swept over a write and a read, 32 offsets 2 cycles apart. Last, 24
                writes cut by a configuration reset just after the raise, so that the request is up for
@@ -179,6 +183,45 @@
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
+On the release 1.1 RTL the errors run fails at its first check, because
+``ID`` reads 0x57495501. In a trial outside the sign-off with the bench's ID
+value left at 0x57495501, it failed at cycle 21,610 on a redirect for warp
+17, which the bench never launched. With the launches of warp 17 left out
+as well, it failed at the first launch of warp 50, where ``STATUS2`` read
+0x1 and 0x5 was expected.
+
 Assertions
 ----------
 

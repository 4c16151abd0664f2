--- a/rtl/wiu_spine_control.sv
+++ b/rtl/wiu_spine_control.sv
@@ -37,7 +37,7 @@
   input  logic [15:0][6:0] group_exits
 );
 
-  localparam logic [31:0] UNIT_ID = 32'h5749_5501;
+  localparam logic [31:0] UNIT_ID = 32'h5749_5502;
 
   // Address decode
   // The address is copied three cycles before the access starts, and the
@@ -100,7 +100,7 @@
   logic [5:0]  read_warp;
   logic [31:0] read_value;
   logic [31:0] status;
-  logic [1:0]  status2;
+  logic [2:0]  status2;
 
   assign read_group = access_addr[3:0];
   assign read_warp = access_addr[5:0];
@@ -114,7 +114,7 @@
       read_value = status;
     end
     if (select_status2) begin
-      read_value[1:0] = status2;
+      read_value[2:0] = status2;
     end
     if (select_count) begin
       read_value[6:0] = group_count[read_group];
@@ -151,12 +151,14 @@
   logic [7:0] request_mask;
   logic       request_busy;
   logic       request_empty;
+  logic       request_zero;
 
   assign request_warp = access_wdata[5:0];
   assign request_mask = access_wdata[15:8];
   assign request_busy = warp_state[request_warp] != 2'd0;
   assign request_empty = request_mask == 8'd0;
-  assign launch_accept = write_finish && select_launch && !request_busy && !request_empty;
+  assign request_zero = group_count[launch_group] == 7'd0;
+  assign launch_accept = write_finish && select_launch && !request_busy && !request_empty && !request_zero;
   assign launch_global_warp = request_warp;
   assign launch_group = access_wdata[19:16];
 
@@ -164,14 +166,15 @@
   // A set in the same cycle as a write of 1 wins, to avoid losing an error.
   logic [31:0] status_set;
   logic [31:0] status_clear;
-  logic [1:0]  status2_set;
-  logic [1:0]  status2_clear;
+  logic [2:0]  status2_set;
+  logic [2:0]  status2_clear;
 
   assign status_set = {quad_error, full_error, lane_error};
   assign status_clear = (write_finish && select_status) ? access_wdata : 32'd0;
   assign status2_set[0] = write_finish && select_launch && request_busy;
   assign status2_set[1] = write_finish && select_launch && request_empty;
-  assign status2_clear = (write_finish && select_status2) ? access_wdata[1:0] : 2'd0;
+  assign status2_set[2] = write_finish && select_launch && request_zero;
+  assign status2_clear = (write_finish && select_status2) ? access_wdata[2:0] : 3'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/wiu_quad_write.sv
+++ b/rtl/wiu_quad_write.sv
@@ -253,10 +253,13 @@
   end
 
   // The write count keeps the queue from overflowing: a load only meets a
-  // queued write that leaves in the same cycle.
+  // queued write that leaves in the same cycle. A stray takes its bank's
+  // write port in the cycle in which it arrives, so the count can reach 33:
+  // writes not yet made stay at or below 32, and writebacks raise the count
+  // only in a cycle that starts with the queue empty, when it equals them.
   always_ff @(posedge clk) begin
     if (rst_n && reset_seen) begin
-      assert (count <= 6'd32);
+      assert (count <= 6'd33);
       assert (!(|(queue_load & entry_valid & ~({16{dequeue}} & head))));
     end
   end

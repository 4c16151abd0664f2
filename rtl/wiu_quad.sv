// One quadrant of the warp issue unit: 16 warps, their lists and register file.
// The control units sit in the west band and the four lane-pair slices east of
// them, slice 0 at the north. An operation staged at one edge is picked in that
// cycle, reads its banks in the next, and is in the dispatch registers one cycle later.
module wiu_quad #(
  parameter int COLLECTORS = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    ib_valid,
  input  logic [5:0]    ib_warp,
  input  logic [127:0]  ib_op,
  output logic [1:0]    ib_free,
  output logic [5:0]    ib_free_warp,

  input  logic          wc_launch,
  input  logic [3:0]    wc_launch_warp,
  input  logic [29:0]   wc_launch_pc,
  input  logic [7:0]    wc_launch_mask,
  input  logic [15:0]   wc_release,
  output logic          wc_redirect,
  output logic [3:0]    wc_redirect_warp,
  output logic [29:0]   wc_redirect_pc,
  output logic          wc_barrier,
  output logic [3:0]    wc_barrier_warp,
  output logic          wc_exit,
  output logic [3:0]    wc_exit_warp,
  output logic [3:0]    wc_error,

  output logic [1:0]    dsp_valid,
  output logic [127:0]  dsp_op,
  output logic [1535:0] dsp_operand,

  input  logic [1:0]    wb_valid,
  input  logic [19:0]   wb_reg,
  input  logic [15:0]   wb_mask,
  input  logic [511:0]  wb_data,

  input  logic          br_valid,
  input  logic [3:0]    br_warp,
  input  logic [7:0]    br_taken,
  input  logic [29:0]   br_target,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  localparam int C = COLLECTORS;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Staging
  logic [15:0]       pop;
  logic [15:0]       head_valid;
  logic [15:0][63:0] head_op;
  logic [15:0][63:36] head_check;
  logic              staging_overflow;

  wiu_quad_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ib_valid     (ib_valid),
    .ib_warp      (ib_warp),
    .ib_op        (ib_op),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_check   (head_check),
    .ib_free      (ib_free),
    .ib_free_warp (ib_free_warp),
    .overflow     (staging_overflow)
  );

  // Scheduler
  logic [15:0]              list_ready;
  logic [15:0]              hazard;
  logic [15:0]              event_pending;
  logic                     count_ok;
  logic [C-1:0]             collector_free;
  logic [15:0][29:0]        head_pc;
  logic [15:0][7:0]         head_mask;
  logic [1:0]               issue;
  logic [1:0]               issue_write;
  logic [1:0][3:0]          issue_warp;
  logic [1:0][63:0]         issue_op;
  logic [1:0][7:0]          issue_mask;
  logic [1:0][2:0][7:0]     issue_bank;
  logic [1:0][2:0]          issue_same_bank;
  logic [1:0][C-1:0]        issue_collector;
  logic                     first_slot;
  logic [15:0][1:0]         head_kind;

  wiu_quad_issue #(
    .COLLECTORS (C)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_check      (head_check),
    .head_mask       (head_mask),
    .ready           (list_ready & ~event_pending),
    .hazard          (hazard),
    .count_ok        (count_ok),
    .collector_free  (collector_free),
    .pop             (pop),
    .issue           (issue),
    .issue_write     (issue_write),
    .issue_warp      (issue_warp),
    .issue_op        (issue_op),
    .issue_mask      (issue_mask),
    .issue_bank      (issue_bank),
    .issue_same_bank (issue_same_bank),
    .issue_collector (issue_collector),
    .first_slot      (first_slot)
  );

  for (genvar w = 0; w < 16; w++) begin : g_warp
    assign head_kind[w] = head_op[w][35:34];
  end

  // Scoreboard
  logic [2:0]      clear_valid;
  logic [2:0][9:0] clear_register;
  logic [1:0][9:0] query_register;
  logic [1:0]      query_pending;

  wiu_quad_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_warp     (pop),
    .clear_valid    (clear_valid),
    .clear_register (clear_register),
    .head_check     (head_check),
    .hazard         (hazard),
    .query_register (query_register),
    .query_pending  (query_pending)
  );

  // Reconvergence lists and events
  logic [1:0]      dispatch;
  logic [1:0][3:0] dispatch_warp;
  logic [1:0][1:0] dispatch_kind;
  logic [15:0]     set_redirect;
  logic [15:0]     set_barrier;
  logic [15:0]     set_exit;
  logic            resolution_error;
  logic            launch_error;

  wiu_quad_list u_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (pop),
    .head_kind        (head_kind),
    .dispatch         (dispatch),
    .dispatch_warp    (dispatch_warp),
    .dispatch_kind    (dispatch_kind),
    .wc_launch        (wc_launch),
    .wc_launch_warp   (wc_launch_warp),
    .wc_launch_pc     (wc_launch_pc),
    .wc_launch_mask   (wc_launch_mask),
    .wc_release       (wc_release),
    .br_valid         (br_valid),
    .br_warp          (br_warp),
    .br_taken         (br_taken),
    .br_target        (br_target),
    .ready            (list_ready),
    .head_pc          (head_pc),
    .head_mask        (head_mask),
    .set_redirect     (set_redirect),
    .set_barrier      (set_barrier),
    .set_exit         (set_exit),
    .resolution_error (resolution_error),
    .launch_error     (launch_error)
  );

  wiu_quad_events u_events (
    .clk              (clk),
    .rst_n            (rst_n),
    .set_redirect     (set_redirect),
    .set_barrier      (set_barrier),
    .set_exit         (set_exit),
    .head_pc          (head_pc),
    .pending          (event_pending),
    .wc_redirect      (wc_redirect),
    .wc_redirect_warp (wc_redirect_warp),
    .wc_redirect_pc   (wc_redirect_pc),
    .wc_barrier       (wc_barrier),
    .wc_barrier_warp  (wc_barrier_warp),
    .wc_exit          (wc_exit),
    .wc_exit_warp     (wc_exit_warp)
  );

  // Collectors and bank reads
  logic [7:0]                read_enable;
  logic [7:0][6:0]           read_row;
  logic [C-1:0][2:0][7:0]    crossbar_bank;
  logic [C-1:0][2:0]         operand_arrive_next;
  logic [1:0][2:0][C-1:0]    dispatch_select_next;
  logic [1:0]                dispatch_load_next;

  wiu_quad_collect #(
    .COLLECTORS (C)
  ) u_collect (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .issue                (issue),
    .issue_collector      (issue_collector),
    .first_slot           (first_slot),
    .issue_warp           (issue_warp),
    .issue_op             (issue_op),
    .issue_mask           (issue_mask),
    .issue_bank           (issue_bank),
    .issue_same_bank      (issue_same_bank),
    .collector_free       (collector_free),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .crossbar_bank        (crossbar_bank),
    .operand_arrive_next  (operand_arrive_next),
    .dispatch_select_next (dispatch_select_next),
    .dispatch_load_next   (dispatch_load_next),
    .dispatch             (dispatch),
    .dispatch_warp        (dispatch_warp),
    .dispatch_kind        (dispatch_kind),
    .dsp_valid            (dsp_valid),
    .dsp_op               (dsp_op)
  );

  // Writeback control
  logic [7:0]      write_enable;
  logic [7:0][6:0] write_row;
  logic [7:0][2:0] write_source;
  logic [15:0]     queue_load;
  logic [15:0]     queue_select;
  logic [15:0]     queue_head;
  logic            stray_write;

  wiu_quad_write u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .wb_valid       (wb_valid),
    .wb_reg         (wb_reg),
    .query_register (query_register),
    .query_pending  (query_pending),
    .issue_write    (issue_write),
    .count_ok       (count_ok),
    .clear_valid    (clear_valid),
    .clear_register (clear_register),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_source   (write_source),
    .queue_load     (queue_load),
    .queue_select   (queue_select),
    .queue_head     (queue_head),
    .stray_write    (stray_write)
  );

  // Lane-pair slices, slice k taking lanes 2k and 2k+1
  logic [3:0][1:0][63:0]      slice_wb_data;
  logic [3:0][1:0][1:0]       slice_wb_mask;
  logic [3:0][1:0][2:0][63:0] slice_operand;

  for (genvar k = 0; k < 4; k++) begin : g_lanes
    for (genvar p = 0; p < 2; p++) begin : g_port
      assign slice_wb_data[k][p] = wb_data[256*p + 64*k +: 64];
      assign slice_wb_mask[k][p] = wb_mask[8*p + 2*k +: 2];
      for (genvar s = 0; s < 3; s++) begin : g_operand
        assign dsp_operand[768*p + 256*s + 64*k +: 64] = slice_operand[k][p][s];
      end
    end
  end

  wiu_quad_slice #(
    .COLLECTORS (C)
  ) u_slice0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .wb_valid             (wb_valid),
    .wb_data              (slice_wb_data[0]),
    .wb_mask              (slice_wb_mask[0]),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_source         (write_source),
    .queue_load           (queue_load),
    .queue_select         (queue_select),
    .queue_head           (queue_head),
    .crossbar_bank        (crossbar_bank),
    .operand_arrive_next  (operand_arrive_next),
    .dispatch_select_next (dispatch_select_next),
    .dispatch_load_next   (dispatch_load_next),
    .dispatch_operand     (slice_operand[0])
  );

  wiu_quad_slice #(
    .COLLECTORS (C)
  ) u_slice1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .wb_valid             (wb_valid),
    .wb_data              (slice_wb_data[1]),
    .wb_mask              (slice_wb_mask[1]),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_source         (write_source),
    .queue_load           (queue_load),
    .queue_select         (queue_select),
    .queue_head           (queue_head),
    .crossbar_bank        (crossbar_bank),
    .operand_arrive_next  (operand_arrive_next),
    .dispatch_select_next (dispatch_select_next),
    .dispatch_load_next   (dispatch_load_next),
    .dispatch_operand     (slice_operand[1])
  );

  wiu_quad_slice #(
    .COLLECTORS (C)
  ) u_slice2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .wb_valid             (wb_valid),
    .wb_data              (slice_wb_data[2]),
    .wb_mask              (slice_wb_mask[2]),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_source         (write_source),
    .queue_load           (queue_load),
    .queue_select         (queue_select),
    .queue_head           (queue_head),
    .crossbar_bank        (crossbar_bank),
    .operand_arrive_next  (operand_arrive_next),
    .dispatch_select_next (dispatch_select_next),
    .dispatch_load_next   (dispatch_load_next),
    .dispatch_operand     (slice_operand[2])
  );

  wiu_quad_slice #(
    .COLLECTORS (C)
  ) u_slice3 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .wb_valid             (wb_valid),
    .wb_data              (slice_wb_data[3]),
    .wb_mask              (slice_wb_mask[3]),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .write_enable         (write_enable),
    .write_row            (write_row),
    .write_source         (write_source),
    .queue_load           (queue_load),
    .queue_select         (queue_select),
    .queue_head           (queue_head),
    .crossbar_bank        (crossbar_bank),
    .operand_arrive_next  (operand_arrive_next),
    .dispatch_select_next (dispatch_select_next),
    .dispatch_load_next   (dispatch_load_next),
    .dispatch_operand     (slice_operand[3])
  );

  // Error pulses, each from a register in its unit
  assign wc_error = {launch_error, staging_overflow, stray_write, resolution_error};

endmodule

// Spine of the unit: one section beside each partition and the shared logic.
module wiu_spine (
  input  logic          clk,
  input  logic          cfg_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,

  input  logic [7:0]    fe_valid,
  input  logic [511:0]  fe_op,
  input  logic [47:0]   fe_warp,
  output logic [7:0]    fe_credit,
  output logic [47:0]   fe_credit_warp,
  output logic [3:0]    fe_redirect,
  output logic [23:0]   fe_redirect_warp,
  output logic [119:0]  fe_redirect_pc,

  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  output logic [3:0]    quad_rst_n,
  output logic [7:0]    ib_valid,
  output logic [23:0]   ib_warp,
  output logic [511:0]  ib_op,
  input  logic [7:0]    ib_free,
  input  logic [23:0]   ib_free_warp,
  output logic [3:0]    wc_launch,
  output logic [15:0]   wc_launch_warp,
  output logic [119:0]  wc_launch_pc,
  output logic [31:0]   wc_launch_mask,
  output logic [63:0]   wc_release,
  input  logic [3:0]    wc_redirect,
  input  logic [15:0]   wc_redirect_warp,
  input  logic [119:0]  wc_redirect_pc,
  input  logic [3:0]    wc_barrier,
  input  logic [15:0]   wc_barrier_warp,
  input  logic [3:0]    wc_exit,
  input  logic [15:0]   wc_exit_warp,
  input  logic [15:0]   wc_error
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Shared logic
  logic            reset_stage_n;
  logic [3:0]      launch_valid;
  logic [3:0]      launch_warp;
  logic [27:0]     launch_row;
  logic [7:0]      launch_mask;
  logic [63:0]     release_warps;
  logic [3:0]      barrier_valid;
  logic [3:0][3:0] barrier_warp;
  logic [3:0]      exit_valid;
  logic [3:0][3:0] exit_warp;
  logic [15:0]     quad_error;
  logic [7:0]      lane_error;
  logic [7:0]      full_error;

  wiu_spine_shared u_shared (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .reset_stage_n (reset_stage_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .launch_valid  (launch_valid),
    .launch_warp   (launch_warp),
    .launch_row    (launch_row),
    .launch_mask   (launch_mask),
    .release_warps (release_warps),
    .barrier_valid (barrier_valid),
    .barrier_warp  (barrier_warp),
    .exit_valid    (exit_valid),
    .exit_warp     (exit_warp),
    .quad_error    (quad_error),
    .lane_error    (lane_error),
    .full_error    (full_error)
  );

  // Sections
  for (genvar q = 0; q < 4; q++) begin : g_section
    wiu_spine_section #(
      .QUADRANT (q)
    ) u_section (
      .clk              (clk),
      .reset_stage_n    (reset_stage_n),
      .scan_en          (scan_en),
      .quad_rst_n       (quad_rst_n[q]),
      .fe_valid         (fe_valid[2*q +: 2]),
      .fe_op            (fe_op[128*q +: 128]),
      .fe_warp          (fe_warp[12*q +: 12]),
      .fe_credit        (fe_credit[2*q +: 2]),
      .fe_credit_warp   (fe_credit_warp[12*q +: 12]),
      .fe_redirect      (fe_redirect[q]),
      .fe_redirect_warp (fe_redirect_warp[6*q +: 6]),
      .fe_redirect_pc   (fe_redirect_pc[30*q +: 30]),
      .ib_valid         (ib_valid[2*q +: 2]),
      .ib_warp          (ib_warp[6*q +: 6]),
      .ib_op            (ib_op[128*q +: 128]),
      .ib_free          (ib_free[2*q +: 2]),
      .ib_free_warp     (ib_free_warp[6*q +: 6]),
      .wc_launch        (wc_launch[q]),
      .wc_launch_warp   (wc_launch_warp[4*q +: 4]),
      .wc_launch_pc     (wc_launch_pc[30*q +: 30]),
      .wc_launch_mask   (wc_launch_mask[8*q +: 8]),
      .wc_release       (wc_release[16*q +: 16]),
      .wc_redirect      (wc_redirect[q]),
      .wc_redirect_warp (wc_redirect_warp[4*q +: 4]),
      .wc_redirect_pc   (wc_redirect_pc[30*q +: 30]),
      .wc_barrier       (wc_barrier[q]),
      .wc_barrier_warp  (wc_barrier_warp[4*q +: 4]),
      .wc_exit          (wc_exit[q]),
      .wc_exit_warp     (wc_exit_warp[4*q +: 4]),
      .wc_error         (wc_error[4*q +: 4]),
      .launch_valid     (launch_valid[q]),
      .launch_warp      (launch_warp),
      .launch_row       (launch_row),
      .launch_mask      (launch_mask),
      .release_warps    (release_warps[16*q +: 16]),
      .barrier_valid    (barrier_valid[q]),
      .barrier_warp     (barrier_warp[q]),
      .exit_valid       (exit_valid[q]),
      .exit_warp        (exit_warp[q]),
      .quad_error       (quad_error[4*q +: 4]),
      .lane_error       (lane_error[2*q +: 2]),
      .full_error       (full_error[2*q +: 2])
    );
  end

endmodule

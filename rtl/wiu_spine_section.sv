// Spine section beside one partition, with its two intake lanes and buffers
module wiu_spine_section #(
  parameter int unsigned QUADRANT = 0
) (
  input  logic         clk,
  input  logic         reset_stage_n,
  input  logic         scan_en,
  output logic         quad_rst_n,

  input  logic [1:0]   fe_valid,
  input  logic [127:0] fe_op,
  input  logic [11:0]  fe_warp,
  output logic [1:0]   fe_credit,
  output logic [11:0]  fe_credit_warp,
  output logic         fe_redirect,
  output logic [5:0]   fe_redirect_warp,
  output logic [29:0]  fe_redirect_pc,

  output logic [1:0]   ib_valid,
  output logic [5:0]   ib_warp,
  output logic [127:0] ib_op,
  input  logic [1:0]   ib_free,
  input  logic [5:0]   ib_free_warp,

  output logic         wc_launch,
  output logic [3:0]   wc_launch_warp,
  output logic [29:0]  wc_launch_pc,
  output logic [7:0]   wc_launch_mask,
  output logic [15:0]  wc_release,
  input  logic         wc_redirect,
  input  logic [3:0]   wc_redirect_warp,
  input  logic [29:0]  wc_redirect_pc,
  input  logic         wc_barrier,
  input  logic [3:0]   wc_barrier_warp,
  input  logic         wc_exit,
  input  logic [3:0]   wc_exit_warp,
  input  logic [3:0]   wc_error,

  input  logic         launch_valid,
  input  logic [3:0]   launch_warp,
  input  logic [27:0]  launch_row,
  input  logic [7:0]   launch_mask,
  input  logic [15:0]  release_warps,
  output logic         barrier_valid,
  output logic [3:0]   barrier_warp,
  output logic         exit_valid,
  output logic [3:0]   exit_warp,
  output logic [3:0]   quad_error,
  output logic [1:0]   lane_error,
  output logic [1:0]   full_error
);

  // Reset register
  // This register drives both the section and its partition. Both then leave
  // reset at the same clock edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= reset_stage_n;
  end

  assign quad_rst_n = rst_n;

  // Buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    wiu_spine_buffer #(
      .LANE (2 * QUADRANT + b)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .fe_valid       (fe_valid[b]),
      .fe_op          (fe_op[64*b +: 64]),
      .fe_warp        (fe_warp[6*b +: 6]),
      .fe_credit      (fe_credit[b]),
      .fe_credit_warp (fe_credit_warp[6*b +: 6]),
      .ib_valid       (ib_valid[b]),
      .ib_warp        (ib_warp[3*b +: 3]),
      .ib_op          (ib_op[64*b +: 64]),
      .ib_free        (ib_free[b]),
      .ib_free_warp   (ib_free_warp[3*b +: 3]),
      .lane_error     (lane_error[b]),
      .full_error     (full_error[b])
    );
  end

  // Redirect to the front end
  logic       redirect_clk;
  logic [3:0] redirect_warp;

  wiu_clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (wc_redirect),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_redirect <= 1'b0;
    end else begin
      fe_redirect <= wc_redirect;
    end
  end

  always_ff @(posedge redirect_clk) begin
    redirect_warp <= wc_redirect_warp;
    fe_redirect_pc <= wc_redirect_pc;
  end

  assign fe_redirect_warp = {2'(QUADRANT), redirect_warp};

  // Launch and release to the partition
  logic        launch_clk;
  logic [27:0] start_row;

  wiu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_launch <= 1'b0;
      wc_release <= '0;
    end else begin
      wc_launch <= launch_valid;
      wc_release <= release_warps;
    end
  end

  always_ff @(posedge launch_clk) begin
    wc_launch_warp <= launch_warp;
    start_row <= launch_row;
    wc_launch_mask <= launch_mask;
  end

  assign wc_launch_pc = {start_row, 2'b00};

  // Events from the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_valid <= 1'b0;
      exit_valid <= 1'b0;
      quad_error <= '0;
    end else begin
      barrier_valid <= wc_barrier;
      exit_valid <= wc_exit;
      quad_error <= wc_error;
    end
  end

  always_ff @(posedge clk) begin
    barrier_warp <= wc_barrier_warp;
    exit_warp <= wc_exit_warp;
  end

endmodule

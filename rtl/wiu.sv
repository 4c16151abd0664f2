// Rohtak-WIU unit top with the spine and the four partitions, quadrant 0 at the north
module wiu (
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

  output logic [7:0]    dsp_valid,
  output logic [511:0]  dsp_op,
  output logic [6143:0] dsp_operand,
  input  logic [7:0]    wb_valid,
  input  logic [79:0]   wb_reg,
  input  logic [63:0]   wb_mask,
  input  logic [2047:0] wb_data,
  input  logic [3:0]    br_valid,
  input  logic [15:0]   br_warp,
  input  logic [31:0]   br_taken,
  input  logic [119:0]  br_target,

  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  input  logic          scan_en,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  logic [3:0]   quad_rst_n;
  logic [7:0]   ib_valid;
  logic [23:0]  ib_warp;
  logic [511:0] ib_op;
  logic [7:0]   ib_free;
  logic [23:0]  ib_free_warp;
  logic [3:0]   wc_launch;
  logic [15:0]  wc_launch_warp;
  logic [119:0] wc_launch_pc;
  logic [31:0]  wc_launch_mask;
  logic [63:0]  wc_release;
  logic [3:0]   wc_redirect;
  logic [15:0]  wc_redirect_warp;
  logic [119:0] wc_redirect_pc;
  logic [3:0]   wc_barrier;
  logic [15:0]  wc_barrier_warp;
  logic [3:0]   wc_exit;
  logic [15:0]  wc_exit_warp;
  logic [15:0]  wc_error;

  wiu_spine u_spine (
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
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .quad_rst_n       (quad_rst_n),
    .ib_valid         (ib_valid),
    .ib_warp          (ib_warp),
    .ib_op            (ib_op),
    .ib_free          (ib_free),
    .ib_free_warp     (ib_free_warp),
    .wc_launch        (wc_launch),
    .wc_launch_warp   (wc_launch_warp),
    .wc_launch_pc     (wc_launch_pc),
    .wc_launch_mask   (wc_launch_mask),
    .wc_release       (wc_release),
    .wc_redirect      (wc_redirect),
    .wc_redirect_warp (wc_redirect_warp),
    .wc_redirect_pc   (wc_redirect_pc),
    .wc_barrier       (wc_barrier),
    .wc_barrier_warp  (wc_barrier_warp),
    .wc_exit          (wc_exit),
    .wc_exit_warp     (wc_exit_warp),
    .wc_error         (wc_error)
  );

  // Partitions
  wiu_quad u_quad0 (
    .clk              (clk),
    .rst_n            (quad_rst_n[0]),
    .ib_valid         (ib_valid[1:0]),
    .ib_warp          (ib_warp[5:0]),
    .ib_op            (ib_op[127:0]),
    .ib_free          (ib_free[1:0]),
    .ib_free_warp     (ib_free_warp[5:0]),
    .wc_launch        (wc_launch[0]),
    .wc_launch_warp   (wc_launch_warp[3:0]),
    .wc_launch_pc     (wc_launch_pc[29:0]),
    .wc_launch_mask   (wc_launch_mask[7:0]),
    .wc_release       (wc_release[15:0]),
    .wc_redirect      (wc_redirect[0]),
    .wc_redirect_warp (wc_redirect_warp[3:0]),
    .wc_redirect_pc   (wc_redirect_pc[29:0]),
    .wc_barrier       (wc_barrier[0]),
    .wc_barrier_warp  (wc_barrier_warp[3:0]),
    .wc_exit          (wc_exit[0]),
    .wc_exit_warp     (wc_exit_warp[3:0]),
    .wc_error         (wc_error[3:0]),
    .dsp_valid        (dsp_valid[1:0]),
    .dsp_op           (dsp_op[127:0]),
    .dsp_operand      (dsp_operand[1535:0]),
    .wb_valid         (wb_valid[1:0]),
    .wb_reg           (wb_reg[19:0]),
    .wb_mask          (wb_mask[15:0]),
    .wb_data          (wb_data[511:0]),
    .br_valid         (br_valid[0]),
    .br_warp          (br_warp[3:0]),
    .br_taken         (br_taken[7:0]),
    .br_target        (br_target[29:0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:8]),
    .scan_out         (scan_out[23:8])
  );

  wiu_quad u_quad1 (
    .clk              (clk),
    .rst_n            (quad_rst_n[1]),
    .ib_valid         (ib_valid[3:2]),
    .ib_warp          (ib_warp[11:6]),
    .ib_op            (ib_op[255:128]),
    .ib_free          (ib_free[3:2]),
    .ib_free_warp     (ib_free_warp[11:6]),
    .wc_launch        (wc_launch[1]),
    .wc_launch_warp   (wc_launch_warp[7:4]),
    .wc_launch_pc     (wc_launch_pc[59:30]),
    .wc_launch_mask   (wc_launch_mask[15:8]),
    .wc_release       (wc_release[31:16]),
    .wc_redirect      (wc_redirect[1]),
    .wc_redirect_warp (wc_redirect_warp[7:4]),
    .wc_redirect_pc   (wc_redirect_pc[59:30]),
    .wc_barrier       (wc_barrier[1]),
    .wc_barrier_warp  (wc_barrier_warp[7:4]),
    .wc_exit          (wc_exit[1]),
    .wc_exit_warp     (wc_exit_warp[7:4]),
    .wc_error         (wc_error[7:4]),
    .dsp_valid        (dsp_valid[3:2]),
    .dsp_op           (dsp_op[255:128]),
    .dsp_operand      (dsp_operand[3071:1536]),
    .wb_valid         (wb_valid[3:2]),
    .wb_reg           (wb_reg[39:20]),
    .wb_mask          (wb_mask[31:16]),
    .wb_data          (wb_data[1023:512]),
    .br_valid         (br_valid[1]),
    .br_warp          (br_warp[7:4]),
    .br_taken         (br_taken[15:8]),
    .br_target        (br_target[59:30]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:24]),
    .scan_out         (scan_out[39:24])
  );

  wiu_quad u_quad2 (
    .clk              (clk),
    .rst_n            (quad_rst_n[2]),
    .ib_valid         (ib_valid[5:4]),
    .ib_warp          (ib_warp[17:12]),
    .ib_op            (ib_op[383:256]),
    .ib_free          (ib_free[5:4]),
    .ib_free_warp     (ib_free_warp[17:12]),
    .wc_launch        (wc_launch[2]),
    .wc_launch_warp   (wc_launch_warp[11:8]),
    .wc_launch_pc     (wc_launch_pc[89:60]),
    .wc_launch_mask   (wc_launch_mask[23:16]),
    .wc_release       (wc_release[47:32]),
    .wc_redirect      (wc_redirect[2]),
    .wc_redirect_warp (wc_redirect_warp[11:8]),
    .wc_redirect_pc   (wc_redirect_pc[89:60]),
    .wc_barrier       (wc_barrier[2]),
    .wc_barrier_warp  (wc_barrier_warp[11:8]),
    .wc_exit          (wc_exit[2]),
    .wc_exit_warp     (wc_exit_warp[11:8]),
    .wc_error         (wc_error[11:8]),
    .dsp_valid        (dsp_valid[5:4]),
    .dsp_op           (dsp_op[383:256]),
    .dsp_operand      (dsp_operand[4607:3072]),
    .wb_valid         (wb_valid[5:4]),
    .wb_reg           (wb_reg[59:40]),
    .wb_mask          (wb_mask[47:32]),
    .wb_data          (wb_data[1535:1024]),
    .br_valid         (br_valid[2]),
    .br_warp          (br_warp[11:8]),
    .br_taken         (br_taken[23:16]),
    .br_target        (br_target[89:60]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:40]),
    .scan_out         (scan_out[55:40])
  );

  wiu_quad u_quad3 (
    .clk              (clk),
    .rst_n            (quad_rst_n[3]),
    .ib_valid         (ib_valid[7:6]),
    .ib_warp          (ib_warp[23:18]),
    .ib_op            (ib_op[511:384]),
    .ib_free          (ib_free[7:6]),
    .ib_free_warp     (ib_free_warp[23:18]),
    .wc_launch        (wc_launch[3]),
    .wc_launch_warp   (wc_launch_warp[15:12]),
    .wc_launch_pc     (wc_launch_pc[119:90]),
    .wc_launch_mask   (wc_launch_mask[31:24]),
    .wc_release       (wc_release[63:48]),
    .wc_redirect      (wc_redirect[3]),
    .wc_redirect_warp (wc_redirect_warp[15:12]),
    .wc_redirect_pc   (wc_redirect_pc[119:90]),
    .wc_barrier       (wc_barrier[3]),
    .wc_barrier_warp  (wc_barrier_warp[15:12]),
    .wc_exit          (wc_exit[3]),
    .wc_exit_warp     (wc_exit_warp[15:12]),
    .wc_error         (wc_error[15:12]),
    .dsp_valid        (dsp_valid[7:6]),
    .dsp_op           (dsp_op[511:384]),
    .dsp_operand      (dsp_operand[6143:4608]),
    .wb_valid         (wb_valid[7:6]),
    .wb_reg           (wb_reg[79:60]),
    .wb_mask          (wb_mask[63:48]),
    .wb_data          (wb_data[2047:1536]),
    .br_valid         (br_valid[3]),
    .br_warp          (br_warp[15:12]),
    .br_taken         (br_taken[31:24]),
    .br_target        (br_target[119:90]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[71:56]),
    .scan_out         (scan_out[71:56])
  );

endmodule

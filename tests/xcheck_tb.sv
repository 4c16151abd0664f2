// Control outputs after reset from an all-unknown start, for the unit and the partition
`timescale 1ns/1ps

// Watches one output in the domain of clk. Edges are numbered from the first
// rising edge that samples the domain's reset pin low, and the output is
// sampled at each falling edge, so the sample after edge n shows that edge's update.
module xcheck_monitor #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter int    KNOWN_EDGE = 1
) (
  input logic             clk,
  input logic             reset_pin_n,
  input logic [WIDTH-1:0] value
);

  int         edges = 0;
  int         last_unknown = -1;
  int         first_late = -1;
  logic [WIDTH-1:0] late_value;
  int         first_asserted = -1;
  logic [WIDTH-1:0] asserted_value;

  always @(posedge clk) begin
    if (edges > 0 || reset_pin_n === 1'b0) begin
      edges++;
    end
  end

  task automatic sample();
    if ($isunknown(value)) begin
      last_unknown = edges;
      if (edges >= KNOWN_EDGE && first_late < 0) begin
        first_late = edges;
        late_value = value;
      end
    end else if (value != '0 && first_asserted < 0) begin
      first_asserted = edges;
      asserted_value = value;
    end
  endtask

  // The first sample shows the start state, before any edge.
  initial begin
    #1ps;
    sample();
  end

  always @(negedge clk) begin
    sample();
  end

  function automatic void report();
    if (edges <= KNOWN_EDGE) begin
      $display("xcheck: %s failed: only %0d edges seen", NAME, edges);
    end else if (first_late >= 0) begin
      $display("xcheck: %s failed: unknown after edge %0d, must be known after edge %0d: %b",
        NAME, first_late, KNOWN_EDGE, late_value);
    end else if (first_asserted >= 0) begin
      $display("xcheck: %s failed: asserted while idle after edge %0d: %b", NAME, first_asserted, asserted_value);
    end else begin
      $display("xcheck: %s known after edge %0d, must be after edge %0d, checked to edge %0d",
        NAME, last_unknown + 1, KNOWN_EDGE, edges);
    end
  endfunction

endmodule


// Unit: the core reset reaches the registers through a two-flop synchronizer
// and two register stages, so the registers clear at edge 5 of the reset. The
// configuration reset has the synchronizer alone and clears at edge 3.
module xcheck_wiu_tb;

  localparam real CLK_NS = 0.851;
  localparam real CFG_CLK_NS = 3.333;
  localparam int  RESET_CYCLES = 16;
  localparam int  CFG_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  // The configuration clock starts out of phase with the core clock.
  initial begin
    #0.37;
    forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
  end

  logic [7:0]    fe_credit;
  logic [47:0]   fe_credit_warp;
  logic [3:0]    fe_redirect;
  logic [23:0]   fe_redirect_warp;
  logic [119:0]  fe_redirect_pc;
  logic [7:0]    dsp_valid;
  logic [511:0]  dsp_op;
  logic [6143:0] dsp_operand;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [71:0]   scan_out;

  // Idle inputs
  wiu u_dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fe_valid         (8'd0),
    .fe_op            (512'd0),
    .fe_warp          (48'd0),
    .fe_credit        (fe_credit),
    .fe_credit_warp   (fe_credit_warp),
    .fe_redirect      (fe_redirect),
    .fe_redirect_warp (fe_redirect_warp),
    .fe_redirect_pc   (fe_redirect_pc),
    .dsp_valid        (dsp_valid),
    .dsp_op           (dsp_op),
    .dsp_operand      (dsp_operand),
    .wb_valid         (8'd0),
    .wb_reg           (80'd0),
    .wb_mask          (64'd0),
    .wb_data          (2048'd0),
    .br_valid         (4'd0),
    .br_warp          (16'd0),
    .br_taken         (32'd0),
    .br_target        (120'd0),
    .cfg_req          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (8'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b0),
    .scan_in          (72'd0),
    .scan_out         (scan_out)
  );

  xcheck_monitor #(.NAME("fe_credit"), .WIDTH(8), .KNOWN_EDGE(5)) u_fe_credit (clk, rst_n, fe_credit);
  xcheck_monitor #(.NAME("fe_redirect"), .WIDTH(4), .KNOWN_EDGE(5)) u_fe_redirect (clk, rst_n, fe_redirect);
  xcheck_monitor #(.NAME("dsp_valid"), .WIDTH(8), .KNOWN_EDGE(5)) u_dsp_valid (clk, rst_n, dsp_valid);
  xcheck_monitor #(.NAME("cfg_ack"), .WIDTH(1), .KNOWN_EDGE(3)) u_cfg_ack (cfg_clk, cfg_rst_n, cfg_ack);

  // Resets at their minimum lengths, released between edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    u_fe_credit.report();
    u_fe_redirect.report();
    u_dsp_valid.report();
    u_cfg_ack.report();
    $display("xcheck: end");
    $finish;
  end

endmodule


// Partition: its reset input is synchronous and timed, so the registers clear at edge 1.
module xcheck_wiu_quad_tb;

  localparam real CLK_NS = 0.851;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  logic [1:0]    ib_free;
  logic [5:0]    ib_free_warp;
  logic          wc_redirect;
  logic [3:0]    wc_redirect_warp;
  logic [29:0]   wc_redirect_pc;
  logic          wc_barrier;
  logic [3:0]    wc_barrier_warp;
  logic          wc_exit;
  logic [3:0]    wc_exit_warp;
  logic [3:0]    wc_error;
  logic [1:0]    dsp_valid;
  logic [127:0]  dsp_op;
  logic [1535:0] dsp_operand;
  logic [15:0]   scan_out;

  // Idle inputs
  wiu_quad u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ib_valid         (2'd0),
    .ib_warp          (6'd0),
    .ib_op            (128'd0),
    .ib_free          (ib_free),
    .ib_free_warp     (ib_free_warp),
    .wc_launch        (1'b0),
    .wc_launch_warp   (4'd0),
    .wc_launch_pc     (30'd0),
    .wc_launch_mask   (8'd0),
    .wc_release       (16'd0),
    .wc_redirect      (wc_redirect),
    .wc_redirect_warp (wc_redirect_warp),
    .wc_redirect_pc   (wc_redirect_pc),
    .wc_barrier       (wc_barrier),
    .wc_barrier_warp  (wc_barrier_warp),
    .wc_exit          (wc_exit),
    .wc_exit_warp     (wc_exit_warp),
    .wc_error         (wc_error),
    .dsp_valid        (dsp_valid),
    .dsp_op           (dsp_op),
    .dsp_operand      (dsp_operand),
    .wb_valid         (2'd0),
    .wb_reg           (20'd0),
    .wb_mask          (16'd0),
    .wb_data          (512'd0),
    .br_valid         (1'b0),
    .br_warp          (4'd0),
    .br_taken         (8'd0),
    .br_target        (30'd0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  xcheck_monitor #(.NAME("ib_free"), .WIDTH(2), .KNOWN_EDGE(1)) u_ib_free (clk, rst_n, ib_free);
  xcheck_monitor #(.NAME("wc_redirect"), .WIDTH(1), .KNOWN_EDGE(1)) u_wc_redirect (clk, rst_n, wc_redirect);
  xcheck_monitor #(.NAME("wc_barrier"), .WIDTH(1), .KNOWN_EDGE(1)) u_wc_barrier (clk, rst_n, wc_barrier);
  xcheck_monitor #(.NAME("wc_exit"), .WIDTH(1), .KNOWN_EDGE(1)) u_wc_exit (clk, rst_n, wc_exit);
  xcheck_monitor #(.NAME("wc_error"), .WIDTH(4), .KNOWN_EDGE(1)) u_wc_error (clk, rst_n, wc_error);
  xcheck_monitor #(.NAME("dsp_valid"), .WIDTH(2), .KNOWN_EDGE(1)) u_dsp_valid (clk, rst_n, dsp_valid);

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    u_ib_free.report();
    u_wc_redirect.report();
    u_wc_barrier.report();
    u_wc_exit.report();
    u_wc_error.report();
    u_dsp_valid.report();
    $display("xcheck: end");
    $finish;
  end

endmodule

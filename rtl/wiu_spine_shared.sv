// Shared spine logic at mid-height, with resets, configuration and barrier
module wiu_spine_shared (
  input  logic             clk,
  input  logic             cfg_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  output logic             reset_stage_n,

  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic [3:0]       launch_valid,
  output logic [3:0]       launch_warp,
  output logic [27:0]      launch_row,
  output logic [7:0]       launch_mask,
  output logic [63:0]      release_warps,

  input  logic [3:0]       barrier_valid,
  input  logic [3:0][3:0]  barrier_warp,
  input  logic [3:0]       exit_valid,
  input  logic [3:0][3:0]  exit_warp,
  input  logic [15:0]      quad_error,
  input  logic [7:0]       lane_error,
  input  logic [7:0]       full_error
);

  // Resets
  // The shared logic takes its own second stage so that it leaves reset in
  // the same cycle as the sections and the partitions.
  logic core_sync_n;
  logic core_rst_n;
  logic cfg_sync_n;

  wiu_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n <= core_sync_n;
    core_rst_n <= reset_stage_n;
  end

  wiu_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_sync_n)
  );

  // Configuration port
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  wiu_spine_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_sync_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Registers and launch
  logic             launch_accept;
  logic [5:0]       launch_global_warp;
  logic [3:0]       launch_group;
  logic             count_write;
  logic [3:0]       count_group;
  logic [6:0]       count_value;
  logic [63:0][1:0] warp_state;
  logic [63:0][3:0] warp_group;
  logic [15:0][6:0] group_count;
  logic [15:0][6:0] group_arrivals;
  logic [15:0][6:0] group_exits;

  wiu_spine_control u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .lane_error         (lane_error),
    .full_error         (full_error),
    .quad_error         (quad_error),
    .launch_valid       (launch_valid),
    .launch_warp        (launch_warp),
    .launch_row         (launch_row),
    .launch_mask        (launch_mask),
    .launch_accept      (launch_accept),
    .launch_global_warp (launch_global_warp),
    .launch_group       (launch_group),
    .count_write        (count_write),
    .count_group        (count_group),
    .count_value        (count_value),
    .warp_state         (warp_state),
    .warp_group         (warp_group),
    .group_count        (group_count),
    .group_arrivals     (group_arrivals),
    .group_exits        (group_exits)
  );

  // Barrier
  wiu_spine_barrier u_barrier (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .launch_accept  (launch_accept),
    .launch_warp    (launch_global_warp),
    .launch_group   (launch_group),
    .count_write    (count_write),
    .count_group    (count_group),
    .count_value    (count_value),
    .barrier_valid  (barrier_valid),
    .barrier_warp   (barrier_warp),
    .exit_valid     (exit_valid),
    .exit_warp      (exit_warp),
    .warp_state     (warp_state),
    .warp_group     (warp_group),
    .group_count    (group_count),
    .group_arrivals (group_arrivals),
    .group_exits    (group_exits),
    .release_warps  (release_warps)
  );

endmodule

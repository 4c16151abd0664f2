// Configuration registers, status bits, warp table and launch.
// An access starts with a one-cycle pulse from the configuration port. The warp
// table is read or written in that cycle, and in the next one the read data
// register, the register writes and a launch are made. Done follows one cycle
// later, which keeps the read data stable before the acknowledge rises.
module wiu_spine_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  input  logic [7:0]       lane_error,
  input  logic [7:0]       full_error,
  input  logic [15:0]      quad_error,

  output logic [3:0]       launch_valid,
  output logic [3:0]       launch_warp,
  output logic [27:0]      launch_row,
  output logic [7:0]       launch_mask,

  output logic             launch_accept,
  output logic [5:0]       launch_global_warp,
  output logic [3:0]       launch_group,
  output logic             count_write,
  output logic [3:0]       count_group,
  output logic [6:0]       count_value,
  input  logic [63:0][1:0] warp_state,
  input  logic [63:0][3:0] warp_group,
  input  logic [15:0][6:0] group_count,
  input  logic [15:0][6:0] group_arrivals,
  input  logic [15:0][6:0] group_exits
);

  localparam logic [31:0] UNIT_ID = 32'h5749_5501;

  // Address decode
  // The address is copied three cycles before the access starts, and the
  // decode is registered with no enable.
  logic select_id;
  logic select_status;
  logic select_status2;
  logic select_launch;
  logic select_count;
  logic select_group_state;
  logic select_warp_pc;
  logic select_warp_state;

  always_ff @(posedge clk) begin
    select_id <= access_addr == 8'h00;
    select_status <= access_addr == 8'h01;
    select_status2 <= access_addr == 8'h02;
    select_launch <= access_addr == 8'h03;
    select_count <= access_addr[7:4] == 4'h1;
    select_group_state <= access_addr[7:4] == 4'h2;
    select_warp_pc <= access_addr[7:6] == 2'b01;
    select_warp_state <= access_addr[7:6] == 2'b10;
  end

  // Warp table
  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_addr;
  logic [27:0] table_data;

  assign table_enable = access_start && (select_warp_pc || (select_launch && access_write));
  assign table_write = access_write && select_warp_pc;
  assign table_addr = select_launch ? access_wdata[5:0] : access_addr[5:0];

  wiu_warp_ram u_table (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (table_enable),
    .write_enable (table_write),
    .addr         (table_addr),
    .write_data   (access_wdata[27:0]),
    .read_data    (table_data)
  );

  // Access finish
  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      access_done <= 1'b0;
    end else begin
      finish <= access_start;
      access_done <= finish;
    end
  end

  // Read data
  logic [3:0]  read_group;
  logic [5:0]  read_warp;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [1:0]  status2;

  assign read_group = access_addr[3:0];
  assign read_warp = access_addr[5:0];

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = UNIT_ID;
    end
    if (select_status) begin
      read_value = status;
    end
    if (select_status2) begin
      read_value[1:0] = status2;
    end
    if (select_count) begin
      read_value[6:0] = group_count[read_group];
    end
    if (select_group_state) begin
      read_value[6:0] = group_arrivals[read_group];
      read_value[14:8] = group_exits[read_group];
    end
    if (select_warp_pc) begin
      read_value[27:0] = table_data;
    end
    if (select_warp_state) begin
      read_value[1:0] = warp_state[read_warp];
      read_value[7:4] = warp_group[read_warp];
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      access_rdata <= read_value;
    end
  end

  // Register writes
  logic write_finish;

  assign write_finish = finish && access_write;
  assign count_write = write_finish && select_count;
  assign count_group = access_addr[3:0];
  assign count_value = access_wdata[6:0];

  // Launch check
  logic [5:0] request_warp;
  logic [7:0] request_mask;
  logic       request_busy;
  logic       request_empty;

  assign request_warp = access_wdata[5:0];
  assign request_mask = access_wdata[15:8];
  assign request_busy = warp_state[request_warp] != 2'd0;
  assign request_empty = request_mask == 8'd0;
  assign launch_accept = write_finish && select_launch && !request_busy && !request_empty;
  assign launch_global_warp = request_warp;
  assign launch_group = access_wdata[19:16];

  // Status bits
  // A set in the same cycle as a write of 1 wins, to avoid losing an error.
  logic [31:0] status_set;
  logic [31:0] status_clear;
  logic [1:0]  status2_set;
  logic [1:0]  status2_clear;

  assign status_set = {quad_error, full_error, lane_error};
  assign status_clear = (write_finish && select_status) ? access_wdata : 32'd0;
  assign status2_set[0] = write_finish && select_launch && request_busy;
  assign status2_set[1] = write_finish && select_launch && request_empty;
  assign status2_clear = (write_finish && select_status2) ? access_wdata[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      status2 <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      status2 <= (status2 & ~status2_clear) | status2_set;
    end
  end

  // Launch register
  logic launch_clk;

  wiu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_accept),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        launch_valid[q] <= launch_accept && request_warp[5:4] == 2'(q);
      end
    end
  end

  always_ff @(posedge launch_clk) begin
    launch_warp <= request_warp[3:0];
    launch_row <= table_data;
    launch_mask <= request_mask;
  end

endmodule

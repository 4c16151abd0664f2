// Run state of every warp and the workgroup barrier.
// Barrier and exit events from the four partitions update the warp's run state
// at once and the workgroup's arrival and exit counts one cycle later. A
// workgroup whose arrivals equal its warp count less its exits releases all of
// its waiting warps and clears its arrival count.
module wiu_spine_barrier (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             launch_accept,
  input  logic [5:0]       launch_warp,
  input  logic [3:0]       launch_group,
  input  logic             count_write,
  input  logic [3:0]       count_group,
  input  logic [6:0]       count_value,

  input  logic [3:0]       barrier_valid,
  input  logic [3:0][3:0]  barrier_warp,
  input  logic [3:0]       exit_valid,
  input  logic [3:0][3:0]  exit_warp,

  output logic [63:0][1:0] warp_state,
  output logic [63:0][3:0] warp_group,
  output logic [15:0][6:0] group_count,
  output logic [15:0][6:0] group_arrivals,
  output logic [15:0][6:0] group_exits,
  output logic [63:0]      release_warps
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  // Release decision
  // The warp count less the exits is kept in its own register, which leaves
  // a plain compare for the release test.
  logic [15:0][6:0] group_remaining;
  logic [15:0]      group_complete;
  logic [63:0]      release_now;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_complete[g] = group_arrivals[g] != 7'd0 && group_arrivals[g] == group_remaining[g];
    end
    for (int w = 0; w < 64; w++) begin
      release_now[w] = warp_state[w] == WAITING && group_complete[warp_group[w]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_warps <= '0;
    end else begin
      release_warps <= release_now;
    end
  end

  // Event stage
  // Each event is checked against the warp's run state and tagged with its
  // workgroup here, and counted in the next cycle.
  logic [3:0]      arrive_valid;
  logic [3:0][3:0] arrive_group;
  logic [3:0]      leave_valid;
  logic [3:0][3:0] leave_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      leave_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        arrive_valid[q] <= barrier_valid[q] && warp_state[{2'(q), barrier_warp[q]}] == RUNNING;
        leave_valid[q] <= exit_valid[q] && warp_state[{2'(q), exit_warp[q]}] != IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      arrive_group[q] <= warp_group[{2'(q), barrier_warp[q]}];
      leave_group[q] <= warp_group[{2'(q), exit_warp[q]}];
    end
  end

  // Warp run state
  logic [63:0] barrier_hit;
  logic [63:0] exit_hit;
  logic [63:0] launch_hit;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      barrier_hit[w] = barrier_valid[w / 16] && barrier_warp[w / 16] == 4'(w % 16);
      exit_hit[w] = exit_valid[w / 16] && exit_warp[w / 16] == 4'(w % 16);
      launch_hit[w] = launch_accept && launch_warp == 6'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_state <= '0;
      warp_group <= '0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (launch_hit[w]) begin
          warp_state[w] <= RUNNING;
          warp_group[w] <= launch_group;
        end else if (exit_hit[w] && warp_state[w] != IDLE) begin
          warp_state[w] <= IDLE;
        end else if (barrier_hit[w] && warp_state[w] == RUNNING) begin
          warp_state[w] <= WAITING;
        end else if (release_now[w]) begin
          warp_state[w] <= RUNNING;
        end
      end
    end
  end

  // Workgroup counts
  logic [15:0][2:0] arrive_count;
  logic [15:0][2:0] leave_count;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      arrive_count[g] = '0;
      leave_count[g] = '0;
      for (int q = 0; q < 4; q++) begin
        arrive_count[g] = arrive_count[g] + 3'(arrive_valid[q] && arrive_group[q] == 4'(g));
        leave_count[g] = leave_count[g] + 3'(leave_valid[q] && leave_group[q] == 4'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      group_remaining <= '0;
      group_arrivals <= '0;
      group_exits <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (count_write && count_group == 4'(g)) begin
          group_count[g] <= count_value;
          group_remaining[g] <= count_value;
          group_arrivals[g] <= '0;
          group_exits[g] <= '0;
        end else begin
          group_remaining[g] <= group_remaining[g] - 7'(leave_count[g]);
          group_arrivals[g] <= (group_complete[g] ? 7'd0 : group_arrivals[g]) + 7'(arrive_count[g]);
          group_exits[g] <= group_exits[g] + 7'(leave_count[g]);
        end
      end
    end
  end

endmodule

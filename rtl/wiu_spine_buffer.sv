// One intake lane with its instruction buffer and refill engine.
// The lane writes each operation into the warp's row group {warp, write pointer}
// one cycle after the pins, and the refill engine reads at most one operation a
// cycle for a warp that holds an operation and has a staging credit. The macro's
// read data goes to the partition unregistered, with valid and warp from registers.
module wiu_spine_buffer #(
  parameter int unsigned LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fe_valid,
  input  logic [63:0] fe_op,
  input  logic [5:0]  fe_warp,
  output logic        fe_credit,
  output logic [5:0]  fe_credit_warp,

  output logic        ib_valid,
  output logic [2:0]  ib_warp,
  output logic [63:0] ib_op,
  input  logic        ib_free,
  input  logic [2:0]  ib_free_warp,

  output logic        lane_error,
  output logic        full_error
);

  localparam logic [2:0] BUFFER = 3'(LANE);

  // Intake register
  logic        intake_valid;
  logic [5:0]  intake_warp;
  logic [63:0] intake_op;
  logic        intake_clk;

  wiu_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (fe_valid),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= fe_valid;
    end
  end

  always_ff @(posedge intake_clk) begin
    intake_warp <= fe_warp;
    intake_op <= fe_op;
  end

  // Per-warp buffer state
  logic [7:0][3:0] count;
  logic [7:0][2:0] write_pointer;
  logic [7:0][2:0] read_pointer;
  logic [7:0][1:0] credit;

  // Buffer write
  logic       lane_match;
  logic [2:0] write_slot;
  logic       write_full;
  logic       write_enable;
  logic [5:0] write_addr;
  logic [7:0] write_hit;

  assign lane_match = intake_warp[5:3] == BUFFER;
  assign write_slot = intake_warp[2:0];
  assign write_full = count[write_slot][3];
  assign write_enable = intake_valid && lane_match && !write_full;
  assign write_addr = {write_slot, write_pointer[write_slot]};

  always_comb begin
    write_hit = '0;
    write_hit[write_slot] = write_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_error <= 1'b0;
      full_error <= 1'b0;
    end else begin
      lane_error <= intake_valid && !lane_match;
      full_error <= intake_valid && lane_match && write_full;
    end
  end

  // Refill pick
  // A credit freed in this cycle counts at once, so ib_free reaches the read
  // address in the same cycle. To keep that path short, the round-robin pick
  // among warps that hold a credit, and for every other warp whether it would
  // win with a freed credit, are made from registers. ib_free only selects.
  logic [7:0]      has_op;
  logic [7:0]      ready;
  logic [7:0]      priority_mask;
  logic [7:0][7:0] ahead;
  logic [7:0]      held_grant;
  logic [7:0]      wins_if_freed;
  logic [2:0]      held_slot;
  logic [2:0]      held_row;
  logic            held_any;
  logic [7:0]      free_hit;
  logic            free_win;
  logic            read_enable;
  logic [2:0]      read_slot;
  logic [2:0]      read_row;
  logic [5:0]      read_addr;

  // Warp k is ahead of warp w when it comes first in round-robin order
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 8; k++) begin
        if (priority_mask[k] != priority_mask[w]) begin
          ahead[w][k] = priority_mask[k];
        end else begin
          ahead[w][k] = k < w;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      held_grant[w] = ready[w] && (ready & ahead[w]) == 8'd0;
      wins_if_freed[w] = has_op[w] && (ready & ahead[w]) == 8'd0;
    end
  end

  always_comb begin
    held_slot = '0;
    held_row = '0;
    for (int w = 0; w < 8; w++) begin
      held_slot = held_slot | ({3{held_grant[w]}} & 3'(w));
      held_row = held_row | ({3{held_grant[w]}} & read_pointer[w]);
    end
  end

  assign held_any = ready != 8'd0;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      free_hit[w] = ib_free && ib_free_warp == 3'(w);
    end
  end

  assign free_win = ib_free && wins_if_freed[ib_free_warp];
  assign read_enable = held_any || free_win;
  assign read_slot = free_win ? ib_free_warp : held_slot;
  assign read_row = free_win ? read_pointer[ib_free_warp] : held_row;
  assign read_addr = {read_slot, read_row};

  // Next state for either outcome of the pick
  // The held set follows a pick among warps that hold a credit, the freed set a
  // pick of the warp whose credit has just come back. Both settle before ib_free
  // does, and free_win selects at the register inputs. The flags are written
  // out from the old counts and do not wait for the adders.
  logic [7:0][3:0] count_held;
  logic [7:0][3:0] count_freed;
  logic [7:0][2:0] pointer_held;
  logic [7:0][2:0] pointer_freed;
  logic [7:0][1:0] credit_held;
  logic [7:0]      mask_held;
  logic [7:0]      mask_freed;
  logic [7:0]      count_many;
  logic [7:0]      count_one;
  logic [7:0]      has_op_held;
  logic [7:0]      has_op_freed;
  logic [7:0]      ready_held;
  logic [7:0]      ready_freed;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      count_held[w] = count[w] + 4'(write_hit[w]) - 4'(held_grant[w]);
      count_freed[w] = count[w] + 4'(write_hit[w]) - 4'(free_hit[w]);
      pointer_held[w] = read_pointer[w] + 3'(held_grant[w]);
      pointer_freed[w] = read_pointer[w] + 3'(free_hit[w]);
      credit_held[w] = credit[w] + 2'(free_hit[w]) - 2'(held_grant[w]);
      mask_held[w] = held_any ? (held_grant & ((8'd1 << w) - 8'd1)) != 8'd0 : priority_mask[w];
      mask_freed[w] = 3'(w) > ib_free_warp;
      count_many[w] = count[w] > 4'd1;
      count_one[w] = count[w] == 4'd1;
      has_op_held[w] = write_hit[w] || count_many[w] || (count_one[w] && !held_grant[w]);
      has_op_freed[w] = write_hit[w] || count_many[w] || (count_one[w] && !free_hit[w]);
      ready_held[w] = has_op_held[w] && (free_hit[w] || (held_grant[w] ? credit[w][1] : credit[w] != 2'd0));
      ready_freed[w] = has_op_freed[w] && credit[w] != 2'd0;
    end
  end

  // Buffer state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= {8{2'd3}};
      priority_mask <= '1;
      has_op <= '0;
      ready <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        write_pointer[w] <= write_pointer[w] + 3'(write_hit[w]);
      end
      if (free_win) begin
        count <= count_freed;
        read_pointer <= pointer_freed;
        priority_mask <= mask_freed;
        has_op <= has_op_freed;
        ready <= ready_freed;
      end else begin
        count <= count_held;
        read_pointer <= pointer_held;
        credit <= credit_held;
        priority_mask <= mask_held;
        has_op <= has_op_held;
        ready <= ready_held;
      end
    end
  end

  // Refill and credit registers
  logic       refill_valid;
  logic [2:0] refill_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      refill_slot <= '0;
    end else begin
      refill_valid <= read_enable;
      refill_slot <= read_slot;
    end
  end

  wiu_ib_ram u_ram (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (ib_op),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (intake_op)
  );

  assign ib_valid = refill_valid;
  assign ib_warp = refill_slot;
  assign fe_credit = refill_valid;
  assign fe_credit_warp = {BUFFER, refill_slot};

endmodule

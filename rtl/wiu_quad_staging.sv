// Three staging entries per warp between the instruction buffers and the scheduler.
// Buffer b refills local warps 8b to 8b+7, and each warp keeps its entries as a
// small ring with one-hot write and read pointers. The refill data goes into the
// entry with no logic in front of it because it arrives late in the cycle.
module wiu_quad_staging (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       ib_valid,
  input  logic [1:0][2:0]  ib_warp,
  input  logic [1:0][63:0] ib_op,

  input  logic [15:0]      pop,
  output logic [15:0]      head_valid,
  output logic [15:0][63:0] head_op,
  output logic [15:0][63:36] head_check,

  output logic [1:0]       ib_free,
  output logic [1:0][2:0]  ib_free_warp,
  output logic             overflow
);

  // Invariant checks start once a reset has acted, because registers and
  // the reset synchronizer's stages may start anywhere in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [15:0] refill;
  logic [15:0] full;

  for (genvar w = 0; w < 16; w++) begin : g_warp
    localparam int BUFFER = w / 8;

    logic [2:0]       entry_valid;
    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [2:0]       entry_load;
    logic [2:0][63:0] entry_op;

    assign refill[w] = ib_valid[BUFFER] && ib_warp[BUFFER] == 3'(w % 8);
    assign full[w] = &entry_valid;
    assign entry_load = {3{refill[w] && !full[w]}} & write_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        write_pointer <= 3'b001;
        read_pointer <= 3'b001;
      end else begin
        entry_valid <= (entry_valid & ~({3{pop[w]}} & read_pointer)) | entry_load;
        if (|entry_load) begin
          write_pointer <= {write_pointer[1:0], write_pointer[2]};
        end
        if (pop[w]) begin
          read_pointer <= {read_pointer[1:0], read_pointer[2]};
        end
      end
    end

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] op;

      wiu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        op <= ib_op[BUFFER];
      end

      assign entry_op[e] = op;
    end

    assign head_valid[w] = |(entry_valid & read_pointer);
    assign head_op[w] = ({64{read_pointer[0]}} & entry_op[0])
                      | ({64{read_pointer[1]}} & entry_op[1])
                      | ({64{read_pointer[2]}} & entry_op[2]);

    // Register fields and flags of the head are kept in their own flops, so
    // the scoreboard lookup starts from a register and not from the entry select.
    logic [2:0]     next_pointer;
    logic [63:36]   next_check;
    logic [63:36]   check;

    assign next_pointer = {read_pointer[1:0], read_pointer[2]};
    assign next_check = ({28{next_pointer[0]}} & entry_op[0][63:36])
                      | ({28{next_pointer[1]}} & entry_op[1][63:36])
                      | ({28{next_pointer[2]}} & entry_op[2][63:36]);

    always_ff @(posedge clk) begin
      if (pop[w] && |(entry_valid & next_pointer)) begin
        check <= next_check;
      end else if (pop[w] || !head_valid[w]) begin
        check <= ib_op[BUFFER][63:36];
      end
    end

    assign head_check[w] = check;

    // pops come only from the scheduler, which checks head_valid
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!pop[w] || head_valid[w]);
      end
    end
  end

  // Entry credits back to the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ib_free <= '0;
      ib_free_warp <= '0;
      overflow <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ib_free[b] <= |pop[8*b +: 8];
        ib_free_warp[b] <= '0;
        for (int w = 0; w < 8; w++) begin
          if (pop[8*b + w]) begin
            ib_free_warp[b] <= 3'(w);
          end
        end
      end
      overflow <= |(refill & full);
    end
  end

endmodule

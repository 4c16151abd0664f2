// Pending-write bits of the 16 x 64 registers, with the lookups for issue and writeback
module wiu_quad_scoreboard (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       issue_warp,
  input  logic [2:0]        clear_valid,
  input  logic [2:0][9:0]   clear_register,

  input  logic [15:0][63:36] head_check,
  output logic [15:0]       hazard,

  input  logic [1:0][9:0]   query_register,
  output logic [1:0]        query_pending
);

  logic [15:0][63:0] pending;
  logic [15:0][63:0] pending_next;

  // A set wins over a clear of the same bit. Issue only sets a bit that is
  // clear and a writeback only clears a set one, so the two meet only when a
  // lane repeats a writeback.
  // The destination is decoded per warp from the head, ahead of the pick.
  always_comb begin
    pending_next = pending;
    for (int k = 0; k < 3; k++) begin
      if (clear_valid[k]) begin
        pending_next[clear_register[k][9:6]][clear_register[k][5:0]] = 1'b0;
      end
    end
    for (int w = 0; w < 16; w++) begin
      if (issue_warp[w] && head_check[w][39]) begin
        pending_next[w][head_check[w][63:58]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Issue check of the staged head operations
  for (genvar w = 0; w < 16; w++) begin : g_warp
    logic [63:36] op;

    assign op = head_check[w];
    assign hazard[w] = (op[36] && pending[w][op[57:52]])
                     || (op[37] && pending[w][op[51:46]])
                     || (op[38] && pending[w][op[45:40]])
                     || (op[39] && pending[w][op[63:58]]);
  end

  // Writeback check
  for (genvar p = 0; p < 2; p++) begin : g_query
    assign query_pending[p] = pending[query_register[p][9:6]][query_register[p][5:0]];
  end

endmodule

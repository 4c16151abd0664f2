// Dual-issue scheduler: slot b picks one of the eight warps of buffer b each cycle.
// A slot keeps the warp it picked last while that warp stays eligible, and
// otherwise takes the least recently issued eligible warp. The slot with first
// choice, which alternates every cycle, takes the lowest free collector and the
// other slot the next one, so the second slot issues only when two are free.
module wiu_quad_issue #(
  parameter int COLLECTORS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [15:0]                        head_valid,
  input  logic [15:0][63:0]                  head_op,
  input  logic [15:0][63:36]                 head_check,
  input  logic [15:0][7:0]                   head_mask,
  input  logic [15:0]                        ready,
  input  logic [15:0]                        hazard,
  input  logic                               count_ok,
  input  logic [COLLECTORS-1:0]              collector_free,

  output logic [15:0]                        pop,
  output logic [1:0]                         issue,
  output logic [1:0]                         issue_write,
  output logic [1:0][3:0]                    issue_warp,
  output logic [1:0][63:0]                   issue_op,
  output logic [1:0][7:0]                    issue_mask,
  output logic [1:0][2:0][7:0]               issue_bank,
  output logic [1:0][2:0]                    issue_same_bank,
  output logic [1:0][COLLECTORS-1:0]         issue_collector,
  output logic                               first_slot
);

  // Invariant checks start once a reset has acted, because registers and
  // the reset synchronizer's stages may start anywhere in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Collector choice for this cycle
  logic [COLLECTORS-1:0] lowest_free;
  logic [COLLECTORS-1:0] second_free;
  logic                  one_free;
  logic                  two_free;
  logic [1:0]            slot_has_collector;

  assign lowest_free = collector_free & (~collector_free + COLLECTORS'(1));
  assign second_free = (collector_free & ~lowest_free) & (~(collector_free & ~lowest_free) + COLLECTORS'(1));
  assign one_free = |collector_free;
  assign two_free = |second_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (first_slot == 1'(b)) begin
        slot_has_collector[b] = one_free;
        issue_collector[b] = lowest_free;
      end else begin
        slot_has_collector[b] = two_free;
        issue_collector[b] = second_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_slot <= 1'b0;
    end else begin
      first_slot <= !first_slot;
    end
  end

  // Per-warp eligibility and bank of each source
  logic [15:0]           eligible;
  logic [15:0][2:0][7:0] warp_bank;
  logic [15:0][2:0]      warp_same_bank;

  for (genvar w = 0; w < 16; w++) begin : g_warp
    logic [2:0] source_low [3];

    assign source_low[0] = head_check[w][54:52];
    assign source_low[1] = head_check[w][48:46];
    assign source_low[2] = head_check[w][42:40];
    assign eligible[w] = head_valid[w] && ready[w] && !hazard[w]
                      && (!head_check[w][39] || count_ok) && slot_has_collector[w / 8];

    for (genvar s = 0; s < 3; s++) begin : g_source
      assign warp_bank[w][s] = 8'b1 << (source_low[s] + 3'(w % 8));
    end

    assign warp_same_bank[w][0] = source_low[0] == source_low[1];
    assign warp_same_bank[w][1] = source_low[0] == source_low[2];
    assign warp_same_bank[w][2] = source_low[1] == source_low[2];
  end

  // Greedy then oldest, per slot. One priority order holds both rules: the
  // warp picked last stands first, and the others follow by their last issue,
  // so a pick is one step of a fixed-priority search.
  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic [7:0]      slot_eligible;
    logic [7:0]      last;
    logic [7:0][7:0] ahead;
    logic [7:0]      pick;
    logic [7:0]      demote;

    assign slot_eligible = eligible[8*b +: 8];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        pick[i] = slot_eligible[i];
        for (int j = 0; j < 8; j++) begin
          if (j != i && slot_eligible[j] && ahead[j][i]) begin
            pick[i] = 1'b0;
          end
        end
      end
    end

    assign pop[8*b +: 8] = pick;
    assign issue[b] = |slot_eligible;
    assign demote = last & ~pick;

    // The picked warp goes first and the one it displaces goes last.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= '0;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            ahead[i][j] <= i < j;
          end
        end
      end else if (issue[b]) begin
        last <= pick;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            if (pick[i]) begin
              ahead[i][j] <= 1'b1;
            end else if (pick[j]) begin
              ahead[i][j] <= 1'b0;
            end else if (demote[i]) begin
              ahead[i][j] <= 1'b0;
            end else if (demote[j]) begin
              ahead[i][j] <= 1'b1;
            end
          end
        end
      end
    end

    // Operation of the picked warp
    always_comb begin
      issue_op[b] = '0;
      issue_mask[b] = '0;
      issue_bank[b] = '0;
      issue_same_bank[b] = '0;
      issue_warp[b] = '0;
      for (int i = 0; i < 8; i++) begin
        issue_op[b] = issue_op[b] | ({64{pick[i]}} & head_op[8*b + i]);
        issue_mask[b] = issue_mask[b] | ({8{pick[i]}} & head_mask[8*b + i]);
        issue_bank[b] = issue_bank[b] | ({24{pick[i]}} & warp_bank[8*b + i]);
        issue_same_bank[b] = issue_same_bank[b] | ({3{pick[i]}} & warp_same_bank[8*b + i]);
        issue_warp[b] = issue_warp[b] | ({4{pick[i]}} & 4'(8*b + i));
      end
    end

    assign issue_write[b] = issue[b] && issue_op[b][39];

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert ((pick & (pick - 8'd1)) == 8'd0);
      end
    end
  end

  // The two slots never take one collector
  logic [1:0][COLLECTORS-1:0] taken;

  assign taken[0] = issue_collector[0] & collector_free;
  assign taken[1] = issue_collector[1] & collector_free;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue[0] && issue[1] && |(issue_collector[0] & issue_collector[1])));
      assert (!issue[0] || (taken[0] != '0 && (taken[0] & (taken[0] - 1'b1)) == '0));
      assert (!issue[1] || (taken[1] != '0 && (taken[1] & (taken[1] - 1'b1)) == '0));
    end
  end

endmodule

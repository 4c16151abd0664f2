// Operand collector control, bank read arbiter and dispatch operation registers.
// Each bank grants one read a cycle to the oldest collector that asks for it. A
// collector whose last reads are granted claims a dispatch port for the next
// cycle, when the data arrives and goes straight on to the dispatch register, and
// it counts as free for that cycle's pick. A warp's operations leave in issue
// order, so a collector waits while an older one of the same warp stays behind.
module wiu_quad_collect #(
  parameter int COLLECTORS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [1:0]                         issue,
  input  logic [1:0][COLLECTORS-1:0]         issue_collector,
  input  logic                               first_slot,
  input  logic [1:0][3:0]                    issue_warp,
  input  logic [1:0][63:0]                   issue_op,
  input  logic [1:0][7:0]                    issue_mask,
  input  logic [1:0][2:0][7:0]               issue_bank,
  input  logic [1:0][2:0]                    issue_same_bank,

  output logic [COLLECTORS-1:0]              collector_free,

  output logic [7:0]                         read_enable,
  output logic [7:0][6:0]                    read_row,

  output logic [COLLECTORS-1:0][2:0][7:0]    crossbar_bank,
  output logic [COLLECTORS-1:0][2:0]         operand_arrive_next,
  output logic [1:0][2:0][COLLECTORS-1:0]    dispatch_select_next,
  output logic [1:0]                         dispatch_load_next,

  output logic [1:0]                         dispatch,
  output logic [1:0][3:0]                    dispatch_warp,
  output logic [1:0][1:0]                    dispatch_kind,

  output logic [1:0]                         dsp_valid,
  output logic [1:0][63:0]                   dsp_op
);

  // Invariant checks start once a reset has acted, because registers and
  // the reset synchronizer's stages may start anywhere in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int C = COLLECTORS;

  // Collector state
  logic [C-1:0]           busy;
  logic [C-1:0][2:0]      request;
  logic [C-1:0][C-1:0]    older;
  logic [C-1:0][63:0]     word;
  logic [C-1:0][3:0]      warp;
  logic [C-1:0][2:0][2:0] source_high;
  logic [C-1:0][2:0]      same_bank;
  logic [C-1:0][2:0][7:0] operand_bank;
  logic [C-1:0]           allocate;
  logic [C-1:0]           from_slot1;

  // The two slots are offered different collectors, so the offer alone tells
  // which slot a collector would load from, before the pick is known.
  always_comb begin
    for (int c = 0; c < C; c++) begin
      allocate[c] = (issue[0] && issue_collector[0][c]) || (issue[1] && issue_collector[1][c]);
      from_slot1[c] = issue_collector[1][c];
    end
  end

  assign collector_free = ~busy;

  // Operation held by each collector
  for (genvar c = 0; c < C; c++) begin : g_collector
    logic                collector_clk;
    logic                slot;
    logic [63:0]         held_word;
    logic [3:0]          held_warp;
    logic [2:0][2:0]     held_source;
    logic [2:0][7:0]     held_bank;
    logic [2:0]          held_same_bank;

    assign slot = from_slot1[c];

    wiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[c]),
      .test_enable (scan_en),
      .gated_clk   (collector_clk)
    );

    always_ff @(posedge collector_clk) begin
      held_word <= {issue_op[slot][63:58], issue_warp[slot], issue_mask[slot], issue_op[slot][45:0]};
      held_warp <= issue_warp[slot];
      held_source <= {issue_op[slot][45:43], issue_op[slot][51:49], issue_op[slot][57:55]};
      held_bank <= issue_bank[slot];
      held_same_bank <= issue_same_bank[slot];
    end

    assign word[c] = held_word;
    assign warp[c] = held_warp;
    assign source_high[c] = held_source;
    assign operand_bank[c] = held_bank;
    assign same_bank[c] = held_same_bank;
  end

  // Bank arbitration
  logic [C-1:0][7:0] bank_request;
  logic [C-1:0][7:0] bank_win;
  logic [C-1:0][2:0] grant_raw;
  logic [C-1:0][2:0] grant;
  logic [C-1:0]      complete;
  logic [C-1:0]      blocked;
  logic [C-1:0]      finish;
  logic [C-1:0]      port_ok;
  logic [C-1:0]      ahead_one;
  logic [C-1:0]      ahead_two;
  logic [1:0][C-1:0] port_select_next;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      bank_request[c] = '0;
      for (int s = 0; s < 3; s++) begin
        bank_request[c] = bank_request[c] | ({8{request[c][s]}} & operand_bank[c][s]);
      end
    end

    for (int c = 0; c < C; c++) begin
      bank_win[c] = bank_request[c];
      for (int d = 0; d < C; d++) begin
        if (d != c && older[d][c]) begin
          bank_win[c] = bank_win[c] & ~bank_request[d];
        end
      end
    end

    // two operands of one collector in one bank read one after the other
    for (int c = 0; c < C; c++) begin
      grant_raw[c][0] = request[c][0] && |(bank_win[c] & operand_bank[c][0]);
      grant_raw[c][1] = request[c][1] && |(bank_win[c] & operand_bank[c][1])
                     && !(request[c][0] && same_bank[c][0]);
      grant_raw[c][2] = request[c][2] && |(bank_win[c] & operand_bank[c][2])
                     && !(request[c][0] && same_bank[c][1])
                     && !(request[c][1] && same_bank[c][2]);
      complete[c] = busy[c] && (&(~request[c] | grant_raw[c]));
    end

    // A collector waits while an older one of its warp stays behind. Two of
    // one warp may finish together, and the older then takes port 0.
    for (int c = 0; c < C; c++) begin
      blocked[c] = 1'b0;
      for (int d = 0; d < C; d++) begin
        if (d != c && older[d][c] && busy[d] && !complete[d] && warp[d] == warp[c]) begin
          blocked[c] = 1'b1;
        end
      end
      finish[c] = complete[c] && !blocked[c];
    end

    // Ports go by age among the collectors whose reads are all granted. An
    // older one that waits for its warp still counts, which keeps the order
    // check off this path and at worst leaves a port idle for a cycle.
    for (int c = 0; c < C; c++) begin
      ahead_one[c] = 1'b0;
      ahead_two[c] = 1'b0;
      for (int d = 0; d < C; d++) begin
        if (d != c && older[d][c] && complete[d]) begin
          ahead_two[c] = ahead_two[c] | ahead_one[c];
          ahead_one[c] = 1'b1;
        end
      end
      port_ok[c] = finish[c] && !ahead_two[c];
      port_select_next[0][c] = finish[c] && !ahead_one[c];
      port_select_next[1][c] = finish[c] && ahead_one[c] && !ahead_two[c];
    end

    // A last read is granted only together with a dispatch port.
    for (int c = 0; c < C; c++) begin
      grant[c] = grant_raw[c] & {3{!complete[c] || port_ok[c]}};
    end

    dispatch_load_next[0] = |port_select_next[0];
    dispatch_load_next[1] = |port_select_next[1];
  end

  // Read ports. Each collector offers the row of its first operand in each
  // bank ahead of the arbitration, so the bank winner only steers a short
  // select. The read is made even if its grant is then withheld for want of
  // a dispatch port, which is harmless.
  logic [C-1:0][7:0][6:0] offered_row;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int b = 0; b < 8; b++) begin
        offered_row[c][b] = '0;
        for (int s = 2; s >= 0; s--) begin
          if (request[c][s] && operand_bank[c][s][b]) begin
            offered_row[c][b] = {warp[c], source_high[c][s]};
          end
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      read_enable[b] = 1'b0;
      read_row[b] = '0;
      for (int c = 0; c < C; c++) begin
        read_enable[b] = read_enable[b] | bank_request[c][b];
        read_row[b] = read_row[b] | ({7{bank_win[c][b]}} & offered_row[c][b]);
      end
    end
  end

  assign operand_arrive_next = grant;

  // The crossbar takes a copy one cycle late, which is still current when
  // data arrives, so the wide select fan-out stays off the arbiter's flops.
  always_ff @(posedge clk) begin
    crossbar_bank <= operand_bank;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 3; s++) begin
        for (int c = 0; c < C; c++) begin
          dispatch_select_next[p][s][c] = port_select_next[p][c] && word[c][36 + s];
        end
      end
    end
  end

  // Collector state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      request <= '0;
      for (int i = 0; i < C; i++) begin
        for (int j = 0; j < C; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      // A free collector has no reads left, so a new operation's reads can be
      // merged in without waiting for the pick to settle the allocation.
      for (int c = 0; c < C; c++) begin
        busy[c] <= allocate[c] || (busy[c] && !port_ok[c]);
        request[c] <= ({3{issue_collector[0][c]}} & issue_op[0][38:36])
                    | ({3{issue_collector[1][c]}} & issue_op[1][38:36])
                    | (request[c] & ~grant[c]);
      end

      // A new operation is younger than every held one. Of two allocated
      // together, the one for the slot with first choice is the older.
      for (int i = 0; i < C; i++) begin
        for (int j = 0; j < C; j++) begin
          if (allocate[i] && allocate[j]) begin
            older[i][j] <= from_slot1[i] == first_slot;
          end else if (allocate[i]) begin
            older[i][j] <= 1'b0;
          end else if (allocate[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // Dispatch operation registers
  logic [1:0][C-1:0] port_select;
  logic [1:0][63:0]  port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_select <= '0;
    end else begin
      port_select <= port_select_next;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_word[p] = '0;
      dispatch_warp[p] = '0;
      for (int c = 0; c < C; c++) begin
        port_word[p] = port_word[p] | ({64{port_select[p][c]}} & word[c]);
        dispatch_warp[p] = dispatch_warp[p] | ({4{port_select[p][c]}} & warp[c]);
      end
      dispatch[p] = |port_select[p];
      dispatch_kind[p] = port_word[p][35:34];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        dispatch_clk;
    logic [63:0] dispatch_word;

    wiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch[p]),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      dispatch_word <= port_word[p];
    end

    assign dsp_op[p] = dispatch_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= dispatch;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|(allocate & busy)));
      assert (!(|(issue_collector[0] & issue_collector[1])));
      for (int c = 0; c < C; c++) begin
        assert (busy[c] || request[c] == 3'd0);
      end
      assert ((port_select_next[0] & (port_select_next[0] - 1'b1)) == '0);
      assert ((port_select_next[1] & (port_select_next[1] - 1'b1)) == '0);
    end
  end

endmodule

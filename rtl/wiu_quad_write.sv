// Writeback control: bank write ports, writeback queue and write count.
// Each bank's write port goes first to the oldest queued write if it is for that
// bank, then to port 0, then to port 1, and a writeback that loses waits in the
// 16-entry queue. The write count holds register-writing operations at issue so
// that the queue can never overflow.
module wiu_quad_write (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      wb_valid,
  input  logic [1:0][9:0] wb_reg,

  output logic [1:0][9:0] query_register,
  input  logic [1:0]      query_pending,

  input  logic [1:0]      issue_write,
  output logic            count_ok,

  output logic [2:0]      clear_valid,
  output logic [2:0][9:0] clear_register,

  output logic [7:0]      write_enable,
  output logic [7:0][6:0] write_row,
  output logic [7:0][2:0] write_source,
  output logic [15:0]     queue_load,
  output logic [15:0]     queue_select,
  output logic [15:0]     queue_head,

  output logic            stray_write
);

  // Invariant checks start once a reset has acted, because registers and
  // the reset synchronizer's stages may start anywhere in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Writeback registers
  logic [1:0]      arrived;
  logic [1:0][9:0] arrived_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_reg <= wb_reg;
  end

  assign query_register = arrived_reg;

  // Bank of each port, bank = (register + warp) mod 8
  logic [1:0][2:0] port_bank_index;
  logic [1:0][7:0] port_bank;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_bank_index[p] = arrived_reg[p][2:0] + arrived_reg[p][8:6];
    assign port_bank[p] = 8'b1 << port_bank_index[p];
  end

  // Queue state
  logic [15:0]      head;
  logic [15:0]      tail;
  logic [15:0]      entry_valid;
  logic [15:0][9:0] entry_reg;
  logic [15:0][2:0] entry_bank;
  logic [9:0]       head_reg;
  logic [2:0]       head_bank;
  logic             queue_valid;
  logic             dequeue;

  // A writeback to a register with no pending write is dropped and only
  // flagged on stray_write. It still takes part in the port arbitration, and
  // is kept out of the write, the pending clear and the queue at the end, so
  // that the pending lookup stays off the arbitration path.
  // A repeat of a writeback still finds its register pending while the first
  // waits in the queue or comes on port 0 in the same cycle. It is dropped as
  // a stray too, or the write count would be decremented twice. Both matches
  // are made a cycle ahead, from the incoming registers against the queue as
  // it will stand, so that they stay off the write-count path.
  logic [1:0]  queued;
  logic [1:0]  queued_next;
  logic        repeated;
  logic [15:0] staying;
  logic [1:0]  accepted;
  logic [1:0]  enqueue;

  assign staying = entry_valid & ~({16{dequeue}} & head);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      queued_next[p] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        queued_next[p] = queued_next[p] || (staying[e] && entry_reg[e] == wb_reg[p]);
      end
      for (int q = 0; q < 2; q++) begin
        queued_next[p] = queued_next[p] || (enqueue[q] && arrived_reg[q] == wb_reg[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    queued <= queued_next;
    repeated <= wb_reg[1] == wb_reg[0];
  end

  assign accepted = arrived & query_pending & ~queued & {!(arrived[0] && repeated), 1'b1};

  assign queue_head = head;

  // Write port arbitration
  logic [7:0] queue_wins;
  logic [7:0] port0_wins;
  logic [7:0] port1_wins;
  logic [1:0] written;

  assign queue_wins = {8{queue_valid}} & (8'b1 << head_bank);
  assign port0_wins = {8{arrived[0]}} & port_bank[0] & ~queue_wins;
  assign port1_wins = {8{arrived[1]}} & port_bank[1] & ~queue_wins & ~port0_wins;
  assign dequeue = |queue_wins;
  assign written[0] = |port0_wins;
  assign written[1] = |port1_wins;
  assign enqueue = accepted & ~written;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_enable[b] = queue_wins[b] || (port0_wins[b] && accepted[0]) || (port1_wins[b] && accepted[1]);
      write_source[b] = {port1_wins[b], port0_wins[b], queue_wins[b]};
      write_row[b] = ({7{queue_wins[b]}} & {head_reg[9:6], head_reg[5:3]})
                   | ({7{port0_wins[b]}} & {arrived_reg[0][9:6], arrived_reg[0][5:3]})
                   | ({7{port1_wins[b]}} & {arrived_reg[1][9:6], arrived_reg[1][5:3]});
    end
  end

  // Pending bits clear as the writes are made
  assign clear_valid = {written[1] && accepted[1], written[0] && accepted[0], dequeue};
  assign clear_register = {arrived_reg[1], arrived_reg[0], head_reg};

  // Enqueue at the tail, port 0 first
  logic [15:0] tail_next_entry;

  assign tail_next_entry = {tail[14:0], tail[15]};

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      queue_load[e] = (tail[e] && |enqueue) || (tail_next_entry[e] && &enqueue);
      queue_select[e] = !(tail[e] && enqueue[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (queue_load[e]) begin
        entry_reg[e] <= arrived_reg[queue_select[e]];
        entry_bank[e] <= port_bank_index[queue_select[e]];
      end
    end
  end

  // The oldest entry is also kept in flops of its own, so that the bank
  // arbitration and the pending clear of a queued write start from registers.
  // Its next value is selected early from the stored entries, and the dequeue
  // and a write entering that entry only steer the last mux.
  logic [15:0]       head_after;
  logic [15:0]       head_next;
  logic [15:0]       valid_next;
  logic [1:0][12:0]  incoming;
  logic [12:0]       stored_head;
  logic [12:0]       stored_after;
  logic [12:0]       new_head;
  logic [12:0]       new_after;
  logic [12:0]       oldest_next;

  assign head_after = {head[14:0], head[15]};
  assign head_next = dequeue ? head_after : head;
  assign valid_next = (entry_valid & ~({16{dequeue}} & head)) | queue_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      incoming[p] = {port_bank_index[p], arrived_reg[p]};
    end
    stored_head = '0;
    stored_after = '0;
    for (int e = 0; e < 16; e++) begin
      stored_head = stored_head | ({13{head[e]}} & {entry_bank[e], entry_reg[e]});
      stored_after = stored_after | ({13{head_after[e]}} & {entry_bank[e], entry_reg[e]});
    end
    new_head = incoming[|(head & queue_select)];
    new_after = incoming[|(head_after & queue_select)];
    if (dequeue) begin
      oldest_next = |(head_after & queue_load) ? new_after : stored_after;
    end else begin
      oldest_next = |(head & queue_load) ? new_head : stored_head;
    end
  end

  always_ff @(posedge clk) begin
    {head_bank, head_reg} <= oldest_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 16'd1;
      tail <= 16'd1;
      entry_valid <= '0;
      queue_valid <= 1'b0;
    end else begin
      head <= head_next;
      if (&enqueue) begin
        tail <= {tail[13:0], tail[15:14]};
      end else if (|enqueue) begin
        tail <= tail_next_entry;
      end
      entry_valid <= valid_next;
      queue_valid <= |(head_next & valid_next);
    end
  end

  // Write count: issued writes not yet made, plus the queued ones once more.
  // The issues of the last cycle are added at the check and one cycle later
  // into the count, which keeps the pick out of the adder.
  logic [5:0] count;
  logic [5:0] count_settled;
  logic [1:0] issued_write;

  assign count = count_settled + 6'(issued_write[0]) + 6'(issued_write[1]);
  assign count_ok = count <= 6'd30;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_settled <= '0;
      issued_write <= '0;
      stray_write <= 1'b0;
    end else begin
      count_settled <= count
                     + 6'(enqueue[0])
                     + 6'(enqueue[1])
                     - 6'(written[0] && accepted[0])
                     - 6'(written[1] && accepted[1])
                     - 6'(dequeue)
                     - 6'(dequeue);
      issued_write <= issue_write;
      stray_write <= |(arrived & ~accepted);
    end
  end

  // The write count keeps the queue from overflowing: a load only meets a
  // queued write that leaves in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (count <= 6'd32);
      assert (!(|(queue_load & entry_valid & ~({16{dequeue}} & head))));
    end
  end

endmodule

// Reconvergence lists and wait state of the 16 warps.
// Each list holds up to eight (PC, mask) entries sorted by PC, the head and second
// in flops and the rest as a linked list in list macro w[3:2] at rows {w[1:0], slot}.
// Issue advances the head in place. Branch resolutions, and merges or exits that
// need the third entry, go to one shared engine while the warp is marked busy.
module wiu_quad_list (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [15:0]       issue,
  input  logic [15:0][1:0]  head_kind,

  input  logic [1:0]        dispatch,
  input  logic [1:0][3:0]   dispatch_warp,
  input  logic [1:0][1:0]   dispatch_kind,

  input  logic              wc_launch,
  input  logic [3:0]        wc_launch_warp,
  input  logic [29:0]       wc_launch_pc,
  input  logic [7:0]        wc_launch_mask,
  input  logic [15:0]       wc_release,

  input  logic              br_valid,
  input  logic [3:0]        br_warp,
  input  logic [7:0]        br_taken,
  input  logic [29:0]       br_target,

  output logic [15:0]       ready,
  output logic [15:0][29:0] head_pc,
  output logic [15:0][7:0]  head_mask,
  output logic [15:0]       set_redirect,
  output logic [15:0]       set_barrier,
  output logic [15:0]       set_exit,
  output logic              resolution_error,
  output logic              launch_error
);

  // Invariant checks start once a reset has acted, because registers and
  // the reset synchronizer's stages may start anywhere in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [1:0] KIND_BRANCH = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd2;
  localparam logic [1:0] KIND_EXIT = 2'd3;

  // True when b = a + 1, without the carry chain of an increment: a ^ b must
  // be a run of ones from bit 0, and a must hold ones below its top bit.
  function automatic logic follows(logic [29:0] a, logic [29:0] b);
    logic [29:0] flipped;
    flipped = a ^ b;
    return flipped[0] && ((flipped >> 1) & ~flipped) == 30'd0 && (a & flipped) == (flipped >> 1);
  endfunction

  // Spine and lane inputs, registered first
  logic        launch;
  logic [3:0]  launch_warp;
  logic [29:0] launch_pc;
  logic [7:0]  launch_mask;
  logic [15:0] release_warp;
  logic        resolution;
  logic [3:0]  resolution_warp;
  logic [7:0]  resolution_taken;
  logic [29:0] resolution_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      release_warp <= '0;
      resolution <= 1'b0;
    end else begin
      launch <= wc_launch;
      release_warp <= wc_release;
      resolution <= br_valid;
    end
  end

  always_ff @(posedge clk) begin
    launch_warp <= wc_launch_warp;
    launch_pc <= wc_launch_pc;
    launch_mask <= wc_launch_mask;
    resolution_warp <= br_warp;
    resolution_taken <= br_taken;
    resolution_target <= br_target;
  end

  // Per-warp state
  logic [15:0]       head_valid;
  logic [15:0]       second_valid;
  logic [15:0][29:0] second_pc;
  logic [15:0][7:0]  second_mask;
  logic [15:0]       third_valid;
  logic [15:0][2:0]  third_slot;
  logic [15:0][7:0]  free_slots;
  logic [15:0]       busy;
  logic [15:0]       pop_request;
  logic [15:0]       branch_wait;
  logic [15:0]       barrier_wait;
  logic [15:0]       exit_wait;
  logic [15:0]       queued;
  logic [15:0][7:0]  queued_taken;
  logic [15:0][29:0] queued_target;

  // Engine state
  typedef enum logic [2:0] {
    IDLE,
    RESOLVE,
    PLACE,
    READ,
    CAPTURE,
    COMPARE,
    LINK,
    DONE
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
  logic [15:0]   take_grant;
  logic [3:0]    take_index;
  logic          take;
  logic          finish;
  logic [3:0]    engine_warp;
  logic          engine_resolve;
  logic [29:0]   engine_head_pc;
  logic [7:0]    engine_head_mask;
  logic          engine_second_valid;
  logic [29:0]   engine_second_pc;
  logic [7:0]    engine_second_mask;
  logic          engine_third_valid;
  logic [2:0]    engine_third_slot;
  logic [7:0]    engine_free;

  assign take = state == IDLE && |(pop_request | queued);
  assign finish = state == DONE;

  // Warp state update
  for (genvar w = 0; w < 16; w++) begin : g_warp
    logic        issued;
    logic        advance;
    logic [29:0] next_pc;
    logic        merge;
    logic        exit_done;
    logic        barrier_done;
    logic        launched;
    logic        taken;
    logic        finished;
    logic        accept;
    logic        need_third;
    logic        queue_clk;
    logic [7:0]  taken_mask;
    logic [29:0] target;

    assign issued = issue[w];
    assign advance = issued && !head_kind[w][0];
    assign next_pc = head_pc[w] + 30'd1;
    assign merge = second_valid[w] && follows(head_pc[w], second_pc[w]);
    assign exit_done = (dispatch[0] && dispatch_warp[0] == 4'(w) && dispatch_kind[0] == KIND_EXIT)
                    || (dispatch[1] && dispatch_warp[1] == 4'(w) && dispatch_kind[1] == KIND_EXIT);
    assign barrier_done = (dispatch[0] && dispatch_warp[0] == 4'(w) && dispatch_kind[0] == KIND_BARRIER)
                       || (dispatch[1] && dispatch_warp[1] == 4'(w) && dispatch_kind[1] == KIND_BARRIER);
    assign launched = launch && launch_warp == 4'(w) && !head_valid[w];
    assign taken = take && take_grant[w];
    assign finished = finish && engine_warp == 4'(w);
    assign accept = resolution && resolution_warp == 4'(w) && branch_wait[w] && !queued[w];
    assign need_third = third_valid[w] && ((advance && merge) || (exit_done && second_valid[w]));

    // List entries. The data flops have no reset, so that the issue select,
    // the latest signal here, is the last mux in front of them.
    always_ff @(posedge clk) begin
      if (advance) begin
        if (merge) begin
          head_pc[w] <= second_pc[w];
          head_mask[w] <= head_mask[w] | second_mask[w];
        end else begin
          head_pc[w] <= next_pc;
        end
      end else if (launched) begin
        head_pc[w] <= launch_pc;
        head_mask[w] <= launch_mask;
      end else if (finished) begin
        head_pc[w] <= engine_head_pc;
        head_mask[w] <= engine_head_mask;
        second_pc[w] <= engine_second_pc;
        second_mask[w] <= engine_second_mask;
        third_slot[w] <= engine_third_slot;
      end else if (exit_done) begin
        head_pc[w] <= second_pc[w];
        head_mask[w] <= second_mask[w];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[w] <= 1'b0;
        second_valid[w] <= 1'b0;
        third_valid[w] <= 1'b0;
        free_slots[w] <= '1;
      end else if (advance) begin
        if (merge) begin
          second_valid[w] <= 1'b0;
        end
      end else if (launched) begin
        head_valid[w] <= 1'b1;
        second_valid[w] <= 1'b0;
        third_valid[w] <= 1'b0;
        free_slots[w] <= '1;
      end else if (finished) begin
        second_valid[w] <= engine_second_valid;
        third_valid[w] <= engine_third_valid;
        free_slots[w] <= engine_free;
      end else if (exit_done) begin
        head_valid[w] <= second_valid[w];
        second_valid[w] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[w] <= 1'b0;
        pop_request[w] <= 1'b0;
        branch_wait[w] <= 1'b0;
        barrier_wait[w] <= 1'b0;
        exit_wait[w] <= 1'b0;
        queued[w] <= 1'b0;
      end else begin
        busy[w] <= need_third || (busy[w] && !finished);
        pop_request[w] <= need_third || (pop_request[w] && !taken);
        branch_wait[w] <= (issued && head_kind[w] == KIND_BRANCH) || (branch_wait[w] && !(finished && engine_resolve));
        barrier_wait[w] <= (issued && head_kind[w] == KIND_BARRIER) || (barrier_wait[w] && !release_warp[w]);
        exit_wait[w] <= (issued && head_kind[w] == KIND_EXIT) || (exit_wait[w] && !exit_done);
        queued[w] <= accept || (queued[w] && !(finished && engine_resolve));
      end
    end

    // Resolution queue entry, one per warp since a warp has one branch outstanding
    wiu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      taken_mask <= resolution_taken;
      target <= resolution_target;
    end

    assign queued_taken[w] = taken_mask;
    assign queued_target[w] = target;

    assign ready[w] = head_valid[w] && !busy[w] && !branch_wait[w] && !barrier_wait[w] && !exit_wait[w];
    assign set_redirect[w] = launched || (exit_done && second_valid[w]) || (finished && engine_resolve);
    assign set_exit[w] = exit_done && !second_valid[w];
    assign set_barrier[w] = barrier_done;

    // Issue never meets a launch, engine result or exit of the same warp,
    // which all need a warp that is empty, busy or waiting.
    // The list keeps its shape: sorted, disjoint and never an empty mask.
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!issued || (!launched && !finished && !exit_done));
        assert (!head_valid[w] || head_mask[w] != 8'd0);
        assert (!second_valid[w] || busy[w] || (head_pc[w] < second_pc[w] && (head_mask[w] & second_mask[w]) == 8'd0));
        assert (!third_valid[w] || second_valid[w] || busy[w]);
      end
    end
  end

  // Errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolution_error <= 1'b0;
      launch_error <= 1'b0;
    end else begin
      resolution_error <= resolution && !(branch_wait[resolution_warp] && !queued[resolution_warp]);
      launch_error <= launch && head_valid[launch_warp];
    end
  end

  // Engine
  wiu_quad_arbiter u_take (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pop_request | queued),
    .advance     (take),
    .grant       (take_grant),
    .grant_index (take_index)
  );

  logic [7:0]  engine_taken;
  logic [7:0]  engine_not_taken;
  logic [29:0] engine_target;
  logic [29:0] engine_next_pc;
  logic        target_is_next;
  logic        target_before_next;
  logic        next_is_second;
  logic        target_before_second;
  logic        target_is_second;
  logic        engine_hole;
  logic        entry_valid;
  logic [29:0] entry_pc;
  logic [7:0]  entry_mask;
  logic        entry_front;
  logic [2:0]  current;
  logic [2:0]  previous;
  logic        previous_valid;
  logic [2:0]  new_slot;
  logic [41:0] entry_data;
  logic        entry_before;
  logic        entry_same;

  logic [29:0] entry_data_pc;
  logic [7:0]  entry_data_mask;
  logic [2:0]  entry_data_next;
  logic        entry_data_last;
  logic [2:0]  free_slot;
  logic [3:0][45:0] ram_read_data;

  assign entry_data_pc = entry_data[29:0];
  assign entry_data_mask = entry_data[37:30];
  assign entry_data_next = entry_data[40:38];
  assign entry_data_last = entry_data[41];

  always_comb begin
    free_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (engine_free[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  // Next engine state
  logic          n_resolve;
  logic [3:0]    n_warp;
  logic [29:0]   n_head_pc;
  logic [7:0]    n_head_mask;
  logic          n_second_valid;
  logic [29:0]   n_second_pc;
  logic [7:0]    n_second_mask;
  logic          n_third_valid;
  logic [2:0]    n_third_slot;
  logic [7:0]    n_free;
  logic [7:0]    n_taken;
  logic [7:0]    n_not_taken;
  logic [29:0]   n_target;
  logic [29:0]   n_next_pc;
  logic [4:0]    n_flags;
  logic          n_hole;
  logic          n_entry_valid;
  logic [29:0]   n_entry_pc;
  logic [7:0]    n_entry_mask;
  logic          n_entry_front;
  logic [2:0]    n_current;
  logic [2:0]    n_previous;
  logic          n_previous_valid;
  logic [2:0]    n_new_slot;
  logic          ram_read;
  logic          ram_write;
  logic [2:0]    ram_write_slot;
  logic [41:0]   ram_write_data;
  logic [41:0]   ram_write_mask;
  logic [29:0]   resolve_next_pc;

  assign resolve_next_pc = engine_head_pc + 30'd1;

  always_comb begin
    state_next = state;
    n_resolve = engine_resolve;
    n_warp = engine_warp;
    n_head_pc = engine_head_pc;
    n_head_mask = engine_head_mask;
    n_second_valid = engine_second_valid;
    n_second_pc = engine_second_pc;
    n_second_mask = engine_second_mask;
    n_third_valid = engine_third_valid;
    n_third_slot = engine_third_slot;
    n_free = engine_free;
    n_taken = engine_taken;
    n_not_taken = engine_not_taken;
    n_target = engine_target;
    n_next_pc = engine_next_pc;
    n_flags = {target_is_next, target_before_next, next_is_second, target_before_second, target_is_second};
    n_hole = engine_hole;
    n_entry_valid = entry_valid;
    n_entry_pc = entry_pc;
    n_entry_mask = entry_mask;
    n_entry_front = entry_front;
    n_current = current;
    n_previous = previous;
    n_previous_valid = previous_valid;
    n_new_slot = new_slot;
    ram_read = 1'b0;
    ram_write = 1'b0;
    ram_write_slot = free_slot;
    ram_write_data = {1'b0, 3'd0, entry_mask, entry_pc};
    ram_write_mask = '1;

    case (state)
      IDLE: begin
        if (take) begin
          n_warp = take_index;
          n_resolve = queued[take_index];
          n_head_pc = head_pc[take_index];
          n_head_mask = head_mask[take_index];
          n_second_valid = second_valid[take_index];
          n_second_pc = second_pc[take_index];
          n_second_mask = second_mask[take_index];
          n_third_valid = third_valid[take_index];
          n_third_slot = third_slot[take_index];
          n_free = free_slots[take_index];
          n_taken = queued_taken[take_index];
          n_target = queued_target[take_index];
          n_current = third_slot[take_index];
          n_hole = !queued[take_index];
          n_entry_valid = 1'b0;
          n_entry_front = 1'b0;
          state_next = queued[take_index] ? RESOLVE : READ;
        end
      end

      // Compare the two new entries with the head and second
      RESOLVE: begin
        n_taken = engine_taken & engine_head_mask;
        n_not_taken = engine_head_mask & ~engine_taken;
        n_next_pc = resolve_next_pc;
        n_flags[4] = follows(engine_head_pc, engine_target);
        n_flags[3] = engine_target < resolve_next_pc;
        n_flags[2] = engine_second_valid && follows(engine_head_pc, engine_second_pc);
        n_flags[1] = engine_target < engine_second_pc;
        n_flags[0] = engine_target == engine_second_pc;
        state_next = PLACE;
      end

      // Place (p+1, H & ~T) and (t, T) against the flops. At most one entry is
      // left to insert into the macro list, or the second entry is left empty.
      PLACE: begin
        n_hole = 1'b0;
        n_entry_front = 1'b0;
        n_entry_valid = 1'b0;
        if (engine_taken == 8'd0 || target_is_next) begin
          if (next_is_second) begin
            n_head_pc = engine_second_pc;
            n_head_mask = engine_head_mask | engine_second_mask;
            n_second_valid = 1'b0;
            n_hole = 1'b1;
          end else begin
            n_head_pc = engine_next_pc;
          end
        end else if (engine_not_taken == 8'd0) begin
          if (!engine_second_valid || target_before_second) begin
            n_head_pc = engine_target;
          end else if (target_is_second) begin
            n_head_pc = engine_second_pc;
            n_head_mask = engine_head_mask | engine_second_mask;
            n_second_valid = 1'b0;
            n_hole = 1'b1;
          end else begin
            n_head_pc = engine_second_pc;
            n_head_mask = engine_second_mask;
            n_second_valid = 1'b0;
            n_hole = 1'b1;
            n_entry_valid = 1'b1;
            n_entry_pc = engine_target;
            n_entry_mask = engine_head_mask;
          end
        end else if (target_before_next) begin
          n_head_pc = engine_target;
          n_head_mask = engine_taken;
          if (!engine_second_valid) begin
            n_second_valid = 1'b1;
            n_second_pc = engine_next_pc;
            n_second_mask = engine_not_taken;
          end else if (next_is_second) begin
            n_second_mask = engine_second_mask | engine_not_taken;
          end else begin
            n_second_pc = engine_next_pc;
            n_second_mask = engine_not_taken;
            n_entry_valid = 1'b1;
            n_entry_pc = engine_second_pc;
            n_entry_mask = engine_second_mask;
            n_entry_front = 1'b1;
          end
        end else if (!engine_second_valid) begin
          n_head_pc = engine_next_pc;
          n_head_mask = engine_not_taken;
          n_second_valid = 1'b1;
          n_second_pc = engine_target;
          n_second_mask = engine_taken;
        end else if (next_is_second) begin
          n_head_pc = engine_second_pc;
          n_head_mask = engine_second_mask | engine_not_taken;
          n_second_valid = 1'b0;
          n_hole = 1'b1;
          n_entry_valid = 1'b1;
          n_entry_pc = engine_target;
          n_entry_mask = engine_taken;
        end else begin
          n_head_pc = engine_next_pc;
          n_head_mask = engine_not_taken;
          if (target_before_second) begin
            n_second_pc = engine_target;
            n_second_mask = engine_taken;
            n_entry_valid = 1'b1;
            n_entry_pc = engine_second_pc;
            n_entry_mask = engine_second_mask;
            n_entry_front = 1'b1;
          end else if (target_is_second) begin
            n_second_mask = engine_second_mask | engine_taken;
          end else begin
            n_entry_valid = 1'b1;
            n_entry_pc = engine_target;
            n_entry_mask = engine_taken;
          end
        end

        // An empty second slot takes the first macro entry. A new entry known to
        // be the lowest goes to the front of the macro list without a walk.
        if (n_hole) begin
          if (engine_third_valid) begin
            n_current = engine_third_slot;
            state_next = READ;
          end else begin
            n_hole = 1'b0;
            n_second_valid = n_entry_valid;
            n_second_pc = n_entry_pc;
            n_second_mask = n_entry_mask;
            n_entry_valid = 1'b0;
            state_next = DONE;
          end
        end else if (n_entry_valid && (n_entry_front || !engine_third_valid)) begin
          ram_write = 1'b1;
          ram_write_data = {!engine_third_valid, engine_third_slot, n_entry_mask, n_entry_pc};
          n_third_valid = 1'b1;
          n_third_slot = free_slot;
          n_free[free_slot] = 1'b0;
          state_next = DONE;
        end else if (n_entry_valid) begin
          n_current = engine_third_slot;
          n_previous_valid = 1'b0;
          state_next = READ;
        end else begin
          state_next = DONE;
        end
      end

      READ: begin
        ram_read = 1'b1;
        state_next = CAPTURE;
      end

      CAPTURE: begin
        state_next = COMPARE;
      end

      COMPARE: begin
        if (engine_hole) begin
          if (entry_valid && entry_before) begin
            n_second_valid = 1'b1;
            n_second_pc = entry_pc;
            n_second_mask = entry_mask;
            state_next = DONE;
          end else begin
            n_second_valid = 1'b1;
            n_second_pc = entry_data_pc;
            n_second_mask = entry_data_mask | ({8{entry_valid && entry_same}} & entry_mask);
            n_third_valid = !entry_data_last;
            n_third_slot = entry_data_next;
            n_free[current] = 1'b1;
            n_hole = 1'b0;
            if (!entry_valid || entry_same) begin
              state_next = DONE;
            end else if (entry_data_last) begin
              ram_write = 1'b1;
              ram_write_data = {1'b1, 3'd0, entry_mask, entry_pc};
              n_third_valid = 1'b1;
              n_third_slot = free_slot;
              n_free[free_slot] = 1'b0;
              state_next = DONE;
            end else begin
              n_current = entry_data_next;
              n_previous_valid = 1'b0;
              state_next = READ;
            end
          end
        end else if (entry_before) begin
          ram_write = 1'b1;
          ram_write_data = {1'b0, current, entry_mask, entry_pc};
          n_free[free_slot] = 1'b0;
          n_new_slot = free_slot;
          if (previous_valid) begin
            state_next = LINK;
          end else begin
            n_third_slot = free_slot;
            state_next = DONE;
          end
        end else if (entry_same) begin
          ram_write = 1'b1;
          ram_write_slot = current;
          ram_write_data = {1'b0, 3'd0, entry_data_mask | entry_mask, 30'd0};
          ram_write_mask = {4'b0000, 8'hff, 30'd0};
          state_next = DONE;
        end else if (entry_data_last) begin
          ram_write = 1'b1;
          ram_write_data = {1'b1, 3'd0, entry_mask, entry_pc};
          n_free[free_slot] = 1'b0;
          n_new_slot = free_slot;
          n_previous = current;
          state_next = LINK;
        end else begin
          n_previous = current;
          n_previous_valid = 1'b1;
          n_current = entry_data_next;
          state_next = READ;
        end
      end

      // Point the entry before the new one at it
      LINK: begin
        ram_write = 1'b1;
        ram_write_slot = previous;
        ram_write_data = {1'b0, new_slot, 8'd0, 30'd0};
        ram_write_mask = {4'b1111, 8'd0, 30'd0};
        state_next = DONE;
      end

      DONE: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    engine_resolve <= n_resolve;
    engine_warp <= n_warp;
    engine_head_pc <= n_head_pc;
    engine_head_mask <= n_head_mask;
    engine_second_valid <= n_second_valid;
    engine_second_pc <= n_second_pc;
    engine_second_mask <= n_second_mask;
    engine_third_valid <= n_third_valid;
    engine_third_slot <= n_third_slot;
    engine_free <= n_free;
    engine_taken <= n_taken;
    engine_not_taken <= n_not_taken;
    engine_target <= n_target;
    engine_next_pc <= n_next_pc;
    {target_is_next, target_before_next, next_is_second, target_before_second, target_is_second} <= n_flags;
    engine_hole <= n_hole;
    entry_valid <= n_entry_valid;
    entry_pc <= n_entry_pc;
    entry_mask <= n_entry_mask;
    entry_front <= n_entry_front;
    current <= n_current;
    previous <= n_previous;
    previous_valid <= n_previous_valid;
    new_slot <= n_new_slot;
    // The PC comparison is made on the macro output and kept with the entry,
    // so the compare step starts from flops.
    if (state == CAPTURE) begin
      entry_data <= ram_read_data[engine_warp[3:2]][41:0];
      entry_before <= entry_pc < ram_read_data[engine_warp[3:2]][29:0];
      entry_same <= entry_pc == ram_read_data[engine_warp[3:2]][29:0];
    end
  end

  // List macros
  for (genvar m = 0; m < 4; m++) begin : g_ram
    wiu_list_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (ram_read && engine_warp[3:2] == 2'(m)),
      .read_addr    ({engine_warp[1:0], current}),
      .read_data    (ram_read_data[m]),
      .write_enable (ram_write && engine_warp[3:2] == 2'(m)),
      .write_addr   ({engine_warp[1:0], ram_write_slot}),
      .write_data   ({4'b0000, ram_write_data}),
      .write_mask   ({4'b0000, ram_write_mask})
    );
  end

endmodule

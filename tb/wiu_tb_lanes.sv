`timescale 1ns/1ps

// Lane model of the four quadrants: checks every dispatch and returns writebacks and branch resolutions
module wiu_tb_lanes
  import wiu_tb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  longint         cycle,
  input  logic [7:0]     dsp_valid,
  input  logic [511:0]   dsp_op,
  input  logic [6143:0]  dsp_operand,
  output logic [7:0]     wb_valid,
  output logic [79:0]    wb_reg,
  output logic [63:0]    wb_mask,
  output logic [2047:0]  wb_data,
  output logic [3:0]     br_valid,
  output logic [15:0]    br_warp,
  output logic [31:0]    br_taken,
  output logic [119:0]   br_target
);

  localparam int WRITE_LIMIT = 32;

  typedef struct {
    longint       due;
    logic [9:0]   register;
    logic [7:0]   mask;
    logic [255:0] data;
    logic [2:0]   bank;
  } writeback_t;

  typedef struct {
    longint      due;
    logic [3:0]  warp;
    logic [7:0]  taken;
    logic [29:0] target;
  } resolution_t;

  typedef struct {
    int warp;
    int generation;
  } release_t;

  writeback_t  writebacks [4][$];
  resolution_t resolutions [4][$];

  // Test controls
  bit          hold_writebacks = 0;
  int          hold_target = 31;
  int          hold_idle_cycles = 24;
  bit          hold_resolutions = 0;

  // Measurements
  int          outstanding_writes [4];
  int          max_outstanding [4];
  int          same_bank_run [4];
  int          longest_same_bank_run [4];
  bit          releasing [4];
  longint      quadrant_last_dispatch [4];
  longint      exit_pair_cycle [4];
  int          release_offset;
  int          barrier_pairs;
  int          exit_pairs;
  int          resolutions_near_exit_pairs;
  int          exits_everywhere;
  longint      last_resolution_cycle [4];
  longint      issue_count [4];

  // Lane traffic that a test places directly
  logic [7:0]   inject_wb_valid = '0;
  logic [9:0]   inject_wb_reg [8];
  logic [7:0]   inject_wb_mask [8];
  logic [255:0] inject_wb_data [8];
  logic [3:0]   inject_br_valid = '0;
  logic [3:0]   inject_br_warp [4];
  logic [7:0]   inject_br_taken [4];
  logic [29:0]  inject_br_target [4];

  initial begin
    wb_valid = '0;
    wb_reg = '0;
    wb_mask = '0;
    wb_data = '0;
    br_valid = '0;
    br_warp = '0;
    br_taken = '0;
    br_target = '0;
    clear();
    clear_measurements();
  end

  function automatic void clear();
    for (int q = 0; q < 4; q++) begin
      writebacks[q].delete();
      resolutions[q].delete();
      outstanding_writes[q] = 0;
      same_bank_run[q] = 0;
      releasing[q] = 0;
      quadrant_last_dispatch[q] = 0;
      exit_pair_cycle[q] = -1000;
      last_resolution_cycle[q] = -1000;
    end
  endfunction

  function automatic void clear_measurements();
    for (int q = 0; q < 4; q++) begin
      max_outstanding[q] = 0;
      longest_same_bank_run[q] = 0;
      issue_count[q] = 0;
    end
    release_offset = 0;
    barrier_pairs = 0;
    exit_pairs = 0;
    resolutions_near_exit_pairs = 0;
    exits_everywhere = 0;
  endfunction

  function automatic bit idle();
    for (int q = 0; q < 4; q++) begin
      if (writebacks[q].size() != 0 || resolutions[q].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic string operand_text(logic [767:0] operands);
    string text;
    text = "";
    for (int s = 0; s < 3; s++) begin
      text = {text, $sformatf("\n    source %0d:", s)};
      for (int l = 0; l < 8; l++) text = {text, $sformatf(" %h", operands[256*s+32*l +: 32])};
    end
    return text;
  endfunction

  function automatic void inject_writeback(int port, logic [9:0] register, logic [7:0] mask, logic [255:0] data);
    inject_wb_valid[port] = 1'b1;
    inject_wb_reg[port] = register;
    inject_wb_mask[port] = mask;
    inject_wb_data[port] = data;
  endfunction

  function automatic void inject_resolution(int q, logic [3:0] warp, logic [7:0] taken, logic [29:0] target);
    inject_br_valid[q] = 1'b1;
    inject_br_warp[q] = warp;
    inject_br_taken[q] = taken;
    inject_br_target[q] = target;
  endfunction

  // A held result that a test returns itself, on a port and in a cycle of its choice
  function automatic void return_held(int port, logic [9:0] register);
    int q;
    q = port / 2;
    for (int k = 0; k < writebacks[q].size(); k++) begin
      if (writebacks[q][k].register == register) begin
        inject_writeback(port, register, writebacks[q][k].mask, writebacks[q][k].data);
        writebacks[q].delete(k);
        outstanding_writes[q]--;
        return;
      end
    end
    bench_fail($sformatf("cycle %0d: quadrant %0d holds no result for register %h", cycle, q, register));
  endfunction

  // Dispatch check against the warp's expected sequence
  function automatic void check_dispatch(int q, int p, ref release_t released [$]);
    logic [63:0]  op;
    logic [767:0] operands;
    logic [3:0]   local_warp;
    logic [31:0]  chk;
    int           warp;
    int           index;

    op = dsp_op[128*q + 64*p +: 64];
    operands = dsp_operand[1536*q + 768*p +: 768];
    local_warp = op[57:54];
    warp = 16 * q + int'(local_warp);
    index = dispatched[warp];

    if (!launch_requested[warp])
      bench_fail($sformatf("cycle %0d: quadrant %0d port %0d dispatched %h for warp %0d, which was never launched", cycle, q, p, op, warp));
    if (index >= expect_op[warp].size())
      bench_fail($sformatf("cycle %0d: quadrant %0d port %0d dispatched %h for warp %0d beyond its %0d expected operations",
                           cycle, q, p, op, warp, expect_op[warp].size()));
    if (op !== expect_op[warp][index])
      bench_fail($sformatf("cycle %0d: quadrant %0d port %0d warp %0d operation %0d is %h, expected %h",
                           cycle, q, p, warp, index, op, expect_op[warp][index]));
    chk = operand_check(operands, expect_def[warp][index]);
    if (chk !== expect_chk[warp][index])
      bench_fail($sformatf("cycle %0d: quadrant %0d port %0d warp %0d operation %0d (%h) has operand check %h, expected %h with defined lanes %h%s",
                           cycle, q, p, warp, index, op, chk, expect_chk[warp][index], expect_def[warp][index], operand_text(operands)));

    if (trace) $display("cycle %0d: quadrant %0d port %0d warp %0d operation %0d %h", cycle, q, p, warp, index, op);
    dispatched[warp]++;
    dispatch_cycle[warp].push_back(cycle);
    if (send_cycle[warp].size() > index) latency[warp].push_back(int'(cycle - send_cycle[warp][index] - 1));
    last_dispatch_cycle = cycle;
    quadrant_last_dispatch[q] = cycle;
    issue_count[q]++;

    // Barrier bookkeeping
    if (after_barrier[warp]) released.push_back('{warp, barriers_done[warp]});
    after_barrier[warp] = (op[35:34] == KIND_BARRIER);
    if (op[35:34] == KIND_BARRIER) barriers_done[warp]++;
    if (op[35:34] == KIND_EXIT && index == expect_count[warp] - 1 && expect_final[warp] == FINAL_EXIT) retired[warp] = 1;
    if (op[35:34] == KIND_EXIT && index < expect_count[warp] - 1) redirect_owed[warp] = cycle;

    // Lane results
    if (op[39]) begin
      writeback_t entry;
      entry.due = cycle + longint'(lane_latency) - 1;
      entry.register = {local_warp, op[63:58]};
      entry.mask = op[53:46];
      entry.bank = bank_of(local_warp, op[63:58]);
      for (int l = 0; l < 8; l++) begin
        entry.data[32*l +: 32] = entry.mask[l] ? lane_result(warp, index, l) : ~lane_result(warp, index, l);
      end
      writebacks[q].push_back(entry);
      outstanding_writes[q]++;
      if (outstanding_writes[q] > max_outstanding[q]) max_outstanding[q] = outstanding_writes[q];
      if (outstanding_writes[q] > WRITE_LIMIT)
        bench_fail($sformatf("cycle %0d: quadrant %0d has %0d register writes dispatched and not returned", cycle, q, outstanding_writes[q]));
    end
    if (op[35:34] == KIND_BRANCH) begin
      resolution_t entry;
      entry.due = cycle + longint'(lane_latency) - 1;
      entry.warp = local_warp;
      entry.taken = op[53:46] & op[7:0];
      entry.target = {4'd0, op[33:8]};
      resolutions[q].push_back(entry);
    end
  endfunction

  // A warp that leaves its n-th barrier needs every partner arrived there or exited
  function automatic void check_release(int warp, int generation);
    int group;
    int ready;
    group = warp_group[warp];
    ready = 0;
    for (int v = 0; v < WARPS; v++) begin
      if (warp_group[v] == group && (barriers_done[v] >= generation || retired[v])) ready++;
    end
    if (ready < group_count[group])
      bench_fail($sformatf("cycle %0d: warp %0d left barrier %0d of workgroup %0d with %0d of %0d warps arrived or exited",
                           cycle, warp, generation, group, ready, group_count[group]));
  endfunction

  // Writebacks with a free choice of order: pair two results of one bank where possible
  function automatic int pick_partner(int q);
    for (int k = 1; k < writebacks[q].size(); k++) begin
      if (writebacks[q][k].bank == writebacks[q][0].bank) return k;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic [7:0]    valid;
    logic [79:0]   register_field;
    logic [63:0]   mask_field;
    logic [2047:0] data_field;
    logic [3:0]    branch_valid;
    logic [15:0]   branch_warp;
    logic [31:0]   branch_taken;
    logic [119:0]  branch_target;

    valid = '0;
    register_field = '0;
    mask_field = '0;
    data_field = '0;
    branch_valid = '0;
    branch_warp = '0;
    branch_taken = '0;
    branch_target = '0;

    if (!rst_n) begin
      clear();
    end else begin
      release_t released [$];
      int exit_quadrants;
      released.delete();

      // Dispatches
      exit_quadrants = 0;
      for (int q = 0; q < 4; q++) begin
        int exits;
        int barriers;
        exits = 0;
        barriers = 0;
        for (int p = 0; p < 2; p++) begin
          if (dsp_valid[2*q+p]) begin
            check_dispatch(q, p, released);
            if (dsp_op[128*q + 64*p + 34 +: 2] == KIND_EXIT) exits++;
            if (dsp_op[128*q + 64*p + 34 +: 2] == KIND_BARRIER) barriers++;
          end
        end
        if (exits != 0) exit_quadrants++;
        if (barriers == 2) barrier_pairs++;
        if (exits == 2) begin
          exit_pairs++;
          exit_pair_cycle[q] = cycle;
          if (cycle - last_resolution_cycle[q] <= 3) resolutions_near_exit_pairs++;
        end
      end
      if (exit_quadrants == 4) exits_everywhere++;
      foreach (released[i]) check_release(released[i].warp, released[i].generation);

      // Writebacks, at most two per quadrant
      for (int q = 0; q < 4; q++) begin
        writeback_t chosen [$];
        bit free_ports;
        chosen.delete();
        // Injected traffic takes both ports of its quadrant for the cycle
        free_ports = (inject_wb_valid[2*q +: 2] == 2'b00);
        if (free_ports && hold_writebacks) begin
          if (!releasing[q] && writebacks[q].size() != 0 &&
              (outstanding_writes[q] >= hold_target || cycle - quadrant_last_dispatch[q] > longint'(hold_idle_cycles))) releasing[q] = 1;
          if (releasing[q]) begin
            if (writebacks[q].size() == 0) begin
              releasing[q] = 0;
            end else begin
              int partner;
              partner = pick_partner(q);
              chosen.push_back(writebacks[q][0]);
              if (partner > 0) begin
                chosen.push_back(writebacks[q][partner]);
                writebacks[q].delete(partner);
              end
              writebacks[q].delete(0);
            end
          end
        end else if (free_ports) begin
          while (chosen.size() < 2 && writebacks[q].size() != 0 && writebacks[q][0].due <= cycle) begin
            chosen.push_back(writebacks[q].pop_front());
          end
        end
        foreach (chosen[k]) begin
          int port;
          port = 2 * q + k;
          valid[port] = 1'b1;
          register_field[10*port +: 10] = chosen[k].register;
          mask_field[8*port +: 8] = chosen[k].mask;
          data_field[256*port +: 256] = chosen[k].data;
          outstanding_writes[q]--;
        end
        if (chosen.size() == 2 && chosen[0].bank == chosen[1].bank) begin
          same_bank_run[q]++;
          if (same_bank_run[q] > longest_same_bank_run[q]) longest_same_bank_run[q] = same_bank_run[q];
        end else begin
          same_bank_run[q] = 0;
        end
      end

      // Branch resolutions, at most one per quadrant
      for (int q = 0; q < 4; q++) begin
        if (!inject_br_valid[q] && resolutions[q].size() != 0 && (hold_resolutions || resolutions[q][0].due <= cycle)) begin
          bit send;
          send = 1;
          // Held back until two exits leave this quadrant together, then sent at a rotating offset
          if (hold_resolutions) begin
            send = (cycle == exit_pair_cycle[q] + longint'(release_offset)) || cycle - resolutions[q][0].due > 64;
            if (cycle == exit_pair_cycle[q] + longint'(release_offset)) release_offset = (release_offset + 1) % 4;
          end
          if (send) begin
            resolution_t entry;
            entry = resolutions[q].pop_front();
            branch_valid[q] = 1'b1;
            branch_warp[4*q +: 4] = entry.warp;
            branch_taken[8*q +: 8] = entry.taken;
            branch_target[30*q +: 30] = entry.target;
            last_resolution_cycle[q] = cycle;
            if (cycle - exit_pair_cycle[q] <= 3) resolutions_near_exit_pairs++;
          end
        end
      end
    end

    // Injected traffic also reaches the pins during a reset
    for (int port = 0; port < 8; port++) begin
      if (inject_wb_valid[port]) begin
        valid[port] = 1'b1;
        register_field[10*port +: 10] = inject_wb_reg[port];
        mask_field[8*port +: 8] = inject_wb_mask[port];
        data_field[256*port +: 256] = inject_wb_data[port];
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (inject_br_valid[q]) begin
        branch_valid[q] = 1'b1;
        branch_warp[4*q +: 4] = inject_br_warp[q];
        branch_taken[8*q +: 8] = inject_br_taken[q];
        branch_target[30*q +: 30] = inject_br_target[q];
      end
    end
    inject_wb_valid = '0;
    inject_br_valid = '0;

    wb_valid <= valid;
    wb_reg <= register_field;
    wb_mask <= mask_field;
    wb_data <= data_field;
    br_valid <= branch_valid;
    br_warp <= branch_warp;
    br_taken <= branch_taken;
    br_target <= branch_target;
  end

endmodule

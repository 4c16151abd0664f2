`timescale 1ns/1ps

// Testbench data shared by the front-end, lane and configuration models
package wiu_tb_pkg;

  localparam int WARPS = 64;

  localparam int FINAL_NONE = 0;
  localparam int FINAL_EXIT = 1;
  localparam int FINAL_WAIT = 2;

  localparam logic [1:0] KIND_PLAIN   = 2'd0;
  localparam logic [1:0] KIND_BRANCH  = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd2;
  localparam logic [1:0] KIND_EXIT    = 2'd3;

  // Configuration register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_STATUS2    = 8'h02;
  localparam logic [7:0] ADDR_LAUNCH     = 8'h03;
  localparam logic [7:0] ADDR_WG_COUNT   = 8'h10;
  localparam logic [7:0] ADDR_WG_STATE   = 8'h20;
  localparam logic [7:0] ADDR_WARP_PC    = 8'h40;
  localparam logic [7:0] ADDR_WARP_STATE = 8'h80;
  localparam logic [31:0] ID_VALUE       = 32'h57495501;

  typedef struct {
    int          warp;
    logic [7:0]  mask;
    int          group;
    logic [29:0] pc;
  } launch_t;

  // Loaded case
  string       case_name;
  string       case_directory = "tests/cases";
  logic [63:0] program_image [logic [29:0]];
  launch_t     launches [$];
  int          group_count [16];
  bit          group_used [16];
  int          lane_latency;

  // Expected dispatches, per global warp in program order
  logic [63:0] expect_op [WARPS][$];
  logic [31:0] expect_chk [WARPS][$];
  logic [23:0] expect_def [WARPS][$];
  int          expect_count [WARPS];
  int          expect_final [WARPS];
  int          warp_group [WARPS];

  // Run state
  bit          launch_requested [WARPS];
  int          dispatched [WARPS];
  longint      send_cycle [WARPS][$];
  longint      dispatch_cycle [WARPS][$];
  int          latency [WARPS][$];
  int          barriers_done [WARPS];
  bit          after_barrier [WARPS];
  bit          retired [WARPS];
  longint      redirect_owed [WARPS];
  longint      last_dispatch_cycle;
  bit          traffic_on;
  bit          trace;

  function automatic logic [31:0] rotl5(logic [31:0] x);
    return {x[26:0], x[31:27]};
  endfunction

  // Decoded operation fields
  function automatic logic [63:0] make_op(logic [1:0] kind, bit writes, logic [5:0] dest,
                                          logic [33:0] payload, logic [2:0] source_valid = 3'b000,
                                          logic [5:0] source0 = 6'd0, logic [5:0] source1 = 6'd0,
                                          logic [5:0] source2 = 6'd0);
    return {dest, source0, source1, source2, writes, source_valid[2], source_valid[1],
            source_valid[0], kind, payload};
  endfunction

  function automatic logic [63:0] dispatched_word(logic [63:0] word, logic [3:0] local_warp,
                                                  logic [7:0] mask);
    return {word[63:58], local_warp, mask, word[45:0]};
  endfunction

  function automatic logic [5:0] source_register(logic [63:0] word, int s);
    return word[57-6*s -: 6];
  endfunction

  // Bank of a register in its partition
  function automatic logic [2:0] bank_of(logic [3:0] local_warp, logic [5:0] register);
    return 3'(register[2:0] + local_warp[2:0]);
  endfunction

  // Built-in programs
  function automatic void add_launch(int warp, logic [7:0] mask, int group, logic [29:0] pc);
    launch_t entry;
    entry.warp = warp;
    entry.mask = mask;
    entry.group = group;
    entry.pc = pc;
    launches.push_back(entry);
    warp_group[warp] = group;
  endfunction

  function automatic void set_group(int group, int count);
    group_count[group] = count;
    group_used[group] = 1;
  endfunction

  // Static methods are compiled once, where package functions would be copied into every caller
  class routines;

    static function automatic void fail(string reason);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    endfunction

    // Lane result of the n-th dispatch of warp w
    static function automatic logic [31:0] lane_result(int warp, int index, int lane);
      logic [31:0] x;
      x = (32'(warp) << 24) ^ (32'(index) << 8) ^ 32'(lane);
      x = x * 32'h9E3779B1;
      x = x ^ (x >> 15);
      x = x * 32'h85EBCA77;
      x = x ^ (x >> 13);
      return x;
    endfunction

    // Operand check over the 24 source lanes of one dispatch port
    static function automatic logic [31:0] operand_check(logic [767:0] operands, logic [23:0] defined);
      logic [31:0] chk;
      chk = 32'h0;
      for (int s = 0; s < 3; s++) begin
        for (int l = 0; l < 8; l++) begin
          chk = rotl5(chk) ^ (defined[8*s+l] ? operands[256*s+32*l +: 32] : 32'h0);
        end
      end
      return chk;
    endfunction

    static function automatic void clear_case();
      case_name = "";
      program_image.delete();
      launches.delete();
      lane_latency = 8;
      for (int g = 0; g < 16; g++) begin
        group_count[g] = 0;
        group_used[g] = 0;
      end
      for (int w = 0; w < WARPS; w++) begin
        expect_op[w].delete();
        expect_chk[w].delete();
        expect_def[w].delete();
        expect_count[w] = 0;
        expect_final[w] = FINAL_NONE;
        warp_group[w] = -1;
      end
    // Run counters follow the core reset, because the front end and lanes share it
      clear_run();
    endfunction

    static function automatic void clear_run();
      for (int w = 0; w < WARPS; w++) begin
        launch_requested[w] = 0;
        dispatched[w] = 0;
        send_cycle[w].delete();
        dispatch_cycle[w].delete();
        latency[w].delete();
        barriers_done[w] = 0;
        after_barrier[w] = 0;
        retired[w] = 0;
      end
    endfunction

    static function automatic string read_line(int fd);
      string line;
      if ($fgets(line, fd) == 0) return "";
      return line;
    endfunction

    static function automatic bit blank_line(string line);
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") return 0;
      end
      return 1;
    endfunction

    // Case file: program image, workgroups, launches and lane latency
    static function automatic void load_program(string name);
      string path;
      int fd;
      int line_number;
      bit ended;
      path = {case_directory, "/", name, ".case"};
      fd = $fopen(path, "r");
      if (fd == 0) bench_fail($sformatf("cannot open %s", path));
      line_number = 0;
      ended = 0;
      while (!$feof(fd) && !ended) begin
        string line;
        string kind;
        int fields;
        line = read_line(fd);
        line_number++;
        if (blank_line(line) || line[0] == "#") continue;
        void'($sscanf(line, "%s", kind));
        case (kind)
          "wg": begin
            int group;
            int count;
            fields = $sscanf(line, "%s %h %h", kind, group, count);
            if (fields != 3 || group < 0 || group > 15) bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            group_count[group] = count;
            group_used[group] = 1;
          end
          "launch": begin
            launch_t entry;
            int warp;
            int mask;
            int group;
            logic [31:0] pc;
            fields = $sscanf(line, "%s %h %h %h %h", kind, warp, mask, group, pc);
            if (fields != 5 || warp < 0 || warp >= WARPS || group < 0 || group > 15 || pc[1:0] != 2'b00)
              bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            entry.warp = warp;
            entry.mask = 8'(mask);
            entry.group = group;
            entry.pc = pc[29:0];
            launches.push_back(entry);
            warp_group[warp] = group;
          end
          "op": begin
            logic [31:0] pc;
            logic [63:0] word;
            fields = $sscanf(line, "%s %h %h", kind, pc, word);
            if (fields != 3) bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            program_image[pc[29:0]] = word;
          end
          "lat": begin
            int value;
            fields = $sscanf(line, "%s %d", kind, value);
            if (fields != 2 || value < 1) bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            lane_latency = value;
          end
          "end": ended = 1;
          default: bench_fail($sformatf("%s:%0d: unknown record '%s'", path, line_number, line));
        endcase
      end
      $fclose(fd);
      if (!ended) bench_fail($sformatf("%s: no end record", path));
      if (launches.size() == 0) bench_fail($sformatf("%s: no launch", path));
    endfunction

    // Expected file: dispatches per warp, counts and final states
    static function automatic void load_expect(string name);
      string path;
      int fd;
      int line_number;
      bit counted [WARPS];
      path = {case_directory, "/", name, ".expect"};
      fd = $fopen(path, "r");
      if (fd == 0) bench_fail($sformatf("cannot open %s", path));
      line_number = 0;
      for (int w = 0; w < WARPS; w++) counted[w] = 0;
      while (!$feof(fd)) begin
        string line;
        string kind;
        int fields;
        int warp;
        line = read_line(fd);
        line_number++;
        if (blank_line(line) || line[0] == "#") continue;
        void'($sscanf(line, "%s", kind));
        case (kind)
          "d": begin
            int index;
            logic [63:0] word;
            logic [31:0] chk;
            logic [31:0] defined;
            fields = $sscanf(line, "%s %h %h %h %h %h", kind, warp, index, word, chk, defined);
            if (fields != 6 || warp < 0 || warp >= WARPS || index != expect_op[warp].size())
              bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            expect_op[warp].push_back(word);
            expect_chk[warp].push_back(chk);
            expect_def[warp].push_back(defined[23:0]);
          end
          "n": begin
            int count;
            fields = $sscanf(line, "%s %h %h", kind, warp, count);
            if (fields != 3 || warp < 0 || warp >= WARPS || count != expect_op[warp].size())
              bench_fail($sformatf("%s:%0d: count does not match the dispatch lines: '%s'", path, line_number, line));
            expect_count[warp] = count;
            counted[warp] = 1;
          end
          "e": begin
            string final_kind;
            fields = $sscanf(line, "%s %h %s", kind, warp, final_kind);
            if (fields != 3 || warp < 0 || warp >= WARPS || (final_kind != "exit" && final_kind != "wait"))
              bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, line));
            expect_final[warp] = (final_kind == "exit") ? FINAL_EXIT : FINAL_WAIT;
          end
          default: bench_fail($sformatf("%s:%0d: unknown record '%s'", path, line_number, line));
        endcase
      end
      $fclose(fd);
      for (int w = 0; w < WARPS; w++) begin
        if (expect_op[w].size() != 0 && !counted[w]) bench_fail($sformatf("%s: warp %0d has no count line", path, w));
      end
    endfunction

    static function automatic void load_case(string name);
      clear_case();
      load_program(name);
      load_expect(name);
      case_name = name;
    endfunction

    // Built-in programs have uniform branches only, so a warp's sequence follows from the image
    static function automatic void derive_expect(int warp, logic [7:0] mask, logic [29:0] start_pc);
      logic [31:0] value [64][8];
      bit          defined [64][8];
      logic [29:0] pc;
      int          index;
      bit          done;
      for (int r = 0; r < 64; r++) begin
        for (int l = 0; l < 8; l++) begin
          value[r][l] = 32'h0;
          defined[r][l] = 0;
        end
      end
      pc = start_pc;
      index = 0;
      done = 0;
      while (!done) begin
        logic [63:0]  word;
        logic [767:0] operands;
        logic [23:0]  lanes_defined;
        if (!program_image.exists(pc)) bench_fail($sformatf("built-in program of warp %0d runs off the image at %h", warp, pc));
        word = program_image[pc];
        operands = '0;
        lanes_defined = '1;
        for (int s = 0; s < 3; s++) begin
          if (word[36+s]) begin
            for (int l = 0; l < 8; l++) begin
              operands[256*s+32*l +: 32] = value[source_register(word, s)][l];
              lanes_defined[8*s+l] = defined[source_register(word, s)][l];
            end
          end
        end
        expect_op[warp].push_back(dispatched_word(word, 4'(warp), mask));
        expect_chk[warp].push_back(operand_check(operands, lanes_defined));
        expect_def[warp].push_back(lanes_defined);
        if (word[39]) begin
          for (int l = 0; l < 8; l++) begin
            if (mask[l]) begin
              value[word[63:58]][l] = lane_result(warp, index, l);
              defined[word[63:58]][l] = 1;
            end
          end
        end
        index++;
        case (word[35:34])
          KIND_BRANCH: begin
            logic [7:0] taken;
            taken = mask & word[7:0];
            if (taken == mask) pc = {4'd0, word[33:8]};
            else if (taken == 8'd0) pc = pc + 30'd1;
            else bench_fail("built-in program has a divergent branch");
          end
          KIND_EXIT: done = 1;
          default: pc = pc + 30'd1;
        endcase
      end
      expect_count[warp] = index;
      expect_final[warp] = FINAL_EXIT;
    endfunction

    static function automatic void derive_all_expect();
      foreach (launches[i]) derive_expect(launches[i].warp, launches[i].mask, launches[i].pc);
    endfunction

    // Dispatches the bench still waits for
    static function automatic int outstanding_dispatches();
      int total;
      total = 0;
      for (int w = 0; w < WARPS; w++) begin
        if (launch_requested[w] && dispatched[w] < expect_count[w]) total += expect_count[w] - dispatched[w];
      end
      return total;
    endfunction
  endclass

  // Short wrappers for the callers
  function automatic void bench_fail(string reason);
    routines::fail(reason);
  endfunction

  function automatic logic [31:0] lane_result(int warp, int index, int lane);
    return routines::lane_result(warp, index, lane);
  endfunction

  function automatic logic [31:0] operand_check(logic [767:0] operands, logic [23:0] defined);
    return routines::operand_check(operands, defined);
  endfunction

  function automatic void clear_case();
    routines::clear_case();
  endfunction

  function automatic void clear_run();
    routines::clear_run();
  endfunction

  function automatic void load_case(string name);
    routines::load_case(name);
  endfunction

  function automatic void derive_expect(int warp, logic [7:0] mask, logic [29:0] start_pc);
    routines::derive_expect(warp, mask, start_pc);
  endfunction

  function automatic void derive_all_expect();
    routines::derive_all_expect();
  endfunction

  function automatic int outstanding_dispatches();
    return routines::outstanding_dispatches();
  endfunction

endpackage

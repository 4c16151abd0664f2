// Scan shift of a stitched netlist: length, parity and pattern of every chain
`timescale 1ns/1ps

module scan_shift_tb;

  // Room for the widest scan bus; the DUT wrapper ties off the bits it lacks.
  localparam int WIDTH = 128;
  localparam int FILL = 32;
  localparam int PATTERN = 64;
  localparam int TAIL = 16;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int  chains;
  int  limit;
  int  cycles;
  real period_ns;

  // Each chain carries a pattern of its own, so that two crossed chains of
  // equal length are caught.
  logic [PATTERN-1:0] pattern [WIDTH];

  function automatic logic [PATTERN-1:0] chain_pattern(int chain);
    logic [31:0] state;
    logic [PATTERN-1:0] bits;
    state = 32'h1234_5677 ^ (32'(chain + 1) * 32'h9E37_79B9);
    for (int i = 0; i < PATTERN; i++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[i] = state[0];
    end
    return bits;
  endfunction

  // Bit shifted into a chain in cycle t: FILL zeros, a one as marker, the pattern, then zeros
  function automatic logic stream(int chain, int t);
    if (t == FILL) begin
      return 1'b1;
    end
    if (t > FILL && t <= FILL + PATTERN) begin
      return pattern[chain][t - FILL - 1];
    end
    return 1'b0;
  endfunction

  // Per-chain tracking
  int   run [WIDTH];
  logic last [WIDTH];
  bit   found [WIDTH];
  int   length [WIDTH];
  logic parity [WIDTH];
  int   mismatches [WIDTH];
  int   first_mismatch [WIDTH];
  bit   done [WIDTH];
  int   unknown_at [WIDTH];

  initial begin
    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "scan: +chains= is missing");
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "scan: +limit= is missing");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (chains < 1 || chains > WIDTH) begin
      $fatal(1, "scan: %0d chains, at most %0d", chains, WIDTH);
    end

    for (int j = 0; j < WIDTH; j++) begin
      pattern[j] = chain_pattern(j);
      run[j] = 0;
      last[j] = 1'bx;
      found[j] = 1'b0;
      length[j] = -1;
      parity[j] = 1'bx;
      mismatches[j] = 0;
      first_mismatch[j] = -1;
      done[j] = 1'b0;
      unknown_at[j] = -1;
    end

    cycles = 0;
    for (int t = 0; t < limit; t++) begin
      int remaining;

      // Drive and sample in the low phase
      for (int j = 0; j < chains; j++) begin
        scan_in[j] = stream(j, t);
      end
      #(period_ns / 4);

      remaining = 0;
      for (int j = 0; j < chains; j++) begin
        logic value;
        value = scan_out[j];
        if (done[j]) begin
          continue;
        end
        if (!found[j]) begin
          if ($isunknown(value)) begin
            run[j] = 0;
          end else if (run[j] >= FILL && value !== last[j]) begin
            found[j] = 1'b1;
            length[j] = t - FILL;
            parity[j] = last[j];
          end else begin
            run[j] = (value === last[j]) ? run[j] + 1 : 1;
          end
          last[j] = value;
        end
        if (found[j]) begin
          if (value !== (stream(j, t - length[j]) ^ parity[j])) begin
            if (mismatches[j] == 0) begin
              first_mismatch[j] = t - length[j];
            end
            if ($isunknown(value) && unknown_at[j] < 0) begin
              unknown_at[j] = t;
            end
            mismatches[j]++;
          end
          if (t - length[j] >= FILL + PATTERN + TAIL) begin
            done[j] = 1'b1;
          end
        end
        if (!done[j]) begin
          remaining++;
        end
      end
      cycles = t + 1;
      if (remaining == 0) begin
        break;
      end

      #(period_ns / 4);
      clk = 1'b1;
      #(period_ns / 2);
      clk = 1'b0;
    end

    // One line a chain, read by scripts/scan_shift.py
    $display("scan: shifted %0d cycles", cycles);
    for (int j = 0; j < chains; j++) begin
      if (!found[j]) begin
        $display("scan: chain %0d broken: %s within %0d cycles", j,
          $isunknown(last[j]) ? "output never known" : "no marker came out", limit);
      end else if (!done[j]) begin
        $display("scan: chain %0d broken: pattern cut off at cycle %0d", j, limit);
      end else if (mismatches[j] > 0) begin
        $display("scan: chain %0d broken: length %0d, %0d bits wrong, the first at bit %0d after the marker%s",
          j, length[j], mismatches[j], first_mismatch[j] - FILL, unknown_at[j] >= 0 ? ", some unknown" : "");
      end else begin
        $display("scan: chain %0d length %0d parity %0d", j, length[j], parity[j]);
      end
    end
    $display("scan: end");
    $finish;
  end

endmodule

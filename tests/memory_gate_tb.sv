// Memory wrappers with gated macro clocks: stored data, held read data and the clock gates
`timescale 1ns/1ps

// Watches one gated macro clock against the enable and test enable of its gate.
// Inputs change only away from the clock edges, so every edge of the gated clock
// must fall on an edge of clk, and one nanosecond after a rising edge the gated
// clock must be high exactly when the gate was open at that edge.
module memory_gate_monitor #(
  parameter string NAME = "",
  parameter real   HALF_PERIOD = 5.0
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  int  pulses = 0;
  logic open;

  always @(gated_clk) begin
    assert ($realtime == HALF_PERIOD * $floor($realtime / HALF_PERIOD))
      else $error("%s: gated clock changed to %b between clk edges at %0t", NAME, gated_clk, $realtime);
    assert (gated_clk !== 1'b1 || clk === 1'b1)
      else $error("%s: gated clock high while clk is low at %0t", NAME, $realtime);
  end

  always @(posedge gated_clk) begin
    assert (enable === 1'b1 || test_enable === 1'b1)
      else $error("%s: gated clock rose with enable %b and test enable %b at %0t",
        NAME, enable, test_enable, $realtime);
    pulses++;
  end

  always @(posedge clk) begin
    open = enable | test_enable;
    #1;
    assert (gated_clk === open)
      else $error("%s: gate %s at the edge, but the gated clock is %b at %0t",
        NAME, open ? "open" : "closed", gated_clk, $realtime);
  end

endmodule

// One two-port wrapper (register file, list or instruction buffer) and its sequence
module memory_gate_two_port #(
  parameter string KIND = "rf",
  parameter int    ADDR = 7,
  parameter int    WIDTH = 64
) (
  input  logic clk,
  output logic done,
  output int   checks
);

  logic             scan_en = 1'b0;
  logic             read_enable = 1'b0;
  logic [ADDR-1:0]  read_addr = '0;
  logic [WIDTH-1:0] read_data;
  logic             write_enable = 1'b0;
  logic [ADDR-1:0]  write_addr = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] write_mask = '1;
  logic             read_clk;
  logic             write_clk;

  if (KIND == "rf") begin : g_rf
    wiu_rf_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
    assign read_clk = u_ram.u_macro.rclk;
    assign write_clk = u_ram.u_macro.wclk;
  end else if (KIND == "list") begin : g_list
    wiu_list_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
    assign read_clk = u_ram.u_macro.rclk;
    assign write_clk = u_ram.u_macro.wclk;
  end else begin : g_ib
    wiu_ib_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );
    assign read_clk = u_ram.u_macro.rclk;
    assign write_clk = u_ram.u_macro.wclk;
  end

  memory_gate_monitor #(.NAME({KIND, " read clock"})) u_read_monitor (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  memory_gate_monitor #(.NAME({KIND, " write clock"})) u_write_monitor (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Reference contents of the rows that the sequence writes
  logic [WIDTH-1:0] expected [2**ADDR];

  function automatic logic [WIDTH-1:0] word(int row, int salt);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * 64'(row + 1) ^ 64'(salt) * 64'hC2B2_AE3D_27D4_EB4F;
    return WIDTH'(value);
  endfunction

  task automatic idle();
    read_enable = 1'b0;
    write_enable = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic write_row(int row, logic [WIDTH-1:0] value);
    @(negedge clk);
    idle();
    write_enable = 1'b1;
    write_addr = ADDR'(row);
    write_data = value;
    expected[row] = value;
    @(negedge clk);
    idle();
  endtask

  task automatic expect_data(logic [WIDTH-1:0] value, string what);
    assert (read_data === value)
      else $error("%s: %s returned %h, expected %h at %0t", KIND, what, read_data, value, $realtime);
    checks++;
  endtask

  task automatic read_row(int row);
    @(negedge clk);
    idle();
    read_enable = 1'b1;
    read_addr = ADDR'(row);
    @(negedge clk);
    idle();
    expect_data(expected[row], $sformatf("read of row %0d", row));
  endtask

  initial begin
    logic [WIDTH-1:0] held;

    done = 1'b0;
    checks = 0;

    // Write eight rows, then read them back
    for (int row = 0; row < 8; row++) begin
      write_row(row, word(row, 1));
    end
    for (int row = 0; row < 8; row++) begin
      read_row(row);
    end

    // Read data holds while the read clock is gated, even when the row
    // read last is written and the read address moves
    read_row(3);
    held = expected[3];
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      idle();
      read_addr = ADDR'(cycle + 4);
      if (cycle == 1) begin
        write_enable = 1'b1;
        write_addr = ADDR'(3);
        write_data = word(3, 2);
        expected[3] = write_data;
      end
      @(posedge clk);
      #2;
      expect_data(held, $sformatf("gated cycle %0d after a read", cycle));
    end
    read_row(3);

    // A write with write_enable low leaves the row, with the gate closed and
    // with the gate opened by scan_en
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      idle();
      scan_en = cycle >= 2;
      write_addr = ADDR'(5);
      write_data = ~expected[5];
    end
    read_row(5);

    // scan_en opens both gates, and the held read data stays while ren_in is low
    held = expected[5];
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      idle();
      scan_en = 1'b1;
      read_addr = ADDR'(6);
      @(posedge clk);
      #2;
      expect_data(held, "read data under scan_en with read_enable low");
    end
    assert (u_read_monitor.pulses > 0 && u_write_monitor.pulses > 0)
      else $error("%s: no gated clock pulse seen", KIND);

    // A read under scan_en is clocked as usual
    @(negedge clk);
    idle();
    scan_en = 1'b1;
    read_enable = 1'b1;
    read_addr = ADDR'(6);
    @(negedge clk);
    idle();
    expect_data(expected[6], "read under scan_en");

    // Enables that change while clk is high must not reach the macro clocks:
    // a pulse inside the high phase, and an enable that falls after the edge
    @(posedge clk);
    #2;
    read_enable = 1'b1;
    read_addr = ADDR'(7);
    write_enable = 1'b1;
    write_addr = ADDR'(2);
    write_data = ~expected[2];
    #1;
    idle();
    @(negedge clk);
    read_enable = 1'b1;
    read_addr = ADDR'(1);
    @(posedge clk);
    #2;
    idle();
    @(negedge clk);
    expect_data(expected[1], "read with an enable that fell while clk was high");
    read_row(2);

    repeat (2) @(negedge clk);
    done = 1'b1;
  end

endmodule

// The warp table, whose one clock is gated by the chip enable
module memory_gate_single_port (
  input  logic clk,
  output logic done,
  output int   checks
);

  logic        scan_en = 1'b0;
  logic        enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [5:0]  addr = '0;
  logic [27:0] write_data = '0;
  logic [27:0] read_data;

  wiu_warp_ram u_ram (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (enable),
    .write_enable (write_enable),
    .addr         (addr),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  memory_gate_monitor #(.NAME("warp table clock")) u_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (u_ram.u_macro.clk)
  );

  logic [27:0] expected [64];

  function automatic logic [27:0] word(int row, int salt);
    return 28'(32'h0B5A_D1E3 * 32'(row + 1) ^ 32'(salt) * 32'h2545_F491);
  endfunction

  task automatic idle();
    enable = 1'b0;
    write_enable = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic write_row(int row, logic [27:0] value);
    @(negedge clk);
    idle();
    enable = 1'b1;
    write_enable = 1'b1;
    addr = 6'(row);
    write_data = value;
    expected[row] = value;
    @(negedge clk);
    idle();
  endtask

  task automatic expect_data(logic [27:0] value, string what);
    assert (read_data === value)
      else $error("warp table: %s returned %h, expected %h at %0t", what, read_data, value, $realtime);
    checks++;
  endtask

  task automatic read_row(int row);
    @(negedge clk);
    idle();
    enable = 1'b1;
    addr = 6'(row);
    write_data = ~expected[row];
    @(negedge clk);
    idle();
    expect_data(expected[row], $sformatf("read of row %0d", row));
  endtask

  initial begin
    logic [27:0] held;

    done = 1'b0;
    checks = 0;

    // Write eight rows, then read them back. A read carries write_enable low
    // with other data, which must leave the row.
    for (int row = 0; row < 8; row++) begin
      write_row(row, word(row, 1));
    end
    for (int row = 0; row < 8; row++) begin
      read_row(row);
    end
    read_row(4);

    // Read data holds while the clock is gated, and a write without the chip
    // enable changes nothing, with the gate closed and opened by scan_en
    read_row(3);
    held = expected[3];
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      idle();
      scan_en = cycle >= 2;
      write_enable = 1'b1;
      addr = 6'(3);
      write_data = ~held;
      @(posedge clk);
      #2;
      expect_data(held, $sformatf("gated cycle %0d after a read", cycle));
    end
    assert (u_monitor.pulses > 0) else $error("warp table: no gated clock pulse seen");
    read_row(3);

    // A read under scan_en is clocked as usual
    @(negedge clk);
    idle();
    scan_en = 1'b1;
    enable = 1'b1;
    addr = 6'(6);
    @(negedge clk);
    idle();
    expect_data(expected[6], "read under scan_en");

    // A chip enable pulse inside the high phase must not reach the macro clock
    @(posedge clk);
    #2;
    enable = 1'b1;
    write_enable = 1'b1;
    addr = 6'(2);
    write_data = ~expected[2];
    #1;
    idle();
    read_row(2);

    repeat (2) @(negedge clk);
    done = 1'b1;
  end

endmodule

module memory_gate_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [3:0] done;
  int         checks [4];

  memory_gate_two_port #(.KIND("rf"), .ADDR(7), .WIDTH(64)) u_rf (
    .clk    (clk),
    .done   (done[0]),
    .checks (checks[0])
  );

  memory_gate_two_port #(.KIND("list"), .ADDR(5), .WIDTH(46)) u_list (
    .clk    (clk),
    .done   (done[1]),
    .checks (checks[1])
  );

  memory_gate_two_port #(.KIND("ib"), .ADDR(6), .WIDTH(64)) u_ib (
    .clk    (clk),
    .done   (done[2]),
    .checks (checks[2])
  );

  memory_gate_single_port u_table (
    .clk    (clk),
    .done   (done[3]),
    .checks (checks[3])
  );

  initial begin
    fork
      wait (done === 4'b1111);
      #20us;
    join_any
    assert (done === 4'b1111) else $fatal(1, "memory_gate_tb: sequences did not finish: %b", done);
    $display("memory_gate_tb: data checks rf %0d, list %0d, ib %0d, warp table %0d",
      checks[0], checks[1], checks[2], checks[3]);
    $display("memory_gate_tb: done");
    $finish;
  end

endmodule

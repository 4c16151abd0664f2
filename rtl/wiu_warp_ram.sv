// Warp table. Its one clock is gated by the chip enable, so the macro is clocked only in
// cycles in which it reads or writes; scan_en opens the gate for shift.
module wiu_warp_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic table_clk;

  wiu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (table_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

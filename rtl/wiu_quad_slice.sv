// One lane-pair slice of the register file, crossbar, collectors and writeback path.
// Slice k holds lanes 2k and 2k+1 of every 256-bit value, so it keeps macro k of
// every bank and a 64-bit part of each operand, dispatch and writeback register.
// The arrival and dispatch selects are decided late in the cycle before they are
// used, so the control band sends them one cycle ahead and we register them here.
module wiu_quad_slice #(
  parameter int COLLECTORS = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [1:0]                             wb_valid,
  input  logic [1:0][63:0]                       wb_data,
  input  logic [1:0][1:0]                        wb_mask,

  input  logic [7:0]                             read_enable,
  input  logic [7:0][6:0]                        read_row,
  input  logic [7:0]                             write_enable,
  input  logic [7:0][6:0]                        write_row,
  input  logic [7:0][2:0]                        write_source,
  input  logic [15:0]                            queue_load,
  input  logic [15:0]                            queue_select,
  input  logic [15:0]                            queue_head,

  input  logic [COLLECTORS-1:0][2:0][7:0]        crossbar_bank,
  input  logic [COLLECTORS-1:0][2:0]             operand_arrive_next,
  input  logic [1:0][2:0][COLLECTORS-1:0]        dispatch_select_next,
  input  logic [1:0]                             dispatch_load_next,

  output logic [1:0][2:0][63:0]                  dispatch_operand
);

  // Writeback input registers
  logic [1:0][65:0] wb_word;

  for (genvar p = 0; p < 2; p++) begin : g_wb
    logic        wb_clk;
    logic [65:0] word;

    wiu_clock_gate u_wb_gate (
      .clk         (clk),
      .enable      (wb_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
      word <= {wb_mask[p], wb_data[p]};
    end

    assign wb_word[p] = word;
  end

  // Writeback queue data
  logic [15:0][65:0] queue_word;
  logic [65:0]       queue_oldest;

  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic        queue_clk;
    logic [65:0] word;

    wiu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      word <= queue_select[e] ? wb_word[1] : wb_word[0];
    end

    assign queue_word[e] = word;
  end

  always_comb begin
    queue_oldest = '0;
    for (int e = 0; e < 16; e++) begin
      queue_oldest = queue_oldest | ({66{queue_head[e]}} & queue_word[e]);
    end
  end

  // Register file macros
  logic [7:0][63:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [65:0] write_word;
    logic [63:0] write_mask;

    assign write_word = ({66{write_source[b][0]}} & queue_oldest)
                      | ({66{write_source[b][1]}} & wb_word[0])
                      | ({66{write_source[b][2]}} & wb_word[1]);
    assign write_mask = {{32{write_word[65]}}, {32{write_word[64]}}};

    wiu_rf_ram u_ram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable[b]),
      .read_addr    (read_row[b]),
      .read_data    (bank_data[b]),
      .write_enable (write_enable[b]),
      .write_addr   (write_row[b]),
      .write_data   (write_word[63:0]),
      .write_mask   (write_mask)
    );
  end

  // Local copies of the arrival and dispatch selects
  logic [COLLECTORS-1:0][2:0]      operand_arrive;
  logic [1:0][2:0][COLLECTORS-1:0] dispatch_select;
  logic [1:0]                      dispatch_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_arrive <= '0;
      dispatch_select <= '0;
      dispatch_load <= '0;
    end else begin
      operand_arrive <= operand_arrive_next;
      dispatch_select <= dispatch_select_next;
      dispatch_load <= dispatch_load_next;
    end
  end

  // Crossbar and operand registers
  logic [COLLECTORS-1:0][2:0][63:0] crossbar;
  logic [COLLECTORS-1:0][2:0][63:0] operand_held;

  for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
    for (genvar s = 0; s < 3; s++) begin : g_operand
      logic        operand_clk;
      logic [63:0] operand;

      always_comb begin
        crossbar[c][s] = '0;
        for (int b = 0; b < 8; b++) begin
          crossbar[c][s] = crossbar[c][s] | ({64{crossbar_bank[c][s][b]}} & bank_data[b]);
        end
      end

      wiu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_arrive[c][s]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        operand <= crossbar[c][s];
      end

      assign operand_held[c][s] = operand;
    end
  end

  // Dispatch operand registers. An operand read in the last cycle comes
  // straight from the crossbar, the others from the collector's register, and
  // an invalid source has no select and dispatches as zeros.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic dispatch_clk;

    wiu_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (dispatch_load[p]),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk)
    );

    for (genvar s = 0; s < 3; s++) begin : g_operand
      logic [63:0] selected;
      logic [63:0] operand;

      always_comb begin
        selected = '0;
        for (int c = 0; c < COLLECTORS; c++) begin
          selected = selected
                   | ({64{dispatch_select[p][s][c] && operand_arrive[c][s]}} & crossbar[c][s])
                   | ({64{dispatch_select[p][s][c] && !operand_arrive[c][s]}} & operand_held[c][s]);
        end
      end

      always_ff @(posedge dispatch_clk) begin
        operand <= selected;
      end

      assign dispatch_operand[p][s] = operand;
    end
  end

endmodule

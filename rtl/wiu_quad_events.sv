// Redirect, barrier and exit events, one of each kind a cycle in round-robin order
module wiu_quad_events (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       set_redirect,
  input  logic [15:0]       set_barrier,
  input  logic [15:0]       set_exit,
  input  logic [15:0][29:0] head_pc,
  output logic [15:0]       pending,

  output logic              wc_redirect,
  output logic [3:0]        wc_redirect_warp,
  output logic [29:0]       wc_redirect_pc,
  output logic              wc_barrier,
  output logic [3:0]        wc_barrier_warp,
  output logic              wc_exit,
  output logic [3:0]        wc_exit_warp
);

  logic [2:0][15:0] event_pending;
  logic [2:0][15:0] event_set;
  logic [2:0][15:0] grant;
  logic [2:0][3:0]  grant_index;

  assign event_set = {set_exit, set_barrier, set_redirect};
  assign pending = event_pending[0] | event_pending[1] | event_pending[2];

  for (genvar k = 0; k < 3; k++) begin : g_kind
    wiu_quad_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (event_pending[k]),
      .advance     (1'b1),
      .grant       (grant[k]),
      .grant_index (grant_index[k])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_pending[k] <= '0;
      end else begin
        event_pending[k] <= event_set[k] | (event_pending[k] & ~grant[k]);
      end
    end
  end

  // Event outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_redirect <= 1'b0;
      wc_redirect_warp <= '0;
      wc_redirect_pc <= '0;
      wc_barrier <= 1'b0;
      wc_barrier_warp <= '0;
      wc_exit <= 1'b0;
      wc_exit_warp <= '0;
    end else begin
      wc_redirect <= |event_pending[0];
      wc_barrier <= |event_pending[1];
      wc_exit <= |event_pending[2];
      // Hold the last warp and PC, so that the heads of unused warps never reach the pins.
      if (|event_pending[0]) begin
        wc_redirect_warp <= grant_index[0];
        wc_redirect_pc <= head_pc[grant_index[0]];
      end
      if (|event_pending[1]) begin
        wc_barrier_warp <= grant_index[1];
      end
      if (|event_pending[2]) begin
        wc_exit_warp <= grant_index[2];
      end
    end
  end

endmodule

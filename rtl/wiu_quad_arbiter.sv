// Round-robin choice of one of 16 requests
module wiu_quad_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic        advance,
  output logic [15:0] grant,
  output logic [3:0]  grant_index
);

  // The pointer is kept as a mask of the requests that go first, those at or
  // after the one that follows the last grant, so no adder sits in the loop.
  logic [15:0] first;
  logic [15:0] upper;
  logic [15:0] candidates;
  logic [15:0] below;
  logic [15:0] after_grant;

  assign upper = request & first;
  assign candidates = |upper ? upper : request;

  function automatic logic [15:0] any_below(logic [15:0] bits);
    logic [15:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      seen[i] = seen[i - 1] | bits[i - 1];
    end
    return seen;
  endfunction

  assign below = any_below(candidates);
  assign grant = candidates & ~below;
  assign after_grant = any_below(grant);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '1;
    end else if (advance && |request) begin
      first <= after_grant;
    end
  end

endmodule

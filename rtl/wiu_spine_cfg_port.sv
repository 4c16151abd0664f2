// Four-phase configuration request and acknowledge between cfg_clk and clk.
// The cfg_clk side holds the write flag, address and data of a request in
// registers while the request crosses, and the core copies them when the
// synchronized request rises. The core starts the access once the request has
// stayed high for three more cycles, raises its acknowledge when the access is
// done and holds its read data until the request falls, and the cfg_clk side
// copies the read data when the synchronized acknowledge arrives.
module wiu_spine_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Configuration side
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [1:0]  guard;
  logic        core_ack;
  logic        ack_sync;
  logic        port_idle;
  logic        take;

  wiu_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // After the request falls, the core can still raise a short acknowledge for
  // it for up to four clk cycles. The guard keeps the port from taking the next
  // request until any such pulse has passed the synchronizer.
  assign port_idle = !request && !cfg_ack && guard == 2'd0;
  assign take = port_idle && cfg_req && !ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      guard <= '0;
    end else begin
      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end
      if (take) begin
        request <= 1'b1;
      end
      if (request && !cfg_req) begin
        request <= 1'b0;
        guard <= 2'd2;
      end
      if (request && !cfg_ack && cfg_req && ack_sync) begin
        cfg_ack <= 1'b1;
      end
      // An acknowledge that falls while the request is still up comes from a
      // core reset. The request then stays up and the core makes the access again.
      if (cfg_ack && !ack_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Request registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (take) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (request && !cfg_ack && cfg_req && ack_sync) begin
      cfg_rdata <= access_rdata;
    end
  end

  // Core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  check_count;
  logic        req_sync;

  wiu_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (req_sync)
  );

  // A cfg_clk reset clears the request registers as it drops the request, and
  // the core can copy them in that cycle. The copy is therefore used only if
  // the request is still seen high three cycles later.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_sync) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      check_count <= '0;
      access_start <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          check_count <= '0;
          if (req_sync) begin
            core_state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end else if (check_count == 2'd2) begin
            core_state <= CORE_ACCESS;
            access_start <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            core_state <= req_sync ? CORE_ACK : CORE_IDLE;
            core_ack <= req_sync;
          end
        end
        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule

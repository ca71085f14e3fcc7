// Four-phase crossing of host requests from ctrl_clk to core_clk and of their answers back.
`default_nettype none

module host_cdc #(
  parameter int READY_DELAY = 16    // core cycles from reset release to serving requests
) (
  // CTRL_CLK SIDE
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,       // asynchronous, active high
  output logic        rq_ready,
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [15:0] rq_addr,
  input  logic [31:0] rq_wdata,
  output logic        rs_valid,
  output logic [2:0]  rs_status,      // {unknown, refused, accepted}
  output logic [31:0] rs_rdata,
  output logic        core_ready,     // synchronized into ctrl_clk

  // CORE_CLK SIDE
  input  logic        core_clk,
  input  logic        core_rst,       // asynchronous, active high
  output logic        hq_valid,       // one cycle
  output logic        hq_write,
  output logic [15:0] hq_addr,
  output logic [31:0] hq_wdata,
  input  logic        hs_valid,       // one cycle, any number of cycles after hq_valid
  input  logic [2:0]  hs_status,
  input  logic [31:0] hs_rdata
);

  localparam logic [2:0] REFUSED = 3'b010;

  // Crossing levels. Bundled data is held stable while its level is high.
  logic        req;        // ctrl_clk
  logic        ack;        // core_clk, answer valid
  logic        busy;       // core_clk, core side not idle
  logic        ready;      // core_clk
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [2:0]  ack_status;
  logic [31:0] ack_rdata;

  // CTRL SIDE
  (* async_reg = "true" *) logic [1:0] ack_sync;
  (* async_reg = "true" *) logic [1:0] busy_sync;
  (* async_reg = "true" *) logic [1:0] ready_sync;

  // Reset the answer synchronizers to busy, so that a request is not issued until the core side is seen idle.
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      ack_sync   <= 2'b11;
      busy_sync  <= 2'b11;
      ready_sync <= 2'b00;
    end else begin
      ack_sync   <= {ack_sync[0], ack};
      busy_sync  <= {busy_sync[0], busy};
      ready_sync <= {ready_sync[0], ready};
    end
  end

  assign core_ready = ready_sync[1];

  typedef enum logic [1:0] {C_IDLE, C_WAIT, C_DRAIN} ctrl_state_t;
  ctrl_state_t ctrl_state;

  assign rq_ready = ctrl_state == C_IDLE && !ack_sync[1] && !busy_sync[1];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      ctrl_state <= C_IDLE;
      req        <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
      rs_valid   <= 1'b0;
      rs_status  <= '0;
      rs_rdata   <= '0;
    end else begin
      rs_valid <= 1'b0;
      case (ctrl_state)
        C_IDLE: begin
          if (rq_valid && rq_ready) begin
            if (ready_sync[1]) begin
              req        <= 1'b1;
              req_write  <= rq_write;
              req_addr   <= rq_addr;
              req_wdata  <= rq_wdata;
              ctrl_state <= C_WAIT;
            end else begin
              rs_valid  <= 1'b1;
              rs_status <= REFUSED;
              rs_rdata  <= '0;
            end
          end
        end
        C_WAIT: begin
          // A core reset while waiting abandons the request, which the core will never serve.
          if (ack_sync[1]) begin
            req        <= 1'b0;
            rs_valid   <= 1'b1;
            rs_status  <= ack_status;
            rs_rdata   <= ack_rdata;
            ctrl_state <= C_DRAIN;
          end else if (!ready_sync[1]) begin
            req        <= 1'b0;
            rs_valid   <= 1'b1;
            rs_status  <= REFUSED;
            rs_rdata   <= '0;
            ctrl_state <= C_DRAIN;
          end
        end
        default: begin
          if (!ack_sync[1] && !busy_sync[1]) ctrl_state <= C_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE
  (* async_reg = "true" *) logic [1:0] req_sync;
  logic [$clog2(READY_DELAY + 1)-1:0] ready_count;
  logic armed;

  typedef enum logic [1:0] {K_IDLE, K_SERVE, K_ANSWER} core_state_t;
  core_state_t core_state;

  assign busy = core_state != K_IDLE;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      req_sync    <= 2'b00;
      ready_count <= '0;
      ready       <= 1'b0;
      armed       <= 1'b0;
      core_state  <= K_IDLE;
      ack         <= 1'b0;
      ack_status  <= '0;
      ack_rdata   <= '0;
      hq_valid    <= 1'b0;
      hq_write    <= 1'b0;
      hq_addr     <= '0;
      hq_wdata    <= '0;
    end else begin
      req_sync <= {req_sync[0], req};
      hq_valid <= 1'b0;

      // Serve only after READY_DELAY cycles, long enough for ctrl_clk to see ready low after any reset.
      if (ready_count != READY_DELAY[$bits(ready_count)-1:0]) ready_count <= ready_count + 1'b1;
      else ready <= 1'b1;

      // A request level that was high across the reset is never served.
      if (!req_sync[1]) armed <= 1'b1;

      case (core_state)
        K_IDLE: begin
          if (req_sync[1] && armed && ready) begin
            hq_valid   <= 1'b1;
            hq_write   <= req_write;
            hq_addr    <= req_addr;
            hq_wdata   <= req_wdata;
            core_state <= K_SERVE;
          end
        end
        K_SERVE: begin
          if (hs_valid) begin
            ack_status <= hs_status;
            ack_rdata  <= hs_rdata;
            if (req_sync[1]) begin
              ack        <= 1'b1;
              core_state <= K_ANSWER;
            end else begin
              core_state <= K_IDLE;
            end
          end
        end
        default: begin
          if (!req_sync[1]) begin
            ack        <= 1'b0;
            core_state <= K_IDLE;
          end
        end
      endcase
    end
  end

endmodule

`default_nettype wire

// Host SPI slave in ctrl_clk: frame receive, CRC, local registers and the response of the previous frame.
`default_nettype none

module host_spi
  import bf_regmap_pkg::*;
(
  input  logic        clk,        // ctrl_clk
  input  logic        rst,        // asynchronous, active high

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REQUEST TO THE CROSSING
  input  logic        rq_ready,   // crossing idle
  output logic        rq_valid,   // one cycle
  output logic        rq_write,   // with rq_valid
  output logic [15:0] rq_addr,
  output logic [31:0] rq_wdata,
  input  logic        rs_valid,   // one cycle
  input  logic [2:0]  rs_status,  // {unknown, refused, accepted}
  input  logic [31:0] rs_rdata,
  input  logic        core_ready
);

  localparam logic [7:0] OP_NOP   = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [3:0] TAG      = 4'b1010;

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic bit_in);
    return {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? 16'h1021 : 16'h0000);
  endfunction

  // INPUT SYNCHRONIZERS
  // Reset to the chip-select-low state, so a frame that was running during the reset is never taken.
  (* async_reg = "true" *) logic [1:0] sclk_sync;
  (* async_reg = "true" *) logic [1:0] cs_sync;
  (* async_reg = "true" *) logic [1:0] mosi_sync;
  logic sclk_last;
  logic cs_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sclk_sync <= '0;
      cs_sync   <= '0;
      mosi_sync <= '0;
      sclk_last <= 1'b0;
      cs_last   <= 1'b0;
    end else begin
      sclk_sync <= {sclk_sync[0], spi_sclk};
      cs_sync   <= {cs_sync[0], spi_cs_n};
      mosi_sync <= {mosi_sync[0], spi_mosi};
      sclk_last <= sclk_sync[1];
      cs_last   <= cs_sync[1];
    end
  end

  logic sclk_rise;
  logic cs_fall;
  logic cs_rise;
  logic armed;
  logic in_frame;

  assign sclk_rise = sclk_sync[1] && !sclk_last && in_frame;
  assign cs_fall   = !cs_sync[1] && cs_last && armed;
  assign cs_rise   = cs_sync[1] && !cs_last;

  // RECEIVE
  logic [71:0] rx;
  logic [6:0]  rx_count;   // saturates at 73
  logic [15:0] rx_crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed    <= 1'b0;
      in_frame <= 1'b0;
      rx       <= '0;
      rx_count <= '0;
      rx_crc   <= 16'hFFFF;
    end else begin
      if (cs_sync[1] && cs_last) armed <= 1'b1;
      if (cs_fall) begin
        in_frame <= 1'b1;
        rx_count <= '0;
        rx_crc   <= 16'hFFFF;
      end else if (cs_rise) begin
        in_frame <= 1'b0;
      end else if (sclk_rise) begin
        rx <= {rx[70:0], mosi_sync[1]};
        if (rx_count != 7'd73) rx_count <= rx_count + 7'd1;
        if (rx_count < 7'd56) rx_crc <= crc_step(rx_crc, mosi_sync[1]);
      end
    end
  end

  // FRAME CHECK AND DISPATCH
  logic [7:0]  op;
  logic [15:0] addr;
  logic [31:0] data;
  logic        frame_end;
  logic        length_ok;
  logic        crc_ok;
  logic        is_local;
  logic [31:0] local_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] decoded;   // {kind, index}, only the kind is used here
  /* verilator lint_on UNUSEDSIGNAL */

  assign op        = rx[71:64];
  assign addr      = rx[63:48];
  assign data      = rx[47:16];
  assign frame_end = cs_rise && in_frame;
  assign length_ok = rx_count == 7'd72;
  assign crc_ok    = rx_crc == rx[15:0];
  assign decoded   = reg_decode(addr);
  assign is_local  = decoded[10:8] == K_LOCAL;
  assign rq_write  = op == OP_WRITE;
  assign rq_addr   = addr;
  assign rq_wdata  = data;

  logic [15:0] crc_errors;
  logic [15:0] length_errors;

  always_comb begin
    case (addr)
      A_ID:          local_value = RM_ID;
      A_VERSION:     local_value = RM_VERSION;
      A_HOST_STATUS: local_value = 32'(core_ready);
      A_HOST_ERRORS: local_value = {length_errors, crc_errors};
      default:       local_value = '0;
    endcase
  end

  // RESPONSE
  // The response of a frame is loaded into the transmit register while chip select is high, and its
  // first bit drives MISO before the next frame starts. A late answer is dropped once a frame has begun.
  logic [55:0] tx;
  logic [15:0] tx_crc;
  logic [6:0]  tx_count;
  logic        pending;
  logic        pending_write;
  logic [31:0] pending_data;
  logic        load;
  logic [55:0] load_word;

  always_comb begin
    load      = 1'b0;
    load_word = '0;
    rq_valid  = 1'b0;
    if (frame_end) begin
      load = 1'b1;
      if (!length_ok || !crc_ok) begin
        load_word = {TAG, 4'b0000, 16'h0000, 32'h0};
      end else if (op == OP_NOP) begin
        load_word = {TAG, 4'b0011, addr, data};
      end else if (op == OP_READ && is_local) begin
        load_word = {TAG, 4'b0011, addr, local_value};
      end else if (op == OP_WRITE && is_local) begin
        load_word = {TAG, 4'b0101, addr, data};
      end else if ((op == OP_READ || op == OP_WRITE) && rq_ready) begin
        load_word = {TAG, 4'b0001, addr, op == OP_WRITE ? data : 32'h0};
        rq_valid  = 1'b1;
      end else begin
        load_word = {TAG, 4'b0101, addr, op == OP_WRITE ? data : 32'h0};
      end
    end else if (rs_valid && pending && !in_frame) begin
      load      = 1'b1;
      load_word = {TAG, rs_status, 1'b1, tx[47:32], pending_write ? pending_data : rs_rdata};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_write <= 1'b0;
      pending_data  <= '0;
      crc_errors    <= '0;
      length_errors <= '0;
    end else begin
      if (rq_valid) begin
        pending_write <= op == OP_WRITE;
        pending_data  <= data;
      end
      if (rq_valid) pending <= 1'b1;
      else if (rs_valid || cs_fall) pending <= 1'b0;
      if (frame_end && !length_ok) length_errors <= length_errors + 16'd1;
      else if (frame_end && !crc_ok) crc_errors <= crc_errors + 16'd1;
    end
  end

  // TRANSMIT
  // MISO moves to the next bit once the master's rising edge has been seen, which is 40 to 60 ns after
  // that edge, so the bit is settled before the following rising edge at up to 10 MHz.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx       <= {TAG, 4'b0000, 48'h0};
      tx_crc   <= 16'hFFFF;
      tx_count <= '0;
    end else if (load) begin
      tx       <= load_word;
      tx_crc   <= 16'hFFFF;
      tx_count <= '0;
    end else if (cs_fall) begin
      tx_crc   <= 16'hFFFF;
      tx_count <= '0;
    end else if (sclk_rise && tx_count != 7'd72) begin
      tx_count <= tx_count + 7'd1;
      if (tx_count < 7'd56) begin
        tx_crc <= crc_step(tx_crc, tx[55]);
        tx     <= {tx[54:0], tx[55]};
      end else begin
        tx_crc <= {tx_crc[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = tx_count < 7'd56 ? tx[55] : tx_crc[15];

endmodule

`default_nettype wire

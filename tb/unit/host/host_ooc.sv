// Out-of-context top of the host port, register file and maintenance bus for synthesis and timing.
`default_nettype none

module host_ooc
  import bf_regmap_pkg::*;
(
  input  logic                            ctrl_clk,
  input  logic                            ctrl_rst,
  input  logic                            core_clk,
  input  logic                            core_rst,
  input  logic                            spi_sclk,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,
  output logic                            cm_req,
  output logic [31:0]                     cm_count,
  output logic [16:0]                     cm_transition,
  output logic [7:0]                      cm_groups,
  input  logic                            cm_ack,
  input  logic                            cm_accept,
  input  logic [7:0]                      cm_entry,
  input  logic [3:0]                      cm_reason,
  input  logic                            cm_done,
  input  logic [7:0]                      bank_used0,
  input  logic [7:0]                      bank_used1,
  output logic [7:0]                      active_banks,
  output logic [LIVE_BITS-1:0]            live,
  output logic [BANK_BITS-1:0]            prm_bank0,
  output logic [BANK_BITS-1:0]            prm_bank1,
  output logic [NSTROBE-1:0]              strobe,
  input  logic [63:0]                     tick,
  input  logic [63:0]                     pps_latch,
  input  logic [NVALUE-1:0][31:0]         tlm_value,
  input  logic [NEVENT-1:0]               tlm_event,
  input  logic                            dp_ecc_single,
  input  logic                            dp_ecc_double,
  output logic [NTAB-1:0]                 mp_req,
  output logic                            mp_we,
  output logic [TAB_AW_MAX-1:0]           mp_addr,
  output logic [TAB_CW_MAX-1:0]           mp_wcode,
  input  logic [NTAB-1:0]                 mp_ack,
  input  logic [NTAB-1:0][TAB_CW_MAX-1:0] mp_rcode
);

  logic        rq_ready, rq_valid, rq_write, rs_valid, core_ready;
  logic [15:0] rq_addr;
  logic [31:0] rq_wdata, rs_rdata;
  logic [2:0]  rs_status;
  logic        hq_valid, hq_write, hs_valid;
  logic [15:0] hq_addr;
  logic [31:0] hq_wdata, hs_rdata;
  logic [2:0]  hs_status;
  logic        tq_valid, tq_write, ts_valid, ts_ok, scrub_en;
  logic [5:0]  tq_table;
  logic [TAB_AW_MAX-1:0] tq_addr;
  logic [31:0] tq_wdata, ts_rdata;
  logic        sc_single, sc_double, sc_pass;
  logic [16:0] sc_where;

  host_spi spi (
    .clk(ctrl_clk), .rst(ctrl_rst), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .rq_ready, .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rs_valid, .rs_status, .rs_rdata, .core_ready
  );

  host_cdc cdc (
    .ctrl_clk, .ctrl_rst, .rq_ready, .rq_valid, .rq_write, .rq_addr, .rq_wdata,
    .rs_valid, .rs_status, .rs_rdata, .core_ready,
    .core_clk, .core_rst, .hq_valid, .hq_write, .hq_addr, .hq_wdata, .hs_valid, .hs_status, .hs_rdata
  );

  regfile registers (
    .clk(core_clk), .rst(core_rst),
    .cm_req, .cm_count, .cm_transition, .cm_groups, .cm_ack, .cm_accept, .cm_entry, .cm_reason, .cm_done,
    .bank_used0, .bank_used1, .active_banks,
    .hq_valid, .hq_write, .hq_addr, .hq_wdata, .hs_valid, .hs_status, .hs_rdata,
    .live, .prm_bank0, .prm_bank1, .strobe, .tick, .pps_latch, .tlm_value, .tlm_event,
    .dp_ecc_single, .dp_ecc_double,
    .tq_valid, .tq_write, .tq_table, .tq_addr, .tq_wdata, .ts_valid, .ts_ok, .ts_rdata,
    .sc_single, .sc_double, .sc_where, .sc_pass, .scrub_en
  );

  scrubber maintenance (
    .clk(core_clk), .rst(core_rst), .scrub_en,
    .tq_valid, .tq_write, .tq_table, .tq_addr, .tq_wdata, .ts_valid, .ts_ok, .ts_rdata,
    .mp_req, .mp_we, .mp_addr, .mp_wcode, .mp_ack, .mp_rcode,
    .sc_single, .sc_double, .sc_where, .sc_pass
  );

endmodule

`default_nettype wire

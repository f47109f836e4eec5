// Treelet node prefetcher: counter table, residency table, crossbar, fetch and four node-buffer banks.
module tpf
  import tpf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  l2_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // TRAVERSAL PORT 0
  input  logic                  tp0_req_valid,
  output logic                  tp0_req_ready,
  input  logic [47:0]           tp0_req_data,
  output logic                  tp0_ret_valid,
  output logic                  tp0_ret_hit,
  output logic [TAG_W-1:0]      tp0_ret_tag,
  output logic [LINE_BITS-1:0]  tp0_ret_data,
  input  logic                  tp0_evt_valid,
  output logic                  tp0_evt_ready,
  input  logic [23:0]           tp0_evt_data,

  // TRAVERSAL PORT 1
  input  logic                  tp1_req_valid,
  output logic                  tp1_req_ready,
  input  logic [47:0]           tp1_req_data,
  output logic                  tp1_ret_valid,
  output logic                  tp1_ret_hit,
  output logic [TAG_W-1:0]      tp1_ret_tag,
  output logic [LINE_BITS-1:0]  tp1_ret_data,
  input  logic                  tp1_evt_valid,
  output logic                  tp1_evt_ready,
  input  logic [23:0]           tp1_evt_data,

  // TRAVERSAL PORT 2
  input  logic                  tp2_req_valid,
  output logic                  tp2_req_ready,
  input  logic [47:0]           tp2_req_data,
  output logic                  tp2_ret_valid,
  output logic                  tp2_ret_hit,
  output logic [TAG_W-1:0]      tp2_ret_tag,
  output logic [LINE_BITS-1:0]  tp2_ret_data,
  input  logic                  tp2_evt_valid,
  output logic                  tp2_evt_ready,
  input  logic [23:0]           tp2_evt_data,

  // TRAVERSAL PORT 3
  input  logic                  tp3_req_valid,
  output logic                  tp3_req_ready,
  input  logic [47:0]           tp3_req_data,
  output logic                  tp3_ret_valid,
  output logic                  tp3_ret_hit,
  output logic [TAG_W-1:0]      tp3_ret_tag,
  output logic [LINE_BITS-1:0]  tp3_ret_data,
  input  logic                  tp3_evt_valid,
  output logic                  tp3_evt_ready,
  input  logic [23:0]           tp3_evt_data,

  // L2 READ MASTER
  output logic                  l2_arvalid,
  input  logic                  l2_arready,
  output logic [L2_ID_W-1:0]    l2_arid,
  output logic [L2_ADDR_W-1:0]  l2_araddr,
  output logic [7:0]            l2_arlen,
  output logic [2:0]            l2_arsize,
  output logic [1:0]            l2_arburst,
  input  logic                  l2_rvalid,
  output logic                  l2_rready,
  input  logic [L2_ID_W-1:0]    l2_rid,
  input  logic [LINE_BITS-1:0]  l2_rdata,
  input  logic [1:0]            l2_rresp,
  input  logic                  l2_rlast,

  // REGISTER PORT
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                  mbist_mode,
  output logic                  bist_done,
  output logic                  bist_fail
);

endmodule

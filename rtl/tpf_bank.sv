// Node-buffer bank: per-port request queues, four line SRAMs and read staging.
module tpf_bank
  import tpf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,           // synchronous, from the top's reset register

  // REQUESTS FROM THE TOP, ONE PER PORT
  input  logic                  req0_valid,
  input  logic                  req0_miss,
  input  logic [SLOT_W-1:0]     req0_slot,
  input  logic [ROW_LINE_W-1:0] req0_line,
  input  logic [TAG_W-1:0]      req0_tag,
  input  logic                  req1_valid,
  input  logic                  req1_miss,
  input  logic [SLOT_W-1:0]     req1_slot,
  input  logic [ROW_LINE_W-1:0] req1_line,
  input  logic [TAG_W-1:0]      req1_tag,
  input  logic                  req2_valid,
  input  logic                  req2_miss,
  input  logic [SLOT_W-1:0]     req2_slot,
  input  logic [ROW_LINE_W-1:0] req2_line,
  input  logic [TAG_W-1:0]      req2_tag,
  input  logic                  req3_valid,
  input  logic                  req3_miss,
  input  logic [SLOT_W-1:0]     req3_slot,
  input  logic [ROW_LINE_W-1:0] req3_line,
  input  logic [TAG_W-1:0]      req3_tag,

  // GRANT FROM THE MATCHER
  input  logic                  grant_valid,
  input  logic [1:0]            grant_port,

  // FILL WRITE
  input  logic                  fill_valid,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic [ROW_LINE_W-1:0] fill_line,
  input  logic [LINE_BITS-1:0]  fill_data,

  // RETURN TO THE CROSSBAR
  output logic                  ret_valid,
  output logic                  ret_hit,
  output logic [1:0]            ret_port,
  output logic [SLOT_W-1:0]     ret_slot,
  output logic [TAG_W-1:0]      ret_tag,
  output logic [LINE_BITS-1:0]  ret_data,

  // BIST
  input  logic                  bist_en,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic [3:0]            bist_fail,

  // SCAN
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

endmodule

// Request path: port request registers, bank scheduler, dispatch and return crossbar.
module tpf_reqpath
  import tpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,            // synchronous, active high
  input  logic                                 req_enable,     // from the mode control; 0 drops every req_ready

  // TRAVERSAL PORTS
  input  logic [PORTS-1:0]                     tp_req_valid,
  output logic [PORTS-1:0]                     tp_req_ready,
  input  logic [PORTS-1:0][47:0]               tp_req_data,
  output logic [PORTS-1:0]                     tp_ret_valid,
  output logic [PORTS-1:0]                     tp_ret_hit,
  output logic [PORTS-1:0][TAG_W-1:0]          tp_ret_tag,
  output logic [PORTS-1:0][LINE_BITS-1:0]      tp_ret_data,

  // LOOKUP, ANSWERED IN THE SAME CYCLE BY THE RESIDENCY TABLE
  output logic [PORTS-1:0]                     lk_valid,
  output logic [PORTS-1:0][TREELET_W-1:0]      lk_treelet,
  output logic [PORTS-1:0]                     lk_acquire,
  input  logic [PORTS-1:0]                     lk_hit,
  input  logic [PORTS-1:0][SLOT_W-1:0]         lk_slot,

  // FILL AND DRAIN
  input  logic [BANKS-1:0]                     fill_next,      // bank's fill register loads at the next edge
  output logic                                 req_idle,       // no request held, queued or returning
  output logic [BANKS-1:0]                     done_valid,     // a hit read has returned
  output logic [BANKS-1:0][SLOT_W-1:0]         done_slot,

  // TO THE BANKS
  output logic [BANKS-1:0][PORTS-1:0]          bank_req_valid,
  output logic [PORTS-1:0]                     disp_miss,
  output logic [PORTS-1:0][SLOT_W-1:0]         disp_slot,
  output logic [PORTS-1:0][ROW_LINE_W-1:0]     disp_line,
  output logic [PORTS-1:0][TAG_W-1:0]          disp_tag,
  output logic [BANKS-1:0]                     grant_valid,
  output logic [BANKS-1:0][1:0]                grant_port,

  // FROM THE BANKS
  input  logic [BANKS-1:0]                     bret_valid,
  input  logic [BANKS-1:0]                     bret_hit,
  input  logic [BANKS-1:0][1:0]                bret_port,
  input  logic [BANKS-1:0][SLOT_W-1:0]         bret_slot,
  input  logic [BANKS-1:0][TAG_W-1:0]          bret_tag,
  input  logic [BANKS-1:0][LINE_BITS-1:0]      bret_data
);

endmodule

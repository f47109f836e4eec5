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

  // REQUEST REGISTERS
  logic [BANKS-1:0][PORTS-1:0][OCC_W-1:0] occupancy;
  logic [PORTS-1:0]                       request_valid;
  logic [PORTS-1:0][TAG_W-1:0]            request_tag;
  logic [PORTS-1:0][LINE_W-1:0]           request_line;
  logic [PORTS-1:0][ROW_LINE_W-1:0]       request_row_line;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS-1:0][OCC_W-1:0] port_occupancy;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign port_occupancy[b] = occupancy[b][p];
    end

    tpf_req_in u_req_in (
      .clk             (clk),
      .rst             (rst),
      .req_enable      (req_enable),
      .tp_req_valid    (tp_req_valid[p]),
      .tp_req_ready    (tp_req_ready[p]),
      .tp_req_data     (tp_req_data[p]),
      .occupancy       (port_occupancy),
      .request_valid   (request_valid[p]),
      .request_tag     (request_tag[p]),
      .request_acquire (lk_acquire[p]),
      .request_treelet (lk_treelet[p]),
      .request_line    (request_line[p])
    );

    assign request_row_line[p] = request_line[p][LINE_W-1:2];
  end

  assign lk_valid = request_valid;

  // OCCUPANCY
  // Counts queued entries per (bank, port) from dispatch to grant, so it leads the bank's own count by one cycle.
  logic [PORTS-1:0][BANKS-1:0] dispatch;
  logic [PORTS-1:0][BANKS-1:0] queued;
  logic [PORTS-1:0][BANKS-1:0] match;
  logic [BANKS-1:0][PORTS-1:0] bank_dispatch;

  for (genvar p = 0; p < PORTS; p++) begin : g_dispatch
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [OCC_W-1:0] next_occupancy;
      logic             next_queued;

      assign dispatch[p][b] = request_valid[p] && request_line[p][1:0] == 2'(b);
      assign bank_dispatch[b][p] = dispatch[p][b];
      assign next_occupancy = occupancy[b][p] + OCC_W'(dispatch[p][b]) - OCC_W'(match[p][b]);

      // decoded beside the adder to keep the matcher's grant two gates from the flag
      always_comb begin
        if (match[p][b]) begin
          next_queued = dispatch[p][b] ? queued[p][b] : occupancy[b][p] > OCC_W'(1);
        end else begin
          next_queued = dispatch[p][b] || queued[p][b];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          occupancy[b][p] <= '0;
          queued[p][b] <= 1'b0;
        end else begin
          occupancy[b][p] <= next_occupancy;
          queued[p][b] <= next_queued;
        end
      end

      no_queue_overflow: assert property (@(posedge clk) disable iff (rst) occupancy[b][p] <= OCC_W'(QUEUE_DEPTH));
    end
  end

  // MATCHER
  tpf_matcher u_matcher (
    .clk       (clk),
    .rst       (rst),
    .request   (dispatch | queued),
    .fill_next (fill_next),
    .grant     (match)
  );

  // DISPATCH AND GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req_valid <= '0;
      grant_valid <= '0;
    end else begin
      bank_req_valid <= bank_dispatch;
      for (int b = 0; b < BANKS; b++) begin
        grant_valid[b] <= match[0][b] || match[1][b] || match[2][b] || match[3][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      grant_port[b] <= {match[2][b] || match[3][b], match[1][b] || match[3][b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      disp_miss[p] <= !lk_hit[p];
      disp_slot[p] <= lk_slot[p];
      disp_line[p] <= request_row_line[p];
      disp_tag[p] <= request_tag[p];
    end
  end

  // RETURN CROSSBAR
  logic returning;

  tpf_xbar u_xbar (
    .clk          (clk),
    .rst          (rst),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .bret_valid   (bret_valid),
    .bret_hit     (bret_hit),
    .bret_port    (bret_port),
    .bret_slot    (bret_slot),
    .bret_tag     (bret_tag),
    .bret_data    (bret_data),
    .tp_ret_valid (tp_ret_valid),
    .tp_ret_hit   (tp_ret_hit),
    .tp_ret_tag   (tp_ret_tag),
    .tp_ret_data  (tp_ret_data),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .busy         (returning)
  );

  // IDLE
  // Registered to keep the pins out of the mode control. The drain reads it a
  // cycle late, which is safe because ready is already low by then.
  always_ff @(posedge clk) begin
    if (rst)
      req_idle <= 1'b0;
    else
      req_idle <= !(|(tp_req_valid & tp_req_ready)) && !(|request_valid) && !(|queued) && !(|grant_valid) && !returning;
  end

endmodule

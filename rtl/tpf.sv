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


  // RESETS
  logic core_pin_rst;
  logic l2_rst;
  logic reg_rst;
  logic rst;
  logic [BANKS-1:0] bank_rst_n;

  tpf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_pin_rst)
  );

  tpf_reset_sync u_l2_reset_sync (
    .clk       (clk),
    .rst_n_in  (l2_rst_n),
    .test_mode (test_mode),
    .rst       (l2_rst)
  );

  tpf_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // The L2 reset also resets the core. One register per bank drives its reset pin.
  assign rst = core_pin_rst | l2_rst;

  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{!rst}};
  end

  // PORT BUSES
  logic [PORTS-1:0]                 tp_req_valid;
  logic [PORTS-1:0]                 tp_req_ready;
  logic [PORTS-1:0][47:0]           tp_req_data;
  logic [PORTS-1:0]                 tp_ret_valid;
  logic [PORTS-1:0]                 tp_ret_hit;
  logic [PORTS-1:0][TAG_W-1:0]      tp_ret_tag;
  logic [PORTS-1:0][LINE_BITS-1:0]  tp_ret_data;
  logic [PORTS-1:0]                 tp_evt_valid;
  logic [PORTS-1:0]                 tp_evt_ready;
  logic [PORTS-1:0][23:0]           tp_evt_data;

  assign tp_req_valid = {tp3_req_valid, tp2_req_valid, tp1_req_valid, tp0_req_valid};
  assign tp_req_data  = {tp3_req_data, tp2_req_data, tp1_req_data, tp0_req_data};
  assign tp_evt_valid = {tp3_evt_valid, tp2_evt_valid, tp1_evt_valid, tp0_evt_valid};
  assign tp_evt_data  = {tp3_evt_data, tp2_evt_data, tp1_evt_data, tp0_evt_data};

  assign tp0_req_ready = tp_req_ready[0];
  assign tp1_req_ready = tp_req_ready[1];
  assign tp2_req_ready = tp_req_ready[2];
  assign tp3_req_ready = tp_req_ready[3];
  assign tp0_evt_ready = tp_evt_ready[0];
  assign tp1_evt_ready = tp_evt_ready[1];
  assign tp2_evt_ready = tp_evt_ready[2];
  assign tp3_evt_ready = tp_evt_ready[3];
  assign tp0_ret_valid = tp_ret_valid[0];
  assign tp1_ret_valid = tp_ret_valid[1];
  assign tp2_ret_valid = tp_ret_valid[2];
  assign tp3_ret_valid = tp_ret_valid[3];
  assign tp0_ret_hit   = tp_ret_hit[0];
  assign tp1_ret_hit   = tp_ret_hit[1];
  assign tp2_ret_hit   = tp_ret_hit[2];
  assign tp3_ret_hit   = tp_ret_hit[3];
  assign tp0_ret_tag   = tp_ret_tag[0];
  assign tp1_ret_tag   = tp_ret_tag[1];
  assign tp2_ret_tag   = tp_ret_tag[2];
  assign tp3_ret_tag   = tp_ret_tag[3];
  assign tp0_ret_data  = tp_ret_data[0];
  assign tp1_ret_data  = tp_ret_data[1];
  assign tp2_ret_data  = tp_ret_data[2];
  assign tp3_ret_data  = tp_ret_data[3];

  // MODE CONTROL
  logic       req_enable;
  logic       evt_enable;
  logic       fetch_enable;
  logic       sweep_active;
  logic [7:0] sweep_row;
  logic       table_clear;
  logic       bist_run;
  logic       bist_run_next;
  logic       req_idle;
  logic       counter_idle;
  logic       link_idle;
  logic       fill_idle;

  tpf_mode u_mode (
    .clk          (clk),
    .rst          (rst),
    .mbist_mode   (mbist_mode),
    .req_idle     (req_idle),
    .counter_idle (counter_idle),
    .link_idle    (link_idle),
    .fill_idle    (fill_idle),
    .req_enable   (req_enable),
    .evt_enable   (evt_enable),
    .fetch_enable (fetch_enable),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .table_clear  (table_clear),
    .bist_run      (bist_run),
    .bist_run_next (bist_run_next)
  );

  // CONFIGURATION
  logic                  cfg_enable;
  logic [COUNT_W-1:0]    cfg_threshold;
  logic [L2_ADDR_W-1:11] cfg_l2_base;

  // EVENTS
  logic [3:0]           pipe_busy;
  logic [3:0]           pipe_full;
  logic                 evt_queue;
  logic                 evt_release;
  logic [TREELET_W-1:0] evt_treelet;
  logic                 evt_present;

  tpf_evt_in u_evt_in (
    .clk          (clk),
    .rst          (rst),
    .enable       (evt_enable),
    .tp_evt_valid (tp_evt_valid),
    .tp_evt_ready (tp_evt_ready),
    .tp_evt_data  (tp_evt_data),
    .pipe_busy    (pipe_busy),
    .pipe_full    (pipe_full),
    .evt_queue    (evt_queue),
    .evt_release  (evt_release),
    .evt_treelet  (evt_treelet)
  );

  // COUNTER TABLE
  logic [3:0]                 slot_request;
  logic [3:0][TREELET_W-1:0]  slot_request_treelet;
  logic [3:0]                 slot_resolve;
  logic [3:0]                 slot_granted;
  logic [4:0]                 bist_en;
  logic [4:0]                 bist_we;
  logic [4:0]                 bist_re;
  logic [4:0][7:0]            bist_addr;
  logic [4:0]                 bist_data;
  logic [4:0][3:0]            bist_group_fail;

  tpf_counter u_counter (
    .clk             (clk),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .cfg_threshold   (cfg_threshold),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .evt_queue       (evt_queue),
    .evt_treelet     (evt_treelet),
    .evt_present     (evt_present),
    .request         (slot_request),
    .request_treelet (slot_request_treelet),
    .resolve         (slot_resolve),
    .granted         (slot_granted),
    .pipe_busy       (pipe_busy),
    .pipe_full       (pipe_full),
    .idle            (counter_idle),
    .bist_en         (bist_en[4]),
    .bist_we         (bist_we[4]),
    .bist_re         (bist_re[4]),
    .bist_addr       (bist_addr[4]),
    .bist_data       (bist_data[4]),
    .bist_fail       (bist_group_fail[4])
  );

  // RESIDENCY TABLE
  logic [PORTS-1:0]                 lk_valid;
  logic [PORTS-1:0][TREELET_W-1:0]  lk_treelet;
  logic [PORTS-1:0]                 lk_acquire;
  logic [PORTS-1:0]                 lk_hit;
  logic [PORTS-1:0][SLOT_W-1:0]     lk_slot;
  logic [BANKS-1:0]                 done_valid;
  logic [BANKS-1:0][SLOT_W-1:0]     done_slot;
  logic                             alloc_valid;
  logic [TREELET_W-1:0]             alloc_treelet;
  logic [L2_ADDR_W-1:0]             alloc_addr;
  logic                             victim_valid;
  logic [SLOT_W-1:0]                victim_slot;
  logic                             victim_resident;
  logic [SLOTS-1:0]                 id_open_next;
  logic                             beat_valid;
  logic [SLOT_W-1:0]                beat_slot;
  logic [SLOTS-1:0]                 beat_onehot;
  logic                             beat_error;
  logic                             beat_last;
  logic [LINE_BITS-1:0]             beat_data;
  logic [SLOTS-1:0]                 slot_filling;
  logic [SLOTS-1:0][FILL_W-1:0]     slot_fill_count;
  logic [2:0]                       stat_hits;
  logic [2:0]                       stat_misses;
  logic                             stat_bad_release;

  tpf_residency u_residency (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .table_clear      (table_clear),
    .lk_valid         (lk_valid),
    .lk_treelet       (lk_treelet),
    .lk_acquire       (lk_acquire),
    .lk_hit           (lk_hit),
    .lk_slot          (lk_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .evt_release      (evt_release),
    .evt_treelet      (evt_treelet),
    .evt_present      (evt_present),
    .alloc_valid      (alloc_valid),
    .alloc_treelet    (alloc_treelet),
    .victim_valid     (victim_valid),
    .victim_slot      (victim_slot),
    .victim_resident  (victim_resident),
    .id_open_next     (id_open_next),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_error       (beat_error),
    .beat_last        (beat_last),
    .slot_filling     (slot_filling),
    .slot_fill_count  (slot_fill_count),
    .stat_hits        (stat_hits),
    .stat_misses      (stat_misses),
    .stat_bad_release (stat_bad_release)
  );

  // FETCH AND L2 LINK
  logic ar_free;
  logic stat_fetch;
  logic stat_eviction;

  tpf_fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .fetch_enable    (fetch_enable),
    .cfg_l2_base     (cfg_l2_base),
    .request         (slot_request),
    .request_treelet (slot_request_treelet),
    .resolve         (slot_resolve),
    .granted         (slot_granted),
    .victim_valid    (victim_valid),
    .victim_resident (victim_resident),
    .ar_free         (ar_free),
    .alloc_valid     (alloc_valid),
    .alloc_treelet   (alloc_treelet),
    .alloc_addr      (alloc_addr),
    .stat_eviction   (stat_eviction)
  );

  tpf_l2_link u_l2_link (
    .clk          (clk),
    .l2_rst       (l2_rst),
    .core_rst     (rst),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (victim_slot),
    .alloc_addr   (alloc_addr),
    .ar_free      (ar_free),
    .id_open_next (id_open_next),
    .idle         (link_idle),
    .l2_arvalid   (l2_arvalid),
    .l2_arready   (l2_arready),
    .l2_arid      (l2_arid),
    .l2_araddr    (l2_araddr),
    .l2_arlen     (l2_arlen),
    .l2_arsize    (l2_arsize),
    .l2_arburst   (l2_arburst),
    .l2_rvalid    (l2_rvalid),
    .l2_rready    (l2_rready),
    .l2_rid       (l2_rid),
    .l2_rdata     (l2_rdata),
    .l2_rresp     (l2_rresp),
    .l2_rlast     (l2_rlast),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_onehot  (beat_onehot),
    .beat_error   (beat_error),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .stat_fetch   (stat_fetch)
  );

  // FILL PATH
  logic [BANKS-1:0]           fill_next;
  logic [BANKS-1:0]           fill_valid;
  logic [SLOT_W-1:0]          fill_slot;
  logic [ROW_LINE_W-1:0]      fill_line;
  logic [LINE_BITS-1:0]       fill_data;
  logic                       stat_fill_error;

  tpf_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_onehot     (beat_onehot),
    .beat_error      (beat_error),
    .beat_data       (beat_data),
    .slot_filling    (slot_filling),
    .slot_fill_count (slot_fill_count),
    .fill_next       (fill_next),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_line       (fill_line),
    .fill_data       (fill_data),
    .idle            (fill_idle),
    .stat_fill_error (stat_fill_error)
  );

  // REQUEST PATH
  logic [BANKS-1:0][PORTS-1:0]        bank_req_valid;
  logic [PORTS-1:0]                   disp_miss;
  logic [PORTS-1:0][SLOT_W-1:0]       disp_slot;
  logic [PORTS-1:0][ROW_LINE_W-1:0]   disp_line;
  logic [PORTS-1:0][TAG_W-1:0]        disp_tag;
  logic [BANKS-1:0]                   grant_valid;
  logic [BANKS-1:0][1:0]              grant_port;
  logic [BANKS-1:0]                   bret_valid;
  logic [BANKS-1:0]                   bret_hit;
  logic [BANKS-1:0][1:0]              bret_port;
  logic [BANKS-1:0][SLOT_W-1:0]       bret_slot;
  logic [BANKS-1:0][TAG_W-1:0]        bret_tag;
  logic [BANKS-1:0][LINE_BITS-1:0]    bret_data;

  tpf_reqpath u_reqpath (
    .clk            (clk),
    .rst            (rst),
    .req_enable     (req_enable),
    .tp_req_valid   (tp_req_valid),
    .tp_req_ready   (tp_req_ready),
    .tp_req_data    (tp_req_data),
    .tp_ret_valid   (tp_ret_valid),
    .tp_ret_hit     (tp_ret_hit),
    .tp_ret_tag     (tp_ret_tag),
    .tp_ret_data    (tp_ret_data),
    .lk_valid       (lk_valid),
    .lk_treelet     (lk_treelet),
    .lk_acquire     (lk_acquire),
    .lk_hit         (lk_hit),
    .lk_slot        (lk_slot),
    .fill_next      (fill_next),
    .req_idle       (req_idle),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .bank_req_valid (bank_req_valid),
    .disp_miss      (disp_miss),
    .disp_slot      (disp_slot),
    .disp_line      (disp_line),
    .disp_tag       (disp_tag),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .bret_valid     (bret_valid),
    .bret_hit       (bret_hit),
    .bret_port      (bret_port),
    .bret_slot      (bret_slot),
    .bret_tag       (bret_tag),
    .bret_data      (bret_data)
  );

  // BANKS
  logic [BANKS-1:0][BANK_CHAINS-1:0] bank_scan_out;

  tpf_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .req0_valid  (bank_req_valid[0][0]),
    .req0_miss   (disp_miss[0]),
    .req0_slot   (disp_slot[0]),
    .req0_line   (disp_line[0]),
    .req0_tag    (disp_tag[0]),
    .req1_valid  (bank_req_valid[0][1]),
    .req1_miss   (disp_miss[1]),
    .req1_slot   (disp_slot[1]),
    .req1_line   (disp_line[1]),
    .req1_tag    (disp_tag[1]),
    .req2_valid  (bank_req_valid[0][2]),
    .req2_miss   (disp_miss[2]),
    .req2_slot   (disp_slot[2]),
    .req2_line   (disp_line[2]),
    .req2_tag    (disp_tag[2]),
    .req3_valid  (bank_req_valid[0][3]),
    .req3_miss   (disp_miss[3]),
    .req3_slot   (disp_slot[3]),
    .req3_line   (disp_line[3]),
    .req3_tag    (disp_tag[3]),
    .grant_valid (grant_valid[0]),
    .grant_port  (grant_port[0]),
    .fill_valid  (fill_valid[0]),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .ret_valid   (bret_valid[0]),
    .ret_hit     (bret_hit[0]),
    .ret_port    (bret_port[0]),
    .ret_slot    (bret_slot[0]),
    .ret_tag     (bret_tag[0]),
    .ret_data    (bret_data[0]),
    .bist_en     (bist_en[0]),
    .bist_we     (bist_we[0]),
    .bist_re     (bist_re[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .bist_fail   (bist_group_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (bank_scan_out[0])
  );

  tpf_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .req0_valid  (bank_req_valid[1][0]),
    .req0_miss   (disp_miss[0]),
    .req0_slot   (disp_slot[0]),
    .req0_line   (disp_line[0]),
    .req0_tag    (disp_tag[0]),
    .req1_valid  (bank_req_valid[1][1]),
    .req1_miss   (disp_miss[1]),
    .req1_slot   (disp_slot[1]),
    .req1_line   (disp_line[1]),
    .req1_tag    (disp_tag[1]),
    .req2_valid  (bank_req_valid[1][2]),
    .req2_miss   (disp_miss[2]),
    .req2_slot   (disp_slot[2]),
    .req2_line   (disp_line[2]),
    .req2_tag    (disp_tag[2]),
    .req3_valid  (bank_req_valid[1][3]),
    .req3_miss   (disp_miss[3]),
    .req3_slot   (disp_slot[3]),
    .req3_line   (disp_line[3]),
    .req3_tag    (disp_tag[3]),
    .grant_valid (grant_valid[1]),
    .grant_port  (grant_port[1]),
    .fill_valid  (fill_valid[1]),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .ret_valid   (bret_valid[1]),
    .ret_hit     (bret_hit[1]),
    .ret_port    (bret_port[1]),
    .ret_slot    (bret_slot[1]),
    .ret_tag     (bret_tag[1]),
    .ret_data    (bret_data[1]),
    .bist_en     (bist_en[1]),
    .bist_we     (bist_we[1]),
    .bist_re     (bist_re[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .bist_fail   (bist_group_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (bank_scan_out[1])
  );

  tpf_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .req0_valid  (bank_req_valid[2][0]),
    .req0_miss   (disp_miss[0]),
    .req0_slot   (disp_slot[0]),
    .req0_line   (disp_line[0]),
    .req0_tag    (disp_tag[0]),
    .req1_valid  (bank_req_valid[2][1]),
    .req1_miss   (disp_miss[1]),
    .req1_slot   (disp_slot[1]),
    .req1_line   (disp_line[1]),
    .req1_tag    (disp_tag[1]),
    .req2_valid  (bank_req_valid[2][2]),
    .req2_miss   (disp_miss[2]),
    .req2_slot   (disp_slot[2]),
    .req2_line   (disp_line[2]),
    .req2_tag    (disp_tag[2]),
    .req3_valid  (bank_req_valid[2][3]),
    .req3_miss   (disp_miss[3]),
    .req3_slot   (disp_slot[3]),
    .req3_line   (disp_line[3]),
    .req3_tag    (disp_tag[3]),
    .grant_valid (grant_valid[2]),
    .grant_port  (grant_port[2]),
    .fill_valid  (fill_valid[2]),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .ret_valid   (bret_valid[2]),
    .ret_hit     (bret_hit[2]),
    .ret_port    (bret_port[2]),
    .ret_slot    (bret_slot[2]),
    .ret_tag     (bret_tag[2]),
    .ret_data    (bret_data[2]),
    .bist_en     (bist_en[2]),
    .bist_we     (bist_we[2]),
    .bist_re     (bist_re[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .bist_fail   (bist_group_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (bank_scan_out[2])
  );

  tpf_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .req0_valid  (bank_req_valid[3][0]),
    .req0_miss   (disp_miss[0]),
    .req0_slot   (disp_slot[0]),
    .req0_line   (disp_line[0]),
    .req0_tag    (disp_tag[0]),
    .req1_valid  (bank_req_valid[3][1]),
    .req1_miss   (disp_miss[1]),
    .req1_slot   (disp_slot[1]),
    .req1_line   (disp_line[1]),
    .req1_tag    (disp_tag[1]),
    .req2_valid  (bank_req_valid[3][2]),
    .req2_miss   (disp_miss[2]),
    .req2_slot   (disp_slot[2]),
    .req2_line   (disp_line[2]),
    .req2_tag    (disp_tag[2]),
    .req3_valid  (bank_req_valid[3][3]),
    .req3_miss   (disp_miss[3]),
    .req3_slot   (disp_slot[3]),
    .req3_line   (disp_line[3]),
    .req3_tag    (disp_tag[3]),
    .grant_valid (grant_valid[3]),
    .grant_port  (grant_port[3]),
    .fill_valid  (fill_valid[3]),
    .fill_slot   (fill_slot),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .ret_valid   (bret_valid[3]),
    .ret_hit     (bret_hit[3]),
    .ret_port    (bret_port[3]),
    .ret_slot    (bret_slot[3]),
    .ret_tag     (bret_tag[3]),
    .ret_data    (bret_data[3]),
    .bist_en     (bist_en[3]),
    .bist_we     (bist_we[3]),
    .bist_re     (bist_re[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .bist_fail   (bist_group_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (bank_scan_out[3])
  );

  // BIST
  logic       bist_running;
  logic [4:0] bist_fail_macro;
  logic [7:0] bist_fail_addr;

  tpf_bist u_bist (
    .clk        (clk),
    .rst        (rst),
    .run        (bist_run),
    .run_next   (bist_run_next),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_group_fail),
    .done       (bist_done),
    .fail       (bist_fail),
    .running    (bist_running),
    .fail_macro (bist_fail_macro),
    .fail_addr  (bist_fail_addr)
  );

  // REGISTER PORT
  tpf_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst               (rst),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_l2_base       (cfg_l2_base),
    .stat_hits         (stat_hits),
    .stat_misses       (stat_misses),
    .stat_fetch        (stat_fetch),
    .stat_eviction     (stat_eviction),
    .stat_bad_releases ({2'b00, stat_bad_release}),
    .stat_fill_error   (stat_fill_error),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_running      (bist_running),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_addr    (bist_fail_addr)
  );

  // SCAN
  // Chains are stitched in the flow, so the RTL ties every scan output low.
  assign scan_out = '0;

endmodule

// Register port: four-phase handshake on reg_clk, register file on clk.
module tpf_regport
  import tpf_pkg::*;
(
  // REGISTER CLOCK SIDE
  input  logic                     reg_clk,
  input  logic                     reg_rst,          // synchronous to reg_clk, active high
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  // CORE CLOCK SIDE
  input  logic                     clk,
  input  logic                     rst,              // synchronous to clk, active high
  output logic                     cfg_enable,
  output logic [COUNT_W-1:0]       cfg_threshold,
  output logic [L2_ADDR_W-1:11]    cfg_l2_base,

  // STATISTICS, COUNTS PER CYCLE
  input  logic [2:0]               stat_hits,
  input  logic [2:0]               stat_misses,
  input  logic                     stat_fetch,
  input  logic                     stat_eviction,
  input  logic [2:0]               stat_bad_releases,
  input  logic                     stat_fill_error,

  // BIST STATUS
  input  logic                     bist_done,
  input  logic                     bist_fail,
  input  logic                     bist_running,
  input  logic [4:0]               bist_fail_macro,
  input  logic [7:0]               bist_fail_addr
);

  logic        core_req;
  logic        core_ack;
  logic        core_intact;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  tpf_regport_reg u_reg (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .core_req    (core_req),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .core_ack    (core_ack),
    .core_intact (core_intact),
    .held_rdata  (held_rdata)
  );

  tpf_regfile u_file (
    .clk               (clk),
    .rst               (rst),
    .core_req          (core_req),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .core_ack          (core_ack),
    .core_intact       (core_intact),
    .held_rdata        (held_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_l2_base       (cfg_l2_base),
    .stat_hits         (stat_hits),
    .stat_misses       (stat_misses),
    .stat_fetch        (stat_fetch),
    .stat_eviction     (stat_eviction),
    .stat_bad_releases (stat_bad_releases),
    .stat_fill_error   (stat_fill_error),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_running      (bist_running),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_addr    (bist_fail_addr)
  );

endmodule

// Counter table: four counter SRAMs, each with its own update pipeline.
module tpf_counter
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // CONFIGURATION AND MODE
  input  logic                        cfg_enable,
  input  logic [COUNT_W-1:0]          cfg_threshold,
  input  logic                        sweep_active,
  input  logic [7:0]                  sweep_row,

  // QUEUE EVENT
  input  logic                        evt_queue,
  input  logic [TREELET_W-1:0]        evt_treelet,
  input  logic                        evt_present,

  // SLOT REQUESTS
  output logic [3:0]                  request,
  output logic [3:0][TREELET_W-1:0]   request_treelet,
  input  logic [3:0]                  resolve,
  input  logic [3:0]                  granted,

  // PACING AND DRAIN
  output logic [3:0]                  pipe_busy,
  output logic [3:0]                  pipe_full,
  output logic                        idle,

  // BIST GROUP
  input  logic                        bist_en,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  output logic [3:0]                  bist_fail
);

  logic                threshold_one;
  logic [COUNT_W-1:0]  threshold_less;
  logic [3:0]          pipe_idle;
  logic [3:0]          sram_ce;
  logic [3:0]          sram_we;
  logic [3:0][7:0]     sram_addr;
  logic [3:0][31:0]    sram_wdata;
  logic [3:0][31:0]    sram_rdata;

  // THRESHOLD
  // Threshold 0 counts as 1. The compare works on the old count, so the
  // threshold is kept minus one.
  always_ff @(posedge clk) begin
    threshold_one  <= cfg_threshold < COUNT_W'(2);
    threshold_less <= (cfg_threshold == '0) ? '0 : cfg_threshold - COUNT_W'(1);
  end

  // PIPELINES
  for (genvar k = 0; k < 4; k++) begin : g_pipe
    tpf_counter_pipe #(
      .PIPE (2'(k))
    ) u_pipe (
      .clk              (clk),
      .rst              (rst),
      .cfg_enable       (cfg_enable),
      .threshold_one    (threshold_one),
      .threshold_less   (threshold_less),
      .sweep_active     (sweep_active),
      .sweep_row        (sweep_row),
      .dispatch         (evt_queue && evt_treelet[1:0] == 2'(k)),
      .dispatch_treelet (evt_treelet),
      .dispatch_present (evt_present),
      .request          (request[k]),
      .request_treelet  (request_treelet[k]),
      .resolve          (resolve[k]),
      .granted          (granted[k]),
      .busy             (pipe_busy[k]),
      .full             (pipe_full[k]),
      .idle             (pipe_idle[k]),
      .sram_ce          (sram_ce[k]),
      .sram_we          (sram_we[k]),
      .sram_addr        (sram_addr[k]),
      .sram_wdata       (sram_wdata[k]),
      .sram_rdata       (sram_rdata[k])
    );

    tpf_counter_sram u_sram (
      .clk       (clk),
      .rst       (rst),
      .ce        (sram_ce[k]),
      .we        (sram_we[k]),
      .addr      (sram_addr[k]),
      .wdata     (sram_wdata[k]),
      .rdata     (sram_rdata[k]),
      .bist_en   (bist_en),
      .bist_we   (bist_we),
      .bist_re   (bist_re),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_fail (bist_fail[k])
    );
  end

  assign idle = (&pipe_idle) && !evt_queue;

endmodule

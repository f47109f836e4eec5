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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = 1 + SLOT_W + ROW_LINE_W + TAG_W;

  logic rst;

  assign rst = !rst_n;

  // Scan is inserted by the flow.
  assign scan_out = '0;

  // INCOMING ENTRIES
  logic [PORTS-1:0]              in_valid;
  logic [PORTS-1:0][ENTRY_W-1:0] in_entry;

  assign in_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign in_entry[0] = {req0_miss, req0_slot, req0_line, req0_tag};
  assign in_entry[1] = {req1_miss, req1_slot, req1_line, req1_tag};
  assign in_entry[2] = {req2_miss, req2_slot, req2_line, req2_tag};
  assign in_entry[3] = {req3_miss, req3_slot, req3_line, req3_tag};

  // QUEUES
  // A grant to an empty queue takes the incoming entry, which is then not pushed.
  logic [PORTS-1:0]              granted;
  logic [PORTS-1:0]              empty;
  logic [PORTS-1:0][ENTRY_W-1:0] head;
  logic [PORTS-1:0][ENTRY_W-1:0] candidate;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign granted[p] = grant_valid && grant_port == 2'(p);

    tpf_bank_queue #(
      .WIDTH (ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .write      (in_valid[p]),
      .push       (in_valid[p] && !(granted[p] && empty[p])),
      .push_entry (in_entry[p]),
      .pop        (granted[p] && !empty[p]),
      .head       (head[p]),
      .empty      (empty[p])
    );

    assign candidate[p] = empty[p] ? in_entry[p] : head[p];
  end

  // READ CONTROL
  logic                  read_miss;
  logic [SLOT_W-1:0]     read_slot;
  logic [ROW_LINE_W-1:0] read_line;
  logic [TAG_W-1:0]      read_tag;
  logic                  sram_ce;
  logic [7:0]            sram_addr;

  assign {read_miss, read_slot, read_line, read_tag} = candidate[grant_port];

  assign sram_ce = fill_valid || (grant_valid && !read_miss);
  assign sram_addr = fill_valid ? {fill_slot, fill_line} : {read_slot, read_line};

  // LINE SRAMS
  tpf_bank_sram u_sram (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (fill_valid),
    .addr      (sram_addr),
    .wdata     (fill_data),
    .rdata     (ret_data),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

  // READ TAG PIPELINE
  logic              address_valid;
  logic              address_hit;
  logic [1:0]        address_port;
  logic [SLOT_W-1:0] address_slot;
  logic [TAG_W-1:0]  address_tag;
  logic              access_valid;
  logic              access_hit;
  logic [1:0]        access_port;
  logic [SLOT_W-1:0] access_slot;
  logic [TAG_W-1:0]  access_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      access_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      address_valid <= grant_valid;
      access_valid <= address_valid;
      ret_valid <= access_valid;
    end
  end

  // The grant comes from a port, so its registers hold by a data enable rather than a clock
  // gate, whose early clock pin would leave too little of the port budget.
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      address_hit <= !read_miss;
      address_port <= grant_port;
      address_slot <= read_slot;
      address_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    access_hit <= address_hit;
    access_port <= address_port;
    access_slot <= address_slot;
    access_tag <= address_tag;
    ret_hit <= access_hit;
    ret_port <= access_port;
    ret_slot <= access_slot;
    ret_tag <= access_tag;
  end

  // CHECKS
  fill_with_grant: assert property (@(posedge clk) disable iff (rst) !(fill_valid && grant_valid));
  grant_without_entry: assert property (@(posedge clk) disable iff (rst) !(grant_valid && empty[grant_port] && !in_valid[grant_port]));

endmodule

// Register port, clk side: request synchroniser, configuration, statistics and BIST status.
module tpf_regfile
  import tpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // FROM AND TO THE REG_CLK SIDE
  input  logic                     core_req,
  input  logic                     held_we,
  input  logic [7:0]               held_addr,
  input  logic [31:0]              held_wdata,
  output logic                     core_ack,
  output logic                     core_intact,
  output logic [31:0]              held_rdata,

  // CONFIGURATION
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

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_L2_BASE_LO = 8'h02;
  localparam logic [7:0] ADDR_L2_BASE_HI = 8'h03;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h04;
  localparam logic [7:0] ADDR_STAT_FIRST = 8'h08;
  localparam int STATS = 6;

  // REQUEST SYNCHRONISER
  logic req_sync;

  tpf_sync2 u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (req_sync)
  );

  // ACCESS SEQUENCE
  // The held request is sampled once the synchronised request is seen. The address is decoded
  // into one select per register in the next cycle, and the access follows from the selects.
  localparam int SEL_CONTROL = 0;
  localparam int SEL_THRESHOLD = 1;
  localparam int SEL_L2_BASE_LO = 2;
  localparam int SEL_L2_BASE_HI = 3;
  localparam int SEL_BIST_STATUS = 4;
  localparam int SEL_STAT_FIRST = 5;
  localparam int SELECTS = SEL_STAT_FIRST + STATS;

  logic sample;
  logic pending;
  logic decoded;
  logic access;
  logic we_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  logic [SELECTS-1:0] select;
  logic [SELECTS-1:0] write;

  assign sample = !rst && req_sync && !core_ack && !pending && !decoded;
  assign access = !rst && decoded;

  always_ff @(posedge clk) begin
    if (sample) begin
      we_q <= held_we;
      addr_q <= held_addr;
      wdata_q <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      select[SEL_CONTROL] <= addr_q == ADDR_CONTROL;
      select[SEL_THRESHOLD] <= addr_q == ADDR_THRESHOLD;
      select[SEL_L2_BASE_LO] <= addr_q == ADDR_L2_BASE_LO;
      select[SEL_L2_BASE_HI] <= addr_q == ADDR_L2_BASE_HI;
      select[SEL_BIST_STATUS] <= addr_q == ADDR_BIST_STATUS;
      for (int i = 0; i < STATS; i++) begin
        select[SEL_STAT_FIRST + i] <= addr_q == ADDR_STAT_FIRST + 8'(i);
      end
    end
  end

  assign write = (access && we_q) ? select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      decoded <= 1'b0;
    end else begin
      pending <= sample;
      decoded <= pending;
    end
  end

  // ACKNOWLEDGE
  // Not cleared by rst, so a core reset never cuts short an acknowledge that the reg_clk side may
  // be sampling. It falls three cycles after the request, by which time a core reset asserted
  // before the request fell has cleared core_intact.
  logic [1:0] req_history;
  logic released;

  always_ff @(posedge clk) begin
    req_history <= {req_history[0], req_sync};
  end

  assign released = !req_sync && req_history == 2'b00;

  always_ff @(posedge clk) begin
    if (released) begin
      core_ack <= 1'b0;
    end else if (access && req_sync) begin
      core_ack <= 1'b1;
    end
  end

  // Low when a core reset came after the last access, so the reg_clk side asks for the write again.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_intact <= 1'b0;
    end else if (access) begin
      core_intact <= 1'b1;
    end
  end

  // CONFIGURATION
  logic [31:11] l2_base_lo;
  logic [7:0] l2_base_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_threshold <= COUNT_W'(16);
      l2_base_lo <= '0;
      l2_base_hi <= '0;
    end else begin
      if (write[SEL_CONTROL]) begin
        cfg_enable <= wdata_q[0];
      end
      if (write[SEL_THRESHOLD]) begin
        cfg_threshold <= wdata_q[COUNT_W-1:0];
      end
      if (write[SEL_L2_BASE_LO]) begin
        l2_base_lo <= wdata_q[31:11];
      end
      if (write[SEL_L2_BASE_HI]) begin
        l2_base_hi <= wdata_q[7:0];
      end
    end
  end

  assign cfg_l2_base = {l2_base_hi, l2_base_lo};

  // STATISTICS
  // Inputs are registered first because they come from across the band. A write loads the
  // cycle's increment, so no event is lost at the clear.
  logic [STATS-1:0][2:0] increment;
  logic [STATS-1:0][31:0] stat;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment[0] <= stat_hits;
      increment[1] <= stat_misses;
      increment[2] <= {2'b00, stat_fetch};
      increment[3] <= {2'b00, stat_eviction};
      increment[4] <= stat_bad_releases;
      increment[5] <= {2'b00, stat_fill_error};
    end
  end

  // Each counter is split into halves with a registered carry between them, to keep the
  // 32-bit add out of one cycle. The read adds the pending carry back in.
  logic [STATS-1:0][15:0] stat_low;
  logic [STATS-1:0][15:0] stat_high;
  logic [STATS-1:0] stat_carry;

  for (genvar i = 0; i < STATS; i++) begin : g_stat
    logic [16:0] low_sum;

    assign low_sum = {1'b0, stat_low[i]} + 17'(increment[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        stat_low[i] <= '0;
        stat_carry[i] <= 1'b0;
        stat_high[i] <= '0;
      end else if (write[SEL_STAT_FIRST + i]) begin
        stat_low[i] <= 16'(increment[i]);
        stat_carry[i] <= 1'b0;
        stat_high[i] <= '0;
      end else begin
        stat_low[i] <= low_sum[15:0];
        stat_carry[i] <= low_sum[16];
        stat_high[i] <= stat_high[i] + 16'(stat_carry[i]);
      end
    end

    assign stat[i] = {stat_high[i] + 16'(stat_carry[i]), stat_low[i]};
  end

  // BIST STATUS
  // Done and fail are kept after mbist_mode falls and cleared when the next march starts.
  logic status_done;
  logic status_fail;

  always_ff @(posedge clk) begin
    if (rst || bist_running) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
    end else if (bist_done) begin
      status_done <= 1'b1;
      status_fail <= bist_fail;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select[SEL_CONTROL]) begin
      read_value[0] = cfg_enable;
    end
    if (select[SEL_THRESHOLD]) begin
      read_value[COUNT_W-1:0] = cfg_threshold;
    end
    if (select[SEL_L2_BASE_LO]) begin
      read_value[31:11] = l2_base_lo;
    end
    if (select[SEL_L2_BASE_HI]) begin
      read_value[7:0] = l2_base_hi;
    end
    if (select[SEL_BIST_STATUS]) begin
      read_value = {8'h00, bist_fail_addr, 3'b000, bist_fail_macro, 5'b00000, bist_running, status_fail, status_done};
    end
    for (int i = 0; i < STATS; i++) begin
      if (select[SEL_STAT_FIRST + i]) begin
        read_value = stat[i];
      end
    end
  end

  // Loaded only while the acknowledge is low, so it holds still while the reg_clk side samples it.
  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= read_value;
    end
  end

endmodule

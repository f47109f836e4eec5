// Shared sizes of the treelet prefetcher.
package tpf_pkg;

  // PORTS, BANKS AND SLOTS
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int LINE_W = 5;
  localparam int ROW_LINE_W = 3;             // line[4:2], the line within a bank
  localparam int TREELET_W = 22;
  localparam int TAG_W = 20;
  localparam int LINE_BITS = 512;
  localparam int SRAM_BITS = 128;

`ifdef TPF_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `TPF_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 16;
`endif
  localparam int OCC_W = $clog2(QUEUE_DEPTH + 1);

  // RESIDENCY TABLE
  localparam int REF_W = 12;
  localparam int INFLIGHT_W = $clog2(PORTS * BANKS * QUEUE_DEPTH + 16 + 1);
  localparam int FILL_W = 5;

  // COUNTER TABLE
  localparam int COUNT_W = 16;
  localparam int CTAG_W = 12;                // treelet[21:10]

  // L2 LINK
  localparam int L2_ADDR_W = 40;
  localparam int L2_ID_W = 5;

  // TEST
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS + 1;
  localparam int BIST_LATENCY = 4;           // controller output to bist_fail

endpackage

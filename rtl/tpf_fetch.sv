// Slot grant: round-robin over the counter pipelines' pending requests.
module tpf_fetch
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        fetch_enable,
  input  logic [L2_ADDR_W-1:11]       cfg_l2_base,

  // PENDING REQUESTS
  input  logic [3:0]                  request,
  input  logic [3:0][TREELET_W-1:0]   request_treelet,
  output logic [3:0]                  resolve,
  output logic [3:0]                  granted,

  // VICTIM AND AR STAGE
  input  logic                        victim_valid,
  input  logic                        victim_resident,
  input  logic                        ar_free,

  // ALLOCATION
  output logic                        alloc_valid,
  output logic [TREELET_W-1:0]        alloc_treelet,
  output logic [L2_ADDR_W-1:0]        alloc_addr,
  output logic                        stat_eviction
);

  logic [1:0] last_pipe;
  logic [3:0] winner;
  logic       decide;

  // ROUND ROBIN
  always_comb begin
    winner = '0;
    for (int i = 1; i <= 4; i++) begin
      if (winner == '0 && request[2'(last_pipe + 2'(i))])
        winner[2'(last_pipe + 2'(i))] = 1'b1;
    end
  end

  always_comb begin
    alloc_treelet = '0;
    for (int k = 0; k < 4; k++) begin
      if (winner[k])
        alloc_treelet = alloc_treelet | request_treelet[k];
    end
  end

  // GRANT OR DROP
  // Without an evictable slot the request is dropped and its count stays, so
  // the next QUEUE event retries. CONTROL.ENABLE acts at the threshold
  // compare, so requests already waiting are still granted.
  assign decide      = fetch_enable && ar_free && !rst;
  assign resolve     = decide ? winner : '0;
  assign alloc_valid = decide && victim_valid && winner != '0;
  assign granted     = alloc_valid ? winner : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pipe     <= '0;
      stat_eviction <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (resolve[k])
          last_pipe <= 2'(k);
      end
      stat_eviction <= alloc_valid && victim_resident;
    end
  end

  // L2 ADDRESS
  assign alloc_addr = {cfg_l2_base + (L2_ADDR_W-11)'(alloc_treelet), 11'd0};

endmodule

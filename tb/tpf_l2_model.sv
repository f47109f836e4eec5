module tpf_l2_model
  import tpf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // SETTINGS
  int ready_percent = 100;
  bit ready_hold_low = 0;
  int latency_min = 6;
  int latency_max = 14;
  int beat_percent = 100;
  bit interleave = 1;
  bit freeze = 0;
  int error_percent = 0;
  int error_beat_for [logic [39:0]];   // directed errors, by burst address

  // OPEN BURSTS
  typedef struct {
    logic [4:0]  id;
    logic [39:0] address;
    int          beat;
    int          last_beat;
    int          start;
    int          error_beat;
    logic [1:0]  error_response;
  } burst_t;

  burst_t bursts[$];
  int cycle = 0;
  int current = -1;
  int accepted_bursts = 0;

  logic        next_arready;
  logic        next_rvalid;
  logic [4:0]  next_rid;
  logic [511:0] next_rdata;
  logic [1:0]  next_rresp;
  logic        next_rlast;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    next_arready = 0;
    next_rvalid = 0;
    next_rid = 0;
    next_rdata = 0;
    next_rresp = 0;
    next_rlast = 0;
  end

  function automatic int pick_burst();
    int candidates[$];
    for (int i = 0; i < bursts.size(); i++)
      if (bursts[i].start <= cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (!interleave)
      return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // SAMPLE, THEN PREPARE THE NEXT CYCLE
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      bursts.delete();
      current = -1;
      next_arready = 0;
      next_rvalid = 0;
    end
    else begin
      if (arvalid && arready) begin
        burst_t burst;
        burst.id = arid;
        burst.address = araddr;
        burst.beat = 0;
        burst.last_beat = int'(arlen);
        burst.start = cycle + $urandom_range(latency_max, latency_min);
        burst.error_beat = -1;
        burst.error_response = 2'b10;
        if (error_beat_for.exists(araddr)) begin
          burst.error_beat = error_beat_for[araddr];
          error_beat_for.delete(araddr);
        end
        else if (error_percent > 0 && $urandom_range(99) < error_percent)
          burst.error_beat = $urandom_range(31);
        if ($urandom_range(1))
          burst.error_response = 2'b11;
        bursts.push_back(burst);
        accepted_bursts++;
      end

      if (rvalid && rready) begin
        bursts[current].beat++;
        if (rlast)
          bursts.delete(current);
        current = -1;
      end

      if (!(rvalid && !rready)) begin
        next_rvalid = 0;
        if (!freeze && $urandom_range(99) < beat_percent) begin
          current = pick_burst();
          if (current >= 0) begin
            burst_t burst;
            burst = bursts[current];
            next_rvalid = 1;
            next_rid = burst.id;
            next_rlast = burst.beat == burst.last_beat;
            next_rresp = 2'b00;
            next_rdata = line_data(burst.address + 40'(64 * burst.beat));
            if (burst.error_beat >= 0 && burst.beat >= burst.error_beat) begin
              if (burst.beat == burst.error_beat || $urandom_range(1))
                next_rresp = burst.error_response;
              if (burst.beat == burst.error_beat)
                next_rdata = noise();
            end
          end
        end
      end

      next_arready = !ready_hold_low && $urandom_range(99) < ready_percent;
    end
  end

  // DRIVE ON THE FALLING EDGE
  always @(negedge clk) begin
    arready <= rst_n && next_arready;
    rvalid <= rst_n && next_rvalid;
    rid <= next_rid;
    rdata <= next_rdata;
    rresp <= next_rresp;
    rlast <= next_rlast;
  end

  // L2 RESET
  always @(negedge rst_n) begin
    bursts.delete();
    current = -1;
    next_arready = 0;
    next_rvalid = 0;
    arready <= 0;
    rvalid <= 0;
  end

endmodule

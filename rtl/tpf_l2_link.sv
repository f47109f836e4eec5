// L2 read link: AR stage, open-burst and stale flags per ID, R input register.
module tpf_l2_link
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      l2_rst,         // the link's own reset
  input  logic                      core_rst,

  // ALLOCATION
  input  logic                      alloc_valid,
  input  logic [SLOT_W-1:0]         alloc_slot,
  input  logic [L2_ADDR_W-1:0]      alloc_addr,
  output logic                      ar_free,
  output logic [SLOTS-1:0]          id_open_next,   // open flags at the next edge
  output logic                      idle,

  // L2 READ MASTER
  output logic                      l2_arvalid,
  input  logic                      l2_arready,
  output logic [L2_ID_W-1:0]        l2_arid,
  output logic [L2_ADDR_W-1:0]      l2_araddr,
  output logic [7:0]                l2_arlen,
  output logic [2:0]                l2_arsize,
  output logic [1:0]                l2_arburst,
  input  logic                      l2_rvalid,
  output logic                      l2_rready,
  input  logic [L2_ID_W-1:0]        l2_rid,
  input  logic [LINE_BITS-1:0]      l2_rdata,
  input  logic [1:0]                l2_rresp,
  input  logic                      l2_rlast,

  // BEAT TO THE FILL PATH
  output logic                      beat_valid,
  output logic [SLOT_W-1:0]         beat_slot,
  output logic [SLOTS-1:0]          beat_onehot,    // beat_slot decoded
  output logic                      beat_error,
  output logic                      beat_last,
  output logic [LINE_BITS-1:0]      beat_data,

  output logic                      stat_fetch
);

  logic                    spare_valid;
  logic [L2_ID_W-1:0]      spare_id;
  logic [L2_ADDR_W-1:0]    spare_addr;
  logic                    ar_handshake;
  logic                    head_free;
  logic [SLOTS-1:0]        id_open;
  logic [SLOTS-1:0]        id_stale;
  logic [SLOTS-1:0]        open_next;
  logic                    r_valid;
  logic                    r_accept;

  // AR STAGE
  // Two entries, so that a grant never waits on ARREADY in its own cycle.
  // A grant is given only while the second entry is empty.
  assign ar_handshake = l2_arvalid && l2_arready;
  assign head_free    = !l2_arvalid || l2_arready;
  assign ar_free      = !spare_valid;

  always_ff @(posedge clk) begin
    if (l2_rst) begin
      l2_arvalid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      l2_arvalid  <= spare_valid || alloc_valid;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      l2_arid   <= spare_id;
      l2_araddr <= spare_addr;
    end else if (head_free && alloc_valid) begin
      l2_arid   <= alloc_slot;
      l2_araddr <= alloc_addr;
    end
    if (!head_free && alloc_valid) begin
      spare_id   <= alloc_slot;
      spare_addr <= alloc_addr;
    end
  end

  assign l2_arlen   = 8'd31;
  assign l2_arsize  = 3'd6;
  assign l2_arburst = 2'b01;

  // R INPUT REGISTER
  always_ff @(posedge clk) begin
    if (l2_rst) begin
      l2_rready <= 1'b0;
      r_valid   <= 1'b0;
    end else begin
      l2_rready <= 1'b1;
      r_valid   <= r_accept;
    end
  end

  assign r_accept = l2_rvalid && l2_rready;

  always_ff @(posedge clk) begin
    if (r_accept) begin
      beat_slot  <= l2_rid;
      beat_onehot <= SLOTS'(1) << l2_rid;
      beat_error <= l2_rresp[1];
      beat_last  <= l2_rlast;
    end
  end

  // The beat data loads every cycle and is read only behind r_valid. A clock
  // gate here took its enable from l2_rvalid within the cycle, ahead of the
  // gate's early clock, which the tree left 71 ps short.
  always_ff @(posedge clk) begin
    beat_data <= l2_rdata;
  end

  // OPEN AND STALE BURSTS
  // Bursts open at a core reset turn stale: their beats are dropped and the
  // ID stays closed to allocation until RLAST.
  always_comb begin
    open_next = id_open;
    if (r_valid && beat_last)
      open_next[beat_slot] = 1'b0;
    if (alloc_valid)
      open_next[alloc_slot] = 1'b1;
  end

  assign id_open_next = l2_rst ? '0 : open_next;

  always_ff @(posedge clk) begin
    if (l2_rst) begin
      id_open  <= '0;
      id_stale <= '0;
    end else begin
      id_open <= open_next;
      if (core_rst)
        id_stale <= open_next;
      else if (r_valid && beat_last)
        id_stale[beat_slot] <= 1'b0;
    end
  end

  assign beat_valid = r_valid && (beat_onehot & id_stale) == '0 && !core_rst;
  assign idle       = !l2_arvalid && !spare_valid && id_open == '0;

  // STATISTICS
  always_ff @(posedge clk) begin
    if (core_rst)
      stat_fetch <= 1'b0;
    else
      stat_fetch <= ar_handshake && !id_stale[l2_arid];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!l2_rst) begin
      assert (!(alloc_valid && spare_valid))
        else $error("grant with the AR stage full");
      assert (!(alloc_valid && id_open[alloc_slot]))
        else $error("slot %0d allocated while its burst is open", alloc_slot);
    end
  end

endmodule

// Residency table: slot states, lookups, reference and in-flight counts, victim choice.
module tpf_residency
  import tpf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,
  input  logic                              table_clear,

  // REQUEST LOOKUPS
  input  logic [PORTS-1:0]                  lk_valid,
  input  logic [PORTS-1:0][TREELET_W-1:0]   lk_treelet,
  input  logic [PORTS-1:0]                  lk_acquire,
  output logic [PORTS-1:0]                  lk_hit,
  output logic [PORTS-1:0][SLOT_W-1:0]      lk_slot,

  // RETURNED READS
  input  logic [BANKS-1:0]                  done_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]      done_slot,

  // EVENT LOOKUP
  input  logic                              evt_release,
  input  logic [TREELET_W-1:0]              evt_treelet,
  output logic                              evt_present,

  // ALLOCATION
  input  logic                              alloc_valid,
  input  logic [TREELET_W-1:0]              alloc_treelet,
  output logic                              victim_valid,
  output logic [SLOT_W-1:0]                 victim_slot,
  output logic                              victim_resident,
  input  logic [SLOTS-1:0]                  id_open_next,

  // FILL BEATS
  input  logic                              beat_valid,
  input  logic [SLOT_W-1:0]                 beat_slot,
  input  logic                              beat_error,
  input  logic                              beat_last,
  output logic [SLOTS-1:0]                  slot_filling,
  output logic [SLOTS-1:0][FILL_W-1:0]      slot_fill_count,

  // STATISTICS
  output logic [2:0]                        stat_hits,
  output logic [2:0]                        stat_misses,
  output logic                              stat_bad_release
);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    FILLING  = 2'd1,
    FAILED   = 2'd2,
    RESIDENT = 2'd3
  } slot_state_t;

  localparam logic [REF_W-1:0] REF_MAX = '1;

  // SLOT FIELDS
  slot_state_t [SLOTS-1:0]                  state;
  logic [SLOTS-1:0][TREELET_W-1:0]          treelet;
  logic [SLOTS-1:0][REF_W-1:0]              refs;
  logic [SLOTS-1:0][INFLIGHT_W-1:0]         inflight;
  logic [SLOTS-1:0][FILL_W-1:0]             fill_count;
  slot_state_t [SLOTS-1:0]                  state_after;    // state at the next edge, clear included

  // LOOKUP RESULTS
  logic [SLOTS-1:0]                         victim_onehot;
  logic [SLOTS-1:0]                         victim_cut;
  logic [PORTS-1:0]                         victim_hit;
  logic [PORTS-1:0][SLOTS-1:0]              match;
  logic [SLOTS-1:0][3:0]                    slot_room;
  logic [PORTS-1:0][1:0]                    ahead;
  logic [PORTS-1:0]                         acquire_ok;
  logic [SLOTS-1:0]                         evt_match;
  logic [SLOTS-1:0]                         release_slot;
  logic [SLOTS-1:0]                         alloc_slot;
  logic [SLOTS-1:0]                         beat_here;

  // COUNT UPDATES, APPLIED IN THE CYCLE AFTER THE LOOKUP
  logic [PORTS-1:0]                         took_valid;
  logic [PORTS-1:0]                         took_acquire;
  logic [PORTS-1:0][SLOT_W-1:0]             took_slot;
  logic                                     freed_valid;
  logic [SLOT_W-1:0]                        freed_slot;
  logic [SLOTS-1:0]                         took_any;
  logic [SLOTS-1:0]                         took_acquire_any;
  logic [SLOTS-1:0]                         refs_live_zero;   // no references, updates applied
  logic [SLOTS-1:0][4:0]                    refs_live_low;    // low bits of the count plus one, updates applied
  logic [SLOTS-1:0]                         refs_high;        // count at least REF_MAX - 15 before the updates
  logic [SLOTS-1:0]                         idle;             // no references and no reads before the updates

  // VICTIM
  logic [SLOTS-1:0]                         looked_up;      // hit by a lookup of this cycle
  logic [SLOTS-1:0]                         free_next;
  logic [SLOTS-1:0]                         free_first;
  logic [SLOTS-1:0]                         evictable;
  logic [SLOTS-1:0]                         oldest;
  logic [SLOTS-1:0]                         onehot_next;
  logic                                     resident_next;
  logic [SLOT_W-1:0]                        slot_next;
  logic [SLOTS-1:0][SLOTS-1:0]              older_next;     // older_next[j][i]: j allocated first i
  logic                                     age_clk;

  // VICTIM CHOICE
  // The victim of the next cycle is chosen here from the table's next state
  // and registered, so a grant only reads flops. This cycle's hits are not in
  // the next state yet, so they block their slots directly. The counts are
  // judged before this cycle's updates, so a slot whose last read returns or
  // whose last reference is released becomes a candidate one cycle later.
  always_comb begin
    logic [SLOTS-1:0] port_match;
    for (int s = 0; s < SLOTS; s++) begin
      looked_up[s] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_match   = match[p];
        looked_up[s] = looked_up[s] | (lk_valid[p] && port_match[s]);
      end
    end
  end

  always_comb begin
    logic [SLOTS-1:0] older;
    for (int s = 0; s < SLOTS; s++) begin
      free_next[s] = state_after[s] == FREE && !id_open_next[s];
      evictable[s] = state_after[s] == RESIDENT && idle[s] && !took_any[s] && !looked_up[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      free_first[s] = free_next[s];
      for (int j = 0; j < s; j++) begin
        if (free_next[j])
          free_first[s] = 1'b0;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = evictable[i];
      for (int j = 0; j < SLOTS; j++) begin
        older = older_next[j];
        if (j != i && evictable[j] && older[i])
          oldest[i] = 1'b0;
      end
    end
  end

  assign resident_next = free_next == '0;
  assign onehot_next   = resident_next ? oldest : free_first;

  always_comb begin
    slot_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot_next[s])
        slot_next = slot_next | SLOT_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_onehot   <= '0;
      victim_valid    <= 1'b0;
      victim_resident <= 1'b0;
      victim_slot     <= '0;
    end else begin
      victim_onehot   <= onehot_next;
      victim_valid    <= onehot_next != '0;
      victim_resident <= resident_next;
      victim_slot     <= slot_next;
    end
  end

  assign victim_cut = alloc_valid ? victim_onehot : '0;
  assign alloc_slot = victim_cut;

  // REQUEST LOOKUPS
  always_comb begin
    logic [SLOTS-1:0] port_match;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        port_match[s] = treelet[s] == lk_treelet[p] && state[s] == RESIDENT;
      end
      match[p] = port_match;
    end
  end

  // Room for one more reference behind 0 to 3 earlier acquires of the same
  // treelet, judged on the count with last cycle's updates applied. Below
  // REF_MAX - 15 there is always room, so only the low bits are added.
  always_comb begin
    logic [3:0] room_ahead;
    for (int s = 0; s < SLOTS; s++) begin
      for (int a = 0; a < 4; a++) begin
        room_ahead[a] = !refs_high[s] || refs_live_low[s] < 5'd16 - 5'(a);
      end
      slot_room[s] = room_ahead;
    end
  end

  // A slot granted as victim in this cycle answers as a miss. The grant
  // arrives late, so it only masks the finished hit.
  always_comb begin
    logic [SLOTS-1:0] port_match;
    logic [3:0]       port_room;
    for (int p = 0; p < PORTS; p++) begin
      port_match    = match[p];
      port_room     = '0;
      victim_hit[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        port_room     = port_room | (port_match[s] ? slot_room[s] : 4'b0000);
        victim_hit[p] = victim_hit[p] | (port_match[s] && victim_onehot[s]);
      end
      ahead[p] = '0;
      for (int q = 0; q < p; q++) begin
        if (lk_valid[q] && lk_acquire[q] && lk_treelet[q] == lk_treelet[p])
          ahead[p] = ahead[p] + 2'd1;
      end
      acquire_ok[p] = port_room[ahead[p]];
      lk_hit[p]     = (|port_match) && (!lk_acquire[p] || acquire_ok[p]) && !(alloc_valid && victim_hit[p]);
      lk_slot[p]    = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (port_match[s])
          lk_slot[p] = lk_slot[p] | SLOT_W'(s);
      end
    end
  end

  // EVENT LOOKUP
  // A slot being evicted no longer counts as present, the slot being filled
  // does. A free slot keeps its old treelet, so only its state decides.
  always_comb begin
    evt_present = alloc_valid && alloc_treelet == evt_treelet;
    for (int s = 0; s < SLOTS; s++) begin
      evt_match[s]    = treelet[s] == evt_treelet;
      release_slot[s] = evt_release && evt_match[s] && state[s] == RESIDENT && !refs_live_zero[s];
      if (evt_match[s] && state[s] != FREE && !victim_cut[s])
        evt_present = 1'b1;
    end
  end

  // UPDATE STAGE
  // Lookups and releases are registered and counted one cycle later, which
  // keeps the 32-way compare out of the count adders.
  always_ff @(posedge clk) begin
    if (rst || table_clear) begin
      took_valid  <= '0;
      freed_valid <= 1'b0;
    end else begin
      took_valid  <= lk_valid & lk_hit;
      freed_valid <= release_slot != '0;
    end
  end

  always_ff @(posedge clk) begin
    took_acquire <= lk_acquire;
    took_slot    <= lk_slot;
    freed_slot   <= '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (release_slot[s])
        freed_slot <= SLOT_W'(s);
    end
  end

  // SLOT STATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  beat_fill;
    logic                  id_clk;
    logic                  count_clk;
    logic [2:0]            hits;
    logic [2:0]            acquires;
    logic [2:0]            dones;
    logic                  released;
    logic signed [3:0]     inflight_step;
    logic signed [3:0]     refs_step;
    logic [INFLIGHT_W+1:0] inflight_next;
    logic [REF_W+1:0]      refs_next;
    slot_state_t           state_next;

    assign beat_here[s] = beat_valid && beat_slot == SLOT_W'(s);
    assign beat_fill    = beat_here[s] && state[s] == FILLING && !beat_error;

    always_comb begin
      hits     = '0;
      acquires = '0;
      dones    = '0;
      for (int p = 0; p < PORTS; p++) begin
        hits     = hits + 3'(took_valid[p] && took_slot[p] == SLOT_W'(s));
        acquires = acquires + 3'(took_valid[p] && took_slot[p] == SLOT_W'(s) && took_acquire[p]);
      end
      for (int b = 0; b < BANKS; b++) begin
        dones = dones + 3'(done_valid[b] && done_slot[b] == SLOT_W'(s));
      end
    end

    // Net step first, so each count takes one adder.
    assign inflight_step = signed'({1'b0, hits}) - signed'({1'b0, dones});
    assign released      = freed_valid && freed_slot == SLOT_W'(s);
    assign refs_step     = signed'({1'b0, acquires}) - signed'(4'(released));
    assign inflight_next = (INFLIGHT_W+2)'(inflight[s]) + (INFLIGHT_W+2)'(inflight_step);
    assign refs_next     = (REF_W+2)'(refs[s]) + (REF_W+2)'(refs_step);
    assign took_any[s]   = hits != '0;

    // Count views for the lookups and the victim, from the registered counts
    // and the pending step alone, so that no 12-bit adder lies on those paths.
    assign took_acquire_any[s] = acquires != '0;
    assign refs_high[s]        = refs[s][REF_W-1:4] == '1;
    assign refs_live_low[s]    = 5'(refs[s][3:0]) + 5'(acquires) + 5'(!released);
    assign refs_live_zero[s]   = !took_acquire_any[s] && (refs[s] == '0 || (refs[s] == REF_W'(1) && released));
    assign idle[s]             = refs[s] == '0 && inflight[s] == '0;

    always_comb begin
      state_next = slot_state_t'(state[s]);
      if (alloc_slot[s]) begin
        state_next = FILLING;
      end else if (beat_here[s]) begin
        if (state[s] == FILLING && beat_error)
          state_next = slot_state_t'(beat_last ? FREE : FAILED);
        else if (state[s] == FILLING && beat_last)
          state_next = slot_state_t'((fill_count[s] == '1) ? RESIDENT : FREE);
        else if (state[s] == FAILED && beat_last)
          state_next = FREE;
      end
    end

    assign state_after[s] = (rst || table_clear) ? FREE : state_next;

    always_ff @(posedge clk) begin
      if (rst || table_clear) begin
        state[s]    <= FREE;
        refs[s]     <= '0;
        inflight[s] <= '0;
      end else begin
        state[s]    <= state_next;
        refs[s]     <= refs_next[REF_W-1:0];
        inflight[s] <= inflight_next[INFLIGHT_W-1:0];
      end
    end

    // Treelet and fill count load rarely, so they sit behind clock gates.
    tpf_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (alloc_slot[s]),
      .test_enable (test_mode),
      .gclk        (id_clk)
    );

    logic [TREELET_W-1:0] slot_treelet;
    logic [FILL_W-1:0]    slot_count;

    always_ff @(posedge id_clk) begin
      slot_treelet <= alloc_treelet;
    end

    assign treelet[s] = slot_treelet;

    tpf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (alloc_slot[s] || beat_fill),
      .test_enable (test_mode),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      slot_count <= alloc_slot[s] ? '0 : slot_count + FILL_W'(1);
    end

    assign fill_count[s] = slot_count;

    // CHECKS
    always_ff @(posedge clk) begin
      if (!rst && !table_clear) begin
        assert (!(alloc_slot[s] && state[s] != FREE && (state[s] != RESIDENT || !idle[s] || took_any[s])))
          else $error("slot %0d evicted while in use", s);
        assert (inflight_next[INFLIGHT_W+1:INFLIGHT_W] == '0)
          else $error("slot %0d: in-flight count wraps", s);
        assert (refs_next[REF_W+1:REF_W] == '0)
          else $error("slot %0d: reference count wraps", s);
        for (int j = s + 1; j < SLOTS; j++) begin
          assert (state[s] == FREE || state[j] == FREE || treelet[s] != treelet[j])
            else $error("treelet %0h holds slots %0d and %0d", treelet[s], s, j);
        end
      end
    end
  end

  // ALLOCATION AGE
  tpf_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (test_mode),
    .gclk        (age_clk)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
    for (genvar j = 0; j < SLOTS; j++) begin : g_age_col
      if (j < i) begin : g_pair
        // One flop per pair: the newly allocated slot becomes the youngest.
        logic first;
        logic first_next;
        always_comb begin
          if (alloc_slot[i])
            first_next = 1'b1;
          else if (alloc_slot[j])
            first_next = 1'b0;
          else
            first_next = first;
        end
        always_ff @(posedge age_clk) begin
          first <= first_next;
        end
        assign older_next[j][i] = first_next;
        assign older_next[i][j] = !first_next;
      end else if (j == i) begin : g_self
        assign older_next[j][i] = 1'b0;
      end
    end
  end

  // STATISTICS
  logic [2:0] hit_total;
  logic [2:0] miss_total;

  always_comb begin
    hit_total  = '0;
    miss_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      hit_total  = hit_total + 3'(lk_valid[p] && lk_hit[p]);
      miss_total = miss_total + 3'(lk_valid[p] && !lk_hit[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_hits        <= '0;
      stat_misses      <= '0;
      stat_bad_release <= 1'b0;
    end else begin
      stat_hits        <= hit_total;
      stat_misses      <= miss_total;
      stat_bad_release <= evt_release && release_slot == '0;
    end
  end

  // FILL VIEW
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_filling[s] = state[s] == FILLING;
    end
  end

  assign slot_fill_count = fill_count;

endmodule

module tpf_ref
  import tpf_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         l2_rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,

  input logic [3:0]   req_valid,
  input logic [3:0]   req_ready,
  input logic [47:0]  req_data [4],
  input logic [3:0]   ret_valid,
  input logic [3:0]   ret_hit,
  input logic [19:0]  ret_tag [4],
  input logic [511:0] ret_data [4],
  input logic [3:0]   evt_valid,
  input logic [3:0]   evt_ready,
  input logic [23:0]  evt_data [4],

  input logic         l2_arvalid,
  input logic         l2_arready,
  input logic [4:0]   l2_arid,
  input logic [39:0]  l2_araddr,
  input logic [7:0]   l2_arlen,
  input logic [2:0]   l2_arsize,
  input logic [1:0]   l2_arburst,
  input logic         l2_rvalid,
  input logic         l2_rready,
  input logic [4:0]   l2_rid,
  input logic [1:0]   l2_rresp,
  input logic         l2_rlast,

  input logic         reg_req,
  input logic         reg_ack,
  input logic         reg_we,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [31:0]  reg_rdata,

  input logic         mbist_mode,
  input logic         bist_done,
  input logic         bist_fail
);

  // TIMING FREEDOM
  // Either outcome is accepted inside these windows of cycles; fixed timing is
  // checked to the cycle.
  localparam int INF = 32'h3fff_ffff;
  localparam int NODE_LATENCY = 7;       // uncontended request to return
  localparam int NODE_LIMIT = 8;
  localparam int FETCH_LIMIT = 8;
  localparam int GRANT_TO_AR = 1;        // grant cycle to first ARVALID cycle
  localparam int RESIDENT_FIRST = 2;     // RLAST handshake to the first lookup that may hit
  localparam int RESIDENT_DELAY = 5;     // RLAST handshake to the first lookup that must hit
  localparam int FREE_DELAY = 4;         // RLAST of a failed burst to a certain free slot
  localparam int RESET_OUT = 1;          // reset pin seen low to ports, returns and L2 handshakes low
  localparam int RESET_IN = 3;           // reset pin seen low to internal effect, banks included
  localparam int RESET_END = 5;          // reset pin seen high to L2 RREADY high
  localparam int MBIST_OUT = 5;          // mbist_mode fall to the residency clear
  localparam int SWEEP = 256;
  localparam int MBIST_IN = 4;           // mbist_mode to ready low
  localparam int RELEASE_MIN = 2;        // release handshake to its earliest and latest effect
  localparam int RELEASE_MAX = 4;
  localparam int CLEAR_AHEAD = 4;        // grant clear seen or not by events this close
  localparam int CLEAR_AFTER = 1;
  localparam int DEFER = 24;             // events are judged this many cycles late
  localparam int MAX_REFS = 4095;

  // ERRORS
  int cycle = 0;
  int errors = 0;
  bit debug = 0;
  initial debug = $test$plusargs("debug");

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // CONFIGURATION (certain value and the alternative while a write is pending)
  int threshold = 16;
  int threshold_other = 16;
  bit enable = 1;
  bit enable_other = 1;
  logic [39:0] base = 0;
  logic [39:0] base_other = 0;
  logic [39:0] base_pending_value = 0;

  // STATISTICS (lower and upper bound, write-clear at quiet times)
  int stat_lo [6];
  int stat_hi [6];
  localparam int S_HITS = 0;
  localparam int S_MISSES = 1;
  localparam int S_FETCHES = 2;
  localparam int S_EVICTIONS = 3;
  localparam int S_BAD_RELEASES = 4;
  localparam int S_FILL_ERRORS = 5;

  function automatic void count(int index, bit certain = 1);
    stat_hi[index]++;
    if (certain)
      stat_lo[index]++;
  endfunction

  // RESET AND MODE HISTORY
  int core_epoch = 0;
  bit core_low = 0;
  int core_assert = -INF;
  int core_release = -INF;
  bit l2_low = 0;
  int l2_assert = -INF;
  int l2_release = -INF;
  bit mbist_high = 0;
  int mbist_rise = -INF;
  int mbist_fall = -INF;
  bit started = 0;
  bit bist_done_seen = 0;
  int last_return = -INF;
  int march_begun = -1;                  // cycle of the first march write seen, -1 before it
  int march_writes_seen = 0;
  bit ports_opened = 0;
  int event_wait [4] = '{0, 0, 0, 0};
  int event_wait_max = 0;

  function automatic bit core_disturbed(int from, int to);
    if (core_assert <= to + RESET_IN && (core_low || core_release + SWEEP + 8 >= from))
      return 1;
    if (mbist_rise <= to + MBIST_IN && (mbist_high || mbist_fall + SWEEP + 8 >= from))
      return 1;
    return 0;
  endfunction

  // REQUESTS
  typedef struct {
    int    port;
    int    tag;
    int    treelet;
    int    line;
    bit    acquire;
    int    handshake;
    int    epoch;
    int    own_waiting;                  // the same port's earlier requests to the bank granted after this handshake
  } request_t;

  typedef struct {
    int lookup;
    int record;
    int port;
  } acquire_t;

  acquire_t same_cycle_acquires [$];

  // A miss on a resident slot is judged once no granted AR can still be hidden
  // behind one that waits for ARREADY, because that grant may have taken the slot.
  typedef struct {
    int    record;
    int    lookup;
    int    finish;
    string text;
  } doubt_t;

  doubt_t doubtful_misses [$];
  int last_stall = -1;

  function automatic void doubt_miss(int record, int lookup, int finish, string text);
    doubt_t doubt;
    doubt.record = record;
    doubt.lookup = lookup;
    doubt.finish = finish;
    doubt.text = text;
    doubtful_misses.push_back(doubt);
  endfunction

  function automatic void judge_misses(int now);
    while (doubtful_misses.size() > 0 && last_stall < now - 2 && doubtful_misses[0].finish < now - 2) begin
      doubt_t doubt;
      doubt = doubtful_misses.pop_front();
      if (certainly_resident(doubt.record, doubt.lookup))
        fail(doubt.text);
    end
  endfunction

  request_t outstanding [4][int];
  request_t reset_dropped [$];
  int order [4][4][$];
  int pending_acquires [int];            // acquires on a treelet not yet returned

  // RESIDENCY RECORDS
  // One record per allocation. A record's hit window opens after its RLAST and
  // closes at the grant that evicts it, at a core reset or at MBIST exit.
  typedef struct {
    int          slot;
    int          treelet;
    logic [39:0] address;
    int          grant;                  // latest possible grant cycle
    int          grant_lo;               // earliest, earlier only behind a stalled AR
    int          last_beat;
    bit          failed;
    int          end_lo;
    int          end_hi;
    int          free_since;             // slot certainly free from here until the grant, INF if not
    int          acquire_lookups [$];
    int          hit_lookups [$];
    int          hit_returns [$];
    int          good_releases [$];
    int          maybe_releases [$];
  } record_t;

  record_t records [int];
  int next_record = 0;
  int slot_record [32];
  int treelet_records [int][$];
  int slot_free_since [32];              // certainly free from this cycle, INF while allocated

  // L2 LINK
  bit id_open [32];
  int id_epoch [32];
  int id_beats [32];
  int id_close [32];
  bit id_stale [32];
  bit id_failed [32];
  int id_record [32];
  bit ar_previous_valid = 0;
  bit ar_previous_ready = 0;
  logic [4:0] ar_previous_id;
  logic [39:0] ar_previous_address;
  logic [7:0] ar_previous_len;
  logic [2:0] ar_previous_size;
  logic [1:0] ar_previous_burst;
  int ar_rise_epoch;
  bit ar_rise_stale = 0;
  int ar_previous_rise = 0;
  bit ar_waited = 0;                     // the AR on the pins has waited for ARREADY
  int ar_rises [int][$];                 // first ARVALID cycles per treelet

  // PER-CYCLE HISTORY
  logic [3:0] history_crowded [$];       // banks named twice in the cycle
  logic [3:0] history_fill [$];          // banks written by an R beat taken in the cycle
  logic [3:0] fill_banks;

  typedef struct {
    int port;
    int bank;
    int handshake;
    int finish;
  } finished_t;

  finished_t finished [$];
  bit history_stall [$];                 // ARVALID high without ARREADY
  int history_ar_free [$];               // running count of cycles with ARVALID low

  // FIGURES
  int node_latency_max = 0;
  int fetch_latency_max = 0;
  int fetch_latency_samples = 0;
  int window_start = INF;
  int window_end = INF;
  longint window_bytes = 0;
  int returns_total = 0;
  int hits_total = 0;
  int bank_hits [4] = '{0, 0, 0, 0};
  int uncontended_total = 0;
  int uncontended_port [4] = '{0, 0, 0, 0};
  int outstanding_peak = 0;
  int wait_judged = 0;
  int wait_slack_min = INF;

  initial begin
    for (int s = 0; s < 32; s++) begin
      slot_record[s] = -1;
      slot_free_since[s] = 0;
      id_open[s] = 0;
      id_close[s] = -INF;
      id_beats[s] = 0;
      id_stale[s] = 0;
      id_failed[s] = 0;
      id_record[s] = -1;
    end
    for (int i = 0; i < 6; i++) begin
      stat_lo[i] = 0;
      stat_hi[i] = 0;
    end
    for (int i = 0; i < 1024; i++)
      counters[i].last_raise = -INF;
  end

  // COUNTER TABLE
  typedef struct {
    bit valid;
    int tag;
    int lo;
    int hi;
    int ambiguous;
    int clears [$];                      // earliest grant cycle of each clear
    int clear_ends [$];                  // first event that surely counts after it
    int last_raise;                      // latest event that may have raised a request
  } counter_t;

  counter_t counters [1024];

  // DEFERRED TIMELINE
  // Events, grants and table clears are judged DEFER cycles late, once every
  // AR that they could cause has been seen. Nothing is judged while an AR waits
  // for ARREADY, because a grant held behind it (an eviction too) surfaces only
  // after its handshake, however long ARREADY stays low.
  typedef enum {ITEM_EVENT, ITEM_GRANT, ITEM_CLEAR} item_kind_t;
  typedef struct {
    int         key;
    item_kind_t kind;
    int         cycle;
    int         event_kind;
    int         treelet;
    int         port;
    int         threshold_lo;
    int         threshold_hi;
    bit         enable_maybe;
    bit         enable_surely;
  } item_t;

  item_t timeline [$];

  function automatic void schedule(item_t item);
    int position;
    position = timeline.size();
    while (position > 0 && timeline[position - 1].key > item.key)
      position--;
    timeline.insert(position, item);
  endfunction

  typedef struct {
    int treelet;
    int handshake;
  } possible_t;

  possible_t possible_requests [$];

  typedef struct {
    int treelet;
    int handshake;
    int deadline;
  } obligation_t;

  obligation_t late_fetches [$];

  typedef struct {
    int record;
    int grant;
    int grant_lo;
    int older [$];
  } eviction_t;

  eviction_t evictions [$];

  // HELPERS
  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic bit possibly_resident(int id, int lookup);
    record_t record;
    record = records[id];
    return !record.failed && record.last_beat >= 0 && lookup >= record.last_beat + RESIDENT_FIRST && lookup < record.end_hi;
  endfunction

  function automatic bit certainly_resident(int id, int lookup);
    record_t record;
    record = records[id];
    return !record.failed && record.last_beat >= 0 && lookup >= record.last_beat + RESIDENT_DELAY && lookup < record.end_lo;
  endfunction

  // Allocated (filling, failed or resident) at the lookup for certain or maybe.
  function automatic bit blocked(int treelet, int lookup, bit certain);
    if (!treelet_records.exists(treelet))
      return 0;
    foreach (treelet_records[treelet][i]) begin
      record_t record;
      record = records[treelet_records[treelet][i]];
      if (certain && record.grant < lookup && record.end_lo > lookup)
        return 1;
      if (!certain && record.grant_lo <= lookup && record.end_hi > lookup)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit slot_certainly_free(int slot, int at);
    return slot_record[slot] < 0 && slot_free_since[slot] <= at && !id_open[slot] && id_close[slot] + FREE_DELAY <= at;
  endfunction

  function automatic bit stalled(int from, int to);
    for (int c = from; c <= to && c < history_stall.size(); c++)
      if (c >= 0 && history_stall[c])
        return 1;
    return 0;
  endfunction

  function automatic int ar_free_between(int from, int to);
    if (from < 0)
      from = 0;
    if (to >= history_ar_free.size())
      to = history_ar_free.size() - 1;
    if (to <= from)
      return 0;
    return history_ar_free[to] - history_ar_free[from];
  endfunction

  // Uncontended: no other request named the bank in the handshake cycle, no fill
  // wrote it nearby, and no earlier request of the bank or the port was still
  // waiting when this one would have been granted.
  function automatic bit uncontended(request_t request, int now);
    int bank;
    bank = request.line % 4;
    if (request.handshake < 20 || history_crowded[request.handshake][bank])
      return 0;
    for (int c = request.handshake - 4; c <= request.handshake + 4; c++)
      if (history_fill[c][bank])
        return 0;
    for (int p = 0; p < 4; p++)
      foreach (outstanding[p][tag])
        if (outstanding[p][tag].handshake < request.handshake && (p == request.port || outstanding[p][tag].line % 4 == bank))
          return 0;
    foreach (finished[i])
      if (finished[i].handshake < request.handshake && finished[i].finish >= request.handshake + NODE_LATENCY
          && (finished[i].port == request.port || finished[i].bank == bank))
        return 0;
    return 1;
  endfunction

  function automatic void end_record(int id, int end_lo, int end_hi);
    if (records[id].end_hi == INF) begin
      records[id].end_lo = end_lo;
      records[id].end_hi = end_hi;
    end
  endfunction

  // Clears the residency table and the counter table, as a core reset or MBIST exit does.
  function automatic void clear_residency(int from, int to);
    for (int s = 0; s < 32; s++) begin
      if (slot_record[s] >= 0)
        end_record(slot_record[s], from, to);
      slot_record[s] = -1;
      if (slot_free_since[s] < to)
        slot_free_since[s] = to;
    end
  endfunction

  // A count made this close to a core reset may be wiped by it. A count from before
  // the reset must not be seen at all.
  function automatic bit near_reset(int at);
    return at >= core_assert - 2 && at <= core_assert + RESET_IN;
  endfunction

  function automatic bit before_reset(int at);
    return at < core_assert - 2;
  endfunction

  // RETURNS
  // A line as the four macros of its bank return it, with the stuck cells of
  // the fault model at its row applied.
  function automatic logic [511:0] line_as_read(int record, int line);
    logic [511:0] data;
    int row;
    data = line_data(records[record].address + 40'(64 * line));
    row = 8 * records[record].slot + line / 4;
    tpf_sram_fault::load_plusarg();
    for (int i = 0; i < tpf_sram_fault::fault_count; i++)
      if (tpf_sram_fault::fault_macro[i] < 16 && tpf_sram_fault::fault_macro[i] / 4 == line % 4
          && tpf_sram_fault::fault_row[i] == row && tpf_sram_fault::fault_bit[i] < 128)
        data[128 * (tpf_sram_fault::fault_macro[i] % 4) + tpf_sram_fault::fault_bit[i]] = tpf_sram_fault::fault_value[i];
    return data;
  endfunction

  function automatic void check_return(int port, int now);
    int tag;
    int bank;
    request_t request;
    int lookup;
    bit hit;
    int candidate;
    bit maybe_hit;
    bit surely_hit;
    bit counted;
    counted = 1;
    tag = int'(ret_tag[port]);
    hit = ret_hit[port];
    if (debug)
      $display("return port %0d tag %0h hit %0b at %0d", port, tag, hit, now);
    if (!outstanding[port].exists(tag)) begin
      fail($sformatf("port %0d returned tag %0h that is not outstanding", port, tag));
      return;
    end
    request = outstanding[port][tag];
    bank = request.line % 4;
    if (order[port][bank].size() == 0 || order[port][bank][0] != tag)
      fail($sformatf("port %0d tag %0h returned out of order for bank %0d (expected tag %0h)", port, tag, bank,
                     order[port][bank].size() ? order[port][bank][0] : -1));
    foreach (order[port][bank][i])
      if (order[port][bank][i] == tag) begin
        order[port][bank].delete(i);
        break;
      end
    outstanding[port].delete(tag);

    // Later requests of the port to the bank handshaken at least NODE_LATENCY cycles ago were
    // already with the matcher when this one was granted.
    foreach (order[port][bank][i])
      if (outstanding[port][order[port][bank][i]].handshake + NODE_LATENCY <= now)
        outstanding[port][order[port][bank][i]].own_waiting++;

    finished.push_back('{port: port, bank: bank, handshake: request.handshake, finish: now});
    while (finished.size() > 0 && finished[0].finish < now - 200)
      void'(finished.pop_front());
    if (request.acquire)
      pending_acquires[request.treelet]--;
    lookup = request.handshake + 1;
    returns_total++;

    // latency without contention
    if (request.epoch == core_epoch && uncontended(request, now) && !core_disturbed(request.handshake - 16, now)) begin
      int latency;
      latency = now - request.handshake;
      uncontended_total++;
      uncontended_port[port]++;
      if (latency > node_latency_max)
        node_latency_max = latency;
      if (latency != NODE_LATENCY)
        fail($sformatf("port %0d tag %0h uncontended latency %0d, expected %0d", port, tag, latency, NODE_LATENCY));
    end
    if (now - request.handshake > 2000)
      fail($sformatf("port %0d tag %0h took %0d cycles", port, tag, now - request.handshake));

    // The matcher's first diagonal moves on in every cycle without a fill write and holds on a
    // waiting head, so a head is granted within four cycles plus one for each fill cycle. The
    // matcher sees the request in cycle 1 and a fill one cycle after its R beat, and a grant
    // returns six cycles later.
    if (request.epoch == core_epoch && !core_disturbed(request.handshake - 16, now)) begin
      int fills;
      int bound;
      fills = 0;
      for (int c = request.handshake; c < now - NODE_LATENCY; c++)
        if (history_fill[c] != 0)
          fills++;
      bound = NODE_LATENCY + 4 * request.own_waiting + 3 + fills;
      wait_judged++;
      if (bound - (now - request.handshake) < wait_slack_min)
        wait_slack_min = bound - (now - request.handshake);
      if (now - request.handshake > bound)
        fail($sformatf("port %0d tag %0h waited %0d cycles for bank %0d, over %0d + 4 x %0d of its own + 3 + %0d fill cycles",
                       port, tag, now - request.handshake, bank, NODE_LATENCY, request.own_waiting, fills));
    end

    // which allocation could serve it
    candidate = -1;
    maybe_hit = 0;
    surely_hit = 0;
    if (treelet_records.exists(request.treelet))
      foreach (treelet_records[request.treelet][i]) begin
        int id;
        id = treelet_records[request.treelet][i];
        if (possibly_resident(id, lookup)) begin
          candidate = id;
          maybe_hit = 1;
          if (certainly_resident(id, lookup))
            surely_hit = 1;
        end
      end

    // reference count at the lookup
    if (request.acquire && candidate >= 0) begin
      int taken;
      int released_early;
      int released_late;
      int unknown;
      taken = 0;
      foreach (records[candidate].acquire_lookups[i])
        if (records[candidate].acquire_lookups[i] < lookup)
          taken++;
      released_early = 0;
      released_late = 0;
      foreach (records[candidate].good_releases[i]) begin
        if (records[candidate].good_releases[i] + RELEASE_MIN <= lookup)
          released_early++;
        if (records[candidate].good_releases[i] + RELEASE_MAX <= lookup)
          released_late++;
      end
      foreach (records[candidate].maybe_releases[i])
        if (records[candidate].maybe_releases[i] + RELEASE_MIN <= lookup)
          released_early++;
      unknown = pending_acquires.exists(request.treelet) ? pending_acquires[request.treelet] : 0;
      foreach (same_cycle_acquires[i])
        if (same_cycle_acquires[i].lookup == lookup && same_cycle_acquires[i].record == candidate && same_cycle_acquires[i].port < port)
          taken++;
      if (taken - released_early >= MAX_REFS && hit)
        fail($sformatf("port %0d tag %0h acquired treelet %0h beyond %0d references", port, tag, request.treelet, MAX_REFS));
      if (taken + unknown - released_late < MAX_REFS && !hit && surely_hit && request.epoch == core_epoch)
        doubt_miss(candidate, lookup, now, $sformatf("port %0d tag %0h acquire missed resident treelet %0h with %0d references",
                                                     port, tag, request.treelet, taken - released_late));
    end
    else if (!hit && surely_hit && request.epoch == core_epoch)
      doubt_miss(candidate, lookup, now, $sformatf("port %0d tag %0h missed resident treelet %0h line %0d (lookup %0d)",
                                                   port, tag, request.treelet, request.line, lookup));

    if (before_reset(lookup))
      counted = 0;
    if (hit) begin
      if (!maybe_hit)
        fail($sformatf("port %0d tag %0h hit treelet %0h that was not resident at lookup %0d", port, tag, request.treelet, lookup));
      else if (ret_data[port] !== line_as_read(candidate, request.line))
        fail($sformatf("port %0d tag %0h treelet %0h line %0d returned wrong data", port, tag, request.treelet, request.line));
      if (candidate >= 0) begin
        records[candidate].hit_lookups.push_back(lookup);
        records[candidate].hit_returns.push_back(now);
        if (request.acquire) begin
          records[candidate].acquire_lookups.push_back(lookup);
          same_cycle_acquires.push_back('{lookup: lookup, record: candidate, port: port});
        end
      end
      if (counted)
        count(S_HITS, !near_reset(lookup));
      hits_total++;
      bank_hits[bank]++;
      if (now >= window_start && now < window_end)
        window_bytes += 64;
    end
    else if (counted)
      count(S_MISSES, !near_reset(lookup));
  endfunction

  // EVENTS, JUDGED LATE
  function automatic void judge_queue(int handshake, int treelet, item_t item);
    int index;
    int tag;
    int lookup;
    int threshold_lo;
    int threshold_hi;
    bit raise_maybe;
    bit raise_surely;
    bit near;
    index = treelet % 1024;
    tag = treelet / 1024;
    lookup = handshake + 1;

    // counter update, with the grant clear seen or not near a grant
    while (counters[index].clears.size() > 0 && counters[index].clear_ends[0] <= handshake) begin
      counters[index].lo = 0;
      counters[index].hi = counters[index].ambiguous;
      counters[index].ambiguous = 0;
      void'(counters[index].clears.pop_front());
      void'(counters[index].clear_ends.pop_front());
    end
    // only an event after the one that raised the request can see its clear
    near = counters[index].clears.size() > 0 && counters[index].clears[0] - CLEAR_AHEAD <= handshake
           && counters[index].last_raise >= counters[index].clears[0] - CLEAR_AHEAD - 8 && counters[index].last_raise < handshake;
    if (!counters[index].valid || counters[index].tag != tag) begin
      counters[index].valid = 1;
      counters[index].tag = tag;
      counters[index].lo = 1;
      counters[index].hi = 1;
      if (near) begin
        counters[index].lo = 0;
        counters[index].ambiguous++;
      end
    end
    else if (near) begin
      counters[index].ambiguous++;
      counters[index].lo = 1;
      counters[index].hi = saturate(counters[index].hi + 1);
    end
    else begin
      counters[index].lo = saturate(counters[index].lo + 1);
      counters[index].hi = saturate(counters[index].hi + 1);
    end

    threshold_lo = item.threshold_lo;
    threshold_hi = item.threshold_hi;
    raise_maybe = item.enable_maybe && counters[index].hi >= threshold_lo;
    raise_surely = item.enable_surely && counters[index].lo >= threshold_hi;

    if (debug)
      $display("judge QUEUE %0h at %0d: count %0d..%0d threshold %0d..%0d enable %0b/%0b blocked %0b/%0b", treelet, handshake,
               counters[index].lo, counters[index].hi, threshold_lo, threshold_hi, item.enable_maybe, item.enable_surely,
               blocked(treelet, lookup, 1), blocked(treelet, lookup, 0));
    if (raise_maybe)
      counters[index].last_raise = handshake;
    if (raise_maybe && !blocked(treelet, lookup, 1))
      possible_requests.push_back('{treelet: treelet, handshake: handshake});

    // a crossing with a free slot must reach ARVALID within the limit
    if (raise_surely && !blocked(treelet, lookup, 0) && !core_disturbed(handshake - 2, handshake + FETCH_LIMIT + 2)) begin
      int free_slots;
      int rivals;
      int rise;
      free_slots = 0;
      for (int s = 0; s < 32; s++)
        if (slot_certainly_free(s, handshake)
            || (slot_record[s] >= 0 && records[slot_record[s]].grant > handshake && records[slot_record[s]].free_since <= handshake))
          free_slots++;
      rivals = 0;
      foreach (possible_requests[i])
        if (possible_requests[i].treelet != treelet && possible_requests[i].handshake >= handshake - FETCH_LIMIT)
          rivals++;
      foreach (timeline[i])
        if (timeline[i].kind == ITEM_EVENT && timeline[i].event_kind == QUEUE && timeline[i].cycle <= handshake + FETCH_LIMIT)
          rivals++;
      rise = INF;
      if (ar_rises.exists(treelet))
        foreach (ar_rises[treelet][i])
          if (ar_rises[treelet][i] > handshake && ar_rises[treelet][i] < rise)
            rise = ar_rises[treelet][i];
      if (debug)
        $display("  free %0d rivals %0d rise %0d", free_slots, rivals, rise);
      if (free_slots > rivals) begin
        if (stalled(handshake, handshake + FETCH_LIMIT))
          late_fetches.push_back('{treelet: treelet, handshake: handshake, deadline: handshake + 400});
        else if (rise - handshake > FETCH_LIMIT)
          fail($sformatf("QUEUE for treelet %0h at cycle %0d crossed %0d with a slot free but ARVALID came %s",
                         treelet, handshake, threshold_hi, rise == INF ? "never" : $sformatf("at cycle %0d", rise)));
        else begin
          fetch_latency_samples++;
          if (rise - handshake > fetch_latency_max)
            fetch_latency_max = rise - handshake;
        end
      end
    end
  endfunction

  function automatic void judge_release(int handshake, int treelet);
    int lookup;
    int candidate;
    bit surely;
    bit certain;
    certain = !near_reset(handshake);
    lookup = handshake + 1;
    candidate = -1;
    surely = 0;
    if (treelet_records.exists(treelet))
      foreach (treelet_records[treelet][i])
        if (possibly_resident(treelet_records[treelet][i], lookup)) begin
          candidate = treelet_records[treelet][i];
          surely = certainly_resident(candidate, lookup);
        end
    if (candidate < 0) begin
      if (!before_reset(handshake))
        count(S_BAD_RELEASES, certain);
      if (debug)
        $display("RELEASE %0h at %0d finds no slot", treelet, handshake);
      return;
    end
    if (!surely) begin
      if (!before_reset(handshake))
        count(S_BAD_RELEASES, 0);
      records[candidate].maybe_releases.push_back(handshake);
      return;
    end
    begin
      int taken;
      int unsure;
      int low;
      int high;
      taken = 0;
      unsure = 0;
      foreach (records[candidate].acquire_lookups[i]) begin
        if (records[candidate].acquire_lookups[i] < lookup)
          taken++;
        else if (records[candidate].acquire_lookups[i] == lookup)
          unsure++;
      end
      unsure += pending_acquires.exists(treelet) ? pending_acquires[treelet] : 0;
      low = taken - records[candidate].good_releases.size() - records[candidate].maybe_releases.size();
      high = taken + unsure - records[candidate].good_releases.size();
      if (debug)
        $display("RELEASE %0h at %0d: references %0d..%0d", treelet, handshake, low, high);
      if (high <= 0 && !before_reset(handshake))
        count(S_BAD_RELEASES, certain);
      else if (low > 0)
        records[candidate].good_releases.push_back(handshake);
      else begin
        if (!before_reset(handshake))
          count(S_BAD_RELEASES, 0);
        records[candidate].maybe_releases.push_back(handshake);
      end
    end
  endfunction

  // A grant must follow from a crossing whose request was still alive.
  function automatic void judge_grant(int grant, int treelet);
    bit found;
    found = 0;
    foreach (possible_requests[i])
      if (possible_requests[i].treelet == treelet && possible_requests[i].handshake + 1 <= grant
          && ar_free_between(possible_requests[i].handshake + 4, grant) < 8)
        found = 1;
    if (!found)
      fail($sformatf("fetch of treelet %0h granted at cycle %0d without a live crossing", treelet, grant));
    for (int i = possible_requests.size() - 1; i >= 0; i--)
      if (possible_requests[i].treelet == treelet && possible_requests[i].handshake + 1 <= grant)
        possible_requests.delete(i);
    foreach (late_fetches[i])
      if (late_fetches[i].treelet == treelet && late_fetches[i].handshake < grant)
        late_fetches[i].deadline = -1;
  endfunction

  function automatic void run_timeline(int now);
    while (timeline.size() > 0 && timeline[0].cycle + DEFER <= now && last_stall < now - 2) begin
      item_t item;
      item = timeline.pop_front();
      case (item.kind)
        ITEM_EVENT:
          if (item.event_kind == QUEUE)
            judge_queue(item.cycle, item.treelet, item);
          else if (item.event_kind == RELEASE)
            judge_release(item.cycle, item.treelet);
        ITEM_GRANT:
          judge_grant(item.cycle, item.treelet);
        ITEM_CLEAR: begin
          for (int i = 0; i < 1024; i++) begin
            counters[i].valid = 0;
            counters[i].lo = 0;
            counters[i].hi = 0;
            counters[i].ambiguous = 0;
            counters[i].clears.delete();
            counters[i].clear_ends.delete();
            counters[i].last_raise = -INF;
          end
          possible_requests.delete();
          foreach (late_fetches[i])
            late_fetches[i].deadline = -1;
        end
      endcase
    end

    // expire requests that the fetch unit has had every chance to take
    for (int i = possible_requests.size() - 1; i >= 0; i--)
      if (ar_free_between(possible_requests[i].handshake + 4, now - DEFER) >= 8 && possible_requests[i].handshake + 64 < now - DEFER)
        possible_requests.delete(i);

    for (int i = late_fetches.size() - 1; i >= 0; i--) begin
      if (late_fetches[i].deadline < 0)
        late_fetches.delete(i);
      else if (late_fetches[i].deadline < now) begin
        fail($sformatf("QUEUE for treelet %0h at cycle %0d crossed with a slot free and was never fetched",
                       late_fetches[i].treelet, late_fetches[i].handshake));
        late_fetches.delete(i);
      end
    end
  endfunction

  // EVICTIONS, JUDGED ONCE THE READS BEFORE THE GRANT HAVE RETURNED
  function automatic bit reads_before_pending(int treelet, int grant);
    for (int p = 0; p < 4; p++)
      foreach (outstanding[p][tag])
        if (outstanding[p][tag].treelet == treelet && outstanding[p][tag].handshake + 1 < grant)
          return 1;
    return 0;
  endfunction

  // Acquires that hit before taken_before, less every RELEASE that may have acted by released_by.
  function automatic int references_at(int id, int taken_before, int released_by);
    int taken;
    int released;
    taken = 0;
    released = 0;
    foreach (records[id].acquire_lookups[i])
      if (records[id].acquire_lookups[i] < taken_before)
        taken++;
    foreach (records[id].good_releases[i])
      if (records[id].good_releases[i] + RELEASE_MIN <= released_by)
        released++;
    foreach (records[id].maybe_releases[i])
      if (records[id].maybe_releases[i] + RELEASE_MIN <= released_by)
        released++;
    return taken - released;
  endfunction

  function automatic bit timeline_reaches(int at);
    foreach (timeline[i])
      if (timeline[i].cycle <= at)
        return 1;
    return 0;
  endfunction

  // A RELEASE before the grant may still wait in the timeline behind a stalled
  // AR, so an eviction is judged only once the timeline has passed its grant.
  function automatic void judge_evictions(int now);
    for (int i = evictions.size() - 1; i >= 0; i--) begin
      eviction_t eviction;
      int id;
      eviction = evictions[i];
      id = eviction.record;
      if (now < eviction.grant + DEFER + 2 || timeline_reaches(eviction.grant))
        continue;
      if (reads_before_pending(records[id].treelet, eviction.grant) && now < eviction.grant + 3000)
        continue;
      if (references_at(id, eviction.grant_lo, eviction.grant) > 0 && debug) begin
        $display("eviction of slot %0d at %0d..%0d: acquires %p good releases %p maybe releases %p", records[id].slot,
                 eviction.grant_lo, eviction.grant, records[id].acquire_lookups, records[id].good_releases, records[id].maybe_releases);
      end
      if (references_at(id, eviction.grant_lo, eviction.grant) > 0)
        fail($sformatf("slot %0d (treelet %0h) evicted at cycle %0d with %0d references", records[id].slot,
                       records[id].treelet, eviction.grant, references_at(id, eviction.grant_lo, eviction.grant)));
      // A hit read holds its slot while it is in the stage or the return register, and the
      // registered victim choice lets the slot go two cycles after the return at the pin.
      foreach (records[id].hit_lookups[k])
        if (records[id].hit_lookups[k] < eviction.grant_lo && records[id].hit_returns[k] >= eviction.grant)
          fail($sformatf("slot %0d (treelet %0h) evicted at cycle %0d with a read returning at cycle %0d", records[id].slot,
                         records[id].treelet, eviction.grant, records[id].hit_returns[k]));
      foreach (eviction.older[k]) begin
        int other;
        bit idle;
        other = eviction.older[k];
        idle = records[other].last_beat + RESIDENT_DELAY + 2 <= eviction.grant_lo && references_at(other, eviction.grant, eviction.grant_lo - RELEASE_MAX + RELEASE_MIN) <= 0;
        foreach (records[other].hit_lookups[j])
          if (records[other].hit_lookups[j] < eviction.grant && records[other].hit_returns[j] + 2 > eviction.grant_lo)
            idle = 0;
        foreach (records[other].maybe_releases[j])
          idle = 0;
        if (reads_before_pending(records[other].treelet, eviction.grant + 1))
          idle = 0;
        foreach (reset_dropped[j])
          if (reset_dropped[j].treelet == records[other].treelet && reset_dropped[j].handshake + 1 < eviction.grant
              && reset_dropped[j].handshake + 1 >= records[other].last_beat)
            idle = 0;
        if (idle && debug)
          $display("older slot %0d: treelet %0h grant %0d last beat %0d acquires %p good releases %p hits %p returns %p", records[other].slot,
                   records[other].treelet, records[other].grant, records[other].last_beat, records[other].acquire_lookups,
                   records[other].good_releases, records[other].hit_lookups, records[other].hit_returns);
        if (idle)
          fail($sformatf("slot %0d evicted at cycle %0d although older slot %0d was evictable", records[id].slot,
                         eviction.grant, records[other].slot));
      end
      evictions.delete(i);
    end
  endfunction

  // AR CHANNEL
  function automatic void on_ar_rise(int now);
    int slot;
    int grant;
    logic [39:0] offset;
    int treelet;
    bit from_free;
    int id;
    int grant_lo;
    slot = int'(l2_arid);
    grant = now - GRANT_TO_AR;
    grant_lo = grant;
    if (ar_waited && ar_previous_valid && ar_previous_ready)
      grant_lo = ar_previous_rise;
    ar_waited = 0;
    ar_previous_rise = now;

    if (l2_arlen != 8'd31 || l2_arsize != 3'd6 || l2_arburst != 2'b01)
      fail($sformatf("AR for slot %0d has ARLEN %0d ARSIZE %0d ARBURST %0d", slot, l2_arlen, l2_arsize, l2_arburst));
    offset = l2_araddr - base;
    if (offset[10:0] != 0 || offset[39:33] != 0) begin
      offset = l2_araddr - base_other;
      if (offset[10:0] != 0 || offset[39:33] != 0) begin
        fail($sformatf("ARADDR %0h is not base %0h plus a treelet", l2_araddr, base));
        return;
      end
    end
    treelet = int'(offset[32:11]);
    if (debug)
      $display("AR rise slot %0d treelet %0h at %0d", int'(l2_arid), treelet, now);
    // granted before the reset took hold: the burst is stale and no slot follows it
    ar_rise_stale = now >= core_assert && (core_low || now <= core_release + SWEEP);
    if ((core_low && grant >= core_assert + RESET_IN) || (!core_low && started && grant <= core_release + SWEEP && grant >= core_assert + RESET_IN)
        || (mbist_high && grant >= mbist_rise + MBIST_IN) || (!mbist_high && grant <= mbist_fall + SWEEP))
      fail($sformatf("AR for treelet %0h raised during reset, sweep or MBIST", treelet));

    if (ar_rise_stale) begin
      ar_rise_epoch = core_epoch;
      return;
    end

    // one slot per treelet
    if (blocked(treelet, grant + 1, 0))
      fail($sformatf("treelet %0h allocated to slot %0d while it holds another slot", treelet, slot));

    // ID and slot state
    if (id_open[slot] || id_close[slot] >= grant)
      fail($sformatf("slot %0d allocated at cycle %0d while its ID is open", slot, grant));
    from_free = slot_record[slot] < 0;
    if (!from_free) begin
      record_t old;
      old = records[slot_record[slot]];
      if (old.failed || old.last_beat < 0 || old.last_beat >= grant)
        fail($sformatf("slot %0d allocated at cycle %0d while %s", slot, grant, old.failed ? "failed" : "filling"));
    end

    // victim choice
    for (int s = 0; s < 32; s++)
      if (slot_certainly_free(s, grant_lo - 1) && (s < slot || !from_free))
        fail($sformatf("slot %0d chosen at cycle %0d although slot %0d was free", slot, grant, s));

    if (!from_free) begin
      eviction_t eviction;
      int victim;
      victim = slot_record[slot];
      end_record(victim, grant_lo, grant);
      eviction.record = victim;
      eviction.grant = grant;
      eviction.grant_lo = grant_lo;
      eviction.older = {};
      for (int s = 0; s < 32; s++)
        if (s != slot && slot_record[s] >= 0 && records[slot_record[s]].grant < records[victim].grant && certainly_resident(slot_record[s], grant))
          eviction.older.push_back(slot_record[s]);
      evictions.push_back(eviction);
      count(S_EVICTIONS, !near_reset(grant));
    end

    // new record
    id = next_record++;
    begin
      record_t record;
      record.slot = slot;
      record.treelet = treelet;
      record.address = l2_araddr;
      record.grant = grant;
      record.grant_lo = grant_lo;
      record.last_beat = -1;
      record.failed = 0;
      record.end_lo = INF;
      record.end_hi = INF;
      record.free_since = from_free ? slot_free_since[slot] : INF;
      records[id] = record;
    end
    slot_record[slot] = id;
    slot_free_since[slot] = INF;
    treelet_records[treelet].push_back(id);
    ar_rises[treelet].push_back(now);
    ar_rise_epoch = core_epoch;
    counters[treelet % 1024].clears.push_back(grant_lo);
    counters[treelet % 1024].clear_ends.push_back(grant + CLEAR_AFTER);
    schedule('{key: 2 * (now - 2) + 1, kind: ITEM_GRANT, cycle: grant, event_kind: 0, treelet: treelet, port: 0, default: 0});
  endfunction

  function automatic void on_ar_handshake(int now);
    int slot;
    slot = int'(l2_arid);
    if (id_open[slot])
      fail($sformatf("ARID %0d reused while open", slot));
    id_open[slot] = 1;
    id_beats[slot] = 0;
    id_failed[slot] = 0;
    id_stale[slot] = ar_rise_stale || ar_rise_epoch != core_epoch;
    id_record[slot] = id_stale[slot] ? -1 : slot_record[slot];
    if (id_stale[slot] || near_reset(now))
      count(S_FETCHES, 0);
    else
      count(S_FETCHES);
  endfunction

  function automatic void on_beat(int now);
    int slot;
    slot = int'(l2_rid);
    if (!id_open[slot]) begin
      fail($sformatf("R beat for closed ID %0d", slot));
      return;
    end
    fill_banks[id_beats[slot] % 4] = 1;
    id_beats[slot]++;
    if (l2_rlast && id_beats[slot] != 32)
      fail($sformatf("RLAST on beat %0d of ID %0d", id_beats[slot], slot));
    if (!id_stale[slot] && id_record[slot] >= 0) begin
      int id;
      id = id_record[slot];
      if (l2_rresp[1] && !id_failed[slot]) begin
        id_failed[slot] = 1;
        records[id].failed = 1;
        count(S_FILL_ERRORS);
      end
      if (l2_rlast) begin
        if (records[id].failed) begin
          end_record(id, now + 1, now + FREE_DELAY);
          if (slot_record[slot] == id) begin
            slot_record[slot] = -1;
            slot_free_since[slot] = now + FREE_DELAY;
          end
        end
        else
          records[id].last_beat = now;
      end
    end
    else if (l2_rresp[1] && !id_failed[slot]) begin
      id_failed[slot] = 1;
      count(S_FILL_ERRORS, 0);
    end
    if (l2_rlast) begin
      id_open[slot] = 0;
      id_close[slot] = now;
      if (debug)
        $display("RLAST slot %0d at %0d", slot, now);
    end
  endfunction

  // EVENT ROTATION
  // Each set bit of first_places is a port that may hold the first place. A
  // cycle is known to be open only from a ready of either kind in the next
  // cycle, so a cycle followed by no ready keeps both the held and the passed
  // place. Nothing is assumed about where a reset leaves the place.
  logic [3:0] first_places = 4'hf;
  logic [3:0] waiting_before = 0;
  int kind_before [4] = '{0, 0, 0, 0};
  int sram_before [4] = '{0, 0, 0, 0};
  int rotation_offers = 0;
  int rotation_certain = 0;

  // Only QUEUE events wait on pacing, and an open SRAM would have served an
  // earlier port's QUEUE event for it first.
  function automatic bit rotation_explains(int first, int port);
    for (int i = 0; i < 4; i++) begin
      int ahead;
      ahead = (first + i) % 4;
      if (ahead == port)
        return 1;
      if (waiting_before[ahead] && kind_before[ahead] != QUEUE)
        return 0;
      if (waiting_before[ahead] && kind_before[port] == QUEUE && sram_before[ahead] == sram_before[port])
        return 0;
    end
    return 1;
  endfunction

  function automatic string rotation_text();
    string places;
    string waiting;
    places = "";
    waiting = "";
    for (int p = 0; p < 4; p++) begin
      if (first_places[p])
        places = {places, places == "" ? "" : " or ", $sformatf("%0d", p)};
      if (waiting_before[p])
        waiting = {waiting, waiting == "" ? "" : ", ",
                   $sformatf("port %0d kind %0d SRAM %0d", p, kind_before[p], sram_before[p])};
    end
    return $sformatf("first place on port %s, waiting in the cycle before %s", places, waiting);
  endfunction

  function automatic void judge_rotation();
    logic [3:0] next_places;
    bit open;
    int offered;

    offered = -1;
    if (!started || core_low)
      first_places = 4'hf;
    else begin
      // ready only for a waiting event, one port at a time
      for (int p = 0; p < 4; p++)
        if (evt_ready[p]) begin
          if (!waiting_before[p])
            fail($sformatf("event ready on port %0d, which had no event waiting in the cycle before", p));
          else if (offered >= 0)
            fail($sformatf("event ready on ports %0d and %0d in one cycle", offered, p));
          else
            offered = p;
        end

      // unpaced events are never passed over
      open = evt_ready != 0 || req_ready != 0;
      if (open && offered < 0)
        for (int p = 0; p < 4; p++)
          if (waiting_before[p] && kind_before[p] != QUEUE)
            fail($sformatf("no event ready with the ports open, after port %0d waited with a kind %0d event",
                           p, kind_before[p]));

      // first places that explain this cycle
      next_places = 0;
      for (int first = 0; first < 4; first++)
        if (first_places[first]) begin
          logic [3:0] held;
          logic [3:0] passed;
          held = 4'(1 << first);
          passed = 4'(1 << ((first + 1) % 4));
          if (!open)
            next_places |= waiting_before[first] ? held : held | passed;
          else if (offered < 0 || rotation_explains(first, offered))
            next_places |= (offered == first || !waiting_before[first]) ? passed : held;
        end
      if (offered >= 0) begin
        rotation_offers++;
        if ($countones(first_places) == 1)
          rotation_certain++;
      end
      if (next_places == 0) begin
        fail($sformatf("event ready on port %0d out of turn, %s", offered, rotation_text()));
        next_places = 4'hf;
      end
      first_places = next_places;
    end

    for (int p = 0; p < 4; p++) begin
      waiting_before[p] = evt_valid[p] && !evt_ready[p];
      kind_before[p] = int'(evt_data[p][23:22]);
      sram_before[p] = int'(evt_data[p][1:0]);
    end
  endfunction

  // CLOCK CYCLE
  int previous_reg_transfer = 0;

  always @(posedge clk) begin
    int now;
    logic [3:0] crowded_banks;
    int event_count;
    int bank_count [4];
    now = cycle;

    // resets and modes, sampled
    if (!core_low && !(rst_n && l2_rst_n)) begin
      core_low = 1;
      core_assert = now;
      core_epoch++;
      clear_residency(now + 1, now + RESET_IN);
      for (int s = 0; s < 32; s++)
        if (id_open[s])
          id_stale[s] = 1;
      for (int i = 0; i < 6; i++) begin
        stat_lo[i] = 0;
        stat_hi[i] = 0;
      end
      schedule('{key: 2 * (now + RESET_IN) + 1, kind: ITEM_CLEAR, cycle: now + RESET_IN, event_kind: 0, treelet: 0, port: 0, default: 0});
    end
    if (core_low && rst_n && l2_rst_n) begin
      core_low = 0;
      core_release = now;
      threshold = 16;
      threshold_other = 16;
      enable = 1;
      enable_other = 1;
      base = 0;
      base_other = 0;
      started = 1;
    end
    if (!l2_low && !l2_rst_n) begin
      l2_low = 1;
      l2_assert = now;
    end
    if (l2_low && l2_rst_n) begin
      l2_low = 0;
      l2_release = now;
    end
    if (!mbist_high && mbist_mode) begin
      if (debug)
        $display("mbist_mode rise at %0d", now);
      mbist_high = 1;
      mbist_rise = now;
    end
    if (mbist_high && !mbist_mode) begin
      if (debug)
        $display("mbist_mode fall at %0d", now);
      mbist_high = 0;
      mbist_fall = now;
      clear_residency(now, now + MBIST_OUT);
      schedule('{key: 2 * now + 1, kind: ITEM_CLEAR, cycle: now, event_kind: 0, treelet: 0, port: 0, default: 0});
    end

    // requests still owed after a core reset has acted are dropped
    if (debug && now == core_assert)
      $display("core reset sampled at %0d", now);
    if (debug && now == core_release)
      $display("core reset released at %0d", now);
    if (now == core_assert + RESET_IN)
      for (int p = 0; p < 4; p++) begin
        int dropped [$];
        foreach (outstanding[p][tag])
          if (outstanding[p][tag].handshake < now)
            dropped.push_back(tag);
        foreach (dropped[i]) begin
          if (outstanding[p][dropped[i]].acquire)
            pending_acquires[outstanding[p][dropped[i]].treelet]--;
          reset_dropped.push_back(outstanding[p][dropped[i]]);
          outstanding[p].delete(dropped[i]);
        end
        for (int b = 0; b < 4; b++)
          for (int i = order[p][b].size() - 1; i >= 0; i--)
            if (!outstanding[p].exists(order[p][b][i]))
              order[p][b].delete(i);
      end

    // ready while in reset, sweep or MBIST
    if (started) begin
      bit quiet;
      bit in_reset;
      in_reset = core_low && now >= core_assert + RESET_OUT;
      quiet = in_reset || (!core_low && now <= core_release + SWEEP)
           || (mbist_high && now >= mbist_rise + MBIST_IN) || (!mbist_high && mbist_fall >= 0 && now <= mbist_fall + SWEEP);
      if (in_reset && (req_ready != 0 || evt_ready != 0 || ret_valid != 0))
        fail($sformatf("req ready %b, evt ready %b, returns %b %0d cycles after the edge that first saw the core reset",
                       req_ready, evt_ready, ret_valid, now - core_assert));
      else if (quiet && (req_ready != 0 || evt_ready != 0))
        fail($sformatf("port ready (req %b evt %b) during reset, sweep or MBIST", req_ready, evt_ready));
      if (now >= l2_assert + RESET_OUT && (l2_low || now <= l2_release + 1) && (l2_rready || l2_arvalid))
        fail($sformatf("L2 RREADY %b or ARVALID %b high %0d cycles after the edge that first saw l2_rst_n low",
                       l2_rready, l2_arvalid, now - l2_assert));
      if (!l2_low && now >= l2_release + RESET_END && !l2_rready)
        fail("L2 RREADY low while the L2 link is out of reset");
    end

    if (started && !core_low && !mbist_high && now == core_release + 270 && mbist_fall + SWEEP + 16 < now && req_ready != 4'hf)
      fail($sformatf("request ports %b not ready 270 cycles after reset", req_ready));
    // The acceptance bound holds once the ports have opened after a reset or MBIST;
    // how long an MBIST exit waits for open bursts is not bounded.
    if (core_low || mbist_high)
      ports_opened = 0;
    else if (req_ready == 4'hf)
      ports_opened = 1;
    for (int p = 0; p < 4; p++) begin
      if (evt_valid[p] && !evt_ready[p] && l2_arready && started && ports_opened)
        event_wait[p]++;
      else
        event_wait[p] = 0;
      if (event_wait[p] > event_wait_max)
        event_wait_max = event_wait[p];
      if (event_wait[p] == 33)
        fail($sformatf("event %0h on port %0d held valid 33 cycles with ARREADY high", evt_data[p], p));
    end
    judge_rotation();

    // returns; outputs before the power-on reset has acted are not judged
    for (int p = 0; p < 4; p++)
      if (ret_valid[p] && (started || !core_low || now >= core_assert + RESET_IN)) begin
        check_return(p, now);
        last_return = now;
        if (march_begun >= 0)
          fail($sformatf("port %0d return at the pins after the march began in cycle %0d", p, march_begun));
      end
    while (same_cycle_acquires.size() > 0 && same_cycle_acquires[0].lookup < now - 4000)
      void'(same_cycle_acquires.pop_front());

    // requests
    crowded_banks = 0;
    for (int b = 0; b < 4; b++)
      bank_count[b] = 0;
    for (int p = 0; p < 4; p++)
      if (req_valid[p] && req_ready[p]) begin
        request_t request;
        request.port = p;
        request.tag = int'(req_data[p][47:28]);
        request.acquire = req_data[p][27];
        request.treelet = int'(req_data[p][26:5]);
        request.line = int'(req_data[p][4:0]);
        request.handshake = now;
        request.epoch = core_epoch;
        request.own_waiting = 0;
        if (debug)
          $display("request port %0d tag %0h treelet %0h line %0d at %0d", p, request.tag, request.treelet, request.line, now);
        if (outstanding[p].exists(request.tag))
          fail($sformatf("testbench reused tag %0h on port %0d", request.tag, p));
        outstanding[p][request.tag] = request;
        order[p][request.line % 4].push_back(request.tag);
        if (request.acquire) begin
          if (!pending_acquires.exists(request.treelet))
            pending_acquires[request.treelet] = 0;
          pending_acquires[request.treelet]++;
        end
        bank_count[request.line % 4]++;
        if (bank_count[request.line % 4] > 1)
          crowded_banks[request.line % 4] = 1;
      end
    history_crowded.push_back(crowded_banks);

    // events, at most one a cycle
    event_count = 0;
    for (int p = 0; p < 4; p++)
      if (evt_valid[p] && evt_ready[p]) begin
        item_t item;
        event_count++;
        item = '{key: 2 * now, kind: ITEM_EVENT, cycle: now, event_kind: int'(evt_data[p][23:22]),
                 treelet: int'(evt_data[p][21:0]), port: p, default: 0};
        item.threshold_lo = threshold < threshold_other ? threshold : threshold_other;
        item.threshold_hi = threshold < threshold_other ? threshold_other : threshold;
        if (item.threshold_lo == 0)
          item.threshold_lo = 1;
        if (item.threshold_hi == 0)
          item.threshold_hi = 1;
        item.enable_maybe = enable || enable_other;
        item.enable_surely = enable && enable_other;
        schedule(item);
      end
    if (event_count > 1)
      fail($sformatf("%0d events accepted in one cycle", event_count));

    // AR channel, AXI rules
    fill_banks = 0;
    if (l2_rst_n) begin
      if (ar_previous_valid && !ar_previous_ready && l2_rst_n) begin
        if (!l2_arvalid)
          fail("ARVALID fell before ARREADY");
        else if (l2_arid != ar_previous_id || l2_araddr != ar_previous_address || l2_arlen != ar_previous_len
                 || l2_arsize != ar_previous_size || l2_arburst != ar_previous_burst)
          fail("AR changed while ARVALID waited for ARREADY");
      end
      if (l2_arvalid && !(ar_previous_valid && !ar_previous_ready))
        on_ar_rise(now);
      if (l2_arvalid && l2_arready)
        on_ar_handshake(now);
      if (debug && l2_arvalid)
        $display("ARVALID slot %0d ARREADY %0b at %0d", l2_arid, l2_arready, now);
      if (l2_rvalid && l2_rready)
        on_beat(now);
    end
    else
      for (int s = 0; s < 32; s++)
        id_open[s] = 0;
    ar_previous_valid = l2_arvalid;
    ar_previous_ready = l2_arready;
    ar_previous_id = l2_arid;
    ar_previous_address = l2_araddr;
    ar_previous_len = l2_arlen;
    ar_previous_size = l2_arsize;
    ar_previous_burst = l2_arburst;
    history_fill.push_back(fill_banks);
    history_stall.push_back(l2_arvalid && !l2_arready);
    if (l2_arvalid && !l2_arready) begin
      ar_waited = 1;
      last_stall = now;
    end
    judge_misses(now);
    history_ar_free.push_back((history_ar_free.size() ? history_ar_free[$] : 0) + (l2_arvalid ? 0 : 1));

    // MBIST drain and results
    // The SRAM models see the first march write at the edge that performs it, or
    // at the next one, so the march may start at most a cycle before march_begun.
    if (core_low || !mbist_high)
      march_begun = -1;
    else if (march_begun < 0 && tpf_sram_fault::march_writes != march_writes_seen) begin
      march_begun = now;
      if (debug)
        $display("march write seen at %0d, last return at %0d", now, last_return);
      if (last_return >= march_begun)
        fail($sformatf("march began in cycle %0d with a return at the pins in cycle %0d", march_begun, last_return));
      if (outstanding_total() != 0)
        fail($sformatf("march began with %0d node requests still owed", outstanding_total()));
    end
    march_writes_seen = tpf_sram_fault::march_writes;
    if (mbist_high && bist_done && !bist_done_seen) begin
      bist_done_seen = 1;
      if (debug)
        $display("bist_done at %0d, %0d cycles after the first march write", now, now - march_begun);
      if (march_begun < 0)
        fail("bist_done rose without a march write at the line SRAMs");
      else if (now < march_begun + 2559)
        fail($sformatf("bist_done rose %0d cycles after the first march write, too soon for 2,560 operations",
                       now - march_begun));
      if (outstanding_total() != 0)
        fail("march finished with node requests still owed");
    end
    if (!mbist_high)
      bist_done_seen = 0;
    if (mbist_high && bist_done_seen && !bist_done)
      fail("bist_done fell while mbist_mode was high");
    if (!mbist_high && now > mbist_fall + 4 && (bist_done || bist_fail) && started)
      fail("bist_done or bist_fail high outside MBIST");

    if (outstanding_total() > outstanding_peak)
      outstanding_peak = outstanding_total();
    run_timeline(now);
    if (now % 16 == 0)
      judge_evictions(now);
    cycle++;
  end

  // REGISTER PORT, FOR THE CONFIGURATION MODEL
  bit reg_previous_req = 0;
  bit reg_previous_ack = 0;
  bit reg_write_open = 0;
  logic [7:0] reg_open_addr;
  logic [31:0] reg_open_data;

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, bit final_value);
    case (address)
      REG_CONTROL:
        if (final_value) begin
          enable = data[0];
          enable_other = data[0];
        end
        else
          enable_other = data[0];
      REG_THRESHOLD:
        if (final_value) begin
          threshold = int'(data[15:0]);
          threshold_other = threshold;
        end
        else
          threshold_other = int'(data[15:0]);
      REG_BASE_LO, REG_BASE_HI: begin
        logic [39:0] value;
        value = base;
        if (address == REG_BASE_LO)
          value[31:11] = data[31:11];
        else
          value[39:32] = data[7:0];
        if (final_value) begin
          base = value;
          base_other = value;
        end
        else
          base_other = value;
      end
      default:
        if (address >= REG_HITS && address <= REG_FILL_ERRORS && final_value) begin
          stat_lo[address - REG_HITS] = 0;
          stat_hi[address - REG_HITS] = 0;
        end
    endcase
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_write_open = 0;
    end
    else begin
      if (reg_req && !reg_previous_req && reg_we) begin
        reg_write_open = 1;
        reg_open_addr = reg_addr;
        reg_open_data = reg_wdata;
        apply_write(reg_addr, reg_wdata, 0);
      end
      if (debug && reg_req && !reg_previous_req)
        $display("register %s %0h data %0h requested at %0d", reg_we ? "write" : "read", reg_addr, reg_wdata, cycle);
      if (debug && reg_ack && !reg_previous_ack)
        $display("register acknowledge at %0d, read data %0h", cycle, reg_rdata);
      if (reg_ack && !reg_previous_ack && reg_write_open) begin
        reg_write_open = 0;
        apply_write(reg_open_addr, reg_open_data, 1);
      end
    end
    reg_previous_req = reg_req;
    reg_previous_ack = reg_ack;
  end

  // QUERIES FOR THE TESTS
  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += outstanding[p].num();
    return total;
  endfunction

  function automatic int open_bursts();
    int total;
    total = 0;
    for (int s = 0; s < 32; s++)
      total += id_open[s];
    return total;
  endfunction

  function automatic int resident_slots();
    int total;
    total = 0;
    for (int s = 0; s < 32; s++)
      if (slot_record[s] >= 0 && records[slot_record[s]].last_beat >= 0 && !records[slot_record[s]].failed)
        total++;
    return total;
  endfunction

  function automatic int slot_treelet(int slot);
    return slot_record[slot] >= 0 ? records[slot_record[slot]].treelet : -1;
  endfunction

  function automatic logic [511:0] slot_line(int slot, int line);
    return line_data(records[slot_record[slot]].address + 40'(64 * line));
  endfunction

  function automatic bit treelet_resident(int treelet);
    if (treelet_records.exists(treelet))
      foreach (treelet_records[treelet][i])
        if (certainly_resident(treelet_records[treelet][i], cycle))
          return 1;
    return 0;
  endfunction

  function automatic bit treelet_allocated(int treelet);
    return blocked(treelet, cycle, 0);
  endfunction

  // Oldest resident slot, the expected victim when no slot is free.
  function automatic int oldest_slot();
    int best;
    best = -1;
    for (int s = 0; s < 32; s++)
      if (slot_record[s] >= 0 && records[slot_record[s]].last_beat >= 0 && !records[slot_record[s]].failed)
        if (best < 0 || records[slot_record[s]].grant < records[slot_record[best]].grant)
          best = s;
    return best;
  endfunction

  function automatic int last_rise(int treelet);
    if (!ar_rises.exists(treelet) || ar_rises[treelet].size() == 0)
      return -1;
    return ar_rises[treelet][$];
  endfunction

  function automatic void check_stat(logic [7:0] address, logic [31:0] value);
    int index;
    index = address - REG_HITS;
    if (int'(value) < stat_lo[index] || int'(value) > stat_hi[index])
      fail($sformatf("statistic %0h reads %0d, model expects %0d to %0d", address, value, stat_lo[index], stat_hi[index]));
  endfunction

  function automatic void set_window(int start, int stop);
    window_start = start;
    window_end = stop;
    window_bytes = 0;
  endfunction

  function automatic bit settled();
    return timeline.size() == 0 && evictions.size() == 0 && late_fetches.size() == 0;
  endfunction

  function automatic void finish_checks();
    for (int p = 0; p < 4; p++)
      foreach (outstanding[p][tag])
        if (outstanding[p][tag].epoch == core_epoch) begin
          fail($sformatf("port %0d tag %0h never returned", p, tag));
          break;
        end
    last_stall = -1;
    judge_misses(cycle + 4);
    run_timeline(cycle + DEFER + 1);
    judge_evictions(cycle + 4000);
  endfunction

endmodule

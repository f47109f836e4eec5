`timescale 1ns/1ps
module tpf_tb;
  import tpf_pkg::*;
  import tpf_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 0.37;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #(reg_phase_ns);
    forever #(reg_period_ns / 2) reg_clk = ~reg_clk;
  end

  // PINS
  logic         rst_n = 0;
  logic         l2_rst_n = 0;
  logic         reg_rst_n = 0;
  logic [3:0]   req_valid = 0;
  logic [3:0]   req_ready;
  logic [47:0]  req_data [4];
  logic [3:0]   ret_valid;
  logic [3:0]   ret_hit;
  logic [19:0]  ret_tag [4];
  logic [511:0] ret_data [4];
  logic [3:0]   evt_valid = 0;
  logic [3:0]   evt_ready;
  logic [23:0]  evt_data [4];
  logic         l2_arvalid;
  logic         l2_arready;
  logic [4:0]   l2_arid;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [4:0]   l2_rid;
  logic [511:0] l2_rdata;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [31:0]  reg_rdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         mbist_mode = 0;
  logic         bist_done;
  logic         bist_fail;

  initial
    for (int p = 0; p < 4; p++) begin
      req_data[p] = 0;
      evt_data[p] = 0;
    end

  // DESIGN
  tpf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_rst_n       (l2_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tp0_req_valid  (req_valid[0]),
    .tp0_req_ready  (req_ready[0]),
    .tp0_req_data   (req_data[0]),
    .tp0_ret_valid  (ret_valid[0]),
    .tp0_ret_hit    (ret_hit[0]),
    .tp0_ret_tag    (ret_tag[0]),
    .tp0_ret_data   (ret_data[0]),
    .tp0_evt_valid  (evt_valid[0]),
    .tp0_evt_ready  (evt_ready[0]),
    .tp0_evt_data   (evt_data[0]),
    .tp1_req_valid  (req_valid[1]),
    .tp1_req_ready  (req_ready[1]),
    .tp1_req_data   (req_data[1]),
    .tp1_ret_valid  (ret_valid[1]),
    .tp1_ret_hit    (ret_hit[1]),
    .tp1_ret_tag    (ret_tag[1]),
    .tp1_ret_data   (ret_data[1]),
    .tp1_evt_valid  (evt_valid[1]),
    .tp1_evt_ready  (evt_ready[1]),
    .tp1_evt_data   (evt_data[1]),
    .tp2_req_valid  (req_valid[2]),
    .tp2_req_ready  (req_ready[2]),
    .tp2_req_data   (req_data[2]),
    .tp2_ret_valid  (ret_valid[2]),
    .tp2_ret_hit    (ret_hit[2]),
    .tp2_ret_tag    (ret_tag[2]),
    .tp2_ret_data   (ret_data[2]),
    .tp2_evt_valid  (evt_valid[2]),
    .tp2_evt_ready  (evt_ready[2]),
    .tp2_evt_data   (evt_data[2]),
    .tp3_req_valid  (req_valid[3]),
    .tp3_req_ready  (req_ready[3]),
    .tp3_req_data   (req_data[3]),
    .tp3_ret_valid  (ret_valid[3]),
    .tp3_ret_hit    (ret_hit[3]),
    .tp3_ret_tag    (ret_tag[3]),
    .tp3_ret_data   (ret_data[3]),
    .tp3_evt_valid  (evt_valid[3]),
    .tp3_evt_ready  (evt_ready[3]),
    .tp3_evt_data   (evt_data[3]),
    .l2_arvalid     (l2_arvalid),
    .l2_arready     (l2_arready),
    .l2_arid        (l2_arid),
    .l2_araddr      (l2_araddr),
    .l2_arlen       (l2_arlen),
    .l2_arsize      (l2_arsize),
    .l2_arburst     (l2_arburst),
    .l2_rvalid      (l2_rvalid),
    .l2_rready      (l2_rready),
    .l2_rid         (l2_rid),
    .l2_rdata       (l2_rdata),
    .l2_rresp       (l2_rresp),
    .l2_rlast       (l2_rlast),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  tpf_l2_model u_l2 (
    .clk     (clk),
    .rst_n   (l2_rst_n),
    .arvalid (l2_arvalid),
    .arready (l2_arready),
    .arid    (l2_arid),
    .araddr  (l2_araddr),
    .arlen   (l2_arlen),
    .arsize  (l2_arsize),
    .arburst (l2_arburst),
    .rvalid  (l2_rvalid),
    .rready  (l2_rready),
    .rid     (l2_rid),
    .rdata   (l2_rdata),
    .rresp   (l2_rresp),
    .rlast   (l2_rlast)
  );

  tpf_ref u_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .l2_rst_n   (l2_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .ret_valid  (ret_valid),
    .ret_hit    (ret_hit),
    .ret_tag    (ret_tag),
    .ret_data   (ret_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .l2_arvalid (l2_arvalid),
    .l2_arready (l2_arready),
    .l2_arid    (l2_arid),
    .l2_araddr  (l2_araddr),
    .l2_arlen   (l2_arlen),
    .l2_arsize  (l2_arsize),
    .l2_arburst (l2_arburst),
    .l2_rvalid  (l2_rvalid),
    .l2_rready  (l2_rready),
    .l2_rid     (l2_rid),
    .l2_rresp   (l2_rresp),
    .l2_rlast   (l2_rlast),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .mbist_mode (mbist_mode),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ERRORS OF THE TESTS THEMSELVES
  int errors = 0;
  string test = "workload";
  int seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", u_ref.cycle, text);
  endfunction

  function automatic int now();
    return u_ref.cycle;
  endfunction

  // Tests act a quarter period after the rising edge, so what they queue is on
  // the pins from the next falling edge and can be taken in the current cycle.
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4);
  endtask

  // PORT DRIVERS
  logic [47:0] req_queue [4][$];
  logic [23:0] evt_queue [4][$];
  int next_tag [4];
  int event_handshake [4];
  int request_handshake [4];
  int events_accepted = 0;

  initial
    for (int p = 0; p < 4; p++) begin
      next_tag[p] = 0;
      event_handshake[p] = -1;
      request_handshake[p] = -1;
    end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        void'(req_queue[p].pop_front());
        request_handshake[p] = u_ref.cycle;
      end
      if (evt_valid[p] && evt_ready[p]) begin
        void'(evt_queue[p].pop_front());
        event_handshake[p] = u_ref.cycle;
        events_accepted++;
      end
    end
  end

  always @(negedge clk)
    for (int p = 0; p < 4; p++) begin
      req_valid[p] <= req_queue[p].size() > 0;
      if (req_queue[p].size() > 0)
        req_data[p] <= req_queue[p][0];
      evt_valid[p] <= evt_queue[p].size() > 0;
      if (evt_queue[p].size() > 0)
        evt_data[p] <= evt_queue[p][0];
    end

  function automatic void send(int port, int treelet, int line, bit acquire = 0);
    req_queue[port].push_back(request_word(next_tag[port], acquire, treelet, line));
    next_tag[port] = (next_tag[port] + 1) % (1 << 20);
  endfunction

  function automatic void post(int port, int kind, int treelet);
    evt_queue[port].push_back(event_word(kind, treelet));
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += req_queue[p].size() + evt_queue[p].size();
    return total;
  endfunction

  // REGISTER PORT DRIVER
  bit reg_busy = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input int hold = 0);
    int waited;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1;
    done = 0;
    read_data = 0;
    @(posedge reg_clk);
    #(reg_period_ns / 4);
    if (reg_rst_n) begin
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n)
          break;
        if (reg_ack) begin
          read_data = reg_rdata;
          done = 1;
          if ((waited < 4 || waited > 7) && rst_n && l2_rst_n && core_quiet_since + 400 < $realtime)
            fail($sformatf("register acknowledge at the pin %0d reg_clk cycles after the request", waited));
          break;
        end
        waited++;
        if (waited == 2000) begin
          fail($sformatf("register %0h %s never acknowledged", address, write ? "write" : "read"));
          break;
        end
      end
      // requester slow to lower reg_req
      for (int i = 0; i < hold && done && reg_rst_n; i++) begin
        @(posedge reg_clk);
        if (!reg_ack && reg_rst_n)
          fail($sformatf("register %0h acknowledge fell while reg_req was still high", address));
      end
      #(reg_period_ns / 4);
      reg_req = 0;
      waited = 0;
      while (done && reg_rst_n) begin
        @(posedge reg_clk);
        if (!reg_ack || !reg_rst_n)
          break;
        waited++;
        if (waited == 2000) begin
          fail($sformatf("register %0h acknowledge never fell", address));
          break;
        end
      end
    end
    reg_busy = 0;
  endtask

  always @(negedge reg_rst_n)
    reg_req = 0;

  // the register port waits for a core reset, so its timing is judged only away from one
  realtime core_quiet_since = 0;

  always @(rst_n or l2_rst_n)
    core_quiet_since = $realtime;

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write %0h abandoned", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 0, data, done);
    if (!done)
      fail($sformatf("register read %0h abandoned", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %0h reads %0h, expected %0h", address, data, expected));
  endtask

  // register side in reset
  // The power-on reset gets two more edges, since its synchroniser starts unknown.
  int reg_reset_cycles = 0;
  bit powered = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (reg_reset_cycles > (powered ? 1 : 3) && (reg_ack !== 0 || reg_rdata !== 0))
      fail($sformatf("reg_ack %b, reg_rdata %0h %0d reg_clk cycles after the edge that first saw reg_rst_n low",
                     reg_ack, reg_rdata, reg_reset_cycles - 1));
  end

  // RESETS
  task automatic wait_ready(int limit = 600);
    int waited;
    waited = 0;
    while (req_ready != 4'hf) begin
      step();
      waited++;
      if (waited == limit) begin
        fail("ports not ready after reset, sweep or MBIST");
        return;
      end
    end
  endtask

  // Reset pins change at least 5% of a period clear of their clock's rising edges. A pin
  // that changes in the time step of an edge may or may not be seen by that edge, in the
  // design and in the checks alike.
  realtime clk_rise = 0;
  realtime reg_clk_rise = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge reg_clk)
    reg_clk_rise = $realtime;

  task automatic clear_of_edge(bit register);
    real period;
    real phase;
    period = register ? reg_period_ns : period_ns;
    phase = $realtime - (register ? reg_clk_rise : clk_rise);
    phase = phase - period * $floor(phase / period);
    if (phase < 0.05 * period || phase > 0.95 * period)
      #(0.1 * period);
  endtask

  // Pins fall at a random point of the cycle and rise after exactly the given
  // number of periods, so each reset spans that many edges of its clock.
  task automatic pulse_resets(bit core, bit link, bit register, int cycles, int reg_cycles);
    real offset;
    offset = $urandom_range(95, 5) / 100.0;
    fork
      if (core || link) begin
        #(offset * period_ns);
        clear_of_edge(0);
        if (core)
          rst_n = 0;
        if (link)
          l2_rst_n = 0;
        #(cycles * period_ns);
        rst_n = 1;
        l2_rst_n = 1;
      end
      if (register) begin
        #(offset * reg_period_ns);
        clear_of_edge(1);
        reg_rst_n = 0;
        #(reg_cycles * reg_period_ns);
        reg_rst_n = 1;
      end
    join
  endtask

  // The RTL's checks are disabled by the synchronised resets, whose flops start
  // at any value, so every check is off until the synchronisers have flushed.
  task automatic power_on();
    $assertoff;
    rst_n = 0;
    l2_rst_n = 0;
    reg_rst_n = 0;
    #(10 * reg_period_ns);
    $asserton;
    rst_n = 1;
    l2_rst_n = 1;
    reg_rst_n = 1;
    powered = 1;
    step();
    wait_ready();
  endtask

  // DRAIN
  task automatic drain(int limit = 5000);
    int waited;
    waited = 0;
    while (queued() != 0 || u_ref.outstanding_total() != 0 || u_ref.open_bursts() != 0 || l2_arvalid) begin
      step();
      waited++;
      if (waited == limit) begin
        fail($sformatf("no drain: %0d queued, %0d owed, %0d bursts open", queued(), u_ref.outstanding_total(), u_ref.open_bursts()));
        return;
      end
    end
    step(u_ref.DEFER + 8);
  endtask

  task automatic check_stats();
    logic [31:0] value;
    drain();
    for (int address = REG_HITS; address <= REG_FILL_ERRORS; address++) begin
      reg_read(8'(address), value);
      u_ref.check_stat(8'(address), value);
    end
  endtask

  // FETCH HELPERS
  int threshold_now = 16;

  task automatic set_threshold(int value);
    reg_write(REG_THRESHOLD, value);
    threshold_now = value == 0 ? 1 : value;
  endtask

  // Raises a treelet to the threshold and waits for it to become resident.
  task automatic fetch(int treelet, int port = 0);
    for (int i = 0; i < threshold_now; i++)
      post(port, QUEUE, treelet);
  endtask

  task automatic wait_resident(int treelet, int limit = 3000);
    int waited;
    waited = 0;
    while (!u_ref.treelet_resident(treelet)) begin
      step();
      waited++;
      if (waited == limit) begin
        fail($sformatf("treelet %0h never became resident", treelet));
        return;
      end
    end
  endtask

  task automatic wait_events(int limit = 2000);
    int waited;
    waited = 0;
    while (queued() != 0) begin
      step();
      waited++;
      if (waited == limit) begin
        fail("events or requests not taken");
        return;
      end
    end
  endtask

  // distinct counter entries, spread over the four counter SRAMs
  int used_entries [int];

  function automatic int fresh_treelet(int pipeline = -1);
    int treelet;
    do begin
      treelet = int'($urandom_range(22'h3fffff));
      if (pipeline >= 0)
        treelet = (treelet & ~3) | pipeline;
    end while (used_entries.exists(treelet % 1024));
    used_entries[treelet % 1024] = 1;
    return treelet;
  endfunction

  // BACKGROUND TRAFFIC
  bit traffic_on = 0;
  int traffic_pool [$];
  int request_percent = 50;
  int event_percent = 10;
  int acquire_percent = 10;
  int release_percent = 50;
  int hot_bank = -1;
  localparam int ROTATE = -2;            // each port walks the banks in turn
  int acquired [$];

  initial begin
    forever begin
      step();
      if (traffic_on && traffic_pool.size() > 0) begin
        for (int p = 0; p < 4; p++) begin
          if (req_queue[p].size() < 2 && $urandom_range(99) < request_percent) begin
            int treelet;
            int line;
            bit acquire;
            treelet = traffic_pool[$urandom_range(traffic_pool.size() - 1)];
            line = $urandom_range(31);
            if (hot_bank >= 0)
              line = (line & ~3) | hot_bank;
            else if (hot_bank == ROTATE)
              line = (line & ~3) | ((next_tag[p] + p) % 4);
            acquire = $urandom_range(99) < acquire_percent;
            if (acquire)
              acquired.push_back(treelet);
            send(p, treelet, line, acquire);
          end
          if (evt_queue[p].size() < 2 && $urandom_range(99) < event_percent) begin
            if (acquired.size() > 0 && $urandom_range(99) < release_percent)
              post(p, RELEASE, acquired.pop_front());
            else if ($urandom_range(15) == 0)
              post(p, 2 + $urandom_range(1), traffic_pool[$urandom_range(traffic_pool.size() - 1)]);
            else
              post(p, QUEUE, traffic_pool[$urandom_range(traffic_pool.size() - 1)]);
          end
        end
      end
    end
  end

  task automatic release_all();
    int p;
    p = 0;
    while (acquired.size() > 0) begin
      post(p, RELEASE, acquired.pop_front());
      p = (p + 1) % 4;
    end
    wait_events();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int treelets [$];
    int window;
    int start;
    logic [39:0] base;

    base = 40'h12_3456_7800;
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, 32'(base[39:32]));
    set_threshold(4);
    reg_expect(REG_THRESHOLD, 4);
    reg_expect(REG_BASE_LO, base[31:0]);
    u_l2.latency_min = 8;
    u_l2.latency_max = 20;

    for (int i = 0; i < 32; i++)
      treelets.push_back(fresh_treelet(i % 4));

    // bring every treelet one short of the threshold
    for (int i = 0; i < 32; i++)
      for (int k = 0; k < threshold_now - 1; k++)
        post(i % 4, QUEUE, treelets[i]);
    wait_events();
    step(40);

    // four crossings in one cycle, twice
    for (int group = 0; group < 2; group++) begin
      for (int p = 0; p < 4; p++)
        post(p, QUEUE, treelets[4 * group + p]);
      wait_events();
      step(30);
    end

    // one event ahead at an SRAM: pairs on one counter SRAM, and a plain update ahead of a crossing
    for (int pair = 0; pair < 2; pair++) begin
      post(0, QUEUE, treelets[8 + 4 * pair]);
      post(1, QUEUE, treelets[12 + 4 * pair]);
      wait_events();
      step(30);
    end
    post(2, QUEUE, fresh_treelet(1));
    post(3, QUEUE, treelets[9]);
    wait_events();
    step(30);

    // sustained crossings from all ports in successive cycles
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 4; p++)
        post(p, QUEUE, treelets[16 + 4 * i + p]);
    begin
      int rest [$];
      rest = '{10, 11, 13, 14, 15};
      foreach (rest[i])
        post(i % 4, QUEUE, treelets[rest[i]]);
    end

    // reads while the fills stream in
    traffic_pool = treelets;
    request_percent = 60;
    event_percent = 0;
    acquire_percent = 0;
    traffic_on = 1;
    wait_events();
    foreach (treelets[i])
      wait_resident(treelets[i]);
    traffic_on = 0;
    drain();
    if (u_ref.resident_slots() != 32)
      fail($sformatf("%0d slots resident before the window, expected 32", u_ref.resident_slots()));

    // steady window: every port every cycle, four different banks
    window = 1200;
    start = now();
    u_ref.set_window(start + 24, start + 24 + window);
    for (int c = 0; c < window + 48; c++) begin
      for (int p = 0; p < 4; p++) begin
        bit acquire;
        int treelet;
        treelet = treelets[$urandom_range(31)];
        acquire = $urandom_range(15) == 0;
        if (acquire)
          acquired.push_back(treelet);
        send(p, treelet, 4 * $urandom_range(7) + (p + c) % 4, acquire);
        if ($urandom_range(11) == 0) begin
          if (acquired.size() > 8)
            post(p, RELEASE, acquired.pop_front());
          else
            post(p, QUEUE, treelets[$urandom_range(31)]);
        end
      end
    end
    while (now() < start + 24 + window + 8) begin
      if (now() >= start + 24 && now() < start + 24 + window && req_ready != 4'hf)
        fail($sformatf("request ready %b in the steady window", req_ready));
      step();
    end
    drain();
    $display("FIGURE bytes_per_cycle %0d", u_ref.window_bytes / window);
    $display("window %0d cycles from %0d, %0d bytes", window, start + 24, u_ref.window_bytes);

    // evictions with traffic: new treelets replace the oldest slots
    release_all();
    step(40);
    traffic_pool = treelets;
    request_percent = 40;
    traffic_on = 1;
    for (int i = 0; i < 8; i++) begin
      int treelet;
      treelet = fresh_treelet();
      fetch(treelet, i % 4);
      traffic_pool.push_back(treelet);
      step(30);
    end
    wait_events();
    step(200);
    traffic_on = 0;
    check_stats();
  endtask

  // R1-1: A READ THAT MEETS ITS SLOT'S EVICTION
  task automatic test_victim();
    int treelets [$];
    set_threshold(1);
    u_l2.latency_min = 2;
    u_l2.latency_max = 4;
    for (int i = 0; i < 32; i++) begin
      treelets.push_back(fresh_treelet());
      post(i % 4, QUEUE, treelets[i]);
      step(2);
    end
    foreach (treelets[i])
      wait_resident(treelets[i]);
    drain();

    // port 1 takes and drops a reference on the third oldest slot, then stays idle,
    // so the slot is the third victim below
    send(1, treelets[2], 1, 1);
    drain();
    post(1, RELEASE, treelets[2]);
    wait_events();
    step(10);

    // a read of the victim in each cycle around its grant, plain and acquiring
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset <= 9; offset++) begin
        int victim;
        int victim_treelet;
        int incoming;
        int accepted;
        victim = u_ref.oldest_slot();
        victim_treelet = u_ref.slot_treelet(victim);
        incoming = fresh_treelet();
        post(0, QUEUE, incoming);
        if (offset == 0)
          for (int p = 0; p < (variant == 2 ? 4 : 1); p++)
            send(p, victim_treelet, $urandom_range(31), variant == 1);
        else begin
          accepted = events_accepted;
          while (events_accepted == accepted)
            step();
          while (now() < event_handshake[0] + offset)
            step();
          for (int p = 0; p < (variant == 2 ? 4 : 1); p++)
            send(p, victim_treelet, 4 * $urandom_range(7) + p, variant == 1);
        end
        wait_resident(incoming);
        drain();
        if (variant == 1) begin
          post(1, RELEASE, victim_treelet);
          wait_events();
        end
        step(10);
        treelets.push_back(incoming);
      end

    // The last hits of the oldest slot are taken 0 to 6 cycles before the crossing, so at the
    // grant, four cycles after the crossing, their returns are in the banks, the stage, the
    // return registers or past the pins. A lead of 3 or less must keep the slot, and a lead of
    // 5 or more must give it up.
    for (int lead = 0; lead <= 6; lead++)
      for (int readers = 1; readers <= 4; readers += 3) begin
        int victim_treelet;
        int incoming;
        victim_treelet = u_ref.slot_treelet(u_ref.oldest_slot());
        incoming = fresh_treelet();
        if (lead == 0) begin
          post(0, QUEUE, incoming);
          step();
        end
        for (int p = 0; p < readers; p++)
          send(p, victim_treelet, 4 * $urandom_range(7) + p);
        if (lead > 0) begin
          step(lead - 1);
          post(0, QUEUE, incoming);
        end
        wait_events();
        if (event_handshake[0] - request_handshake[0] != lead)
          fail($sformatf("crossing taken %0d cycles after the reads, meant %0d", event_handshake[0] - request_handshake[0], lead));
        wait_resident(incoming);
        drain();
        step(10);
        treelets.push_back(incoming);
      end

    // four evictions granted in successive cycles must pick four slots
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        int incoming;
        incoming = fresh_treelet(p);
        post(p, QUEUE, incoming);
        treelets.push_back(incoming);
      end
      wait_events();
      step(100);
      drain();
    end
    check_stats();
  endtask

  // R1-2, R3-2, R1-3, R2-4: CROSSINGS
  task automatic test_crossings();
    int treelets [$];
    // ARREADY low with two crossings on every counter SRAM and slots free: the
    // second crossing of each waits behind the first, and both must be fetched
    set_threshold(1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    for (int round = 0; round < 2; round++) begin
      u_l2.ready_hold_low = 1;
      for (int k = 0; k < 4; k++)
        post(k, QUEUE, fresh_treelet(k));
      for (int k = 0; k < 4; k++)
        post(k, QUEUE, fresh_treelet(k));
      step(100 + round);
      u_l2.ready_hold_low = 0;
      wait_events();
      step(100);
      drain();
    end

    // a second QUEUE of a waiting treelet meets its grant: the AR stage is held full,
    // and ARREADY returns at every offset around the second event
    for (int offset = 0; offset < 10; offset++) begin
      int treelet;
      u_l2.ready_hold_low = 1;
      post(0, QUEUE, fresh_treelet(1));
      post(1, QUEUE, fresh_treelet(2));
      wait_events();
      step(12);
      treelet = fresh_treelet(3);
      post(2, QUEUE, treelet);
      wait_events();
      step(8);
      post(3, QUEUE, treelet);
      step(offset);
      u_l2.ready_hold_low = 0;
      step(40);
      drain();
    end

    set_threshold(3);
    u_l2.latency_min = 4;
    u_l2.latency_max = 30;

    // four crossings in one cycle on four counter SRAMs, then on one SRAM
    for (int round = 0; round < 4; round++) begin
      int group [4];
      for (int p = 0; p < 4; p++) begin
        group[p] = fresh_treelet(round < 2 ? p : round - 2);
        post(p, QUEUE, group[p]);
        post(p, QUEUE, group[p]);
      end
      wait_events();
      step(20);
      for (int p = 0; p < 4; p++)
        post(p, QUEUE, group[p]);
      wait_events();
      step(40);
    end

    // successive crossings from all ports
    begin
      int group [16];
      for (int i = 0; i < 16; i++) begin
        group[i] = fresh_treelet();
        post(i % 4, QUEUE, group[i]);
        post(i % 4, QUEUE, group[i]);
      end
      wait_events();
      step(20);
      for (int i = 0; i < 16; i++)
        post(i % 4, QUEUE, group[i]);
      wait_events();
      step(100);
    end
    drain();

    // threshold 1: two QUEUE events for one treelet, at every spacing
    set_threshold(1);
    for (int spacing = 0; spacing <= 6; spacing++) begin
      int treelet;
      treelet = fresh_treelet();
      post(spacing % 4, QUEUE, treelet);
      if (spacing == 0)
        post((spacing + 1) % 4, QUEUE, treelet);
      else begin
        wait_events();
        step(spacing - 1);
        post((spacing + 1) % 4, QUEUE, treelet);
      end
      wait_events();
      step(20);
    end
    drain();

    // ARREADY held low with crossings waiting on every counter SRAM
    set_threshold(2);
    for (int round = 0; round < 2; round++) begin
      u_l2.ready_hold_low = 1;
      for (int i = 0; i < 8; i++) begin
        int treelet;
        treelet = fresh_treelet(i % 4);
        post(i % 4, QUEUE, treelet);
        post((i + 1) % 4, QUEUE, treelet);
        treelets.push_back(treelet);
      end
      step(150);
      u_l2.ready_hold_low = 0;
      wait_events();
      step(100);
      drain();
    end

    // random ARREADY with crossings from everywhere
    u_l2.ready_percent = 40;
    for (int i = 0; i < 24; i++) begin
      post($urandom_range(3), QUEUE, fresh_treelet());
      post($urandom_range(3), QUEUE, treelets[$urandom_range(treelets.size() - 1)]);
    end
    wait_events();
    step(200);
    u_l2.ready_percent = 100;

    // lone event beside three busy ports
    // Nothing crosses at this threshold, so the arbitration alone sets port 0's wait.
    set_threshold(60000);
    drain();
    begin
      int lone;
      int rivals [4];
      int offered;
      lone = fresh_treelet(1);
      rivals[1] = fresh_treelet(0);
      rivals[2] = fresh_treelet(1);
      rivals[3] = fresh_treelet(1);
      for (int i = 0; i < 24; i++)
        for (int p = 1; p < 4; p++)
          post(p, QUEUE, rivals[p]);
      post(0, QUEUE, lone);
      offered = now();
      wait_events();
      if (event_handshake[0] - offered > 32)
        fail($sformatf("port 0 QUEUE event for counter SRAM 1 taken %0d cycles after it was first valid, beside three busy ports",
                       event_handshake[0] - offered));
    end
    check_stats();
  endtask

  // R1-4: ERROR MID-BURST, THEN REUSE
  task automatic test_errors();
    int bad;
    int other;
    int again;
    logic [31:0] value;
    set_threshold(1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;

    // slot 0 fails on beat 5 and is freed only at RLAST
    bad = fresh_treelet();
    u_l2.error_beat_for[40'(bad) << 11] = 5;
    u_l2.beat_percent = 20;
    post(0, QUEUE, bad);
    wait_events();
    step(20);
    for (int p = 0; p < 4; p++)
      send(p, bad, 4 * p + p);
    other = fresh_treelet();
    post(1, QUEUE, other);
    wait_events();
    while (u_ref.open_bursts() == 2)
      step();
    for (int p = 0; p < 4; p++)
      send(p, bad, p);
    again = fresh_treelet();
    post(2, QUEUE, again);
    wait_events();
    u_l2.beat_percent = 100;
    wait_resident(again);
    wait_resident(other);
    drain();
    for (int p = 0; p < 4; p++) begin
      send(p, bad, p);
      send(p, again, 4 * p + 1);
    end
    drain();

    // the failed treelet can be fetched again
    u_l2.error_beat_for.delete();
    post(3, QUEUE, bad);
    wait_resident(bad);
    for (int p = 0; p < 4; p++)
      send(p, bad, 31 - p);
    drain();

    // the grant clears the count: after a failed fetch, two more QUEUE events stay
    // below a threshold of 3 and the third fetches again
    set_threshold(3);
    for (int k = 0; k < 4; k++) begin
      int treelet;
      treelet = fresh_treelet(k);
      u_l2.error_beat_for[40'(treelet) << 11] = 31;
      for (int i = 0; i < 3; i++)
        post(k, QUEUE, treelet);
      wait_events();
      step(20);
      drain();
      for (int i = 0; i < 2; i++)
        post((k + i) % 4, QUEUE, treelet);
      wait_events();
      step(60);
      if (u_ref.treelet_allocated(treelet))
        fail($sformatf("treelet %0h fetched again after two QUEUE events below the threshold", treelet));
      post(k, QUEUE, treelet);
      wait_resident(treelet);
      drain();
    end
    set_threshold(1);

    // errors on every beat position, with interleaving and other fills open
    for (int beat = 0; beat < 32; beat += 3) begin
      int treelet;
      treelet = fresh_treelet();
      u_l2.error_beat_for[40'(treelet) << 11] = beat;
      post(beat % 4, QUEUE, treelet);
      post((beat + 1) % 4, QUEUE, fresh_treelet());
      step(6);
    end
    wait_events();
    drain();

    // misses that wait for their grant: four ports to one bank, and during fills
    for (int round = 0; round < 8; round++) begin
      int absent;
      absent = fresh_treelet();
      for (int p = 0; p < 4; p++)
        send(p, absent, 4 * p + 2);
      if (round % 2)
        post(round % 4, QUEUE, fresh_treelet());
      step(3);
    end
    drain();

    // random errors under traffic
    u_l2.error_percent = 30;
    u_l2.beat_percent = 70;
    begin
      int pool [$];
      for (int i = 0; i < 48; i++)
        pool.push_back(fresh_treelet());
      traffic_pool = pool;
    end
    request_percent = 50;
    event_percent = 30;
    acquire_percent = 5;
    traffic_on = 1;
    step(3000);
    traffic_on = 0;
    wait_events();
    release_all();
    u_l2.error_percent = 0;
    check_stats();
    reg_read(REG_FILL_ERRORS, value);
    if (value == 0)
      fail("no fill error counted");
  endtask

  // R2-1: CORE RESET WITH BURSTS OPEN
  task automatic test_bursts_reset();
    int treelets [$];
    set_threshold(1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    for (int round = 0; round < 3; round++) begin
      // 31 or 32 bursts open, the L2 silent, then an AR left waiting for ARREADY
      treelets = {};
      u_l2.freeze = 1;
      for (int i = 0; i < (round == 1 ? 32 : 31); i++) begin
        treelets.push_back(fresh_treelet());
        post(i % 4, QUEUE, treelets[i]);
      end
      wait_events();
      step(40);
      if (round != 1) begin
        u_l2.ready_hold_low = 1;
        treelets.push_back(fresh_treelet());
        post(0, QUEUE, treelets[$]);
        wait_events();
        step(12);
        if (!l2_arvalid)
          fail("no AR waiting before the core reset");
      end
      for (int p = 0; p < 4; p++)
        send(p, treelets[p], p);

      // the core reset alone; the L2 link keeps its AR and bursts
      fork
        pulse_resets(1, round == 2, 0, 4 + round, 0);
        begin
          step(3);
          u_l2.ready_hold_low = 0;
          step(4);
          if (round != 2)
            u_l2.freeze = 0;
        end
      join
      u_l2.freeze = 0;
      for (int p = 0; p < 4; p++) begin
        send(p, treelets[p + 4], p);
        send(p, treelets[p + 8], 4 + p);
      end
      wait_ready();
      drain();

      // the slots come back only as their old bursts end
      set_threshold(1);
      for (int i = 0; i < 8; i++) begin
        post(i % 4, QUEUE, treelets[i]);
        send(i % 4, treelets[i], i);
      end
      wait_events();
      for (int i = 0; i < 8; i++)
        wait_resident(treelets[i]);
      for (int p = 0; p < 4; p++)
        send(p, treelets[p], 31 - p);
      drain();
      check_stats();
      u_l2.ready_hold_low = 0;
    end

    // core reset while old beats still stream, and new fetches compete for IDs
    u_l2.latency_min = 40;
    u_l2.latency_max = 80;
    u_l2.beat_percent = 50;
    for (int i = 0; i < 32; i++)
      post(i % 4, QUEUE, fresh_treelet());
    wait_events();
    step(60);
    pulse_resets(1, 0, 0, 4, 0);
    wait_ready();
    u_l2.latency_min = 4;
    u_l2.latency_max = 10;
    set_threshold(1);
    for (int i = 0; i < 12; i++) begin
      int treelet;
      treelet = fresh_treelet();
      post(i % 4, QUEUE, treelet);
      treelets.push_back(treelet);
      step(10);
    end
    u_l2.beat_percent = 100;
    wait_events();
    drain();
    check_stats();

    // stale bursts on slots 8 to 15 still open while slots 0 to 7 fill afresh
    pulse_resets(1, 0, 0, 4, 0);
    wait_ready();
    drain();
    set_threshold(1);
    treelets = {};
    for (int i = 0; i < 24; i++)
      treelets.push_back(fresh_treelet());
    for (int i = 0; i < 8; i++)
      post(i % 4, QUEUE, treelets[i]);
    for (int i = 0; i < 8; i++)
      wait_resident(treelets[i]);
    drain();
    u_l2.freeze = 1;
    for (int i = 8; i < 16; i++)
      post(i % 4, QUEUE, treelets[i]);
    wait_events();
    step(40);
    pulse_resets(1, 0, 0, 4, 0);
    wait_ready();
    set_threshold(1);
    for (int i = 16; i < 24; i++)
      post(i % 4, QUEUE, treelets[i]);
    wait_events();
    step(40);
    u_l2.freeze = 0;
    for (int i = 16; i < 24; i++)
      wait_resident(treelets[i]);
    for (int i = 16; i < 24; i++)
      send(i % 4, treelets[i], i);
    drain();
    check_stats();

    // l2_rst_n with L2's own reset while bursts are open: the link forgets
    // them and every slot can be fetched again
    u_l2.freeze = 1;
    treelets = {};
    for (int i = 0; i < 12; i++) begin
      treelets.push_back(fresh_treelet());
      post(i % 4, QUEUE, treelets[i]);
    end
    wait_events();
    step(40);
    for (int p = 0; p < 4; p++)
      send(p, treelets[p], p);
    step(4);
    pulse_resets(0, 1, 0, 4, 0);
    u_l2.freeze = 0;
    for (int p = 0; p < 4; p++)
      req_queue[p] = {};
    wait_ready();
    drain();
    set_threshold(1);
    treelets = {};
    for (int i = 0; i < 32; i++) begin
      treelets.push_back(fresh_treelet());
      post(i % 4, QUEUE, treelets[i]);
    end
    wait_events();
    foreach (treelets[i])
      wait_resident(treelets[i]);
    for (int i = 0; i < 32; i++)
      send(i % 4, treelets[i], 31 - i);
    drain();
    check_stats();
  endtask

  // RESETS: EACH ALONE, AT MINIMUM LENGTH, IN MID-TRAFFIC AND MID-TRANSFER
  task automatic held_accesses();
    for (int p = 0; p < 4; p++) begin
      send(p, traffic_pool[p % traffic_pool.size()], 5 * p);
      post(p, QUEUE, traffic_pool[(p + 1) % traffic_pool.size()]);
    end
  endtask

  task automatic fill_pool(int size);
    traffic_pool = {};
    for (int i = 0; i < size; i++)
      traffic_pool.push_back(fresh_treelet());
  endtask

  // reset pins falling in mid-cycle
  task automatic resets_mid_cycle();
    // core reset, every port busy
    for (int c = 0; c < 48; c++)
      for (int p = 0; p < 4; p++)
        send(p, traffic_pool[$urandom_range(traffic_pool.size() - 1)], 4 * $urandom_range(7) + (p + c) % 4);
    for (int p = 0; p < 4; p++)
      post(p, QUEUE, traffic_pool[p]);
    step(12);
    @(posedge clk);
    fork
      begin
        #(0.7 * period_ns);
        rst_n = 0;
        #(4 * period_ns);
        rst_n = 1;
      end
      for (int c = 1; c <= 4; c++) begin
        @(posedge clk);
        #(period_ns / 4);
        if (req_ready != 0 || evt_ready != 0 || ret_valid != 0)
          fail($sformatf("req ready %b, evt ready %b, returns %b in cycle %0d of a core reset that fell in mid-cycle",
                         req_ready, evt_ready, ret_valid, c));
      end
    join
    threshold_now = 16;
    wait_ready();
    drain();

    // L2 link reset, an AR waiting
    set_threshold(1);
    u_l2.ready_hold_low = 1;
    post(0, QUEUE, fresh_treelet());
    wait_events();
    step(12);
    if (!l2_arvalid)
      fail("no AR waiting before the L2 link reset");
    @(posedge clk);
    fork
      begin
        #(0.7 * period_ns);
        l2_rst_n = 0;
        #(4 * period_ns);
        l2_rst_n = 1;
      end
      for (int c = 1; c <= 4; c++) begin
        @(posedge clk);
        #(period_ns / 4);
        if (l2_arvalid !== 0 || l2_rready !== 0 || req_ready != 0 || evt_ready != 0)
          fail($sformatf("ARVALID %b, RREADY %b, req ready %b, evt ready %b in cycle %0d of an L2 link reset that fell in mid-cycle",
                         l2_arvalid, l2_rready, req_ready, evt_ready, c));
      end
    join
    u_l2.ready_hold_low = 0;
    threshold_now = 16;
    wait_ready();
    drain();

    // register port reset, reg_ack high
    fork
      begin
        logic [31:0] unused;
        bit done;
        reg_access(0, REG_THRESHOLD, 0, unused, done, 12);
      end
      begin
        @(posedge reg_ack);
        @(posedge reg_clk);
        fork
          begin
            #(0.7 * reg_period_ns);
            reg_rst_n = 0;
            #(4 * reg_period_ns);
            reg_rst_n = 1;
          end
          for (int c = 1; c <= 4; c++) begin
            @(posedge reg_clk);
            #(reg_period_ns / 4);
            if (reg_ack !== 0 || reg_rdata !== 0)
              fail($sformatf("reg_ack %b, reg_rdata %0h in reg_clk cycle %0d of a reg_rst_n that fell in mid-cycle",
                             reg_ack, reg_rdata, c));
          end
        join
      end
    join
    reg_expect(REG_THRESHOLD, 16);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit request_at_reset;
    set_threshold(2);
    u_l2.latency_min = 3;
    u_l2.latency_max = 20;
    fill_pool(40);
    request_percent = 60;
    event_percent = 40;
    acquire_percent = 10;

    // each reset alone in mid-traffic, then alone and together at minimum length
    for (int round = 0; round < 9; round++) begin
      bit core;
      bit link;
      bit register;
      int length;
      core = round % 3 == 0 || round >= 6;
      link = round % 3 == 1 || round == 8;
      register = round % 3 == 2 || round >= 7;
      length = round < 3 ? 4 + $urandom_range(6) : 4;
      traffic_on = 1;
      step($urandom_range(400, 100));
      traffic_on = 0;
      held_accesses();
      fork
        pulse_resets(core, link, register, length, length);
        begin
          logic [31:0] ignored;
          bit done;
          step($urandom_range(3));
          reg_access(1, REG_THRESHOLD, 3, ignored, done);
        end
      join
      held_accesses();
      if (core || link) begin
        acquired = {};
        threshold_now = 16;
        wait_ready();
      end
      drain();
      reg_read(REG_THRESHOLD, value);
      if (register ? (value != 3 && value != (core || link ? 16 : 2)) : value != 3)
        fail($sformatf("THRESHOLD reads %0d after a write that met a reset (core %0b link %0b register %0b)", value, core, link, register));
      set_threshold(2);
      if (core || link) begin
        reg_expect(REG_CONTROL, 1);
        for (int address = REG_HITS; address <= REG_FILL_ERRORS; address++) begin
          reg_read(8'(address), value);
          u_ref.check_stat(8'(address), value);
        end
      end
    end

    // every cycle of a register write meeting each kind of reset; a write that a
    // core reset meets while its request is up must be carried out after the reset
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 48; delay += (kind == 1 ? 1 : 3)) begin
        logic [31:0] earlier;
        logic [31:0] written;
        earlier = 5 + delay;
        written = 100 + delay;
        reg_write(REG_THRESHOLD, earlier);
        fork
          begin
            logic [31:0] ignored;
            bit done;
            reg_access(1, REG_THRESHOLD, written, ignored, done);
          end
          begin
            @(posedge reg_clk);
            #(reg_period_ns / 4 + 0.01);
            #(delay * period_ns);
            request_at_reset = reg_req;
            pulse_resets(kind != 1, 0, kind != 0, 4, 4);
          end
        join
        if (kind != 1)
          wait_ready();
        reg_read(REG_THRESHOLD, value);
        if (kind == 1 ? (value != earlier && value != written) : (value != 16 && value != written) || (kind == 0 && request_at_reset && value != written))
          fail($sformatf("THRESHOLD reads %0d after a reset %0d ns into a write (kind %0d)", value, delay, kind));
        reg_write(REG_THRESHOLD, 7);
        reg_expect(REG_THRESHOLD, 7);
      end

    // reg_req held high after reg_ack rises: the block keeps reg_ack up, and a core
    // reset asserted before reg_req falls still finds the write and carries it out
    for (int round = 0; round < 6; round++) begin
      logic [31:0] written;
      logic [31:0] unused;
      bit done;
      written = 40 + round;
      reg_write(REG_THRESHOLD, 9);
      fork
        reg_access(1, REG_THRESHOLD, written, unused, done, 12);
        begin
          @(posedge reg_ack);
          repeat (2 + round) @(posedge reg_clk);
          if (round % 3 != 2)
            pulse_resets(1, round % 3 == 1, 0, 4, 0);
        end
      join
      if (!done)
        fail("register write with reg_req held never acknowledged");
      if (round % 3 != 2)
        wait_ready();
      reg_expect(REG_THRESHOLD, written);
      reg_expect(REG_THRESHOLD, written);
    end
    reg_write(REG_THRESHOLD, 7);

    // a register access in the first cycle after reg_rst_n ends
    for (int round = 0; round < 4; round++) begin
      clear_of_edge(1);
      reg_rst_n = 0;
      #(4 * reg_period_ns + round * 1.3);
      reg_rst_n = 1;
      reg_expect(REG_THRESHOLD, 7);
    end
    threshold_now = 7;
    resets_mid_cycle();
    set_threshold(7);

    // traffic after all that
    traffic_on = 1;
    step(500);
    traffic_on = 0;
    release_all();
    check_stats();
  endtask

  // R2-2: A HOT SLOT AT FULL QUEUE DEPTH, AND THE REFERENCE LIMIT
  task automatic test_hot();
    int treelets [$];
    int hot;
    set_threshold(1);
    u_l2.latency_min = 1;
    u_l2.latency_max = 3;
    u_l2.interleave = 0;
    for (int i = 0; i < 32; i++) begin
      treelets.push_back(fresh_treelet());
      post(i % 4, QUEUE, treelets[i]);
      step(3);
    end
    foreach (treelets[i])
      wait_resident(treelets[i]);
    drain();
    hot = treelets[u_ref.slot_treelet(0) == treelets[0] ? 0 : 0];

    // every port reads the oldest slot, spread over all banks, while back-to-back
    // fills of new treelets steal one bank cycle in four, so all 16 queues fill up
    traffic_pool = {hot};
    request_percent = 100;
    event_percent = 0;
    acquire_percent = 0;
    hot_bank = ROTATE;
    traffic_on = 1;
    for (int i = 0; i < 30; i++) begin
      post(i % 4, QUEUE, fresh_treelet());
      step(24);
    end
    traffic_on = 0;
    hot_bank = -1;
    wait_events();
    drain();

    // two, then four ports streaming into one bank, then into each bank beside
    // back-to-back fills
    begin
      int target;
      int stream_bank [6] = '{0, 0, 0, 2, 1, 3};
      target = fresh_treelet();
      post(0, QUEUE, target);
      wait_resident(target);
      drain();
      for (int round = 0; round < 6; round++) begin
        if (round >= 2)
          for (int i = 0; i < 6; i++)
            post(i % 4, QUEUE, fresh_treelet());
        for (int i = 0; i < 48; i++)
          for (int p = 0; p < (round == 0 ? 2 : 4); p++)
            send(p, target, 4 * (i % 8) + stream_bank[round]);
        wait_events();
        drain();
      end
    end

    // and then it is the victim
    post(0, QUEUE, fresh_treelet());
    wait_events();
    step(60);
    if (u_ref.treelet_resident(hot))
      fail("idle oldest slot not evicted");
    drain();

    // reference count limit of 4095
    begin
      int limited;
      int held [$];
      limited = fresh_treelet();
      post(1, QUEUE, limited);
      wait_resident(limited);
      for (int i = 0; i < 4094; i++)
        send(i % 4, limited, 4 * $urandom_range(7) + (i % 4), 1);
      drain();
      for (int p = 0; p < 3; p++)
        send(p, limited, p, 1);
      drain();
      post(2, RELEASE, limited);
      wait_events();
      step(20);
      send(3, limited, 3, 1);
      send(2, limited, 6, 1);
      drain();
      for (int p = 0; p < 4; p++)
        send(p, limited, 8 + p, 0);
      drain();

      // every other resident slot: four acquires in one cycle, four times, then
      // the sixteen releases in successive cycles
      for (int s = 0; s < 32; s++)
        if (u_ref.slot_treelet(s) != limited && u_ref.treelet_resident(u_ref.slot_treelet(s)))
          held.push_back(u_ref.slot_treelet(s));
      for (int round = 0; round < 4; round++)
        foreach (held[i])
          for (int p = 0; p < 4; p++)
            send(p, held[i], 4 * $urandom_range(7) + p, 1);
      drain();
      foreach (held[i])
        for (int k = 0; k < 16; k++)
          post(k % 4, RELEASE, held[i]);
      wait_events();
      check_stats();
    end

    // releases that find no reference
    post(0, RELEASE, fresh_treelet());
    post(1, RELEASE, treelets[5]);
    wait_events();
    check_stats();

    // Two ports ask now and then, each beside a stream of the next port into the same bank, so
    // each is read only when its own diagonal comes first. Beats arrive in three cycles of ten,
    // which leaves most waits with few fill cycles, so a cell whose diagonal fails to hold on a
    // fill shows in the wait bound. The eight rounds put every cell in the asking place once.
    begin
      int beside;
      beside = fresh_treelet();
      post(0, QUEUE, beside);
      wait_resident(beside);
      u_l2.beat_percent = 30;
      for (int round = 0; round < 8; round++) begin
        int asking;
        int bank;
        asking = round / 4;
        bank = round % 4;
        for (int i = 0; i < 16; i++)
          post(i % 4, QUEUE, fresh_treelet());
        for (int i = 0; i < 1500; i++) begin
          send(asking + 1, beside, 4 * (i % 8) + bank);
          send((asking + 3) % 4, beside, 4 * (i % 8) + (bank + 2) % 4);
        end
        for (int i = 0; i < 350; i++) begin
          send(asking, beside, 4 * (i % 8) + bank);
          send(asking + 2, beside, 4 * (i % 8) + (bank + 2) % 4);
          step(4 + $urandom_range(2));
        end
        drain();
      end
      u_l2.beat_percent = 100;
    end
  endtask

  // mbist_mode high for the minimum four cycles while a lone request is taken:
  // the request returns after the pin falls, so the drain outlasts the pulse,
  // no march runs and BIST_STATUS keeps the last result.
  task automatic short_mbist_pulses();
    for (int offset = 0; offset < 3; offset++) begin
      int raised;
      drain();
      step(20);
      raised = now();
      mbist_mode = 1;
      step(offset);
      send(offset, traffic_pool[offset], 5 * offset);
      step(4 - offset);
      mbist_mode = 0;
      if (request_handshake[offset] < raised) begin
        $display("mbist pulse %0d: request not taken before the ports closed", offset);
        wait_ready(3000);
        drain();
        march(-1, 0);
        break;
      end
      wait_ready(3000);
      reg_expect(REG_BIST_STATUS, 32'h1);
    end
    drain();
  endtask

  // mbist_mode rises while every port names a different bank in every cycle, so the drain
  // ends on returns in the stage and the return registers. Hits and misses alternate, and
  // the first two rounds are one request apart, so that on each port a hit comes last once
  // and a miss once. Their marches are stopped once BIST_STATUS shows them running. In the
  // last round mbist_mode falls after four cycles, before the drain has ended, and no march
  // may run.
  task automatic mbist_returns_in_flight();
    int absent;
    absent = fresh_treelet();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] status;
      int resident;
      int raised;
      int lowered;
      int writes;
      resident = fresh_treelet();
      fetch(resident);
      wait_resident(resident);
      drain();
      reg_read(REG_BIST_STATUS, status);
      writes = tpf_sram_fault::march_writes;
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < 4; p++)
          send(p, (i + round) % 2 ? absent : resident, 4 * (i % 8) + (p + i) % 4);
      step(6);
      raised = now();
      mbist_mode = 1;
      step(4);
      lowered = now();
      if (round == 2)
        mbist_mode = 0;
      step(4);
      for (int p = 0; p < 4; p++)
        req_queue[p] = {};
      for (int p = 0; p < 4; p++)
        if (request_handshake[p] < raised)
          $display("mbist round %0d: port %0d took no request after mbist_mode rose", round, p);

      if (round == 2) begin
        wait_ready(3000);
        if (u_ref.last_return <= lowered)
          fail("no return left in flight when mbist_mode fell");
        if (tpf_sram_fault::march_writes != writes)
          fail("march ran although mbist_mode fell before the drain ended");
        reg_expect(REG_BIST_STATUS, status);
      end
      else begin
        int waited;
        waited = 0;
        while (u_ref.march_begun < 0 && waited < 400) begin
          step();
          waited++;
        end
        if (u_ref.march_begun < 0)
          fail("no march began after the returns in flight");
        reg_read(REG_BIST_STATUS, status);
        if (status[2:0] !== 3'b100)
          fail($sformatf("BIST_STATUS %0h does not show the march running", status));
        mbist_mode = 0;
        wait_ready(3000);
        reg_expect(REG_BIST_STATUS, 0);
      end
      drain();
    end
  endtask

  // MBIST exits with march data in the counter rows
  // Each exit falls after up(r0,w1) or down(r0,w1) has written ones into rows 0 and 1 and
  // before the next element writes them again. Ones read as a valid entry with tag FFF at
  // the top count, so without the sweep one QUEUE event of treelets 3FFC00 to 3FFC07 would cross.
  task automatic mbist_exit_rows();
    int exits [4] = '{420, 640, 1880, 2200};   // cycles after mbist_mode rises
    int treelets [8];
    bit early [8];                             // fetched before its third event
    foreach (treelets[i])
      treelets[i] = 22'h3ffc00 + i;
    set_threshold(3);
    foreach (exits[i]) begin
      int raised;
      drain();
      raised = now();
      mbist_mode = 1;
      while (now() < raised + exits[i])
        step();
      if (u_ref.march_begun < 0)
        fail($sformatf("no march running %0d cycles after mbist_mode rose", exits[i]));
      mbist_mode = 0;
      wait_ready(3000);
      early = '{default: 0};

      // counts 1 and 2 raise nothing, 3 fetches
      for (int count = 1; count <= 3; count++) begin
        foreach (treelets[k])
          post((k + count) % 4, QUEUE, treelets[k]);
        wait_events();
        if (count == 3)
          break;
        step(40);
        foreach (treelets[k])
          if (u_ref.treelet_allocated(treelets[k]) && !early[k]) begin
            early[k] = 1;
            fail($sformatf("treelet %0h fetched on QUEUE event %0d after mbist_mode fell %0d cycles into MBIST",
                           treelets[k], count, exits[i]));
          end
      end
      foreach (treelets[k])
        wait_resident(treelets[k]);
    end
  endtask

  // R2-3: MBIST ENTRY AND EXIT IN MID-TRAFFIC
  task automatic test_mbist_traffic();
    logic [31:0] value;
    set_threshold(2);
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    fill_pool(24);
    request_percent = 80;
    event_percent = 40;
    acquire_percent = 5;
    for (int round = 0; round < 4; round++) begin
      traffic_on = 1;
      hot_bank = round == 2 ? 2 : -1;
      step(300);
      if (round == 3)
        u_l2.ready_hold_low = 1;
      step(10);
      traffic_on = 0;
      hot_bank = -1;
      mbist_mode = 1;
      step(8);
      u_l2.ready_hold_low = 0;
      for (int p = 0; p < 4; p++)
        req_queue[p] = {};
      for (int p = 0; p < 4; p++)
        evt_queue[p] = {};
      acquired = {};
      if (round == 1) begin
        if (u_ref.open_bursts() == 0)
          fail("no burst open when mbist_mode falls early");
        mbist_mode = 0;
        wait_ready(3000);
        reg_expect(REG_BIST_STATUS, 32'h1);
        drain();
        continue;
      end
      while (u_ref.outstanding_total() != 0 || u_ref.open_bursts() != 0 || l2_arvalid)
        step();
      step(100);
      reg_read(REG_BIST_STATUS, value);
      if (round != 3) begin
        int waited;
        waited = 0;
        while (!bist_done && waited < 20000) begin
          step();
          waited++;
        end
        if (!bist_done || bist_fail)
          fail($sformatf("march after traffic: done %0b fail %0b", bist_done, bist_fail));
        reg_expect(REG_BIST_STATUS, 32'h1);
      end
      else if (!value[2])
        fail($sformatf("BIST_STATUS %0h does not show the march running", value));
      mbist_mode = 0;
      held_accesses();
      wait_ready();
      if (round == 3)
        reg_expect(REG_BIST_STATUS, 0);
      drain();
      for (int p = 0; p < 4; p++)
        send(p, traffic_pool[p], p);
      drain();
      if (round == 0)
        short_mbist_pulses();
    end
    mbist_returns_in_flight();
    mbist_exit_rows();
    set_threshold(2);
    traffic_on = 1;
    step(500);
    traffic_on = 0;
    release_all();
    check_stats();
  endtask

  // BIST: CLEAN MARCH AND INJECTED FAULTS
  task automatic march(int expect_macro, int expect_row);
    int waited;
    logic [31:0] value;
    mbist_mode = 1;
    step(100);
    reg_read(REG_BIST_STATUS, value);
    if (value[2] !== 1 || value[0] !== 0)
      fail($sformatf("BIST_STATUS %0h during the march", value));
    waited = 0;
    while (!bist_done && waited < 20000) begin
      step();
      waited++;
    end
    if (!bist_done)
      fail("march never finished");
    else if (expect_macro < 0) begin
      if (bist_fail)
        fail("clean march failed");
      reg_expect(REG_BIST_STATUS, 32'h1);
    end
    else begin
      if (!bist_fail)
        fail($sformatf("fault in macro %0d row %0d not found", expect_macro, expect_row));
      reg_read(REG_BIST_STATUS, value);
      $display("march at cycle %0d: bist_fail %0b, BIST_STATUS %08h reports macro %0d row %0d, expected %0d row %0d",
               now(), bist_fail, value, value[12:8], value[23:16], expect_macro, expect_row);
      if (value !== (32'h3 | (32'(expect_macro) << 8) | (32'(expect_row) << 16)))
        fail($sformatf("BIST_STATUS %08h after a fault in macro %0d row %0d", value, expect_macro, expect_row));
    end
    step(20);
    if (!bist_done)
      fail("bist_done fell while mbist_mode was high");
    mbist_mode = 0;
    step(10);
    wait_ready();
  endtask

  typedef struct {
    int macro;
    int row;
    int bit_index;
    bit value;
  } fault_t;

  task automatic test_bist();
    fault_t faults [$];
    int treelet;

    march(-1, 0);

    // one stuck cell in every macro in turn
    faults = '{'{0, 0, 0, 1}, '{1, 255, 127, 0}, '{2, 31, 45, 1}, '{3, 128, 96, 0},
               '{4, 1, 32, 1}, '{5, 77, 100, 0}, '{6, 254, 7, 1}, '{7, 10, 90, 0},
               '{8, 64, 127, 1}, '{9, 143, 0, 0}, '{10, 200, 64, 1}, '{11, 99, 63, 0},
               '{12, 40, 3, 1}, '{13, 170, 118, 0}, '{14, 2, 58, 1}, '{15, 255, 127, 1},
               '{16, 3, 0, 0}, '{17, 250, 31, 1}, '{18, 1, 17, 0}, '{19, 128, 31, 1}};
    foreach (faults[i]) begin
      tpf_sram_fault::clear_faults();
      tpf_sram_fault::add_fault(faults[i].macro, faults[i].row, faults[i].bit_index, faults[i].value);
      march(faults[i].macro, faults[i].row);
    end

    // two faults: lowest macro in one cycle, then the earlier failing element
    tpf_sram_fault::clear_faults();
    tpf_sram_fault::add_fault(12, 40, 3, 1);
    tpf_sram_fault::add_fault(7, 40, 90, 1);
    march(7, 40);
    tpf_sram_fault::clear_faults();
    tpf_sram_fault::add_fault(12, 50, 3, 1);
    tpf_sram_fault::add_fault(7, 10, 90, 0);
    march(12, 50);

    // the register keeps the result after the march, and the design works again
    tpf_sram_fault::clear_faults();
    reg_expect(REG_BIST_STATUS, 32'h3 | (32'(12) << 8) | (32'(50) << 16));
    set_threshold(1);
    treelet = fresh_treelet();
    post(0, QUEUE, treelet);
    wait_resident(treelet);
    for (int p = 0; p < 4; p++)
      send(p, treelet, 7 * p);
    drain();
    march(-1, 0);
    pulse_resets(1, 0, 0, 4, 0);
    wait_ready();
    reg_expect(REG_BIST_STATUS, 0);

    // a core reset stops a march, and a new one runs after the sweep
    tpf_sram_fault::add_fault(17, 99, 5, 1);
    mbist_mode = 1;
    step(1200);
    pulse_resets(1, 0, 0, 4, 0);
    step(300);
    begin
      int waited;
      waited = 0;
      while (!bist_done && waited < 4000) begin
        step();
        waited++;
      end
    end
    if (!bist_done || !bist_fail)
      fail($sformatf("march after a core reset in MBIST: done %0b fail %0b", bist_done, bist_fail));
    reg_expect(REG_BIST_STATUS, 32'h3 | (32'(17) << 8) | (32'(99) << 16));
    mbist_mode = 0;
    tpf_sram_fault::clear_faults();
    wait_ready();

    node_rows(faults);
  endtask

  // STUCK CELLS THROUGH THE NODE PORTS
  // The march reaches the macros through the collar's address register, never
  // the functional one. So each line macro gets back the cell that its march
  // found, stuck at the inverse of the stored bit, and the line in that row
  // must return the stuck bit. The macros' reads must equal the bank's hits,
  // since a miss or an idle cycle reads nothing.
  task automatic node_rows(fault_t faults [$]);
    int waited;
    int missing;

    // a treelet in every slot
    set_threshold(1);
    for (int s = 0; s < 32; s++)
      post(s % 4, QUEUE, fresh_treelet());
    wait_events();
    waited = 0;
    while (u_ref.resident_slots() != 32 && waited < 4000) begin
      step();
      waited++;
    end
    if (u_ref.resident_slots() != 32) begin
      fail($sformatf("%0d of 32 slots resident for the node row check", u_ref.resident_slots()));
      return;
    end
    missing = fresh_treelet();

    for (int bank = 0; bank < 4; bank++) begin
      int hits;
      tpf_sram_fault::clear_faults();
      tpf_sram_fault::clear_reads();
      hits = u_ref.bank_hits[bank];
      for (int k = 0; k < 4; k++) begin
        fault_t fault;
        int slot;
        int line;
        logic [511:0] stored;
        fault = faults[4 * bank + k];
        slot = fault.row / 8;
        line = 4 * (fault.row % 8) + bank;
        stored = u_ref.slot_line(slot, line);
        tpf_sram_fault::add_fault(fault.macro, fault.row, fault.bit_index, !stored[128 * k + fault.bit_index]);
        send(k, u_ref.slot_treelet(slot), line);
        send(k, missing, line);
      end
      drain();
      hits = u_ref.bank_hits[bank] - hits;
      if (hits != 4)
        fail($sformatf("%0d hits of bank %0d in the read count window, expected 4", hits, bank));
      for (int k = 0; k < 4; k++)
        if (tpf_sram_fault::reads[4 * bank + k] != hits)
          fail($sformatf("macro %0d read %0d times for %0d hits of bank %0d", 4 * bank + k,
                         tpf_sram_fault::reads[4 * bank + k], hits, bank));
    end
    tpf_sram_fault::clear_faults();
  endtask

  // REGISTER MAP AND STATISTICS
  task automatic test_registers();
    logic [31:0] value;
    int treelet;
    int alias_treelet;
    logic [7:0] unmapped [8];
    unmapped = '{8'h05, 8'h06, 8'h07, 8'h0e, 8'h0f, 8'h10, 8'h80, 8'hff};
    reg_expect(REG_CONTROL, 1);
    reg_expect(REG_THRESHOLD, 16);
    reg_expect(REG_BASE_LO, 0);
    reg_expect(REG_BASE_HI, 0);
    reg_expect(REG_BIST_STATUS, 0);
    for (int address = REG_HITS; address <= REG_FILL_ERRORS; address++)
      reg_expect(8'(address), 0);
    reg_write(REG_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_BASE_LO, 32'hffff_f800);
    reg_write(REG_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_BASE_HI, 32'hff);
    reg_write(REG_THRESHOLD, 32'hffff_0005);
    reg_expect(REG_THRESHOLD, 5);
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 0);
    reg_write(REG_BIST_STATUS, 32'hffff_ffff);
    reg_expect(REG_BIST_STATUS, 0);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 0);
    end
    reg_write(REG_BASE_LO, 32'h0abc_d800);
    reg_write(REG_BASE_HI, 32'h0000_00ab);
    reg_write(REG_THRESHOLD, 0);
    threshold_now = 1;
    u_l2.latency_min = 3;
    u_l2.latency_max = 9;

    // fetching disabled: crossings raise nothing
    treelet = fresh_treelet();
    for (int i = 0; i < 6; i++)
      post(i % 4, QUEUE, treelet);
    wait_events();
    step(60);
    if (u_ref.treelet_allocated(treelet))
      fail("fetch while CONTROL.ENABLE is 0");

    // enabled again, the next QUEUE fetches
    reg_write(REG_CONTROL, 1);
    post(1, QUEUE, treelet);
    wait_resident(treelet);
    for (int p = 0; p < 4; p++)
      send(p, treelet, 9 * p);
    drain();

    // default threshold: the sixteenth QUEUE fetches, aliased entries restart the count
    reg_write(REG_THRESHOLD, 16);
    threshold_now = 16;
    treelet = fresh_treelet();
    alias_treelet = treelet ^ (1 << 15);
    for (int i = 0; i < 15; i++)
      post(0, QUEUE, treelet);
    post(0, QUEUE, alias_treelet);
    for (int i = 0; i < 15; i++)
      post(0, QUEUE, treelet);
    wait_events();
    step(60);
    if (u_ref.treelet_allocated(treelet) || u_ref.treelet_allocated(alias_treelet))
      fail("fetch before sixteen QUEUE events in a row");
    post(0, QUEUE, treelet);
    wait_resident(treelet);

    // some of everything for the statistics
    reg_write(REG_THRESHOLD, 2);
    threshold_now = 2;
    fill_pool(40);
    request_percent = 40;
    event_percent = 30;
    acquire_percent = 10;
    release_percent = 60;
    u_l2.error_percent = 20;
    traffic_on = 1;
    step(2500);
    traffic_on = 0;
    u_l2.error_percent = 0;
    wait_events();
    check_stats();
    for (int address = REG_HITS; address <= REG_FILL_ERRORS; address++) begin
      reg_read(8'(address), value);
      if (value == 0 && address != REG_BAD_RELEASES)
        fail($sformatf("statistic %0h stayed 0", address));
      reg_write(8'(address), 0);
    end
    check_stats();
    release_all();
    check_stats();

    // test_mode bypasses the reset synchronisers; it opens every clock gate as
    // well, so it is raised only while the core is held in reset
    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 1;
    step(2);
    if (req_ready != 0 || evt_ready != 0 || reg_ack !== 0)
      fail("ready or acknowledge high two cycles into a reset with test_mode");
    if (l2_rready !== 1)
      fail("l2_rready low with l2_rst_n high");
    l2_rst_n = 0;
    step(2);
    if (l2_rready !== 0 || l2_arvalid !== 0)
      fail("l2_rready or l2_arvalid high two cycles into l2_rst_n with test_mode");
    step(2);
    test_mode = 0;
    step(4);
    rst_n = 1;
    l2_rst_n = 1;
    reg_rst_n = 1;
    wait_ready();
    reg_expect(REG_THRESHOLD, 16);
    set_threshold(2);
    traffic_on = 1;
    step(600);
    traffic_on = 0;
    release_all();
    check_stats();
  endtask

  // RANDOM TRAFFIC WITH EVERY L2 BEHAVIOUR
  // Busy random traffic can leave a port without a single return free of
  // contention. Each port therefore ends with one read alone on the idle block,
  // which hits the oldest resident slot, or misses if no slot is resident.
  task automatic lone_reads();
    int slot;
    int treelet;
    drain();
    for (int p = 0; p < 4; p++) begin
      slot = u_ref.oldest_slot();
      treelet = slot >= 0 ? u_ref.slot_treelet(slot) : traffic_pool[0];
      send(p, treelet, $urandom_range(31));
      drain();
    end
  endtask

  task automatic test_random();
    set_threshold($urandom_range(4));
    u_l2.latency_min = $urandom_range(10, 1);
    u_l2.latency_max = u_l2.latency_min + $urandom_range(40);
    u_l2.ready_percent = $urandom_range(100, 50);
    u_l2.beat_percent = $urandom_range(100, 50);
    u_l2.error_percent = $urandom_range(15);
    fill_pool($urandom_range(60, 36));
    request_percent = $urandom_range(90, 30);
    event_percent = $urandom_range(50, 10);
    acquire_percent = $urandom_range(20);
    release_percent = 60;
    for (int phase = 0; phase < 4; phase++) begin
      traffic_on = 1;
      hot_bank = phase == 2 ? $urandom_range(3) : -1;
      step(1500);
      traffic_on = 0;
      wait_events();
      if (phase == 1) begin
        u_l2.ready_hold_low = 1;
        traffic_on = 1;
        step(60);
        traffic_on = 0;
        u_l2.ready_hold_low = 0;
      end
      if (phase == 3)
        release_all();
      check_stats();
    end
    lone_reads();
  endtask

  // WATCHDOG AND RESULT
  int cycle_limit = 400000;

  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    @(posedge clk);
    while (u_ref.cycle < cycle_limit)
      @(posedge clk);
    $display("ERROR watchdog: run still going after %0d cycles", cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase_ns = 0.1 + ($urandom_range(80) / 100.0);
    $display("test %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test, seed, period_ns, reg_period_ns);
    if (SCAN_CHAINS != SCAN_WIDTH)
      fail($sformatf("scan_in and scan_out are %0d wide, the chain table gives %0d", SCAN_CHAINS, SCAN_WIDTH));
    power_on();
    case (test)
      "workload": test_workload();
      "victim": test_victim();
      "crossings": test_crossings();
      "errors": test_errors();
      "bursts_reset": test_bursts_reset();
      "resets": test_resets();
      "hot": test_hot();
      "mbist": test_mbist_traffic();
      "bist": test_bist();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();
    u_ref.finish_checks();
    if (test == "workload" || test == "random")
      for (int p = 0; p < 4; p++)
        if (u_ref.uncontended_port[p] == 0)
          fail($sformatf("no uncontended return on port %0d, so its node latency went unchecked", p));
    $display("returns %0d, hits %0d, uncontended %0d, fetch latency samples %0d, most requests owed %0d", u_ref.returns_total,
             u_ref.hits_total, u_ref.uncontended_total, u_ref.fetch_latency_samples, u_ref.outstanding_peak);
    if (test == "workload") begin
      $display("FIGURE node_latency_cycles %0d", u_ref.node_latency_max);
      $display("FIGURE fetch_latency_cycles %0d", u_ref.fetch_latency_max);
      $display("FIGURE cycles %0d", u_ref.cycle);
    end
    else
      $display("node latency %0d, fetch latency %0d, cycles %0d", u_ref.node_latency_max, u_ref.fetch_latency_max, u_ref.cycle);
    $display("longest event wait with ARREADY high %0d cycles", u_ref.event_wait_max);
    $display("event rotation judged on %0d readies, %0d of them with the first place known", u_ref.rotation_offers,
             u_ref.rotation_certain);
    if (u_ref.wait_judged > 0)
      $display("wait bound judged on %0d returns, least slack %0d", u_ref.wait_judged, u_ref.wait_slack_min);
    if (errors + u_ref.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors + u_ref.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

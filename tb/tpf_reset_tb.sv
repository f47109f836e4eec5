`timescale 1ns/1ps
module tpf_reset_tb;
  import tpf_pkg::*;

  // CLOCKS
  localparam real PERIOD = 1.0;
  localparam real REG_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int OPEN_AFTER = 258;
  localparam int OPEN_BY = 270;

  logic clk = 0;
  logic reg_clk = 0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #1.37;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // PINS
  // The resets are asserted from time zero, and every other input stays unknown
  // until its domain has left the power-up reset.
  logic         rst_n = 0;
  logic         l2_rst_n = 0;
  logic         reg_rst_n = 0;
  logic [3:0]   req_valid = 'x;
  logic [47:0]  req_data = 'x;
  logic [3:0]   evt_valid = 'x;
  logic [23:0]  evt_data = 'x;
  logic         l2_arready = 'x;
  logic         l2_rvalid = 'x;
  logic [4:0]   l2_rid = 'x;
  logic [511:0] l2_rdata = 'x;
  logic [1:0]   l2_rresp = 'x;
  logic         l2_rlast = 'x;
  logic         reg_req = 'x;
  logic         reg_we = 'x;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [3:0]   req_ready;
  logic [3:0]   ret_valid;
  logic [3:0]   ret_hit;
  logic [19:0]  ret_tag [4];
  logic [511:0] ret_data [4];
  logic [3:0]   evt_ready;
  logic         l2_arvalid;
  logic [4:0]   l2_arid;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic         l2_rready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         bist_done;
  logic         bist_fail;

  tpf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_rst_n       (l2_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tp0_req_valid  (req_valid[0]),
    .tp0_req_ready  (req_ready[0]),
    .tp0_req_data   (req_data),
    .tp0_ret_valid  (ret_valid[0]),
    .tp0_ret_hit    (ret_hit[0]),
    .tp0_ret_tag    (ret_tag[0]),
    .tp0_ret_data   (ret_data[0]),
    .tp0_evt_valid  (evt_valid[0]),
    .tp0_evt_ready  (evt_ready[0]),
    .tp0_evt_data   (evt_data),
    .tp1_req_valid  (req_valid[1]),
    .tp1_req_ready  (req_ready[1]),
    .tp1_req_data   (req_data),
    .tp1_ret_valid  (ret_valid[1]),
    .tp1_ret_hit    (ret_hit[1]),
    .tp1_ret_tag    (ret_tag[1]),
    .tp1_ret_data   (ret_data[1]),
    .tp1_evt_valid  (evt_valid[1]),
    .tp1_evt_ready  (evt_ready[1]),
    .tp1_evt_data   (evt_data),
    .tp2_req_valid  (req_valid[2]),
    .tp2_req_ready  (req_ready[2]),
    .tp2_req_data   (req_data),
    .tp2_ret_valid  (ret_valid[2]),
    .tp2_ret_hit    (ret_hit[2]),
    .tp2_ret_tag    (ret_tag[2]),
    .tp2_ret_data   (ret_data[2]),
    .tp2_evt_valid  (evt_valid[2]),
    .tp2_evt_ready  (evt_ready[2]),
    .tp2_evt_data   (evt_data),
    .tp3_req_valid  (req_valid[3]),
    .tp3_req_ready  (req_ready[3]),
    .tp3_req_data   (req_data),
    .tp3_ret_valid  (ret_valid[3]),
    .tp3_ret_hit    (ret_hit[3]),
    .tp3_ret_tag    (ret_tag[3]),
    .tp3_ret_data   (ret_data[3]),
    .tp3_evt_valid  (evt_valid[3]),
    .tp3_evt_ready  (evt_ready[3]),
    .tp3_evt_data   (evt_data),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .mbist_mode     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // CONTROL OUTPUTS
  // reg_rdata is data, but its reset value is given, so it is judged with the controls.
  localparam int CONTROLS = 18;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  assign control = {req_ready, ret_valid, evt_ready, l2_arvalid, l2_rready, reg_ack, bist_done, bist_fail,
                    ^reg_rdata};

  initial begin
    for (int p = 0; p < 4; p++) begin
      control_name[CONTROLS - 1 - p]  = $sformatf("tp%0d_req_ready", 3 - p);
      control_name[CONTROLS - 5 - p]  = $sformatf("tp%0d_ret_valid", 3 - p);
      control_name[CONTROLS - 9 - p]  = $sformatf("tp%0d_evt_ready", 3 - p);
    end
    control_name[5] = "l2_arvalid";
    control_name[4] = "l2_rready";
    control_name[3] = "reg_ack";
    control_name[2] = "bist_done";
    control_name[1] = "bist_fail";
    control_name[0] = "reg_rdata";
  end

  // CHECKER
  // Each domain's outputs are watched from the first cycle after its power-up
  // reset. Every change to an unknown value is reported, and so is the data
  // that a high valid qualifies.
  localparam logic [CONTROLS-1:0] REGISTER_SIDE = CONTROLS'(4'b1001);

  // The RTL ties scan_out low, but in a netlist each chain ends on a functional
  // flop that needs no reset, so scan_out is left out of the netlist's check.
  parameter bit NETLIST = 0;
  wire [SCAN_CHAINS-1:0] scan_judged = NETLIST ? {SCAN_CHAINS{1'b0}} : scan_out;

  bit core_armed = 0;
  bit register_armed = 0;
  string phase = "power-up";
  int failures = 0;

  task automatic report(string what);
    failures++;
    if (failures <= 20)
      $display("FAIL %t, %s: %s", $realtime, phase, what);
  endtask

  // The top masks a bank's ret_valid while it idles, so the ret_valid of each
  // hardened bank is judged as well. Yosys flattens the RTL into names with
  // dots, while Icarus and the netlist keep the bank instances.
  parameter bit FLAT = 0;
  wire [3:0] bank_ret_valid;

  if (FLAT) begin : g_flat
    assign bank_ret_valid = {dut.\u_bank3.ret_valid , dut.\u_bank2.ret_valid , dut.\u_bank1.ret_valid ,
                             dut.\u_bank0.ret_valid };
  end else begin : g_banks
    assign bank_ret_valid = {dut.u_bank3.ret_valid, dut.u_bank2.ret_valid, dut.u_bank1.ret_valid,
                             dut.u_bank0.ret_valid};
  end

  task automatic check_controls();
    for (int i = 0; i < CONTROLS; i++)
      if ((REGISTER_SIDE[i] ? register_armed : core_armed) && control[i] !== 1'b0 && control[i] !== 1'b1)
        report($sformatf("%s is %b", control_name[i], control[i]));
    for (int b = 0; b < 4; b++)
      if (core_armed && bank_ret_valid[b] !== 1'b0 && bank_ret_valid[b] !== 1'b1)
        report($sformatf("u_bank%0d ret_valid is %b", b, bank_ret_valid[b]));
  endtask

  always @(control or bank_ret_valid)
    check_controls();

  always @(posedge clk)
    if (core_armed) begin
      for (int p = 0; p < 4; p++)
        if (ret_valid[p] === 1'b1 && (^ret_hit[p] === 1'bx || ^ret_tag[p] === 1'bx))
          report($sformatf("tp%0d return with an unknown hit or tag", p));
      if (l2_arvalid === 1'b1 && (^l2_arid === 1'bx || ^l2_araddr === 1'bx))
        report("AR with an unknown ID or address");
      if (^{l2_arlen, l2_arsize, l2_arburst, scan_judged} === 1'bx)
        report("unknown constant output");
    end

  // POWER-UP
  realtime core_released;

  // Each pin rises after exactly the minimum number of edges. The inputs turn
  // idle two edges later, just before the first edge out of reset, so that a
  // register without a reset has seen nothing but unknown inputs when the
  // check is armed.
  task automatic power_up();
    fork
      begin
        repeat (RESET_CYCLES)
          @(posedge clk);
        #(0.3 * PERIOD);
        rst_n = 1;
        l2_rst_n = 1;
        core_released = $realtime;
        repeat (2)
          @(posedge clk);
        #(0.3 * PERIOD);
        req_valid = '0;
        req_data = '0;
        evt_valid = '0;
        evt_data = '0;
        l2_arready = 1;
        l2_rvalid = 0;
        l2_rid = '0;
        l2_rdata = '0;
        l2_rresp = '0;
        l2_rlast = 0;
        core_armed = 1;
        check_controls();
      end
      begin
        repeat (RESET_CYCLES)
          @(posedge reg_clk);
        #(0.3 * REG_PERIOD);
        reg_rst_n = 1;
        repeat (2)
          @(posedge reg_clk);
        #(0.3 * REG_PERIOD);
        reg_req = 0;
        reg_we = 0;
        reg_addr = '0;
        reg_wdata = '0;
        register_armed = 1;
        check_controls();
      end
    join
  endtask

  // RESET PULSES
  // Each pin falls away from its clock's edges and rises exactly the minimum
  // number of periods later.
  task automatic pulse(bit core, bit link, bit register);
    fork
      if (core || link) begin
        @(posedge clk);
        #(0.3 * PERIOD);
        if (core)
          rst_n = 0;
        if (link)
          l2_rst_n = 0;
        #(RESET_CYCLES * PERIOD);
        rst_n = 1;
        l2_rst_n = 1;
        core_released = $realtime;
      end
      if (register) begin
        @(posedge reg_clk);
        #(0.3 * REG_PERIOD);
        reg_rst_n = 0;
        #(RESET_CYCLES * REG_PERIOD);
        reg_rst_n = 1;
      end
    join
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // The request ports open between 258 and 270 cycles after the core reset.
  task automatic expect_open();
    int cycles;
    while (req_ready !== 4'hf && $realtime < core_released + (OPEN_BY + 10) * PERIOD)
      @(posedge clk);
    cycles = int'(($realtime - core_released) / PERIOD - 0.5);
    if (req_ready !== 4'hf)
      report($sformatf("request ports %b, not open %0d cycles after the reset", req_ready, cycles));
    else if (cycles < OPEN_AFTER || cycles > OPEN_BY)
      report($sformatf("request ports open %0d cycles after the reset", cycles));
    else
      $display("%s: request ports open %0d cycles after the reset", phase, cycles);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset from X: clk %0.1f ns, reg_clk %0.1f ns, each reset %0d periods", PERIOD, REG_PERIOD, RESET_CYCLES);

    phase = "power-up with all three resets";
    power_up();
    $display("ARMED %t", $realtime);
    expect_open();
    idle(IDLE_CYCLES);

    phase = "all three resets";
    pulse(1, 1, 1);
    expect_open();
    idle(IDLE_CYCLES / 2);

    phase = "rst_n alone";
    pulse(1, 0, 0);
    expect_open();
    idle(IDLE_CYCLES / 2);

    phase = "l2_rst_n alone";
    pulse(0, 1, 0);
    expect_open();
    idle(IDLE_CYCLES / 2);

    phase = "reg_rst_n alone";
    pulse(0, 0, 1);
    idle(IDLE_CYCLES / 2);
    $display("%s: outputs known through %t", phase, $realtime);

    if (failures == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d findings", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("X CHECK FAIL: no end");
    $finish;
  end

endmodule

// Return crossbar: delayed grants select each port's bank into a stage register ahead of the return registers.
module tpf_xbar
  import tpf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // GRANT REGISTERS OF THE MATCHER
  input  logic [BANKS-1:0]                     grant_valid,
  input  logic [BANKS-1:0][1:0]                grant_port,

  // FROM THE BANKS
  input  logic [BANKS-1:0]                     bret_valid,
  input  logic [BANKS-1:0]                     bret_hit,
  input  logic [BANKS-1:0][1:0]                bret_port,
  input  logic [BANKS-1:0][SLOT_W-1:0]         bret_slot,
  input  logic [BANKS-1:0][TAG_W-1:0]          bret_tag,
  input  logic [BANKS-1:0][LINE_BITS-1:0]      bret_data,

  // TRAVERSAL PORTS
  output logic [PORTS-1:0]                     tp_ret_valid,
  output logic [PORTS-1:0]                     tp_ret_hit,
  output logic [PORTS-1:0][TAG_W-1:0]          tp_ret_tag,
  output logic [PORTS-1:0][LINE_BITS-1:0]      tp_ret_data,

  // READS COMPLETED
  output logic [BANKS-1:0]                     done_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]         done_slot,

  output logic                                 busy
);

  // DELAYED GRANTS
  // The grant of cycle 2 selects the bank's staging register in cycle 5.
  logic [PORTS-1:0][BANKS-1:0] select_address;
  logic [PORTS-1:0][BANKS-1:0] select_access;
  logic [PORTS-1:0][BANKS-1:0] select_return;
  logic [PORTS-1:0][BANKS-1:0] granted;

  for (genvar p = 0; p < PORTS; p++) begin : g_granted
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign granted[p][b] = grant_valid[b] && grant_port[b] == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_address <= '0;
      select_access <= '0;
      select_return <= '0;
    end else begin
      select_address <= granted;
      select_access <= select_address;
      select_return <= select_access;
    end
  end

  // CROSSBAR AND STAGE REGISTERS
  logic [PORTS-1:0]                return_hit;
  logic [PORTS-1:0][TAG_W-1:0]     return_tag;
  logic [PORTS-1:0][LINE_BITS-1:0] return_data;

  always_comb begin
    logic [BANKS-1:0] select;
    return_hit = '0;
    return_tag = '0;
    return_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      select = select_return[p];
      for (int b = 0; b < BANKS; b++) begin
        return_hit[p] |= select[b] && bret_hit[b];
        return_tag[p] |= {TAG_W{select[b]}} & bret_tag[b];
        return_data[p] |= {LINE_BITS{select[b]}} & bret_data[b];
      end
    end
  end

  // The stage splits the way from the banks' staging registers to the strip
  // in two cycles, since in one the band's routed wires missed setup.
  logic [PORTS-1:0]                stage_valid;
  logic [PORTS-1:0]                stage_hit;
  logic [PORTS-1:0][TAG_W-1:0]     stage_tag;
  logic [PORTS-1:0][LINE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        stage_valid[p] <= |select_return[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_hit <= return_hit;
    stage_tag <= return_tag;
    stage_data <= return_data;
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tp_ret_valid <= '0;
    end else begin
      tp_ret_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    tp_ret_hit <= stage_hit;
    tp_ret_tag <= stage_tag;
    tp_ret_data <= stage_data;
  end

  // READS COMPLETED
  // A read completes in the cycle its return is at the pin, two edges after
  // the bank's return, so that a slot stays held until then.
  logic [BANKS-1:0]              bank_done_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  bank_done_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_done_valid <= '0;
      done_valid <= '0;
    end else begin
      bank_done_valid <= bret_valid & bret_hit;
      done_valid <= bank_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_done_slot <= bret_slot;
    done_slot <= bank_done_slot;
  end

  assign busy = (|select_address) || (|select_access) || (|select_return) || (|stage_valid) || (|tp_ret_valid)
                || (|bank_done_valid) || (|done_valid);

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [PORTS-1:0] expected;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign expected[p] = select_return[p][b];
    end

    return_as_granted: assert property (@(posedge clk) disable iff (rst)
      bret_valid[b] == (|expected) && (!bret_valid[b] || expected[bret_port[b]]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    one_bank_per_port: assert property (@(posedge clk) disable iff (rst) (select_return[p] & (select_return[p] - 1'b1)) == '0);
  end

endmodule

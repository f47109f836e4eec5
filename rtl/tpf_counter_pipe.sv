// Read-modify-write pipeline of one counter SRAM, with its pending slot request.
module tpf_counter_pipe
  import tpf_pkg::*;
#(
  parameter logic [1:0] PIPE = 2'd0      // treelet[1:0] served
) (
  input  logic                  clk,
  input  logic                  rst,

  // CONFIGURATION
  input  logic                  cfg_enable,
  input  logic                  threshold_one,     // threshold 0 or 1
  input  logic [COUNT_W-1:0]    threshold_less,    // effective threshold minus one
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_row,

  // QUEUE EVENT FROM THE EVENT REGISTER
  input  logic                  dispatch,
  input  logic [TREELET_W-1:0]  dispatch_treelet,
  input  logic                  dispatch_present,  // resident, filling, failed or being allocated

  // SLOT REQUEST
  output logic                  request,
  output logic [TREELET_W-1:0]  request_treelet,
  input  logic                  resolve,           // granted or dropped this cycle
  input  logic                  granted,

  // PACING AND DRAIN
  output logic                  busy,
  output logic                  full,
  output logic                  idle,

  // SRAM FUNCTIONAL REGISTER
  output logic                  sram_ce,
  output logic                  sram_we,
  output logic [7:0]            sram_addr,
  output logic [31:0]           sram_wdata,
  input  logic [31:0]           sram_rdata
);

  localparam int HIGH_W = TREELET_W - 2;          // treelet[21:2]; [9:2] row, [21:10] tag

  // ENTRY FORMAT
  function automatic logic [31:0] entry(input logic [CTAG_W-1:0] tag, input logic [COUNT_W-1:0] count);
    return {3'b000, 1'b1, tag, count};
  endfunction

  // STAGES
  logic                  read_valid;
  logic [HIGH_W-1:0]     read_treelet;
  logic                  read_blocked;
  logic                  calc_valid;
  logic [HIGH_W-1:0]     calc_treelet;
  logic                  calc_blocked;
  logic                  pend_valid;
  logic [HIGH_W-1:0]     pend_treelet;
  logic                  pend_blocked;
  logic                  pend_own;                 // entry still carries this tag
  logic                  hold_valid;
  logic [HIGH_W-1:0]     hold_treelet;
  logic                  hold_blocked;
  logic                  hold_own;
  logic                  clear_valid;
  logic [HIGH_W-1:0]     clear_treelet;

  // COMPUTE
  logic [7:0]            calc_row;
  logic [CTAG_W-1:0]     calc_tag;
  logic [31:0]           old_entry;
  logic                  old_hit;
  logic [COUNT_W-1:0]    old_count;
  logic [COUNT_W-1:0]    new_count;
  logic                  snoop_calc;
  logic                  crossing;
  logic                  fold;
  logic                  clear_set;
  logic                  clear_issue;
  logic                  clear_superseded;
  logic                  pend_stays;
  logic [2:0]            items;

  assign calc_row = calc_treelet[7:0];
  assign calc_tag = calc_treelet[HIGH_W-1:8];

  // Newest value of the entry: a waiting clear, then a write in the functional
  // register (not yet in the SRAM), then the SRAM itself.
  always_comb begin
    if (clear_valid && clear_treelet[7:0] == calc_row)
      old_entry = entry(clear_treelet[HIGH_W-1:8], '0);
    else if (sram_ce && sram_we && sram_addr == calc_row)
      old_entry = sram_wdata;
    else
      old_entry = sram_rdata;
  end

  assign old_hit   = old_entry[28] && old_entry[27:16] == calc_tag;
  assign old_count = old_entry[15:0];

  always_comb begin
    if (!old_hit)
      new_count = COUNT_W'(1);
    else if (&old_count)
      new_count = old_count;
    else
      new_count = old_count + COUNT_W'(1);
  end

  // A waiting request or a grant in this cycle of the same treelet blocks the new request.
  assign snoop_calc = pend_valid && pend_treelet == calc_treelet;
  assign crossing = calc_valid && cfg_enable && !calc_blocked && !snoop_calc
                 && (old_hit ? old_count >= threshold_less : threshold_one);

  // GRANT CLEARS THE ENTRY
  // A grant meeting an update of its own entry clears the count in that write-back.
  assign fold = granted && pend_own && calc_valid && pend_treelet == calc_treelet;
  assign clear_set = granted && pend_own && !(calc_valid && calc_row == pend_treelet[7:0]);
  assign clear_superseded = calc_valid && calc_row == clear_treelet[7:0];
  assign clear_issue = clear_valid && !sweep_active && !calc_valid && !dispatch && !clear_superseded;

  // FUNCTIONAL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= sweep_active || calc_valid || dispatch || clear_issue;
      sram_we <= sweep_active || calc_valid || (!dispatch && clear_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      sram_addr  <= sweep_row;
      sram_wdata <= '0;
    end else if (calc_valid) begin
      sram_addr  <= calc_row;
      sram_wdata <= entry(calc_tag, fold ? '0 : new_count);
    end else if (dispatch) begin
      sram_addr  <= dispatch_treelet[9:2];
    end else if (clear_issue) begin
      sram_addr  <= clear_treelet[7:0];
      sram_wdata <= entry(clear_treelet[HIGH_W-1:8], '0);
    end
  end

  // READ AND COMPUTE STAGES
  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      read_valid <= 1'b0;
      calc_valid <= 1'b0;
    end else begin
      read_valid <= dispatch;
      calc_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_treelet <= dispatch_treelet[TREELET_W-1:2];
    read_blocked <= dispatch_present;
    calc_treelet <= read_treelet;
    calc_blocked <= read_blocked || (granted && pend_treelet == read_treelet);
  end

  // PENDING REQUEST AND HOLD
  // The hold keeps a crossing that finds the pending request still waiting,
  // which happens only while the AR stage is full or another pipeline wins.
  assign pend_stays = pend_valid && !resolve && !pend_blocked;

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      pend_valid  <= 1'b0;
      hold_valid  <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      if (pend_stays) begin
        hold_valid <= hold_valid || crossing;
      end else if (hold_valid) begin
        pend_valid <= 1'b1;
        hold_valid <= crossing;
      end else begin
        pend_valid <= crossing;
      end
      clear_valid <= clear_set || (clear_valid && !clear_issue && !clear_superseded);
    end
  end

  always_ff @(posedge clk) begin
    if (pend_stays) begin
      pend_blocked <= pend_blocked;
      pend_own     <= pend_own && !(calc_valid && calc_row == pend_treelet[7:0] && calc_tag != pend_treelet[HIGH_W-1:8]);
      if (crossing) begin
        hold_treelet <= calc_treelet;
        hold_blocked <= 1'b0;
        hold_own     <= 1'b1;
      end
    end else if (hold_valid) begin
      pend_treelet <= hold_treelet;
      pend_blocked <= hold_blocked || (granted && pend_treelet == hold_treelet);
      pend_own     <= hold_own && !(calc_valid && calc_row == hold_treelet[7:0] && calc_tag != hold_treelet[HIGH_W-1:8]);
      if (crossing) begin
        hold_treelet <= calc_treelet;
        hold_blocked <= 1'b0;
        hold_own     <= 1'b1;
      end
    end else if (crossing) begin
      pend_treelet <= calc_treelet;
      pend_blocked <= 1'b0;
      pend_own     <= 1'b1;
    end
    if (hold_valid && pend_stays) begin
      hold_own <= hold_own && !(calc_valid && calc_row == hold_treelet[7:0] && calc_tag != hold_treelet[HIGH_W-1:8]);
    end
    if (clear_set) begin
      clear_treelet <= pend_treelet;
    end
  end

  // OUTPUTS
  assign request         = pend_valid && !pend_blocked;
  assign request_treelet = {pend_treelet, PIPE};

  assign items = 3'(read_valid) + 3'(calc_valid) + 3'(pend_valid) + 3'(hold_valid) + 3'(clear_valid);
  assign busy  = items != 3'd0;
  assign full  = items > 3'd1;
  assign idle  = !read_valid && !calc_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(calc_valid && dispatch))
        else $error("counter pipeline %0d: write-back meets a read", PIPE);
      assert (!(pend_stays && hold_valid && crossing))
        else $error("counter pipeline %0d: hold overflow", PIPE);
      assert (!(clear_set && clear_valid && !clear_issue && !clear_superseded))
        else $error("counter pipeline %0d: clear overflow", PIPE);
    end
  end

endmodule

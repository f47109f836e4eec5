// Fill path: places each L2 beat on the shared bank fill bus.
module tpf_fill
  import tpf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  // BEAT FROM THE L2 LINK
  input  logic                              beat_valid,
  input  logic [SLOT_W-1:0]                 beat_slot,
  input  logic [SLOTS-1:0]                  beat_onehot,
  input  logic                              beat_error,
  input  logic [LINE_BITS-1:0]              beat_data,
  input  logic [SLOTS-1:0]                  slot_filling,
  input  logic [SLOTS-1:0][FILL_W-1:0]      slot_fill_count,

  // BANK FILL BUS
  output logic [BANKS-1:0]                  fill_next,      // fill register loads that bank at the next edge
  output logic [BANKS-1:0]                  fill_valid,
  output logic [SLOT_W-1:0]                 fill_slot,
  output logic [ROW_LINE_W-1:0]             fill_line,
  output logic [LINE_BITS-1:0]              fill_data,

  output logic                              idle,
  output logic                              stat_fill_error
);

  logic                  beat_filling;
  logic                  fill_write;
  logic [LINE_W-1:0]     line;
  logic [SLOTS-1:0][1:0] slot_bank;
  logic                  data_clk;

  assign beat_filling = beat_valid && (beat_onehot & slot_filling) != '0;
  assign fill_write   = beat_filling && !beat_error;
  assign line         = slot_fill_count[beat_slot];

  // The matcher waits on these, so the slot's bank is taken from the decoded
  // beat ID rather than through the fill count multiplexer.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_bank[s] = slot_fill_count[s][1:0];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_next[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        fill_next[b] = fill_next[b] | (beat_onehot[s] && slot_filling[s] && slot_bank[s] == 2'(b));
      end
      fill_next[b] = fill_next[b] && beat_valid && !beat_error;
    end
  end

  // FILL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid      <= '0;
      stat_fill_error <= 1'b0;
    end else begin
      fill_valid      <= fill_next;
      stat_fill_error <= beat_filling && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      fill_slot <= beat_slot;
      fill_line <= line[LINE_W-1:2];
    end
  end

  tpf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= beat_data;
  end

  assign idle = fill_valid == '0;

endmodule

// Counter SRAM with its BIST collar.
module tpf_counter_sram
  import tpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // FUNCTIONAL INPUTS, FROM REGISTERS
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,              // valid in the cycle after a read only

  // BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        collar_en;
  logic        collar_we;
  logic        collar_re;
  logic [7:0]  collar_addr;
  logic        collar_data;
  logic        check_read;
  logic        check_data;
  logic        mismatch;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;

  // COLLAR REGISTERS
  // Every SRAM keeps its own collar beside its pins, so synthesis must not merge the four copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      collar_en <= 1'b0;
      collar_we <= 1'b0;
      collar_re <= 1'b0;
    end else begin
      collar_en <= bist_en;
      collar_we <= bist_we;
      collar_re <= bist_re;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    collar_addr <= bist_addr;
    collar_data <= bist_data;
  end

  // TEST MUX
  assign sram_ce    = collar_en ? (collar_we | collar_re) : ce;
  assign sram_we    = collar_en ? collar_we : we;
  assign sram_addr  = collar_en ? collar_addr : addr;
  assign sram_wdata = collar_en ? {32{collar_data}} : wdata;

  fakeram7_256x32 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      mismatch   <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      check_read <= collar_en & collar_re;
      mismatch   <= check_read && rdata != {32{check_data}};
      bist_fail  <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    check_data <= collar_data;
  end

endmodule

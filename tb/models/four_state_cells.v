// CLOCK GATE
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

// LINE SRAM
// Every row and the output start unknown, and the output goes unknown after a
// cycle without a read. A write with an unknown enable spoils the addressed
// row, and one with an unknown address spoils every row.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= {BITS{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (row = 0; row < WORD_DEPTH; row = row + 1)
          memory[row] <= {BITS{1'bx}};
      else
        memory[addr_in] <= {BITS{1'bx}};
    end
  end
endmodule

// COUNTER SRAM
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= {BITS{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (row = 0; row < WORD_DEPTH; row = row + 1)
          memory[row] <= {BITS{1'bx}};
      else
        memory[addr_in] <= {BITS{1'bx}};
    end
  end
endmodule

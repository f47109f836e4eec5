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
  integer macro;
  reg unknown;

  // Without four-state values an unread output gets fresh random data, so a
  // design that uses read data outside the cycle after its read sees garbage.
  function automatic [BITS-1:0] garbage();
    for (int i = 0; i < BITS; i += 32)
      garbage[i +: 32] = $urandom;
  endfunction

  function automatic [BITS-1:0] with_faults(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] row);
    with_faults = word;
    tpf_sram_fault::load_plusarg();
    for (int i = 0; i < tpf_sram_fault::fault_count; i++)
      if (tpf_sram_fault::fault_macro[i] == macro && tpf_sram_fault::fault_row[i] == row && tpf_sram_fault::fault_bit[i] < BITS)
        with_faults[tpf_sram_fault::fault_bit[i]] = tpf_sram_fault::fault_value[i];
  endfunction

  initial begin
    macro = tpf_sram_fault::macro_from_path($sformatf("%m"));
    if (macro < 0 || $test$plusargs("sram_paths"))
      $display("SRAM model %m is macro %0d", macro);
    for (int row = 0; row < WORD_DEPTH; row++)
      memory[row] = garbage();
    rd_out = garbage();
    unknown = 1;
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= with_faults(memory[addr_in], addr_in);
      unknown <= 0;
      tpf_sram_fault::count_read(macro);
    end
    else if (!unknown) begin
      rd_out <= garbage();
      unknown <= 1;
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      tpf_sram_fault::count_write(macro, wd_in == '0 || &wd_in);
    end
  end

endmodule

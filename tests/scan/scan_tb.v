// Shift testbench that reads one scan_in word a cycle and writes scan_out before each rising edge.
module scan_tb;
  parameter CYCLES = 1;
  parameter CHAINS = 27;

  reg clk = 0;
  reg reg_clk = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [1023:0] pattern_file;
  reg [1023:0] response_file;
  integer response;
  integer cycle;

  tpf dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .l2_rst_n  (1'b1),
    .reg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: +pattern= and +response= are needed");
      $finish_and_return(2);
    end
    $readmemh(pattern_file, pattern);
    response = $fopen(response_file, "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      clk = 0;
      reg_clk = 0;
      #5;
      $fwrite(response, "%b\n", scan_out);
      clk = 1;
      reg_clk = 1;
      #5;
    end
    $fclose(response);
    $display("scan_tb: %0d cycles", CYCLES);
    $finish;
  end
endmodule

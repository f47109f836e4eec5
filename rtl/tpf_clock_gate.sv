// Clock gate wrapper around the kit's integrated clock gate.
module tpf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

endmodule

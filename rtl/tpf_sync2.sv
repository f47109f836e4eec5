// Two-flop synchroniser.
module tpf_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

endmodule

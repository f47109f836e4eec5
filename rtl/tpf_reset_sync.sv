// Reset synchroniser with a test bypass.
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,                             // asynchronous, active low
  input  logic test_mode,
  output logic rst                                   // synchronous, active high
);

endmodule

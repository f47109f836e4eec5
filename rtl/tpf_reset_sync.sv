// Reset synchroniser with a test bypass.
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,                             // asynchronous, active low
  input  logic test_mode,
  output logic rst,                                  // synchronous, active high
  output logic rst_sync                              // the same without the test bypass
);

  logic rst_n_sync;

  tpf_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Scan needs the reset controllable from the pin
  assign rst = test_mode ? !rst_n_in : !rst_n_sync;
  assign rst_sync = !rst_n_sync;

endmodule

// Reset synchroniser with a test bypass.
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,                             // asynchronous, active low
  input  logic test_mode,
  output logic rst                                   // synchronous, active high
);

  logic meta;
  logic rst_n_sync;

  // SYNCHRONISER
  // The pin clears both stages, so the reset reaches its registers at the first
  // edge after the pin falls. The release still passes through both stages.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

  // Scan needs the reset controllable from the pin
  assign rst = test_mode ? !rst_n_in : !rst_n_sync;

endmodule

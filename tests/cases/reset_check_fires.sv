// Reset synchroniser with a check that fires whenever its output falls.
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic rst_n_sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

  assign rst = test_mode ? !rst_n_in : !rst_n_sync;

  // Only a reset pulse after power-up lowers a known output, so the check
  // fires once the bench has armed.
  always @(negedge rst_n_in) begin
    assert (rst_n_sync !== 1'b1)
      else $error("synchroniser output falls");
  end

endmodule

// Two-flop synchroniser with a check that fires whenever its output falls.
module tpf_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

  // Only a reset pulse after power-up lowers a known output, so the check
  // fires once the bench has armed.
  always_ff @(posedge clk) begin
    assert (!(q === 1'b1 && meta === 1'b0))
      else $error("synchroniser output falls");
  end

endmodule

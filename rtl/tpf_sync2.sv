// Two-flop synchroniser.
module tpf_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset and no logic between the stages, so the first stage feeds only the second.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule

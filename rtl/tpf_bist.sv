// March C- controller for the sixteen line SRAMs and the four counter SRAMs.
module tpf_bist
  import tpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,              // synchronous, active high
  input  logic                     run,              // high from the end of the MBIST drain until mbist_mode falls

  // ONE SET PER GROUP: BANKS 0 TO 3, THEN THE COUNTER SRAMS
  output logic [4:0]               bist_en,
  output logic [4:0]               bist_we,
  output logic [4:0]               bist_re,
  output logic [4:0][7:0]          bist_addr,
  output logic [4:0]               bist_data,
  input  logic [4:0][3:0]          bist_fail,

  // STATUS
  output logic                     done,             // drives the bist_done pin
  output logic                     fail,             // drives the bist_fail pin
  output logic                     running,
  output logic [4:0]               fail_macro,       // first failing macro, 0 to 19
  output logic [7:0]               fail_addr
);

endmodule

// Request queue of one port in one bank, a circular buffer of clock-gated entries.
module tpf_bank_queue
  import tpf_pkg::*;
#(
  parameter int WIDTH = 29
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [OCC_W-1:0] count;
  logic [QUEUE_DEPTH-1:0][WIDTH-1:0] entries;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);

  // ENTRIES
  // Each entry sits behind its own clock gate, which costs one cell instead of a hold mux per bit.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_ptr];

  // CHECKS
  overflow: assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == OCC_W'(QUEUE_DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (rst) !(pop && empty));

endmodule

// Request queue of one port in one bank, a circular buffer of entries with data enables.
module tpf_bank_queue
  import tpf_pkg::*;
#(
  parameter int WIDTH = 29
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             write,            // store push_entry at the write pointer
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
  // An entry is written whenever its port presents a request, even one that the grant takes
  // straight past an empty queue, so that the enable does not wait for the grant inputs.
  // The pointer does not advance then, and the entry it overwrites is free.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk) begin
      if (write && write_ptr == PTR_W'(i)) begin
        stored <= push_entry;
      end
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_ptr];

  // CHECKS
  push_without_write: assert property (@(posedge clk) disable iff (rst) !(push && !write));
  overflow: assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == OCC_W'(QUEUE_DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (rst) !(pop && empty));

endmodule

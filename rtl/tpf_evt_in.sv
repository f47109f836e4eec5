// Ray-event input: one event a cycle, round-robin over the ports, paced per counter SRAM.
module tpf_evt_in
  import tpf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,

  // TRAVERSAL PORTS
  input  logic [PORTS-1:0]              tp_evt_valid,
  output logic [PORTS-1:0]              tp_evt_ready,
  input  logic [PORTS-1:0][23:0]        tp_evt_data,

  // COUNTER PIPELINE OCCUPANCY
  input  logic [3:0]                    pipe_busy,      // one item between read and slot request
  input  logic [3:0]                    pipe_full,      // two or more items

  // EVENT REGISTER
  output logic                          evt_queue,
  output logic                          evt_release,
  output logic [TREELET_W-1:0]          evt_treelet
);

  localparam logic [1:0] KIND_QUEUE = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;

  logic [PORTS-1:0]      fire;
  logic [PORTS-1:0]      candidate;
  logic [PORTS-1:0]      choice;
  logic [PORTS-1:0]      waiting;
  logic [1:0]            first_port;            // holds the first place in the rotation
  logic                  first_held;            // its QUEUE event waits on a closed SRAM
  logic [3:0]            fire_pipe;
  logic [3:0]            pipe_open;
  logic [1:0]            fire_kind;
  logic [TREELET_W-1:0]  fire_treelet;
  logic [PORTS-1:0][1:0] port_kind;
  logic [PORTS-1:0][1:0] port_pipe;

  assign fire = tp_evt_valid & tp_evt_ready;

  // ACCEPTED EVENT
  always_comb begin
    logic [23:0] data;
    fire_kind    = '0;
    fire_treelet = '0;
    for (int p = 0; p < PORTS; p++) begin
      data = tp_evt_data[p];
      if (tp_evt_ready[p]) begin
        fire_kind    = data[23:22];
        fire_treelet = data[21:0];
      end
    end
  end

  // PACING
  // The event register holds the event accepted two cycles before the one
  // being paced; its write-back would take this event's read slot, so that
  // pipeline is closed for a cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fire_pipe[k] = (|fire) && fire_kind == KIND_QUEUE && fire_treelet[1:0] == 2'(k);
      pipe_open[k] = !(evt_queue && evt_treelet[1:0] == 2'(k))
                     && !pipe_full[k]
                     && !(pipe_busy[k] && fire_pipe[k]);
    end
  end

  // Ready goes only to a port whose event was seen waiting in this cycle,
  // because its SRAM must be known when the ready is registered.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_kind[p] = tp_evt_data[p][23:22];
    assign port_pipe[p] = tp_evt_data[p][1:0];
  end

  assign waiting = tp_evt_valid & ~fire;

  // ROUND ROBIN
  // The first place stays on its port until that port's event is taken. While
  // the event waits on a closed counter SRAM, no other port's QUEUE event may
  // take that SRAM: the pacing can close an SRAM in step with the rotation, and
  // later ports would otherwise take every opening.
  assign first_held = waiting[first_port] && port_kind[first_port] == KIND_QUEUE
                      && !pipe_open[port_pipe[first_port]];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p] = waiting[p]
                     && (port_kind[p] != KIND_QUEUE
                         || (pipe_open[port_pipe[p]] && !(first_held && port_pipe[p] == port_pipe[first_port])));
    end
  end

  always_comb begin
    choice = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (choice == '0 && candidate[2'(first_port + 2'(i))])
        choice[2'(first_port + 2'(i))] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tp_evt_ready <= '0;
      first_port   <= '0;
    end else begin
      tp_evt_ready <= enable ? choice : '0;
      if (enable && (choice[first_port] || !waiting[first_port]))
        first_port <= first_port + 2'd1;
    end
  end

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_queue   <= 1'b0;
      evt_release <= 1'b0;
    end else begin
      evt_queue   <= (|fire) && fire_kind == KIND_QUEUE;
      evt_release <= (|fire) && fire_kind == KIND_RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (|fire)
      evt_treelet <= fire_treelet;
  end

endmodule

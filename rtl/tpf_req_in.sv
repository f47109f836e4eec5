// Request register and registered ready of one traversal port.
module tpf_req_in
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        req_enable,

  input  logic                        tp_req_valid,
  output logic                        tp_req_ready,
  input  logic [47:0]                 tp_req_data,

  input  logic [BANKS-1:0][OCC_W-1:0] occupancy,       // this port's queues, one per bank

  output logic                        request_valid,
  output logic [TAG_W-1:0]            request_tag,
  output logic                        request_acquire,
  output logic [TREELET_W-1:0]        request_treelet,
  output logic [LINE_W-1:0]           request_line
);

  logic handshake;

  assign handshake = tp_req_valid && tp_req_ready;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      request_tag <= tp_req_data[47:28];
      request_acquire <= tp_req_data[27];
      request_treelet <= tp_req_data[26:5];
      request_line <= tp_req_data[4:0];
    end
  end

  // READY
  // A request accepted now is queued two edges later, behind the one in the register, and the
  // grants of the two cycles between are not counted. Ready therefore needs room for both in every bank.
  logic [BANKS-1:0] room;

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    logic [OCC_W:0] worst;

    assign worst = (OCC_W + 1)'(occupancy[b])
                 + (OCC_W + 1)'(request_valid && request_line[1:0] == 2'(b))
                 + (OCC_W + 1)'(handshake && tp_req_data[1:0] == 2'(b));
    assign room[b] = worst < (OCC_W + 1)'(QUEUE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tp_req_ready <= 1'b0;
    end else begin
      tp_req_ready <= req_enable && (&room);
    end
  end

endmodule

// Round-robin 4x4 wavefront matcher between port requests and banks.
module tpf_matcher
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [PORTS-1:0][BANKS-1:0] request,       // a new request or a queued head per (port, bank)
  input  logic [BANKS-1:0]            fill_next,     // bank takes a fill write instead
  output logic [PORTS-1:0][BANKS-1:0] grant
);

  // PRIORITY DIAGONAL
  // Cell (p, b) lies on diagonal (b - p) mod 4, and the cells of the first diagonal always win.
  // The diagonal holds while one of its requests is blocked by a fill, so a waiting head is served
  // within four cycles plus one for each cycle with a fill write to any bank.
  logic [BANKS-1:0] first;                           // one-hot first diagonal
  logic             blocked;

  always_comb begin
    logic [BANKS-1:0] port_request;
    blocked = 1'b0;
    for (int d = 0; d < BANKS; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_request = request[p];
        blocked |= first[d] && port_request[(p + d) % BANKS] && fill_next[(p + d) % BANKS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= BANKS'(1);
    end else if (!blocked) begin
      first <= {first[BANKS-2:0], first[BANKS-1]};
    end
  end

  // WAVEFRONTS
  // One wavefront per first diagonal, all evaluated in parallel and chosen by the one-hot register.
  logic [PORTS-1:0][BANKS-1:0] eligible;
  logic [BANKS-1:0][PORTS-1:0][BANKS-1:0] wave;

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = request[p] & ~fill_next;
  end

  // Rows are copied out and written back whole, since Icarus cannot select
  // inside an element of a packed array picked by a loop variable.
  always_comb begin
    logic [PORTS-1:0]            row_free;
    logic [BANKS-1:0]            column_free;
    logic [PORTS-1:0][BANKS-1:0] plane;
    logic [BANKS-1:0]            port_eligible;
    logic [BANKS-1:0]            port_wave;
    wave = '0;
    for (int start = 0; start < BANKS; start++) begin
      plane = '0;
      row_free = '1;
      column_free = '1;
      for (int step = 0; step < BANKS; step++) begin
        for (int p = 0; p < PORTS; p++) begin
          port_eligible = eligible[p];
          port_wave = plane[p];
          port_wave[(p + start + step) % BANKS] = port_eligible[(p + start + step) % BANKS]
                                                  && row_free[p]
                                                  && column_free[(p + start + step) % BANKS];
          plane[p] = port_wave;
        end
        for (int p = 0; p < PORTS; p++) begin
          port_wave = plane[p];
          if (port_wave[(p + start + step) % BANKS]) begin
            row_free[p] = 1'b0;
            column_free[(p + start + step) % BANKS] = 1'b0;
          end
        end
      end
      wave[start] = plane;
    end
  end

  always_comb begin
    grant = '0;
    for (int start = 0; start < BANKS; start++) begin
      grant |= wave[start] & {(PORTS * BANKS){first[start]}};
    end
  end

endmodule

// Mode control: counter sweep after reset, MBIST drain, march and exit.
module tpf_mode
  import tpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,         // asynchronous pin

  // DRAIN STATUS
  input  logic        req_idle,
  input  logic        counter_idle,
  input  logic        link_idle,
  input  logic        fill_idle,

  // CONTROL
  output logic        req_enable,
  output logic        evt_enable,
  output logic        fetch_enable,
  output logic        sweep_active,
  output logic [7:0]  sweep_row,
  output logic        table_clear,
  output logic        bist_run,
  output logic        bist_run_next       // bist_run in the next cycle
);

  typedef enum logic [1:0] {
    SWEEP,
    RUN,
    DRAIN,
    MARCH
  } mode_t;

  mode_t mode;
  logic  mbist_sync;
  logic  drained;

  tpf_sync2 u_mbist_sync (
    .clk (clk),
    .d   (mbist_mode),
    .q   (mbist_sync)
  );

  assign drained = req_idle & counter_idle & link_idle & fill_idle;

  // MODE SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      mode        <= SWEEP;
      sweep_row   <= '0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= 1'b0;
      unique case (mode)
        SWEEP: begin
          sweep_row <= sweep_row + 8'd1;
          if (sweep_row == 8'hff)
            mode <= mode_t'(mbist_sync ? DRAIN : RUN);
        end
        RUN: begin
          if (mbist_sync)
            mode <= DRAIN;
        end
        DRAIN: begin
          if (drained && mbist_sync)
            mode <= MARCH;
          else if (drained) begin
            mode        <= SWEEP;
            table_clear <= 1'b1;
          end
        end
        MARCH: begin
          if (!mbist_sync) begin
            mode        <= SWEEP;
            table_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  assign sweep_active = mode == SWEEP;
  assign req_enable   = mode == RUN && !mbist_sync;
  assign evt_enable   = mode == RUN && !mbist_sync;
  assign fetch_enable = mode == RUN && !mbist_sync;
  assign bist_run     = mode == MARCH;

  // The collars take the SRAM pins one edge behind the functional registers,
  // so they are enabled from the next mode. The sweep's first write after an
  // exit then finds the functional path selected.
  assign bist_run_next = mbist_sync && (mode == MARCH || (mode == DRAIN && drained));

endmodule

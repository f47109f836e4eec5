// Register port, reg_clk side: request capture, acknowledge synchroniser and read data.
module tpf_regport_reg (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // TO AND FROM THE CLK SIDE
  output logic        core_req,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] held_rdata
);

  logic ack_sync;
  logic start;
  logic finish;

  tpf_sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // A new transfer waits for the clk side's acknowledge of the last one to fall,
  // which after a reg_clk reset may still be on its way.
  assign start = reg_req && !reg_ack && !core_req && !ack_sync;
  assign finish = core_req && ack_sync;

  // REQUEST CAPTURE
  // Held for the clk side and never reset, so a reg_clk reset cannot change them under a sample.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        core_req <= 1'b1;
      end else if (finish) begin
        core_req <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
        reg_rdata <= held_rdata;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule

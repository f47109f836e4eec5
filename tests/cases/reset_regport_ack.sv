// Register port, reg_clk side, with reg_ack left out of the reset.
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
  input  logic        core_intact,
  input  logic [31:0] held_rdata
);

  logic ack_sync;
  logic intact_sync;
  logic busy;                                        // transfer open until the clk side's acknowledge falls
  logic answered;                                    // reg_ack given for the open transfer
  logic start;
  logic finish;
  logic release_request;
  logic closed;
  logic redo;

  tpf_sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  tpf_sync2 u_intact_sync (
    .clk (reg_clk),
    .d   (core_intact),
    .q   (intact_sync)
  );

  // The request to the clk side stays up until the requester lowers reg_req, so a core reset
  // asserted before then still finds it. A new transfer waits for the acknowledge of the last
  // one to fall, which after a reg_clk reset may still be on its way.
  assign start = reg_req && !reg_ack && !busy && !ack_sync;
  assign finish = core_req && ack_sync && !answered;
  assign release_request = core_req && ack_sync && answered && (!reg_ack || !reg_req);

  // When the acknowledge falls, core_intact tells whether a core reset came after the write was
  // applied. Such a write is requested once more from the held request.
  assign closed = busy && !core_req && !ack_sync;
  assign redo = closed && !intact_sync && held_we;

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
      busy <= 1'b0;
      answered <= 1'b0;
      core_req <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        answered <= 1'b0;
      end else if (closed && !redo) begin
        busy <= 1'b0;
      end

      if (start || redo) begin
        core_req <= 1'b1;
      end else if (release_request) begin
        core_req <= 1'b0;
      end

      if (finish) begin
        answered <= 1'b1;
        reg_ack <= 1'b1;
        reg_rdata <= held_rdata;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule

// Four line SRAMs of a bank with their input registers, BIST collar and read staging.
module tpf_bank_sram
  import tpf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // FUNCTIONAL ACCESS, LOADED AT THE NEXT EDGE
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [LINE_BITS-1:0] wdata,
  output logic [LINE_BITS-1:0] rdata,            // staging register, two edges after the address register

  // BIST
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic                 bist_re,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  output logic [3:0]           bist_fail
);

  localparam int MACROS = LINE_BITS / SRAM_BITS;

  // COLLAR REGISTERS
  logic       collar_en;
  logic       collar_ce;
  logic       collar_we;
  logic       collar_check;
  logic [7:0] collar_addr;
  logic       collar_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      collar_en <= 1'b0;
      collar_ce <= 1'b0;
      collar_we <= 1'b0;
      collar_check <= 1'b0;
    end else begin
      collar_en <= bist_en;
      collar_ce <= bist_en && (bist_re || bist_we);
      collar_we <= bist_we;
      collar_check <= bist_en && bist_re;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr <= bist_addr;
    collar_data <= bist_data;
  end

  // EXPECTED VALUE AT THE STAGING EDGE
  logic check_read;
  logic check_staged;
  logic expect_read;
  logic expect_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      check_staged <= 1'b0;
    end else begin
      check_read <= collar_check;
      check_staged <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= collar_data;
    expect_staged <= expect_read;
  end

  // ONE SLICE PER MACRO
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic                 ce_reg;
    logic                 we_reg;
    logic [7:0]           addr_reg;
    logic [SRAM_BITS-1:0] wdata_reg;

    logic                 ce_pin;
    logic                 we_pin;
    logic [7:0]           addr_pin;
    logic [SRAM_BITS-1:0] wdata_pin;
    logic [SRAM_BITS-1:0] rdata_pin;

    logic                 read_done;
    logic                 stage_clk;
    logic [SRAM_BITS-1:0] staged;

    // functional input registers
    // The keep attribute stops synthesis from merging the four copies, so each stays next to its macro.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        ce_reg <= 1'b0;
      end else begin
        ce_reg <= ce;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      we_reg <= we;
      addr_reg <= addr;
    end

    // The write enable comes from a port, so the data register holds by a data enable. It uses
    // we alone to keep the read-side ce logic off the select of 128 muxes, and a load without
    // ce is harmless because the pin writes only with ce_reg.
    always_ff @(posedge clk) begin
      if (we) begin
        wdata_reg <= wdata[k*SRAM_BITS +: SRAM_BITS];
      end
    end

    // test mux, the only cell between register and pin
    assign ce_pin = collar_en ? collar_ce : ce_reg;
    assign we_pin = collar_en ? collar_we : we_reg;
    assign addr_pin = collar_en ? collar_addr : addr_reg;
    assign wdata_pin = collar_en ? {SRAM_BITS{collar_data}} : wdata_reg;

    fakeram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (ce_pin),
      .we_in   (we_pin),
      .addr_in (addr_pin),
      .wd_in   (wdata_pin),
      .rd_out  (rdata_pin)
    );

    // read staging
    // The macro drives X after a cycle without a read, so the staging register loads only after a read.
    // Its gate enable is a register of its own and has the whole cycle.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_done <= 1'b0;
      end else begin
        read_done <= ce_pin && !we_pin;
      end
    end

    tpf_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (test_mode),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staged <= rdata_pin;
    end

    assign rdata[k*SRAM_BITS +: SRAM_BITS] = staged;

    // compare
    always_ff @(posedge clk) begin
      if (rst) begin
        bist_fail[k] <= 1'b0;
      end else begin
        bist_fail[k] <= check_staged && (staged != {SRAM_BITS{expect_staged}});
      end
    end
  end

endmodule

// March C- controller for the sixteen line SRAMs and the four counter SRAMs.
module tpf_bist
  import tpf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,              // synchronous, active high
  input  logic                     run,              // high from the end of the MBIST drain until mbist_mode falls
  input  logic                     run_next,         // run in the next cycle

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

  localparam int GROUPS = 5;
  localparam int MACROS = GROUPS * 4;
  localparam int LAST_ELEMENT = 5;
  localparam int RETURN_DELAY = BIST_LATENCY + 1;   // fail input register adds one edge
  localparam logic [2:0] DRAIN_CYCLES = 3'(RETURN_DELAY + 1);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t state;
  logic [2:0] element;
  logic second;                                      // second operation of a read-write element
  logic [7:0] address;
  logic [2:0] drain;

  // OPERATION DECODE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic issue;
  logic two_operations;
  logic descending;
  logic op_write;
  logic op_read;
  logic op_data;
  logic last_address;
  logic next_descending;

  assign issue = state == MARCH;
  assign two_operations = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign op_write = issue && (element == 3'd0 || second);
  assign op_read = issue && !(element == 3'd0 || second);
  assign op_data = (element == 3'd1 || element == 3'd3) ? second : (element == 3'd2 || element == 3'd4) ? !second : 1'b0;
  assign last_address = descending ? address == 8'h00 : address == 8'hff;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              drain <= DRAIN_CYCLES;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'hff : 8'h00;
            end
          end
        end

        DRAIN: begin
          drain <= drain - 3'd1;
          if (drain == 3'd0) begin
            state <= FINISHED;
          end
        end

        default: ;
      endcase
    end
  end

  // GROUP OUTPUT REGISTERS
  // One copy per group, so each can be placed next to its bank or counter SRAMs. The keep
  // attribute stops synthesis from merging the copies. The enable follows run_next, so that
  // every collar hands its SRAM back in the cycle in which the functional registers first
  // drive it after an exit; an operation still in a collar then is dropped.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic en_q;
    logic we_q;
    logic re_q;
    logic [7:0] addr_q;
    logic data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        en_q <= 1'b0;
        we_q <= 1'b0;
        re_q <= 1'b0;
        addr_q <= '0;
        data_q <= 1'b0;
      end else begin
        en_q <= run_next;
        we_q <= run && op_write;
        re_q <= run && op_read;
        addr_q <= address;
        data_q <= op_data;
      end
    end

    assign bist_en[g] = en_q;
    assign bist_we[g] = we_q;
    assign bist_re[g] = re_q;
    assign bist_addr[g] = addr_q;
    assign bist_data[g] = data_q;
  end

  // READ ADDRESS DELAY LINE
  // Stage 0 matches the group output registers, and the last stage lines up with the fail input register.
  logic [RETURN_DELAY:0] read_delay;
  logic [RETURN_DELAY:0][7:0] address_delay;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[RETURN_DELAY-1:0], op_read};
    end
  end

  always_ff @(posedge clk) begin
    address_delay <= {address_delay[RETURN_DELAY-1:0], address};
  end

  // FAIL INPUT REGISTERS
  logic [MACROS-1:0] fail_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_in <= '0;
    end else begin
      fail_in <= bist_fail;
    end
  end

  // FIRST FAILING MACRO
  logic fail_now;
  logic [4:0] fail_lowest;

  assign fail_now = read_delay[RETURN_DELAY] && |fail_in;

  always_comb begin
    fail_lowest = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_in[m]) begin
        fail_lowest = 5'(m);
      end
    end
  end

  // Macro and address are cleared when a march starts, and kept after run falls for the status register.
  logic fail_seen;

  always_ff @(posedge clk) begin
    if (rst || (run && state == IDLE)) begin
      fail_seen <= 1'b0;
      fail_macro <= '0;
      fail_addr <= '0;
    end else if (fail_now && !fail_seen) begin
      fail_seen <= 1'b1;
      fail_macro <= fail_lowest;
      fail_addr <= address_delay[RETURN_DELAY];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      done <= 1'b0;
      fail <= 1'b0;
      running <= 1'b0;
    end else begin
      done <= state == FINISHED || (state == DRAIN && drain == 3'd0);
      fail <= (state == FINISHED || (state == DRAIN && drain == 3'd0)) && fail_seen;
      running <= state == IDLE || state == MARCH || (state == DRAIN && drain != 3'd0);
    end
  end

endmodule

package tpf_tb_pkg;

  // L2 CONTENTS
  // Every line holds a hash of its own address, so a hit can be checked against
  // the treelet and line that it names without a copy of memory.
  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hff51afd7ed558ccd;
    value = value ^ (value >> 33);
    value = value * 64'hc4ceb9fe1a85ec53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] address);
    logic [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = mix({24'h0, address[39:6], 6'(i)} ^ 64'h9e3779b97f4a7c15);
    return data;
  endfunction

  // REQUEST AND EVENT FIELDS
  function automatic logic [47:0] request_word(int tag, bit acquire, int treelet, int line);
    return {20'(tag), acquire, 22'(treelet), 5'(line)};
  endfunction

  function automatic logic [23:0] event_word(int kind, int treelet);
    return {2'(kind), 22'(treelet)};
  endfunction

  localparam int QUEUE = 0;
  localparam int RELEASE = 1;

  // TEST PINS
  localparam int SCAN_WIDTH = 16 + 10 + 1;   // bank chains, top clk chains, reg_clk chain

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_BASE_LO = 8'h02;
  localparam logic [7:0] REG_BASE_HI = 8'h03;
  localparam logic [7:0] REG_BIST_STATUS = 8'h04;
  localparam logic [7:0] REG_HITS = 8'h08;
  localparam logic [7:0] REG_MISSES = 8'h09;
  localparam logic [7:0] REG_FETCHES = 8'h0A;
  localparam logic [7:0] REG_EVICTIONS = 8'h0B;
  localparam logic [7:0] REG_BAD_RELEASES = 8'h0C;
  localparam logic [7:0] REG_FILL_ERRORS = 8'h0D;

endpackage

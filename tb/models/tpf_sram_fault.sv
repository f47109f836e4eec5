package tpf_sram_fault;

  // FAULT LIST
  // A fault holds one cell at a fixed value on every read. The list starts from
  // +sram_fault=MACRO,ROW,BIT[,VALUE] and the testbench may replace it between marches.
  localparam int MAX_FAULTS = 4;
  int fault_count = 0;
  int fault_macro [MAX_FAULTS];
  int fault_row [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  bit fault_value [MAX_FAULTS];
  bit loaded = 0;

  function automatic void load_plusarg();
    string text;
    int macro;
    int row;
    int bit_index;
    int value;
    int fields;
    if (loaded)
      return;
    loaded = 1;
    if (!$value$plusargs("sram_fault=%s", text))
      return;
    value = 1;
    fields = $sscanf(text, "%d,%d,%d,%d", macro, row, bit_index, value);
    if (fields < 3) begin
      $display("BENCH FAIL: cannot parse +sram_fault=%s", text);
      $finish;
    end
    add_fault(macro, row, bit_index, value[0]);
  endfunction

  function automatic void clear_faults();
    loaded = 1;
    fault_count = 0;
  endfunction

  function automatic void add_fault(int macro, int row, int bit_index, bit value);
    loaded = 1;
    if (fault_count == MAX_FAULTS)
      return;
    fault_macro[fault_count] = macro;
    fault_row[fault_count] = row;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_count++;
  endfunction

  // READS OF EACH MACRO
  // The line SRAM models count the reads at their pins, so that a test can hold
  // them to the grants that asked for them.
  int reads [20];

  function automatic void clear_reads();
    foreach (reads[m])
      reads[m] = 0;
  endfunction

  function automatic void count_read(int macro);
    if (macro >= 0 && macro < 20)
      reads[macro]++;
  endfunction

  // MARCH WRITES
  // A fill never writes a word of all zeros or all ones to a line macro, and the
  // march's first element does, so these writes date the start of the march.
  int march_writes = 0;

  function automatic void count_write(int macro, bit uniform);
    if (macro >= 0 && macro < 16 && uniform)
      march_writes++;
  endfunction

  // MACRO NUMBER FROM THE INSTANCE PATH
  // Bank b macro u_sram<k> is 4b+k, counter wrapper u_counter_sram<k> is 16+k.
  function automatic int digit_after(string path, string name, bit last);
    int found;
    found = -1;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        byte character;
        character = path.getc(i + name.len());
        if (character >= "0" && character <= "9") begin
          found = character - "0";
          if (!last)
            return found;
        end
      end
    end
    return found;
  endfunction

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  // The generate-loop form (g_pipe[k], g_macro[k]) is accepted as well.
  function automatic int macro_from_path(string path);
    int counter;
    int bank;
    int sram;
    counter = digit_after(path, "u_counter_sram", 1);
    if (counter < 0 && digit_after(path, "u_counter", 1) < 0 && path_has(path, "u_counter."))
      counter = digit_after(path, "g_pipe[", 1);
    if (counter >= 0)
      return 16 + counter;
    bank = digit_after(path, "u_bank", 0);
    sram = digit_after(path, "u_sram", 1);
    if (sram < 0)
      sram = digit_after(path, "g_macro[", 1);
    if (bank >= 0 && sram >= 0)
      return 4 * bank + sram;
    return -1;
  endfunction

endpackage

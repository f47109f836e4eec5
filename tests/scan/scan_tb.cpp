#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan.h"
#include "verilated.h"

// Reads one scan_in word a line (hex), and writes the scan_out word (hex) seen
// before each rising edge, so a chain of L flops shows its input L lines later.
int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s PATTERN_IN RESPONSE_OUT\n", argv[0]);
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vscan>(context.get());

  FILE* pattern = std::fopen(argv[1], "r");
  FILE* response = std::fopen(argv[2], "w");
  if (!pattern || !response) {
    std::fprintf(stderr, "scan_tb: cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  // SHIFT MODE
  top->test_mode = 1;
  top->scan_en = 1;
  top->rst_n = 1;
  top->l2_rst_n = 1;
  top->reg_rst_n = 1;
  top->clk = 0;
  top->reg_clk = 0;
  top->scan_in = 0;
  top->eval();

  unsigned long long word;
  long cycles = 0;
  while (std::fscanf(pattern, "%llx", &word) == 1) {
    top->scan_in = word;
    top->clk = 0;
    top->reg_clk = 0;
    top->eval();
    std::fprintf(response, "%llx\n", static_cast<unsigned long long>(top->scan_out));
    top->clk = 1;
    top->reg_clk = 1;
    top->eval();
    ++cycles;
  }
  top->final();
  std::fclose(pattern);
  std::fclose(response);
  std::printf("scan_tb: %ld cycles\n", cycles);
  return cycles > 0 ? 0 : 1;
}

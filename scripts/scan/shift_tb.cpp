// Scan shift harness of lmem_tile, one scan_in byte in and one scan_out byte out a cycle
#include <cstdio>
#include <memory>

#include "Vlmem_tile.h"
#include "verilated.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->commandArgs(argc, argv);
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s PATTERN RESPONSE\n", argv[0]);
    return 2;
  }
  FILE* pattern = std::fopen(argv[1], "r");
  FILE* response = std::fopen(argv[2], "w");
  if (!pattern || !response) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }
  const auto top = std::make_unique<Vlmem_tile>(context.get());

  // Shift mode with every reset released
  top->scan_mode = 1;
  top->scan_en = 1;
  top->rst_n = 1;
  top->apb_presetn = 1;
  top->tap_trst_n = 1;
  top->clk = 0;
  top->apb_pclk = 0;
  top->tap_tck = 0;
  top->eval();

  // Each cycle drives scan_in and strobes scan_out ahead of the rising
  // edge, and ends on the falling edge
  unsigned bits;
  long cycles = 0;
  while (std::fscanf(pattern, "%x", &bits) == 1) {
    top->scan_in = bits;
    top->eval();
    std::fprintf(response, "%02x\n", top->scan_out);
    top->clk = 1;
    top->apb_pclk = 1;
    top->tap_tck = 1;
    top->eval();
    top->clk = 0;
    top->apb_pclk = 0;
    top->tap_tck = 0;
    top->eval();
    ++cycles;
  }
  top->final();
  std::fclose(pattern);
  std::fclose(response);
  std::printf("%ld shift cycles\n", cycles);
  return 0;
}

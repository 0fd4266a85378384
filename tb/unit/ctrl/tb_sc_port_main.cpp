// Clocks of tb_sc_port
#include <algorithm>
#include <cstdint>
#include <memory>

#include "Vtb_sc_port.h"
#include "verilated.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto bench = std::make_unique<Vtb_sc_port>(context.get(), "TOP");

  // half periods in ps: control clock 50 MHz, core clock 90 MHz
  const uint64_t ctrl_half = 10000;
  const uint64_t core_half = 5555;
  uint64_t next_ctrl = ctrl_half;
  uint64_t next_core = core_half;

  bench->clk_ctrl = 0;
  bench->clk_core = 0;
  bench->eval();
  while (!context->gotFinish()) {
    uint64_t now = std::min(next_ctrl, next_core);
    context->time(now);
    if (now == next_ctrl) {
      bench->clk_ctrl = !bench->clk_ctrl;
      next_ctrl += ctrl_half;
    }
    if (now == next_core) {
      bench->clk_core = !bench->clk_core;
      next_core += core_half;
    }
    bench->eval();
  }
  bench->final();
  return 0;
}

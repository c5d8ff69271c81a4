// Clock every select value through function_return and write its coverage
#include "Vfunction_return.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char **argv) {
  VerilatedContext context;
  Vfunction_return model(&context);
  for (int cycle = 0; cycle < 8; cycle++) {
    model.select = cycle % 4;
    model.clk = 0;
    model.eval();
    model.clk = 1;
    model.eval();
  }
  model.final();
  context.coveragep()->write(argc > 1 ? argv[1] : "coverage.dat");
  return 0;
}

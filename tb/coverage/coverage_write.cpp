// Coverage data writer
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <string>

#include "Vcoinc_core__Dpi.h"
#include "verilated.h"
#include "verilated_cov.h"

// Name each run's file after the process, so that the runs of one case group
// never overwrite each other in the folder given by COINC_COVERAGE_DIR
void coverage_write() {
  VerilatedContext *context = Verilated::threadContextp();
  const char *folder = std::getenv("COINC_COVERAGE_DIR");
  std::string path = folder && *folder ? std::string(folder) + "/run_" + std::to_string(getpid()) + ".dat"
                                       : context->coverageFilename();
  context->coveragep()->write(path);
  printf("coverage data written to %s\n", path.c_str());
  fflush(stdout);
}

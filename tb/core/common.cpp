// Common testbench helpers
#include "common.h"

#include <vector>

std::string format(const char *fmt, ...) {
  va_list args;
  va_start(args, fmt);
  std::vector<char> buffer(512);
  int length = vsnprintf(buffer.data(), buffer.size(), fmt, args);
  va_end(args);
  if (length >= int(buffer.size())) {
    buffer.resize(length + 1);
    va_start(args, fmt);
    vsnprintf(buffer.data(), buffer.size(), fmt, args);
    va_end(args);
  }
  return std::string(buffer.data());
}

void Tally::check(bool ok, const std::string &what) {
  if (ok) passed++;
  else failed++;
  printf("%s %s\n", ok ? "PASS" : "FAIL", what.c_str());
  fflush(stdout);
}

void log_at(ps_t now, const char *fmt, ...) {
  va_list args;
  va_start(args, fmt);
  printf("[%9.3f us] ", now / 1e6);
  vprintf(fmt, args);
  printf("\n");
  va_end(args);
  fflush(stdout);
}

// Shared testbench types
#pragma once
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>

typedef int64_t ps_t;

constexpr ps_t BIT_PS = 2500;
constexpr ps_t REFERENCE_PS = 10000;
constexpr int64_t MARK_BINS = 16384;
constexpr int64_t CLOSE_SLICES = 30;
constexpr int64_t WAIT_SLICES = 10;

// Small deterministic generator (splitmix64)
struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed = 1) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int bit() { return int(next() >> 63); }
  double uniform() { return (next() >> 11) * (1.0 / 9007199254740992.0); }
  int64_t range(int64_t low, int64_t high) { return low + int64_t(next() % uint64_t(high - low + 1)); }
};

inline int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  if ((a % b != 0) && ((a < 0) != (b < 0))) q--;
  return q;
}

inline int64_t floor_mod(int64_t a, int64_t b) { return a - floor_div(a, b) * b; }

std::string format(const char *fmt, ...) __attribute__((format(printf, 1, 2)));

// Pass and fail counts of one run
struct Tally {
  int passed = 0;
  int failed = 0;
  void check(bool ok, const std::string &what);
  void fail(const std::string &what) { check(false, what); }
  void pass(const std::string &what) { check(true, what); }
};

// Log with the simulated time in microseconds
void log_at(ps_t now, const char *fmt, ...) __attribute__((format(printf, 2, 3)));

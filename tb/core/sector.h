// Sector emulators and command decoder
#pragma once
#include <climits>
#include <map>
#include <string>
#include <vector>

#include "common.h"

struct Command {
  int opcode = 0;
  int sector = 0;
  uint32_t value = 0;
  int64_t last_crc_cycle = 0;
  int64_t execution_cycle = 0;
  ps_t decoded_at = 0;
};

// Decodes cmd_out_bits, one bit per out_clk cycle
class CommandDecoder {
 public:
  void clock(int64_t cycle, int bits, ps_t now);
  std::vector<Command> commands;
  std::vector<std::string> errors;

 private:
  enum { idle, frame, stop } state_ = idle;
  int count_ = 0;
  uint64_t shift_ = 0;
  int64_t last_stop_cycle_ = -1000;
  int64_t last_crc_cycle_ = 0;
};

// One front end time epoch: a sync, a restart or the power-up
struct Epoch {
  int64_t from_bit = 0;
  bool time_valid = false;
  int64_t sync_value = 0;
  bool playing = false;
  int phase = 0;
  int64_t base_bit = 0;
};

class FrontEnd {
 public:
  int sector = 0;
  ps_t command_delay = 0;
  int symbol_offset = 0;
  std::vector<Epoch> epochs{Epoch()};

  const Epoch &epoch_at(int64_t bit, int *index = nullptr) const;
  int64_t bin_at(const Epoch &epoch, int64_t bit) const;
  int64_t bit_of_bin(const Epoch &epoch, int64_t bin) const;
  void insert(const Epoch &epoch);
  void global_sync(int64_t bit, int64_t value);
  void addressed_sync(int64_t bit, int64_t value);
  void restart(int64_t bit, int64_t wrong_value);
  int last_phase() const;
};

struct LaneFile {
  int phase = -1;
  std::vector<uint16_t> symbols;
};

// Provides lane files by phase, loaded on first use
class CaseLanes {
 public:
  std::string folder;
  const LaneFile *get(int phase, int lane);
  std::vector<std::string> errors;

 private:
  std::map<int, LaneFile> cache_;
};

class Lane {
 public:
  int index = 0;
  FrontEnd *front_end = nullptr;
  CaseLanes *files = nullptr;
  ps_t return_delay = 0;
  ps_t origin = 0;
  double drift_rate = 0;
  double drift_limit = 0;
  double drift_start = 0;
  std::vector<int64_t> error_symbols;
  std::vector<std::pair<int64_t, int64_t>> down_bins;

  // Symbols sent in place of idles from a bin on, INVALID_CODE for a code that 8b/10b never sends
  static constexpr int INVALID_CODE = 0x3FF;
  struct Injection {
    int64_t bin = 0;
    std::vector<int> symbols;
    int64_t bit = -1;
    size_t sent = 0;
  };
  std::vector<Injection> injections;
  std::vector<std::string> injection_errors;

  ps_t delay(ps_t t) const;
  int value_at(ps_t t, Rng &rng);
  int bit(int64_t index);

  int64_t played_symbols = 0;
  int64_t corrupted = 0;
  int64_t generated_marks = 0;

 private:
  void generate_symbol();
  void inject(int64_t boundary, int &symbol, bool &corrupt);
  int next_symbol(int64_t boundary, bool &corrupt);
  std::vector<uint8_t> ring_ = std::vector<uint8_t>(4096, 0);
  int64_t generated_ = -1;
  int rd_ = -1;
  int64_t epoch_start_ = INT64_MIN;
  std::vector<int> pending_;
  bool file_ended_ = false;
  std::vector<std::pair<int64_t, int64_t>> down_bits_;
  size_t down_resolved_ = 0;
};

// Mark symbols for a boundary, or an empty list
std::vector<int> mark_symbols(const Epoch &epoch, int64_t boundary, int64_t *mark = nullptr);

// Top-level testbench
#pragma once
#include <chrono>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "checker.h"
#include "common.h"
#include "phy.h"
#include "sdram.h"
#include "sector.h"

class ReceiveWatch;
class SeedWatch;
class Vcoinc_core;
class VerilatedContext;
class VerilatedFstC;

struct Settings {
  std::string test = "case";
  std::string case_folder;
  uint64_t seed = 1;
  int symbol_offset = -1;
  ps_t lane_delay_ps = -1;
  std::map<int, ps_t> lane_skew_ps;
  std::map<int, ps_t> sector_delay_ps;
  std::map<std::string, ps_t> clock_phase_ps;
  bool latency_check = false;
  int latency_low = 0;
  int latency_high = 0;
  int latency_write = -1;
  double drift_ppm = 0;
  double drift_limit_ps = 300;
  double rx_ppm = 0;
  double train_us = 115;
  double drain_us = 30;
  double limit_us = 4000;
  int64_t end_bin = 0;
  int64_t traffic_start_bin = 16500;
  int64_t traffic_end_bin = 0;
  bool expect_no_pairs = false;
  int hammer_sector = -1;
  std::string script;
  std::string reset_domain;
  int reset_tries = 8;
  bool watch_stalls = false;
  bool watch_seed_drops = false;
  int seed_watch_ignore = 0;
  std::string trace;
  double trace_from_us = 0;
  double watch_us = 0;
  bool random_init = true;
  bool upsets = false;
  std::vector<std::string> bench_events;
  bool buffer_checks = false;
  bool drops_expected = false;
  int64_t min_parked = 0;
  int64_t buffer_capacity = 0;
  int64_t min_staged_empties = 0;
  int64_t min_loaded_refreshes = 0;
  int sdram_extra_read_cycles = 0;
  int rate_upsets = 0;
};

// Words seen at the pair FIFO's two ports
struct WordTaps {
  std::vector<uint64_t> engine;
  std::vector<ps_t> engine_at;
  std::vector<uint8_t> dropped;
  std::vector<uint64_t> buffer_in;
  int64_t drops = 0;
  ps_t last_buffer_in = 0;
};

// What the SDRAM ring held, as seen at its pins
// A sys_clk reset made by the case: the lock loss, the return of the clocks and of the lock
struct SysReset {
  ps_t lock_lost;
  ps_t clock_back;
  ps_t locked;
  bool clock_stopped;
};

struct RingWatch {
  int64_t empties = 0;
  int64_t staged_empties = 0;
  int64_t in_at_last_write = 0;
  int64_t last_write_beats = 0;
  int64_t loaded_refreshes = 0;
  int64_t last_refreshes = 0;
  int64_t peak_words = 0;
  int64_t backlog_peak = 0;
  int64_t offset_beats = 0;
  int64_t held = 0;
  ps_t first_parked = -1;
  ps_t last_empty = -1;
};

enum ClockId { WORD_LEFT, WORD_RIGHT, ENGINE, SYS, OUT, RX };

struct Clock {
  ClockId id;
  const char *name;
  unsigned char *pin;
  double half_period;
  ps_t phase;
  int64_t edge = 0;
  ps_t next = 0;
  bool level = false;
  bool running = true;
  int64_t cycles = 0;

  ps_t time_of(int64_t index) const { return phase + ps_t(index * half_period + 0.5); }
};

struct DelayCell {
  int tap = 0;
  int last_move = 0;
  int cflag = 0;
};

enum Status {
  OK = 0,
  BUSY = 1,
  STALE_BOOT = 2,
  BAD_ADDRESS = 3,
  BAD_VALUE = 4,
  BAD_REQUEST = 5,
  DATA_LOST = 6,
  UNKNOWN = 7,
  NO_ANSWER = -1
};
const char *status_name(int status);

struct Reply {
  int status = NO_ANSWER;
  uint32_t data = 0;
  uint16_t boot = 0;
  int tries = 0;
  RegisterAnswer answer;
};

class Bench {
 public:
  explicit Bench(const Settings &settings);
  ~Bench();

  // Simulation
  ps_t now() const { return now_; }
  void step();
  void run_for(double microseconds);
  void run_until(ps_t time);
  bool wait_for(const std::function<bool()> &done, double timeout_us);
  void at(ps_t time, std::function<void()> action);

  // Clocks, locks and resets
  void power_up();
  void set_lock(const std::string &domain, bool locked);
  void stop_clock(const std::string &name, bool stopped);
  bool clock_running(const std::string &name);
  void reset_sdram_model();
  void set_clock_phase(const std::string &name, ps_t phase);

  // Register protocol
  Reply access(int operation, uint16_t address, uint32_t data, bool retry_busy = true, double timeout_us = 40,
               int max_tries = 4);
  uint32_t read(uint16_t address, bool *ok = nullptr);
  bool write(uint16_t address, uint32_t data, int expect = OK);
  Reply send_raw(uint16_t sequence, uint16_t boot, int operation, uint16_t address, uint32_t data,
                 double timeout_us = 40);
  uint16_t next_sequence() { return ++sequence_; }

  // Answer word held by the register bridge for domain 0 engine, 1 left, 2 right or 3 out
  bool answer_launching(int domain);
  void upset_answer_word(int domain, int bit);

  // Request state of the engine's register port (2 table, 3 counter bank, 4 rate counter), and an upset of the
  // parity bit of its held address or of its held write
  int engine_request_state();
  void upset_engine_request(bool address);
  uint16_t boot() const { return boot_; }

  // Test steps shared by the sequences
  bool bring_up();
  void wait_training();
  bool configure_case(bool list_enable = true);
  bool start_run(int64_t *sync_count = nullptr);
  void wait_scan_phase();
  void check_scan_phase();
  void check_latencies();
  void load_setup();
  void load_expected();
  ps_t zero() const { return time_zero.empty() ? now_ : time_zero.back(); }
  ps_t bin_time(int64_t bin) const { return zero() + bin * 5000; }
  ps_t case_end() const;
  void schedule_case_events();
  void feed_checks_until(ps_t end);
  void compare_run(const ListStream::Run &run, bool subset, const std::string &label);
  void read_counters();
  void final_checks();
  void dump_lanes();
  void watch_joined(double interval_us);
  void schedule_bench_steps();
  static const std::vector<std::string> &request_event_kinds();
  std::vector<std::pair<int64_t, std::function<void()>>> request_event(const std::string &line);
  Reply send_request(const std::vector<uint8_t> &payload, uint16_t sequence, double timeout_us, int error_byte = -1);
  void change_local_address(uint32_t high, uint32_t low, uint32_t ip);
  void request_burst(int count);
  int leds() const;
  void read_buffer(const std::string &label, bool held);
  void write_peak(const std::string &label);
  void reset_sys_in_case(ps_t reference_stop = 0);
  void check_pair_fifo_resets();
  void check_word_order();
  void check_buffer_end();
  void check_pauses();
  int64_t expected_seed_drops() const;
  void report_seed_drops(bool ok, uint32_t counted);
  void attribute_pairs(const Comparison &result, const std::string &label);
  int64_t engine_cycles() const;
  int64_t backlog() const { return int64_t(taps.buffer_in.size()) - int64_t(received_words.size()); }
  int finish();

  Settings settings;
  Tally tally;
  Rng rng;
  Phy phy;
  CommandDecoder decoder;
  ListStream stream;
  CaseLanes lanes_files;
  CaseData expected;
  bool expected_loaded = false;
  std::vector<FrontEnd> front_ends;
  std::vector<Lane> lanes;
  std::vector<DelayCell> cells;
  std::vector<ps_t> time_zero;
  int64_t global_syncs = 0;
  int64_t addressed_syncs = 0;
  uint32_t next_frame = 0;
  int sys_resets = 0;
  int64_t duplicate_frames = 0;
  bool allow_frame_restart = false;
  SdramPort sdram;
  WordTaps taps;
  RingWatch ring;
  ListStream engine_stream;
  std::vector<uint64_t> received_words;
  int64_t level_reads = 0;
  int64_t level_peak_read = 0;
  std::vector<ps_t> sys_reset_times;
  std::vector<SysReset> case_resets;
  bool stream_lossy = false;
  bool aim_resets = false;
  int64_t in_at_reset = 0;
  int64_t received_at_reset = 0;
  int64_t beats_at_reset = 0;
  // Cases whose list-mode stream misses words on purpose; the reset sequences keep their own checks
  bool lossy() const {
    return settings.drops_expected || ((settings.buffer_checks || stream_lossy) && !sys_reset_times.empty());
  }

  // Last DELAYF load seen on each side, which marks the start of a shared scan
  ps_t scan_load_at[2] = {-1, -1};

  // Receive FIFO entries watched on rx_clk, while a request burst runs
  ReceiveWatch *receive_watch = nullptr;

  // Seed drops seen by the case sequence, when it watches them
  SeedWatch *seed_watch = nullptr;

  // Called before every rising edge of the clocks
  std::function<void(ClockId, ps_t)> edge_probe;

  // Seeds handed from the stores to the rate counters, and those outside cycles 4 and 8 of the slice
  int64_t seeds_seen = 0;
  int64_t seeds_misplaced = 0;
  std::vector<std::string> misplaced_seeds;
  bool seed_phase_watched();

 private:
  void sample_before_edge(Clock &clock);
  void drive_after_edge(Clock &clock);
  void sample_lanes(int first, ps_t edge);
  void sample_sdram();
  void sample_taps(ClockId clock);
  void sample_seed_phase();
  void handle_commands();
  void handle_datagrams();
  void run_actions();
  void dump();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcoinc_core> dut_;
  VerilatedFstC *trace_ = nullptr;
  std::vector<Clock> clocks_;
  Clock *out_clock_ = nullptr;
  ps_t now_ = 0;
  std::chrono::steady_clock::time_point started_ = std::chrono::steady_clock::now();
  uint16_t sequence_ = 0;
  uint16_t boot_ = 0;
  std::multimap<ps_t, std::function<void()>> actions_;
  bool in_action_ = false;
  bool observing_ = false;
  uint32_t last_joined_ = 0xFFFFFFFF;
  size_t commands_seen_ = 0;
  size_t datagrams_seen_ = 0;
  size_t answers_seen_ = 0;
  int restart_seen_[2] = {0, 0};
  bool restart_busy_[2] = {false, false};
};

// Named test sequences
int run_test(Bench &bench);

// Reset crossing probes
#pragma once
#include <string>
#include <vector>

#include "common.h"

// Watches one crossing over VPI: the cycle in which it becomes active and the cycle in which a request
// is handed to it. The register crossings are seen on sys_clk at register_bridge, and the receive FIFO,
// which the rx and sys resets restart, on rx_clk at net_top.
class ResetProbe {
 public:
  bool find(const std::string &domain, std::string &problem);
  void sample(bool on_rx_clk, ps_t edge);
  void expect_request();

  // Request cycle minus first active cycle, in cycles of the watched clock
  bool offset(int64_t &cycles) const;
  bool on_rx_clk() const { return receive_fifo_; }
  ps_t active_at() const { return active_at_; }
  ps_t request_at() const { return request_at_; }

 private:
  bool receive_fifo_ = false;
  int index_ = 0;
  void *request_ = nullptr;
  void *active_ = nullptr;
  void *data_ = nullptr;
  bool was_active_ = true;
  bool waiting_ = false;
  int64_t cycle_ = 0;
  int64_t active_cycle_ = -1, request_cycle_ = -1;
  ps_t active_at_ = -1, request_at_ = -1;
};

// Counts the engine cycles in which a sector's crossing FIFO offers a single that the engine does not
// take, and the most singles taken from one FIFO without it running empty in between
class StallWatch {
 public:
  bool find(std::string &problem);
  void sample();

  int64_t stalled = 0;
  int64_t deepest = 0;
  int sectors_stalled() const;
  size_t sectors() const { return fifos_.size(); }

 private:
  struct Fifo {
    void *valid;
    void *ready;
    int64_t taken = 0;
    int64_t stalled = 0;
  };
  std::vector<Fifo> fifos_;
};

// Entries that rgmii_rx offers to the receive FIFO on rx_clk, those refused, and the frames of which every entry,
// the end entry included, was refused
class ReceiveWatch {
 public:
  bool find(std::string &problem);
  void sample();

  int64_t offered = 0;
  int64_t refused = 0;
  int64_t ends_refused = 0;
  int64_t frames_refused = 0;

 private:
  void *valid_ = nullptr, *ready_ = nullptr, *data_ = nullptr;
  bool taken_in_frame_ = false;
};

// Seed drops of the search lanes and of full seed queues, seen over VPI on every engine cycle, with a short
// history of the heads, reads and seed writes for the timelines of the first drops
class SeedWatch {
 public:
  struct Drop {
    int64_t cycle = 0;
    ps_t at = 0;
    int64_t searchable = 0;
    int slice_cycle = 0;
    int lane = -1;
    int sector = 0;
    int partner = -1;
    int64_t slice = 0;
    int bin = 0, fine = 0, crystal = 0, doi = 0;
    int counted = 1;
  };

  bool find(std::string &problem);
  void sample(int64_t cycle, ps_t edge);
  std::string describe(const Drop &drop) const;
  void print_timeline(const Drop &drop) const;
  int64_t counted() const;

  std::vector<Drop> drops;
  int64_t lane_drops = 0;
  int64_t queue_drops = 0;
  int64_t last_cycle = -1;
  int ignore = 0;
  static constexpr size_t LOGGED = 1000;
  static constexpr size_t TIMELINES = 5;

 private:
  struct Cycle {
    int64_t cycle;
    int64_t searchable;
    int slice_cycle;
    uint32_t head_valid, head_pop, lane_read, head_stale, room, candidate_valid;
    uint32_t seed_valid;
  };
  struct Event {
    int64_t cycle;
    char kind;
    int index;
    int64_t slice;
    int link, bin, fine, crystal, doi;
  };
  void record(Drop &drop);

  void *lane_drop_ = nullptr, *buffer_drop_ = nullptr, *searchable_ = nullptr, *slice_cycle_ = nullptr;
  void *head_valid_ = nullptr, *head_pop_ = nullptr, *lane_read_ = nullptr, *head_stale_ = nullptr;
  void *seed_valid_ = nullptr, *candidate_valid_ = nullptr;
  void *head_[24] = {};
  void *room_[24] = {};
  void *store_slice_[16] = {}, *store_bin_[16] = {}, *store_fine_[16] = {}, *store_crystal_[16] = {},
       *store_doi_[16] = {}, *store_lane_[16] = {};
  std::vector<Cycle> history_;
  std::vector<Event> events_;
};

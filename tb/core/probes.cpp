// Reset crossing probes
#include "probes.h"

#include <algorithm>
#include <regex>
#include <set>

#include "verilated.h"
#include "verilated_vpi.h"

namespace {

void find_modules(vpiHandle scope, const std::string &definition, std::vector<std::string> &paths,
                  std::set<std::string> &visited) {
  // Generate blocks show both as modules and as internal scopes, so visit each path once
  for (int kind : {vpiModule, vpiInternalScope}) {
    vpiHandle children = vpi_iterate(kind, scope);
    while (children) {
      vpiHandle child = vpi_scan(children);
      if (!child) break;
      std::string path = vpi_get_str(vpiFullName, child);
      if (!visited.insert(path).second) continue;
      const char *name = vpi_get_str(vpiDefName, child);
      if (kind == vpiModule && name && definition == name) paths.push_back(path);
      find_modules(child, definition, paths, visited);
    }
  }
}

void find_modules(vpiHandle scope, const std::string &definition, std::vector<std::string> &paths) {
  std::set<std::string> visited;
  find_modules(scope, definition, paths, visited);
}

int last_index(const std::string &path) {
  static const std::regex pattern(R"(\[(\d+)\]|__BRA__(\d+)__KET__)");
  int index = -1;
  for (std::sregex_iterator it(path.begin(), path.end(), pattern), end; it != end; ++it)
    index = std::stoi((*it)[1].matched ? (*it)[1].str() : (*it)[2].str());
  return index;
}

// Scopes may be registered under TOP, while vpiFullName leaves it out
vpiHandle signal(const std::string &path) {
  vpiHandle handle = vpi_handle_by_name(const_cast<char *>(path.c_str()), nullptr);
  if (handle) return handle;
  std::string under_top = "TOP." + path;
  return vpi_handle_by_name(const_cast<char *>(under_top.c_str()), nullptr);
}

uint32_t value_of(void *handle) {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(static_cast<vpiHandle>(handle), &value);
  return uint32_t(value.value.integer);
}

uint64_t wide_value_of(void *handle) {
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(static_cast<vpiHandle>(handle), &value);
  int bits = vpi_get(vpiSize, static_cast<vpiHandle>(handle));
  uint64_t result = value.value.vector[0].aval;
  if (bits > 32) result |= uint64_t(value.value.vector[1].aval) << 32;
  return bits < 64 ? result & ((uint64_t(1) << bits) - 1) : result;
}

std::vector<int> indices(const std::string &path) {
  static const std::regex pattern(R"(\[(\d+)\]|__BRA__(\d+)__KET__)");
  std::vector<int> found;
  for (std::sregex_iterator it(path.begin(), path.end(), pattern), end; it != end; ++it)
    found.push_back(std::stoi((*it)[1].matched ? (*it)[1].str() : (*it)[2].str()));
  return found;
}

}  // namespace

bool ResetProbe::find(const std::string &domain, std::string &problem) {
  // Crossings of register_bridge: 0 engine, 1 left, 2 right, 3 out
  const std::vector<std::string> bridged = {"engine", "left", "right", "out"};
  receive_fifo_ = domain == "rx" || domain == "sys";
  std::vector<std::string> paths;
  if (receive_fifo_) {
    find_modules(nullptr, "net_top", paths);
    if (paths.size() != 1) {
      problem = format("%zu instances of net_top found, expected 1", paths.size());
      return false;
    }
    active_ = signal(paths[0] + ".rx_fifo_wr_active");
    request_ = signal(paths[0] + ".rx_fifo_wr_valid");
    data_ = signal(paths[0] + ".rx_fifo_wr_data");
    if (!active_ || !request_ || !data_) {
      problem = "rx_fifo_wr_active, rx_fifo_wr_valid or rx_fifo_wr_data of " + paths[0] + " not public";
      return false;
    }
    return true;
  }

  for (index_ = 0; index_ < int(bridged.size()) && bridged[index_] != domain; index_++) {}
  if (index_ == int(bridged.size())) {
    problem = "no crossing for domain " + domain;
    return false;
  }
  find_modules(nullptr, "register_bridge", paths);
  if (paths.size() != 1) {
    problem = format("%zu instances of register_bridge found, expected 1", paths.size());
    return false;
  }
  request_ = signal(paths[0] + ".req_valid");
  std::vector<std::string> bridges;
  find_modules(signal(paths[0]), "cdc_reset_bridge", bridges);
  for (const std::string &path : bridges)
    if (last_index(path) == index_) active_ = signal(path + ".a_active");
  if (!request_ || !active_) {
    problem = format("req_valid of %s or a_active of crossing %d not public (%zu crossings found)",
                     paths[0].c_str(), index_, bridges.size());
    return false;
  }
  return true;
}

bool ReceiveWatch::find(std::string &problem) {
  std::vector<std::string> paths;
  find_modules(nullptr, "net_top", paths);
  if (paths.size() != 1) {
    problem = format("%zu instances of net_top found, expected 1", paths.size());
    return false;
  }
  valid_ = signal(paths[0] + ".rx_fifo_wr_valid");
  ready_ = signal(paths[0] + ".rx_fifo_wr_ready");
  data_ = signal(paths[0] + ".rx_fifo_wr_data");
  if (!valid_ || !ready_ || !data_) {
    problem = "rx_fifo_wr_valid, rx_fifo_wr_ready or rx_fifo_wr_data of " + paths[0] + " not public";
    return false;
  }
  return true;
}

void ReceiveWatch::sample() {
  if (!(value_of(valid_) & 1)) return;
  bool taken = value_of(ready_) & 1;
  bool end = (value_of(data_) >> 8) & 1;
  offered++;
  if (taken) taken_in_frame_ = true;
  else refused++;
  if (!end) return;

  // An end entry closes the frame
  if (!taken) ends_refused++;
  if (!taken_in_frame_) frames_refused++;
  taken_in_frame_ = false;
}

void ResetProbe::expect_request() {
  waiting_ = true;
  request_cycle_ = -1;
  request_at_ = -1;
}

void ResetProbe::sample(bool on_rx_clk, ps_t edge) {
  if (on_rx_clk != receive_fifo_ || !active_) return;
  cycle_++;

  // First cycle of an active crossing
  bool active = value_of(active_) & 1;
  if (active && !was_active_) {
    active_cycle_ = cycle_;
    active_at_ = edge;
  }
  was_active_ = active;

  // First request after expect_request: a register request, or the first byte of a frame
  if (!waiting_) return;
  bool request = receive_fifo_ ? (value_of(request_) & 1) && (value_of(data_) >> 9 & 1)
                               : (value_of(request_) >> index_) & 1;
  if (request) {
    request_cycle_ = cycle_;
    request_at_ = edge;
    waiting_ = false;
  }
}

bool ResetProbe::offset(int64_t &cycles) const {
  if (active_cycle_ < 0 || request_cycle_ < 0) return false;
  cycles = request_cycle_ - active_cycle_;
  return true;
}

bool StallWatch::find(std::string &problem) {
  std::vector<std::string> paths;
  find_modules(nullptr, "sector_join", paths);
  for (const std::string &path : paths) {
    Fifo fifo{signal(path + ".rd_valid"), signal(path + ".rd_ready")};
    if (!fifo.valid || !fifo.ready) {
      problem = "rd_valid or rd_ready of " + path + " not public";
      return false;
    }
    fifos_.push_back(fifo);
  }
  if (fifos_.size() != 16) {
    problem = format("%zu instances of sector_join found, expected 16", fifos_.size());
    return false;
  }
  return true;
}

void StallWatch::sample() {
  for (Fifo &fifo : fifos_) {
    bool valid = value_of(fifo.valid) & 1, ready = value_of(fifo.ready) & 1;
    if (!valid) {
      fifo.taken = 0;
    } else if (ready) {
      deepest = std::max(deepest, ++fifo.taken);
    } else {
      fifo.stalled++;
      stalled++;
    }
  }
}

int StallWatch::sectors_stalled() const {
  int count = 0;
  for (const Fifo &fifo : fifos_) count += fifo.stalled > 0;
  return count;
}

namespace {

constexpr size_t HISTORY_CYCLES = 1024;
constexpr int64_t TIMELINE_CYCLES = 160;

// Lane 3m + j of matcher m: (m, m + 7), (m, m + 8), (m + 8, m + 15)
int lane_sector(int lane) { return lane % 3 == 2 ? lane / 3 + 8 : lane / 3; }

int lane_partner(int lane) {
  int m = lane / 3;
  return lane % 3 == 0 ? m + 7 : lane % 3 == 1 ? m + 8 : (m + 15) % 16;
}

// Full slice of a seed from its slice modulo 8192, taken nearest to the searchable slice
int64_t full_slice(int64_t low_bits, int64_t searchable) {
  return searchable + floor_mod(low_bits - searchable + 4096, 8192) - 4096;
}

int64_t signed48(uint64_t value) { return int64_t(value << 16) >> 16; }

}  // namespace

bool SeedWatch::find(std::string &problem) {
  std::vector<std::string> paths;
  find_modules(nullptr, "engine_top", paths);
  if (paths.size() != 1) {
    problem = format("%zu instances of engine_top found, expected 1", paths.size());
    return false;
  }
  const std::string &top = paths[0];
  struct Named {
    void **handle;
    const char *name;
  };
  for (const Named &named : {Named{&lane_drop_, "lane_seed_drop"}, Named{&buffer_drop_, "buffer_drop"},
                             Named{&searchable_, "slice_search"}, Named{&slice_cycle_, "slice_cycle"},
                             Named{&head_valid_, "head_valid"}, Named{&head_pop_, "head_pop"},
                             Named{&lane_read_, "lane_read"}, Named{&head_stale_, "head_stale"},
                             Named{&seed_valid_, "seed_valid"}, Named{&candidate_valid_, "candidate_valid"}}) {
    *named.handle = signal(top + "." + named.name);
    if (!*named.handle) {
      problem = std::string(named.name) + " of " + top + " not public";
      return false;
    }
  }

  // Search lanes by matcher and lane index
  paths.clear();
  find_modules(nullptr, "search_lane", paths);
  for (const std::string &path : paths) {
    std::vector<int> index = indices(path);
    if (index.size() < 2) continue;
    int lane = 3 * index[index.size() - 2] + index.back();
    if (lane < 0 || lane >= 24) continue;
    head_[lane] = signal(path + ".head");
    room_[lane] = signal(path + ".room");
  }
  for (int lane = 0; lane < 24; lane++) {
    if (!head_[lane] || !room_[lane]) {
      problem = format("head or room of search lane %d not public (%zu search lanes found)", lane, paths.size());
      return false;
    }
  }

  // Seed fields of every store
  paths.clear();
  find_modules(nullptr, "sector_store", paths);
  for (const std::string &path : paths) {
    int sector = last_index(path);
    if (sector < 0 || sector >= 16) continue;
    store_slice_[sector] = signal(path + ".seed_slice");
    store_bin_[sector] = signal(path + ".seed_bin");
    store_fine_[sector] = signal(path + ".seed_fine");
    store_crystal_[sector] = signal(path + ".seed_crystal");
    store_doi_[sector] = signal(path + ".seed_doi");
    store_lane_[sector] = signal(path + ".seed_lane");
  }
  for (int sector = 0; sector < 16; sector++) {
    if (!store_slice_[sector] || !store_bin_[sector] || !store_fine_[sector] || !store_crystal_[sector] ||
        !store_doi_[sector] || !store_lane_[sector]) {
      problem = format("seed fields of sector store %d not public (%zu stores found)", sector, paths.size());
      return false;
    }
  }
  history_.assign(HISTORY_CYCLES, Cycle{-1, 0, 0, 0, 0, 0, 0, 0, 0, 0});
  return true;
}

void SeedWatch::sample(int64_t cycle, ps_t edge) {
  Cycle &entry = history_[cycle % HISTORY_CYCLES];
  entry.cycle = cycle;
  entry.searchable = signed48(wide_value_of(searchable_));
  entry.slice_cycle = int(value_of(slice_cycle_));
  entry.head_valid = value_of(head_valid_);
  entry.head_pop = value_of(head_pop_);
  entry.lane_read = value_of(lane_read_);
  entry.head_stale = value_of(head_stale_);
  entry.candidate_valid = value_of(candidate_valid_);
  entry.seed_valid = value_of(seed_valid_) & 0xFFFF;
  entry.room = 0;
  for (int lane = 0; lane < 24; lane++) entry.room |= (value_of(room_[lane]) & 1u) << lane;

  // Heads as they are shown and popped, and seeds as their stores hand them over
  const Cycle &previous = history_[(cycle + HISTORY_CYCLES - 1) % HISTORY_CYCLES];
  uint32_t shown = entry.head_valid & ~(previous.cycle == cycle - 1 ? previous.head_valid & ~previous.head_pop : 0u);
  last_cycle = cycle;
  for (int lane = 0; lane < 24; lane++) {
    uint32_t bit = 1u << lane;
    if (!((shown | entry.head_pop) & bit)) continue;
    int64_t slice = full_slice(int64_t(wide_value_of(head_[lane]) >> 38) & 8191, entry.searchable);
    if (shown & bit) events_.push_back({cycle, 'H', lane, slice, 0, 0, 0, 0, 0});
    if (entry.head_pop & bit) events_.push_back({cycle, 'P', lane, slice, 0, 0, 0, 0, 0});
  }
  for (int sector = 0; sector < 16; sector++) {
    if (!(entry.seed_valid >> sector & 1)) continue;
    events_.push_back({cycle, 'W', sector,
                       full_slice(int64_t(value_of(store_slice_[sector])) & 8191, entry.searchable),
                       int(value_of(store_lane_[sector]) & 1), int(value_of(store_bin_[sector]) & 8191),
                       int(value_of(store_fine_[sector]) & 127), int(value_of(store_crystal_[sector]) & 511),
                       int(value_of(store_doi_[sector]) & 7)});
  }
  if (events_.size() > 65536) {
    int64_t oldest = cycle - int64_t(HISTORY_CYCLES);
    events_.erase(events_.begin(), std::find_if(events_.begin(), events_.end(),
                                                [oldest](const Event &event) { return event.cycle >= oldest; }));
  }

  // Drops by a search lane: the head was stale before its prompt read
  uint32_t lane_drop = value_of(lane_drop_);
  for (int lane = 0; lane < 24 && lane_drop; lane++) {
    if (!(lane_drop >> lane & 1)) continue;
    uint64_t head = wide_value_of(head_[lane]);
    Drop drop;
    drop.cycle = cycle;
    drop.at = edge;
    drop.searchable = entry.searchable;
    drop.slice_cycle = entry.slice_cycle;
    drop.lane = lane;
    drop.sector = lane_sector(lane);
    drop.partner = lane_partner(lane);
    drop.slice = full_slice(int64_t(head >> 38) & 8191, entry.searchable);
    drop.bin = int(head >> 25 & 8191);
    drop.fine = int(head >> 18 & 127);
    drop.crystal = int(head >> 9 & 511);
    drop.doi = int(head >> 6 & 7);
    record(drop);
  }

  // Drops of a full queue, registered one or two cycles after the seed left its store
  uint32_t buffer_drop = value_of(buffer_drop_) & 0xFFFF;
  for (int sector = 0; sector < 16 && buffer_drop; sector++) {
    if (!(buffer_drop >> sector & 1)) continue;
    Drop drop;
    drop.cycle = cycle;
    drop.at = edge;
    drop.searchable = entry.searchable;
    drop.slice_cycle = entry.slice_cycle;
    drop.sector = sector;
    drop.counted = sector < 8 ? 2 : 1;
    drop.slice = -1;
    for (size_t i = events_.size(); i-- > 0;) {
      const Event &write = events_[i];
      if (write.cycle < cycle - 3) break;
      if (write.kind == 'W' && write.index == sector) {
        drop.slice = write.slice;
        drop.bin = write.bin;
        drop.fine = write.fine;
        drop.crystal = write.crystal;
        drop.doi = write.doi;
        break;
      }
    }
    record(drop);
  }
}

void SeedWatch::record(Drop &drop) {
  // Leave out the first drops on request, to show that the count check catches a missed drop
  if (ignore > 0) {
    ignore--;
    log_at(drop.at, "seed drop left out of the watch: %s", describe(drop).c_str());
    return;
  }
  (drop.lane >= 0 ? lane_drops : queue_drops)++;
  drops.push_back(drop);
  if (drops.size() <= LOGGED) log_at(drop.at, "seed drop %zu: %s", drops.size(), describe(drop).c_str());
  if (drops.size() <= TIMELINES) print_timeline(drop);
}

std::string SeedWatch::describe(const Drop &drop) const {
  std::string where = drop.lane >= 0 ? format("lane (%d, %d)", drop.sector, drop.partner)
                                     : format("full queue of sector %d", drop.sector);
  std::string seed = drop.slice < 0 ? std::string("seed not found among the writes")
                                    : format("seed of slice %lld (bin %d, fine %d, crystal %d, doi %d), %lld slices "
                                             "past searchable",
                                             (long long)drop.slice, drop.bin, drop.fine, drop.crystal, drop.doi,
                                             (long long)(drop.searchable - drop.slice));
  return format("%s, engine cycle %lld (cycle %d of searchable slice %lld), %s", where.c_str(),
                (long long)drop.cycle, drop.slice_cycle, (long long)drop.searchable, seed.c_str());
}

void SeedWatch::print_timeline(const Drop &drop) const {
  // Lanes that share the sector's head
  std::vector<int> lanes;
  for (int lane = 0; lane < 24; lane++)
    if (lane_sector(lane) == drop.sector) lanes.push_back(lane);
  printf("  timeline of sector %d before the drop (H head shown, R read, P popped, S stale, X no room, C candidate "
         "waiting, W seed written)\n", drop.sector);

  int64_t first = std::max<int64_t>(drop.cycle - TIMELINE_CYCLES, last_cycle - int64_t(HISTORY_CYCLES) + 1);
  size_t event = 0;
  while (event < events_.size() && events_[event].cycle < first) event++;
  for (int64_t cycle = first; cycle <= drop.cycle; cycle++) {
    const Cycle &entry = history_[cycle % HISTORY_CYCLES];
    if (entry.cycle != cycle) continue;
    std::string text;
    for (int lane : lanes) {
      uint32_t bit = 1u << lane;
      std::string flags;
      if (entry.lane_read & bit) flags += "R";
      if (entry.head_stale & entry.head_valid & bit) flags += "S";
      if ((entry.head_valid & bit) && !(entry.room & bit)) flags += "X";
      if (entry.candidate_valid & bit) flags += "C";
      for (size_t i = event; i < events_.size() && events_[i].cycle == cycle; i++) {
        const Event &item = events_[i];
        if (item.index != lane || (item.kind != 'H' && item.kind != 'P')) continue;
        flags += format(" %c%lld", item.kind, (long long)item.slice);
      }
      if (!flags.empty()) text += format("  (%d, %d): %s", drop.sector, lane_partner(lane), flags.c_str());
    }
    for (size_t i = event; i < events_.size() && events_[i].cycle == cycle; i++) {
      const Event &item = events_[i];
      if (item.kind == 'W' && item.index == drop.sector)
        text += format("  W%lld on link lane %d", (long long)item.slice, item.link);
    }
    while (event < events_.size() && events_[event].cycle == cycle) event++;
    if (!text.empty())
      printf("    %lld  R %lld.%d%s\n", (long long)cycle, (long long)entry.searchable, entry.slice_cycle, text.c_str());
  }
}

int64_t SeedWatch::counted() const {
  int64_t total = 0;
  for (const Drop &drop : drops) total += drop.counted;
  return total;
}

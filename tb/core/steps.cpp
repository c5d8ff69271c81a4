// Steps shared by the test sequences
#include <algorithm>
#include <chrono>
#include <fstream>
#include <set>
#include <sstream>

#include "bench.h"
#include "codes.h"
#include "probes.h"

namespace {

struct CounterName {
  const char *name;
  uint16_t address;
  bool per_sector;
};

const CounterName counter_names[] = {
    {"SINGLES_ACCEPTED", 0x60, true}, {"LATE_SINGLES", 0x70, true},    {"OVERFLOW_DROPS", 0x80, true},
    {"ENERGY_REJECTS", 0x90, true},   {"PAIRS_PROMPT", 0xA0, false},   {"PAIRS_DELAYED", 0xA1, false},
    {"PAIR_FIFO_DROPS", 0xA2, false}, {"SEED_DROPS", 0xA3, false},     {"CLUSTERS_REJECTED", 0xA4, false},
    {"ECC_CORRECTED", 0xA5, false},   {"ECC_UNCORRECTABLE", 0xA6, false},
};

const CounterName *find_counter(const std::string &name) {
  for (const CounterName &counter : counter_names)
    if (name == counter.name) return &counter;
  return nullptr;
}

template <typename T>
std::string first_lines(const std::vector<T> &lines, size_t count = 5) {
  std::string text;
  for (size_t i = 0; i < lines.size() && i < count; i++) text += "\n    " + lines[i];
  if (lines.size() > count) text += format("\n    ... %zu more", lines.size() - count);
  return text;
}

}  // namespace

bool Bench::bring_up() {
  power_up();
  run_for(3);

  // Register path and ARP
  bool ok = false;
  uint32_t id = read(0x0000, &ok);
  tally.check(ok && id == 0x43505231, format("BOARD_ID reads 0x43505231 (got 0x%08x)", id));
  if (!ok) {
    log_at(now_, "the board does not answer register reads, giving up");
    return false;
  }
  phy.send_arp_request();
  tally.check(wait_for([&] { return phy.arp_replies > 0; }, 20), "ARP request for LOCAL_IP answered");
  return true;
}

void Bench::wait_training() {
  // Lanes train on idles before the run
  if (now_ < ps_t(settings.train_us * 1e6)) run_until(ps_t(settings.train_us * 1e6));
  log_at(now_, "training time over");
}

void Bench::load_setup() {
  if (settings.case_folder.empty()) return;
  std::vector<std::string> errors;
  CaseData setup;
  std::string folder;
  for (int phase = 0; phase <= 8 && folder.empty(); phase += 2) {
    std::string candidate = format("%s/p%d", settings.case_folder.c_str(), phase);
    if (std::ifstream(candidate + "/registers.txt")) folder = candidate;
  }
  if (folder.empty()) {
    tally.fail("case folder " + settings.case_folder + " holds no pP/registers.txt");
    return;
  }
  setup.load(folder, errors);
  tally.check(errors.empty(), "case setup files parse" + first_lines(errors));
  expected.writes = setup.writes;
  expected.events = setup.events;
  for (const CaseEvent &event : setup.events)
    if (event.kind == "lane_error") lanes[event.arguments[0] & 31].error_symbols.push_back(event.arguments[1]);

  // Take the traffic end from the lane files when it was not given
  if (settings.end_bin == 0) {
    const LaneFile *file = lanes_files.get(0, 0);
    settings.end_bin = int64_t(file->symbols.size()) * 5;
  }
}

bool Bench::configure_case(bool list_enable) {
  int bad = 0;
  for (auto &entry : expected.writes)
    if (!write(entry.first, entry.second)) bad++;
  tally.check(bad == 0, format("%zu case register writes answered OK (%d not)", expected.writes.size(), bad));

  // List mode to this host
  bool ok = write(0x0103, 0x0200) && write(0x0104, 0x00000002) && write(0x0105, phy.host_ip) &&
            write(0x0106, phy.list_port) && (!list_enable || write(0x0107, 1));
  tally.check(ok, "list-mode destination and LIST_ENABLE written");
  return bad == 0 && ok;
}

bool Bench::start_run(int64_t *sync_count) {
  int64_t before = global_syncs;
  bool ok = write(0x0010, 1);
  tally.check(ok, "RUN_CONTROL start answered OK");
  if (!ok) return false;
  bool synced = wait_for([&] { return global_syncs > before; }, 60);
  tally.check(synced, "global sync command sent within 60 us of the start");
  if (!synced) return false;
  if (sync_count) *sync_count = global_syncs;

  bool running = false;
  uint32_t state = 0;
  for (int poll = 0; poll < 20 && !running; poll++) {
    state = read(0x0011);
    running = state == 3;
    if (!running) run_for(2);
  }
  tally.check(running, format("RUN_STATE reaches running (last read %u)", state));

  std::string phases;
  for (FrontEnd &front_end : front_ends) phases += format(" %d", front_end.last_phase());
  log_at(now_, "symbol phases found by sectors 0-15:%s", phases.c_str());
  return running;
}

namespace {

// One shared scan of a side, 10,240 word cycles
constexpr ps_t SCAN_PS = 10240 * REFERENCE_PS;

// Run start to global sync execution, with the clearing of 256 or 512 engine cycles
constexpr ps_t START_LATENCY_PS = 5000000;

struct ScanPhase {
  int lane;
  int64_t symbol;
  int64_t low_us, high_us;
};

std::vector<ScanPhase> scan_phases(const CaseData &data) {
  std::vector<ScanPhase> phases;
  for (const CaseEvent &event : data.events) {
    if (event.kind != "scan_phase") continue;
    int lane = int(event.arguments[0] & 31);
    for (const CaseEvent &error : data.events)
      if (error.kind == "lane_error" && error.arguments[0] == event.arguments[0])
        phases.push_back({lane, error.arguments[1], event.arguments[1], event.arguments[2]});
  }
  return phases;
}

}  // namespace

void Bench::wait_scan_phase() {
  // Start the run so that the first lane error falls in the middle of its span after a scan start
  std::vector<ScanPhase> phases = scan_phases(expected);
  if (phases.empty()) return;
  const ScanPhase &phase = phases.front();
  int side = phase.lane / 16;
  if (scan_load_at[side] < 0) {
    tally.fail(format("no DELAYF load seen on the %s side, so the scan schedule is unknown", side ? "right" : "left"));
    return;
  }

  // The symbol phase is found at the sync, so take the middle of its range
  const Lane &lane = lanes[phase.lane];
  ps_t offset = lane.front_end->command_delay + lane.return_delay + (5 + 10 * phase.symbol) * BIT_PS;
  ps_t aim = (phase.low_us + phase.high_us) * 500000;
  ps_t base = scan_load_at[side] + aim - offset - START_LATENCY_PS;
  ps_t start = base + (floor_div(now_ - base, SCAN_PS) + 1) * SCAN_PS;
  log_at(now_, "last scan load on the %s side at %.3f us, starting the run at %.3f us so that the error on lane %d "
         "comes %.1f us after a scan start", side ? "right" : "left", scan_load_at[side] / 1e6, start / 1e6,
         phase.lane, aim / 1e6);
  run_until(start);
}

void Bench::check_scan_phase() {
  for (const ScanPhase &phase : scan_phases(expected)) {
    int side = phase.lane / 16;
    const Lane &lane = lanes[phase.lane];
    ps_t arrival = zero() + lane.front_end->command_delay + lane.return_delay +
                   (lane.front_end->last_phase() + 10 * phase.symbol) * BIT_PS;
    double after = scan_load_at[side] < 0 ? -1 : floor_mod(arrival - scan_load_at[side], SCAN_PS) / 1e6;
    tally.check(after >= phase.low_us && after <= phase.high_us,
                format("the error on lane %d reaches it %.1f us after a scan start, inside %lld to %lld us", phase.lane,
                       after, (long long)phase.low_us, (long long)phase.high_us));
  }
}

void Bench::check_latencies() {
  // Every lane of a sector with its own cables must have calibrated inside the range of the case
  for (const auto &[sector, cable] : settings.sector_delay_ps) {
    for (int lane = 2 * sector; lane < 2 * sector + 2; lane++) {
      bool ok = false;
      uint32_t value = read(uint16_t(0x0040 + lane), &ok);
      int latency = int16_t(value & 0xFFFF);
      bool valid = ok && (value >> 31);
      tally.check(valid && latency >= settings.latency_low && latency <= settings.latency_high,
                  format("LANE_LATENCY %d reads 0x%08x, %s %d bits, inside %d to %d, behind cables of %.3f ns", lane,
                         value, valid ? "valid" : "not valid", latency, settings.latency_low, settings.latency_high,
                         cable / 1e3));
    }
  }
}

void Bench::load_expected() {
  if (settings.case_folder.empty()) return;
  std::set<int> phases;
  for (FrontEnd &front_end : front_ends) phases.insert(front_end.last_phase());
  std::vector<std::string> errors;
  bool first = true;
  bool same = true;
  for (int phase : phases) {
    CaseData data;
    data.load(format("%s/p%d", settings.case_folder.c_str(), phase), errors);
    if (first) {
      expected.pairs = data.pairs;
      expected.counts = data.counts;
      expected.seed_drops = data.seed_drops;
      expected.pair_count = data.pair_count;
      expected.last_slice = data.last_slice;
      first = false;
    } else if (data.pairs != expected.pairs || data.seed_drops != expected.seed_drops) {
      same = false;
    }
  }
  tally.check(errors.empty(), "expected results parse" + first_lines(errors));
  if (phases.size() > 1)
    tally.check(same, format("expected pairs and seed drops agree between the %zu symbol phases in use",
                             phases.size()));
  expected_loaded = errors.empty();
  log_at(now_, "expecting %lld pairs in %zu slices", (long long)expected.pair_count, expected.pairs.size());
}

ps_t Bench::case_end() const {
  int64_t last_bin = std::max(settings.end_bin, (expected.last_slice + 2 + CLOSE_SLICES + WAIT_SLICES) * 20);
  return bin_time(last_bin) + ps_t(settings.drain_us * 1e6);
}

void Bench::schedule_case_events() {
  // Only the erroring sector leaves the joined set
  for (const CaseEvent &event : expected.events) {
    if (event.kind != "lane_error") continue;
    int lane_index = int(event.arguments[0] & 31), sector = lane_index / 2;
    const Lane &lane = lanes[lane_index];
    ps_t arrival = zero() + lane.front_end->command_delay + lane.return_delay +
                   (lane.front_end->last_phase() + 10 * event.arguments[1]) * BIT_PS;
    at(arrival + 5000000, [this, sector, lane_index] {
      bool ok = false;
      uint32_t joined = read(0x0014, &ok);
      tally.check(ok && joined == (0xFFFFu & ~(1u << sector)),
                  format("sector %d alone masked after the error on lane %d (SECTOR_JOINED 0x%04x)", sector,
                         lane_index, joined));
    });
  }

  for (const CaseEvent &event : expected.events) {
    if (event.kind != "expect_joined") continue;
    int sector = int(event.arguments[0]);
    int64_t mark = event.arguments[1];
    at(bin_time(mark * MARK_BINS) + 10000000, [this, sector, mark] {
      bool ok = false;
      uint32_t joined = read(0x0014, &ok);
      tally.check(ok && ((joined >> sector) & 1),
                  format("sector %d joined after mark %lld (SECTOR_JOINED 0x%04x)", sector, (long long)mark,
                         joined));
    });
  }
}

void Bench::compare_run(const ListStream::Run &run, bool subset, const std::string &label) {
  log_at(now_, "%s: comparing %lld received pairs with %lld expected%s", label.c_str(),
         (long long)run.pair_words, (long long)expected.pair_count, subset ? " (received must be a subset)" : "");
  if (expected.pair_count == 0 && run.pair_words == 0) {
    tally.check(settings.expect_no_pairs, label + ": no pairs expected and none received" +
                                              (settings.expect_no_pairs ? "" : ", so nothing was compared"));
    return;
  }
  Comparison result = compare_pairs(expected.pairs, run.pairs, subset);
  tally.check(result.slices_failed == 0,
              format("%s: %lld slices agree, %lld differ (%lld pairs matched, %lld missing, %lld extra)",
                     label.c_str(), (long long)result.slices_passed, (long long)result.slices_failed,
                     (long long)result.matched, (long long)result.missing, (long long)result.extra));
  if (seed_watch) attribute_pairs(result, label);
}

void Bench::read_counters() {
  // Counters named by the case
  std::map<std::string, std::vector<std::string>> mismatches;
  std::vector<std::string> order;
  for (const ExpectedCount &count : expected.counts) {
    const CounterName *counter = find_counter(count.name);
    if (!counter || (count.index >= 16) || (!counter->per_sector && count.index > 0)) {
      tally.fail("unknown counter " + count.name + " " + std::to_string(count.index));
      continue;
    }
    if (!mismatches.count(count.name)) order.push_back(count.name);
    std::vector<std::string> &list = mismatches[count.name];

    uint64_t value = 0;
    bool ok = true;
    if (counter->per_sector && count.index < 0) {
      for (int sector = 0; sector < 16 && ok; sector++) value += read(counter->address + sector, &ok);
    } else {
      value = read(counter->address + std::max(count.index, 0), &ok);
    }
    if (!ok || value != count.value)
      list.push_back(format("%s[%d] is %s, expected %llu", count.name.c_str(), count.index,
                            ok ? std::to_string(value).c_str() : "unreadable", (unsigned long long)count.value));
  }
  for (const std::string &name : order)
    tally.check(mismatches[name].empty(), "counter " + name + " as expected" + first_lines(mismatches[name]));

  // Timing must never enter the result
  bool ok = true;
  uint64_t late = 0;
  for (int sector = 0; sector < 16 && ok; sector++) late += read(0x70 + sector, &ok);
  tally.check(ok && late == 0, format("LATE_SINGLES is 0 in every sector (total %llu)", (unsigned long long)late));
  uint32_t seed_drops = read(0xA3, &ok);
  int64_t model_drops = expected_seed_drops();
  tally.check(ok && model_drops >= 0 && int64_t(seed_drops) == model_drops,
              format("SEED_DROPS is the model's %s (%u)",
                     model_drops < 0 ? "figure, which the case does not give" : std::to_string(model_drops).c_str(),
                     seed_drops));
  report_seed_drops(ok, seed_drops);
  uint32_t fifo_drops = read(0xA2, &ok);
  int64_t lost = int64_t(taps.engine.size()) - int64_t(taps.buffer_in.size());
  if (lossy())
    tally.check(ok && (fifo_drops > 0 || !settings.drops_expected) && int64_t(fifo_drops) == lost,
                format("PAIR_FIFO_DROPS is %u, the words offered to the pair FIFO that never left it are %lld (%lld "
                       "refused, %lld taken and lost)",
                       fifo_drops, (long long)lost, (long long)taps.drops, (long long)(lost - taps.drops)));
  else
    tally.check(ok && fifo_drops == 0, format("PAIR_FIFO_DROPS is 0 (%u)", fifo_drops));

  // The list-mode buffer corrects only upsets, and never sends a bad word
  uint32_t list_ecc = read(0x0108, &ok);
  if (settings.upsets)
    tally.check(ok && (list_ecc >> 16) == 0, format("LIST_ECC counts no uncorrectable word (%u corrected, %u "
                                                    "uncorrectable)", list_ecc & 0xFFFF, list_ecc >> 16));
  else
    tally.check(ok && list_ecc == 0, format("LIST_ECC is 0 (%u corrected, %u uncorrectable)", list_ecc & 0xFFFF,
                                            list_ecc >> 16));
}

void Bench::feed_checks_until(ps_t end) {
  if (settings.hammer_sector < 0) {
    run_until(end);
    return;
  }

  // Write correction words of an idle sector while traffic runs, then read them back
  int sector = settings.hammer_sector;
  std::map<int, uint32_t> written;
  int crystal = 0;
  while (now_ < std::min(end, bin_time(settings.traffic_end_bin))) {
    if (now_ < bin_time(settings.traffic_start_bin)) {
      run_until(bin_time(settings.traffic_start_bin));
      continue;
    }
    uint32_t word = uint32_t(rng.next() & 0x1FFFFFFF);
    uint32_t address = uint32_t(sector << 9 | crystal);
    if (write(0x0030, address) && write(0x0031, word)) written[crystal] = word;
    crystal = (crystal + 37) & 511;
    run_for(1);
  }
  run_until(end);
  std::vector<std::string> wrong;
  for (auto &entry : written) {
    write(0x0030, uint32_t(sector << 9 | entry.first));
    bool ok = false;
    uint32_t value = read(0x0031, &ok);
    if (!ok || value != entry.second)
      wrong.push_back(format("sector %d crystal %d reads 0x%08x, written 0x%08x", sector, entry.first, value,
                             entry.second));
  }
  tally.check(!written.empty() && wrong.empty(),
              format("%zu correction words written during traffic read back unchanged", written.size()) +
                  first_lines(wrong));
}

void Bench::final_checks() {
  if (seed_phase_watched())
    tally.check(seeds_misplaced == 0,
                format("seeds left the stores only in cycles 4 and 8 of the slice (%lld seen, %lld in other cycles)",
                       (long long)seeds_seen, (long long)seeds_misplaced) +
                    first_lines(misplaced_seeds));
  else
    log_at(now_, "seed cycles not watched, the core has no engine internals");
  tally.check(phy.errors.empty(), format("Ethernet frames well formed (%d received)", phy.frames_received) +
                                      first_lines(phy.errors));
  tally.check(decoder.errors.empty(),
              format("command frames well formed (%zu decoded)", decoder.commands.size()) +
                  first_lines(decoder.errors));
  tally.check(lanes_files.errors.empty(), "lane files read" + first_lines(lanes_files.errors));

  // Injected symbols must stand in for idles, and every one must have been sent
  std::vector<std::string> injected;
  size_t injections = 0;
  for (const Lane &lane : lanes) {
    injected.insert(injected.end(), lane.injection_errors.begin(), lane.injection_errors.end());
    for (const Lane::Injection &injection : lane.injections) {
      injections++;
      if (injection.sent < injection.symbols.size())
        injected.push_back(format("lane %d: %zu of %zu symbols injected at bin %lld sent", lane.index, injection.sent,
                                  injection.symbols.size(), (long long)injection.bin));
    }
  }
  if (injections)
    tally.check(injected.empty(), format("%zu symbol injections sent in place of idles", injections) +
                                      first_lines(injected));
  // With drops the received stream misses marks and status words, and the engine's own stream is checked instead
  if (lossy()) {
    log_at(now_, "received stream: %zu gaps left by the drops or the sys reset", stream.errors.size());
    tally.check(engine_stream.errors.empty(),
                format("stream offered by the engine in order, every word clean (%lld words)",
                       (long long)engine_stream.words) +
                    first_lines(engine_stream.errors));
  } else {
    tally.check(stream.errors.empty(),
                format("list-mode stream in order, every word clean (%lld words, %zu datagrams)",
                       (long long)stream.words, phy.datagrams.size()) +
                    first_lines(stream.errors));
  }

  std::vector<std::string> refusals = sdram.device.messages();
  tally.check(sdram.device.violations() == 0,
              format("SDRAM model refused no command (%lld refusals)", (long long)sdram.device.violations()) +
                  first_lines(refusals, 8));
  if (!phy.pauses.empty()) check_pauses();
}

void Bench::schedule_bench_steps() {
  for (const std::string &line : settings.bench_events) {
    std::istringstream fields(line);
    std::string kind;
    long long bin = 0, value = 0;
    fields >> kind >> bin >> value;
    if (kind == "pause" || kind == "pause_behind_read") {
      int quanta = int(value);
      bool behind = kind == "pause_behind_read";
      at(bin_time(bin), [this, quanta, behind] {
        // A read request right ahead of the PAUSE makes the board answer while the PAUSE is received
        if (behind) phy.send_udp(phy.host_port, 5000, register_request(next_sequence(), boot(), 1, 0x0000, 0));
        log_at(now_, "PHY sends PAUSE of %d quanta (%.3f us)%s", quanta, quanta * 0.512,
               behind ? " right behind a register read" : "");
        phy.send_pause(quanta);
      });
    } else if (kind == "buffer_read" || kind == "buffer_hold") {
      bool held = kind == "buffer_hold";
      std::string label = format("bin %lld", bin);
      at(bin_time(bin), [this, label, held] { read_buffer(label, held); });
    } else if (kind == "buffer_peak") {
      std::string label = format("bin %lld", bin);
      at(bin_time(bin), [this, label] { write_peak(label); });
    } else if (kind == "sys_reset") {
      at(bin_time(bin), [this] { reset_sys_in_case(); });
    } else if (kind == "ref_right_stop") {
      ps_t stop = ps_t(value) * 1000;
      at(bin_time(bin), [this, stop] { reset_sys_in_case(stop); });
    } else if (kind == "clock_phase") {
      std::istringstream words(line);
      std::string clock_name;
      long long phase = 0;
      words >> kind >> bin >> clock_name >> phase;
      at(bin_time(bin), [this, clock_name, phase] { set_clock_phase(clock_name, phase); });
    } else {
      const std::vector<std::string> &requests = request_event_kinds();
      if (std::find(requests.begin(), requests.end(), kind) == requests.end()) continue;
      for (auto &action : request_event(line)) at(bin_time(action.first), std::move(action.second));
    }
  }
}

// The framer holds up to two datagrams between the burst buffer and the PHY, one of them on the line. It frees
// the buffer of a sent frame while the frame's last FCS byte is still in the transmitter's output register, so it
// can take one more word before the bench has received that frame.
constexpr int64_t FRAMER_WORDS = 2 * 182 + 1;

void Bench::read_buffer(const std::string &label, bool held) {
  int64_t in_before = int64_t(taps.buffer_in.size()), received_before = int64_t(received_words.size());
  bool ok[4] = {};
  uint32_t level = read(0x0110, &ok[0]);
  int64_t in_after = int64_t(taps.buffer_in.size()), received_after = int64_t(received_words.size());
  uint32_t peak = read(0x0111, &ok[1]);
  uint32_t status = read(0x0112, &ok[2]);
  int64_t words_before = (sdram.device.stats().write_beats - beats_at_reset) / 2;
  uint32_t parked = read(0x0113, &ok[3]);
  int64_t words_after = (sdram.device.stats().write_beats - beats_at_reset) / 2;
  bool readable = ok[0] && ok[1] && ok[2] && ok[3];
  log_at(now_, "%s: BUFFER_LEVEL %u, BUFFER_PEAK %u, BUFFER_STATUS %u, BUFFER_PARKED %u; %lld words in, %lld out, "
         "%lld in the SDRAM ring",
         label.c_str(), level, peak, status, parked, (long long)in_after, (long long)received_after,
         (long long)ring.held);
  level_reads++;
  level_peak_read = std::max<int64_t>(level_peak_read, level);

  // A sys_clk reset loses the words in the buffer and the framer, so the bounds hold only before one
  int64_t upper = in_after - received_before, lower = in_before - received_after - FRAMER_WORDS;
  if (sys_reset_times.empty())
    tally.check(readable && level <= upper && level >= lower,
                format("%s: BUFFER_LEVEL %u lies within the words taken in and not yet sent (%lld to %lld)",
                       label.c_str(), level, (long long)std::max<int64_t>(0, lower), (long long)upper));
  tally.check(readable && peak >= level, format("%s: BUFFER_PEAK %u is at least BUFFER_LEVEL", label.c_str(), peak));

  // BUFFER_PARKED advances by a block of 16 words as each write slot starts, ahead of the words at the pins
  tally.check(readable && parked % 16 == 0 && int64_t(parked) >= words_before && int64_t(parked) <= words_after + 16,
              format("%s: BUFFER_PARKED %u is a whole number of 16-word blocks, from the %lld words written at the "
                     "pins up to one block more (%lld)",
                     label.c_str(), parked, (long long)words_before, (long long)words_after + 16));
  tally.check(readable && (status & 1) && sdram.device.ready(),
              format("%s: BUFFER_STATUS bit 0 (SDRAM ready) is set and the model is initialised", label.c_str()));
  if (held) {
    tally.check(readable && (status & 2) && int64_t(level) == settings.buffer_capacity,
                format("%s: input held at capacity (BUFFER_STATUS %u, BUFFER_LEVEL %u, capacity %lld)",
                       label.c_str(), status, level, (long long)settings.buffer_capacity));
  } else {
    tally.check(readable && !(status & 2), format("%s: BUFFER_STATUS bit 1 (full) clear", label.c_str()));
  }
}

void Bench::write_peak(const std::string &label) {
  // With no word moving, a write sets the peak to the level and the level stays
  int64_t in_before = int64_t(taps.buffer_in.size()), received_before = int64_t(received_words.size());
  bool written = write(0x0111, 0xFFFFFFFF);
  bool ok[2] = {};
  uint32_t peak = read(0x0111, &ok[0]);
  uint32_t level = read(0x0110, &ok[1]);
  bool still = int64_t(taps.buffer_in.size()) == in_before && int64_t(received_words.size()) == received_before;
  log_at(now_, "%s: BUFFER_PEAK written, reads %u with BUFFER_LEVEL %u%s", label.c_str(), peak, level,
         still ? "" : " (words moved meanwhile)");
  tally.check(written && ok[0] && ok[1] && still && peak == level && level > 0,
              format("%s: a BUFFER_PEAK write sets the peak to the level (%u and %u, no word moved: %s)",
                     label.c_str(), peak, level, still ? "yes" : "no"));
}

void Bench::reset_sys_in_case(ps_t reference_stop) {
  // Drop the sys_clk lock for 3 us, or stop ref_clk_right, then give list mode its destination again
  // An aimed reset waits for an engine cycle in which the pair FIFO takes a word, so that the word is still in
  // the FIFO when the reset comes.
  if (aim_resets) {
    size_t offered = taps.engine.size();
    int64_t bin = (now_ - zero()) / 5000;
    bool taken = wait_for([&] { return taps.engine.size() > offered && !taps.dropped.back(); }, 20);
    tally.check(taken, format("the pair FIFO took a word within 20 us of bin %lld, where the sys reset is aimed",
                              (long long)bin));
  }
  log_at(now_, "sys reset with %lld words in the burst buffer's care", (long long)backlog());
  SysReset reset = {now_, now_, now_ + 3000000, reference_stop > 0};
  if (reference_stop > 0) {
    // Stop the clocks of both PLLs on the right reference, which lose lock at once and lock again 1 us after
    // the reference returns
    reset.clock_back = now_ + reference_stop;
    reset.locked = reset.clock_back + 1000000;
    log_at(now_, "ref_clk_right stops for %.3f us: word_clk_right, sys_clk and out_clk stop, locked_right and "
           "locked_sys drop", reference_stop / 1e6);
    for (const char *name : {"word_clk_right", "sys_clk", "out_clk"}) stop_clock(name, true);
    set_lock("right", false);
    at(reset.clock_back, [this] {
      log_at(now_, "ref_clk_right runs again");
      for (const char *name : {"word_clk_right", "sys_clk", "out_clk"}) stop_clock(name, false);
    });
    at(reset.clock_back + 64000, [this] { reset_sdram_model(); });
    at(reset.locked, [this] { set_lock("right", true); });
  }
  set_lock("sys", false);
  phy.cut_from = now_;
  phy.cut_until = reset.clock_back + 1000000;
  case_resets.push_back(reset);
  allow_frame_restart = true;
  stream.resync();
  at(reset.locked, [this] { set_lock("sys", true); });
  at(reset.locked + 17000000, [this] {
    bool ok[4] = {};
    uint32_t level = read(0x0110, &ok[0]);
    uint32_t peak = read(0x0111, &ok[1]);
    uint32_t status = read(0x0112, &ok[2]);
    uint32_t parked = read(0x0113, &ok[3]);
    log_at(now_, "after the sys reset: BUFFER_LEVEL %u, BUFFER_PEAK %u, BUFFER_STATUS %u, BUFFER_PARKED %u", level,
           peak, status, parked);
    tally.check(ok[0] && ok[1] && ok[2] && ok[3] && level == 0 && peak == 0 && status == 0 && parked == 0 &&
                    !sdram.device.ready(),
                format("buffer emptied by the sys reset without counting, SDRAM not ready (BUFFER_LEVEL %u, "
                       "BUFFER_PEAK %u, BUFFER_STATUS %u, BUFFER_PARKED %u)",
                       level, peak, status, parked));
    bool written = write(0x0103, 0x0200) && write(0x0104, 0x00000002) && write(0x0105, phy.host_ip) &&
                   write(0x0106, phy.list_port) && write(0x0107, 1);
    tally.check(written, "list-mode destination and LIST_ENABLE written again after the sys reset");
  });
}

// Compare words by their corrected codeword, because the upset runs flip single bits in the FIFO memory
static uint64_t corrected(uint64_t word) {
  uint64_t data;
  if (codes::secded_decode(word, 56, 8, data) != codes::Ecc::corrected) return word;
  return codes::secded_encode(data, 56, 8);
}

void Bench::check_word_order() {
  // The pair FIFO passes the words it accepted, in order
  std::vector<uint64_t> accepted;
  for (size_t i = 0; i < taps.engine.size(); i++)
    if (!taps.dropped[i]) accepted.push_back(taps.engine[i]);
  auto first_difference = [](const std::vector<uint64_t> &a, const std::vector<uint64_t> &b) {
    size_t i = 0;
    while (i < a.size() && i < b.size() && corrected(a[i]) == corrected(b[i])) i++;
    return i;
  };
  if (!sys_reset_times.empty()) {
    // Before the reset every word left in order, from the first
    size_t before = first_difference(taps.buffer_in, received_words);
    tally.check(int64_t(before) >= received_at_reset,
                format("before the sys reset list mode sent the first %lld words that entered the burst buffer, in "
                       "order (first difference at %zu)",
                       (long long)received_at_reset, before));

    // After it a run of the words that entered since, in order, up to the last
    std::vector<uint64_t> since(taps.buffer_in.begin() + in_at_reset, taps.buffer_in.end());
    std::vector<uint64_t> sent(received_words.begin() + received_at_reset, received_words.end());
    size_t start = sent.empty() ? since.size() : size_t(std::find_if(since.begin(), since.end(), [&](uint64_t word) {
                                                     return corrected(word) == corrected(sent[0]);
                                                   }) - since.begin());
    std::vector<uint64_t> run(since.begin() + std::min(start, since.size()), since.end());
    size_t match = first_difference(run, sent);
    std::string where;
    if (match < sent.size()) {
      where = format(", first difference at sent word %zu", match);
      for (size_t i = match; i < match + 3 && i < sent.size(); i++)
        where += format("\n    sent %s, expected %s", describe_word(sent[i]).c_str(),
                        i < run.size() ? describe_word(run[i]).c_str() : "none");
    }
    tally.check(!sent.empty() && match == sent.size() && run.size() == sent.size(),
                format("after the sys reset list mode sent %zu words in order, from word %zu of the %zu that entered "
                       "the burst buffer since, %zu left unsent%s",
                       sent.size(), start, since.size(), run.size() - std::min(run.size(), sent.size()),
                       where.c_str()));
    return;
  }
  size_t fifo_match = first_difference(accepted, taps.buffer_in);
  tally.check(fifo_match == accepted.size() && fifo_match == taps.buffer_in.size(),
              format("pair FIFO passes the %zu words it accepted in order (%zu offered, %lld dropped; %zu leave, "
                     "first difference at %zu)",
                     accepted.size(), taps.engine.size(), (long long)taps.drops, taps.buffer_in.size(), fifo_match));

  // Every word leaves the burst buffer once, in the order it came
  size_t match = first_difference(taps.buffer_in, received_words);
  std::string detail;
  if (match < taps.buffer_in.size() || match < received_words.size()) {
    detail = format(", first difference at word %zu", match);
    for (size_t i = match; i < match + 3; i++)
      detail += format("\n    word %zu: in %s, out %s", i,
                       i < taps.buffer_in.size() ? describe_word(taps.buffer_in[i]).c_str() : "none",
                       i < received_words.size() ? describe_word(received_words[i]).c_str() : "none");
  }
  tally.check(match == taps.buffer_in.size() && match == received_words.size(),
              format("list mode sends the %zu words that entered the burst buffer in order (%zu sent)%s",
                     taps.buffer_in.size(), received_words.size(), detail.c_str()));
}

// Engine cycles that a sys reset may take to close the pair FIFO's engine side after the lock loss, because the
// reset crosses into engine_clk through a synchronizer
constexpr int64_t CLOSING_CYCLES = 10;

void Bench::check_pair_fifo_resets() {
  // Follow each word the pair FIFO took to the burst buffer or to its loss, in order
  std::vector<uint8_t> passed(taps.engine.size(), 0);
  size_t next = 0;
  for (size_t i = 0; i < taps.engine.size() && next < taps.buffer_in.size(); i++)
    if (!taps.dropped[i] && corrected(taps.engine[i]) == corrected(taps.buffer_in[next])) {
      passed[i] = 1;
      next++;
    }
  tally.check(next == taps.buffer_in.size(),
              format("every word that entered the burst buffer was taken by the pair FIFO before, in order (%zu of "
                     "%zu)",
                     next, taps.buffer_in.size()));

  const ps_t closing = ps_t(CLOSING_CYCLES * 100000.0 / 9.0 + 0.5);
  for (size_t k = 0; k < case_resets.size(); k++) {
    const SysReset &reset = case_resets[k];
    int64_t offered = 0, pairs = 0, refused = 0, taken = 0, left = 0, taken_closed = 0, pairs_stopped = 0;
    std::vector<std::string> closed;
    for (size_t i = 0; i < taps.engine.size(); i++) {
      ps_t at = taps.engine_at[i];
      if (at < reset.lock_lost || at >= reset.locked) continue;
      uint64_t data;
      codes::secded_decode(taps.engine[i], 56, 8, data);
      bool pair = !((data >> 55) & 1);
      offered++;
      pairs += pair;
      pairs_stopped += pair && at < reset.clock_back;
      refused += taps.dropped[i];
      taken += !taps.dropped[i];
      left += passed[i];
      if (!taps.dropped[i] && at >= reset.lock_lost + closing) {
        taken_closed++;
        if (closed.size() < 5)
          closed.push_back(format("%.3f us: %s, %s", at / 1e6, describe_word(taps.engine[i]).c_str(),
                                  passed[i] ? "left the FIFO" : "lost"));
      }
    }
    std::string label = format("sys reset %zu (%s)", k + 1, reset.clock_stopped ? "sys_clk stopped" : "sys_clk running");
    log_at(now_, "%s: from the lock loss at %.3f us to the lock at %.3f us the engine offered %lld words (%lld pairs, "
           "%lld of them while sys_clk was stopped), %lld refused, %lld taken, of which %lld left the FIFO",
           label.c_str(), reset.lock_lost / 1e6, reset.locked / 1e6, (long long)offered, (long long)pairs,
           (long long)pairs_stopped, (long long)refused, (long long)taken, (long long)left);
    if (reset.clock_stopped)
      tally.check(pairs_stopped > 0, format("%s: the engine made %lld pairs while sys_clk was stopped", label.c_str(),
                                            (long long)pairs_stopped));
    else
      tally.check(offered > 0, format("%s: the engine offered %lld words during the reset", label.c_str(),
                                      (long long)offered));
    tally.check(taken_closed == 0,
                format("%s: the pair FIFO took no word from %lld engine cycles after the lock loss until the lock "
                       "returned (%lld taken)",
                       label.c_str(), (long long)CLOSING_CYCLES, (long long)taken_closed) +
                    first_lines(closed));
  }
}

void Bench::check_buffer_end() {
  bool ok[4] = {};
  uint32_t level = read(0x0110, &ok[0]);
  uint32_t peak = read(0x0111, &ok[1]);
  uint32_t status = read(0x0112, &ok[2]);
  uint32_t parked = read(0x0113, &ok[3]);
  bool readable = ok[0] && ok[1] && ok[2] && ok[3];
  const SdramDevice::Stats &stats = sdram.device.stats();
  int64_t beats = stats.write_beats - beats_at_reset;
  uint32_t written = uint32_t(beats / 2);
  log_at(now_, "drained: BUFFER_LEVEL %u, BUFFER_PEAK %u, BUFFER_STATUS %u, BUFFER_PARKED %u", level, peak, status,
         parked);
  log_at(now_, "SDRAM ring: %lld words at most, parked first at %.3f us, ran empty %lld times (%lld with words "
         "staged), %lld refreshes while it held words",
         (long long)ring.peak_words, ring.first_parked / 1e6, (long long)ring.empties, (long long)ring.staged_empties,
         (long long)ring.loaded_refreshes);

  tally.check(readable && level == 0 && status == 1,
              format("buffer empty after the drain, SDRAM ready and input not held (BUFFER_LEVEL %u, BUFFER_STATUS %u)",
                     level, status));
  tally.check(readable && parked == written && beats % 2 == 0,
              format("BUFFER_PARKED %u equals the words written at the SDRAM pins%s (%lld beats)", parked,
                     sys_reset_times.empty() ? "" : " since the sys reset", (long long)beats));
  tally.check(readable && int64_t(parked) >= settings.min_parked,
              format("%u words parked, the case needs at least %lld", parked, (long long)settings.min_parked));
  int64_t lower = std::max<int64_t>(level_peak_read, ring.backlog_peak - FRAMER_WORDS);
  if (sys_reset_times.empty())
    tally.check(readable && int64_t(peak) >= lower && int64_t(peak) <= ring.backlog_peak,
                format("BUFFER_PEAK %u lies between %lld and the largest backlog of %lld words", peak,
                       (long long)lower, (long long)ring.backlog_peak));
  else
    tally.check(readable && sdram.device.stats().initialisations == 2 && int64_t(peak) >= level_peak_read,
                format("SDRAM initialised again after the sys reset (%lld initialisations), BUFFER_PEAK %u",
                       (long long)sdram.device.stats().initialisations, peak));
  if (settings.min_staged_empties)
    tally.check(ring.staged_empties >= settings.min_staged_empties,
                format("the SDRAM ring ran empty %lld times while write staging held words, at least %lld wanted",
                       (long long)ring.staged_empties, (long long)settings.min_staged_empties));
  if (settings.min_loaded_refreshes)
    tally.check(ring.loaded_refreshes >= settings.min_loaded_refreshes,
                format("%lld AUTO REFRESH commands while the ring held words, at least %lld wanted, longest gap %lld "
                       "cycles",
                       (long long)ring.loaded_refreshes, (long long)settings.min_loaded_refreshes,
                       (long long)stats.max_refresh_gap));
}

void Bench::check_pauses() {
  // A MAC at 1000 Mb/s starts no new frame later than two quanta after a PAUSE is received
  const ps_t response = 1024000;
  std::vector<std::string> wrong;
  int64_t held = 0;
  for (size_t k = 0; k < phy.pauses.size(); k++) {
    const PauseReceived &pause = phy.pauses[k];
    ps_t begin = pause.at + response, end = pause.at + ps_t(pause.quanta) * 512000;
    if (k + 1 < phy.pauses.size()) end = std::min(end, phy.pauses[k + 1].at);
    for (ps_t reset : sys_reset_times)
      if (reset > pause.at) end = std::min(end, reset);
    for (const ListDatagram &datagram : phy.datagrams)
      if (datagram.started >= begin && datagram.started < end)
        wrong.push_back(format("datagram %u started at %.3f us, inside the PAUSE of %d quanta received at %.3f us",
                               datagram.frame, datagram.started / 1e6, pause.quanta, pause.at / 1e6));
    if (end > begin) held++;

    // A PAUSE of zero ends the pause at once, so waiting words leave within a datagram time
    if (pause.quanta == 0) {
      bool resumed = false;
      for (const ListDatagram &datagram : phy.datagrams)
        resumed |= datagram.started >= pause.at && datagram.started < pause.at + 15000000;
      tally.check(resumed, format("a datagram started within 15 us of the PAUSE of zero quanta received at %.3f us",
                                  pause.at / 1e6));
    }
  }
  tally.check(wrong.empty(), format("no list-mode datagram started inside %lld PAUSE windows", (long long)held) +
                                 first_lines(wrong));
}

int Bench::finish() {
  int64_t played = 0;
  for (Lane &lane : lanes) played += lane.played_symbols;
  log_at(now_, "%lld lane symbols played from the case, %lld datagrams, %lld register answers",
         (long long)played, (long long)phy.datagrams.size(), (long long)phy.answers.size());
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
  printf("SDRAM model: %s\n", sdram.device.summary().c_str());
  printf("wall time %.1f s for %.1f us simulated\n", seconds, now_ / 1e6);
  printf("%d passed, %d failed\n", tally.passed, tally.failed);
  fflush(stdout);
  return tally.failed || !tally.passed ? 1 : 0;
}

void Bench::dump_lanes() {
  // Show what each lane learned, to tell training from mark faults
  for (int lane = 0; lane < 32; lane++) {
    Reply latency_reply = access(1, uint16_t(0x0040 + lane), 0, false);
    Reply errors_reply = access(1, uint16_t(0x00B0 + lane), 0, false);
    bool ok_latency = latency_reply.status == OK, ok_errors = errors_reply.status == OK;
    uint32_t latency = latency_reply.data, errors = errors_reply.data;
    printf("  lane %2d: tap %3d, latency %s, errors %s\n", lane, cells[lane].tap,
           ok_latency ? format("%u%s", latency & 0xFFFF, latency >> 31 ? "" : " (invalid)").c_str() : "unreadable",
           ok_errors ? std::to_string(errors).c_str() : "unreadable");
  }
}

void Bench::watch_joined(double interval_us) {
  // Log every change of SECTOR_JOINED
  at(now_ + ps_t(interval_us * 1e6), [this, interval_us] {
    bool ok = false;
    uint32_t joined = read(0x0014, &ok);
    if (ok && joined != last_joined_) {
      log_at(now_, "SECTOR_JOINED 0x%04x", joined);
      last_joined_ = joined;
    }
    watch_joined(interval_us);
  });
}

int64_t Bench::engine_cycles() const { return clocks_[ENGINE].cycles; }

int64_t Bench::expected_seed_drops() const {
  for (const ExpectedCount &count : expected.counts)
    if (count.name == "SEED_DROPS") return int64_t(count.value);
  return -1;
}

void Bench::report_seed_drops(bool ok, uint32_t counted) {
  int64_t model = expected_seed_drops();
  log_at(now_, "SEED_DROPS reads %s, the model gives %s", ok ? std::to_string(counted).c_str() : "nothing",
         model < 0 ? "no figure" : std::to_string(model).c_str());
  if (!seed_watch) return;

  // Every drop the watch saw must be in the count, once for each lane that lost the seed
  const SeedWatch &watch = *seed_watch;
  log_at(now_, "seed watch: %lld drops by search lanes and %lld by full queues, %zu of them listed above",
         (long long)watch.lane_drops, (long long)watch.queue_drops, std::min(watch.drops.size(), SeedWatch::LOGGED));
  tally.check(ok && watch.counted() == int64_t(counted),
              format("the seed watch accounts for SEED_DROPS (%lld counted from %zu drops, the register reads %u)",
                     (long long)watch.counted(), watch.drops.size(), counted));

  // Compare the drops themselves with the model's, a full-queue drop never being expected
  std::multiset<ExpectedSeedDrop> seen, model_list(expected.seed_drops.begin(), expected.seed_drops.end());
  std::vector<std::string> differences;
  for (const SeedWatch::Drop &drop : watch.drops) {
    if (drop.lane < 0) {
      differences.push_back("full queue: " + watch.describe(drop));
      continue;
    }
    seen.insert({drop.sector, drop.partner, drop.slice, drop.crystal, drop.doi});
  }
  for (const ExpectedSeedDrop &drop : seen)
    if (model_list.count(drop) < seen.count(drop))
      differences.push_back(format("RTL only: lane (%d, %d), seed of slice %lld, crystal %d, doi %d", drop.sector,
                                   drop.partner, (long long)drop.slice, drop.crystal, drop.doi));
  for (const ExpectedSeedDrop &drop : model_list)
    if (seen.count(drop) < model_list.count(drop))
      differences.push_back(format("model only: lane (%d, %d), seed of slice %lld, crystal %d, doi %d", drop.sector,
                                   drop.partner, (long long)drop.slice, drop.crystal, drop.doi));
  differences.erase(std::unique(differences.begin(), differences.end()), differences.end());
  tally.check(differences.empty(), format("the seed watch saw the model's seed drops (%zu seen, %zu in the model)",
                                          watch.drops.size(), expected.seed_drops.size()) +
                                       first_lines(differences, 20));
}

void Bench::attribute_pairs(const Comparison &result, const std::string &label) {
  // Index the drops by sector and full slice
  const SeedWatch &watch = *seed_watch;
  std::multimap<std::pair<int, int64_t>, size_t> by_seed;
  for (size_t i = 0; i < watch.drops.size(); i++)
    by_seed.insert({{watch.drops[i].sector, watch.drops[i].slice}, i});

  // A dropped seed makes none of its pairs, so only a missing pair can be its loss
  std::map<size_t, int64_t> cost;
  std::vector<std::string> unexplained;
  int64_t differing = 0, explained = 0;
  for (const DifferingPair &pair : result.differing) {
    differing += pair.count;
    uint64_t data;
    codes::secded_decode(pair.word, 56, 8, data);
    int sector = int(data >> 51 & 15), partner = int(data >> 47 & 15);
    int crystal = int(data >> 38 & 511), doi = int(data >> 26 & 7);
    int64_t found = -1;
    auto range = by_seed.equal_range({sector, pair.slice});
    for (auto it = range.first; it != range.second && pair.missing; ++it) {
      const SeedWatch::Drop &drop = watch.drops[it->second];
      if (drop.crystal == crystal && drop.doi == doi && (drop.lane < 0 || drop.partner == partner))
        found = int64_t(it->second);
    }
    std::string text = format("%s x%d slice %lld %s", pair.missing ? "missing" : "extra", pair.count,
                              (long long)pair.slice, describe_word(pair.word).c_str());
    if (found < 0) {
      unexplained.push_back(text);
      continue;
    }
    explained += pair.count;
    cost[size_t(found)] += pair.count;
    if (explained <= 40) printf("  %s, lost by seed drop %lld\n", text.c_str(), (long long)found + 1);
  }
  for (const auto &[index, pairs] : cost)
    log_at(now_, "%s: seed drop %zu cost %lld pairs: %s", label.c_str(), index + 1, (long long)pairs,
           watch.describe(watch.drops[index]).c_str());
  log_at(now_, "%s: %zu of %zu seed drops cost pairs", label.c_str(), cost.size(), watch.drops.size());
  if (differing > 0)
    tally.check(unexplained.empty(), format("%s: %lld of %lld differing pairs lost by a seed drop that the watch saw",
                                            label.c_str(), (long long)explained, (long long)differing) +
                                         first_lines(unexplained));
}

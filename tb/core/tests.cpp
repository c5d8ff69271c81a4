// Test sequences
#include <algorithm>
#include <fstream>
#include <sstream>

#include "bench.h"
#include "probes.h"
#include "rates.h"

namespace {

// Count the time marks that must have arrived by slice_now
int64_t marks_due(int64_t slice_now) { return slice_now < 30 ? 0 : (slice_now - 30) / 1024 + 1; }

void check_marks(Bench &bench, const ListStream::Run &run, bool drops_allowed) {
  bool ok = false;
  uint32_t slice_now = bench.read(0x0015, &ok);
  int64_t low = marks_due(int64_t(slice_now) - 250), high = marks_due(slice_now);
  int64_t got = int64_t(run.marks.size());
  bench.tally.check(ok && got >= low && got <= high,
                    format("%lld time marks received, %lld to %lld due by slice %u", (long long)got,
                           (long long)low, (long long)high, slice_now));

  // Status words after each mark. The seed drop count may only rise, up to the model's figure for the case.
  uint32_t seed_drops_allowed = uint32_t(std::max<int64_t>(0, bench.expected_seed_drops()));
  uint32_t seed_drops_before = 0;
  std::vector<std::string> wrong;
  for (size_t i = 0; i < run.status.size(); i++) {
    const std::vector<uint32_t> &status = run.status[i];
    if (status.size() != 6) {
      wrong.push_back(format("mark %lld has %zu status words", (long long)run.marks[i], status.size()));
      continue;
    }
    if ((status[0] && !drops_allowed) || status[1] || status[3] < seed_drops_before ||
        status[3] > seed_drops_allowed)
      wrong.push_back(format("mark %lld: pair FIFO drops %u, late singles %u, seed drops %u",
                             (long long)run.marks[i], status[0], status[1], status[3]));
    seed_drops_before = status[3];
  }
  std::string text;
  for (size_t i = 0; i < wrong.size() && i < 5; i++) text += "\n    " + wrong[i];
  bench.tally.check(wrong.empty(), format("status words follow every time mark with no late singles, %s and at most "
                                          "%u seed drops", drops_allowed ? "pair FIFO drops allowed" : "no pair FIFO drops",
                                          seed_drops_allowed) + text);
}

int test_case(Bench &bench) {
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  if (bench.settings.buffer_checks) {
    bool ok = false;
    bench.tally.check(bench.write(0x0111, 0x12345), "BUFFER_PEAK write answered OK");
    uint32_t peak = bench.read(0x0111, &ok);
    bench.tally.check(ok && peak == 0, format("BUFFER_PEAK reads the idle count 0 after the write (%u)", peak));
  }
  bench.wait_training();
  bench.wait_scan_phase();
  if (!bench.start_run()) {
    bench.final_checks();
    return bench.finish();
  }
  bench.load_expected();
  bench.check_scan_phase();
  check_rates_cleared(bench);
  bench.schedule_case_events();
  if (bench.settings.latency_check)
    bench.at(bench.bin_time(MARK_BINS) + 10000000, [&bench] { bench.check_latencies(); });

  // Count the cycles in which the engine leaves a single waiting in a sector FIFO
  StallWatch stalls;
  std::string problem;
  bool watching_stalls = false;
  if (bench.settings.watch_stalls) {
    watching_stalls = stalls.find(problem);
    if (!watching_stalls) bench.tally.fail("stall watch: " + problem);
  }

  // Log every seed drop, so that a differing pair can be traced to it
  SeedWatch seeds;
  if (bench.settings.watch_seed_drops) {
    seeds.ignore = bench.settings.seed_watch_ignore;
    if (seeds.find(problem)) bench.seed_watch = &seeds;
    else bench.tally.fail("seed watch: " + problem);
  }
  if (watching_stalls || bench.seed_watch) {
    bench.edge_probe = [&bench, &stalls, &seeds, watching_stalls](ClockId clock, ps_t edge) {
      if (clock != ENGINE) return;
      if (watching_stalls) stalls.sample();
      if (bench.seed_watch) seeds.sample(bench.engine_cycles(), edge);
    };
  }
  if (bench.settings.watch_us > 0) bench.watch_joined(bench.settings.watch_us);

  // Report progress every 10 ms of a long case
  ps_t end = bench.case_end();
  for (ps_t tick = bench.now() + 10000000000; tick < end; tick += 10000000000) {
    bench.at(tick, [&bench, &seeds, end] {
      std::string drops = bench.seed_watch ? format(", %zu seed drops seen", seeds.drops.size()) : "";
      log_at(bench.now(), "%.0f of %.0f us played, %lld pair words taken from the engine%s", bench.now() / 1e6,
             end / 1e6, (long long)bench.taps.engine.size(), drops.c_str());
    });
  }
  log_at(bench.now(), "playing the case until %.1f us", end / 1e6);
  bench.feed_checks_until(end);
  bench.edge_probe = nullptr;
  if (bench.settings.watch_stalls && stalls.sectors())
    bench.tally.check(stalls.deepest > 4,
                      format("sector FIFOs held a single back in %lld engine cycles, in %d sectors, and up to %lld "
                             "singles were taken before a FIFO ran empty, more than one frame",
                             (long long)stalls.stalled, stalls.sectors_stalled(), (long long)stalls.deepest));

  // Let every word taken from the engine leave the board before the words are compared. Allow 100 ns for each
  // word still in the burst buffer, because a long case at the peak rate parks more words than 400 us can send.
  int64_t waiting = std::max<int64_t>(0, bench.backlog());
  double drain_us = 400 + 0.1 * double(waiting);
  if (waiting > 0)
    log_at(bench.now(), "%lld words wait in the burst buffer, giving them up to %.0f us", (long long)waiting, drain_us);
  bool drained = bench.wait_for(
      [&] {
        // After a sys_clk reset the lost words are unknown, so wait until the last word that entered the buffer
        // has had 40 us to leave, twice the datagram timeout
        if (!bench.sys_reset_times.empty()) return bench.now() - bench.taps.last_buffer_in > 40000000;
        return int64_t(bench.taps.engine.size()) - bench.taps.drops == int64_t(bench.taps.buffer_in.size()) &&
               bench.backlog() == 0;
      },
      drain_us);
  bench.tally.check(drained, format("list mode drained by %.1f us (%lld words taken in and not sent)", bench.now() / 1e6,
                                    (long long)bench.backlog()));
  bench.check_word_order();
  if (bench.settings.buffer_checks) bench.check_buffer_end();
  if (bench.settings.rate_upsets) upset_rates(bench, bench.settings.rate_upsets);

  bench.read_counters();
  check_rates(bench);
  bool ok = false;
  uint32_t joined = bench.read(0x0014, &ok);
  bench.tally.check(ok && joined == 0xFFFF, format("every sector joined at the end (SECTOR_JOINED 0x%04x)", joined));
  if (joined != 0xFFFF) bench.dump_lanes();

  // With drops the engine's stream is compared with the model, and the list-mode words with it
  const ListStream &source = bench.lossy() ? bench.engine_stream : bench.stream;
  bench.tally.check(source.runs.size() == 1, format("list-mode stream holds one run (%zu)", source.runs.size()));
  if (!source.runs.empty()) {
    bench.compare_run(source.runs.back(), false, "run");
    check_marks(bench, source.runs.back(), bench.lossy());
  } else {
    bench.tally.fail("no time mark or pair received, nothing compared");
  }
  bench.final_checks();
  return bench.finish();
}

// Register script: W ADDRESS DATA STATUS, R ADDRESS DATA, START, STOP
int test_script(Bench &bench) {
  std::ifstream in(bench.settings.script);
  if (!in) {
    bench.tally.fail("cannot read script " + bench.settings.script);
    return bench.finish();
  }
  if (!bench.bring_up()) return bench.finish();
  bench.wait_training();

  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    std::istringstream fields(line);
    std::string kind;
    if (!(fields >> kind) || kind[0] == '#') continue;
    std::string address_text, data_text, status_text;
    if (kind == "W" && fields >> address_text >> data_text >> status_text) {
      uint16_t address = uint16_t(std::stoul(address_text, nullptr, 16));
      uint32_t data = uint32_t(std::stoul(data_text, nullptr, 16));
      Reply reply = bench.access(2, address, data);
      bench.tally.check(status_name(reply.status) == status_text,
                        format("write 0x%08x to 0x%04x answered %s, expected %s", data, address,
                               status_name(reply.status), status_text.c_str()));
    } else if (kind == "R" && fields >> address_text >> data_text) {
      uint16_t address = uint16_t(std::stoul(address_text, nullptr, 16));
      uint32_t data = uint32_t(std::stoul(data_text, nullptr, 16));
      bool ok = false;
      uint32_t value = bench.read(address, &ok);
      bench.tally.check(ok && value == data,
                        format("read of 0x%04x gives 0x%08x, expected 0x%08x", address, value, data));
    } else if (kind == "START") {
      bench.start_run();
    } else if (kind == "STOP") {
      bench.tally.check(bench.write(0x0010, 2), "RUN_CONTROL stop answered OK");
    } else {
      bench.tally.fail(format("%s:%d: cannot parse '%s'", bench.settings.script.c_str(), number, line.c_str()));
    }
  }
  bench.final_checks();
  return bench.finish();
}

int test_replay(Bench &bench) {
  if (!bench.bring_up()) return bench.finish();
  bench.wait_training();
  bool ok = false;
  uint32_t boot = bench.read(0x0001, &ok);
  bench.tally.check(ok && boot == bench.boot(), format("BOOT_NUMBER %u matches the answers' boot number", boot));

  // Repeated run start with one sequence number
  uint16_t sequence = bench.next_sequence();
  int64_t syncs = bench.global_syncs;
  Reply first = bench.send_raw(sequence, bench.boot(), 2, 0x0010, 1);
  bench.run_for(40);
  bench.tally.check(first.status == OK && bench.global_syncs == syncs + 1,
                    format("run start answered %s and sent %lld global syncs", status_name(first.status),
                           (long long)(bench.global_syncs - syncs)));
  Reply again = bench.send_raw(sequence, bench.boot(), 2, 0x0010, 1);
  bench.run_for(40);
  bench.tally.check(again.status == OK && again.answer.payload == first.answer.payload,
                    format("repeated request answered from the cache (%s)", status_name(again.status)));
  bench.tally.check(bench.global_syncs == syncs + 1,
                    format("repeated run start not executed again (%lld global syncs)",
                           (long long)(bench.global_syncs - syncs)));

  // Same sequence number with other content is a new request
  Reply stop = bench.send_raw(sequence, bench.boot(), 2, 0x0010, 2);
  bench.run_for(10);
  uint32_t state = bench.read(0x0011, &ok);
  bench.tally.check(stop.status == OK && ok && state == 0,
                    format("stop with a reused sequence number executed (%s, RUN_STATE %u)",
                           status_name(stop.status), state));

  // Stale boot numbers are refused
  uint32_t window = bench.read(0x0020, &ok);
  for (uint16_t stale : {uint16_t(bench.boot() - 1), uint16_t(bench.boot() + 5)}) {
    uint16_t number = bench.next_sequence();
    Reply refused = bench.send_raw(number, stale, 2, 0x0020, 17);
    bench.tally.check(refused.status == STALE_BOOT && refused.boot == bench.boot(),
                      format("write with boot %u answered %s carrying boot %u", stale, status_name(refused.status),
                             refused.boot));
    uint32_t after = bench.read(0x0020, &ok);
    bench.tally.check(ok && after == window, format("PROMPT_WINDOW unchanged by it (%u)", after));

    // A refused request is not cached, so its retry executes
    Reply retry = bench.send_raw(number, bench.boot(), 2, 0x0020, window);
    bench.tally.check(retry.status == OK, format("retry with the right boot answered %s", status_name(retry.status)));
  }

  // A sys_clk reset changes the boot number and empties the cache
  uint16_t old_boot = bench.boot();
  bench.set_lock("sys", false);
  bench.run_for(3);
  bench.set_lock("sys", true);
  bench.allow_frame_restart = true;
  bench.run_for(5);
  Reply after_reset = bench.send_raw(sequence, old_boot, 2, 0x0010, 1, 60);
  bench.run_for(40);
  bench.tally.check(after_reset.status == STALE_BOOT && after_reset.boot == uint16_t(old_boot + 1),
                    format("old request after a sys_clk reset answered %s with boot %u (was %u)",
                           status_name(after_reset.status), after_reset.boot, old_boot));
  bench.tally.check(bench.global_syncs == syncs + 1, "old run start not executed after the reset");
  boot = bench.read(0x0001, &ok);
  bench.tally.check(ok && boot == uint16_t(old_boot + 1), format("BOOT_NUMBER is now %u", boot));
  bench.final_checks();
  return bench.finish();
}

int test_restart_run(Bench &bench) {
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();
  bench.load_expected();
  int64_t middle = (bench.settings.traffic_start_bin + bench.settings.traffic_end_bin) / 2;

  // Stop in mid-traffic and start again
  bench.run_until(bench.bin_time(middle));
  log_at(bench.now(), "stopping the run in mid-traffic");
  bench.tally.check(bench.write(0x0010, 2), "RUN_CONTROL stop answered OK");
  bool idle = bench.wait_for([&] { return bench.read(0x0011) == 0; }, 40);
  bench.tally.check(idle, "RUN_STATE returns to idle");
  check_rates_counting(bench);
  bench.run_for(10);
  if (!bench.start_run()) return bench.finish();
  check_rates_cleared(bench);

  // Start again while running
  bench.run_until(bench.bin_time(middle));
  int64_t syncs = bench.global_syncs;
  Reply reply = bench.access(2, 0x0010, 1);
  bench.tally.check(reply.status == OK || reply.status == BAD_VALUE,
                    format("start while running answered %s", status_name(reply.status)));
  if (reply.status == OK) {
    bool synced = bench.wait_for([&] { return bench.global_syncs > syncs; }, 60);
    log_at(bench.now(), "start while running %s", synced ? "restarted the run" : "sent no global sync");
  }
  bench.run_until(bench.case_end());

  bench.read_counters();
  check_rates(bench);
  bench.tally.check(int64_t(bench.stream.runs.size()) == bench.global_syncs,
                    format("list-mode stream holds %zu runs for %lld global syncs", bench.stream.runs.size(),
                           (long long)bench.global_syncs));
  for (size_t i = 0; i < bench.stream.runs.size(); i++) {
    bool last = i + 1 == bench.stream.runs.size();
    bench.compare_run(bench.stream.runs[i], !last, format("run %zu", i + 1));
  }
  if (!bench.stream.runs.empty()) check_marks(bench, bench.stream.runs.back(), false);
  bench.final_checks();
  return bench.finish();
}

// Queue requests back to back and collect their answers
std::vector<int> burst(Bench &bench, int count, int operation, uint16_t address, uint32_t data, uint16_t boot) {
  std::vector<uint16_t> sequences;
  size_t first = bench.phy.answers.size();
  for (int i = 0; i < count; i++) {
    sequences.push_back(bench.next_sequence());
    bench.phy.send_udp(bench.phy.host_port, 5000,
                       register_request(sequences.back(), boot, operation, address, data));
  }
  bench.wait_for([&] { return !bench.phy.busy(); }, 100);
  bench.run_for(30);
  std::vector<int> statuses;
  for (uint16_t sequence : sequences) {
    int status = NO_ANSWER;
    for (size_t i = first; i < bench.phy.answers.size(); i++)
      if (bench.phy.answers[i].sequence == sequence) status = bench.phy.answers[i].status;
    statuses.push_back(status);
  }
  return statuses;
}

bool all_in(const std::vector<int> &statuses, std::initializer_list<int> allowed, std::string &text) {
  bool ok = true;
  for (int status : statuses) {
    text += std::string(" ") + status_name(status);
    bool found = false;
    for (int other : allowed) found |= other == status;
    ok &= found;
  }
  return ok;
}

int test_domain_resets(Bench &bench) {
  bool in_set = false;
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();
  bench.load_expected();

  // Keep the latencies learned at mark 1
  bench.run_until(bench.bin_time(MARK_BINS) + 10000000);
  std::vector<uint32_t> latency(32);
  bool ok = true;
  for (int lane = 0; lane < 32 && ok; lane++) latency[lane] = bench.read(0x0040 + lane, &ok);
  int valid = 0;
  for (uint32_t value : latency) valid += value >> 31;
  bench.tally.check(ok && valid == 32, format("%d of 32 lane latencies valid after mark 1", valid));
  bench.run_until(bench.bin_time(bench.settings.traffic_start_bin) + 2000000);

  // rx alone, by SOFT_RESET
  log_at(bench.now(), "rx reset");
  std::string text;
  bench.tally.check(bench.write(0x0003, 1 << 4), "SOFT_RESET of rx answered OK");
  std::vector<int> statuses = burst(bench, 6, 1, 0x0000, 0, bench.boot());
  in_set = all_in(statuses, {OK, NO_ANSWER}, text);
  bench.tally.check(in_set, "requests across the rx reset answered OK or lost:" + text);
  bench.tally.check(bench.read(0x0000) == 0x43505231, "BOARD_ID readable after the rx reset");

  // out alone: addressed syncs must be refused until the next global sync
  log_at(bench.now(), "out reset");
  int64_t addressed = bench.addressed_syncs;
  bench.tally.check(bench.write(0x0003, 1 << 3), "SOFT_RESET of out answered OK");
  text.clear();
  statuses = burst(bench, 6, 2, 0x0012, 15, bench.boot());
  in_set = all_in(statuses, {BUSY, BAD_VALUE}, text);
  bench.tally.check(in_set, "SECTOR_SYNC across the out reset refused:" + text);
  bench.tally.check(bench.addressed_syncs == addressed, "no addressed sync sent after the out reset");

  // Each word side alone, by its lock
  for (int side = 0; side < 2; side++) {
    std::string domain = side ? "right" : "left";
    std::string clock = side ? "word_clk_right" : "word_clk_left";
    uint16_t probe = uint16_t(0x0040 + 16 * side);
    log_at(bench.now(), "%s reset", domain.c_str());
    bench.set_lock(domain, false);
    bench.run_for(0.5);
    bench.stop_clock(clock, true);
    Reply during = bench.access(1, probe, 0, false, 60, 1);
    bench.tally.check(during.status == BUSY,
                      format("LANE_LATENCY of the %s side answered %s without its clock", domain.c_str(),
                             status_name(during.status)));
    bench.stop_clock(clock, false);
    bench.at(bench.now() + 2000000, [&bench, domain] { bench.set_lock(domain, true); });
    text.clear();
    statuses = burst(bench, 8, 1, probe, 0, bench.boot());
    in_set = all_in(statuses, {BUSY, OK}, text);
    bench.tally.check(in_set,
                      "reads across the " + domain + " reset answered BUSY or OK:" + text);
    uint32_t joined = bench.read(0x0014);
    bench.tally.check(((joined >> (8 * side)) & 0xFF) == 0,
                      format("%s sectors masked after the reset (SECTOR_JOINED 0x%04x)", domain.c_str(), joined));

    // Give the latencies back so that the side can rejoin without a global sync
    int written = 0;
    for (int lane = 16 * side; lane < 16 * side + 16; lane++) written += bench.write(0x0040 + lane, latency[lane]);
    bench.tally.check(written == 16, format("%d lane latencies written back on the %s side", written, domain.c_str()));
  }

  // Both sides rejoin at the first mark after training
  int64_t trained_bin = (bench.now() + 110000000 - bench.zero()) / 5000;
  int64_t mark = trained_bin / MARK_BINS + 1;
  bench.run_until(bench.bin_time(mark * MARK_BINS) + 10000000);
  uint32_t joined = bench.read(0x0014);
  bench.tally.check(joined == 0xFFFF, format("every sector joined again by mark %lld (SECTOR_JOINED 0x%04x)",
                                             (long long)mark, joined));
  if (joined != 0xFFFF) bench.dump_lanes();

  // sys alone, by its lock: the boot number changes and frames restart at 0
  log_at(bench.now(), "sys reset");
  uint16_t old_boot = bench.boot();
  bench.set_lock("sys", false);
  bench.allow_frame_restart = true;
  bench.stream.resync();
  bench.at(bench.now() + 3000000, [&bench] { bench.set_lock("sys", true); });
  text.clear();
  statuses = burst(bench, 8, 1, 0x0000, 0, old_boot);
  in_set = all_in(statuses, {STALE_BOOT, NO_ANSWER}, text);
  bench.tally.check(in_set,
                    "old-boot requests across the sys reset refused or lost:" + text);
  uint32_t boot = bench.read(0x0001);
  bench.tally.check(boot == uint16_t(old_boot + 1), format("boot number %u after the sys reset (was %u)", boot, old_boot));

  // engine alone, by its lock: the run stops and the counters clear
  log_at(bench.now(), "engine reset");
  bench.set_lock("engine", false);
  bench.run_for(0.5);
  bench.stop_clock("engine_clk", true);
  Reply during = bench.access(1, 0x0011, 0, false, 60, 1);
  bench.tally.check(during.status == BUSY,
                    format("RUN_STATE answered %s without the engine clock", status_name(during.status)));
  bench.stop_clock("engine_clk", false);
  bench.at(bench.now() + 2000000, [&bench] { bench.set_lock("engine", true); });
  text.clear();
  statuses = burst(bench, 8, 1, 0x0011, 0, bench.boot());
  in_set = all_in(statuses, {BUSY, OK}, text);
  bench.tally.check(in_set, "reads across the engine reset answered BUSY or OK:" + text);
  bool read_ok = false;
  uint32_t state = bench.read(0x0011, &read_ok);
  bench.tally.check(read_ok && state == 0, format("RUN_STATE idle after the engine reset (%u)", state));
  uint32_t prompt = bench.read(0x00A0, &read_ok);
  bench.tally.check(read_ok && prompt == 0, format("PAIRS_PROMPT cleared by the engine reset (%u)", prompt));
  bench.run_for(bench.settings.drain_us);

  // Whatever came out must be part of the expected result, once
  if (bench.stream.runs.empty()) bench.tally.fail("no list-mode run received");
  for (size_t i = 0; i < bench.stream.runs.size(); i++)
    bench.compare_run(bench.stream.runs[i], true, format("run %zu", i + 1));
  bench.tally.check(bench.duplicate_frames == 0,
                    format("no repeated or skipped list-mode frame (%lld)", (long long)bench.duplicate_frames));
  bench.final_checks();
  return bench.finish();
}

// Send one request and wait for its answer, upsetting a bit of the answer word on its way
Reply send_upset(Bench &bench, uint16_t sequence, int operation, uint16_t address, uint32_t data, int domain,
                 int bit) {
  size_t first = bench.phy.answers.size();
  bench.phy.send_udp(bench.phy.host_port, 5000, register_request(sequence, bench.boot(), operation, address, data));
  bool launched = bench.wait_for([&] { return bench.answer_launching(domain); }, 20);
  bench.tally.check(launched, format("answer of sequence %u recorded in the bridge", sequence));
  if (launched) bench.upset_answer_word(domain, bit);
  Reply reply;
  bench.wait_for(
      [&] {
        for (size_t i = first; i < bench.phy.answers.size(); i++)
          if (bench.phy.answers[i].sequence == sequence) {
            reply.status = bench.phy.answers[i].status;
            reply.data = bench.phy.answers[i].data;
            return true;
          }
        return false;
      },
      20);
  return reply;
}

int test_register_outcomes(Bench &bench) {
  if (!bench.bring_up()) return bench.finish();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();

  // A retry of a request answered OK is answered from the cache
  log_at(bench.now(), "retry of an addressed sync answered OK");
  int64_t syncs = bench.addressed_syncs;
  uint16_t sequence = bench.next_sequence();
  Reply first = bench.send_raw(sequence, bench.boot(), 2, 0x0012, 5);
  bench.run_for(20);
  Reply again = bench.send_raw(sequence, bench.boot(), 2, 0x0012, 5);
  bench.run_for(20);
  bench.tally.check(first.status == OK && again.status == OK && again.answer.payload == first.answer.payload,
                    format("SECTOR_SYNC answered %s, its retry %s from the cache", status_name(first.status),
                           status_name(again.status)));
  bench.tally.check(bench.addressed_syncs == syncs + 1,
                    format("one addressed sync sent for the request and its retry (%lld)",
                           (long long)(bench.addressed_syncs - syncs)));

  // An upset data bit of the answer word loses the data but not the outcome
  log_at(bench.now(), "retry of an addressed sync whose answer failed its parity");
  syncs = bench.addressed_syncs;
  sequence = bench.next_sequence();
  first = send_upset(bench, sequence, 2, 0x0012, 6, 3, 7);
  bench.run_for(20);
  again = bench.send_raw(sequence, bench.boot(), 2, 0x0012, 6);
  bench.run_for(20);
  bench.tally.check(first.status == DATA_LOST && again.status == DATA_LOST && first.data == 0,
                    format("upset answer gave %s with data %u, its retry %s", status_name(first.status), first.data,
                           status_name(again.status)));
  bench.tally.check(bench.addressed_syncs == syncs + 1,
                    format("one addressed sync sent for the upset request and its retry (%lld)",
                           (long long)(bench.addressed_syncs - syncs)));

  // An upset status copy is outvoted
  sequence = bench.next_sequence();
  first = send_upset(bench, sequence, 1, 0x0011, 0, 0, 40);
  bench.tally.check(first.status == OK && first.data == 3,
                    format("RUN_STATE with an upset status copy answered %s with %u", status_name(first.status),
                           first.data));

  // Stop the engine clock with its lock at points across a table write,
  // finely where the write is in the crossing and the engine
  int busy = 0, done = 0, late = 0;
  std::vector<double> delays = {0.5, 1.2};
  for (int step = 0; step < 22; step++) delays.push_back(0.66 + 0.01 * step);
  for (int step = 0; step < int(delays.size()); step++) {
    double delay_us = delays[step];
    uint32_t address = 0x0100 + step, before = 0x00100000 + step, after = 0x00200000 + step;
    bool ok = bench.write(0x0030, address) && bench.write(0x0031, before);
    bench.tally.check(ok, format("correction word 0x%04x set to 0x%08x", address, before));
    sequence = bench.next_sequence();
    ps_t stop = bench.now() + ps_t(delay_us * 1e6);
    bench.at(stop, [&bench] {
      bench.set_lock("engine", false);
      bench.stop_clock("engine_clk", true);
    });
    bench.at(stop + 3000000, [&bench] { bench.stop_clock("engine_clk", false); });
    bench.at(stop + 5000000, [&bench] { bench.set_lock("engine", true); });
    Reply reply = bench.send_raw(sequence, bench.boot(), 2, 0x0031, after, 30);
    bench.run_until(std::max(bench.now(), stop + 10000000));
    ok = bench.write(0x0030, address);
    uint32_t value = bench.read(0x0031);
    bool after_stop = reply.status != NO_ANSWER && reply.answer.at > stop + 3000000;
    late += after_stop;
    log_at(bench.now(), "engine clock stopped %.2f us after the request: %s %s, word 0x%08x", delay_us,
           status_name(reply.status), after_stop ? "after the clock returned" : "before the clock returned", value);
    if (reply.status == OK) {
      done++;
      bench.tally.check(ok && value == after, format("write answered OK took effect (0x%08x)", value));
    } else if (reply.status == BUSY) {
      busy++;
      bench.tally.check(ok && value == before, format("write answered BUSY was not made (0x%08x)", value));
    } else {
      bench.tally.fail(format("write across the clock stop answered %s", status_name(reply.status)));
    }

    // The retry is answered from the cache after OK, and executes after BUSY
    Reply retry = bench.send_raw(sequence, bench.boot(), 2, 0x0031, after);
    value = bench.read(0x0031);
    bench.tally.check(retry.status == OK && value == after,
                      format("retry answered %s, word 0x%08x", status_name(retry.status), value));
  }
  bench.tally.check(busy > 0 && done > 0 && late > 0,
                    format("the clock stops met the write before, during and after it (%d BUSY, %d OK, %d answered "
                           "after the clock returned)", busy, done, late));

  // Stop the engine clock with its lock for 20 us across a table write. The
  // write is parked and answered UNKNOWN while the clock is stopped, and the
  // other domains answer meanwhile.
  int unknown = 0;
  for (double delay_us : {0.70, 0.75, 0.80}) {
    uint32_t address = 0x0140, before = 0x00300000, after = 0x00400000 + int(delay_us * 100);
    bool ok = bench.write(0x0030, address) && bench.write(0x0031, before);
    bench.tally.check(ok, format("correction word 0x%04x set to 0x%08x", address, before));
    sequence = bench.next_sequence();
    ps_t stop = bench.now() + ps_t(delay_us * 1e6);
    bench.at(stop, [&bench] {
      bench.set_lock("engine", false);
      bench.stop_clock("engine_clk", true);
    });
    bench.at(stop + 20000000, [&bench] { bench.stop_clock("engine_clk", false); });
    bench.at(stop + 22000000, [&bench] { bench.set_lock("engine", true); });
    Reply reply = bench.send_raw(sequence, bench.boot(), 2, 0x0031, after, 15);
    bool in_stop = reply.status != NO_ANSWER && reply.answer.at < stop + 20000000;
    log_at(bench.now(), "engine clock and lock lost %.2f us after the request: %s %s", delay_us,
           status_name(reply.status), in_stop ? "during the stop" : "after the stop");
    bench.tally.check(in_stop && (reply.status == UNKNOWN || reply.status == OK || reply.status == BUSY),
                      format("write across the 20 us stop answered %s during the stop", status_name(reply.status)));
    unknown += reply.status == UNKNOWN;

    // The retry meets the parked crossing, so it must come from the cache,
    // which holds only the last request
    if (reply.status == UNKNOWN) {
      Reply retry = bench.send_raw(sequence, bench.boot(), 2, 0x0031, after, 5);
      bench.tally.check(retry.status == UNKNOWN,
                        format("retry with the same sequence answered %s from the cache", status_name(retry.status)));
    }

    Reply board = bench.send_raw(bench.next_sequence(), bench.boot(), 1, 0x0000, 0, 5);
    Reply lane = bench.send_raw(bench.next_sequence(), bench.boot(), 1, 0x0040, 0, 5);
    Reply engine = bench.send_raw(bench.next_sequence(), bench.boot(), 1, 0x0011, 0, 5);
    bench.tally.check(board.status == OK && board.data == 0x43505231 && lane.status == OK && engine.status == BUSY,
                      format("during the stop BOARD_ID answered %s, LANE_LATENCY %s, RUN_STATE %s",
                             status_name(board.status), status_name(lane.status), status_name(engine.status)));

    bench.run_until(std::max(bench.now(), stop + 30000000));
    ok = bench.write(0x0030, address);
    uint32_t value = bench.read(0x0031);
    if (reply.status == UNKNOWN) {
      bench.tally.check(ok && (value == before || value == after),
                        format("write answered UNKNOWN left the word old or new (0x%08x)", value));
      ok = bench.write(0x0031, after);
      value = bench.read(0x0031);
    } else if (reply.status == BUSY) {
      bench.tally.check(value == before, format("write answered BUSY was not made (0x%08x)", value));
      ok = bench.write(0x0031, after);
      value = bench.read(0x0031);
    }
    bench.tally.check(ok && value == after, format("word written once more with a new sequence: 0x%08x", value));
  }
  bench.tally.check(unknown > 0, format("%d of 3 writes across a 20 us stop parked and answered UNKNOWN", unknown));
  bench.final_checks();
  return bench.finish();
}

// Access aimed at the first active cycle after a reset, with the answer it must get
struct Aimed {
  int operation;
  uint16_t address;
  uint32_t data;
  int status;
  bool check_value;
  uint32_t value;
};

// One domain reset in mid-traffic, repeated until an access lands in the first active cycle after it
int test_domain_reset(Bench &bench) {
  const std::string domain = bench.settings.reset_domain;
  const std::vector<std::string> domains = {"engine", "left", "right", "out", "rx", "sys"};
  int soft_bit = int(std::find(domains.begin(), domains.end(), domain) - domains.begin());
  if (soft_bit == int(domains.size())) {
    bench.tally.fail("unknown reset domain '" + domain + "'");
    return bench.finish();
  }
  bool side = domain == "left" || domain == "right";
  int first_lane = domain == "right" ? 16 : 0;

  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  ResetProbe probe;
  std::string problem;
  if (!probe.find(domain, problem)) {
    bench.tally.fail("reset probe: " + problem);
    bench.final_checks();
    return bench.finish();
  }
  bench.edge_probe = [&probe](ClockId clock, ps_t edge) {
    if (clock == SYS || clock == RX) probe.sample(clock == RX, edge);
  };
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();
  bench.load_expected();

  // Keep the side's latencies learned at mark 1
  bench.run_until(bench.bin_time(MARK_BINS) + 10000000);
  std::vector<uint32_t> latency(16);
  if (side) {
    bool ok = true;
    for (int lane = 0; lane < 16 && ok; lane++) latency[lane] = bench.read(uint16_t(0x0040 + first_lane + lane), &ok);
    int valid = 0;
    for (uint32_t value : latency) valid += value >> 31;
    bench.tally.check(ok && valid == 16, format("%d of 16 %s lane latencies valid after mark 1", valid, domain.c_str()));
  }
  bench.run_until(bench.bin_time(bench.settings.traffic_start_bin) + 10000000);

  // Pick the access and its answer
  Aimed aimed = {1, 0x0000, 0, OK, true, 0x43505231};
  if (domain == "engine") aimed = {2, 0x0020, 48, OK, false, 0};
  else if (side) aimed = {2, uint16_t(0x0040 + first_lane), latency[0], OK, false, 0};
  else if (domain == "out") aimed = {2, 0x0012, 15, BAD_VALUE, false, 0};
  else if (domain == "sys") aimed = {1, 0x0001, 0, OK, true, 0};

  // Reset, send the access, and move it by the cycles it missed
  // A sys reset can only come from a lock loss of the system PLL, so the bench drops that lock.
  constexpr ps_t CYCLE_PS = 8000;
  ps_t delay = 2000000;
  int64_t addressed = bench.addressed_syncs;
  bool hit = false;
  int resets = 0, answers = 0;
  RegisterAnswer answer;
  ps_t last_reset = 0;
  while (resets < bench.settings.reset_tries && !hit) {
    resets++;
    uint16_t boot = bench.boot();
    ps_t trigger = bench.now();
    last_reset = trigger;
    if (domain == "sys") {
      boot++;
      aimed.value = boot;
      bench.set_lock("sys", false);
      bench.allow_frame_restart = true;
      bench.stream.resync();
      bench.at(trigger + 3000000, [&bench] { bench.set_lock("sys", true); });
    } else {
      bench.phy.send_udp(bench.phy.host_port, 5000,
                         register_request(bench.next_sequence(), boot, 2, 0x0003, 1u << soft_bit));
    }
    uint16_t sequence = bench.next_sequence();
    size_t first = bench.phy.answers.size();
    bench.at(trigger + delay, [&bench, &probe, sequence, boot, aimed] {
      probe.expect_request();
      bench.phy.send_udp(bench.phy.host_port, 5000,
                         register_request(sequence, boot, aimed.operation, aimed.address, aimed.data));
    });
    bench.run_for(delay / 1e6 + 20);

    answers = 0;
    for (size_t i = first; i < bench.phy.answers.size(); i++)
      if (bench.phy.answers[i].sequence == sequence) {
        answer = bench.phy.answers[i];
        answers++;
      }
    int64_t missed = 0;
    bool active = probe.active_at() > trigger;
    bool handed = active && probe.offset(missed);
    log_at(bench.now(), "%s reset %d: access sent %.3f us after it, crossing active at %.3f us, %s, answered %s",
           domain.c_str(), resets, delay / 1e6, probe.active_at() / 1e6,
           handed ? format("handed over %lld cycles after the first active cycle", (long long)missed).c_str()
                  : "not handed over",
           answers ? status_name(answer.status) : "never");
    if (!active) break;

    // An access lost in the reset is sent again when the crossing became active
    if (!handed) delay = probe.active_at() - trigger;
    else if (missed) delay -= missed * CYCLE_PS;
    hit = handed && !missed;

    // Take up the new boot number
    if (domain == "sys") bench.access(1, 0x0001, 0);
  }
  bench.tally.check(hit, format("access handed over in the first active cycle after the %s reset (%d resets)",
                                domain.c_str(), resets));
  bench.tally.check(answers == 1, format("that access answered once (%d answers)", answers));
  if (answers == 1)
    bench.tally.check(answer.status == aimed.status && (!aimed.check_value || answer.data == aimed.value),
                      format("that access answered %s with 0x%08x, expected %s%s", status_name(answer.status),
                             answer.data, status_name(aimed.status),
                             aimed.check_value ? format(" with 0x%08x", aimed.value).c_str() : ""));
  bench.edge_probe = nullptr;

  // What the access left behind
  bool ok = false;
  if (domain == "engine") {
    uint32_t window = bench.read(0x0020, &ok);
    bench.tally.check(ok && window == 48, format("PROMPT_WINDOW reads %u after the write", window));
    uint32_t state = bench.read(0x0011, &ok);
    bench.tally.check(ok && state == 0, format("RUN_STATE idle after the engine reset (%u)", state));
  } else if (side) {
    int written = 0;
    for (int lane = 1; lane < 16; lane++) written += bench.write(uint16_t(0x0040 + first_lane + lane), latency[lane]);
    uint32_t value = bench.read(uint16_t(0x0040 + first_lane), &ok);
    bench.tally.check(ok && value == latency[0] && written == 15,
                      format("LANE_LATENCY %d reads 0x%08x after the write, and %d more written back", first_lane, value,
                             written));
  } else if (domain == "out") {
    bench.tally.check(bench.addressed_syncs == addressed,
                      format("no addressed sync sent after the out resets (%lld)",
                             (long long)(bench.addressed_syncs - addressed)));
  } else if (domain == "sys") {
    bool listed = bench.write(0x0103, 0x0200) && bench.write(0x0104, 0x00000002) &&
                  bench.write(0x0105, bench.phy.host_ip) && bench.write(0x0106, bench.phy.list_port) &&
                  bench.write(0x0107, 1);
    bench.tally.check(listed, "list-mode destination and LIST_ENABLE written again after the sys reset");
  }

  // A side joins again within the rejoin bound of the specification
  int64_t exact_from = -1;
  if (side) {
    ps_t deadline = last_reset + 295000000;
    uint32_t joined = 0;
    while (bench.now() < deadline && joined != 0xFFFF) {
      bench.run_for(5);
      joined = bench.read(0x0014);
    }
    bench.tally.check(joined == 0xFFFF, format("every sector joined again %.1f us after the last %s reset",
                                               (bench.now() - last_reset) / 1e6, domain.c_str()));

    // Every single stamped after the joining mark is forwarded, and a pair reaches at most 41 bins back
    int64_t mark = (bench.now() - bench.zero()) / (MARK_BINS * 5000);
    exact_from = (mark * MARK_BINS + 41) / 20 + 1;
    log_at(bench.now(), "the %s side joined at mark %lld, pairs from slice %lld on must all arrive", domain.c_str(),
           (long long)mark, (long long)exact_from);
  }
  bench.run_until(std::max(bench.now(), bench.case_end()));

  // rx and out leave the pairs alone, the others lose part of them
  if (domain == "rx" || domain == "out") {
    bench.read_counters();
    check_rates(bench);
    bench.tally.check(bench.stream.runs.size() == 1,
                      format("list-mode stream holds one run (%zu)", bench.stream.runs.size()));
    if (!bench.stream.runs.empty()) {
      bench.compare_run(bench.stream.runs.back(), false, "run");
      check_marks(bench, bench.stream.runs.back(), false);
    }
  } else {
    if (bench.stream.runs.empty()) bench.tally.fail("no list-mode run received");
    for (size_t i = 0; i < bench.stream.runs.size(); i++)
      bench.compare_run(bench.stream.runs[i], true, format("run %zu", i + 1));
  }

  // Compare the pairs after a side's rejoin word for word
  if (exact_from >= 0 && !bench.stream.runs.empty()) {
    std::map<int64_t, std::map<uint64_t, int>> expected, received;
    for (const auto &entry : bench.expected.pairs)
      if (entry.first >= exact_from) expected.insert(entry);
    for (const auto &entry : bench.stream.runs.back().pairs)
      if (entry.first >= exact_from) received.insert(entry);
    Comparison result = compare_pairs(expected, received, false);
    bench.tally.check(result.slices_failed == 0 && result.matched > 0,
                      format("pairs from slice %lld on: %lld slices agree, %lld differ (%lld pairs matched, %lld "
                             "missing, %lld extra)", (long long)exact_from, (long long)result.slices_passed,
                             (long long)result.slices_failed, (long long)result.matched, (long long)result.missing,
                             (long long)result.extra));
  }
  bench.tally.check(bench.duplicate_frames == 0,
                    format("no repeated or skipped list-mode frame (%lld)", (long long)bench.duplicate_frames));
  bench.final_checks();
  return bench.finish();
}

// sys resets in mid-traffic from the case's events, and every word offered to the pair FIFO followed to its end
int test_pair_fifo_reset(Bench &bench) {
  bench.stream_lossy = true;
  bench.aim_resets = true;
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) {
    bench.final_checks();
    return bench.finish();
  }
  bench.load_expected();
  ps_t end = bench.case_end();
  log_at(bench.now(), "playing the case until %.1f us", end / 1e6);
  bench.run_until(end);
  bench.tally.check(!bench.case_resets.empty(),
                    format("the case made %zu sys resets", bench.case_resets.size()));

  // Wait until the last word that entered the burst buffer has had 40 us to leave
  bool drained = bench.wait_for([&] { return bench.now() - bench.taps.last_buffer_in > 40000000; }, 400);
  bench.tally.check(drained, format("list mode quiet by %.1f us", bench.now() / 1e6));
  bench.check_word_order();
  bench.check_pair_fifo_resets();
  bench.tally.check(bench.phy.frames_cut <= int(bench.case_resets.size()),
                    format("the sys resets cut %d frames in progress, at most one each", bench.phy.frames_cut));

  // Only the pair FIFO counts its losses, so every word offered is either in the burst buffer or counted
  bool ok = false;
  uint32_t fifo_drops = bench.read(0xA2, &ok);
  int64_t offered = int64_t(bench.taps.engine.size()), entered = int64_t(bench.taps.buffer_in.size());
  bench.tally.check(ok && int64_t(fifo_drops) == offered - entered,
                    format("PAIR_FIFO_DROPS %u accounts for every word that did not leave the pair FIFO: %lld "
                           "offered, %lld entered the burst buffer, %lld refused, %lld taken and lost",
                           fifo_drops, (long long)offered, (long long)entered, (long long)bench.taps.drops,
                           (long long)(offered - entered - bench.taps.drops)));
  uint64_t late = 0;
  for (int sector = 0; sector < 16 && ok; sector++) late += bench.read(uint16_t(0x70 + sector), &ok);
  bench.tally.check(ok && late == 0, format("LATE_SINGLES is 0 in every sector (total %llu)", (unsigned long long)late));

  // A stopped right reference also resets the right side, which cannot join again before the next global sync
  bool stopped = false;
  for (const SysReset &reset : bench.case_resets) stopped |= reset.clock_stopped;
  uint32_t joined = bench.read(0x0014, &ok);
  uint32_t wanted = stopped ? 0x00FF : 0xFFFF;
  bench.tally.check(ok && joined == wanted, format("SECTOR_JOINED 0x%04x at the end, 0x%04x expected", joined, wanted));

  // The engine's pairs are the model's, and list mode sends only pairs that the engine made
  bench.tally.check(bench.engine_stream.runs.size() == 1,
                    format("the engine's stream holds one run (%zu)", bench.engine_stream.runs.size()));
  if (!bench.engine_stream.runs.empty()) {
    bench.compare_run(bench.engine_stream.runs.back(), stopped, "engine");
    check_marks(bench, bench.engine_stream.runs.back(), true);
  }
  for (size_t i = 0; i < bench.stream.runs.size(); i++)
    bench.compare_run(bench.stream.runs[i], true, format("list mode %zu", i + 1));
  bench.tally.check(bench.duplicate_frames == 0,
                    format("no repeated or skipped list-mode frame (%lld)", (long long)bench.duplicate_frames));
  bench.final_checks();
  return bench.finish();
}

int test_rejoin(Bench &bench) {
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();
  bench.load_expected();
  bench.schedule_case_events();

  // Events to follow: sector, start, return
  struct Watch {
    std::string what;
    int sector;
    ps_t start, back;
    bool masked = false;
    ps_t joined = -1;
  };
  std::vector<Watch> watches;
  std::vector<int> restarted;
  for (const std::string &line : bench.settings.bench_events) {
    std::istringstream fields(line);
    std::string kind;
    long long a = 0, b = 0, c = 0;
    fields >> kind >> a >> b >> c;
    if (kind == "lane_down")
      watches.push_back({line, int(a / 2), bench.bin_time(b), bench.bin_time(c)});
    else if (kind == "fe_restart") {
      watches.push_back({line, int(a), bench.bin_time(b), bench.bin_time(b)});
      restarted.push_back(int(a));
    }
  }
  bench.tally.check(!watches.empty(), format("%zu link events to follow", watches.size()));
  ps_t first = INT64_MAX, last = 0;
  for (Watch &watch : watches) {
    first = std::min(first, watch.start);
    last = std::max(last, watch.back);
  }
  bench.run_until(std::min(bench.case_end(), first - 5000000));

  // Poll SECTOR_JOINED until every sector is back or 1 ms has passed
  ps_t deadline = last + 1000000000;
  size_t done = 0;
  uint32_t last_joined = 0xFFFFFFFF;
  while (bench.now() < deadline && done < watches.size()) {
    bool ok = false;
    uint32_t joined = bench.read(0x0014, &ok);
    if (ok && joined != last_joined) log_at(bench.now(), "SECTOR_JOINED 0x%04x", joined);
    last_joined = joined;
    done = 0;
    for (Watch &watch : watches) {
      bool in = ok && ((joined >> watch.sector) & 1);
      if (bench.now() >= watch.start && !in) watch.masked = true;
      if (watch.masked && in && watch.joined < 0 && bench.now() >= watch.back) {
        watch.joined = bench.now();
        log_at(bench.now(), "sector %d joined again, %.1f us after '%s'", watch.sector,
               (watch.joined - watch.back) / 1e6, watch.what.c_str());
      }
      done += watch.joined >= 0;
    }
    bench.run_for(2);
  }
  for (Watch &watch : watches) {
    bench.tally.check(watch.masked, format("sector %d masked after '%s'", watch.sector, watch.what.c_str()));
    bench.tally.check(watch.joined >= 0 && watch.joined - watch.back <= 1000000000,
                      format("sector %d joined again within 1 ms of '%s' (%s)", watch.sector, watch.what.c_str(),
                             watch.joined < 0 ? "never"
                                              : format("%.1f us", (watch.joined - watch.back) / 1e6).c_str()));
  }

  bench.read_counters();
  check_rates(bench);

  // Addressed syncs go to the restarted front ends only
  std::vector<std::string> wrong;
  for (const Command &command : bench.decoder.commands) {
    if (command.opcode != 2) continue;
    bool expected = false;
    for (int sector : restarted) expected |= sector == command.sector;
    if (!expected) wrong.push_back(format("addressed sync to sector %d", command.sector));
  }
  std::string text;
  for (const std::string &line : wrong) text += "\n    " + line;
  bench.tally.check(wrong.empty() && bench.addressed_syncs >= int64_t(restarted.size()),
                    format("%lld addressed syncs, all to restarted sectors", (long long)bench.addressed_syncs) + text);

  if (!bench.stream.runs.empty()) bench.compare_run(bench.stream.runs.back(), false, "run");
  else bench.tally.fail("no list-mode run received");
  bench.final_checks();
  return bench.finish();
}

// Sectors whose cables the receiver must refuse: no calibration, no join, no late single
int test_latency_refused(Bench &bench) {
  uint32_t refused = 0;
  for (const auto &entry : bench.settings.sector_delay_ps) refused |= 1u << entry.first;
  if (!refused) {
    bench.tally.fail("latency_refused needs at least one sector with its own cables");
    return bench.finish();
  }
  bench.load_setup();
  if (!bench.bring_up()) return bench.finish();
  bench.configure_case();
  bench.wait_training();
  if (!bench.start_run()) return bench.finish();
  bench.load_expected();

  // Read every latency after mark 1
  bench.run_until(bench.bin_time(MARK_BINS) + 10000000);
  std::vector<std::string> wrong;
  for (int lane = 0; lane < 32; lane++) {
    bool ok = false;
    uint32_t value = bench.read(uint16_t(0x0040 + lane), &ok);
    bool far = (refused >> (lane / 2)) & 1;
    if (far) log_at(bench.now(), "LANE_LATENCY %d reads 0x%08x", lane, value);
    if (!ok || bool(value >> 31) == far)
      wrong.push_back(format("LANE_LATENCY %d reads 0x%08x%s", lane, value, far ? " behind the long cables" : ""));
  }
  bench.tally.check(wrong.empty(), format("after mark 1 only the lanes of sectors 0x%04x have no valid latency",
                                          refused) + (wrong.empty() ? "" : "\n    " + wrong.front()) +
                                       (wrong.size() > 1 ? format(" and %zu more", wrong.size() - 1) : ""));
  bool ok = false;
  uint32_t joined = bench.read(0x0014, &ok);
  bench.tally.check(ok && joined == (0xFFFF & ~refused),
                    format("SECTOR_JOINED 0x%04x after mark 1, every sector but 0x%04x", joined, refused));

  // A latency that the closing cannot absorb must not become valid when the host writes it
  if (bench.settings.latency_write >= 0) {
    uint32_t word = 0x80000000u | uint32_t(bench.settings.latency_write & 0xFFFF);
    std::vector<std::string> taken;
    for (int lane = 0; lane < 32; lane++) {
      if (!((refused >> (lane / 2)) & 1)) continue;
      uint32_t before = bench.read(uint16_t(0x0040 + lane), &ok);
      Reply reply = bench.access(2, uint16_t(0x0040 + lane), word);
      uint32_t value = bench.read(uint16_t(0x0040 + lane), &ok);
      log_at(bench.now(), "LANE_LATENCY %d written 0x%08x, answered %s, reads 0x%08x", lane, word,
             status_name(reply.status), value);
      if (reply.status != BAD_VALUE || !ok || value != before)
        taken.push_back(format("lane %d answered %s, reads 0x%08x, was 0x%08x", lane, status_name(reply.status), value,
                               before));
    }
    bench.tally.check(taken.empty(), format("a written latency of %d bits with bit 31 set is answered BAD_VALUE and "
                                            "leaves the lane as it was", bench.settings.latency_write) +
                                         (taken.empty() ? "" : "\n    " + taken.front()));
  }

  // Play the traffic to the end
  log_at(bench.now(), "playing the case until %.1f us", bench.case_end() / 1e6);
  bench.run_until(bench.case_end());
  joined = bench.read(0x0014, &ok);
  bench.tally.check(ok && joined == (0xFFFF & ~refused),
                    format("SECTOR_JOINED 0x%04x at the end, every sector but 0x%04x", joined, refused));
  std::vector<std::string> counts;
  uint64_t late = 0;
  for (int sector = 0; sector < 16; sector++) {
    uint32_t value = bench.read(uint16_t(0x0070 + sector), &ok);
    late += ok ? value : 1;
    if (!ok || value) counts.push_back(format("LATE_SINGLES[%d] is %s", sector, ok ? std::to_string(value).c_str() : "unreadable"));
  }
  bench.tally.check(counts.empty(), format("LATE_SINGLES is 0 in every sector (total %llu)", (unsigned long long)late) +
                                        (counts.empty() ? "" : "\n    " + counts.front()));
  for (int sector = 0; sector < 16; sector++) {
    if (!((refused >> sector) & 1)) continue;
    uint32_t value = bench.read(uint16_t(0x0060 + sector), &ok);
    bench.tally.check(ok && value == 0, format("SINGLES_ACCEPTED[%d] is %u, none booked", sector, value));
  }

  // The case sends traffic on the refused sectors alone, so no pair may leave
  if (bench.stream.runs.size() == 1) {
    const ListStream::Run &run = bench.stream.runs.back();
    bench.tally.check(run.pair_words == 0, format("no pair received (%lld)", (long long)run.pair_words));
    check_marks(bench, run, false);
  } else {
    bench.tally.fail(format("list-mode stream holds one run (%zu)", bench.stream.runs.size()));
  }
  bench.final_checks();
  return bench.finish();
}

}  // namespace

int run_test(Bench &bench) {
  const std::string &test = bench.settings.test;
  if (test == "case") return test_case(bench);
  if (test == "buffer") {
    bench.settings.buffer_checks = true;
    return test_case(bench);
  }
  if (test == "script") return test_script(bench);
  if (test == "replay") return test_replay(bench);
  if (test == "restart_run") return test_restart_run(bench);
  if (test == "domain_resets") return test_domain_resets(bench);
  if (test == "domain_reset") return test_domain_reset(bench);
  if (test == "rejoin") return test_rejoin(bench);
  if (test == "pair_fifo_reset") return test_pair_fifo_reset(bench);
  if (test == "register_outcomes") return test_register_outcomes(bench);
  if (test == "latency_refused") return test_latency_refused(bench);
  bench.tally.fail("unknown test " + test);
  return bench.finish();
}

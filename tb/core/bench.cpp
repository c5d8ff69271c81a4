// Top-level testbench
#include "bench.h"

#include <algorithm>
#include <sstream>
#include <stdexcept>

#include "Vcoinc_core.h"
#include "Vcoinc_core___024root.h"
#include "codes.h"
#include "probes.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

const char *status_name(int status) {
  switch (status) {
    case OK: return "OK";
    case BUSY: return "BUSY";
    case STALE_BOOT: return "STALE_BOOT";
    case BAD_ADDRESS: return "BAD_ADDRESS";
    case BAD_VALUE: return "BAD_VALUE";
    case BAD_REQUEST: return "BAD_REQUEST";
    case DATA_LOST: return "DATA_LOST";
    case UNKNOWN: return "UNKNOWN";
    case NO_ANSWER: return "no answer";
    default: return "unknown status";
  }
}

Bench::Bench(const Settings &given) : settings(given), rng(given.seed * 0x51ED2705ull + 17) {
  context_ = std::make_unique<VerilatedContext>();
  if (settings.random_init) {
    context_->randReset(2);
    context_->randSeed(int(settings.seed & 0x7FFFFFFF));
  }
  dut_ = std::make_unique<Vcoinc_core>(context_.get());

  // Clocks locked to the reference, rx_clk from the PHY's own oscillator
  clocks_ = {
      {WORD_LEFT, "word_clk_left", &dut_->word_clk_left, 5000.0, 1300},
      {WORD_RIGHT, "word_clk_right", &dut_->word_clk_right, 5000.0, 6100},
      {ENGINE, "engine_clk", &dut_->engine_clk, 50000.0 / 9.0, 700},
      {SYS, "sys_clk", &dut_->sys_clk, 4000.0, 2300},
      {OUT, "out_clk", &dut_->out_clk, 5000.0, 0},
      {RX, "rx_clk", &dut_->rx_clk, 4000.0 / (1.0 + settings.rx_ppm * 1e-6), 4100},
  };
  for (const auto &[name, phase] : settings.clock_phase_ps) {
    auto found = std::find_if(clocks_.begin(), clocks_.end(), [&](const Clock &clock) { return name == clock.name; });
    if (found == clocks_.end()) throw std::runtime_error("no clock " + name);
    found->phase = phase;
    printf("%s: phase %lld ps\n", name.c_str(), (long long)phase);
  }
  for (Clock &clock : clocks_) {
    clock.next = clock.time_of(0);
    *clock.pin = 0;
    if (clock.id == OUT) out_clock_ = &clock;
  }

  // Front ends and their cables
  lanes_files.folder = settings.case_folder;
  front_ends.resize(16);
  lanes.resize(32);
  cells.resize(32);
  int shared_offset = settings.symbol_offset >= 0 ? settings.symbol_offset : 2 * int(rng.range(0, 4));
  for (int sector = 0; sector < 16; sector++) {
    FrontEnd &front_end = front_ends[sector];
    front_end.sector = sector;
    front_end.command_delay = settings.lane_delay_ps >= 0 ? settings.lane_delay_ps : rng.range(2000, 40000);
    front_end.symbol_offset = settings.symbol_offset == -2 ? 2 * int(rng.range(0, 4)) : shared_offset;
  }
  for (int index = 0; index < 32; index++) {
    Lane &lane = lanes[index];
    FrontEnd &front_end = front_ends[index / 2];
    lane.index = index;
    lane.front_end = &front_end;
    lane.files = settings.case_folder.empty() ? nullptr : &lanes_files;
    lane.origin = out_clock_->phase + front_end.command_delay;
    lane.return_delay = settings.lane_delay_ps >= 0 ? settings.lane_delay_ps
                                                    : front_end.command_delay + rng.range(-1500, 1500);
    lane.drift_rate = settings.drift_ppm * 1e-6 * (rng.bit() ? 1 : -1);
    lane.drift_limit = settings.drift_limit_ps;
    lane.drift_start = rng.uniform() * 4;
  }

  // Give chosen sectors their own command and lane cables
  // Like the skew, they are set after every random draw, so the rest of the bench matches the case without them.
  for (const auto &[sector, cable] : settings.sector_delay_ps) {
    FrontEnd &front_end = front_ends[sector];
    front_end.command_delay = cable;
    for (Lane *lane : {&lanes[2 * sector], &lanes[2 * sector + 1]}) {
      lane->origin = out_clock_->phase + cable;
      lane->return_delay = cable;
    }
    printf("sector %d: command and lane cables %.3f ns, round trip %.3f ns\n", sector, cable / 1e3, 2 * cable / 1e3);
  }

  // Skew the lanes of chosen sectors
  // The later lane is set from the earlier one after every draw, so the rest of the bench matches the unskewed case.
  for (const auto &[sector, skew] : settings.lane_skew_ps) {
    Lane &first = lanes[2 * sector], &second = lanes[2 * sector + 1];
    if (skew >= 0) second.return_delay = first.return_delay + skew;
    else first.return_delay = second.return_delay - skew;
    printf("sector %d: lane 0 returns after %.3f ns, lane 1 after %.3f ns\n", sector, first.return_delay / 1e3,
           second.return_delay / 1e3);
  }

  // Bench-only events
  for (const std::string &line : settings.bench_events) {
    std::istringstream fields(line);
    std::string kind;
    long long a = 0, b = 0, c = 0;
    fields >> kind >> a >> b >> c;
    const std::vector<std::string> &requests = request_event_kinds();
    if (kind == "lane_down" && a >= 0 && a < 32) {
      lanes[a].down_bins.push_back({b, c});
    } else if (kind == "lane_error" && a >= 0 && a < 32) {
      lanes[a].error_symbols.push_back(b);
    } else if (kind == "lane_symbols" && a >= 0 && a < 32) {
      // lane_symbols LANE BIN SYMBOL..., in hex with 0x100 for a control character, X for an invalid code
      std::istringstream symbols(line);
      std::string word;
      symbols >> word >> word >> word;
      Lane::Injection injection;
      injection.bin = b;
      while (symbols >> word)
        injection.symbols.push_back(word == "X" ? Lane::INVALID_CODE : int(std::stoul(word, nullptr, 16)));
      for (int symbol : injection.symbols)
        if (symbol < 0 || (symbol > 0x1FF && symbol != Lane::INVALID_CODE))
          throw std::runtime_error("bad symbol in bench event '" + line + "'");
      if (injection.symbols.empty()) throw std::runtime_error("bench event '" + line + "' gives no symbol");
      lanes[a].injections.push_back(injection);
    } else if (kind == "clock_phase") {
      // clock_phase BIN CLOCK PS
      std::istringstream words(line);
      std::string clock_name;
      long long bin = 0, phase = 0;
      words >> kind >> bin >> clock_name >> phase;
      if (!words || std::none_of(clocks_.begin(), clocks_.end(),
                                 [&](const Clock &clock) { return clock_name == clock.name; }))
        throw std::runtime_error("bad bench event '" + line + "'");
    } else if (std::find(requests.begin(), requests.end(), kind) != requests.end()) {
      request_event(line);
    } else if (kind != "fe_restart" && kind != "pause" && kind != "pause_behind_read" && kind != "buffer_read" &&
               kind != "buffer_hold" && kind != "buffer_peak" && kind != "sys_reset" &&
               kind != "ref_right_stop") {
      throw std::runtime_error("unknown bench event '" + line + "'");
    }
  }

  sdram.set_extra_read_cycles(settings.sdram_extra_read_cycles);
  if (settings.sdram_extra_read_cycles)
    printf("SDRAM read data %d cycles later than the I/O registers give\n", settings.sdram_extra_read_cycles);

  dut_->rst_n_async = 0;
  dut_->locked_left = dut_->locked_right = dut_->locked_engine = dut_->locked_sys = 0;
  dut_->sdram_dq_in = 0;
  dut_->mdio_in = 1;
  dut_->delay_cflag = 0;
  for (int index = 0; index < 32; index++) dut_->lane_bits[index] = 0;
  dut_->eval();
}

Bench::~Bench() {
  dut_->final();
#if VM_TRACE
  if (trace_) {
    trace_->close();
    delete trace_;
  }
#endif
}

void Bench::dump() {
#if VM_TRACE
  if (settings.trace.empty()) return;
  if (!trace_ && now_ >= ps_t(settings.trace_from_us * 1e6)) {
    Verilated::traceEverOn(true);
    trace_ = new VerilatedFstC;
    dut_->trace(trace_, 99);
    trace_->open(settings.trace.c_str());
    log_at(now_, "tracing to %s", settings.trace.c_str());
  }
  if (trace_) trace_->dump(uint64_t(now_));
#endif
}

void Bench::at(ps_t time, std::function<void()> action) { actions_.insert({time, std::move(action)}); }

void Bench::run_actions() {
  if (in_action_) return;
  while (!actions_.empty() && actions_.begin()->first <= now_) {
    auto action = actions_.begin()->second;
    actions_.erase(actions_.begin());
    in_action_ = true;
    action();
    in_action_ = false;
  }
}

void Bench::step() {
  if (now_ > ps_t(settings.limit_us * 1e6))
    throw std::runtime_error(format("simulation limit of %.0f us reached", settings.limit_us));

  ps_t time = INT64_MAX;
  for (Clock &clock : clocks_) time = std::min(time, clock.next);
  now_ = time;
  context_->time(uint64_t(time));

  // Sample outputs for the rising clocks, then apply every edge at this time
  Clock *rising[8];
  int rising_count = 0;
  bool changed = false;
  for (Clock &clock : clocks_) {
    if (clock.next != time) continue;
    bool rise = !clock.level;
    if (rise && !clock.running) {
      clock.edge += 2;
      clock.next = clock.time_of(clock.edge);
      continue;
    }
    if (rise) {
      sample_before_edge(clock);
      rising[rising_count++] = &clock;
    }
    clock.level = rise;
    *clock.pin = rise;
    clock.edge++;
    clock.next = clock.time_of(clock.edge);
    changed = true;
  }
  if (!changed) return;
  dut_->eval();
  dump();

  // Drive the inputs that change after a rising edge
  for (int i = 0; i < rising_count; i++) {
    drive_after_edge(*rising[i]);
    rising[i]->cycles++;
  }
  if (rising_count) {
    dut_->eval();
    now_++;
    dump();
    now_--;
  }
  handle_commands();
  handle_datagrams();
}

void Bench::sample_before_edge(Clock &clock) {
  if (edge_probe) edge_probe(clock.id, now_);
  if (clock.id == WORD_LEFT || clock.id == WORD_RIGHT) {
    int first = clock.id == WORD_LEFT ? 0 : 16;
    for (int index = first; index < first + 16; index++) {
      DelayCell &cell = cells[index];
      int loadn = (dut_->delay_loadn >> index) & 1;
      if (!loadn && observing_) scan_load_at[first / 16] = now_;
      int move = (dut_->delay_move >> index) & 1;
      int direction = (dut_->delay_direction >> index) & 1;
      if (!loadn) cell.tap = 0;
      else if (move && !cell.last_move) cell.tap = std::clamp(cell.tap + (direction ? -1 : 1), 0, 127);
      cell.last_move = move;
      cell.cflag = (!direction && cell.tap == 127) || (direction && cell.tap == 0);
    }
  } else if (clock.id == OUT) {
    if (observing_) decoder.clock(clock.cycles, dut_->cmd_out_bits, now_);

    // Restart an edge clock on request
    int requests[2] = {dut_->restart_left, dut_->restart_right};
    for (int side = 0; side < 2; side++) {
      if (observing_ && requests[side] && !restart_seen_[side] && !restart_busy_[side]) {
        std::string domain = side ? "right" : "left";
        std::string clock_name = side ? "word_clk_right" : "word_clk_left";
        restart_busy_[side] = true;
        log_at(now_, "edge clock restart requested on the %s side", domain.c_str());
        set_lock(domain, false);
        stop_clock(clock_name, true);
        at(now_ + 200000, [this, clock_name] { stop_clock(clock_name, false); });
        at(now_ + 1000000, [this, side, domain] {
          set_lock(domain, true);
          restart_busy_[side] = false;
        });
      }
      restart_seen_[side] = requests[side];
    }
  } else if (clock.id == SYS && observing_) {
    phy.sample(dut_->rgmii_txd_rise, dut_->rgmii_txd_fall, dut_->rgmii_tx_ctl_rise, dut_->rgmii_tx_ctl_fall,
               now_);
    sample_taps(SYS);
    sample_sdram();
  } else if (clock.id == ENGINE && observing_) {
    sample_taps(ENGINE);
    sample_seed_phase();
  } else if (clock.id == RX && receive_watch) {
    receive_watch->sample();
  }
}

void Bench::sample_taps(ClockId clock) {
  auto *root = dut_->rootp;
  if (clock == ENGINE) {
    // The engine offers a word every cycle it has one and drops it when the pair FIFO is full
    if (!root->coinc_core__DOT__pair_valid_engine) return;
    uint64_t word = root->coinc_core__DOT__pair_data_engine;
    bool dropped = !root->coinc_core__DOT__pair_ready_engine;
    taps.engine.push_back(word);
    taps.engine_at.push_back(now_);
    taps.dropped.push_back(dropped);
    taps.drops += dropped;
    engine_stream.add(word, now_);
    return;
  }
  if (root->coinc_core__DOT__pair_valid_sys && root->coinc_core__DOT__pair_ready_sys) {
    taps.buffer_in.push_back(root->coinc_core__DOT__pair_data_sys);
    taps.last_buffer_in = now_;
    ring.backlog_peak = std::max(ring.backlog_peak, backlog());
  }
}

void Bench::sample_sdram() {
  sdram.sample(dut_->sdram_cke, dut_->sdram_cs_n, dut_->sdram_ras_n, dut_->sdram_cas_n, dut_->sdram_we_n,
               dut_->sdram_ba, dut_->sdram_addr, dut_->sdram_dqm, dut_->sdram_dq_out, dut_->sdram_dq_oe);

  // Follow the words held in the ring, two beats a word
  const SdramDevice::Stats &stats = sdram.device.stats();
  if (stats.write_beats != ring.last_write_beats) {
    ring.last_write_beats = stats.write_beats;
    ring.in_at_last_write = int64_t(taps.buffer_in.size());
    if (ring.first_parked < 0) ring.first_parked = now_;
  }
  int64_t words = std::max<int64_t>(0, (stats.write_beats - stats.read_beats - ring.offset_beats) / 2);
  if (words == 0 && ring.held > 0) {
    ring.empties++;
    ring.last_empty = now_;

    // Words that arrived after the last write can only be in write staging when the ring runs empty
    if (int64_t(taps.buffer_in.size()) > ring.in_at_last_write) ring.staged_empties++;
  }
  int64_t refreshes = stats.commands[SdramDevice::REFRESH_COMMAND];
  if (refreshes != ring.last_refreshes && words > 0) ring.loaded_refreshes++;
  ring.last_refreshes = refreshes;
  ring.held = words;
  ring.peak_words = std::max(ring.peak_words, words);
}

void Bench::drive_after_edge(Clock &clock) {
  if (clock.id == WORD_LEFT) sample_lanes(0, now_);
  else if (clock.id == WORD_RIGHT) sample_lanes(16, now_);
  else if (clock.id == SYS) dut_->sdram_dq_in = sdram.dq_in();
  else if (clock.id == RX) {
    uint8_t rise, fall, ctl_rise, ctl_fall;
    phy.drive(rise, fall, ctl_rise, ctl_fall, now_);
    dut_->rgmii_rxd_rise = rise;
    dut_->rgmii_rxd_fall = fall;
    dut_->rgmii_rx_ctl_rise = ctl_rise;
    dut_->rgmii_rx_ctl_fall = ctl_fall;
  }
}

void Bench::sample_lanes(int first, ps_t edge) {
  // Four samples per word cycle through each lane's delay line, earliest in bit 0
  uint32_t cflags = dut_->delay_cflag;
  for (int index = first; index < first + 16; index++) {
    DelayCell &cell = cells[index];
    int bits = 0;
    for (int k = 0; k < 4; k++) {
      ps_t sample = edge - REFERENCE_PS + k * BIT_PS - cell.tap * 25;
      bits |= lanes[index].value_at(sample, rng) << k;
    }
    dut_->lane_bits[index] = bits;
    cflags = (cflags & ~(1u << index)) | (uint32_t(cell.cflag) << index);
  }
  dut_->delay_cflag = cflags;
}

void Bench::handle_commands() {
  while (commands_seen_ < decoder.commands.size()) {
    const Command &command = decoder.commands[commands_seen_++];
    int64_t bit = 4 * command.execution_cycle;
    ps_t board_time = out_clock_->time_of(2 * command.execution_cycle);
    if (command.opcode == 1) {
      global_syncs++;
      time_zero.push_back(board_time);
      if (global_syncs == 1) schedule_bench_steps();
      for (FrontEnd &front_end : front_ends) front_end.global_sync(bit, command.value);
      log_at(now_, "global sync, value %u, executes at %.3f us", command.value, board_time / 1e6);

      // Place bench restarts on the new time base
      for (const std::string &line : settings.bench_events) {
        std::istringstream fields(line);
        std::string kind;
        long long sector = 0, bin = 0, offset = 0;
        fields >> kind >> sector >> bin >> offset;
        if (kind != "fe_restart" || sector < 0 || sector > 15) continue;
        FrontEnd &front_end = front_ends[sector];
        const Epoch &epoch = front_end.epochs.back();
        int64_t restart_bit = front_end.bit_of_bin(epoch, bin);
        front_end.restart(restart_bit, bin + offset);
        log_at(now_, "sector %lld front end will restart at bin %lld with its time %lld bins off", sector, bin,
               offset);
      }
    } else if (command.opcode == 2) {
      addressed_syncs++;
      front_ends[command.sector].addressed_sync(bit, command.value);
      log_at(now_, "addressed sync to sector %d, value %u, executes at %.3f us", command.sector, command.value,
             board_time / 1e6);
    } else {
      decoder.errors.push_back(format("unknown command opcode %d", command.opcode));
    }
  }
}

void Bench::handle_datagrams() {
  while (datagrams_seen_ < phy.datagrams.size()) {
    const ListDatagram &datagram = phy.datagrams[datagrams_seen_++];
    if (datagram.frame != next_frame) {
      if (datagram.frame == 0 && allow_frame_restart) {
        log_at(now_, "list-mode frame numbers restart at 0 after a sys_clk reset");
        stream.resync();
      } else {
        duplicate_frames++;
        stream.errors.push_back(format("%.3f us: list-mode frame %u, expected %u", datagram.at / 1e6,
                                       datagram.frame, next_frame));
      }
    }
    allow_frame_restart = false;
    next_frame = datagram.frame + 1;
    for (uint64_t word : datagram.words) {
      stream.add(word, datagram.at);
      received_words.push_back(word);
    }
  }
}

void Bench::run_until(ps_t time) {
  while (now_ < time) {
    run_actions();
    step();
  }
}

void Bench::run_for(double microseconds) { run_until(now_ + ps_t(microseconds * 1e6)); }

int Bench::leds() const { return dut_->led; }

bool Bench::wait_for(const std::function<bool()> &done, double timeout_us) {
  ps_t deadline = now_ + ps_t(timeout_us * 1e6);
  while (!done()) {
    if (now_ >= deadline) return false;
    run_actions();
    step();
  }
  return true;
}

Clock *find_clock(std::vector<Clock> &clocks, const std::string &name) {
  for (Clock &clock : clocks)
    if (name == clock.name) return &clock;
  throw std::runtime_error("no clock " + name);
}

void Bench::stop_clock(const std::string &name, bool stopped) { find_clock(clocks_, name)->running = !stopped; }

bool Bench::clock_running(const std::string &name) { return find_clock(clocks_, name)->running; }

void Bench::reset_sdram_model() {
  sdram.device.controller_reset();
  const SdramDevice::Stats &stats = sdram.device.stats();
  ring.offset_beats = stats.write_beats - stats.read_beats;
  beats_at_reset = stats.write_beats;
  log_at(now_, "SDRAM model: controller reset, contents dropped");
}

void Bench::set_clock_phase(const std::string &name, ps_t phase) {
  // Move every later edge, keeping the edge count, so the clock neither gains nor loses a cycle
  Clock *clock = find_clock(clocks_, name);
  ps_t before = clock->phase;
  clock->phase = phase;
  clock->next = std::max(now_ + 1, clock->time_of(clock->edge));
  log_at(now_, "%s phase moved from %lld to %lld ps, next rising edge %lld ps after an out_clk edge", name.c_str(),
         (long long)before, (long long)phase,
         (long long)floor_mod(clock->time_of(clock->edge + (clock->level ? 1 : 0)) - out_clock_->phase, REFERENCE_PS));
}

void Bench::set_lock(const std::string &domain, bool locked) {
  // A sys_clk reset initialises the SDRAM again; the model follows once the reset has reached the controller
  // The reset needs 8 sys_clk cycles to get there, so whoever stopped sys_clk schedules the model's reset.
  if (!locked && (domain == "sys" || domain == "reset")) {
    sys_reset_times.push_back(now_);
    in_at_reset = int64_t(taps.buffer_in.size());
    received_at_reset = int64_t(received_words.size());
    if (clocks_[SYS].running) at(now_ + 64000, [this] { reset_sdram_model(); });
  }
  if (domain == "left") dut_->locked_left = locked;
  else if (domain == "right") dut_->locked_right = locked;
  else if (domain == "engine") dut_->locked_engine = locked;
  else if (domain == "sys") dut_->locked_sys = locked;
  else if (domain == "reset") dut_->rst_n_async = locked;
  else throw std::runtime_error("no lock " + domain);
}

void Bench::power_up() {
  at(now_ + 1000000, [this] {
    for (const char *domain : {"left", "right", "engine", "sys"}) set_lock(domain, true);
  });
  at(now_ + 1500000, [this] {
    set_lock("reset", true);
    observing_ = true;
    log_at(now_, "locks asserted, reset released");
  });
}

Reply Bench::send_raw(uint16_t sequence, uint16_t boot, int operation, uint16_t address, uint32_t data,
                      double timeout_us) {
  Reply reply;
  size_t first = phy.answers.size();
  phy.send_udp(phy.host_port, 5000, register_request(sequence, boot, operation, address, data));
  const RegisterAnswer *found = nullptr;
  wait_for(
      [&] {
        for (size_t i = first; i < phy.answers.size(); i++)
          if (phy.answers[i].sequence == sequence) {
            found = &phy.answers[i];
            return true;
          }
        return false;
      },
      timeout_us);
  if (!found) return reply;
  reply.answer = *found;
  reply.status = found->status;
  reply.data = found->data;
  reply.boot = found->boot;
  if (found->address != address)
    phy.errors.push_back(format("answer to sequence %u carries address 0x%04x, request had 0x%04x", sequence,
                                found->address, address));
  return reply;
}

Reply Bench::access(int operation, uint16_t address, uint32_t data, bool retry_busy, double timeout_us,
                    int max_tries) {
  Reply reply;
  uint16_t sequence = next_sequence();
  int tries = 0, busy = 0, stale = 0;
  while (tries < max_tries) {
    tries++;
    reply = send_raw(sequence, boot_, operation, address, data, timeout_us);
    reply.tries = tries;
    if (reply.status == NO_ANSWER) {
      log_at(now_, "no answer to %s of 0x%04x (sequence %u), try %d of %d", operation == 1 ? "read" : "write",
             address, sequence, tries, max_tries);
      continue;
    }
    if (reply.status == STALE_BOOT && stale++ < 3) {
      log_at(now_, "boot number is %u, was %u", reply.boot, boot_);
      boot_ = reply.boot;
      sequence = next_sequence();
      tries--;
      continue;
    }
    boot_ = reply.boot;
    if (reply.status == BUSY && retry_busy && busy++ < 100) {
      tries--;
      run_for(5);
      continue;
    }
    return reply;
  }
  return reply;
}

uint32_t Bench::read(uint16_t address, bool *ok) {
  Reply reply = access(1, address, 0);
  bool good = reply.status == OK;
  if (ok) *ok = good;
  if (!good) {
    log_at(now_, "read of 0x%04x answered %s", address, status_name(reply.status));
    return 0xFFFFFFFF;
  }
  return reply.data;
}

bool Bench::write(uint16_t address, uint32_t data, int expect) {
  Reply reply = access(2, address, data);
  if (reply.status != expect) {
    log_at(now_, "write of 0x%08x to 0x%04x answered %s, expected %s", data, address, status_name(reply.status),
           status_name(expect));
    return false;
  }
  return true;
}

// Bridge signals opened by register_bridge.vlt, which only the real core has
#ifdef BRIDGE_UPSETS
#define BRIDGE_DOMAIN(d, name) dut_->rootp->coinc_core__DOT__network__DOT__bridge__DOT__g_domain__BRA__##d##__KET____DOT__##name

bool Bench::answer_launching(int domain) {
  switch (domain) {
    case 0: return BRIDGE_DOMAIN(0, answer_launch);
    case 1: return BRIDGE_DOMAIN(1, answer_launch);
    case 2: return BRIDGE_DOMAIN(2, answer_launch);
    case 3: return BRIDGE_DOMAIN(3, answer_launch);
  }
  throw std::runtime_error(format("no bridge domain %d", domain));
}

void Bench::upset_answer_word(int domain, int bit) {
  uint64_t flip = uint64_t(1) << bit;
  switch (domain) {
    case 0: BRIDGE_DOMAIN(0, held_answer) ^= flip; return;
    case 1: BRIDGE_DOMAIN(1, held_answer) ^= flip; return;
    case 2: BRIDGE_DOMAIN(2, held_answer) ^= flip; return;
    case 3: BRIDGE_DOMAIN(3, held_answer) ^= flip; return;
  }
  throw std::runtime_error(format("no bridge domain %d", domain));
}

#define ENGINE_REQUEST(name) dut_->rootp->coinc_core__DOT__engine__DOT__control__DOT__##name
#define ENGINE_TOP(name) dut_->rootp->coinc_core__DOT__engine__DOT__##name

// The rate counters read and write a word without forwarding, which holds only while seeds leave the stores in
// cycles 4 and 8 of the slice
void Bench::sample_seed_phase() {
  uint32_t valid = ENGINE_TOP(seed_valid);
  if (!valid) return;
  int cycle = ENGINE_TOP(slice_cycle);
  int count = __builtin_popcount(valid);
  seeds_seen += count;
  if (cycle == 4 || cycle == 8) return;
  seeds_misplaced += count;
  if (seeds_misplaced <= 5)
    misplaced_seeds.push_back(format("seed_valid 0x%04x in cycle %d of the slice at %.3f us", valid, cycle, now_ / 1e6));
  if (seeds_misplaced == 1) log_at(now_, "seed in cycle %d of the slice (seed_valid 0x%04x)", cycle, valid);
}

bool Bench::seed_phase_watched() { return true; }

int Bench::engine_request_state() { return ENGINE_REQUEST(request_state_bits); }

void Bench::upset_engine_request(bool address) {
  if (address) ENGINE_REQUEST(address_parity) ^= 1;
  else ENGINE_REQUEST(request_parity) ^= 1;
}
#else
void Bench::sample_seed_phase() {}
bool Bench::seed_phase_watched() { return false; }
bool Bench::answer_launching(int) { throw std::runtime_error("this core has no register bridge"); }
void Bench::upset_answer_word(int, int) { throw std::runtime_error("this core has no register bridge"); }
int Bench::engine_request_state() { throw std::runtime_error("this core has no engine request to watch"); }
void Bench::upset_engine_request(bool) { throw std::runtime_error("this core has no engine request to upset"); }
#endif

// Testbench entry point
#include <cstring>
#include <stdexcept>

#include "bench.h"
#include "verilated.h"

namespace {

void usage() {
  printf(
      "usage: coinc_tb [options]\n"
      "  --test NAME            case, buffer, script, replay, restart_run, domain_resets, domain_reset,\n"
      "                         rejoin, register_outcomes, pair_fifo_reset, latency_refused\n"
      "  --case DIR             case folder holding p0 .. p8\n"
      "  --script FILE          register script for --test script\n"
      "  --seed N               bench random seed\n"
      "  --symbol-offset N      front-end symbol offset (even), random (one for all) or mixed\n"
      "  --lane-delay PS        cable delay, or random\n"
      "  --lane-skew SECTOR PS  lane 1 of SECTOR returns PS after lane 0 (lane 0 later when negative)\n"
      "  --sector-delay SECTOR PS  command and lane cables of SECTOR, in place of --lane-delay\n"
      "  --clock-phase CLOCK PS phase of a clock at power-up (word_clk_left, out_clk, ...)\n"
      "  --latency-bits LOW HIGH  lanes of every --sector-delay sector must calibrate inside LOW to HIGH after mark 1\n"
      "  --latency-write L      latency that --test latency_refused writes with bit 31 set\n"
      "  --drift-ppm X          lane phase drift rate\n"
      "  --drift-limit-ps X     lane phase drift amplitude\n"
      "  --rx-ppm X             PHY oscillator offset\n"
      "  --train-us X           time given to lane training\n"
      "  --drain-us X           time after the last expected slice\n"
      "  --limit-us X           simulated time limit\n"
      "  --end-bin N            last bin of the case files\n"
      "  --traffic N M          first and last bin of the case traffic\n"
      "  --expect-no-pairs      the case expects no pairs\n"
      "  --hammer-sector N      write correction words of sector N during traffic\n"
      "  --reset-domain NAME    domain of --test domain_reset: engine, left, right, out, rx or sys\n"
      "  --reset-tries N        resets that domain_reset may take to place its access (8)\n"
      "  --watch-stalls         count the engine cycles in which a sector FIFO waits (--test case)\n"
      "  --watch-seed-drops     log every seed drop and explain differing pairs by them (--test case)\n"
      "  --seed-watch-ignore N  leave the first N seed drops out of the watch (check of the check)\n"
      "  --event LINE           bench event: lane_down LANE BIN BIN, fe_restart SECTOR BIN OFFSET,\n"
      "                         lane_error LANE SYMBOL, clock_phase BIN CLOCK PS\n"
      "  --event LINE           also: pause BIN QUANTA, buffer_read BIN, buffer_hold BIN, sys_reset BIN,\n"
      "                         ref_right_stop BIN NS\n"
      "  --event LINE           also: lane_symbols LANE BIN SYMBOL..., request BIN OPERATION ADDRESS DATA STATUS\n"
      "                         [ANSWER [MAGIC]], local_address BIN MAC_HIGH MAC_LOW IP, rx_error BIN BYTE [led],\n"
      "                         long_request BIN BYTES, lane_errors LANE BIN BIN RISE, syncs BIN SECTOR COUNT,\n"
      "                         engine_upset BIN OPERATION ADDRESS DATA STATUS\n"
      "  --drops-expected       the pair FIFO must drop words, counted word for word\n"
      "  --rate-upsets N        flip one bit in N rate counter words after the drain\n"
      "  --min-parked N         words the buffer test must see parked in the SDRAM\n"
      "  --buffer-capacity N    BUFFER_LEVEL while the input is held\n"
      "  --min-staged-empties N times the SDRAM ring must run empty with words in write staging\n"
      "  --min-loaded-refreshes N  AUTO REFRESH commands needed while the ring holds words\n"
      "  --sdram-extra-read-cycles N  read data N cycles later than doc/pins.rst gives\n"
      "  --no-random-init       start from zero instead of random state\n"
      "  --trace FILE           FST waveform (build with TRACE=1)\n"
      "  --watch-joined-us X    log SECTOR_JOINED changes, polled every X us\n"
      "  --trace-from-us X      start of the waveform\n");
}

}  // namespace

int main(int argc, char **argv) {
  Settings settings;
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("missing value for " + option);
      return argv[++i];
    };
    try {
      if (option == "--test") settings.test = value();
      else if (option == "--case") settings.case_folder = value();
      else if (option == "--script") settings.script = value();
      else if (option == "--seed") settings.seed = std::stoull(value());
      else if (option == "--symbol-offset") {
        std::string text = value();
        settings.symbol_offset = text == "random" ? -1 : text == "mixed" ? -2 : std::stoi(text);
        if (settings.symbol_offset > 8 || (settings.symbol_offset >= 0 && settings.symbol_offset % 2))
          throw std::runtime_error("symbol offset must be even, 0 to 8");
      } else if (option == "--lane-delay") {
        std::string text = value();
        settings.lane_delay_ps = text == "random" ? -1 : std::stoll(text);
      } else if (option == "--lane-skew") {
        int sector = std::stoi(value());
        if (sector < 0 || sector > 15) throw std::runtime_error("lane skew sector must be 0 to 15");
        settings.lane_skew_ps[sector] = std::stoll(value());
      } else if (option == "--sector-delay") {
        int sector = std::stoi(value());
        if (sector < 0 || sector > 15) throw std::runtime_error("sector delay sector must be 0 to 15");
        settings.sector_delay_ps[sector] = std::stoll(value());
      } else if (option == "--clock-phase") {
        std::string clock = value();
        settings.clock_phase_ps[clock] = std::stoll(value());
      } else if (option == "--latency-bits") {
        settings.latency_check = true;
        settings.latency_low = std::stoi(value());
        settings.latency_high = std::stoi(value());
      } else if (option == "--latency-write") {
        settings.latency_write = std::stoi(value());
      } else if (option == "--drift-ppm") settings.drift_ppm = std::stod(value());
      else if (option == "--drift-limit-ps") settings.drift_limit_ps = std::stod(value());
      else if (option == "--rx-ppm") settings.rx_ppm = std::stod(value());
      else if (option == "--train-us") settings.train_us = std::stod(value());
      else if (option == "--drain-us") settings.drain_us = std::stod(value());
      else if (option == "--limit-us") settings.limit_us = std::stod(value());
      else if (option == "--end-bin") settings.end_bin = std::stoll(value());
      else if (option == "--traffic") {
        settings.traffic_start_bin = std::stoll(value());
        settings.traffic_end_bin = std::stoll(value());
      } else if (option == "--expect-no-pairs") settings.expect_no_pairs = true;
      else if (option == "--hammer-sector") settings.hammer_sector = std::stoi(value());
      else if (option == "--reset-domain") settings.reset_domain = value();
      else if (option == "--reset-tries") settings.reset_tries = std::stoi(value());
      else if (option == "--watch-stalls") settings.watch_stalls = true;
      else if (option == "--watch-seed-drops") settings.watch_seed_drops = true;
      else if (option == "--seed-watch-ignore") settings.seed_watch_ignore = std::stoi(value());
      else if (option == "--event") settings.bench_events.push_back(value());
      else if (option == "--no-random-init") settings.random_init = false;
      else if (option == "--drops-expected") settings.drops_expected = true;
      else if (option == "--sdram-extra-read-cycles") settings.sdram_extra_read_cycles = std::stoi(value());
      else if (option == "--rate-upsets") settings.rate_upsets = std::stoi(value());
      else if (option == "--min-parked") settings.min_parked = std::stoll(value());
      else if (option == "--buffer-capacity") settings.buffer_capacity = std::stoll(value());
      else if (option == "--min-staged-empties") settings.min_staged_empties = std::stoll(value());
      else if (option == "--min-loaded-refreshes") settings.min_loaded_refreshes = std::stoll(value());
      else if (option == "--trace") settings.trace = value();
      else if (option == "--watch-joined-us") settings.watch_us = std::stod(value());
      else if (option == "--trace-from-us") settings.trace_from_us = std::stod(value());
      else if (option == "--help") {
        usage();
        return 0;
      } else if (option.rfind("+verilator", 0) == 0) {
        continue;
      } else {
        throw std::runtime_error("unknown option " + option);
      }
    } catch (const std::exception &error) {
      fprintf(stderr, "coinc_tb: %s\n", error.what());
      usage();
      return 2;
    }
  }
  if (settings.traffic_end_bin == 0) settings.traffic_end_bin = settings.end_bin;

  int result = 1;
  try {
    Bench bench(settings);
    printf("test %s, case %s, seed %llu\n", settings.test.c_str(),
           settings.case_folder.empty() ? "none" : settings.case_folder.c_str(), (unsigned long long)settings.seed);
    try {
      result = run_test(bench);
    } catch (const std::exception &error) {
      log_at(bench.now(), "stopped: %s", error.what());
      bench.tally.fail(error.what());
      bench.final_checks();
      result = bench.finish();
    }
  } catch (const std::exception &error) {
    printf("FAIL %s\n0 passed, 1 failed\n", error.what());
    result = 1;
  }
  return result;
}

// Upsets injected over VPI
#include <algorithm>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.h"
#include "verilated.h"
#include "verilated_vpi.h"

int core_main(int argc, char **argv);
int core_run_test(Bench &bench);

namespace {

struct FaultSettings {
  std::string mode = "none";
  int copy = 0;
  double at = 0.5;
  double interval_us = 1.0;
  uint64_t seed = 1;
  std::string only;
  std::string exclude;
  std::string target;
  bool list = false;
  bool expect_corrected = true;
  bool waiting = false;
};

FaultSettings faults;

struct Register {
  std::string path;
  std::string module;
  std::string unit;
  vpiHandle copies[3] = {nullptr, nullptr, nullptr};
  int width = 0;
};

struct Memory {
  std::string path;
  std::string module;
  std::vector<vpiHandle> words;
  int width = 0;
  int copy = -1;
  bool halves = false;
};

// Arrays whose upper half holds a copy of every word of the lower half
bool copied_halves(const std::string &module, const std::string &name) {
  return module == "sector_store" && name == "queue";
}

struct Counts {
  int64_t items = 0;
  int64_t words = 0;
  int64_t bits = 0;
};

bool is_copy_name(const std::string &name, int *copy) {
  // Write stages of a voted LUT RAM are copies too
  if ((name == "copy0" || name == "copy1" || name == "copy2") ||
      (name == "chain0" || name == "chain1" || name == "chain2") ||
      (name == "stage0" || name == "stage1" || name == "stage2")) {
    *copy = name.back() - '0';
    return true;
  }
  return false;
}

bool matches(const std::string &text, const std::string &path, const std::string &module) {
  return path.find(text) != std::string::npos || module == text;
}

bool selected(const std::string &path, const std::string &module) {
  if (!faults.only.empty() && !matches(faults.only, path, module)) return false;
  if (!faults.exclude.empty() && matches(faults.exclude, path, module)) return false;
  return true;
}

class Injector {
 public:
  explicit Injector(Bench &bench) : bench_(bench), rng_(faults.seed * 0x9E3779B97F4A7C15ull + 5) {}

  void enumerate() {
    walk(nullptr, "", "");
    std::map<std::string, Counts> by_module, by_unit, by_memory;
    for (const Register &reg : registers_) {
      for (auto *table : {&by_module[reg.module], &by_unit[reg.unit]}) {
        table->items++;
        table->bits += reg.width;
      }
    }
    for (const Memory &memory : memories_) {
      Counts &counts = by_memory[memory.module];
      counts.items++;
      counts.words += int64_t(memory.words.size());
      counts.bits += int64_t(memory.words.size()) * memory.width;
    }

    printf("fault targets: %zu triplicated registers, %zu memory arrays\n", registers_.size(), memories_.size());
    for (auto &entry : by_module)
      printf("  %-22s %6lld registers %7lld bits a copy\n", entry.first.c_str(), (long long)entry.second.items,
             (long long)entry.second.bits);
    printf("triplicated bits by owning module\n");
    for (auto &entry : by_unit)
      printf("  %-22s %6lld registers %7lld bits a copy\n", entry.first.c_str(), (long long)entry.second.items,
             (long long)entry.second.bits);
    printf("memory arrays by module\n");
    for (auto &entry : by_memory)
      printf("  %-22s %6lld arrays %8lld words %9lld bits\n", entry.first.c_str(), (long long)entry.second.items,
             (long long)entry.second.words, (long long)entry.second.bits);
    if (faults.list) {
      for (const Register &reg : registers_) printf("  register %s (%s) %d bits\n", reg.path.c_str(), reg.module.c_str(), reg.width);
      for (const Memory &memory : memories_)
        printf("  memory %s (%s) %zu x %d\n", memory.path.c_str(), memory.module.c_str(), memory.words.size(),
               memory.width);
    }
    fflush(stdout);
  }

  void arm() {
    bench_.tally.check(!registers_.empty() && !memories_.empty(),
                       format("%zu triplicated registers and %zu memory arrays found over VPI", registers_.size(),
                              memories_.size()));
    if (faults.mode == "none") return;
    bench_.at(bench_.now() + 1000000, [this] { wait_for_sync(); });
  }

  void final_checks() {
    Tally &tally = bench_.tally;
    log_at(bench_.now(), "fault checks, mode %s", faults.mode.c_str());

    // Every planned flip must have landed
    if (faults.mode != "none") {
      tally.check(planned_ > 0 && planned_ == applied_ && readback_errors_ == 0,
                  format("%lld of %lld planned bit flips applied in %lld %s, %lld read back wrong",
                         (long long)applied_, (long long)planned_, (long long)touched_.size(),
                         memory_mode() ? "memory words" : "register copies", (long long)readback_errors_));
    }

    if (faults.waiting)
      tally.check(waited_words_ > 0, format("the upsets met %lld words waiting in crossing FIFO arrays",
                                            (long long)waited_words_));

    bool ok_corrected = false, ok_uncorrectable = false, ok_list = false;
    uint32_t corrected = bench_.read(0x00A5, &ok_corrected);
    uint32_t uncorrectable = bench_.read(0x00A6, &ok_uncorrectable);
    uint32_t list_ecc = bench_.read(0x0108, &ok_list);
    uint32_t list_corrected = list_ecc & 0xFFFF, list_uncorrectable = list_ecc >> 16;
    log_at(bench_.now(), "ECC_CORRECTED %u, ECC_UNCORRECTABLE %u, LIST_ECC %u corrected and %u uncorrectable",
           corrected, uncorrectable, list_corrected, list_uncorrectable);
    tally.check(ok_uncorrectable && uncorrectable == 0, format("ECC_UNCORRECTABLE is 0 (%u)", uncorrectable));

    // The list-mode buffer counts in LIST_ECC, every other memory in ECC_CORRECTED
    if (memory_mode() && faults.expect_corrected)
      tally.check(ok_corrected && ok_list && corrected + list_corrected > 0,
                  format("ECC_CORRECTED and LIST_ECC rose to %u and %u after the upsets", corrected, list_corrected));
  }

 private:
  static bool single_copy(const Memory &memory, size_t index) {
    if (memory.halves) {
      size_t half = memory.words.size() / 2;
      return index / half == index % half % 2;
    }
    return memory.copy < 0 || int(index % 3) == memory.copy;
  }

  bool memory_mode() const { return faults.mode == "ram" || faults.mode == "ram_rate"; }

  void walk(vpiHandle scope, const std::string &path, const std::string &module) {
    vpiHandle variables = vpi_iterate(vpiReg, scope);
    std::map<std::string, Register> found;
    while (variables) {
      vpiHandle variable = vpi_scan(variables);
      if (!variable) break;
      int type = vpi_get(vpiType, variable);
      std::string name = vpi_get_str(vpiName, variable);
      std::string full = vpi_get_str(vpiFullName, variable);
      int copy = 0;
      if (type == vpiRegArray) {
        Memory memory;
        memory.path = full;
        memory.module = module;
        if (name.size() == 9 && name.rfind("copy", 0) == 0 && name.compare(5, 4, "_ram") == 0 && name[4] >= '0' &&
            name[4] <= '2')
          memory.copy = name[4] - '0';
        memory.halves = copied_halves(module, name);
        collect_words(variable, memory);
        if (!memory.words.empty()) memories_.push_back(memory);
      } else if ((type == vpiReg || type == vpiBitVar) && is_copy_name(name, &copy)) {
        Register &reg = found[path];
        reg.copies[copy] = variable;
        reg.width = vpi_get(vpiSize, variable);
      }
    }
    for (auto &entry : found) {
      Register &reg = entry.second;
      if (!reg.copies[0] || !reg.copies[1] || !reg.copies[2])
        throw std::runtime_error("incomplete copy set in " + path);
      reg.path = path;
      reg.module = module;
      size_t dot = path.rfind('.');
      std::string parent = dot == std::string::npos ? "" : path.substr(0, dot);
      reg.unit = modules_.count(parent) ? modules_[parent] : "top";
      registers_.push_back(reg);
    }

    // Generate blocks are internal scopes, not modules
    for (int kind : {vpiModule, vpiInternalScope}) {
      vpiHandle children = vpi_iterate(kind, scope);
      while (children) {
        vpiHandle child = vpi_scan(children);
        if (!child) break;
        std::string child_path = vpi_get_str(vpiFullName, child);
        if (!visited_.insert(child_path).second) continue;
        const char *definition = kind == vpiModule ? vpi_get_str(vpiDefName, child) : nullptr;
        std::string child_module = definition ? definition : module;
        modules_[child_path] = child_module;
        walk(child, child_path, child_module);
      }
    }
  }

  void collect_words(vpiHandle array, Memory &memory) {
    int size = vpi_get(vpiSize, array);
    for (int index = 0; index < size; index++) {
      vpiHandle word = vpi_handle_by_index(array, index);
      if (!word) throw std::runtime_error(format("no word %d in %s", index, memory.path.c_str()));
      if (vpi_get(vpiType, word) == vpiRegArray) {
        collect_words(word, memory);
        continue;
      }
      memory.width = vpi_get(vpiSize, word);
      memory.words.push_back(word);
    }
  }

  // Flip the given bits of one object and read it back
  void flip(vpiHandle handle, int width, const std::vector<int> &bits) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    int chunks = (width + 31) / 32;
    std::vector<s_vpi_vecval> words(value.value.vector, value.value.vector + chunks);
    for (int bit : bits) words[bit / 32].aval ^= 1u << (bit % 32);

    s_vpi_value update;
    update.format = vpiVectorVal;
    update.value.vector = words.data();
    vpi_put_value(handle, &update, nullptr, vpiNoDelay);

    s_vpi_value check;
    check.format = vpiVectorVal;
    vpi_get_value(handle, &check);
    for (int chunk = 0; chunk < chunks; chunk++) {
      uint32_t mask = chunk + 1 < chunks || width % 32 == 0 ? 0xFFFFFFFFu : (1u << (width % 32)) - 1;
      if ((check.value.vector[chunk].aval ^ words[chunk].aval) & mask) {
        readback_errors_++;
        break;
      }
    }
    applied_ += int64_t(bits.size());
    touched_.insert(handle);
  }

  std::vector<int> all_bits(int width) {
    std::vector<int> bits(width);
    for (int bit = 0; bit < width; bit++) bits[bit] = bit;
    return bits;
  }

  void flip_every_word() {
    for (const Memory &memory : memories_) {
      if (!selected(memory.path, memory.module)) continue;
      for (size_t index = 0; index < memory.words.size(); index++)
        if (single_copy(memory, index)) flip(memory.words[index], memory.width, {int(rng_.range(0, memory.width - 1))});
    }
    log_at(bench_.now(), "flipped one bit in each of %zu memory words", touched_.size());
  }

  // Pair each selected crossing FIFO array with its two Gray pointers
  void find_fifos() {
    std::map<std::string, const Register *> by_path;
    for (const Register &reg : registers_) by_path[reg.path] = &reg;
    for (const Memory &memory : memories_) {
      if (!selected(memory.path, memory.module) || memory.module != "cdc_fifo") continue;
      std::string scope = memory.path.substr(0, memory.path.rfind(".gen_output"));
      if (scope.rfind("TOP.", 0) == 0) scope = scope.substr(4);
      auto write = by_path.find(scope + ".wr_gray_reg");
      auto read = by_path.find(scope + ".rd_gray_reg");
      if (write != by_path.end() && read != by_path.end()) fifos_.push_back({write->second, read->second});
    }
    log_at(bench_.now(), "watching the fill of %zu crossing FIFO arrays", fifos_.size());
    if (fifos_.empty()) bench_.tally.fail("--fault-waiting selects no crossing FIFO array");
  }

  static uint32_t value_of(vpiHandle handle) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    return value.value.vector[0].aval;
  }

  static uint32_t from_gray(uint32_t gray) {
    uint32_t binary = 0;
    for (; gray; gray >>= 1) binary ^= gray;
    return binary;
  }

  // Flip once a word waits in an array, between its write and its fetch
  void wait_for_word() {
    int64_t words = 0, arrays = 0;
    for (const auto &fifo : fifos_) {
      uint32_t mask = (1u << fifo.first->width) - 1;
      uint32_t held = (from_gray(value_of(fifo.first->copies[0])) - from_gray(value_of(fifo.second->copies[0]))) & mask;
      words += held;
      arrays += held != 0;
    }
    if (words > 0) {
      log_at(bench_.now(), "%lld words wait in %lld crossing FIFO arrays", (long long)words, (long long)arrays);
      waited_words_ = words;
      flip_every_word();
      return;
    }
    if (bench_.now() >= traffic_end_) {
      log_at(bench_.now(), "no word waited in a crossing FIFO array before the traffic ended");
      return;
    }
    bench_.at(bench_.now() + 1000, [this] { wait_for_word(); });
  }

  void wait_for_sync() {
    if (bench_.global_syncs == 0) {
      bench_.at(bench_.now() + 1000000, [this] { wait_for_sync(); });
      return;
    }
    ps_t start = bench_.bin_time(bench_.settings.traffic_start_bin);
    ps_t end = bench_.bin_time(bench_.settings.traffic_end_bin);
    ps_t middle = start + ps_t(faults.at * double(end - start));
    log_at(bench_.now(), "traffic from %.1f to %.1f us, upsets from mode %s", start / 1e6, end / 1e6,
           faults.mode.c_str());

    if (faults.mode == "copy") {
      planned_ = 0;
      for (const Register &reg : registers_)
        if (selected(reg.path, reg.module)) planned_ += reg.width;
      bench_.at(middle, [this] {
        for (const Register &reg : registers_)
          if (selected(reg.path, reg.module)) flip(reg.copies[faults.copy], reg.width, all_bits(reg.width));
        log_at(bench_.now(), "inverted copy %d of %zu registers, %lld bits", faults.copy, touched_.size(),
               (long long)applied_);
      });
    } else if (faults.mode == "random_copy") {
      for (const Register &reg : registers_) {
        if (!selected(reg.path, reg.module)) continue;
        ps_t when = start + ps_t(rng_.uniform() * double(end - start));
        int bit = int(rng_.range(0, reg.width - 1));
        planned_++;
        const Register *target = &reg;
        bench_.at(when, [this, target, bit] { flip(target->copies[faults.copy], target->width, {bit}); });
      }
      log_at(bench_.now(), "%lld single-bit upsets in copy %d scheduled over the traffic", (long long)planned_,
             faults.copy);
      bench_.at(end, [this] { log_at(bench_.now(), "%lld upsets applied", (long long)applied_); });
    } else if (faults.mode == "double") {
      std::vector<const Register *> targets;
      for (const Register &reg : registers_)
        if (!faults.target.empty() && reg.path.find(faults.target) != std::string::npos) targets.push_back(&reg);
      for (const Register *reg : targets) planned_ += 2 * reg->width;
      if (targets.empty()) bench_.tally.fail("no register matches --fault-target '" + faults.target + "'");
      bench_.at(middle, [this, targets] {
        for (const Register *reg : targets) {
          flip(reg->copies[0], reg->width, all_bits(reg->width));
          flip(reg->copies[1], reg->width, all_bits(reg->width));
          log_at(bench_.now(), "inverted copies 0 and 1 of %s", reg->path.c_str());
        }
      });
    } else if (faults.mode == "ram") {
      // Upset each word of a triplicated LUT RAM in one copy only, taking the
      // copies in turn, because two copies of one word would defeat its voter.
      // The same holds for a word and its copy in the other half of an array.
      for (const Memory &memory : memories_)
        if (selected(memory.path, memory.module))
          for (size_t index = 0; index < memory.words.size(); index++) planned_ += single_copy(memory, index);
      if (faults.waiting) {
        find_fifos();
        traffic_end_ = end;
        bench_.at(middle, [this] { wait_for_word(); });
      } else {
        bench_.at(middle, [this] { flip_every_word(); });
      }
    } else if (faults.mode == "ram_rate") {
      std::vector<std::pair<const Memory *, vpiHandle>> pool;
      for (const Memory &memory : memories_)
        if (selected(memory.path, memory.module))
          for (vpiHandle word : memory.words) pool.push_back({&memory, word});
      if (pool.empty()) bench_.tally.fail("no memory word selected");
      ps_t step = ps_t(faults.interval_us * 1e6);
      std::set<size_t> used;
      for (ps_t when = start; when < end && !pool.empty(); when += step) {
        size_t pick = size_t(rng_.range(0, int64_t(pool.size()) - 1));
        if (!used.insert(pick).second) continue;
        const Memory *memory = pool[pick].first;
        vpiHandle word = pool[pick].second;
        int bit = int(rng_.range(0, memory->width - 1));
        planned_++;
        bench_.at(when, [this, memory, word, bit] { flip(word, memory->width, {bit}); });
      }
      log_at(bench_.now(), "%lld single-bit memory upsets scheduled, one every %.2f us", (long long)planned_,
             faults.interval_us);
    } else {
      bench_.tally.fail("unknown fault mode " + faults.mode);
    }
  }

  Bench &bench_;
  Rng rng_;
  std::vector<Register> registers_;
  std::vector<Memory> memories_;
  std::map<std::string, std::string> modules_;
  std::set<std::string> visited_;
  int64_t planned_ = 0;
  int64_t applied_ = 0;
  int64_t readback_errors_ = 0;
  std::set<vpiHandle> touched_;
  std::vector<std::pair<const Register *, const Register *>> fifos_;
  ps_t traffic_end_ = 0;
  int64_t waited_words_ = 0;
};

void usage() {
  printf(
      "fault options, all others go to the core testbench:\n"
      "  --fault-mode M         none, copy, random_copy, double, ram, ram_rate\n"
      "  --fault-copy K         copy or chain index for copy and random_copy\n"
      "  --fault-at X           fraction of the traffic window for one-shot upsets (0.5)\n"
      "  --fault-interval-us X  spacing of ram_rate upsets\n"
      "  --fault-seed N         seed of the fault choices\n"
      "  --fault-only TEXT      only targets whose path contains TEXT or whose module is TEXT\n"
      "  --fault-exclude TEXT   skip targets whose path contains TEXT or whose module is TEXT\n"
      "  --fault-target TEXT    registers upset in two copies for double\n"
      "  --fault-no-ecc-rise    do not require ECC_CORRECTED to rise (arrays without ECC)\n"
      "  --fault-waiting        in ram mode, upset at the first instant from --fault-at on\n"
      "                         where a word waits in a selected crossing FIFO array\n"
      "  --fault-list           print every target\n");
}

}  // namespace

int run_test(Bench &bench) {
  bench.settings.upsets = faults.mode != "none";
  Injector injector(bench);
  try {
    injector.enumerate();
  } catch (const std::exception &error) {
    bench.tally.fail(std::string("fault target search: ") + error.what());
    return bench.finish();
  }
  injector.arm();
  core_run_test(bench);
  injector.final_checks();
  return bench.finish();
}

int main(int argc, char **argv) {
  std::vector<char *> passed = {argv[0]};
  for (int i = 1; i < argc; i++) {
    std::string option = argv[i];
    if (option.rfind("--fault-", 0) != 0) {
      passed.push_back(argv[i]);
      if (option == "--help") usage();
      continue;
    }
    if (option == "--fault-list" || option == "--fault-no-ecc-rise" || option == "--fault-waiting") {
      faults.list |= option == "--fault-list";
      faults.expect_corrected &= option != "--fault-no-ecc-rise";
      faults.waiting |= option == "--fault-waiting";
      continue;
    }
    if (i + 1 >= argc) {
      fprintf(stderr, "coinc_faults_tb: missing value for %s\n", option.c_str());
      return 2;
    }
    std::string value = argv[++i];
    if (option == "--fault-mode") faults.mode = value;
    else if (option == "--fault-copy") faults.copy = std::stoi(value);
    else if (option == "--fault-at") faults.at = std::stod(value);
    else if (option == "--fault-interval-us") faults.interval_us = std::stod(value);
    else if (option == "--fault-seed") faults.seed = std::stoull(value);
    else if (option == "--fault-only") faults.only = value;
    else if (option == "--fault-exclude") faults.exclude = value;
    else if (option == "--fault-target") faults.target = value;
    else {
      fprintf(stderr, "coinc_faults_tb: unknown option %s\n", option.c_str());
      usage();
      return 2;
    }
  }
  if (faults.copy < 0 || faults.copy > 2) {
    fprintf(stderr, "coinc_faults_tb: --fault-copy must be 0, 1 or 2\n");
    return 2;
  }
  return core_main(int(passed.size()), passed.data());
}

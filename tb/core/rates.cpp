// Rate counter checks
#include <algorithm>
#include <fstream>
#include <regex>
#include <set>
#include <sstream>

#include "bench.h"
#include "codes.h"
#include "rates.h"
#include "verilated.h"
#include "verilated_vpi.h"

namespace {

constexpr int SECTORS = 16;
constexpr int CRYSTALS = 512;
constexpr int COUNTERS = SECTORS * CRYSTALS;
constexpr uint16_t RATE_BASE = 0x2000;
constexpr int WORD_BITS = 36;
constexpr ps_t READ_GUARD_PS = 5000000;

struct Counter {
  uint32_t data = 0;
  codes::Ecc ecc = codes::Ecc::clean;
};

std::string where(int index) { return format("sector %d crystal %d", index / CRYSTALS, index % CRYSTALS); }

std::string listed(const std::vector<std::string> &lines, size_t count = 5) {
  std::string text;
  for (size_t i = 0; i < lines.size() && i < count; i++) text += "\n    " + lines[i];
  if (lines.size() > count) text += format("\n    ... %zu more", lines.size() - count);
  return text;
}

bool is_rate_module(const char *name) { return name && std::string(name).rfind("rate", 0) == 0; }

// Rate counter memories reached over VPI
class Backdoor {
 public:
  void find() {
    walk(nullptr, false);
    arrange();
  }

  bool present() const { return !arrays_.empty(); }
  bool usable() const { return counters_.size() == size_t(COUNTERS); }
  const std::string &problem() const { return problem_; }
  const std::string &layout() const { return layout_; }

  std::vector<Counter> read_all() const {
    std::vector<Counter> words(COUNTERS);
    for (int index = 0; index < COUNTERS; index++) {
      s_vpi_value value;
      value.format = vpiVectorVal;
      vpi_get_value(counters_[index], &value);
      uint64_t raw = uint64_t(value.value.vector[0].aval) | uint64_t(value.value.vector[1].aval & 0xF) << 32;
      uint64_t data = 0;
      words[index].ecc = codes::secded_decode(raw, 29, 7, data);
      words[index].data = uint32_t(data);
    }
    return words;
  }

  // Flip one bit of a counter word in place, as an upset of the block would
  bool flip(int index, int bit) {
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(counters_[index], &value);
    s_vpi_vecval vector[2] = {value.value.vector[0], value.value.vector[1]};
    vector[bit / 32].aval ^= uint32_t(1) << (bit % 32);
    value.value.vector = vector;
    vpi_put_value(counters_[index], &value, nullptr, vpiNoDelay);
    return !vpi_chk_error(nullptr);
  }

 private:
  struct Array {
    std::string path;
    std::vector<vpiHandle> words;
    int width = 0;
    int index = -1;
  };

  void walk(vpiHandle scope, bool inside) {
    if (inside) {
      vpiHandle variables = vpi_iterate(vpiReg, scope);
      while (variables) {
        vpiHandle variable = vpi_scan(variables);
        if (!variable) break;
        if (vpi_get(vpiType, variable) != vpiRegArray) continue;
        Array array;
        array.path = vpi_get_str(vpiFullName, variable);
        collect(variable, array);
        if (!array.words.empty()) arrays_.push_back(array);
      }
    }

    // Generate blocks are internal scopes and keep the module of their parent
    for (int kind : {vpiModule, vpiInternalScope}) {
      vpiHandle children = vpi_iterate(kind, scope);
      while (children) {
        vpiHandle child = vpi_scan(children);
        if (!child) break;
        if (!visited_.insert(vpi_get_str(vpiFullName, child)).second) continue;
        bool rate = kind == vpiModule && is_rate_module(vpi_get_str(vpiDefName, child));
        walk(child, inside || rate);
      }
    }
  }

  void collect(vpiHandle array, Array &found) {
    int size = vpi_get(vpiSize, array);
    for (int index = 0; index < size; index++) {
      vpiHandle word = vpi_handle_by_index(array, index);
      if (!word) return;
      if (vpi_get(vpiType, word) == vpiRegArray) {
        collect(word, found);
        continue;
      }
      found.width = vpi_get(vpiSize, word);
      found.words.push_back(word);
    }
  }

  // Take the sector of each block from the last generate index in its path
  static int last_index(const std::string &path) {
    static const std::regex pattern(R"(\[(\d+)\]|__BRA__(\d+)__KET__)");
    int index = -1;
    for (std::sregex_iterator it(path.begin(), path.end(), pattern), end; it != end; ++it)
      index = std::stoi((*it)[1].matched ? (*it)[1].str() : (*it)[2].str());
    return index;
  }

  void arrange() {
    if (arrays_.empty()) return;
    std::vector<std::string> shapes;
    bool widths = true;
    for (Array &array : arrays_) {
      array.index = last_index(array.path.substr(0, array.path.rfind('.')));
      shapes.push_back(format("%s: %zu x %d", array.path.c_str(), array.words.size(), array.width));
      widths &= array.width == WORD_BITS;
    }

    // One block per sector, or one array of every counter
    if (widths && arrays_.size() == 1 && arrays_[0].words.size() == size_t(COUNTERS)) {
      counters_ = arrays_[0].words;
      layout_ = "one array of 8,192 words";
      return;
    }
    std::set<int> sectors;
    bool blocks = widths && arrays_.size() == size_t(SECTORS);
    for (const Array &array : arrays_) {
      blocks &= array.words.size() == size_t(CRYSTALS) && array.index >= 0 && array.index < SECTORS;
      sectors.insert(array.index);
    }
    if (blocks && sectors.size() == size_t(SECTORS)) {
      counters_.assign(COUNTERS, nullptr);
      for (const Array &array : arrays_)
        std::copy(array.words.begin(), array.words.end(), counters_.begin() + array.index * CRYSTALS);
      layout_ = format("16 blocks of 512 words, %s to %s", arrays_.front().path.c_str(), arrays_.back().path.c_str());
      return;
    }
    problem_ = "the arrays under the rate modules are neither 16 blocks of 512 x 36 with sector indices 0 to 15 "
               "nor one array of 8,192 x 36" + listed(shapes, 20);
  }

  std::vector<Array> arrays_;
  std::vector<vpiHandle> counters_;
  std::set<std::string> visited_;
  std::string problem_;
  std::string layout_;
};

// Expected words of the symbol phases in use, zero where rates.txt lists none
bool load_expected(Bench &bench, std::vector<uint32_t> &expected) {
  std::set<int> phases;
  for (FrontEnd &front_end : bench.front_ends) phases.insert(front_end.last_phase());
  std::vector<std::string> errors;
  bool first = true;
  for (int phase : phases) {
    std::string path = format("%s/p%d/rates.txt", bench.settings.case_folder.c_str(), phase);
    std::ifstream in(path);
    if (!in) {
      errors.push_back("cannot read " + path);
      continue;
    }
    std::vector<uint32_t> words(COUNTERS, 0);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
      number++;
      std::istringstream fields(line);
      std::string kind, rest;
      long long sector = -1, crystal = -1, value = -1;
      if (!(fields >> kind >> sector >> crystal >> value) || kind != "rate" || (fields >> rest) || sector < 0 ||
          sector >= SECTORS || crystal < 0 || crystal >= CRYSTALS || value <= 0 || value >= (1ll << 29)) {
        errors.push_back(format("%s:%d: cannot parse '%s'", path.c_str(), number, line.c_str()));
        continue;
      }
      words[sector * CRYSTALS + crystal] = uint32_t(value);
    }
    if (first) expected = words;
    else if (words != expected) errors.push_back(format("rates.txt of phase %d differs from the first phase", phase));
    first = false;
  }
  bench.tally.check(errors.empty() && !first, "expected rate counters parse" + listed(errors));
  return errors.empty() && !first;
}

// Decide from the memories and the register whether the counters are built
bool counters_built(Bench &bench, const Backdoor &backdoor, int status, const char *when) {
  if (!backdoor.present() && status == BAD_ADDRESS) {
    log_at(bench.now(), "rate counters %s not checked", when);
    printf("SKIP rate counters %s: no rate counter memory in the build (no array under a module named rate*) "
           "and RATE_COUNT answers BAD_ADDRESS\n", when);
    fflush(stdout);
    return false;
  }
  if (!backdoor.present()) {
    bench.tally.fail(format("rate counters %s: RATE_COUNT answers %s but no rate counter memory was found "
                            "under a module named rate*", when, status_name(status)));
    return false;
  }
  if (!backdoor.usable()) bench.tally.fail("rate counter memories: " + backdoor.problem());
  if (status != OK)
    bench.tally.fail(format("rate counters %s: the memories are built but RATE_COUNT answers %s", when,
                            status_name(status)));
  return true;
}

}  // namespace

void check_rates_cleared(Bench &bench) {
  log_at(bench.now(), "rate counters after the run start");
  Backdoor backdoor;
  backdoor.find();
  Reply probe = bench.access(1, RATE_BASE, 0);
  if (!counters_built(bench, backdoor, probe.status, "after the run start")) return;

  if (backdoor.usable()) {
    std::vector<std::string> wrong;
    std::vector<Counter> words = backdoor.read_all();
    for (int index = 0; index < COUNTERS; index++)
      if (words[index].data || words[index].ecc != codes::Ecc::clean)
        wrong.push_back(format("%s holds 0x%08x (%s)", where(index).c_str(), words[index].data,
                               codes::ecc_name(words[index].ecc)));
    bench.tally.check(wrong.empty(), format("every rate counter word is a clean zero after the run start (%zu not, "
                                            "%s)", wrong.size(), backdoor.layout().c_str()) + listed(wrong));
  }
  if (probe.status != OK) return;

  // Read a few counters that the case will fill, while its traffic has not begun
  std::vector<int> sample = {0};
  std::vector<uint32_t> expected;
  if (!bench.settings.case_folder.empty() && load_expected(bench, expected)) {
    std::vector<int> order(COUNTERS);
    for (int index = 0; index < COUNTERS; index++) order[index] = index;
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return expected[a] > expected[b]; });
    for (int index : order)
      if (expected[index] && index && sample.size() < 4) sample.push_back(index);
  }
  std::vector<std::string> wrong;
  size_t read = 0;
  ps_t traffic = bench.bin_time(bench.settings.traffic_start_bin) - READ_GUARD_PS;
  for (int index : sample) {
    if (bench.now() >= traffic) break;
    bool ok = false;
    uint32_t value = index ? bench.read(uint16_t(RATE_BASE + index), &ok) : probe.data;
    ok |= index == 0;
    read++;
    if (!ok || value) wrong.push_back(format("%s reads %s", where(index).c_str(), ok ? format("0x%08x", value).c_str() : "nothing"));
  }
  bench.tally.check(read > 0 && wrong.empty(),
                    format("RATE_COUNT reads zero after the run start for %zu crystals", read) + listed(wrong));
}

void check_rates_counting(Bench &bench) {
  log_at(bench.now(), "rate counters before the restart");
  Backdoor backdoor;
  backdoor.find();
  Reply probe = bench.access(1, RATE_BASE, 0);
  if (!counters_built(bench, backdoor, probe.status, "before the restart") || !backdoor.usable()) return;
  int64_t total = 0;
  int counted = 0;
  for (const Counter &word : backdoor.read_all()) {
    total += word.data & 0x0FFFFFFF;
    counted += word.data != 0;
  }
  bench.tally.check(counted > 0, format("rate counters hold %lld singles on %d crystals before the restart",
                                        (long long)total, counted));
}

void upset_rates(Bench &bench, int count) {
  log_at(bench.now(), "upsetting %d rate counter words", count);
  std::vector<uint32_t> expected;
  if (!load_expected(bench, expected)) return;
  Backdoor backdoor;
  backdoor.find();
  if (!backdoor.usable()) {
    bench.tally.fail("rate counter upsets: the memories cannot be reached" +
                     (backdoor.present() ? ": " + backdoor.problem() : std::string()));
    return;
  }
  bool ok_before = false;
  uint32_t before = bench.read(0x00A5, &ok_before);

  // Take half the words from counted crystals and half from idle ones, one
  // bit each over the data and check bits, while no increment is in flight
  Rng pick(bench.settings.seed * 0x9E3779B97F4A7C15ull + 5);
  std::vector<int> counted, idle;
  for (int index = 0; index < COUNTERS; index++) (expected[index] ? counted : idle).push_back(index);
  std::set<int> chosen;
  for (int i = 0; int(chosen.size()) < count && i < 100 * count; i++) {
    std::vector<int> &pool = (chosen.size() % 2 == 0 && !counted.empty()) ? counted : idle;
    chosen.insert(pool[pick.range(0, int64_t(pool.size()) - 1)]);
  }
  std::vector<std::string> unflipped;
  int bit = int(pick.range(0, WORD_BITS - 1));
  for (int index : chosen) {
    bit = (bit + 7) % WORD_BITS;
    if (!backdoor.flip(index, bit)) unflipped.push_back(format("%s bit %d not written", where(index).c_str(), bit));
  }
  std::vector<Counter> words = backdoor.read_all();
  for (int index : chosen)
    if (words[index].ecc != codes::Ecc::corrected)
      unflipped.push_back(format("%s reads back %s", where(index).c_str(), codes::ecc_name(words[index].ecc)));
  bench.tally.check(int(chosen.size()) == count && unflipped.empty(),
                    format("%zu of %d rate counter words hold a single-bit error", chosen.size() -
                           std::min(chosen.size(), unflipped.size()), count) + listed(unflipped));

  // Let the scrub visit every word at least twice, 51.2 us a pass
  bench.run_for(200);
  bool ok_after = false, ok_lost = false;
  uint32_t after = bench.read(0x00A5, &ok_after);
  uint32_t lost = bench.read(0x00A6, &ok_lost);
  bench.tally.check(ok_before && ok_after && after - before == uint32_t(count),
                    format("ECC_CORRECTED rose by %d for %d corrected rate counter words (%u to %u)",
                           int(after - before), count, before, after));
  bench.tally.check(ok_lost && lost == 0, format("ECC_UNCORRECTABLE is 0 after the rate counter upsets (%u)", lost));

  std::vector<std::string> dirty;
  words = backdoor.read_all();
  for (int index : chosen)
    if (words[index].ecc != codes::Ecc::clean)
      dirty.push_back(format("%s still reads %s", where(index).c_str(), codes::ecc_name(words[index].ecc)));
  bench.tally.check(dirty.empty(), format("the scrub wrote back every upset rate counter word (%zu not)",
                                          dirty.size()) + listed(dirty));
}

void check_rates(Bench &bench) {
  log_at(bench.now(), "rate counters against the model");
  std::vector<uint32_t> expected;
  if (!load_expected(bench, expected)) return;
  Backdoor backdoor;
  backdoor.find();
  Reply probe = bench.access(1, RATE_BASE, 0);
  if (!counters_built(bench, backdoor, probe.status, "after the case")) return;

  // Every counter through the memories
  std::vector<Counter> words;
  if (backdoor.usable()) {
    words = backdoor.read_all();
    std::vector<std::string> wrong;
    int counted = 0, corrected = 0;
    for (int index = 0; index < COUNTERS; index++) {
      counted += expected[index] != 0;
      corrected += words[index].ecc == codes::Ecc::corrected;
      if (words[index].ecc == codes::Ecc::uncorrectable || words[index].data != expected[index])
        wrong.push_back(format("%s holds 0x%08x (%s), expected 0x%08x", where(index).c_str(), words[index].data,
                               codes::ecc_name(words[index].ecc), expected[index]));
    }
    bench.tally.check(wrong.empty(), format("%d rate counters in the memories agree with the model (%zu differ, "
                                            "%d expected not zero, %d words corrected on the read)",
                                            COUNTERS, wrong.size(), counted, corrected) + listed(wrong));
  }
  if (probe.status != OK) return;

  // A sample through the register protocol: a counted and an uncounted crystal of every sector
  Rng pick(bench.settings.seed * 0x2545F4914F6CDD1Dull + 17);
  std::vector<int> sample;
  int counted = 0;
  for (int sector = 0; sector < SECTORS; sector++) {
    std::vector<int> filled, empty;
    for (int crystal = 0; crystal < CRYSTALS; crystal++)
      (expected[sector * CRYSTALS + crystal] ? filled : empty).push_back(sector * CRYSTALS + crystal);
    if (!filled.empty()) {
      sample.push_back(filled[pick.range(0, int64_t(filled.size()) - 1)]);
      counted++;
    }
    if (!empty.empty()) sample.push_back(empty[pick.range(0, int64_t(empty.size()) - 1)]);
  }
  std::vector<std::string> wrong;
  std::vector<uint32_t> first(sample.size());
  for (size_t i = 0; i < sample.size(); i++) {
    int index = sample[i];
    bool ok = false;
    first[i] = index ? bench.read(uint16_t(RATE_BASE + index), &ok) : probe.data;
    ok |= index == 0;
    bool agrees = words.empty() || first[i] == words[index].data;
    if (!ok || first[i] != expected[index] || !agrees)
      wrong.push_back(format("%s reads %s, expected 0x%08x%s", where(index).c_str(),
                             ok ? format("0x%08x", first[i]).c_str() : "nothing", expected[index],
                             agrees ? "" : format(", memory holds 0x%08x", words[index].data).c_str()));
  }
  // A case without singles has no counted crystal to sample, and its zeros are checked alone
  bool none_expected = std::all_of(expected.begin(), expected.end(), [](uint32_t value) { return value == 0; });
  bench.tally.check((counted > 0 || none_expected) && wrong.empty(),
                    format("RATE_COUNT of %zu crystals agrees with the model (%d counted, %zu uncounted)",
                           sample.size(), counted, sample.size() - counted) + listed(wrong));

  // No clear on read
  std::vector<std::string> changed;
  int repeated = 0;
  for (size_t i = 0; i < sample.size(); i++) {
    if (!expected[sample[i]]) continue;
    bool ok = false;
    uint32_t again = bench.read(uint16_t(RATE_BASE + sample[i]), &ok);
    repeated++;
    if (!ok || again != first[i])
      changed.push_back(format("%s read 0x%08x, then %s", where(sample[i]).c_str(), first[i],
                               ok ? format("0x%08x", again).c_str() : "nothing"));
  }
  bench.tally.check((repeated > 0 || none_expected) && changed.empty(),
                    format("a repeated RATE_COUNT read returns the same value for %d crystals", repeated) +
                        listed(changed));
}

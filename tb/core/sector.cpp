// Sector emulators and command decoder
#include "sector.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

#include "codes.h"

void CommandDecoder::clock(int64_t cycle, int bits, ps_t now) {
  int bit = bits & 1;
  if (((bits >> 1) & 1) != bit)
    errors.push_back(format("cmd_out_bits halves differ in out_clk cycle %lld", (long long)cycle));

  switch (state_) {
    case idle:
      if (bit) {
        if (cycle - last_stop_cycle_ <= 16)
          errors.push_back(format("command frame after only %lld idle cycles",
                                  (long long)(cycle - last_stop_cycle_ - 1)));
        state_ = frame;
        count_ = 0;
        shift_ = 0;
      }
      break;

    case frame:
      shift_ = (shift_ << 1) | bit;
      if (++count_ == 47) {
        last_crc_cycle_ = cycle;
        state_ = stop;
      }
      break;

    case stop: {
      if (bit) errors.push_back(format("command stop bit is 1 in out_clk cycle %lld", (long long)cycle));
      last_stop_cycle_ = cycle;
      state_ = idle;

      // Check the CRC over opcode, sector and value as five bytes with a leading zero
      uint64_t body = shift_ >> 8;
      uint8_t crc = uint8_t(shift_ & 0xFF);
      uint8_t bytes[5];
      for (int i = 0; i < 5; i++) bytes[i] = uint8_t(body >> (32 - 8 * i));
      if (codes::crc8(bytes, 5) != crc) {
        bytes[0] |= 0x80;
        bool with_start = codes::crc8(bytes, 5) == crc;
        errors.push_back(format("command CRC error in frame ending at out_clk cycle %lld%s", (long long)cycle,
                                with_start ? " (matches with the start bit included)" : ""));
        break;
      }
      Command command;
      command.opcode = int(body >> 36) & 7;
      command.sector = int(body >> 32) & 15;
      command.value = uint32_t(body);
      command.last_crc_cycle = last_crc_cycle_;
      command.execution_cycle = last_crc_cycle_ + 16;
      command.decoded_at = now;
      commands.push_back(command);
      break;
    }
  }
}

const Epoch &FrontEnd::epoch_at(int64_t bit, int *index) const {
  size_t i = epochs.size() - 1;
  while (i > 0 && epochs[i].from_bit > bit) i--;
  if (index) *index = int(i);
  return epochs[i];
}

int64_t FrontEnd::bin_at(const Epoch &epoch, int64_t bit) const {
  return epoch.sync_value + floor_div(bit - epoch.from_bit, 2);
}

int64_t FrontEnd::bit_of_bin(const Epoch &epoch, int64_t bin) const {
  return epoch.from_bit + 2 * (bin - epoch.sync_value);
}

void FrontEnd::insert(const Epoch &epoch) {
  auto place = std::upper_bound(epochs.begin(), epochs.end(), epoch.from_bit,
                                [](int64_t bit, const Epoch &other) { return bit < other.from_bit; });
  epochs.insert(place, epoch);
}

void FrontEnd::global_sync(int64_t bit, int64_t value) {
  Epoch epoch;
  epoch.from_bit = bit;
  epoch.time_valid = true;
  epoch.sync_value = value;
  epoch.playing = true;
  epoch.phase = int(floor_mod(symbol_offset - bit, 10));
  epoch.base_bit = bit + epoch.phase;
  insert(epoch);
}

void FrontEnd::addressed_sync(int64_t bit, int64_t value) {
  Epoch epoch;
  epoch.from_bit = bit;
  epoch.time_valid = true;
  epoch.sync_value = value;
  insert(epoch);
}

void FrontEnd::restart(int64_t bit, int64_t wrong_value) {
  addressed_sync(bit, wrong_value);
}

int FrontEnd::last_phase() const {
  for (size_t i = epochs.size(); i-- > 0;)
    if (epochs[i].playing) return epochs[i].phase;
  return -1;
}

const LaneFile *CaseLanes::get(int phase, int lane) {
  int key = phase * 64 + lane;
  auto found = cache_.find(key);
  if (found != cache_.end()) return &found->second;

  LaneFile &file = cache_[key];
  std::string path = format("%s/p%d/lane_%02d.txt", folder.c_str(), phase, lane);
  std::ifstream in(path);
  if (!in) {
    errors.push_back("cannot read " + path);
    return &file;
  }
  std::string line;
  std::getline(in, line);
  if (sscanf(line.c_str(), "phase %d", &file.phase) != 1 || file.phase != phase)
    errors.push_back(path + ": first line is not 'phase " + std::to_string(phase) + "'");
  int number = 1;
  while (std::getline(in, line)) {
    number++;
    if (line.empty()) continue;
    char *end = nullptr;
    long value = strtol(line.c_str(), &end, 16);
    if (end == line.c_str() || value < 0 || value > 0x1FF) {
      errors.push_back(format("%s:%d: bad symbol '%s'", path.c_str(), number, line.c_str()));
      value = codes::K28_5;
    }
    file.symbols.push_back(uint16_t(value));
  }
  return &file;
}

std::vector<int> mark_symbols(const Epoch &epoch, int64_t boundary, int64_t *mark) {
  if (!epoch.time_valid) return {};

  // Find a mark due within the ten bits up to this boundary
  int64_t position = boundary - epoch.from_bit + 2 * epoch.sync_value;
  int64_t number = floor_div(position, 2 * MARK_BINS);
  int64_t due = epoch.from_bit + 2 * (number * MARK_BINS - epoch.sync_value);
  if (due <= boundary - 10 || due < epoch.from_bit) return {};

  int delay = int(boundary - due);
  uint8_t bytes[3] = {uint8_t(number >> 8), uint8_t(number), uint8_t(delay)};
  if (mark) *mark = number;
  return {codes::K28_1, bytes[0], bytes[1], bytes[2], codes::crc8(bytes, 3)};
}

ps_t Lane::delay(ps_t t) const {
  if (drift_limit <= 0 || drift_rate == 0) return return_delay;
  double u = t * drift_rate / drift_limit + drift_start;
  double wrapped = u - 4.0 * std::floor(u / 4.0);
  double triangle = wrapped < 1 ? wrapped : wrapped < 3 ? 2 - wrapped : wrapped - 4;
  return return_delay + ps_t(std::llround(drift_limit * triangle));
}

int Lane::value_at(ps_t t, Rng &rng) {
  double x = double(t - origin - delay(t)) / BIT_PS;
  if (x < 0) return 0;
  int64_t index = int64_t(std::floor(x));
  double fraction = x - index;
  double to_edge = std::min(fraction, 1 - fraction) * BIT_PS;
  if (to_edge < 60) return rng.bit();
  return bit(index);
}

int Lane::bit(int64_t index) {
  if (generated_ < 0) {
    generated_ = front_end->symbol_offset;
    for (int64_t i = 0; i < generated_; i++) ring_[i] = i & 1;
  }
  while (generated_ <= index) generate_symbol();
  if (index < generated_ - int64_t(ring_.size()) + 16) return 0;

  // Hold a lane that is down at 0
  while (down_resolved_ < down_bits_.size() && down_bits_[down_resolved_].second <= index) down_resolved_++;
  for (size_t i = down_resolved_; i < down_bits_.size(); i++)
    if (index >= down_bits_[i].first && index < down_bits_[i].second) return 0;
  return ring_[index & (ring_.size() - 1)];
}

void Lane::generate_symbol() {
  int64_t boundary = generated_;
  bool corrupt = false;
  int symbol = next_symbol(boundary, corrupt);
  if (!injections.empty()) inject(boundary, symbol, corrupt);
  int code = codes::encode_8b10b(symbol, rd_);
  if (corrupt) {
    code = 0;
    corrupted++;
  }
  for (int i = 0; i < 10; i++) ring_[(boundary + i) & (ring_.size() - 1)] = (code >> (9 - i)) & 1;
  generated_ += 10;
}

void Lane::inject(int64_t boundary, int &symbol, bool &corrupt) {
  const Epoch &epoch = front_end->epoch_at(boundary);
  for (Injection &injection : injections) {
    if (injection.sent == injection.symbols.size()) continue;

    // Place the bin on the first time base that the front end has
    if (injection.bit < 0) {
      if (!epoch.time_valid) continue;
      injection.bit = front_end->bit_of_bin(epoch, injection.bin);
    }
    if (boundary < injection.bit) continue;

    // Replace idles only, so that no frame or mark of the case is cut
    if (symbol != codes::K28_5 || corrupt)
      injection_errors.push_back(format("lane %d: symbol %zu injected at bin %lld replaces 0x%03x, not an idle", index,
                                        injection.sent, (long long)injection.bin, symbol));
    int replacement = injection.symbols[injection.sent++];
    corrupt = replacement == INVALID_CODE;
    symbol = corrupt ? codes::K28_5 : replacement;
    return;
  }
}

int Lane::next_symbol(int64_t boundary, bool &corrupt) {
  const Epoch &epoch = front_end->epoch_at(boundary);

  // Resolve outage windows on the current time base
  if (epoch.time_valid && down_bits_.size() < down_bins.size()) {
    for (size_t i = down_bits_.size(); i < down_bins.size(); i++)
      down_bits_.push_back({front_end->bit_of_bin(epoch, down_bins[i].first),
                            front_end->bit_of_bin(epoch, down_bins[i].second)});
  }

  if (epoch.from_bit != epoch_start_) {
    epoch_start_ = epoch.from_bit;
    pending_.clear();
    file_ended_ = false;
  }
  if (!pending_.empty()) {
    int symbol = pending_.front();
    pending_.erase(pending_.begin());
    return symbol;
  }

  // Play the case file
  if (epoch.playing && boundary >= epoch.base_bit && !file_ended_) {
    const LaneFile *file = files ? files->get(epoch.phase, index) : nullptr;
    int64_t k = (boundary - epoch.base_bit) / 10;
    if (file && k < int64_t(file->symbols.size())) {
      played_symbols++;
      for (int64_t error : error_symbols)
        if (error == k) corrupt = true;
      return file->symbols[k];
    }
    file_ended_ = true;

    // Finish a mark that the file cut short
    for (int j = 1; j <= 4; j++) {
      int64_t start = boundary - 10 * j;
      if (file && k - j >= 0 && k - j < int64_t(file->symbols.size()) &&
          file->symbols[k - j] == codes::K28_1) {
        std::vector<int> symbols = mark_symbols(epoch, start);
        if (symbols.size() == 5) {
          pending_.assign(symbols.begin() + j, symbols.end());
          int symbol = pending_.front();
          pending_.erase(pending_.begin());
          return symbol;
        }
      }
    }
  }

  // Send marks on the front end's own time, idles otherwise
  if (!epoch.playing || boundary >= epoch.base_bit) {
    std::vector<int> symbols = mark_symbols(epoch, boundary);
    if (!symbols.empty()) {
      generated_marks++;
      pending_.assign(symbols.begin() + 1, symbols.end());
      return symbols[0];
    }
  }
  return codes::K28_5;
}

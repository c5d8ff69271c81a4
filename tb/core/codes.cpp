// Line codes, CRCs and SECDED
#include "codes.h"

#include <vector>

namespace codes {

namespace {

// 5b/6b codes (abcdei, a in bit 5) for negative running disparity
const int code6_negative[32] = {
  0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
  0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
  0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
  0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
};

// 3b/4b codes (fghj, f in bit 3) for negative running disparity
const int code4_data_negative[8] = {0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110};
const int code4_control_negative[8] = {0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111};
const int alternate7_negative = 0b0111;

int ones(int value) { return __builtin_popcount(value); }

// Pick the code for the current disparity and update it
int choose(int code_negative, int width, bool always_flip, int &rd) {
  int weight = ones(code_negative);
  bool unbalanced = 2 * weight != width;
  int code = code_negative;
  if (rd > 0 && (unbalanced || always_flip))
    code = ~code_negative & ((1 << width) - 1);
  int after = ones(code);
  if (2 * after > width) rd = 1;
  else if (2 * after < width) rd = -1;
  return code;
}

}  // namespace

int encode_8b10b(int symbol, int &rd) {
  bool control = symbol & 0x100;
  int x = symbol & 0x1F;
  int y = (symbol >> 5) & 7;

  // 6b part (D.07 is balanced but still follows the disparity)
  int six_negative = control && x == 28 ? 0b001111 : code6_negative[x];
  int six = choose(six_negative, 6, !control && x == 7, rd);

  // 4b part
  int four;
  if (control) {
    four = choose(code4_control_negative[y], 4, true, rd);
  } else if (y == 7 && ((rd < 0 && (x == 17 || x == 18 || x == 20)) ||
                        (rd > 0 && (x == 11 || x == 13 || x == 14)))) {
    four = choose(alternate7_negative, 4, true, rd);
  } else {
    four = choose(code4_data_negative[y], 4, y == 3, rd);
  }
  return (six << 4) | four;
}

int decode_8b10b(int code, int &rd, bool &disparity_error) {
  // Build the inverse table once from the encoder
  static std::vector<int> table_negative, table_positive;
  if (table_negative.empty()) {
    table_negative.assign(1024, -1);
    table_positive.assign(1024, -1);
    for (int symbol = 0; symbol < 0x200; symbol++) {
      if (symbol & 0x100) {
        int x = symbol & 0x1F, y = (symbol >> 5) & 7;
        bool legal = (x == 28) || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
        if (!legal) continue;
      }
      int rd_negative = -1, rd_positive = 1;
      table_negative[encode_8b10b(symbol, rd_negative)] = symbol;
      table_positive[encode_8b10b(symbol, rd_positive)] = symbol;
    }
  }
  int symbol = rd < 0 ? table_negative[code] : table_positive[code];
  disparity_error = false;
  if (symbol < 0) {
    symbol = rd < 0 ? table_positive[code] : table_negative[code];
    if (symbol < 0) return -1;
    disparity_error = true;
  }
  // Take the disparity after the symbol from a fresh encode
  int table_rd = disparity_error ? -rd : rd;
  encode_8b10b(symbol, table_rd);
  rd = table_rd;
  return symbol;
}

uint8_t crc8(const uint8_t *data, size_t length) {
  uint8_t crc = 0;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = crc & 0x80 ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
  }
  return crc;
}

uint16_t crc16(const uint8_t *data, size_t length) {
  uint16_t crc = 0xFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= uint16_t(data[i]) << 8;
    for (int bit = 0; bit < 8; bit++)
      crc = crc & 0x8000 ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = crc & 1 ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

uint16_t ip_checksum(const uint8_t *data, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2) sum += (data[i] << 8) | data[i + 1];
  if (length & 1) sum += data[length - 1] << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

namespace {

const std::vector<uint64_t> &columns(int k, int r) {
  static std::vector<uint64_t> cache[65][9];
  std::vector<uint64_t> &result = cache[k][r];
  if (result.empty()) {
    for (uint64_t vector = 0; vector < (1u << r) && int(result.size()) < k; vector++)
      if (__builtin_popcountll(vector) == 3) result.push_back(vector);
  }
  return result;
}

uint64_t syndrome_of(uint64_t data, int k, int r) {
  const std::vector<uint64_t> &column = columns(k, r);
  uint64_t check = 0;
  for (int j = 0; j < k; j++)
    if ((data >> j) & 1) check ^= column[j];
  return check;
}

}  // namespace

uint64_t secded_encode(uint64_t data, int k, int r) {
  uint64_t mask = k == 64 ? ~0ull : (1ull << k) - 1;
  data &= mask;
  return (syndrome_of(data, k, r) << k) | data;
}

Ecc secded_decode(uint64_t word, int k, int r, uint64_t &data) {
  uint64_t mask = (1ull << k) - 1;
  data = word & mask;
  uint64_t check = (word >> k) & ((1ull << r) - 1);
  uint64_t syndrome = syndrome_of(data, k, r) ^ check;
  if (syndrome == 0) return Ecc::clean;
  if (__builtin_popcountll(syndrome) == 1) return Ecc::corrected;
  const std::vector<uint64_t> &column = columns(k, r);
  for (int j = 0; j < k; j++) {
    if (column[j] == syndrome) {
      data ^= 1ull << j;
      return Ecc::corrected;
    }
  }
  return Ecc::uncorrectable;
}

const char *ecc_name(Ecc status) {
  switch (status) {
    case Ecc::clean: return "clean";
    case Ecc::corrected: return "corrected";
    default: return "uncorrectable";
  }
}

}  // namespace codes

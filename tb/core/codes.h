// Line codes, CRCs and SECDED
#pragma once
#include <cstddef>
#include <cstdint>
#include <string>

namespace codes {

// 9-bit symbol values: bit 8 is the K flag
constexpr int K28_5 = 0x1BC;
constexpr int K27_7 = 0x1FB;
constexpr int K29_7 = 0x1FD;
constexpr int K28_1 = 0x13C;

// Return the 10-bit code (bit 9 = a, sent first) and update rd (-1 or +1)
int encode_8b10b(int symbol, int &rd);

// Return the 9-bit symbol or -1 for a code error; rd is updated
int decode_8b10b(int code, int &rd, bool &disparity_error);

uint8_t crc8(const uint8_t *data, size_t length);
uint16_t crc16(const uint8_t *data, size_t length);
uint32_t crc32_ethernet(const uint8_t *data, size_t length);
uint16_t ip_checksum(const uint8_t *data, size_t length);

// Hsiao SECDED with k data bits and r check bits, check bits above data
uint64_t secded_encode(uint64_t data, int k, int r);
enum class Ecc { clean, corrected, uncorrectable };
Ecc secded_decode(uint64_t word, int k, int r, uint64_t &data);
const char *ecc_name(Ecc status);

}  // namespace codes

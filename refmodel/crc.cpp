#include "crc.h"

#include <array>

namespace rimini {

namespace {

std::array<uint32_t, 256> make_crc32_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t i = 0; i < 256; ++i) {
    uint32_t value = i;
    for (int bit = 0; bit < 8; ++bit) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
    table[i] = value;
  }
  return table;
}

const std::array<uint32_t, 256> crc32_table = make_crc32_table();

}  // namespace

uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t size) {
  for (size_t i = 0; i < size; ++i) state = crc32_table[(state ^ data[i]) & 0xFF] ^ (state >> 8);
  return state;
}

uint32_t crc32(const uint8_t* data, size_t size) {
  return crc32_update(0xFFFFFFFFu, data, size) ^ 0xFFFFFFFFu;
}

uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

uint16_t crc16_ccitt(const uint8_t* data, size_t size, uint16_t init) {
  uint16_t state = init;
  for (size_t i = 0; i < size; ++i) {
    state ^= static_cast<uint16_t>(data[i]) << 8;
    for (int bit = 0; bit < 8; ++bit)
      state = (state & 0x8000) ? static_cast<uint16_t>((state << 1) ^ 0x1021) : static_cast<uint16_t>(state << 1);
  }
  return state;
}

uint16_t crc16_ccitt(const std::vector<uint8_t>& data) { return crc16_ccitt(data.data(), data.size()); }

}  // namespace rimini

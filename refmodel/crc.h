// CRC-32 (Ethernet) and CRC-16-CCITT
#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace rimini {

uint32_t crc32_update(uint32_t state, const uint8_t* data, size_t size);
uint32_t crc32(const uint8_t* data, size_t size);
uint32_t crc32(const std::vector<uint8_t>& data);

uint16_t crc16_ccitt(const uint8_t* data, size_t size, uint16_t init = 0xFFFF);
uint16_t crc16_ccitt(const std::vector<uint8_t>& data);

}  // namespace rimini

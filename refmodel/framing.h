// Ethernet frames, space packets and the UART framing
#pragma once
#include <cstdint>
#include <deque>
#include <optional>

#include "packet.h"

namespace rimini {

constexpr int kEthHeaderBytes = 14;
constexpr int kEthFcsBytes = 4;
constexpr int kEthMinFrame = 64;
constexpr uint32_t kSyncMarker = 0x1ACFFC1D;
constexpr int kSpaceHeaderBytes = 6;

using Mac = uint64_t;

// Ethernet
struct EthFields {
  Mac destination = 0;
  Mac source = 0;
  uint16_t ethertype = 0;
  Bytes payload;
};

Bytes eth_frame(const EthFields& fields, bool pad = true);
Bytes eth_frame_raw(const Bytes& header_and_payload);
bool eth_fcs_ok(const Bytes& frame);
bool eth_parse(const Bytes& frame, EthFields& fields);
Bytes rgmii_stream(const Bytes& frame, int preamble_bytes = 7);
Mac mac_at(const Bytes& data, size_t offset);
void put_mac(Bytes& data, Mac mac);

// CCSDS space packet primary header
struct SpaceHeader {
  uint8_t version = 0;
  uint8_t type = 1;
  uint8_t secondary = 0;
  uint16_t apid = 0;
  uint8_t sequence_flags = 3;
  uint16_t sequence_count = 0;
  uint16_t data_length = 0;
};

Bytes space_packet(const SpaceHeader& header, const Bytes& data);
SpaceHeader space_header(const Bytes& packet);
Bytes uart_frame(const Bytes& space);
Bytes uart_frame_raw(const Bytes& space, uint16_t crc);

// Byte-level receiver for what the router sends on a UART
class UartDeframer {
 public:
  struct Frame {
    Bytes space;
    bool crc_ok = false;
  };

  void push(uint8_t byte);
  std::optional<Frame> pop();
  size_t hunting_bytes() const { return hunting_; }

 private:
  Bytes buffer_;
  std::deque<Frame> frames_;
  size_t hunting_ = 0;
  void scan();
};

void put32(Bytes& out, uint32_t value);
uint32_t get32(const Bytes& data, size_t offset);

}  // namespace rimini

#include "framing.h"

#include "crc.h"

namespace rimini {

void put32(Bytes& out, uint32_t value) {
  for (int shift = 24; shift >= 0; shift -= 8) out.push_back(static_cast<uint8_t>(value >> shift));
}

uint32_t get32(const Bytes& data, size_t offset) {
  return (uint32_t(data[offset]) << 24) | (uint32_t(data[offset + 1]) << 16) | (uint32_t(data[offset + 2]) << 8) |
         data[offset + 3];
}

Mac mac_at(const Bytes& data, size_t offset) {
  Mac mac = 0;
  for (int i = 0; i < 6; ++i) mac = (mac << 8) | data[offset + i];
  return mac;
}

void put_mac(Bytes& data, Mac mac) {
  for (int shift = 40; shift >= 0; shift -= 8) data.push_back(static_cast<uint8_t>(mac >> shift));
}

// Ethernet
Bytes eth_frame_raw(const Bytes& header_and_payload) {
  Bytes frame = header_and_payload;
  const uint32_t fcs = crc32(frame);
  for (int i = 0; i < 4; ++i) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return frame;
}

Bytes eth_frame(const EthFields& fields, bool pad) {
  Bytes body;
  put_mac(body, fields.destination);
  put_mac(body, fields.source);
  body.push_back(static_cast<uint8_t>(fields.ethertype >> 8));
  body.push_back(static_cast<uint8_t>(fields.ethertype));
  body.insert(body.end(), fields.payload.begin(), fields.payload.end());
  if (pad && body.size() < kEthMinFrame - kEthFcsBytes) body.resize(kEthMinFrame - kEthFcsBytes, 0);
  return eth_frame_raw(body);
}

bool eth_fcs_ok(const Bytes& frame) {
  if (frame.size() < 5) return false;
  return crc32(frame.data(), frame.size() - 4) ==
         (uint32_t(frame[frame.size() - 4]) | uint32_t(frame[frame.size() - 3]) << 8 |
          uint32_t(frame[frame.size() - 2]) << 16 | uint32_t(frame[frame.size() - 1]) << 24);
}

bool eth_parse(const Bytes& frame, EthFields& fields) {
  if (frame.size() < kEthHeaderBytes + kEthFcsBytes) return false;
  fields.destination = mac_at(frame, 0);
  fields.source = mac_at(frame, 6);
  fields.ethertype = static_cast<uint16_t>(frame[12] << 8 | frame[13]);
  fields.payload.assign(frame.begin() + kEthHeaderBytes, frame.end() - kEthFcsBytes);
  return true;
}

Bytes rgmii_stream(const Bytes& frame, int preamble_bytes) {
  Bytes out(preamble_bytes, 0x55);
  out.push_back(0xD5);
  out.insert(out.end(), frame.begin(), frame.end());
  return out;
}

// space packets
Bytes space_packet(const SpaceHeader& header, const Bytes& data) {
  Bytes out;
  const uint16_t word0 = static_cast<uint16_t>((header.version & 7) << 13 | (header.type & 1) << 12 |
                                               (header.secondary & 1) << 11 | (header.apid & 0x7FF));
  const uint16_t word1 = static_cast<uint16_t>((header.sequence_flags & 3) << 14 | (header.sequence_count & 0x3FFF));
  const uint16_t length = data.empty() ? 0 : static_cast<uint16_t>(data.size() - 1);
  for (uint16_t word : {word0, word1, length}) {
    out.push_back(static_cast<uint8_t>(word >> 8));
    out.push_back(static_cast<uint8_t>(word));
  }
  out.insert(out.end(), data.begin(), data.end());
  return out;
}

SpaceHeader space_header(const Bytes& packet) {
  SpaceHeader header;
  if (packet.size() < kSpaceHeaderBytes) return header;
  const uint16_t word0 = static_cast<uint16_t>(packet[0] << 8 | packet[1]);
  const uint16_t word1 = static_cast<uint16_t>(packet[2] << 8 | packet[3]);
  header.version = word0 >> 13;
  header.type = (word0 >> 12) & 1;
  header.secondary = (word0 >> 11) & 1;
  header.apid = word0 & 0x7FF;
  header.sequence_flags = word1 >> 14;
  header.sequence_count = word1 & 0x3FFF;
  header.data_length = static_cast<uint16_t>(packet[4] << 8 | packet[5]);
  return header;
}

Bytes uart_frame_raw(const Bytes& space, uint16_t crc) {
  Bytes out;
  put32(out, kSyncMarker);
  out.insert(out.end(), space.begin(), space.end());
  out.push_back(static_cast<uint8_t>(crc >> 8));
  out.push_back(static_cast<uint8_t>(crc));
  return out;
}

Bytes uart_frame(const Bytes& space) { return uart_frame_raw(space, crc16_ccitt(space)); }

// UART receive side
void UartDeframer::push(uint8_t byte) {
  buffer_.push_back(byte);
  scan();
}

std::optional<UartDeframer::Frame> UartDeframer::pop() {
  if (frames_.empty()) return std::nullopt;
  Frame frame = frames_.front();
  frames_.pop_front();
  return frame;
}

void UartDeframer::scan() {
  while (buffer_.size() >= 4 && get32(buffer_, 0) != kSyncMarker) {
    buffer_.erase(buffer_.begin());
    ++hunting_;
  }
  if (buffer_.size() < 4 + kSpaceHeaderBytes) return;
  const size_t data_bytes = size_t(buffer_[8] << 8 | buffer_[9]) + 1;
  const size_t total = 4 + kSpaceHeaderBytes + data_bytes + 2;
  if (buffer_.size() < total) return;
  Frame frame;
  frame.space.assign(buffer_.begin() + 4, buffer_.begin() + 4 + kSpaceHeaderBytes + data_bytes);
  const uint16_t crc = static_cast<uint16_t>(buffer_[total - 2] << 8 | buffer_[total - 1]);
  frame.crc_ok = crc == crc16_ccitt(frame.space);
  frames_.push_back(frame);
  buffer_.erase(buffer_.begin(), buffer_.begin() + total);
}

}  // namespace rimini

#include "packet.h"

#include <cstdio>

namespace rimini {

PortType port_type(int port) {
  if (port < kPortLink0) return PortType::Ethernet;
  if (port < kPortSc0) return PortType::Link;
  if (port < kPortCtrl) return PortType::SpacecraftComputer;
  return PortType::Control;
}

int max_packet_bytes(int port) {
  switch (port_type(port)) {
    case PortType::Ethernet: return kMaxPacketEth;
    case PortType::Link: return kMaxPacketLink;
    default: return kMaxPacketSc;
  }
}

bool is_eth(int port) { return port_type(port) == PortType::Ethernet; }
bool is_link(int port) { return port_type(port) == PortType::Link; }
bool is_sc(int port) { return port_type(port) == PortType::SpacecraftComputer; }

uint64_t Word::pack() const {
  return uint64_t(data) | (uint64_t(sop) << 32) | (uint64_t(eop) << 33) | (uint64_t(count & 3) << 34);
}

Word Word::unpack(uint64_t bits) {
  Word word;
  word.data = static_cast<uint32_t>(bits);
  word.sop = (bits >> 32) & 1;
  word.eop = (bits >> 33) & 1;
  word.count = (bits >> 34) & 3;
  return word;
}

bool Word::operator==(const Word& other) const {
  return data == other.data && sop == other.sop && eop == other.eop && (!eop || count == other.count);
}

MissionTime MissionTime::from_ticks(uint64_t total) {
  MissionTime time;
  time.seconds = static_cast<uint32_t>(total / kTicksPerSecond);
  time.ticks = static_cast<uint32_t>(total % kTicksPerSecond);
  return time;
}

uint32_t Header::word0() const {
  return (uint32_t(rid & 0x7FF) << 21) | (uint32_t(source & 0xF) << 17) | (length & 0x3FFF);
}

Header Header::from_word0(uint32_t word) {
  Header header;
  header.rid = (word >> 21) & 0x7FF;
  header.source = (word >> 17) & 0xF;
  header.length = word & 0x3FFF;
  return header;
}

Bytes Packet::bytes() const {
  Bytes out;
  out.reserve(kHeaderBytes + payload.size());
  for (uint32_t word : {header.word0(), header.time.seconds, header.time.ticks})
    for (int shift = 24; shift >= 0; shift -= 8) out.push_back(static_cast<uint8_t>(word >> shift));
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

std::vector<Word> Packet::words() const {
  const Bytes all = bytes();
  std::vector<Word> out;
  for (size_t i = 0; i < all.size(); i += 4) {
    Word word;
    for (size_t k = 0; k < 4; ++k) word.data = (word.data << 8) | (i + k < all.size() ? all[i + k] : 0);
    out.push_back(word);
  }
  out.front().sop = true;
  out.back().eop = true;
  out.back().count = static_cast<uint8_t>(all.size() % 4);
  return out;
}

bool packet_from_words(const std::vector<Word>& words, Packet& packet, std::string& error) {
  if (words.size() < kHeaderWords) {
    error = "packet shorter than its header";
    return false;
  }
  for (size_t i = 0; i < words.size(); ++i) {
    const Word& word = words[i];
    if (word.is_abort()) {
      error = "abort marker at word " + std::to_string(i);
      return false;
    }
    if (word.sop != (i == 0) || word.eop != (i + 1 == words.size())) {
      error = "framing bits wrong at word " + std::to_string(i);
      return false;
    }
  }
  packet.header = Header::from_word0(words[0].data);
  packet.header.time.seconds = words[1].data;
  packet.header.time.ticks = words[2].data;
  const size_t last = words.back().count ? words.back().count : 4;
  const size_t size = 4 * (words.size() - 1) + last;
  packet.payload.clear();
  for (size_t i = kHeaderWords; i < words.size(); ++i)
    for (int k = 0; k < 4; ++k)
      if (4 * i + k < size) packet.payload.push_back(static_cast<uint8_t>(words[i].data >> (24 - 8 * k)));
  if (packet.header.length != size) {
    error = "header length " + std::to_string(packet.header.length) + " but " + std::to_string(size) + " bytes";
    return false;
  }
  return true;
}

Packet make_packet(uint16_t rid, uint8_t source, const Bytes& payload) {
  Packet packet;
  packet.header.rid = rid;
  packet.header.source = source;
  packet.payload = payload;
  packet.fix_length();
  return packet;
}

std::string hex(const Bytes& data, size_t limit) {
  std::string out;
  char buffer[4];
  for (size_t i = 0; i < data.size() && i < limit; ++i) {
    std::snprintf(buffer, sizeof buffer, "%02x", data[i]);
    out += buffer;
  }
  if (data.size() > limit) out += "...";
  return out;
}

}  // namespace rimini

// Router packets and crossbar words
#pragma once
#include <cstdint>
#include <string>
#include <vector>

namespace rimini {

using Bytes = std::vector<uint8_t>;

constexpr int kNumPorts = 13;
constexpr int kNumEth = 4;
constexpr int kNumLinks = 6;
constexpr int kPortEth0 = 0;
constexpr int kPortLink0 = 4;
constexpr int kPortSc0 = 10;
constexpr int kPortSc1 = 11;
constexpr int kPortCtrl = 12;
constexpr int kHeaderBytes = 12;
constexpr int kHeaderWords = 3;
constexpr int kMaxPacketEth = 9210;
constexpr int kMaxPacketLink = 9216;
constexpr int kMaxPacketSc = 1024;
constexpr int kMaxFrameEth = 9216;
constexpr uint32_t kTicksPerSecond = 50000000;

enum class PortType { Ethernet, Link, SpacecraftComputer, Control };

PortType port_type(int port);
int max_packet_bytes(int port);
bool is_eth(int port);
bool is_link(int port);
bool is_sc(int port);

// crossbar word: data, sop, eop and the last-word byte count (0 means four)
struct Word {
  uint32_t data = 0;
  bool sop = false;
  bool eop = false;
  uint8_t count = 0;

  uint64_t pack() const;
  static Word unpack(uint64_t bits);
  bool is_abort() const { return sop && eop; }
  bool operator==(const Word& other) const;
};

struct MissionTime {
  uint32_t seconds = 0;
  uint32_t ticks = 0;
  uint64_t as_ticks() const { return uint64_t(seconds) * kTicksPerSecond + ticks; }
  static MissionTime from_ticks(uint64_t total);
};

struct Header {
  uint16_t rid = 0;
  uint8_t source = 0;
  uint16_t length = 0;
  MissionTime time;

  uint32_t word0() const;
  static Header from_word0(uint32_t word);
};

struct Packet {
  Header header;
  Bytes payload;

  int length() const { return kHeaderBytes + static_cast<int>(payload.size()); }
  void fix_length() { header.length = static_cast<uint16_t>(length()); }
  Bytes bytes() const;
  std::vector<Word> words() const;
};

bool packet_from_words(const std::vector<Word>& words, Packet& packet, std::string& error);
Packet make_packet(uint16_t rid, uint8_t source, const Bytes& payload);
std::string hex(const Bytes& data, size_t limit = 64);

}  // namespace rimini

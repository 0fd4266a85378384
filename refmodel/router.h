// Transaction-level model of the router
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "framing.h"
#include "packet.h"
#include "policer.h"
#include "spec.h"

namespace rimini {

constexpr int kTableEntries = 2048;
constexpr int kMacEntries = 32;
constexpr int kCamEntries = 32;

struct RouteEntry {
  uint16_t mask = 0;
  uint8_t mac_index = 0;
  uint32_t pack() const { return (uint32_t(mac_index & 0x1F) << 13) | (mask & 0x1FFF); }
  static RouteEntry unpack(uint32_t bits) { return {uint16_t(bits & 0x1FFF), uint8_t((bits >> 13) & 0x1F)}; }
};

struct ApidEntry {
  uint16_t rid = 0;
  bool valid = false;
  uint32_t pack() const { return (uint32_t(valid) << 11) | (rid & 0x7FF); }
  static ApidEntry unpack(uint32_t bits) { return {uint16_t(bits & 0x7FF), bool((bits >> 11) & 1)}; }
};

struct CamEntry {
  Mac mac = 0;
  uint16_t rid = 0;
  bool valid = false;
};

struct PortSettings {
  bool enable = true;
  Mac mac = 0;
  uint16_t ethertype = kDefaultEthertype;
  uint32_t mdio_command = 0;
  uint32_t phy_control = 0;
  uint32_t baud_divider = kDefaultBaudDivider;
};

// What one egress port is expected to show for one routed packet. The image is the packet as seen at the pins:
// an Ethernet frame with its FCS, a UART frame with its sync marker and CRC, or a link packet with the time zeroed.
// A zero byte in mask marks a byte that is not compared (mission time, read data that depends on timing).
struct Delivery {
  uint64_t id = 0;
  int source = 0;
  int destination = 0;
  Packet packet;
  Bytes image;
  Bytes mask;
  bool optional = false;
};

// What the port's policer showed for one Ethernet frame: its refill instant in clk_eth cycles since the end of the
// last Ethernet reset, and whether the port had room to commit the frame
struct Policing {
  uint64_t refill_cycle = 0;
  bool room = true;
};

struct IngressResult {
  bool accepted = false;
  int drop_cause = -1;
  Packet packet;
  std::vector<Delivery> deliveries;
  std::string note;
  // set when the frame's bucket is enabled and the caller gave no policing, so the model could not decide it
  bool undecided = false;
};

class Counters {
 public:
  void add(int port, int cause_index, uint32_t amount = 1);
  void remove(int port, int cause_index, uint32_t amount = 1);
  uint32_t get(int port, int cause_index) const { return values_.at(counter_index(port, cause_index)); }
  uint32_t at(int index) const { return values_.at(index); }
  void clear(int index) { values_.at(index) = 0; }
  void clear_all() { values_.fill(0); }

 private:
  std::array<uint32_t, kNumCounters> values_{};
};

class Router {
 public:
  Router();

  // tables and settings
  std::array<RouteEntry, kTableEntries> route{};
  std::array<ApidEntry, kTableEntries> apid{};
  std::array<Mac, kMacEntries> destination_mac{};
  std::array<std::array<CamEntry, kCamEntries>, kNumEth> source_cam{};
  std::array<PortPolicer, kNumEth> policer{};
  std::array<PortSettings, kNumPorts> port{};
  std::array<uint16_t, kNumPorts> reply_rid{};
  uint16_t housekeeping_rid = kHousekeepingRidDefault;
  uint32_t housekeeping_period = 1000;
  bool housekeeping_on = true;
  uint32_t scratch = 0;
  uint32_t seconds_load = 0;
  // staged high words: destination MAC table, each CAM, each station MAC
  uint32_t staged_destination = 0;
  std::array<uint32_t, kNumEth> staged_cam{};
  std::array<uint32_t, kNumEth> staged_station{};
  // set when a telecommand wrote the core reset bit; the telecommand ends there without a reply
  bool core_reset_requested = false;
  uint32_t domain_resets_requested = 0;
  uint16_t port_up = 0x1FFF;
  uint32_t discrete_out = 0;
  uint16_t control_sequence = 0;
  // set when telecommands outside the model also make replies, so the sequence count is not compared
  bool sequence_unknown = false;
  Counters counters;

  // register bus; a write to an unmapped or read-only address returns false
  bool reg_read(uint16_t address, uint32_t& data) const;
  bool reg_write(uint16_t address, uint32_t data);
  bool reg_writable(uint16_t address) const;
  bool reg_known_timing(uint16_t address) const;
  uint16_t up_mask() const;

  // a control-domain reset returns the settings to their reset values and clears every bucket's enable; tables,
  // CAMs, policer settings and counters stay
  void reset_control_domain();
  // an Ethernet reset fills every bucket, and the caller's refill cycles restart from 0
  void reset_ethernet_domain();

  // ingress at the pins
  // A frame whose bucket is enabled needs its policing; without it the model cannot decide the frame.
  IngressResult eth_in(int eth, const Bytes& frame, bool receive_error = false, const Policing* policing = nullptr);
  IngressResult link_in(int link, const Packet& sent, bool crc_ok = true, bool aborted = false);
  IngressResult sc_in(int sc, const Bytes& uart_bytes);

  // after ingress: route a committed packet
  IngressResult route_packet(int source, const Packet& packet);

  // source-MAC lookup: the routing ID, or the lowest matching entry; -1 on a miss
  int cam_lookup(int eth, Mac source) const;
  int cam_entry(int eth, Mac source) const;

  // expected image at an egress
  Delivery make_delivery(int source, int destination, const Packet& packet);

  // An Ethernet egress that drops a routed packet before its frame starts counts it under cause 17 (no room),
  // 18 (too long) or 19 (disabled while it waited) and not as sent. Which packets wait in an egress depends
  // on timing that the model does not have, so the caller names each drop. Any other port or cause is refused.
  bool eth_egress_discard(const Delivery& delivery, int cause_index);

  // one housekeeping packet from the control port, routed like any packet; the time, status and counter
  // words are masked because they depend on the moment the packet is built
  IngressResult housekeeping();
  uint16_t housekeeping_count = 0;

  // telecommand executed at the control port; returns the results after the prefix, and sets failed
  // when any command ended with a nonzero status
  Bytes execute_telecommand(const Bytes& payload, Bytes* result_mask, bool& failed);
  Packet make_reply(uint16_t rid, const Bytes& results);

  uint64_t next_id = 1;

 private:
  void deliver(IngressResult& result, int source, const Packet& packet, uint16_t mask);
  void run_telecommand(IngressResult& result, int source, const Packet& packet);
  int depth_ = 0;
};

uint32_t telecommand_word(int opcode, int count, uint16_t address);

}  // namespace rimini

#include "router.h"

#include <algorithm>

#include "crc.h"

namespace rimini {

void Counters::add(int port, int cause_index, uint32_t amount) {
  values_.at(counter_index(port, cause_index)) += amount;
}

void Counters::remove(int port, int cause_index, uint32_t amount) {
  values_.at(counter_index(port, cause_index)) -= amount;
}

uint32_t telecommand_word(int opcode, int count, uint16_t address) {
  return (uint32_t(opcode & 0xF) << 28) | (uint32_t(count & 0xFFF) << 16) | address;
}

// the default entries let a spacecraft computer command the router with no setup
Router::Router() {
  for (int e = 0; e < kNumEth; ++e) port[e].mac = 0x020000005200ull | Mac(e);
  apid[kTelecommandApid] = ApidEntry{kTelecommandRid, true};
  route[kTelecommandRid] = RouteEntry{uint16_t(1u << kPortCtrl), 0};
  route[kReplyRidPrime] = RouteEntry{uint16_t(1u << kPortSc0), 0};
  route[kReplyRidRedundant] = RouteEntry{uint16_t(1u << kPortSc1), 0};
  route[kHousekeepingRidDefault] = RouteEntry{uint16_t((1u << kPortSc0) | (1u << kPortSc1)), 0};
  reply_rid[kPortSc0] = kReplyRidPrime;
  reply_rid[kPortSc1] = kReplyRidRedundant;
}

void Router::reset_control_domain() {
  port = {};
  for (int e = 0; e < kNumEth; ++e) port[e].mac = 0x020000005200ull | Mac(e);
  reply_rid = {};
  reply_rid[kPortSc0] = kReplyRidPrime;
  reply_rid[kPortSc1] = kReplyRidRedundant;
  housekeeping_rid = kHousekeepingRidDefault;
  housekeeping_period = 1000;
  housekeeping_on = true;
  scratch = 0;
  seconds_load = 0;
  discrete_out = 0;
  staged_destination = 0;
  staged_cam = {};
  staged_station = {};
  control_sequence = 0;
  for (PortPolicer& policer_of_port : policer) policer_of_port.reset_control();
  reset_ethernet_domain();
}

void Router::reset_ethernet_domain() {
  for (PortPolicer& policer_of_port : policer) policer_of_port.reset_ethernet();
}

uint16_t Router::up_mask() const {
  uint16_t mask = 0;
  for (int p = 0; p < kNumPorts; ++p)
    if ((port_up >> p & 1) && port[p].enable) mask |= uint16_t(1u << p);
  return mask;
}

// register bus
namespace {

bool in_range(uint16_t address, uint16_t base, int size) { return address >= base && address < base + size; }

enum class Access { None, ReadWrite, ReadOnly, ReadClear, Staged };

}  // namespace

static Access port_access(int port, int offset) {
  switch (port_type(port)) {
    case PortType::Ethernet:
      switch (offset) {
        case reg::kPortControl:
        case reg::kPortMacLow:
        case reg::kPortEthertype:
        case reg::kPortMdioCommand:
        case reg::kPortPhyControl: return Access::ReadWrite;
        case reg::kPortMacHigh: return Access::Staged;
        case reg::kPortMdioStatus: return Access::ReadOnly;
        default: return Access::None;
      }
    case PortType::Link:
      if (offset == reg::kPortControl) return Access::ReadWrite;
      if (offset == reg::kPortLinkStatus || offset == reg::kPortCreditStatus) return Access::ReadOnly;
      return Access::None;
    case PortType::SpacecraftComputer:
      return offset == reg::kPortControl || offset == reg::kPortBaudDivider ? Access::ReadWrite : Access::None;
    case PortType::Control:
      return offset <= reg::kPortHousekeepingRid ? Access::ReadWrite : Access::None;
  }
  return Access::None;
}

static Access access_of(uint16_t address) {
  switch (address) {
    case reg::kId:
    case reg::kVersion:
    case reg::kPortUp:
    case reg::kDiscreteIn:
    case reg::kTimeSeconds:
    case reg::kTimeTicks:
    case reg::kTimeStatus: return Access::ReadOnly;
    case reg::kDomainReset:
    case reg::kDiscreteOut:
    case reg::kSecondsLoad:
    case reg::kScratch: return Access::ReadWrite;
    default: break;
  }
  if (in_range(address, reg::kReplyRid, kNumPorts)) return Access::ReadWrite;
  if (in_range(address, reg::kCounters, kNumCounters)) return Access::ReadClear;
  if (in_range(address, reg::kPortSettings, kNumPorts * reg::kPortStride))
    return port_access((address - reg::kPortSettings) / reg::kPortStride, (address - reg::kPortSettings) % reg::kPortStride);
  if (in_range(address, reg::kRoute, kTableEntries) || in_range(address, reg::kApid, kTableEntries)) return Access::ReadWrite;
  if (in_range(address, reg::kDestinationMac, 2 * kMacEntries))
    return (address - reg::kDestinationMac) & 1 ? Access::ReadWrite : Access::Staged;
  if (in_range(address, reg::kSourceCam, kNumEth * reg::kCamStride))
    return (address - reg::kSourceCam) & 1 ? Access::ReadWrite : Access::Staged;
  if (in_range(address, reg::kPolicer, kNumEth * reg::kPolicerStride)) {
    const uint32_t offset = (address - reg::kPolicer) % reg::kPolicerStride;
    if (!PortPolicer::mapped(offset)) return Access::None;
    return PortPolicer::drop_counter(offset) ? Access::ReadClear : Access::ReadWrite;
  }
  return Access::None;
}

// registers whose value the model cannot know at the moment of a read
bool Router::reg_known_timing(uint16_t address) const {
  switch (address) {
    case reg::kDomainReset:
    case reg::kPortUp:
    case reg::kDiscreteIn:
    case reg::kTimeSeconds:
    case reg::kTimeTicks:
    case reg::kTimeStatus: return false;
    default: break;
  }
  if (in_range(address, reg::kCounters, kNumCounters)) return false;
  if (in_range(address, reg::kPolicer, kNumEth * reg::kPolicerStride) &&
      PortPolicer::drop_counter((address - reg::kPolicer) % reg::kPolicerStride))
    return false;
  if (in_range(address, reg::kPortSettings, kNumPorts * reg::kPortStride)) {
    const int p = (address - reg::kPortSettings) / reg::kPortStride;
    const int offset = (address - reg::kPortSettings) % reg::kPortStride;
    if (is_eth(p) && offset == reg::kPortMdioStatus) return false;
    if (is_link(p) && offset != reg::kPortControl) return false;
  }
  return true;
}

bool Router::reg_writable(uint16_t address) const {
  const Access access = access_of(address);
  return access == Access::ReadWrite || access == Access::ReadClear || access == Access::Staged;
}

bool Router::reg_read(uint16_t address, uint32_t& data) const {
  data = 0;
  if (access_of(address) == Access::None) return false;
  switch (address) {
    case reg::kId: data = reg::kIdValue; return true;
    case reg::kVersion: data = reg::kVersionValue; return true;
    case reg::kPortUp: data = up_mask(); return true;
    case reg::kDiscreteOut: data = discrete_out; return true;
    case reg::kSecondsLoad: data = seconds_load; return true;
    case reg::kScratch: data = scratch; return true;
    default: break;
  }
  if (in_range(address, reg::kReplyRid, kNumPorts)) {
    data = reply_rid[address - reg::kReplyRid];
  } else if (in_range(address, reg::kCounters, kNumCounters)) {
    data = counters.at(address - reg::kCounters);
  } else if (in_range(address, reg::kPortSettings, kNumPorts * reg::kPortStride)) {
    const int p = (address - reg::kPortSettings) / reg::kPortStride;
    const int offset = (address - reg::kPortSettings) % reg::kPortStride;
    const PortSettings& settings = port[p];
    if (p == kPortCtrl) {
      data = offset == reg::kPortControl ? housekeeping_on
             : offset == reg::kPortHousekeepingPeriod ? housekeeping_period
                                                       : housekeeping_rid;
    } else if (offset == reg::kPortControl) {
      data = settings.enable;
    } else if (is_eth(p)) {
      switch (offset) {
        case reg::kPortMacHigh: data = static_cast<uint32_t>(settings.mac >> 16); break;
        case reg::kPortMacLow: data = static_cast<uint32_t>(settings.mac & 0xFFFF); break;
        case reg::kPortEthertype: data = settings.ethertype; break;
        case reg::kPortMdioCommand: data = settings.mdio_command; break;
        case reg::kPortPhyControl: data = settings.phy_control; break;
        default: break;
      }
    } else if (is_sc(p) && offset == reg::kPortBaudDivider) {
      data = settings.baud_divider;
    }
  } else if (in_range(address, reg::kRoute, kTableEntries)) {
    data = route[address - reg::kRoute].pack();
  } else if (in_range(address, reg::kApid, kTableEntries)) {
    data = apid[address - reg::kApid].pack();
  } else if (in_range(address, reg::kDestinationMac, 2 * kMacEntries)) {
    const int offset = address - reg::kDestinationMac;
    const Mac mac = destination_mac[offset / 2];
    data = (offset & 1) ? static_cast<uint32_t>(mac & 0xFFFF) : static_cast<uint32_t>(mac >> 16);
  } else if (in_range(address, reg::kSourceCam, kNumEth * reg::kCamStride)) {
    const int offset = address - reg::kSourceCam;
    const CamEntry& entry = source_cam[offset / reg::kCamStride][(offset % reg::kCamStride) / 2];
    if (offset & 1)
      data = (uint32_t(entry.valid) << 31) | (uint32_t(entry.rid & 0x7FF) << 16) | static_cast<uint32_t>(entry.mac & 0xFFFF);
    else
      data = static_cast<uint32_t>(entry.mac >> 16);
  } else if (in_range(address, reg::kPolicer, kNumEth * reg::kPolicerStride)) {
    const int offset = address - reg::kPolicer;
    return policer[offset / reg::kPolicerStride].read(offset % reg::kPolicerStride, data);
  }
  return true;
}

bool Router::reg_write(uint16_t address, uint32_t data) {
  if (!reg_writable(address)) return false;
  switch (address) {
    case reg::kDomainReset:
      domain_resets_requested |= data & 0xF;
      if (data & (1u << reg::kResetCore)) core_reset_requested = true;
      return true;
    case reg::kDiscreteOut: discrete_out = data & 0x1F; return true;
    case reg::kSecondsLoad: seconds_load = data; return true;
    case reg::kScratch: scratch = data; return true;
    default: break;
  }
  if (in_range(address, reg::kReplyRid, kNumPorts)) {
    reply_rid[address - reg::kReplyRid] = data & 0x7FF;
  } else if (in_range(address, reg::kCounters, kNumCounters)) {
    counters.clear(address - reg::kCounters);
  } else if (in_range(address, reg::kPortSettings, kNumPorts * reg::kPortStride)) {
    const int p = (address - reg::kPortSettings) / reg::kPortStride;
    const int offset = (address - reg::kPortSettings) % reg::kPortStride;
    PortSettings& settings = port[p];
    if (p == kPortCtrl) {
      if (offset == reg::kPortControl) housekeeping_on = data & 1;
      if (offset == reg::kPortHousekeepingPeriod) housekeeping_period = data & 0xFFFF;
      if (offset == reg::kPortHousekeepingRid) housekeeping_rid = data & 0x7FF;
    } else if (offset == reg::kPortControl) {
      settings.enable = data & 1;
    } else if (is_eth(p)) {
      switch (offset) {
        case reg::kPortMacHigh: staged_station[p] = data; break;
        case reg::kPortMacLow: settings.mac = (Mac(staged_station[p]) << 16) | (data & 0xFFFF); break;
        case reg::kPortEthertype: settings.ethertype = data & 0xFFFF; break;
        case reg::kPortMdioCommand: settings.mdio_command = data & 0x0FFFFFFF; break;
        case reg::kPortPhyControl: settings.phy_control = data & 1; break;
        default: break;
      }
    } else if (is_sc(p)) {
      settings.baud_divider = data & 0xFFFF;
    }
  } else if (in_range(address, reg::kRoute, kTableEntries)) {
    route[address - reg::kRoute] = RouteEntry::unpack(data);
  } else if (in_range(address, reg::kApid, kTableEntries)) {
    apid[address - reg::kApid] = ApidEntry::unpack(data);
  } else if (in_range(address, reg::kDestinationMac, 2 * kMacEntries)) {
    const int offset = address - reg::kDestinationMac;
    if (offset & 1)
      destination_mac[offset / 2] = (Mac(staged_destination) << 16) | (data & 0xFFFF);
    else
      staged_destination = data;
  } else if (in_range(address, reg::kSourceCam, kNumEth * reg::kCamStride)) {
    const int offset = address - reg::kSourceCam;
    const int eth = offset / reg::kCamStride;
    CamEntry& entry = source_cam[eth][(offset % reg::kCamStride) / 2];
    if (offset & 1) {
      entry.valid = data >> 31;
      entry.rid = (data >> 16) & 0x7FF;
      entry.mac = (Mac(staged_cam[eth]) << 16) | (data & 0xFFFF);
    } else {
      staged_cam[eth] = data;
    }
  } else if (in_range(address, reg::kPolicer, kNumEth * reg::kPolicerStride)) {
    const int offset = address - reg::kPolicer;
    return policer[offset / reg::kPolicerStride].write(offset % reg::kPolicerStride, data);
  }
  return true;
}

// ingress
int Router::cam_entry(int eth, Mac source) const {
  for (int n = 0; n < kCamEntries; ++n)
    if (source_cam[eth][n].valid && source_cam[eth][n].mac == source) return n;
  return -1;
}

int Router::cam_lookup(int eth, Mac source) const {
  const int n = cam_entry(eth, source);
  return n < 0 ? -1 : source_cam[eth][n].rid;
}

static IngressResult dropped(Counters& counters, int port, int cause_index, const std::string& note) {
  IngressResult result;
  result.drop_cause = cause_index;
  result.note = note;
  counters.add(port, cause_index);
  return result;
}

// checks in the order in which the specification counts them
IngressResult Router::eth_in(int eth, const Bytes& frame, bool receive_error, const Policing* policing) {
  const int source = kPortEth0 + eth;
  if (receive_error) return dropped(counters, source, cause::kReceiveError, "receive error");
  if (frame.size() < kEthMinFrame || frame.size() > kMaxFrameEth)
    return dropped(counters, source, cause::kLength, "frame length");
  if (!eth_fcs_ok(frame)) return dropped(counters, source, cause::kBadCheck, "FCS error");
  if (uint16_t(frame[12] << 8 | frame[13]) != port[source].ethertype)
    return dropped(counters, source, cause::kEtherType, "EtherType");
  const int entry = cam_entry(eth, mac_at(frame, 6));
  if (entry < 0) return dropped(counters, source, cause::kUnknownSource, "source MAC not in CAM");

  // A disabled port counts as no room, so its frames take no tokens.
  const bool room = port[source].enable && (policing == nullptr || policing->room);
  const int b = policer[eth].entry_bucket[entry];
  if (policer[eth].bucket[b].enable) {
    if (policing == nullptr) {
      IngressResult result;
      result.undecided = true;
      result.note = "bucket " + std::to_string(b) + " is enabled but the caller gave no policing for the frame";
      return result;
    }
    const uint32_t length = static_cast<uint32_t>(frame.size() - kEthHeaderBytes - kEthFcsBytes + kHeaderBytes);
    if (policer[eth].decide(b, policing->refill_cycle, length, room) == PoliceVerdict::Drop)
      return dropped(counters, source, cause::kPoliced, "policed by bucket " + std::to_string(b));
  }
  if (!port[source].enable) return dropped(counters, source, cause::kNoRoom, "port disabled");
  if (!room) return dropped(counters, source, cause::kNoRoom, "no room in the ingress buffer");

  counters.add(source, cause::kCommitted);
  Packet packet = make_packet(source_cam[eth][entry].rid, static_cast<uint8_t>(source),
                              Bytes(frame.begin() + kEthHeaderBytes, frame.end() - kEthFcsBytes));
  return route_packet(source, packet);
}

IngressResult Router::link_in(int link, const Packet& sent, bool crc_ok, bool aborted) {
  const int source = kPortLink0 + link;
  if (aborted) return dropped(counters, source, cause::kReceiveError, "aborted frame");
  if (!crc_ok) return dropped(counters, source, cause::kBadCheck, "link CRC error");
  if (sent.header.length != sent.length() || sent.length() < kMinPacketLink || sent.length() > kMaxPacketLink)
    return dropped(counters, source, cause::kLength, "length field");

  counters.add(source, cause::kCommitted);
  Packet packet = make_packet(sent.header.rid, static_cast<uint8_t>(source), sent.payload);
  return route_packet(source, packet);
}

IngressResult Router::sc_in(int sc, const Bytes& uart_bytes) {
  const int source = kPortSc0 + sc;
  if (uart_bytes.size() < 4 + kSpaceHeaderBytes + 1 + 2 || get32(uart_bytes, 0) != kSyncMarker)
    return dropped(counters, source, cause::kReceiveError, "no complete frame");
  const Bytes space(uart_bytes.begin() + 4, uart_bytes.end() - 2);
  const SpaceHeader header = space_header(space);
  const size_t declared = kSpaceHeaderBytes + size_t(header.data_length) + 1;
  if (header.version != 0 || declared % 4 != 0 || declared > size_t(kMaxSpacePacket))
    return dropped(counters, source, cause::kLength, "header error");
  if (declared != space.size()) return dropped(counters, source, cause::kReceiveError, "frame length");
  const uint16_t crc = static_cast<uint16_t>(uart_bytes[uart_bytes.size() - 2] << 8 | uart_bytes.back());
  if (crc != crc16_ccitt(space)) return dropped(counters, source, cause::kBadCheck, "CRC error");
  if (!apid[header.apid].valid) return dropped(counters, source, cause::kUnknownSource, "APID not valid");
  if (!port[source].enable) return dropped(counters, source, cause::kNoRoom, "port disabled");

  counters.add(source, cause::kCommitted);
  Packet packet = make_packet(apid[header.apid].rid, static_cast<uint8_t>(source), space);
  return route_packet(source, packet);
}

// routing at the grant
IngressResult Router::route_packet(int source, const Packet& packet) {
  IngressResult result;
  result.accepted = true;
  result.packet = packet;

  // a packet that ends with no destination, for whatever reason, is counted as no destination as well
  const uint16_t mask = route[packet.header.rid].mask;
  if (mask == 0) {
    counters.add(source, cause::kNoDestination);
    result.note = "no route";
    return result;
  }

  uint16_t fitting = 0;
  for (int p = 0; p < kNumPorts; ++p)
    if ((mask >> p & 1) && packet.length() <= max_packet_bytes(p)) fitting |= uint16_t(1u << p);
  if (fitting != mask) counters.add(source, cause::kOversize);
  if (fitting == 0) {
    counters.add(source, cause::kNoDestination);
    result.note = "oversize for every destination";
    return result;
  }

  const uint16_t live = fitting & up_mask();
  if (live != fitting) counters.add(source, cause::kDestinationDown);
  if (live == 0) {
    counters.add(source, cause::kNoDestination);
    result.note = "every destination down";
    return result;
  }

  counters.add(source, cause::kGranted);
  deliver(result, source, packet, live);
  return result;
}

static bool is_space_packet_of_own_length(const Bytes& payload) {
  if (payload.size() < size_t(kMinSpacePacket)) return false;
  return size_t(payload[4] << 8 | payload[5]) == payload.size() - kMinSpacePacket;
}

void Router::deliver(IngressResult& result, int source, const Packet& packet, uint16_t mask) {
  for (int p = 0; p < kNumPorts; ++p) {
    if (!(mask >> p & 1)) continue;
    if (p == kPortCtrl) {
      run_telecommand(result, source, packet);
      continue;
    }
    if (is_sc(p) && !is_space_packet_of_own_length(packet.payload)) {
      counters.add(p, cause::kEgressDiscard);
      continue;
    }
    counters.add(p, cause::kSent);
    result.deliveries.push_back(make_delivery(source, p, packet));
  }
}

bool Router::eth_egress_discard(const Delivery& delivery, int cause_index) {
  if (!is_eth(delivery.destination)) return false;
  if (cause_index < cause::kEgressNoRoom || cause_index > cause::kEgressDisabled) return false;
  counters.remove(delivery.destination, cause::kSent);
  counters.add(delivery.destination, cause_index);
  return true;
}

// A reply leaves the control port as a packet of its own and is routed again. Result words whose value
// depends on timing (counters, time, port state) are masked in the expected image.
void Router::run_telecommand(IngressResult& result, int source, const Packet& packet) {
  if (source == kPortCtrl) {
    counters.add(kPortCtrl, cause::kTelecommandLoop);
    return;
  }
  Bytes result_mask;
  bool failed = false;
  core_reset_requested = false;
  const Bytes results = execute_telecommand(packet.payload, &result_mask, failed);
  counters.add(kPortCtrl, cause::kTelecommandExecuted);
  if (failed) counters.add(kPortCtrl, cause::kTelecommandStatus);
  // the core reset clears the control port's buffers, so no reply is sent
  if (core_reset_requested || depth_ > 4) return;

  const Packet reply = make_reply(reply_rid[source], results);
  counters.add(kPortCtrl, cause::kReplyCommitted);
  ++depth_;
  IngressResult routed = route_packet(kPortCtrl, reply);
  --depth_;
  for (Delivery& delivery : routed.deliveries) {
    const size_t offset = is_eth(delivery.destination) ? kEthHeaderBytes
                          : is_sc(delivery.destination) ? 4
                                                        : kHeaderBytes;
    bool masked = false;
    if (sequence_unknown) {
      delivery.mask[offset + 2] = 0xC0;
      delivery.mask[offset + 3] = 0x00;
      masked = true;
    }
    for (size_t i = 0; i < result_mask.size(); ++i)
      if (!result_mask[i]) {
        delivery.mask[offset + tc::kPrefixBytes + i] = 0;
        masked = true;
      }
    // a frame check over a byte we cannot predict is checked by the receiver instead
    if (masked && is_eth(delivery.destination))
      std::fill(delivery.mask.end() - 4, delivery.mask.end(), 0);
    if (masked && is_sc(delivery.destination)) std::fill(delivery.mask.end() - 2, delivery.mask.end(), 0);
    result.deliveries.push_back(delivery);
  }
}

IngressResult Router::housekeeping() {
  Bytes words;
  Bytes mask;
  put32(words, 0x484B0000u | housekeeping_count++);
  mask.insert(mask.end(), 4, 0xFF);
  for (int n = 0; n < 3 + kNumCounters; ++n) {
    put32(words, 0);
    mask.insert(mask.end(), 4, 0x00);
  }
  const Packet packet = make_reply(housekeeping_rid, words);
  counters.add(kPortCtrl, cause::kReplyCommitted);
  counters.add(kPortCtrl, cause::kHousekeepingSent);
  IngressResult result = route_packet(kPortCtrl, packet);
  for (Delivery& delivery : result.deliveries) {
    const size_t offset = is_eth(delivery.destination) ? kEthHeaderBytes : is_sc(delivery.destination) ? 4 : kHeaderBytes;
    for (size_t i = 0; i < mask.size(); ++i)
      if (!mask[i]) delivery.mask[offset + tc::kPrefixBytes + i] = 0;
    if (sequence_unknown) {
      delivery.mask[offset + 2] = 0xC0;
      delivery.mask[offset + 3] = 0x00;
    }
    if (is_eth(delivery.destination)) std::fill(delivery.mask.end() - 4, delivery.mask.end(), 0);
    if (is_sc(delivery.destination)) std::fill(delivery.mask.end() - 2, delivery.mask.end(), 0);
  }
  return result;
}

Packet Router::make_reply(uint16_t rid, const Bytes& results) {
  SpaceHeader header;
  header.type = 0;
  header.apid = rid;
  header.sequence_flags = 3;
  header.sequence_count = control_sequence++ & 0x3FFF;
  Bytes data{0, 0};
  data.insert(data.end(), results.begin(), results.end());
  return make_packet(rid, kPortCtrl, space_packet(header, data));
}

Delivery Router::make_delivery(int source, int destination, const Packet& packet) {
  Delivery delivery;
  delivery.id = next_id++;
  delivery.source = source;
  delivery.destination = destination;
  delivery.packet = packet;
  if (is_eth(destination)) {
    EthFields fields;
    fields.destination = destination_mac[route[packet.header.rid].mac_index];
    fields.source = port[destination].mac;
    fields.ethertype = port[destination].ethertype;
    fields.payload = packet.payload;
    delivery.image = eth_frame(fields);
  } else if (is_sc(destination)) {
    delivery.image = uart_frame(packet.payload);
  } else {
    delivery.image = packet.bytes();
    for (int i = 4; i < kHeaderBytes; ++i) delivery.image[i] = 0;
  }
  delivery.mask.assign(delivery.image.size(), 0xFF);
  if (is_link(destination))
    for (int i = 4; i < kHeaderBytes; ++i) delivery.mask[i] = 0;
  return delivery;
}

// telecommand
Bytes Router::execute_telecommand(const Bytes& payload, Bytes* result_mask, bool& failed) {
  Bytes results;
  Bytes mask;
  failed = false;
  int room = tc::kMaxResultWords;
  auto emit = [&](uint32_t word, bool known) {
    put32(results, word);
    mask.insert(mask.end(), 4, known ? 0xFF : 0x00);
    --room;
  };
  auto status_word = [](int status, uint32_t command) { return uint32_t(status) << 28 | (command & 0x0FFFFFFF); };

  const size_t words = payload.size() >= size_t(tc::kPrefixBytes) ? (payload.size() - tc::kPrefixBytes) / 4 : 0;
  auto word_at = [&](size_t index) { return get32(payload, tc::kPrefixBytes + 4 * index); };
  size_t index = 0;
  while (index < words) {
    const uint32_t command = word_at(index++);
    const int opcode = command >> 28;
    const int count = (command >> 16) & 0xFFF;
    const uint16_t address = command & 0xFFFF;
    if (room < 1) break;

    if ((opcode != tc::kOpWrite && opcode != tc::kOpRead) || count < 1 || count > 255) {
      emit(status_word(tc::kStatusBadCommand, command), true);
      failed = true;
      break;
    }
    const bool wraps = uint32_t(address) + uint32_t(count) - 1 > 0xFFFF;
    if (opcode == tc::kOpWrite) {
      if (index + count > words) {
        emit(status_word(tc::kStatusTruncated, command), true);
        failed = true;
        break;
      }
      bool ok = !wraps;
      for (int n = 0; ok && n < count; ++n) ok = reg_writable(static_cast<uint16_t>(address + n));
      if (ok)
        for (int n = 0; n < count; ++n) reg_write(static_cast<uint16_t>(address + n), word_at(index + n));
      index += count;
      emit(status_word(ok ? tc::kStatusOk : tc::kStatusBadAddress, command), true);
      failed |= !ok;
      if (core_reset_requested) break;
      continue;
    }

    std::vector<uint32_t> data(count);
    bool ok = !wraps;
    for (int n = 0; ok && n < count; ++n) ok = reg_read(static_cast<uint16_t>(address + n), data[n]);
    if (ok && room < 1 + count) {
      emit(status_word(tc::kStatusReplyFull, command), true);
      failed = true;
      break;
    }
    emit(status_word(ok ? tc::kStatusOk : tc::kStatusBadAddress, command), true);
    failed |= !ok;
    if (ok)
      for (int n = 0; n < count; ++n) emit(data[n], reg_known_timing(static_cast<uint16_t>(address + n)));
  }

  if (result_mask) *result_mask = mask;
  return results;
}

}  // namespace rimini

#include "router.h"

#include <algorithm>

#include "crc.h"

namespace rimini {

void Counters::add(int port, int cause_index, uint32_t amount) {
  values_[port * cause::kCount + cause_index] += amount;
}

uint32_t telecommand_word(int opcode, int count, uint16_t address) {
  return (uint32_t(opcode & 0xF) << 28) | (uint32_t(count & 0xFFF) << 16) | address;
}

Router::Router() {
  for (int p = 0; p < kNumPorts; ++p) port[p].mac = 0x020000000000ull | (uint64_t(0x52) << 8) | uint64_t(p);
}

// register bus
bool Router::reg_known_timing(uint16_t address) const {
  if (address == reg::kTimeSeconds || address == reg::kTimeTicks || address == reg::kPortUp) return false;
  if (address == reg::kDiscreteIn) return false;
  if (address >= reg::kCounters && address < reg::kCounters + kNumCounters) return false;
  return true;
}

bool Router::reg_read(uint16_t address, uint32_t& data) const {
  data = 0;
  if (address == reg::kId) data = reg::kIdValue;
  else if (address == reg::kVersion) data = 1;
  else if (address == reg::kDomainReset) data = 0;
  else if (address == reg::kPortUp) data = port_up;
  else if (address == reg::kDiscreteIn) data = 0;
  else if (address == reg::kDiscreteOut) data = discrete_out;
  else if (address == reg::kTimeSeconds || address == reg::kTimeTicks) data = 0;
  else if (address >= reg::kReplyRid && address < reg::kReplyRid + kNumPorts) data = reply_rid[address - reg::kReplyRid];
  else if (address >= reg::kCounters && address < reg::kCounters + kNumCounters) data = counters.at(address - reg::kCounters);
  else if (address >= reg::kPortSettings && address < reg::kPortSettings + kNumPorts * reg::kPortStride) {
    const PortSettings& settings = port[(address - reg::kPortSettings) / reg::kPortStride];
    switch ((address - reg::kPortSettings) % reg::kPortStride) {
      case reg::kPortControl: data = settings.enable; break;
      case reg::kPortMacHigh: data = static_cast<uint32_t>(settings.mac >> 16); break;
      case reg::kPortMacLow: data = static_cast<uint32_t>(settings.mac & 0xFFFF); break;
      case reg::kPortEthertype: data = settings.ethertype; break;
      case reg::kPortBaudDivider: data = settings.baud_divider; break;
      default: return false;
    }
  } else if (address >= reg::kRoute && address < reg::kRoute + kTableEntries) data = route[address - reg::kRoute].pack();
  else if (address >= reg::kApid && address < reg::kApid + kTableEntries) data = apid[address - reg::kApid].pack();
  else if (address >= reg::kDestinationMac && address < reg::kDestinationMac + 2 * kMacEntries) {
    const int offset = address - reg::kDestinationMac;
    const Mac mac = destination_mac[offset / 2];
    data = (offset & 1) ? static_cast<uint32_t>(mac & 0xFFFF) : static_cast<uint32_t>(mac >> 16);
  } else if (address >= reg::kSourceCam && address < reg::kSourceCam + kNumEth * reg::kCamStride) {
    const int offset = address - reg::kSourceCam;
    const CamEntry& entry = source_cam[offset / reg::kCamStride][(offset % reg::kCamStride) / 2];
    if (offset & 1)
      data = (uint32_t(entry.valid) << 31) | (uint32_t(entry.rid & 0x7FF) << 16) | static_cast<uint32_t>(entry.mac & 0xFFFF);
    else
      data = static_cast<uint32_t>(entry.mac >> 16);
  } else {
    return false;
  }
  return true;
}

bool Router::reg_write(uint16_t address, uint32_t data) {
  if (address == reg::kDomainReset) return true;
  if (address == reg::kDiscreteOut) {
    discrete_out = data & 0x1F;
    return true;
  }
  if (address >= reg::kReplyRid && address < reg::kReplyRid + kNumPorts) {
    reply_rid[address - reg::kReplyRid] = data & 0x7FF;
    return true;
  }
  if (address >= reg::kCounters && address < reg::kCounters + kNumCounters) {
    counters.clear(address - reg::kCounters);
    return true;
  }
  if (address >= reg::kPortSettings && address < reg::kPortSettings + kNumPorts * reg::kPortStride) {
    PortSettings& settings = port[(address - reg::kPortSettings) / reg::kPortStride];
    switch ((address - reg::kPortSettings) % reg::kPortStride) {
      case reg::kPortControl: settings.enable = data & 1; return true;
      case reg::kPortMacHigh: settings.mac = (Mac(data) << 16) | (settings.mac & 0xFFFF); return true;
      case reg::kPortMacLow: settings.mac = (settings.mac & ~Mac(0xFFFF)) | (data & 0xFFFF); return true;
      case reg::kPortEthertype: settings.ethertype = data & 0xFFFF; return true;
      case reg::kPortBaudDivider: settings.baud_divider = data & 0xFFFF; return true;
      default: return false;
    }
  }
  if (address >= reg::kRoute && address < reg::kRoute + kTableEntries) {
    route[address - reg::kRoute] = RouteEntry::unpack(data);
    return true;
  }
  if (address >= reg::kApid && address < reg::kApid + kTableEntries) {
    apid[address - reg::kApid] = ApidEntry::unpack(data);
    return true;
  }
  if (address >= reg::kDestinationMac && address < reg::kDestinationMac + 2 * kMacEntries) {
    const int offset = address - reg::kDestinationMac;
    Mac& mac = destination_mac[offset / 2];
    mac = (offset & 1) ? (mac & ~Mac(0xFFFF)) | (data & 0xFFFF) : (Mac(data) << 16) | (mac & 0xFFFF);
    return true;
  }
  if (address >= reg::kSourceCam && address < reg::kSourceCam + kNumEth * reg::kCamStride) {
    const int offset = address - reg::kSourceCam;
    CamEntry& entry = source_cam[offset / reg::kCamStride][(offset % reg::kCamStride) / 2];
    if (offset & 1) {
      entry.valid = data >> 31;
      entry.rid = (data >> 16) & 0x7FF;
      entry.mac = (entry.mac & ~Mac(0xFFFF)) | (data & 0xFFFF);
    } else {
      entry.mac = (Mac(data) << 16) | (entry.mac & 0xFFFF);
    }
    return true;
  }
  return false;
}

// ingress
int Router::cam_lookup(int eth, Mac source) const {
  for (int n = 0; n < kCamEntries; ++n)
    if (source_cam[eth][n].valid && source_cam[eth][n].mac == source) return source_cam[eth][n].rid;
  return -1;
}

static IngressResult dropped(Counters& counters, int port, int cause_index, const std::string& note) {
  IngressResult result;
  result.drop_cause = cause_index;
  result.note = note;
  counters.add(port, cause_index);
  return result;
}

IngressResult Router::eth_in(int eth, const Bytes& frame, bool receive_error) {
  const int source = kPortEth0 + eth;
  if (receive_error) return dropped(counters, source, cause::kTruncated, "receive error");
  if (frame.size() < kEthMinFrame) return dropped(counters, source, cause::kTruncated, "runt frame");
  if (frame.size() > kMaxFrameEth) return dropped(counters, source, cause::kTooLong, "frame too long");
  if (!eth_fcs_ok(frame)) return dropped(counters, source, cause::kBadCheck, "FCS error");
  const int rid = cam_lookup(eth, mac_at(frame, 6));
  if (rid < 0) return dropped(counters, source, cause::kUnknownSource, "source MAC not in CAM");

  counters.add(source, cause::kPacketIn);
  Packet packet = make_packet(static_cast<uint16_t>(rid), static_cast<uint8_t>(source),
                              Bytes(frame.begin() + kEthHeaderBytes, frame.end() - kEthFcsBytes));
  return route_packet(source, packet);
}

IngressResult Router::link_in(int link, const Packet& sent, bool crc_ok, bool aborted) {
  const int source = kPortLink0 + link;
  if (aborted) return dropped(counters, source, cause::kTruncated, "aborted frame");
  if (!crc_ok) return dropped(counters, source, cause::kBadCheck, "link CRC error");
  if (sent.length() > kMaxPacketLink) return dropped(counters, source, cause::kTooLong, "link packet too long");
  if (sent.header.length != sent.length()) return dropped(counters, source, cause::kBadFormat, "length field");

  counters.add(source, cause::kPacketIn);
  Packet packet = make_packet(sent.header.rid, static_cast<uint8_t>(source), sent.payload);
  return route_packet(source, packet);
}

IngressResult Router::sc_in(int sc, const Bytes& uart_bytes) {
  const int source = kPortSc0 + sc;
  if (uart_bytes.size() < 4 + kSpaceHeaderBytes + 1 + 2 || get32(uart_bytes, 0) != kSyncMarker)
    return dropped(counters, source, cause::kTruncated, "no complete frame");
  const Bytes space(uart_bytes.begin() + 4, uart_bytes.end() - 2);
  const SpaceHeader header = space_header(space);
  const size_t declared = kSpaceHeaderBytes + size_t(header.data_length) + 1;
  if (header.version != 0) return dropped(counters, source, cause::kBadFormat, "version");
  if (declared != space.size()) return dropped(counters, source, cause::kBadFormat, "data length field");
  if (kHeaderBytes + space.size() > size_t(kMaxPacketSc)) return dropped(counters, source, cause::kTooLong, "too long");
  if (space.size() % 4 != 0) return dropped(counters, source, cause::kBadFormat, "not a whole number of words");
  const uint16_t crc = static_cast<uint16_t>(uart_bytes[uart_bytes.size() - 2] << 8 | uart_bytes.back());
  if (crc != crc16_ccitt(space)) return dropped(counters, source, cause::kBadCheck, "CRC error");
  if (!apid[header.apid].valid) return dropped(counters, source, cause::kUnknownSource, "APID not valid");

  counters.add(source, cause::kPacketIn);
  Packet packet = make_packet(apid[header.apid].rid, static_cast<uint8_t>(source), space);
  return route_packet(source, packet);
}

// routing
IngressResult Router::route_packet(int source, const Packet& packet) {
  IngressResult result;
  result.accepted = true;
  result.packet = packet;

  uint16_t mask = route[packet.header.rid].mask;
  if (mask == 0) {
    counters.add(source, cause::kNoRoute);
    result.note = "no route";
    return result;
  }

  uint16_t fitting = 0;
  for (int p = 0; p < kNumPorts; ++p)
    if ((mask >> p & 1) && packet.length() <= max_packet_bytes(p)) fitting |= uint16_t(1u << p);
  if (fitting != mask) counters.add(source, cause::kOversize);
  if (fitting == 0) {
    result.note = "oversize for every destination";
    return result;
  }

  const uint16_t live = fitting & port_up;
  if (live == 0) {
    counters.add(source, cause::kDestinationDown);
    result.note = "every destination down";
    return result;
  }

  counters.add(source, cause::kGranted);
  deliver(result, source, packet, live);
  return result;
}

void Router::deliver(IngressResult& result, int source, const Packet& packet, uint16_t mask) {
  for (int p = 0; p < kNumPorts; ++p) {
    if (!(mask >> p & 1)) continue;
    counters.add(p, cause::kPacketOut);
    if (p != kPortCtrl) {
      result.deliveries.push_back(make_delivery(source, p, packet));
      continue;
    }

    // the reply leaves the control port as a packet of its own and is routed again
    Bytes reply_mask;
    const Bytes reply = execute_telecommand(packet.payload, &reply_mask, telecommand_offset[source]);
    if (depth_ > 4) continue;
    Packet answer = make_packet(reply_rid[source], kPortCtrl, reply);
    ++depth_;
    counters.add(kPortCtrl, cause::kPacketIn);
    IngressResult routed = route_packet(kPortCtrl, answer);
    --depth_;
    for (Delivery& delivery : routed.deliveries) {
      if (!reply_mask.empty()) {
        Bytes packet_mask(kHeaderBytes, 0xFF);
        packet_mask.insert(packet_mask.end(), reply_mask.begin(), reply_mask.end());
        const size_t offset = is_eth(delivery.destination) ? kEthHeaderBytes - kHeaderBytes
                              : is_sc(delivery.destination) ? 4 - kHeaderBytes
                                                            : 0;
        for (size_t i = kHeaderBytes; i < packet_mask.size(); ++i)
          if (!packet_mask[i]) delivery.mask[i + offset] = 0;
        // a frame check over a byte we cannot predict is checked by the receiver instead
        if (is_eth(delivery.destination))
          for (size_t i = delivery.mask.size() - 4; i < delivery.mask.size(); ++i) delivery.mask[i] = 0;
        if (is_sc(delivery.destination))
          for (size_t i = delivery.mask.size() - 2; i < delivery.mask.size(); ++i) delivery.mask[i] = 0;
      }
      result.deliveries.push_back(delivery);
    }
  }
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
    delivery.mask.assign(delivery.image.size(), 0xFF);
  } else if (is_sc(destination)) {
    delivery.image = uart_frame(packet.payload);
    delivery.mask.assign(delivery.image.size(), 0xFF);
  } else {
    delivery.image = packet.bytes();
    delivery.mask.assign(delivery.image.size(), 0xFF);
    for (int i = 4; i < kHeaderBytes; ++i) {
      delivery.image[i] = 0;
      delivery.mask[i] = 0;
    }
  }
  return delivery;
}

// telecommand
Bytes Router::execute_telecommand(const Bytes& payload, Bytes* reply_mask, size_t offset) {
  const Bytes commands(payload.begin() + std::min(offset, payload.size()), payload.end());
  Bytes reply;
  Bytes mask;
  auto emit = [&](uint32_t word, bool known) {
    put32(reply, word);
    mask.insert(mask.end(), 4, known ? 0xFF : 0x00);
  };

  const size_t words = commands.size() / 4;
  size_t index = 0;
  while (index < words) {
    const uint32_t command = get32(commands, 4 * index++);
    const int opcode = command >> 28;
    const int count = (command >> 16) & 0xFFF;
    const uint16_t address = command & 0xFFFF;
    const uint32_t body = command & 0x0FFFFFFF;

    if (opcode == tc::kOpWrite) {
      if (count < 1 || count > 255) {
        emit(uint32_t(tc::kStatusBadOpcode) << 28 | body, true);
        break;
      }
      if (index + count > words) {
        emit(uint32_t(tc::kStatusTruncated) << 28 | body, true);
        break;
      }
      bool ok = true;
      for (int n = 0; n < count; ++n) {
        uint32_t probe;
        if (!reg_read(static_cast<uint16_t>(address + n), probe) && address + n != reg::kDomainReset) ok = false;
      }
      if (ok)
        for (int n = 0; n < count; ++n) reg_write(static_cast<uint16_t>(address + n), get32(commands, 4 * (index + n)));
      index += count;
      emit(uint32_t(ok ? tc::kStatusOk : tc::kStatusBadAddress) << 28 | body, true);
    } else if (opcode == tc::kOpRead) {
      if (count < 1 || count > 255) {
        emit(uint32_t(tc::kStatusBadOpcode) << 28 | body, true);
        break;
      }
      std::vector<uint32_t> data(count);
      bool ok = true;
      for (int n = 0; n < count; ++n)
        if (!reg_read(static_cast<uint16_t>(address + n), data[n])) ok = false;
      emit(uint32_t(ok ? tc::kStatusOk : tc::kStatusBadAddress) << 28 | body, true);
      if (ok)
        for (int n = 0; n < count; ++n) emit(data[n], reg_known_timing(static_cast<uint16_t>(address + n)));
    } else {
      emit(uint32_t(tc::kStatusBadOpcode) << 28 | body, true);
      break;
    }
  }

  if (reply_mask) *reply_mask = mask;
  return reply;
}

}  // namespace rimini

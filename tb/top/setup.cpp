#include "setup.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

namespace tb {

using rimini::kNumPorts;

Mac host_mac(int eth, int flow) { return 0x020000000000ull | (Mac(0xE0 + eth) << 8) | Mac(flow & 0xFF); }
Mac router_mac(int eth) { return 0x02524D490000ull | Mac(eth); }
Mac destination_mac(int index) { return 0x0A0000000000ull | Mac(index); }

Flow& Traffic::add(int source, uint16_t mask, int mac_index) {
  Flow flow;
  flow.source = source;
  flow.rid = next_rid_++;
  flow.mask = mask;
  flow.mac_index = mac_index;
  flow.flow = next_flow_[source]++;
  flow.apid = static_cast<uint16_t>(0x300 + flow.rid % 0x100 + 0x100 * (source - rimini::kPortSc0));
  flows.push_back(flow);
  return flows.back();
}

void Traffic::program() {
  for (const Flow& flow : flows) {
    if (rimini::is_eth(flow.source)) {
      const Mac mac = host_mac(flow.source, flow.flow);
      const uint16_t entry = static_cast<uint16_t>(rimini::reg::kSourceCam + flow.source * rimini::reg::kCamStride + 2 * flow.flow);
      env_.reg_write(entry, {static_cast<uint32_t>(mac >> 16),
                             (1u << 31) | (uint32_t(flow.rid) << 16) | static_cast<uint32_t>(mac & 0xFFFF)});
    }
    if (rimini::is_sc(flow.source))
      env_.reg_write(static_cast<uint16_t>(rimini::reg::kApid + flow.apid), {(1u << 11) | flow.rid});
    env_.reg_write(static_cast<uint16_t>(rimini::reg::kRoute + flow.rid),
                   {(uint32_t(flow.mac_index) << 13) | flow.mask});
  }
  env_.flush_writes();
}

// the first eight bytes name the flow and the packet, so every packet is unique
Bytes Traffic::payload(Flow& flow, size_t bytes) {
  Bytes out(bytes);
  const uint32_t sequence = flow.sequence++;
  for (size_t i = 0; i < bytes; ++i) {
    if (i < 4) out[i] = static_cast<uint8_t>(flow.rid >> (8 * (3 - i)));
    else if (i < 8) out[i] = static_cast<uint8_t>(sequence >> (8 * (7 - i)));
    else out[i] = static_cast<uint8_t>(i * 29 + sequence * 7 + flow.rid);
  }
  return out;
}

int Traffic::send(Flow& flow, size_t size, const RgmiiSend& eth_options, const LinkSendOptions& link_options,
                  bool optional) {
  if (rimini::is_eth(flow.source)) {
    rimini::EthFields fields;
    fields.destination = router_mac(flow.source);
    fields.source = host_mac(flow.source, flow.flow);
    fields.ethertype = 0x88B5;
    fields.payload = payload(flow, size - rimini::kEthHeaderBytes - rimini::kEthFcsBytes);
    return env_.eth_send(flow.source, rimini::eth_frame(fields, false), eth_options, optional);
  }
  if (rimini::is_link(flow.source)) {
    Packet packet = rimini::make_packet(flow.rid, static_cast<uint8_t>(flow.source), payload(flow, size - rimini::kHeaderBytes));
    return env_.link_send(flow.source - rimini::kPortLink0, packet, link_options, optional);
  }
  rimini::SpaceHeader header;
  header.apid = flow.apid;
  const Bytes space = rimini::space_packet(header, payload(flow, size - rimini::kSpaceHeaderBytes));
  return env_.sc_send(flow.source - rimini::kPortSc0, rimini::uart_frame(space), optional);
}

int Traffic::send_space(Flow& flow, size_t payload_bytes) {
  rimini::SpaceHeader header;
  header.apid = flow.rid;
  const Bytes space = rimini::space_packet(header, payload(flow, payload_bytes - rimini::kSpaceHeaderBytes));
  if (rimini::is_eth(flow.source)) {
    rimini::EthFields fields;
    fields.destination = router_mac(flow.source);
    fields.source = host_mac(flow.source, flow.flow);
    fields.ethertype = rimini::kDefaultEthertype;
    fields.payload = space;
    return env_.eth_send(flow.source, rimini::eth_frame(fields, false));
  }
  Packet packet = rimini::make_packet(flow.rid, static_cast<uint8_t>(flow.source), space);
  return env_.link_send(flow.source - rimini::kPortLink0, packet);
}

int Traffic::send_corrupt(Flow& flow, size_t size, Corruption corruption) {
  rimini::EthFields fields;
  fields.destination = router_mac(flow.source);
  fields.source = corruption == Corruption::Source ? 0x02DEAD000000ull : host_mac(flow.source, flow.flow);
  fields.ethertype = corruption == Corruption::EtherType ? 0x0800 : rimini::kDefaultEthertype;
  fields.payload = payload(flow, size - rimini::kEthHeaderBytes - rimini::kEthFcsBytes);
  Bytes frame = rimini::eth_frame(fields, false);
  if (corruption == Corruption::Fcs) frame[frame.size() / 2] ^= 0x04;
  return env_.eth_send(flow.source, frame);
}

int Traffic::send_cut_space(Flow& flow, size_t size, size_t cut_after) {
  rimini::SpaceHeader header;
  header.apid = flow.apid;
  Bytes frame = rimini::uart_frame(rimini::space_packet(header, payload(flow, size - rimini::kSpaceHeaderBytes)));
  frame.resize(std::min(frame.size(), cut_after));
  return env_.sc_send(flow.source - rimini::kPortSc0, frame);
}

bool wait_links_up(Env& env, Time timeout) {
  const bool ok = env.run_until(
      [&] {
        for (const auto& board : env.board)
          if (!board->router_up() || !board->up()) return false;
        return true;
      },
      timeout);
  if (!ok) {
    std::string states;
    for (const auto& board : env.board) states += " " + std::to_string(board->router_state());
    env.fail("links not up, router states" + states);
  }
  return ok;
}

// Bring-up runs at the default baud rate only for one telecommand that raises both UARTs to the fastest
// divider. A second one opens the telecommand path from the ground MAC on Ethernet 0, and everything after
// goes that way, which takes microseconds instead of milliseconds.
bool bring_up(Env& env, bool wait_links) {
  using namespace rimini;
  env.run(30 * kUs);

  const uint16_t divider_prime = reg::kPortSettings + kPortSc0 * reg::kPortStride + reg::kPortBaudDivider;
  const uint16_t divider_redundant = reg::kPortSettings + kPortSc1 * reg::kPortStride + reg::kPortBaudDivider;
  env.config_port = kPortSc0;
  const size_t before = env.replies_seen();
  const int tag = env.send_telecommand({telecommand_word(tc::kOpWrite, 1, divider_prime), kMinBaudDivider,
                                        telecommand_word(tc::kOpWrite, 1, divider_redundant), kMinBaudDivider,
                                        telecommand_word(tc::kOpRead, 2, reg::kId)});
  (void)tag;
  // the reply comes back at the new rate a few microseconds after the last byte
  env.run_until([&] { return env.uart[0]->last_character_started(); }, 5000 * kUs, 1 * kUs);
  for (auto& uart : env.uart) uart->set_bit_time(20000.0 * kMinBaudDivider);
  if (!env.run_until([&] { return env.replies_seen() > before; }, 500 * kUs)) {
    env.fail("no reply to the first telecommand at the default baud rate");
    return false;
  }
  const Bytes& reply = env.last_reply();
  const size_t first = env.result_offset();
  if (reply.size() < first + 20 || get32(reply, first + 12) != reg::kIdValue || get32(reply, first + 16) != reg::kVersionValue) {
    env.fail("ID and version registers do not read back");
    return false;
  }

  // TB_CONFIG_UART keeps every telecommand on the UART, for runs without the Ethernet ports
  if (std::getenv("TB_CONFIG_UART")) {
    std::vector<uint32_t> macs;
    for (int n = 0; n < kMacEntries; ++n) {
      macs.push_back(static_cast<uint32_t>(destination_mac(n) >> 16));
      macs.push_back(static_cast<uint32_t>(destination_mac(n) & 0xFFFF));
    }
    env.reg_write(reg::kDestinationMac, macs);
    if (!env.flush_writes(2000 * kUs)) return false;
    return !wait_links || wait_links_up(env, 200 * kUs);
  }

  const uint16_t ground_rid = 0x7E0;
  const uint16_t ground_reply_rid = 0x7E1;
  const int ground_entry = 31;
  env.reg_write(reg::kSourceCam + 2 * ground_entry,
                {static_cast<uint32_t>(env.ground_mac >> 16), (1u << 31) | (uint32_t(ground_rid) << 16) |
                                                                  static_cast<uint32_t>(env.ground_mac & 0xFFFF)});
  env.reg_write(reg::kRoute + ground_rid, {1u << kPortCtrl});
  env.reg_write(reg::kRoute + ground_reply_rid, {(uint32_t(ground_entry) << 13) | 1u});
  env.reg_write(reg::kReplyRid + kPortEth0, {ground_reply_rid});
  env.reg_write(reg::kDestinationMac + 2 * ground_entry,
                {static_cast<uint32_t>(env.ground_mac >> 16), static_cast<uint32_t>(env.ground_mac & 0xFFFF)});
  if (!env.flush_writes()) return false;
  env.config_port = kPortEth0;

  for (int e = 0; e < kNumEth; ++e) {
    const uint16_t base = static_cast<uint16_t>(reg::kPortSettings + e * reg::kPortStride);
    env.reg_write(base + reg::kPortMacHigh, {static_cast<uint32_t>(router_mac(e) >> 16)});
    env.reg_write(base + reg::kPortMacLow, {static_cast<uint32_t>(router_mac(e) & 0xFFFF)});
  }
  std::vector<uint32_t> macs;
  for (int n = 0; n < ground_entry; ++n) {
    macs.push_back(static_cast<uint32_t>(destination_mac(n) >> 16));
    macs.push_back(static_cast<uint32_t>(destination_mac(n) & 0xFFFF));
  }
  env.reg_write(reg::kDestinationMac, macs);
  if (!env.flush_writes()) return false;
  return !wait_links || wait_links_up(env, 200 * kUs);
}

uint32_t read_counter(Env& env, int port, int cause_index) {
  std::vector<uint32_t> value;
  if (!env.reg_read(static_cast<uint16_t>(rimini::reg::kCounters + rimini::counter_index(port, cause_index)), 1, value))
    return ~0u;
  return value[0];
}

bool check_counter(Env& env, int port, int cause_index, uint32_t expected, const std::string& what) {
  const uint32_t value = read_counter(env, port, cause_index);
  if (value == expected) return true;
  env.fail(what + ": counter " + std::to_string(rimini::counter_index(port, cause_index)) + " reads " +
           std::to_string(value) + ", expected " + std::to_string(expected));
  return false;
}

bool read_counters(Env& env, std::vector<uint32_t>& values) {
  return env.reg_read(rimini::reg::kCounters, rimini::kNumCounters, values);
}

// Every counter against the model, after the traffic has drained. The read telecommand itself is committed
// and granted at the config port when the counters are read, and the control port's own counters are
// mid-update, so port 12 is left out.
bool check_all_counters(Env& env) {
  const rimini::Counters before = env.model.counters;
  std::vector<uint32_t> values;
  if (!read_counters(env, values)) return false;
  bool ok = true;
  for (int index = 0; index < rimini::kNumCounters; ++index) {
    if (rimini::counter_port(index) == rimini::kPortCtrl) continue;
    // header rescans and aged multicasts depend on the scheduler's timing, which the model does not have
    if (rimini::counter_cause(index) == rimini::cause::kHeaderRescan ||
        rimini::counter_cause(index) == rimini::cause::kMulticastAged)
      continue;
    if (env.counters_skipped.count(index)) continue;
    if (env.use_waivers && env.counters_waived.count(index)) continue;
    uint32_t expected = before.at(index);
    if (index == env.config_port * rimini::cause::kCount + rimini::cause::kCommitted ||
        index == env.config_port * rimini::cause::kCount + rimini::cause::kGranted)
      ++expected;
    bool summed = false;
    for (const auto& [a, b] : env.counter_sums) summed |= index == a || index == b;
    if (summed) continue;
    if (values[index] != expected) {
      env.fail("counter " + std::to_string(index) + " (port " + std::to_string(rimini::counter_port(index)) + ", cause " +
               std::to_string(rimini::counter_cause(index)) + ") reads " + std::to_string(values[index]) + ", model " +
               std::to_string(expected));
      ok = false;
    }
  }
  for (const auto& [a, b] : env.counter_sums)
    if (values[a] + values[b] != before.at(a) + before.at(b)) {
      env.fail("counters " + std::to_string(a) + " and " + std::to_string(b) + " sum to " +
               std::to_string(values[a] + values[b]) + ", model " + std::to_string(before.at(a) + before.at(b)));
      ok = false;
    }
  return ok;
}

}  // namespace tb

namespace tb {

void mark_optional(Env& env, uint16_t ports) {
  for (int p = 0; p < rimini::kNumPorts; ++p)
    if (ports >> p & 1) {
      env.scoreboard.mark_optional(p);
      for (int source = 0; source < rimini::kNumPorts; ++source) env.scoreboard.mark_optional(source, p);
    }
}

bool finish(Env& env, Time timeout, bool counters) {
  bool ok = env.drain(timeout);
  if (!ok) ok = env.check_scoreboard_empty("after the traffic");
  env.scoreboard.drop_optional();
  if (counters && ok) ok = check_all_counters(env);
  return ok && env.failures() == 0;
}

void say(Env& env, const char* format, ...) {
  char line[300];
  va_list arguments;
  va_start(arguments, format);
  std::vsnprintf(line, sizeof line, format, arguments);
  va_end(arguments);
  env.note(line);
}

bool settle(Env& env, Time timeout) {
  auto quiet = [&] {
    if (env.scoreboard.outstanding() != 0) return false;
    for (const auto& phy : env.phy)
      if (!phy->idle()) return false;
    for (const auto& board : env.board)
      if (board->queued_frames() != 0 || board->frame_open()) return false;
    for (const auto& uart : env.uart)
      if (!uart->idle()) return false;
    return true;
  };
  // quiet twice, 2 us apart, so that a packet whose last byte has just gone in is expected by then
  const Time end = env.now() + timeout;
  while (env.run_until(quiet, end - std::min(end, env.now()))) {
    env.run(2 * kUs);
    if (quiet()) return true;
  }
  return false;
}

// The telecommand goes in at spacecraft computer 0, because a reset can take the Ethernet path down.
// A core reset ends the telecommand without a reply.
bool reset_domain(Env& env, int bit_index, const char* signal_name, Time* start, Time* end) {
  const int saved = env.config_port;
  env.config_port = rimini::kPortSc0;
  uint64_t level = 0;
  bool ok = true;
  const size_t replies = env.replies_seen();
  env.send_telecommand({rimini::telecommand_word(rimini::tc::kOpWrite, 1, rimini::reg::kDomainReset), 1u << bit_index});
  if (!env.run_until([&] { return env.signal(signal_name, level) && level == 1; }, 2000 * kUs, 20 * kNs)) {
    env.fail(std::string(signal_name) + " never asserted");
    env.config_port = saved;
    return false;
  }
  if (start) *start = env.now();
  if (!env.run_until([&] { return env.signal(signal_name, level) && level == 0; }, 200 * kUs, 10 * kNs)) {
    env.fail(std::string(signal_name) + " never released");
    env.config_port = saved;
    return false;
  }
  if (end) *end = env.now();
  if (bit_index != rimini::reg::kResetCore &&
      !env.run_until([&] { return env.replies_seen() > replies; }, 2000 * kUs)) {
    env.fail("no reply to the domain reset telecommand");
    ok = false;
  }
  env.config_port = saved;
  return ok;
}

}  // namespace tb

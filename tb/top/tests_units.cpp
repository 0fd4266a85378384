// Unit-level cases at the top: spacecraft computers, mission time, discretes and housekeeping, table writes,
// counters across resets, scheduler cases
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>

#include "Vrimini_top.h"
#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

using rimini::Packet;
namespace cause = rimini::cause;
namespace reg = rimini::reg;
namespace tc = rimini::tc;

constexpr int kSc0 = rimini::kPortSc0;
constexpr int kSc1 = rimini::kPortSc1;

uint16_t port_register(int port, uint16_t offset) {
  return static_cast<uint16_t>(reg::kPortSettings + port * reg::kPortStride + offset);
}

// A read telecommand at the config port, with the time its last byte went in and the time its reply came out,
// which bracket the access.
struct TimedRead {
  std::vector<uint32_t> data;
  Time issued = 0;
  Time answered = 0;
};

bool timed_read(Env& env, uint16_t address, int count, TimedRead& read) {
  if (!env.flush_writes()) return false;
  const size_t before = env.replies_seen();
  const int tag = env.send_telecommand({rimini::telecommand_word(tc::kOpRead, count, address)});
  if (!env.run_until([&] { return env.replies_seen() > before; }, 2000 * kUs, 500 * kNs)) {
    env.fail("no reply to a read telecommand");
    return false;
  }
  read.issued = env.sent_end.count(tag) ? env.sent_end[tag] : 0;
  read.answered = env.last_reply_time();
  const Bytes& reply = env.last_reply();
  const size_t first = env.result_offset();
  if (reply.size() < first + 4 + 4 * count || (rimini::get32(reply, first) >> 28) != tc::kStatusOk) {
    env.fail("read telecommand at " + std::to_string(address) + " failed");
    return false;
  }
  read.data.clear();
  for (int n = 0; n < count; ++n) read.data.push_back(rimini::get32(reply, first + 4 + 4 * n));
  return true;
}

double wait_start_us(Env& env, int tag, int destination, Time timeout) {
  env.run_until([&] { return env.latency_us(tag, destination) >= 0; }, timeout, 500 * kNs);
  return env.latency_us(tag, destination);
}

// ------------------------------------------------------------------------------------------------------------
// Spacecraft computers

// counters of the given ports that differ from the model, to show where a lost packet was dropped
void report_counter_differences(Env& env, uint32_t ports) {
  std::vector<uint32_t> values;
  if (!read_counters(env, values)) return;
  for (int index = 0; index < rimini::kNumCounters; ++index)
    if ((ports >> (rimini::counter_port(index)) & 1) && values[index] != env.model.counters.at(index))
      say(env, "counter %d (port %d, cause %d) reads %u, model %u", index, rimini::counter_port(index), rimini::counter_cause(index), values[index],
          env.model.counters.at(index));
}

// Space packets from each computer to an Ethernet port, a link and the other computer, and packets from
// Ethernet and links back to each computer, from the shortest to the 1,024-byte limit. Every egress gets at
// most two maximum packets at once, which its buffer holds.
void computer_traffic(Env& env, const std::vector<size_t>& out_sizes, const std::vector<size_t>& in_sizes) {
  Traffic traffic(env);
  Flow& prime_eth = traffic.add(kSc0, port_bit(1), 1);
  Flow& prime_link = traffic.add(kSc0, port_bit(kLink0 + 2));
  Flow& prime_other = traffic.add(kSc0, port_bit(kSc1));
  Flow& redundant_eth = traffic.add(kSc1, port_bit(3), 2);
  Flow& redundant_link = traffic.add(kSc1, port_bit(kLink0 + 5));
  Flow& redundant_other = traffic.add(kSc1, port_bit(kSc0));
  Flow& eth_to_prime = traffic.add(2, port_bit(kSc0));
  Flow& eth_to_redundant = traffic.add(2, port_bit(kSc1));
  Flow& link_to_prime = traffic.add(kLink0 + 1, port_bit(kSc0));
  Flow& link_to_redundant = traffic.add(kLink0 + 4, port_bit(kSc1));
  traffic.program();

  const Time per_byte = static_cast<Time>(10 * env.uart[0]->bit_time());
  for (size_t size : out_sizes) {
    for (Flow* flow : {&prime_eth, &prime_link, &prime_other, &redundant_eth, &redundant_link, &redundant_other})
      traffic.send(*flow, size);
    // each computer sends three frames one after the other, and the last then takes a frame's time out
    if (!env.drain(4 * (size + 10) * per_byte + 2000 * kUs)) {
      env.check_scoreboard_empty("computer ingress");
      report_counter_differences(env, (1u << kSc0) | (1u << kSc1));
    }
  }
  for (size_t size : in_sizes) {
    traffic.send_space(link_to_prime, size);
    traffic.send_space(link_to_redundant, size);
    traffic.send_space(eth_to_prime, std::max<size_t>(size, 46));
    traffic.send_space(eth_to_redundant, std::max<size_t>(size, 46));
    if (!env.drain(2 * (size + 10) * per_byte + 2000 * kUs)) env.check_scoreboard_empty("computer egress");
  }

  // the far end 2% off the set rate both ways, which the receiver accepts
  const double bit = env.uart[0]->bit_time();
  for (double scale : {1.02, 0.98}) {
    for (auto& uart : env.uart) uart->set_bit_time(bit * scale);
    traffic.send(prime_link, 100);
    traffic.send(redundant_link, 100);
    traffic.send_space(link_to_prime, 60);
    if (!env.drain(400 * per_byte + 2000 * kUs)) env.check_scoreboard_empty("computer at 2% off the rate");
  }
  for (auto& uart : env.uart) uart->set_bit_time(bit);
  finish(env, 2000 * kUs);
}

// fastest rate: bring-up sets divider 16 on both ports
void computers_fast(Env& env) {
  say(env, "both UARTs at divider 16, %.0f baud", 1e12 / env.uart[0]->bit_time());
  computer_traffic(env, {8, 12, 100, 1012}, {7, 61, 1012});
}
TopTestRegistrar computers_fast_test("tb_unit_sc_fast", false, 7200, computers_fast);

// Slowest rate the divider gives, 65,535 cycles a bit (763 baud). A minimum frame takes 0.18 s there, so
// the three packets need about 0.4 s simulated, hours beyond this testbench's speed. The test stops at a
// budget of simulated time instead, once the first character of each computer's frame has left the router,
// and checks what that time shows: both dividers read back, and every edge of those characters at its
// place in whole bit times. The packets still owed then fail check simulated_budget, the listed miss.
constexpr Time kSlowestBudget = 14000 * kUs;

// edges of the router's transmit line to one computer
struct LineEdges {
  const uint8_t* pin;
  uint8_t level = 1;
  std::vector<Time> edges;
};

// the edges of one character from its start bit, against those of the expected byte at the given bit time
void check_character(Env& env, int sc, const LineEdges& line, uint8_t expected, double bit_ps) {
  std::vector<double> due;
  uint8_t level = 0;
  for (int bit = 1; bit < 10; ++bit) {
    const uint8_t next = bit == 9 ? 1 : (expected >> (bit - 1)) & 1;
    if (next != level) due.push_back(bit * bit_ps);
    level = next;
  }
  if (line.edges.size() < due.size() + 1) {
    say(env, "spacecraft computer %d: %zu edges on the line from the router, %zu expected for its first character", sc,
        line.edges.size(), due.size() + 1);
    env.fail("spacecraft computer " + std::to_string(sc) + ": the first character did not leave the router within the budget");
    return;
  }
  const Time start = line.edges[0];
  double worst = 0;
  for (size_t k = 0; k < due.size(); ++k) worst = std::max(worst, std::fabs(double(line.edges[k + 1] - start) - due[k]));
  say(env, "spacecraft computer %d: first character 0x%02X, start bit at %.3f ms, its %zu edges within %.1f ns of whole "
      "bit times of %.3f us", sc, expected, start / 1e9, due.size(), worst / 1e3, bit_ps / 1e6);
  // two control clock cycles of slack, since each edge leaves on a control clock edge
  if (worst > 40000)
    env.fail("spacecraft computer " + std::to_string(sc) + ": an edge of the first character is off its bit time");
}

void computers_slowest(Env& env) {
  const uint32_t divider = 65535;
  env.reg_write(port_register(kSc0, reg::kPortBaudDivider), {divider});
  env.reg_write(port_register(kSc1, reg::kPortBaudDivider), {divider});
  if (!env.flush_writes()) return;
  for (int sc = 0; sc < 2; ++sc) {
    std::vector<uint32_t> value;
    if (!env.reg_read(port_register(kSc0 + sc, reg::kPortBaudDivider), 1, value)) return;
    if (value[0] != divider) env.fail("spacecraft computer " + std::to_string(sc) + ": divider reads " + std::to_string(value[0]));
  }
  const double bit = 20000.0 * divider;
  for (auto& uart : env.uart) uart->set_bit_time(bit);
  say(env, "both UARTs at divider %u, %.1f baud", divider, 1e12 / bit);

  // the egress lines are idle, since every telecommand now goes through Ethernet 0
  LineEdges lines[2];
  lines[0].pin = &env.top->sc0_txd;
  lines[1].pin = &env.top->sc1_txd;
  for (int sc = 0; sc < 2; ++sc)
    if ((*lines[sc].pin & 1) != 1) env.fail("spacecraft computer " + std::to_string(sc) + ": the line from the router is not idle");
  env.watchers.push_back([&] {
    for (LineEdges& line : lines)
      if ((*line.pin & 1) != line.level) {
        line.level = *line.pin & 1;
        line.edges.push_back(env.now());
      }
  });

  Traffic traffic(env);
  Flow& prime_link = traffic.add(kSc0, port_bit(kLink0 + 2));
  Flow& link_to_prime = traffic.add(kLink0 + 1, port_bit(kSc0));
  Flow& link_to_redundant = traffic.add(kLink0 + 4, port_bit(kSc1));
  traffic.program();
  const Time sent = env.now();
  const uint64_t taken[2] = {env.uart[0]->bytes_received, env.uart[1]->bytes_received};
  const int uart_tag = traffic.send(prime_link, 8);
  traffic.send_space(link_to_prime, 7);
  traffic.send_space(link_to_redundant, 8);
  auto character_done = [&](const LineEdges& line) {
    return !line.edges.empty() && env.now() > line.edges[0] + Time(10.5 * bit);
  };
  env.run_until([&] { return character_done(lines[0]) && character_done(lines[1]); }, kSlowestBudget, 10 * kUs);
  env.watchers.pop_back();

  const uint8_t first = static_cast<uint8_t>(rimini::kSyncMarker >> 24);
  for (int sc = 0; sc < 2; ++sc) {
    check_character(env, sc, lines[sc], first, bit);
    if (env.uart[sc]->framing_errors)
      env.fail("spacecraft computer " + std::to_string(sc) + ": framing error on a character from the router");
  }
  // the computer's own packet reaches the scoreboard only with its last byte
  const size_t owed = env.scoreboard.outstanding() + (env.sent_end.count(uart_tag) ? 0 : 1);
  say(env, "stopped %.3f ms after the sends with %zu of 3 packets owed; the computers took %llu and %llu characters",
      (env.now() - sent) / 1e9, owed, static_cast<unsigned long long>(env.uart[0]->bytes_received - taken[0]),
      static_cast<unsigned long long>(env.uart[1]->bytes_received - taken[1]));
  if (owed)
    env.fail_check("simulated_budget", double(owed),
                   std::to_string(owed) + " packets still owed when the budget of simulated time ran out");
}
TopTestRegistrar computers_slowest_test("tb_unit_sc_slowest", false, 3600, computers_slowest);

// ------------------------------------------------------------------------------------------------------------
// Mission time

bool check_time_read(Env& env, const char* when, uint64_t* seconds_out = nullptr) {
  TimedRead read;
  if (!timed_read(env, reg::kTimeSeconds, 2, read)) return false;
  const uint64_t value = uint64_t(read.data[0]) * rimini::kTicksPerSecond + read.data[1];
  const uint64_t low = env.mission_clock.at(read.issued);
  const uint64_t high = env.mission_clock.at(read.answered);
  say(env, "%s: time reads %u s %u ticks, model %llu to %llu", when, read.data[0], read.data[1],
      static_cast<unsigned long long>(low), static_cast<unsigned long long>(high));
  if (seconds_out) *seconds_out = read.data[0];
  if (!env.mission_clock.allows(value, read.issued, read.answered, 4)) {
    env.fail(std::string(when) + ": time registers outside the model's window");
    return false;
  }
  return true;
}

uint32_t read_time_status(Env& env) {
  TimedRead read;
  if (!timed_read(env, reg::kTimeStatus, 1, read)) return ~0u;
  return read.data[0];
}

struct StampFlows {
  Flow* eth;
  Flow* link;
  Flow* sc;
  uint16_t space_sequence = 0;
};

// a telecommand from board 5 whose reply comes back on link 5, so a control-port packet carries a stamp too
void link_telecommand(Env& env, StampFlows& flows) {
  rimini::SpaceHeader header;
  header.apid = rimini::kTelecommandApid;
  header.sequence_count = flows.space_sequence++;
  Bytes data{0, 0};
  rimini::put32(data, rimini::telecommand_word(tc::kOpRead, 1, reg::kScratch));
  env.link_send(5, rimini::make_packet(rimini::kTelecommandRid, 0, rimini::space_packet(header, data)));
}

void send_stamped(Env& env, Traffic& traffic, StampFlows& flows, int round) {
  traffic.send(*flows.eth, 64 + 200 * (round % 3));
  traffic.send(*flows.link, 40 + 96 * (round % 4));
  if (env.uart[1]->idle()) traffic.send(*flows.sc, 8 + 4 * (round % 8));
  if (round % 4 == 0) link_telecommand(env, flows);
}

void mission_time(Env& env) {
  Traffic traffic(env);
  StampFlows flows;
  flows.eth = &traffic.add(1, port_bit(kLink0 + 0));
  flows.link = &traffic.add(kLink0 + 2, port_bit(kLink0 + 1));
  flows.sc = &traffic.add(kSc1, port_bit(kLink0 + 3));
  traffic.program();
  const uint16_t reply_rid = 0x7E5;
  env.reg_write(static_cast<uint16_t>(reg::kRoute + reply_rid), {port_bit(kLink0 + 5)});
  env.reg_write(static_cast<uint16_t>(reg::kReplyRid + kLink0 + 5), {reply_rid});
  if (!env.flush_writes()) return;

  // free-running from the control domain's release
  check_time_read(env, "before any PPS");
  if ((read_time_status(env) & 3) != 0) env.fail("time status shows PPS or a load before either happened");
  for (int round = 0; round < 6; ++round) {
    send_stamped(env, traffic, flows, round);
    env.run(10 * kUs);
  }
  if (!env.drain(1000 * kUs)) env.check_scoreboard_empty("stamps before PPS");

  // a load, then the PPS edge that takes it
  const uint32_t load = 0x00C0FFEE;
  env.reg_write(reg::kSecondsLoad, {load});
  if (!env.flush_writes()) return;
  env.mission_clock.arm_load(env.last_reply_time(), load);
  const uint32_t armed = read_time_status(env);
  say(env, "time status after the load write 0x%x", armed);
  if (armed == ~0u || !(armed & 2)) env.fail("seconds load not shown armed");
  env.pulse_pps();
  env.run(5 * kUs);
  uint64_t seconds = 0;
  check_time_read(env, "after the first PPS edge", &seconds);
  if (seconds != load) env.fail("the PPS edge did not take the seconds load");
  const uint32_t status = read_time_status(env);
  say(env, "time status after the edge 0x%x", status);
  if (status == ~0u || (status & 3) != 1) env.fail("time status after the edge should show PPS present and no load");

  // traffic from every source type while early edges step the ticks back and the seconds stay
  for (int round = 0; round < 24; ++round) {
    send_stamped(env, traffic, flows, round);
    // two edges 1.5 us apart, with the pin low for 0.5 us between them
    if (round == 6 || round == 11 || round == 12) env.pulse_pps();
    env.run(round == 11 ? 1500 * kNs : 7 * kUs);
  }
  if (!env.drain(1000 * kUs)) env.check_scoreboard_empty("stamps across PPS edges");
  check_time_read(env, "after the edges", &seconds);
  if (seconds != load) env.fail("early PPS edges changed the seconds");

  // PPS lost for 400 us, counting on by itself, then back
  for (int round = 0; round < 20; ++round) {
    send_stamped(env, traffic, flows, round);
    env.run(20 * kUs);
  }
  check_time_read(env, "with PPS lost for 400 us");
  env.pulse_pps();
  for (int round = 0; round < 6; ++round) {
    send_stamped(env, traffic, flows, round);
    env.run(8 * kUs);
  }
  check_time_read(env, "with PPS back");
  finish(env, 2000 * kUs);
  say(env, "%llu mission time stamps checked at link egress", static_cast<unsigned long long>(env.stamps_checked));
  if (env.stamps_checked < 40) env.fail("too few stamps checked");
}
TopTestRegistrar mission_time_test("tb_unit_mission_time", true, 2400, mission_time);

// Link 1 carries a jumbo from board 3 while Ethernet 0 sends a run of packets for it, more than its header
// queue for link 1 holds, and then packets for idle links. The packets beyond the queue wait for a later
// pass of the header walker, but each must carry the time of the first read of its header, so no stamp of
// Ethernet 0 is later than that of a packet it committed after it. The environment checks that order for
// every source, and the stamps are listed here.
void stamp_order(Env& env) {
  Traffic traffic(env);
  Flow& jumbo = traffic.add(kLink0 + 3, port_bit(kLink0 + 1));
  Flow& to_busy = traffic.add(0, port_bit(kLink0 + 1));
  Flow& to_idle = traffic.add(0, port_bit(kLink0 + 2));
  Flow& to_other_idle = traffic.add(0, port_bit(kLink0 + 0));
  traffic.program();

  std::map<uint32_t, uint64_t> stamp_of;
  env.on_image = [&](int port, const Bytes& image, Time, Time) {
    if (!rimini::is_link(port) || image.size() < rimini::kHeaderBytes + 8) return;
    const uint64_t stamp = uint64_t(rimini::get32(image, 4)) * rimini::kTicksPerSecond + rimini::get32(image, 8);
    stamp_of[rimini::get32(image, rimini::kHeaderBytes) << 16 | rimini::get32(image, rimini::kHeaderBytes + 4)] = stamp;
  };
  struct Sent {
    int tag;
    const Flow* flow;
    uint32_t sequence;
    int destination;
  };
  std::vector<Sent> sent;
  auto send = [&](Flow& flow, size_t packet_bytes, int destination) {
    const uint32_t sequence = flow.sequence;
    const int tag = traffic.send(flow, packet_bytes + rimini::kEthHeaderBytes + rimini::kEthFcsBytes - rimini::kHeaderBytes);
    sent.push_back(Sent{tag, &flow, sequence, destination});
  };

  uint64_t busy = 0;
  const uint64_t link1_bit = uint64_t(1) << (kLink0 + 1);
  const uint64_t checked_before = env.stamps_checked;
  for (int round = 0; round < 2; ++round) {
    traffic.send(jumbo, rimini::kMaxPacketLink);
    if (!env.run_until([&] { return env.signal("switching.busy", busy) && (busy & link1_bit); }, 300 * kUs, 100 * kNs)) {
      env.fail("link 1 never became busy with the jumbo");
      return;
    }
    env.run(2 * kUs);
    // three, then five packets for busy link 1, and packets for idle links behind them
    for (int i = 0; i < 3 + 2 * round; ++i) send(to_busy, 212, kLink0 + 1);
    send(to_idle, 112, kLink0 + 2);
    if (round == 1) {
      send(to_other_idle, 112, kLink0 + 0);
      send(to_idle, 64, kLink0 + 2);
    }
    env.run_until([&] { return env.phy[0]->idle(); }, 100 * kUs);
    env.run(3 * kUs);
    if (!env.signal("switching.busy", busy) || !(busy & link1_bit))
      env.fail("link 1 was no longer busy when Ethernet 0's last packet had arrived, so the case was not reached");
    if (!settle(env, 1000 * kUs)) env.check_scoreboard_empty("stamp order round " + std::to_string(round));
  }
  settle(env, 1000 * kUs);
  finish(env, 20 * kUs);
  env.on_image = nullptr;

  for (const Sent& packet : sent) {
    auto stamp = stamp_of.find(uint32_t(packet.flow->rid) << 16 | packet.sequence);
    const double arrived = env.sent_end.count(packet.tag) ? env.sent_end[packet.tag] / 1e6 : -1;
    if (stamp == stamp_of.end()) {
      say(env, "packet for port %d, arrived %.3f us: not seen", packet.destination, arrived);
      continue;
    }
    const double after_us = (double(stamp->second) - double(env.mission_clock.at(env.sent_end[packet.tag]))) * 0.02;
    say(env, "packet for port %d, arrived %.3f us: %llu ticks, %.2f us after its arrival", packet.destination, arrived,
        static_cast<unsigned long long>(stamp->second), after_us);
  }
  const uint64_t checked = env.stamps_checked - checked_before;
  say(env, "%llu stamps checked, %llu out of commit order", static_cast<unsigned long long>(checked),
      static_cast<unsigned long long>(env.stamps_out_of_order));
  if (checked < 2 + sent.size()) env.fail("fewer stamps checked than packets sent");
}
TopTestRegistrar stamp_order_test("tb_unit_stamp_order", true, 1800, stamp_order);

// ------------------------------------------------------------------------------------------------------------
// Discretes and housekeeping

struct Housekeeping {
  Time start;
  Bytes image;
};

void discretes_and_housekeeping(Env& env) {
  // discrete inputs and the PPS level through the register
  const uint8_t patterns[3] = {0x0B, 0x14, 0x1F};
  for (int n = 0; n < 3; ++n) {
    env.set_discretes(patterns[n]);
    const bool pps = n == 1;
    env.hold_pps(pps);
    env.run(1 * kUs);
    TimedRead read;
    if (!timed_read(env, reg::kDiscreteIn, 1, read)) return;
    env.hold_pps(false);
    const uint32_t expected = patterns[n] | (pps ? 1u << 8 : 0);
    say(env, "discrete inputs 0x%02x, PPS %d: register reads 0x%03x", patterns[n], pps, read.data[0]);
    if ((read.data[0] & 0x11F) != expected) env.fail("discrete input register does not follow the pins");
  }
  for (uint32_t value : {0x15u, 0x0Au, 0x00u}) {
    env.reg_write(reg::kDiscreteOut, {value});
    if (!env.flush_writes()) return;
    if (env.discretes_out() != value) env.fail("discrete outputs do not follow the register");
  }

  // counters with something in them, settled before housekeeping starts
  Traffic traffic(env);
  Flow& a = traffic.add(1, port_bit(kLink0 + 0) | port_bit(2), 3);
  Flow& b = traffic.add(kLink0 + 3, port_bit(0) | port_bit(kLink0 + 4), 4);
  Flow& c = traffic.add(kSc1, port_bit(kLink0 + 5));
  traffic.program();
  for (int n = 0; n < 5; ++n) {
    traffic.send(a, 64 + 300 * n);
    traffic.send(b, 100 + 97 * n);
    traffic.send_corrupt(a, 80, Traffic::Corruption::Fcs);
  }
  traffic.send(c, 40);
  if (!env.drain(1000 * kUs)) env.check_scoreboard_empty("traffic before housekeeping");

  const uint16_t rid = 0x7E9;
  const int destination = kLink0 + 3;
  std::vector<Housekeeping> seen;
  env.on_image = [&](int port, const Bytes& image, Time start, Time) {
    if (port == destination && image.size() >= 12 && (rimini::get32(image, 0) >> 21) == rid) seen.push_back({start, image});
  };
  env.reg_write(static_cast<uint16_t>(reg::kRoute + rid), {port_bit(destination)});
  env.reg_write(port_register(rimini::kPortCtrl, reg::kPortHousekeepingRid), {rid});
  if (!env.flush_writes()) return;
  const uint8_t discretes = 0x19;
  env.set_discretes(discretes);
  env.reg_write(port_register(rimini::kPortCtrl, reg::kPortHousekeepingPeriod), {1});
  if (!env.flush_writes()) return;
  const int packets = 4;
  const rimini::Counters model_before = env.model.counters;
  for (int n = 0; n < packets; ++n) env.expect_housekeeping();
  const rimini::Counters model_after = env.model.counters;
  env.run_until([&] { return static_cast<int>(seen.size()) >= packets; }, 6000 * kUs, 2 * kUs);
  env.reg_write(port_register(rimini::kPortCtrl, reg::kPortHousekeepingPeriod), {0});
  env.flush_writes();
  env.on_image = nullptr;
  if (static_cast<int>(seen.size()) < packets) {
    env.fail("only " + std::to_string(seen.size()) + " housekeeping packets arrived");
    return;
  }

  // payload after the router header and the 8-byte prefix
  const size_t words = rimini::kHeaderBytes + tc::kPrefixBytes;
  int counter_mismatches = 0;
  for (int n = 0; n < packets; ++n) {
    const Bytes& image = seen[n].image;
    if (image.size() != 932) {
      env.fail("housekeeping packet of " + std::to_string(image.size()) + " bytes, 932 expected");
      continue;
    }
    const uint32_t first = rimini::get32(image, words);
    const uint32_t status = rimini::get32(image, words + 12);
    const uint64_t built = uint64_t(rimini::get32(image, words + 4)) * rimini::kTicksPerSecond + rimini::get32(image, words + 8);
    const uint64_t stamp = uint64_t(rimini::get32(image, 4)) * rimini::kTicksPerSecond + rimini::get32(image, 8);
    if (first >> 16 != 0x484B) env.fail("housekeeping word 0 lacks 0x484B");
    if (n > 0 && (first & 0xFFFF) != ((rimini::get32(seen[n - 1].image, words) + 1) & 0xFFFF))
      env.fail("housekeeping count did not advance by one");
    if ((status & 0x1FFF) != env.model.up_mask()) env.fail("housekeeping port-up mask differs from the model");
    if (((status >> 16) & 0x1F) != discretes) env.fail("housekeeping discrete inputs differ from the pins");
    if (!(status >> 24 & 1)) env.fail("housekeeping does not show PPS present after an edge");
    if (built > stamp || !env.mission_clock.allows(built, seen[n].start > 2000 * kUs ? seen[n].start - 2000 * kUs : 0, seen[n].start, 4))
      env.fail("housekeeping build time outside the model's time before its header stamp");
    for (int index = 0; index < rimini::kNumCounters; ++index) {
      const int port = rimini::counter_port(index), cause_index = rimini::counter_cause(index);
      if (cause_index == cause::kHeaderRescan || cause_index == cause::kMulticastAged) continue;
      // the control port counts the housekeeping packets themselves while they are built
      if (port == rimini::kPortCtrl && (cause_index == cause::kReplyCommitted || cause_index == cause::kHousekeepingSent ||
                                        cause_index == cause::kGranted))
        continue;
      // Each packet reads the counters while it is built, so it counts the housekeeping packets before it
      // at their destination and not itself.
      const uint32_t step = (model_after.at(index) - model_before.at(index)) / packets;
      const uint32_t expected = model_before.at(index) + step * n;
      const uint32_t value = rimini::get32(image, words + 16 + 4 * index);
      if (value != expected && counter_mismatches++ < 8)
        say(env, "housekeeping %d: counter %d (port %d, cause %d) reads %u, model %u", n, index, port, cause_index, value,
            expected);
    }
    if (n > 0) {
      const double interval = (seen[n].start - seen[n - 1].start) / 1e6;
      say(env, "housekeeping %d left %.2f us after the one before", n, interval);
      if (interval < 980 || interval > 1020) env.fail("housekeeping interval is not the 1 ms period");
    }
  }
  if (counter_mismatches) env.fail(std::to_string(counter_mismatches) + " housekeeping counter words differ from the model");
  finish(env, 1000 * kUs);
}
TopTestRegistrar discretes_housekeeping_test("tb_unit_discretes_housekeeping", false, 3600, discretes_and_housekeeping);

// ------------------------------------------------------------------------------------------------------------
// Table writes in traffic

// A packet sent while one of its table entries changes may use either entry, never both or a mix. The model
// routes it with whichever entry it holds when the packet is in, and the other outcome is added as an
// alternative; both are optional, and exactly one must come out, as the timing rules allow.
struct Change {
  int tag;
  std::vector<uint64_t> old_ids;
  std::vector<uint64_t> new_ids;
};

struct TableChange {
  enum Kind { Route, Apid, Cam } kind;
  int source;
  uint16_t rid_old;      // the routing ID before (APID and CAM) or the one rewritten (route)
  uint16_t rid_new;
  uint16_t mask_old;     // route changes
  uint16_t mask_new;
  Time written = 0;      // telecommand's last byte in
  Time completed = 0;    // its reply out
  std::vector<Change> changes;
};

void add_alternative(Env& env, TableChange& change, int tag, rimini::IngressResult& result) {
  if (!result.accepted) return;
  Packet packet = result.packet;
  const bool model_new = change.kind == TableChange::Route ? (env.model.route[change.rid_old].mask == change.mask_new)
                                                           : packet.header.rid == change.rid_new;
  uint16_t other_mask = 0;
  if (change.kind == TableChange::Route) {
    other_mask = model_new ? change.mask_old : change.mask_new;
  } else {
    packet.header.rid = model_new ? change.rid_old : change.rid_new;
    other_mask = env.model.route[packet.header.rid].mask;
  }
  Change record{tag, {}, {}};
  for (rimini::Delivery& delivery : result.deliveries) {
    delivery.optional = true;
    (model_new ? record.new_ids : record.old_ids).push_back(delivery.id);
  }
  for (int p = 0; p < rimini::kNumPorts; ++p)
    if (other_mask >> p & 1) {
      rimini::Delivery delivery = env.model.make_delivery(change.source, p, packet);
      delivery.optional = true;
      (model_new ? record.old_ids : record.new_ids).push_back(delivery.id);
      result.deliveries.push_back(delivery);
    }
  change.changes.push_back(record);
}

// first byte of a frame at the pins, from its last
Time first_byte(Env& env, int source, const Packet& packet, Time last) {
  if (rimini::is_eth(source)) return last - (packet.payload.size() + 18 + 8) * 8 * kNs;
  if (rimini::is_sc(source)) return last - static_cast<Time>((packet.payload.size() + 6) * 10 * env.uart[source - kSc0]->bit_time());
  return last - (packet.bytes().size() / 4 * 2 + 4) * 4 * kNs;
}

bool arrived(Env& env, const std::vector<uint64_t>& ids, Time* start = nullptr) {
  if (ids.empty()) return false;
  Time earliest = kNever;
  for (uint64_t id : ids) {
    auto it = env.timings.find(id);
    if (it == env.timings.end() || !it->second.egress_start) return false;
    earliest = std::min(earliest, it->second.egress_start);
  }
  if (start) *start = earliest;
  return true;
}

bool any_arrived(Env& env, const std::vector<uint64_t>& ids) {
  for (uint64_t id : ids) {
    auto it = env.timings.find(id);
    if (it != env.timings.end() && it->second.egress_start) return true;
  }
  return false;
}

void judge_change(Env& env, const TableChange& change, const char* what) {
  int used_old = 0, used_new = 0;
  for (const Change& record : change.changes) {
    Time old_start = 0;
    const bool old_whole = arrived(env, record.old_ids, &old_start);
    const bool new_whole = arrived(env, record.new_ids);
    const bool old_any = any_arrived(env, record.old_ids);
    const bool new_any = any_arrived(env, record.new_ids);
    const Packet& packet = env.packet_of[record.tag];
    const Time last = env.sent_end[record.tag];
    const Time first = first_byte(env, change.source, packet, last);
    char line[200];
    if (old_whole == new_whole || (old_any && new_any)) {
      std::snprintf(line, sizeof line, "%s: packet in at %.3f us used %s", what, last / 1e6,
                    old_any && new_any ? "both entries" : "neither entry");
      env.fail(line);
      continue;
    }
    used_old += old_whole;
    used_new += new_whole;
    // the bounds that the interface gives for each kind of table
    bool late_old = false, early_new = false;
    if (change.kind == TableChange::Route) {
      late_old = old_whole && last > change.completed;
      early_new = new_whole && arrived(env, record.new_ids, &old_start) && old_start < change.written;
    } else if (change.kind == TableChange::Apid) {
      late_old = old_whole && first > change.completed;
      early_new = new_whole && last < change.written;
    } else {
      late_old = old_whole && first > change.completed;
      early_new = new_whole && last < change.written;
    }
    if (late_old || early_new) {
      std::snprintf(line, sizeof line, "%s: packet from %.3f to %.3f us used the %s entry (write from %.3f to %.3f us)", what,
                    first / 1e6, last / 1e6, late_old ? "old" : "new", change.written / 1e6, change.completed / 1e6);
      env.fail(line);
    }
  }
  say(env, "%s: %zu packets around the write, %d with the old entry and %d with the new", what, change.changes.size(),
      used_old, used_new);
  if (used_old == 0 || used_new == 0) env.fail(std::string(what) + ": the traffic did not straddle the write");
}

void table_writes(Env& env) {
  Traffic traffic(env);
  Flow& eth = traffic.add(1, port_bit(kLink0 + 1));
  Flow& link = traffic.add(kLink0 + 3, port_bit(3), 2);
  Flow& computer = traffic.add(kSc1, port_bit(kLink0 + 2));
  traffic.program();
  const uint16_t eth_next = 0x6A0, computer_next = 0x6A1;
  env.reg_write(static_cast<uint16_t>(reg::kRoute + eth_next), {port_bit(kLink0 + 5)});
  env.reg_write(static_cast<uint16_t>(reg::kRoute + computer_next), {port_bit(kLink0 + 4)});
  if (!env.flush_writes()) return;

  // Link 3's route moves to spacecraft computer 0, whose UART at 115,200 baud sends about one 16-byte space
  // packet in 1.9 ms and discards what finds its one-block egress full. From the telecommand on, link 3
  // therefore sends only a few such packets, which the UART carries within the test, and it sends nothing
  // in the later cases.
  const Time short_frame = static_cast<Time>((4 + 16 + 2) * 10 * env.uart[0]->bit_time());
  const Time long_frame = static_cast<Time>((4 + 92 + 2) * 10 * env.uart[0]->bit_time());
  int link_left = -1;
  std::vector<int> link_tags;

  // flows keep going at their own pace while one telecommand rewrites a table, and go on after its reply
  auto run_change = [&](std::vector<TableChange>& changes, const std::vector<uint32_t>& words, bool link_moves) {
    env.on_accept = [&](int source, int tag, rimini::IngressResult& result) {
      for (TableChange& change : changes)
        if (change.source == source) add_alternative(env, change, tag, result);
    };
    int round = 0;
    link_left = link_moves ? -1 : 0;
    link_tags.clear();
    auto feed = [&] {
      if (env.phy[1]->queued_bytes() < 300) traffic.send(eth, 64 + 61 * (round % 5));
      if (link_left != 0 && env.board[3]->queued_frames() < 1) {
        if (link_left < 0) {
          link_tags.push_back(traffic.send_space(link, 60 + 16 * (round % 3)));
        } else {
          link_tags.push_back(traffic.send_space(link, 16));
          --link_left;
        }
      }
      if (env.uart[1]->idle()) traffic.send(computer, 12 + 4 * (round % 4));
      ++round;
    };
    for (int n = 0; n < 30; ++n) {
      feed();
      env.run(2 * kUs);
    }
    const size_t before = env.replies_seen();
    const int tag = env.send_telecommand(words);
    if (link_moves) link_left = 1;
    while (env.replies_seen() == before && env.now() < 100000 * kUs) {
      feed();
      env.run(1 * kUs);
    }
    for (TableChange& change : changes) {
      change.written = env.sent_end[tag];
      change.completed = env.last_reply_time();
    }
    if (link_moves) link_left = 2;
    for (int n = 0; n < 40; ++n) {
      feed();
      env.run(2 * kUs);
    }
    link_left = 0;
    env.run_until([&] { return env.uart[1]->idle(); }, 2000 * kUs);

    // Every packet of link 3 on one port or the other. Those that took the new entry leave one UART frame
    // after another, and one long packet sent just before the write may be among them.
    const auto link_done = [&] {
      for (int link_tag : link_tags)
        if (!any_arrived(env, env.deliveries_of[link_tag])) return false;
      return true;
    };
    const Time link_window = 3 * short_frame + long_frame + 2000 * kUs;
    if (link_moves && !env.run_until(link_done, link_window))
      say(env, "link 3: some packets had not arrived %.1f ms after the last was sent", link_window / 1e9);
    if (!env.drain(2000 * kUs)) env.check_scoreboard_empty("after a table write");
    env.on_accept = nullptr;
  };

  // route entries of an Ethernet, a link and a computer source, each to another port type
  std::vector<TableChange> routes = {
      {TableChange::Route, 1, eth.rid, eth.rid, port_bit(kLink0 + 1), port_bit(2)},
      {TableChange::Route, kLink0 + 3, link.rid, link.rid, port_bit(3), port_bit(kSc0)},
      {TableChange::Route, kSc1, computer.rid, computer.rid, port_bit(kLink0 + 2), port_bit(kLink0 + 0)}};
  std::vector<uint32_t> words;
  for (const TableChange& change : routes) {
    words.push_back(rimini::telecommand_word(tc::kOpWrite, 1, static_cast<uint16_t>(reg::kRoute + change.rid_old)));
    words.push_back((uint32_t(change.source == kLink0 + 3 ? 2 : 0) << 13) | change.mask_new);
  }
  run_change(routes, words, true);
  judge_change(env, routes[0], "route entry of Ethernet 1");
  judge_change(env, routes[1], "route entry of link 3");
  judge_change(env, routes[2], "route entry of computer 1");

  // the computer's APID entry and the Ethernet source's CAM entry
  std::vector<TableChange> apid = {{TableChange::Apid, kSc1, computer.rid, computer_next, 0, 0}};
  run_change(apid, {rimini::telecommand_word(tc::kOpWrite, 1, static_cast<uint16_t>(reg::kApid + computer.apid)),
                    (1u << 11) | computer_next},
             false);
  judge_change(env, apid[0], "APID entry of computer 1");

  const Mac mac = host_mac(1, eth.flow);
  std::vector<TableChange> cam = {{TableChange::Cam, 1, eth.rid, eth_next, 0, 0}};
  run_change(cam, {rimini::telecommand_word(tc::kOpWrite, 2,
                                            static_cast<uint16_t>(reg::kSourceCam + 1 * reg::kCamStride + 2 * eth.flow)),
                   static_cast<uint32_t>(mac >> 16), (1u << 31) | (uint32_t(eth_next) << 16) | static_cast<uint32_t>(mac & 0xFFFF)},
             false);
  judge_change(env, cam[0], "CAM entry of Ethernet 1");

  // The frames sent count at whichever port got each packet, so each group of destinations is compared as a sum.
  const std::vector<std::vector<int>> groups = {{kLink0 + 1, 2, kLink0 + 5}, {3, kSc0}, {kLink0 + 2, kLink0 + 0, kLink0 + 4}};
  for (const auto& group : groups)
    for (int port : group) env.counters_skipped.insert(port * 16 + cause::kSent);
  finish(env, 2000 * kUs);
  std::vector<uint32_t> values;
  if (!read_counters(env, values)) return;
  for (const auto& group : groups) {
    uint64_t seen = 0, model = 0;
    for (int port : group) {
      seen += values[port * 16 + cause::kSent];
      model += env.model.counters.get(port, cause::kSent);
    }
    if (seen != model)
      env.fail("frames sent over ports " + std::to_string(group.front()) + "... sum to " + std::to_string(seen) + ", model " +
               std::to_string(model));
  }
}
TopTestRegistrar table_writes_test("tb_unit_table_writes", false, 3600, table_writes);

// ------------------------------------------------------------------------------------------------------------
// Counters across a reset of each domain

struct Offered {
  uint64_t eth[4] = {};
  uint64_t link[6] = {};
};

struct CountingTraffic {
  std::vector<Flow*> flows;
  std::vector<size_t> sizes;
  Offered offered;
  std::vector<std::pair<int, int>> tags;  // source port and tag of every frame since the snapshot
  bool optional = false;
};

void start_counting(Traffic& traffic, CountingTraffic& counting) {
  for (int e = 0; e < 4; ++e) {
    counting.flows.push_back(&traffic.add(e, port_bit(kLink0 + e) | port_bit(kLink0 + 5 - e), 0));
    counting.sizes.push_back(300 + 400 * e);
  }
  for (int l = 0; l < 6; ++l) {
    counting.flows.push_back(&traffic.add(kLink0 + l, port_bit(1 + l % 3), l));
    counting.sizes.push_back(500 + 100 * l);
    counting.flows.push_back(&traffic.add(kLink0 + l, port_bit(kLink0 + (l + 2) % 6)));
    counting.sizes.push_back(800);
  }
  traffic.program();
}

void feed_counting(Env& env, Traffic& traffic, CountingTraffic& counting) {
  for (size_t i = 0; i < counting.flows.size(); ++i) {
    Flow& flow = *counting.flows[i];
    const bool eth = rimini::is_eth(flow.source);
    const bool busy = eth ? env.phy[flow.source]->queued_bytes() > 2000 : env.board[flow.source - kLink0]->queued_frames() > 1;
    if (busy) continue;
    counting.tags.emplace_back(flow.source, traffic.send(flow, counting.sizes[i], RgmiiSend(), LinkSendOptions(), counting.optional));
    if (eth) ++counting.offered.eth[flow.source];
    else ++counting.offered.link[flow.source - kLink0];
  }
}

struct DomainCase {
  int bit;
  const char* signal;
  uint16_t ports;
};

// Every counter is compared with the model before the reset and again over clean traffic after it. Across
// the reset, where the model cannot know what was lost, the counts must still account for every frame:
// each frame at an Ethernet or link ingress counts once under one cause, each frame at an egress pin
// counts as sent, and each committed packet ends granted, without a destination or with a bad length.
void reset_counting(Env& env, const DomainCase& domain) {
  Traffic traffic(env);
  CountingTraffic counting;
  start_counting(traffic, counting);
  for (int n = 0; n < 20; ++n) {
    feed_counting(env, traffic, counting);
    env.run(2 * kUs);
  }
  if (!finish(env, 2000 * kUs)) return;
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  uint64_t observed_before[rimini::kNumPorts];
  for (int p = 0; p < rimini::kNumPorts; ++p) observed_before[p] = env.observed[p];
  uint64_t aborts_before[6];
  for (int l = 0; l < 6; ++l) aborts_before[l] = env.link_aborts[l];
  counting.offered = Offered();
  counting.tags.clear();
  uint64_t lost[6] = {};
  for (int l = 0; l < 6; ++l) env.board[l]->on_lost = [&lost, l](int) { ++lost[l]; };
  const uint64_t tx_errors_before = env.tx_errors[0] + env.tx_errors[1] + env.tx_errors[2] + env.tx_errors[3];

  // the reset in mid-traffic, with everything from its request on optional
  counting.optional = true;
  env.tx_error_allowed = true;
  env.model.sequence_unknown = true;
  uint64_t level = 0, last = 0;
  Time asserted = 0, released = 0;
  env.watchers.push_back([&] {
    if (!env.signal(domain.signal, level)) return;
    if (!last && level && !asserted) asserted = env.now();
    if (last && !level && asserted && !released) released = env.now();
    last = level;
  });
  for (int n = 0; n < 10; ++n) {
    feed_counting(env, traffic, counting);
    env.run(2 * kUs);
  }
  const int saved = env.config_port;
  env.config_port = kSc0;
  mark_optional(env, 0x1FFF);
  env.send_telecommand({rimini::telecommand_word(tc::kOpWrite, 1, reg::kDomainReset), 1u << domain.bit});
  const Time deadline = env.now() + 3000 * kUs;
  while (!released && env.now() < deadline) {
    feed_counting(env, traffic, counting);
    mark_optional(env, 0x1FFF);
    env.run(1 * kUs);
  }
  if (!released) {
    env.fail(std::string(domain.signal) + " was not released");
    return;
  }
  say(env, "%s from %.3f to %.3f us", domain.signal, asserted / 1e6, released / 1e6);
  for (int n = 0; n < 15; ++n) {
    feed_counting(env, traffic, counting);
    mark_optional(env, 0x1FFF);
    env.run(2 * kUs);
  }
  env.run_until([&] { return env.uart[0]->idle(); }, 2000 * kUs);
  if (!wait_links_up(env, 500 * kUs)) return;
  env.run_until([&] { return env.inputs_idle(); }, 2000 * kUs);
  env.run(300 * kUs);
  mark_optional(env, 0x1FFF);
  env.scoreboard.drop_optional();
  env.config_port = saved;
  env.watchers.pop_back();
  for (int l = 0; l < 6; ++l) env.board[l]->on_lost = nullptr;
  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  // A core reset loses the counter events of its last 208 core cycles (2.3 us), so frames that ended then may
  // be missing from the ingress counts.
  int scan_loss[rimini::kNumPorts] = {};
  if (domain.bit == reg::kResetCore)
    for (const auto& [port, tag] : counting.tags) {
      auto it = env.sent_end.find(tag);
      if (it != env.sent_end.end() && it->second + 2400 * kNs >= asserted && it->second <= asserted) ++scan_loss[port];
    }
  auto delta = [&](int port, int cause_index) {
    const int index = port * 16 + cause_index;
    return static_cast<int64_t>(after[index]) - static_cast<int64_t>(before[index]);
  };
  int problems = 0;
  auto report = [&](const char* format, ...) {
    char line[240];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(line, sizeof line, format, arguments);
    va_end(arguments);
    env.fail(line);
    ++problems;
  };

  const bool eth_reset = domain.ports & 0x000F;
  for (int e = 0; e < 4; ++e) {
    if (e == saved) continue;
    const int64_t in = delta(e, 0) + delta(e, 2) + delta(e, 3) + delta(e, 4) + delta(e, 5) + delta(e, 6) + delta(e, 7);
    const int64_t offered = static_cast<int64_t>(counting.offered.eth[e]);
    const bool exact = !(domain.ports >> e & 1);
    say(env, "Ethernet %d: %lld frames in, %lld counted at ingress (no room %lld, receive error %lld)", e,
        static_cast<long long>(offered), static_cast<long long>(in), static_cast<long long>(delta(e, 5)),
        static_cast<long long>(delta(e, 4)));
    if (exact ? (in > offered || in < offered - scan_loss[e]) : in > offered) report("Ethernet %d ingress counts %lld of %lld frames", e, (long long)in, (long long)offered);
    const int64_t out = static_cast<int64_t>(env.observed[e] - observed_before[e]);
    if (delta(e, 1) != out && !(eth_reset && delta(e, 1) >= out))
      report("Ethernet %d counts %lld frames sent, %lld seen at the pins", e, (long long)delta(e, 1), (long long)out);
  }
  for (int l = 0; l < 6; ++l) {
    const int port = kLink0 + l;
    const int64_t in = delta(port, 0) + delta(port, 2) + delta(port, 3) + delta(port, 4) + delta(port, 5);
    const int64_t offered = static_cast<int64_t>(counting.offered.link[l]);
    say(env, "link %d: %lld frames in, %lld counted at ingress (no room %lld, frame error %lld); %lld sent, %lld seen, "
        "%lld flushed, %lld down events, %llu lost at the board", l, (long long)offered, (long long)in, (long long)delta(port, 5),
        (long long)delta(port, 4), (long long)delta(port, 1), (long long)(env.observed[port] - observed_before[port]),
        (long long)delta(port, 6), (long long)delta(port, 7), static_cast<unsigned long long>(lost[l]));
    const bool behind = domain.ports >> port & 1;
    const int64_t least = offered - static_cast<int64_t>(lost[l]) - scan_loss[port];
    if (in > offered || (!behind && in < least)) report("link %d ingress counts %lld of %lld frames", l, (long long)in, (long long)offered);
    const int64_t out = static_cast<int64_t>(env.observed[port] - observed_before[port]);
    const int64_t cut = static_cast<int64_t>(env.link_aborts[l] - aborts_before[l]);
    if (delta(port, 1) < out || delta(port, 1) > out + cut)
      report("link %d counts %lld frames sent, %lld good and %lld cut at the board", l, (long long)delta(port, 1),
             (long long)out, (long long)cut);
  }
  for (int p = 0; p < rimini::kPortCtrl; ++p) {
    if (p == saved || p == kSc0) continue;
    const int64_t committed = delta(p, 0);
    const int64_t ended = delta(p, cause::kGranted) + delta(p, cause::kNoDestination) + delta(p, cause::kBadLength);
    // packets flushed with a reset buffer are not counted one by one
    const bool flushed = domain.bit == reg::kResetCore || (domain.ports >> p & 1);
    if (flushed ? committed < ended : committed != ended)
      report("port %d committed %lld packets, %lld ended granted, without destination or bad (transfer cut %lld)", p,
             (long long)committed, (long long)ended, (long long)delta(p, cause::kTransferCut));
  }
  say(env, "%d counting problems across the reset, %llu TX_ER frames", problems,
      static_cast<unsigned long long>(env.tx_errors[0] + env.tx_errors[1] + env.tx_errors[2] + env.tx_errors[3] - tx_errors_before));

  // clean traffic after the reset, counted exactly as the model counts it
  env.tx_error_allowed = false;
  counting.optional = false;
  const rimini::Counters model_before = env.model.counters;
  std::vector<uint32_t> base;
  if (!read_counters(env, base)) return;
  const rimini::Counters model_base = env.model.counters;
  (void)model_before;
  for (int n = 0; n < 20; ++n) {
    feed_counting(env, traffic, counting);
    env.run(2 * kUs);
  }
  if (!env.drain(2000 * kUs)) env.check_scoreboard_empty("after the reset");
  std::vector<uint32_t> clean;
  if (!read_counters(env, clean)) return;
  int wrong = 0;
  for (int index = 0; index < rimini::kNumCounters; ++index) {
    const int port = rimini::counter_port(index), cause_index = rimini::counter_cause(index);
    if (port == rimini::kPortCtrl || port == env.config_port || port == kSc0) continue;
    if (cause_index == cause::kHeaderRescan || cause_index == cause::kMulticastAged) continue;
    const uint32_t seen = clean[index] - base[index];
    const uint32_t model = env.model.counters.at(index) - model_base.at(index);
    if (seen != model && wrong++ < 10)
      say(env, "after the reset: counter %d (port %d, cause %d) rose by %u, model %u", index, port, cause_index, seen, model);
  }
  if (wrong) env.fail(std::to_string(wrong) + " counters differ from the model over clean traffic after the reset");
  finish(env, 1000 * kUs, false);
}

void counting_core(Env& env) { reset_counting(env, DomainCase{reg::kResetCore, "rst_core", 0x1FFF}); }
void counting_eth(Env& env) { reset_counting(env, DomainCase{reg::kResetEth, "rst_eth", 0x000F}); }
void counting_left(Env& env) { reset_counting(env, DomainCase{reg::kResetLinkLeft, "rst_lw_l", 0x0070}); }
void counting_right(Env& env) { reset_counting(env, DomainCase{reg::kResetLinkRight, "rst_lw_r", 0x0380}); }
TopTestRegistrar counting_core_test("tb_unit_counts_reset_core", false, 3600, counting_core);
TopTestRegistrar counting_eth_test("tb_unit_counts_reset_eth", false, 3600, counting_eth);
TopTestRegistrar counting_left_test("tb_unit_counts_reset_link_left", false, 3600, counting_left);
TopTestRegistrar counting_right_test("tb_unit_counts_reset_link_right", false, 3600, counting_right);

// A board powers off with packets queued for its link and others in its egress. Each lost copy is counted
// exactly once: at its source as destination down, or at the link as an egress discard.
void link_down_counting(Env& env) {
  Traffic traffic(env);
  Flow& unicast = traffic.add(0, port_bit(kLink0 + 4));
  Flow& multicast = traffic.add(1, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  traffic.program();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  std::vector<int> tags;
  for (int n = 0; n < 8; ++n) {
    tags.push_back(traffic.send(unicast, 1518, RgmiiSend(), LinkSendOptions(), true));
    tags.push_back(traffic.send(multicast, 1200, RgmiiSend(), LinkSendOptions(), true));
  }
  env.run(40 * kUs);
  env.board[4]->power(false);
  if (!env.run_until([&] { return !env.board[4]->router_clock_running(); }, 1000 * kUs, 100 * kNs)) {
    env.fail("link 4 did not go down");
    return;
  }
  env.scoreboard.mark_mandatory(1, kLink0 + 5);
  env.run_until([&] { return env.phy[0]->idle() && env.phy[1]->idle(); }, 1000 * kUs);
  env.run(100 * kUs);
  env.board[4]->power(true);
  if (!wait_links_up(env, 1000 * kUs)) return;
  if (!env.drain(1000 * kUs)) env.check_scoreboard_empty("after link 4 came back");
  env.scoreboard.drop_optional();
  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  int lost = 0;
  for (int tag : tags)
    for (uint64_t id : env.deliveries_of[tag]) {
      const Timing& timing = env.timings[id];
      if (timing.destination == kLink0 + 4 && !timing.egress_start) ++lost;
    }
  auto delta = [&](int port, int cause_index) { return after[port * 16 + cause_index] - before[port * 16 + cause_index]; };
  const uint32_t at_sources = delta(0, cause::kDestinationDown) + delta(1, cause::kDestinationDown);
  const uint32_t at_link = delta(kLink0 + 4, cause::kEgressDiscard);
  say(env, "%d copies for link 4 lost: %u counted at the sources as destination down, %u at link 4 as egress discards, "
      "%u down events", lost, at_sources, at_link, delta(kLink0 + 4, cause::kLinkDown));
  if (static_cast<int>(at_sources + at_link) != lost) env.fail("lost copies for link 4 are not each counted once");
  if (delta(kLink0 + 4, cause::kLinkDown) != 1) env.fail("link 4 down events not counted once");
  env.counters_skipped = {0 * 16 + cause::kGranted, 0 * 16 + cause::kDestinationDown, 0 * 16 + cause::kNoDestination,
                          1 * 16 + cause::kDestinationDown, (kLink0 + 4) * 16 + cause::kSent,
                          (kLink0 + 4) * 16 + cause::kEgressDiscard, (kLink0 + 4) * 16 + cause::kLinkDown};
  finish(env, 1000 * kUs);
}
TopTestRegistrar link_down_counting_test("tb_unit_counts_link_down", false, 3600, link_down_counting);

// ------------------------------------------------------------------------------------------------------------
// Scheduler cases

// S9: Ethernet 0 and 1 take turns with jumbo multicasts to {link 4, link 5}, each ageing while it waits for the
// other's transfer, and Ethernet 2 has a jumbo unicast for link 4. With every oldest candidate ageing, the
// unicast takes the reservation in its turn: granted within 100 + (k + 1) x 93.3 us for k = 2 sources ahead,
// each running one transfer at a time.
void s9_unicast(Env& env) {
  Traffic traffic(env);
  Flow& first = traffic.add(0, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  Flow& second = traffic.add(1, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  Flow& unicast = traffic.add(2, port_bit(kLink0 + 4));
  traffic.program();
  const uint32_t aged_before = read_counter(env, 2, cause::kMulticastAged);
  for (int n = 0; n < 6; ++n) {
    traffic.send(first, 9216);
    traffic.send(second, 9216);
  }
  env.run(120 * kUs);
  const int tag = traffic.send(unicast, 9216);
  const double bound = 100 + 3 * 93.3;
  const double wait = wait_start_us(env, tag, kLink0 + 4, 2000 * kUs);
  say(env, "unicast of Ethernet 2 started on link 4 %.1f us after its last byte (bound %.1f us)", wait, bound);
  finish(env, 3000 * kUs);
  const uint32_t aged = read_counter(env, 2, cause::kMulticastAged) - aged_before;
  say(env, "aged count of Ethernet 2 rose by %u; Ethernet 0 and 1 aged %u and %u in all", aged,
      read_counter(env, 0, cause::kMulticastAged), read_counter(env, 1, cause::kMulticastAged));
  if (wait < 0 || wait > bound) env.fail("the unicast was not granted within the wait bound");
}
TopTestRegistrar s9_unicast_test("tb_unit_s9_unicast_ageing", false, 3600, s9_unicast);

// Two aged multicasts on overlapping sets. Ethernet 1 and link 5 are kept busy by three sources each, so
// Ethernet 2's multicasts for {Ethernet 1, link 4} and Ethernet 0's jumbo multicasts for {link 4, link 5} wait
// through several transfers and age, and so do Ethernet 1's jumbos for link 5. While Ethernet 0's multicast is
// aged and another source holds a reservation that overlaps its set, Ethernet 0's 64-byte frames for idle
// link 0 must start within 3 us. The scheduler's aged and reservation
// vectors show when that state holds.
struct Feeder {
  Flow* flow;
  size_t size;
  int destination;
  std::vector<int> tags;
};

// a feeder keeps at most two packets in the router, so no buffer runs out of room
void feed(Env& env, Traffic& traffic, Feeder& feeder) {
  int waiting = 0;
  for (int tag : feeder.tags)
    if (env.latency_us(tag, feeder.destination) < 0) ++waiting;
  if (waiting >= 2) return;
  const int source = feeder.flow->source;
  if (rimini::is_eth(source) ? !env.phy[source]->idle() : env.board[source - kLink0]->queued_frames() > 0) return;
  feeder.tags.push_back(traffic.send(*feeder.flow, feeder.size));
}

// Review case B2 as the review gives it. Ethernet 2's aged multicast for {Ethernet 1, link 4} holds the
// reservation while Ethernet 0's aged jumbo multicast for {link 4, link 5} finds neither destination busy.
// Ethernet 1 is kept busy by three feeders, link 4 by two boards, and only Ethernet 0's multicasts go to link 5.
// The reservation passes in round-robin order, so each round lets Ethernet 1's 64-byte frame for link 4 age and
// hold link 4 first: when it is granted the reservation goes to Ethernet 2 ahead of Ethernet 0, and link 4 is
// left idle under it while Ethernet 1 still finishes its transfer.
bool aged_beside_holder(Env& env, Traffic& traffic, std::vector<Feeder>& feeders, Feeder& reserving, Feeder& waiting,
                        Flow& before_holder, Flow& to_link0) {
  const int link0 = kLink0 + 0, link4 = kLink0 + 4, link5 = kLink0 + 5;
  std::vector<int> smalls;
  std::vector<std::pair<Time, Time>> spans;
  Time since = 0, next_small = 0;
  Time held[4] = {}, eth0_aged = 0;
  int rounds = 0;
  const Time start = env.now();
  const Time end = start + 3000 * kUs;
  auto frames_inside = [&] {
    int count = 0;
    for (int tag : smalls) {
      auto it = env.sent_end.find(tag);
      if (it == env.sent_end.end()) continue;
      for (const auto& [low, high] : spans)
        if (low <= it->second && it->second <= high) ++count;
    }
    return count;
  };

  // A round sends Ethernet 2's multicast, and Ethernet 1's frame for link 4 so that it is first offered about
  // 10 us after the multicast, and ends when both have come out.
  int multicast_tag = -1, early_tag = -1;
  Time early_at = 0;
  while (env.now() < end) {
    for (Feeder& feeder : feeders) feed(env, traffic, feeder);
    if (env.now() > start + 100 * kUs) {
      feed(env, traffic, waiting);
      if (env.now() >= next_small && env.phy[0]->idle()) {
        smalls.push_back(traffic.send(to_link0, 64));
        next_small = env.now() + 2 * kUs;
      }
      const bool round_over = multicast_tag < 0 || (env.latency_us(multicast_tag, link4) >= 0 &&
                                                    env.latency_us(early_tag, link4) >= 0);
      if (round_over && env.phy[2]->idle()) {
        multicast_tag = traffic.send(*reserving.flow, reserving.size);
        early_at = env.now() + 64 * kUs;
        early_tag = -2;
        ++rounds;
      }
      if (early_tag == -2 && env.now() >= early_at && env.phy[1]->idle()) early_tag = traffic.send(before_holder, 64);
    }
    uint64_t aged = 0, holder = 0, busy = 0;
    if (!env.signal("switching.aged_valid", aged) || !env.signal("switching.res_holder", holder) ||
        !env.signal("switching.busy", busy))
      return false;
    const bool state = (aged & 1) && holder == port_bit(2) && !(busy >> link4 & 1) && !(busy >> link5 & 1);
    if (holder == port_bit(2)) {
      held[0] += 100 * kNs;
      if (aged & 1) held[1] += 100 * kNs;
      if ((aged & 1) && !(busy >> link4 & 1)) held[2] += 100 * kNs;
      if ((aged & 1) && !(busy >> link5 & 1)) held[3] += 100 * kNs;
    }
    if (aged & 1) eth0_aged += 100 * kNs;
    if (state && !since) since = env.now();
    if (!state && since) {
      spans.emplace_back(since, env.now());
      since = 0;
      if (frames_inside() >= 12) break;
    }
    env.run(100 * kNs);
  }
  if (since) spans.emplace_back(since, env.now());

  // frames whose last byte came in that state, once they have had time to come out
  env.run(100 * kUs);
  Time in_state = 0, longest = 0;
  for (const auto& [low, high] : spans) {
    in_state += high - low;
    longest = std::max(longest, high - low);
  }
  int judged = 0;
  double worst = 0;
  for (int tag : smalls) {
    auto it = env.sent_end.find(tag);
    if (it == env.sent_end.end()) continue;
    bool inside = false;
    for (const auto& [low, high] : spans) inside |= low <= it->second && it->second <= high;
    if (!inside) continue;
    const double us = env.latency_us(tag, link0);
    ++judged;
    worst = us < 0 ? 1e9 : std::max(worst, us);
  }
  say(env, "holder phase: Ethernet 2 held the reservation with Ethernet 0's multicast aged and links 4 and 5 not busy "
      "for %.1f us in %zu spans (longest %.1f us) within %.0f us and %d rounds", in_state / 1e6, spans.size(),
      longest / 1e6, (env.now() - start) / 1e6, rounds);
  say(env, "holder phase: Ethernet 2 held the reservation %.1f us, with Ethernet 0's multicast aged %.1f us, and link 4 or "
      "link 5 not busy then %.1f and %.1f us; Ethernet 0's multicast aged %.1f us in all", held[0] / 1e6, held[1] / 1e6,
      held[2] / 1e6, held[3] / 1e6, eth0_aged / 1e6);
  say(env, "holder phase: 64-byte frames of Ethernet 0 for idle link 0 in that state: %d, worst %.3f us", judged, worst);
  if (!judged) env.fail("holder phase: the case was not reached, no frame arrived while Ethernet 2 held the reservation "
                        "beside Ethernet 0's aged multicast with its set free");
  if (worst >= 3.0) env.fail("holder phase: a 64-byte frame for an idle link took 3 us or more");
  return true;
}

void overlapping_aged(Env& env) {
  Traffic traffic(env);
  const int eth1 = 1, link0 = kLink0 + 0, link4 = kLink0 + 4, link5 = kLink0 + 5;
  // Ethernet 1 takes at most 9,210 bytes, so the boards' packets for it are that long.
  std::vector<Feeder> feeders;
  for (int source : {3, kLink0 + 0, kLink0 + 1})
    feeders.push_back(Feeder{&traffic.add(source, port_bit(eth1), 1), rimini::is_eth(source) ? 9216u : 9210u, eth1, {}});
  std::vector<Feeder> holder_feeders(feeders);
  for (int source : {kLink0 + 2, kLink0 + 3})
    holder_feeders.push_back(Feeder{&traffic.add(source, port_bit(link4)), 9216, link4, {}});
  for (int source : {1, kLink0 + 2, kLink0 + 3})
    feeders.push_back(Feeder{&traffic.add(source, port_bit(link5)), 9216, link5, {}});
  Feeder reserving{&traffic.add(2, port_bit(eth1) | port_bit(link4), 1), 9216, link4, {}};
  Feeder waiting{&traffic.add(0, port_bit(link4) | port_bit(link5)), 9216, link4, {}};
  Flow& to_link4 = traffic.add(0, port_bit(link4));
  Flow& to_link0 = traffic.add(0, port_bit(link0));
  Flow& before_holder = traffic.add(1, port_bit(link4));
  traffic.program();
  uint32_t aged_before[3];
  for (int e = 0; e < 3; ++e) aged_before[e] = read_counter(env, e, cause::kMulticastAged);

  if (!aged_beside_holder(env, traffic, holder_feeders, reserving, waiting, before_holder, to_link0)) return;
  if (!env.drain(3000 * kUs)) env.check_scoreboard_empty("after the holder phase");
  for (Feeder& feeder : feeders) feeder.tags.clear();
  reserving.tags.clear();
  waiting.tags.clear();

  struct Small {
    int tag;
    int destination;
  };
  std::vector<Small> smalls;
  std::vector<std::pair<Time, Time>> windows;  // Ethernet 0 aged, another source holding an overlapping set
  Time state_since = 0;
  bool seen_eth2_holds = false, seen_eth0_aged = false;
  Time next_small = 0;
  int small_count = 0;
  // sources whose aged candidate's set overlaps {link 4, link 5}
  const uint64_t overlapping = port_bit(1) | port_bit(2) | port_bit(kLink0 + 2) | port_bit(kLink0 + 3);
  Time held_by[rimini::kNumPorts] = {};
  const Time start = env.now();
  const Time end = start + 1500 * kUs;
  while (env.now() < end) {
    const bool traffic_on = env.now() < end - 300 * kUs;
    if (traffic_on) {
      for (Feeder& feeder : feeders) feed(env, traffic, feeder);
      if (env.now() > start + 100 * kUs) {
        feed(env, traffic, reserving);
        feed(env, traffic, waiting);
      }
      // 64-byte frames go between Ethernet 0's multicasts, since its PHY sends one frame at a time
      if (env.now() >= next_small && env.phy[0]->idle() && env.now() > start + 100 * kUs) {
        const bool four = small_count++ % 2;
        smalls.push_back(Small{traffic.send(four ? to_link4 : to_link0, 64), four ? link4 : link0});
        next_small = env.now() + 2 * kUs;
      }
    }
    uint64_t aged = 0, holder = 0;
    if (!env.signal("switching.aged_valid", aged) || !env.signal("switching.res_holder", holder)) return;
    seen_eth2_holds |= (holder >> 2 & 1) != 0;
    seen_eth0_aged |= (aged & 1) != 0;
    // Ethernet 1's aged unicasts for link 5 take the reservation as well, and their set overlaps too
    const bool state = (aged & 1) && (holder & overlapping) != 0;
    for (int p = 0; p < rimini::kNumPorts; ++p)
      if (state && (holder >> p & 1)) held_by[p] += 100 * kNs;
    if (state && !state_since) state_since = env.now();
    if (!state && state_since) {
      windows.emplace_back(state_since, env.now());
      state_since = 0;
    }
    env.run(100 * kNs);
  }
  if (state_since) windows.emplace_back(state_since, env.now());

  auto inside = [](const std::vector<std::pair<Time, Time>>& spans, Time from, Time to) {
    for (const auto& [low, high] : spans)
      if (low <= from && to <= high) return true;
    return false;
  };
  Time in_state = 0;
  for (const auto& [low, high] : windows) in_state += high - low;
  int judged[2] = {0, 0};
  double worst[2] = {0, 0};
  for (const Small& small : smalls) {
    const Time last = env.sent_end[small.tag];
    if (!inside(windows, last, last)) continue;
    // A frame for link 4 keeps its order behind Ethernet 0's own multicast for link 4, which is review case
    // B3, so only the frames for link 0 are judged here.
    const int k = small.destination == link4;
    if (k) continue;
    const double us = env.latency_us(small.tag, small.destination);
    ++judged[k];
    worst[k] = us < 0 ? 1e9 : std::max(worst[k], us);
  }
  say(env, "Ethernet 0's multicast was aged while another source held an overlapping reservation for %.1f us in %zu spans: "
      "held by Ethernet 1 %.1f us, Ethernet 2 %.1f us, link 2 %.1f us, link 3 %.1f us (Ethernet 2 held it at some time: %d, "
      "Ethernet 0 aged at some time: %d)", in_state / 1e6, windows.size(), held_by[1] / 1e6, held_by[2] / 1e6,
      held_by[kLink0 + 2] / 1e6, held_by[kLink0 + 3] / 1e6, seen_eth2_holds, seen_eth0_aged);
  say(env, "64-byte frames of Ethernet 0 for idle link 0 in that state: %d, worst %.3f us", judged[0], worst[0]);
  finish(env, 3000 * kUs);
  uint32_t aged_counts[3];
  for (int e = 0; e < 3; ++e) aged_counts[e] = read_counter(env, e, cause::kMulticastAged) - aged_before[e];
  say(env, "aged counts rose by %u (Ethernet 0), %u (Ethernet 1), %u (Ethernet 2)", aged_counts[0], aged_counts[1],
      aged_counts[2]);
  if (windows.empty() || !judged[0]) env.fail("the case was not reached: no frame arrived while both multicasts were aged");
  if (worst[0] >= 3.0) env.fail("a 64-byte frame for an idle link took 3 us or more");
}
TopTestRegistrar overlapping_aged_test("tb_unit_overlapping_aged", false, 3600, overlapping_aged);

// Ethernet 0 sends a 1,518-byte multicast to {link 4, link 5} while link 5 carries a board's jumbo, and 1 us
// later a 64-byte frame for idle link 4.
void multicast_then_idle(Env& env) {
  Traffic traffic(env);
  Flow& jumbo = traffic.add(kLink0 + 1, port_bit(kLink0 + 5));
  Flow& multicast = traffic.add(0, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  Flow& unicast = traffic.add(0, port_bit(kLink0 + 4));
  traffic.program();
  double worst = 0;
  for (int round = 0; round < 3; ++round) {
    // The multicast comes once link 5 carries the board's jumbo, so it waits for link 5. A delivery's start
    // is known only when it has wholly left, so the board's own send marks the time instead.
    traffic.send(jumbo, 9216);
    env.run_until([&] { return env.board[1]->idle() && !env.board[1]->frame_open(); }, 300 * kUs, 100 * kNs);
    env.run(5 * kUs);
    const int multicast_tag = traffic.send(multicast, 1518);
    env.run_until([&] { return env.sent_end.count(multicast_tag); }, 100 * kUs, 100 * kNs);
    env.run(1 * kUs);
    const int tag = traffic.send(unicast, 64);
    const double us = wait_start_us(env, tag, kLink0 + 4, 200 * kUs);
    say(env, "round %d: 64-byte frame for idle link 4 started %.3f us after its last byte; the multicast waited %.1f us",
        round, us, env.latency_us(multicast_tag, kLink0 + 4));
    if (env.latency_us(multicast_tag, kLink0 + 4) < 10) env.fail("the multicast did not wait for link 5, so the case was not reached");
    worst = us < 0 ? 1e9 : std::max(worst, us);
    env.run(100 * kUs);
  }
  finish(env, 2000 * kUs);
  if (worst >= 3.0)
    env.fail_check("idle_link_start", worst, "the frame for idle link 4 took 3 us or more behind its port's waiting multicast");
}
TopTestRegistrar multicast_then_idle_test("tb_unit_multicast_then_idle", false, 3600, multicast_then_idle);

}  // namespace
}  // namespace tb

// Cases from the design review: latency, symbols, resets, bursts, telecommands, sizes and link clocks
#include <algorithm>
#include <cmath>
#include <cstdio>

#include "registry.h"
#include "setup.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace tb {
namespace {

using rimini::Packet;
namespace cause = rimini::cause;
namespace reg = rimini::reg;

void report_latency(Env& env, const char* what, double us) {
  char line[160];
  std::snprintf(line, sizeof line, "%s: %.3f us pin to pin", what, us);
  env.note(line);
  if (us < 0) env.fail(std::string(what) + ": the packet never started on the link");
  else if (us >= 3.0) env.fail(std::string(what) + ": latency above 3 us");
}

// R2, idle router: Ethernet 0 to idle link 0, several sizes
void latency_idle(Env& env) {
  Traffic traffic(env);
  Flow& flow = traffic.add(0, port_bit(kLink0));
  traffic.program();
  double worst = 0;
  for (size_t size : {64, 64, 128, 512, 1518, 9216, 64}) {
    const int tag = traffic.send(flow, size);
    env.run_until([&] { return env.latency_us(tag, kLink0) >= 0; }, 200 * kUs);
    const double us = env.latency_us(tag, kLink0);
    char what[64];
    std::snprintf(what, sizeof what, "%zu-byte frame to idle link 0", size);
    report_latency(env, what, us);
    worst = std::max(worst, us);
    env.run(120 * kUs);
  }
  char line[80];
  std::snprintf(line, sizeof line, "worst idle latency %.3f us", worst);
  env.note(line);
  finish(env, 500 * kUs);
}
TopTestRegistrar latency_idle_test("tb_r2_latency_idle", true, 1800, latency_idle);

// R2 case A: a frame for idle link 4 right behind a long frame of the same port for link 5
void latency_a(Env& env) {
  Traffic traffic(env);
  Flow& long_flow = traffic.add(0, port_bit(kLink0 + 5));
  Flow& short_flow = traffic.add(0, port_bit(kLink0 + 4));
  traffic.program();
  for (size_t first : {9216, 1518}) {
    traffic.send(long_flow, first);
    const int tag = traffic.send(short_flow, 64);
    env.run_until([&] { return env.latency_us(tag, kLink0 + 4) >= 0; }, 300 * kUs);
    char what[80];
    std::snprintf(what, sizeof what, "64-byte frame behind a %zu-byte frame of its port", first);
    report_latency(env, what, env.latency_us(tag, kLink0 + 4));
    env.run(150 * kUs);
  }
  finish(env, 500 * kUs);
}
TopTestRegistrar latency_a_test("tb_r2_latency_a", true, 1800, latency_a);

// R2 case B: multicasts for {Ethernet 1, link 4} from Ethernet 2 wait behind jumbos that Ethernet 3 and
// Ethernet 0 send to Ethernet 1 in turn, so one of them ages and reserves link 4. Probe packets follow every
// jumbo of Ethernet 0 (or each multicast, for the multicast's own source) and must all start within 3 us.
// The aged counter of Ethernet 2 shows that the reservation was reached.
struct ReservedRun {
  std::vector<int> probes;
  std::vector<int> multicasts;
  int probe_destination;
};

ReservedRun run_reserved(Env& env, size_t probe_size, bool from_multicast_source) {
  Traffic traffic(env);
  Flow& feed3 = traffic.add(3, port_bit(1), 1);
  Flow& feed0 = traffic.add(0, port_bit(1), 1);
  Flow& multicast = traffic.add(2, port_bit(1) | port_bit(kLink0 + 4), 1);
  Flow& probe = from_multicast_source ? traffic.add(2, port_bit(kLink0 + 5)) : traffic.add(0, port_bit(kLink0 + 4));
  traffic.program();
  env.config_port = rimini::kPortSc0;
  ReservedRun run;
  run.probe_destination = from_multicast_source ? kLink0 + 5 : kLink0 + 4;
  const uint32_t aged_before = read_counter(env, 2, cause::kMulticastAged);

  for (int i = 0; i < 8; ++i) {
    traffic.send(feed3, 9216);
    traffic.send(feed0, 9216);
    if (!from_multicast_source) run.probes.push_back(traffic.send(probe, probe_size));
  }
  for (int i = 0; i < 6; ++i) {
    env.run(i == 0 ? 105 * kUs : 75 * kUs);
    run.multicasts.push_back(traffic.send(multicast, 200));
    if (from_multicast_source) {
      env.run(30 * kUs);
      run.probes.push_back(traffic.send(probe, probe_size));
    }
  }
  env.run_until([&] { return env.phy[0]->idle() && env.phy[3]->idle(); }, 2000 * kUs);
  finish(env, 2000 * kUs);
  const uint32_t aged = read_counter(env, 2, cause::kMulticastAged) - aged_before;
  char line[120];
  std::snprintf(line, sizeof line, "%u multicasts of Ethernet 2 aged", aged);
  env.note(line);
  if (aged == 0) env.fail("no multicast aged, so the reservation case was not reached");
  // Later multicasts of the source start to age only when the one before is granted, so the bound of
  // 433 us holds for the first, and the others are reported.
  for (size_t i = 0; i < run.multicasts.size(); ++i) {
    std::snprintf(line, sizeof line, "multicast %zu waited %.1f us at link 4", i, env.latency_us(run.multicasts[i], kLink0 + 4));
    env.note(line);
  }
  const double first = env.latency_us(run.multicasts.front(), kLink0 + 4);
  if (first < 0 || first > 433) env.fail("the first multicast waited beyond the bound of 433 us");
  return run;
}

void report_probes(Env& env, const ReservedRun& run, const char* what) {
  double worst = 0;
  for (int tag : run.probes) {
    const double us = env.latency_us(tag, run.probe_destination);
    worst = us < 0 ? 1e9 : std::max(worst, us);
    if (us >= 3.0) {
      const Timing& timing = env.timings[env.deliveries_of[tag].front()];
      char line[120];
      std::snprintf(line, sizeof line, "probe arrived at %.2f us and started at %.2f us", timing.ingress_end / 1e6,
                    timing.egress_start / 1e6);
      env.note(line);
    }
  }
  report_latency(env, what, worst);
}

void latency_b(Env& env) {
  const ReservedRun run = run_reserved(env, 64, false);
  report_probes(env, run, "worst 64-byte unicast from Ethernet 0 to link 4 while multicasts wait for it");
}
TopTestRegistrar latency_b_test("tb_r2_latency_b", false, 3600, latency_b);

// S1 boundaries: a unicast above 4,096 bytes does not fit the reserved link's egress, and a 1,000-byte one
// may arrive when the reserved set's transfer is nearly done; both exceed 3 us while S1 is open
void reserved_long(Env& env) {
  const ReservedRun run = run_reserved(env, 4200, false);
  report_probes(env, run, "worst 4,200-byte unicast to link 4 while multicasts wait for it");
}
TopTestRegistrar reserved_long_test("tb_s1_reserved_long", false, 3600, reserved_long);

void reserved_late(Env& env) {
  const ReservedRun run = run_reserved(env, 1000, false);
  report_probes(env, run, "worst 1,000-byte unicast to link 4 while multicasts wait for it");
}
TopTestRegistrar reserved_late_test("tb_s1_reserved_late", false, 3600, reserved_late);

// S6: the source of the waiting multicasts sends a unicast to idle link 5, outside the multicast's set
void aged_own_source(Env& env) {
  const ReservedRun run = run_reserved(env, 64, true);
  report_probes(env, run, "worst 64-byte unicast to link 5 from the source of the waiting multicasts");
}
TopTestRegistrar aged_own_source_test("tb_s6_aged_own_source", false, 3600, aged_own_source);

// R4: start and end symbols lost on board frames; the credit window must recover, so twelve jumbos
// (432 units against a 72-unit window) still pass
void start_end_symbols(Env& env) {
  Traffic traffic(env);
  Flow& flow = traffic.add(kLink0 + 0, port_bit(0), 0);
  Flow& other = traffic.add(kLink0 + 0, port_bit(kLink0 + 1));
  traffic.program();
  LinkSendOptions lose_start;
  lose_start.lose_start = true;
  LinkSendOptions lose_end;
  lose_end.lose_end = true;
  traffic.send(flow, 9200, RgmiiSend(), lose_start);
  traffic.send(other, 9216, RgmiiSend(), lose_start);
  traffic.send(flow, 300);
  traffic.send(other, 9216, RgmiiSend(), lose_end);
  for (int i = 0; i < 12; ++i) traffic.send(i % 2 ? flow : other, i % 2 ? 9200 : 9216);
  env.counter_sums.emplace_back(kLink0 * 16 + cause::kBadCheck, kLink0 * 16 + cause::kReceiveError);
  finish(env, 3000 * kUs);
  if (!env.board[0]->router_up()) env.fail("link 0 went down after lost symbols");
}
TopTestRegistrar start_end_symbols_test("tb_r4_start_end_symbols", true, 3600, start_end_symbols);

// R5: a domain resets alone in mid-traffic. Everything in flight through the domain may be lost, nothing
// may come out stale, merged or twice, and traffic sent from the first cycle after the reset must arrive.
struct ResetCase {
  int bit;
  const char* signal;
  uint16_t ports;  // ports behind the domain
};

struct Background {
  std::vector<Flow*> flows;
  std::vector<size_t> sizes;
  bool running = true;
  bool optional = false;
};

void start_background(Env& env, Traffic& traffic, Background& background) {
  for (int e = 0; e < 4; ++e) {
    background.flows.push_back(&traffic.add(e, port_bit(kLink0 + e), 0));
    background.sizes.push_back(200 + 300 * e);
    background.flows.push_back(&traffic.add(e, port_bit(kLink0 + 5 - e), 0));
    background.sizes.push_back(1518);
  }
  for (int l = 0; l < 6; ++l) {
    background.flows.push_back(&traffic.add(kLink0 + l, port_bit(l % 4), l));
    background.sizes.push_back(700);
    background.flows.push_back(&traffic.add(kLink0 + l, port_bit(kLink0 + (l + 3) % 6)));
    background.sizes.push_back(2000);
  }
  traffic.program();
}

// keeps every source at most two packets ahead of its wire
void feed_background(Env& env, Traffic& traffic, Background& background) {
  for (size_t i = 0; i < background.flows.size(); ++i) {
    Flow& flow = *background.flows[i];
    const bool eth = rimini::is_eth(flow.source);
    const bool busy = eth ? env.phy[flow.source]->queued_bytes() > 3000
                          : env.board[flow.source - kLink0]->queued_frames() > 1;
    if (!busy) traffic.send(flow, background.sizes[i], RgmiiSend(), LinkSendOptions(), background.optional);
  }
}

void run_with_background(Env& env, Traffic& traffic, Background& background, Time duration) {
  const Time end = env.now() + duration;
  while (env.now() < end) {
    feed_background(env, traffic, background);
    env.run(2 * kUs);
  }
}

// Register probes: small read telecommands, back to back, that reach the domain under reset from a port
// outside it. The model does not see them. Each gets status 0 with the register's kept or reset value, or
// status 5 while the domain is in reset, and the first normal one after the reset ends is timed.
struct ProbePlan {
  int port;              // where probes enter and replies leave
  uint16_t address;      // register read in the domain
  bool value_known;      // a kept table entry whose value the model has
};

Bytes probe_space(uint16_t address, uint16_t sequence) {
  rimini::SpaceHeader header;
  header.apid = rimini::kTelecommandApid;
  header.sequence_count = sequence;
  Bytes data{0, 0};
  rimini::put32(data, rimini::telecommand_word(rimini::tc::kOpRead, 1, address));
  return rimini::space_packet(header, data);
}

void setup_probes(Env& env, const ProbePlan& plan) {
  env.probe_port = plan.port;
  env.model.sequence_unknown = true;
  if (rimini::is_link(plan.port)) {
    env.probe_reply_rid = 0x7E4;
    env.reg_write(static_cast<uint16_t>(reg::kRoute + 0x7E4), {1u << plan.port});
    env.reg_write(static_cast<uint16_t>(reg::kReplyRid + plan.port), {0x7E4});
    env.flush_writes();
  } else {
    env.probe_reply_rid = rimini::kReplyRidRedundant;
  }
}

void send_probe(Env& env, const ProbePlan& plan, uint16_t sequence) {
  const Bytes space = probe_space(plan.address, sequence);
  if (rimini::is_link(plan.port))
    env.send_untracked_link(plan.port - kLink0, rimini::make_packet(rimini::kTelecommandRid, 0, space));
  else
    env.send_untracked_sc(plan.port - rimini::kPortSc0, rimini::uart_frame(space));
}

bool probe_idle(Env& env, const ProbePlan& plan) {
  return rimini::is_link(plan.port) ? env.board[plan.port - kLink0]->queued_frames() < 3
                                    : env.uart[plan.port - rimini::kPortSc0]->idle();
}

void check_probes(Env& env, const ProbePlan& plan, Time release_time) {
  const size_t first = (rimini::is_link(plan.port) ? rimini::kHeaderBytes : 4) + rimini::tc::kPrefixBytes;
  uint32_t expected = 0;
  if (plan.value_known) env.model.reg_read(plan.address, expected);
  int normal = 0, no_response = 0;
  Time first_after = 0;
  for (const auto& reply : env.probe_replies) {
    if (reply.image.size() < first + 4) {
      env.fail("probe reply without a result, " + std::to_string(reply.image.size()) + " bytes " + rimini::hex(reply.image));
      continue;
    }
    const uint32_t result = rimini::get32(reply.image, first);
    const int status = result >> 28;
    if (status == rimini::tc::kStatusOk) {
      ++normal;
      if (reply.image.size() < first + 8) env.fail("probe read with status 0 but no data");
      else if (plan.value_known && rimini::get32(reply.image, first + 4) != expected)
        env.fail("probe read returned a value that was never written");
      if (reply.when > release_time && !first_after) first_after = reply.when;
    } else if (status == 5) {
      ++no_response;
      if (reply.image.size() != first + 4 + (rimini::is_sc(plan.port) ? 2 : 0) && rimini::is_link(plan.port))
        env.fail("probe with status 5 carried data");
    } else {
      env.fail("probe read ended with status " + std::to_string(status));
    }
  }
  char line[160];
  std::snprintf(line, sizeof line, "probes: %d normal, %d no response; first normal reply %.2f us after the release",
                normal, no_response, first_after ? (first_after - release_time) / 1e6 : -1.0);
  env.note(line);
  if (!first_after) env.fail("no probe completed normally after the reset");
}

void reset_case(Env& env, const ResetCase& reset, const ProbePlan& plan) {
  Traffic traffic(env);
  Background background;
  start_background(env, traffic, background);
  Flow& probe_eth = traffic.add(1, port_bit(kLink0 + 1), 0);
  Flow& probe_link = traffic.add(kLink0 + 4, port_bit(2), 2);
  traffic.program();
  setup_probes(env, plan);
  run_with_background(env, traffic, background, 60 * kUs);

  // From the reset request on, anything touching the domain may be lost. At the release edge, frames start
  // at the pins of every Ethernet port and a board frame is queued on every link.
  uint64_t level = 0;
  bool released = false;
  Time release_time = 0;
  uint64_t last = 0;
  env.watchers.push_back([&] {
    if (!env.signal(reset.signal, level)) return;
    if (last == 1 && level == 0 && !released) {
      released = true;
      release_time = env.now();
      for (int e = 1; e < 4; ++e) traffic.send(probe_eth, 64, RgmiiSend(), LinkSendOptions(), true);
      traffic.send(probe_link, 64, RgmiiSend(), LinkSendOptions(), true);
    }
    last = level;
  });
  background.optional = true;
  env.tx_error_allowed = true;
  mark_optional(env, reset.ports);
  const size_t replies = env.replies_seen();
  const int saved = env.config_port;
  env.config_port = rimini::kPortSc0;
  env.send_telecommand({rimini::telecommand_word(rimini::tc::kOpWrite, 1, reg::kDomainReset), 1u << reset.bit});
  const Time deadline = env.now() + 4000 * kUs;
  uint16_t sequence = 0;
  while (!released && env.now() < deadline) {
    feed_background(env, traffic, background);
    mark_optional(env, reset.ports);
    if (probe_idle(env, plan)) send_probe(env, plan, sequence++);
    env.run(200 * kNs);
  }
  if (!released) {
    env.fail(std::string(reset.signal) + " was never released after the reset request");
    return;
  }
  // probes go on for a while after the release
  const Time probe_end = env.now() + (rimini::is_sc(plan.port) ? 300 * kUs : 10 * kUs);
  while (env.now() < probe_end) {
    if (probe_idle(env, plan)) send_probe(env, plan, sequence++);
    env.run(200 * kNs);
  }
  if (reset.bit != reg::kResetCore && !env.run_until([&] { return env.replies_seen() > replies; }, 3000 * kUs))
    env.fail("no reply to the reset telecommand");
  env.config_port = saved;
  char line[120];
  std::snprintf(line, sizeof line, "%s released at %.3f us", reset.signal, release_time / 1e6);
  env.note(line);

  // links behind the domain come back, then traffic must be whole again
  if (!wait_links_up(env, 400 * kUs)) return;
  env.run(20 * kUs);
  env.tx_error_allowed = false;
  env.run_until([&] {
    return rimini::is_link(plan.port) ? env.board[plan.port - kLink0]->queued_frames() == 0 : probe_idle(env, plan);
  }, 2000 * kUs);
  env.run(rimini::is_sc(plan.port) ? 500 * kUs : 20 * kUs);
  check_probes(env, plan, release_time);
  mark_optional(env, reset.ports);
  background.optional = false;
  run_with_background(env, traffic, background, 60 * kUs);
  for (int e = 1; e < 4; ++e) traffic.send(probe_eth, 64);
  traffic.send(probe_link, 64);
  // drops during the reset are counted, but not one by one, so counters are not compared
  finish(env, 3000 * kUs, false);
  char lost[80];
  std::snprintf(lost, sizeof lost, "%zu packets lost in the reset window", env.scoreboard.lost_optional);
  env.note(lost);
}

constexpr uint16_t kEthPorts = 0x000F;
constexpr uint16_t kLeftLinks = 0x0070;
constexpr uint16_t kRightLinks = 0x0380;

// The core probe reads a route entry from spacecraft computer 1, because a core reset takes every link down.
// The Ethernet probe reads a CAM entry, which lives in the Ethernet port, and the link probes read a link
// status register; both come in on a board link of the other side.
constexpr uint16_t kCamProbe = reg::kSourceCam + 0x40 + 1;
void reset_core(Env& env) {
  reset_case(env, ResetCase{reg::kResetCore, "rst_core", 0x1FFF}, ProbePlan{rimini::kPortSc1, reg::kRoute + 0x7F0, true});
}
void reset_eth(Env& env) { reset_case(env, ResetCase{reg::kResetEth, "rst_eth", kEthPorts}, ProbePlan{kLink0 + 5, kCamProbe, true}); }
void reset_left(Env& env) {
  reset_case(env, ResetCase{reg::kResetLinkLeft, "rst_lw_l", kLeftLinks},
             ProbePlan{kLink0 + 5, reg::kPortSettings + kLink0 * 0x40 + reg::kPortLinkStatus, false});
}
void reset_right(Env& env) {
  reset_case(env, ResetCase{reg::kResetLinkRight, "rst_lw_r", kRightLinks},
             ProbePlan{kLink0 + 0, reg::kPortSettings + (kLink0 + 3) * 0x40 + reg::kPortLinkStatus, false});
}
TopTestRegistrar reset_core_test("tb_r5_reset_core", true, 3600, reset_core);
TopTestRegistrar reset_eth_test("tb_r5_reset_eth", true, 3600, reset_eth);
TopTestRegistrar reset_left_test("tb_r5_reset_link_left", true, 3600, reset_left);
TopTestRegistrar reset_right_test("tb_r5_reset_link_right", true, 3600, reset_right);

// The control domain resets only with PLL A, so the oscillator stops long enough for the PLL to lose lock
// and every domain resets. Settings return to their reset values and the tables stay.
void reset_ctrl(Env& env) {
  Traffic traffic(env);
  Background background;
  start_background(env, traffic, background);
  run_with_background(env, traffic, background, 40 * kUs);
  background.optional = true;
  env.tx_error_allowed = true;
  env.accept_optional = true;
  mark_optional(env, 0x1FFF);
  env.stop_oscillator(true);
  env.run(2 * kUs);
  env.stop_oscillator(false);

  uint64_t level = 1;
  bool released = false;
  uint64_t last = 1;
  Time release_time = 0;
  env.watchers.push_back([&] {
    if (!env.signal("rst_ctrl", level)) return;
    if (last == 1 && level == 0 && !released) {
      released = true;
      release_time = env.now();
      // a UART start bit, at the rate the reset brings back, lands in the first control cycle after the reset
      for (auto& uart : env.uart) uart->set_bit_time(20000.0 * rimini::kDefaultBaudDivider);
      env.uart[1]->send(Bytes{0x55});
    }
    last = level;
  });
  if (!env.run_until([&] { return released; }, 200 * kUs, 20 * kNs)) {
    env.fail("rst_ctrl was not released after the oscillator came back");
    return;
  }
  env.model.reset_control_domain();
  for (auto& uart : env.uart) uart->set_bit_time(20000.0 * rimini::kDefaultBaudDivider);
  char line[80];
  std::snprintf(line, sizeof line, "rst_ctrl released at %.3f us", release_time / 1e6);
  env.note(line);

  // The other domains come out of reset after the control domain, so anything sent before the links are
  // back may be lost. The default telecommand path works again at the default rate.
  env.config_port = rimini::kPortSc0;
  std::vector<uint32_t> values;
  if (env.reg_read(reg::kScratch, 1, values) && values[0] != 0) env.fail("scratch kept its value through the reset");
  if (!bring_up(env)) return;
  mark_optional(env, 0x1FFF);
  env.accept_optional = false;
  env.tx_error_allowed = false;
  background.optional = false;
  run_with_background(env, traffic, background, 60 * kUs);
  finish(env, 3000 * kUs, false);
}
TopTestRegistrar reset_ctrl_test("tb_r5_reset_ctrl", false, 3600, reset_ctrl);

// R7: minimum frames fill Ethernet 0's buffer while its head waits for busy link 5, with no drop
void min_burst(Env& env) {
  Traffic traffic(env);
  Flow& busy1 = traffic.add(1, port_bit(kLink0 + 5));
  Flow& busy2 = traffic.add(2, port_bit(kLink0 + 5));
  Flow& burst = traffic.add(0, port_bit(kLink0 + 5));
  traffic.program();
  for (int i = 0; i < 2; ++i) {
    traffic.send(busy1, 9216);
    traffic.send(busy2, 9216);
  }
  env.run(75 * kUs);
  // 440 frames in 296 us is 6,600 words, within the 11,776-word buffer
  for (int i = 0; i < 440; ++i) traffic.send(burst, 64);
  env.run_until([&] { return env.phy[0]->idle(); }, 1000 * kUs);
  finish(env, 3000 * kUs);
}
TopTestRegistrar min_burst_test("tb_r7_min_burst", false, 3600, min_burst);

// R8: back-to-back maximum telecommands from both spacecraft computers, each writing 250 route entries,
// then reads that check them; everything from the default tables at the fastest UART rate
void max_telecommands(Env& env) {
  auto telecommand = [&](int sc, uint16_t first, uint32_t seed) {
    std::vector<uint32_t> words = {rimini::telecommand_word(rimini::tc::kOpWrite, 250, reg::kRoute + first)};
    for (uint32_t n = 0; n < 250; ++n) words.push_back(((seed + n) * 2654435761u) & 0x3FFFF);
    rimini::SpaceHeader header;
    header.apid = rimini::kTelecommandApid;
    Bytes data{0, 0};
    for (uint32_t word : words) rimini::put32(data, word);
    const Bytes space = rimini::space_packet(header, data);
    if (space.size() != rimini::kMaxSpacePacket) env.fail("telecommand is not of maximum size");
    env.sc_send(sc, rimini::uart_frame(space));
  };
  // the entries written stay clear of the telecommand routes at 0x7E0 and above
  for (int round = 0; round < 2; ++round) {
    telecommand(0, static_cast<uint16_t>(0x200 + 250 * round), 17 + round);
    telecommand(1, static_cast<uint16_t>(0x500 + 250 * round), 91 + round);
  }
  env.run_until([&] { return env.uart[0]->idle() && env.uart[1]->idle(); }, 20000 * kUs);
  if (!env.drain(2000 * kUs)) env.check_scoreboard_empty("telecommand replies");
  const int saved = env.config_port;
  std::vector<uint32_t> values;
  for (int sc = 0; sc < 2; ++sc) {
    env.config_port = rimini::kPortSc0 + sc;
    env.reg_read(static_cast<uint16_t>(reg::kRoute + (sc ? 0x500 : 0x200)), 250, values);
    env.reg_read(static_cast<uint16_t>(reg::kRoute + (sc ? 0x5FA : 0x2FA)), 250, values);
  }
  env.config_port = saved;
  finish(env, 3000 * kUs);
}
TopTestRegistrar max_telecommands_test("tb_r8_max_telecommands", false, 7200, max_telecommands);

// R9: directed sizes at every limit of the Ethernet, link and control ports
void oversize(Env& env) {
  Traffic traffic(env);
  Flow& board_to_mixed = traffic.add(kLink0 + 0, port_bit(0) | port_bit(kLink0 + 1));
  Flow& board_to_eth = traffic.add(kLink0 + 0, port_bit(1), 1);
  Flow& board_to_ctrl = traffic.add(kLink0 + 2, port_bit(rimini::kPortCtrl));
  Flow& eth_to_link = traffic.add(2, port_bit(kLink0 + 4));
  traffic.program();

  traffic.send(board_to_mixed, 9216);              // Ethernet cleared, link gets it
  traffic.send(board_to_mixed, 9210);              // both
  traffic.send(board_to_eth, 9210);                // the longest Ethernet egress frame, 9,216 bytes
  traffic.send(board_to_eth, 9211);                // oversize, dropped
  traffic.send(board_to_mixed, 9220);              // above the link limit, length error at ingress
  traffic.send_space(board_to_ctrl, 1100);         // above the control port limit, dropped
  traffic.send(eth_to_link, 9216);                 // the longest frame
  traffic.send(eth_to_link, 9217);                 // length error at ingress
  traffic.send(eth_to_link, 63);                   // length error at ingress
  finish(env, 2000 * kUs);
}
TopTestRegistrar oversize_test("tb_r9_oversize", true, 3600, oversize);

// R9 at the spacecraft-computer ports, which take milliseconds of UART time per packet
void oversize_uart(Env& env) {
  Traffic traffic(env);
  Flow& board_to_sc = traffic.add(kLink0 + 2, port_bit(rimini::kPortSc0) | port_bit(kLink0 + 3));
  Flow& sc_to_link = traffic.add(rimini::kPortSc1, port_bit(kLink0 + 5));
  traffic.program();
  traffic.send_space(board_to_sc, 1024 - 12);      // the longest spacecraft-computer packet
  traffic.send_space(board_to_sc, 1024 - 12 + 4);  // spacecraft computer cleared, link 3 gets it
  traffic.send(sc_to_link, rimini::kMaxSpacePacket);      // the longest space packet
  traffic.send(sc_to_link, rimini::kMaxSpacePacket + 4);  // header error
  finish(env, 8000 * kUs);
}
TopTestRegistrar oversize_uart_test("tb_r9_oversize_uart", false, 3600, oversize_uart);

// R10: links at 0 and 300 ppm stay up under traffic; a stopped board clock takes its link down within
// the limit, and the link rejoins when the clock returns
EnvOptions ppm_options() {
  EnvOptions options;
  const double link[6] = {0, 300, -300, 0, 300, -300};
  for (int l = 0; l < 6; ++l) options.link_ppm[l] = link[l];
  return options;
}

void link_ppm(Env& env) {
  if (!bring_up(env)) return;
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int l = 0; l < 6; ++l) {
    flows.push_back(&traffic.add(kLink0 + l, port_bit(kLink0 + (l + 1) % 6)));
    flows.push_back(&traffic.add(l % 4, port_bit(kLink0 + l)));
  }
  traffic.program();
  for (auto& board : env.board) board->state_log.clear();
  for (int round = 0; round < 6; ++round)
    for (Flow* flow : flows) traffic.send(*flow, 1500 + 97 * round);
  if (!finish(env, 2000 * kUs)) return;
  for (int l = 0; l < 6; ++l)
    if (!env.board[l]->state_log.empty())
      env.fail("link " + std::to_string(l) + " changed state under traffic at " +
               std::to_string(env.link_phy[l]->ppm()) + " ppm");

  const Time stop = env.now();
  env.board[2]->power(false);
  // the router stops its forwarded clock when it takes the link down
  if (!env.run_until([&] { return !env.board[2]->router_clock_running(); }, 1000 * kUs, 20 * kNs)) {
    env.fail("link 2 was not seen down within 1 ms of its clock stopping");
    return;
  }
  char line[80];
  std::snprintf(line, sizeof line, "stopped clock seen as link down after %.2f us", (env.now() - stop) / 1e6);
  env.note(line);
  env.board[2]->power(true);
  if (!wait_links_up(env, 1000 * kUs)) return;
  traffic.send(*flows[4], 600);
  traffic.send(*flows[5], 600);
  finish(env, 1000 * kUs, false);
}
TopTestRegistrar link_ppm_test("tb_r10_link_ppm", true, 3600, link_ppm, ppm_options);

// Review case B1: a domain reset while a transfer out of that domain's ingress waits for link credit. The
// board of the destination link holds its credit, so after two jumbos the third waits at the link, and the
// source domain is reset about 5 us into that wait by a telecommand from board 5. The board frees its credit
// again before the 40 us stall limit. Afterwards the source sends more than its buffer holds, and every
// packet must commit and arrive intact.
struct CreditWaitCase {
  int bit;
  const char* signal;
  uint16_t ports;     // ports behind the domain
  int source;         // port whose transfer waits for credit
  int link;           // destination link whose board holds its credit
  size_t size;        // packet size at the source's pins
  int refill;         // packets sent after the reset, more than the source's buffer holds
};

void send_reset_from_board(Env& env, int board, int bit) {
  rimini::SpaceHeader header;
  header.apid = rimini::kTelecommandApid;
  Bytes data{0, 0};
  rimini::put32(data, rimini::telecommand_word(rimini::tc::kOpWrite, 1, reg::kDomainReset));
  rimini::put32(data, 1u << bit);
  env.send_untracked_link(board, rimini::make_packet(rimini::kTelecommandRid, 0, rimini::space_packet(header, data)));
}

void credit_wait_reset(Env& env, const CreditWaitCase& test) {
  Traffic traffic(env);
  Flow& waiting = traffic.add(test.source, port_bit(kLink0 + test.link), 0);
  std::vector<Flow*> others;
  for (int e = 0; e < 4; ++e)
    if (e != test.source) others.push_back(&traffic.add(e, port_bit(kLink0 + (e + 2) % 6), 0));
  for (int l = 0; l < 6; ++l)
    if (kLink0 + l != test.source && l != 5) others.push_back(&traffic.add(kLink0 + l, port_bit(l % 4), l));
  traffic.program();
  setup_probes(env, ProbePlan{kLink0 + 5, reg::kScratch, false});
  env.track_board_losses();
  BoardLink& board = *env.board[test.link];

  // two packets fill the board's window, and the third waits for credit
  board.hold_credits(true);
  const uint64_t received_before = board.frames_received;
  std::vector<int> held;
  for (int n = 0; n < 3; ++n) held.push_back(traffic.send(waiting, test.size));
  if (!env.run_until([&] { return board.frames_received >= received_before + 2; }, 1000 * kUs, 100 * kNs)) {
    env.fail("the board did not take the two packets that fill its window");
    return;
  }
  const Time exhausted = env.now();
  env.run(2 * kUs);
  if (env.latency_us(held[2], kLink0 + test.link) >= 0) {
    env.fail("the third packet started without credit");
    return;
  }

  // reset about 5 us into the wait, and credit back before the stall limit
  env.tx_error_allowed = true;
  mark_optional(env, test.ports);
  send_reset_from_board(env, 5, test.bit);
  uint64_t level = 0;
  Time asserted = 0, released = 0;
  while (env.now() < exhausted + 400 * kUs && !released) {
    if (!env.signal(test.signal, level)) return;
    if (level && !asserted) asserted = env.now();
    if (!level && asserted) released = env.now();
    if (env.now() >= exhausted + 25 * kUs) board.hold_credits(false);
    mark_optional(env, test.ports);
    env.run(20 * kNs);
  }
  board.hold_credits(false);
  char line[200];
  std::snprintf(line, sizeof line, "%s asserted %.2f us and released %.2f us after the third packet began to wait",
                test.signal, asserted ? (asserted - exhausted) / 1e6 : -1.0, released ? (released - exhausted) / 1e6 : -1.0);
  env.note(line);
  if (!released) {
    env.fail(std::string(test.signal) + " was not asserted and released");
    return;
  }
  if (!wait_links_up(env, 1000 * kUs)) return;
  env.run(20 * kUs);
  mark_optional(env, test.ports);
  env.scoreboard.drop_optional();
  env.tx_error_allowed = false;

  // more than the source's buffer holds, with traffic on every other port
  const uint32_t no_room_before = read_counter(env, test.source, cause::kNoRoom);
  std::vector<int> after;
  for (int n = 0; n < test.refill; ++n) {
    after.push_back(traffic.send(waiting, test.size));
    for (Flow* flow : others) traffic.send(*flow, 300 + 200 * (n % 4));
    env.run_until([&] { return env.latency_us(after.back(), kLink0 + test.link) >= 0; }, 400 * kUs, 500 * kNs);
  }
  finish(env, 3000 * kUs, false);
  int arrived = 0;
  for (int tag : after) arrived += env.latency_us(tag, kLink0 + test.link) >= 0;
  std::snprintf(line, sizeof line, "%d of %d packets from port %d after the reset arrived on link %d; its no-room count rose by %u",
                arrived, test.refill, test.source, test.link, read_counter(env, test.source, cause::kNoRoom) - no_room_before);
  env.note(line);
}

// Ethernet 0's jumbos for link 4 with board 4 holding its credit, and rst_eth
void credit_wait_eth(Env& env) {
  credit_wait_reset(env, CreditWaitCase{reg::kResetEth, "rst_eth", kEthPorts, 0, 4, 9216, 8});
}
TopTestRegistrar credit_wait_eth_test("tb_b1_reset_eth_credit_wait", false, 3600, credit_wait_eth);

// Board 1's jumbos for link 4 with board 4 holding its credit, and the left link word reset
void credit_wait_link(Env& env) {
  credit_wait_reset(env, CreditWaitCase{reg::kResetLinkLeft, "rst_lw_l", kLeftLinks, kLink0 + 1, 4, 9216, 6});
}
TopTestRegistrar credit_wait_link_test("tb_b1_reset_link_credit_wait", false, 3600, credit_wait_link);

// An access in the first cycle after a domain's reset ends. One telecommand from a board outside the domain
// writes the domain reset and then reads a register of the domain over and over, so the reads meet the reset
// and the first one after it. The register bridge's signals show the control cycle of each read strobe
// against the first cycle in which the bridge sees the domain out of reset, and the domain cycle of the
// access against the release of the bridge's own reset. Reads during the reset must end with status 5 and
// no data, and the first read after it with status 0 and the kept value. In the first cycle after the port
// units' own reset copies release, a frame starts at the pins of every port of the domain, and each must
// arrive intact.
struct FirstCycleCase {
  int bit;
  const char* bridge;      // register bridge of the domain, below the control unit
  uint16_t ports;          // ports behind the domain
  const char* unit_reset;  // a reset copy of the first port of the domain
  int board;               // board outside the domain that sends the telecommand
  uint16_t address;        // register read in the domain
  bool value_known;
  double clock_ns;         // the domain's clock period
  // Judge the sweep by the control port's readiness check of each read rather than by its strobe. The
  // interface counts a domain as ready for register access from the first control cycle in which its reset
  // is seen released, and the port checks a command there, three cycles ahead of its strobe.
  bool by_check = false;
};

// S_CHECK in the control port's state encoding
constexpr int kPortCheckState = 3;

class PublicBit {
 public:
  PublicBit(Env& env, const std::string& path) {
    const size_t dot = path.rfind('.');
    const VerilatedScope* scope = env.context->scopeFind(("top.rimini_top." + path.substr(0, dot)).c_str());
    const VerilatedVar* var = scope ? scope->varFind(path.substr(dot + 1).c_str()) : nullptr;
    if (var) data_ = static_cast<const uint8_t*>(var->datap());
    else env.fail("signal rimini_top." + path + " is not public or does not exist");
  }
  bool ok() const { return data_ != nullptr; }
  bool value() const { return data_ && (*data_ & 1); }

 private:
  const uint8_t* data_ = nullptr;
};

void first_cycle(Env& env, const FirstCycleCase& test) {
  Traffic traffic(env);
  std::vector<Flow*> behind;
  for (int p = 0; p < kLink0 + 6; ++p)
    if (test.ports >> p & 1)
      behind.push_back(&traffic.add(p, port_bit(rimini::is_eth(p) ? kLink0 + test.board : (p - kLink0 + 2) % 4), p % 4));
  traffic.program();
  setup_probes(env, ProbePlan{kLink0 + test.board, test.address, test.value_known});
  env.track_board_losses();

  const std::string bridge = std::string("control.") + test.bridge;
  PublicBit target_reset(env, bridge + ".target_reset_sync");
  PublicBit source_read(env, bridge + ".s_read");
  PublicBit target_read(env, bridge + ".t_read");
  PublicBit bridge_reset(env, bridge + ".rst_tgt");
  PublicBit unit_reset(env, test.unit_reset);
  if (!target_reset.ok() || !source_read.ok() || !target_read.ok() || !bridge_reset.ok() || !unit_reset.ok()) return;
  const VerilatedScope* port_scope = env.context->scopeFind("top.rimini_top.control.control");
  const VerilatedVar* port_state = port_scope ? port_scope->varFind("state") : nullptr;
  if (test.by_check && !port_state) {
    env.fail("the control port's state is not public");
    return;
  }
  const auto checking = [&] { return (*static_cast<const uint8_t*>(port_state->datap()) & 0x1F) == kPortCheckState; };

  const int reads = 100;
  uint32_t expected = 0;
  if (test.value_known) env.model.reg_read(test.address, expected);
  const double control_ns = 20.0;

  // Reads in the reset are answered by the control unit without a strobe at the bridge, every few control
  // cycles and in a fixed phase to the reset, which the same telecommand starts. Each attempt puts one more
  // scratch read between the reset and the reads, to move that phase, until a read strobe falls in the first
  // cycle in which the bridge sees the domain ready.
  const int attempts = 10;
  bool reached = false;
  int straddled = 0;
  std::string offsets;
  for (int attempt = 0; attempt < attempts && !reached; ++attempt) {
    Time ready_at = 0, released_at = 0, unit_released_at = 0, sent_at = 0;
    std::vector<Time> read_strobes, access_strobes, checks;
    bool last_ready = true, last_bridge_reset = false, last_unit_reset = false, last_source = false, last_target = false;
    bool last_check = false;
    bool asserted = false;
    int frames = 0;
    env.watchers.push_back([&] {
      const bool ready = !target_reset.value();
      if (!ready) asserted = true;
      if (asserted && ready && !last_ready && !ready_at) ready_at = env.now();
      last_ready = ready;
      if (source_read.value() && !last_source && sent_at) read_strobes.push_back(env.now());
      last_source = source_read.value();
      if (target_read.value() && !last_target && sent_at) access_strobes.push_back(env.now());
      last_target = target_read.value();
      if (test.by_check) {
        if (checking() && !last_check && sent_at) checks.push_back(env.now());
        last_check = checking();
      }
      if (!bridge_reset.value() && last_bridge_reset && !released_at) released_at = env.now();
      last_bridge_reset = bridge_reset.value();
      if (!unit_reset.value() && last_unit_reset && !unit_released_at) {
        unit_released_at = env.now();
        for (Flow* flow : behind) traffic.send(*flow, rimini::is_eth(flow->source) ? 64 : 48);
        frames = static_cast<int>(behind.size());
      }
      last_unit_reset = unit_reset.value();
    });
    rimini::SpaceHeader header;
    header.apid = rimini::kTelecommandApid;
    Bytes data{0, 0};
    rimini::put32(data, rimini::telecommand_word(rimini::tc::kOpWrite, 1, reg::kDomainReset));
    rimini::put32(data, 1u << test.bit);
    for (int n = 0; n < attempt; ++n) rimini::put32(data, rimini::telecommand_word(rimini::tc::kOpRead, 1, reg::kScratch));
    for (int n = 0; n < reads; ++n) rimini::put32(data, rimini::telecommand_word(rimini::tc::kOpRead, 1, test.address));
    std::vector<uint32_t> counters_before;
    if (!read_counters(env, counters_before)) return;
    env.tx_error_allowed = true;
    const size_t replies = env.probe_replies.size();
    sent_at = env.now();
    env.send_untracked_link(test.board, rimini::make_packet(rimini::kTelecommandRid, 0, rimini::space_packet(header, data)));
    const bool answered = env.run_until([&] { return env.probe_replies.size() > replies; }, 2000 * kUs, 100 * kNs);
    env.watchers.pop_back();
    env.tx_error_allowed = false;
    if (!answered) {
      env.fail("no reply to the reset and read telecommand");
      return;
    }

    // statuses of the reads, in order
    const Bytes& reply = env.probe_replies.back().image;
    size_t at = rimini::kHeaderBytes + rimini::tc::kPrefixBytes;
    if (reply.size() < at + 4 || (rimini::get32(reply, at) >> 28) != rimini::tc::kStatusOk) {
      env.fail("the domain reset write did not end with status 0");
      return;
    }
    at += 4 + 8 * attempt;
    int no_response = 0, normal = 0;
    bool first_value_ok = false;
    for (int n = 0; n < reads && at + 4 <= reply.size(); ++n) {
      const int status = rimini::get32(reply, at) >> 28;
      at += 4;
      if (status == 5) {
        ++no_response;
        if (normal) env.fail("a read after a normal one ended with status 5");
      } else if (status == rimini::tc::kStatusOk) {
        if (at + 4 > reply.size()) {
          env.fail("a read with status 0 has no data");
          break;
        }
        const uint32_t value = rimini::get32(reply, at);
        at += 4;
        const bool value_ok = !test.value_known || value == expected;
        if (!normal) first_value_ok = value_ok;
        if (!value_ok) env.fail("a read after the reset returned a value that was never written");
        ++normal;
      } else {
        env.fail("a read ended with status " + std::to_string(status));
      }
    }
    if (!ready_at || !released_at || !unit_released_at) {
      env.fail("the bridge's ready edge, its reset release or the ports' reset release was not seen");
      return;
    }
    size_t after_ready = 0;
    Time first = 0;
    for (Time t : read_strobes)
      if (t >= ready_at) {
        if (!first) first = t;
        ++after_ready;
      }
    Time first_access = 0;
    for (Time t : access_strobes)
      if (t >= released_at && !first_access) first_access = t;
    Time first_check = 0;
    for (Time t : checks)
      if (t >= ready_at && !first_check) first_check = t;
    const double offset = first ? (double(first) - double(ready_at)) / 1e3 / control_ns : -1;
    const double check_offset = first_check ? (double(first_check) - double(ready_at)) / 1e3 / control_ns : -1;
    char line[300];
    std::snprintf(line, sizeof line,
                  "attempt %d: %d reads with status 5, %d with status 0; first read strobe in control cycle %.0f of the "
                  "ready domain (cycle 0 is the first), its access in domain cycle %.1f after the bridge's reset; "
                  "ports' reset released %.3f us after the bridge's, %d frames started then",
                  attempt, no_response, normal, offset,
                  first_access ? (double(first_access) - double(released_at)) / 1e3 / test.clock_ns : -1.0,
                  (double(unit_released_at) - double(released_at)) / 1e6, frames);
    env.note(line);
    offsets += (offsets.empty() ? "" : " ") + std::to_string(static_cast<int>(test.by_check ? check_offset : offset));
    if (test.by_check) {
      std::snprintf(line, sizeof line, "attempt %d: first readiness check that found the domain ready in control cycle %.0f",
                    attempt, check_offset);
      env.note(line);
      if (!no_response) {
        env.fail("attempt " + std::to_string(attempt) + ": the scratch reads outlast the reset, so the sweep cannot go on");
        return;
      }
    }
    // Once the scratch reads outlast the reset, every read comes after it. Those reads are still checked,
    // and the attempt only fails to move the phase, so it is noted. At least one attempt must meet both.
    if (no_response && normal) ++straddled;
    else
      env.note("attempt " + std::to_string(attempt) + ": the reads did not meet both the reset and the cycles after it");
    if (after_ready != static_cast<size_t>(normal))
      env.fail("read strobes after the ready edge " + std::to_string(after_ready) + ", reads with status 0 " +
               std::to_string(normal));
    if (!first_value_ok) env.fail("the first read after the reset did not return the kept value");
    reached = test.by_check ? first_check && check_offset > -0.5 && check_offset < 0.5 : first && offset < 0.5;

    if (!wait_links_up(env, 1000 * kUs)) return;
    env.run(20 * kUs);

    // where the frames started in the first cycle went, if they were dropped
    std::vector<uint32_t> counters_after;
    if (!read_counters(env, counters_after)) return;
    for (int p = 0; p < kLink0 + 6; ++p)
      if (test.ports >> p & 1)
        for (int kind : {cause::kReceiveError, cause::kNoRoom})
          if (const uint32_t rose = counters_after[p * 16 + kind] - counters_before[p * 16 + kind]) {
            std::snprintf(line, sizeof line, "attempt %d: port %d counted %u %s", attempt, p, rose,
                          kind == cause::kNoRoom ? "no room" : "receive error");
            env.note(line);
          }
  }
  env.note(std::string(test.by_check ? "first ready check offsets per attempt: " : "first read strobe offsets per attempt: ") +
           offsets);
  if (!straddled) env.fail("in no attempt did the reads meet both the reset and the cycles after it");
  if (!reached && test.by_check) env.fail("no read was checked in the first ready control cycle");
  if (!reached && !test.by_check)
    env.note("the testbench could not place a read strobe in the first ready cycle, since every register access comes "
             "from the control unit in a phase that the same telecommand sets");
  finish(env, 2000 * kUs, false);
}

void first_cycle_eth(Env& env) {
  first_cycle(env, FirstCycleCase{reg::kResetEth, "eth_bridge", kEthPorts, "g_eth[0].port.ingress_reset.held", 5,
                                  kCamProbe, true, 8.0});
}
void first_cycle_left(Env& env) {
  first_cycle(env, FirstCycleCase{reg::kResetLinkLeft, "link_left_bridge", kLeftLinks, "g_link[0].port.ingress_reset.held", 5,
                                  static_cast<uint16_t>(reg::kPortSettings + kLink0 * 0x40 + reg::kPortLinkStatus), false, 8.0,
                                  true});
}
void first_cycle_right(Env& env) {
  first_cycle(env, FirstCycleCase{reg::kResetLinkRight, "link_right_bridge", kRightLinks, "g_link[3].port.ingress_reset.held", 0,
                                  static_cast<uint16_t>(reg::kPortSettings + (kLink0 + 3) * 0x40 + reg::kPortLinkStatus), false, 8.0,
                                  true});
}
TopTestRegistrar first_cycle_eth_test("tb_reset_first_cycle_eth", false, 3600, first_cycle_eth);
TopTestRegistrar first_cycle_left_test("tb_reset_first_cycle_link_left", false, 3600, first_cycle_left);
TopTestRegistrar first_cycle_right_test("tb_reset_first_cycle_link_right", false, 3600, first_cycle_right);

// Review case B4: six boards each return three 9,210-byte packets to Ethernet 0 at once. Ethernet 0 drains
// one every 74 us, so the last engine waits over 300 us, its board's third packet waits for credit the
// whole time, and the router holds with the flag set in its credit words. No link may go down at either end,
// and nothing may be lost.
void six_boards(Env& env) {
  Traffic traffic(env);
  std::vector<Flow*> returns;
  for (int l = 0; l < 6; ++l) returns.push_back(&traffic.add(kLink0 + l, port_bit(0), l % 4));
  traffic.program();
  uint64_t downs[6], holding[6];
  uint32_t router_downs[6];
  for (int l = 0; l < 6; ++l) {
    downs[l] = env.board[l]->downs;
    holding[l] = env.board[l]->holding_words;
    router_downs[l] = read_counter(env, kLink0 + l, cause::kLinkDown);
  }
  std::vector<int> tags;
  for (int n = 0; n < 3; ++n)
    for (Flow* flow : returns) tags.push_back(traffic.send(*flow, 9210));
  finish(env, 3000 * kUs);
  int flagged = 0;
  for (int l = 0; l < 6; ++l) {
    const uint64_t flags = env.board[l]->holding_words - holding[l];
    const uint32_t router = read_counter(env, kLink0 + l, cause::kLinkDown) - router_downs[l];
    char line[160];
    std::snprintf(line, sizeof line, "board %d: %llu credit words with the holding flag, %llu downs at the board, %u at the router",
                  l, static_cast<unsigned long long>(flags), static_cast<unsigned long long>(env.board[l]->downs - downs[l]),
                  router);
    env.note(line);
    flagged += flags > 0;
    if (env.board[l]->downs != downs[l] || router) env.fail("link " + std::to_string(l) + " went down while the router held its packets");
  }
  double last = 0;
  for (int tag : tags) last = std::max(last, env.latency_us(tag, 0));
  char line[120];
  std::snprintf(line, sizeof line, "longest wait for Ethernet 0: %.1f us from a packet's last byte to its first", last);
  env.note(line);
  if (!flagged || last < 40) env.fail("no packet waited beyond the 40 us stall limit under the holding flag, so the case was not reached");
}
TopTestRegistrar six_boards_test("tb_b4_six_boards", false, 3600, six_boards);

}  // namespace
}  // namespace tb

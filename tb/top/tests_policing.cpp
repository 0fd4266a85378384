// Per-routing-ID policing on Ethernet ingress
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <random>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;
namespace reg = rimini::reg;

constexpr uint32_t kLineRate = 1u << 20;
constexpr uint32_t kMaxRate = (1u << 21) - 1;
constexpr uint32_t kLowestRate = 67;
constexpr uint32_t kMaxPacketDepth = 9210;
constexpr uint64_t kWrap32 = uint64_t(1) << 32;

// The ground telecommands enter Ethernet 0 on CAM entry 31, which names bucket 0, so bucket 0 of
// Ethernet 0 stays disabled in every test.
constexpr int kGroundBucket = 0;

uint32_t rate_units(double bits_per_second) { return static_cast<uint32_t>(std::llround(bits_per_second * 1048576.0 / 1e9)); }

uint16_t policer_address(int eth, uint32_t offset) {
  return static_cast<uint16_t>(reg::kPolicer + eth * reg::kPolicerStride + offset);
}

struct BucketSetting {
  bool enable = true;
  uint32_t rate = 0;
  uint32_t depth = 0;
};

// depth first, so the bucket is enabled on its final depth
void set_bucket(Env& env, int eth, int bucket, const BucketSetting& setting) {
  if (eth == 0 && bucket == kGroundBucket && setting.enable) env.fail("bucket 0 of Ethernet 0 polices the telecommands");
  env.reg_write(policer_address(eth, 0x41 + 2 * bucket), {setting.depth});
  env.reg_write(policer_address(eth, 0x40 + 2 * bucket), {(uint32_t(setting.enable) << 31) | setting.rate});
}

void set_entry_bucket(Env& env, int eth, int entry, int bucket) {
  env.reg_write(policer_address(eth, static_cast<uint32_t>(entry)), {static_cast<uint32_t>(bucket)});
}

// Frames of one flow share a routing ID, so a flow's bucket is the bucket of its CAM entry.
void police(Env& env, const Flow& flow, int bucket) { set_entry_bucket(env, flow.source, flow.flow, bucket); }

// every policer word of every port against the model, drop counters included
bool check_policer_registers(Env& env, const std::string& when, bool drops_only = false) {
  bool ok = true;
  for (int e = 0; e < rimini::kNumEth; ++e) {
    struct Block {
      uint32_t offset;
      int count;
    };
    const Block blocks[] = {{0x00, 32}, {0x40, 64}, {0x80, 32}};
    for (const Block& block : blocks) {
      if (drops_only && block.offset != 0x80) continue;
      std::vector<uint32_t> values;
      if (!env.reg_read(policer_address(e, block.offset), block.count, values)) {
        env.fail(when + ": policer words of Ethernet " + std::to_string(e) + " could not be read");
        return false;
      }
      for (int i = 0; i < block.count; ++i) {
        uint32_t expected = 0;
        env.model.policer[e].read(block.offset + i, expected);
        if (values[i] != expected) {
          char line[160];
          std::snprintf(line, sizeof line, "%s: Ethernet %d policer word 0x%02X reads 0x%08X, model 0x%08X", when.c_str(), e,
                        block.offset + i, values[i], expected);
          env.fail(line);
          ok = false;
        }
      }
    }
  }
  return ok;
}

// policed frames per port (cause 16) equal the sum of the port's drop counters when none was cleared
void check_policed_sum(Env& env) {
  for (int e = 0; e < rimini::kNumEth; ++e) {
    uint32_t drops = 0;
    for (const rimini::Bucket& bucket : env.model.policer[e].bucket) drops += bucket.drops;
    if (drops != env.model.counters.get(e, cause::kPoliced))
      env.fail("Ethernet " + std::to_string(e) + ": the model's drop counters do not add up to its policed count");
  }
}

struct DecisionSummary {
  size_t decisions = 0;
  size_t policed = 0;
  size_t passed = 0;
  size_t not_committed = 0;
};

DecisionSummary summarize(Env& env, size_t from, const char* what) {
  DecisionSummary summary;
  for (size_t i = from; i < env.decisions.size(); ++i) {
    const PolicerDecision& decision = env.decisions[i];
    ++summary.decisions;
    if (!decision.pass) ++summary.policed;
    else ++summary.passed;
    if (decision.pass && !decision.committed) ++summary.not_committed;
  }
  char line[400];
  std::snprintf(line, sizeof line,
                "%s: %zu decisions, %zu passed, %zu policed, %zu passed without room; worst refill instant %.1f ns after "
                "byte 47 at the pins, worst write-back %.0f cycles after the last byte, %.1f ns from the pins, %llu "
                "decisions late",
                what, summary.decisions, summary.passed, summary.policed, summary.not_committed, env.worst_refill_delay_ns,
                env.worst_commit_cycles, env.worst_pin_to_decision_ns, static_cast<unsigned long long>(env.late_decisions));
  env.note(line);
  return summary;
}

// decisions, landings and delay figures start again for each test
bool policing_ready(Env& env) {
  if (!env.require_policer_probes()) return false;
  env.decisions.clear();
  env.landings.clear();
  env.late_decisions = env.late_refill = env.late_write_back = env.late_pin_to_decision = env.early_decisions = 0;
  env.first_late_decision.clear();
  env.worst_refill_delay_ns = env.worst_commit_cycles = env.worst_pin_to_decision_ns = 0;
  return true;
}

// Delays from the pins on every port, each PHY off clk_eth by its own offset so that the byte and clock
// phases walk. Frames of every size from the minimum to a jumbo, on enabled and disabled buckets.
EnvOptions delay_options() {
  EnvOptions options;
  const double eth[4] = {100, -100, 35, -60};
  for (int e = 0; e < 4; ++e) options.eth_ppm[e] = eth[e];
  return options;
}

void delays(Env& env) {
  if (!bring_up(env) || !policing_ready(env)) return;
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int e = 0; e < 4; ++e) {
    flows.push_back(&traffic.add(e, port_bit(kLink0 + e)));
    flows.push_back(&traffic.add(e, port_bit(kLink0 + e + 2)));
  }
  traffic.program();
  for (int e = 0; e < 4; ++e) {
    set_bucket(env, e, 1, {true, rate_units(200e6), 20000});
    police(env, *flows[2 * e], 1);
  }
  env.flush_writes();
  const size_t sizes[] = {64, 65, 66, 67, 68, 80, 81, 127, 300, 1518, 64, 4001, 9216, 64};
  for (int round = 0; round < 60; ++round)
    for (int e = 0; e < 4; ++e) {
      RgmiiSend options;
      options.preamble_bytes = 1 + (round + e) % 7;
      options.gap_bytes = 8 + (round * 5 + e) % 23;
      traffic.send(*flows[2 * e + round % 2], sizes[(round + 3 * e) % 14], options);
    }
  finish(env, 3000 * kUs);
  summarize(env, 0, "delays");
  double lowest = 1e9;
  for (const PolicerDecision& decision : env.decisions) lowest = std::min(lowest, decision.refill_delay_ns);
  char line[200];
  std::snprintf(line, sizeof line, "refill instant %.1f to %.1f ns after byte 47 reached the pins", lowest,
                env.worst_refill_delay_ns);
  env.note(line);
  if (env.late_decisions)
    env.note(std::to_string(env.late_decisions) + " of " + std::to_string(env.decisions.size()) +
             " decisions outside their delays, the first: " + env.first_late_decision);

  // each limit is its own check, with the worst delay as its figure
  const std::string of = " of " + std::to_string(env.decisions.size()) + " decisions";
  if (env.late_refill)
    env.fail_check("refill_instant", env.worst_refill_delay_ns,
                   std::to_string(env.late_refill) + of + " had their refill instant more than 6 cycles after byte 47 at the pins");
  if (env.late_pin_to_decision)
    env.fail_check("pin_to_decision", env.worst_pin_to_decision_ns,
                   std::to_string(env.late_pin_to_decision) + of + " were written back more than 22 cycles, and their PHY's slips, after the last byte at the pins");
  if (env.late_write_back)
    env.fail(std::to_string(env.late_write_back) + of + " were written back more than 16 cycles after the receiver took the last byte");
  if (env.early_decisions)
    env.fail(std::to_string(env.early_decisions) + of + " came before byte 47 or the last byte, or without a byte 47 at the pins");
}
TopTestRegistrar delays_test("tb_police_delays", true, 1800, delays, delay_options);

// Minimum frames at the shortest gap the receiver accepts, one preamble byte and eight idle bytes, on
// every port with policing on. Consecutive frames alternate between buckets and then stay on one, so the
// write-back of one frame and the refill of the next meet at the closest spacing. Last, frames of mixed
// sizes at the same gap keep a fourth bucket at its threshold, where a refill instant taken at the wrong
// byte of the frame would turn verdicts.
void min_gap(Env& env) {
  if (!policing_ready(env)) return;
  Traffic traffic(env);
  std::vector<std::vector<Flow*>> flows(4);
  for (int e = 0; e < 4; ++e)
    for (int f = 0; f < 4; ++f) flows[e].push_back(&traffic.add(e, port_bit(kLink0 + (e + 2 * f) % 6)));
  traffic.program();
  // 58 bytes every 74 cycles is 0.784 bytes per cycle; bucket 1 of each port gives half that
  const BucketSetting settings[3] = {{true, 411000, 116}, {true, kLineRate, kMaxPacketDepth}, {true, rate_units(10e6), 600}};
  for (int e = 0; e < 4; ++e)
    for (int f = 0; f < 3; ++f) {
      set_bucket(env, e, f + 1, settings[f]);
      police(env, *flows[e][f], f + 1);
    }
  for (int e = 0; e < 4; ++e) {
    set_bucket(env, e, 4, {true, 419430, 3000});
    police(env, *flows[e][3], 4);
  }
  env.flush_writes();

  RgmiiSend tight;
  tight.preamble_bytes = 1;
  tight.gap_bytes = 8;
  int sent = 0;
  for (int round = 0; round < 120; ++round)
    for (int e = 0; e < 4; ++e) {
      const int f = round < 60 ? round % 3 : 0;
      traffic.send(*flows[e][f], 64 + (round % 11 == 10 ? round % 4 : 0), tight);
      ++sent;
    }
  const size_t mixed[] = {64, 1518, 300, 1000, 700, 64, 64, 2000};
  for (int round = 0; round < 40; ++round)
    for (int e = 0; e < 4; ++e) {
      traffic.send(*flows[e][3], mixed[(round + e) % 8], tight);
      ++sent;
    }
  finish(env, 2000 * kUs);
  const DecisionSummary summary = summarize(env, 0, "minimum gap");
  if (summary.decisions < size_t(sent)) env.fail("fewer decisions than frames sent");
  if (!summary.policed || !summary.passed) env.fail("the case did not both pass and police frames");
  check_policer_registers(env, "after the traffic", true);
  check_policed_sum(env);
}
TopTestRegistrar min_gap_test("tb_police_min_gap", true, 1800, min_gap);

// The instrument behind CAM entry 0 of Ethernet 0 babbles minimum and jumbo frames at line rate to
// link 2, policed to 100 Mb/s. Two other instruments of Ethernet 0 and one on each other port send to link
// 2 and to other links within their buckets, and every 20 us a 64-byte probe goes to idle link 5 from a
// port in turn.
void babbler(Env& env) {
  if (!policing_ready(env)) return;
  Traffic traffic(env);
  Flow& babble = traffic.add(0, port_bit(kLink0 + 2));
  Flow& quiet_link2 = traffic.add(0, port_bit(kLink0 + 2));
  Flow& quiet_link4 = traffic.add(0, port_bit(kLink0 + 4));
  std::vector<Flow*> probes;
  probes.push_back(&traffic.add(0, port_bit(kLink0 + 5)));
  std::vector<Flow*> others;
  for (int e = 1; e < 4; ++e) {
    others.push_back(&traffic.add(e, port_bit(kLink0 + 2)));
    others.push_back(&traffic.add(e, port_bit(kLink0 + (e == 1 ? 0 : e == 2 ? 1 : 3))));
    probes.push_back(&traffic.add(e, port_bit(kLink0 + 5)));
  }
  traffic.program();
  const uint32_t babble_rate = rate_units(100e6);
  set_bucket(env, 0, 1, {true, babble_rate, 2 * kMaxPacketDepth});
  police(env, babble, 1);
  set_bucket(env, 0, 2, {true, rate_units(50e6), 20000});
  police(env, quiet_link2, 2);
  set_bucket(env, 0, 3, {true, rate_units(100e6), 20000});
  police(env, quiet_link4, 3);
  set_bucket(env, 0, 4, {true, rate_units(10e6), 9216});
  police(env, *probes[0], 4);
  for (int e = 1; e < 4; ++e) {
    set_bucket(env, e, 0, {true, rate_units(150e6), 20000});
    police(env, *others[2 * (e - 1)], 0);
    set_bucket(env, e, 1, {true, rate_units(300e6), 20000});
    police(env, *others[2 * (e - 1) + 1], 1);
    set_bucket(env, e, 2, {true, rate_units(10e6), 9216});
    police(env, *probes[e], 2);
  }
  env.flush_writes();
  env.start_level_sampling();

  // The others stay under their rates: 1,518 bytes every 200 us is 60 Mb/s, every 100 us 120 Mb/s.
  const Time start = env.now();
  const Time duration = 1200 * kUs;
  Time next_quiet = start, next_other = start, next_probe = start + 10 * kUs;
  int babbled = 0, probe_turn = 0;
  std::vector<int> probe_tags;
  std::vector<int> probe_ports;
  std::vector<int> other_tags;
  while (env.now() < start + duration) {
    while (env.phy[0]->queued_bytes() < 2 * 9236) {
      const int phase = babbled++ % 34;
      traffic.send(babble, phase < 32 ? 64 : 9216);
    }
    if (env.now() >= next_quiet) {
      other_tags.push_back(traffic.send(quiet_link2, 1518));
      other_tags.push_back(traffic.send(quiet_link4, 1000));
      next_quiet += 200 * kUs;
    }
    if (env.now() >= next_other) {
      for (Flow* flow : others) other_tags.push_back(traffic.send(*flow, flow->mask == port_bit(kLink0 + 2) ? 1518 : 700));
      next_other += 100 * kUs;
    }
    if (env.now() >= next_probe) {
      const int port = 1 + probe_turn++ % 3;
      probe_tags.push_back(traffic.send(*probes[port], 64));
      probe_ports.push_back(port);
      next_probe += 20 * kUs;
    }
    env.run(1 * kUs);
  }
  // a probe from the babbler's own port, after the babbler's queue has left the wire
  env.run_until([&] { return env.phy[0]->idle(); }, 200 * kUs);
  for (int i = 0; i < 3; ++i) {
    probe_tags.push_back(traffic.send(*probes[0], 64));
    probe_ports.push_back(0);
    env.run(20 * kUs);
  }
  finish(env, 3000 * kUs);

  const DecisionSummary summary = summarize(env, 0, "babbler");
  uint64_t babble_passed_bytes = 0, first_cycle = 0, last_cycle = 0, babble_frames = 0;
  for (const PolicerDecision& decision : env.decisions) {
    const bool babbling = decision.eth == 0 && decision.bucket == 1;
    if (!decision.pass && !babbling) env.fail("a frame of an instrument within its rate was policed");
    if (decision.pass && !decision.committed) env.fail("a frame found no room in its ingress buffer");
    if (babbling) {
      ++babble_frames;
      if (!first_cycle) first_cycle = decision.refill_cycle;
      last_cycle = decision.refill_cycle;
      if (decision.pass) babble_passed_bytes += decision.length;
    }
  }
  double worst = 0;
  for (size_t i = 0; i < probe_tags.size(); ++i) {
    const double latency = env.latency_us(probe_tags[i], kLink0 + 5);
    if (latency < 0) env.fail("probe " + std::to_string(i) + " never reached link 5");
    worst = std::max(worst, latency);
    if (latency > 3.0) env.fail("probe from Ethernet " + std::to_string(probe_ports[i]) + " took " + std::to_string(latency) + " us");
  }
  double worst_link2 = 0;
  for (int tag : other_tags) {
    const double latency = env.latency_us(tag, kLink0 + 2);
    worst_link2 = std::max(worst_link2, latency);
  }
  // what the bucket allows from its first frame to its last, a full depth and the rate in between
  char line[300];
  const uint64_t cycles = last_cycle - first_cycle;
  const double allowance = 2.0 * kMaxPacketDepth + double(babble_rate) * double(cycles) / 1048576.0;
  std::snprintf(line, sizeof line,
                "babbler: %llu frames decided in %.0f us, %llu packet bytes passed against %.0f allowed by the depth and "
                "the rate, %.1f Mb/s beyond the depth against 100 Mb/s",
                static_cast<unsigned long long>(babble_frames), cycles * 8e-3,
                static_cast<unsigned long long>(babble_passed_bytes), allowance,
                cycles ? (double(babble_passed_bytes) - 2.0 * kMaxPacketDepth) * 8 / (cycles * 8e-9) / 1e6 : 0.0);
  env.note(line);
  if (double(babble_passed_bytes) > allowance) env.fail("the babbler passed more than its bucket allows");
  std::snprintf(line, sizeof line, "%zu probes to idle link 5, worst %.3f us; the others to busy link 2, worst %.1f us",
                probe_tags.size(), worst, worst_link2);
  env.note(line);
  // An Ethernet ingress buffer that ran dry would drop the others' frames for lack of room, which the
  // decisions above exclude. Link 2's cut-through egress filling up is its normal flow control.
  for (const auto& [name, lowest] : env.lowest_free())
    if ((name.find("g_eth[") != std::string::npos && name.find("ingress") != std::string::npos) ||
        (name.find("g_link[2]") != std::string::npos && name.find("egress") != std::string::npos)) {
      std::snprintf(line, sizeof line, "lowest free count %llu words in %s", static_cast<unsigned long long>(lowest), name.c_str());
      env.note(line);
      if (lowest == 0 && name.find("g_eth[") != std::string::npos) env.fail(name + " ran out of space");
    }
  if (!summary.policed) env.fail("the babbler was never policed");
  check_policer_registers(env, "after the traffic", true);
  check_policed_sum(env);
}
TopTestRegistrar babbler_test("tb_police_babbler", true, 2400, babbler);

// Random traffic over all four ports. Each port has ten flows on eight or more buckets with random
// rates and depths, the lowest and highest rate, a depth of one maximum packet and one below the frame,
// two CAM entries of one routing ID on one bucket and two on different buckets.
struct RandomPlan {
  int frames_per_port;
  uint32_t seed;
};

void random_traffic(Env& env, const RandomPlan& plan) {
  if (!policing_ready(env)) return;
  std::mt19937 random(plan.seed);
  auto uniform = [&](uint32_t low, uint32_t high) { return std::uniform_int_distribution<uint32_t>(low, high)(random); };
  Traffic traffic(env);
  std::vector<std::vector<Flow*>> flows(4);
  for (int e = 0; e < 4; ++e)
    for (int f = 0; f < 10; ++f) flows[e].push_back(&traffic.add(e, port_bit(kLink0 + (e + f) % 6)));
  for (int e = 0; e < 4; ++e) {
    flows[e][8]->rid = flows[e][7]->rid;
    flows[e][8]->mask = flows[e][7]->mask;
    flows[e][9]->rid = flows[e][6]->rid;
    flows[e][9]->mask = flows[e][6]->mask;
  }
  traffic.program();

  char line[200];
  std::vector<std::vector<int>> bucket_of(4, std::vector<int>(10));
  for (int e = 0; e < 4; ++e) {
    const int first = e == 0 ? 1 : 0;
    for (int f = 0; f < 10; ++f) bucket_of[e][f] = first + (f == 8 ? 7 : f == 9 ? 8 : f);
    for (int b = first; b <= first + 8; ++b) {
      BucketSetting setting;
      const int kind = (b - first + e) % 9;
      if (kind == 0) setting = {true, kLowestRate, uniform(58, 30000)};
      else if (kind == 1) setting = {true, kMaxRate, uniform(58, 30000)};
      else if (kind == 2) setting = {true, rate_units(std::pow(10, 5 + 4.0 * uniform(0, 1000) / 1000)), kMaxPacketDepth};
      else if (kind == 3) setting = {true, rate_units(std::pow(10, 6 + 3.0 * uniform(0, 1000) / 1000)), 40};
      else if (kind == 4) setting = {true, 0, uniform(2000, 40000)};
      else if (kind == 5) setting = {false, rate_units(1e6), 100};
      else setting = {true, rate_units(std::pow(10, 5 + 4.0 * uniform(0, 1000) / 1000)), uniform(58, 262144)};
      set_bucket(env, e, b, setting);
      std::snprintf(line, sizeof line, "Ethernet %d bucket %d: enable %d, R = %u, D = %u", e, b, setting.enable, setting.rate,
                    setting.depth);
      env.note(line);
    }
    for (int f = 0; f < 10; ++f) police(env, *flows[e][f], bucket_of[e][f]);
  }
  env.flush_writes();

  // Sizes: a third minimum frames, then short, medium and a few jumbo frames. Gaps run from the shortest
  // the receiver accepts to 200 idle bytes, and one burst in ten is minimum frames back to back.
  auto frame_size = [&]() -> size_t {
    const uint32_t pick = uniform(0, 99);
    if (pick < 33) return 64;
    if (pick < 60) return uniform(65, 300);
    if (pick < 95) return uniform(301, 2000);
    return uniform(2001, 9216);
  };
  int sent[4] = {0, 0, 0, 0};
  int burst[4] = {0, 0, 0, 0};
  Flow* burst_flow[4] = {nullptr, nullptr, nullptr, nullptr};
  const Time start = env.now();
  bool done = false;
  while (!done) {
    done = true;
    for (int e = 0; e < 4; ++e) {
      if (sent[e] >= plan.frames_per_port) continue;
      done = false;
      while (sent[e] < plan.frames_per_port && env.phy[e]->queued_bytes() < 6000) {
        RgmiiSend options;
        if (!burst[e] && uniform(0, 9) == 0) {
          burst[e] = static_cast<int>(uniform(5, 30));
          burst_flow[e] = flows[e][uniform(0, 9)];
        }
        if (burst[e]) {
          --burst[e];
          options.preamble_bytes = 1;
          options.gap_bytes = 8;
          traffic.send(*burst_flow[e], 64, options);
        } else {
          options.preamble_bytes = static_cast<int>(uniform(1, 7));
          options.gap_bytes = static_cast<int>(uniform(8, 200));
          traffic.send(*flows[e][uniform(0, 9)], frame_size(), options);
        }
        ++sent[e];
      }
    }
    env.run(2 * kUs);
  }
  finish(env, 4000 * kUs);
  std::snprintf(line, sizeof line, "%d frames per port sent in %.1f us", plan.frames_per_port, (env.now() - start) / 1e6);
  env.note(line);
  const DecisionSummary summary = summarize(env, 0, "random traffic");
  if (!summary.policed || !summary.passed) env.fail("the run did not both pass and police frames");
  check_policer_registers(env, "after the traffic", true);
  check_policed_sum(env);
}

void random_long(Env& env) { random_traffic(env, RandomPlan{2600, 1}); }
void random_short(Env& env) { random_traffic(env, RandomPlan{150, 7}); }
TopTestRegistrar random_long_test("tb_police_random", false, 14400, random_long);
TopTestRegistrar random_short_test("tb_police_random_short", true, 1800, random_short);

// A babbler of minimum frames at line rate on Ethernet 1. Once the bucket has first policed a frame,
// the passes come exactly as the tokens allow, so the bytes passed between the first and the last pass
// counted, over the cycles between their refill instants, is the rate. A depth of two minimum packets
// keeps the cap from eating tokens between passes.
struct RatePlan {
  const char* name;
  uint32_t rate;
  uint32_t depth;
  int passes_after_empty;   // passes counted once the bucket has policed a frame
  Time longest;
};

void pass_rate(Env& env, const RatePlan& plan) {
  Traffic traffic(env);
  Flow& babble = traffic.add(1, port_bit(kLink0 + 1));
  traffic.program();
  set_bucket(env, 1, 3, {true, plan.rate, plan.depth});
  police(env, babble, 3);
  env.flush_writes();

  const size_t first = env.decisions.size();
  bool emptied = false;
  int passes = 0;
  uint64_t first_pass = 0, last_pass = 0, bytes = 0, frames = 0;
  env.on_decision = [&](const PolicerDecision& decision) {
    if (decision.eth != 1 || decision.bucket != 3) return;
    ++frames;
    if (!decision.pass) emptied = true;
    if (!emptied || !decision.pass) return;
    if (!passes) first_pass = decision.refill_cycle;
    else bytes += decision.length;
    last_pass = decision.refill_cycle;
    ++passes;
  };
  const Time start = env.now();
  while (passes < plan.passes_after_empty && env.now() < start + plan.longest) {
    while (env.phy[1]->queued_bytes() < 2000) traffic.send(babble, 64);
    env.run(5 * kUs);
  }
  env.on_decision = nullptr;
  finish(env, 2000 * kUs);
  summarize(env, first, plan.name);
  const double setting = plan.rate / 1048576.0;  // bytes per cycle
  char line[300];
  if (passes >= 2) {
    const double measured = double(bytes) / double(last_pass - first_pass);
    std::snprintf(line, sizeof line,
                  "%s: R = %u (%.4f Mb/s), D = %u: %d passes after the first drop over %llu cycles, %.6f bytes per cycle "
                  "against %.6f, error %+.4f%%; %llu frames in %.1f us simulated",
                  plan.name, plan.rate, setting * 1000, plan.depth, passes,
                  static_cast<unsigned long long>(last_pass - first_pass), measured, setting,
                  100 * (measured / setting - 1), static_cast<unsigned long long>(frames), (env.now() - start) / 1e6);
    env.note(line);
    if (std::fabs(measured / setting - 1) > 0.01) env.fail(std::string(plan.name) + ": pass rate off by more than 1%");
  } else if (!emptied) {
    // a rate at or above the frames' own rate: the bucket never polices, and every frame passes
    uint64_t passed = 0, length = 0, first_cycle = 0, last_cycle = 0;
    frames = 0;
    for (size_t i = first; i < env.decisions.size(); ++i) {
      const PolicerDecision& decision = env.decisions[i];
      if (decision.eth != 1 || decision.bucket != 3) continue;
      ++frames;
      if (!first_cycle) first_cycle = decision.refill_cycle;
      if (decision.pass && decision.refill_cycle != first_cycle) length += decision.length;
      passed += decision.pass;
      last_cycle = decision.refill_cycle;
    }
    const double measured = last_cycle > first_cycle ? double(length) / double(last_cycle - first_cycle) : 0;
    std::snprintf(line, sizeof line,
                  "%s: R = %u (%.4f Mb/s), D = %u: the bucket never policed; %llu of %llu frames passed, %.6f bytes per "
                  "cycle against %.6f, error %+.4f%%, in %.1f us simulated",
                  plan.name, plan.rate, setting * 1000, plan.depth, static_cast<unsigned long long>(passed),
                  static_cast<unsigned long long>(frames), measured, setting, 100 * (measured / setting - 1),
                  (env.now() - start) / 1e6);
    env.note(line);
    if (passed != frames || std::fabs(measured / setting - 1) > 0.01)
      env.fail(std::string(plan.name) + ": pass rate off by more than 1%");
  } else {
    env.fail(std::string(plan.name) + ": only " + std::to_string(passes) + " passes after the bucket first policed");
  }
}

// R = 67 is 63.9 kb/s: 58 bytes take 907,712 cycles (7.3 ms) of tokens.
void rate_lowest(Env& env) {
  if (policing_ready(env)) pass_rate(env, RatePlan{"lowest rate", kLowestRate, 58, 3, 40000 * kUs});
}
TopTestRegistrar rate_lowest_test("tb_police_rate_lowest", false, 10800, rate_lowest);

// Minimum frames at line rate bring 58 bytes every 84 cycles, 724,016.8 units of R, so R = 724,016
// (690.5 Mb/s) is the highest rate that binds. There the bucket loses 64 units a frame and first polices
// after about 950,000 frames (0.64 s), too long to simulate, so the run shows that every frame passes up
// to then. Half that rate polices every other frame, which measures a binding rate at the top of the range.
void rate_highest(Env& env) {
  if (!policing_ready(env)) return;
  pass_rate(env, RatePlan{"highest binding rate", 724016, 116, 1 << 30, 1000 * kUs});
  pass_rate(env, RatePlan{"half the minimum-frame rate", 362008, 116, 400, 2000 * kUs});
}
TopTestRegistrar rate_highest_test("tb_police_rate_highest", false, 7200, rate_highest);

// A bucket idle past the wrap of its time count. Flow 0 enters Ethernet 2 on a bucket with R = 0, so
// only a full bucket passes its 600-byte packets after the first, and flow 1 enters Ethernet 3 on a bucket
// at the lowest rate. Each port has its own time count, which is moved so that the next frame's refill
// instant lands just before or just after 2^32 cycles from its bucket's last update. For 2^33 the counts
// are first moved past 2^32, left running 2^20 cycles for the scan, and moved again past 2^33, because the
// scan is what sees a distance of 2^33 or more.
struct Wrap {
  Env& env;
  Traffic traffic;
  Flow* flows[2];
  int port[2] = {2, 3};
  int bucket[2] = {5, 6};
  uint64_t lead[2] = {0, 0};  // cycles from a send on an idle wire to the refill instant

  explicit Wrap(Env& e) : env(e), traffic(e) {
    flows[0] = &traffic.add(2, port_bit(kLink0 + 3));
    flows[1] = &traffic.add(3, port_bit(kLink0 + 4));
    traffic.program();
    set_bucket(env, 2, 5, {true, 0, 1000});
    set_bucket(env, 3, 6, {true, kLowestRate, 1000});
    police(env, *flows[0], 5);
    police(env, *flows[1], 6);
    env.flush_writes();
  }

  const PolicerDecision* send(int f) {
    const size_t before = env.decisions.size();
    const uint64_t sent_at = env.cycles_since_reset(port[f]);
    traffic.send(*flows[f], 606);
    env.run_until([&] { return env.decisions.size() > before || env.failures() > 0; }, 40 * kUs);
    if (env.decisions.size() == before) {
      env.fail("no decision for a frame of flow " + std::to_string(f));
      return nullptr;
    }
    const PolicerDecision* decision = &env.decisions.back();
    lead[f] = decision->refill_cycle - sent_at;
    env.run_until([&] { return env.phy[port[f]]->idle(); }, 10 * kUs);
    env.run(2 * kUs);
    return &env.decisions[before];
  }

  uint64_t last_update(int f) const {
    for (size_t i = env.decisions.size(); i-- > 0;)
      if (env.decisions[i].eth == port[f] && env.decisions[i].bucket == bucket[f]) return env.decisions[i].refill_cycle;
    return 0;
  }

  // moves the port's time so that it reaches the bucket's last update plus the distance after the given lead
  bool aim(int f, uint64_t distance, uint64_t ahead) {
    const uint64_t target = last_update(f) + distance - ahead;
    const uint64_t now = env.cycles_since_reset(port[f]);
    if (target <= now) {
      env.fail("the aim lies in the past");
      return false;
    }
    return env.jump_time_count(port[f], target - now);
  }

  // a frame aimed at a distance from its bucket's last update; the verdict follows the distance reached
  const PolicerDecision* probe(int f, uint64_t distance, const char* what) {
    if (!aim(f, distance, lead[f])) return nullptr;
    const uint64_t update = last_update(f);
    const PolicerDecision* decision = send(f);
    if (!decision) return nullptr;
    const int64_t actual = int64_t(decision->refill_cycle - update);
    char line[200];
    std::snprintf(line, sizeof line, "%s: flow %d refilled %lld cycles after its last update (2^32 %+lld), %s", what, f,
                  static_cast<long long>(actual), static_cast<long long>(actual - int64_t(kWrap32)),
                  decision->pass ? "passed" : "policed");
    env.note(line);
    return decision;
  }
};

void wrap_32(Env& env) {
  if (!policing_ready(env)) return;
  Wrap wrap(env);
  for (int f = 0; f < 2; ++f)
    if (const PolicerDecision* decision = wrap.send(f))
      if (!decision->pass) env.fail("a full bucket policed its first frame");
  // R = 0 leaves 400 bytes, so only a full bucket passes 600; the aim is off by a cycle at most
  const struct {
    int64_t offset;
    const char* what;
  } aims[] = {{-40, "2^32 - 40"}, {40, "2^32 + 40"}, {-3, "2^32 - 3"}, {-2, "2^32 - 2"}, {-1, "2^32 - 1"},
              {0, "2^32"},      {1, "2^32 + 1"},   {-1, "2^32 - 1"}, {0, "2^32"}};
  bool below = false, above = false;
  for (const auto& aim : aims) {
    const uint64_t update = wrap.last_update(0);
    const PolicerDecision* decision = wrap.probe(0, kWrap32 + aim.offset, aim.what);
    if (!decision) return;
    const bool reached = decision->refill_cycle - update >= kWrap32;
    (reached ? above : below) = true;
    if (decision->pass != reached) env.fail(std::string(aim.what) + ": the verdict is not the specified one");
  }
  if (!below || !above) env.fail("the refill instants did not fall on both sides of 2^32");
  // the lowest rate gains 274,432 bytes in 2^32 cycles, which fills any depth up to 256 KB either way
  if (const PolicerDecision* decision = wrap.probe(1, kWrap32 + 100, "lowest rate past 2^32"))
    if (!decision->pass) env.fail("a bucket at the lowest rate idle for 2^32 cycles did not read full");
  finish(env, 1000 * kUs);
  summarize(env, 0, "wrap of 2^32");
}
TopTestRegistrar wrap_32_test("tb_police_wrap_32", true, 1800, wrap_32);

void wrap_33(Env& env) {
  if (!policing_ready(env)) return;
  Wrap wrap(env);
  for (int f = 0; f < 2; ++f) wrap.send(f);
  for (int f = 0; f < 2; ++f) wrap.send(f);
  // both buckets hold 400 bytes now, and neither refills to 600 in less than 2^32 cycles
  for (int f = 0; f < 2; ++f)
    if (!wrap.aim(f, kWrap32 + 1000, 0)) return;
  const uint64_t scan = (uint64_t(1) << 20) + 2000;
  env.note("time counts moved 2^32 + 1000 cycles past the last updates; running 2^20 cycles for the scan");
  const uint64_t wait_from = env.cycles_since_reset(2);
  env.run_until([&] { return env.cycles_since_reset(2) - wait_from >= scan; }, 9000 * kUs, 50 * kUs);
  // past 2^33 each count has wrapped to 5,000 cycles after its bucket's last update
  for (int f = 0; f < 2; ++f)
    if (!wrap.aim(f, 2 * kWrap32 + 5000, wrap.lead[f])) return;
  for (int f = 0; f < 2; ++f) {
    const uint64_t last = wrap.last_update(f);
    const PolicerDecision* decision = wrap.send(f);
    if (!decision) return;
    char line[160];
    std::snprintf(line, sizeof line, "flow %d refilled 2^33 %+lld cycles after its last update, %s", f,
                  static_cast<long long>(decision->refill_cycle - last - 2 * kWrap32), decision->pass ? "passed" : "policed");
    env.note(line);
    if (!decision->pass) env.fail("a bucket idle past 2^33 cycles did not read full");
  }
  finish(env, 1000 * kUs);
  summarize(env, 0, "wrap of 2^33");
}
TopTestRegistrar wrap_33_test("tb_police_wrap_33", false, 3600, wrap_33);

// Policer and CAM writes while Ethernet 1 runs at line rate. Flow A sends jumbo frames, so nearly every
// write to its bucket arrives while one of its frames is between its refill instant and its write-back, and
// flow B sends minimum frames between them. Flow C is moved between CAM entries while it is quiet.
void writes(Env& env, bool landing_times) {
  if (!policing_ready(env)) return;
  Traffic traffic(env);
  Flow& jumbo = traffic.add(1, port_bit(kLink0 + 1));
  Flow& small = traffic.add(1, port_bit(kLink0 + 2));
  Flow& moved = traffic.add(1, port_bit(kLink0 + 3));
  traffic.program();
  set_bucket(env, 1, 5, {true, rate_units(300e6), kMaxPacketDepth});
  set_bucket(env, 1, 6, {true, rate_units(20e6), 2000});
  set_bucket(env, 1, 7, {true, rate_units(5e6), 500});
  set_bucket(env, 1, 8, {true, rate_units(1e6), 1000});
  set_bucket(env, 1, 9, {true, rate_units(100e6), 3000});
  police(env, jumbo, 5);
  police(env, small, 6);
  police(env, moved, 8);
  set_entry_bucket(env, 1, 3, 9);
  env.flush_writes();

  int turn = 0;
  auto feed = [&] {
    while (env.phy[1]->queued_bytes() < 2 * 9236) {
      if (turn++ % 11 == 0) traffic.send(jumbo, 9216);
      else traffic.send(small, 64);
    }
  };
  auto run = [&](Time duration) {
    const Time end = env.now() + duration;
    while (env.now() < end) {
      feed();
      env.run(2 * kUs);
    }
  };
  // A control or depth write to bucket 5 may wait for the jumbo being decided, at most 73.5 us. Every other
  // access lands within a few cycles of reaching the port, which the telecommand from Ethernet 0 does within
  // a few microseconds of being sent.
  auto write = [&](const char* what, uint16_t address, uint32_t data) {
    const size_t before = env.landings.size();
    const Time start = env.now();
    env.reg_write(address, {data});
    // the reply comes only once the write has landed
    env.flush_writes(1000 * kUs);
    feed();
    if (env.landings.size() != before + 1) {
      env.fail(std::string(what) + ": " + std::to_string(env.landings.size() - before) + " landings for one write");
      return;
    }
    const PolicerLanding& landing = env.landings.back();
    if (landing.offset != uint32_t(address - policer_address(1, 0)) || (!landing.clear && landing.data != data))
      env.fail(std::string(what) + ": the landing shows another offset or value");
    // how close the landing came to the last write-back of that port
    uint64_t since = ~uint64_t(0);
    for (size_t i = env.decisions.size(); i-- > 0;)
      if (env.decisions[i].eth == 1 && env.decisions[i].decided_cycle <= landing.cycle) {
        since = landing.cycle - env.decisions[i].decided_cycle;
        break;
      }
    char line[200];
    std::snprintf(line, sizeof line, "%s landed %.1f us after the write was sent, %llu cycles after the port's last write-back",
                  what, (landing.when - start) / 1e6, static_cast<unsigned long long>(since));
    env.note(line);
    const uint32_t offset = landing.offset;
    const bool may_wait = offset == 0x40 + 10 || offset == 0x41 + 10;
    const double limit_us = may_wait ? 73.5 + 10 : 10;
    if (landing_times && (landing.when - start) / 1e6 > limit_us) {
      std::snprintf(line, sizeof line, "%s landed %.1f us after the write was sent, beyond %.1f us", what,
                    (landing.when - start) / 1e6, limit_us);
      env.fail(line);
    }
  };

  run(100 * kUs);
  // the depth raised while a jumbo of the bucket is decided, then the rate lowered and raised
  write("depth of bucket 5 raised", policer_address(1, 0x41 + 10), 40000);
  run(150 * kUs);
  write("rate of bucket 5 lowered", policer_address(1, 0x40 + 10), (1u << 31) | rate_units(50e6));
  run(300 * kUs);
  write("rate of bucket 5 raised", policer_address(1, 0x40 + 10), (1u << 31) | rate_units(400e6));
  run(100 * kUs);
  write("bucket 6 disabled", policer_address(1, 0x40 + 12), rate_units(20e6));
  run(50 * kUs);
  write("bucket 6 enabled", policer_address(1, 0x40 + 12), (1u << 31) | rate_units(20e6));
  run(50 * kUs);
  write("entry 1 to bucket 7", policer_address(1, 1), 7);
  run(80 * kUs);
  write("drop counter of bucket 7 cleared", policer_address(1, 0x80 + 7), 0);
  run(50 * kUs);
  write("entry 1 back to bucket 6", policer_address(1, 1), 6);
  run(50 * kUs);
  write("depth of bucket 6 written again", policer_address(1, 0x41 + 12), 2000);
  run(50 * kUs);
  write("drop counter of bucket 5 cleared", policer_address(1, 0x80 + 5), 0);

  // CAM writes with traffic on the port: C moves from entry 2 (bucket 8) to entry 3 (bucket 9) and back.
  // Each write goes in while B's minimum frames run, and C sends only once the write has completed and
  // its own frames have been decided, so no frame of C meets a CAM write.
  auto drain = [&] { env.run_until([&] { return env.phy[1]->idle(); }, 400 * kUs); };
  auto send_moved = [&](int count) {
    drain();
    for (int i = 0; i < count; ++i) {
      for (int k = 0; k < 4; ++k) traffic.send(small, 64);
      traffic.send(moved, 300);
    }
    drain();
    env.run(2 * kUs);
  };
  auto during_small = [&](const std::function<void()>& action) {
    drain();
    for (int k = 0; k < 60; ++k) traffic.send(small, 64);
    action();
    env.flush_writes();
    drain();
  };
  const rimini::Mac mac = host_mac(1, moved.flow);
  const uint16_t cam = static_cast<uint16_t>(reg::kSourceCam + 1 * reg::kCamStride);
  const uint32_t high = static_cast<uint32_t>(mac >> 16);
  const uint32_t low = (1u << 31) | (uint32_t(moved.rid) << 16) | static_cast<uint32_t>(mac & 0xFFFF);
  send_moved(4);
  during_small([&] {
    env.reg_write(cam + 2 * 3, {high, low});
    env.reg_write(cam + 2 * 2, {0, 0});
  });
  send_moved(6);
  during_small([&] { env.reg_write(cam + 2 * 2, {high, low}); });
  send_moved(6);
  int on_entry[32] = {};
  for (const PolicerDecision& decision : env.decisions)
    if (decision.eth == 1) ++on_entry[decision.entry];
  char line[160];
  std::snprintf(line, sizeof line, "decisions of Ethernet 1 by entry: 0: %d, 1: %d, 2: %d, 3: %d", on_entry[0], on_entry[1],
                on_entry[2], on_entry[3]);
  env.note(line);
  if (on_entry[2] != 10 || on_entry[3] != 6) env.fail("C's frames were not decided on the entries it was moved to");

  env.run_until([&] { return env.phy[1]->idle(); }, 300 * kUs);
  finish(env, 2000 * kUs);
  const DecisionSummary summary = summarize(env, 0, "writes in mid-traffic");
  if (!summary.policed) env.fail("no frame was policed");
  check_policer_registers(env, "after the writes");
}
void writes_exact(Env& env) { writes(env, false); }
void writes_landing(Env& env) { writes(env, true); }
TopTestRegistrar writes_test("tb_police_writes", true, 2400, writes_exact);
TopTestRegistrar write_landing_test("tb_police_write_landing", false, 2400, writes_landing);

// An Ethernet reset in mid-traffic, then a lost receive clock on Ethernet 3 inside a jumbo frame.
// Frames cut by either are not decided. After the reset every bucket is full and the time count starts
// again from 0, while settings, entry buckets and drop counters are kept; the lost clock leaves every
// bucket as it was.
void resets(Env& env) {
  if (!policing_ready(env)) return;
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int e = 1; e < 4; ++e)
    for (int f = 0; f < 2; ++f) flows.push_back(&traffic.add(e, port_bit(kLink0 + (e + 3 * f) % 6)));
  traffic.program();
  for (int e = 1; e < 4; ++e) {
    set_bucket(env, e, 10, {true, rate_units(80e6), 3000});
    set_bucket(env, e, 11, {true, rate_units(5e6), 1600});
    police(env, *flows[2 * (e - 1)], 10);
    police(env, *flows[2 * (e - 1) + 1], 11);
  }
  env.flush_writes();

  bool optional = false;
  int turn = 0;
  auto feed = [&] {
    for (int e = 1; e < 4; ++e)
      while (env.phy[e]->queued_bytes() < 4000) {
        const int k = turn++;
        traffic.send(*flows[2 * (e - 1) + k % 2], k % 5 == 0 ? 1518 : 64 + 17 * (k % 9), RgmiiSend(), LinkSendOptions(),
                     optional);
      }
  };
  auto run = [&](Time duration) {
    const Time end = env.now() + duration;
    while (env.now() < end) {
      feed();
      env.run(1 * kUs);
    }
  };
  run(150 * kUs);
  const size_t before_reset = env.decisions.size();

  // the reset telecommand comes from spacecraft computer 0, and the traffic goes on through it
  optional = true;
  env.tx_error_allowed = true;
  mark_optional(env, 0x000F);
  const size_t replies = env.replies_seen();
  const int saved = env.config_port;
  env.config_port = rimini::kPortSc0;
  env.send_telecommand({rimini::telecommand_word(rimini::tc::kOpWrite, 1, reg::kDomainReset), 1u << reg::kResetEth});
  uint64_t level = 0;
  bool asserted = false, released = false;
  Time release = 0;
  const Time deadline = env.now() + 3000 * kUs;
  while (!released && env.now() < deadline) {
    feed();
    mark_optional(env, 0x000F);
    env.run(200 * kNs);
    if (!env.signal("rst_eth", level)) return;
    if (level) asserted = true;
    if (asserted && !level) {
      released = true;
      release = env.now();
    }
  }
  if (!released) {
    env.fail("the Ethernet reset never ended");
    return;
  }
  run(20 * kUs);
  mark_optional(env, 0x000F);
  optional = false;
  env.run_until([&] { return env.replies_seen() > replies; }, 2000 * kUs);
  env.config_port = saved;
  env.tx_error_allowed = false;
  const size_t after_reset = env.decisions.size();
  char line[200];
  std::snprintf(line, sizeof line, "rst_eth released at %.3f us; %zu decisions before the reset, %llu frames cut",
                release / 1e6, before_reset, static_cast<unsigned long long>(env.undecided_frames));
  env.note(line);
  // the first decision after the reset: N counts from 0 again
  for (size_t i = before_reset; i < env.decisions.size(); ++i)
    if (env.decisions[i].when > release) {
      std::snprintf(line, sizeof line, "first decision after the reset at t = %llu, %.3f us after the release",
                    static_cast<unsigned long long>(env.decisions[i].refill_cycle), (env.decisions[i].when - release) / 1e6);
      env.note(line);
      break;
    }
  run(100 * kUs);
  check_policer_registers(env, "after the Ethernet reset");

  // receive clock of Ethernet 3 lost for 3 us inside a jumbo frame
  env.run_until([&] { return env.phy[3]->idle(); }, 200 * kUs);
  const size_t undecided = env.undecided_frames;
  traffic.send(*flows[4], 9216);
  env.run(20 * kUs);
  env.undecided_from[3] = env.now();
  env.phy[3]->stop_clock(true);
  env.run(3 * kUs);
  env.phy[3]->stop_clock(false);
  env.undecided_until[3] = env.now() + 1 * kUs;
  mark_optional(env, port_bit(3));
  run(150 * kUs);
  if (env.undecided_frames == undecided) env.fail("the frame under the lost receive clock was decided");
  env.run_until([&] { return env.phy[1]->idle() && env.phy[2]->idle() && env.phy[3]->idle(); }, 300 * kUs);
  finish(env, 2000 * kUs, false);
  std::snprintf(line, sizeof line, "%zu decisions after the reset", env.decisions.size() - after_reset);
  env.note(line);
  summarize(env, 0, "resets");
  // cut frames are counted or not according to where the reset found them, so only the policing counters
  // are compared
  std::vector<uint32_t> values;
  if (read_counters(env, values))
    for (int e = 0; e < 4; ++e) {
      const int index = rimini::counter_index(e, cause::kPoliced);
      if (values[index] != env.model.counters.at(index))
        env.fail("policed counter of Ethernet " + std::to_string(e) + " reads " + std::to_string(values[index]) + ", model " +
                 std::to_string(env.model.counters.at(index)));
    }
  check_policer_registers(env, "at the end");
}
TopTestRegistrar resets_test("tb_police_resets", false, 3600, resets);

// Every counter against the model, with several buckets dropping on every port, two drop counters
// cleared in mid-traffic and the drop counters read while their buckets drop.
void counters(Env& env) {
  if (!policing_ready(env)) return;
  env.use_waivers = false;
  Traffic traffic(env);
  std::vector<std::vector<Flow*>> flows(4);
  for (int e = 0; e < 4; ++e)
    for (int f = 0; f < 4; ++f) flows[e].push_back(&traffic.add(e, port_bit(kLink0 + (2 * e + f) % 6)));
  traffic.program();
  for (int e = 0; e < 4; ++e)
    for (int f = 0; f < 4; ++f) {
      const int bucket = 20 + f + e;
      set_bucket(env, e, bucket, {f != 3, rate_units(2e6 * (f + 1)), 400 + 300 * uint32_t(f)});
      police(env, *flows[e][f], bucket);
    }
  env.flush_writes();
  auto burst = [&](int rounds) {
    for (int round = 0; round < rounds; ++round)
      for (int e = 0; e < 4; ++e) traffic.send(*flows[e][round % 4], 64 + 97 * (round % 7));
  };
  burst(40);
  env.run(20 * kUs);
  env.reg_write(policer_address(1, 0x80 + 21), {0});
  env.reg_write(policer_address(3, 0x80 + 24), {0});
  burst(40);
  std::vector<uint32_t> mid;
  env.reg_read(policer_address(2, 0x80 + 22), 4, mid);
  burst(40);
  finish(env, 2000 * kUs);
  summarize(env, 0, "counters");
  check_policer_registers(env, "after the traffic", true);
  for (int e = 0; e < 4; ++e) {
    const uint32_t policed = env.model.counters.get(e, cause::kPoliced);
    char line[120];
    std::snprintf(line, sizeof line, "Ethernet %d: %u frames policed (counter %d)", e, policed, rimini::counter_index(e, cause::kPoliced));
    env.note(line);
    if (!policed) env.fail("no frame was policed on Ethernet " + std::to_string(e));
  }
}
TopTestRegistrar counters_test("tb_police_counters", true, 1800, counters);


// Policing with no probe, as on the netlist. Every enabled bucket runs at R = 0, so it holds what its last
// fill left less the packets it passed, and each verdict follows from the depths and the order of the frames
// alone. Frames of 106 bytes are packets of 100. Each step's frames are sent once its writes have been
// answered, and every verdict is checked in the model and at the pins before the next step.
void rate_zero(Env& env) {
  if (!env.use_rate_zero_policing()) return;
  Traffic traffic(env);
  Flow& a = traffic.add(2, port_bit(kLink0 + 1));
  Flow& b = traffic.add(2, port_bit(kLink0 + 2));
  Flow& c = traffic.add(3, port_bit(kLink0 + 3));
  traffic.program();
  set_bucket(env, 2, 3, {true, 0, 350});
  set_bucket(env, 2, 7, {true, 0, 150});
  set_bucket(env, 2, 9, {true, 0, 250});
  set_bucket(env, 3, 3, {true, 0, 120});
  police(env, a, 3);
  police(env, b, 7);
  police(env, c, 3);
  env.flush_writes();

  const char* names[] = {"A", "B", "C"};
  Flow* flows[] = {&a, &b, &c};
  // frames in order of sending, each with its flow and whether it must pass
  auto step = [&](const char* what, const std::vector<std::pair<int, bool>>& frames) {
    env.flush_writes();
    std::vector<int> tags;
    for (const auto& [f, pass] : frames) tags.push_back(traffic.send(*flows[f], 106));
    if (!env.drain(400 * kUs)) env.check_scoreboard_empty(what);
    int passed = 0;
    for (size_t i = 0; i < frames.size(); ++i) {
      const auto& [f, pass] = frames[i];
      const int destination = __builtin_ctz(flows[f]->mask);
      const bool model_pass = !env.deliveries_of[tags[i]].empty();
      const bool delivered = env.delivery(tags[i], destination) != nullptr;
      passed += delivered;
      if (model_pass != pass || delivered != pass) {
        char line[200];
        std::snprintf(line, sizeof line, "%s: frame %zu of flow %s %s in the model and %s at link %d, expected %s",
                      what, i, names[f], model_pass ? "passed" : "policed", delivered ? "delivered" : "not delivered",
                      destination - kLink0, pass ? "to pass" : "to be policed");
        env.fail(line);
      }
    }
    char line[160];
    std::snprintf(line, sizeof line, "%s: %d of %zu frames passed", what, passed, frames.size());
    env.note(line);
  };

  // A drains 350 to 50, B 150 to 50 and C 120 to 20
  step("full buckets", {{0, true}, {0, true}, {2, true}, {0, true}, {1, true}, {2, false}, {0, false}, {1, false},
                        {2, false}, {0, false}});
  // A's entry moves to bucket 9, which is still full, and B finds bucket 7 as it was left
  set_entry_bucket(env, 2, a.flow, 9);
  step("entry bucket write", {{0, true}, {0, true}, {1, false}, {0, false}});
  // back on bucket 3, A finds the 50 bytes it left there
  set_entry_bucket(env, 2, a.flow, 3);
  step("entry bucket written back", {{0, false}});
  // a depth write fills bucket 3 of Ethernet 2, and a disabled bucket 3 of Ethernet 3 passes everything
  env.reg_write(policer_address(2, 0x41 + 2 * 3), {350});
  env.reg_write(policer_address(3, 0x40 + 2 * 3), {0});
  step("depth write and a disabled bucket",
       {{0, true}, {2, true}, {0, true}, {2, true}, {0, true}, {2, true}, {0, false}});
  // enabling bucket 3 of Ethernet 3 again fills it to its 120 bytes
  env.reg_write(policer_address(3, 0x40 + 2 * 3), {1u << 31});
  step("control write", {{2, true}, {2, false}});

  finish(env, 1000 * kUs);
  struct Expected {
    int eth;
    uint32_t policed;
    std::vector<std::pair<int, uint32_t>> drops;
  };
  const Expected expected[] = {{2, 7, {{3, 4}, {7, 2}, {9, 1}}}, {3, 3, {{3, 3}}}};
  for (const Expected& port : expected) {
    std::vector<uint32_t> value;
    const int index = rimini::counter_index(port.eth, cause::kPoliced);
    if (!env.reg_read(static_cast<uint16_t>(reg::kCounters + index), 1, value)) {
      env.fail("policed counter " + std::to_string(index) + " could not be read");
    } else if (value[0] != port.policed) {
      env.fail("policed counter " + std::to_string(index) + " reads " + std::to_string(value[0]) + ", expected " +
               std::to_string(port.policed));
    }
    if (!env.reg_read(policer_address(port.eth, 0x80), 32, value)) {
      env.fail("drop counters of Ethernet " + std::to_string(port.eth) + " could not be read");
      continue;
    }
    for (int bucket = 0; bucket < 32; ++bucket) {
      uint32_t drops = 0;
      for (const auto& [b, count] : port.drops)
        if (b == bucket) drops = count;
      if (value[bucket] != drops) {
        char line[160];
        std::snprintf(line, sizeof line, "drop counter of Ethernet %d bucket %d (0x%04X) reads %u, expected %u",
                      port.eth, bucket, policer_address(port.eth, 0x80 + bucket), value[bucket], drops);
        env.fail(line);
      }
    }
  }
  check_policer_registers(env, "at the end");
  check_policed_sum(env);
}
TopTestRegistrar rate_zero_test("tb_police_rate_zero", true, 1800, rate_zero);

}  // namespace
}  // namespace tb

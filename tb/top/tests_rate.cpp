// R1 and R3: four Ethernet ports at line rate over the six links while every board returns 480 Mb/s
#include <algorithm>
#include <cstdio>
#include <cstdlib>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

// The PHYs sit at the Ethernet limit of 100 ppm either way, so over a jumbo phase port 0 slips 1.5 us
// against port 1, which walks every byte and word phase of the four streams against each other and the core.
// TB_RATE_ALIGNMENT picks one of four alignments of the Ethernet streams, each with its own PHY clock offsets,
// clock phases and start times of the ports in every phase. Alignment 0 is the committed one, all four ports
// starting together.
struct Alignment {
  double eth_ppm[4];
  double eth_phase_ps[4];
  double start_us[4];
};

const Alignment& alignment() {
  static const Alignment table[4] = {
      {{100, -100, 40, -40}, {1000, 2777, 4554, 6331}, {0, 0, 0, 0}},
      {{-100, 100, -40, 40}, {6331, 1000, 4554, 2777}, {0, 0.37, 0.74, 1.11}},
      {{40, -40, 100, -100}, {2500, 7000, 500, 3900}, {2.9, 0, 5.3, 1.7}},
      {{0, 60, -60, 20}, {3000, 3300, 3600, 3900}, {0, 11.3, 23.9, 37.1}},
  };
  const char* text = std::getenv("TB_RATE_ALIGNMENT");
  const int index = text ? std::atoi(text) : 0;
  return table[index >= 0 && index < 4 ? index : 0];
}

EnvOptions rate_options() {
  EnvOptions options;
  const double link[6] = {300, -300, 120, -120, 0, 200};
  for (int e = 0; e < 4; ++e) {
    options.eth_ppm[e] = alignment().eth_ppm[e];
    options.eth_phase_ps[e] = alignment().eth_phase_ps[e];
  }
  for (int l = 0; l < 6; ++l) options.link_ppm[l] = link[l];
  return options;
}

// Frame k of port e goes to link (k + shift) mod 6. The shift steps once per rotation of six frames, by
// 0, 1, 2 or 3 and once more every six rotations for ports 2 and 3, so within 17 rotations every pair of
// ports meets at every offset. Rotation 0 is the worst alignment, all four on one link.
int rotation_link(int eth, int k) {
  static const int step[4] = {0, 1, 2, 3};
  static const int slow[4] = {0, 0, 1, 1};
  const int block = k / 6;
  return (k + step[eth] * block + slow[eth] * (block / 6)) % 6;
}

struct ReturnPlan {
  double bits_per_second;  // packet bytes, header included, per link
  size_t smallest;
  size_t spread;           // sizes run from smallest to smallest + spread - 1
};

struct RatePhase {
  const char* name;
  std::vector<size_t> sizes;  // frame sizes in turn, one per rotation, each port starting at its own place
  int frames_per_port;
  ReturnPlan returns;
};

struct Flows {
  std::vector<std::vector<Flow*>> outbound;  // [Ethernet][link]
  std::vector<std::vector<Flow*>> inbound;   // [link][Ethernet]
};

Flows program_flows(Env& env, Traffic& traffic) {
  Flows flows;
  flows.outbound.resize(4);
  flows.inbound.resize(6);
  for (int e = 0; e < 4; ++e)
    for (int l = 0; l < 6; ++l) flows.outbound[e].push_back(&traffic.add(e, port_bit(kLink0 + l)));
  for (int l = 0; l < 6; ++l)
    for (int e = 0; e < 4; ++e) flows.inbound[l].push_back(&traffic.add(kLink0 + l, port_bit(e), l));
  traffic.program();
  env.start_level_sampling();
  return flows;
}

// The buffer's size less the lowest free count seen is its peak occupancy. Sizes are the specification's.
size_t buffer_words(const std::string& scope) {
  const bool ingress = scope.find(".ingress.") != std::string::npos;
  if (scope.find("g_eth") != std::string::npos) return ingress ? 11776 : 2560;
  if (scope.find("g_link") != std::string::npos) return ingress ? 4608 : 1024;
  return 512;
}

void report_occupancy(Env& env) {
  for (const auto& [name, lowest] : env.lowest_free()) {
    const size_t size = buffer_words(name);
    char line[200];
    std::snprintf(line, sizeof line, "  peak %6llu of %5zu words  %s",
                  static_cast<unsigned long long>(size - std::min<uint64_t>(lowest, size)), size, name.c_str());
    env.note(line);
  }
  if (env.lowest_free().empty()) env.fail("no buffer level could be read, so the peak occupancy is not reported");
}

// Packet bytes delivered from each source port to any destination, from deliveries that ended in the window,
// and the end of each source's last delivery. An Ethernet frame is its packet plus 6 bytes (MAC header and
// FCS less the router header), or 64 bytes for a padded one, so returns of one size are counted at that size.
void delivered_bytes(Env& env, Time from, Time to, size_t return_size, double bytes[rimini::kNumPorts],
                     Time last[rimini::kNumPorts]) {
  for (int p = 0; p < rimini::kNumPorts; ++p) {
    bytes[p] = 0;
    last[p] = from;
  }
  for (const auto& [id, timing] : env.timings) {
    if (timing.egress_end < from || timing.egress_end > to || timing.ingress_end < from) continue;
    double packet = rimini::is_eth(timing.destination) ? double(timing.bytes) - 6 : double(timing.bytes);
    if (return_size && rimini::is_link(timing.source)) packet = double(return_size);
    bytes[timing.source] += packet;
    last[timing.source] = std::max(last[timing.source], timing.egress_end);
  }
}

// How evenly the links served the Ethernet ports that waited for them. A packet's wait runs from the end of
// its frame at the PHY to its first symbol on the link. It is passed over by every packet of another Ethernet
// port that starts on its link in that time, and overtaken by those of them whose frames ended after its own.
// Packets that the scoreboard did not match in order have no start time and are left out.
void report_link_service(Env& env, Time from, Time offered_end) {
  struct Start {
    Time start;
    Time ingress_end;
    int source;
  };
  std::vector<std::vector<Start>> starts(6);
  for (const auto& [id, timing] : env.timings)
    if (rimini::is_eth(timing.source) && rimini::is_link(timing.destination) && timing.egress_start >= from)
      starts[timing.destination - kLink0].push_back(Start{timing.egress_start, timing.ingress_end, timing.source});
  for (auto& list : starts)
    std::sort(list.begin(), list.end(), [](const Start& a, const Start& b) { return a.start < b.start; });

  double share[4][6] = {};
  double total[6] = {};
  double wait_sum[4] = {};
  double wait_max[4] = {};
  int passed_max[4] = {};
  int overtaken_max[4] = {};
  int overtaken[4] = {};
  int packets[4] = {};
  for (const auto& [id, timing] : env.timings) {
    if (!rimini::is_eth(timing.source) || !rimini::is_link(timing.destination) || timing.ingress_end < from) continue;
    if (!timing.egress_start) continue;
    const int e = timing.source;
    const int l = timing.destination - kLink0;
    if (timing.egress_end <= offered_end) {
      share[e][l] += double(timing.bytes);
      total[l] += double(timing.bytes);
    }
    const double wait = (double(timing.egress_start) - double(timing.ingress_end)) / 1e6;
    wait_sum[e] += wait;
    wait_max[e] = std::max(wait_max[e], wait);
    ++packets[e];
    int passed = 0;
    int later = 0;
    for (const Start& other : starts[l])
      if (other.start > timing.ingress_end && other.start < timing.egress_start && other.source != e) {
        ++passed;
        if (other.ingress_end > timing.ingress_end) ++later;
      }
    passed_max[e] = std::max(passed_max[e], passed);
    overtaken_max[e] = std::max(overtaken_max[e], later);
    if (later) ++overtaken[e];
  }
  char line[320];
  for (int e = 0; e < 4; ++e) {
    std::snprintf(line, sizeof line,
                  "  Ethernet %d share of links 0 to 5 up to the last offer %.1f %.1f %.1f %.1f %.1f %.1f%%, wait for a link mean %.1f us, "
                  "longest %.1f us, passed over at most %d times, overtaken in %d of %d packets (at most %d times)",
                  e, 100 * share[e][0] / std::max(total[0], 1.0), 100 * share[e][1] / std::max(total[1], 1.0),
                  100 * share[e][2] / std::max(total[2], 1.0), 100 * share[e][3] / std::max(total[3], 1.0),
                  100 * share[e][4] / std::max(total[4], 1.0), 100 * share[e][5] / std::max(total[5], 1.0),
                  packets[e] ? wait_sum[e] / packets[e] : 0.0, wait_max[e], passed_max[e], overtaken[e], packets[e],
                  overtaken_max[e]);
    env.note(line);
  }
}

// megabits per second from a source's first offer to its last delivery
double rate_mbps(double bytes, Time from, Time last) { return last > from ? bytes * 8 / ((last - from) / 1e12) / 1e6 : 0; }

// Ports are fed so that their PHY queues never run dry from their start times on. Boards pace their
// return packets to the plan's rate, each taking the four Ethernet ports in turn.
void run_phase(Env& env, Traffic& traffic, Flows& flows, const RatePhase& phase) {
  env.reset_level_peaks();
  int sent[4] = {0, 0, 0, 0};
  double returned[6] = {0, 0, 0, 0, 0, 0};
  double outbound[6] = {0, 0, 0, 0, 0, 0};
  int next_return[6] = {0, 0, 0, 0, 0, 0};
  const Time start = env.now();
  const size_t kinds = phase.sizes.size();
  size_t largest = 0;
  for (size_t size : phase.sizes) largest = std::max(largest, size);
  bool outbound_done = false;
  while (!outbound_done) {
    outbound_done = true;
    for (int e = 0; e < 4; ++e) {
      if (sent[e] >= phase.frames_per_port) continue;
      outbound_done = false;
      if (env.now() - start < Time(alignment().start_us[e] * kUs)) continue;
      while (sent[e] < phase.frames_per_port && env.phy[e]->queued_bytes() < 2 * (largest + 20)) {
        // A port keeps one size for a whole rotation, so every link gets the same bytes from it. Stepping the
        // size with every frame instead pins each pair of sizes to one link for a rotation, and with twelve
        // sizes over six links links 1 and 2 were offered 114 to 123% of their rate for a whole phase.
        const size_t size = phase.sizes[(sent[e] / 6 + 3 * e) % kinds];
        const int link = rotation_link(e, sent[e]);
        traffic.send(*flows.outbound[e][link], size);
        outbound[link] += double(size) - 6;
        ++sent[e];
      }
    }
    const double elapsed_s = (env.now() - start) / 1e12;
    for (int l = 0; l < 6; ++l) {
      while (returned[l] * 8 < phase.returns.bits_per_second * elapsed_s && env.board[l]->queued_frames() < 3) {
        const size_t size = phase.returns.smallest + (next_return[l] * 389) % phase.returns.spread;
        traffic.send(*flows.inbound[l][next_return[l] % 4], size);
        returned[l] += size;
        ++next_return[l];
      }
    }
    env.run(1 * kUs);
  }
  const Time offered_end = env.now();
  const double seconds = (offered_end - start) / 1e12;
  finish(env, 4000 * kUs, false);

  double bytes[rimini::kNumPorts];
  Time last[rimini::kNumPorts];
  delivered_bytes(env, start, env.now(), phase.returns.spread == 1 ? phase.returns.smallest : 0, bytes, last);
  const Time final_delivery = *std::max_element(last, last + rimini::kNumPorts);
  char line[220];
  std::snprintf(line, sizeof line, "%s: %d frames per port queued at the PHYs in %.1f us, last delivery %.1f us after the start",
                phase.name, phase.frames_per_port, seconds * 1e6, (final_delivery - start) / 1e6);
  env.note(line);
  for (int e = 0; e < 4; ++e) {
    std::snprintf(line, sizeof line, "  Ethernet %d delivered %.0f Mb/s of packets", e, rate_mbps(bytes[e], start, last[e]));
    env.note(line);
  }
  report_link_service(env, start, offered_end);
  const double outbound_total = outbound[0] + outbound[1] + outbound[2] + outbound[3] + outbound[4] + outbound[5];
  for (int l = 0; l < 6; ++l) {
    std::snprintf(line, sizeof line, "  link %d was sent %.1f%% of the packet bytes from the Ethernet ports", l,
                  100 * outbound[l] / std::max(outbound_total, 1.0));
    env.note(line);
  }
  for (int l = 0; l < 6; ++l) {
    std::snprintf(line, sizeof line,
                  "  link %d offered %.0f Mb/s in %d packets, delivered %.0f Mb/s, board waited for credit %llu symbol times", l,
                  returned[l] * 8 / seconds / 1e6, next_return[l], rate_mbps(bytes[kLink0 + l], start, last[kLink0 + l]),
                  static_cast<unsigned long long>(env.board[l]->stalled_symbols));
    env.note(line);
    if (returned[l] * 8 / seconds < 0.97 * phase.returns.bits_per_second)
      env.fail("board " + std::to_string(l) + " could not offer its return rate during the " + phase.name + " phase");
    env.board[l]->stalled_symbols = 0;
    if (!env.board[l]->state_log.empty()) {
      env.fail("link " + std::to_string(l) + " changed state during the " + phase.name + " phase");
      env.board[l]->state_log.clear();
    }
  }
  report_occupancy(env);
}

void check_end(Env& env) {
  finish(env, 3000 * kUs);
  char line[160];
  std::snprintf(line, sizeof line, "%zu packets delivered, %zu never came out", env.scoreboard.matched, env.scoreboard.outstanding());
  env.note(line);
  // The drain check stops before the counter comparison when packets are missing, so the counters that
  // differ from the model are listed here, with the link errors, to show where those packets went.
  if (env.scoreboard.outstanding() == 0) return;
  for (const std::string& missing : env.scoreboard.missing_report(20)) env.note(missing);
  for (int l = 0; l < 6; ++l) {
    std::snprintf(line, sizeof line, "link %d: %llu frames ended bad, %llu CRC errors, %llu protocol errors", l,
                  static_cast<unsigned long long>(env.link_aborts[l]),
                  static_cast<unsigned long long>(env.board[l]->crc_errors),
                  static_cast<unsigned long long>(env.board[l]->protocol_errors));
    env.note(line);
  }
  std::vector<uint32_t> values;
  if (!read_counters(env, values)) return;
  for (int index = 0; index < rimini::kNumCounters; ++index)
    if (values[index] != env.model.counters.at(index)) {
      std::snprintf(line, sizeof line, "counter %d (port %d, cause %d) reads %u, model %u", index, rimini::counter_port(index), rimini::counter_cause(index),
                    values[index], static_cast<unsigned>(env.model.counters.at(index)));
      env.note(line);
    }
}

// Returns of 256 bytes and more fit the Ethernet egress ports, 720 Mb/s each, with room to spare.
const ReturnPlan kReturns{480e6, 256, 1245};

void rate(Env& env) {
  if (!bring_up(env)) return;
  const char* chosen = std::getenv("TB_RATE_ALIGNMENT");
  env.note(std::string("alignment ") + (chosen ? chosen : "0") + " of the Ethernet streams");
  Traffic traffic(env);
  Flows flows = program_flows(env, traffic);
  for (auto& board : env.board) board->state_log.clear();
  run_phase(env, traffic, flows, RatePhase{"jumbo frames", {9216}, 102, kReturns});
  run_phase(env, traffic, flows, RatePhase{"minimum frames", {64}, 1500, kReturns});
  run_phase(env, traffic, flows,
            RatePhase{"mixed sizes", {64, 1518, 9216, 576, 128, 4000, 65, 9216, 300, 1518, 2000, 64}, 120, kReturns});
  check_end(env);
}
TopTestRegistrar rate_test("tb_r1_rate", false, 14400, rate, rate_options);

// R3 with the shortest returns. A return packet of L bytes leaves Ethernet as L + 26 byte times, so four
// ports carry 6 x 480 Mb/s only from L = 67 bytes. The 13-byte minimum link packet is padded to a 64-byte
// frame, and then the four ports take 4 x 1.488 M frames per second, 103 Mb/s per link, which the boards
// offer at 95%.
void small_returns(Env& env) {
  if (!bring_up(env)) return;
  Traffic traffic(env);
  Flows flows = program_flows(env, traffic);
  for (auto& board : env.board) board->state_log.clear();
  const std::vector<size_t> mixed{64, 1518, 9216, 576, 128, 4000, 65, 9216, 300, 1518, 2000, 64};
  run_phase(env, traffic, flows, RatePhase{"67-byte returns", mixed, 60, ReturnPlan{480e6, 67, 1}});
  run_phase(env, traffic, flows, RatePhase{"13-byte returns", mixed, 60, ReturnPlan{0.95 * 4 * 1.488e6 * 13 * 8 / 6, 13, 1}});
  check_end(env);
}
TopTestRegistrar small_returns_test("tb_r3_small_returns", false, 14400, small_returns, rate_options);

}  // namespace
}  // namespace tb

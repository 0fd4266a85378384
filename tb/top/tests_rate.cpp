// R1 and R3: four Ethernet ports at line rate over the six links while every board returns 480 Mb/s
#include <cstdio>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;

EnvOptions rate_options() {
  EnvOptions options;
  const double eth[4] = {60, -60, 25, -25};
  const double link[6] = {300, -300, 120, -120, 0, 200};
  for (int e = 0; e < 4; ++e) options.eth_ppm[e] = eth[e];
  for (int l = 0; l < 6; ++l) options.link_ppm[l] = link[l];
  return options;
}

struct RatePhase {
  const char* name;
  size_t frame;
  int frames_per_port;
};

// Every port sends its k-th frame to link k mod 6, all four starting together, which is the alignment
// where they meet on one link. Boards pace their return packets to 480 Mb/s from 256 bytes up.
void run_phase(Env& env, Traffic& traffic, std::vector<std::vector<Flow*>>& outbound,
               std::vector<std::vector<Flow*>>& inbound, const RatePhase& phase) {
  int sent[4] = {0, 0, 0, 0};
  double returned[6] = {0, 0, 0, 0, 0, 0};
  int next_return[6] = {0, 0, 0, 0, 0, 0};
  const Time start = env.now();
  bool outbound_done = false;
  while (!outbound_done) {
    outbound_done = true;
    for (int e = 0; e < 4; ++e) {
      if (sent[e] >= phase.frames_per_port) continue;
      outbound_done = false;
      while (sent[e] < phase.frames_per_port && env.phy[e]->queued_bytes() < 2 * (phase.frame + 20)) {
        traffic.send(*outbound[e][sent[e] % 6], phase.frame);
        ++sent[e];
      }
    }
    const double elapsed_s = (env.now() - start) / 1e12;
    for (int l = 0; l < 6; ++l) {
      while (returned[l] * 8 < 480e6 * elapsed_s && env.board[l]->queued_frames() < 3) {
        const size_t size = 256 + (next_return[l] * 389) % 1245;
        traffic.send(*inbound[l][next_return[l] % 4], size);
        returned[l] += size + 12;
        ++next_return[l];
      }
    }
    env.run(1 * kUs);
  }
  const double seconds = (env.now() - start) / 1e12;
  char line[200];
  std::snprintf(line, sizeof line, "%s: %d frames per port queued at the PHYs in %.1f us", phase.name, phase.frames_per_port,
                seconds * 1e6);
  env.note(line);
  for (int l = 0; l < 6; ++l) {
    std::snprintf(line, sizeof line, "  link %d returned %.0f Mb/s, board waited for credit %llu symbol times", l,
                  returned[l] * 8 / seconds / 1e6, static_cast<unsigned long long>(env.board[l]->stalled_symbols));
    env.note(line);
  }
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

void rate(Env& env) {
  if (!bring_up(env)) return;
  Traffic traffic(env);
  std::vector<std::vector<Flow*>> outbound(4), inbound(6);
  for (int e = 0; e < 4; ++e)
    for (int l = 0; l < 6; ++l) outbound[e].push_back(&traffic.add(e, port_bit(kLink0 + l)));
  for (int l = 0; l < 6; ++l)
    for (int e = 0; e < 4; ++e) inbound[l].push_back(&traffic.add(kLink0 + l, port_bit(e), l));
  traffic.program();
  env.start_level_sampling();

  run_phase(env, traffic, outbound, inbound, RatePhase{"jumbo frames", 9216, 12});
  finish(env, 3000 * kUs, false);
  run_phase(env, traffic, outbound, inbound, RatePhase{"minimum frames", 64, 1500});
  finish(env, 3000 * kUs);

  char line[120];
  std::snprintf(line, sizeof line, "%zu packets delivered, %zu never came out", env.scoreboard.matched, env.scoreboard.outstanding());
  env.note(line);
  report_occupancy(env);
}
TopTestRegistrar rate_test("tb_r1_rate", false, 14400, rate, rate_options);

}  // namespace
}  // namespace tb

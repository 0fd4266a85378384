// Ethernet transmit: frames that wait in the egress leave back to back
#include <algorithm>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

std::string histogram(const std::map<int, int>& counts) {
  std::string out;
  for (const auto& [gap, count] : counts) out += (out.empty() ? "" : ", ") + std::to_string(gap) + ": " + std::to_string(count);
  return out.empty() ? "none" : out;
}

// Boards 0 and 1 each send eight packets of one size to Ethernet 1, 1.6 Gb/s for a 1 Gb/s port, so the
// egress fills and its frames must follow each other with exactly 12 idle bytes, counted at the RGMII pins
// from the last FCS byte to the next preamble. Sizes run from 13-byte packets, whose frames are padded to
// 64 bytes, to 1,500 bytes.
//
// A frame is taken to have waited when its packet's last byte reached the router long enough before the
// previous frame ended: 3 us, the latency bound of an idle destination, plus the crossbar time of the packet
// and of one packet of the other board (a word per core cycle). The bound is loose, so some frames that did
// wait are not judged, about a third of the short ones. A frame that did not wait only needs the 12 bytes or
// more that the environment checks for every frame.
void back_to_back(Env& env) {
  Traffic traffic(env);
  Flow& first = traffic.add(kLink0 + 0, port_bit(1), 1);
  Flow& second = traffic.add(kLink0 + 1, port_bit(1), 1);
  traffic.program();

  struct Frame {
    Time start;
    Time end;
    int gap;
  };
  std::vector<Frame> frames;
  auto inner = env.phy[1]->on_frame;
  env.phy[1]->on_frame = [&](const RgmiiReceived& received) {
    frames.push_back(Frame{received.start, received.end, received.gap_before});
    inner(received);
  };

  const std::vector<size_t> sizes = {13, 40, 60, 61, 63, 100, 255, 512, 1500};
  std::map<int, int> all_waited, all_other;
  int waited_total = 0;
  for (size_t size : sizes) {
    frames.clear();
    std::vector<int> tags;
    for (int i = 0; i < 8; ++i) {
      tags.push_back(traffic.send(first, size));
      tags.push_back(traffic.send(second, size));
    }
    if (!settle(env, 400 * kUs)) env.check_scoreboard_empty(std::to_string(size) + "-byte packets");

    const Time bound = 3 * kUs + static_cast<Time>(2 * ((size + 3) / 4) * 1e6 / 90.0);
    std::map<int, int> waited, other;
    for (int tag : tags) {
      const Timing* timing = env.delivery(tag, 1);
      if (!timing) continue;
      auto frame = std::find_if(frames.begin(), frames.end(), [&](const Frame& f) { return f.start == timing->egress_start; });
      if (frame == frames.end()) {
        env.fail("a delivery at Ethernet 1 has no frame at the pins");
        continue;
      }
      if (frame != frames.begin() && timing->ingress_end + bound <= std::prev(frame)->end) {
        ++waited[frame->gap];
        ++all_waited[frame->gap];
      } else {
        ++other[frame->gap];
        ++all_other[frame->gap];
      }
    }
    int count = 0, exact = 0;
    for (const auto& [gap, n] : waited) {
      count += n;
      if (gap == 12) exact += n;
    }
    waited_total += count;
    say(env, "%zu-byte packets: %zu frames, %d waited, their gaps %s; the others %s", size, frames.size(), count,
        histogram(waited).c_str(), histogram(other).c_str());
    if (frames.size() != 16) env.fail(std::to_string(size) + "-byte packets: " + std::to_string(frames.size()) + " frames, expected 16");
    if (count < 8) env.fail(std::to_string(size) + "-byte packets: only " + std::to_string(count) + " frames waited, so the case was not reached");
    if (exact != count)
      env.fail(std::to_string(size) + "-byte packets: " + std::to_string(count - exact) + " of " + std::to_string(count) +
               " waiting frames left with other than 12 idle bytes before them");
  }
  env.phy[1]->on_frame = inner;
  say(env, "all sizes: %d frames waited, their gaps %s; the others %s", waited_total, histogram(all_waited).c_str(),
      histogram(all_other).c_str());
  if (waited_total < 100) env.fail("fewer than 100 frames waited over all sizes");
  settle(env, 1000 * kUs);
  finish(env, 20 * kUs);
}
TopTestRegistrar back_to_back_test("tb_eth_back_to_back", false, 1800, back_to_back);

}  // namespace
}  // namespace tb

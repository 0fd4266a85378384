#include "mission_clock.h"

#include <algorithm>
#include <cmath>

#include "packet.h"

namespace rimini {

void MissionClock::restart(uint64_t when_ps, double osc_ppm) {
  segments_.clear();
  segments_.push_back(Segment{when_ps, 0, false, 0, 0});
  ticks_per_ps_ = (1.0 + osc_ppm * 1e-6) / 20000.0;
}

void MissionClock::arm_load(uint64_t when_ps, uint32_t seconds) {
  if (segments_.empty()) return;
  Segment& last = segments_.back();
  last.armed = true;
  last.arm_ps = std::max(when_ps, last.start_ps);
  last.load = seconds;
}

// A load armed in the segment is taken by the first wrap after it, unless a PPS edge comes first.
uint64_t MissionClock::value(const Segment& segment, uint64_t when_ps, uint64_t delay_ticks) const {
  if (when_ps <= segment.start_ps) return segment.seconds * kTicksPerSecond;
  uint64_t count = static_cast<uint64_t>(std::floor(double(when_ps - segment.start_ps) * ticks_per_ps_));
  count = count > delay_ticks ? count - delay_ticks : 0;
  const uint64_t wraps = count / kTicksPerSecond;
  uint64_t seconds = segment.seconds + wraps;
  if (segment.armed) {
    const uint64_t armed_count = static_cast<uint64_t>(std::floor(double(segment.arm_ps - segment.start_ps) * ticks_per_ps_));
    const uint64_t first_wrap = armed_count / kTicksPerSecond + 1;
    if (wraps >= first_wrap) seconds = segment.load + (wraps - first_wrap);
  }
  return seconds * kTicksPerSecond + count % kTicksPerSecond;
}

const MissionClock::Segment* MissionClock::segment_at(uint64_t when_ps) const {
  const Segment* found = nullptr;
  for (const Segment& segment : segments_)
    if (segment.start_ps <= when_ps) found = &segment;
  return found;
}

uint64_t MissionClock::at(uint64_t when_ps) const {
  const Segment* segment = segment_at(when_ps);
  return segment ? value(*segment, when_ps, 0) : 0;
}

void MissionClock::pps(uint64_t when_ps) {
  if (segments_.empty()) return;
  const Segment& last = segments_.back();
  const uint64_t now = value(last, when_ps, 0);
  const uint64_t ticks = now % kTicksPerSecond;
  uint64_t seconds = now / kTicksPerSecond;
  // a load armed three cycles before the edge, and not yet taken by a wrap, is taken here
  const uint64_t margin_ps = static_cast<uint64_t>(kEdgeTicks / ticks_per_ps_);
  const auto wraps = [&](uint64_t at_ps) {
    return static_cast<uint64_t>(std::floor(double(at_ps - last.start_ps) * ticks_per_ps_)) / kTicksPerSecond;
  };
  const bool load_pending = last.armed && last.arm_ps + margin_ps < when_ps && wraps(when_ps) == wraps(last.arm_ps);
  if (load_pending) seconds = last.load;
  else if (ticks >= kTicksPerSecond / 2) seconds += 1;
  // a load written too close to the edge stays armed for the next start of a second
  const bool carried = last.armed && !load_pending && wraps(when_ps) == wraps(last.arm_ps);
  const uint32_t load = last.load;
  segments_.push_back(Segment{when_ps, seconds, carried, when_ps, load});
}

bool MissionClock::allows(uint64_t stamp, uint64_t from_ps, uint64_t to_ps, double slack_ticks) const {
  const uint64_t edge_ps = static_cast<uint64_t>(kEdgeTicks / ticks_per_ps_);
  const uint64_t slack = static_cast<uint64_t>(std::ceil(slack_ticks));
  for (size_t k = 0; k < segments_.size(); ++k) {
    const Segment& segment = segments_[k];
    const uint64_t end_ps = k + 1 < segments_.size() ? segments_[k + 1].start_ps + edge_ps : ~uint64_t(0);
    if (end_ps < from_ps || segment.start_ps > to_ps) continue;
    // the first segment starts at the release itself, later ones up to three ticks after their edge
    const uint64_t delay = k == 0 ? 0 : kEdgeTicks;
    const uint64_t low = value(segment, std::max(from_ps, segment.start_ps), delay);
    const uint64_t high = value(segment, std::min(to_ps, end_ps), 0);
    if (stamp + slack >= low && stamp <= high + slack) return true;
  }
  return false;
}

}  // namespace rimini

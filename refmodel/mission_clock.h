// Mission time as the specification counts it, from the events at the pins
#pragma once
#include <cstdint>
#include <vector>

namespace rimini {

// Times are picoseconds of the testbench. Ticks of 20 ns count from the release of the control domain's
// reset, scaled by the oscillator's offset.
class MissionClock {
 public:
  void restart(uint64_t when_ps, double osc_ppm = 0);
  // a seconds load whose write has completed by this time
  void arm_load(uint64_t when_ps, uint32_t seconds);
  // rising PPS edge at the pin
  void pps(uint64_t when_ps);

  bool running() const { return !segments_.empty(); }
  // seconds x 50,000,000 + ticks at an instant, with the edges taking effect at the pin
  uint64_t at(uint64_t when_ps) const;
  // Whether a stamp is the time at some instant of [from, to]. An edge may act up to three ticks after
  // the pin, and slack ticks allow for the phase of the control clock at both ends.
  bool allows(uint64_t stamp, uint64_t from_ps, uint64_t to_ps, double slack_ticks) const;

  static constexpr uint64_t kEdgeTicks = 3;

 private:
  struct Segment {
    uint64_t start_ps = 0;
    uint64_t seconds = 0;
    bool armed = false;
    uint64_t arm_ps = 0;
    uint32_t load = 0;
  };
  uint64_t value(const Segment& segment, uint64_t when_ps, uint64_t delay_ticks) const;
  const Segment* segment_at(uint64_t when_ps) const;

  std::vector<Segment> segments_;
  double ticks_per_ps_ = 1.0 / 20000.0;
};

}  // namespace rimini

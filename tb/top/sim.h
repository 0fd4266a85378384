// Event kernel in picoseconds
#pragma once
#include <cmath>
#include <cstdint>
#include <functional>
#include <queue>
#include <vector>

namespace tb {

using Time = uint64_t;
constexpr Time kNs = 1000;
constexpr Time kUs = 1000 * kNs;
constexpr Time kNever = ~Time(0);

class Scheduler {
 public:
  void at(Time when, std::function<void()> action) { queue_.push(Event{when, order_++, std::move(action)}); }
  void after(Time delay, std::function<void()> action) { at(now_ + delay, std::move(action)); }
  Time next() const { return queue_.empty() ? kNever : queue_.top().when; }
  Time now() const { return now_; }

  // runs every event due at the given time, including those they add for the same time
  void run(Time when) {
    now_ = when;
    while (!queue_.empty() && queue_.top().when <= when) {
      Event event = queue_.top();
      queue_.pop();
      event.action();
    }
  }

 private:
  struct Event {
    Time when;
    uint64_t order;
    std::function<void()> action;
    bool operator<(const Event& other) const {
      return when != other.when ? when > other.when : order > other.order;
    }
  };
  std::priority_queue<Event> queue_;
  uint64_t order_ = 0;
  Time now_ = 0;
};

// A free-running clock of its own with an offset in ppm; edges land on whole picoseconds.
class DriftClock {
 public:
  DriftClock(double period_ps, double ppm, double phase_ps = 0) { set(period_ps, ppm, phase_ps); }
  void set(double period_ps, double ppm, double phase_ps = 0) {
    half_ = period_ps * (1.0 + ppm * 1e-6) / 2.0;
    edge_ = phase_ps;
  }
  double half_period() const { return half_; }

  // time of the next half-period edge, advancing the clock
  Time next_edge() {
    const Time when = static_cast<Time>(std::llround(edge_));
    edge_ += half_;
    return when;
  }
  double peek() const { return edge_; }

 private:
  double half_ = 0;
  double edge_ = 0;
};

}  // namespace tb

#include "../mission_clock.h"
#include "../packet.h"
#include "check.h"

using namespace rimini;

namespace {

constexpr uint64_t kUs = 1000000;
constexpr uint64_t kSecondTicks = kTicksPerSecond;

}  // namespace

TEST(mission_clock_counts_ticks) {
  MissionClock clock;
  clock.restart(10 * kUs);
  CHECK_EQ(clock.at(10 * kUs), 0u);
  CHECK_EQ(clock.at(11 * kUs), 50u);
  CHECK_EQ(clock.at(10 * kUs + 1000000 * kUs), kSecondTicks);
}

// an early edge keeps the seconds, a late one advances them, an armed load replaces them
TEST(mission_clock_pps) {
  MissionClock clock;
  clock.restart(0);
  clock.pps(100 * kUs);
  CHECK_EQ(clock.at(100 * kUs), 0u);
  CHECK_EQ(clock.at(101 * kUs), 50u);
  clock.pps(100 * kUs + 600000 * kUs);
  CHECK_EQ(clock.at(100 * kUs + 600000 * kUs), kSecondTicks);
  clock.arm_load(100 * kUs + 600100 * kUs, 77);
  clock.pps(100 * kUs + 600200 * kUs);
  CHECK_EQ(clock.at(100 * kUs + 600201 * kUs), 77 * kSecondTicks + 50);
  clock.pps(100 * kUs + 600300 * kUs);
  CHECK_EQ(clock.at(100 * kUs + 600300 * kUs), 77 * kSecondTicks);
}

// a load written within three cycles of the edge waits for the next start of a second
TEST(mission_clock_late_load) {
  MissionClock clock;
  clock.restart(0);
  clock.arm_load(50 * kUs, 9);
  clock.pps(50 * kUs + 40000);
  CHECK_EQ(clock.at(51 * kUs), 50u - 2u);
  clock.pps(60 * kUs);
  CHECK_EQ(clock.at(60 * kUs), 9 * kSecondTicks);
}

// a load taken by the wrap of the ticks, with no PPS
TEST(mission_clock_load_at_wrap) {
  MissionClock clock;
  clock.restart(0);
  clock.arm_load(5 * kUs, 1000);
  CHECK_EQ(clock.at(999999 * kUs), 49999950u);
  CHECK_EQ(clock.at(1000000 * kUs), 1000 * kSecondTicks);
  CHECK_EQ(clock.at(2000001 * kUs), 1001 * kSecondTicks + 50);
}

// stamps on both sides of an edge that steps the time back
TEST(mission_clock_allows) {
  MissionClock clock;
  clock.restart(0);
  clock.pps(200 * kUs);
  CHECK(clock.allows(9950, 199 * kUs, 201 * kUs, 0));
  CHECK(clock.allows(20, 199 * kUs, 201 * kUs, 0));
  CHECK(!clock.allows(5000, 199 * kUs, 201 * kUs, 0));
  CHECK(!clock.allows(60, 199 * kUs, 201 * kUs, 0));
  CHECK(clock.allows(1, 200 * kUs, 200 * kUs + 40000, 0));
  CHECK(!clock.allows(3000, 10 * kUs, 20 * kUs, 4));
}

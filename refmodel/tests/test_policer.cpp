#include <algorithm>
#include <cmath>
#include <limits>

#include "../router.h"
#include "check.h"

using namespace rimini;

namespace {

constexpr uint64_t kUnit = uint64_t(1) << 20;
constexpr uint32_t kEnable = 1u << 31;
constexpr uint64_t kMinimumGap = 84;   // minimum frame, preamble and gap in byte times
constexpr uint64_t kJumboGap = 9236;  // longest frame, preamble and gap
constexpr uint32_t kMinimumPacket = 58;
constexpr uint32_t kLongestPacket = 9210;

constexpr Mac kInstrument = 0x0242AC110002ull;
constexpr Mac kCamera = 0x0242AC110005ull;
constexpr Mac kStranger = 0x0242AC1100EEull;

uint32_t control_offset(int b) { return 0x40 + 2 * b; }
uint32_t depth_offset(int b) { return 0x41 + 2 * b; }
uint32_t drops_offset(int b) { return 0x80 + b; }

void configure(PortPolicer& policer, int b, bool enable, uint32_t rate, uint32_t depth) {
  CHECK(policer.write(depth_offset(b), depth));
  CHECK(policer.write(control_offset(b), (enable ? kEnable : 0) | rate));
}

uint64_t full(uint32_t depth) { return uint64_t(depth) * kUnit; }

bool same_state(const Bucket& a, const Bucket& b) {
  return a.enable == b.enable && a.rate == b.rate && a.depth == b.depth && a.tokens == b.tokens &&
         a.stamp == b.stamp && a.full == b.full && a.drops == b.drops;
}

// One frame of the given length every period cycles from cycle 0 into a bucket that starts full
struct Babble {
  uint64_t passes = 0;
  uint64_t first_drop = std::numeric_limits<uint64_t>::max();
  uint64_t passes_after_first_drop = 0;
  uint64_t formula_misses = 0;
  uint64_t not_policed = 0;
  uint32_t drops = 0;
};

Babble babble(uint32_t rate, uint32_t depth, uint32_t length, uint64_t period, uint64_t decisions) {
  PortPolicer policer;
  configure(policer, 0, true, rate, depth);
  Babble result;
  for (uint64_t k = 0; k < decisions; ++k) {
    const PoliceVerdict verdict = policer.decide(0, k * period, length, true);
    if (verdict == PoliceVerdict::Pass) {
      ++result.passes;
      if (result.first_drop != std::numeric_limits<uint64_t>::max()) ++result.passes_after_first_drop;
    } else if (verdict == PoliceVerdict::Drop) {
      result.first_drop = std::min(result.first_drop, k);
    } else {
      ++result.not_policed;
    }

    // A greedy bucket passes as many frames as its start plus its refill covers. The cap never bites when
    // depth >= 2 x length and one period refills less than one frame.
    const uint64_t covered = (full(depth) + uint64_t(rate) * period * k) / (uint64_t(length) * kUnit);
    if (result.passes != std::min(k + 1, covered)) ++result.formula_misses;
  }
  uint32_t drops = 0;
  CHECK(policer.read(drops_offset(0), drops));
  result.drops = drops;
  return result;
}

// pass rate from the first drop on, in bytes per clk_eth cycle
double pass_rate(const Babble& run, uint32_t length, uint64_t period, uint64_t decisions) {
  const uint64_t cycles = (decisions - 1 - run.first_drop) * period;
  return double(run.passes_after_first_drop) * length / double(cycles);
}

Bytes counting(size_t size, uint8_t seed = 0) {
  Bytes out(size);
  for (size_t i = 0; i < size; ++i) out[i] = static_cast<uint8_t>(seed + i * 13);
  return out;
}

Bytes frame_from(Mac source, size_t payload_bytes, uint16_t ethertype = kDefaultEthertype) {
  EthFields fields;
  fields.destination = 0x0242AC110001ull;
  fields.source = source;
  fields.ethertype = ethertype;
  fields.payload = counting(payload_bytes);
  return eth_frame(fields, false);
}

uint16_t policer_address(int eth, uint32_t offset) {
  return static_cast<uint16_t>(reg::kPolicer + eth * reg::kPolicerStride + offset);
}

// CAM entry 3 of Ethernet 0 and 1 is the instrument, entry 5 the camera
Router configured() {
  Router router;
  for (int eth = 0; eth < 2; ++eth) {
    router.source_cam[eth][3] = CamEntry{kInstrument, 0x101, true};
    router.source_cam[eth][5] = CamEntry{kCamera, 0x155, true};
  }
  router.route[0x101] = RouteEntry{1u << 4, 0};
  router.route[0x155] = RouteEntry{1u << 5, 0};
  return router;
}

void configure_bucket(Router& router, int eth, int b, bool enable, uint32_t rate, uint32_t depth) {
  CHECK(router.reg_write(policer_address(eth, depth_offset(b)), depth));
  CHECK(router.reg_write(policer_address(eth, control_offset(b)), (enable ? kEnable : 0) | rate));
}

}  // namespace

// Refill arithmetic

TEST(policer_64kbps_babbler_gets_its_rate) {
  const uint32_t rate = 67;
  const uint64_t decisions = 24000000;
  const Babble run = babble(rate, kLongestPacket, kMinimumPacket, kMinimumGap, decisions);
  CHECK_EQ(run.not_policed, 0u);
  CHECK_EQ(run.formula_misses, 0u);
  CHECK_EQ(run.passes + run.drops, decisions);

  // the burst of one full bucket comes first
  CHECK_EQ(run.first_drop, kLongestPacket / kMinimumPacket);
  CHECK(run.passes_after_first_drop >= 2000);

  const double setting = double(rate) / kUnit;
  const double measured = pass_rate(run, kMinimumPacket, kMinimumGap, decisions);
  CHECK(std::fabs(measured / setting - 1) < 0.01);
  const double bits_per_second = measured * 8 * 125e6;
  CHECK(std::fabs(bits_per_second / 64000 - 1) < 0.01);
}

TEST(policer_highest_binding_rate_for_minimum_frames) {
  // the largest R whose refill over one minimum frame time falls short of one minimum packet
  const uint32_t binding = uint32_t(((uint64_t(kMinimumPacket) << 20) - 1) / kMinimumGap);
  CHECK_EQ(binding, 724016u);
  CHECK(uint64_t(binding) * kMinimumGap < uint64_t(kMinimumPacket) << 20);
  CHECK(uint64_t(binding + 1) * kMinimumGap >= uint64_t(kMinimumPacket) << 20);

  // 64 units short per frame, so a 116-byte bucket first drops at frame 950,273
  const uint64_t decisions = 20000000;
  const Babble run = babble(binding, 2 * kMinimumPacket, kMinimumPacket, kMinimumGap, decisions);
  CHECK_EQ(run.formula_misses, 0u);
  CHECK_EQ(run.first_drop, 950273u);
  CHECK_EQ(run.drops, 21u);
  CHECK_EQ(run.passes + run.drops, decisions);
  const double measured = pass_rate(run, kMinimumPacket, kMinimumGap, decisions);
  CHECK(std::fabs(measured / (double(binding) / kUnit) - 1) < 0.01);

  const Babble above = babble(binding + 1, 2 * kMinimumPacket, kMinimumPacket, kMinimumGap, 3000000);
  CHECK_EQ(above.passes, 3000000u);
  CHECK_EQ(above.drops, 0u);
}

TEST(policer_line_rate_passes_every_minimum_frame) {
  const uint64_t decisions = 2000000;
  for (uint32_t depth : {kMinimumPacket, kLongestPacket}) {
    const Babble run = babble(1u << 20, depth, kMinimumPacket, kMinimumGap, decisions);
    CHECK_EQ(run.passes, decisions);
    CHECK_EQ(run.drops, 0u);
  }
}

TEST(policer_zero_rate_never_refills) {
  PortPolicer policer;
  configure(policer, 4, true, 0, 10 * kMinimumPacket);
  uint64_t t = 1000;
  for (int k = 0; k < 10; ++k, t += kMinimumGap) CHECK(policer.decide(4, t, kMinimumPacket, true) == PoliceVerdict::Pass);
  for (int k = 0; k < 1000; ++k, t += 1000003) CHECK(policer.decide(4, t, kMinimumPacket, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(4, t), 0u);
  CHECK_EQ(policer.refilled(4, t + (uint64_t(1) << 32) - 1 - 1000003), 0u);
  CHECK_EQ(policer.bucket[4].drops, 1000u);
}

TEST(policer_highest_rate_refill) {
  const uint32_t rate = (1u << 21) - 1;
  PortPolicer policer;
  configure(policer, 31, true, rate, kLongestPacket);
  CHECK_EQ(policer.bucket[31].rate, rate);
  CHECK(policer.decide(31, 500, kLongestPacket, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(31, 500), 0u);
  CHECK_EQ(policer.refilled(31, 501), uint64_t(rate));
  CHECK_EQ(policer.refilled(31, 1500), uint64_t(rate) * 1000);

  // about 2 bytes a cycle: 4,605 cycles do not quite cover a longest packet, 4,606 do
  CHECK(uint64_t(rate) * 4605 < full(kLongestPacket));
  CHECK(policer.decide(31, 500 + 4605, kLongestPacket, true) == PoliceVerdict::Drop);
  CHECK(uint64_t(rate) * 4606 > full(kLongestPacket));
  CHECK_EQ(policer.refilled(31, 500 + 4606), full(kLongestPacket));
  CHECK(policer.decide(31, 500 + 4606, kLongestPacket, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(31, 500 + 4606), 0u);
  CHECK_EQ(policer.refilled(31, 500 + 4607), uint64_t(rate));

  // capped well before a jumbo frame time
  CHECK_EQ(policer.refilled(31, 500 + 4606 + kJumboGap), full(kLongestPacket));
}

// Depth

TEST(policer_depth_of_one_longest_packet) {
  PortPolicer policer;
  configure(policer, 1, true, 67, kLongestPacket);
  CHECK(policer.decide(1, 20000, kLongestPacket, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(1, 20000 + kJumboGap, kLongestPacket, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(1, 20000 + kJumboGap), 67u * kJumboGap);
  CHECK_EQ(policer.bucket[1].drops, 1u);
}

TEST(policer_depth_below_frame_never_passes) {
  PortPolicer policer;
  configure(policer, 2, true, 1u << 20, kLongestPacket - 1);
  uint64_t t = 0;
  for (int k = 0; k < 100; ++k, t += kJumboGap * 7) {
    CHECK(policer.decide(2, t, kLongestPacket, true) == PoliceVerdict::Drop);
    CHECK_EQ(policer.refilled(2, t), full(kLongestPacket - 1));
  }
  CHECK_EQ(policer.bucket[2].drops, 100u);
  CHECK(policer.decide(2, t, kLongestPacket - 1, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(2, t), 0u);
}

TEST(policer_zero_depth_drops_everything) {
  PortPolicer policer;
  configure(policer, 3, true, (1u << 21) - 1, 0);
  uint64_t t = 0;
  for (int k = 0; k < 50; ++k, t += 123457) {
    CHECK(policer.decide(3, t, kMinimumPacket, true) == PoliceVerdict::Drop);
    CHECK_EQ(policer.refilled(3, t + 99999), 0u);
  }
  CHECK_EQ(policer.bucket[3].drops, 50u);
}

TEST(policer_256_kilobyte_depth) {
  // 28 longest packets, then 4,264 bytes are left
  PortPolicer policer;
  configure(policer, 9, true, 0, 262144);
  uint64_t t = 7;
  for (int k = 0; k < 28; ++k, t += kJumboGap) CHECK(policer.decide(9, t, kLongestPacket, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(9, t, kLongestPacket, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(9, t), full(262144 - 28 * kLongestPacket));
  CHECK(policer.decide(9, t + kJumboGap, 4265, true) == PoliceVerdict::Drop);
  CHECK(policer.decide(9, t + 2 * kJumboGap, 4264, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(9, t + 3 * kJumboGap), 0u);
}

TEST(policer_deepest_bucket) {
  // 56 longest packets leave 8,527 bytes, which pass exactly once
  const uint32_t depth = 524287;
  CHECK_EQ(depth, kDepthMask);
  PortPolicer policer;
  configure(policer, 30, true, 0, depth);
  CHECK_EQ(policer.refilled(30, 0), full(depth));
  uint64_t t = 0;
  for (int k = 0; k < 56; ++k, t += kJumboGap) CHECK(policer.decide(30, t, kLongestPacket, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(30, t, kLongestPacket, true) == PoliceVerdict::Drop);
  CHECK(policer.decide(30, t + kJumboGap, 8527, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(30, t + 2 * kJumboGap, kMinimumPacket, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(30, t + 2 * kJumboGap), 0u);
}

// Cap and wide products

TEST(policer_cap_at_depth) {
  PortPolicer policer;
  configure(policer, 6, true, 1000, 5000);
  CHECK(policer.decide(6, 0, 5000, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(6, 0), 0u);

  // 5,000 bytes take 5,242,880 cycles at R = 1,000
  CHECK_EQ(policer.refilled(6, 5242879), uint64_t(1000) * 5242879);
  CHECK_EQ(policer.refilled(6, 5242880), full(5000));
  CHECK_EQ(policer.refilled(6, 5242881), full(5000));
  CHECK_EQ(policer.refilled(6, 3000000000ull), full(5000));

  // no tokens above the cap carry over to the next frame
  CHECK(policer.decide(6, 3000000000ull, 5000, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(6, 3000000001ull, 1, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(6, 3000000001ull), 1000u);
}

TEST(policer_no_overflow_at_largest_rate_and_age) {
  const uint32_t rate = (1u << 21) - 1;
  const uint64_t age = (uint64_t(1) << 32) - 1;
  for (uint32_t depth : {kLongestPacket, kDepthMask}) {
    PortPolicer policer;
    configure(policer, 0, true, rate, depth);
    const uint64_t start = 3 * (uint64_t(1) << 33) + 5;
    CHECK(policer.decide(0, start, depth, true) == PoliceVerdict::Pass);
    CHECK_EQ(policer.refilled(0, start), 0u);
    // R x age is near 2^53; any product cut to 32 or 39 bits falls below the cap
    CHECK_EQ(policer.refilled(0, start + age), full(depth));
    CHECK_EQ(policer.refilled(0, start + (uint64_t(1) << 17)), std::min(full(depth), uint64_t(rate) << 17));
  }

  // under the cap with a product beyond 32 bits
  PortPolicer policer;
  configure(policer, 0, true, rate, kDepthMask);
  CHECK(policer.decide(0, 10, kDepthMask, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(0, 10 + (uint64_t(1) << 17)), (uint64_t(1) << 38) - (uint64_t(1) << 17));
}

// Idle buckets

TEST(policer_idle_just_under_two_to_the_32) {
  // R = 1 gains one unit a cycle, so 2^32 - 1 cycles give 4,095 bytes and 2^20 - 1 units
  PortPolicer policer;
  configure(policer, 12, true, 1, kDepthMask);
  const uint64_t start = 777;
  CHECK(policer.decide(12, start, kDepthMask, true) == PoliceVerdict::Pass);
  const uint64_t age = (uint64_t(1) << 32) - 1;
  CHECK_EQ(policer.refilled(12, start + age), age);
  CHECK(policer.decide(12, start + age, 4095, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(12, start + age, 1, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(12, start + age), kUnit - 1);
}

TEST(policer_idle_two_to_the_32_reads_full) {
  for (uint32_t rate : {0u, 1u, 67u}) {
    PortPolicer policer;
    configure(policer, 12, true, rate, kDepthMask);
    const uint64_t start = 777;
    CHECK(policer.decide(12, start, kDepthMask, true) == PoliceVerdict::Pass);
    CHECK_EQ(policer.refilled(12, start + (uint64_t(1) << 32)), full(kDepthMask));
    CHECK(policer.decide(12, start + (uint64_t(1) << 32), kDepthMask, true) == PoliceVerdict::Pass);
  }
}

TEST(policer_idle_beyond_two_to_the_33_reads_full) {
  // a time count taken modulo 2^33 would see an age of 1,000 here
  PortPolicer policer;
  configure(policer, 12, true, 1, kDepthMask);
  const uint64_t start = 777;
  CHECK(policer.decide(12, start, kDepthMask, true) == PoliceVerdict::Pass);
  for (uint64_t age : {uint64_t(1) << 33, (uint64_t(1) << 33) + 1000, 3 * (uint64_t(1) << 32) + 5, uint64_t(1) << 40}) {
    CHECK_EQ(policer.refilled(12, start + age), full(kDepthMask));
  }
  CHECK(policer.decide(12, start + (uint64_t(1) << 33) + 1000, kDepthMask, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(12, start + (uint64_t(1) << 33) + 1000), 0u);
}

// What a decision takes

TEST(policer_no_room_takes_nothing) {
  PortPolicer policer;
  configure(policer, 5, true, 0, 100);
  CHECK(policer.decide(5, 50, kMinimumPacket, false) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(5, 50), full(100));
  CHECK_EQ(policer.bucket[5].stamp, 50u);
  CHECK(!policer.bucket[5].full);
  CHECK_EQ(policer.bucket[5].drops, 0u);
  CHECK(policer.decide(5, 50 + kMinimumGap, kMinimumPacket, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(5, 50 + kMinimumGap), full(100 - kMinimumPacket));

  // a frame the bucket drops is policed whether or not there was room
  CHECK(policer.decide(5, 50 + 2 * kMinimumGap, kMinimumPacket, false) == PoliceVerdict::Drop);
  CHECK_EQ(policer.bucket[5].drops, 1u);
}

TEST(policer_drop_takes_nothing_and_counts) {
  PortPolicer policer;
  configure(policer, 8, true, 0, 100);
  CHECK(policer.decide(8, 0, kMinimumPacket, true) == PoliceVerdict::Pass);
  CHECK(policer.decide(8, 84, kMinimumPacket, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.refilled(8, 84), full(42));
  CHECK_EQ(policer.bucket[8].drops, 1u);
  CHECK(policer.decide(8, 168, 43, true) == PoliceVerdict::Drop);
  CHECK(policer.decide(8, 252, 42, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(8, 252), 0u);
  uint32_t drops = 0;
  CHECK(policer.read(drops_offset(8), drops));
  CHECK_EQ(drops, 2u);
  for (int b = 0; b < kBuckets; ++b)
    if (b != 8) CHECK_EQ(policer.bucket[b].drops, 0u);
}

TEST(policer_disabled_bucket_is_untouched) {
  PortPolicer policer;
  configure(policer, 10, false, 67, 100);
  CHECK(policer.decide(10, 0, kMinimumPacket, true) == PoliceVerdict::NotPoliced);
  const Bucket before = policer.bucket[10];
  for (uint64_t t : {uint64_t(1), uint64_t(84), uint64_t(1) << 35}) {
    CHECK(policer.decide(10, t, kLongestPacket, true) == PoliceVerdict::NotPoliced);
    CHECK(policer.decide(10, t, kLongestPacket, false) == PoliceVerdict::NotPoliced);
  }
  CHECK(same_state(before, policer.bucket[10]));
  CHECK_EQ(policer.bucket[10].drops, 0u);

  // enabling it later finds it full
  CHECK(policer.write(control_offset(10), kEnable | 67));
  CHECK(policer.decide(10, 1000, 100, true) == PoliceVerdict::Pass);
}

TEST(policer_decision_writes_back_stamp_and_full) {
  PortPolicer policer;
  configure(policer, 7, true, 300, 1000);
  CHECK(policer.bucket[7].full);
  CHECK(policer.decide(7, 4242, 600, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.bucket[7].stamp, 4242u);
  CHECK(!policer.bucket[7].full);
  CHECK(policer.decide(7, 4242 + 1000, 600, true) == PoliceVerdict::Drop);
  CHECK_EQ(policer.bucket[7].stamp, 5242u);
  CHECK_EQ(policer.refilled(7, 5242), full(400) + 300u * 1000);
}

// Register words

TEST(policer_register_words) {
  PortPolicer policer;
  uint32_t data = 0;

  // entry bucket
  for (int n = 0; n < kCamEntries; ++n) CHECK(policer.write(n, 0xFFFFFFE0u | uint32_t(31 - n)));
  for (int n = 0; n < kCamEntries; ++n) {
    CHECK(policer.read(n, data));
    CHECK_EQ(data, uint32_t(31 - n));
    CHECK_EQ(policer.entry_bucket[n], 31 - n);
  }

  // control
  CHECK(policer.write(control_offset(17), 0xFFFFFFFFu));
  CHECK(policer.read(control_offset(17), data));
  CHECK_EQ(data, 0x801FFFFFu);
  CHECK(policer.bucket[17].enable);
  CHECK_EQ(policer.bucket[17].rate, 0x1FFFFFu);
  CHECK(policer.write(control_offset(17), 0x7FE00000u | 67));
  CHECK(policer.read(control_offset(17), data));
  CHECK_EQ(data, 67u);
  CHECK(!policer.bucket[17].enable);

  // depth
  CHECK(policer.write(depth_offset(17), 0xFFFFFFFFu));
  CHECK(policer.read(depth_offset(17), data));
  CHECK_EQ(data, kDepthMask);
  CHECK(policer.write(depth_offset(17), (1u << 19) | 100));
  CHECK(policer.read(depth_offset(17), data));
  CHECK_EQ(data, 100u);
  CHECK_EQ(policer.bucket[17].depth, 100u);

  // the interface example: 10 Mb/s, 16 KB
  CHECK(policer.write(depth_offset(3), 16384));
  CHECK(policer.write(control_offset(3), 0x800028F6u));
  CHECK_EQ(policer.bucket[3].rate, 10486u);
  CHECK_EQ(std::lround(10e6 * kUnit / 1e9), 10486);
  CHECK(policer.bucket[3].enable);
  CHECK_EQ(policer.bucket[3].depth, 16384u);

  // every bucket has its own pair
  for (int b = 0; b < kBuckets; ++b) configure(policer, b, b % 2 == 0, 1000 + b, 2000 + b);
  for (int b = 0; b < kBuckets; ++b) {
    CHECK(policer.read(control_offset(b), data));
    CHECK_EQ(data, (b % 2 == 0 ? kEnable : 0) | uint32_t(1000 + b));
    CHECK(policer.read(depth_offset(b), data));
    CHECK_EQ(data, uint32_t(2000 + b));
  }
}

TEST(policer_drop_counter_read_clear) {
  PortPolicer policer;
  configure(policer, 20, true, 0, 0);
  for (int k = 0; k < 5; ++k) CHECK(policer.decide(20, k * kMinimumGap, kMinimumPacket, true) == PoliceVerdict::Drop);
  uint32_t data = 0;
  CHECK(policer.read(drops_offset(20), data));
  CHECK_EQ(data, 5u);
  CHECK(policer.read(drops_offset(20), data));
  CHECK_EQ(data, 5u);
  CHECK(policer.read_clear(drops_offset(20), data));
  CHECK_EQ(data, 5u);
  CHECK(policer.read(drops_offset(20), data));
  CHECK_EQ(data, 0u);
  CHECK(policer.decide(20, 1000, kMinimumPacket, true) == PoliceVerdict::Drop);
  CHECK(policer.read(drops_offset(20), data));
  CHECK_EQ(data, 1u);

  // wraps at 32 bits
  policer.bucket[20].drops = 0xFFFFFFFFu;
  CHECK(policer.decide(20, 2000, kMinimumPacket, true) == PoliceVerdict::Drop);
  CHECK(policer.read(drops_offset(20), data));
  CHECK_EQ(data, 0u);

  // read_clear of any other word only reads
  CHECK(policer.read_clear(control_offset(20), data));
  CHECK_EQ(data, kEnable);
  CHECK(policer.bucket[20].enable);
}

TEST(policer_settings_writes_fill_the_bucket) {
  for (bool depth_write : {false, true}) {
    PortPolicer policer;
    configure(policer, 11, true, 5, 1000);
    configure(policer, 12, true, 5, 1000);
    CHECK(policer.decide(11, 100, 1000, true) == PoliceVerdict::Pass);
    CHECK(policer.decide(12, 100, 1000, true) == PoliceVerdict::Pass);
    CHECK_EQ(policer.refilled(11, 200), 500u);
    if (depth_write)
      CHECK(policer.write(depth_offset(11), 1000));
    else
      CHECK(policer.write(control_offset(11), kEnable | 5));
    CHECK_EQ(policer.refilled(11, 200), full(1000));
    CHECK_EQ(policer.refilled(12, 200), 500u);
    CHECK(policer.decide(11, 200, 1000, true) == PoliceVerdict::Pass);
    CHECK_EQ(policer.refilled(11, 200), 0u);
  }

  // an entry bucket write or a drop counter clear does not fill it
  PortPolicer policer;
  configure(policer, 11, true, 5, 1000);
  CHECK(policer.decide(11, 100, 1000, true) == PoliceVerdict::Pass);
  CHECK(policer.write(0, 11));
  uint32_t data = 0;
  CHECK(policer.read_clear(drops_offset(11), data));
  CHECK_EQ(policer.refilled(11, 200), 500u);
}

TEST(policer_unmapped_offsets_refused) {
  PortPolicer policer;
  configure(policer, 0, true, 67, 100);
  const PortPolicer before = policer;
  uint32_t data = 0;
  for (uint32_t offset : {0x20u, 0x3Fu, 0xA0u, 0xBFu, 0xFFu, 0x100u, 0x140u, 0x180u, 0xFFFFu, 0xFFFFFFFFu}) {
    CHECK(!policer.write(offset, 0xFFFFFFFFu));
    CHECK(!policer.read(offset, data));
    CHECK(!policer.read_clear(offset, data));
  }
  for (int b = 0; b < kBuckets; ++b) CHECK(same_state(before.bucket[b], policer.bucket[b]));
  CHECK(before.entry_bucket == policer.entry_bucket);
}

// Resets

TEST(policer_ethernet_reset_fills_every_bucket) {
  PortPolicer policer;
  for (int b = 0; b < kBuckets; ++b) {
    configure(policer, b, true, 10 * b, 100 + b);
    CHECK(policer.write(b, 31 - b));
    CHECK(policer.decide(b, 1000000 + b, 100 + b, true) == PoliceVerdict::Pass);
    CHECK(policer.decide(b, 1000001 + b, 100 + b, true) == PoliceVerdict::Drop);
  }
  policer.reset_ethernet();

  // the caller's cycles restart from 0, far below the stamps
  for (int b = 0; b < kBuckets; ++b) {
    CHECK_EQ(policer.refilled(b, 0), full(100 + b));
    CHECK_EQ(policer.refilled(b, 5), full(100 + b));
    CHECK(policer.bucket[b].enable);
    CHECK_EQ(policer.bucket[b].rate, uint32_t(10 * b));
    CHECK_EQ(policer.bucket[b].depth, uint32_t(100 + b));
    CHECK_EQ(policer.bucket[b].drops, 1u);
    CHECK_EQ(policer.entry_bucket[b], 31 - b);
  }
  CHECK(policer.decide(7, 3, 107, true) == PoliceVerdict::Pass);
  CHECK_EQ(policer.refilled(7, 3 + 50), 70u * 50);
}

TEST(policer_control_reset_keeps_settings) {
  PortPolicer policer;
  for (int b = 0; b < kBuckets; ++b) {
    configure(policer, b, true, 1000 + b, 200 + b);
    CHECK(policer.write(b, (b + 3) % kBuckets));
    CHECK(policer.decide(b, 10, 300, true) == PoliceVerdict::Drop);
  }
  policer.reset_control();
  uint32_t data = 0;
  for (int b = 0; b < kBuckets; ++b) {
    CHECK(policer.read(control_offset(b), data));
    CHECK_EQ(data, 0x80000000u | uint32_t(1000 + b));
    CHECK(policer.read(depth_offset(b), data));
    CHECK_EQ(data, uint32_t(200 + b));
    CHECK(policer.read(b, data));
    CHECK_EQ(data, uint32_t((b + 3) % kBuckets));
    CHECK(policer.read(drops_offset(b), data));
    CHECK_EQ(data, 1u);
    CHECK_EQ(policer.refilled(b, 20), full(200 + b));
    CHECK(policer.decide(b, 20, 300, true) == PoliceVerdict::Drop);
  }
}

// Router level

TEST(policer_router_drops_policed_frame) {
  for (int eth : {0, 1}) {
    Router router = configured();
    CHECK(router.reg_write(policer_address(eth, 3), 7));
    configure_bucket(router, eth, 7, true, 67, kMinimumPacket - 1);
    const Policing policing{1000, true};
    const IngressResult result = router.eth_in(eth, frame_from(kInstrument, 46), false, &policing);
    CHECK(!result.accepted);
    CHECK_EQ(result.drop_cause, cause::kPoliced);
    CHECK(result.deliveries.empty());

    const int index = 208 + 4 * eth;
    CHECK_EQ(counter_index(eth, cause::kPoliced), index);
    CHECK_EQ(router.counters.at(index), 1u);
    CHECK_EQ(router.counters.at(eth * cause::kCount + cause::kCommitted), 0u);
    CHECK_EQ(router.counters.at(16), 0u);
    CHECK_EQ(router.counters.at(20), 0u);
    uint32_t data = 0;
    CHECK(router.reg_read(static_cast<uint16_t>(reg::kCounters + index), data));
    CHECK_EQ(data, 1u);
    CHECK(router.reg_read(policer_address(eth, drops_offset(7)), data));
    CHECK_EQ(data, 1u);
    CHECK_EQ(router.policer[eth].bucket[7].drops, 1u);
    CHECK_EQ(router.policer[1 - eth].bucket[7].drops, 0u);
  }
}

TEST(policer_router_pass_takes_tokens) {
  Router router = configured();
  CHECK(router.reg_write(policer_address(0, 3), 2));
  configure_bucket(router, 0, 2, true, 0, 100);
  const Policing policing{500, true};
  const IngressResult result = router.eth_in(0, frame_from(kInstrument, 46), false, &policing);
  CHECK(result.accepted);
  CHECK_EQ(result.packet.length(), 58);
  CHECK_EQ(result.deliveries.size(), 1u);
  CHECK_EQ(router.policer[0].refilled(2, 500), full(42));
  CHECK_EQ(router.counters.get(0, cause::kCommitted), 1u);

  // the next minimum frame finds 42 bytes
  const Policing later{600, true};
  CHECK_EQ(router.eth_in(0, frame_from(kInstrument, 46), false, &later).drop_cause, cause::kPoliced);
  CHECK_EQ(router.counters.at(counter_index(0, cause::kPoliced)), 1u);
}

TEST(policer_router_no_room) {
  Router router = configured();
  CHECK(router.reg_write(policer_address(0, 3), 2));
  configure_bucket(router, 0, 2, true, 0, 100);
  const Policing no_room{500, false};
  const IngressResult result = router.eth_in(0, frame_from(kInstrument, 46), false, &no_room);
  CHECK(!result.accepted);
  CHECK_EQ(result.drop_cause, cause::kNoRoom);
  CHECK_EQ(router.counters.get(0, cause::kNoRoom), 1u);
  CHECK_EQ(router.policer[0].refilled(2, 500), full(100));
  CHECK_EQ(router.policer[0].bucket[2].drops, 0u);

  // policed comes before no room
  const IngressResult policed = router.eth_in(0, frame_from(kInstrument, 89), false, &no_room);
  CHECK_EQ(policed.drop_cause, cause::kPoliced);
  CHECK_EQ(router.counters.get(0, cause::kNoRoom), 1u);
  CHECK_EQ(router.counters.at(counter_index(0, cause::kPoliced)), 1u);
}

TEST(policer_router_entries_share_a_bucket) {
  Router router = configured();
  CHECK(router.reg_write(policer_address(0, 3), 2));
  CHECK(router.reg_write(policer_address(0, 5), 2));
  configure_bucket(router, 0, 2, true, 0, 100);
  configure_bucket(router, 0, 4, true, 0, 100);
  Policing policing{1000, true};
  CHECK(router.eth_in(0, frame_from(kInstrument, 46), false, &policing).accepted);
  policing.refill_cycle += kMinimumGap;
  CHECK_EQ(router.eth_in(0, frame_from(kCamera, 46), false, &policing).drop_cause, cause::kPoliced);
  CHECK_EQ(router.policer[0].bucket[2].drops, 1u);

  // the camera moves to its own bucket
  CHECK(router.reg_write(policer_address(0, 5), 4));
  policing.refill_cycle += kMinimumGap;
  CHECK(router.eth_in(0, frame_from(kCamera, 46), false, &policing).accepted);
  CHECK_EQ(router.policer[0].refilled(4, policing.refill_cycle), full(42));
  CHECK_EQ(router.policer[0].refilled(2, policing.refill_cycle), full(42));
}

TEST(policer_router_earlier_failures_leave_buckets) {
  Router router = configured();
  for (int b = 0; b < kBuckets; ++b) configure_bucket(router, 0, b, true, 67, 100);
  CHECK(router.reg_write(policer_address(0, 3), 2));
  const Policing first{1000, true};
  CHECK(router.eth_in(0, frame_from(kInstrument, 46), false, &first).accepted);
  const PortPolicer before = router.policer[0];

  Bytes bad_fcs = frame_from(kInstrument, 46);
  bad_fcs[40] ^= 0x04;
  Bytes runt = frame_from(kInstrument, 45);
  struct Case {
    Bytes frame;
    bool receive_error;
    int expected;
  };
  const Case cases[] = {
      {bad_fcs, false, cause::kBadCheck},
      {frame_from(kStranger, 46), false, cause::kUnknownSource},
      {frame_from(kInstrument, 46, 0x0800), false, cause::kEtherType},
      {runt, false, cause::kLength},
      {frame_from(kInstrument, 46), true, cause::kReceiveError},
  };
  uint64_t t = 5000;
  for (const Case& c : cases) {
    const Policing policing{t, true};
    const IngressResult result = router.eth_in(0, c.frame, c.receive_error, &policing);
    CHECK(!result.accepted);
    CHECK_EQ(result.drop_cause, c.expected);
    for (int b = 0; b < kBuckets; ++b) CHECK(same_state(before.bucket[b], router.policer[0].bucket[b]));
    t += 100000;
  }
  CHECK_EQ(router.counters.at(counter_index(0, cause::kPoliced)), 0u);
}

TEST(policer_router_disabled_bucket_passes) {
  Router router = configured();
  CHECK(router.reg_write(policer_address(0, 3), 6));
  configure_bucket(router, 0, 6, false, 0, 0);
  const Bucket before = router.policer[0].bucket[6];
  const Policing policing{1000, true};
  CHECK(router.eth_in(0, frame_from(kInstrument, 46), false, &policing).accepted);
  CHECK(router.eth_in(0, frame_from(kInstrument, 46)).accepted);
  CHECK(same_state(before, router.policer[0].bucket[6]));
  CHECK_EQ(router.counters.get(0, cause::kCommitted), 2u);
}

TEST(policer_router_register_block) {
  Router router;
  uint32_t data = 0;
  for (int eth = 0; eth < kNumEth; ++eth) {
    CHECK(router.reg_write(policer_address(eth, 9), 20 + eth));
    CHECK(router.reg_write(policer_address(eth, control_offset(20 + eth)), kEnable | uint32_t(100 * eth + 1)));
    CHECK(router.reg_write(policer_address(eth, depth_offset(20 + eth)), uint32_t(3000 + eth)));
  }
  for (int eth = 0; eth < kNumEth; ++eth) {
    const int b = 20 + eth;
    CHECK_EQ(router.policer[eth].entry_bucket[9], b);
    CHECK(router.policer[eth].bucket[b].enable);
    CHECK_EQ(router.policer[eth].bucket[b].rate, uint32_t(100 * eth + 1));
    CHECK_EQ(router.policer[eth].bucket[b].depth, uint32_t(3000 + eth));
    CHECK(router.reg_read(policer_address(eth, 9), data));
    CHECK_EQ(data, uint32_t(b));
    CHECK(router.reg_read(policer_address(eth, control_offset(b)), data));
    CHECK_EQ(data, kEnable | uint32_t(100 * eth + 1));
    CHECK(router.reg_read(policer_address(eth, depth_offset(b)), data));
    CHECK_EQ(data, uint32_t(3000 + eth));
    for (int other = 0; other < kNumEth; ++other)
      if (other != eth) CHECK(!router.policer[other].bucket[b].enable);
  }
  CHECK_EQ(policer_address(2, control_offset(5)), 0x1C4A);

  // drop counter: read-only, and any write clears it
  router.policer[3].bucket[31].drops = 77;
  CHECK(router.reg_read(0x1D9F, data));
  CHECK_EQ(data, 77u);
  CHECK(router.reg_read(0x1D9F, data));
  CHECK_EQ(data, 77u);
  CHECK(router.reg_writable(0x1D9F));
  CHECK(router.reg_write(0x1D9F, 0x12345678));
  CHECK_EQ(router.policer[3].bucket[31].drops, 0u);

  // unmapped
  for (uint16_t address : {0x1A20, 0x1A3F, 0x1AA0, 0x1AFF, 0x1B20, 0x1DFF, 0x1E00, 0x02E0}) {
    CHECK(!router.reg_read(address, data));
    CHECK(!router.reg_write(address, 1));
  }
  CHECK(router.reg_read(0x02DF, data));
}

TEST(policer_router_control_reset) {
  Router router = configured();
  for (int eth = 0; eth < kNumEth; ++eth) {
    CHECK(router.reg_write(policer_address(eth, 3), 2));
    configure_bucket(router, eth, 2, true, 67, 100);
    router.policer[eth].bucket[2].drops = 5;
  }
  const Policing policing{1000, true};
  CHECK(router.eth_in(0, frame_from(kInstrument, 46), false, &policing).accepted);
  CHECK_EQ(router.policer[0].refilled(2, 1000), full(42));
  router.reset_control_domain();
  for (int eth = 0; eth < kNumEth; ++eth) {
    CHECK(router.policer[eth].bucket[2].enable);
    CHECK_EQ(router.policer[eth].bucket[2].rate, 67u);
    CHECK_EQ(router.policer[eth].bucket[2].depth, 100u);
    CHECK_EQ(router.policer[eth].bucket[2].drops, 5u);
    CHECK_EQ(router.policer[eth].entry_bucket[3], 2);
  }

  // the control reset also resets the Ethernet domain, which fills the buckets
  CHECK_EQ(router.policer[0].refilled(2, 0), full(100));
  const Policing after_reset{5, true};
  CHECK(router.eth_in(0, frame_from(kInstrument, 46), false, &after_reset).accepted);
}

TEST(policer_counter_map_and_housekeeping) {
  CHECK_EQ(kNumCounters, 224);
  for (int eth = 0; eth < kNumEth; ++eth)
    for (int c = cause::kPoliced; c <= cause::kEgressDisabled; ++c)
      CHECK_EQ(counter_index(eth, c), 208 + 4 * eth + (c - 16));
  CHECK_EQ(counter_index(2, cause::kBadCheck), 34);
  CHECK_EQ(counter_index(7, cause::kDestinationDown), 123);
  CHECK_EQ(counter_index(12, 15), 207);
  CHECK_EQ(counter_index(1, cause::kPoliced), 0x02D4 - 0x0200);

  Router router;
  router.route[kHousekeepingRidDefault] = RouteEntry{1u << 10, 0};
  router.counters.add(3, cause::kEgressDisabled, 5);
  router.counters.add(0, cause::kPoliced, 9);
  router.counters.add(12, 15, 3);
  CHECK_EQ(router.counters.at(223), 5u);
  CHECK_EQ(router.counters.at(208), 9u);
  CHECK_EQ(router.counters.at(207), 3u);
  CHECK_EQ(router.counters.at(16), 0u);
  uint32_t data = 0;
  CHECK(router.reg_read(0x02DF, data));
  CHECK_EQ(data, 5u);

  // The model leaves the counter words at 0 and masks them, because their values depend on when the packet
  // is built, so only the layout is checked here.
  const IngressResult packet = router.housekeeping();
  CHECK_EQ(packet.packet.length(), 932);
  CHECK_EQ(packet.packet.length(), 12 + 8 + 228 * 4);
  CHECK_EQ(get32(packet.packet.payload, 8), 0x484B0000u);
  CHECK_EQ(packet.deliveries.size(), 1u);
  for (const Delivery& delivery : packet.deliveries) {
    CHECK_EQ(delivery.destination, 10);
    CHECK_EQ(delivery.image.size(), 4u + 920 + 2);
    const size_t word0 = 4 + 8;
    CHECK_EQ(delivery.mask[word0], 0xFF);
    CHECK_EQ(delivery.mask[word0 + 4 * 4], 0);
    CHECK_EQ(delivery.mask[word0 + 4 * 227 + 3], 0);
    CHECK_EQ(delivery.mask[word0 + 4 * 228 + 1], 0);
  }
}

// Token buckets of one Ethernet port's policer
#pragma once
#include <array>
#include <cstdint>

namespace rimini {

constexpr int kBuckets = 32;
constexpr int kRateFractionBits = 20;
constexpr uint32_t kRateMask = (1u << 21) - 1;
constexpr uint32_t kDepthMask = (1u << 19) - 1;
// a bucket idle this many clk_eth cycles or more reads as full
constexpr uint64_t kIdleFull = uint64_t(1) << 32;

struct Bucket {
  bool enable = false;
  uint32_t rate = 0;   // 2^-20 bytes per clk_eth cycle
  uint32_t depth = 0;  // bytes
  uint64_t tokens = 0; // 2^-20 bytes
  uint64_t stamp = 0;  // cycle of the last update
  bool full = true;
  uint32_t drops = 0;
};

enum class PoliceVerdict { NotPoliced, Pass, Drop };

class PortPolicer {
 public:
  std::array<uint8_t, 32> entry_bucket{};  // by CAM entry
  std::array<Bucket, kBuckets> bucket{};

  // Register words by offset in the port's policer block (0x00-0x1F entry bucket, 0x40 + 2b control,
  // 0x41 + 2b depth, 0x80 + b drops). A write or clear is applied when it lands; reads do not change state,
  // except read_clear on a drop counter. Unmapped offsets return false.
  bool write(uint32_t offset, uint32_t data);
  bool read(uint32_t offset, uint32_t& data) const;
  bool read_clear(uint32_t offset, uint32_t& data);
  static bool mapped(uint32_t offset);
  static bool drop_counter(uint32_t offset);

  // Tokens after a refill at cycle t, without changing the bucket.
  uint64_t refilled(int b, uint64_t t) const;

  // One frame that passed every earlier check: bucket b, refill instant t in clk_eth cycles since the end of
  // the last Ethernet reset (not wrapped), packet length in bytes, and whether the port had room to commit it
  // if it passes. Updates the bucket and its drop counter as the specification gives.
  PoliceVerdict decide(int b, uint64_t t, uint32_t length, bool room);

  // Ethernet reset: every bucket full, the time count restarts (the caller's cycles restart from 0).
  void reset_ethernet();
  // Control reset: settings, entry buckets and drop counters kept, every bucket full.
  void reset_control();
};

}  // namespace rimini

#include "policer.h"

namespace rimini {

namespace {

constexpr uint32_t kEntryBase = 0x00;
constexpr uint32_t kSettingsBase = 0x40;
constexpr uint32_t kDropsBase = 0x80;

bool is_entry(uint32_t offset) { return offset >= kEntryBase && offset < kEntryBase + 32; }
bool is_settings(uint32_t offset) { return offset >= kSettingsBase && offset < kSettingsBase + 2 * kBuckets; }
bool is_drops(uint32_t offset) { return offset >= kDropsBase && offset < kDropsBase + kBuckets; }

}  // namespace

bool PortPolicer::mapped(uint32_t offset) { return is_entry(offset) || is_settings(offset) || is_drops(offset); }

bool PortPolicer::drop_counter(uint32_t offset) { return is_drops(offset); }

bool PortPolicer::write(uint32_t offset, uint32_t data) {
  if (is_entry(offset)) {
    entry_bucket[offset - kEntryBase] = static_cast<uint8_t>(data & (kBuckets - 1));
    return true;
  }
  if (is_settings(offset)) {
    Bucket& target = bucket[(offset - kSettingsBase) / 2];
    if ((offset - kSettingsBase) % 2 == 0) {
      target.enable = data >> 31;
      target.rate = data & kRateMask;
    } else {
      target.depth = data & kDepthMask;
    }
    target.full = true;
    return true;
  }
  if (is_drops(offset)) {
    bucket[offset - kDropsBase].drops = 0;
    return true;
  }
  return false;
}

bool PortPolicer::read(uint32_t offset, uint32_t& data) const {
  data = 0;
  if (is_entry(offset)) {
    data = entry_bucket[offset - kEntryBase];
    return true;
  }
  if (is_settings(offset)) {
    const Bucket& source = bucket[(offset - kSettingsBase) / 2];
    data = (offset - kSettingsBase) % 2 == 0 ? (uint32_t(source.enable) << 31) | source.rate : source.depth;
    return true;
  }
  if (is_drops(offset)) {
    data = bucket[offset - kDropsBase].drops;
    return true;
  }
  return false;
}

bool PortPolicer::read_clear(uint32_t offset, uint32_t& data) {
  if (!read(offset, data)) return false;
  if (is_drops(offset)) bucket[offset - kDropsBase].drops = 0;
  return true;
}

// An age below 2^32 times a rate below 2^21 stays under 2^53, so the sum fits 64 bits.
uint64_t PortPolicer::refilled(int b, uint64_t t) const {
  const Bucket& source = bucket.at(b);
  const uint64_t capacity = uint64_t(source.depth) << kRateFractionBits;
  const uint64_t age = t - source.stamp;
  if (source.full || age >= kIdleFull) return capacity;
  const uint64_t tokens = source.tokens + uint64_t(source.rate) * age;
  return tokens < capacity ? tokens : capacity;
}

PoliceVerdict PortPolicer::decide(int b, uint64_t t, uint32_t length, bool room) {
  Bucket& target = bucket.at(b);
  if (!target.enable) return PoliceVerdict::NotPoliced;

  const uint64_t tokens = refilled(b, t);
  const uint64_t cost = uint64_t(length) << kRateFractionBits;
  const bool pass = tokens >= cost;

  target.stamp = t;
  target.full = false;
  target.tokens = pass && room ? tokens - cost : tokens;
  if (!pass) ++target.drops;
  return pass ? PoliceVerdict::Pass : PoliceVerdict::Drop;
}

void PortPolicer::reset_ethernet() {
  for (Bucket& target : bucket) target.full = true;
}

// the control reset keeps every setting and resets the Ethernet domain with the rest
void PortPolicer::reset_control() { reset_ethernet(); }

}  // namespace rimini

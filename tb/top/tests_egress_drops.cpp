// Ethernet egress drops: a port disabled while packets wait, packets too long for a frame, and an egress
// offered more than it can send
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "Vrimini_top.h"
#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;
namespace reg = rimini::reg;

// counter index as the specification gives it, apart from the model's own mapping
int counter_at(int port, int cause_index) {
  return cause_index < 16 ? port * 16 + cause_index : 208 + 4 * port + (cause_index - 16);
}

uint16_t control_address(int eth) {
  return static_cast<uint16_t>(reg::kPortSettings + eth * reg::kPortStride + reg::kPortControl);
}

// Frame starts at one port's TX_CTL pin, so a frame is seen from its first byte and not only at its end
class FrameStarts {
 public:
  FrameStarts(Env& env, int eth) : env_(env), eth_(eth) {
    env.watchers.push_back([this] { watch(); });
  }
  ~FrameStarts() { env_.watchers.pop_back(); }
  uint64_t count = 0;
  Time last = 0;

 private:
  uint8_t pin() const {
    switch (eth_) {
      case 0: return env_.top->eth0_tx_ctl;
      case 1: return env_.top->eth1_tx_ctl;
      case 2: return env_.top->eth2_tx_ctl;
      default: return env_.top->eth3_tx_ctl;
    }
  }
  void watch() {
    const bool high = pin() & 1;
    if (high && !high_) {
      ++count;
      last = env_.now();
    }
    high_ = high;
  }
  Env& env_;
  int eth_;
  bool high_ = false;
};

// counter deltas between two reads of all 224, each against its expected value
struct Deltas {
  Env& env;
  const std::vector<uint32_t>& before;
  const std::vector<uint32_t>& after;
  bool check(int port, int cause_index, uint32_t expected, const char* what) {
    const int index = counter_at(port, cause_index);
    const uint32_t delta = after[index] - before[index];
    if (delta == expected) return true;
    char line[200];
    std::snprintf(line, sizeof line, "%s: counter %d (port %d, cause %d) rose by %u, expected %u", what, index, port,
                  cause_index, delta, expected);
    env.fail(line);
    return false;
  }
};

// Ethernet 2 is disabled while its frame of a jumbo from Ethernet 1 is on the wire and two packets of board
// link 0 wait behind it in the egress. The jumbo's frame completes, the two are dropped under cause 19 and
// never reach the pins, and a packet sent once the port is out of the port-up mask is dropped at its source.
// Enabled again, the port delivers the next packets intact.
void disabled_while_waiting(Env& env) {
  constexpr int kEth = 2;
  const int board_port = kLink0 + 0;
  Traffic traffic(env);
  Flow& jumbo = traffic.add(1, port_bit(kEth), 2);
  Flow& board = traffic.add(board_port, port_bit(kEth), 2);
  traffic.program();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  FrameStarts starts(env, kEth);
  const uint64_t frames_before = env.phy[kEth]->frames_received;
  const uint64_t errors_before = env.tx_errors[kEth];

  const int jumbo_tag = traffic.send(jumbo, 9018);
  if (!env.run_until([&] { return starts.count > 0; }, 400 * kUs, 100 * kNs)) {
    env.fail("the jumbo's frame never started at Ethernet 2");
    return;
  }
  const Time jumbo_start = starts.last;

  // two packets wait behind the jumbo's frame
  const std::vector<int> waiting = {traffic.send(board, 100), traffic.send(board, 333)};
  env.run_until([&] { return env.sent_end.count(waiting.back()) > 0; }, 50 * kUs, 100 * kNs);
  env.run(5 * kUs);
  env.scoreboard.mark_optional(board_port, kEth);

  const Time write_sent = env.now();
  env.reg_write(control_address(kEth), {0});
  if (!env.flush_writes()) return;
  const Time write_answered = env.now();
  const bool reached = starts.count == 1 && env.phy[kEth]->frames_received == frames_before;
  say(env, "jumbo frame started at Ethernet 2 at %.1f us; the waiting packets' last bytes %.1f us after it; disable "
      "write sent %.1f us and answered %.1f us after it", jumbo_start / 1e6,
      (double(env.sent_end[waiting.back()]) - double(jumbo_start)) / 1e6, (double(write_sent) - double(jumbo_start)) / 1e6,
      (double(write_answered) - double(jumbo_start)) / 1e6);
  if (!reached) {
    env.fail("the jumbo's frame had ended before the disable write was answered, so the case was not reached");
    return;
  }

  // the port has left the port-up mask within 1 us of the write
  env.run(2 * kUs);
  const int late_tag = traffic.send(board, 150);
  env.run_until([&] { return env.delivery(jumbo_tag, kEth) != nullptr && env.sent_end.count(late_tag) > 0; }, 200 * kUs,
                200 * kNs);
  env.run(100 * kUs);

  const uint64_t frames_disabled = env.phy[kEth]->frames_received - frames_before;
  say(env, "while disabled: %llu frame starts and %llu frames at Ethernet 2, jumbo %s",
      static_cast<unsigned long long>(starts.count), static_cast<unsigned long long>(frames_disabled),
      env.delivery(jumbo_tag, kEth) ? "delivered" : "missing");
  if (!env.delivery(jumbo_tag, kEth)) env.fail("the frame in progress when the port was disabled did not complete");
  if (starts.count != 1 || frames_disabled != 1) env.fail("Ethernet 2 sent more than the frame in progress");
  for (int tag : waiting)
    if (env.latency_us(tag, kEth) >= 0) env.fail("a packet that waited in the egress left the pins");
  if (env.tx_errors[kEth] != errors_before) env.fail("Ethernet 2 cut a frame with TX_ER");

  // the model has no egress timing, so the two waiting packets are named to it as drops
  for (int tag : waiting)
    for (uint64_t id : env.deliveries_of[tag]) {
      rimini::Delivery dropped;
      dropped.id = id;
      dropped.destination = env.timings[id].destination;
      if (!env.model.eth_egress_discard(dropped, cause::kEgressDisabled)) env.fail("the model refused the drop");
    }

  std::vector<uint32_t> disabled;
  if (!read_counters(env, disabled)) return;
  Deltas first{env, before, disabled};
  first.check(kEth, cause::kEgressDisabled, 2, "disabled while waiting");
  first.check(kEth, cause::kEgressNoRoom, 0, "disabled while waiting");
  first.check(kEth, cause::kEgressTooLong, 0, "disabled while waiting");
  first.check(kEth, cause::kPoliced, 0, "disabled while waiting");
  first.check(kEth, cause::kSent, 1, "disabled while waiting");
  first.check(1, cause::kCommitted, 1, "disabled while waiting");
  first.check(1, cause::kGranted, 1, "disabled while waiting");
  first.check(board_port, cause::kCommitted, 3, "disabled while waiting");
  first.check(board_port, cause::kGranted, 2, "disabled while waiting");
  first.check(board_port, cause::kDestinationDown, 1, "disabled while waiting");
  first.check(board_port, cause::kNoDestination, 1, "disabled while waiting");
  first.check(board_port, cause::kEgressDiscard, 0, "disabled while waiting");

  // enabled again
  env.reg_write(control_address(kEth), {1});
  if (!env.flush_writes()) return;
  env.run(2 * kUs);
  const std::vector<int> after_tags = {traffic.send(board, 200), traffic.send(jumbo, 1518), traffic.send(board, 13),
                                       traffic.send(jumbo, 64)};
  finish(env, 1000 * kUs);
  for (int tag : after_tags)
    if (env.latency_us(tag, kEth) < 0) env.fail("a packet sent after the port was enabled again did not come out");
  std::vector<uint32_t> enabled;
  if (!read_counters(env, enabled)) return;
  Deltas second{env, disabled, enabled};
  second.check(kEth, cause::kEgressDisabled, 0, "enabled again");
  second.check(kEth, cause::kSent, 4, "enabled again");
  say(env, "Ethernet 2: counter %d (cause 19) rose by %u in all, cause 1 by %u", counter_at(kEth, cause::kEgressDisabled),
      enabled[counter_at(kEth, cause::kEgressDisabled)] - before[counter_at(kEth, cause::kEgressDisabled)],
      enabled[counter_at(kEth, cause::kSent)] - before[counter_at(kEth, cause::kSent)]);
}
TopTestRegistrar disabled_while_waiting_test("tb_egress_disabled_waiting", false, 3600, disabled_while_waiting);

// Board packets of 9,211 and 9,216 bytes for Ethernet 1 to 3 lose that destination at the route lookup, so no
// Ethernet egress ever holds a packet too long for a frame. The 9,210-byte packet leaves as a 9,216-byte frame.
void too_long(Env& env) {
  Traffic traffic(env);
  std::vector<Flow*> unicast, multicast;
  for (int e = 1; e < 4; ++e) {
    unicast.push_back(&traffic.add(kLink0 + e, port_bit(e), e));
    multicast.push_back(&traffic.add(kLink0 + e, port_bit(e) | port_bit(kLink0 + 4 + e % 2), e));
  }
  traffic.program();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  uint64_t frames[4] = {};
  size_t longest[4] = {};
  env.on_image = [&](int port, const Bytes& image, Time, Time) {
    if (!rimini::is_eth(port)) return;
    ++frames[port];
    longest[port] = std::max(longest[port], image.size());
  };

  for (int k = 0; k < 3; ++k) {
    traffic.send(*unicast[k], 9211);
    traffic.send(*unicast[k], 9216);
    traffic.send(*multicast[k], 9216);
    traffic.send(*unicast[k], 9210);
  }
  finish(env, 2000 * kUs);
  env.on_image = nullptr;

  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  Deltas deltas{env, before, after};
  for (int e = 1; e < 4; ++e) {
    const int source = kLink0 + e;
    deltas.check(e, cause::kEgressTooLong, 0, "too long for a frame");
    deltas.check(e, cause::kEgressNoRoom, 0, "too long for a frame");
    deltas.check(e, cause::kEgressDisabled, 0, "too long for a frame");
    deltas.check(e, cause::kSent, 1, "too long for a frame");
    deltas.check(source, cause::kCommitted, 4, "too long for a frame");
    deltas.check(source, cause::kOversize, 3, "too long for a frame");
    deltas.check(source, cause::kNoDestination, 2, "too long for a frame");
    deltas.check(source, cause::kGranted, 2, "too long for a frame");
    say(env, "Ethernet %d: %llu frame at the pins, %zu bytes; counter %d (cause 18) rose by %u", e,
        static_cast<unsigned long long>(frames[e]), longest[e], counter_at(e, cause::kEgressTooLong),
        after[counter_at(e, cause::kEgressTooLong)] - before[counter_at(e, cause::kEgressTooLong)]);
    if (frames[e] != 1 || longest[e] != size_t(rimini::kMaxFrameEth))
      env.fail("Ethernet " + std::to_string(e) + " did not send exactly one frame of 9,216 bytes");
  }
}
TopTestRegistrar too_long_test("tb_egress_too_long", false, 3600, too_long);

// Five sources offer Ethernet 2 a jumbo and two short packets each at once, one of them a multicast that also
// goes to link 3. The egress holds one maximum packet and the start of the next, and a transfer moves only
// while its destinations have room, so every packet waits in its source and none is dropped for lack of room.
void no_room_waits(Env& env) {
  constexpr int kEth = 2;
  Traffic traffic(env);
  Flow& from_eth1 = traffic.add(1, port_bit(kEth), 2);
  Flow& from_eth3 = traffic.add(3, port_bit(kEth), 2);
  Flow& from_link0 = traffic.add(kLink0 + 0, port_bit(kEth), 2);
  Flow& from_link1 = traffic.add(kLink0 + 1, port_bit(kEth), 2);
  Flow& from_link2 = traffic.add(kLink0 + 2, port_bit(kEth) | port_bit(kLink0 + 3), 2);
  traffic.program();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  env.start_level_sampling();
  FrameStarts starts(env, kEth);
  Time first_start = 0, last_end = 0, widest_gap = 0;
  env.on_image = [&](int port, const Bytes&, Time start, Time end) {
    if (port != kEth) return;
    if (!first_start) first_start = start;
    else widest_gap = std::max(widest_gap, start - last_end);
    last_end = end;
  };

  std::vector<int> tags;
  tags.push_back(traffic.send(from_eth1, 9018));
  tags.push_back(traffic.send(from_eth3, 9216));
  tags.push_back(traffic.send(from_link0, 9210));
  tags.push_back(traffic.send(from_link1, 9000));
  tags.push_back(traffic.send(from_link2, 8000));
  for (int round = 0; round < 2; ++round) {
    tags.push_back(traffic.send(from_eth1, 64 + 700 * round));
    tags.push_back(traffic.send(from_eth3, 1518));
    tags.push_back(traffic.send(from_link0, 13 + 400 * round));
    tags.push_back(traffic.send(from_link1, 2000));
    tags.push_back(traffic.send(from_link2, 100));
  }
  finish(env, 3000 * kUs);
  env.on_image = nullptr;

  int delivered = 0;
  for (int tag : tags) delivered += env.latency_us(tag, kEth) >= 0;
  // the egress buffer of Ethernet 2, whatever the simulator made of the brackets of its generate name
  uint64_t lowest = ~uint64_t(0);
  for (const auto& [scope, free_words] : env.lowest_free())
    if (scope.find("g_eth") != std::string::npos && scope.find(".egress.") != std::string::npos &&
        (scope.find("[2]") != std::string::npos || scope.find("__BRA__2__KET__") != std::string::npos))
      lowest = std::min(lowest, free_words);
  if (lowest == ~uint64_t(0)) env.fail("the free-word count of Ethernet 2's egress buffer was not found");
  say(env, "Ethernet 2: %d of %zu packets delivered in %llu frames from %.1f to %.1f us, widest gap between frames "
      "%.0f ns; lowest free words in its egress buffer %llu of 2,560", delivered, tags.size(),
      static_cast<unsigned long long>(starts.count), first_start / 1e6, last_end / 1e6, widest_gap / 1e3,
      static_cast<unsigned long long>(lowest));
  if (delivered != static_cast<int>(tags.size())) env.fail("a packet for Ethernet 2 did not come out");

  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  Deltas deltas{env, before, after};
  deltas.check(kEth, cause::kEgressNoRoom, 0, "egress offered more than it sends");
  deltas.check(kEth, cause::kEgressDisabled, 0, "egress offered more than it sends");
  deltas.check(kEth, cause::kEgressTooLong, 0, "egress offered more than it sends");
  deltas.check(kEth, cause::kSent, static_cast<uint32_t>(tags.size()), "egress offered more than it sends");
  deltas.check(kLink0 + 3, cause::kSent, 3, "egress offered more than it sends");
  for (int source : {1, 3, kLink0 + 0, kLink0 + 1, kLink0 + 2}) {
    deltas.check(source, cause::kGranted, 3, "egress offered more than it sends");
    deltas.check(source, cause::kNoDestination, 0, "egress offered more than it sends");
    deltas.check(source, cause::kDestinationDown, 0, "egress offered more than it sends");
  }
}
TopTestRegistrar no_room_test("tb_egress_no_room_waits", false, 3600, no_room_waits);

}  // namespace
}  // namespace tb

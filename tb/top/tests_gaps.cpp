// Scheduler cases at the edge of the specification's bounds: the flush from an in-order source and the
// multicast whose set holds two links
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>

#include "registry.h"
#include "setup.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace tb {
namespace {

namespace cause = rimini::cause;

constexpr double kCoreCycleNs = 1000.0 / 90.0;

// A public signal found once, so that a watcher can read it after every evaluation
class Watched {
 public:
  Watched(Env& env, const std::string& path) {
    const size_t dot = path.rfind('.');
    const VerilatedScope* scope = env.context->scopeFind(("top.rimini_top." + path.substr(0, dot)).c_str());
    const VerilatedVar* var = scope ? scope->varFind(path.substr(dot + 1).c_str()) : nullptr;
    if (var) {
      data_ = static_cast<const uint8_t*>(var->datap());
      bytes_ = var->entSize();
    } else {
      env.fail("signal rimini_top." + path + " is not public or does not exist");
    }
  }
  bool ok() const { return data_ != nullptr; }
  bool bit(int index) const { return data_ && size_t(index / 8) < bytes_ && (data_[index / 8] >> (index % 8) & 1); }
  uint64_t value() const {
    uint64_t result = 0;
    if (data_) std::memcpy(&result, data_, std::min<size_t>(bytes_, 8));
    return result;
  }

 private:
  const uint8_t* data_ = nullptr;
  size_t bytes_ = 0;
};

// keeps at most the given number of packets of a flow in the router
struct Feeder {
  Flow* flow;
  size_t size;
  int destination;
  int depth;
  std::vector<int> tags;
};

void feed(Env& env, Traffic& traffic, Feeder& feeder) {
  int waiting = 0;
  for (int tag : feeder.tags)
    if (env.latency_us(tag, feeder.destination) < 0) ++waiting;
  if (waiting >= feeder.depth) return;
  const int source = feeder.flow->source;
  if (rimini::is_eth(source) ? !env.phy[source]->idle() : env.board[source - kLink0]->queued_frames() > 0) return;
  feeder.tags.push_back(traffic.send(*feeder.flow, feeder.size));
}

// Two links kept in the conflict of a multicast whose set holds both. Ethernet 1 sends jumbo unicasts to link 0
// and Ethernet 2 to link 1, each timed to end just after its link falls idle, and the two start half a period
// apart, so that each unicast is fresh and meets the other link busy. Each link is then busy for about 52 us of
// every 95 us and the two are never free together. Every change of the reservation's holder is kept, at the
// evaluation that shows it.
class ConflictTraffic {
 public:
  ConflictTraffic(Env& env, Traffic& traffic)
      : env_(env), traffic_(traffic), busy_(env, "switching.busy"), idle_(env, "switching.link_idle"),
        holder_(env, "switching.res_holder") {
    links_[0] = Link{1, kLink0 + 0, &traffic.add(1, port_bit(kLink0 + 0))};
    links_[1] = Link{2, kLink0 + 1, &traffic.add(2, port_bit(kLink0 + 1))};
  }
  bool ok() const { return busy_.ok() && idle_.ok() && holder_.ok(); }

  struct Link {
    int eth = 0;
    int port = 0;
    Flow* flow = nullptr;
    Time started = 0;     // last transfer start on the link
    Time idle_after = 0;  // transfer start to the link's idle flag, as last measured
    Time sent_for = 0;    // transfer start that the last unicast was paced from
    Time busy_for = 0;
    std::vector<int> tags;
    std::vector<Time> idle_edges;
  };
  Link links_[2];
  std::vector<std::pair<Time, uint64_t>> holders;
  Time free_total = 0;
  int free_spans = 0;
  bool pacing = true;

  void start() {
    env_.watchers.push_back([this] { watch(); });
    links_[0].tags.push_back(traffic_.send(*links_[0].flow, 9216));
    env_.run(47 * kUs);
    links_[1].tags.push_back(traffic_.send(*links_[1].flow, 9216));
  }
  void stop() { env_.watchers.pop_back(); }
  bool busy(int k) const { return busy_.bit(links_[k].port); }
  uint64_t holder() const { return holder_.value(); }

  // The link is idle 8 cycles after its FIFO empties, and a unicast's frame must end after that and be filed
  // before the other link's transfer ends.
  void pace() {
    if (!pacing) return;
    const Time frame_time = (8 + 9216) * 8 * kNs;
    const Time margin = 1500 * kNs;
    for (Link& link : links_) {
      if (!link.started) continue;
      const Time idle_after = link.idle_after ? link.idle_after : 93300 * kNs;
      const Time due = link.started + idle_after + margin - frame_time;
      if (link.sent_for != link.started && env_.now() >= due && env_.phy[link.eth]->idle()) {
        link.sent_for = link.started;
        link.tags.push_back(traffic_.send(*link.flow, 9216));
      }
    }
  }
  template <typename Predicate>
  bool run_until(Predicate done, Time timeout) {
    return env_.run_until([&] {
      pace();
      return done();
    }, timeout, 100 * kNs);
  }

  // unicasts whose last byte came in [from, to], with the worst start after it, and up to six late ones listed
  int judge(Time from, Time to, double& worst) {
    int judged = 0, listed = 0;
    worst = 0;
    for (Link& link : links_)
      for (int tag : link.tags) {
        auto it = env_.sent_end.find(tag);
        if (it == env_.sent_end.end() || it->second < from || it->second > to) continue;
        const double us = env_.latency_us(tag, link.port);
        ++judged;
        worst = us < 0 ? 1e9 : std::max(worst, us);
        if (us >= 0 && us < 3.0) continue;
        Time edge = 0;
        for (Time t : link.idle_edges)
          if (t <= it->second) edge = t;
        if (listed++ < 6)
          say(env_, "unicast for link %d ended %.2f us after the link's last idle edge and started %.2f us after its last "
              "byte", link.port - kLink0, (double(it->second) - double(edge)) / 1e6, us);
      }
    return judged;
  }

 private:
  void watch() {
    const uint64_t now_holder = holder_.value();
    if (holders.empty() || holders.back().second != now_holder) holders.emplace_back(env_.now(), now_holder);
    for (int k = 0; k < 2; ++k) {
      Link& link = links_[k];
      const bool is_busy = busy_.bit(link.port);
      const bool is_idle = idle_.bit(link.port - kLink0);
      if (is_busy && !was_busy_[k]) link.started = env_.now();
      if (!is_busy && was_busy_[k]) link.busy_for = env_.now() - link.started;
      if (is_idle && !was_idle_[k] && link.started) {
        link.idle_after = env_.now() - link.started;
        link.idle_edges.push_back(env_.now());
      }
      was_busy_[k] = is_busy;
      was_idle_[k] = is_idle;
    }
    if (!busy(0) && !busy(1) && links_[0].started && links_[1].started) {
      if (!free_since_) free_since_ = env_.now();
    } else if (free_since_) {
      ++free_spans;
      free_total += env_.now() - free_since_;
      free_since_ = 0;
    }
  }

  Env& env_;
  Traffic& traffic_;
  Watched busy_;
  Watched idle_;
  Watched holder_;
  bool was_busy_[2] = {false, false};
  bool was_idle_[2] = {false, false};
  Time free_since_ = 0;
};

// the holder's spans from the given entry of the log on, with their lengths in core cycles
std::string holder_spans(const std::vector<std::pair<Time, uint64_t>>& holders, size_t from, Time until) {
  std::string text;
  for (size_t i = from; i + 1 < holders.size() && holders[i + 1].first <= until; ++i) {
    const double cycles = (double(holders[i + 1].first) - double(holders[i].first)) / (kCoreCycleNs * 1000);
    const uint64_t mask = holders[i].second;
    int port = -1;
    for (int p = 0; p < rimini::kNumPorts; ++p)
      if (mask == port_bit(p)) port = p;
    char item[80];
    std::snprintf(item, sizeof item, "%s%s %.0f cycles", text.empty() ? "" : ", ",
                  !mask ? "none" : port < 0 ? "several" : rimini::is_eth(port) ? ("Ethernet " + std::to_string(port)).c_str()
                                                                               : ("port " + std::to_string(port)).c_str(),
                  cycles);
    text += item;
  }
  return text;
}

// ------------------------------------------------------------------------------------------------------------
// Flush from an in-order source

// Board link 2 holds a jumbo multicast for {Ethernet 1, Ethernet 2} and behind it 64-byte packets for link 4,
// and board 4 powers off. Ethernet 0 and 3 keep Ethernet 1 and 2 busy, and boards 0, 1, 3 and 5 send jumbo
// multicasts for the same pair, which age and hold the reservation in turn, so link 2's multicast waits for
// busy and reserved destinations. Every packet for link 4 must be dropped and counted within 1 ms of the link
// going down.
void inorder_flush(Env& env) {
  Traffic traffic(env);
  const int eth1 = 1, eth2 = 2, source = kLink0 + 2, down_link = 4, down_port = kLink0 + 4;
  const uint16_t pair = port_bit(eth1) | port_bit(eth2);
  std::vector<Feeder> feeders;
  feeders.push_back(Feeder{&traffic.add(0, port_bit(eth1)), 9216, eth1, 2, {}});
  feeders.push_back(Feeder{&traffic.add(3, port_bit(eth2)), 9216, eth2, 2, {}});
  for (int board : {0, 1, 3, 5}) feeders.push_back(Feeder{&traffic.add(kLink0 + board, pair, board % 3), 9210, eth1, 1, {}});
  Flow& multicast = traffic.add(source, pair, 1);
  Flow& small = traffic.add(source, port_bit(down_port));
  traffic.program();
  env.track_board_losses();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;

  Watched events(env, "switching.cnt_event_core");
  Watched aged(env, "switching.aged_valid");
  Watched holder(env, "switching.res_holder");
  if (!events.ok() || !aged.ok() || !holder.ok()) return;

  // the contention settles first, then link 2 sends its multicast and the small packets behind it
  const Time start = env.now();
  while (env.now() < start + 300 * kUs) {
    for (Feeder& feeder : feeders) feed(env, traffic, feeder);
    env.run(500 * kNs);
  }
  const int multicast_tag = traffic.send(multicast, 9210);
  const int smalls = 24;
  std::vector<int> small_tags;
  for (int n = 0; n < smalls; ++n) small_tags.push_back(traffic.send(small, 64, RgmiiSend(), LinkSendOptions(), true));
  if (!env.run_until([&] {
        for (Feeder& feeder : feeders) feed(env, traffic, feeder);
        return env.sent_end.count(small_tags.back()) > 0;
      }, 400 * kUs, 500 * kNs)) {
    env.fail("board 2's packets did not all arrive");
    return;
  }
  const Time committed = env.now();
  while (env.now() < committed + 20 * kUs) {
    for (Feeder& feeder : feeders) feed(env, traffic, feeder);
    env.run(500 * kNs);
  }
  if (env.latency_us(multicast_tag, eth1) >= 0 || env.latency_us(multicast_tag, eth2) >= 0) {
    env.fail("board 2's multicast was granted before the board went down, so the case was not reached");
    return;
  }
  int out_before = 0;
  for (int tag : small_tags) out_before += env.latency_us(tag, down_port) >= 0;

  // source-side drops of link 2 for a destination that is down, seen in the cycle they are counted
  const int down_bit = (source * 8) + 3;
  int dropped = 0;
  bool last = false;
  Time last_drop = 0;
  bool multicast_aged = false;
  Time multicast_aged_at = 0, multicast_held_at = 0;
  env.watchers.push_back([&] {
    const bool now_set = events.bit(down_bit);
    if (now_set && !last) {
      ++dropped;
      last_drop = env.now();
    }
    last = now_set;
    if (!multicast_aged && (aged.value() >> source & 1)) {
      multicast_aged = true;
      multicast_aged_at = env.now();
    }
    if (!multicast_held_at && (holder.value() >> source & 1)) multicast_held_at = env.now();
  });

  const Time off_at = env.now();
  for (int s = 0; s < rimini::kNumPorts; ++s) env.scoreboard.mark_optional(s, down_port);
  env.board[down_link]->power(false);
  if (!env.run_until([&] {
        for (Feeder& feeder : feeders) feed(env, traffic, feeder);
        return !env.board[down_link]->router_clock_running();
      }, 1000 * kUs, 100 * kNs)) {
    env.fail("link 4 did not go down");
    env.watchers.pop_back();
    return;
  }
  const Time down_at = env.link_phy[down_link]->last_far_edge();
  env.model.port_up &= static_cast<uint16_t>(~port_bit(down_port));
  const int owed = smalls - out_before;

  // traffic goes on until every packet for link 4 is dropped, or for 3 ms
  const bool flushed = env.run_until([&] {
    for (Feeder& feeder : feeders) feed(env, traffic, feeder);
    return dropped >= owed;
  }, 3000 * kUs, 200 * kNs);
  env.watchers.pop_back();
  const double flush_us = flushed ? (double(last_drop) - double(down_at)) / 1e6 : -1;
  const double multicast_us = env.latency_us(multicast_tag, eth1);
  auto since_down = [&](Time t) { return t ? (double(t) - double(down_at)) / 1e6 : 0.0; };
  say(env, "board 4 off %.1f us after board 2's packets were in, link 4 down %.3f us later",
      (double(off_at) - double(committed)) / 1e6, (double(down_at) - double(off_at)) / 1e6);
  say(env, "board 2's multicast: aged at %.1f us and took the reservation at %.1f us from link 4 going down (0 if never), "
      "started on Ethernet 1 %.1f us after its last byte", since_down(multicast_aged_at), since_down(multicast_held_at),
      multicast_us);
  say(env, "%d of %d packets for link 4 left before it went down; %d dropped at board 2's engine for a down destination, "
      "the last %.1f us after link 4 went down", out_before, smalls, dropped, flush_us);

  // the board comes back and the counts are settled
  env.board[down_link]->power(true);
  if (!wait_links_up(env, 1000 * kUs)) return;
  env.model.port_up |= port_bit(down_port);
  if (!env.drain(3000 * kUs)) env.check_scoreboard_empty("after the flush");
  env.scoreboard.drop_optional();
  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  auto delta = [&](int port, int kind) { return after[port * 16 + kind] - before[port * 16 + kind]; };
  say(env, "counters: link 2 destination down %u, no destination %u, granted %u; link 4 egress discards %u, down events %u",
      delta(source, cause::kDestinationDown), delta(source, cause::kNoDestination), delta(source, cause::kGranted),
      delta(down_port, cause::kEgressDiscard), delta(down_port, cause::kLinkDown));
  if (delta(source, cause::kDestinationDown) + delta(down_port, cause::kEgressDiscard) != static_cast<uint32_t>(owed))
    env.fail("the packets for link 4 are not each counted once as destination down or egress discard");
  env.counters_skipped = {source * 16 + cause::kDestinationDown, source * 16 + cause::kNoDestination,
                          source * 16 + cause::kGranted, down_port * 16 + cause::kSent,
                          down_port * 16 + cause::kEgressDiscard, down_port * 16 + cause::kLinkDown};
  finish(env, 2000 * kUs);
  if (!flushed) env.fail("the packets for link 4 were not all dropped within 3 ms of the link going down");
  else if (flush_us > 1000) env.fail("the packets for link 4 were dropped more than 1 ms after the link went down");
}
TopTestRegistrar inorder_flush_test("tb_recovery_inorder_flush", false, 3600, inorder_flush);

// The same flush with board 2's older packet a 1,024-byte multicast for {link 0, link 1} in the conflict of two
// links. The multicast ages and holds the reservation, and with no other aged source it takes the reservation
// back at the end of every tenure, so the packets for link 4 behind it wait as long as the unicasts go on. The
// unicasts stop 1.5 ms after link 4 goes down.
void inorder_flush_conflict(Env& env) {
  Traffic traffic(env);
  const int source = kLink0 + 2, down_link = 4, down_port = kLink0 + 4;
  ConflictTraffic conflict(env, traffic);
  Flow& multicast = traffic.add(source, port_bit(kLink0 + 0) | port_bit(kLink0 + 1));
  Flow& small = traffic.add(source, port_bit(down_port));
  traffic.program();
  env.track_board_losses();
  std::vector<uint32_t> before;
  if (!read_counters(env, before)) return;
  Watched events(env, "switching.cnt_event_core");
  if (!conflict.ok() || !events.ok()) return;

  conflict.start();
  conflict.run_until([&] { return false; }, 400 * kUs);
  conflict.run_until([&] { return conflict.busy(0) && !conflict.busy(1); }, 200 * kUs);
  const int multicast_tag = traffic.send(multicast, 1024);
  const int smalls = 24;
  std::vector<int> small_tags;
  for (int n = 0; n < smalls; ++n) small_tags.push_back(traffic.send(small, 64, RgmiiSend(), LinkSendOptions(), true));
  if (!conflict.run_until([&] { return (conflict.holder() >> source & 1) != 0; }, 600 * kUs)) {
    env.fail("board 2's multicast did not take the reservation, so the case was not reached");
    conflict.stop();
    return;
  }
  const size_t first_hold = conflict.holders.size() - 1;
  const Time taken = env.now();
  conflict.run_until([&] { return false; }, 20 * kUs);

  const int down_bit = source * 8 + 3;
  int dropped = 0;
  bool last = false;
  Time last_drop = 0;
  env.watchers.push_back([&] {
    const bool now_set = events.bit(down_bit);
    if (now_set && !last) {
      ++dropped;
      last_drop = env.now();
    }
    last = now_set;
  });
  const Time off_at = env.now();
  for (int s = 0; s < rimini::kNumPorts; ++s) env.scoreboard.mark_optional(s, down_port);
  env.board[down_link]->power(false);
  if (!conflict.run_until([&] { return !env.board[down_link]->router_clock_running(); }, 1000 * kUs)) {
    env.fail("link 4 did not go down");
    env.watchers.pop_back();
    conflict.stop();
    return;
  }
  const Time down_at = env.link_phy[down_link]->last_far_edge();
  env.model.port_up &= static_cast<uint16_t>(~port_bit(down_port));
  int out_before = 0;
  for (int tag : small_tags) out_before += env.latency_us(tag, down_port) >= 0;
  const int owed = smalls - out_before;

  const bool within = conflict.run_until([&] { return dropped >= owed; }, down_at + 1500 * kUs - env.now());
  const Time stopped_at = env.now();
  const int dropped_in_time = dropped;
  conflict.pacing = false;
  const bool flushed = within || env.run_until([&] { return dropped >= owed; }, 2000 * kUs, 200 * kNs);
  env.watchers.pop_back();
  conflict.stop();
  const double flush_us = flushed ? (double(last_drop) - double(down_at)) / 1e6 : -1;
  double worst = 0;
  const int judged = conflict.judge(taken, stopped_at, worst);
  say(env, "board 2's multicast took the reservation %.1f us after its last byte; holders from then until the unicasts "
      "stopped: %s", (double(taken) - double(env.sent_end[multicast_tag])) / 1e6,
      holder_spans(conflict.holders, first_hold, stopped_at).c_str());
  say(env, "link 4 down %.1f us after the multicast took the reservation; %d of %d packets for link 4 dropped by %.1f us "
      "later, when the unicasts stopped; all %d dropped, the last %.1f us after link 4 went down; the multicast started "
      "on link 0 %.1f us after its last byte", (double(down_at) - double(taken)) / 1e6, dropped_in_time, owed,
      (double(stopped_at) - double(down_at)) / 1e6, dropped, flush_us, env.latency_us(multicast_tag, kLink0 + 0));
  say(env, "fresh unicasts for an idle link while the multicast waited: %d, worst %.3f us", judged, worst);

  env.board[down_link]->power(true);
  if (!wait_links_up(env, 1000 * kUs)) return;
  env.model.port_up |= port_bit(down_port);
  if (!env.drain(3000 * kUs)) env.check_scoreboard_empty("after the flush");
  env.scoreboard.drop_optional();
  std::vector<uint32_t> after;
  if (!read_counters(env, after)) return;
  auto delta = [&](int port, int kind) { return after[port * 16 + kind] - before[port * 16 + kind]; };
  if (delta(source, cause::kDestinationDown) + delta(down_port, cause::kEgressDiscard) != static_cast<uint32_t>(owed))
    env.fail("the packets for link 4 are not each counted once as destination down or egress discard");
  env.counters_skipped = {source * 16 + cause::kDestinationDown, source * 16 + cause::kNoDestination,
                          source * 16 + cause::kGranted, down_port * 16 + cause::kSent,
                          down_port * 16 + cause::kEgressDiscard, down_port * 16 + cause::kLinkDown};
  finish(env, 2000 * kUs);
  if (!flushed) env.fail("the packets for link 4 were not all dropped within 2 ms of the unicasts stopping");
  else if (flush_us > 1000)
    env.fail_check("flush_time", flush_us, "the packets for link 4 were dropped more than 1 ms after the link went down");
}
TopTestRegistrar inorder_flush_conflict_test("tb_recovery_inorder_flush_conflict", false, 3600, inorder_flush_conflict);

// ------------------------------------------------------------------------------------------------------------
// Multicast whose set holds two links

// Ethernet 0's 1,518-byte multicast for {link 0, link 1} in the conflict of two links. It ages and holds the
// reservation while every unicast is admitted as a fresh one for an idle link and must start within 3 us. With
// no other aged source it takes the reservation back at once when its tenure ends, so its hold shows as one span
// of whole tenures. Ethernet 3's jumbo for link 0 then arrives while link 0 is busy, waits for the reservation and
// ages, and at the next end of the tenure the reservation passes to it.
void two_link_conflict(Env& env) {
  Traffic traffic(env);
  const int link0 = kLink0 + 0;
  ConflictTraffic conflict(env, traffic);
  Flow& multicast = traffic.add(0, port_bit(kLink0 + 0) | port_bit(kLink0 + 1));
  Flow& late = traffic.add(3, port_bit(link0));
  traffic.program();
  const uint32_t aged_before = read_counter(env, 0, cause::kMulticastAged);
  Watched aged(env, "switching.aged_valid");
  if (!conflict.ok() || !aged.ok()) return;

  conflict.start();
  conflict.run_until([&] { return false; }, 400 * kUs);
  say(env, "links 0 and 1 idle %.2f and %.2f us after a jumbo transfer starts, busy for %.2f and %.2f us; both free "
      "%.2f us in %d spans", conflict.links_[0].idle_after / 1e6, conflict.links_[1].idle_after / 1e6,
      conflict.links_[0].busy_for / 1e6, conflict.links_[1].busy_for / 1e6, conflict.free_total / 1e6,
      conflict.free_spans);

  // the multicast, sent while link 0 is busy
  conflict.run_until([&] { return conflict.busy(0) && !conflict.busy(1); }, 200 * kUs);
  const int multicast_tag = traffic.send(multicast, 1518);
  Time aged_at = 0;
  conflict.run_until([&] {
    if (!aged_at && (aged.value() & 1)) aged_at = env.now();
    return aged_at && conflict.holder() == 1;
  }, 600 * kUs);
  if (!aged_at || conflict.holder() != 1) {
    say(env, "multicast: started %.1f us after its last byte, aged %s, holder %llx", env.latency_us(multicast_tag, link0),
        aged_at ? "yes" : "no", static_cast<unsigned long long>(conflict.holder()));
    env.fail("the multicast did not age and take the reservation, so the case was not reached");
    conflict.stop();
    finish(env, 2000 * kUs);
    return;
  }
  const size_t first_hold = conflict.holders.size() - 1;
  const Time taken = conflict.holders[first_hold].first;

  // through the first end of the tenure, then Ethernet 3's jumbo as a transfer to link 0 starts
  conflict.run_until([&] { return env.now() > taken + 740 * kUs; }, 800 * kUs);
  conflict.run_until([&] { return !conflict.busy(0); }, 200 * kUs);
  conflict.run_until([&] { return conflict.busy(0); }, 200 * kUs);
  const Time late_sent = env.now();
  const int late_tag = traffic.send(late, 9216);
  auto handed_entry = [&] {
    for (size_t i = first_hold; i < conflict.holders.size(); ++i)
      if (conflict.holders[i].second == port_bit(3)) return i;
    return size_t(0);
  };
  const bool handed = conflict.run_until([&] { return handed_entry() != 0; }, 1000 * kUs);
  const Time handed_at = handed ? conflict.holders[handed_entry()].first : env.now();
  const double multicast_at_handoff = env.latency_us(multicast_tag, link0);
  conflict.run_until([&] { return false; }, 20 * kUs);
  conflict.pacing = false;
  env.run_until([&] { return env.latency_us(multicast_tag, link0) >= 0 && env.latency_us(late_tag, link0) >= 0; },
                1000 * kUs, 500 * kNs);
  conflict.stop();

  // the multicast's spans up to the hand-off, in core cycles, each a whole number of tenures
  int tenures = 0;
  bool whole = true;
  for (size_t i = first_hold; i + 1 < conflict.holders.size() && conflict.holders[i + 1].first <= handed_at; ++i)
    if (conflict.holders[i].second == 1) {
      const double cycles = (double(conflict.holders[i + 1].first) - double(conflict.holders[i].first)) / (kCoreCycleNs * 1000);
      const int n = int(cycles / 65536 + 0.5);
      if (n < 1 || std::abs(cycles - 65536.0 * n) > 2) whole = false;
      tenures += n;
    }
  say(env, "holders from the multicast's first hold until 200 us after the hand-off: %s",
      holder_spans(conflict.holders, first_hold, handed_at + 200 * kUs).c_str());
  const double multicast_us = env.latency_us(multicast_tag, link0);
  say(env, "multicast: aged %.1f us after its last byte and took the reservation %.1f us after that; started on link 0 "
      "%.1f us after its last byte", (double(aged_at) - double(env.sent_end[multicast_tag])) / 1e6,
      (double(taken) - double(aged_at)) / 1e6, multicast_us);
  say(env, "Ethernet 3's jumbo for link 0: sent %.1f us after the multicast took the reservation, which passed to it %.1f us "
      "after that; started %.1f us after its last byte", (double(late_sent) - double(taken)) / 1e6,
      handed ? (double(handed_at) - double(taken)) / 1e6 : -1.0, env.latency_us(late_tag, link0));
  finish(env, 2000 * kUs);
  say(env, "aged count of Ethernet 0 rose by %u", read_counter(env, 0, cause::kMulticastAged) - aged_before);

  double worst = 0;
  const int judged = conflict.judge(taken, handed_at, worst);
  say(env, "fresh unicasts for an idle link while the multicast held the reservation: %d, worst %.3f us", judged, worst);
  if (!handed) env.fail("the reservation did not pass to Ethernet 3's aged jumbo");
  if (multicast_at_handoff >= 0) env.fail("the multicast was granted before the hand-off, so the conflict did not hold");
  if (tenures < 2) env.fail("the multicast did not hold the reservation through two tenures");
  if (!whole) env.fail("a hold of the multicast did not end after a whole number of tenures of 65,536 cycles");
  if (!judged) env.fail("no unicast arrived while the multicast held the reservation");
  if (worst >= 3.0) env.fail("a fresh unicast for an idle link took 3 us or more");
}
TopTestRegistrar two_link_conflict_test("tb_unit_two_link_conflict", false, 3600, two_link_conflict);

}  // namespace
}  // namespace tb

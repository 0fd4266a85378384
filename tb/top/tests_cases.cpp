// Scheduler cases from the second review
#include <cstdio>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;

// C1: short packets for both destinations of an aged multicast arrive at line rate; the multicast must
// still be granted within the wait bound
void reservation_starvation(Env& env) {
  Traffic traffic(env);
  Flow& to_eth1 = traffic.add(0, port_bit(1), 1);
  Flow& to_link4 = traffic.add(3, port_bit(kLink0 + 4));
  Flow& multicast = traffic.add(2, port_bit(1) | port_bit(kLink0 + 4), 1);
  traffic.program();
  const Time start = env.now();
  for (int i = 0; i < 12; ++i) {
    traffic.send(to_eth1, 64 + 37 * (i % 5));
    traffic.send(to_link4, 64 + 53 * (i % 4));
  }
  env.run(5 * kUs);
  const int tag = traffic.send(multicast, 300);
  // about 600 us of line-rate short packets towards both destinations
  while (env.now() < start + 600 * kUs) {
    if (env.phy[0]->queued_bytes() < 2000) traffic.send(to_eth1, 64 + 37 * (env.now() / kUs % 5));
    if (env.phy[3]->queued_bytes() < 2000) traffic.send(to_link4, 64 + 53 * (env.now() / kUs % 4));
    env.run(1 * kUs);
  }
  const double wait = env.latency_us(tag, kLink0 + 4);
  char line[100];
  std::snprintf(line, sizeof line, "multicast granted after %.1f us (bound 433 us)", wait);
  env.note(line);
  if (wait < 0 || wait > 433) env.fail("multicast starved beyond the wait bound");
  finish(env, 2000 * kUs);
}
TopTestRegistrar reservation_starvation_test("tb_case_reservation_starvation", false, 3600, reservation_starvation);

// C2: Ethernet 0 and 1 wait for link 4 while Ethernet 2 is granted short packets to link 5 all the time;
// link 4 must serve 0 and 1 in turn
void rr_per_destination(Env& env) {
  Traffic traffic(env);
  Flow& first = traffic.add(0, port_bit(kLink0 + 4));
  Flow& second = traffic.add(1, port_bit(kLink0 + 4));
  Flow& busy = traffic.add(2, port_bit(kLink0 + 5));
  traffic.program();
  std::vector<int> order;
  env.board[4]->on_order = [&](int source) { order.push_back(source); };
  for (int i = 0; i < 16; ++i) {
    traffic.send(first, 1518);
    traffic.send(second, 1518);
  }
  for (int i = 0; i < 300; ++i) traffic.send(busy, 64);
  finish(env, 2000 * kUs);
  int run = 0, longest = 0, counts[2] = {0, 0};
  for (size_t i = 0; i < order.size(); ++i) {
    if (order[i] < 0 || order[i] > 1) continue;
    ++counts[order[i]];
    run = i > 0 && order[i] == order[i - 1] ? run + 1 : 1;
    longest = std::max(longest, run);
  }
  char line[100];
  std::snprintf(line, sizeof line, "link 4 served Ethernet 0 %d times and Ethernet 1 %d times, longest run %d", counts[0],
                counts[1], longest);
  env.note(line);
  if (counts[0] != 16 || counts[1] != 16) env.fail("link 4 did not serve both sources fully");
  // the first two may come from one source while the other's header is still being read
  if (longest > 2) env.fail("one source was served several times in a row while the other waited");
}
TopTestRegistrar rr_per_destination_test("tb_case_rr_per_destination", true, 3600, rr_per_destination);

// C3: the board of link 4 stops giving credit. Link 4 must go down after the 40 us stall limit, leave the
// multicast set, and rejoin when credit returns; traffic for healthy links is never lost.
void credit_stall(Env& env) {
  Traffic traffic(env);
  Flow& unicast = traffic.add(0, port_bit(kLink0 + 4));
  Flow& multicast = traffic.add(1, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  Flow& healthy = traffic.add(0, port_bit(kLink0 + 0));
  traffic.program();

  env.board[4]->hold_credits(true);
  const Time hold = env.now();
  for (int i = 0; i < 30; ++i) {
    traffic.send(unicast, 1518, RgmiiSend(), LinkSendOptions(), true);
    traffic.send(healthy, 512);
    traffic.send(multicast, 900, RgmiiSend(), LinkSendOptions(), true);
  }
  if (!env.run_until([&] { return !env.board[4]->router_clock_running(); }, 1000 * kUs, 100 * kNs)) {
    env.fail("link 4 did not go down within 1 ms of its credit stopping");
    return;
  }
  const double down = (env.now() - hold) / 1e6;
  const double credit_gone = env.board[4]->credit_exhausted_at() / 1e6 - hold / 1e6;
  char line[140];
  std::snprintf(line, sizeof line, "link 4 down %.1f us after the hold, %.1f us after its credit ran out (limit 40 us)",
                down, down - credit_gone);
  env.note(line);
  if (down - credit_gone < 39.0) env.fail("link 4 went down before the stall limit");

  // the multicast copies at link 5 must all arrive, whatever link 4 does
  env.scoreboard.mark_mandatory(1, kLink0 + 5);
  env.board[4]->hold_credits(false);
  if (!wait_links_up(env, 1000 * kUs)) return;
  for (int i = 0; i < 4; ++i) {
    traffic.send(unicast, 300);
    traffic.send(multicast, 300);
  }
  // which copies for link 4 were granted, dropped at the source or discarded at its egress depends on timing
  env.counters_skipped = {0 * 16 + cause::kGranted,         0 * 16 + cause::kDestinationDown, 0 * 16 + cause::kNoDestination,
                          1 * 16 + cause::kDestinationDown, 1 * 16 + cause::kNoDestination, 8 * 16 + cause::kSent,
                          8 * 16 + cause::kEgressDiscard,   8 * 16 + cause::kLinkDown};
  finish(env, 2000 * kUs);
  const uint32_t downs = read_counter(env, kLink0 + 4, cause::kLinkDown);
  if (downs != 1) env.fail("link 4 link-down counter reads " + std::to_string(downs) + ", expected 1");
}
TopTestRegistrar credit_stall_test("tb_case_credit_stall", true, 3600, credit_stall);

// C4: minimum frames for busy link 5 pile up at Ethernet 0, and a frame for idle link 4 behind them must
// still start within 3 us
void window_latency(Env& env) {
  Traffic traffic(env);
  Flow& busy = traffic.add(1, port_bit(kLink0 + 5));
  Flow& queued = traffic.add(0, port_bit(kLink0 + 5));
  Flow& idle = traffic.add(0, port_bit(kLink0 + 4));
  traffic.program();
  traffic.send(busy, 9216);
  traffic.send(busy, 9216);
  env.run(80 * kUs);
  double worst = 0;
  for (int burst = 0; burst < 3; ++burst) {
    for (int i = 0; i < 40; ++i) traffic.send(queued, 64);
    const int tag = traffic.send(idle, 64);
    env.run_until([&] { return env.latency_us(tag, kLink0 + 4) >= 0; }, 200 * kUs);
    worst = std::max(worst, env.latency_us(tag, kLink0 + 4));
    if (env.latency_us(tag, kLink0 + 4) < 0) worst = 1e9;
  }
  char line[100];
  std::snprintf(line, sizeof line, "frame for idle link 4 behind 40 queued frames: worst %.3f us", worst);
  env.note(line);
  if (worst >= 3.0) env.fail("latency above 3 us behind queued frames for a busy link");
  finish(env, 2000 * kUs);
}
TopTestRegistrar window_latency_test("tb_case_window_latency", true, 3600, window_latency);

// C5: a jumbo from board 0 waits for busy link 5 and is then paced by it, while later jumbos of the same
// board go to idle link 4. The router's freed count must rise during the slow transfer, so the board can
// send again before it ends, and nothing may be overwritten.
void release_word_by_word(Env& env) {
  Traffic traffic(env);
  Flow& blocker = traffic.add(1, port_bit(kLink0 + 5));
  Flow& slow = traffic.add(kLink0 + 0, port_bit(kLink0 + 5));
  Flow& fast = traffic.add(kLink0 + 0, port_bit(kLink0 + 4));
  traffic.program();
  traffic.send(blocker, 9216);
  env.run(10 * kUs);
  env.board[0]->log_freed = true;
  env.board[0]->router_freed_log.clear();
  const int slow_tag = traffic.send(slow, 9216);
  std::vector<int> fast_tags;
  for (int i = 0; i < 4; ++i) fast_tags.push_back(traffic.send(fast, 9216));
  finish(env, 3000 * kUs);

  auto it = env.deliveries_of.find(slow_tag);
  if (it == env.deliveries_of.end() || it->second.empty()) {
    env.fail("the slow jumbo was never accepted");
    return;
  }
  const Timing& timing = env.timings[it->second.front()];
  int steps = 0;
  for (const auto& change : env.board[0]->router_freed_log)
    if (change.when > timing.egress_start && change.when < timing.egress_end) ++steps;
  char line[140];
  std::snprintf(line, sizeof line, "freed count rose %d times during the %.1f us slow transfer", steps,
                (timing.egress_end - timing.egress_start) / 1e6);
  env.note(line);
  if (steps < 10) env.fail("ingress space of the slow packet was not released word by word");
}
TopTestRegistrar release_word_by_word_test("tb_case_release_word_by_word", false, 3600, release_word_by_word);

}  // namespace
}  // namespace tb

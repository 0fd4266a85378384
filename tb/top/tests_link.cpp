// Board link deskew at the protocol's skew limit, and frames at a link join
#include <cstdio>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;
namespace reg = rimini::reg;

uint16_t link_register(int link, uint16_t offset) {
  return static_cast<uint16_t>(reg::kPortSettings + (kLink0 + link) * reg::kPortStride + offset);
}

uint32_t read_register(Env& env, uint16_t address) {
  std::vector<uint32_t> value;
  if (!env.reg_read(address, 1, value)) return ~0u;
  return value[0];
}

// link status: state UP, far end UP, clock present, lanes deskewed, up
constexpr uint32_t kStatusUp = 0x7A;

// Inputs and traffic settled: no frame queued or open at any board, nothing left at a PHY or UART, and no
// delivery owed. A board's own idle test also waits for the end of its idle frame, which a coarse poll can
// miss every time.
const char* busy(Env& env) {
  for (const auto& phy : env.phy)
    if (!phy->idle()) return "an Ethernet PHY";
  for (const auto& board : env.board)
    if (board->queued_frames() || board->frame_open()) return "a board";
  for (const auto& uart : env.uart)
    if (!uart->idle()) return "a UART";
  if (env.scoreboard.outstanding()) return "the scoreboard";
  return nullptr;
}

bool settle_inputs(Env& env, Time timeout) {
  const Time start = env.now();
  const char* last = nullptr;
  const bool done = env.run_until([&] { last = busy(env); return !last; }, timeout, 20 * kNs);
  say(env, "settled in %.1f us%s%s", (env.now() - start) / 1e6, last ? ", last busy: " : "", last ? last : "");
  if (done) return true;
  if (env.check_scoreboard_empty("after the traffic")) env.fail("inputs still busy after the traffic");
  return false;
}

// Frames still in the router after the inputs settled: wait until nothing has moved at the link's pins or
// at any egress for 40 us.
void wait_still(Env& env, int link) {
  auto moved = [&] {
    uint64_t sum = env.board[link]->starts_seen + env.board[link]->frames_received;
    for (uint64_t count : env.observed) sum += count;
    return sum;
  };
  for (int n = 0; n < 50; ++n) {
    const uint64_t before = moved();
    env.run(40 * kUs);
    if (moved() == before) return;
  }
  env.fail("traffic still moving 2 ms after the inputs settled");
}

// finish, with the settling above
bool close(Env& env, Time timeout, bool counters = true) {
  settle_inputs(env, timeout);
  env.scoreboard.drop_optional();
  return (!counters || check_all_counters(env)) && env.failures() == 0;
}

// Deskew

// Lane 1 of each board leaves this many bits after lane 0, and a negative count sends it ahead. Links 4 and 5
// carry the protocol's limit of three symbol times, one each way.
constexpr int kLaneSkewBits[6] = {0, 15, 20, 25, -30, 30};

void set_lane_skews(Env& env, const int* offsets = nullptr) {
  for (int l = 0; l < 6; ++l) {
    const int offset = offsets ? offsets[l] : 0;
    env.link_phy[l]->set_skew_bits(0, offset + (kLaneSkewBits[l] < 0 ? -kLaneSkewBits[l] : 0));
    env.link_phy[l]->set_skew_bits(1, offset + (kLaneSkewBits[l] > 0 ? kLaneSkewBits[l] : 0));
  }
}

// Traffic both ways on every link: each Ethernet port to the links, and each board to an Ethernet port and
// the link opposite. Every delivery must match the model, and every link must stay UP, its status showing
// the down cause that it had before the traffic.
void skewed_traffic(Env& env, int rounds) {
  size_t changes[6];
  uint32_t causes[6];
  for (int l = 0; l < 6; ++l) {
    changes[l] = env.board[l]->state_log.size();
    causes[l] = read_register(env, link_register(l, reg::kPortLinkStatus)) >> 8 & 7;
  }
  Traffic traffic(env);
  std::vector<Flow*> to_link, from_link;
  for (int l = 0; l < 6; ++l) to_link.push_back(&traffic.add(l % 4, port_bit(kLink0 + l)));
  for (int l = 0; l < 6; ++l)
    from_link.push_back(&traffic.add(kLink0 + l, port_bit(l % 4) | port_bit(kLink0 + (l + 3) % 6), l % 4));
  traffic.program();
  for (int round = 0; round < rounds; ++round)
    for (int l = 0; l < 6; ++l) {
      traffic.send(*to_link[l], 64 + (round * 389 + l * 97) % 1455);
      traffic.send(*from_link[l], 13 + (round * 457 + l * 131) % 1388);
    }
  settle_inputs(env, 200 * kUs + rounds * 60 * kUs);

  for (int l = 0; l < 6; ++l) {
    const BoardLink& board = *env.board[l];
    const uint32_t status = read_register(env, link_register(l, reg::kPortLinkStatus));
    double first_down = -1;
    for (size_t n = changes[l]; n < board.state_log.size() && first_down < 0; ++n)
      if (board.state_log[n].value == BoardLink::kStateDown) first_down = board.state_log[n].when / 1e6;
    say(env, "link %d, lane 1 %+d bits: status 0x%08X%s", l, kLaneSkewBits[l], status,
           first_down >= 0 ? ", went down" : "");
    if (first_down >= 0) say(env, "link %d: the board first saw it go down at %.2f us", l, first_down);
    if (status == ~0u || (status & 0x7F) != kStatusUp || (status >> 8 & 7) != causes[l])
      env.fail("link " + std::to_string(l) + " status is not up, or shows a new down cause");
    if (board.state_log.size() != changes[l] || !board.router_up())
      env.fail("link " + std::to_string(l) + " left UP at the board");
  }
}

// each link's count of down events (cause 7)
void check_downs(Env& env, const uint32_t* expected) {
  for (int l = 0; l < 6; ++l) {
    const uint32_t downs = read_counter(env, kLink0 + l, cause::kLinkDown);
    say(env, "link %d: %u link-down events, %u expected", l, downs, expected[l]);
    if (downs != expected[l]) env.fail("link " + std::to_string(l) + " counted link-down events of its own");
  }
}

// the skewed links come up from power-on
void deskew(Env& env) {
  set_lane_skews(env);
  if (!bring_up(env)) return;
  say(env, "all six links up at %.2f us", env.now() / 1e6);
  const uint32_t none[6] = {0, 0, 0, 0, 0, 0};
  skewed_traffic(env, 10);
  check_downs(env, none);
  close(env, 1000 * kUs);
}
TopTestRegistrar deskew_test("tb_link_deskew", false, 1800, deskew, [] { return EnvOptions(); });

// Boards 1 to 5 power-cycle three times and return with their skews. Both lanes of a board are held back by
// a further 0 to 39 bits, which moves by 13 or 14 bits from round to round, so that each link's idle frames
// start at three phases of the returning clock, 14 bits apart at most, and so of the router's release of its
// receive resets. A skew of 15 bits or more is then paired wrongly in one round at least by a deskew that
// depends on that phase.
void deskew_rejoin(Env& env) {
  uint32_t downs[6] = {0, 0, 0, 0, 0, 0};
  for (int round = 0; round < 3; ++round) {
    for (int l = 1; l < 6; ++l) env.board[l]->switch_off();
    auto stopped = [&] {
      for (int l = 1; l < 6; ++l)
        if (env.board[l]->router_clock_running()) return false;
      return true;
    };
    if (!env.run_until(stopped, 5 * kUs, 20 * kNs)) {
      env.fail("the links did not go down when their boards went off");
      return;
    }
    int offsets[6] = {0, 0, 0, 0, 0, 0};
    for (int l = 1; l < 6; ++l) offsets[l] = (40 * round / 3 + 8 * l) % 40;
    set_lane_skews(env, offsets);
    env.run(2 * kUs);
    for (int l = 1; l < 6; ++l) {
      env.board[l]->power(true);
      ++downs[l];
    }
    if (!wait_links_up(env, 200 * kUs)) return;
    say(env, "round %d: links up again at %.2f us, lanes held back by 0 %d %d %d %d %d bits", round, env.now() / 1e6,
           offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]);
    // The lagging lane runs dry as the clock stops, so a skewed link can see its deskew slip before the
    // 256 ns clock-loss check, and either cause stands for a power cycle.
    for (int l = 1; l < 6; ++l) {
      const uint32_t cause = read_register(env, link_register(l, reg::kPortLinkStatus)) >> 8 & 7;
      say(env, "link %d: went down on cause %u", l, cause);
      if (cause != 1 && cause != 2) env.fail("link " + std::to_string(l) + " went down on a cause other than its power cycle");
    }
    skewed_traffic(env, 3);
  }
  check_downs(env, downs);
  close(env, 1000 * kUs, false);
}
TopTestRegistrar deskew_rejoin_test("tb_link_deskew_rejoin", true, 1800, deskew_rejoin);

// Join

struct Tally {
  std::vector<uint32_t> link_counters;
  std::vector<uint32_t> source_counters;
  uint64_t board_sent = 0;
  uint64_t board_received = 0;
  uint64_t router_starts = 0;
  uint64_t observed = 0;
};

// A counter read takes up to one counter scan (2.3 us) per counter, so only the two ports are read.
bool take_tally(Env& env, int link, int source, Tally& tally) {
  const BoardLink& board = *env.board[link];
  tally.board_sent = board.frames_sent;
  tally.board_received = board.frames_received;
  tally.router_starts = board.starts_seen;
  tally.observed = env.observed[kLink0 + link];
  if (env.reg_read(static_cast<uint16_t>(reg::kCounters + (kLink0 + link) * cause::kCount), cause::kCount, tally.link_counters) &&
      env.reg_read(static_cast<uint16_t>(reg::kCounters + source * cause::kCount), cause::kCount, tally.source_counters))
    return true;
  env.fail("counters could not be read");
  return false;
}

// Every frame sent at the join by either end must be taken by the other, or dropped and counted there. From the
// board, each frame whose end symbol left is committed at the link or counted under causes 2 to 5. From the
// router, each packet that the source committed for the link arrives at the board or is counted as destination
// down at the source or as an egress discard at the link, each frame that started at the router's pins is
// taken by the board, and the link counts as sent only what the board took.
void check_join(Env& env, int link, int source, const Tally& before, const Tally& after) {
  auto delta = [&](int port, int cause_index) {
    if (port == source) return after.source_counters[cause_index] - before.source_counters[cause_index];
    return after.link_counters[cause_index] - before.link_counters[cause_index];
  };
  const int port = kLink0 + link;

  const uint64_t board_sent = after.board_sent - before.board_sent;
  const uint32_t committed = delta(port, cause::kCommitted);
  const uint32_t refused = delta(port, cause::kBadCheck) + delta(port, cause::kLength) +
                           delta(port, cause::kReceiveError) + delta(port, cause::kNoRoom);
  say(env, "board %d to router: %llu frames sent, %u committed, %u dropped and counted (causes 2 to 5), "
         "%lld neither", link, static_cast<unsigned long long>(board_sent), committed, refused,
         static_cast<long long>(board_sent) - committed - refused);
  if (board_sent != committed + refused)
    env.fail("link " + std::to_string(link) + ": frames from the board lost without a count");

  const uint32_t offered = delta(source, cause::kCommitted);
  const uint64_t arrived = after.observed - before.observed;
  const uint32_t at_source = delta(source, cause::kDestinationDown);
  const uint32_t discarded = delta(port, cause::kEgressDiscard);
  const uint64_t starts = after.router_starts - before.router_starts;
  const uint64_t taken = after.board_received - before.board_received;
  const uint32_t sent = delta(port, cause::kSent);
  say(env, "router to board %d: %u packets committed at port %d, %llu arrived, %u counted as destination down, "
         "%u as egress discards; %llu frames started at the pins, %llu taken by the board, %u counted as sent",
         link, offered, source, static_cast<unsigned long long>(arrived), at_source, discarded,
         static_cast<unsigned long long>(starts), static_cast<unsigned long long>(taken), sent);
  if (offered != arrived + at_source + discarded)
    env.fail("link " + std::to_string(link) + ": packets for the board lost without a count");
  if (starts != taken) env.fail("link " + std::to_string(link) + ": frames from the router not taken by the board");
  if (sent != taken) env.fail("link " + std::to_string(link) + ": the router counts as sent frames that the board did not take");
  say(env, "link %d: %u link-down events, link status 0x%08X", link, delta(port, cause::kLinkDown),
         read_register(env, link_register(link, reg::kPortLinkStatus)));
}

// A: board 1 is off, and router link 1 runs its clock in ALIGN until its align limit, stops it, and starts
// it again after its hold. The board powers on 150 ns after that start, so it qualifies the router's clock
// first and goes UP on a credit word from the router in ALIGN, with packets queued for Ethernet 0, while
// Ethernet 3 sends to link 1 throughout.
void join_board_first(Env& env) {
  constexpr int link = 1;
  constexpr int eth = 3;
  BoardLink& board = *env.board[link];
  Traffic traffic(env);
  Flow& from_board = traffic.add(kLink0 + link, port_bit(0), 1);
  Flow& to_board = traffic.add(eth, port_bit(kLink0 + link));
  traffic.program();
  env.track_board_losses();
  board.strict = true;

  board.switch_off();
  auto clock_running = [&] { return board.router_clock_running(); };
  auto clock_stopped = [&] { return !board.router_clock_running(); };
  if (!env.run_until(clock_stopped, 5 * kUs, 20 * kNs) || !env.run_until(clock_running, 20 * kUs, 20 * kNs)) {
    env.fail("router link 1 did not go down and return to ALIGN after the board went off");
    return;
  }
  Tally before;
  if (!take_tally(env, link, eth, before)) return;
  if (!env.run_until(clock_stopped, 40 * kUs, 20 * kNs)) {
    env.fail("router link 1 did not stop its clock at its align limit");
    return;
  }
  say(env, "router link 1 reached its align limit at %.2f us", env.now() / 1e6);
  for (int n = 0; n < 4; ++n) traffic.send(from_board, 100, RgmiiSend(), LinkSendOptions(), true);
  if (!env.run_until(clock_running, 20 * kUs, 10 * kNs)) {
    env.fail("router link 1 did not restart its clock after its hold");
    return;
  }
  const Time restart = env.now();
  env.run(150 * kNs);
  board.power(true);
  const uint64_t downs = board.downs;
  say(env, "router clock back at %.2f us, board powered on at %.2f us", restart / 1e6, env.now() / 1e6);
  for (int n = 0; n < 24; ++n) traffic.send(to_board, 64 + 37 * n, RgmiiSend(), LinkSendOptions(), true);

  if (!env.run_until([&] { return board.up() && board.router_up(); }, 100 * kUs, 10 * kNs)) {
    env.fail("link 1 did not come up after the board powered on");
    return;
  }
  for (const auto& change : board.state_log)
    if (change.when >= restart && change.value == BoardLink::kStateUp)
      say(env, "board UP at %.2f us", change.when / 1e6);
  for (const auto& change : board.router_state_log)
    if (change.when >= restart) say(env, "board saw the router's state %d from %.2f us", change.value, change.when / 1e6);
  env.run(60 * kUs);
  settle_inputs(env, 1000 * kUs);
  wait_still(env, link);
  if (board.downs != downs) env.fail("board 1 went down again during the join");
  Tally after;
  if (!take_tally(env, link, eth, after)) return;
  check_join(env, link, eth, before, after);
  close(env, 1000 * kUs, false);
}
TopTestRegistrar join_board_first_test("tb_link_join_board_first", true, 900, join_board_first);

// B: link 1 is disabled by its control register, and board 1 goes down, holds and waits in ALIGN with its
// clock running. A telecommand enables the link again 7.5 us into that wait, while board 2 sends a stream of
// 13-byte packets for link 1. The router has seen the board's clock for microseconds and goes UP on its first
// credit word, while the board still qualifies the router's new clock.
void join_router_first(Env& env) {
  constexpr int link = 1;
  constexpr int stream_board = 2;
  BoardLink& board = *env.board[link];
  BoardLink& streamer = *env.board[stream_board];
  Traffic traffic(env);
  Flow& from_board = traffic.add(kLink0 + link, port_bit(0), 1);
  Flow& stream = traffic.add(kLink0 + stream_board, port_bit(kLink0 + link));
  traffic.program();
  env.track_board_losses();
  board.strict = true;

  Tally before;
  if (!take_tally(env, link, kLink0 + stream_board, before)) return;
  env.reg_write(link_register(link, reg::kPortControl), {0});
  if (!env.flush_writes()) return;
  if (!env.run_until([&] { return board.state() == BoardLink::kStateAlign; }, 40 * kUs, 10 * kNs)) {
    env.fail("board 1 did not return to ALIGN after link 1 was disabled");
    return;
  }
  const Time align = env.now();
  const uint64_t downs = board.downs;
  say(env, "board 1 in ALIGN with its clock running from %.2f us", align / 1e6);
  for (int n = 0; n < 4; ++n) traffic.send(from_board, 100, RgmiiSend(), LinkSendOptions(), true);

  // the stream keeps two frames queued at board 2
  bool streaming = true;
  auto step = [&] {
    if (streaming && streamer.queued_frames() < 2) traffic.send(stream, 13, RgmiiSend(), LinkSendOptions(), true);
  };
  auto run = [&](Time duration) {
    const Time end = env.now() + duration;
    while (env.now() < end) {
      step();
      env.run(std::min<Time>(40 * kNs, end - env.now()));
    }
  };
  run(5500 * kNs);
  env.send_telecommand({rimini::telecommand_word(rimini::tc::kOpWrite, 1, link_register(link, reg::kPortControl)), 1});
  const Time enable_sent = env.now();
  // the write lands about 2 us after it is sent, when the router restarts its clock
  while (!board.router_clock_running() && env.now() < align + 30 * kUs) run(20 * kNs);
  say(env, "enable telecommand sent at %.2f us, router clock back at %.2f us", enable_sent / 1e6, env.now() / 1e6);
  if (!board.router_clock_running()) {
    env.fail("router link 1 did not restart after the enable");
    return;
  }
  const Time restart = env.now();
  const Time up_deadline = env.now() + 100 * kUs;
  while (!(board.up() && board.router_up()) && env.now() < up_deadline) run(20 * kNs);
  if (!(board.up() && board.router_up())) {
    env.fail("link 1 did not come up after the enable");
    return;
  }
  for (const auto& change : board.state_log)
    if (change.when >= restart && change.value == BoardLink::kStateUp)
      say(env, "board UP at %.2f us", change.when / 1e6);
  for (const auto& change : board.router_state_log)
    if (change.when >= restart) say(env, "board saw the router's state %d from %.2f us", change.value, change.when / 1e6);
  run(20 * kUs);
  streaming = false;
  settle_inputs(env, 1000 * kUs);
  wait_still(env, link);
  if (board.downs != downs) env.fail("board 1 went down again during the join");
  Tally after;
  if (!take_tally(env, link, kLink0 + stream_board, after)) return;
  check_join(env, link, kLink0 + stream_board, before, after);
  close(env, 1000 * kUs, false);
}
TopTestRegistrar join_router_first_test("tb_link_join_router_first", true, 900, join_router_first);

}  // namespace
}  // namespace tb

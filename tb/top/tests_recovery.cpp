// Link port recovery from board power cycles, framing loss and credit stalls
#include <algorithm>
#include <cstdio>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

namespace cause = rimini::cause;
namespace reg = rimini::reg;

struct CounterSnapshot {
  std::vector<uint32_t> router;
  rimini::Counters model;
};

bool take_snapshot(Env& env, CounterSnapshot& snapshot) {
  snapshot.model = env.model.counters;
  if (read_counters(env, snapshot.router)) return true;
  env.fail("counters could not be read");
  return false;
}

uint32_t router_delta(const CounterSnapshot& before, const CounterSnapshot& after, int index) {
  return after.router[index] - before.router[index];
}

uint32_t model_delta(const CounterSnapshot& before, const CounterSnapshot& after, int index) {
  return after.model.at(index) - before.model.at(index);
}

// Every counter's change against the model's, apart from the control port, the timing-dependent causes
// and the indices given. Both snapshots are taken the same way, so the read telecommands cancel.
bool check_deltas(Env& env, const CounterSnapshot& before, const CounterSnapshot& after, const std::set<int>& skip,
                  const std::string& what) {
  bool ok = true;
  for (int index = 0; index < rimini::kNumCounters; ++index) {
    const int port = rimini::counter_port(index);
    const int kind = rimini::counter_cause(index);
    if (port == rimini::kPortCtrl || kind == cause::kHeaderRescan || kind == cause::kMulticastAged) continue;
    if (skip.count(index) || (env.use_waivers && env.counters_waived.count(index))) continue;
    const uint32_t router = router_delta(before, after, index);
    const uint32_t model = model_delta(before, after, index);
    if (router != model) {
      env.fail(what + ": counter " + std::to_string(index) + " (port " + std::to_string(port) + ", cause " +
               std::to_string(kind) + ") rose by " + std::to_string(router) + ", model " + std::to_string(model));
      ok = false;
    }
  }
  return ok;
}

uint32_t read_register(Env& env, uint16_t address) {
  std::vector<uint32_t> value;
  if (!env.reg_read(address, 1, value)) return ~0u;
  return value[0];
}

uint16_t link_status_address(int link) {
  return static_cast<uint16_t>(reg::kPortSettings + (kLink0 + link) * reg::kPortStride + reg::kPortLinkStatus);
}

// Port recovery under load. Ethernet 0 to 2 send to every link but the probe link, Ethernet 0 also
// multicasts to the faulty link and its neighbour, and the boards return traffic to Ethernet 0 to 2.
// Two probe flows show whether traffic that does not touch the faulty link is held up: Ethernet 3 to the
// otherwise idle probe link, and the board two places on, whose only other traffic goes to the faulty link,
// to Ethernet 3.
enum class Fault { Power, Framing, Credit };

// Time for an in-order engine to get past its packets for a link that has gone down: 8.2 us to empty the
// link egress FIFO (the specification's recovery table) and about 1.2 us to drop ten queued packets at 11
// cycles each.
constexpr double kFlushUs = 10;

// Ethernet interframe gap, 12 byte times
constexpr double kFrameGapUs = 0.096;

struct Probe {
  int tag;
  int destination;
  int phase;
  int kind;
};

struct FaultResult {
  int link;
  double down_us = -1;
  double rejoin_us = -1;
  double probe_max[2][2] = {{0, 0}, {0, 0}};  // [kind][before, during]
};

class Recovery {
 public:
  explicit Recovery(Env& env) : env_(env), traffic_(env) {
    for (int e = 0; e < 3; ++e)
      for (int l = 0; l < 6; ++l) to_link_[e][l] = &traffic_.add(e, port_bit(kLink0 + l));
    for (int l = 0; l < 6; ++l) {
      multicast_[l] = &traffic_.add(0, port_bit(kLink0 + l) | port_bit(kLink0 + (l + 1) % 6));
      probe_[l] = &traffic_.add(3, port_bit(kLink0 + l));
      returns_[l] = &traffic_.add(kLink0 + l, port_bit(l % 3), l);
      board_probe_[l] = &traffic_.add(kLink0 + l, port_bit(3), l);
      board_to_faulty_[l] = &traffic_.add(kLink0 + l, port_bit(kLink0 + (l + 4) % 6));
    }
    traffic_.program();
    env_.track_board_losses();
    before_lost_ = env_.scoreboard.lost_optional;
  }

  void set_faulty(int link) {
    faulty_ = link;
    probe_link_ = (link + 3) % 6;
    probe_board_ = (link + 2) % 6;
  }

  void run(Time duration) {
    const Time end = env_.now() + duration;
    while (env_.now() < end) {
      step();
      env_.run(std::min<Time>(500 * kNs, end - env_.now()));
    }
  }

  template <typename Predicate>
  bool run_until(Predicate done, Time timeout) {
    const Time end = env_.now() + timeout;
    while (env_.now() < end) {
      if (done()) return true;
      step();
      env_.run(100 * kNs);
    }
    return done();
  }

  // deliveries still owed to the faulty link may be lost from the fault on
  void release_faulty() {
    for (int source = 0; source < rimini::kNumPorts; ++source) env_.scoreboard.mark_optional(source, kLink0 + faulty_);
  }

  FaultResult inject(Fault fault);
  bool check_counters(const CounterSnapshot& before);
  void stop() { running_ = false; }

  std::vector<FaultResult> results;
  int phase = 0;

 private:
  void step();
  size_t next_size(int e) {
    static const size_t sizes[] = {512, 1024, 1518, 300, 800};
    return sizes[sent_[e]++ % 5];
  }

  Env& env_;
  Traffic traffic_;
  Flow* to_link_[3][6];
  Flow* multicast_[6];
  Flow* probe_[6];
  Flow* returns_[6];
  Flow* board_probe_[6];
  Flow* board_to_faulty_[6];
  int faulty_ = 0;
  int probe_link_ = 3;
  int probe_board_ = 2;
  bool running_ = true;
  bool to_faulty_ = true;
  bool from_faulty_ = true;
  Time next_eth_[3] = {0, 0, 0};
  Time next_multicast_ = 0;
  Time next_probe_ = 0;
  Time next_to_faulty_ = 0;
  Time next_return_[6] = {0, 0, 0, 0, 0, 0};
  int rotation_[3] = {0, 2, 4};
  int sent_[3] = {0, 1, 2};
  int returned_[6] = {0, 0, 0, 0, 0, 0};
  std::vector<Probe> probes_;
  size_t before_lost_ = 0;
  uint32_t lost_at_faulty_[6] = {0, 0, 0, 0, 0, 0};
  uint32_t downs_[6] = {0, 0, 0, 0, 0, 0};
};

// Each Ethernet source runs at about 35% of line rate, each returning board at about 80 Mb/s, and the
// probes go out every 10 us.
void Recovery::step() {
  if (!running_) return;
  const Time now = env_.now();
  for (int e = 0; e < 3; ++e) {
    if (now < next_eth_[e] || env_.phy[e]->queued_bytes() > 2000) continue;
    int link = rotation_[e]++ % 6;
    while (link == probe_link_ || (link == faulty_ && !to_faulty_)) link = rotation_[e]++ % 6;
    const size_t size = next_size(e);
    traffic_.send(*to_link_[e][link], size);
    next_eth_[e] = now + static_cast<Time>(size * 8 / 0.35) * kNs;
  }
  if (to_faulty_ && now >= next_multicast_) {
    traffic_.send(*multicast_[faulty_], 900);
    next_multicast_ = now + 25 * kUs;
  }
  if (now >= next_probe_) {
    probes_.push_back(Probe{traffic_.send(*probe_[probe_link_], 64), kLink0 + probe_link_, phase, 0});
    probes_.push_back(Probe{traffic_.send(*board_probe_[probe_board_], 200), 3, phase, 1});
    next_probe_ = now + 10 * kUs;
  }
  if (to_faulty_ && now >= next_to_faulty_) {
    traffic_.send(*board_to_faulty_[probe_board_], 1000);
    next_to_faulty_ = now + 20 * kUs;
  }
  for (int l = 0; l < 6; ++l) {
    if (l == probe_board_ || (l == faulty_ && !from_faulty_)) continue;
    if (now < next_return_[l] || env_.board[l]->queued_frames() > 1) continue;
    const size_t size = l == faulty_ ? 3000 : 600 + (returned_[l]++ * 467) % 1400;
    traffic_.send(*returns_[l], size);
    next_return_[l] = now + static_cast<Time>(size * 100) * kNs;
  }
}

// One fault on the faulty link: time to down, port-up mask, drops, rejoin and the probes on either side.
FaultResult Recovery::inject(Fault fault) {
  static const char* names[] = {"power cycle", "framing loss", "credit stall"};
  static const int causes[] = {1, 2, 3};
  FaultResult result;
  result.link = faulty_;
  const int x = faulty_;
  const int port = kLink0 + x;
  BoardLink& board = *env_.board[x];
  to_faulty_ = from_faulty_ = true;
  phase = 0;
  run(80 * kUs);

  // A power cycle cuts a frame that the board has been sending for a microsecond, so the router has seen
  // its start. The other faults come while the board sends nothing, so no frame of its own is cut.
  if (fault == Fault::Power) {
    Time open_since = 0;
    run_until([&] {
      if (!board.frame_open()) open_since = 0;
      else if (!open_since) open_since = env_.now();
      return open_since && env_.now() >= open_since + 1 * kUs;
    }, 400 * kUs);
  } else {
    from_faulty_ = false;
    run_until([&] { return board.idle() && !board.frame_open(); }, 400 * kUs);
    run(2 * kUs);
  }

  phase = 1;
  const Time fault_time = env_.now();
  const size_t lost_before = env_.scoreboard.lost_optional;
  release_faulty();
  if (fault == Fault::Power) {
    board.switch_off();
  } else if (fault == Fault::Framing) {
    // lane 1 slips by one symbol, so its commas no longer line up with lane 0's
    env_.link_phy[x]->set_skew_bits(1, 10);
  } else {
    board.hold_credits(true);
    for (int i = 0; i < 3; ++i) traffic_.send(*to_link_[1][x], 9216);
  }
  ++downs_[x];

  const bool down = run_until([&] {
    release_faulty();
    return !board.router_clock_running();
  }, 1000 * kUs);
  char line[200];
  if (!down) {
    env_.fail(std::string("link ") + std::to_string(x) + " did not go down within 1 ms of a " + names[int(fault)]);
    return result;
  }
  const Time down_time = env_.link_phy[x]->last_far_edge();
  result.down_us = (double(down_time) - double(fault_time)) / 1e6;
  env_.model.port_up &= static_cast<uint16_t>(~port_bit(port));
  release_faulty();
  if (fault == Fault::Credit) {
    std::snprintf(line, sizeof line, "link %d: credit ran out %.2f us after the hold, link down %.2f us after that", x,
                  (double(board.credit_exhausted_at()) - double(fault_time)) / 1e6,
                  (double(down_time) - double(board.credit_exhausted_at())) / 1e6);
    env_.note(line);
    board.hold_credits(false);
  }
  if (fault != Fault::Power) to_faulty_ = false;

  // the port has left the mask, and the cause is the fault's own
  const uint32_t up_mask = read_register(env_, reg::kPortUp);
  if (up_mask == ~0u || (up_mask >> port & 1))
    env_.fail("link " + std::to_string(x) + " still in the port-up mask after going down");
  const uint32_t status = read_register(env_, link_status_address(x));
  const int down_cause = (status >> 8) & 7;
  if (status == ~0u || down_cause != causes[int(fault)])
    env_.fail("link " + std::to_string(x) + " gives cause " + std::to_string(down_cause) + " for its last down, expected " +
              std::to_string(causes[int(fault)]));

  if (fault == Fault::Power) {
    run(150 * kUs);
    to_faulty_ = false;
    run(20 * kUs);
  } else {
    run(3 * kUs);
  }

  // Nothing queued for the port before or during the outage may come out after it rejoins.
  env_.scoreboard.drop_optional();
  lost_at_faulty_[x] += static_cast<uint32_t>(env_.scoreboard.lost_optional - lost_before);
  const Time restart = env_.now();
  if (fault == Fault::Power) board.power(true);
  if (!run_until([&] { return board.router_up() && board.up(); }, 1000 * kUs)) {
    env_.fail("link " + std::to_string(x) + " did not rejoin within 1 ms after the " + names[int(fault)]);
    return result;
  }
  result.rejoin_us = (double(env_.now()) - double(fault == Fault::Power ? restart : down_time)) / 1e6;
  run(5 * kUs);
  env_.model.port_up |= port_bit(port);
  const uint32_t up_again = read_register(env_, reg::kPortUp);
  if (up_again == ~0u || !(up_again >> port & 1)) env_.fail("link " + std::to_string(x) + " not in the port-up mask after rejoining");

  phase = 2;
  to_faulty_ = from_faulty_ = true;
  run(80 * kUs);

  // probe latency before the fault against the outage, each probe at its own destination
  for (const Probe& probe : probes_) {
    if (probe.phase > 1) continue;
    const double us = env_.latency_us(probe.tag, probe.destination);
    double& worst = result.probe_max[probe.kind][probe.phase];
    worst = us < 0 ? 1e9 : std::max(worst, us);
  }

  // The probe board's engine is in order, so during a credit stall its probes may wait behind its own packet
  // for the stalled link until that link goes down. They must then move within their usual latency and the
  // time to drop or discard the few packets of that board still bound for the link. The probes held in the
  // stall then queue at Ethernet 3, so each one is also due no earlier than a frame and a gap after the
  // probe before it was due, or after the end of one that left before the link went down.
  double held_after_down = 0;
  const bool in_order_wait = fault == Fault::Credit;
  if (in_order_wait) {
    const double down_us = double(down_time) / 1e6;
    double egress_free_us = 0;
    for (const Probe& probe : probes_) {
      if (probe.phase != 1 || probe.kind != 1) continue;
      const Timing* out = env_.delivery(probe.tag, probe.destination);
      if (!out) {
        held_after_down = 1e9;
        continue;
      }
      const double start_us = double(out->egress_start) / 1e6;
      const double frame_us = double(out->egress_end - out->egress_start) / 1e6;
      if (start_us < down_us) {
        egress_free_us = std::max(egress_free_us, start_us + frame_us + kFrameGapUs);
        continue;
      }
      const double in_us = double(env_.sent_end[probe.tag]) / 1e6;
      const double due_us = std::max(std::max(in_us, down_us) + result.probe_max[1][0], egress_free_us);
      held_after_down = std::max(held_after_down, start_us - due_us);
      egress_free_us = due_us + frame_us + kFrameGapUs;
    }
  }
  probes_.clear();
  std::snprintf(line, sizeof line,
                "link %d %s: down after %.2f us, rejoined %.1f us after %s; probe to link %d %.2f then %.2f us, "
                "board %d probe %.2f then %.2f us",
                x, names[int(fault)], result.down_us, result.rejoin_us, fault == Fault::Power ? "power returned" : "going down",
                probe_link_, result.probe_max[0][0], result.probe_max[0][1], probe_board_, result.probe_max[1][0],
                result.probe_max[1][1]);
  env_.note(line);
  if (result.down_us > 1000) env_.fail("link " + std::to_string(x) + " took longer than 1 ms to go down");
  if (in_order_wait) {
    std::snprintf(line, sizeof line, "board %d probe: at most %.2f us after it was due from its arrival, link %d going down "
                  "and the probe before it", probe_board_, held_after_down, x);
    env_.note(line);
    if (held_after_down > 0.5 + kFlushUs)
      env_.fail("board probe held after link " + std::to_string(x) + " went down");
  }
  for (int kind = 0; kind < (in_order_wait ? 1 : 2); ++kind)
    if (result.probe_max[kind][1] > result.probe_max[kind][0] + 0.5)
      env_.fail(std::string(kind ? "board probe" : "probe to an idle link") + " latency rose during the " + names[int(fault)] +
                " of link " + std::to_string(x));
  if (result.probe_max[0][1] >= 3.0) env_.fail("probe to an idle link above 3 us during the outage");
  results.push_back(result);
  return result;
}

// A copy lost at a link that went down is counted once, as destination down at its source or as an egress
// discard at the link, and the source's packets still end as granted or no destination. Each fault counts
// one link-down event.
bool Recovery::check_counters(const CounterSnapshot& before) {
  stop();
  if (!finish(env_, 3000 * kUs, false)) return false;
  CounterSnapshot after;
  if (!take_snapshot(env_, after)) return false;
  std::set<int> skip;
  for (int p = 0; p < rimini::kNumPorts; ++p)
    for (int kind : {cause::kGranted, cause::kNoDestination, cause::kDestinationDown}) skip.insert(p * cause::kCount + kind);
  for (int l = 0; l < 6; ++l)
    for (int kind : {cause::kSent, cause::kEgressDiscard, cause::kLinkDown}) skip.insert((kLink0 + l) * cause::kCount + kind);
  bool ok = check_deltas(env_, before, after, skip, "after the faults");

  uint64_t router_lost = 0, model_lost = 0;
  for (int p = 0; p < rimini::kNumPorts; ++p) {
    if (p == rimini::kPortCtrl) continue;
    const int granted = p * cause::kCount + cause::kGranted;
    const int none = p * cause::kCount + cause::kNoDestination;
    const int down = p * cause::kCount + cause::kDestinationDown;
    const uint32_t router = router_delta(before, after, granted) + router_delta(before, after, none);
    const uint32_t model = model_delta(before, after, granted) + model_delta(before, after, none);
    if (router != model) {
      env_.fail("port " + std::to_string(p) + ": granted and no destination rose by " + std::to_string(router) + ", model " +
                std::to_string(model));
      ok = false;
    }
    router_lost += router_delta(before, after, down);
    model_lost += model_delta(before, after, down);
  }
  for (int l = 0; l < 6; ++l) {
    const int port = kLink0 + l;
    const int sent = port * cause::kCount + cause::kSent;
    const int discard = port * cause::kCount + cause::kEgressDiscard;
    const int downs = port * cause::kCount + cause::kLinkDown;
    router_lost += router_delta(before, after, discard);
    model_lost += model_delta(before, after, discard) + lost_at_faulty_[l];
    char line[200];
    std::snprintf(line, sizeof line, "link %d: %u frames sent (model %u less %u lost), %u discarded, %u down events (faults %u)",
                  l, router_delta(before, after, sent), model_delta(before, after, sent), lost_at_faulty_[l],
                  router_delta(before, after, discard), router_delta(before, after, downs), downs_[l]);
    env_.note(line);
    if (router_delta(before, after, sent) != model_delta(before, after, sent) - lost_at_faulty_[l]) {
      env_.fail("link " + std::to_string(l) + ": frames sent do not match the model less the copies lost");
      ok = false;
    }
    if (router_delta(before, after, downs) != downs_[l]) {
      env_.fail("link " + std::to_string(l) + ": link-down counter rose by " + std::to_string(router_delta(before, after, downs)) +
                ", faults " + std::to_string(downs_[l]));
      ok = false;
    }
  }
  char line[160];
  std::snprintf(line, sizeof line, "copies lost: router counts %llu (destination down and egress discard), model %llu",
                static_cast<unsigned long long>(router_lost), static_cast<unsigned long long>(model_lost));
  env_.note(line);
  if (router_lost != model_lost) {
    env_.fail("lost copies are not counted as the model counts them");
    ok = false;
  }
  return ok;
}

void run_faults(Env& env, const std::vector<std::pair<int, Fault>>& faults) {
  Recovery recovery(env);
  CounterSnapshot before;
  if (!take_snapshot(env, before)) return;
  for (const auto& [link, fault] : faults) {
    recovery.set_faulty(link);
    if (recovery.inject(fault).rejoin_us < 0) return;
  }
  recovery.check_counters(before);
}

// every board power-cycled in turn in mid-traffic
void recovery_power(Env& env) {
  std::vector<std::pair<int, Fault>> faults;
  for (int l = 0; l < 6; ++l) faults.emplace_back(l, Fault::Power);
  run_faults(env, faults);
}
TopTestRegistrar recovery_power_test("tb_recovery_power", false, 7200, recovery_power);

// a lane slip with the clock running, on each side
void recovery_framing(Env& env) { run_faults(env, {{1, Fault::Framing}, {4, Fault::Framing}}); }
TopTestRegistrar recovery_framing_test("tb_recovery_framing", false, 3600, recovery_framing);

// a board that stops freeing its buffer while jumbos wait for it
void recovery_credit(Env& env) { run_faults(env, {{3, Fault::Credit}}); }
TopTestRegistrar recovery_credit_test("tb_recovery_credit", false, 3600, recovery_credit);

}  // namespace
}  // namespace tb

// Test environment: rimini_top, its pin models and the reference model as scoreboard
#pragma once
#include <functional>
#include <cstdlib>
#include <deque>
#include <map>
#include <set>
#include <memory>
#include <string>
#include <vector>

#include "../../refmodel/mission_clock.h"
#include "../../refmodel/router.h"
#include "../../refmodel/scoreboard.h"
#include "board_link.h"
#include "link_phy.h"
#include "rgmii_phy.h"
#include "sim.h"
#include "uart_model.h"

class VerilatedContext;
class VerilatedVcdC;
class Vrimini_top;

namespace tb {

struct EnvOptions {
  double osc_ppm = 0;
  double eth_ppm[4] = {0, 0, 0, 0};
  double eth_phase_ps[4] = {1000, 2777, 4554, 6331};
  double link_ppm[6] = {0, 0, 0, 0, 0, 0};
  uint32_t seed = 1;
  bool trace = false;
};

// arrival and departure of one delivery at the pins, for the latency figures
struct Timing {
  Time ingress_end = 0;
  Time egress_start = 0;
  Time egress_end = 0;
  int source = 0;
  int destination = 0;
  size_t bytes = 0;
};

// One policer decision at an Ethernet port, as its probes showed it, with the delays measured from the pins
struct PolicerDecision {
  int eth = 0;
  int tag = 0;
  Time when = 0;                // write-back
  uint64_t refill_cycle = 0;    // t, in cycles since the end of the last Ethernet reset
  uint64_t decided_cycle = 0;
  int entry = 0;
  int bucket = 0;
  bool enabled = false;
  bool pass = false;
  bool committed = false;
  uint32_t length = 0;
  double refill_delay_ns = 0;   // from byte 47 at the pins to the start of cycle t
  double commit_cycles = 0;     // from the cycle in which the receiver takes the last byte to the write-back
  double pin_to_decision_ns = 0;
};

// A policer write or drop counter clear as it landed
struct PolicerLanding {
  int eth = 0;
  Time when = 0;
  uint64_t cycle = 0;
  uint32_t offset = 0;
  uint32_t data = 0;
  bool clear = false;
  uint32_t previous = 0;  // the word's value in the model before the landing
};

class Env {
 public:
  explicit Env(const EnvOptions& options = EnvOptions());
  ~Env();

  Scheduler scheduler;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vrimini_top> top;
  std::vector<std::unique_ptr<RgmiiPhy>> phy;
  std::vector<std::unique_ptr<LinkPhy>> link_phy;
  std::vector<std::unique_ptr<BoardLink>> board;
  std::vector<std::unique_ptr<UartModel>> uart;
  rimini::Router model;
  rimini::Scoreboard scoreboard;

  // while set, every packet accepted is one that may be lost, as around a reset of the whole router
  bool accept_optional = false;

  // An Ethernet egress cuts a frame with TX_ER, and a spacecraft-computer egress closes it with a bad CRC-16,
  // only when its buffer is reset mid-frame, so a test allows it only around a reset. The PHY and the computer
  // discard such frames either way.
  bool tx_error_allowed = false;
  uint64_t tx_errors[4] = {};
  uint64_t uart_crc_errors[2] = {};

  // called after every evaluation of the design, for edge watchers of the tests
  std::vector<std::function<void()>> watchers;

  // time
  Time now() const { return scheduler.now(); }
  void run(Time duration);
  template <typename Predicate>
  bool run_until(Predicate done, Time timeout, Time step = 200 * kNs) {
    const Time end = now() + timeout;
    while (now() < end) {
      if (done()) return true;
      run(std::min(step, end - now()));
    }
    return done();
  }
  bool drain(Time timeout);
  bool inputs_idle() const;

  // traffic at the pins; the model and scoreboard take each packet when its last byte has arrived
  int eth_send(int eth, const Bytes& frame, const RgmiiSend& options = RgmiiSend(), bool optional = false);
  int sc_send(int sc, const Bytes& uart_bytes, bool optional = false);
  int link_send(int link, const rimini::Packet& packet, const LinkSendOptions& options = LinkSendOptions(),
                bool optional = false);

  // deliveries made from one packet sent at the pins, by the tag its send call returned
  std::map<int, std::vector<uint64_t>> deliveries_of;
  // the packet the model built from it, and when its last byte left the model at the pins
  std::map<int, rimini::Packet> packet_of;
  std::map<int, Time> sent_end;
  // sees and may change what the model made of a packet before the scoreboard expects it
  std::function<void(int source, int tag, rimini::IngressResult& result)> on_accept;
  // every image seen at an egress, before the scoreboard takes it
  std::function<void(int port, const Bytes& image, Time start, Time end)> on_image;
  // pin-to-pin latency of a sent packet at one destination, or -1 when it has not come out
  double latency_us(int tag, int destination) const;
  // the delivery of a sent packet at one destination whose egress has started, or null
  const Timing* delivery(int tag, int destination) const;

  // top-level signals made public in public.vlt; a missing signal is a failure
  bool signal(const std::string& name, uint64_t& value);

  // Policer probes. With them, an Ethernet frame reaches the model at its port's decision, with its refill
  // instant and room, or when no decision has come 40 cycles after its last byte, and every policer write
  // and clear reaches the model at the cycle in which it landed. Every decision is compared with the model.
  bool policer_probes() const { return policer_found_; }
  // fails the test when the probes are missing
  bool require_policer_probes();
  // Without probes an Ethernet frame reaches the model at its last byte, and a frame whose bucket is enabled
  // fails the test there, because the model cannot decide it. Rate-zero policing lets such a frame through
  // on a bucket at R = 0, whose refill gives T' = T at every instant short of 2^32 idle cycles (34.4 s), so
  // the model decides it at the bucket's last update with room. An enabled bucket at any other rate still
  // fails. The probes are dropped, so the RTL takes the path of the netlist. An Ethernet reset or a frame
  // without room in the port is not followed, and either shows as a mismatch.
  bool use_rate_zero_policing();
  bool rate_zero_policing() const { return rate_zero_policing_; }
  std::vector<PolicerDecision> decisions;
  std::vector<PolicerLanding> landings;
  std::function<void(const PolicerDecision&)> on_decision;
  // decisions outside the refill instant's 6 cycles or the verdict's 16, and the first of them, then the
  // same decisions by the limit they broke (early: before byte 47 or before the last byte, or unmeasured)
  uint64_t late_decisions = 0;
  std::string first_late_decision;
  uint64_t late_refill = 0;
  uint64_t late_write_back = 0;
  uint64_t late_pin_to_decision = 0;
  uint64_t early_decisions = 0;
  double worst_refill_delay_ns = 0;
  double worst_commit_cycles = 0;
  double worst_pin_to_decision_ns = 0;
  // time count N of a port in cycles since the end of the last Ethernet reset
  uint64_t cycles_since_reset(int eth) const { return policer_[eth].cycles; }
  // moves N forward between evaluations, and the model's cycles with it
  bool jump_time_count(int eth, uint64_t cycles);
  // Frames of a port that end before this time may go undecided, as around a lost receive clock; they
  // reach the model as receive errors. An Ethernet reset sets it for every port by itself.
  Time undecided_until[4] = {0, 0, 0, 0};
  Time undecided_from[4] = {kNever, kNever, kNever, kNever};
  uint64_t undecided_frames = 0;

  // Mission time starts at 0 when rst_ctrl is released and counts 20 ns ticks of the control clock.
  // A stamp must lie between the packet's arrival and its first word out, and never go back per source
  // except across a PPS edge that steps the time back. That holds in the order in which the source
  // committed its packets, whatever their destinations, and the copies of one packet carry one stamp.
  bool check_time = true;
  rimini::MissionClock mission_clock;
  uint64_t stamps_checked = 0;
  uint64_t stamps_out_of_order = 0;
  Time time_origin() const { return time_origin_; }
  // domain reset through the global register, bit per domain as the specification gives
  bool domain_reset(int bit_index);

  // Every buffer instance with a public free-word count is sampled every 40 ns, and the lowest count
  // seen is kept, which gives the peak occupancy of that buffer.
  void start_level_sampling();
  std::vector<std::pair<std::string, uint64_t>> lowest_free() const;
  // starts the peaks again, for a run in phases
  void reset_level_peaks();

  // Probe telecommands bypass the model: their replies, told apart by routing ID at one port, are kept
  // here with their arrival time instead of going to the scoreboard.
  struct ProbeReply {
    Time when;
    Bytes image;
  };
  int probe_port = -1;
  uint16_t probe_reply_rid = 0;
  std::vector<ProbeReply> probe_replies;
  void send_untracked_link(int link, const rimini::Packet& packet) { board[link]->send(packet, LinkSendOptions(), 0); }
  void send_untracked_sc(int sc, const Bytes& bytes) { uart[sc]->send(bytes, 0); }

  // Frames that a board loses when it goes down are settled with the model: one whose start symbol went out
  // is a frame error at the router, and one still queued is forgotten.
  void track_board_losses();

  // the model builds the next housekeeping packet, and the scoreboard expects it
  void expect_housekeeping() { accept(rimini::kPortCtrl, model.housekeeping(), false, now(), -1); }

  // register bus through telecommands from spacecraft computer 0
  void reg_write(uint16_t address, const std::vector<uint32_t>& data);
  bool reg_read(uint16_t address, int count, std::vector<uint32_t>& data, Time timeout = 400 * kUs);
  bool flush_writes(Time timeout = 400 * kUs);
  void set_baud_divider(int sc, uint32_t divider);

  // domain reset through the global register, or port control
  void pulse_pps();
  // PPS held at a level; a rising edge steps the mission time
  void hold_pps(bool high);
  void stop_oscillator(bool stopped) { osc_stopped_ = stopped; }
  void set_discretes(uint8_t value);
  uint8_t discretes_out() const;

  // results
  // A failure of a named check carries the check's measured figure, so that a listed miss can be held to
  // exactly that check and figure (tb/top/expected_misses.txt). Every other failure has no name.
  struct Failure {
    std::string check;
    double figure = 0;
    std::string message;
  };
  void fail(const std::string& message);
  void fail_check(const std::string& check, double figure, const std::string& message);
  void note(const std::string& message);
  int failures() const { return static_cast<int>(failures_.size()); }
  const std::vector<Failure>& failure_list() const { return failures_; }
  bool check_scoreboard_empty(const std::string& when);
  std::map<uint64_t, Timing> timings;
  // counter pairs whose sum is compared, where the specification leaves the cause of one drop open
  std::vector<std::pair<int, int>> counter_sums;
  // counters whose value depends on timing in a test, checked by that test on its own
  std::set<int> counters_skipped;
  // counters waived for a known fault (tb/top/waived_counters.txt), and whether a test honours the waiver
  std::map<int, std::string> counters_waived;
  bool use_waivers = true;
  uint64_t observed[rimini::kNumPorts] = {};
  uint64_t link_aborts[6] = {};

  // Telecommands go in at the config port: a spacecraft computer with the default APID, or Ethernet 0 from
  // the ground MAC once bring-up has programmed that path. Replies come back to the same port.
  int config_port = rimini::kPortSc0;
  uint16_t telecommand_apid = rimini::kTelecommandApid;
  rimini::Mac ground_mac = 0x02474E440000ull;
  int send_telecommand(const std::vector<uint32_t>& words);
  size_t replies_seen() const { return replies_.size(); }
  const Bytes& last_reply() const { return replies_.back(); }
  Time last_reply_time() const { return reply_times_.empty() ? 0 : reply_times_.back(); }
  // offset of the first result word in an observed reply image at the config port
  size_t result_offset() const;

 private:
  struct Pending {
    Bytes bytes;
    bool optional = false;
    bool receive_error = false;
    int tag = 0;
    Time byte47 = 0;
    Time end = 0;
  };
  struct PolicerProbe {
    struct Var {
      void* data = nullptr;
      size_t bytes = 0;
      uint64_t read() const;
    };
    Var time_count, decided, refill_time, entry, bucket, enabled, pass, committed, length;
    Var landed, land_offset, land_data, land_clear;
    uint64_t last_raw = 0;
    uint64_t cycles = 0;
    uint64_t jumped = 0;
    std::deque<Pending> arrived;
    std::deque<PolicerLanding> recent_landings;
  };
  struct PendingLink {
    rimini::Packet packet;
    LinkSendOptions options;
    bool optional = false;
  };
  static constexpr size_t kBatchWords = 240;

  void bind(const EnvOptions& options);
  void start_models(const EnvOptions& options);
  void osc_edge();
  Time model_next() const;
  void on_observed(int port, const Bytes& image, Time start, Time end);
  void accept(int source, rimini::IngressResult result, bool optional, Time end, int tag);
  rimini::IngressResult model_ingress(const std::function<rimini::IngressResult()>& call, bool* telecommand = nullptr);
  void find_policer_probes();
  void watch_policers();
  void policer_decision(int eth, PolicerProbe& probe);
  void policer_landing(int eth, PolicerProbe& probe);
  void undecided_frame(int eth, const Pending& pending);
  rimini::IngressResult eth_without_probes(int eth, const Pending& pending);

  bool policer_found_ = false;
  bool rate_zero_policing_ = false;
  PolicerProbe policer_[4];
  const uint8_t* rst_eth_ = nullptr;
  uint8_t last_rst_eth_ = 1;
  Time eth_reset_end_ = 0;
  double eth_ppm_[4] = {0, 0, 0, 0};

  double ticks_per_ps_ = 1.0;
  Time osc_half_ = 20000;
  void check_stamp(const Timing& timing, const Bytes& image);
  struct Stamped {
    uint64_t stamp;
    Time egress_start;
  };
  // stamps seen at link egress, per source by the arrival of the packet's last byte
  std::map<Time, Stamped> stamps_by_arrival_[rimini::kNumPorts];
  bool pps_between(Time from, Time to) const;
  void check_stamp_order(const Timing& timing, uint64_t stamp);
  Time time_origin_ = 0;
  const uint8_t* rst_ctrl_ = nullptr;
  uint8_t last_rst_ctrl_ = 1;
  double osc_ppm_ = 0;
  uint64_t last_stamp_[rimini::kNumPorts * rimini::kNumPorts] = {};
  Time last_stamp_in_[rimini::kNumPorts * rimini::kNumPorts] = {};
  std::vector<Time> pps_edges_;
  struct Level {
    std::string scope;
    const void* data;
    size_t bytes;
    uint64_t lowest;
  };
  std::vector<Level> levels_;
  void sample_levels();
  std::unique_ptr<DriftClock> osc_;
  ::VerilatedVcdC* trace_ = nullptr;
  Time trace_from_ = std::getenv("TRACE_FROM_US") ? Time(std::atof(std::getenv("TRACE_FROM_US")) * 1e6) : 0;
  Time trace_to_ = std::getenv("TRACE_TO_US") ? Time(std::atof(std::getenv("TRACE_TO_US")) * 1e6) : kNever;
  bool osc_stopped_ = false;
  std::vector<uint32_t> write_batch_;
  Time last_telecommand_time_ = 0;
  std::vector<Failure> failures_;
  std::vector<Bytes> replies_;
  std::vector<Time> reply_times_;
  int next_tag_ = 1;
  std::map<int, Pending> eth_tags_[4];
  std::map<int, Pending> sc_tags_[2];
  std::map<int, PendingLink> link_tags_[6];
  uint16_t sequence_ = 0;
};

}  // namespace tb

// Board side of one link: two 8b/10b lanes and a forwarded clock each way
#pragma once
#include <array>
#include <deque>
#include <functional>

#include "../../refmodel/code8b10b.h"
#include "sim.h"

namespace tb {

using rimini::Symbol;

struct LinkPins {
  uint8_t* rx_clk;  // router's receive side, driven by the board
  uint8_t* rx_d0;
  uint8_t* rx_d1;
  const uint8_t* tx_clk;
  const uint8_t* tx_d0;
  const uint8_t* tx_d1;
};

struct SymbolPair {
  Symbol lane[2];
};

class LinkPhy {
 public:
  LinkPhy(Scheduler& scheduler, LinkPins pins, double ppm = 0, double phase_ps = 0);

  // delay from a forwarded clock edge to the sample, a quarter period for an edge-aligned sender
  Time sample_delay = 1000;

  void start();
  void stop_clock(bool stopped) { stopped_ = stopped; }
  bool clock_stopped() const { return stopped_; }
  void set_ppm(double ppm);
  double ppm() const { return ppm_; }

  // the protocol layer supplies one symbol per lane per symbol time and takes what arrives
  std::function<SymbolPair()> next_pair;
  std::function<void(const SymbolPair&, bool error)> on_pair;

  // corrupts one bit of the next code sent on a lane
  void flip_next_bit(int lane, int bit) { flip_[lane] = bit; }
  // holds back a lane by whole bits, for deskew cases
  void set_skew_bits(int lane, int bits) { skew_[lane] = bits; }

  void watch();
  Time last_far_edge() const { return last_far_edge_; }
  // forget the alignment, as after the far clock was lost
  void reset_receiver();

  bool aligned() const { return aligned_[0] && aligned_[1] && deskewed_; }
  uint64_t code_errors = 0;
  uint64_t disparity_errors = 0;
  uint64_t realignments = 0;
  uint64_t pairs_received = 0;
  uint64_t pairs_sent = 0;

 private:
  void half_edge();
  void sample();
  void lane_bit(int lane, int bit);

  Scheduler& scheduler_;
  LinkPins pins_;
  DriftClock clock_;
  double ppm_ = 0;
  bool stopped_ = false;
  uint8_t clock_level_ = 0;

  // transmit
  std::array<rimini::Encoder8b10b, 2> encoders_;
  std::array<uint16_t, 2> code_{};
  std::array<int, 2> flip_{-1, -1};
  std::array<int, 2> skew_{0, 0};
  std::array<std::deque<uint8_t>, 2> delay_;
  int bit_index_ = 0;

  // receive
  uint8_t last_tx_clk_ = 0;
  Time last_far_edge_ = 0;
  std::array<uint16_t, 2> window_{};
  std::array<int, 2> phase_{};
  std::array<int, 2> count_{};
  std::array<bool, 2> aligned_{};
  bool deskewed_ = false;
  std::array<rimini::Decoder8b10b, 2> decoders_;
  struct LaneSymbol {
    Symbol symbol;
    bool error;
    Time when;
  };
  std::array<std::deque<LaneSymbol>, 2> lanes_;
};

}  // namespace tb

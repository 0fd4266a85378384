#include "link_phy.h"

namespace tb {

namespace {
constexpr double kBitClockPs = 4000.0;
const Symbol kComma = rimini::K(28, 5);
const Symbol kMarker = rimini::K(28, 1);
// how long a marker waits for the other lane's, 16 cycles of the 125 MHz word clock
constexpr Time kMarkerWait = 128 * kNs;
}  // namespace

LinkPhy::LinkPhy(Scheduler& scheduler, LinkPins pins, double ppm, double phase_ps)
    : scheduler_(scheduler), pins_(pins), clock_(kBitClockPs, ppm, phase_ps), ppm_(ppm) {}

void LinkPhy::set_ppm(double ppm) {
  ppm_ = ppm;
  clock_.set(kBitClockPs, ppm, clock_.peek());
}

void LinkPhy::start() {
  *pins_.rx_clk = 0;
  *pins_.rx_d0 = 0;
  *pins_.rx_d1 = 0;
  last_tx_clk_ = *pins_.tx_clk & 1;
  scheduler_.at(clock_.next_edge(), [this] { half_edge(); });
}

// One bit per lane on every edge of the board's 250 MHz clock. Data changes on the board's edge and the
// forwarded clock follows a quarter period later, so each clock edge sits in the middle of its bit.
void LinkPhy::half_edge() {
  const Time now = scheduler_.now();
  if (bit_index_ == 0) {
    SymbolPair pair = next_pair ? next_pair() : SymbolPair{{kComma, kComma}};
    for (int lane = 0; lane < 2; ++lane) {
      int code = encoders_[lane].encode(pair.lane[lane]);
      if (code < 0) code = encoders_[lane].encode(kComma);
      if (flip_[lane] >= 0) {
        code ^= 1 << flip_[lane];
        flip_[lane] = -1;
      }
      code_[lane] = static_cast<uint16_t>(code);
    }
    ++pairs_sent;
  }
  uint8_t bits[2];
  for (int lane = 0; lane < 2; ++lane) {
    delay_[lane].push_back((code_[lane] >> bit_index_) & 1);
    bits[lane] = delay_[lane].front();
    if (static_cast<int>(delay_[lane].size()) > skew_[lane]) delay_[lane].pop_front();
  }
  // a stopped end drives neither its clock nor its data
  *pins_.rx_d0 = stopped_ ? 0 : bits[0];
  *pins_.rx_d1 = stopped_ ? 0 : bits[1];
  bit_index_ = (bit_index_ + 1) % 10;

  clock_level_ ^= 1;
  const uint8_t level = clock_level_;
  if (!stopped_) scheduler_.at(now + static_cast<Time>(clock_.half_period() / 2), [this, level] { *pins_.rx_clk = level; });
  scheduler_.at(clock_.next_edge(), [this] { half_edge(); });
}

void LinkPhy::reset_receiver() {
  aligned_ = {false, false};
  deskewed_ = false;
  lanes_[0].clear();
  lanes_[1].clear();
}

void LinkPhy::watch() {
  const uint8_t level = *pins_.tx_clk & 1;
  if (level == last_tx_clk_) return;
  last_tx_clk_ = level;
  last_far_edge_ = scheduler_.now();
  scheduler_.after(sample_delay, [this] { sample(); });
}

void LinkPhy::sample() {
  lane_bit(0, *pins_.tx_d0 & 1);
  lane_bit(1, *pins_.tx_d1 & 1);

  // Until the lanes are deskewed only alignment markers are kept, and two of them pair only when they
  // arrived within the marker wait of each other. Otherwise the older one goes.
  while (!lanes_[0].empty() && !lanes_[1].empty()) {
    if (!deskewed_) {
      const LaneSymbol& head0 = lanes_[0].front();
      const LaneSymbol& head1 = lanes_[1].front();
      const bool marker0 = head0.symbol == kMarker;
      const bool marker1 = head1.symbol == kMarker;
      if (!(marker0 && marker1)) {
        if (!marker0) lanes_[0].pop_front();
        if (!marker1) lanes_[1].pop_front();
        continue;
      }
      if (head0.when + kMarkerWait < head1.when) {
        lanes_[0].pop_front();
        continue;
      }
      if (head1.when + kMarkerWait < head0.when) {
        lanes_[1].pop_front();
        continue;
      }
      deskewed_ = true;
    }
    SymbolPair pair{{lanes_[0].front().symbol, lanes_[1].front().symbol}};
    const bool error = lanes_[0].front().error || lanes_[1].front().error;
    lanes_[0].pop_front();
    lanes_[1].pop_front();
    ++pairs_received;
    if (on_pair) on_pair(pair, error);
  }
}

// Bit a is the first on the wire and lands in bit 0 of the code.
void LinkPhy::lane_bit(int lane, int bit) {
  window_[lane] = static_cast<uint16_t>((window_[lane] >> 1) | (bit << 9));
  ++count_[lane];
  const uint16_t code = window_[lane];
  if (rimini::is_comma(code)) {
    rimini::Decoder8b10b probe;
    probe.set_positive(code & 1);
    const auto result = probe.decode(code);
    if (!result.code_error && result.symbol.control) {
      if (!aligned_[lane] || phase_[lane] != count_[lane] % 10) {
        // Only the realigning lane is flushed: when both lanes realign on
        // the same comma, flushing both would drop the first lane's comma
        // and deskew the lanes a frame apart.
        if (aligned_[lane]) {
          ++realignments;
          deskewed_ = false;
          lanes_[lane].clear();
        }
        aligned_[lane] = true;
        phase_[lane] = count_[lane] % 10;
        decoders_[lane].set_positive(code & 1);
      }
    }
  }
  if (!aligned_[lane] || count_[lane] % 10 != phase_[lane]) return;
  const auto result = decoders_[lane].decode(code);
  code_errors += result.code_error;
  disparity_errors += result.disparity_error;
  lanes_[lane].push_back(LaneSymbol{result.symbol, result.code_error || result.disparity_error, scheduler_.now()});
}

}  // namespace tb

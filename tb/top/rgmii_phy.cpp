#include "rgmii_phy.h"

namespace tb {

RgmiiPhy::RgmiiPhy(Scheduler& scheduler, RgmiiPins pins, double ppm, double phase_ps)
    : scheduler_(scheduler), pins_(pins), clock_(8000.0, ppm, phase_ps) {}

void RgmiiPhy::start() {
  *pins_.rxc = 0;
  *pins_.rx_ctl = 0;
  *pins_.rxd = 0;
  last_txc_ = *pins_.txc;
  scheduler_.at(clock_.next_edge(), [this] { half_edge(); });
}

void RgmiiPhy::send(const Bytes& frame, const RgmiiSend& options) {
  const Bytes stream = rimini::rgmii_stream(frame, options.preamble_bytes);
  const int header = options.preamble_bytes + 1;
  int length = static_cast<int>(stream.size());
  if (options.cut_after >= 0) length = std::min(length, header + options.cut_after);
  for (int i = 0; i < length; ++i) {
    const bool error = options.error_at >= 0 && i == header + options.error_at;
    symbols_.push_back(Symbol{stream[i], true, error, i + 1 == length, tag, i >= header ? i - header : -1});
  }
  for (int i = 0; i < options.gap_bytes; ++i) symbols_.push_back(Symbol{0, false, false, false, tag, -1});
}

// Data changes on the PHY's own edge, and RXC follows 2 ns later, so RXC lands in the middle of the data eye.
void RgmiiPhy::half_edge() {
  const Time now = scheduler_.now();
  if (rising_next_) {
    if (!symbols_.empty()) {
      current_ = symbols_.front();
      symbols_.pop_front();
    } else {
      current_ = Symbol{0, false, false, false, 0, -1};
    }
    if (current_.index == 47 && on_byte47 && !stopped_) on_byte47(current_.tag, now + 6000);
    *pins_.rxd = current_.data & 0xF;
    *pins_.rx_ctl = current_.valid;
    if (current_.last) {
      last_end_ = now + 8000;
      ++frames_sent;
      if (on_frame_sent) {
        const int sent_tag = current_.tag;
        const Time end = last_end_;
        scheduler_.at(end, [this, sent_tag, end] { on_frame_sent(sent_tag, end); });
      }
    }
  } else {
    *pins_.rxd = current_.data >> 4;
    *pins_.rx_ctl = current_.valid ^ current_.error;
  }
  const uint8_t level = rising_next_ ? 1 : 0;
  if (!stopped_) scheduler_.at(now + 2000, [this, level] { *pins_.rxc = level; });
  rising_next_ = !rising_next_;
  scheduler_.at(clock_.next_edge(), [this] { half_edge(); });
}

void RgmiiPhy::watch() {
  const uint8_t txc = *pins_.txc & 1;
  if (txc == last_txc_) return;
  last_txc_ = txc;
  const bool rising = txc;
  scheduler_.after(sample_delay, [this, rising] { sample(rising); });
}

void RgmiiPhy::sample(bool rising) {
  const uint8_t nibble = *pins_.txd & 0xF;
  const bool control = *pins_.tx_ctl & 1;
  if (rising) {
    low_nibble_ = nibble;
    low_enable_ = control;
    return;
  }
  const bool enable = low_enable_;
  const bool error = enable != control;
  const uint8_t byte = static_cast<uint8_t>(low_nibble_ | nibble << 4);
  if (enable) {
    if (!in_frame_) {
      in_frame_ = true;
      raw_.clear();
      raw_error_ = false;
      frame_start_ = scheduler_.now();
    }
    raw_.push_back(byte);
    raw_error_ |= error;
  } else {
    if (in_frame_) finish_frame();
    in_frame_ = false;
    ++gap_;
  }
}

void RgmiiPhy::finish_frame() {
  RgmiiReceived received;
  received.start = frame_start_;
  received.end = scheduler_.now();
  received.gap_before = gap_;
  if (frames_received > 0) minimum_gap = std::min(minimum_gap, gap_);
  gap_ = 0;
  size_t index = 0;
  while (index < raw_.size() && raw_[index] == 0x55) ++index;
  received.error = raw_error_ || index == 0 || index > 7 || index >= raw_.size() || raw_[index] != 0xD5;
  if (index < raw_.size()) received.frame.assign(raw_.begin() + index + 1, raw_.end());
  ++frames_received;
  if (received.error) ++receive_errors;
  if (on_frame) on_frame(received);
}

}  // namespace tb

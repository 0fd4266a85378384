#include "board_link.h"

#include "../../refmodel/crc.h"
#include "../../refmodel/framing.h"

namespace tb {

using rimini::D;
using rimini::K;

namespace {
const Symbol kComma = K(28, 5);
const Symbol kCredit = K(28, 0);
const Symbol kFill = K(28, 2);
const Symbol kStart = K(27, 7);
const Symbol kEnd = K(29, 7);
const Symbol kEndBad = K(30, 7);

SymbolPair both(Symbol symbol) { return SymbolPair{{symbol, symbol}}; }
SymbolPair data(uint8_t first, uint8_t second) { return SymbolPair{{D(first), D(second)}}; }
int units_of(int length) { return (length + BoardLink::kUnitBytes - 1) / BoardLink::kUnitBytes; }
}  // namespace

uint8_t crc8(uint32_t value24) {
  uint8_t crc = 0;
  for (int i = 23; i >= 0; --i) {
    const bool feedback = ((crc >> 7) ^ (value24 >> i)) & 1;
    crc = static_cast<uint8_t>((crc << 1) ^ (feedback ? 0x07 : 0));
  }
  return crc;
}

BoardLink::BoardLink(Scheduler& scheduler, LinkPhy& phy, int index) : scheduler_(scheduler), phy_(phy), index_(index) {
  phy_.next_pair = [this] { return next_pair(); };
  phy_.on_pair = [this](const SymbolPair& pair, bool error) { on_pair(pair, error); };
}

void BoardLink::send(const rimini::Packet& packet, const LinkSendOptions& options, int tag) {
  frames_.push_back(Frame{packet, options, tag});
}

// credit and state word, sender's charged count first
uint32_t BoardLink::credit_word() const {
  const int state = force_down_ ? kStateDown : state_;
  const uint8_t freed = static_cast<uint8_t>(router_charged_ - held_units_);
  const uint32_t upper = (uint32_t(charged_) << 16) | (uint32_t(freed) << 8) | (uint32_t(state & 3) << 6);
  return (upper << 8) | crc8(upper);
}

void BoardLink::push_credit_word() {
  const uint32_t word = credit_word();
  stream_.push_back(Slot{both(kCredit), -1, false});
  stream_.push_back(Slot{data(uint8_t(word >> 24), uint8_t(word >> 16)), -1, false});
  stream_.push_back(Slot{data(uint8_t(word >> 8), uint8_t(word)), -1, false});
}

void BoardLink::start_frame() {
  Frame frame = frames_.front();
  frames_.pop_front();
  const Bytes bytes = frame.packet.bytes();
  Bytes padded = bytes;
  while (padded.size() % 4) padded.push_back(0);
  uint32_t crc = rimini::crc32(padded);
  if (frame.options.bad_crc) crc ^= 0x00010000;
  for (int shift = 24; shift >= 0; shift -= 8) padded.push_back(static_cast<uint8_t>(crc >> shift));

  charged_ = static_cast<uint8_t>(charged_ + units_of(static_cast<int>(bytes.size())));
  stream_.push_back(Slot{both(frame.options.lose_start ? kFill : kStart), -1, false});
  const size_t words = padded.size() / 4;
  const size_t limit = frame.options.cut_after_words >= 0 ? std::min(words, size_t(frame.options.cut_after_words)) : words;
  int run = 0;
  for (size_t w = 0; w < limit; ++w) {
    for (int half = 0; half < 2; ++half) {
      const bool flip = half == 0 && static_cast<int>(w) == frame.options.flip_at_word;
      stream_.push_back(Slot{data(padded[4 * w + 2 * half], padded[4 * w + 2 * half + 1]), -1, flip});
      if (frame.options.fill_every && ++run % frame.options.fill_every == 0) stream_.push_back(Slot{both(kFill), -1, false});
    }
  }
  if (frame.options.cut_after_words < 0) {
    const Symbol end = frame.options.end_bad ? kEndBad : frame.options.lose_end ? kFill : kEnd;
    stream_.push_back(Slot{both(end), frame.tag, false});
  } else {
    stream_.push_back(Slot{both(kComma), frame.tag, false});
  }
}

// Called once per symbol time. A credit word goes out at least every kCreditGap symbol times, inside frames too.
SymbolPair BoardLink::next_pair() {
  if (stream_.empty()) {
    const bool credit_ok = limit_known_ && !frames_.empty() &&
                           static_cast<uint8_t>(router_limit_ - charged_) >=
                               units_of(frames_.front().packet.length()) &&
                           static_cast<uint8_t>(router_limit_ - charged_) <= kReceiveUnits;
    if (!frames_.empty() && state_ == kStateUp && router_state_ == kStateUp && !force_down_ && credit_ok) {
      start_frame();
    } else {
      if (!frames_.empty() && state_ == kStateUp) ++stalled_symbols;
      stream_.push_back(Slot{both(kComma), -1, false});
      push_credit_word();
      since_credit_ = 0;
    }
  }
  if (since_credit_ >= kCreditGap - 4) {
    since_credit_ = 0;
    const uint32_t word = credit_word();
    stream_.push_front(Slot{data(uint8_t(word >> 8), uint8_t(word)), -1, false});
    stream_.push_front(Slot{data(uint8_t(word >> 24), uint8_t(word >> 16)), -1, false});
    stream_.push_front(Slot{both(kCredit), -1, false});
  }
  const Slot slot = stream_.front();
  stream_.pop_front();
  const SymbolPair pair = slot.pair;
  const int tag = slot.tag;
  if (slot.flip) phy_.flip_next_bit(0, 4);
  ++since_credit_;
  if (pair.lane[0] == kCredit) since_credit_ = 0;
  if (tag >= 0) {
    ++frames_sent;
    if (on_sent) {
      const Time end = scheduler_.now() + 20 * kNs;
      scheduler_.at(end, [this, tag, end] { on_sent(tag, end); });
    }
  }
  return pair;
}

void BoardLink::take_credit_word(uint32_t word) {
  const uint32_t upper = word >> 8;
  if (crc8(upper) != (word & 0xFF)) {
    ++credit_word_errors;
    return;
  }
  longest_credit_gap = std::max(longest_credit_gap, since_router_credit_);
  since_router_credit_ = 0;
  router_charged_ = static_cast<uint8_t>(upper >> 16);
  const uint8_t router_freed = static_cast<uint8_t>(upper >> 8);
  if (log_freed && (!limit_known_ || static_cast<uint8_t>(router_limit_ - kReceiveUnits) != router_freed))
    router_freed_log.push_back(Change{scheduler_.now(), router_freed});
  router_limit_ = static_cast<uint8_t>(router_freed + kReceiveUnits);
  limit_known_ = true;
  const int state = (upper >> 6) & 3;
  if (state != router_state_) router_state_log.push_back(Change{scheduler_.now(), state});
  router_state_ = state;
  if (++good_credit_words_ >= 2 && state_ == kStateDown) state_ = kStateAlign;
  if (state_ == kStateAlign && router_state_ != kStateDown) state_ = kStateUp;
  if (router_state_ == kStateDown && state_ == kStateUp) state_ = kStateAlign;
}

void BoardLink::receive_end(bool bad) {
  LinkReceived received;
  received.start = frame_start_;
  received.end = scheduler_.now();
  received.ended_bad = bad;
  if (frame_bytes_.size() >= 4) {
    const size_t body = frame_bytes_.size() - 4;
    const uint32_t crc = rimini::get32(frame_bytes_, body);
    received.crc_ok = crc == rimini::crc32(frame_bytes_.data(), body);
    received.packet.assign(frame_bytes_.begin(), frame_bytes_.begin() + body);
    if (body >= 4) {
      const size_t length = rimini::get32(frame_bytes_, 0) & 0x3FFF;
      if (length <= body) received.packet.resize(length);
    }
  }
  if (!received.crc_ok) ++crc_errors;
  ++frames_received;
  if (hold_) {
    held_units_ += units_of(static_cast<int>(received.packet.size()));
    credit_exhausted_at_ = scheduler_.now();
  }
  if (on_order && received.packet.size() >= 4) on_order((rimini::get32(received.packet, 0) >> 17) & 0xF);
  if (on_packet) on_packet(received);
}

void BoardLink::on_pair(const SymbolPair& pair, bool error) {
  ++since_router_credit_;
  if (!hold_) held_units_ = 0;
  if (error) ++protocol_errors;
  const Symbol symbol = pair.lane[0];

  if (rx_ == Rx::CreditWord) {
    credit_bytes_.push_back(pair.lane[0].value);
    credit_bytes_.push_back(pair.lane[1].value);
    if (credit_bytes_.size() == 4) {
      take_credit_word(rimini::get32(credit_bytes_, 0));
      rx_ = after_credit_;
    }
    return;
  }
  if (symbol == kCredit) {
    after_credit_ = rx_;
    rx_ = Rx::CreditWord;
    credit_bytes_.clear();
    return;
  }
  if (symbol == kStart) {
    if (rx_ == Rx::Frame) ++protocol_errors;
    rx_ = Rx::Frame;
    frame_bytes_.clear();
    frame_start_ = scheduler_.now() - 20 * kNs;
    return;
  }
  if (rx_ == Rx::Frame) {
    if (symbol == kEnd || symbol == kEndBad) {
      receive_end(symbol == kEndBad);
      rx_ = Rx::Idle;
    } else if (symbol == kFill) {
    } else if (symbol.control) {
      ++protocol_errors;
      rx_ = Rx::Idle;
    } else {
      frame_bytes_.push_back(pair.lane[0].value);
      frame_bytes_.push_back(pair.lane[1].value);
    }
  }
}

}  // namespace tb

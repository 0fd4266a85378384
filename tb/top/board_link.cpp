#include "board_link.h"

#include "../../refmodel/crc.h"
#include "../../refmodel/framing.h"

namespace tb {

using rimini::D;
using rimini::K;

namespace {
const Symbol kComma = K(28, 5);
const Symbol kMarker = K(28, 1);
const Symbol kCredit = K(28, 0);
const Symbol kFill = K(28, 2);
const Symbol kStart = K(27, 7);
const Symbol kEnd = K(29, 7);
const Symbol kEndBad = K(30, 7);

SymbolPair both(Symbol symbol) { return SymbolPair{{symbol, symbol}}; }
SymbolPair data(uint8_t first, uint8_t second) { return SymbolPair{{D(first), D(second)}}; }
int units_of(int length) { return (length + BoardLink::kUnitBytes - 1) / BoardLink::kUnitBytes; }

// the packet's words, the last one whole, then the CRC word over all of them
Bytes frame_words(const rimini::Packet& packet, bool bad_crc) {
  Bytes words = packet.bytes();
  while (words.size() % 4) words.push_back(0);
  uint32_t crc = rimini::crc32(words);
  if (bad_crc) crc ^= 0x00010000;
  rimini::put32(words, crc);
  return words;
}
}  // namespace

uint8_t crc8(uint32_t value24) {
  uint8_t crc = 0;
  for (int i = 23; i >= 0; --i) {
    const bool feedback = ((crc >> 7) ^ (value24 >> i)) & 1;
    crc = static_cast<uint8_t>((crc << 1) ^ (feedback ? 0x07 : 0));
  }
  return crc;
}

std::vector<SymbolPair> frame_symbols(const rimini::Packet& packet) {
  std::vector<SymbolPair> out{both(kStart)};
  const Bytes words = frame_words(packet, false);
  for (size_t i = 0; i < words.size(); i += 2) out.push_back(data(words[i], words[i + 1]));
  out.push_back(both(kEnd));
  return out;
}

BoardLink::BoardLink(Scheduler& scheduler, LinkPhy& phy, int index) : scheduler_(scheduler), phy_(phy), index_(index) {
  phy_.next_pair = [this] { return next_pair(); };
  phy_.on_pair = [this](const SymbolPair& pair, bool error) { on_pair(pair, error); };
  phy_.stop_clock(true);
}

void BoardLink::send(const rimini::Packet& packet, const LinkSendOptions& options, int tag) {
  frames_.push_back(Frame{packet, options, tag});
}

void BoardLink::power(bool on) {
  powered_ = on;
  if (!on) go_down();
}

bool BoardLink::router_clock_running() const {
  return phy_.last_far_edge() + kClockLoss > scheduler_.now() && phy_.last_far_edge() > 0;
}

// link state
void BoardLink::set_state(int state) {
  if (state == state_) return;
  state_ = state;
  state_since_ = scheduler_.now();
  state_log.push_back(Change{scheduler_.now(), state});
}

// Going down stops our clock, clears every count and cuts any open frame on both sides.
void BoardLink::go_down() {
  if (state_ != kStateDown) ++downs;
  set_state(kStateDown);
  phy_.stop_clock(true);
  far_stopped_seen_ = !router_clock_running();
  far_running_seen_ = false;
  charged_ = ended_ = seen_ = router_limit_ = 0;
  limit_known_ = false;
  router_holding_ = false;
  stall_since_ = 0;
  held_units_ = 0;
  rx_ = Rx::Idle;
  router_state_ = kStateDown;
  while (!stream_.empty()) {
    if (stream_.front().tag >= 0 && on_lost) on_lost(stream_.front().tag);
    stream_.pop_front();
  }
  if (open_tag_ >= 0 && on_lost) on_lost(open_tag_);
  open_tag_ = -1;
}

void BoardLink::step_state() {
  const Time now = scheduler_.now();
  const bool far_running = router_clock_running();
  if (!far_running) {
    far_stopped_seen_ = true;
    far_running_seen_ = false;
  } else if (phy_.last_far_edge() > 0 && !far_running_seen_) {
    far_running_seen_ = true;
  }
  if (!far_running) far_running_since_ = 0;
  else if (!far_running_since_) far_running_since_ = now;

  switch (state_) {
    case kStateDown:
      if (powered_ && far_stopped_seen_ && now >= state_since_ + kDownHold) {
        set_state(kStateAlign);
        last_good_credit_ = now;
        phy_.reset_receiver();
        phy_.stop_clock(false);
      }
      break;
    case kStateAlign:
      if ((far_running_seen_ && !far_running && now > state_since_ + kClockLoss) || now > last_good_credit_ + kAlignLimit)
        go_down();
      break;
    case kStateUp:
      if (!far_running || now > last_good_credit_ + kSilenceLimit) go_down();
      else if (stall_since_ && now > stall_since_ + kStallLimit) go_down();
      break;
  }
}

bool BoardLink::far_clock_good() const {
  return far_running_since_ && scheduler_.now() >= far_running_since_ + kClockGood;
}

// start rule
bool BoardLink::may_start() const {
  return state_ == kStateUp && limit_known_ && router_state_ == kStateUp;
}

// credit word: ended count, limit, state, holding flag, check byte
uint32_t BoardLink::credit_word() const {
  const uint8_t charged = state_ == kStateUp ? ended_ : 0;
  const uint8_t limit = static_cast<uint8_t>(seen_ + kReceiveUnits - held_units_);
  const uint32_t state = state_ == kStateUp ? 2 : 1;
  const uint32_t holding = held_units_ > 0 && hold_flagged_ ? 1 : 0;
  const uint32_t upper = (uint32_t(charged) << 16) | (uint32_t(limit) << 8) | (state << 6) | (holding << 5);
  return (upper << 8) | crc8(upper);
}

void BoardLink::push_credit_block(bool front) {
  const uint32_t word = credit_word();
  const Slot block[3] = {{both(kCredit), -1, false, true, 0},
                         {data(uint8_t(word >> 24), uint8_t(word >> 16)), -1, false, false, 0},
                         {data(uint8_t(word >> 8), uint8_t(word)), -1, false, false, 0}};
  if (front)
    for (int i = 2; i >= 0; --i) stream_.push_front(block[i]);
  else
    for (const Slot& slot : block) stream_.push_back(slot);
}

void BoardLink::start_frame() {
  Frame frame = frames_.front();
  frames_.pop_front();
  const Bytes words = frame_words(frame.packet, frame.options.bad_crc);
  const int units = units_of(frame.packet.length());

  stream_.push_back(Slot{both(frame.options.lose_start ? kFill : kStart), -1, false, true, units});
  const size_t count = words.size() / 4;
  const size_t limit = frame.options.cut_after_words >= 0 ? std::min(count, size_t(frame.options.cut_after_words)) : count;
  int run = 0;
  for (size_t w = 0; w < limit; ++w)
    for (int half = 0; half < 2; ++half) {
      const bool flip = half == 0 && static_cast<int>(w) == frame.options.flip_at_word;
      stream_.push_back(Slot{data(words[4 * w + 2 * half], words[4 * w + 2 * half + 1]), -1, flip, half == 0, 0});
      if (frame.options.fill_every && ++run % frame.options.fill_every == 0)
        stream_.push_back(Slot{both(kFill), -1, false, half == 1, 0});
    }
  if (frame.options.cut_after_words < 0) {
    const Symbol end = frame.options.end_bad ? kEndBad : frame.options.lose_end ? kFill : kEnd;
    stream_.push_back(Slot{both(end), frame.tag, false, true, units});
  } else {
    stream_.push_back(Slot{both(kComma), frame.tag, false, true, units});
  }
  open_tag_ = frame.tag;
}

// Called once per symbol time. Frames start only once a credit word has shown the router UP and its limit
// covers them, and a credit block goes out at the first word boundary after 248 symbol times without one,
// inside frames too.
SymbolPair BoardLink::next_pair() {
  step_state();
  if (state_ == kStateDown) return both(kComma);

  if (stream_.empty()) {
    const int room = static_cast<int8_t>(router_limit_ - charged_);
    const bool can_send = may_start() && !frames_.empty();
    if (can_send && room >= units_of(frames_.front().packet.length())) {
      stall_since_ = 0;
      start_frame();
    } else {
      if (can_send) {
        ++stalled_symbols;
        if (!stall_since_) stall_since_ = scheduler_.now();
      } else {
        stall_since_ = 0;
      }
      // every fourth idle frame opens with the alignment marker
      stream_.push_back(Slot{both(idle_frames_++ % 4 == 0 ? kMarker : kComma), -1, false, true, 0});
      push_credit_block(false);
      since_credit_ = -1;
    }
  }
  if (since_credit_ >= kCreditGap && stream_.front().word_start && !(stream_.front().pair.lane[0] == kCredit))
    push_credit_block(true);

  const Slot slot = stream_.front();
  stream_.pop_front();
  ++since_credit_;
  if (slot.pair.lane[0] == kCredit) since_credit_ = 0;
  if (slot.flip) phy_.flip_next_bit(0, 4);
  if (slot.pair.lane[0] == kStart || (slot.units && slot.tag < 0)) charged_ = static_cast<uint8_t>(charged_ + slot.units);
  if (slot.tag >= 0) {
    ended_ = static_cast<uint8_t>(ended_ + slot.units);
    open_tag_ = -1;
    ++frames_sent;
    if (on_sent) {
      const int tag = slot.tag;
      const Time end = scheduler_.now() + 20 * kNs;
      scheduler_.at(end, [this, tag, end] { on_sent(tag, end); });
    }
  }
  return slot.pair;
}

void BoardLink::take_credit_word(uint32_t word) {
  const uint32_t upper = word >> 8;
  const int state = (upper >> 6) & 3;
  if (crc8(upper) != (word & 0xFF) || (upper & 0x1F) != 0 || (state != kStateAlign && state != kStateUp)) {
    ++credit_word_errors;
    return;
  }
  longest_credit_gap = std::max(longest_credit_gap, since_router_credit_);
  since_router_credit_ = 0;
  last_good_credit_ = scheduler_.now();
  const uint8_t limit = static_cast<uint8_t>(upper >> 8);
  if (log_freed && (!limit_known_ || router_limit_ != limit))
    router_freed_log.push_back(Change{scheduler_.now(), static_cast<uint8_t>(limit - kReceiveUnits)});

  // A router that is holding is alive and will free its buffer when its core takes the packets, so only a
  // limit that stays put with the flag clear counts towards a stall.
  router_holding_ = (upper >> 5) & 1;
  if (router_holding_) ++holding_words;
  if (router_holding_ || (limit_known_ && router_limit_ != limit)) stall_since_ = 0;
  router_limit_ = limit;
  limit_known_ = true;
  seen_ = static_cast<uint8_t>(upper >> 16);
  if (state != router_state_) router_state_log.push_back(Change{scheduler_.now(), state});
  router_state_ = state;
  if (state_ == kStateAlign) set_state(kStateUp);
}

void BoardLink::receive_end(bool bad) {
  LinkReceived received;
  received.start = frame_start_;
  received.end = scheduler_.now();
  received.ended_bad = bad;
  if (!bad && frame_bytes_.size() >= 8) {
    const size_t body = frame_bytes_.size() - 4;
    const uint32_t crc = rimini::get32(frame_bytes_, body);
    received.crc_ok = crc == rimini::crc32(frame_bytes_.data(), body);
    received.packet.assign(frame_bytes_.begin(), frame_bytes_.begin() + body);
    const size_t length = rimini::get32(frame_bytes_, 0) & 0x3FFF;
    if (length <= body && (length + 3) / 4 * 4 == body) received.packet.resize(length);
    else received.crc_ok = false;
  }
  if (!bad && !received.crc_ok) ++crc_errors;
  ++frames_received;
  if (hold_) {
    held_units_ += units_of(static_cast<int>(received.packet.size()));
    credit_exhausted_at_ = scheduler_.now();
  }
  if (on_order && received.packet.size() >= 4) on_order((rimini::get32(received.packet, 0) >> 17) & 0xF);
  if (on_packet) on_packet(received);
}

void BoardLink::on_pair(const SymbolPair& pair, bool error) {
  if (pair.lane[0] == kStart) ++starts_seen;
  if (state_ == kStateDown) return;
  if (strict && !far_clock_good()) return;
  ++since_router_credit_;
  if (!hold_) held_units_ = 0;
  const Symbol symbol = pair.lane[0];
  const bool mismatch = (pair.lane[0].control || pair.lane[1].control) && !(pair.lane[0] == pair.lane[1]);
  if (error || mismatch) ++protocol_errors;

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
    if (strict && state_ != kStateUp) return;
    if (rx_ == Rx::Frame) ++protocol_errors;
    // an end in ALIGN takes no frame
    if (state_ != kStateUp) {
      ++frames_in_align;
      rx_ = Rx::Idle;
      return;
    }
    rx_ = Rx::Frame;
    frame_bytes_.clear();
    frame_start_ = scheduler_.now() - 21 * kNs;
    return;
  }
  if (rx_ != Rx::Frame) return;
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

void BoardLink::switch_off() {
  while (!frames_.empty()) {
    const int tag = frames_.front().tag;
    frames_.pop_front();
    if (on_dropped) on_dropped(tag);
  }
  hold_ = false;
  power(false);
}

}  // namespace tb

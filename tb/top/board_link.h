// Board end of the link protocol: frames, credit words and link state
#pragma once
#include <deque>
#include <functional>
#include <vector>

#include "../../refmodel/packet.h"
#include "link_phy.h"

namespace tb {

using rimini::Bytes;

struct LinkSendOptions {
  bool bad_crc = false;        // flip a CRC bit
  bool lose_start = false;     // start symbol replaced by a fill symbol
  bool lose_end = false;       // end symbol replaced by a fill symbol
  bool end_bad = false;        // frame closed with the end-bad symbol
  int cut_after_words = -1;    // frame stops after this many words, with no end symbol
  int fill_every = 0;          // a fill symbol after every N data symbol times
  int flip_at_word = -1;       // one bit of lane 0 flipped in this word of the frame
};

struct LinkReceived {
  Bytes packet;
  Time start = 0;   // start symbol at the pins
  Time end = 0;
  bool crc_ok = false;
  bool ended_bad = false;
};

class BoardLink {
 public:
  BoardLink(Scheduler& scheduler, LinkPhy& phy, int index);

  void send(const rimini::Packet& packet, const LinkSendOptions& options, int tag);
  bool idle() const { return frames_.empty() && stream_.empty(); }
  size_t queued_frames() const { return frames_.size(); }

  // The board stops freeing buffer units, so the router's credit runs out. A flagged hold sets the holding
  // flag in the board's credit words, as a live board would; an unflagged one is a stuck receiver.
  void hold_credits(bool hold, bool flagged = true) {
    hold_ = hold;
    hold_flagged_ = flagged;
  }
  // the board goes down as if powered off, and comes back when released
  void power(bool on);
  // power off as the spacecraft does it: the queue is lost with the frame on the wire, and the board
  // starts again from zero when power(true) follows
  void switch_off();
  bool frame_open() const { return open_tag_ >= 0; }

  // what the board sees of the router: its clock, and its state from the last good credit word
  bool router_clock_running() const;
  int router_state() const { return router_clock_running() ? router_state_ : kStateDown; }
  bool router_up() const { return router_state() == kStateUp; }
  // holding flag of the router's last good credit word
  bool router_holding() const { return router_holding_; }
  bool up() const { return state_ == kStateUp; }
  int state() const { return state_; }

  // A strict board keeps to the Link states table as the router's link does. Its receiver ignores the
  // router until the router's clock has run for the clock-good time. Every board starts a frame only once it
  // is UP, has a limit and has seen the router's state UP in a credit word, and takes frames only in UP.
  bool strict = false;

  std::function<void(int tag, Time end)> on_sent;
  std::function<void(int tag)> on_lost;
  // frames still queued at the board when it was switched off, never started
  std::function<void(int tag)> on_dropped;
  std::function<void(const LinkReceived&)> on_packet;
  // source port of each packet received, from its header, in arrival order
  std::function<void(int source)> on_order;
  // when the board last took a frame while holding its credit
  Time credit_exhausted_at() const { return credit_exhausted_at_; }

  struct Change {
    Time when;
    int value;
  };
  std::vector<Change> router_freed_log;
  std::vector<Change> router_state_log;
  std::vector<Change> state_log;
  bool log_freed = false;

  uint64_t frames_sent = 0;
  uint64_t frames_received = 0;
  uint64_t crc_errors = 0;
  uint64_t credit_word_errors = 0;
  uint64_t protocol_errors = 0;
  uint64_t frames_in_align = 0;  // start symbols from the router while the board was in ALIGN, not taken
  uint64_t longest_credit_gap = 0;
  uint64_t stalled_symbols = 0;
  uint64_t holding_words = 0;   // good credit words from the router with the holding flag set
  uint64_t downs = 0;
  uint64_t starts_seen = 0;     // start symbols from the router, whether the board took the frame or not

  static constexpr int kStateDown = 0;
  static constexpr int kStateAlign = 1;
  static constexpr int kStateUp = 2;
  static constexpr int kUnitBytes = 256;
  static constexpr int kReceiveUnits = 72;
  static constexpr int kCreditGap = 248;
  static constexpr Time kClockLoss = 256 * kNs;
  static constexpr Time kClockGood = 2 * kUs;
  static constexpr Time kDownHold = 8 * kUs;
  static constexpr Time kAlignLimit = 32 * kUs;
  static constexpr Time kSilenceLimit = 16 * kUs;
  static constexpr Time kStallLimit = 40 * kUs;

 private:
  struct Frame {
    rimini::Packet packet;
    LinkSendOptions options;
    int tag;
  };
  struct Slot {
    SymbolPair pair;
    int tag;
    bool flip;
    bool word_start;
    int units;
  };

  SymbolPair next_pair();
  void on_pair(const SymbolPair& pair, bool error);
  void start_frame();
  void push_credit_block(bool front);
  void take_credit_word(uint32_t word);
  uint32_t credit_word() const;
  void receive_end(bool bad);
  void step_state();
  bool may_start() const;
  bool far_clock_good() const;
  void go_down();
  void set_state(int state);

  Scheduler& scheduler_;
  LinkPhy& phy_;
  int index_;

  // link state
  int state_ = kStateDown;
  Time state_since_ = 0;
  bool powered_ = true;
  bool far_stopped_seen_ = false;
  bool far_running_seen_ = false;
  Time far_running_since_ = 0;
  Time last_good_credit_ = 0;
  Time stall_since_ = 0;

  // transmit
  std::deque<Frame> frames_;
  std::deque<Slot> stream_;
  int since_credit_ = 0;
  uint64_t idle_frames_ = 0;
  uint8_t charged_ = 0;
  uint8_t ended_ = 0;
  uint8_t router_limit_ = 0;
  bool limit_known_ = false;
  int open_tag_ = -1;

  // receive
  enum class Rx { Idle, CreditWord, Frame };
  Rx rx_ = Rx::Idle;
  Rx after_credit_ = Rx::Idle;
  Bytes credit_bytes_;
  Bytes frame_bytes_;
  Time frame_start_ = 0;
  uint64_t since_router_credit_ = 0;
  uint8_t seen_ = 0;
  int held_units_ = 0;
  bool hold_ = false;
  bool hold_flagged_ = true;
  bool router_holding_ = false;
  int router_state_ = kStateDown;
  Time credit_exhausted_at_ = 0;
};

uint8_t crc8(uint32_t value24);
// the symbol pairs of one data frame as the link document lays them out, without fill or credit blocks
std::vector<SymbolPair> frame_symbols(const rimini::Packet& packet);

}  // namespace tb

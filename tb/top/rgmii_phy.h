// RGMII PHY model with the PHY's own 2 ns clock delay in both directions
#pragma once
#include <deque>
#include <functional>

#include "../../refmodel/framing.h"
#include "sim.h"

namespace tb {

using rimini::Bytes;

struct RgmiiPins {
  uint8_t* rxc;
  uint8_t* rx_ctl;
  uint8_t* rxd;
  const uint8_t* txc;
  const uint8_t* tx_ctl;
  const uint8_t* txd;
};

struct RgmiiSend {
  int preamble_bytes = 7;
  int gap_bytes = 12;
  int error_at = -1;     // byte of the frame with RX_ER asserted
  int cut_after = -1;    // carrier drops after this many bytes of the frame
};

struct RgmiiReceived {
  Bytes frame;           // destination MAC to FCS
  Time start = 0;
  Time end = 0;
  bool error = false;    // TX_ER seen, or a bad preamble
  int gap_before = 0;    // idle byte times before the frame
};

class RgmiiPhy {
 public:
  RgmiiPhy(Scheduler& scheduler, RgmiiPins pins, double ppm = 0, double phase_ps = 0);

  // TXC to data sample, the PHY's own clock delay
  Time sample_delay = 2000;

  void start();
  void stop_clock(bool stopped) { stopped_ = stopped; }
  void send(const Bytes& frame, const RgmiiSend& options = RgmiiSend());
  bool idle() const { return symbols_.empty(); }
  size_t queued_bytes() const { return symbols_.size(); }

  // last byte of the most recent frame put on the wire, in PHY time
  Time last_frame_end() const { return last_end_; }
  std::function<void(int tag, Time end)> on_frame_sent;
  // byte 47 of a frame fully at the pins, at the RXC edge that carries its high nibble
  std::function<void(int tag, Time when)> on_byte47;
  std::function<void(const RgmiiReceived&)> on_frame;

  void watch();

  uint64_t frames_sent = 0;
  uint64_t frames_received = 0;
  uint64_t receive_errors = 0;
  int minimum_gap = 1 << 30;
  int tag = 0;

 private:
  struct Symbol {
    uint8_t data;
    bool valid;
    bool error;
    bool last;
    int tag;
    int index;  // byte of the frame from the destination address, or -1
  };

  void half_edge();
  void sample(bool rising);
  void finish_frame();

  Scheduler& scheduler_;
  RgmiiPins pins_;
  DriftClock clock_;
  std::deque<Symbol> symbols_;
  Symbol current_{0, false, false, false, 0, -1};
  bool rising_next_ = true;
  bool stopped_ = false;
  Time last_end_ = 0;

  uint8_t last_txc_ = 0;
  uint8_t low_nibble_ = 0;
  bool low_enable_ = false;
  bool low_error_ = false;
  bool in_frame_ = false;
  Bytes raw_;
  bool raw_error_ = false;
  Time frame_start_ = 0;
  int gap_ = 0;
};

}  // namespace tb

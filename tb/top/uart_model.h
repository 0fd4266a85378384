// Spacecraft computer UART, 8N1
#pragma once
#include <deque>
#include <functional>

#include "../../refmodel/framing.h"
#include "sim.h"

namespace tb {

using rimini::Bytes;

class UartModel {
 public:
  UartModel(Scheduler& scheduler, uint8_t* to_router, const uint8_t* from_router, double bit_ps);

  void start();
  void set_bit_time(double bit_ps) { bit_ps_ = bit_ps; }
  double bit_time() const { return bit_ps_; }
  void send(const Bytes& bytes, int tag = 0);
  bool idle() const { return queue_.empty() && !busy_; }
  // the last queued character is on the line, so a new bit time applies only to what comes after
  bool last_character_started() const { return queue_.empty(); }
  void watch();

  std::function<void(int tag, Time end)> on_sent;
  rimini::UartDeframer deframer;
  std::function<void(uint8_t)> on_byte;

  uint64_t bytes_received = 0;
  uint64_t framing_errors = 0;

 private:
  void next_byte();
  void receive_bit(int index, uint32_t generation);

  Scheduler& scheduler_;
  uint8_t* tx_;
  const uint8_t* rx_;
  double bit_ps_;
  std::deque<std::pair<uint8_t, int>> queue_;
  bool busy_ = false;
  double edge_ = 0;

  uint8_t last_rx_ = 1;
  bool receiving_ = false;
  uint8_t shift_ = 0;
  uint32_t generation_ = 0;
};

}  // namespace tb

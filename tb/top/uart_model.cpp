#include "uart_model.h"

#include <cmath>

namespace tb {

UartModel::UartModel(Scheduler& scheduler, uint8_t* to_router, const uint8_t* from_router, double bit_ps)
    : scheduler_(scheduler), tx_(to_router), rx_(from_router), bit_ps_(bit_ps) {}

void UartModel::start() {
  *tx_ = 1;
  last_rx_ = *rx_ & 1;
}

void UartModel::send(const Bytes& bytes, int tag) {
  for (size_t i = 0; i < bytes.size(); ++i) queue_.emplace_back(bytes[i], i + 1 == bytes.size() ? tag : -1);
  if (!busy_) {
    busy_ = true;
    edge_ = static_cast<double>(scheduler_.now());
    scheduler_.at(scheduler_.now(), [this] { next_byte(); });
  }
}

// one whole character per event chain, bits placed on a fractional time base
void UartModel::next_byte() {
  if (queue_.empty()) {
    busy_ = false;
    return;
  }
  const auto [byte, tag] = queue_.front();
  queue_.pop_front();
  for (int bit = 0; bit < 10; ++bit) {
    const uint8_t level = bit == 0 ? 0 : bit == 9 ? 1 : (byte >> (bit - 1)) & 1;
    scheduler_.at(static_cast<Time>(std::llround(edge_)), [this, level] { *tx_ = level; });
    edge_ += bit_ps_;
  }
  const Time end = static_cast<Time>(std::llround(edge_));
  if (tag >= 0 && on_sent) scheduler_.at(end, [this, tag, end] { on_sent(tag, end); });
  scheduler_.at(end, [this] { next_byte(); });
}

void UartModel::watch() {
  const uint8_t level = *rx_ & 1;
  if (level == last_rx_) return;
  last_rx_ = level;
  if (level == 0 && !receiving_) {
    receiving_ = true;
    shift_ = 0;
    const uint32_t generation = ++generation_;
    for (int bit = 0; bit < 10; ++bit)
      scheduler_.after(static_cast<Time>(std::llround((bit + 0.5) * bit_ps_)),
                       [this, bit, generation] { receive_bit(bit, generation); });
  }
}

void UartModel::receive_bit(int index, uint32_t generation) {
  if (generation != generation_) return;
  const uint8_t level = *rx_ & 1;
  if (index == 0) {
    if (level != 0) {
      ++framing_errors;
      receiving_ = false;
    }
    return;
  }
  if (!receiving_) return;
  if (index < 9) {
    shift_ |= static_cast<uint8_t>(level << (index - 1));
    return;
  }
  receiving_ = false;
  if (level != 1) {
    ++framing_errors;
    return;
  }
  ++bytes_received;
  deframer.push(shift_);
  if (on_byte) on_byte(shift_);
}

}  // namespace tb

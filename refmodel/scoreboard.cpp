#include "scoreboard.h"

#include "crc.h"

namespace rimini {

bool image_matches(const Delivery& delivery, const Bytes& image, size_t* first_difference) {
  const size_t common = std::min(image.size(), delivery.image.size());
  for (size_t i = 0; i < common; ++i) {
    const uint8_t care = delivery.mask.empty() ? 0xFF : delivery.mask[i];
    if ((image[i] ^ delivery.image[i]) & care) {
      if (first_difference) *first_difference = i;
      return false;
    }
  }
  if (first_difference) *first_difference = common;
  return image.size() == delivery.image.size();
}

// Link packets are compared with their mission time zeroed, so the caller checks the time on its own.
Bytes observed_image(int destination, const Bytes& image) {
  Bytes out = image;
  if (!is_eth(destination) && !is_sc(destination))
    for (size_t i = 4; i < kHeaderBytes && i < out.size(); ++i) out[i] = 0;
  return out;
}

void Scoreboard::expect(const Delivery& delivery) { queues_[delivery.source][delivery.destination].push_back(delivery); }

void Scoreboard::expect_all(const std::vector<Delivery>& deliveries) {
  for (const Delivery& delivery : deliveries) expect(delivery);
}

static bool check_ok(int destination, const Bytes& image) {
  if (is_eth(destination)) return eth_fcs_ok(image);
  if (is_sc(destination)) {
    if (image.size() < 6) return false;
    const uint16_t crc = static_cast<uint16_t>(image[image.size() - 2] << 8 | image.back());
    return crc == crc16_ccitt(image.data() + 4, image.size() - 6);
  }
  return true;
}

Observation Scoreboard::observe(int destination, const Bytes& raw) {
  Observation result;
  const Bytes image = observed_image(destination, raw);
  if (!check_ok(destination, image)) {
    result.verdict = Verdict::BadCheck;
    result.detail = "port " + std::to_string(destination) + ": frame check failed, " + std::to_string(image.size()) +
                    " bytes " + hex(image, 32);
    errors.push_back(result.detail);
    return result;
  }

  // head of each source queue, passing over entries that were allowed to be lost
  for (int source = 0; source < kNumPorts; ++source) {
    std::deque<Delivery>& queue = queues_[source][destination];
    size_t position = 0;
    while (position < queue.size()) {
      if (image_matches(queue[position], image)) break;
      if (!queue[position].optional) break;
      ++position;
    }
    if (position < queue.size() && image_matches(queue[position], image)) {
      result.verdict = Verdict::Match;
      result.source = source;
      result.id = queue[position].id;
      result.skipped_optional = static_cast<int>(position);
      lost_optional += position;
      queue.erase(queue.begin(), queue.begin() + position + 1);
      ++matched;
      return result;
    }
  }

  // anywhere deeper means the order was broken
  for (int source = 0; source < kNumPorts; ++source) {
    std::deque<Delivery>& queue = queues_[source][destination];
    for (size_t position = 0; position < queue.size(); ++position) {
      if (!image_matches(queue[position], image)) continue;
      result.verdict = Verdict::OutOfOrder;
      result.source = source;
      result.id = queue[position].id;
      result.detail = "port " + std::to_string(destination) + ": packet " + std::to_string(result.id) + " from port " +
                      std::to_string(source) + " arrived " + std::to_string(position) + " places early";
      queue.erase(queue.begin() + position);
      errors.push_back(result.detail);
      return result;
    }
  }

  result.verdict = Verdict::Unexpected;
  result.detail = "port " + std::to_string(destination) + ": unexpected " + std::to_string(image.size()) + " bytes " +
                  hex(image, 48);
  for (int source = 0; source < kNumPorts; ++source) {
    const std::deque<Delivery>& queue = queues_[source][destination];
    if (queue.empty()) continue;
    size_t difference = 0;
    image_matches(queue.front(), image, &difference);
    result.detail += "; head from port " + std::to_string(source) + " has " + std::to_string(queue.front().image.size()) +
                     " bytes, first difference at " + std::to_string(difference);
  }
  errors.push_back(result.detail);
  return result;
}

size_t Scoreboard::outstanding(int destination) const {
  size_t total = 0;
  for (int source = 0; source < kNumPorts; ++source)
    for (int p = 0; p < kNumPorts; ++p)
      if (destination < 0 || destination == p)
        for (const Delivery& delivery : queues_[source][p]) total += !delivery.optional;
  return total;
}

size_t Scoreboard::outstanding_optional() const {
  size_t total = 0;
  for (const auto& row : queues_)
    for (const auto& queue : row)
      for (const Delivery& delivery : queue) total += delivery.optional;
  return total;
}

std::vector<std::string> Scoreboard::missing_report(size_t limit) const {
  std::vector<std::string> out;
  for (int source = 0; source < kNumPorts; ++source)
    for (int p = 0; p < kNumPorts; ++p)
      for (const Delivery& delivery : queues_[source][p]) {
        if (delivery.optional) continue;
        if (out.size() == limit) return out;
        out.push_back("missing packet " + std::to_string(delivery.id) + " from port " + std::to_string(source) +
                      " to port " + std::to_string(p) + ", " + std::to_string(delivery.image.size()) + " bytes");
      }
  return out;
}

void Scoreboard::drop_optional() {
  for (auto& row : queues_)
    for (auto& queue : row)
      for (auto it = queue.begin(); it != queue.end();) {
        if (it->optional) {
          ++lost_optional;
          it = queue.erase(it);
        } else {
          ++it;
        }
      }
}

void Scoreboard::mark_optional(int source, int destination) {
  for (int p = 0; p < kNumPorts; ++p)
    if (destination < 0 || destination == p)
      for (Delivery& delivery : queues_[source][p]) delivery.optional = true;
}

}  // namespace rimini

namespace rimini {

void Scoreboard::mark_mandatory(int source, int destination) {
  for (Delivery& delivery : queues_[source][destination]) delivery.optional = false;
}

}  // namespace rimini

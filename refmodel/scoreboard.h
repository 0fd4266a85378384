// Per-egress scoreboard: order kept per source and destination, free between sources
#pragma once
#include <array>
#include <deque>
#include <string>
#include <vector>

#include "router.h"

namespace rimini {

enum class Verdict { Match, OutOfOrder, Unexpected, BadCheck };

struct Observation {
  Verdict verdict = Verdict::Unexpected;
  int source = -1;
  uint64_t id = 0;
  int skipped_optional = 0;
  std::string detail;
};

class Scoreboard {
 public:
  void expect(const Delivery& delivery);
  void expect_all(const std::vector<Delivery>& deliveries);

  // image as seen at the pins of a destination; Ethernet frames with FCS, UART frames with CRC
  Observation observe(int destination, const Bytes& image);

  // entries an egress still owes, optional ones excluded
  size_t outstanding(int destination = -1) const;
  size_t outstanding_optional() const;
  std::vector<std::string> missing_report(size_t limit = 10) const;
  void drop_optional();
  void mark_optional(int source, int destination = -1);
  void mark_mandatory(int source, int destination);

  size_t matched = 0;
  size_t lost_optional = 0;
  std::vector<std::string> errors;

 private:
  std::array<std::array<std::deque<Delivery>, kNumPorts>, kNumPorts> queues_;
};

bool image_matches(const Delivery& delivery, const Bytes& image, size_t* first_difference = nullptr);
Bytes observed_image(int destination, const Bytes& image);

}  // namespace rimini

// 8b/10b line code with running disparity, bit 0 of a code is sent first
#pragma once
#include <cstdint>

namespace rimini {

struct Symbol {
  uint8_t value = 0;
  bool control = false;
  bool operator==(const Symbol& other) const { return value == other.value && control == other.control; }
};

constexpr Symbol K(int x, int y) { return Symbol{uint8_t((y << 5) | x), true}; }
constexpr Symbol D(uint8_t byte) { return Symbol{byte, false}; }

class Encoder8b10b {
 public:
  // returns -1 for a control symbol that does not exist
  int encode(Symbol symbol);
  bool positive() const { return positive_; }
  void set_positive(bool positive) { positive_ = positive; }

 private:
  bool positive_ = false;
};

class Decoder8b10b {
 public:
  struct Result {
    Symbol symbol;
    bool code_error = false;
    bool disparity_error = false;
  };
  Result decode(uint16_t code);
  bool positive() const { return positive_; }
  void set_positive(bool positive) { positive_ = positive; }

 private:
  bool positive_ = false;
};

bool is_comma(uint16_t code);
int encode_with(bool& positive, Symbol symbol);

}  // namespace rimini

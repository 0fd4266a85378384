#include "code8b10b.h"

#include <array>
#include <string>

namespace rimini {

namespace {

// abcdei for RD-; the RD+ code is the complement when the code is unbalanced, and for D.07
const char* const kSix[32] = {"100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
                              "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
                              "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
                              "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
const char* const kK28Six = "001111";

// fghj for RD-
const char* const kFourData[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
const char* const kFourControl[8] = {"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};
const char* const kFourAlternate = "0111";

uint16_t bits_of(const char* text, int& ones) {
  uint16_t value = 0;
  ones = 0;
  for (int i = 0; text[i]; ++i)
    if (text[i] == '1') {
      value |= uint16_t(1u << i);
      ++ones;
    }
  return value;
}

// encode one sub-block: pick the RD- form or its complement and update the disparity
uint16_t sub_block(const char* minus_form, int width, bool& positive, bool complement_balanced) {
  int ones = 0;
  uint16_t value = bits_of(minus_form, ones);
  const bool balanced = 2 * ones == width;
  if (positive && (!balanced || complement_balanced)) {
    value = static_cast<uint16_t>(~value & ((1u << width) - 1));
    ones = width - ones;
  }
  if (2 * ones > width) positive = true;
  if (2 * ones < width) positive = false;
  return value;
}

bool valid_control(int x, int y) {
  if (x == 28) return true;
  return y == 7 && (x == 23 || x == 27 || x == 29 || x == 30);
}

struct Entry {
  int16_t value = -1;
  bool control = false;
};

struct Tables {
  std::array<std::array<Entry, 1024>, 2> by_disparity;
  Tables() {
    for (int start = 0; start < 2; ++start)
      for (int k = 0; k < 2; ++k)
        for (int v = 0; v < 256; ++v) {
          bool positive = start;
          const int code = encode_with(positive, Symbol{uint8_t(v), bool(k)});
          if (code < 0) continue;
          by_disparity[start][code] = Entry{int16_t(v), bool(k)};
        }
  }
};

const Tables& tables() {
  static const Tables instance;
  return instance;
}

}  // namespace

int encode_with(bool& positive, Symbol symbol) {
  const int x = symbol.value & 0x1F;
  const int y = symbol.value >> 5;
  if (symbol.control && !valid_control(x, y)) return -1;

  const char* six = (symbol.control && x == 28) ? kK28Six : kSix[x];
  const uint16_t low = sub_block(six, 6, positive, x == 7 && !symbol.control);

  const char* four;
  if (symbol.control) {
    four = kFourControl[y];
  } else if (y == 7 && ((!positive && (x == 17 || x == 18 || x == 20)) || (positive && (x == 11 || x == 13 || x == 14)))) {
    four = kFourAlternate;
  } else {
    four = kFourData[y];
  }
  const uint16_t high = sub_block(four, 4, positive, symbol.control || y == 3);
  return low | (high << 6);
}

int Encoder8b10b::encode(Symbol symbol) {
  bool positive = positive_;
  const int code = encode_with(positive, symbol);
  if (code >= 0) positive_ = positive;
  return code;
}

Decoder8b10b::Result Decoder8b10b::decode(uint16_t code) {
  Result result;
  code &= 0x3FF;
  const Entry& here = tables().by_disparity[positive_][code];
  const Entry& there = tables().by_disparity[!positive_][code];
  const Entry& used = here.value >= 0 ? here : there;
  if (used.value < 0) {
    result.code_error = true;
  } else {
    result.symbol = Symbol{uint8_t(used.value), used.control};
    result.disparity_error = here.value < 0;
  }

  int ones = 0;
  for (int i = 0; i < 10; ++i) ones += (code >> i) & 1;
  if (2 * ones > 10) positive_ = true;
  else if (2 * ones < 10) positive_ = false;
  else if (used.value >= 0 && here.value < 0) positive_ = !positive_;
  return result;
}

bool is_comma(uint16_t code) {
  const uint16_t seven = code & 0x7F;
  return seven == 0x7C || seven == 0x03;
}

}  // namespace rimini

// Lists the reference model's 8b/10b codes, one symbol and disparity a line
#include <cstdio>

#include "../../../refmodel/code8b10b.h"

int main() {
  const int controls[12][2] = {{28, 0}, {28, 1}, {28, 2}, {28, 3}, {28, 4}, {28, 5},
                               {28, 6}, {28, 7}, {23, 7}, {27, 7}, {29, 7}, {30, 7}};
  for (int positive = 0; positive < 2; ++positive) {
    for (int byte = 0; byte < 256; ++byte) {
      rimini::Encoder8b10b encoder;
      encoder.set_positive(positive != 0);
      std::printf("%d 0 %d %d\n", positive, byte, encoder.encode(rimini::D(static_cast<uint8_t>(byte))));
    }
    for (const auto& c : controls) {
      rimini::Encoder8b10b encoder;
      encoder.set_positive(positive != 0);
      const rimini::Symbol symbol = rimini::K(c[0], c[1]);
      std::printf("%d 1 %d %d\n", positive, symbol.value, encoder.encode(symbol));
    }
  }
  return 0;
}

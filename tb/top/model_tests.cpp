// Pin models against each other, without the router
#include "../../refmodel/crc.h"
#include "../../refmodel/tests/check.h"
#include "board_link.h"
#include "link_phy.h"
#include "rgmii_phy.h"
#include "uart_model.h"

using namespace tb;

namespace {

template <typename Watch>
void run_until(Scheduler& scheduler, Time end, Watch watch) {
  while (scheduler.next() <= end) {
    scheduler.run(scheduler.next());
    watch();
  }
}

Bytes pattern(size_t size, uint8_t seed) {
  Bytes out(size);
  for (size_t i = 0; i < size; ++i) out[i] = static_cast<uint8_t>(seed * 31 + i * 13);
  return out;
}

struct LinkLoop {
  Scheduler scheduler;
  uint8_t clock = 0, d0 = 0, d1 = 0;
  uint8_t back_clock = 0, back_d0 = 0, back_d1 = 0;
  LinkPhy sender{scheduler, LinkPins{&clock, &d0, &d1, &back_clock, &back_d0, &back_d1}, 0, 0};
  LinkPhy receiver{scheduler, LinkPins{&back_clock, &back_d0, &back_d1, &clock, &d0, &d1}, 0, 1234};
  std::vector<SymbolPair> got;
  uint64_t errors = 0;
  int sent = 0;

  explicit LinkLoop(double ppm) {
    sender.set_ppm(ppm);
    receiver.sample_delay = 0;
    // a comma every fourth symbol time, the alignment marker every sixteenth, counting data between
    sender.next_pair = [this] {
      const int n = sent++;
      if (n % 16 == 0) return SymbolPair{{rimini::K(28, 1), rimini::K(28, 1)}};
      if (n % 4 == 0) return SymbolPair{{rimini::K(28, 5), rimini::K(28, 5)}};
      return SymbolPair{{rimini::D(uint8_t(n)), rimini::D(uint8_t(n * 3))}};
    };
    receiver.on_pair = [this](const SymbolPair& pair, bool error) {
      got.push_back(pair);
      errors += error;
    };
    sender.start();
    receiver.start();
  }

  int check_sequence() const {
    // the received stream must be a contiguous piece of what was sent
    int bad = 0;
    size_t first = 0;
    while (first < got.size() && got[first].lane[0].control) ++first;
    if (first >= got.size()) return 1;
    int n = got[first].lane[0].value;
    for (size_t i = first; i < got.size(); ++i) {
      while (n % 4 == 0) ++n;
      if (got[i].lane[0].control) continue;
      if (got[i].lane[0].value != uint8_t(n) || got[i].lane[1].value != uint8_t(n * 3)) ++bad;
      ++n;
    }
    return bad;
  }
};

}  // namespace

TEST(link_phy_loopback) {
  LinkLoop loop(0);
  run_until(loop.scheduler, 20 * kUs, [&] {
    loop.sender.watch();
    loop.receiver.watch();
  });
  CHECK(loop.receiver.aligned());
  CHECK(loop.got.size() > 900);
  CHECK_EQ(loop.errors, 0u);
  CHECK_EQ(loop.check_sequence(), 0);
}

TEST(link_phy_loopback_300ppm_and_skew) {
  LinkLoop loop(300);
  loop.sender.set_skew_bits(1, 3);
  run_until(loop.scheduler, 20 * kUs, [&] {
    loop.sender.watch();
    loop.receiver.watch();
  });
  CHECK(loop.receiver.aligned());
  CHECK_EQ(loop.errors, 0u);
  CHECK_EQ(loop.check_sequence(), 0);
}

// Lane skews of up to three symbol times either way, with the receiver restarted at every 20 ns of a marker
// period, so that one lane can find its first comma an idle frame before the other.
TEST(link_phy_deskew_either_lane) {
  int failed = 0;
  for (int skew : {-30, -25, -20, -15, -10, -5, 5, 10, 15, 20, 25, 30}) {
    for (int step = 0; step < 16; ++step) {
      LinkLoop loop(0);
      loop.sender.set_skew_bits(skew < 0 ? 0 : 1, skew < 0 ? -skew : skew);
      const Time restart = 5 * kUs + step * 20 * kNs;
      run_until(loop.scheduler, restart, [&] {
        loop.sender.watch();
        loop.receiver.watch();
      });
      loop.receiver.reset_receiver();
      loop.got.clear();
      run_until(loop.scheduler, restart + 5 * kUs, [&] {
        loop.sender.watch();
        loop.receiver.watch();
      });
      if (!loop.receiver.aligned() || loop.errors != 0 || loop.got.size() < 200 || loop.check_sequence() != 0) {
        if (++failed <= 5) std::printf("  skew %d bits, restart at %.2f us: not deskewed on one idle frame\n", skew, restart / 1e6);
      }
    }
  }
  CHECK_EQ(failed, 0);
}

TEST(link_phy_flipped_bit_is_seen) {
  LinkLoop loop(0);
  loop.scheduler.at(10 * kUs, [&] { loop.sender.flip_next_bit(0, 4); });
  run_until(loop.scheduler, 20 * kUs, [&] {
    loop.sender.watch();
    loop.receiver.watch();
  });
  CHECK(loop.errors + loop.check_sequence() > 0);
}

TEST(rgmii_phy_loopback) {
  Scheduler scheduler;
  uint8_t rxc = 0, rx_ctl = 0, rxd = 0, txc = 0, tx_ctl = 0, txd = 0;
  RgmiiPhy sender(scheduler, RgmiiPins{&rxc, &rx_ctl, &rxd, &txc, &tx_ctl, &txd}, 100, 0);
  RgmiiPhy receiver(scheduler, RgmiiPins{&txc, &tx_ctl, &txd, &rxc, &rx_ctl, &rxd}, -100, 3000);
  receiver.sample_delay = 0;
  std::vector<RgmiiReceived> got;
  receiver.on_frame = [&](const RgmiiReceived& frame) { got.push_back(frame); };
  sender.start();
  receiver.start();
  rimini::EthFields fields;
  fields.source = 0x0200000000AAull;
  fields.payload = pattern(100, 1);
  const Bytes first = rimini::eth_frame(fields);
  fields.payload = pattern(46, 2);
  const Bytes second = rimini::eth_frame(fields);
  sender.send(first);
  RgmiiSend bad;
  bad.error_at = 20;
  sender.send(second, bad);
  sender.send(second);
  run_until(scheduler, 10 * kUs, [&] {
    sender.watch();
    receiver.watch();
  });
  CHECK_EQ(got.size(), 3u);
  if (got.size() != 3) return;
  CHECK(got[0].frame == first && !got[0].error);
  CHECK(got[1].frame == second && got[1].error);
  CHECK(got[2].frame == second && !got[2].error);
  CHECK(rimini::eth_fcs_ok(got[2].frame));
  CHECK(receiver.minimum_gap >= 12);
}

TEST(uart_loopback) {
  Scheduler scheduler;
  uint8_t line = 1, back = 1;
  const double bit = 1e12 / 115200;
  UartModel sender(scheduler, &line, &back, bit);
  UartModel receiver(scheduler, &back, &line, bit * 1.02);
  sender.start();
  receiver.start();
  rimini::SpaceHeader header;
  header.apid = 0x123;
  const Bytes space = rimini::space_packet(header, pattern(18, 3));
  sender.send(rimini::uart_frame(space));
  run_until(scheduler, 4000 * kUs, [&] { receiver.watch(); });
  auto frame = receiver.deframer.pop();
  CHECK(frame.has_value());
  CHECK(frame && frame->crc_ok && frame->space == space);
  CHECK_EQ(receiver.framing_errors, 0u);
}

TEST(link_frame_example_from_the_protocol) {
  // 16-byte packet, routing ID 5, source port 4, payload 0xDEADBEEF
  rimini::Packet packet = rimini::make_packet(5, 4, Bytes{0xDE, 0xAD, 0xBE, 0xEF});
  const std::vector<SymbolPair> symbols = frame_symbols(packet);
  CHECK_EQ(symbols.size(), 12u);
  CHECK(symbols[0].lane[0] == rimini::K(27, 7));
  CHECK_EQ(symbols[1].lane[0].value, 0x00);
  CHECK_EQ(symbols[1].lane[1].value, 0xA8);
  CHECK_EQ(symbols[2].lane[1].value, 0x10);
  CHECK_EQ(symbols[9].lane[0].value, 0x0C);
  CHECK_EQ(symbols[9].lane[1].value, 0xAF);
  CHECK_EQ(symbols[10].lane[0].value, 0x93);
  CHECK_EQ(symbols[10].lane[1].value, 0x6B);
  CHECK(symbols[11].lane[1] == rimini::K(29, 7));
}

TEST(link_credit_word_example) {
  // charged 0x12, limit 0x5A and state UP give 0x125A8073
  CHECK_EQ(crc8(0x125A80), 0x73);
}

namespace {

// two board ends wired back to back, each with its own clock
struct BoardPair {
  Scheduler scheduler;
  uint8_t a_clock = 0, a_d0 = 0, a_d1 = 0, b_clock = 0, b_d0 = 0, b_d1 = 0;
  LinkPhy phy_a{scheduler, LinkPins{&a_clock, &a_d0, &a_d1, &b_clock, &b_d0, &b_d1}, 0, 0};
  LinkPhy phy_b{scheduler, LinkPins{&b_clock, &b_d0, &b_d1, &a_clock, &a_d0, &a_d1}, 250, 777};
  BoardLink a{scheduler, phy_a, 0};
  BoardLink b{scheduler, phy_b, 1};
  std::vector<LinkReceived> at_b;

  BoardPair() {
    phy_a.sample_delay = 0;
    phy_b.sample_delay = 0;
    b.on_packet = [this](const LinkReceived& received) { at_b.push_back(received); };
    phy_a.start();
    phy_b.start();
  }
  void run(Time until) {
    run_until(scheduler, until, [&] {
      phy_a.watch();
      phy_b.watch();
    });
  }
};

}  // namespace

TEST(board_link_back_to_back) {
  BoardPair pair;
  pair.run(60 * kUs);
  CHECK(pair.a.up() && pair.b.up());
  CHECK(pair.a.router_up() && pair.b.router_up());
  LinkSendOptions lost;
  lost.lose_start = true;
  pair.a.send(rimini::make_packet(9, 4, pattern(9204, 1)), lost, 1);
  pair.a.send(rimini::make_packet(9, 4, pattern(9204, 2)), lost, 2);
  for (int i = 0; i < 6; ++i) pair.a.send(rimini::make_packet(9, 4, pattern(9204, uint8_t(3 + i))), LinkSendOptions(), 3 + i);
  pair.run(1200 * kUs);
  CHECK_EQ(pair.at_b.size(), 6u);
  for (const auto& received : pair.at_b) CHECK(received.crc_ok && received.packet.size() == 9216);
  CHECK_EQ(pair.a.downs + pair.b.downs, 0u);
  CHECK(pair.b.longest_credit_gap <= 256);
}

// a receiver that stops freeing its buffer without the holding flag is stalled
TEST(board_link_stall_and_rejoin) {
  BoardPair pair;
  pair.run(60 * kUs);
  pair.b.hold_credits(true, false);
  for (int i = 0; i < 4; ++i) pair.a.send(rimini::make_packet(9, 4, pattern(9204, uint8_t(i))), LinkSendOptions(), 1 + i);
  pair.run(300 * kUs);
  CHECK(pair.a.downs >= 1);
  pair.b.hold_credits(false);
  pair.run(400 * kUs);
  CHECK(pair.a.up() && pair.b.up());
}

// one that holds with the flag set is alive, and the sender waits for it as long as it takes
TEST(board_link_holding_receiver) {
  BoardPair pair;
  pair.run(60 * kUs);
  pair.b.hold_credits(true);
  for (int i = 0; i < 4; ++i) pair.a.send(rimini::make_packet(9, 4, pattern(9204, uint8_t(i))), LinkSendOptions(), 1 + i);
  pair.run(460 * kUs);
  CHECK_EQ(pair.at_b.size(), 2u);
  CHECK(pair.a.router_holding());
  CHECK(pair.a.stalled_symbols > 2000);  // idle frames while waiting, 160 us or four stall limits
  pair.b.hold_credits(false);
  pair.run(800 * kUs);
  CHECK_EQ(pair.at_b.size(), 4u);
  CHECK_EQ(pair.a.downs + pair.b.downs, 0u);
}

// Traffic, errors and clocks
#include <cstdio>

#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

using rimini::Packet;

// one packet of each kind through each port type
void smoke(Env& env) {
  Traffic traffic(env);
  Flow& eth_to_link = traffic.add(0, port_bit(kLink0), 0);
  Flow& link_to_eth = traffic.add(kLink0 + 1, port_bit(1), 3);
  Flow& sc_to_link = traffic.add(rimini::kPortSc1, port_bit(kLink0 + 2));
  Flow& link_to_sc = traffic.add(kLink0 + 3, port_bit(rimini::kPortSc0));
  Flow& eth_to_eth = traffic.add(2, port_bit(3), 5);
  traffic.program();
  traffic.send(eth_to_link, 64);
  traffic.send(link_to_eth, 100);
  traffic.send(sc_to_link, 32);
  traffic.send_space(link_to_sc, 40);
  traffic.send(eth_to_eth, 1518);
  finish(env, 500 * kUs);
}
TopTestRegistrar smoke_test("tb_smoke", true, 900, smoke);

// Minimum frames back to back on every Ethernet port, odd lengths for every last-word count, and the
// shortest link packets, which leave Ethernet padded.
void short_frames(Env& env) {
  Traffic traffic(env);
  std::vector<Flow*> eth_flows;
  for (int e = 0; e < 4; ++e) {
    eth_flows.push_back(&traffic.add(e, port_bit(kLink0 + e)));
    eth_flows.push_back(&traffic.add(e, port_bit((e + 1) % 4), e));
    eth_flows.push_back(&traffic.add(e, port_bit(kLink0 + 4 + e % 2) | port_bit(kLink0 + (e + 1) % 4), 0));
  }
  std::vector<Flow*> link_flows;
  for (int l = 0; l < 6; ++l) {
    link_flows.push_back(&traffic.add(kLink0 + l, port_bit(l % 4), l));
    link_flows.push_back(&traffic.add(kLink0 + l, port_bit(kLink0 + (l + 1) % 6)));
  }
  traffic.program();
  for (int round = 0; round < 30; ++round) {
    for (int e = 0; e < 4; ++e) traffic.send(*eth_flows[3 * e + round % 3], 64 + (round % 7 == 6 ? round % 4 : 0));
    for (int l = 0; l < 6; ++l) traffic.send(*link_flows[2 * l + round % 2], rimini::kMinPacketLink + round % 9);
  }
  finish(env, 1000 * kUs);
}
TopTestRegistrar short_frames_test("tb_short_frames", true, 1800, short_frames);

// The board of link 4 stops giving credit for 20 us, below the 40 us stall limit, so the router waits and
// loses nothing; boards also stall inside their own frames with fill symbols.
void stalls(Env& env) {
  Traffic traffic(env);
  Flow& to_link4 = traffic.add(0, port_bit(kLink0 + 4));
  Flow& multicast = traffic.add(1, port_bit(kLink0 + 4) | port_bit(kLink0 + 5));
  Flow& from_link2 = traffic.add(kLink0 + 2, port_bit(2), 2);
  Flow& from_link3 = traffic.add(kLink0 + 3, port_bit(kLink0 + 0));
  traffic.program();

  env.board[4]->hold_credits(true);
  for (int i = 0; i < 12; ++i) traffic.send(to_link4, 1518);
  for (int i = 0; i < 4; ++i) traffic.send(multicast, 700);
  LinkSendOptions filled;
  filled.fill_every = 3;
  for (int i = 0; i < 6; ++i) {
    traffic.send(from_link2, 400, RgmiiSend(), filled);
    traffic.send(from_link3, 1000, RgmiiSend(), filled);
  }
  env.run(20 * kUs);
  env.board[4]->hold_credits(false);
  finish(env, 1000 * kUs);
  if (!env.board[4]->router_up()) env.fail("link 4 went down during a stall below the limit");
}
TopTestRegistrar stalls_test("tb_stalls", true, 1800, stalls);

// every third frame has a bad FCS, and some carry a foreign EtherType or an unknown source
void fcs_errors(Env& env) {
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int e = 0; e < 4; ++e) flows.push_back(&traffic.add(e, port_bit(kLink0 + e) | port_bit((e + 2) % 4), e));
  traffic.program();
  for (int round = 0; round < 12; ++round)
    for (int e = 0; e < 4; ++e) {
      RgmiiSend options;
      const size_t size = 64 + 97 * round;
      if (round % 3 == 1) {
        traffic.send_corrupt(*flows[e], size, Traffic::Corruption::Fcs);
      } else if (round == 5) {
        traffic.send_corrupt(*flows[e], size, Traffic::Corruption::EtherType);
      } else if (round == 8) {
        traffic.send_corrupt(*flows[e], size, Traffic::Corruption::Source);
      } else {
        traffic.send(*flows[e], size, options);
      }
    }
  finish(env, 1000 * kUs);
}
TopTestRegistrar fcs_errors_test("tb_fcs_errors", true, 1800, fcs_errors);

// every third board frame has a bad CRC-32, and one per link has a flipped bit inside
void link_crc_errors(Env& env) {
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int l = 0; l < 6; ++l) flows.push_back(&traffic.add(kLink0 + l, port_bit(l % 4) | port_bit(kLink0 + (l + 3) % 6), l));
  traffic.program();
  for (int round = 0; round < 9; ++round)
    for (int l = 0; l < 6; ++l) {
      LinkSendOptions options;
      options.bad_crc = round % 3 == 2;
      if (round == 4) options.flip_at_word = 7;
      traffic.send(*flows[l], 100 + 211 * round, RgmiiSend(), options);
    }
  finish(env, 1000 * kUs);
  for (int l = 0; l < 6; ++l)
    if (!env.board[l]->router_up()) env.fail("link " + std::to_string(l) + " went down on CRC errors");
}
TopTestRegistrar link_crc_errors_test("tb_link_crc_errors", true, 1800, link_crc_errors);

// frames cut by a carrier drop, RX_ER inside a frame, runts, link frames cut or ended bad, and a space
// packet whose bytes stop
void truncated_frames(Env& env) {
  Traffic traffic(env);
  Flow& eth = traffic.add(1, port_bit(kLink0 + 1));
  Flow& link = traffic.add(kLink0 + 2, port_bit(2), 1);
  Flow& sc = traffic.add(rimini::kPortSc1, port_bit(kLink0 + 3));
  traffic.program();
  for (int round = 0; round < 4; ++round) {
    RgmiiSend cut;
    cut.cut_after = 30 + 200 * round;
    traffic.send(eth, 1000, cut);
    RgmiiSend error;
    error.error_at = 20 + 100 * round;
    traffic.send(eth, 800, error);
    traffic.send(eth, 64);
    RgmiiSend runt;
    runt.cut_after = 40;
    traffic.send(eth, 64, runt);
    traffic.send(eth, 300);

    LinkSendOptions cut_link;
    cut_link.cut_after_words = 5 + 40 * round;
    traffic.send(link, 700, RgmiiSend(), cut_link);
    LinkSendOptions bad_end;
    bad_end.end_bad = true;
    traffic.send(link, 500, RgmiiSend(), bad_end);
    traffic.send(link, 200);
  }
  // the port gives up on a packet after 1,024 bit times without a byte
  traffic.send_cut_space(sc, 64, 30);
  env.run_until([&] { return env.uart[1]->idle(); }, 1000 * kUs);
  env.run(static_cast<Time>(1100 * env.uart[1]->bit_time()));
  traffic.send(sc, 64);
  finish(env, 2000 * kUs);
}
TopTestRegistrar truncated_frames_test("tb_truncated_frames", true, 1800, truncated_frames);

// every PHY and board on its own clock, up to 300 ppm from ours, with traffic both ways
EnvOptions drifting_options() {
  EnvOptions options;
  options.osc_ppm = 20;
  const double eth[4] = {100, -100, 50, -35};
  const double link[6] = {300, -300, 150, -150, 0, 275};
  for (int e = 0; e < 4; ++e) options.eth_ppm[e] = eth[e];
  for (int l = 0; l < 6; ++l) options.link_ppm[l] = link[l];
  return options;
}

void drifting_clocks(Env& env) {
  if (!bring_up(env)) return;
  Traffic traffic(env);
  std::vector<Flow*> eth_flows;
  std::vector<Flow*> link_flows;
  for (int e = 0; e < 4; ++e) eth_flows.push_back(&traffic.add(e, port_bit(kLink0 + e) | port_bit(kLink0 + e + 2)));
  for (int l = 0; l < 6; ++l) link_flows.push_back(&traffic.add(kLink0 + l, port_bit(l % 4), l));
  traffic.program();
  for (int round = 0; round < 8; ++round) {
    for (int e = 0; e < 4; ++e) traffic.send(*eth_flows[e], 64 + 601 * (round % 5));
    for (int l = 0; l < 6; ++l) traffic.send(*link_flows[l], 256 + 333 * (round % 4));
  }
  finish(env, 2000 * kUs);
}
TopTestRegistrar drifting_clocks_test("tb_drifting_clocks", true, 2400, drifting_clocks, drifting_options);

}  // namespace
}  // namespace tb

namespace tb {
namespace {

// the six links come up after reset with no configuration at all, and stay up
void link_bring_up(Env& env) {
  if (!wait_links_up(env, 300 * kUs)) return;
  char line[80];
  std::snprintf(line, sizeof line, "all six links up at %.1f us", env.now() / 1e6);
  env.note(line);
  for (auto& board : env.board) board->state_log.clear();
  env.run(100 * kUs);
  for (int l = 0; l < 6; ++l) {
    if (!env.board[l]->state_log.empty() || !env.board[l]->router_up())
      env.fail("link " + std::to_string(l) + " did not stay up");
    if (env.board[l]->longest_credit_gap > 256)
      env.fail("link " + std::to_string(l) + " credit words " + std::to_string(env.board[l]->longest_credit_gap) +
               " symbol times apart");
  }
}
TopTestRegistrar link_bring_up_test("tb_link_bring_up", true, 900, link_bring_up, [] { return EnvOptions(); });

}  // namespace
}  // namespace tb

namespace tb {
namespace {

namespace reg = rimini::reg;

// Housekeeping every millisecond, routed to Ethernet 1 so that it leaves at once. The first packet leaves
// one period after the period is written, and three come before the period is set back to 0.
void housekeeping(Env& env) {
  const uint16_t rid = 0x7E8;
  const uint16_t ctrl_block = static_cast<uint16_t>(reg::kPortSettings + rimini::kPortCtrl * reg::kPortStride);
  env.reg_write(static_cast<uint16_t>(reg::kRoute + rid), {(7u << 13) | port_bit(1)});
  env.reg_write(ctrl_block + reg::kPortHousekeepingRid, {rid});
  if (!env.flush_writes()) return;
  env.reg_write(ctrl_block + reg::kPortHousekeepingPeriod, {1});
  if (!env.flush_writes()) return;
  const Time written = env.now();
  for (int n = 0; n < 3; ++n) env.expect_housekeeping();
  const uint64_t before = env.observed[1];
  env.run_until([&] { return env.observed[1] > before; }, 1500 * kUs, 1 * kUs);
  const double first = (env.now() - written) / 1e9;
  char line[100];
  std::snprintf(line, sizeof line, "first housekeeping packet %.3f ms after the period was written", first);
  env.note(line);
  if (first < 0.99 || first > 1.05) env.fail("first housekeeping packet not one period after the write");
  env.run_until([&] { return env.observed[1] >= before + 3; }, 2500 * kUs, 1 * kUs);
  env.run(200 * kUs);
  env.reg_write(ctrl_block + reg::kPortHousekeepingPeriod, {0});
  env.flush_writes();
  finish(env, 500 * kUs);
}
TopTestRegistrar housekeeping_test("tb_housekeeping", false, 3600, housekeeping);

}  // namespace
}  // namespace tb

namespace tb {
namespace {

// Every Ethernet port cause, checked against the model whatever the waivers say: frames committed and
// sent, FCS, length, receive error, EtherType and unknown source.
void eth_counters(Env& env) {
  env.use_waivers = false;
  Traffic traffic(env);
  std::vector<Flow*> flows;
  for (int e = 0; e < 4; ++e) flows.push_back(&traffic.add(e, port_bit((e + 1) % 4) | port_bit(kLink0 + e), e));
  traffic.program();
  for (int e = 0; e < 4; ++e) {
    traffic.send(*flows[e], 200);
    traffic.send_corrupt(*flows[e], 300, Traffic::Corruption::Fcs);
    RgmiiSend runt;
    runt.cut_after = 50;
    traffic.send(*flows[e], 100, runt);
    traffic.send(*flows[e], 9217);
    RgmiiSend error;
    error.error_at = 40;
    traffic.send(*flows[e], 400, error);
    traffic.send_corrupt(*flows[e], 120, Traffic::Corruption::EtherType);
    traffic.send_corrupt(*flows[e], 130, Traffic::Corruption::Source);
    traffic.send(*flows[e], 64);
  }
  finish(env, 1000 * kUs);
}
TopTestRegistrar eth_counters_test("tb_eth_counters", true, 1800, eth_counters);

}  // namespace
}  // namespace tb

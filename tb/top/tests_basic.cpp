// Traffic, errors and clocks
#include "registry.h"
#include "setup.h"

namespace tb {
namespace {

using rimini::cause::kBadCheck;

constexpr uint16_t bit(int port) { return static_cast<uint16_t>(1u << port); }
constexpr int kLink0 = rimini::kPortLink0;

void smoke(Env& env) {
  Traffic traffic(env);
  Flow& eth_to_link = traffic.add(0, bit(kLink0), 0);
  Flow& link_to_eth = traffic.add(kLink0 + 1, bit(1), 3);
  Flow& sc_to_link = traffic.add(rimini::kPortSc1, bit(kLink0 + 2));
  traffic.program();
  traffic.send(eth_to_link, 64);
  traffic.send(link_to_eth, 100);
  traffic.send(sc_to_link, 32);
  if (!env.drain(200 * kUs)) env.check_scoreboard_empty("smoke");
}
TopTestRegistrar smoke_test("tb_smoke", true, 600, smoke);

}  // namespace
}  // namespace tb

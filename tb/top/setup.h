// Addresses, flows and traffic builders shared by the top-level tests
#pragma once
#include <deque>
#include <string>
#include <vector>

#include "env.h"

namespace tb {

using rimini::Mac;
using rimini::Packet;

// the instrument MAC behind each Ethernet port, flow k of port e
Mac host_mac(int eth, int flow);
// the router's own MAC on an Ethernet port, as the tests program it
Mac router_mac(int eth);
Mac destination_mac(int index);

// A flow is one routing ID entering at one port, with its destination set.
struct Flow {
  int source = 0;
  uint16_t rid = 0;
  uint16_t mask = 0;
  int mac_index = 0;
  int flow = 0;        // CAM entry or APID slot at the source
  uint16_t apid = 0;   // spacecraft-computer sources
  uint32_t sequence = 0;
};

class Traffic {
 public:
  explicit Traffic(Env& env) : env_(env) {}

  // programs the flow at the source and in the route table, through the register bus
  Flow& add(int source, uint16_t mask, int mac_index = 0);
  void program();

  // one packet of the flow with the given total size at the pins (Ethernet: frame size with FCS,
  // link: packet bytes, spacecraft computer: space packet bytes)
  int send(Flow& flow, size_t size, const RgmiiSend& eth_options = RgmiiSend(),
           const LinkSendOptions& link_options = LinkSendOptions(), bool optional = false);
  Bytes payload(Flow& flow, size_t bytes);

  // a payload that is a space packet of its own length, which a spacecraft-computer egress accepts
  int send_space(Flow& flow, size_t payload_bytes);
  enum class Corruption { Fcs, EtherType, Source };
  int send_corrupt(Flow& flow, size_t size, Corruption corruption);
  // a UART frame whose bytes stop after cut_after bytes
  int send_cut_space(Flow& flow, size_t size, size_t cut_after);

  std::deque<Flow> flows;  // a deque, so the references that add returns stay valid

 private:
  Env& env_;
  int next_flow_[rimini::kNumPorts] = {};
  uint16_t next_rid_ = 0x100;
};

constexpr uint16_t port_bit(int port) { return static_cast<uint16_t>(1u << port); }
constexpr int kLink0 = rimini::kPortLink0;

// every delivery still owed that touches one of the ports becomes optional
void mark_optional(Env& env, uint16_t ports);
// drain, then every packet out and every counter as the model has it
bool finish(Env& env, Time timeout, bool counters = true);
// Every packet out and no frame queued or under way at any input. Unlike Env::drain it takes a board with
// only idle frames left as quiet, because the board is never idle for a whole symbol time while its idle
// frames run, and a drain that samples it on the wrong symbol waits for its whole time-out.
bool settle(Env& env, Time timeout);

// a formatted note in the test's log
void say(Env& env, const char* format, ...) __attribute__((format(printf, 2, 3)));
// resets a domain through a telecommand from spacecraft computer 0 and returns when its reset has ended
bool reset_domain(Env& env, int bit_index, const char* signal_name, Time* start = nullptr, Time* end = nullptr);

// start, bootstrap of the telecommand path, router MACs and link bring-up
bool bring_up(Env& env, bool wait_links = true);
bool wait_links_up(Env& env, Time timeout);
uint32_t read_counter(Env& env, int port, int cause_index);
bool check_counter(Env& env, int port, int cause_index, uint32_t expected, const std::string& what);
bool read_counters(Env& env, std::vector<uint32_t>& values);
bool check_all_counters(Env& env);

}  // namespace tb

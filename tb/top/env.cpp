#include "env.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iterator>

#include "Vrimini_top.h"
#include "verilated.h"
#include "verilated_syms.h"
#ifdef TB_TRACE
#include "verilated_vcd_c.h"
#endif

namespace tb {

constexpr int kLink0Port = rimini::kPortLink0;
using rimini::Delivery;
using rimini::IngressResult;

#define ETH_PINS(e)                                                                                  \
  RgmiiPins {                                                                                        \
    &top->eth##e##_rxc, &top->eth##e##_rx_ctl, &top->eth##e##_rxd, &top->eth##e##_txc,               \
        &top->eth##e##_tx_ctl, &top->eth##e##_txd                                                    \
  }
#define LINK_PINS(l)                                                                                     \
  LinkPins {                                                                                             \
    &top->link##l##_rx_clk, &top->link##l##_rx_d0, &top->link##l##_rx_d1, &top->link##l##_tx_clk,        \
        &top->link##l##_tx_d0, &top->link##l##_tx_d1                                                     \
  }

Env::Env(const EnvOptions& options) {
  context = std::make_unique<VerilatedContext>();
  top = std::make_unique<Vrimini_top>(context.get(), "top");
  ticks_per_ps_ = std::pow(10.0, -12 - context->timeprecision());
  if (std::getenv("TB_LIST_SCOPES") && context->scopeNameMap())
    for (const auto& [name, scope] : *context->scopeNameMap()) {
      std::printf("scope %s:", name);
      if (scope->varsp())
        for (const auto& [var, props] : *scope->varsp()) std::printf(" %s", var);
      std::printf("\n");
    }
  if (const VerilatedScope* scope = context->scopeFind("top.rimini_top"))
    if (const VerilatedVar* var = scope->varFind("rst_ctrl")) rst_ctrl_ = static_cast<const uint8_t*>(var->datap());
  if (const VerilatedScope* scope = context->scopeFind("top.rimini_top"))
    if (const VerilatedVar* var = scope->varFind("rst_eth")) rst_eth_ = static_cast<const uint8_t*>(var->datap());
  for (int e = 0; e < 4; ++e) eth_ppm_[e] = options.eth_ppm[e];
  find_policer_probes();
  bind(options);
  start_models(options);
#ifdef TB_TRACE
  if (const char* path = std::getenv("TRACE")) {
    context->traceEverOn(true);
    trace_ = new VerilatedVcdC;
    top->trace(trace_, 99);
    trace_->open(path);
  }
#endif
}

Env::~Env() {
#ifdef TB_TRACE
  if (trace_) trace_->close();
#endif
  top->final();
}

// models and their pins, each PHY and board on its own clock phase
void Env::bind(const EnvOptions& options) {
  const RgmiiPins eth_pins[4] = {ETH_PINS(0), ETH_PINS(1), ETH_PINS(2), ETH_PINS(3)};
  const LinkPins link_pins[6] = {LINK_PINS(0), LINK_PINS(1), LINK_PINS(2), LINK_PINS(3), LINK_PINS(4), LINK_PINS(5)};
  for (int e = 0; e < 4; ++e)
    phy.push_back(std::make_unique<RgmiiPhy>(scheduler, eth_pins[e], options.eth_ppm[e], options.eth_phase_ps[e]));
  for (int l = 0; l < 6; ++l) {
    link_phy.push_back(std::make_unique<LinkPhy>(scheduler, link_pins[l], options.link_ppm[l], 500.0 + 613.0 * l));
    board.push_back(std::make_unique<BoardLink>(scheduler, *link_phy[l], l));
  }
  const double bit = 20000.0 * rimini::kDefaultBaudDivider;
  uart.push_back(std::make_unique<UartModel>(scheduler, &top->sc0_rxd, &top->sc0_txd, bit));
  uart.push_back(std::make_unique<UartModel>(scheduler, &top->sc1_rxd, &top->sc1_txd, bit));
}

void Env::start_models(const EnvOptions& options) {
  top->clk_osc_25 = 0;
  top->pps_in = 0;
  top->disc_in = 0;
  top->eth0_int_n = top->eth1_int_n = top->eth2_int_n = top->eth3_int_n = 1;

  osc_ppm_ = options.osc_ppm;
  osc_ = std::make_unique<DriftClock>(40000.0, options.osc_ppm, 10000.0);
  scheduler.at(osc_->next_edge(), [this] { osc_edge(); });

  for (int e = 0; e < 4; ++e) {
    phy[e]->on_frame = [this, e](const RgmiiReceived& received) {
      if (received.error) {
        ++tx_errors[e];
        if (!tx_error_allowed) fail("Ethernet " + std::to_string(e) + ": frame with TX_ER or a bad preamble");
        return;
      }
      // the specification sends waiting frames with 12 idle bytes between them
      if (phy[e]->frames_received > 1 && received.gap_before < 12)
        fail("Ethernet " + std::to_string(e) + ": " + std::to_string(received.gap_before) + " idle bytes before a frame");
      on_observed(e, received.frame, received.start, received.end);
    };
    phy[e]->on_byte47 = [this, e](int tag, Time when) {
      auto it = eth_tags_[e].find(tag);
      if (it != eth_tags_[e].end()) it->second.byte47 = when;
    };
    phy[e]->on_frame_sent = [this, e](int tag, Time end) {
      sent_end[tag] = end;
      auto it = eth_tags_[e].find(tag);
      if (it == eth_tags_[e].end()) return;
      Pending pending = it->second;
      eth_tags_[e].erase(it);
      pending.tag = tag;
      pending.end = end;
      if (policer_found_) {
        policer_[e].arrived.push_back(pending);
        return;
      }
      accept(e, eth_without_probes(e, pending), pending.optional, end, tag);
    };
    phy[e]->start();
  }
  for (int l = 0; l < 6; ++l) {
    board[l]->on_packet = [this, l](const LinkReceived& received) {
      if (received.ended_bad) {
        ++link_aborts[l];
        return;
      }
      if (!received.crc_ok) {
        fail("link " + std::to_string(l) + ": frame with a bad CRC from the router");
        return;
      }
      on_observed(rimini::kPortLink0 + l, received.packet, received.start, received.end);
    };
    board[l]->on_sent = [this, l](int tag, Time end) {
      sent_end[tag] = end;
      auto it = link_tags_[l].find(tag);
      if (it == link_tags_[l].end()) return;
      const PendingLink pending = it->second;
      link_tags_[l].erase(it);
      const LinkSendOptions& o = pending.options;
      // a frame whose start symbol was lost never opens, so the router neither commits nor counts it
      if (o.lose_start) return;
      const bool aborted = o.end_bad || o.lose_end || o.cut_after_words >= 0 || o.flip_at_word >= 0;
      if (o.flip_at_word >= 0) counter_sums.emplace_back((kLink0Port + l) * 16 + 2, (kLink0Port + l) * 16 + 4);
      accept(rimini::kPortLink0 + l, model_ingress([&] { return model.link_in(l, pending.packet, !o.bad_crc, aborted); }),
             pending.optional, end, tag);
    };
    link_phy[l]->start();
  }
  for (int s = 0; s < 2; ++s) {
    uart[s]->on_byte = [this, s](uint8_t) {
      while (auto frame = uart[s]->deframer.pop()) {
        // a computer drops a frame whose CRC-16 fails, which the router sends only for a packet cut by a reset
        if (!frame->crc_ok) {
          ++uart_crc_errors[s];
          if (!tx_error_allowed) fail("spacecraft computer " + std::to_string(s) + ": frame with a bad CRC-16 from the router");
          continue;
        }
        on_observed(rimini::kPortSc0 + s, rimini::uart_frame(frame->space), now(), now());
      }
    };
    uart[s]->on_sent = [this, s](int tag, Time end) {
      sent_end[tag] = end;
      auto it = sc_tags_[s].find(tag);
      if (it == sc_tags_[s].end()) return;
      const Pending pending = it->second;
      sc_tags_[s].erase(it);
      accept(rimini::kPortSc0 + s, model_ingress([&] { return model.sc_in(s, pending.bytes); }), pending.optional, end,
             tag);
    };
    uart[s]->start();
  }
  top->eval();
}

void Env::osc_edge() {
  if (!osc_stopped_) top->clk_osc_25 ^= 1;
  scheduler.at(osc_->next_edge(), [this] { osc_edge(); });
}

// time
Time Env::model_next() const {
#ifdef TB_TIMING
  if (top->eventsPending()) return static_cast<Time>(std::ceil(top->nextTimeSlot() / ticks_per_ps_));
#endif
  return kNever;
}

void Env::run(Time duration) {
  const Time end = now() + duration;
  while (true) {
    const Time next = std::min(scheduler.next(), model_next());
    if (next > end) {
      scheduler.run(end);
      context->time(static_cast<uint64_t>(std::llround(end * ticks_per_ps_)));
      return;
    }
    context->time(static_cast<uint64_t>(std::llround(next * ticks_per_ps_)));
    scheduler.run(next);
    top->eval();
#ifdef TB_TRACE
    if (trace_ && next >= trace_from_ && next <= trace_to_) trace_->dump(context->time());
#endif
    for (auto& model : phy) model->watch();
    for (auto& model : link_phy) model->watch();
    for (auto& model : uart) model->watch();
    if (policer_found_) watch_policers();
    for (size_t i = 0; i < watchers.size(); ++i) watchers[i]();
    if (rst_ctrl_) {
      if (last_rst_ctrl_ && !*rst_ctrl_) {
        time_origin_ = next;
        mission_clock.restart(next, osc_ppm_);
        for (uint64_t& stamp : last_stamp_) stamp = 0;
        for (auto& stamps : stamps_by_arrival_) stamps.clear();
      }
      last_rst_ctrl_ = *rst_ctrl_;
    }
    if (context->gotFinish()) {
      fail("the design called $finish");
      return;
    }
  }
}

bool Env::drain(Time timeout) {
  return run_until([this] { return scoreboard.outstanding() == 0 && inputs_idle(); }, timeout);
}

// A frame that has left its PHY reaches the model only with its policer decision, up to 16 cycles later, so
// the PHYs alone going idle would let a counter read start before the last frames are counted.
bool Env::inputs_idle() const {
  for (int e = 0; e < 4; ++e)
    if (!phy[e]->idle() || !policer_[e].arrived.empty()) return false;
  for (const auto& model : board)
    if (!model->idle()) return false;
  for (const auto& model : uart)
    if (!model->idle()) return false;
  return true;
}

void Env::track_board_losses() {
  for (int l = 0; l < 6; ++l) {
    board[l]->on_lost = [this, l](int tag) {
      auto it = link_tags_[l].find(tag);
      if (it == link_tags_[l].end()) return;
      const PendingLink pending = it->second;
      link_tags_[l].erase(it);
      if (pending.options.lose_start) return;
      accept(rimini::kPortLink0 + l, model_ingress([&] { return model.link_in(l, pending.packet, true, true); }),
             pending.optional, now(), tag);
    };
    board[l]->on_dropped = [this, l](int tag) { link_tags_[l].erase(tag); };
  }
}

// traffic
int Env::eth_send(int eth, const Bytes& frame, const RgmiiSend& options, bool optional) {
  const int tag = next_tag_++;
  Pending pending;
  pending.bytes = frame;
  pending.optional = optional;
  pending.receive_error = options.error_at >= 0;
  // a frame whose carrier drops early is just a shorter frame, caught by its length or its FCS
  if (options.cut_after >= 0 && options.cut_after < static_cast<int>(frame.size())) pending.bytes.resize(options.cut_after);
  eth_tags_[eth][tag] = pending;
  phy[eth]->tag = tag;
  phy[eth]->send(frame, options);
  return tag;
}

int Env::sc_send(int sc, const Bytes& uart_bytes, bool optional) {
  const int tag = next_tag_++;
  sc_tags_[sc][tag] = Pending{uart_bytes, optional, false};
  uart[sc]->send(uart_bytes, tag);
  return tag;
}

int Env::link_send(int link, const rimini::Packet& packet, const LinkSendOptions& options, bool optional) {
  const int tag = next_tag_++;
  link_tags_[link][tag] = PendingLink{packet, options, optional};
  board[link]->send(packet, options, tag);
  return tag;
}

void Env::accept(int source, IngressResult result, bool optional, Time end, int tag) {
  if (on_accept) on_accept(source, tag, result);
  std::vector<uint64_t>& ids = deliveries_of[tag];
  if (result.accepted) packet_of[tag] = result.packet;
  for (Delivery delivery : result.deliveries) {
    ids.push_back(delivery.id);
    delivery.optional = delivery.optional || optional || accept_optional;
    Timing& timing = timings[delivery.id];
    timing.ingress_end = end;
    timing.source = source;
    timing.destination = delivery.destination;
    timing.bytes = delivery.image.size();
    scoreboard.expect(delivery);
  }
}

void Env::on_observed(int port, const Bytes& image, Time start, Time end) {
  ++observed[port];
  if (on_image) on_image(port, image, start, end);
  if (port == probe_port) {
    // the routing ID sits in the router header on a link and in the space packet header on a UART
    const uint16_t rid = rimini::is_link(port) ? static_cast<uint16_t>(rimini::get32(image, 0) >> 21)
                                               : static_cast<uint16_t>((image[4] << 8 | image[5]) & 0x7FF);
    if (rid == probe_reply_rid) {
      probe_replies.push_back(ProbeReply{end, image});
      return;
    }
  }
  const rimini::Observation seen = scoreboard.observe(port, image);
  if (seen.verdict != rimini::Verdict::Match) {
    fail(seen.detail);
    return;
  }
  Timing& timing = timings[seen.id];
  timing.egress_start = start;
  timing.egress_end = end;
  if (rimini::is_link(port) && check_time) check_stamp(timing, image);
  if (seen.source == rimini::kPortCtrl && port == config_port) {
    replies_.push_back(image);
    reply_times_.push_back(end);
  }
}

double Env::latency_us(int tag, int destination) const {
  auto it = deliveries_of.find(tag);
  if (it == deliveries_of.end()) return -1;
  for (uint64_t id : it->second) {
    auto timing = timings.find(id);
    if (timing == timings.end() || timing->second.destination != destination) continue;
    if (timing->second.egress_start == 0) return -1;
    return (double(timing->second.egress_start) - double(timing->second.ingress_end)) / 1e6;
  }
  return -1;
}

const Timing* Env::delivery(int tag, int destination) const {
  auto it = deliveries_of.find(tag);
  if (it == deliveries_of.end()) return nullptr;
  for (uint64_t id : it->second) {
    auto timing = timings.find(id);
    if (timing != timings.end() && timing->second.destination == destination && timing->second.egress_start)
      return &timing->second;
  }
  return nullptr;
}

// path below rimini_top, the last part naming the signal
bool Env::signal(const std::string& path, uint64_t& value) {
  const size_t dot = path.rfind('.');
  const std::string scope_name = "top.rimini_top" + (dot == std::string::npos ? "" : "." + path.substr(0, dot));
  const std::string name = dot == std::string::npos ? path : path.substr(dot + 1);
  const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
  const VerilatedVar* var = scope ? scope->varFind(name.c_str()) : nullptr;
  if (!var) {
    fail("signal rimini_top." + path + " is not public or does not exist");
    return false;
  }
  value = 0;
  std::memcpy(&value, var->datap(), std::min<size_t>(var->entSize(), 8));
  return true;
}

void Env::start_level_sampling() {
  levels_.clear();
  const VerilatedScopeNameMap* scopes = context->scopeNameMap();
  if (scopes)
    for (const auto& [name, scope] : *scopes) {
      if (!scope->varsp()) continue;
      for (const char* var_name : {"wr_free_words", "free_words"}) {
        auto it = scope->varsp()->find(var_name);
        if (it == scope->varsp()->end()) continue;
        levels_.push_back(Level{std::string(name) + "." + var_name, it->second.datap(),
                                std::min<size_t>(it->second.entSize(), 8), ~uint64_t(0)});
      }
    }
  if (!levels_.empty()) scheduler.after(40 * kNs, [this] { sample_levels(); });
}

void Env::sample_levels() {
  for (Level& level : levels_) {
    uint64_t value = 0;
    std::memcpy(&value, level.data, level.bytes);
    level.lowest = std::min(level.lowest, value);
  }
  scheduler.after(40 * kNs, [this] { sample_levels(); });
}

void Env::reset_level_peaks() {
  for (Level& level : levels_) level.lowest = ~uint64_t(0);
}

std::vector<std::pair<std::string, uint64_t>> Env::lowest_free() const {
  std::vector<std::pair<std::string, uint64_t>> out;
  for (const Level& level : levels_) out.emplace_back(level.scope, level.lowest);
  return out;
}

bool Env::domain_reset(int bit_index) {
  reg_write(rimini::reg::kDomainReset, {1u << bit_index});
  return flush_writes();
}

void Env::check_stamp(const Timing& timing, const Bytes& image) {
  if (!rst_ctrl_) {
    fail("rst_ctrl is not public, so mission time stamps cannot be checked");
    check_time = false;
    return;
  }
  const uint64_t stamp = uint64_t(rimini::get32(image, 4)) * rimini::kTicksPerSecond + rimini::get32(image, 8);
  ++stamps_checked;
  if (!mission_clock.allows(stamp, timing.ingress_end, timing.egress_start, 4)) {
    char line[200];
    std::snprintf(line, sizeof line, "port %d: mission time stamp %llu ticks outside %llu to %llu", timing.destination,
                  static_cast<unsigned long long>(stamp),
                  static_cast<unsigned long long>(mission_clock.at(timing.ingress_end)),
                  static_cast<unsigned long long>(mission_clock.at(timing.egress_start)));
    fail(line);
  }
  // Packets of one source reach one destination in order, so their stamps must not go back there. A PPS
  // edge that steps the ticks back may fall between the two stamps whenever it lies between the earlier
  // packet's arrival and the later one's first word out, so such a pair is not compared.
  const int key = timing.source * rimini::kNumPorts + timing.destination;
  const Time edge_margin = 3 * 20 * kNs;
  bool straddles = false;
  for (Time edge : pps_edges_)
    if (edge + edge_margin > last_stamp_in_[key] && edge < timing.egress_start + edge_margin) straddles = true;
  if (stamp < last_stamp_[key] && !straddles)
    fail("mission time stamps of port " + std::to_string(timing.source) + " went back");
  last_stamp_[key] = stamp;
  last_stamp_in_[key] = timing.ingress_end;
  check_stamp_order(timing, stamp);
}

bool Env::pps_between(Time from, Time to) const {
  const Time edge_margin = 3 * 20 * kNs;
  for (Time edge : pps_edges_)
    if (edge + edge_margin > from && edge < to + edge_margin) return true;
  return false;
}

// A source commits its packets in the order in which their last bytes reached its pins, and the core reads
// each header first in that order, so across all destinations a later packet never carries an earlier
// stamp. The control port is left out: its replies and housekeeping packets have no arrival at the pins,
// and the model expects them in an order that need not be the port's commit order.
void Env::check_stamp_order(const Timing& timing, uint64_t stamp) {
  if (timing.source == rimini::kPortCtrl) return;
  std::map<Time, Stamped>& stamps = stamps_by_arrival_[timing.source];
  auto same = stamps.find(timing.ingress_end);
  if (same != stamps.end()) {
    if (same->second.stamp != stamp) {
      char line[200];
      std::snprintf(line, sizeof line, "copies of one packet of port %d carry stamps %llu and %llu ticks", timing.source,
                    static_cast<unsigned long long>(same->second.stamp), static_cast<unsigned long long>(stamp));
      fail(line);
    }
    return;
  }
  auto later = stamps.emplace(timing.ingress_end, Stamped{stamp, timing.egress_start}).first;
  auto report = [&](std::map<Time, Stamped>::const_iterator first, std::map<Time, Stamped>::const_iterator second) {
    if (first->second.stamp <= second->second.stamp) return;
    if (pps_between(first->first, std::max(first->second.egress_start, second->second.egress_start))) return;
    if (++stamps_out_of_order > 5) return;
    auto delay_us = [&](std::map<Time, Stamped>::const_iterator packet) {
      return (double(packet->second.stamp) - double(mission_clock.at(packet->first))) * 0.02;
    };
    char line[300];
    std::snprintf(line, sizeof line,
                  "port %d: the packet that arrived at %.3f us carries %llu ticks (%.2f us after its arrival), later "
                  "than the %llu ticks (%.2f us) of the packet that arrived after it at %.3f us",
                  timing.source, first->first / 1e6, static_cast<unsigned long long>(first->second.stamp),
                  delay_us(first), static_cast<unsigned long long>(second->second.stamp), delay_us(second),
                  second->first / 1e6);
    fail(line);
  };
  if (later != stamps.begin()) report(std::prev(later), later);
  if (std::next(later) != stamps.end()) report(later, std::next(later));
}

// register access through telecommands
int Env::send_telecommand(const std::vector<uint32_t>& words) {
  Bytes prefix_and_commands;
  rimini::SpaceHeader header;
  header.apid = telecommand_apid;
  header.sequence_count = sequence_++ & 0x3FFF;
  Bytes data{0, 0};
  for (uint32_t word : words) rimini::put32(data, word);
  const Bytes space = rimini::space_packet(header, data);
  if (rimini::is_sc(config_port)) {
    const Bytes frame = rimini::uart_frame(space);
    last_telecommand_time_ = static_cast<Time>(frame.size() * 10 * uart[config_port - rimini::kPortSc0]->bit_time());
    return sc_send(config_port - rimini::kPortSc0, frame);
  }
  last_telecommand_time_ = (space.size() + 40) * 8 * kNs;
  rimini::EthFields fields;
  fields.destination = 0x02524D490000ull;
  fields.source = ground_mac;
  fields.ethertype = model.port[config_port].ethertype;
  fields.payload = space;
  return eth_send(config_port, rimini::eth_frame(fields));
}

size_t Env::result_offset() const {
  return (rimini::is_eth(config_port) ? rimini::kEthHeaderBytes : 4) + rimini::tc::kPrefixBytes;
}

void Env::reg_write(uint16_t address, const std::vector<uint32_t>& data) {
  for (size_t first = 0; first < data.size(); first += 255) {
    const size_t count = std::min<size_t>(255, data.size() - first);
    if (write_batch_.size() + count + 1 > kBatchWords) flush_writes();
    write_batch_.push_back(rimini::telecommand_word(rimini::tc::kOpWrite, static_cast<int>(count),
                                                    static_cast<uint16_t>(address + first)));
    write_batch_.insert(write_batch_.end(), data.begin() + first, data.begin() + first + count);
  }
}

// The reply's results must all read ok, because the model ran the same commands.
bool Env::flush_writes(Time timeout) {
  if (write_batch_.empty()) return true;
  const size_t before = replies_.size();
  size_t commands = 0;
  for (size_t i = 0; i < write_batch_.size(); i += 1 + ((write_batch_[i] >> 16) & 0xFFF)) ++commands;
  send_telecommand(write_batch_);
  write_batch_.clear();
  // the reply of a write is short, so the telecommand's own wire time is what varies
  timeout = std::max(timeout, 2 * last_telecommand_time_ + 300 * kUs);
  if (!run_until([&] { return replies_.size() > before; }, timeout)) {
    fail("no reply to a write telecommand");
    return false;
  }
  const Bytes& reply = replies_.back();
  for (size_t n = 0; n < commands; ++n) {
    const size_t at = result_offset() + 4 * n;
    if (at + 4 > reply.size() || (rimini::get32(reply, at) >> 28) != rimini::tc::kStatusOk) {
      fail("write telecommand result " + std::to_string(n) + " is missing or not ok");
      return false;
    }
  }
  return true;
}

bool Env::reg_read(uint16_t address, int count, std::vector<uint32_t>& data, Time timeout) {
  flush_writes(timeout);
  const size_t before = replies_.size();
  send_telecommand({rimini::telecommand_word(rimini::tc::kOpRead, count, address)});
  // a reply of count words on the same kind of line, and up to one counter scan (2.3 us) per counter read
  timeout = std::max(timeout, last_telecommand_time_ * (count + 8) / 4 + Time(count) * 3 * kUs + 300 * kUs);
  if (!run_until([&] { return replies_.size() > before; }, timeout)) {
    fail("no reply to a read telecommand");
    return false;
  }
  const Bytes& reply = replies_.back();
  const size_t first = result_offset() + 4;
  if ((rimini::get32(reply, first - 4) >> 28) != rimini::tc::kStatusOk) {
    fail("read telecommand at " + std::to_string(address) + " answered with a nonzero status");
    return false;
  }
  data.clear();
  for (int i = 0; i < count && first + 4 * i + 4 <= reply.size(); ++i) data.push_back(rimini::get32(reply, first + 4 * i));
  return static_cast<int>(data.size()) == count;
}

// pins
void Env::pulse_pps() {
  if (top->pps_in) {
    fail("PPS pulse asked for while the pin is still high, which makes no edge");
    return;
  }
  mission_clock.pps(now());
  pps_edges_.push_back(now());
  top->pps_in = 1;
  scheduler.after(1 * kUs, [this] { top->pps_in = 0; });
}

void Env::hold_pps(bool high) {
  if (high && !top->pps_in) {
    mission_clock.pps(now());
    pps_edges_.push_back(now());
  }
  top->pps_in = high;
}

void Env::set_discretes(uint8_t value) { top->disc_in = value & 0x1F; }
uint8_t Env::discretes_out() const { return top->disc_out; }

// results
void Env::fail(const std::string& message) { fail_check("", 0, message); }

void Env::fail_check(const std::string& check, double figure, const std::string& message) {
  char stamp[32];
  std::snprintf(stamp, sizeof stamp, "%.3f us: ", now() / 1e6);
  failures_.push_back(Failure{check, figure, stamp + message});
  if (failures_.size() > 20) return;
  if (check.empty()) std::printf("  FAIL %s\n", failures_.back().message.c_str());
  else std::printf("  FAIL %s [check %s %.3f]\n", failures_.back().message.c_str(), check.c_str(), figure);
}

void Env::note(const std::string& message) {
  std::printf("  %.3f us: %s\n", now() / 1e6, message.c_str());
}

bool Env::check_scoreboard_empty(const std::string& when) {
  if (scoreboard.outstanding() == 0) return true;
  fail(when + ": " + std::to_string(scoreboard.outstanding()) + " packets never came out");
  for (const std::string& line : scoreboard.missing_report(5)) fail("  " + line);
  return false;
}

// policer probes
namespace {

constexpr uint64_t kCountMask = (uint64_t(1) << 33) - 1;
// a frame with no decision this long after its last byte failed an earlier check
constexpr uint64_t kDecisionWaitCycles = 40;
constexpr double kRefillDelayCycles = 6;
constexpr double kVerdictCycles = 16;

const char* const kProbeNames[] = {"time_count",   "probe_decided",     "probe_refill_time", "probe_entry",
                                   "probe_bucket", "probe_enabled",     "probe_pass",        "probe_committed",
                                   "probe_length", "probe_landed",      "probe_land_offset", "probe_land_data",
                                   "probe_land_clear"};

bool earlier_check_failed(int cause_index) {
  namespace cause = rimini::cause;
  return cause_index == cause::kReceiveError || cause_index == cause::kLength || cause_index == cause::kBadCheck ||
         cause_index == cause::kEtherType || cause_index == cause::kUnknownSource;
}

}  // namespace

uint64_t Env::PolicerProbe::Var::read() const {
  uint64_t value = 0;
  std::memcpy(&value, data, bytes);
  return value;
}

void Env::find_policer_probes() {
  policer_found_ = true;
  for (int e = 0; e < 4; ++e) {
    const std::string scope_name = "top.rimini_top.g_eth[" + std::to_string(e) + "].port.policer";
    const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
    PolicerProbe& probe = policer_[e];
    PolicerProbe::Var* vars[] = {&probe.time_count, &probe.decided, &probe.refill_time, &probe.entry,
                                 &probe.bucket,     &probe.enabled, &probe.pass,        &probe.committed,
                                 &probe.length,     &probe.landed,  &probe.land_offset, &probe.land_data,
                                 &probe.land_clear};
    for (size_t i = 0; i < sizeof vars / sizeof vars[0]; ++i) {
      const VerilatedVar* var = scope ? scope->varFind(kProbeNames[i]) : nullptr;
      if (!var) {
        policer_found_ = false;
        continue;
      }
      vars[i]->data = var->datap();
      vars[i]->bytes = std::min<size_t>(var->entSize(), 8);
    }
  }
}

bool Env::require_policer_probes() {
  if (policer_found_ && rst_eth_) return true;
  std::string missing;
  for (int e = 0; e < 4; ++e) {
    const std::string scope_name = "top.rimini_top.g_eth[" + std::to_string(e) + "].port.policer";
    const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
    for (const char* name : kProbeNames)
      if (!scope || !scope->varFind(name)) missing += " g_eth[" + std::to_string(e) + "].port.policer." + name;
  }
  if (!rst_eth_) missing += " rst_eth";
  fail("policer probes are not public or do not exist:" + missing.substr(0, 400));
  return false;
}

// Only between frames, so that no frame is owed a decision by the probes.
bool Env::use_rate_zero_policing() {
  for (int e = 0; e < 4; ++e)
    if (!phy[e]->idle() || !policer_[e].arrived.empty()) {
      fail("rate-zero policing asked for while Ethernet " + std::to_string(e) + " has a frame in flight");
      return false;
    }
  policer_found_ = false;
  rate_zero_policing_ = true;
  return true;
}

IngressResult Env::eth_without_probes(int eth, const Pending& pending) {
  int bucket = -1;
  if (pending.bytes.size() >= 12) {
    const int entry = model.cam_entry(eth, rimini::mac_at(pending.bytes, 6));
    if (entry >= 0) bucket = model.policer[eth].entry_bucket[entry] & 31;
  }
  const rimini::Bucket settings = bucket >= 0 ? model.policer[eth].bucket[bucket] : rimini::Bucket();
  // the bucket's own last update as the refill instant, so that no idle time reaches the model
  rimini::Policing policing;
  policing.refill_cycle = settings.stamp;
  policing.room = true;
  const rimini::Policing* given = rate_zero_policing_ ? &policing : nullptr;
  const IngressResult result =
      model_ingress([&] { return model.eth_in(eth, pending.bytes, pending.receive_error, given); });
  char line[240];
  if (result.undecided) {
    std::snprintf(line, sizeof line, "Ethernet %d: tag %d reached the model with no policing decision (%s)", eth,
                  pending.tag, result.note.c_str());
    fail(line);
  } else if (settings.enable && settings.rate != 0 && (result.accepted || !earlier_check_failed(result.drop_cause))) {
    std::snprintf(line, sizeof line, "Ethernet %d: tag %d was policed by bucket %d at R = %u, which rate-zero policing "
                  "cannot decide", eth, pending.tag, bucket, settings.rate);
    fail(line);
  }
  return result;
}

// Only while the port is idle, so no frame is between its refill instant and its write-back.
bool Env::jump_time_count(int eth, uint64_t cycles) {
  if (!require_policer_probes()) return false;
  PolicerProbe& probe = policer_[eth];
  if (!phy[eth]->idle() || !probe.arrived.empty()) {
    fail("time count of Ethernet " + std::to_string(eth) + " moved while a frame was in flight");
    return false;
  }
  const uint64_t raw = (probe.time_count.read() + cycles) & kCountMask;
  if (probe.time_count.bytes != 8) {
    fail("time count is not a 64-bit variable in the model of the design");
    return false;
  }
  std::memcpy(probe.time_count.data, &raw, 8);
  probe.cycles += cycles;
  probe.last_raw = raw;
  probe.jumped += cycles;
  return true;
}

void Env::watch_policers() {
  if (rst_eth_) {
    if (!last_rst_eth_ && *rst_eth_)
      for (int e = 0; e < 4; ++e) {
        undecided_from[e] = now();
        undecided_until[e] = kNever;
      }
    if (last_rst_eth_ && !*rst_eth_) {
      eth_reset_end_ = now();
      model.reset_ethernet_domain();
      for (int e = 0; e < 4; ++e) {
        PolicerProbe& probe = policer_[e];
        probe.last_raw = probe.time_count.read() & kCountMask;
        probe.cycles = probe.last_raw;
        probe.jumped = 0;
        probe.recent_landings.clear();
        // the receive side leaves reset within two receive clock cycles of the port
        undecided_until[e] = now() + 100 * kNs;
      }
    }
    last_rst_eth_ = *rst_eth_;
  }
  const double period = 8000.0 * (1 + osc_ppm_ * 1e-6);
  for (int e = 0; e < 4; ++e) {
    PolicerProbe& probe = policer_[e];
    const uint64_t raw = probe.time_count.read() & kCountMask;
    if (raw != probe.last_raw) {
      probe.cycles += (raw - probe.last_raw) & kCountMask;
      probe.last_raw = raw;
      if (probe.landed.read() & 1) policer_landing(e, probe);
      if (probe.decided.read() & 1) policer_decision(e, probe);
    }
    while (!probe.arrived.empty() && now() > probe.arrived.front().end + Time(kDecisionWaitCycles * period)) {
      const Pending pending = probe.arrived.front();
      probe.arrived.pop_front();
      undecided_frame(e, pending);
    }
  }
}

// A telecommand's policer writes reach the model when the telecommand runs there, which is earlier than
// they land in the port, so the policer is put back and takes each write at its landing instead.
IngressResult Env::model_ingress(const std::function<IngressResult()>& call, bool* telecommand) {
  if (telecommand) *telecommand = false;
  if (!policer_found_) return call();
  const std::array<rimini::PortPolicer, rimini::kNumEth> saved = model.policer;
  const uint32_t executed = model.counters.get(rimini::kPortCtrl, rimini::cause::kTelecommandExecuted);
  IngressResult result = call();
  if (model.counters.get(rimini::kPortCtrl, rimini::cause::kTelecommandExecuted) != executed) {
    model.policer = saved;
    if (telecommand) *telecommand = true;
  }
  return result;
}

void Env::policer_landing(int eth, PolicerProbe& probe) {
  PolicerLanding landing;
  landing.eth = eth;
  landing.when = now();
  landing.cycle = probe.cycles;
  landing.offset = static_cast<uint32_t>(probe.land_offset.read());
  landing.data = static_cast<uint32_t>(probe.land_data.read());
  landing.clear = probe.land_clear.read() & 1;
  model.policer[eth].read(landing.offset, landing.previous);
  uint32_t discarded = 0;
  const bool mapped = landing.clear ? model.policer[eth].read_clear(landing.offset, discarded)
                                    : model.policer[eth].write(landing.offset, landing.data);
  if (!mapped) {
    char line[160];
    std::snprintf(line, sizeof line, "Ethernet %d: policer %s landed at unmapped offset 0x%02X", eth,
                  landing.clear ? "clear" : "write", landing.offset);
    fail(line);
  }
  landings.push_back(landing);
  probe.recent_landings.push_back(landing);
  if (probe.recent_landings.size() > 64) probe.recent_landings.pop_front();
}

void Env::policer_decision(int eth, PolicerProbe& probe) {
  const double period = 8000.0 * (1 + osc_ppm_ * 1e-6);
  const std::string port = "Ethernet " + std::to_string(eth) + ": ";
  PolicerDecision decision;
  decision.eth = eth;
  decision.when = now();
  decision.decided_cycle = probe.cycles;
  const uint64_t back = (probe.last_raw - (probe.refill_time.read() & kCountMask)) & kCountMask;
  decision.refill_cycle = probe.cycles - back;
  decision.entry = static_cast<int>(probe.entry.read());
  decision.bucket = static_cast<int>(probe.bucket.read());
  decision.enabled = probe.enabled.read() & 1;
  decision.pass = probe.pass.read() & 1;
  decision.committed = probe.committed.read() & 1;
  decision.length = static_cast<uint32_t>(probe.length.read());
  char line[300];
  if (probe.arrived.empty()) {
    std::snprintf(line, sizeof line, "%sa decision at cycle %llu with no frame that had ended at the pins", port.c_str(),
                  static_cast<unsigned long long>(decision.decided_cycle));
    fail(line);
    return;
  }
  const Pending pending = probe.arrived.front();
  probe.arrived.pop_front();
  decision.tag = pending.tag;
  const size_t size = pending.bytes.size();

  // the sequencer holds a control or depth write to the bucket being decided until its write-back
  const uint32_t control = 0x40 + 2 * uint32_t(decision.bucket);
  for (const PolicerLanding& landing : probe.recent_landings)
    if (landing.cycle >= decision.refill_cycle && landing.cycle <= decision.decided_cycle && !landing.clear &&
        (landing.offset == control || landing.offset == control + 1)) {
      std::snprintf(line, sizeof line,
                    "%sa write to offset 0x%02X landed at cycle %llu, inside the decision span %llu to %llu of its bucket",
                    port.c_str(), landing.offset, static_cast<unsigned long long>(landing.cycle),
                    static_cast<unsigned long long>(decision.refill_cycle),
                    static_cast<unsigned long long>(decision.decided_cycle));
      fail(line);
    }
  while (!probe.recent_landings.empty() && probe.recent_landings.front().cycle < decision.refill_cycle)
    probe.recent_landings.pop_front();

  // delays from the pins; a PHY that runs off clk_eth slips a byte every 1/ppm bytes
  const double slip = std::ceil(double(size) * std::fabs(eth_ppm_[eth] - osc_ppm_) * 1e-6);
  const double refill_edge = double(now()) - double(back) * period;
  decision.refill_delay_ns = pending.byte47 ? (refill_edge - double(pending.byte47)) / 1000 : 0;
  decision.commit_cycles = double(decision.decided_cycle) - double(decision.refill_cycle + (size - 1 - 47));
  decision.pin_to_decision_ns = (double(now()) - double(pending.end - 2 * kNs)) / 1000;
  // the delays are kept for the tests that check them, so that a late pipeline does not hide the verdicts
  const double refill_limit = kRefillDelayCycles * period / 1000;
  const double commit_limit = kVerdictCycles + slip;
  const double pin_limit = (kRefillDelayCycles + kVerdictCycles + slip) * period / 1000;
  const bool early = !pending.byte47 || decision.refill_delay_ns < 0 || decision.commit_cycles < -slip;
  const bool late_refill_now = decision.refill_delay_ns > refill_limit;
  const bool late_write_back_now = decision.commit_cycles > commit_limit;
  const bool late_pin_now = decision.pin_to_decision_ns > pin_limit;
  early_decisions += early;
  late_refill += late_refill_now;
  late_write_back += late_write_back_now;
  late_pin_to_decision += late_pin_now;
  if (early || late_refill_now || late_write_back_now || late_pin_now) {
    if (!late_decisions++) {
      std::snprintf(line, sizeof line,
                    "%stag %d of %zu bytes: refill instant %.1f ns after byte 47 at the pins (0 to %.0f), write-back %.0f "
                    "cycles after the last byte is taken (0 to %.0f) and %.1f ns after it reached the pins (up to %.0f)",
                    port.c_str(), pending.tag, size, decision.refill_delay_ns, refill_limit, decision.commit_cycles,
                    commit_limit, decision.pin_to_decision_ns, pin_limit);
      first_late_decision = line;
    }
  }
  worst_refill_delay_ns = std::max(worst_refill_delay_ns, decision.refill_delay_ns);
  worst_commit_cycles = std::max(worst_commit_cycles, decision.commit_cycles);
  worst_pin_to_decision_ns = std::max(worst_pin_to_decision_ns, decision.pin_to_decision_ns);

  // N counts every clk_eth cycle from the end of the Ethernet reset
  if (rst_eth_ && eth_reset_end_ && now() - eth_reset_end_ < 1000 * kUs) {
    const double expected = (double(now()) - double(eth_reset_end_)) / period;
    const double counted = double(decision.decided_cycle - probe.jumped);
    if (std::fabs(expected - counted) > 4) {
      std::snprintf(line, sizeof line, "%stime count %.0f cycles after the Ethernet reset ended, %.0f expected",
                    port.c_str(), counted, expected);
      fail(line);
    }
  }

  // the bucket and the verdict against the model
  const rimini::Mac source = rimini::mac_at(pending.bytes, 6);
  const int entry = model.cam_entry(eth, source);
  const uint32_t length = static_cast<uint32_t>(size - 6);
  rimini::PortPolicer& policer = model.policer[eth];
  // An entry bucket write lands at once, even inside a decision span, and the frame keeps the bucket that
  // its entry named at the refill instant, so the model is given that one for the decision.
  const uint8_t current_bucket = entry >= 0 ? policer.entry_bucket[entry] : 0;
  if (entry >= 0)
    for (const PolicerLanding& landing : probe.recent_landings)
      if (landing.offset == uint32_t(entry) && !landing.clear && landing.cycle > decision.refill_cycle) {
        policer.entry_bucket[entry] = static_cast<uint8_t>(landing.previous);
        break;
      }
  const int bucket = entry >= 0 ? policer.entry_bucket[entry] & 31 : -1;
  const bool enabled = bucket >= 0 && policer.bucket[bucket].enable;
  if (entry != decision.entry || bucket != decision.bucket || enabled != decision.enabled || length != decision.length) {
    std::snprintf(line, sizeof line,
                  "%sdecision of tag %d on entry %d bucket %d enabled %d length %u, model entry %d bucket %d enabled %d "
                  "length %u",
                  port.c_str(), pending.tag, decision.entry, decision.bucket, decision.enabled, decision.length, entry,
                  bucket, enabled, length);
    fail(line);
  }
  const uint64_t refilled = enabled ? policer.refilled(bucket, decision.refill_cycle) : 0;
  rimini::Policing policing;
  policing.refill_cycle = decision.refill_cycle;
  policing.room = decision.committed || !decision.pass;
  bool telecommand = false;
  const IngressResult result = model_ingress(
      [&] { return model.eth_in(eth, pending.bytes, pending.receive_error, &policing); }, &telecommand);
  if (entry >= 0) policer.entry_bucket[entry] = current_bucket;
  if (telecommand && decision.enabled) fail(port + "a telecommand frame was policed, so the model cannot follow its writes");
  if (!result.accepted && earlier_check_failed(result.drop_cause)) {
    std::snprintf(line, sizeof line, "%sthe port decided tag %d, which the model drops for cause %d (%s)", port.c_str(),
                  pending.tag, result.drop_cause, result.note.c_str());
    fail(line);
  }
  const bool model_pass = result.accepted || result.drop_cause != rimini::cause::kPoliced;
  if (model_pass != decision.pass || result.accepted != decision.committed) {
    std::snprintf(line, sizeof line,
                  "%stag %d at t = %llu in bucket %d: port %s and %s, model %s and %s (model refill %llu bytes, length %u)",
                  port.c_str(), pending.tag, static_cast<unsigned long long>(decision.refill_cycle), decision.bucket,
                  decision.pass ? "passed" : "policed", decision.committed ? "committed" : "not committed",
                  model_pass ? "passed" : "policed", result.accepted ? "committed" : "not committed",
                  bucket >= 0 ? static_cast<unsigned long long>(refilled >> 20) : 0ull, length);
    fail(line);
  }
  decisions.push_back(decision);
  if (on_decision) on_decision(decision);
  accept(eth, result, pending.optional, pending.end, pending.tag);
}

void Env::undecided_frame(int eth, const Pending& pending) {
  const Time start = pending.end - Time(pending.bytes.size() + 2) * 8 * kNs;
  const bool disturbed = pending.end + 400 * kNs >= undecided_from[eth] && start <= undecided_until[eth];
  if (disturbed && !pending.receive_error) ++undecided_frames;
  const bool receive_error = pending.receive_error || disturbed;
  const IngressResult result =
      model_ingress([&] { return model.eth_in(eth, pending.bytes, receive_error); });
  if (result.accepted || !earlier_check_failed(result.drop_cause)) {
    char line[200];
    std::snprintf(line, sizeof line, "Ethernet %d: tag %d passed every earlier check in the model, but the port made no "
                  "decision within %llu cycles of its last byte", eth, pending.tag,
                  static_cast<unsigned long long>(kDecisionWaitCycles));
    fail(line);
  }
  accept(eth, result, pending.optional, pending.end, pending.tag);
}

}  // namespace tb

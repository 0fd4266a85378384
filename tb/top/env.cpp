#include "env.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>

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
    phy[e]->on_frame_sent = [this, e](int tag, Time end) {
      sent_end[tag] = end;
      auto it = eth_tags_[e].find(tag);
      if (it == eth_tags_[e].end()) return;
      const Pending pending = it->second;
      eth_tags_[e].erase(it);
      accept(e, model.eth_in(e, pending.bytes, pending.receive_error), pending.optional, end, tag);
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
      accept(rimini::kPortLink0 + l, model.link_in(l, pending.packet, !o.bad_crc, aborted), pending.optional, end, tag);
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
      accept(rimini::kPortSc0 + s, model.sc_in(s, pending.bytes), pending.optional, end, tag);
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
    for (size_t i = 0; i < watchers.size(); ++i) watchers[i]();
    if (rst_ctrl_) {
      if (last_rst_ctrl_ && !*rst_ctrl_) {
        time_origin_ = next;
        mission_clock.restart(next, osc_ppm_);
        for (uint64_t& stamp : last_stamp_) stamp = 0;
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

bool Env::inputs_idle() const {
  for (const auto& model : phy)
    if (!model->idle()) return false;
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
      accept(rimini::kPortLink0 + l, model.link_in(l, pending.packet, true, true), pending.optional, now(), tag);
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
void Env::fail(const std::string& message) {
  char stamp[32];
  std::snprintf(stamp, sizeof stamp, "%.3f us: ", now() / 1e6);
  failures_.push_back(stamp + message);
  if (failures_.size() <= 20) std::printf("  FAIL %s\n", failures_.back().c_str());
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

}  // namespace tb

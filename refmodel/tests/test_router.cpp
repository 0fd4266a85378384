#include "../crc.h"
#include "../router.h"
#include "../scoreboard.h"
#include "check.h"

using namespace rimini;

namespace {

constexpr Mac kInstrument = 0x0242AC110002ull;
constexpr Mac kGround = 0x0242AC1100FEull;

Bytes counting(size_t size, uint8_t seed = 0) {
  Bytes out(size);
  for (size_t i = 0; i < size; ++i) out[i] = static_cast<uint8_t>(seed + i * 7);
  return out;
}

Bytes frame_from(Mac source, size_t payload_bytes, uint8_t seed = 0) {
  EthFields fields;
  fields.destination = 0x0242AC110001ull;
  fields.source = source;
  fields.ethertype = 0x88B5;
  fields.payload = counting(payload_bytes, seed);
  return eth_frame(fields, false);
}

Bytes sc_frame(uint16_t apid_value, size_t data_bytes, uint8_t seed = 0) {
  SpaceHeader header;
  header.apid = apid_value;
  return uart_frame(space_packet(header, counting(data_bytes, seed)));
}

Router configured() {
  Router router;
  router.source_cam[0][3] = CamEntry{kInstrument, 0x101, true};
  router.source_cam[1][0] = CamEntry{kGround, 0x102, true};
  router.route[0x101] = RouteEntry{1u << 4, 0};
  router.route[0x102] = RouteEntry{(1u << 5) | (1u << 2) | (1u << 10), 3};
  router.route[0x200] = RouteEntry{(1u << 0) | (1u << 10), 2};
  router.destination_mac[2] = 0x0A0000000002ull;
  router.destination_mac[3] = 0x0A0000000003ull;
  router.apid[0x42] = ApidEntry{0x200, true};
  return router;
}

}  // namespace

TEST(header_word_layout) {
  Header header;
  header.rid = 0x7FF;
  header.source = 12;
  header.length = 9216;
  CHECK_EQ(header.word0(), (0x7FFu << 21) | (12u << 17) | 9216u);
  const Header back = Header::from_word0(header.word0());
  CHECK_EQ(back.rid, 0x7FF);
  CHECK_EQ(back.source, 12);
  CHECK_EQ(back.length, 9216);
}

TEST(word_packing) {
  Word word;
  word.data = 0xDEADBEEF;
  word.eop = true;
  word.count = 2;
  const uint64_t bits = word.pack();
  CHECK_EQ(bits, (uint64_t(2) << 34) | (uint64_t(1) << 33) | 0xDEADBEEFull);
  CHECK(Word::unpack(bits) == word);
  Word abort_word;
  abort_word.sop = abort_word.eop = true;
  CHECK(abort_word.is_abort());
}

TEST(minimum_frame_makes_58_byte_packet) {
  Router router = configured();
  const Bytes frame = frame_from(kInstrument, 46);
  CHECK_EQ(frame.size(), 64u);
  const IngressResult result = router.eth_in(0, frame);
  CHECK(result.accepted);
  CHECK_EQ(result.packet.length(), 58);
  CHECK_EQ(result.packet.header.rid, 0x101);
  CHECK_EQ(result.packet.header.source, 0);
  const std::vector<Word> words = result.packet.words();
  CHECK_EQ(words.size(), 15u);
  CHECK(words.front().sop && !words.front().eop);
  CHECK(words.back().eop && words.back().count == 2);
  Packet back;
  std::string error;
  CHECK(packet_from_words(words, back, error));
  CHECK(back.payload == result.packet.payload);
  CHECK_EQ(result.deliveries.size(), 1u);
  CHECK_EQ(result.deliveries[0].destination, 4);
  CHECK_EQ(router.counters.get(0, cause::kCommitted), 1u);
  CHECK_EQ(router.counters.get(0, cause::kGranted), 1u);
}

TEST(words_reject_abort_and_bad_length) {
  Packet packet = make_packet(5, 4, counting(20));
  std::vector<Word> words = packet.words();
  Packet back;
  std::string error;
  std::vector<Word> cut(words.begin(), words.begin() + 4);
  cut.back().sop = true;
  cut.back().eop = true;
  CHECK(!packet_from_words(cut, back, error));
  words[0].data += 1;
  CHECK(!packet_from_words(words, back, error));
}

TEST(jumbo_sizes_at_the_limits) {
  Router router = configured();
  CHECK(router.eth_in(0, frame_from(kInstrument, kMaxFrameEth - 18)).accepted);
  const IngressResult longest = router.eth_in(0, frame_from(kInstrument, kMaxFrameEth - 18));
  CHECK_EQ(longest.packet.length(), kMaxPacketEth);
  const IngressResult too_long = router.eth_in(0, frame_from(kInstrument, kMaxFrameEth - 17));
  CHECK(!too_long.accepted);
  CHECK_EQ(too_long.drop_cause, cause::kLength);
  CHECK_EQ(router.counters.get(0, cause::kLength), 1u);
}

TEST(ethernet_drop_causes) {
  Router router = configured();
  Bytes bad = frame_from(kInstrument, 100);
  bad[30] ^= 0x80;
  CHECK_EQ(router.eth_in(0, bad).drop_cause, cause::kBadCheck);
  CHECK_EQ(router.eth_in(0, frame_from(kInstrument, 40)).drop_cause, cause::kLength);
  CHECK_EQ(router.eth_in(0, frame_from(kInstrument, 100), true).drop_cause, cause::kReceiveError);
  CHECK_EQ(router.eth_in(0, frame_from(kGround, 100)).drop_cause, cause::kUnknownSource);
  CHECK_EQ(router.eth_in(1, frame_from(kInstrument, 100)).drop_cause, cause::kUnknownSource);
  EthFields tagged;
  tagged.source = kInstrument;
  tagged.ethertype = 0x8100;
  tagged.payload = counting(60);
  CHECK_EQ(router.eth_in(0, eth_frame(tagged)).drop_cause, cause::kEtherType);
  // a runt with a bad FCS counts as a length error, the first failure in order
  Bytes runt = frame_from(kInstrument, 30);
  runt[20] ^= 1;
  CHECK_EQ(router.eth_in(0, runt).drop_cause, cause::kLength);
  CHECK_EQ(router.counters.get(0, cause::kBadCheck), 1u);
  CHECK_EQ(router.counters.get(0, cause::kLength), 2u);
  CHECK_EQ(router.counters.get(0, cause::kReceiveError), 1u);
  CHECK_EQ(router.counters.get(0, cause::kUnknownSource), 1u);
  CHECK_EQ(router.counters.get(0, cause::kEtherType), 1u);
  CHECK_EQ(router.counters.get(1, cause::kUnknownSource), 1u);
  CHECK_EQ(router.counters.get(0, cause::kCommitted), 0u);
}

TEST(disabled_port_is_down_and_refuses) {
  Router router = configured();
  router.port[4].enable = false;
  IngressResult result = router.eth_in(0, frame_from(kInstrument, 100));
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.counters.get(0, cause::kDestinationDown), 1u);
  router.port[0].enable = false;
  CHECK_EQ(router.eth_in(0, frame_from(kInstrument, 100)).drop_cause, cause::kNoRoom);
}

TEST(multicast_with_ethernet_and_uart_egress) {
  Router router = configured();
  SpaceHeader header;
  header.apid = 0x33;
  const Bytes space = space_packet(header, counting(40));
  EthFields fields;
  fields.ethertype = kDefaultEthertype;
  fields.source = kGround;
  fields.payload = space;
  const IngressResult result = router.eth_in(1, eth_frame(fields));
  CHECK(result.accepted);
  CHECK_EQ(result.deliveries.size(), 3u);
  for (const Delivery& delivery : result.deliveries) {
    if (delivery.destination == 2) {
      EthFields out;
      CHECK(eth_parse(delivery.image, out));
      CHECK_EQ(out.destination, 0x0A0000000003ull);
      CHECK_EQ(out.source, router.port[2].mac);
      CHECK_EQ(out.ethertype, router.port[2].ethertype);
      CHECK(eth_fcs_ok(delivery.image));
      CHECK_EQ(delivery.image.size(), 64u);
    } else if (delivery.destination == 5) {
      CHECK_EQ(delivery.image.size(), size_t(result.packet.length()));
      CHECK_EQ(get32(delivery.image, 0), result.packet.header.word0());
    } else {
      CHECK_EQ(delivery.destination, 10);
      CHECK(delivery.image == uart_frame(result.packet.payload));
    }
  }
}

TEST(ethernet_round_trip_size) {
  Router router = configured();
  router.route[0x101] = RouteEntry{1u << 2, 2};
  const IngressResult result = router.eth_in(0, frame_from(kInstrument, 1500));
  CHECK_EQ(result.deliveries.size(), 1u);
  CHECK_EQ(result.deliveries[0].image.size(), size_t(result.packet.length() + 6));
}

TEST(oversize_cleared_per_port_type) {
  Router router = configured();
  router.route[0x300] = RouteEntry{(1u << 0) | (1u << 6) | (1u << 11), 0};
  Packet sent = make_packet(0x300, 0, counting(kMaxPacketLink - kHeaderBytes));
  IngressResult result = router.link_in(0, sent);
  CHECK(result.accepted);
  CHECK_EQ(result.deliveries.size(), 1u);
  CHECK_EQ(result.deliveries[0].destination, 6);
  CHECK_EQ(router.counters.get(4, cause::kOversize), 1u);

  sent = make_packet(0x300, 0, counting(kMaxPacketEth - kHeaderBytes));
  result = router.link_in(0, sent);
  CHECK_EQ(result.deliveries.size(), 2u);
  CHECK_EQ(router.counters.get(4, cause::kOversize), 2u);

  SpaceHeader header;
  sent = make_packet(0x300, 0, space_packet(header, counting(kMaxPacketSc - kHeaderBytes - kSpaceHeaderBytes)));
  result = router.link_in(0, sent);
  CHECK_EQ(result.deliveries.size(), 3u);
  CHECK_EQ(router.counters.get(4, cause::kOversize), 2u);

  router.route[0x301] = RouteEntry{1u << 11, 0};
  sent = make_packet(0x301, 0, counting(kMaxPacketSc - kHeaderBytes + 4));
  result = router.link_in(0, sent);
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.counters.get(4, cause::kOversize), 3u);
  CHECK_EQ(router.counters.get(4, cause::kGranted), 3u);
  CHECK_EQ(router.counters.get(4, cause::kNoDestination), 1u);
  CHECK_EQ(router.counters.get(4, cause::kCommitted),
           router.counters.get(4, cause::kGranted) + router.counters.get(4, cause::kNoDestination));
}

// Ethernet egress drops, read at 0x0200 + 208 + 4e + (cause - 16)
uint32_t eth_extra_counter(const Router& router, int eth, int cause_index) {
  uint32_t data = 0;
  CHECK(router.reg_read(static_cast<uint16_t>(0x0200 + 208 + 4 * eth + cause_index - 16), data));
  return data;
}

TEST(ethernet_egress_discard_replaces_sent) {
  Router router = configured();
  router.route[0x101] = RouteEntry{(1u << 2) | (1u << 4), 2};
  std::vector<IngressResult> results;
  for (size_t bytes : {200, 300, 400}) results.push_back(router.eth_in(0, frame_from(kInstrument, bytes)));
  CHECK_EQ(results[0].deliveries.size(), 2u);
  CHECK_EQ(router.counters.get(2, cause::kSent), 3u);

  const int causes[3] = {cause::kEgressDisabled, cause::kEgressNoRoom, cause::kEgressTooLong};
  for (int k = 0; k < 3; ++k) {
    for (const Delivery& delivery : results[k].deliveries)
      if (delivery.destination == 2) CHECK(router.eth_egress_discard(delivery, causes[k]));
    CHECK_EQ(router.counters.get(2, cause::kSent), uint32_t(2 - k));
  }
  CHECK_EQ(eth_extra_counter(router, 2, 16), 0u);
  CHECK_EQ(eth_extra_counter(router, 2, 17), 1u);
  CHECK_EQ(eth_extra_counter(router, 2, 18), 1u);
  CHECK_EQ(eth_extra_counter(router, 2, 19), 1u);
  CHECK_EQ(router.counters.get(4, cause::kSent), 3u);
  CHECK_EQ(router.counters.get(0, cause::kGranted), 3u);
  for (int e = 0; e < kNumEth; ++e)
    if (e != 2)
      for (int c = 16; c < 20; ++c) CHECK_EQ(eth_extra_counter(router, e, c), 0u);
}

TEST(ethernet_egress_discard_only_ethernet_causes) {
  Router router = configured();
  router.route[0x101] = RouteEntry{(1u << 2) | (1u << 4), 2};
  const IngressResult result = router.eth_in(0, frame_from(kInstrument, 200));
  for (const Delivery& delivery : result.deliveries) {
    if (delivery.destination == 4) {
      CHECK(!router.eth_egress_discard(delivery, cause::kEgressDisabled));
      continue;
    }
    CHECK(!router.eth_egress_discard(delivery, cause::kPoliced));
    CHECK(!router.eth_egress_discard(delivery, cause::kEgressDiscard));
    CHECK(!router.eth_egress_discard(delivery, cause::kEgressDisabled + 1));
  }
  CHECK_EQ(router.counters.get(2, cause::kSent), 1u);
  CHECK_EQ(router.counters.get(4, cause::kSent), 1u);
  for (int c = 16; c < 20; ++c) CHECK_EQ(eth_extra_counter(router, 2, c), 0u);
}

// A packet too long for a frame never reaches an Ethernet egress, because the route lookup clears it there.
TEST(too_long_for_a_frame_cleared_at_the_route) {
  Router router = configured();
  router.route[0x300] = RouteEntry{(1u << 1) | (1u << 3), 4};
  for (int bytes : {kMaxPacketEth + 1, kMaxPacketLink}) {
    const IngressResult result = router.link_in(2, make_packet(0x300, 0, counting(bytes - kHeaderBytes)));
    CHECK(result.accepted);
    CHECK(result.deliveries.empty());
  }
  CHECK_EQ(router.counters.get(6, cause::kOversize), 2u);
  CHECK_EQ(router.counters.get(6, cause::kNoDestination), 2u);
  CHECK_EQ(router.counters.get(6, cause::kGranted), 0u);

  const IngressResult longest = router.link_in(2, make_packet(0x300, 0, counting(kMaxPacketEth - kHeaderBytes)));
  CHECK_EQ(longest.deliveries.size(), 2u);
  for (const Delivery& delivery : longest.deliveries) CHECK_EQ(delivery.image.size(), size_t(kMaxFrameEth));
  for (int e : {1, 3}) {
    CHECK_EQ(router.counters.get(e, cause::kSent), 1u);
    CHECK_EQ(eth_extra_counter(router, e, 18), 0u);
  }
}

TEST(link_ingress_checks_and_source_overwrite) {
  Router router = configured();
  router.route[0x55] = RouteEntry{1u << 9, 0};
  Packet sent = make_packet(0x55, 3, counting(40));
  sent.header.time.seconds = 77;
  IngressResult result = router.link_in(2, sent);
  CHECK(result.accepted);
  CHECK_EQ(result.packet.header.source, 6);
  CHECK_EQ(result.packet.header.time.seconds, 0u);
  CHECK_EQ(router.link_in(2, sent, false).drop_cause, cause::kBadCheck);
  CHECK_EQ(router.link_in(2, sent, true, true).drop_cause, cause::kReceiveError);
  sent.header.length = 10;
  CHECK_EQ(router.link_in(2, sent).drop_cause, cause::kLength);
  Packet shortest = make_packet(0x55, 3, counting(1));
  CHECK(router.link_in(2, shortest).accepted);
  CHECK_EQ(shortest.length(), kMinPacketLink);
}

TEST(spacecraft_computer_checks) {
  Router router = configured();
  const IngressResult good = router.sc_in(0, sc_frame(0x42, 10));
  CHECK(good.accepted);
  CHECK_EQ(good.packet.header.rid, 0x200);
  CHECK_EQ(good.packet.header.source, 10);
  CHECK_EQ(good.packet.length(), 12 + 16);
  CHECK_EQ(good.deliveries.size(), 2u);

  CHECK_EQ(router.sc_in(1, sc_frame(0x43, 10)).drop_cause, cause::kUnknownSource);
  CHECK_EQ(router.sc_in(1, sc_frame(0x42, 11)).drop_cause, cause::kLength);
  Bytes crc_bad = sc_frame(0x42, 10);
  crc_bad.back() ^= 4;
  CHECK_EQ(router.sc_in(1, crc_bad).drop_cause, cause::kBadCheck);
  Bytes version_bad = sc_frame(0x42, 10);
  version_bad[4] |= 0x20;
  CHECK_EQ(router.sc_in(1, version_bad).drop_cause, cause::kLength);
  CHECK_EQ(router.sc_in(1, sc_frame(0x42, kMaxSpacePacket - 6 + 4)).drop_cause, cause::kLength);
  CHECK(router.sc_in(1, sc_frame(0x42, kMaxSpacePacket - 6)).accepted);
  CHECK_EQ(router.counters.get(11, cause::kLength), 3u);
  const IngressResult shortest = router.sc_in(1, sc_frame(0x42, 2));
  CHECK(shortest.accepted);
  CHECK_EQ(shortest.packet.length(), kMinPacketSc);
}

TEST(spacecraft_egress_discards_non_space_packets) {
  Router router = configured();
  router.route[0x101] = RouteEntry{uint16_t(1u << 11), 0};
  IngressResult result = router.eth_in(0, frame_from(kInstrument, 60));
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.counters.get(11, cause::kEgressDiscard), 1u);
  CHECK_EQ(router.counters.get(0, cause::kGranted), 1u);
  SpaceHeader header;
  header.apid = 0x101;
  EthFields fields;
  fields.ethertype = kDefaultEthertype;
  fields.source = kInstrument;
  fields.payload = space_packet(header, counting(50));
  result = router.eth_in(0, eth_frame(fields));
  CHECK_EQ(result.deliveries.size(), 1u);
  CHECK_EQ(router.counters.get(11, cause::kSent), 1u);
}

TEST(port_down_leaves_the_set) {
  Router router = configured();
  router.port_up &= static_cast<uint16_t>(~(1u << 5));
  SpaceHeader header;
  EthFields fields;
  fields.ethertype = kDefaultEthertype;
  fields.source = kGround;
  fields.payload = space_packet(header, counting(50));
  IngressResult result = router.eth_in(1, eth_frame(fields));
  CHECK_EQ(result.deliveries.size(), 2u);
  CHECK_EQ(router.counters.get(1, cause::kDestinationDown), 1u);
  CHECK_EQ(router.counters.get(1, cause::kGranted), 1u);
  router.port_up = 0;
  result = router.eth_in(1, eth_frame(fields));
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.counters.get(1, cause::kDestinationDown), 2u);
  CHECK_EQ(router.counters.get(1, cause::kGranted), 1u);
  CHECK_EQ(router.counters.get(1, cause::kNoDestination), 1u);
  router.route[0x102] = RouteEntry{};
  router.eth_in(1, frame_from(kGround, 60));
  CHECK_EQ(router.counters.get(1, cause::kNoDestination), 2u);
}

TEST(register_map_tables) {
  Router router;
  CHECK(router.reg_write(reg::kSourceCam + 0x40 * 2 + 2 * 5, 0x0242AC11));
  CHECK_EQ(router.cam_lookup(2, 0x0242AC110007ull), -1);
  CHECK(router.reg_write(reg::kSourceCam + 0x40 * 2 + 2 * 5 + 1, (1u << 31) | (0x123u << 16) | 0x0007));
  CHECK_EQ(router.cam_lookup(2, 0x0242AC110007ull), 0x123);
  CHECK_EQ(router.cam_lookup(1, 0x0242AC110007ull), -1);
  CHECK(router.reg_write(reg::kDestinationMac + 2 * 31, 0xAABBCCDD));
  CHECK(router.reg_write(reg::kDestinationMac + 2 * 31 + 1, 0xEEFF));
  CHECK_EQ(router.destination_mac[31], 0xAABBCCDDEEFFull);
  CHECK(router.reg_write(reg::kRoute + 2047, 0x3FFFF));
  CHECK_EQ(router.route[2047].mask, 0x1FFF);
  CHECK_EQ(router.route[2047].mac_index, 31);
  uint32_t data = 0;
  CHECK(router.reg_read(reg::kRoute + 2047, data));
  CHECK_EQ(data, 0x3FFFFu);
  CHECK(router.reg_write(reg::kApid + 5, 0xFFF));
  CHECK(router.apid[5].valid);
  CHECK_EQ(router.apid[5].rid, 0x7FF);
  CHECK(!router.reg_read(0x0300, data));
  CHECK(!router.reg_write(0x2000, 1));
  CHECK(!router.reg_write(reg::kId, 1));
  CHECK(router.reg_read(reg::kPortSettings + 10 * 0x40 + reg::kPortBaudDivider, data));
  CHECK_EQ(data, 434u);
  CHECK(router.reg_read(reg::kPortSettings + 2 * 0x40 + reg::kPortEthertype, data));
  CHECK_EQ(data, 0x88B5u);
  CHECK(!router.reg_read(reg::kPortSettings + 2 * 0x40 + reg::kPortBaudDivider, data));
  CHECK(router.reg_read(reg::kPortSettings + 2 * 0x40 + reg::kPortMacLow, data));
  CHECK_EQ(data, 0x5202u);
  CHECK(router.reg_read(reg::kPortSettings + 2 * 0x40 + reg::kPortMacHigh, data));
  CHECK_EQ(data, 0x02000000u);
  CHECK(router.reg_read(reg::kPortSettings + 12 * 0x40 + reg::kPortHousekeepingPeriod, data));
  CHECK_EQ(data, 1000u);
  CHECK(!router.reg_write(reg::kPortSettings + 5 * 0x40 + reg::kPortLinkStatus, 1));
  CHECK(!router.reg_read(reg::kPortSettings + 5 * 0x40 + 0x01, data));
  CHECK(router.reg_write(reg::kScratch, 0x1234));
  CHECK(router.reg_read(0x000B, data) == false);
}

TEST(counter_index_and_clear_on_write) {
  Router router = configured();
  router.eth_in(1, frame_from(kInstrument, 100));
  uint32_t data = 0;
  CHECK(router.reg_read(reg::kCounters + 1 * 16 + cause::kUnknownSource, data));
  CHECK_EQ(data, 1u);
  CHECK(router.reg_write(reg::kCounters + 1 * 16 + cause::kUnknownSource, 0x1234));
  CHECK(router.reg_read(reg::kCounters + 1 * 16 + cause::kUnknownSource, data));
  CHECK_EQ(data, 0u);
}

TEST(default_entries_reach_the_control_port) {
  Router router;
  CHECK(router.apid[0x7F0].valid);
  CHECK_EQ(router.apid[0x7F0].rid, 0x7F0);
  CHECK_EQ(router.route[0x7F0].mask, 1u << 12);
  CHECK_EQ(router.route[0x7F1].mask, 1u << 10);
  CHECK_EQ(router.route[0x7F2].mask, 1u << 11);
  CHECK_EQ(router.route[0x7F3].mask, (1u << 10) | (1u << 11));
  CHECK_EQ(router.reply_rid[10], 0x7F1);
  CHECK_EQ(router.reply_rid[11], 0x7F2);
}

static Bytes telecommand(const std::vector<uint32_t>& words) {
  Bytes data{0, 0};
  for (uint32_t word : words) put32(data, word);
  SpaceHeader header;
  header.apid = 0x7F0;
  return uart_frame(space_packet(header, data));
}

TEST(telecommand_write_read_and_reply) {
  Router router = configured();
  const IngressResult result = router.sc_in(0, telecommand({telecommand_word(tc::kOpWrite, 2, reg::kRoute + 0x400),
                                                            0x0001F, 0x00020,
                                                            telecommand_word(tc::kOpRead, 2, reg::kRoute + 0x400),
                                                            telecommand_word(tc::kOpRead, 1, 0x0300)}));
  CHECK(result.accepted);
  CHECK_EQ(router.route[0x400].mask, 0x1F);
  CHECK_EQ(router.route[0x401].mask, 0x20);
  CHECK_EQ(result.deliveries.size(), 1u);
  if (result.deliveries.empty()) return;
  const Delivery& reply = result.deliveries[0];
  CHECK_EQ(reply.destination, 10);
  CHECK_EQ(reply.source, 12);
  CHECK_EQ(reply.packet.header.rid, 0x7F1);
  const Bytes& payload = reply.packet.payload;
  CHECK_EQ(payload.size(), 8u + 5 * 4);
  const SpaceHeader prefix = space_header(payload);
  CHECK_EQ(prefix.apid, 0x7F1);
  CHECK_EQ(prefix.type, 0);
  CHECK_EQ(prefix.sequence_flags, 3);
  CHECK_EQ(prefix.sequence_count, 0);
  CHECK_EQ(prefix.data_length, payload.size() - 7);
  CHECK_EQ(get32(payload, 8), telecommand_word(tc::kStatusOk, 2, reg::kRoute + 0x400));
  CHECK_EQ(get32(payload, 12), telecommand_word(tc::kStatusOk, 2, reg::kRoute + 0x400));
  CHECK_EQ(get32(payload, 16), 0x1Fu);
  CHECK_EQ(get32(payload, 20), 0x20u);
  CHECK_EQ(get32(payload, 24), telecommand_word(tc::kStatusBadAddress, 1, 0x0300));
  CHECK(reply.image == uart_frame(payload));
  CHECK_EQ(router.counters.get(12, cause::kTelecommandExecuted), 1u);
  CHECK_EQ(router.counters.get(12, cause::kTelecommandStatus), 1u);
  CHECK_EQ(router.counters.get(12, cause::kReplyCommitted), 1u);
  CHECK_EQ(router.counters.get(10, cause::kSent), 1u);
  const IngressResult second = router.sc_in(1, telecommand({telecommand_word(tc::kOpRead, 1, reg::kId)}));
  CHECK_EQ(second.deliveries.size(), 1u);
  if (second.deliveries.empty()) return;
  CHECK_EQ(second.deliveries[0].destination, 11);
  CHECK_EQ(space_header(second.deliveries[0].packet.payload).sequence_count, 1);
  CHECK_EQ(get32(second.deliveries[0].packet.payload, 12), reg::kIdValue);
}

static Bytes run(Router& router, const std::vector<uint32_t>& words, bool& failed) {
  Bytes payload(8, 0);
  for (uint32_t word : words) put32(payload, word);
  Bytes mask;
  return router.execute_telecommand(payload, &mask, failed);
}

TEST(telecommand_status_rules) {
  Router router;
  bool failed = false;
  Bytes results = run(router, {telecommand_word(tc::kOpWrite, 3, reg::kRoute), 1}, failed);
  CHECK_EQ(results.size(), 4u);
  CHECK_EQ(get32(results, 0) >> 28, uint32_t(tc::kStatusTruncated));
  CHECK(failed);
  CHECK_EQ(router.route[0].mask, 0);

  results = run(router, {telecommand_word(7, 1, 0), telecommand_word(tc::kOpRead, 1, reg::kId)}, failed);
  CHECK_EQ(results.size(), 4u);
  CHECK_EQ(get32(results, 0) >> 28, uint32_t(tc::kStatusBadCommand));
  results = run(router, {telecommand_word(tc::kOpRead, 0, 0)}, failed);
  CHECK_EQ(get32(results, 0) >> 28, uint32_t(tc::kStatusBadCommand));

  // a bad address skips the write's data and decoding goes on
  results = run(router, {telecommand_word(tc::kOpWrite, 2, reg::kVersion), 5, 6,
                         telecommand_word(tc::kOpWrite, 1, reg::kScratch), 7}, failed);
  CHECK_EQ(results.size(), 8u);
  CHECK_EQ(get32(results, 0) >> 28, uint32_t(tc::kStatusBadAddress));
  CHECK_EQ(get32(results, 4) >> 28, uint32_t(tc::kStatusOk));
  CHECK_EQ(router.scratch, 7u);
  results = run(router, {telecommand_word(tc::kOpRead, 2, 0xFFFF)}, failed);
  CHECK_EQ(get32(results, 0) >> 28, uint32_t(tc::kStatusBadAddress));
  failed = false;
  run(router, {telecommand_word(tc::kOpRead, 1, reg::kScratch)}, failed);
  CHECK(!failed);
}

TEST(telecommand_reply_full) {
  Router router;
  bool failed = false;
  // 251 result words: 1 + 200, then 1 + 49 fits exactly, then nothing more
  Bytes results = run(router, {telecommand_word(tc::kOpRead, 200, reg::kRoute), telecommand_word(tc::kOpRead, 49, reg::kRoute),
                               telecommand_word(tc::kOpRead, 1, reg::kRoute)}, failed);
  CHECK_EQ(results.size(), 251u * 4);
  CHECK(!failed);
  results = run(router, {telecommand_word(tc::kOpRead, 200, reg::kRoute), telecommand_word(tc::kOpRead, 60, reg::kRoute),
                         telecommand_word(tc::kOpRead, 1, reg::kRoute)}, failed);
  CHECK_EQ(results.size(), 202u * 4);
  CHECK_EQ(get32(results, 201 * 4) >> 28, uint32_t(tc::kStatusReplyFull));
  CHECK(failed);
}

TEST(telecommand_from_control_port_discarded) {
  Router router;
  router.route[0x20] = RouteEntry{uint16_t(1u << 12), 0};
  Packet looped = router.make_reply(0x20, Bytes(4, 0));
  const IngressResult result = router.route_packet(12, looped);
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.counters.get(12, cause::kTelecommandLoop), 1u);
  CHECK_EQ(router.counters.get(12, cause::kTelecommandExecuted), 0u);
}

TEST(telecommand_counter_read_is_masked) {
  Router router;
  bool failed = false;
  Bytes payload(8, 0);
  put32(payload, telecommand_word(tc::kOpRead, 2, reg::kCounters));
  Bytes mask;
  const Bytes results = router.execute_telecommand(payload, &mask, failed);
  CHECK_EQ(results.size(), 12u);
  CHECK_EQ(mask[0], 0xFF);
  CHECK_EQ(mask[4], 0x00);
  CHECK_EQ(mask[11], 0x00);
}

TEST(scoreboard_order_per_source) {
  Router router = configured();
  router.route[0x101] = RouteEntry{1u << 4, 0};
  router.route[0x102] = RouteEntry{1u << 4, 0};
  Scoreboard board;
  std::vector<Delivery> from_zero;
  std::vector<Delivery> from_one;
  for (int i = 0; i < 3; ++i) {
    auto a = router.eth_in(0, frame_from(kInstrument, 60, uint8_t(i)));
    auto b = router.eth_in(1, frame_from(kGround, 60, uint8_t(100 + i)));
    board.expect_all(a.deliveries);
    board.expect_all(b.deliveries);
    from_zero.push_back(a.deliveries[0]);
    from_one.push_back(b.deliveries[0]);
  }
  CHECK(board.observe(4, from_one[0].image).verdict == Verdict::Match);
  CHECK(board.observe(4, from_zero[0].image).verdict == Verdict::Match);
  CHECK(board.observe(4, from_one[1].image).verdict == Verdict::Match);
  CHECK(board.observe(4, from_one[2].image).verdict == Verdict::Match);
  CHECK(board.observe(4, from_zero[2].image).verdict == Verdict::OutOfOrder);
  CHECK(board.observe(4, from_zero[2].image).verdict == Verdict::Unexpected);
  CHECK_EQ(board.outstanding(), 1u);
  CHECK_EQ(board.errors.size(), 2u);
}

TEST(scoreboard_optional_and_checks) {
  Router router = configured();
  router.route[0x101] = RouteEntry{1u << 2, 2};
  Scoreboard board;
  std::vector<Delivery> sent;
  for (int i = 0; i < 4; ++i) {
    auto result = router.eth_in(0, frame_from(kInstrument, 80, uint8_t(i)));
    board.expect_all(result.deliveries);
    sent.push_back(result.deliveries[0]);
  }
  board.mark_optional(0);
  const Observation skip = board.observe(2, sent[2].image);
  CHECK(skip.verdict == Verdict::Match);
  CHECK_EQ(skip.skipped_optional, 2);
  Bytes corrupt = sent[3].image;
  corrupt[20] ^= 1;
  CHECK(board.observe(2, corrupt).verdict == Verdict::BadCheck);
  corrupt = eth_frame_raw(Bytes(corrupt.begin(), corrupt.end() - 4));
  CHECK(board.observe(2, corrupt).verdict == Verdict::Unexpected);
  CHECK_EQ(board.outstanding(), 0u);
  CHECK_EQ(board.outstanding_optional(), 1u);
  board.drop_optional();
  CHECK_EQ(board.lost_optional, 3u);
}

TEST(scoreboard_link_time_not_compared) {
  Router router = configured();
  Scoreboard board;
  auto result = router.eth_in(0, frame_from(kInstrument, 60));
  board.expect_all(result.deliveries);
  Packet seen = result.packet;
  seen.header.time.seconds = 12;
  seen.header.time.ticks = 345;
  CHECK(board.observe(4, seen.bytes()).verdict == Verdict::Match);
}

TEST(core_reset_telecommand_sends_no_reply) {
  Router router;
  const IngressResult result = router.sc_in(0, telecommand({telecommand_word(tc::kOpWrite, 1, reg::kScratch), 5,
                                                            telecommand_word(tc::kOpWrite, 1, reg::kDomainReset), 1,
                                                            telecommand_word(tc::kOpWrite, 1, reg::kScratch), 6}));
  CHECK(result.deliveries.empty());
  CHECK_EQ(router.scratch, 5u);
  CHECK_EQ(router.counters.get(12, cause::kTelecommandExecuted), 1u);
  const IngressResult other = router.sc_in(0, telecommand({telecommand_word(tc::kOpWrite, 1, reg::kDomainReset), 2,
                                                           telecommand_word(tc::kOpWrite, 1, reg::kScratch), 6}));
  CHECK_EQ(other.deliveries.size(), 1u);
  CHECK_EQ(router.scratch, 6u);
}

TEST(control_reset_keeps_tables) {
  Router router = configured();
  router.reg_write(reg::kScratch, 9);
  router.reg_write(reg::kReplyRid + 3, 0x55);
  router.reg_write(reg::kPortSettings + 10 * 0x40 + reg::kPortBaudDivider, 16);
  router.reset_control_domain();
  CHECK_EQ(router.scratch, 0u);
  CHECK_EQ(router.reply_rid[3], 0);
  CHECK_EQ(router.reply_rid[10], 0x7F1);
  CHECK_EQ(router.port[10].baud_divider, 434u);
  CHECK_EQ(router.route[0x101].mask, 1u << 4);
  CHECK(router.source_cam[0][3].valid);
}

TEST(housekeeping_packet_layout) {
  Router router;
  router.route[0x7F3] = RouteEntry{uint16_t((1u << 10) | (1u << 2)), 4};
  const IngressResult first = router.housekeeping();
  CHECK_EQ(first.deliveries.size(), 2u);
  CHECK_EQ(first.packet.length(), 932);
  CHECK_EQ(get32(first.packet.payload, 8), 0x484B0000u);
  CHECK_EQ(space_header(first.packet.payload).apid, 0x7F3);
  const IngressResult second = router.housekeeping();
  CHECK_EQ(get32(second.packet.payload, 8), 0x484B0001u);
  CHECK_EQ(space_header(second.packet.payload).sequence_count, 1);
  CHECK_EQ(router.counters.get(12, cause::kHousekeepingSent), 2u);
  for (const Delivery& delivery : first.deliveries)
    if (delivery.destination == 2) CHECK_EQ(delivery.image.size(), 932u + 6);
}

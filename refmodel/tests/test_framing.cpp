#include <cstring>

#include "../code8b10b.h"
#include "../crc.h"
#include "../framing.h"
#include "check.h"

using namespace rimini;

static Bytes ascii(const char* text) { return Bytes(text, text + std::strlen(text)); }

TEST(crc32_check_value) { CHECK_EQ(crc32(ascii("123456789")), 0xCBF43926u); }

TEST(crc16_check_value) {
  CHECK_EQ(crc16_ccitt(ascii("123456789")), 0x29B1);
  CHECK_EQ(crc16_ccitt(Bytes{}), 0xFFFF);
}

TEST(ethernet_fcs_residue) {
  EthFields fields;
  fields.destination = 0xFFFFFFFFFFFFull;
  fields.source = 0x020000000001ull;
  fields.ethertype = 0x0800;
  fields.payload = ascii("payload");
  const Bytes frame = eth_frame(fields);
  CHECK_EQ(frame.size(), 64u);
  CHECK(eth_fcs_ok(frame));
  // the CRC over a frame and its own FCS leaves the fixed residue
  CHECK_EQ(crc32_update(0xFFFFFFFFu, frame.data(), frame.size()), 0xDEBB20E3u);
  Bytes bad = frame;
  bad[20] ^= 0x10;
  CHECK(!eth_fcs_ok(bad));
}

TEST(ethernet_padding_only_when_short) {
  EthFields fields;
  fields.payload.assign(46, 0xAB);
  CHECK_EQ(eth_frame(fields).size(), 64u);
  fields.payload.assign(47, 0xAB);
  CHECK_EQ(eth_frame(fields).size(), 65u);
  fields.payload.assign(10, 0xAB);
  const Bytes padded = eth_frame(fields);
  CHECK_EQ(padded.size(), 64u);
  CHECK_EQ(padded[14 + 10], 0);
  CHECK_EQ(eth_frame(fields, false).size(), 28u);
}

TEST(ethernet_parse_round_trip) {
  EthFields fields;
  fields.destination = 0x0A0B0C0D0E0Full;
  fields.source = 0x111213141516ull;
  fields.ethertype = 0x88B5;
  fields.payload = ascii("0123456789abcdef0123456789abcdef0123456789abcdef");
  EthFields back;
  CHECK(eth_parse(eth_frame(fields), back));
  CHECK_EQ(back.destination, fields.destination);
  CHECK_EQ(back.source, fields.source);
  CHECK_EQ(back.ethertype, fields.ethertype);
  CHECK(back.payload == fields.payload);
  const Bytes stream = rgmii_stream(eth_frame(fields));
  CHECK_EQ(stream[0], 0x55);
  CHECK_EQ(stream[7], 0xD5);
  CHECK_EQ(stream.size(), eth_frame(fields).size() + 8);
}

TEST(space_packet_header_fields) {
  SpaceHeader header;
  header.apid = 0x5A5;
  header.sequence_count = 0x1234;
  const Bytes packet = space_packet(header, Bytes(10, 1));
  CHECK_EQ(packet.size(), 16u);
  CHECK_EQ(packet[0], 0x15);
  CHECK_EQ(packet[1], 0xA5);
  CHECK_EQ(packet[2], 0xD2);
  CHECK_EQ(packet[3], 0x34);
  CHECK_EQ(packet[5], 9);
  const SpaceHeader back = space_header(packet);
  CHECK_EQ(back.apid, 0x5A5);
  CHECK_EQ(back.data_length, 9);
  CHECK_EQ(back.version, 0);
  CHECK_EQ(back.type, 1);
  CHECK_EQ(back.sequence_flags, 3);
}

TEST(uart_frame_and_deframer) {
  SpaceHeader header;
  header.apid = 7;
  const Bytes first = space_packet(header, Bytes(14, 0x42));
  header.apid = 9;
  const Bytes second = space_packet(header, Bytes(2, 0x1A));
  const Bytes frame = uart_frame(first);
  CHECK_EQ(get32(frame, 0), kSyncMarker);
  CHECK_EQ(frame.size(), 4 + first.size() + 2);

  UartDeframer deframer;
  for (uint8_t byte : Bytes{0x00, 0x1A, 0xCF, 0x99}) deframer.push(byte);
  for (uint8_t byte : frame) deframer.push(byte);
  Bytes broken = uart_frame(second);
  broken.back() ^= 1;
  for (uint8_t byte : broken) deframer.push(byte);
  auto a = deframer.pop();
  auto b = deframer.pop();
  CHECK(a.has_value() && a->crc_ok && a->space == first);
  CHECK(b.has_value() && !b->crc_ok && b->space == second);
  CHECK(!deframer.pop().has_value());
  CHECK_EQ(deframer.hunting_bytes(), 4u);
}

TEST(code8b10b_known_codes) {
  Encoder8b10b encoder;
  // K28.5 from RD-: abcdei fghj = 001111 1010
  const int comma = encoder.encode(K(28, 5));
  CHECK_EQ(comma, 0b0101111100);
  CHECK(is_comma(static_cast<uint16_t>(comma)));
  CHECK(encoder.positive());
  // K28.5 from RD+: 110000 0101
  CHECK_EQ(encoder.encode(K(28, 5)), 0b1010000011);
  CHECK(!encoder.positive());
  // D0.0 from RD-: 100111 0100
  CHECK_EQ(encoder.encode(D(0x00)), 0b0010111001);
  CHECK_EQ(encoder.encode(K(5, 1)), -1);
}

TEST(code8b10b_round_trip_and_balance) {
  Encoder8b10b encoder;
  Decoder8b10b decoder;
  int bad = 0;
  int running = 0;
  for (int round = 0; round < 3; ++round)
    for (int v = 0; v < 256 + 12; ++v) {
      Symbol symbol = v < 256 ? D(uint8_t(v)) : Symbol{};
      if (v >= 256) {
        static const Symbol controls[12] = {K(28, 0), K(28, 1), K(28, 2), K(28, 3), K(28, 4), K(28, 5),
                                            K(28, 6), K(28, 7), K(23, 7), K(27, 7), K(29, 7), K(30, 7)};
        symbol = controls[v - 256];
      }
      const int code = encoder.encode(symbol);
      int ones = 0;
      for (int i = 0; i < 10; ++i) ones += (code >> i) & 1;
      running += 2 * ones - 10;
      if (running < -2 || running > 2) ++bad;
      if (ones < 4 || ones > 6) ++bad;
      const auto result = decoder.decode(static_cast<uint16_t>(code));
      if (result.code_error || result.disparity_error || !(result.symbol == symbol)) ++bad;
      if (decoder.positive() != encoder.positive()) ++bad;
    }
  CHECK_EQ(bad, 0);
}

TEST(code8b10b_detects_errors) {
  Decoder8b10b decoder;
  CHECK(decoder.decode(0x000).code_error);
  Decoder8b10b minus;
  // D0.0 in its RD+ form arriving while RD is negative
  CHECK(minus.decode(0b1101000110).disparity_error);
  Encoder8b10b encoder;
  Decoder8b10b good;
  int flipped = 0;
  for (int v = 0; v < 256; ++v) {
    const int code = encoder.encode(D(uint8_t(v)));
    const auto result = good.decode(static_cast<uint16_t>(code ^ 1));
    if (result.code_error || result.disparity_error || !(result.symbol == D(uint8_t(v)))) ++flipped;
    good.set_positive(encoder.positive());
  }
  CHECK(flipped > 200);
}

// Counter causes, register addresses and limits of the specification
#pragma once
#include <cstdint>

namespace rimini {

// counter causes, index = port * 16 + cause
namespace cause {
constexpr int kPacketIn = 0;
constexpr int kBadCheck = 1;
constexpr int kTruncated = 2;
constexpr int kTooLong = 3;
constexpr int kNoRoom = 4;
constexpr int kUnknownSource = 5;
constexpr int kBadFormat = 6;
constexpr int kEgressDiscard = 7;
constexpr int kGranted = 8;
constexpr int kOversize = 9;
constexpr int kNoRoute = 10;
constexpr int kDestinationDown = 11;
constexpr int kPacketOut = 12;
constexpr int kCount = 16;
}  // namespace cause

constexpr int kNumCounters = 13 * cause::kCount;

// register map, word addresses
namespace reg {
constexpr uint16_t kId = 0x0000;
constexpr uint16_t kVersion = 0x0001;
constexpr uint16_t kDomainReset = 0x0002;
constexpr uint16_t kPortUp = 0x0003;
constexpr uint16_t kDiscreteIn = 0x0004;
constexpr uint16_t kDiscreteOut = 0x0005;
constexpr uint16_t kTimeSeconds = 0x0006;
constexpr uint16_t kTimeTicks = 0x0007;
constexpr uint16_t kReplyRid = 0x0010;  // one per port, 13 words
constexpr uint16_t kCounters = 0x0200;
constexpr uint16_t kPortSettings = 0x0400;
constexpr uint16_t kPortStride = 0x40;
constexpr uint16_t kRoute = 0x0800;
constexpr uint16_t kApid = 0x1000;
constexpr uint16_t kDestinationMac = 0x1800;
constexpr uint16_t kSourceCam = 0x1900;
constexpr uint16_t kCamStride = 0x40;

// per-port settings, offsets in the port's block
constexpr uint16_t kPortControl = 0x00;  // bit 0 enable
constexpr uint16_t kPortMacHigh = 0x01;
constexpr uint16_t kPortMacLow = 0x02;
constexpr uint16_t kPortEthertype = 0x03;
constexpr uint16_t kPortBaudDivider = 0x04;

constexpr uint32_t kIdValue = 0x52494D49;
}  // namespace reg

// telecommand
namespace tc {
constexpr int kOpWrite = 1;
constexpr int kOpRead = 2;
constexpr int kStatusOk = 0;
constexpr int kStatusBadAddress = 1;
constexpr int kStatusBadOpcode = 2;
constexpr int kStatusTruncated = 3;
}  // namespace tc

// sizes of the spacecraft-computer ports
constexpr int kMinPacketSc = 12 + 8;
constexpr int kDefaultBaudDivider = 434;

}  // namespace rimini

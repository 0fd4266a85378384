// Counter causes, register addresses and limits of the specification
#pragma once
#include <cstdint>

namespace rimini {

// counter causes, index = port * 16 + cause; 0 to 7 depend on the port type
namespace cause {
constexpr int kCommitted = 0;
constexpr int kSent = 1;
constexpr int kBadCheck = 2;          // FCS, link CRC-32 or CRC-16
constexpr int kLength = 3;            // Ethernet and link length; spacecraft-computer header error
constexpr int kReceiveError = 4;      // Ethernet RX_ER, link frame error, UART stop bit or gap
constexpr int kNoRoom = 5;
constexpr int kEtherType = 6;         // Ethernet
constexpr int kEgressDiscard = 6;     // links and spacecraft computers
constexpr int kUnknownSource = 7;     // Ethernet source MAC, spacecraft-computer APID
constexpr int kLinkDown = 7;          // links

// control port
constexpr int kReplyCommitted = 0;
constexpr int kTelecommandExecuted = 1;
constexpr int kTelecommandStatus = 2;
constexpr int kHousekeepingSent = 3;
constexpr int kTelecommandLoop = 4;
constexpr int kReplyLost = 5;
constexpr int kTelecommandDiscard = 6;

// core, counted at the source port
constexpr int kGranted = 8;
constexpr int kNoDestination = 9;
constexpr int kOversize = 10;
constexpr int kDestinationDown = 11;
constexpr int kTransferCut = 12;
constexpr int kHeaderRescan = 13;
constexpr int kMulticastAged = 14;
constexpr int kBadLength = 15;

constexpr int kCount = 16;

// Ethernet ports only, counted after the 208 counters of causes 0 to 15
constexpr int kPoliced = 16;
constexpr int kEgressNoRoom = 17;
constexpr int kEgressTooLong = 18;
constexpr int kEgressDisabled = 19;
constexpr int kEthExtra = 4;
}  // namespace cause

constexpr int kNumCounters = 13 * cause::kCount + 4 * cause::kEthExtra;

constexpr int counter_index(int port, int cause_index) {
  return cause_index < cause::kCount ? port * cause::kCount + cause_index
                                     : 13 * cause::kCount + port * cause::kEthExtra + cause_index - cause::kCount;
}

constexpr int counter_port(int index) {
  return index < 13 * cause::kCount ? index / cause::kCount : (index - 13 * cause::kCount) / cause::kEthExtra;
}

constexpr int counter_cause(int index) {
  return index < 13 * cause::kCount ? index % cause::kCount
                                    : cause::kCount + (index - 13 * cause::kCount) % cause::kEthExtra;
}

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
constexpr uint16_t kSecondsLoad = 0x0008;
constexpr uint16_t kTimeStatus = 0x0009;
constexpr uint16_t kScratch = 0x000A;
constexpr uint16_t kReplyRid = 0x0010;  // one per port, 13 words
constexpr uint16_t kCounters = 0x0200;
constexpr uint16_t kPortSettings = 0x0400;
constexpr uint16_t kPortStride = 0x40;
constexpr uint16_t kRoute = 0x0800;
constexpr uint16_t kApid = 0x1000;
constexpr uint16_t kDestinationMac = 0x1800;
constexpr uint16_t kSourceCam = 0x1900;
constexpr uint16_t kCamStride = 0x40;
constexpr uint16_t kPolicer = 0x1A00;
constexpr uint16_t kPolicerStride = 0x100;

// domain reset bits
constexpr int kResetCore = 0;
constexpr int kResetEth = 1;
constexpr int kResetLinkLeft = 2;
constexpr int kResetLinkRight = 3;

// per-port settings, offsets in the port's block
constexpr uint16_t kPortControl = 0x00;  // bit 0 enable, or housekeeping on at port 12
constexpr uint16_t kPortMacHigh = 0x01;  // Ethernet
constexpr uint16_t kPortMacLow = 0x02;
constexpr uint16_t kPortEthertype = 0x03;
constexpr uint16_t kPortMdioCommand = 0x05;
constexpr uint16_t kPortMdioStatus = 0x06;
constexpr uint16_t kPortPhyControl = 0x07;
constexpr uint16_t kPortLinkStatus = 0x08;  // links
constexpr uint16_t kPortCreditStatus = 0x09;
constexpr uint16_t kPortBaudDivider = 0x04;  // spacecraft computers
constexpr uint16_t kPortHousekeepingPeriod = 0x01;  // control port
constexpr uint16_t kPortHousekeepingRid = 0x02;

constexpr uint32_t kIdValue = 0x52494D49;
constexpr uint32_t kVersionValue = 0x00020000;
}  // namespace reg

// telecommands
namespace tc {
constexpr int kOpWrite = 1;
constexpr int kOpRead = 2;
constexpr int kStatusOk = 0;
constexpr int kStatusBadAddress = 1;
constexpr int kStatusBadCommand = 2;
constexpr int kStatusTruncated = 3;
constexpr int kStatusReplyFull = 4;
constexpr int kPrefixBytes = 8;
constexpr int kMaxResultWords = 251;
}  // namespace tc

// default table entries and register reset values
constexpr uint16_t kTelecommandApid = 0x7F0;
constexpr uint16_t kTelecommandRid = 0x7F0;
constexpr uint16_t kReplyRidPrime = 0x7F1;
constexpr uint16_t kReplyRidRedundant = 0x7F2;
constexpr uint16_t kHousekeepingRidDefault = 0x7F3;
constexpr uint16_t kDefaultEthertype = 0x88B5;
constexpr int kDefaultBaudDivider = 434;
constexpr int kMinBaudDivider = 16;

// sizes
constexpr int kMinPacketEth = 58;
constexpr int kMinPacketLink = 13;
constexpr int kMinPacketSc = 20;
constexpr int kMaxSpacePacket = 1012;
constexpr int kMinSpacePacket = 7;

}  // namespace rimini

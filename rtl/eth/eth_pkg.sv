// Ethernet frame constants and the CRC-32 of IEEE 802.3
package eth_pkg;

  localparam int MIN_FRAME      = 64;
  localparam int MAX_FRAME      = 9216;
  localparam int MIN_PAYLOAD    = 46;
  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES      = 12;

  localparam logic [7:0]  PREAMBLE = 8'h55;
  localparam logic [7:0]  SFD      = 8'hD5;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // reflected CRC-32, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

  // counter causes 0 to 7 of an Ethernet port
  localparam int CAUSE_COMMITTED      = 0;
  localparam int CAUSE_SENT           = 1;
  localparam int CAUSE_BAD_FCS        = 2;
  localparam int CAUSE_LENGTH         = 3;
  localparam int CAUSE_RECEIVE_ERROR  = 4;
  localparam int CAUSE_NO_ROOM        = 5;
  localparam int CAUSE_BAD_ETHERTYPE  = 6;
  localparam int CAUSE_UNKNOWN_SOURCE = 7;

  // causes 16 to 19 follow in bits 8 to 11 of a port's event vector
  localparam int EVENT_BITS            = 12;
  localparam int EVENT_POLICED         = 8;
  localparam int EVENT_EGRESS_ROOM     = 9;
  localparam int EVENT_EGRESS_LONG     = 10;
  localparam int EVENT_EGRESS_DISABLED = 11;

endpackage

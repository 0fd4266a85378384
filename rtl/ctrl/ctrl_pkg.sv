// Register map, counter causes and telecommand codes of the control unit
package ctrl_pkg;

  // global registers
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_DOMAIN_RESET  = 16'h0002;
  localparam logic [15:0] REG_PORT_UP       = 16'h0003;
  localparam logic [15:0] REG_DISCRETE_IN   = 16'h0004;
  localparam logic [15:0] REG_DISCRETE_OUT  = 16'h0005;
  localparam logic [15:0] REG_TIME_SECONDS  = 16'h0006;
  localparam logic [15:0] REG_TIME_TICKS    = 16'h0007;
  localparam logic [15:0] REG_TIME_NEXT_PPS = 16'h0008;
  localparam logic [15:0] REG_TIME_STATUS   = 16'h0009;
  localparam logic [15:0] REG_HK_PERIOD     = 16'h000A;
  localparam logic [15:0] REG_HK_RID        = 16'h000B;
  localparam logic [15:0] REG_SCRATCH       = 16'h000C;
  localparam logic [15:0] REG_REPLY_RID     = 16'h0010;

  localparam logic [31:0] ID_VALUE      = 32'h5249_4D49;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0001;

  // blocks
  localparam logic [15:0] REG_COUNTERS      = 16'h0200;
  localparam logic [15:0] REG_PORT_SETTINGS = 16'h0400;
  localparam logic [15:0] REG_ROUTE         = 16'h0800;
  localparam logic [15:0] REG_APID          = 16'h1000;
  localparam logic [15:0] REG_DEST_MAC      = 16'h1800;
  localparam logic [15:0] REG_SOURCE_CAM    = 16'h1900;

  // settings of ports 10 to 12, offsets in the port's 0x40-word block
  localparam logic [5:0] PORT_CONTROL      = 6'h00;
  localparam logic [5:0] PORT_BAUD_DIVIDER = 6'h04;
  localparam logic [5:0] PORT_RX_GAP       = 6'h05;

  localparam logic [15:0] DEFAULT_BAUD_DIVIDER = 16'd434;
  localparam logic [15:0] DEFAULT_RX_GAP       = 16'd200;

  // register targets
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_LOCAL,
    TARGET_CORE,
    TARGET_ETH,
    TARGET_LINK_LEFT,
    TARGET_LINK_RIGHT
  } target_t;

  // Every address that decodes to a target is accepted by the telecommand
  // decoder. Local addresses are decoded exactly, remote blocks as a whole.
  function automatic target_t target_of(input logic [15:0] address);
    if (address < 16'h0100) begin
      if (address <= REG_SCRATCH) return TARGET_LOCAL;
      if (address >= REG_REPLY_RID && address < REG_REPLY_RID + 16'd13) return TARGET_LOCAL;
      return TARGET_NONE;
    end
    if (address >= REG_COUNTERS && address < REG_COUNTERS + 16'd208) return TARGET_CORE;
    if (address >= 16'h0400 && address < 16'h0500) return TARGET_ETH;
    if (address >= 16'h0500 && address < 16'h05C0) return TARGET_LINK_LEFT;
    if (address >= 16'h05C0 && address < 16'h0680) return TARGET_LINK_RIGHT;
    if (address >= 16'h0680 && address < 16'h0740) begin
      if (address[5:0] == PORT_CONTROL) return TARGET_LOCAL;
      if (address < 16'h0700 && (address[5:0] == PORT_BAUD_DIVIDER || address[5:0] == PORT_RX_GAP))
        return TARGET_LOCAL;
      return TARGET_NONE;
    end
    if (address >= REG_ROUTE && address < REG_DEST_MAC + 16'h0040) return TARGET_CORE;
    if (address >= REG_SOURCE_CAM && address < REG_SOURCE_CAM + 16'h0100) return TARGET_ETH;
    return TARGET_NONE;
  endfunction

  // counter causes 0 to 7, raised by the port
  localparam int CAUSE_PACKET_IN      = 0;
  localparam int CAUSE_BAD_CHECK      = 1;
  localparam int CAUSE_TRUNCATED      = 2;
  localparam int CAUSE_TOO_LONG       = 3;
  localparam int CAUSE_NO_ROOM        = 4;
  localparam int CAUSE_UNKNOWN_SOURCE = 5;
  localparam int CAUSE_BAD_FORMAT     = 6;
  localparam int CAUSE_EGRESS_DISCARD = 7;

  localparam int NUM_COUNTERS = 13 * 16;

  // telecommand
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE  = 4'd2;
  localparam logic [3:0] STATUS_TRUNCATED   = 4'd3;
  localparam logic [3:0] STATUS_NO_RESPONSE = 4'd4;
  localparam logic [3:0] STATUS_REPLY_FULL  = 4'd5;

  // space packets on the spacecraft-computer UARTs
  localparam logic [31:0] SYNC_MARKER = 32'h1ACF_FC1D;

  // largest space packet that fits the port limit with the router header
  localparam int MAX_SPACE_PACKET = 1024 - 12;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

endpackage

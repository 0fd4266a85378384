// Register map, counter causes and telecommand codes of the control unit
package ctrl_pkg;

  import rtr_pkg::at_most;

  // global registers
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_DOMAIN_RESET  = 16'h0002;
  localparam logic [15:0] REG_PORT_UP       = 16'h0003;
  localparam logic [15:0] REG_DISCRETE_IN   = 16'h0004;
  localparam logic [15:0] REG_DISCRETE_OUT  = 16'h0005;
  localparam logic [15:0] REG_TIME_SECONDS  = 16'h0006;
  localparam logic [15:0] REG_TIME_TICKS    = 16'h0007;
  localparam logic [15:0] REG_SECONDS_LOAD  = 16'h0008;
  localparam logic [15:0] REG_TIME_STATUS   = 16'h0009;
  localparam logic [15:0] REG_SCRATCH       = 16'h000A;
  localparam logic [15:0] REG_REPLY_RID     = 16'h0010;

  localparam logic [31:0] ID_VALUE      = 32'h5249_4D49;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;

  // blocks
  localparam logic [15:0] REG_COUNTERS      = 16'h0200;
  localparam logic [15:0] REG_PORT_SETTINGS = 16'h0400;
  localparam logic [15:0] REG_ROUTE         = 16'h0800;
  localparam logic [15:0] REG_APID          = 16'h1000;
  localparam logic [15:0] REG_DEST_MAC      = 16'h1800;
  localparam logic [15:0] REG_SOURCE_CAM    = 16'h1900;

  // settings of ports 10 to 12, offsets in the port's 0x40-word block
  localparam logic [15:0] REG_SC0_SETTINGS  = 16'h0680;
  localparam logic [15:0] REG_SC1_SETTINGS  = 16'h06C0;
  localparam logic [15:0] REG_CTRL_SETTINGS = 16'h0700;
  localparam logic [5:0]  SC_CONTROL        = 6'h00;
  localparam logic [5:0]  SC_BAUD_DIVIDER   = 6'h04;
  localparam logic [5:0]  HK_CONTROL        = 6'h00;
  localparam logic [5:0]  HK_PERIOD         = 6'h01;
  localparam logic [5:0]  HK_RID            = 6'h02;

  // reset values
  localparam logic [15:0] DEFAULT_BAUD_DIVIDER = 16'd434;
  localparam logic [15:0] DEFAULT_HK_PERIOD    = 16'd1000;
  localparam logic [10:0] DEFAULT_HK_RID       = 11'h7F3;
  localparam logic [10:0] DEFAULT_REPLY_SC0    = 11'h7F1;
  localparam logic [10:0] DEFAULT_REPLY_SC1    = 11'h7F2;
  localparam logic [10:0] DEFAULT_TC_RID       = 11'h7F0;

  // register targets, by clock domain
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_LOCAL,
    TARGET_CORE,
    TARGET_ETH,
    TARGET_LINK_LEFT,
    TARGET_LINK_RIGHT
  } target_t;

  // Where an address lives, or TARGET_NONE when the access is not allowed:
  // an unmapped address, or a write to a read-only register. Every range is
  // decoded from bit fields, so no compare needs a carry chain.
  function automatic target_t target_of(input logic [15:0] address, input logic write);
    logic [5:0] offset;
    logic [3:0] port;
    offset = address[5:0];
    port   = address[9:6];

    // global
    if (address[15:4] == 12'h000 && at_most(16'(address[3:0]), 16'hA)) begin
      if (write && !(address == REG_DOMAIN_RESET || address == REG_DISCRETE_OUT ||
                     address == REG_SECONDS_LOAD || address == REG_SCRATCH))
        return TARGET_NONE;
      return TARGET_LOCAL;
    end
    if (address[15:4] == 12'h001 && at_most(16'(address[3:0]), 16'hC)) return TARGET_LOCAL;

    // counters
    if (address[15:8] == 8'h02 && at_most(16'(address[7:4]), 16'hD)) return TARGET_CORE;

    // per-port settings, 0x0400 to 0x07FF
    if (address[15:10] == 6'b000001) begin
      if (port[3:2] == 2'b00) begin
        if (offset[5:2] == 4'd0 || offset == 6'h05 || offset == 6'h07) return TARGET_ETH;
        if (offset == 6'h06 && !write) return TARGET_ETH;
        return TARGET_NONE;
      end
      if (at_most(16'(port), 16'd9)) begin
        if (offset == 6'h00 || ((offset == 6'h08 || offset == 6'h09) && !write))
          if (at_most(16'(port), 16'd6)) return TARGET_LINK_LEFT;
          else                           return TARGET_LINK_RIGHT;
        return TARGET_NONE;
      end
      if (at_most(16'(port), 16'd11)) begin
        if (offset == SC_CONTROL || offset == SC_BAUD_DIVIDER) return TARGET_LOCAL;
        return TARGET_NONE;
      end
      if (port == 4'd12 && at_most(16'(offset), 16'(HK_RID))) return TARGET_LOCAL;
      return TARGET_NONE;
    end

    // tables: route and APID 0x0800 to 0x17FF, destination MAC 0x1800 to 0x183F
    if (address[15:11] == 5'b00001 || address[15:11] == 5'b00010) return TARGET_CORE;
    if (address[15:6] == 10'b0001100000) return TARGET_CORE;
    if (address[15:8] == 8'h19) return TARGET_ETH;

    // policer, 0x1A00 to 0x1DFF: entry buckets 0x00 to 0x1F, bucket control
    // and depth 0x40 to 0x7F, drop counters 0x80 to 0x9F
    if (address[15:9] == 7'b0001101 || address[15:9] == 7'b0001110) begin
      if (address[7:5] == 3'b000 || address[7:6] == 2'b01 || address[7:5] == 3'b100) return TARGET_ETH;
      return TARGET_NONE;
    end
    return TARGET_NONE;
  endfunction

  // causes 0 to 7 of a spacecraft-computer port
  localparam int SC_COMMITTED      = 0;
  localparam int SC_SENT           = 1;
  localparam int SC_CRC_ERROR      = 2;
  localparam int SC_HEADER_ERROR   = 3;
  localparam int SC_RECEIVE_ERROR  = 4;
  localparam int SC_NO_ROOM        = 5;
  localparam int SC_EGRESS_DISCARD = 6;
  localparam int SC_UNKNOWN_APID   = 7;

  // causes 0 to 7 of the control port
  localparam int CP_COMMITTED      = 0;
  localparam int CP_EXECUTED       = 1;
  localparam int CP_NONZERO_STATUS = 2;
  localparam int CP_HK_SENT        = 3;
  localparam int CP_FROM_ITSELF    = 4;
  localparam int CP_NO_ROOM        = 5;
  localparam int CP_EGRESS_DISCARD = 6;

  // 16 per port, then causes 16 to 19 of each Ethernet port from 208 on
  localparam int NUM_COUNTERS    = 13 * 16 + 4 * 4;
  localparam int ETH_EXTRA_FIRST = 13 * 16;

  // telecommand
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd2;
  localparam logic [3:0] STATUS_TRUNCATED   = 4'd3;
  localparam logic [3:0] STATUS_REPLY_FULL  = 4'd4;
  localparam logic [3:0] STATUS_NO_RESPONSE = 4'd5;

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

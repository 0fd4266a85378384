// Router-wide constants and the crossbar word
package rtr_pkg;

  // ports
  localparam int NUM_PORTS     = 13;
  localparam int NUM_ETH       = 4;
  localparam int NUM_LINKS     = 6;
  localparam int PORT_ETH0     = 0;
  localparam int PORT_LINK0    = 4;
  localparam int PORT_SC0      = 10;
  localparam int PORT_SC1      = 11;
  localparam int PORT_CTRL     = 12;
  localparam int PORT_BITS     = 4;

  // crossbar word
  localparam int WORD_BITS     = 36;
  localparam int DATA_BITS     = 32;
  localparam int BIT_SOP       = 32;
  localparam int BIT_EOP       = 33;

  typedef struct packed {
    logic [1:0]  count;  // valid bytes in the last word, 0 means four
    logic        eop;
    logic        sop;
    logic [31:0] data;
  } xword_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_abort(input xword_t w);
    return w.sop && w.eop;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic xword_t abort_word();
    xword_t w;
    w = '0;
    w.sop = 1'b1;
    w.eop = 1'b1;
    return w;
  endfunction

  // header word 0
  localparam int RID_BITS      = 11;
  localparam int LEN_BITS      = 14;
  localparam int HEADER_WORDS  = 3;
  localparam int HEADER_BYTES  = 12;

  typedef struct packed {
    logic [10:0] rid;
    logic [3:0]  src;
    logic [2:0]  zero;
    logic [13:0] length;
  } hdr0_t;

  // packet limits in bytes, header included
  localparam int MAX_PKT_ETH   = 9210;
  localparam int MAX_PKT_LINK  = 9216;
  localparam int MAX_PKT_SC    = 1024;
  localparam int MAX_FRAME_ETH = 9216;

  // buffers
  localparam int BLOCK_WORDS       = 512;
  localparam int IB_BLOCKS_ETH     = 23;
  localparam int IB_BLOCKS_LINK    = 9;
  localparam int IB_BLOCKS_SC      = 1;
  localparam int EB_BLOCKS_ETH     = 5;
  localparam int EB_BLOCKS_LINK    = 2;
  localparam int EB_BLOCKS_SC      = 1;
  // read latency seen by a source engine: the core's request register, then
  // the buffer's block RAM, its output register and two merge registers
  localparam int IB_READ_LATENCY   = 5;
  // An egress lowers room while IB_READ_LATENCY + 5 words can still be on
  // their way: its room and the core's copy of it are registers, the word
  // passes the three crossbar stages, and its free count is written a cycle
  // after the word.
  localparam int XBAR_SKID         = IB_READ_LATENCY + 5;

  // route table entry
  localparam int ROUTE_BITS    = 18;

  typedef struct packed {
    logic [4:0]  mac_index;
    logic [12:0] mask;
  } route_t;

  localparam int LK_LATENCY    = 2;

  // link credits
  localparam int CREDIT_UNIT_WORDS = 64;
  localparam int LINK_RX_UNITS     = IB_BLOCKS_LINK * BLOCK_WORDS / CREDIT_UNIT_WORDS;

  // mission time
  localparam int TICKS_PER_SECOND = 50_000_000;

  function automatic int max_packet_bytes(input int port);
    if (port < PORT_LINK0) return MAX_PKT_ETH;
    if (port < PORT_SC0)   return MAX_PKT_LINK;
    return MAX_PKT_SC;
  endfunction

  // Counter steps and a compare against a constant, built from gates. For a
  // short counter, or one that is also cleared or loaded, they take fewer LUTs
  // than a carry chain, which nextpnr pads with two more carry cells. Callers
  // cast to their own width.
  function automatic logic [15:0] count_up(input logic [15:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 16; i++) begin
      count_up[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  function automatic logic [15:0] count_down(input logic [15:0] value);
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i < 16; i++) begin
      count_down[i] = value[i] ^ borrow;
      borrow        = borrow & !value[i];
    end
  endfunction

  // value <= limit, for a constant limit
  function automatic logic at_most(input logic [15:0] value, input logic [15:0] limit);
    at_most = 1'b1;
    for (int i = 0; i < 16; i++)
      if (value[i] != limit[i]) at_most = limit[i];
  endfunction

endpackage

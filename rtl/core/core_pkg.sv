// Core sizes and per-port buffer geometry
package core_pkg;

  import rtr_pkg::*;

  // core-side buffer ports are as wide as the largest buffer
  localparam int IB_ADDR_BITS = 14;
  localparam int IB_PTR_BITS  = IB_ADDR_BITS + 1;
  localparam int EB_FREE_BITS = 13;
  localparam int TAG_BITS     = 4;
  localparam int WORDS_BITS   = 12;

  // source counter causes 8..15, as bits of cnt_event_core
  localparam int EV_GRANT     = 0;
  localparam int EV_NO_DEST   = 1;
  localparam int EV_OVERSIZE  = 2;
  localparam int EV_DEST_DOWN = 3;
  localparam int EV_ABORT     = 4;
  localparam int EV_OVERFLOW  = 5;
  localparam int EV_AGED      = 6;
  localparam int EV_BAD_LEN   = 7;

  function automatic int ib_blocks(input int port);
    if (port < PORT_LINK0) return IB_BLOCKS_ETH;
    if (port < PORT_SC0)   return IB_BLOCKS_LINK;
    return IB_BLOCKS_SC;
  endfunction

  function automatic int ib_words(input int port);
    return ib_blocks(port) * BLOCK_WORDS;
  endfunction

  function automatic int ib_addr_bits(input int port);
    return $clog2(ib_words(port));
  endfunction

endpackage

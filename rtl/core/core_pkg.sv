// Core sizes and per-port buffer geometry
package core_pkg;

  import rtr_pkg::*;

  // core-side buffer ports are as wide as the largest buffer
  localparam int IB_ADDR_BITS = 14;
  localparam int IB_PTR_BITS  = IB_ADDR_BITS + 1;
  localparam int EB_FREE_BITS = 13;
  localparam int TAG_BITS     = 4;
  localparam int WORDS_BITS   = 12;
  localparam int ENTRY_BITS   = 5;

  // Reservation admission. A view of the reserved set is at most 12 cycles
  // old when the packet checked against it is granted, and a destination
  // moves at most one word a cycle, so both the longest transfer and the
  // free space are taken RES_LAG words short. A packet fits in the first of
  // the FIT_CLASSES sizes that holds it, and a link is idle once it has been
  // free for IDLE_QUIET cycles with all its egress space back.
  localparam int RES_LAG           = 16;
  localparam int FIT_CLASSES       = 4;
  localparam int LINK_EGRESS_WORDS = EB_BLOCKS_LINK * BLOCK_WORDS;
  localparam int IDLE_QUIET        = 8;

  // 16, 64, 256 and 1,024 words
  function automatic int class_words(input int c);
    return 16 << (2 * c);
  endfunction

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

  typedef logic [NUM_PORTS-1:0] port_vec_t;

  function automatic int wrap_port(input int n);
    return (n >= NUM_PORTS) ? n - NUM_PORTS : n;
  endfunction

  function automatic port_vec_t first_set(input port_vec_t req);
    port_vec_t pick;
    logic      found;
    pick  = '0;
    found = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      pick[i] = req[i] && !found;
      found   = found || req[i];
    end
    return pick;
  endfunction

  // first set bit after position last, wrapping, as a one-hot vector
  function automatic port_vec_t round_robin(input port_vec_t req, input logic [3:0] last);
    port_vec_t higher;
    for (int i = 0; i < NUM_PORTS; i++) higher[i] = 4'(i) > last;
    if (|(req & higher)) return first_set(req & higher);
    return first_set(req);
  endfunction

  function automatic port_vec_t one_hot(input logic [3:0] idx);
    port_vec_t v;
    for (int i = 0; i < NUM_PORTS; i++) v[i] = idx == 4'(i);
    return v;
  endfunction

  function automatic logic [3:0] index_of(input port_vec_t onehot);
    logic [3:0] idx;
    idx = '0;
    for (int i = 0; i < NUM_PORTS; i++)
      if (onehot[i]) idx = idx | 4'(i);
    return idx;
  endfunction

  function automatic logic [3:0] lowest(input port_vec_t m);
    for (int i = 0; i < NUM_PORTS; i++)
      if (m[i]) return 4'(i);
    return 4'd0;
  endfunction

endpackage

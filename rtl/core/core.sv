// Switching core: one source engine per port, the multicast scheduler and
// the crossbar, all in clk_core. Buffer-side buses are as wide as the widest
// buffer, with each port's pointer zero-extended, so the wrap bit of port p
// sits at bit ib_addr_bits(p).
module core
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter int AGE_LIMIT = 2048
) (
  input  logic                                   clk_core,
  input  logic                                   rst_core,

  // ingress buffer core sides
  output logic [NUM_PORTS-1:0]                   ib_rd_en,
  output logic [NUM_PORTS-1:0][IB_ADDR_BITS-1:0] ib_rd_addr,
  input  logic [NUM_PORTS-1:0][WORD_BITS-1:0]    ib_rd_word,
  input  logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_commit_ptr,
  output logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_release_ptr,
  input  logic [NUM_PORTS-1:0]                   ib_core_ready,

  // egress buffer core sides
  output logic [NUM_PORTS-1:0]                   eb_xb_valid,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0]    eb_xb_word,
  input  logic [NUM_PORTS-1:0]                   eb_room,
  input  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0] eb_free_words,
  input  logic [NUM_PORTS-1:0]                   eb_ready,

  // port state and source counter causes 8..15
  input  logic [NUM_PORTS-1:0]                   port_up,
  output logic [NUM_PORTS-1:0][7:0]              cnt_event_core,

  // header lookup to the tables unit
  output logic                                   lk_req,
  output logic [RID_BITS-1:0]                    lk_rid,
  input  logic                                   lk_ack,
  input  logic [ROUTE_BITS-1:0]                  lk_entry,

  input  logic [63:0]                            mission_time_core
);

  assign ib_rd_en       = '0;
  assign ib_rd_addr     = '0;
  assign ib_release_ptr = ib_commit_ptr;
  assign eb_xb_valid    = '0;
  assign eb_xb_word     = '0;
  assign cnt_event_core = '0;
  assign lk_req         = 1'b0;
  assign lk_rid         = '0;

endmodule

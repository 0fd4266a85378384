// Destination MAC lookup from clk_eth into the tables unit in clk_core. The
// routing ID is held stable while a request toggle crosses, and the address
// is held in the core until the acknowledge toggle is back. The toggles have
// no reset, so a reset on either side never fakes or loses a lookup. A core
// reset repeats an unanswered request, and after an Ethernet reset a new
// lookup waits until the old one has been answered.
module eth_mac_lookup (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        start,
  input  logic [10:0] rid,
  output logic        idle,
  output logic        done,
  output logic [47:0] mac,

  input  logic        clk_core,
  output logic        mac_req,
  output logic [10:0] mac_rid,
  input  logic        mac_ack,
  input  logic [47:0] mac_addr
);

  /* verilator lint_off PROCASSINIT */
  logic        request = 1'b0;
  logic        ack     = 1'b0;
  logic [10:0] held_rid = '0;
  logic [47:0] result  = '0;
  /* verilator lint_on PROCASSINIT */
  logic        ack_sync;
  logic        request_sync;
  logic        waiting;

  // Ethernet side
  cdc_sync ack_synchronizer (.clk(clk_eth), .rst(1'b0), .d(ack), .q(ack_sync));

  assign idle = ack_sync == request;

  always_ff @(posedge clk_eth) begin
    if (start && idle) begin
      held_rid <= rid;
      request  <= ~request;
    end
  end

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      waiting <= 1'b0;
      done    <= 1'b0;
    end else begin
      waiting <= (start && idle) || (waiting && !idle);
      done    <= !start && waiting && idle;
    end
  end

  // the address is read only with done
  always_ff @(posedge clk_eth) begin
    if (!start && waiting && idle) mac <= result;
  end

  // core side
  cdc_sync request_synchronizer (.clk(clk_core), .rst(1'b0), .d(request), .q(request_sync));

  assign mac_req = request_sync != ack && !mac_ack;
  assign mac_rid = held_rid;

  always_ff @(posedge clk_core) begin
    if (mac_ack && request_sync != ack) begin
      result <= mac_addr;
      ack    <= request_sync;
    end
  end

endmodule

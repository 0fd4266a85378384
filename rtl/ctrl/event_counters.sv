// Drop and packet counters of 32 bits in one block RAM: 13 ports by 16
// causes, then causes 16 to 19 of the four Ethernet ports.
//
// Every event input has its own pending count in flip-flops. A scan visits
// one counter per cycle in a fixed rotation, takes and clears its pending
// count and adds it to the RAM word three cycles later. A counter is visited
// every 224 cycles, so no event is lost, however many arrive at once. The
// pending counts run as 8-bit LFSRs, which need no carry chain, and the one
// count taken per cycle is turned back into binary after the pick. A
// register read or clear waits for the counter's next visit and acts on it
// there: a read returns every event that arrived before the visit, and a
// clear drops those events with the old value while events after the visit
// cycle count from zero. The scan runs through a core reset, which only
// cancels a register operation.
module event_counters (
  input  logic            clk,
  input  logic            rst,

  input  logic [12:0][7:0] port_event,
  input  logic [12:0][7:0] core_event,
  input  logic [3:0][3:0]  eth_event,

  input  logic [15:0]     reg_addr,
  input  logic            reg_write,
  input  logic            reg_read,
  output logic [31:0]     reg_rdata,
  output logic            reg_done
);

  import ctrl_pkg::*;
  import rtr_pkg::count_up;

  localparam int COUNT  = NUM_COUNTERS;
  localparam int GROUPS = COUNT / 16;

  // events by counter index
  logic [COUNT-1:0] event_in;

  always_comb begin
    for (int p = 0; p < 13; p++) begin
      event_in[p*16 +: 8]     = port_event[p];
      event_in[p*16 + 8 +: 8] = core_event[p];
    end
    for (int e = 0; e < 4; e++) event_in[ETH_EXTRA_FIRST + e*4 +: 4] = eth_event[e];
  end

  // pending count code
  // XNOR feedback on taps 8, 6, 5 and 4 runs through 255 states from zero,
  // and a count reaches at most 223 between two visits.
  function automatic logic [7:0] lfsr_step(input logic [7:0] state);
    return {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  function automatic logic [2047:0] binary_table();
    logic [7:0]    state;
    logic [2047:0] entries;
    entries = '0;
    state   = '0;
    for (int n = 0; n < 255; n++) begin
      entries[int'(state) * 8 +: 8] = 8'(n);
      state = lfsr_step(state);
    end
    return entries;
  endfunction

  localparam logic [2047:0] BINARY_OF = binary_table();

  // scan, with a one-hot copy of the index that picks and clears the visited count
  // The scan, the pending counts and the update pipeline take power-on values
  // and no reset. Events keep arriving from the ports during a core reset,
  // and a reset here would drop them together with those still pending.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]       scan_index = '0;
  logic [COUNT-1:0] visit      = COUNT'(1);
  /* verilator lint_on PROCASSINIT */
  logic [7:0]       pending [COUNT];

  initial for (int i = 0; i < COUNT; i++) pending[i] = '0;

  always_ff @(posedge clk) begin
    scan_index <= (scan_index == 8'(COUNT - 1)) ? '0 : 8'(count_up(16'(scan_index)));
    visit      <= {visit[COUNT-2:0], visit[COUNT-1]};
  end

  // each count maps onto flip-flops with a synchronous clear and an enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (visit[i])         pending[i] <= '0;
      else if (event_in[i]) pending[i] <= lfsr_step(pending[i]);
    end
  end

  // snapshot pipeline
  // Every group but the visited one picks zero, so the second step is an OR.
  // The event of the visit cycle goes with the snapshot.
  logic [8:0] group_next [GROUPS];
  logic [8:0] group_pick [GROUPS];
  logic [8:0] taken;
  logic [7:0] taken_count;
  logic       taken_event;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int k = 0; k < 16; k++)
        group_next[g] = group_next[g] | ({9{visit[g*16 + k]}} & {pending[g*16 + k], event_in[g*16 + k]});
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) group_pick[g] <= group_next[g];
  end

  always_comb begin
    taken = '0;
    for (int g = 0; g < GROUPS; g++) taken = taken | group_pick[g];
  end

  logic [8:0] snapshot_code;

  always_ff @(posedge clk) begin
    snapshot_code <= taken;
    taken_count   <= BINARY_OF[int'(snapshot_code[8:1]) * 8 +: 8];
    taken_event   <= snapshot_code[0];
  end

  // counter RAM
  // The read and write addresses of one cycle are two counters apart.
  (* no_rw_check *) logic [31:0] count_mem [256];
  logic [31:0] count_q;
  logic        write_enable;
  logic [7:0]  write_index;
  logic [31:0] write_value;
  logic [7:0]  s1_index;

  initial for (int i = 0; i < 256; i++) count_mem[i] = '0;

  always_ff @(posedge clk) begin
    count_q <= count_mem[s1_index];
    if (write_enable) count_mem[write_index] <= write_value;
  end

  // pipeline
  /* verilator lint_off PROCASSINIT */
  logic        s1_valid = 1'b0;
  logic        s2_valid = 1'b0;
  logic        s3_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        s1_tagged;
  logic        s2_tagged;
  logic [7:0]  s2_index;
  logic [7:0]  s3_index;
  logic        s3_tagged;
  logic [31:0] s3_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] s3_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        op_pending;
  logic        op_clear;
  logic        op_visiting;
  logic [7:0]  op_index;

  logic        reg_in_range;

  assign reg_in_range = reg_addr[15:8] == REG_COUNTERS[15:8] && reg_addr[7:4] < 4'(COUNT / 16);
  assign s3_sum       = {s3_count, 1'b1} + {24'd0, taken_count, taken_event};

  // data stages, without reset
  always_ff @(posedge clk) begin
    s1_valid  <= 1'b1;
    s2_valid  <= s1_valid;
    s3_valid  <= s2_valid;
    s1_index  <= scan_index;
    s2_index  <= s1_index;
    s3_index  <= s2_index;
    s3_count  <= count_q;
    op_index  <= ((reg_write || reg_read) && reg_in_range) ? reg_addr[7:0] : op_index;
    op_clear  <= ((reg_write || reg_read) && reg_in_range) ? reg_write : op_clear;
    reg_rdata <= (s3_valid && s3_tagged && !op_clear) ? s3_sum[32:1] : '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_tagged   <= 1'b0;
      s2_tagged   <= 1'b0;
      s3_tagged   <= 1'b0;
      op_pending  <= 1'b0;
      op_visiting <= 1'b0;
      reg_done    <= 1'b0;
    end else begin
      reg_done <= 1'b0;

      s1_tagged <= op_pending && !op_visiting && scan_index == op_index;
      if (op_pending && !op_visiting && scan_index == op_index) op_visiting <= 1'b1;

      s2_tagged <= s1_tagged;
      s3_tagged <= s2_tagged;

      if (s3_valid && s3_tagged) begin
        op_pending  <= 1'b0;
        op_visiting <= 1'b0;
        reg_done    <= 1'b1;
      end

      if ((reg_write || reg_read) && reg_addr[15:8] == REG_COUNTERS[15:8]) begin
        if (reg_in_range) op_pending <= 1'b1;
        else              reg_done   <= 1'b1;
      end
    end
  end

  assign write_enable = s3_valid;
  assign write_index  = s3_index;
  assign write_value  = (s3_tagged && op_clear) ? '0 : s3_sum[32:1];

endmodule

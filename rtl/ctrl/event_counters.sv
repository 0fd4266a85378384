// Drop and packet counters, 13 ports by 16 causes of 32 bits in one block RAM.
//
// Every event input has its own 8-bit pending count in flip-flops. A scan
// visits one counter per cycle in a fixed rotation, takes and clears its
// pending count and adds it to the RAM word two cycles later. A counter is
// visited every 208 cycles, so its pending count never exceeds 208 and no
// event is lost, however many arrive at once. A register read or clear waits
// for the counter's next visit and acts on it there: a read returns every
// event that arrived before the visit, and a clear drops those events with
// the old value while events after the visit cycle count from zero.
module event_counters (
  input  logic            clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [12:0][7:0] port_event,
  input  logic [12:0][7:0] core_event,

  input  logic [15:0]     reg_addr,
  input  logic            reg_write,
  input  logic            reg_read,
  output logic [31:0]     reg_rdata,
  output logic            reg_done
);

  import ctrl_pkg::*;

  localparam int COUNT = NUM_COUNTERS;

  // events by counter index
  logic [COUNT-1:0] event_in;

  always_comb begin
    for (int p = 0; p < 13; p++) begin
      event_in[p*16 +: 8]     = port_event[p];
      event_in[p*16 + 8 +: 8] = core_event[p];
    end
  end

  // scan, with a one-hot copy of the index that clears the visited count
  localparam int GROUPS = COUNT / 16;

  logic [7:0]       scan_index;
  logic [7:0]       s1_index;
  logic [COUNT-1:0] visit;
  logic [7:0]       pending [COUNT];
  logic [7:0]       group_pending [GROUPS];
  logic [GROUPS-1:0] group_event;
  logic [7:0]       snapshot;
  logic             snapshot_event;

  // The snapshot is taken through a registered 16-way pick per port and
  // then a 13-way pick, so the visited count is read as it was at its visit.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_index     <= '0;
      group_event    <= '0;
      snapshot       <= '0;
      snapshot_event <= 1'b0;
      for (int g = 0; g < GROUPS; g++) group_pending[g] <= '0;
    end else begin
      scan_index <= (scan_index == 8'(COUNT - 1)) ? '0 : scan_index + 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        group_pending[g] <= pending[g * 16 + int'(scan_index[3:0])];
        group_event[g]   <= event_in[g * 16 + int'(scan_index[3:0])];
      end
      snapshot       <= group_pending[s1_index[7:4]];
      snapshot_event <= group_event[s1_index[7:4]];
    end
  end

  // The pending counts and the one-hot ring clear synchronously, on reset
  // too, so each count maps onto flip-flops with a synchronous clear and a
  // carry chain. The event of the visit cycle goes with the snapshot.
  always_ff @(posedge clk) begin
    if (rst) visit <= COUNT'(1);
    else     visit <= {visit[COUNT-2:0], visit[COUNT-1]};
    for (int i = 0; i < COUNT; i++) begin
      if (rst || visit[i]) pending[i] <= '0;
      else                 pending[i] <= pending[i] + {7'd0, event_in[i]};
    end
  end

  // counter RAM
  // The read and write addresses of one cycle are two counters apart.
  (* no_rw_check *) logic [31:0] count_mem [256];
  logic [31:0] count_q;
  logic        write_enable;
  logic [7:0]  write_index;
  logic [31:0] write_value;

  initial for (int i = 0; i < 256; i++) count_mem[i] = '0;

  always_ff @(posedge clk) begin
    count_q <= count_mem[scan_index];
    if (write_enable) count_mem[write_index] <= write_value;
  end

  // pipeline
  logic        s1_valid;
  logic        s1_tagged;
  logic        s2_valid;
  logic [7:0]  s2_index;
  logic        s2_tagged;
  logic [31:0] s2_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] s2_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        op_pending;
  logic        op_clear;
  logic        op_visiting;
  logic [7:0]  op_index;

  logic        reg_in_range;

  assign reg_in_range = reg_addr[15:8] == REG_COUNTERS[15:8] && reg_addr[7:0] < 8'(COUNT);
  assign s2_sum       = {s2_count, 1'b1} + {24'd0, snapshot, snapshot_event};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid    <= 1'b0;
      s1_index    <= '0;
      s1_tagged   <= 1'b0;
      s2_valid    <= 1'b0;
      s2_index    <= '0;
      s2_tagged   <= 1'b0;
      s2_count    <= '0;
      op_pending  <= 1'b0;
      op_clear    <= 1'b0;
      op_visiting <= 1'b0;
      op_index    <= '0;
      reg_done    <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_done  <= 1'b0;
      reg_rdata <= '0;

      s1_valid  <= 1'b1;
      s1_index  <= scan_index;
      s1_tagged <= op_pending && !op_visiting && scan_index == op_index;
      if (op_pending && !op_visiting && scan_index == op_index) op_visiting <= 1'b1;

      s2_valid    <= s1_valid;
      s2_index    <= s1_index;
      s2_tagged   <= s1_tagged;
      s2_count    <= count_q;

      if (s2_valid && s2_tagged) begin
        op_pending  <= 1'b0;
        op_visiting <= 1'b0;
        reg_done    <= 1'b1;
        if (!op_clear) reg_rdata <= s2_sum[32:1];
      end

      if ((reg_write || reg_read) && reg_addr[15:8] == REG_COUNTERS[15:8]) begin
        if (reg_in_range) begin
          op_pending <= 1'b1;
          op_clear   <= reg_write;
          op_index   <= reg_addr[7:0];
        end else begin
          reg_done <= 1'b1;
        end
      end
    end
  end

  assign write_enable = s2_valid;
  assign write_index  = s2_index;
  assign write_value  = (s2_tagged && op_clear) ? '0 : s2_sum[32:1];

endmodule

// Dual-clock packet FIFO between a port and the core. The port writes each
// packet after three reserved header slots and then commits it, which writes
// the header into the first slot, or rolls it back, which drops it unseen.
// Only the committed pointer crosses to the core, which reads any committed
// word by address and hands back a release pointer as it finishes packets.
// Reads take a fixed four core cycles. Addresses wrap at the buffer's size,
// which need not be a power of two, and toggle the pointer's top bit.
module ingress_buffer #(
  parameter  int DEPTH_BLOCKS = 9,
  localparam int WORDS        = DEPTH_BLOCKS * 512,
  localparam int AW           = $clog2(WORDS)
) (
  input  logic          wr_clk,
  input  logic          wr_rst,
  input  logic          wr_valid,
  input  logic [35:0]   wr_word,
  input  logic          wr_commit,
  input  logic [31:0]   wr_header,
  input  logic          wr_rollback,
  output logic [AW:0]   wr_free_words,
  output logic          wr_ready,

  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [35:0]   rd_word,
  output logic [AW:0]   commit_ptr,
  input  logic [AW:0]   release_ptr,
  output logic          core_ready
);

  // Every four blocks form a bank of 2048x9 blocks cut by width, and the
  // blocks left over stay 512x36. The banks take the low addresses.
  localparam int BANKS   = DEPTH_BLOCKS / 4;
  localparam int SINGLES = DEPTH_BLOCKS - 4 * BANKS;
  localparam int SOURCES = BANKS + SINGLES;
  localparam int GROUP   = SOURCES > 4 ? 2 : 4;
  localparam int GROUPS  = (SOURCES + GROUP - 1) / GROUP;
  localparam int RAM_AW  = BANKS > 0 ? 11 : 9;

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t advance(input pointer_t p);
    if (p[AW-1:0] == AW'(WORDS - 1)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], p[AW-1:0] + 1'b1};
  endfunction

  // the bank or single block that holds a word
  function automatic logic [SOURCES-1:0] holder(input logic [AW-1:0] address);
    for (int s = 0; s < SOURCES; s++)
      holder[s] = s < BANKS ? (address >> 11) == AW'(s) : (address >> 9) == AW'(3 * BANKS + s);
  endfunction

  // reset unit
  logic wr_clear, wr_flush, wr_side_ready;
  logic core_clear, core_flush, core_side_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic wr_stop, core_stop;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_bridge bridge (
    .a_clk(wr_clk), .a_rst(wr_rst), .a_busy(1'b0),
    .a_clear(wr_clear), .a_flush(wr_flush), .a_stop(wr_stop), .a_ready(wr_side_ready),
    .b_clk(clk_core), .b_rst(rst_core), .b_busy(1'b0),
    .b_clear(core_clear), .b_flush(core_flush), .b_stop(core_stop), .b_ready(core_side_ready)
  );

  // write side
  pointer_t    start_ptr;
  pointer_t    restart_ptr;
  pointer_t    end_ptr;
  pointer_t    slot_ptr;
  pointer_t    wr_ptr;
  pointer_t    release_at_wr;
  logic [1:0]  phase;
  logic        phase_idle;
  logic [31:0] header;
  logic        writer_in_packet;
  logic        accepting;
  logic        overflow;
  logic        room_now;
  logic        first_word;
  logic        take_word;

  // Free space is kept as a running count, because recomputing it from the
  // pointers every cycle is too slow for clk_eth. It goes below zero when the
  // next packet's three header slots do not fit.
  logic signed [AW+1:0] free;
  logic        [AW:0]   packet_words;
  logic        [AW+1:0] release_linear;
  logic        [AW+1:0] release_linear_seen;
  logic        [AW+1:0] release_delta;

  logic room_flag;

  assign room_now   = room_flag;
  assign first_word = wr_valid && !writer_in_packet;
  assign take_word  = wr_valid && !overflow && room_now &&
                      (accepting || (first_word && wr_ready));
  assign wr_ready   = wr_side_ready && phase_idle;

  logic [SOURCES-1:0] write_block;
  logic [RAM_AW-1:0]  write_addr;
  logic [35:0]        write_data;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      start_ptr        <= '0;
      restart_ptr      <= pointer_t'(3);
      phase            <= 2'd0;
      phase_idle       <= 1'b1;
      writer_in_packet <= 1'b0;
      accepting        <= 1'b0;
      overflow         <= 1'b0;
    end else begin
      // packet boundaries as the writer sees them
      if (wr_commit || wr_rollback) writer_in_packet <= 1'b0;
      else if (wr_valid)            writer_in_packet <= 1'b1;

      // phase == 0 for the ready, registered from the phase's next state
      phase_idle <= wr_clear || (!(wr_commit && accepting && !overflow) && (phase == 2'd0 || phase == 2'd3));

      if (wr_clear) begin
        start_ptr   <= '0;
        restart_ptr <= pointer_t'(3);
        phase       <= 2'd0;
        accepting <= 1'b0;
        overflow  <= 1'b0;
      end else begin
        if (take_word) begin
          if (first_word) accepting <= 1'b1;
        end else if (wr_valid && (accepting || first_word) && !room_now) begin
          overflow <= 1'b1;
        end

        // header slots after commit
        // The three header slots are written while the write pointer steps
        // past the next packet's slots, one word per cycle.
        case (phase)
          2'd1: phase <= 2'd2;
          2'd2: phase <= 2'd3;
          2'd3: begin
            phase       <= 2'd0;
            start_ptr   <= end_ptr;
            restart_ptr <= advance(wr_ptr);
          end
          default: ;
        endcase

        if (wr_commit && accepting && !overflow) begin
          phase     <= 2'd1;
          accepting <= 1'b0;
        end else if ((wr_commit || wr_rollback) && phase == 2'd0) begin
          accepting <= 1'b0;
          overflow  <= 1'b0;
        end
      end
    end
  end

  // The header, its slot pointer and the packet's end are loaded at commit
  // and read only while the header slots are written, so they need no reset.
  always_ff @(posedge wr_clk) begin
    if (!wr_clear) begin
      if (phase != 2'd0) slot_ptr <= advance(slot_ptr);
      if (phase == 2'd1) end_ptr  <= wr_ptr;
      if (wr_commit && accepting && !overflow) begin
        slot_ptr <= start_ptr;
        header   <= wr_header;
      end
    end
  end

  // write pointer and free space
  pointer_t wr_ptr_next;
  logic     drop_packet;

  assign drop_packet = (wr_commit || wr_rollback) && phase == 2'd0 && !(wr_commit && accepting && !overflow);

  always_comb begin
    wr_ptr_next = wr_ptr;
    if (wr_clear) begin
      wr_ptr_next = pointer_t'(3);
    end else begin
      if (take_word || phase != 2'd0) wr_ptr_next = advance(wr_ptr);
      if (drop_packet)   wr_ptr_next = restart_ptr;
    end
  end

  // Words given back by a release or a dropped packet are added a cycle or
  // two late, which only understates the free space. A word taken now picks
  // one of two sums formed ahead, so it is not in an adder path.
  // The next packet's three header slots are taken off in the first commit
  // cycle and reach the count just as the writer may start again.
  logic        [AW:0]   give_back;
  logic signed [AW+1:0] credit;
  logic signed [AW+1:0] credit_less_one;
  logic signed [AW+1:0] credit_less_two;
  logic        [AW+1:0] credit_sum;
  logic        [1:0]    reserve;
  logic signed [AW+1:0] free_kept;
  logic signed [AW+1:0] free_taken;
  logic signed [AW+1:0] free_taken_less_one;
  logic                 taken;

  assign free_kept           = free + credit;
  assign free_taken          = free + credit_less_one;
  assign free_taken_less_one = free + credit_less_two;
  assign taken               = take_word && !drop_packet;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr        <= pointer_t'(3);
      free          <= (AW + 2)'(WORDS - 3);
      packet_words  <= '0;
      release_linear      <= '0;
      release_linear_seen <= '0;
      release_delta       <= '0;
      give_back           <= '0;
      credit_sum          <= '0;
      reserve             <= '0;
      credit              <= '0;
      credit_less_one     <= -1;
      credit_less_two     <= -2;
      room_flag           <= 1'b1;
      wr_free_words       <= (AW + 1)'(WORDS - 3);
    end else if (wr_clear) begin
      wr_ptr        <= pointer_t'(3);
      free          <= (AW + 2)'(WORDS - 3);
      packet_words  <= '0;
      release_linear      <= '0;
      release_linear_seen <= '0;
      release_delta       <= '0;
      give_back           <= '0;
      credit_sum          <= '0;
      reserve             <= '0;
      credit              <= '0;
      credit_less_one     <= -1;
      credit_less_two     <= -2;
      room_flag           <= 1'b1;
      wr_free_words       <= (AW + 1)'(WORDS - 3);
    end else begin
      wr_ptr        <= wr_ptr_next;
      // released words, in two stages
      release_linear      <= release_at_wr[AW] ? (AW + 2)'(release_at_wr[AW-1:0]) + (AW + 2)'(WORDS)
                                               : (AW + 2)'(release_at_wr[AW-1:0]);
      release_linear_seen <= release_linear;
      release_delta       <= (release_linear >= release_linear_seen)
                             ? release_linear - release_linear_seen
                             : release_linear + (AW + 2)'(2 * WORDS) - release_linear_seen;
      give_back           <= drop_packet ? packet_words : '0;
      credit_sum          <= release_delta + (AW + 2)'(give_back);
      reserve             <= (phase == 2'd1) ? 2'd3 : 2'd0;
      credit              <= $signed(credit_sum) - $signed((AW + 2)'(reserve));
      credit_less_one     <= $signed(credit_sum) - $signed((AW + 2)'(reserve) + (AW + 2)'(1));
      credit_less_two     <= $signed(credit_sum) - $signed((AW + 2)'(reserve) + (AW + 2)'(2));

      // the sums' sign bits give the flags without another comparison
      free          <= taken ? free_taken : free_kept;
      room_flag     <= taken ? !free_taken_less_one[AW+1] : !free_taken[AW+1];
      wr_free_words <= taken ? (free_taken[AW+1] ? '0 : (AW + 1)'(free_taken))
                             : (free_kept[AW+1]  ? '0 : (AW + 1)'(free_kept));
      if (drop_packet || phase == 2'd3) packet_words <= '0;
      else if (take_word)                packet_words <= packet_words + 1'b1;
    end
  end

  // write port register
  /* verilator lint_off UNUSEDSIGNAL */
  pointer_t      write_ptr_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [AW-1:0] write_addr_next;
  logic     write_next;
  logic [35:0] write_data_next;

  always_comb begin
    write_next      = 1'b0;
    write_ptr_next  = wr_ptr;
    write_data_next = wr_word;
    case (phase)
      2'd1: begin write_next = 1'b1; write_ptr_next = slot_ptr; write_data_next = {4'b0001, header}; end
      2'd2: begin write_next = 1'b1; write_ptr_next = slot_ptr; write_data_next = '0; end
      2'd3: begin write_next = 1'b1; write_ptr_next = slot_ptr; write_data_next = '0; end
      default: write_next = take_word;
    endcase
    if (wr_clear) write_next = 1'b0;
  end

  assign write_addr_next = write_ptr_next[AW-1:0];

  // Two register stages before the block RAMs, the second with the block
  // decoded. A committed word is written well before its pointer can reach
  // the core through the crossing.
  logic          write_staged;
  logic [AW-1:0] write_addr_staged;
  logic [35:0]   write_data_staged;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) write_staged <= 1'b0;
    else        write_staged <= write_next;
  end

  always_ff @(posedge wr_clk) begin
    write_addr_staged <= write_addr_next;
    write_data_staged <= write_data_next;
    write_addr        <= RAM_AW'(write_addr_staged);
    write_data        <= write_data_staged;
    write_block       <= write_staged ? holder(write_addr_staged) : '0;
  end

  // The committed pointer is published two cycles late, once the header
  // writes have passed the write stages, so the core never reads ahead of
  // the RAM whatever the ratio of the clocks.
  pointer_t committed_at_core;
  pointer_t commit_staged;
  pointer_t commit_published;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      commit_staged    <= '0;
      commit_published <= '0;
    end else if (wr_clear) begin
      commit_staged    <= '0;
      commit_published <= '0;
    end else begin
      commit_staged    <= start_ptr;
      commit_published <= commit_staged;
    end
  end

  cdc_word #(.WIDTH(AW + 1)) commit_crossing (
    .src_clk(wr_clk), .src_hold(wr_clear), .src_flush(wr_flush), .src_value(commit_published),
    .dst_clk(clk_core), .dst_flush(core_flush), .dst_value(committed_at_core)
  );

  // An engine clears its release pointer only when its own flush ends, once
  // every cut transfer has sent its abort, and that can be long after the
  // bridge has let both sides go. Until the core side's first read after a
  // clear, the old pointer is therefore held back, because the cleared writer
  // would take it for released words. No reader releases a packet before
  // reading its header.
  logic release_stale;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)        release_stale <= 1'b1;
    else if (core_clear) release_stale <= 1'b1;
    else if (rd_en)      release_stale <= 1'b0;
  end

  // release pointer to the writer
  cdc_word #(.WIDTH(AW + 1)) release_crossing (
    .src_clk(clk_core), .src_hold(core_clear || release_stale), .src_flush(core_flush), .src_value(release_ptr),
    .dst_clk(wr_clk), .dst_flush(wr_flush), .dst_value(release_at_wr)
  );

  assign commit_ptr = committed_at_core;
  assign core_ready = core_side_ready;

  // block RAMs
  logic [SOURCES-1:0] read_holder;
  logic [SOURCES-1:0] read_select;
  logic [SOURCES-1:0] output_select;
  logic [35:0]        source_data [SOURCES];
  logic [35:0]        rd_word_next;

  assign read_holder = holder(rd_addr);

  // which bank or block was read, in step with its output register
  always_ff @(posedge clk_core) begin
    read_select   <= rd_en ? read_holder : '0;
    output_select <= read_select;
  end

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    for (genvar l = 0; l < 4; l++) begin : g_lane
      bram_2048x9 ram (
        .wr_clk(wr_clk), .wr_en(write_block[g]), .wr_addr(write_addr), .wr_data(write_data[9*l +: 9]),
        .rd_clk(clk_core), .rd_en(rd_en), .rd_addr(11'(rd_addr)), .rd_data(source_data[g][9*l +: 9])
      );
    end
  end

  for (genvar b = 0; b < SINGLES; b++) begin : g_block
    bram_512x36 ram (
      .wr_clk(wr_clk), .wr_en(write_block[BANKS + b]), .wr_addr(write_addr[8:0]), .wr_data(write_data),
      .rd_clk(clk_core), .rd_en(rd_en), .rd_addr(rd_addr[8:0]), .rd_data(source_data[BANKS + b])
    );
  end

  // Each block's output register keeps its last word, so every bank and
  // block but the one read is masked, and the read data is an OR of all of
  // them, taken in two registered levels. Past four sources they are taken
  // in pairs, one LUT per bit each, so the second level is a single LUT.
  logic [35:0] group_data [GROUPS];

  always_comb begin
    rd_word_next = '0;
    for (int g = 0; g < GROUPS; g++) rd_word_next |= group_data[g];
  end

  always_ff @(posedge clk_core) rd_word <= rd_word_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int COUNT = (SOURCES - FIRST < GROUP) ? SOURCES - FIRST : GROUP;

    always_ff @(posedge clk_core) begin
      logic [35:0] merged;
      merged = '0;
      for (int i = 0; i < COUNT; i++) merged |= source_data[FIRST + i] & {36{output_select[FIRST + i]}};
      group_data[g] <= merged;
    end
  end

endmodule

// Dual-clock packet FIFO from the crossbar to a port. The core side writes
// every word the crossbar delivers and never stalls it. In store-and-forward
// and accept-whole modes the committed pointer moves only at the end of a
// packet, so the port sees whole packets, and a packet that ends in an abort
// or overruns the buffer is rolled back. In cut-through mode every word is
// visible at once and an abort is passed on to the port. Crossbar words are
// registered before any logic. In the whole-packet modes every block RAM also
// has registered read controls and the OR of the block outputs is registered
// before the queue, because a buffer's blocks may be spread along a RAM row.
module egress_buffer #(
  parameter  int DEPTH_BLOCKS = 5,
  parameter  int MODE         = buffer_pkg::STORE_FORWARD,
  parameter  int SKID         = 8,
  localparam int WORDS        = DEPTH_BLOCKS * 512,
  localparam int AW           = $clog2(WORDS)
) (
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          xb_valid,
  input  logic [35:0]   xb_word,
  output logic          room,
  output logic [AW:0]   free_words,
  output logic          ready,
  output logic          drop_abort,
  output logic          drop_full,

  input  logic          rd_clk,
  input  logic          rd_rst,
  output logic          rd_valid,
  output logic [35:0]   rd_word,
  input  logic          rd_ready,

  // words as they enter the read queue, some words ahead of rd_word
  output logic          ahead_valid,
  output logic [35:0]   ahead_word,
  output logic          ahead_clear
);

  localparam bit  CUT        = MODE == buffer_pkg::CUT_THROUGH;
  localparam bit  WHOLE      = MODE == buffer_pkg::ACCEPT_WHOLE;
  localparam logic [35:0] ABORT_WORD = {4'b0011, 32'h0};

  // cycles from a read request to the queue write, and the queue size
  localparam int READ_STAGES = CUT ? 2 : 4;
  localparam int QUEUE_BITS  = CUT ? 2 : 3;

  // Every four blocks form a bank of 2048x9 blocks cut by width, and the
  // blocks left over stay 512x36. The banks take the low addresses.
  localparam int BANKS   = DEPTH_BLOCKS / 4;
  localparam int SINGLES = DEPTH_BLOCKS - 4 * BANKS;
  localparam int SOURCES = BANKS + SINGLES;
  localparam int RAM_AW  = BANKS > 0 ? 11 : 9;

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t advance(input pointer_t p);
    if (p[AW-1:0] == AW'(WORDS - 1)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], p[AW-1:0] + 1'b1};
  endfunction

  function automatic logic [AW+1:0] distance(input pointer_t to, input pointer_t from);
    logic [AW+1:0] a, b;
    a = to[AW]   ? {2'b00, to[AW-1:0]}   + (AW + 2)'(WORDS) : {2'b00, to[AW-1:0]};
    b = from[AW] ? {2'b00, from[AW-1:0]} + (AW + 2)'(WORDS) : {2'b00, from[AW-1:0]};
    return (a >= b) ? a - b : a + (AW + 2)'(2 * WORDS) - b;
  endfunction

  // the bank or single block that holds a word
  function automatic logic [SOURCES-1:0] holder(input logic [AW-1:0] address);
    for (int s = 0; s < SOURCES; s++)
      holder[s] = s < BANKS ? (address >> 11) == AW'(s) : (address >> 9) == AW'(3 * BANKS + s);
  endfunction

  // reset unit
  logic core_clear, core_flush, core_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_stop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rd_clear, rd_flush, rd_stop, rd_side_ready;
  logic reader_in_packet;
  logic reader_busy;

  reset_bridge bridge (
    .a_clk(clk_core), .a_rst(rst_core), .a_busy(1'b0),
    .a_clear(core_clear), .a_flush(core_flush), .a_stop(core_stop), .a_ready(core_ready),
    .b_clk(rd_clk), .b_rst(rd_rst), .b_busy(reader_busy),
    .b_clear(rd_clear), .b_flush(rd_flush), .b_stop(rd_stop), .b_ready(rd_side_ready)
  );

  assign ready = core_ready;

  // crossbar word, registered before any logic
  logic        in_valid;
  logic [35:0] in_word;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) in_valid <= 1'b0;
    else          in_valid <= xb_valid;
  end

  always_ff @(posedge clk_core) in_word <= xb_word;

  // core side
  pointer_t wr_ptr;
  pointer_t start_ptr;
  pointer_t commit_ptr;
  pointer_t released_at_core;
  logic     accepting;
  logic     owe_abort;

  logic          is_sop, is_eop, is_abort;
  logic          space;
  logic          fits;
  logic          write_now;
  logic [35:0]   write_word;

  assign is_sop       = in_word[32] & ~in_word[33];
  assign is_eop       = in_word[33] & ~in_word[32];
  assign is_abort     = in_word[32] & in_word[33];
  // Free space is a running count, which is faster than comparing pointers.
  logic [AW:0]   free;
  logic [AW:0]   packet_count;
  pointer_t      release_seen;
  logic [AW:0]   returned;
  logic          rollback;

  // A packet of L bytes takes ceil(L / 4) words, which fit exactly when L <= 4 * free.
  assign space        = free != '0;
  assign fits         = 16'(in_word[13:0]) <= 16'({free, 2'b00});
  assign rollback     = !CUT && core_ready && in_valid && accepting && (is_sop || is_abort || !space);
  assign free_words   = free;

  // Up to SKID words arrive after room falls, one more is in the input
  // register, free may fall by one word in this cycle, and one more before
  // room is seen.
  localparam int ROOM_WORDS = SKID + 3;

  always_comb begin
    write_now  = 1'b0;
    write_word = in_word;
    if (!core_ready) begin
      write_now = 1'b0;
    end else if (CUT && owe_abort) begin
      write_now  = space;
      write_word = ABORT_WORD;
    end else if (in_valid && space) begin
      if (is_sop)        write_now = !accepting && (!WHOLE || fits);
      else if (is_abort) write_now = CUT && accepting;
      else               write_now = accepting;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      wr_ptr     <= '0;
      start_ptr  <= '0;
      commit_ptr <= '0;
      accepting  <= 1'b0;
      owe_abort  <= 1'b0;
      drop_abort <= 1'b0;
      drop_full  <= 1'b0;
      room       <= 1'b0;
    end else begin
      drop_abort <= 1'b0;
      drop_full  <= 1'b0;

      if (core_clear) begin
        wr_ptr     <= '0;
        start_ptr  <= '0;
        commit_ptr <= '0;
        accepting  <= 1'b0;
        owe_abort  <= 1'b0;
      end else if (!core_ready) begin
        accepting <= 1'b0;
      end else begin
        if (write_now) wr_ptr <= advance(wr_ptr);
        if (CUT && write_now) commit_ptr <= advance(wr_ptr);

        if (CUT && owe_abort) begin
          // the abort takes the write port, so a packet starting now is lost
          if (space) owe_abort <= 1'b0;
          if (in_valid && is_sop) drop_full <= 1'b1;
        end else if (in_valid) begin
          if (accepting && (is_sop || !space)) begin
            // a packet without its end, or one that overruns, is dropped
            accepting <= 1'b0;
            if (space) drop_abort <= 1'b1;
            else       drop_full  <= 1'b1;
            if (CUT) owe_abort <= 1'b1;
            else     wr_ptr    <= start_ptr;
          end else if (is_sop) begin
            start_ptr <= wr_ptr;
            accepting <= write_now;
            if (!write_now) drop_full <= 1'b1;
          end else if (accepting && is_abort) begin
            accepting <= 1'b0;
            if (!CUT) begin
              wr_ptr     <= start_ptr;
              drop_abort <= 1'b1;
            end
          end else if (accepting && is_eop) begin
            accepting <= 1'b0;
            start_ptr <= advance(wr_ptr);
            if (!CUT) commit_ptr <= advance(wr_ptr);
          end
        end
      end

      room <= !core_ready || WHOLE || free >= (AW + 1)'(ROOM_WORDS);
    end
  end

  // Words released by the reader and those of a rolled-back packet are added
  // a cycle late, which only understates the space.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      free         <= (AW + 1)'(WORDS);
      packet_count <= '0;
      release_seen <= '0;
      returned     <= '0;
    end else if (core_clear) begin
      free         <= (AW + 1)'(WORDS);
      packet_count <= '0;
      release_seen <= '0;
      returned     <= '0;
    end else begin
      release_seen <= released_at_core;
      returned     <= (AW + 1)'(distance(released_at_core, release_seen))
                      + (rollback ? packet_count : '0);
      free         <= free + returned - (AW + 1)'(write_now);
      if (rollback || (write_now && is_eop))  packet_count <= '0;
      else if (write_now && is_sop)           packet_count <= (AW + 1)'(1);
      else if (write_now)                     packet_count <= packet_count + 1'b1;
    end
  end

  // block RAM write port register
  logic [SOURCES-1:0] ram_write_block;
  logic [RAM_AW-1:0]  ram_write_addr;
  logic [35:0]        ram_write_data;

  always_ff @(posedge clk_core) begin
    ram_write_addr  <= RAM_AW'(wr_ptr[AW-1:0]);
    ram_write_data  <= write_word;
    ram_write_block <= write_now ? holder(wr_ptr[AW-1:0]) : '0;
  end

  // pointers across
  pointer_t committed_at_rd;
  pointer_t rd_ptr;

  cdc_word #(.WIDTH(AW + 1)) commit_crossing (
    .src_clk(clk_core), .src_hold(core_clear), .src_flush(core_flush), .src_value(commit_ptr),
    .dst_clk(rd_clk), .dst_flush(rd_flush), .dst_value(committed_at_rd)
  );

  cdc_word #(.WIDTH(AW + 1)) release_crossing (
    .src_clk(rd_clk), .src_hold(rd_clear), .src_flush(rd_flush), .src_value(rd_ptr),
    .dst_clk(clk_core), .dst_flush(core_flush), .dst_value(released_at_core)
  );

  // block RAMs
  logic               issue;
  logic [SOURCES-1:0] issue_holder;
  logic [35:0]        source_data [SOURCES];

  assign issue_holder = holder(rd_ptr[AW-1:0]);

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic        read_en;
      logic [10:0] read_addr;

      if (CUT) begin : g_direct
        assign read_en   = issue;
        assign read_addr = 11'(rd_ptr[AW-1:0]);
      end else begin : g_staged
        // one copy per block, kept apart so that each can sit beside its block
        (* keep *)
        always_ff @(posedge rd_clk) begin
          read_en   <= issue;
          read_addr <= 11'(rd_ptr[AW-1:0]);
        end
      end

      bram_2048x9 ram (
        .wr_clk(clk_core), .wr_en(ram_write_block[g]), .wr_addr(ram_write_addr), .wr_data(ram_write_data[9*l +: 9]),
        .rd_clk(rd_clk), .rd_en(read_en), .rd_addr(read_addr), .rd_data(source_data[g][9*l +: 9])
      );
    end
  end

  for (genvar b = 0; b < SINGLES; b++) begin : g_block
    logic       read_en;
    logic [8:0] read_addr;

    if (CUT) begin : g_direct
      assign read_en   = issue;
      assign read_addr = rd_ptr[8:0];
    end else begin : g_staged
      (* keep *)
      always_ff @(posedge rd_clk) begin
        read_en   <= issue;
        read_addr <= rd_ptr[8:0];
      end
    end

    bram_512x36 ram (
      .wr_clk(clk_core), .wr_en(ram_write_block[BANKS + b]), .wr_addr(ram_write_addr[8:0]), .wr_data(ram_write_data),
      .rd_clk(rd_clk), .rd_en(read_en), .rd_addr(read_addr), .rd_data(source_data[BANKS + b])
    );
  end

  // Read side: a small queue behind a registered output word. Each block's
  // output leaves through the block's own output register, because the
  // block RAM's clock-to-output time without it leaves no room for logic.
  // Those registers keep their last word, so the banks and blocks that were
  // not read are masked and the word is the OR of the rest.
  localparam int QUEUE_WORDS = 1 << QUEUE_BITS;
  localparam int OUT_STAGES  = CUT ? 2 : 3;

  logic [SOURCES-1:0]     output_select [OUT_STAGES];
  logic [READ_STAGES-1:0] in_flight;
  logic [35:0]            merged;
  logic [35:0]            queue_in;
  logic [35:0]            queue [QUEUE_WORDS];
  logic [QUEUE_BITS-1:0]  queue_head;
  logic [QUEUE_BITS-1:0]  queue_tail;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   queue_write;
  logic                   out_valid;
  /* verilator lint_off PROCASSINIT */
  logic [35:0]            out_word = '0;
  /* verilator lint_on PROCASSINIT */
  logic                   take;
  logic                   load;
  logic                   in_packet_next;

  // whether words wait is registered, and it may lag the committed pointer
  logic     more;
  pointer_t rd_ptr_ahead;

  // words queued or on their way from the block RAMs
  logic [QUEUE_BITS:0] reserved;

  // readiness is taken a cycle late here, which at most starts one read
  // that the coming clear throws away
  logic issue_ready;

  assign issue       = issue_ready && more && !reserved[QUEUE_BITS];
  assign queue_write = in_flight[READ_STAGES-1];
  assign take        = out_valid && rd_ready;
  assign load        = rd_side_ready && queue_count != '0 && (!out_valid || take);
  assign rd_valid    = out_valid;
  assign rd_word     = out_word;
  assign ahead_valid = queue_write;
  assign ahead_word  = queue_in;
  assign ahead_clear = rd_clear;

  // A start of packet on show may be taken in the cycle in which a reset
  // request arrives, so it holds the acknowledge back like a packet begun.
  assign reader_busy = reader_in_packet || (out_valid && out_word[32]);

  always_comb begin
    in_packet_next = reader_in_packet;
    if (take && out_word[33])      in_packet_next = 1'b0;
    else if (take && out_word[32]) in_packet_next = 1'b1;
  end

  // which bank or block was read, in step with its output register
  always_ff @(posedge rd_clk) begin
    output_select[0] <= issue ? issue_holder : '0;
    for (int i = 1; i < OUT_STAGES; i++) output_select[i] <= output_select[i-1];
  end

  always_comb begin
    merged = '0;
    for (int s = 0; s < SOURCES; s++) merged |= source_data[s] & {36{output_select[OUT_STAGES-1][s]}};
  end

  if (CUT) begin : g_merge_direct
    assign queue_in = merged;
  end else begin : g_merge_staged
    always_ff @(posedge rd_clk) queue_in <= merged;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr           <= '0;
      rd_ptr_ahead     <= advance('0);
      more             <= 1'b0;
      in_flight        <= '0;
      queue_head       <= '0;
      queue_tail       <= '0;
      queue_count      <= '0;
      reserved         <= '0;
      issue_ready      <= 1'b0;
      out_valid        <= 1'b0;
      reader_in_packet <= 1'b0;
    end else if (rd_clear) begin
      rd_ptr           <= '0;
      rd_ptr_ahead     <= advance('0);
      more             <= 1'b0;
      in_flight        <= '0;
      queue_head       <= '0;
      queue_tail       <= '0;
      queue_count      <= '0;
      reserved         <= '0;
      issue_ready      <= 1'b0;
      out_valid        <= 1'b0;
      reader_in_packet <= 1'b0;
    end else begin
      issue_ready <= rd_side_ready;
      in_flight   <= {in_flight[READ_STAGES-2:0], issue};
      if (issue) begin
        rd_ptr       <= rd_ptr_ahead;
        rd_ptr_ahead <= advance(rd_ptr_ahead);
      end
      more <= issue ? rd_ptr_ahead != committed_at_rd : rd_ptr != committed_at_rd;

      if (queue_write) queue_tail <= queue_tail + 1'b1;
      if (load)        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_write) - (QUEUE_BITS + 1)'(load);
      reserved    <= reserved + (QUEUE_BITS + 1)'(issue) - (QUEUE_BITS + 1)'(load);

      reader_in_packet <= in_packet_next;

      // The other side asked for a reset. A packet the reader is inside is
      // cut with an abort, and the reset waits until the reader has it.
      if (rd_stop) begin
        out_valid <= in_packet_next;
      end else if (load) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (queue_write) queue[queue_tail] <= queue_in;
  end

  // The output word is read only with its valid flag, so it needs no reset,
  // and the abort is loaded through the flip-flops' own synchronous set and
  // reset rather than a select in front of every bit.
  always_ff @(posedge rd_clk) begin
    if (!rd_clear) begin
      if (rd_stop)   out_word <= ABORT_WORD;
      else if (load) out_word <= queue[queue_head];
    end
  end

endmodule

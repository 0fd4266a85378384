// Dual-clock packet FIFO from the crossbar to a port. The core side writes
// every word the crossbar delivers and never stalls it. In store-and-forward
// and accept-whole modes the committed pointer moves only at the end of a
// packet, so the port sees whole packets, and a packet that ends in an abort
// or overruns the buffer is rolled back. In cut-through mode every word is
// visible at once and an abort is passed on to the port.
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
  input  logic          rd_ready
);

  localparam int  BW         = (DEPTH_BLOCKS > 1) ? $clog2(DEPTH_BLOCKS) : 1;
  localparam bit  CUT        = MODE == buffer_pkg::CUT_THROUGH;
  localparam bit  WHOLE      = MODE == buffer_pkg::ACCEPT_WHOLE;
  localparam logic [35:0] ABORT_WORD = {4'b0011, 32'h0};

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

  // reset unit
  logic core_clear, core_flush, core_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_stop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rd_clear, rd_flush, rd_stop, rd_side_ready;
  logic reader_in_packet;

  reset_bridge bridge (
    .a_clk(clk_core), .a_rst(rst_core), .a_busy(1'b0),
    .a_clear(core_clear), .a_flush(core_flush), .a_stop(core_stop), .a_ready(core_ready),
    .b_clk(rd_clk), .b_rst(rd_rst), .b_busy(reader_in_packet),
    .b_clear(rd_clear), .b_flush(rd_flush), .b_stop(rd_stop), .b_ready(rd_side_ready)
  );

  assign ready = core_ready;

  // core side
  pointer_t wr_ptr;
  pointer_t start_ptr;
  pointer_t commit_ptr;
  pointer_t released_at_core;
  logic     accepting;
  logic     owe_abort;

  logic          is_sop, is_eop, is_abort;
  logic [AW+1:0] used_now;
  logic          space;
  logic [11:0]   packet_words;
  logic          fits;
  logic          write_now;
  logic [35:0]   write_word;

  assign is_sop       = xb_word[32] & ~xb_word[33];
  assign is_eop       = xb_word[33] & ~xb_word[32];
  assign is_abort     = xb_word[32] & xb_word[33];
  assign used_now     = distance(wr_ptr, released_at_core);
  assign space        = used_now < (AW + 2)'(WORDS);
  assign packet_words = 12'((xb_word[13:0] + 14'd3) >> 2);
  assign fits         = (AW + 2)'(packet_words) <= (AW + 2)'(WORDS) - used_now;

  always_comb begin
    write_now  = 1'b0;
    write_word = xb_word;
    if (!core_ready) begin
      write_now = 1'b0;
    end else if (CUT && owe_abort) begin
      write_now  = space;
      write_word = ABORT_WORD;
    end else if (xb_valid && space) begin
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
      free_words <= '0;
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
          if (space) owe_abort <= 1'b0;
        end else if (xb_valid) begin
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

      free_words <= (AW + 1)'((AW + 2)'(WORDS) - used_now - (AW + 2)'(write_now));
      room       <= !core_ready || WHOLE ||
                    ((AW + 2)'(WORDS) - used_now - (AW + 2)'(write_now) >= (AW + 2)'(SKID));
    end
  end

  // block RAM write port register
  logic [DEPTH_BLOCKS-1:0] ram_write_block;
  logic [8:0]              ram_write_addr;
  logic [35:0]             ram_write_data;

  always_ff @(posedge clk_core) begin
    ram_write_addr <= wr_ptr[8:0];
    ram_write_data <= write_word;
    for (int i = 0; i < DEPTH_BLOCKS; i++)
      ram_write_block[i] <= write_now && (wr_ptr[AW-1:0] >> 9) == AW'(i);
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
  logic          issue;
  logic [35:0]   block_data [DEPTH_BLOCKS];

  for (genvar b = 0; b < DEPTH_BLOCKS; b++) begin : g_block
    bram_512x36 ram (
      .wr_clk(clk_core), .wr_en(ram_write_block[b]), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
      .rd_clk(rd_clk), .rd_en(issue), .rd_addr(rd_ptr[8:0]), .rd_data(block_data[b])
    );
  end

  // read side with a four-word output queue
  logic [BW-1:0] fetch_block;
  logic          fetched;
  logic [35:0]   queue [4];
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  logic [2:0]    queue_count;
  logic          pop;
  logic          cutting;

  assign issue   = rd_side_ready && rd_ptr != committed_at_rd && queue_count + 3'(fetched) < 3'd3;
  assign cutting = rd_stop && reader_in_packet;

  assign rd_valid = cutting || (rd_side_ready && queue_count != 3'd0);
  assign rd_word  = cutting ? ABORT_WORD : queue[queue_head];
  assign pop      = rd_side_ready && queue_count != 3'd0 && rd_ready;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr           <= '0;
      fetched          <= 1'b0;
      fetch_block      <= '0;
      queue_head       <= '0;
      queue_tail       <= '0;
      queue_count      <= '0;
      reader_in_packet <= 1'b0;
    end else if (rd_clear) begin
      rd_ptr           <= '0;
      fetched          <= 1'b0;
      queue_head       <= '0;
      queue_tail       <= '0;
      queue_count      <= '0;
      reader_in_packet <= 1'b0;
    end else begin
      fetched     <= issue;
      fetch_block <= BW'(rd_ptr[AW-1:0] >> 9);
      if (issue) rd_ptr <= advance(rd_ptr);

      if (fetched) queue_tail <= queue_tail + 1'b1;
      if (pop)     queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(fetched) - 3'(pop);

      if (cutting && rd_ready) begin
        reader_in_packet <= 1'b0;
      end else if (pop) begin
        if (rd_word[33])      reader_in_packet <= 1'b0;
        else if (rd_word[32]) reader_in_packet <= 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetched) queue[queue_tail] <= block_data[fetch_block];
  end

endmodule

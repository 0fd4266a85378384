// Dual-clock packet FIFO between a port and the core. The port writes each
// packet after three reserved header slots and then commits it, which writes
// the header into the first slot, or rolls it back, which drops it unseen.
// Only the committed pointer crosses to the core, which reads any committed
// word by address and hands back a release pointer as it finishes packets.
// The read path is pipelined through the block multiplexer for a fixed
// latency of three core cycles.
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

  localparam int BW     = (DEPTH_BLOCKS > 1) ? $clog2(DEPTH_BLOCKS) : 1;
  localparam int GROUPS = (DEPTH_BLOCKS + 3) / 4;
  localparam int GW     = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t advance(input pointer_t p, input logic [1:0] step);
    logic [AW+1:0] sum;
    sum = {2'b00, p[AW-1:0]} + (AW + 2)'(step);
    if (sum >= (AW + 2)'(WORDS)) return {~p[AW], AW'(sum - (AW + 2)'(WORDS))};
    return {p[AW], sum[AW-1:0]};
  endfunction

  function automatic logic [AW+1:0] distance(input pointer_t to, input pointer_t from);
    logic [AW+1:0] a, b;
    a = to[AW]   ? {2'b00, to[AW-1:0]}   + (AW + 2)'(WORDS) : {2'b00, to[AW-1:0]};
    b = from[AW] ? {2'b00, from[AW-1:0]} + (AW + 2)'(WORDS) : {2'b00, from[AW-1:0]};
    return (a >= b) ? a - b : a + (AW + 2)'(2 * WORDS) - b;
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
  pointer_t    wr_ptr;
  pointer_t    release_at_wr;
  logic [1:0]  phase;
  logic [31:0] header;
  logic        writer_in_packet;
  logic        accepting;
  logic        overflow;
  logic [AW+1:0] used_now;
  logic        room_now;
  logic        first_word;
  logic        take_word;

  assign used_now   = distance(wr_ptr, release_at_wr);
  assign room_now   = used_now < (AW + 2)'(WORDS);
  assign first_word = wr_valid && !writer_in_packet;
  assign take_word  = wr_valid && !overflow && room_now &&
                      (accepting || (first_word && wr_ready));
  assign wr_ready   = wr_side_ready && phase == 2'd0;

  logic [DEPTH_BLOCKS-1:0] write_block;
  logic [8:0]              write_addr;
  logic [35:0]             write_data;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      start_ptr        <= '0;
      phase            <= 2'd0;
      header           <= '0;
      writer_in_packet <= 1'b0;
      accepting        <= 1'b0;
      overflow         <= 1'b0;
    end else begin
      // packet boundaries as the writer sees them
      if (wr_commit || wr_rollback) writer_in_packet <= 1'b0;
      else if (wr_valid)            writer_in_packet <= 1'b1;

      if (wr_clear) begin
        start_ptr <= '0;
        phase     <= 2'd0;
        accepting <= 1'b0;
        overflow  <= 1'b0;
      end else begin
        if (take_word) begin
          if (first_word) accepting <= 1'b1;
        end else if (wr_valid && (accepting || first_word) && !room_now) begin
          overflow <= 1'b1;
        end

        // header slots after commit
        case (phase)
          2'd1: phase <= 2'd2;
          2'd2: phase <= 2'd3;
          2'd3: begin
            phase     <= 2'd0;
            start_ptr <= wr_ptr;
          end
          default: ;
        endcase

        if (wr_commit && accepting && !overflow) begin
          phase     <= 2'd1;
          header    <= wr_header;
          accepting <= 1'b0;
        end else if ((wr_commit || wr_rollback) && phase == 2'd0) begin
          accepting <= 1'b0;
          overflow  <= 1'b0;
        end
      end
    end
  end

  // write pointer and the free space that the writer sees next cycle
  pointer_t      wr_ptr_next;
  logic [AW+1:0] used_next;

  always_comb begin
    wr_ptr_next = wr_ptr;
    if (wr_clear) begin
      wr_ptr_next = pointer_t'(3);
    end else begin
      if (take_word)     wr_ptr_next = advance(wr_ptr, 2'd1);
      if (phase == 2'd3) wr_ptr_next = advance(wr_ptr, 2'd3);
      if ((wr_commit || wr_rollback) && phase == 2'd0 && !(wr_commit && accepting && !overflow))
        wr_ptr_next = advance(start_ptr, 2'd3);
    end
  end

  assign used_next = distance(wr_ptr_next, release_at_wr);

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr        <= pointer_t'(3);
      wr_free_words <= '0;
    end else begin
      wr_ptr        <= wr_ptr_next;
      wr_free_words <= (used_next < (AW + 2)'(WORDS)) ? (AW + 1)'((AW + 2)'(WORDS) - used_next) : '0;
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
      2'd1: begin write_next = 1'b1; write_ptr_next = start_ptr;              write_data_next = {4'b0001, header}; end
      2'd2: begin write_next = 1'b1; write_ptr_next = advance(start_ptr, 2'd1);  write_data_next = '0; end
      2'd3: begin write_next = 1'b1; write_ptr_next = advance(start_ptr, 2'd2);  write_data_next = '0; end
      default: write_next = take_word;
    endcase
    if (wr_clear) write_next = 1'b0;
  end

  assign write_addr_next = write_ptr_next[AW-1:0];

  always_ff @(posedge wr_clk) begin
    write_addr <= write_addr_next[8:0];
    write_data <= write_data_next;
    for (int i = 0; i < DEPTH_BLOCKS; i++)
      write_block[i] <= write_next && (write_addr_next >> 9) == AW'(i);
  end

  // committed pointer to the core
  pointer_t committed_at_core;

  cdc_word #(.WIDTH(AW + 1)) commit_crossing (
    .src_clk(wr_clk), .src_hold(wr_clear), .src_flush(wr_flush), .src_value(start_ptr),
    .dst_clk(clk_core), .dst_flush(core_flush), .dst_value(committed_at_core)
  );

  // release pointer to the writer
  cdc_word #(.WIDTH(AW + 1)) release_crossing (
    .src_clk(clk_core), .src_hold(core_clear), .src_flush(core_flush), .src_value(release_ptr),
    .dst_clk(wr_clk), .dst_flush(wr_flush), .dst_value(release_at_wr)
  );

  assign commit_ptr = committed_at_core;
  assign core_ready = core_side_ready;

  // block RAMs
  logic [35:0] block_data [DEPTH_BLOCKS];

  for (genvar b = 0; b < DEPTH_BLOCKS; b++) begin : g_block
    bram_512x36 ram (
      .wr_clk(wr_clk), .wr_en(write_block[b]), .wr_addr(write_addr), .wr_data(write_data),
      .rd_clk(clk_core), .rd_en(rd_en), .rd_addr(rd_addr[8:0]), .rd_data(block_data[b])
    );
  end

  // read multiplexer, one stage per level
  logic [BW+1:0] read_block;
  logic [BW+1:0] read_block_late;
  logic [35:0]   group_data [GROUPS];

  always_ff @(posedge clk_core) begin
    read_block      <= (BW + 2)'(rd_addr >> 9);
    read_block_late <= read_block;
    rd_word         <= group_data[GW'(read_block_late >> 2)];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * 4;
    localparam int COUNT = (DEPTH_BLOCKS - FIRST < 4) ? DEPTH_BLOCKS - FIRST : 4;

    always_ff @(posedge clk_core) begin
      group_data[g] <= block_data[FIRST];
      for (int i = 1; i < COUNT; i++)
        if (read_block[1:0] == 2'(i)) group_data[g] <= block_data[FIRST + i];
    end
  end

endmodule

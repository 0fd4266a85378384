// One board link port: receive capture and deskew, 8b/10b, framing with
// CRC-32, credits, link state, the 9-block ingress buffer and the 2-block
// cut-through egress FIFO. Everything but the receive capture runs on the
// side's link word clock, and the buffers and counter events cross to the core.
module link_port
  import link_pkg::*;
#(
  parameter  int PORT          = 4,
  parameter  int DOWN_HOLD     = 1000,
  parameter  int ALIGN_LIMIT   = 4000,
  parameter  int SILENCE_LIMIT = 2000,
  parameter  int STALL_LIMIT   = 5000,
  localparam int IB_AW         = $clog2(rtr_pkg::IB_BLOCKS_LINK * 512),
  localparam int EB_AW         = $clog2(rtr_pkg::EB_BLOCKS_LINK * 512)
) (
  input  logic             clk_lw,
  input  logic             rst_lw,
  input  logic             rst_ctrl,

  // transmit wrapper
  output logic [3:0]       tx_bits0,
  output logic [3:0]       tx_bits1,
  output logic             tx_clock_on,

  // receive wrapper
  input  logic             rx_clk,
  input  logic [1:0]       rx_bits0,
  input  logic [1:0]       rx_bits1,

  // core side
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             ib_rd_en,
  input  logic [IB_AW-1:0] ib_rd_addr,
  output logic [35:0]      ib_rd_word,
  output logic [IB_AW:0]   ib_commit_ptr,
  input  logic [IB_AW:0]   ib_release_ptr,
  output logic             ib_core_ready,

  input  logic             eb_xb_valid,
  input  logic [35:0]      eb_xb_word,
  output logic             eb_room,
  output logic [EB_AW:0]   eb_free_words,
  output logic             eb_ready,
  output logic             eb_drop_abort,
  output logic             eb_drop_full,

  output logic             port_up,
  output logic [7:0]       cnt_event,

  // register port on the link word clock, only bit 0 of a write is used
  input  logic [5:0]       rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rb_write,
  input  logic             rb_read,
  output logic [31:0]      rb_rdata,
  output logic             rb_done
);

  localparam int IB_WORDS = rtr_pkg::IB_BLOCKS_LINK * 512;

  // Block resets. The port's copy of the link word reset feeds one copy per
  // block, so every reset net stays inside its block. Every flip-flop that
  // takes the link word reset, the register splits and the control unit's
  // bridges included, passes two copies and leaves reset in the same cycle.
  logic rst_clock, rst_rx_frame, rst_ingress, rst_egress, rst_state;
  logic rst_tx_frame, rst_gear, rst_events, rst_registers;

  reset_copy clock_reset     (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_clock));
  reset_copy rx_frame_reset  (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_rx_frame));
  reset_copy ingress_reset   (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_ingress));
  reset_copy egress_reset    (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_egress));
  reset_copy state_reset     (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_state));
  reset_copy tx_frame_reset  (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_tx_frame));
  reset_copy gear_reset      (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_gear));
  reset_copy events_reset    (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_events));
  reset_copy registers_reset (.clk(clk_lw), .rst_in(rst_lw), .rst(rst_registers));

  // The enable setting keeps its value through a link word reset, so it
  // takes the control domain's reset, released on the link word clock.
  logic rst_settings;

  reset_sync settings_reset (.clk(clk_lw), .rst_in(rst_ctrl), .rst_out(rst_settings));

  logic        enable;
  link_state_t state;
  logic        up_rx;
  logic        up_tx;
  logic        up_core;
  logic        down_tx;

  // receive clock and capture
  logic       clock_ok;
  logic [2:0] lw_rx_rst;
  logic [1:0] lane_valid;
  logic [1:0] lane_pop;
  logic [9:0] lane_code [2];

  link_rx_clock #(.COPIES(3)) rx_clock (
    .rx_clk(rx_clk), .clk_lw(clk_lw), .rst_lw(rst_clock), .hold(!enable),
    .clock_ok(clock_ok), .lw_rx_rst(lw_rx_rst)
  );

  link_rx_lane lane0 (
    .rx_clk(rx_clk), .rx_bits(rx_bits0),
    .clk_lw(clk_lw), .rst_lw(lw_rx_rst[0]), .pop(lane_pop[0]),
    .head_valid(lane_valid[0]), .head_code(lane_code[0])
  );

  link_rx_lane lane1 (
    .rx_clk(rx_clk), .rx_bits(rx_bits1),
    .clk_lw(clk_lw), .rst_lw(lw_rx_rst[1]), .pop(lane_pop[1]),
    .head_valid(lane_valid[1]), .head_code(lane_code[1])
  );

  // decoding and deskew
  logic       pair_valid;
  sym_pair_t  pair;
  logic [1:0] pair_error;
  logic       deskewed;
  logic       slip;

  link_rx_deskew deskew (
    .clk_lw(clk_lw), .rst_lw(lw_rx_rst[2]),
    .lane_valid(lane_valid), .lane_code(lane_code), .lane_pop(lane_pop),
    .pair_valid(pair_valid), .pair(pair), .pair_error(pair_error),
    .deskewed(deskewed), .slip(slip)
  );

  // receive framing into the ingress buffer
  logic               ib_wr_valid;
  logic [35:0]        ib_wr_word;
  logic               ib_wr_commit;
  logic [31:0]        ib_wr_header;
  logic               ib_wr_rollback;
  logic [IB_AW:0]     ib_wr_free_words;
  logic               ib_wr_ready;
  logic               cw_valid;
  logic [7:0]         cw_charged;
  logic [7:0]         cw_limit;
  logic [1:0]         cw_state;
  logic               ev_committed, ev_crc_error, ev_length_error, ev_frame_error, ev_no_room;

  link_rx_frame #(.PORT(PORT), .AW(IB_AW)) rx_frame (
    .clk_lw(clk_lw), .rst_lw(rst_rx_frame),
    .pair_valid(pair_valid), .pair(pair), .pair_error(pair_error), .accept(up_rx),
    .ib_wr_valid(ib_wr_valid), .ib_wr_word(ib_wr_word), .ib_wr_commit(ib_wr_commit),
    .ib_wr_header(ib_wr_header), .ib_wr_rollback(ib_wr_rollback),
    .ib_wr_free_words(ib_wr_free_words), .ib_wr_ready(ib_wr_ready),
    .cw_valid(cw_valid), .cw_charged(cw_charged), .cw_limit(cw_limit), .cw_state(cw_state),
    .ev_committed(ev_committed), .ev_crc_error(ev_crc_error), .ev_length_error(ev_length_error),
    .ev_frame_error(ev_frame_error), .ev_no_room(ev_no_room)
  );

  ingress_buffer #(.DEPTH_BLOCKS(rtr_pkg::IB_BLOCKS_LINK)) ingress (
    .wr_clk(clk_lw), .wr_rst(rst_ingress),
    .wr_valid(ib_wr_valid), .wr_word(ib_wr_word), .wr_commit(ib_wr_commit),
    .wr_header(ib_wr_header), .wr_rollback(ib_wr_rollback),
    .wr_free_words(ib_wr_free_words), .wr_ready(ib_wr_ready),
    .clk_core(clk_core), .rst_core(rst_core),
    .rd_en(ib_rd_en), .rd_addr(ib_rd_addr), .rd_word(ib_rd_word),
    .commit_ptr(ib_commit_ptr), .release_ptr(ib_release_ptr), .core_ready(ib_core_ready)
  );

  // Egress FIFO. Frames carry whole words and the far end takes the last
  // word's byte count from the length, so bits 35:34 are not read.
  logic        eb_rd_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] eb_rd_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        eb_rd_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  egress_buffer #(
    .DEPTH_BLOCKS(rtr_pkg::EB_BLOCKS_LINK), .MODE(buffer_pkg::CUT_THROUGH), .SKID(rtr_pkg::XBAR_SKID)
  ) egress (
    .clk_core(clk_core), .rst_core(rst_core),
    .xb_valid(eb_xb_valid), .xb_word(eb_xb_word), .room(eb_room), .free_words(eb_free_words),
    .ready(eb_ready), .drop_abort(eb_drop_abort), .drop_full(eb_drop_full),
    .rd_clk(clk_lw), .rd_rst(rst_egress),
    .rd_valid(eb_rd_valid), .rd_word(eb_rd_word), .rd_ready(eb_rd_ready),
    .ahead_valid(), .ahead_word(), .ahead_clear()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link state and credits
  logic [7:0] limit;
  logic [7:0] rx_limit;
  logic       holding;
  logic [7:0] charged;
  logic [7:0] credit_difference;
  logic       waiting_credit;
  logic [2:0] down_cause;
  logic       ev_down;

  link_state #(
    .AW(IB_AW), .BUFFER_WORDS(IB_WORDS), .DOWN_HOLD(DOWN_HOLD), .ALIGN_LIMIT(ALIGN_LIMIT),
    .SILENCE_LIMIT(SILENCE_LIMIT), .STALL_LIMIT(STALL_LIMIT)
  ) link (
    .clk_lw(clk_lw), .rst_lw(rst_state),
    .enable(enable), .clock_ok(clock_ok), .deskewed(deskewed), .slip(slip),
    .buffers_ready(ib_wr_ready),
    .cw_valid(cw_valid), .cw_charged(cw_charged), .cw_limit(cw_limit), .cw_state(cw_state),
    .ib_wr_free_words(ib_wr_free_words), .ib_wr_commit(ib_wr_commit),
    .waiting_credit(waiting_credit),
    .state(state), .up_rx(up_rx), .up_tx(up_tx), .up_core(up_core), .down_tx(down_tx),
    .tx_clock_on(tx_clock_on), .limit(limit), .rx_limit(rx_limit), .holding(holding),
    .down_cause(down_cause), .ev_down(ev_down)
  );

  // transmit framing and gearing
  logic      request;
  sym_pair_t tx_pair;
  logic      ev_sent, ev_discard;

  link_tx_frame tx_frame (
    .clk_lw(clk_lw), .rst_lw(rst_tx_frame), .request(request), .pair(tx_pair),
    .eb_rd_valid(eb_rd_valid), .eb_rd_word(eb_rd_word[33:0]), .eb_rd_ready(eb_rd_ready),
    .clear(down_tx), .send_frames(up_tx), .discard(!up_tx),
    .state(state), .limit(limit), .rx_limit(rx_limit), .holding(holding), .charged(charged),
    .credit_left(credit_difference), .waiting_credit(waiting_credit),
    .ev_sent(ev_sent), .ev_discard(ev_discard)
  );

  link_tx_gear gear (
    .clk_lw(clk_lw), .rst_lw(rst_gear), .request(request), .pair(tx_pair),
    .tx_bits0(tx_bits0), .tx_bits1(tx_bits1)
  );

  // port up and counter events into the core
  cdc_sync up_sync (.clk(clk_core), .rst(rst_core), .d(up_core), .q(port_up));

  logic [7:0] events;
  assign events = {ev_down, ev_discard, ev_no_room, ev_frame_error, ev_length_error,
                   ev_crc_error, ev_sent, ev_committed};

  // both ends of the event counts clear with the link word reset, released on each side's clock
  logic event_rst;
  reset_sync event_reset (.clk(clk_core), .rst_in(rst_events), .rst_out(event_rst));

  // Packets dropped in the egress buffer (cut by a new start, or without
  // room) are egress discards too, and join cause 6 at the core end. A drop
  // that meets a discard from the link side waits in a small count, which
  // clears with the event crossings rather than the core, so a core reset
  // does not lose it.
  logic       drop_in;
  logic       drop_due;
  logic       discard_crossed;
  logic [2:0] drops_owed;

  assign drop_in  = eb_drop_abort || eb_drop_full;
  assign drop_due = drops_owed != '0 || drop_in;

  always_ff @(posedge clk_core or posedge event_rst) begin
    if (event_rst) drops_owed <= '0;
    else           drops_owed <= drops_owed + 3'(drop_in) - 3'(drop_due && !discard_crossed);
  end

  // Each event count runs in Gray code on the link word clock and is compared
  // in Gray code at the core end, so neither side converts it.
  function automatic logic [2:0] gray_step(input logic [2:0] gray);
    logic [2:0] count;
    count = {gray[2], gray[2] ^ gray[1], ^gray} + 3'd1;
    return count ^ (count >> 1);
  endfunction

  for (genvar c = 0; c < 8; c++) begin : g_event
    logic [2:0] count_lw;
    logic [2:0] count_at_core;
    logic [2:0] count_done;
    logic       crossed;

    assign crossed = count_done != count_at_core;
    if (c == 6) begin : g_discard
      assign discard_crossed = crossed;
    end

    always_ff @(posedge clk_lw or posedge rst_events) begin
      if (rst_events)     count_lw <= '0;
      else if (events[c]) count_lw <= gray_step(count_lw);
    end

    cdc_sync #(.WIDTH(3)) crossing (.clk(clk_core), .rst(event_rst), .d(count_lw), .q(count_at_core));

    always_ff @(posedge clk_core or posedge event_rst) begin
      if (event_rst) begin
        count_done   <= '0;
        cnt_event[c] <= 1'b0;
      end else begin
        cnt_event[c] <= crossed || (c == 6 && drop_due);
        if (crossed) count_done <= gray_step(count_done);
      end
    end
  end

  // Registers. The credit status takes the framer's registered difference,
  // which trails the charged count by one cycle.
  logic [7:0] credit_left;
  assign credit_left = credit_difference[7] ? 8'd0 : credit_difference;

  always_ff @(posedge clk_lw or posedge rst_settings) begin
    if (rst_settings)                      enable <= 1'b1;
    else if (rb_write && rb_addr == 6'h00) enable <= rb_wdata[0];
  end

  always_ff @(posedge clk_lw or posedge rst_registers) begin
    if (rst_registers) begin
      rb_rdata <= '0;
      rb_done  <= 1'b0;
    end else begin
      rb_done  <= rb_write || rb_read;
      rb_rdata <= '0;
      if (rb_read) begin
        case (rb_addr)
          6'h00: rb_rdata <= {31'b0, enable};
          6'h08: rb_rdata <= {21'b0, down_cause, 1'b0, up_core, deskewed, clock_ok, cw_state, state};
          6'h09: rb_rdata <= {8'b0, rx_limit - 8'(IB_WORDS / 64), charged, credit_left};
          default: rb_rdata <= '0;
        endcase
      end
    end
  end

endmodule

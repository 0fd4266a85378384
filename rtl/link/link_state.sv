// Link state machine and credit bookkeeping on the word clock. A link that
// goes down stops its forwarded clock, which is how the far end learns of
// it, once the symbols already in the gearbox have left. It stays down
// until it has seen the far clock stop too and its own hold time has run
// out. It then restarts its clock in ALIGN with zeroed counts, comes UP on
// the first good credit word from the far end, and starts sending frames
// once a credit word shows the far end UP as well.
module link_state
  import link_pkg::*;
#(
  parameter int AW            = 13,
  parameter int BUFFER_WORDS  = 4608,
  parameter int DOWN_HOLD     = 1000,
  parameter int ALIGN_LIMIT   = 4000,
  parameter int SILENCE_LIMIT = 2000,
  parameter int STALL_LIMIT   = 5000,
  parameter int CLOCK_RUN_ON  = 12
) (
  input  logic        clk_lw,
  input  logic        rst_lw,

  input  logic        enable,
  input  logic        clock_ok,
  input  logic        deskewed,
  input  logic        slip,
  input  logic        buffers_ready,

  input  logic        cw_valid,
  input  logic [7:0]  cw_charged,
  input  logic [7:0]  cw_limit,
  input  logic [1:0]  cw_state,

  input  logic [AW:0] ib_wr_free_words,
  input  logic        ib_wr_commit,

  input  logic        waiting_credit,

  output link_state_t state,
  output logic        up_rx,
  output logic        up_tx,
  output logic        up_core,
  output logic        down_tx,
  output logic        tx_clock_on,
  output logic [7:0]  limit,
  output logic [7:0]  rx_limit,
  output logic        holding,
  output logic [2:0]  down_cause,
  output logic        ev_down
);

  localparam int RX_UNITS = BUFFER_WORDS / 64;

  if (CLOCK_RUN_ON < 1 || CLOCK_RUN_ON > 15) begin : g_run_on_check
    $error("link_state: CLOCK_RUN_ON must be 1 to 15 cycles");
  end

  typedef enum logic [2:0] {
    CAUSE_NONE, CAUSE_CLOCK, CAUSE_FRAMING, CAUSE_STALL, CAUSE_DISABLED, CAUSE_BUFFER, CAUSE_ALIGN
  } cause_t;

  // Receiver's credit limit: the far sender's last charged count plus our
  // free units. The buffer counts three reserved header slots for the next
  // packet, and shows a commit a few cycles late, so we add those words back
  // meanwhile. The sum is pipelined over three cycles, one carry chain each:
  // the occupied words, then 72 less the occupied units, then the limit.
  // Our credit words carry a holding flag while the buffer holds any word, so
  // that a board waiting for credit does not take us for a stalled receiver.
  logic [7:0]  seen;
  logic [2:0]  settle;
  logic [AW+2:0] counted;
  logic [AW+2:0] difference;
  logic [AW+1:0] occupied_words;
  logic [7:0]  units_free;
  logic [7:0]  units_free_next;

  assign counted    = (settle != 3'd0) ? (AW + 3)'(BUFFER_WORDS) : (AW + 3)'(BUFFER_WORDS - 3);
  assign difference = counted - (AW + 3)'(ib_wr_free_words);

  // 72 - ceil(words / 64) as 72 + ~(words / 64) + (no remainder), the last as carry in
  assign units_free_next = 8'(({~8'(occupied_words >> 6), 1'b1} + {8'(RX_UNITS), occupied_words[5:0] == 6'd0}) >> 1);

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      settle         <= '0;
      occupied_words <= '0;
      units_free     <= 8'(RX_UNITS);
      rx_limit       <= '0;
      holding        <= 1'b0;
    end else begin
      if (ib_wr_commit)        settle <= 3'd6;
      else if (settle != 3'd0) settle <= settle - 3'd1;
      occupied_words <= difference[AW+2] ? '0 : difference[AW+1:0];
      units_free     <= units_free_next;
      rx_limit       <= seen + units_free;
      holding        <= occupied_words != '0;
    end
  end

  // Fault timers, each an LFSR cleared to its start state and compared with
  // the state that its limit takes it to. The silence and stall counts never
  // pass their limit plus one, because a fault takes the link down in the
  // next cycle and that clears them, so an LFSR period longer than the limit
  // is enough. Outside UP they stay clear, the stall count because the
  // framer waits for credit only while it sends frames. The timer wraps. It is compared with the align limit only in
  // ALIGN, which it enters cleared, and the hold time has a flag of its own,
  // set as the timer passes it and cleared with it.
  localparam int TIMER_BITS   = $clog2((ALIGN_LIMIT > DOWN_HOLD ? ALIGN_LIMIT : DOWN_HOLD) + 2);
  localparam int SILENCE_BITS = $clog2(SILENCE_LIMIT + 2);
  localparam int STALL_BITS   = $clog2(STALL_LIMIT + 2);

  localparam logic [15:0] TIMER_TAPS   = lfsr_taps(TIMER_BITS);
  localparam logic [15:0] SILENCE_TAPS = lfsr_taps(SILENCE_BITS);
  localparam logic [15:0] STALL_TAPS   = lfsr_taps(STALL_BITS);

  localparam logic [TIMER_BITS-1:0]   TIMER_CLEAR     = TIMER_BITS'(lfsr_after(TIMER_BITS, 0));
  localparam logic [TIMER_BITS-1:0]   TIMER_HOLD      = TIMER_BITS'(lfsr_after(TIMER_BITS, DOWN_HOLD - 1));
  localparam logic [TIMER_BITS-1:0]   TIMER_ALIGN     = TIMER_BITS'(lfsr_after(TIMER_BITS, ALIGN_LIMIT));
  localparam logic [SILENCE_BITS-1:0] SILENCE_CLEAR   = SILENCE_BITS'(lfsr_after(SILENCE_BITS, 0));
  localparam logic [SILENCE_BITS-1:0] SILENCE_REACHED = SILENCE_BITS'(lfsr_after(SILENCE_BITS, SILENCE_LIMIT));
  localparam logic [STALL_BITS-1:0]   STALL_CLEAR     = STALL_BITS'(lfsr_after(STALL_BITS, 0));
  localparam logic [STALL_BITS-1:0]   STALL_REACHED   = STALL_BITS'(lfsr_after(STALL_BITS, STALL_LIMIT));

  logic [TIMER_BITS-1:0]   timer;
  logic                    hold_done;
  logic [SILENCE_BITS-1:0] silence;
  logic [STALL_BITS-1:0]   stall;
  logic                    heard;
  logic                    clock_seen;
  logic [2:0]              not_ready;
  logic [3:0]              run_on;
  cause_t                  fault;
  cause_t                  fault_seen;

  // Faults are registered and act one cycle later, which costs nothing.
  always_comb begin
    fault = CAUSE_NONE;
    if (!enable)                                         fault = CAUSE_DISABLED;
    else if (not_ready == 3'd7)                          fault = CAUSE_BUFFER;
    else if (state == ST_ALIGN && clock_seen && !clock_ok) fault = CAUSE_CLOCK;
    else if (state == ST_ALIGN && timer == TIMER_ALIGN)  fault = CAUSE_ALIGN;
    else if (state == ST_UP && !clock_ok)                fault = CAUSE_CLOCK;
    else if (state == ST_UP && (slip || !deskewed || silence == SILENCE_REACHED))
                                                         fault = CAUSE_FRAMING;
    else if (state == ST_UP && stall == STALL_REACHED)   fault = CAUSE_STALL;
  end

  // next state, worked out once for the state register and its copies
  link_state_t state_next;

  always_comb begin
    state_next = state;
    if (state == ST_DOWN) begin
      if (heard && enable && buffers_ready && hold_done) state_next = ST_ALIGN;
    end else begin
      if (cw_valid && state == ST_ALIGN) state_next = ST_UP;
      if (fault_seen != CAUSE_NONE)      state_next = ST_DOWN;
    end
  end

  // An end that came UP on a credit word in state ALIGN sends no frame and
  // keeps the port down in the core until a credit word in state UP comes,
  // because the far end takes no frame in ALIGN.
  logic joined;
  logic joined_next;

  assign joined_next = state_next == ST_UP && (joined || (cw_valid && cw_state == ST_UP));

  // Decoded copies of the state for the framers and the core, each loaded
  // with the next state itself (the transmitter's and the core's with the
  // join), so they never lag it. They are kept apart so that each can sit
  // next to its own loads.
  (* keep *)
  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      joined  <= 1'b0;
      up_rx   <= 1'b0;
      up_tx   <= 1'b0;
      up_core <= 1'b0;
      down_tx <= 1'b1;
    end else begin
      joined  <= joined_next;
      up_rx   <= state_next == ST_UP;
      up_tx   <= joined_next;
      up_core <= joined_next;
      down_tx <= state_next == ST_DOWN;
    end
  end

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      state       <= ST_DOWN;
      tx_clock_on <= 1'b0;
      run_on      <= '0;
      timer       <= TIMER_CLEAR;
      hold_done   <= 1'b0;
      silence     <= SILENCE_CLEAR;
      stall       <= STALL_CLEAR;
      heard       <= 1'b0;
      clock_seen  <= 1'b0;
      not_ready   <= '0;
      seen        <= '0;
      limit       <= '0;
      down_cause  <= CAUSE_NONE;
      ev_down     <= 1'b0;
      fault_seen  <= CAUSE_NONE;
    end else begin
      ev_down    <= 1'b0;
      state      <= state_next;
      if (state == ST_DOWN) fault_seen <= CAUSE_NONE;
      else                  fault_seen <= fault;

      if (buffers_ready)           not_ready <= '0;
      else if (not_ready != 3'd7)  not_ready <= not_ready + 3'd1;

      timer <= TIMER_BITS'(lfsr_next(16'(timer), TIMER_TAPS));
      if (timer == TIMER_HOLD) hold_done <= 1'b1;

      case (state)
        ST_DOWN: begin
          if (!clock_ok) heard <= 1'b1;

          // The forwarded clock runs on until the last pair that the framer
          // gave the gearbox has left, six cycles after the down at most, and
          // a few more so that the far end's input pipeline takes it in. A
          // frame whose end symbol was loaded before the down is then whole
          // at the far end, as its sent count says.
          if (run_on != '0)   run_on      <= run_on - 4'd1;
          if (run_on == 4'd1) tx_clock_on <= 1'b0;

          if (state_next == ST_ALIGN) begin
            tx_clock_on <= 1'b1;
            timer       <= TIMER_CLEAR;
            hold_done   <= 1'b0;
            clock_seen  <= 1'b0;
          end
        end

        default: begin
          if (clock_ok) clock_seen <= 1'b1;

          // credit words
          if (cw_valid) begin
            seen  <= cw_charged;
            limit <= cw_limit;
          end

          if (cw_valid || state != ST_UP) silence <= SILENCE_CLEAR;
          else                            silence <= SILENCE_BITS'(lfsr_next(16'(silence), SILENCE_TAPS));

          // a stall ends when a frame starts or the far end gives more credit
          if (!waiting_credit || (cw_valid && cw_limit != limit)) stall <= STALL_CLEAR;
          else                                                    stall <= STALL_BITS'(lfsr_next(16'(stall), STALL_TAPS));

          if (fault_seen != CAUSE_NONE) begin
            run_on      <= 4'(CLOCK_RUN_ON);
            timer       <= TIMER_CLEAR;
            hold_done   <= 1'b0;
            heard       <= !clock_ok;
            seen        <= '0;
            limit       <= '0;
            silence     <= SILENCE_CLEAR;
            stall       <= STALL_CLEAR;
            down_cause  <= fault_seen;
            ev_down     <= state == ST_UP;
          end
        end
      endcase
    end
  end

endmodule

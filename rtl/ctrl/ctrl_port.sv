// Control port: telecommand decoder, register bus master and telemetry.
//
// A telecommand arrives whole in the egress buffer. The decoder reads its
// commands in order, checks every address of a command before it makes any
// access, and runs the accesses one at a time on the register bus. Results go
// into a small result memory, because the space packet prefix of the reply
// carries the reply's length and routing ID, and both are known only at the
// end. The reply is then copied into the ingress buffer behind its prefix and
// committed. Housekeeping packets are built the same way between telecommands,
// with the counters read over the register bus.
module ctrl_port (
  input  logic              clk_ctrl,
  input  logic              rst_ctrl,

  output logic [15:0]       rb_addr,
  output logic [31:0]       rb_wdata,
  output logic              rb_write,
  output logic              rb_read,
  output ctrl_pkg::target_t rb_target,
  input  logic [31:0]       rb_rdata,
  input  logic              rb_done,
  input  logic              rb_error,
  input  logic [5:0]        target_ready,
  input  logic              core_ready,

  output logic [3:0]        reply_port,
  input  logic [10:0]       reply_rid,
  input  logic              hk_enable,
  input  logic [15:0]       hk_period_ms,
  input  logic              hk_restart,
  input  logic [10:0]       hk_rid,
  input  logic [31:0]       hk_seconds,
  input  logic [31:0]       hk_ticks,
  input  logic [31:0]       hk_status,

  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              ib_rd_en,
  input  logic [8:0]        ib_rd_addr,
  output logic [35:0]       ib_rd_word,
  output logic [9:0]        ib_commit_ptr,
  input  logic [9:0]        ib_release_ptr,
  output logic              ib_core_ready,
  input  logic              eb_xb_valid,
  input  logic [35:0]       eb_xb_word,
  output logic              eb_room,
  output logic [9:0]        eb_free_words,
  output logic              eb_ready,
  output logic              port_up,
  output logic [7:0]        cnt_event
);

  import ctrl_pkg::*;
  import rtr_pkg::count_up, rtr_pkg::count_down, rtr_pkg::at_most;

  localparam logic [3:0] PORT          = 4'd12;
  localparam int         CYCLES_PER_MS = 50_000;
  localparam int         HK_LEAD       = 10_000;
  localparam int         HK_STRIDE     = 37;

  // buffers
  logic        wr_valid;
  logic [35:0] wr_word;
  logic        wr_commit;
  logic [31:0] wr_header;
  logic [9:0]  wr_free_words;
  logic        wr_ready;

  ingress_buffer #(.DEPTH_BLOCKS(1)) ingress (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl),
    .wr_valid, .wr_word, .wr_commit, .wr_header, .wr_rollback(1'b0), .wr_free_words, .wr_ready,
    .clk_core, .rst_core,
    .rd_en(ib_rd_en), .rd_addr(ib_rd_addr), .rd_word(ib_rd_word),
    .commit_ptr(ib_commit_ptr), .release_ptr(ib_release_ptr), .core_ready(ib_core_ready)
  );

  logic        rd_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] rd_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rd_ready;
  logic        drop_full;

  /* verilator lint_off PINCONNECTEMPTY */
  egress_buffer #(.DEPTH_BLOCKS(1), .MODE(buffer_pkg::ACCEPT_WHOLE)) egress (
    .clk_core, .rst_core,
    .xb_valid(eb_xb_valid), .xb_word(eb_xb_word), .room(eb_room), .free_words(eb_free_words),
    .ready(eb_ready), .drop_abort(), .drop_full,
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_valid, .rd_word, .rd_ready,
    .ahead_valid(), .ahead_word(), .ahead_clear()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // housekeeping period
  // A packet is built HK_LEAD cycles (200 us) ahead of the end of its period
  // and held until then, so it leaves one period after the last. The period
  // changes only together with hk_restart, which restarts the count, so an
  // equal compare is enough. A due time with no packet building (cut by a
  // core reset) is not kept, because it would let the next packet out early.
  logic [15:0] ms_timer;
  logic [15:0] ms_count;
  logic        hk_stopped;
  logic        hk_start;
  logic        hk_due;
  logic        hk_taken;
  logic        hk_sent;
  logic        housekeeping;

  assign hk_stopped = !hk_enable || hk_period_ms == 0;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ms_timer <= '0;
      ms_count <= 16'd1;
      hk_start <= 1'b0;
      hk_due   <= 1'b0;
    end else begin
      if (hk_taken) hk_start <= 1'b0;
      if (hk_sent)  hk_due   <= 1'b0;
      if (hk_stopped || hk_restart) begin
        ms_timer <= '0;
        ms_count <= 16'd1;
        hk_start <= 1'b0;
        hk_due   <= 1'b0;
      end else if (ms_timer == 16'(CYCLES_PER_MS - 1)) begin
        ms_timer <= '0;
        if (ms_count == hk_period_ms) begin
          ms_count <= 16'd1;
          hk_due   <= hk_start || housekeeping;
        end else begin
          ms_count <= count_up(ms_count);
        end
      end else begin
        ms_timer <= count_up(ms_timer);
        if (ms_count == hk_period_ms && ms_timer == 16'(CYCLES_PER_MS - HK_LEAD - 1)) hk_start <= 1'b1;
      end
    end
  end

  // result memory
  // A block RAM, because as LUT RAM its read multiplexer alone took about 460
  // LUTs. Copying reads one word ahead, and writes never meet a copy.
  (* ram_style = "block", no_rw_check *) logic [31:0] result_mem [256];
  logic        result_write;
  logic [7:0]  result_index;
  logic [31:0] result_word;
  logic [7:0]  copy_index;
  logic [31:0] copy_word;

  always_ff @(posedge clk_ctrl) begin
    if (result_write) result_mem[result_index] <= result_word;
    copy_word <= result_mem[copy_index];
  end

  // decoder
  typedef enum logic [4:0] {
    S_IDLE, S_SKIP, S_COMMAND, S_CHECK, S_DECIDE, S_SKIP_DATA, S_WRITE, S_WRITE_WAIT,
    S_READ, S_READ_WAIT, S_RESULT, S_DRAIN, S_END, S_ABORT, S_HK_HEAD, S_HK_READ, S_HK_WAIT,
    S_HK_HOLD, S_COPY_START, S_COPY, S_COMMIT
  } state_t;

  state_t      state;
  logic [3:0]  source;
  logic [7:0]  words_left;
  logic [2:0]  skip_left;
  logic        seen_eop;
  logic [8:0]  used;
  logic [7:0]  slot;
  logic [31:0] command;
  logic [7:0]  count;
  logic [7:0]  access_index;
  logic        bad_address;
  logic        in_reset;
  logic        stop;
  logic        no_response;
  logic        nonzero;
  logic        pop;
  logic        executing;
  logic        access_busy;
  logic        prefix_done;
  logic        reset_write;
  logic [13:0] sequence_count;
  logic [15:0] hk_count;
  logic [10:0] packet_rid;
  logic [5:0]  port_event;

  logic [3:0]  opcode;
  logic [11:0] command_count;
  logic [16:0] check_sum;
  target_t     check_target;
  logic        check_bad;
  logic [9:0]  reply_sum;
  logic        reply_full;
  logic        used_full;
  logic [8:0]  used_next;
  logic [7:0]  access_next;
  logic [7:0]  counter_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] copy_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        from_self;
  logic        command_short;
  logic [7:0]  command_words;

  assign opcode        = rd_word[31:28];
  assign command_count = rd_word[27:16];
  assign check_sum     = {1'b0, command[15:0]} + {9'd0, access_index};
  assign check_target  = target_of(check_sum[15:0], command[31:28] == OP_WRITE);
  assign check_bad     = check_sum[16] || check_target == TARGET_NONE;
  assign from_self     = rd_word[20:17] == PORT;

  // A command needs one result word, and a read N more, so the reply is full
  // when used + N (or used alone) reaches 251. The compares against 251 are
  // taken from bit fields, so only the sum needs a carry chain.
  assign reply_sum   = {1'b0, used} + {2'b00, (!bad_address && !in_reset && command[31:28] == OP_READ) ? count : 8'd0};
  assign reply_full  = reply_sum[9:8] != 2'd0 || (reply_sum[7:3] == 5'h1F && (reply_sum[2] || reply_sum[1:0] == 2'b11));
  assign used_full   = used[8] || (used[7:3] == 5'h1F && (used[2] || used[1:0] == 2'b11));
  assign used_next   = 9'(count_up(16'(used)));
  assign access_next = 8'(count_up(16'(access_index)));

  // Housekeeping reads the counters HK_STRIDE apart, which is coprime to
  // 224, so each read reaches the counter unit shortly before the scan visits
  // that counter instead of just after. In index order every read waited
  // most of a scan (2.3 us), about 0.5 ms a packet.
  assign counter_next = (access_index >= 8'(NUM_COUNTERS - HK_STRIDE)) ? access_index - 8'(NUM_COUNTERS - HK_STRIDE)
                                                                       : access_index + 8'(HK_STRIDE);

  // the reply and its prefix need used + 2 free words
  assign copy_room = {1'b0, wr_free_words} - {2'b00, used};

  // Commands start after the 12-byte header and the 8-byte prefix, so a
  // telecommand of L bytes holds L / 4 - 5 whole words of them, and at most
  // 251, which fits 8 bits.
  assign command_short = rd_word[13:5] == 9'd0 && at_most(16'(rd_word[4:2]), 16'd4);
  assign command_words = rd_word[9:2] - 8'd5;
  assign rd_ready      = pop;
  assign reply_port    = (source <= PORT) ? source : 4'd0;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      state          <= S_IDLE;
      housekeeping   <= 1'b0;
      words_left     <= '0;
      skip_left      <= '0;
      seen_eop       <= 1'b0;
      used           <= '0;
      slot           <= '0;
      access_index   <= '0;
      bad_address    <= 1'b0;
      in_reset       <= 1'b0;
      stop           <= 1'b0;
      no_response    <= 1'b0;
      nonzero        <= 1'b0;
      pop            <= 1'b0;
      executing      <= 1'b0;
      access_busy    <= 1'b0;
      prefix_done    <= 1'b0;
      reset_write    <= 1'b0;
      sequence_count <= '0;
      hk_count       <= '0;
      port_event     <= '0;
      hk_taken       <= 1'b0;
      hk_sent        <= 1'b0;
      result_write   <= 1'b0;
      result_index   <= '0;
      result_word    <= '0;
      copy_index     <= '0;
      rb_write       <= 1'b0;
      rb_read        <= 1'b0;
      wr_valid       <= 1'b0;
      wr_commit      <= 1'b0;
    end else begin
      pop          <= 1'b0;
      port_event   <= '0;
      hk_taken     <= 1'b0;
      hk_sent      <= 1'b0;
      result_write <= 1'b0;
      rb_write     <= 1'b0;
      rb_read      <= 1'b0;
      wr_valid     <= 1'b0;
      wr_commit    <= 1'b0;

      if (pop && rd_word[33]) seen_eop <= 1'b1;
      if (rb_write || rb_read) access_busy <= 1'b1;
      else if (rb_done)        access_busy <= 1'b0;

      case (state)
        S_IDLE: begin
          used         <= '0;
          nonzero      <= 1'b0;
          stop         <= 1'b0;
          housekeeping <= 1'b0;
          executing    <= 1'b0;
          if (hk_start && !pop) begin
            hk_taken     <= 1'b1;
            housekeeping <= 1'b1;
            state        <= S_HK_HEAD;
          end else if (rd_valid && !pop) begin
            pop      <= 1'b1;
            seen_eop <= 1'b0;
            if (!rd_word[32] || rd_word[33]) begin
              state <= S_DRAIN;
            end else if (from_self) begin
              port_event[CP_FROM_ITSELF] <= 1'b1;
              state <= S_DRAIN;
            end else begin
              executing  <= 1'b1;
              skip_left  <= 3'd4;
              // Commands start after the 12-byte header and the 8-byte prefix. A
              // telecommand is at most 1,024 bytes, so at most 251 words follow.
              words_left <= command_short ? '0 : command_words;
              state      <= S_SKIP;
            end
          end
        end

        // mission time words, then the space packet prefix
        S_SKIP: begin
          if (seen_eop) begin
            state <= S_END;
          end else if (rd_valid && !pop) begin
            pop       <= 1'b1;
            skip_left <= skip_left - 1'b1;
            if (skip_left == 3'd1) state <= S_COMMAND;
          end
        end

        S_COMMAND: begin
          if (stop || words_left == 0 || seen_eop) begin
            state <= S_DRAIN;
          end else if (rd_valid && !pop) begin
            pop          <= 1'b1;
            words_left   <= 8'(count_down(16'(words_left)));
            access_index <= '0;
            bad_address  <= 1'b0;
            in_reset     <= 1'b0;
            no_response  <= 1'b0;
            slot         <= used[7:0];
            if (command_count == 0 || command_count > 12'd255 ||
                (opcode != OP_WRITE && opcode != OP_READ)) begin
              stop         <= 1'b1;
              nonzero      <= 1'b1;
              result_write <= !used_full;
              result_index <= used[7:0];
              result_word  <= {STATUS_BAD_COMMAND, rd_word[27:0]};
              used         <= used_full ? used : used_next;
            end else if (opcode == OP_WRITE && 12'(words_left) <= command_count) begin
              stop         <= 1'b1;
              nonzero      <= 1'b1;
              result_write <= !used_full;
              result_index <= used[7:0];
              result_word  <= {STATUS_TRUNCATED, rd_word[27:0]};
              used         <= used_full ? used : used_next;
            end else begin
              state <= S_CHECK;
            end
          end
        end

        // every address of the command, before any access
        S_CHECK: begin
          if (check_bad) bad_address <= 1'b1;
          else if (!target_ready[check_target]) in_reset <= 1'b1;
          access_index <= access_next;
          if (check_bad || access_next == count) begin
            access_index <= '0;
            state        <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (reply_full) begin
            stop         <= 1'b1;
            nonzero      <= 1'b1;
            result_write <= !used_full;
            result_index <= used[7:0];
            result_word  <= {STATUS_REPLY_FULL, command[27:0]};
            used         <= used_full ? used : used_next;
            state        <= S_COMMAND;
          end else if (bad_address || in_reset) begin
            used  <= used_next;
            if (command[31:28] == OP_WRITE) state <= S_SKIP_DATA;
            else                            state <= S_RESULT;
          end else begin
            used  <= used_next;
            if (command[31:28] == OP_WRITE) state <= S_WRITE;
            else                            state <= S_READ;
          end
        end

        S_SKIP_DATA: begin
          if (seen_eop) begin
            state <= S_RESULT;
          end else if (rd_valid && !pop) begin
            pop          <= 1'b1;
            words_left   <= 8'(count_down(16'(words_left)));
            access_index <= access_next;
            if (access_next == count) state <= S_RESULT;
          end
        end

        // data that ends early, against the length field, cuts the command
        S_WRITE: begin
          if (seen_eop) begin
            no_response <= 1'b1;
            state       <= S_RESULT;
          end else if (rd_valid && !pop) begin
            pop         <= 1'b1;
            words_left  <= 8'(count_down(16'(words_left)));
            rb_write    <= 1'b1;
            reset_write <= check_sum[15:0] == REG_DOMAIN_RESET && rd_word[0];
            state       <= S_WRITE_WAIT;
          end
        end

        // a write that gets no answer skips the rest of its data
        S_WRITE_WAIT: begin
          if (rb_done) begin
            if (rb_error) no_response <= 1'b1;
            access_index <= access_next;
            if (rb_error) state <= S_SKIP_DATA;
            else          state <= S_WRITE;
            if (reset_write) begin
              port_event[CP_EXECUTED] <= 1'b1;
              if (nonzero) port_event[CP_NONZERO_STATUS] <= 1'b1;
              state <= S_ABORT;
            end else if (access_next == count) begin
              state <= S_RESULT;
            end
          end
        end

        S_READ: begin
          rb_read <= 1'b1;
          state   <= S_READ_WAIT;
        end

        // a read that loses its answer returns 0 and keeps status 0
        S_READ_WAIT: begin
          if (rb_done) begin
            result_write <= 1'b1;
            result_index <= used[7:0];
            result_word  <= rb_error ? '0 : rb_rdata;
            used         <= used_next;
            access_index <= access_next;
            if (access_next == count) state <= S_RESULT;
            else                      state <= S_READ;
          end
        end

        // a command's result once its accesses are done
        S_RESULT: begin
          result_write <= 1'b1;
          result_index <= slot;
          result_word  <= {bad_address ? STATUS_BAD_ADDRESS :
                           (in_reset || no_response) ? STATUS_NO_RESPONSE : STATUS_OK, command[27:0]};
          if (bad_address || in_reset || no_response) nonzero <= 1'b1;
          state <= S_COMMAND;
        end

        // the rest of the packet
        S_DRAIN: begin
          if (seen_eop) begin
            if (executing) state <= S_END;
            else           state <= S_IDLE;
          end else if (rd_valid && !pop) begin
            pop <= 1'b1;
          end
        end

        S_END: begin
          port_event[CP_EXECUTED] <= 1'b1;
          if (nonzero) port_event[CP_NONZERO_STATUS] <= 1'b1;
          state <= S_COPY_START;
        end

        // A telecommand that resets the core ends with that write and gets no
        // reply, because the reset empties the control port's buffers.
        S_ABORT: begin
          if (!core_ready) begin
            state <= S_IDLE;
          end else if (seen_eop) begin
            state <= S_IDLE;
          end else if (rd_valid && !pop) begin
            pop <= 1'b1;
          end
        end

        S_HK_HEAD: begin
          result_write <= 1'b1;
          result_index <= used[7:0];
          used         <= used_next;
          case (used[1:0])
            2'd0:    result_word <= {16'h484B, hk_count};
            2'd1:    result_word <= hk_seconds;
            2'd2:    result_word <= hk_ticks;
            default: result_word <= hk_status;
          endcase
          if (used[1:0] == 2'd3) begin
            access_index <= '0;
            state        <= S_HK_READ;
          end
        end

        S_HK_READ: begin
          rb_read <= 1'b1;
          state   <= S_HK_WAIT;
        end

        S_HK_WAIT: begin
          if (rb_done) begin
            result_write <= 1'b1;
            result_index <= 8'd4 + access_index;
            result_word  <= rb_error ? '0 : rb_rdata;
            used         <= used_next;
            access_index <= counter_next;
            if (used == 9'(NUM_COUNTERS + 3)) state <= S_HK_HOLD;
            else                              state <= S_HK_READ;
          end
        end

        // The settings change only by telecommand, so none changes while a
        // packet is held.
        S_HK_HOLD: begin
          if (hk_due) begin
            hk_sent  <= 1'b1;
            hk_count <= hk_count + 1'b1;
            state    <= S_COPY_START;
          end
        end

        // prefix and results into the ingress buffer
        S_COPY_START: begin
          copy_index  <= '0;
          prefix_done <= 1'b0;
          if (wr_ready && !copy_room[10] && copy_room[9:1] != 9'd0) begin
            wr_valid <= 1'b1;
            state    <= S_COPY;
          end else begin
            port_event[CP_NO_ROOM] <= 1'b1;
            state <= S_IDLE;
          end
        end

        // copy_index runs one word ahead of the word written
        S_COPY: begin
          wr_valid   <= 1'b1;
          copy_index <= 8'(count_up(16'(copy_index)));
          if (!prefix_done) begin
            prefix_done <= 1'b1;
            if (used == 0) state <= S_COMMIT;
          end else begin
            if ({1'b0, copy_index} == used) state <= S_COMMIT;
          end
        end

        S_COMMIT: begin
          wr_commit      <= 1'b1;
          sequence_count <= sequence_count + 1'b1;
          port_event[CP_COMMITTED] <= 1'b1;
          if (housekeeping) port_event[CP_HK_SENT] <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // A core reset empties both buffers, so whatever is being built is
      // dropped once no register access is outstanding.
      if (!core_ready && state != S_IDLE && !access_busy && !rb_write && !rb_read) begin
        state        <= S_IDLE;
        wr_valid     <= 1'b0;
        wr_commit    <= 1'b0;
        result_write <= 1'b0;
        port_event   <= '0;
      end
    end
  end

  // Data registers without reset. Each is loaded in the states that lead to
  // the strobe that reads it, so a value is never used before it is written.
  always_ff @(posedge clk_ctrl) begin
    case (state)
      S_IDLE: source <= rd_word[20:17];

      S_COMMAND: begin
        command <= rd_word[31:0];
        count   <= command_count[7:0];
      end

      S_WRITE: begin
        rb_addr   <= check_sum[15:0];
        rb_target <= check_target;
        rb_wdata  <= rd_word[31:0];
      end

      S_READ: begin
        rb_addr   <= check_sum[15:0];
        rb_target <= check_target;
      end

      S_HK_READ: begin
        rb_addr   <= REG_COUNTERS + {8'd0, access_index};
        rb_target <= TARGET_CORE;
      end

      S_COPY_START: begin
        packet_rid <= housekeeping ? hk_rid : reply_rid;
        wr_word    <= {4'b0000, 5'b00000, housekeeping ? hk_rid : reply_rid, 2'b11, sequence_count};
      end

      // The data length field of the prefix is the payload length less 7,
      // that is 8 + 4 x results - 7.
      S_COPY: begin
        if (!prefix_done) wr_word <= {2'b00, used == 0, 1'b0, 16'({used, 2'b00} + 11'd1), 16'h0000};
        else              wr_word <= {2'b00, {1'b0, copy_index} == used, 1'b0, copy_word};
      end

      S_COMMIT: wr_header <= {packet_rid, PORT, 3'b000, 14'({used, 2'b00} + 11'd20)};

      default: ;
    endcase
  end

  // Port state and counters in the core clock. Port up leaves from a
  // flip-flop, because it crosses to the control clock and the AND of its
  // terms could glitch.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) port_up <= 1'b0;
    else          port_up <= ib_core_ready && eb_ready;
  end

  logic [7:0] crossed;

  for (genvar c = 0; c < 6; c++) begin : g_event
    cdc_pulse crossing (
      .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_pulse(port_event[c]),
      .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(crossed[c])
    );
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) crossed[7:6] <= '0;
    else          crossed[7:6] <= {1'b0, drop_full};
  end

  assign cnt_event = crossed;

endmodule

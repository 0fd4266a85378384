// Control port: telecommand decoder, register bus master and telemetry.
//
// A telecommand arrives whole in the egress buffer. The decoder reads its
// command words in order, checks every address of a command against the
// register map before it makes any access, and then runs the accesses one at a
// time on the register bus. The reply is built in the ingress buffer while the
// telecommand is read, one word behind, so the last word can carry the end of
// packet. Housekeeping packets are built between telecommands.
module ctrl_port #(
  parameter int HK_WORDS = 8
) (
  input  logic                     clk_ctrl,
  input  logic                     rst_ctrl,
  input  logic                     enable,

  output logic [15:0]              rb_addr,
  output logic [31:0]              rb_wdata,
  output logic                     rb_write,
  output logic                     rb_read,
  input  logic [31:0]              rb_rdata,
  input  logic                     rb_done,
  input  logic                     rb_error,
  input  logic [5:0]               target_ready,

  input  logic [12:0][10:0]        reply_rid,
  input  logic [15:0]              hk_period_ms,
  input  logic [10:0]              hk_rid,
  input  logic [HK_WORDS-1:0][31:0] hk_word,

  input  logic                     clk_core,
  input  logic                     rst_core,
  input  logic                     ib_rd_en,
  input  logic [8:0]               ib_rd_addr,
  output logic [35:0]              ib_rd_word,
  output logic [9:0]               ib_commit_ptr,
  input  logic [9:0]               ib_release_ptr,
  output logic                     ib_core_ready,
  input  logic                     eb_xb_valid,
  input  logic [35:0]              eb_xb_word,
  output logic                     eb_room,
  output logic [9:0]               eb_free_words,
  output logic                     eb_ready,
  output logic                     port_up,
  output logic [7:0]               cnt_event
);

  import ctrl_pkg::*;

  localparam logic [3:0] PORT          = 4'd12;
  localparam int         REPLY_WORDS   = (1024 - 12) / 4;
  localparam logic [9:0] REPLY_ROOM    = 10'(3 + REPLY_WORDS);
  localparam logic [9:0] HK_ROOM       = 10'(3 + HK_WORDS + 1);
  localparam int         CYCLES_PER_MS = 50_000;

  // buffers
  logic        wr_valid;
  logic [35:0] wr_word;
  logic        wr_commit;
  logic [31:0] wr_header;
  logic        wr_rollback;
  logic [9:0]  wr_free_words;
  logic        wr_ready;

  assign wr_rollback = 1'b0;

  ingress_buffer #(.DEPTH_BLOCKS(1)) ingress (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl),
    .wr_valid, .wr_word, .wr_commit, .wr_header, .wr_rollback, .wr_free_words, .wr_ready,
    .clk_core, .rst_core,
    .rd_en(ib_rd_en), .rd_addr(ib_rd_addr), .rd_word(ib_rd_word),
    .commit_ptr(ib_commit_ptr), .release_ptr(ib_release_ptr), .core_ready(ib_core_ready)
  );

  logic        rd_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] rd_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rd_ready;
  logic        drop_abort;
  logic        drop_full;

  egress_buffer #(.DEPTH_BLOCKS(1), .MODE(buffer_pkg::ACCEPT_WHOLE)) egress (
    .clk_core, .rst_core,
    .xb_valid(eb_xb_valid), .xb_word(eb_xb_word), .room(eb_room), .free_words(eb_free_words),
    .ready(eb_ready), .drop_abort, .drop_full,
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_valid, .rd_word, .rd_ready
  );

  // housekeeping period
  logic [15:0] ms_timer;
  logic [15:0] ms_count;
  logic        hk_due;
  logic        hk_taken;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ms_timer <= '0;
      ms_count <= '0;
      hk_due   <= 1'b0;
    end else begin
      if (hk_taken) hk_due <= 1'b0;
      if (hk_period_ms == 0) begin
        ms_timer <= '0;
        ms_count <= '0;
        hk_due   <= 1'b0;
      end else if (ms_timer == 16'(CYCLES_PER_MS - 1)) begin
        ms_timer <= '0;
        if (ms_count >= hk_period_ms - 1'b1) begin
          ms_count <= '0;
          hk_due   <= 1'b1;
        end else begin
          ms_count <= ms_count + 1'b1;
        end
      end else begin
        ms_timer <= ms_timer + 1'b1;
      end
    end
  end

  // decoder
  typedef enum logic [3:0] {
    S_IDLE, S_SKIP, S_COMMAND, S_CHECK, S_WRITE, S_WRITE_WAIT, S_READ, S_READ_WAIT,
    S_SKIP_DATA, S_FINISH, S_COMMIT, S_HK
  } state_t;

  state_t      state;
  logic [3:0]  source;
  logic        housekeeping;
  logic [11:0] words_left;
  logic [2:0]  skip_left;
  logic        seen_eop;
  logic [8:0]  reply_used;
  logic [8:0]  used_now;
  logic [31:0] command;
  logic [7:0]  count;
  logic [7:0]  access_index;
  logic [3:0]  status;
  logic        held_valid;
  logic [31:0] held_word;
  logic        emit;
  logic [31:0] emit_word;
  logic        finish_held;
  logic        pop;
  logic [3:0]  hk_index;
  logic [31:0] hk_sequence;
  logic [6:0]  port_event;

  logic [3:0]  opcode;
  logic [11:0] command_count;
  logic [15:0] check_address;
  target_t     check_target;
  logic        check_bad;
  logic [9:0]  reply_need;
  logic        from_uart;
  logic [11:0] payload_words;

  assign opcode        = rd_word[31:28];
  assign command_count = rd_word[27:16];
  assign check_address = command[15:0] + {8'd0, access_index};
  assign check_target  = target_of(check_address);
  assign check_bad     = check_target == TARGET_NONE || !target_ready[check_target];
  assign reply_need    = (opcode == OP_READ) ? 10'd1 + {1'b0, command_count[8:0]} : 10'd1;
  assign used_now      = reply_used + {8'd0, emit};
  assign from_uart     = rd_word[20:17] == 4'(rtr_pkg::PORT_SC0) || rd_word[20:17] == 4'(rtr_pkg::PORT_SC1);
  assign payload_words = (rd_word[13:0] < 14'd12) ? '0 : 12'((rd_word[13:0] - 14'd12) >> 2);
  assign rd_ready      = pop;
  assign rb_addr       = check_address;

  // The reply runs one word behind, so the last word written can carry the
  // end of packet.
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      held_valid <= 1'b0;
      held_word  <= '0;
      wr_valid   <= 1'b0;
      wr_word    <= '0;
    end else begin
      wr_valid <= 1'b0;
      if (emit) begin
        held_valid <= 1'b1;
        held_word  <= emit_word;
        if (held_valid) begin
          wr_valid <= 1'b1;
          wr_word  <= {4'b0000, held_word};
        end
      end else if (finish_held && held_valid) begin
        held_valid <= 1'b0;
        wr_valid   <= 1'b1;
        wr_word    <= {4'b0010, held_word};
      end
    end
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      state        <= S_IDLE;
      source       <= '0;
      housekeeping <= 1'b0;
      words_left   <= '0;
      skip_left    <= '0;
      seen_eop     <= 1'b0;
      reply_used   <= '0;
      command      <= '0;
      count        <= '0;
      access_index <= '0;
      status       <= STATUS_OK;
      emit         <= 1'b0;
      emit_word    <= '0;
      finish_held  <= 1'b0;
      pop          <= 1'b0;
      hk_index     <= '0;
      hk_sequence  <= '0;
      hk_taken     <= 1'b0;
      rb_write     <= 1'b0;
      rb_read      <= 1'b0;
      rb_wdata     <= '0;
      wr_commit    <= 1'b0;
      wr_header    <= '0;
      port_event   <= '0;
    end else begin
      emit        <= 1'b0;
      finish_held <= 1'b0;
      pop         <= 1'b0;
      hk_taken    <= 1'b0;
      rb_write    <= 1'b0;
      rb_read     <= 1'b0;
      wr_commit   <= 1'b0;
      port_event  <= '0;
      reply_used  <= used_now;

      if (pop && rd_word[33]) seen_eop <= 1'b1;

      case (state)
        S_IDLE: begin
          reply_used   <= '0;
          housekeeping <= 1'b0;
          if (hk_due && !pop) begin
            hk_taken <= 1'b1;
            if (wr_ready && wr_free_words >= HK_ROOM) begin
              hk_index     <= '0;
              housekeeping <= 1'b1;
              state        <= S_HK;
            end else begin
              port_event[CAUSE_NO_ROOM] <= 1'b1;
            end
          end else if (rd_valid && !pop) begin
            if (!rd_word[32] || rd_word[33] || !enable) begin
              pop      <= 1'b1;
              seen_eop <= 1'b0;
              state    <= S_FINISH;
            end else if (wr_ready && wr_free_words >= REPLY_ROOM) begin
              pop        <= 1'b1;
              seen_eop   <= 1'b0;
              source     <= rd_word[20:17];
              skip_left  <= from_uart ? 3'd4 : 3'd2;
              words_left <= !from_uart ? payload_words : (payload_words < 12'd2) ? '0 : payload_words - 12'd2;
              state      <= S_SKIP;
            end
          end
        end

        // mission time, and for a space packet its primary header and spare bytes
        S_SKIP: begin
          if (seen_eop) begin
            state <= S_FINISH;
          end else if (rd_valid && !pop) begin
            pop       <= 1'b1;
            skip_left <= skip_left - 1'b1;
            if (skip_left == 3'd1) state <= S_COMMAND;
          end
        end

        S_COMMAND: begin
          if (words_left == 0 || seen_eop) begin
            state <= S_FINISH;
          end else if (rd_valid && !pop) begin
            pop          <= 1'b1;
            words_left   <= words_left - 1'b1;
            command      <= rd_word[31:0];
            count        <= command_count[7:0];
            access_index <= '0;
            status       <= STATUS_OK;
            if (command_count == 0 || command_count > 12'd255 ||
                (opcode != OP_WRITE && opcode != OP_READ)) begin
              emit      <= 1'b1;
              emit_word <= {STATUS_BAD_OPCODE, rd_word[27:0]};
              port_event[CAUSE_BAD_FORMAT] <= 1'b1;
              state     <= S_FINISH;
            end else if (opcode == OP_WRITE && words_left - 12'd1 < command_count) begin
              emit      <= 1'b1;
              emit_word <= {STATUS_TRUNCATED, rd_word[27:0]};
              port_event[CAUSE_TRUNCATED] <= 1'b1;
              state     <= S_FINISH;
            end else if ({1'b0, used_now} + reply_need > 10'(REPLY_WORDS)) begin
              emit      <= used_now < 9'(REPLY_WORDS);
              emit_word <= {STATUS_REPLY_FULL, rd_word[27:0]};
              port_event[CAUSE_BAD_FORMAT] <= 1'b1;
              state     <= S_FINISH;
            end else begin
              state <= S_CHECK;
            end
          end
        end

        // every address of a command is checked before its first access
        S_CHECK: begin
          if (check_bad) begin
            emit         <= 1'b1;
            emit_word    <= {(check_target == TARGET_NONE) ? STATUS_BAD_ADDRESS : STATUS_NO_RESPONSE,
                             command[27:0]};
            access_index <= '0;
            port_event[CAUSE_BAD_FORMAT] <= 1'b1;
            state        <= (command[31:28] == OP_WRITE) ? S_SKIP_DATA : S_COMMAND;
          end else if (access_index == count - 1'b1) begin
            access_index <= '0;
            if (command[31:28] == OP_WRITE) begin
              state <= S_WRITE;
            end else begin
              emit      <= 1'b1;
              emit_word <= {STATUS_OK, command[27:0]};
              state     <= S_READ;
            end
          end else begin
            access_index <= access_index + 1'b1;
          end
        end

        S_SKIP_DATA: begin
          if (seen_eop) begin
            state <= S_FINISH;
          end else if (rd_valid && !pop) begin
            pop          <= 1'b1;
            words_left   <= words_left - 1'b1;
            access_index <= access_index + 1'b1;
            if (access_index == count - 1'b1) state <= S_COMMAND;
          end
        end

        S_WRITE: begin
          if (seen_eop) begin
            emit      <= 1'b1;
            emit_word <= {STATUS_TRUNCATED, command[27:0]};
            port_event[CAUSE_TRUNCATED] <= 1'b1;
            state     <= S_FINISH;
          end else if (rd_valid && !pop) begin
            pop        <= 1'b1;
            words_left <= words_left - 1'b1;
            rb_wdata   <= rd_word[31:0];
            rb_write   <= 1'b1;
            state      <= S_WRITE_WAIT;
          end
        end

        S_WRITE_WAIT: begin
          if (rb_done) begin
            if (rb_error) begin
              status <= STATUS_NO_RESPONSE;
              port_event[CAUSE_BAD_CHECK] <= 1'b1;
            end
            access_index <= access_index + 1'b1;
            state        <= S_WRITE;
            if (access_index == count - 1'b1) begin
              emit      <= 1'b1;
              emit_word <= {rb_error ? STATUS_NO_RESPONSE : status, command[27:0]};
              state     <= S_COMMAND;
            end
          end
        end

        S_READ: begin
          rb_read <= 1'b1;
          state   <= S_READ_WAIT;
        end

        // The command word has gone out with status ok, so a read that times
        // out after the checks returns zero and is counted instead.
        S_READ_WAIT: begin
          if (rb_done) begin
            if (rb_error) port_event[CAUSE_BAD_CHECK] <= 1'b1;
            emit         <= 1'b1;
            emit_word    <= rb_error ? '0 : rb_rdata;
            access_index <= access_index + 1'b1;
            state        <= (access_index == count - 1'b1) ? S_COMMAND : S_READ;
          end
        end

        // drain the rest of the telecommand, then close the reply
        S_FINISH: begin
          if (!seen_eop) begin
            if (rd_valid && !pop) pop <= 1'b1;
          end else if (!emit) begin
            if (held_valid) begin
              finish_held <= 1'b1;
              state       <= S_COMMIT;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_COMMIT: begin
          if (!finish_held && !wr_valid) begin
            wr_commit <= 1'b1;
            wr_header <= {housekeeping ? hk_rid : reply_rid[(source <= PORT) ? source : 4'd0],
                          PORT, 3'b000, 14'({reply_used, 2'b00} + 11'd12)};
            if (wr_ready) port_event[CAUSE_PACKET_IN] <= 1'b1;
            else          port_event[CAUSE_NO_ROOM] <= 1'b1;
            state <= S_IDLE;
          end
        end

        // the housekeeping words and then the packet's sequence number
        S_HK: begin
          emit      <= 1'b1;
          emit_word <= (hk_index == 4'(HK_WORDS)) ? hk_sequence : hk_word[hk_index[$clog2(HK_WORDS)-1:0]];
          hk_index  <= hk_index + 1'b1;
          if (hk_index == 4'(HK_WORDS)) begin
            hk_sequence <= hk_sequence + 1'b1;
            seen_eop    <= 1'b1;
            state       <= S_FINISH;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // port state and counters in the core clock
  logic enable_core;

  cdc_sync enable_synchronizer (.clk(clk_core), .rst(rst_core), .d(enable), .q(enable_core));

  assign port_up = enable_core && ib_core_ready && eb_ready;

  for (genvar c = 0; c < 7; c++) begin : g_event
    cdc_pulse crossing (
      .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_pulse(port_event[c]),
      .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(cnt_event[c])
    );
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) cnt_event[CAUSE_EGRESS_DISCARD] <= 1'b0;
    else          cnt_event[CAUSE_EGRESS_DISCARD] <= drop_abort || drop_full;
  end

endmodule

// Token-bucket policer of one Ethernet port, 32 buckets. At the refill
// instant (byte 47 taken) the bucket of the CAM's hit entry is read from one
// block RAM and refilled by a serial shift-add over the 21 rate bits, so only
// a compare with the packet length is left at the end of the frame. The
// bucket is then written back. A sequencer lands register accesses and an
// idle scan around the decision, and holds only a control or depth write to
// the bucket being decided until its write-back.
//
// Block RAM words, address {kind, bucket}, with T the tokens, S the time of
// the last update and D the depth:
//   control [31] E, [20:0] R, depth [18:0] D, drops [31:0],
//   state   [35:33] T[2:0], [32:0] S, tokens [35:18] T[20:3], [17:0] T[38:21].
// The refill takes 29 cycles, and the verdict follows the frame's end by at
// most 15 cycles (a 64-byte frame) or 5 cycles (from 74 bytes on). The
// drop counter is read at the write-back and incremented by the step adder,
// so accesses may read the block RAM once the refill steps are done.
// The full flags and the entry buckets are in LUT RAM. After an
// Ethernet reset a sweep sets every full flag, in the 33 cycles before any
// frame can reach byte 47.
module eth_policer (
  input  logic        clk,
  input  logic        rst,

  // receiver
  input  logic        refill,
  input  logic        refill_soon,
  input  logic [4:0]  refill_entry,
  input  logic        cancel,
  input  logic        request,
  input  logic        request_eligible,
  input  logic        request_room,
  input  logic [13:0] request_length,
  output logic        verdict_valid,
  output logic        verdict_pass,

  // register access, offset and data held until done
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  input  logic [31:0] reg_data,
  output logic        reg_done,
  output logic [31:0] reg_word
);

  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_DEPTH   = 3'd1;
  localparam logic [2:0] KIND_DROPS   = 3'd2;
  localparam logic [2:0] KIND_STATE   = 3'd3;
  localparam logic [2:0] KIND_TOKENS  = 3'd4;

  // decision timeline, in cycles after the refill
  localparam logic [4:0] P_READ_CONTROL = 5'd1;
  localparam logic [4:0] P_READ_STATE   = 5'd2;
  localparam logic [4:0] P_READ_DEPTH   = 5'd3;
  localparam logic [4:0] P_READ_TOKENS  = 5'd4;
  localparam logic [4:0] P_RATE         = 5'd3;
  localparam logic [4:0] P_AGE          = 5'd4;
  localparam logic [4:0] P_FIRST_STEP   = 5'd5;
  localparam logic [4:0] P_LAST_READ    = 5'd24;
  localparam logic [4:0] P_LAST_STEP    = 5'd26;
  localparam logic [4:0] P_TOKENS       = 5'd28;

  // time count
  logic [32:0] time_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) time_count <= '0;
    else     time_count <= time_count + 33'd1;
  end

  // storage
  logic        ram_write;
  logic [8:0]  ram_write_address;
  logic [35:0] ram_write_data;
  logic        ram_read;
  logic [8:0]  ram_read_address;
  logic [35:0] ram_data;

  bram_512x36 ram (
    .wr_clk(clk), .wr_en(ram_write), .wr_addr(ram_write_address), .wr_data(ram_write_data),
    .rd_clk(clk), .rd_en(ram_read), .rd_addr(ram_read_address), .rd_data(ram_data)
  );

  (* ram_style = "distributed" *) logic [4:0] entry_bucket [32];
  (* ram_style = "distributed" *) logic       full_flags [32];

  initial for (int i = 0; i < 32; i++) begin
    entry_bucket[i] = '0;
    full_flags[i]   = 1'b0;
  end

  // sequencer states
  typedef enum logic [3:0] {
    Q_SWEEP, Q_IDLE, Q_PREPARE, Q_LAND, Q_READ_WAIT, Q_READ_DATA,
    Q_SCAN_READ, Q_SCAN_WAIT, Q_SCAN_DATA, Q_SCAN_SET
  } sequence_state_t;

  sequence_state_t state;

  // decision state; target is the bucket of an access or a scan step
  logic        span;
  logic [4:0]  phase;
  logic [5:1]  early;   // early[k]: phase k
  logic [4:0]  bucket;
  logic [4:0]  target;
  logic [32:0] refill_time;
  logic [31:0] age;
  logic        age_wide;
  logic [21:0] low;
  logic [32:0] high;
  logic [2:1]  tokens_low;
  logic [18:0] depth;
  logic [18:0] tokens_high;
  logic        enabled;
  logic        was_full;
  logic        asked;
  logic        ready;
  logic        asked_eligible;
  logic        asked_room;
  logic [13:0] asked_length;
  logic        count_drop;
  logic        write_back;
  logic        write_state_now;
  logic        write_tokens_now;
  logic        drops_wait;
  logic        write_drops_now;
  logic [35:0] state_word;
  logic [35:0] tokens_word;
  logic [31:0] drops;
  logic [31:0] land_word;

  logic        decide_now;
  logic        full_read;
  logic [4:0]  entry_read;
  logic        decision_flags;
  logic        full_write;

  // register access decode; the offset and data are held, the strobe is not
  logic op_write;

  always_ff @(posedge clk) begin
    if (reg_request) op_write <= reg_write;
  end

  logic op_entry, op_settings, op_control, op_drops;
  logic [4:0] op_bucket;
  logic [2:0] op_kind;

  assign op_entry    = reg_offset[7:5] == 3'b000;
  assign op_settings = reg_offset[7:6] == 2'b01;
  assign op_control  = op_settings && !reg_offset[0];
  assign op_drops    = reg_offset[7];
  assign op_bucket   = reg_offset[6] ? reg_offset[5:1] : reg_offset[4:0];
  assign op_kind     = op_drops ? KIND_DROPS : (reg_offset[0] ? KIND_DEPTH : KIND_CONTROL);

  // An access lands in the cycle after Q_PREPARE finds its resources free
  // in that cycle. None lands right after a cycle with refill_soon, so no
  // access meets the refill cycle itself. The decision keeps the read port
  // from its refill through the last multiply step, while the tokens word
  // sits on the block RAM output, and for the drop counter read at the
  // write-back. It keeps the write port through the write-back. A control
  // or depth write to the bucket being decided waits for the span to end.
  logic land;
  logic prepare_land;
  logic can_land;
  logic read_busy_next;
  logic write_busy_next;
  logic held;

  assign land            = state == Q_LAND;
  assign read_busy_next  = asked || (span && phase < P_LAST_READ);
  assign write_busy_next = asked || write_state_now || write_tokens_now || drops_wait;
  assign held            = op_settings && span && target == bucket;
  assign can_land        = !refill_soon && (op_entry || (op_write ? !write_busy_next && !held : !read_busy_next));
  assign prepare_land    = state == Q_PREPARE && can_land;

  // LUT RAM reads. The entry bucket is read at the hit entry except while an
  // access to an entry bucket lands, which is never in a refill cycle. The
  // choice is registered a cycle ahead, as the access enters Q_LAND.
  logic entry_select;

  always_ff @(posedge clk) begin
    entry_select   <= prepare_land && op_entry;
    decision_flags <= refill;
  end

  assign full_read   = full_flags[bucket];
  assign entry_read  = entry_bucket[entry_select ? target : refill_entry];

  always_ff @(posedge clk) begin
    if (land && op_entry && op_write) entry_bucket[target] <= reg_data[4:0];
    if (full_write) full_flags[write_state_now ? bucket : target] <= !write_state_now;
  end

  // multiply step: high + (rate bit ? age : 0) + token bit, shifted right into low
  logic        stepping;
  logic        last_step;
  logic        word_step;
  logic [31:0] operand;
  logic        carry_in;
  logic [31:0] carry_bits;
  logic [34:0] step_sum;

  // The tokens word stays on the block RAM output through the steps, since
  // nothing else is read before P_LAST_READ. Token bit k enters as the carry
  // of step k, picked a cycle ahead into a register because the block RAM
  // output and the pick would otherwise sit in front of the carry chain.
  // The upper tokens sit in the low half of the word, where the drop count
  // also enters the adder, so both share one operand select.
  always_comb begin
    for (int j = 0; j < 32; j++) operand[j] = low[0] && age[j];
    if (word_step)  operand[17:0]  = ram_data[17:0];
    if (drops_wait) operand[31:18] = ram_data[31:18];
    carry_bits       = '0;
    carry_bits[4]    = ram_data[33];
    carry_bits[6:5]  = tokens_low[2:1];
    carry_bits[24:7] = ram_data[35:18];
  end

  // drop count increment as the adder's carry
  always_ff @(posedge clk) carry_in <= carry_bits[phase] || (write_tokens_now && count_drop);

  assign step_sum = {1'b0, high, 1'b1} + {2'b00, operand, carry_in};

  // refill result: the sum so far is high x 2^22 + low, and the tokens above
  // the 20 fraction bits are compared with the depth
  logic [18:0] whole;
  logic [19:0] over_depth;
  logic        capped;
  logic        was_capped;

  assign whole      = {high[16:0], low[21:20]};
  assign over_depth = {1'b0, whole} - {1'b0, depth};
  assign capped     = was_full || age_wide || high[32:17] != '0 || !over_depth[19];

  // verdict
  logic [19:0] left;
  logic        tokens_cover;

  assign left         = {1'b0, tokens_high} - {6'd0, asked_length};
  assign tokens_cover = !left[19];
  assign decide_now   = asked && (!span || ready || !asked_eligible);

  // age at the refill, or at a scan step
  logic [32:0] age_now;
  assign age_now = refill_time - ram_data[32:0];

  assign write_back = span && enabled && asked_eligible;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      span             <= 1'b0;
      ready            <= 1'b0;
      phase            <= '0;
      early            <= '0;
      asked            <= 1'b0;
      verdict_valid    <= 1'b0;
      verdict_pass     <= 1'b0;
      write_state_now  <= 1'b0;
      write_tokens_now <= 1'b0;
      drops_wait       <= 1'b0;
      write_drops_now  <= 1'b0;
      count_drop       <= 1'b0;
    end else begin
      verdict_valid    <= decide_now;
      verdict_pass     <= !span || !enabled || tokens_cover;
      phase            <= refill ? 5'd1 : (phase == 5'd31 ? phase : 5'(rtr_pkg::count_up(16'(phase))));
      early            <= {early[4:1], refill};
      asked            <= request || (asked && !decide_now);
      count_drop       <= decide_now ? write_back && !tokens_cover : count_drop;

      // write-back: state word and drop counter read, tokens word, then
      // the drop counter two cycles after its read
      write_state_now  <= decide_now && write_back;
      write_tokens_now <= write_state_now;
      drops_wait       <= write_tokens_now && count_drop;
      write_drops_now  <= drops_wait;
      ready            <= !refill && (ready || phase == P_TOKENS);
      span             <= refill || (span && !(decide_now && !write_back) && !(cancel && !decide_now) &&
                                     !(write_tokens_now && !count_drop) && !write_drops_now);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      asked_eligible <= request_eligible;
      asked_room     <= request_room;
    end
  end

  // The length is cleared at a decision that commits nothing, so the tokens
  // after the write-back are always tokens_high less the length.
  always_ff @(posedge clk) begin
    if (request)                                       asked_length <= request_length;
    else if (decide_now && !(asked_room && tokens_cover)) asked_length <= '0;
  end

  // Multiply steps, P_FIRST_STEP to P_LAST_STEP. The last step is flagged a
  // cycle ahead, because it steers the operand in front of the carry chain.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stepping  <= 1'b0;
      last_step <= 1'b0;
      word_step <= 1'b0;
    end else begin
      stepping  <= span && (early[P_AGE] || (stepping && !last_step));
      last_step <= !refill && phase == P_LAST_STEP - 5'd1;
      word_step <= (!refill && phase == P_LAST_STEP - 5'd1) || (write_tokens_now && count_drop);
    end
  end

  // datapath
  logic scan_start;

  always_ff @(posedge clk) begin
    if (refill || scan_start) refill_time <= time_count;

    if (decision_flags)          was_full   <= full_read;
    if (span && early[P_RATE]) enabled    <= ram_data[31];

    if ((span && early[P_AGE]) || state == Q_SCAN_DATA) {age_wide, age} <= age_now;
    if (early[P_AGE])            tokens_low <= ram_data[35:34];
    if (early[P_FIRST_STEP])     depth      <= ram_data[18:0];

    // high is cleared after its last use, for the drop count increment
    if (span && early[P_RATE]) begin
      high <= '0;
      low  <= {1'b0, ram_data[20:0]};
    end else if (span && phase == P_TOKENS) begin
      high <= '0;
      if (was_capped) low <= '0;
    end else if (stepping) begin
      high <= step_sum[34:2];
      low  <= {step_sum[1], low[21:1]};
    end

    // the compare is registered before it steers the tokens
    was_capped <= capped;
    if (span && phase == P_TOKENS) tokens_high <= was_capped ? depth : whole;

    // write words, each zero outside the cycle before its own write
    state_word  <= (decide_now && write_back) ? {low[2:0], refill_time} : '0;
    tokens_word <= write_state_now ? {left[0], low[19:3], left[18:1]} : '0;
  end

  // The drop count is incremented from the block RAM output into its own
  // write word, which is zero outside its write.
  always_ff @(posedge clk) drops <= drops_wait ? step_sum[32:1] : '0;

  // Write data: every source is zero outside its own write.
  assign ram_write_data = state_word | tokens_word | {4'd0, drops} | {4'd0, land_word};

  // The write address comes from registers, so the landing decision
  // reaches only the write enable.
  logic [2:0] write_kind;
  logic       write_decision;

  always_ff @(posedge clk) begin
    write_kind     <= asked ? KIND_STATE : write_state_now ? KIND_TOKENS : drops_wait ? KIND_DROPS : op_kind;
    write_decision <= asked || write_state_now || drops_wait;
  end

  assign ram_write         = write_state_now || write_tokens_now || write_drops_now || (land && op_write && !op_entry);
  assign ram_write_address = {1'b0, write_kind, write_decision ? bucket : target};

  // read address: the next phase's word and the drop counter for a
  // decision, else the access or the scan step
  logic [2:0] read_kind;
  logic       read_decision;

  always_ff @(posedge clk) begin
    if (refill)
      read_kind <= KIND_CONTROL;
    else if (span && early[P_READ_CONTROL])
      read_kind <= KIND_STATE;
    else if (span && early[P_READ_STATE])
      read_kind <= KIND_DEPTH;
    else if (span && early[P_READ_DEPTH])
      read_kind <= KIND_TOKENS;
    else if (asked)
      read_kind <= KIND_DROPS;
    else
      read_kind <= state == Q_PREPARE ? op_kind : KIND_STATE;
    read_decision <= refill || (span && early[3:1] != '0) || asked;
  end

  assign ram_read_address = {1'b0, read_kind, read_decision ? bucket : target};
  assign ram_read         = (span && early[4:1] != '0) || write_state_now ||
                            (land && !op_write && !op_entry) || state == Q_SCAN_READ;

  // full flags: the write-back clears them, a settings write, a scan step
  // and the sweep set them
  assign full_write = write_state_now || (land && op_write && op_settings) || (state == Q_SCAN_SET && age_wide) ||
                      state == Q_SWEEP;

  // sequencer
  logic       pending;
  logic       scan_due;
  logic       scan_tick;
  logic [4:0] scan_index;

  logic op_complete;

  assign op_complete = (land && (op_write || op_entry)) || state == Q_READ_DATA;
  assign scan_start  = state == Q_IDLE && !pending && scan_due && !span && !asked && !refill_soon;

  // Every bucket is visited once in 32 x 2^14 cycles, well inside the 2^20
  // that the full flag allows.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= Q_SWEEP;
      bucket     <= '0;
      target     <= '0;
      scan_index <= '0;
      pending    <= 1'b0;
      scan_due   <= 1'b0;
      scan_tick  <= 1'b0;
      reg_done   <= 1'b0;
    end else begin
      reg_done  <= 1'b0;
      scan_tick <= time_count[14];
      scan_due  <= (scan_due || scan_tick != time_count[14]) && state != Q_SCAN_SET;
      pending   <= (pending && !op_complete) || reg_request;

      case (state)
        Q_SWEEP: begin
          target     <= scan_index;
          scan_index <= scan_index + 5'd1;
          if (target == 5'd31) state <= Q_IDLE;
        end
        Q_IDLE: begin
          if (pending) begin
            target <= op_bucket;
            state  <= Q_PREPARE;
          end else if (scan_start) begin
            target <= scan_index;
            state  <= Q_SCAN_READ;
          end
        end
        Q_PREPARE: if (can_land) state <= Q_LAND;
        Q_LAND: begin
          if (op_write || op_entry) begin
            reg_done <= 1'b1;
            state    <= Q_IDLE;
          end else begin
            state <= Q_READ_WAIT;
          end
        end
        Q_READ_WAIT: state <= Q_READ_DATA;
        Q_READ_DATA: begin
          reg_done <= 1'b1;
          state    <= Q_IDLE;
        end
        Q_SCAN_READ: state <= Q_SCAN_WAIT;
        Q_SCAN_WAIT: state <= Q_SCAN_DATA;
        Q_SCAN_DATA: state <= Q_SCAN_SET;
        Q_SCAN_SET: begin
          scan_index <= scan_index + 5'd1;
          state      <= Q_IDLE;
        end
        default: state <= Q_IDLE;
      endcase

      // A refill takes the refill time from a scan step, which then starts
      // again later. Accesses go on.
      if (refill) begin
        bucket <= entry_read;
        if (state == Q_SCAN_READ || state == Q_SCAN_WAIT || state == Q_SCAN_DATA || state == Q_SCAN_SET)
          state <= Q_IDLE;
      end
    end
  end

  // Landing data, masked to the word's own field. It is zero in every cycle
  // of a decision's write, and may stay nonzero in a cycle without a write,
  // so its clear is set by the write port alone.
  always_ff @(posedge clk) begin
    if (state == Q_PREPARE && op_write && op_settings && !write_busy_next)
      land_word <= {op_control && reg_data[31], 10'd0, op_control ? reg_data[20:19] : 2'b00, reg_data[18:0]};
    else
      land_word <= '0;
  end

  // register read data
  always_ff @(posedge clk) begin
    if (state == Q_READ_DATA)                       reg_word <= ram_data[31:0];
    else if (land && op_entry && !op_write)        reg_word <= {27'd0, entry_read};
    else                                            reg_word <= '0;
  end

  // testbench probes
  logic        probe_decided;
  logic [32:0] probe_refill_time;
  logic [4:0]  probe_entry;
  logic [4:0]  probe_bucket;
  logic        probe_enabled;
  logic        probe_pass;
  logic        probe_committed;
  logic [13:0] probe_length;
  logic        probe_landed;
  logic [7:0]  probe_land_offset;
  logic [31:0] probe_land_data;
  logic        probe_land_clear;

  logic [32:0] probe_time_held;
  logic [4:0]  probe_entry_held;

  always_ff @(posedge clk) begin
    if (refill) begin
      probe_time_held  <= time_count;
      probe_entry_held <= refill_entry;
    end
    probe_decided     <= decide_now && span && asked_eligible;
    probe_refill_time <= probe_time_held;
    probe_entry       <= probe_entry_held;
    probe_bucket      <= bucket;
    probe_enabled     <= enabled;
    probe_pass        <= !enabled || tokens_cover;
    probe_committed   <= asked_eligible && asked_room && (!enabled || tokens_cover);
    probe_length      <= asked_length;
    probe_landed      <= land && op_write;
    probe_land_offset <= reg_offset;
    probe_land_data   <= reg_data;
    probe_land_clear  <= land && op_write && op_drops;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^ram_data[35:32] || ^step_sum[1:0] || ^over_depth[18:0] || ^left[19] ||
                  ^{probe_decided, probe_refill_time, probe_entry, probe_bucket, probe_enabled, probe_pass,
                    probe_committed, probe_length, probe_landed, probe_land_offset, probe_land_data,
                    probe_land_clear};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

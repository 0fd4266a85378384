// Token-bucket policer of one Ethernet port, 32 buckets. At the refill
// instant (byte 47 taken) the bucket of the CAM's hit entry is read from one
// block RAM and refilled by a serial shift-add over the 21 rate bits, so only
// a compare with the packet length is left at the end of the frame. The
// bucket is then written back, and a sequencer lands register accesses and
// an idle scan only between a frame's refill and its write-back.
//
// Block RAM words, address {kind, bucket}, with T the tokens, S the time of
// the last update and D the depth:
//   control [20:0] R, depth [18:0] D, drops [31:0],
//   state   [35:33] T[2:0], [32:0] S, tokens [35:0] T[38:3].
// The refill takes 29 cycles, and the verdict follows the frame's end by at
// most 15 cycles (a 64-byte frame) or 4 cycles (from 80 bytes on).
// The enable and full flags and the entry buckets are in LUT RAM. After an
// Ethernet reset a sweep sets every full flag, and clears every enable after
// a control reset, in the 33 cycles before any frame can reach byte 47.
module eth_policer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_settings,

  // receiver
  input  logic        refill,
  input  logic        refill_soon,
  input  logic [4:0]  refill_entry,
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
  localparam logic [4:0] P_READ_DROPS   = 5'd25;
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
  (* ram_style = "distributed" *) logic [1:0] flags [32];

  initial for (int i = 0; i < 32; i++) begin
    entry_bucket[i] = '0;
    flags[i]        = '0;
  end

  // sequencer states
  typedef enum logic [3:0] {
    Q_SWEEP, Q_IDLE, Q_PREPARE, Q_LAND, Q_READ_WAIT, Q_READ_DATA,
    Q_SCAN_READ, Q_SCAN_WAIT, Q_SCAN_DATA, Q_SCAN_SET
  } sequence_state_t;

  sequence_state_t state;

  // decision state
  logic        span;
  logic [4:0]  phase;
  logic [4:0]  bucket;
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
  logic        asked_eligible;
  logic        asked_room;
  logic [13:0] asked_length;
  logic        committed;
  logic        count_drop;
  logic        write_back;
  logic        write_state_now;
  logic        write_tokens_now;
  logic        write_drops_now;
  logic [35:0] tokens_word;
  logic [31:0] drops;
  logic [20:0] land_word;

  logic        landing_open;
  logic        decide_now;
  logic [1:0]  flag_read;
  logic [4:0]  entry_read;
  logic        flag_write;
  logic [1:0]  flag_data;

  // A register access or a scan step lands only outside a decision, and not
  // in the cycle before a refill can come.
  assign landing_open = !span && !refill_soon;

  // register access decode; the offset and data are held, the strobe is not
  logic op_write;

  always_ff @(posedge clk) begin
    if (reg_request) op_write <= reg_write;
  end

  logic op_entry, op_settings, op_control, op_depth, op_drops;
  logic [4:0] op_bucket;
  logic [2:0] op_kind;

  assign op_entry    = reg_offset[7:5] == 3'b000;
  assign op_settings = reg_offset[7:6] == 2'b01;
  assign op_control  = op_settings && !reg_offset[0];
  assign op_depth    = op_settings && reg_offset[0];
  assign op_drops    = reg_offset[7];
  assign op_bucket   = reg_offset[6] ? reg_offset[5:1] : reg_offset[4:0];
  assign op_kind     = op_drops ? KIND_DROPS : (reg_offset[0] ? KIND_DEPTH : KIND_CONTROL);

  logic land;
  assign land = state == Q_LAND && landing_open;

  // LUT RAM reads. The entry bucket is read at the hit entry except while a
  // register read of an entry bucket lands.
  assign flag_read  = flags[bucket];
  assign entry_read = entry_bucket[(state == Q_LAND && op_entry && !refill_soon) ? bucket : refill_entry];

  always_ff @(posedge clk) begin
    if (land && op_entry && op_write) entry_bucket[bucket] <= reg_data[4:0];
    if (flag_write) flags[bucket] <= flag_data;
  end

  // multiply step: high + (rate bit ? age : 0) + token bit, shifted right into low
  logic        stepping;
  logic        last_step;
  logic [31:0] operand;
  logic        carry_in;
  logic [31:0] carry_bits;
  logic [34:0] step_sum;

  assign stepping  = span && phase >= P_FIRST_STEP && phase <= P_LAST_STEP;
  assign last_step = phase == P_LAST_STEP;

  // The tokens word stays on the block RAM output through the steps, since
  // nothing else is read until P_READ_DROPS. Token bit k enters as the carry
  // of step k, picked a cycle ahead into a register because the block RAM
  // output and the pick would otherwise sit in front of the carry chain.
  always_comb begin
    for (int j = 0; j < 32; j++) operand[j] = low[0] && age[j];
    if (last_step) operand[17:0] = ram_data[35:18];
    carry_bits       = '0;
    carry_bits[4]    = ram_data[33];
    carry_bits[6:5]  = tokens_low[2:1];
    carry_bits[24:7] = ram_data[17:0];
  end

  always_ff @(posedge clk) carry_in <= carry_bits[phase];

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
  assign decide_now   = asked && (!span || phase == 5'd29 || phase[4:1] == 4'b1111 || !asked_eligible);

  // age at the refill, or at a scan step
  logic [32:0] age_now;
  assign age_now = refill_time - ram_data[32:0];

  assign write_back = span && enabled && asked_eligible;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      span             <= 1'b0;
      phase            <= '0;
      asked            <= 1'b0;
      verdict_valid    <= 1'b0;
      verdict_pass     <= 1'b0;
      write_state_now  <= 1'b0;
      write_tokens_now <= 1'b0;
      write_drops_now  <= 1'b0;
      committed        <= 1'b0;
      count_drop       <= 1'b0;
    end else begin
      verdict_valid    <= decide_now;
      verdict_pass     <= !span || !enabled || tokens_cover;
      phase            <= refill ? 5'd1 : (phase == 5'd31 ? phase : phase + 5'd1);
      asked            <= request || (asked && !decide_now);
      committed        <= decide_now ? asked_room && tokens_cover : committed;
      count_drop       <= decide_now ? write_back && !tokens_cover : count_drop;

      // write-back: state word, tokens word, then the drop counter
      write_state_now  <= decide_now && write_back;
      write_tokens_now <= write_state_now;
      write_drops_now  <= write_tokens_now && count_drop;
      span             <= refill || (span && !(decide_now && !write_back) &&
                                     !(write_tokens_now && !count_drop) && !write_drops_now);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      asked_eligible <= request_eligible;
      asked_room     <= request_room;
      asked_length   <= request_length;
    end
  end

  // datapath
  logic clear_refill_time;
  logic scan_start;

  assign clear_refill_time = (decide_now && !write_back) || write_state_now || state == Q_SCAN_SET;

  always_ff @(posedge clk) begin
    // refill time, zero whenever it is not in use because it drives the
    // state word's write data directly
    if (refill || scan_start)   refill_time <= time_count;
    else if (clear_refill_time) refill_time <= '0;

    if (phase == P_READ_CONTROL) {enabled, was_full} <= flag_read;

    if ((span && phase == P_AGE) || state == Q_SCAN_DATA) {age_wide, age} <= age_now;
    if (phase == P_AGE)          tokens_low <= ram_data[35:34];
    if (phase == P_FIRST_STEP)   depth      <= ram_data[18:0];

    if (span && phase == P_RATE) begin
      high <= '0;
      low  <= {1'b0, ram_data[20:0]};
    end else if (stepping) begin
      high <= step_sum[34:2];
      low  <= {step_sum[1], low[21:1]};
    end else if ((span && phase == P_TOKENS && was_capped) || (decide_now && !write_back) || write_state_now) begin
      low  <= '0;
    end

    // the compare is registered before it steers the tokens
    was_capped <= capped;
    if (span && phase == P_TOKENS) tokens_high <= was_capped ? depth : whole;

    // the tokens word is staged after the state word has gone, since both
    // share the write data
    tokens_word <= write_state_now ? {committed ? left[18:0] : tokens_high, low[19:3]} : '0;
  end

  // The drop count rests at all ones, so its increment is zero on the write
  // data except in the cycle in which it is written.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) drops <= '1;
    else     drops <= (write_tokens_now && count_drop) ? ram_data[31:0] : '1;
  end

  // Write data: every source is zero outside its own write.
  assign ram_write_data = {low[2:0], refill_time} | tokens_word |
                          {4'd0, drops + 32'd1} | {15'd0, land_word};

  // The write address comes from a register, so the landing decision
  // reaches only the write enable.
  logic [2:0] write_kind;

  always_ff @(posedge clk) begin
    write_kind <= decide_now ? KIND_STATE : write_state_now ? KIND_TOKENS :
                  write_tokens_now ? KIND_DROPS : op_kind;
  end

  assign ram_write         = write_state_now || write_tokens_now || write_drops_now ||
                             (land && op_write && !op_entry);
  assign ram_write_address = {1'b0, write_kind, bucket};

  // read address: the next phase's word during a decision, else the access
  // or the scan step
  logic [2:0] read_kind;

  always_ff @(posedge clk) begin
    if (refill)
      read_kind <= KIND_CONTROL;
    else if (span)
      case (phase)
        P_READ_CONTROL: read_kind <= KIND_STATE;
        P_READ_STATE:   read_kind <= KIND_DEPTH;
        P_READ_DEPTH:   read_kind <= KIND_TOKENS;
        default:        read_kind <= KIND_DROPS;
      endcase
    else
      read_kind <= (state == Q_PREPARE || state == Q_LAND) ? op_kind : KIND_STATE;
  end

  assign ram_read_address = {1'b0, read_kind, bucket};

  always_comb begin
    ram_read = 1'b0;
    if (span) ram_read = phase == P_READ_CONTROL || phase == P_READ_STATE || phase == P_READ_DEPTH ||
                         phase == P_READ_TOKENS || phase == P_READ_DROPS;
    else      ram_read = (land && !op_write && !op_entry) || (state == Q_SCAN_READ && landing_open);
  end

  // flags: the write-back clears full, a settings write, a scan step and the
  // sweep set it
  logic clear_enables;

  always_comb begin
    flag_write = 1'b0;
    flag_data  = {flag_read[1], 1'b1};
    if (write_state_now) begin
      flag_write = 1'b1;
      flag_data  = {enabled, 1'b0};
    end else if (land && op_write && (op_control || op_depth)) begin
      flag_write = 1'b1;
      if (op_control) flag_data[1] = reg_data[31];
    end else if (state == Q_SCAN_SET && age_wide) begin
      flag_write = 1'b1;
    end else if (state == Q_SWEEP) begin
      flag_write = 1'b1;
      if (clear_enables) flag_data[1] = 1'b0;
    end
  end

  // sequencer
  logic       pending;
  logic       scan_due;
  logic       scan_tick;
  logic [4:0] scan_index;

  logic op_complete;

  assign op_complete = (land && (op_write || op_entry)) || state == Q_READ_DATA;
  assign scan_start  = state == Q_IDLE && !pending && scan_due && !span && !refill;

  // Every bucket is visited once in 32 x 2^14 cycles, well inside the 2^20
  // that the full flag allows.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= Q_SWEEP;
      bucket     <= '0;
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
          bucket     <= scan_index;
          scan_index <= scan_index + 5'd1;
          if (bucket == 5'd31) state <= Q_IDLE;
        end
        Q_IDLE: begin
          if (pending && !span && !refill) begin
            bucket <= op_bucket;
            state  <= Q_PREPARE;
          end else if (scan_start) begin
            bucket <= scan_index;
            state  <= Q_SCAN_READ;
          end
        end
        Q_PREPARE: state <= Q_LAND;
        Q_LAND: begin
          if (landing_open) begin
            if (op_write || op_entry) begin
              reg_done <= 1'b1;
              state    <= Q_IDLE;
            end else begin
              state <= Q_READ_WAIT;
            end
          end
        end
        Q_READ_WAIT: state <= Q_READ_DATA;
        Q_READ_DATA: begin
          reg_done <= 1'b1;
          state    <= Q_IDLE;
        end
        Q_SCAN_READ: if (landing_open) state <= Q_SCAN_WAIT;
        Q_SCAN_WAIT: state <= Q_SCAN_DATA;
        Q_SCAN_DATA: state <= Q_SCAN_SET;
        Q_SCAN_SET: begin
          scan_index <= scan_index + 5'd1;
          state      <= Q_IDLE;
        end
        default: state <= Q_IDLE;
      endcase

      // A refill cancels an access or scan step that has not landed, and the
      // bucket of the hit entry takes its place. The access starts again
      // after the write-back.
      if (refill && state != Q_SWEEP) begin
        bucket <= entry_read;
        if (state != Q_READ_WAIT && state != Q_READ_DATA) state <= Q_IDLE;
      end
    end
  end

  always_ff @(posedge clk or posedge rst_settings) begin
    if (rst_settings) clear_enables <= 1'b1;
    else              clear_enables <= clear_enables && !(state == Q_SWEEP && bucket == 5'd31);
  end

  // landing data, masked to the word's own field and zero outside a landing
  always_ff @(posedge clk) begin
    if (refill || land || (state != Q_PREPARE && state != Q_LAND)) begin
      land_word <= '0;
    end else if (state == Q_PREPARE && op_write && op_settings) begin
      land_word[18:0]  <= reg_data[18:0];
      land_word[20:19] <= op_control ? reg_data[20:19] : 2'b00;
    end
  end

  // register read data
  logic read_enable_bit;

  always_ff @(posedge clk) begin
    if (land) read_enable_bit <= flag_read[1] && op_control;
    if (state == Q_READ_DATA)                       reg_word <= {ram_data[31] | read_enable_bit, ram_data[30:0]};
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

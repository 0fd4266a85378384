// Behavioural board wiring of one link direction: serializer, forwarded
// clock and deserializer, with symbol corruption that follows the sender's
// gearbox so a chosen start, end or data symbol can be hit.
module link_wire
  import link_pkg::*;
(
  input  logic       tx_word_clk,
  input  logic       tx_bit_clk,
  input  logic       tx_clock_on,
  input  logic [3:0] tx_bits0,
  input  logic [3:0] tx_bits1,
  input  logic [2:0] gear_phase,
  input  logic [9:0] gear_code0,
  output logic       rx_clk,
  output logic [1:0] rx_bits0,
  output logic [1:0] rx_bits1
);

  localparam int FILL_BITS = 40;

  localparam int FAULT_NONE = 0, FAULT_START = 1, FAULT_END = 2, FAULT_DATA = 3, FAULT_GARBAGE = 4;

  int     fault = FAULT_NONE;
  int     faults_done = 0;
  int     garbage_cycles = 0;
  bit     cut = 0;

  // lane 1 this many bits behind lane 0, or lane 0 behind for a negative
  // value, from the next time the clock starts
  int     skew_bits = 0;

  bit     lanes [2][$];
  longint pushed = 0;
  longint popped = 0;

  // Forwarded clock, gated between its edges. The queue below delays the
  // bits behind the clock, but on a board the clock and data travel
  // together, so a clock that stops at the sender still carries the bits
  // launched before it stopped. The gate stays open until they are out. A
  // cut stops both at once.
  logic gate = 1'b0;
  always @(negedge tx_bit_clk) gate <= !cut && (tx_clock_on || lanes[0].size() >= 2 || lanes[1].size() >= 2);
  assign rx_clk = tx_bit_clk && gate;

  task automatic arm(input int kind);
    fault = kind;
  endtask

  // sender's symbol stream on lane 0
  logic [2:0] prev_phase = '0;
  logic [9:0] prev_code  = '0;
  bit         in_frame = 0;
  int         data_count = 0;
  longint     pending_at = -1;
  logic [9:0] pending_code;

  function automatic logic [9:0] same_weight_data(input logic [9:0] code);
    logic [8:0] kd;
    logic       rd;
    logic [9:0] other;
    kd = decode_8b10b(code);
    rd = encode_8b10b(kd[7:0], 1'b0, 1'b0) == code ? 1'b0 : 1'b1;
    for (int i = 1; i < 256; i++) begin
      other = encode_8b10b(kd[7:0] ^ 8'(i), 1'b0, rd);
      if (ones(other) == ones(code)) return other;
    end
    return code;
  endfunction

  always @(posedge tx_word_clk) begin
    logic [8:0] kd;
    longint     start;
    if (cut || (!tx_clock_on && lanes[0].size() < 2 && lanes[1].size() < 2)) begin
      lanes[0].delete();
      lanes[1].delete();
      pushed = 0;
      popped = 0;
      pending_at = -1;
    end else if (tx_clock_on) begin
      if (lanes[0].size() == 0 && pushed == 0) begin
        for (int i = 0; i < FILL_BITS + (skew_bits < 0 ? -skew_bits : 0); i++) lanes[0].push_back(0);
        for (int i = 0; i < FILL_BITS + (skew_bits > 0 ? skew_bits : 0); i++) lanes[1].push_back(0);
        pushed = lanes[0].size();
      end

      // a symbol starts in this group at bit 0 (phase 0) or bit 2 (phase 2)
      start = -1;
      if (prev_phase == 3'd0) start = pushed;
      if (prev_phase == 3'd2) start = pushed + 2;

      for (int i = 0; i < 4; i++) begin
        lanes[0].push_back(tx_bits0[i]);
        lanes[1].push_back(garbage_cycles > 0 ? !tx_bits1[i] : tx_bits1[i]);
      end
      pushed += 4;
      if (garbage_cycles > 0) garbage_cycles--;

      if (start >= 0) begin
        kd = decode_8b10b(prev_code);
        if (kd == {1'b1, SYM_SOF}) begin
          in_frame = 1;
          data_count = 0;
          if (fault == FAULT_START) begin
            pending_at = start; pending_code = prev_code ^ 10'h008; fault = FAULT_NONE; faults_done++;
          end
        end else if (kd == {1'b1, SYM_EOF}) begin
          in_frame = 0;
          if (fault == FAULT_END) begin
            pending_at = start; pending_code = prev_code ^ 10'h008; fault = FAULT_NONE; faults_done++;
          end
        end else if (!kd[8] && in_frame) begin
          data_count++;
          if (fault == FAULT_DATA && data_count == 10) begin
            pending_at = start; pending_code = same_weight_data(prev_code); fault = FAULT_NONE; faults_done++;
          end
        end
      end

      if (fault == FAULT_GARBAGE) begin
        garbage_cycles = 4000;
        fault = FAULT_NONE;
        faults_done++;
      end

      // rewrite a symbol once all its bits are queued
      if (pending_at >= 0 && pushed >= pending_at + 10) begin
        if (pending_at >= popped) begin
          logic [9:0] was;
          for (int i = 0; i < 10; i++) was[i] = lanes[0][pending_at - popped + i];
          $display("%t wire: rewrite at %0d (popped %0d pushed %0d size %0d) %b -> %b", $realtime, pending_at, popped, pushed, lanes[0].size(), was, pending_code);
          for (int i = 0; i < 10; i++) lanes[0][pending_at - popped + i] = pending_code[i];
        end else $display("%t wire: too late", $realtime);
        pending_at = -1;
      end
    end
    prev_phase = gear_phase;
    prev_code  = gear_code0;
  end

  always @(posedge rx_clk) begin
    if (lanes[0].size() >= 2) popped += 2;
    for (int l = 0; l < 2; l++) begin
      logic [1:0] two;
      two = '0;
      if (lanes[l].size() >= 2) begin
        two[0] = lanes[l].pop_front();
        two[1] = lanes[l].pop_front();
      end
      if (l == 0) rx_bits0 <= two;
      else        rx_bits1 <= two;
    end
  end

endmodule

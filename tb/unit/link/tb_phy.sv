// Transmit gearing, bit-serial wire, lane alignment, clock monitor and deskew
module tb_phy;
  import link_pkg::*;

  // far end transmits on its own word clock, the forwarded bit clock is rx_clk
  logic clk_tx = 0;
  logic clk_bit = 0;
  logic clk_rx_word = 0;
  logic rst = 1;
  logic bit_clock_on = 1;

  int   rx_half_period_ps = 4000;

  initial forever begin
    #2000 clk_bit = bit_clock_on ? ~clk_bit : clk_bit;
  end
  always @(posedge clk_bit) clk_tx <= ~clk_tx;
  initial forever #(rx_half_period_ps * 1ps) clk_rx_word = ~clk_rx_word;

  // symbol source: five idle frames, every fourth with the marker, then counting data
  logic      request;
  sym_pair_t tx_pair;
  int        tx_count = 0;
  sym_pair_t sent [$];

  function automatic sym_pair_t source(input int n);
    sym_pair_t p;
    int slot;
    logic [7:0] comma;
    slot = n % 40;
    comma = ((n / 40 * 5 + slot / 4) % 4 == 0) ? SYM_MRK : SYM_COM;
    if (slot < 20) begin
      case (slot % 4)
        0: p = '{k1: 1, d1: comma, k0: 1, d0: comma};
        1: p = '{k1: 1, d1: SYM_CRD, k0: 1, d0: SYM_CRD};
        default: p = '{k1: 0, d1: 8'(n >> 8), k0: 0, d0: 8'(n)};
      endcase
    end else begin
      p = '{k1: 0, d1: 8'(n >> 8), k0: 0, d0: 8'(n)};
    end
    return p;
  endfunction

  always @(posedge clk_tx or posedge rst)
    if (rst) tx_pair <= source(0);
    else if (request) begin
      tx_pair <= source(tx_count + 1);
      sent.push_back(source(tx_count + 1));
      tx_count <= tx_count + 1;
    end

  logic [3:0] tx_bits0, tx_bits1;

  link_tx_gear gear (.clk_lw(clk_tx), .rst_lw(rst), .request(request), .pair(tx_pair),
                     .tx_bits0(tx_bits0), .tx_bits1(tx_bits1));

  // wire: 4 bits per word clock in, 2 bits per forwarded clock cycle out
  bit wire0 [$];
  bit wire1 [$];
  logic [1:0] rx_bits0, rx_bits1;

  always @(posedge clk_tx)
    for (int i = 0; i < 4; i++) begin
      wire0.push_back(tx_bits0[i]);
      wire1.push_back(tx_bits1[i]);
    end

  always @(posedge clk_bit) begin
    if (wire0.size() >= 2) begin rx_bits0[0] <= wire0.pop_front(); rx_bits0[1] <= wire0.pop_front(); end
    if (wire1.size() >= 2) begin rx_bits1[0] <= wire1.pop_front(); rx_bits1[1] <= wire1.pop_front(); end
  end

  // receiver
  logic clock_ok, lw_rx_rst;
  logic [1:0] aligned, lane_valid, lane_pop;
  logic [9:0] lane_code [2];
  logic       pair_valid, deskewed, slip;
  sym_pair_t  pair;
  logic [1:0] pair_error;

  link_rx_clock monitor (.rx_clk(clk_bit), .clk_lw(clk_rx_word), .rst_lw(rst), .hold(1'b0),
                         .clock_ok(clock_ok), .lw_rx_rst(lw_rx_rst));

  link_rx_lane lane0 (.rx_clk(clk_bit), .rx_bits(rx_bits0),
                      .clk_lw(clk_rx_word), .rst_lw(lw_rx_rst), .pop(lane_pop[0]),
                      .head_valid(lane_valid[0]), .head_code(lane_code[0]));
  link_rx_lane lane1 (.rx_clk(clk_bit), .rx_bits(rx_bits1),
                      .clk_lw(clk_rx_word), .rst_lw(lw_rx_rst), .pop(lane_pop[1]),
                      .head_valid(lane_valid[1]), .head_code(lane_code[1]));

  link_rx_deskew deskew (.clk_lw(clk_rx_word), .rst_lw(lw_rx_rst), .lane_valid(lane_valid),
                         .lane_code(lane_code), .lane_pop(lane_pop), .pair_valid(pair_valid),
                         .pair(pair), .pair_error(pair_error), .deskewed(deskewed), .slip(slip));

  // compare: find the first received data pair in the sent list, then match in order
  int matched = 0, errors = 0, index = -1, code_errors = 0, slips = 0;

  int clock_drops = 0;
  logic clock_ok_seen = 0;

  // cycles that a marker waited for the other lane's before they met
  int marker_wait_peak = 0;
  always @(posedge clk_rx_word)
    if (!deskewed && deskew.markers_meet && int'(deskew.waited) > marker_wait_peak)
      marker_wait_peak = int'(deskew.waited);

  always @(posedge clk_rx_word) begin
    clock_ok_seen <= clock_ok;
    if (clock_ok_seen && !clock_ok && !rst) clock_drops++;
    if (slip) slips++;
    if (pair_valid) begin
      if (pair_error != 0 && index >= 0) code_errors++;
      if (index < 0) begin
        for (int i = 0; i < sent.size(); i++)
          if (index < 0 && sent[i] == pair && !pair.k0) index = i;
        if (index >= 0) begin
          for (int i = 0; i < index; i++) void'(sent.pop_front());
          index = 0;
        end
      end
      if (index >= 0) begin
        if (sent.size() == 0 || sent[0] != pair) begin
          errors++;
          if (errors < 5) $display("mismatch at %0d: got %h want %h", matched, pair, sent.size() ? sent[0] : '0);
        end else matched++;
        if (sent.size() != 0) void'(sent.pop_front());
      end
    end
  end

  // restarts sender and receiver with lane 1 skew bits behind lane 0, or lane 0 behind for a negative skew
  task automatic restart(input int offset, input int skew, input int half_ps);
    rst = 1;
    rx_half_period_ps = half_ps;
    wire0.delete();
    wire1.delete();
    for (int i = 0; i < offset + (skew < 0 ? -skew : 0); i++) wire0.push_back(0);
    for (int i = 0; i < offset + (skew > 0 ? skew : 0); i++) wire1.push_back(0);
    sent.delete();
    index = -1;
    #100ns rst = 0;
  endtask

  task automatic run_case(input string name, input int offset, input int skew, input int half_ps);
    int before_matched, before_errors;
    restart(offset, skew, half_ps);
    before_matched = matched;
    before_errors = errors + code_errors + slips;
    #60us;
    $display("%s: %0d pairs matched, %0d mismatches, %0d code errors, %0d slips, %0d clock drops", name,
             matched - before_matched, errors, code_errors, slips, clock_drops);
    if (clock_drops != 0) errors++;
    clock_drops = 0;
    if (matched - before_matched < 2800) errors++;
  endtask

  int failures = 0, cases = 0;

  initial begin
    run_case("offset 7 skew 3, 0 ppm", 7, 3, 4000);
    cases++; if (errors + code_errors + slips != 0) failures++;
    errors = 0; code_errors = 0; slips = 0;
    run_case("offset 0 skew 12, +300 ppm", 0, 12, 3999);
    cases++; if (errors + code_errors + slips != 0) failures++;
    errors = 0; code_errors = 0; slips = 0;
    run_case("offset 4 skew 0, -300 ppm", 4, 0, 4001);
    cases++; if (errors + code_errors + slips != 0) failures++;
    errors = 0; code_errors = 0; slips = 0;
    run_case("offset 9 skew 1, +1% sweeping every sampling phase", 9, 1, 3960);
    cases++; if (errors + code_errors + slips != 0) failures++;
    errors = 0; code_errors = 0; slips = 0;
    run_case("offset 2 skew 0, 0 ppm", 2, 0, 4000);
    cases++; if (errors + code_errors + slips != 0) failures++;

    // stopped clock: detected well inside a microsecond, then recovery
    errors = 0; code_errors = 0; slips = 0;
    begin
      realtime t0;
      bit_clock_on = 0;
      t0 = $realtime;
      wait (!clock_ok);
      $display("clock loss seen after %0t", $realtime - t0);
      cases++; if ($realtime - t0 > 1us) failures++;
      #5us bit_clock_on = 1;
      index = -1;
      sent.delete();
      wire0.delete(); wire1.delete();
      wait (clock_ok);
      #40us;
      $display("after restart: %0d mismatches, %0d code errors, deskewed %0d", errors, code_errors, deskewed);
      cases++; if (errors != 0 || !deskewed) failures++;
    end

    // Constant skews of up to three symbol times (30 bits) either way, each
    // from 20 start offsets, which move the lanes' first symbols against the
    // release of the receive reset. Each run must deskew on the same idle frame
    // and deliver the stream.
    begin
      int sweep_runs, sweep_failures, skew_failures;
      sweep_runs = 0;
      sweep_failures = 0;
      marker_wait_peak = 0;
      clock_drops = 0;
      for (int skew = -30; skew <= 30; skew++) begin
        skew_failures = 0;
        for (int offset = 0; offset < 40; offset += 2) begin
          int before_matched;
          errors = 0; code_errors = 0; slips = 0;
          restart(offset, skew, (sweep_runs % 3 == 0) ? 4000 : (sweep_runs % 3 == 1) ? 3999 : 4001);
          before_matched = matched;
          #10us;
          sweep_runs++;
          if (errors + code_errors + slips + clock_drops != 0 || matched - before_matched < 150 || !deskewed) begin
            skew_failures++;
            if (sweep_failures + skew_failures <= 10)
              $display("skew %0d offset %0d: %0d pairs matched, %0d mismatches, %0d code errors, %0d slips", skew,
                       offset, matched - before_matched, errors, code_errors, slips);
          end
          clock_drops = 0;
        end
        sweep_failures += skew_failures;
        if (skew_failures != 0) $display("skew %0d bits: %0d of 20 runs failed", skew, skew_failures);
      end
      $display("skew sweep: %0d runs, %0d failed, longest marker wait %0d cycles", sweep_runs, sweep_failures,
               marker_wait_peak);
      cases++; if (sweep_failures != 0) failures++;
    end

    $display("%0d passed, %0d failed", cases - failures, failures);
    $finish;
  end

endmodule

// Unit testbench for lutram_fifo and cdc_pulse between two unrelated clocks
module tb_lutram_fifo;

  parameter int SEED = 1;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  always #4.0   wr_clk = ~wr_clk;
  always #4.013 rd_clk = ~rd_clk;

  logic       wr_en = 0;
  logic [9:0] wr_data = '0;
  logic       wr_full;
  logic       rd_en = 0;
  logic       rd_valid;
  logic [9:0] rd_data;

  lutram_fifo #(.WIDTH(10), .DEPTH_BITS(4)) dut (.*);

  logic src_pulse = 0, dst_pulse;
  cdc_pulse pulse (.src_clk(wr_clk), .src_rst(wr_rst), .src_pulse(src_pulse),
                   .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_pulse(dst_pulse));

  int written = 0, read = 0, errors = 0, pulses_in = 0, pulses_out = 0;
  logic [9:0] next_expected = '0;

  logic [9:0] write_count = '0;
  int pulse_gap = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst) begin
      if (wr_en && !wr_full) begin written++; write_count = write_count + 1'b1; end
      wr_en   <= ($urandom_range(0, 2) != 0) && written < 20000;
      wr_data <= write_count;

      src_pulse <= 0;
      if (pulse_gap > 0) pulse_gap--;
      else if (written < 20000 && $urandom_range(0, 3) == 0) begin src_pulse <= 1; pulses_in++; pulse_gap = 4; end
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst) begin
      rd_en <= ($urandom_range(0, 3) != 0);
      if (rd_en && rd_valid) begin
        if (rd_data != next_expected) begin
          $display("%t ERROR got %h expected %h", $time, rd_data, next_expected); errors++;
        end
        next_expected = rd_data + 1'b1;
        read++;
      end
      if (dst_pulse) pulses_out++;
    end
  end

  initial begin
    void'($urandom(SEED));
    repeat (10) @(posedge wr_clk);
    wr_rst = 0; rd_rst = 0;
    wait (written >= 20000);
    repeat (100) @(posedge rd_clk);
    $display("lutram_fifo: written %0d read %0d pulses %0d/%0d errors %0d", written, read, pulses_in, pulses_out, errors);
    if (errors == 0 && read == written && pulses_in == pulses_out) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule

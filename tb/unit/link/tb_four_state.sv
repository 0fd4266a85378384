// Four-state check of link_port in Icarus: after reset no control output is unknown.
// The XOR reduction stands in for $isunknown, which Icarus gets wrong above 32 bits.
`timescale 1ns / 1ps
module tb_four_state;
  logic clk_lw = 0, rx_clk = 0, clk_core = 0;
  logic rst_lw = 1, rst_core = 1;

  always #4.0 clk_lw = ~clk_lw;
  always #2.0 rx_clk = ~rx_clk;
  always #5.5 clk_core = ~clk_core;

  logic [3:0]  tx_bits0, tx_bits1;
  logic        tx_clock_on;
  logic [35:0] ib_rd_word;
  logic [13:0] ib_commit_ptr;
  logic        ib_core_ready, eb_room, eb_ready, eb_drop_abort, eb_drop_full, port_up, rb_done;
  logic [10:0] eb_free_words;
  logic [7:0]  cnt_event;
  logic [31:0] rb_rdata;

  link_port #(.PORT(4)) dut (
    .clk_lw(clk_lw), .rst_lw(rst_lw), .rst_ctrl(rst_lw),
    .tx_bits0(tx_bits0), .tx_bits1(tx_bits1), .tx_clock_on(tx_clock_on),
    .rx_clk(rx_clk), .rx_bits0(2'b01), .rx_bits1(2'b10),
    .clk_core(clk_core), .rst_core(rst_core),
    .ib_rd_en(1'b0), .ib_rd_addr(13'd0), .ib_rd_word(ib_rd_word),
    .ib_commit_ptr(ib_commit_ptr), .ib_release_ptr(14'd0), .ib_core_ready(ib_core_ready),
    .eb_xb_valid(1'b0), .eb_xb_word(36'd0), .eb_room(eb_room), .eb_free_words(eb_free_words),
    .eb_ready(eb_ready), .eb_drop_abort(eb_drop_abort), .eb_drop_full(eb_drop_full),
    .port_up(port_up), .cnt_event(cnt_event),
    .rb_addr(6'h08), .rb_wdata(32'd0), .rb_write(1'b0), .rb_read(1'b1),
    .rb_rdata(rb_rdata), .rb_done(rb_done)
  );

  integer unknown = 0;
  integer samples = 0;

  initial begin
    #100;
    @(negedge clk_lw) rst_lw = 0;
    @(negedge clk_core) rst_core = 0;
    #200;
    repeat (2000) begin
      @(negedge clk_lw);
      samples = samples + 1;
      if ((^{tx_bits0, tx_bits1, tx_clock_on, rb_rdata, rb_done}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4) $display("%t word side: tx %b %b on %b rdata %h done %b", $realtime, tx_bits0, tx_bits1, tx_clock_on, rb_rdata, rb_done);
      end
      @(negedge clk_core);
      if ((^{ib_commit_ptr, ib_core_ready, eb_room, eb_free_words, eb_ready, eb_drop_abort,
             eb_drop_full, port_up, cnt_event}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4) $display("%t core side: %h %b %b %h %b %b %b %b %b", $realtime, ib_commit_ptr, ib_core_ready, eb_room,
                                  eb_free_words, eb_ready, eb_drop_abort, eb_drop_full, port_up, cnt_event);
      end
    end
    if (unknown != 0) $display("%0d samples with unknown outputs", unknown);
    $display("link_port four-state: %0d sample pairs after reset", samples);
    $display("%0d passed, %0d failed", unknown == 0 ? 1 : 0, unknown == 0 ? 0 : 1);
    $finish;
  end
endmodule

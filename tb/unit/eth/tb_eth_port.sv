// Unit testbench for eth_port: RGMII frames in, packets out of the ingress
// buffer, packets into the egress buffer, frames out on RGMII, with the
// register bus, the MAC lookup, MDIO, the counter events and a check of the
// policer's arithmetic against a copy of its buckets kept here.
module tb_eth_port;

  import rtr_pkg::*;

  localparam int PORT  = 2;
  localparam int IB_AW = 14;
  localparam int EB_AW = 12;
  localparam int IB_WORDS = 23 * 512;

  logic clk_core = 0, clk_eth = 0, rx_clk = 0;
  logic rst_core = 1, rst_eth = 1, rst_ctrl = 1;
  bit   rx_clock_on = 1;
  always #5.55  clk_core = ~clk_core;
  always #4.0   clk_eth  = ~clk_eth;
  always #4.002 if (rx_clock_on) rx_clk = ~rx_clk;

  logic [3:0]  rxd_rise = '0, rxd_fall = '0;
  logic        rxctl_rise = 0, rxctl_fall = 0;
  logic [3:0]  txd_rise, txd_fall;
  logic        txctl_rise, txctl_fall;
  logic        mdc, mdio_out, mdio_oe;
  logic        mdio_in = 1;
  logic        phy_rst_n;
  logic        phy_int_n = 1;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_write = 0, reg_read = 0;
  logic [31:0] reg_rdata;
  logic        reg_done;
  logic        ib_rd_en;
  logic [IB_AW-1:0] ib_rd_addr;
  logic [35:0] ib_rd_word;
  logic [IB_AW:0] ib_commit_ptr;
  logic [IB_AW:0] ib_release_ptr;
  logic        ib_core_ready;
  logic        eb_xb_valid = 0;
  logic [35:0] eb_xb_word = '0;
  logic        eb_room;
  logic [EB_AW:0] eb_free_words;
  logic        eb_ready;
  logic        mac_req;
  logic [10:0] mac_rid;
  logic        mac_ack = 0;
  logic [47:0] mac_addr = '0;
  logic        port_up;
  logic [11:0] cnt_event;

  eth_port #(.PORT(PORT)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("%t ERROR %s", $time, message);
    errors++;
  endtask

  // CRC-32, bit by bit, checked against the standard check value at start
  function automatic logic [31:0] crc32(input byte unsigned data [$]);
    logic [31:0] c = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      c ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  // counters
  int counts [12];
  always @(posedge clk_core) for (int c = 0; c < 12; c++) if (cnt_event[c]) counts[c]++;

  task automatic expect_counts(input int expected [8], input string what);
    for (int c = 0; c < 8; c++)
      if (counts[c] != expected[c]) fail($sformatf("%s: cause %0d counted %0d, expected %0d", what, c, counts[c], expected[c]));
  endtask

  // register bus, as the bridge drives it
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(posedge clk_eth);
    reg_addr <= address; reg_wdata <= data; reg_write <= write; reg_read <= !write;
    @(posedge clk_eth);
    reg_write <= 0; reg_read <= 0;
    while (!reg_done) begin
      @(posedge clk_eth);
      if (++waited > 20000) begin fail($sformatf("no done for %h", address)); break; end
    end
    result = reg_rdata;
  endtask

  task automatic reg_set(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  function automatic logic [15:0] settings(input int offset);
    return 16'h0400 + 16'(PORT * 64 + offset);
  endfunction

  function automatic logic [15:0] cam_word(input int entry, input int low);
    return 16'h1900 + 16'(PORT * 64 + entry * 2 + low);
  endfunction

  task automatic cam_set(input int entry, input logic [47:0] mac, input logic [10:0] rid, input bit valid);
    reg_set(cam_word(entry, 0), mac[47:16]);
    reg_set(cam_word(entry, 1), {valid, 4'h0, rid, mac[15:0]});
  endtask

  // destination MAC table: a fixed function of the routing ID
  function automatic logic [47:0] dest_of(input logic [10:0] rid);
    return {16'h0A00, 21'h0, rid};
  endfunction

  // The table port answers within 2 to 6 cycles when it is free. A slow
  // answer also waits for the other three ports and a register access.
  int mac_delay_max = 6;

  always @(posedge clk_core) begin
    mac_ack <= 0;
    if (mac_req && !mac_ack) begin
      repeat ($urandom_range(2, mac_delay_max)) @(posedge clk_core);
      mac_addr <= dest_of(mac_rid);
      mac_ack  <= 1;
    end
  end

  // RGMII receive driver
  task automatic rx_idle(input int cycles);
    repeat (cycles) begin
      @(negedge rx_clk);
      rxctl_rise <= 0; rxctl_fall <= 0; rxd_rise <= 4'h0; rxd_fall <= 4'h0;
    end
  endtask

  task automatic rx_frame(input byte unsigned frame [$], input int error_at = -1, input int preamble = 7,
                          input int gap = 12);
    byte unsigned line_bytes [$];
    for (int i = 0; i < preamble; i++) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (frame[i]) line_bytes.push_back(frame[i]);
    foreach (line_bytes[i]) begin
      @(negedge rx_clk);
      rxd_rise   <= line_bytes[i][3:0];
      rxd_fall   <= line_bytes[i][7:4];
      rxctl_rise <= 1;
      rxctl_fall <= (i == error_at + preamble + 1) ? 0 : 1;
    end
    rx_idle(gap);
  endtask

  // a frame with a good FCS
  function automatic void make_frame(output byte unsigned frame [$], input logic [47:0] source,
                                     input logic [15:0] kind, input byte unsigned payload [$]);
    logic [31:0] fcs;
    frame = {};
    for (int i = 0; i < 6; i++) frame.push_back(8'(48'h0102_0304_0506 >> (40 - 8 * i)));
    for (int i = 0; i < 6; i++) frame.push_back(source[47 - 8 * i -: 8]);
    frame.push_back(kind[15:8]);
    frame.push_back(kind[7:0]);
    foreach (payload[i]) frame.push_back(payload[i]);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
  endfunction

  function automatic void random_payload(output byte unsigned payload [$], input int length);
    payload = {};
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
  endfunction

  // expected ingress packets
  typedef struct { logic [10:0] rid; byte unsigned payload [$]; } packet_t;
  packet_t ingress_expected [$];
  int ingress_received = 0;

  // core side: stream every committed word and rebuild packets
  typedef logic [IB_AW:0] pointer_t;

  function automatic pointer_t advance(input pointer_t p);
    if (p[IB_AW-1:0] == IB_AW'(IB_WORDS - 1)) return {~p[IB_AW], {IB_AW{1'b0}}};
    return {p[IB_AW], p[IB_AW-1:0] + 1'b1};
  endfunction

  pointer_t issue_ptr, recv_ptr;
  // the read enable goes straight to the buffer here, without the core's
  // request register, so data returns one cycle sooner than the engines see
  localparam int RETURN = IB_READ_LATENCY - 1;

  logic [RETURN-1:0] tag;
  logic [35:0] header;
  int words_left;
  byte unsigned got [$];
  bit in_packet = 0;

  assign ib_rd_addr     = issue_ptr[IB_AW-1:0];
  assign ib_rd_en       = ib_core_ready && issue_ptr != ib_commit_ptr;
  assign ib_release_ptr = recv_ptr;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core || !ib_core_ready) begin
      issue_ptr <= '0; recv_ptr <= '0; tag <= '0; in_packet = 0;
    end else begin
      tag <= {tag[RETURN-2:0], ib_rd_en};
      if (ib_rd_en) issue_ptr <= advance(issue_ptr);
      if (tag[RETURN-1]) begin
        recv_ptr <= advance(recv_ptr);
        ingress_word(ib_rd_word);
      end
    end
  end

  task automatic ingress_word(input logic [35:0] w);
    if (!in_packet) begin
      if (w[35:32] != 4'b0001) begin fail($sformatf("ingress header expected, got %h", w)); return; end
      header = w; in_packet = 1; got = {};
      words_left = (int'(w[13:0]) + 3) / 4 - 1;
      return;
    end
    words_left--;
    if (words_left >= (int'(header[13:0]) + 3) / 4 - 3) begin
      if (w != '0) fail($sformatf("header word not zero: %h", w));
    end else begin
      int n = (w[33] && w[35:34] != 0) ? int'(w[35:34]) : 4;
      for (int i = 0; i < n; i++) got.push_back(w[31 - 8 * i -: 8]);
      if (w[33] != (words_left == 0)) fail($sformatf("end of packet flag wrong in %h", w));
    end
    if (words_left == 0) begin
      packet_t e;
      in_packet = 0;
      ingress_received++;
      if (ingress_expected.size() == 0) begin fail($sformatf("unexpected ingress packet %h of %0d bytes", header, got.size())); return; end
      e = ingress_expected.pop_front();
      if (header[31:21] != e.rid) fail($sformatf("routing ID %h, expected %h", header[31:21], e.rid));
      if (header[20:17] != 4'(PORT)) fail("source port wrong");
      if (int'(header[13:0]) != e.payload.size() + 12) fail($sformatf("length %0d, expected %0d", header[13:0], e.payload.size() + 12));
      if (got != e.payload) fail($sformatf("payload differs, %0d bytes: %p expected %p", got.size(), got[0:5], e.payload[0:5]));
    end
  endtask

  task automatic wait_ingress(input int count);
    int waited = 0;
    while (ingress_received < count && waited < 200000) begin @(posedge clk_core); waited++; end
    if (ingress_received < count) fail($sformatf("only %0d of %0d packets arrived", ingress_received, count));
    repeat (50) @(posedge clk_core);
  endtask

  // egress feeder
  task automatic send_packet(input logic [10:0] rid, input byte unsigned payload [$], input bit abort = 0);
    logic [35:0] words [$];
    int length = payload.size() + 12;
    words.push_back({4'b0001, rid, 4'd0, 3'd0, 14'(length)});
    words.push_back({4'b0000, 32'h1234_5678});
    words.push_back({4'b0000, 32'h9ABC_DEF0});
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] d = '0;
      int n = (payload.size() - i < 4) ? payload.size() - i : 4;
      for (int k = 0; k < n; k++) d[31 - 8 * k -: 8] = payload[i + k];
      words.push_back({i + 4 >= payload.size() ? {2'(n), 2'b10} : 4'b0000, d});
    end
    if (abort) begin
      words = words[0 : words.size() / 2];
      words.push_back({4'b0011, 32'h0});
    end
    foreach (words[i]) begin
      @(posedge clk_core);
      while (!eb_room) @(posedge clk_core);
      eb_xb_valid <= 1; eb_xb_word <= words[i];
      @(posedge clk_core);
      eb_xb_valid <= 0;
    end
  endtask

  // a word in every cycle that room allows, as the crossbar sends
  task automatic send_packet_fast(input logic [10:0] rid, input byte unsigned payload [$]);
    logic [35:0] words [$];
    words.push_back({4'b0001, rid, 4'd0, 3'd0, 14'(payload.size() + 12)});
    words.push_back({4'b0000, 32'h1234_5678});
    words.push_back({4'b0000, 32'h9ABC_DEF0});
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] d = '0;
      int n = (payload.size() - i < 4) ? payload.size() - i : 4;
      for (int k = 0; k < n; k++) d[31 - 8 * k -: 8] = payload[i + k];
      words.push_back({i + 4 >= payload.size() ? {2'(n), 2'b10} : 4'b0000, d});
    end
    foreach (words[i]) begin
      @(posedge clk_core);
      eb_xb_valid <= 0;
      while (!eb_room) @(posedge clk_core);
      eb_xb_valid <= 1; eb_xb_word <= words[i];
    end
    @(posedge clk_core);
    eb_xb_valid <= 0;
  endtask

  // transmit monitor
  typedef struct { logic [10:0] rid; byte unsigned payload [$]; } tx_expect_t;
  tx_expect_t tx_expected [$];
  int tx_frames = 0, tx_cut = 0, tx_gap = 100, tx_min_gap = 100;
  int tx_gaps [$];
  byte unsigned tx_bytes [$];
  bit tx_active = 0, tx_error = 0;
  logic [47:0] station = {32'h0200_0000, 16'h5200 + 16'(PORT)};
  logic [15:0] ethertype = 16'h88B5;

  always @(posedge clk_eth) begin
    if (txctl_rise) begin
      if (!tx_active) begin
        tx_bytes = {}; tx_error = 0;
        if (tx_frames > 0 && tx_gap < tx_min_gap) tx_min_gap = tx_gap;
        tx_gaps.push_back(tx_gap);
      end
      tx_active = 1;
      tx_bytes.push_back({txd_fall, txd_rise});
      if (!txctl_fall) tx_error = 1;
    end else begin
      if (tx_active) tx_check();
      tx_active = 0;
      tx_gap++;
    end
    if (txctl_rise) tx_gap = 0;
  end

  task automatic tx_check();
    byte unsigned body [$];
    tx_expect_t e;
    int n = tx_bytes.size();
    tx_frames++;
    if (tx_error) begin tx_cut++; void'(tx_expected.pop_front()); return; end
    for (int i = 0; i < 7; i++) if (tx_bytes[i] != 8'h55) begin fail("preamble"); return; end
    if (tx_bytes[7] != 8'hD5) begin fail("SFD"); return; end
    body = tx_bytes[8 : n - 1];
    if (body.size() < 64) fail($sformatf("frame of %0d bytes", body.size()));
    if (crc32(body[0 : body.size() - 5]) != {body[body.size() - 1], body[body.size() - 2], body[body.size() - 3], body[body.size() - 4]})
      fail("transmit FCS");
    if (tx_expected.size() == 0) begin fail("unexpected transmit frame"); return; end
    e = tx_expected.pop_front();
    for (int i = 0; i < 6; i++) begin
      if (body[i] != dest_of(e.rid)[47 - 8 * i -: 8]) fail("destination address");
      if (body[6 + i] != station[47 - 8 * i -: 8]) fail("source address");
    end
    if ({body[12], body[13]} != ethertype) fail("EtherType");
    for (int i = 0; i < body.size() - 18; i++) begin
      byte unsigned want = (i < e.payload.size()) ? e.payload[i] : 8'h00;
      if (body[14 + i] != want) begin fail($sformatf("payload byte %0d", i)); break; end
    end
    if (body.size() - 18 != ((e.payload.size() < 46) ? 46 : e.payload.size()))
      fail($sformatf("payload of %0d bytes for a packet of %0d", body.size() - 18, e.payload.size()));
  endtask

  task automatic wait_tx(input int count);
    int waited = 0;
    while (tx_frames < count && waited < 400000) begin @(posedge clk_eth); waited++; end
    if (tx_frames < count) fail($sformatf("only %0d of %0d frames sent", tx_frames, count));
    repeat (50) @(posedge clk_eth);
  endtask

  // MDIO PHY: register 3 of PHY 1 reads 0xBEEF, writes are recorded
  logic [63:0] mdio_bits;
  int          mdio_count = 0;
  logic [15:0] mdio_written;
  logic [15:0] mdio_reply = 16'hBEEF;

  always @(posedge mdc) begin
    if (mdio_oe) mdio_bits = {mdio_bits[62:0], mdio_out};
    mdio_count++;
    if (mdio_count == 47 && mdio_bits[11:10] == 2'b10) begin
      #20 mdio_in = 0;
    end else if (mdio_count >= 48 && mdio_count < 64 && mdio_bits[11:10] == 2'b10) begin
      #20 mdio_in = mdio_reply[15 - (mdio_count - 48)];
    end else if (mdio_count == 64) begin
      #20 mdio_in = 1;
    end
    if (mdio_count == 64) begin
      if (mdio_bits[29:28] == 2'b01) mdio_written = mdio_bits[15:0];
      mdio_count = 0;
    end
  end

  // MDC period and levels against clause 22 with the oscillator 100 ppm fast
  realtime mdc_rise = 0, mdc_fall = 0;
  int      mdc_cycles = 0;

  always @(posedge mdc) begin
    if (mdc_rise > 0 && $realtime - mdc_rise < 400.0 * 1.0001)
      fail($sformatf("MDC period %0.2f ns", $realtime - mdc_rise));
    if (mdc_fall > 0 && $realtime - mdc_fall < 160.0 * 1.0001)
      fail($sformatf("MDC low for %0.2f ns", $realtime - mdc_fall));
    mdc_rise = $realtime;
    mdc_cycles++;
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < 160.0 * 1.0001) fail($sformatf("MDC high for %0.2f ns", $realtime - mdc_rise));
    mdc_fall = $realtime;
  end


  // Policer buckets, kept from the policer's probes with the integer rules of
  // the specification. Every decision of the policer is compared with them.
  typedef struct {
    bit          enable;
    longint      rate, depth, tokens, stamp;
    bit          full;
    int unsigned drops;
  } bucket_t;

  localparam longint WRAP = 64'd1 << 33;
  localparam longint IDLE_FULL = 64'd1 << 32;

  bucket_t     buckets [32];
  int          entry_bucket [32];
  int          decided = 0, policed = 0, landed = 0;
  int          refill_bucket = -1;
  int          longest_verdict = 0;
  byte unsigned pending_payload [$][$];
  logic [10:0] pending_rid [$];
  longint      refill_seen = -1;

  initial for (int b = 0; b < 32; b++) buckets[b] = '{enable: 0, rate: 0, depth: 0, tokens: 0, stamp: 0, full: 1, drops: 0};

  always @(posedge rst_eth) for (int b = 0; b < 32; b++) buckets[b].full = 1;

  // the refill instant is the time count in the cycle the receiver takes byte 47
  always @(posedge clk_eth) if (dut.rx.refill) refill_seen = longint'(dut.policer.time_count);

  // cycles from the last byte taken to the commit or rollback
  int since_last = -1;
  always @(posedge clk_eth) begin
    if (since_last >= 0) since_last++;
    if (dut.rx.frame_byte && dut.rx.byte_last) since_last = 0;
    if ((dut.rx.wr_commit || dut.rx.wr_rollback) && since_last >= 0) begin
      if (since_last > longest_verdict) longest_verdict = since_last;
      if (since_last > 14) $display("%t verdict %0d cycles after the last byte", $time, since_last);
      since_last = -1;
    end
  end

  always @(posedge clk_eth) begin
    if (dut.policer.probe_landed) begin
      int offset;
      logic [31:0] data;
      offset = dut.policer.probe_land_offset;
      data   = dut.policer.probe_land_data;
      landed++;
      if (offset < 32) entry_bucket[offset] = data[4:0];
      else if (offset >= 8'h40 && offset < 8'h80 && offset[0] == 0) begin
        buckets[(offset - 8'h40) / 2].enable = data[31];
        buckets[(offset - 8'h40) / 2].rate   = data[20:0];
        buckets[(offset - 8'h40) / 2].full   = 1;
      end else if (offset >= 8'h40 && offset < 8'h80) begin
        buckets[(offset - 8'h41) / 2].depth = data[18:0];
        buckets[(offset - 8'h41) / 2].full  = 1;
      end else if (offset >= 8'h80 && offset < 8'hA0 && dut.policer.probe_land_clear) begin
        buckets[offset - 8'h80].drops = 0;
      end else fail($sformatf("landing at offset %h", offset));
      if (offset >= 8'h40 && offset < 8'h80 && dut.policer.span && (offset - 8'h40) / 2 == dut.policer.bucket)
        fail($sformatf("write to bucket %0d landed while its frame was decided", dut.policer.bucket));
    end

    // The frame's bucket is the entry bucket at the refill instant, after
    // any write that landed before it.
    if (dut.rx.refill) refill_bucket = entry_bucket[dut.policer.refill_entry];

    if (dut.policer.probe_decided) begin
      int          b;
      longint      t, length, capacity, refilled, age;
      bit          pass;
      b      = dut.policer.probe_bucket;
      t      = dut.policer.probe_refill_time;
      length = dut.policer.probe_length;
      decided++;
      if (t != refill_seen) fail($sformatf("refill time %0d, the receiver took byte 47 at %0d", t, refill_seen));
      if (b != refill_bucket) fail($sformatf("bucket %0d for entry %0d, expected %0d", b, dut.policer.probe_entry, refill_bucket));
      if (dut.policer.probe_enabled != buckets[b].enable) fail($sformatf("bucket %0d enable", b));
      capacity = buckets[b].depth << 20;
      age      = (t - buckets[b].stamp + WRAP) % WRAP;
      refilled = (buckets[b].full || age >= IDLE_FULL) ? capacity : buckets[b].tokens + buckets[b].rate * age;
      if (refilled > capacity) refilled = capacity;
      pass = !buckets[b].enable || refilled >= (length << 20);
      if (dut.policer.probe_pass != pass)
        fail($sformatf("bucket %0d: pass %0d, expected %0d (tokens %0d, length %0d)", b, dut.policer.probe_pass, pass, refilled, length));
      if (buckets[b].enable) begin
        buckets[b].stamp  = t;
        buckets[b].full   = 0;
        buckets[b].tokens = dut.policer.probe_committed ? refilled - (length << 20) : refilled;
        if (!pass) begin buckets[b].drops++; policed++; end
      end
      if (pending_rid.size() > 0) begin
        packet_t e;
        e.rid = pending_rid.pop_front();
        e.payload = pending_payload.pop_front();
        if (dut.policer.probe_committed) ingress_expected.push_back(e);
      end
    end
  end

  function automatic logic [15:0] policer_word(input int offset);
    return 16'h1A00 + 16'(PORT * 256 + offset);
  endfunction

  // a frame whose packet is expected only if the policer commits it
  task automatic policed_frame(input logic [47:0] source, input logic [10:0] rid, input int length, input int gap = 12);
    byte unsigned payload [$], frame [$];
    random_payload(payload, length);
    make_frame(frame, source, ethertype, payload);
    pending_rid.push_back(rid);
    pending_payload.push_back(payload);
    rx_frame(frame, -1, 7, gap);
  endtask

  // tests
  localparam logic [47:0] MAC_A = 48'h0050_C2AA_0001;
  localparam logic [47:0] MAC_B = 48'h0050_C2AA_0002;
  localparam logic [47:0] MAC_X = 48'h0050_C2AA_00FF;

  task automatic good_frame(input logic [47:0] source, input logic [10:0] rid, input int length);
    byte unsigned payload [$], frame [$];
    packet_t e;
    random_payload(payload, length);
    make_frame(frame, source, ethertype, payload);
    e.rid = rid; e.payload = payload;
    ingress_expected.push_back(e);
    rx_frame(frame);
  endtask

  int expected_counts [8] = '{default: 0};

  initial begin
    byte unsigned payload [$], frame [$];
    logic [31:0] value;
    static byte unsigned check [$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

    void'($urandom(7));
    if (crc32(check) != 32'hCBF4_3926) fail("testbench CRC");

    repeat (5) @(posedge clk_eth);
    rst_ctrl = 0;
    repeat (5) @(posedge clk_eth);
    rst_eth = 0; rst_core = 0;
    rx_idle(50);
    wait (ib_core_ready && eb_ready);
    repeat (20) @(posedge clk_core);

    // registers
    reg_access(0, settings(3), 0, value);
    if (value != 32'h88B5) fail("EtherType reset value");
    reg_access(0, settings(1), 0, value);
    if (value != 32'h0200_0000) fail("station MAC reset value");
    cam_set(3, MAC_A, 11'h123, 1);
    cam_set(7, MAC_B, 11'h456, 1);
    cam_set(9, MAC_B, 11'h7FF, 1);
    cam_set(12, MAC_X, 11'h001, 0);
    reg_access(0, cam_word(7, 1), 0, value);
    if (value != {1'b1, 4'h0, 11'h456, MAC_B[15:0]}) fail($sformatf("CAM readback %h", value));
    reg_access(0, cam_word(7, 0), 0, value);
    if (value != MAC_B[47:16]) fail($sformatf("CAM readback high %h", value));
    if (!port_up) fail("port not up after reset");

    // good frames, shortest to jumbo
    $display("%t good frames", $time);
    good_frame(MAC_A, 11'h123, 46);
    good_frame(MAC_B, 11'h456, 47);
    good_frame(MAC_A, 11'h123, 48);
    good_frame(MAC_A, 11'h123, 49);
    good_frame(MAC_B, 11'h456, 1500);
    good_frame(MAC_A, 11'h123, 9198);
    wait_ingress(6);
    expected_counts[0] = 6;
    expect_counts(expected_counts, "good frames");

    // FCS error
    $display("%t bad frames", $time);
    random_payload(payload, 100);
    make_frame(frame, MAC_A, 16'h88B5, payload);
    frame[40] ^= 8'h10;
    rx_frame(frame);
    // short: 60 bytes with a good FCS
    random_payload(payload, 42);
    make_frame(frame, MAC_A, 16'h88B5, payload);
    rx_frame(frame);
    // too long: 9,217 bytes
    random_payload(payload, 9199);
    make_frame(frame, MAC_A, 16'h88B5, payload);
    rx_frame(frame);
    // RX_ER inside the frame
    random_payload(payload, 200);
    make_frame(frame, MAC_A, 16'h88B5, payload);
    rx_frame(frame, 100);
    // unknown source, and an entry that is not valid
    random_payload(payload, 100);
    make_frame(frame, 48'h0050_C2BB_0001, 16'h88B5, payload);
    rx_frame(frame);
    make_frame(frame, MAC_X, 16'h88B5, payload);
    rx_frame(frame);
    // EtherType mismatch, and a tagged frame
    make_frame(frame, MAC_A, 16'h0800, payload);
    rx_frame(frame);
    make_frame(frame, MAC_A, 16'h8100, payload);
    rx_frame(frame);
    // no preamble before the delimiter is not a frame
    make_frame(frame, MAC_A, 16'h88B5, payload);
    rx_frame(frame, -1, 0);
    // a good one after all of them
    good_frame(MAC_B, 11'h456, 64);
    wait_ingress(7);
    expected_counts[0] = 7; expected_counts[2] = 1; expected_counts[3] = 2; expected_counts[4] = 1;
    expected_counts[6] = 2; expected_counts[7] = 2;
    expect_counts(expected_counts, "bad frames");

    // back-to-back minimum frames with the shortest gap the receiver must take
    $display("%t back-to-back minimum frames", $time);
    for (int i = 0; i < 40; i++) begin
      packet_t e;
      random_payload(payload, 46);
      make_frame(frame, i % 2 ? MAC_A : MAC_B, 16'h88B5, payload);
      e.rid = i % 2 ? 11'h123 : 11'h456; e.payload = payload;
      ingress_expected.push_back(e);
      rx_frame(frame, -1, 7, 8);
    end
    wait_ingress(47);
    expected_counts[0] = 47;
    expect_counts(expected_counts, "back-to-back");

    // disabled port drops and counts no room
    $display("%t disabled port", $time);
    reg_set(settings(0), 0);
    repeat (10) @(posedge clk_core);
    if (port_up) fail("port up while disabled");
    random_payload(payload, 80);
    make_frame(frame, MAC_A, 16'h88B5, payload);
    rx_frame(frame);
    reg_set(settings(0), 1);
    good_frame(MAC_A, 11'h123, 80);
    wait_ingress(48);
    expected_counts[0] = 48; expected_counts[5] = 1;
    expect_counts(expected_counts, "disabled");

    // egress: padding, lengths, back to back
    $display("%t egress", $time);
    for (int n = 1; n <= 50; n += 7) begin
      tx_expect_t e;
      random_payload(payload, n);
      e.rid = 11'(n * 3); e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
    end
    begin
      tx_expect_t e;
      random_payload(payload, 1000);
      e.rid = 11'h321; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
      random_payload(payload, 9198);
      e.rid = 11'h322; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
    end
    wait_tx(10);
    if (tx_min_gap < 12) fail($sformatf("gap of %0d bytes between frames", tx_min_gap));
    $display("%t smallest transmit gap %0d bytes", $time, tx_min_gap);

    // an aborted packet is discarded, and only the core counts it
    random_payload(payload, 300);
    send_packet(11'h010, payload, 1);
    begin
      tx_expect_t e;
      random_payload(payload, 60);
      e.rid = 11'h011; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
    end
    wait_tx(11);
    expected_counts[1] = 11;
    expect_counts(expected_counts, "egress abort");

    // new station MAC and EtherType apply to both directions
    station = 48'h0250_C200_1234; ethertype = 16'h88B6;
    reg_set(settings(1), station[47:16]);
    reg_set(settings(2), {16'h0, station[15:0]});
    reg_set(settings(3), ethertype);
    begin
      tx_expect_t e;
      random_payload(payload, 100);
      e.rid = 11'h055; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
    end
    wait_tx(12);
    begin
      packet_t e;
      random_payload(payload, 70);
      make_frame(frame, MAC_A, 16'h88B6, payload);
      e.rid = 11'h123; e.payload = payload;
      ingress_expected.push_back(e);
      rx_frame(frame);
    end
    wait_ingress(49);
    expected_counts[0] = 49; expected_counts[1] = 12;
    expect_counts(expected_counts, "new settings");

    // MDIO
    $display("%t MDIO", $time);
    reg_set(settings(5), {4'h0, 2'b01, 5'd1, 5'd3, 16'h1357});
    reg_access(0, settings(6), 0, value);
    if (!value[31]) fail("MDIO not busy");
    repeat (3500) @(posedge clk_eth);
    if (mdio_written != 16'h1357) fail($sformatf("MDIO wrote %h", mdio_written));
    reg_set(settings(5), {4'h0, 2'b10, 5'd1, 5'd3, 16'h0});
    repeat (3500) @(posedge clk_eth);
    reg_access(0, settings(6), 0, value);
    if (value != 32'h0000_BEEF) fail($sformatf("MDIO read %h", value));
    if (mdc_cycles != 128) fail($sformatf("%0d MDC cycles in two operations", mdc_cycles));
    reg_set(settings(7), 1);
    @(posedge clk_eth);
    if (phy_rst_n) fail("PHY reset not driven");
    phy_int_n = 0;
    repeat (4) @(posedge clk_eth);
    reg_access(0, settings(7), 0, value);
    if (value != 32'h101) fail($sformatf("PHY control %h", value));
    reg_set(settings(7), 0);
    phy_int_n = 1;

    // lost receive clock in mid-frame
    $display("%t lost receive clock", $time);
    fork
      begin
        random_payload(payload, 600);
        make_frame(frame, MAC_A, 16'h88B6, payload);
        rx_frame(frame);
      end
      begin
        repeat (300) @(posedge clk_eth);
        rx_clock_on = 0;
        repeat (200) @(posedge clk_eth);
        rx_clock_on = 1;
      end
    join
    rx_idle(50);
    good_frame(MAC_A, 11'h123, 200);
    wait_ingress(50);
    expected_counts[0] = 50; expected_counts[4] = 2;
    expect_counts(expected_counts, "lost clock");

    // core reset with a frame arriving: dropped as no room, the next is fine
    $display("%t core reset", $time);
    fork
      begin
        random_payload(payload, 800);
        make_frame(frame, MAC_A, 16'h88B6, payload);
        rx_frame(frame);
      end
      begin
        repeat (200) @(posedge clk_core);
        rst_core = 1;
        repeat (16) @(posedge clk_core);
        rst_core = 0;
      end
    join
    wait (ib_core_ready);
    good_frame(MAC_B, 11'h456, 100);
    wait_ingress(51);
    expected_counts[0] = 51; expected_counts[5] = 2;
    expect_counts(expected_counts, "core reset");

    // a core reset while a frame leaves cuts it with TX_ER
    $display("%t core reset in mid-frame", $time);
    begin
      tx_expect_t e;
      random_payload(payload, 3000);
      e.rid = 11'h065; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
      wait (tx_active && tx_bytes.size() > 1000);
      @(posedge clk_core);
      rst_core = 1;
      repeat (16) @(posedge clk_core);
      rst_core = 0;
      wait (ib_core_ready && eb_ready);
      repeat (100) @(posedge clk_eth);
      if (tx_cut != 1) fail($sformatf("%0d frames cut with TX_ER after the core reset", tx_cut));
    end

    // Ethernet reset in mid-frame, both directions
    $display("%t Ethernet reset", $time);
    begin
      tx_expect_t e;
      random_payload(payload, 2000);
      e.rid = 11'h066; e.payload = payload;
      tx_expected.push_back(e);
    end
    fork
      send_packet(11'h066, payload);
      begin
        wait (tx_active && tx_bytes.size() > 100);
        random_payload(payload, 900);
        make_frame(frame, MAC_A, ethertype, payload);
        rx_frame(frame);
      end
      begin
        wait (tx_active && tx_bytes.size() > 500);
        @(posedge clk_eth);
        rst_eth = 1;
        repeat (16) @(posedge clk_eth);
        rst_eth = 0;
      end
    join
    wait (ib_core_ready && eb_ready);
    if (tx_cut != 2) fail($sformatf("%0d frames cut with TX_ER", tx_cut));
    good_frame(MAC_A, 11'h123, 64);
    wait_ingress(52);
    begin
      tx_expect_t e;
      random_payload(payload, 64);
      e.rid = 11'h067; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
    end
    wait_tx(tx_frames + 1);
    expected_counts[0] = 52; expected_counts[1] = 13;
    expect_counts(expected_counts, "Ethernet reset");

    // A frame whose preamble starts in the first clk_eth cycle after the
    // port's reset copies release must be received. Each reset comes after
    // a different number of receive cycles, so the receive clock divider is
    // at a different phase when the reset ends.
    $display("%t frames in the first cycle after Ethernet resets", $time);
    for (int n = 0; n < 16; n++) begin
      rx_idle(20 + n);
      @(posedge clk_eth);
      rst_eth = 1;
      repeat (16) @(posedge clk_eth);
      rst_eth = 0;
      @(negedge dut.rx_reset.held);
      good_frame(n % 2 ? MAC_A : MAC_B, n % 2 ? 11'h123 : 11'h456, 46);
      wait_ingress(53 + n);
    end
    expected_counts[0] = 68;
    expect_counts(expected_counts, "first cycle after Ethernet resets");

    // Packets that wait in the egress buffer leave 12 idle bytes apart, for
    // every length of the last word and with the lookups slowed down, because
    // the next lookup runs during the frame before. Short packets ahead of a
    // longer one leave it less time, which their padding makes up.
    $display("%t waiting frames", $time);
    begin
      static int lengths [] = '{60, 61, 62, 63, 64, 60, 100, 257, 1000, 1501, 1500, 1502, 1503, 13, 40, 41,
                                13, 13, 52, 53, 56, 13, 60, 61, 44, 1000, 24, 57, 58, 59, 13, 1503};
      int sent_before;
      sent_before = counts[1];
      for (int slow = 0; slow < 2; slow++) begin
        int first;
        mac_delay_max = slow ? 12 : 6;
        wait_tx(tx_frames);
        first = tx_gaps.size();
        foreach (lengths[i]) begin
          tx_expect_t e;
          random_payload(payload, lengths[i] - 12);
          e.rid = 11'(i * 5 + slow); e.payload = payload;
          tx_expected.push_back(e);
          send_packet_fast(e.rid, payload);
        end
        wait_tx(tx_frames + 1);
        wait (tx_expected.size() == 0);
        wait_tx(tx_frames);
        for (int i = first + 1; i < tx_gaps.size(); i++)
          if (tx_gaps[i] != 12) fail($sformatf("waiting frame %0d of %0d bytes left %0d idle bytes after the one before",
                                               i - first, lengths[i - first], tx_gaps[i]));
        if (tx_gaps.size() != first + lengths.size()) fail("waiting frames missing");
        $display("%t %0d waiting frames, lookups answered within %0d cycles", $time, tx_gaps.size() - first, mac_delay_max);
      end
      mac_delay_max = 6;
      repeat (100) @(posedge clk_core);
      expected_counts[1] = 13 + counts[1] - sent_before;
      if (counts[1] - sent_before != 2 * lengths.size()) fail($sformatf("cause 1 counted %0d waiting frames", counts[1] - sent_before));
      expect_counts(expected_counts, "waiting frames");
    end

    // A core reset drops a waiting packet whose lookup has already run. The
    // frame before it is cut, and the next packet, with another routing ID,
    // gets a lookup of its own.
    $display("%t core reset after a lookup ahead", $time);
    begin
      tx_expect_t e;
      int waited, cut_before;
      waited = 0;
      cut_before = tx_cut;
      mac_delay_max = 2;
      random_payload(payload, 400);
      e.rid = 11'h070; e.payload = payload;
      tx_expected.push_back(e);
      send_packet_fast(e.rid, payload);
      random_payload(payload, 100);
      send_packet_fast(11'h071, payload);
      while (!(dut.tx.lookup_state == 2'd2 && dut.tx.lookup_rid == 11'h071) && waited < 5000) begin
        @(posedge clk_eth);
        waited++;
      end
      if (waited == 5000) fail("no lookup ahead for the waiting packet");
      rst_core = 1;
      repeat (16) @(posedge clk_core);
      rst_core = 0;
      wait (ib_core_ready && eb_ready);
      repeat (100) @(posedge clk_eth);
      if (tx_cut != cut_before + 1) fail("the frame before the dropped packet was not cut");
      random_payload(payload, 100);
      e.rid = 11'h072; e.payload = payload;
      tx_expected.push_back(e);
      send_packet(e.rid, payload);
      wait_tx(tx_frames + 1);
      mac_delay_max = 6;
      expected_counts[1]++;
      expect_counts(expected_counts, "core reset after a lookup ahead");
    end

    // An Ethernet reset near the end of a frame either cuts it with TX_ER or
    // lets it leave whole, and cause 1 must count it exactly when it left
    // whole. The monitor sees the transmit register, one clk_eth cycle ahead
    // of the ODDRX1F at the pins. The reset lands 1 to 31 ns after the
    // monitor took the third last byte, so it sweeps the last FCS byte from
    // before its load to after it has passed the pins.
    $display("%t Ethernet reset at the end of a frame", $time);
    begin
      int line_length, cut_before, frames_before, sent_before, cut_total, miscounted;
      cut_total  = 0;
      miscounted = 0;
      for (int delay = 1; delay < 32; delay += 2) begin
        tx_expect_t e;
        bit whole;
        random_payload(payload, 60);
        e.rid = 11'(11'h080 + delay); e.payload = payload;
        tx_expected.push_back(e);
        line_length   = 8 + 14 + 60 + 4;
        cut_before    = tx_cut;
        frames_before = tx_frames;
        sent_before   = counts[1];
        send_packet(e.rid, payload);
        wait (tx_active && tx_bytes.size() == line_length - 2);
        #(delay * 1ns);
        rst_eth = 1;
        repeat (16) @(posedge clk_eth);
        rst_eth = 0;
        wait (ib_core_ready && eb_ready);
        repeat (100) @(posedge clk_core);
        whole = tx_frames == frames_before + 1 && tx_cut == cut_before;
        if (tx_cut != cut_before) cut_total++;
        if (counts[1] - sent_before != int'(whole)) begin
          miscounted++;
          fail($sformatf("reset %0d ns after the third last byte: frame %s, cause 1 counted %0d",
                         delay, whole ? "left whole" : "cut with TX_ER", counts[1] - sent_before));
        end
      end
      $display("%t %0d of 16 frames cut, %0d counted wrongly", $time, cut_total, miscounted);
      if (cut_total == 0 || cut_total == 16) fail("the resets did not sweep the end of the frame");
      expected_counts[1] = counts[1];
      expect_counts(expected_counts, "Ethernet reset at the end of a frame");
    end


    // policer: arithmetic against the copy of the buckets, drop counters,
    // register words and the verdict's latency
    $display("%t policer", $time);
    begin
      int before_ingress, before_policed;
      reg_set(policer_word(3), 5);
      reg_set(policer_word(7), 9);
      reg_set(policer_word(9), 9);
      reg_access(0, policer_word(7), 0, value);
      if (value != 9) fail($sformatf("entry bucket readback %h", value));

      // R = 0 and a depth of 300 bytes: three packets of 100 bytes pass
      reg_set(policer_word(8'h41 + 2 * 5), 300);
      reg_set(policer_word(8'h40 + 2 * 5), 32'h8000_0000);
      reg_access(0, policer_word(8'h40 + 2 * 5), 0, value);
      if (value != 32'h8000_0000) fail($sformatf("bucket control readback %h", value));
      reg_access(0, policer_word(8'h41 + 2 * 5), 0, value);
      if (value != 300) fail($sformatf("bucket depth readback %h", value));
      before_ingress = ingress_received;
      for (int i = 0; i < 6; i++) policed_frame(MAC_A, 11'h123, 88);
      wait_ingress(before_ingress + 3);
      if (policed != 3) fail($sformatf("%0d policed at R = 0, expected 3", policed));
      reg_access(0, policer_word(8'h80 + 5), 0, value);
      if (value != 3) fail($sformatf("drop counter %0d, expected 3", value));

      // a depth write fills the bucket again, a drop counter write clears it
      reg_set(policer_word(8'h41 + 2 * 5), 200);
      reg_set(policer_word(8'h80 + 5), 32'hFFFF_FFFF);
      reg_access(0, policer_word(8'h80 + 5), 0, value);
      if (value != 0) fail($sformatf("drop counter %0d after the clear", value));
      for (int i = 0; i < 3; i++) policed_frame(MAC_A, 11'h123, 88);
      wait_ingress(before_ingress + 5);

      // half a byte per cycle under minimum frames at the shortest gap, with
      // register writes to the same bucket in mid-traffic
      reg_set(policer_word(8'h41 + 2 * 9), 400);
      reg_set(policer_word(8'h40 + 2 * 9), 32'h8000_0000 | (1 << 19));
      before_policed = policed;
      fork
        for (int i = 0; i < 200; i++) policed_frame(i % 3 ? MAC_B : MAC_A, i % 3 ? 11'h456 : 11'h123, 46 + (i % 5) * 7, 8);
        for (int i = 0; i < 6; i++) begin
          repeat (2000) @(posedge clk_eth);
          reg_set(policer_word(8'h41 + 2 * 9), 300 + 40 * i);
          reg_set(policer_word(8'h40 + 2 * 5), 32'h8000_0000 | (i * 9000));
        end
      join
      rx_idle(200);
      repeat (200) @(posedge clk_core);
      if (pending_rid.size() != 0) fail($sformatf("%0d frames without a decision", pending_rid.size()));
      if (policed == before_policed) fail("no frame policed at half a byte per cycle");
      // Bucket 5 drops frames while it still holds tokens, which bucket 9 and
      // the cases above never do.
      reg_access(0, policer_word(8'h80 + 9), 0, value);
      if (value != buckets[9].drops) fail($sformatf("bucket 9 drop counter %0d, expected %0d", value, buckets[9].drops));
      reg_access(0, policer_word(8'h80 + 5), 0, value);
      if (value != buckets[5].drops) fail($sformatf("bucket 5 drop counter %0d, expected %0d", value, buckets[5].drops));
      if (counts[8] != policed) fail($sformatf("cause 16 counted %0d, expected %0d", counts[8], policed));
      if (longest_verdict > 16) fail($sformatf("verdict %0d cycles after the last byte", longest_verdict));

      // During the decision of a long frame in bucket 5, accesses to other
      // buckets and to an entry bucket land at once, while a depth write to
      // bucket 5 waits for the write-back. The frame passes on the depth it
      // found at its refill.
      reg_set(policer_word(8'h41 + 2 * 5), 2000);
      reg_set(policer_word(8'h40 + 2 * 5), 32'h8000_0000);
      before_policed = policed;
      fork
        policed_frame(MAC_A, 11'h123, 1500);
        begin
          int decided_before;
          wait (dut.policer.span && dut.policer.bucket == 5);
          decided_before = decided;
          repeat (20) @(posedge clk_eth);
          reg_set(policer_word(8'h41 + 2 * 11), 700);
          reg_set(policer_word(8'h40 + 2 * 11), 32'h8000_0000 | 1000);
          reg_set(policer_word(12), 11);
          reg_access(0, policer_word(8'h41 + 2 * 11), 0, value);
          if (value != 700) fail($sformatf("bucket 11 depth readback %h during a decision", value));
          reg_set(policer_word(8'h80 + 11), 0);
          if (!dut.policer.span || decided != decided_before) fail("accesses to another bucket waited for a decision");
          reg_set(policer_word(8'h41 + 2 * 5), 100);
          if (decided != decided_before + 1) fail("a depth write to the bucket being decided did not wait for it");
        end
      join
      rx_idle(100);
      if (ingress_expected.size() != 0) wait_ingress(ingress_received + 1);
      if (buckets[5].depth != 100) fail("the held depth write to bucket 5 did not land");
      if (policed != before_policed) fail("the long frame was policed");

      // a control reset keeps the settings and fills every bucket
      rst_ctrl = 1; rst_eth = 1;
      repeat (16) @(posedge clk_eth);
      rst_ctrl = 0;
      repeat (8) @(posedge clk_eth);
      rst_eth = 0;
      wait (ib_core_ready && eb_ready);
      reg_access(0, policer_word(8'h40 + 2 * 9), 0, value);
      if (value != (32'h8000_0000 | (1 << 19))) fail($sformatf("bucket control %h after a control reset", value));
      reg_access(0, policer_word(7), 0, value);
      if (value != 9) fail($sformatf("entry bucket %h after a control reset", value));
      $display("policer: %0d decided, %0d policed, %0d landed, verdict at most %0d cycles after the last byte",
               decided, policed, landed, longest_verdict);
    end

    $display("counts %p, ingress %0d, transmit %0d (cut %0d), errors %0d", counts, ingress_received, tx_frames, tx_cut, errors);
    if (errors == 0 && ingress_expected.size() == 0 && tx_expected.size() == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule

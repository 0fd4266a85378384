// Unit testbench for route_tables: a header lookup every cycle while the
// register bus rewrites the same entries, MAC and APID lookups from every
// requester at once, and register read-back of all three tables
module tb_route_tables;

  parameter int SEED = 1;

  logic clk = 0;
  logic rst = 1;
  always #5.555 clk = ~clk;

  logic             lk_req = 0;
  logic [10:0]      lk_rid = '0;
  logic             lk_ack;
  logic [17:0]      lk_entry;
  logic [3:0]       mac_req = '0;
  logic [3:0][10:0] mac_rid = '0;
  logic [3:0]       mac_ack;
  logic [3:0][47:0] mac_addr;
  logic [1:0]       apid_req = '0;
  logic [1:0][10:0] apid = '0;
  logic [1:0]       apid_ack;
  logic [1:0][11:0] apid_entry;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_write = 0;
  logic             reg_read = 0;
  logic [31:0]      reg_rdata;
  logic             reg_done;

  route_tables dut (.*);

  int errors = 0;
  int seed = SEED;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("FAIL %s", what);
  endtask

  task automatic reg_access(input logic [15:0] address, input logic [31:0] data, input bit write,
                            output logic [31:0] rdata);
    @(negedge clk);
    reg_addr  <= address;
    reg_wdata <= data;
    reg_write <= write;
    reg_read  <= !write;
    @(negedge clk);
    reg_write <= 0;
    reg_read  <= 0;
    while (!reg_done) @(negedge clk);
    rdata = reg_rdata;
  endtask

  // model of the route table as it stands after each register write
  logic [17:0] route_model [2048];
  logic [11:0] apid_model [2048];
  logic [47:0] mac_model [32];

  // lookups against the two values an entry can have while it is rewritten
  logic [17:0] old_value [2048];
  int          lookups = 0, saw_old = 0, saw_new = 0;

  typedef struct { logic [10:0] rid; logic [17:0] earlier; logic [17:0] later; logic [17:0] exact; bit collide; } lookup_t;
  lookup_t in_flight [$];
  int      collisions = 0;
  int      mac_waits = 0;

  // RAM contents as written, so each lookup has one exact answer: the entry
  // after every write up to and including its own read cycle
  logic [17:0] written [2048];
  bit          record = 0;

  // Stimulus changes on the falling edge and everything is sampled on the
  // rising edge, so the bench never races the design.
  always @(posedge clk) begin
    if (lk_ack) begin
      lookup_t l;
      if (in_flight.size() == 0) fail("lookup answer without a request");
      l = in_flight.pop_front();
      lookups++;
      if (l.collide) collisions++;
      if (lk_entry === l.later) saw_new++;
      else if (lk_entry === l.earlier) saw_old++;
      else fail($sformatf("lookup of %03x gave %05x, neither %05x nor %05x", l.rid, lk_entry, l.earlier, l.later));
      if (lk_entry !== l.exact)
        fail($sformatf("%t lookup of %03x gave %05x, expected %05x (same-cycle write %0d)", $time, l.rid, lk_entry, l.exact, l.collide));
    end
    if (record && lk_req) begin
      lookup_t l;
      l.rid     = lk_rid;
      l.earlier = old_value[lk_rid];
      l.later   = route_model[lk_rid];
      l.collide = dut.b_issue && dut.b_write && dut.b_index == lk_rid;
      l.exact   = l.collide ? dut.b_wdata : written[lk_rid];
      in_flight.push_back(l);
    end
    if (dut.b_issue && dut.b_write) written[dut.b_index] = dut.b_wdata;
    if (dut.mac_read_pending && dut.mac_lookup) mac_waits++;
  end

  logic [31:0] data;
  logic [10:0] hot;
  bit          stop_lookups = 0;

  initial begin
    for (int i = 0; i < 2048; i++) begin
      route_model[i] = '0;
      apid_model[i]  = '0;
    end
    for (int i = 0; i < 32; i++) mac_model[i] = '0;
    route_model[11'h7F0] = 18'h01000;
    route_model[11'h7F1] = 18'h00400;
    route_model[11'h7F2] = 18'h00800;
    route_model[11'h7F3] = 18'h00C00;
    apid_model[11'h7F0]  = 12'hFF0;

    repeat (10) @(negedge clk);
    rst <= 0;
    repeat (5) @(negedge clk);

    // default entries after configuration
    for (int i = 11'h7EF; i <= 11'h7F4; i++) begin
      reg_access(16'h0800 + 16'(i), 0, 0, data);
      if (data !== {14'd0, route_model[i]}) fail($sformatf("route %03x reads %08x", i, data));
      reg_access(16'h1000 + 16'(i), 0, 0, data);
      if (data !== {20'd0, apid_model[i]}) fail($sformatf("APID %03x reads %08x", i, data));
    end

    // write and read back every route and APID entry
    for (int i = 0; i < 2048; i++) begin
      route_model[i] = 18'($urandom(seed + i));
      apid_model[i]  = 12'($urandom(seed + 5000 + i));
      reg_access(16'h0800 + 16'(i), {14'h3FFF, route_model[i]}, 1, data);
      reg_access(16'h1000 + 16'(i), {20'hFFFFF, apid_model[i]}, 1, data);
    end
    for (int i = 0; i < 2048; i++) begin
      reg_access(16'h0800 + 16'(i), 0, 0, data);
      if (data !== {14'd0, route_model[i]}) fail($sformatf("route %03x reads %08x, wrote %05x", i, data, route_model[i]));
      reg_access(16'h1000 + 16'(i), 0, 0, data);
      if (data !== {20'd0, apid_model[i]}) fail($sformatf("APID %03x reads %08x, wrote %03x", i, data, apid_model[i]));
    end

    // MAC entries: the high word is staged and lands with the low word
    for (int n = 0; n < 32; n++) begin
      logic [47:0] mac;
      mac = {16'($urandom(seed + 9000 + n)), 32'($urandom(seed + 9100 + n))};
      reg_access(16'h1800 + 16'(2 * n), {16'd0, mac[47:32], mac[31:16]} >> 0, 1, data);
      reg_access(16'h1800 + 16'(2 * n), 0, 0, data);
      if (data !== mac_model[n][47:16]) fail($sformatf("MAC %0d high word changed before its commit", n));
      reg_access(16'h1801 + 16'(2 * n), {16'hABCD, mac[15:0]}, 1, data);
      mac_model[n] = mac;
      reg_access(16'h1800 + 16'(2 * n), 0, 0, data);
      if (data !== mac[47:16]) fail($sformatf("MAC %0d high reads %08x", n, data));
      reg_access(16'h1801 + 16'(2 * n), 0, 0, data);
      if (data !== {16'd0, mac[15:0]}) fail($sformatf("MAC %0d low reads %08x", n, data));
    end

    // header lookups every cycle while one hot entry is rewritten
    for (int i = 0; i < 2048; i++) begin
      old_value[i] = route_model[i];
      written[i]   = route_model[i];
    end
    hot = '0;
    record = 1;
    fork
      begin : lookups_every_cycle
        while (!stop_lookups) begin
          @(negedge clk);
          lk_req <= 1;
          lk_rid <= ($urandom(seed) % 4 == 0) ? 11'($urandom(seed)) : hot;
          seed++;
        end
        @(negedge clk);
        lk_req <= 0;
        @(negedge clk);
        record = 0;
      end
      begin : writer
        for (int n = 0; n < 2000; n++) begin
          logic [17:0] v;
          hot = 11'($urandom(seed + 77 * n) % 8);
          v = 18'($urandom(seed + 31 * n));
          // until the write lands, a lookup may see either value
          old_value[hot] = route_model[hot];
          route_model[hot] = v;
          reg_access(16'h0800 + 16'(hot), {14'd0, v}, 1, data);
          repeat (2) @(negedge clk);
          old_value[hot] = v;
        end
        stop_lookups = 1;
      end
    join
    repeat (5) @(negedge clk);
    if (saw_new == 0 || saw_old == 0) fail("the rewrite test saw only one of the two values");
    if (collisions == 0) fail("no lookup met a write in its read cycle");

    // MAC lookups from all four ports at once, and APID lookups from both
    for (int round = 0; round < 200; round++) begin
      logic [3:0]  pending;
      logic [10:0] rids [4];
      @(negedge clk);
      for (int e = 0; e < 4; e++) begin
        rids[e] = 11'($urandom(seed + 13 * round + e));
        mac_rid[e] <= rids[e];
      end
      mac_req  <= 4'hF;
      pending = 4'hF;
      apid[0] <= 11'($urandom(seed + round));
      apid[1] <= 11'($urandom(seed + 3 * round));
      apid_req <= 2'b11;
      @(negedge clk);
      apid_req <= 2'b00;
      fork
        // a register read of the MAC table while the lookups run
        begin
          int          entry;
          logic [31:0] value;
          entry = int'($urandom(seed + 7 * round) % 32);
          repeat (round % 8) @(negedge clk);
          reg_access(16'h1800 + 16'(2 * entry + round % 2), 32'd0, 0, value);
          if (value !== ((round % 2) ? {16'd0, mac_model[entry][15:0]} : mac_model[entry][47:16]))
            fail($sformatf("MAC %0d register read during lookups gave %08x", entry, value));
        end
      join_none
      begin
        logic [1:0] apid_pending;
        apid_pending = 2'b11;
        for (int t = 0; t < 40 && (pending != 0 || apid_pending != 0); t++) begin
          @(negedge clk);
          for (int e = 0; e < 4; e++) begin
            if (mac_ack[e]) begin
              if (mac_addr[e] !== mac_model[route_model[rids[e]][17:13]])
                fail($sformatf("MAC lookup %0d of %03x gave %012x", e, rids[e], mac_addr[e]));
              pending[e] = 0;
              mac_req[e] <= 0;
            end
          end
          for (int a = 0; a < 2; a++) begin
            if (apid_ack[a]) begin
              if (apid_entry[a] !== apid_model[apid[a]]) fail($sformatf("APID lookup %0d gave %03x", a, apid_entry[a]));
              apid_pending[a] = 0;
            end
          end
        end
        if (pending != 0 || apid_pending != 0) fail("a MAC or APID lookup never finished");
      end
      wait fork;
    end
    if (mac_waits == 0) fail("no MAC register read met a lookup");

    $display("lookups %0d: %0d old, %0d new during rewrites, %0d in the write's own cycle, %0d MAC reads held by a lookup",
             lookups, saw_old, saw_new, collisions, mac_waits);
    if (errors == 0) $display("PASS tb_route_tables");
    else             $display("FAIL tb_route_tables (%0d errors)", errors);
    $finish;
  end

endmodule

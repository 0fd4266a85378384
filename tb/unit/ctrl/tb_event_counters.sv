// Unit testbench for event_counters (224 counters): every input at once, random bursts,
// reads and clears in the middle of traffic and a reset in traffic, against a
// model that applies each read and clear at the counter's visit
module tb_event_counters;

  parameter int SEED   = 1;
  parameter int CYCLES = 200_000;

  logic clk = 0;
  logic rst = 1;
  always #5.555 clk = ~clk;

  logic [12:0][7:0] port_event = '0;
  logic [12:0][7:0] core_event = '0;
  logic [3:0][3:0]  eth_event = '0;
  logic [15:0]      reg_addr = '0;
  logic             reg_write = 0;
  logic             reg_read = 0;
  logic [31:0]      reg_rdata;
  logic             reg_done;

  event_counters dut (.*);

  // model: events counted per counter, and the value a pending operation will see
  longint unsigned count [224];
  int errors = 0;
  int reads = 0, clears = 0;
  int seed = SEED;

  function automatic logic [223:0] flat(input logic [12:0][7:0] p, input logic [12:0][7:0] c,
                                        input logic [3:0][3:0] e);
    logic [223:0] f;
    for (int i = 0; i < 13; i++) begin
      f[i*16 +: 8]     = p[i];
      f[i*16 + 8 +: 8] = c[i];
    end
    for (int i = 0; i < 4; i++) f[208 + i*4 +: 4] = e[i];
    return f;
  endfunction

  // The model follows the scan: a counter's events up to and including its
  // visit cycle belong to the value read or cleared there. The scan and the
  // counts run from power-on whatever the reset does.
  int unsigned scan = 0;
  int          op_index = -1;
  bit          op_clear;
  bit          op_armed = 0;
  longint unsigned op_value;

  logic [223:0] events;
  assign events = flat(port_event, core_event, eth_event);

  always @(posedge clk) begin
    for (int i = 0; i < 224; i++) if (events[i]) count[i]++;
    if (!rst) begin
      if (op_armed && scan == op_index) begin
        op_value = count[op_index];
        if (op_clear) count[op_index] = 0;
        op_armed = 0;
      end
      if (reg_read || reg_write) begin
        op_index = reg_addr - 16'h0200;
        op_clear = reg_write;
        op_armed = op_index < 224;
      end
    end
    scan = (scan == 223) ? 0 : scan + 1;
  end

  task automatic access(input int index, input bit clear);
    longint unsigned expected;
    @(negedge clk);
    reg_addr  <= 16'h0200 + 16'(index);
    reg_write <= clear;
    reg_read  <= !clear;
    @(negedge clk);
    reg_write <= 0;
    reg_read  <= 0;
    @(negedge clk);
    while (!reg_done) @(negedge clk);
    if (!clear) begin
      expected = op_value & 64'hFFFF_FFFF;
      if (reg_rdata !== expected[31:0]) begin
        errors++;
        if (errors < 10) $display("FAIL counter %0d read 0x%08x, model 0x%08x", index, reg_rdata, expected[31:0]);
      end
      reads++;
    end else begin
      clears++;
    end
  endtask

  int mode;
  initial begin
    for (int i = 0; i < 224; i++) count[i] = 0;
    // one whole scan in reset, so that the first release finds the scan at 0
    // as it would after a reset that stops it
    repeat (224) @(negedge clk);
    rst <= 0;
    repeat (5) @(negedge clk);

    // every counter clear, so the model and the RAM start equal
    for (int i = 0; i < 224; i++) access(i, 1);

    fork
      begin : stimulus
        for (int c = 0; c < CYCLES; c++) begin
          @(negedge clk);
          mode = (c / 5000) % 4;
          for (int p = 0; p < 13; p++) begin
            case (mode)
              0: begin port_event[p] <= '1; core_event[p] <= '1; end
              1: begin port_event[p] <= 8'($urandom(seed)); core_event[p] <= 8'($urandom(seed)); seed++; end
              2: begin
                port_event[p] <= ($urandom(seed) % 16 == 0) ? 8'($urandom(seed)) : '0;
                core_event[p] <= ($urandom(seed) % 16 == 0) ? 8'($urandom(seed)) : '0;
                seed++;
              end
              default: begin port_event[p] <= (c % 3 == 0) ? '1 : '0; core_event[p] <= (c % 7 == 0) ? '1 : '0; end
            endcase
          end
          for (int e = 0; e < 4; e++) begin
            case (mode)
              0:       eth_event[e] <= '1;
              1:       eth_event[e] <= 4'($urandom(seed + 100 + e));
              2:       eth_event[e] <= ($urandom(seed + 200 + e) % 16 == 0) ? 4'($urandom(seed + 300 + e)) : '0;
              default: eth_event[e] <= (c % 5 == 0) ? '1 : '0;
            endcase
          end
        end
        port_event <= '0;
        core_event <= '0;
        eth_event  <= '0;
      end
      begin : accesses
        for (int n = 0; n < CYCLES / 400; n++) access($urandom(seed + n) % 224, ($urandom(seed + 7 * n) % 5) == 0);
      end
    join

    // quiet, then every counter against the model
    repeat (500) @(negedge clk);
    for (int i = 0; i < 224; i++) access(i, 0);

    // a reset in the middle of random traffic, asserted between clock edges,
    // with events arriving all through it; none may be lost
    fork
      begin : reset_traffic
        for (int c = 0; c < 2000; c++) begin
          @(negedge clk);
          for (int p = 0; p < 13; p++) begin
            port_event[p] <= 8'($urandom(seed));
            core_event[p] <= 8'($urandom(seed));
            seed++;
          end
          for (int e = 0; e < 4; e++) eth_event[e] <= 4'($urandom(seed + e));
        end
        port_event <= '0;
        core_event <= '0;
        eth_event  <= '0;
      end
      begin : reset_pulse
        repeat (700 + $urandom(seed) % 224) @(negedge clk);
        #2 rst <= 1;
        repeat (40) @(negedge clk);
        rst <= 0;
      end
    join
    repeat (500) @(negedge clk);
    for (int i = 0; i < 224; i++) access(i, 0);

    // an address past the last counter answers at once with zero
    @(negedge clk);
    reg_addr <= 16'h02E0;
    reg_read <= 1;
    @(negedge clk);
    reg_read <= 0;
    repeat (2) @(negedge clk);

    $display("reads %0d, clears %0d", reads, clears);
    if (errors == 0) $display("PASS tb_event_counters");
    else             $display("FAIL tb_event_counters (%0d errors)", errors);
    $finish;
  end

endmodule

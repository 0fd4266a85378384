// Route, APID and destination MAC tables in the core clock.
//
// The route and APID tables are 2,048 x 18 block RAMs. Port A of the route
// table serves the header lookup with a fixed latency of two cycles, and its
// port B is shared by the register bus and the four Ethernet MAC lookups, with
// the register bus first. Port A of the APID table serves the two
// spacecraft-computer ports and port B the register bus. A lookup that reads
// an entry in the same cycle as a register write to it gets the new entry
// from a bypass, so a lookup returns the whole entry as it stood after every
// write issued up to and including its own read cycle, and never a mix. The
// MAC table is written whole when the register with MAC[15:0] is written.
module route_tables (
  input  logic             clk,
  input  logic             rst,

  input  logic             lk_req,
  input  logic [10:0]      lk_rid,
  output logic             lk_ack,
  output logic [17:0]      lk_entry,

  input  logic [3:0]       mac_req,
  input  logic [3:0][10:0] mac_rid,
  output logic [3:0]       mac_ack,
  output logic [3:0][47:0] mac_addr,

  input  logic [1:0]       apid_req,
  input  logic [1:0][10:0] apid,
  output logic [1:0]       apid_ack,
  output logic [1:0][11:0] apid_entry,

  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic             reg_write,
  input  logic             reg_read,
  output logic [31:0]      reg_rdata,
  output logic             reg_done
);

  import ctrl_pkg::*;

  // memories
  (* no_rw_check *) logic [17:0] route_mem [2048];
  (* no_rw_check *) logic [11:0] apid_mem  [2048];
  logic [47:0] mac_mem [32];

  // configuration contents, with the default entries for telecommand,
  // reply and housekeeping traffic of the spacecraft computers
  initial begin
    for (int i = 0; i < 2048; i++) begin
      route_mem[i] = '0;
      apid_mem[i]  = '0;
    end
    for (int i = 0; i < 32; i++) mac_mem[i] = '0;
    route_mem[DEFAULT_TC_RID]    = 18'(1 << 12);
    route_mem[DEFAULT_REPLY_SC0] = 18'(1 << 10);
    route_mem[DEFAULT_REPLY_SC1] = 18'(1 << 11);
    route_mem[DEFAULT_HK_RID]    = 18'((1 << 10) | (1 << 11));
    apid_mem[DEFAULT_TC_RID]     = {1'b1, DEFAULT_TC_RID};
  end

  // register access decode
  logic        reg_strobe;
  logic        in_route;
  logic        in_apid;
  logic        in_mac;

  assign reg_strobe = reg_write || reg_read;
  assign in_route   = reg_addr[15:11] == REG_ROUTE[15:11];
  assign in_apid    = reg_addr[15:11] == REG_APID[15:11];
  assign in_mac     = reg_addr[15:6] == REG_DEST_MAC[15:6];

  // route table port B requests
  logic        route_reg_pending;
  logic        route_reg_write;
  logic [10:0] route_reg_index;
  logic [17:0] route_reg_data;
  logic [3:0]  mac_busy;
  logic [1:0]  mac_pointer;

  logic        pick_issue;
  logic        pick_is_reg;
  logic [1:0]  pick_client;
  logic [10:0] pick_index;
  logic [1:0]  candidate;

  always_comb begin
    pick_issue  = 1'b0;
    pick_is_reg = 1'b0;
    pick_client = '0;
    pick_index  = route_reg_index;
    candidate   = '0;
    if (route_reg_pending) begin
      pick_issue  = 1'b1;
      pick_is_reg = 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        candidate = mac_pointer + 2'(k);
        if (!pick_issue && mac_req[candidate] && !mac_busy[candidate]) begin
          pick_issue  = 1'b1;
          pick_client = candidate;
          pick_index  = mac_rid[candidate];
        end
      end
    end
  end

  // the port B operation of this cycle, registered after the pick
  logic        b_issue;
  logic        b_is_reg;
  logic [1:0]  b_client;
  logic        b_write;
  logic [10:0] b_index;
  logic [17:0] b_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_issue  <= 1'b0;
      b_is_reg <= 1'b0;
      b_write  <= 1'b0;
    end else begin
      b_issue  <= pick_issue;
      b_is_reg <= pick_is_reg;
      b_write  <= pick_is_reg && route_reg_write;
    end
  end

  // operands, used only with b_issue
  always_ff @(posedge clk) begin
    b_client <= pick_client;
    b_index  <= pick_index;
    b_wdata  <= route_reg_data;
  end

  // route table, header lookup on port A
  logic [17:0] route_a_q;
  logic [17:0] route_b_q;
  logic        lk_pending;
  logic        lk_collide;
  logic [17:0] lk_bypass;

  always_ff @(posedge clk) route_a_q <= route_mem[lk_rid];

  always_ff @(posedge clk) lk_bypass <= b_wdata;

  always_ff @(posedge clk) begin
    if (b_issue && b_write) route_mem[b_index] <= b_wdata;
    else                    route_b_q <= route_mem[b_index];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lk_pending <= 1'b0;
      lk_collide <= 1'b0;
      lk_ack     <= 1'b0;
      lk_entry   <= '0;
    end else begin
      lk_pending <= lk_req;
      lk_collide <= b_issue && b_write && b_index == lk_rid;
      lk_ack     <= lk_pending;
      if (lk_pending) lk_entry <= lk_collide ? lk_bypass : route_a_q;
    end
  end

  // route port B pipeline: read, index, MAC
  logic       p1_valid;
  logic       p1_is_reg;
  logic [1:0] p1_client;
  logic       p2_valid;
  logic       p2_is_reg;
  logic [1:0] p2_client;
  logic [4:0] p2_mac_index;
  logic       route_reg_read_done;
  logic [17:0] route_reg_read_data;

  // A register read of the MAC table shares the lookup's read port of the
  // LUT RAM. It waits for a cycle without a lookup, which saves a second copy.
  logic        mac_lookup;
  logic        mac_read_pending;
  logic        mac_read_now;
  logic        mac_read_low;
  logic [4:0]  mac_read_index;
  logic [47:0] mac_entry;

  assign mac_lookup   = p2_valid && !p2_is_reg;
  assign mac_read_now = mac_read_pending && !mac_lookup;
  assign mac_entry    = mac_mem[mac_lookup ? p2_mac_index : mac_read_index];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p1_valid            <= 1'b0;
      p1_is_reg           <= 1'b0;
      p2_valid            <= 1'b0;
      p2_is_reg           <= 1'b0;
      mac_busy            <= '0;
      mac_pointer         <= '0;
      mac_ack             <= '0;
      mac_addr            <= '0;
      route_reg_read_done <= 1'b0;
    end else begin
      p1_valid  <= b_issue && !b_write;
      p1_is_reg <= b_is_reg;

      p2_valid  <= p1_valid;
      p2_is_reg <= p1_is_reg;

      route_reg_read_done <= p1_valid && p1_is_reg;

      mac_ack <= '0;
      if (pick_issue && !pick_is_reg) begin
        mac_busy[pick_client] <= 1'b1;
        mac_pointer           <= pick_client + 1'b1;
      end
      if (mac_lookup) begin
        mac_ack[p2_client]  <= 1'b1;
        mac_addr[p2_client] <= mac_entry;
        mac_busy[p2_client] <= 1'b0;
      end
    end
  end

  // operands, used only with their valid bits
  always_ff @(posedge clk) begin
    p1_client           <= b_client;
    p2_client           <= p1_client;
    p2_mac_index        <= route_b_q[17:13];
    route_reg_read_data <= route_b_q;
  end

  // APID table, spacecraft-computer lookups on port A
  logic [1:0]  apid_pending;
  logic        apid_pick;
  logic        apid_issue;
  logic [10:0] apid_index;
  logic        apid_a_valid;
  logic        apid_a_client;
  logic        apid_collide;
  logic [11:0] apid_bypass;
  logic [11:0] apid_a_q;
  logic        apid_last;

  logic        apid_b_write;
  logic [10:0] apid_b_index;
  logic [11:0] apid_b_wdata;
  logic [11:0] apid_b_q;

  always_comb begin
    apid_pick = apid_pending[1] && (!apid_pending[0] || !apid_last);
    apid_issue = |apid_pending && !apid_a_valid;
    apid_index = apid[apid_pick];
  end

  always_ff @(posedge clk) apid_a_q <= apid_mem[apid_index];

  always_ff @(posedge clk) apid_bypass <= apid_b_wdata;

  always_ff @(posedge clk) begin
    if (apid_b_write) apid_mem[apid_b_index] <= apid_b_wdata;
    else              apid_b_q <= apid_mem[apid_b_index];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      apid_pending  <= '0;
      apid_a_valid  <= 1'b0;
      apid_a_client <= 1'b0;
      apid_collide  <= 1'b0;
      apid_last     <= 1'b0;
      apid_ack      <= '0;
      apid_entry    <= '0;
    end else begin
      apid_ack <= '0;
      apid_pending <= apid_pending | apid_req;

      apid_a_valid  <= apid_issue;
      apid_a_client <= apid_pick;
      apid_collide  <= apid_b_write && apid_b_index == apid_index;
      if (apid_issue) begin
        apid_pending[apid_pick] <= 1'b0;
        apid_last               <= apid_pick;
      end

      if (apid_a_valid) begin
        apid_ack[apid_a_client]   <= 1'b1;
        apid_entry[apid_a_client] <= apid_collide ? apid_bypass : apid_a_q;
      end
    end
  end

  // register access
  logic [31:0] mac_high_staged;

  initial mac_high_staged = '0;

  // The staged high word has no reset, because tables keep their contents
  // through a core reset.
  always_ff @(posedge clk) begin
    if (reg_write && in_mac && !reg_addr[0]) mac_high_staged <= reg_wdata;
    if (reg_write && in_mac && reg_addr[0])  mac_mem[reg_addr[5:1]] <= {mac_high_staged, reg_wdata[15:0]};
  end
  logic        apid_read_pipe;
  logic        apid_read_done;

  // Read data is zero outside its done cycle, as a synchronous clear.
  always_ff @(posedge clk) begin
    if (apid_read_done)                   reg_rdata <= {20'h00000, apid_b_q};
    else if (route_reg_read_done)         reg_rdata <= {14'h0000, route_reg_read_data};
    else if (mac_read_now)                reg_rdata <= mac_read_low ? {16'h0000, mac_entry[15:0]} : mac_entry[47:16];
    else                                  reg_rdata <= '0;
  end

  // request operands, used only with their pending or write bits
  always_ff @(posedge clk) begin
    if (reg_strobe && in_route) begin
      route_reg_index <= reg_addr[10:0];
      route_reg_data  <= reg_wdata[17:0];
    end
    if (reg_strobe && in_apid) begin
      apid_b_index <= reg_addr[10:0];
      apid_b_wdata <= reg_wdata[11:0];
    end
    if (reg_strobe && in_mac) begin
      mac_read_index <= reg_addr[5:1];
      mac_read_low   <= reg_addr[0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      route_reg_pending <= 1'b0;
      route_reg_write   <= 1'b0;
      apid_b_write      <= 1'b0;
      apid_read_pipe    <= 1'b0;
      apid_read_done    <= 1'b0;
      mac_read_pending  <= 1'b0;
      reg_done          <= 1'b0;
    end else begin
      reg_done       <= 1'b0;
      apid_b_write   <= 1'b0;
      apid_read_pipe <= 1'b0;
      apid_read_done <= apid_read_pipe;

      if (route_reg_pending) route_reg_pending <= 1'b0;
      if (b_issue && b_is_reg && b_write) reg_done <= 1'b1;

      if (reg_strobe && in_route) begin
        route_reg_pending <= 1'b1;
        route_reg_write   <= reg_write;
      end

      if (reg_strobe && in_apid) begin
        apid_b_write   <= reg_write;
        apid_read_pipe <= reg_read;
        if (reg_write) reg_done <= 1'b1;
      end

      if (reg_strobe && in_mac && reg_write) reg_done <= 1'b1;
      if (reg_strobe && in_mac && reg_read)  mac_read_pending <= 1'b1;
      if (mac_read_now) begin
        mac_read_pending <= 1'b0;
        reg_done         <= 1'b1;
      end
      if (route_reg_read_done)  reg_done <= 1'b1;
      if (apid_read_done)       reg_done <= 1'b1;
    end
  end

endmodule

// Source-MAC CAM of one Ethernet port: 32 entries of {valid, routing ID, MAC}
// in LUT RAM. A search walks the entries in order, one per cycle, so the
// lowest-numbered valid match wins, and takes 35 cycles. That fits between
// the source address and the end of the shortest frame. The index of the
// first hit goes to the policer with the routing ID. Register reads use the
// same read port between searches.
module eth_cam (
  input  logic        clk,
  input  logic        rst,

  input  logic        search_start,
  input  logic [47:0] search_mac,
  output logic        search_busy,
  output logic        search_hit,
  output logic [10:0] search_rid,
  output logic [4:0]  search_index,

  input  logic        write_en,
  input  logic [4:0]  write_index,
  input  logic [59:0] write_entry,

  input  logic        read_req,
  input  logic [4:0]  read_index,
  output logic        read_done,
  output logic [59:0] read_entry
);

  (* ram_style = "distributed" *) logic [59:0] entries [32];

  initial for (int i = 0; i < 32; i++) entries[i] = '0;

  always_ff @(posedge clk) begin
    if (write_en) entries[write_index] <= write_entry;
  end

  // search pipeline: read entry, compare in slices, take the first hit
  logic [4:0]  next_entry;
  logic        reading;
  logic        stepping;
  logic        comparing;
  logic        matching;
  logic        last_read;
  logic        last_compare;
  logic        last_match;
  logic        read_pending;
  logic        read_now;
  logic [4:0]  address;
  logic [59:0] selected;
  logic [59:0] entry;
  logic [47:0] mac;
  logic [3:0]  slice_equal;
  logic [10:0] candidate_rid;
  logic [4:0]  entry_index;
  logic [4:0]  candidate_index;
  logic        first_hit;

  assign selected  = entries[address];
  assign read_now  = !search_start && !reading && read_pending;
  assign first_hit = matching && &slice_equal && !search_hit;

  // The read address is a register, so the LUT RAM has no logic in front of
  // it and may be placed away from the search logic. Its input is one LUT from
  // registers (the start pulse, the step flag, the next entry and the read
  // index), so a long net on either side of it still fits. A search reads
  // exactly the entries it read before. A register read waits one cycle after
  // its request, because the index arrives with the request and reaches the
  // address register a cycle later.
  always_ff @(posedge clk) address <= search_start ? 5'd0 : (stepping ? next_entry : read_index);

  // The result and the search flags are plain next-state logic on the CAM
  // reset. An enable built from the compare would give search_rid a control
  // set of its own, which legalisation can place far from its logic.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_entry   <= 5'd1;
      reading      <= 1'b0;
      stepping     <= 1'b0;
      comparing    <= 1'b0;
      matching     <= 1'b0;
      last_read    <= 1'b0;
      last_compare <= 1'b0;
      last_match   <= 1'b0;
      search_busy  <= 1'b0;
      search_hit   <= 1'b0;
      search_rid   <= '0;
      search_index <= '0;
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      // the entry after the one being read, 0 while the last one is read
      next_entry   <= search_start ? 5'd1 : 5'(rtr_pkg::count_up(16'(next_entry)));
      reading      <= search_start || (reading && next_entry != 5'd0);
      stepping     <= search_start || (reading && next_entry != 5'd0 && next_entry != 5'd31);
      comparing    <= !search_start && reading;
      last_read    <= !search_start && reading && next_entry == 5'd0;
      matching     <= !search_start && comparing && entry[59];
      last_compare <= !search_start && comparing && last_read;
      last_match   <= !search_start && last_compare;
      search_busy  <= search_start || (search_busy && !last_match);
      search_hit   <= !search_start && (search_hit || first_hit);
      search_rid   <= {11{!search_start}} & (search_rid | ({11{first_hit}} & candidate_rid));
      search_index <= {5{!search_start}} & (search_index | ({5{first_hit}} & candidate_index));

      read_pending <= (read_pending || read_req) && !read_now;
      read_done    <= read_now;
    end
  end

  // Datapath without enables. The entry register follows the read port in
  // every cycle, so between searches it holds the entry at read_index two
  // cycles back, which is what a register read takes with read_done.
  always_ff @(posedge clk) begin
    entry           <= selected;
    entry_index     <= address;
    candidate_rid   <= entry[58:48];
    candidate_index <= entry_index;
    for (int s = 0; s < 4; s++) slice_equal[s] <= entry[12*s +: 12] == mac[12*s +: 12];
  end

  assign read_entry = entry;

  // the address is taken with the start pulse
  always_ff @(posedge clk) begin
    if (search_start) mac <= search_mac;
  end

endmodule

// Source-MAC CAM of one Ethernet port: 32 entries of {valid, routing ID, MAC}
// in LUT RAM. A search walks the entries in order, one per cycle, so the
// lowest-numbered valid match wins, and takes 34 cycles. That fits between
// the source address and the end of the shortest frame. Register reads use
// the same read port between searches.
module eth_cam (
  input  logic        clk,
  input  logic        rst,

  input  logic        search_start,
  input  logic [47:0] search_mac,
  output logic        search_busy,
  output logic        search_hit,
  output logic [10:0] search_rid,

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

  // search pipeline: read entry, then compare
  logic [4:0]  index;
  logic        reading;
  logic        comparing;
  logic        last_read;
  logic        last_compare;
  logic [59:0] entry;
  logic [47:0] mac;
  logic        read_pending;
  logic [4:0]  address;
  logic [59:0] selected;

  assign address  = reading ? index : read_index;
  assign selected = entries[address];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index        <= '0;
      reading      <= 1'b0;
      comparing    <= 1'b0;
      last_read    <= 1'b0;
      last_compare <= 1'b0;
      search_busy  <= 1'b0;
      search_hit   <= 1'b0;
      search_rid   <= '0;
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (read_req) read_pending <= 1'b1;

      if (search_start) begin
        index       <= '0;
        reading     <= 1'b1;
        last_read   <= 1'b0;
        comparing   <= 1'b0;
        search_busy <= 1'b1;
        search_hit  <= 1'b0;
      end else if (reading) begin
        comparing <= 1'b1;
        last_read <= index == 5'd31;
        index     <= 5'(rtr_pkg::count_up(16'(index)));
        if (index == 5'd31) reading <= 1'b0;
      end else begin
        comparing <= 1'b0;
        if (read_pending || read_req) begin
          read_done    <= 1'b1;
          read_pending <= 1'b0;
        end
      end

      last_compare <= comparing && last_read;
      if (comparing && !search_hit && entry[59] && entry[47:0] == mac) begin
        search_hit <= 1'b1;
        search_rid <= entry[58:48];
      end
      if (last_compare) search_busy <= 1'b0;
    end
  end

  // entry and address, each loaded before it is read
  always_ff @(posedge clk) begin
    if (search_start) mac <= search_mac;
    if (!search_start && reading) entry <= selected;
    if (!search_start && !reading && (read_pending || read_req)) read_entry <= selected;
  end

endmodule

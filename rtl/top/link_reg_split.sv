// Splits one side's register bus between its three link ports. The bridge
// sits with the control unit and the ports against the side edge, so both
// directions are registered here and every hop goes flip-flop to flip-flop
// with at most two LUTs. An access takes two cycles more than through wires,
// which the bridge's handshake absorbs.
module link_reg_split #(
  // a multiple of 0x40, so the offset in a block is the address's low six bits
  parameter logic [15:0] BASE = 16'h0500
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  input  logic            reg_write,
  input  logic            reg_read,
  output logic [31:0]     reg_rdata,
  output logic            reg_done,

  output logic [2:0][5:0]  rb_addr,
  output logic [2:0][31:0] rb_wdata,
  output logic [2:0]       rb_write,
  output logic [2:0]       rb_read,
  input  logic [2:0][31:0] rb_rdata,
  input  logic [2:0]       rb_done
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst(rst_local));

  // block decode
  logic [2:0] hit;
  logic       miss_done;

  for (genvar k = 0; k < 3; k++) begin : g_hit
    assign hit[k] = reg_addr[15:6] == BASE[15:6] + 10'(k);
  end

  // request stage
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    addr_q  <= reg_addr[5:0];
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      rb_write  <= '0;
      rb_read   <= '0;
      miss_done <= 1'b0;
    end else begin
      rb_write  <= {3{reg_write}} & hit;
      rb_read   <= {3{reg_read}} & hit;
      miss_done <= (reg_write || reg_read) && hit == 3'b000;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_link
    assign rb_addr[k]  = addr_q;
    assign rb_wdata[k] = wdata_q;
  end

  // Response stage. A port leaves its read data at zero outside its own
  // access and an address outside the blocks reads zero, so the data needs
  // no reset.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) reg_done <= 1'b0;
    else           reg_done <= miss_done || |rb_done;
  end

  always_ff @(posedge clk) reg_rdata <= rb_rdata[0] | rb_rdata[1] | rb_rdata[2];

endmodule

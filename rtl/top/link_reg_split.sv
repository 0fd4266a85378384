// Splits one side's register bus between its three link ports
module link_reg_split #(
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

  logic [15:0] offset;
  logic [1:0]  link;
  logic        hit;
  logic        miss_done;

  assign offset = reg_addr - BASE;
  assign link   = offset[7:6];
  assign hit    = offset < 16'h00C0;

  for (genvar k = 0; k < 3; k++) begin : g_link
    assign rb_addr[k]  = offset[5:0];
    assign rb_wdata[k] = reg_wdata;
    assign rb_write[k] = reg_write && hit && link == 2'(k);
    assign rb_read[k]  = reg_read && hit && link == 2'(k);
  end

  // an address outside the three blocks ends at once and reads zero
  always_ff @(posedge clk or posedge rst) begin
    if (rst) miss_done <= 1'b0;
    else     miss_done <= (reg_write || reg_read) && !hit;
  end

  assign reg_done  = miss_done || |rb_done;
  assign reg_rdata = rb_rdata[0] | rb_rdata[1] | rb_rdata[2];

endmodule

// One block RAM as 2048x9, with the write and read ports of bram_512x36
module bram_2048x9 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [8:0]  wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [8:0]  rd_data
);

`ifdef SYNTHESIS
  // true dual-port x9, write on A and read on B through its output register
  logic [13:0] write_address;
  logic [13:0] read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] write_side_out;
  logic [17:0] read_side_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_address = {wr_addr, 3'b000};
  assign read_address  = {rd_addr, 3'b000};
  assign rd_data       = read_side_out[8:0];

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("AUTO")
  ) ram (
    .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
    .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
    .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
    .ADA1(write_address[1]), .ADA0(write_address[0]),
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(wr_data[8]), .DIA7(wr_data[7]), .DIA6(wr_data[6]), .DIA5(wr_data[5]),
    .DIA4(wr_data[4]), .DIA3(wr_data[3]), .DIA2(wr_data[2]), .DIA1(wr_data[1]), .DIA0(wr_data[0]),
    .DOA17(write_side_out[17]), .DOA16(write_side_out[16]), .DOA15(write_side_out[15]), .DOA14(write_side_out[14]),
    .DOA13(write_side_out[13]), .DOA12(write_side_out[12]), .DOA11(write_side_out[11]), .DOA10(write_side_out[10]),
    .DOA9(write_side_out[9]), .DOA8(write_side_out[8]), .DOA7(write_side_out[7]), .DOA6(write_side_out[6]),
    .DOA5(write_side_out[5]), .DOA4(write_side_out[4]), .DOA3(write_side_out[3]), .DOA2(write_side_out[2]),
    .DOA1(write_side_out[1]), .DOA0(write_side_out[0]),
    .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
    .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
    .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
    .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_side_out[17]), .DOB16(read_side_out[16]), .DOB15(read_side_out[15]), .DOB14(read_side_out[14]),
    .DOB13(read_side_out[13]), .DOB12(read_side_out[12]), .DOB11(read_side_out[11]), .DOB10(read_side_out[10]),
    .DOB9(read_side_out[9]), .DOB8(read_side_out[8]), .DOB7(read_side_out[7]), .DOB6(read_side_out[6]),
    .DOB5(read_side_out[5]), .DOB4(read_side_out[4]), .DOB3(read_side_out[3]), .DOB2(read_side_out[2]),
    .DOB1(read_side_out[1]), .DOB0(read_side_out[0])
  );
`else
  logic [8:0] memory [2048];

  // the configured device starts with every block RAM word at zero
  initial for (int i = 0; i < 2048; i++) memory[i] = '0;

  logic [8:0] read_latch;

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) read_latch <= memory[rd_addr];
    rd_data <= read_latch;
  end
`endif

endmodule

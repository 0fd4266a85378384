// One 512x36 block RAM with a write port and a read port that uses the block's
// output register, so read data appears two cycles after the read. The
// output is not cleared between reads: the buffers mask the blocks that
// were not read before they combine them.
module bram_512x36 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [35:0] rd_data
);

`ifdef SYNTHESIS
  // Yosys does not map a read register into the block, so the cell is placed
  // here, wired as Yosys wires its own pseudo dual-port x36 blocks: the write
  // enable on CEA with WEA high and all four byte enables on ADA[3:0], the
  // read on B. Both halves get the output register and both output enables
  // are tied high, because the low half leaves on the A outputs.
  logic [13:0] write_address;
  logic [13:0] read_address;

  assign write_address = {wr_addr, 5'b01111};
  assign read_address  = {rd_addr, 5'b00000};

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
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
    .DIA17(wr_data[17]), .DIA16(wr_data[16]), .DIA15(wr_data[15]), .DIA14(wr_data[14]), .DIA13(wr_data[13]),
    .DIA12(wr_data[12]), .DIA11(wr_data[11]), .DIA10(wr_data[10]), .DIA9(wr_data[9]), .DIA8(wr_data[8]),
    .DIA7(wr_data[7]), .DIA6(wr_data[6]), .DIA5(wr_data[5]), .DIA4(wr_data[4]), .DIA3(wr_data[3]),
    .DIA2(wr_data[2]), .DIA1(wr_data[1]), .DIA0(wr_data[0]),
    .DIB17(wr_data[35]), .DIB16(wr_data[34]), .DIB15(wr_data[33]), .DIB14(wr_data[32]), .DIB13(wr_data[31]),
    .DIB12(wr_data[30]), .DIB11(wr_data[29]), .DIB10(wr_data[28]), .DIB9(wr_data[27]), .DIB8(wr_data[26]),
    .DIB7(wr_data[25]), .DIB6(wr_data[24]), .DIB5(wr_data[23]), .DIB4(wr_data[22]), .DIB3(wr_data[21]),
    .DIB2(wr_data[20]), .DIB1(wr_data[19]), .DIB0(wr_data[18]),
    .DOA17(rd_data[17]), .DOA16(rd_data[16]), .DOA15(rd_data[15]), .DOA14(rd_data[14]), .DOA13(rd_data[13]),
    .DOA12(rd_data[12]), .DOA11(rd_data[11]), .DOA10(rd_data[10]), .DOA9(rd_data[9]), .DOA8(rd_data[8]),
    .DOA7(rd_data[7]), .DOA6(rd_data[6]), .DOA5(rd_data[5]), .DOA4(rd_data[4]), .DOA3(rd_data[3]),
    .DOA2(rd_data[2]), .DOA1(rd_data[1]), .DOA0(rd_data[0]),
    .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
    .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
    .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DOB17(rd_data[35]), .DOB16(rd_data[34]), .DOB15(rd_data[33]), .DOB14(rd_data[32]), .DOB13(rd_data[31]),
    .DOB12(rd_data[30]), .DOB11(rd_data[29]), .DOB10(rd_data[28]), .DOB9(rd_data[27]), .DOB8(rd_data[26]),
    .DOB7(rd_data[25]), .DOB6(rd_data[24]), .DOB5(rd_data[23]), .DOB4(rd_data[22]), .DOB3(rd_data[21]),
    .DOB2(rd_data[20]), .DOB1(rd_data[19]), .DOB0(rd_data[18])
  );
`else
  logic [35:0] memory [512];

  // the configured device starts with every block RAM word at zero
  initial for (int i = 0; i < 512; i++) memory[i] = '0;

  logic [35:0] read_latch;

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) read_latch <= memory[rd_addr];
    rd_data <= read_latch;
  end
`endif

endmodule

// One block RAM as 1024x18, on the x36 ports of bram_512x36 with one pair of
// byte enables for each half word
module bram_1024x18 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [17:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [17:0] rd_data
);

`ifdef SYNTHESIS
  // Entry 2n is the low half of word n and entry 2n + 1 the high half. A
  // write drives both halves and enables the two bytes of its own half on
  // ADA[3:0], and the read takes the whole word and picks the half with the
  // address bit that followed it through the two read stages.
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [35:0] read_word;
  logic        half_latch;
  logic        half_out;

  assign write_address = {wr_addr[9:1], 1'b0, wr_addr[0] ? 4'b1100 : 4'b0011};
  assign read_address  = {rd_addr[9:1], 5'b00000};
  assign rd_data       = half_out ? read_word[35:18] : read_word[17:0];

  always_ff @(posedge rd_clk) begin
    if (rd_en) half_latch <= rd_addr[0];
    half_out <= half_latch;
  end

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
    .DIB17(wr_data[17]), .DIB16(wr_data[16]), .DIB15(wr_data[15]), .DIB14(wr_data[14]), .DIB13(wr_data[13]),
    .DIB12(wr_data[12]), .DIB11(wr_data[11]), .DIB10(wr_data[10]), .DIB9(wr_data[9]), .DIB8(wr_data[8]),
    .DIB7(wr_data[7]), .DIB6(wr_data[6]), .DIB5(wr_data[5]), .DIB4(wr_data[4]), .DIB3(wr_data[3]),
    .DIB2(wr_data[2]), .DIB1(wr_data[1]), .DIB0(wr_data[0]),
    .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
    .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
    .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
    .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
    .DOA1(read_word[1]), .DOA0(read_word[0]),
    .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
    .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
    .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
    .ADB1(read_address[1]), .ADB0(read_address[0]),
    .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
    .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
    .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
    .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
    .DOB1(read_word[19]), .DOB0(read_word[18])
  );
`else
  logic [17:0] memory [1024];

  // the configured device starts with every block RAM word at zero
  initial for (int i = 0; i < 1024; i++) memory[i] = '0;

  logic [17:0] read_latch;

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) read_latch <= memory[rd_addr];
    rd_data <= read_latch;
  end
`endif

endmodule

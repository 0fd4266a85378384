// Behavioural model of the ECP5 DP16KD block RAM, for the netlist simulation
// only. It covers what our netlist uses: the x36 pseudo dual-port mode (write
// on A with four byte enables on ADA[3:0], read on B) and the x9 true
// dual-port mode, with or without the output registers, chip selects decoded
// at 0b000, and the initial contents. Any other setting stops the simulation at time zero.
// Contents are kept in 9-bit units in the order Yosys packs its INIT value,
// which is the order of the INITVAL slices below.
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter int    WID = 0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // No localparam at module level: synthesis reads this file for the cell's
  // declaration, and would take one for a parameter of the cell.

  function automatic logic [319:0] initval(input int index);
    case (index)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  // settings outside the model
  initial begin
    if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: register modes %s and %s", REGMODE_A, REGMODE_B);
    if ((DATA_WIDTH_A == 36) && REGMODE_A != REGMODE_B) $fatal(1, "DP16KD %m: x36 with register modes %s and %s", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD %m: chip select decode is not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") $fatal(1, "DP16KD %m: inverted clocks are not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") $fatal(1, "DP16KD %m: reset mode %s", RESETMODE);
    if (INIT_DATA != "STATIC") $fatal(1, "DP16KD %m: dynamic initialisation is not modelled");
    if ((DATA_WIDTH_A == 36) && WRITEMODE_A != "NORMAL") $fatal(1, "DP16KD %m: write mode %s in x36", WRITEMODE_A);
  end

  // contents in 9-bit units, two to each 18-bit INITVAL slice
  logic [8:0] memory [2048];

  initial begin
    for (int slice = 0; slice < 64; slice++) begin
      logic [319:0] value;
      value = initval(slice);
      for (int i = 0; i < 16; i++) begin
        memory[2 * (slice * 16 + i)]     = value[i * 20 +: 9];
        memory[2 * (slice * 16 + i) + 1] = value[i * 20 + 9 +: 9];
      end
    end
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        reset_a_async = (RESETMODE == "ASYNC") && RSTA;
  wire        reset_b_async = (RESETMODE == "ASYNC") && RSTB;

  // out_a and out_b are the output latches, held_a and held_b the output
  // registers behind them. In x36 both halves are read on B, so both
  // registers take CLKB and OCEB. The reset clears a register as it does
  // the latch; our wrappers tie the resets low and never rely on it.
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [17:0] held_a = '0;
  logic [17:0] held_b = '0;

  wire clock_a_out  = (DATA_WIDTH_A == 36) ? CLKB : CLKA;
  wire enable_a_out = (DATA_WIDTH_A == 36) ? OCEB : OCEA;
  wire reset_a_out  = (DATA_WIDTH_A == 36) ? RSTB : RSTA;
  wire reset_a_out_async = (RESETMODE == "ASYNC") && reset_a_out;

  always_ff @(posedge clock_a_out or posedge reset_a_out_async)
    if (reset_a_out_async || reset_a_out) held_a <= '0;
    else if (enable_a_out)                held_a <= out_a;

  always_ff @(posedge CLKB or posedge reset_b_async)
    if (reset_b_async || RSTB) held_b <= '0;
    else if (OCEB)             held_b <= out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? held_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : out_b;

  if (DATA_WIDTH_A == 36) begin : g_x36
    // write on A, nine bits per byte enable, at the word address ADA[13:5]
    wire [35:0] data = {data_b, data_a};
    wire [10:0] write_unit = {addr_a[13:5], 2'b00};
    wire [10:0] read_unit  = {addr_b[13:5], 2'b00};

    always_ff @(posedge CLKA)
      if (CEA && WEA && select_a)
        for (int b = 0; b < 4; b++)
          if (addr_a[b]) memory[write_unit + 11'(b)] <= data[9 * b +: 9];

    // read on B, low half on DOA and high half on DOB
    always_ff @(posedge CLKB or posedge reset_b_async)
      if (reset_b_async || RSTB) begin
        out_a <= '0;
        out_b <= '0;
      end else if (CEB && select_b) begin
        out_a <= {memory[read_unit + 11'd1], memory[read_unit]};
        out_b <= {memory[read_unit + 11'd3], memory[read_unit + 11'd2]};
      end

  end else begin : g_x9
    // two ports of 2048 nine-bit words at ADx[13:3]
    wire [10:0] unit_a = addr_a[13:3];
    wire [10:0] unit_b = addr_b[13:3];

    always_ff @(posedge CLKA or posedge reset_a_async)
      if (reset_a_async || RSTA) begin
        out_a <= '0;
        if (!(RESETMODE == "ASYNC") && CEA && WEA) $fatal(1, "DP16KD %m: write during a synchronous reset is not modelled");
      end else if (CEA && select_a) begin
        if (WEA) begin
          memory[unit_a] <= data_a[8:0];
          if (WRITEMODE_A == "WRITETHROUGH") out_a <= {9'd0, data_a[8:0]};
          else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= {9'd0, memory[unit_a]};
        end else begin
          out_a <= {9'd0, memory[unit_a]};
        end
      end

    always_ff @(posedge CLKB or posedge reset_b_async)
      if (reset_b_async || RSTB) begin
        out_b <= '0;
        if (!(RESETMODE == "ASYNC") && CEB && WEB) $fatal(1, "DP16KD %m: write during a synchronous reset is not modelled");
      end else if (CEB && select_b) begin
        if (WEB) begin
          memory[unit_b] <= data_b[8:0];
          if (WRITEMODE_B == "WRITETHROUGH") out_b <= {9'd0, data_b[8:0]};
          else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= {9'd0, memory[unit_b]};
        end else begin
          out_b <= {9'd0, memory[unit_b]};
        end
      end
  end

endmodule

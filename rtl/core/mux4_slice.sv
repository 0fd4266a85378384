// Four-way multiplexer placed as two LUT4 and a PFUMX per bit, which pack
// into one slice. Synthesis without wide LUTs spends three LUT4 on each bit.
module mux4_slice #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic [1:0]       sel,
  output logic [WIDTH-1:0] out
);

  // Z = C ? B : A
  localparam logic [15:0] PICK = 16'hCACA;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic low;
    logic high;

    LUT4 #(.INIT(PICK)) low_pick  (.A(in0[b]), .B(in1[b]), .C(sel[0]), .D(1'b0), .Z(low));
    LUT4 #(.INIT(PICK)) high_pick (.A(in2[b]), .B(in3[b]), .C(sel[0]), .D(1'b0), .Z(high));
    PFUMX pair (.ALUT(high), .BLUT(low), .C0(sel[1]), .Z(out[b]));
  end

endmodule

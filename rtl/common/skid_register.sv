// Two-word input stage: a head register that the consumer reads, and a spare
// word that catches the one the source sent while the head was held. The
// source's ready is the spare's empty flag, so the consumer's decisions never
// reach back into the source's read logic in the same cycle, and a word still
// flows in every cycle. The spare empties into the head before a new word.
module skid_register #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_load
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_open;

  assign in_ready  = !spare_valid;
  assign accept    = in_valid && !spare_valid;
  assign head_open = !out_valid || out_ready;
  assign out_load  = head_open && (spare_valid || accept);

  // next-state form, so neither flag gets an enable of its own
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= spare_valid || accept || !head_open;
      spare_valid <= !head_open && (spare_valid || accept);
    end
  end

  // The head loads whenever it is free, with or without a word, because its
  // valid flag already says whether the word means anything. That keeps the
  // source's valid out of the data enables.
  always_ff @(posedge clk) begin
    if (head_open) out_data   <= spare_valid ? spare_data : in_data;
    if (accept)    spare_data <= in_data;
  end

endmodule

// Radix-4 Booth multiplier in carry-save form

module booth_multiplier (
  input  logic [3:0]  digit_one,
  input  logic [3:0]  digit_two,
  input  logic [3:0]  digit_negative,
  input  logic        digit_top,
  input  logic [7:0]  multiplicand,
  input  logic        negate,
  output logic [16:0] sum,
  output logic [16:0] carry
);

  // Apply the weight's sign to every digit
  logic [8:0] extended;
  logic [3:0] flip;

  assign extended = {multiplicand[7], multiplicand};
  assign flip = digit_negative ^ {4{negate}};

  // Select the partial products of the four Booth digits
  logic [3:0][8:0] partial;

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [8:0] magnitude;
    assign magnitude = ({9{digit_one[digit]}} & extended) | ({9{digit_two[digit]}} & {extended[7:0], 1'b0});
    assign partial[digit] = magnitude ^ {9{flip[digit]}};
  end

  // Form the top partial product of an unsigned INT13 low byte
  logic [7:0] top_partial;
  logic       top_increment;

  assign top_partial = {8{digit_top}} & (multiplicand ^ {8{negate}});
  assign top_increment = digit_top & negate;

  // Arrange the bit matrix
  // Every row has its sign bit inverted, and row 0 carries the constant that
  // brings the total offset to 2^16, so the matrix adds up to exactly
  // product + 2^16 with no sign extension. Each increment of a negated row
  // sits in a free bit of the next row.
  logic [5:0][16:0] rows;
  logic             sign;

  assign sign = partial[0][8];
  assign rows[0] = {3'b000, 3'b101, ~sign, sign, sign, partial[0][7:0]};
  assign rows[1] = {6'b000000, ~partial[1][8], partial[1][7:0], 1'b0, flip[0]};
  assign rows[2] = {4'b0000, ~partial[2][8], partial[2][7:0], 1'b0, flip[1], 2'b00};
  assign rows[3] = {2'b00, ~partial[3][8], partial[3][7:0], 1'b0, flip[2], 4'b0000};
  assign rows[4] = {1'b0, ~top_partial[7], top_partial[6:0], 1'b0, flip[3], 6'b000000};
  assign rows[5] = {8'b00000000, top_increment, 8'b00000000};

  // Reduce the matrix to a sum and a carry vector
  // The sum of the rows stays below 2^17, so no carry leaves the top bit.
  logic [1:0][16:0] reduced;

  carry_save_tree #(
    .COUNT  (6),
    .WIDTH  (17),
    .RESULTS(2)
  ) u_tree (
    .operands(rows),
    .results (reduced)
  );

  assign sum = reduced[0];
  assign carry = reduced[1];

endmodule

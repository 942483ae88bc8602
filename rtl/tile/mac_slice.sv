// Multiplier row slice

module mac_slice #(
  parameter bit ODD_ROW = 1'b0,
  parameter int SUM_WIDTH = 34
) (
  input  logic                          load_clock,
  input  logic [1:0]                    weight_clock,
  input  logic [15:0]                   weight_data,
  input  logic                          active_set,
  input  logic                          act_int13,
  input  logic                          act_hp8,
  input  logic [7:0]                    act_byte,
  output logic [1:0][SUM_WIDTH-1:0]     product_sum,
  output logic [1:0][SUM_WIDTH-1:0]     product_carry,
  output logic [1:0][4:0]               free_slot
);

  localparam int SHIFTS = ODD_ROW ? 6 : 4;

  // Store both weight sets of the row
  logic [1:0][15:0] weight_set;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [15:0] stored;

    always_ff @(posedge weight_clock[set]) begin
      stored <= weight_data;
    end

    assign weight_set[set] = stored;
  end

  // Form the activation operand of the row
  // An odd row of an INT13 pair takes the signed bits 4 to 0 of its byte.
  logic [7:0] operand;
  logic [8:0] padded;

  assign operand = (ODD_ROW && act_int13) ? {{3{act_byte[4]}}, act_byte[4:0]} : act_byte;
  assign padded = {operand, 1'b0};

  // Recode the operand into radix-4 Booth digits
  logic [3:0] one_next;
  logic [3:0] two_next;
  logic [3:0] negative_next;

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] triplet;
    assign triplet = padded[2*digit+2 -: 3];
    assign one_next[digit] = triplet[1] ^ triplet[0];
    assign two_next[digit] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative_next[digit] = triplet[2];
  end

  // Decode the active weights
  // The sign, magnitude and shift of each weight are taken here, in the only
  // stage that reads the weight registers, and travel with the beat.
  logic [1:0][7:0]        multiplicand_next;
  logic [1:0]             negate_next;
  logic [1:0][SHIFTS-1:0] slot_next;

  for (genvar column = 0; column < 2; column++) begin : g_decode
    logic [7:0] active_weight;
    logic [2:0] shift;

    assign active_weight = active_set ? weight_set[1][8*column +: 8] : weight_set[0][8*column +: 8];
    assign multiplicand_next[column] = act_hp8 ? {3'b000, active_weight[4:0]} : active_weight;
    assign negate_next[column] = act_hp8 & active_weight[7];

    // Decode the shift in steps of 4 bits
    assign shift = {1'b0, act_hp8 ? active_weight[6:5] : 2'b00} + ((ODD_ROW && act_int13) ? 3'd2 : 3'd0);

    for (genvar index = 0; index < SHIFTS; index++) begin : g_slot
      assign slot_next[column][index] = shift == 3'(index);
    end
  end

  // Register the digits and the decoded weights
  logic [3:0]             digit_one;
  logic [3:0]             digit_two;
  logic [3:0]             digit_negative;
  logic [1:0][7:0]        multiplicand;
  logic [1:0]             negate;
  logic [1:0][SHIFTS-1:0] slot;

  always_ff @(posedge load_clock) begin
    digit_one <= one_next;
    digit_two <= two_next;
    digit_negative <= negative_next;
    multiplicand <= multiplicand_next;
    negate <= negate_next;
    slot <= slot_next;
  end

  // Give an even row of an INT13 pair, which is unsigned, a fifth digit
  logic digit_top;

  if (ODD_ROW) begin : g_odd
    assign digit_top = 1'b0;
  end else begin : g_even
    always_ff @(posedge load_clock) begin
      digit_top <= act_int13 & act_byte[7];
    end
  end

  // Multiply and align each column's product
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [16:0] sum;
    logic [16:0] carry;

    booth_multiplier u_multiplier (
      .digit_one     (digit_one),
      .digit_two     (digit_two),
      .digit_negative(digit_negative),
      .digit_top     (digit_top),
      .multiplicand  (multiplicand[column]),
      .negate        (negate[column]),
      .sum           (sum),
      .carry         (carry)
    );

    // Shift the sum and carry vectors
    always_comb begin
      product_sum[column] = '0;
      product_carry[column] = '0;
      for (int index = 0; index < SHIFTS; index++) begin
        if (slot[column][index]) begin
          product_sum[column] = product_sum[column] | (SUM_WIDTH'(sum) << (4 * index));
          product_carry[column] = product_carry[column] | (SUM_WIDTH'(carry) << (4 * index));
        end
      end
    end

    // Report the slots that the product leaves free
    // The multiplier adds 2^16 to every product, and the column removes that
    // bias by counting these slots against a constant.
    for (genvar index = 0; index < 5; index++) begin : g_free
      if (index < SHIFTS) begin : g_used
        assign free_slot[column][index] = ~slot[column][index];
      end else begin : g_unused
        assign free_slot[column][index] = 1'b1;
      end
    end
  end

endmodule

// Column merge and saturation

module mac_column #(
  parameter int ROWS = 16,
  parameter int SUM_WIDTH = 34
) (
  input  logic                      core_clk,
  input  logic                      test_enable,
  input  logic                      merge_enable,
  input  logic                      total_enable,
  input  logic                      result_enable,
  input  logic [3:0][2:0][SUM_WIDTH-1:0] quadrant_partial,
  output logic [31:0]               result
);

  // Remove the product bias
  // A product at shift slot k brings its bias as 2^(16 + 4k), and its free
  // slots bring the other weights 2^(16 + 4k) for k up to 4, so every row
  // adds all five weights modulo 2^34. Subtracting ROWS times their sum
  // leaves the plain sum of the aligned products.
  localparam logic [SUM_WIDTH-1:0] SLOT_WEIGHTS = 34'h1_1111_0000;
  localparam logic [SUM_WIDTH-1:0] BIAS_CORRECTION = SUM_WIDTH'(0) - SUM_WIDTH'(ROWS) * SLOT_WEIGHTS;

  // Gate the merge, total and result registers
  logic merge_clock;
  logic total_clock;
  logic result_clock;

  clock_gate u_merge_gate (
    .clock      (core_clk),
    .enable     (merge_enable),
    .test_enable(test_enable),
    .gated_clock(merge_clock)
  );

  clock_gate u_total_gate (
    .clock      (core_clk),
    .enable     (total_enable),
    .test_enable(test_enable),
    .gated_clock(total_clock)
  );

  clock_gate u_result_gate (
    .clock      (core_clk),
    .enable     (result_enable),
    .test_enable(test_enable),
    .gated_clock(result_clock)
  );

  // Merge the quadrant vectors
  logic [12:0][SUM_WIDTH-1:0] operands;
  logic [1:0][SUM_WIDTH-1:0]  reduced;

  assign operands[11:0] = quadrant_partial;
  assign operands[12] = BIAS_CORRECTION;

  carry_save_tree #(
    .COUNT  (13),
    .WIDTH  (SUM_WIDTH),
    .RESULTS(2)
  ) u_tree (
    .operands(operands),
    .results (reduced)
  );

  logic [SUM_WIDTH-1:0] merged_sum;
  logic [SUM_WIDTH-1:0] merged_carry;

  // Register the merged vectors
  // Bits 1 and 0 of the carry are always 0, because the last level adds two
  // carry vectors, so they are not stored.
  always_ff @(posedge merge_clock) begin
    merged_sum <= reduced[0];
    merged_carry[SUM_WIDTH-1:2] <= reduced[1][SUM_WIDTH-1:2];
  end

  assign merged_carry[1:0] = 2'b00;

  always_comb begin
    assert (reduced[1][1:0] == 2'b00);
  end

  // Add the two vectors
  logic [SUM_WIDTH-1:0] total;

  always_ff @(posedge total_clock) begin
    total <= merged_sum + merged_carry;
  end

  // Saturate the sum to INT32
  // Saturation takes the stage after the adder, which the fixed latency
  // leaves nearly empty.
  logic        overflow;
  logic [31:0] saturated;

  assign overflow = (total[SUM_WIDTH-1:31] != '0) && (total[SUM_WIDTH-1:31] != '1);
  assign saturated = overflow ? {total[SUM_WIDTH-1], {31{~total[SUM_WIDTH-1]}}} : total[31:0];

  always_ff @(posedge result_clock) begin
    result <= saturated;
  end

endmodule

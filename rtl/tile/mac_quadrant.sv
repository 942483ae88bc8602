// Multiplier quadrant

module mac_quadrant #(
  parameter int FIRST_ROW = 0,
  parameter int ROW_COUNT = 4,
  parameter int BEATS = 1,
  parameter int SUM_WIDTH = 34
) (
  input  logic                      core_clk,
  input  logic                      test_enable,
  input  logic                      load_enable,
  input  logic                      sum_enable,
  input  logic [2*BEATS-1:0]        weight_clock,
  input  logic [16*ROW_COUNT-1:0]   weight_data,
  input  logic                      active_set,
  input  logic                      act_int13,
  input  logic                      act_hp8,
  input  logic [8*ROW_COUNT-1:0]    act_data,
  output logic [1:0][2:0][SUM_WIDTH-1:0] partial
);

  // Gate the operand and sum registers
  logic load_clock;
  logic sum_clock;

  clock_gate u_load_gate (
    .clock      (core_clk),
    .enable     (load_enable),
    .test_enable(test_enable),
    .gated_clock(load_clock)
  );

  clock_gate u_sum_gate (
    .clock      (core_clk),
    .enable     (sum_enable),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
  );

  // Place one slice per row
  logic [ROW_COUNT-1:0][1:0][SUM_WIDTH-1:0] product_sum;
  logic [ROW_COUNT-1:0][1:0][SUM_WIDTH-1:0] product_carry;
  logic [ROW_COUNT-1:0][1:0][4:0]           free_slot;

  for (genvar slice = 0; slice < ROW_COUNT; slice++) begin : g_slice
    localparam int ROW = FIRST_ROW + slice;
    localparam int BEAT = ROW / 4 - FIRST_ROW / 4;

    mac_slice #(
      .ODD_ROW  (ROW % 2 == 1),
      .SUM_WIDTH(SUM_WIDTH)
    ) u_slice (
      .load_clock   (load_clock),
      .weight_clock (weight_clock[2*BEAT +: 2]),
      .weight_data  (weight_data[16*slice +: 16]),
      .active_set   (active_set),
      .act_int13    (act_int13),
      .act_hp8      (act_hp8),
      .act_byte     (act_data[8*slice +: 8]),
      .product_sum  (product_sum[slice]),
      .product_carry(product_carry[slice]),
      .free_slot    (free_slot[slice])
    );
  end

  for (genvar column = 0; column < 2; column++) begin : g_column
    // Count the free shift slots at bits 16 + 4k
    // A quadrant has at most four products, so each count fits the 3 bits
    // below the next slot. The count at bit 32 is taken modulo 4, as the
    // whole tree works modulo 2^34.
    logic [4:0][2:0]      count;
    logic [SUM_WIDTH-1:0] slot_count;

    always_comb begin
      count = '0;
      for (int index = 0; index < 5; index++) begin
        for (int slice = 0; slice < ROW_COUNT; slice++) begin
          count[index] = count[index] + 3'(free_slot[slice][column][index]);
        end
      end
    end

    assign slot_count = {count[4][1:0], 1'b0, count[3], 1'b0, count[2], 1'b0, count[1], 1'b0, count[0], 16'h0000};

    // Reduce the products and the slot count to three vectors
    // The last 3:2 level of the quadrant is left to the column merge, which
    // has time to spare, so that the multiplier stage keeps its budget.
    logic [2*ROW_COUNT:0][SUM_WIDTH-1:0] operands;
    logic [2:0][SUM_WIDTH-1:0]           reduced;

    for (genvar slice = 0; slice < ROW_COUNT; slice++) begin : g_operand
      assign operands[2*slice] = product_sum[slice][column];
      assign operands[2*slice+1] = product_carry[slice][column];
    end
    assign operands[2*ROW_COUNT] = slot_count;

    carry_save_tree #(
      .COUNT  (2 * ROW_COUNT + 1),
      .WIDTH  (SUM_WIDTH),
      .RESULTS(3)
    ) u_tree (
      .operands(operands),
      .results (reduced)
    );

    // Register the three vectors
    // Bit 0 of the second vector and bits 1 and 0 of the third are always 0,
    // because the second is a carry vector and the third a carry of two
    // carry vectors, so they are not stored.
    always_ff @(posedge sum_clock) begin
      partial[column][0] <= reduced[0];
      partial[column][1][SUM_WIDTH-1:1] <= reduced[1][SUM_WIDTH-1:1];
      partial[column][2][SUM_WIDTH-1:2] <= reduced[2][SUM_WIDTH-1:2];
    end

    assign partial[column][1][0] = 1'b0;
    assign partial[column][2][1:0] = 2'b00;

    always_comb begin
      assert ({reduced[2][1:0], reduced[1][0]} == 3'b000);
    end
  end

endmodule

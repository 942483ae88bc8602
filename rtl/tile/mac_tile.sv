// Multiplier tile

module mac_tile #(
  parameter int ROWS = 16
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,
  input  logic              act_valid,
  input  logic [8*ROWS-1:0] act_data,
  input  logic              act_int13,
  input  logic              act_hp8,
  input  logic              wt_swap,
  input  logic              wt_valid,
  input  logic [1:0]        wt_addr,
  input  logic [63:0]       wt_data,
  output logic              psum_valid,
  output logic [63:0]       psum_data
);

  localparam int BEATS = (2 * ROWS + 7) / 8;
  localparam int SUM_WIDTH = 34;

  // Tie off the scan outputs until the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Register the inputs at the pins
  logic              reset_q;
  logic [8:1]        valid;
  logic              int13_q;
  logic              hp8_q;
  logic [8*ROWS-1:0] act_data_q;
  logic              wt_valid_q;
  logic [1:0]        wt_addr_q;
  logic [63:0]       wt_data_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_rst_n;
    valid[1] <= act_valid;
    int13_q <= act_int13;
    hp8_q <= act_hp8;
    act_data_q <= act_data;
    wt_valid_q <= wt_valid;
    wt_addr_q <= wt_addr;
    wt_data_q <= wt_data;
  end

  // Toggle the active set as the swap beat enters
  // The select is updated from the pins so that the swap beat already reads
  // the new set in the first multiplier stage. A swap beat in the first
  // cycle after a reset still toggles the cleared select.
  logic swap;
  logic active_set;

  assign swap = act_valid & wt_swap & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      active_set <= swap;
    end else begin
      active_set <= active_set ^ swap;
    end
  end

  // Advance the valid bits and drop every beat in a reset
  logic [8:2] stage_enable;

  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage
    assign stage_enable[stage] = reset_q & valid[stage-1];

    always_ff @(posedge core_clk) begin
      if (!reset_q) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  assign psum_valid = valid[8];

  // Gate the clock of each shadow beat
  logic [2*BEATS-1:0] weight_clock;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    for (genvar set = 0; set < 2; set++) begin : g_set
      logic write;

      assign write = wt_valid_q & reset_q & (wt_addr_q == 2'(beat)) & (active_set != 1'(set));

      clock_gate u_weight_gate (
        .clock      (core_clk),
        .enable     (write),
        .test_enable(test_enable),
        .gated_clock(weight_clock[2*beat+set])
      );
    end
  end

  // Route each row's two weight bytes from its beat
  logic [ROWS-1:0][15:0] row_weight_data;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign row_weight_data[row] = wt_data_q[16*(row%4) +: 16];
  end

  // Place the four quadrants
  logic [3:0][1:0][2:0][SUM_WIDTH-1:0] quadrant_partial;

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    localparam int FIRST = quadrant * ROWS / 4;
    localparam int COUNT = (quadrant + 1) * ROWS / 4 - FIRST;
    localparam int FIRST_BEAT = FIRST / 4;
    localparam int QUADRANT_BEATS = (FIRST + COUNT - 1) / 4 - FIRST_BEAT + 1;

    mac_quadrant #(
      .FIRST_ROW(FIRST),
      .ROW_COUNT(COUNT),
      .BEATS    (QUADRANT_BEATS),
      .SUM_WIDTH(SUM_WIDTH)
    ) u_quadrant (
      .core_clk    (core_clk),
      .test_enable (test_enable),
      .load_enable (stage_enable[2]),
      .sum_enable  (stage_enable[3]),
      .weight_clock(weight_clock[2*FIRST_BEAT +: 2*QUADRANT_BEATS]),
      .weight_data (row_weight_data[FIRST +: COUNT]),
      .active_set  (active_set),
      .act_int13   (int13_q),
      .act_hp8     (hp8_q),
      .act_data    (act_data_q[8*FIRST +: 8*COUNT]),
      .partial     (quadrant_partial[quadrant])
    );
  end

  // Merge and saturate each column
  logic [1:0][31:0] column_result;

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [3:0][2:0][SUM_WIDTH-1:0] column_partial;

    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
      assign column_partial[quadrant] = quadrant_partial[quadrant][column];
    end

    mac_column #(
      .ROWS     (ROWS),
      .SUM_WIDTH(SUM_WIDTH)
    ) u_column (
      .core_clk      (core_clk),
      .test_enable   (test_enable),
      .merge_enable  (stage_enable[4]),
      .total_enable  (stage_enable[5]),
      .result_enable (stage_enable[6]),
      .quadrant_partial(column_partial),
      .result        (column_result[column])
    );
  end

  // Delay the results to the output registers
  // This rank only makes up the fixed latency of 8 cycles, and sits where
  // the data is narrowest.
  logic        delay_clock;
  logic        output_clock;
  logic [63:0] delayed;

  clock_gate u_delay_gate (
    .clock      (core_clk),
    .enable     (stage_enable[7]),
    .test_enable(test_enable),
    .gated_clock(delay_clock)
  );

  clock_gate u_output_gate (
    .clock      (core_clk),
    .enable     (stage_enable[8]),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge delay_clock) begin
    delayed <= column_result;
  end

  always_ff @(posedge output_clock) begin
    psum_data <= delayed;
  end

endmodule

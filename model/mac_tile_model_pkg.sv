// Multiplier tile reference model

package mac_tile_model_pkg;

  localparam int MAX_ROWS = 16;
  localparam int SET_BYTES = 2 * MAX_ROWS;
  localparam int BEAT_BYTES = 8;
  localparam longint INT32_MAX = 64'sh0000_0000_7fff_ffff;
  localparam longint INT32_MIN = -64'sh0000_0000_8000_0000;

  // Byte 2r + c of a set is weight w(r, c), and beat a carries bytes 8a to 8a + 7.
  typedef logic [MAX_ROWS-1:0][1:0][7:0] weight_set_t;
  typedef logic [8*MAX_ROWS-1:0] activation_word_t;

  // Activation operand x(r)
  function automatic int activation_operand(input activation_word_t word, input int row, input bit int13);
    logic [7:0] lane_byte;

    lane_byte = word[8*row +: 8];
    if (!int13)
      return int'($signed(lane_byte));
    if (row % 2 == 0)
      return int'(lane_byte);
    return int'($signed(lane_byte[4:0]));
  endfunction

  // Weight operand y(r, c) and its shift
  function automatic void weight_operand(input logic [7:0] weight, input bit hp8, output int operand, output int shift);
    int magnitude;

    if (!hp8) begin
      operand = int'($signed(weight));
      shift = 0;
    end else begin
      magnitude = int'(weight[4:0]);
      operand = weight[7] ? -magnitude : magnitude;
      shift = 4 * int'(weight[6:5]);
    end
  endfunction

  // Clamp to INT32
  function automatic logic [31:0] sat32(input longint sum);
    if (sum > INT32_MAX)
      return 32'h7fff_ffff;
    if (sum < INT32_MIN)
      return 32'h8000_0000;
    return sum[31:0];
  endfunction

  // Exact column sum before saturation
  function automatic longint column_sum(input activation_word_t word, input bit int13, input bit hp8,
                                        input weight_set_t weights, input int column, input int rows = MAX_ROWS);
    longint sum;
    int x;
    int y;
    int shift;

    sum = 0;
    for (int row = 0; row < rows; row++) begin
      x = activation_operand(word, row, int13);
      weight_operand(weights[row][column], hp8, y, shift);
      if (int13 && row % 2 == 1)
        shift += 8;
      sum += (longint'(x) * longint'(y)) <<< shift;
    end
    return sum;
  endfunction

  // Both saturated sums as they appear on psum_data
  function automatic logic [63:0] column_sums(input activation_word_t word, input bit int13, input bit hp8,
                                              input weight_set_t weights, input int rows = MAX_ROWS);
    logic [63:0] sums;

    for (int column = 0; column < 2; column++)
      sums[32*column +: 32] = sat32(column_sum(word, int13, hp8, weights, column, rows));
    return sums;
  endfunction

  // Build a set from weights w(r, c), given column by column
  function automatic weight_set_t build_weight_set(input logic [MAX_ROWS-1:0][7:0] column0,
                                                   input logic [MAX_ROWS-1:0][7:0] column1);
    weight_set_t weights;

    for (int row = 0; row < MAX_ROWS; row++) begin
      weights[row][0] = column0[row];
      weights[row][1] = column1[row];
    end
    return weights;
  endfunction

  // Number of weight beats in a set
  function automatic int weight_beats(input int rows = MAX_ROWS);
    return (2 * rows + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Beat a of a set, as wt_data carries it
  function automatic logic [63:0] weight_beat(input weight_set_t weights, input int beat);
    logic [16*MAX_ROWS-1:0] flat;

    flat = weights;
    return flat[64*beat +: 64];
  endfunction

  // Write beat a into a set
  function automatic weight_set_t write_weight_beat(input weight_set_t weights, input int beat, input logic [63:0] data);
    logic [16*MAX_ROWS-1:0] flat;

    flat = weights;
    flat[64*beat +: 64] = data;
    return weight_set_t'(flat);
  endfunction

endpackage

// Cluster reference model

package npu_cluster_model_pkg;

  import mac_tile_model_pkg::*;

  localparam int TILES = 8;
  localparam int GROUP_CHANNELS = 16;
  localparam int CHANNELS = 32;
  localparam int BANK_WORDS = 256;
  localparam int BLOCK_PIXELS = 128;
  localparam int MAX_PASSES = 8;
  localparam int WEIGHT_BEATS_PER_PASS = TILES;

  // Layer kinds and functions
  localparam int KIND_CONVOLUTION = 0;
  localparam int KIND_SOFTMAX = 1;
  localparam int KIND_LAYER_NORM = 2;
  localparam int KIND_GROUP_NORM = 3;
  localparam int FUNCTION_NONE = 0;
  localparam int FUNCTION_SILU = 1;
  localparam int FUNCTION_GELU = 2;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_ACCUM_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_ARRAY_BEATS = 12'h014;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAYER_MODE = 12'h040;
  localparam logic [11:0] ADDR_BLOCK_SHAPE = 12'h044;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h048;
  localparam logic [11:0] ADDR_VECTOR_SHAPE = 12'h04C;
  localparam logic [11:0] ADDR_VECTOR_PARAM = 12'h050;
  localparam logic [11:0] ADDR_CHANNEL = 12'h080;

  // STATUS fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_CORE_RESET = 8;

  // Error codes
  localparam int ERROR_EARLY_LAST = 1;
  localparam int ERROR_MISSING_LAST = 2;
  localparam int ERROR_DESCRIPTOR = 3;

  // Register map as the specification lists it
  function automatic bit address_mapped(input logic [11:0] address);
    logic [11:0] word_address;

    word_address = {address[11:2], 2'b00};
    if (word_address <= ADDR_SAT_COUNT)
      return 1'b1;
    if (word_address >= ADDR_LAYER_MODE && word_address <= ADDR_VECTOR_PARAM)
      return 1'b1;
    if (word_address >= ADDR_CHANNEL && word_address <= 12'h0FC)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit address_read_only(input logic [11:0] address);
    logic [11:0] word_address;

    word_address = {address[11:2], 2'b00};
    return word_address == ADDR_CONFIG || word_address == ADDR_ACCUM_CYCLES || word_address == ADDR_ARRAY_BEATS ||
           word_address == ADDR_SAT_COUNT;
  endfunction

  function automatic bit address_descriptor(input logic [11:0] address);
    logic [11:0] word_address;

    word_address = {address[11:2], 2'b00};
    return (word_address >= ADDR_LAYER_MODE && word_address <= ADDR_VECTOR_PARAM) ||
           (word_address >= ADDR_CHANNEL && word_address <= 12'h0FC);
  endfunction

  // Bits of a register that the specification defines
  function automatic logic [31:0] defined_bits(input logic [11:0] address);
    logic [11:0] word_address;

    word_address = {address[11:2], 2'b00};
    case (word_address)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_01F7;
      ADDR_IRQ_ENABLE: return 32'h0000_0003;
      ADDR_CONFIG: return 32'h0000_00FF;
      ADDR_ACCUM_CYCLES: return 32'hFFFF_FFFF;
      ADDR_ARRAY_BEATS: return 32'hFFFF_FFFF;
      ADDR_SAT_COUNT: return 32'hFFFF_FFFF;
      ADDR_LAYER_MODE: return 32'h0000_00FF;
      ADDR_BLOCK_SHAPE: return 32'h000F_FFFF;
      ADDR_BLOCK_COUNT: return 32'hFFFF_FFFF;
      ADDR_VECTOR_SHAPE: return 32'hFFFF_FFFF;
      ADDR_VECTOR_PARAM: return 32'h0F1F_FFFF;
      default: return (word_address >= ADDR_CHANNEL) ? 32'h003F_FFFF : 32'hFFFF_FFFF;
    endcase
  endfunction

  // Requantization and output range

  // Divide by 2^shift and round half to even
  function automatic longint round_shift_half_even(input longint value, input int shift);
    /*verilator no_inline_task*/
    longint quotient;
    longint remainder;
    longint half;

    if (shift <= 0)
      return value;
    // The scaled sum stays within 2^47, so any larger shift gives zero.
    if (shift > 60)
      return 0;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient += 1;
    return quotient;
  endfunction

  function automatic int output_max(input bit out_int13);
    return out_int13 ? 4095 : 127;
  endfunction

  function automatic int output_min(input bit out_int13);
    return out_int13 ? -4096 : -128;
  endfunction

  function automatic int saturate_output(input longint value, input bit out_int13);
    if (value > output_max(out_int13))
      return output_max(out_int13);
    if (value < output_min(out_int13))
      return output_min(out_int13);
    return int'(value);
  endfunction

  function automatic bit output_clipped(input longint value, input bit out_int13);
    return value > output_max(out_int13) || value < output_min(out_int13);
  endfunction

  function automatic int requantize(input logic [31:0] sum, input int scale, input int shift, input bit out_int13);
    /*verilator no_inline_task*/
    longint product;

    product = longint'($signed(sum)) * longint'(scale);
    return saturate_output(round_shift_half_even(product, shift), out_int13);
  endfunction

  // Running sum of the read-modify-write unit
  function automatic logic [31:0] accumulate(input logic [31:0] stored, input logic [31:0] column);
    /*verilator no_inline_task*/
    return sat32(longint'($signed(stored)) + longint'($signed(column)));
  endfunction

  // Piecewise-linear tables

  localparam int TABLE_SILU = 0;
  localparam int TABLE_GELU = 1;
  localparam int TABLE_EXP2 = 2;
  localparam int TABLE_RECIP = 3;
  localparam int TABLE_RSQRT = 4;
  localparam int TABLE_COUNT = 5;
  localparam int KNOTS = 33;

  int table_knots[TABLE_COUNT][KNOTS];
  bit tables_built = 1'b0;

  // Complementary error function, by Simpson's rule over [z, z + 10]
  function automatic real erfc_real(input real z);
    /*verilator no_inline_task*/
    localparam int STEPS = 8192;
    real step;
    real total;
    real t;
    real weight;

    step = 10.0 / STEPS;
    total = 0.0;
    for (int i = 0; i <= STEPS; i++) begin
      t = z + step * i;
      if (i == 0 || i == STEPS)
        weight = 1.0;
      else if (i % 2 == 1)
        weight = 4.0;
      else
        weight = 2.0;
      total += weight * $exp(-t * t);
    end
    return total * step / 3.0 * 2.0 / $sqrt(3.14159265358979323846);
  endfunction

  function automatic real knot_position(input int table_id, input int i);
    case (table_id)
      TABLE_SILU, TABLE_GELU: return i / 4.0;
      TABLE_EXP2: return i / 32.0;
      TABLE_RECIP: return 1.0 + i / 32.0;
      default: return (i <= 16) ? 1.0 + i / 16.0 : 2.0 + (i - 16) / 8.0;
    endcase
  endfunction

  function automatic real knot_function(input int table_id, input real x);
    /*verilator no_inline_task*/
    case (table_id)
      TABLE_SILU: return x / (1.0 + $exp(x));
      TABLE_GELU: return x * erfc_real(x / $sqrt(2.0)) / 2.0;
      TABLE_EXP2: return $pow(2.0, x);
      TABLE_RECIP: return 1.0 / x;
      default: return 1.0 / $sqrt(x);
    endcase
  endfunction

  function automatic int knot_fraction_bits(input int table_id);
    return (table_id == TABLE_SILU || table_id == TABLE_GELU) ? 16 : 15;
  endfunction

  // Round every knot, and stop where one lies near a tie, because the real arithmetic can then not decide it
  function automatic void build_tables();
    real scaled;
    real distance;

    for (int table_id = 0; table_id < TABLE_COUNT; table_id++)
      for (int i = 0; i < KNOTS; i++) begin
        scaled = knot_function(table_id, knot_position(table_id, i)) * (2.0 ** knot_fraction_bits(table_id));
        table_knots[table_id][i] = int'($floor(scaled + 0.5));
        distance = scaled - $floor(scaled) - 0.5;
        if (distance < 0.0)
          distance = -distance;
        if (distance < 0.01)
          $fatal(1, "model: knot %0d of table %0d lies %f from a rounding tie", i, table_id, distance);
      end
    tables_built = 1'b1;
  endfunction

  // T(s, r) = A[s] + floor(B[s] r / 1024)
  function automatic int table_output(input int table_id, input int segment, input int remainder);
    int slope;

    if (!tables_built)
      $fatal(1, "model: table lookup before build_tables");
    slope = table_knots[table_id][segment + 1] - table_knots[table_id][segment];
    return table_knots[table_id][segment] + ((slope * remainder) >>> 10);
  endfunction

  // Arithmetic functions

  // floor(v / 2^n) for any n of 0 or more
  function automatic longint shift_floor(input longint value, input longint shift);
    if (shift >= 63)
      return (value < 0) ? -64'sd1 : 64'sd0;
    return value >>> shift;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int ilog2(input logic [127:0] value);
    for (int bit_index = 127; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return -1;
  endfunction

  // Drain: requantization, SiLU and GELU

  // Drain output before its saturation to the output range
  function automatic longint drain_rounded(input logic [31:0] sum, input int scale, input int shift,
                                           input int function_select, input logic [31:0] vector_param);
    longint product;
    int frac_bits;
    int out_shift;
    longint pre_activation;
    longint magnitude;
    longint position;
    int residue;
    longint activated;

    product = longint'($signed(sum)) * longint'(scale);
    if (function_select != FUNCTION_SILU && function_select != FUNCTION_GELU)
      return round_shift_half_even(product, shift);

    frac_bits = int'(vector_param[3:0]);
    out_shift = int'(vector_param[7:4]);
    pre_activation = sat16(round_shift_half_even(product, shift));
    magnitude = (pre_activation < 0) ? -pre_activation : pre_activation;
    if (frac_bits <= 12)
      position = magnitude <<< (12 - frac_bits);
    else
      position = magnitude >>> (frac_bits - 12);
    if (position > 32767)
      position = 32767;
    residue = table_output(function_select == FUNCTION_SILU ? TABLE_SILU : TABLE_GELU, int'(position >>> 10),
                           int'(position % 1024));
    activated = ((pre_activation > 0) ? pre_activation : 0) * (64'sd1 <<< (16 - frac_bits)) - residue;
    return round_shift_half_even(activated, 16 - frac_bits + out_shift);
  endfunction

  function automatic int drain_output(input logic [31:0] sum, input int scale, input int shift, input int function_select,
                                      input logic [31:0] vector_param, input bit out_int13);
    return saturate_output(drain_rounded(sum, scale, shift, function_select, vector_param), out_int13);
  endfunction

  // Softmax

  // Base-2 logit of an element: exponent n and table output G
  function automatic void softmax_exponent(input int element, input logic [31:0] vector_param, output int exponent,
                                           output int mantissa);
    longint logit;
    int fraction;

    logit = shift_floor(longint'(element) * longint'(vector_param[15:0]), longint'(vector_param[20:16]));
    exponent = int'(shift_floor(logit, 15));
    fraction = int'(logit - (longint'(exponent) <<< 15));
    mantissa = table_output(TABLE_EXP2, fraction >>> 10, fraction % 1024);
  endfunction

  function automatic void softmax_reduction(input int elements[], input logic [31:0] vector_param, input bit out_int13,
                                            ref int outputs[], output int clipped);
    longint lane_exponent[4];
    longint lane_sum[4];
    longint exponent_max;
    longint total;
    int exponent;
    int mantissa;
    int lane;
    int sum_exponent;
    longint sum_fraction;
    int segment;
    int remainder;
    longint reciprocal;
    longint shift;
    int out_frac;
    longint rounded;

    for (lane = 0; lane < 4; lane++) begin
      lane_exponent[lane] = -8192;
      lane_sum[lane] = 0;
    end

    // First sweep
    foreach (elements[e]) begin
      lane = e % 4;
      softmax_exponent(elements[e], vector_param, exponent, mantissa);
      if (exponent > lane_exponent[lane]) begin
        lane_sum[lane] = shift_floor(lane_sum[lane], exponent - lane_exponent[lane]) + mantissa;
        lane_exponent[lane] = exponent;
      end else begin
        lane_sum[lane] = lane_sum[lane] + shift_floor(mantissa, lane_exponent[lane] - exponent);
      end
    end

    // Merge the lanes
    exponent_max = lane_exponent[0];
    for (lane = 1; lane < 4; lane++)
      if (lane_exponent[lane] > exponent_max)
        exponent_max = lane_exponent[lane];
    total = 0;
    for (lane = 0; lane < 4; lane++)
      total += shift_floor(lane_sum[lane], exponent_max - lane_exponent[lane]);

    // Invert the sum
    sum_exponent = ilog2(128'(total));
    if (sum_exponent < 15 || sum_exponent > 31)
      $fatal(1, "model: softmax sum %0d outside 2^15 to 2^32", total);
    sum_fraction = total - (64'sd1 <<< sum_exponent);
    segment = int'(sum_fraction >>> (sum_exponent - 5));
    remainder = int'((sum_fraction >>> (sum_exponent - 15)) % 1024);
    reciprocal = table_output(TABLE_RECIP, segment, remainder);

    // Second sweep
    out_frac = int'(vector_param[27:24]);
    outputs = new[elements.size()];
    clipped = 0;
    foreach (elements[e]) begin
      softmax_exponent(elements[e], vector_param, exponent, mantissa);
      shift = (exponent_max - exponent) + sum_exponent + 15 - out_frac;
      rounded = shift > 60 ? 0 : round_shift_half_even(longint'(mantissa) * reciprocal, int'(shift));
      outputs[e] = saturate_output(rounded, out_int13);
      clipped += output_clipped(rounded, out_int13);
    end
  endfunction

  // Layer norm and group norm

  function automatic void norm_reduction(input int elements[], input logic [31:0] vector_param, input bit out_int13,
                                         ref int outputs[], output int clipped);
    longint sum_x;
    longint sum_squares;
    longint length;
    logic [127:0] variance_term;
    logic [127:0] fraction;
    int exponent;
    int half_exponent;
    int segment;
    int remainder;
    longint inverse_root;
    longint coefficient_1;
    longint coefficient_0;
    int out_frac;
    int shift;
    longint rounded;

    length = elements.size();
    sum_x = 0;
    sum_squares = 0;
    foreach (elements[e]) begin
      sum_x += elements[e];
      sum_squares += longint'(elements[e]) * longint'(elements[e]);
    end

    // V = 256 (L SQ - SX^2) + EPSILON L^2, exact to 2^65
    variance_term = 128'(length * sum_squares - sum_x * sum_x) * 128'd256 +
                    128'(vector_param[11:0]) * 128'(length) * 128'(length);
    if (variance_term == '0) begin
      inverse_root = 0;
      half_exponent = 0;
    end else begin
      exponent = ilog2(variance_term);
      half_exponent = exponent >>> 1;
      fraction = variance_term - (128'd1 << exponent);
      segment = 16 * (exponent % 2) + int'((fraction << 4) >> exponent);
      remainder = int'(((fraction << 14) >> exponent) % 1024);
      inverse_root = table_output(TABLE_RSQRT, segment, remainder);
    end
    coefficient_1 = length * inverse_root;
    coefficient_0 = sum_x * inverse_root;

    out_frac = int'(vector_param[27:24]);
    shift = 11 + half_exponent - out_frac;
    if (shift < 0)
      shift = 0;
    outputs = new[elements.size()];
    clipped = 0;
    foreach (elements[e]) begin
      rounded = round_shift_half_even(longint'(elements[e]) * coefficient_1 - coefficient_0, shift);
      outputs[e] = saturate_output(rounded, out_int13);
      clipped += output_clipped(rounded, out_int13);
    end
  endfunction

  // Layer descriptor
  class layer_descriptor;
    int kind;
    bit act_int13;
    bit wt_hp8;
    bit out_int13;
    int function_select;
    bit two_groups;
    int width;
    int height;
    int taps_x;
    int taps_y;
    int fills;
    int blocks;
    logic [31:0] vector_shape;
    logic [31:0] vector_param;
    int scale[CHANNELS];
    int shift[CHANNELS];

    function new();
      kind = KIND_CONVOLUTION;
      width = 1;
      height = 1;
      taps_x = 1;
      taps_y = 1;
      fills = 1;
      blocks = 1;
      vector_shape = '0;
      vector_param = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        scale[k] = 1;
        shift[k] = 0;
      end
    endfunction

    function logic [31:0] layer_mode_word();
      return {24'd0, two_groups, function_select[1:0], out_int13, wt_hp8, act_int13, kind[1:0]};
    endfunction

    function logic [31:0] block_shape_word();
      return {12'd0, taps_y[1:0], taps_x[1:0], height[7:0], width[7:0]};
    endfunction

    function logic [31:0] block_count_word();
      return {blocks[15:0], fills[15:0]};
    endfunction

    function logic [31:0] channel_word(input int channel);
      return {10'd0, shift[channel][5:0], scale[channel][15:0]};
    endfunction

    function int groups();
      return two_groups ? 2 : 1;
    endfunction

    function int pixels();
      return width * height;
    endfunction

    function int fill_width();
      return width + taps_x - 1;
    endfunction

    function int fill_words();
      return (height + taps_y - 1) * fill_width();
    endfunction

    function int passes();
      return taps_x * taps_y * groups();
    endfunction

    function bit within_limits();
      if (kind != KIND_CONVOLUTION)
        return vector_shape[15:0] != 0 && vector_shape[31:16] != 0;
      return pixels() * groups() <= BLOCK_PIXELS && fill_words() <= BANK_WORDS && passes() <= MAX_PASSES;
    endfunction

    function int activation_beats();
      return (fill_words() + 1) / 2;
    endfunction

    function int fill_beats();
      return activation_beats() + WEIGHT_BEATS_PER_PASS * passes();
    endfunction

    function int load_beats();
      return blocks * fills * fill_beats();
    endfunction

    function int store_beats_per_pixel();
      return out_int13 ? 2 : 1;
    endfunction

    function int store_beats();
      return blocks * groups() * pixels() * store_beats_per_pixel();
    endfunction

    function longint array_beats();
      return longint'(blocks) * fills * passes() * pixels();
    endfunction

    // ACCUM_CYCLES where the specification fixes it. A block of one pixel, one pass and one fill sends a single
    // beat, which is both its first and its last, so it counts one cycle. Elsewhere the count depends on the
    // schedule and -1 is returned.
    function longint accum_cycles();
      if (kind != KIND_CONVOLUTION)
        return 0;
      if (pixels() == 1 && passes() == 1 && fills == 1)
        return blocks;
      return -1;
    endfunction

    function int macs_per_beat(input int rows);
      return act_int13 ? 8 * rows : 16 * rows;
    endfunction
  endclass

  // Counters around a core reset

  localparam int COUNTERS = 3;
  localparam int COUNTER_ACCUM_CYCLES = 0;
  localparam int COUNTER_ARRAY_BEATS = 1;
  localparam int COUNTER_SAT_COUNT = 2;

  function automatic logic [11:0] counter_address(input int counter);
    case (counter)
      COUNTER_ACCUM_CYCLES: return ADDR_ACCUM_CYCLES;
      COUNTER_ARRAY_BEATS: return ADDR_ARRAY_BEATS;
      default: return ADDR_SAT_COUNT;
    endcase
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      COUNTER_ACCUM_CYCLES: return "ACCUM_CYCLES";
      COUNTER_ARRAY_BEATS: return "ARRAY_BEATS";
      default: return "SAT_COUNT";
    endcase
  endfunction

  // What an access sampled at a given time reads, from the times of the core reset and the two clocks' edges.
  // The core's logic enters reset at the third core_clk edge after core_rst_n falls and leaves it at the fifth
  // after it rises, where alive falls and rises. The APB side takes alive through two flops, so CORE_RESET
  // changes for an access sampled at the third apb_clk edge after alive. The counters hold through the reset
  // and clear at the edge where alive rises, and a read sampled while CORE_RESET is 1 returns 0.
  // In a reset during a layer the start request stays high until the APB side has seen CORE_RESET, so BUSY
  // reads 1 up to the first access that reads CORE_RESET 1, and a read sampled while BUSY is 1 returns 0 too.
  class core_reset_reads;
    real core_edge_ns;
    real core_period_ns;
    real apb_edge_ns;
    real apb_period_ns;
    real fall_ns;
    real rise_ns;
    bit layer_running;
    longint held[COUNTERS];

    function new(input real core_edge, input real core_period, input real apb_edge, input real apb_period);
      core_edge_ns = core_edge;
      core_period_ns = core_period;
      apb_edge_ns = apb_edge;
      apb_period_ns = apb_period;
      layer_running = 1'b0;
    endfunction

    // Rising edges strictly after a time. Times are whole picoseconds, so half of one absorbs rounding.
    function real edge_after(input real reference_ns, input real period, input real time_ns, input int count);
      return reference_ns + period * ($floor((time_ns - reference_ns + 0.0005) / period) + count);
    endfunction

    function real core_edge_after(input real time_ns, input int count);
      return edge_after(core_edge_ns, core_period_ns, time_ns, count);
    endfunction

    function real apb_edge_after(input real time_ns, input int count);
      return edge_after(apb_edge_ns, apb_period_ns, time_ns, count);
    endfunction

    function real alive_fall_ns();
      return core_edge_after(fall_ns, 3);
    endfunction

    function real alive_rise_ns();
      return core_edge_after(rise_ns, 5);
    endfunction

    function real core_reset_set_ns();
      return apb_edge_after(alive_fall_ns(), 3);
    endfunction

    function real core_reset_clear_ns();
      return apb_edge_after(alive_rise_ns(), 3);
    endfunction

    // Distance of an event from the nearest edge that samples it
    function real edge_distance(input real reference_ns, input real period, input real time_ns);
      real next;
      real previous;

      next = edge_after(reference_ns, period, time_ns, 1);
      previous = next - period;
      return (next - time_ns < time_ns - previous) ? next - time_ns : time_ns - previous;
    endfunction

    // The outcome is not defined where two of these edges meet
    function real margin_ns();
      real margin;
      real distance;

      margin = edge_distance(core_edge_ns, core_period_ns, fall_ns);
      distance = edge_distance(core_edge_ns, core_period_ns, rise_ns);
      if (distance < margin)
        margin = distance;
      distance = edge_distance(apb_edge_ns, apb_period_ns, alive_fall_ns());
      if (distance < margin)
        margin = distance;
      distance = edge_distance(apb_edge_ns, apb_period_ns, alive_rise_ns());
      if (distance < margin)
        margin = distance;
      return margin;
    endfunction

    function bit core_reset_read(input real sample_ns);
      return sample_ns > core_reset_set_ns() - 0.0005 && sample_ns < core_reset_clear_ns() - 0.0005;
    endfunction

    function bit busy_read(input real sample_ns);
      return layer_running && sample_ns < core_reset_set_ns() + apb_period_ns - 0.0005;
    endfunction

    // The count as the core holds it, and as a read returns it
    function longint counter_value(input int counter, input real sample_ns);
      return sample_ns < alive_rise_ns() - 0.0005 ? held[counter] : 0;
    endfunction

    function longint counter_read(input int counter, input real sample_ns);
      return core_reset_read(sample_ns) || busy_read(sample_ns) ? 0 : counter_value(counter, sample_ns);
    endfunction
  endclass

  // Convolution layer with its data and expected results
  class convolution_layer;
    layer_descriptor descriptor;
    int rows;
    activation_word_t activation[];
    weight_set_t weights[];
    logic [31:0] sums[];

    function new(input layer_descriptor layer, input int tile_rows);
      descriptor = layer;
      rows = tile_rows;
      activation = new[layer.blocks * layer.fills * layer.fill_words()];
      weights = new[layer.blocks * layer.fills * layer.passes() * TILES];
      sums = new[layer.blocks * BLOCK_PIXELS * CHANNELS];
      foreach (activation[i])
        activation[i] = '0;
      foreach (weights[i])
        weights[i] = '0;
    endfunction

    function int activation_index(input int block, input int fill, input int word);
      return (block * descriptor.fills + fill) * descriptor.fill_words() + word;
    endfunction

    function int weight_index(input int block, input int fill, input int pass, input int tile);
      return ((block * descriptor.fills + fill) * descriptor.passes() + pass) * TILES + tile;
    endfunction

    function int sum_index(input int block, input int pixel, input int channel);
      return (block * BLOCK_PIXELS + pixel) * CHANNELS + channel;
    endfunction

    // Passes run g, then ty, then tx
    function void pass_taps(input int pass, output int group, output int tap_y, output int tap_x);
      tap_x = pass % descriptor.taps_x;
      tap_y = (pass / descriptor.taps_x) % descriptor.taps_y;
      group = pass / (descriptor.taps_x * descriptor.taps_y);
    endfunction

    // Accumulate every block
    function void compute();
      int group;
      int tap_y;
      int tap_x;
      int word;
      int channel;
      int index;
      logic [63:0] column_pair;
      logic [31:0] column;

      if (!tables_built)
        build_tables();
      for (int block = 0; block < descriptor.blocks; block++)
        for (int fill = 0; fill < descriptor.fills; fill++)
          for (int pass = 0; pass < descriptor.passes(); pass++) begin
            pass_taps(pass, group, tap_y, tap_x);
            for (int pixel = 0; pixel < descriptor.pixels(); pixel++) begin
              word = (pixel / descriptor.width + tap_y) * descriptor.fill_width() + pixel % descriptor.width + tap_x;
              for (int tile = 0; tile < TILES; tile++) begin
                column_pair = column_sums(activation[activation_index(block, fill, word)], descriptor.act_int13,
                                          descriptor.wt_hp8, weights[weight_index(block, fill, pass, tile)], rows);
                for (int c = 0; c < 2; c++) begin
                  channel = GROUP_CHANNELS * group + 2 * tile + c;
                  index = sum_index(block, pixel, channel);
                  column = column_pair[32*c +: 32];
                  if (fill == 0 && tap_x == 0 && tap_y == 0)
                    sums[index] = column;
                  else
                    sums[index] = accumulate(sums[index], column);
                end
              end
            end
          end
    endfunction

    // Drained output of one channel
    function int output_value(input int block, input int pixel, input int channel);
      return drain_output(sums[sum_index(block, pixel, channel)], descriptor.scale[channel], descriptor.shift[channel],
                          descriptor.function_select, descriptor.vector_param, descriptor.out_int13);
    endfunction

    function longint output_count();
      return longint'(descriptor.blocks) * descriptor.groups() * descriptor.pixels() * GROUP_CHANNELS;
    endfunction

    // Outputs that the output stage clips
    function longint saturation_count();
      longint count;
      int channel;

      count = 0;
      for (int block = 0; block < descriptor.blocks; block++)
        for (int group = 0; group < descriptor.groups(); group++)
          for (int pixel = 0; pixel < descriptor.pixels(); pixel++)
            for (int j = 0; j < GROUP_CHANNELS; j++) begin
              channel = GROUP_CHANNELS * group + j;
              count += output_clipped(drain_rounded(sums[sum_index(block, pixel, channel)], descriptor.scale[channel],
                                                    descriptor.shift[channel], descriptor.function_select,
                                                    descriptor.vector_param), descriptor.out_int13);
            end
      return count;
    endfunction

    // Load program in link order
    function void load_program(ref logic [255:0] beats[$]);
      logic [255:0] beat;
      int words;

      beats.delete();
      words = descriptor.fill_words();
      for (int block = 0; block < descriptor.blocks; block++)
        for (int fill = 0; fill < descriptor.fills; fill++) begin
          for (int pair = 0; pair < descriptor.activation_beats(); pair++) begin
            beat = '0;
            beat[127:0] = activation[activation_index(block, fill, 2 * pair)];
            if (2 * pair + 1 < words)
              beat[255:128] = activation[activation_index(block, fill, 2 * pair + 1)];
            beats.push_back(beat);
          end
          for (int pass = 0; pass < descriptor.passes(); pass++)
            for (int tile = 0; tile < TILES; tile++)
              beats.push_back(256'(weights[weight_index(block, fill, pass, tile)]));
        end
    endfunction

    // Store program in link order
    function void store_program(ref logic [127:0] beats[$]);
      logic [127:0] beat;
      int value;

      beats.delete();
      for (int block = 0; block < descriptor.blocks; block++)
        for (int group = 0; group < descriptor.groups(); group++)
          for (int pixel = 0; pixel < descriptor.pixels(); pixel++)
            if (!descriptor.out_int13) begin
              for (int j = 0; j < GROUP_CHANNELS; j++) begin
                value = output_value(block, pixel, GROUP_CHANNELS * group + j);
                beat[8*j +: 8] = value[7:0];
              end
              beats.push_back(beat);
            end else begin
              for (int half = 0; half < 2; half++) begin
                for (int j = 0; j < 8; j++) begin
                  value = output_value(block, pixel, GROUP_CHANNELS * group + 8 * half + j);
                  beat[16*j +: 16] = value[15:0];
                end
                beats.push_back(beat);
              end
            end
    endfunction
  endclass

  // Vector layer with its data and expected results
  class vector_layer;
    layer_descriptor descriptor;
    activation_word_t words[];
    int outputs[];
    longint clipped_outputs;

    function new(input layer_descriptor layer);
      descriptor = layer;
      words = new[reductions() * reduction_words()];
      outputs = new[reductions() * length()];
      clipped_outputs = 0;
      foreach (words[i])
        words[i] = '0;
    endfunction

    function int length();
      return int'(descriptor.vector_shape[15:0]);
    endfunction

    function int reductions();
      return int'(descriptor.vector_shape[31:16]);
    endfunction

    function int elements_per_word();
      return descriptor.act_int13 ? 8 : 16;
    endfunction

    function int reduction_words();
      return (length() + elements_per_word() - 1) / elements_per_word();
    endfunction

    function int outputs_per_beat();
      return descriptor.out_int13 ? 8 : 16;
    endfunction

    function int reduction_store_beats();
      return (length() + outputs_per_beat() - 1) / outputs_per_beat();
    endfunction

    function int store_beats();
      return reductions() * reduction_store_beats();
    endfunction

    // A reduction longer than a bank is loaded once for each sweep
    function int reduction_load_beats();
      int beats;

      beats = 0;
      for (int first = 0; first < reduction_words(); first += BANK_WORDS)
        beats += ((reduction_words() - first > BANK_WORDS ? BANK_WORDS : reduction_words() - first) + 1) / 2;
      return reduction_words() > BANK_WORDS ? 2 * beats : beats;
    endfunction

    function int load_beats();
      return reductions() * reduction_load_beats();
    endfunction

    // Element e of a reduction
    function int element(input int reduction, input int e);
      activation_word_t word;
      logic [15:0] lane;

      word = words[reduction * reduction_words() + e / elements_per_word()];
      if (!descriptor.act_int13)
        return int'($signed(word[8*(e%16) +: 8]));
      lane = word[16*(e%8) +: 16];
      return int'($signed(lane[12:0]));
    endfunction

    function void compute();
      int elements[];
      int results[];
      int clipped;

      if (!tables_built)
        build_tables();
      elements = new[length()];
      clipped_outputs = 0;
      for (int reduction = 0; reduction < reductions(); reduction++) begin
        foreach (elements[e])
          elements[e] = element(reduction, e);
        if (descriptor.kind == KIND_SOFTMAX)
          softmax_reduction(elements, descriptor.vector_param, descriptor.out_int13, results, clipped);
        else
          norm_reduction(elements, descriptor.vector_param, descriptor.out_int13, results, clipped);
        foreach (results[e])
          outputs[reduction * length() + e] = results[e];
        clipped_outputs += clipped;
      end
    endfunction

    function longint saturation_count();
      return clipped_outputs;
    endfunction

    function longint output_count();
      return longint'(reductions()) * length();
    endfunction

    function void load_program(ref logic [255:0] beats[$]);
      logic [255:0] beat;
      int base;
      int fill_end;
      int sweeps;

      beats.delete();
      sweeps = reduction_words() > BANK_WORDS ? 2 : 1;
      for (int reduction = 0; reduction < reductions(); reduction++) begin
        base = reduction * reduction_words();
        for (int sweep = 0; sweep < sweeps; sweep++)
          for (int first = 0; first < reduction_words(); first += BANK_WORDS) begin
            fill_end = first + BANK_WORDS;
            if (fill_end > reduction_words())
              fill_end = reduction_words();
            for (int word = first; word < fill_end; word += 2) begin
              beat = '0;
              beat[127:0] = words[base + word];
              if (word + 1 < fill_end)
                beat[255:128] = words[base + word + 1];
              beats.push_back(beat);
            end
          end
      end
    endfunction

    function void store_program(ref logic [127:0] beats[$]);
      logic [127:0] beat;
      int value;
      int e;

      beats.delete();
      for (int reduction = 0; reduction < reductions(); reduction++)
        for (int index = 0; index < reduction_store_beats(); index++) begin
          beat = '0;
          for (int lane = 0; lane < outputs_per_beat(); lane++) begin
            e = index * outputs_per_beat() + lane;
            if (e < length()) begin
              value = outputs[reduction * length() + e];
              if (descriptor.out_int13)
                beat[16*lane +: 16] = value[15:0];
              else
                beat[8*lane +: 8] = value[7:0];
            end
          end
          beats.push_back(beat);
        end
    endfunction
  endclass

endpackage

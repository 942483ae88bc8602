// Vector engine lane

module vector_lane
  import vector_pkg::*;
  import pwl_tables_pkg::*;
(
  input  logic                      core_clk,
  input  logic [8:1]                stage_clock,
  input  logic                      advance,

  input  logic                      out_int13,
  input  logic                      function_on,
  input  logic                      function_gelu,
  input  logic [3:0]                input_frac,
  input  logic [3:0]                output_shift,
  input  logic [15:0]               softmax_scale,
  input  logic [4:0]                softmax_scale_shift,

  input  logic [30:0]               norm_gain,
  input  logic signed [44:0]        norm_offset,
  input  logic [5:0]                norm_shift,
  input  logic signed [13:0]        softmax_exponent,
  input  logic [15:0]               softmax_reciprocal,
  input  logic [5:0]                softmax_shift_base,

  input  logic [7:0][2:0]           stage_op,
  input  logic [7:0]                stage_valid,
  input  logic [7:0]                stage_active,
  input  logic [7:0]                stage_first,

  input  logic signed [31:0]        operand,
  input  logic signed [15:0]        scale,
  input  logic [5:0]                shift,

  output logic signed [15:0]        early_result,
  output logic signed [15:0]        late_result,

  output logic signed [13:0]        softmax_lane_exponent,
  output logic [29:0]               softmax_lane_sum,
  output logic signed [27:0]        norm_lane_sum,
  output logic [38:0]               norm_lane_squares
);

  logic [1:0] out_format;

  assign out_format = out_int13 ? FORMAT_INT13 : FORMAT_INT8;

  // Stage 1: multiply, with the norm offset folded into the sum
  logic signed [31:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [47:0] addend;
  logic [5:0]         early_shift;

  always_comb begin
    multiplicand = operand;
    multiplier = scale;
    addend = 48'sd0;
    early_shift = shift;
    case (stage_op[0])
      OP_SOFTMAX_STATS, OP_SOFTMAX_OUT: begin
        multiplicand = {16'd0, softmax_scale};
        multiplier = operand[15:0];
        early_shift = {1'b0, softmax_scale_shift};
      end
      OP_NORM_STATS: begin
        multiplier = operand[15:0];
        early_shift = 6'd0;
      end
      OP_NORM_OUT: begin
        multiplicand = {1'b0, norm_gain};
        multiplier = operand[15:0];
        addend = -{{3{norm_offset[44]}}, norm_offset};
        early_shift = norm_shift;
      end
      default: begin
      end
    endcase
  end

  logic signed [47:0] product_1;
  logic [5:0]         early_shift_1;
  logic signed [12:0] element_1;

  always_ff @(posedge stage_clock[1]) begin
    product_1 <= multiplicand * multiplier + addend;
    early_shift_1 <= early_shift;
    element_1 <= operand[12:0];
  end

  // Stage 2: shift for rounding
  logic signed [47:0] shifted;
  logic               round_up;

  vector_round #(
    .WIDTH(48)
  ) u_early_round (
    .value   (product_1),
    .shift   (early_shift_1),
    .shifted (shifted),
    .round_up(round_up)
  );

  logic signed [47:0] shifted_2;
  logic               round_up_2;

  always_ff @(posedge stage_clock[2]) begin
    shifted_2 <= shifted;
    round_up_2 <= round_up;
  end

  // Accumulate the norm statistics in the same stage; the first group of a
  // reduction clears every lane, also one that gets no element.
  always_ff @(posedge core_clk) begin
    if (advance & stage_active[1] & (stage_op[1] == OP_NORM_STATS)) begin
      if (stage_first[1] & ~stage_valid[1]) begin
        norm_lane_sum <= 28'd0;
        norm_lane_squares <= 39'd0;
      end else if (stage_first[1]) begin
        norm_lane_sum <= 28'(element_1);
        norm_lane_squares <= product_1[38:0];
      end else if (stage_valid[1]) begin
        norm_lane_sum <= norm_lane_sum + 28'(element_1);
        norm_lane_squares <= norm_lane_squares + product_1[38:0];
      end
    end
  end

  // Stage 3: saturate, or split the softmax exponent
  logic signed [15:0] saturated;
  logic [1:0]         early_format;

  assign early_format = ((stage_op[2] == OP_DRAIN) & function_on) ? FORMAT_INT16 : out_format;

  vector_saturate #(
    .WIDTH(48)
  ) u_early_saturate (
    .value   (shifted_2),
    .round_up(round_up_2),
    .format  (early_format),
    .result  (saturated)
  );

  logic signed [13:0] exponent;
  logic signed [13:0] running_exponent;
  logic signed [14:0] exponent_step;
  logic signed [14:0] exponent_gap;
  logic [5:0]         sum_shift;
  logic [4:0]         term_shift;
  logic [5:0]         late_shift;

  assign exponent = shifted_2[28:15];
  assign running_exponent = stage_first[2] ? -14'sd8192 : softmax_lane_exponent;
  assign exponent_step = 15'(exponent) - 15'(running_exponent);
  assign exponent_gap = 15'(softmax_exponent) - 15'(exponent);

  always_comb begin
    sum_shift = 6'd0;
    term_shift = 5'd0;
    if (exponent_step > 15'sd0) begin
      sum_shift = (exponent_step > 15'sd32) ? 6'd32 : exponent_step[5:0];
    end else begin
      term_shift = (exponent_step < -15'sd16) ? 5'd16 : 5'(-exponent_step);
    end
  end

  // The final exponent is the maximum, so the gap is never negative
  logic [15:0] late_shift_sum;

  assign late_shift_sum = 16'(exponent_gap) + 16'(softmax_shift_base);
  assign late_shift = (late_shift_sum > 16'd63) ? 6'd63 : late_shift_sum[5:0];

  always_ff @(posedge core_clk) begin
    if (advance & stage_active[2] & ~stage_valid[2] & stage_first[2] & (stage_op[2] == OP_SOFTMAX_STATS)) begin
      softmax_lane_exponent <= -14'sd8192;
    end else if (advance & stage_valid[2] & (stage_op[2] == OP_SOFTMAX_STATS)) begin
      if (exponent_step > 15'sd0) begin
        softmax_lane_exponent <= exponent;
      end else begin
        softmax_lane_exponent <= running_exponent;
      end
    end
  end

  logic signed [15:0] value_3;
  logic [5:0]         sum_shift_3;
  logic [4:0]         term_shift_3;
  logic [5:0]         late_shift_3;

  always_ff @(posedge stage_clock[3]) begin
    if ((stage_op[2] == OP_SOFTMAX_STATS) | (stage_op[2] == OP_SOFTMAX_OUT)) begin
      value_3 <= {1'b0, shifted_2[14:0]};
    end else begin
      value_3 <= saturated;
    end
    sum_shift_3 <= sum_shift;
    term_shift_3 <= term_shift;
    late_shift_3 <= late_shift;
  end

  assign early_result = value_3;

  // Stage 4: table input
  logic [16:0] magnitude;
  logic [28:0] scaled_magnitude;
  logic [14:0] table_input;

  assign magnitude = value_3[15] ? 17'd0 - 17'(value_3) : 17'(value_3);
  assign scaled_magnitude = {magnitude, 12'd0} >> input_frac;

  always_comb begin
    if (stage_op[3] == OP_DRAIN) begin
      table_input = (scaled_magnitude > 29'd32767) ? 15'd32767 : scaled_magnitude[14:0];
    end else begin
      table_input = value_3[14:0];
    end
  end

  logic [14:0] table_input_4;
  logic [14:0] positive_4;
  logic [5:0]  sum_shift_4;
  logic [4:0]  term_shift_4;
  logic [5:0]  late_shift_4;

  always_ff @(posedge stage_clock[4]) begin
    table_input_4 <= table_input;
    positive_4 <= value_3[15] ? 15'd0 : value_3[14:0];
    sum_shift_4 <= sum_shift_3;
    term_shift_4 <= term_shift_3;
    late_shift_4 <= late_shift_3;
  end

  // Stage 5: table lookup and slope product
  logic [4:0]         segment;
  logic signed [10:0] remainder;
  logic [15:0]        base;
  logic signed [13:0] slope;

  assign segment = table_input_4[14:10];
  assign remainder = {1'b0, table_input_4[9:0]};

  always_comb begin
    if (stage_op[4] != OP_DRAIN) begin
      base = exp2_base(segment);
      slope = exp2_slope(segment);
    end else if (function_gelu) begin
      base = gelu_base(segment);
      slope = gelu_slope(segment);
    end else begin
      base = silu_base(segment);
      slope = silu_slope(segment);
    end
  end

  logic [15:0]        base_5;
  logic signed [23:0] slope_product_5;
  logic [14:0]        positive_5;
  logic [5:0]         sum_shift_5;
  logic [4:0]         term_shift_5;
  logic [5:0]         late_shift_5;

  always_ff @(posedge stage_clock[5]) begin
    base_5 <= base;
    slope_product_5 <= slope * remainder;
    positive_5 <= positive_4;
    sum_shift_5 <= sum_shift_4;
    term_shift_5 <= term_shift_4;
    late_shift_5 <= late_shift_4;
  end

  // Stage 6: interpolate, and subtract the residue for SiLU and GELU
  logic signed [16:0] interpolated;
  logic signed [31:0] lifted;
  logic [4:0]         lift_shift;

  assign interpolated = 17'(base_5) + 17'(slope_product_5 >>> 10);
  assign lift_shift = 5'd16 - 5'(input_frac);
  assign lifted = 32'(positive_5) << lift_shift;

  logic signed [31:0] value_6;
  logic [5:0]         sum_shift_6;
  logic [4:0]         term_shift_6;
  logic [5:0]         late_shift_6;

  always_ff @(posedge stage_clock[6]) begin
    if (stage_op[5] == OP_DRAIN) begin
      value_6 <= lifted - 32'(interpolated);
    end else begin
      value_6 <= 32'(interpolated);
    end
    sum_shift_6 <= sum_shift_5;
    term_shift_6 <= term_shift_5;
    late_shift_6 <= late_shift_5;
  end

  // Stage 7: softmax running sum, or scale by the reciprocal
  logic [29:0] previous_sum;
  logic [29:0] term;

  assign previous_sum = stage_first[6] ? 30'd0 : softmax_lane_sum;
  assign term = 30'(value_6[15:0] >> term_shift_6);

  always_ff @(posedge core_clk) begin
    if (advance & stage_active[6] & ~stage_valid[6] & stage_first[6] & (stage_op[6] == OP_SOFTMAX_STATS)) begin
      softmax_lane_sum <= 30'd0;
    end else if (advance & stage_valid[6] & (stage_op[6] == OP_SOFTMAX_STATS)) begin
      softmax_lane_sum <= (previous_sum >> sum_shift_6) + term;
    end
  end

  logic [31:0]        reciprocal_product;
  logic signed [31:0] value_7;
  logic [5:0]         late_shift_7;

  assign reciprocal_product = value_6[15:0] * softmax_reciprocal;

  always_ff @(posedge stage_clock[7]) begin
    if (stage_op[6] == OP_SOFTMAX_OUT) begin
      value_7 <= reciprocal_product;
      late_shift_7 <= late_shift_6;
    end else begin
      value_7 <= value_6;
      late_shift_7 <= 6'd16 - 6'(input_frac) + 6'(output_shift);
    end
  end

  // Stage 8: round and saturate the function or softmax output
  logic signed [31:0] late_shifted;
  logic               late_round_up;
  logic signed [15:0] late_saturated;

  vector_round #(
    .WIDTH(32)
  ) u_late_round (
    .value   (value_7),
    .shift   (late_shift_7),
    .shifted (late_shifted),
    .round_up(late_round_up)
  );

  vector_saturate #(
    .WIDTH(32)
  ) u_late_saturate (
    .value   (late_shifted),
    .round_up(late_round_up),
    .format  (out_format),
    .result  (late_saturated)
  );

  always_ff @(posedge stage_clock[8]) begin
    late_result <= late_saturated;
  end

endmodule

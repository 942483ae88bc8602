// Vector engine lane

module vector_lane
  import vector_pkg::*;
  import pwl_tables_pkg::*;
(
  input  logic                      core_clk,
  input  logic [12:1]               stage_clock,
  input  logic                      advance,
  input  logic                      test_enable,

  input  logic                      out_int13,
  input  logic                      function_on,
  input  logic                      function_gelu,
  input  logic [3:0]                input_frac,
  input  logic [3:0]                output_shift,

  input  logic signed [47:0]        norm_bias,
  input  logic signed [13:0]        softmax_exponent,
  input  logic [15:0]               softmax_reciprocal,
  input  logic [5:0]                softmax_shift_base,

  input  logic [11:0][2:0]          stage_op,
  input  logic [11:0]               stage_valid,
  input  logic [11:0]               stage_active,
  input  logic [11:0]               stage_first,

  input  logic signed [31:0]        multiplicand,
  input  logic signed [15:0]        multiplier,
  input  logic [5:0]                early_shift,

  output logic signed [15:0]        early_result,
  output logic signed [15:0]        late_result,
  output logic                      early_clipped,
  output logic                      late_clipped,

  output logic signed [13:0]        softmax_lane_exponent,
  output logic [29:0]               softmax_lane_sum,
  output logic signed [27:0]        norm_lane_sum,
  output logic [38:0]               norm_lane_squares
);

  logic [1:0] out_format;

  assign out_format = out_int13 ? FORMAT_INT13 : FORMAT_INT8;

  // Stage 1: two partial products of 32 x 8 bits
  logic signed [8:0]  multiplier_low;
  logic signed [7:0]  multiplier_high;
  logic signed [39:0] product_low_1;
  logic signed [39:0] product_high_1;
  logic [5:0]         early_shift_1;
  logic signed [12:0] element_1;

  assign multiplier_low = {1'b0, multiplier[7:0]};
  assign multiplier_high = multiplier[15:8];

  always_ff @(posedge stage_clock[1]) begin
    product_low_1 <= multiplicand * multiplier_low;
    product_high_1 <= multiplicand * multiplier_high;
    early_shift_1 <= early_shift;
    element_1 <= multiplier[12:0];
  end

  // Stage 2: add the partial products and the norm bias
  logic signed [47:0] addend;
  logic signed [47:0] product_2;
  logic [5:0]         early_shift_2;
  logic signed [12:0] element_2;

  assign addend = (stage_op[1] == OP_NORM_OUT) ? norm_bias : 48'sd0;

  always_ff @(posedge stage_clock[2]) begin
    product_2 <= (48'(product_high_1) <<< 8) + 48'(product_low_1) + addend;
    early_shift_2 <= early_shift_1;
    element_2 <= element_1;
  end

  // Stage 3: shift for rounding
  logic signed [47:0] shifted;
  logic               round_up;

  vector_round #(
    .WIDTH(48)
  ) u_early_round (
    .value   (product_2),
    .shift   (early_shift_2),
    .shifted (shifted),
    .round_up(round_up)
  );

  logic signed [47:0] shifted_3;
  logic               round_up_3;

  always_ff @(posedge stage_clock[3]) begin
    shifted_3 <= shifted;
    round_up_3 <= round_up;
  end

  // Accumulate the norm statistics in the same stage; the first group of a
  // reduction clears every lane, also one that gets no element.
  logic norm_update;
  logic norm_clock;

  assign norm_update = advance & stage_active[2] & (stage_op[2] == OP_NORM_STATS) & (stage_first[2] | stage_valid[2]);

  clock_gate u_norm_gate (
    .clock      (core_clk),
    .enable     (norm_update),
    .test_enable(test_enable),
    .gated_clock(norm_clock)
  );

  always_ff @(posedge norm_clock) begin
    if (~stage_valid[2]) begin
      norm_lane_sum <= 28'd0;
      norm_lane_squares <= 39'd0;
    end else if (stage_first[2]) begin
      norm_lane_sum <= 28'(element_2);
      norm_lane_squares <= product_2[38:0];
    end else begin
      norm_lane_sum <= norm_lane_sum + 28'(element_2);
      norm_lane_squares <= norm_lane_squares + product_2[38:0];
    end
  end

  // Stage 4: saturate, or split the softmax exponent
  logic signed [15:0] saturated;
  logic               saturated_clipped;
  logic [1:0]         early_format;

  assign early_format = ((stage_op[3] == OP_DRAIN) & function_on) ? FORMAT_INT16 : out_format;

  vector_saturate #(
    .WIDTH(48)
  ) u_early_saturate (
    .value   (shifted_3),
    .round_up(round_up_3),
    .format  (early_format),
    .result  (saturated),
    .clipped (saturated_clipped)
  );

  logic signed [13:0] exponent;
  logic signed [13:0] running_exponent;
  logic signed [14:0] exponent_step;
  logic signed [14:0] exponent_gap;
  logic [15:0]        late_shift_sum;
  logic [5:0]         first_shift;
  logic [4:0]         second_shift;

  assign exponent = shifted_3[28:15];
  assign running_exponent = stage_first[3] ? -14'sd8192 : softmax_lane_exponent;
  assign exponent_step = 15'(exponent) - 15'(running_exponent);
  assign exponent_gap = 15'(softmax_exponent) - 15'(exponent);
  assign late_shift_sum = 16'(exponent_gap) + 16'(softmax_shift_base);

  // The first sweep carries the sum and term shifts, the second the output
  // shift; the final exponent is the maximum, so the gap is never negative.
  always_comb begin
    first_shift = 6'd0;
    second_shift = 5'd0;
    if (stage_op[3] == OP_SOFTMAX_OUT) begin
      first_shift = (late_shift_sum > 16'd63) ? 6'd63 : late_shift_sum[5:0];
    end else if (exponent_step > 15'sd0) begin
      first_shift = (exponent_step > 15'sd32) ? 6'd32 : exponent_step[5:0];
    end else begin
      second_shift = (exponent_step < -15'sd16) ? 5'd16 : 5'(-exponent_step);
    end
  end

  logic exponent_update;
  logic exponent_clock;

  assign exponent_update = advance & stage_active[3] & (stage_op[3] == OP_SOFTMAX_STATS) & (stage_first[3] | stage_valid[3]);

  clock_gate u_exponent_gate (
    .clock      (core_clk),
    .enable     (exponent_update),
    .test_enable(test_enable),
    .gated_clock(exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    if (~stage_valid[3]) begin
      softmax_lane_exponent <= -14'sd8192;
    end else if (exponent_step > 15'sd0) begin
      softmax_lane_exponent <= exponent;
    end else begin
      softmax_lane_exponent <= running_exponent;
    end
  end

  logic signed [15:0] value_4;
  logic [5:0]         first_shift_4;
  logic [4:0]         second_shift_4;

  always_ff @(posedge stage_clock[4]) begin
    if ((stage_op[3] == OP_SOFTMAX_STATS) | (stage_op[3] == OP_SOFTMAX_OUT)) begin
      value_4 <= {1'b0, shifted_3[14:0]};
    end else begin
      value_4 <= saturated;
    end
    first_shift_4 <= first_shift;
    second_shift_4 <= second_shift;
  end

  assign early_result = value_4;

  // Flag a clipped output
  always_ff @(posedge stage_clock[4]) begin
    early_clipped <= saturated_clipped;
  end

  // Stage 5: table input
  logic [16:0] magnitude;
  logic [28:0] scaled_magnitude;
  logic [14:0] table_input;

  assign magnitude = value_4[15] ? 17'd0 - 17'(value_4) : 17'(value_4);
  assign scaled_magnitude = {magnitude, 12'd0} >> input_frac;

  always_comb begin
    if (stage_op[4] == OP_DRAIN) begin
      table_input = (scaled_magnitude > 29'd32767) ? 15'd32767 : scaled_magnitude[14:0];
    end else begin
      table_input = value_4[14:0];
    end
  end

  logic [14:0] table_input_5;
  logic [14:0] positive_5;
  logic [5:0]  first_shift_5;
  logic [4:0]  second_shift_5;

  always_ff @(posedge stage_clock[5]) begin
    table_input_5 <= table_input;
    positive_5 <= value_4[15] ? 15'd0 : value_4[14:0];
    first_shift_5 <= first_shift_4;
    second_shift_5 <= second_shift_4;
  end

  // Stage 6: table lookup
  logic [4:0]         segment;
  logic signed [10:0] remainder;
  logic [15:0]        base;
  logic signed [13:0] slope;

  assign segment = table_input_5[14:10];
  assign remainder = {1'b0, table_input_5[9:0]};

  always_comb begin
    if (stage_op[5] != OP_DRAIN) begin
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

  logic [15:0]        base_6;
  logic signed [13:0] slope_6;
  logic signed [10:0] remainder_6;
  logic [14:0]        positive_6;
  logic [5:0]         first_shift_6;
  logic [4:0]         second_shift_6;

  always_ff @(posedge stage_clock[6]) begin
    base_6 <= base;
    slope_6 <= slope;
    remainder_6 <= remainder;
    positive_6 <= positive_5;
    first_shift_6 <= first_shift_5;
    second_shift_6 <= second_shift_5;
  end

  // Stage 7: slope product
  logic [15:0]        base_7;
  logic signed [23:0] slope_product_7;
  logic [14:0]        positive_7;
  logic [5:0]         first_shift_7;
  logic [4:0]         second_shift_7;

  always_ff @(posedge stage_clock[7]) begin
    base_7 <= base_6;
    slope_product_7 <= slope_6 * remainder_6;
    positive_7 <= positive_6;
    first_shift_7 <= first_shift_6;
    second_shift_7 <= second_shift_6;
  end

  // Stage 8: interpolate, and subtract the residue for SiLU and GELU
  logic signed [16:0] interpolated;
  logic signed [31:0] lifted;
  logic [4:0]         lift_shift;

  assign interpolated = 17'(base_7) + 17'(slope_product_7 >>> 10);
  assign lift_shift = 5'd16 - 5'(input_frac);
  assign lifted = 32'(positive_7) << lift_shift;

  logic signed [31:0] value_8;
  logic [5:0]         first_shift_8;
  logic [4:0]         second_shift_8;

  always_ff @(posedge stage_clock[8]) begin
    if (stage_op[7] == OP_DRAIN) begin
      value_8 <= lifted - 32'(interpolated);
    end else begin
      value_8 <= 32'(interpolated);
    end
    first_shift_8 <= first_shift_7;
    second_shift_8 <= second_shift_7;
  end

  // Stage 9: softmax running sum, or partial products with the reciprocal
  logic [29:0] previous_sum;
  logic [29:0] term;
  logic        sum_update;
  logic        sum_clock;

  assign previous_sum = stage_first[8] ? 30'd0 : softmax_lane_sum;
  assign term = 30'(value_8[15:0] >> second_shift_8);
  assign sum_update = advance & stage_active[8] & (stage_op[8] == OP_SOFTMAX_STATS) & (stage_first[8] | stage_valid[8]);

  clock_gate u_sum_gate (
    .clock      (core_clk),
    .enable     (sum_update),
    .test_enable(test_enable),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (~stage_valid[8]) begin
      softmax_lane_sum <= 30'd0;
    end else begin
      softmax_lane_sum <= (previous_sum >> first_shift_8) + term;
    end
  end

  logic [23:0]        reciprocal_low;
  logic [23:0]        reciprocal_high;
  logic signed [31:0] value_9;
  logic [23:0]        reciprocal_high_9;
  logic [5:0]         late_shift_9;

  assign reciprocal_low = value_8[15:0] * softmax_reciprocal[7:0];
  assign reciprocal_high = value_8[15:0] * softmax_reciprocal[15:8];

  always_ff @(posedge stage_clock[9]) begin
    if (stage_op[8] == OP_SOFTMAX_OUT) begin
      value_9 <= 32'(reciprocal_low);
      reciprocal_high_9 <= reciprocal_high;
      late_shift_9 <= first_shift_8;
    end else begin
      value_9 <= value_8;
      reciprocal_high_9 <= 24'd0;
      late_shift_9 <= 6'd16 - 6'(input_frac) + 6'(output_shift);
    end
  end

  // Stage 10: add the reciprocal partial products
  logic signed [31:0] value_10;
  logic [5:0]         late_shift_10;

  always_ff @(posedge stage_clock[10]) begin
    value_10 <= value_9 + 32'({reciprocal_high_9, 8'd0});
    late_shift_10 <= late_shift_9;
  end

  // Stage 11: shift the function or softmax output for rounding
  logic signed [31:0] late_shifted;
  logic               late_round_up;

  vector_round #(
    .WIDTH(32)
  ) u_late_round (
    .value   (value_10),
    .shift   (late_shift_10),
    .shifted (late_shifted),
    .round_up(late_round_up)
  );

  logic signed [31:0] late_shifted_11;
  logic               late_round_up_11;

  always_ff @(posedge stage_clock[11]) begin
    late_shifted_11 <= late_shifted;
    late_round_up_11 <= late_round_up;
  end

  // Stage 12: saturate
  logic signed [15:0] late_saturated;
  logic               late_saturated_clipped;

  vector_saturate #(
    .WIDTH(32)
  ) u_late_saturate (
    .value   (late_shifted_11),
    .round_up(late_round_up_11),
    .format  (out_format),
    .result  (late_saturated),
    .clipped (late_saturated_clipped)
  );

  always_ff @(posedge stage_clock[12]) begin
    late_result <= late_saturated;
  end

  always_ff @(posedge stage_clock[12]) begin
    late_clipped <= late_saturated_clipped;
  end

endmodule

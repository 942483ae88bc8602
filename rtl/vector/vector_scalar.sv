// Vector engine statistics unit

module vector_scalar
  import pwl_tables_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  input  logic                     softmax_start,
  input  logic                     norm_start,
  input  logic                     constants_taken,
  input  logic [15:0]              reduction_length,
  input  logic [11:0]              epsilon,
  input  logic [3:0]               output_frac,

  input  logic [3:0][13:0]         lane_exponent,
  input  logic [3:0][29:0]         lane_sum,
  input  logic [3:0][27:0]         lane_norm_sum,
  input  logic [3:0][38:0]         lane_norm_squares,

  output logic                     constants_ready,
  output logic signed [13:0]       softmax_exponent,
  output logic [15:0]              softmax_reciprocal,
  output logic [5:0]               softmax_shift_base,
  output logic [30:0]              norm_gain,
  output logic signed [47:0]       norm_bias,
  output logic [5:0]               norm_shift,
  output logic                     busy
);

  typedef enum logic [3:0] {
    IDLE,
    MERGE,
    NORMALIZE_SUM,
    RECIPROCAL,
    EPSILON_TERM,
    LENGTH_PRODUCT,
    SQUARE,
    NORMALIZE_VARIANCE,
    INVERSE_ROOT,
    GAIN,
    OFFSET
  } state_t;

  state_t state;

  // Shift-and-add multiplier
  logic signed [65:0] accumulator;
  logic signed [65:0] multiplicand;
  logic [27:0]        multiplier;
  logic [4:0]         steps;
  logic signed [65:0] partial_sum;
  logic               last_step;

  assign partial_sum = accumulator + (multiplier[0] ? multiplicand : 66'sd0);
  assign last_step = (steps == 5'd0);

  // Lane merge
  logic signed [13:0] maximum_01;
  logic signed [13:0] maximum_23;
  logic signed [13:0] maximum;
  logic [1:0]         lane;
  logic signed [14:0] lane_gap;
  logic [5:0]         lane_shift;
  logic [29:0]        lane_term;

  assign maximum_01 = (signed'(lane_exponent[0]) > signed'(lane_exponent[1])) ? lane_exponent[0] : lane_exponent[1];
  assign maximum_23 = (signed'(lane_exponent[2]) > signed'(lane_exponent[3])) ? lane_exponent[2] : lane_exponent[3];
  assign maximum = (maximum_01 > maximum_23) ? maximum_01 : maximum_23;
  assign lane_gap = 15'(softmax_exponent) - 15'(signed'(lane_exponent[lane]));
  assign lane_shift = (lane_gap > 15'sd32) ? 6'd32 : lane_gap[5:0];
  assign lane_term = lane_sum[lane] >> lane_shift;

  // Norm sums
  logic signed [29:0] total_sum;
  logic [40:0]        total_squares;
  logic signed [29:0] sum_magnitude;

  assign total_sum = 30'(signed'(lane_norm_sum[0])) + 30'(signed'(lane_norm_sum[1])) + 30'(signed'(lane_norm_sum[2])) + 30'(signed'(lane_norm_sum[3]));
  assign total_squares = 41'(lane_norm_squares[0]) + 41'(lane_norm_squares[1]) + 41'(lane_norm_squares[2]) + 41'(lane_norm_squares[3]);

  logic signed [29:0] norm_sum;

  assign sum_magnitude = norm_sum[29] ? -norm_sum : norm_sum;

  // Table lookups on the normalized accumulator
  logic [4:0]         reciprocal_segment;
  logic [9:0]         reciprocal_remainder;
  logic               odd_exponent;
  logic [4:0]         root_segment;
  logic [9:0]         root_remainder;
  logic [5:0]         exponent_count;

  assign reciprocal_segment = accumulator[30:26];
  assign reciprocal_remainder = accumulator[25:16];
  assign odd_exponent = accumulator[65];
  assign root_segment = odd_exponent ? {1'b1, accumulator[64:61]} : {1'b0, accumulator[63:60]};
  assign root_remainder = odd_exponent ? accumulator[60:51] : accumulator[59:50];

  logic [6:0] root_shift;

  assign root_shift = 7'd11 + 7'(exponent_count) - 7'(output_frac);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      constants_ready <= 1'b0;
    end else begin
      if (constants_taken) begin
        constants_ready <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (softmax_start) begin
            state <= MERGE;
            constants_ready <= 1'b0;
          end else if (norm_start) begin
            state <= EPSILON_TERM;
            constants_ready <= 1'b0;
          end
        end
        MERGE: begin
          if (lane == 2'd3) begin
            state <= NORMALIZE_SUM;
          end
        end
        NORMALIZE_SUM: begin
          if (accumulator[31]) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (last_step) begin
            state <= IDLE;
            constants_ready <= 1'b1;
          end
        end
        EPSILON_TERM: begin
          if (last_step) begin
            state <= LENGTH_PRODUCT;
          end
        end
        LENGTH_PRODUCT: begin
          if (last_step) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (last_step) begin
            state <= (partial_sum == 66'sd0) ? GAIN : NORMALIZE_VARIANCE;
          end
        end
        NORMALIZE_VARIANCE: begin
          if (accumulator[65:64] != 2'd0) begin
            state <= INVERSE_ROOT;
          end
        end
        INVERSE_ROOT: begin
          if (last_step) begin
            state <= GAIN;
          end
        end
        GAIN: begin
          if (last_step) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          if (last_step) begin
            state <= IDLE;
            constants_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Datapath of each step
  logic [15:0] inverse_root;

  always_ff @(posedge core_clk) begin
    case (state)
      IDLE: begin
        lane <= 2'd0;
        accumulator <= 66'sd0;
        if (softmax_start) begin
          softmax_exponent <= maximum;
        end
        if (norm_start) begin
          norm_sum <= total_sum;
          accumulator <= 66'(total_squares) <<< 8;
          multiplicand <= 66'(reduction_length);
          multiplier <= 28'(epsilon);
          steps <= 5'd11;
        end
      end
      MERGE: begin
        accumulator <= accumulator + 66'(lane_term);
        lane <= lane + 2'd1;
        exponent_count <= 6'd31;
      end
      NORMALIZE_SUM: begin
        if (accumulator[31]) begin
          accumulator <= 66'(recip_base(reciprocal_segment)) <<< 10;
          multiplicand <= 66'(recip_slope(reciprocal_segment));
          multiplier <= 28'(reciprocal_remainder);
          steps <= 5'd9;
        end else begin
          accumulator <= accumulator <<< 1;
          exponent_count <= exponent_count - 6'd1;
        end
      end
      RECIPROCAL: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          softmax_reciprocal <= partial_sum[25:10];
          softmax_shift_base <= exponent_count + 6'd15 - 6'(output_frac);
        end
      end
      EPSILON_TERM: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          accumulator <= 66'sd0;
          multiplicand <= partial_sum;
          multiplier <= 28'(reduction_length);
          steps <= 5'd15;
        end
      end
      LENGTH_PRODUCT: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          multiplicand <= -(66'(sum_magnitude) <<< 8);
          multiplier <= sum_magnitude[27:0];
          steps <= 5'd27;
        end
      end
      SQUARE: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        exponent_count <= 6'd32;
        if (last_step) begin
          inverse_root <= 16'd0;
          multiplicand <= 66'(reduction_length);
          multiplier <= 28'd0;
          steps <= 5'd15;
          if (partial_sum == 66'sd0) begin
            exponent_count <= 6'd0;
            accumulator <= 66'sd0;
          end
        end
      end
      NORMALIZE_VARIANCE: begin
        if (accumulator[65:64] != 2'd0) begin
          accumulator <= 66'(rsqrt_base(root_segment)) <<< 10;
          multiplicand <= 66'(rsqrt_slope(root_segment));
          multiplier <= 28'(root_remainder);
          steps <= 5'd9;
        end else begin
          accumulator <= accumulator <<< 2;
          exponent_count <= exponent_count - 6'd1;
        end
      end
      INVERSE_ROOT: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          inverse_root <= partial_sum[25:10];
          accumulator <= 66'sd0;
          multiplicand <= 66'(reduction_length);
          multiplier <= 28'(partial_sum[25:10]);
          steps <= 5'd15;
        end
      end
      GAIN: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          norm_gain <= partial_sum[30:0];
          accumulator <= 66'sd0;
          multiplicand <= -66'(norm_sum);
          multiplier <= 28'(inverse_root);
          steps <= 5'd15;
        end
      end
      OFFSET: begin
        accumulator <= partial_sum;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
        steps <= steps - 5'd1;
        if (last_step) begin
          norm_bias <= partial_sum[47:0];
          norm_shift <= root_shift[6] ? 6'd0 : root_shift[5:0];
        end
      end
      default: begin
      end
    endcase
  end

  assign busy = (state != IDLE);

endmodule

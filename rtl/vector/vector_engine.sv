// Vector engine

module vector_engine
  import vector_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  input  logic [1:0]        layer_kind,
  input  logic              out_int13,
  input  logic              act_int13,
  input  logic [1:0]        function_sel,
  input  logic              two_groups,
  input  logic [7:0]        block_pixels,
  input  logic [15:0]       block_count,
  input  logic [32*22-1:0]  channel_param,
  input  logic [31:0]       vector_shape,
  input  logic [31:0]       vector_param,

  input  logic              drain_start,
  output logic              drain_read_done,
  output logic [7:0]        psum_read_en,
  output logic [6:0]        psum_read_addr,
  input  logic [8*64-1:0]   psum_read_data,

  input  logic              vector_start,
  output logic              vector_done,
  input  logic [1:0]        act_bank_full,
  input  logic [2*9-1:0]    act_fill_words,
  output logic [1:0]        act_bank_release,
  output logic              act_read_en,
  output logic              act_read_bank,
  output logic [7:0]        act_read_addr,
  input  logic [127:0]      act_read_data,

  output logic              store_valid,
  input  logic              store_ready,
  output logic [127:0]      store_data,
  output logic              store_last,
  output logic [2:0]        clipped_count,
  output logic              busy
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Register the layer settings and the starts together, so that the
  // settings seen at a start are those of the start cycle
  logic [1:0]  kind;
  logic        int13_out;
  logic        int13_in;
  logic        function_on;
  logic        function_gelu;
  logic        groups;
  logic [7:0]  pixels;
  logic [15:0] blocks;
  logic [15:0] reduction_length;
  logic [15:0] reduction_count;
  logic [31:0] parameter_word;
  logic        drain_begin;
  logic        vector_begin;

  always_ff @(posedge core_clk) begin
    kind <= layer_kind;
    int13_out <= out_int13;
    int13_in <= act_int13;
    function_on <= (function_sel == 2'd1) | (function_sel == 2'd2);
    function_gelu <= (function_sel == 2'd2);
    groups <= two_groups;
    pixels <= block_pixels;
    blocks <= block_count;
    reduction_length <= vector_shape[15:0];
    reduction_count <= vector_shape[31:16];
    parameter_word <= vector_param;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_begin <= 1'b0;
      vector_begin <= 1'b0;
    end else begin
      drain_begin <= drain_start;
      vector_begin <= vector_start;
    end
  end

  // Derived sizes
  logic [16:0] padded_length;
  logic [13:0] reduction_words;
  logic [7:0]  drain_words;
  logic [5:0]  fill_count;
  logic [8:0]  last_fill_words;

  assign padded_length = int13_in ? 17'(reduction_length) + 17'd7 : 17'(reduction_length) + 17'd15;
  assign reduction_words = int13_in ? padded_length[16:3] : 14'(padded_length[16:4]);
  assign drain_words = groups ? {pixels[6:0], 1'b0} : pixels;
  assign fill_count = 6'((15'(reduction_words) + 15'd255) >> 8);
  assign last_fill_words = (reduction_words[7:0] == 8'd0) ? 9'd256 : {1'b0, reduction_words[7:0]};

  // Bank reads and the word buffer
  logic         word_pop;
  logic         word_valid;
  logic [127:0] word_data;
  logic         reader_busy;

  vector_reader u_reader (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .drain_start     (drain_begin),
    .vector_start    (vector_begin),
    .drain_words     (drain_words),
    .reduction_count (reduction_count),
    .fill_count      (fill_count),
    .last_fill_words (last_fill_words),
    .drain_read_done (drain_read_done),
    .psum_read_en    (psum_read_en),
    .psum_read_addr  (psum_read_addr),
    .psum_read_data  (psum_read_data),
    .act_bank_full   (act_bank_full),
    .act_bank_release(act_bank_release),
    .act_read_en     (act_read_en),
    .act_read_bank   (act_read_bank),
    .act_read_addr   (act_read_addr),
    .act_read_data   (act_read_data),
    .word_pop        (word_pop),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .busy            (reader_busy)
  );

  // Element groups
  logic                advance;
  logic                constants_ready;
  logic                constants_taken;
  logic [12:0]         valid;
  logic [12:0][3:0]    mask;
  logic [12:0][2:0]    op;
  logic [12:0]         first;
  logic [12:0]         last;
  logic [12:0]         final_group;
  logic [3:0][31:0]    multiplicand;
  logic [3:0][15:0]    multiplier;
  logic [3:0][5:0]     early_shift;
  logic [30:0]         norm_gain;
  logic [5:0]          norm_shift;
  logic                unpack_busy;

  vector_unpack u_unpack (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .advance         (advance),
    .drain_start     (drain_begin),
    .vector_start    (vector_begin),
    .layer_kind      (kind),
    .act_int13       (int13_in),
    .two_groups      (groups),
    .block_pixels    (pixels),
    .drain_words     (drain_words),
    .block_count     (blocks),
    .reduction_length(reduction_length),
    .reduction_count (reduction_count),
    .channel_param   (channel_param),
    .softmax_scale   (parameter_word[15:0]),
    .softmax_scale_shift(parameter_word[20:16]),
    .norm_gain       (norm_gain),
    .norm_shift      (norm_shift),
    .constants_ready (constants_ready),
    .constants_taken (constants_taken),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_pop        (word_pop),
    .valid_0         (valid[0]),
    .mask_0          (mask[0]),
    .op_0            (op[0]),
    .first_0         (first[0]),
    .last_0          (last[0]),
    .final_0         (final_group[0]),
    .multiplicand_0  (multiplicand),
    .multiplier_0    (multiplier),
    .shift_0         (early_shift),
    .busy            (unpack_busy)
  );

  // Group tags travel with the lanes; only the valid bits are reset
  logic [12:1] stage_clock;

  for (genvar stage = 1; stage <= 12; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clock      (core_clk),
      .enable     (advance & valid[stage-1]),
      .test_enable(test_enable),
      .gated_clock(stage_clock[stage])
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else if (advance) begin
        valid[stage] <= valid[stage-1];
      end
    end

    logic [3:0] stage_mask;
    logic [2:0] stage_op;
    logic       stage_first;
    logic       stage_last;
    logic       stage_final;

    always_ff @(posedge stage_clock[stage]) begin
      stage_mask <= mask[stage-1];
      stage_op <= op[stage-1];
      stage_first <= first[stage-1];
      stage_last <= last[stage-1];
      stage_final <= final_group[stage-1];
    end

    assign mask[stage] = stage_mask;
    assign op[stage] = stage_op;
    assign first[stage] = stage_first;
    assign last[stage] = stage_last;
    assign final_group[stage] = stage_final;
  end

  // Reduction constants
  logic signed [13:0] softmax_exponent;
  logic [15:0]        softmax_reciprocal;
  logic [5:0]         softmax_shift_base;
  logic signed [47:0] norm_bias;
  logic [3:0][13:0]   lane_exponent;
  logic [3:0][29:0]   lane_sum;
  logic [3:0][27:0]   lane_norm_sum;
  logic [3:0][38:0]   lane_norm_squares;
  logic [3:0][15:0]   early_result;
  logic [3:0][15:0]   late_result;
  logic [3:0]         early_clipped;
  logic [3:0]         late_clipped;

  // Four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] lane_valid;

    for (genvar stage = 0; stage < 12; stage++) begin : g_valid
      assign lane_valid[stage] = valid[stage] & mask[stage][lane];
    end

    vector_lane u_lane (
      .core_clk             (core_clk),
      .stage_clock          (stage_clock),
      .advance              (advance),
      .test_enable          (test_enable),
      .out_int13            (int13_out),
      .function_on          (function_on),
      .function_gelu        (function_gelu),
      .input_frac           (parameter_word[3:0]),
      .output_shift         (parameter_word[7:4]),
      .norm_bias            (norm_bias),
      .softmax_exponent     (softmax_exponent),
      .softmax_reciprocal   (softmax_reciprocal),
      .softmax_shift_base   (softmax_shift_base),
      .stage_op             (op[11:0]),
      .stage_valid          (lane_valid),
      .stage_active         (valid[11:0]),
      .stage_first          (first[11:0]),
      .multiplicand         (multiplicand[lane]),
      .multiplier           (multiplier[lane]),
      .early_shift          (early_shift[lane]),
      .early_result         (early_result[lane]),
      .late_result          (late_result[lane]),
      .early_clipped        (early_clipped[lane]),
      .late_clipped         (late_clipped[lane]),
      .softmax_lane_exponent(lane_exponent[lane]),
      .softmax_lane_sum     (lane_sum[lane]),
      .norm_lane_sum        (lane_norm_sum[lane]),
      .norm_lane_squares    (lane_norm_squares[lane])
    );
  end

  // Start the statistics once the last element of a first sweep is summed
  logic softmax_start;
  logic norm_start;
  logic scalar_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      softmax_start <= 1'b0;
      norm_start <= 1'b0;
    end else begin
      softmax_start <= advance & valid[8] & last[8] & (op[8] == OP_SOFTMAX_STATS);
      norm_start <= advance & valid[2] & last[2] & (op[2] == OP_NORM_STATS);
    end
  end

  vector_scalar u_scalar (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .softmax_start     (softmax_start),
    .norm_start        (norm_start),
    .constants_taken   (constants_taken),
    .reduction_length  (reduction_length),
    .epsilon           (parameter_word[11:0]),
    .output_frac       (parameter_word[27:24]),
    .lane_exponent     (lane_exponent),
    .lane_sum          (lane_sum),
    .lane_norm_sum     (lane_norm_sum),
    .lane_norm_squares (lane_norm_squares),
    .constants_ready   (constants_ready),
    .softmax_exponent  (softmax_exponent),
    .softmax_reciprocal(softmax_reciprocal),
    .softmax_shift_base(softmax_shift_base),
    .norm_gain         (norm_gain),
    .norm_bias         (norm_bias),
    .norm_shift        (norm_shift),
    .busy              (scalar_busy)
  );

  // Outputs leave after the early stage or after the late one
  logic early_output;
  logic late_output;
  logic group_valid;
  logic [3:0] group_mask;
  logic [3:0][15:0] group_result;
  logic group_last;
  logic group_final;
  logic store_busy;

  assign early_output = valid[4] & (((op[4] == OP_DRAIN) & ~function_on) | (op[4] == OP_NORM_OUT));
  assign late_output = valid[12] & (((op[12] == OP_DRAIN) & function_on) | (op[12] == OP_SOFTMAX_OUT));
  assign group_valid = advance & (early_output | late_output);
  assign group_mask = late_output ? mask[12] : mask[4];
  assign group_result = late_output ? late_result : early_result;
  assign group_last = late_output ? last[12] : last[4];
  assign group_final = late_output ? final_group[12] : final_group[4];

  // Count the clipped outputs of each group that goes to the store
  logic [3:0] group_clipped;

  assign group_clipped = group_mask & (late_output ? late_clipped : early_clipped);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clipped_count <= 3'd0;
    end else if (group_valid) begin
      clipped_count <= 3'(group_clipped[0]) + 3'(group_clipped[1]) + 3'(group_clipped[2]) + 3'(group_clipped[3]);
    end else begin
      clipped_count <= 3'd0;
    end
  end

  vector_store u_store (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .out_int13   (int13_out),
    .vector_layer(kind != 2'd0),
    .group_valid (group_valid),
    .group_mask  (group_mask),
    .group_result(group_result),
    .group_last  (group_last),
    .group_final (group_final),
    .advance     (advance),
    .store_valid (store_valid),
    .store_ready (store_ready),
    .store_data  (store_data),
    .store_last  (store_last),
    .vector_done (vector_done),
    .busy        (store_busy)
  );

  assign busy = reader_busy | unpack_busy | (|valid) | scalar_busy | store_busy;

endmodule

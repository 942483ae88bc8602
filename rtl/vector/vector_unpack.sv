// Vector engine element unpacker

module vector_unpack
  import vector_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  advance,

  input  logic                  drain_start,
  input  logic                  vector_start,
  input  logic [1:0]            layer_kind,
  input  logic                  act_int13,
  input  logic                  two_groups,
  input  logic [7:0]            block_pixels,
  input  logic [7:0]            drain_words,
  input  logic [15:0]           block_count,
  input  logic [15:0]           reduction_length,
  input  logic [15:0]           reduction_count,
  input  logic [32*22-1:0]      channel_param,
  input  logic [15:0]           softmax_scale,
  input  logic [4:0]            softmax_scale_shift,
  input  logic [30:0]           norm_gain,
  input  logic [5:0]            norm_shift,

  input  logic                  constants_ready,
  output logic                  constants_taken,

  input  logic                  word_valid,
  input  logic [127:0]          word_data,
  output logic                  word_pop,

  output logic                  valid_0,
  output logic [3:0]            mask_0,
  output logic [2:0]            op_0,
  output logic                  first_0,
  output logic                  last_0,
  output logic                  final_0,
  output logic [3:0][31:0]      multiplicand_0,
  output logic [3:0][15:0]      multiplier_0,
  output logic [3:0][5:0]       shift_0,
  output logic                  busy
);

  // Drain groups: two banks, four channels a cycle. The next block's start
  // can come while the words of this one still wait in the buffer, so it is
  // held until this block's last group has left.
  logic        draining;
  logic        drain_pending;
  logic [6:0]  drain_address;
  logic [1:0]  drain_pair;
  logic [15:0] block_index;
  logic        drain_emit;
  logic        drain_last;
  logic        drain_group;
  logic        drain_begin;

  assign drain_emit = draining & word_valid & advance;
  assign drain_last = (8'(drain_address) == drain_words - 8'd1) & (drain_pair == 2'd3);
  assign drain_group = two_groups & (8'(drain_address) >= block_pixels);
  assign drain_begin = (drain_start | drain_pending) & (~draining | (drain_emit & drain_last));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_pending <= 1'b0;
      drain_address <= 7'd0;
      drain_pair <= 2'd0;
      block_index <= 16'd0;
    end else begin
      if (drain_begin) begin
        draining <= 1'b1;
        drain_pending <= 1'b0;
        drain_address <= 7'd0;
        drain_pair <= 2'd0;
      end else begin
        if (drain_start) begin
          drain_pending <= 1'b1;
        end
        if (drain_emit) begin
          drain_pair <= drain_pair + 2'd1;
          if (drain_pair == 2'd3) begin
            drain_address <= drain_address + 7'd1;
          end
          if (drain_last) begin
            draining <= 1'b0;
          end
        end
      end
      if (vector_start) begin
        block_index <= 16'd0;
      end else if (drain_emit & drain_last) begin
        block_index <= (block_index == block_count - 16'd1) ? 16'd0 : block_index + 16'd1;
      end
    end
  end

  // Vector groups: four elements of one word a cycle
  logic        streaming;
  logic [15:0] reduction;
  logic        sweep;
  logic        sweep_open;
  logic [1:0]  phase;
  logic [16:0] remaining;
  logic        vector_emit;
  logic        vector_last;
  logic        word_end;

  assign vector_emit = streaming & word_valid & advance & (~sweep | sweep_open | constants_ready);
  assign vector_last = (remaining <= 17'd4);
  assign word_end = vector_last | (phase == (act_int13 ? 2'd1 : 2'd3));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      reduction <= 16'd0;
      sweep <= 1'b0;
      sweep_open <= 1'b0;
      phase <= 2'd0;
      remaining <= 17'd0;
    end else if (vector_start) begin
      streaming <= 1'b1;
      reduction <= 16'd0;
      sweep <= 1'b0;
      sweep_open <= 1'b0;
      phase <= 2'd0;
      remaining <= 17'(reduction_length);
    end else if (vector_emit) begin
      phase <= word_end ? 2'd0 : phase + 2'd1;
      if (sweep) begin
        sweep_open <= ~vector_last;
      end
      if (vector_last) begin
        sweep <= ~sweep;
        remaining <= 17'(reduction_length);
        if (sweep) begin
          reduction <= reduction + 16'd1;
          if (reduction == reduction_count - 16'd1) begin
            streaming <= 1'b0;
          end
        end
      end else begin
        remaining <= remaining - 17'd4;
      end
    end
  end

  assign constants_taken = vector_emit & sweep & ~sweep_open;
  assign word_pop = (drain_emit) | (vector_emit & word_end);
  assign busy = draining | drain_pending | streaming;

  // Group tags
  logic [3:0] vector_mask;
  logic [2:0] vector_op;

  always_comb begin
    case (remaining)
      17'd1: vector_mask = 4'b0001;
      17'd2: vector_mask = 4'b0011;
      17'd3: vector_mask = 4'b0111;
      default: vector_mask = 4'b1111;
    endcase
  end

  always_comb begin
    if (layer_kind == 2'd1) begin
      vector_op = sweep ? OP_SOFTMAX_OUT : OP_SOFTMAX_STATS;
    end else begin
      vector_op = sweep ? OP_NORM_OUT : OP_NORM_STATS;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      mask_0 <= 4'd0;
      op_0 <= OP_DRAIN;
      first_0 <= 1'b0;
      last_0 <= 1'b0;
      final_0 <= 1'b0;
    end else if (advance) begin
      valid_0 <= drain_emit | vector_emit;
      if (drain_emit) begin
        mask_0 <= 4'b1111;
        op_0 <= OP_DRAIN;
        first_0 <= 1'b0;
        last_0 <= drain_last;
        final_0 <= drain_last & (block_index == block_count - 16'd1);
      end else begin
        mask_0 <= vector_mask;
        op_0 <= vector_op;
        first_0 <= ~sweep & (remaining == 17'(reduction_length));
        last_0 <= vector_last;
        final_0 <= vector_last & sweep & (reduction == reduction_count - 16'd1);
      end
    end
  end

  // Group data, with each drain lane's channel parameters
  logic data_clock;

  clock_gate u_data_gate (
    .clock      (core_clk),
    .enable     (drain_emit | vector_emit),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [4:0]        channel;
    logic [21:0]       parameters;
    logic [7:0]        byte_element;
    logic [12:0]       wide_element;
    logic signed [31:0] element;

    assign channel = {drain_group, drain_pair, 2'(lane)};
    assign parameters = channel_param[22*channel +: 22];
    assign byte_element = word_data[8*(4*phase+lane) +: 8];
    assign wide_element = word_data[16*(4*phase[0]+lane) +: 13];
    assign element = act_int13 ? 32'(signed'(wide_element)) : 32'(signed'(byte_element));

    always_ff @(posedge data_clock) begin
      if (drain_emit) begin
        multiplicand_0[lane] <= word_data[32*lane +: 32];
        multiplier_0[lane] <= parameters[15:0];
        shift_0[lane] <= parameters[21:16];
      end else begin
        multiplier_0[lane] <= element[15:0];
        case (vector_op)
          OP_SOFTMAX_STATS, OP_SOFTMAX_OUT: begin
            multiplicand_0[lane] <= {16'd0, softmax_scale};
            shift_0[lane] <= {1'b0, softmax_scale_shift};
          end
          OP_NORM_OUT: begin
            multiplicand_0[lane] <= {1'b0, norm_gain};
            shift_0[lane] <= norm_shift;
          end
          default: begin
            multiplicand_0[lane] <= element;
            shift_0[lane] <= 6'd0;
          end
        endcase
      end
    end
  end

endmodule

// Layer control

module layer_control (
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              start_request,
  output logic              ack,
  output logic              busy,
  output logic              finished,
  output logic              error,
  output logic              alive,
  output logic [1:0]        error_code,

  input  logic [7:0]        layer_mode_in,
  input  logic [19:0]       block_shape_in,
  input  logic [31:0]       block_count_in,
  input  logic [31:0]       vector_shape_in,
  input  logic [31:0]       vector_param_in,
  input  logic [32*22-1:0]  channel_param_in,

  output logic [1:0]        layer_kind,
  output logic              act_int13,
  output logic              wt_hp8,
  output logic              out_int13,
  output logic [1:0]        function_sel,
  output logic              two_groups,
  output logic [7:0]        block_width,
  output logic [1:0]        taps_x,
  output logic [1:0]        taps_y,
  output logic [15:0]       fill_count,
  output logic [15:0]       block_count,
  output logic [31:0]       vector_shape,
  output logic [31:0]       vector_param,
  output logic [32*22-1:0]  channel_param,
  output logic [7:0]        block_pixels,
  output logic [7:0]        row_words,
  output logic [8:0]        fill_words,
  output logic [3:0]        pass_count,

  output logic              conv_start,
  output logic              vector_start,
  output logic              load_start,
  output logic              stop,

  input  logic              load_error,
  input  logic [1:0]        load_error_code,
  input  logic              store_last_taken,
  input  logic              vector_done,
  input  logic              store_empty,
  input  logic              engine_busy,

  input  logic              beat_issued,
  input  logic              block_first,
  input  logic              block_last,
  output logic [31:0]       accum_cycles,
  output logic [31:0]       array_beats,

  input  logic [2:0]        clipped_count,
  output logic [31:0]       saturation_count
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK_SIDES,
    CHECK_PRODUCTS,
    CHECK_LIMITS,
    RUN,
    ACKNOWLEDGE,
    FAILED
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        request_seen_low;
  logic        take;
  logic        capture_clock;
  logic [7:0]  layer_mode;
  logic [19:0] block_shape;
  logic [31:0] block_count_field;
  logic [7:0]  block_height;
  logic [8:0]  fill_rows;
  logic [8:0]  fill_columns;
  logic [15:0] pixel_product;
  logic [16:0] fill_product;
  logic [4:0]  pass_product;
  logic        conv_layer;
  logic        limits_met;
  logic        outputs_done;
  logic        accumulating;

  synchronizer u_sync_request (
    .clock   (core_clk),
    .data_in (start_request),
    .data_out(request_synced)
  );

  assign take = (state == IDLE) & request_synced & request_seen_low;

  // Capture the descriptor when the request is taken. The APB side holds it
  // stable from the request until the acknowledge.
  clock_gate u_capture_gate (
    .clock      (core_clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    layer_mode <= layer_mode_in;
    block_shape <= block_shape_in;
    block_count_field <= block_count_in;
    vector_shape <= vector_shape_in;
    vector_param <= vector_param_in;
    channel_param <= channel_param_in;
  end

  assign layer_kind = layer_mode[1:0];
  assign act_int13 = layer_mode[2];
  assign wt_hp8 = layer_mode[3];
  assign out_int13 = layer_mode[4];
  assign function_sel = layer_mode[6:5];
  assign two_groups = layer_mode[7];
  assign block_width = block_shape[7:0];
  assign block_height = block_shape[15:8];
  assign taps_x = block_shape[17:16];
  assign taps_y = block_shape[19:18];
  assign fill_count = block_count_field[15:0];
  assign block_count = block_count_field[31:16];
  assign conv_layer = layer_kind == 2'd0;

  // Form the block sizes over two cycles
  always_ff @(posedge core_clk) begin
    if (state == CHECK_SIDES) begin
      fill_rows <= 9'(block_height) + 9'(taps_y) - 9'd1;
      fill_columns <= 9'(block_width) + 9'(taps_x) - 9'd1;
      pass_product <= (5'(taps_x) * 5'(taps_y)) << two_groups;
    end
    if (state == CHECK_PRODUCTS) begin
      pixel_product <= 16'(block_width) * 16'(block_height);
      fill_product <= 17'(fill_rows) * 17'(fill_columns);
    end
  end

  assign row_words = fill_columns[7:0];

  assign block_pixels = pixel_product[7:0];
  assign fill_words = fill_product[8:0];
  assign pass_count = pass_product[3:0];

  // Check the limits in the second
  always_comb begin
    if (conv_layer) begin
      limits_met = (block_width != 8'd0)
                 & (block_height != 8'd0)
                 & (taps_x != 2'd0)
                 & (taps_y != 2'd0)
                 & (fill_count != 16'd0)
                 & (block_count != 16'd0)
                 & (pixel_product <= (two_groups ? 16'd64 : 16'd128))
                 & (fill_product <= 17'd256)
                 & (pass_product <= 5'd8);
    end else begin
      limits_met = (vector_shape[15:0] != 16'd0) & (vector_shape[31:16] != 16'd0);
    end
  end

  // Run the layer
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request_seen_low <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      error <= 1'b0;
      outputs_done <= 1'b0;
      conv_start <= 1'b0;
      vector_start <= 1'b0;
      load_start <= 1'b0;
    end else begin
      conv_start <= 1'b0;
      vector_start <= 1'b0;
      load_start <= 1'b0;
      if (!request_synced) begin
        request_seen_low <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK_SIDES;
            request_seen_low <= 1'b0;
            busy <= 1'b1;
            outputs_done <= 1'b0;
          end
        end
        CHECK_SIDES: begin
          state <= CHECK_PRODUCTS;
        end
        CHECK_PRODUCTS: begin
          state <= CHECK_LIMITS;
        end
        CHECK_LIMITS: begin
          if (limits_met) begin
            state <= RUN;
            conv_start <= conv_layer;
            vector_start <= ~conv_layer;
            load_start <= 1'b1;
          end else begin
            state <= FAILED;
            error <= 1'b1;
          end
        end
        RUN: begin
          if (conv_layer ? store_last_taken : vector_done) begin
            outputs_done <= 1'b1;
          end
          if (load_error) begin
            state <= FAILED;
            error <= 1'b1;
          end else if (outputs_done & store_empty & ~engine_busy) begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_synced) begin
            state <= IDLE;
            ack <= 1'b0;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= FAILED;
        end
      endcase
    end
  end

  assign stop = error;

  // Keep the end of the layer and the error code for the APB side
  // The APB side sets DONE from finished as its synchronized busy level
  // falls, because an APB reset can withdraw the request before the
  // acknowledge is seen, and it loads the code as its synchronized error
  // level rises. Both hold through a core reset and clear in the core's first
  // cycle out of it, like the counts, so neither changes while it is read.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      // Hold
    end else if (!alive | take) begin
      finished <= 1'b0;
    end else if (state == ACKNOWLEDGE) begin
      finished <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      // Hold
    end else if (!alive) begin
      error_code <= 2'd0;
    end else if ((state == CHECK_LIMITS) & ~limits_met) begin
      error_code <= 2'd3;
    end else if ((state == RUN) & load_error) begin
      error_code <= load_error_code;
    end
  end

  // Report that the core is out of reset
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // Count the array's cycles and beats
  // The counts hold through a core reset and clear in the core's first cycle
  // out of it, while alive is still 0. The APB side reads them as 0 until it
  // has seen alive rise, so a read never meets a count that is changing.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      // Hold
    end else if (!alive | take) begin
      accum_cycles <= 32'd0;
      array_beats <= 32'd0;
      accumulating <= 1'b0;
    end else if (state == RUN) begin
      if (beat_issued & block_first) begin
        accumulating <= ~block_last;
      end else if (beat_issued & block_last) begin
        accumulating <= 1'b0;
      end
      if ((beat_issued & block_first) | accumulating) begin
        accum_cycles <= accum_cycles + 32'd1;
      end
      if (beat_issued) begin
        array_beats <= array_beats + 32'd1;
      end
    end
  end

  // Count the clipped outputs of the layer
  // The vector engine's count of clipped outputs clears with the core reset,
  // so the total holds through it and clears with the other counts.
  always_ff @(posedge core_clk) begin
    if (reset_n & (!alive | take)) begin
      saturation_count <= 32'd0;
    end else begin
      saturation_count <= saturation_count + 32'(clipped_count);
    end
  end

endmodule

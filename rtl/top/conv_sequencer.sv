// Convolution sequencer

module conv_sequencer (
  input  logic        core_clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  block_width,
  input  logic [7:0]  block_pixels,
  input  logic [7:0]  row_words,
  input  logic [1:0]  taps_x,
  input  logic [1:0]  taps_y,
  input  logic        two_groups,
  input  logic [15:0] fill_count,
  input  logic [15:0] block_count,

  input  logic [1:0]  act_full,
  output logic [1:0]  act_release,
  input  logic        weights_ready,
  input  logic        drain_read_done,

  output logic        beat_valid,
  output logic        beat_bank,
  output logic [7:0]  beat_address,
  output logic        beat_swap,
  output logic        beat_write_only,
  output logic [6:0]  beat_psum_address,
  output logic        beat_block_first,
  output logic        beat_block_last
);

  logic        active;
  logic        bank;
  logic [15:0] fills_left;
  logic [15:0] blocks_left;
  logic        first_fill;
  logic        group;
  logic [1:0]  tap_y;
  logic [1:0]  tap_x;
  logic [7:0]  tap_y_base;
  logic [7:0]  row_base;
  logic [7:0]  address;
  logic [7:0]  columns_left;
  logic [6:0]  pixels_left;
  logic [6:0]  pixel;
  logic        drain_clear;

  logic        first_pixel;
  logic        last_pixel;
  logic        last_column;
  logic        last_tap_x;
  logic        last_tap_y;
  logic        last_group;
  logic        first_pass;
  logic        last_pass_of_fill;
  logic        last_fill;
  logic        last_block;
  logic        pass_may_start;
  logic        issue;
  logic [7:0]  next_tap_y_base;
  logic [1:0]  next_tap_x;

  assign first_pixel = pixel == 7'd0;
  assign last_pixel = pixels_left == 7'd0;
  assign last_column = columns_left == 8'd0;
  assign last_tap_x = tap_x == taps_x - 2'd1;
  assign last_tap_y = tap_y == taps_y - 2'd1;
  assign last_group = group == two_groups;
  assign first_pass = (tap_x == 2'd0) & (tap_y == 2'd0) & ~group;
  assign last_pass_of_fill = last_tap_x & last_tap_y & last_group;
  assign last_fill = fills_left == 16'd0;
  assign last_block = blocks_left == 16'd0;

  // Start a pass only when its words and weights are in place, and the
  // first pass of a block only after the drain of the block before. Each
  // pass waits for a reload of 32 words that starts after the swap of the
  // pass before, so passes start at least 34 cycles apart and no bank read
  // can meet a write of the same pixel that is still in the
  // read-modify-write pipeline, which needs 4.
  assign pass_may_start = act_full[bank]
                        & weights_ready
                        & (drain_clear | ~(first_fill & first_pass));
  assign issue = active & ~stop & (~first_pixel | pass_may_start);

  // Step to the next pass in the order g, ty, tx
  always_comb begin
    next_tap_x = tap_x + 2'd1;
    next_tap_y_base = tap_y_base;
    if (last_tap_x) begin
      next_tap_x = 2'd0;
      next_tap_y_base = last_tap_y ? 8'd0 : tap_y_base + row_words;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      bank <= 1'b0;
      fills_left <= 16'd0;
      blocks_left <= 16'd0;
      first_fill <= 1'b1;
      group <= 1'b0;
      tap_y <= 2'd0;
      tap_x <= 2'd0;
      tap_y_base <= 8'd0;
      row_base <= 8'd0;
      address <= 8'd0;
      columns_left <= 8'd0;
      pixels_left <= 7'd0;
      pixel <= 7'd0;
      drain_clear <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      bank <= 1'b0;
      fills_left <= fill_count - 16'd1;
      blocks_left <= block_count - 16'd1;
      first_fill <= 1'b1;
      group <= 1'b0;
      tap_y <= 2'd0;
      tap_x <= 2'd0;
      tap_y_base <= 8'd0;
      row_base <= 8'd0;
      address <= 8'd0;
      columns_left <= block_width - 8'd1;
      pixels_left <= 7'(block_pixels - 8'd1);
      pixel <= 7'd0;
      drain_clear <= 1'b1;
    end else begin
      if (drain_read_done) begin
        drain_clear <= 1'b1;
      end
      if (issue) begin
        if (last_pixel) begin
          pixel <= 7'd0;
          pixels_left <= 7'(block_pixels - 8'd1);
          columns_left <= block_width - 8'd1;
          tap_x <= next_tap_x;
          tap_y_base <= next_tap_y_base;
          row_base <= next_tap_y_base + 8'(next_tap_x);
          address <= next_tap_y_base + 8'(next_tap_x);
          if (last_tap_x) begin
            tap_y <= last_tap_y ? 2'd0 : tap_y + 2'd1;
            if (last_tap_y) begin
              group <= ~last_group;
            end
          end
          if (last_pass_of_fill) begin
            bank <= ~bank;
            first_fill <= last_fill;
            fills_left <= last_fill ? fill_count - 16'd1 : fills_left - 16'd1;
            if (last_fill) begin
              blocks_left <= blocks_left - 16'd1;
              drain_clear <= 1'b0;
              if (last_block) begin
                active <= 1'b0;
              end
            end
          end
        end else begin
          pixel <= pixel + 7'd1;
          pixels_left <= pixels_left - 7'd1;
          if (last_column) begin
            columns_left <= block_width - 8'd1;
            row_base <= row_base + row_words;
            address <= row_base + row_words;
          end else begin
            columns_left <= columns_left - 8'd1;
            address <= address + 8'd1;
          end
        end
      end
    end
  end

  // Register the beat at the bank pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      act_release <= 2'd0;
    end else begin
      beat_valid <= issue;
      act_release <= 2'd0;
      if (issue & last_pixel & last_pass_of_fill) begin
        act_release[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      beat_bank <= bank;
      beat_address <= address;
      beat_swap <= first_pixel;
      beat_write_only <= first_fill & (tap_x == 2'd0) & (tap_y == 2'd0);
      beat_psum_address <= (group ? block_pixels[6:0] : 7'd0) + pixel;
      beat_block_first <= first_fill & first_pass & first_pixel;
      beat_block_last <= last_fill & last_pass_of_fill & last_pixel;
    end
  end

endmodule

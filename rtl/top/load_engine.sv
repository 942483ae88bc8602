// Load engine

module load_engine (
  input  logic          core_clk,
  input  logic          reset_n,

  input  logic          start,
  input  logic          stop,
  input  logic          conv_layer,
  input  logic          act_int13,
  input  logic [15:0]   fill_count,
  input  logic [15:0]   block_count,
  input  logic [8:0]    fill_words,
  input  logic [3:0]    pass_count,
  input  logic [31:0]   vector_shape,

  output logic          accepting,
  input  logic          pin_last_taken,

  input  logic          head_valid,
  input  logic [255:0]  head_data,
  input  logic          head_last,
  output logic          head_pop,

  output logic [1:0]    act_write_enable,
  output logic [7:0]    act_write_address,
  output logic [127:0]  act_write_data,
  output logic [1:0]    wt_write_enable,
  output logic [7:0]    wt_write_address,
  output logic [63:0]   wt_write_data,

  output logic [1:0]    act_full,
  output logic [17:0]   act_fill_words,
  input  logic [1:0]    act_release,
  output logic [1:0]    wt_full,
  input  logic [1:0]    wt_release,

  output logic          error,
  output logic [1:0]    error_code
);

  logic         running;
  logic         failed;
  logic         bank;
  logic [1:0]   part;
  logic         weight_phase;
  logic [7:0]   beat_index;
  logic [15:0]  block_index;
  logic [15:0]  fill_index;
  logic [15:0]  reduction_index;
  logic         sweep;
  logic [8:0]   act_word;
  logic [7:0]   wt_word;

  logic [12:0]  reduction_words;
  logic [5:0]   reduction_fills;
  logic [8:0]   last_fill_words;
  logic         loaded_twice;

  logic [8:0]   beat_words;
  logic [8:0]   current_fill_words;
  logic [7:0]   beats_in_phase;
  logic         last_beat_of_phase;
  logic         last_fill_of_reduction;
  logic         last_fill_of_block;
  logic         program_last;
  logic         bank_free;
  logic         dispatch;
  logic         first_part;
  logic         mismatch;
  logic         last_part;
  logic         act_fill_end;
  logic         wt_fill_end;
  logic         act_write_last;
  logic         wt_write_last;

  // Size the reductions of a vector layer once per layer
  always_ff @(posedge core_clk) begin
    if (start) begin
      reduction_words <= act_int13 ? 13'((17'(vector_shape[15:0]) + 17'd7) >> 3) : 13'((17'(vector_shape[15:0]) + 17'd15) >> 4);
    end
  end

  assign reduction_fills = 6'((14'(reduction_words) + 14'd255) >> 8);
  assign last_fill_words = 9'(8'(reduction_words - 13'd1)) + 9'd1;

  assign loaded_twice = reduction_words > 13'd256;

  // Find the place of the head beat in the program
  assign last_fill_of_reduction = fill_index[5:0] == reduction_fills - 6'd1;
  assign last_fill_of_block = fill_index == fill_count - 16'd1;
  assign current_fill_words = conv_layer ? fill_words : (last_fill_of_reduction ? last_fill_words : 9'd256);

  always_comb begin
    if (conv_layer & weight_phase) begin
      beats_in_phase = {1'b0, pass_count, 3'd0};
    end else begin
      beats_in_phase = 8'((10'(current_fill_words) + 10'd1) >> 1);
    end
  end

  assign last_beat_of_phase = beat_index == beats_in_phase - 8'd1;

  always_comb begin
    if (conv_layer) begin
      program_last = weight_phase & last_beat_of_phase & last_fill_of_block & (block_index == block_count - 16'd1);
    end else begin
      program_last = last_beat_of_phase & last_fill_of_reduction & (sweep | ~loaded_twice) & (reduction_index == vector_shape[31:16] - 16'd1);
    end
  end

  // Count the words that the head beat carries into its bank
  assign beat_words = (last_beat_of_phase & current_fill_words[0]) ? 9'd1 : 9'd2;

  // Dispatch the head beat once its bank is free
  assign bank_free = (conv_layer & weight_phase) ? ~wt_full[bank] : ~act_full[bank];
  assign dispatch = running & ~failed & ~stop & head_valid & bank_free;
  assign first_part = part == 2'd0;
  assign mismatch = dispatch & first_part & (head_last != program_last);

  always_comb begin
    if (conv_layer & weight_phase) begin
      last_part = part == 2'd3;
    end else begin
      last_part = 9'(part) == beat_words - 9'd1;
    end
  end

  assign head_pop = dispatch & ~mismatch & last_part;
  assign act_fill_end = head_pop & ~(conv_layer & weight_phase) & last_beat_of_phase;
  assign wt_fill_end = head_pop & conv_layer & weight_phase & last_beat_of_phase;

  // Walk the program
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      failed <= 1'b0;
      error <= 1'b0;
      error_code <= 2'd0;
      bank <= 1'b0;
      part <= 2'd0;
      weight_phase <= 1'b0;
      beat_index <= 8'd0;
      block_index <= 16'd0;
      fill_index <= 16'd0;
      reduction_index <= 16'd0;
      sweep <= 1'b0;
      act_word <= 9'd0;
      wt_word <= 8'd0;
    end else begin
      error <= mismatch;
      if (mismatch) begin
        failed <= 1'b1;
        error_code <= head_last ? 2'd1 : 2'd2;
      end
      if (start) begin
        running <= 1'b1;
        failed <= 1'b0;
        bank <= 1'b0;
        part <= 2'd0;
        weight_phase <= 1'b0;
        beat_index <= 8'd0;
        block_index <= 16'd0;
        fill_index <= 16'd0;
        reduction_index <= 16'd0;
        sweep <= 1'b0;
        act_word <= 9'd0;
        wt_word <= 8'd0;
      end else if (dispatch & ~mismatch) begin
        part <= last_part ? 2'd0 : part + 2'd1;
        if (conv_layer & weight_phase) begin
          wt_word <= wt_word + 8'd1;
        end else begin
          act_word <= act_word + 9'd1;
        end
        if (head_pop) begin
          beat_index <= last_beat_of_phase ? 8'd0 : beat_index + 8'd1;
          if (program_last) begin
            running <= 1'b0;
          end
          if (last_beat_of_phase) begin
            if (conv_layer & ~weight_phase) begin
              weight_phase <= 1'b1;
            end else begin
              weight_phase <= 1'b0;
              bank <= ~bank;
              act_word <= 9'd0;
              wt_word <= 8'd0;
              if (conv_layer) begin
                fill_index <= last_fill_of_block ? 16'd0 : fill_index + 16'd1;
                if (last_fill_of_block) begin
                  block_index <= block_index + 16'd1;
                end
              end else begin
                fill_index <= last_fill_of_reduction ? 16'd0 : fill_index + 16'd1;
                if (last_fill_of_reduction) begin
                  sweep <= ~sweep & loaded_twice;
                  if (sweep | ~loaded_twice) begin
                    reduction_index <= reduction_index + 16'd1;
                  end
                end
              end
            end
          end
        end
      end
    end
  end

  // Take beats at the pins until the program's last one
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
    end else if (start) begin
      accepting <= 1'b1;
    end else if (pin_last_taken | stop | mismatch) begin
      accepting <= 1'b0;
    end
  end

  // Register the bank writes at the memories
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      act_write_enable <= 2'd0;
      wt_write_enable <= 2'd0;
      act_write_last <= 1'b0;
      wt_write_last <= 1'b0;
    end else begin
      act_write_enable <= 2'd0;
      wt_write_enable <= 2'd0;
      if (dispatch & ~mismatch) begin
        if (conv_layer & weight_phase) begin
          wt_write_enable[bank] <= 1'b1;
        end else begin
          act_write_enable[bank] <= 1'b1;
        end
      end
      act_write_last <= act_fill_end;
      wt_write_last <= wt_fill_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      act_write_address <= act_word[7:0];
      act_write_data <= part[0] ? head_data[255:128] : head_data[127:0];
      wt_write_address <= wt_word;
      wt_write_data <= head_data[64*part +: 64];
    end
  end

  // Mark a bank full at the end of its last write cycle, so that no read
  // meets that write
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      act_full <= 2'd0;
      wt_full <= 2'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (act_write_last & act_write_enable[index]) begin
          act_full[index] <= 1'b1;
        end else if (act_release[index]) begin
          act_full[index] <= 1'b0;
        end
        if (wt_write_last & wt_write_enable[index]) begin
          wt_full[index] <= 1'b1;
        end else if (wt_release[index]) begin
          wt_full[index] <= 1'b0;
        end
      end
    end
  end

  // Record each fill's size for the vector engine
  always_ff @(posedge core_clk) begin
    if (act_fill_end) begin
      act_fill_words[9*bank +: 9] <= current_fill_words;
    end
  end

endmodule

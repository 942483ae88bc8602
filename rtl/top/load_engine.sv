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
  input  logic          pin_taken,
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
  output logic [17:0]   wt_words_done,
  input  logic [1:0]    wt_release,
  input  logic          feeder_waiting,
  input  logic          feeder_bank,
  input  logic          feeder_read,

  output logic          error,
  output logic [1:0]    error_code
);

  // Sizes of the layer's program
  logic [12:0]  reduction_words;
  logic [5:0]   reduction_fills_less_1;
  logic [8:0]   last_fill_words;
  logic         loaded_twice;
  logic [7:0]   act_phase_beats_less_1;
  logic [7:0]   last_fill_beats_less_1;
  logic [7:0]   wt_phase_beats_less_1;
  logic         act_phase_odd;
  logic         last_fill_odd;

  // Place of the head beat in the program
  logic         running;
  logic         failed;
  logic         bank;
  logic [1:0]   part;
  logic [1:0]   data_part;
  logic         weight_phase;
  logic [7:0]   beats_left;
  logic [15:0]  fills_left;
  logic [15:0]  blocks_left;
  logic         sweep;
  logic [8:0]   act_word;
  logic [7:0]   wt_word;

  logic         weight_beat;
  logic         last_beat_of_phase;
  logic         last_fill;
  logic         last_block;
  logic         fill_end;
  logic         program_last;
  logic         final_sweep;
  logic         second_last;
  logic         pin_program_last;
  logic         odd_phase;
  logic         beat_has_one_word;
  logic         last_part;
  logic         bank_free;
  logic         dispatch;
  logic         mismatch;
  logic         write;
  logic         act_fill_end;
  logic         wt_fill_end;
  logic         act_write_last;
  logic         wt_write_last;
  logic         next_fill_last;
  logic         hold;
  logic [1:0]   wt_full;

  // Size the reductions. The descriptor is stable from the cycle after the
  // start request is taken, two cycles before the start pulse.
  always_ff @(posedge core_clk) begin
    reduction_words <= act_int13 ? 13'((17'(vector_shape[15:0]) + 17'd7) >> 3) : 13'((17'(vector_shape[15:0]) + 17'd15) >> 4);
  end

  assign reduction_fills_less_1 = 6'((reduction_words - 13'd1) >> 8);
  assign last_fill_words = 9'(8'(reduction_words - 13'd1)) + 9'd1;
  assign loaded_twice = reduction_fills_less_1 != 6'd0;
  assign act_phase_beats_less_1 = 8'((fill_words - 9'd1) >> 1);
  assign last_fill_beats_less_1 = 8'((last_fill_words - 9'd1) >> 1);
  assign wt_phase_beats_less_1 = {1'b0, pass_count, 3'd0} - 8'd1;
  assign act_phase_odd = fill_words[0];
  assign last_fill_odd = last_fill_words[0];

  // Decode the place of the head beat
  assign weight_beat = conv_layer & weight_phase;
  assign last_beat_of_phase = beats_left == 8'd0;
  assign last_fill = fills_left == 16'd0;
  assign last_block = blocks_left == 16'd0;
  assign fill_end = last_beat_of_phase & (weight_phase | ~conv_layer);

  always_comb begin
    if (conv_layer) begin
      program_last = weight_phase & last_beat_of_phase & last_fill & last_block;
    end else begin
      program_last = last_beat_of_phase & last_fill & final_sweep & last_block;
    end
  end

  // Find the program's second-to-last beat. A convolution layer's program
  // ends in a weight phase of 8 beats or more. A vector layer's can end in a
  // fill of one beat, which follows the head when the head ends a fill.
  assign final_sweep = sweep | ~loaded_twice;

  always_comb begin
    if (conv_layer) begin
      second_last = weight_phase & (beats_left == 8'd1) & last_fill & last_block;
    end else if (last_beat_of_phase) begin
      second_last = (last_fill_beats_less_1 == 8'd0)
                  & (last_fill ? (~loaded_twice & (blocks_left == 16'd1))
                               : ((fills_left == 16'd1) & final_sweep & last_block));
    end else begin
      second_last = (beats_left == 8'd1) & last_fill & final_sweep & last_block;
    end
  end

  // Tell whether the beat taken at the pins is the program's last. The
  // input buffer holds the head and at most one beat after it when it can
  // take one, so the beat at the pins is the head's place or the next.
  assign pin_program_last = pin_taken & (head_valid ? second_last : program_last);

  // Only the last beat of an odd fill carries a single word
  assign odd_phase = conv_layer ? act_phase_odd : (last_fill & last_fill_odd);
  assign beat_has_one_word = last_beat_of_phase & odd_phase;
  assign last_part = weight_beat ? (part == 2'd3) : (part[0] | beat_has_one_word);

  // Give way to the feeder's reads of the same weight bank. Also hold the
  // first weight word of a fill while the feeder waits for a swap before it
  // can load that fill's first pass, so that the feeder can pass the words
  // on to the tiles as they are written.
  assign hold = weight_beat
              & (feeder_bank == bank)
              & (feeder_read | (feeder_waiting & (wt_word == 8'd0)));

  // Dispatch the head beat once its bank is free, and check its last flag
  // against the program in the beat's first cycle
  assign bank_free = weight_beat ? ~wt_full[bank] : ~act_full[bank];
  assign dispatch = running & ~failed & ~stop & head_valid & bank_free & ~hold;
  assign mismatch = dispatch & (part == 2'd0) & (head_last != program_last);
  assign write = dispatch & ~mismatch;
  assign head_pop = write & last_part;
  assign act_fill_end = head_pop & ~weight_beat & last_beat_of_phase;
  assign wt_fill_end = head_pop & weight_beat & last_beat_of_phase;
  assign next_fill_last = last_fill ? (reduction_fills_less_1 == 6'd0) : (fills_left == 16'd1);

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
      beats_left <= 8'd0;
      fills_left <= 16'd0;
      blocks_left <= 16'd0;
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
        sweep <= 1'b0;
        act_word <= 9'd0;
        wt_word <= 8'd0;
        if (conv_layer) begin
          beats_left <= 8'((fill_words - 9'd1) >> 1);
          fills_left <= fill_count - 16'd1;
          blocks_left <= block_count - 16'd1;
        end else begin
          fills_left <= 16'(reduction_fills_less_1);
          beats_left <= (reduction_fills_less_1 == 6'd0) ? last_fill_beats_less_1 : 8'd127;
          blocks_left <= vector_shape[31:16] - 16'd1;
        end
      end else if (write) begin
        part <= last_part ? 2'd0 : part + 2'd1;
        if (weight_beat) begin
          wt_word <= wt_word + 8'd1;
        end else begin
          act_word <= act_word + 9'd1;
        end
        if (head_pop) begin
          beats_left <= beats_left - 8'd1;
          if (program_last) begin
            running <= 1'b0;
          end
          if (last_beat_of_phase & conv_layer & ~weight_phase) begin
            weight_phase <= 1'b1;
            beats_left <= wt_phase_beats_less_1;
          end
          if (fill_end) begin
            weight_phase <= 1'b0;
            bank <= ~bank;
            act_word <= 9'd0;
            wt_word <= 8'd0;
            if (conv_layer) begin
              beats_left <= act_phase_beats_less_1;
              fills_left <= last_fill ? fill_count - 16'd1 : fills_left - 16'd1;
              if (last_fill) begin
                blocks_left <= blocks_left - 16'd1;
              end
            end else begin
              beats_left <= next_fill_last ? last_fill_beats_less_1 : 8'd127;
              fills_left <= last_fill ? 16'(reduction_fills_less_1) : fills_left - 16'd1;
              if (last_fill) begin
                sweep <= ~sweep & loaded_twice;
                if (sweep | ~loaded_twice) begin
                  blocks_left <= blocks_left - 16'd1;
                end
              end
            end
          end
        end
      end
    end
  end

  // Take beats at the pins until the program's last one, or one that
  // carries the last flag early
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
    end else if (start) begin
      accepting <= 1'b1;
    end else if (pin_program_last | pin_last_taken | stop | mismatch) begin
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
      if (write) begin
        if (weight_beat) begin
          wt_write_enable[bank] <= 1'b1;
        end else begin
          act_write_enable[bank] <= 1'b1;
        end
      end
      act_write_last <= act_fill_end;
      wt_write_last <= wt_fill_end;
    end
  end

  // Keep a copy of the part count for the wide data multiplexers, so that
  // their select load stays off the control paths
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      data_part <= 2'd0;
    end else if (start) begin
      data_part <= 2'd0;
    end else if (write) begin
      data_part <= last_part ? 2'd0 : data_part + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      act_write_address <= act_word[7:0];
      act_write_data <= data_part[0] ? head_data[255:128] : head_data[127:0];
      wt_write_address <= wt_word;
      wt_write_data <= head_data[64*data_part +: 64];
    end
  end

  // Mark a bank full at the end of its last write cycle, so that no read
  // meets that write, and count the weight words in place. The feeder can
  // release a weight bank in the cycle of its last write, when it has passed
  // the last words on as they were written.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      act_full <= 2'd0;
      wt_full <= 2'd0;
      wt_words_done <= 18'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (act_write_last & act_write_enable[index]) begin
          act_full[index] <= 1'b1;
        end else if (act_release[index]) begin
          act_full[index] <= 1'b0;
        end
        if (wt_release[index] | start) begin
          wt_full[index] <= 1'b0;
          wt_words_done[9*index +: 9] <= 9'd0;
        end else if (wt_write_enable[index]) begin
          wt_words_done[9*index +: 9] <= wt_words_done[9*index +: 9] + 9'd1;
          if (wt_write_last) begin
            wt_full[index] <= 1'b1;
          end
        end
      end
    end
  end

  // Record each fill's size
  always_ff @(posedge core_clk) begin
    if (act_fill_end) begin
      act_fill_words[9*bank +: 9] <= conv_layer ? fill_words : (last_fill ? last_fill_words : 9'd256);
    end
  end

endmodule

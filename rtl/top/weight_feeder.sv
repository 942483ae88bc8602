// Weight feeder

module weight_feeder (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         start,
  input  logic         stop,
  input  logic [15:0]  fill_count,
  input  logic [15:0]  block_count,
  input  logic [3:0]   pass_count,

  input  logic [17:0]  wt_words_done,
  output logic [1:0]   wt_release,
  output logic         waiting,
  output logic         target_bank,
  output logic         bank_read,
  input  logic         swap_issued,
  output logic         weights_ready,

  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  output logic [1:0]   bank_enable,
  output logic [1:0]   bank_write,
  output logic [15:0]  bank_address,
  input  logic [127:0] bank_read_data,

  output logic [7:0]   tile_wt_valid,
  output logic [1:0]   tile_wt_addr,
  output logic [63:0]  tile_wt_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    LOADED
  } state_t;

  state_t      state;
  logic        bank;
  logic [2:0]  pass_index;
  logic [15:0] fill_index;
  logic [15:0] block_index;
  logic [4:0]  word;
  logic        more_passes;
  logic [7:0]  target_address;
  logic        in_bank;
  logic        forward;
  logic        read;
  logic        last_word;
  logic        last_pass_of_fill;
  logic        last_fill;
  logic        last_block;

  logic        read_valid;
  logic        read_forward;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [4:0]  read_word;
  logic        fetch_valid;
  logic        fetch_forward;
  logic [63:0] forward_data [1:2];
  logic        fetch_bank;
  logic [4:0]  fetch_word;
  logic        pin_valid;
  logic        pin_bank;
  logic [4:0]  pin_word;
  logic [1:0]  pin_clock;
  logic        hub_clock;

  assign last_word = word == 5'd31;
  assign last_pass_of_fill = 4'(pass_index) == pass_count - 4'd1;

  // The fill and block flags are needed only at the end of a load, at least
  // 32 cycles after the counts last changed, so they may lag by a cycle
  always_ff @(posedge core_clk) begin
    last_fill <= fill_index == fill_count - 16'd1;
    last_block <= block_index == block_count - 16'd1;
  end

  // Take each word of the pass from the bank once it is written, or from
  // the load engine's write register in the cycle it is written. The load
  // engine gives way to the bank reads.
  assign target_address = {pass_index, word};
  assign in_bank = wt_words_done[9*bank +: 9] > 9'(target_address);
  assign forward = write_enable[bank] & (write_address == target_address);
  assign bank_read = (state == LOAD) & ~stop & in_bank;
  assign read = bank_read | ((state == LOAD) & ~stop & forward);
  assign weights_ready = (state == LOADED) & ~swap_issued;
  assign waiting = (state == LOADED) & (pass_index == 3'd0) & ~swap_issued;
  assign target_bank = bank;

  // Load the next pass into every tile's shadow set. A load starts in the
  // cycle after the swap beat leaves the sequencer, so its first beat reaches
  // the tiles two cycles after the swap beat, as the tile requires.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      bank <= 1'b0;
      pass_index <= 3'd0;
      fill_index <= 16'd0;
      block_index <= 16'd0;
      word <= 5'd0;
      more_passes <= 1'b0;
    end else if (start) begin
      state <= LOAD;
      bank <= 1'b0;
      pass_index <= 3'd0;
      fill_index <= 16'd0;
      block_index <= 16'd0;
      word <= 5'd0;
      more_passes <= 1'b1;
    end else begin
      case (state)
        LOAD: begin
          if (read) begin
            word <= word + 5'd1;
            if (last_word) begin
              state <= LOADED;
              pass_index <= last_pass_of_fill ? 3'd0 : pass_index + 3'd1;
              if (last_pass_of_fill) begin
                bank <= ~bank;
                fill_index <= last_fill ? 16'd0 : fill_index + 16'd1;
                if (last_fill) begin
                  block_index <= block_index + 16'd1;
                  more_passes <= ~last_block;
                end
              end
            end
          end
        end
        LOADED: begin
          if (swap_issued) begin
            state <= more_passes ? LOAD : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the read at the bank pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      wt_release <= 2'd0;
    end else begin
      read_valid <= read;
      wt_release <= 2'd0;
      if (read & last_word & last_pass_of_fill) begin
        wt_release[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      read_forward <= ~bank_read;
      read_bank <= bank;
      read_address <= target_address;
      read_word <= word;
    end
  end

  // Share each bank's port between the load engine's writes and the reads
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      bank_write[index] = write_enable[index];
      bank_enable[index] = write_enable[index] | (read_valid & ~read_forward & (read_bank == 1'(index)));
      bank_address[8*index +: 8] = write_enable[index] ? write_address : read_address;
    end
  end

  // The load engine gives way to every bank read
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (!(write_enable[read_bank] & read_valid & ~read_forward));
    end
  end

  // Follow the read to the bank outputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      pin_valid <= fetch_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_forward <= read_forward;
    fetch_bank <= read_bank;
    fetch_word <= read_word;
    pin_bank <= fetch_bank;
    pin_word <= fetch_word;
  end

  // Delay a passed-on word to the cycle in which the bank's data would come
  always_ff @(posedge core_clk) begin
    forward_data[1] <= write_data;
    forward_data[2] <= forward_data[1];
  end

  // Capture the read data at the bank pins
  for (genvar index = 0; index < 2; index++) begin : g_pin
    clock_gate u_pin_gate (
      .clock      (core_clk),
      .enable     (fetch_valid & (fetch_bank == 1'(index))),
      .test_enable(test_enable),
      .gated_clock(pin_clock[index])
    );

    logic [63:0] data;

    always_ff @(posedge pin_clock[index]) begin
      data <= fetch_forward ? forward_data[2] : bank_read_data[64*index +: 64];
    end
  end

  // Drive the tiles from a register at the hub
  clock_gate u_hub_gate (
    .clock      (core_clk),
    .enable     (pin_valid),
    .test_enable(test_enable),
    .gated_clock(hub_clock)
  );

  always_ff @(posedge hub_clock) begin
    tile_wt_data <= pin_bank ? g_pin[1].data : g_pin[0].data;
    tile_wt_addr <= pin_word[1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_wt_valid <= 8'd0;
    end else begin
      tile_wt_valid <= pin_valid ? (8'd1 << pin_word[4:2]) : 8'd0;
    end
  end

endmodule

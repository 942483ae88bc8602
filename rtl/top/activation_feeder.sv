// Activation feeder

module activation_feeder (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         act_int13,
  input  logic         wt_hp8,

  input  logic         beat_valid,
  input  logic         beat_bank,
  input  logic [7:0]   beat_address,
  input  logic         beat_swap,
  input  logic         beat_write_only,
  input  logic [6:0]   beat_psum_address,
  input  logic         beat_block_last,

  input  logic         vector_read_enable,
  input  logic         vector_read_bank,
  input  logic [7:0]   vector_read_address,
  output logic [127:0] vector_read_data,

  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_address,
  output logic [1:0]   bank_enable,
  output logic [1:0]   bank_write,
  output logic [15:0]  bank_address,
  input  logic [255:0] bank_read_data,

  output logic         tile_act_valid,
  output logic [127:0] tile_act_data,
  output logic         tile_act_int13,
  output logic         tile_act_hp8,
  output logic         tile_wt_swap,

  output logic         hub_valid,
  output logic         hub_write_only,
  output logic [6:0]   hub_psum_address,
  output logic         hub_block_last
);

  logic [1:0]   read;
  logic [7:0]   read_address;
  logic [1:0]   fetch_read;
  logic         fetch_bank;
  logic         fetch_valid;
  logic         fetch_swap;
  logic         fetch_write_only;
  logic [6:0]   fetch_psum_address;
  logic         fetch_block_last;
  logic         pin_bank;
  logic         pin_valid;
  logic         pin_swap;
  logic         pin_write_only;
  logic [6:0]   pin_psum_address;
  logic         pin_block_last;
  logic [1:0]   pin_clock;
  logic [127:0] pin_word;
  logic         hub_clock;

  // Share each bank's port between the load engine's writes and the reads of
  // the sequencer or the vector engine. The ping-pong rule keeps a bank's
  // writes and reads apart in time.
  assign read_address = beat_valid ? beat_address : vector_read_address;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      read[index] = (beat_valid & (beat_bank == 1'(index))) | (vector_read_enable & (vector_read_bank == 1'(index)));
      bank_write[index] = write_enable[index];
      bank_enable[index] = write_enable[index] | read[index];
      bank_address[8*index +: 8] = write_enable[index] ? write_address : read_address;
    end
  end

  // The ping-pong rule never lets a read meet a write of the same bank
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (!(write_enable[0] & read[0]));
      assert (!(write_enable[1] & read[1]));
    end
  end

  // Follow the read to the bank outputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fetch_read <= 2'd0;
      fetch_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      fetch_read <= read;
      fetch_valid <= beat_valid;
      pin_valid <= fetch_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_bank <= beat_valid ? beat_bank : vector_read_bank;
    fetch_swap <= beat_swap;
    fetch_write_only <= beat_write_only;
    fetch_psum_address <= beat_psum_address;
    fetch_block_last <= beat_block_last;
    pin_bank <= fetch_bank;
    pin_swap <= fetch_swap;
    pin_write_only <= fetch_write_only;
    pin_psum_address <= fetch_psum_address;
    pin_block_last <= fetch_block_last;
  end

  // Capture the read data at the bank pins
  for (genvar index = 0; index < 2; index++) begin : g_pin
    clock_gate u_pin_gate (
      .clock      (core_clk),
      .enable     (fetch_read[index]),
      .test_enable(test_enable),
      .gated_clock(pin_clock[index])
    );

    logic [127:0] data;

    always_ff @(posedge pin_clock[index]) begin
      data <= bank_read_data[128*index +: 128];
    end
  end

  assign pin_word = pin_bank ? g_pin[1].data : g_pin[0].data;
  assign vector_read_data = pin_word;

  // Drive the tiles from a register at the hub
  clock_gate u_hub_gate (
    .clock      (core_clk),
    .enable     (pin_valid),
    .test_enable(test_enable),
    .gated_clock(hub_clock)
  );

  always_ff @(posedge hub_clock) begin
    tile_act_data <= pin_word;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_act_valid <= 1'b0;
    end else begin
      tile_act_valid <= pin_valid;
    end
  end

  assign hub_valid = tile_act_valid;

  always_ff @(posedge core_clk) begin
    tile_act_int13 <= act_int13;
    tile_act_hp8 <= wt_hp8;
    tile_wt_swap <= pin_swap;
    hub_write_only <= pin_write_only;
    hub_psum_address <= pin_psum_address;
    hub_block_last <= pin_block_last;
  end

endmodule

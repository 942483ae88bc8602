// Partial-sum schedule

module psum_schedule (
  input  logic       core_clk,
  input  logic       reset_n,

  input  logic       hub_valid,
  input  logic       hub_write_only,
  input  logic [6:0] hub_psum_address,
  input  logic       hub_block_last,

  output logic       read_request,
  output logic [6:0] read_address,
  output logic       clear_stored,
  output logic       write_request,
  output logic [6:0] write_address,
  output logic       drain_start
);

  // A beat is at the tile pins in stage 0 of this line, its sums leave the
  // tiles in stage 8, the bank is read in stage 7, its data is taken in
  // stage 8 and the sum is written in stage 10.
  localparam int READ_STAGE = 6;
  localparam int WRITE_STAGE = 9;

  logic       stage_valid [1:WRITE_STAGE];
  logic       stage_write_only [1:WRITE_STAGE];
  logic [6:0] stage_address [1:WRITE_STAGE];
  logic       stage_block_last [1:WRITE_STAGE];
  logic       block_written;

  // Delay the beat's tags to the bank's read and write cycles
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      block_written <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      stage_valid[1] <= hub_valid;
      for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      block_written <= stage_valid[WRITE_STAGE] & stage_block_last[WRITE_STAGE];
      drain_start <= block_written;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_write_only[1] <= hub_write_only;
    stage_address[1] <= hub_psum_address;
    stage_block_last[1] <= hub_block_last;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      stage_write_only[stage] <= stage_write_only[stage-1];
      stage_address[stage] <= stage_address[stage-1];
      stage_block_last[stage] <= stage_block_last[stage-1];
    end
  end

  // No read may meet a write of the same word that is still in the
  // pipeline, which the sequencer's spacing of passes ensures
  always_ff @(posedge core_clk) begin
    if (reset_n & read_request) begin
      for (int stage = READ_STAGE + 1; stage <= WRITE_STAGE; stage++) begin
        assert (!(stage_valid[stage] & (stage_address[stage] == read_address)));
      end
    end
  end

  assign read_request = stage_valid[READ_STAGE] & ~stage_write_only[READ_STAGE];
  assign read_address = stage_address[READ_STAGE];
  assign clear_stored = stage_write_only[READ_STAGE+2];
  assign write_request = stage_valid[WRITE_STAGE];
  assign write_address = stage_address[WRITE_STAGE];

endmodule

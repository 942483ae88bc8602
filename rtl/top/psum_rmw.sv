// Partial-sum read-modify-write

module psum_rmw (
  input  logic        core_clk,
  input  logic        reset_n,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  input  logic        clear_stored,
  input  logic        write_request,
  input  logic [6:0]  write_address,

  input  logic        drain_read_enable,
  input  logic [6:0]  drain_read_address,

  input  logic        tile_psum_valid,
  input  logic [63:0] tile_psum_data,

  output logic        bank_read_enable,
  output logic [6:0]  bank_read_address,
  input  logic [63:0] bank_read_data,
  output logic        bank_write_enable,
  output logic [6:0]  bank_write_address,
  output logic [63:0] bank_write_data
);

  logic        read_enable;
  logic [6:0]  read_address_q;
  logic [63:0] psum;
  logic        psum_valid;
  logic [63:0] stored;
  logic [63:0] next_sum;

  // Register the bank read. The drain owns the read port between its start
  // and its last read, and the sequencer issues no read in that time.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_request;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address_q <= read_address;
  end

  assign bank_read_enable = read_enable | drain_read_enable;
  assign bank_read_address = drain_read_enable ? drain_read_address : read_address_q;

  // Meet the stored sum with the tile's sum. The first pass of a group
  // adds to zero in place of the bank's word, which it did not read.
  always_ff @(posedge core_clk) begin
    psum <= tile_psum_data;
    psum_valid <= tile_psum_valid;
    stored <= clear_stored ? 64'd0 : bank_read_data;
  end

  // Add each 32-bit lane with saturation. An overflow shows as a sum whose
  // sign differs from the equal signs of both operands.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] addend;
    logic [31:0] augend;
    logic [31:0] total;
    logic        overflow;

    assign addend = psum[32*lane +: 32];
    assign augend = stored[32*lane +: 32];
    assign total = addend + augend;
    assign overflow = (addend[31] == augend[31]) & (total[31] != addend[31]);
    assign next_sum[32*lane +: 32] = overflow ? {addend[31], {31{~addend[31]}}} : total;
  end

  // Write the sum back 3 cycles after the read
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= write_request;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_write_address <= write_address;
    bank_write_data <= next_sum;
  end

  // The tile must give a sum in exactly the cycle the schedule expects it,
  // and the drain and the sequencer never read the bank in one cycle
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (psum_valid == write_request);
      assert (!(read_enable & drain_read_enable));
    end
  end

endmodule

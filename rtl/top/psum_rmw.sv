// Partial-sum read-modify-write

module psum_rmw (
  input  logic        core_clk,
  input  logic        reset_n,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  input  logic        write_request,
  input  logic        write_only,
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

  // Meet the stored sum with the tile's sum
  always_ff @(posedge core_clk) begin
    psum <= tile_psum_data;
    psum_valid <= tile_psum_valid;
    stored <= bank_read_data;
  end

  // Add each 32-bit lane with saturation
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [31:0] addend;
    logic signed [31:0] augend;
    logic signed [32:0] total;

    assign addend = psum[32*lane +: 32];
    assign augend = stored[32*lane +: 32];
    assign total = 33'(addend) + 33'(augend);

    always_comb begin
      if (write_only) begin
        next_sum[32*lane +: 32] = addend;
      end else if (total > 33'sh0_7FFF_FFFF) begin
        next_sum[32*lane +: 32] = 32'h7FFF_FFFF;
      end else if (total < -33'sh0_8000_0000) begin
        next_sum[32*lane +: 32] = 32'h8000_0000;
      end else begin
        next_sum[32*lane +: 32] = total[31:0];
      end
    end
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

  // The tile must give a sum in exactly the cycle the schedule expects it
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (psum_valid == write_request);
    end
  end

endmodule

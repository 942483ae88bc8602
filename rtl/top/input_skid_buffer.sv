// Two-entry input skid buffer

module input_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             full;
  logic             push;
  logic             pop;
  logic [1:0]       next_count;

  // Both flags leave registers. The link's valid steers only the pointer
  // and the count, never the wide data enables, because it arrives late in
  // the cycle.
  assign in_ready = ~full;
  assign push = in_valid & ~full;
  assign pop = out_valid & out_ready;
  assign next_count = count + 2'(push) - 2'(pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= next_count;
      full <= next_count == 2'd2;
      out_valid <= next_count != 2'd0;
    end
  end

  // Load the free entry that the write pointer names in every cycle, so
  // that a beat is already in place in the cycle it is pushed
  always_ff @(posedge clock) begin
    if (!full) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign out_data = entry[read_pointer];

endmodule

// Two-entry output skid buffer

module output_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  // The head register drives the pins directly, because a multiplexer after
  // it would not fit into the output's budget. in_ready leaves a register
  // and never looks at in_valid.
  assign in_ready = ~spare_valid;
  assign push = in_valid & in_ready & ~flush;
  assign pop = out_valid & out_ready;

  // Track occupancy. A flush keeps only the beat at the head.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= (spare_valid & ~flush) | push;
      end else if (push) begin
        out_valid <= 1'b1;
      end
      if (flush) begin
        spare_valid <= 1'b0;
      end else if (push & out_valid & ~pop) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Move data
  always_ff @(posedge clock) begin
    if (pop & spare_valid) begin
      out_data <= spare_data;
    end else if (push & (pop | ~out_valid)) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clock) begin
    if (push & out_valid & ~pop) begin
      spare_data <= in_data;
    end
  end

endmodule

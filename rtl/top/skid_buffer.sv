// Two-entry skid buffer

module skid_buffer #(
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

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  // in_ready leaves a register and never looks at in_valid
  assign in_ready = ~spare_valid;
  assign push = in_valid & in_ready;
  assign pop = main_valid & out_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Track occupancy
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        main_valid <= (spare_valid & ~flush) | push;
      end else if (push) begin
        main_valid <= 1'b1;
      end
      if (flush) begin
        spare_valid <= 1'b0;
      end else if (push & main_valid & ~pop) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Move data
  always_ff @(posedge clock) begin
    if (pop & spare_valid) begin
      main_data <= spare_data;
    end else if (push & (pop | ~main_valid)) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clock) begin
    if (push & main_valid & ~pop) begin
      spare_data <= in_data;
    end
  end

endmodule

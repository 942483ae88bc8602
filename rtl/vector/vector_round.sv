// Right shift with round half to even

module vector_round #(
  parameter int WIDTH = 48
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic        [5:0]       shift,
  output logic signed [WIDTH-1:0] shifted,
  output logic                    round_up
);

  logic signed [WIDTH-1:0] partial;
  logic        [WIDTH-1:0] below_guard;
  logic        [5:0]       guard_position;
  logic                    guard;
  logic                    sticky;

  // Shift by one less, so that bit 0 is the guard bit
  assign guard_position = shift - 6'd1;
  assign partial = value >>> guard_position;
  assign guard = partial[0];
  assign below_guard = ~({WIDTH{1'b1}} << guard_position);
  assign sticky = |(value & below_guard);

  always_comb begin
    if (shift == 6'd0) begin
      shifted = value;
      round_up = 1'b0;
    end else begin
      shifted = partial >>> 1;
      round_up = guard & (sticky | partial[1]);
    end
  end

endmodule

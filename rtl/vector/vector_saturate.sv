// Round increment and saturation to INT8, INT13 or INT16

module vector_saturate
  import vector_pkg::*;
#(
  parameter int WIDTH = 48
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic                    round_up,
  input  logic        [1:0]       format,
  output logic signed [15:0]      result,
  output logic                    clipped
);

  logic signed [17:0] lower;
  logic signed [17:0] upper;
  logic signed [17:0] rounded;
  logic               above;
  logic               below;

  always_comb begin
    case (format)
      FORMAT_INT8: begin
        lower = -18'sd128;
        upper = 18'sd127;
      end
      FORMAT_INT13: begin
        lower = -18'sd4096;
        upper = 18'sd4095;
      end
      default: begin
        lower = -18'sd32768;
        upper = 18'sd32767;
      end
    endcase
  end

  // Values outside 17 bits saturate by sign before the increment
  assign above = ~value[WIDTH-1] & (|value[WIDTH-2:16]);
  assign below = value[WIDTH-1] & ~(&value[WIDTH-2:16]);
  assign rounded = {value[16], value[16:0]} + {17'd0, round_up};

  assign clipped = above | below | (rounded > upper) | (rounded < lower);

  always_comb begin
    if (above | (~below & (rounded > upper))) begin
      result = upper[15:0];
    end else if (below | (rounded < lower)) begin
      result = lower[15:0];
    end else begin
      result = rounded[15:0];
    end
  end

endmodule

// Carry-save reduction tree

module carry_save_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8,
  parameter int RESULTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operands,
  output logic [RESULTS-1:0][WIDTH-1:0] results
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT <= RESULTS) begin : g_done
    for (genvar index = 0; index < RESULTS; index++) begin : g_result
      if (index < COUNT) begin : g_operand
        assign results[index] = operands[index];
      end else begin : g_zero
        assign results[index] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // Compress each group of three operands to two
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = operands[3*group];
      assign b = operands[3*group+1];
      assign c = operands[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*group] = a ^ b ^ c;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // Pass the remaining operands to the next level
    for (genvar index = 0; index < REST; index++) begin : g_pass
      assign reduced[2*GROUPS+index] = operands[3*GROUPS+index];
    end

    carry_save_tree #(
      .COUNT  (NEXT),
      .WIDTH  (WIDTH),
      .RESULTS(RESULTS)
    ) u_next (
      .operands(reduced),
      .results (results)
    );
  end

endmodule

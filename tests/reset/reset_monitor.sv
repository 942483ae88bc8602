// Unknown-value monitor for outputs after reset

`timescale 1ns/1ps

module reset_monitor #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  string names [WIDTH];
  bit    unknown [WIDTH];
  int    samples = 0;

  // Record the first unknown sample of each bit
  task automatic sample(input string moment);
    samples++;
    for (int index = 0; index < WIDTH; index++) begin
      if ($isunknown(value[index]) && !unknown[index]) begin
        unknown[index] = 1'b1;
        $display("reset: %s unknown at %0t ps (%s)", names[index], $realtime, moment);
      end
    end
  endtask

  // Judge each bit and count the results
  task automatic judge();
    int failed = 0;

    for (int index = 0; index < WIDTH; index++) begin
      if (unknown[index]) begin
        failed++;
        $error("reset: %s FAIL", names[index]);
      end else begin
        $display("reset: %s PASS, %b at the end, known in %0d samples", names[index], value[index], samples);
      end
    end
    $display("reset: %0d control outputs, %0d passed, %0d failed", WIDTH, WIDTH - failed, failed);
  endtask

endmodule

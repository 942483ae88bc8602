// Scan chain shifter

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  int length;
  int inverted;
  int cycles;
  int first_known;
  int compared;
  int mismatches;
  logic [30:0] lfsr;
  logic pattern [$];
  logic expected;

  initial begin
    done = 1'b0;
    passed = 1'b0;
    scan_in = 1'bx;
    if (!$value$plusargs($sformatf("length_%0d=%%d", CHAIN), length)
        || !$value$plusargs($sformatf("invert_%0d=%%d", CHAIN), inverted)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan: chain %0d has no length, polarity or cycle count", CHAIN);
      done = 1'b1;
    end else if (length < 1 || cycles < 2 * length) begin
      $error("scan: chain %0d length %0d does not fit %0d cycles", CHAIN, length, cycles);
      done = 1'b1;
    end else begin
      $display("scan: chain %0d length %0d inverted %0d", CHAIN, length, inverted);

      // Make a pseudo-random pattern, seeded apart for each chain
      lfsr = 31'h5A5A_0001 ^ (31'(CHAIN) << 20);
      repeat (cycles) begin
        pattern.push_back(lfsr[0]);
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end

      // Shift it in from an unknown state, one bit a cycle
      // After t rising edges the output shows bit t - length, and nothing is known before.
      first_known = -1;
      compared = 0;
      mismatches = 0;
      scan_in = pattern[0];
      @(posedge clock iff clock === 1'b1);
      for (int t = 1; t <= cycles; t++) begin
        @(negedge clock);
        if (first_known < 0 && !$isunknown(scan_out))
          first_known = t;
        if (t >= length) begin
          expected = pattern[t - length] ^ inverted[0];
          compared++;
          if (scan_out !== expected) begin
            if (mismatches < 5)
              $display("scan: chain %0d mismatch at cycle %0d: %b, expected %b", CHAIN, t, scan_out, expected);
            mismatches++;
          end
        end
        if (t < cycles)
          scan_in = pattern[t];
      end

      // Judge the chain
      passed = first_known == length && mismatches == 0 && compared >= length;
      if (first_known < 0)
        $display("scan: chain %0d never known, %0d of %0d bits matched", CHAIN, compared - mismatches, compared);
      else
        $display("scan: chain %0d first known at cycle %0d, %0d of %0d bits matched", CHAIN, first_known,
                 compared - mismatches, compared);
      if (passed)
        $display("scan: chain %0d PASS", CHAIN);
      else
        $error("scan: chain %0d FAIL", CHAIN);
      done = 1'b1;
    end
  end

endmodule

// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic synchronized_n
);

  logic stage_1;
  logic stage_2;

  // Assert asynchronously and release on the second edge
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // In test mode the raw pin drives the reset, so the stages stay out of
  // the scan chains and the tester controls every reset directly.
  assign reset_n_out = test_mode ? reset_n_in : stage_2;

  // The second stage alone serves port gating, which must fall with the pin
  // in every mode and has no time for the test-mode multiplexer.
  assign synchronized_n = stage_2;

endmodule

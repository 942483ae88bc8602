// Two-flop synchronizer

module synchronizer (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;
  logic stage_2;

  // Keep no reset here: the stages must go on tracking the far domain while
  // the local domain is in reset, so the first value read after the reset is
  // already valid.
  always_ff @(posedge clock) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2;

endmodule

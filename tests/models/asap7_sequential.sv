// ASAP7 sequential cell models

`timescale 1ns/1ps

// Delay every flop and latch output by 50 ps, because in a zero-delay netlist a
// flop behind more clock buffers would capture the data launched by the same
// edge. Clock gates pass their clock with no delay.
`define ASAP7_CLOCK_TO_OUTPUT 0.050

// Edge-triggered state with inverted output
module asap7_model_flop #(
  parameter bit RISING = 1'b1
) (
  output reg QN,
  input      CLK,
  input      D
);

  reg clock_last;
  reg level;
  reg active;

  initial clock_last = 1'bx;
  initial level = 1'bx;

  always @(CLK) begin
    active = RISING;

    // Take the data on an edge from the other level, or on the first edge from start-up
    // An edge that may not have happened (from a known level to an unknown one, or back to the
    // level last known) keeps the state only where both outcomes agree.
    if (CLK === active && level !== active)
      QN <= #`ASAP7_CLOCK_TO_OUTPUT ~D;
    else if ((CLK === active && clock_last !== active) || (CLK !== 1'b0 && CLK !== 1'b1 && clock_last === !active))
      QN <= #`ASAP7_CLOCK_TO_OUTPUT (QN === ~D) ? QN : 1'bx;
    if (CLK === 1'b0 || CLK === 1'b1)
      level = CLK;
    clock_last = CLK;
  end

endmodule

// Rising-edge flop with asynchronous preset and clear of the inverted state
module asap7_model_flop_async (
  output reg QN,
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN
);

  reg clock_last;
  reg level;

  initial clock_last = 1'bx;
  initial level = 1'bx;

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0)
      QN <= #`ASAP7_CLOCK_TO_OUTPUT 1'b0;
    else if (SETN === 1'b1 && RESETN === 1'b0)
      QN <= #`ASAP7_CLOCK_TO_OUTPUT 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      QN <= #`ASAP7_CLOCK_TO_OUTPUT 1'bx;
    else if (CLK === 1'b1 && level !== 1'b1)
      QN <= #`ASAP7_CLOCK_TO_OUTPUT ~D;
    else if ((CLK === 1'b1 && clock_last !== 1'b1) || (CLK !== 1'b0 && CLK !== 1'b1 && clock_last === 1'b0))
      QN <= #`ASAP7_CLOCK_TO_OUTPUT (QN === ~D) ? QN : 1'bx;
    if (CLK === 1'b0 || CLK === 1'b1)
      level = CLK;
    clock_last = CLK;
  end

endmodule

// Level-sensitive latch
module asap7_model_latch #(
  parameter bit OPEN_HIGH = 1'b1
) (
  output reg Q,
  input      CLK,
  input      D
);

  always @(CLK or D) begin
    if (CLK === OPEN_HIGH)
      Q <= #`ASAP7_CLOCK_TO_OUTPUT D;
    else if (CLK !== !OPEN_HIGH)
      Q <= #`ASAP7_CLOCK_TO_OUTPUT (Q === D) ? Q : 1'bx;
  end

endmodule

// Integrated clock gate: a latch open while the clock is low, then an AND
module asap7_model_clock_gate (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enabled = ENA | SE;
    else if (CLK !== 1'b1)
      enabled = (enabled === (ENA | SE)) ? enabled : 1'bx;
  end

  assign GCLK = CLK & enabled;

endmodule

// Cell names of one threshold flavour
`define ASAP7_FLOP_CELL(NAME) \
  module NAME (output QN, input D, input CLK); \
    asap7_model_flop #(.RISING(1'b1)) u_state (.QN(QN), .CLK(CLK), .D(D)); \
  endmodule

`define ASAP7_FLOP_Q_CELL(NAME, RISE) \
  module NAME (output Q, input D, input CLK); \
    wire state_n; \
    asap7_model_flop #(.RISING(RISE)) u_state (.QN(state_n), .CLK(CLK), .D(D)); \
    assign Q = ~state_n; \
  endmodule

`define ASAP7_FALLING_FLOP_CELL(NAME) \
  module NAME (output QN, input D, input CLK); \
    asap7_model_flop #(.RISING(1'b0)) u_state (.QN(QN), .CLK(CLK), .D(D)); \
  endmodule

`define ASAP7_SCAN_FLOP_CELL(NAME, RISE) \
  module NAME (output QN, input D, input SE, input SI, input CLK); \
    asap7_model_flop #(.RISING(RISE)) u_state (.QN(QN), .CLK(CLK), .D(SE ? SI : D)); \
  endmodule

`define ASAP7_ASYNC_FLOP_CELL(NAME) \
  module NAME (output QN, input D, input RESETN, input SETN, input CLK); \
    asap7_model_flop_async u_state (.QN(QN), .CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN)); \
  endmodule

`define ASAP7_LATCH_CELL(NAME, HIGH) \
  module NAME (output Q, input D, input CLK); \
    asap7_model_latch #(.OPEN_HIGH(HIGH)) u_state (.Q(Q), .CLK(CLK), .D(D)); \
  endmodule

`define ASAP7_CLOCK_GATE_CELL(NAME) \
  module NAME (output GCLK, input ENA, input SE, input CLK); \
    asap7_model_clock_gate u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE)); \
  endmodule

`define ASAP7_SEQUENTIAL_CELLS(F) \
  `ASAP7_FLOP_CELL(DFFHQNx1_ASAP7_75t_``F) \
  `ASAP7_FLOP_CELL(DFFHQNx2_ASAP7_75t_``F) \
  `ASAP7_FLOP_CELL(DFFHQNx3_ASAP7_75t_``F) \
  `ASAP7_FLOP_Q_CELL(DFFHQx4_ASAP7_75t_``F, 1'b1) \
  `ASAP7_FALLING_FLOP_CELL(DFFLQNx1_ASAP7_75t_``F) \
  `ASAP7_FALLING_FLOP_CELL(DFFLQNx2_ASAP7_75t_``F) \
  `ASAP7_FALLING_FLOP_CELL(DFFLQNx3_ASAP7_75t_``F) \
  `ASAP7_FLOP_Q_CELL(DFFLQx4_ASAP7_75t_``F, 1'b0) \
  `ASAP7_SCAN_FLOP_CELL(SDFHx1_ASAP7_75t_``F, 1'b1) \
  `ASAP7_SCAN_FLOP_CELL(SDFHx2_ASAP7_75t_``F, 1'b1) \
  `ASAP7_SCAN_FLOP_CELL(SDFHx3_ASAP7_75t_``F, 1'b1) \
  `ASAP7_SCAN_FLOP_CELL(SDFHx4_ASAP7_75t_``F, 1'b1) \
  `ASAP7_SCAN_FLOP_CELL(SDFLx1_ASAP7_75t_``F, 1'b0) \
  `ASAP7_SCAN_FLOP_CELL(SDFLx2_ASAP7_75t_``F, 1'b0) \
  `ASAP7_SCAN_FLOP_CELL(SDFLx3_ASAP7_75t_``F, 1'b0) \
  `ASAP7_SCAN_FLOP_CELL(SDFLx4_ASAP7_75t_``F, 1'b0) \
  `ASAP7_ASYNC_FLOP_CELL(DFFASRHQNx1_ASAP7_75t_``F) \
  `ASAP7_LATCH_CELL(DHLx1_ASAP7_75t_``F, 1'b1) \
  `ASAP7_LATCH_CELL(DHLx2_ASAP7_75t_``F, 1'b1) \
  `ASAP7_LATCH_CELL(DHLx3_ASAP7_75t_``F, 1'b1) \
  `ASAP7_LATCH_CELL(DLLx1_ASAP7_75t_``F, 1'b0) \
  `ASAP7_LATCH_CELL(DLLx2_ASAP7_75t_``F, 1'b0) \
  `ASAP7_LATCH_CELL(DLLx3_ASAP7_75t_``F, 1'b0) \
  `ASAP7_CLOCK_GATE_CELL(ICGx1_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx2_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx3_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx4_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx5_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_``F) \
  `ASAP7_CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_``F)

`ASAP7_SEQUENTIAL_CELLS(R)
`ASAP7_SEQUENTIAL_CELLS(L)
`ASAP7_SEQUENTIAL_CELLS(SL)

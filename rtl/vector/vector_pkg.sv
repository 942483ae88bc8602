// Vector engine operation codes

package vector_pkg;

  localparam logic [2:0] OP_DRAIN = 3'd0;
  localparam logic [2:0] OP_SOFTMAX_STATS = 3'd1;
  localparam logic [2:0] OP_SOFTMAX_OUT = 3'd2;
  localparam logic [2:0] OP_NORM_STATS = 3'd3;
  localparam logic [2:0] OP_NORM_OUT = 3'd4;

  localparam logic [1:0] FORMAT_INT8 = 2'd0;
  localparam logic [1:0] FORMAT_INT13 = 2'd1;
  localparam logic [1:0] FORMAT_INT16 = 2'd2;

endpackage

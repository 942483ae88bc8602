diff --git a/rtl/top/apb_registers.sv b/rtl/top/apb_registers.sv
--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -13,9 +13,9 @@ module apb_registers #(
   input  logic              pwrite,
   input  logic [11:0]       paddr,
   input  logic [31:0]       pwdata,
-  output logic [31:0]       prdata,
+  output logic [31:0]       read_data,
   output logic              pready,
-  output logic              pslverr,
+  output logic              read_error,
   output logic              irq,
 
   output logic              start_request,
@@ -26,6 +26,7 @@ module apb_registers #(
   input  logic [1:0]        core_error_code,
   input  logic [31:0]       accum_cycles,
   input  logic [31:0]       array_beats,
+  input  logic [31:0]       saturation_count,
 
   output logic [7:0]        layer_mode,
   output logic [19:0]       block_shape,
@@ -41,6 +42,7 @@ module apb_registers #(
   localparam logic [9:0] INDEX_CONFIG       = 10'd3;
   localparam logic [9:0] INDEX_ACCUM_CYCLES = 10'd4;
   localparam logic [9:0] INDEX_ARRAY_BEATS  = 10'd5;
+  localparam logic [9:0] INDEX_SAT_COUNT    = 10'd6;
   localparam logic [9:0] INDEX_LAYER_MODE   = 10'd16;
   localparam logic [9:0] INDEX_BLOCK_SHAPE  = 10'd17;
   localparam logic [9:0] INDEX_BLOCK_COUNT  = 10'd18;
@@ -71,6 +73,8 @@ module apb_registers #(
   logic        done_set;
   logic [31:0] read_value;
   logic [31:0] status_value;
+  logic [31:0] prdata;
+  logic        pslverr;
 
   // Bring the core's state over
   synchronizer u_sync_ack (
@@ -281,4 +285,24 @@ module apb_registers #(
     endcase
   end
 
+  // Read SAT_COUNT beside the register multiplexer
+  // The decode above still refuses the address, so its read completes with
+  // 0 in prdata and 1 in pslverr, and this path adds the count and clears
+  // the error. That keeps the multiplexer and its registers as they were.
+  logic        saturation_read;
+  logic [31:0] saturation_value;
+
+  always_ff @(posedge apb_clk) begin
+    if (!reset_n) begin
+      saturation_read <= 1'b0;
+      saturation_value <= 32'd0;
+    end else begin
+      saturation_read <= access & ~pwrite & (index == INDEX_SAT_COUNT);
+      saturation_value <= (access & ~pwrite & ~busy & (index == INDEX_SAT_COUNT)) ? saturation_count : 32'd0;
+    end
+  end
+
+  assign read_data = prdata | saturation_value;
+  assign read_error = pslverr & ~saturation_read;
+
 endmodule
diff --git a/rtl/top/layer_control.sv b/rtl/top/layer_control.sv
--- a/rtl/top/layer_control.sv
+++ b/rtl/top/layer_control.sv
@@ -54,7 +54,10 @@ module layer_control (
   input  logic              block_first,
   input  logic              block_last,
   output logic [31:0]       accum_cycles,
-  output logic [31:0]       array_beats
+  output logic [31:0]       array_beats,
+
+  input  logic [2:0]        clipped_count,
+  output logic [31:0]       saturation_count
 );
 
   typedef enum logic [2:0] {
@@ -272,4 +275,15 @@ module layer_control (
     end
   end
 
+  // Count the clipped outputs of the layer
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      saturation_count <= 32'd0;
+    end else if (take) begin
+      saturation_count <= 32'd0;
+    end else begin
+      saturation_count <= saturation_count + 32'(clipped_count);
+    end
+  end
+
 endmodule
diff --git a/rtl/top/npu_cluster.sv b/rtl/top/npu_cluster.sv
--- a/rtl/top/npu_cluster.sv
+++ b/rtl/top/npu_cluster.sv
@@ -100,6 +100,8 @@ module npu_cluster (
   logic [1:0]        core_error_code;
   logic [31:0]       accum_cycles;
   logic [31:0]       array_beats;
+  logic [31:0]       saturation_count;
+  logic [2:0]        clipped_count;
   logic [7:0]        apb_layer_mode;
   logic [19:0]       apb_block_shape;
   logic [31:0]       apb_block_count;
@@ -119,9 +121,9 @@ module npu_cluster (
     .pwrite         (apb_pwrite),
     .paddr          (apb_paddr),
     .pwdata         (apb_pwdata),
-    .prdata         (apb_prdata),
+    .read_data      (apb_prdata),
     .pready         (apb_pready),
-    .pslverr        (apb_pslverr),
+    .read_error     (apb_pslverr),
     .irq            (irq),
     .start_request  (start_request),
     .core_ack       (core_ack),
@@ -131,6 +133,7 @@ module npu_cluster (
     .core_error_code(core_error_code),
     .accum_cycles   (accum_cycles),
     .array_beats    (array_beats),
+    .saturation_count(saturation_count),
     .layer_mode     (apb_layer_mode),
     .block_shape    (apb_block_shape),
     .block_count    (apb_block_count),
@@ -226,7 +229,9 @@ module npu_cluster (
     .block_first     (beat_block_first),
     .block_last      (beat_block_last),
     .accum_cycles    (accum_cycles),
-    .array_beats     (array_beats)
+    .array_beats     (array_beats),
+    .clipped_count   (clipped_count),
+    .saturation_count(saturation_count)
   );
 
   // Load link
@@ -795,6 +800,7 @@ module npu_cluster (
     .store_ready     (store_ready),
     .store_data      (store_data),
     .store_last      (store_last),
+    .clipped_count   (clipped_count),
     .busy            (vector_busy)
   );
 
diff --git a/rtl/vector/vector_engine.sv b/rtl/vector/vector_engine.sv
--- a/rtl/vector/vector_engine.sv
+++ b/rtl/vector/vector_engine.sv
@@ -39,6 +39,7 @@ module vector_engine
   input  logic              store_ready,
   output logic [127:0]      store_data,
   output logic              store_last,
+  output logic [2:0]        clipped_count,
   output logic              busy
 );
 
@@ -236,6 +237,8 @@ module vector_engine
   logic [3:0][38:0]   lane_norm_squares;
   logic [3:0][15:0]   early_result;
   logic [3:0][15:0]   late_result;
+  logic [3:0]         early_clipped;
+  logic [3:0]         late_clipped;
 
   // Four lanes
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
@@ -268,6 +271,8 @@ module vector_engine
       .early_shift          (early_shift[lane]),
       .early_result         (early_result[lane]),
       .late_result          (late_result[lane]),
+      .early_clipped        (early_clipped[lane]),
+      .late_clipped         (late_clipped[lane]),
       .softmax_lane_exponent(lane_exponent[lane]),
       .softmax_lane_sum     (lane_sum[lane]),
       .norm_lane_sum        (lane_norm_sum[lane]),
@@ -331,6 +336,21 @@ module vector_engine
   assign group_last = late_output ? last[12] : last[4];
   assign group_final = late_output ? final_group[12] : final_group[4];
 
+  // Count the clipped outputs of each group that goes to the store
+  logic [3:0] group_clipped;
+
+  assign group_clipped = group_mask & (late_output ? late_clipped : early_clipped);
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      clipped_count <= 3'd0;
+    end else if (group_valid) begin
+      clipped_count <= 3'(group_clipped[0]) + 3'(group_clipped[1]) + 3'(group_clipped[2]) + 3'(group_clipped[3]);
+    end else begin
+      clipped_count <= 3'd0;
+    end
+  end
+
   vector_store u_store (
     .core_clk    (core_clk),
     .rst_n       (rst_n),
diff --git a/rtl/vector/vector_lane.sv b/rtl/vector/vector_lane.sv
--- a/rtl/vector/vector_lane.sv
+++ b/rtl/vector/vector_lane.sv
@@ -31,6 +31,8 @@ module vector_lane
 
   output logic signed [15:0]        early_result,
   output logic signed [15:0]        late_result,
+  output logic                      early_clipped,
+  output logic                      late_clipped,
 
   output logic signed [13:0]        softmax_lane_exponent,
   output logic [29:0]               softmax_lane_sum,
@@ -124,6 +126,7 @@ module vector_lane
 
   // Stage 4: saturate, or split the softmax exponent
   logic signed [15:0] saturated;
+  logic               saturated_clipped;
   logic [1:0]         early_format;
 
   assign early_format = ((stage_op[3] == OP_DRAIN) & function_on) ? FORMAT_INT16 : out_format;
@@ -134,7 +137,8 @@ module vector_lane
     .value   (shifted_3),
     .round_up(round_up_3),
     .format  (early_format),
-    .result  (saturated)
+    .result  (saturated),
+    .clipped (saturated_clipped)
   );
 
   logic signed [13:0] exponent;
@@ -203,6 +207,11 @@ module vector_lane
 
   assign early_result = value_4;
 
+  // Flag a clipped output
+  always_ff @(posedge stage_clock[4]) begin
+    early_clipped <= saturated_clipped;
+  end
+
   // Stage 5: table input
   logic [16:0] magnitude;
   logic [28:0] scaled_magnitude;
@@ -385,6 +394,7 @@ module vector_lane
 
   // Stage 12: saturate
   logic signed [15:0] late_saturated;
+  logic               late_saturated_clipped;
 
   vector_saturate #(
     .WIDTH(32)
@@ -392,11 +402,16 @@ module vector_lane
     .value   (late_shifted_11),
     .round_up(late_round_up_11),
     .format  (out_format),
-    .result  (late_saturated)
+    .result  (late_saturated),
+    .clipped (late_saturated_clipped)
   );
 
   always_ff @(posedge stage_clock[12]) begin
     late_result <= late_saturated;
   end
 
+  always_ff @(posedge stage_clock[12]) begin
+    late_clipped <= late_saturated_clipped;
+  end
+
 endmodule
diff --git a/rtl/vector/vector_saturate.sv b/rtl/vector/vector_saturate.sv
--- a/rtl/vector/vector_saturate.sv
+++ b/rtl/vector/vector_saturate.sv
@@ -8,7 +8,8 @@ module vector_saturate
   input  logic signed [WIDTH-1:0] value,
   input  logic                    round_up,
   input  logic        [1:0]       format,
-  output logic signed [15:0]      result
+  output logic signed [15:0]      result,
+  output logic                    clipped
 );
 
   logic signed [17:0] lower;
@@ -39,6 +40,8 @@ module vector_saturate
   assign below = value[WIDTH-1] & ~(&value[WIDTH-2:16]);
   assign rounded = {value[16], value[16:0]} + {17'd0, round_up};
 
+  assign clipped = above | below | (rounded > upper) | (rounded < lower);
+
   always_comb begin
     if (above | (~below & (rounded > upper))) begin
       result = upper[15:0];

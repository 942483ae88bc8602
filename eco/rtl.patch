--- a/rtl/top/apb_registers.sv
+++ b/rtl/top/apb_registers.sv
@@ -267,15 +267,15 @@
   assign status_value = {23'd0, core_reset, 2'd0, error_code, 1'b0, error, done, busy};
 
   // The counters are read directly from the core. They are frozen while
-  // BUSY is 0, and while it is 1 the read returns 0 so that no moving value
-  // is sampled.
+  // BUSY and CORE_RESET are 0, and while either is 1 the read returns 0 so
+  // that no moving value is sampled.
   always_comb begin
     case (index)
       INDEX_STATUS:       read_value = status_value;
       INDEX_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
       INDEX_CONFIG:       read_value = 32'(ROWS);
-      INDEX_ACCUM_CYCLES: read_value = busy ? 32'd0 : accum_cycles;
-      INDEX_ARRAY_BEATS:  read_value = busy ? 32'd0 : array_beats;
+      INDEX_ACCUM_CYCLES: read_value = (busy | core_reset) ? 32'd0 : accum_cycles;
+      INDEX_ARRAY_BEATS:  read_value = (busy | core_reset) ? 32'd0 : array_beats;
       INDEX_LAYER_MODE:   read_value = {24'd0, layer_mode};
       INDEX_BLOCK_SHAPE:  read_value = {12'd0, block_shape};
       INDEX_BLOCK_COUNT:  read_value = block_count;
@@ -298,7 +298,7 @@
       saturation_value <= 32'd0;
     end else begin
       saturation_read <= access & ~pwrite & (index == INDEX_SAT_COUNT);
-      saturation_value <= (access & ~pwrite & ~busy & (index == INDEX_SAT_COUNT)) ? saturation_count : 32'd0;
+      saturation_value <= (access & ~pwrite & ~busy & ~core_reset & (index == INDEX_SAT_COUNT)) ? saturation_count : 32'd0;
     end
   end
 
--- a/rtl/top/layer_control.sv
+++ b/rtl/top/layer_control.sv
@@ -251,12 +251,13 @@
   end
 
   // Count the array's cycles and beats
+  // The counts hold through a core reset and clear in the core's first cycle
+  // out of it, while alive is still 0. The APB side reads them as 0 until it
+  // has seen alive rise, so a read never meets a count that is changing.
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      accum_cycles <= 32'd0;
-      array_beats <= 32'd0;
-      accumulating <= 1'b0;
-    end else if (take) begin
+      // Hold
+    end else if (!alive | take) begin
       accum_cycles <= 32'd0;
       array_beats <= 32'd0;
       accumulating <= 1'b0;
@@ -276,10 +277,10 @@
   end
 
   // Count the clipped outputs of the layer
+  // The vector engine's count of clipped outputs clears with the core reset,
+  // so the total holds through it and clears with the other counts.
   always_ff @(posedge core_clk) begin
-    if (!reset_n) begin
-      saturation_count <= 32'd0;
-    end else if (take) begin
+    if (reset_n & (!alive | take)) begin
       saturation_count <= 32'd0;
     end else begin
       saturation_count <= saturation_count + 32'(clipped_count);

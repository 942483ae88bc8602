diff --git a/model/npu_cluster_model_pkg.sv b/model/npu_cluster_model_pkg.sv
--- a/model/npu_cluster_model_pkg.sv
+++ b/model/npu_cluster_model_pkg.sv
@@ -28,6 +28,7 @@ package npu_cluster_model_pkg;
   localparam logic [11:0] ADDR_CONFIG = 12'h00C;
   localparam logic [11:0] ADDR_ACCUM_CYCLES = 12'h010;
   localparam logic [11:0] ADDR_ARRAY_BEATS = 12'h014;
+  localparam logic [11:0] ADDR_SAT_COUNT = 12'h018;
   localparam logic [11:0] ADDR_LAYER_MODE = 12'h040;
   localparam logic [11:0] ADDR_BLOCK_SHAPE = 12'h044;
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h048;
@@ -51,7 +52,7 @@ package npu_cluster_model_pkg;
     logic [11:0] word_address;
 
     word_address = {address[11:2], 2'b00};
-    if (word_address <= ADDR_ARRAY_BEATS)
+    if (word_address <= ADDR_SAT_COUNT)
       return 1'b1;
     if (word_address >= ADDR_LAYER_MODE && word_address <= ADDR_VECTOR_PARAM)
       return 1'b1;
@@ -64,7 +65,8 @@ package npu_cluster_model_pkg;
     logic [11:0] word_address;
 
     word_address = {address[11:2], 2'b00};
-    return word_address == ADDR_CONFIG || word_address == ADDR_ACCUM_CYCLES || word_address == ADDR_ARRAY_BEATS;
+    return word_address == ADDR_CONFIG || word_address == ADDR_ACCUM_CYCLES || word_address == ADDR_ARRAY_BEATS ||
+           word_address == ADDR_SAT_COUNT;
   endfunction
 
   function automatic bit address_descriptor(input logic [11:0] address);
@@ -87,6 +89,7 @@ package npu_cluster_model_pkg;
       ADDR_CONFIG: return 32'h0000_00FF;
       ADDR_ACCUM_CYCLES: return 32'hFFFF_FFFF;
       ADDR_ARRAY_BEATS: return 32'hFFFF_FFFF;
+      ADDR_SAT_COUNT: return 32'hFFFF_FFFF;
       ADDR_LAYER_MODE: return 32'h0000_00FF;
       ADDR_BLOCK_SHAPE: return 32'h000F_FFFF;
       ADDR_BLOCK_COUNT: return 32'hFFFF_FFFF;
@@ -134,6 +137,10 @@ package npu_cluster_model_pkg;
     return int'(value);
   endfunction
 
+  function automatic bit output_clipped(input longint value, input bit out_int13);
+    return value > output_max(out_int13) || value < output_min(out_int13);
+  endfunction
+
   function automatic int requantize(input logic [31:0] sum, input int scale, input int shift, input bit out_int13);
     /*verilator no_inline_task*/
     longint product;
@@ -263,8 +270,9 @@ package npu_cluster_model_pkg;
 
   // Drain: requantization, SiLU and GELU
 
-  function automatic int drain_output(input logic [31:0] sum, input int scale, input int shift, input int function_select,
-                                      input logic [31:0] vector_param, input bit out_int13);
+  // Drain output before its saturation to the output range
+  function automatic longint drain_rounded(input logic [31:0] sum, input int scale, input int shift,
+                                           input int function_select, input logic [31:0] vector_param);
     longint product;
     int frac_bits;
     int out_shift;
@@ -276,7 +284,7 @@ package npu_cluster_model_pkg;
 
     product = longint'($signed(sum)) * longint'(scale);
     if (function_select != FUNCTION_SILU && function_select != FUNCTION_GELU)
-      return saturate_output(round_shift_half_even(product, shift), out_int13);
+      return round_shift_half_even(product, shift);
 
     frac_bits = int'(vector_param[3:0]);
     out_shift = int'(vector_param[7:4]);
@@ -291,7 +299,12 @@ package npu_cluster_model_pkg;
     residue = table_output(function_select == FUNCTION_SILU ? TABLE_SILU : TABLE_GELU, int'(position >>> 10),
                            int'(position % 1024));
     activated = ((pre_activation > 0) ? pre_activation : 0) * (64'sd1 <<< (16 - frac_bits)) - residue;
-    return saturate_output(round_shift_half_even(activated, 16 - frac_bits + out_shift), out_int13);
+    return round_shift_half_even(activated, 16 - frac_bits + out_shift);
+  endfunction
+
+  function automatic int drain_output(input logic [31:0] sum, input int scale, input int shift, input int function_select,
+                                      input logic [31:0] vector_param, input bit out_int13);
+    return saturate_output(drain_rounded(sum, scale, shift, function_select, vector_param), out_int13);
   endfunction
 
   // Softmax
@@ -309,7 +322,7 @@ package npu_cluster_model_pkg;
   endfunction
 
   function automatic void softmax_reduction(input int elements[], input logic [31:0] vector_param, input bit out_int13,
-                                            ref int outputs[]);
+                                            ref int outputs[], output int clipped);
     longint lane_exponent[4];
     longint lane_sum[4];
     longint exponent_max;
@@ -324,6 +337,7 @@ package npu_cluster_model_pkg;
     longint reciprocal;
     longint shift;
     int out_frac;
+    longint rounded;
 
     for (lane = 0; lane < 4; lane++) begin
       lane_exponent[lane] = -8192;
@@ -363,20 +377,20 @@ package npu_cluster_model_pkg;
     // Second sweep
     out_frac = int'(vector_param[27:24]);
     outputs = new[elements.size()];
+    clipped = 0;
     foreach (elements[e]) begin
       softmax_exponent(elements[e], vector_param, exponent, mantissa);
       shift = (exponent_max - exponent) + sum_exponent + 15 - out_frac;
-      if (shift > 60)
-        outputs[e] = 0;
-      else
-        outputs[e] = saturate_output(round_shift_half_even(longint'(mantissa) * reciprocal, int'(shift)), out_int13);
+      rounded = shift > 60 ? 0 : round_shift_half_even(longint'(mantissa) * reciprocal, int'(shift));
+      outputs[e] = saturate_output(rounded, out_int13);
+      clipped += output_clipped(rounded, out_int13);
     end
   endfunction
 
   // Layer norm and group norm
 
   function automatic void norm_reduction(input int elements[], input logic [31:0] vector_param, input bit out_int13,
-                                         ref int outputs[]);
+                                         ref int outputs[], output int clipped);
     longint sum_x;
     longint sum_squares;
     longint length;
@@ -391,6 +405,7 @@ package npu_cluster_model_pkg;
     longint coefficient_0;
     int out_frac;
     int shift;
+    longint rounded;
 
     length = elements.size();
     sum_x = 0;
@@ -422,9 +437,12 @@ package npu_cluster_model_pkg;
     if (shift < 0)
       shift = 0;
     outputs = new[elements.size()];
-    foreach (elements[e])
-      outputs[e] = saturate_output(round_shift_half_even(longint'(elements[e]) * coefficient_1 - coefficient_0, shift),
-                                   out_int13);
+    clipped = 0;
+    foreach (elements[e]) begin
+      rounded = round_shift_half_even(longint'(elements[e]) * coefficient_1 - coefficient_0, shift);
+      outputs[e] = saturate_output(rounded, out_int13);
+      clipped += output_clipped(rounded, out_int13);
+    end
   endfunction
 
   // Layer descriptor
@@ -614,6 +632,28 @@ package npu_cluster_model_pkg;
                           descriptor.function_select, descriptor.vector_param, descriptor.out_int13);
     endfunction
 
+    function longint output_count();
+      return longint'(descriptor.blocks) * descriptor.groups() * descriptor.pixels() * GROUP_CHANNELS;
+    endfunction
+
+    // Outputs that the output stage clips
+    function longint saturation_count();
+      longint count;
+      int channel;
+
+      count = 0;
+      for (int block = 0; block < descriptor.blocks; block++)
+        for (int group = 0; group < descriptor.groups(); group++)
+          for (int pixel = 0; pixel < descriptor.pixels(); pixel++)
+            for (int j = 0; j < GROUP_CHANNELS; j++) begin
+              channel = GROUP_CHANNELS * group + j;
+              count += output_clipped(drain_rounded(sums[sum_index(block, pixel, channel)], descriptor.scale[channel],
+                                                    descriptor.shift[channel], descriptor.function_select,
+                                                    descriptor.vector_param), descriptor.out_int13);
+            end
+      return count;
+    endfunction
+
     // Load program in link order
     function void load_program(ref logic [255:0] beats[$]);
       logic [255:0] beat;
@@ -668,11 +708,13 @@ package npu_cluster_model_pkg;
     layer_descriptor descriptor;
     activation_word_t words[];
     int outputs[];
+    longint clipped_outputs;
 
     function new(input layer_descriptor layer);
       descriptor = layer;
       words = new[reductions() * reduction_words()];
       outputs = new[reductions() * length()];
+      clipped_outputs = 0;
       foreach (words[i])
         words[i] = '0;
     endfunction
@@ -734,22 +776,33 @@ package npu_cluster_model_pkg;
     function void compute();
       int elements[];
       int results[];
+      int clipped;
 
       if (!tables_built)
         build_tables();
       elements = new[length()];
+      clipped_outputs = 0;
       for (int reduction = 0; reduction < reductions(); reduction++) begin
         foreach (elements[e])
           elements[e] = element(reduction, e);
         if (descriptor.kind == KIND_SOFTMAX)
-          softmax_reduction(elements, descriptor.vector_param, descriptor.out_int13, results);
+          softmax_reduction(elements, descriptor.vector_param, descriptor.out_int13, results, clipped);
         else
-          norm_reduction(elements, descriptor.vector_param, descriptor.out_int13, results);
+          norm_reduction(elements, descriptor.vector_param, descriptor.out_int13, results, clipped);
         foreach (results[e])
           outputs[reduction * length() + e] = results[e];
+        clipped_outputs += clipped;
       end
     endfunction
 
+    function longint saturation_count();
+      return clipped_outputs;
+    endfunction
+
+    function longint output_count();
+      return longint'(reductions()) * length();
+    endfunction
+
     function void load_program(ref logic [255:0] beats[$]);
       logic [255:0] beat;
       int base;
diff --git a/tb/top/npu_cluster_tb.sv b/tb/top/npu_cluster_tb.sv
--- a/tb/top/npu_cluster_tb.sv
+++ b/tb/top/npu_cluster_tb.sv
@@ -535,6 +535,30 @@ module npu_cluster_tb;
   longint layer_array_beats;
   longint layer_cycles;
 
+  // SAT_COUNT as the core holds it
+  longint saturation_expected;
+
+  function automatic longint layer_saturation(input layer_descriptor d, input convolution_layer conv,
+                                              input vector_layer vec);
+    return d.kind == KIND_CONVOLUTION ? conv.saturation_count() : vec.saturation_count();
+  endfunction
+
+  task automatic check_saturation(input string what, input bit strict = 1'b1);
+    logic [31:0] value;
+
+    read_register(ADDR_SAT_COUNT, value, 1'b0, strict);
+    if (value !== 32'(saturation_expected))
+      fail($sformatf("%s: SAT_COUNT %0d, expected %0d", what, value, saturation_expected));
+  endtask
+
+  task automatic check_saturation_busy(input string what, input bit strict = 1'b1);
+    logic [31:0] value;
+
+    read_register(ADDR_SAT_COUNT, value, 1'b0, strict);
+    if (value !== 32'd0)
+      fail($sformatf("%s: SAT_COUNT %0d while busy, expected 0", what, value));
+  endtask
+
   // Run one layer to its end and check everything software sees
   task automatic run_layer_body(input string name, input layer_descriptor d, input convolution_layer conv,
                            input vector_layer vec, input int irq_enable = -1);
@@ -567,6 +591,11 @@ module npu_cluster_tb;
     if (!store_last_seen && (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0))
       fail($sformatf("%s: STATUS while the layer runs: %s", name, status_text(status)));
 
+    // Read the count while the layer runs: 0, or the final count if it has just ended
+    read_register(ADDR_SAT_COUNT, value);
+    if (value !== 32'd0 && value !== 32'(layer_saturation(d, conv, vec)))
+      fail($sformatf("%s: SAT_COUNT %0d while the layer runs", name, value));
+
     wait_stores(name);
     irq_low_watch = 1'b0;
     layer_active = 1'b0;
@@ -591,11 +620,13 @@ module npu_cluster_tb;
                      layer_cycles));
     if (d.kind != KIND_CONVOLUTION && layer_accum_cycles != 0)
       fail($sformatf("%s: ACCUM_CYCLES %0d after a vector layer", name, layer_accum_cycles));
+    saturation_expected = layer_saturation(d, conv, vec);
+    check_saturation(name);
 
     write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
     check_irq(1'b0, {name, " after DONE was cleared"});
-    $display("[%0.3f ns] %s: passed, %0d cycles, ARRAY_BEATS %0d, ACCUM_CYCLES %0d", $realtime, name, layer_cycles,
-             layer_array_beats, layer_accum_cycles);
+    $display("[%0.3f ns] %s: passed, %0d cycles, ARRAY_BEATS %0d, ACCUM_CYCLES %0d, SAT_COUNT %0d", $realtime, name,
+             layer_cycles, layer_array_beats, layer_accum_cycles, saturation_expected);
   endtask
 
   task automatic run_convolution(input string name, input convolution_layer layer, input int irq_enable = -1);
@@ -712,6 +743,7 @@ module npu_cluster_tb;
     if (with_apb)
       apb_rst_n = 1'b0;
     reset_asserted_at = $realtime;
+    saturation_expected = 0;
     flush_links();
     layer_active = 1'b0;
     error_stop_cycle = -1;
@@ -743,6 +775,7 @@ module npu_cluster_tb;
     wait_quiet_core_negedge();
     core_rst_n = 1'b0;
     reset_asserted_at = $realtime;
+    saturation_expected = 0;
     flush_links();
     repeat (reset_cycles)
       @(negedge core_clk);
@@ -803,11 +836,13 @@ module npu_cluster_tb;
   logic [127:0] staged_store_beats[$];
   string staged_name;
   bit staged;
+  longint staged_saturation;
 
   task automatic queue_after_reset(input string name, input layer_descriptor d, input convolution_layer conv,
                                    input vector_layer vec);
     layer_programs(d, conv, vec, staged_load_beats, staged_store_beats);
     staged_name = name;
+    staged_saturation = layer_saturation(d, conv, vec);
     staged = 1'b1;
   endtask
 
@@ -835,8 +870,11 @@ module npu_cluster_tb;
     wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", status);
     if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0)
       fail($sformatf("%s: STATUS after the layer: %s", name, status_text(status)));
+    saturation_expected = staged_saturation;
+    check_saturation(name);
     write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
-    $display("[%0.3f ns] %s: passed after the reset, %0d cycles", $realtime, name, last_store_cycle - start_cycle);
+    $display("[%0.3f ns] %s: passed after the reset, %0d cycles, SAT_COUNT %0d", $realtime, name,
+             last_store_cycle - start_cycle, saturation_expected);
   endtask
 
   // Start a layer and return once it runs, without waiting for its end
@@ -1397,6 +1435,7 @@ module npu_cluster_tb;
     read_register(ADDR_ARRAY_BEATS, value);
     if (value !== 32'd0)
       fail($sformatf("ARRAY_BEATS %0d after reset", value));
+    check_saturation("after reset");
     read_register(ADDR_CTRL, value);
     if (value[0] !== 1'b0)
       fail($sformatf("CTRL reads %h", value));
@@ -1420,7 +1459,7 @@ module npu_cluster_tb;
     write_register(ADDR_IRQ_ENABLE, 32'd0);
 
     // Unmapped addresses and read-only registers
-    unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h054, 12'h07c, 12'h100, 12'h104, 12'h800, 12'hffc, 12'h02a};
+    unmapped = '{12'h020, 12'h01c, 12'h03c, 12'h054, 12'h07c, 12'h100, 12'h104, 12'h800, 12'hffc, 12'h02a};
     foreach (unmapped[i]) begin
       read_register(12'(unmapped[i]), value, 1'b1);
       write_register(12'(unmapped[i]), data_source.next(), 1'b1);
@@ -1435,6 +1474,7 @@ module npu_cluster_tb;
     write_register(ADDR_CONFIG, 32'h0000_00ff ^ rows, 1'b1);
     write_register(ADDR_ACCUM_CYCLES, 32'h1234_5678, 1'b1);
     write_register(ADDR_ARRAY_BEATS, 32'h1234_5678, 1'b1);
+    write_register(ADDR_SAT_COUNT, 32'h1234_5678, 1'b1);
     read_register(ADDR_CONFIG, value);
     if (value[7:0] != rows)
       fail("a write changed CONFIG");
@@ -1444,11 +1484,16 @@ module npu_cluster_tb;
     read_register(ADDR_ARRAY_BEATS, value);
     if (value !== 32'd0)
       fail("a write changed ARRAY_BEATS");
+    read_register(ADDR_SAT_COUNT | 12'h3, value);
+    if (value !== 32'd0)
+      fail("a write changed SAT_COUNT");
     $display("[%0.3f ns] register map and APB errors as specified", $realtime);
 
     // Descriptor and CTRL writes while BUSY fail and change nothing
     set_link_behaviour(0, 30, 5, 100, 200);
     layer = builder.build_convolution(builder.convolution_descriptor(8, 4, 3, 1, 1'b0, 2, 2), STYLE_RANDOM);
+    layer.descriptor.scale[0] = 32767;
+    layer.descriptor.shift[0] = 0;
     begin_layer("layer with writes while busy", layer.descriptor, layer, null, load_total, store_total);
     layer_active = 1'b1;
     for (int k = 0; k < 5; k++)
@@ -1662,6 +1707,7 @@ module npu_cluster_tb;
     previous_store_valid = 1'b0;
     previous_store_taken = 1'b0;
     last_progress_cycle = 0;
+    saturation_expected = 0;
     set_link_behaviour(0, 100);
 
     apb_request = 1'b0;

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
@@ -665,9 +696,9 @@ module npu_cluster_tb;
     end
   end
 
-  // Hold a read of IRQ_ENABLE in its access phase across an APB reset released at the given point after an apb_clk
-  // edge, and check that it completes at exactly the fourth edge after the release
-  task automatic held_access_at_release(input real phase_ns);
+  // Hold a read of IRQ_ENABLE or SAT_COUNT in its access phase across an APB reset released at the given point after an
+  // apb_clk edge, and check that it completes at exactly the fourth edge after the release
+  task automatic held_access_at_release(input real phase_ns, input logic [11:0] address = ADDR_IRQ_ENABLE);
     wait (!apb_request);
     @(posedge apb_clk);
     #(phase_ns);
@@ -679,7 +710,7 @@ module npu_cluster_tb;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
-    apb_paddr = ADDR_IRQ_ENABLE;
+    apb_paddr = address;
     @(negedge apb_clk);
     apb_penable = 1'b1;
     release_resets(1'b0, 1'b1);
@@ -693,16 +724,20 @@ module npu_cluster_tb;
         fail($sformatf("apb_pready %b after apb_clk edge %0d of the APB reset release at %0.2f ns past an edge",
                        apb_pready, edge_count, phase_ns));
     end
-    if (apb_pready === 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata[1:0] !== 2'b00))
+    if (address == ADDR_IRQ_ENABLE && apb_pready === 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata[1:0] !== 2'b00))
       fail($sformatf("the access held across an APB reset returned pslverr %b and IRQ_ENABLE %h", apb_pslverr,
                      apb_prdata));
+    if (address == ADDR_SAT_COUNT && apb_pready === 1'b1 &&
+        (apb_pslverr !== 1'b0 || apb_prdata !== 32'(saturation_expected)))
+      fail($sformatf("the access held across an APB reset returned pslverr %b and SAT_COUNT %0d, expected %0d",
+                     apb_pslverr, apb_prdata, saturation_expected));
 
     // End the access after the fourth edge
     @(negedge apb_clk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
-    $display("[%0.3f ns] APB access held across a release %0.2f ns past an edge: pready checked at edges 1 to 3",
-             $realtime, phase_ns);
+    $display("[%0.3f ns] APB access to %h held across a release %0.2f ns past an edge: pready checked at edges 1 to 3",
+             $realtime, address, phase_ns);
   endtask
 
   // Assert core_rst_n at a quiet negedge, reset the SoC's DMA channels with it, and hold it at its minimum length
@@ -712,6 +747,7 @@ module npu_cluster_tb;
     if (with_apb)
       apb_rst_n = 1'b0;
     reset_asserted_at = $realtime;
+    saturation_expected = 0;
     flush_links();
     layer_active = 1'b0;
     error_stop_cycle = -1;
@@ -723,6 +759,14 @@ module npu_cluster_tb;
     release_resets(1'b1, with_apb);
   endtask
 
+  // Assert apb_rst_n alone at a quiet negedge and hold it at its minimum length
+  task automatic apb_reset();
+    wait_quiet_core_negedge();
+    apb_rst_n = 1'b0;
+    reset_asserted_at = $realtime;
+    release_resets(1'b0, 1'b1);
+  endtask
+
   // Release core_rst_n at the given point after an apb_clk edge and read STATUS with its sample at the first to
   // third apb_clk edge after the fifth core_clk edge of the release. CORE_RESET must read 0 from the third. A release
   // just before a core_clk edge, or a fifth edge just before an apb_clk edge, is moved later in steps of 40 ps,
@@ -743,6 +787,7 @@ module npu_cluster_tb;
     wait_quiet_core_negedge();
     core_rst_n = 1'b0;
     reset_asserted_at = $realtime;
+    saturation_expected = 0;
     flush_links();
     repeat (reset_cycles)
       @(negedge core_clk);
@@ -803,11 +848,13 @@ module npu_cluster_tb;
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
 
@@ -835,8 +882,11 @@ module npu_cluster_tb;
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
@@ -1005,6 +1055,8 @@ module npu_cluster_tb;
   endtask
 
   task automatic test_vector();
+    vector_layer layer;
+
     set_link_behaviour(0, 100);
     run_vector("softmax over two banks", builder.build_vector(KIND_SOFTMAX, 5000, 2, 1'b0, 1'b0, softmax_param(0.3, 7),
                                                       STYLE_RANDOM, 40));
@@ -1037,6 +1089,21 @@ module npu_cluster_tb;
                                                                       softmax_param(0.05, 12), STYLE_PEAK, 600));
     run_vector("group norm of extremes", builder.build_vector(KIND_GROUP_NORM, 77, 2, 1'b1, 1'b1, norm_param(1, 12),
                                                       STYLE_EXTREME, 0));
+
+    // Clipped outputs, with unused lanes in the last group of each reduction
+    set_link_behaviour(0, 100);
+    layer = builder.build_vector(KIND_GROUP_NORM, 39, 2, 1'b0, 1'b0, norm_param(0, 15), STYLE_EXTREME, 0);
+    if (layer.saturation_count() != layer.output_count())
+      fail($sformatf("group norm: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
+    run_vector("group norm with every output clipped", layer);
+    layer = builder.build_vector(KIND_LAYER_NORM, 21, 3, 1'b1, 1'b1, norm_param(5, 15), STYLE_EXTREME, 0);
+    if (layer.saturation_count() != layer.output_count())
+      fail($sformatf("layer norm: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
+    run_vector("INT13 layer norm with every output clipped", layer);
+    layer = builder.build_vector(KIND_SOFTMAX, 45, 3, 1'b1, 1'b1, softmax_param(0.01, 15), STYLE_RANDOM, 600);
+    if (layer.saturation_count() == 0 || layer.saturation_count() == layer.output_count())
+      fail($sformatf("softmax: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
+    run_vector("softmax with some outputs clipped", layer);
   endtask
 
   task automatic test_reset_core();
@@ -1060,6 +1127,7 @@ module npu_cluster_tb;
       queue_after_reset("layer after a core reset", next_layer.descriptor, next_layer, null);
       core_reset();
       read_status(status);
+      check_saturation("after a core reset in mid-load");
       wait_idle("after a core reset in mid-load");
       run_queued_layer("layer after a core reset in mid-load", next_layer.descriptor);
     end
@@ -1068,6 +1136,8 @@ module npu_cluster_tb;
     for (int round = 0; round < 3; round++) begin
       set_link_behaviour(0, round == 0 ? 100 : 30, round == 2 ? 20 : 0, 20, 80);
       layer = builder.build_convolution(builder.convolution_descriptor(4, 4, 1, 1, 1'b1, 2, 2), STYLE_RANDOM);
+      layer.descriptor.scale[0] = 32767;
+      layer.descriptor.shift[0] = 0;
       begin_layer("layer cut in mid-store", layer.descriptor, layer, null, load_total, store_total);
       offset = data_source.range(1, store_total - 1);
       wait_store_beats(offset);
@@ -1075,6 +1145,7 @@ module npu_cluster_tb;
       next_layer = builder.random_convolution(2);
       queue_after_reset("layer after a core reset", next_layer.descriptor, next_layer, null);
       core_reset();
+      check_saturation("first access after a core reset in mid-store");
       if (store_last_seen)
         fail("the store packet cut by a core reset ended with dma_st_last");
       read_status(status);
@@ -1160,9 +1231,13 @@ module npu_cluster_tb;
     int seen;
     int withdrawn;
     bit start_completed;
+    int load_total;
+    int store_total;
 
     set_link_behaviour(0, 100);
     layer = builder.build_convolution(builder.convolution_descriptor(16, 4, 3, 1, 1'b0, 2, 1), STYLE_RANDOM);
+    layer.descriptor.scale[0] = 32767;
+    layer.descriptor.shift[0] = 0;
     layer.load_program(load_beats);
     layer.store_program(store_beats);
     program_descriptor(layer.descriptor);
@@ -1200,7 +1275,12 @@ module npu_cluster_tb;
       wait (!apb_request);
       released_cycle = core_cycle;
 
-      // Access in the first cycle after the reset
+      // Access in the first cycle after the reset. SAT_COUNT reads 0 if the core has taken the start.
+      if (point % 2 == 1) begin
+        read_register(ADDR_SAT_COUNT, value, 1'b0, 1'b0);
+        if (value !== 32'd0 && value !== 32'(saturation_expected))
+          fail($sformatf("SAT_COUNT %0d after an APB reset, expected 0 or %0d", value, saturation_expected));
+      end
       read_register(ADDR_IRQ_ENABLE, value, 1'b0, 1'b0);
       if (value[1:0] !== 2'b00)
         fail($sformatf("IRQ_ENABLE %h after an APB reset", value));
@@ -1224,6 +1304,9 @@ module npu_cluster_tb;
       end
       layer_active = 1'b0;
       wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after an APB reset", status);
+      if (loads_accepted > 0)
+        saturation_expected = layer.saturation_count();
+      check_saturation($sformatf("APB reset %0d cycles into the start", point));
       repeat (3) begin
         repeat (20)
           @(negedge apb_clk);
@@ -1246,9 +1329,34 @@ module npu_cluster_tb;
     $display("[%0.3f ns] APB reset at 64 points of the start handshake: %0d ran, %0d were withdrawn", $realtime, seen,
              withdrawn);
 
+    // Keep SAT_COUNT through an APB reset while idle
+    layer = builder.clipping_convolution(builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2));
+    run_convolution("clipping layer before an APB reset", layer, 0);
+    apb_reset();
+    check_saturation("first access after an APB reset while idle", 1'b0);
+
+    // Keep counting through an APB reset in mid-layer
+    set_link_behaviour(0, 40);
+    layer = builder.build_convolution(builder.convolution_descriptor(8, 8, 3, 1, 1'b0, 2, 2), STYLE_RANDOM);
+    layer.descriptor.scale[0] = 32767;
+    layer.descriptor.shift[0] = 0;
+    begin_layer("layer under an APB reset in mid-store", layer.descriptor, layer, null, load_total, store_total);
+    wait_store_beats(store_total / 2);
+    apb_reset();
+    check_saturation_busy("first access after an APB reset in mid-layer", 1'b0);
+    wait_stores("layer under an APB reset in mid-store");
+    layer_active = 1'b0;
+    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after an APB reset in mid-layer", status);
+    saturation_expected = layer.saturation_count();
+    check_saturation("layer under an APB reset in mid-store");
+    $display("[%0.3f ns] SAT_COUNT kept through APB resets while idle and in mid-layer: %0d", $realtime,
+             saturation_expected);
+
     // Access held across the release of apb_rst_n
     foreach (HELD_ACCESS_PHASES[index])
       held_access_at_release(HELD_ACCESS_PHASES[index]);
+    held_access_at_release(HELD_ACCESS_PHASES[1], ADDR_SAT_COUNT);
+    held_access_at_release(HELD_ACCESS_PHASES[2], ADDR_SAT_COUNT);
 
     set_link_behaviour(20, 70);
     run_convolution("layer after the APB resets", builder.random_convolution(), 3);
@@ -1275,9 +1383,13 @@ module npu_cluster_tb;
       next_layer = builder.random_convolution(2);
       queue_after_reset("layer after both resets", next_layer.descriptor, next_layer, null);
       core_reset(1'b1);
+      if (round % 2 == 1)
+        check_saturation("first access after both resets", 1'b0);
       read_register(ADDR_IRQ_ENABLE, value, 1'b0, 1'b0);
       if (value[1:0] !== 2'b00)
         fail($sformatf("IRQ_ENABLE %h after both resets", value));
+      if (round % 2 == 0)
+        check_saturation("after both resets");
       wait_idle("after both resets");
       read_status(status);
       if (status[STATUS_DONE] !== 1'b0)
@@ -1341,6 +1453,7 @@ module npu_cluster_tb;
     if (status[STATUS_BUSY] !== 1'b1 || status[7:4] !== 4'(code) || status[STATUS_DONE] !== 1'b0)
       fail($sformatf("%s: STATUS %s, expected BUSY and error code %0d", name, status_text(status), code));
     check_irq(1'b1, name);
+    check_saturation_busy({name, " in the error state"});
 
     // The error state holds until a core reset, also through an APB reset
     repeat (100)
@@ -1360,6 +1473,7 @@ module npu_cluster_tb;
       read_status(status, 1'b0);
       if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ERROR] !== 1'b1 || status[7:4] !== 4'(code))
         fail($sformatf("%s: an APB reset cleared the error state: %s", name, status_text(status)));
+      check_saturation_busy({name, " after an APB reset"});
       check_irq(1'b0, {name, " after an APB reset"});
       write_register(ADDR_IRQ_ENABLE, 32'd2);
       check_irq(1'b1, {name, " with the error enabled again"});
@@ -1369,6 +1483,7 @@ module npu_cluster_tb;
     core_reset();
     read_status(status);
     wait_idle({name, ", after the core reset"});
+    check_saturation({name, ", after the core reset"});
     check_irq(1'b0, {name, " after the core reset"});
   endtask
 
@@ -1397,6 +1512,7 @@ module npu_cluster_tb;
     read_register(ADDR_ARRAY_BEATS, value);
     if (value !== 32'd0)
       fail($sformatf("ARRAY_BEATS %0d after reset", value));
+    check_saturation("after reset");
     read_register(ADDR_CTRL, value);
     if (value[0] !== 1'b0)
       fail($sformatf("CTRL reads %h", value));
@@ -1420,7 +1536,7 @@ module npu_cluster_tb;
     write_register(ADDR_IRQ_ENABLE, 32'd0);
 
     // Unmapped addresses and read-only registers
-    unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h054, 12'h07c, 12'h100, 12'h104, 12'h800, 12'hffc, 12'h02a};
+    unmapped = '{12'h020, 12'h01c, 12'h03c, 12'h054, 12'h07c, 12'h100, 12'h104, 12'h800, 12'hffc, 12'h02a};
     foreach (unmapped[i]) begin
       read_register(12'(unmapped[i]), value, 1'b1);
       write_register(12'(unmapped[i]), data_source.next(), 1'b1);
@@ -1435,6 +1551,7 @@ module npu_cluster_tb;
     write_register(ADDR_CONFIG, 32'h0000_00ff ^ rows, 1'b1);
     write_register(ADDR_ACCUM_CYCLES, 32'h1234_5678, 1'b1);
     write_register(ADDR_ARRAY_BEATS, 32'h1234_5678, 1'b1);
+    write_register(ADDR_SAT_COUNT, 32'h1234_5678, 1'b1);
     read_register(ADDR_CONFIG, value);
     if (value[7:0] != rows)
       fail("a write changed CONFIG");
@@ -1444,11 +1561,16 @@ module npu_cluster_tb;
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
@@ -1457,9 +1579,23 @@ module npu_cluster_tb;
     write_register(ADDR_CTRL, 32'd1, 1'b1);
     read_register(ADDR_ACCUM_CYCLES, value);
     read_register(ADDR_ARRAY_BEATS, value);
+
+    // Read and write SAT_COUNT once outputs have clipped, and check that the layer still runs
+    wait_store_beats(store_total / 4);
+    check_saturation_busy("layer with writes while busy");
+    write_register(ADDR_SAT_COUNT, data_source.next(), 1'b1);
+    read_status(value);
+    if (value[STATUS_BUSY] !== 1'b1)
+      fail("the layer ended before SAT_COUNT was read while busy");
     wait_stores("layer with writes while busy");
     layer_active = 1'b0;
     wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", value);
+    saturation_expected = layer.saturation_count();
+    if (saturation_expected == 0)
+      fail("the layer with writes while busy clipped no output");
+    check_saturation("layer with writes while busy");
+    write_register(ADDR_SAT_COUNT, ~32'(saturation_expected), 1'b1);
+    check_saturation("after a write to SAT_COUNT");
     repeat (3) begin
       repeat (20)
         @(negedge apb_clk);
@@ -1577,6 +1713,7 @@ module npu_cluster_tb;
 
   task automatic test_formats();
     layer_descriptor d;
+    convolution_layer layer;
 
     set_link_behaviour(0, 100);
 
@@ -1623,6 +1760,47 @@ module npu_cluster_tb;
     // Rounding ties
     d = builder.convolution_descriptor(8, 8, 1, 1, 1'b1, 1, 1);
     run_convolution("small sums and rounding ties", builder.build_convolution(d, STYLE_SMALL));
+
+    // Every output clipped at both limits, then none, one layer after the other
+    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b1, 2, 2);
+    clipping_run("every INT8 output clipped", builder.clipping_convolution(d), 1'b1);
+    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
+    d.act_int13 = 1'b1;
+    d.out_int13 = 1'b1;
+    clipping_run("every INT13 output clipped", builder.clipping_convolution(d), 1'b1);
+    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b1, 2, 2);
+    layer = builder.build_convolution(d, STYLE_RANDOM);
+    builder.fit_channels(layer);
+    clipping_run("no INT8 output clipped", layer, 1'b0);
+    d = builder.convolution_descriptor(8, 4, 1, 2, 1'b1, 1, 2);
+    d.act_int13 = 1'b1;
+    d.out_int13 = 1'b1;
+    layer = builder.build_convolution(d, STYLE_EXTREME);
+    builder.fit_channels(layer);
+    clipping_run("no INT13 output clipped", layer, 1'b0);
+
+    // Sums that saturate to INT16 ahead of the function, with the outputs inside their range or all clipped
+    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
+    d.function_select = FUNCTION_SILU;
+    d.vector_param = {24'd0, 4'd8, 4'd15};
+    clipping_run("SiLU of INT16 limits, no output clipped", builder.clipping_convolution(d), 1'b0);
+    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
+    d.function_select = FUNCTION_GELU;
+    d.out_int13 = 1'b1;
+    d.vector_param = {24'd0, 4'd3, 4'd15};
+    clipping_run("GELU of INT16 limits, no output clipped", builder.clipping_convolution(d), 1'b0);
+    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
+    d.function_select = FUNCTION_GELU;
+    d.out_int13 = 1'b1;
+    d.vector_param = {24'd0, 4'd0, 4'd15};
+    clipping_run("GELU of INT16 limits, every output clipped", builder.clipping_convolution(d), 1'b1);
+  endtask
+
+  // Run a layer built so that every output clips, or none does
+  task automatic clipping_run(input string name, input convolution_layer layer, input bit every);
+    if (layer.saturation_count() != (every ? layer.output_count() : 0))
+      fail($sformatf("%s: the model clips %0d of %0d outputs", name, layer.saturation_count(), layer.output_count()));
+    run_convolution(name, layer);
   endtask
 
   task automatic test_random();
@@ -1662,6 +1840,7 @@ module npu_cluster_tb;
     previous_store_valid = 1'b0;
     previous_store_taken = 1'b0;
     last_progress_cycle = 0;
+    saturation_expected = 0;
     set_link_behaviour(0, 100);
 
     apb_request = 1'b0;
diff --git a/tb/top/npu_cluster_tb_pkg.sv b/tb/top/npu_cluster_tb_pkg.sv
--- a/tb/top/npu_cluster_tb_pkg.sv
+++ b/tb/top/npu_cluster_tb_pkg.sv
@@ -257,6 +257,57 @@ package npu_cluster_tb_pkg;
         end
     endfunction
 
+    // Scale every channel so that its largest sum lands just inside the output range
+    function void fit_channels(convolution_layer layer);
+      layer_descriptor d;
+      longint largest;
+      longint value;
+      longint limit;
+
+      d = layer.descriptor;
+      limit = output_max(d.out_int13);
+      for (int channel = 0; channel < GROUP_CHANNELS * d.groups(); channel++) begin
+        largest = 1;
+        for (int block = 0; block < d.blocks; block++)
+          for (int pixel = 0; pixel < d.pixels(); pixel++) begin
+            value = longint'($signed(layer.sums[layer.sum_index(block, pixel, channel)]));
+            if (value < 0)
+              value = -value;
+            if (value > largest)
+              largest = value;
+          end
+        d.shift[channel] = 0;
+        while ((limit <<< d.shift[channel]) / largest < 16384 && d.shift[channel] < 47)
+          d.shift[channel]++;
+        value = (limit <<< d.shift[channel]) / largest;
+        if (value > 32767)
+          value = 32767;
+        d.scale[channel] = source.chance(50) ? -int'(value) : int'(value);
+      end
+    endfunction
+
+    // A layer in which every output clips. Every product is positive, and even channels scale the sums up to the
+    // upper limit, odd ones down to the lower limit.
+    function convolution_layer clipping_convolution(input layer_descriptor d);
+      convolution_layer layer;
+      weight_set_t weights;
+
+      layer = new(d, rows);
+      foreach (layer.activation[i])
+        layer.activation[i] = d.act_int13 ? {8{16'h0fff}} : {16{8'h7f}};
+      for (int row = 0; row < MAX_ROWS; row++)
+        for (int c = 0; c < 2; c++)
+          weights[row][c] = 8'h7f;
+      foreach (layer.weights[i])
+        layer.weights[i] = weights;
+      layer.compute();
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        d.scale[channel] = channel % 2 == 0 ? 32767 : -32768;
+        d.shift[channel] = source.range(0, 3);
+      end
+      return layer;
+    endfunction
+
     // Vector layer data
 
     function void fill_vector(vector_layer layer, input int style, input int spread);

--- a/model/npu_cluster_model_pkg.sv
+++ b/model/npu_cluster_model_pkg.sv
@@ -546,11 +546,137 @@
       return longint'(blocks) * fills * passes() * pixels();
     endfunction
 
+    // ACCUM_CYCLES where the specification fixes it. A block of one pixel, one pass and one fill sends a single
+    // beat, which is both its first and its last, so it counts one cycle. Elsewhere the count depends on the
+    // schedule and -1 is returned.
+    function longint accum_cycles();
+      if (kind != KIND_CONVOLUTION)
+        return 0;
+      if (pixels() == 1 && passes() == 1 && fills == 1)
+        return blocks;
+      return -1;
+    endfunction
+
     function int macs_per_beat(input int rows);
       return act_int13 ? 8 * rows : 16 * rows;
     endfunction
   endclass
 
+  // Counters around a core reset of the idle core
+
+  localparam int COUNTERS = 3;
+  localparam int COUNTER_ACCUM_CYCLES = 0;
+  localparam int COUNTER_ARRAY_BEATS = 1;
+  localparam int COUNTER_SAT_COUNT = 2;
+
+  function automatic logic [11:0] counter_address(input int counter);
+    case (counter)
+      COUNTER_ACCUM_CYCLES: return ADDR_ACCUM_CYCLES;
+      COUNTER_ARRAY_BEATS: return ADDR_ARRAY_BEATS;
+      default: return ADDR_SAT_COUNT;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      COUNTER_ACCUM_CYCLES: return "ACCUM_CYCLES";
+      COUNTER_ARRAY_BEATS: return "ARRAY_BEATS";
+      default: return "SAT_COUNT";
+    endcase
+  endfunction
+
+  // What an access sampled at a given time reads, from the times of the core reset and the two clocks' edges.
+  // The core's logic enters reset at the third core_clk edge after core_rst_n falls and leaves it at the fifth
+  // after it rises, where alive falls and rises. The APB side takes alive through two flops, so CORE_RESET
+  // changes for an access sampled at the third apb_clk edge after alive. The counters hold through the reset
+  // and clear at the edge where alive rises, and a read sampled while CORE_RESET is 1 returns 0.
+  class core_reset_reads;
+    real core_edge_ns;
+    real core_period_ns;
+    real apb_edge_ns;
+    real apb_period_ns;
+    real fall_ns;
+    real rise_ns;
+    longint held[COUNTERS];
+
+    function new(input real core_edge, input real core_period, input real apb_edge, input real apb_period);
+      core_edge_ns = core_edge;
+      core_period_ns = core_period;
+      apb_edge_ns = apb_edge;
+      apb_period_ns = apb_period;
+    endfunction
+
+    // Rising edges strictly after a time. Times are whole picoseconds, so half of one absorbs rounding.
+    function real edge_after(input real reference_ns, input real period, input real time_ns, input int count);
+      return reference_ns + period * ($floor((time_ns - reference_ns + 0.0005) / period) + count);
+    endfunction
+
+    function real core_edge_after(input real time_ns, input int count);
+      return edge_after(core_edge_ns, core_period_ns, time_ns, count);
+    endfunction
+
+    function real apb_edge_after(input real time_ns, input int count);
+      return edge_after(apb_edge_ns, apb_period_ns, time_ns, count);
+    endfunction
+
+    function real alive_fall_ns();
+      return core_edge_after(fall_ns, 3);
+    endfunction
+
+    function real alive_rise_ns();
+      return core_edge_after(rise_ns, 5);
+    endfunction
+
+    function real core_reset_set_ns();
+      return apb_edge_after(alive_fall_ns(), 3);
+    endfunction
+
+    function real core_reset_clear_ns();
+      return apb_edge_after(alive_rise_ns(), 3);
+    endfunction
+
+    // Distance of an event from the nearest edge that samples it
+    function real edge_distance(input real reference_ns, input real period, input real time_ns);
+      real next;
+      real previous;
+
+      next = edge_after(reference_ns, period, time_ns, 1);
+      previous = next - period;
+      return (next - time_ns < time_ns - previous) ? next - time_ns : time_ns - previous;
+    endfunction
+
+    // The outcome is not defined where two of these edges meet
+    function real margin_ns();
+      real margin;
+      real distance;
+
+      margin = edge_distance(core_edge_ns, core_period_ns, fall_ns);
+      distance = edge_distance(core_edge_ns, core_period_ns, rise_ns);
+      if (distance < margin)
+        margin = distance;
+      distance = edge_distance(apb_edge_ns, apb_period_ns, alive_fall_ns());
+      if (distance < margin)
+        margin = distance;
+      distance = edge_distance(apb_edge_ns, apb_period_ns, alive_rise_ns());
+      if (distance < margin)
+        margin = distance;
+      return margin;
+    endfunction
+
+    function bit core_reset_read(input real sample_ns);
+      return sample_ns > core_reset_set_ns() - 0.0005 && sample_ns < core_reset_clear_ns() - 0.0005;
+    endfunction
+
+    // The count as the core holds it, and as a read returns it
+    function longint counter_value(input int counter, input real sample_ns);
+      return sample_ns < alive_rise_ns() - 0.0005 ? held[counter] : 0;
+    endfunction
+
+    function longint counter_read(input int counter, input real sample_ns);
+      return core_reset_read(sample_ns) ? 0 : counter_value(counter, sample_ns);
+    endfunction
+  endclass
+
   // Convolution layer with its data and expected results
   class convolution_layer;
     layer_descriptor descriptor;
--- a/tb/top/npu_cluster_tb.sv
+++ b/tb/top/npu_cluster_tb.sv
@@ -21,6 +21,11 @@
   localparam int ERROR_WINDOW = 8;
   localparam int STATUS_POLLS = 200;
   localparam longint WATCHDOG_CYCLES = 1_500_000;
+  localparam real SLOW_CORE_PERIOD_NS = 6.173;
+  localparam int WINDOW_POINTS = 24;
+  localparam int WINDOW_REGIONS = 7;
+  localparam int WINDOW_EDGES = 16;
+  localparam real READ_NS = 15.0;
 
   // Cluster pins
   logic core_clk;
@@ -129,6 +134,22 @@
   always @(posedge core_clk)
     core_cycle = core_cycle + 1;
 
+  real core_edge_ns;
+
+  always @(posedge core_clk)
+    core_edge_ns = $realtime;
+
+  // Change the core_clk period while the core is idle. The clock takes the new period from the next falling edge.
+  task automatic set_core_period(input real new_period_ns);
+    @(posedge core_clk);
+    #(SETTLE_NS);
+    period_ns = new_period_ns;
+    high_ns = $floor(period_ns * 500.0) / 1000.0;
+    repeat (2)
+      @(posedge core_clk);
+    $display("[%0.3f ns] core_clk period %0.3f ns", $realtime, period_ns);
+  endtask
+
   // Watchdog
   initial begin
     #1;
@@ -620,6 +641,8 @@
                      layer_cycles));
     if (d.kind != KIND_CONVOLUTION && layer_accum_cycles != 0)
       fail($sformatf("%s: ACCUM_CYCLES %0d after a vector layer", name, layer_accum_cycles));
+    if (d.kind == KIND_CONVOLUTION && d.accum_cycles() >= 0 && layer_accum_cycles != d.accum_cycles())
+      fail($sformatf("%s: ACCUM_CYCLES %0d, expected %0d", name, layer_accum_cycles, d.accum_cycles()));
     saturation_expected = layer_saturation(d, conv, vec);
     check_saturation(name);
 
@@ -1005,6 +1028,283 @@
     wait (!reset_request);
   endtask
 
+  // Back-to-back reads
+
+  logic [31:0] burst_data[$];
+  bit burst_error[$];
+  real burst_sample_ns[$];
+
+  // Read the addresses back to back from the current falling edge of apb_clk, each in exactly three cycles
+  // (setup, access and wait state, READ_NS in all) with psel held high between them, so that a read is sampled at
+  // every third rising edge. The pins are driven here, so apb_master must be idle.
+  task automatic read_burst(input logic [11:0] addresses[$]);
+    burst_data.delete();
+    burst_error.delete();
+    burst_sample_ns.delete();
+    foreach (addresses[k]) begin
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b0;
+      apb_paddr = addresses[k];
+      apb_pwdata = filler_source.next();
+      @(negedge apb_clk);
+      apb_penable = 1'b1;
+      burst_sample_ns.push_back($realtime + APB_HALF_NS);
+      #(SETTLE_NS);
+      if (apb_pready !== 1'b0)
+        fail($sformatf("apb_pready %b in the first cycle of the access phase of a read of %h", apb_pready,
+                       addresses[k]));
+      @(negedge apb_clk);
+      #(SETTLE_NS);
+      if (apb_pready !== 1'b1)
+        fail($sformatf("apb_pready %b in the second cycle of the access phase of a read of %h", apb_pready,
+                       addresses[k]));
+      if ($isunknown(apb_pslverr) || $isunknown(apb_prdata))
+        fail($sformatf("APB response to %h has unknown bits", addresses[k]));
+      burst_data.push_back(apb_prdata);
+      burst_error.push_back(apb_pslverr);
+      @(negedge apb_clk);
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // Counter reads through a core reset of the idle core
+
+  function automatic string window_region_name(input int region);
+    case (region)
+      0: return "before the fall of core_rst_n";
+      1: return "after the fall of core_rst_n, before alive falls";
+      2: return "after alive falls, before CORE_RESET reads 1";
+      3: return "with CORE_RESET at 1, before alive rises";
+      4: return "with CORE_RESET at 1, after alive rises";
+      5: return "in the first access after CORE_RESET falls";
+      default: return "in a later access";
+    endcase
+  endfunction
+
+  // Each point runs a layer of one-beat blocks with every output clipped, which leaves ACCUM_CYCLES and
+  // ARRAY_BEATS at the block count and SAT_COUNT at 16 per block, and then resets the idle core at its minimum
+  // length. Reads of ACCUM_CYCLES, ARRAY_BEATS, SAT_COUNT and STATUS run in that order, from a slot that the point
+  // picks, back to back from 15 to 30 ns before the fall of core_rst_n until a whole turn after CORE_RESET falls.
+  // A read is sampled at every third rising edge of apb_clk, and the fall comes 4, 5 or 6 edges after the first
+  // sample, so 12 points sample every counter at every edge after the fall. The first 12 points put the fall 0.3
+  // to 1.7 ns before an apb_clk edge and early in a core_clk cycle, where the most apb_clk edges pass before
+  // CORE_RESET reads 1. The other 12 spread it over the apb_clk cycle and hold the reset 7 ns longer. Every read is
+  // checked against core_reset_reads, and the test fails if a counter was never read in one of the windows.
+  task automatic counter_window_body(input string label, input int points, input real core_period_ns);
+    real nominal_period_ns;
+    real first_sample_ns;
+    real lead_ns;
+    real length_ns;
+    real sample_ns;
+    layer_descriptor d;
+    convolution_layer layer;
+    core_reset_reads model;
+    logic [11:0] addresses[$];
+    logic [31:0] expected;
+    int load_total;
+    int store_total;
+    int fall_edge;
+    int start_slot;
+    int slot;
+    int region;
+    int edge_index;
+    int window_edges;
+    int most_window_edges;
+    int first_status;
+    int last_status;
+    bit moved;
+    string moved_text;
+    bit cleared_seen;
+    int hits[COUNTERS + 1][WINDOW_REGIONS];
+    bit edge_hits[COUNTERS][WINDOW_EDGES];
+
+    nominal_period_ns = period_ns;
+    if (core_period_ns != period_ns)
+      set_core_period(core_period_ns);
+    foreach (hits[i, j])
+      hits[i][j] = 0;
+    foreach (edge_hits[i, j])
+      edge_hits[i][j] = 1'b0;
+    most_window_edges = 0;
+
+    // Cut a block in mid-accumulation. Fill 2 takes the activation bank of fill 0, so once its first beat is
+    // taken the first pass of the block has been sent and the last has not.
+    set_link_behaviour(0, 100);
+    d = builder.convolution_descriptor(16, 8, 1, 1, 1'b0, 3, 1);
+    layer = builder.build_convolution(d, STYLE_RANDOM);
+    begin_layer("layer cut in mid-accumulation", d, layer, null, load_total, store_total);
+    wait_loads(2 * d.fill_beats() + 1);
+    $display("[%0.3f ns] %s: core reset in mid-accumulation after %0d of %0d load beats", $realtime, label,
+             loads_accepted, load_total);
+    core_reset();
+    wait_idle({label, ": after the core reset in mid-accumulation"});
+
+    for (int point = 0; point < points; point++) begin
+      // Leave every counter non-zero
+      d = builder.convolution_descriptor(1, 1, 1, 1, 1'b0, 1, 1 + point % 5);
+      layer = builder.clipping_convolution(d);
+      if (layer.saturation_count() != layer.output_count())
+        fail($sformatf("%s: the model clips %0d of %0d outputs", label, layer.saturation_count(),
+                       layer.output_count()));
+      run_convolution($sformatf("%s: layer %0d before a core reset", label, point), layer, 0);
+      model = new(core_edge_ns, period_ns, APB_FIRST_EDGE_NS, 2.0 * APB_HALF_NS);
+      model.held[COUNTER_ACCUM_CYCLES] = d.accum_cycles();
+      model.held[COUNTER_ARRAY_BEATS] = d.array_beats();
+      model.held[COUNTER_SAT_COUNT] = layer.saturation_count();
+      foreach (model.held[counter])
+        if (model.held[counter] <= 0)
+          fail($sformatf("%s: %s is %0d before the reset", label, counter_name(counter), model.held[counter]));
+
+      // Place the reset. The first 12 points wait for an apb_clk cycle in which the fall comes early in a core_clk
+      // cycle, so the core takes nearly three cycles to enter reset and the most apb_clk edges pass meanwhile.
+      fall_edge = 4 + point % 3;
+      start_slot = (point / 3) % (COUNTERS + 1);
+      if (point < 12) begin
+        lead_ns = 0.3 + 0.12 * point;
+        length_ns = 0.0;
+      end else begin
+        lead_ns = 0.2 + 4.6 * ((point * 0.618034) - $floor(point * 0.618034));
+        length_ns = 7.0;
+      end
+      length_ns += (RESET_MIN_NS > 16.0 * period_ns) ? RESET_MIN_NS : 16.0 * period_ns;
+      wait (!apb_request);
+      for (int cycle = 0; cycle < 200; cycle++) begin
+        real core_phase;
+
+        @(negedge apb_clk);
+        first_sample_ns = $realtime + 3.0 * APB_HALF_NS;
+        model.fall_ns = first_sample_ns + 2.0 * APB_HALF_NS * fall_edge - lead_ns;
+        core_phase = (model.fall_ns - model.core_edge_ns) / period_ns;
+        core_phase -= $floor(core_phase);
+        if (point >= 12 || (core_phase >= 0.05 && core_phase <= 0.25))
+          break;
+      end
+      model.rise_ns = model.fall_ns + length_ns;
+      moved = 1'b0;
+      for (int step = 0; step < 40 && model.margin_ns() < EDGE_MARGIN_NS; step++) begin
+        model.fall_ns += 2.0 * EDGE_MARGIN_NS;
+        model.rise_ns += 2.0 * EDGE_MARGIN_NS;
+        moved = 1'b1;
+      end
+      if (model.margin_ns() < EDGE_MARGIN_NS)
+        fail($sformatf("%s: no reset point clear of both clocks' edges", label));
+
+      // Read from before the fall to a whole turn after CORE_RESET falls
+      addresses.delete();
+      while (first_sample_ns + READ_NS * (addresses.size() - COUNTERS - 1) < model.core_reset_clear_ns() - 0.0005) begin
+        slot = (start_slot + addresses.size()) % (COUNTERS + 1);
+        addresses.push_back(slot < COUNTERS ? counter_address(slot) : ADDR_STATUS);
+      end
+      fork
+        read_burst(addresses);
+        begin
+          #(model.fall_ns - $realtime);
+          core_rst_n = 1'b0;
+          model.fall_ns = $realtime;
+          reset_asserted_at = $realtime;
+          flush_links();
+          layer_active = 1'b0;
+          saturation_expected = 0;
+          #(model.rise_ns - $realtime);
+          core_rst_n = 1'b1;
+          model.rise_ns = $realtime;
+        end
+      join
+
+      // Check every read
+      first_status = -1;
+      last_status = -1;
+      cleared_seen = 1'b0;
+      window_edges = 0;
+      while (model.apb_edge_after(model.fall_ns, window_edges + 1) < model.core_reset_set_ns() - 0.0005)
+        window_edges++;
+      if (window_edges > most_window_edges)
+        most_window_edges = window_edges;
+      foreach (burst_sample_ns[k]) begin
+        sample_ns = burst_sample_ns[k];
+        slot = (start_slot + k) % (COUNTERS + 1);
+        if (sample_ns < model.fall_ns)
+          region = 0;
+        else if (sample_ns < model.alive_fall_ns())
+          region = 1;
+        else if (!model.core_reset_read(sample_ns) && sample_ns < model.alive_rise_ns())
+          region = 2;
+        else if (model.core_reset_read(sample_ns))
+          region = sample_ns < model.alive_rise_ns() ? 3 : 4;
+        else
+          region = cleared_seen ? 6 : 5;
+        if (region == 5)
+          cleared_seen = 1'b1;
+        hits[slot][region]++;
+        if (burst_error[k] !== 1'b0)
+          fail($sformatf("%s: read %0d of %h completed with pslverr", label, k, addresses[k]));
+        if (slot == COUNTERS) begin
+          expected = {23'd0, model.core_reset_read(sample_ns), 8'd0};
+          if (burst_data[k][8:0] !== expected[8:0])
+            fail($sformatf("%s: STATUS %s sampled at %0.3f ns %s, expected CORE_RESET %b", label,
+                           status_text(burst_data[k]), sample_ns, window_region_name(region), expected[8]));
+        end else begin
+          expected = 32'(model.counter_read(slot, sample_ns));
+          if (burst_data[k] !== expected)
+            fail($sformatf("%s: %s %0d sampled at %0.3f ns %s, expected %0d", label, counter_name(slot),
+                           burst_data[k], sample_ns, window_region_name(region), expected));
+          edge_index = int'((sample_ns - model.apb_edge_after(model.fall_ns, 1)) / (2.0 * APB_HALF_NS)) + 1;
+          if (region >= 1 && region <= 2 && edge_index < WINDOW_EDGES)
+            edge_hits[slot][edge_index] = 1'b1;
+        end
+        if (model.core_reset_read(sample_ns)) begin
+          if (first_status < 0)
+            first_status = k;
+          last_status = k;
+        end
+      end
+      moved_text = moved ? " (moved off an edge)" : "";
+      $display("[%0.3f ns] %s: core reset %0d, %0.3f ns before an apb_clk edge%s, %0.3f ns long: %0d reads, %s",
+               $realtime, label, point, lead_ns, moved_text, model.rise_ns - model.fall_ns, addresses.size(),
+               $sformatf("CORE_RESET 1 at reads %0d to %0d", first_status, last_status));
+    end
+
+    // Every counter read in every window and at every edge before CORE_RESET reads 1
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      for (region = 1; region <= 5; region++)
+        if (hits[counter][region] == 0)
+          fail($sformatf("%s: %s was never read %s", label, counter_name(counter), window_region_name(region)));
+      for (int e = 1; e <= most_window_edges; e++)
+        if (!edge_hits[counter][e])
+          fail($sformatf("%s: %s was never sampled at apb_clk edge %0d after the fall of core_rst_n", label,
+                         counter_name(counter), e));
+      $display("[%0.3f ns] %s: %s read %0d, %0d, %0d, %0d, %0d and %0d times in the six windows, %s", $realtime,
+               label, counter_name(counter), hits[counter][0], hits[counter][1], hits[counter][2], hits[counter][3],
+               hits[counter][4], hits[counter][5],
+               $sformatf("at every apb_clk edge 1 to %0d after the fall", most_window_edges));
+    end
+
+    wait_idle({label, ": after the counter reads"});
+    if (nominal_period_ns != period_ns)
+      set_core_period(nominal_period_ns);
+  endtask
+
+  bit window_request = 1'b0;
+  string window_request_label;
+  int window_request_points;
+  real window_request_period;
+
+  always begin : window_server
+    wait (window_request);
+    counter_window_body(window_request_label, window_request_points, window_request_period);
+    window_request = 1'b0;
+  end
+
+  task automatic counter_window(input string label, input int points, input real core_period_ns);
+    window_request_label = label;
+    window_request_points = points;
+    window_request_period = core_period_ns;
+    window_request = 1'b1;
+    wait (!window_request);
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -1218,6 +1518,9 @@
 
     set_link_behaviour(20, 70);
     run_convolution("layer after the handshake resets", builder.random_convolution());
+
+    // Counter reads through core resets of the idle core
+    counter_window("counters at a core reset", WINDOW_POINTS, period_ns);
   endtask
 
   task automatic test_reset_apb();
@@ -1396,6 +1699,9 @@
         fail($sformatf("DONE after both resets: %s", status_text(status)));
       run_queued_layer("layer after both resets", next_layer.descriptor);
     end
+
+    // Counter reads through core resets with core_clk slower than apb_clk
+    counter_window("counters at a core reset with a slow core_clk", WINDOW_POINTS, SLOW_CORE_PERIOD_NS);
   endtask
 
   task automatic test_backpressure();

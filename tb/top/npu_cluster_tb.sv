// Cluster top testbench

module npu_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_tile_model_pkg::*;
  import npu_cluster_model_pkg::*;
  import npu_cluster_tb_pkg::*;

  localparam real APB_HALF_NS = 2.5;
  localparam real APB_FIRST_EDGE_NS = 1.3;
  localparam real RESET_MIN_NS = 20.0;
  localparam int RESET_CORE_EDGES = 16;
  localparam int RESET_APB_EDGES = 4;
  localparam real SETTLE_NS = 0.010;
  localparam real QUIET_NS = 0.150;
  localparam real EDGE_MARGIN_NS = 0.020;
  localparam int RELEASE_POINTS = 100;
  localparam int APB_WAIT_LIMIT = 40;
  localparam real HELD_ACCESS_PHASES[4] = '{0.4, 1.9, 3.1, 4.6};
  localparam int STALL_LIMIT = 8000;
  localparam int ERROR_WINDOW = 8;
  localparam int STATUS_POLLS = 200;
  localparam longint WATCHDOG_CYCLES = 1_500_000;
  localparam real SLOW_CORE_PERIOD_NS = 6.173;
  localparam int WINDOW_POINTS = 24;
  localparam int LAYER_POINTS = 12;
  localparam int WINDOW_REGIONS = 7;
  localparam int WINDOW_EDGES = 16;
  localparam real READ_NS = 15.0;
  localparam int DONE_POINTS = 12;
  localparam int DONE_READS = 12;
  localparam int DONE_LOAD_BEATS[8] = '{5, 1, 2, 9, 16, 17, 24, 31};
  localparam int DONE_STORE_BEATS[4] = '{1, 6, 11, 14};
  localparam int ERROR_RESET_POINTS = 24;
  localparam int START_RESET_POINTS = 24;
  localparam int START_RESET_READS = 8;

  // Cluster pins
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic dma_ld_valid;
  wire dma_ld_ready;
  logic [255:0] dma_ld_data;
  logic dma_ld_last;
  wire dma_st_valid;
  logic dma_st_ready;
  wire [127:0] dma_st_data;
  wire dma_st_last;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  npu_cluster dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .dma_ld_valid (dma_ld_valid),
    .dma_ld_ready (dma_ld_ready),
    .dma_ld_data  (dma_ld_data),
    .dma_ld_last  (dma_ld_last),
    .dma_st_valid (dma_st_valid),
    .dma_st_ready (dma_st_ready),
    .dma_st_data  (dma_st_data),
    .dma_st_last  (dma_st_last),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  int reset_cycles;
  real core_reset_floor_ns;
  int rows;

  random_source data_source;
  random_source link_source;
  layer_builder builder;
  random_source filler_source;

  // Results
  int errors;
  longint comparisons;
  longint core_cycle;
  bit fail_printed;
  bit keep_going;

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (!fail_printed)
      $display("BENCH FAIL");
    fail_printed = 1'b1;
    if (!keep_going)
      $error("%s", message);
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_FIRST_EDGE_NS) apb_clk = 1'b1;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  initial core_cycle = 0;
  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  real core_edge_ns;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  // Change the core_clk period while the core is idle. The clock takes the new period from the next falling edge.
  task automatic set_core_period(input real new_period_ns);
    @(posedge core_clk);
    #(SETTLE_NS);
    period_ns = new_period_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    repeat (2)
      @(posedge core_clk);
    $display("[%0.3f ns] core_clk period %0.3f ns", $realtime, period_ns);
  endtask

  // Count both clocks' rising edges while core_rst_n is low
  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;

  always @(negedge core_rst_n) begin
    core_edges_in_reset = 0;
    apb_edges_in_reset = 0;
  end

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_edges_in_reset++;

  always @(posedge apb_clk)
    if (core_rst_n === 1'b0)
      apb_edges_in_reset++;

  always @(posedge core_rst_n) begin : core_reset_length
    assert (core_edges_in_reset >= RESET_CORE_EDGES && apb_edges_in_reset >= RESET_APB_EDGES)
    else
      fail($sformatf("core_rst_n was low for %0d rising edges of core_clk and %0d of apb_clk, below the minimum of %0d and %0d",
                     core_edges_in_reset, apb_edges_in_reset, RESET_CORE_EDGES, RESET_APB_EDGES));
  end

  // Watchdog
  initial begin
    #1;
    while (core_cycle < WATCHDOG_CYCLES)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // A point away from both clocks' rising edges, where resets may change
  function automatic bit quiet_point();
    real phase;

    phase = $realtime - APB_FIRST_EDGE_NS;
    phase = phase - 2.0 * APB_HALF_NS * $floor(phase / (2.0 * APB_HALF_NS));
    return phase >= QUIET_NS && phase <= 2.0 * APB_HALF_NS - QUIET_NS;
  endfunction

  task automatic wait_quiet_core_negedge();
    do
      @(negedge core_clk);
    while (!quiet_point());
  endtask

  // Load link
  logic [255:0] load_data_queue[$];
  bit load_last_queue[$];
  bit load_final_queue[$];
  bit load_presenting;
  bit load_closed;
  int load_gap_percent;
  int stall_watch_beat;
  bit stall_watch_seen;
  longint loads_accepted;
  longint load_accept_cycle[$];

  // Store link
  logic [127:0] store_expect_queue[$];
  bit store_last_expect_queue[$];
  string store_layer_name;
  int store_ready_percent;
  int store_stall_permille;
  int store_stall_min;
  int store_stall_max;
  int store_stall_left;
  longint stores_taken;
  longint store_new_beats;
  real store_new_beat_ns;
  longint last_store_cycle;
  bit store_last_seen;
  bit previous_store_valid;
  bit previous_store_taken;
  logic [127:0] previous_store_data;
  logic previous_store_last;

  // Checks
  real reset_asserted_at;
  bit links_armed;
  bit apb_armed;
  bit layer_active;
  bit irq_low_watch;
  longint last_progress_cycle;
  longint error_stop_cycle;
  bit ready_stop_armed;
  longint ready_stop_cycle;

  // Reset the SoC's side of both links
  function automatic void flush_links();
    load_data_queue.delete();
    load_last_queue.delete();
    load_final_queue.delete();
    load_presenting = 1'b0;
    load_closed = 1'b0;
    dma_ld_valid = 1'b0;
    store_expect_queue.delete();
    store_last_expect_queue.delete();
    previous_store_valid = 1'b0;
  endfunction

  function automatic void set_link_behaviour(input int gap_percent, input int ready_percent, input int stall_permille = 0,
                                             input int stall_min = 0, input int stall_max = 0);
    load_gap_percent = gap_percent;
    store_ready_percent = ready_percent;
    store_stall_permille = stall_permille;
    store_stall_min = stall_min;
    store_stall_max = stall_max;
  endfunction

  // Drive both links in the middle of each cycle, then sample them
  always @(negedge core_clk) begin : links
    bit ready_before;
    bit valid_before;
    bit store_ready_now;
    bit store_held;

    ready_before = dma_ld_ready;
    valid_before = dma_st_valid;

    // Present the next load beat
    if (!load_presenting && load_data_queue.size() > 0)
      load_presenting = !(load_gap_percent > 0 && link_source.chance(load_gap_percent));
    if (load_presenting) begin
      dma_ld_valid = 1'b1;
      dma_ld_data = load_data_queue[0];
      dma_ld_last = load_last_queue[0];
    end else begin
      dma_ld_valid = 1'b0;
      dma_ld_data = {link_source.word(), link_source.word()};
      dma_ld_last = link_source.chance(50);
    end

    // Choose the store ready
    if (store_stall_left > 0) begin
      store_stall_left--;
      store_ready_now = 1'b0;
    end else if (store_stall_permille > 0 && link_source.below(1000) < store_stall_permille) begin
      store_stall_left = link_source.range(store_stall_min, store_stall_max);
      store_ready_now = 1'b0;
    end else begin
      store_ready_now = store_ready_percent >= 100 || link_source.chance(store_ready_percent);
    end
    dma_st_ready = store_ready_now;

    #(SETTLE_NS);

    if (links_armed) begin
      if ($isunknown(dma_ld_ready) || $isunknown(dma_st_valid))
        fail("dma_ld_ready or dma_st_valid is unknown");
      if (core_rst_n === 1'b0 && (dma_ld_ready !== 1'b0 || dma_st_valid !== 1'b0))
        fail("dma_ld_ready or dma_st_valid is 1 during a core reset");
      if (core_rst_n === 1'b1 && dma_ld_ready !== ready_before)
        fail("dma_ld_ready changed with dma_ld_valid in the same cycle");
      if (core_rst_n === 1'b1 && dma_st_valid !== valid_before)
        fail("dma_st_valid changed with dma_st_ready in the same cycle");
      if (dma_st_valid === 1'b1 && ($isunknown(dma_st_data) || $isunknown(dma_st_last)))
        fail("store beat with unknown bits");
      if (error_stop_cycle >= 0 && core_cycle > error_stop_cycle && dma_ld_ready === 1'b1)
        fail("dma_ld_ready is 1 after a load link error");
      if (ready_stop_cycle >= 0 && core_cycle >= ready_stop_cycle && dma_ld_ready === 1'b1)
        fail($sformatf("dma_ld_ready is 1 %0d cycles after the beat that ended the load program moved",
                       core_cycle - ready_stop_cycle + 1));
    end

    // Note a refusal of the watched beat
    if (load_presenting && dma_ld_ready === 1'b0 && core_rst_n === 1'b1 && loads_accepted == stall_watch_beat)
      stall_watch_seen = 1'b1;

    // Load handshake. Once the program's last beat or a beat with dma_ld_last has moved, no beat may move until the
    // next start.
    if (load_presenting && dma_ld_ready === 1'b1 && core_rst_n === 1'b1) begin
      if (links_armed && load_closed)
        fail($sformatf("load beat %0d moved after the end of the load program", loads_accepted));
      if (load_last_queue[0] || load_final_queue[0]) begin
        load_closed = 1'b1;
        if (ready_stop_armed && ready_stop_cycle < 0)
          ready_stop_cycle = core_cycle + 1;
      end
      void'(load_data_queue.pop_front());
      void'(load_last_queue.pop_front());
      void'(load_final_queue.pop_front());
      load_presenting = 1'b0;
      loads_accepted++;
      load_accept_cycle.push_back(core_cycle + 1);
      last_progress_cycle = core_cycle;
    end

    // Store link rule: a beat stays, unchanged, until it moves
    store_held = previous_store_valid && !previous_store_taken && core_rst_n === 1'b1;
    if (links_armed && store_held)
      if (dma_st_valid !== 1'b1 || dma_st_data !== previous_store_data || dma_st_last !== previous_store_last)
        fail("store beat changed or was withdrawn before it moved");
    if (links_armed && dma_st_valid === 1'b1 && !store_held) begin
      store_new_beats++;
      store_new_beat_ns = $realtime;
      if (error_stop_cycle >= 0 && core_cycle > error_stop_cycle)
        fail($sformatf("store beat %0d of the layer started %0d cycles after ERROR was read", stores_taken,
                       core_cycle - error_stop_cycle));
    end

    // Store handshake and comparison
    previous_store_taken = 1'b0;
    if (links_armed && dma_st_valid === 1'b1 && store_ready_now && core_rst_n === 1'b1) begin
      previous_store_taken = 1'b1;
      stores_taken++;
      last_progress_cycle = core_cycle;
      if (store_expect_queue.size() == 0) begin
        fail($sformatf("unexpected store beat %h last %b", dma_st_data, dma_st_last));
      end else begin
        comparisons++;
        if (dma_st_data !== store_expect_queue[0] || dma_st_last !== store_last_expect_queue[0])
          fail($sformatf("%s store beat %0d: got %h last %b, expected %h last %b", store_layer_name,
                         stores_taken - 1, dma_st_data, dma_st_last, store_expect_queue[0],
                         store_last_expect_queue[0]));
        void'(store_expect_queue.pop_front());
        void'(store_last_expect_queue.pop_front());
      end
      if (dma_st_last === 1'b1) begin
        store_last_seen = 1'b1;
        last_store_cycle = core_cycle + 1;
      end
    end
    previous_store_valid = dma_st_valid === 1'b1 && core_rst_n === 1'b1;
    previous_store_data = dma_st_data;
    previous_store_last = dma_st_last;
  end

  // Progress watchdog
  always @(posedge core_clk)
    if (layer_active && core_cycle - last_progress_cycle > STALL_LIMIT + store_stall_max) begin
      fail($sformatf("no beat moved on either link for %0d cycles", core_cycle - last_progress_cycle));
      $finish;
    end

  // irq stays low while a layer runs with DONE cleared
  always @(negedge apb_clk)
    if (apb_armed && irq_low_watch && irq !== 1'b0)
      fail("irq is 1 while the layer runs");

  // APB master, one process that serves every access
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_request_strict;
  logic [31:0] apb_response_data;
  bit apb_response_error;
  bit apb_response_completed;
  real apb_sample_ns;

  always begin : apb_master
    int waits;
    bit abandoned;

    wait (apb_request);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : filler_source.next();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    apb_sample_ns = $realtime + APB_HALF_NS;
    waits = 0;
    abandoned = 1'b0;
    apb_response_completed = 1'b0;
    apb_response_data = '0;
    apb_response_error = 1'b0;
    forever begin
      #(SETTLE_NS);

      // An access during an APB reset gets no response, and the SoC drops it as the reset ends
      if (apb_rst_n !== 1'b1) begin
        while (apb_rst_n !== 1'b1) begin
          if (apb_armed && apb_pready !== 1'b0)
            fail($sformatf("an APB access to %h got pready during an APB reset", apb_request_address));
          @(negedge apb_clk or posedge apb_rst_n);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        abandoned = 1'b1;
        break;
      end
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is unknown in an access to %h", apb_request_address));
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_response_completed = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("no APB response to an access to %h", apb_request_address));
        break;
      end
      @(negedge apb_clk);
    end
    if (apb_response_completed) begin
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      if (apb_request_strict && waits != 1)
        fail($sformatf("APB access to %h took %0d wait states", apb_request_address, waits));
      if ($isunknown(apb_pslverr) || (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata)))
        fail($sformatf("APB response to %h has unknown bits", apb_request_address));
    end
    if (!abandoned) begin
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_request = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error_response, output bit completed,
                            input bit strict = 1'b1);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_strict = strict;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    error_response = apb_response_error;
    completed = apb_response_completed;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                                input bit strict = 1'b1);
    logic [31:0] unused;
    bit error_response;
    bit completed;

    apb_access(1'b1, address, data, unused, error_response, completed, strict);
    if (completed && error_response !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, error_response, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                               input bit strict = 1'b1);
    bit error_response;
    bit completed;

    apb_access(1'b0, address, '0, data, error_response, completed, strict);
    if (completed && error_response !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error_response, expect_error));
  endtask

  task automatic read_status(output logic [31:0] status, input bit strict = 1'b1);
    read_register(ADDR_STATUS, status, 1'b0, strict);
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("BUSY %b DONE %b ERROR %b code %0d CORE_RESET %b", status[STATUS_BUSY], status[STATUS_DONE],
                     status[STATUS_ERROR], status[7:4], status[STATUS_CORE_RESET]);
  endfunction

  // Poll STATUS until the masked bits read as given
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_status(status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS did not reach %s: %s", what, status_text(status)));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;

    wait_status((32'd1 << STATUS_BUSY) | (32'd1 << STATUS_CORE_RESET), 32'd0, what, status);
    if (status[STATUS_ERROR] !== 1'b0 || status[7:4] !== 4'd0)
      fail($sformatf("%s: error state after a core reset: %s", what, status_text(status)));
  endtask

  task automatic check_irq(input bit expected, input string what);
    repeat (3)
      @(negedge apb_clk);
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  // Layer programming

  task automatic program_descriptor(input layer_descriptor d);
    logic [11:0] addresses[$];
    logic [31:0] words[$];

    addresses = '{ADDR_LAYER_MODE, ADDR_BLOCK_SHAPE, ADDR_BLOCK_COUNT, ADDR_VECTOR_SHAPE, ADDR_VECTOR_PARAM};
    words = '{d.layer_mode_word(), d.block_shape_word(), d.block_count_word(), d.vector_shape, d.vector_param};
    if (d.kind == KIND_CONVOLUTION)
      for (int k = 0; k < CHANNELS; k++) begin
        addresses.push_back(ADDR_CHANNEL + 12'(4 * k));
        words.push_back(d.channel_word(k));
      end
    foreach (addresses[i])
      write_register(addresses[i], words[i]);
  endtask

  // Queue a layer's programs on both links
  function automatic void queue_programs(input string name, ref logic [255:0] load_beats[$],
                                         ref logic [127:0] store_beats[$], input bit mark_last = 1'b1);
    foreach (load_beats[i]) begin
      load_data_queue.push_back(load_beats[i]);
      load_last_queue.push_back(mark_last && i == load_beats.size() - 1);
      load_final_queue.push_back(i == load_beats.size() - 1);
    end
    foreach (store_beats[i]) begin
      store_expect_queue.push_back(store_beats[i]);
      store_last_expect_queue.push_back(i == store_beats.size() - 1);
    end
    store_layer_name = name;
    store_last_seen = 1'b0;
  endfunction

  function automatic void layer_programs(input layer_descriptor d, input convolution_layer conv, input vector_layer vec,
                                         ref logic [255:0] load_beats[$], ref logic [127:0] store_beats[$]);
    if (d.kind == KIND_CONVOLUTION) begin
      conv.load_program(load_beats);
      conv.store_program(store_beats);
    end else begin
      vec.load_program(load_beats);
      vec.store_program(store_beats);
    end
  endfunction

  task automatic start_layer(output longint start_cycle);
    load_closed = 1'b0;
    write_register(ADDR_CTRL, 32'd1);
    start_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    layer_active = 1'b1;
  endtask

  // Wait for the last store beat of the queued layer
  task automatic wait_stores(input string name);
    while (!(store_last_seen && store_expect_queue.size() == 0))
      @(posedge core_clk);
  endtask

  // Layer results
  longint layer_accum_cycles;
  longint layer_array_beats;
  longint layer_cycles;

  // SAT_COUNT as the core holds it
  longint saturation_expected;

  function automatic longint layer_saturation(input layer_descriptor d, input convolution_layer conv,
                                              input vector_layer vec);
    return d.kind == KIND_CONVOLUTION ? conv.saturation_count() : vec.saturation_count();
  endfunction

  task automatic check_saturation(input string what, input bit strict = 1'b1);
    logic [31:0] value;

    read_register(ADDR_SAT_COUNT, value, 1'b0, strict);
    if (value !== 32'(saturation_expected))
      fail($sformatf("%s: SAT_COUNT %0d, expected %0d", what, value, saturation_expected));
  endtask

  task automatic check_saturation_busy(input string what, input bit strict = 1'b1);
    logic [31:0] value;

    read_register(ADDR_SAT_COUNT, value, 1'b0, strict);
    if (value !== 32'd0)
      fail($sformatf("%s: SAT_COUNT %0d while busy, expected 0", what, value));
  endtask

  // Run one layer to its end and check everything software sees
  task automatic run_layer_body(input string name, input layer_descriptor d, input convolution_layer conv,
                           input vector_layer vec, input int irq_enable = -1);
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    logic [31:0] status;
    logic [31:0] value;
    longint start_cycle;
    longint expected_beats;
    int enable;

    layer_programs(d, conv, vec, load_beats, store_beats);
    enable = irq_enable < 0 ? data_source.below(4) : irq_enable;
    $display("[%0.3f ns] %s: %0d load beats, %0d store beats, irq enable %0d", $realtime, name, load_beats.size(),
             store_beats.size(), enable);

    // Offer the load program while the descriptor is written, so that no beat may move before the start
    queue_programs(name, load_beats, store_beats);
    program_descriptor(d);
    write_register(ADDR_IRQ_ENABLE, enable);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0 || status[STATUS_ERROR] !== 1'b0)
      fail($sformatf("%s: STATUS before the start: %s", name, status_text(status)));
    check_irq(1'b0, {name, " before the start"});
    irq_low_watch = 1'b1;

    start_layer(start_cycle);

    read_status(status);
    if (!store_last_seen && (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0))
      fail($sformatf("%s: STATUS while the layer runs: %s", name, status_text(status)));

    // Read the count while the layer runs: 0, or the final count if it has just ended
    read_register(ADDR_SAT_COUNT, value);
    if (value !== 32'd0 && value !== 32'(layer_saturation(d, conv, vec)))
      fail($sformatf("%s: SAT_COUNT %0d while the layer runs", name, value));

    wait_stores(name);
    irq_low_watch = 1'b0;
    layer_active = 1'b0;
    layer_cycles = last_store_cycle - start_cycle;

    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", status);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0 || status[7:4] !== 4'd0)
      fail($sformatf("%s: STATUS after the layer: %s", name, status_text(status)));
    if (load_data_queue.size() != 0 || load_presenting)
      fail($sformatf("%s: %0d load beats were not taken", name, load_data_queue.size()));
    check_irq(enable[0], {name, " after the layer"});

    read_register(ADDR_ACCUM_CYCLES, value);
    layer_accum_cycles = value;
    read_register(ADDR_ARRAY_BEATS, value);
    layer_array_beats = value;
    expected_beats = d.kind == KIND_CONVOLUTION ? d.array_beats() : 0;
    if (layer_array_beats != expected_beats)
      fail($sformatf("%s: ARRAY_BEATS %0d, expected %0d", name, layer_array_beats, expected_beats));
    if (d.kind == KIND_CONVOLUTION && (layer_accum_cycles < layer_array_beats || layer_accum_cycles > layer_cycles))
      fail($sformatf("%s: ACCUM_CYCLES %0d outside %0d to %0d", name, layer_accum_cycles, layer_array_beats,
                     layer_cycles));
    if (d.kind != KIND_CONVOLUTION && layer_accum_cycles != 0)
      fail($sformatf("%s: ACCUM_CYCLES %0d after a vector layer", name, layer_accum_cycles));
    if (d.kind == KIND_CONVOLUTION && d.accum_cycles() >= 0 && layer_accum_cycles != d.accum_cycles())
      fail($sformatf("%s: ACCUM_CYCLES %0d, expected %0d", name, layer_accum_cycles, d.accum_cycles()));
    saturation_expected = layer_saturation(d, conv, vec);
    check_saturation(name);

    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    check_irq(1'b0, {name, " after DONE was cleared"});
    $display("[%0.3f ns] %s: passed, %0d cycles, ARRAY_BEATS %0d, ACCUM_CYCLES %0d, SAT_COUNT %0d", $realtime, name,
             layer_cycles, layer_array_beats, layer_accum_cycles, saturation_expected);
  endtask

  task automatic run_convolution(input string name, input convolution_layer layer, input int irq_enable = -1);
    run_layer(name, layer.descriptor, layer, null, irq_enable);
  endtask

  task automatic run_vector(input string name, input vector_layer layer, input int irq_enable = -1);
    run_layer(name, layer.descriptor, null, layer, irq_enable);
  endtask

  // Resets

  // Hold both resets from power-up at exactly their minimum length
  task automatic power_up_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    repeat (2)
      @(negedge core_clk);
    reset_cycles = $rtoi($ceil(RESET_MIN_NS / period_ns));
    if (reset_cycles < RESET_CORE_EDGES)
      reset_cycles = RESET_CORE_EDGES;
    core_reset_floor_ns = RESET_MIN_NS;

    // Shorten every core reset to a given number of cycles. Only the bench's own bad case does this, to see the
    // reset length assertion fail.
    if ($value$plusargs("core_reset_cycles=%d", reset_cycles))
      core_reset_floor_ns = 0.0;
    links_armed = 1'b1;
    release_resets(1'b1, 1'b1);
    apb_armed = 1'b1;
  endtask

  // Release the resets asserted at the current negedge: apb_rst_n after exactly 20 ns, core_rst_n after the
  // first quiet negedge at or after reset_cycles cycles
  task automatic release_resets(input bit core, input bit apb);
    fork
      if (apb) begin
        #(reset_asserted_at + RESET_MIN_NS - $realtime);
        check_apb_outputs_cleared();
        apb_rst_n = 1'b1;
      end
      if (core) begin
        int held;

        held = 0;
        while (held < reset_cycles || !quiet_point() || $realtime - reset_asserted_at < core_reset_floor_ns) begin
          @(negedge core_clk);
          held++;
        end
        present_staged_programs();
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic check_apb_outputs_cleared();
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0 || apb_prdata !== '0)
      fail($sformatf("APB outputs during an APB reset: pready %b pslverr %b irq %b prdata %h", apb_pready, apb_pslverr,
                     irq, apb_prdata));
  endtask

  // The load link stays closed until the core reset synchronizer has released, so no beat offered at the release is
  // taken at the first or second core_clk edge after it
  always @(posedge core_rst_n) begin : core_release_watch
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      #(SETTLE_NS);
      if (links_armed && (dma_ld_ready !== 1'b0 || dma_st_valid !== 1'b0))
        fail($sformatf("dma_ld_ready %b and dma_st_valid %b before core_clk edge %0d after the core reset",
                       dma_ld_ready, dma_st_valid, edge_count));
      @(posedge core_clk);
      @(negedge core_clk);
    end
  end

  // Hold a read of IRQ_ENABLE or SAT_COUNT in its access phase across an APB reset released at the given point after an
  // apb_clk edge, and check that it completes at exactly the fourth edge after the release
  task automatic held_access_at_release(input real phase_ns, input logic [11:0] address = ADDR_IRQ_ENABLE);
    wait (!apb_request);
    @(posedge apb_clk);
    #(phase_ns);
    apb_rst_n = 1'b0;
    reset_asserted_at = $realtime;

    // Start the access inside the reset
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    release_resets(1'b0, 1'b1);

    // Count the apb_clk edges after the release
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge apb_clk);
      @(negedge apb_clk);
      #(SETTLE_NS);
      if (apb_pready !== (edge_count == 3))
        fail($sformatf("apb_pready %b after apb_clk edge %0d of the APB reset release at %0.2f ns past an edge",
                       apb_pready, edge_count, phase_ns));
    end
    if (address == ADDR_IRQ_ENABLE && apb_pready === 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata[1:0] !== 2'b00))
      fail($sformatf("the access held across an APB reset returned pslverr %b and IRQ_ENABLE %h", apb_pslverr,
                     apb_prdata));
    if (address == ADDR_SAT_COUNT && apb_pready === 1'b1 &&
        (apb_pslverr !== 1'b0 || apb_prdata !== 32'(saturation_expected)))
      fail($sformatf("the access held across an APB reset returned pslverr %b and SAT_COUNT %0d, expected %0d",
                     apb_pslverr, apb_prdata, saturation_expected));

    // End the access after the fourth edge
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("[%0.3f ns] APB access to %h held across a release %0.2f ns past an edge: pready checked at edges 1 to 3",
             $realtime, address, phase_ns);
  endtask

  // Assert core_rst_n at a quiet negedge, reset the SoC's DMA channels with it, and hold it at its minimum length
  task automatic core_reset_body(input bit with_apb, input int extra_cycles);
    wait_quiet_core_negedge();
    core_rst_n = 1'b0;
    if (with_apb)
      apb_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    saturation_expected = 0;
    flush_links();
    layer_active = 1'b0;
    error_stop_cycle = -1;
    ready_stop_armed = 1'b0;
    ready_stop_cycle = -1;
    #(SETTLE_NS);
    if (dma_ld_ready !== 1'b0 || dma_st_valid !== 1'b0)
      fail($sformatf("dma_ld_ready %b and dma_st_valid %b at the assertion of core_rst_n", dma_ld_ready, dma_st_valid));
    repeat (extra_cycles)
      @(negedge core_clk);
    release_resets(1'b1, with_apb);
  endtask

  // Assert apb_rst_n alone at a quiet negedge and hold it at its minimum length
  task automatic apb_reset();
    wait_quiet_core_negedge();
    apb_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    release_resets(1'b0, 1'b1);
  endtask

  // Release core_rst_n at the given point after an apb_clk edge and read STATUS with its sample at the first to
  // third apb_clk edge after the fifth core_clk edge of the release. CORE_RESET must read 0 from the third. A release
  // just before a core_clk edge, or a fifth edge just before an apb_clk edge, is moved later in steps of 40 ps,
  // because the edge count is not defined where two edges meet. The fifth edge moves only once the release passes
  // a core_clk edge, so up to 1.6 ns is tried.
  task automatic core_reset_read_at(input real phase_ns, input int sample_edge, output bit moved);
    real first_apb_ns;
    real release_ns;
    real first_edge_ns;
    real fifth_edge_ns;
    real apb_edge_ns;
    real target_ns;
    real wait_ns;
    logic [31:0] status;
    bit expected;
    bit clear;

    wait_quiet_core_negedge();
    core_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    saturation_expected = 0;
    flush_links();
    repeat (reset_cycles)
      @(negedge core_clk);
    do
      @(posedge apb_clk);
    while ($realtime - reset_asserted_at < RESET_MIN_NS);

    // Move the release off both clocks' edges
    moved = 1'b0;
    clear = 1'b0;
    first_apb_ns = $realtime;
    release_ns = first_apb_ns + phase_ns;
    for (int step = 0; step < 40; step++) begin
      first_edge_ns = next_core_edge(release_ns);
      fifth_edge_ns = first_edge_ns + 4.0 * period_ns;
      apb_edge_ns = next_apb_edge(fifth_edge_ns - EDGE_MARGIN_NS);
      clear = (first_edge_ns - release_ns >= EDGE_MARGIN_NS) && (apb_edge_ns - fifth_edge_ns >= EDGE_MARGIN_NS);
      if (clear)
        break;
      release_ns += 2.0 * EDGE_MARGIN_NS;
      moved = 1'b1;
    end
    if (!clear)
      fail($sformatf("no release point clear of both clocks' edges near %0.3f ns past an apb_clk edge", phase_ns));
    #(release_ns - $realtime);
    core_rst_n = 1'b1;

    // Start the read so that its access phase begins 2.5 ns before the target edge, or take the first edge that a
    // read started now can reach
    target_ns = next_apb_edge(fifth_edge_ns) + 2.0 * APB_HALF_NS * (sample_edge - 1);
    wait_ns = target_ns - 3.0 * APB_HALF_NS - QUIET_NS - $realtime;
    if (wait_ns < 0.0)
      target_ns += 2.0 * APB_HALF_NS * $ceil(-wait_ns / (2.0 * APB_HALF_NS));
    #(target_ns - 3.0 * APB_HALF_NS - QUIET_NS - $realtime);
    read_status(status);
    if (apb_sample_ns < target_ns - SETTLE_NS || apb_sample_ns > target_ns + SETTLE_NS)
      fail($sformatf("STATUS was sampled at %0.3f ns instead of %0.3f ns", apb_sample_ns, target_ns));
    expected = apb_sample_ns < next_apb_edge(fifth_edge_ns) + 4.0 * APB_HALF_NS - SETTLE_NS;
    if (status[STATUS_CORE_RESET] !== expected)
      fail($sformatf("CORE_RESET %b at apb_clk edge %0d after core_clk edge 5 of a release %0.3f ns past an edge, expected %b",
                     status[STATUS_CORE_RESET], sample_edge, release_ns - first_apb_ns, expected));
  endtask

  function automatic real next_core_edge(input real time_ns);
    real first;

    first = period_ns - high_ns;
    return first + period_ns * $ceil((time_ns - first) / period_ns - 1.0e-6);
  endfunction

  function automatic real next_apb_edge(input real time_ns);
    return APB_FIRST_EDGE_NS + 2.0 * APB_HALF_NS * $ceil((time_ns - APB_FIRST_EDGE_NS) / (2.0 * APB_HALF_NS) - 1.0e-6);
  endfunction

  // The next layer's programs wait for the end of a core reset, so that its first load beat is on the link in the
  // first cycle after the release
  logic [255:0] staged_load_beats[$];
  logic [127:0] staged_store_beats[$];
  string staged_name;
  bit staged;
  longint staged_saturation;

  task automatic queue_after_reset(input string name, input layer_descriptor d, input convolution_layer conv,
                                   input vector_layer vec);
    layer_programs(d, conv, vec, staged_load_beats, staged_store_beats);
    staged_name = name;
    staged_saturation = layer_saturation(d, conv, vec);
    staged = 1'b1;
  endtask

  function automatic void present_staged_programs();
    if (!staged)
      return;
    queue_programs(staged_name, staged_load_beats, staged_store_beats);
    staged = 1'b0;
    load_presenting = 1'b1;
    dma_ld_valid = 1'b1;
    dma_ld_data = load_data_queue[0];
    dma_ld_last = load_last_queue[0];
  endfunction

  // Run a layer whose programs are already queued
  task automatic run_queued_layer_body(input string name, input layer_descriptor d);
    logic [31:0] status;
    longint start_cycle;

    program_descriptor(d);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    start_layer(start_cycle);
    wait_stores(name);
    layer_active = 1'b0;
    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", status);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0)
      fail($sformatf("%s: STATUS after the layer: %s", name, status_text(status)));
    saturation_expected = staged_saturation;
    check_saturation(name);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    $display("[%0.3f ns] %s: passed after the reset, %0d cycles, SAT_COUNT %0d", $realtime, name,
             last_store_cycle - start_cycle, saturation_expected);
  endtask

  // Start a layer and return once it runs, without waiting for its end
  task automatic begin_layer_body(input string name, input layer_descriptor d, input convolution_layer conv,
                             input vector_layer vec, output int load_total, output int store_total);
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    longint start_cycle;

    layer_programs(d, conv, vec, load_beats, store_beats);
    load_total = load_beats.size();
    store_total = store_beats.size();
    program_descriptor(d);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    queue_programs(name, load_beats, store_beats);
    loads_accepted = 0;
    stores_taken = 0;
    start_layer(start_cycle);
  endtask

  task automatic wait_loads(input longint count);
    while (loads_accepted < count)
      @(negedge core_clk);
  endtask

  task automatic wait_store_beats(input longint count);
    while (stores_taken < count)
      @(negedge core_clk);
  endtask

  // Layer and reset procedures, each served by one process so that its body is built once

  typedef enum int {LAYER_RUN, LAYER_BEGIN, LAYER_RUN_QUEUED, LAYER_EXPECT_ERROR} layer_procedure_t;

  bit layer_request = 1'b0;
  layer_procedure_t layer_request_procedure;
  string layer_request_name;
  layer_descriptor layer_request_descriptor;
  convolution_layer layer_request_convolution;
  vector_layer layer_request_vector;
  int layer_request_irq_enable;
  int layer_request_code;
  int layer_request_bad_beat;
  bit layer_request_missing_last;
  int layer_result_loads;
  int layer_result_stores;

  always begin : layer_server
    wait (layer_request);
    case (layer_request_procedure)
      LAYER_RUN:
        run_layer_body(layer_request_name, layer_request_descriptor, layer_request_convolution, layer_request_vector,
                       layer_request_irq_enable);
      LAYER_BEGIN:
        begin_layer_body(layer_request_name, layer_request_descriptor, layer_request_convolution, layer_request_vector,
                         layer_result_loads, layer_result_stores);
      LAYER_RUN_QUEUED:
        run_queued_layer_body(layer_request_name, layer_request_descriptor);
      default:
        expect_error_body(layer_request_name, layer_request_code, layer_request_descriptor, layer_request_convolution,
                          layer_request_vector, layer_request_bad_beat, layer_request_missing_last);
    endcase
    layer_request = 1'b0;
  end

  task automatic serve_layer(input layer_procedure_t procedure, input string name, input layer_descriptor d,
                             input convolution_layer conv, input vector_layer vec);
    layer_request_procedure = procedure;
    layer_request_name = name;
    layer_request_descriptor = d;
    layer_request_convolution = conv;
    layer_request_vector = vec;
    layer_request = 1'b1;
    wait (!layer_request);
  endtask

  task automatic run_layer(input string name, input layer_descriptor d, input convolution_layer conv,
                           input vector_layer vec, input int irq_enable = -1);
    layer_request_irq_enable = irq_enable;
    serve_layer(LAYER_RUN, name, d, conv, vec);
  endtask

  task automatic begin_layer(input string name, input layer_descriptor d, input convolution_layer conv,
                             input vector_layer vec, output int load_total, output int store_total);
    serve_layer(LAYER_BEGIN, name, d, conv, vec);
    load_total = layer_result_loads;
    store_total = layer_result_stores;
  endtask

  task automatic run_queued_layer(input string name, input layer_descriptor d);
    serve_layer(LAYER_RUN_QUEUED, name, d, null, null);
  endtask

  task automatic expect_error(input string name, input int code, input layer_descriptor d, input convolution_layer conv,
                              input int bad_beat, input bit missing_last, input vector_layer vec = null);
    layer_request_code = code;
    layer_request_bad_beat = bad_beat;
    layer_request_missing_last = missing_last;
    serve_layer(LAYER_EXPECT_ERROR, name, d, conv, vec);
  endtask

  bit reset_request = 1'b0;
  bit reset_request_with_apb;
  int reset_request_extra;

  always begin : reset_server
    wait (reset_request);
    core_reset_body(reset_request_with_apb, reset_request_extra);
    reset_request = 1'b0;
  end

  task automatic core_reset(input bit with_apb = 1'b0, input int extra_cycles = 0);
    reset_request_with_apb = with_apb;
    reset_request_extra = extra_cycles;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  // Back-to-back reads

  logic [31:0] burst_data[$];
  bit burst_error[$];
  real burst_sample_ns[$];

  // Read the addresses back to back from the current falling edge of apb_clk, each in exactly three cycles
  // (setup, access and wait state, READ_NS in all) with psel held high between them, so that a read is sampled at
  // every third rising edge. The pins are driven here, so apb_master must be idle.
  task automatic read_burst(input logic [11:0] addresses[$]);
    burst_data.delete();
    burst_error.delete();
    burst_sample_ns.delete();
    foreach (addresses[k]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addresses[k];
      apb_pwdata = filler_source.next();
      @(negedge apb_clk);
      apb_penable = 1'b1;
      burst_sample_ns.push_back($realtime + APB_HALF_NS);
      #(SETTLE_NS);
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b in the first cycle of the access phase of a read of %h", apb_pready,
                       addresses[k]));
      @(negedge apb_clk);
      #(SETTLE_NS);
      if (apb_pready !== 1'b1)
        fail($sformatf("apb_pready %b in the second cycle of the access phase of a read of %h", apb_pready,
                       addresses[k]));
      if ($isunknown(apb_pslverr) || $isunknown(apb_prdata))
        fail($sformatf("APB response to %h has unknown bits", addresses[k]));
      burst_data.push_back(apb_prdata);
      burst_error.push_back(apb_pslverr);
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Counter reads through a core reset

  function automatic string window_region_name(input int region);
    case (region)
      0: return "before the fall of core_rst_n";
      1: return "after the fall of core_rst_n, before alive falls";
      2: return "after alive falls, before CORE_RESET reads 1";
      3: return "with CORE_RESET at 1, before alive rises";
      4: return "with CORE_RESET at 1, after alive rises";
      5: return "in the first access after CORE_RESET falls";
      default: return "in a later access";
    endcase
  endfunction

  // The first points each run a layer of one-beat blocks with every output clipped and then reset the idle core at
  // its minimum length. Even points send one pass a block, which leaves ACCUM_CYCLES and ARRAY_BEATS at the block
  // count, and odd points two, which leaves ACCUM_CYCLES above ARRAY_BEATS. SAT_COUNT is 16 per block. The last
  // LAYER_POINTS points reset the core during a clipping layer whose store link is held after its first beat, so
  // that every counter is non-zero and the layer still runs at the fall.
  // Reads of ACCUM_CYCLES, ARRAY_BEATS, SAT_COUNT and STATUS run in that order, from a slot that the point picks,
  // back to back from 15 to 30 ns before the fall of core_rst_n until a whole turn after CORE_RESET falls. A read is
  // sampled at every third rising edge of apb_clk, and the fall comes 4, 5 or 6 edges after the first sample, so 12
  // points sample every counter at every edge after the fall. The first 12 points of each kind put the fall 0.3 to
  // 1.7 ns before an apb_clk edge and early in a core_clk cycle, where the most apb_clk edges pass before CORE_RESET
  // reads 1. The other idle points spread it over the apb_clk cycle and hold the reset 7 ns longer. Every read is
  // checked against core_reset_reads, and the test fails if a counter was never read in one of the windows.
  task automatic counter_window_body(input string label, input int points, input real core_period_ns);
    real nominal_period_ns;
    real first_sample_ns;
    real lead_ns;
    real length_ns;
    real sample_ns;
    layer_descriptor d;
    convolution_layer layer;
    core_reset_reads model;
    logic [11:0] addresses[$];
    logic [31:0] expected;
    int load_total;
    int store_total;
    int fall_edge;
    int start_slot;
    int slot;
    int region;
    int edge_index;
    int window_edges;
    int most_window_edges;
    int first_status;
    int last_status;
    int kind;
    int kind_point;
    int unequal_points;
    bit moved;
    string moved_text;
    string kind_text;
    bit cleared_seen;
    int hits[2][COUNTERS + 1][WINDOW_REGIONS];
    int unmasked_hits[COUNTERS];
    bit edge_hits[COUNTERS][WINDOW_EDGES];

    nominal_period_ns = period_ns;
    if (core_period_ns != period_ns)
      set_core_period(core_period_ns);
    foreach (hits[i, j, k])
      hits[i][j][k] = 0;
    foreach (unmasked_hits[i])
      unmasked_hits[i] = 0;
    foreach (edge_hits[i, j])
      edge_hits[i][j] = 1'b0;
    most_window_edges = 0;
    unequal_points = 0;

    // Cut a block in mid-accumulation. Fill 2 takes the activation bank of fill 0, so once its first beat is
    // taken the first pass of the block has been sent and the last has not.
    set_link_behaviour(0, 100);
    d = builder.convolution_descriptor(16, 8, 1, 1, 1'b0, 3, 1);
    layer = builder.build_convolution(d, STYLE_RANDOM);
    begin_layer("layer cut in mid-accumulation", d, layer, null, load_total, store_total);
    wait_loads(2 * d.fill_beats() + 1);
    $display("[%0.3f ns] %s: core reset in mid-accumulation after %0d of %0d load beats", $realtime, label,
             loads_accepted, load_total);
    core_reset();
    wait_idle({label, ": after the core reset in mid-accumulation"});

    for (int point = 0; point < points + LAYER_POINTS; point++) begin
      kind = point < points ? 0 : 1;
      kind_point = kind == 0 ? point : point - points;
      set_link_behaviour(0, 100);
      if (kind == 0) begin
        // Leave every counter non-zero, and ACCUM_CYCLES above ARRAY_BEATS after two passes a block
        d = builder.convolution_descriptor(1, 1, 1 + point % 2, 1, 1'b0, 1, 1 + point % 5);
        layer = builder.clipping_convolution(d);
        if (layer.saturation_count() != layer.output_count())
          fail($sformatf("%s: the model clips %0d of %0d outputs", label, layer.saturation_count(),
                         layer.output_count()));
        run_convolution($sformatf("%s: layer %0d before a core reset", label, point), layer, 0);
        model = new(core_edge_ns, period_ns, APB_FIRST_EDGE_NS, 2.0 * APB_HALF_NS);
        model.held[COUNTER_ACCUM_CYCLES] = d.accum_cycles() >= 0 ? d.accum_cycles() : layer_accum_cycles;
        model.held[COUNTER_ARRAY_BEATS] = d.array_beats();
        model.held[COUNTER_SAT_COUNT] = layer.saturation_count();
        foreach (model.held[counter])
          if (model.held[counter] <= 0)
            fail($sformatf("%s: %s is %0d before the reset", label, counter_name(counter), model.held[counter]));
        if (d.passes() > 1 && model.held[COUNTER_ACCUM_CYCLES] <= model.held[COUNTER_ARRAY_BEATS])
          fail($sformatf("%s: ACCUM_CYCLES %0d is not above ARRAY_BEATS %0d after two passes a block", label,
                         model.held[COUNTER_ACCUM_CYCLES], model.held[COUNTER_ARRAY_BEATS]));
        if (model.held[COUNTER_ACCUM_CYCLES] != model.held[COUNTER_ARRAY_BEATS])
          unequal_points++;
      end else begin
        // Hold the store link once the first beat has moved, so that the layer is still running at the fall
        d = builder.convolution_descriptor(2, 2, 1, 1, 1'b0, 1, 3);
        layer = builder.clipping_convolution(d);
        begin_layer($sformatf("%s: layer %0d under a core reset", label, kind_point), d, layer, null, load_total,
                    store_total);
        wait_store_beats(1);
        set_link_behaviour(0, 0);
        model = new(core_edge_ns, period_ns, APB_FIRST_EDGE_NS, 2.0 * APB_HALF_NS);
        model.layer_running = 1'b1;
      end

      // Place the reset. The first 12 points of a kind wait for an apb_clk cycle in which the fall comes early in a
      // core_clk cycle, so the core takes nearly three cycles to enter reset and the most apb_clk edges pass meanwhile.
      fall_edge = 4 + kind_point % 3;
      start_slot = (kind_point / 3) % (COUNTERS + 1);
      if (kind_point < 12) begin
        lead_ns = 0.3 + 0.12 * kind_point;
        length_ns = 0.0;
      end else begin
        lead_ns = 0.2 + 4.6 * ((kind_point * 0.618034) - $floor(kind_point * 0.618034));
        length_ns = 7.0;
      end
      length_ns += (RESET_MIN_NS > RESET_CORE_EDGES * period_ns) ? RESET_MIN_NS : RESET_CORE_EDGES * period_ns;
      wait (!apb_request);
      for (int cycle = 0; cycle < 200; cycle++) begin
        real core_phase;

        @(negedge apb_clk);
        first_sample_ns = $realtime + 3.0 * APB_HALF_NS;
        model.fall_ns = first_sample_ns + 2.0 * APB_HALF_NS * fall_edge - lead_ns;
        core_phase = (model.fall_ns - model.core_edge_ns) / period_ns;
        core_phase -= $floor(core_phase);
        if (kind_point >= 12 || (core_phase >= 0.05 && core_phase <= 0.25))
          break;
      end
      model.rise_ns = model.fall_ns + length_ns;
      moved = 1'b0;
      for (int step = 0; step < 40 && model.margin_ns() < EDGE_MARGIN_NS; step++) begin
        model.fall_ns += 2.0 * EDGE_MARGIN_NS;
        model.rise_ns += 2.0 * EDGE_MARGIN_NS;
        moved = 1'b1;
      end
      if (model.margin_ns() < EDGE_MARGIN_NS)
        fail($sformatf("%s: no reset point clear of both clocks' edges", label));

      // Read from before the fall to a whole turn after CORE_RESET falls
      addresses.delete();
      while (first_sample_ns + READ_NS * (addresses.size() - COUNTERS - 1) < model.core_reset_clear_ns() - 0.0005) begin
        slot = (start_slot + addresses.size()) % (COUNTERS + 1);
        addresses.push_back(slot < COUNTERS ? counter_address(slot) : ADDR_STATUS);
      end
      fork
        read_burst(addresses);
        begin
          #(model.fall_ns - $realtime);
          if (kind == 1 && store_last_seen)
            fail($sformatf("%s: layer %0d ended before the core reset", label, kind_point));
          core_rst_n = 1'b0;
          model.fall_ns = $realtime;
          reset_asserted_at = $realtime;
          flush_links();
          layer_active = 1'b0;
          saturation_expected = 0;
          #(model.rise_ns - $realtime);
          core_rst_n = 1'b1;
          model.rise_ns = $realtime;
        end
      join

      // Check every read
      first_status = -1;
      last_status = -1;
      cleared_seen = 1'b0;
      window_edges = 0;
      while (model.apb_edge_after(model.fall_ns, window_edges + 1) < model.core_reset_set_ns() - 0.0005)
        window_edges++;
      if (kind == 0 && window_edges > most_window_edges)
        most_window_edges = window_edges;
      foreach (burst_sample_ns[k]) begin
        sample_ns = burst_sample_ns[k];
        slot = (start_slot + k) % (COUNTERS + 1);
        if (sample_ns < model.fall_ns)
          region = 0;
        else if (sample_ns < model.alive_fall_ns())
          region = 1;
        else if (!model.core_reset_read(sample_ns) && sample_ns < model.alive_rise_ns())
          region = 2;
        else if (model.core_reset_read(sample_ns))
          region = sample_ns < model.alive_rise_ns() ? 3 : 4;
        else
          region = cleared_seen ? 6 : 5;
        if (region == 5)
          cleared_seen = 1'b1;
        hits[kind][slot][region]++;
        if (burst_error[k] !== 1'b0)
          fail($sformatf("%s: read %0d of %h completed with pslverr", label, k, addresses[k]));
        if (slot == COUNTERS) begin
          expected = {23'd0, model.core_reset_read(sample_ns), 7'd0, model.busy_read(sample_ns)};
          if (burst_data[k][8:0] !== expected[8:0])
            fail($sformatf("%s: STATUS %s sampled at %0.3f ns %s, expected BUSY %b and CORE_RESET %b", label,
                           status_text(burst_data[k]), sample_ns, window_region_name(region), expected[0],
                           expected[8]));
        end else begin
          expected = 32'(model.counter_read(slot, sample_ns));
          if (burst_data[k] !== expected)
            fail($sformatf("%s: %s %0d sampled at %0.3f ns %s, expected %0d", label, counter_name(slot),
                           burst_data[k], sample_ns, window_region_name(region), expected));
          edge_index = int'((sample_ns - model.apb_edge_after(model.fall_ns, 1)) / (2.0 * APB_HALF_NS)) + 1;
          if (kind == 0 && region >= 1 && region <= 2 && edge_index < WINDOW_EDGES)
            edge_hits[slot][edge_index] = 1'b1;
          if (kind == 1 && region == 3 && !model.busy_read(sample_ns))
            unmasked_hits[slot]++;
        end
        if (model.core_reset_read(sample_ns)) begin
          if (first_status < 0)
            first_status = k;
          last_status = k;
        end
      end
      moved_text = moved ? " (moved off an edge)" : "";
      if (kind == 0)
        kind_text = $sformatf("of the idle core (ACCUM_CYCLES %0d, ARRAY_BEATS %0d, SAT_COUNT %0d)",
                              model.held[COUNTER_ACCUM_CYCLES], model.held[COUNTER_ARRAY_BEATS],
                              model.held[COUNTER_SAT_COUNT]);
      else
        kind_text = $sformatf("during a layer, after %0d of %0d store beats", stores_taken, store_total);
      $display("[%0.3f ns] %s: core reset %0d %s, %0.3f ns before an apb_clk edge%s, %0.3f ns long: %0d reads, %s",
               $realtime, label, kind_point, kind_text, lead_ns, moved_text, model.rise_ns - model.fall_ns,
               addresses.size(), $sformatf("CORE_RESET 1 at reads %0d to %0d", first_status, last_status));
    end

    // Every counter read in every window, and at every edge before CORE_RESET reads 1 of an idle core's reset
    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (kind = 0; kind < 2; kind++) begin
        if (kind == 0)
          kind_text = "of the idle core";
        else
          kind_text = "during a layer";
        for (region = 1; region <= 5; region++)
          if (hits[kind][counter][region] == 0)
            fail($sformatf("%s: %s was never read %s in a reset %s", label, counter_name(counter),
                           window_region_name(region), kind_text));
      end
      for (int e = 1; e <= most_window_edges; e++)
        if (!edge_hits[counter][e])
          fail($sformatf("%s: %s was never sampled at apb_clk edge %0d after the fall of core_rst_n", label,
                         counter_name(counter), e));
      if (unmasked_hits[counter] == 0)
        fail($sformatf("%s: %s was never read with CORE_RESET at 1 and BUSY at 0 before alive rises in a reset during a layer",
                       label, counter_name(counter)));
      $display("[%0.3f ns] %s: %s read %0d, %0d, %0d, %0d, %0d and %0d times in the six windows, %s", $realtime,
               label, counter_name(counter), hits[0][counter][0], hits[0][counter][1], hits[0][counter][2],
               hits[0][counter][3], hits[0][counter][4], hits[0][counter][5],
               $sformatf("at every apb_clk edge 1 to %0d after the fall", most_window_edges));
      $display("[%0.3f ns] %s: %s read %0d, %0d, %0d, %0d, %0d and %0d times in the six windows during a layer, %0d of them with BUSY at 0 before alive rises",
               $realtime, label, counter_name(counter), hits[1][counter][0], hits[1][counter][1], hits[1][counter][2],
               hits[1][counter][3], hits[1][counter][4], hits[1][counter][5], unmasked_hits[counter]);
    end
    if (unequal_points == 0)
      fail($sformatf("%s: ACCUM_CYCLES equalled ARRAY_BEATS before every reset", label));
    $display("[%0.3f ns] %s: ACCUM_CYCLES differed from ARRAY_BEATS before %0d of %0d resets of the idle core", $realtime,
             label, unequal_points, points);

    set_link_behaviour(0, 100);
    wait_idle({label, ": after the counter reads"});
    if (nominal_period_ns != period_ns)
      set_core_period(nominal_period_ns);
  endtask

  bit window_request = 1'b0;
  string window_request_label;
  int window_request_points;
  real window_request_period;

  always begin : window_server
    wait (window_request);
    counter_window_body(window_request_label, window_request_points, window_request_period);
    window_request = 1'b0;
  end

  task automatic counter_window(input string label, input int points, input real core_period_ns);
    window_request_label = label;
    window_request_points = points;
    window_request_period = core_period_ns;
    window_request = 1'b1;
    wait (!window_request);
  endtask

  // Tests

  task automatic test_workload();
    convolution_layer conv3x3;
    convolution_layer conv1x1;
    convolution_layer conv_int13;
    convolution_layer conv1x1_one_group;
    layer_descriptor d;
    real rate_3x3;
    real rate_1x1;
    real rate_int13;
    real rate_1x1_one_group;
    real peak;
    longint total_macs;
    longint total_cycles;

    set_link_behaviour(0, 100);
    peak = 16.0 * rows;

    d = builder.convolution_descriptor(16, 8, 3, 1, 1'b0, 6, 3);
    conv3x3 = builder.build_convolution(d, STYLE_RANDOM);
    run_convolution("workload 3x3 INT8", conv3x3, 1);
    rate_3x3 = real'(layer_array_beats) * 16.0 * rows / real'(layer_accum_cycles);
    total_macs = layer_array_beats * 16 * rows;
    total_cycles = layer_cycles;

    d = builder.convolution_descriptor(8, 8, 1, 1, 1'b1, 8, 2);
    conv1x1 = builder.build_convolution(d, STYLE_RANDOM);
    run_convolution("workload 1x1 INT8", conv1x1, 1);
    rate_1x1 = real'(layer_array_beats) * 16.0 * rows / real'(layer_accum_cycles);
    total_macs += layer_array_beats * 16 * rows;
    total_cycles += layer_cycles;

    d = builder.convolution_descriptor(16, 8, 3, 1, 1'b0, 3, 2);
    d.act_int13 = 1'b1;
    d.out_int13 = 1'b1;
    conv_int13 = builder.build_convolution(d, STYLE_RANDOM);
    run_convolution("workload 3x3 INT13", conv_int13, 1);
    rate_int13 = real'(layer_array_beats) * 8.0 * rows / real'(layer_accum_cycles);
    total_macs += layer_array_beats * 8 * rows;
    total_cycles += layer_cycles;

    // A 1 x 1 layer of one output group has a pass of 128 cycles for each fill of 64 activation and 8 weight
    // beats. Its rate is reported alone and stays out of macs_per_cycle.
    d = builder.convolution_descriptor(16, 8, 1, 1, 1'b0, 8, 2);
    conv1x1_one_group = builder.build_convolution(d, STYLE_RANDOM);
    run_convolution("workload 1x1 INT8, one group", conv1x1_one_group, 1);
    rate_1x1_one_group = real'(layer_array_beats) * 16.0 * rows / real'(layer_accum_cycles);
    total_macs += layer_array_beats * 16 * rows;
    total_cycles += layer_cycles;

    $display("FIGURE macs_per_cycle_conv3x3 %0.2f", rate_3x3);
    $display("FIGURE macs_per_cycle_conv1x1 %0.2f", rate_1x1);
    $display("FIGURE macs_per_cycle %0.2f", rate_3x3 < rate_1x1 ? rate_3x3 : rate_1x1);
    $display("FIGURE macs_per_cycle_int13 %0.2f", rate_int13);
    $display("FIGURE macs_per_cycle_conv1x1_one_group %0.2f", rate_1x1_one_group);
    $display("FIGURE peak_macs_per_cycle %0.0f", peak);
    $display("FIGURE layer_macs_per_cycle %0.2f", real'(total_macs) / real'(total_cycles));
    $display("FIGURE cycles %0d", total_cycles);
  endtask

  task automatic test_vector();
    vector_layer layer;

    set_link_behaviour(0, 100);
    run_vector("softmax over two banks", builder.build_vector(KIND_SOFTMAX, 5000, 2, 1'b0, 1'b0, softmax_param(0.3, 7),
                                                      STYLE_RANDOM, 40));
    run_vector("layer norm over two banks", builder.build_vector(KIND_LAYER_NORM, 3000, 2, 1'b1, 1'b0, norm_param(66, 5),
                                                         STYLE_RANDOM, 3000));
    set_link_behaviour(40, 60, 2, 50, 300);
    run_vector("group norm over two banks", builder.build_vector(KIND_GROUP_NORM, 4097, 2, 1'b0, 1'b1, norm_param(4095, 10),
                                                         STYLE_RANDOM, 90));
    run_vector("group norm of one full bank", builder.build_vector(KIND_GROUP_NORM, 4096, 1, 1'b0, 1'b0, norm_param(0, 6),
                                                           STYLE_RANDOM, 127));
    run_vector("softmax in one bank", builder.build_vector(KIND_SOFTMAX, 37, 4, 1'b1, 1'b1, softmax_param(0.01, 12),
                                                   STYLE_RANDOM, 600));
    run_vector("softmax of INT13 over two banks", builder.build_vector(KIND_SOFTMAX, 2100, 1, 1'b1, 1'b0,
                                                               softmax_param(0.005, 7), STYLE_RANDOM, 2000));
    run_vector("layer norm in one bank", builder.build_vector(KIND_LAYER_NORM, 323, 3, 1'b0, 1'b0, norm_param(16, 5),
                                                      STYLE_RANDOM, 60));
    run_vector("layer norm of equal elements", builder.build_vector(KIND_LAYER_NORM, 40, 2, 1'b0, 1'b1, norm_param(0, 8),
                                                            STYLE_SMALL, 0));
    run_vector("layer norm of one element", builder.build_vector(KIND_LAYER_NORM, 1, 3, 1'b1, 1'b1, norm_param(7, 11),
                                                         STYLE_RANDOM, 100));
    run_vector("group norm with a negative output shift", builder.build_vector(KIND_GROUP_NORM, 3, 2, 1'b0, 1'b1,
                                                                              norm_param(3, 15), STYLE_SMALL, 0));
    run_vector("softmax of extremes", builder.build_vector(KIND_SOFTMAX, 130, 2, 1'b0, 1'b0, softmax_param(1.3, 7),
                                                   STYLE_EXTREME, 0));
    run_vector("softmax of one element", builder.build_vector(KIND_SOFTMAX, 1, 3, 1'b0, 1'b0, softmax_param(0.7, 7),
                                                              STYLE_RANDOM, 127));
    run_vector("softmax with one peak", builder.build_vector(KIND_SOFTMAX, 47, 2, 1'b0, 1'b0, softmax_param(1.3, 7),
                                                             STYLE_PEAK, 40));
    run_vector("softmax of INT13 with one peak", builder.build_vector(KIND_SOFTMAX, 20, 2, 1'b1, 1'b1,
                                                                      softmax_param(0.05, 12), STYLE_PEAK, 600));
    run_vector("group norm of extremes", builder.build_vector(KIND_GROUP_NORM, 77, 2, 1'b1, 1'b1, norm_param(1, 12),
                                                      STYLE_EXTREME, 0));

    // Clipped outputs, with unused lanes in the last group of each reduction
    set_link_behaviour(0, 100);
    layer = builder.build_vector(KIND_GROUP_NORM, 39, 2, 1'b0, 1'b0, norm_param(0, 15), STYLE_EXTREME, 0);
    if (layer.saturation_count() != layer.output_count())
      fail($sformatf("group norm: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
    run_vector("group norm with every output clipped", layer);
    layer = builder.build_vector(KIND_LAYER_NORM, 21, 3, 1'b1, 1'b1, norm_param(5, 15), STYLE_EXTREME, 0);
    if (layer.saturation_count() != layer.output_count())
      fail($sformatf("layer norm: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
    run_vector("INT13 layer norm with every output clipped", layer);
    layer = builder.build_vector(KIND_SOFTMAX, 45, 3, 1'b1, 1'b1, softmax_param(0.01, 15), STYLE_RANDOM, 600);
    if (layer.saturation_count() == 0 || layer.saturation_count() == layer.output_count())
      fail($sformatf("softmax: the model clips %0d of %0d outputs", layer.saturation_count(), layer.output_count()));
    run_vector("softmax with some outputs clipped", layer);
  endtask

  task automatic test_reset_core();
    convolution_layer layer;
    convolution_layer next_layer;
    logic [31:0] status;
    int load_total;
    int store_total;
    int offset;
    bit seen_in_reset;

    // Core reset in mid-load
    for (int round = 0; round < 3; round++) begin
      set_link_behaviour(round * 20, 100);
      layer = builder.build_convolution(builder.convolution_descriptor(8, 4, 3, 1, 1'b0, 3, 2), STYLE_RANDOM);
      begin_layer("layer cut in mid-load", layer.descriptor, layer, null, load_total, store_total);
      offset = data_source.range(1, load_total - 1);
      wait_loads(offset);
      $display("[%0.3f ns] core reset after %0d of %0d load beats", $realtime, loads_accepted, load_total);
      next_layer = builder.random_convolution(2);
      queue_after_reset("layer after a core reset", next_layer.descriptor, next_layer, null);
      core_reset();
      read_status(status);
      check_saturation("after a core reset in mid-load");
      wait_idle("after a core reset in mid-load");
      run_queued_layer("layer after a core reset in mid-load", next_layer.descriptor);
    end

    // Core reset in mid-store, some while the store link stalls
    for (int round = 0; round < 3; round++) begin
      set_link_behaviour(0, round == 0 ? 100 : 30, round == 2 ? 20 : 0, 20, 80);
      layer = builder.build_convolution(builder.convolution_descriptor(4, 4, 1, 1, 1'b1, 2, 2), STYLE_RANDOM);
      layer.descriptor.scale[0] = 32767;
      layer.descriptor.shift[0] = 0;
      begin_layer("layer cut in mid-store", layer.descriptor, layer, null, load_total, store_total);
      offset = data_source.range(1, store_total - 1);
      wait_store_beats(offset);
      $display("[%0.3f ns] core reset after %0d of %0d store beats", $realtime, stores_taken, store_total);
      next_layer = builder.random_convolution(2);
      queue_after_reset("layer after a core reset", next_layer.descriptor, next_layer, null);
      core_reset();
      check_saturation("first access after a core reset in mid-store");
      if (store_last_seen)
        fail("the store packet cut by a core reset ended with dma_st_last");
      read_status(status);
      wait_idle("after a core reset in mid-store");
      set_link_behaviour(10, 70);
      run_queued_layer("layer after a core reset in mid-store", next_layer.descriptor);
    end

    // CORE_RESET falls at the third apb_clk edge after the fifth core_clk edge of the release
    begin
      bit moved;
      int moved_count;

      moved_count = 0;
      for (int point = 0; point < RELEASE_POINTS; point++)
        for (int sample_edge = 1; sample_edge <= 3; sample_edge++) begin
          core_reset_read_at(0.01 + point * 2.0 * APB_HALF_NS / RELEASE_POINTS, sample_edge, moved);
          moved_count += moved;
        end
      wait_idle("after the release sweep");
      $display("[%0.3f ns] CORE_RESET read at apb_clk edges 1 to 3 after %0d core reset releases, %0d moved off an edge",
               $realtime, 3 * RELEASE_POINTS, moved_count);
    end

    // A long core reset shows in STATUS.CORE_RESET
    set_link_behaviour(0, 100);
    fork
      core_reset(1'b0, 60);
      begin
        seen_in_reset = 1'b0;
        wait (core_rst_n === 1'b0);
        while (core_rst_n === 1'b0) begin
          read_status(status);
          if (core_rst_n === 1'b0 && status[STATUS_CORE_RESET] === 1'b1)
            seen_in_reset = 1'b1;
        end
      end
    join
    if (!seen_in_reset)
      fail("STATUS.CORE_RESET was never 1 during a long core reset");
    wait_idle("after a long core reset");

    // Core reset in each cycle of the start handshake: the layer must not restart
    layer = builder.build_convolution(builder.convolution_descriptor(4, 2, 1, 1, 1'b0, 1, 1), STYLE_RANDOM);
    program_descriptor(layer.descriptor);
    for (int cycles = 0; cycles < 36; cycles++) begin
      longint start_cycle;

      loads_accepted = 0;
      stores_taken = 0;
      start_layer(start_cycle);
      repeat (cycles)
        @(negedge core_clk);
      core_reset();
      layer_active = 1'b0;
      read_status(status);
      wait_idle($sformatf("after a core reset %0d cycles into the handshake", cycles));
      repeat (3) begin
        repeat (20)
          @(negedge apb_clk);
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b0)
          fail($sformatf("the layer aborted %0d cycles into the handshake restarted: %s", cycles,
                         status_text(status)));
      end
      if (stores_taken != 0)
        fail("store beats after an aborted start");
    end
    $display("[%0.3f ns] core reset at 36 points of the start handshake: no restart", $realtime);

    set_link_behaviour(20, 70);
    run_convolution("layer after the handshake resets", builder.random_convolution());

    // Counter reads through core resets of the idle core
    counter_window("counters at a core reset", WINDOW_POINTS, period_ns);
  endtask

  // Hold apb_rst_n low for its minimum length once the given load or store beat of a layer has moved, enable the
  // done interrupt, and expect DONE and irq once the layer has ended
  task automatic done_after_apb_reset(input int point);
    convolution_layer layer;
    logic [11:0] addresses[$];
    logic [31:0] status;
    logic [31:0] value;
    int load_total;
    int store_total;
    int busy_reads;
    string name;
    string moment;

    set_link_behaviour(0, 100);
    layer = builder.build_convolution(builder.convolution_descriptor(4, 4, 1, 1, 1'b0, 1, 2), STYLE_RANDOM);
    name = $sformatf("layer under an APB reset, point %0d", point);
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    begin_layer(name, layer.descriptor, layer, null, load_total, store_total);
    if (point < $size(DONE_LOAD_BEATS)) begin
      wait_loads(DONE_LOAD_BEATS[point]);
      moment = $sformatf("load beat %0d of %0d", DONE_LOAD_BEATS[point], load_total);
    end else begin
      wait_store_beats(DONE_STORE_BEATS[point - $size(DONE_LOAD_BEATS)]);
      moment = $sformatf("store beat %0d of %0d", DONE_STORE_BEATS[point - $size(DONE_LOAD_BEATS)], store_total);
    end
    repeat (point % 5)
      @(negedge core_clk);
    apb_reset();
    write_register(ADDR_IRQ_ENABLE, 32'd1, 1'b0, 1'b0);
    if (store_last_seen)
      fail($sformatf("%s: the layer ended before IRQ_ENABLE was written after the APB reset", name));
    irq_low_watch = 1'b1;

    // Read STATUS back to back across the end of the layer. DONE is set by the first read that shows BUSY at 0.
    fork
      begin
        wait_stores(name);
        irq_low_watch = 1'b0;
      end
      begin
        wait_store_beats(store_total - 2);
        wait (!apb_request);
        repeat (1 + point % 3)
          @(negedge apb_clk);
        addresses.delete();
        repeat (DONE_READS)
          addresses.push_back(ADDR_STATUS);
        read_burst(addresses);
      end
    join
    layer_active = 1'b0;
    busy_reads = 0;
    foreach (burst_data[k]) begin
      if (burst_data[k][STATUS_BUSY] === 1'b1) begin
        busy_reads++;
        if (busy_reads <= k)
          fail($sformatf("%s: BUSY rose again in read %0d", name, k));
      end else if (burst_data[k][STATUS_DONE] !== 1'b1 || burst_data[k][STATUS_ERROR] !== 1'b0) begin
        fail($sformatf("%s: read %0d at the end of the layer shows %s", name, k, status_text(burst_data[k])));
      end
    end
    if (busy_reads == 0 || busy_reads == DONE_READS)
      fail($sformatf("%s: the %0d reads did not span the fall of BUSY (%0d with BUSY at 1)", name, DONE_READS,
                     busy_reads));
    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", status);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0 || status[7:4] !== 4'd0)
      fail($sformatf("%s: STATUS after the layer: %s", name, status_text(status)));
    check_irq(1'b1, {name, " after the layer"});
    read_register(ADDR_ARRAY_BEATS, value);
    if (value !== 32'(layer.descriptor.array_beats()))
      fail($sformatf("%s: ARRAY_BEATS %0d, expected %0d", name, value, layer.descriptor.array_beats()));
    saturation_expected = layer.saturation_count();
    check_saturation(name);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    check_irq(1'b0, {name, " after DONE was cleared"});
    $display("[%0.3f ns] %s: APB reset after %s and %0d core_clk cycles, BUSY fell after read %0d of %0d", $realtime,
             name, moment, point % 5, busy_reads - 1, DONE_READS);
  endtask

  task automatic test_reset_apb();
    convolution_layer layer;
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    logic [31:0] value;
    logic [31:0] status;
    longint start_cycle;
    longint released_cycle;
    int seen;
    int withdrawn;
    bit start_completed;
    int load_total;
    int store_total;

    set_link_behaviour(0, 100);
    layer = builder.build_convolution(builder.convolution_descriptor(16, 4, 3, 1, 1'b0, 2, 1), STYLE_RANDOM);
    layer.descriptor.scale[0] = 32767;
    layer.descriptor.shift[0] = 0;
    layer.load_program(load_beats);
    layer.store_program(store_beats);
    program_descriptor(layer.descriptor);
    seen = 0;
    withdrawn = 0;
    for (int point = 0; point < 64; point++) begin
      write_register(ADDR_IRQ_ENABLE, 32'd3);
      queue_programs("layer under an APB reset", load_beats, store_beats);
      loads_accepted = 0;
      stores_taken = 0;
      start_completed = 1'b0;

      // Assert apb_rst_n the given number of core cycles after the setup phase of the START write, away from
      // apb_clk edges; the write itself may be cut
      fork
        begin
          start_layer(start_cycle);
          start_completed = apb_response_completed;
        end
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr == ADDR_CTRL);
          repeat (point)
            @(negedge core_clk);
          if (!quiet_point())
            #(0.25);
          apb_rst_n = 1'b0;
          reset_asserted_at = $realtime;
          fork
            release_resets(1'b0, 1'b1);
            if (!apb_request && point % 3 == 0)
              read_register(ADDR_STATUS, value, 1'b0, 1'b0);
          join
        end
      join
      wait (!apb_request);
      released_cycle = core_cycle;

      // Access in the first cycle after the reset. SAT_COUNT reads 0 if the core has taken the start.
      if (point % 2 == 1) begin
        read_register(ADDR_SAT_COUNT, value, 1'b0, 1'b0);
        if (value !== 32'd0 && value !== 32'(saturation_expected))
          fail($sformatf("SAT_COUNT %0d after an APB reset, expected 0 or %0d", value, saturation_expected));
      end
      read_register(ADDR_IRQ_ENABLE, value, 1'b0, 1'b0);
      if (value[1:0] !== 2'b00)
        fail($sformatf("IRQ_ENABLE %h after an APB reset", value));
      read_status(status);
      if (!store_last_seen && status[STATUS_DONE] !== 1'b0)
        fail($sformatf("DONE after an APB reset: %s", status_text(status)));
      if (irq !== 1'b0)
        fail("irq is 1 after an APB reset");

      // The start either ran to its end with the programmed descriptor, or never reached the core
      while (core_cycle - released_cycle < 300 && loads_accepted == 0)
        @(negedge core_clk);
      if (loads_accepted > 0) begin
        seen++;
        wait_stores("layer under an APB reset");
      end else begin
        withdrawn++;
        flush_links();
        if (stores_taken != 0)
          fail("store beats from a start that never took a load beat");
      end
      layer_active = 1'b0;
      wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after an APB reset", status);
      if (loads_accepted > 0 && status[STATUS_DONE] !== 1'b1)
        fail($sformatf("the layer that ran after an APB reset %0d cycles into the start ended with %s", point,
                       status_text(status)));
      write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
      if (loads_accepted > 0)
        saturation_expected = layer.saturation_count();
      check_saturation($sformatf("APB reset %0d cycles into the start", point));
      repeat (3) begin
        repeat (20)
          @(negedge apb_clk);
        read_status(status);
        if (status[STATUS_BUSY] !== 1'b0)
          fail($sformatf("a request was raised after the APB reset %0d cycles into the start: %s", point,
                         status_text(status)));
      end
      if (loads_accepted != 0 && loads_accepted != load_beats.size())
        fail($sformatf("%0d of %0d load beats taken after an APB reset", loads_accepted, load_beats.size()));
      if (loads_accepted > 0)
        $display("[%0.3f ns] APB reset %0d cycles into the start: the layer ran", $realtime, point);
      else
        $display("[%0.3f ns] APB reset %0d cycles into the start: the start was withdrawn", $realtime, point);
      if (point == 0 && loads_accepted > 0)
        fail("a START write cut by an APB reset in its setup phase started the layer");
      if (point == 63 && loads_accepted == 0)
        fail("a start that the core had long seen did not run after an APB reset");
    end
    $display("[%0.3f ns] APB reset at 64 points of the start handshake: %0d ran, %0d were withdrawn", $realtime, seen,
             withdrawn);

    // Keep SAT_COUNT through an APB reset while idle
    layer = builder.clipping_convolution(builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2));
    run_convolution("clipping layer before an APB reset", layer, 0);
    apb_reset();
    check_saturation("first access after an APB reset while idle", 1'b0);

    // Keep counting through an APB reset in mid-layer
    set_link_behaviour(0, 40);
    layer = builder.build_convolution(builder.convolution_descriptor(8, 8, 3, 1, 1'b0, 2, 2), STYLE_RANDOM);
    layer.descriptor.scale[0] = 32767;
    layer.descriptor.shift[0] = 0;
    begin_layer("layer under an APB reset in mid-store", layer.descriptor, layer, null, load_total, store_total);
    wait_store_beats(store_total / 2);
    apb_reset();
    check_saturation_busy("first access after an APB reset in mid-layer", 1'b0);
    wait_stores("layer under an APB reset in mid-store");
    layer_active = 1'b0;
    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after an APB reset in mid-layer", status);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0)
      fail($sformatf("layer under an APB reset in mid-store: STATUS after the layer: %s", status_text(status)));
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    saturation_expected = layer.saturation_count();
    check_saturation("layer under an APB reset in mid-store");
    $display("[%0.3f ns] SAT_COUNT kept through APB resets while idle and in mid-layer: %0d", $realtime,
             saturation_expected);

    // DONE and irq at the end of a layer that an APB reset met after the core had taken it
    for (int point = 0; point < DONE_POINTS; point++)
      done_after_apb_reset(point);

    // Access held across the release of apb_rst_n
    foreach (HELD_ACCESS_PHASES[index])
      held_access_at_release(HELD_ACCESS_PHASES[index]);
    held_access_at_release(HELD_ACCESS_PHASES[1], ADDR_SAT_COUNT);
    held_access_at_release(HELD_ACCESS_PHASES[2], ADDR_SAT_COUNT);

    set_link_behaviour(20, 70);
    run_convolution("layer after the APB resets", builder.random_convolution(), 3);
  endtask

  task automatic test_reset_both();
    convolution_layer layer;
    convolution_layer next_layer;
    logic [31:0] status;
    logic [31:0] value;
    int load_total;
    int store_total;
    int moment;

    for (int round = 0; round < 6; round++) begin
      set_link_behaviour(data_source.range(0, 50), data_source.range(40, 100));
      layer = builder.random_convolution();
      begin_layer("layer under both resets", layer.descriptor, layer, null, load_total, store_total);
      moment = round % 3 == 0 ? data_source.range(0, 40) : data_source.range(40, 1500);
      repeat (moment)
        @(negedge core_clk);
      $display("[%0.3f ns] both resets %0d cycles after the start, %0d load and %0d store beats moved", $realtime,
               moment, loads_accepted, stores_taken);
      next_layer = builder.random_convolution(2);
      queue_after_reset("layer after both resets", next_layer.descriptor, next_layer, null);
      core_reset(1'b1);
      if (round % 2 == 1)
        check_saturation("first access after both resets", 1'b0);
      read_register(ADDR_IRQ_ENABLE, value, 1'b0, 1'b0);
      if (value[1:0] !== 2'b00)
        fail($sformatf("IRQ_ENABLE %h after both resets", value));
      if (round % 2 == 0)
        check_saturation("after both resets");
      wait_idle("after both resets");
      read_status(status);
      if (status[STATUS_DONE] !== 1'b0)
        fail($sformatf("DONE after both resets: %s", status_text(status)));
      run_queued_layer("layer after both resets", next_layer.descriptor);
    end

    // Counter reads through core resets with core_clk slower than apb_clk
    counter_window("counters at a core reset with a slow core_clk", WINDOW_POINTS, SLOW_CORE_PERIOD_NS);
  endtask

  task automatic test_backpressure();
    set_link_behaviour(50, 50);
    run_convolution("3x3 under random valid and ready", builder.build_convolution(builder.convolution_descriptor(8, 8, 3, 1, 1'b0, 2, 3),
                                                                          STYLE_RANDOM));
    set_link_behaviour(10, 90, 8, 200, 600);
    run_convolution("1x1 with long store stalls", builder.build_convolution(builder.convolution_descriptor(8, 8, 1, 1, 1'b1, 2, 4),
                                                                    STYLE_RANDOM));
    set_link_behaviour(70, 20);
    run_convolution("INT13 with sparse links", builder.build_convolution(builder.convolution_descriptor(4, 8, 3, 2, 1'b0, 1, 3),
                                                                 STYLE_RANDOM));
    set_link_behaviour(30, 60, 4, 100, 400);
    repeat (3)
      run_convolution("random layer under backpressure", builder.random_convolution(4));
  endtask

  // Start a layer that must end in the given error, and check its aftermath. A program without its dma_ld_last is
  // followed at once by the next layer's program, so that a ready after the error would take a beat.
  task automatic expect_error_body(input string name, input int code, input layer_descriptor d,
                                   input convolution_layer conv, input vector_layer vec, input int bad_beat,
                                   input bit missing_last);
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    logic [255:0] next_beats[$];
    logic [31:0] status;
    convolution_layer next_layer;
    longint start_cycle;
    longint beats_before;
    int stop_beat;

    if (conv != null || vec != null)
      layer_programs(d, conv, vec, load_beats, store_beats);
    program_descriptor(d);
    write_register(ADDR_IRQ_ENABLE, 32'd2);
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    queue_programs(name, load_beats, store_beats, !missing_last);
    if (bad_beat >= 0)
      load_last_queue[bad_beat] = 1'b1;
    if (missing_last) begin
      next_layer = builder.build_convolution(builder.convolution_descriptor(2, 2, 1, 1, 1'b0, 1, 1), STYLE_RANDOM);
      next_layer.load_program(next_beats);
      foreach (next_beats[i]) begin
        load_data_queue.push_back(next_beats[i]);
        load_last_queue.push_back(i == next_beats.size() - 1);
        load_final_queue.push_back(i == next_beats.size() - 1);
      end
    end
    loads_accepted = 0;
    stores_taken = 0;
    load_accept_cycle.delete();
    beats_before = store_new_beats;
    ready_stop_armed = code != ERROR_DESCRIPTOR;
    ready_stop_cycle = -1;
    start_layer(start_cycle);
    layer_active = 1'b0;

    // dma_ld_ready falls in the cycle after the beat that ends the program. Blocks loaded before that beat may
    // still store until ERROR is set as the beat is written into its bank, so no store beat may start once a read
    // has shown ERROR.
    stop_beat = bad_beat >= 0 ? bad_beat : (missing_last ? load_beats.size() - 1 : -1);
    if (stop_beat >= 0)
      wait_loads(stop_beat + 1);
    wait_status(32'd1 << STATUS_ERROR, 32'd1 << STATUS_ERROR, {name, " error"}, status);
    if (store_new_beats != beats_before && store_new_beat_ns > apb_sample_ns)
      fail($sformatf("%s: a store beat started at %0.3f ns, after ERROR was read at %0.3f ns", name,
                     store_new_beat_ns, apb_sample_ns));
    error_stop_cycle = core_cycle;
    if (status[STATUS_BUSY] !== 1'b1 || status[7:4] !== 4'(code) || status[STATUS_DONE] !== 1'b0)
      fail($sformatf("%s: STATUS %s, expected BUSY and error code %0d", name, status_text(status), code));
    check_irq(1'b1, name);
    check_saturation_busy({name, " in the error state"});

    // The error state holds until a core reset, also through an APB reset
    repeat (100)
      @(negedge apb_clk);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ERROR] !== 1'b1 || status[7:4] !== 4'(code))
      fail($sformatf("%s: STATUS later %s", name, status_text(status)));
    if (stop_beat >= 0 && loads_accepted > stop_beat + 1)
      fail($sformatf("%s: %0d load beats taken after the error", name, loads_accepted - stop_beat - 1));
    if (code == ERROR_DESCRIPTOR && store_new_beats != beats_before)
      fail($sformatf("%s: store beats after a descriptor error", name));
    if (data_source.chance(50)) begin
      wait_quiet_core_negedge();
      apb_rst_n = 1'b0;
      reset_asserted_at = $realtime;
      release_resets(1'b0, 1'b1);
      read_status(status, 1'b0);
      if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ERROR] !== 1'b1 || status[7:4] !== 4'(code))
        fail($sformatf("%s: an APB reset cleared the error state: %s", name, status_text(status)));
      check_saturation_busy({name, " after an APB reset"});
      check_irq(1'b0, {name, " after an APB reset"});
      write_register(ADDR_IRQ_ENABLE, 32'd2);
      check_irq(1'b1, {name, " with the error enabled again"});
    end
    $display("[%0.3f ns] %s: error code %0d as specified", $realtime, name, code);

    core_reset();
    read_status(status);
    wait_idle({name, ", after the core reset"});
    check_saturation({name, ", after the core reset"});
    check_irq(1'b0, {name, " after the core reset"});
  endtask

  // Read STATUS back to back through core resets of the error state. Every read shows the error with its code or
  // neither, BUSY and CORE_RESET as at a reset during a layer, and the error is gone once CORE_RESET has fallen.
  // BUSY may read 0 or 1 in the first read that shows CORE_RESET at 1.
  // The falls spread over the apb_clk cycle and over the three slots of the reads, so that across the points every
  // apb_clk edge after the core enters reset is sampled.
  task automatic error_reset_window(input int points);
    layer_descriptor d;
    convolution_layer layer;
    core_reset_reads model;
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    logic [11:0] addresses[$];
    logic [31:0] status;
    logic [31:0] expected;
    longint start_cycle;
    real first_sample_ns;
    real lead_ns;
    real length_ns;
    real sample_ns;
    int code;
    int fall_edge;
    int edge_index;
    int first_clear;
    int first_reset;
    int last_reset;
    bit busy_free;
    bit edge_hits[5];
    int code_points[4];

    foreach (edge_hits[i])
      edge_hits[i] = 1'b0;
    foreach (code_points[i])
      code_points[i] = 0;
    set_link_behaviour(0, 100);
    for (int point = 0; point < points; point++) begin
      case (point % 6)
        4: code = ERROR_EARLY_LAST;
        5: code = ERROR_MISSING_LAST;
        default: code = ERROR_DESCRIPTOR;
      endcase
      code_points[code]++;

      // Enter the error state
      if (code == ERROR_DESCRIPTOR) begin
        d = builder.convolution_descriptor(0, 1 + point % 4, 1, 1, 1'b0, 1, 1);
        program_descriptor(d);
      end else begin
        d = builder.convolution_descriptor(1, 1, 1, 1, 1'b0, 1, 1);
        layer = builder.build_convolution(d, STYLE_RANDOM);
        layer.load_program(load_beats);
        layer.store_program(store_beats);
        program_descriptor(d);
        queue_programs("layer ended by a load link error", load_beats, store_beats, code != ERROR_MISSING_LAST);
        if (code == ERROR_EARLY_LAST)
          load_last_queue[point % (load_beats.size() - 1)] = 1'b1;
      end
      start_layer(start_cycle);
      layer_active = 1'b0;
      wait_status(32'd1 << STATUS_ERROR, 32'd1 << STATUS_ERROR, "the error state", status);
      expected = {23'd0, 1'b0, 4'(code), 1'b0, 1'b1, 1'b0, 1'b1};
      if (status[8:0] !== expected[8:0])
        fail($sformatf("error reset point %0d: STATUS %h (%s) in the error state, expected %h", point, status[8:0],
                       status_text(status), expected[8:0]));

      // Place the fall after two to four reads, at a spread of points in the apb_clk cycle
      model = new(core_edge_ns, period_ns, APB_FIRST_EDGE_NS, 2.0 * APB_HALF_NS);
      model.layer_running = 1'b1;
      fall_edge = 2 + point % 3;
      lead_ns = 0.2 + 4.6 * ((point * 0.618034) - $floor(point * 0.618034));
      length_ns = ((RESET_MIN_NS > RESET_CORE_EDGES * period_ns) ? RESET_MIN_NS : RESET_CORE_EDGES * period_ns) + 0.5 +
                  6.5 * ((point * 0.381966) - $floor(point * 0.381966));
      wait (!apb_request);
      @(negedge apb_clk);
      first_sample_ns = $realtime + 3.0 * APB_HALF_NS;
      model.fall_ns = first_sample_ns + 2.0 * APB_HALF_NS * fall_edge - lead_ns;
      model.rise_ns = model.fall_ns + length_ns;
      for (int step = 0; step < 40 && model.margin_ns() < EDGE_MARGIN_NS; step++) begin
        model.fall_ns += 2.0 * EDGE_MARGIN_NS;
        model.rise_ns += 2.0 * EDGE_MARGIN_NS;
      end
      if (model.margin_ns() < EDGE_MARGIN_NS)
        fail($sformatf("error reset point %0d: no reset point clear of both clocks' edges", point));

      // Read until two reads after CORE_RESET falls
      addresses.delete();
      while (first_sample_ns + READ_NS * (addresses.size() - 2) < model.core_reset_clear_ns() - 0.0005)
        addresses.push_back(ADDR_STATUS);
      fork
        read_burst(addresses);
        begin
          #(model.fall_ns - $realtime);
          core_rst_n = 1'b0;
          model.fall_ns = $realtime;
          reset_asserted_at = $realtime;
          flush_links();
          layer_active = 1'b0;
          error_stop_cycle = -1;
          ready_stop_armed = 1'b0;
          ready_stop_cycle = -1;
          saturation_expected = 0;
          #(model.rise_ns - $realtime);
          core_rst_n = 1'b1;
          model.rise_ns = $realtime;
        end
      join

      // Check every read
      first_clear = -1;
      first_reset = -1;
      last_reset = -1;
      foreach (burst_sample_ns[k]) begin
        sample_ns = burst_sample_ns[k];
        status = burst_data[k];
        if (burst_error[k] !== 1'b0)
          fail($sformatf("error reset point %0d: read %0d of STATUS completed with pslverr", point, k));
        busy_free = first_reset < 0 && model.core_reset_read(sample_ns);
        if (status[STATUS_CORE_RESET] !== model.core_reset_read(sample_ns) ||
            (!busy_free && status[STATUS_BUSY] !== model.busy_read(sample_ns)) || status[STATUS_DONE] !== 1'b0)
          fail($sformatf("error reset point %0d: STATUS %s sampled at %0.3f ns, expected BUSY %b and CORE_RESET %b",
                         point, status_text(status), sample_ns, model.busy_read(sample_ns),
                         model.core_reset_read(sample_ns)));
        if (status[STATUS_ERROR] === 1'b1 && status[7:4] === 4'(code)) begin
          if (first_clear >= 0)
            fail($sformatf("error reset point %0d: the error returned in read %0d: %s", point, k,
                           status_text(status)));
          if (sample_ns > model.core_reset_clear_ns() - 0.0005)
            fail($sformatf("error reset point %0d: the error still shows after CORE_RESET fell: %s", point,
                           status_text(status)));
        end else if (status[STATUS_ERROR] === 1'b0 && status[7:4] === 4'd0) begin
          if (sample_ns < model.fall_ns)
            fail($sformatf("error reset point %0d: the error cleared before the core reset: %s", point,
                           status_text(status)));
          if (first_clear < 0)
            first_clear = k;
        end else begin
          fail($sformatf("error reset point %0d: STATUS %h sampled at %0.3f ns shows %s, expected ERROR 1 and code %0d or neither",
                         point, status[8:0], sample_ns, status_text(status), code));
        end
        if (status[STATUS_CORE_RESET] === 1'b1) begin
          if (first_reset < 0)
            first_reset = k;
          last_reset = k;
        end
        edge_index = int'((sample_ns - model.apb_edge_after(model.alive_fall_ns(), 1)) / (2.0 * APB_HALF_NS)) + 1;
        if (edge_index >= 0 && edge_index < $size(edge_hits))
          edge_hits[edge_index] = 1'b1;
      end
      if (first_clear < 0)
        fail($sformatf("error reset point %0d: the error never cleared in %0d reads", point, addresses.size()));
      $display("[%0.3f ns] core reset %0d of the error state of code %0d, %0.3f ns before an apb_clk edge, %0.3f ns long: %0d reads, ERROR and code cleared from read %0d, CORE_RESET 1 at reads %0d to %0d",
               $realtime, point, code, lead_ns, model.rise_ns - model.fall_ns, addresses.size(), first_clear,
               first_reset, last_reset);
      wait_idle($sformatf("after core reset %0d of the error state", point));
    end

    // Every apb_clk edge from the last one before the core enters reset to the fourth after it
    foreach (edge_hits[i])
      if (!edge_hits[i])
        fail($sformatf("STATUS was never sampled at apb_clk edge %0d of the core's entry into reset from an error", i));
    $display("[%0.3f ns] STATUS read through %0d core resets of the error state (%0d of code 1, %0d of code 2, %0d of code 3)",
             $realtime, points, code_points[1], code_points[2], code_points[3]);
  endtask

  // Reset the core 0.3 to 24.3 ns after a START with a descriptor out of its limits is sampled, while the error
  // crosses to the APB side, and read STATUS back to back from the end of the write. Each read shows the error with
  // code 3 or neither, the error shows at most once, and it is gone once CORE_RESET has fallen.
  task automatic error_reset_at_start(input int points);
    layer_descriptor d;
    core_reset_reads model;
    logic [11:0] addresses[$];
    logic [31:0] status;
    longint start_cycle;
    real delay_ns;
    real sample_ns;
    int phase;
    int shown;
    int after_clear;

    d = builder.convolution_descriptor(0, 1, 1, 1, 1'b0, 1, 1);
    program_descriptor(d);
    set_link_behaviour(0, 100);
    shown = 0;
    for (int point = 0; point < points; point++) begin
      delay_ns = 0.3 + 24.0 * ((point * 0.618034) - $floor(point * 0.618034));
      model = new(core_edge_ns, period_ns, APB_FIRST_EDGE_NS, 2.0 * APB_HALF_NS);
      addresses.delete();
      repeat (START_RESET_READS)
        addresses.push_back(ADDR_STATUS);
      wait (!apb_request);
      fork
        begin
          start_layer(start_cycle);
          layer_active = 1'b0;
          read_burst(addresses);
        end
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == ADDR_CTRL);
          model.fall_ns = $realtime + APB_HALF_NS + delay_ns;
          model.rise_ns = model.fall_ns + RESET_MIN_NS + 0.5;
          for (int step = 0; step < 40 && model.margin_ns() < EDGE_MARGIN_NS; step++) begin
            model.fall_ns += 2.0 * EDGE_MARGIN_NS;
            model.rise_ns += 2.0 * EDGE_MARGIN_NS;
          end
          #(model.fall_ns - $realtime);
          core_rst_n = 1'b0;
          model.fall_ns = $realtime;
          reset_asserted_at = $realtime;
          flush_links();
          layer_active = 1'b0;
          error_stop_cycle = -1;
          ready_stop_armed = 1'b0;
          ready_stop_cycle = -1;
          saturation_expected = 0;
          #(model.rise_ns - $realtime);
          core_rst_n = 1'b1;
          model.rise_ns = $realtime;
        end
      join

      // Check every read: no error, then the error, then none again
      phase = 0;
      after_clear = 0;
      foreach (burst_sample_ns[k]) begin
        sample_ns = burst_sample_ns[k];
        status = burst_data[k];
        if (burst_error[k] !== 1'b0 || status[STATUS_CORE_RESET] !== model.core_reset_read(sample_ns) ||
            status[STATUS_DONE] !== 1'b0)
          fail($sformatf("reset %0.3f ns after START: STATUS %s sampled at %0.3f ns, expected CORE_RESET %b", delay_ns,
                         status_text(status), sample_ns, model.core_reset_read(sample_ns)));
        if (status[STATUS_ERROR] === 1'b1 && status[7:4] === 4'(ERROR_DESCRIPTOR)) begin
          if (phase == 2)
            fail($sformatf("reset %0.3f ns after START: the error returned in read %0d", delay_ns, k));
          phase = 1;
        end else if (status[STATUS_ERROR] === 1'b0 && status[7:4] === 4'd0) begin
          if (phase == 1)
            phase = 2;
        end else begin
          fail($sformatf("reset %0.3f ns after START: STATUS %h sampled at %0.3f ns shows %s, expected ERROR 1 and code 3 or neither",
                         delay_ns, status[8:0], sample_ns, status_text(status)));
        end
        if (sample_ns > model.core_reset_clear_ns() - 0.0005) begin
          after_clear++;
          if (status[STATUS_ERROR] !== 1'b0 || status[STATUS_BUSY] !== 1'b0)
            fail($sformatf("reset %0.3f ns after START: STATUS %s after CORE_RESET fell", delay_ns,
                           status_text(status)));
        end
      end
      if (after_clear == 0)
        fail($sformatf("reset %0.3f ns after START: no read after CORE_RESET fell", delay_ns));
      if (phase > 0)
        shown++;
      wait_idle($sformatf("after a core reset %0.3f ns after START", delay_ns));
    end
    if (shown == 0)
      fail("no core reset met the error state after a START");
    $display("[%0.3f ns] core reset 0.3 to 24.3 ns after START at %0d points, the error read at %0d", $realtime, points,
             shown);
  endtask

  task automatic test_errors();
    convolution_layer layer;
    vector_layer vec;
    layer_descriptor d;
    logic [31:0] value;
    logic [31:0] written;
    logic [11:0] address;
    logic [255:0] load_beats[$];
    logic [127:0] store_beats[$];
    int unmapped[];
    int load_total;
    int store_total;

    // Reset values
    read_status(value);
    if (value[8:0] !== 9'd0)
      fail($sformatf("STATUS after reset: %s", status_text(value)));
    read_register(ADDR_IRQ_ENABLE, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("IRQ_ENABLE %h after reset", value));
    read_register(ADDR_ACCUM_CYCLES, value);
    if (value !== 32'd0)
      fail($sformatf("ACCUM_CYCLES %0d after reset", value));
    read_register(ADDR_ARRAY_BEATS, value);
    if (value !== 32'd0)
      fail($sformatf("ARRAY_BEATS %0d after reset", value));
    check_saturation("after reset");
    read_register(ADDR_CTRL, value);
    if (value[0] !== 1'b0)
      fail($sformatf("CTRL reads %h", value));
    read_register(ADDR_CONFIG | 12'h3, value);
    if (value[7:0] != rows)
      fail($sformatf("CONFIG through a byte address reads %h", value));

    // Register fields read back
    for (int k = 0; k < 12; k++) begin
      address = k < 5 ? ADDR_LAYER_MODE + 12'(4 * k) : ADDR_CHANNEL + 12'(4 * data_source.below(CHANNELS));
      written = data_source.next();
      write_register(address, written);
      read_register(address, value);
      if ((value & defined_bits(address)) !== (written & defined_bits(address)))
        fail($sformatf("register %h reads %h after a write of %h", address, value, written));
    end
    write_register(ADDR_IRQ_ENABLE, 32'hffff_fffe);
    read_register(ADDR_IRQ_ENABLE, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("IRQ_ENABLE reads %h", value));
    write_register(ADDR_IRQ_ENABLE, 32'd0);

    // Unmapped addresses and read-only registers
    unmapped = '{12'h020, 12'h01c, 12'h03c, 12'h054, 12'h07c, 12'h100, 12'h104, 12'h800, 12'hffc, 12'h02a};
    foreach (unmapped[i]) begin
      read_register(12'(unmapped[i]), value, 1'b1);
      write_register(12'(unmapped[i]), data_source.next(), 1'b1);
    end
    foreach (unmapped[i]) begin
      address = 12'(data_source.range(12'h100, 12'hfff));
      if (!address_mapped(address)) begin
        read_register(address, value, 1'b1);
        write_register(address, data_source.next(), 1'b1);
      end
    end
    write_register(ADDR_CONFIG, 32'h0000_00ff ^ rows, 1'b1);
    write_register(ADDR_ACCUM_CYCLES, 32'h1234_5678, 1'b1);
    write_register(ADDR_ARRAY_BEATS, 32'h1234_5678, 1'b1);
    write_register(ADDR_SAT_COUNT, 32'h1234_5678, 1'b1);
    read_register(ADDR_CONFIG, value);
    if (value[7:0] != rows)
      fail("a write changed CONFIG");
    read_register(ADDR_ACCUM_CYCLES, value);
    if (value !== 32'd0)
      fail("a write changed ACCUM_CYCLES");
    read_register(ADDR_ARRAY_BEATS, value);
    if (value !== 32'd0)
      fail("a write changed ARRAY_BEATS");
    read_register(ADDR_SAT_COUNT | 12'h3, value);
    if (value !== 32'd0)
      fail("a write changed SAT_COUNT");
    $display("[%0.3f ns] register map and APB errors as specified", $realtime);

    // Descriptor and CTRL writes while BUSY fail and change nothing
    set_link_behaviour(0, 30, 5, 100, 200);
    layer = builder.build_convolution(builder.convolution_descriptor(8, 4, 3, 1, 1'b0, 2, 2), STYLE_RANDOM);
    layer.descriptor.scale[0] = 32767;
    layer.descriptor.shift[0] = 0;
    begin_layer("layer with writes while busy", layer.descriptor, layer, null, load_total, store_total);
    layer_active = 1'b1;
    for (int k = 0; k < 5; k++)
      write_register(ADDR_LAYER_MODE + 12'(4 * k), data_source.next(), 1'b1);
    write_register(ADDR_CHANNEL + 12'(4 * data_source.below(16)), data_source.next(), 1'b1);
    write_register(ADDR_CTRL, 32'd1, 1'b1);
    read_register(ADDR_ACCUM_CYCLES, value);
    read_register(ADDR_ARRAY_BEATS, value);

    // Read and write SAT_COUNT once outputs have clipped, and check that the layer still runs
    wait_store_beats(store_total / 4);
    check_saturation_busy("layer with writes while busy");
    write_register(ADDR_SAT_COUNT, data_source.next(), 1'b1);
    read_status(value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail("the layer ended before SAT_COUNT was read while busy");
    wait_stores("layer with writes while busy");
    layer_active = 1'b0;
    wait_status(32'd1 << STATUS_BUSY, 32'd0, "idle after the layer", value);
    saturation_expected = layer.saturation_count();
    if (saturation_expected == 0)
      fail("the layer with writes while busy clipped no output");
    check_saturation("layer with writes while busy");
    write_register(ADDR_SAT_COUNT, ~32'(saturation_expected), 1'b1);
    check_saturation("after a write to SAT_COUNT");
    repeat (3) begin
      repeat (20)
        @(negedge apb_clk);
      read_status(value);
      if (value[STATUS_BUSY] !== 1'b0)
        fail("a START written while BUSY started a second layer");
    end
    read_register(ADDR_BLOCK_SHAPE, value);
    if (value[19:0] !== layer.descriptor.block_shape_word()[19:0])
      fail("a write while BUSY changed BLOCK_SHAPE");
    read_register(ADDR_LAYER_MODE, value);
    if (value[7:0] !== layer.descriptor.layer_mode_word()[7:0])
      fail("a write while BUSY changed LAYER_MODE");
    $display("[%0.3f ns] writes while busy were refused", $realtime);

    // STATUS.DONE clears only by a write of 1
    write_register(ADDR_STATUS, 32'hffff_fffd);
    read_status(value);
    if (value[STATUS_DONE] !== 1'b1)
      fail("a write of 0 cleared DONE");
    write_register(ADDR_IRQ_ENABLE, 32'd1);
    check_irq(1'b1, "DONE enabled");
    write_register(ADDR_IRQ_ENABLE, 32'd2);
    check_irq(1'b0, "DONE with only the error enabled");
    write_register(ADDR_STATUS, 32'd1 << STATUS_DONE);
    read_status(value);
    if (value[STATUS_DONE] !== 1'b0)
      fail("a write of 1 did not clear DONE");

    // Descriptors out of their limits
    set_link_behaviour(0, 100);
    d = builder.convolution_descriptor(16, 9, 1, 1, 1'b0, 1, 1);
    expect_error("block of 144 pixels", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = builder.convolution_descriptor(8, 9, 1, 1, 1'b1, 1, 1);
    expect_error("two groups of 72 pixels", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = builder.convolution_descriptor(128, 1, 3, 2, 1'b0, 1, 1);
    expect_error("fill of 260 words", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = builder.convolution_descriptor(4, 4, 3, 3, 1'b0, 1, 1);
    expect_error("nine passes", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = builder.convolution_descriptor(4, 4, 3, 2, 1'b1, 1, 1);
    expect_error("twelve passes", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = new();
    d.kind = KIND_SOFTMAX;
    d.vector_shape = {16'd2, 16'd0};
    expect_error("softmax of length 0", ERROR_DESCRIPTOR, d, null, -1, 1'b0);
    d = new();
    d.kind = KIND_LAYER_NORM;
    d.vector_shape = {16'd0, 16'd10};
    expect_error("layer norm of no reductions", ERROR_DESCRIPTOR, d, null, -1, 1'b0);

    // dma_ld_last early and missing
    for (int round = 0; round < 4; round++) begin
      set_link_behaviour(round * 20, 100 - round * 20);
      layer = builder.build_convolution(builder.convolution_descriptor(4, 4, 3, 1, 1'b0, 2, 2), STYLE_RANDOM);
      layer.load_program(load_beats);
      expect_error("early dma_ld_last", ERROR_EARLY_LAST, layer.descriptor, layer,
                   round == 0 ? 0 : data_source.range(1, load_beats.size() - 2), 1'b0);
    end
    for (int round = 0; round < 2; round++) begin
      set_link_behaviour(round * 30, 100);
      layer = builder.build_convolution(builder.convolution_descriptor(4, 2, 1, 1, 1'b0, 2, 2), STYLE_RANDOM);
      layer.load_program(load_beats);
      expect_error("missing dma_ld_last", ERROR_MISSING_LAST, layer.descriptor, layer, -1, 1'b1);
    end

    // Programs without dma_ld_last that end in a short fill, with the link free and stalled
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        set_link_behaviour(0, 100);
      else
        set_link_behaviour(40, 50, 20, 10, 60);
      layer = builder.build_convolution(builder.convolution_descriptor(2, 2, 1, 1, 1'b0, 1, 1), STYLE_RANDOM);
      expect_error("missing dma_ld_last on a program of 10 beats", ERROR_MISSING_LAST, layer.descriptor, layer, -1,
                   1'b1);
      layer = builder.build_convolution(builder.convolution_descriptor(3, 1, 2, 1, 1'b1, 1, 2), STYLE_RANDOM);
      expect_error("missing dma_ld_last after two blocks of two groups", ERROR_MISSING_LAST, layer.descriptor, layer,
                   -1, 1'b1);
      vec = builder.build_vector(KIND_SOFTMAX, 4128, 1, 1'b0, 1'b0, softmax_param(0.3, 7), STYLE_RANDOM, 40);
      expect_error("missing dma_ld_last on softmax loaded twice, ending in a fill of one beat", ERROR_MISSING_LAST,
                   vec.descriptor, null, -1, 1'b1, vec);
      vec = builder.build_vector(KIND_LAYER_NORM, 2056, 2, 1'b1, 1'b0, norm_param(66, 5), STYLE_RANDOM, 2000);
      expect_error("missing dma_ld_last on two layer norms loaded twice, each ending in a fill of one word",
                   ERROR_MISSING_LAST, vec.descriptor, null, -1, 1'b1, vec);
      vec = builder.build_vector(KIND_GROUP_NORM, 4800, 1, 1'b0, 1'b1, norm_param(16, 8), STYLE_RANDOM, 60);
      expect_error("missing dma_ld_last on group norm loaded twice, ending in a fill of 22 beats", ERROR_MISSING_LAST,
                   vec.descriptor, null, -1, 1'b1, vec);
      vec = builder.build_vector(KIND_GROUP_NORM, 20, 4, 1'b0, 1'b0, norm_param(4, 6), STYLE_RANDOM, 50);
      expect_error("missing dma_ld_last after three fills of one beat", ERROR_MISSING_LAST, vec.descriptor, null, -1,
                   1'b1, vec);
      vec = builder.build_vector(KIND_SOFTMAX, 9, 1, 1'b0, 1'b0, softmax_param(0.7, 7), STYLE_RANDOM, 100);
      expect_error("missing dma_ld_last on a program of one beat", ERROR_MISSING_LAST, vec.descriptor, null, -1, 1'b1,
                   vec);
      vec = builder.build_vector(KIND_LAYER_NORM, 40, 1, 1'b0, 1'b0, norm_param(0, 5), STYLE_RANDOM, 60);
      expect_error("missing dma_ld_last on a fill of two beats", ERROR_MISSING_LAST, vec.descriptor, null, -1, 1'b1,
                   vec);
      vec = builder.build_vector(KIND_GROUP_NORM, 5, 2, 1'b1, 1'b1, norm_param(3, 9), STYLE_RANDOM, 1000);
      expect_error("missing dma_ld_last on two fills of one beat", ERROR_MISSING_LAST, vec.descriptor, null, -1, 1'b1,
                   vec);
    end
    error_stop_cycle = -1;

    // ERROR and its code through core resets of the error state, and as the error rises
    error_reset_window(ERROR_RESET_POINTS);
    error_reset_at_start(START_RESET_POINTS);

    // dma_ld_last early inside a pass of 128 pixels. The first beat of fill 2 needs the activation bank of fill
    // 0, so a refusal of that beat shows that the pass of fill 0 still holds it. Fill 1 is whole and in the same
    // block, so its pass follows at once and takes at least 128 cycles, and an error taken well inside that time
    // lands in the middle of it.
    if ($test$plusargs("mid_pass_error")) begin
      int first_beat;
      int bad_beat;
      longint taken_after;

      set_link_behaviour(0, 100);
      layer = builder.build_convolution(builder.convolution_descriptor(16, 8, 1, 1, 1'b0, 3, 1), STYLE_RANDOM);
      first_beat = 2 * layer.descriptor.fill_beats();
      bad_beat = first_beat + data_source.range(0, 8);
      stall_watch_beat = first_beat;
      stall_watch_seen = 1'b0;
      expect_error("early dma_ld_last in mid-pass", ERROR_EARLY_LAST, layer.descriptor, layer, bad_beat, 1'b0);
      stall_watch_beat = -1;
      error_stop_cycle = -1;
      taken_after = load_accept_cycle[bad_beat] - load_accept_cycle[first_beat];
      if (!stall_watch_seen || taken_after + 2 * ERROR_WINDOW > layer.descriptor.pixels())
        fail($sformatf("no load link error landed in mid-pass: beat %0d refused %b, error taken %0d cycles after it",
                       first_beat, stall_watch_seen, taken_after));
      else
        $display("[%0.3f ns] load link error taken %0d cycles after the first beat of fill 2, in the pass of fill 1",
                 $realtime, taken_after);
    end

    set_link_behaviour(10, 80);
    run_convolution("layer after the errors", builder.random_convolution(), 3);
  endtask

  task automatic test_short_blocks();
    set_link_behaviour(0, 100);
    run_convolution("blocks of 16 pixels", builder.build_convolution(builder.convolution_descriptor(4, 4, 3, 2, 1'b0, 2, 3),
                                                             STYLE_RANDOM));
    run_convolution("blocks of 4 pixels", builder.build_convolution(builder.convolution_descriptor(2, 2, 3, 1, 1'b1, 3, 2),
                                                            STYLE_RANDOM));
    run_convolution("blocks of one pixel", builder.build_convolution(builder.convolution_descriptor(1, 1, 1, 1, 1'b1, 4, 3),
                                                             STYLE_RANDOM));
    set_link_behaviour(30, 60);
    run_convolution("blocks of 8 pixels under backpressure",
                    builder.build_convolution(builder.convolution_descriptor(8, 1, 3, 2, 1'b0, 2, 3), STYLE_RANDOM));
    set_link_behaviour(0, 10, 30, 100, 300);
    run_convolution("blocks of one pixel under store stalls",
                    builder.build_convolution(builder.convolution_descriptor(1, 1, 1, 1, 1'b1, 1, 8), STYLE_RANDOM));
    run_convolution("column block of 4 pixels", builder.build_convolution(builder.convolution_descriptor(1, 4, 2, 3, 1'b0, 2, 2),
                                                                  STYLE_RANDOM));
  endtask

  task automatic test_formats();
    layer_descriptor d;
    convolution_layer layer;

    set_link_behaviour(0, 100);

    // INT13 extremes, with bits 15 to 13 set at random
    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b0, 2, 2);
    d.act_int13 = 1'b1;
    d.out_int13 = 1'b1;
    run_convolution("INT13 extremes, INT8 weights", builder.build_convolution(d, STYLE_EXTREME));
    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b0, 2, 1);
    d.act_int13 = 1'b1;
    d.wt_hp8 = 1'b1;
    run_convolution("INT13 extremes, HP8 weights", builder.build_convolution(d, STYLE_EXTREME));
    d = builder.convolution_descriptor(4, 4, 3, 2, 1'b0, 3, 1);
    d.act_int13 = 1'b1;
    d.wt_hp8 = 1'b1;
    d.out_int13 = 1'b1;
    run_convolution("INT13 saturating sums", builder.build_convolution(d, STYLE_SATURATE));
    d = builder.convolution_descriptor(8, 4, 2, 2, 1'b0, 3, 1);
    d.wt_hp8 = 1'b1;
    run_convolution("INT8 saturating sums", builder.build_convolution(d, STYLE_SATURATE));

    // HP8 exponents that change between passes, with long and short passes
    d = builder.convolution_descriptor(16, 8, 3, 1, 1'b0, 2, 1);
    d.wt_hp8 = 1'b1;
    run_convolution("HP8 exponents by pass, 128 pixels", builder.build_convolution(d, STYLE_RANDOM, 1'b1));
    d = builder.convolution_descriptor(4, 2, 2, 2, 1'b1, 3, 2);
    d.wt_hp8 = 1'b1;
    d.out_int13 = 1'b1;
    run_convolution("HP8 exponents by pass, 8 pixels", builder.build_convolution(d, STYLE_RANDOM, 1'b1));

    // Drain functions
    for (int selection = 1; selection <= 3; selection++) begin
      d = builder.convolution_descriptor(8, 4, 3, 1, 1'b1, 1, 2);
      d.function_select = selection;
      d.out_int13 = selection == 2;
      run_convolution($sformatf("drain with FUNCTION %0d", selection), builder.build_convolution(d, STYLE_RANDOM));
      d = builder.convolution_descriptor(16, 2, 1, 2, 1'b0, 2, 1);
      d.function_select = selection;
      d.act_int13 = 1'b1;
      d.out_int13 = selection != 2;
      run_convolution($sformatf("INT13 drain with FUNCTION %0d", selection), builder.build_convolution(d, STYLE_RANDOM));
    end

    // Rounding ties
    d = builder.convolution_descriptor(8, 8, 1, 1, 1'b1, 1, 1);
    run_convolution("small sums and rounding ties", builder.build_convolution(d, STYLE_SMALL));

    // Every output clipped at both limits, then none, one layer after the other
    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b1, 2, 2);
    clipping_run("every INT8 output clipped", builder.clipping_convolution(d), 1'b1);
    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
    d.act_int13 = 1'b1;
    d.out_int13 = 1'b1;
    clipping_run("every INT13 output clipped", builder.clipping_convolution(d), 1'b1);
    d = builder.convolution_descriptor(8, 4, 3, 1, 1'b1, 2, 2);
    layer = builder.build_convolution(d, STYLE_RANDOM);
    builder.fit_channels(layer);
    clipping_run("no INT8 output clipped", layer, 1'b0);
    d = builder.convolution_descriptor(8, 4, 1, 2, 1'b1, 1, 2);
    d.act_int13 = 1'b1;
    d.out_int13 = 1'b1;
    layer = builder.build_convolution(d, STYLE_EXTREME);
    builder.fit_channels(layer);
    clipping_run("no INT13 output clipped", layer, 1'b0);

    // Sums that saturate to INT16 ahead of the function, with the outputs inside their range or all clipped
    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
    d.function_select = FUNCTION_SILU;
    d.vector_param = {24'd0, 4'd8, 4'd15};
    clipping_run("SiLU of INT16 limits, no output clipped", builder.clipping_convolution(d), 1'b0);
    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
    d.function_select = FUNCTION_GELU;
    d.out_int13 = 1'b1;
    d.vector_param = {24'd0, 4'd3, 4'd15};
    clipping_run("GELU of INT16 limits, no output clipped", builder.clipping_convolution(d), 1'b0);
    d = builder.convolution_descriptor(8, 4, 1, 1, 1'b1, 1, 2);
    d.function_select = FUNCTION_GELU;
    d.out_int13 = 1'b1;
    d.vector_param = {24'd0, 4'd0, 4'd15};
    clipping_run("GELU of INT16 limits, every output clipped", builder.clipping_convolution(d), 1'b1);
  endtask

  // Run a layer built so that every output clips, or none does
  task automatic clipping_run(input string name, input convolution_layer layer, input bit every);
    if (layer.saturation_count() != (every ? layer.output_count() : 0))
      fail($sformatf("%s: the model clips %0d of %0d outputs", name, layer.saturation_count(), layer.output_count()));
    run_convolution(name, layer);
  endtask

  task automatic test_random();
    int count;

    count = 0;
    repeat (6) begin
      set_link_behaviour(data_source.pick('{0, 0, 20, 60}), data_source.pick('{100, 100, 70, 30}),
                         data_source.chance(30) ? 5 : 0, 50, 300);
      count++;
      if (data_source.chance(25))
        run_vector($sformatf("random vector layer %0d", count), builder.random_vector());
      else
        run_convolution($sformatf("random convolution layer %0d", count), builder.random_convolution());
    end
  endtask

  // Main sequence
  initial begin
    errors = 0;
    comparisons = 0;
    fail_printed = 1'b0;
    keep_going = $test$plusargs("keep_going");
    links_armed = 1'b0;
    apb_armed = 1'b0;
    layer_active = 1'b0;
    irq_low_watch = 1'b0;
    error_stop_cycle = -1;
    ready_stop_armed = 1'b0;
    ready_stop_cycle = -1;
    load_presenting = 1'b0;
    load_closed = 1'b0;
    stall_watch_beat = -1;
    stall_watch_seen = 1'b0;
    loads_accepted = 0;
    stores_taken = 0;
    store_new_beats = 0;
    store_new_beat_ns = 0.0;
    store_stall_left = 0;
    store_last_seen = 1'b0;
    previous_store_valid = 1'b0;
    previous_store_taken = 1'b0;
    last_progress_cycle = 0;
    saturation_expected = 0;
    set_link_behaviour(0, 100);

    apb_request = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    dma_ld_valid = 1'b0;
    dma_ld_data = '0;
    dma_ld_last = 1'b0;
    dma_st_ready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    data_source = new(seed);
    link_source = new(seed * 7919 + 13);
    filler_source = new(seed * 104729 + 7);
    power_up_reset();
    $display("npu_cluster_tb: test %s, seed %0d, core_clk %0.3f ns, core reset %0d cycles", test_name, seed, period_ns,
             reset_cycles);
    wait_idle("after power-up");
    begin
      logic [31:0] config_word;

      read_register(ADDR_CONFIG, config_word);
      rows = int'(config_word[7:0]);
    end
    $display("CONFIG: ROWS %0d", rows);
    if (rows < 12 || rows > 16) begin
      fail($sformatf("CONFIG.ROWS %0d outside 12 to 16", rows));
      rows = 16;
    end
    builder = new(data_source, rows);

    case (test_name)
      "workload": test_workload();
      "vector": test_vector();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "short_blocks": test_short_blocks();
      "formats": test_formats();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10)
      @(negedge core_clk);
    if (store_expect_queue.size() != 0)
      fail($sformatf("%0d expected store beats never came", store_expect_queue.size()));
    $display("npu_cluster_tb: %0d store beats compared, %0d errors, %0d core cycles", comparisons, errors, core_cycle);
    if (errors == 0 && comparisons > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      if (keep_going && errors > 0)
        $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule

// Kamacite-NPU cluster top

module npu_cluster (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         dma_ld_valid,
  output logic         dma_ld_ready,
  input  logic [255:0] dma_ld_data,
  input  logic         dma_ld_last,
  output logic         dma_st_valid,
  input  logic         dma_st_ready,
  output logic [127:0] dma_st_data,
  output logic         dma_st_last,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ROWS = 16;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Synchronize the resets
  logic core_reset_sync_n;
  logic core_port_enable;
  logic core_reset_stage_n;
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_port_enable;
  logic [7:0] tile_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock         (core_clk),
    .reset_n_in    (core_rst_n),
    .test_mode     (test_mode),
    .reset_n_out   (core_reset_sync_n),
    .synchronized_n(core_port_enable)
  );

  reset_synchronizer u_apb_reset_sync (
    .clock         (apb_clk),
    .reset_n_in    (apb_rst_n),
    .test_mode     (test_mode),
    .reset_n_out   (apb_reset_n),
    .synchronized_n(apb_port_enable)
  );

  // Pipeline the core reset. The top's logic takes it from the second stage
  // and each tile from a register of its own one stage later, so that every
  // reset net is short and no tile leaves reset before the logic that feeds
  // it.
  always_ff @(posedge core_clk) begin
    core_reset_stage_n <= core_reset_sync_n;
    core_reset_n <= core_reset_stage_n;
    tile_reset_n <= {8{core_reset_n}};
  end

  // Scan chains are stitched after placement. Each tile's four chains are
  // joined here into the chain of its scan_in pin, and the register chains
  // of the top are added behind them.
  logic [3:0] tile_scan_out [8];

  // The chain ends (each tile's last chain and the APB chain's input) stay
  // open until the stitching script connects them.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] tile_chain_end;
  logic       apb_chain_in;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar tile = 0; tile < 8; tile++) begin : g_chain_end
    assign tile_chain_end[tile] = tile_scan_out[tile][3];
  end

  assign apb_chain_in = scan_in[8];
  assign scan_out = 9'd0;

  // APB register block
  logic              start_request;
  logic              core_ack;
  logic              core_busy;
  logic              core_finished;
  logic              core_error;
  logic              core_alive;
  logic [1:0]        core_error_code;
  logic [31:0]       accum_cycles;
  logic [31:0]       array_beats;
  logic [31:0]       saturation_count;
  logic [2:0]        clipped_count;
  logic [7:0]        apb_layer_mode;
  logic [19:0]       apb_block_shape;
  logic [31:0]       apb_block_count;
  logic [31:0]       apb_vector_shape;
  logic [31:0]       apb_vector_param;
  logic [32*22-1:0]  apb_channel_param;

  apb_registers #(
    .ROWS(ROWS)
  ) u_apb (
    .apb_clk        (apb_clk),
    .reset_n        (apb_reset_n),
    .port_enable    (apb_port_enable),
    .test_enable    (test_enable),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .read_data      (apb_prdata),
    .pready         (apb_pready),
    .read_error     (apb_pslverr),
    .irq            (irq),
    .start_request  (start_request),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_finished  (core_finished),
    .core_error     (core_error),
    .core_alive     (core_alive),
    .core_error_code(core_error_code),
    .accum_cycles   (accum_cycles),
    .array_beats    (array_beats),
    .saturation_count(saturation_count),
    .layer_mode     (apb_layer_mode),
    .block_shape    (apb_block_shape),
    .block_count    (apb_block_count),
    .vector_shape   (apb_vector_shape),
    .vector_param   (apb_vector_param),
    .channel_param  (apb_channel_param)
  );

  // Layer control
  logic [1:0]        layer_kind;
  logic              act_int13;
  logic              wt_hp8;
  logic              out_int13;
  logic [1:0]        function_sel;
  logic              two_groups;
  logic [7:0]        block_width;
  logic [1:0]        taps_x;
  logic [1:0]        taps_y;
  logic [15:0]       fill_count;
  logic [15:0]       block_count;
  logic [31:0]       vector_shape;
  logic [31:0]       vector_param;
  logic [32*22-1:0]  channel_param;
  logic [7:0]        block_pixels;
  logic [7:0]        row_words;
  logic [8:0]        fill_words;
  logic [3:0]        pass_count;
  logic              conv_start;
  logic              vector_start;
  logic              load_start;
  logic              stop;
  logic              load_error;
  logic [1:0]        load_error_code;
  logic              store_last_taken;
  logic              vector_done;
  logic              store_empty;
  logic              vector_busy;

  logic              beat_valid;
  logic              beat_bank;
  logic [7:0]        beat_address;
  logic              beat_swap;
  logic              beat_write_only;
  logic [6:0]        beat_psum_address;
  logic              beat_block_first;
  logic              beat_block_last;

  layer_control u_control (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .test_enable     (test_enable),
    .start_request   (start_request),
    .ack             (core_ack),
    .busy            (core_busy),
    .finished        (core_finished),
    .error           (core_error),
    .alive           (core_alive),
    .error_code      (core_error_code),
    .layer_mode_in   (apb_layer_mode),
    .block_shape_in  (apb_block_shape),
    .block_count_in  (apb_block_count),
    .vector_shape_in (apb_vector_shape),
    .vector_param_in (apb_vector_param),
    .channel_param_in(apb_channel_param),
    .layer_kind      (layer_kind),
    .act_int13       (act_int13),
    .wt_hp8          (wt_hp8),
    .out_int13       (out_int13),
    .function_sel    (function_sel),
    .two_groups      (two_groups),
    .block_width     (block_width),
    .taps_x          (taps_x),
    .taps_y          (taps_y),
    .fill_count      (fill_count),
    .block_count     (block_count),
    .vector_shape    (vector_shape),
    .vector_param    (vector_param),
    .channel_param   (channel_param),
    .block_pixels    (block_pixels),
    .row_words       (row_words),
    .fill_words      (fill_words),
    .pass_count      (pass_count),
    .conv_start      (conv_start),
    .vector_start    (vector_start),
    .load_start      (load_start),
    .stop            (stop),
    .load_error      (load_error),
    .load_error_code (load_error_code),
    .store_last_taken(store_last_taken),
    .vector_done     (vector_done),
    .store_empty     (store_empty),
    .engine_busy     (vector_busy),
    .beat_issued     (beat_valid),
    .block_first     (beat_block_first),
    .block_last      (beat_block_last),
    .accum_cycles    (accum_cycles),
    .array_beats     (array_beats),
    .clipped_count   (clipped_count),
    .saturation_count(saturation_count)
  );

  // Load link
  logic          load_accepting;
  logic          load_skid_ready;
  logic          load_head_valid;
  logic [256:0]  load_head;
  logic          load_head_pop;

  input_skid_buffer #(
    .WIDTH(257)
  ) u_load_skid (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .in_valid (dma_ld_valid & load_accepting & core_port_enable),
    .in_ready (load_skid_ready),
    .in_data  ({dma_ld_last, dma_ld_data}),
    .out_valid(load_head_valid),
    .out_ready(load_head_pop),
    .out_data (load_head)
  );

  // The asynchronously asserted synchronizer output takes ready down as
  // soon as the core reset is asserted.
  assign dma_ld_ready = load_skid_ready & load_accepting & core_port_enable;

  // Load engine
  logic [1:0]    act_write_enable;
  logic [7:0]    act_write_address;
  logic [127:0]  act_write_data;
  logic [1:0]    wt_write_enable;
  logic [7:0]    wt_write_address;
  logic [63:0]   wt_write_data;
  logic [1:0]    act_full;
  logic [17:0]   act_fill_words;
  logic [1:0]    act_release;
  logic [1:0]    sequencer_act_release;
  logic [1:0]    vector_act_release;
  logic [17:0]   wt_words_done;
  logic [1:0]    wt_release;
  logic          feeder_waiting;
  logic          feeder_bank;
  logic          feeder_read;

  assign act_release = sequencer_act_release | vector_act_release;

  load_engine u_load (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .start            (load_start),
    .stop             (stop),
    .conv_layer       (layer_kind == 2'd0),
    .act_int13        (act_int13),
    .fill_count       (fill_count),
    .block_count      (block_count),
    .fill_words       (fill_words),
    .pass_count       (pass_count),
    .vector_shape     (vector_shape),
    .accepting        (load_accepting),
    .pin_taken        (dma_ld_valid & dma_ld_ready),
    .pin_last_taken   (dma_ld_valid & dma_ld_ready & dma_ld_last),
    .head_valid       (load_head_valid),
    .head_data        (load_head[255:0]),
    .head_last        (load_head[256]),
    .head_pop         (load_head_pop),
    .act_write_enable (act_write_enable),
    .act_write_address(act_write_address),
    .act_write_data   (act_write_data),
    .wt_write_enable  (wt_write_enable),
    .wt_write_address (wt_write_address),
    .wt_write_data    (wt_write_data),
    .act_full         (act_full),
    .act_fill_words   (act_fill_words),
    .act_release      (act_release),
    .wt_words_done      (wt_words_done),
    .wt_release         (wt_release),
    .feeder_waiting     (feeder_waiting),
    .feeder_bank        (feeder_bank),
    .feeder_read        (feeder_read),
    .error            (load_error),
    .error_code       (load_error_code)
  );

  // Convolution sequencer
  logic weights_ready;
  logic drain_read_done;

  conv_sequencer u_sequencer (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .start            (conv_start),
    .stop             (stop),
    .block_width      (block_width),
    .block_pixels     (block_pixels),
    .row_words        (row_words),
    .taps_x           (taps_x),
    .taps_y           (taps_y),
    .two_groups       (two_groups),
    .fill_count       (fill_count),
    .block_count      (block_count),
    .act_full         (act_full),
    .act_release      (sequencer_act_release),
    .weights_ready    (weights_ready),
    .drain_read_done  (drain_read_done),
    .beat_valid       (beat_valid),
    .beat_bank        (beat_bank),
    .beat_address     (beat_address),
    .beat_swap        (beat_swap),
    .beat_write_only  (beat_write_only),
    .beat_psum_address(beat_psum_address),
    .beat_block_first (beat_block_first),
    .beat_block_last  (beat_block_last)
  );

  // Activation banks and feeder
  logic [1:0]    act_bank_enable;
  logic [1:0]    act_bank_write;
  logic [15:0]   act_bank_address;
  logic [255:0]  act_bank_read_data;
  logic          vector_act_read_enable;
  logic          vector_act_read_bank;
  logic [7:0]    vector_act_read_address;
  logic [127:0]  vector_act_read_data;
  logic          tile_act_valid;
  logic [127:0]  tile_act_data;
  logic          tile_act_int13;
  logic          tile_act_hp8;
  logic          tile_wt_swap;
  logic          hub_valid;
  logic          hub_write_only;
  logic [6:0]    hub_psum_address;
  logic          hub_block_last;

  activation_sram u_act_bank_0 (
    .clock       (core_clk),
    .enable      (act_bank_enable[0]),
    .write_enable(act_bank_write[0]),
    .address     (act_bank_address[8*0 +: 8]),
    .write_data  (act_write_data),
    .read_data   (act_bank_read_data[128*0 +: 128])
  );

  activation_sram u_act_bank_1 (
    .clock       (core_clk),
    .enable      (act_bank_enable[1]),
    .write_enable(act_bank_write[1]),
    .address     (act_bank_address[8*1 +: 8]),
    .write_data  (act_write_data),
    .read_data   (act_bank_read_data[128*1 +: 128])
  );

  activation_feeder u_act_feeder (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .test_enable        (test_enable),
    .act_int13          (act_int13),
    .wt_hp8             (wt_hp8),
    .beat_valid         (beat_valid),
    .beat_bank          (beat_bank),
    .beat_address       (beat_address),
    .beat_swap          (beat_swap),
    .beat_write_only    (beat_write_only),
    .beat_psum_address  (beat_psum_address),
    .beat_block_last    (beat_block_last),
    .vector_read_enable (vector_act_read_enable),
    .vector_read_bank   (vector_act_read_bank),
    .vector_read_address(vector_act_read_address),
    .vector_read_data   (vector_act_read_data),
    .write_enable       (act_write_enable),
    .write_address      (act_write_address),
    .bank_enable        (act_bank_enable),
    .bank_write         (act_bank_write),
    .bank_address       (act_bank_address),
    .bank_read_data     (act_bank_read_data),
    .tile_act_valid     (tile_act_valid),
    .tile_act_data      (tile_act_data),
    .tile_act_int13     (tile_act_int13),
    .tile_act_hp8       (tile_act_hp8),
    .tile_wt_swap       (tile_wt_swap),
    .hub_valid          (hub_valid),
    .hub_write_only     (hub_write_only),
    .hub_psum_address   (hub_psum_address),
    .hub_block_last     (hub_block_last)
  );

  // Weight banks and feeder
  logic [1:0]    wt_bank_enable;
  logic [1:0]    wt_bank_write;
  logic [15:0]   wt_bank_address;
  logic [127:0]  wt_bank_read_data;
  logic [7:0]    tile_wt_valid;
  logic [1:0]    tile_wt_addr;
  logic [63:0]   tile_wt_data;

  weight_sram u_wt_bank_0 (
    .clock       (core_clk),
    .enable      (wt_bank_enable[0]),
    .write_enable(wt_bank_write[0]),
    .address     (wt_bank_address[8*0 +: 8]),
    .write_data  (wt_write_data),
    .read_data   (wt_bank_read_data[64*0 +: 64])
  );

  weight_sram u_wt_bank_1 (
    .clock       (core_clk),
    .enable      (wt_bank_enable[1]),
    .write_enable(wt_bank_write[1]),
    .address     (wt_bank_address[8*1 +: 8]),
    .write_data  (wt_write_data),
    .read_data   (wt_bank_read_data[64*1 +: 64])
  );

  weight_feeder u_wt_feeder (
    .core_clk      (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (test_enable),
    .start         (conv_start),
    .stop          (stop),
    .fill_count    (fill_count),
    .block_count   (block_count),
    .pass_count    (pass_count),
    .wt_words_done      (wt_words_done),
    .wt_release         (wt_release),
    .waiting            (feeder_waiting),
    .target_bank        (feeder_bank),
    .bank_read          (feeder_read),
    .swap_issued   (beat_valid & beat_swap),
    .weights_ready (weights_ready),
    .write_enable  (wt_write_enable),
    .write_address (wt_write_address),
    .write_data    (wt_write_data),
    .bank_enable   (wt_bank_enable),
    .bank_write    (wt_bank_write),
    .bank_address  (wt_bank_address),
    .bank_read_data(wt_bank_read_data),
    .tile_wt_valid (tile_wt_valid),
    .tile_wt_addr  (tile_wt_addr),
    .tile_wt_data  (tile_wt_data)
  );

  // Tiles
  logic [7:0]      tile_psum_valid;
  logic [8*64-1:0] tile_psum_data;

  mac_tile u_tile_0 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out  (tile_scan_out[0]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[0]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[0]),
    .psum_data (tile_psum_data[64*0 +: 64])
  );

  mac_tile u_tile_1 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out  (tile_scan_out[1]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[1]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[1]),
    .psum_data (tile_psum_data[64*1 +: 64])
  );

  mac_tile u_tile_2 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out  (tile_scan_out[2]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[2]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[2]),
    .psum_data (tile_psum_data[64*2 +: 64])
  );

  mac_tile u_tile_3 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out  (tile_scan_out[3]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[3]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[3]),
    .psum_data (tile_psum_data[64*3 +: 64])
  );

  mac_tile u_tile_4 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out  (tile_scan_out[4]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[4]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[4]),
    .psum_data (tile_psum_data[64*4 +: 64])
  );

  mac_tile u_tile_5 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out  (tile_scan_out[5]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[5]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[5]),
    .psum_data (tile_psum_data[64*5 +: 64])
  );

  mac_tile u_tile_6 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[6]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out  (tile_scan_out[6]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[6]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[6]),
    .psum_data (tile_psum_data[64*6 +: 64])
  );

  mac_tile u_tile_7 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[7]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out  (tile_scan_out[7]),
    .act_valid (tile_act_valid),
    .act_data  (tile_act_data),
    .act_int13 (tile_act_int13),
    .act_hp8   (tile_act_hp8),
    .wt_swap   (tile_wt_swap),
    .wt_valid  (tile_wt_valid[7]),
    .wt_addr   (tile_wt_addr),
    .wt_data   (tile_wt_data),
    .psum_valid(tile_psum_valid[7]),
    .psum_data (tile_psum_data[64*7 +: 64])
  );

  // Partial-sum banks and their read-modify-write units
  logic            psum_read_request;
  logic [6:0]      psum_read_address;
  logic            psum_clear_stored;
  logic            psum_write_request;
  logic [6:0]      psum_write_address;
  logic            drain_start;
  logic [7:0]      drain_read_enable;
  logic [6:0]      drain_read_address;
  logic [7:0]      psum_bank_read_enable;
  logic [8*7-1:0]  psum_bank_read_address;
  logic [8*64-1:0] psum_bank_read_data;
  logic [7:0]      psum_bank_write_enable;
  logic [8*7-1:0]  psum_bank_write_address;
  logic [8*64-1:0] psum_bank_write_data;

  psum_schedule u_psum_schedule (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .hub_valid       (hub_valid),
    .hub_write_only  (hub_write_only),
    .hub_psum_address(hub_psum_address),
    .hub_block_last  (hub_block_last),
    .read_request    (psum_read_request),
    .read_address    (psum_read_address),
    .clear_stored    (psum_clear_stored),
    .write_request   (psum_write_request),
    .write_address   (psum_write_address),
    .drain_start     (drain_start)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : g_rmw
    psum_rmw u_rmw (
      .core_clk          (core_clk),
      .reset_n           (core_reset_n),
      .read_request      (psum_read_request),
      .read_address      (psum_read_address),
      .clear_stored      (psum_clear_stored),
      .write_request     (psum_write_request),
      .write_address     (psum_write_address),
      .drain_read_enable (drain_read_enable[tile]),
      .drain_read_address(drain_read_address),
      .tile_psum_valid   (tile_psum_valid[tile]),
      .tile_psum_data    (tile_psum_data[64*tile +: 64]),
      .bank_read_enable  (psum_bank_read_enable[tile]),
      .bank_read_address (psum_bank_read_address[7*tile +: 7]),
      .bank_read_data    (psum_bank_read_data[64*tile +: 64]),
      .bank_write_enable (psum_bank_write_enable[tile]),
      .bank_write_address(psum_bank_write_address[7*tile +: 7]),
      .bank_write_data   (psum_bank_write_data[64*tile +: 64])
    );
  end

  psum_regfile u_psum_bank_0 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[0]),
    .read_address (psum_bank_read_address[7*0 +: 7]),
    .read_data    (psum_bank_read_data[64*0 +: 64]),
    .write_enable (psum_bank_write_enable[0]),
    .write_address(psum_bank_write_address[7*0 +: 7]),
    .write_data   (psum_bank_write_data[64*0 +: 64])
  );

  psum_regfile u_psum_bank_1 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[1]),
    .read_address (psum_bank_read_address[7*1 +: 7]),
    .read_data    (psum_bank_read_data[64*1 +: 64]),
    .write_enable (psum_bank_write_enable[1]),
    .write_address(psum_bank_write_address[7*1 +: 7]),
    .write_data   (psum_bank_write_data[64*1 +: 64])
  );

  psum_regfile u_psum_bank_2 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[2]),
    .read_address (psum_bank_read_address[7*2 +: 7]),
    .read_data    (psum_bank_read_data[64*2 +: 64]),
    .write_enable (psum_bank_write_enable[2]),
    .write_address(psum_bank_write_address[7*2 +: 7]),
    .write_data   (psum_bank_write_data[64*2 +: 64])
  );

  psum_regfile u_psum_bank_3 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[3]),
    .read_address (psum_bank_read_address[7*3 +: 7]),
    .read_data    (psum_bank_read_data[64*3 +: 64]),
    .write_enable (psum_bank_write_enable[3]),
    .write_address(psum_bank_write_address[7*3 +: 7]),
    .write_data   (psum_bank_write_data[64*3 +: 64])
  );

  psum_regfile u_psum_bank_4 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[4]),
    .read_address (psum_bank_read_address[7*4 +: 7]),
    .read_data    (psum_bank_read_data[64*4 +: 64]),
    .write_enable (psum_bank_write_enable[4]),
    .write_address(psum_bank_write_address[7*4 +: 7]),
    .write_data   (psum_bank_write_data[64*4 +: 64])
  );

  psum_regfile u_psum_bank_5 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[5]),
    .read_address (psum_bank_read_address[7*5 +: 7]),
    .read_data    (psum_bank_read_data[64*5 +: 64]),
    .write_enable (psum_bank_write_enable[5]),
    .write_address(psum_bank_write_address[7*5 +: 7]),
    .write_data   (psum_bank_write_data[64*5 +: 64])
  );

  psum_regfile u_psum_bank_6 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[6]),
    .read_address (psum_bank_read_address[7*6 +: 7]),
    .read_data    (psum_bank_read_data[64*6 +: 64]),
    .write_enable (psum_bank_write_enable[6]),
    .write_address(psum_bank_write_address[7*6 +: 7]),
    .write_data   (psum_bank_write_data[64*6 +: 64])
  );

  psum_regfile u_psum_bank_7 (
    .clock        (core_clk),
    .read_enable  (psum_bank_read_enable[7]),
    .read_address (psum_bank_read_address[7*7 +: 7]),
    .read_data    (psum_bank_read_data[64*7 +: 64]),
    .write_enable (psum_bank_write_enable[7]),
    .write_address(psum_bank_write_address[7*7 +: 7]),
    .write_data   (psum_bank_write_data[64*7 +: 64])
  );

  // Vector engine
  logic          store_valid;
  logic          store_ready;
  logic [127:0]  store_data;
  logic          store_last;
  logic          store_skid_ready;

  vector_engine u_vector (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .layer_kind      (layer_kind),
    .out_int13       (out_int13),
    .act_int13       (act_int13),
    .function_sel    (function_sel),
    .two_groups      (two_groups),
    .block_pixels    (block_pixels),
    .block_count     (block_count),
    .channel_param   (channel_param),
    .vector_shape    (vector_shape),
    .vector_param    (vector_param),
    .drain_start     (drain_start),
    .drain_read_done (drain_read_done),
    .psum_read_en    (drain_read_enable),
    .psum_read_addr  (drain_read_address),
    .psum_read_data  (psum_bank_read_data),
    .vector_start    (vector_start),
    .vector_done     (vector_done),
    .act_bank_full   (act_full),
    .act_fill_words  (act_fill_words),
    .act_bank_release(vector_act_release),
    .act_read_en     (vector_act_read_enable),
    .act_read_bank   (vector_act_read_bank),
    .act_read_addr   (vector_act_read_address),
    .act_read_data   (vector_act_read_data),
    .store_valid     (store_valid),
    .store_ready     (store_ready),
    .store_data      (store_data),
    .store_last      (store_last),
    .clipped_count   (clipped_count),
    .busy            (vector_busy)
  );

  // Store link. After an error the engine's next beat is refused and a beat
  // that waits behind the one on the link is dropped, so no beat is started.
  logic store_out_valid;
  logic store_out_last;

  assign store_ready = store_skid_ready & ~stop;
  assign store_last_taken = store_valid & store_ready & store_last;

  output_skid_buffer #(
    .WIDTH(129)
  ) u_store_skid (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .flush    (stop),
    .in_valid (store_valid & ~stop),
    .in_ready (store_skid_ready),
    .in_data  ({store_last, store_data}),
    .out_valid(store_out_valid),
    .out_ready(dma_st_ready),
    .out_data ({store_out_last, dma_st_data})
  );

  assign store_empty = ~store_out_valid;

  // The asynchronously asserted synchronizer output takes valid down as
  // soon as the core reset is asserted.
  assign dma_st_valid = store_out_valid & core_port_enable;

  // Qualify last with valid, because the head's data register has no reset
  // and last is a control output that must be known after reset.
  assign dma_st_last = store_out_last & dma_st_valid;

endmodule

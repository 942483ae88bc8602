// APB register block

module apb_registers #(
  parameter int ROWS = 16
) (
  input  logic              apb_clk,
  input  logic              reset_n,
  input  logic              port_enable,
  input  logic              test_enable,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       read_data,
  output logic              pready,
  output logic              read_error,
  output logic              irq,

  output logic              start_request,
  input  logic              core_ack,
  input  logic              core_busy,
  input  logic              core_finished,
  input  logic              core_error,
  input  logic              core_alive,
  input  logic [1:0]        core_error_code,
  input  logic [31:0]       accum_cycles,
  input  logic [31:0]       array_beats,
  input  logic [31:0]       saturation_count,

  output logic [7:0]        layer_mode,
  output logic [19:0]       block_shape,
  output logic [31:0]       block_count,
  output logic [31:0]       vector_shape,
  output logic [31:0]       vector_param,
  output logic [32*22-1:0]  channel_param
);

  localparam logic [9:0] INDEX_CTRL         = 10'd0;
  localparam logic [9:0] INDEX_STATUS       = 10'd1;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'd2;
  localparam logic [9:0] INDEX_CONFIG       = 10'd3;
  localparam logic [9:0] INDEX_ACCUM_CYCLES = 10'd4;
  localparam logic [9:0] INDEX_ARRAY_BEATS  = 10'd5;
  localparam logic [9:0] INDEX_SAT_COUNT    = 10'd6;
  localparam logic [9:0] INDEX_LAYER_MODE   = 10'd16;
  localparam logic [9:0] INDEX_BLOCK_SHAPE  = 10'd17;
  localparam logic [9:0] INDEX_BLOCK_COUNT  = 10'd18;
  localparam logic [9:0] INDEX_VECTOR_SHAPE = 10'd19;
  localparam logic [9:0] INDEX_VECTOR_PARAM = 10'd20;
  localparam logic [9:0] INDEX_CHANNEL      = 10'd32;

  logic        ack_synced;
  logic        busy_synced;
  logic        busy_seen;
  logic        error_synced;
  logic        error;
  logic        ready;
  logic        alive_synced;
  logic        core_reset;
  logic        busy;
  logic        done;
  logic [1:0]  irq_enable;
  logic [1:0]  error_code;
  logic [9:0]  index;
  logic        access;
  logic        known;
  logic        read_only;
  logic        descriptor;
  logic        refused;
  logic        write;
  logic        start_write;
  logic        done_clear;
  logic        done_set;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] prdata;
  logic        pslverr;

  // Bring the core's state over
  synchronizer u_sync_ack (
    .clock   (apb_clk),
    .data_in (core_ack),
    .data_out(ack_synced)
  );

  synchronizer u_sync_busy (
    .clock   (apb_clk),
    .data_in (core_busy),
    .data_out(busy_synced)
  );

  synchronizer u_sync_error (
    .clock   (apb_clk),
    .data_in (core_error),
    .data_out(error_synced)
  );

  synchronizer u_sync_alive (
    .clock   (apb_clk),
    .data_in (core_alive),
    .data_out(alive_synced)
  );

  assign core_reset = ~alive_synced;

  // Keep the synchronized busy level for one more cycle, so that BUSY falls
  // at the edge at which DONE is set
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy_synced;
    end
  end

  assign busy = start_request | ack_synced | busy_synced | busy_seen;

  // Load the code as the synchronized error level rises and hold it until
  // the level falls. The core sets the code with its error level and keeps
  // both until a core reset, so the code is stable when it is loaded, and
  // STATUS shows the flag and the code together.
  always_ff @(posedge apb_clk) begin
    error <= error_synced;
    if (!error_synced) begin
      error_code <= 2'd0;
    end else if (!error) begin
      error_code <= core_error_code;
    end
  end

  // Decode the access in its first cycle
  // The byte lanes of the address are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] byte_offset;
  // verilator lint_on UNUSEDSIGNAL

  assign byte_offset = paddr[1:0];
  assign index = paddr[11:2];
  assign access = psel & penable & ~ready;

  always_comb begin
    known = 1'b0;
    read_only = 1'b0;
    descriptor = 1'b0;
    case (index)
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_IRQ_ENABLE: known = 1'b1;
      INDEX_CONFIG,
      INDEX_ACCUM_CYCLES,
      INDEX_ARRAY_BEATS: begin
        known = 1'b1;
        read_only = 1'b1;
      end
      INDEX_LAYER_MODE,
      INDEX_BLOCK_SHAPE,
      INDEX_BLOCK_COUNT,
      INDEX_VECTOR_SHAPE,
      INDEX_VECTOR_PARAM: begin
        known = 1'b1;
        descriptor = 1'b1;
      end
      default: begin
        known = index[9:5] == 5'd1;
        descriptor = index[9:5] == 5'd1;
      end
    endcase
  end

  assign refused = ~known
                 | (pwrite & read_only)
                 | (pwrite & busy & (descriptor | (index == INDEX_CTRL)));
  assign write = access & pwrite & ~refused;
  assign start_write = write & (index == INDEX_CTRL) & pwdata[0];
  assign done_clear = write & (index == INDEX_STATUS) & pwdata[1];

  // Set DONE as the busy level falls after a layer that ended without error.
  // The core's finished level is stable from before its busy level falls
  // until the next start, and it is 0 after a core reset.
  assign done_set = busy_seen & ~busy_synced & core_finished & ~core_reset;

  // Complete every access after one wait state
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      ready <= access;
      if (access) begin
        pslverr <= refused;
        prdata <= (pwrite | refused) ? 32'd0 : read_value;
      end
    end
  end

  // The asynchronously asserted synchronizer output takes pready down as
  // soon as the APB reset is asserted, so that no access completes in it
  assign pready = ready & port_enable;

  // Hand the start over to the core
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      start_request <= 1'b0;
    end else if (core_reset) begin
      start_request <= 1'b0;
    end else if (start_request & ack_synced) begin
      start_request <= 1'b0;
    end else if (start_write) begin
      start_request <= 1'b1;
    end
  end

  // Keep the status and the interrupt
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      if (done_set) begin
        done <= 1'b1;
      end else if (done_clear) begin
        done <= 1'b0;
      end
      if (write & (index == INDEX_IRQ_ENABLE)) begin
        irq_enable <= pwdata[1:0];
      end
      irq <= (done & irq_enable[0]) | (error & irq_enable[1]);
    end
  end

  // Store the descriptor behind one clock gate per register
  logic [36:0] descriptor_enable;
  logic [36:0] descriptor_clock;

  assign descriptor_enable[0] = write & (index == INDEX_LAYER_MODE);
  assign descriptor_enable[1] = write & (index == INDEX_BLOCK_SHAPE);
  assign descriptor_enable[2] = write & (index == INDEX_BLOCK_COUNT);
  assign descriptor_enable[3] = write & (index == INDEX_VECTOR_SHAPE);
  assign descriptor_enable[4] = write & (index == INDEX_VECTOR_PARAM);

  for (genvar channel = 0; channel < 32; channel++) begin : g_channel_enable
    assign descriptor_enable[5 + channel] = write & (index == INDEX_CHANNEL + 10'(channel));
  end

  for (genvar register = 0; register < 37; register++) begin : g_descriptor_gate
    clock_gate u_gate (
      .clock      (apb_clk),
      .enable     (descriptor_enable[register]),
      .test_enable(test_enable),
      .gated_clock(descriptor_clock[register])
    );
  end

  always_ff @(posedge descriptor_clock[0]) begin
    layer_mode <= pwdata[7:0];
  end

  always_ff @(posedge descriptor_clock[1]) begin
    block_shape <= pwdata[19:0];
  end

  always_ff @(posedge descriptor_clock[2]) begin
    block_count <= pwdata;
  end

  always_ff @(posedge descriptor_clock[3]) begin
    vector_shape <= pwdata;
  end

  always_ff @(posedge descriptor_clock[4]) begin
    vector_param <= pwdata;
  end

  for (genvar channel = 0; channel < 32; channel++) begin : g_channel
    logic [21:0] value;

    always_ff @(posedge descriptor_clock[5 + channel]) begin
      value <= pwdata[21:0];
    end

    assign channel_param[22*channel +: 22] = value;
  end

  // Select the read value
  assign status_value = {23'd0, core_reset, 2'd0, error_code, 1'b0, error, done, busy};

  // The counters are read directly from the core. They are frozen while
  // BUSY and CORE_RESET are 0, and while either is 1 the read returns 0 so
  // that no moving value is sampled.
  always_comb begin
    case (index)
      INDEX_STATUS:       read_value = status_value;
      INDEX_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
      INDEX_CONFIG:       read_value = 32'(ROWS);
      INDEX_ACCUM_CYCLES: read_value = (busy | core_reset) ? 32'd0 : accum_cycles;
      INDEX_ARRAY_BEATS:  read_value = (busy | core_reset) ? 32'd0 : array_beats;
      INDEX_LAYER_MODE:   read_value = {24'd0, layer_mode};
      INDEX_BLOCK_SHAPE:  read_value = {12'd0, block_shape};
      INDEX_BLOCK_COUNT:  read_value = block_count;
      INDEX_VECTOR_SHAPE: read_value = vector_shape;
      INDEX_VECTOR_PARAM: read_value = vector_param;
      default:            read_value = (index[9:5] == 5'd1) ? {10'd0, channel_param[22*index[4:0] +: 22]} : 32'd0;
    endcase
  end

  // Read SAT_COUNT beside the register multiplexer
  // The decode above still refuses the address, so its read completes with
  // 0 in prdata and 1 in pslverr, and this path adds the count and clears
  // the error. That keeps the multiplexer and its registers as they were.
  logic        saturation_read;
  logic [31:0] saturation_value;

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      saturation_read <= 1'b0;
      saturation_value <= 32'd0;
    end else begin
      saturation_read <= access & ~pwrite & (index == INDEX_SAT_COUNT);
      saturation_value <= (access & ~pwrite & ~busy & ~core_reset & (index == INDEX_SAT_COUNT)) ? saturation_count : 32'd0;
    end
  end

  assign read_data = prdata | saturation_value;
  assign read_error = pslverr & ~saturation_read;

endmodule

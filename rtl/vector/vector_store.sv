// Vector engine output packer

module vector_store (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              out_int13,
  input  logic              vector_layer,

  input  logic              group_valid,
  input  logic [3:0]        group_mask,
  input  logic [3:0][15:0]  group_result,
  input  logic              group_last,
  input  logic              group_final,
  output logic              advance,

  output logic              store_valid,
  input  logic              store_ready,
  output logic [127:0]      store_data,
  output logic              store_last,
  output logic              vector_done,
  output logic              busy
);

  logic [1:0] held;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] position;
  logic       beat_end;
  logic       pop;

  assign advance = (held != 2'd2);
  assign beat_end = group_last | (position == (out_int13 ? 2'd1 : 2'd3));
  assign pop = store_valid & store_ready;

  // Masked lanes give zero
  logic [3:0][15:0] lane_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign lane_value[lane] = group_mask[lane] ? group_result[lane] : 16'd0;
  end

  // Chunk k is 32 bits of the beat: one group in INT8, half a group in INT13
  logic [3:0][31:0] chunk_data;
  logic [3:0]       chunk_write;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
    logic selected;

    assign selected = out_int13 ? (position == 2'(chunk / 2)) : (position == 2'(chunk));
    assign chunk_write[chunk] = group_valid & (selected | (position == 2'd0));

    always_comb begin
      if (!selected) begin
        chunk_data[chunk] = 32'd0;
      end else if (!out_int13) begin
        chunk_data[chunk] = {lane_value[3][7:0], lane_value[2][7:0], lane_value[1][7:0], lane_value[0][7:0]};
      end else if (chunk % 2 == 0) begin
        chunk_data[chunk] = {lane_value[1], lane_value[0]};
      end else begin
        chunk_data[chunk] = {lane_value[3], lane_value[2]};
      end
    end
  end

  // Two beat entries, each assembled in place
  logic [1:0][127:0] entry;
  logic [1:0]        entry_last;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk_register
      logic chunk_clock;

      clock_gate u_chunk_gate (
        .clock      (core_clk),
        .enable     (chunk_write[chunk] & (write_pointer == 1'(index))),
        .test_enable(test_enable),
        .gated_clock(chunk_clock)
      );

      logic [31:0] content;

      always_ff @(posedge chunk_clock) begin
        content <= chunk_data[chunk];
      end

      assign entry[index][32*chunk +: 32] = content;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      position <= 2'd0;
      entry_last <= 2'd0;
      vector_done <= 1'b0;
    end else begin
      held <= held + 2'(group_valid & beat_end) - 2'(pop);
      if (group_valid) begin
        position <= beat_end ? 2'd0 : position + 2'd1;
        if (beat_end) begin
          write_pointer <= ~write_pointer;
          entry_last[write_pointer] <= group_final;
        end
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      vector_done <= pop & store_last & vector_layer;
    end
  end

  assign store_valid = (held != 2'd0);
  assign store_data = entry[read_pointer];
  assign store_last = store_valid & entry_last[read_pointer];
  assign busy = store_valid | (position != 2'd0);

endmodule

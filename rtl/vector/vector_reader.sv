// Vector engine bank reader

module vector_reader (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          drain_start,
  input  logic          vector_start,
  input  logic [7:0]    drain_words,
  input  logic [15:0]   reduction_count,
  input  logic [5:0]    fill_count,
  input  logic [8:0]    last_fill_words,

  output logic          drain_read_done,
  output logic [7:0]    psum_read_en,
  output logic [6:0]    psum_read_addr,
  input  logic [511:0]  psum_read_data,

  input  logic [1:0]    act_bank_full,
  output logic [1:0]    act_bank_release,
  output logic          act_read_en,
  output logic          act_read_bank,
  output logic [7:0]    act_read_addr,
  input  logic [127:0]  act_read_data,

  input  logic          word_pop,
  output logic          word_valid,
  output logic [127:0]  word_data,
  output logic          busy
);

  // Read credits: words in flight plus words held
  logic [1:0] reserved;
  logic       credit;

  assign credit = (reserved != 2'd2) | word_pop;

  // Drain reads: four sums a cycle, address by address
  logic       draining;
  logic [6:0] drain_address;
  logic [1:0] drain_pair;
  logic       drain_issue;
  logic       drain_final;

  assign drain_issue = draining & credit;
  assign drain_final = (8'(drain_address) == drain_words - 8'd1) & (drain_pair == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_address <= 7'd0;
      drain_pair <= 2'd0;
    end else if (drain_start) begin
      draining <= 1'b1;
      drain_address <= 7'd0;
      drain_pair <= 2'd0;
    end else if (drain_issue) begin
      drain_pair <= drain_pair + 2'd1;
      if (drain_pair == 2'd3) begin
        drain_address <= drain_address + 7'd1;
      end
      if (drain_final) begin
        draining <= 1'b0;
      end
    end
  end

  assign psum_read_en = drain_issue ? (8'b11 << {drain_pair, 1'b0}) : 8'd0;
  assign psum_read_addr = drain_address;

  // Vector reads: visits of one fill each, in load order
  logic        streaming;
  logic        visiting;
  logic [15:0] reduction;
  logic [4:0]  fill;
  logic        sweep;
  logic        repeat_pass;
  logic [7:0]  word;
  logic        bank;
  logic [1:0]  stale;
  logic        single_fill;
  logic [8:0]  visit_words;
  logic        visit_open;
  logic        act_issue;
  logic        pass_end;
  logic        visit_end;
  logic        layer_end;

  assign single_fill = (fill_count == 6'd1);
  assign visit_words = (6'(fill) == fill_count - 6'd1) ? last_fill_words : 9'd256;
  assign visit_open = streaming & ~visiting & act_bank_full[bank] & ~stale[bank];
  assign act_issue = (visiting | visit_open) & credit;
  assign pass_end = (9'(word) == visit_words - 9'd1);
  assign visit_end = pass_end & (~single_fill | repeat_pass);
  assign layer_end = visit_end & (reduction == reduction_count - 16'd1) & (single_fill | (sweep & (6'(fill) == fill_count - 6'd1)));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      visiting <= 1'b0;
      reduction <= 16'd0;
      fill <= 5'd0;
      sweep <= 1'b0;
      repeat_pass <= 1'b0;
      word <= 8'd0;
      bank <= 1'b0;
    end else if (vector_start) begin
      streaming <= 1'b1;
      visiting <= 1'b0;
      reduction <= 16'd0;
      fill <= 5'd0;
      sweep <= 1'b0;
      repeat_pass <= 1'b0;
      word <= 8'd0;
      bank <= 1'b0;
    end else if (act_issue) begin
      visiting <= ~visit_end;
      word <= pass_end ? 8'd0 : word + 8'd1;
      if (pass_end & single_fill) begin
        repeat_pass <= ~repeat_pass;
      end
      if (visit_end) begin
        bank <= ~bank;
        if (single_fill) begin
          reduction <= reduction + 16'd1;
        end else if (6'(fill) == fill_count - 6'd1) begin
          fill <= 5'd0;
          sweep <= ~sweep;
          if (sweep) begin
            reduction <= reduction + 16'd1;
          end
        end else begin
          fill <= fill + 5'd1;
        end
      end
      if (layer_end) begin
        streaming <= 1'b0;
      end
    end
  end

  assign act_read_en = act_issue;
  assign act_read_bank = bank;
  assign act_read_addr = word;

  // Track reads to their data: one cycle for the banks, two for the SRAMs
  logic       psum_arrive;
  logic [1:0] psum_pair;
  logic       psum_final;
  logic [1:0] act_arrive;
  logic [1:0] act_visit_end;
  logic [1:0] act_bank_delayed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      psum_arrive <= 1'b0;
      psum_final <= 1'b0;
      act_arrive <= 2'd0;
      act_visit_end <= 2'd0;
    end else begin
      psum_arrive <= drain_issue;
      psum_final <= drain_issue & drain_final;
      act_arrive <= {act_arrive[0], act_issue};
      act_visit_end <= {act_visit_end[0], act_issue & visit_end};
    end
  end

  always_ff @(posedge core_clk) begin
    psum_pair <= drain_pair;
    act_bank_delayed <= {act_bank_delayed[0], bank};
  end

  assign drain_read_done = psum_final;

  // Release a fill once its last word has arrived
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_bank_release <= 2'd0;
    end else begin
      act_bank_release <= {2{act_visit_end[1]}} & {act_bank_delayed[1], ~act_bank_delayed[1]};
    end
  end

  // Mark a bank stale at its last read, so that its old fill is not read
  // again before the load engine has dropped and raised its full flag.
  logic [1:0] closing;

  assign closing = {2{act_issue & visit_end}} & {bank, ~bank};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stale <= 2'd0;
    end else begin
      stale <= (stale & act_bank_full) | closing;
    end
  end

  // Word buffer of two entries
  logic         arrive;
  logic [127:0] arrive_data;
  logic [1:0]   held;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_clock;
  logic [127:0] entry [2];

  assign arrive = psum_arrive | act_arrive[1];
  assign arrive_data = psum_arrive ? psum_read_data[{psum_pair, 7'd0} +: 128] : act_read_data;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clock      (core_clk),
      .enable     (arrive & (write_pointer == 1'(index))),
      .test_enable(test_enable),
      .gated_clock(entry_clock[index])
    );

    logic [127:0] content;

    always_ff @(posedge entry_clock[index]) begin
      content <= arrive_data;
    end

    assign entry[index] = content;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      reserved <= reserved + 2'(drain_issue | act_issue) - 2'(word_pop);
      held <= held + 2'(arrive) - 2'(word_pop);
      if (arrive) begin
        write_pointer <= ~write_pointer;
      end
      if (word_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign word_valid = (held != 2'd0);
  assign word_data = entry[read_pointer];
  assign busy = draining | streaming | (reserved != 2'd0);

endmodule

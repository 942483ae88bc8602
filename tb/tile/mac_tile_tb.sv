// Multiplier tile testbench

module mac_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mac_tile_model_pkg::*;

  localparam int ROWS = 16;
  localparam int LATENCY = 8;
  localparam int BEATS = (2 * ROWS + 7) / 8;
  localparam int SLOTS = 16;
  localparam int NONE = -1000;
  localparam int WATCHDOG_CYCLES = 20000;

  // Tile pins
  logic core_clk;
  logic core_rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic act_valid;
  logic [8*ROWS-1:0] act_data;
  logic act_int13;
  logic act_hp8;
  logic wt_swap;
  logic wt_valid;
  logic [1:0] wt_addr;
  logic [63:0] wt_data;
  wire psum_valid;
  wire [63:0] psum_data;

  mac_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_int13  (act_int13),
    .act_hp8    (act_hp8),
    .wt_swap    (wt_swap),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (wt_data),
    .psum_valid (psum_valid),
    .psum_data  (psum_data)
  );

  typedef struct packed {
    logic rst_n;
    logic act_valid;
    logic [8*ROWS-1:0] act;
    logic int13;
    logic hp8;
    logic swap;
    logic wt_valid;
    logic [1:0] wt_addr;
    logic [63:0] wt_data;
  } cycle_inputs_t;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real high_ns;

  // Clock
  initial begin
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("watchdog: the run did not end after %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Reference state: both weight sets, which set is active, and what is known of each byte.
  // A byte is written once an accepted beat has loaded it, and kept while it still holds what it
  // held at the last reset.
  weight_set_t weight_sets [2];
  logic [SET_BYTES-1:0] written [2];
  logic [SET_BYTES-1:0] kept [2];
  int active_set;

  // Scoreboard, one slot per output cycle
  logic expect_valid [SLOTS];
  logic [63:0] expect_data [SLOTS];
  logic [1:0] expect_checked [SLOTS];
  logic [1:0] expect_kept [SLOTS];
  int expect_set [SLOTS];

  int cycle;
  int judge_from;
  int last_swap_cycle;
  logic [1:0] reset_history;
  logic [63:0] last_psum_data;
  bit beat_checked_now;
  bit survivor_now;

  int errors;
  int valid_checks;
  int data_checks;
  int beats_sent;
  int beats_dropped;
  int resets_applied;
  int resets_on_set1;
  int reset_survivors;
  int reset_holds;
  int weight_beats_ignored;
  int kept_sums [2];
  int saturated_high;
  int saturated_low;

  bit latency_armed;
  int latency_start;
  int latency_cycles;
  int rate_from_cycle;
  int rate_outputs;

  // Report a mismatch
  task automatic mismatch(input string text);
    errors++;
    $display("[%0d] mismatch: %s", cycle, text);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", text);
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Check the outputs of the current cycle
  task automatic check_outputs();
    int slot;

    slot = cycle % SLOTS;
    beat_checked_now = 1'b0;
    survivor_now = 1'b0;
    if (cycle >= judge_from) begin
      valid_checks++;
      if (psum_valid !== expect_valid[slot]) begin
        mismatch($sformatf("psum_valid is %b, expected %b", psum_valid, expect_valid[slot]));
      end else if (expect_valid[slot]) begin
        for (int column = 0; column < 2; column++) begin
          if (expect_checked[slot][column]) begin
            data_checks++;
            beat_checked_now = 1'b1;
            if (expect_kept[slot][column])
              kept_sums[expect_set[slot]]++;
            if (psum_data[32*column +: 32] !== expect_data[slot][32*column +: 32])
              mismatch($sformatf("column %0d sum is %h, expected %h", column,
                                 psum_data[32*column +: 32], expect_data[slot][32*column +: 32]));
          end
        end

        // Count the beat from cycle n - 7 that leaves in cycle n + 1 of a reset at n
        if (beat_checked_now && reset_history[0]) begin
          survivor_now = 1'b1;
          reset_survivors++;
        end
      end else begin
        if (reset_history[1])
          reset_holds++;
        if (psum_data !== last_psum_data)
          mismatch($sformatf("psum_data changed from %h to %h with psum_valid at 0", last_psum_data, psum_data));
      end

      if (psum_valid === 1'b1) begin
        if (latency_cycles < 0 && latency_start != NONE)
          latency_cycles = cycle - latency_start;
        if (cycle >= rate_from_cycle)
          rate_outputs++;
      end
    end
    expect_valid[slot] = 1'b0;
    last_psum_data = psum_data;
  endtask

  // Columns whose sum the reference can give for this beat
  function automatic logic [1:0] known_columns(input int set);
    logic [1:0] known;

    known = 2'b11;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 2; column++) begin
        if (!written[set][2*row + column])
          known[column] = 1'b0;
      end
    end
    return known;
  endfunction

  // Columns whose sum takes a weight that the set held at the last reset, under a nonzero operand
  function automatic logic [1:0] kept_columns(input activation_word_t word, input bit int13, input int set);
    logic [1:0] found;
    logic [7:0] lane_byte;

    found = 2'b00;
    for (int row = 0; row < ROWS; row++) begin
      lane_byte = word[8*row +: 8];
      if (int13 && row % 2 == 1)
        lane_byte[7:5] = 3'b000;
      if (lane_byte != 8'h00)
        found = found | kept[set][2*row +: 2];
    end
    return found;
  endfunction

  // Drive one cycle: check the outputs, apply the inputs, update the reference
  task automatic step(input cycle_inputs_t in);
    bit swap_now;
    int slot;

    @(negedge core_clk);
    cycle++;
    check_outputs();

    swap_now = in.act_valid && in.swap;
    if (in.wt_valid && (swap_now || cycle - last_swap_cycle == 1))
      mismatch("testbench sent a weight beat in a swap cycle or the cycle after it");

    core_rst_n = in.rst_n;
    act_valid = in.act_valid;
    act_data = in.act;
    act_int13 = in.int13;
    act_hp8 = in.hp8;
    wt_swap = in.swap;
    wt_valid = in.wt_valid;
    wt_addr = in.wt_addr;
    wt_data = in.wt_data;

    if (swap_now)
      last_swap_cycle = cycle;

    // Reset drops the beats in flight, keeps both sets and makes set 0 active
    // The beats from cycles n - 8 and n - 7 still leave in cycles n and n + 1.
    if (!in.rst_n) begin
      if (beat_checked_now && !survivor_now)
        reset_survivors++;
      if (active_set == 1)
        resets_on_set1++;
      if (in.wt_valid)
        weight_beats_ignored++;
      active_set = 0;
      kept = written;
      for (int delay = 2; delay < LATENCY; delay++) begin
        slot = (cycle + delay) % SLOTS;
        if (expect_valid[slot])
          beats_dropped++;
        expect_valid[slot] = 1'b0;
      end
      resets_applied++;
    end
    reset_history = {reset_history[0], !in.rst_n};

    if (in.rst_n && in.wt_valid) begin
      weight_sets[1 - active_set] = write_weight_beat(weight_sets[1 - active_set], in.wt_addr, in.wt_data);
      written[1 - active_set][8*in.wt_addr +: 8] = '1;
      kept[1 - active_set][8*in.wt_addr +: 8] = '0;
    end

    if (in.rst_n && in.act_valid) begin
      if (in.swap)
        active_set = 1 - active_set;
      slot = (cycle + LATENCY) % SLOTS;
      expect_valid[slot] = 1'b1;
      expect_data[slot] = column_sums(in.act, in.int13, in.hp8, weight_sets[active_set], ROWS);
      expect_checked[slot] = known_columns(active_set);
      expect_kept[slot] = kept_columns(in.act, in.int13, active_set);
      expect_set[slot] = active_set;
      if (column_sum(in.act, in.int13, in.hp8, weight_sets[active_set], 0, ROWS) > INT32_MAX ||
          column_sum(in.act, in.int13, in.hp8, weight_sets[active_set], 1, ROWS) > INT32_MAX)
        saturated_high++;
      if (column_sum(in.act, in.int13, in.hp8, weight_sets[active_set], 0, ROWS) < INT32_MIN ||
          column_sum(in.act, in.int13, in.hp8, weight_sets[active_set], 1, ROWS) < INT32_MIN)
        saturated_low++;
      if (latency_start == NONE && latency_armed)
        latency_start = cycle;
      beats_sent++;
    end
  endtask

  // Inputs with nothing valid and random values on every ignored pin
  function automatic cycle_inputs_t idle_inputs();
    cycle_inputs_t in;

    in.rst_n = 1'b1;
    in.act_valid = 1'b0;
    for (int word = 0; word < ROWS / 4; word++)
      in.act[32*word +: 32] = $urandom;
    in.int13 = $urandom % 2;
    in.hp8 = $urandom % 2;
    in.swap = $urandom % 2;
    in.wt_valid = 1'b0;
    in.wt_addr = $urandom % 4;
    in.wt_data = {$urandom, $urandom};
    return in;
  endfunction

  // Stimulus values

  function automatic logic [7:0] hp8_weight(input int exponent);
    logic [4:0] magnitude;

    case ($urandom % 6)
      0: magnitude = 5'd0;
      1: magnitude = 5'd1;
      2: magnitude = 5'd16;
      3: magnitude = 5'd31;
      default: magnitude = $urandom;
    endcase
    return {1'($urandom), 2'(exponent), magnitude};
  endfunction

  function automatic logic [7:0] extreme_int8();
    case ($urandom % 8)
      0: return 8'h80;
      1: return 8'h81;
      2: return 8'hff;
      3: return 8'h00;
      4: return 8'h01;
      5: return 8'h7f;
      default: return $urandom;
    endcase
  endfunction

  localparam int VALUES_RANDOM = 0;
  localparam int VALUES_EXTREME = 1;
  localparam int VALUES_NEW_EXPONENT = 2;

  int previous_exponent;

  // New weights for one set
  function automatic weight_set_t new_weights(input int kind);
    weight_set_t weights;
    int exponent;

    exponent = (previous_exponent + pick(1, 3)) % 4;
    for (int row = 0; row < MAX_ROWS; row++) begin
      for (int column = 0; column < 2; column++) begin
        case (kind)
          VALUES_EXTREME: weights[row][column] = chance(50) ? extreme_int8() : hp8_weight(pick(0, 3));
          VALUES_NEW_EXPONENT: weights[row][column] = hp8_weight(exponent);
          default: weights[row][column] = $urandom;
        endcase
      end
    end
    if (kind == VALUES_NEW_EXPONENT)
      previous_exponent = exponent;
    return weights;
  endfunction

  // INT13 lane with bits 15 to 13 random
  function automatic logic [15:0] int13_lane(input int value);
    return {3'($urandom), 13'(value)};
  endfunction

  // New activation word
  function automatic activation_word_t new_activations(input int kind, input bit int13);
    activation_word_t word;
    int value;

    for (int lane = 0; lane < ROWS / 2; lane++) begin
      if (kind != VALUES_EXTREME) begin
        word[16*lane +: 16] = $urandom;
      end else if (int13) begin
        case ($urandom % 7)
          0: value = -4096;
          1: value = 4095;
          2: value = 0;
          3: value = -1;
          4: value = 255;
          5: value = -256;
          default: value = $urandom;
        endcase
        word[16*lane +: 16] = int13_lane(value);
      end else begin
        word[16*lane +: 16] = {extreme_int8(), extreme_int8()};
      end
    end
    return word;
  endfunction

  // Keep rows whose weights are unknown at a zero operand, so that the sum stays known
  function automatic activation_word_t clear_unknown_rows(input activation_word_t word, input bit int13, input int set);
    for (int row = 0; row < ROWS; row++) begin
      if (!(written[set][2*row] && written[set][2*row + 1])) begin
        if (int13 && row % 2 == 1)
          word[8*row +: 8] = {3'($urandom), 5'd0};
        else
          word[8*row +: 8] = 8'd0;
      end
    end
    return word;
  endfunction

  // Directed stimulus

  task automatic idle(input int count);
    for (int index = 0; index < count; index++)
      step(idle_inputs());
  endtask

  function automatic cycle_inputs_t beat_inputs(input activation_word_t word, input bit int13, input bit hp8,
                                                input bit swap);
    cycle_inputs_t in;

    in = idle_inputs();
    in.act_valid = 1'b1;
    in.act = word;
    in.int13 = int13;
    in.hp8 = hp8;
    in.swap = swap;
    return in;
  endfunction

  task automatic send_beat(input activation_word_t word, input bit int13, input bit hp8, input bit swap);
    step(beat_inputs(word, int13, hp8, swap));
  endtask

  // Load a whole set into the shadow set, away from any swap
  task automatic load_set(input weight_set_t weights);
    cycle_inputs_t in;

    while (cycle + 1 - last_swap_cycle < 2)
      idle(1);
    for (int beat = 0; beat < BEATS; beat++) begin
      in = idle_inputs();
      in.wt_valid = 1'b1;
      in.wt_addr = beat;
      in.wt_data = weight_beat(weights, beat);
      step(in);
    end
  endtask

  task automatic apply_reset(input int length);
    cycle_inputs_t in;

    for (int index = 0; index < length; index++) begin
      in = idle_inputs();
      in.rst_n = 1'b0;
      in.act_valid = $urandom % 2;
      in.wt_valid = !(cycle + 1 - last_swap_cycle < 2) && chance(30);
      if (in.wt_valid)
        in.swap = 1'b0;
      step(in);
    end
  endtask

  // Random traffic

  int pass_min;
  int pass_max;
  int bubble_percent;
  int modes_per_beat;
  int int13_percent;
  int hp8_percent;
  int reload_percent;
  int partial_percent;
  int reload_earliest;
  int reload_gap;
  int wait_for_reload;
  int weight_kind;
  int activation_kind;
  int reset_permille;
  int reset_long_percent;

  int pass_left;
  bit pass_int13;
  bit pass_hp8;
  int next_weight_cycle;
  bit force_beat;
  bit force_swap;
  int queue_addr [$];
  logic [63:0] queue_data [$];

  task automatic traffic_defaults();
    pass_min = 4;
    pass_max = 16;
    bubble_percent = 0;
    modes_per_beat = 0;
    int13_percent = 50;
    hp8_percent = 50;
    reload_percent = 100;
    partial_percent = 0;
    reload_earliest = 0;
    reload_gap = 3;
    wait_for_reload = 1;
    weight_kind = VALUES_RANDOM;
    activation_kind = VALUES_RANDOM;
    reset_permille = 0;
    reset_long_percent = 0;
  endtask

  // Queue a reload of the shadow set, whole or in part and in any beat order
  task automatic queue_reload();
    weight_set_t weights;
    int order [BEATS];
    int swap_with;
    int temp;

    weights = new_weights(weight_kind);
    for (int beat = 0; beat < BEATS; beat++)
      order[beat] = beat;
    if (!reload_earliest) begin
      for (int beat = BEATS - 1; beat > 0; beat--) begin
        swap_with = pick(0, beat);
        temp = order[beat];
        order[beat] = order[swap_with];
        order[swap_with] = temp;
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      if (chance(partial_percent) && !reload_earliest)
        continue;
      queue_addr.push_back(order[beat]);
      queue_data.push_back(weight_beat(weights, order[beat]));
    end
  endtask

  // Reset in traffic, then a beat in the first cycle after it, half of them swaps
  task automatic traffic_reset();
    apply_reset(chance(reset_long_percent) ? pick(2, 16) : 1);
    queue_addr.delete();
    queue_data.delete();
    queue_reload();
    force_beat = 1'b1;
    force_swap = chance(50);
    pass_left = force_swap ? 0 : pick(pass_min, pass_max);
    next_weight_cycle = cycle + 1;
  endtask

  task automatic traffic_step();
    cycle_inputs_t in;
    bit beat;

    in = idle_inputs();
    beat = force_beat || !chance(bubble_percent);
    force_beat = 1'b0;

    // Start a pass with a swap, unless its weights are still loading
    if (beat && pass_left == 0) begin
      if (wait_for_reload && queue_addr.size() > 0 && !force_swap) begin
        beat = 1'b0;
      end else begin
        in.swap = 1'b1;
        force_swap = 1'b0;
        pass_left = pick(pass_min, pass_max);
        pass_int13 = chance(int13_percent);
        pass_hp8 = chance(hp8_percent);
      end
    end else if (beat) begin
      in.swap = 1'b0;
    end

    if (beat) begin
      in.act_valid = 1'b1;
      if (modes_per_beat) begin
        in.int13 = chance(int13_percent);
        in.hp8 = chance(hp8_percent);
      end else begin
        in.int13 = pass_int13;
        in.hp8 = pass_hp8;
      end
      in.act = clear_unknown_rows(new_activations(activation_kind, in.int13), in.int13,
                                  in.swap ? 1 - active_set : active_set);
      pass_left--;
    end

    // Weight beats from the second cycle after a swap on
    if (!(beat && in.swap) && cycle + 1 - last_swap_cycle >= 2 && cycle + 1 >= next_weight_cycle &&
        queue_addr.size() > 0) begin
      in.wt_valid = 1'b1;
      in.wt_addr = queue_addr.pop_front();
      in.wt_data = queue_data.pop_front();
      next_weight_cycle = reload_earliest ? cycle + 2 : cycle + 1 + pick(1, reload_gap);
    end

    step(in);

    if (beat && in.swap) begin
      if (queue_addr.size() == 0 && chance(reload_percent))
        queue_reload();
      next_weight_cycle = reload_earliest ? cycle + 2 : cycle + pick(2, 2 + reload_gap);
    end
  endtask

  task automatic traffic(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      if (reset_permille > 0 && int'($urandom % 1000) < reset_permille)
        traffic_reset();
      else
        traffic_step();
    end
  endtask

  // Start from reset, then load both sets
  task automatic start_clean();
    apply_reset(4);
    judge_from = cycle - 1;
    latency_armed = 1'b1;
    load_set(new_weights(VALUES_RANDOM));
    send_beat(new_activations(VALUES_RANDOM, 0), 0, 0, 1);
    idle(1);
    load_set(new_weights(VALUES_RANDOM));
    pass_left = 0;
  endtask

  // Runs

  // Every format, and every change of format between consecutive beats
  task automatic run_formats();
    int modes [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};

    $display("phase: format changes between consecutive beats");
    for (int round = 0; round < 3; round++) begin
      load_set(new_weights(round == 0 ? VALUES_RANDOM : VALUES_EXTREME));
      for (int index = 0; index < 17; index++)
        send_beat(new_activations(round == 2 ? VALUES_EXTREME : VALUES_RANDOM, modes[index] / 2),
                  modes[index] / 2, modes[index] % 2, index == 0);
    end

    $display("phase: random formats per beat");
    traffic_defaults();
    modes_per_beat = 1;
    bubble_percent = 10;
    traffic(600);

    $display("phase: random formats per pass");
    traffic_defaults();
    pass_min = 1;
    pass_max = 24;
    traffic(400);
  endtask

  // Set a row's weight in both columns
  function automatic weight_set_t set_row(input weight_set_t weights, input int row, input logic [7:0] column0,
                                          input logic [7:0] column1);
    weights[row][0] = column0;
    weights[row][1] = column1;
    return weights;
  endfunction

  // Operand extremes and sums at and beyond both INT32 limits
  task automatic run_extremes();
    weight_set_t weights;
    activation_word_t word;
    logic [7:0] zeros [6] = '{8'h80, 8'ha0, 8'hc0, 8'he0, 8'h00, 8'h60};
    int offsets [9][2] = '{'{0, 0}, '{1, 0}, '{2, 0}, '{0, 1}, '{0, 2}, '{3, 1}, '{1, 3}, '{3, 0}, '{0, 3}};

    // Odd rows give +-2^28 each, rows 0 and 2 give -x0 and +x2, the rest are zeros of each exponent.
    $display("phase: sums at the INT32 limits");
    weights = '0;
    for (int pair = 0; pair < ROWS / 2; pair++)
      weights = set_row(weights, 2 * pair + 1, 8'hf0, 8'h70);
    weights = set_row(weights, 0, 8'h81, 8'h81);
    weights = set_row(weights, 2, 8'h01, 8'h01);
    for (int row = 4; row < ROWS; row += 2)
      weights = set_row(weights, row, zeros[(row / 2 - 2) % 6], zeros[(row / 2 + 1) % 6]);
    load_set(weights);
    for (int count = ROWS / 2; count >= ROWS / 2 - 2; count--) begin
      for (int index = 0; index < 9; index++) begin
        for (int lane = 0; lane < ROWS / 2; lane++)
          word[16*lane +: 16] = {3'($urandom), lane < count ? 5'h10 : 5'h00, 8'($urandom)};
        word[7:0] = offsets[index][0];
        word[23:16] = offsets[index][1];
        send_beat(word, 1, 1, count == ROWS / 2 && index == 0);
      end
    end

    // Largest magnitudes: 34-bit sums of either sign
    $display("phase: largest sums of either sign");
    weights = '0;
    for (int pair = 0; pair < ROWS / 2; pair++) begin
      weights = set_row(weights, 2 * pair, 8'h7f, 8'hff);
      weights = set_row(weights, 2 * pair + 1, 8'hff, 8'h7f);
    end
    idle(1);
    load_set(weights);
    for (int index = 0; index < 12; index++) begin
      for (int lane = 0; lane < ROWS / 2; lane++)
        word[16*lane +: 16] = index < 4 ? int13_lane(-4096 + 255) : int13_lane(index < 8 ? 4095 : -4096);
      send_beat(word, 1, index % 4 != 3, index == 0);
    end
    for (int index = 0; index < 8; index++)
      send_beat(new_activations(VALUES_EXTREME, index % 2), index % 2, index / 4, 1'b0);

    // Every HP8 exponent and sign, with zeros of both signs
    $display("phase: every HP8 exponent and sign");
    for (int round = 0; round < 4; round++) begin
      weights = '0;
      for (int index = 0; index < 2 * ROWS; index++)
        weights[index / 2][index % 2] = {1'(index % 2), 2'((index / 2 + round) % 4),
                                         index % 8 >= 6 ? 5'd0 : 5'($urandom)};
      idle(1);
      load_set(weights);
      for (int index = 0; index < 8; index++)
        send_beat(new_activations(index % 3 == 0 ? VALUES_RANDOM : VALUES_EXTREME, index % 2), index % 2, 1'b1, index == 0);
    end

    $display("phase: random extreme operands");
    traffic_defaults();
    weight_kind = VALUES_EXTREME;
    activation_kind = VALUES_EXTREME;
    modes_per_beat = 1;
    pass_min = 2;
    pass_max = 12;
    traffic(700);
  endtask

  // Reloads from the second cycle after every swap, with HP8 exponents that change every pass
  task automatic run_swaps();
    $display("phase: reloads at the earliest cycle, passes of 6 beats");
    traffic_defaults();
    reload_earliest = 1;
    weight_kind = VALUES_NEW_EXPONENT;
    hp8_percent = 100;
    int13_percent = 30;
    pass_min = 6;
    pass_max = 6;
    traffic(300);

    $display("phase: reloads at the earliest cycle, mixed formats");
    hp8_percent = 75;
    modes_per_beat = 1;
    pass_min = 6;
    pass_max = 10;
    traffic(400);

    $display("phase: partial and reordered reloads with bubbles");
    traffic_defaults();
    weight_kind = VALUES_NEW_EXPONENT;
    hp8_percent = 80;
    partial_percent = 30;
    bubble_percent = 15;
    pass_min = 3;
    pass_max = 10;
    traffic(400);
  endtask

  // Passes of one to four beats, with and without reloads between them
  task automatic run_short_passes();
    $display("phase: back-to-back short passes that alternate the two sets");
    traffic_defaults();
    pass_min = 1;
    pass_max = 4;
    reload_percent = 0;
    modes_per_beat = 1;
    traffic(200);

    $display("phase: short passes that wait for their reload");
    traffic_defaults();
    pass_min = 1;
    pass_max = 4;
    reload_earliest = 1;
    weight_kind = VALUES_NEW_EXPONENT;
    hp8_percent = 70;
    traffic(400);

    $display("phase: short passes with partial reloads and bubbles");
    traffic_defaults();
    pass_min = 1;
    pass_max = 4;
    partial_percent = 40;
    reload_percent = 70;
    wait_for_reload = 0;
    bubble_percent = 25;
    modes_per_beat = 1;
    traffic(400);
  endtask

  // Random mix of everything but reset
  task automatic run_random();
    $display("phase: random traffic");
    traffic_defaults();
    pass_min = 1;
    pass_max = 20;
    bubble_percent = 30;
    modes_per_beat = 1;
    reload_percent = 80;
    partial_percent = 20;
    reload_gap = 6;
    wait_for_reload = 0;
    weight_kind = VALUES_EXTREME;
    traffic(1500);
    activation_kind = VALUES_EXTREME;
    weight_kind = VALUES_RANDOM;
    traffic(1500);
  endtask

  // Resets alone in mid-traffic, each followed by a beat in the first cycle after it
  task automatic run_reset();
    cycle_inputs_t in;
    weight_set_t weights;

    $display("phase: reset with a full pipeline");
    for (int position = 0; position < LATENCY + 2; position++) begin
      for (int index = 0; index < LATENCY + 1; index++)
        send_beat(new_activations(VALUES_RANDOM, index % 2), index % 2, index / 3 % 2, index == 0);
      idle(position);
      apply_reset(1);
      send_beat(clear_unknown_rows(new_activations(VALUES_RANDOM, 0), 0, position % 2), 0, 0, position % 2);
      for (int index = 0; index < position % 4; index++)
        send_beat(clear_unknown_rows(new_activations(VALUES_RANDOM, 1), 1, 0), 1, 0, 0);
      load_set(new_weights(VALUES_RANDOM));
      send_beat(new_activations(VALUES_RANDOM, 0), 0, 1, 1);
      idle(1);
      load_set(new_weights(VALUES_RANDOM));
    end

    // Reset in each cycle from a swap at n through its reload, then a beat and a weight beat at once
    $display("phase: reset in each cycle of a swap and its reload");
    for (int position = 1; position <= BEATS + 2; position++) begin
      idle(1);
      load_set(new_weights(VALUES_RANDOM));
      weights = new_weights(VALUES_NEW_EXPONENT);
      send_beat(new_activations(VALUES_RANDOM, 0), 0, 1, 1);
      for (int offset = 1; offset < position; offset++) begin
        in = beat_inputs(new_activations(VALUES_RANDOM, offset % 2), offset % 2, 1, 0);
        if (offset >= 2) begin
          in.wt_valid = 1'b1;
          in.wt_addr = offset - 2;
          in.wt_data = weight_beat(weights, offset - 2);
        end
        step(in);
      end
      apply_reset(1);

      weights = new_weights(VALUES_NEW_EXPONENT);
      for (int beat = 0; beat < BEATS; beat++) begin
        in = beat_inputs(clear_unknown_rows(new_activations(VALUES_RANDOM, 1), 1, 0), 1, beat % 2, 0);
        if (cycle + 1 - last_swap_cycle >= 2) begin
          in.wt_valid = 1'b1;
          in.wt_addr = beat;
          in.wt_data = weight_beat(weights, beat);
        end
        step(in);
      end
      load_set(weights);
      send_beat(new_activations(VALUES_RANDOM, 1), 1, 1, 1);
      send_beat(new_activations(VALUES_RANDOM, 0), 0, 1, 0);
      idle(1);
      load_set(new_weights(VALUES_RANDOM));
    end

    $display("phase: random resets in traffic");
    traffic_defaults();
    bubble_percent = 10;
    modes_per_beat = 1;
    pass_min = 2;
    pass_max = 12;
    reset_permille = 15;
    reset_long_percent = 20;
    traffic(2000);
  endtask

  // Reset from whatever state random inputs leave, with no judgement before it acts
  task automatic run_reset_start();
    cycle_inputs_t in;

    $display("phase: random inputs from the start state");
    for (int index = 0; index < 40; index++) begin
      in = idle_inputs();
      in.act_valid = $urandom % 2;
      in.wt_valid = !(in.act_valid && in.swap) && cycle + 1 - last_swap_cycle >= 2 && chance(40);
      step(in);
    end

    $display("phase: one cycle of reset, then beats at once");
    apply_reset(1);
    judge_from = cycle + 2;
    latency_armed = 1'b1;

    // Forget the writes before this reset, since the active set was unknown from power-up
    for (int set = 0; set < 2; set++) begin
      written[set] = '0;
      kept[set] = '0;
    end
    traffic_defaults();
    bubble_percent = 20;
    modes_per_beat = 1;
    pass_min = 1;
    pass_max = 8;
    force_beat = 1'b1;
    pass_left = 3;
    queue_reload();
    next_weight_cycle = cycle + 1;
    traffic(300);

    $display("phase: random resets in traffic");
    reset_permille = 20;
    traffic(1000);
  endtask

  // Drive one cycle of a pass: a beat in a random mode, and a weight beat where the swap rule allows one
  // In a reset the weight beat has a random address and data, and the tile must ignore both beats.
  task automatic pass_cycle(input bit reset, input bit swap, input weight_set_t weights, inout int beat);
    cycle_inputs_t in;
    bit int13;

    int13 = chance(50);
    in = beat_inputs(new_activations(VALUES_RANDOM, int13), int13, chance(50), swap);
    in.rst_n = !reset;
    if (!swap && cycle + 1 - last_swap_cycle >= 2 && (reset || beat < BEATS)) begin
      in.wt_valid = 1'b1;
      if (!reset) begin
        in.wt_addr = beat;
        in.wt_data = weight_beat(weights, beat);
        beat++;
      end
    end
    step(in);
  endtask

  // Load the shadow set while beats of the current pass keep the pipeline full
  task automatic fill_shadow(input int count);
    weight_set_t weights;
    int beat;

    weights = new_weights(VALUES_RANDOM);
    beat = 0;
    for (int index = 0; index < count || beat < BEATS; index++)
      pass_cycle(1'b0, 1'b0, weights, beat);
  endtask

  localparam int PASS_BEATS = BEATS + 4;

  // Reset at one offset of a pass on a given set while the released set reloads, then beats on both sets
  // Offset 0 is the swap cycle, offsets 2 to BEATS + 1 fall in the reload, and offset PASS_BEATS is the
  // cycle just before the next swap.
  task automatic reset_in_pass(input int offset, input int pass_set, input int length);
    weight_set_t reload;
    int beat;

    reload = new_weights(VALUES_NEW_EXPONENT);

    // Bring the set that the next swap activates to pass_set
    if (active_set == pass_set) begin
      fill_shadow(BEATS);
      beat = BEATS;
      pass_cycle(1'b0, 1'b1, reload, beat);
    end
    fill_shadow(LATENCY + 2);

    // Start the pass and reload the released set
    beat = 0;
    for (int index = 0; index < offset; index++)
      pass_cycle(1'b0, index == 0, reload, beat);

    // Reset with a swap in its first cycle at offset 0, and random swaps after it
    for (int index = 0; index < length; index++)
      pass_cycle(1'b1, index == 0 ? offset == 0 : chance(30), reload, beat);

    // Beats on set 0 from the first cycle after the reset, then a swap to set 1, finishing the reload
    for (int index = 0; index < 7; index++)
      pass_cycle(1'b0, offset == PASS_BEATS ? index == 0 : index == 3, reload, beat);
  endtask

  // Resets at every offset of a pass, with either set active before them
  task automatic run_reset_weights();
    $display("phase: reset at each offset of a pass on set 0 and on set 1");
    for (int offset = 0; offset <= PASS_BEATS; offset++) begin
      for (int pass_set = 0; pass_set < 2; pass_set++)
        reset_in_pass(offset, pass_set, 1);
      $display("progress: offset %0d of %0d, %0d sums checked", offset, PASS_BEATS, data_checks);
    end

    $display("phase: longer resets in a pass");
    for (int length = 2; length <= 16; length *= 2) begin
      for (int pass_set = 0; pass_set < 2; pass_set++)
        reset_in_pass(pick(0, PASS_BEATS), pass_set, length);
    end

    $display("phase: random resets in traffic");
    traffic_defaults();
    bubble_percent = 10;
    modes_per_beat = 1;
    pass_min = 2;
    pass_max = 10;
    partial_percent = 20;
    reset_permille = 20;
    reset_long_percent = 30;
    traffic(800);
  endtask

  // Power workload: full rate, a reload and a swap every pass
  task automatic run_workload();
    int start_cycle;

    $display("phase: workload, 64 passes of 32 beats at full rate");
    traffic_defaults();
    pass_min = 32;
    pass_max = 32;
    reload_gap = 6;
    int13_percent = 25;
    hp8_percent = 50;
    start_cycle = cycle;
    rate_from_cycle = cycle + 1 + LATENCY;
    traffic(64 * 32);
    idle(LATENCY);
    $display("FIGURE cycles %0d", cycle - LATENCY - start_cycle);
    $display("FIGURE psum_per_cycle %0.3f", real'(rate_outputs) / real'(cycle - LATENCY - start_cycle));
  endtask

  initial begin
    cycle = -1;
    errors = 0;
    valid_checks = 0;
    data_checks = 0;
    beats_sent = 0;
    beats_dropped = 0;
    resets_applied = 0;
    resets_on_set1 = 0;
    reset_survivors = 0;
    reset_holds = 0;
    weight_beats_ignored = 0;
    saturated_high = 0;
    saturated_low = 0;
    latency_armed = 1'b0;
    latency_start = NONE;
    latency_cycles = -1;
    rate_from_cycle = 1 << 30;
    rate_outputs = 0;
    judge_from = 1 << 30;
    reset_history = 2'b00;
    beat_checked_now = 1'b0;
    survivor_now = 1'b0;
    last_swap_cycle = NONE;
    last_psum_data = '0;
    active_set = 0;
    previous_exponent = 0;
    pass_left = 0;
    pass_int13 = 1'b0;
    pass_hp8 = 1'b0;
    next_weight_cycle = 0;
    force_beat = 1'b0;
    force_swap = 1'b0;
    for (int set = 0; set < 2; set++) begin
      weight_sets[set] = '0;
      written[set] = '0;
      kept[set] = '0;
      kept_sums[set] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      expect_valid[slot] = 1'b0;
      expect_data[slot] = '0;
      expect_checked[slot] = '0;
      expect_kept[slot] = '0;
      expect_set[slot] = 0;
    end
    traffic_defaults();

    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    act_valid = 1'b0;
    act_data = '0;
    act_int13 = 1'b0;
    act_hp8 = 1'b0;
    wt_swap = 1'b0;
    wt_valid = 1'b0;
    wt_addr = '0;
    wt_data = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "formats";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("mac_tile_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "reset_start") begin
      core_rst_n = 1'b1;
      run_reset_start();
    end else begin
      start_clean();
      case (test_name)
        "formats": run_formats();
        "extremes": run_extremes();
        "swaps": run_swaps();
        "short_passes": run_short_passes();
        "random": run_random();
        "reset": run_reset();
        "reset_weights": run_reset_weights();
        "workload": run_workload();
        default: mismatch($sformatf("unknown test %s", test_name));
      endcase
    end

    $display("phase: drain");
    traffic_defaults();
    idle(LATENCY + 4);

    $display("checks: %0d cycles, %0d column sums, %0d beats, %0d dropped by %0d resets, %0d and %0d saturated high and low",
             valid_checks, data_checks, beats_sent, beats_dropped, resets_applied, saturated_high, saturated_low);
    $display("reset checks: %0d and %0d sums on weights kept in sets 0 and 1, %0d resets with set 1 active, %0d beats out in a reset, %0d holds of psum_data, %0d weight beats ignored",
             kept_sums[0], kept_sums[1], resets_on_set1, reset_survivors, reset_holds, weight_beats_ignored);
    if (latency_cycles >= 0)
      $display("FIGURE latency_cycles %0d", latency_cycles);
    else
      mismatch("no beat came out, so the latency was not measured");

    // Confirm that the run reached the cases it is for
    if (test_name == "extremes" && (saturated_high == 0 || saturated_low == 0))
      mismatch("no sum saturated in one of the two directions");
    if ((test_name == "reset" || test_name == "reset_start" || test_name == "reset_weights") && beats_dropped == 0)
      mismatch("no reset dropped a beat in flight");
    if ((test_name == "reset" || test_name == "reset_weights") && (reset_survivors == 0 || reset_holds == 0))
      mismatch("no beat left in the first two cycles of a reset, or psum_data was not held in one");
    if (test_name == "reset_weights" && (kept_sums[0] == 0 || kept_sums[1] == 0))
      mismatch("no sum took a weight that set 0 or set 1 kept across a reset");
    if (test_name == "reset_weights" && (resets_on_set1 == 0 || weight_beats_ignored == 0))
      mismatch("no reset came with set 1 active, or no weight beat was ignored in a reset");

    if (errors == 0 && valid_checks > 0 && data_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (errors == 0)
        $error("no check ran");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

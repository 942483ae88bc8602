// Cluster testbench stimulus

package npu_cluster_tb_pkg;

  import mac_tile_model_pkg::*;
  import npu_cluster_model_pkg::*;

  // Data styles
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_SMALL = 2;
  localparam int STYLE_SATURATE = 3;
  localparam int STYLE_PEAK = 4;

  // xorshift64* source, so that every simulator draws the same data from a seed
  class random_source;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;

      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word();
      return {next(), next(), next(), next()};
    endfunction

    function int pick(input int values[]);
      return values[below(values.size())];
    endfunction
  endclass

  // VECTOR_PARAM of a softmax layer for a logit scale c per input step
  function automatic logic [31:0] softmax_param(input real logit_scale, input int out_frac);
    real base2;
    longint scale;
    int scale_shift;

    base2 = logit_scale * 1.4426950408889634;
    scale_shift = 31;
    scale = longint'($floor(base2 * (2.0 ** (scale_shift + 15)) + 0.5));
    while (scale > 65535 && scale_shift > 0) begin
      scale_shift--;
      scale = longint'($floor(base2 * (2.0 ** (scale_shift + 15)) + 0.5));
    end
    if (scale > 65535)
      scale = 65535;
    return {4'd0, 4'(out_frac), 3'd0, 5'(scale_shift), 16'(scale)};
  endfunction

  function automatic logic [31:0] norm_param(input int epsilon, input int out_frac);
    return {4'd0, 4'(out_frac), 12'd0, 12'(epsilon)};
  endfunction

  // Layers with their data, drawn from one source
  class layer_builder;
    random_source source;
    int rows;

    function new(input random_source data_source, input int tile_rows);
      source = data_source;
      rows = tile_rows;
    endfunction

    // Activation bytes and INT13 lanes

    function logic [7:0] int8_value(input int style);
      case (style)
        STYLE_EXTREME: return 8'(source.pick('{-128, 127, -1, 0, 1, -127}));
        STYLE_SMALL: return 8'(source.range(-3, 3));
        STYLE_SATURATE: return source.chance(50) ? 8'h7f : 8'h80;
        default: return 8'(source.next());
      endcase
    endfunction

    // Bits 15 to 13 of a lane are ignored, so they are drawn at random
    function logic [15:0] int13_lane(input int style);
      logic [12:0] value;

      case (style)
        STYLE_EXTREME: value = 13'(source.pick('{-4096, 4095, -1, 0, 1, -4095, 255, 256, -256}));
        STYLE_SMALL: value = 13'(source.range(-3, 3));
        STYLE_SATURATE: value = source.chance(50) ? 13'h0fff : 13'h1000;
        default: value = 13'(source.next());
      endcase
      return {3'(source.next()), value};
    endfunction

    function activation_word_t activation_word(input bit int13, input int style);
      activation_word_t word;

      for (int lane = 0; lane < 16; lane++)
        if (int13) begin
          if (lane < 8)
            word[16*lane +: 16] = int13_lane(style);
        end else begin
          word[8*lane +: 8] = int8_value(style);
        end
      return word;
    endfunction

    // Weight bytes

    function logic [7:0] weight_value(input bit hp8, input int style, input int exponent);
      logic [4:0] magnitude;

      if (!hp8)
        return int8_value(style);
      case (style)
        STYLE_EXTREME: magnitude = 5'(source.pick('{31, 0, 1, 30}));
        STYLE_SMALL: magnitude = 5'(source.range(0, 3));
        STYLE_SATURATE: magnitude = 5'd31;
        default: magnitude = 5'(source.next());
      endcase
      if (exponent < 0)
        exponent = source.below(4);
      return {source.chance(50) ? 1'b1 : 1'b0, 2'(exponent), magnitude};
    endfunction

    // Weights of one tile for one pass. In INT13 both rows of a pair get the same weight.
    function weight_set_t weight_set(input bit int13, input bit hp8, input int style,
                                               input int exponent, input int rows);
      weight_set_t weights;

      weights = '0;
      for (int row = 0; row < rows; row++)
        for (int c = 0; c < 2; c++)
          if (int13 && row % 2 == 1)
            weights[row][c] = weights[row-1][c];
          else
            weights[row][c] = weight_value(hp8, style, exponent);
      return weights;
    endfunction

    // Fill a convolution layer. With exponent_by_pass each pass of HP8 weights gets one exponent,
    // and consecutive passes differ.
    function void fill_convolution(convolution_layer layer, input int style,
                                             input bit exponent_by_pass = 1'b0);
      int exponent;
      int previous;
      layer_descriptor d;

      d = layer.descriptor;
      foreach (layer.activation[i])
        layer.activation[i] = activation_word(d.act_int13, style);
      previous = -1;
      for (int block = 0; block < d.blocks; block++)
        for (int fill = 0; fill < d.fills; fill++)
          for (int pass = 0; pass < d.passes(); pass++) begin
            exponent = -1;
            if (exponent_by_pass) begin
              exponent = (previous + 1 + source.below(3)) % 4;
              previous = exponent;
            end
            for (int tile = 0; tile < TILES; tile++)
              layer.weights[layer.weight_index(block, fill, pass, tile)] =
                weight_set(d.act_int13, d.wt_hp8, style, exponent, layer.rows);
          end
    endfunction

    // Channel settings

    function int ceil_log2(input longint value);
      int bits;

      bits = 0;
      while ((64'sd1 <<< bits) < value && bits < 62)
        bits++;
      return bits;
    endfunction

    // Pick scale and shift so that most outputs of a channel land inside the output range and a few saturate.
    // A few channels get the extreme settings.
    function void choose_channels(convolution_layer layer);
      layer_descriptor d;
      longint largest;
      longint value;
      longint target;
      int magnitude;
      int shift;
      int channel;

      d = layer.descriptor;
      if (d.function_select == FUNCTION_SILU || d.function_select == FUNCTION_GELU) begin
        d.vector_param[3:0] = 4'(source.range(0, 15));
        d.vector_param[7:4] = 4'(source.range(d.vector_param[3:0] > 5 ? d.vector_param[3:0] - 5 : 0,
                                              d.vector_param[3:0] + 1 > 15 ? 15 : d.vector_param[3:0] + 1));
        d.vector_param[31:8] = '0;
      end
      for (int group = 0; group < d.groups(); group++)
        for (int j = 0; j < GROUP_CHANNELS; j++) begin
          channel = GROUP_CHANNELS * group + j;
          largest = 1;
          for (int block = 0; block < d.blocks; block++)
            for (int pixel = 0; pixel < d.pixels(); pixel++) begin
              value = longint'($signed(layer.sums[layer.sum_index(block, pixel, channel)]));
              if (value < 0)
                value = -value;
              if (value > largest)
                largest = value;
            end
          if (d.function_select == FUNCTION_SILU || d.function_select == FUNCTION_GELU)
            target = 64'sd9 <<< d.vector_param[3:0];
          else
            target = (output_max(d.out_int13) * 3) / 2;
          magnitude = source.range(1, 32767);
          shift = ceil_log2((largest * magnitude + target - 1) / target) + source.range(-1, 1);
          if (shift < 0)
            shift = 0;
          if (shift > 63)
            shift = 63;
          d.scale[channel] = source.chance(50) ? -magnitude : magnitude;
          d.shift[channel] = shift;
          case (source.below(16))
            0: begin
              d.scale[channel] = -32768;
              d.shift[channel] = source.range(0, 3);
            end
            1: begin
              d.scale[channel] = 32767;
              d.shift[channel] = 63;
            end
            2: begin
              d.scale[channel] = source.range(1, 3);
              d.shift[channel] = source.range(1, 3);
            end
            3: d.scale[channel] = 0;
            default: ;
          endcase
        end
    endfunction

    // Scale every channel so that its largest sum lands just inside the output range
    function void fit_channels(convolution_layer layer);
      layer_descriptor d;
      longint largest;
      longint value;
      longint limit;

      d = layer.descriptor;
      limit = output_max(d.out_int13);
      for (int channel = 0; channel < GROUP_CHANNELS * d.groups(); channel++) begin
        largest = 1;
        for (int block = 0; block < d.blocks; block++)
          for (int pixel = 0; pixel < d.pixels(); pixel++) begin
            value = longint'($signed(layer.sums[layer.sum_index(block, pixel, channel)]));
            if (value < 0)
              value = -value;
            if (value > largest)
              largest = value;
          end
        d.shift[channel] = 0;
        while ((limit <<< d.shift[channel]) / largest < 16384 && d.shift[channel] < 47)
          d.shift[channel]++;
        value = (limit <<< d.shift[channel]) / largest;
        if (value > 32767)
          value = 32767;
        d.scale[channel] = source.chance(50) ? -int'(value) : int'(value);
      end
    endfunction

    // A layer in which every output clips. Every product is positive, and even channels scale the sums up to the
    // upper limit, odd ones down to the lower limit.
    function convolution_layer clipping_convolution(input layer_descriptor d);
      convolution_layer layer;
      weight_set_t weights;

      layer = new(d, rows);
      foreach (layer.activation[i])
        layer.activation[i] = d.act_int13 ? {8{16'h0fff}} : {16{8'h7f}};
      for (int row = 0; row < MAX_ROWS; row++)
        for (int c = 0; c < 2; c++)
          weights[row][c] = 8'h7f;
      foreach (layer.weights[i])
        layer.weights[i] = weights;
      layer.compute();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        d.scale[channel] = channel % 2 == 0 ? 32767 : -32768;
        d.shift[channel] = source.range(0, 3);
      end
      return layer;
    endfunction

    // Vector layer data

    function void fill_vector(vector_layer layer, input int style, input int spread);
      int value;
      int base;
      int limit;

      limit = layer.descriptor.act_int13 ? 4095 : 127;
      for (int reduction = 0; reduction < layer.reductions(); reduction++) begin
        base = source.range(-limit, limit);
        for (int word = 0; word < layer.reduction_words(); word++) begin
          layer.words[reduction * layer.reduction_words() + word] = source.word();
          for (int e = 0; e < layer.elements_per_word(); e++) begin
            case (style)
              STYLE_EXTREME: value = source.chance(50) ? limit : -limit - 1;
              STYLE_SMALL: value = base;
              STYLE_PEAK: value = source.range(-limit - 1, limit - spread);
              default: value = base + source.range(-spread, spread);
            endcase
            if (value > limit)
              value = limit;
            if (value < -limit - 1)
              value = -limit - 1;
            if (layer.descriptor.act_int13)
              layer.words[reduction * layer.reduction_words() + word][16*e +: 13] = 13'(value);
            else
              layer.words[reduction * layer.reduction_words() + word][8*e +: 8] = 8'(value);
          end
        end

        // One element stands above the rest by at least the spread
        if (style == STYLE_PEAK) begin
          value = source.below(layer.length());
          if (layer.descriptor.act_int13)
            layer.words[reduction * layer.reduction_words() + value / 8][16*(value%8) +: 13] = 13'(limit);
          else
            layer.words[reduction * layer.reduction_words() + value / 16][8*(value%16) +: 8] = 8'(limit);
        end
      end
    endfunction

    function layer_descriptor convolution_descriptor(input int width, input int height, input int taps_x,
                                                     input int taps_y, input bit two_groups, input int fills,
                                                     input int blocks);
      layer_descriptor d;

      d = new();
      d.kind = KIND_CONVOLUTION;
      d.width = width;
      d.height = height;
      d.taps_x = taps_x;
      d.taps_y = taps_y;
      d.two_groups = two_groups;
      d.fills = fills;
      d.blocks = blocks;
      return d;
    endfunction

    function convolution_layer build_convolution(input layer_descriptor d, input int style,
                                                 input bit exponent_by_pass = 1'b0);
      convolution_layer layer;

      layer = new(d, rows);
      fill_convolution(layer, style, exponent_by_pass);
      layer.compute();
      choose_channels(layer);
      return layer;
    endfunction

    function vector_layer build_vector(input int kind, input int length, input int count, input bit act_int13,
                                       input bit out_int13, input logic [31:0] param, input int style,
                                       input int spread);
      layer_descriptor d;
      vector_layer layer;

      d = new();
      d.kind = kind;
      d.act_int13 = act_int13;
      d.out_int13 = out_int13;
      d.vector_shape = {16'(count), 16'(length)};
      d.vector_param = param;
      layer = new(d);
      fill_vector(layer, style, spread);
      layer.compute();
      return layer;
    endfunction

    // A random convolution layer within the limits
    function convolution_layer random_convolution(input int max_blocks = 3);
      layer_descriptor d;

      do
        d = convolution_descriptor(source.range(1, 16), source.range(1, 8), source.range(1, 3), source.range(1, 3),
                                   source.chance(30), source.range(1, 3), source.range(1, max_blocks));
      while (!d.within_limits() || d.pixels() * d.groups() < 2);
      d.act_int13 = source.chance(30);
      d.wt_hp8 = source.chance(40);
      d.out_int13 = source.chance(30);
      d.function_select = source.pick('{0, 0, 1, 2, 3});
      return build_convolution(d, source.pick('{STYLE_RANDOM, STYLE_RANDOM, STYLE_EXTREME, STYLE_SMALL}),
                               source.chance(30));
    endfunction

    function vector_layer random_vector();
      int kind;
      bit act_int13;
      bit out_int13;
      logic [31:0] param;

      kind = source.range(1, 3);
      act_int13 = source.chance(40);
      out_int13 = source.chance(40);
      if (kind == KIND_SOFTMAX)
        param = softmax_param((act_int13 ? 0.02 : 0.4) * (source.range(1, 100) / 50.0), out_int13 ? 12 : 7);
      else
        param = norm_param(source.range(0, 4095), source.range(3, out_int13 ? 11 : 6));
      return build_vector(kind, source.pick('{1, 3, 16, 57, 200, 1000, 4097}), source.range(1, 3), act_int13,
                          out_int13, param, source.chance(10) ? STYLE_SMALL : STYLE_RANDOM,
                          act_int13 ? source.range(10, 4000) : source.range(2, 127));
    endfunction
  endclass

endpackage

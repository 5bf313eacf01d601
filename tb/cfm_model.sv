package cfm_model_pkg;

  localparam int MaxPixels = 1024;

  localparam bit [1:0] KindSample = 2'd0;
  localparam bit [1:0] KindWrite = 2'd1;
  localparam bit [1:0] KindStatus = 2'd2;
  localparam bit [1:0] KindReserved = 2'd3;

  localparam int ErrorRange = 0;
  localparam int ErrorInside = 1;
  localparam int ErrorUnknown = 2;
  localparam int ErrorReserved = 3;

  class cfm_model;

    // configuration registers
    bit [31:0] weights_low;
    bit [31:0] weights_high;
    bit [31:0] angles;
    bit [31:0] frames;
    bit [31:0] tile_pixels;
    bit [31:0] filter_mode;

    // position of the next sample beat
    int pair;
    int angle;
    int frame;
    bit [15:0] tile_count;

    // per-pixel state
    int partial_i[MaxPixels];
    int partial_q[MaxPixels];
    int last_x_i[MaxPixels];
    int last_x_q[MaxPixels];
    int last_y_i[MaxPixels];
    int last_y_q[MaxPixels];
    longint r1_real[MaxPixels];
    longint r1_imag[MaxPixels];
    longint r0[MaxPixels];

    bit [143:0] expected[$];
    longint bypassed = 0;

    function new();
      reset();
    endfunction

    function void reset();
      weights_low = 32'hFFFF_FFFF;
      weights_high = 32'hFFFF_FFFF;
      angles = 1;
      frames = 4;
      tile_pixels = 8;
      filter_mode = 0;
      pair = 0;
      angle = 0;
      frame = 0;
      tile_count = 0;
      expected.delete();
    endfunction

    // arithmetic
    static function int weigh(int sample, int weight);
      return (sample * weight + 128) >>> 8;
    endfunction

    static function longint round_term(longint term);
      return (term + 64'sd16384) >>> 15;
    endfunction

    static function longint add_signed22(longint sum, longint term);
      longint total = sum + term;
      if (total > 64'sd2097151) return 64'sd2097151;
      if (total < -64'sd2097152) return -64'sd2097152;
      return total;
    endfunction

    static function longint add_unsigned22(longint sum, longint term);
      longint total = sum + term;
      if (total > 64'sd4194303) return 64'sd4194303;
      if (total < 0) return 0;
      return total;
    endfunction

    static function bit legal(bit [3:0] number, bit [31:0] value);
      case (number)
        4'd0, 4'd1: return 1'b1;
        4'd2: return value >= 1 && value <= 8;
        4'd3: return value >= 4 && value <= 16;
        4'd4: return value >= 8 && value <= 1024 && !value[0];
        4'd5: return value <= 1;
        default: return 1'b0;
      endcase
    endfunction

    function bit tile_open();
      return pair != 0 || angle != 0 || frame != 0;
    endfunction

    function bit [7:0] weight_of(int index);
      return index < 4 ? weights_low[8*index+:8] : weights_high[8*(index-4)+:8];
    endfunction

    function bit [143:0] status(bit [1:0] kind, bit [3:0] number, bit [3:0] errors);
      bit [143:0] word = '0;
      word[31:0] = weights_low;
      word[63:32] = weights_high;
      word[67:64] = angles[3:0];
      word[72:68] = frames[4:0];
      word[83:73] = tile_pixels[10:0];
      word[99:84] = tile_count;
      word[103:100] = errors;
      word[105:104] = kind;
      word[109:106] = number;
      word[110] = tile_open();
      word[111] = filter_mode[0];
      word[143:142] = 2'd1;
      return word;
    endfunction

    function void configure(bit [3:0] number, bit [31:0] value);
      bit [3:0] errors = '0;
      errors[ErrorUnknown] = number > 5;
      errors[ErrorRange] = number <= 5 && !legal(number, value);
      errors[ErrorInside] = tile_open();
      if (errors == 0) begin
        case (number)
          4'd0: weights_low = value;
          4'd1: weights_high = value;
          4'd2: angles = value;
          4'd3: frames = value;
          4'd4: tile_pixels = value;
          4'd5: filter_mode = value;
          default: ;
        endcase
      end
      expected.push_back(status(KindWrite, number, errors));
    endfunction

    // compound and correlate one pixel
    function void pixel(int index, int sample_i, int sample_q, int weight, bit last_angle);
      int x_i, x_q, y_i, y_q;
      longint term_real, term_imag, term_power;

      if (angle == 0) begin
        partial_i[index] = weigh(sample_i, weight);
        partial_q[index] = weigh(sample_q, weight);
      end else begin
        partial_i[index] += weigh(sample_i, weight);
        partial_q[index] += weigh(sample_q, weight);
      end
      if (!last_angle) return;

      x_i = partial_i[index];
      x_q = partial_q[index];

      // frame 0 starts from x[-1] = x[0] and y[-1] = 0, so the filter gives y[0] = 0
      if (frame == 0) begin
        last_x_i[index] = x_i;
        last_x_q[index] = x_q;
        last_y_i[index] = 0;
        last_y_q[index] = 0;
        r1_real[index] = 0;
        r1_imag[index] = 0;
        r0[index] = 0;
      end

      // writes land only between tiles, so the register holds the mode the tile started with
      if (filter_mode[0]) begin
        y_i = x_i;
        y_q = x_q;
      end else begin
        y_i = x_i - last_x_i[index];
        y_q = x_q - last_x_q[index];
      end
      term_real = longint'(y_i) * last_y_i[index] + longint'(y_q) * last_y_q[index];
      term_imag = longint'(y_q) * last_y_i[index] - longint'(y_i) * last_y_q[index];
      term_power = longint'(y_i) * y_i + longint'(y_q) * y_q;
      r1_real[index] = add_signed22(r1_real[index], round_term(term_real));
      r1_imag[index] = add_signed22(r1_imag[index], round_term(term_imag));
      r0[index] = add_unsigned22(r0[index], round_term(term_power));
      last_x_i[index] = x_i;
      last_x_q[index] = x_q;
      last_y_i[index] = y_i;
      last_y_q[index] = y_q;
    endfunction

    function void sample(bit [63:0] beat);
      int pairs = int'(tile_pixels) / 2;
      bit last_angle = angle == int'(angles) - 1;
      bit last_frame = frame == int'(frames) - 1;
      int weight = weight_of(angle);

      for (int side = 0; side < 2; side++)
        pixel(2 * pair + side, int'($signed(beat[24*side+:12])), int'($signed(beat[24*side+12+:12])),
              weight, last_angle);

      if (last_angle && last_frame) begin
        bit [143:0] word = '0;
        for (int side = 0; side < 2; side++) begin
          word[66*side+:22] = r1_real[2*pair+side][21:0];
          word[66*side+22+:22] = r1_imag[2*pair+side][21:0];
          word[66*side+44+:22] = r0[2*pair+side][21:0];
        end
        word[140:132] = pair[8:0];
        word[141] = pair == pairs - 1;
        expected.push_back(word);
        if (filter_mode[0]) bypassed++;
      end

      pair++;
      if (pair == pairs) begin
        pair = 0;
        angle++;
        if (angle == int'(angles)) begin
          angle = 0;
          frame++;
          if (frame == int'(frames)) begin
            frame = 0;
            tile_count++;
          end
        end
      end
    endfunction

    function void put(bit [63:0] beat);
      case (beat[63:62])
        KindSample: sample(beat);
        KindWrite: configure(beat[59:56], beat[31:0]);
        KindStatus: expected.push_back(status(KindStatus, 4'd0, 4'b0000));
        KindReserved: expected.push_back(status(KindReserved, 4'd0, 4'b1000));
      endcase
    endfunction

  endclass

endpackage

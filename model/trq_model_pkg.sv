package trq_model_pkg;

  typedef struct packed {
    logic first;
    logic last;
    logic [127:0] data;
  } trq_beat_t;

  typedef struct {
    logic [127:0] header;
    bit low_rounding;
    bit offset_visible;
  } rounding_note_t;

  // a block is held in raster order (row * N + column), up to 32x32
  typedef int block_t [0:1023];

  // The 4N+1 references are held on one line in the order of the H.265 substitution
  // search: p[-1][2N-1] up to p[-1][0], then p[-1][-1], then p[0][-1] to p[2N-1][-1].
  typedef int refs_t [0:128];

  localparam int LEVEL_SCALE [0:5] = '{40, 45, 51, 57, 64, 72};
  localparam int QUANT_SCALE [0:5] = '{26214, 23302, 20560, 18396, 16384, 14564};

  // cos(k*pi/64) magnitudes of the 32-point matrix
  localparam int COS_TABLE [0:32] = '{64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
                                      61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0};

  localparam int DST_MATRIX [0:15] = '{29, 55, 74, 84,
                                       74, 74, 0, -74,
                                       84, -29, -74, 55,
                                       55, -84, 74, -29};

  localparam int PRED_ANGLE [0:34] = '{0, 0, 32, 26, 21, 17, 13, 9, 5, 2, 0, -2, -5, -9, -13, -17, -21, -26,
                                       -32, -26, -21, -17, -13, -9, -5, -2, 0, 2, 5, 9, 13, 17, 21, 26, 32};

  localparam int INV_ANGLE [0:34] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -4096, -1638, -910, -630, -482, -390,
                                      -315, -256, -315, -390, -482, -630, -910, -1638, -4096, 0, 0, 0, 0, 0,
                                      0, 0, 0, 0};

  localparam int MODE_PLANAR = 0;
  localparam int MODE_DC = 1;

  // The steps work in place on the object's own block and reference line, and none passes an unpacked
  // array out. Around functions that returned or wrote back an unpacked array, Verilator 5.046 folded a
  // caller's loop counter to its initial value and read stale array values.
  class trq_math;

    block_t block;
    refs_t refs;
    block_t matrix;

    static function int sat16(longint value);
      if (value > 32767) begin
        return 32767;
      end
      if (value < -32768) begin
        return -32768;
      end
      return int'(value);
    endfunction

    static function int clip(int low, int high, int value);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    // transform matrices

    static function int dct32_coef(int frequency, int position);
      int angle;
      if (frequency == 0) begin
        return 64;
      end
      angle = ((2 * position + 1) * frequency) % 128;
      if (angle > 64) begin
        angle = 128 - angle;
      end
      if (angle > 32) begin
        return -COS_TABLE[64 - angle];
      end
      return COS_TABLE[angle];
    endfunction

    // M[u][k], DST for luma 4x4, else the 32-point matrix with rows subsampled
    static function int transform_coef(int plane, int log2_size, int frequency, int position);
      if (plane == 0 && log2_size == 2) begin
        return DST_MATRIX[frequency * 4 + position];
      end
      return dct32_coef(frequency << (5 - log2_size), position);
    endfunction

    function void load_matrix(int plane, int log2_size);
      int size = 1 << log2_size;
      for (int u = 0; u < size; u++) begin
        for (int k = 0; k < size; k++) begin
          matrix[u * size + k] = transform_coef(plane, log2_size, u, k);
        end
      end
    endfunction

    // forward transform of the block, rows then columns, F[v][u] at v * N + u
    function void forward_transform(int plane, int log2_size);
      block_t rows;
      int size = 1 << log2_size;
      int shift1 = log2_size - 1;
      int shift2 = log2_size + 6;
      longint sum;
      load_matrix(plane, log2_size);

      for (int row = 0; row < size; row++) begin
        for (int u = 0; u < size; u++) begin
          sum = 0;
          for (int k = 0; k < size; k++) begin
            sum += longint'(matrix[u * size + k]) * block[row * size + k];
          end
          rows[row * size + u] = sat16((sum + (longint'(1) << (shift1 - 1))) >>> shift1);
        end
      end

      for (int u = 0; u < size; u++) begin
        for (int v = 0; v < size; v++) begin
          sum = 0;
          for (int k = 0; k < size; k++) begin
            sum += longint'(matrix[v * size + k]) * rows[k * size + u];
          end
          block[v * size + u] = sat16((sum + (longint'(1) << (shift2 - 1))) >>> shift2);
        end
      end
    endfunction

    // inverse transform of the block, columns then rows, R before the 10-bit clip
    function void inverse_transform(int plane, int log2_size);
      block_t columns;
      int size = 1 << log2_size;
      longint sum;
      load_matrix(plane, log2_size);

      for (int u = 0; u < size; u++) begin
        for (int k = 0; k < size; k++) begin
          sum = 0;
          for (int v = 0; v < size; v++) begin
            sum += longint'(matrix[v * size + k]) * block[v * size + u];
          end
          columns[k * size + u] = sat16((sum + 64) >>> 7);
        end
      end

      for (int row = 0; row < size; row++) begin
        for (int k = 0; k < size; k++) begin
          sum = 0;
          for (int u = 0; u < size; u++) begin
            sum += longint'(matrix[u * size + k]) * columns[row * size + u];
          end
          block[row * size + k] = int'((sum + (longint'(1) << 11)) >>> 12);
        end
      end
    endfunction

    // quantization

    static function int dequantize(int level, int qp, int log2_size);
      int shift = log2_size + 3;
      longint scaled = longint'(level) * 16 * LEVEL_SCALE[qp % 6];
      scaled = scaled <<< (qp / 6);
      return sat16((scaled + (longint'(1) << (shift - 1))) >>> shift);
    endfunction

    // offset in 512ths, 171 or, from release 1.1, 85 when low_rounding is set
    static function int quantize(int coef, int qp, int log2_size, int offset = 171);
      int qbits = 21 + qp / 6 - log2_size;
      longint magnitude = (coef < 0) ? -longint'(coef) : longint'(coef);
      longint level = (magnitude * QUANT_SCALE[qp % 6] + (longint'(offset) << (qbits - 9))) >>> qbits;
      return sat16((coef < 0) ? -level : level);
    endfunction

    static function void requantize(int level, int coef, int qp_in, int qp_out, int log2_size, bit pass,
                                    output int new_level, output int residual, input int offset = 171);
      int combined = sat16(longint'(dequantize(level, qp_in, log2_size)) + longint'(coef));
      if (pass) begin
        new_level = level;
        residual = coef;
      end else begin
        new_level = quantize(combined, qp_out, log2_size, offset);
        residual = sat16(longint'(combined) - longint'(dequantize(new_level, qp_out, log2_size)));
      end
    endfunction

    // references

    function int ref_left(int size, int y);
      return refs[2 * size - 1 - y];
    endfunction

    function int ref_above(int size, int x);
      return refs[2 * size + 1 + x];
    endfunction

    function void substitute_refs(bit [128:0] available, int size);
      int count = 4 * size + 1;
      int found = -1;
      for (int i = 0; i < count; i++) begin
        if (available[i] && found < 0) begin
          found = i;
        end
      end
      if (found < 0) begin
        foreach (refs[i]) begin
          refs[i] = 0;
        end
        return;
      end
      refs[0] = refs[found];
      for (int i = 1; i < count; i++) begin
        if (!available[i]) begin
          refs[i] = refs[i - 1];
        end
      end
    endfunction

    function void filter_refs(int plane, int log2_size, int mode, bit strong_smooth);
      refs_t original = refs;
      int size = 1 << log2_size;
      int threshold;
      int distance;
      if (plane != 0 || mode == MODE_DC || log2_size == 2) begin
        return;
      end
      threshold = (log2_size == 3) ? 7 : (log2_size == 4) ? 1 : 0;
      distance = (mode > 18) ? mode - 26 : mode - 10;
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance <= threshold) begin
        return;
      end

      // bilinear path of strong smoothing, chosen by the record's bit
      if (strong_smooth && log2_size == 5) begin
        for (int i = 0; i < 63; i++) begin
          refs[63 - i] = ((63 - i) * original[64] + (i + 1) * original[0] + 32) >>> 6;
          refs[65 + i] = ((63 - i) * original[64] + (i + 1) * original[128] + 32) >>> 6;
        end
        return;
      end

      for (int i = 1; i < 4 * size; i++) begin
        refs[i] = (original[i - 1] + 2 * original[i] + original[i + 1] + 2) >>> 2;
      end
    endfunction

    // prediction of the block, clipped to [-512, 511]
    function void predict(int plane, int log2_size, int mode);
      int size = 1 << log2_size;
      int angle = PRED_ANGLE[mode];
      int inverse = INV_ANGLE[mode];
      int line [0:96];
      int sum;
      int dc;
      int position;
      int index;
      int fraction;
      int main;
      foreach (block[i]) begin
        block[i] = 0;
      end
      foreach (line[i]) begin
        line[i] = 0;
      end

      if (mode == MODE_PLANAR) begin
        for (int y = 0; y < size; y++) begin
          for (int x = 0; x < size; x++) begin
            block[y * size + x] = ((size - 1 - x) * ref_left(size, y) + (x + 1) * ref_above(size, size)
                                   + (size - 1 - y) * ref_above(size, x) + (y + 1) * ref_left(size, size)
                                   + size) >>> (log2_size + 1);
          end
        end
      end else if (mode == MODE_DC) begin
        sum = size;
        for (int i = 0; i < size; i++) begin
          sum += ref_above(size, i) + ref_left(size, i);
        end
        dc = sum >>> (log2_size + 1);
        foreach (block[i]) begin
          block[i] = dc;
        end
        if (plane == 0 && size < 32) begin
          block[0] = (ref_left(size, 0) + 2 * dc + ref_above(size, 0) + 2) >>> 2;
          for (int i = 1; i < size; i++) begin
            block[i] = (ref_above(size, i) + 3 * dc + 2) >>> 2;
            block[i * size] = (ref_left(size, i) + 3 * dc + 2) >>> 2;
          end
        end
      end else begin
        // line[32 + i] is ref[i] of H.265, i = -32..64
        for (int i = 0; i <= 2 * size; i++) begin
          line[32 + i] = (mode >= 18) ? ref_above(size, i - 1) : ref_left(size, i - 1);
        end
        if (angle < 0 && ((size * angle) >>> 5) < -1) begin
          for (int i = (size * angle) >>> 5; i < 0; i++) begin
            index = -1 + ((i * inverse + 128) >>> 8);
            line[32 + i] = (mode >= 18) ? ref_left(size, index) : ref_above(size, index);
          end
        end

        // j runs along the main reference, i across it
        for (int i = 0; i < size; i++) begin
          position = (i + 1) * angle;
          index = position >>> 5;
          fraction = position & 31;
          for (int j = 0; j < size; j++) begin
            if (fraction != 0) begin
              main = ((32 - fraction) * line[32 + j + index + 1] + fraction * line[32 + j + index + 2] + 16) >>> 5;
            end else begin
              main = line[32 + j + index + 1];
            end
            if (mode >= 18) begin
              block[i * size + j] = main;
            end else begin
              block[j * size + i] = main;
            end
          end
        end

        // edge filters of modes 26 and 10, without the sample clip
        if (plane == 0 && size < 32 && mode == 26) begin
          for (int y = 0; y < size; y++) begin
            block[y * size] = ref_above(size, 0) + ((ref_left(size, y) - ref_left(size, -1)) >>> 1);
          end
        end
        if (plane == 0 && size < 32 && mode == 10) begin
          for (int x = 0; x < size; x++) begin
            block[x] = ref_left(size, 0) + ((ref_above(size, x) - ref_left(size, -1)) >>> 1);
          end
        end
      end

      foreach (block[i]) begin
        block[i] = clip(-512, 511, block[i]);
      end
    endfunction

  endclass

  class trq_model;

    trq_beat_t expected[$];
    int unsigned samples_in;

    typedef enum {
      PARSE_IDLE,
      PARSE_LEVELS,
      PARSE_DISCARD
    } parse_state_e;

    parse_state_e parse_state;

    bit config_valid;
    int qp_delta [0:2];
    bit low_rounding;

    bit picture_valid;
    int picture_width;
    int picture_height;
    shortint picture_error[];

    logic [127:0] tu_header;
    int tu_log2_size;
    int tu_qp_out;
    bit tu_low_rounding;
    int tu_beats;
    int tu_levels [0:1023];

    // Each requantized TU with an output record is noted with its rounding choice, and with whether the
    // other offset would have given other levels, so that a test can tell that the choice was observable.
    rounding_note_t rounding_notes[$];

    trq_math math;

    function new();
      math = new();
      samples_in = 0;
      parse_state = PARSE_IDLE;
      config_valid = 0;
      picture_valid = 0;
      qp_delta = '{0, 0, 0};
      low_rounding = 0;
      picture_width = 0;
      picture_height = 0;
    endfunction

    // picture geometry

    function int plane_width(int plane);
      return (plane == 0) ? picture_width : picture_width / 2;
    endfunction

    function int plane_height(int plane);
      return (plane == 0) ? picture_height : picture_height / 2;
    endfunction

    function int plane_base(int plane);
      if (plane == 0) begin
        return 0;
      end
      return picture_width * picture_height + (plane - 1) * plane_width(1) * plane_height(1);
    endfunction

    function bit in_picture(int plane, int x, int y);
      return x >= 0 && y >= 0 && x < plane_width(plane) && y < plane_height(plane);
    endfunction

    // rebuilt error of the current picture, for the testbench and the self-test
    function int rebuilt_error(int plane, int x, int y);
      if (!picture_valid || !in_picture(plane, x, y)) begin
        return 0;
      end
      return int'(picture_error[plane_base(plane) + y * plane_width(plane) + x]);
    endfunction

    // input beats

    function void push_beat(logic [127:0] data, logic first, logic last);
      if (first === 1'b1) begin
        if (parse_state == PARSE_LEVELS) begin
          finish_tu(1);
        end
        start_record(data, last === 1'b1);
        return;
      end

      case (parse_state)
        PARSE_DISCARD: begin
          if (last === 1'b1) begin
            parse_state = PARSE_IDLE;
          end
        end
        PARSE_LEVELS: begin
          for (int k = 0; k < 8; k++) begin
            tu_levels[8 * tu_beats + k] = int'($signed(data[16 * k +: 16]));
          end
          tu_beats++;
          if (tu_beats == (1 << (2 * tu_log2_size - 3))) begin
            finish_tu(last !== 1'b1);
            parse_state = (last === 1'b1) ? PARSE_IDLE : PARSE_DISCARD;
          end else if (last === 1'b1) begin
            finish_tu(1);
            parse_state = PARSE_IDLE;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void start_record(logic [127:0] data, bit last);
      parse_state = last ? PARSE_IDLE : PARSE_DISCARD;
      case (data[3:0])
        4'd1: begin
          if (last) begin
            config_valid = 1;
            qp_delta[0] = int'($signed(data[10:4]));
            qp_delta[1] = int'($signed(data[17:11]));
            qp_delta[2] = int'($signed(data[24:18]));
            low_rounding = data[25];
          end
        end
        4'd2: begin
          if (last && config_valid) begin
            start_picture(data);
          end
        end
        4'd3: begin
          start_tu(data, last);
        end
        default: begin
        end
      endcase
    endfunction

    function void start_picture(logic [127:0] data);
      trq_beat_t beat;
      picture_valid = 1;
      picture_width = int'(data[15:4]);
      picture_height = int'(data[27:16]);
      picture_error = new[picture_width * picture_height * 3 / 2];

      beat.first = 1;
      beat.last = 1;
      beat.data = '0;
      beat.data[3:0] = 4'd2;
      beat.data[43:4] = data[43:4];
      beat.data[50:44] = 7'(qp_delta[0]);
      beat.data[57:51] = 7'(qp_delta[1]);
      beat.data[64:58] = 7'(qp_delta[2]);
      expected.push_back(beat);
    endfunction

    function bit tu_header_ok(logic [127:0] data);
      int plane = int'(data[5:4]);
      int log2_size = int'(data[8:6]);
      int x = int'(data[20:9]);
      int y = int'(data[32:21]);
      int size;
      if (plane == 3 || log2_size < 2 || log2_size > 5 || int'(data[38:33]) > 34 || !picture_valid) begin
        return 0;
      end
      size = 1 << log2_size;
      if (x % size != 0 || y % size != 0) begin
        return 0;
      end
      return x + size <= plane_width(plane) && y + size <= plane_height(plane);
    endfunction

    function void start_tu(logic [127:0] data, bit last);
      int plane;
      if (!tu_header_ok(data)) begin
        return;
      end
      plane = int'(data[5:4]);
      tu_header = data;
      tu_log2_size = int'(data[8:6]);
      tu_qp_out = trq_math::clip(0, 51, int'(data[44:39]) + qp_delta[plane]);
      tu_low_rounding = low_rounding;
      tu_beats = 0;
      foreach (tu_levels[i]) begin
        tu_levels[i] = 0;
      end
      if (last) begin
        finish_tu(1);
      end else begin
        parse_state = PARSE_LEVELS;
      end
    endfunction

    // TU processing

    function void finish_tu(bit bad);
      logic [127:0] header = tu_header;
      int plane = int'(header[5:4]);
      int log2_size = tu_log2_size;
      int size = 1 << log2_size;
      int x0 = int'(header[20:9]);
      int y0 = int'(header[32:21]);
      int mode = int'(header[38:33]);
      int qp_in = int'(header[44:39]);
      bit pass = header[45];
      bit strong_smooth = header[46];
      logic [15:0] avail_left = header[62:47];
      logic [15:0] avail_above = header[78:63];
      bit avail_corner = header[79];
      bit [128:0] available;
      block_t residual;
      block_t levels_out;
      int level;
      int new_level;
      int difference;
      int offset = tu_low_rounding ? 85 : 171;
      int other_offset = tu_low_rounding ? 171 : 85;
      int other_level;
      int other_difference;
      bit offset_visible = 0;
      rounding_note_t note;
      int base = plane_base(plane);
      int width = plane_width(plane);
      trq_beat_t beat;

      parse_state = PARSE_IDLE;
      samples_in += size * size;

      // references from the picture array
      foreach (math.refs[i]) begin
        math.refs[i] = 0;
      end
      available = '0;
      for (int i = 0; i < 2 * size; i++) begin
        if (avail_left[i / 4] && in_picture(plane, x0 - 1, y0 + (i | 3))) begin
          available[2 * size - 1 - i] = 1;
          math.refs[2 * size - 1 - i] = int'(picture_error[base + (y0 + i) * width + x0 - 1]);
        end
        if (avail_above[i / 4] && in_picture(plane, x0 + (i | 3), y0 - 1)) begin
          available[2 * size + 1 + i] = 1;
          math.refs[2 * size + 1 + i] = int'(picture_error[base + (y0 - 1) * width + x0 + i]);
        end
      end
      if (avail_corner && in_picture(plane, x0 - 1, y0 - 1)) begin
        available[2 * size] = 1;
        math.refs[2 * size] = int'(picture_error[base + (y0 - 1) * width + x0 - 1]);
      end

      math.substitute_refs(available, size);
      math.filter_refs(plane, log2_size, mode, strong_smooth);
      math.predict(plane, log2_size, mode);
      math.forward_transform(plane, log2_size);

      // requantization, levels in column-major order
      foreach (residual[i]) begin
        residual[i] = 0;
        levels_out[i] = 0;
      end
      for (int u = 0; u < size; u++) begin
        for (int v = 0; v < size; v++) begin
          level = bad ? 0 : tu_levels[u * size + v];
          trq_math::requantize(level, math.block[v * size + u], qp_in, tu_qp_out, log2_size, pass, new_level,
                               difference, offset);
          trq_math::requantize(level, math.block[v * size + u], qp_in, tu_qp_out, log2_size, pass, other_level,
                               other_difference, other_offset);
          if (other_level != new_level) offset_visible = 1;
          levels_out[u * size + v] = new_level;
          residual[v * size + u] = difference;
        end
      end

      math.block = residual;
      math.inverse_transform(plane, log2_size);
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          picture_error[base + (y0 + y) * width + x0 + x] = shortint'(trq_math::clip(-512, 511,
                                                                                      math.block[y * size + x]));
        end
      end

      if (bad) begin
        return;
      end

      if (!pass) begin
        note.header = header;
        note.low_rounding = tu_low_rounding;
        note.offset_visible = offset_visible;
        rounding_notes.push_back(note);
      end

      // output record
      beat.first = 1;
      beat.last = 0;
      beat.data = '0;
      beat.data[3:0] = 4'd3;
      beat.data[38:4] = header[38:4];
      beat.data[44:39] = 6'(pass ? qp_in : tu_qp_out);
      beat.data[79:45] = header[79:45];
      expected.push_back(beat);
      for (int b = 0; b < size * size / 8; b++) begin
        beat.first = 0;
        beat.last = (b == size * size / 8 - 1);
        beat.data = '0;
        for (int k = 0; k < 8; k++) begin
          beat.data[16 * k +: 16] = 16'(levels_out[8 * b + k]);
        end
        expected.push_back(beat);
      end
    endfunction

    // resets

    function void reset_input();
      if (parse_state == PARSE_LEVELS) begin
        finish_tu(1);
      end
      parse_state = PARSE_IDLE;
    endfunction

    // Output not yet transferred is lost with the pipeline, so the queue is emptied. The testbench must
    // pop every beat as the block transfers it. The model cannot know which accepted beats were still in
    // the input FIFO when a reset flushed it, so the testbench must let the FIFO drain (and the TU header
    // be dispatched) before a reset of either domain that it compares against the model.
    function void reset_core();
      parse_state = PARSE_IDLE;
      config_valid = 0;
      picture_valid = 0;
      qp_delta = '{0, 0, 0};
      low_rounding = 0;
      expected.delete();
    endfunction

  endclass

endpackage

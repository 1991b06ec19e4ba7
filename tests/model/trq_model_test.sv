module trq_model_test;

  import trq_model_pkg::*;

  class trq_model_self_test;

    int failures = 0;
    int checks = 0;
    int unsigned random_state = 32'h1234_5678;
    trq_math math = new();

    function void check(string what, int got, int want);
      checks++;
      if (got != want) begin
        failures++;
        $display("FAIL %s: got %0d, expected %0d", what, got, want);
      end
    endfunction

    function void check_block(string what, int size, int want []);
      for (int i = 0; i < size * size; i++) begin
        check($sformatf("%s [%0d][%0d]", what, i / size, i % size), math.block[i], want[i]);
      end
    endfunction

    function int unsigned next_random(int unsigned range);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state % range;
    endfunction

    function void fill_block(int value);
      foreach (math.block[i]) begin
        math.block[i] = value;
      end
    endfunction

    function int filtered_left(refs_t line, int plane, int log2_size, int mode, bit strong_smooth, int y);
      math.refs = line;
      math.filter_refs(plane, log2_size, mode, strong_smooth);
      return math.ref_left(1 << log2_size, y);
    endfunction

    // records

    function logic [127:0] config_beat(int delta_y, int delta_cb, int delta_cr);
      logic [127:0] data = '0;
      data[3:0] = 4'd1;
      data[10:4] = 7'(delta_y);
      data[17:11] = 7'(delta_cb);
      data[24:18] = 7'(delta_cr);
      return data;
    endfunction

    function logic [127:0] picture_beat(int width, int height, int id);
      logic [127:0] data = '0;
      data[3:0] = 4'd2;
      data[15:4] = 12'(width);
      data[27:16] = 12'(height);
      data[43:28] = 16'(id);
      return data;
    endfunction

    function logic [127:0] tu_beat(int plane, int log2_size, int x, int y, int mode, int qp,
                                             bit pass, bit strong_smooth, int avail_left, int avail_above, bit corner);
      logic [127:0] data = '0;
      data[3:0] = 4'd3;
      data[5:4] = 2'(plane);
      data[8:6] = 3'(log2_size);
      data[20:9] = 12'(x);
      data[32:21] = 12'(y);
      data[38:33] = 6'(mode);
      data[44:39] = 6'(qp);
      data[45] = pass;
      data[46] = strong_smooth;
      data[62:47] = 16'(avail_left);
      data[78:63] = 16'(avail_above);
      data[79] = corner;
      return data;
    endfunction

    // levels in column-major order, with an optional beat count other than the record's own
    function void send_tu(trq_model model, logic [127:0] header, block_t levels, int beats = -1,
                                    bit last_at_end = 1);
      int size = 1 << int'(header[8:6]);
      logic [127:0] data;
      if (beats < 0) begin
        beats = size * size / 8;
      end
      model.push_beat(header, 1, beats == 0 && last_at_end);
      for (int b = 0; b < beats; b++) begin
        data = '0;
        for (int k = 0; k < 8; k++) begin
          data[16 * k +: 16] = 16'(levels[(8 * b + k) % 1024]);
        end
        model.push_beat(data, 0, b == beats - 1 && last_at_end);
      end
    endfunction

    function void check_picture_beat(string what, trq_model model, int width, int height, int id,
                                               int delta_y, int delta_cb, int delta_cr);
      trq_beat_t beat;
      logic [127:0] want = picture_beat(width, height, id);
      want[50:44] = 7'(delta_y);
      want[57:51] = 7'(delta_cb);
      want[64:58] = 7'(delta_cr);
      check({what, " queued"}, model.expected.size(), 1);
      if (model.expected.size() == 0) begin
        return;
      end
      beat = model.expected.pop_front();
      check({what, " first"}, int'(beat.first), 1);
      check({what, " last"}, int'(beat.last), 1);
      check({what, " data"}, int'(beat.data == want), 1);
    endfunction

    // pops one output TU record and checks its header and levels
    function void check_tu_output(string what, trq_model model, logic [127:0] header, int qp,
                                            block_t levels);
      trq_beat_t beat;
      logic [127:0] want = '0;
      int size = 1 << int'(header[8:6]);
      want[79:0] = header[79:0];
      want[44:39] = 6'(qp);
      check({what, " queued"}, model.expected.size(), 1 + size * size / 8);
      if (model.expected.size() != 1 + size * size / 8) begin
        model.expected.delete();
        return;
      end
      beat = model.expected.pop_front();
      check({what, " header first"}, int'(beat.first), 1);
      check({what, " header last"}, int'(beat.last), 0);
      check({what, " header"}, int'(beat.data == want), 1);
      for (int b = 0; b < size * size / 8; b++) begin
        beat = model.expected.pop_front();
        check($sformatf("%s beat %0d first", what, b), int'(beat.first), 0);
        check($sformatf("%s beat %0d last", what, b), int'(beat.last), int'(b == size * size / 8 - 1));
        for (int k = 0; k < 8; k++) begin
          check($sformatf("%s level %0d", what, 8 * b + k), int'($signed(beat.data[16 * k +: 16])),
                levels[8 * b + k]);
        end
      end
    endfunction

    function void check_error_square(string what, trq_model model, int plane, int x0, int y0, int size,
                                               int want);
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          check($sformatf("%s error (%0d, %0d)", what, x0 + x, y0 + y), model.rebuilt_error(plane, x0 + x, y0 + y),
                want);
        end
      end
    endfunction

    // transform matrix

    task test_matrix();
      int row1 [0:15] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
      int row3 [0:15] = '{90, 82, 67, 46, 22, -4, -31, -54, -73, -85, -90, -88, -78, -61, -38, -13};
      int row31 [0:31] = '{4, -13, 22, -31, 38, -46, 54, -61, 67, -73, 78, -82, 85, -88, 90, -90,
                           90, -90, 88, -85, 82, -78, 73, -67, 61, -54, 46, -38, 31, -22, 13, -4};
      int row2 [0:7] = '{90, 87, 80, 70, 57, 43, 25, 9};
      int dct4 [0:15] = '{64, 64, 64, 64, 83, 36, -36, -83, 64, -64, -64, 64, 36, -83, 83, -36};
      int dct8_row1 [0:7] = '{89, 75, 50, 18, -18, -50, -75, -89};
      int dst4 [0:15] = '{29, 55, 74, 84, 74, 74, 0, -74, 84, -29, -74, 55, 55, -84, 74, -29};
      int dot;
      int norm;
      int worst_norm;
      int worst_cross;

      math.load_matrix(1, 5);
      for (int k = 0; k < 16; k++) begin
        check($sformatf("dct32 row 1 col %0d", k), math.matrix[32 + k], row1[k]);
        check($sformatf("dct32 row 1 col %0d", 31 - k), math.matrix[32 + 31 - k], -row1[k]);
        check($sformatf("dct32 row 3 col %0d", k), math.matrix[3 * 32 + k], row3[k]);
      end
      for (int k = 0; k < 32; k++) begin
        check($sformatf("dct32 row 31 col %0d", k), math.matrix[31 * 32 + k], row31[k]);
        check($sformatf("dct32 row 0 col %0d", k), math.matrix[k], 64);
      end
      for (int k = 0; k < 8; k++) begin
        check($sformatf("dct32 row 2 col %0d", k), math.matrix[2 * 32 + k], row2[k]);
      end
      math.load_matrix(1, 2);
      foreach (dct4[i]) begin
        check($sformatf("dct4 %0d", i), math.matrix[i], dct4[i]);
      end
      math.load_matrix(0, 2);
      foreach (dst4[i]) begin
        check($sformatf("dst4 %0d", i), math.matrix[i], dst4[i]);
      end
      math.load_matrix(0, 3);
      foreach (dct8_row1[i]) begin
        check($sformatf("dct8 row 1 col %0d", i), math.matrix[8 + i], dct8_row1[i]);
      end

      // near-orthogonal rows and even or odd symmetry at every size
      for (int log2_size = 2; log2_size <= 5; log2_size++) begin
        int size = 1 << log2_size;
        math.load_matrix(1, log2_size);
        worst_norm = 0;
        worst_cross = 0;
        for (int a = 0; a < size; a++) begin
          for (int k = 0; k < size; k++) begin
            check($sformatf("dct%0d symmetry row %0d", size, a), math.matrix[a * size + size - 1 - k],
                  (a % 2 == 0) ? math.matrix[a * size + k] : -math.matrix[a * size + k]);
          end
          for (int b = 0; b < size; b++) begin
            dot = 0;
            for (int k = 0; k < size; k++) begin
              dot += math.matrix[a * size + k] * math.matrix[b * size + k];
            end
            if (a == b) begin
              norm = dot - 4096 * size;
              norm = (norm < 0) ? -norm : norm;
              worst_norm = (norm > worst_norm) ? norm : worst_norm;
            end else begin
              dot = (dot < 0) ? -dot : dot;
              worst_cross = (dot > worst_cross) ? dot : worst_cross;
            end
          end
        end
        check($sformatf("dct%0d row norms within 0.5%%", size), int'(worst_norm * 200 <= 4096 * size), 1);
        check($sformatf("dct%0d cross products within 0.5%%", size), int'(worst_cross * 200 <= 4096 * size), 1);
      end
    endtask

    // forward and inverse transforms

    task test_transforms();
      block_t block;
      int dst_flat [0:15] = '{1830, 560, 272, 121,
                              560, 171, 83, 37,
                              272, 83, 41, 18,
                              121, 37, 18, 8};
      int dct_single [0:15] = '{8, 11, 8, 5,
                                10, 14, 10, 6,
                                8, 11, 8, 5,
                                5, 6, 5, 3};
      int dst_single [0:15] = '{0, 1, 1, 1,
                                1, 1, 2, 2,
                                1, 2, 3, 3,
                                1, 2, 3, 3};
      int one_ac [0:15] = '{1, 0, 0, -1,
                            1, 0, 0, -1,
                            1, 0, 0, -1,
                            1, 0, 0, -1};
      int inverse_saturated [0:15] = '{512, 512, 512, 512,
                                       -188, -188, -188, -188,
                                       188, 188, 188, 188,
                                       36, 36, 36, 36};
      int worst;

      // dc blocks, with saturation of both stages at 32x32
      fill_block(100);
      math.forward_transform(1, 3);
      check("dc 8x8 of 100", math.block[0], 12800);
      for (int i = 1; i < 64; i++) begin
        check($sformatf("dc 8x8 of 100 ac %0d", i), math.block[i], 0);
      end
      fill_block(10);
      math.forward_transform(1, 2);
      check("dc 4x4 chroma of 10", math.block[0], 1280);
      fill_block(-512);
      math.forward_transform(0, 5);
      check("dc 32x32 of -512", math.block[0], -32768);
      check("dc 32x32 of -512 ac", math.block[1], 0);
      fill_block(511);
      math.forward_transform(0, 5);
      check("dc 32x32 of 511", math.block[0], 32767);
      check("dc 32x32 of 511 ac", math.block[32], 0);
      fill_block(16);
      math.forward_transform(0, 2);
      check_block("dst of flat 16", 4, dst_flat);
      fill_block(0);
      math.block[0] = 1;
      math.forward_transform(1, 2);
      check_block("dct of a single sample", 4, dct_single);

      // single coefficients
      fill_block(0);
      math.block[0] = 64;
      math.inverse_transform(1, 2);
      check_block("inverse dc 64", 4, '{16{1}});
      fill_block(0);
      math.block[1] = 100;
      math.inverse_transform(1, 2);
      check_block("inverse u1 100", 4, one_ac);
      fill_block(0);
      math.block[0] = 256;
      math.inverse_transform(0, 2);
      check_block("inverse dst 256", 4, dst_single);
      fill_block(0);
      math.block[0] = 256;
      math.inverse_transform(1, 2);
      check_block("inverse dct 256", 4, '{16{2}});
      fill_block(0);
      math.block[0] = -256;
      math.inverse_transform(2, 2);
      check_block("inverse dct -256", 4, '{16{-2}});

      // first inverse stage saturates on a full first column
      fill_block(0);
      for (int v = 0; v < 4; v++) begin
        math.block[v * 4] = 32767;
      end
      math.inverse_transform(1, 2);
      check_block("inverse saturated column", 4, inverse_saturated);

      // The inverse of the forward transform returns 9-bit samples within 1, or within 4 at 16 and 32 points
      // where the matrix is less orthogonal. Samples beyond 9 bits can saturate the first forward stage.
      for (int kind = 0; kind < 5; kind++) begin
        int plane = (kind == 0) ? 0 : 1;
        int log2_size = (kind == 0) ? 2 : kind + 1;
        int size = 1 << log2_size;
        worst = 0;
        for (int trial = 0; trial < 8; trial++) begin
          block = '{default: 0};
          for (int i = 0; i < size * size; i++) begin
            block[i] = int'(next_random(512)) - 256;
          end
          math.block = block;
          math.forward_transform(plane, log2_size);
          math.inverse_transform(plane, log2_size);
          for (int i = 0; i < size * size; i++) begin
            int difference = math.block[i] - block[i];
            difference = (difference < 0) ? -difference : difference;
            worst = (difference > worst) ? difference : worst;
          end
        end
        check($sformatf("round trip plane %0d size %0d", plane, size), int'(worst <= ((size > 8) ? 4 : 1)), 1);
        if (size == 32) begin
          check("round trip not exact at 32 points", int'(worst > 0), 1);
        end
      end
    endtask

    // quantization

    task test_quantization();
      int level;
      int residual;

      check("dequant 1 qp 22 8x8", trq_math::dequantize(1, 22, 3), 128);
      check("dequant 1 qp 4 4x4", trq_math::dequantize(1, 4, 2), 32);
      check("dequant 5 qp 22 8x8", trq_math::dequantize(5, 22, 3), 640);
      check("dequant -5 qp 22 8x8", trq_math::dequantize(-5, 22, 3), -640);
      check("dequant 2 qp 28 8x8", trq_math::dequantize(2, 28, 3), 512);
      check("dequant -2 qp 28 8x8", trq_math::dequantize(-2, 28, 3), -512);
      check("dequant 32767 qp 51 saturates", trq_math::dequantize(32767, 51, 2), 32767);
      check("dequant -32768 qp 51 saturates", trq_math::dequantize(-32768, 51, 2), -32768);
      check("dequant 13106 qp 0 32x32", trq_math::dequantize(13106, 0, 5), 32765);
      check("dequant -13107 qp 0 32x32", trq_math::dequantize(-13107, 0, 5), -32767);
      check("quant 128 qp 22 8x8", trq_math::quantize(128, 22, 3), 1);
      check("quant 640 qp 28 8x8", trq_math::quantize(640, 28, 3), 2);
      check("quant -640 qp 28 8x8", trq_math::quantize(-640, 28, 3), -2);
      check("quant 256 qp 28 4x4", trq_math::quantize(256, 28, 2), 0);
      check("quant -512 qp 28 4x4", trq_math::quantize(-512, 28, 2), -1);
      check("quant 32767 qp 0 32x32", trq_math::quantize(32767, 0, 5), 13106);
      check("quant -32768 qp 0 32x32", trq_math::quantize(-32768, 0, 5), -13107);
      check("quant 0", trq_math::quantize(0, 51, 2), 0);
      check("quant 15 qp 1 4x4 at the rounding edge", trq_math::quantize(15, 1, 2), 1);
      check("quant -15 qp 1 4x4 at the rounding edge", trq_math::quantize(-15, 1, 2), -1);
      check("quant 14 qp 1 4x4", trq_math::quantize(14, 1, 2), 0);

      // requantization of one coefficient, with C saturated before the quantizer
      trq_math::requantize(5, 0, 22, 28, 3, 0, level, residual);
      check("requant 5 at qp 22 to 28 level", level, 2);
      check("requant 5 at qp 22 to 28 residual", residual, 128);
      trq_math::requantize(32767, 100, 51, 51, 2, 0, level, residual);
      check("requant saturated level", level, 4);
      check("requant saturated residual", residual, 3583);
      trq_math::requantize(-32768, -100, 51, 51, 2, 0, level, residual);
      check("requant negative saturated level", level, -4);
      check("requant negative saturated residual", residual, -3584);
      trq_math::requantize(7, -300, 30, 40, 4, 1, level, residual);
      check("pass level", level, 7);
      check("pass residual", residual, -300);
    endtask

    // references

    task test_references();
      refs_t samples;
      refs_t refs;
      bit [128:0] available;


      // 4x4 line, 0..7 left from the bottom, 8 corner, 9..16 above
      foreach (samples[i]) begin
        samples[i] = 100 + i;
      end
      available = '0;
      math.refs = samples;
      math.substitute_refs(available, 4);
      for (int i = 0; i < 17; i++) begin
        check($sformatf("none available ref %0d", i), math.refs[i], 0);
      end

      available = '0;
      available[8] = 1;
      math.refs = samples;
      math.substitute_refs(available, 4);
      for (int i = 0; i < 17; i++) begin
        check($sformatf("corner only ref %0d", i), math.refs[i], 108);
      end

      // above-right segment only (p[4..7][-1] = 113..116)
      available = '0;
      available[16:13] = '1;
      math.refs = samples;
      math.substitute_refs(available, 4);
      for (int i = 0; i < 13; i++) begin
        check($sformatf("above-right only ref %0d", i), math.refs[i], 113);
      end
      for (int i = 13; i < 17; i++) begin
        check($sformatf("above-right only ref %0d", i), math.refs[i], 100 + i);
      end

      // left segment only (p[-1][0..3] = 107..104)
      available = '0;
      available[7:4] = '1;
      math.refs = samples;
      math.substitute_refs(available, 4);
      for (int i = 0; i < 4; i++) begin
        check($sformatf("left only below-left ref %0d", i), math.refs[i], 104);
      end
      for (int i = 4; i < 8; i++) begin
        check($sformatf("left only ref %0d", i), math.refs[i], 100 + i);
      end
      for (int i = 8; i < 17; i++) begin
        check($sformatf("left only corner and above ref %0d", i), math.refs[i], 107);
      end

      // gap in the middle of the above row is filled from its left
      available = '1;
      available[12:9] = '0;
      math.refs = samples;
      math.substitute_refs(available, 4);
      for (int i = 9; i < 13; i++) begin
        check($sformatf("above gap ref %0d", i), math.refs[i], 108);
      end
      check("above gap keeps the corner", math.refs[8], 108);
      check("above gap keeps above-right", math.refs[13], 113);

      // [1 2 1] on 8x8 planar, with a spike, a negative spike and the corner
      foreach (refs[i]) begin
        refs[i] = 0;
      end
      refs[15 - 3] = 100;
      refs[15 - 6] = -3;
      refs[15 - 0] = 8;
      refs[16] = 0;
      refs[17] = 4;
      refs[0] = 40;
      refs[32] = -40;
      math.refs = refs;
      math.filter_refs(0, 3, MODE_PLANAR, 0);
      check("smooth spike", math.ref_left(8, 3), 50);
      check("smooth spike above", math.ref_left(8, 2), 25);
      check("smooth spike below", math.ref_left(8, 4), 25);
      check("smooth negative spike", math.ref_left(8, 6), -1);
      check("smooth negative spike neighbour", math.ref_left(8, 7), -1);
      check("smooth negative spike other neighbour", math.ref_left(8, 5), -1);
      check("smooth corner", math.ref_left(8, -1), 3);
      check("smooth keeps bottom end", math.ref_left(8, 15), 40);
      check("smooth next to bottom end", math.ref_left(8, 14), 10);
      check("smooth keeps right end", math.ref_above(8, 15), -40);
      check("smooth next to right end", math.ref_above(8, 14), -10);

      // filtering is off for chroma, DC, 4x4, and near-vertical or near-horizontal modes
      check("no smoothing chroma", filtered_left(refs, 1, 3, MODE_PLANAR, 0, 3), 100);
      check("no smoothing dc", filtered_left(refs, 0, 3, MODE_DC, 0, 3), 100);
      check("no smoothing 8x8 mode 19", filtered_left(refs, 0, 3, 19, 0, 3), 100);
      check("smoothing 8x8 mode 18", filtered_left(refs, 0, 3, 18, 0, 3), 50);
      check("no smoothing 16x16 mode 11", filtered_left(refs, 0, 4, 11, 0, 19), 100);
      check("smoothing 16x16 mode 12", filtered_left(refs, 0, 4, 12, 0, 19), 50);
      check("smoothing 16x16 mode 24", filtered_left(refs, 0, 4, 24, 0, 19), 50);
      foreach (refs[i]) begin
        refs[i] = 0;
      end
      refs[30] = 100;
      check("no smoothing 32x32 mode 26", filtered_left(refs, 0, 5, 26, 0, 33), 100);
      check("smoothing 32x32 mode 27", filtered_left(refs, 0, 5, 27, 0, 33), 50);

      // strong smoothing from corner 0, p[-1][63] = 64 and p[63][-1] = -64
      foreach (refs[i]) begin
        refs[i] = 7 * (i % 5);
      end
      refs[64] = 0;
      refs[0] = 64;
      refs[128] = -64;
      math.refs = refs;
      math.filter_refs(0, 5, 2, 1);
      for (int i = 0; i < 63; i++) begin
        check($sformatf("strong left %0d", i), math.ref_left(32, i), i + 1);
        check($sformatf("strong above %0d", i), math.ref_above(32, i), -(i + 1));
      end
      check("strong left end", math.ref_left(32, 63), 64);
      check("strong above end", math.ref_above(32, 63), -64);
      check("strong corner", math.ref_left(32, -1), 0);
      math.refs = refs;
      math.filter_refs(0, 4, 2, 1);
      check("strong bit ignored at 16x16", math.ref_left(16, 5),
            (refs[25] + 2 * refs[26] + refs[27] + 2) >>> 2);
      math.refs = refs;
      math.filter_refs(1, 5, 2, 1);
      check("strong bit ignored for chroma", math.ref_left(32, 5), refs[58]);
    endtask

    // prediction

    function void set_sides(int size, int corner, int above [], int left []);
      foreach (math.refs[i]) begin
        math.refs[i] = 0;
      end
      math.refs[2 * size] = corner;
      for (int i = 0; i < 2 * size; i++) begin
        math.refs[2 * size - 1 - i] = left[i];
        math.refs[2 * size + 1 + i] = above[i];
      end
    endfunction

    task test_prediction();
      refs_t refs;
      refs_t mirrored;
      block_t pred;
      int above [64];
      int left [64];
      int planar4 [0:15] = '{6, 7, 7, 8, 6, 6, 7, 7, 5, 6, 6, 7, 5, 5, 6, 6};
      int planar_corners [0:15] = '{6, 10, 14, 18, 8, 12, 16, 20, 10, 14, 18, 22, 12, 16, 20, 24};
      int mode23 [0:15] = '{7, 17, 27, 37, 4, 14, 24, 34, 2, 12, 22, 32, -5, 9, 19, 29};
      int mode21 [0:15] = '{5, 15, 25, 35, -1, 9, 19, 29, -12, 4, 14, 24, -22, -2, 9, 19};
      int dc_luma [0:15] = '{10, 13, 13, 13, 8, 10, 10, 10, 8, 10, 10, 10, 8, 10, 10, 10};
      int dc_negative [0:15] = '{-10, -12, -12, -12, -7, -10, -10, -10, -7, -10, -10, -10, -7, -10, -10, -10};
      int edge26 [0:15] = '{11, 10, 10, 10, 7, 10, 10, 10, 9, 10, 10, 10, 59, 10, 10, 10};
      int angle;
      int error;
      int worst;
      int low;
      int high;
      int offset;

      // dc, chroma and luma with edge filter
      set_sides(4, 0, '{8, 8, 8, 8, 8, 8, 8, 8}, '{4, 4, 4, 4, 4, 4, 4, 4});
      math.predict(1, 2, MODE_DC);
      check_block("dc chroma", 4, '{16{6}});
      math.predict(2, 2, MODE_PLANAR);
      check_block("planar chroma", 4, planar4);
      set_sides(4, 0, '{0, 0, 0, 0, 32, 0, 0, 0}, '{0, 0, 0, 0, 16, 0, 0, 0});
      math.predict(1, 2, MODE_PLANAR);
      check_block("planar from the far corners", 4, planar_corners);
      set_sides(4, 0, '{20, 20, 20, 20, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
      math.predict(0, 2, MODE_DC);
      check_block("dc luma", 4, dc_luma);
      set_sides(4, 0, '{-20, -20, -20, -20, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
      math.predict(0, 2, MODE_DC);
      check_block("dc luma negative", 4, dc_negative);
      set_sides(32, 0, '{64{20}}, '{64{0}});
      math.predict(0, 5, MODE_DC);
      check_block("dc luma 32x32 unfiltered", 32, '{1024{10}});

      // angular by hand, chroma 4x4
      set_sides(4, 0, '{10, 20, 30, 40, 50, 60, 70, 80}, '{-10, -20, -30, -40, -50, -60, -70, -80});
      math.predict(1, 2, 23);
      check_block("mode 23", 4, mode23);
      math.predict(1, 2, 21);
      check_block("mode 21", 4, mode21);
      math.predict(1, 2, 2);
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          check($sformatf("mode 2 [%0d][%0d]", y, x), math.block[y * 4 + x], -10 * (x + y + 2));
        end
      end
      math.predict(1, 2, 34);
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          check($sformatf("mode 34 [%0d][%0d]", y, x), math.block[y * 4 + x], 10 * (x + y + 2));
        end
      end

      // edge filter of mode 26 without the sample clip, then the 10-bit clip
      set_sides(4, 1, '{10, 10, 10, 10, 10, 10, 10, 10}, '{3, -4, 0, 100, 0, 0, 0, 0});
      math.predict(0, 2, 26);
      check_block("mode 26 edge", 4, edge26);
      math.predict(1, 2, 26);
      check("mode 26 no edge for chroma", math.block[12], 10);
      set_sides(4, -512, '{511, 0, 0, 0, 0, 0, 0, 0}, '{511, 511, 511, 511, 0, 0, 0, 0});
      math.predict(0, 2, 26);
      check("mode 26 edge clipped high", math.block[4], 511);
      set_sides(4, 511, '{0, 0, 0, 0, 0, 0, 0, 0}, '{-512, -512, -512, -512, 0, 0, 0, 0});
      math.predict(0, 2, 10);
      check("mode 10 edge clipped low", math.block[3], -512);
      check("mode 10 edge clipped at corner", math.block[0], -512);
      check("mode 10 below the edge", math.block[8], -512);
      set_sides(4, 100, '{0, 0, 0, 0, 0, 0, 0, 0}, '{-400, -400, -400, -400, 0, 0, 0, 0});
      math.predict(0, 2, 10);
      check("mode 10 edge", math.block[1], -400 + ((0 - 100) >>> 1));

      // Every angular mode is run on a linear ramp at every chroma size. The prediction is exact where the
      // projection of the other side lands on whole samples, and close to the ramp otherwise.
      for (int log2_size = 2; log2_size <= 5; log2_size++) begin
        int size = 1 << log2_size;
        for (int mode = 2; mode <= 34; mode++) begin
          angle = PRED_ANGLE[mode];
          low = (angle < 0) ? angle * (size - 1) : 0;
          high = 32 * (size - 1) + ((angle > 0) ? angle * (size - 1) : 0);
          offset = -(low + high) / 2;
          for (int i = 0; i < 2 * size; i++) begin
            above[i] = 32 * i - angle + offset;
            left[i] = -32 + angle * i + offset;
          end
          if (mode < 18) begin
            set_sides(size, -32 - angle + offset, left, above);
          end else begin
            set_sides(size, -32 - angle + offset, above, left);
          end
          math.predict(1, log2_size, mode);
          worst = 0;
          for (int y = 0; y < size; y++) begin
            for (int x = 0; x < size; x++) begin
              int along = (mode < 18) ? y : x;
              int across = (mode < 18) ? x : y;
              error = math.block[y * size + x] - trq_math::clip(-512, 511, 32 * along + angle * across + offset);
              error = (error < 0) ? -error : error;
              worst = (error > worst) ? error : worst;
            end
          end
          if (angle >= 0 || angle == -2 || angle == -32) begin
            check($sformatf("ramp exact mode %0d size %0d", mode, size), worst, 0);
          end else begin
            check($sformatf("ramp close mode %0d size %0d", mode, size), int'(worst <= -angle), 1);
          end
        end
      end

      // mode m on mirrored references is the transpose of mode 36 - m
      for (int mode = 2; mode <= 34; mode++) begin
        for (int log2_size = 2; log2_size <= 4; log2_size++) begin
          int size = 1 << log2_size;
          for (int i = 0; i <= 4 * size; i++) begin
            refs[i] = int'(next_random(1024)) - 512;
          end
          for (int i = 0; i <= 4 * size; i++) begin
            mirrored[i] = refs[4 * size - i];
          end
          math.refs = refs;
          math.predict(0, log2_size, mode);
          pred = math.block;
          math.refs = mirrored;
          math.predict(0, log2_size, 36 - mode);
          worst = 0;
          for (int y = 0; y < size; y++) begin
            for (int x = 0; x < size; x++) begin
              worst += int'(pred[y * size + x] != math.block[x * size + y]);
            end
          end
          check($sformatf("mirror mode %0d size %0d", mode, size), worst, 0);
        end
      end
    endtask

    // records, state and resets

    task test_records();
      trq_model model = new();
      block_t levels;
      block_t zero = '{default: 0};
      logic [127:0] header;
      logic [127:0] data;
      int samples;

      // nothing is accepted before a configuration and a picture start
      send_tu(model, tu_beat(1, 2, 0, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      model.push_beat(picture_beat(64, 32, 5), 1, 1);
      check("nothing before configuration", model.expected.size(), 0);
      check("no samples before configuration", int'(model.samples_in), 0);
      model.push_beat(config_beat(0, 6, 0), 1, 1);
      send_tu(model, tu_beat(1, 2, 0, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      check("no TU before picture start", model.expected.size(), 0);

      // a configuration of two beats is discarded whole
      model.push_beat(config_beat(9, 9, 9), 1, 0);
      model.push_beat(config_beat(9, 9, 9), 0, 1);
      model.push_beat(picture_beat(64, 32, 5), 1, 1);
      check_picture_beat("picture start", model, 64, 32, 5, 0, 6, 0);

      // first TU of the picture predicts 0, and its DC of 256 drops to level 0 at qp 28
      levels = zero;
      levels[0] = 1;
      header = tu_beat(1, 2, 0, 0, MODE_DC, 22, 0, 0, 'hffff, 'hffff, 1);
      send_tu(model, header, levels);
      check_tu_output("first TU", model, header, 28, zero);
      check_error_square("first TU", model, 1, 0, 0, 4, 2);
      check("first TU samples", int'(model.samples_in), 16);

      // its right neighbour predicts 2, which cancels level -1, and its corner bit is outside the picture
      levels[0] = -1;
      header = tu_beat(1, 2, 4, 0, MODE_DC, 22, 0, 0, 'b01, 0, 1);
      send_tu(model, header, levels);
      check_tu_output("compensated TU", model, header, 28, zero);
      check_error_square("compensated TU", model, 1, 4, 0, 4, 0);

      // bad TU below the first one: its levels are taken as 0, so it rebuilds 2 and outputs nothing
      header = tu_beat(1, 2, 0, 4, 26, 22, 0, 0, 0, 'b11, 0);
      send_tu(model, header, levels, 1);
      check("bad TU has no output", model.expected.size(), 0);
      check("bad TU samples", int'(model.samples_in), 48);
      check_error_square("bad TU", model, 1, 0, 4, 4, 2);

      // the next TU reads the bad TU's error, so C = -512 + 256 gives level 0 and error -2
      levels[0] = -2;
      header = tu_beat(1, 2, 4, 4, 10, 22, 0, 0, 'b01, 'b01, 1);
      send_tu(model, header, levels);
      check_tu_output("TU after bad TU", model, header, 28, zero);
      check_error_square("TU after bad TU", model, 1, 4, 4, 4, -2);

      // header rules
      samples = int'(model.samples_in);
      send_tu(model, tu_beat(3, 2, 8, 0, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(1, 1, 8, 0, 1, 22, 0, 0, 0, 0, 0), zero, 1);
      send_tu(model, tu_beat(1, 6, 0, 0, 1, 22, 0, 0, 0, 0, 0), zero, 8);
      send_tu(model, tu_beat(1, 2, 8, 0, 35, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(1, 3, 4, 0, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(1, 3, 0, 4, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(1, 2, 32, 0, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(1, 2, 28, 16, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(0, 5, 32, 32, 1, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(0, 5, 64, 0, 1, 22, 0, 0, 0, 0, 0), zero);
      model.push_beat(128'h5, 1, 0);
      model.push_beat(128'h5, 0, 0);
      model.push_beat(config_beat(1, 1, 1), 0, 1);
      model.push_beat(128'h0, 1, 1);
      model.push_beat(128'hf, 1, 1);
      model.push_beat(picture_beat(64, 32, 6), 0, 1);
      check("rejected headers give no output", model.expected.size(), 0);
      check("rejected headers give no samples", int'(model.samples_in), samples);
      send_tu(model, tu_beat(0, 5, 32, 0, 1, 22, 0, 0, 0, 0, 0), zero);
      check("last TU that fits", model.expected.size(), 129);
      model.expected.delete();

      // unknown record cut by a first beat that starts a configuration
      model.push_beat(128'h7, 1, 0);
      model.push_beat(config_beat(-3, 2, 60), 1, 1);
      model.push_beat(picture_beat(64, 32, 7), 1, 1);
      check_picture_beat("configuration inside unknown record", model, 64, 32, 7, -3, 2, 60);

      // qp clipping, chroma delta 60 and luma delta -3
      header = tu_beat(2, 2, 0, 0, MODE_DC, 50, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("qp clipped to 51", model, header, 51, zero);
      header = tu_beat(0, 2, 0, 0, MODE_DC, 2, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("qp clipped to 0", model, header, 0, zero);

      // pass keeps the levels and qp_in
      for (int i = 0; i < 64; i++) begin
        levels[i] = i * 37 - 1000;
      end
      header = tu_beat(0, 3, 8, 0, 7, 30, 1, 1, 'hffff, 'hffff, 1);
      send_tu(model, header, levels);
      check_tu_output("pass", model, header, 30, levels);

      // last missing at the expected beat: bad, then discarded through last
      samples = int'(model.samples_in);
      header = tu_beat(1, 2, 8, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero, 3, 0);
      model.push_beat(128'h3, 0, 0);
      model.push_beat(128'h3, 0, 1);
      check("last missing gives no output", model.expected.size(), 0);
      check("last missing counts samples", int'(model.samples_in), samples + 16);

      // a first beat inside a TU ends it
      header = tu_beat(1, 2, 12, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero, 1, 0);
      header = tu_beat(1, 2, 16, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("TU after cut TU", model, header, 24, zero);
      check("cut TU counts samples", int'(model.samples_in), samples + 48);

      // in_rst_n alone makes the TU in progress bad and keeps the state
      header = tu_beat(1, 2, 20, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero, 1, 0);
      model.reset_input();
      model.push_beat(128'h0, 0, 0);
      model.push_beat(128'h0, 0, 1);
      check("input reset cuts the TU", model.expected.size(), 0);
      check("input reset counts the cut TU", int'(model.samples_in), samples + 64);
      header = tu_beat(1, 2, 24, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("TU after input reset", model, header, 24, zero);

      // rst_n loses the configuration and the picture and empties the queue
      send_tu(model, tu_beat(1, 2, 28, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero, 1, 0);
      model.reset_core();
      samples = int'(model.samples_in);
      model.push_beat(128'h0, 0, 1);
      send_tu(model, tu_beat(1, 2, 28, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      model.push_beat(picture_beat(64, 32, 8), 1, 1);
      model.push_beat(config_beat(1, 0, 0), 1, 1);
      send_tu(model, tu_beat(1, 2, 28, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      check("core reset discards until a picture start", model.expected.size(), 0);
      check("core reset drops the TU in progress", int'(model.samples_in), samples);
      model.push_beat(picture_beat(64, 32, 9), 1, 1);
      check_picture_beat("picture after core reset", model, 64, 32, 9, 1, 0, 0);
      check("picture start clears the error", model.rebuilt_error(1, 4, 4), 0);
      header = tu_beat(0, 2, 0, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("TU after core reset", model, header, 23, zero);

      // a configuration inside a picture applies to the TUs after it
      model.push_beat(config_beat(5, 0, 0), 1, 1);
      header = tu_beat(0, 2, 4, 0, MODE_DC, 22, 0, 0, 0, 0, 0);
      send_tu(model, header, zero);
      check_tu_output("TU after new configuration", model, header, 27, zero);

      // a picture start cuts the TU in progress
      samples = int'(model.samples_in);
      send_tu(model, tu_beat(0, 2, 8, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero, 1, 0);
      model.push_beat(picture_beat(32, 16, 10), 1, 1);
      check("picture start cuts a TU", int'(model.samples_in), samples + 16);
      check_picture_beat("picture after cut TU", model, 32, 16, 10, 5, 0, 0);
      send_tu(model, tu_beat(0, 5, 0, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      check("TU outside the smaller picture", model.expected.size(), 0);

      // both resets drop a finished record that has not left
      send_tu(model, tu_beat(0, 2, 0, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero);
      send_tu(model, tu_beat(0, 2, 4, 0, MODE_DC, 22, 0, 0, 0, 0, 0), zero, 1, 0);
      model.reset_core();
      model.reset_input();
      check("both resets", model.expected.size(), 0);
    endtask

    // a whole picture of random TUs in decoding order

    task send_picture(trq_model model, int width, int height, int id, int delta, bit check_kept);
      bit decoded [0:2][0:255][0:255];
      int ctu_columns = (width + 63) / 64;
      int ctu_rows = (height + 63) / 64;
      int queued;
      block_t levels;
      logic [127:0] header;
      trq_beat_t beat;
      int kept_errors = 0;

      model.push_beat(config_beat(delta, delta, -delta), 1, 1);
      model.push_beat(picture_beat(width, height, id), 1, 1);
      check($sformatf("picture %0d start", id), model.expected.size(), 1);
      void'(model.expected.pop_front());
      foreach (decoded[plane, row, column]) begin
        decoded[plane][row][column] = 0;
      end

      for (int ctu = 0; ctu < ctu_columns * ctu_rows; ctu++) begin
        for (int plane = 0; plane < 3; plane++) begin
          int ctu_size = (plane == 0) ? 64 : 32;
          int plane_w = (plane == 0) ? width : width / 2;
          int plane_h = (plane == 0) ? height : height / 2;
          int stack_x [$];
          int stack_y [$];
          int stack_log2 [$];
          stack_x.push_back((ctu % ctu_columns) * ctu_size);
          stack_y.push_back((ctu / ctu_columns) * ctu_size);
          stack_log2.push_back((plane == 0) ? 6 : 5);

          // quadtree in z-scan order, split more often at larger sizes
          while (stack_x.size() > 0) begin
            int x0 = stack_x.pop_back();
            int y0 = stack_y.pop_back();
            int log2_size = stack_log2.pop_back();
            int size = 1 << log2_size;
            int avail_left = 0;
            int avail_above = 0;
            bit corner;
            int mode;
            int qp;
            if (x0 >= plane_w || y0 >= plane_h) begin
              continue;
            end
            if (log2_size == 6 || (log2_size > 2 && next_random(4) < log2_size - 2) ||
                x0 + size > plane_w || y0 + size > plane_h) begin
              for (int part = 3; part >= 0; part--) begin
                stack_x.push_back(x0 + (part % 2) * size / 2);
                stack_y.push_back(y0 + (part / 2) * size / 2);
                stack_log2.push_back(log2_size - 1);
              end
              continue;
            end

            for (int i = 0; i < size / 2; i++) begin
              if (x0 > 0 && y0 + 4 * i < plane_h && decoded[plane][(y0 >> 2) + i][(x0 >> 2) - 1]) begin
                avail_left |= 1 << i;
              end
              if (y0 > 0 && x0 + 4 * i < plane_w && decoded[plane][(y0 >> 2) - 1][(x0 >> 2) + i]) begin
                avail_above |= 1 << i;
              end
            end
            corner = x0 > 0 && y0 > 0;
            for (int row = 0; row < size / 4; row++) begin
              for (int column = 0; column < size / 4; column++) begin
                decoded[plane][(y0 >> 2) + row][(x0 >> 2) + column] = 1;
              end
            end

            mode = int'(next_random(35));
            qp = 20 + int'(next_random(20));
            levels = '{default: 0};
            for (int i = 0; i < size * size; i++) begin
              int u = i / size;
              int v = i % size;
              if (u + v < 4 && next_random(3) == 0) begin
                levels[i] = int'(next_random(21)) - 10;
              end
            end
            header = tu_beat(plane, log2_size, x0, y0, mode, qp, 0, next_random(2) == 1, avail_left, avail_above,
                             corner);
            queued = model.expected.size();
            send_tu(model, header, levels);
            check("picture TU output size", model.expected.size() - queued, 1 + size * size / 8);
            if (check_kept) begin
              check_tu_output("level kept at zero delta", model, header, qp, levels);
              for (int y = 0; y < size; y++) begin
                for (int x = 0; x < size; x++) begin
                  kept_errors += int'(model.rebuilt_error(plane, x0 + x, y0 + y) != 0);
                end
              end
            end else begin
              beat = model.expected[queued];
              check("picture TU output qp", int'(beat.data[44:39]),
                    trq_math::clip(0, 51, qp + ((plane == 2) ? -delta : delta)));
            end
          end
        end
      end
      check($sformatf("picture %0d error stays 0 at zero delta", id), kept_errors, 0);
    endtask

    task test_picture();
      trq_model model = new();
      int changed = 0;
      int total = 0;
      send_picture(model, 512, 192, 1, 6, 0);
      check("picture samples", int'(model.samples_in), 512 * 192 * 3 / 2);
      foreach (model.expected[i]) begin
        if (!model.expected[i].first) begin
          for (int k = 0; k < 8; k++) begin
            total += int'(model.expected[i].data[16 * k +: 16] != 0);
          end
        end
      end
      check("requantized picture keeps some levels", int'(total > 100), 1);
      model.expected.delete();
      send_picture(model, 136, 72, 2, 0, 1);
    endtask

    task run();
      test_matrix();
      test_transforms();
      test_quantization();
      test_references();
      test_prediction();
      test_records();
      test_picture();
      if (failures == 0) begin
        $display("model self-test passed, %0d checks", checks);
      end else begin
        $error("model self-test failed, %0d of %0d checks", failures, checks);
      end
    endtask

  endclass

  initial begin
    trq_model_self_test test;
    test = new();
    test.run();
    $finish;
  end

endmodule

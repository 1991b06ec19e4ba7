package loop_ref_pkg;

  // a reference line holds p[-1][63] .. p[-1][0], p[-1][-1], p[0][-1] .. p[63][-1] at 0 .. 128
  typedef int line_t [0:128];
  typedef int block_t [0:1023];

  localparam int ANGLE [0:34] = '{0, 0, 32, 26, 21, 17, 13, 9, 5, 2, 0, -2, -5, -9, -13, -17, -21, -26,
                                  -32, -26, -21, -17, -13, -9, -5, -2, 0, 2, 5, 9, 13, 17, 21, 26, 32};

  function automatic int clip_value(int value);
    return (value < -512) ? -512 : (value > 511) ? 511 : value;
  endfunction

  // steps 1 to 3, written from the H.265 text
  function automatic block_t predict_block(int plane, int log2n, int mode, bit strong_bit, line_t line,
                                           bit [128:0] ok);
    int left_ref [-1:63];
    int above_ref [-1:63];
    bit left_ok [-1:63];
    bit above_ok [-1:63];
    block_t expected;
    int n = 1 << log2n;
    int left_f [-1:63];
    int above_f [-1:63];
    int refline [-64:64];
    bit any = 0;
    int seed_value = 0;
    int angle;
    int inverse;
    int threshold;
    int distance;
    bit filter;
    int sum;
    int dc;
    for (int i = -1; i < 64; i++) begin
      left_ref[i] = line[63 - i];
      above_ref[i] = line[65 + i];
      left_ok[i] = ok[63 - i];
      above_ok[i] = ok[65 + i];
    end
    above_ref[-1] = line[64];
    above_ok[-1] = ok[64];
    for (int i = -1; i < 2 * n; i++) begin
      any |= left_ok[i] | above_ok[i];
    end

    // substitution
    if (!any) begin
      for (int i = -1; i < 2 * n; i++) begin
        left_ref[i] = 0;
        above_ref[i] = 0;
      end
    end else begin
      if (!left_ok[2 * n - 1]) begin
        bit found = 0;
        for (int y = 2 * n - 1; y >= -1 && !found; y--) begin
          if (left_ok[y]) begin
            seed_value = left_ref[y];
            found = 1;
          end
        end
        for (int x = 0; x < 2 * n && !found; x++) begin
          if (above_ok[x]) begin
            seed_value = above_ref[x];
            found = 1;
          end
        end
        left_ref[2 * n - 1] = seed_value;
      end
      for (int y = 2 * n - 2; y >= -1; y--) begin
        if (!left_ok[y]) begin
          left_ref[y] = left_ref[y + 1];
        end
      end
      above_ref[-1] = left_ref[-1];
      for (int x = 0; x < 2 * n; x++) begin
        if (!above_ok[x]) begin
          above_ref[x] = above_ref[x - 1];
        end
      end
    end

    // filtering
    for (int i = -1; i < 2 * n; i++) begin
      left_f[i] = left_ref[i];
      above_f[i] = above_ref[i];
    end
    filter = 0;
    if (plane == 0 && mode != 1 && n != 4) begin
      threshold = (n == 8) ? 7 : (n == 16) ? 1 : 0;
      distance = (mode - 26 < 0) ? 26 - mode : mode - 26;
      if (((mode - 10 < 0) ? 10 - mode : mode - 10) < distance) begin
        distance = (mode - 10 < 0) ? 10 - mode : mode - 10;
      end
      filter = distance > threshold;
    end
    if (filter && strong_bit && n == 32) begin
      for (int i = 0; i < 63; i++) begin
        left_f[i] = ((63 - i) * left_ref[-1] + (i + 1) * left_ref[63] + 32) >>> 6;
        above_f[i] = ((63 - i) * left_ref[-1] + (i + 1) * above_ref[63] + 32) >>> 6;
      end
    end else if (filter) begin
      left_f[-1] = (left_ref[0] + 2 * left_ref[-1] + above_ref[0] + 2) >>> 2;
      above_f[-1] = left_f[-1];
      for (int i = 0; i < 2 * n - 1; i++) begin
        left_f[i] = (left_ref[i + 1] + 2 * left_ref[i] + (i == 0 ? left_ref[-1] : left_ref[i - 1]) + 2) >>> 2;
        above_f[i] = (above_ref[i + 1] + 2 * above_ref[i] + (i == 0 ? left_ref[-1] : above_ref[i - 1]) + 2) >>> 2;
      end
    end

    // prediction
    if (mode == 0) begin
      for (int y = 0; y < n; y++) begin
        for (int x = 0; x < n; x++) begin
          expected[y * n + x] = ((n - 1 - x) * left_f[y] + (x + 1) * above_f[n] + (n - 1 - y) * above_f[x]
                                 + (y + 1) * left_f[n] + n) >>> (log2n + 1);
        end
      end
    end else if (mode == 1) begin
      sum = 0;
      for (int i = 0; i < n; i++) begin
        sum += above_f[i] + left_f[i];
      end
      dc = (sum + n) >>> (log2n + 1);
      for (int i = 0; i < n * n; i++) begin
        expected[i] = dc;
      end
      if (plane == 0 && n < 32) begin
        expected[0] = (left_f[0] + 2 * dc + above_f[0] + 2) >>> 2;
        for (int i = 1; i < n; i++) begin
          expected[i] = (above_f[i] + 3 * dc + 2) >>> 2;
          expected[i * n] = (left_f[i] + 3 * dc + 2) >>> 2;
        end
      end
    end else begin
      angle = ANGLE[mode];
      case (angle)
        -2: inverse = -4096;
        -5: inverse = -1638;
        -9: inverse = -910;
        -13: inverse = -630;
        -17: inverse = -482;
        -21: inverse = -390;
        -26: inverse = -315;
        -32: inverse = -256;
        default: inverse = 0;
      endcase
      for (int i = 0; i <= 2 * n; i++) begin
        refline[i] = (mode >= 18) ? above_f[i - 1] : left_f[i - 1];
      end
      if (angle < 0 && ((n * angle) >>> 5) < -1) begin
        for (int i = (n * angle) >>> 5; i <= -1; i++) begin
          refline[i] = (mode >= 18) ? left_f[-1 + ((i * inverse + 128) >>> 8)]
                                    : above_f[-1 + ((i * inverse + 128) >>> 8)];
        end
      end
      for (int y = 0; y < n; y++) begin
        for (int x = 0; x < n; x++) begin
          int along = (mode >= 18) ? x : y;
          int across = (mode >= 18) ? y : x;
          int idx = ((across + 1) * angle) >>> 5;
          int fact = ((across + 1) * angle) & 31;
          if (fact != 0) begin
            expected[y * n + x] = ((32 - fact) * refline[along + idx + 1] + fact * refline[along + idx + 2] + 16)
                                  >>> 5;
          end else begin
            expected[y * n + x] = refline[along + idx + 1];
          end
        end
      end
      if (plane == 0 && n < 32 && mode == 26) begin
        for (int y = 0; y < n; y++) begin
          expected[y * n] = above_f[0] + ((left_f[y] - left_f[-1]) >>> 1);
        end
      end
      if (plane == 0 && n < 32 && mode == 10) begin
        for (int x = 0; x < n; x++) begin
          expected[x] = left_f[0] + ((above_f[x] - left_f[-1]) >>> 1);
        end
      end
    end
    for (int i = 0; i < n * n; i++) begin
      expected[i] = clip_value(expected[i]);
    end
    return expected;
  endfunction

endpackage

package xform_ref_pkg;

  typedef int block_t [1024];

  localparam int COS_TABLE [33] = '{64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
                                    61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0};

  localparam int DST_MATRIX [16] = '{29, 55, 74, 84,
                                     74, 74, 0, -74,
                                     84, -29, -74, 55,
                                     55, -84, 74, -29};

  // first odd row of each size, as printed in H.265, to check the generated matrix
  localparam int ROW_ONE_32 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
  localparam int ROW_ONE_16 [8] = '{90, 87, 80, 70, 57, 43, 25, 9};
  localparam int ROW_ONE_8 [4] = '{89, 75, 50, 18};
  localparam int ROW_ONE_4 [2] = '{83, 36};

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int dct32(int frequency, int position);
    int angle;
    if (frequency == 0) begin
      return 64;
    end
    angle = (frequency * (2 * position + 1)) % 128;
    if (angle > 64) begin
      angle = 128 - angle;
    end
    if (angle > 32) begin
      return -COS_TABLE[64 - angle];
    end
    return COS_TABLE[angle];
  endfunction

  // M[row][column] of the transform used for a plane and size
  function automatic int matrix(int plane, int log2_size, int row, int column);
    if (plane == 0 && log2_size == 2) begin
      return DST_MATRIX[4 * row + column];
    end
    return dct32(row << (5 - log2_size), column);
  endfunction

  function automatic int check_matrix();
    int errors = 0;
    for (int k = 0; k < 16; k++) begin
      errors += int'(dct32(1, k) != ROW_ONE_32[k]);
    end
    for (int k = 0; k < 8; k++) begin
      errors += int'(matrix(1, 4, 1, k) != ROW_ONE_16[k]);
    end
    for (int k = 0; k < 4; k++) begin
      errors += int'(matrix(1, 3, 1, k) != ROW_ONE_8[k]);
    end
    for (int k = 0; k < 2; k++) begin
      errors += int'(matrix(1, 2, 1, k) != ROW_ONE_4[k]);
    end
    return errors;
  endfunction

  // rows then columns; samples and coefficients in raster order
  function automatic block_t forward(block_t samples, int plane, int log2_size);
    block_t rows;
    block_t coefs;
    int size = 1 << log2_size;
    int shift1 = log2_size - 1;
    int shift2 = log2_size + 6;
    longint total;
    for (int row = 0; row < size; row++) begin
      for (int u = 0; u < size; u++) begin
        total = 0;
        for (int k = 0; k < size; k++) begin
          total += longint'(matrix(plane, log2_size, u, k)) * samples[row * size + k];
        end
        rows[row * size + u] = sat16((total + (longint'(1) << (shift1 - 1))) >>> shift1);
      end
    end
    for (int u = 0; u < size; u++) begin
      for (int v = 0; v < size; v++) begin
        total = 0;
        for (int k = 0; k < size; k++) begin
          total += longint'(matrix(plane, log2_size, v, k)) * rows[k * size + u];
        end
        coefs[v * size + u] = sat16((total + (longint'(1) << (shift2 - 1))) >>> shift2);
      end
    end
    return coefs;
  endfunction

  // columns then rows; returns R before the 10-bit clip
  function automatic block_t inverse(block_t coefs, int plane, int log2_size);
    block_t columns;
    block_t samples;
    int size = 1 << log2_size;
    longint total;
    for (int u = 0; u < size; u++) begin
      for (int k = 0; k < size; k++) begin
        total = 0;
        for (int v = 0; v < size; v++) begin
          total += longint'(matrix(plane, log2_size, v, k)) * coefs[v * size + u];
        end
        columns[k * size + u] = sat16((total + 64) >>> 7);
      end
    end
    for (int row = 0; row < size; row++) begin
      for (int k = 0; k < size; k++) begin
        total = 0;
        for (int u = 0; u < size; u++) begin
          total += longint'(matrix(plane, log2_size, u, k)) * columns[row * size + u];
        end
        samples[row * size + k] = int'((total + 2048) >>> 12);
      end
    end
    return samples;
  endfunction

endpackage

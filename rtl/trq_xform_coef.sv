module trq_xform_coef #(
  parameter bit INVERSE = 1'b0
) (
  input logic block,
  input logic half,
  input logic dst,
  input logic [2:0] log2_size,
  input logic [3:0] pair,
  output logic signed [7:0] coef [2][16]
);

  localparam int COS_TABLE [33] = '{64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
                                    61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0};

  localparam int DST_MATRIX [16] = '{29, 55, 74, 84,
                                     74, 74, 0, -74,
                                     84, -29, -74, 55,
                                     55, -84, 74, -29};

  // entry of the 32-point matrix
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

  // entry of the N-point matrix, rows subsampled
  function automatic int dct(int log2n, int frequency, int position);
    return dct32(frequency << (5 - log2n), position);
  endfunction

  // Normal mode works on even and odd halves for N = 8 to 32. Select is
  // {size - 3, pair}; a tap beyond N/2 gets 0 so stale operands drop out.
  function automatic int normal_coef(int parity, int tap, int select);
    int log2n;
    int half_size;
    int pair_index;
    log2n = select / 16 + 3;
    pair_index = select % 16;
    half_size = (1 << log2n) / 2;
    if (log2n > 5 || pair_index >= half_size || tap >= half_size) begin
      return 0;
    end
    if (INVERSE) begin
      return dct(log2n, 2 * tap + parity, pair_index);
    end
    return dct(log2n, 2 * pair_index + parity, tap);
  endfunction

  // Block mode works on 4-point vectors, tap 4a+b giving output a. The forward
  // engine keeps two vectors per lane (taps 0-7 and 8-15) and makes two outputs of
  // each, picked by the half.
  function automatic int block_coef(int tap, int use_dst, int half_index);
    int row;
    int column;
    row = INVERSE ? tap % 4 : 2 * half_index + (tap / 4) % 2;
    column = INVERSE ? tap / 4 : tap % 4;
    if (use_dst != 0) begin
      return DST_MATRIX[4 * row + column];
    end
    return dct(2, row, column);
  endfunction

  logic [5:0] select;

  assign select = {2'(log2_size - 3'd3), pair};

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar tap = 0; tap < 16; tap++) begin : g_tap
      logic signed [7:0] table_normal [64];
      logic signed [7:0] table_dct [2];
      logic signed [7:0] table_dst [2];

      for (genvar entry = 0; entry < 64; entry++) begin : g_entry
        assign table_normal[entry] = 8'(normal_coef(parity, tap, entry));
      end

      for (genvar half_index = 0; half_index < 2; half_index++) begin : g_half
        assign table_dct[half_index] = 8'(block_coef(tap, 0, half_index));
        assign table_dst[half_index] = 8'(block_coef(tap, 1, half_index));
      end

      always_comb begin
        if (block) begin
          coef[parity][tap] = dst ? table_dst[half] : table_dct[half];
        end else begin
          coef[parity][tap] = table_normal[select];
        end
      end
    end
  end

endmodule

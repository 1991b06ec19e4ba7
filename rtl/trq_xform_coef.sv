module trq_xform_coef #(
  parameter bit INVERSE = 1'b0,
  parameter bit SIDE = 1'b0,
  parameter int EVEN_TAPS = 16
) (
  input logic block,
  input logic second,
  input logic [1:0] step,
  input logic dst,
  input logic [2:0] log2_size,
  input logic [3:0] index,
  output logic signed [7:0] even_coef [EVEN_TAPS],
  output logic signed [7:0] odd_coef [16]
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

  // Normal mode, N = 8 to 32, select {size - 3, index}. The forward engine takes
  // output pair p: the even lane makes output 2p from the N/4 sums (p even) or
  // differences (p odd) of the mirrored elements of the even half, the odd lane
  // output 2p + 1. The inverse takes step h of output pair q, q and N - 1 - q, with
  // q = h/2 for even h and N/2 - 1 - h/2 for odd h: the odd lane sums the odd
  // inputs, the even lane the inputs 4k (even h) or 4k + 2 (odd h). Taps past the
  // vector get 0, so stale operands drop out.
  function automatic int normal_coef(int parity, int tap, int select);
    int log2n;
    int size;
    int item;
    int position;
    log2n = select / 16 + 3;
    item = select % 16;
    size = 1 << log2n;
    if (log2n > 5 || item >= size / 2) begin
      return 0;
    end
    if (INVERSE) begin
      position = item % 2 == 0 ? item / 2 : size / 2 - 1 - item / 2;
      if (parity == 0) begin
        return tap < size / 4 ? dct(log2n, 4 * tap + 2 * (item % 2), position) : 0;
      end
      return tap < size / 2 ? dct(log2n, 2 * tap + 1, position) : 0;
    end
    if (parity == 0) begin
      return tap < size / 4 ? dct(log2n, 2 * item, tap) : 0;
    end
    return tap < size / 2 ? dct(log2n, 2 * item + 1, tap) : 0;
  endfunction

  // 4x4 matrix entry for output o and input position p
  function automatic int block_matrix(int use_dst, int output_index, int position);
    int row;
    int column;
    row = INVERSE ? position : output_index;
    column = INVERSE ? output_index : position;
    if (use_dst != 0) begin
      return DST_MATRIX[4 * row + column];
    end
    return dct(2, row, column);
  endfunction

  // Block mode, select {second, step, dst}. Tap 4g + p is input p of group g. In
  // both inverse passes lane k (2 * SIDE + parity) makes output k of every group it has. In the
  // forward first pass the even lane makes outputs 2 * SIDE + g of one vector, the
  // odd lane outputs 2 * SIDE and 2 * SIDE + 1 of two vectors. In the forward
  // second pass, which runs on side 0 alone, step i has the odd lane make output i
  // of columns 2 and 3 and output 2i of columns 0 and 1, and the even lane output
  // 2i + 1 of columns 0 and 1.
  function automatic int block_coef(int parity, int tap, int select);
    int use_dst;
    int stage;
    int pass;
    int group;
    int position;
    use_dst = select % 2;
    stage = (select / 2) % 4;
    pass = select / 8;
    group = tap / 4;
    position = tap % 4;
    if (INVERSE) begin
      return block_matrix(use_dst, 2 * int'(SIDE) + parity, position);
    end
    if (pass == 0) begin
      return block_matrix(use_dst, parity == 0 ? 2 * int'(SIDE) + group : 2 * int'(SIDE) + group % 2, position);
    end
    if (SIDE) begin
      return 0;
    end
    if (parity == 0) begin
      return stage < 2 ? block_matrix(use_dst, 2 * stage + 1, position) : 0;
    end
    if (group < 2) begin
      return stage < 2 ? block_matrix(use_dst, 2 * stage, position) : 0;
    end
    return block_matrix(use_dst, stage, position);
  endfunction

  logic [5:0] normal_select;
  logic [3:0] block_select;

  assign normal_select = {2'(log2_size - 3'd3), index};
  assign block_select = {second, step, dst};

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    localparam int TAPS = parity == 0 ? EVEN_TAPS : 16;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic signed [7:0] table_normal [64];
      logic signed [7:0] table_block [16];
      logic signed [7:0] value;

      for (genvar entry = 0; entry < 64; entry++) begin : g_normal
        assign table_normal[entry] = 8'(normal_coef(parity, tap, entry));
      end

      for (genvar entry = 0; entry < 16; entry++) begin : g_block
        assign table_block[entry] = 8'(block_coef(parity, tap, entry));
      end

      assign value = block ? table_block[block_select] : table_normal[normal_select];

      if (parity == 0) begin : g_even
        assign even_coef[tap] = value;
      end else begin : g_odd
        assign odd_coef[tap] = value;
      end
    end
  end

endmodule

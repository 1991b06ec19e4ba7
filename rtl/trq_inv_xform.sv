// The transpose word holds 4 samples, so the engine runs 4 samples per cycle at
// every width; a wider setting would speed up only the 4x4 passes.
/* verilator lint_off UNUSEDPARAM */
module trq_inv_xform #(
  parameter int TRANSFORM_WIDTH = 4
) (
/* verilator lint_on UNUSEDPARAM */
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic dres_valid,
  output logic dres_ready,
  input logic dres_first,
  // sizes come from the descriptor, so the last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input logic dres_last,
  /* verilator lint_on UNUSEDSIGNAL */
  // fields that no later unit reads are dropped here
  /* verilator lint_off UNUSEDSIGNAL */
  input trq_pkg::tu_desc_t dres_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [31:0] dres_data,

  output logic res_valid,
  input logic res_ready,
  output logic res_first,
  output logic res_last,
  output trq_pkg::tu_desc_t res_desc,
  output logic [63:0] res_data
);

  import trq_pkg::*;

  typedef logic signed [15:0] operand_t;

  localparam int WORD_QUEUE_DEPTH = 5;
  localparam int DESC_DEPTH = 4;

  // reconstruction reads only the plane, the size, x from bit 2 and y bits 2 to 5
  typedef struct packed {
    logic [1:0] plane;
    logic [2:0] log2_size;
    logic [11:2] x;
    logic [5:2] y;
  } carried_t;

  function automatic logic signed [15:0] sat16(logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -29'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // descriptors in flight
  carried_t desc_queue [DESC_DEPTH];
  logic [1:0] desc_head;
  logic [1:0] desc_tail;
  logic [2:0] desc_count;
  logic desc_push;
  logic desc_pop;

  // input gather
  logic [15:0] gather [32];
  logic gather_full;
  logic gather_block;
  logic gather_dst;
  logic [2:0] gather_log2_size;
  logic [4:0] gather_vector;
  logic gather_last;
  logic [2:0] in_log2_size;
  logic in_dst;
  logic [4:0] in_vector;
  logic [3:0] in_beat;
  logic dres_take;
  logic gather_release;
  logic [2:0] beat_log2_size;
  logic beat_dst;
  logic beat_block;
  logic beat_vector_end;
  logic gather_hit [32];
  logic gather_enable [32];
  logic block_from_beat;
  logic start_dst;
  logic [15:0] gather_value [32];

  assign dres_ready = (!gather_full || gather_release) && (!dres_first || desc_count != 3'(DESC_DEPTH));
  assign dres_take = dres_valid && dres_ready;
  assign desc_push = dres_take && dres_first;

  assign beat_log2_size = dres_first ? dres_desc.log2_size : in_log2_size;
  assign beat_dst = dres_first ? (dres_desc.plane == PLANE_Y && dres_desc.log2_size == 3'd2) : in_dst;
  assign beat_block = beat_log2_size == 3'd2;

  // Even elements at v/2, odd ones at 16 + v/2. A 4x4 block is kept in column-major
  // order twice, at 0 and at 16, so the even and the odd taps both see it.
  always_comb begin
    logic [4:0] target;
    logic [3:0] beat;
    beat = dres_first ? 4'd0 : in_beat;
    for (int position = 0; position < 32; position++) begin
      gather_hit[position] = 1'b0;
      gather_value[position] = dres_data[15:0];
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (beat_block) begin
        target = 5'(2 * beat[2:0] + lane);
        gather_hit[target + 5'd16] = 1'b1;
        gather_value[target + 5'd16] = dres_data[16 * lane +: 16];
      end else begin
        target = 5'(16 * lane + beat);
      end
      gather_hit[target] = 1'b1;
      gather_value[target] = dres_data[16 * lane +: 16];
    end
  end

  always_comb begin
    logic [3:0] beat;
    beat = dres_first ? 4'd0 : in_beat;
    if (beat_block) begin
      beat_vector_end = beat == 4'd7;
    end else begin
      beat_vector_end = beat == 4'((6'd1 << beat_log2_size) >> 1) - 4'd1;
    end
  end

  for (genvar position = 0; position < 32; position++) begin : g_gather
    logic gather_clk;

    // unused positions get the first beat too, so no never-written flop reaches the engine
    assign gather_enable[position] = dres_take && (gather_hit[position]
                                     || (dres_first && !beat_block
                                         && 5'(position % 16) >= 5'((6'd1 << beat_log2_size) >> 1)));

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(gather_enable[position]),
      .test_enable(scan_en),
      .gated_clk(gather_clk)
    );

    logic [15:0] sample;

    always_ff @(posedge gather_clk) begin
      sample <= gather_value[position];
    end

    assign gather[position] = sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_full <= 1'b0;
      in_vector <= '0;
      in_beat <= '0;
    end else begin
      if (dres_take) begin
        in_log2_size <= beat_log2_size;
        in_dst <= beat_dst;
        if (beat_vector_end) begin
          in_beat <= '0;
          in_vector <= (dres_first ? 5'd0 : in_vector) + 5'd1;
        end else begin
          in_beat <= (dres_first ? 4'd0 : in_beat) + 4'd1;
          in_vector <= dres_first ? 5'd0 : in_vector;
        end
      end
      if (dres_take && beat_vector_end && !(block_start && !gather_full)) begin
        gather_full <= 1'b1;
      end else if (gather_release) begin
        gather_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dres_take && beat_vector_end) begin
      gather_block <= beat_block;
      gather_dst <= beat_dst;
      gather_log2_size <= beat_log2_size;
      gather_vector <= dres_first ? 5'd0 : in_vector;
      gather_last <= beat_block || (dres_first ? 5'd0 : in_vector) == 5'((6'd1 << beat_log2_size) - 6'd1);
    end
  end

  // issue state
  logic v1_active;
  logic [3:0] v1_pair;
  logic [2:0] v1_log2_size;
  logic [4:0] v1_vector;
  logic v1_last;
  logic v2_active;
  logic [3:0] v2_pair;
  logic [2:0] v2_log2_size;
  logic [4:0] v2_vector;
  logic v2_last;
  logic v2_buffer;
  logic block_busy;
  logic block_dst;
  logic output_block_reserved;
  logic [2:0] open_units;
  logic [3:0] words_in_flight;
  logic [3:0] word_queue_count;
  logic [1:0] row_busy;
  logic row_write;

  // transpose memory side
  logic vector_valid;
  logic [15:0] vector_sample [32];
  logic [4:0] vector_index;
  logic vector_last;
  logic [2:0] vector_log2_size;
  logic vector_take;

  // block results, shifted and saturated
  logic signed [15:0] block_result [4][4];
  logic block_second_pass;

  // stage tags, one set per lane pair
  typedef struct packed {
    logic valid;
    logic second;
    logic block;
    logic [3:0] pair;
    logic [2:0] log2_size;
    logic [4:0] vector;
    logic last;
    logic buffer;
  } tag_t;

  tag_t tag_issue [2];
  tag_t tag_s0 [2];
  tag_t tag_s1 [2];
  tag_t tag_s2 [2];

  // pass selection
  logic first_has;
  logic first_new;
  logic [3:0] first_pair;
  logic [2:0] first_log2_size;
  logic [3:0] first_last_pair;
  logic first_two;
  logic first_credit;
  logic first_go;
  logic second_has;
  logic second_new;
  logic [3:0] second_pair;
  logic [2:0] second_log2_size;
  logic [3:0] second_last_pair;
  logic second_two;
  logic second_credit;
  logic second_go;
  logic block_start;
  logic first_on_low;
  logic first_on_high;
  logic second_on_high;
  logic [1:0] first_pairs;
  logic [1:0] second_pairs;

  assign first_new = !v1_active && gather_full && !gather_block;
  assign first_has = (v1_active || first_new) && !block_busy;
  assign first_pair = v1_active ? v1_pair : 4'd0;
  assign first_log2_size = v1_active ? v1_log2_size : gather_log2_size;
  assign first_last_pair = 4'((5'd1 << (first_log2_size - 3'd1)) - 5'd1);
  assign first_two = first_pair != first_last_pair;
  assign first_credit = 5'(word_queue_count) + 5'(words_in_flight) + 5'd2 <= 5'(WORD_QUEUE_DEPTH);
  assign first_go = first_has && first_credit;

  // a new row needs a free row buffer
  assign second_new = !v2_active && vector_valid;
  assign second_has = (v2_active || second_new) && !block_busy;
  assign second_pair = v2_active ? v2_pair : 4'd0;
  assign second_log2_size = v2_active ? v2_log2_size : vector_log2_size;
  assign second_last_pair = 4'((5'd1 << (second_log2_size - 3'd1)) - 5'd1);
  assign second_two = second_pair != second_last_pair;
  assign second_credit = v2_active || !row_busy[row_write];
  assign second_go = second_has && second_credit;

  // a 4x4 block starts in the cycle its last beat arrives, reading that beat around the gather
  assign block_from_beat = dres_valid && !gather_full && (!dres_first || desc_count != 3'(DESC_DEPTH)) && beat_vector_end && beat_block;
  assign block_start = (gather_full ? gather_block : block_from_beat) && open_units == 0 && !block_busy
                     && !output_block_reserved;
  assign start_dst = gather_full ? gather_dst : beat_dst;
  assign block_second_pass = partial_valid == 2'b11 && tag_s1[0].block && !tag_s1[0].second;

  // with both passes busy each gets one lane pair, a lone pass takes both
  assign first_on_low = first_go && !second_go && first_two;
  assign first_on_high = first_go;
  assign second_on_high = second_go && !first_go && second_two;
  assign first_pairs = first_on_low ? 2'd2 : {1'b0, first_go};
  assign second_pairs = second_on_high ? 2'd2 : {1'b0, second_go};

  assign gather_release = (first_go && first_new) || block_start;
  assign vector_take = second_go && second_new;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      tag_issue[pair] = '0;
    end
    if (block_second_pass) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_issue[pair].valid = 1'b1;
        tag_issue[pair].second = 1'b1;
        tag_issue[pair].block = 1'b1;
        tag_issue[pair].log2_size = 3'd2;
        tag_issue[pair].last = 1'b1;
      end
    end else if (block_start) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_issue[pair].valid = 1'b1;
        tag_issue[pair].block = 1'b1;
        tag_issue[pair].log2_size = 3'd2;
        tag_issue[pair].last = 1'b1;
      end
    end else begin
      if (second_go) begin
        for (int pair = 0; pair < 2; pair++) begin
          tag_issue[pair].second = 1'b1;
          tag_issue[pair].pair = second_pair + 4'(pair);
          tag_issue[pair].log2_size = second_log2_size;
          tag_issue[pair].vector = v2_active ? v2_vector : vector_index;
          tag_issue[pair].last = v2_active ? v2_last : vector_last;
          tag_issue[pair].buffer = v2_active ? v2_buffer : row_write;
        end
        tag_issue[0].valid = 1'b1;
        tag_issue[1].valid = second_on_high;
      end
      if (first_on_low) begin
        tag_issue[0].valid = 1'b1;
        tag_issue[0].second = 1'b0;
        tag_issue[0].pair = first_pair;
        tag_issue[0].log2_size = first_log2_size;
        tag_issue[0].vector = v1_active ? v1_vector : gather_vector;
        tag_issue[0].last = v1_active ? v1_last : gather_last;
      end
      if (first_on_high) begin
        tag_issue[1].valid = 1'b1;
        tag_issue[1].second = 1'b0;
        tag_issue[1].pair = first_on_low ? first_pair + 4'd1 : first_pair;
        tag_issue[1].log2_size = first_log2_size;
        tag_issue[1].vector = v1_active ? v1_vector : gather_vector;
        tag_issue[1].last = v1_active ? v1_last : gather_last;
      end
    end
  end

  // issue bookkeeping
  logic first_end;
  logic second_end;
  logic [3:0] first_top_pair;
  logic [3:0] second_top_pair;
  logic [2:0] new_words;
  logic [1:0] words_pushed;

  assign first_top_pair = first_pair + 4'(first_pairs) - 4'd1;
  assign second_top_pair = second_pair + 4'(second_pairs) - 4'd1;
  assign first_end = first_go && first_top_pair == first_last_pair;
  assign second_end = second_go && second_top_pair == second_last_pair;

  // each group of four pairs gives a low and a high word
  always_comb begin
    new_words = 3'd0;
    if (first_go && first_pair[1:0] == 2'd3) begin
      new_words = 3'd2;
    end
    if (first_on_low && first_pair[1:0] == 2'd2) begin
      new_words = 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_active <= 1'b0;
      v2_active <= 1'b0;
      block_busy <= 1'b0;
      open_units <= '0;
      words_in_flight <= '0;
      row_write <= 1'b0;
    end else begin
      if (first_go) begin
        v1_active <= !first_end;
        v1_pair <= first_top_pair + 4'd1;
        if (first_new) begin
          v1_log2_size <= gather_log2_size;
          v1_vector <= gather_vector;
          v1_last <= gather_last;
        end
      end
      if (second_go) begin
        v2_active <= !second_end;
        v2_pair <= second_top_pair + 4'd1;
        if (second_new) begin
          v2_log2_size <= vector_log2_size;
          v2_vector <= vector_index;
          v2_last <= vector_last;
          v2_buffer <= row_write;
          row_write <= !row_write;
        end
      end
      if (block_start) begin
        block_busy <= 1'b1;
        block_dst <= start_dst;
      end else if (block_second_pass) begin
        block_busy <= 1'b0;
      end
      open_units <= open_units
                  + 3'(first_go && first_new && gather_vector == 5'd0)
                  - 3'(second_end && (v2_active ? v2_last : vector_last));
      words_in_flight <= words_in_flight + 4'(new_words) - 4'(words_pushed);
    end
  end

  // coefficients
  logic signed [7:0] table_even [2][16];
  logic signed [7:0] table_odd [2][16];
  logic signed [7:0] even_coef_s0 [2][16];
  logic signed [7:0] odd_coef_s0 [2][16];

  for (genvar pair = 0; pair < 2; pair++) begin : g_table
    logic coef_clk;

    trq_xform_coef #(
      .INVERSE(1'b1),
      .SIDE(1'(pair)),
      .EVEN_TAPS(16)
    ) u_coef (
      .block(tag_issue[pair].block),
      .second(1'b0),
      .step(2'd0),
      .dst(block_start ? start_dst : block_dst),
      .log2_size(tag_issue[pair].log2_size),
      .index(tag_issue[pair].pair),
      .even_coef(table_even[pair]),
      .odd_coef(table_odd[pair])
    );

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(tag_issue[pair].valid),
      .test_enable(scan_en),
      .gated_clk(coef_clk)
    );

    logic signed [7:0] even_coef [16];
    logic signed [7:0] odd_coef [16];

    always_ff @(posedge coef_clk) begin
      even_coef <= table_even[pair];
      odd_coef <= table_odd[pair];
    end

    assign even_coef_s0[pair] = even_coef;
    assign odd_coef_s0[pair] = odd_coef;
  end

  // operand registers
  operand_t v1_even [16];
  operand_t v1_odd [16];
  operand_t v2_even [16];
  operand_t v2_odd [16];
  operand_t v1_even_next [16];
  operand_t v1_odd_next [16];
  operand_t v2_even_next [16];
  operand_t v2_odd_next [16];
  logic v1_load;
  logic v2_load;
  logic [15:0] gather_view [32];

  // a block starting on its last beat reads that beat around the gather
  always_comb begin
    gather_view = gather;
    for (int position = 14; position < 32; position += 16) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (block_from_beat) begin
          gather_view[position + lane] = dres_data[16 * lane +: 16];
        end
      end
    end
  end

  logic [1:0] source_s0;

  assign v1_load = (first_go && first_new) || block_start || block_second_pass;
  assign v2_load = vector_take;

  // A 4x4 block runs both passes from the first vectors, lane k making output k of
  // every column (first pass) or row (second pass), one per group of four taps.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (block_second_pass) begin
        v1_even_next[index] = operand_t'(block_result[index / 4][index % 4]);
        v1_odd_next[index] = operand_t'(block_result[index / 4][index % 4]);
      end else begin
        v1_even_next[index] = operand_t'($signed(gather_view[index]));
        v1_odd_next[index] = operand_t'($signed(gather_view[16 + index]));
      end
      v2_even_next[index] = operand_t'($signed(vector_sample[index]));
      v2_odd_next[index] = operand_t'($signed(vector_sample[16 + index]));
    end
  end

  logic v1_clk;
  logic v2_clk;

  trq_clock_gate u_v1_gate (
    .clk(clk),
    .enable(v1_load),
    .test_enable(scan_en),
    .gated_clk(v1_clk)
  );

  trq_clock_gate u_v2_gate (
    .clk(clk),
    .enable(v2_load),
    .test_enable(scan_en),
    .gated_clk(v2_clk)
  );

  // operands are held inverted, as the scan flops have only an inverted output
  operand_t v1_even_inverted [16];
  operand_t v1_odd_inverted [16];
  operand_t v2_even_inverted [16];
  operand_t v2_odd_inverted [16];

  always_ff @(posedge v1_clk) begin
    for (int index = 0; index < 16; index++) begin
      v1_even_inverted[index] <= ~v1_even_next[index];
      v1_odd_inverted[index] <= ~v1_odd_next[index];
    end
  end

  always_ff @(posedge v2_clk) begin
    for (int index = 0; index < 16; index++) begin
      v2_even_inverted[index] <= ~v2_even_next[index];
      v2_odd_inverted[index] <= ~v2_odd_next[index];
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      v1_even[index] = ~v1_even_inverted[index];
      v1_odd[index] = ~v1_odd_inverted[index];
      v2_even[index] = ~v2_even_inverted[index];
      v2_odd[index] = ~v2_odd_inverted[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_s0[pair] <= '0;
        tag_s1[pair] <= '0;
        tag_s2[pair] <= '0;
      end
    end else begin
      tag_s0 <= tag_issue;
      tag_s1 <= tag_s0;
      tag_s2 <= tag_s1;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      source_s0[pair] <= !tag_issue[pair].block && tag_issue[pair].second;
    end
  end

  // engine
  logic signed [17:0] even_operand [2][16];
  logic signed [17:0] odd_operand [2][16];
  logic signed [27:0] round_partial [2];
  logic signed [29:0] round_sum [4];
  logic [1:0] partial_valid;
  logic signed [27:0] even_partial [2][4];
  logic signed [27:0] odd_partial [2][4];
  logic signed [27:0] partial [4][4];
  logic [1:0] sum_valid;
  logic signed [29:0] sum [4];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int tap = 0; tap < 16; tap++) begin
        even_operand[pair][tap] = 18'(source_s0[pair] ? v2_even[tap] : v1_even[tap]);
        odd_operand[pair][tap] = 18'(source_s0[pair] ? v2_odd[tap] : v1_odd[tap]);
      end
      partial[2 * pair] = even_partial[pair];
      partial[2 * pair + 1] = odd_partial[pair];
    end
  end

  // the rounding goes on the even sum only, so both E + O and E - O get it
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (tag_s0[pair].block) begin
        round_partial[pair] = tag_s0[pair].second ? 28'sd2048 : 28'sd64;
      end else begin
        round_partial[pair] = 28'sd0;
      end
      if (tag_s1[pair].block) begin
        round_sum[2 * pair] = 30'sd0;
      end else begin
        round_sum[2 * pair] = tag_s1[pair].second ? 30'sd2048 : 30'sd64;
      end
      round_sum[2 * pair + 1] = 30'sd0;
    end
  end

  trq_xform_engine #(
    .EVEN_TAPS(16),
    .LOW_EVEN_WIDTH(16),
    .LOW_ODD_WIDTH(16),
    .HIGH_EVEN_WIDTH(16),
    .HIGH_ODD_WIDTH(16)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue({tag_s0[1].valid, tag_s0[0].valid}),
    .even_operand(even_operand),
    .odd_operand(odd_operand),
    .even_coef(even_coef_s0),
    .odd_coef(odd_coef_s0),
    .round_partial(round_partial),
    .round_sum(round_sum),
    .partial_valid(partial_valid),
    .even_partial(even_partial),
    .odd_partial(odd_partial),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  // block results; R needs no saturation, since |R| stays below 2^15
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int output_index = 0; output_index < 4; output_index++) begin
        if (tag_s1[0].second) begin
          block_result[lane][output_index] = 16'(partial[lane][output_index] >>> 12);
        end else begin
          block_result[lane][output_index] = sat16(29'(partial[lane][output_index] >>> 7));
        end
      end
    end
  end

  // normal results, out[q] = E + O and out[N-1-q] = E - O
  logic signed [15:0] low_result [2];
  logic signed [15:0] high_result [2];

  always_comb begin
    logic signed [29:0] low_sum;
    logic signed [29:0] high_sum;
    for (int pair = 0; pair < 2; pair++) begin
      low_sum = 30'(sum[2 * pair]) + 30'(sum[2 * pair + 1]);
      high_sum = 30'(sum[2 * pair]) - 30'(sum[2 * pair + 1]);
      if (tag_s2[pair].second) begin
        low_result[pair] = 16'(low_sum >>> 12);
        high_result[pair] = 16'(high_sum >>> 12);
      end else begin
        low_result[pair] = sat16(29'(low_sum >>> 7));
        high_result[pair] = sat16(29'(high_sum >>> 7));
      end
    end
  end

  // first pass words: four pairs give words 4g..4g+3 and N-4-4g..N-1-4g of a column
  logic first_low;
  logic first_high;
  logic [15:0] word_low [4];
  logic [15:0] word_high [4];
  logic [15:0] low_next [4];
  logic [15:0] high_next [4];
  logic group_end;
  logic [3:0] group_pair;
  logic [2:0] group_log2_size;
  logic [4:0] group_vector;
  logic group_last;
  logic high_pending;
  logic [63:0] high_word;
  logic [7:0] high_index;
  logic [2:0] high_log2_size;
  logic high_last;
  logic word_push;
  logic [63:0] push_word;
  logic [7:0] push_index;
  logic [2:0] push_log2_size;
  logic push_last;

  assign first_low = sum_valid[0] && !tag_s2[0].second && !tag_s2[0].block;
  assign first_high = sum_valid[1] && !tag_s2[1].second && !tag_s2[1].block;

  always_comb begin
    low_next = word_low;
    high_next = word_high;
    group_end = 1'b0;
    group_pair = tag_s2[1].pair;
    if (first_low) begin
      low_next[tag_s2[0].pair[1:0]] = low_result[0];
      high_next[2'd3 - tag_s2[0].pair[1:0]] = high_result[0];
      if (tag_s2[0].pair[1:0] == 2'd3) begin
        group_end = 1'b1;
        group_pair = tag_s2[0].pair;
      end
    end
    if (first_high && !group_end) begin
      low_next[tag_s2[1].pair[1:0]] = low_result[1];
      high_next[2'd3 - tag_s2[1].pair[1:0]] = high_result[1];
      group_end = tag_s2[1].pair[1:0] == 2'd3;
    end
  end

  assign group_log2_size = first_low ? tag_s2[0].log2_size : tag_s2[1].log2_size;
  assign group_vector = first_low ? tag_s2[0].vector : tag_s2[1].vector;
  assign group_last = first_low ? tag_s2[0].last : tag_s2[1].last;

  // the pair after a group end starts the next group
  always_ff @(posedge clk) begin
    if (first_low && first_high && group_end && group_pair == tag_s2[0].pair) begin
      word_low[0] <= low_result[1];
      word_high[3] <= high_result[1];
    end else if (first_low || first_high) begin
      word_low <= low_next;
      word_high <= high_next;
    end
  end

  assign word_push = (first_low || first_high) && group_end || high_pending;
  assign words_pushed = 2'(word_push);

  always_comb begin
    logic [2:0] group;
    group = 3'(group_pair >> 2);
    if (high_pending) begin
      push_word = high_word;
      push_index = high_index;
      push_log2_size = high_log2_size;
      push_last = high_last;
    end else begin
      push_word = {low_next[3], low_next[2], low_next[1], low_next[0]};
      push_index = (8'(group_vector) << (group_log2_size - 3'd2)) + 8'(group);
      push_log2_size = group_log2_size;
      push_last = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= (first_low || first_high) && group_end;
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] words_per_row;
    logic [2:0] group;
    words_per_row = 3'((6'd1 << group_log2_size) >> 2);
    group = 3'(group_pair >> 2);
    if ((first_low || first_high) && group_end) begin
      high_word <= {high_next[3], high_next[2], high_next[1], high_next[0]};
      high_index <= (8'(group_vector) << (group_log2_size - 3'd2)) + 8'(3'(words_per_row - 3'd1 - group));
      high_log2_size <= group_log2_size;
      high_last <= group_last && group_pair == 4'((5'd1 << (group_log2_size - 3'd1)) - 5'd1);
    end
  end

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  trq_xform_tpose #(
    .INVERSE(1'b1),
    .QUEUE_DEPTH(WORD_QUEUE_DEPTH)
  ) u_tpose (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(word_push),
    .push_word(push_word),
    .push_index(push_index),
    .push_log2_size(push_log2_size),
    .push_last(push_last),
    .queue_count(word_queue_count),
    .vector_valid(vector_valid),
    .vector_sample(vector_sample),
    .vector_index(vector_index),
    .vector_last(vector_last),
    .vector_log2_size(vector_log2_size),
    .vector_take(vector_take),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  trq_sram_256x64 u_tpose_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Row buffers for the second pass. Pair q writes output q into slot q and
  // output N-1-q into slot 16 + q, so no slot depends on the size; the high
  // half is read back in reverse.
  logic [15:0] row_sample [2][32];
  logic row_enable [2][32];
  logic [15:0] row_value [2][32];
  logic [1:0] row_written [2];
  logic [4:0] row_pairs [2];
  logic [2:0] row_log2_size [2];
  logic row_beat_ready;
  logic row_read;
  logic [2:0] row_beat;
  logic row_drained;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      row_written[buffer] = '0;
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (sum_valid[pair] && tag_s2[pair].second && !tag_s2[pair].block) begin
        row_written[tag_s2[pair].buffer][pair] = 1'b1;
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int slot = 0; slot < 16; slot++) begin
        row_enable[buffer][slot] = 1'b0;
        row_enable[buffer][16 + slot] = 1'b0;
        row_value[buffer][slot] = low_result[0];
        row_value[buffer][16 + slot] = high_result[0];
        for (int pair = 0; pair < 2; pair++) begin
          if (row_written[buffer][pair] && tag_s2[pair].pair == 4'(slot)) begin
            row_enable[buffer][slot] = 1'b1;
            row_enable[buffer][16 + slot] = 1'b1;
            row_value[buffer][slot] = low_result[pair];
            row_value[buffer][16 + slot] = high_result[pair];
          end
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_row
    for (genvar position = 0; position < 32; position++) begin : g_position
      logic row_clk;
      logic [15:0] sample;

      trq_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable[buffer][position]),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        sample <= row_value[buffer][position];
      end

      assign row_sample[buffer][position] = sample;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        row_busy[buffer] <= 1'b0;
        row_pairs[buffer] <= '0;
      end else begin
        if (vector_take && row_write == 1'(buffer)) begin
          row_busy[buffer] <= 1'b1;
        end else if (row_drained && row_read == 1'(buffer)) begin
          row_busy[buffer] <= 1'b0;
        end
        if (row_drained && row_read == 1'(buffer)) begin
          row_pairs[buffer] <= '0;
        end else begin
          row_pairs[buffer] <= row_pairs[buffer] + 5'(row_written[buffer][0]) + 5'(row_written[buffer][1]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (vector_take && row_write == 1'(buffer)) begin
        row_log2_size[buffer] <= vector_log2_size;
      end
    end
  end

  // The low half of a row leaves as its pairs come in; the high half, written
  // from the far end, waits for the last pair.
  always_comb begin
    logic [4:0] low_beats;
    logic [4:0] needed;
    low_beats = 5'((6'd1 << row_log2_size[row_read]) >> 3);
    if ({2'b0, row_beat} < low_beats) begin
      needed = {row_beat, 2'b0} + 5'd4;
    end else begin
      needed = 5'((6'd1 << row_log2_size[row_read]) >> 1);
    end
    row_beat_ready = row_busy[row_read] && row_pairs[row_read] >= needed;
  end

  // beat b of the high half lies in slot group N/4 - 1 - b
  logic [63:0] row_word;
  logic row_high_beat;
  logic [1:0] row_high_group;

  assign row_high_beat = {2'b0, row_beat} >= 5'((6'd1 << row_log2_size[row_read]) >> 3);
  assign row_high_group = 2'(((6'd1 << row_log2_size[row_read]) >> 2) - 6'd1) - row_beat[1:0];

  always_comb begin
    if (row_high_beat) begin
      row_word = {row_sample[row_read][16 + 4 * row_high_group], row_sample[row_read][17 + 4 * row_high_group],
                  row_sample[row_read][18 + 4 * row_high_group], row_sample[row_read][19 + 4 * row_high_group]};
    end else begin
      row_word = {row_sample[row_read][4 * row_beat + 3], row_sample[row_read][4 * row_beat + 2],
                  row_sample[row_read][4 * row_beat + 1], row_sample[row_read][4 * row_beat]};
    end
  end

  // 4x4 output block
  logic signed [15:0] output_block [4][4];
  logic output_block_full;
  logic block_result_load;

  assign block_result_load = partial_valid == 2'b11 && tag_s1[0].block && tag_s1[0].second;

  always_ff @(posedge clk) begin
    if (block_result_load) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          output_block[row][column] <= block_result[column][row];
        end
      end
    end
  end

  // output register
  logic [7:0] out_beat;
  logic [7:0] out_beats;
  logic out_load;
  logic head_block;
  logic source_ready;
  carried_t head_desc;
  carried_t res_desc_inverted;
  carried_t out_desc;
  logic [63:0] res_data_inverted;

  assign out_desc = ~res_desc_inverted;

  always_comb begin
    res_desc = '0;
    res_desc.plane = out_desc.plane;
    res_desc.log2_size = out_desc.log2_size;
    res_desc.x[11:2] = out_desc.x;
    res_desc.y[5:2] = out_desc.y;
  end

  assign res_data = ~res_data_inverted;

  assign head_desc = ~desc_queue[desc_head];
  assign head_block = head_desc.log2_size == 3'd2;
  assign out_beats = 8'((10'd1 << {head_desc.log2_size, 1'b0}) >> 2);
  // the first beat of a 4x4 block may leave straight from the engine
  assign source_ready = desc_count != 0 && (head_block ? output_block_full || block_result_load : row_beat_ready);
  assign out_load = source_ready && (!res_valid || res_ready);
  assign row_drained = out_load && !head_block && row_beat == 3'(((6'd1 << row_log2_size[row_read]) >> 2) - 6'd1);
  assign desc_pop = out_load && out_beat == out_beats - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      out_beat <= '0;
      row_beat <= '0;
      row_read <= 1'b0;
      output_block_full <= 1'b0;
      output_block_reserved <= 1'b0;
    end else begin
      if (out_load) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      if (out_load) begin
        out_beat <= desc_pop ? 8'd0 : out_beat + 8'd1;
      end
      if (out_load && !head_block) begin
        row_beat <= row_drained ? 3'd0 : row_beat + 3'd1;
      end
      if (row_drained) begin
        row_read <= !row_read;
      end
      if (block_result_load) begin
        output_block_full <= 1'b1;
      end else if (out_load && head_block && out_beat == 8'd3) begin
        output_block_full <= 1'b0;
      end
      if (block_start) begin
        output_block_reserved <= 1'b1;
      end else if (out_load && head_block && out_beat == 8'd3) begin
        output_block_reserved <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      res_first <= out_beat == 8'd0;
      res_last <= desc_pop;
      res_desc_inverted <= ~head_desc;
      if (head_block && !output_block_full) begin
        res_data_inverted <= ~{block_result[3][0], block_result[2][0], block_result[1][0], block_result[0][0]};
      end else if (head_block) begin
        res_data_inverted <= ~{output_block[out_beat[1:0]][3], output_block[out_beat[1:0]][2],
                               output_block[out_beat[1:0]][1], output_block[out_beat[1:0]][0]};
      end else begin
        res_data_inverted <= ~row_word;
      end
    end
  end

  // Descriptor queue. The queue and the output register are held inverted,
  // because the scan flops have only an inverted output and a true copy would cost
  // an inverter per bit.
  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc_entry
    logic entry_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(desc_push && desc_tail == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    carried_t word;

    always_ff @(posedge entry_clk) begin
      word <= ~{dres_desc.plane, dres_desc.log2_size, dres_desc.x[11:2], dres_desc.y[5:2]};
    end

    assign desc_queue[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
    end else begin
      desc_tail <= desc_tail + 2'(desc_push);
      desc_head <= desc_head + 2'(desc_pop);
      desc_count <= desc_count + 3'(desc_push) - 3'(desc_pop);
    end
  end

endmodule

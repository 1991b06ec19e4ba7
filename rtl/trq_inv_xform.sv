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

  localparam int WORD_QUEUE_DEPTH = 8;
  localparam int DESC_DEPTH = 4;
  localparam int ROW_BUFFERS = 3;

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

  // Even elements at v/2, odd ones at 16 + v/2. A 4x4 block element e, in
  // column-major order, is kept at 16 + e for the odd taps and at 2e (columns 0 and
  // 1) or 2e - 15 (columns 2 and 3) for the even taps, which take every other one.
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
        target = {1'b0, target[2:0], target[3]};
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
  logic [1:0] v2_buffer;
  logic block_busy;
  logic block_early_done;
  logic block_dst;
  logic [1:0] push_wait;
  logic output_block_reserved;
  logic [2:0] open_units;
  logic [3:0] words_in_flight;
  logic [3:0] word_queue_count;
  logic [ROW_BUFFERS - 1:0] row_busy;
  logic [1:0] row_write;

  // transpose memory side
  logic vector_valid;
  logic [15:0] vector_sample [32];
  logic [4:0] vector_index;
  logic vector_last;
  logic [2:0] vector_log2_size;
  logic vector_take;


  // stage tags, one set per lane pair
  typedef struct packed {
    logic valid;
    logic second;
    logic block;
    logic [3:0] pair;
    logic [2:0] log2_size;
    logic [4:0] vector;
    logic last;
    logic [1:0] buffer;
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
  logic first_group_end;
  logic first_credit;
  logic first_go;
  logic second_has;
  logic second_new;
  logic [3:0] second_pair;
  logic [2:0] second_log2_size;
  logic [3:0] second_last_pair;
  logic second_credit;
  logic second_go;
  logic block_early;
  logic block_start;
  logic block_late_rows;
  logic early_ready;
  logic engine_idle;
  logic early_arrival;
  logic late_arrival;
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
  // Every set reserves a transpose word. A group's words leave one a cycle, so the
  // step that ends a group waits until the last group's words are out.
  assign first_group_end = (first_pair[0] || !second_go)
                         && (first_pair[2:1] == 2'd3 || (first_log2_size == 3'd3 && first_pair[1]));
  assign first_credit = 5'(word_queue_count) + 5'(words_in_flight) + 5'd1 <= 5'(WORD_QUEUE_DEPTH)
                      && !(first_group_end && push_wait != 2'd0);
  assign first_go = first_has && first_credit;

  // a new row needs a free row buffer
  assign second_new = !v2_active && vector_valid;
  assign second_has = (v2_active || second_new) && !block_busy;
  assign second_pair = v2_active ? v2_pair : 4'd0;
  assign second_log2_size = v2_active ? v2_log2_size : vector_log2_size;
  assign second_last_pair = 4'((5'd1 << (second_log2_size - 3'd1)) - 5'd1);
  assign second_credit = v2_active || !row_busy[row_write];
  assign second_go = second_has && second_credit;

  // A 4x4 block runs columns 0 to 2 once they are in (early), and column 3 in the
  // cycle its last beat arrives (late), reading that beat around the gather. The even
  // lanes take columns 0-1 early and 2-3 late. Its rows then take two steps, the
  // second for the even lanes' rows 2 and 3.
  assign engine_idle = open_units == 0 && !block_busy;
  assign early_ready = !block_early_done && ((gather_full && gather_block)
                                             || (!gather_full && in_log2_size == 3'd2 && in_beat[3:1] == 3'd3));
  assign block_early = early_ready && engine_idle;
  assign block_from_beat = dres_valid && !gather_full && (!dres_first || desc_count != 3'(DESC_DEPTH)) && beat_vector_end && beat_block;
  assign block_start = block_early_done && !output_block_reserved && (gather_full ? gather_block : block_from_beat);
  assign start_dst = gather_full ? gather_dst : in_dst;
  assign early_arrival = partial_valid[0] && tag_s1[0].block && !tag_s1[0].second && !tag_s1[0].pair[0];
  assign late_arrival = partial_valid[0] && tag_s1[0].block && !tag_s1[0].second && tag_s1[0].pair[0];

  // With both passes busy each gets one lane pair, a lone pass takes both. Two
  // steps go together only from an even step, so both halves of a set arrive in
  // one cycle or on one lane pair.
  assign first_on_low = first_go && !second_go && !first_pair[0];
  assign first_on_high = first_go;
  assign second_on_high = second_go && !first_go && !second_pair[0];
  assign first_pairs = first_on_low ? 2'd2 : {1'b0, first_go};
  assign second_pairs = second_on_high ? 2'd2 : {1'b0, second_go};

  assign gather_release = (first_go && first_new) || block_start;
  assign vector_take = second_go && second_new;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      tag_issue[pair] = '0;
    end
    if (block_early || block_start || late_arrival || block_late_rows) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_issue[pair].valid = 1'b1;
        tag_issue[pair].second = late_arrival || block_late_rows;
        tag_issue[pair].block = 1'b1;
        tag_issue[pair].pair = {3'd0, block_start || block_late_rows};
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
  logic new_words;
  logic words_pushed;

  assign first_top_pair = first_pair + 4'(first_pairs) - 4'd1;
  assign second_top_pair = second_pair + 4'(second_pairs) - 4'd1;
  assign first_end = first_go && first_top_pair == first_last_pair;
  assign second_end = second_go && second_top_pair == second_last_pair;

  assign new_words = first_go && (first_on_low || first_pair[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_active <= 1'b0;
      v2_active <= 1'b0;
      block_busy <= 1'b0;
      block_early_done <= 1'b0;
      block_late_rows <= 1'b0;
      open_units <= '0;
      words_in_flight <= '0;
      push_wait <= '0;
      row_write <= '0;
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
          row_write <= row_write == 2'(ROW_BUFFERS - 1) ? 2'd0 : row_write + 2'd1;
        end
      end
      // both lane pairs are held from the early columns to the second row step
      if (block_early) begin
        block_busy <= 1'b1;
        block_early_done <= 1'b1;
      end else if (block_late_rows) begin
        block_busy <= 1'b0;
      end
      if (block_start) begin
        block_early_done <= 1'b0;
      end
      block_late_rows <= late_arrival;
      open_units <= open_units
                  + 3'(first_go && first_new && gather_vector == 5'd0)
                  - 3'(second_end && (v2_active ? v2_last : vector_last));
      words_in_flight <= words_in_flight + 4'(new_words) - 4'(words_pushed);
      if (first_go && first_group_end && (first_on_low || first_pair[0])) begin
        push_wait <= first_log2_size == 3'd3 ? 2'd1 : 2'd3;
      end else if (push_wait != 2'd0) begin
        push_wait <= push_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_early) begin
      block_dst <= start_dst;
    end
  end

  // coefficients
  logic signed [7:0] table_even [2][8];
  logic signed [7:0] table_odd [2][16];
  logic signed [7:0] even_coef_s0 [2][8];
  logic signed [7:0] odd_coef_s0 [2][16];

  for (genvar pair = 0; pair < 2; pair++) begin : g_table
    logic coef_clk;

    trq_xform_coef #(
      .INVERSE(1'b1),
      .SIDE(1'(pair)),
      .EVEN_TAPS(8)
    ) u_coef (
      .block(tag_issue[pair].block),
      .second(1'b0),
      .step(2'd0),
      .dst(block_early ? start_dst : block_dst),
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

    logic signed [7:0] even_coef [8];
    logic signed [7:0] odd_coef [16];

    always_ff @(posedge coef_clk) begin
      even_coef <= table_even[pair];
      odd_coef <= table_odd[pair];
    end

    assign even_coef_s0[pair] = even_coef;
    assign odd_coef_s0[pair] = odd_coef;
  end

  // Operand registers. The even taps take every other even element, 4k for an even
  // step and 4k + 2 for an odd one, or a 4x4 block's columns 0-1 and 2-3.
  operand_t v1_even [16];
  operand_t v1_odd [16];
  operand_t v2_even [16];
  operand_t v2_odd [16];
  operand_t v1_even_next [16];
  operand_t v1_odd_next [16];
  operand_t v2_even_next [16];
  operand_t v2_odd_next [16];
  logic v1_load;
  logic [15:0] gather_view [32];

  // a block starting on its last beat reads that beat around the gather
  always_comb begin
    gather_view = gather;
    if (block_from_beat) begin
      gather_view[13] = dres_data[15:0];
      gather_view[15] = dres_data[31:16];
      gather_view[30] = dres_data[15:0];
      gather_view[31] = dres_data[31:16];
    end
  end

  assign v1_load = (first_go && first_new) || block_early || block_start;

  // Intermediate of a 4x4 block, row k (output k of the first pass) and column c at
  // 4k + c. The even lanes give rows 0 and 2, the odd lanes rows 1 and 3.
  logic signed [15:0] even_block_result [2][2];
  logic signed [15:0] odd_block_result [2][4];
  logic signed [15:0] block_intermediate [16];
  logic block_arrival;

  assign block_arrival = early_arrival || late_arrival;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if ((index / 4) % 2 == 0) begin
        block_intermediate[index] = even_block_result[index / 8][index % 2];
      end else begin
        block_intermediate[index] = odd_block_result[index / 8][index % 4];
      end
    end
  end

  // A block's element i goes to even position {i[2:0], i[3]}, so position p reads element {p[0], p[3:1]}.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      v1_even_next[index] = operand_t'($signed(gather_view[index]));
      v1_odd_next[index] = operand_t'($signed(gather_view[16 + index]));
      if (block_arrival) begin
        v2_even_next[index] = block_intermediate[{index[0], index[3:1]}];
        v2_odd_next[index] = block_intermediate[index];
      end else begin
        v2_even_next[index] = operand_t'($signed(vector_sample[index]));
        v2_odd_next[index] = operand_t'($signed(vector_sample[16 + index]));
      end
    end
  end

  logic v1_clk;

  trq_clock_gate u_v1_gate (
    .clk(clk),
    .enable(v1_load),
    .test_enable(scan_en),
    .gated_clk(v1_clk)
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

  // The early columns give the block intermediate's columns 0-1 of even rows and
  // 0-2 of odd rows, the late column the rest, so each part has its own clock gate.
  logic part_clk [2];

  for (genvar part = 0; part < 2; part++) begin : g_v2_part
    trq_clock_gate u_gate (
      .clk(clk),
      .enable(vector_take || (part == 0 ? early_arrival : late_arrival)),
      .test_enable(scan_en),
      .gated_clk(part_clk[part])
    );
  end

  for (genvar index = 0; index < 16; index++) begin : g_v2_entry
    localparam int PART = index % 4 < ((index / 4) % 2 == 0 ? 2 : 3) ? 0 : 1;
    localparam int EVEN_POSITION = 2 * (index % 8) + index / 8;

    operand_t even_inverted;
    operand_t odd_inverted;

    always_ff @(posedge part_clk[PART]) begin
      even_inverted <= ~v2_even_next[EVEN_POSITION];
      odd_inverted <= ~v2_odd_next[index];
    end

    assign v2_even_inverted[EVEN_POSITION] = even_inverted;
    assign v2_odd_inverted[index] = odd_inverted;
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

  // Operand choices for stage 0. Every tap has its own copy of its choice, so no
  // select register drives more than one tap's 16 bits. The even choice is one-hot:
  // first or second pass, even or odd step.
  logic [3:0] even_select_s0 [2][8];
  logic source_s0 [2][16];
  logic block_first_s0 [4];
  logic block_second_s0 [4];
  logic signed [27:0] round_partial [4];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int tap = 0; tap < 8; tap++) begin
        even_select_s0[pair][tap] <= 4'd1 << {tag_issue[pair].second, tag_issue[pair].pair[0]};
      end
      for (int tap = 0; tap < 16; tap++) begin
        source_s0[pair][tap] <= tag_issue[pair].second;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      block_first_s0[lane] <= tag_issue[lane / 2].block && !tag_issue[lane / 2].second;
      block_second_s0[lane] <= tag_issue[lane / 2].block && tag_issue[lane / 2].second;
    end
  end

  // Block rounding of the partial sums, 64 in the first pass and 2048 in the
  // second. Each lane has its own flags, so the rounding bit reaches the adder
  // trees straight from a register.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      round_partial[lane] = (28'(block_second_s0[lane]) << 11) | (28'(block_first_s0[lane]) << 6);
    end
  end

  // engine
  logic signed [17:0] even_operand [2][8];
  logic signed [17:0] odd_operand [2][16];
  logic signed [29:0] round_sum [4];
  // block steps always hold both lane pairs, so the low valid alone marks them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] partial_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [27:0] even_partial [2][2];
  logic signed [27:0] odd_partial [2][4];
  logic [1:0] sum_valid;
  logic signed [29:0] sum [4];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int tap = 0; tap < 8; tap++) begin
        even_operand[pair][tap] = 18'(operand_t'(({16{even_select_s0[pair][tap][0]}} & v1_even[2 * tap])
                                                 | ({16{even_select_s0[pair][tap][1]}} & v1_even[2 * tap + 1])
                                                 | ({16{even_select_s0[pair][tap][2]}} & v2_even[2 * tap])
                                                 | ({16{even_select_s0[pair][tap][3]}} & v2_even[2 * tap + 1])));
      end
      for (int tap = 0; tap < 16; tap++) begin
        odd_operand[pair][tap] = 18'(source_s0[pair][tap] ? v2_odd[tap] : v1_odd[tap]);
      end
    end
  end

  // The rounding goes on the even sum of an even step only, since both outputs of
  // its set carry it.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (tag_s1[pair].block || tag_s1[pair].pair[0]) begin
        round_sum[2 * pair] = 30'sd0;
      end else begin
        round_sum[2 * pair] = tag_s1[pair].second ? 30'sd2048 : 30'sd64;
      end
      round_sum[2 * pair + 1] = 30'sd0;
    end
  end

  trq_xform_engine #(
    .EVEN_TAPS(8),
    .LOW_EVEN_WIDTH(16),
    .LOW_ODD_WIDTH(16),
    .HIGH_EVEN_WIDTH(16),
    .HIGH_ODD_WIDTH(16),
    .RECODED_LANES(4'b1111)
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
  function automatic logic signed [15:0] scaled(logic second, logic signed [29:0] value);
    if (second) begin
      return 16'(value >>> 12);
    end
    return sat16(29'(value >>> 7));
  endfunction

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int group = 0; group < 2; group++) begin
        even_block_result[pair][group] = scaled(tag_s1[0].second, 30'(even_partial[pair][group]));
      end
      for (int group = 0; group < 4; group++) begin
        odd_block_result[pair][group] = scaled(tag_s1[0].second, 30'(odd_partial[pair][group]));
      end
    end
  end

  // Output sets. Step h makes output pair q = h/2 when even and N/2 - 1 - h/2 when
  // odd, so set c = h/2 holds pairs c and N/2 - 1 - c. With EE the even step's even
  // sum and EO the odd step's, E is EE - EO for pair c and EE + EO for the other,
  // and each pair gives E + O at q and E - O at N - 1 - q. The even step waits in a
  // hold register when the two steps take one lane pair in turn.
  typedef struct packed {
    logic signed [15:0] mirror_high;
    logic signed [15:0] mirror_low;
    logic signed [15:0] high;
    logic signed [15:0] low;
  } set_result_t;

  function automatic set_result_t combine(logic second, logic signed [29:0] even_sum, logic signed [29:0] odd_sum,
                                          logic signed [29:0] mirror_even_sum, logic signed [29:0] mirror_odd_sum);
    set_result_t result;
    logic signed [29:0] even_low;
    logic signed [29:0] even_mirror;
    even_low = even_sum - mirror_even_sum;
    even_mirror = even_sum + mirror_even_sum;
    result.low = scaled(second, even_low + odd_sum);
    result.high = scaled(second, even_low - odd_sum);
    result.mirror_low = scaled(second, even_mirror + mirror_odd_sum);
    result.mirror_high = scaled(second, even_mirror - mirror_odd_sum);
    return result;
  endfunction

  // first pass sets end on the high lane pair
  logic first_set;
  logic first_dual;
  logic first_hold_load;
  logic signed [27:0] first_hold_even;
  logic signed [27:0] first_hold_odd;
  set_result_t first_result;

  assign first_set = sum_valid[1] && !tag_s2[1].second && !tag_s2[1].block && tag_s2[1].pair[0];
  assign first_dual = sum_valid[0] && !tag_s2[0].second && !tag_s2[0].block;
  assign first_hold_load = sum_valid[1] && !tag_s2[1].second && !tag_s2[1].block && !tag_s2[1].pair[0];
  assign first_result = combine(1'b0, first_dual ? sum[0] : 30'(first_hold_even), first_dual ? sum[1] : 30'(first_hold_odd),
                                sum[2], sum[3]);

  // second pass sets end on the high lane pair when both run it, else on the low one
  logic second_set;
  logic second_dual;
  logic second_hold_load;
  logic signed [27:0] second_hold_even;
  logic signed [27:0] second_hold_odd;
  // only the step, size and buffer are read
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t second_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  set_result_t second_result;

  assign second_dual = sum_valid[1] && tag_s2[1].second && !tag_s2[1].block;
  assign second_tag = second_dual ? tag_s2[1] : tag_s2[0];
  assign second_set = second_dual || (sum_valid[0] && tag_s2[0].second && !tag_s2[0].block && tag_s2[0].pair[0]);
  assign second_hold_load = sum_valid[0] && tag_s2[0].second && !tag_s2[0].block && !tag_s2[0].pair[0];
  assign second_result = combine(1'b1, second_dual ? sum[0] : 30'(second_hold_even),
                                 second_dual ? sum[1] : 30'(second_hold_odd),
                                 second_dual ? sum[2] : sum[0], second_dual ? sum[3] : sum[1]);

  logic first_hold_clk;
  logic second_hold_clk;

  trq_clock_gate u_first_hold_gate (
    .clk(clk),
    .enable(first_hold_load),
    .test_enable(scan_en),
    .gated_clk(first_hold_clk)
  );

  trq_clock_gate u_second_hold_gate (
    .clk(clk),
    .enable(second_hold_load),
    .test_enable(scan_en),
    .gated_clk(second_hold_clk)
  );

  always_ff @(posedge first_hold_clk) begin
    first_hold_even <= 28'(sum[2]);
    first_hold_odd <= 28'(sum[3]);
  end

  always_ff @(posedge second_hold_clk) begin
    second_hold_even <= 28'(sum[0]);
    second_hold_odd <= 28'(sum[1]);
  end

  // First pass words. Sets 4g to 4g+3 give words g (low), N/4-1-g (high), N/8-1-g
  // (mirror low) and N/8+g (mirror high) of a column; an 8-point column has two
  // words, each half from the low and half from the mirror side.
  logic [15:0] word_low [4];
  logic [15:0] word_high [4];
  logic [15:0] word_mirror_low [4];
  logic [15:0] word_mirror_high [4];
  logic [2:0] first_item;
  logic group_end;
  logic group_eight;
  logic [7:0] group_base;
  logic [1:0] push_phase;
  logic push_eight;
  logic [7:0] push_base;
  logic [1:0] push_group;
  logic [2:0] push_group_log2_size;
  logic push_group_last;
  logic [63:0] held_mirror_low;
  logic [63:0] held_mirror_high;
  logic word_push;
  logic [63:0] push_word;
  logic [7:0] push_index;
  logic [2:0] push_log2_size;
  logic push_last;

  assign first_item = tag_s2[1].pair[3:1];
  assign group_eight = tag_s2[1].log2_size == 3'd3;
  assign group_end = first_set && (first_item[1:0] == 2'd3 || (group_eight && first_item[0]));
  assign group_base = 8'(tag_s2[1].vector) << (tag_s2[1].log2_size - 3'd2);

  // set 4g + i fills place i of the low and mirror high words, 3 - i of the others
  for (genvar place = 0; place < 4; place++) begin : g_word_place
    logic place_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] mirror_low;
    logic [15:0] mirror_high;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(first_set && first_item[1:0] == 2'(place)),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      low <= first_result.low;
      high <= first_result.high;
      mirror_low <= first_result.mirror_low;
      mirror_high <= first_result.mirror_high;
    end

    assign word_low[place] = low;
    assign word_high[3 - place] = high;
    assign word_mirror_low[3 - place] = mirror_low;
    assign word_mirror_high[place] = mirror_high;
  end

  // the group's first word leaves at once, the rest one a cycle after it
  always_ff @(posedge clk) begin
    if (rst) begin
      push_phase <= '0;
    end else if (group_end) begin
      push_phase <= 2'd1;
    end else if (push_phase == 2'd1 && push_eight) begin
      push_phase <= 2'd0;
    end else begin
      push_phase <= push_phase + {1'b0, push_phase != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      push_eight <= group_eight;
      push_base <= group_base;
      push_group <= 2'(first_item >> 2);
      push_group_log2_size <= tag_s2[1].log2_size;
      push_group_last <= tag_s2[1].last && tag_s2[1].pair == 4'((5'd1 << (tag_s2[1].log2_size - 3'd1)) - 5'd1);
    end
  end

  logic held_clk;

  trq_clock_gate u_held_gate (
    .clk(clk),
    .enable(push_phase == 2'd1 && !push_eight),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_mirror_low <= {word_mirror_low[3], word_mirror_low[2], word_mirror_low[1], word_mirror_low[0]};
    held_mirror_high <= {word_mirror_high[3], word_mirror_high[2], word_mirror_high[1], word_mirror_high[0]};
  end

  assign word_push = group_end || push_phase != 2'd0;
  assign words_pushed = word_push;

  always_comb begin
    logic [7:0] quarter;
    quarter = (8'd1 << push_group_log2_size) >> 2;
    push_log2_size = push_group_log2_size;
    push_last = 1'b0;
    case (push_phase)
      2'd1: begin
        if (push_eight) begin
          push_word = {word_high[3], word_high[2], word_mirror_high[1], word_mirror_high[0]};
        end else begin
          push_word = {word_high[3], word_high[2], word_high[1], word_high[0]};
        end
        push_index = push_base + quarter - 8'd1 - 8'(push_group);
        push_last = push_group_last && push_eight;
      end
      2'd2: begin
        push_word = held_mirror_low;
        push_index = push_base + (quarter >> 1) - 8'd1 - 8'(push_group);
      end
      2'd3: begin
        push_word = held_mirror_high;
        push_index = push_base + (quarter >> 1) + 8'(push_group);
        push_last = push_group_last;
      end
      default: begin
        if (group_eight) begin
          push_word = {word_mirror_low[3], first_result.mirror_low, first_result.low, word_low[0]};
        end else begin
          push_word = {first_result.low, word_low[2], word_low[1], word_low[0]};
        end
        push_index = group_base + 8'(first_item >> 2);
        push_log2_size = tag_s2[1].log2_size;
      end
    endcase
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
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Row buffers for the second pass. Pair q writes output q into slot q and
  // output N-1-q into slot 16 + q, so no slot depends on the size; the high
  // half is read back in reverse. There are three, because a row's middle beats
  // wait for its last set, and with two a lone second pass stalls on each drain.
  logic [15:0] row_sample [ROW_BUFFERS][32];
  logic row_enable [ROW_BUFFERS][32];
  logic [15:0] row_value [32];
  logic row_written [ROW_BUFFERS];
  logic [3:0] row_sets [ROW_BUFFERS];
  logic [2:0] row_log2_size [ROW_BUFFERS];
  logic row_beat_ready;
  logic [1:0] row_read;
  logic [2:0] row_beat;
  logic row_drained;

  always_comb begin
    logic [3:0] item;
    logic [3:0] mirror;
    item = {1'b0, second_tag.pair[3:1]};
    mirror = 4'((5'd1 << (second_tag.log2_size - 3'd1)) - 5'd1) - item;
    for (int buffer = 0; buffer < ROW_BUFFERS; buffer++) begin
      row_written[buffer] = second_set && second_tag.buffer == 2'(buffer);
    end
    for (int slot = 0; slot < 16; slot++) begin
      row_value[slot] = 4'(slot) == item ? second_result.low : second_result.mirror_low;
      row_value[16 + slot] = 4'(slot) == item ? second_result.high : second_result.mirror_high;
      for (int buffer = 0; buffer < ROW_BUFFERS; buffer++) begin
        row_enable[buffer][slot] = row_written[buffer] && (4'(slot) == item || 4'(slot) == mirror);
        row_enable[buffer][16 + slot] = row_enable[buffer][slot];
      end
    end
  end

  for (genvar buffer = 0; buffer < ROW_BUFFERS; buffer++) begin : g_row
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
        sample <= row_value[position];
      end

      assign row_sample[buffer][position] = sample;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        row_busy[buffer] <= 1'b0;
        row_sets[buffer] <= '0;
      end else begin
        if (vector_take && row_write == 2'(buffer)) begin
          row_busy[buffer] <= 1'b1;
        end else if (row_drained && row_read == 2'(buffer)) begin
          row_busy[buffer] <= 1'b0;
        end
        if (row_drained && row_read == 2'(buffer)) begin
          row_sets[buffer] <= '0;
        end else begin
          row_sets[buffer] <= row_sets[buffer] + 4'(row_written[buffer]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (vector_take && row_write == 2'(buffer)) begin
        row_log2_size[buffer] <= vector_log2_size;
      end
    end
  end

  // Beats of the row's first quarter leave as their sets come in; the rest, filled
  // from both ends of each half, wait for the last set.
  always_comb begin
    logic [4:0] quarter;
    logic [4:0] needed;
    quarter = 5'((6'd1 << row_log2_size[row_read]) >> 2);
    needed = {row_beat, 2'b0} + 5'd4;
    if (needed > quarter) begin
      needed = quarter;
    end
    row_beat_ready = row_busy[row_read] && 5'(row_sets[row_read]) >= needed;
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

  // 4x4 output block, row r of column k from group r of lane k. The first row step
  // gives rows 0 and 1 and the odd columns, the second the even columns of rows 2
  // and 3.
  logic signed [15:0] output_block [4][4];
  logic output_block_full;
  logic block_result_load;
  logic block_late_result_load;

  assign block_result_load = partial_valid[0] && tag_s1[0].block && tag_s1[0].second && !tag_s1[0].pair[0];
  assign block_late_result_load = partial_valid[0] && tag_s1[0].block && tag_s1[0].second && tag_s1[0].pair[0];

  // one clock gate for each of the two row steps
  logic block_first_clk;
  logic block_late_clk;
  logic signed [15:0] block_odd [4][2];
  logic signed [15:0] block_even_first [2][2];
  logic signed [15:0] block_even_late [2][2];

  trq_clock_gate u_block_first_gate (
    .clk(clk),
    .enable(block_result_load),
    .test_enable(scan_en),
    .gated_clk(block_first_clk)
  );

  trq_clock_gate u_block_late_gate (
    .clk(clk),
    .enable(block_late_result_load),
    .test_enable(scan_en),
    .gated_clk(block_late_clk)
  );

  always_ff @(posedge block_first_clk) begin
    for (int row = 0; row < 4; row++) begin
      block_odd[row][0] <= odd_block_result[0][row];
      block_odd[row][1] <= odd_block_result[1][row];
    end
    for (int row = 0; row < 2; row++) begin
      block_even_first[row][0] <= even_block_result[0][row];
      block_even_first[row][1] <= even_block_result[1][row];
    end
  end

  always_ff @(posedge block_late_clk) begin
    for (int row = 0; row < 2; row++) begin
      block_even_late[row][0] <= even_block_result[0][row];
      block_even_late[row][1] <= even_block_result[1][row];
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      output_block[row][1] = block_odd[row][0];
      output_block[row][3] = block_odd[row][1];
    end
    for (int row = 0; row < 2; row++) begin
      output_block[row][0] = block_even_first[row][0];
      output_block[row][2] = block_even_first[row][1];
      output_block[2 + row][0] = block_even_late[row][0];
      output_block[2 + row][2] = block_even_late[row][1];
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
      row_read <= '0;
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
        row_read <= row_read == 2'(ROW_BUFFERS - 1) ? 2'd0 : row_read + 2'd1;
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
        res_data_inverted <= ~{odd_block_result[1][0], even_block_result[1][0], odd_block_result[0][0],
                               even_block_result[0][0]};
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

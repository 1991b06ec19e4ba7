// The transpose word holds 4 samples, so the engine runs 4 samples per cycle at
// every width; a wider setting would speed up only the 4x4 passes.
/* verilator lint_off UNUSEDPARAM */
module trq_fwd_xform #(
  parameter int TRANSFORM_WIDTH = 4
) (
/* verilator lint_on UNUSEDPARAM */
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic pred_valid,
  output logic pred_ready,
  input logic pred_first,
  // sizes come from the descriptor, so the last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input logic pred_last,
  /* verilator lint_on UNUSEDSIGNAL */
  // fields that no later unit reads are dropped here
  /* verilator lint_off UNUSEDSIGNAL */
  input trq_pkg::tu_desc_t pred_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [39:0] pred_data,

  output logic coef_valid,
  input logic coef_ready,
  output logic coef_first,
  output logic coef_last,
  output trq_pkg::tu_desc_t coef_desc,
  output logic [31:0] coef_data
);

  import trq_pkg::*;

  typedef logic signed [10:0] first_operand_t;
  typedef logic signed [16:0] operand_t;

  localparam int WORD_QUEUE_DEPTH = 5;
  localparam int BEAT_QUEUE_DEPTH = 6;
  localparam int DESC_DEPTH = 4;

  // Only the fields read further on are carried: the requantizer reads the size,
  // qp_out, pass and the rounding choice, and reconstruction the plane, x from bit 2 and y bits 2 to 5.
  typedef struct packed {
    logic low_rounding;
    logic [1:0] plane;
    logic [2:0] log2_size;
    logic [11:2] x;
    logic [5:2] y;
    logic [5:0] qp_out;
    logic pass;
  } carried_t;

  function automatic logic signed [15:0] sat16(logic signed [29:0] value);
    if (value > 30'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -30'sd32768) begin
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
  logic [9:0] gather [32];
  logic gather_full;
  logic gather_block;
  logic gather_dst;
  logic [2:0] gather_log2_size;
  logic [4:0] gather_vector;
  logic gather_last;
  logic [2:0] in_log2_size;
  logic in_dst;
  logic [4:0] in_vector;
  logic [2:0] in_beat;
  logic pred_take;
  logic gather_release;
  logic [2:0] beat_log2_size;
  logic beat_dst;
  logic beat_block;
  logic beat_vector_end;
  logic gather_hit [32];
  logic gather_enable [32];
  logic block_from_beat;
  logic [9:0] gather_value [32];

  assign pred_ready = (!gather_full || gather_release) && (!pred_first || desc_count != 3'(DESC_DEPTH));
  assign pred_take = pred_valid && pred_ready;
  assign desc_push = pred_take && pred_first;

  assign beat_log2_size = pred_first ? pred_desc.log2_size : in_log2_size;
  assign beat_dst = pred_first ? (pred_desc.plane == PLANE_Y && pred_desc.log2_size == 3'd2) : in_dst;
  assign beat_block = beat_log2_size == 3'd2;

  // Element k of a vector of N is kept at k below N/2, else at 16 + N-1-k.
  // Position p below 16 then always takes lane p mod 4, and 16 + m takes lane
  // 3 - m mod 4 from beat N/4-1-m/4, so only the write enables depend on the size.
  always_comb begin
    logic [2:0] beat;
    logic [3:0] quarter;
    beat = pred_first ? 3'd0 : in_beat;
    quarter = 4'((6'd1 << beat_log2_size) >> 2);
    for (int position = 0; position < 16; position++) begin
      gather_value[position] = pred_data[10 * (position % 4) +: 10];
      if (beat_block) begin
        gather_hit[position] = beat[1:0] == 2'(position / 4);
      end else begin
        gather_hit[position] = beat == 3'(position / 4) && 3'(position / 4) < quarter[3:1];
      end
      gather_value[16 + position] = pred_data[10 * (3 - position % 4) +: 10];
      gather_hit[16 + position] = !beat_block && 3'(position / 4) < quarter[3:1]
                                  && {1'b0, beat} == quarter - 4'd1 - 4'(position / 4);
    end
  end

  always_comb begin
    logic [2:0] beat;
    beat = pred_first ? 3'd0 : in_beat;
    if (beat_block) begin
      beat_vector_end = beat == 3'd3;
    end else begin
      beat_vector_end = beat == 3'((6'd1 << beat_log2_size) >> 2) - 3'd1;
    end
  end

  for (genvar position = 0; position < 32; position++) begin : g_gather
    logic gather_clk;

    // unused positions get the first beat too, so no never-written flop reaches the engine
    assign gather_enable[position] = pred_take && (gather_hit[position]
                                     || (pred_first && (beat_block ? position >= 16
                                                     : 5'(position % 16) >= 5'((6'd1 << beat_log2_size) >> 1))));

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(gather_enable[position]),
      .test_enable(scan_en),
      .gated_clk(gather_clk)
    );

    logic [9:0] sample;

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
      if (pred_take) begin
        in_log2_size <= beat_log2_size;
        in_dst <= beat_dst;
        if (beat_vector_end) begin
          in_beat <= '0;
          in_vector <= (pred_first ? 5'd0 : in_vector) + 5'd1;
        end else begin
          in_beat <= (pred_first ? 3'd0 : in_beat) + 3'd1;
          in_vector <= pred_first ? 5'd0 : in_vector;
        end
      end
      if (pred_take && beat_vector_end && !(block_start && !gather_full)) begin
        gather_full <= 1'b1;
      end else if (gather_release) begin
        gather_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pred_take && beat_vector_end) begin
      gather_block <= beat_block;
      gather_dst <= beat_dst;
      gather_log2_size <= beat_log2_size;
      gather_vector <= pred_first ? 5'd0 : in_vector;
      gather_last <= beat_block || (pred_first ? 5'd0 : in_vector) == 5'((6'd1 << beat_log2_size) - 6'd1);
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
  logic block_busy;
  logic block_early_done;
  logic block_columns_busy;
  logic block_step_run;
  logic [1:0] block_step_count;
  logic block_dst;
  logic output_block_reserved;
  logic [2:0] open_units;
  logic [3:0] words_in_flight;
  logic [3:0] beats_in_flight;
  logic [3:0] word_queue_count;
  logic [3:0] beat_queue_count;

  // transpose memory side
  logic vector_valid;
  logic [15:0] vector_sample [32];
  logic [4:0] vector_index;
  logic vector_last;
  logic [2:0] vector_log2_size;
  logic vector_take;

  // block results, shifted and saturated
  logic signed [15:0] even_block_result [2][2];
  logic signed [15:0] odd_block_result [2][4];

  // stage tags, one set per lane pair
  typedef struct packed {
    logic valid;
    logic second;
    logic block;
    logic [1:0] step;
    logic [3:0] pair;
    logic [2:0] log2_size;
    logic [4:0] vector;
    logic last;
  } tag_t;

  tag_t tag_issue [2];
  tag_t tag_s0 [2];
  tag_t tag_s1 [2];
  tag_t tag_s2 [2];
  tag_t tag_s3 [2];

  // pass selection
  logic first_has;
  logic first_new;
  logic [3:0] first_pair;
  logic [2:0] first_log2_size;
  logic first_two;
  logic first_credit;
  logic first_go;
  logic second_has;
  logic second_new;
  logic [3:0] second_pair;
  logic second_credit;
  logic second_go;
  logic block_early;
  logic block_start;
  logic block_step;
  logic [1:0] block_step_index;
  logic early_from_beat;
  logic early_ready;
  logic engine_idle;
  logic early_arrival;
  logic late_arrival;
  logic late_engine;
  logic column_arrival;
  logic first_on_low;
  logic first_on_high;
  logic [1:0] first_pairs;

  assign first_new = !v1_active && gather_full && !gather_block;
  assign first_has = (v1_active || first_new) && !block_busy;
  assign first_pair = v1_active ? v1_pair : 4'd0;
  assign first_log2_size = v1_active ? v1_log2_size : gather_log2_size;
  assign first_two = first_pair != first_last_pair;
  assign first_credit = 5'(word_queue_count) + 5'(words_in_flight) + 5'd1 <= 5'(WORD_QUEUE_DEPTH);
  assign first_go = first_has && first_credit;

  assign second_new = !v2_active && vector_valid;
  assign second_has = (v2_active || second_new) && !block_busy && !block_columns_busy;
  assign second_pair = v2_active ? v2_pair : 4'd0;
  assign second_credit = 5'(beat_queue_count) + 5'(beats_in_flight) + 5'd1 <= 5'(BEAT_QUEUE_DEPTH);
  assign second_go = second_has && second_credit;

  // A 4x4 block runs rows 0 to 2 as soon as row 2 is in (early), then row 3 in the
  // cycle it arrives (late), reading the arriving beat around the gather. Its
  // columns then take four steps on the low lane pair, the first issued while row 3
  // is still in the engine, so that its operand choice takes row 3 as it arrives.
  assign engine_idle = open_units == 0 && !block_busy && !block_columns_busy;
  assign early_from_beat = pred_valid && !gather_full && !pred_first && beat_block && in_beat == 3'd2;
  assign early_ready = !block_early_done && ((gather_full && gather_block) || early_from_beat
                                             || (!gather_full && in_log2_size == 3'd2 && in_beat == 3'd3));
  assign block_early = early_ready && engine_idle;
  assign block_from_beat = pred_valid && !gather_full && (!pred_first || desc_count != 3'(DESC_DEPTH)) && beat_vector_end && beat_block;
  assign block_start = block_early_done && !output_block_reserved && (gather_full ? gather_block : block_from_beat);

  assign early_arrival = partial_valid[0] && tag_s2[0].block && !tag_s2[0].second && tag_s2[0].step == 2'd0;
  assign late_arrival = partial_valid[0] && tag_s2[0].block && !tag_s2[0].second && tag_s2[0].step == 2'd1;
  assign column_arrival = partial_valid[0] && tag_s2[0].block && tag_s2[0].second;
  assign late_engine = tag_s1[0].valid && tag_s1[0].block && !tag_s1[0].second && tag_s1[0].step == 2'd1;
  assign block_step = late_engine || block_step_run;
  assign block_step_index = late_engine ? 2'd0 : block_step_count;

  // the second pass owns the low lane pair; the first pass takes both when alone
  assign first_on_low = first_go && !second_go && first_two && !block_columns_busy;
  assign first_on_high = first_go;
  assign first_pairs = first_on_low ? 2'd2 : {1'b0, first_go};

  assign gather_release = (first_go && first_new) || block_start;
  assign vector_take = second_go && second_new;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      tag_issue[pair] = '0;
    end
    if (block_early || block_start) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_issue[pair].valid = 1'b1;
        tag_issue[pair].block = 1'b1;
        tag_issue[pair].step = {1'b0, block_start};
        tag_issue[pair].log2_size = 3'd2;
        tag_issue[pair].last = 1'b1;
      end
    end else begin
      if (block_step) begin
        tag_issue[0].valid = 1'b1;
        tag_issue[0].second = 1'b1;
        tag_issue[0].block = 1'b1;
        tag_issue[0].step = block_step_index;
        tag_issue[0].log2_size = 3'd2;
        tag_issue[0].last = 1'b1;
      end
      if (second_go) begin
        tag_issue[0].valid = 1'b1;
        tag_issue[0].second = 1'b1;
        tag_issue[0].pair = second_pair;
        tag_issue[0].log2_size = v2_active ? v2_log2_size : vector_log2_size;
        tag_issue[0].vector = v2_active ? v2_vector : vector_index;
        tag_issue[0].last = v2_active ? v2_last : vector_last;
      end
      if (first_on_low) begin
        tag_issue[0].valid = 1'b1;
        tag_issue[0].pair = first_pair;
        tag_issue[0].log2_size = first_log2_size;
        tag_issue[0].vector = v1_active ? v1_vector : gather_vector;
        tag_issue[0].last = v1_active ? v1_last : gather_last;
      end
      if (first_on_high) begin
        tag_issue[1].valid = 1'b1;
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
  logic [3:0] first_last_pair;
  logic [3:0] first_next_pair;
  logic [1:0] new_words;
  logic word_push;
  logic beat_push;
  logic beat_pop;

  assign first_next_pair = first_pair + 4'(first_pairs);
  assign first_last_pair = 4'((5'd1 << (first_log2_size - 3'd1)) - 5'd1);
  assign first_end = first_go && (first_on_low ? first_pair + 4'd1 : first_pair) == first_last_pair;
  assign second_end = second_go && second_pair == 4'((5'd1 << ((v2_active ? v2_log2_size : vector_log2_size) - 3'd1)) - 5'd1);
  assign new_words = (first_on_low || (first_go && first_pair[0])) ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_active <= 1'b0;
      v2_active <= 1'b0;
      block_busy <= 1'b0;
      block_early_done <= 1'b0;
      block_columns_busy <= 1'b0;
      block_step_run <= 1'b0;
      open_units <= '0;
      words_in_flight <= '0;
      beats_in_flight <= '0;
    end else begin
      if (first_go) begin
        v1_active <= !first_end;
        v1_pair <= first_next_pair;
        if (first_new) begin
          v1_log2_size <= gather_log2_size;
          v1_vector <= gather_vector;
          v1_last <= gather_last;
        end
      end
      if (second_go) begin
        v2_active <= !second_end;
        v2_pair <= second_pair + 4'd1;
        if (second_new) begin
          v2_log2_size <= vector_log2_size;
          v2_vector <= vector_index;
          v2_last <= vector_last;
        end
      end
      // both lane pairs are held from the early rows to the late row, the low pair
      // from then on until the last column step
      if (block_early) begin
        block_busy <= 1'b1;
        block_early_done <= 1'b1;
      end else if (block_start) begin
        block_busy <= 1'b0;
        block_early_done <= 1'b0;
      end
      if (block_start) begin
        block_columns_busy <= 1'b1;
      end else if (block_step_run && block_step_count == 2'd3) begin
        block_columns_busy <= 1'b0;
      end
      if (late_engine) begin
        block_step_run <= 1'b1;
        block_step_count <= 2'd1;
      end else if (block_step_run) begin
        block_step_run <= block_step_count != 2'd3;
        block_step_count <= block_step_count + 2'd1;
      end
      open_units <= open_units
                   + 3'(first_go && first_new && gather_vector == 5'd0)
                   - 3'(second_end && (v2_active ? v2_last : vector_last));
      words_in_flight <= words_in_flight + 4'(new_words) - 4'(word_push);
      beats_in_flight <= beats_in_flight + 4'(second_go) - 4'(beat_push);
    end
  end

  always_ff @(posedge clk) begin
    if (block_early) begin
      block_dst <= gather_full ? gather_dst : in_dst;
    end
  end

  // coefficients
  logic signed [7:0] table_even [2][8];
  logic signed [7:0] table_odd [2][16];
  logic signed [7:0] even_coef_s1 [2][8];
  logic signed [7:0] odd_coef_s1 [2][16];
  logic operand_clk [2];

  // The table reads the stage-0 tag, so the coefficients reach the engine with the
  // operands. Only a block reads the destination, and block_dst holds it until the
  // next block is issued, which is after the last column step has left stage 0.
  for (genvar pair = 0; pair < 2; pair++) begin : g_table
    trq_xform_coef #(
      .INVERSE(1'b0),
      .SIDE(1'(pair)),
      .EVEN_TAPS(8)
    ) u_coef (
      .block(tag_s0[pair].block),
      .second(tag_s0[pair].second),
      .step(tag_s0[pair].step),
      .dst(block_dst),
      .log2_size(tag_s0[pair].log2_size),
      .index(tag_s0[pair].pair),
      .even_coef(table_even[pair]),
      .odd_coef(table_odd[pair])
    );

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(tag_s0[pair].valid),
      .test_enable(scan_en),
      .gated_clk(operand_clk[pair])
    );

    logic signed [7:0] even_coef [8];
    logic signed [7:0] odd_coef [16];

    // held as the complement, like the operands below
    always_ff @(posedge operand_clk[pair]) begin
      for (int tap = 0; tap < 8; tap++) begin
        even_coef[tap] <= ~table_even[pair][tap];
      end
      for (int tap = 0; tap < 16; tap++) begin
        odd_coef[tap] <= ~table_odd[pair][tap];
      end
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_even
      assign even_coef_s1[pair][tap] = ~even_coef[tap];
    end

    for (genvar tap = 0; tap < 16; tap++) begin : g_odd
      assign odd_coef_s1[pair][tap] = ~odd_coef[tap];
    end
  end

  // Vector registers. The even half of a vector is kept as the N/4 sums (taps 0-7)
  // and differences (taps 8-15) of its mirrored elements, so an even lane needs only
  // 8 taps: sums for outputs 4k, differences for outputs 4k + 2.
  typedef logic signed [11:0] first_even_t;
  typedef logic signed [10:0] first_odd_t;
  typedef logic signed [17:0] second_even_t;
  typedef logic signed [16:0] second_odd_t;

  first_even_t v1_even [16];
  first_odd_t v1_odd [16];
  second_even_t v2_even [16];
  second_odd_t v2_odd [16];
  first_even_t v1_even_next [16];
  first_odd_t v1_odd_next [16];
  second_even_t v2_even_next [16];
  second_odd_t v2_odd_next [16];
  logic v1_load;
  logic [9:0] gather_view [16];

  // rows 0 to 2 go early and row 3 late, each maybe arriving in this cycle
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      gather_view[position] = (pred_valid && !gather_full && gather_hit[position]) ? gather_value[position]
                                                                                   : gather[position];
    end
  end

  // Mirror of element i of the even half, N/2 - 1 - i. Taps from N/4 on get
  // coefficient 0, so elements 4 to 7 pair as for N = 32 and elements 2 and 3 as for
  // N = 16 at any size, which keeps most pairs fixed.
  function automatic logic [3:0] mirror(logic [2:0] log2_size, int index);
    if (index >= 4 || log2_size == 3'd5) begin
      return 4'(15 - index);
    end
    if (index >= 2 || log2_size == 3'd4) begin
      return 4'(7 - index);
    end
    return 4'(3 - index);
  endfunction

  // Rows of the block's first pass, as they sit in the lanes: the odd lanes hold rows
  // 0 and 1, the even lanes row 2 (early) or row 3 (late).
  logic block_rows_arrival;
  logic signed [15:0] block_intermediate [4][4];

  assign block_rows_arrival = early_arrival || late_arrival;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      block_intermediate[0][column] = odd_block_result[column / 2][column % 2];
      block_intermediate[1][column] = odd_block_result[column / 2][2 + column % 2];
      block_intermediate[2][column] = even_block_result[column / 2][column % 2];
      block_intermediate[3][column] = even_block_result[column / 2][column % 2];
    end
  end

  always_comb begin
    first_even_t even_first [16];
    second_even_t even_second [16];
    for (int index = 0; index < 16; index++) begin
      even_first[index] = first_even_t'($signed(gather[index])) + first_even_t'($signed(gather[16 + index]));
      even_second[index] = second_even_t'($signed(vector_sample[index])) + second_even_t'($signed(vector_sample[16 + index]));
    end
    for (int index = 0; index < 8; index++) begin
      first_even_t mirror_first;
      second_even_t mirror_second;
      mirror_first = even_first[mirror(gather_log2_size, index)];
      mirror_second = even_second[mirror(vector_log2_size, index)];
      if (block_early) begin
        v1_even_next[index] = first_even_t'($signed(gather_view[8 + index % 4]));
      end else if (block_start) begin
        v1_even_next[index] = first_even_t'($signed(gather_view[12 + index % 4]));
      end else begin
        v1_even_next[index] = even_first[index] + mirror_first;
      end
      v1_even_next[8 + index] = even_first[index] - mirror_first;
      if (block_rows_arrival) begin
        v2_even_next[index] = second_even_t'(block_intermediate[index % 4][index / 4]);
      end else begin
        v2_even_next[index] = even_second[index] + mirror_second;
      end
      v2_even_next[8 + index] = even_second[index] - mirror_second;
    end
    for (int index = 0; index < 16; index++) begin
      if (block_early || block_start) begin
        v1_odd_next[index] = first_odd_t'($signed(gather_view[4 * (index / 8) + index % 4]));
      end else begin
        v1_odd_next[index] = first_odd_t'($signed(gather[index])) - first_odd_t'($signed(gather[16 + index]));
      end
      if (block_rows_arrival) begin
        v2_odd_next[index] = second_odd_t'(block_intermediate[index % 4][index / 4]);
      end else begin
        v2_odd_next[index] = second_odd_t'($signed(vector_sample[index])) - second_odd_t'($signed(vector_sample[16 + index]));
      end
    end
  end

  assign v1_load = (first_go && first_new) || block_early || block_start;

  logic v1_clk;

  trq_clock_gate u_v1_gate (
    .clk(clk),
    .enable(v1_load),
    .test_enable(scan_en),
    .gated_clk(v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    v1_even <= v1_even_next;
    v1_odd <= v1_odd_next;
  end

  // The block loads rows 0 to 2 of its intermediate on the early arrival and row 3
  // on the late one, so the taps of each row index have a clock gate of their own.
  logic v2_row_clk [4];
  logic v2_difference_clk;

  for (genvar row = 0; row < 4; row++) begin : g_v2_row
    trq_clock_gate u_gate (
      .clk(clk),
      .enable(vector_take || (row == 3 ? late_arrival : early_arrival)),
      .test_enable(scan_en),
      .gated_clk(v2_row_clk[row])
    );

  end

  trq_clock_gate u_v2_difference_gate (
    .clk(clk),
    .enable(vector_take),
    .test_enable(scan_en),
    .gated_clk(v2_difference_clk)
  );

  // Each tap is a register of its own, so no tool takes the taps for a memory with several write clocks.
  for (genvar index = 0; index < 16; index++) begin : g_v2_odd
    second_odd_t value;

    always_ff @(posedge v2_row_clk[index % 4]) begin
      value <= v2_odd_next[index];
    end

    assign v2_odd[index] = value;
  end

  for (genvar index = 0; index < 16; index++) begin : g_v2_even
    second_even_t value;

    if (index < 8) begin : g_row
      always_ff @(posedge v2_row_clk[index % 4]) begin
        value <= v2_even_next[index];
      end
    end else begin : g_difference
      always_ff @(posedge v2_difference_clk) begin
        value <= v2_even_next[index];
      end
    end

    assign v2_even[index] = value;
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int pair = 0; pair < 2; pair++) begin
        tag_s0[pair] <= '0;
        tag_s1[pair] <= '0;
        tag_s2[pair] <= '0;
        tag_s3[pair] <= '0;
      end
    end else begin
      tag_s0 <= tag_issue;
      tag_s1 <= tag_s0;
      tag_s2 <= tag_s1;
      tag_s3 <= tag_s2;
    end
  end

  // Operand choices in stage 0, registered for the engine. The high lane pair only
  // ever runs the first pass. The operand registers hold the complement, because
  // the scan flops have only an inverted output and a true copy would cost an
  // inverter per bit.
  logic low_second;
  logic [3:0] low_select;
  logic low_difference;
  logic high_difference;
  second_even_t low_even_s1 [8];
  second_odd_t low_odd_s1 [16];
  first_even_t high_even_s1 [8];
  first_odd_t high_odd_s1 [16];

  assign low_second = tag_s0[0].second;
  assign low_select = 4'd1 << {low_second, low_difference};
  assign low_difference = !tag_s0[0].block && tag_s0[0].pair[0];
  assign high_difference = !tag_s0[1].block && tag_s0[1].pair[0];

  // row 3 of a block reaches its first column step straight from the engine
  always_ff @(posedge operand_clk[0]) begin
    for (int tap = 0; tap < 8; tap++) begin
      if (late_arrival && tap % 4 == 3) begin
        low_even_s1[tap] <= ~second_even_t'(block_intermediate[3][tap / 4]);
      end else begin
        low_even_s1[tap] <= ~(({18{low_select[0]}} & 18'(v1_even[tap]))
                            | ({18{low_select[1]}} & 18'(v1_even[8 + tap]))
                            | ({18{low_select[2]}} & 18'(v2_even[tap]))
                            | ({18{low_select[3]}} & 18'(v2_even[8 + tap])));
      end
    end
    for (int tap = 0; tap < 16; tap++) begin
      if (late_arrival && tap % 4 == 3) begin
        low_odd_s1[tap] <= ~second_odd_t'(block_intermediate[3][tap / 4]);
      end else begin
        low_odd_s1[tap] <= ~(low_second ? v2_odd[tap] : second_odd_t'(v1_odd[tap]));
      end
    end
  end

  always_ff @(posedge operand_clk[1]) begin
    for (int tap = 0; tap < 8; tap++) begin
      high_even_s1[tap] <= ~(high_difference ? v1_even[8 + tap] : v1_even[tap]);
    end
    for (int tap = 0; tap < 16; tap++) begin
      high_odd_s1[tap] <= ~v1_odd[tap];
    end
  end

  // block rounding of the partial sums, 1 in the first pass and 128 in the second
  logic signed [27:0] round_partial [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      round_partial[lane] = '0;
      round_partial[lane][7] = tag_s1[lane / 2].block && tag_s1[lane / 2].second;
      round_partial[lane][0] = tag_s1[lane / 2].block && !tag_s1[lane / 2].second;
    end
  end

  // engine
  logic signed [17:0] even_operand [2][8];
  logic signed [17:0] odd_operand [2][16];
  logic signed [29:0] round_sum [4];
  // block passes always hold the low lane pair, so its valid alone marks them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] partial_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [27:0] even_partial [2][2];
  logic signed [27:0] odd_partial [2][4];
  logic [1:0] sum_valid;
  logic signed [29:0] sum [4];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      even_operand[0][tap] = 18'(~low_even_s1[tap]);
      even_operand[1][tap] = 18'(~high_even_s1[tap]);
    end
    for (int tap = 0; tap < 16; tap++) begin
      odd_operand[0][tap] = 18'(~low_odd_s1[tap]);
      odd_operand[1][tap] = 18'(~high_odd_s1[tap]);
    end
  end

  function automatic logic [3:0] shift_of(logic block, logic second, logic [2:0] log2_size);
    if (block) begin
      return second ? 4'd8 : 4'd1;
    end
    return second ? 4'(log2_size) + 4'd6 : 4'(log2_size) - 4'd1;
  endfunction

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      round_sum[2 * pair] = tag_s2[pair].block ? 30'sd0 : 30'sd1 <<< (shift_of(tag_s2[pair].block, tag_s2[pair].second, tag_s2[pair].log2_size) - 4'd1);
      round_sum[2 * pair + 1] = round_sum[2 * pair];
    end
  end

  trq_xform_engine #(
    .EVEN_TAPS(8),
    .LOW_EVEN_WIDTH(18),
    .LOW_ODD_WIDTH(17),
    .HIGH_EVEN_WIDTH(12),
    .HIGH_ODD_WIDTH(11),
    .RECODED_LANES(4'b1111)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue({tag_s1[1].valid, tag_s1[0].valid}),
    .even_operand(even_operand),
    .odd_operand(odd_operand),
    .even_coef(even_coef_s1),
    .odd_coef(odd_coef_s1),
    .round_partial(round_partial),
    .round_sum(round_sum),
    .partial_valid(partial_valid),
    .even_partial(even_partial),
    .odd_partial(odd_partial),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  // block results
  always_comb begin
    logic [3:0] shift;
    shift = shift_of(1'b1, tag_s2[0].second, 3'd2);
    for (int pair = 0; pair < 2; pair++) begin
      for (int group = 0; group < 2; group++) begin
        even_block_result[pair][group] = sat16(30'(even_partial[pair][group] >>> shift));
      end
      for (int group = 0; group < 4; group++) begin
        odd_block_result[pair][group] = sat16(30'(odd_partial[pair][group] >>> shift));
      end
    end
  end

  // normal results
  logic signed [15:0] lane_result [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_result[lane] = sat16(sum[lane] >>> shift_of(1'b0, tag_s3[lane / 2].second, tag_s3[lane / 2].log2_size));
    end
  end

  // first pass words
  logic [31:0] word_hold;
  logic [63:0] push_word;
  logic [7:0] push_index;
  logic [2:0] push_log2_size;
  logic push_last;
  logic first_low;
  logic first_high;
  logic [3:0] first_tag_pair;
  logic [2:0] first_tag_log2_size;
  logic [4:0] first_tag_vector;
  logic first_tag_last;
  logic [31:0] first_value;
  logic [31:0] second_value;

  assign first_low = sum_valid[0] && !tag_s3[0].second && !tag_s3[0].block;
  assign first_high = sum_valid[1] && !tag_s3[1].second && !tag_s3[1].block;
  assign first_tag_pair = first_low ? tag_s3[0].pair : tag_s3[1].pair;
  assign first_tag_log2_size = first_low ? tag_s3[0].log2_size : tag_s3[1].log2_size;
  assign first_tag_vector = first_low ? tag_s3[0].vector : tag_s3[1].vector;
  assign first_tag_last = first_low ? tag_s3[0].last : tag_s3[1].last;
  assign first_value = first_low ? {lane_result[1], lane_result[0]} : {lane_result[3], lane_result[2]};
  assign second_value = {lane_result[3], lane_result[2]};

  always_comb begin
    logic [3:0] word_pair;
    word_push = 1'b0;
    push_word = {second_value, first_value};
    word_pair = first_tag_pair;
    if (first_low && first_high) begin
      word_push = 1'b1;
      if (first_tag_pair[0]) begin
        push_word = {first_value, word_hold};
      end
    end else if (first_low || first_high) begin
      word_push = first_tag_pair[0];
      push_word = {first_value, word_hold};
    end
    push_log2_size = first_tag_log2_size;
    push_index = (8'(first_tag_vector) << (first_tag_log2_size - 3'd2)) + 8'(word_pair >> 1);
    push_last = first_tag_last && word_pair[3:1] == 3'((5'd1 << (first_tag_log2_size - 3'd2)) - 5'd1);
  end

  logic hold_load;
  logic hold_clk;

  assign hold_load = (first_low && first_high) ? first_tag_pair[0] : (first_low || first_high) && !first_tag_pair[0];

  trq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    word_hold <= (first_low && first_high) ? second_value : first_value;
  end

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  trq_xform_tpose #(
    .INVERSE(1'b0),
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

  // Second pass beats. The queue, the descriptors and the output data are held
  // inverted, because the scan flops have only an inverted output and a true copy
  // would cost an inverter per bit.
  logic [31:0] beat_queue [BEAT_QUEUE_DEPTH];
  logic [$clog2(BEAT_QUEUE_DEPTH) - 1:0] beat_head;
  logic [$clog2(BEAT_QUEUE_DEPTH) - 1:0] beat_tail;

  assign beat_push = sum_valid[0] && tag_s3[0].second && !tag_s3[0].block;

  // a clock gate per entry, which keeps a hold choice off every bit
  for (genvar entry = 0; entry < BEAT_QUEUE_DEPTH; entry++) begin : g_beat_entry
    logic entry_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(beat_push && beat_tail == $bits(beat_tail)'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk) begin
      word <= ~{lane_result[1], lane_result[0]};
    end

    assign beat_queue[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_queue_count <= '0;
    end else begin
      if (beat_push) begin
        beat_tail <= beat_tail == $bits(beat_tail)'(BEAT_QUEUE_DEPTH - 1) ? '0 : beat_tail + 1'b1;
      end
      if (beat_pop) begin
        beat_head <= beat_head == $bits(beat_head)'(BEAT_QUEUE_DEPTH - 1) ? '0 : beat_head + 1'b1;
      end
      beat_queue_count <= beat_queue_count + 4'(beat_push) - 4'(beat_pop);
    end
  end

  // 4x4 output block, F[v][u] at [u][v]. Column steps 0 and 1 bring outputs 0-1 and
  // 2-3 of columns 0 and 1, step s output s of columns 2 and 3.
  logic signed [15:0] output_block [4][4];
  logic [2:0] steps_arrived;
  logic beat_half;
  logic [1:0] beat_column;
  logic beat_stored;
  logic beat_arriving;
  logic [31:0] arriving_beat;
  logic [31:0] stored_beat;

  logic output_step_clk [4];

  for (genvar step = 0; step < 4; step++) begin : g_output_step
    trq_clock_gate u_gate (
      .clk(clk),
      .enable(column_arrival && tag_s2[0].step == 2'(step)),
      .test_enable(scan_en),
      .gated_clk(output_step_clk[step])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_output_column
    for (genvar row = 0; row < 4; row++) begin : g_output_row
      localparam int STEP = column < 2 ? row / 2 : row;

      logic signed [15:0] value;

      if (column < 2 && row % 2 == 1) begin : g_even
        always_ff @(posedge output_step_clk[STEP]) begin
          value <= even_block_result[0][column];
        end
      end else begin : g_odd
        always_ff @(posedge output_step_clk[STEP]) begin
          value <= odd_block_result[0][column];
        end
      end

      assign output_block[column][row] = value;
    end
  end

  // the first two beats may leave straight from the engine in the cycle they arrive
  assign beat_half = out_beat[0];
  assign beat_column = out_beat[2:1];
  assign beat_stored = beat_column[1] ? steps_arrived > {1'b0, beat_half, 1'b1} : steps_arrived > {2'b0, beat_half};
  assign beat_arriving = column_arrival && beat_column == 2'd0 && tag_s2[0].step == {1'b0, beat_half};
  assign arriving_beat = {even_block_result[0][0], odd_block_result[0][0]};
  assign stored_beat = {output_block[beat_column][2 * beat_half + 1], output_block[beat_column][2 * beat_half]};

  // output register
  logic [8:0] out_beat;
  logic [8:0] out_beats;
  logic out_load;
  logic head_block;
  logic source_ready;
  logic block_drained;
  carried_t head_desc;
  carried_t coef_desc_inverted;
  carried_t out_desc;
  logic [31:0] coef_data_inverted;

  assign out_desc = ~coef_desc_inverted;

  always_comb begin
    coef_desc = '0;
    coef_desc.plane = out_desc.plane;
    coef_desc.log2_size = out_desc.log2_size;
    coef_desc.x[11:2] = out_desc.x;
    coef_desc.y[5:2] = out_desc.y;
    coef_desc.qp_out = out_desc.qp_out;
    coef_desc.pass = out_desc.pass;
    coef_desc.low_rounding = out_desc.low_rounding;
  end

  assign coef_data = ~coef_data_inverted;

  assign head_desc = ~desc_queue[desc_head];
  assign head_block = head_desc.log2_size == 3'd2;
  assign out_beats = 9'((11'd1 << {head_desc.log2_size, 1'b0}) >> 1);
  assign source_ready = desc_count != 0 && (head_block ? beat_stored || beat_arriving : beat_queue_count != 0);
  assign out_load = source_ready && (!coef_valid || coef_ready);
  assign beat_pop = out_load && !head_block;
  assign desc_pop = out_load && out_beat == out_beats - 9'd1;
  assign block_drained = out_load && head_block && out_beat == 9'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      out_beat <= '0;
      steps_arrived <= '0;
      output_block_reserved <= 1'b0;
    end else begin
      if (out_load) begin
        coef_valid <= 1'b1;
      end else if (coef_ready) begin
        coef_valid <= 1'b0;
      end
      if (out_load) begin
        out_beat <= desc_pop ? 9'd0 : out_beat + 9'd1;
      end
      if (block_drained) begin
        steps_arrived <= '0;
      end else if (column_arrival) begin
        steps_arrived <= steps_arrived + 3'd1;
      end
      if (block_start) begin
        output_block_reserved <= 1'b1;
      end else if (block_drained) begin
        output_block_reserved <= 1'b0;
      end
    end
  end

  logic out_clk;

  trq_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    coef_first <= out_beat == 9'd0;
    coef_last <= desc_pop;
    coef_desc_inverted <= ~head_desc;
    if (head_block) begin
      coef_data_inverted <= ~(beat_stored ? stored_beat : arriving_beat);
    end else begin
      coef_data_inverted <= beat_queue[beat_head];
    end
  end

  // descriptor queue, inverted like the beat queue, with a clock gate per entry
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
      word <= ~{pred_desc.low_rounding, pred_desc.plane, pred_desc.log2_size, pred_desc.x[11:2], pred_desc.y[5:2],
                pred_desc.qp_out, pred_desc.pass};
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

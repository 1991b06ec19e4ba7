module trq_requant
  import trq_pkg::*;
(
  input logic clk,
  input logic core_rst,
  input logic scan_en,

  input logic coef_valid,
  output logic coef_ready,
  input logic coef_first,
  input logic coef_last,
  input tu_desc_t coef_desc,
  input logic [31:0] coef_data,

  output logic lvl_rd_req,
  output logic [7:0] lvl_rd_addr,
  input logic lvl_rd_gnt,
  input logic [63:0] lvl_rd_data,

  input logic tuok_valid,
  output logic tuok_ready,
  input logic tuok_bad,
  input logic [5:0] tuok_qp,
  input logic [2:0] tuok_log2_size,
  input logic tuok_pass,

  output logic lvl_valid,
  input logic lvl_ready,
  output logic lvl_last,
  output logic lvl_tu_bad,
  output logic [31:0] lvl_data,

  output logic dres_valid,
  input logic dres_ready,
  output logic dres_first,
  output logic dres_last,
  output tu_desc_t dres_desc,
  output logic [31:0] dres_data
);

  localparam int PAIR_DEPTH = 8;
  localparam int LVL_DEPTH = 8;
  // The residual queue holds the six stages in flight and still takes a stall of the inverse
  // transform's input of eight cycles, which happens once in each 32x32 block after 16x16 ones.
  localparam int DRES_DEPTH = 14;
  localparam int DESC_DEPTH = 2;

  function automatic logic [6:0] level_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 7'd40;
      3'd1: return 7'd45;
      3'd2: return 7'd51;
      3'd3: return 7'd57;
      3'd4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // levelScale less 64 as one-hot signed digits. Bits 0 and 1 are +1 and -1 at weight 1, bits 2 to 4
  // are +1, -1 and -2 at weight 4, and bits 5 and 6 are +1 and -1 at weight 16.
  function automatic logic [6:0] level_digits(input logic [2:0] rem);
    case (rem)
      3'd0: return 7'b1010000;
      3'd1: return 7'b1001001;
      3'd2: return 7'b1000110;
      3'd3: return 7'b0010001;
      3'd4: return 7'b0000000;
      default: return 7'b0110000;
    endcase
  endfunction

  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 15'd26214;
      3'd1: return 15'd23302;
      3'd2: return 15'd20560;
      3'd3: return 15'd18396;
      3'd4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  // rounded shift of a dequantized product by 7 + log2N - 1 - qp/6, as the clipped value and its rounding bit
  function automatic logic [16:0] scale_parts(input logic signed [22:0] product, input logic [3:0] shift);
    logic signed [29:0] wide;
    logic signed [29:0] shifted;
    logic round;
    wide = {product, 7'd0};
    shifted = wide >>> shift;
    round = shift != 4'd0 && wide[4'(shift - 4'd1)];
    if (shifted[29:15] != {15{shifted[15]}}) begin
      return {1'b0, shifted[29] ? 16'h8000 : 16'h7fff};
    end
    return {round && shifted[15:0] != 16'h7fff, shifted[15:0]};
  endfunction

  function automatic logic [61:0] carry_save(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [15:0] sat16(input logic [16:0] sum);
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  // level prefetch
  logic read_active;
  logic [7:0] read_addr;
  logic [8:0] words_left;
  logic [6:0] read_scale;
  logic [3:0] read_shift;
  logic read_bad;
  logic read_gap;
  logic [4:0] pair_credit;
  logic read_issue;
  logic [5:0] tuok_qp_div;

  assign tuok_qp_div = tuok_qp / 6'd6;
  assign tuok_ready = !read_active;
  assign read_issue = read_active && !read_gap && pair_credit <= 5'(PAIR_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_active <= 1'b0;
      words_left <= '0;
      lvl_rd_req <= 1'b0;
      lvl_rd_addr <= '0;
      read_addr <= '0;
      read_gap <= 1'b0;
    end else begin
      lvl_rd_req <= read_issue;
      read_gap <= read_issue;
      if (read_issue) begin
        lvl_rd_addr <= read_addr;
        read_addr <= read_addr + 8'd1;
        words_left <= words_left - 9'd1;
        read_active <= words_left != 9'd1;
      end else if (tuok_valid && tuok_ready) begin
        read_active <= 1'b1;
        words_left <= 9'd1 << (2 * tuok_log2_size - 2);
      end
    end
  end

  // pass keeps the level and a bad TU reads as zero
  logic read_clk;

  trq_clock_gate u_read_gate (
    .clk(clk),
    .enable(tuok_valid && tuok_ready),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bad <= tuok_bad;
    if (tuok_pass) begin
      read_scale <= tuok_bad ? 7'd0 : 7'd1;
      read_shift <= 4'd7;
    end else begin
      read_scale <= tuok_bad ? 7'd0 : level_scale(3'(tuok_qp - tuok_qp_div * 6'd6));
      read_shift <= 4'(4'd6 + {1'b0, tuok_log2_size} - tuok_qp_div[3:0]);
    end
  end

  // read data
  logic pending_valid;
  logic [11:0] pending_side;
  logic word_valid;
  logic [11:0] word_side;
  logic [63:0] word;
  logic word_high;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
      word_valid <= 1'b0;
      word_high <= 1'b0;
    end else begin
      pending_valid <= lvl_rd_req && lvl_rd_gnt;
      word_valid <= pending_valid;
      word_high <= word_valid && !word_high;
    end
  end

  // the high half loads only with a new word, the low half also shifts the high half down
  logic word_high_clk;
  logic word_low_clk;

  trq_clock_gate u_word_high_gate (
    .clk(clk),
    .enable(pending_valid),
    .test_enable(scan_en),
    .gated_clk(word_high_clk)
  );

  trq_clock_gate u_word_low_gate (
    .clk(clk),
    .enable(pending_valid || word_valid),
    .test_enable(scan_en),
    .gated_clk(word_low_clk)
  );

  always_ff @(posedge clk) begin
    pending_side <= {read_bad, read_scale, read_shift};
  end

  always_ff @(posedge word_high_clk) begin
    word[63:32] <= lvl_rd_data[63:32];
    word_side <= pending_side;
  end

  always_ff @(posedge word_low_clk) begin
    word[31:0] <= pending_valid ? lvl_rd_data[31:0] : word[63:32];
  end

  // level dequantization
  // the product is taken in two parts and added a stage later, since this side runs ahead of the coefficients
  logic partial_valid;
  logic partial_bad;
  logic [3:0] partial_shift;
  logic signed [19:0] partial_low [2];
  logic signed [18:0] partial_high [2];
  logic product_valid;
  logic product_bad;
  logic [3:0] product_shift;
  logic signed [22:0] product [2];
  logic [31:0] pair_levels;

  // the high pair is shifted down after the low one is taken
  assign pair_levels = word[31:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= word_valid || word_high;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_bad <= word_side[11];
    partial_shift <= word_side[3:0];
    product_bad <= partial_bad;
    product_shift <= partial_shift;
    for (int lane = 0; lane < 2; lane++) begin
      partial_low[lane] <= $signed(pair_levels[16*lane +: 16]) * $signed({1'b0, word_side[7:4]});
      partial_high[lane] <= $signed(pair_levels[16*lane +: 16]) * $signed({1'b0, word_side[10:8]});
      product[lane] <= 23'(partial_low[lane]) + (23'(partial_high[lane]) <<< 4);
    end
  end

  // pair queue
  logic [34:0] pair_entry [PAIR_DEPTH];
  logic [34:0] pair_next;
  logic [3:0] pair_wr;
  logic [3:0] pair_rd;
  logic [PAIR_DEPTH-1:0] pair_head [2];
  logic pair_valid;
  logic pair_bad;
  logic [33:0] pair_value;
  logic issue;

  assign pair_next = {product_bad, scale_parts(product[1], product_shift), scale_parts(product[0], product_shift)};

  for (genvar index = 0; index < PAIR_DEPTH; index++) begin : g_pair_entry
    logic entry_clk;
    logic [34:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(product_valid && pair_wr[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= pair_next;
    end

    assign pair_entry[index] = value;
  end

  // the head is also kept one-hot, a copy for each lane, so that the read multiplexer needs no decoder
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pair_wr <= '0;
      pair_rd <= '0;
      pair_credit <= '0;
      pair_head <= '{default: PAIR_DEPTH'(1)};
    end else begin
      pair_wr <= pair_wr + 4'(product_valid);
      pair_rd <= pair_rd + 4'(issue);
      pair_credit <= pair_credit + (read_issue ? 5'd2 : 5'd0) - 5'(issue);
      if (issue) begin
        for (int lane = 0; lane < 2; lane++) begin
          pair_head[lane] <= {pair_head[lane][PAIR_DEPTH-2:0], pair_head[lane][PAIR_DEPTH-1]};
        end
      end
    end
  end

  assign pair_valid = pair_wr != pair_rd;

  always_comb begin
    pair_bad = 1'b0;
    pair_value = '0;
    for (int index = 0; index < PAIR_DEPTH; index++) begin
      if (pair_head[0][index]) begin
        pair_bad |= pair_entry[index][34];
        pair_value[16:0] |= pair_entry[index][16:0];
      end
      if (pair_head[1][index]) begin
        pair_value[33:17] |= pair_entry[index][33:17];
      end
    end
  end

  // issue against output credits
  logic [3:0] lvl_credit;
  logic [3:0] dres_credit;
  logic [1:0] desc_wr;
  logic [1:0] desc_rd;
  logic desc_full;
  logic lvl_pop;
  logic dres_pop;

  assign desc_full = (desc_wr - desc_rd) == 2'(DESC_DEPTH);
  assign coef_ready = pair_valid && lvl_credit < 4'(LVL_DEPTH) && dres_credit < 4'(DRES_DEPTH) && !(coef_first && desc_full);
  assign issue = coef_valid && coef_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lvl_credit <= '0;
      dres_credit <= '0;
    end else begin
      lvl_credit <= lvl_credit + 4'(issue) - 4'(lvl_pop);
      dres_credit <= dres_credit + 4'(issue) - 4'(dres_pop);
    end
  end

  // desc queue for the residual stream
  // The inverse transform reads only the plane, the size, x from bit 2 and y bits 2 to 5, so only these
  // are carried and the other fields leave as 0. Entries are held inverted to save the output inverters.
  typedef struct packed {
    logic [1:0] plane;
    logic [2:0] log2_size;
    logic [11:2] x;
    logic [5:2] y;
  } carried_t;

  carried_t desc_entry [DESC_DEPTH];
  carried_t desc_head;

  for (genvar index = 0; index < DESC_DEPTH; index++) begin : g_desc_entry
    logic entry_clk;
    carried_t value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(issue && coef_first && desc_wr[0] == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ~{coef_desc.plane, coef_desc.log2_size, coef_desc.x[11:2], coef_desc.y[5:2]};
    end

    assign desc_entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc_wr <= '0;
      desc_rd <= '0;
    end else begin
      desc_wr <= desc_wr + 2'(issue && coef_first);
      desc_rd <= desc_rd + 2'(dres_pop && dres_last);
    end
  end

  // sum with the prediction
  logic [16:0] raw_sum [2];
  logic [15:0] coef_sum [2];
  logic [15:0] magnitude_next [2];
  logic [15:0] magnitude [2];

  // The level's rounding bit enters as a carry, and the magnitude is the ones' complement whose missing
  // one is added as one more scale. The magnitude is taken from the unclipped sum beside the clip, and
  // a pass TU's magnitude is never used.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      raw_sum[lane] = {pair_value[17*lane + 15], pair_value[17*lane +: 16]} + {coef_data[16*lane + 15], coef_data[16*lane +: 16]}
                      + 17'(pair_value[17*lane + 16]);
      coef_sum[lane] = coef_desc.pass ? coef_data[16*lane +: 16] : sat16(raw_sum[lane]);
      magnitude_next[lane] = raw_sum[lane][16] != raw_sum[lane][15] ? 16'h7fff : raw_sum[lane][15:0] ^ {16{raw_sum[lane][15]}};
    end
  end

  logic [5:0] out_qp_div;
  logic [2:0] out_qp_rem;

  assign out_qp_div = coef_desc.qp_out / 6'd6;
  assign out_qp_rem = 3'(coef_desc.qp_out - out_qp_div * 6'd6);

  logic [5:0] valid_stage;
  logic [5:0] first_stage;
  logic [5:0] last_stage;
  logic [2:0] bad_stage;
  logic [2:0] pass_stage;
  logic [COEF_W-1:0] coef [2][6];
  logic [LEVEL_W-1:0] kept_level [2][3];
  logic [14:0] scale_q;
  logic [6:0] scale_d [3];
  logic [3:0] shift_d [4];
  logic [3:0] qbits [3];
  logic low_rounding;
  // qbits are held less 16
  // Each delay line alternates polarity from stage to stage, so the inverted flop output feeds the next
  // stage directly. Odd coef stages, kept_level stages 0 and 2, scale_d stage 1, even shift_d stages,
  // requant_shift and qbits stages 0 and 2 hold the complement.
  logic [25:0] offset;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[4:0], coef_first};
    last_stage <= {last_stage[4:0], coef_last};
    bad_stage <= {bad_stage[1:0], pair_bad};
    pass_stage <= {pass_stage[1:0], coef_desc.pass};

    for (int lane = 0; lane < 2; lane++) begin
      coef[lane][0] <= coef_sum[lane];
      magnitude[lane] <= magnitude_next[lane];
      kept_level[lane][0] <= ~pair_value[17*lane +: 16];
      for (int stage = 1; stage < 6; stage++) begin
        coef[lane][stage] <= ~coef[lane][stage-1];
      end
      for (int stage = 1; stage < 3; stage++) begin
        kept_level[lane][stage] <= ~kept_level[lane][stage-1];
      end
    end

    scale_q <= quant_scale(out_qp_rem);
    scale_d[0] <= level_digits(out_qp_rem);
    shift_d[0] <= ~4'(4'd6 + {1'b0, coef_desc.log2_size} - out_qp_div[3:0]);
    qbits[0] <= ~4'(4'd5 + out_qp_div[3:0] - {1'b0, coef_desc.log2_size});
    low_rounding <= coef_desc.low_rounding;
    for (int stage = 1; stage < 4; stage++) begin
      shift_d[stage] <= ~shift_d[stage-1];
    end
    for (int stage = 1; stage < 3; stage++) begin
      scale_d[stage] <= ~scale_d[stage-1];
    end
    for (int stage = 1; stage < 3; stage++) begin
      qbits[stage] <= ~qbits[stage-1];
    end
  end

  // quantization products
  // The product, the rounding offset and the missing scale of a negative coefficient are reduced
  // to two rows in this stage, and only the next stage carries through all 31 bits.
  logic [30:0] part_sum [2];
  // Bit k of part_carry weighs 2^(k+1). Its words are numbered from 0, since sign-off's rtl check
  // reads every word of an unpacked array from bit 0 whatever its declared range.
  logic [29:0] part_carry [2];

  // rounding offset of one third (171) or one sixth (85), in 512ths
  assign offset = 26'(15'(low_rounding ? 8'd85 : 8'd171) << 7) << ~qbits[0];

  logic [30:0] rows [2][17];
  logic [30:0] rows_12 [2][12];
  logic [30:0] rows_8 [2][8];
  logic [30:0] rows_6 [2][6];
  logic [30:0] rows_4 [2][4];
  logic [30:0] rows_3 [2][3];
  logic [61:0] rows_2 [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        rows[lane][bit_index] = scale_q[bit_index] ? 31'(magnitude[lane][14:0]) << bit_index : 31'd0;
      end
      rows[lane][15] = 31'(offset);
      rows[lane][16] = coef[lane][0][15] ? 31'(scale_q) : 31'd0;

      // carry-save tree
      for (int group = 0; group < 5; group++) begin
        {rows_12[lane][2*group+1], rows_12[lane][2*group]} = carry_save(rows[lane][3*group], rows[lane][3*group+1], rows[lane][3*group+2]);
      end
      rows_12[lane][10] = rows[lane][15];
      rows_12[lane][11] = rows[lane][16];
      for (int group = 0; group < 4; group++) begin
        {rows_8[lane][2*group+1], rows_8[lane][2*group]} = carry_save(rows_12[lane][3*group], rows_12[lane][3*group+1], rows_12[lane][3*group+2]);
      end
      for (int group = 0; group < 2; group++) begin
        {rows_6[lane][2*group+1], rows_6[lane][2*group]} = carry_save(rows_8[lane][3*group], rows_8[lane][3*group+1], rows_8[lane][3*group+2]);
      end
      rows_6[lane][4] = rows_8[lane][6];
      rows_6[lane][5] = rows_8[lane][7];
      for (int group = 0; group < 2; group++) begin
        {rows_4[lane][2*group+1], rows_4[lane][2*group]} = carry_save(rows_6[lane][3*group], rows_6[lane][3*group+1], rows_6[lane][3*group+2]);
      end
      {rows_3[lane][1], rows_3[lane][0]} = carry_save(rows_4[lane][0], rows_4[lane][1], rows_4[lane][2]);
      rows_3[lane][2] = rows_4[lane][3];
      rows_2[lane] = carry_save(rows_3[lane][0], rows_3[lane][1], rows_3[lane][2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      part_sum[lane] <= rows_2[lane][30:0];
      part_carry[lane] <= rows_2[lane][61:32];
    end
  end

  // only the bits above the level's lowest shift are kept
  logic [14:0] quant_sum [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      quant_sum[lane] <= 15'((part_sum[lane] + {part_carry[lane], 1'b0}) >> 16);
    end
  end

  // new levels
  logic [LEVEL_W-1:0] new_level [2];
  logic [14:0] level_magnitude [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      level_magnitude[lane] = quant_sum[lane] >> ~qbits[2];
      if (pass_stage[2]) begin
        new_level[lane] = ~kept_level[lane][2];
      end else if (coef[lane][2][15]) begin
        new_level[lane] = -{1'b0, level_magnitude[lane]};
      end else begin
        new_level[lane] = {1'b0, level_magnitude[lane]};
      end
    end
  end

  // dequantization operands
  // The digits of levelScale are applied to the level in this stage, where the level is ready early,
  // so that the product stage only adds. A pass TU's operands are 0.
  logic [LEVEL_W-1:0] level_plus [2];
  logic [LEVEL_W-1:0] level_minus [2];
  logic [LEVEL_W-1:0] weight_64 [2];
  logic [LEVEL_W-1:0] weight_16 [2];
  logic [LEVEL_W:0] weight_4 [2];
  logic [LEVEL_W-1:0] weight_1 [2];
  logic [3:0] requant_shift [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      level_plus[lane] = coef[lane][2][15] ? -{1'b0, level_magnitude[lane]} : {1'b0, level_magnitude[lane]};
      level_minus[lane] = coef[lane][2][15] ? {1'b0, level_magnitude[lane]} : -{1'b0, level_magnitude[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (pass_stage[2]) begin
        weight_64[lane] <= '0;
        weight_16[lane] <= '0;
        weight_4[lane] <= '0;
        weight_1[lane] <= '0;
      end else begin
        weight_64[lane] <= level_plus[lane];
        weight_16[lane] <= (scale_d[2][5] ? level_plus[lane] : '0) | (scale_d[2][6] ? level_minus[lane] : '0);
        weight_4[lane] <= (scale_d[2][2] ? 17'($signed(level_plus[lane])) : '0) | (scale_d[2][3] ? 17'($signed(level_minus[lane])) : '0)
                          | (scale_d[2][4] ? {level_minus[lane], 1'b0} : '0);
        weight_1[lane] <= (scale_d[2][0] ? level_plus[lane] : '0) | (scale_d[2][1] ? level_minus[lane] : '0);
      end
      requant_shift[lane] <= ~shift_d[3];
    end
  end

  // dequantization of the new levels
  logic signed [22:0] requant_product [2];
  logic [16:0] requant_value [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      requant_product[lane] <= (23'($signed(weight_64[lane])) <<< 6) + (23'($signed(weight_16[lane])) <<< 4)
                               + (23'($signed(weight_4[lane])) <<< 2) + 23'($signed(weight_1[lane]));
      requant_value[lane] <= scale_parts(requant_product[lane], ~requant_shift[lane]);
    end
  end

  // A coefficient and its dequantized new level never have opposite signs, so the difference always
  // fits 16 bits and is not clipped. The subtraction is split at bit 8, with the upper part formed for
  // both carries, and the rounding bit of the dequantized level is taken as the carry into bit 0.
  logic [8:0] residual_low [2];
  logic [7:0] residual_high [2][2];
  logic [15:0] residual [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      residual_low[lane] = {1'b0, ~coef[lane][5][7:0]} + {1'b0, ~requant_value[lane][7:0]} + 9'(!requant_value[lane][16]);
      for (int carry = 0; carry < 2; carry++) begin
        residual_high[lane][carry] = ~coef[lane][5][15:8] + ~requant_value[lane][15:8] + 8'(carry);
      end
      residual[lane] = {residual_high[lane][residual_low[lane][8]], residual_low[lane][7:0]};
    end
  end

  // output queues
  logic [33:0] lvl_entry [LVL_DEPTH];
  logic [3:0] lvl_wr;
  logic [3:0] lvl_rd;
  logic [33:0] dres_entry [DRES_DEPTH];
  logic [4:0] dres_wr;
  logic [4:0] dres_rd;
  logic dres_stored;
  logic dres_load;
  logic dres_push;

  for (genvar index = 0; index < LVL_DEPTH; index++) begin : g_lvl_entry
    logic entry_clk;
    logic [33:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(valid_stage[2] && lvl_wr[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {last_stage[2], bad_stage[2], new_level[1], new_level[0]};
    end

    assign lvl_entry[index] = value;
  end

  for (genvar index = 0; index < DRES_DEPTH; index++) begin : g_dres_entry
    logic entry_clk;
    logic [33:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(dres_push && dres_wr[3:0] == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {first_stage[5], last_stage[5], residual[1], residual[0]};
    end

    assign dres_entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lvl_wr <= '0;
      lvl_rd <= '0;
      dres_wr <= '0;
      dres_rd <= '0;
    end else begin
      lvl_wr <= lvl_wr + 4'(valid_stage[2]);
      lvl_rd <= lvl_rd + 4'(lvl_pop);
      if (dres_push) begin
        dres_wr <= (dres_wr[3:0] == 4'(DRES_DEPTH - 1)) ? {!dres_wr[4], 4'd0} : dres_wr + 5'd1;
      end
      if (dres_load && dres_stored) begin
        dres_rd <= (dres_rd[3:0] == 4'(DRES_DEPTH - 1)) ? {!dres_rd[4], 4'd0} : dres_rd + 5'd1;
      end
    end
  end

  assign lvl_valid = lvl_wr != lvl_rd;
  assign lvl_pop = lvl_valid && lvl_ready;
  assign {lvl_last, lvl_tu_bad, lvl_data} = lvl_entry[lvl_rd[2:0]];

  // the residual stream leaves from a register, which an empty queue loads directly
  assign dres_pop = dres_valid && dres_ready;
  assign dres_load = !dres_valid || dres_ready;
  assign dres_stored = dres_wr != dres_rd;
  assign dres_push = valid_stage[5] && !(dres_load && !dres_stored);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dres_valid <= 1'b0;
    end else if (dres_load) begin
      dres_valid <= dres_stored || valid_stage[5];
    end
  end

  logic dres_clk;

  trq_clock_gate u_dres_gate (
    .clk(clk),
    .enable(dres_load),
    .test_enable(scan_en),
    .gated_clk(dres_clk)
  );

  always_ff @(posedge dres_clk) begin
    if (dres_stored) begin
      {dres_first, dres_last, dres_data} <= dres_entry[dres_rd[3:0]];
    end else begin
      {dres_first, dres_last, dres_data} <= {first_stage[5], last_stage[5], residual[1], residual[0]};
    end
  end

  always_comb begin
    desc_head = ~desc_entry[desc_rd[0]];
    dres_desc = '0;
    dres_desc.plane = desc_head.plane;
    dres_desc.log2_size = desc_head.log2_size;
    dres_desc.x[11:2] = desc_head.x;
    dres_desc.y[5:2] = desc_head.y;
  end

endmodule

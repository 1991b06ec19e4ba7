module trq_pred
  import trq_pkg::*;
#(
  // the pred stream carries 4 samples a beat at every engine width
  /* verilator lint_off UNUSEDPARAM */
  parameter int TRANSFORM_WIDTH = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic iss_valid,
  output logic iss_ready,
  // the predictor keeps only the fields that it and the forward transform read
  /* verilator lint_off UNUSEDSIGNAL */
  input tu_desc_t iss_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input logic [15:0] blk_left,
  input logic [15:0] blk_above,
  input logic blk_corner,
  input logic [15:0] stale_left,
  input logic [15:0] stale_above,
  input logic stale_corner,
  output logic refs_done,

  output logic ref_rd_valid,
  input logic ref_rd_ready,
  output logic [7:0] ref_rd_addr,

  input logic act_valid,
  input logic act_write,
  input logic act_pred,
  input logic act_copy,
  input logic [7:0] act_addr,
  input logic [39:0] act_data,

  output logic pred_valid,
  input logic pred_ready,
  output logic pred_first,
  output logic pred_last,
  output tu_desc_t pred_desc,
  output logic [39:0] pred_data
);

  localparam int LANES = 4;
  localparam int POSITIONS = 129;
  localparam int CENTER = 64;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SUBST,
    PASS,
    STRONG,
    PROJECT,
    DCSUM,
    SETTLE,
    PREDICT,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    OP_PROJECT,
    OP_DCSUM,
    OP_PREDICT
  } op_t;

  // what a lane sums in stage 3
  typedef enum logic [3:0] {
    TERM_ANGULAR,
    TERM_PLANAR,
    TERM_DC,
    TERM_DC_CORNER,
    TERM_DC_LEFT,
    TERM_DC_TOP,
    TERM_LEFT,
    TERM_EDGE10,
    TERM_EDGE26
  } term_t;

  // angle tables
  function automatic logic signed [6:0] mode_angle(input logic [5:0] mode);
    case (mode)
      6'd2, 6'd34: return 7'sd32;
      6'd3, 6'd33: return 7'sd26;
      6'd4, 6'd32: return 7'sd21;
      6'd5, 6'd31: return 7'sd17;
      6'd6, 6'd30: return 7'sd13;
      6'd7, 6'd29: return 7'sd9;
      6'd8, 6'd28: return 7'sd5;
      6'd9, 6'd27: return 7'sd2;
      6'd11, 6'd25: return -7'sd2;
      6'd12, 6'd24: return -7'sd5;
      6'd13, 6'd23: return -7'sd9;
      6'd14, 6'd22: return -7'sd13;
      6'd15, 6'd21: return -7'sd17;
      6'd16, 6'd20: return -7'sd21;
      6'd17, 6'd19: return -7'sd26;
      6'd18: return -7'sd32;
      default: return 7'sd0;
    endcase
  endfunction

  // magnitude of invAngle for a negative angle
  function automatic logic [12:0] angle_inverse(input logic signed [6:0] angle);
    case (angle)
      -7'sd2: return 13'd4096;
      -7'sd5: return 13'd1638;
      -7'sd9: return 13'd910;
      -7'sd13: return 13'd630;
      -7'sd17: return 13'd482;
      -7'sd21: return 13'd390;
      -7'sd26: return 13'd315;
      default: return 13'd256;
    endcase
  endfunction

  // source of projected sample d in 4x4, a constant for each angle
  function automatic logic [3:0] quick_source(input logic signed [6:0] angle, input int d);
    case (angle)
      -7'sd2: return 4'((d * 4096 + 128) >> 8);
      -7'sd5: return 4'((d * 1638 + 128) >> 8);
      -7'sd9: return 4'((d * 910 + 128) >> 8);
      -7'sd13: return 4'((d * 630 + 128) >> 8);
      -7'sd17: return 4'((d * 482 + 128) >> 8);
      -7'sd21: return 4'((d * 390 + 128) >> 8);
      -7'sd26: return 4'((d * 315 + 128) >> 8);
      default: return 4'((d * 256 + 128) >> 8);
    endcase
  endfunction

  // neighbour sram map
  function automatic logic [7:0] above_addr(input logic [1:0] plane, input logic frontier, input logic [4:0] segment);
    case (plane)
      2'd1: return segment[3] ? {4'b1100, frontier, segment[2:0]} : {4'b0010, frontier, segment[2:0]};
      2'd2: return segment[3] ? {4'b1101, frontier, segment[2:0]} : {4'b0011, frontier, segment[2:0]};
      default: return segment[4] ? {3'b101, frontier, segment[3:0]} : {3'b000, frontier, segment[3:0]};
    endcase
  endfunction

  function automatic logic [7:0] left_addr(input logic [1:0] plane, input logic [3:0] segment);
    case (plane)
      2'd1: return {5'b01010, segment[2:0]};
      2'd2: return {5'b01011, segment[2:0]};
      default: return {4'b0100, segment};
    endcase
  endfunction

  function automatic logic [7:0] diag_addr(input logic [1:0] plane, input logic [4:0] slot);
    case (plane)
      2'd1: return {4'b1000, slot[3:0]};
      2'd2: return {4'b1001, slot[3:0]};
      default: return {3'b011, slot};
    endcase
  endfunction

  state_t state;
  logic in_load_q;
  logic in_subst_q;
  logic in_pass_q;

  // tu registers
  logic [11:2] desc_x_q;
  logic [5:2] desc_y_q;
  logic [5:0] desc_qp_q;
  logic desc_pass_q;
  logic desc_low_rounding_q;
  logic [2:0] log2_q;
  logic [5:0] size_q;
  logic [1:0] plane_q;
  logic frontier_q;
  logic [4:0] above_base_q;
  logic [3:0] left_base_q;
  logic [7:0] corner_addr_q;
  logic copy_corner_q;
  logic is_planar_q;
  logic is_dc_q;
  logic is_vertical_q;
  logic is_mode10_q;
  logic is_mode26_q;
  logic edge_filter_q;
  logic signed [6:0] angle_q;
  logic [12:0] inverse;
  logic filter_q;
  logic strong_q;
  logic [4:0] project_count_q;
  logic quick_project_q;
  logic [1:0] quick_count_q;
  logic [15:0] need_left_q;
  logic [15:0] need_above_q;
  logic need_corner_q;
  logic [5:0] first_q;
  logic [9:0] first_value_q;
  logic any_missing_q;

  // reference line, position = 64 + t
  logic [9:0] ref_q [POSITIONS];
  logic [9:0] ref_d [POSITIONS];
  logic [POSITIONS-1:0] ref_en;

  // issue decode
  logic [2:0] iss_log2;
  logic [4:0] iss_segments;
  logic iss_luma;
  logic [5:2] iss_x_ctu;
  logic [5:2] iss_y_ctu;
  logic [4:0] iss_xs;
  logic [3:0] iss_ys;
  logic [4:0] iss_ctu4;
  logic iss_frontier;
  logic [15:0] iss_need_left;
  logic [15:0] iss_need_above;
  logic [32:0] iss_list;
  logic [5:0] iss_first;
  logic iss_missing;
  logic [5:0] iss_mode;
  logic [4:0] iss_mindist;
  logic iss_filter;
  logic signed [6:0] iss_angle;
  logic signed [11:0] iss_extent;
  logic [4:0] iss_project;
  logic [4:0] iss_slot;

  assign iss_ready = (state == IDLE);
  assign inverse = angle_inverse(angle_q);

  always_comb begin
    iss_log2 = iss_desc.log2_size;
    iss_segments = 5'd1 << (iss_log2 - 3'd1);
    iss_luma = (iss_desc.plane == PLANE_Y);
    iss_x_ctu = iss_luma ? iss_desc.x[5:2] : {1'b0, iss_desc.x[4:2]};
    iss_y_ctu = iss_luma ? iss_desc.y[5:2] : {1'b0, iss_desc.y[4:2]};
    iss_xs = {1'b0, iss_x_ctu};
    iss_ys = iss_y_ctu;
    iss_ctu4 = iss_luma ? 5'd16 : 5'd8;
    iss_frontier = iss_luma ? iss_desc.x[6] : iss_desc.x[5];

    // segments inside the frontiers
    for (int i = 0; i < 16; i++) begin
      iss_need_left[i] = iss_desc.avail_left[i] && (i < 32'(iss_segments))
                         && (5'(iss_ys) + 5'(i) < iss_ctu4);
      iss_need_above[i] = iss_desc.avail_above[i] && (i < 32'(iss_segments))
                          && ((iss_ys == 4'd0) ? (6'(iss_xs) + 6'(i) < 6'(iss_ctu4) * 6'd2)
                                               : (5'(iss_xs) + 5'(i) < iss_ctu4));
    end

    // list order of the substitution: left from the bottom, corner, above
    for (int q = 0; q < 16; q++) begin
      iss_list[q] = iss_need_left[15 - q];
      iss_list[17 + q] = iss_need_above[q];
    end
    iss_list[16] = iss_desc.avail_corner;
    iss_first = 6'd0;
    for (int q = 32; q >= 0; q--) begin
      if (iss_list[q]) begin
        iss_first = 6'(q);
      end
    end
    iss_missing = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (i < 32'(iss_segments) && (!iss_need_left[i] || !iss_need_above[i])) begin
        iss_missing = 1'b1;
      end
    end
    if (!iss_desc.avail_corner) begin
      iss_missing = 1'b1;
    end

    // filter decision
    iss_mode = iss_desc.mode;
    if (iss_mode >= 6'd18) begin
      iss_mindist = (iss_mode >= 6'd26) ? 5'(iss_mode - 6'd26) : 5'(6'd26 - iss_mode);
    end else begin
      iss_mindist = (iss_mode >= 6'd10) ? 5'(iss_mode - 6'd10) : 5'(6'd10 - iss_mode);
    end
    case (iss_log2)
      3'd3: iss_filter = (iss_mindist > 5'd7);
      3'd4: iss_filter = (iss_mindist > 5'd1);
      3'd5: iss_filter = (iss_mindist > 5'd0);
      default: iss_filter = 1'b0;
    endcase
    if (!iss_luma || iss_mode == 6'd1) begin
      iss_filter = 1'b0;
    end

    // projected references of negative angles
    iss_angle = mode_angle(iss_mode);
    iss_extent = (12'(iss_angle) <<< iss_log2) >>> 5;
    if (iss_angle < 0 && iss_angle != -7'sd32 && iss_extent < -12'sd1) begin
      iss_project = 5'(-iss_extent - 12'sd1);
    end else begin
      iss_project = 5'd0;
    end

    iss_slot = 5'(iss_desc.x[11:2]) - 5'(iss_ys);
  end

  // load phase
  logic [15:0] done_left_q;
  logic [15:0] done_above_q;
  logic done_corner_q;
  logic [15:0] asked_left_q;
  logic [15:0] asked_above_q;
  logic asked_corner_q;
  logic ask_valid_q;
  logic [7:0] ask_addr_q;

  // segment flags held inverted
  logic [15:0] done_left_n;
  logic [15:0] done_above_n;
  logic [15:0] asked_left_n;
  logic [15:0] asked_above_n;

  assign done_left_q = ~done_left_n;
  assign done_above_q = ~done_above_n;
  assign asked_left_q = ~asked_left_n;
  assign asked_above_q = ~asked_above_n;

  logic act_take;
  logic [1:0] act_plane;
  logic act_is_above;
  logic act_is_left;
  logic act_frontier;
  logic [4:0] act_segment;
  logic [4:0] act_above_index;
  logic [4:0] act_left_index;
  logic [15:0] load_left;
  logic [15:0] load_above;
  logic load_corner;
  logic [9:0] act_sample [LANES];
  logic load_complete;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      act_sample[k] = act_data[10*k +: 10];
    end
    act_take = act_valid && (act_write || act_pred) && in_load_q;

    // address decode
    act_is_above = 1'b0;
    act_is_left = 1'b0;
    act_plane = 2'd0;
    act_frontier = 1'b0;
    act_segment = 5'd0;
    casez (act_addr)
      8'b000?????: begin
        act_is_above = 1'b1;
        act_frontier = act_addr[4];
        act_segment = {1'b0, act_addr[3:0]};
      end
      8'b101?????: begin
        act_is_above = 1'b1;
        act_frontier = act_addr[4];
        act_segment = {1'b1, act_addr[3:0]};
      end
      8'b001?????: begin
        act_is_above = 1'b1;
        act_plane = {act_addr[4], ~act_addr[4]};
        act_frontier = act_addr[3];
        act_segment = {2'b00, act_addr[2:0]};
      end
      8'b110?????: begin
        act_is_above = 1'b1;
        act_plane = {act_addr[4], ~act_addr[4]};
        act_frontier = act_addr[3];
        act_segment = {2'b01, act_addr[2:0]};
      end
      8'b0100????: begin
        act_is_left = 1'b1;
        act_segment = {1'b0, act_addr[3:0]};
      end
      8'b01010???: begin
        act_is_left = 1'b1;
        act_plane = 2'd1;
        act_segment = {2'b00, act_addr[2:0]};
      end
      8'b01011???: begin
        act_is_left = 1'b1;
        act_plane = 2'd2;
        act_segment = {2'b00, act_addr[2:0]};
      end
      default: begin
      end
    endcase
    act_above_index = act_segment - above_base_q;
    act_left_index = act_segment - {1'b0, left_base_q};

    for (int i = 0; i < 16; i++) begin
      load_above[i] = act_take && act_is_above && act_plane == plane_q && act_frontier == frontier_q
                      && act_above_index == 5'(i) && need_above_q[i] && !stale_above[i];
      load_left[i] = act_take && act_is_left && act_plane == plane_q
                     && act_left_index == 5'(i) && need_left_q[i] && !stale_left[i];
    end
    if (copy_corner_q) begin
      load_corner = in_load_q && need_corner_q && !done_corner_q;
    end else begin
      load_corner = act_take && act_addr == corner_addr_q && need_corner_q && !stale_corner;
    end

    load_complete = ((need_left_q & ~(done_left_q | load_left)) == 16'd0)
                    && ((need_above_q & ~(done_above_q | load_above)) == 16'd0)
                    && !(need_corner_q && !done_corner_q && !load_corner);
  end

  // corners of the ctu's top row
  // A tu on a ctu's top row takes its corner from the row above the ctu, which the tus to its left
  // overwrite in the frontier. Sample 3 of every above word that the copy writes is therefore kept in a
  // register of its own, for the tu that starts 4 samples to the right.
  logic [9:0] copy_luma [2][15];
  logic [9:0] copy_chroma [2][2][7];
  logic [9:0] copy_value;
  logic [9:0] load_corner_value;
  logic copy_take;

  assign copy_take = act_valid && act_copy && act_is_above;

  for (genvar f = 0; f < 2; f++) begin : g_copy_frontier
    for (genvar k = 0; k < 15; k++) begin : g_luma
      logic word_clk;
      logic [9:0] word;

      trq_clock_gate u_gate (
        .clk(clk),
        .enable(copy_take && act_plane == 2'd0 && act_frontier == f[0] && act_segment == 5'(k)),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= act_sample[3];
      end

      assign copy_luma[f][k] = word;
    end

    for (genvar c = 0; c < 2; c++) begin : g_chroma
      for (genvar k = 0; k < 7; k++) begin : g_word
        logic word_clk;
        logic [9:0] word;

        trq_clock_gate u_gate (
          .clk(clk),
          .enable(copy_take && act_plane == 2'(c + 1) && act_frontier == f[0] && act_segment == 5'(k)),
          .test_enable(scan_en),
          .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= act_sample[3];
        end

        assign copy_chroma[f][c][k] = word;
      end
    end
  end

  always_comb begin
    if (plane_q == 2'd0) begin
      copy_value = copy_luma[frontier_q][4'(above_base_q - 5'd1)];
    end else begin
      copy_value = copy_chroma[frontier_q][plane_q[1]][3'(above_base_q - 5'd1)];
    end
    load_corner_value = copy_corner_q ? copy_value : act_sample[0];
  end

  // next read
  logic [15:0] cand_left;
  logic [15:0] cand_above;
  logic cand_corner;
  logic pick_valid;
  logic [7:0] pick_addr;
  logic [15:0] pick_left;
  logic [15:0] pick_above;
  logic pick_corner;
  logic left_found;
  logic [3:0] left_index;
  logic above_found;
  logic [3:0] above_index;
  logic ask_load;

  always_comb begin
    // a word snooped in this cycle may still be asked for once; the read returns the same value
    cand_left = need_left_q & ~done_left_q & ~asked_left_q & ~blk_left;
    cand_above = need_above_q & ~done_above_q & ~asked_above_q & ~blk_above;
    cand_corner = need_corner_q && !done_corner_q && !asked_corner_q && !blk_corner && !copy_corner_q;
    // lowest waiting segment of each side, then one address: corner first, then left, then above
    left_found = 1'b0;
    left_index = 4'd0;
    above_found = 1'b0;
    above_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (cand_left[i]) begin
        left_found = 1'b1;
        left_index = 4'(i);
      end
      if (cand_above[i]) begin
        above_found = 1'b1;
        above_index = 4'(i);
      end
    end
    pick_valid = cand_corner || left_found || above_found;
    pick_left = 16'd0;
    pick_above = 16'd0;
    pick_corner = 1'b0;
    if (cand_corner) begin
      pick_addr = corner_addr_q;
      pick_corner = 1'b1;
    end else if (left_found) begin
      pick_addr = left_addr(plane_q, left_base_q + left_index);
      pick_left = 16'd1 << left_index;
    end else if (above_found) begin
      pick_addr = above_addr(plane_q, frontier_q, above_base_q + 5'(above_index));
      pick_above = 16'd1 << above_index;
    end else begin
      pick_addr = corner_addr_q;
    end
    ask_load = in_load_q && !load_complete && (!ask_valid_q || ref_rd_ready);
  end

  assign ref_rd_valid = ask_valid_q;
  assign ref_rd_addr = ask_addr_q;

  // 4x4 substitution in one cycle, in list order from the bottom-left
  logic [9:0] boundary [14:18];
  logic available [14:18];
  logic [9:0] fill [14:18];
  logic [18:14] fill_en;

  always_comb begin
    logic [9:0] carry;
    for (int q = 14; q < 16; q++) begin
      boundary[q] = ref_q[CENTER - 1 - 4 * (15 - q)];
      available[q] = need_left_q[15 - q];
      boundary[17 + q - 14] = ref_q[CENTER + 4 + 4 * (q - 14)];
      available[17 + q - 14] = need_above_q[q - 14];
    end
    boundary[16] = ref_q[CENTER];
    available[16] = need_corner_q;

    carry = first_value_q;
    for (int q = 14; q <= 18; q++) begin
      fill[q] = carry;
      fill_en[q] = in_subst_q && !available[q];
      if (available[q]) begin
        carry = boundary[q];
      end
    end
  end

  // block pass: substitution and the [1 2 1] filter, 16 positions a cycle
  logic [7:0] pass_left_q;
  logic pass_started_q;
  logic [9:0] carry_q;
  logic [7:0] range_blocks;
  logic [7:0] work_blocks;
  logic [7:0] pass_next;
  logic [2:0] pass_next_block;
  logic [2:0] pass_block_q;
  logic [7:0] pass_hot_q;
  logic pass_last_q;
  logic [POSITIONS-1:0] position_avail;
  logic [POSITIONS-1:0] position_in_range;
  logic [POSITIONS-1:0] position_filtered;
  logic [9:0] pass_value [16];
  logic [9:0] end_value;
  logic end_write;
  logic [17:0] entry_avail_next;
  logic [15:0] entry_filter_next;
  logic [17:0] entry_avail_q;
  logic [15:0] entry_filter_q;

  // block fetch shared by the pass and stage 2: entry m is position 16 * block + m - 1
  logic [8:0] s1_block_hot;
  logic [8:0] fetch_hot_q;
  logic [9:0] fetch [20];

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (p < CENTER) begin
        position_avail[p] = need_left_q[(CENTER - 1 - p) / 4];
      end else if (p == CENTER) begin
        position_avail[p] = need_corner_q;
      end else begin
        position_avail[p] = need_above_q[(p - CENTER - 1) / 4];
      end
      // 2N positions each side of the corner, from log2_q so that each test is a decode of 3 bits
      position_in_range[p] = 8'((p >= CENTER) ? p - CENTER : CENTER - p) <= (8'd2 << log2_q);
      position_filtered[p] = 8'((p >= CENTER) ? p - CENTER : CENTER - p) < (8'd2 << log2_q);
    end
    for (int b = 0; b < 8; b++) begin
      range_blocks[b] = 1'b0;
      work_blocks[b] = 1'b0;
      for (int m = 0; m < 16; m++) begin
        if (position_in_range[16 * b + m]) begin
          range_blocks[b] = 1'b1;
          if (!position_avail[16 * b + m]) begin
            work_blocks[b] = 1'b1;
          end
        end
      end
    end

    // blocks left for the next cycle and the lowest of them, registered as the block to do
    pass_next = in_pass_q ? pass_left_q & ~pass_hot_q : (filter_q ? range_blocks : work_blocks);
    pass_next_block = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (pass_next[b]) begin
        pass_next_block = 3'(b);
      end
    end

    // availability of the next block's entries and the positions that it filters
    for (int m = 0; m < 18; m++) begin
      entry_avail_next[m] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (pass_next_block == 3'(b) && 16 * b + m >= 1 && 16 * b + m <= 129) begin
          entry_avail_next[m] = position_avail[16 * b + m - 1];
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      entry_filter_next[j] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (pass_next_block == 3'(b)) begin
          entry_filter_next[j] = filter_q && position_filtered[16 * b + j];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 20; m++) begin
      fetch[m] = 10'd0;
      for (int b = 0; b < 9; b++) begin
        if (16 * b + m >= 1 && 16 * b + m <= 129) begin
          fetch[m] = fetch[m] | (fetch_hot_q[b] ? ref_q[16 * b + m - 1] : 10'd0);
        end
      end
    end
  end

  // A word already rewritten by the filter is read back as the unfiltered value kept in carry_q; a word
  // before a skipped block is available, so the line holds it unchanged.
  logic [9:0] pass_in [18];
  logic [9:0] filtered [16];

  always_comb begin
    logic [9:0] carry;
    if (pass_started_q) begin
      carry = (entry_avail_q[0] && !filter_q) ? fetch[0] : carry_q;
    end else begin
      carry = entry_avail_q[0] ? fetch[0] : first_value_q;
    end
    pass_in[0] = carry;
    for (int m = 1; m < 18; m++) begin
      if (entry_avail_q[m]) begin
        carry = fetch[m];
      end
      pass_in[m] = carry;
    end
    for (int j = 0; j < 16; j++) begin
      logic signed [11:0] sum;
      sum = 12'(signed'(pass_in[j])) + 12'(signed'(pass_in[j + 1])) * 12'sd2 + 12'(signed'(pass_in[j + 2]))
            + 12'sd2;
      filtered[j] = 10'(sum >>> 2);
      pass_value[j] = entry_filter_q[j] ? filtered[j] : pass_in[j + 1];
    end

    // the last position of a 16x16 or 32x32 line lies past its last block
    end_value = pass_in[17];
    end_write = in_pass_q && (log2_q == 3'd4 && pass_block_q == 3'd5
                              || log2_q == 3'd5 && pass_block_q == 3'd7);
  end

  // strong smoothing, four samples each side a cycle
  logic [3:0] strong_step_q;
  logic signed [15:0] strong_left_acc_q;
  logic signed [15:0] strong_above_acc_q;
  logic signed [10:0] strong_left_delta;
  logic signed [10:0] strong_above_delta;
  logic signed [15:0] strong_left_sum [LANES];
  logic signed [15:0] strong_above_sum [LANES];
  logic signed [15:0] strong_start;
  // Each step's words are registered and written a cycle later, so the last step lands in the first cycle
  // of PROJECT or PREDICT. The window stage reads the line a cycle after that.
  logic [9:0] strong_word_left_q [LANES];
  logic [9:0] strong_word_above_q [LANES];
  logic [15:0] strong_write_q;
  logic strong_pending_q;

  always_comb begin
    // the weighted sums lie in 16 bits, so they may wrap
    strong_start = (16'(signed'(ref_q[CENTER])) <<< 6) + 16'sd32;
    strong_left_delta = 11'(signed'(ref_q[0])) - 11'(signed'(ref_q[CENTER]));
    strong_above_delta = 11'(signed'(ref_q[128])) - 11'(signed'(ref_q[CENTER]));
    // the first step starts from the corner as the pass has just left it
    for (int k = 0; k < LANES; k++) begin
      strong_left_sum[k] = ((strong_step_q == 4'd0) ? strong_start : strong_left_acc_q)
                           + 16'(strong_left_delta) * 16'(k + 1);
      strong_above_sum[k] = ((strong_step_q == 4'd0) ? strong_start : strong_above_acc_q)
                            + 16'(strong_above_delta) * 16'(k + 1);
    end
  end

  // shared index, window and arithmetic pipeline
  logic advance;
  logic [4:0] step_q;
  logic [4:0] step_last_q;
  logic [8:0] beat_q;
  logic [8:0] beat_last_q;

  logic s1_valid;
  op_t s1_op;
  logic [3:0] s1_offset;
  logic [4:0] s1_dest;
  logic [2:0] s1_a_index [LANES];
  logic [2:0] s1_b_index [LANES];
  logic [4:0] s1_fraction [LANES];
  logic [4:0] s1_x0;
  logic [4:0] s1_left_weight;
  logic [4:0] s1_top_weight;
  logic [5:0] s1_bottom_weight;
  logic [4:0] s1_y;
  logic s1_first;
  logic s1_last;

  logic s2_valid;
  op_t s2_op;
  logic [4:0] s2_dest;
  logic [9:0] s2_a [LANES];
  logic [9:0] s2_b [LANES];
  logic [4:0] s2_weight [LANES];
  logic [4:0] s2_other_weight [LANES];
  logic [2:0] s2_shift [LANES];
  logic [2:0] s2_sample_sel [LANES];
  logic [2:0] s2_other_sel [LANES];
  logic [1:0] s2_base_sel [LANES];
  logic [1:0] s2_extra_sel [LANES];
  logic [2:0] s2_rounding_sel [LANES];
  logic signed [17:0] s2_planar_row;
  logic [9:0] s2_left;
  logic [9:0] s2_corner;
  logic [9:0] s2_top_right;
  logic [9:0] s2_dc [LANES];
  logic s2_first;
  logic s2_last;

  logic s3_valid;
  logic signed [17:0] s3_sum [LANES];
  logic signed [17:0] s3_sum_n [LANES];
  logic [2:0] s3_shift [LANES];
  logic s3_first;
  logic s3_last;

  logic [15:0] dc_sum_q;
  logic [15:0] dc_sum_carry_q;
  logic [15:0] dc_next_sum;
  logic [15:0] dc_next_carry;
  logic [9:0] dc_word [LANES];
  logic dc_add;
  logic [9:0] dc_q;
  logic [9:0] top_right;
  logic [9:0] bottom_left;
  logic signed [15:0] small_sum;
  logic [9:0] small_dc;
  logic small_dc_q;
  logic direct_after_load;
  logic direct_after_subst;
  logic direct_after_pass;

  // the dc value of 4x4 blocks and the planar corners come straight from the line
  always_comb begin
    small_sum = 16'sd4;
    for (int i = 0; i < 4; i++) begin
      small_sum = small_sum + 16'(signed'(ref_q[CENTER + 1 + i])) + 16'(signed'(ref_q[CENTER - 1 - i]));
    end
    small_dc = 10'(small_sum >>> 3);
    case (log2_q)
      3'd2: begin
        top_right = ref_q[CENTER + 5];
        bottom_left = ref_q[CENTER - 5];
      end
      3'd3: begin
        top_right = ref_q[CENTER + 9];
        bottom_left = ref_q[CENTER - 9];
      end
      3'd4: begin
        top_right = ref_q[CENTER + 17];
        bottom_left = ref_q[CENTER - 17];
      end
      default: begin
        top_right = ref_q[CENTER + 33];
        bottom_left = ref_q[CENTER - 33];
      end
    endcase
    direct_after_pass = !strong_q && project_count_q == 5'd0 && !(is_dc_q && !small_dc_q);
    direct_after_subst = direct_after_pass && !filter_q;
    direct_after_load = direct_after_subst && !any_missing_q;
  end

  assign advance = !pred_valid || pred_ready;

  // carry-save adder, 3 to 2
  function automatic logic [31:0] compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // dc terms: a loaded word once, or the window in the sum steps
  always_comb begin
    logic dc_load;
    dc_load = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (6'(i) < (size_q >> 2) && (load_above[i] && !done_above_q[i] || load_left[i] && !done_left_q[i])) begin
        dc_load = 1'b1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      dc_word[k] = in_load_q ? act_sample[k] : s2_a[k];
    end
    dc_add = in_load_q ? is_dc_q && !any_missing_q && dc_load : s2_valid && s2_op == OP_DCSUM && advance;
  end

  // The sum is kept in carry-save form, so a word from the neighbour SRAM passes three full adders and no
  // carry chain before its register. dc_q adds the two halves a cycle later.
  always_comb begin
    logic [31:0] level0;
    logic [31:0] level1;
    logic [31:0] level2;
    logic [31:0] level3;
    level0 = compress(dc_sum_q, dc_sum_carry_q, 16'(signed'(dc_word[0])));
    level1 = compress(16'(signed'(dc_word[1])), 16'(signed'(dc_word[2])), 16'(signed'(dc_word[3])));
    level2 = compress(level0[15:0], level0[31:16], level1[15:0]);
    level3 = compress(level2[15:0], level2[31:16], level1[31:16]);
    dc_next_sum = level3[15:0];
    dc_next_carry = level3[31:16];
  end

  // stage 1: indices
  // The beat's column, row and angle products are registers stepped with the beats, which keeps the
  // multiplications by the angle out of this stage.
  logic [4:0] x0_q;
  logic [4:0] y_q;
  logic signed [12:0] row_position_q;
  logic signed [12:0] lane_position_q [LANES];
  logic row_end;
  logic signed [8:0] lane_offset [LANES];
  logic signed [8:0] min_offset;
  logic [2:0] lane_spread [LANES];
  logic signed [8:0] min_index;
  logic [4:0] project_distance;
  logic [17:0] project_product;
  logic [17:0] project_sum_q;
  logic [8:0] low;
  logic [7:0] low_fetch;
  logic issue_project;
  logic issue_dcsum;
  logic issue_predict;

  always_comb begin
    row_end = (x0_q == 5'(size_q - 6'd4));
    for (int j = 0; j < LANES; j++) begin
      lane_offset[j] = 9'(lane_position_q[j] >>> 5);
    end
    min_offset = (angle_q < 0) ? lane_offset[LANES - 1] : lane_offset[0];
    for (int j = 0; j < LANES; j++) begin
      lane_spread[j] = 3'(lane_offset[j] - min_offset);
    end
    min_index = 9'(signed'({1'b0, y_q})) + 9'sd1 + min_offset;

    project_distance = step_q + 5'd1;
    project_product = project_sum_q;

    // lowest position of the five-sample window
    if (state == PROJECT) begin
      low = is_vertical_q ? 9'(CENTER) - 9'(project_product >> 8) : 9'(CENTER) + 9'(project_product >> 8);
    end else if (state == DCSUM) begin
      if ({1'b0, step_q} < (size_q >> 2)) begin
        low = 9'(CENTER + 1) + {2'b00, step_q, 2'b00};
      end else begin
        low = 9'(CENTER - 4) - {2'b00, step_q - 5'(size_q >> 2), 2'b00};
      end
    end else if (is_planar_q || is_dc_q || is_mode10_q) begin
      low = 9'(CENTER + 1) + 9'(x0_q);
    end else if (is_vertical_q) begin
      low = 9'(CENTER + 1) + 9'(x0_q) + 9'(row_position_q >>> 5);
    end else begin
      low = 9'(CENTER - 4) - 9'(min_index);
    end
    low_fetch = 8'(low + 9'd1);

    issue_project = (state == PROJECT) && advance;
    issue_dcsum = (state == DCSUM) && advance;
    issue_predict = advance && (state == PREDICT || in_load_q && load_complete && direct_after_load
                                || in_subst_q && direct_after_subst
                                || in_pass_q && pass_last_q && direct_after_pass);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue_project || issue_dcsum || issue_predict;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_first <= (beat_q == 9'd0);
      s1_last <= (beat_q == beat_last_q);
      s1_x0 <= x0_q;
      s1_y <= y_q;
      s1_left_weight <= 5'(size_q - 6'd1) - x0_q;
      s1_top_weight <= x0_q + 5'd1;
      s1_bottom_weight <= 6'(y_q) + 6'd1;
      s1_dest <= project_distance;
      s1_block_hot <= 9'd1 << low_fetch[7:4];
      s1_offset <= low_fetch[3:0];
      for (int j = 0; j < LANES; j++) begin
        s1_a_index[j] <= 3'(j);
        s1_b_index[j] <= (5'(row_position_q) == 5'd0) ? 3'(j) : 3'(j + 1);
        s1_fraction[j] <= 5'(row_position_q);
      end
      if (state == PROJECT) begin
        s1_op <= OP_PROJECT;
      end else if (state == DCSUM) begin
        s1_op <= OP_DCSUM;
      end else begin
        s1_op <= OP_PREDICT;

        // horizontal modes read the window downwards
        if (!is_planar_q && !is_dc_q && !is_mode10_q && !is_vertical_q) begin
          for (int j = 0; j < LANES; j++) begin
            s1_a_index[j] <= 3'd4 - lane_spread[j];
            s1_b_index[j] <= (5'(lane_position_q[j]) == 5'd0) ? 3'd4 - lane_spread[j] : 3'd3 - lane_spread[j];
            s1_fraction[j] <= 5'(lane_position_q[j]);
          end
        end
      end
    end
  end

  // stage 2: window read
  logic [9:0] window [8];
  logic [9:0] left_sample;

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      window[i] = 10'd0;
      for (int m = 0; m < 16; m++) begin
        if (s1_offset == 4'(m)) begin
          window[i] = fetch[m + i];
        end
      end
    end
    for (int i = LANES + 1; i < 8; i++) begin
      window[i] = window[LANES];
    end
    left_sample = 10'd0;
    for (int y = 0; y < 32; y++) begin
      if (s1_y == 5'(y)) begin
        left_sample = ref_q[CENTER - 1 - y];
      end
    end
  end

  // Each lane's term, weights, shift and operand selects are decided here from the beat's position, so that
  // stage 3 starts from registers and forms no difference ahead of its products. Planar lane j is
  // (N-1-y) x a + (N-1-x) x l + row + j x tr with x = x0 + j, where the row term (x0+1) x tr + (y+1) x bl + N
  // is shared by the four lanes of a beat and reads no left sample.
  term_t lane_term [LANES];
  logic [4:0] lane_weight [LANES];
  logic [4:0] lane_other_weight [LANES];
  logic [2:0] lane_shift [LANES];
  logic [2:0] lane_sample_sel [LANES];
  logic [2:0] lane_other_sel [LANES];
  logic [1:0] lane_base_sel [LANES];
  logic [1:0] lane_extra_sel [LANES];
  logic [2:0] lane_rounding_sel [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic column0;
      logic row0;
      column0 = (s1_x0 == 5'd0) && (j == 0);
      row0 = (s1_y == 5'd0);
      lane_term[j] = TERM_ANGULAR;
      lane_shift[j] = 3'd5;
      if (is_planar_q) begin
        lane_term[j] = TERM_PLANAR;
        lane_shift[j] = log2_q + 3'd1;
      end else if (is_dc_q) begin
        lane_term[j] = TERM_DC;
        lane_shift[j] = 3'd0;
        if (edge_filter_q && (column0 || row0)) begin
          lane_term[j] = (column0 && row0) ? TERM_DC_CORNER : (column0 ? TERM_DC_LEFT : TERM_DC_TOP);
          lane_shift[j] = 3'd2;
        end
      end else if (is_mode10_q) begin
        lane_term[j] = TERM_LEFT;
        lane_shift[j] = 3'd0;
        if (edge_filter_q && row0) begin
          lane_term[j] = TERM_EDGE10;
          lane_shift[j] = 3'd1;
        end
      end else if (is_mode26_q && edge_filter_q && column0) begin
        lane_term[j] = TERM_EDGE26;
        lane_shift[j] = 3'd1;
      end

      // Weights, then one-hot selects: sample {left, dc, a}, other sample {a, left, b}, base {left, row},
      // extra {~corner, j x tr} and rounding {1, 2, 16}. At a fraction of 0 both angular samples are the
      // same, so 31 + 1 stands for 32. The 1 of -corner = ~corner + 1 is the rounding of the edges.
      lane_sample_sel[j] = 3'b001;
      lane_other_sel[j] = 3'b100;
      lane_base_sel[j] = 2'b00;
      lane_extra_sel[j] = 2'b00;
      lane_rounding_sel[j] = 3'b000;
      lane_weight[j] = 5'd0;
      lane_other_weight[j] = 5'd0;
      case (lane_term[j])
        TERM_ANGULAR: begin
          lane_weight[j] = (s1_fraction[j] == 5'd0) ? 5'd31 : 5'd0 - s1_fraction[j];
          lane_other_weight[j] = (s1_fraction[j] == 5'd0) ? 5'd1 : s1_fraction[j];
          lane_other_sel[j] = 3'b001;
          lane_rounding_sel[j] = 3'b100;
        end
        TERM_PLANAR: begin
          lane_weight[j] = 5'(size_q - 6'd1) - s1_y;
          lane_other_weight[j] = s1_left_weight - 5'(j);
          lane_other_sel[j] = 3'b010;
          lane_base_sel[j] = 2'b01;
          lane_extra_sel[j] = 2'b01;
        end
        TERM_DC: begin
          lane_weight[j] = 5'd1;
          lane_sample_sel[j] = 3'b010;
        end
        TERM_DC_CORNER: begin
          lane_weight[j] = 5'd2;
          lane_sample_sel[j] = 3'b010;
          lane_other_weight[j] = 5'd1;
          lane_other_sel[j] = 3'b100;
          lane_base_sel[j] = 2'b10;
          lane_rounding_sel[j] = 3'b010;
        end
        TERM_DC_LEFT: begin
          lane_weight[j] = 5'd3;
          lane_sample_sel[j] = 3'b010;
          lane_other_weight[j] = 5'd1;
          lane_other_sel[j] = 3'b010;
          lane_rounding_sel[j] = 3'b010;
        end
        TERM_DC_TOP: begin
          lane_weight[j] = 5'd3;
          lane_sample_sel[j] = 3'b010;
          lane_other_weight[j] = 5'd1;
          lane_other_sel[j] = 3'b100;
          lane_rounding_sel[j] = 3'b010;
        end
        TERM_LEFT: begin
          lane_weight[j] = 5'd1;
          lane_sample_sel[j] = 3'b100;
        end
        TERM_EDGE10: begin
          lane_weight[j] = 5'd2;
          lane_sample_sel[j] = 3'b100;
          lane_other_weight[j] = 5'd1;
          lane_other_sel[j] = 3'b100;
          lane_extra_sel[j] = 2'b10;
          lane_rounding_sel[j] = 3'b001;
        end
        default: begin
          lane_weight[j] = 5'd1;
          lane_sample_sel[j] = 3'b100;
          lane_other_weight[j] = 5'd2;
          lane_other_sel[j] = 3'b100;
          lane_extra_sel[j] = 2'b10;
          lane_rounding_sel[j] = 3'b001;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_op <= s1_op;
      s2_dest <= s1_dest;
      for (int j = 0; j < LANES; j++) begin
        s2_a[j] <= window[s1_a_index[j]];
        s2_b[j] <= window[s1_b_index[j]];
        s2_weight[j] <= lane_weight[j];
        s2_other_weight[j] <= lane_other_weight[j];
        s2_shift[j] <= lane_shift[j];
        s2_sample_sel[j] <= lane_sample_sel[j];
        s2_other_sel[j] <= lane_other_sel[j];
        s2_base_sel[j] <= lane_base_sel[j];
        s2_extra_sel[j] <= lane_extra_sel[j];
        s2_rounding_sel[j] <= lane_rounding_sel[j];
        s2_dc[j] <= small_dc_q ? small_dc : dc_q;
      end
      s2_planar_row <= 18'(signed'({1'b0, s1_top_weight})) * 18'(signed'(top_right))
                       + 18'(signed'({1'b0, s1_bottom_weight})) * 18'(signed'(bottom_left)) + 18'(size_q);
      s2_left <= left_sample;
      s2_corner <= ref_q[CENTER];
      s2_top_right <= top_right;
      s2_first <= s1_first;
      s2_last <= s1_last;
    end
  end

  // stage 3: sums
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid && s2_op == OP_PREDICT;
    end
  end

  // every term is weight x sample + other weight x other sample + base + extra + rounding
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      for (int j = 0; j < LANES; j++) begin
        logic signed [9:0] sample;
        logic signed [9:0] other;
        logic signed [17:0] base;
        logic signed [17:0] extra;
        logic [17:0] rounding;
        sample = ({10{s2_sample_sel[j][0]}} & s2_a[j])
                 | ({10{s2_sample_sel[j][1]}} & s2_dc[j])
                 | ({10{s2_sample_sel[j][2]}} & s2_left);
        other = ({10{s2_other_sel[j][0]}} & s2_b[j])
                | ({10{s2_other_sel[j][1]}} & s2_left)
                | ({10{s2_other_sel[j][2]}} & s2_a[j]);
        base = ({18{s2_base_sel[j][0]}} & s2_planar_row)
               | ({18{s2_base_sel[j][1]}} & 18'(signed'(s2_left)));
        extra = ({18{s2_extra_sel[j][0]}} & (18'(signed'(s2_top_right)) * 18'(j)))
                | ({18{s2_extra_sel[j][1]}} & ~18'(signed'(s2_corner)));
        rounding = {13'd0, s2_rounding_sel[j][2], 2'b00, s2_rounding_sel[j][1], s2_rounding_sel[j][0]};
        s3_sum_n[j] <= ~(18'(signed'({1'b0, s2_weight[j]})) * 18'(sample)
                         + 18'(signed'({1'b0, s2_other_weight[j]})) * 18'(other) + base + extra
                         + signed'(rounding));
        s3_shift[j] <= s2_shift[j];
      end
    end
  end

  // stage 4: shift and clip
  logic [9:0] pred_lane [LANES];
  logic [9:0] pred_lane_n [LANES];

  // the sums and the output lanes are held inverted, which the adders and the clip absorb
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      s3_sum[j] = ~s3_sum_n[j];
      pred_lane[j] = ~pred_lane_n[j];
    end
  end

  logic [1:0] out_plane_q;
  logic [2:0] out_log2_q;
  logic [11:2] out_x_q;
  logic [5:2] out_y_q;
  logic [5:0] out_qp_q;
  logic out_pass_q;
  logic out_low_rounding_q;

  assign pred_data = {pred_lane[3], pred_lane[2], pred_lane[1], pred_lane[0]};

  // only the fields that the forward transform reads are carried
  always_comb begin
    pred_desc = '0;
    pred_desc.plane = out_plane_q;
    pred_desc.log2_size = out_log2_q;
    pred_desc.x[11:2] = out_x_q;
    pred_desc.y[5:2] = out_y_q;
    pred_desc.qp_out = out_qp_q;
    pred_desc.pass = out_pass_q;
    pred_desc.low_rounding = out_low_rounding_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else if (advance) begin
      pred_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      pred_first <= s3_first;
      pred_last <= s3_last;
      if (s3_first) begin
        out_plane_q <= plane_q;
        out_log2_q <= log2_q;
        out_x_q <= desc_x_q;
        out_y_q <= desc_y_q;
        out_qp_q <= desc_qp_q;
        out_pass_q <= desc_pass_q;
        out_low_rounding_q <= desc_low_rounding_q;
      end
      for (int j = 0; j < LANES; j++) begin
        logic signed [17:0] value;
        value = s3_sum[j] >>> s3_shift[j];
        if (value > 18'sd511) begin
          pred_lane_n[j] <= -10'sd512;
        end else if (value < -18'sd512) begin
          pred_lane_n[j] <= 10'sd511;
        end else begin
          pred_lane_n[j] <= ~10'(value);
        end
      end
    end
  end

  // four-sample words: loads, strong smoothing and projection
  logic [9:0] word_left [LANES];
  logic [9:0] word_above [LANES];
  logic project_write;

  always_comb begin
    // A stalled projection step writes its value again, which leaves the line unchanged. Leaving the stall
    // out keeps pred_ready off the line's clock enables.
    project_write = s2_valid && s2_op == OP_PROJECT;
    for (int k = 0; k < LANES; k++) begin
      if (strong_pending_q) begin
        word_left[k] = strong_word_left_q[k];
        word_above[k] = strong_word_above_q[k];
      end else if (in_load_q) begin
        word_left[k] = act_sample[k];
        word_above[k] = act_sample[k];
      end else begin
        word_left[k] = s2_a[0];
        word_above[k] = s2_a[0];
      end
    end
  end

  // 4x4 takes one preparation cycle for substitution and projection together, so a dependent tu always
  // reaches its first beat in the same number of cycles
  logic [9:0] quick_side [4];
  logic [9:0] quick_value [3];

  always_comb begin
    for (int m = 1; m <= 4; m++) begin
      if (is_vertical_q) begin
        quick_side[m - 1] = fill_en[15] ? fill[15] : ref_q[CENTER - m];
      end else begin
        quick_side[m - 1] = fill_en[17] ? fill[17] : ref_q[CENTER + m];
      end
    end
    for (int d = 0; d < 3; d++) begin
      quick_value[d] = quick_side[0];
      for (int m = 1; m <= 4; m++) begin
        if (quick_source(angle_q, d + 1) == 4'(m)) begin
          quick_value[d] = quick_side[m - 1];
        end
      end
    end
  end

  // reference line writes
  // Every write reaches a position through its side's lane bus, so a position has no multiplexer of its
  // own. Lane j carries position 16 * b + j of block b on each side.
  logic [9:0] lane_left [16];
  logic [9:0] lane_above [16];
  logic [9:0] corner_value;
  logic [POSITIONS-1:0] lane_en;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (in_pass_q) begin
        lane_left[j] = pass_value[j];
        lane_above[j] = pass_value[j];
      end else if (in_subst_q) begin
        lane_left[j] = (j >= 12) ? fill[15] : fill[14];
        lane_above[j] = (j >= 1 && j <= 4) ? fill[17] : fill[18];
      end else begin
        lane_left[j] = word_left[(3 - j) & 3];
        lane_above[j] = word_above[(j + 3) & 3];
      end
    end
    // projected samples of 4x4 take their lanes from the fill of the side they land on
    for (int d = 1; d <= 3; d++) begin
      if (in_subst_q && quick_project_q && 2'(d) <= quick_count_q) begin
        if (is_vertical_q) begin
          lane_left[16 - d] = quick_value[d - 1];
        end else begin
          lane_above[d] = quick_value[d - 1];
        end
      end
    end
    if (in_pass_q) begin
      corner_value = pass_value[0];
    end else if (in_subst_q) begin
      corner_value = fill[16];
    end else begin
      corner_value = load_corner_value;
    end

    lane_en = '0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_en[CENTER + 1 + 4 * i + k] = load_above[i]
                                          || strong_write_q[i]
                                          || (project_write && !is_vertical_q && {1'b0, s2_dest} == 6'(1 + 4 * i + k));
        lane_en[CENTER - 1 - 4 * i - k] = load_left[i]
                                          || strong_write_q[i]
                                          || (project_write && is_vertical_q && {1'b0, s2_dest} == 6'(1 + 4 * i + k));
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_en[CENTER + 1 + 4 * i + k] = lane_en[CENTER + 1 + 4 * i + k] || fill_en[17 + i];
        lane_en[CENTER - 1 - 4 * i - k] = lane_en[CENTER - 1 - 4 * i - k] || fill_en[15 - i];
      end
    end
    lane_en[CENTER] = load_corner || fill_en[16];
    if (in_subst_q && quick_project_q) begin
      for (int d = 1; d <= 3; d++) begin
        if (2'(d) <= quick_count_q) begin
          lane_en[CENTER - d] = lane_en[CENTER - d] || is_vertical_q;
          lane_en[CENTER + d] = lane_en[CENTER + d] || !is_vertical_q;
        end
      end
    end
    if (in_pass_q) begin
      for (int p = 0; p < POSITIONS - 1; p++) begin
        if (pass_hot_q[p / 16] && position_in_range[p]) begin
          lane_en[p] = 1'b1;
        end
      end
    end
    if (end_write) begin
      lane_en[CENTER + 32] = lane_en[CENTER + 32] || size_q == 6'd16;
      lane_en[CENTER + 64] = 1'b1;
    end

    for (int p = 0; p < POSITIONS; p++) begin
      if (p < CENTER) begin
        ref_d[p] = lane_left[p % 16];
      end else if (p == CENTER) begin
        ref_d[p] = corner_value;
      end else if ((p == CENTER + 32 || p == CENTER + 64) && end_write) begin
        ref_d[p] = end_value;
      end else begin
        ref_d[p] = lane_above[p % 16];
      end
      ref_en[p] = lane_en[p];
    end
  end

  // Each position has its own clock gate, which replaces a hold multiplexer on every bit. The line is held
  // inverted so that the scan flop's inverted output gives the true value.
  logic [POSITIONS-1:0] ref_clk;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_ref
    trq_clock_gate u_gate (
      .clk(clk),
      .enable(ref_en[p]),
      .test_enable(scan_en),
      .gated_clk(ref_clk[p])
    );

    logic [9:0] inverted_q;

    always_ff @(posedge ref_clk[p]) begin
      inverted_q <= ~ref_d[p];
    end

    assign ref_q[p] = ~inverted_q;
  end

  // phase control
  state_t after_pass;

  always_comb begin
    if (strong_q) begin
      after_pass = STRONG;
    end else if (project_count_q != 5'd0) begin
      after_pass = PROJECT;
    end else if (is_dc_q && !small_dc_q) begin
      after_pass = DCSUM;
    end else begin
      after_pass = PREDICT;
    end
  end

  state_t state_next;
  logic pass_ahead;

  assign pass_ahead = in_load_q ? size_q != 6'd4 && (any_missing_q || filter_q)
                                : in_subst_q ? filter_q : in_pass_q && !pass_last_q;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (iss_valid) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_complete) begin
          if (any_missing_q) begin
            state_next = (size_q == 6'd4) ? SUBST : PASS;
          end else if (filter_q) begin
            state_next = PASS;
          end else if (is_dc_q) begin
            // dc_q follows the last load a cycle later, so the first beat issues from PREDICT
            state_next = PREDICT;
          end else begin
            state_next = after_pass;
          end
        end
      end
      SUBST: begin
        state_next = filter_q ? PASS : after_pass;
      end
      PASS: begin
        if (pass_last_q) begin
          state_next = after_pass;
        end
      end
      STRONG: begin
        if (strong_step_q == 4'd15) begin
          state_next = (project_count_q != 5'd0) ? PROJECT : PREDICT;
        end
      end
      PROJECT: begin
        if (advance && step_q == step_last_q) begin
          state_next = SETTLE;
        end
      end
      DCSUM: begin
        if (advance && step_q == step_last_q) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!s1_valid && (!s2_valid || advance)) begin
          state_next = PREDICT;
        end
      end
      PREDICT: begin
        if (advance && beat_q == beat_last_q) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!s1_valid || advance) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The phases that steer the line's lane buses are also kept as flags of their own, so that those selects
  // leave a register rather than a decode of state.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      in_load_q <= 1'b0;
      in_subst_q <= 1'b0;
      in_pass_q <= 1'b0;
      strong_write_q <= 16'd0;
      strong_pending_q <= 1'b0;
      refs_done <= 1'b0;
      ask_valid_q <= 1'b0;
    end else begin
      state <= state_next;
      in_load_q <= (state_next == LOAD);
      in_subst_q <= (state_next == SUBST);
      in_pass_q <= (state_next == PASS);
      strong_write_q <= (state == STRONG) ? 16'd1 << strong_step_q : 16'd0;
      strong_pending_q <= (state == STRONG);
      refs_done <= in_load_q && load_complete;
      if (in_load_q) begin
        if (load_complete) begin
          ask_valid_q <= 1'b0;
        end else if (ask_load) begin
          ask_valid_q <= pick_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_load_q && !load_complete && ask_load) begin
      ask_addr_q <= pick_addr;
    end
  end

  // issue capture and per-phase counters
  always_ff @(posedge clk) begin
    if (state == IDLE && iss_valid) begin
      desc_x_q <= iss_desc.x[11:2];
      desc_y_q <= iss_desc.y[5:2];
      desc_qp_q <= iss_desc.qp_out;
      desc_pass_q <= iss_desc.pass;
      desc_low_rounding_q <= iss_desc.low_rounding;
      log2_q <= iss_log2;
      size_q <= 6'd1 << iss_log2;
      plane_q <= iss_desc.plane;
      frontier_q <= iss_frontier;
      above_base_q <= iss_xs;
      left_base_q <= iss_ys;
      if (iss_xs == 5'd0 && iss_ys == 4'd0) begin
        corner_addr_q <= {5'b11100, iss_frontier, iss_desc.plane};
      end else begin
        corner_addr_q <= diag_addr(iss_desc.plane, iss_luma ? iss_slot : {1'b0, iss_slot[3:0]});
      end
      copy_corner_q <= iss_xs != 5'd0 && iss_ys == 4'd0;
      is_planar_q <= (iss_mode == 6'd0);
      is_dc_q <= (iss_mode == 6'd1);
      small_dc_q <= (iss_mode == 6'd1) && iss_log2 == 3'd2;
      is_vertical_q <= (iss_mode >= 6'd18);
      is_mode10_q <= (iss_mode == 6'd10);
      is_mode26_q <= (iss_mode == 6'd26);
      edge_filter_q <= iss_luma && iss_log2 != 3'd5;
      angle_q <= iss_angle;
      strong_q <= iss_filter && iss_desc.strong_smooth && iss_log2 == 3'd5;
      filter_q <= iss_filter && !(iss_desc.strong_smooth && iss_log2 == 3'd5);
      project_count_q <= (iss_log2 == 3'd2) ? 5'd0 : iss_project;
      quick_project_q <= (iss_log2 == 3'd2) && iss_project != 5'd0;
      quick_count_q <= 2'(iss_project);
      need_left_q <= iss_need_left;
      need_above_q <= iss_need_above;
      need_corner_q <= iss_desc.avail_corner;
      first_q <= iss_first;
      any_missing_q <= iss_missing || iss_log2 == 3'd2;
      done_left_n <= 16'hffff;
      done_above_n <= 16'hffff;
      done_corner_q <= 1'b0;
      asked_left_n <= 16'hffff;
      asked_above_n <= 16'hffff;
      asked_corner_q <= 1'b0;
      first_value_q <= 10'd0;
    end

    if (in_load_q) begin
      done_left_n <= ~(done_left_q | load_left);
      done_above_n <= ~(done_above_q | load_above);
      done_corner_q <= done_corner_q | load_corner;
      if (ask_load && pick_valid) begin
        asked_left_n <= ~(asked_left_q | pick_left);
        asked_above_n <= ~(asked_above_q | pick_above);
        asked_corner_q <= asked_corner_q | pick_corner;
      end
      for (int i = 0; i < 16; i++) begin
        if (load_left[i] && first_q == 6'(15 - i)) begin
          first_value_q <= act_sample[3];
        end
        if (load_above[i] && first_q == 6'(17 + i)) begin
          first_value_q <= act_sample[0];
        end
      end
      if (load_corner && first_q == 6'd16) begin
        first_value_q <= load_corner_value;
      end
    end

    // blocks of the pass, lowest first
    // The fetch select is the pass block in PASS and the stage 1 block otherwise. Whether PASS follows is
    // taken from the TU's flags rather than from state_next, which keeps the snooped loads off this register.
    // A TU that enters PASS from LOAD or SUBST issues no beat there, so the pass block can be held early.
    if (pass_ahead) begin
      fetch_hot_q <= {1'b0, 8'd1 << pass_next_block};
    end else if (advance) begin
      fetch_hot_q <= 9'd1 << low_fetch[7:4];
    end else begin
      fetch_hot_q <= s1_block_hot;
    end
    pass_left_q <= pass_next;
    pass_block_q <= pass_next_block;
    entry_avail_q <= entry_avail_next;
    entry_filter_q <= entry_filter_next;
    pass_hot_q <= 8'd1 << pass_next_block;
    pass_last_q <= (pass_next & ~(8'd1 << pass_next_block)) == 8'd0;
    if (in_pass_q) begin
      pass_started_q <= 1'b1;
      carry_q <= pass_in[16];
    end else begin
      pass_started_q <= 1'b0;
    end

    if (state != STRONG) begin
      strong_step_q <= 4'd0;
    end else begin
      strong_step_q <= strong_step_q + 4'd1;
      strong_left_acc_q <= strong_left_sum[LANES - 1];
      strong_above_acc_q <= strong_above_sum[LANES - 1];
      for (int k = 0; k < LANES; k++) begin
        strong_word_left_q[k] <= strong_left_sum[k][15:6];
        strong_word_above_q[k] <= strong_above_sum[k][15:6];
      end
    end

    // distance times the inverse angle plus the rounding, one step of the distance a projected sample
    if (state != PROJECT) begin
      project_sum_q <= 18'(inverse) + 18'd128;
    end else if (advance) begin
      project_sum_q <= project_sum_q + 18'(inverse);
    end

    if (state == PROJECT || state == DCSUM) begin
      if (advance) begin
        step_q <= step_q + 5'd1;
      end
    end else begin
      step_q <= 5'd0;
      step_last_q <= is_dc_q ? 5'((size_q >> 1) - 6'd1) : project_count_q - 5'd1;
    end
    if (state == IDLE) begin
      beat_q <= 9'd0;
      beat_last_q <= 9'((11'd1 << (2 * iss_log2 - 3'd2)) - 11'd1);
      x0_q <= 5'd0;
      y_q <= 5'd0;
      row_position_q <= 13'(iss_angle);
      for (int j = 0; j < LANES; j++) begin
        lane_position_q[j] <= 13'(iss_angle * (j + 1));
      end
    end else if (issue_predict) begin
      beat_q <= beat_q + 9'd1;
      if (row_end) begin
        x0_q <= 5'd0;
        y_q <= y_q + 5'd1;
        row_position_q <= row_position_q + 13'(angle_q);
        for (int j = 0; j < LANES; j++) begin
          lane_position_q[j] <= 13'(angle_q * (j + 1));
        end
      end else begin
        x0_q <= x0_q + 5'd4;
        for (int j = 0; j < LANES; j++) begin
          lane_position_q[j] <= lane_position_q[j] + (13'(angle_q) <<< 2);
        end
      end
    end

    // dc sum over the 2N references next to the block, taken from the loads when none is missing
    if (state == IDLE) begin
      dc_sum_q <= 16'd0;
      dc_sum_carry_q <= 16'd0;
    end else if (dc_add) begin
      dc_sum_q <= dc_next_sum;
      dc_sum_carry_q <= dc_next_carry;
    end
    dc_q <= 10'((dc_sum_q + dc_sum_carry_q + 16'(size_q)) >>> (log2_q + 3'd1));
  end

endmodule

module trq_unpack
  import trq_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic core_rst,
  input logic flush,

  input logic in_valid,
  output logic in_ready,
  input logic in_first,
  input logic in_last,
  input logic [127:0] in_data,

  output logic disp_valid,
  input logic disp_ready,
  output logic disp_first,
  output logic disp_last,
  output tu_desc_t disp_desc,

  output logic ord_valid,
  input logic ord_ready,
  output logic ord_picture,
  output logic [79:0] ord_header,

  input logic lvl_rd_req,
  input logic [7:0] lvl_rd_addr,
  output logic lvl_rd_gnt,
  output logic [63:0] lvl_rd_data,

  output logic tuok_valid,
  input logic tuok_ready,
  output logic tuok_bad,
  output logic [5:0] tuok_qp,
  output logic [2:0] tuok_log2_size,
  output logic tuok_pass
);

  localparam int ORDER_DEPTH = 4;
  localparam int ORDER_INDEX_W = $clog2(ORDER_DEPTH);
  localparam int TU_SLOTS = 8;
  localparam int SLOT_INDEX_W = $clog2(TU_SLOTS);

  typedef enum logic [1:0] {
    IDLE,
    LEVELS,
    DISCARD
  } state_t;

  state_t state;

  // input skid buffer
  logic skid_valid;
  logic [129:0] skid_beat;
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic [127:0] beat;
  logic beat_take;
  logic push_in;
  logic [129:0] next_beat;
  logic [12:0] next_size;
  logic [12:0] end_x;
  logic [12:0] end_y;

  assign in_ready = !skid_valid;
  assign push_in = in_valid && in_ready;
  assign next_beat = skid_valid ? skid_beat : {in_first, in_last, in_data};
  assign next_size = 13'd1 << next_beat[8:6];

  // Beat and skid data also load in reset, where their valid flags are cleared, to keep the
  // reset off the gate enables.
  logic beat_clk;
  logic skid_clk;

  trq_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_take || !beat_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  trq_clock_gate u_skid_gate (
    .clk(clk),
    .enable(push_in && beat_valid && !beat_take),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  // the far corner of a TU is added up as the beat is loaded, to keep the adders off the dispatch path
  always_ff @(posedge beat_clk) begin
    end_x <= {1'b0, next_beat[20:9]} + next_size;
    end_y <= {1'b0, next_beat[32:21]} + next_size;
    {beat_first, beat_last, beat} <= next_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_first, in_last, in_data};
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else if (beat_take || !beat_valid) begin
      beat_valid <= skid_valid || push_in;
      skid_valid <= 1'b0;
    end else if (push_in) begin
      skid_valid <= 1'b1;
    end
  end

  // header fields
  logic [3:0] rec_type;
  logic [1:0] plane;
  logic [2:0] log2_size;
  logic [11:0] pos_x;
  logic [11:0] pos_y;
  logic [5:0] mode;
  logic [5:0] qp_in;
  logic pass;
  logic strong_smooth;
  logic [15:0] raw_left;
  logic [15:0] raw_above;
  logic raw_corner;

  assign rec_type = beat[3:0];
  assign plane = beat[5:4];
  assign log2_size = beat[8:6];
  assign pos_x = beat[20:9];
  assign pos_y = beat[32:21];
  assign mode = beat[38:33];
  assign qp_in = beat[44:39];
  assign pass = beat[45];
  assign strong_smooth = beat[46];
  assign raw_left = beat[62:47];
  assign raw_above = beat[78:63];
  assign raw_corner = beat[79];

  // configuration and picture state
  logic have_config;
  logic have_picture;
  logic new_picture;
  logic [6:0] delta_y;
  logic [6:0] delta_cb;
  logic [6:0] delta_cr;
  logic low_rounding;
  logic [11:0] pic_width;
  logic [11:0] pic_height;

  // size decode
  logic [11:0] size;
  logic [8:0] size_words;
  logic [7:0] size_beats;
  logic size_legal;

  always_comb begin
    size = 12'd4;
    size_words = 9'd4;
    size_beats = 8'd2;
    case (log2_size)
      3'd3: begin
        size = 12'd8;
        size_words = 9'd16;
        size_beats = 8'd8;
      end
      3'd4: begin
        size = 12'd16;
        size_words = 9'd64;
        size_beats = 8'd32;
      end
      3'd5: begin
        size = 12'd32;
        size_words = 9'd256;
        size_beats = 8'd128;
      end
      default: ;
    endcase
  end

  assign size_legal = log2_size >= 3'd2 && log2_size <= 3'd5;

  // picture bounds of the plane
  logic [11:0] plane_width;
  logic [11:0] plane_height;
  logic aligned;
  logic in_picture;
  logic tu_legal;

  assign plane_width = plane == PLANE_Y ? pic_width : {1'b0, pic_width[11:1]};
  assign plane_height = plane == PLANE_Y ? pic_height : {1'b0, pic_height[11:1]};
  assign aligned = ((pos_x | pos_y) & (size - 12'd1)) == '0;
  assign in_picture = end_x <= {1'b0, plane_width} && end_y <= {1'b0, plane_height};
  assign tu_legal = have_picture && plane != 2'd3 && size_legal && mode <= 6'd34 && aligned && in_picture;

  // availability inside the picture
  // both planes are worked out and the plane picks one at the end, to keep the plane bits off the subtractors
  function automatic logic [15:0] segments_inside(input logic [10:0] limit, input logic [10:0] start);
    logic [10:0] count;
    count = limit - start;
    for (int i = 0; i < 16; i++) begin
      segments_inside[i] = count[10:4] != '0 || count[3:0] > 4'(i);
    end
  endfunction

  logic [15:0] rows_luma;
  logic [15:0] rows_chroma;
  logic [15:0] columns_luma;
  logic [15:0] columns_chroma;
  logic [15:0] avail_left;
  logic [15:0] avail_above;
  logic avail_corner;

  // positions and picture sizes are multiples of 4 in any legal record, so the low bits drop out
  assign rows_luma = segments_inside({1'b0, pic_height[11:2]}, {1'b0, pos_y[11:2]});
  assign rows_chroma = segments_inside({2'b00, pic_height[11:3]}, {1'b0, pos_y[11:2]});
  assign columns_luma = segments_inside({1'b0, pic_width[11:2]}, {1'b0, pos_x[11:2]});
  assign columns_chroma = segments_inside({2'b00, pic_width[11:3]}, {1'b0, pos_x[11:2]});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      avail_left[i] = raw_left[i] && pos_x != '0 && size[6:1] > 6'(i) && (plane == PLANE_Y ? rows_luma[i] : rows_chroma[i]);
      avail_above[i] = raw_above[i] && pos_y != '0 && size[6:1] > 6'(i) && (plane == PLANE_Y ? columns_luma[i] : columns_chroma[i]);
    end
  end

  assign avail_corner = raw_corner && pos_x != '0 && pos_y != '0;

  // output quantizer
  logic [6:0] delta;
  logic [7:0] qp_sum;
  logic [5:0] qp_out;

  assign delta = plane == PLANE_CR ? delta_cr : plane == PLANE_CB ? delta_cb : delta_y;
  assign qp_sum = {2'b00, qp_in} + {delta[6], delta};
  assign qp_out = qp_sum[7] ? 6'd0 : qp_sum > 8'd51 ? 6'd51 : qp_sum[5:0];

  // slots for a new record
  logic [4:0] disp_count;
  logic [4:0] done_count;
  logic [4:0] pop_count;
  logic [4:0] ord_wr;
  logic [4:0] ord_rd;
  logic ord_full;
  logic tu_slot_free;
  logic slots_free;

  assign ord_full = 5'(ord_wr - ord_rd) == 5'(ORDER_DEPTH);
  assign tu_slot_free = 5'(disp_count - pop_count) != 5'(TU_SLOTS);
  // a header waits for an empty dispatch register, to keep control's ready off the input stage
  assign slots_free = !disp_valid && !ord_full && tu_slot_free;

  // level writes
  logic [9:0] alloc_pos;
  logic [9:0] write_pos;
  logic [9:0] read_pos;
  logic ring_free;
  logic write_high;
  logic [7:0] beats_left;
  logic last_expected;
  logic write_req;
  logic write_gnt;
  logic level_beat;

  assign level_beat = beat_valid && !beat_first && state == LEVELS;
  // a word is written only after the requantizer has read its old contents
  assign ring_free = 10'(write_pos - read_pos) < 10'd256;
  assign write_req = level_beat && beat_last == last_expected && ring_free;
  assign write_gnt = write_req && !lvl_rd_req;

  // record state
  logic header_take;
  logic dispatch;
  logic tu_done;
  logic tu_done_bad;

  always_comb begin
    beat_take = 1'b0;
    header_take = 1'b0;
    tu_done = 1'b0;
    tu_done_bad = 1'b0;
    case (state)
      IDLE: begin
        if (beat_valid && !beat_first) begin
          beat_take = 1'b1;
        end else if (beat_valid && slots_free) begin
          beat_take = 1'b1;
          header_take = 1'b1;
        end
      end
      LEVELS: begin
        if (flush || (beat_valid && beat_first)) begin
          tu_done = 1'b1;
          tu_done_bad = 1'b1;
        end else if (level_beat && beat_last != last_expected) begin
          beat_take = 1'b1;
          tu_done = 1'b1;
          tu_done_bad = 1'b1;
        end else if (write_gnt && write_high) begin
          beat_take = 1'b1;
          tu_done = beat_last;
        end
      end
      default: begin
        beat_take = beat_valid && !beat_first;
      end
    endcase
  end

  assign dispatch = header_take && rec_type == REC_TU && tu_legal;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (header_take) begin
            if (beat_last) begin
              state <= IDLE;
            end else if (dispatch) begin
              state <= LEVELS;
            end else begin
              state <= DISCARD;
            end
          end
        end
        LEVELS: begin
          if (beat_valid && beat_first) begin
            state <= IDLE;
          end else if (level_beat && beat_last != last_expected) begin
            state <= beat_last ? IDLE : DISCARD;
          end else if (beat_take && beat_last) begin
            state <= IDLE;
          end
        end
        default: begin
          if (beat_valid && (beat_first || beat_last)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // configuration and picture records
  logic picture_take;

  assign picture_take = header_take && beat_last && rec_type == REC_PICTURE && have_config;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      have_config <= 1'b0;
      have_picture <= 1'b0;
      delta_y <= '0;
      delta_cb <= '0;
      delta_cr <= '0;
      low_rounding <= 1'b0;
      pic_width <= '0;
      pic_height <= '0;
    end else begin
      if (header_take && beat_last && rec_type == REC_CONFIG) begin
        have_config <= 1'b1;
        delta_y <= beat[10:4];
        delta_cb <= beat[17:11];
        delta_cr <= beat[24:18];
        low_rounding <= beat[25];
      end
      if (picture_take) begin
        have_picture <= 1'b1;
        pic_width <= beat[15:4];
        pic_height <= beat[27:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      new_picture <= 1'b0;
    end else if (picture_take) begin
      new_picture <= 1'b1;
    end else if (dispatch) begin
      new_picture <= 1'b0;
    end
  end

  // dispatch to control
  assign disp_first = 1'b1;
  assign disp_last = 1'b1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      disp_valid <= 1'b0;
    end else if (dispatch) begin
      disp_valid <= 1'b1;
    end else if (disp_ready) begin
      disp_valid <= 1'b0;
    end
  end

  // The desc is loaded on every header to keep the legality check off its enable. Only the fields that
  // later units read are held, and a dispatched tu is aligned, so the low position bits are 0.
  logic [1:0] desc_plane;
  logic [2:0] desc_log2_size;
  logic [11:2] desc_x;
  logic [11:2] desc_y;
  logic [5:0] desc_mode;
  logic [5:0] desc_qp_out;
  logic desc_pass;
  logic desc_strong_smooth;
  logic [15:0] desc_avail_left;
  logic [15:0] desc_avail_above;
  logic desc_avail_corner;
  logic desc_new_picture;
  logic desc_low_rounding;

  logic header_clk;

  trq_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_take),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    desc_plane <= plane;
    desc_log2_size <= log2_size;
    desc_x <= pos_x[11:2];
    desc_y <= pos_y[11:2];
    desc_mode <= mode;
    desc_qp_out <= qp_out;
    desc_pass <= pass;
    desc_strong_smooth <= strong_smooth;
    desc_avail_left <= avail_left;
    desc_avail_above <= avail_above;
    desc_avail_corner <= avail_corner;
    desc_new_picture <= new_picture;
    desc_low_rounding <= low_rounding;
  end

  always_comb begin
    disp_desc = '0;
    disp_desc.plane = desc_plane;
    disp_desc.log2_size = desc_log2_size;
    disp_desc.x[11:2] = desc_x;
    disp_desc.y[11:2] = desc_y;
    disp_desc.mode = desc_mode;
    disp_desc.qp_out = desc_qp_out;
    disp_desc.pass = desc_pass;
    disp_desc.strong_smooth = desc_strong_smooth;
    disp_desc.avail_left = desc_avail_left;
    disp_desc.avail_above = desc_avail_above;
    disp_desc.avail_corner = desc_avail_corner;
    disp_desc.new_picture = desc_new_picture;
    disp_desc.low_rounding = desc_low_rounding;
  end

  // order queue
  // the record type is not stored, since the picture flag gives it
  logic [76:0] ord_entry [ORDER_DEPTH];
  logic ord_push;
  logic [80:0] ord_new;
  logic [76:0] ord_head;

  assign ord_push = dispatch || picture_take;

  always_comb begin
    ord_new = '0;
    if (rec_type == REC_PICTURE) begin
      ord_new[80] = 1'b1;
      ord_new[3:0] = REC_PICTURE;
      ord_new[43:4] = beat[43:4];
      ord_new[50:44] = delta_y;
      ord_new[57:51] = delta_cb;
      ord_new[64:58] = delta_cr;
    end else begin
      ord_new[79:0] = beat[79:0];
      ord_new[44:39] = pass ? qp_in : qp_out;
    end
  end

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_ord_entry
    logic entry_clk;
    logic [76:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(header_take && ORDER_INDEX_W'(ord_wr) == ORDER_INDEX_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ord_new[80:4];
    end

    assign ord_entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ord_wr <= '0;
      ord_rd <= '0;
    end else begin
      ord_wr <= ord_wr + 5'(ord_push);
      ord_rd <= ord_rd + 5'(ord_valid && ord_ready);
    end
  end

  assign ord_valid = ord_wr != ord_rd;
  assign ord_head = ord_entry[ORDER_INDEX_W'(ord_rd)];
  assign ord_picture = ord_head[76];
  assign ord_header = {ord_head[75:0], ord_head[76] ? REC_PICTURE : REC_TU};

  // level ring and its writes
  always_ff @(posedge clk) begin
    if (core_rst) begin
      alloc_pos <= '0;
      write_pos <= '0;
      write_high <= 1'b0;
      beats_left <= '0;
      last_expected <= 1'b0;
    end else if (dispatch) begin
      alloc_pos <= alloc_pos + 10'(size_words);
      write_pos <= alloc_pos;
      write_high <= 1'b0;
      beats_left <= size_beats;
      last_expected <= 1'b0;
    end else if (write_gnt) begin
      write_pos <= write_pos + 10'd1;
      write_high <= !write_high;
      if (write_high) begin
        beats_left <= beats_left - 8'd1;
        last_expected <= beats_left == 8'd2;
      end
    end
  end

  // reads have priority
  logic [63:0] write_data;

  assign write_data = write_high ? beat[127:64] : beat[63:0];
  assign lvl_rd_gnt = lvl_rd_req;

  trq_sram_256x64 u_level_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(lvl_rd_req || write_req),
    .we(!lvl_rd_req),
    .addr(lvl_rd_req ? lvl_rd_addr : write_pos[7:0]),
    .wdata(write_data),
    .rdata(lvl_rd_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pos <= '0;
    end else begin
      read_pos <= read_pos + 10'(lvl_rd_req);
    end
  end

  // completion queue
  logic tu_bad [TU_SLOTS];
  logic [9:0] tu_param [TU_SLOTS];
  logic header_bad;

  // a header taken as the flush starts has lost the rest of its record
  assign header_bad = dispatch && (beat_last || flush);

  for (genvar index = 0; index < TU_SLOTS; index++) begin : g_tu_param
    logic entry_clk;
    logic [9:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(header_take && SLOT_INDEX_W'(disp_count) == SLOT_INDEX_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {qp_in, log2_size, pass};
    end

    assign tu_param[index] = value;
  end

  always_ff @(posedge clk) begin
    if (tu_done || header_bad) begin
      tu_bad[SLOT_INDEX_W'(done_count)] <= tu_done_bad || header_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      disp_count <= '0;
      done_count <= '0;
      pop_count <= '0;
    end else begin
      disp_count <= disp_count + 5'(dispatch);
      done_count <= done_count + 5'(tu_done || header_bad);
      pop_count <= pop_count + 5'(tuok_valid && tuok_ready);
    end
  end

  assign tuok_valid = done_count != pop_count;
  assign tuok_bad = tu_bad[SLOT_INDEX_W'(pop_count)];
  assign {tuok_qp, tuok_log2_size, tuok_pass} = tu_param[SLOT_INDEX_W'(pop_count)];

endmodule

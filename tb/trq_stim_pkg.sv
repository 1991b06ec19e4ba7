package trq_stim_pkg;

  typedef struct {
    logic [127:0] data;
    logic first;
    logic last;
    int idle;
  } stim_beat_t;

  typedef stim_beat_t beat_queue_t[$];

  typedef struct {
    int plane;
    int log2_size;
    int x;
    int y;
    int mode;
    int qp;
    bit pass;
    bit strong_smoothing;
    logic [15:0] avail_left;
    logic [15:0] avail_above;
    logic avail_corner;
    int level_kind;
  } tu_fields_t;

  typedef enum int {
    LEVELS_TYPICAL,
    LEVELS_ZERO,
    LEVELS_DENSE,
    LEVELS_EXTREME,
    LEVELS_GIVEN
  } level_kind_t;

  typedef logic [15:0] level_array_t[];

  function automatic int pick(int count);
    return int'($urandom_range(count - 1));
  endfunction

  function automatic int pick_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int clip_qp(int qp);
    if (qp < 0) return 0;
    if (qp > 51) return 51;
    return qp;
  endfunction

  // H.265 4:2:0 chroma QP table
  function automatic int chroma_qp(int qp);
    int table_from_30[14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};
    if (qp < 30) return qp;
    if (qp > 43) return qp - 6;
    return table_from_30[qp - 30];
  endfunction

  class trq_stimulus;

    stim_beat_t beats[$];
    tu_fields_t planned[$];
    level_array_t given_levels;
    int pending_idle = 0;

    // content mix
    int leaf32_pct = 25;
    int leaf16_pct = 55;
    int split8_pct = 40;
    int limit_4x4_permille = 90;
    int zero_pct = 15;
    int pass_pct = 2;
    int qp_base = 30;
    int qp_spread = 3;
    bit junk = 1;
    int outside_pct = 0;
    bit isolated = 0;
    bit chroma = 1;
    int force_mode = -1;

    // low_rounding of the configuration records, drawn for each record when negative
    int low_rounding = 0;

    // record faults mixed into emitted content
    int config_pct = 0;
    int discard_pct = 0;
    int bad_pct = 0;
    int stray_pct = 0;

    // picture in progress
    int width = 8;
    int height = 8;
    bit decoded[];
    int slice_starts[$];

    // tallies
    longint tu_samples = 0;
    longint tu_records = 0;
    longint luma_area = 0;
    longint luma_area_4x4 = 0;
    longint discarded_records = 0;
    longint bad_records = 0;

    function void push(logic [127:0] data, logic first, logic last);
      stim_beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.last = last;
      beat.idle = pending_idle;
      pending_idle = 0;
      beats.push_back(beat);
    endfunction

    function void push_queue(beat_queue_t beat_list);
      foreach (beat_list[i]) begin
        push(beat_list[i].data, beat_list[i].first, beat_list[i].last);
      end
    endfunction

    function void idle(int cycles);
      pending_idle += cycles;
    endfunction

    function logic [127:0] filler();
      logic [127:0] value;
      value = '0;
      if (junk) begin
        for (int i = 0; i < 4; i++) begin
          value[32*i +: 32] = $urandom();
        end
      end
      return value;
    endfunction

    // configuration and picture records

    function void config_record(int delta_y, int delta_cb, int delta_cr);
      logic [127:0] data;
      data = filler();
      data[3:0] = 4'd1;
      data[10:4] = 7'(delta_y);
      data[17:11] = 7'(delta_cb);
      data[24:18] = 7'(delta_cr);
      data[25] = low_rounding < 0 ? 1'(pick(2)) : 1'(low_rounding);
      push(data, 1'b1, 1'b1);
    endfunction

    function void random_config();
      config_record(pick_range(-8, 12), pick_range(-6, 10), pick_range(-6, 10));
    endfunction

    function logic [127:0] picture_beat(int picture_width, int picture_height, int id);
      logic [127:0] data;
      data = filler();
      data[3:0] = 4'd2;
      data[15:4] = 12'(picture_width);
      data[27:16] = 12'(picture_height);
      data[43:28] = 16'(id);
      return data;
    endfunction

    function void new_picture(int picture_width, int picture_height);
      width = picture_width;
      height = picture_height;
      decoded = new[3 * (width / 4) * (height / 4)];
      slice_starts.delete();
    endfunction

    function void picture_start(int picture_width, int picture_height, int id);
      push(picture_beat(picture_width, picture_height, id), 1'b1, 1'b1);
      new_picture(picture_width, picture_height);
    endfunction

    // decoding state and availability

    function int plane_width(int plane);
      return plane == 0 ? width : width / 2;
    endfunction

    function int plane_height(int plane);
      return plane == 0 ? height : height / 2;
    endfunction

    function bit in_picture(int plane, int x, int y);
      return x >= 0 && y >= 0 && x < plane_width(plane) && y < plane_height(plane);
    endfunction

    function int unit_index(int plane, int x, int y);
      return plane * (width / 4) * (height / 4) + (y / 4) * (plane_width(plane) / 4) + x / 4;
    endfunction

    function int slice_of(int plane, int x, int y);
      int ctu_size;
      int address;
      int slice;
      ctu_size = plane == 0 ? 64 : 32;
      address = (y / ctu_size) * ((width + 63) / 64) + x / ctu_size;
      slice = 0;
      foreach (slice_starts[i]) begin
        if (address >= slice_starts[i]) slice++;
      end
      return slice;
    endfunction

    function bit available(int plane, int x, int y, int from_x, int from_y);
      if (!in_picture(plane, x, y)) return 0;
      if (!decoded[unit_index(plane, x, y)]) return 0;
      return slice_of(plane, x, y) == slice_of(plane, from_x, from_y);
    endfunction

    function void mark_decoded(tu_fields_t tu);
      int size;
      size = 1 << tu.log2_size;
      for (int y = tu.y; y < tu.y + size; y += 4) begin
        for (int x = tu.x; x < tu.x + size; x += 4) begin
          decoded[unit_index(tu.plane, x, y)] = 1'b1;
        end
      end
    endfunction

    // segments outside the picture may also be marked, since the block masks them
    function tu_fields_t set_availability(tu_fields_t tu);
      int size;
      int segments;
      bit mark_outside;
      size = 1 << tu.log2_size;
      segments = 2 * size / 4;
      mark_outside = chance(outside_pct);
      tu.avail_left = junk ? 16'($urandom()) : '0;
      tu.avail_above = junk ? 16'($urandom()) : '0;
      for (int i = 0; i < segments; i++) begin
        tu.avail_left[i] = available(tu.plane, tu.x - 1, tu.y + 4 * i, tu.x, tu.y);
        tu.avail_above[i] = available(tu.plane, tu.x + 4 * i, tu.y - 1, tu.x, tu.y);
        if (mark_outside && !in_picture(tu.plane, tu.x - 1, tu.y + 4 * i)) tu.avail_left[i] = 1'b1;
        if (mark_outside && !in_picture(tu.plane, tu.x + 4 * i, tu.y - 1)) tu.avail_above[i] = 1'b1;
      end
      tu.avail_corner = available(tu.plane, tu.x - 1, tu.y - 1, tu.x, tu.y);
      if (mark_outside && !in_picture(tu.plane, tu.x - 1, tu.y - 1)) tu.avail_corner = 1'b1;

      // isolated TUs read no neighbour, so no TU waits for another's edge
      if (isolated) begin
        tu.avail_left = '0;
        tu.avail_above = '0;
        tu.avail_corner = 1'b0;
      end
      return tu;
    endfunction

    // modes and QP as a decoder would set them

    function int luma_mode();
      int roll;
      if (force_mode >= 0) return force_mode;
      roll = pick(100);
      if (roll < 25) return 0;
      if (roll < 37) return 1;
      if (roll < 47) return 26;
      if (roll < 57) return 10;
      return pick_range(2, 34);
    endfunction

    function int chroma_mode(int luma);
      int candidates[4] = '{0, 26, 10, 1};
      int choice;
      choice = pick(5);
      if (choice == 4) return luma;
      if (candidates[choice] == luma) return 34;
      return candidates[choice];
    endfunction

    function tu_fields_t plan_tu(int plane, int log2_size, int x, int y, int mode, int qp_luma);
      tu_fields_t tu;
      tu.plane = plane;
      tu.log2_size = log2_size;
      tu.x = x;
      tu.y = y;
      tu.mode = mode;
      tu.qp = plane == 0 ? qp_luma : chroma_qp(qp_luma);
      tu.pass = chance(pass_pct);
      tu.strong_smoothing = plane == 0 && log2_size == 5 && chance(50);
      tu.level_kind = -1;
      tu = set_availability(tu);
      return tu;
    endfunction

    // plans a TU in decoding order; later TUs see it as decoded
    function void plan(tu_fields_t tu);
      mark_decoded(tu);
      planned.push_back(tu);
      if (tu.plane == 0) begin
        luma_area += (1 << (2 * tu.log2_size));
        if (tu.log2_size == 2) luma_area_4x4 += 16;
      end
    endfunction

    // coding quadtree of one CTU

    function void leaf(int x, int y, int log2_size);
      int qp_luma;
      int mode;
      int first_mode;
      bit split_4x4;
      qp_luma = clip_qp(qp_base + pick_range(-qp_spread, qp_spread));
      split_4x4 = log2_size == 3 && chance(split8_pct)
                  && (luma_area_4x4 + 64) * 1000 <= limit_4x4_permille * (luma_area + 64);
      if (split_4x4) begin
        for (int q = 0; q < 4; q++) begin
          mode = luma_mode();
          if (q == 0) first_mode = mode;
          plan(plan_tu(0, 2, x + (q % 2) * 4, y + (q / 2) * 4, mode, qp_luma));
        end
        mode = chroma_mode(first_mode);
        if (chroma) begin
          plan(plan_tu(1, 2, x / 2, y / 2, mode, qp_luma));
          plan(plan_tu(2, 2, x / 2, y / 2, mode, qp_luma));
        end
        return;
      end
      mode = luma_mode();
      plan(plan_tu(0, log2_size, x, y, mode, qp_luma));
      mode = chroma_mode(mode);
      if (chroma) begin
        plan(plan_tu(1, log2_size - 1, x / 2, y / 2, mode, qp_luma));
        plan(plan_tu(2, log2_size - 1, x / 2, y / 2, mode, qp_luma));
      end
    endfunction

    function void coding_block(int x, int y, int log2_size);
      int size;
      bit split;
      size = 1 << log2_size;
      if (x >= width || y >= height) return;
      if (x + size > width || y + size > height) begin
        split = 1'b1;
      end else if (log2_size == 5) begin
        split = !chance(leaf32_pct);
      end else if (log2_size == 4) begin
        split = !chance(leaf16_pct);
      end else begin
        split = 1'b0;
      end
      if (!split) begin
        leaf(x, y, log2_size);
        return;
      end
      for (int q = 0; q < 4; q++) begin
        coding_block(x + (q % 2) * size / 2, y + (q / 2) * size / 2, log2_size - 1);
      end
    endfunction

    function void plan_ctu(int column, int row);
      for (int q = 0; q < 4; q++) begin
        coding_block(column * 64 + (q % 2) * 32, row * 64 + (q / 2) * 32, 5);
      end
    endfunction

    function void plan_picture();
      for (int row = 0; row < (height + 63) / 64; row++) begin
        for (int column = 0; column < (width + 63) / 64; column++) begin
          plan_ctu(column, row);
        end
      end
    endfunction

    // levels, column-major: index u*N + v

    function level_array_t make_levels(int size, level_kind_t kind);
      level_array_t levels;
      int distance;
      int magnitude;
      int extremes[8] = '{32767, -32768, -32767, 32766, 1, -1, 12345, -20000};
      if (kind == LEVELS_GIVEN) return given_levels;
      levels = new[size * size];
      for (int u = 0; u < size; u++) begin
        for (int v = 0; v < size; v++) begin
          distance = u + v;
          magnitude = 0;
          case (kind)
            LEVELS_TYPICAL: begin
              if (pick(100) < 70 * size / (size + 6 * distance)) begin
                magnitude = 1;
                while (magnitude < 24 && chance(40)) magnitude++;
                if (distance == 0 && chance(30)) magnitude += pick(200);
              end
            end
            LEVELS_DENSE: magnitude = pick_range(1, 600);
            LEVELS_EXTREME: magnitude = chance(60) ? extremes[pick(8)] : pick(3000);
            default: magnitude = 0;
          endcase
          levels[u * size + v] = 16'(chance(50) ? -magnitude : magnitude);
        end
      end
      return levels;
    endfunction

    function logic [127:0] tu_header(tu_fields_t tu);
      logic [127:0] data;
      data = filler();
      data[3:0] = 4'd3;
      data[5:4] = 2'(tu.plane);
      data[8:6] = 3'(tu.log2_size);
      data[20:9] = 12'(tu.x);
      data[32:21] = 12'(tu.y);
      data[38:33] = 6'(tu.mode);
      data[44:39] = 6'(tu.qp);
      data[45] = tu.pass;
      data[46] = tu.strong_smoothing;
      data[62:47] = tu.avail_left;
      data[78:63] = tu.avail_above;
      data[79] = tu.avail_corner;
      return data;
    endfunction

    // a TU record; level_beats and terminate give the malformed lengths
    function beat_queue_t tu_beats(tu_fields_t tu, level_kind_t kind, int level_beats = -1,
                                   bit terminate = 1'b1);
      beat_queue_t beat_list;
      stim_beat_t beat;
      level_array_t levels;
      int size;
      int count;
      size = 1 << tu.log2_size;
      count = level_beats < 0 ? size * size / 8 : level_beats;
      levels = make_levels(size, kind);
      beat.idle = 0;
      beat.data = tu_header(tu);
      beat.first = 1'b1;
      beat.last = terminate && count == 0;
      beat_list.push_back(beat);
      for (int b = 0; b < count; b++) begin
        for (int k = 0; k < 8; k++) begin
          beat.data[16*k +: 16] = 8 * b + k < size * size ? levels[8 * b + k] : 16'($urandom());
        end
        beat.first = 1'b0;
        beat.last = terminate && b == count - 1;
        beat_list.push_back(beat);
      end
      return beat_list;
    endfunction

    function level_kind_t kind_of(tu_fields_t tu);
      if (tu.level_kind >= 0) return level_kind_t'(tu.level_kind);
      return chance(zero_pct) ? LEVELS_ZERO : LEVELS_TYPICAL;
    endfunction

    // records that the block must discard whole

    function void discarded_record(tu_fields_t tu);
      logic [127:0] data;
      int size;
      int kind;
      size = 1 << tu.log2_size;
      kind = pick(10);
      discarded_records++;
      case (kind)
        0: begin
          data = filler();
          data[3:0] = 4'(pick(2) == 0 ? 0 : pick_range(4, 15));
          push(data, 1'b1, 1'b1);
        end
        1: begin
          int count;
          count = pick_range(2, 6);
          for (int b = 0; b < count; b++) begin
            data = filler();
            if (b == 0) data[3:0] = 4'(pick_range(4, 15));
            push(data, b == 0, b == count - 1);
          end
        end
        2: begin
          data = filler();
          data[3:0] = 4'd1;
          push(data, 1'b1, 1'b0);
          push(filler(), 1'b0, 1'b1);
        end
        3: begin
          push(picture_beat(width, height, pick(65536)), 1'b1, 1'b0);
          push(filler(), 1'b0, 1'b0);
          push(filler(), 1'b0, 1'b1);
        end
        4: begin
          tu.plane = 3;
          push_queue(tu_beats(tu, LEVELS_DENSE));
        end
        5: begin
          tu.log2_size = pick(2) == 0 ? pick(2) : pick_range(6, 7);
          push_queue(tu_beats(tu, LEVELS_DENSE, pick_range(1, 8)));
        end
        6: begin
          tu.mode = pick_range(35, 63);
          push_queue(tu_beats(tu, LEVELS_DENSE));
        end
        7: begin
          if (chance(50)) tu.x += size == 4 ? 2 : 4;
          else tu.y += size == 4 ? 2 : 4;
          push_queue(tu_beats(tu, LEVELS_DENSE));
        end
        8: begin
          tu.y = (plane_height(tu.plane) / size) * size;
          if (tu.y + size <= plane_height(tu.plane)) tu.y += size;
          push_queue(tu_beats(tu, LEVELS_DENSE));
        end
        default: begin
          tu.x = (plane_width(tu.plane) + size - 1) / size * size;
          push_queue(tu_beats(tu, LEVELS_DENSE));
        end
      endcase
    endfunction

    // a TU whose header is accepted but whose length is wrong
    function void bad_record(tu_fields_t tu);
      int expected;
      expected = (1 << (2 * tu.log2_size)) / 8;
      bad_records++;
      case (pick(4))
        0: push_queue(tu_beats(tu, kind_of(tu), pick(expected)));
        1: push_queue(tu_beats(tu, kind_of(tu), expected + pick_range(1, 3)));
        2: push_queue(tu_beats(tu, kind_of(tu), pick_range(0, expected), 1'b0));
        default: begin
          push_queue(tu_beats(tu, kind_of(tu), pick_range(0, expected), 1'b0));
          random_config();
        end
      endcase
    endfunction

    // sends n planned TUs (all when n < 0) with the faults that the settings ask for
    function void emit(int count = -1);
      tu_fields_t tu;
      while (planned.size() > 0 && count != 0) begin
        tu = planned.pop_front();
        count--;
        if (chance(config_pct)) random_config();
        if (chance(discard_pct)) discarded_record(tu);
        if (chance(stray_pct)) push(filler(), 1'b0, chance(50));
        tu_records++;
        tu_samples += 1 << (2 * tu.log2_size);
        if (chance(bad_pct)) begin
          bad_record(tu);
        end else begin
          push_queue(tu_beats(tu, kind_of(tu)));
        end
      end
    endfunction

    // the next planned TU cut after some of its beats; the rest is returned
    function beat_queue_t emit_part(int sent_beats = -1);
      tu_fields_t tu;
      beat_queue_t beat_list;
      beat_queue_t rest;
      int cut;
      if (planned.size() == 0) return rest;
      tu = planned.pop_front();
      tu_records++;
      tu_samples += 1 << (2 * tu.log2_size);
      beat_list = tu_beats(tu, kind_of(tu));
      cut = sent_beats > 0 ? sent_beats : pick_range(1, beat_list.size() - 1);
      foreach (beat_list[i]) begin
        if (i < cut) push(beat_list[i].data, beat_list[i].first, beat_list[i].last);
        else rest.push_back(beat_list[i]);
      end
      return rest;
    endfunction

    function longint planned_samples();
      longint total;
      total = 0;
      foreach (planned[i]) total += 1 << (2 * planned[i].log2_size);
      return total;
    endfunction

  endclass

endpackage

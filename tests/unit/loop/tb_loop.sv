module tb_loop;
  import trq_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle;

  always #5 clk = !clk;

  // loop under test
  logic scan_en = 1'b0;
  logic disp_valid;
  logic disp_ready;
  logic disp_first = 1'b1;
  logic disp_last = 1'b1;
  tu_desc_t disp_desc;
  logic iss_valid;
  logic iss_ready;
  tu_desc_t iss_desc;
  logic refs_done;
  logic [9:0] refs_save;
  logic [15:0] blk_left;
  logic [15:0] blk_above;
  logic blk_corner;
  logic [15:0] stale_left;
  logic [15:0] stale_above;
  logic stale_corner;
  logic ref_rd_valid;
  logic ref_rd_ready;
  logic [7:0] ref_rd_addr;
  logic act_valid;
  logic act_write;
  logic act_pred;
  logic act_copy;
  logic [7:0] act_addr;
  logic [39:0] act_data;
  logic line_valid;
  logic line_ready;
  logic line_copy;
  logic line_frontier;
  logic [5:0] line_ctu_x;
  logic line_done;
  logic edge_wr_valid;
  logic [7:0] edge_wr_addr;
  logic [39:0] edge_wr_data;
  logic edge_done;
  logic pred_valid;
  logic pred_ready;
  logic pred_first;
  logic pred_last;
  tu_desc_t pred_desc;
  logic [39:0] pred_data;
  logic res_valid;
  logic res_ready;
  logic res_first;
  logic res_last;
  tu_desc_t res_desc;
  logic [63:0] res_data;

  // Ports connect by name, so the bench builds with or without refs_save, the stale flags and act_copy.
  // A signal that no port of the build uses stays undriven.
  trq_ctrl u_ctrl (.*);

  trq_nbr u_nbr (.*);

  trq_pred #(.TRANSFORM_WIDTH(4)) u_pred (.*);

  trq_recon u_recon (.*);

  // picture model
  localparam int MAX_W = 384;
  localparam int MAX_H = 256;

  int pic_w;
  int pic_h;
  int picture [3][MAX_H][MAX_W];
  bit decoded [3][MAX_H][MAX_W];

  typedef struct {
    int plane;
    int log2n;
    int x;
    int y;
    int mode;
    bit smooth;
    bit new_picture;
    int first_expect;
    int width;
    int height;
    logic [15:0] avail_left;
    logic [15:0] avail_above;
    bit avail_corner;
    int scenario;
  } tu_t;

  tu_t tus [$];
  int expect_pred [$];
  int tu_total;

  // scenarios, each named in its error lines and summed up at the end
  string scenario_name [$];
  int scenario_tus [$];
  int scenario_wrong_tus [$];
  int scenario_wrong_samples [$];
  int scenario_other [$];
  int scenario_cycle [$];
  int scenario_now;

  function automatic void begin_scenario(string name);
    scenario_now = scenario_name.size();
    scenario_name.push_back(name);
    scenario_tus.push_back(0);
    scenario_wrong_tus.push_back(0);
    scenario_wrong_samples.push_back(0);
    scenario_other.push_back(0);
    scenario_cycle.push_back(cycle);
  endfunction

  function automatic int residual(int plane, int x, int y, int width);
    int h = (x * 73 + y * 151 + plane * 37 + width * 11) * 2654435;
    h = h ^ (h >>> 13);
    return (h % 301);
  endfunction

  function automatic bit in_picture(int plane, int x, int y);
    int w = (plane == 0) ? pic_w : pic_w / 2;
    int h = (plane == 0) ? pic_h : pic_h / 2;
    return x >= 0 && y >= 0 && x < w && y < h;
  endfunction

  function automatic bit seen(int plane, int x, int y);
    return in_picture(plane, x, y) && decoded[plane][y][x];
  endfunction

  function automatic void start_picture(int width, int height);
    pic_w = width;
    pic_h = height;
    for (int p = 0; p < 3; p++) begin
      for (int yy = 0; yy < MAX_H; yy++) begin
        for (int xx = 0; xx < MAX_W; xx++) begin
          decoded[p][yy][xx] = 0;
        end
      end
    end
  endfunction

  // availability as H.265 derives it from what was decoded
  typedef struct packed {
    logic [15:0] left;
    logic [15:0] above;
    logic corner;
  } avail_t;

  function automatic avail_t decoded_avail(int plane, int log2n, int x, int y);
    int n = 1 << log2n;
    avail_t a;
    a.left = '0;
    a.above = '0;
    for (int i = 0; i < 2 * n / 4; i++) begin
      a.left[i] = 1;
      a.above[i] = 1;
      for (int k = 0; k < 4; k++) begin
        if (!seen(plane, x - 1, y + 4 * i + k)) begin
          a.left[i] = 0;
        end
        if (!seen(plane, x + 4 * i + k, y - 1)) begin
          a.above[i] = 0;
        end
      end
    end
    a.corner = seen(plane, x - 1, y - 1);
    return a;
  endfunction

  // one tu in decoding order: expected prediction from the given availability, then its error
  task automatic model_tu_avail(int plane, int log2n, int x, int y, int mode, bit smooth, bit new_picture,
                                avail_t given);
    int n = 1 << log2n;
    tu_t tu;
    loop_ref_pkg::line_t samples;
    loop_ref_pkg::block_t block;
    bit [128:0] available;
    tu.plane = plane;
    tu.log2n = log2n;
    tu.x = x;
    tu.y = y;
    tu.mode = mode;
    tu.smooth = smooth;
    tu.new_picture = new_picture;
    tu.width = pic_w;
    tu.height = pic_h;
    tu.scenario = scenario_now;

    // unused bits are dropped and segments outside the picture masked, as unpack does
    tu.avail_left = '0;
    tu.avail_above = '0;
    for (int i = 0; i < 2 * n / 4; i++) begin
      tu.avail_left[i] = given.left[i];
      tu.avail_above[i] = given.above[i];
      for (int k = 0; k < 4; k++) begin
        if (!in_picture(plane, x - 1, y + 4 * i + k)) begin
          tu.avail_left[i] = 0;
        end
        if (!in_picture(plane, x + 4 * i + k, y - 1)) begin
          tu.avail_above[i] = 0;
        end
      end
    end
    tu.avail_corner = given.corner && in_picture(plane, x - 1, y - 1);

    // a set bit must cover decoded samples only, or the scenario breaks the decoder obligations
    for (int i = 0; i < 2 * n; i++) begin
      if ((tu.avail_left[i / 4] && !seen(plane, x - 1, y + i))
          || (tu.avail_above[i / 4] && !seen(plane, x + i, y - 1))) begin
        $fatal(1, "scenario %s: tu plane %0d at (%0d,%0d) marks a sample available that was not decoded",
               scenario_name[scenario_now], plane, x, y);
      end
    end
    if (tu.avail_corner && !seen(plane, x - 1, y - 1)) begin
      $fatal(1, "scenario %s: tu plane %0d at (%0d,%0d) marks its corner available, which was not decoded",
             scenario_name[scenario_now], plane, x, y);
    end

    available = '0;
    foreach (samples[i]) begin
      samples[i] = 0;
    end
    for (int i = 0; i < 2 * n; i++) begin
      if (tu.avail_left[i / 4]) begin
        samples[63 - i] = picture[plane][y + i][x - 1];
        available[63 - i] = 1;
      end
      if (tu.avail_above[i / 4]) begin
        samples[65 + i] = picture[plane][y - 1][x + i];
        available[65 + i] = 1;
      end
    end
    if (tu.avail_corner) begin
      samples[64] = picture[plane][y - 1][x - 1];
      available[64] = 1;
    end
    block = loop_ref_pkg::predict_block(plane, log2n, mode, smooth, samples, available);

    tu.first_expect = expect_pred.size();
    for (int i = 0; i < n * n; i++) begin
      int e;
      e = 0;
      expect_pred.push_back(block[i]);
      e = block[i] + residual(plane, x + i % n, y + i / n, pic_w);
      e = (e > 511) ? 511 : (e < -512) ? -512 : e;
      picture[plane][y + i / n][x + i % n] = e;
      decoded[plane][y + i / n][x + i % n] = 1;
    end
    tus.push_back(tu);
  endtask

  task automatic model_tu(int plane, int log2n, int x, int y, int mode, bit smooth, bit new_picture);
    model_tu_avail(plane, log2n, x, y, mode, smooth, new_picture, decoded_avail(plane, log2n, x, y));
  endtask

  // quadtree of one plane of one ctu, z-scan order, into a list
  typedef struct {
    int plane;
    int log2n;
    int x;
    int y;
  } block_pos_t;

  block_pos_t list_y [$];
  block_pos_t list_cb [$];
  block_pos_t list_cr [$];

  task automatic quadtree(int plane, int x0, int y0, int log2top, int small_percent);
    block_pos_t stack [$];
    block_pos_t b;
    block_pos_t child;
    int n;
    int w;
    int h;
    w = (plane == 0) ? pic_w : pic_w / 2;
    h = (plane == 0) ? pic_h : pic_h / 2;
    b.plane = plane;
    b.log2n = log2top;
    b.x = x0;
    b.y = y0;
    stack.push_front(b);
    while (stack.size() != 0) begin
      b = stack.pop_front();
      n = 1 << b.log2n;
      if (b.x < w && b.y < h) begin
        if (b.log2n > 5 || (b.log2n > 2 && (b.x + n > w || b.y + n > h || $urandom % 100 < small_percent))) begin
          for (int q = 3; q >= 0; q--) begin
            child = b;
            child.log2n = b.log2n - 1;
            child.x = b.x + (q % 2) * n / 2;
            child.y = b.y + (q / 2) * n / 2;
            stack.push_front(child);
          end
        end else begin
          case (plane)
            0: list_y.push_back(b);
            1: list_cb.push_back(b);
            default: list_cr.push_back(b);
          endcase
        end
      end
    end
  endtask

  task automatic model_ctu(int cx, int cy, int small_percent, ref bit first_of_picture);
    block_pos_t b;
    int plane;
    int mode;
    quadtree(0, cx * 64, cy * 64, 6, small_percent);
    quadtree(1, cx * 32, cy * 32, 5, small_percent);
    quadtree(2, cx * 32, cy * 32, 5, small_percent);
    while (list_y.size() + list_cb.size() + list_cr.size() != 0) begin
      plane = $urandom % 3;
      mode = $urandom % 35;
      if (plane == 0 && list_y.size() != 0) begin
        b = list_y.pop_front();
      end else if (plane == 1 && list_cb.size() != 0) begin
        b = list_cb.pop_front();
      end else if (plane == 2 && list_cr.size() != 0) begin
        b = list_cr.pop_front();
      end else begin
        continue;
      end
      model_tu(b.plane, b.log2n, b.x, b.y, mode, bit'($urandom % 2), first_of_picture);
      first_of_picture = 0;
    end
  endtask

  task automatic model_picture(int width, int height, int small_percent, int skip_percent);
    bit first = 1;
    start_picture(width, height);
    for (int cy = 0; cy * 64 < height; cy++) begin
      for (int cx = 0; cx * 64 < width; cx++) begin
        if (!(first == 0 && $urandom % 100 < skip_percent)) begin
          model_ctu(cx, cy, small_percent, first);
        end
      end
    end
  endtask

  // the layout of the above-right finding: an 8x8 at (0, 8) reads (12..15, 7) from a 4x4 at (12, 4)
  task automatic model_above_right_case();
    int order [10][3] = '{'{0, 0, 3}, '{8, 0, 2}, '{12, 0, 2}, '{8, 4, 2}, '{12, 4, 2}, '{0, 8, 3},
                          '{8, 8, 3}, '{16, 0, 4}, '{0, 16, 4}, '{16, 16, 4}};
    start_picture(64, 64);
    for (int i = 0; i < 10; i++) begin
      model_tu(0, order[i][2], order[i][0], order[i][1], (i == 5) ? 34 : (i * 7) % 35, 0, i == 0);
    end
    model_tu(0, 5, 32, 0, 0, 0, 0);
    model_tu(0, 5, 0, 32, 1, 0, 0);
    model_tu(0, 5, 32, 32, 18, 1, 0);
    model_tu(1, 5, 0, 0, 0, 0, 0);
    model_tu(2, 5, 0, 0, 1, 0, 0);
  endtask

  // position of block i of an 8x8 grid in z-scan order
  function automatic int zscan_x(int i);
    int zx = 0;
    for (int b = 0; b < 3; b++) begin
      zx |= ((i >> (2 * b)) & 1) << b;
    end
    return zx;
  endfunction

  function automatic int zscan_y(int i);
    int zy = 0;
    for (int b = 0; b < 3; b++) begin
      zy |= ((i >> (2 * b + 1)) & 1) << b;
    end
    return zy;
  endfunction

  // 4x4 luma chain for the latency figures
  task automatic model_chain();
    bit first = 1;
    start_picture(64, 64);
    for (int i = 0; i < 64; i++) begin
      model_tu(0, 2, zscan_x(i) * 4, zscan_y(i) * 4, 1 + (i % 2) * 9, 0, first);
      first = 0;
    end
  endtask

  // The directed scenarios queue their tus as plans, which are modelled from one call site, because the
  // simulator inlines a task at every call and unrolls constant loops around it.
  typedef enum {
    RULE_DECODED,
    RULE_NO_ABOVE,
    RULE_GIVEN
  } rule_t;

  typedef struct {
    bit picture;
    int plane;
    int log2n;
    int x;
    int y;
    int mode;
    bit smooth;
    rule_t rule;
    avail_t given;
  } plan_t;

  plan_t plans [$];

  // the quadtree reads the picture size while the plan is made, and the model sets it again in order
  function automatic void plan_picture(int width, int height);
    plan_t p;
    pic_w = width;
    pic_h = height;
    p.picture = 1;
    p.x = width;
    p.y = height;
    plans.push_back(p);
  endfunction

  function automatic void plan_tu(int plane, int log2n, int x, int y, int mode, bit smooth,
                                  rule_t rule = RULE_DECODED, avail_t given = '0);
    plan_t p;
    p.picture = 0;
    p.plane = plane;
    p.log2n = log2n;
    p.x = x;
    p.y = y;
    p.mode = mode;
    p.smooth = smooth;
    p.rule = rule;
    p.given = given;
    plans.push_back(p);
  endfunction

  task automatic model_plans();
    bit first = 0;
    while (plans.size() != 0) begin
      plan_t p;
      avail_t given;
      p = plans.pop_front();
      if (p.picture) begin
        start_picture(p.x, p.y);
        first = 1;
      end else begin
        given = decoded_avail(p.plane, p.log2n, p.x, p.y);
        if (p.rule == RULE_NO_ABOVE) begin
          given.above = '0;
          given.corner = 0;
        end else if (p.rule == RULE_GIVEN) begin
          given = p.given;
        end
        model_tu_avail(p.plane, p.log2n, p.x, p.y, p.mode, p.smooth, first, given);
        first = 0;
      end
    end
  endtask

  // An 8x64 picture, luma 8x8 then Cb and Cr 4x4 down the one column. Every other tu reads nothing, so
  // it enters while the bottom row of the tu above it is still owed, and the next tu reads its own row.
  function automatic void plan_alternate_rows();
    avail_t none = '0;
    avail_t above_only = '0;
    above_only.above = 16'h0003;
    plan_picture(8, 64);
    for (int plane = 0; plane < 3; plane++) begin
      int log2n = (plane == 0) ? 3 : 2;
      for (int k = 0; k < 8; k++) begin
        plan_tu(plane, log2n, 0, k << log2n, $urandom % 35, 0, RULE_GIVEN, (k % 2 == 1) ? above_only : none);
      end
    end
  endfunction

  // Narrow pictures back to back. The second tu of a picture reads the first one's edge while the last
  // ctu of the picture before may still owe a write to the same word. That ctu is not drained at the
  // switch when its column is odd, as in the widths 72 to 128 and 200.
  task automatic model_narrow_pictures(int count);
    int sizes [12][2] = '{'{8, 136}, '{56, 64}, '{200, 24}, '{8, 64}, '{128, 16}, '{16, 8}, '{72, 40},
                          '{136, 8}, '{120, 8}, '{200, 8}, '{72, 16}, '{8, 8}};
    for (int i = 0; i < count; i++) begin
      int pick = $urandom % 12;
      model_picture(sizes[pick][0], sizes[pick][1], 50, 0);
    end
  endtask

  // one ctu with its planes one after the other: Cb, Cr, then luma
  task automatic plan_ctu_chroma_first(int cx, int cy, int small_percent);
    block_pos_t b;
    quadtree(0, cx * 64, cy * 64, 6, small_percent);
    quadtree(1, cx * 32, cy * 32, 5, small_percent);
    quadtree(2, cx * 32, cy * 32, 5, small_percent);
    while (list_y.size() + list_cb.size() + list_cr.size() != 0) begin
      if (list_cb.size() != 0) begin
        b = list_cb.pop_front();
      end else if (list_cr.size() != 0) begin
        b = list_cr.pop_front();
      end else begin
        b = list_y.pop_front();
      end
      plan_tu(b.plane, b.log2n, b.x, b.y, $urandom % 35, bit'($urandom % 2));
    end
  endtask

  // A first ctu row ending in a narrow ctu, chroma ahead of luma in every ctu, then 8x8 luma along the
  // top of the next row. The narrow ctu's last corners share their diagonal words with those tus.
  task automatic plan_row_after_narrow(int width, int height);
    plan_picture(width, height);
    for (int cx = 0; cx * 64 < width; cx++) begin
      plan_ctu_chroma_first(cx, 0, 40);
    end
    for (int x = 0; x < width; x += 8) begin
      plan_tu(0, 3, x, 64, 11 + $urandom % 15, 0);
    end
  endtask

  // a whole first ctu row of a 128x128 picture: luma 32x32, Cb and Cr 16x16
  function automatic void plan_large_first_row();
    plan_picture(128, 128);
    for (int cx = 0; cx < 2; cx++) begin
      for (int plane = 0; plane < 3; plane++) begin
        int log2n = (plane == 0) ? 5 : 4;
        for (int q = 0; q < 4; q++) begin
          plan_tu(plane, log2n, (cx * 2 + q % 2) << log2n, (q / 2) << log2n, $urandom % 35, bit'($urandom % 2));
        end
      end
    end
  endfunction

  // Second ctu row in luma 8x8 and chroma 4x4. On the top row every other tu reads neither above nor
  // corner, or is left out in the right ctu, and the tu to its right takes the corner with mode 18.
  function automatic void plan_corner_after_unread();
    plan_large_first_row();
    for (int cx = 0; cx < 2; cx++) begin
      for (int k = 0; k < 3 * 64; k++) begin
        int plane = k / 64;
        int log2n = (plane == 0) ? 3 : 2;
        int ctu = (plane == 0) ? 64 : 32;
        int x = cx * ctu + (zscan_x(k % 64) << log2n);
        int y = ctu + (zscan_y(k % 64) << log2n);
        int mode = $urandom % 35;
        if (y != ctu) begin
          plan_tu(plane, log2n, x, y, mode, 0);
        end else if (((x >> log2n) & 1) == 1) begin
          plan_tu(plane, log2n, x, y, 18, 0);
        end else if (cx == 0) begin
          plan_tu(plane, log2n, x, y, mode, 0, RULE_NO_ABOVE);
        end
      end
    end
  endfunction

  // second ctu row in the first row's sizes, with the top-left tu of each ctu left out
  function automatic void plan_corner_after_unsent();
    plan_large_first_row();
    for (int cx = 0; cx < 2; cx++) begin
      for (int plane = 0; plane < 3; plane++) begin
        int log2n = (plane == 0) ? 5 : 4;
        for (int q = 1; q < 4; q++) begin
          plan_tu(plane, log2n, (cx * 2 + q % 2) << log2n, (2 + q / 2) << log2n, (q == 1) ? 18 : $urandom % 35,
                  bit'($urandom % 2));
        end
      end
    end
  endfunction

  // dispatch
  int next_tu;
  int chain_start;

  always @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else if (!disp_valid || disp_ready) begin
      if (next_tu < tus.size()) begin
        tu_t t;
        t = tus[next_tu];
        disp_valid <= 1'b1;
        disp_desc <= '0;
        disp_desc.plane <= 2'(t.plane);
        disp_desc.log2_size <= 3'(t.log2n);
        disp_desc.x <= 12'(t.x);
        disp_desc.y <= 12'(t.y);
        disp_desc.mode <= 6'(t.mode);
        disp_desc.strong_smooth <= t.smooth;
        disp_desc.avail_left <= t.avail_left;
        disp_desc.avail_above <= t.avail_above;
        disp_desc.avail_corner <= t.avail_corner;
        disp_desc.pic_width <= 12'(t.width);
        disp_desc.pic_height <= 12'(t.height);
        disp_desc.new_picture <= t.new_picture;
        disp_desc.tag <= 4'(next_tu);
        next_tu <= next_tu + 1;
      end else begin
        disp_valid <= 1'b0;
      end
    end
  end

  // stand-in for the transforms: R = P plus a known residual, after a fixed delay
  int latency;
  typedef struct {
    int due;
    logic first;
    logic last;
    tu_desc_t desc;
    logic [63:0] data;
  } res_beat_t;
  res_beat_t in_flight [$];
  int pred_beat;
  int errors;
  int checked;
  int pred_tu;
  int wrong_samples;
  int first_wrong [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // random stalls on both transform streams while the pictures run
  bit stalls;
  bit pred_go;
  bit res_go;

  // Ready is registered between edges from the queue as the last edge left it. Read straight from the
  // queue, it could change within the edge at which the predictor samples it.
  always @(negedge clk) begin
    pred_go = !stalls || ($urandom % 100 < 75);
    res_go = !stalls || ($urandom % 100 < 80);
    pred_ready <= (in_flight.size() < 64) && pred_go;
  end

  always @(posedge clk) begin
    if (!rst && pred_valid && pred_ready) begin
      res_beat_t beat;
      tu_t t;
      int n;
      int base;
      t = tus[pred_tu];
      n = 1 << t.log2n;
      base = t.first_expect + pred_beat * 4;
      beat.due = cycle + latency;
      beat.first = pred_first;
      beat.last = pred_last;
      beat.desc = pred_desc;
      for (int k = 0; k < 4; k++) begin
        int got;
        int want;
        int px;
        int py;
        got = int'(signed'(pred_data[10*k +: 10]));
        want = expect_pred[base + k];
        px = t.x + (pred_beat * 4 + k) % n;
        py = t.y + (pred_beat * 4 + k) / n;
        if (got != want) begin
          if (wrong_samples == 0) begin
            first_wrong = '{px, py, got, want};
          end
          wrong_samples++;
          errors++;
        end
        beat.data[16*k +: 16] = 16'(got + residual(t.plane, px, py, t.width));
      end
      checked += 4;
      if (pred_first != (pred_beat == 0) || pred_last != (pred_beat == n * n / 4 - 1)) begin
        $display("ERROR %s: framing of tu %0d", scenario_name[t.scenario], pred_tu);
        scenario_other[t.scenario]++;
        errors++;
      end
      in_flight.push_back(beat);
      if (pred_beat == n * n / 4 - 1) begin
        scenario_tus[t.scenario]++;
        if (wrong_samples != 0) begin
          if (scenario_wrong_tus[t.scenario] < 10) begin
            $display("ERROR %s: tu %0d plane %0d size %0d at (%0d,%0d) mode %0d: %0d of %0d samples wrong, first (%0d,%0d) got %0d want %0d",
                     scenario_name[t.scenario], pred_tu, t.plane, n, t.x, t.y, t.mode, wrong_samples, n * n,
                     first_wrong[0], first_wrong[1], first_wrong[2], first_wrong[3]);
          end
          scenario_wrong_tus[t.scenario]++;
          scenario_wrong_samples[t.scenario] += wrong_samples;
          wrong_samples = 0;
        end
        pred_beat <= 0;
        pred_tu <= pred_tu + 1;
      end else begin
        pred_beat <= pred_beat + 1;
      end
    end
  end

  // driven between clock edges, from the queue as it stands after the edge
  always @(negedge clk) begin
    res_valid = in_flight.size() != 0 && in_flight[0].due <= cycle && res_go;
    res_first = res_valid ? in_flight[0].first : 1'b0;
    res_last = res_valid ? in_flight[0].last : 1'b0;
    res_desc = res_valid ? in_flight[0].desc : '0;
    res_data = res_valid ? in_flight[0].data : '0;
  end

  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      void'(in_flight.pop_front());
    end
  end

  // latency probes
  int issue_cycle [$];
  int load_done_cycle;
  int last_res_cycle;
  int k_issue_first [$];
  int k_refs_first [$];
  int k_res_edge [$];
  int k_res_first_word [$];
  int k_link [$];
  int k_res_pred [$];
  int last_first_beat;
  bit measure;
  int edge_first_word;
  bit waiting_word;

  always @(posedge clk) begin
    if (!rst) begin
      if (iss_valid && iss_ready) begin
        issue_cycle.push_back(cycle);
      end
      if (refs_done) begin
        load_done_cycle = cycle;
      end
      if (pred_valid && pred_ready && pred_first) begin
        if (measure) begin
          k_issue_first.push_back(cycle - issue_cycle[0]);
          k_refs_first.push_back(cycle - load_done_cycle);
          if (last_first_beat != 0) begin
            k_link.push_back(cycle - last_first_beat);
            k_res_pred.push_back(cycle - last_res_cycle);
            if ($test$plusargs("links")) begin
              $display("link tu %0d at (%0d,%0d) mode %0d: %0d after the last R beat", pred_tu, tus[pred_tu].x,
                       tus[pred_tu].y, tus[pred_tu].mode, cycle - last_res_cycle);
            end
          end
          last_first_beat = cycle;
        end
        void'(issue_cycle.pop_front());
      end
      if (res_valid && res_ready && res_last) begin
        last_res_cycle = cycle;
        waiting_word = 1;
      end
      if (edge_wr_valid && waiting_word) begin
        if (measure) begin
          k_res_first_word.push_back(cycle - last_res_cycle);
        end
        waiting_word = 0;
      end
      if (edge_done && measure) begin
        k_res_edge.push_back(cycle - last_res_cycle);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && cycle >= trace_from && cycle < trace_to) begin
      $display("%0d disp %b/%b iss %b/%b line %b/%b rd %b/%b %h act %b%b%b %h ew %b %h ed %b res %b/%b blk %h %h %b done %b",
               cycle, disp_valid, disp_ready, iss_valid, iss_ready, line_valid, line_ready, ref_rd_valid, ref_rd_ready,
               ref_rd_addr, act_valid, act_write, act_pred, act_addr, edge_wr_valid, edge_wr_addr, edge_done,
               res_valid, res_ready, blk_left, blk_above, blk_corner, refs_done);
    end
  end

  task automatic report(string name, int values [$]);
    int low = 1 << 30;
    int high = 0;
    longint sum = 0;
    foreach (values[i]) begin
      low = (values[i] < low) ? values[i] : low;
      high = (values[i] > high) ? values[i] : high;
      sum += values[i];
    end
    if (values.size() != 0) begin
      $display("%-44s min %0d max %0d mean %0.1f over %0d", name, low, high, real'(sum) / values.size(),
               values.size());
    end
  endtask

  // issued tus and finished edges, counted at the ports
  int issued;
  int edges_done;

  always @(posedge clk) begin
    if (rst) begin
      issued <= 0;
      edges_done <= 0;
    end else begin
      if (iss_valid && iss_ready) begin
        issued <= issued + 1;
      end
      if (edge_done) begin
        edges_done <= edges_done + 1;
      end
    end
  end

  // core reset; tus not yet predicted are dropped from the check
  task automatic reset_loop();
    @(negedge clk);
    rst = 1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    in_flight.delete();
    issue_cycle.delete();
    pred_tu = tus.size();
    pred_beat = 0;
    wrong_samples = 0;
    next_tu = tus.size();
    rst = 0;
  endtask

  // reconstruction drives an edge write in every cycle in which it still owes one
  function automatic bit loop_busy();
    return pred_tu < tus.size() || in_flight.size() != 0 || edge_wr_valid;
  endfunction

  // A run that does not finish within its limit fails its scenario, and a reset then clears the loop so
  // that the scenarios after it still run.
  task automatic run_until_done(int limit);
    int start = cycle;
    while (loop_busy() && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (loop_busy() || edges_done != issued) begin
      int s;
      s = tus[(pred_tu < tus.size()) ? pred_tu : tus.size() - 1].scenario;
      $display("ERROR %s: not done %0d cycles after cycle %0d, %0d of %0d TUs predicted, %0d issued, %0d edges written",
               scenario_name[s], limit, start, pred_tu, tus.size(), issued, edges_done);
      if (pred_tu < tus.size()) begin
        $display("  next tu plane %0d log2 %0d (%0d,%0d) new %0d; disp %b/%b iss %b/%b line %b/%b pred %b/%b res %b/%b",
                 tus[pred_tu].plane, tus[pred_tu].log2n, tus[pred_tu].x, tus[pred_tu].y, tus[pred_tu].new_picture,
                 disp_valid, disp_ready, iss_valid, iss_ready, line_valid, line_ready, pred_valid, pred_ready,
                 res_valid, res_ready);
      end
      scenario_other[s]++;
      errors++;
      reset_loop();
    end
  endtask

  task automatic rate_run(int width, int height, int small_percent, string name);
    int start_cycle;
    int start_checked;
    int area4 = 0;
    int first_tu = tus.size();
    model_picture(width, height, small_percent, 0);
    for (int i = first_tu; i < tus.size(); i++) begin
      if (tus[i].plane == 0 && tus[i].log2n == 2) begin
        area4 += 16;
      end
    end
    start_cycle = cycle;
    start_checked = checked;
    run_until_done(2000000);
    $display("rate, %s: %0.2f samples a cycle at the predictor output (4x4 luma %0.0f%% of luma area)", name,
             real'(checked - start_checked) / (cycle - start_cycle - 20), 100.0 * area4 / (width * height));
  endtask

  int seed;
  string misses = "";
  int trace_from = 0;
  int trace_to = 0;

  always @(posedge clk) begin
    if (!rst && iss_valid && iss_ready && trace_to != 0) begin
      $display("%0d issue plane %0d log2 %0d (%0d,%0d) avail %h %h %b", cycle, iss_desc.plane, iss_desc.log2_size,
               iss_desc.x, iss_desc.y, iss_desc.avail_left, iss_desc.avail_above, iss_desc.avail_corner);
    end
    if (!rst && $test$plusargs("ctu")) begin
      if (line_valid && line_ready) begin
        $display("%0d %s start cx %0d f %0d", cycle, line_copy ? "copy" : "back", line_ctu_x, line_frontier);
      end
      if (line_done) begin
        $display("%0d line done", cycle);
      end
    end
    if (!rst && edge_wr_valid && trace_to != 0 && cycle < trace_to) begin
      $display("%0d edge write %h = %h", cycle, edge_wr_addr, edge_wr_data);
    end
  end

  initial begin
    void'($value$plusargs("from=%d", trace_from));
    void'($value$plusargs("to=%d", trace_to));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    next_tu = 0;
    errors = 0;
    checked = 0;
    pred_beat = 0;
    pred_tu = 0;
    wrong_samples = 0;
    latency = 29;
    measure = 0;
    last_first_beat = 0;
    waiting_word = 0;

    // above-right case, then pictures of several ctu rows, one with partial ctus and skips
    begin_scenario("above-right");
    model_above_right_case();
    begin_scenario("pictures");
    model_picture(192, 192, 35, 0);
    model_picture(200, 136, 45, 0);
    model_picture(256, 200, 25, 15);
    model_picture(64, 64, 90, 0);
    tu_total = tus.size();
    stalls = 1;
    repeat (4) @(posedge clk);
    rst = 0;
    run_until_done(2000000);
    $display("loop: %0d TUs, %0d samples checked, %0d errors", tus.size(), checked, errors);

    // a long transform latency keeps the in-flight limit busy; five ctu columns with many skips
    latency = 150;
    begin_scenario("long latency");
    model_picture(320, 192, 30, 40);
    run_until_done(2000000);
    latency = 29;
    $display("loop: %0d TUs, %0d samples checked, %0d errors", tus.size(), checked, errors);

    // core reset in mid-picture, then a new picture
    begin_scenario("core reset");
    model_picture(192, 128, 30, 0);
    while (pred_tu < tus.size() - 40) begin
      @(posedge clk);
    end
    reset_loop();
    model_picture(128, 128, 40, 0);
    run_until_done(2000000);
    $display("loop: %0d TUs, %0d samples checked, %0d errors (after a reset)", tus.size(), checked, errors);

    // loop rate with a stand-in that never stalls
    stalls = 0;
    begin_scenario("mixed rate");
    rate_run(256, 192, 45, "mixed content");
    begin_scenario("4x4 rate");
    rate_run(128, 128, 100, "4x4 only");

    // 4x4 luma chain with the transform budget of 29 cycles
    measure = 1;
    begin_scenario("chain");
    model_chain();
    run_until_done(200000);
    report("4x4 chain: issue to first P beat", k_issue_first);
    report("4x4 chain: references loaded to first P beat", k_refs_first);
    report("4x4 chain: last R beat to first edge write", k_res_first_word);
    report("4x4 chain: last R beat to edge written", k_res_edge);
    report("4x4 chain: first P beat to next first P beat", k_link);
    report("4x4 chain: last R beat to next first P beat", k_res_pred);
    $display("loop: %0d TUs, %0d samples checked, %0d errors", tus.size(), checked, errors);
    measure = 0;

    // neighbour words written by several tus in flight
    begin_scenario("alternate rows");
    repeat (4) begin
      plan_alternate_rows();
    end
    model_plans();
    run_until_done(200000);
    begin_scenario("narrow pictures");
    model_narrow_pictures(120);
    run_until_done(1000000);

    // Writes owed for longer, as behind the real transforms. The copy of the next row's above row
    // outlasts a short latency, so the narrow ctu's writes would land before that row starts.
    latency = 150;
    begin_scenario("narrow pictures, long latency");
    model_narrow_pictures(40);
    run_until_done(1000000);
    begin_scenario("row after narrow ctu");
    repeat (3) begin
      plan_row_after_narrow(200, 72);
      plan_row_after_narrow(200, 128);
    end
    model_plans();
    run_until_done(400000);
    latency = 29;

    // top-row corners whose left neighbour read no above sample or was not sent
    begin_scenario("corner after unread above");
    repeat (3) begin
      plan_corner_after_unread();
    end
    model_plans();
    run_until_done(400000);
    begin_scenario("corner after unsent left");
    repeat (3) begin
      plan_corner_after_unsent();
    end
    model_plans();
    run_until_done(400000);
    $display("loop: %0d TUs, %0d samples checked, %0d errors", tus.size(), checked, errors);

    foreach (scenario_name[s]) begin
      $display("scenario %-30s from cycle %7d: %5d TUs checked, %0d samples wrong in %0d TUs, %0d other errors",
               scenario_name[s], scenario_cycle[s], scenario_tus[s], scenario_wrong_samples[s], scenario_wrong_tus[s],
               scenario_other[s]);
      if (scenario_wrong_samples[s] + scenario_other[s] != 0) begin
        misses = (misses == "") ? scenario_name[s] : {misses, ", ", scenario_name[s]};
      end
    end
    if (errors == 0 && pred_tu == tus.size()) begin
      $display("PASS");
    end else begin
      $display("FAIL in %s", (misses == "") ? "the loop" : misses);
    end
    $finish;
  end

endmodule

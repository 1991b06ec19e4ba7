`timescale 1ns / 1ps

module trq_unpack_tb;
  import trq_pkg::*;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic flush = 1'b0;

  always #0.5 clk = ~clk;

  logic in_valid = 1'b0;
  logic in_ready;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic disp_first;
  logic disp_last;
  tu_desc_t disp_desc;
  logic ord_valid;
  logic ord_ready = 1'b0;
  logic ord_picture;
  logic [79:0] ord_header;
  logic lvl_rd_req = 1'b0;
  logic [7:0] lvl_rd_addr = '0;
  logic lvl_rd_gnt;
  logic [63:0] lvl_rd_data;
  logic tuok_valid;
  logic tuok_ready = 1'b0;
  logic tuok_bad;
  logic [5:0] tuok_qp;
  logic [2:0] tuok_log2_size;
  logic tuok_pass;

  trq_unpack dut (
    .clk(clk),
    .scan_en(1'b0),
    .core_rst(core_rst),
    .flush(flush),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_desc(disp_desc),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_picture(ord_picture),
    .ord_header(ord_header),
    .lvl_rd_req(lvl_rd_req),
    .lvl_rd_addr(lvl_rd_addr),
    .lvl_rd_gnt(lvl_rd_gnt),
    .lvl_rd_data(lvl_rd_data),
    .tuok_valid(tuok_valid),
    .tuok_ready(tuok_ready),
    .tuok_bad(tuok_bad),
    .tuok_qp(tuok_qp),
    .tuok_log2_size(tuok_log2_size),
    .tuok_pass(tuok_pass)
  );

  // expected results
  typedef struct {
    tu_desc_t desc;
    logic [5:0] qp_in;
    bit bad;
    logic [63:0] words [$];
  } tu_t;

  // bit 130 marks a pause with a flush of the input side, or without one when bit 0 is set, and bit 131
  // flushes at the edge that transfers the beat
  typedef logic [131:0] beat_t;

  beat_t beats [$];
  tu_t tus [$];
  logic [80:0] orders [$];
  int errors = 0;

  // configuration and picture state of the reference
  bit have_config = 1'b0;
  bit have_picture = 1'b0;
  bit new_picture = 1'b0;
  logic [6:0] deltas [3];
  bit low_rounding = 1'b0;
  int pic_width = 0;
  int pic_height = 0;

  // descriptor fields that differ
  function automatic string desc_diff(tu_desc_t actual, tu_desc_t expected, bit framed);
    string names;
    names = framed ? "" : " first/last";
    if (actual.low_rounding !== expected.low_rounding) names = {names, " low_rounding"};
    if (actual.plane !== expected.plane) names = {names, " plane"};
    if (actual.log2_size !== expected.log2_size) names = {names, " log2_size"};
    if (actual.x !== expected.x) names = {names, " x"};
    if (actual.y !== expected.y) names = {names, " y"};
    if (actual.mode !== expected.mode) names = {names, " mode"};
    if (actual.qp_in !== expected.qp_in) names = {names, " qp_in"};
    if (actual.qp_out !== expected.qp_out) names = {names, " qp_out"};
    if (actual.pass !== expected.pass) names = {names, " pass"};
    if (actual.strong_smooth !== expected.strong_smooth) names = {names, " strong_smooth"};
    if (actual.avail_left !== expected.avail_left) names = {names, " avail_left"};
    if (actual.avail_above !== expected.avail_above) names = {names, " avail_above"};
    if (actual.avail_corner !== expected.avail_corner) names = {names, " avail_corner"};
    if (actual.pic_width !== expected.pic_width) names = {names, " pic_width"};
    if (actual.pic_height !== expected.pic_height) names = {names, " pic_height"};
    if (actual.new_picture !== expected.new_picture) names = {names, " new_picture"};
    if (actual.tag !== expected.tag) names = {names, " tag"};
    return names;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic add_config(bit long_record);
    logic [127:0] data;
    data = random_wide();
    data[3:0] = REC_CONFIG;
    beats.push_back({1'b0, 1'b1, !long_record, data});
    if (long_record) begin
      beats.push_back({1'b0, 1'b0, 1'b1, random_wide()});
    end else begin
      have_config = 1'b1;
      deltas[0] = data[10:4];
      deltas[1] = data[17:11];
      deltas[2] = data[24:18];
      low_rounding = data[25];
    end
  endtask

  task automatic add_picture(int width, int height);
    logic [127:0] data;
    logic [80:0] order;
    data = random_wide();
    data[3:0] = REC_PICTURE;
    data[15:4] = 12'(width);
    data[27:16] = 12'(height);
    beats.push_back({1'b0, 1'b1, 1'b1, data});
    if (have_config) begin
      have_picture = 1'b1;
      new_picture = 1'b1;
      pic_width = width;
      pic_height = height;
      order = '0;
      order[80] = 1'b1;
      order[43:0] = {data[43:4], REC_PICTURE};
      order[64:44] = {deltas[2], deltas[1], deltas[0]};
      orders.push_back(order);
    end
  endtask

  // kind: 0 good, 1 last early, 2 last missing, 3 cut by a first beat, 4 cut by a flush,
  // 5 header cut by a flush in the cycle that takes it
  task automatic add_tu(int plane, int log2n, int x, int y, int mode, int kind);
    logic [127:0] data;
    int n;
    int plane_w;
    int plane_h;
    int expected_beats;
    int sent;
    bit legal;
    tu_t tu;
    n = 1 << log2n;
    data = random_wide();
    data[3:0] = REC_TU;
    data[5:4] = 2'(plane);
    data[8:6] = 3'(log2n);
    data[20:9] = 12'(x);
    data[32:21] = 12'(y);
    data[38:33] = 6'(mode);
    data[44:39] = 6'($urandom_range(0, 51));
    plane_w = plane == 0 ? pic_width : pic_width / 2;
    plane_h = plane == 0 ? pic_height : pic_height / 2;
    legal = have_picture && plane < 3 && log2n >= 2 && log2n <= 5 && mode <= 34 && x % n == 0 && y % n == 0
            && x + n <= plane_w && y + n <= plane_h;
    expected_beats = legal ? n * n / 8 : 2;
    sent = kind == 1 ? expected_beats - 1 : kind == 2 ? expected_beats + 2 : kind == 5 ? 0 : kind >= 3 ? expected_beats / 2 : expected_beats;
    // the header must reach an empty beat register in IDLE with every slot free, so that it is taken in the flush cycle
    if (kind == 5) begin
      beats.push_back({1'b0, 1'b1, 1'b1, 124'(random_wide()), 4'hf});
      beats.push_back({1'b1, 130'd1});
    end
    beats.push_back({kind == 5, 1'b0, 1'b1, sent == 0 && kind < 3, data});
    for (int b = 0; b < sent; b++) begin
      beats.push_back({1'b0, 1'b0, b == sent - 1 && kind < 3, random_wide()});
    end
    if (kind >= 4) begin
      beats.push_back({1'b1, 130'd0});
      beats.push_back({1'b0, 1'b0, 1'b0, random_wide()});
      beats.push_back({1'b0, 1'b0, 1'b1, random_wide()});
    end
    if (!legal) return;

    tu.bad = kind != 0;
    tu.desc = '0;
    tu.desc.low_rounding = low_rounding;
    tu.desc.plane = 2'(plane);
    tu.desc.log2_size = 3'(log2n);
    tu.desc.x = 12'(x);
    tu.desc.y = 12'(y);
    tu.desc.mode = 6'(mode);
    tu.qp_in = data[44:39];
    begin
      int sum;
      sum = int'(data[44:39]) + int'($signed(deltas[plane]));
      tu.desc.qp_out = 6'(sum < 0 ? 0 : sum > 51 ? 51 : sum);
    end
    tu.desc.pass = data[45];
    tu.desc.strong_smooth = data[46];
    for (int i = 0; i < 16; i++) begin
      tu.desc.avail_left[i] = data[47 + i] && x > 0 && y + 4 * i < plane_h && i < n / 2;
      tu.desc.avail_above[i] = data[63 + i] && y > 0 && x + 4 * i < plane_w && i < n / 2;
    end
    tu.desc.avail_corner = data[79] && x > 0 && y > 0;
    // qp_in, the picture size and the tag are read by no later unit and leave as 0
    tu.desc.new_picture = new_picture;
    new_picture = 1'b0;
    for (int b = 0; b < n * n / 8 && !tu.bad; b++) begin
      beat_t level_beat;
      level_beat = beats[beats.size() - n * n / 8 + b];

      tu.words.push_back(level_beat[63:0]);
      tu.words.push_back(level_beat[127:64]);
    end
    tus.push_back(tu);
    begin
      logic [80:0] order;
      order = {1'b0, data[79:0]};
      order[44:39] = tu.desc.pass ? tu.qp_in : tu.desc.qp_out;
      orders.push_back(order);
    end
  endtask

  task automatic add_random_tu(int kind);
    int plane;
    int log2n;
    int n;
    int pick;
    plane = $urandom_range(0, 9) < 6 ? 0 : $urandom_range(1, 2);
    pick = $urandom_range(0, 99);
    log2n = pick < 55 ? 2 : pick < 80 ? 3 : pick < 95 ? 4 : 5;
    n = 1 << log2n;
    add_tu(plane, log2n, n * $urandom_range(0, 15), n * $urandom_range(0, 9), $urandom_range(0, 34), kind);
  endtask

  // source
  int beat_index = 0;
  int quiet = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat_index = beat_index + 1;
    end
    flush <= 1'b0;
    if (in_valid && in_ready) begin
      flush <= beats[beat_index - 1][131];
    end
    if (beat_index < beats.size() && beats[beat_index][130] && !in_valid) begin
      quiet = dut.beat_valid || dut.skid_valid || (beats[beat_index][0] && (!dut.slots_free || int'(dut.state) != 0)) ? 0 : quiet + 1;
      if (quiet == 4 && !beats[beat_index][0]) begin
        flush <= 1'b1;
      end else if (quiet == 6) begin
        beat_index = beat_index + 1;
        quiet = 0;
      end
    end
    if (!core_rst && !(in_valid && !in_ready)) begin
      in_valid <= beat_index < beats.size() && !beats[beat_index][130] && $urandom_range(0, 9) < 8;
      {in_first, in_last, in_data} <= beats[beat_index][129:0];
    end
  end

  // control, order and completion sides
  int disp_index = 0;
  int ord_index = 0;
  int tuok_index = 0;
  int read_tu = -1;
  int read_word = 0;
  int read_position = 0;
  int words_read = 0;
  bit read_pending = 1'b0;
  int pending_tu = 0;
  int pending_word = 0;

  always @(posedge clk) begin
    if (disp_valid && disp_ready) begin
      if (disp_index >= tus.size()) begin
        $display("ERROR dispatch %0d: %h, no TU expected", disp_index, disp_desc);
        errors = errors + 1;
      end else if (disp_desc !== tus[disp_index].desc || !disp_first || !disp_last) begin
        $display("ERROR dispatch %0d differs in%s: %h, expected %h", disp_index,
                 desc_diff(disp_desc, tus[disp_index].desc, disp_first && disp_last), disp_desc, tus[disp_index].desc);
        errors = errors + 1;
      end
      disp_index = disp_index + 1;
    end
    if (ord_valid && ord_ready) begin
      if (ord_index >= orders.size() || {ord_picture, ord_header} !== orders[ord_index]) begin
        $display("ERROR order entry %0d: %h, expected %h", ord_index, {ord_picture, ord_header}, orders[ord_index]);
        errors = errors + 1;
      end
      ord_index = ord_index + 1;
    end

    // read data of the previous cycle
    if (read_pending && !tus[pending_tu].bad && lvl_rd_data !== tus[pending_tu].words[pending_word]) begin
      $display("ERROR tu %0d word %0d: %h, expected %h", pending_tu, pending_word, lvl_rd_data, tus[pending_tu].words[pending_word]);
      errors = errors + 1;
    end
    read_pending = lvl_rd_req;
    pending_tu = read_tu;
    pending_word = read_word;
    if (lvl_rd_req) begin
      read_word = read_word + 1;
      read_position = read_position + 1;
      if (read_word == (1 << (2 * tus[read_tu].desc.log2_size)) / 4) begin
        read_tu = -1;
      end
    end

    if (tuok_valid && tuok_ready) begin
      if (tuok_bad !== tus[tuok_index].bad || tuok_qp !== tus[tuok_index].qp_in
          || tuok_log2_size !== tus[tuok_index].desc.log2_size || tuok_pass !== tus[tuok_index].desc.pass) begin
        $display("ERROR completion %0d: bad %b, expected %b", tuok_index, tuok_bad, tus[tuok_index].bad);
        errors = errors + 1;
      end
      read_tu = tuok_index;
      read_word = 0;
      tuok_index = tuok_index + 1;
    end

    disp_ready <= $urandom_range(0, 3) != 0;
    ord_ready <= $urandom_range(0, 3) != 0;
    tuok_ready <= read_tu < 0 && !(tuok_valid && tuok_ready) && $urandom_range(0, 1);
    lvl_rd_req <= read_tu >= 0 && !(lvl_rd_req && read_word == (1 << (2 * tus[read_tu].desc.log2_size)) / 4)
                  && $urandom_range(0, 1);
    lvl_rd_addr <= 8'(read_position);
  end

  initial begin
    deltas[0] = '0;
    deltas[1] = '0;
    deltas[2] = '0;

    // before any configuration
    add_picture(64, 64);
    add_random_tu(0);
    add_config(1'b1);
    add_config(1'b0);
    add_random_tu(0);
    add_picture(128, 80);
    add_tu(0, 2, 0, 0, 1, 0);
    add_tu(0, 2, 4, 0, 10, 5);
    for (int r = 0; r < 400; r++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 69) begin
        add_random_tu(0);
      end else if (pick < 70) begin
        add_random_tu(5);
      end else if (pick < 74) begin
        add_random_tu(1);
      end else if (pick < 78) begin
        add_random_tu(2);
      end else if (pick < 82) begin
        add_random_tu(3);
      end else if (pick < 86) begin
        add_config(pick[0]);
      end else if (pick < 87) begin
        add_random_tu(4);
      end else if (pick < 89) begin
        add_picture(8 * $urandom_range(1, 40), 8 * $urandom_range(1, 20));
      end else if (pick < 92) begin
        logic [127:0] data;
        data = random_wide();
        data[3:0] = 4'($urandom_range(4, 15));
        beats.push_back({1'b0, 1'b1, pick[0], data});
        if (!pick[0]) beats.push_back({1'b0, 1'b0, 1'b1, random_wide()});
      end else if (pick < 95) begin
        beats.push_back({1'b0, 1'b0, pick[0], random_wide()});
      end else begin
        add_tu($urandom_range(0, 3), $urandom_range(0, 7), 4 * $urandom_range(0, 40), 4 * $urandom_range(0, 30), $urandom_range(0, 63), 0);
      end
    end
    // a ring full of 32x32 TUs
    add_picture(256, 128);
    for (int r = 0; r < 4; r++) begin
      add_tu(0, 5, 32 * r, 0, 26, 0);
    end

    repeat (4) @(posedge clk);
    core_rst <= 1'b0;
    fork
      wait (beat_index == beats.size() && tuok_index == tus.size() && disp_index == tus.size() && ord_index == orders.size()
            && read_tu < 0);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR timeout: beat %0d of %0d, dispatch %0d, order %0d, completion %0d of %0d", beat_index, beats.size(),
                 disp_index, ord_index, tuok_index, tus.size());
        errors = errors + 1;
      end
    join_any
    repeat (20) @(posedge clk);
    if (disp_valid || ord_valid || tuok_valid) begin
      $display("ERROR extra output");
      errors = errors + 1;
    end
    $display("%0d beats, %0d TUs, %0d order entries", beats.size(), tus.size(), orders.size());
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module trq_requant_tb;
  import trq_pkg::*;

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #0.5 clk = ~clk;

  logic coef_valid = 1'b0;
  logic coef_ready;
  logic coef_first = 1'b0;
  logic coef_last = 1'b0;
  tu_desc_t coef_desc = '0;
  logic [31:0] coef_data = '0;
  logic lvl_rd_req;
  logic [7:0] lvl_rd_addr;
  logic [63:0] lvl_rd_data;
  logic tuok_valid = 1'b0;
  logic tuok_ready;
  logic tuok_bad = 1'b0;
  logic [5:0] tuok_qp = '0;
  logic [2:0] tuok_log2_size = '0;
  logic tuok_pass = 1'b0;
  logic lvl_valid;
  logic lvl_ready = 1'b0;
  logic lvl_last;
  logic lvl_tu_bad;
  logic [31:0] lvl_data;
  logic dres_valid;
  logic dres_ready = 1'b0;
  logic dres_first;
  logic dres_last;
  tu_desc_t dres_desc;
  logic [31:0] dres_data;

  trq_requant dut (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(1'b0),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_desc(coef_desc),
    .coef_data(coef_data),
    .lvl_rd_req(lvl_rd_req),
    .lvl_rd_addr(lvl_rd_addr),
    .lvl_rd_gnt(lvl_rd_req),
    .lvl_rd_data(lvl_rd_data),
    .tuok_valid(tuok_valid),
    .tuok_ready(tuok_ready),
    .tuok_bad(tuok_bad),
    .tuok_qp(tuok_qp),
    .tuok_log2_size(tuok_log2_size),
    .tuok_pass(tuok_pass),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_last(lvl_last),
    .lvl_tu_bad(lvl_tu_bad),
    .lvl_data(lvl_data),
    .dres_valid(dres_valid),
    .dres_ready(dres_ready),
    .dres_first(dres_first),
    .dres_last(dres_last),
    .dres_desc(dres_desc),
    .dres_data(dres_data)
  );

  // reference of the requantization step
  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int dequant(int level, int qp, int log2n);
    int level_scale [6] = '{40, 45, 51, 57, 64, 72};
    longint value;
    int bd_shift;
    bd_shift = log2n + 3;
    value = (longint'(level) * 16 * level_scale[qp % 6]) <<< (qp / 6);
    return sat16((value + (longint'(1) << (bd_shift - 1))) >>> bd_shift);
  endfunction

  function automatic void requant_ref(input int level, input int f, input int qp_in, input int qp_out,
                                      input int log2n, input bit pass, output int new_level, output int residual);
    int quant_scale [6] = '{26214, 23302, 20560, 18396, 16384, 14564};
    int c;
    int qbits;
    longint a;
    longint lev;
    if (pass) begin
      new_level = level;
      residual = f;
      return;
    end
    c = sat16(longint'(dequant(level, qp_in, log2n)) + f);
    qbits = 21 + qp_out / 6 - log2n;
    a = c < 0 ? -c : c;
    lev = (a * quant_scale[qp_out % 6] + (longint'(171) << (qbits - 9))) >>> qbits;
    new_level = sat16(c < 0 ? -lev : lev);
    residual = sat16(longint'(c) - dequant(new_level, qp_out, log2n));
  endfunction

  // test TUs
  localparam int TU_COUNT = 300;

  typedef struct {
    int log2n;
    int qp_in;
    int qp_out;
    bit pass;
    bit bad;
    int first_word;
  } tu_t;

  tu_t tus [TU_COUNT];
  int levels [TU_COUNT][1024];
  int coefs [TU_COUNT][1024];
  logic [63:0] ring [256];
  int errors = 0;
  int words_read = 0;
  int words_written = 0;
  int coef_tu = 0;
  int coef_index = 0;
  int lvl_tu = 0;
  int lvl_index = 0;
  int dres_tu = 0;
  int dres_index = 0;
  int stall_percent = 30;
  int issued_beats = 0;
  int first_issue_cycle = -1;
  int last_issue_cycle = 0;
  int cycle = 0;

  function automatic int random_value(int magnitude);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50) return $urandom_range(0, 6) - 3;
    if (pick < 85) return $urandom_range(0, 2 * magnitude) - magnitude;
    if (pick < 95) return $urandom_range(0, 65535) - 32768;
    return pick[0] ? 32767 : -32768;
  endfunction

  initial begin
    int word = 0;
    for (int t = 0; t < TU_COUNT; t++) begin
      int n;
      int pick;
      pick = $urandom_range(0, 99);
      tus[t].log2n = pick < 50 ? 2 : pick < 75 ? 3 : pick < 92 ? 4 : 5;
      tus[t].qp_in = $urandom_range(0, 51);
      tus[t].qp_out = $urandom_range(0, 51);
      tus[t].pass = $urandom_range(0, 9) == 0;
      tus[t].bad = $urandom_range(0, 9) == 0;
      tus[t].first_word = word;
      n = 1 << tus[t].log2n;
      word = word + n * n / 4;
      for (int i = 0; i < n * n; i++) begin
        levels[t][i] = random_value(40);
        coefs[t][i] = random_value(3000);
      end
    end
  end

  // ring and completion queue
  int tuok_next = 0;
  int words_granted = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (lvl_rd_req) begin
      lvl_rd_data <= ring[lvl_rd_addr];
      words_granted = words_granted + 1;
    end else begin
      lvl_rd_data <= 'x;
    end
    if (tuok_valid && tuok_ready) begin
      tuok_valid <= 1'b0;
    end
    if (!core_rst && (!tuok_valid || tuok_ready) && tuok_next < TU_COUNT) begin
      int n;
      n = 1 << tus[tuok_next].log2n;
      if (words_written + n * n / 4 - words_granted <= 256 && $urandom_range(0, 99) >= stall_percent) begin
        for (int w = 0; w < n * n / 4; w++) begin
          logic [63:0] value;
          for (int k = 0; k < 4; k++) begin
            value[16*k +: 16] = 16'(levels[tuok_next][4*w+k]);
          end
          if (tus[tuok_next].bad && w % 3 == 1) value = {$urandom, $urandom};
          ring[(words_written + w) % 256] = value;
        end
        words_written = words_written + n * n / 4;
        tuok_valid <= 1'b1;
        tuok_bad <= tus[tuok_next].bad;
        tuok_qp <= 6'(tus[tuok_next].qp_in);
        tuok_log2_size <= 3'(tus[tuok_next].log2n);
        tuok_pass <= tus[tuok_next].pass;
        tuok_next = tuok_next + 1;
      end
    end
  end

  // forward transform side
  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      if (first_issue_cycle < 0) first_issue_cycle = cycle;
      last_issue_cycle = cycle;
      issued_beats = issued_beats + 1;
      coef_index = coef_index + 2;
      if (coef_index == (1 << (2 * tus[coef_tu].log2n))) begin
        coef_tu = coef_tu + 1;
        coef_index = 0;
      end
    end
    if (!core_rst && coef_tu < TU_COUNT && (!(coef_valid && !coef_ready))) begin
      int n2;
      n2 = 1 << (2 * tus[coef_tu].log2n);
      coef_valid <= $urandom_range(0, 99) >= stall_percent;
      coef_first <= coef_index == 0;
      coef_last <= coef_index == n2 - 2;
      coef_data <= {16'(coefs[coef_tu][coef_index + 1]), 16'(coefs[coef_tu][coef_index])};
      coef_desc <= '0;
      coef_desc.log2_size <= 3'(tus[coef_tu].log2n);
      coef_desc.qp_in <= 6'(tus[coef_tu].qp_in);
      coef_desc.qp_out <= 6'(tus[coef_tu].qp_out);
      coef_desc.pass <= tus[coef_tu].pass;
      coef_desc.plane <= 2'(coef_tu % 3);
      coef_desc.x <= 12'(coef_tu * 37);
      coef_desc.y <= 12'(coef_tu * 53);
      coef_desc.tag <= 4'(coef_tu);
    end else if (coef_tu == TU_COUNT && coef_valid && coef_ready) begin
      coef_valid <= 1'b0;
    end
  end

  // output checks
  always @(posedge clk) begin
    if (lvl_valid && lvl_ready) begin
      int n2;
      n2 = 1 << (2 * tus[lvl_tu].log2n);
      for (int lane = 0; lane < 2; lane++) begin
        int expect_level;
        int expect_residual;
        int level;
        level = tus[lvl_tu].bad ? 0 : levels[lvl_tu][lvl_index + lane];
        requant_ref(level, coefs[lvl_tu][lvl_index + lane], tus[lvl_tu].qp_in, tus[lvl_tu].qp_out,
                    tus[lvl_tu].log2n, tus[lvl_tu].pass, expect_level, expect_residual);
        if ($signed(lvl_data[16*lane +: 16]) != expect_level) begin
          if (errors < 20) $display("ERROR tu %0d level %0d: %0d, expected %0d", lvl_tu, lvl_index + lane,
                                    $signed(lvl_data[16*lane +: 16]), expect_level);
          errors = errors + 1;
        end
      end
      if (lvl_last != (lvl_index == n2 - 2) || lvl_tu_bad != tus[lvl_tu].bad) begin
        $display("ERROR tu %0d level beat %0d: framing or desc", lvl_tu, lvl_index);
        errors = errors + 1;
      end
      lvl_index = lvl_index + 2;
      if (lvl_index == n2) begin
        lvl_tu = lvl_tu + 1;
        lvl_index = 0;
      end
    end
    if (dres_valid && dres_ready) begin
      int n2;
      tu_desc_t expect_desc;
      n2 = 1 << (2 * tus[dres_tu].log2n);
      for (int lane = 0; lane < 2; lane++) begin
        int expect_level;
        int expect_residual;
        int level;
        level = tus[dres_tu].bad ? 0 : levels[dres_tu][dres_index + lane];
        requant_ref(level, coefs[dres_tu][dres_index + lane], tus[dres_tu].qp_in, tus[dres_tu].qp_out,
                    tus[dres_tu].log2n, tus[dres_tu].pass, expect_level, expect_residual);
        if ($signed(dres_data[16*lane +: 16]) != expect_residual) begin
          if (errors < 20) $display("ERROR tu %0d residual %0d: %0d, expected %0d", dres_tu, dres_index + lane,
                                    $signed(dres_data[16*lane +: 16]), expect_residual);
          errors = errors + 1;
        end
      end
      // the residual stream carries only the fields that the inverse transform reads
      expect_desc = '0;
      expect_desc.plane = 2'(dres_tu % 3);
      expect_desc.log2_size = 3'(tus[dres_tu].log2n);
      expect_desc.x[11:2] = 10'((dres_tu * 37) >> 2);
      expect_desc.y[5:2] = 4'((dres_tu * 53) >> 2);
      if (dres_first != (dres_index == 0) || dres_last != (dres_index == n2 - 2) || dres_desc !== expect_desc) begin
        $display("ERROR tu %0d residual beat %0d: framing or desc", dres_tu, dres_index);
        errors = errors + 1;
      end
      dres_index = dres_index + 2;
      if (dres_index == n2) begin
        dres_tu = dres_tu + 1;
        dres_index = 0;
      end
    end
    lvl_ready <= $urandom_range(0, 99) >= stall_percent;
    dres_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  initial begin
    repeat (5) @(posedge clk);
    core_rst <= 1'b0;
    // first half with random stalls, second half at full rate
    wait (coef_tu >= TU_COUNT / 2);
    stall_percent = 0;
    @(posedge clk);
    first_issue_cycle = -1;
    issued_beats = 0;
    fork
      wait (dres_tu == TU_COUNT && lvl_tu == TU_COUNT);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR timeout at tu %0d %0d %0d", coef_tu, lvl_tu, dres_tu);
        errors = errors + 1;
      end
    join_any
    $display("full rate: %0d beats in %0d cycles, %0d TUs checked", issued_beats, last_issue_cycle - first_issue_cycle + 1, dres_tu);
    if (issued_beats * 100 < 95 * (last_issue_cycle - first_issue_cycle + 1)) begin
      $display("ERROR rate below 0.95 beats per cycle");
      errors = errors + 1;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

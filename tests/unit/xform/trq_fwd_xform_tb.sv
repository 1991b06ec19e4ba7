`timescale 1ns / 1ps

module trq_fwd_xform_tb;

  import trq_pkg::*;
  import xform_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic pred_valid = 1'b0;
  logic pred_ready;
  logic pred_first = 1'b0;
  logic pred_last = 1'b0;
  tu_desc_t pred_desc = '0;
  logic [39:0] pred_data = '0;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic coef_first;
  logic coef_last;
  tu_desc_t coef_desc;
  logic [31:0] coef_data;

  trq_fwd_xform #(
    .TRANSFORM_WIDTH(4)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_first(pred_first),
    .pred_last(pred_last),
    .pred_desc(pred_desc),
    .pred_data(pred_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_desc(coef_desc),
    .coef_data(coef_data)
  );

  // stimulus and expected beats
  logic [39:0] beat_data [$];
  logic beat_first [$];
  logic beat_last [$];
  tu_desc_t beat_desc [$];
  logic [31:0] expect_data [$];
  logic expect_first [$];
  logic expect_last [$];
  tu_desc_t expect_desc [$];

  int errors = 0;
  int units = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  longint cycle = 0;
  longint first_in_cycle = -1;
  longint last_in_cycle = -1;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint out_samples = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sample patterns: 0 random, 1 all high, 2 all low, 3 checkerboard, 4 small
  function automatic int sample_of(int pattern, int row, int column);
    case (pattern)
      1: return 511;
      2: return -512;
      3: return ((row + column) % 2 == 0) ? 511 : -512;
      4: return $urandom_range(8) - 4;
      default: return $urandom_range(1023) - 512;
    endcase
  endfunction

  task automatic add_unit(int plane, int log2_size, int pattern);
    block_t samples;
    block_t coefs;
    tu_desc_t desc;
    tu_desc_t kept;
    int size = 1 << log2_size;
    desc = '0;
    desc.plane = 2'(plane);
    desc.log2_size = 3'(log2_size);
    desc.x = 12'($urandom);
    desc.y = 12'($urandom);
    desc.mode = 6'($urandom_range(34));
    desc.qp_in = 6'($urandom_range(51));
    desc.qp_out = 6'($urandom_range(51));
    desc.pass = 1'($urandom);
    desc.tag = 4'(units);
    kept = '0;
    kept.plane = desc.plane;
    kept.log2_size = desc.log2_size;
    kept.qp_out = desc.qp_out;
    kept.pass = desc.pass;
    kept.x[11:2] = desc.x[11:2];
    kept.y[5:2] = desc.y[5:2];
    units++;
    foreach (samples[index]) begin
      samples[index] = 0;
    end
    for (int row = 0; row < size; row++) begin
      for (int column = 0; column < size; column++) begin
        samples[row * size + column] = sample_of(pattern, row, column);
      end
    end
    coefs = forward(samples, plane, log2_size);
    for (int row = 0; row < size; row++) begin
      for (int group = 0; group < size / 4; group++) begin
        logic [39:0] data;
        for (int lane = 0; lane < 4; lane++) begin
          data[10 * lane +: 10] = 10'(samples[row * size + 4 * group + lane]);
        end
        beat_data.push_back(data);
        beat_first.push_back(row == 0 && group == 0);
        beat_last.push_back(row == size - 1 && group == size / 4 - 1);
        beat_desc.push_back(desc);
      end
    end
    for (int u = 0; u < size; u++) begin
      for (int v = 0; v < size; v += 2) begin
        expect_data.push_back({16'(coefs[(v + 1) * size + u]), 16'(coefs[v * size + u])});
        expect_first.push_back(u == 0 && v == 0);
        expect_last.push_back(u == size - 1 && v == size - 2);
        expect_desc.push_back(kept);
      end
    end
  endtask

  // input driver
  always @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else begin
      if (pred_valid && pred_ready) begin
        void'(beat_data.pop_front());
        void'(beat_first.pop_front());
        void'(beat_last.pop_front());
        void'(beat_desc.pop_front());
        if (first_in_cycle < 0) begin
          first_in_cycle = cycle;
        end
        last_in_cycle = cycle;
      end
      if (!pred_valid || pred_ready) begin
        if (beat_data.size() != 0 && $urandom_range(99) < valid_percent) begin
          pred_valid <= 1'b1;
          pred_data <= beat_data[0];
          pred_first <= beat_first[0];
          pred_last <= beat_last[0];
          pred_desc <= beat_desc[0];
        end else begin
          pred_valid <= 1'b0;
        end
      end
    end
  end

  // output checker
  always @(posedge clk) begin
    if (!rst && coef_valid && coef_ready) begin
      if (expect_data.size() == 0) begin
        $display("ERROR: unexpected beat %h", coef_data);
        errors++;
      end else begin
        if (coef_data !== expect_data[0] || coef_first !== expect_first[0] || coef_last !== expect_last[0]
            || coef_desc !== expect_desc[0]) begin
          if (errors < 20) begin
            $display("ERROR: beat %h first %b last %b tag %0d, expected %h %b %b tag %0d", coef_data, coef_first,
                     coef_last, coef_desc.tag, expect_data[0], expect_first[0], expect_last[0], expect_desc[0].tag);
          end
          errors++;
        end
        void'(expect_data.pop_front());
        void'(expect_first.pop_front());
        void'(expect_last.pop_front());
        void'(expect_desc.pop_front());
      end
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
      end
      last_out_cycle = cycle;
      out_samples += 2;
    end
    coef_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic start_phase(int valid_chance, int ready_chance);
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    first_in_cycle = -1;
    last_in_cycle = -1;
    first_out_cycle = -1;
    last_out_cycle = -1;
    out_samples = 0;
  endtask

  task automatic finish_phase(string name);
    longint start = cycle;
    while (expect_data.size() != 0 && cycle - start < 200000) begin
      @(posedge clk);
    end
    if (expect_data.size() != 0) begin
      $display("ERROR: %s stalled with %0d beats outstanding", name, expect_data.size());
      errors++;
      expect_data.delete();
    end
    repeat (20) @(posedge clk);
  endtask

  function automatic real rate();
    return real'(out_samples) / real'(last_out_cycle - first_out_cycle + 1);
  endfunction

  initial begin
    if (check_matrix() != 0) begin
      $display("ERROR: reference matrix differs from H.265");
      errors++;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // every size and kind, then saturating patterns, with stalls on both sides
    start_phase(80, 70);
    for (int log2_size = 2; log2_size <= 5; log2_size++) begin
      for (int plane = 0; plane < 2; plane++) begin
        add_unit(plane, log2_size, 0);
      end
    end
    for (int pattern = 1; pattern <= 4; pattern++) begin
      for (int log2_size = 2; log2_size <= 5; log2_size++) begin
        add_unit(0, log2_size, pattern);
        add_unit(2, log2_size, pattern);
      end
    end
    finish_phase("directed");
    $display("directed units done, errors %0d", errors);

    // random sizes back to back with random stalls
    start_phase(90, 60);
    for (int index = 0; index < 400; index++) begin
      add_unit($urandom_range(2), $urandom_range(5, 2), $urandom_range(4) == 0 ? $urandom_range(4, 1) : 0);
    end
    finish_phase("random");
    $display("random units done, errors %0d", errors);

    // long stalls on the output
    start_phase(100, 10);
    for (int index = 0; index < 20; index++) begin
      add_unit($urandom_range(2), $urandom_range(5, 2), 0);
    end
    finish_phase("slow output");

    // many small TUs in flight behind a slow output, so the transpose holds
    // several blocks and its windows wrap
    start_phase(100, 25);
    for (int index = 0; index < 150; index++) begin
      add_unit($urandom_range(2), $urandom_range(4, 3), 0);
      if (index % 7 == 0) begin
        add_unit($urandom_range(2), $urandom_range(5, 2), 0);
      end
    end
    finish_phase("small TUs");
    $display("small TUs done, errors %0d", errors);

    // reset in mid-traffic, then a fresh run from the first cycle after it
    start_phase(90, 70);
    for (int index = 0; index < 30; index++) begin
      add_unit($urandom_range(2), $urandom_range(5, 2), 0);
    end
    repeat (700) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    beat_data.delete();
    beat_first.delete();
    beat_last.delete();
    beat_desc.delete();
    expect_data.delete();
    expect_first.delete();
    expect_last.delete();
    expect_desc.delete();
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < 30; index++) begin
      add_unit($urandom_range(2), $urandom_range(5, 2), 0);
    end
    finish_phase("after reset");
    $display("reset in mid-traffic done, errors %0d", errors);

    // rates
    start_phase(100, 100);
    for (int index = 0; index < 12; index++) begin
      add_unit(1 + index % 2, 5, 0);
    end
    finish_phase("32x32 rate");
    $display("RATE fwd 32x32: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 32x32 rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 40; index++) begin
      add_unit(1 + index % 2, 4, 0);
    end
    finish_phase("16x16 rate");
    $display("RATE fwd 16x16: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 16x16 rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 24; index++) begin
      add_unit(index % 3, 5 - index % 2, 0);
    end
    finish_phase("mixed rate");
    $display("RATE fwd 32x32 and 16x16 alternating: %0.3f samples per cycle", rate());

    start_phase(100, 100);
    for (int index = 0; index < 24; index++) begin
      add_unit(index % 3, index % 3 == 0 ? 5 : 4, 0);
    end
    finish_phase("4:2:0 rate");
    $display("RATE fwd 32x32 luma then two 16x16 chroma: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 32x32 luma and 16x16 chroma rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 80; index++) begin
      add_unit(index % 3, 3, 0);
    end
    finish_phase("8x8 rate");
    $display("RATE fwd 8x8: %0.3f samples per cycle", rate());

    start_phase(100, 100);
    for (int index = 0; index < 100; index++) begin
      add_unit(index % 3, 2, 0);
    end
    finish_phase("4x4 rate");
    $display("RATE fwd 4x4: %0.3f samples per cycle", rate());

    // latency of a lone 32x32 unit
    start_phase(100, 100);
    add_unit(0, 5, 0);
    finish_phase("32x32 latency");
    $display("LATENCY fwd 32x32: last P to first F %0d, last P to last F %0d cycles",
             first_out_cycle - last_in_cycle, last_out_cycle - last_in_cycle);

    // latency of a lone 4x4 luma unit
    start_phase(100, 100);
    add_unit(0, 2, 0);
    finish_phase("4x4 latency");
    $display("LATENCY fwd 4x4 luma: first P to first F %0d, last P to first F %0d, first P to last F %0d cycles",
             first_out_cycle - first_in_cycle, first_out_cycle - last_in_cycle, last_out_cycle - first_in_cycle);
    if (first_out_cycle - last_in_cycle > 6) begin
      $display("ERROR: 4x4 luma takes more than 6 cycles from last P to first F");
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

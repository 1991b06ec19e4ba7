`timescale 1ns / 1ps

module trq_inv_xform_tb;

  import trq_pkg::*;
  import xform_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic dres_valid = 1'b0;
  logic dres_ready;
  logic dres_first = 1'b0;
  logic dres_last = 1'b0;
  tu_desc_t dres_desc = '0;
  logic [31:0] dres_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_first;
  logic res_last;
  tu_desc_t res_desc;
  logic [63:0] res_data;

  trq_inv_xform #(
    .TRANSFORM_WIDTH(4)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .dres_valid(dres_valid),
    .dres_ready(dres_ready),
    .dres_first(dres_first),
    .dres_last(dres_last),
    .dres_desc(dres_desc),
    .dres_data(dres_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_last(res_last),
    .res_desc(res_desc),
    .res_data(res_data)
  );

  // stimulus and expected beats
  logic [31:0] beat_data [$];
  logic beat_first [$];
  logic beat_last [$];
  tu_desc_t beat_desc [$];
  logic [63:0] expect_data [$];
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

  // coefficient patterns: 0 random 16-bit, 1 all high, 2 all low, 3 checkerboard,
  // 4 small, 5 sparse like a real residual
  function automatic int sample_of(int pattern, int row, int column);
    case (pattern)
      1: return 32767;
      2: return -32768;
      3: return ((row + column) % 2 == 0) ? 32767 : -32768;
      4: return $urandom_range(128) - 64;
      5: return ($urandom_range(7) == 0) ? $urandom_range(4000) - 2000 : 0;
      default: return $urandom_range(65535) - 32768;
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
    coefs = inverse(samples, plane, log2_size);
    for (int u = 0; u < size; u++) begin
      for (int v = 0; v < size; v += 2) begin
        beat_data.push_back({16'(samples[(v + 1) * size + u]), 16'(samples[v * size + u])});
        beat_first.push_back(u == 0 && v == 0);
        beat_last.push_back(u == size - 1 && v == size - 2);
        beat_desc.push_back(desc);
      end
    end
    for (int row = 0; row < size; row++) begin
      for (int group = 0; group < size / 4; group++) begin
        logic [63:0] data;
        for (int lane = 0; lane < 4; lane++) begin
          data[16 * lane +: 16] = 16'(coefs[row * size + 4 * group + lane]);
        end
        expect_data.push_back(data);
        expect_first.push_back(row == 0 && group == 0);
        expect_last.push_back(row == size - 1 && group == size / 4 - 1);
        expect_desc.push_back(kept);
      end
    end
  endtask

  // input driver
  always @(posedge clk) begin
    if (rst) begin
      dres_valid <= 1'b0;
    end else begin
      if (dres_valid && dres_ready) begin
        void'(beat_data.pop_front());
        void'(beat_first.pop_front());
        void'(beat_last.pop_front());
        void'(beat_desc.pop_front());
        if (first_in_cycle < 0) begin
          first_in_cycle = cycle;
        end
        last_in_cycle = cycle;
      end
      if (!dres_valid || dres_ready) begin
        if (beat_data.size() != 0 && $urandom_range(99) < valid_percent) begin
          dres_valid <= 1'b1;
          dres_data <= beat_data[0];
          dres_first <= beat_first[0];
          dres_last <= beat_last[0];
          dres_desc <= beat_desc[0];
        end else begin
          dres_valid <= 1'b0;
        end
      end
    end
  end

  // output checker
  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (expect_data.size() == 0) begin
        $display("ERROR: unexpected beat %h", res_data);
        errors++;
      end else begin
        if (res_data !== expect_data[0] || res_first !== expect_first[0] || res_last !== expect_last[0]
            || res_desc !== expect_desc[0]) begin
          if (errors < 20) begin
            $display("ERROR: beat %h first %b last %b tag %0d, expected %h %b %b tag %0d", res_data, res_first,
                     res_last, res_desc.tag, expect_data[0], expect_first[0], expect_last[0], expect_desc[0].tag);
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
      out_samples += 4;
    end
    res_ready <= $urandom_range(99) < ready_percent;
  end

  // transpose placement as the spec gives it, in frame positions
  logic [7:0] frame [256];
  int frame_end;
  int frame_kinds;
  logic [255:0] place_left [$];
  logic [7:0] place_address [$];
  int place_position [$];
  int place_extent [$];
  int place_kinds [$];
  int place_log2_size [$];
  int place_serial [$];
  bit place_wrapped [$];
  int place_open;
  int place_blocks = 0;
  bit place_lost;
  int big_by_extent [17];
  int big_by_kinds [2][4];
  int small_count [2];
  int small_wraps [2];

  function automatic void place_block(int log2_size);
    int words = 1 << (2 * log2_size - 2);
    int start;
    logic [255:0] left = '0;
    logic [7:0] next_frame [256];
    place_extent.push_back(frame_end);
    place_kinds.push_back(frame_kinds);
    place_log2_size.push_back(log2_size);
    place_blocks++;
    place_serial.push_back(place_blocks);
    if (log2_size == 5) begin
      start = (frame_end > 0 && frame_end <= 128) ? 128 : 0;
      place_wrapped.push_back(1'b0);
    end else begin
      start = (frame_end + words - 1) / words * words;
      place_wrapped.push_back(start + words > 256);
      if (start + words > 256) begin
        start = 0;
      end
    end
    for (int tile = 0; tile < words; tile++) begin
      left[frame[start ^ tile]] = 1'b1;
    end
    place_left.push_back(left);
    place_address.push_back(frame[start]);
    place_position.push_back(start);
    if (log2_size == 5) begin
      // next frame, the block's read order with the index halves swapped
      for (int step = 0; step < 256; step++) begin
        next_frame[step] = frame[(step % 16 * 16 + step / 16) ^ start];
      end
      frame = next_frame;
      frame_end = 0;
      frame_kinds = 0;
    end else begin
      frame_end = start + words;
      frame_kinds |= log2_size - 2;
    end
  endfunction

  function automatic void drop_block();
    void'(place_left.pop_front());
    void'(place_address.pop_front());
    void'(place_position.pop_front());
    void'(place_extent.pop_front());
    void'(place_kinds.pop_front());
    void'(place_log2_size.pop_front());
    void'(place_serial.pop_front());
    void'(place_wrapped.pop_front());
    place_open--;
  endfunction

  // A write that no open block is waiting for is taken as the next block's first
  // write. That holds because a block never writes over the tiles that the block
  // before it has still to write.
  function automatic void check_write(logic [7:0] address);
    int size;
    for (int index = 0; index < place_open; index++) begin
      if (place_left[index][address]) begin
        place_left[index][address] = 1'b0;
        while (place_open != 0 && place_left[0] == '0) begin
          drop_block();
        end
        return;
      end
    end
    if (place_open == place_left.size()) begin
      $display("ERROR: transpose write to address %0d with no block left to place", address);
      errors++;
      place_lost = 1'b1;
      return;
    end
    size = 1 << place_log2_size[place_open];
    if (address != place_address[place_open]) begin
      $display("ERROR: transpose block %0d, %0dx%0d after extent %0d, first written at %0d, expected %0d (frame %0d)",
               place_serial[place_open], size, size, place_extent[place_open], address, place_address[place_open],
               place_position[place_open]);
      errors++;
      place_lost = 1'b1;
      return;
    end
    if (size == 32) begin
      big_by_extent[place_extent[place_open] / 16]++;
      big_by_kinds[place_position[place_open] / 128][place_kinds[place_open]]++;
    end else begin
      small_count[size / 16]++;
      small_wraps[size / 16] += int'(place_wrapped[place_open]);
    end
    place_left[place_open][address] = 1'b0;
    place_open++;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int position = 0; position < 256; position++) begin
        frame[position] = 8'(position);
      end
      frame_end = 0;
      frame_kinds = 0;
      place_left.delete();
      place_address.delete();
      place_position.delete();
      place_extent.delete();
      place_kinds.delete();
      place_log2_size.delete();
      place_serial.delete();
      place_wrapped.delete();
      place_open = 0;
      place_lost = 1'b0;
    end else begin
      if (dres_valid && dres_ready && dres_first && dres_desc.log2_size != 3'd2) begin
        place_block(int'(dres_desc.log2_size));
      end
      if (dut.u_tpose_ram.ce && dut.u_tpose_ram.we && !place_lost) begin
        check_write(dut.u_tpose_ram.addr);
      end
    end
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
    for (int pattern = 1; pattern <= 5; pattern++) begin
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
      add_unit($urandom_range(2), $urandom_range(5, 2), $urandom_range(5));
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
    $display("RATE inv 32x32: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 32x32 rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 40; index++) begin
      add_unit(1 + index % 2, 4, 0);
    end
    finish_phase("16x16 rate");
    $display("RATE inv 16x16: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 16x16 rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 24; index++) begin
      add_unit(index % 3, 5 - index % 2, 0);
    end
    finish_phase("mixed rate");
    $display("RATE inv 32x32 and 16x16 alternating: %0.3f samples per cycle", rate());

    start_phase(100, 100);
    for (int index = 0; index < 24; index++) begin
      add_unit(index % 3, index % 3 == 0 ? 5 : 4, 0);
    end
    finish_phase("4:2:0 rate");
    $display("RATE inv 32x32 luma then two 16x16 chroma: %0.3f samples per cycle", rate());
    if (rate() < 1.9) begin
      $display("ERROR: 32x32 luma and 16x16 chroma rate below 1.9");
      errors++;
    end

    start_phase(100, 100);
    for (int index = 0; index < 80; index++) begin
      add_unit(index % 3, 3, 0);
    end
    finish_phase("8x8 rate");
    $display("RATE inv 8x8: %0.3f samples per cycle", rate());

    start_phase(100, 100);
    for (int index = 0; index < 100; index++) begin
      add_unit(index % 3, 2, 0);
    end
    finish_phase("4x4 rate");
    $display("RATE inv 4x4: %0.3f samples per cycle", rate());

    // latency of a lone 32x32 unit
    start_phase(100, 100);
    add_unit(0, 5, 0);
    finish_phase("32x32 latency");
    $display("LATENCY inv 32x32: last D to first R %0d, last D to last R %0d cycles",
             first_out_cycle - last_in_cycle, last_out_cycle - last_in_cycle);
    if (first_out_cycle - last_in_cycle > 20 || last_out_cycle - last_in_cycle > 293) begin
      $display("ERROR: 32x32 takes more than 20 cycles to the first R or 293 to the last");
      errors++;
    end

    // latency of a lone 4x4 luma unit
    start_phase(100, 100);
    add_unit(0, 2, 0);
    finish_phase("4x4 latency");
    $display("LATENCY inv 4x4 luma: last D to first R %0d, last D to last R %0d cycles",
             first_out_cycle - last_in_cycle, last_out_cycle - last_in_cycle);
    if (last_out_cycle - last_in_cycle > 8) begin
      $display("ERROR: 4x4 luma takes more than 8 cycles from last D to last R");
      errors++;
    end

    // transpose placement: a 32x32 block after every extent of smaller blocks, from
    // a reset so that the phase checks on its own after an earlier placement error
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    start_phase(100, 50);
    for (int count = 0; count <= 17; count++) begin
      add_unit(0, 5, 0);
      for (int index = 0; index < count; index++) begin
        add_unit(1 + index % 2, 3, 0);
      end
    end
    for (int count = 1; count <= 5; count++) begin
      add_unit(0, 5, 0);
      for (int index = 0; index < count; index++) begin
        add_unit(1 + index % 2, 4, 0);
      end
      add_unit(0, 2, 0);
    end
    for (int count = 1; count <= 6; count++) begin
      add_unit(0, 5, 0);
      for (int index = 0; index < count; index++) begin
        add_unit(1, 3, 0);
      end
      add_unit(2, 4, 0);
    end
    add_unit(0, 5, 0);
    finish_phase("placement");
    begin
      string extents = "";
      int missing = 0;
      for (int steps = 0; steps <= 16; steps++) begin
        extents = $sformatf("%s %0d", extents, big_by_extent[steps]);
        missing += int'(big_by_extent[steps] == 0);
      end
      $display("PLACEMENT inv 32x32 after an extent of 0 to 16 steps of 16:%s", extents);
      $display("PLACEMENT inv 32x32 at position 128 after 16x16 %0d, 8x8 %0d, both %0d", big_by_kinds[1][2],
               big_by_kinds[1][1], big_by_kinds[1][3]);
      $display("PLACEMENT inv 32x32 at position 0 after 32x32 or reset %0d, smaller %0d", big_by_kinds[0][0],
               big_by_kinds[0][1] + big_by_kinds[0][2] + big_by_kinds[0][3]);
      $display("PLACEMENT inv 16x16 %0d (%0d wrapped), 8x8 %0d (%0d wrapped)", small_count[1], small_wraps[1],
               small_count[0], small_wraps[0]);
      if (!place_lost && (missing != 0 || big_by_kinds[1][1] == 0 || big_by_kinds[1][2] == 0 || big_by_kinds[1][3] == 0
                          || small_wraps[0] == 0 || small_wraps[1] == 0)) begin
        $display("ERROR: transpose placement cases not all reached");
        errors++;
      end
      if (!place_lost && place_left.size() != 0) begin
        $display("ERROR: %0d transpose blocks not wholly written", place_left.size());
        errors++;
      end
    end
    $display("placement done, errors %0d", errors);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

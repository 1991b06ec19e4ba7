module tb_pred;
  import trq_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic scan_en = 1'b0;
  logic iss_valid;
  logic iss_ready;
  tu_desc_t iss_desc;
  logic [15:0] blk_left;
  logic [15:0] blk_above;
  logic blk_corner;
  logic [15:0] stale_left;
  logic [15:0] stale_above;
  logic stale_corner;
  logic refs_done;
  logic [9:0] refs_save;
  logic ref_rd_valid;
  logic ref_rd_ready;
  logic [7:0] ref_rd_addr;
  logic act_valid;
  logic act_write;
  logic act_pred;
  logic act_copy;
  logic [7:0] act_addr;
  logic [39:0] act_data;
  logic pred_valid;
  logic pred_ready;
  logic pred_first;
  logic pred_last;
  tu_desc_t pred_desc;
  logic [39:0] pred_data;

  // This bench owes at most one write to a word, so nothing is stale. Ports connect by name, so it
  // builds with or without refs_save, the stale flags and act_copy.
  assign stale_left = '0;
  assign stale_above = '0;
  assign stale_corner = 1'b0;

  trq_pred #(.TRANSFORM_WIDTH(4)) dut (.*);

  always #5 clk = !clk;

  // references of the tu under test
  int left_ref [-1:63];
  int above_ref [-1:63];
  bit left_ok [-1:63];
  bit above_ok [-1:63];
  loop_ref_pkg::block_t expected;

  // neighbour sram image
  logic [39:0] memory [256];
  int pending_at [256];
  logic [39:0] final_word [256];

  function automatic logic [7:0] above_addr(int plane, int frontier, int segment);
    case (plane)
      1: return (segment >= 8) ? 8'(8'hC0 + frontier * 8 + segment - 8) : 8'(8'h20 + frontier * 8 + segment);
      2: return (segment >= 8) ? 8'(8'hD0 + frontier * 8 + segment - 8) : 8'(8'h30 + frontier * 8 + segment);
      default: return (segment >= 16) ? 8'(8'hA0 + frontier * 16 + segment - 16) : 8'(frontier * 16 + segment);
    endcase
  endfunction

  function automatic logic [7:0] left_addr(int plane, int segment);
    case (plane)
      1: return 8'(8'h50 + segment);
      2: return 8'(8'h58 + segment);
      default: return 8'(8'h40 + segment);
    endcase
  endfunction

  function automatic logic [7:0] diag_addr(int plane, int slot);
    case (plane)
      1: return 8'(8'h80 + (slot & 15));
      2: return 8'(8'h90 + (slot & 15));
      default: return 8'(8'h60 + (slot & 31));
    endcase
  endfunction

  int cycle = 0;
  int errors = 0;
  int checked_tus = 0;
  int mode_seen [0:34];
  int size_seen [2:5];

  // read port and port activity
  logic grant_now;
  logic [7:0] grant_addr;
  int write_hold;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // queue of issued tus for the checker
  typedef struct {
    int plane;
    int log2n;
    int mode;
  } job_t;
  job_t jobs [$];
  int expect_q [$];

  int beat_index;
  int block_errors;

  always @(posedge clk) begin
    if (!rst && pred_valid && pred_ready) begin
      job_t job;
      int n;
      job = jobs[0];
      n = 1 << job.log2n;
      // a four-state simulator shows unknown samples, which the integer compare below would hide
      if ($isunknown({pred_first, pred_last, pred_data})) begin
        $display("ERROR unknown prediction at beat %0d of plane %0d size %0d mode %0d", beat_index, job.plane, n,
                 job.mode);
        errors++;
      end
      if (pred_first != (beat_index == 0)) begin
        $display("ERROR first flag at beat %0d", beat_index);
        errors++;
      end
      for (int k = 0; k < 4; k++) begin
        int got;
        int want;
        got = int'(signed'(pred_data[10*k +: 10]));
        want = expect_q[beat_index * 4 + k];
        if (got !== want) begin
          if (block_errors < 4) begin
            $display("ERROR plane %0d size %0d mode %0d sample %0d: got %0d want %0d", job.plane, n, job.mode,
                     beat_index * 4 + k, got, want);
          end
          block_errors++;
          errors++;
        end
      end
      if (beat_index == n * n / 4 - 1) begin
        if (!pred_last) begin
          $display("ERROR last flag missing");
          errors++;
        end
        void'(jobs.pop_front());
        for (int i = 0; i < n * n; i++) begin
          void'(expect_q.pop_front());
        end
        beat_index <= 0;
        block_errors = 0;
        checked_tus <= checked_tus + 1;
      end else begin
        beat_index <= beat_index + 1;
      end
    end
  end

  // stimulus
  int seed;
  int tu_count;
  int ready_percent;

  task automatic run_tu(int plane, int log2n, int mode, bit strong_bit, int pattern);
    int n = 1 << log2n;
    int segs = n / 2;
    int ctu = (plane == 0) ? 64 : 32;
    int xc;
    int yc;
    int frontier;
    int xs;
    int ys;
    int x_abs;
    tu_desc_t desc;
    job_t job;
    bit left_seg [0:15];
    bit above_seg [0:15];
    bit corner_ok;
    bit pend_left [0:15];
    bit pend_above [0:15];
    bit pend_corner;
    logic [7:0] corner_address;
    int wait_cycles;

    xc = ($urandom % (ctu / n)) * n;
    yc = ($urandom % (ctu / n)) * n;
    if (pattern == 5) begin
      yc = 0;
    end
    frontier = $urandom % 2;
    x_abs = (($urandom % 16) * 2 + frontier) * ctu + xc;
    xs = xc / 4;
    ys = yc / 4;

    // availability
    for (int i = 0; i < 16; i++) begin
      bit legal_left = (i < segs) && (ys + i < ctu / 4);
      bit legal_above = (i < segs) && ((ys == 0) || (xs + i < ctu / 4));
      case (pattern)
        0: begin
          left_seg[i] = legal_left;
          above_seg[i] = legal_above;
        end
        1: begin
          left_seg[i] = 0;
          above_seg[i] = 0;
        end
        2: begin
          left_seg[i] = legal_left && (i < segs / 2);
          above_seg[i] = legal_above && (i < segs / 2);
        end
        default: begin
          left_seg[i] = legal_left && ($urandom % 3 != 0);
          above_seg[i] = legal_above && ($urandom % 3 != 0);
        end
      endcase
    end
    corner_ok = (pattern == 1) ? 0 : (pattern == 0 || pattern == 2) ? 1 : ($urandom % 2);

    // random references, unavailable ones left as noise
    for (int i = -1; i < 64; i++) begin
      left_ref[i] = int'($urandom % 1024) - 512;
      above_ref[i] = int'($urandom % 1024) - 512;
      if ($urandom % 4 == 0) begin
        left_ref[i] = ($urandom % 2) ? 511 : -512;
      end
      left_ok[i] = 0;
      above_ok[i] = 0;
    end
    if (pattern == 4) begin
      for (int i = -1; i < 64; i++) begin
        left_ref[i] = (i < 8) ? 511 : -512;
        above_ref[i] = -512;
      end
    end
    above_ref[-1] = left_ref[-1];
    for (int i = 0; i < 2 * n; i++) begin
      left_ok[i] = left_seg[i / 4];
      above_ok[i] = above_seg[i / 4];
    end
    left_ok[-1] = corner_ok;
    above_ok[-1] = corner_ok;

    // sram image and pending words
    for (int a = 0; a < 256; a++) begin
      memory[a] = {$urandom, $urandom};
      pending_at[a] = 0;
    end
    for (int i = 0; i < segs; i++) begin
      logic [39:0] word;
      word = {10'(left_ref[4 * i + 3]), 10'(left_ref[4 * i + 2]), 10'(left_ref[4 * i + 1]), 10'(left_ref[4 * i])};
      if (left_seg[i]) begin
        final_word[left_addr(plane, ys + i)] = word;
        pend_left[i] = ($urandom % 4 == 0);
        if (!pend_left[i]) begin
          memory[left_addr(plane, ys + i)] = word;
        end
      end else begin
        pend_left[i] = ($urandom % 4 == 0);
      end
      word = {10'(above_ref[4 * i + 3]), 10'(above_ref[4 * i + 2]), 10'(above_ref[4 * i + 1]),
              10'(above_ref[4 * i])};
      if (above_seg[i]) begin
        final_word[above_addr(plane, frontier, xs + i)] = word;
        pend_above[i] = ($urandom % 4 == 0) && (xs + i < ctu / 4);
        if (!pend_above[i]) begin
          memory[above_addr(plane, frontier, xs + i)] = word;
        end
      end else begin
        pend_above[i] = 0;
      end
    end
    for (int i = segs; i < 16; i++) begin
      pend_left[i] = ($urandom % 4 == 0);
      pend_above[i] = 0;
    end
    // A top-row tu other than the first of its ctu takes its corner from the above-row copy, so that
    // corner is never pending and its word is only the diagonal word's noise.
    if (xs == 0 && ys == 0) begin
      corner_address = 8'(8'hE0 + frontier * 4 + plane);
    end else begin
      corner_address = diag_addr(plane, x_abs / 4 - ys);
    end
    pend_corner = corner_ok && ($urandom % 4 == 0) && ys != 0;
    if (ys != 0 || xs == 0) begin
      final_word[corner_address] = 40'(10'(left_ref[-1]));
      if (corner_ok && !pend_corner) begin
        memory[corner_address] = 40'(10'(left_ref[-1]));
      end
    end

    // expected block
    job.plane = plane;
    job.log2n = log2n;
    job.mode = mode;
    begin
      loop_ref_pkg::line_t line;
      bit [128:0] ok;
      for (int i = -1; i < 64; i++) begin
        line[63 - i] = left_ref[i];
        line[65 + i] = above_ref[i];
        ok[63 - i] = left_ok[i];
        ok[65 + i] = above_ok[i];
      end
      line[64] = left_ref[-1];
      ok[64] = left_ok[-1];
      expected = loop_ref_pkg::predict_block(plane, log2n, mode, strong_bit, line, ok);
    end

    job.plane = plane;
    job.log2n = log2n;
    job.mode = mode;

    desc = '0;
    desc.plane = 2'(plane);
    desc.log2_size = 3'(log2n);
    desc.x = 12'(x_abs);
    desc.y = 12'((($urandom % 8)) * ctu + yc);
    desc.mode = 6'(mode);
    desc.strong_smooth = strong_bit;
    for (int i = 0; i < 16; i++) begin
      desc.avail_left[i] = left_seg[i] || (i >= segs && $urandom % 2 == 1);
      desc.avail_above[i] = above_seg[i] || (i >= segs && $urandom % 2 == 1);
    end
    desc.avail_corner = corner_ok;
    desc.tag = 4'(tu_count);

    // copy of the above word left of a top-row tu, whose sample 3 is the corner
    @(negedge clk);
    while (!iss_ready) begin
      @(negedge clk);
    end
    if (ys == 0 && xs != 0) begin
      act_valid = 1'b1;
      act_write = 1'b1;
      act_copy = 1'b1;
      act_addr = above_addr(plane, frontier, xs - 1);
      act_data = {10'(left_ref[-1]), 30'($urandom)};
      @(negedge clk);
      act_valid = 1'b0;
      act_write = 1'b0;
      act_copy = 1'b0;
    end

    // issue, then serve reads and late writes
    jobs.push_back(job);
    for (int i = 0; i < (1 << (2 * log2n)); i++) begin
      expect_q.push_back(expected[i]);
    end
    iss_valid = 1'b1;
    iss_desc = desc;
    @(negedge clk);
    iss_valid = 1'b0;
    for (int i = 0; i < 16; i++) begin
      blk_left[i] = pend_left[i];
      blk_above[i] = pend_above[i];
    end
    blk_corner = pend_corner;
    wait_cycles = 0;
    while (!refs_done) begin
      logic do_write;
      logic [7:0] write_addr;
      bit next_left [0:15];
      bit next_above [0:15];
      bit next_corner;
      do_write = 0;
      write_addr = 0;
      wait_cycles++;
      next_left = pend_left;
      next_above = pend_above;
      next_corner = pend_corner;

      // a pending word is written now and then
      if ($urandom % 6 == 0) begin
        for (int i = 0; i < 16 && !do_write; i++) begin
          if (pend_left[i]) begin
            do_write = 1;
            write_addr = left_addr(plane, ys + i);
            next_left[i] = 0;
          end else if (pend_above[i]) begin
            do_write = 1;
            write_addr = above_addr(plane, frontier, xs + i);
            next_above[i] = 0;
          end
        end
        if (!do_write && pend_corner) begin
          do_write = 1;
          write_addr = corner_address;
          next_corner = 0;
        end
      end

      ref_rd_ready = !do_write && ($urandom % 100 < ready_percent);
      grant_now = ref_rd_valid && ref_rd_ready;
      grant_addr = ref_rd_addr;
      @(posedge clk);
      #1;

      // activity of the access just made; pending bits fall a cycle later
      for (int i = 0; i < 16; i++) begin
        blk_left[i] = pend_left[i];
        blk_above[i] = pend_above[i];
      end
      blk_corner = pend_corner;
      pend_left = next_left;
      pend_above = next_above;
      pend_corner = next_corner;
      act_valid = grant_now || do_write;
      act_write = do_write;
      act_pred = grant_now;
      act_addr = do_write ? write_addr : grant_addr;
      if (do_write) begin
        memory[write_addr] = final_word[write_addr];
      end
      act_data = memory[act_addr];
      @(negedge clk);
      if (wait_cycles > 2000) begin
        $display("ERROR references never complete");
        $finish;
      end
    end
    ref_rd_ready = 1'b0;
    @(posedge clk);
    #1;
    act_valid = 1'b0;
    mode_seen[mode]++;
    size_seen[log2n]++;
  endtask

  // backpressure
  always @(negedge clk) begin
    pred_ready <= ($urandom % 100) < 70 || ready_percent == 100;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    iss_valid = 0;
    iss_desc = '0;
    blk_left = 0;
    blk_above = 0;
    blk_corner = 0;
    ref_rd_ready = 0;
    act_valid = 0;
    act_write = 0;
    act_pred = 0;
    act_copy = 0;
    act_addr = 0;
    act_data = 0;
    beat_index = 0;
    block_errors = 0;
    ready_percent = 70;
    repeat (4) @(posedge clk);
    rst = 0;

    // every mode, size and plane with every pattern
    tu_count = 0;
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int plane = 0; plane < 3; plane++) begin
        for (int log2n = 2; log2n <= 5; log2n++) begin
          for (int mode = 0; mode < 35; mode++) begin
            run_tu(plane, log2n, mode, (plane == 0 && log2n == 5) ? bit'($urandom % 2) : bit'(0), pattern);
            tu_count++;
          end
        end
      end
    end

    // strong smoothing on every filtered luma 32x32 mode
    for (int mode = 0; mode < 35; mode++) begin
      run_tu(0, 5, mode, 1, 3);
      tu_count++;
    end

    // random mix at full speed
    ready_percent = 100;
    for (int i = 0; i < 400; i++) begin
      run_tu($urandom % 3, 2 + $urandom % 4, $urandom % 35, bit'($urandom % 2), $urandom % 6);
      tu_count++;
    end

    while (jobs.size() != 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("pred: %0d TUs checked, %0d errors", checked_tus, errors);
    if (errors == 0 && checked_tus == tu_count) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("pred unit test failed");
    end
    $finish;
  end

endmodule

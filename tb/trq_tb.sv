`timescale 1ns / 1ps

module trq_tb;

  import trq_model_pkg::*;
  import trq_stim_pkg::*;

  // chain constants as the specification states them
  localparam int K_EDGE = 17;
  localparam int K_PRED = 20;

  localparam real IN_CLK_PERIOD = 1.25;
  localparam real IN_CLK_PHASE = 0.437;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;

  real clk_period = 1.0;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 3000000;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [127:0] out_data;
  logic out_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .in_rst_n(in_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  trq_model model;
  trq_stimulus stim;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // in_clk runs 1 ps slow, so its phase against clk sweeps every value over about
  // 1,000 cycles instead of the four that an exact 5:4 ratio would give
  initial begin
    #(IN_CLK_PHASE);
    forever begin
      #(IN_CLK_PERIOD / 2.0);
      in_clk = 1'b1;
      #(IN_CLK_PERIOD / 2.0 + 0.001);
      in_clk = 1'b0;
    end
  end

  // run state
  longint clk_cycles = 0;
  longint in_cycles = 0;
  int error_count = 0;
  longint progress_cycle = 0;

  stim_beat_t current;
  bit presenting = 1'b0;
  bit accepted = 1'b0;
  bit input_hold = 1'b1;
  int input_gap_pct = 0;
  bit in_checks_on = 1'b0;
  bit in_reset_window = 1'b0;
  longint beats_in = 0;
  longint last_accept_cycle = 0;
  longint first_accept_cycle = -1;
  longint release_in_cycle = -1;
  longint first_after_release = -1;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_SPELLS
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_pct = 50;
  bit out_hold = 1'b0;
  bit out_checks_on = 1'b0;
  bit flag_checks_on = 1'b0;
  bit flags_unknown_seen = 1'b0;
  bit out_reset_window = 1'b0;
  bit core_reset_active = 1'b1;
  real reset_asserted_at = 0.0;
  longint beats_out = 0;
  longint records_out = 0;
  int beat_in_record = 0;
  logic [127:0] expected_header = '0;
  longint last_out_cycle = 0;
  longint record_start_cycles[$];
  bit stalled = 1'b0;
  logic [129:0] stalled_beat = '0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("testbench found %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycles, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic string describe(logic [127:0] header);
    case (header[3:0])
      4'd2: return $sformatf("picture start %0dx%0d id %0d", header[15:4], header[27:16], header[43:28]);
      4'd3: return $sformatf("TU plane %0d size %0d at (%0d,%0d) mode %0d qp %0d", header[5:4],
                             1 << header[8:6], header[20:9], header[32:21], header[38:33], header[44:39]);
      default: return $sformatf("record of type %0d", header[3:0]);
    endcase
  endfunction

  function automatic int records_pending();
    int count;
    count = 0;
    foreach (model.expected[i]) begin
      if (model.expected[i].first) count++;
    end
    return count;
  endfunction

  function automatic bit work_pending();
    return stim.beats.size() > 0 || presenting || model.expected.size() > 0;
  endfunction

  // input monitor
  always @(posedge in_clk) begin
    in_cycles++;
    if (in_checks_on && $isunknown(in_ready)) fail("in_ready is unknown");
    if (in_reset_window && in_ready !== 1'b0) fail("in_ready is high while the input side is held in reset");
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      model.push_beat(in_data, in_first, in_last);
      accepted = 1'b1;
      beats_in++;
      progress_cycle = clk_cycles;
      last_accept_cycle = clk_cycles;
      if (first_accept_cycle < 0) first_accept_cycle = clk_cycles;
      if (release_in_cycle >= 0 && first_after_release < 0) begin
        first_after_release = in_cycles - release_in_cycle;
      end
    end
  end

  // input driver
  always @(negedge in_clk) begin
    if (accepted) begin
      accepted = 1'b0;
      presenting = 1'b0;
    end
    if (!presenting && !input_hold && stim != null && stim.beats.size() > 0) begin
      if (stim.beats[0].idle > 0) begin
        stim.beats[0].idle--;
      end else if (!chance(input_gap_pct)) begin
        current = stim.beats.pop_front();
        presenting = 1'b1;
      end
    end
    if (presenting) begin
      in_valid <= 1'b1;
      in_first <= current.first;
      in_last <= current.last;
      in_data <= current.data;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'($urandom());
      in_last <= 1'($urandom());
      in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // output checker
  function automatic void check_output();
    trq_beat_t expected;
    string message;
    beats_out++;
    progress_cycle = clk_cycles;
    last_out_cycle = clk_cycles;
    if (out_first === 1'b1) begin
      records_out++;
      record_start_cycles.push_back(clk_cycles);
    end
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected output beat: first %b last %b data %h", out_first, out_last, out_data));
      return;
    end
    expected = model.expected.pop_front();
    if (expected.first) begin
      expected_header = expected.data;
      beat_in_record = 0;
    end
    if (out_first !== expected.first || out_last !== expected.last || out_data !== expected.data) begin
      message = $sformatf("output beat %0d of record %0d (%s) differs", beat_in_record, records_out,
                          describe(expected_header));
      message = {message, $sformatf("\n  expected first %b last %b data %h", expected.first, expected.last,
                                    expected.data)};
      message = {message, $sformatf("\n  received first %b last %b data %h", out_first, out_last, out_data)};
      fail(message);
    end
    beat_in_record++;
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    if (out_checks_on) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (flag_checks_on && ($isunknown(out_first) || $isunknown(out_last)) && !flags_unknown_seen) begin
        fail("out_first or out_last is unknown after reset (reported once)");
        flags_unknown_seen = 1'b1;
      end
      if (out_reset_window && out_valid !== 1'b0) fail("out_valid is high while the core is held in reset");
      if (stalled && !core_reset_active && (out_valid !== 1'b1 || {out_first, out_last, out_data} !== stalled_beat)) begin
        fail("output beat withdrawn or changed before its transfer");
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) check_output();
      stalled = out_valid === 1'b1 && out_ready !== 1'b1;
      stalled_beat = {out_first, out_last, out_data};
    end
    if (!work_pending() || out_hold || core_reset_active) progress_cycle = clk_cycles;
    if (clk_cycles - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d input beats and %0d output beats pending",
                     STALL_LIMIT, stim.beats.size(), model.expected.size()));
      finish_run();
    end
    if (clk_cycles > max_cycles) begin
      fail("run exceeded its cycle limit");
      finish_run();
    end
  end

  // output ready
  int spell_left = 0;
  bit spell_level = 1'b0;

  always @(negedge clk) begin
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = chance(ready_pct);
      default: begin
        if (spell_left > 0) begin
          spell_left--;
          ready = spell_level;
        end else if (pick(300) == 0) begin
          spell_left = pick_range(50, 1500);
          spell_level = chance(30);
          ready = spell_level;
        end else begin
          ready = chance(ready_pct);
        end
      end
    endcase
    out_ready <= ready && !out_hold;
  end

  // sequencing

  task automatic wait_input_sent();
    while (stim.beats.size() > 0 || presenting) @(posedge in_clk);
  endtask

  // waits for every expected beat, then watches a quiet spell for stray output
  task automatic drain(int settle = 200);
    wait_input_sent();
    while (model.expected.size() > 0) @(posedge clk);
    repeat (settle) @(posedge clk);
  endtask

  // in_rst_n alone is asserted only with the input quiet and the FIFO drained by the
  // caller, because the model can't tell which accepted beats were still in the FIFO.
  // A core reset loses all of them, so it needs neither.
  task automatic reset_assert(bit core, bit input_side, real stagger = 0.0);
    input_hold = 1'b1;
    if (!core) begin
      do begin
        @(negedge in_clk);
        #0.05;
      end while (presenting);
    end
    #(0.1 + real'(pick(400)) / 1000.0);
    core_reset_active = core;
    if (input_side) in_rst_n = 1'b0;
    if (core && stagger > 0.0) #(stagger);
    if (core) rst_n = 1'b0;
    reset_asserted_at = $realtime;
    fork
      begin
        repeat (4) @(posedge in_clk);
        #0.05;
        if (in_ready !== 1'b0) fail("in_ready is still high four in_clk edges after reset assertion");
        in_reset_window = 1'b1;
      end
      begin
        if (core) begin
          repeat (4) @(posedge clk);
          #0.05;
          if (out_valid !== 1'b0) fail("out_valid is still high four clk edges after rst_n assertion");
          out_reset_window = 1'b1;
        end
      end
    join
    if (core) begin
      model.reset_core();
      model.expected.delete();
    end else begin
      model.reset_input();
    end
    input_hold = 1'b0;
  endtask

  // The write side leaves reset only after rd_rst has fallen and crossed into in_clk, so
  // in_ready must stay low for two clk cycles of reset synchronizer (none while test_mode
  // bypasses it) and two in_clk cycles after the release, less 0.1 ns for coinciding edges.
  task automatic reset_release(real low_ns = 14.0, real stagger = 0.0);
    real released_at;
    real earliest_rise;
    if ($realtime - reset_asserted_at < low_ns) #(low_ns - ($realtime - reset_asserted_at));
    #(real'(pick(500)) / 1000.0);
    rst_n = 1'b1;
    if (stagger > 0.0) #(stagger);
    in_rst_n = 1'b1;
    released_at = $realtime;
    earliest_rise = released_at + (test_mode ? 0.0 : 2.0 * clk_period) + 2.0 * IN_CLK_PERIOD - 0.1;
    in_reset_window = 1'b0;
    out_reset_window = 1'b0;
    core_reset_active = 1'b0;
    release_in_cycle = in_cycles;
    first_after_release = -1;
    forever begin
      @(posedge in_clk);
      #0.05;
      if (in_ready === 1'b1) begin
        if ($realtime - 0.05 < earliest_rise) begin
          fail($sformatf("in_ready rose %0.3f ns after reset release, before the read side can have left reset",
                         $realtime - 0.05 - released_at));
        end
        break;
      end
      if ($realtime - released_at > 10.0 + IN_CLK_PERIOD) begin
        fail("in_ready did not rise within 10 ns of reset release");
        break;
      end
    end
  endtask

  task automatic report_first_transfer(string what);
    while (first_after_release < 0) @(posedge in_clk);
    $display("%s: first transfer %0d in_clk edges after reset release", what, first_after_release);
  endtask

  // both resets from time zero, as after power-up
  task automatic power_up_reset();
    fork
      begin
        repeat (6) @(posedge in_clk);
        #0.05;
        in_checks_on = 1'b1;
        if (in_ready !== 1'b0) fail("in_ready is not low in reset");
        in_reset_window = 1'b1;
      end
      begin
        repeat (6) @(posedge clk);
        #0.05;
        out_checks_on = 1'b1;
        if (out_valid !== 1'b0) fail("out_valid is not low in reset");
        out_reset_window = 1'b1;
      end
    join
    input_hold = 1'b0;
    reset_release(25.0, 0.7);
    flag_checks_on = 1'b1;
  endtask

  function automatic real rate(longint samples);
    return real'(samples) / real'(last_out_cycle - first_accept_cycle);
  endfunction

  // tests

  task automatic run_workload();
    longint samples;
    stim.low_rounding = -1;
    stim.config_record(6, 4, 4);
    stim.picture_start(320, 192, 1);
    stim.plan_picture();
    samples = stim.planned_samples();
    stim.emit();
    first_accept_cycle = -1;
    drain();
    $display("workload: %0d TUs, %0d samples, 4x4 luma share %0.1f%%, %0d cycles", stim.tu_records, samples,
             100.0 * real'(stim.luma_area_4x4) / real'(stim.luma_area), last_out_cycle - first_accept_cycle);
    if (stim.luma_area_4x4 * 10 > stim.luma_area) fail("4x4 TUs cover more than a tenth of the luma area");
    $display("FIGURE mixed_rate %0.3f", rate(samples));
    $display("FIGURE cycles %0d", last_out_cycle - first_accept_cycle);
  endtask

  // each TU of the row reads the right column or the bottom row of the one before
  task automatic plan_chain(int count, int x_start);
    int qp;
    qp = stim.qp_base;
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      x = x_start + (i / 4) * 8 + (i % 2) * 4;
      y = ((i % 4) / 2) * 4;
      stim.plan(stim.plan_tu(0, 2, x, y, stim.luma_mode(), qp));
    end
  endtask

  task automatic run_small();
    longint samples;
    int latency;
    int worst;
    stim.config_record(6, 4, 4);
    stim.leaf32_pct = 0;
    stim.leaf16_pct = 0;
    stim.split8_pct = 100;
    stim.limit_4x4_permille = 1000;
    first_accept_cycle = -1;
    stim.picture_start(128, 64, 2);
    stim.plan_picture();
    samples = stim.planned_samples();
    stim.emit();
    drain();
    $display("small: %0d TUs, %0d samples, %0d cycles", stim.tu_records, samples, last_out_cycle - first_accept_cycle);
    $display("FIGURE small_rate %0.3f", rate(samples));

    // isolated 4x4 luma TUs, nothing else in flight; the first TU of the CTU also
    // waits for the copy of the CTU's above row, so it stays out of the figure
    stim.chroma = 1'b0;
    stim.picture_start(64, 8, 3);
    drain();
    plan_chain(8, 0);
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      stim.emit(1);
      drain(100);
      // counted from the first clk edge after the last beat's transfer
      latency = int'(record_start_cycles[$] - last_accept_cycle) - 1;
      $display("isolated 4x4 luma TU %0d: %0d cycles from its last input beat to its first output beat", i, latency);
      if (i > 0 && latency > worst) worst = latency;
    end
    $display("FIGURE chain_latency_cycles %0d", worst + K_EDGE);
  endtask

  // every TU of a strip 8 rows high reads the edge of the TU before it; the input
  // is sent ahead, so in steady state the chain alone sets the spacing
  task automatic run_chain();
    int first_record;
    int spacing;
    int low;
    int high;
    string spacings;
    stim.config_record(6, 4, 4);
    stim.chroma = 1'b0;
    low = 1 << 30;
    high = 0;
    for (int picture = 0; picture < 3; picture++) begin
      stim.picture_start(64, 8, 60 + picture);
      drain();
      plan_chain(32, 0);
      stim.emit(1);
      drain(100);
      first_record = record_start_cycles.size();
      stim.emit();
      drain();
      spacings = "";
      for (int i = first_record + 1; i < record_start_cycles.size(); i++) begin
        spacing = int'(record_start_cycles[i] - record_start_cycles[i - 1]);
        spacings = {spacings, $sformatf(" %0d", spacing)};
        if (i < first_record + 4) continue;
        if (spacing < low) low = spacing;
        if (spacing > high) high = spacing;
      end
      $display("dependent 4x4 chain, cycles between first output beats:%s", spacings);
    end
    $display("dependent 4x4 chain: first output beats %0d to %0d cycles apart, expected %0d", low, high,
             K_EDGE + K_PRED);
    assert (low == K_EDGE + K_PRED && high == K_EDGE + K_PRED)
    else fail($sformatf("chain spacing %0d to %0d differs from K_EDGE + K_PRED = %0d", low, high,
                        K_EDGE + K_PRED));
  endtask

  task automatic run_xform_rate();
    longint samples;
    stim.config_record(4, 2, 2);
    stim.leaf32_pct = 100;
    stim.isolated = 1;
    first_accept_cycle = -1;
    stim.picture_start(256, 128, 4);
    stim.plan_picture();
    samples = stim.planned_samples();
    stim.emit();
    drain();
    $display("32x32 luma and 16x16 chroma: %0d samples in %0d cycles", samples, last_out_cycle - first_accept_cycle);
    $display("FIGURE transform_rate %0.3f", rate(samples));
  endtask

  task automatic run_edges();
    stim.low_rounding = -1;
    stim.config_record(6, 3, 5);

    // first TU of a picture with nothing available, partial CTUs at both edges
    stim.picture_start(200, 136, 10);
    stim.outside_pct = 40;
    stim.split8_pct = 0;
    stim.force_mode = 1;
    stim.leaf(0, 0, 3);
    stim.force_mode = -1;
    stim.split8_pct = 40;
    stim.leaf(8, 0, 3);
    stim.leaf(0, 8, 3);
    stim.leaf(8, 8, 3);
    stim.coding_block(16, 0, 4);
    stim.coding_block(0, 16, 4);
    stim.coding_block(16, 16, 4);
    stim.coding_block(32, 0, 5);
    stim.coding_block(0, 32, 5);
    stim.coding_block(32, 32, 5);
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (row > 0 || column > 0) stim.plan_ctu(column, row);
      end
    end
    stim.emit();
    stim.outside_pct = 0;
    drain();

    // smallest picture
    stim.picture_start(8, 8, 15);
    stim.plan_picture();
    stim.emit();
    drain();

    // one CTU column, with left and right edges in every TU row
    stim.outside_pct = 40;
    stim.picture_start(16, 136, 16);
    stim.plan_picture();
    stim.emit();
    stim.outside_pct = 0;
    drain();

    // The 16x16 chroma TU at the right of the first CTU saves no corner, since the next CTU
    // does not read it. Each plane goes on at once with the first four 4x4 TUs of the next CTU,
    // their neighbour flags cleared except the corner of the fourth, which only the first writes;
    // a stray save would release that read before the corner is written.
    begin
      tu_fields_t tu;
      int qp;
      qp = 30;
      stim.picture_start(128, 32, 17);
      stim.zero_pct = 0;
      stim.plan(stim.plan_tu(0, 5, 0, 0, stim.luma_mode(), qp));
      stim.plan(stim.plan_tu(1, 4, 0, 0, 0, qp));
      stim.plan(stim.plan_tu(2, 4, 0, 0, 0, qp));
      stim.plan(stim.plan_tu(0, 5, 32, 0, stim.luma_mode(), qp));
      for (int plane = 1; plane < 3; plane++) begin
        stim.plan(stim.plan_tu(plane, 4, 16, 0, 26, qp));
        for (int q = 0; q < 4; q++) begin
          tu = stim.plan_tu(plane, 2, 32 + (q % 2) * 4, (q / 2) * 4, 18, qp);
          tu.avail_left = '0;
          tu.avail_above = '0;
          if (q < 3) tu.avail_corner = 1'b0;
          if (q == 0) tu.level_kind = LEVELS_DENSE;
          stim.plan(tu);
        end
      end

      // luma of the next CTU
      for (int q = 0; q < 4; q++) begin
        stim.plan(stim.plan_tu(0, 3, 64 + (q % 2) * 8, (q / 2) * 8, stim.luma_mode(), qp));
      end
      stim.coding_block(80, 0, 4);
      stim.coding_block(64, 16, 4);
      stim.coding_block(80, 16, 4);
      stim.coding_block(96, 0, 5);
      stim.emit();
      stim.zero_pct = 15;
      drain();
    end

    // Modes 17 and 19 (angle -26) extend the main reference of 8x8 and larger TUs with
    // samples projected from the side reference. The CTUs above and left of them have
    // dense levels, so the rebuilt error differs from sample to sample on both sides.
    stim.picture_start(192, 128, 19);
    stim.zero_pct = 0;
    for (int column = 0; column < 3; column++) stim.plan_ctu(column, 0);
    stim.plan_ctu(0, 1);
    foreach (stim.planned[i]) stim.planned[i].level_kind = LEVELS_DENSE;
    plan_projected_ctu(1, 1, 1'b0, 1'b1);
    plan_projected_ctu(2, 1, 1'b1, 1'b0);
    stim.emit();
    stim.zero_pct = 15;
    drain();
  endtask

  // an angular TU whose references are available on both sides over its own width
  function automatic void plan_projected(int plane, int log2_size, int x, int y, int mode);
    tu_fields_t tu;
    logic [15:0] mask;
    tu = stim.plan_tu(plane, log2_size, x, y, mode, 30);
    tu.strong_smoothing = 1'b0;
    mask = 16'((1 << (1 << (log2_size - 2))) - 1);
    if ((tu.avail_left & tu.avail_above & mask) !== mask || tu.avail_corner !== 1'b1) begin
      fail($sformatf("edges: the TU of plane %0d at (%0d,%0d) lacks references on a side", plane, x, y));
    end
    stim.plan(tu);
  endfunction

  // one CTU of 8x8 to 32x32 TUs in modes 17 and 19, chroma either whole or in 16x16 and 8x8
  function automatic void plan_projected_ctu(int column, int row, bit swap, bit whole_chroma);
    int x0;
    int y0;
    int modes[2];
    x0 = 64 * column;
    y0 = 64 * row;
    modes[0] = swap ? 19 : 17;
    modes[1] = swap ? 17 : 19;

    // luma
    plan_projected(0, 5, x0, y0, modes[0]);
    plan_projected(0, 4, x0 + 32, y0, modes[1]);
    plan_projected(0, 4, x0 + 48, y0, modes[0]);
    for (int q = 0; q < 4; q++) plan_projected(0, 3, x0 + 32 + (q % 2) * 8, y0 + 16 + (q / 2) * 8, modes[q % 2]);
    plan_projected(0, 4, x0 + 48, y0 + 16, modes[1]);
    plan_projected(0, 5, x0, y0 + 32, modes[1]);
    plan_projected(0, 4, x0 + 32, y0 + 32, modes[0]);
    plan_projected(0, 4, x0 + 48, y0 + 32, modes[1]);
    for (int q = 0; q < 4; q++) plan_projected(0, 3, x0 + 32 + (q % 2) * 8, y0 + 48 + (q / 2) * 8, modes[(q + q / 2) % 2]);
    plan_projected(0, 4, x0 + 48, y0 + 48, modes[0]);

    // chroma, the planes in opposite modes
    for (int plane = 1; plane < 3; plane++) begin
      int first;
      int second;
      first = modes[plane - 1];
      second = modes[2 - plane];
      if (whole_chroma) begin
        plan_projected(plane, 5, x0 / 2, y0 / 2, first);
      end else begin
        plan_projected(plane, 4, x0 / 2, y0 / 2, first);
        plan_projected(plane, 4, x0 / 2 + 16, y0 / 2, second);
        for (int q = 0; q < 4; q++) plan_projected(plane, 3, x0 / 2 + (q % 2) * 8, y0 / 2 + 16 + (q / 2) * 8, modes[q % 2]);
        plan_projected(plane, 4, x0 / 2 + 16, y0 / 2 + 16, first);
      end
    end
  endfunction

  task automatic run_r1_layout();
    tu_fields_t tu;
    int qp;
    int x0;
    int y0;
    stim.config_record(6, 3, 5);

    // in the first 16x16 of every CTU, an 8x8 TU at (0,8) reads the above-right
    // samples of the 4x4 TU at (12,4); even CTUs send it right after that TU with
    // luma first, odd ones in H.265 order with chroma between
    stim.picture_start(128, 128, 11);
    for (int ctu = 0; ctu < 4; ctu++) begin
      x0 = 64 * (ctu % 2);
      y0 = 64 * (ctu / 2);
      qp = pick_range(26, 36);
      stim.plan(stim.plan_tu(0, 3, x0, y0, pick_range(0, 34), qp));
      if (ctu % 2 == 1) begin
        stim.plan(stim.plan_tu(1, 2, x0 / 2, y0 / 2, 0, qp));
        stim.plan(stim.plan_tu(2, 2, x0 / 2, y0 / 2, 0, qp));
      end
      for (int q = 0; q < 4; q++) begin
        tu = stim.plan_tu(0, 2, x0 + 8 + (q % 2) * 4, y0 + (q / 2) * 4, q == 3 ? 10 : 26, qp);
        if (q == 3) tu.level_kind = LEVELS_DENSE;
        stim.plan(tu);
      end
      if (ctu % 2 == 1) begin
        stim.plan(stim.plan_tu(1, 2, x0 / 2 + 4, y0 / 2, 1, qp));
        stim.plan(stim.plan_tu(2, 2, x0 / 2 + 4, y0 / 2, 1, qp));
      end
      tu = stim.plan_tu(0, 3, x0, y0 + 8, 34, qp);
      if (tu.avail_above[3:2] !== 2'b11) fail("r1_layout: the 8x8 TU at (0,8) does not read its above-right samples");
      stim.plan(tu);
      stim.plan(stim.plan_tu(0, 3, x0 + 8, y0 + 8, 2, qp));
      if (ctu % 2 == 0) begin
        for (int q = 0; q < 4; q++) begin
          stim.plan(stim.plan_tu(1, 2, x0 / 2 + (q % 2) * 4, y0 / 2 + (q / 2) * 4, 34, qp));
        end
        for (int q = 0; q < 4; q++) begin
          stim.plan(stim.plan_tu(2, 2, x0 / 2 + (q % 2) * 4, y0 / 2 + (q / 2) * 4, 18, qp));
        end
      end else begin
        stim.plan(stim.plan_tu(1, 2, x0 / 2, y0 / 2 + 4, 34, qp));
        stim.plan(stim.plan_tu(2, 2, x0 / 2, y0 / 2 + 4, 34, qp));
        stim.plan(stim.plan_tu(1, 2, x0 / 2 + 4, y0 / 2 + 4, 34, qp));
        stim.plan(stim.plan_tu(2, 2, x0 / 2 + 4, y0 / 2 + 4, 34, qp));
      end
      stim.coding_block(x0 + 16, y0, 4);
      stim.coding_block(x0, y0 + 16, 4);
      stim.coding_block(x0 + 16, y0 + 16, 4);
      stim.coding_block(x0 + 32, y0, 5);
      stim.coding_block(x0, y0 + 32, 5);
      stim.coding_block(x0 + 32, y0 + 32, 5);
    end
    stim.emit();
    drain();
  endtask

  task automatic run_slices();
    tu_fields_t tu;
    int qp;
    stim.config_record(6, 3, 5);

    // second slice from CTU 2: the top-right 32x32 TU of CTU (1,1) has its corner and
    // above in the first slice and its above-right in its own
    stim.picture_start(192, 128, 12);
    stim.slice_starts.push_back(2);
    for (int column = 0; column < 3; column++) stim.plan_ctu(column, 0);
    stim.plan_ctu(0, 1);
    stim.leaf32_pct = 100;
    stim.plan_ctu(1, 1);
    stim.leaf32_pct = 25;
    stim.plan_ctu(2, 1);
    foreach (stim.planned[i]) begin
      tu = stim.planned[i];
      if (tu.plane == 0 && tu.x == 96 && tu.y == 64
          && (tu.avail_corner !== 1'b0 || tu.avail_above[7:0] !== 8'h00 || tu.avail_above[15:8] !== 8'hff)) begin
        fail("slices: the TU at (96,64) does not have the intended availability");
      end
    end
    stim.emit();
    drain();

    // a 32x32 chroma TU at the left edge of a new slice: the substitution search
    // passes the whole left column, the corner and the above row before it finds
    // the above-right samples
    stim.picture_start(128, 128, 13);
    stim.slice_starts.push_back(1);
    stim.plan_ctu(0, 0);
    stim.plan_ctu(1, 0);
    qp = 30;
    for (int plane = 1; plane < 3; plane++) begin
      tu = stim.plan_tu(plane, 5, 0, 32, 34, qp);
      tu.level_kind = LEVELS_DENSE;
      stim.plan(tu);
    end
    stim.chroma = 1'b0;
    stim.plan_ctu(0, 1);
    stim.chroma = 1'b1;
    stim.plan_ctu(1, 1);
    stim.emit();
    drain();

    // CTU (0,1) left out: the first TUs of CTU (1,1) have their corner available and
    // their left column not, so the substitution search stops at the corner
    stim.picture_start(128, 128, 18);
    stim.plan_ctu(0, 0);
    stim.plan_ctu(1, 0);
    stim.plan_ctu(1, 1);
    foreach (stim.planned[i]) begin
      tu = stim.planned[i];
      if (tu.plane == 0 && tu.x == 64 && tu.y == 64 && (tu.avail_corner !== 1'b1 || tu.avail_left[0] !== 1'b0)) begin
        fail("slices: the TU at (64,64) does not have the intended availability");
      end
    end
    stim.emit();
    drain();
  endtask

  task automatic run_malformed();
    stim.config_record(5, 3, 3);
    stim.picture_start(192, 128, 20);
    stim.config_pct = 2;
    stim.discard_pct = 15;
    stim.bad_pct = 8;
    stim.stray_pct = 5;
    stim.pass_pct = 10;
    stim.plan_picture();
    stim.emit();
    drain();

  endtask

  // Drives the clips of P and E. With qp 24 in and 51 out, every level of 15 is
  // requantized to 0, so D = C and the DST sums them in phase at one chosen sample,
  // about 536 before the clip. The three TUs have no references (so F = 0) and
  // leave +511 above and left of the fourth and -512 at its corner, which modes 26
  // and 10 turn into edge-filtered samples of about 1,020; the third picture has
  // every sign turned.
  task automatic clip_case();
    int dst[4][4] = '{'{29, 55, 74, 84}, '{74, 74, 0, -74}, '{84, -29, -74, 55}, '{55, -84, 74, -29}};
    int target_row[3] = '{3, 3, 0};
    int target_column[3] = '{3, 0, 3};
    int polarity[3] = '{-1, 1, 1};
    int sign_u;
    int sign_v;
    tu_fields_t tu;
    stim.config_record(27, 0, 0);
    for (int block = 0; block < 3; block++) begin
      stim.picture_start(64, 64, 28 + block);
      for (int q = 0; q < 4; q++) begin
        tu = stim.plan_tu(0, 2, (q % 2) * 4, (q / 2) * 4, q == 3 ? (block == 1 ? 10 : 26) : 1, 24);
        tu.pass = 1'b0;
        if (q < 3) begin
          tu.avail_left = '0;
          tu.avail_above = '0;
          tu.avail_corner = 1'b0;
          stim.given_levels = new[16];
          for (int u = 0; u < 4; u++) begin
            for (int v = 0; v < 4; v++) begin
              sign_u = dst[u][target_column[q]] > 0 ? 1 : (dst[u][target_column[q]] < 0 ? -1 : 0);
              sign_v = dst[v][target_row[q]] > 0 ? 1 : (dst[v][target_row[q]] < 0 ? -1 : 0);
              stim.given_levels[u * 4 + v] = 16'((block == 2 ? -15 : 15) * polarity[q] * sign_u * sign_v);
            end
          end
          tu.level_kind = LEVELS_GIVEN;
        end
        stim.mark_decoded(tu);
        stim.push_queue(stim.tu_beats(tu, stim.kind_of(tu)));
      end
    end
    drain();
  endtask

  // A configuration record with its ignored bits 0 whose fields, read as a TU header,
  // name a legal 4x4 luma TU at (4,0) with no references: delta_y 8 gives plane 0 and
  // log2_size 2, and delta_cb 1 gives x = 4. Such a TU would write its rebuilt error of 0
  // over the right column that the TU at (8,0) predicts from in mode 10. The TUs before
  // it go from qp 10 to 34, so that column holds a large error.
  task automatic config_as_header();
    tu_fields_t tu;
    stim.config_pct = 0;
    stim.config_record(24, 2, 2);
    stim.picture_start(64, 64, 32);
    for (int q = 0; q < 4; q++) begin
      tu = stim.plan_tu(0, 2, (q % 2) * 4, (q / 2) * 4, q == 1 ? 26 : 1, 10);
      tu.pass = 1'b0;
      tu.level_kind = LEVELS_DENSE;
      stim.plan(tu);
    end
    stim.emit();
    stim.junk = 1'b0;
    stim.config_record(8, 1, 0);
    stim.junk = 1'b1;
    for (int q = 0; q < 4; q++) begin
      tu = stim.plan_tu(0, 2, 8 + (q % 2) * 4, (q / 2) * 4, q == 0 ? 10 : 1, 10);
      tu.pass = 1'b0;
      stim.plan(tu);
    end
    stim.emit();
    drain();
  endtask

  task automatic run_config();
    stim.config_record(5, 3, 3);
    stim.picture_start(128, 64, 20);
    stim.config_pct = 15;
    stim.plan_picture();
    stim.emit();
    drain();

    // a configuration record inside a TU record ends it as bad and applies
    stim.bad_pct = 20;
    stim.picture_start(128, 64, 26);
    stim.plan_picture();
    stim.emit();
    stim.bad_pct = 0;
    stim.config_pct = 0;
    drain();

    // QP clipping at both ends and saturating levels
    stim.config_pct = 0;
    stim.discard_pct = 0;
    stim.bad_pct = 0;
    stim.stray_pct = 0;
    stim.config_record(63, -64, 40);
    stim.picture_start(64, 64, 21);
    stim.qp_base = 48;
    stim.plan_picture();
    foreach (stim.planned[i]) stim.planned[i].level_kind = LEVELS_EXTREME;
    stim.emit();
    stim.config_record(-64, 63, -30);
    stim.picture_start(64, 64, 22);
    stim.qp_base = 3;
    stim.plan_picture();
    foreach (stim.planned[i]) begin
      stim.planned[i].level_kind = LEVELS_EXTREME;
      stim.planned[i].strong_smoothing = 1'b1;
    end
    stim.emit();
    drain();

    // pictures that follow each other with TUs still in flight
    stim.qp_base = 30;
    stim.config_pct = 10;
    for (int i = 0; i < 2; i++) begin
      stim.picture_start(72 + 8 * i, 40 + 16 * i, 23 + i);
      stim.plan_picture();
      stim.emit();
    end
    drain();

    clip_case();
    config_as_header();

    // the configuration is lost with rst_n and is sent again before the picture start
    reset_assert(1'b1, 1'b0);
    stim.config_record(-3, 7, 1);
    stim.picture_start(64, 64, 27);
    stim.plan_picture();
    stim.emit();
    reset_release();
    drain();
  endtask

  task automatic run_ctu_rows();
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    stim.config_record(6, 4, 4);
    stim.picture_start(192, 192, 5);
    stim.plan_picture();
    stim.emit();
    drain();

    // full line width: CTUs at the right edge of a 3840-wide picture and the row
    // below, with the CTUs between left out
    stim.picture_start(3840, 128, 14);
    stim.plan_ctu(58, 0);
    stim.plan_ctu(59, 0);
    stim.plan_ctu(58, 1);
    stim.plan_ctu(59, 1);
    stim.emit();
    drain();
  endtask

  task automatic run_out_stall();
    ready_mode = READY_SPELLS;
    ready_pct = 50;
    input_gap_pct = 20;
    stim.config_record(5, 3, 4);
    stim.config_pct = 2;
    stim.picture_start(128, 64, 30);
    stim.plan_picture();
    stim.emit();
    stim.picture_start(136, 72, 31);
    stim.plan_picture();
    stim.emit();
    drain();
    $display("stall: %0d output beats in %0d records", beats_out, records_out);
  endtask

  // rounding checks

  // Every note from index first on must carry the choice that the stimulus meant, and at least one TU among
  // them must have levels that differ between the offsets, or a wrong offset would go unseen.
  function automatic void check_rounding_after(string what, int first, bit choice);
    int count;
    int shown;
    count = 0;
    shown = 0;
    for (int i = first; i < model.rounding_notes.size(); i++) begin
      count++;
      if (model.rounding_notes[i].low_rounding != choice) begin
        fail($sformatf("%s: the model requantized the %s with low_rounding %0d, the test meant %0d", what,
                       describe(model.rounding_notes[i].header), model.rounding_notes[i].low_rounding, choice));
      end
      if (model.rounding_notes[i].offset_visible) shown++;
    end
    $display("%s: %0d TUs requantized with low_rounding %0d, %0d with levels that differ between the offsets",
             what, count, choice, shown);
    if (shown == 0) fail($sformatf("%s: no TU that follows has levels that differ between the offsets", what));
  endfunction

  // dense levels in the next TUs, so that the offset shows in their output
  function automatic void dense_next(int count);
    for (int i = 0; i < count && i < stim.planned.size(); i++) stim.planned[i].level_kind = LEVELS_DENSE;
  endfunction

  // levels whose requantized value depends on the offset when F = 0, that is in a TU without references
  function automatic level_array_t offset_levels(int log2_size, int qp_in, int qp_out);
    int candidates[$];
    int coef;
    level_array_t levels;
    for (int level = 1; level < 256; level++) begin
      coef = trq_math::dequantize(level, qp_in, log2_size);
      if (trq_math::quantize(coef, qp_out, log2_size, 85) != trq_math::quantize(coef, qp_out, log2_size, 171)) begin
        candidates.push_back(level);
      end
    end
    levels = new[1 << (2 * log2_size)];
    foreach (levels[i]) begin
      levels[i] = candidates.size() == 0 ? 16'd0 : 16'(chance(50) ? -candidates[pick(candidates.size())]
                                                                       : candidates[pick(candidates.size())]);
    end
    return levels;
  endfunction

  typedef struct {
    int plane;
    int x;
    int y;
    bit low_rounding;
  } rounding_case_t;

  rounding_case_t rounding_cases[$];

  // sends one TU now, after a configuration record that changes only low_rounding when the choice differs
  function automatic void send_rounding(tu_fields_t tu, bit choice);
    if (int'(choice) != stim.low_rounding) begin
      stim.low_rounding = choice;
      stim.config_record(5, 5, 5);
    end
    stim.plan(tu);
    stim.emit(1);
    if (!tu.pass) rounding_cases.push_back('{tu.plane, tu.x, tu.y, choice});
  endfunction

  // a 4x4 TU without references whose every level depends on the offset
  function automatic tu_fields_t isolated_4x4(int plane, int x, int y, int qp);
    tu_fields_t tu;
    tu = stim.plan_tu(plane, 2, x, y, plane == 0 ? stim.luma_mode() : 0, qp);
    tu.pass = 1'b0;
    tu.avail_left = '0;
    tu.avail_above = '0;
    tu.avail_corner = 1'b0;
    stim.given_levels = offset_levels(2, tu.qp, tu.qp + 5);
    tu.level_kind = LEVELS_GIVEN;
    return tu;
  endfunction

  // The choice changes between two luma TUs of one CTU, between the luma and chroma TUs of one CTU and
  // between the chroma planes, each time while the TUs before the change are still in the pipeline. Dense
  // levels go up by a QP step of 5, whose scale ratio is no power of 2, so many of them depend on the offset.
  task automatic run_rounding();
    tu_fields_t tu;
    rounding_note_t note;
    int first;
    int found;
    int shown;
    int qp;
    qp = 12;
    stim.zero_pct = 0;
    stim.pass_pct = 0;
    stim.low_rounding = 0;
    stim.config_record(5, 5, 5);
    stim.picture_start(128, 64, 70);
    first = model.rounding_notes.size();
    rounding_cases.delete();

    // luma of the first 32x32 before its chroma
    for (int q = 0; q < 4; q++) begin
      tu = stim.plan_tu(0, 4, (q % 2) * 16, (q / 2) * 16, stim.luma_mode(), qp);
      tu.level_kind = LEVELS_DENSE;
      send_rounding(tu, q == 1 || q == 2);
    end
    for (int plane = 1; plane < 3; plane++) begin
      for (int q = 0; q < 4; q++) begin
        tu = stim.plan_tu(plane, 3, (q % 2) * 8, (q / 2) * 8, 0, qp);
        tu.level_kind = LEVELS_DENSE;
        send_rounding(tu, plane == 1);
      end
    end

    // an 8x8 split into 4x4 TUs in H.265 order, then a pass TU, which keeps its levels
    for (int q = 0; q < 4; q++) send_rounding(isolated_4x4(0, 32 + (q % 2) * 4, (q / 2) * 4, qp), q >= 2);
    send_rounding(isolated_4x4(1, 16, 0, qp), 1'b0);
    send_rounding(isolated_4x4(2, 16, 0, qp), 1'b1);
    tu = stim.plan_tu(0, 3, 40, 0, stim.luma_mode(), qp);
    tu.pass = 1'b1;
    tu.level_kind = LEVELS_DENSE;
    send_rounding(tu, 1'b0);
    send_rounding(isolated_4x4(1, 20, 0, qp), 1'b0);
    send_rounding(isolated_4x4(2, 20, 0, qp), 1'b0);

    // the second CTU with configuration records drawn between its TUs
    stim.low_rounding = -1;
    stim.config_pct = 30;
    stim.qp_base = qp;
    stim.plan_ctu(1, 0);
    stim.emit();
    stim.config_pct = 0;
    drain();

    foreach (rounding_cases[i]) begin
      found = 0;
      for (int n = first; n < model.rounding_notes.size(); n++) begin
        if (model.rounding_notes[n].header[5:4] == 2'(rounding_cases[i].plane)
            && model.rounding_notes[n].header[20:9] == 12'(rounding_cases[i].x)
            && model.rounding_notes[n].header[32:21] == 12'(rounding_cases[i].y)) begin
          note = model.rounding_notes[n];
          found++;
        end
      end
      if (found != 1) begin
        fail($sformatf("rounding: %0d notes for the TU of plane %0d at (%0d,%0d)", found, rounding_cases[i].plane,
                       rounding_cases[i].x, rounding_cases[i].y));
      end else if (note.low_rounding != rounding_cases[i].low_rounding) begin
        fail($sformatf("rounding: the model requantized the %s with low_rounding %0d, the test meant %0d",
                       describe(note.header), note.low_rounding, rounding_cases[i].low_rounding));
      end else if (!note.offset_visible) begin
        fail($sformatf("rounding: the levels of the %s are the same for both offsets", describe(note.header)));
      end
    end
    shown = 0;
    for (int n = first; n < model.rounding_notes.size(); n++) begin
      if (model.rounding_notes[n].offset_visible) shown++;
    end
    $display("rounding: %0d TUs requantized, %0d with levels that differ between the offsets, %0d sent around changes",
             model.rounding_notes.size() - first, shown, rounding_cases.size());
    if (shown == 0) fail("rounding: no TU has levels that differ between the offsets");
  endtask

  task automatic resets_input_side();
    beat_queue_t rest;
    int first;
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    stim.leaf32_pct = 10;
    stim.low_rounding = 1;
    stim.config_record(5, 3, 3);
    stim.picture_start(128, 128, 40);
    stim.plan_picture();
    stim.emit(30);
    drain();

    // in the middle of a TU record, input quiet while its header reaches unpack
    rest = stim.emit_part();
    drain(60);
    reset_assert(1'b0, 1'b1);
    first = model.rounding_notes.size();
    stim.push_queue(rest);
    reset_release();
    report_first_transfer("in_rst_n in a record");
    dense_next(2);
    stim.emit(30);
    drain();
    check_rounding_after("in_rst_n in a record", first, 1'b1);

    // while idle: the next record's first beat is offered during the reset
    reset_assert(1'b0, 1'b1);
    first = model.rounding_notes.size();
    dense_next(2);
    stim.emit(30);
    reset_release();
    report_first_transfer("in_rst_n while idle");
    drain();
    check_rounding_after("in_rst_n while idle", first, 1'b1);

    // while the pipeline is busy and the input quiet: with one TU left, the level
    // ring has room for all of it, so the FIFO is empty; a stray beat is offered
    stim.emit(40);
    wait_input_sent();
    while (records_pending() > 1) @(posedge clk);
    repeat (40) @(posedge in_clk);
    reset_assert(1'b0, 1'b1);
    first = model.rounding_notes.size();
    stim.push(stim.filler(), 1'b0, 1'b1);
    dense_next(2);
    stim.emit(30);
    reset_release();
    report_first_transfer("in_rst_n with the pipeline busy");
    drain();
    check_rounding_after("in_rst_n with the pipeline busy", first, 1'b1);

    // a configuration record that clears low_rounding is the first beat after the reset, with the
    // pipeline busy as above
    stim.emit(40);
    wait_input_sent();
    while (records_pending() > 1) @(posedge clk);
    repeat (40) @(posedge in_clk);
    reset_assert(1'b0, 1'b1);
    first = model.rounding_notes.size();
    stim.low_rounding = 0;
    stim.config_record(5, 3, 3);
    dense_next(2);
    stim.emit(30);
    reset_release();
    report_first_transfer("in_rst_n, then a configuration record");
    drain();
    check_rounding_after("in_rst_n, then a configuration record", first, 1'b0);

    // twice in a row, the second cutting a record again
    rest = stim.emit_part();
    drain(60);
    reset_assert(1'b0, 1'b1);
    first = model.rounding_notes.size();
    reset_release();
    repeat (20) @(posedge in_clk);
    reset_assert(1'b0, 1'b1);
    stim.push_queue(rest);
    reset_release(20.0);
    dense_next(2);
    stim.emit();
    drain();
    check_rounding_after("in_rst_n twice", first, 1'b0);
  endtask

  // records that the block must discard after a core reset, before a picture starts
  task automatic send_before_picture(tu_fields_t tu);
    stim.push_queue(stim.tu_beats(tu, LEVELS_TYPICAL));
    stim.push(stim.picture_beat(64, 64, 99), 1'b1, 1'b1);
  endtask

  task automatic resets_core();
    beat_queue_t rest;
    tu_fields_t old_tu;
    longint base;
    int first;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    stim.low_rounding = 1;
    stim.config_record(5, 3, 3);
    stim.picture_start(192, 128, 50);
    stim.leaf32_pct = 100;
    stim.plan_ctu(0, 0);
    stim.plan_ctu(1, 0);
    stim.leaf32_pct = 25;
    stim.emit(3);
    drain();

    // cut an output record and an input record: hold the output in the middle of a
    // 32x32 record, let the input run into the stall, then reset
    base = beats_out;
    stim.emit(3);
    rest = stim.emit_part(40);
    while (beats_out < base + 50) @(posedge clk);
    out_hold = 1'b1;
    repeat (200) @(posedge clk);
    old_tu = stim.planned[0];
    reset_assert(1'b1, 1'b0);
    first = model.rounding_notes.size();
    stim.beats.delete();
    stim.planned.delete();
    stim.push_queue(rest);
    send_before_picture(old_tu);
    stim.low_rounding = 0;
    stim.config_record(7, 2, 5);
    send_before_picture(old_tu);
    stim.picture_start(128, 64, 51);
    stim.plan_ctu(0, 0);
    stim.plan_ctu(1, 0);
    dense_next(2);
    stim.emit();
    out_hold = 1'b0;
    reset_release();
    report_first_transfer("rst_n in an output record");
    drain();
    check_rounding_after("rst_n in an output record", first, 1'b0);

    // idle, a configuration record is offered during the reset
    reset_assert(1'b1, 1'b0);
    first = model.rounding_notes.size();
    stim.low_rounding = 1;
    stim.config_record(4, 6, 2);
    stim.picture_start(64, 128, 52);
    stim.plan_picture();
    dense_next(2);
    stim.emit();
    reset_release(12.0);
    report_first_transfer("rst_n while idle");
    drain();
    check_rounding_after("rst_n while idle", first, 1'b1);

    // both at once in the middle of a TU record with the output running
    stim.picture_start(192, 64, 53);
    stim.plan_picture();
    stim.emit(10);
    rest = stim.emit_part();
    wait_input_sent();
    reset_assert(1'b1, 1'b1);
    first = model.rounding_notes.size();
    stim.planned.delete();
    stim.push_queue(rest);
    stim.low_rounding = 0;
    stim.config_record(3, 3, 3);
    stim.picture_start(192, 64, 54);
    stim.plan_picture();
    dense_next(2);
    stim.emit();
    reset_release();
    report_first_transfer("both resets in a record");
    drain();
    check_rounding_after("both resets in a record", first, 1'b0);

    // overlapping: in_rst_n first, rst_n released first; a picture start offered
    // before any configuration is discarded
    reset_assert(1'b1, 1'b1, 3.3);
    first = model.rounding_notes.size();
    stim.push(stim.picture_beat(64, 64, 98), 1'b1, 1'b1);
    stim.low_rounding = 1;
    stim.config_record(6, 5, 4);
    stim.picture_start(64, 64, 55);
    stim.plan_picture();
    dense_next(2);
    stim.emit();
    reset_release(16.0, 5.1);
    report_first_transfer("overlapping resets");
    drain();
    check_rounding_after("overlapping resets", first, 1'b1);

    // rst_n with the output streaming: beats up to the fourth edge count
    stim.leaf32_pct = 100;
    stim.picture_start(128, 64, 56);
    stim.plan_picture();
    stim.emit();
    base = beats_out;
    while (beats_out < base + 100) @(posedge clk);
    reset_assert(1'b1, 1'b0);
    first = model.rounding_notes.size();
    stim.beats.delete();
    stim.low_rounding = 0;
    stim.config_record(5, 3, 3);
    stim.leaf32_pct = 25;
    stim.picture_start(128, 64, 57);
    stim.plan_picture();
    dense_next(2);
    stim.emit();
    reset_release();
    report_first_transfer("rst_n with the output streaming");
    drain();
    check_rounding_after("rst_n with the output streaming", first, 1'b0);
  endtask

  task automatic run_resets();
    resets_input_side();
    drain();
    reset_assert(1'b1, 1'b0);
    stim.planned.delete();
    reset_release();
    ready_mode = READY_HIGH;
    resets_core();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "small": run_small();
      "chain": run_chain();
      "r1_layout": run_r1_layout();
      "ctu_rows": run_ctu_rows();
      "edges": run_edges();
      "xform_rate": run_xform_rate();
      "out_stall": run_out_stall();
      "resets": run_resets();
      "slices": run_slices();
      "config": run_config();
      "malformed": run_malformed();
      "rounding": run_rounding();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests named in one run with commas (+test=config,rounding) follow each other after one power-up
  // reset, each with stimulus settings of its own, because sign-off takes at most twelve runs.
  task automatic run_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (start > 0) begin
          drain();
          stim = new();
          ready_mode = READY_HIGH;
          input_gap_pct = 0;
        end
        run_test(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  function automatic void report_rounding();
    int count [2];
    int shown [2];
    count = '{0, 0};
    shown = '{0, 0};
    foreach (model.rounding_notes[i]) begin
      count[model.rounding_notes[i].low_rounding]++;
      if (model.rounding_notes[i].offset_visible) shown[model.rounding_notes[i].low_rounding]++;
    end
    $display("rounding: %0d TUs at 171 and %0d at 85, %0d and %0d of them with levels that differ between the offsets",
             count[0], count[1], shown[0], shown[1]);
  endfunction

  initial begin
    model = new();
    stim = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("test_mode=%d", test_mode));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns, test_mode %0d", test_name, seed, clk_period, test_mode);
    power_up_reset();
    run_tests(test_name);
    drain(500);
    $display("%0d input beats, %0d output beats in %0d records, %0d clk cycles", beats_in, beats_out,
             records_out, clk_cycles);
    report_rounding();
    finish_run();
  end

endmodule

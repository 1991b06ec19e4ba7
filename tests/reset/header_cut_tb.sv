`timescale 1ns / 1ps

module header_cut_tb;
  import trq_model_pkg::*;

  // clk is 0.833 ns as 0.416 low and 0.417 high, since half of 0.833 would round to 0.417 at this precision
  localparam int CLK_LOW_PS = 416;
  localparam int CLK_PERIOD_PS = 833;
  localparam real IN_CLK_PERIOD = 1.25;
  localparam int DELAY_LAST_PS = 900;
  localparam int DELAY_STEP_PS = 25;
  localparam int DELAYS = DELAY_LAST_PS / DELAY_STEP_PS + 1;
  localparam real RESET_HOLD = 12.0;
  localparam real INPUT_BOUND = 100.0;
  localparam int OUTPUT_BOUND = 200;
  localparam int QP = 30;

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
  logic [15:0] scan_out;

  trq u_dut (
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
    .out_ready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always begin
    #(CLK_LOW_PS / 1000.0);
    clk = 1'b1;
    #((CLK_PERIOD_PS - CLK_LOW_PS) / 1000.0);
    clk = 1'b0;
  end

  always #(IN_CLK_PERIOD / 2) in_clk = !in_clk;

  // Functions here read only their arguments, because header_cut.sh builds with functions kept out of line.
  typedef struct {
    logic [127:0] data;
    bit first;
    bit last;
    bit cut;
  } beat_t;

  // time from an in_clk edge at time_ns to the next clk edge, 0 when they meet
  function automatic int clk_gap_ps(real time_ns);
    longint time_ps;
    time_ps = longint'(time_ns * 1000.0 + 0.5);
    return int'(((CLK_LOW_PS - time_ps) % CLK_PERIOD_PS + CLK_PERIOD_PS) % CLK_PERIOD_PS);
  endfunction

  function automatic bit edge_wanted(real time_ns, bit far_half);
    int gap;
    gap = clk_gap_ps(time_ns);
    return gap != 0 && (far_half ? gap > CLK_PERIOD_PS / 2 : gap <= CLK_PERIOD_PS / 2);
  endfunction

  function automatic beat_t make_beat(logic [127:0] data, bit first, bit last, bit cut);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.cut = cut;
    return beat;
  endfunction

  function automatic logic [127:0] config_data(int delta_y);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'd1;
    data[10:4] = 7'(delta_y);
    data[17:11] = 7'(-1);
    data[24:18] = 7'(2);
    return data;
  endfunction

  function automatic logic [127:0] picture_data(int id);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'd2;
    data[15:4] = 12'd64;
    data[27:16] = 12'd64;
    data[43:28] = 16'(id);
    return data;
  endfunction

  function automatic logic [127:0] luma_header(int x, int mode, bit left_available);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'd3;
    data[5:4] = 2'd0;
    data[8:6] = 3'd2;
    data[20:9] = 12'(x);
    data[32:21] = 12'd0;
    data[38:33] = 6'(mode);
    data[44:39] = 6'(QP);
    data[47] = left_available;
    return data;
  endfunction

  // level beat 0 or 1 of the 4x4 TU at (0, 0), levels in column-major order
  function automatic logic [127:0] level_data(int beat_index);
    int levels [16] = '{14, -7, 3, 0, 6, -2, 1, 0, -3, 1, 0, 0, 2, 0, 0, -1};
    logic [127:0] data;
    data = '0;
    for (int k = 0; k < 8; k++) begin
      data[16 * k +: 16] = 16'(levels[8 * beat_index + k]);
    end
    return data;
  endfunction

  trq_model model;
  int failures = 0;
  longint clk_cycles = 0;

  // source
  // The lone header is offered only for an edge whose distance to the next clk edge is in the
  // wanted half of the core period, so both halves of the window are swept.
  beat_t queue[$];
  beat_t current;
  bit presenting = 1'b0;
  bit far_half = 1'b0;
  bit header_sent = 1'b0;
  real header_time = 0.0;
  longint last_input_cycle = 0;

  always @(posedge in_clk) begin
    if (presenting && in_ready) begin
      model.push_beat(current.data, current.first, current.last);
      last_input_cycle = clk_cycles;
      presenting = 1'b0;
      if (current.cut) begin
        header_time = $realtime;
        header_sent = 1'b1;
      end
    end
    if (!presenting && queue.size() > 0 && (!queue[0].cut || edge_wanted($realtime + IN_CLK_PERIOD, far_half))) begin
      current = queue.pop_front();
      presenting = 1'b1;
    end
    in_valid <= presenting;
    in_first <= current.first;
    in_last <= current.last;
    in_data <= current.data;
  end

  // output
  trq_beat_t seen[$];
  longint last_output_cycle = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (out_valid) begin
      seen.push_back({out_first, out_last, out_data});
      last_output_cycle = clk_cycles;
    end
  end

  // Each step sends a lone header, resets the input side the given delay after the edge that took
  // it, then sends the records that the next step starts from. A failed step leaves the completion
  // queue out of step, so the core is reset and the records sent again before the next step.
  typedef enum {
    START,
    STEP,
    RESTART
  } phase_t;

  initial begin
    phase_t phase = START;
    int step = 0;
    int failed_steps = 0;
    int latency = 0;
    int delay = 0;
    int gap = 0;
    string label;
    string failed_delays [2];
    trq_beat_t expected[$];
    int failures_before;
    int count;
    real started;

    model = new();
    failed_delays[0] = "";
    failed_delays[1] = "";

    // power-up
    #20.3;
    rst_n = 1'b1;
    in_rst_n = 1'b1;

    while (step <= 2 * DELAYS) begin
      failures_before = failures;

      if (phase == STEP) begin
        far_half = step > DELAYS;
        delay = ((step - 1) % DELAYS) * DELAY_STEP_PS;
        header_sent = 1'b0;
        queue.push_back(make_beat(luma_header(4, 10, 1'b1), 1'b1, 1'b0, 1'b1));
        wait (header_sent);
        gap = clk_gap_ps(header_time);
        label = $sformatf("step %0d, in_rst_n %0d ps after the header edge, %0d ps before the next clk edge", step, delay,
                          gap);

        // an assertion at the edge itself lands after the edge's flops have taken their inputs
        if (delay == 0) begin
          in_rst_n <= 1'b0;
        end else begin
          #(delay / 1000.0);
          in_rst_n = 1'b0;
        end
        model.reset_input();
        #(RESET_HOLD);
        in_rst_n = 1'b1;
      end else if (phase == RESTART) begin
        label = $sformatf("restart after step %0d", step);
        rst_n = 1'b0;
        model.reset_core();
        #(RESET_HOLD);
        rst_n = 1'b1;
        seen.delete();
      end else begin
        label = "start";
      end

      // configuration, picture start and the TU at (0, 0)
      queue.push_back(make_beat(config_data(1 + step % 6), 1'b1, 1'b1, 1'b0));
      queue.push_back(make_beat(picture_data(step), 1'b1, 1'b1, 1'b0));
      queue.push_back(make_beat(luma_header(0, 1, 1'b0), 1'b1, 1'b0, 1'b0));
      queue.push_back(make_beat(level_data(0), 1'b0, 1'b0, 1'b0));
      queue.push_back(make_beat(level_data(1), 1'b0, 1'b1, 1'b0));

      started = $realtime;
      while ((queue.size() > 0 || presenting) && $realtime - started < INPUT_BOUND) begin
        @(posedge in_clk);
      end
      if (queue.size() > 0 || presenting) begin
        $display("FAIL %s: %0d beats still not taken after %0.0f ns", label, queue.size() + int'(presenting), INPUT_BOUND);
        failures++;
        queue.delete();
        presenting = 1'b0;
      end

      // The output seen since the last check must be exactly the model's, and must have left within
      // OUTPUT_BOUND clk cycles of the last input beat.
      while (clk_cycles < last_input_cycle + OUTPUT_BOUND) @(posedge clk);
      expected = model.expected;
      model.expected.delete();

      foreach (seen[i]) begin
        if (seen[i].first && seen[i].data[3:0] == 4'd3 && seen[i].data[20:9] == 12'd4) begin
          $display("FAIL %s: the cut TU at (4, 0) left as an output record, beat %0d out", label, i);
          failures++;
          break;
        end
      end

      if (seen.size() > 0 && expected.size() > 0 && seen[0].data[3:0] != expected[0].data[3:0]) begin
        $display("FAIL %s: the first record out is type %0d at (%0d, %0d), not type %0d", label, seen[0].data[3:0],
                 seen[0].data[20:9], seen[0].data[32:21], expected[0].data[3:0]);
        failures++;
      end

      count = seen.size() < expected.size() ? seen.size() : expected.size();
      for (int i = 0; i < count; i++) begin
        if (seen[i] !== expected[i]) begin
          $display("FAIL %s: beat %0d out is first %b last %b %h, expected first %b last %b %h", label, i, seen[i].first,
                   seen[i].last, seen[i].data, expected[i].first, expected[i].last, expected[i].data);
          failures++;
          break;
        end
      end

      if (seen.size() < expected.size()) begin
        $display("FAIL %s: %0d of %0d beats out within %0d clk cycles of the last input beat", label, seen.size(),
                 expected.size(), OUTPUT_BOUND);
        failures++;
      end else if (seen.size() > expected.size()) begin
        $display("FAIL %s: %0d beats out, %0d expected", label, seen.size(), expected.size());
        failures++;
      end
      seen.delete();

      // next step, or a restart after a failed one
      if (phase == STEP && failures != failures_before) begin
        failed_steps++;
        failed_delays[int'(far_half)] = {failed_delays[int'(far_half)], $sformatf(" %0d", delay)};
        $display("step %0d: delay %0d ps, gap %0d ps: fail", step, delay, gap);
        phase = RESTART;
      end else begin
        if (phase == STEP) begin
          if (int'(last_output_cycle - last_input_cycle) > latency) latency = int'(last_output_cycle - last_input_cycle);
          $display("step %0d: delay %0d ps, gap %0d ps: pass", step, delay, gap);
        end
        phase = STEP;
        step++;
      end
    end

    if (failures != 0) begin
      $display("FAIL delays (ps) with the header edge 1 to 416 ps before clk:%s", failed_delays[0]);
      $display("FAIL delays (ps) with the header edge 417 to 832 ps before clk:%s", failed_delays[1]);
      $error("FAIL header cut: %0d of %0d steps, %0d checks", failed_steps, 2 * DELAYS, failures);
    end else begin
      $display("PASS header cut: %0d in_rst_n assertions 0 to %0d ps after a lone TU header, no cut TU out, picture start and TU within %0d clk cycles of the last input beat",
               2 * DELAYS, DELAY_LAST_PS, latency);
    end
    $finish;
  end

endmodule

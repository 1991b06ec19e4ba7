`timescale 1ns / 1ps

module trq_pack_tb;

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #0.5 clk = ~clk;

  logic ord_valid = 1'b0;
  logic ord_ready;
  logic ord_picture = 1'b0;
  logic [79:0] ord_header = '0;
  logic lvl_valid = 1'b0;
  logic lvl_ready;
  logic lvl_last = 1'b0;
  logic lvl_tu_bad = 1'b0;
  logic [31:0] lvl_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_first;
  logic out_last;
  logic [127:0] out_data;

  trq_pack dut (
    .clk(clk),
    .scan_en(1'b0),
    .core_rst(core_rst),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_picture(ord_picture),
    .ord_header(ord_header),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_last(lvl_last),
    .lvl_tu_bad(lvl_tu_bad),
    .lvl_data(lvl_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data)
  );

  localparam int RECORDS = 400;

  typedef struct {
    bit picture;
    bit bad;
    int pairs;
    logic [79:0] header;
  } record_t;

  record_t records [RECORDS];
  logic [129:0] expected [$];
  int errors = 0;
  int beats_out = 0;
  int ord_next = 0;
  int lvl_record = 0;
  int lvl_pair = 0;
  int mode = 0;
  int cycle = 0;
  int busy_cycles = 0;

  function automatic logic [31:0] pair_value(int record, int pair);
    return {16'(record * 7 + pair * 2 + 1), 16'(record * 7 + pair * 2)};
  endfunction

  initial begin
    for (int r = 0; r < RECORDS; r++) begin
      int log2n;
      records[r].picture = $urandom_range(0, 9) == 0;
      records[r].bad = !records[r].picture && $urandom_range(0, 7) == 0;
      log2n = $urandom_range(0, 9) < 6 ? 2 : $urandom_range(3, 4);
      records[r].pairs = records[r].picture ? 0 : (1 << (2 * log2n)) / 2;
      records[r].header = {$urandom, $urandom, $urandom};
      records[r].header[3:0] = records[r].picture ? 4'd2 : 4'd3;
      if (records[r].picture) begin
        expected.push_back({1'b1, 1'b1, 48'd0, records[r].header});
      end else if (!records[r].bad) begin
        expected.push_back({1'b1, 1'b0, 48'd0, records[r].header});
        for (int b = 0; b < records[r].pairs / 4; b++) begin
          expected.push_back({1'b0, b == records[r].pairs / 4 - 1, pair_value(r, 4 * b + 3), pair_value(r, 4 * b + 2),
                              pair_value(r, 4 * b + 1), pair_value(r, 4 * b)});
        end
      end
    end
  end

  // order queue source
  always @(posedge clk) begin
    if (ord_valid && ord_ready) begin
      ord_next = ord_next + 1;
    end
    if (!core_rst && !(ord_valid && !ord_ready)) begin
      ord_valid <= ord_next < RECORDS && $urandom_range(0, 3) != 0;
      ord_picture <= records[ord_next].picture;
      ord_header <= records[ord_next].header;
    end
  end

  // level source, in TU order
  always @(posedge clk) begin
    if (lvl_valid && lvl_ready) begin
      lvl_pair = lvl_pair + 1;
      if (lvl_pair == records[lvl_record].pairs) begin
        lvl_pair = 0;
        lvl_record = lvl_record + 1;
      end
    end
    while (lvl_record < RECORDS && records[lvl_record].picture) begin
      lvl_record = lvl_record + 1;
    end
    if (!core_rst && !(lvl_valid && !lvl_ready)) begin
      lvl_valid <= lvl_record < RECORDS && $urandom_range(0, 4) != 0;
      lvl_last <= lvl_pair == records[lvl_record].pairs - 1;
      lvl_tu_bad <= records[lvl_record].bad;
      lvl_data <= pair_value(lvl_record, lvl_pair);
    end
  end

  // sink: random toggling, then long stalls, then always ready
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (out_valid && out_ready) begin
      logic [129:0] want;
      if (expected.size() == 0) begin
        $display("ERROR extra beat %h", out_data);
        errors = errors + 1;
      end else begin
        want = expected.pop_front();
        if ({out_first, out_last, out_data} !== want) begin
          if (errors < 10) $display("ERROR beat %0d: %b %b %h, expected %h", beats_out, out_first, out_last, out_data, want);
          errors = errors + 1;
        end
      end
      beats_out = beats_out + 1;
    end
    if (mode == 2 && out_valid) busy_cycles = busy_cycles + 1;
    case (mode)
      0: out_ready <= $urandom_range(0, 1);
      1: out_ready <= (cycle % 64) >= 48 ? $urandom_range(0, 1) : 1'b0;
      default: out_ready <= 1'b1;
    endcase
  end

  // out_valid holds and data stays while stalled
  logic held_valid = 1'b0;
  logic [129:0] held_beat;

  always @(posedge clk) begin
    if (held_valid && !(out_valid && {out_first, out_last, out_data} == held_beat)) begin
      $display("ERROR output changed while stalled");
      errors = errors + 1;
    end
    held_valid <= out_valid && !out_ready && !core_rst;
    held_beat <= {out_first, out_last, out_data};
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("ERROR watchdog with %0d beats left", expected.size());
    $display("TEST FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    core_rst <= 1'b0;
    wait (beats_out > 300);
    mode = 1;
    wait (beats_out > 700);
    mode = 2;
    wait (ord_next == RECORDS && lvl_record == RECORDS && expected.size() == 0);
    repeat (10) @(posedge clk);
    if (out_valid) begin
      $display("ERROR valid left high");
      errors = errors + 1;
    end
    $display("%0d beats", beats_out);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

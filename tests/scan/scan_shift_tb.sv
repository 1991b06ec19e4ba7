`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int TAIL = 128;
  localparam int REPORT_LIMIT = 4;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[i]) begin
      result = CHAIN_LENGTH[i] > result ? CHAIN_LENGTH[i] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + TAIL;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [127:0] out_data;

  trq u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_clk(in_clk),
    .in_rst_n(1'b1),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_data(128'b0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAIN_COUNT][CYCLES];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];

  initial begin
    int seed;
    int failed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pattern[i, c]) begin
      pattern[i][c] = 1'($urandom);
    end

    // shift
    // Both clocks run at the shift period and rise together, and each cycle checks the outputs before the next bit is driven.
    for (int c = 0; c < CYCLES; c++) begin
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        if (c >= CHAIN_LENGTH[i]) begin
          expected = pattern[i][c - CHAIN_LENGTH[i]] ^ CHAIN_INVERT[i];
          if (scan_out[i] !== expected) begin
            if ($isunknown(scan_out[i])) begin
              unknowns[i]++;
            end
            if (mismatches[i] < REPORT_LIMIT) begin
              $display("FAIL chain %0d: scan_out is %b at cycle %0d, expected %b", i, scan_out[i], c, expected);
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern[i][c];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      in_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      in_clk = 1'b0;
    end

    // summary
    failed = 0;
    $display("chain  length  invert  checked  mismatches  unknown");
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      $display("%5d  %6d  %6d  %7d  %10d  %7d", i, CHAIN_LENGTH[i], CHAIN_INVERT[i], CYCLES - CHAIN_LENGTH[i], mismatches[i], unknowns[i]);
      failed += mismatches[i] != 0;
    end
    if (failed != 0) begin
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("PASS scan shift: %0d chains, %0d cycles at %0.1f ns", CHAIN_COUNT, CYCLES, PERIOD);
    end
    $finish;
  end

endmodule

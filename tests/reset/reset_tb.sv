`timescale 1ns / 1ps

module reset_tb;

  `include "control_flops.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam real IN_CLK_PERIOD = 1.25;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_rst_n = 1'bx;
  logic in_ready;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [127:0] out_data;
  logic [15:0] scan_out;
  int failures = 0;

  // data inputs stay unknown, since no valid qualifies them
  trq u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .in_rst_n(in_rst_n),
    .in_valid(1'b0),
    .in_first(1'bx),
    .in_last(1'bx),
    .in_data('x),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(IN_CLK_PERIOD / 2) in_clk = !in_clk;

  function automatic int count_unknown(logic [127:0] value);
    int count = 0;
    foreach (value[i]) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  task automatic check_controls(string phase, logic ready_expected);
    if ($isunknown({in_ready, out_valid, out_first, out_last})) begin
      $display("FAIL %s: unknown control output in_ready=%b out_valid=%b out_first=%b out_last=%b", phase, in_ready, out_valid, out_first, out_last);
      if (failures == 0) begin
        report_unknown_flops();
      end
      failures++;
    end
    if (out_valid !== 1'b0) begin
      $display("FAIL %s: out_valid is %b, not 0", phase, out_valid);
      failures++;
    end
    if (ready_expected !== 1'bx && in_ready !== ready_expected) begin
      $display("FAIL %s: in_ready is %b, not %b", phase, in_ready, ready_expected);
      failures++;
    end
  endtask

  initial begin
    int reset_cycles;
    int idle_cycles;
    int settle_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 32;
    end
    settle_cycles = 8;

    // both resets from time 0
    // A run with no reset cycles leaves both reset inputs high, so nothing but the start state drives the flops.
    #0.1;
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    in_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    #(reset_cycles * IN_CLK_PERIOD);
    if (reset_cycles > 0) begin
      check_controls("in reset", 1'b0);
    end

    // release between edges of both clocks
    #0.3;
    rst_n = 1'b1;
    in_rst_n = 1'b1;

    // idle
    // The synchronizers and the pointer crossing take a few cycles, after which every cycle is checked.
    for (int c = 0; c < idle_cycles; c++) begin
      @(negedge in_clk);
      if (c >= settle_cycles && failures < 4) begin
        check_controls($sformatf("idle cycle %0d after release", c), 1'bx);
      end
    end

    $display("outputs after %0d idle cycles of in_clk: in_ready=%b out_valid=%b out_first=%b out_last=%b, unknown bits out_data %0d scan_out %0d",
             idle_cycles, in_ready, out_valid, out_first, out_last, count_unknown(out_data), count_unknown({112'b0, scan_out}));
    if (failures != 0) begin
      $error("FAIL reset: %0d checks", failures);
    end else begin
      $display("PASS reset: %0d cycles of in_clk in reset, control outputs known and out_valid 0", reset_cycles);
    end
    $finish;
  end

endmodule

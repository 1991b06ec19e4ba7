`timescale 1ns / 1ps

module ready_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real CLK_LOW = 0.416;
  localparam real IN_CLK_PERIOD = 1.25;
  localparam real READY_WITHIN = 10.0;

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

  int failures = 0;
  int accepted = 0;
  int resets = 0;
  int seed = 1;
  real slowest_ready = 0.0;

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

  // half of 0.833 ns would round to 0.417 at this precision, so the halves are given apart
  always begin
    #(CLK_LOW);
    clk = 1'b1;
    #(CLK_PERIOD - CLK_LOW);
    clk = 1'b0;
  end

  always #(IN_CLK_PERIOD / 2) in_clk = !in_clk;

  // source
  // Every beat is offered, so any in_clk edge with in_ready high is a transfer.
  always @(posedge in_clk) begin
    if (in_valid && in_ready) begin
      accepted++;
      if (!rst_n || !in_rst_n) begin
        $display("FAIL beat accepted at %0.3f ns with rst_n %b in_rst_n %b", $realtime, rst_n, in_rst_n);
        failures++;
      end
    end
    in_valid <= 1'b1;
    in_first <= 1'($urandom());
    in_last <= 1'($urandom());
    in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
  end

  initial begin
    real leads [4] = '{0.001, 0.005, 0.3, 1.0};

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up
    #20.3;
    rst_n = 1'b1;
    in_rst_n = 1'b1;
    #40.0;

    // each reset alone and both, close to an edge and well ahead of it
    for (int i = 0; i < 24; i++) begin
      bit core = (i % 3) != 1;
      bit input_side = (i % 3) != 0;
      real lead = i < 12 ? leads[i % 4] : real'($urandom_range(1, 1249)) / 1000.0;
      real released_at;
      real rise;
      #(real'($urandom_range(5, 60)));

      // assertion lands the given time ahead of an in_clk edge
      @(posedge in_clk);
      #(IN_CLK_PERIOD - lead);
      if (core) rst_n = 1'b0;
      if (input_side) in_rst_n = 1'b0;
      #0.001;
      if (in_ready !== 1'b0) begin
        $display("FAIL in_ready is %b 1 ps after reset assertion at %0.3f ns", in_ready, $realtime - 0.001);
        failures++;
      end

      // in_ready rises only at an in_clk edge, so it is read just after each edge
      #(10.0 + real'($urandom_range(0, 5000)) / 1000.0);
      rst_n = 1'b1;
      in_rst_n = 1'b1;
      released_at = $realtime;
      rise = 0.0;
      while (in_ready !== 1'b1) begin
        @(posedge in_clk);
        rise = $realtime - released_at;
        #0.001;
        if (in_ready !== 1'b1 && rise >= READY_WITHIN) begin
          $display("FAIL in_ready did not rise within %0.1f ns of release at %0.3f ns", READY_WITHIN, released_at);
          failures++;
          break;
        end
      end
      if (in_ready === 1'b1 && rise > READY_WITHIN) begin
        $display("FAIL in_ready rose %0.3f ns after release at %0.3f ns, later than %0.1f ns", rise, released_at,
                 READY_WITHIN);
        failures++;
      end
      if (rise > slowest_ready) slowest_ready = rise;
      resets++;
    end

    #20.0;
    if (accepted < 200) begin
      $display("FAIL only %0d beats accepted", accepted);
      failures++;
    end
    if (failures != 0) begin
      $error("FAIL ready: %0d checks", failures);
    end else begin
      $display("PASS ready: %0d resets, %0d beats accepted, none while a reset was asserted, in_ready up %0.3f ns after release at most",
               resets, accepted, slowest_ready);
    end
    $finish;
  end

endmodule

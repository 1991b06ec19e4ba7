`timescale 1ns / 1ps

module trq_in_fifo_tb;

  logic clk = 1'b0;
  logic in_clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;

  logic rd_rst;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic rd_first;
  logic rd_last;
  logic [127:0] rd_data;

  logic core_rst_n;
  logic in_side_rst_n;
  logic wr_core_rst_n;
  logic wr_in_rst_n;

  always #0.5 clk = ~clk;
  always #0.625 in_clk = ~in_clk;

  trq_reset_sync u_core_rst_sync (.clk(clk), .test_mode(test_mode), .async_rst_n(rst_n), .rst_n(core_rst_n));
  trq_reset_sync u_in_side_rst_sync (.clk(clk), .test_mode(test_mode), .async_rst_n(in_rst_n), .rst_n(in_side_rst_n));
  trq_reset_sync #(.ASSERT_ASYNC(1'b1)) u_wr_core_rst_sync (.clk(in_clk), .test_mode(test_mode), .async_rst_n(rst_n), .rst_n(wr_core_rst_n));
  trq_reset_sync #(.ASSERT_ASYNC(1'b1)) u_wr_in_rst_sync (.clk(in_clk), .test_mode(test_mode), .async_rst_n(in_rst_n), .rst_n(wr_in_rst_n));

  trq_in_fifo dut (
    .in_clk(in_clk),
    .scan_en(1'b0),
    .wr_core_rst_n(wr_core_rst_n),
    .wr_in_rst_n(wr_in_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .clk(clk),
    .core_rst(!core_rst_n),
    .in_side_rst(!in_side_rst_n),
    .rd_rst(rd_rst),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_data(rd_data)
  );

  int unsigned next_seq = 1;
  int unsigned last_out = 0;
  int unsigned errors = 0;
  int unsigned received = 0;
  realtime accept_time [int unsigned];
  bit delivered [int unsigned];
  realtime reset_times [$];
  int unsigned in_clk_edges_in_reset = 0;
  bit hold_valid = 1'b0;
  bit hold_ready = 1'b0;
  bit after_release = 1'b0;
  int unsigned first_after_release = 0;

  // source
  always @(posedge in_clk) begin
    if (in_valid && in_ready) begin
      accept_time[in_data[31:0]] = $realtime;
      if (after_release) begin
        first_after_release = in_data[31:0];
        after_release = 1'b0;
      end
      next_seq = next_seq + 1;
    end
    if (!(in_valid && !in_ready)) begin
      in_valid <= hold_valid || ($urandom_range(0, 9) < 8);
      in_data <= {96'h0, next_seq};
      in_first <= (next_seq % 5) == 1;
      in_last <= (next_seq % 5) == 0;
    end
  end

  // sink
  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data[31:0] <= last_out) begin
        $display("ERROR beat %0d after %0d", rd_data[31:0], last_out);
        errors = errors + 1;
      end
      if (!accept_time.exists(rd_data[31:0])) begin
        $display("ERROR beat %0d was never accepted", rd_data[31:0]);
        errors = errors + 1;
      end
      if (rd_first != ((rd_data[31:0] % 5) == 1) || rd_last != ((rd_data[31:0] % 5) == 0)) begin
        $display("ERROR framing bits of beat %0d", rd_data[31:0]);
        errors = errors + 1;
      end
      last_out = rd_data[31:0];
      delivered[rd_data[31:0]] = 1'b1;
      received = received + 1;
    end
    rd_ready <= hold_ready || ($urandom_range(0, 9) < 7);
  end

  // no transfer while the write side is in reset
  always @(posedge in_clk) begin
    if (!rst_n || !in_rst_n) begin
      in_clk_edges_in_reset = in_clk_edges_in_reset + 1;
    end else begin
      in_clk_edges_in_reset = 0;
    end
    if (in_clk_edges_in_reset > 0 && in_ready) begin
      $display("ERROR in_ready high at the in_clk edge %0d after a reset asserted", in_clk_edges_in_reset);
      errors = errors + 1;
    end
    if ((!dut.wr_core_rst_n || !dut.wr_in_rst_n || dut.rd_rst_in_clk) && in_ready) begin
      $display("ERROR in_ready high while the write side is in reset");
      errors = errors + 1;
    end
  end

  // in_ready falls with either reset, before the next in_clk edge
  always @(negedge rst_n or negedge in_rst_n) begin
    #1ps;
    if (in_ready !== 1'b0) begin
      $display("ERROR in_ready is %b 1 ps after a reset asserted at %0.3f ns", in_ready, $realtime - 0.001);
      errors = errors + 1;
    end
  end

  task automatic pulse_reset(input bit core, input bit in_side, input int length_ps);
    #($urandom_range(0, 997) * 1ps);
    reset_times.push_back($realtime);
    hold_valid = 1'b1;
    hold_ready = 1'b1;
    if (core) rst_n = 1'b0;
    if (in_side) in_rst_n = 1'b0;
    #(length_ps * 1ps);
    rst_n = 1'b1;
    in_rst_n = 1'b1;
    after_release = 1'b1;
    #30ns;
    hold_valid = 1'b0;
    hold_ready = 1'b0;
  endtask

  initial begin
    #20ns;
    rst_n = 1'b1;
    in_rst_n = 1'b1;
    #400ns;
    pulse_reset(1'b1, 1'b0, 10000 + $urandom_range(0, 5000));
    if (first_after_release == 0 || !accept_time.exists(first_after_release)) begin
      $display("ERROR no transfer after the core reset");
      errors = errors + 1;
    end
    #400ns;
    pulse_reset(1'b0, 1'b1, 10000 + $urandom_range(0, 5000));
    #400ns;
    pulse_reset(1'b1, 1'b1, 10000);
    #400ns;
    pulse_reset(1'b0, 1'b1, 10000);
    #300ns;
    pulse_reset(1'b1, 1'b0, 10000);
    #400ns;
    hold_valid = 1'b0;
    hold_ready = 1'b1;
    #200ns;

    // every beat accepted well clear of a reset arrives
    foreach (accept_time[seq]) begin
      bit near_reset = 1'b0;
      foreach (reset_times[i]) begin
        if (accept_time[seq] <= reset_times[i] + 20.0 && accept_time[seq] + 40.0 >= reset_times[i]) near_reset = 1'b1;
      end
      if (!near_reset && !delivered.exists(seq) && accept_time[seq] < $realtime - 60.0) begin
        $display("ERROR beat %0d accepted at %0t was lost", seq, accept_time[seq]);
        errors = errors + 1;
      end
    end
    $display("accepted %0d received %0d", accept_time.num(), received);
    if (received < 1000) begin
      $display("ERROR too little traffic");
      errors = errors + 1;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

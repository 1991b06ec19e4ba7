module trq_reset_sync #(
  parameter bit ASSERT_ASYNC = 1'b0
) (
  input logic clk,
  input logic test_mode,
  input logic async_rst_n,
  output logic rst_n
);

  logic stage_sync;

  if (ASSERT_ASYNC) begin : g_async
    logic stage_meta_n;

    // Both stages take the raw reset on their asynchronous pins, so the output falls
    // within gate delays of the port and rises at the second edge after release.
    // The kit's only such flop has just QN, so the first stage is forced through
    // RESETN (QN high) and the second, which samples that QN, through SETN (QN low).
    DFFASRHQNx1_ASAP7_75t_L stage_meta (
      .CLK(clk),
      .D(1'b1),
      .RESETN(async_rst_n),
      .SETN(1'b1),
      .QN(stage_meta_n)
    );

    DFFASRHQNx1_ASAP7_75t_L stage_last (
      .CLK(clk),
      .D(stage_meta_n),
      .RESETN(1'b1),
      .SETN(async_rst_n),
      .QN(stage_sync)
    );

    // No scan bypass, since the port already reaches both flops. A bypass would also put
    // a path from the reset port to in_ready that synthesis times in every mode.
    assign rst_n = stage_sync;
  end else begin : g_sampled
    logic stage_meta;

    // the raw reset is sampled as data, so both edges of the output are synchronous
    always_ff @(posedge clk) begin
      stage_meta <= async_rst_n;
      stage_sync <= stage_meta;
    end

    // scan bypass
    // Built of kit cells, as the flops above are. Left to synthesis, the choice was merged
    // into the reset logic behind it with a consensus term (async_rst_n & stage_sync),
    // which gives the port a path into the core that test_mode does not hold off.
    logic test_mode_n;

    INVx1_ASAP7_75t_L bypass_select (
      .A(test_mode),
      .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_L bypass (
      .A1(test_mode),
      .A2(async_rst_n),
      .B1(test_mode_n),
      .B2(stage_sync),
      .Y(rst_n)
    );
  end

endmodule

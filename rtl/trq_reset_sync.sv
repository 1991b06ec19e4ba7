module trq_reset_sync (
  input logic clk,
  input logic test_mode,
  input logic async_rst_n,
  output logic rst_n
);

  logic stage_meta;
  logic stage_sync;

  // the raw reset is sampled as data, so both edges of the output are synchronous
  always_ff @(posedge clk) begin
    stage_meta <= async_rst_n;
    stage_sync <= stage_meta;
  end

  // scan bypass
  assign rst_n = test_mode ? async_rst_n : stage_sync;

endmodule

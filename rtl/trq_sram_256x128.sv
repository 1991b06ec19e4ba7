module trq_sram_256x128 (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro charges its clock pin on every edge, so its clock runs only in the
  // cycles that access it. Read data stays on rd_out while the clock is stopped.
  logic macro_clk;

  trq_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

endmodule

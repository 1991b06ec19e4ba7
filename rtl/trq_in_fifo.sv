module trq_in_fifo (
  input logic in_clk,
  input logic scan_en,
  input logic wr_core_rst_n,
  input logic wr_in_rst_n,
  input logic in_valid,
  output logic in_ready,
  input logic in_first,
  input logic in_last,
  input logic [127:0] in_data,

  input logic clk,
  input logic core_rst,
  input logic in_side_rst,
  output logic rd_rst,
  output logic rd_valid,
  input logic rd_ready,
  output logic rd_first,
  output logic rd_last,
  output logic [127:0] rd_data
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 3;

  logic [129:0] stored [DEPTH];

  logic rd_rst_in_clk;
  logic wr_rst_next;
  logic wr_ready;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_step;
  logic [PTR_W-1:0] rd_gray_in_clk;
  logic full_next;
  logic push;

  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_ptr_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_clk;
  logic pop;

  // write side reset
  trq_sync #(.WIDTH(1)) u_rd_rst_sync (
    .clk(in_clk),
    .data_in(rd_rst),
    .data_out(rd_rst_in_clk)
  );

  assign wr_rst_next = !wr_core_rst_n || !wr_in_rst_n || rd_rst_in_clk;

  // ready
  // Both write-side reset synchronizers assert asynchronously, so in_ready falls with
  // either reset between in_clk edges.
  assign in_ready = wr_ready && wr_core_rst_n && wr_in_rst_n;

  always_ff @(posedge in_clk) begin
    wr_ready <= !wr_rst_next && !full_next;
  end

  // write pointer
  // A reset can take push away just before an edge. Only the Gray pointer holds state, and
  // a push toggles one of its bits, so the read side sees either the old or the new count.
  // The pointer is cleared only once the read side is known to be in reset.
  assign push = in_valid && in_ready;
  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      wr_ptr[i] = ^(wr_gray >> i);
    end
  end

  assign wr_step = (wr_ptr + 1'b1) ^ ((wr_ptr + 1'b1) >> 1) ^ wr_gray;
  assign wr_gray_next = rd_rst_in_clk ? '0 : wr_gray ^ (wr_step & {PTR_W{push}});

  always_ff @(posedge in_clk) begin
    wr_gray <= wr_gray_next;
  end

  trq_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk(in_clk),
    .data_in(rd_gray),
    .data_out(rd_gray_in_clk)
  );

  assign full_next = wr_gray_next == {~rd_gray_in_clk[PTR_W-1:PTR_W-2], rd_gray_in_clk[PTR_W-3:0]};

  // storage
  // The entry is loaded on the registered ready alone, so a reset between edges never
  // reaches its clock gate. A word loaded without a push sits in a free entry.
  // Each entry is a register of its own on its own gated clock, under the name entry that the constraints use.
  for (genvar index = 0; index < DEPTH; index++) begin : entry
    logic entry_clk;
    logic [129:0] word;

    trq_clock_gate u_gate (
      .clk(in_clk),
      .enable(in_valid && wr_ready && wr_ptr[PTR_W-2:0] == (PTR_W-1)'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_first, in_last, in_data};
    end

    assign stored[index] = word;
  end

  // read side
  always_ff @(posedge clk) begin
    rd_rst <= core_rst || in_side_rst;
  end

  trq_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk(clk),
    .data_in(wr_gray),
    .data_out(wr_gray_clk)
  );

  assign rd_valid = !rd_rst && (rd_gray != wr_gray_clk);
  assign pop = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr + PTR_W'(pop);
  assign {rd_first, rd_last, rd_data} = stored[rd_ptr[PTR_W-2:0]];

  always_ff @(posedge clk) begin
    if (rd_rst) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule

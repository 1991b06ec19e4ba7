module trq_in_fifo (
  input logic in_clk,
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

  logic [129:0] entry [DEPTH];

  logic rd_rst_in_clk;
  logic wr_rst;
  logic wr_rst_next;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_ptr_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_next;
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

  // write pointer
  assign push = in_valid && in_ready;
  assign wr_ptr_next = wr_rst ? '0 : wr_ptr + PTR_W'(push);
  assign wr_gray_next = wr_ptr_next ^ (wr_ptr_next >> 1);

  trq_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk(in_clk),
    .data_in(rd_gray),
    .data_out(rd_gray_in_clk)
  );

  assign full_next = wr_gray_next == {~rd_gray_in_clk[PTR_W-1:PTR_W-2], rd_gray_in_clk[PTR_W-3:0]};

  // in_ready falls at the same edge as wr_rst rises
  always_ff @(posedge in_clk) begin
    wr_rst <= wr_rst_next;
    in_ready <= !wr_rst_next && !full_next;
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_gray_next;
  end

  always_ff @(posedge in_clk) begin
    if (push) begin
      entry[wr_ptr[PTR_W-2:0]] <= {in_first, in_last, in_data};
    end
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
  assign {rd_first, rd_last, rd_data} = entry[rd_ptr[PTR_W-2:0]];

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

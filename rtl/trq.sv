module trq
  import trq_pkg::*;
#(
  parameter int TRANSFORM_WIDTH = 4
) (
  input logic clk,
  input logic rst_n,
  input logic in_clk,
  input logic in_rst_n,

  input logic in_valid,
  input logic in_first,
  input logic in_last,
  input logic [127:0] in_data,
  output logic in_ready,

  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [127:0] out_data,
  input logic out_ready,

  input logic test_mode,
  input logic scan_en,
  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // reset synchronizers
  // The two in_clk copies assert asynchronously, because they also gate in_ready. The core
  // copies sample the reset as data, so no core flop sees a reset change between clock edges.
  logic core_rst_n;
  logic in_side_rst_n;
  logic wr_core_rst_n;
  logic wr_in_rst_n;
  logic core_rst;
  logic in_side_rst;

  trq_reset_sync u_core_rst_sync (
    .clk(clk),
    .test_mode(test_mode),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  trq_reset_sync u_in_side_rst_sync (
    .clk(clk),
    .test_mode(test_mode),
    .async_rst_n(in_rst_n),
    .rst_n(in_side_rst_n)
  );

  trq_reset_sync #(
    .ASSERT_ASYNC(1'b1)
  ) u_wr_core_rst_sync (
    .clk(in_clk),
    .test_mode(test_mode),
    .async_rst_n(rst_n),
    .rst_n(wr_core_rst_n)
  );

  trq_reset_sync #(
    .ASSERT_ASYNC(1'b1)
  ) u_wr_in_rst_sync (
    .clk(in_clk),
    .test_mode(test_mode),
    .async_rst_n(in_rst_n),
    .rst_n(wr_in_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign in_side_rst = !in_side_rst_n;

  // input crossing
  logic rd_rst;
  logic fifo_valid;
  logic fifo_ready;
  logic fifo_first;
  logic fifo_last;
  logic [127:0] fifo_data;

  trq_in_fifo u_in_fifo (
    .in_clk(in_clk),
    .scan_en(scan_en),
    .wr_core_rst_n(wr_core_rst_n),
    .wr_in_rst_n(wr_in_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .clk(clk),
    .core_rst(core_rst),
    .in_side_rst(in_side_rst),
    .rd_rst(rd_rst),
    .rd_valid(fifo_valid),
    .rd_ready(fifo_ready),
    .rd_first(fifo_first),
    .rd_last(fifo_last),
    .rd_data(fifo_data)
  );

  // unpack
  logic disp_valid;
  logic disp_ready;
  logic disp_first;
  logic disp_last;
  tu_desc_t disp_desc;
  logic ord_valid;
  logic ord_ready;
  logic ord_picture;
  logic [79:0] ord_header;
  logic lvl_rd_req;
  logic [7:0] lvl_rd_addr;
  logic lvl_rd_gnt;
  logic [63:0] lvl_rd_data;
  logic tuok_valid;
  logic tuok_ready;
  logic tuok_bad;
  logic [5:0] tuok_qp;
  logic [2:0] tuok_log2_size;
  logic tuok_pass;

  trq_unpack u_unpack (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .flush(rd_rst),
    .in_valid(fifo_valid),
    .in_ready(fifo_ready),
    .in_first(fifo_first),
    .in_last(fifo_last),
    .in_data(fifo_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_desc(disp_desc),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_picture(ord_picture),
    .ord_header(ord_header),
    .lvl_rd_req(lvl_rd_req),
    .lvl_rd_addr(lvl_rd_addr),
    .lvl_rd_gnt(lvl_rd_gnt),
    .lvl_rd_data(lvl_rd_data),
    .tuok_valid(tuok_valid),
    .tuok_ready(tuok_ready),
    .tuok_bad(tuok_bad),
    .tuok_qp(tuok_qp),
    .tuok_log2_size(tuok_log2_size),
    .tuok_pass(tuok_pass)
  );

  // control and neighbour store
  logic iss_valid;
  logic iss_ready;
  tu_desc_t iss_desc;
  logic refs_done;
  logic [15:0] blk_left;
  logic [15:0] blk_above;
  logic blk_corner;
  logic [15:0] stale_left;
  logic [15:0] stale_above;
  logic stale_corner;
  logic act_valid;
  logic act_write;
  logic act_pred;
  logic act_copy;
  logic [7:0] act_addr;
  logic [39:0] act_data;
  logic line_valid;
  logic line_ready;
  logic line_copy;
  logic line_frontier;
  logic [5:0] line_ctu_x;
  logic line_done;
  logic ref_rd_valid;
  logic ref_rd_ready;
  logic [7:0] ref_rd_addr;
  logic edge_wr_valid;
  logic [7:0] edge_wr_addr;
  logic [39:0] edge_wr_data;
  logic edge_done;

  trq_ctrl u_ctrl (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_desc(disp_desc),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_desc(iss_desc),
    .refs_done(refs_done),
    .blk_left(blk_left),
    .blk_above(blk_above),
    .blk_corner(blk_corner),
    .stale_left(stale_left),
    .stale_above(stale_above),
    .stale_corner(stale_corner),
    .act_valid(act_valid),
    .act_write(act_write),
    .act_addr(act_addr),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_copy(line_copy),
    .line_frontier(line_frontier),
    .line_ctu_x(line_ctu_x),
    .line_done(line_done),
    .edge_done(edge_done)
  );

  trq_nbr u_nbr (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .edge_wr_valid(edge_wr_valid),
    .edge_wr_addr(edge_wr_addr),
    .edge_wr_data(edge_wr_data),
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_ready(ref_rd_ready),
    .ref_rd_addr(ref_rd_addr),
    .act_valid(act_valid),
    .act_write(act_write),
    .act_pred(act_pred),
    .act_copy(act_copy),
    .act_addr(act_addr),
    .act_data(act_data),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_copy(line_copy),
    .line_frontier(line_frontier),
    .line_ctu_x(line_ctu_x),
    .line_done(line_done)
  );

  // prediction
  logic pred_valid;
  logic pred_ready;
  logic pred_first;
  logic pred_last;
  tu_desc_t pred_desc;
  logic [39:0] pred_data;

  trq_pred #(
    .TRANSFORM_WIDTH(TRANSFORM_WIDTH)
  ) u_pred (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_desc(iss_desc),
    .blk_left(blk_left),
    .blk_above(blk_above),
    .blk_corner(blk_corner),
    .stale_left(stale_left),
    .stale_above(stale_above),
    .stale_corner(stale_corner),
    .refs_done(refs_done),
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_ready(ref_rd_ready),
    .ref_rd_addr(ref_rd_addr),
    .act_valid(act_valid),
    .act_write(act_write),
    .act_pred(act_pred),
    .act_copy(act_copy),
    .act_addr(act_addr),
    .act_data(act_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_first(pred_first),
    .pred_last(pred_last),
    .pred_desc(pred_desc),
    .pred_data(pred_data)
  );

  // forward transform
  logic coef_valid;
  logic coef_ready;
  logic coef_first;
  logic coef_last;
  tu_desc_t coef_desc;
  logic [31:0] coef_data;

  trq_fwd_xform #(
    .TRANSFORM_WIDTH(TRANSFORM_WIDTH)
  ) u_fwd (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_first(pred_first),
    .pred_last(pred_last),
    .pred_desc(pred_desc),
    .pred_data(pred_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_desc(coef_desc),
    .coef_data(coef_data)
  );

  // requantizer
  logic lvl_valid;
  logic lvl_ready;
  logic lvl_last;
  logic lvl_tu_bad;
  logic [31:0] lvl_data;
  logic dres_valid;
  logic dres_ready;
  logic dres_first;
  logic dres_last;
  tu_desc_t dres_desc;
  logic [31:0] dres_data;

  trq_requant u_requant (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .coef_desc(coef_desc),
    .coef_data(coef_data),
    .lvl_rd_req(lvl_rd_req),
    .lvl_rd_addr(lvl_rd_addr),
    .lvl_rd_gnt(lvl_rd_gnt),
    .lvl_rd_data(lvl_rd_data),
    .tuok_valid(tuok_valid),
    .tuok_ready(tuok_ready),
    .tuok_bad(tuok_bad),
    .tuok_qp(tuok_qp),
    .tuok_log2_size(tuok_log2_size),
    .tuok_pass(tuok_pass),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_last(lvl_last),
    .lvl_tu_bad(lvl_tu_bad),
    .lvl_data(lvl_data),
    .dres_valid(dres_valid),
    .dres_ready(dres_ready),
    .dres_first(dres_first),
    .dres_last(dres_last),
    .dres_desc(dres_desc),
    .dres_data(dres_data)
  );

  // inverse transform and reconstruction
  logic res_valid;
  logic res_ready;
  logic res_first;
  logic res_last;
  tu_desc_t res_desc;
  logic [63:0] res_data;

  trq_inv_xform #(
    .TRANSFORM_WIDTH(TRANSFORM_WIDTH)
  ) u_inv (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .dres_valid(dres_valid),
    .dres_ready(dres_ready),
    .dres_first(dres_first),
    .dres_last(dres_last),
    .dres_desc(dres_desc),
    .dres_data(dres_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_last(res_last),
    .res_desc(res_desc),
    .res_data(res_data)
  );

  trq_recon u_recon (
    .clk(clk),
    .rst(core_rst),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_last(res_last),
    .res_desc(res_desc),
    .res_data(res_data),
    .edge_wr_valid(edge_wr_valid),
    .edge_wr_addr(edge_wr_addr),
    .edge_wr_data(edge_wr_data),
    .edge_done(edge_done)
  );

  // output packing
  trq_pack u_pack (
    .clk(clk),
    .scan_en(scan_en),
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

endmodule

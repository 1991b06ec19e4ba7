module trq_recon
  import trq_pkg::*;
(
  input logic clk,
  input logic rst,

  input logic res_valid,
  output logic res_ready,
  input logic res_first,
  input logic res_last,
  // the descriptor's qp, mode and availability fields serve other units
  /* verilator lint_off UNUSEDSIGNAL */
  input tu_desc_t res_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [63:0] res_data,

  output logic edge_wr_valid,
  output logic [7:0] edge_wr_addr,
  output logic [39:0] edge_wr_data,
  output logic edge_done
);

  typedef enum logic [1:0] {
    WR_LEFT,
    WR_ABOVE,
    WR_DIAG_RIGHT,
    WR_DIAG_BOTTOM
  } write_t;

  // tu fields
  logic luma;
  logic [3:0] xs_next;
  logic [3:0] ys_next;
  logic top_right_next;
  logic top_right_q;

  always_comb begin
    luma = (res_desc.plane == PLANE_Y);
    xs_next = luma ? res_desc.x[5:2] : {1'b0, res_desc.x[4:2]};
    ys_next = luma ? res_desc.y[5:2] : {1'b0, res_desc.y[4:2]};
    top_right_next = res_desc.x[{1'b0, res_desc.log2_size}] && !res_desc.y[{1'b0, res_desc.log2_size}];
  end

  // beat position
  logic [2:0] column_q;
  logic [4:0] row_q;
  logic [2:0] column_last;
  logic [4:0] row_last;
  logic [2:0] column;
  logic [4:0] row;
  logic take;

  assign take = res_valid && res_ready;

  always_comb begin
    column_last = 3'((6'd1 << res_desc.log2_size) >> 2) - 3'd1;
    row_last = 5'((6'd1 << res_desc.log2_size) - 6'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_q <= 3'd0;
      row_q <= 5'd0;
    end else if (take) begin
      if (res_last) begin
        column_q <= 3'd0;
        row_q <= 5'd0;
      end else if (column == column_last) begin
        column_q <= 3'd0;
        row_q <= row + 5'd1;
      end else begin
        column_q <= column + 3'd1;
      end
    end
  end

  // clip and edge selection
  logic [9:0] clipped [4];
  logic [3:0] wants;

  always_comb begin
    column = res_first ? 3'd0 : column_q;
    row = res_first ? 5'd0 : row_q;
    for (int k = 0; k < 4; k++) begin
      logic signed [15:0] value;
      value = signed'(res_data[16*k +: 16]);
      if (value > 16'sd511) begin
        clipped[k] = 10'sd511;
      end else if (value < -16'sd512) begin
        clipped[k] = -10'sd512;
      end else begin
        clipped[k] = value[9:0];
      end
    end
    wants = 4'd0;
    wants[WR_LEFT] = (column == column_last) && (row[1:0] == 2'd3);
    wants[WR_ABOVE] = (row == row_last);
    wants[WR_DIAG_RIGHT] = (column == column_last) && (row[1:0] == 2'd3);
    wants[WR_DIAG_BOTTOM] = (row == row_last) && (column != column_last);
  end

  // held beat and its writes, one a cycle
  logic [3:0] pending_q;
  logic [9:0] beat_q [4];
  logic [9:0] right_q [3];
  logic [2:0] column_held;
  logic [2:0] row_group;
  logic last_held;
  logic [1:0] plane_q;
  logic [2:0] log2_q;
  logic frontier_q;
  logic [3:0] xs_q;
  logic [3:0] ys_q;
  logic [4:0] slot_q;

  logic [3:0] pending_next;
  logic live;
  logic [3:0] source;
  logic [3:0] remaining;
  write_t current;

  // a beat taken with no write pending issues its first write in the same cycle
  logic [9:0] sel_beat [4];
  logic [2:0] sel_column;
  logic [2:0] sel_group;
  logic [1:0] sel_plane;
  logic [2:0] sel_log2;
  logic sel_frontier;
  logic [3:0] sel_xs;
  logic [3:0] sel_ys;
  logic [4:0] sel_slot;
  logic sel_top_right;
  logic [4:0] size4;

  always_comb begin
    live = take && (pending_q == 4'd0);
    source = live ? wants : pending_q;
    sel_top_right = live ? top_right_next : top_right_q;
    // The next tu in z-scan order reads first what it depends on: after a top-right tu of its
    // parent square comes the one below left, which reads this bottom row as above right; after
    // any other tu comes the one to the right, which reads the right column.
    current = WR_LEFT;
    if (sel_top_right && source[WR_ABOVE]) begin
      current = WR_ABOVE;
    end else if (source[WR_LEFT]) begin
      current = WR_LEFT;
    end else if (source[WR_ABOVE]) begin
      current = WR_ABOVE;
    end else if (source[WR_DIAG_RIGHT]) begin
      current = WR_DIAG_RIGHT;
    end else if (source[WR_DIAG_BOTTOM]) begin
      current = WR_DIAG_BOTTOM;
    end
    remaining = source;
    remaining[current] = 1'b0;
    pending_next = pending_q & ~(4'd1 << current);
    res_ready = (pending_q & (pending_q - 4'd1)) == 4'd0;

    for (int k = 0; k < 4; k++) begin
      sel_beat[k] = live ? clipped[k] : beat_q[k];
    end
    sel_column = live ? column : column_held;
    sel_group = live ? row[4:2] : row_group;
    sel_plane = live ? res_desc.plane : plane_q;
    sel_log2 = live ? res_desc.log2_size : log2_q;
    sel_frontier = live ? (luma ? res_desc.x[6] : res_desc.x[5]) : frontier_q;
    sel_xs = live ? xs_next : xs_q;
    sel_ys = live ? ys_next : ys_q;
    sel_slot = live ? 5'(res_desc.x[11:2]) - 5'(ys_next) : slot_q;
    size4 = 5'((6'd1 << sel_log2) >> 2);
  end

  // neighbour sram map
  function automatic logic [7:0] above_addr(input logic [1:0] plane, input logic frontier, input logic [3:0] segment);
    case (plane)
      2'd1: return {4'b0010, frontier, segment[2:0]};
      2'd2: return {4'b0011, frontier, segment[2:0]};
      default: return {3'b000, frontier, segment[3:0]};
    endcase
  endfunction

  function automatic logic [7:0] left_addr(input logic [1:0] plane, input logic [3:0] segment);
    case (plane)
      2'd1: return {5'b01010, segment[2:0]};
      2'd2: return {5'b01011, segment[2:0]};
      default: return {4'b0100, segment[3:0]};
    endcase
  endfunction

  function automatic logic [7:0] diag_addr(input logic [1:0] plane, input logic [4:0] slot);
    case (plane)
      2'd1: return {4'b1000, slot[3:0]};
      2'd2: return {4'b1001, slot[3:0]};
      default: return {3'b011, slot};
    endcase
  endfunction

  always_comb begin
    edge_wr_valid = (source != 4'd0);
    edge_wr_addr = 8'd0;
    edge_wr_data = {sel_beat[3], sel_beat[2], sel_beat[1], sel_beat[0]};
    case (current)
      WR_LEFT: begin
        edge_wr_addr = left_addr(sel_plane, sel_ys + 4'(sel_group));
        edge_wr_data = {sel_beat[3], right_q[2], right_q[1], right_q[0]};
      end
      WR_ABOVE: begin
        edge_wr_addr = above_addr(sel_plane, sel_frontier, sel_xs + 4'(sel_column));
      end
      WR_DIAG_RIGHT: begin
        edge_wr_addr = diag_addr(sel_plane, sel_slot + size4 - 5'd1 - 5'(sel_group));
        edge_wr_data = {30'd0, sel_beat[3]};
      end
      default: begin
        edge_wr_addr = diag_addr(sel_plane, sel_slot + 5'(sel_column) - size4 + 5'd1);
        edge_wr_data = {30'd0, sel_beat[3]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 4'd0;
      edge_done <= 1'b0;
    end else begin
      if (live) begin
        pending_q <= remaining;
        edge_done <= res_last && (remaining == 4'd0);
      end else if (take) begin
        pending_q <= wants;
        edge_done <= last_held && (pending_q != 4'd0) && (pending_next == 4'd0);
      end else begin
        pending_q <= pending_next;
        edge_done <= last_held && (pending_q != 4'd0) && (pending_next == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 4; k++) begin
        beat_q[k] <= clipped[k];
      end
      if (column == column_last && row[1:0] != 2'd3) begin
        right_q[row[1:0]] <= clipped[3];
      end
      column_held <= column;
      row_group <= row[4:2];
      last_held <= res_last;
      plane_q <= res_desc.plane;
      log2_q <= res_desc.log2_size;
      frontier_q <= luma ? res_desc.x[6] : res_desc.x[5];
      xs_q <= xs_next;
      ys_q <= ys_next;
      slot_q <= 5'(res_desc.x[11:2]) - 5'(ys_next);
      top_right_q <= top_right_next;
    end
  end

endmodule

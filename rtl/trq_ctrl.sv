module trq_ctrl
  import trq_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic disp_valid,
  output logic disp_ready,
  // every dispatch beat is a whole tu
  /* verilator lint_off UNUSEDSIGNAL */
  input logic disp_first,
  input logic disp_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input tu_desc_t disp_desc,

  output logic iss_valid,
  input logic iss_ready,
  output tu_desc_t iss_desc,

  input logic refs_done,
  output logic [15:0] blk_left,
  output logic [15:0] blk_above,
  output logic blk_corner,
  output logic [15:0] stale_left,
  output logic [15:0] stale_above,
  output logic stale_corner,

  input logic act_valid,
  input logic act_write,
  input logic [7:0] act_addr,

  output logic line_valid,
  input logic line_ready,
  output logic line_copy,
  output logic line_frontier,
  output logic [5:0] line_ctu_x,
  input logic line_done,

  input logic edge_done
);

  // at most this many tus between issue and edge write-back
  localparam logic [3:0] MAX_IN_FLIGHT = 4'd8;

  typedef enum logic [1:0] {
    RUN,
    WAIT,
    COPY
  } switch_t;

  // pending writes, a count of 0 to 3 per neighbour sram word that edges are written to (addresses
  // 0x00 to 0x9f), held as a low and a high bit plane. A tu's own counts are raised from its load
  // registers, which hold until the next issue, and the next issue waits for them.
  logic [159:0] pending;
  logic [159:0] count_low;
  logic [159:0] count_high;
  logic [159:0] count_low_n;
  logic [159:0] count_high_n;
  logic [159:0] set_mask;
  logic [159:0] clear_mask;
  logic set_valid;

  // fields that control and the later units read
  typedef struct packed {
    logic low_rounding;
    logic [1:0] plane;
    logic [2:0] log2_size;
    logic [11:2] x;
    logic [11:2] y;
    logic [5:0] mode;
    logic [5:0] qp_out;
    logic pass;
    logic strong_smooth;
    logic [15:0] avail_left;
    logic [15:0] avail_above;
    logic avail_corner;
    logic new_picture;
  } carried_t;

  // front tu: the held one, or a dispatched one that can be issued in the cycle it arrives
  logic held_valid;
  carried_t held;
  carried_t arrived;
  logic held_switched;
  logic head_valid;
  tu_desc_t head;
  logic head_switched;
  logic head_luma;
  logic [5:0] head_cx;
  logic [5:0] head_cy;
  logic head_new_ctu;
  logic issue;

  always_comb begin
    arrived = {disp_desc.low_rounding, disp_desc.plane, disp_desc.log2_size, disp_desc.x[11:2], disp_desc.y[11:2],
               disp_desc.mode, disp_desc.qp_out, disp_desc.pass, disp_desc.strong_smooth, disp_desc.avail_left,
               disp_desc.avail_above, disp_desc.avail_corner, disp_desc.new_picture};
    head_valid = held_valid || disp_valid;
    head = '0;
    {head.low_rounding, head.plane, head.log2_size, head.x[11:2], head.y[11:2], head.mode, head.qp_out, head.pass,
     head.strong_smooth, head.avail_left, head.avail_above, head.avail_corner, head.new_picture} = held_valid ? held : arrived;
    head_switched = held_valid && held_switched;
    head_luma = (head.plane == PLANE_Y);
    head_cx = head_luma ? head.x[11:6] : head.x[10:5];
    head_cy = head_luma ? head.y[11:6] : head.y[10:5];
  end

  // ctu sequencing and frontiers
  switch_t switch_state;
  logic current_valid;
  logic [5:0] current_cx;
  logic [5:0] current_cy;
  logic [1:0] busy;
  logic back_owed;
  logic back_running;
  logic [5:0] back_cx;
  logic back_frontier;
  logic [3:0] back_seq;
  logic [3:0] issued_count;
  logic [3:0] done_count;
  logic [3:0] in_flight;
  logic target_frontier;
  logic target_copy;
  logic same_row;
  logic leaving_row;
  logic back_start;
  logic copy_start;
  logic ahead_running;
  logic ahead_valid;
  logic ahead_match;
  logic ahead_start;

  always_comb begin
    head_new_ctu = !current_valid || (head.new_picture && !head_switched) || head_cx != current_cx
                   || head_cy != current_cy;
    same_row = current_valid && !head.new_picture && head_cy == current_cy && head_cx > current_cx
               && head_cx[0] != current_cx[0];
    target_frontier = head_cx[0];
    target_copy = (head_cy != 6'd0);
    in_flight = issued_count - done_count;
    back_start = back_owed && !back_running && done_count == back_seq && line_ready;
    // Leaving a row or picture drains the old ctu only when its write-back must land first: when the
    // new ctu takes the same frontier, or when the copy reads line columns of the old ctu.
    leaving_row = current_valid && !same_row
                  && (head_cx[0] == current_cx[0]
                      || (target_copy && 7'(current_cx) + 7'd1 >= 7'(head_cx) && 7'(current_cx) <= 7'(head_cx) + 7'd1));
    ahead_match = ahead_valid && !head.new_picture && head_cy == current_cy && head_cx == current_cx + 6'd1;
    copy_start = (switch_state == WAIT) && !leaving_row && !back_owed && !busy[target_frontier] && line_ready
                 && target_copy && !ahead_match;
    // The next ctu of the row gets its above row as soon as its frontier is free, before its first tu
    // arrives. If the next tu is elsewhere, the copy is made again at the switch.
    ahead_start = (switch_state == RUN) && current_valid && current_cy != 6'd0 && !ahead_valid && !ahead_running
                  && !back_owed && !busy[!current_cx[0]] && line_ready;
    issue = iss_valid && iss_ready;
  end

  always_comb begin
    line_valid = back_start || copy_start || ahead_start;
    line_copy = !back_start;
    if (back_start) begin
      line_frontier = back_frontier;
      line_ctu_x = back_cx;
    end else if (ahead_start) begin
      line_frontier = !current_cx[0];
      line_ctu_x = current_cx + 6'd1;
    end else begin
      line_frontier = target_frontier;
      line_ctu_x = head_cx;
    end
  end

  assign disp_ready = !held_valid || issue;
  assign iss_valid = head_valid && !head_new_ctu && switch_state == RUN && !set_valid && !refs_done
                     && in_flight < MAX_IN_FLIGHT;
  assign iss_desc = head;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      if (issue) begin
        held_valid <= disp_valid;
      end
    end else begin
      held_valid <= disp_valid && !issue;
    end
  end

  logic held_clk;

  trq_clock_gate u_held_gate (
    .clk(clk),
    .enable(disp_valid && disp_ready),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= arrived;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_state <= RUN;
      current_valid <= 1'b0;
      busy <= 2'b00;
      back_owed <= 1'b0;
      back_running <= 1'b0;
      ahead_running <= 1'b0;
      ahead_valid <= 1'b0;
      issued_count <= 4'd0;
      done_count <= 4'd0;
      held_switched <= 1'b0;
    end else begin
      if (issue) begin
        issued_count <= issued_count + 4'd1;
      end
      if (edge_done) begin
        done_count <= done_count + 4'd1;
      end
      if (disp_valid && disp_ready) begin
        held_switched <= 1'b0;
      end

      // write-back of the ctu left behind, once its tus are written
      if (back_start) begin
        back_running <= 1'b1;
      end
      if (ahead_start) begin
        ahead_running <= 1'b1;
      end
      if (line_done && ahead_running) begin
        ahead_running <= 1'b0;
        ahead_valid <= 1'b1;
      end
      if (line_done && back_running) begin
        back_running <= 1'b0;
        back_owed <= 1'b0;
        busy[back_frontier] <= 1'b0;
      end

      case (switch_state)
        RUN: begin
          if (head_valid && head_new_ctu) begin
            switch_state <= WAIT;
          end
        end
        WAIT: begin
          if (leaving_row) begin

            // leaving for another row or picture: the old ctu goes back before the copy reads the line
            if (!back_owed) begin
              back_owed <= 1'b1;
              back_cx <= current_cx;
              back_frontier <= current_cx[0];
              back_seq <= issued_count;
              current_valid <= 1'b0;
            end
          end else if (!back_owed && !busy[target_frontier] && line_ready) begin
            ahead_valid <= 1'b0;
            if (target_copy && !ahead_match) begin
              switch_state <= COPY;
            end else begin
              switch_state <= RUN;
              if (current_valid) begin
                back_owed <= 1'b1;
                back_cx <= current_cx;
                back_frontier <= current_cx[0];
                back_seq <= issued_count;
              end
              current_valid <= 1'b1;
              current_cx <= head_cx;
              current_cy <= head_cy;
              busy[target_frontier] <= 1'b1;
              held_switched <= 1'b1;
            end
          end
        end
        COPY: begin
          if (line_done && !back_running) begin
            switch_state <= RUN;

            // the next ctu's copy has read the old corner, so the old ctu may now go back
            if (current_valid) begin
              back_owed <= 1'b1;
              back_cx <= current_cx;
              back_frontier <= current_cx[0];
              back_seq <= issued_count;
            end
            current_valid <= 1'b1;
            current_cx <= head_cx;
            current_cy <= head_cy;
            busy[target_frontier] <= 1'b1;
            held_switched <= 1'b1;
          end
        end
        default: begin
          switch_state <= RUN;
        end
      endcase
    end
  end

  // tu in the predictor's load phase
  logic [1:0] load_plane;
  logic load_frontier;
  logic [3:0] load_xs;
  logic [3:0] load_ys;
  logic [4:0] load_slot;
  logic [2:0] load_log2;

  always_ff @(posedge clk) begin
    if (issue) begin
      load_plane <= head.plane;
      load_frontier <= head_luma ? head.x[6] : head.x[5];
      load_xs <= head_luma ? head.x[5:2] : {1'b0, head.x[4:2]};
      load_ys <= head_luma ? head.y[5:2] : {1'b0, head.y[4:2]};
      load_slot <= 5'(head.x[11:2]) - 5'(head_luma ? head.y[5:2] : {1'b0, head.y[4:2]});
      load_log2 <= head.log2_size;
    end
  end

  // set and clear masks
  logic [15:0] run_side;
  logic [31:0] run_diag;
  logic [4:0] diag_length;
  logic [4:0] diag_start;
  logic [15:0] above_field;
  logic [15:0] left_field;
  logic [31:0] diag_rotated;
  logic [4:0] size4;

  always_comb begin
    size4 = 5'((6'd1 << load_log2) >> 2);
    run_side = 16'((17'd1 << size4) - 17'd1);
    diag_length = 5'(size4 * 5'd2 - 5'd1);
    run_diag = 32'((33'd1 << diag_length) - 33'd1);
    diag_start = load_slot - size4 + 5'd1;

    above_field = run_side << load_xs;
    left_field = run_side << load_ys;
    set_mask = 160'd0;
    case (load_plane)
      2'd1: begin
        diag_rotated = {16'd0, 16'(({run_diag[15:0], run_diag[15:0]} << diag_start[3:0]) >> 16)};
        set_mask[32 +: 16] = load_frontier ? {above_field[7:0], 8'd0} : {8'd0, above_field[7:0]};
        set_mask[80 +: 8] = left_field[7:0];
        set_mask[128 +: 16] = diag_rotated[15:0];
      end
      2'd2: begin
        diag_rotated = {16'd0, 16'(({run_diag[15:0], run_diag[15:0]} << diag_start[3:0]) >> 16)};
        set_mask[48 +: 16] = load_frontier ? {above_field[7:0], 8'd0} : {8'd0, above_field[7:0]};
        set_mask[88 +: 8] = left_field[7:0];
        set_mask[144 +: 16] = diag_rotated[15:0];
      end
      default: begin
        diag_rotated = 32'(({run_diag, run_diag} << diag_start) >> 32);
        set_mask[0 +: 32] = load_frontier ? {above_field, 16'd0} : {16'd0, above_field};
        set_mask[64 +: 16] = left_field;
        set_mask[96 +: 32] = diag_rotated;
      end
    endcase

    for (int word = 0; word < 160; word++) begin
      clear_mask[word] = act_valid && act_write && act_addr == 8'(word);
    end
  end

  // pending counts
  // A word may be owed by several tus in flight, which write it in issue order, so a tu that writes a
  // word already owed by an earlier one raises its count instead of waiting for that write. Only a
  // full count holds the next issue back.
  logic set_take;
  logic [159:0] clear_live;
  logic [159:0] count_up;
  logic [159:0] count_down;

  // the counts are held inverted, so the logic reads the inverted flop outputs directly
  always_comb begin
    count_low = ~count_low_n;
    count_high = ~count_high_n;
    pending = count_low | count_high;
    set_take = set_valid && (count_low & count_high & set_mask) == 160'd0;
    clear_live = clear_mask & pending;
    count_up = set_take ? set_mask & ~clear_live : 160'd0;
    count_down = set_take ? clear_live & ~set_mask : clear_live;
  end

  // The counts change only on a set or on a neighbour write, so their clock runs
  // only then and in reset.
  logic count_clk;

  trq_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || set_valid || (act_valid && act_write)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_low_n <= '1;
      count_high_n <= '1;
    end else begin
      count_low_n <= ~(count_low ^ (count_up | count_down));
      count_high_n <= ~(count_high ^ (count_up & count_low) ^ (count_down & ~count_low));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else begin
      if (set_take) begin
        set_valid <= 1'b0;
      end
      if (refs_done) begin
        set_valid <= 1'b1;
      end
    end
  end

  // pending view of the tu being loaded
  // A word that is owed more than once is stale until its last write, so the predictor takes a write
  // only while the stale view of its word is clear. The corner of a tu on a ctu's top row comes from
  // the copy and is not tracked.
  logic [15:0] above_pending;
  logic [15:0] left_pending;
  logic [31:0] diag_pending;
  logic [15:0] above_stale;
  logic [15:0] left_stale;
  logic [31:0] diag_stale;
  logic [4:0] corner_slot;

  always_comb begin
    case (load_plane)
      2'd1: begin
        above_pending = {8'd0, load_frontier ? pending[40 +: 8] : pending[32 +: 8]};
        left_pending = {8'd0, pending[80 +: 8]};
        diag_pending = {16'd0, pending[128 +: 16]};
        above_stale = {8'd0, load_frontier ? count_high[40 +: 8] : count_high[32 +: 8]};
        left_stale = {8'd0, count_high[80 +: 8]};
        diag_stale = {16'd0, count_high[128 +: 16]};
      end
      2'd2: begin
        above_pending = {8'd0, load_frontier ? pending[56 +: 8] : pending[48 +: 8]};
        left_pending = {8'd0, pending[88 +: 8]};
        diag_pending = {16'd0, pending[144 +: 16]};
        above_stale = {8'd0, load_frontier ? count_high[56 +: 8] : count_high[48 +: 8]};
        left_stale = {8'd0, count_high[88 +: 8]};
        diag_stale = {16'd0, count_high[144 +: 16]};
      end
      default: begin
        above_pending = load_frontier ? pending[16 +: 16] : pending[0 +: 16];
        left_pending = pending[64 +: 16];
        diag_pending = pending[96 +: 32];
        above_stale = load_frontier ? count_high[16 +: 16] : count_high[0 +: 16];
        left_stale = count_high[64 +: 16];
        diag_stale = count_high[96 +: 32];
      end
    endcase
    corner_slot = (load_plane == 2'd0) ? load_slot : {1'b0, load_slot[3:0]};
    blk_above = above_pending >> load_xs;
    blk_left = left_pending >> load_ys;
    blk_corner = (load_ys != 4'd0) && diag_pending[corner_slot];
    stale_above = above_stale >> load_xs;
    stale_left = left_stale >> load_ys;
    stale_corner = (load_ys != 4'd0) && diag_stale[corner_slot];
  end

endmodule

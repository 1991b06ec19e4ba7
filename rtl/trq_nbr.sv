module trq_nbr (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic edge_wr_valid,
  input logic [7:0] edge_wr_addr,
  input logic [39:0] edge_wr_data,

  input logic ref_rd_valid,
  output logic ref_rd_ready,
  input logic [7:0] ref_rd_addr,

  output logic act_valid,
  output logic act_write,
  output logic act_pred,
  output logic act_copy,
  output logic [7:0] act_addr,
  output logic [39:0] act_data,

  input logic line_valid,
  output logic line_ready,
  input logic line_copy,
  input logic line_frontier,
  input logic [5:0] line_ctu_x,
  output logic line_done
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    BACK_LOW,
    BACK_HIGH,
    BACK_CATCH,
    BACK_WRITE
  } state_t;

  // neighbour sram arbiter: edge writes, then reference reads, then the line engine
  logic engine_valid;
  logic engine_write;
  logic [7:0] engine_addr;
  logic [39:0] engine_data;
  logic engine_ready;

  logic nbr_ce;
  logic nbr_we;
  logic [7:0] nbr_addr;
  logic [39:0] nbr_wdata;
  logic [63:0] nbr_rdata;

  always_comb begin
    ref_rd_ready = !edge_wr_valid;
    engine_ready = !edge_wr_valid && !ref_rd_valid;
    nbr_ce = edge_wr_valid || ref_rd_valid || engine_valid;
    if (edge_wr_valid) begin
      nbr_we = 1'b1;
      nbr_addr = edge_wr_addr;
      nbr_wdata = edge_wr_data;
    end else if (ref_rd_valid) begin
      nbr_we = 1'b0;
      nbr_addr = ref_rd_addr;
      nbr_wdata = edge_wr_data;
    end else begin
      nbr_we = engine_write;
      nbr_addr = engine_addr;
      nbr_wdata = engine_data;
    end
  end

  trq_sram_256x64 u_nbr_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(nbr_ce),
    .we(nbr_we),
    .addr(nbr_addr),
    .wdata({24'd0, nbr_wdata}),
    .rdata(nbr_rdata)
  );

  // port activity, seen by the predictor and the scoreboard a cycle after each access
  logic act_engine;
  logic [39:0] act_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
    end else begin
      act_valid <= nbr_ce;
    end
  end

  always_ff @(posedge clk) begin
    act_write <= nbr_we;
    act_pred <= !edge_wr_valid && ref_rd_valid;
    act_engine <= engine_ready && engine_valid;
    act_addr <= nbr_addr;
    act_wdata <= nbr_wdata;
  end

  logic [23:0] rdata_unused;

  assign act_data = act_write ? act_wdata : nbr_rdata[39:0];
  assign act_copy = act_engine && act_write;
  assign rdata_unused = nbr_rdata[63:40];

  // line srams, used by the engine alone
  logic [3:0] line_ce;
  logic line_we;
  logic [7:0] line_addr;
  logic [79:0] line_wdata;
  logic [127:0] line_rdata [4];

  trq_sram_256x128 u_line_y0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(line_ce[0]),
    .we(line_we),
    .addr(line_addr),
    .wdata({48'd0, line_wdata}),
    .rdata(line_rdata[0])
  );

  trq_sram_256x128 u_line_y1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(line_ce[1]),
    .we(line_we),
    .addr(line_addr),
    .wdata({48'd0, line_wdata}),
    .rdata(line_rdata[1])
  );

  trq_sram_256x128 u_line_cb (
    .clk(clk),
    .scan_en(scan_en),
    .ce(line_ce[2]),
    .we(line_we),
    .addr(line_addr),
    .wdata({48'd0, line_wdata}),
    .rdata(line_rdata[2])
  );

  trq_sram_256x128 u_line_cr (
    .clk(clk),
    .scan_en(scan_en),
    .ce(line_ce[3]),
    .we(line_we),
    .addr(line_addr),
    .wdata({48'd0, line_wdata}),
    .rdata(line_rdata[3])
  );

  // copy and write-back engine
  // The copy reads a line word while the previous one is written, so a group takes two cycles.
  // Only the first 32 above-right luma samples are copied, since a 32x32 tu at the right of a
  // ctu reads no further.
  state_t state;
  logic frontier_q;
  logic [5:0] ctu_x_q;

  logic [1:0] read_plane_q;
  logic [4:0] read_item_q;
  logic read_done_q;
  logic read_flight_q;
  logic [1:0] read_source_q;
  logic next_valid_q;
  logic [79:0] line_next_q;

  logic [1:0] plane_q;
  logic [4:0] item_q;
  logic word_valid_q;
  logic high_q;
  logic [79:0] line_word_q;
  logic [39:0] back_low_q;
  logic [39:0] back_high_q;

  logic [11:0] read_x0;
  logic [8:0] read_group;
  logic [1:0] read_select;
  logic [4:0] read_last;
  logic read_issue;
  logic [11:0] write_x0;
  logic [8:0] back_group;
  logic [1:0] back_select;
  logic [4:0] item_last;
  logic [4:0] word_index;
  logic [7:0] above_word;
  logic item_done;
  logic consume;

  always_comb begin
    // copy reads: item 0 is the group holding the corner, then the row above and above right
    read_x0 = (read_plane_q == 2'd0) ? {ctu_x_q, 6'd0} : {1'b0, ctu_x_q, 5'd0};
    read_last = (read_plane_q == 2'd0) ? 5'd12 : 5'd8;
    if (read_item_q == 5'd0) begin
      read_group = 9'((read_x0 - 12'd1) >> 3);
    end else begin
      read_group = 9'(read_x0 >> 3) + 9'(read_item_q) - 9'd1;
    end
    read_select = (read_plane_q == 2'd0) ? {1'b0, read_group[0]} : 2'(read_plane_q + 2'd1);

    // frontier words and write-back groups
    write_x0 = (plane_q == 2'd0) ? {ctu_x_q, 6'd0} : {1'b0, ctu_x_q, 5'd0};
    back_group = 9'(write_x0 >> 3) + 9'(item_q);
    back_select = (plane_q == 2'd0) ? {1'b0, back_group[0]} : 2'(plane_q + 2'd1);
    if (state == COPY) begin
      item_last = (plane_q == 2'd0) ? 5'd12 : 5'd8;
      word_index = {item_q[3:0] - 4'd1, high_q};
    end else begin
      item_last = (plane_q == 2'd0) ? 5'd7 : 5'd3;
      word_index = {item_q[3:0], 1'b0};
    end
    case (plane_q)
      2'd1: above_word = word_index[3] ? {4'b1100, frontier_q, word_index[2:0]}
                                       : {4'b0010, frontier_q, word_index[2:0]};
      2'd2: above_word = word_index[3] ? {4'b1101, frontier_q, word_index[2:0]}
                                       : {4'b0011, frontier_q, word_index[2:0]};
      default: above_word = word_index[4] ? {3'b101, frontier_q, word_index[3:0]}
                                          : {3'b000, frontier_q, word_index[3:0]};
    endcase

    item_done = (state == COPY) && word_valid_q && engine_ready && (item_q == 5'd0 || high_q);
    consume = next_valid_q && (!word_valid_q || item_done);
    read_issue = (state == COPY) && !read_done_q && !read_flight_q && (!next_valid_q || consume);

    line_ce = 4'd0;
    line_we = 1'b0;
    line_wdata = {back_high_q, back_low_q};
    if (state == COPY) begin
      line_addr = (read_plane_q == 2'd0) ? read_group[8:1] : read_group[7:0];
      line_ce[read_select] = read_issue;
    end else begin
      line_addr = (plane_q == 2'd0) ? back_group[8:1] : back_group[7:0];
      if (state == BACK_WRITE) begin
        line_ce[back_select] = 1'b1;
        line_we = 1'b1;
      end
    end

    engine_valid = (state == COPY) && word_valid_q || (state == BACK_LOW) || (state == BACK_HIGH);
    engine_write = (state == COPY);
    engine_addr = above_word;
    engine_data = high_q ? line_word_q[79:40] : line_word_q[39:0];
    if (state == COPY && item_q == 5'd0) begin
      engine_addr = {5'b11100, frontier_q, plane_q};
      engine_data = {30'd0, line_word_q[79:70]};
    end
    if (state == BACK_HIGH) begin
      engine_addr = above_word | 8'd1;
    end
  end

  assign line_ready = (state == IDLE);

  // engine words, each bank on its own clock gate, since the engine runs a few words a ctu
  logic back_clk;
  logic next_clk;
  logic word_clk;

  trq_clock_gate u_back_gate (
    .clk(clk),
    .enable(act_valid && act_engine && !act_write),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  trq_clock_gate u_next_gate (
    .clk(clk),
    .enable(read_flight_q),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  trq_clock_gate u_word_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge back_clk) begin
    back_high_q <= act_data;
    back_low_q <= back_high_q;
  end

  always_ff @(posedge next_clk) begin
    line_next_q <= line_rdata[read_source_q][79:0];
  end

  always_ff @(posedge word_clk) begin
    line_word_q <= line_next_q;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_source_q <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      line_done <= 1'b0;
      read_flight_q <= 1'b0;
      next_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      line_done <= 1'b0;
      read_flight_q <= read_issue;

      // copy pipeline: read, hold, write
      if (read_issue) begin
        if (read_item_q != read_last) begin
          read_item_q <= read_item_q + 5'd1;
        end else if (read_plane_q != 2'd2) begin
          read_plane_q <= read_plane_q + 2'd1;
          read_item_q <= 5'd0;
        end else begin
          read_done_q <= 1'b1;
        end
      end
      if (read_flight_q) begin
        next_valid_q <= 1'b1;
      end else if (consume) begin
        next_valid_q <= 1'b0;
      end
      if (consume) begin
        word_valid_q <= 1'b1;
      end else if (item_done) begin
        word_valid_q <= 1'b0;
      end
      if (state == COPY && word_valid_q && engine_ready && item_q != 5'd0 && !high_q) begin
        high_q <= 1'b1;
      end
      if (item_done) begin
        high_q <= 1'b0;
        if (item_q != item_last) begin
          item_q <= item_q + 5'd1;
        end else if (plane_q != 2'd2) begin
          plane_q <= plane_q + 2'd1;
          item_q <= 5'd0;
        end else begin
          line_done <= 1'b1;
          state <= IDLE;
        end
      end

      case (state)
        IDLE: begin
          if (line_valid) begin
            frontier_q <= line_frontier;
            ctu_x_q <= line_ctu_x;
            plane_q <= 2'd0;
            item_q <= 5'd0;
            high_q <= 1'b0;
            read_plane_q <= 2'd0;
            read_item_q <= 5'd0;
            read_done_q <= !line_copy;
            state <= line_copy ? COPY : BACK_LOW;
          end
        end
        BACK_LOW: begin
          if (engine_ready) begin
            state <= BACK_HIGH;
          end
        end
        BACK_HIGH: begin
          if (engine_ready) begin
            state <= BACK_CATCH;
          end
        end
        BACK_CATCH: begin
          state <= BACK_WRITE;
        end
        BACK_WRITE: begin
          if (item_q != item_last) begin
            item_q <= item_q + 5'd1;
            state <= BACK_LOW;
          end else if (plane_q != 2'd2) begin
            plane_q <= plane_q + 2'd1;
            item_q <= 5'd0;
            state <= BACK_LOW;
          end else begin
            line_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule

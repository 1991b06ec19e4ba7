module trq_pack (
  input logic clk,
  input logic core_rst,
  input logic scan_en,

  input logic ord_valid,
  output logic ord_ready,
  input logic ord_picture,
  input logic [79:0] ord_header,

  input logic lvl_valid,
  output logic lvl_ready,
  input logic lvl_last,
  input logic lvl_tu_bad,
  input logic [31:0] lvl_data,

  output logic out_valid,
  input logic out_ready,
  output logic out_first,
  output logic out_last,
  output logic [127:0] out_data
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    LEVELS,
    DROP
  } state_t;

  state_t state;
  logic next_header;
  logic [79:0] header;
  logic [31:0] gathered [3];
  logic [1:0] pair_count;

  // two-entry buffer in front of the output register
  logic [129:0] buffer [2];
  logic buffer_wr;
  logic buffer_rd;
  logic [1:0] buffer_count;
  logic room;
  logic push;
  logic [129:0] push_beat;
  logic out_load;
  logic pop;

  // room comes from registers only, so out_ready never reaches the record logic
  assign room = buffer_count != 2'd2;

  // the header of the next tu record is taken with the last levels of this one
  assign next_header = lvl_valid && lvl_ready && lvl_last && ord_valid && !ord_picture;

  always_comb begin
    push = 1'b0;
    push_beat = {1'b1, 1'b1, 48'd0, ord_header};
    ord_ready = 1'b0;
    lvl_ready = 1'b0;
    case (state)
      IDLE: begin
        ord_ready = ord_picture ? room : 1'b1;
        push = ord_valid && ord_picture && room;
      end
      HEADER: begin
        lvl_ready = !lvl_tu_bad && room;
        push = lvl_valid && lvl_ready;
        push_beat = {1'b1, 1'b0, 48'd0, header};
      end
      LEVELS: begin
        lvl_ready = pair_count != 2'd3 || room;
        ord_ready = next_header;
        push = lvl_valid && pair_count == 2'd3 && room;
        push_beat = {1'b0, lvl_last, lvl_data, gathered[2], gathered[1], gathered[0]};
      end
      default: begin
        lvl_ready = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      pair_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (ord_valid && !ord_picture) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (lvl_valid && lvl_tu_bad) begin
            state <= DROP;
          end else if (push) begin
            pair_count <= 2'd1;
            state <= LEVELS;
          end
        end
        LEVELS: begin
          if (lvl_valid && lvl_ready) begin
            pair_count <= pair_count + 2'd1;
            if (next_header) begin
              state <= HEADER;
            end else if (lvl_last) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (lvl_valid && lvl_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic header_clk;

  trq_clock_gate u_header_gate (
    .clk(clk),
    .enable(ord_valid && ord_ready),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= ord_header;
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_gathered
    logic pair_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable((state == LEVELS || state == HEADER) && lvl_valid && lvl_ready && pair_count == 2'(pair)),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    logic [31:0] value;

    always_ff @(posedge pair_clk) begin
      value <= lvl_data;
    end

    assign gathered[pair] = value;
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic entry_clk;
    logic [129:0] value;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(push && buffer_wr == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_beat;
    end

    assign buffer[index] = value;
  end

  // output register
  assign out_load = out_ready || !out_valid;
  assign pop = out_load && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_wr <= 1'b0;
      buffer_rd <= 1'b0;
      buffer_count <= '0;
      out_valid <= 1'b0;
    end else begin
      buffer_wr <= buffer_wr ^ push;
      buffer_rd <= buffer_rd ^ pop;
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (out_load) begin
        out_valid <= buffer_count != 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (pop) begin
      {out_first, out_last} <= buffer[buffer_rd][129:128];
    end
    // the data register loads on out_ready alone, which keeps the buffer count off its enable
    if (out_load) begin
      out_data <= buffer[buffer_rd][127:0];
    end
  end

endmodule

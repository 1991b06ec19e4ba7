module trq_xform_engine #(
  parameter int EVEN_TAPS = 16,
  parameter int LOW_EVEN_WIDTH = 16,
  parameter int LOW_ODD_WIDTH = 16,
  parameter int HIGH_EVEN_WIDTH = 16,
  parameter int HIGH_ODD_WIDTH = 16,
  // lanes, by index 2 * pair + parity, whose coefficients are recoded
  parameter bit [3:0] RECODED_LANES = 4'b1111
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [1:0] issue,
  // operands are sign-extended to 18 bits; each lane reads only its own width
  /* verilator lint_off UNUSEDSIGNAL */
  input logic signed [17:0] even_operand [2][EVEN_TAPS],
  input logic signed [17:0] odd_operand [2][16],
  /* verilator lint_on UNUSEDSIGNAL */
  input logic signed [7:0] even_coef [2][EVEN_TAPS],
  input logic signed [7:0] odd_coef [2][16],
  input logic signed [27:0] round_partial [4],
  input logic signed [29:0] round_sum [4],
  output logic [1:0] partial_valid,
  output logic signed [27:0] even_partial [2][EVEN_TAPS / 4],
  output logic signed [27:0] odd_partial [2][4],
  output logic [1:0] sum_valid,
  output logic signed [29:0] sum [4]
);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= '0;
      sum_valid <= '0;
    end else begin
      partial_valid <= issue;
      sum_valid <= partial_valid;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic partial_clk;
    logic sum_clk;

    trq_clock_gate u_partial_gate (
      .clk(clk),
      .enable(issue[pair]),
      .test_enable(scan_en),
      .gated_clk(partial_clk)
    );

    trq_clock_gate u_sum_gate (
      .clk(clk),
      .enable(partial_valid[pair]),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    for (genvar parity = 0; parity < 2; parity++) begin : g_lane
      localparam int LANE = 2 * pair + parity;
      localparam int TAPS = parity == 0 ? EVEN_TAPS : 16;
      localparam int GROUPS = TAPS / 4;
      localparam int WIDTH = pair == 0 ? (parity == 0 ? LOW_EVEN_WIDTH : LOW_ODD_WIDTH)
                                       : (parity == 0 ? HIGH_EVEN_WIDTH : HIGH_ODD_WIDTH);

      localparam int GROUP_WIDTH = WIDTH + 10;
      localparam int LANE_WIDTH = WIDTH + 12;

      logic signed [GROUP_WIDTH - 1:0] group_sum [GROUPS];
      logic signed [LANE_WIDTH - 1:0] lane_sum;
      logic signed [WIDTH - 1:0] narrow [TAPS];
      logic signed [7:0] weight [TAPS];

      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        if (parity == 0) begin : g_even
          assign narrow[tap] = even_operand[pair][tap][WIDTH - 1:0];
          assign weight[tap] = even_coef[pair][tap];
        end else begin : g_odd
          assign narrow[tap] = odd_operand[pair][tap][WIDTH - 1:0];
          assign weight[tap] = odd_coef[pair][tap];
        end
      end

      if (RECODED_LANES[LANE]) begin : g_recoded
        // The coefficient is recoded into four radix-4 digits, each of which takes
        // 0, 1 or 2 times the operand and may negate it. The coefficient is
        // registered a cycle ahead, so the late operand meets only a choice and an
        // inversion before the adder tree. A row's sign bit is inverted and the
        // offset makes up for it, so no row needs sign extension.
        localparam logic [GROUP_WIDTH - 1:0] ROW_OFFSET = GROUP_WIDTH'(1024 - 4 * 85) << WIDTH;

        logic [WIDTH:0] row [TAPS][4];
        logic [6:0] row_increment [TAPS];

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          logic [8:0] padded;

          assign padded = {weight[tap], 1'b0};

          for (genvar digit = 0; digit < 4; digit++) begin : g_digit
            logic [2:0] bits;
            logic one;
            logic two;
            logic negative;
            logic [WIDTH:0] magnitude;

            assign bits = padded[2 * digit +: 3];
            assign one = bits[1] ^ bits[0];
            assign two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
            assign negative = bits[2];
            assign magnitude = ({(WIDTH + 1){one}} & {narrow[tap][WIDTH - 1], narrow[tap]})
                             | ({(WIDTH + 1){two}} & {narrow[tap], 1'b0});
            assign row[tap][digit] = {!(magnitude[WIDTH] ^ negative), magnitude[WIDTH - 1:0] ^ {WIDTH{negative}}};
            assign row_increment[tap][2 * digit] = negative;
            if (digit < 3) begin : g_gap
              assign row_increment[tap][2 * digit + 1] = 1'b0;
            end
          end
        end

        // partial sums of four taps, each a whole 4-point output in block mode
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          always_ff @(posedge partial_clk) begin
            logic [GROUP_WIDTH - 1:0] total;
            total = GROUP_WIDTH'(round_partial[LANE]) + ROW_OFFSET;
            for (int tap = 4 * group; tap < 4 * group + 4; tap++) begin
              total = total + GROUP_WIDTH'(row_increment[tap]);
              for (int digit = 0; digit < 4; digit++) begin
                total = total + (GROUP_WIDTH'(row[tap][digit]) << (2 * digit));
              end
            end
            group_sum[group] <= total;
          end
        end
      end else begin : g_plain
        logic signed [WIDTH + 7:0] product [TAPS];

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          assign product[tap] = (WIDTH + 8)'(narrow[tap] * weight[tap]);
        end

        // partial sums of four taps, each a whole 4-point output in block mode
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          always_ff @(posedge partial_clk) begin
            group_sum[group] <= GROUP_WIDTH'(product[4 * group])
                              + GROUP_WIDTH'(product[4 * group + 1])
                              + GROUP_WIDTH'(product[4 * group + 2])
                              + GROUP_WIDTH'(product[4 * group + 3])
                              + GROUP_WIDTH'(round_partial[LANE]);
          end
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        if (parity == 0) begin : g_even_out
          assign even_partial[pair][group] = 28'(group_sum[group]);
        end else begin : g_odd_out
          assign odd_partial[pair][group] = 28'(group_sum[group]);
        end
      end

      // lane sum
      always_ff @(posedge sum_clk) begin
        logic signed [LANE_WIDTH - 1:0] total;
        total = LANE_WIDTH'(round_sum[LANE]);
        for (int group = 0; group < GROUPS; group++) begin
          total = total + LANE_WIDTH'(group_sum[group]);
        end
        lane_sum <= total;
      end

      assign sum[LANE] = 30'(lane_sum);
    end
  end

endmodule

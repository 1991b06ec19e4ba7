module trq_xform_engine #(
  parameter int LOW_WIDTH = 17,
  parameter int HIGH_WIDTH = 17
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [1:0] issue,
  input logic signed [16:0] operand [4][16],
  input logic signed [7:0] coef [4][16],
  input logic signed [26:0] round_partial [2],
  input logic signed [28:0] round_sum [4],
  output logic [1:0] partial_valid,
  output logic signed [26:0] partial [4][4],
  output logic [1:0] sum_valid,
  output logic signed [28:0] sum [4]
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
      localparam int WIDTH = pair == 0 ? LOW_WIDTH : HIGH_WIDTH;

      localparam int GROUP_WIDTH = WIDTH + 10;
      localparam int LANE_WIDTH = WIDTH + 12;

      logic signed [WIDTH + 7:0] product [16];
      logic signed [GROUP_WIDTH - 1:0] group_sum [4];
      logic signed [LANE_WIDTH - 1:0] lane_sum;

      for (genvar tap = 0; tap < 16; tap++) begin : g_tap
        logic signed [WIDTH - 1:0] narrow;

        assign narrow = operand[LANE][tap][WIDTH - 1:0];
        assign product[tap] = (WIDTH + 8)'(narrow * coef[LANE][tap]);
      end

      // four partial sums, each a whole 4-point output in block mode
      for (genvar group = 0; group < 4; group++) begin : g_group
        always_ff @(posedge partial_clk) begin
          group_sum[group] <= GROUP_WIDTH'(product[4 * group])
                            + GROUP_WIDTH'(product[4 * group + 1])
                            + GROUP_WIDTH'(product[4 * group + 2])
                            + GROUP_WIDTH'(product[4 * group + 3])
                            + GROUP_WIDTH'(round_partial[pair]);
        end

        assign partial[LANE][group] = 27'(group_sum[group]);
      end

      // lane sum
      always_ff @(posedge sum_clk) begin
        lane_sum <= LANE_WIDTH'(group_sum[0])
                  + LANE_WIDTH'(group_sum[1])
                  + LANE_WIDTH'(group_sum[2])
                  + LANE_WIDTH'(group_sum[3])
                  + LANE_WIDTH'(round_sum[LANE]);
      end

      assign sum[LANE] = 29'(lane_sum);
    end
  end

endmodule

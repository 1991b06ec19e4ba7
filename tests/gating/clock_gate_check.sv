module clock_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import gating_pkg::*;

  string name;
  longint unsigned edges = 0;
  longint unsigned pulses = 0;
  int unknown_edges = 0;
  int early_unknown_edges = 0;
  bit counting = 1'b0;
  bit clock_rose = 1'b0;
  bit gated_rose = 1'b0;
  bit gated_unknown = 1'b0;

  initial begin
    name = design_path($sformatf("%m"));
    open_monitors++;
    gates_seen++;
  end

  always @(posedge CLK) begin
    if (CLK === 1'b1) clock_rose = 1'b1;
  end

  always @(posedge GCLK) begin
    if (GCLK === 1'b1) begin
      gated_rose = 1'b1;
    end else begin
      gated_unknown = 1'b1;
    end
  end

  // Each cycle is judged at the falling edge, clear of the races at the rising one. Counting starts
  // with the first cycle whose gated clock is known, since before reset reaches the
  // enable the cell passes an unknown clock. An unknown clock after that is a fault.
  always @(negedge CLK) begin
    if (gated_unknown) begin
      if (counting) begin
        unknown_edges++;
      end else begin
        early_unknown_edges++;
      end
    end else if (clock_rose) begin
      counting = 1'b1;
      edges++;
      if (gated_rose) pulses++;
    end
    clock_rose = 1'b0;
    gated_rose = 1'b0;
    gated_unknown = 1'b0;
  end

  final begin
    real share;
    real ceiling;
    load_ceilings();
    share = edges == 0 ? 0.0 : real'(pulses) / real'(edges);
    if (ceilings.exists(name)) begin
      ceiling = ceilings[name];
      ceiling_used[name] = 1'b1;
    end else begin
      ceiling = -1.0;
    end
    $display("GATING gate %s edges %0d pulses %0d share %0.6f ceiling %0.4f unknown_before_reset %0d",
             name, edges, pulses, share, ceiling, early_unknown_edges);

    if (edges == 0) fail($sformatf("gate %s: its clock input never rose", name));
    if (edges > 0 && pulses >= edges) fail($sformatf("gate %s passed every one of %0d clock edges", name, edges));
    if (unknown_edges > 0) fail($sformatf("gate %s: gated clock went to x %0d times", name, unknown_edges));
    if (ceiling < 0.0) begin
      fail($sformatf("gate %s has no ceiling for test %s", name, test_name));
    end else if (share > ceiling) begin
      fail($sformatf("gate %s passed %0.4f of its clock edges, above its ceiling of %0.4f", name, share, ceiling));
    end

    gate_pulses_total += pulses;
    gate_edges_total += edges;
    if (share > share_highest) begin
      share_highest = share;
      share_highest_gate = name;
    end
    close_monitor();
  end

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_check u_gating_check (.*);

module macro_clock_check #(
  parameter int DATA_BITS = 64
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [DATA_BITS-1:0] wd_in,
  input logic [DATA_BITS-1:0] rd_out
);

  import gating_pkg::*;

  string name;
  longint unsigned core_edges = 0;
  longint unsigned accesses = 0;
  longint unsigned macro_edges = 0;
  longint unsigned reads_checked = 0;
  longint unsigned hold_cycles = 0;
  int clock_faults = 0;
  int data_faults = 0;
  int early_unknown_edges = 0;
  bit enable_known = 1'b0;

  logic [DATA_BITS-1:0] shadow [256];
  bit written [256];

  bit accessed = 1'b0;
  int edges_in_cycle = 0;
  realtime access_time = -1.0;
  bit holding = 1'b0;
  logic [DATA_BITS-1:0] expected;
  logic [7:0] read_address;

  initial begin
    name = design_path($sformatf("%m"));
    open_monitors++;
    macros_seen++;
  end

  function automatic void clock_fault(string message);
    clock_faults++;
    if (clock_faults <= PRINT_LIMIT) fail($sformatf("clock %s at %0.3f ns: %s", name, $realtime, message));
  endfunction

  function automatic void data_fault(string message);
    data_faults++;
    if (data_faults <= PRINT_LIMIT) fail($sformatf("read data %s at %0.3f ns: %s", name, $realtime, message));
  endfunction

  // core clock edge, sampled before any flop of the design has moved
  always @(posedge trq_tb.clk) begin
    core_edges++;
    if (!$isunknown(ce_in)) enable_known = 1'b1;
    accessed = ce_in === 1'b1;
    if (accessed) begin
      accesses++;
      access_time = $realtime;
      holding = 1'b0;
      if ($isunknown({we_in, addr_in})) begin
        clock_fault($sformatf("access with unknown we_in %b or addr_in %h", we_in, addr_in));
      end else if (we_in) begin
        shadow[addr_in] = wd_in;
        written[addr_in] = 1'b1;
      end else if (written[addr_in]) begin
        holding = 1'b1;
        read_address = addr_in;
        expected = shadow[addr_in];
        reads_checked++;
      end
    end
  end

  // Before reset has reached ce the gate passes an unknown clock, which is counted
  // apart. Once ce has been known, an unknown clock is a fault.
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      macro_edges++;
      edges_in_cycle++;
      if (ce_in !== 1'b1) clock_fault($sformatf("macro clock rose with ce_in %b", ce_in));
    end else if (!enable_known && $isunknown(ce_in)) begin
      early_unknown_edges++;
    end else begin
      clock_fault($sformatf("macro clock went to %b with ce_in %b", clk, ce_in));
    end
  end

  // Read data may move only in the time step of an access. Until the next access the
  // macro clock must stand still, so any other change is a fault.
  always @(rd_out) begin
    if (holding && $realtime != access_time) begin
      data_fault($sformatf("rd_out changed to %h while the macro was idle after the read of address %h",
                           rd_out, read_address));
    end
  end

  // middle of each core cycle, once every edge and read has settled
  always @(negedge trq_tb.clk) begin
    if (edges_in_cycle != int'(accessed)) begin
      clock_fault($sformatf("%0d macro clock edge%s in a core cycle with %s", edges_in_cycle,
                            edges_in_cycle == 1 ? "" : "s", accessed ? "an access" : "no access"));
    end
    edges_in_cycle = 0;
    if (holding) begin
      hold_cycles++;
      if (rd_out !== expected) begin
        data_fault($sformatf("rd_out %h, last word written at address %h was %h", rd_out, read_address, expected));
      end
    end
  end

  final begin
    $display("GATING macro %s core_edges %0d accesses %0d macro_edges %0d reads_checked %0d hold_cycles %0d unknown_before_reset %0d clock_faults %0d data_faults %0d",
             name, core_edges, accesses, macro_edges, reads_checked, hold_cycles, early_unknown_edges, clock_faults,
             data_faults);
    if (!enable_known) fail($sformatf("clock %s: ce_in was never known at a core clock edge", name));
    if (macro_edges != accesses) fail($sformatf("clock %s: %0d macro clock edges for %0d accesses", name, macro_edges, accesses));
    if (clock_faults > PRINT_LIMIT || data_faults > PRINT_LIMIT) begin
      $display("GATING %s: %0d clock faults and %0d read data faults in all", name, clock_faults, data_faults);
    end
    macro_edges_total += macro_edges;
    accesses_total += accesses;
    reads_checked_total += reads_checked;
    hold_cycles_total += hold_cycles;
    close_monitor();
  end

endmodule

bind fakeram_256x64 macro_clock_check #(.DATA_BITS(64)) u_gating_check (.*);
bind fakeram_256x128 macro_clock_check #(.DATA_BITS(128)) u_gating_check (.*);

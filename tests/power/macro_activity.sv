// counts, for each macro instance, clock edges, enabled edges, writes and input transitions
module macro_activity #(
  parameter int DATA_BITS = 64
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [DATA_BITS-1:0] wd_in
);

  longint unsigned edges;
  longint unsigned enabled;
  longint unsigned writes;
  longint unsigned addr_toggles;
  longint unsigned data_toggles;
  longint unsigned control_toggles;
  logic [7:0] addr_last;
  logic [DATA_BITS-1:0] data_last;
  logic ce_last;
  logic we_last;

  initial begin
    edges = 0;
    enabled = 0;
    writes = 0;
    addr_toggles = 0;
    data_toggles = 0;
    control_toggles = 0;
  end

  // sampled at each edge, so a transition between two edges counts once
  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in === 1'b1) begin
      enabled <= enabled + 1;
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      writes <= writes + 1;
    end
    addr_toggles <= addr_toggles + $countones(addr_in ^ addr_last);
    data_toggles <= data_toggles + $countones(wd_in ^ data_last);
    control_toggles <= control_toggles + (ce_in !== ce_last) + (we_in !== we_last);
    addr_last <= addr_in;
    data_last <= wd_in;
    ce_last <= ce_in;
    we_last <= we_in;
  end

  final begin
    $display("ACTIVITY %m edges %0d enabled %0d writes %0d addr_toggles %0d data_toggles %0d control_toggles %0d",
             edges, enabled, writes, addr_toggles, data_toggles, control_toggles);
  end

endmodule

bind fakeram_256x64 macro_activity #(.DATA_BITS(64)) u_activity (.*);
bind fakeram_256x128 macro_activity #(.DATA_BITS(128)) u_activity (.*);

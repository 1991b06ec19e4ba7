package gating_pkg;

  // Only the first few faults of each kind are printed for an instance, the rest are counted.
  localparam int PRINT_LIMIT = 5;

  int open_monitors = 0;
  int macros_seen = 0;
  int gates_seen = 0;
  int failures = 0;
  longint unsigned macro_edges_total = 0;
  longint unsigned accesses_total = 0;
  longint unsigned reads_checked_total = 0;
  longint unsigned hold_cycles_total = 0;
  longint unsigned gate_pulses_total = 0;
  longint unsigned gate_edges_total = 0;
  real share_highest = 0.0;
  string share_highest_gate = "";

  bit ceilings_loaded = 1'b0;
  string test_name = "workload";
  real ceilings[string];
  bit ceiling_used[string];

  // instance path below the bench's dut, without the monitor's own name, and with the
  // escapes of a flat netlist removed, so that the RTL and a netlist give the same name
  function automatic string design_path(string monitor_path);
    string plain = "";
    int dots = 0;
    int start = 0;
    int last_dot = -1;
    for (int i = 0; i < monitor_path.len(); i++) begin
      if (monitor_path[i] != "\\" && monitor_path[i] != " ") begin
        plain = {plain, string'(monitor_path[i])};
      end
    end
    for (int i = 0; i < plain.len(); i++) begin
      if (plain[i] == ".") begin
        dots++;
        if (dots == 2) start = i + 1;
        last_dot = i;
      end
    end
    return plain.substr(start, last_dot - 1);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("GATING FAIL %s", message);
  endfunction

  // ceilings file: one row per test and gate, "TEST GATE CEILING", '#' starts a comment
  function automatic void load_ceilings();
    string path;
    string line;
    string row_test;
    string gate;
    real ceiling;
    int file;
    int line_number = 0;
    if (ceilings_loaded) return;
    ceilings_loaded = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("gating_ceilings=%s", path)) begin
      fail("no ceilings file given (+gating_ceilings=FILE)");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open ceilings file %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%s %s %f", row_test, gate, ceiling) != 3) begin
        fail($sformatf("%s line %0d unparsed: %s", path, line_number, line));
        continue;
      end
      if (row_test == test_name) begin
        ceilings[gate] = ceiling;
        ceiling_used[gate] = 1'b0;
      end
    end
    $fclose(file);
    if (ceilings.num() == 0) fail($sformatf("%s holds no ceilings for test %s", path, test_name));
  endfunction

  function automatic void close_monitor();
    open_monitors--;
    if (open_monitors == 0) summary();
  endfunction

  function automatic void summary();
    int expected_macros = 8;
    void'($value$plusargs("gating_macros=%d", expected_macros));
    load_ceilings();
    foreach (ceiling_used[gate]) begin
      if (!ceiling_used[gate]) fail($sformatf("ceiling for %s matched no clock gate", gate));
    end
    if (macros_seen != expected_macros) fail($sformatf("%0d macros seen, %0d expected", macros_seen, expected_macros));
    if (gates_seen == 0) fail("no clock gate seen");
    if (accesses_total == 0) fail("no macro access seen");
    if (failures == 0) begin
      $display("GATING PASS test %s: %0d macros with %0d clock edges for %0d accesses, %0d reads checked over %0d held cycles; %0d gates passed %0d of %0d clock edges, highest share %0.4f at %s",
               test_name, macros_seen, macro_edges_total, accesses_total, reads_checked_total, hold_cycles_total,
               gates_seen, gate_pulses_total, gate_edges_total, share_highest, share_highest_gate);
    end else begin
      $display("GATING FAIL test %s: %0d faults, %0d macros, %0d gates", test_name, failures, macros_seen, gates_seen);
      $error("clock gating check failed");
    end
  endfunction

endpackage

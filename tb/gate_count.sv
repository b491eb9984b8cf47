`timescale 1ns/100fs

// GATE COUNT
// Only `make gate-count` binds this into the bench (doc/plan.rst, Power recovery). The sign-off bench
// must not reach inside the design.
//
// Two monitors fill the tables of gate_count_pkg while the bench runs, and gate_count_report judges
// them once, at $finish:
//
// * gate_count_monitor is bound into every clock_gate instance (the bind at the end of this file). It
//   counts the rising edges of the instance's gclk and the cycles in which enable | test_enable was
//   true at the rising edge of its clk. It finds every gate of the elaborated design, whatever its
//   name, and the two counts differ only where the cell itself is wrong.
// * gate_load_monitor is bound once for each gate into the unit that holds it, with the gate's clk pin
//   and the bit of <bank>_clock and of <bank>_load that belong to it (the naming convention of the
//   plan). It counts the rising edges of <bank>_clock[i] and the cycles in which <bank>_load[i] was
//   true at the rising edge of the gate's clk. A gate whose enable pin is not its bank's load
//   condition (tied to 1, say) shows here as more edges than loads. scripts/gate_count_binds.py writes
//   these binds from Verilator's elaborated design into build/gate_count/gate_count_binds.sv, from
//   the gate's gclk connection; it never reads the enable connection.
//
// Every gate must have its load monitor, with the same edge count (<bank>_clock[i] is its gclk), and
// as many edges as loads. A gate with no load monitor fails, unless its path ends in one of
// +gate_enable_only=PATH[,PATH...] (gates that predate the convention, such as the transmit clock's);
// those are judged on their enable pin.
//
// Plusargs: +gate_min=N (fail with fewer gates than N), +gate_enable_only=PATH,..., +gate_list=N (how
// many passing gates to list; all by default), +gate_counts=FILE (write every gate's path, edges and
// loads to FILE, for scripts/gate_count_table.py).
package gate_count_pkg;

  // one row per clock_gate instance, from gate_count_monitor
  string  gate_path[$];
  longint gate_edges[$];
  longint gate_enables[$];

  // one row per gate that follows the convention, from gate_load_monitor
  string  load_gate[$];       // the gate's path
  string  load_name[$];       // <bank>_load[i], relative to the unit
  longint load_edges[$];      // rising edges of <bank>_clock[i]
  longint load_cycles[$];     // cycles with <bank>_load[i] true

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    gate_enables.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic int add_load(string path, string name);
    load_gate.push_back(path);
    load_name.push_back(name);
    load_edges.push_back(0);
    load_cycles.push_back(0);
    return load_gate.size() - 1;
  endfunction

  // "a.b.c" -> "a.b"
  function automatic string parent(string path);
    for (int k = path.len() - 1; k >= 0; k--) begin
      if (path[k] == ".") return path.substr(0, k - 1);
    end
    return "";
  endfunction

endpackage

// Bound into every clock_gate instance.
module gate_count_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  int index = -1;

  initial begin
    index = gate_count_pkg::add_gate(gate_count_pkg::parent($sformatf("%m")));
  end

  always @(posedge gclk) begin
    if (index >= 0) gate_count_pkg::gate_edges[index]++;
  end

  always @(posedge clk) begin
    if (index >= 0 && (enable | test_enable) === 1'b1) gate_count_pkg::gate_enables[index]++;
  end

endmodule

// Bound into a unit once for each of its gates: GATE is the gate's path in the unit, LOAD the bit of
// <bank>_load that belongs to it.
module gate_load_monitor #(
  parameter string GATE = "",
  parameter string LOAD = ""
) (
  input logic clk,
  input logic load,
  input logic gclk
);

  int index = -1;

  initial begin
    index = gate_count_pkg::add_load({gate_count_pkg::parent($sformatf("%m")), ".", GATE}, LOAD);
  end

  always @(posedge gclk) begin
    if (index >= 0) gate_count_pkg::load_edges[index]++;
  end

  always @(posedge clk) begin
    if (index >= 0 && load === 1'b1) gate_count_pkg::load_cycles[index]++;
  end

endmodule

// Bound once into the bench; prints the summary at $finish.
module gate_count_report;

  import gate_count_pkg::*;

  final begin
    report();
  end

  // path is one of the comma-separated list, or ends in ".item"
  function automatic bit listed(string list, string path);
    int start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        string item = (k > start) ? list.substr(start, k - 1) : "";
        if (item != "" && (path == item || (path.len() > item.len() &&
            path.substr(path.len() - item.len() - 1, path.len() - 1) == {".", item}))) begin
          return 1;
        end
        start = k + 1;
      end
    end
    return 0;
  endfunction

  function automatic void report();
    string  only = "";
    int     minimum = 0;
    int     list_limit = -1;
    int     named = 0;
    int     enable_only = 0;
    int     failed = 0;
    longint total_edges = 0;
    longint total_loads = 0;
    longint worst_diff = -1;
    string  worst = "none";
    longint busiest = -1;
    string  busiest_path = "none";
    string  passing[$];
    string  counts = "";
    string  rows[$];
    int     load_of[string];
    bit     load_used[int];

    void'($value$plusargs("gate_enable_only=%s", only));
    void'($value$plusargs("gate_min=%d", minimum));
    void'($value$plusargs("gate_list=%d", list_limit));
    void'($value$plusargs("gate_counts=%s", counts));

    foreach (load_gate[l]) begin
      if (load_of.exists(load_gate[l])) begin
        failed++;
        $display("GATE %s: FAIL: two load monitors (%s and %s)", load_gate[l], load_name[load_of[load_gate[l]]],
                 load_name[l]);
      end
      load_of[load_gate[l]] = l;
    end

    for (int g = 0; g < gate_path.size(); g++) begin
      string  verdict = "ok";
      string  against;
      string  line;
      longint edges = gate_edges[g];
      longint loads;
      longint diff;

      if (load_of.exists(gate_path[g])) begin
        int l = load_of[gate_path[g]];
        named++;
        load_used[l] = 1;
        loads = load_cycles[l];
        against = load_name[l];
        if (load_edges[l] != edges) begin
          verdict = $sformatf("FAIL: its <bank>_clock has %0d edges, not the gate's gclk", load_edges[l]);
        end
      end
      else if (listed(only, gate_path[g])) begin
        enable_only++;
        loads = gate_enables[g];
        against = "its enable pin (listed in +gate_enable_only)";
      end
      else begin
        loads = gate_enables[g];
        against = "its enable pin";
        verdict = "FAIL: no <bank>_load found for this gate (see the GATE BINDS notes)";
      end
      if (verdict == "ok" && edges > loads) verdict = "FAIL: held open, more edges than loads";
      if (verdict == "ok" && edges < loads) verdict = "FAIL: loses loads, fewer edges than loads";
      if (verdict == "ok" && gate_enables[g] != edges) begin
        verdict = $sformatf("FAIL: the cell gives %0d edges for %0d enabled cycles", edges, gate_enables[g]);
      end

      diff = (edges > loads) ? edges - loads : loads - edges;
      if (verdict != "ok") begin
        failed++;
        if (diff == 0) diff = 1;
      end
      if (diff > worst_diff) begin
        worst_diff = diff;
        worst = $sformatf("%s (edges %0d, loads %0d, %s)", gate_path[g], edges, loads,
                          (verdict == "ok") ? "ok" : "FAIL");
      end
      if (edges > busiest) begin
        busiest = edges;
        busiest_path = gate_path[g];
      end
      total_edges += edges;
      total_loads += loads;
      rows.push_back($sformatf("%s\t%0d\t%0d", gate_path[g], edges, loads));
      line = $sformatf("GATE %s edges %0d loads %0d (enable pin %0d) against %s: %s", gate_path[g], edges, loads,
                       gate_enables[g], against, verdict);
      if (verdict != "ok") $display("%s", line);
      else passing.push_back(line);
    end

    foreach (load_gate[l]) begin
      if (!load_used.exists(l)) begin
        failed++;
        $display("GATE %s: FAIL: a load monitor for %s and no such clock_gate instance", load_gate[l], load_name[l]);
      end
    end

    foreach (passing[k]) begin
      if (list_limit < 0 || k < list_limit) $display("%s", passing[k]);
    end
    if (list_limit >= 0 && passing.size() > list_limit) begin
      $display("GATE ... and %0d more gates, all ok", passing.size() - list_limit);
    end

    $display("GATE COUNT SUMMARY: %0d gates checked, %0d against their <bank>_load, %0d on their enable pin only, %0d failed",
             gate_path.size(), named, enable_only, failed);
    if (worst_diff <= 0) begin
      worst = $sformatf("none differs (the busiest, %s, has %0d edges)", busiest_path, busiest);
    end
    $display("GATE COUNT SUMMARY: total edges %0d, total loads %0d, worst gate %s", total_edges, total_loads, worst);
    if (gate_path.size() == 0) begin
      $display("GATE COUNT FAIL: no clock_gate instance found");
      failed++;
    end
    else if (gate_path.size() < minimum) begin
      $display("GATE COUNT FAIL: %0d gates found, at least %0d expected", gate_path.size(), minimum);
      failed++;
    end

    // COUNTS FILE
    if (counts != "") begin
      int fd = $fopen(counts, "w");
      if (fd == 0) begin
        $display("GATE COUNT FAIL: cannot write %s", counts);
        failed++;
      end
      else begin
        foreach (rows[k]) $fdisplay(fd, "%s", rows[k]);
        $fclose(fd);
      end
    end

    if (failed == 0) $display("GATE COUNT PASS");
    else $display("GATE COUNT FAIL");
  endfunction

endmodule

bind clock_gate gate_count_monitor u_gate_count (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gclk        (gclk)
);

bind hibc_tb gate_count_report u_gate_count_report();

#!/usr/bin/env python3
"""Power of the final layout by group, by unit and by flop class, from sign-off's power table.

Usage: power_budget.py INSTANCES_TSV NETLIST_V [--macro-mw MW]

INSTANCES_TSV is sign-off's power/instances.tsv and NETLIST_V the final netlist of the same layout.
Every flop is classed by the first cell that drives its clock pin, walking back through clock
buffers and inverters: a clock gate (gated) or a clock port (free). Enable flops are those that
synthesis named with an enable ($_DFFE_...).
"""

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("core_clk", "rx_lclk0", "rx_lclk1", "rx_lclk2", "rx_lclk3")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"power_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Cell, and pin-to-net map, of every instance."""
    cells = {}
    pins = {}
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.strip().lstrip("\\").strip()
                      for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)}
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--macro-mw", type=float, default=24.8, help="assumed SRAM power added by sign-off")
    args = parser.parse_args()

    cells, pins = read_netlist(args.netlist)
    if not cells:
        fail(f"no instances in {args.netlist}")
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    # Clock tree: every buffer or inverter reached from a clock port, through gates too
    clock_cells = set()
    clock_nets = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            clock_nets[net].append((name, pin))
    frontier = list(CLOCK_PORTS)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in clock_nets.get(net, []):
            cell = cells[name]
            if (PASS_THROUGH.match(cell) and pin == "A") or (GATE.match(cell) and pin == "CLK"):
                clock_cells.add(name)
                for out_pin in ("Y", "GCLK"):
                    out = pins[name].get(out_pin)
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)

    def clock_source(flop):
        net = pins[flop].get("CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                return "free"
            source = driver.get(net)
            if source is None:
                return "unknown"
            if GATE.match(cells[source]):
                return "gated"
            if not PASS_THROUGH.match(cells[source]):
                return "unknown"
            net = pins[source].get("A")
        return "unknown"

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0])
    total = [0.0, 0.0, 0.0]
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed row in {args.instances}: {line[:80]}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows += 1
            if cell.startswith("fakeram"):
                group = "macro"
            elif FLOP.match(cell):
                group = "sequential"
            elif name in clock_cells or GATE.match(cell):
                group = "clock"
            else:
                group = "combinational"
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            total[0] += internal
            total[1] += switching
            total[2] += leakage
            power = internal + switching + leakage
            parts = name.split(".")
            unit = parts[0]
            if unit in ("u_core", "u_link", "u_data") and len(parts) > 2:
                unit = f"{unit}.{parts[1]}"
            unit = re.sub(r"\[.*$", "", unit)
            if not unit.startswith("u_"):
                unit = "(top level)"
            units[unit][0] += 1
            units[unit][1] += power
            if group == "sequential":
                if name not in cells:
                    fail(f"flop {name} of the power table is not in {args.netlist}")
                kind = "enable" if "$_DFFE" in name or "$_SDFFE" in name or "$_SDFFCE" in name else "every cycle"
                source = clock_source(name)
                if source == "unknown":
                    fail(f"clock of {name} traces to neither a port nor a gate")
                flops[(kind, source)][0] += 1
                flops[(kind, source)][1] += power
    if rows == 0:
        fail(f"no rows in {args.instances}")

    cells_mw = sum(total)
    print(f"power: cells and macro views {cells_mw:.2f} mW, assumed SRAM power {args.macro_mw:.2f} mW, "
          f"figure {cells_mw + args.macro_mw:.2f} mW")
    print(f"power: internal {total[0]:.2f}, switching {total[1]:.2f}, leakage {total[2]:.2f} mW")
    print()
    print("group           cells   internal  switching  leakage    total (mW)")
    for group in ("clock", "sequential", "combinational", "macro"):
        count, internal, switching, leakage = groups[group]
        print(f"{group:<14} {count:>6} {internal:>10.2f} {switching:>10.2f} {leakage:>8.2f} {internal + switching + leakage:>8.2f}")
    print()
    print("unit                          cells    total (mW)")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        if power >= 0.05:
            print(f"{unit:<28} {count:>7} {power:>10.2f}")
    print()
    print("flops                          flops    total (mW)")
    for (kind, source), (count, power) in sorted(flops.items()):
        print(f"{kind + ', ' + source:<28} {count:>7} {power:>10.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the per-gate binds of `make gate-count` (tb/gate_count.sv explains the check).

Usage: gate_count_binds.py TREE_JSON OUT.sv

TREE_JSON is Verilator's elaborated design (`verilator --json-only`, the bench's own files), so
generate loops are unrolled and every pin connection is a constant select. For every clock_gate
instance whose gclk is connected to <bank>_clock (or one bit or element of it), the module that holds
the instance gets one bind of gate_load_monitor, with the gate's own clk pin, that bit of <bank>_clock
and the same bit of <bank>_load, declared in the same scope (the naming convention of doc/plan.rst,
Power recovery). The gate's enable connection is never read, so a gate whose enable is wired to
anything else than its bank's <bank>_load is still compared with <bank>_load.

A gate that does not follow the convention gets no bind and is named below; the run then fails on it
(unless it is listed in +gate_enable_only), so nothing here can make a gate pass silently.
"""

import collections
import json
import re
import sys


def const_value(node):
    """The value of a CONST node such as 32'sh1f or 5'h3, else None."""
    if node.get("type") != "CONST":
        return None
    m = re.fullmatch(r"(?:\d+)?'s?([hdbo])([0-9a-fA-F_]+)", node.get("name", ""))
    if not m:
        return None
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[m.group(1)]
    return int(m.group(2).replace("_", ""), base)


def one(node, key):
    items = node.get(key) or []
    return items[0] if len(items) == 1 else None


def declared_index(offset, decl_range):
    """The index in the declared range of the element `offset` from the right (Verilator's selects
    count from the low end of the declaration)."""
    if not decl_range:
        return offset
    m = re.fullmatch(r"\[?\s*(-?\d+)\s*:\s*(-?\d+)\s*\]?", decl_range)
    if not m:
        return None
    left, right = int(m.group(1)), int(m.group(2))
    return right + offset if left >= right else right - offset


def clock_ref(expr):
    """(var address, index text) of the gclk connection: a variable, or one constant bit or element
    of it. None for anything else."""
    if expr.get("type") == "VARREF":
        return expr.get("varp"), ""
    if expr.get("type") in ("SEL", "ARRAYSEL"):
        base = one(expr, "fromp")
        where = one(expr, "lsbp") if expr["type"] == "SEL" else one(expr, "bitp")
        if base is None or base.get("type") != "VARREF" or where is None:
            return None
        if expr["type"] == "SEL" and expr.get("widthConst", 1) != 1:
            return None
        offset = const_value(where)
        if offset is None:
            return None
        index = declared_index(offset, expr.get("declRange", ""))
        if index is None:
            return None
        return base.get("varp"), f"[{index}]"
    return None


def children(node):
    for key, value in node.items():
        if isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def walk_scope(node, scope, found):
    """Collect the variables and clock_gate cells of a module, by scope path relative to it."""
    for child in children(node):
        kind = child.get("type")
        if kind == "VAR":
            found["vars"][child["addr"]] = (scope, child["name"])
            found["names"].add((scope, child["name"]))
        elif kind == "CELL":
            found["cells"].append((scope, child))
        elif kind == "GENBLOCK" and child.get("name"):
            walk_scope(child, scope + (child["name"],), found)
        elif kind not in ("MODULE",):
            walk_scope(child, scope, found)


def main():
    tree_json, out = sys.argv[1], sys.argv[2]
    tree = json.load(open(tree_json))
    modules = [m for m in tree["modulesp"] if m.get("type") == "MODULE"]
    gate_modules = {m["addr"] for m in modules if m.get("origName") == "clock_gate"}

    # per module variant: {gate path: (clk ref, load ref, clock ref)}
    variants = collections.defaultdict(list)
    notes = []
    gates = 0
    for module in modules:
        if module["addr"] in gate_modules:
            continue
        found = {"vars": {}, "names": set(), "cells": []}
        walk_scope(module, (), found)
        monitors = {}
        for scope, cell in found["cells"]:
            if cell.get("modp") not in gate_modules:
                continue
            gates += 1
            name = ".".join(scope + (cell["name"],))
            where = f"{module['origName']}.{name}"
            pins = {p["name"]: one(p, "exprp") for p in cell.get("pinsp", []) if p.get("type") == "PIN"}
            gclk = pins.get("gclk")
            ref = clock_ref(gclk) if gclk else None
            if ref is None or ref[0] not in found["vars"]:
                notes.append(f"{where}: gclk is not a variable of the module or one constant bit of it")
                continue
            (var_scope, var_name), index = found["vars"][ref[0]], ref[1]
            if not var_name.endswith("_clock"):
                notes.append(f"{where}: gclk drives {var_name}, which is not a <bank>_clock")
                continue
            bank = var_name[:-len("_clock")]
            if (var_scope, bank + "_load") not in found["names"]:
                notes.append(f"{where}: no {bank}_load beside {var_name}")
                continue
            if not re.fullmatch(r"u_" + re.escape(bank) + r"_gate", cell["name"]):
                notes.append(f"{where}: drives {var_name}{index}, but is not named u_{bank}_gate")
            prefix = "".join(s + "." for s in var_scope)
            monitors[name] = (name + ".clk", f"{prefix}{bank}_load{index}", f"{prefix}{var_name}{index}")
        variants[module["origName"]].append(monitors)

    lines = ["// Written by scripts/gate_count_binds.py from " + tree_json + "; do not edit.", ""]
    binds = 0
    for module_name in sorted(variants):
        # a bind names a module, so it must hold in every variant of it
        common = None
        for monitors in variants[module_name]:
            common = dict(monitors) if common is None else \
                {k: v for k, v in common.items() if monitors.get(k) == v}
        for monitors in variants[module_name]:
            for gate in sorted(set(monitors) - set(common)):
                notes.append(f"{module_name}.{gate}: not in every variant of {module_name}, so not bound")
        for k, gate in enumerate(sorted(common)):
            clk, load, clock = common[gate]
            lines.append(f'bind {module_name} gate_load_monitor #(.GATE("{gate}"), .LOAD("{load}")) '
                         f'u_gate_count_{k} (.clk({clk}), .load({load}), .gclk({clock}));')
            binds += 1
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    for note in notes:
        print("GATE BINDS " + note)
    print(f"GATE BINDS {gates} clock_gate cells in the module bodies (a module used more than once counts "
          f"once), {binds} bound to their <bank>_load, {len(notes)} notes")


if __name__ == "__main__":
    main()

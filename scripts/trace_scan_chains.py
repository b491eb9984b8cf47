#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 20
SCAN_FLOP = re.compile(r"^SDF([HL])x\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*([^(){}]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:]

    cells = {}
    loads = defaultdict(list)
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(rf"assign\s+({NET})\s*=\s*(~?)\s*({NET}|{CONSTANT})", statement)
            if not match:
                raise ValueError(f"unparsed assignment: {statement[:120]}")
            if not re.fullmatch(CONSTANT, match.group(3)):
                name = f"assign {net_name(match.group(1))}"
                cells[name] = ("assign", {"A": net_name(match.group(3)), "Y": net_name(match.group(1))},
                               bool(match.group(2)))
                loads[net_name(match.group(3))].append((name, "A"))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(re.sub(r"\{[^}]*\}", "{}", connections)):
            if expression and expression != "{}":
                pins[pin] = net_name(expression)
        cells[name] = (master, pins, False)
        for pin in ("A", "SI"):
            if pin in pins:
                loads[pins[pin]].append((name, pin))
    return cells, loads


def reach(net, cells, loads):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, parity, depth = stack.pop()
        if net in seen or depth > 64:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            master, pins, inverted = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, parity))
            elif pin == "A" and "Y" in pins:
                if master == "assign":
                    stack.append((pins["Y"], parity ^ inverted, depth + 1))
                elif BUFFER.match(master):
                    stack.append((pins["Y"], parity, depth + 1))
                elif INVERTER.match(master):
                    stack.append((pins["Y"], parity ^ 1, depth + 1))
    return found


def trace(chain, cells, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = reach(net, cells, loads)
        if len(found) != 1:
            where = flops[-1][0] if flops else net
            listed = ", ".join(name for _, name, _ in found[:4]) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {listed}")
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            if not flops:
                raise ValueError(f"chain {chain}: no scan flop between scan_in and scan_out")
            return flops, inversions
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        master, pins, _ = cells[name]
        if "QN" not in pins:
            raise ValueError(f"chain {chain}: {name} has no QN net")
        flops.append((name, SCAN_FLOP.match(master).group(1)))
        inversions += 1
        net = pins["QN"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_scan_chains.py NETLIST OUTPUT.svh")
    netlist, output = sys.argv[1:]
    try:
        cells, loads = read_netlist(netlist)
        chains = [trace(chain, cells, loads) for chain in range(CHAINS)]
    except (OSError, ValueError) as error:
        sys.exit(f"scan trace: {error}")

    scan_flops = sum(1 for master, _, _ in cells.values() if SCAN_FLOP.match(master))
    stitched = sum(len(flops) for flops, _ in chains)
    for chain, (flops, inversions) in enumerate(chains):
        falling = sum(1 for _, edge in flops if edge == "L")
        print(f"chain {chain:2d}: {len(flops):5d} flops ({falling} falling-edge), {inversions:5d} inversions, "
              f"from {flops[0][0] if flops else '-'}")
    print(f"scan trace: {stitched} of {scan_flops} scan flops on the chains")

    # A chain that ends on a falling-edge flop shows its bit at scan_out one shift cycle later.
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    counts = ", ".join(str(count) for _, count in chains)
    last_falling = ", ".join(str(int(bool(flops) and flops[-1][1] == "L")) for flops, _ in chains)
    with open(output, "w") as handle:
        handle.write("// Written by scripts/trace_scan_chains.py from " + netlist + "\n")
        handle.write(f"localparam int ChainLength [{CHAINS}] = '{{{lengths}}};\n")
        handle.write(f"localparam int ChainInversions [{CHAINS}] = '{{{counts}}};\n")
        handle.write(f"localparam bit ChainEndsFalling [{CHAINS}] = '{{{last_falling}}};\n")
    if stitched != scan_flops:
        sys.exit(f"scan trace: {scan_flops - stitched} scan flops are on no chain")


if __name__ == "__main__":
    main()

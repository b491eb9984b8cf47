#!/usr/bin/env python3
import os
import re
import subprocess
import sys

netlist, work = sys.argv[1:3]
os.makedirs(work, exist_ok=True)
with open(netlist) as handle:
    text = handle.read()

# SCAN FLOPS
flops = []
for match in re.finditer(r"^ (SDF([HL])x\w+) (\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(4)))
    flops.append({"start": match.start(), "end": match.end(), "master": match.group(1),
                  "edge": match.group(2), "name": match.group(3), "pins": pins})
driver = {flop["pins"].get("QN"): flop for flop in flops}
fed = {flop["pins"].get("SI") for flop in flops}

# Rising-edge flops inside a chain, between two other scan flops, the one before also rising.
middle = [flop for flop in flops
          if flop["edge"] == "H" and flop["pins"].get("QN") in fed
          and driver.get(flop["pins"].get("SI"), {}).get("edge") == "H"]
if len(middle) < 5:
    sys.exit(f"scan-sim-bad: only {len(middle)} flops inside chains found in {netlist}")


def edit(changes):
    """Copy of the netlist with some flop statements rewritten."""
    pieces = []
    last = 0
    for flop, rewrite in sorted(changes, key=lambda change: change[0]["start"]):
        pieces.append(text[last:flop["start"]])
        pieces.append(rewrite(text[flop["start"]:flop["end"]]))
        last = flop["end"]
    pieces.append(text[last:])
    return "".join(pieces)


def set_pin(pin, net):
    return lambda statement: re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", statement)


first, second, cut, held, turned = middle[:5]
cases = {
    "swapped_si": (edit([(first, set_pin("SI", second["pins"]["SI"])),
                         (second, set_pin("SI", first["pins"]["SI"]))]), ("scan trace: chain", "on no chain")),
    "cut_chain": (edit([(cut, set_pin("SI", "1'b0"))]), ("scan trace: chain",)),
    "scan_enable_low": (edit([(held, set_pin("SE", "1'b0"))]), ("MISS",)),
    "falling_edge": (edit([(turned, lambda statement: statement.replace("SDFHx", "SDFLx", 1))]), ("MISS",)),
}
print(f"swapped_si: SI of {first['name']} and {second['name']} exchanged")
print(f"cut_chain: SI of {cut['name']} tied low")
print(f"scan_enable_low: SE of {held['name']} tied low")
print(f"falling_edge: {turned['name']} made a falling-edge flop")

# RUNS
# Two flops of one chain with their inputs exchanged cut the flops between them off into a loop, which
# the tracer reports as flops on no chain; flops of two chains give two chains that end wrongly.
status = 0
for case, (netlist_text, expected) in cases.items():
    path = os.path.join(work, f"{case}.v")
    with open(path, "w") as handle:
        handle.write(netlist_text)
    run = subprocess.run([os.environ.get("MAKE", "make"), "--no-print-directory", "scan-sim",
                          f"NETLIST={path}", f"SCAN_SIM={os.path.join(work, case)}"],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    lines = [line for line in output.splitlines()
             if any(text in line for text in expected) or "FAIL" in line]
    if run.returncode == 0:
        print(f"{case}: scan-sim passed a broken netlist")
        status = 1
    elif not any(text in line for line in lines for text in expected):
        print(f"{case}: scan-sim failed without '{' or '.join(expected)}'")
        print("\n".join("    " + line for line in output.splitlines()[-10:]))
        status = 1
    else:
        print(f"{case}: refused")
        print("\n".join("    " + line for line in lines))
sys.exit(status)

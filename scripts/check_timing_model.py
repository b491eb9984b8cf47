#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

# The same timer reads the same netlist and SPEF as views-check (1 ps), and the model adds its table
# interpolation in load, which reaches 0.6 ps on the outputs of the release model.
LIMIT_PS = 2.0
TIMEOUT_S = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True, choices=("slow", "fast"))
parser.add_argument("--model", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--constraints", help="external constraints in place of "
                    "tests/cases/views_compare.sdc")
parser.add_argument("--netlist-log", help="log of an earlier netlist session of this corner, read in place of "
                    "a new one")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
script = os.path.join(here, "port_slack.tcl")
constraints = args.constraints or os.path.join(root, "tests", "cases", "views_compare.sdc")
top = os.path.join(root, "tests", "cases", "views_compare_top.v")
openroad = os.environ.get("OPENROAD", "openroad")
threads = os.environ.get("THREADS", "4")
label = f"model {args.corner}"


def fail(message):
    print(f"{label}: {message}")
    sys.exit(1)


for name in ("NETLIST", "SPEF", "PLATFORM_DIR"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
for path in (args.model, args.lef, constraints, top, os.environ["NETLIST"], os.environ["SPEF"]):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if args.netlist_log and not os.path.isfile(args.netlist_log):
    fail(f"no file {args.netlist_log}")

# SESSIONS
# The model first, which takes a second, then the netlist, each in a new timer session.
os.makedirs(args.work, exist_ok=True)
logs = {}
for side in ("model", "netlist"):
    if side == "netlist" and args.netlist_log:
        logs[side] = args.netlist_log
        continue
    log_path = os.path.join(args.work, f"{side}.{args.corner}.log")
    env = dict(os.environ, SIDE=side, CORNER=args.corner, SDC=constraints, TOP=top, MODEL=args.model,
               LEF=args.lef)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([openroad, "-exit", "-no_init", "-threads", threads, script], env=env,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {side} session ran over {TIMEOUT_S} s ({log_path})")
    if status != 0:
        fail(f"the {side} session failed with status {status} ({log_path})")
    logs[side] = log_path

tables = {}
for side, log_path in logs.items():
    rows = {}
    count = None
    for line in open(log_path):
        words = line.split()
        if line.startswith("rows: "):
            try:
                count = int(words[1])
            except (IndexError, ValueError):
                fail(f"unparsed line in {log_path}: {line.strip()}")
            if words[2:] != [f"({side},", f"{args.corner})"]:
                fail(f"{log_path} is a table of {' '.join(words[2:])}, not of the {side} at {args.corner}")
        elif line.startswith("row "):
            kind = words[1] if len(words) > 1 else ""
            width = {"port": 8, "domain": 6}.get(kind)
            if len(words) != width or words[3] not in ("input", "output"):
                fail(f"unparsed line in {log_path}: {line.strip()}")
            values = []
            for word in words[4:]:
                if word == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    fail(f"unparsed line in {log_path}: {line.strip()}")
            key = (kind, words[2])
            if key in rows:
                fail(f"row {words[2]} twice in {log_path}")
            rows[key] = (words[3], values)
    if count is None or count != len(rows) or count == 0:
        fail(f"the {side} session left no whole slack table ({log_path})")
    tables[side] = rows

# COMPARISON
# Each slack is taken as the netlist's less the model's, so a positive difference is a model that
# asks more of its surroundings than the block needs.
netlist = tables["netlist"]
model = tables["model"]
only_netlist = sorted(set(netlist) - set(model))
only_model = sorted(set(model) - set(netlist))
if only_netlist or only_model:
    for kind, name in only_netlist[:10]:
        print(f"    {kind} {name}: only in the netlist")
    for kind, name in only_model[:10]:
        print(f"    {kind} {name}: only in the model")
    fail(f"{len(only_netlist)} rows only in the netlist and {len(only_model)} only in the model")

CHECKS = {
    ("port", "input"): ("setup rise", "setup fall", "hold rise", "hold fall"),
    ("port", "output"): ("late rise", "late fall", "early rise", "early fall"),
    ("domain", "input"): ("setup", "hold"),
}


def group(kind, direction, check):
    if kind == "domain":
        return f"domain {check}"
    return f"{direction} {check.split()[0]}"


def shown(value):
    return "none" if value is None else f"{value:.2f} ps"


misses = []
largest = {}
compared = 0
table_path = os.path.join(args.work, f"compare.{args.corner}.tsv")
with open(table_path, "w") as table:
    table.write("row\tname\tcheck\tnetlist_ps\tmodel_ps\tdifference_ps\n")
    for key in sorted(netlist):
        kind, name = key
        direction, before = netlist[key]
        if model[key][0] != direction:
            misses.append((float("inf"), f"{name}: {direction} in the netlist, {model[key][0]} in the model"))
            continue
        after = model[key][1]
        for check, first, second in zip(CHECKS[(kind, direction)], before, after):
            if first is None and second is None:
                continue
            compared += 1
            if first is None or second is None:
                misses.append((float("inf"), f"{name} {check}: {shown(first)} against {shown(second)}"))
                table.write(f"{kind}\t{name}\t{check}\t{first}\t{second}\tmissing\n")
                continue
            difference = first - second
            table.write(f"{kind}\t{name}\t{check}\t{first:.2f}\t{second:.2f}\t{difference:+.2f}\n")
            name_group = group(kind, direction, check)
            if name_group not in largest or abs(difference) > abs(largest[name_group][0]):
                largest[name_group] = (difference, f"{name} {check}")
            if abs(difference) > LIMIT_PS:
                misses.append((abs(difference), f"{name} {check}: {first:.2f} against {second:.2f} ps"))

if compared == 0:
    fail("no slack was compared")

misses.sort(key=lambda miss: -miss[0])
misses_path = os.path.join(args.work, f"misses.{args.corner}.txt")
with open(misses_path, "w") as file:
    for _, text in misses:
        file.write(text + "\n")

for name_group in sorted(largest):
    difference, where = largest[name_group]
    print(f"{label}: {name_group}: largest difference {difference:+.2f} ps ({where})")
for _, text in misses[:10]:
    print(f"    {text}")
verdict = "MISS" if misses else "ok"
print(f"{label}: {len(misses)} of {compared} slacks differ by more than {LIMIT_PS:.0f} ps "
      f"(netlist against model, all in {misses_path}) {verdict}")
sys.exit(1 if misses else 0)

#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

LIMIT_PS = 1.0
TIMEOUT_S = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", default="slow")
parser.add_argument("--constraints", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_slack.tcl")
openroad = os.environ.get("OPENROAD", "openroad")
label = f"{args.mode} {args.corner}"


def fail(message):
    print(f"{label}: {message}")
    sys.exit(1)


for name in ("NETLIST", "SPEF", "PLATFORM_DIR"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
for path in (args.constraints, args.handoff, os.environ["NETLIST"], os.environ["SPEF"]):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# SESSIONS
# Both run at once, each in a timer of its own. Only the project's constraints get the sign-off mode
# and the built-tree flag, because the hand-off SDC must carry both in its own lines.
os.makedirs(args.work, exist_ok=True)
sessions = {}
for side, sdc in (("constraints", args.constraints), ("hand-off", args.handoff)):
    env = dict(os.environ, SDC=sdc, CORNER=args.corner)
    env.pop("SIGNOFF_MODE", None)
    env.pop("CLOCK_TREE_BUILT", None)
    if side == "constraints":
        env.update(SIGNOFF_MODE="1", CLOCK_TREE_BUILT="1")
    log_path = os.path.join(args.work, f"{side}.{args.mode}.{args.corner}.log")
    log = open(log_path, "w")
    process = subprocess.Popen([openroad, "-exit", "-no_init", script], env=env, stdout=log,
                               stderr=subprocess.STDOUT)
    sessions[side] = (process, log, log_path)

tables = {}
for side, (process, log, log_path) in sessions.items():
    try:
        status = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"the {side} session ran over {TIMEOUT_S} s ({log_path})")
    log.close()
    if status != 0:
        fail(f"the {side} session failed with status {status} ({log_path})")

    rows = {}
    count = None
    for line in open(log_path):
        words = line.split()
        if line.startswith("slack table:"):
            count = int(words[2])
        elif line.startswith("slack ") and len(words) == 4:
            values = []
            for word in words[2:]:
                if word == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(word))
                    except ValueError:
                        fail(f"unparsed line in {log_path}: {line.strip()}")
            rows[words[1]] = values
        elif line.startswith("slack "):
            fail(f"unparsed line in {log_path}: {line.strip()}")
    if count is None or count != len(rows) or count == 0:
        fail(f"the {side} session left no whole slack table ({log_path})")
    tables[side] = rows

# COMPARISON
original = tables["constraints"]
handoff = tables["hand-off"]
if set(original) != set(handoff):
    missing = sorted(set(original) ^ set(handoff))
    fail(f"{len(missing)} rows in only one table, first {missing[0]}")

def shown(value):
    return "none" if value is None else f"{value:.2f} ps"


misses = []
largest = (0.0, "")
for key in sorted(original):
    for index, check in enumerate(("setup", "hold")):
        before = original[key][index]
        after = handoff[key][index]
        if before is None or after is None:
            if before is not after:
                misses.append(f"{key} {check}: {shown(before)} against {shown(after)}")
            continue
        difference = abs(before - after)
        if difference > largest[0]:
            largest = (difference, f"{key} {check}")
        if difference > LIMIT_PS:
            misses.append(f"{key} {check}: {shown(before)} against {shown(after)}")

block_before = original["block"]
block_after = handoff["block"]
print(f"{label}: worst setup {block_before[0]:+.2f} and {block_after[0]:+.2f} ps, "
      f"hold {block_before[1]:+.2f} and {block_after[1]:+.2f} ps (constraints and hand-off)")
for miss in misses[:10]:
    print(f"    {miss}")
verdict = "MISS" if misses else "ok"
print(f"{label}: {len(misses)} of {2 * len(original)} slacks differ by more than {LIMIT_PS:.0f} ps, "
      f"largest difference {largest[0]:.2f} ps ({largest[1] or 'none'}) {verdict}")
sys.exit(1 if misses else 0)

#!/usr/bin/env python3
import os
import re
import subprocess
import sys

views, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
model = sys.argv[3] if len(sys.argv) > 3 else os.path.join(views, "hailsham_ibc_slow.lib")
text = open(model).read()


def pin_group(text, name):
    start = text.index(f'\n    pin("{name}") {{')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return start, end + 1
    raise ValueError(f"pin {name} has no end")


# SPOILED MODELS
# reg_req's setup tables 3 ps higher, just over the limit of 2 ps. The layout tool's model has two 8 x 8
# tables, one value line to a row, and the open timer's two scalars.
start, end = pin_group(text, "reg_req")
shifted = []
changed = 0
tables = 0
in_setup = False
for line in text[start:end].split("\n"):
    if "timing() {" in line:
        in_setup = False
    elif "timing_type : setup_rising;" in line:
        in_setup = True
    elif in_setup and "_constraint(" in line:
        tables += 1
    elif in_setup and re.match(r'^\s*(values\()?"', line):
        numbers = re.search(r'"([^"]*)"', line)
        raised = ",".join(f"{float(value) + 3.0:g}" for value in numbers.group(1).split(","))
        line = line[:numbers.start(1)] + raised + line[numbers.end(1):]
        changed += 1
    shifted.append(line)
if tables != 2 or changed not in (2, 16):
    print(f"setup_shift: {changed} value lines in {tables} tables raised, not two 8 x 8 tables or two scalars")
    sys.exit(1)
spoiled = {"setup_shift": text[:start] + "\n".join(shifted) + text[end:]}

# pred_valid taken out.
start, end = pin_group(text, "pred_valid")
spoiled["removed_pin"] = text[:start] + text[end:]

# pred_ready left out of the external constraints, which the netlist session must refuse.
constraints = open("tests/cases/views_compare.sdc").read()
unconstrained = constraints.replace(" pred_ready reg_req ", " reg_req ", 1)
if unconstrained == constraints:
    print("unconstrained_port: pred_ready not found in the constraints")
    sys.exit(1)
unconstrained_path = os.path.join(work, "unconstrained_port.sdc")
with open(unconstrained_path, "w") as file:
    file.write(unconstrained)

# RUNS
# The release model runs first, so that a miss on a spoiled port is shown to come from the spoil.
# The netlist session of that run serves all three.
expected = {
    "release": [],
    "setup_shift": ["reg_req setup rise:", "reg_req setup fall:"],
    "removed_pin": [f"pred_valid {check}: " for check in ("late rise", "late fall", "early rise",
                                                          "early fall")],
}
spoiled_lines = [line for lines in expected.values() for line in lines]
netlist_log = None
status = 0
for name in ("release", "setup_shift", "removed_pin"):
    path = model
    if name in spoiled:
        path = os.path.join(work, f"{name}.lib")
        with open(path, "w") as file:
            file.write(spoiled[name])
    command = [sys.executable, "scripts/check_timing_model.py", "--corner", "slow", "--model", path,
               "--lef", os.path.join(views, "hailsham_ibc.lef"), "--work", os.path.join(work, name)]
    if netlist_log:
        command += ["--netlist-log", netlist_log]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    misses_path = os.path.join(work, name, "misses.slow.txt")
    if not os.path.isfile(misses_path):
        print(f"{name}: the check ended without a comparison")
        print(output.rstrip())
        status = 1
        continue
    netlist_log = netlist_log or os.path.join(work, name, "netlist.slow.log")
    misses = open(misses_path).read().splitlines()
    found = [miss for miss in misses if any(miss.startswith(line) for line in spoiled_lines)]
    wanted = [line for line in expected[name] if not any(miss.startswith(line) for miss in misses)]
    if name == "release":
        if found:
            print(f"release: the unspoiled model already misses on {found[0]}")
            status = 1
        else:
            print(f"release: {len(misses)} misses, none on reg_req setup or pred_valid")
    elif result.returncode == 0:
        print(f"{name}: the check passed a spoiled model")
        status = 1
    elif wanted:
        print(f"{name}: refused, but without {wanted[0]}")
        status = 1
    else:
        print(f"{name}: refused")
        for miss in found:
            print(f"    {miss}")

# The release model with the spoiled constraints, in a netlist session of its own.
command = [sys.executable, "scripts/check_timing_model.py", "--corner", "slow", "--model", model,
           "--lef", os.path.join(views, "hailsham_ibc.lef"), "--constraints", unconstrained_path,
           "--work", os.path.join(work, "unconstrained_port")]
result = subprocess.run(command, capture_output=True, text=True)
log_path = os.path.join(work, "unconstrained_port", "netlist.slow.log")
reason = "pred_ready reaches"
log = open(log_path).read() if os.path.isfile(log_path) else ""
if result.returncode == 0:
    print("unconstrained_port: the check passed with a port left out of the constraints")
    status = 1
elif reason not in log:
    print(f"unconstrained_port: refused, but not for '{reason}'")
    print(result.stdout.rstrip())
    status = 1
else:
    print("unconstrained_port: refused")
    print(f"    {result.stdout.strip()}")
    print(f"    {next(line for line in log.splitlines() if reason in line)}")
sys.exit(status)

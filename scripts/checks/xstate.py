#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import subprocess
import sys

repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser(description="Simulate the RTL in four states through both resets.")
parser.add_argument("--design", default=os.path.join(repo, "design.json"))
parser.add_argument("--work", default=os.path.join(repo, "build", "checks", "xstate"))
parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each tool")
options = parser.parse_args()


def fail(reason):
    print(f"CHECK xstate FAIL {reason}")
    sys.exit(1)


def run(step, command):
    print(f"xstate: {step}: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=options.timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{step} timed out after {options.timeout:.0f} s")
    with open(os.path.join(options.work, f"{step}.log"), "w") as log:
        log.write(result.stdout)
    return result


# Collect the RTL and the simulation models
try:
    with open(options.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(repo, name) for name in design["files"]]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the file list from {options.design}: {error}")
sources += [os.path.join(repo, "sim", "fakeram_256x128.v"),
            os.path.join(repo, "sim", "ICGx1_ASAP7_75t_L.v"),
            os.path.join(repo, "tests", "xstate", "xstate_tb.sv")]
missing = [name for name in sources if not os.path.isfile(name)]
if missing:
    fail(f"missing source {missing[0]}")
os.makedirs(options.work, exist_ok=True)
print(f"xstate: {len(sources)} sources from {options.design}")

# Compile in Icarus
image = os.path.join(options.work, "xstate.vvp")
result = run("compile", ["iverilog", "-g2012", "-s", "xstate_tb", "-o", image] + sources)
for line in result.stdout.splitlines():
    print(f"xstate: iverilog: {line}")
if result.returncode != 0 or not os.path.isfile(image):
    fail(f"iverilog exit code {result.returncode}, see {options.work}/compile.log")

# Simulate, passing the bench's lines through
result = run("simulate", ["vvp", "-n", image])
verdicts = []
for line in result.stdout.splitlines():
    if line.startswith("CHECK xstate "):
        verdicts.append(line)
    elif line.strip():
        print(line)
if result.returncode != 0:
    fail(f"vvp exit code {result.returncode}, see {options.work}/simulate.log")
if len(verdicts) != 1:
    fail(f"the bench gave {len(verdicts)} verdicts, see {options.work}/simulate.log")
print(verdicts[0])
sys.exit(0 if verdicts[0].startswith("CHECK xstate PASS") else 1)
